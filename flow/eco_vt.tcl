# Second ECO round on the routed database: threshold-voltage swaps only
#
# The first round (flow/eco.tcl) repairs on the extraction of the detailed
# route and then routes every net again, so its repair is judged on wires that
# no longer stand: on B0 in run r11 it took slow setup to 0.0 ps on the old
# wires, and sign-off then read -999.8 ps on the new ones. This round reads
# the extraction of the first round's own route and changes nothing but
# threshold-voltage flavours. Every flavour pair of the kit's cells has the
# same size and pin shapes, so no cell moves and no wire is touched.
#

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::name [expr {[env_var_exists_and_non_empty ECO_NAME] ? $::env(ECO_NAME) : "5_5_eco_vt"}]

foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# The scan inputs are timed as shift mode does, as in flow/eco.tcl.
unset_path_exceptions -from [get_ports {scan_in[*]}]
source /opt/signoff/sdc.tcl
set scan_in_reference [at_mean_arrival core_clk]
set_input_delay {*}$scan_in_reference -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan_in_reference -min 0 [get_ports {scan_in[*]}]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

source flow/eco_summary.tcl
file delete $::env(REPORTS_DIR)/$::name.rpt
timing_summary before

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# Flavours
# The flavours of one cell differ only in the name's last field: SL (fastest),
# L and R (slowest).
proc flavor_step {master_name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name - base flavor]} {
    return ""
  }
  if {$direction eq "faster"} {
    set next [dict get {SL "" L SL R L} $flavor]
  } else {
    set next [dict get {SL L L R R ""} $flavor]
  }
  if {$next eq ""} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}${next}]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

# Combinational cells that drive a path's pins, from its endpoint back
proc path_cells {pins} {
  set cells {}
  foreach pin_name [lrange [lreverse $pins] 1 end-1] {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "output"} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    lappend cells [list $inst $pin_name]
  }
  return $cells
}

proc failing_paths {side margin} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]]
  set ends {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] $pins]
  }
  return $ends
}

proc swap_to {inst lib_cell} {
  set old [$inst getMaster]
  set new [[ord::get_db] findMaster [get_name $lib_cell]]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return 0
  }
  replace_cell [$inst getName] $lib_cell
  return 1
}

# Setup
# Each cell of a failing path, from the endpoint back, takes a faster flavour
# while that improves the endpoint and its output keeps the hold slack given.
# repair_timing's vt_swap move was tried first: it needs the global router's
# incremental mode, which crashed on the first swap when not started
# (grt::GlobalRouter::addDirtyNet) and, when started, removed the wires of
# the nets at every swapped cell, so that B0's database came out unrouted.
# That run also showed the cost to hold: on A0, fast-corner hold went from
# -45.9 ps at 11 endpoints to -126.7 ps at 96.
proc setup_vt {label hold_keep minutes} {
  set ends [failing_paths max 0.0]
  set swaps 0
  set met 0
  set tried 0
  set start [clock seconds]
  set stop [expr {$start + 60 * $minutes}]
  foreach end $ends {
    if {[clock seconds] > $stop} {
      break
    }
    incr tried
    lassign $end end_name pins
    set end_pin [sta::find_pin $end_name]
    foreach entry [path_cells $pins] {
      if {[get_property $end_pin slack_max] >= 0} {
        break
      }
      lassign $entry inst out_name
      while {1} {
        set old [$inst getMaster]
        set faster [flavor_step [$old getName] faster]
        if {$faster eq ""} {
          break
        }
        set before [get_property $end_pin slack_max]
        if {![swap_to $inst $faster]} {
          break
        }
        set hold_slack [get_property [sta::find_pin $out_name] slack_min]
        if {[get_property $end_pin slack_max] <= $before
            || ($hold_slack ne "" && $hold_slack ne "INF" && $hold_slack < $hold_keep)} {
          replace_cell [$inst getName] [lindex [get_lib_cells */[$old getName]] 0]
          break
        }
        incr swaps
      }
    }
    if {[get_property $end_pin slack_max] >= 0} {
      incr met
    }
  }
  puts [format "setup_vt %s: %d failing endpoints, %d tried in %d s (budget %d minutes), %d met after %d swaps" \
    $label [llength $ends] $tried [expr {[clock seconds] - $start}] $minutes $met $swaps]
}

