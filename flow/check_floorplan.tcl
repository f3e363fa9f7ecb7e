# Floorplan check of a placed sungrebe database, from ODB, REV, REFERENCE and MAX_ROUTING_LAYER

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Run through ORFS 'make run', the placed database of the stage is the default.
if {![info exists ::env(ODB)] && [info exists ::env(RESULTS_DIR)]} {
  set ::env(ODB) $::env(RESULTS_DIR)/3_place.odb
}
foreach name {ODB REV MAX_ROUTING_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set revision [string tolower $::env(REV)]
if {$revision ni {a0 b0} || ![file exists $::env(ODB)]} {
  puts "FAIL: no placed database $::env(ODB) for revision $::env(REV)"
  exit 1
}

# A0's pins and width, kept before the database under test is read
if {$revision eq "b0"} {
  if {![info exists ::env(REFERENCE)] || ![file exists $::env(REFERENCE)]} {
    puts "FAIL: B0 needs REFERENCE, A0's placed database"
    exit 1
  }
  set reference_db [odb::dbDatabase_create]
  odb::read_db $reference_db $::env(REFERENCE)
  set reference [[$reference_db getChip] getBlock]
  set reference_core [$reference getCoreArea]
  set reference_width [$reference_core dx]
  set reference_die [[$reference getDieArea] xMax]
  set reference_pins {}
  foreach bterm [$reference getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend reference_pins [$bterm getName] \
          [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Utilization of the scan-inserted netlist
set target [dict get {a0 43.0 b0 48.0} $revision]
set property [odb::dbDoubleProperty_find $block cell_area_at_floorplan]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set free_area [expr {(double([$core dx]) * [$core dy] - $macro_area) / $dbu / $dbu}]
if {$property eq "NULL"} {
  fail "no cell area recorded at floorplan (cell_area_at_floorplan)"
} else {
  set utilization [expr {100.0 * [$property getValue] / $free_area}]
  if {abs($utilization - $target) > 0.5} {
    fail [format "utilization %.2f%%, expected %.1f%% within 0.5 point" $utilization $target]
  }
}

# B0 is A0 less a strip along the east edge
if {$revision eq "b0"} {
  foreach side {xMin yMin yMax} {
    if {[$core $side] != [$reference_core $side]} {
      fail "B0's core $side is [um [$core $side]] um, A0's [um [$reference_core $side]] um"
    }
  }
  if {[$core xMax] >= [$reference_core xMax]} {
    fail "B0's core is not narrower than A0's"
  }
}

# Aspect ratio of the A0 outline
set width [expr {$revision eq "a0" ? [$core dx] : $reference_width}]
set aspect [expr {double([$core dy]) / $width}]
if {abs($aspect / 1.4 - 1) > 0.02} {
  fail [format "aspect ratio %.3f, expected 1.4 within 2%%" $aspect]
}

# Macros
# Facing pairs, west partner first: pins east (MY) across the channel from
# pins west (R0).
set pairs {
  {cm_a app_a0} {app_a1 app_a2} {adec cm_v}
  {app_v0 app_v1} {q_v0 q_v1} {q_a0 q_a1} {app_v2 vinfo}
}
set lower_pairs {{app_v0 app_v1} {q_v0 q_v1} {q_a0 q_a1} {app_v2 vinfo}}
set channel_min [expr {round(4.32 * $dbu)}]

proc find_macro {block name} {
  foreach separator {/ .} {
    set inst [$block findInst "${name}${separator}macro"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

set macros {}
foreach pair $pairs {
  lassign $pair west east
  foreach {name orient} [list $west MY $east R0] {
    set inst [find_macro $block $name]
    if {$inst eq "NULL"} {
      fail "macro $name is missing"
      continue
    }
    dict set macros $name $inst
    if {[$inst getOrient] ne $orient} {
      fail "macro $name is [$inst getOrient], expected $orient"
    }
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[[$inst getBBox] yMin] % 48 != 0} {
      fail "macro $name pins are off the M4 tracks (y [um [[$inst getBBox] yMin]])"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact [dict values $macros] $inst] < 0} {
    fail "macro [$inst getName] is not in the plan"
  }
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}]
}

set obstacles {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "macro $name"]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "routing obstruction"]
}

# Each pin edge faces free core at least one channel deep. Placement
# blockages keep cells out and leave the routes free, so they do not count.
dict for {name inst} $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel_min}] [$box yMax]]
  } else {
    set front [list [expr {[$box xMin] - $channel_min}] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[lindex $front 0] < [$core xMin] || [lindex $front 2] > [$core xMax]} {
    fail "macro $name faces the core edge"
  }
  foreach obstacle $obstacles {
    if {[overlaps $front $obstacle] && [lindex $obstacle 4] ne "macro $name"} {
      fail "macro $name faces [lindex $obstacle 4] within [um $channel_min] um"
    }
  }
}

