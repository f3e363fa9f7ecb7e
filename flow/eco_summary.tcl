# Timing summary of an ECO step, shared by flow/eco_vt.tcl (flow/eco.tcl keeps its own copy)

proc timing_summary {stage} {
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      # The worst slack is read from the worst path of each group: after the
      # ECO's cells were inserted, OpenSTA's kept worst slack (worst_slack,
      # report_worst_slack) read -863.0 ps at the slow corner on B0 while
      # report_checks found no path under -20.8 ps.
      sta::redirect_string_begin
      report_checks -scenes $corner -path_delay $side -group_path_count 1 -format end
      set worst 1e9
      foreach {line slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:VIOLATED|MET)\)\s*$} [sta::redirect_string_end]] {
        set worst [expr {min($worst, $slack)}]
      }
      if {$worst == 1e9} {
        error "timing_summary: no path slack read for $check at the $corner corner"
      }
      set ends_file $::env(REPORTS_DIR)/${::name}_${stage}_${corner}_$check.rpt
      report_checks -scenes $corner -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0 -format end > $ends_file
      set channel [open $ends_file]
      set failing [regexp -all {\(VIOLATED\)} [read $channel]]
      close $channel
      lappend lines [format "%s %s %-5s %-5s WNS %8.1f ps, %d failing endpoints" \
        $::name $stage $corner $check $worst $failing]
    }
  }
  lappend lines [format "%s %s max slew %d pins, max capacitance %d pins" $::name $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set channel [open $::env(REPORTS_DIR)/$::name.rpt a]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}