if {![env_var_equals ECO_VT_SKIP_SETUP 1]} {
  set hold_keep [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_KEEP] ? $::env(ECO_VT_HOLD_KEEP) : 10}]
  # The swaps stop after a time budget, counted in the report.
  setup_vt $::name $hold_keep 25
  timing_summary setup
}

# Hold
# Cells of a failing hold path take a slower flavour while their outputs keep
# the setup slack given.
proc hold_vt {label margin setup_keep minutes} {
  set ends [failing_paths min $margin]
  set swaps 0
  set met 0
  set tried 0
  set start [clock seconds]
  set stop [expr {$start + 60 * $minutes}]
  foreach end $ends {
    if {[clock seconds] > $stop} {
      break
    }
    incr tried
    lassign $end end_name pins
    set end_pin [sta::find_pin $end_name]
    foreach entry [path_cells $pins] {
      if {[get_property $end_pin slack_min] >= $margin} {
        break
      }
      lassign $entry inst out_name
      while {1} {
        set old [$inst getMaster]
        set slower [flavor_step [$old getName] slower]
        if {$slower eq "" || ![swap_to $inst $slower]} {
          break
        }
        set setup_slack [get_property [sta::find_pin $out_name] slack_max]
        if {$setup_slack ne "" && $setup_slack ne "INF" && $setup_slack < $setup_keep} {
          replace_cell [$inst getName] [lindex [get_lib_cells */[$old getName]] 0]
          break
        }
        incr swaps
        if {[get_property $end_pin slack_min] >= $margin} {
          break
        }
      }
    }
    if {[get_property $end_pin slack_min] >= $margin} {
      incr met
    }
  }
  puts [format "hold_vt %s: %d endpoints under %.1f ps, %d tried in %d s (budget %d minutes), %d met after %d swaps" \
    $label [llength $ends] $margin $tried [expr {[clock seconds] - $start}] $minutes $met $swaps]
}

if {![env_var_equals ECO_VT_SKIP_HOLD 1]} {
  set hold_margin [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_MARGIN] ? $::env(ECO_VT_HOLD_MARGIN) : 5}]
  hold_vt $::name $hold_margin 20.0 10
  timing_summary hold
}

# Every changed cell must keep its size: nothing may need placing or routing.
set swapped 0
foreach inst [$block getInsts] {
  set before [dict get $masters_before [$inst getName]]
  if {$before ne [$inst getMaster]} {
    if {[$before getWidth] != [[$inst getMaster] getWidth]} {
      error "$::name: [$inst getName] changed size ([$before getName] to [[$inst getMaster] getName])"
    }
    incr swapped
  }
}
puts "$::name: $swapped cells swapped to another threshold voltage"
timing_summary swapped
if {![design_is_routed]} {
  error "$::name: the database has unrouted nets"
}

# Supplies
# global_connect leaves dont-touch cells alone. The ECO of run r11 left the
# scan-enable drivers of B0 dont-touch with their supply pins on no net, so
# such cells are released here before the supplies are connected.
set unpowered_cells {}
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      $inst setDoNotTouch 0
      lappend unpowered_cells [$inst getName]
      break
    }
  }
}
global_connect
set unpowered {}
foreach inst [$block getInsts] {
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]/$pin
    }
  }
}
puts "$::name: [llength $unpowered_cells] cells had a supply pin on no net before global_connect"
if {[llength $unpowered] > 0} {
  error "$::name: [llength $unpowered] supply pins on no net, among them [lrange $unpowered 0 4]"
}
log_cmd write_db $::env(ECO_OUTPUT)