# Each pin edge stands at least 1 um from the power grid's M5 straps, whose
# via stacks take the tracks that the pin nets turn on (record 021).
set strap_clearance_min [expr {round(1.0 * $dbu)}]
set straps {}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
if {[llength $straps] == 0} {
  fail "no M5 straps on VDD or VSS"
}
dict for {name inst} $macros {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set nearest {}
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
      continue
    }
    set distance [expr {$edge < $x0 ? $x0 - $edge : ($edge > $x1 ? $edge - $x1 : 0)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest ne {} && $nearest < $strap_clearance_min} {
    fail "macro $name pin edge at x [um $edge] um stands [um $nearest] um from an M5 strap, less than [um $strap_clearance_min]"
  }
}

# No cell within the access depth of a pin edge
set access_depth [expr {round(2.16 * $dbu)}]
set zones {}
dict for {name inst} $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $access_depth}] [$box yMax] $name]
  } else {
    lappend zones [list [expr {[$box xMin] - $access_depth}] [$box yMin] [$box xMin] [$box yMax] $name]
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach zone $zones {
    if {[overlaps $cell $zone]} {
      dict lappend intruders [lindex $zone 4] [$inst getName]
    }
  }
}
dict for {name cells} $intruders {
  fail "[llength $cells] cells in the pin-access zone of $name, such as [lindex $cells 0]"
}

# Pairs share one channel, and partners in a tier stand back to back
foreach pair $pairs {
  lassign $pair west east
  if {![dict exists $macros $west] || ![dict exists $macros $east]} {
    continue
  }
  set a [[dict get $macros $west] getBBox]
  set b [[dict get $macros $east] getBBox]
  if {[$a yMin] >= [$b yMax] || [$b yMin] >= [$a yMax] || [$a xMax] >= [$b xMin]} {
    fail "$west and $east do not face each other"
  }
}
# Partners start on sites, so their backs may stand less than a site apart.
set site_width 54
foreach {west east} {app_a0 app_a1 app_a2 adec app_v1 q_v0 app_v1 q_a0 q_v1 app_v2 q_a1 app_v2} {
  if {[dict exists $macros $west] && [dict exists $macros $east]} {
    set gap [expr {[[[dict get $macros $east] getBBox] xMin] - [[[dict get $macros $west] getBBox] xMax]}]
    if {$gap < 0 || $gap >= $site_width} {
      fail "$west and $east are not back to back ([um $gap] um apart)"
    }
  }
}

# The lower tier's channels hold no cells, from the tier's floor to the lower
# top of the pair
set channels {}
foreach pair $lower_pairs {
  lassign $pair west east
  if {![dict exists $macros $west] || ![dict exists $macros $east]} {
    continue
  }
  set a [[dict get $macros $west] getBBox]
  set b [[dict get $macros $east] getBBox]
  lappend channels [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] \
    [expr {min([$a yMax], [$b yMax])}] "$west and $east"]
}
# The floorplan keeps an island of rows beside each deep clock pin for its tree
# buffer, and legalization may put a few other cells there. Cells on those
# rows are counted apart; the row area below limits the islands.
set island_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach channel $channels {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $channel]} {
      lappend island_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set channel_cells {}
set island_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set on_island 0
  foreach row $island_rows {
    if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $row]} {
      set on_island 1
    }
  }
  if {$on_island} {
    incr island_cells
    continue
  }
  set box [$inst getBBox]
  set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach channel $channels {
    if {[overlaps $cell $channel]} {
      dict lappend channel_cells [lindex $channel 4] [$inst getName]
    }
  }
}
dict for {pair cells} $channel_cells {
  fail "[llength $cells] cells in the lower-tier channel of $pair, such as [lindex $cells 0]"
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1 pair
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    if {$dx > 0 && $dy > 0} {
      set row_area [expr {$row_area + double($dx) * $dy / $dbu / $dbu}]
    }
  }
  if {$row_area > 40.0} {
    fail [format "%.1f um2 of rows in the lower-tier channel of %s, more than two clock islands" $row_area $pair]
  }
}

