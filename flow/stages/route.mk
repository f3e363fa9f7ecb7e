# Routing and final report
# The stock repair after global route runs with the HB delay cells barred, so
# groute_post.tcl repairs instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = flow/groute_pre.tcl
# The route may end with overflow, which groute_post.tcl reports, so that a
# few overflowing edges go to the detailed router instead of ending the stage.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
	-allow_congestion
export POST_GLOBAL_ROUTE_TCL = flow/groute_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl

# Repair on global-route parasitics
# Off since run r10. In run r8 the stage's repair, its two capped incremental
# routes and the full route of the repaired netlist took 1 h 40 min after the
# first route (2 h 20 min for the stage), and the routed database still read
# -339.2 ps of setup on extracted parasitics; the ECO stage's repair on those
# parasitics took the same database to 0 ps (run r9). With the repair here,
# A0 alone needs about 8 hours from synthesis to sign-off, more than a
# session. Slew, capacitance, setup and hold are therefore repaired once,
# by the ECO stage on the routed database's extracted parasitics, and this
# stage keeps the first route. Set to 1 to repair here as in run r8.
export SUNGREBE_GROUTE_REPAIR = 0
