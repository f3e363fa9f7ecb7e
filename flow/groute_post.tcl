# Repair on global-route parasitics
# The stage bars the platform's dont-use list, the HB delay cells among them,
# after its PRE hook, so they are freed again here for hold.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -global_routing

# Incremental routes after each repair
# An incremental route that is given no round limit takes the default of 50
# rounds of overflow repair, one thread, over the nets that changed. In run r5
# the one after hold repair ran over 45 minutes on A0 and on B0 (run r3: 35
# minutes on B0). The rounds are capped here; overflow that remains is
# reported and left to the detailed router, which is given it anyway as the
# guides' edge.
set incremental_args {-congestion_iterations 5 -allow_congestion}

proc report_repair {label} {
  puts [format "groute_post %s: setup WNS %.1f ps TNS %.1f ps, %d setup and %d hold endpoints failing, hold WNS %.1f ps, %d instances" \
    $label [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [llength [[ord::get_db_block] getInsts]]]
}

report_repair "before repair"

# Slew, capacitance and setup
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_repair "after repair_design"

repair_timing -setup -setup_margin 0 -verbose
report_repair "after setup repair"
# A checkpoint, so that a later step that stalls can be restarted from here
write_db $::env(RESULTS_DIR)/5_1_grt_setup.odb

# Hold
# Hold cells are capped at 3% of the instances: in run c1 hold repair at this
# stage ran on for 20 minutes on a single scan path behind a clock gate.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 3 -verbose
# Delay-cell chains where the repair stops short (the ring clock's paths)
source flow/hold_chains.tcl
hold_chains groute_post $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_repair "after hold repair"
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/groute_post_after_hold.rpt

# Setup after the hold step
# The hold cells' legalization and the incremental route moved setup from
# 0 to -158.9 ps in run r2, so setup is repaired once more on the new routes,
# by sizing and Vt only, which adds no cell that the router must place.
repair_timing -setup -setup_margin 0 -sequence sizeup,vt_swap -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_setup_recovery.rpt
estimate_parasitics -global_routing
report_repair "after setup recovery"
