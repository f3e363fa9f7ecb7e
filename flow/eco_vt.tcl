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
# Setup: repair_timing with the vt_swap move alone.
# Hold: a path that misses hold at the fast corner gets cells on its data
# path swapped to a slower flavour (SLVT to LVT to RVT), from the endpoint
# back, where the cell's output keeps setup slack; each swap is undone if the
# output's setup slack falls under the kept margin.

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

# The global router follows every cell swap once the database has routes,
# and without its incremental mode started it crashes on the first one
# (grt::GlobalRouter::addDirtyNet under swapMaster). It is started and never
# ended, so no net is routed again.
log_cmd global_route -start_incremental

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# Setup
# A faster flavour on a short path costs hold. In a first run of this round
# on A0 (the ECO result of run r12 with its cells pushed apart), swaps for
# setup took fast-corner hold from -45.9 ps at 11 endpoints to -126.7 ps at
# 96, and the hold swaps below brought back only a third of those. Cells
# whose outputs have less hold slack than the guard keep their flavour.
# repair_timing also resized a few cells in that run, in a phase that the
# move sequence does not cover; those go back to their masters.
if {![env_var_equals ECO_VT_SKIP_SETUP 1]} {
  set hold_guard [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_GUARD] ? $::env(ECO_VT_HOLD_GUARD) : 30}]
  set guarded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]
        || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set hold_slack [get_property $pin slack_min]
      if {$hold_slack ne "" && $hold_slack ne "INF" && $hold_slack < $hold_guard} {
        $inst setDoNotTouch 1
        lappend guarded $inst
        break
      }
    }
  }
  puts "$::name: [llength $guarded] cells with under $hold_guard ps of hold slack keep their flavour"
  log_cmd repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -verbose
  foreach inst $guarded {
    $inst setDoNotTouch 0
  }
  set resized 0
  foreach inst [$block getInsts] {
    set before [dict get $masters_before [$inst getName]]
    if {$before ne [$inst getMaster] && [$before getWidth] != [[$inst getMaster] getWidth]} {
      replace_cell [$inst getName] [lindex [get_lib_cells */[$before getName]] 0]
      incr resized
    }
  }
  puts "$::name: $resized cells resized by repair_timing, put back"
  timing_summary setup
}

# Hold
# The flavours of one cell differ only in the name's last field.
proc slower_flavor {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name - base flavor]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavor]
  if {$next eq ""} {
    return ""
  }
  set cell [get_lib_cells -quiet */${base}${next}]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

proc hold_vt {label margin setup_keep} {
  set block [ord::get_db_block]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max [expr {$margin - 0.001}]]
  set ends {}
  foreach path $paths {
    set pins {}
    foreach point [get_property $path points] {
      lappend pins [get_full_name [get_property $point pin]]
    }
    lappend ends [list [get_full_name [get_property $path endpoint]] $pins]
  }
  set swaps 0
  set met 0
  foreach end $ends {
    lassign $end end_name pins
    set end_pin [sta::find_pin $end_name]
    # Cells driving the path's pins, from the endpoint back; the startpoint's
    # own cell (a register or the port's buffer at the path's head) is kept.
    set insts {}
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
      lappend insts [list $inst $pin_name]
    }
    foreach entry $insts {
      if {[get_property $end_pin slack_min] >= $margin} {
        break
      }
      lassign $entry inst out_name
      while {1} {
        set old [$inst getMaster]
        set new_cell [slower_flavor [$old getName]]
        if {$new_cell eq ""} {
          break
        }
        set new [[ord::get_db] findMaster [get_name $new_cell]]
        if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
          break
        }
        replace_cell [$inst getName] $new_cell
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
  puts [format "hold_vt %s: %d endpoints under %.1f ps, %d met after %d swaps" \
    $label [llength $ends] $margin $met $swaps]
}

if {![env_var_equals ECO_VT_SKIP_HOLD 1]} {
  set hold_margin [expr {[env_var_exists_and_non_empty ECO_VT_HOLD_MARGIN] ? $::env(ECO_VT_HOLD_MARGIN) : 5}]
  hold_vt $::name $hold_margin 20.0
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
