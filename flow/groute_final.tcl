# Full global route of the repaired netlist
# The incremental routes after each repair are capped (groute_post.tcl) and
# leave overflow that the router resolves by detours: in run r8 setup stood at
# -220.3 ps when setup repair ended, and at -660.5 ps once the capped route of
# its changes had detoured the lanes' q_read nets, with the first route of the
# same stage free of overflow. The repaired netlist is therefore routed again
# in full, with the first route's overflow rounds, and timed on those guides.
# Sourced at the end of groute_post.tcl, which defines report_repair.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
report_repair "after the full route of the repaired netlist"
report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/groute_final_setup.rpt
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $::env(REPORTS_DIR)/groute_final_hold.rpt
