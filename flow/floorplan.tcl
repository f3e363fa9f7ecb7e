# Sungrebe floorplan: outline, macros, rows and pass-through strips

set revision [string tolower $::env(REV)]
if {$revision ni {a0 b0}} {
  error "REV is $::env(REV), expected a0 or b0"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# Scan-inserted cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The outline was fixed at RTL freeze from the scan-inserted area of that
# netlist (11,132 um2): A0 at 43% of the free core and 1.4 times as tall as
# wide, B0 the same height less an east strip that brings it to 48%. Later
# netlists move the utilization, not the outline.
set rows 976
set sites_a0 3487
set sites_b0 3298
set core_height [expr {$rows * $row_height}]
set sites [expr {$revision eq "a0" ? $sites_a0 : $sites_b0}]
set core_width [expr {$sites * $site_width}]

# The margin is a whole number of rows, sites and M4 tracks (2.16 um), so the
# macro pins and the rows land on tracks counted from the die origin.
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# The floorplan check reads the measured area back from the database.
set property [odb::dbDoubleProperty_find $block cell_area_at_floorplan]
if {$property eq "NULL"} {
  set property [odb::dbDoubleProperty_create $block cell_area_at_floorplan 0]
}
$property setValue [expr {$cell_area / $dbu / $dbu}]

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

initialize_floorplan \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$margin + $core_width}]] [um [expr {$margin + $core_height}]]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

puts [format "floorplan %s: cell area %.1f um2, macro area %.1f um2, core %s x %s um, utilization %.2f%%" \
  $revision [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [um $core_width] [um $core_height] \
  [expr {100.0 * $cell_area / ($core_width * double($core_height) - $macro_area)}]]

# Pass-through strips
# Stage 1 of the write-data pass-through sits in rows along the north edge
# and stage 2 along the south edge. A strip gives each bit six flop widths of
# row across the B0 width, so that the enable gates, the port buffers and the
# clock tree find room between the flops near the pins.
set flop_master [$db findMaster SDFHx1_ASAP7_75t_R]
set wd_bits [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] wd_in_*]]
set strip_row_count [expr {int(ceil(6.0 * $wd_bits * [$flop_master getWidth] / ($sites_b0 * $site_width)))}]
set strip_height [expr {$strip_row_count * $row_height}]