# Pins
proc edge_of {box die} {
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  }
  return inside
}

set edges {
  sr_* east dec_* west ring_* west core_clk west core_rst_n west
  scan_* west wd_in_* north wd_out_* south
}
set east_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    fail "pin $name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set edge [edge_of $box $die]
  if {$edge ne $expected} {
    fail "pin $name is on the $edge edge, expected $expected"
  }
  if {$revision ne "b0"} {
    continue
  }
  set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {![dict exists $reference_pins $name]} {
    fail "pin $name is missing in A0"
  } elseif {$edge ne "east" && $shape ne [lindex [dict get $reference_pins $name] 0]} {
    fail "pin $name moved from A0's place"
  } elseif {$edge eq "east"} {
    lassign [lindex [dict get $reference_pins $name] 0] layer x0 y0 x1 y1
    if {$layer ne [lindex $shape 0] || $y0 != [$box yMin] || $y1 != [$box yMax] ||
        $reference_die - $x0 != [$die xMax] - [$box xMin]} {
      fail "pin $name does not keep A0's order and spacing"
    }
  }
}

# Routing layers
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected M7"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_signal} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no supply net $name"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$name has no straps on $layer"
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict keys $pin_layers] ne "M9"} {
    fail "$name block pins are on [dict keys $pin_layers], expected M9"
  }
}

# Scan flops
# Only the reset synchronizers keep plain flops: their asynchronous clear is
# fed, through buffers at most, from a *_rst_n port.
proc from_reset_port {net} {
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    foreach bterm [$net getBTerms] {
      if {[string match *_rst_n [$bterm getName]]} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    continue
  }
  set synchronizer 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {RESET RESETN SET SETN} && [from_reset_port [$iterm getNet]]} {
      set synchronizer 1
    }
  }
  if {!$synchronizer} {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
if {$flops == 0} {
  fail "no flops found"
}

# At most ten failures of one kind are listed, then their count.
proc fail_each {messages} {
  foreach message [lrange $messages 0 9] {
    fail $message
  }
  if {[llength $messages] > 10} {
    fail "[expr {[llength $messages] - 10}] more like the above"
  }
}

# Scan chains
# The chains are traced back from every SI pin through buffers and inverters
# to the cell or port that drives it. A DLL latch on that path is a lockup
# latch and is traced back in turn from its D pin.
set chain_count 16
proc scan_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return {none {}}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list undriven [$net getName]]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {deep {}}
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set scan_ports [dict create in {} out {}]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction index]} {
    dict lappend scan_ports $direction $index
  }
}
foreach direction {in out} {
  set indices [dict get $scan_ports $direction]
  if {[llength $indices] != $chain_count} {
    fail "[llength $indices] scan_$direction ports, expected $chain_count"
  }
  for {set index 0} {$index < $chain_count} {incr index} {
    if {$index ni $indices} {
      fail "no port scan_$direction\[$index\]"
    }
  }
}

