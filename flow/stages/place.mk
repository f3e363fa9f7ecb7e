# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export PRE_RESIZE_TCL = flow/place_fanout.tcl
export POST_RESIZE_TCL = flow/place_repair.tcl
# Buffers that repair puts along long nets over the macro rows are up to
# 45 um from the nearest row, beyond the stock reach of 100 rows.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
