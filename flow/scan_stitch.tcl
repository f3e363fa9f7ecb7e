# Scan chains by location, after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]

proc single_input_cell {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input_cell $master_name]} {
      set net [[input_iterm $inst] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flops in a D pin's fan-in, a few gates deep
proc launching_flops {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set driver [net_driver $net]
      if {$net eq "NULL" || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend found $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

# Flops, their clocks and the flops that take data from the other clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set root_cache [dict create]
set domain [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $root_cache $clock_net]} {
    dict set root_cache $clock_net [clock_root $clock_net]
  }
  dict set domain $inst [dict get $root_cache $clock_net]
}
set crossing [dict create]
foreach inst $flops {
  foreach source [launching_flops [[$inst findITerm D] getNet]] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
      dict set crossing $inst 1
    }
  }
}

# Serpentine order
# Flops are taken along 10 um bands, alternately west to east and back, and cut
# into 16 chains of equal length (scan_in[i] to scan_out[i]), so each chain stays local.
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Clock branches
# Each hop from one flop's output to the next flop's SI is a hold path, and
# a hop between two clock-gate branches carries the skew between them (run r2:
# 12,380 hold cells, their chains mostly ending at SI pins). Flops are
# therefore chained branch by branch, each branch along its own serpentine,
# and the branches in the order of their centroids.
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ungated
}

proc branch_serpentine {insts band_height} {
  set by_branch [dict create]
  foreach inst $insts {
    dict lappend by_branch [clock_branch $inst] $inst
  }
  set keyed {}
  dict for {branch members} $by_branch {
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x_sum [expr {$x_sum + $x}]
      set y_sum [expr {$y_sum + $y}]
    }
    set x [expr {round($x_sum / [llength $members])}]
    set y [expr {round($y_sum / [llength $members])}]
    set band [expr {$y / (4 * $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [serpentine $members $band_height]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  puts "scan_stitch: [dict size $by_branch] clock branches chained one after another"
  return $ordered
}

set by_clock [dict create]
foreach inst $flops {
  dict lappend by_clock [dict get $domain $inst] $inst
}
set by_size {}
dict for {clock insts} $by_clock {
  lappend by_size [list [llength $insts] $clock]
}
set by_size [lsort -integer -decreasing -index 0 $by_size]
set ordered [branch_serpentine [dict get $by_clock [lindex $by_size 0 1]] $band_height]

# The smaller clock domain goes into the middle of the first chain, so that both ends
# of every chain are on the main clock and the ports see no crossing.
set total [llength $flops]
set first_length [expr {$total / $chain_count + ($total % $chain_count > 0)}]
foreach item [lrange $by_size 1 end] {
  set members [branch_serpentine [dict get $by_clock [lindex $item 1]] $band_height]
  set at [expr {max(0, ($first_length - [llength $members]) / 2)}]
  set ordered [linsert $ordered $at {*}$members]
}

# Chain ends
# No chain may end on a flop that samples the other clock (a synchronizer's first
# stage among them), nor on a flop whose QN already drives a port, so such a flop
# trades places with an earlier one.
proc usable_end {inst crossing} {
  if {[dict exists $crossing $inst]} {
    return 0
  }
  return [expr {[llength [[[$inst findITerm QN] getNet] getBTerms]] == 0}]
}

set length [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set size [expr {$length + ($chain < $extra)}]
  set members [lrange $ordered $start [expr {$start + $size - 1}]]
  incr start $size
  for {set last [expr {$size - 1}]} {$last > 0} {incr last -1} {
    if {[usable_end [lindex $members $last] $crossing]} {
      break
    }
  }
  if {$last != $size - 1} {
    set end [lindex $members $last]
    set members [lreplace $members $last $last]
    lappend members $end
  }
  lappend chains $members
}

# Chain heads and tails at the ports, past any port buffers
# A scan_in port has no load before stitching, so the flow's port buffering
# passed it by. Each gets its buffer here, placed at the pin.
proc chain_head {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $net
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    return $buffered
  }
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc chain_tail {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set sink $port
  set net [$port getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sink [input_iterm [$driver getInst]]
    set net [$sink getNet]
  }
  if {$sink ne $port} {
    return $sink
  }
  # A scan_out port that a tie cell drove had no port buffer, and in run r8
  # sign-off found scan_out[0] and scan_out[8] driven by their last flop
  # directly. Such a port gets its buffer here, placed at the pin; the tie
  # cell is removed below once its net has no load.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
  set buffered [odb::dbNet_create $block "scan_out_buffered_$index"]
  [$buffer findITerm Y] connect $buffered
  $port disconnect
  $port connect $buffered
  set pin [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin xMin] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set heads {}
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [chain_tail $block $chain]
}

# Stitch
# A lockup latch, clocked by the earlier flop's clock, sits where a chain passes
# between clocks.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach inst $flops {
  [$inst findITerm SI] disconnect
}

set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set lockups 0
set hop_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net [lindex $heads $chain]
  set previous NULL
  foreach inst [lindex $chains $chain] {
    if {$previous ne "NULL" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      regexp {_([A-Z]+)$} [[$previous getMaster] getName] -> vt
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] scan_lockup_$lockups]
      set latch_net [odb::dbNet_create $block scan_lockup_${lockups}_q]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      puts $report "chain $chain lockup [$latch getName]: [dict get $domain $previous] to [dict get $domain $inst]"
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    if {$previous ne "NULL"} {
      lassign [$previous getLocation] previous_x previous_y
      lassign [$inst getLocation] x y
      set hop_length [expr {$hop_length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $inst
    set previous_net [[$inst findITerm QN] getNet]
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous_net
  set members [lindex $chains $chain]
  puts $report "chain $chain length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}

puts [format "scan_stitch: scan hops %.0f um in all" [expr {double($hop_length) / [$block getDbUnitsPerMicron]}]]

# Tie cells left without loads
# Each scan_out port has moved from its tie cell to its chain, but the tie's net
# keeps the port's name, and a netlist written from the database would join the
# two again.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      puts "scan_stitch: removing [$inst getName] and its net [$net getName]"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

puts $report "scan flops $total, lockup latches $lockups, flops fed from the other clock [dict size $crossing]"
close $report
puts "scan_stitch: $total flops in $chain_count chains, $lockups lockup latches"