# Each chain element (scan flop, lockup latch or scan_in port) maps to the
# elements whose scan input it drives.
set successors [dict create]
set lockups [dict create]
set open_pins {}
set stray_drivers {}
set pending {}
foreach inst $scan_flops {
  lappend pending $inst SI
}
while {[llength $pending]} {
  set pending [lassign $pending inst pin]
  set iterm [$inst findITerm $pin]
  set name "$pin of [expr {$pin eq "SI" ? "scan flop" : "lockup latch"}] [$inst getName]"
  lassign [scan_source [$iterm getNet]] kind source
  switch $kind {
    none {
      lappend open_pins "$name is on no net"
      continue
    }
    undriven {
      lappend open_pins "$name is on net $source, which has no driver"
      continue
    }
    deep {
      lappend stray_drivers "$name is behind more than 32 buffers and inverters"
      continue
    }
    port {
      if {![regexp {^scan_in\[\d+\]$} $source]} {
        lappend stray_drivers "$name is driven by port $source"
        continue
      }
      set element "port $source"
    }
    pin {
      set driver [$source getInst]
      set master [[$driver getMaster] getName]
      set output [[$source getMTerm] getName]
      if {[string match SDF* $master] && $output in {Q QN}} {
        set element $driver
      } elseif {[string match DLL* $master] && $output eq "Q"} {
        set element $driver
        if {![dict exists $lockups $driver]} {
          dict set lockups $driver 1
          lappend pending $driver D
        }
      } else {
        lappend stray_drivers "$name is driven by [$driver getName]/$output ($master)"
        continue
      }
    }
  }
  dict lappend successors $element $inst
}
fail_each $open_pins
fail_each $stray_drivers

# Walk each chain from its scan_in port, then trace its scan_out port back to
# the last element reached.
proc element_name {element} {
  if {[string match "port *" $element]} {
    return [lindex $element 1]
  }
  return [$element getName]
}

set chain_of [dict create]
set lengths {}
set chain_errors {}
for {set index 0} {$index < $chain_count} {incr index} {
  set element "port scan_in\[$index\]"
  set length 0
  while {[dict exists $successors $element]} {
    set sinks [dict get $successors $element]
    if {[llength $sinks] > 1} {
      lappend chain_errors "chain $index forks at [element_name $element] into [llength $sinks] scan inputs"
    }
    set element [lindex $sinks 0]
    if {[dict exists $chain_of $element]} {
      lappend chain_errors "chain $index runs into [$element getName], already on chain [dict get $chain_of $element]"
      break
    }
    dict set chain_of $element $index
    if {![dict exists $lockups $element]} {
      incr length
    }
  }
  lappend lengths $length
  if {$length == 0} {
    lappend chain_errors "chain $index from scan_in\[$index\] holds no scan flop"
    continue
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    continue
  }
  lassign [scan_source [$port getNet]] kind source
  if {$kind ne "pin" || [$source getInst] ne $element} {
    lappend chain_errors "scan_out\[$index\] is not reached from chain $index, which ends at [$element getName]"
  }
}
fail_each $chain_errors

set off_chain {}
foreach inst $scan_flops {
  if {![dict exists $chain_of $inst]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain]} {
  fail "[llength $off_chain] scan flops are on no chain, such as [join [lrange $off_chain 0 2] {, }]"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  fail "scan chains hold $shortest to $longest flops, more than one flop apart"
}

# Supply pins
# Every POWER pin of every instance, macros, taps and fillers included, must
# be on the special net VDD and every GROUND pin on VSS.
set supply_nets [dict create]
foreach {type name} {POWER VDD GROUND VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {![$net isSpecial] || [$net getSigType] ne $type} {
    fail "net $name is not a special $type net"
  }
  dict set supply_nets $type $net
}
set supply_pins [dict create]
set unpowered {}
set supply_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $supply_pins $master]} {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend pins [$mterm getName] [$mterm getSigType]
      }
    }
    dict set supply_pins $master $pins
  }
  foreach {pin type} [dict get $supply_pins $master] {
    incr supply_count
    set net [[$inst findITerm $pin] getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend unpowered "supply pin [$inst getName]/$pin is on no net"
    } elseif {![dict exists $supply_nets $type] || $net ne [dict get $supply_nets $type]} {
      lappend unpowered "supply pin [$inst getName]/$pin is on net [$net getName], expected $expected"
    }
  }
}
fail_each $unpowered
if {$supply_count == 0} {
  fail "no instance has a supply pin"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed ($revision, $island_cells cells on clock islands, $flops flops,\
 $chain_count scan chains of $shortest to $longest flops, [dict size $lockups] lockup latches,\
 $supply_count supply pins on VDD and VSS, [format %.2f $utilization]% utilization, aspect [format %.3f $aspect])"
