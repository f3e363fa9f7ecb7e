# Far clock leaves
# The tree builder leaves some leaf drivers at the branch point of the H-tree
# that it builds under an inferred clock gate. In run r8's routed A0, 25 leaf
# drivers stood more than 20 um from the flops they clock (up to 56 um), the
# worst leaf net was routed to 285 um, and its 15 flops saw 500.7 ps of clock
# slew at TT against sign-off's 60 ps, and failed the pulse width at every
# corner. Such a leaf gets a buffer of the driver's own size at the centre of
# its flops, which drives them all; the driver's wire then ends at that one
# buffer. This adds one buffer's delay to those flops' latency and takes the
# long wire's load off the driver, and the timing repair that follows in
# cts_post.tcl sees the changed arrivals.

proc split_far_clock_leaves {label max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set splits {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    set sinks_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        set sinks_only 0
        break
      }
      set box [$iterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      lappend loads $iterm
    }
    if {!$sinks_only || [llength $loads] < 2} {
      continue
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set box [$output getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x)
                         + abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)) / $dbu}]
    if {$distance <= $max_distance} {
      continue
    }
    lappend splits [list $inst $net $loads $centre_x $centre_y $distance]
  }

  set index 0
  foreach split $splits {
    lassign $split inst net loads centre_x centre_y distance
    # The leaf's nets have plain names; its flops' names hold brackets.
    set pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"]
    if {[llength $pins] != [llength $loads]} {
      error "split_far_clock_leaves: [llength $pins] of [llength $loads] pins of [$net getName] found"
    }
    set buffer_name ${label}_clock_leaf_$index
    insert_buffer -load_pins $pins \
      -buffer_cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0] \
      -location [list [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]] \
      -buffer_name $buffer_name -net_name ${label}_clock_leaf_net_$index
    # insert_buffer may append a number to the names it is given, so the new
    # buffer is found as the driver of the flops' clock pins.
    set buffer [[lindex [lmap iterm [[[lindex $loads 0] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0] getInst]
    if {$buffer eq $inst || ![string match ${buffer_name}* [$buffer getName]]} {
      error "split_far_clock_leaves: no buffer was put in front of the flops of [$net getName]"
    }
    set buffer_name [$buffer getName]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    puts [format "%s: leaf %s of %s, %d flops %.1f um from the driver, buffered at (%.1f, %.1f) um by %s" \
      $label [$net getName] [$inst getName] [llength $loads] $distance \
      [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] $buffer_name]
    incr index
  }
  puts "$label: $index far clock leaves buffered (more than $max_distance um from their driver)"
  return $index
}
