# Detailed route settings, given on the flow's command line for the route stage
# only, so that a change here redoes detailed route and not global route.
# The router stops after 20 passes: run c1 (runs/007) took 36 minutes for its
# first pass and 48 for its first repair pass at 14 threads, so a design that
# has not converged by then ends with its violations listed by the DRC check
# rather than running past the session.
DROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=20