# Macros
proc find_macro {block name} {
  foreach separator {/ .} {
    set inst [$block findInst "${name}${separator}macro"]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no macro instance under $name"
}

proc macro_width {block name} {
  return [[[find_macro $block $name] getMaster] getWidth]
}

proc macro_height {block name} {
  return [[[find_macro $block $name] getMaster] getHeight]
}

# Tiers, west to east. Each pair faces its channel: MY turns the pins of a
# fakeram (left edge, M4) to the east, R0 keeps them on the west.
set upper_tier {
  {cm_a MY} {app_a0 R0} {app_a1 MY} {app_a2 R0} {adec MY} {cm_v R0}
}
set lower_tier {
  {app_v0 MY} {app_v1 R0} {{q_v0 q_a0} MY} {{q_v1 q_a1} R0} {app_v2 MY} {vinfo R0}
}

# Both tiers span the B0 core, so A0 and B0 share every macro location and
# A0's extra strip lies east of the east column. Every macro starts on a
# site, so the detailed placer never sees two macros in one site: partners
# stand back to back less than a site apart.
set track_pitch 48
set core_x0 $margin
set core_x1_b0 [expr {$margin + $sites_b0 * $site_width}]
set core_y0 $margin
set core_y1 [expr {$margin + $core_height}]
# At least three M4 tracks between a strip and its tier leave room for the
# power grid's via stacks on the strip's outermost rail.
set lower_y [expr {(($core_y0 + $strip_height + $track_pitch - 1) / $track_pitch + 3) * $track_pitch}]
set upper_top [expr {(($core_y1 - $strip_height) / $track_pitch - 3) * $track_pitch}]

# A macro's bottom edge must lie in the lower half of a row, since the
# detailed placer rounds it to the nearest row and would otherwise reach a
# row above the macro. The lower tier moves up and the upper tier down, one
# M4 track at a time, until every macro, stacked ones included, complies.
proc row_fit {y heights core_y0 row_height} {
  foreach height [concat 0 $heights] {
    incr y $height
    if {($y - $core_y0) % $row_height > $row_height / 2} {
      return 0
    }
  }
  return 1
}

# Stacked macros stand four M4 tracks apart. Abutted, the lowest read-data
# pin of the upper macro sat 48 nm above the lower macro's M4 obstruction,
# and the router left a spacing error at each stack (run r1).
set stack_gap [expr {4 * $track_pitch}]
set q_height [expr {[macro_height $block q_v0] + $stack_gap}]
while {![row_fit $lower_y $q_height $core_y0 $row_height]} {
  incr lower_y $track_pitch
}

# Channels
# Every channel gets twice the access depth, which covers the router's need
# in front of its two pin edges, and a share of the tier's remaining width in
# proportion to the fakeram pins that face it.
set access_depth [expr {round(2.16 * $dbu)}]

proc signal_pins {block names} {
  set count 0
  foreach name $names {
    foreach mterm [[[find_macro $block $name] getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
  }
  return $count
}

set macro_places {}
foreach tier [list $upper_tier $lower_tier] {
  set occupied 0
  set facing {}
  foreach entry $tier next [lrange $tier 1 end] {
    lassign $entry stack orient
    incr occupied [macro_width $block [lindex $stack 0]]
    if {$orient eq "MY"} {
      lappend facing [expr {[signal_pins $block $stack] + [signal_pins $block [lindex $next 0]]}]
    }
  }
  set spare [expr {$core_x1_b0 - $core_x0 - $occupied - 2 * $access_depth * [llength $facing]}]
  if {$spare < 0} {
    puts "floorplan: warning, the B0 core leaves the channels less than the access need"
  }
  set total [tcl::mathop::+ {*}$facing]
  set channels [lmap pins $facing {
    expr {((2 * $access_depth + $spare * $pins / $total) / $site_width) * $site_width}
  }]

  set x $core_x0
  set index 0
  set channel_index 0
  foreach entry $tier {
    lassign $entry stack orient
    set width [macro_width $block [lindex $stack 0]]
    if {$index == [llength $tier] - 1} {
      set x [expr {$core_x1_b0 - $width}]
      set x [expr {$x - ($x - $core_x0) % $site_width}]
    }
    if {$tier eq $upper_tier} {
      set y [expr {(($upper_top - [macro_height $block [lindex $stack 0]]) / $track_pitch) * $track_pitch}]
      while {![row_fit $y {} $core_y0 $row_height]} {
        incr y -$track_pitch
      }
    } else {
      set y $lower_y
    }
    foreach name $stack {
      lappend macro_places [list $name $orient $x $y]
      incr y [expr {[macro_height $block $name] + $stack_gap}]
    }
    incr x $width
    set x [expr {$x + ($site_width - ($x - $core_x0) % $site_width) % $site_width}]
    if {$orient eq "MY"} {
      incr x [lindex $channels $channel_index]
      incr channel_index
    }
    incr index
  }
  puts "floorplan: [expr {$tier eq $upper_tier ? {upper} : {lower}}] channels [lmap channel $channels {um $channel}] um"
}

# Pin edges clear of the M5 strap pairs
# The power grid (flow/pdn.tcl) puts a pair of M5 straps every 5.4 um from
# 0.24 to 0.552 um east of the core's west edge, with an M2-to-M5 via stack
# on every rail that the pair crosses. In runs r16 and r17, q_v1's pin edge
# stood 0.096 um east of a pair; where its lowest read-data nets turn south
# beside the pair's via stacks under the tier, and q_v0's read-data nets pass
# under q_v1, every ECO route ended with six violations (record 021). Each
# unit that moves as one (a macro alone, or partners back to back) shifts by
# whole sites, by at most 3.24 um, to the nearest place where each of its pin
# edges stands 1.2 um or more from a pair, or failing that as far as it gets.
# A flush macro leaves less than a row's minimum length at the core edge,
# which gets no row.
set strap_pitch [expr {round(5.4 * $dbu)}]
set strap_pair_x0 [expr {round(0.24 * $dbu)}]
set strap_pair_width [expr {round(0.312 * $dbu)}]
set pin_edge_goal [expr {round(1.2 * $dbu)}]
set pin_edge_min [expr {round(1.0 * $dbu)}]
proc strap_clearance {edge grid} {
  lassign $grid origin pitch width
  set offset [expr {($edge - $origin) % $pitch}]
  if {$offset <= $width} {
    return 0
  }
  return [expr {min($offset - $width, $pitch - $offset)}]
}
proc pin_edge {block place} {
  lassign $place name orient x
  if {$orient eq "MY"} {
    return [expr {$x + [macro_width $block $name]}]
  }
  return $x
}
set strap_grid [list [expr {$core_x0 + $strap_pair_x0}] $strap_pitch $strap_pair_width]
foreach tier [list $upper_tier $lower_tier] {
  set units {}
  for {set index 0} {$index < [llength $tier]} {incr index} {
    set names [lindex $tier $index 0]
    if {[lindex $tier $index 1] eq "R0" && [lindex $tier [expr {$index + 1}] 1] eq "MY"} {
      set names [concat $names [lindex $tier [expr {$index + 1}] 0]]
      incr index
    }
    lappend units $names
  }
  foreach names $units {
    set places {}
    foreach place $macro_places {
      if {[lindex $place 0] in $names} {
        lappend places $place
      }
    }
    set edges [lmap place $places {pin_edge $block $place}]
    set x_min [tcl::mathfunc::min {*}[lmap place $places {lindex $place 2}]]
    set x_max [tcl::mathfunc::max {*}[lmap place $places {expr {[lindex $place 2] + [macro_width $block [lindex $place 0]]}}]]
    set best_shift 0
    set best_score -1
    for {set step 0} {$step <= 60} {incr step} {
      foreach shift [lsort -integer -unique [list [expr {-$step * $site_width}] [expr {$step * $site_width}]]] {
        if {$x_min + $shift < $core_x0 || $x_max + $shift > $core_x1_b0} {
          continue
        }
        set clearance [tcl::mathfunc::min {*}[lmap edge $edges {strap_clearance [expr {$edge + $shift}] $strap_grid}]]
        set score [expr {min($pin_edge_goal, $clearance)}]
        if {$score > $best_score} {
          set best_score $score
          set best_shift $shift
        }
      }
    }
    if {$best_score < $pin_edge_min} {
      error "floorplan: no place within 3.24 um keeps the pin edges of $names [um $pin_edge_min] um from the M5 straps"
    }
    if {$best_shift != 0} {
      puts "floorplan: $names shifted [um $best_shift] um, pin edges [um $best_score] um or more from the M5 straps"
    }
    set macro_places [lmap place $macro_places {
      if {[lindex $place 0] in $names} {
        lset place 2 [expr {[lindex $place 2] + $best_shift}]
      }
      set place
    }]
  }

  # Each channel keeps twice the access depth after the shifts.
  set edges {}
  foreach entry $tier {
    lassign $entry stack orient
    foreach place $macro_places {
      if {[lindex $place 0] eq [lindex $stack 0]} {
        lappend edges [list $orient [lindex $place 2] [expr {[lindex $place 2] + [macro_width $block [lindex $stack 0]]}] [lindex $stack 0]]
      }
    }
  }
  set widths {}
  foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
    if {[lindex $west 0] eq "MY" && [lindex $east 0] eq "R0"} {
      set channel [expr {[lindex $east 1] - [lindex $west 2]}]
      if {$channel < 2 * $access_depth} {
        error "floorplan: the channel between [lindex $west 3] and [lindex $east 3] is [um $channel] um after the shifts"
      }
      lappend widths [um $channel]
    }
  }
  puts "floorplan: [expr {$tier eq $upper_tier ? {upper} : {lower}}] channels after the shifts $widths um"
}

foreach place $macro_places {
  lassign $place name orient x y
  set inst [find_macro $block $name]
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Rows
# Rows stop short of each pin edge by the access depth, and of the tiers'
# inner edges by the halo, so no cell takes the tracks that the macro pins
# escape on. Backs and outer edges keep their rows.
set inner_halo [expr {round(1.08 * $dbu)}]
set keepouts {}
foreach place $macro_places {
  lassign $place name orient x y
  set box [[find_macro $block $name] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  if {$orient eq "R0"} {
    incr x0 -$access_depth
  } else {
    incr x1 $access_depth
  }
  if {$y0 > $core_height / 2} {
    incr y0 -$inner_halo
  } else {
    incr y1 $inner_halo
    # The row under the lower tier's south edge goes too. The tier stands
    # 0.03 um above that row's VDD rail, where the grid's via stacks do not
    # fit: in run r8 the rail had 7 of its 35 stacks, and its cells under
    # q_v1 and app_v2 dropped 3.01% of VDD at sign-off, against 1.15% for
    # VSS anywhere.
    incr y0 -$row_height
  }
  lappend keepouts [list $x0 $y0 $x1 $y1]
}

# The lower tier's channels hold no cells. Logic there would talk to the
# central band and to other channels only over the macro rows, where M6 is
# the one horizontal layer.
proc stack_box {block names} {
  set boxes [lmap name $names {[find_macro $block $name] getBBox}]
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

# A clock pin deep in a channel keeps an island of six rows beside it for the
# buffer that cts_post.tcl puts there. A soft blockage keeps other logic out
# of the island during global placement, and detailed placement can still
# legalize the clock buffers there.
set island_rows 6
set islands {}
set channel_blocks {}
foreach {west_entry east_entry} $lower_tier {
  lassign [stack_box $block [lindex $west_entry 0]] - y0 x0 west_top
  lassign [stack_box $block [lindex $east_entry 0]] x1 - - east_top
  set y1 [expr {min($west_top, $east_top) + $inner_halo}]
  set clock_ys {}
  foreach name [concat [lindex $west_entry 0] [lindex $east_entry 0]] {
    set inst [find_macro $block $name]
    set clock_y [[[$inst findITerm clk] getBBox] yMin]
    if {$clock_y < $y1 - 10 * $dbu && [lsearch $clock_ys $clock_y] < 0} {
      lappend clock_ys $clock_y
    }
  }
  set floor $y0
  foreach clock_y [lsort -integer $clock_ys] {
    set island_y0 [expr {$core_y0 + (($clock_y - $core_y0) / $row_height - $island_rows / 2) * $row_height}]
    set island_y1 [expr {$island_y0 + $island_rows * $row_height}]
    lappend keepouts [list $x0 $floor $x1 $island_y0]
    lappend channel_blocks [list $x0 $floor $x1 $island_y0]
    lappend islands [list [expr {$x0 + $access_depth}] $island_y0 [expr {$x1 - $access_depth}] $island_y1]
    set floor $island_y1
  }
  lappend keepouts [list $x0 $floor $x1 $y1]
  lappend channel_blocks [list $x0 $floor $x1 $y1]
}

# A row must cross an M5 strap pair of the power grid (5.4 um pitch), so a
# shorter one is dropped.
set min_row_sites [expr {int(ceil(5.72 * $dbu / $site_width))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend spans [list $x0 $x1]
    }
  }
  if {$spans eq {}} {
    continue
  }
  set origin [$box xMin]
  set free {}
  set start $origin
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    lappend free [list $start $x0]
    set start [expr {max($start, $x1)}]
  }
  lappend free [list $start [$box xMax]]
  set name [$row getName]
  set index 0
  foreach segment $free {
    lassign $segment x0 x1
    set first [expr {($x0 - $origin + $site_width - 1) / $site_width}]
    set last [expr {($x1 - $origin) / $site_width}]
    if {$last - $first >= $min_row_sites} {
      odb::dbRow_create $block ${name}_$index $site [expr {$origin + $first * $site_width}] [$box yMin] \
        [$row getOrient] [$row getDirection] [expr {$last - $first}] $site_width
      incr index
    }
  }
  odb::dbRow_destroy $row
}

# Without rows the channels are still open to global placement, which put
# logic there in a first trial that detailed placement could not bring back
# to a row within reach. Hard blockages close them.
foreach box $channel_blocks {
  odb::dbBlockage_create $block {*}$box
}

foreach island $islands {
  set blockage [odb::dbBlockage_create $block {*}$island]
  $blockage setSoft
  puts "floorplan: clock buffer island [lmap value $island {um $value}] um"
}

# Taps
# Every row, however short, gets a tap at each end, and taps stand at most
# 25 um from any site, inside the kit's 30 um.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 -halo_width_y 0

# Pass-through stages
# Stage 1 flops are the ones behind the wd_in ports and stage 2 flops the
# ones ahead of the wd_out ports. They are fixed in bit order from the west
# end of their strip, every third flop width, clear of the taps and with room
# to upsize.
proc is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc port_flops {block pattern} {
  set flops {}
  set names [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]]
  foreach name [lsearch -all -inline -glob $names $pattern] {
    set bterm [$block findBTerm $name]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set level 0} {$level < 4} {incr level} {
      set found {}
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {$input != ([$iterm getIoType] eq "INPUT")} {
            continue
          }
          if {[is_flop $inst]} {
            if {[[$iterm getMTerm] getName] in {D Q QN}} {
              lappend found $inst
            }
            continue
          }
          foreach other [$inst getITerms] {
            if {$input != ([$other getIoType] eq "INPUT") && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      if {$found ne {}} {
        foreach inst $found {
          if {[lsearch -exact $flops $inst] < 0} {
            lappend flops $inst
          }
        }
        break
      }
      set nets $next
    }
  }
  return $flops
}

set widest [[$db findMaster SDFHx4_ASAP7_75t_R] getWidth]
foreach {pattern y0 y1} [list \
  wd_in_* [expr {$core_y1 - $strip_height}] $core_y1 \
  wd_out_* $core_y0 [expr {$core_y0 + $strip_height}]] {
  set strip_rows {}
  set taps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend strip_rows $row
      dict set taps [$box yMin] {}
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $taps [$box yMin]] && [$inst isPlaced]} {
      dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set flops [port_flops $block $pattern]
  # One flop in every third width, in bit order from the west end (runs r1
  # to r8). Spread over the strip's whole B0 width at up to six widths (trial
  # a0n of run r9), the stage flops stood up to 138 um from their pins, which
  # lie over the west column at 0.096 um, and the tree's timing repair left
  # wd_out_data at -246.2 ps on placement parasitics; B0's global route with
  # that spread still kept 178 of overflow. The crowding of the north strip's
  # west half in B0 (record 012) stays open.
  set columns [expr {([llength $flops] + [llength $strip_rows] - 1) / [llength $strip_rows]}]
  set pitch [expr {3 * [$flop_master getWidth]}]
  puts "floorplan: $pattern flops in [llength $strip_rows] rows of $columns, [um $pitch] um apart"
  set index 0
  foreach flop $flops {
    set row [lindex $strip_rows [expr {$index % [llength $strip_rows]}]]
    set y [[$row getBBox] yMin]
    set x [expr {[[$row getBBox] xMin] + ($index / [llength $strip_rows]) * $pitch}]
    set clear 0
    while {!$clear} {
      set clear 1
      foreach span [dict get $taps $y] {
        if {[lindex $span 0] < $x + $widest && [lindex $span 1] > $x} {
          set x [expr {[lindex $span 1]}]
          set clear 0
        }
      }
    }
    if {$x + $widest > [[$row getBBox] xMax]} {
      error "strip for $pattern is full"
    }
    $flop setOrient [$row getOrient]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict lappend taps $y [list $x [expr {$x + $widest}]]
    incr index
  }
  puts "floorplan: [llength $flops] $pattern flops fixed in a [um $strip_height] um strip"
}
