# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set name [expr {[env_var_exists_and_non_empty ECO_NAME] ? $::env(ECO_NAME) : "5_4_eco"}]
set repairs [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : "design setup hold"}]

# Parasitics and constraints
# The SPEF comes from flow/eco_extract.tcl. The SDC's port budgets count from
# the clock tree's mean arrival, so the tree is marked as built before the SDC
# is read.
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
log_cmd read_sdc [expr {[env_var_exists_and_non_empty ECO_SDC] ? $::env(ECO_SDC) : $::env(SDC_FILE)}]
set_propagated_clock [all_clocks]

proc timing_summary {stage} {
  set lines {}
  foreach corner $::env(CORNERS) {
    foreach {side check} {max setup min hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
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

file delete $::env(REPORTS_DIR)/$name.rpt
timing_summary before
report_check_types -max_slew -max_capacitance -violators -max_count 20 \
  > $::env(REPORTS_DIR)/${name}_before_electrical.rpt
if {$repairs eq ""} {
  exit
}

# Net signatures
# A net is routed again when one of its pins was added, removed, resized or
# moved.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]\
        [$inst getLocation] [$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

log_cmd remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set signatures_before [net_signatures $block]

# Repair
# The global router starts following the edits before the first one, as its
# observer fails on an edit made earlier (grt::GlobalRouter::addDirtyNet).
# Setup repair resizes only: rebuffering builds its trees from global routes,
# which the routed nets lack (RSZ-0074).
log_cmd global_route -start_incremental
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_*\
  */HB4xp67_ASAP7_75t_*}]
if {"design" in $repairs} {
  log_cmd repair_design -verbose
}
if {"setup" in $repairs} {
  log_cmd repair_timing -setup -sequence sizeup,vt_swap -verbose
}
if {"hold" in $repairs} {
  set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
  source flow/hold_chains.tcl
  hold_chains $name $hold_margin
}
timing_summary repaired

# Legalize new and resized cells
set added 0
set resized 0
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $masters_before $inst_name]} {
    incr added
  } elseif {[dict get $masters_before $inst_name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "$name: $added cells added, $resized resized"
log_cmd detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets
set changed 0
dict for {net_name pins} [net_signatures $block] {
  if {[dict exists $signatures_before $net_name] && [dict get $signatures_before $net_name] eq $pins} {
    continue
  }
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "$name: $changed nets to route"
log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 5 \
  -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt

if {$changed > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -verbose 1]
  if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  log_cmd detailed_route {*}$route_args

  # The router checks the whole block, so the input's own violations count
  # again here; ECO_BASELINE_DRC names the DRC report of the input's route.
  set baseline 0
  if {[env_var_exists_and_non_empty ECO_BASELINE_DRC]} {
    set channel [open $::env(ECO_BASELINE_DRC)]
    set baseline [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  set violations [drt::detailed_route_num_drvs]
  puts "$name: $violations routing violations after the ECO, $baseline before"
  if {$violations > $baseline} {
    write_db $::env(RESULTS_DIR)/${name}-failed.odb
    error "the ECO's detailed route left $violations violations, more than the $baseline of its input"
  }
}
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement
log_cmd write_db $::env(ECO_OUTPUT)
