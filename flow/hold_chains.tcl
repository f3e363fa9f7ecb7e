# Hold chains: delay cells in front of the hold endpoints that repair_timing leaves
#
# repair_timing -hold stops on some paths after two or three delay cells
# (RSZ-0064) although their setup slack is large. The ring clock's 250 ps of
# hold uncertainty makes every ring-domain path such a case: in run r4 the ring
# node's flops kept -140 ps after the tree's repair with 9.4 ns of setup slack.
# hold_chains puts a chain of HB4 delay cells in front of each failing endpoint,
# as many as its hold slack needs at about 35 ps a cell (fast corner), and never
# more than its setup slack pays for at about 130 ps a cell (slow corner), with
# 50 ps kept back. The caller legalizes the new cells.
# Only endpoints on flops with at least setup_floor of setup slack get a chain.
# In run r8's first tree, chains at the SRAMs' data inputs (about 200 ps of
# setup slack) were legalized away from the macro edge, and one HB4 then drove
# 19 fF at 341 ps of slew: setup -179 ps at cm_a's wd_in[62]. Such endpoints
# are left to repair_timing and the ECO stage.

proc hold_chains {label {margin 10.0} {fast_step 35.0} {slow_step 130.0} {setup_keep 50.0} {setup_floor 500.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master HB4xp67_ASAP7_75t_R
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]]
  set endpoints 0
  set cells 0
  set short 0
  set skipped 0
  global hold_chain_index
  if {![info exists hold_chain_index]} {
    set hold_chain_index 0
  }
  # Path objects do not outlive the next timing query, so the endpoints are read first.
  set ends {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set pin_name [get_full_name $pin]
    if {[string first / $pin_name] < 0} {
      continue
    }
    lappend ends [list $pin_name [get_property $path slack]]
  }
  foreach end $ends {
    lassign $end pin_name hold_slack
    set setup_slack [get_property [sta::find_pin $pin_name] slack_max]
    set inst [[sta::sta_to_db_pin [sta::find_pin $pin_name]] getInst]
    if {[[$inst getMaster] isBlock] || $setup_slack < $setup_floor} {
      incr skipped
      continue
    }
    set need [expr {int(ceil(($margin - $hold_slack) / $fast_step))}]
    set afford [expr {int(floor(($setup_slack - $setup_keep) / $slow_step))}]
    set count [expr {min($need, $afford, 12)}]
    if {$count < $need} {
      incr short
    }
    if {$count <= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      incr hold_chain_index
      insert_buffer -buffer_cell $master -load_pins [sta::find_pin $pin_name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_chain_$hold_chain_index -net_name hold_chain_net_$hold_chain_index
    }
    incr endpoints
    incr cells $count
  }
  puts [format "hold_chains %s: %d failing hold endpoints, %d left (macro or under %.0f ps of setup slack), %d cells put in front of %d, %d short of setup slack" \
    $label [llength $ends] $skipped $setup_floor $cells $endpoints $short]
  return $cells
}
