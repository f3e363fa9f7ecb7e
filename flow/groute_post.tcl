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

set ::sungrebe_skip_incremental 0
report_repair "before repair"
if {[file exists $::global_route_congestion_report]} {
  set channel [open $::global_route_congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts "groute_post: $overflow overflowing global-route edges left after the first route"
} else {
  puts "groute_post: the router wrote no congestion report"
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/groute_post_setup.rpt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $::env(REPORTS_DIR)/groute_post_hold.rpt

# Repair on global-route parasitics is off unless SUNGREBE_GROUTE_REPAIR is 1
# (flow/stages/route.mk gives the reason); the stage then ends with its first
# route, which detailed route takes as it is.
if {!$::env(SUNGREBE_GROUTE_REPAIR)} {
  puts "groute_post: no repair at this stage (SUNGREBE_GROUTE_REPAIR = 0)"
  return
}

# Slew, capacitance and setup
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_repair "after repair_design"

repair_timing -setup -setup_margin 0 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$incremental_args -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_repair "after setup repair"
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/groute_post_setup.rpt

# Hold
# No delay cells are added at this stage. The tree's repair works to a wider
# margin (SUNGREBE_CTS_HOLD_MARGIN) so that its cells are in the first global
# route, and what remains is repaired by the ECO stage on extracted
# parasitics. In runs r6 and r7 the hold cells added here (about 2,500) could
# only be routed by capped incremental routes in the crowded north strip and
# channels, and setup fell from -6.8 to -1,462.9 ps (r6) and from -28.6 to
# -826.0 ps (r7); an uncapped incremental route ran 1 h 44 min (r5).
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $::env(REPORTS_DIR)/groute_post_hold.rpt

source flow/groute_final.tcl
