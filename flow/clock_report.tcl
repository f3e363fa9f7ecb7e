# Clock arrival summaries at the slow corner, for the tree stages

# Clock gates between an input pin and its clock port
proc gating_cells {iterm} {
  set gates {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input NULL
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        set input $candidate
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $gates
}

# The clock port that an input pin's tree starts from, and its clock gates:
# two pins with equal groups share a clock and the same gates.
proc clock_group {iterm} {
  set root ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input NULL
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    } else {
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          set input $candidate
          break
        }
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $root [gating_cells $iterm]]
}

proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set count [llength $values]
  if {$count == 0} {
    return [list 0 0 0 0]
  }
  return [list $count [expr {$total / $count}] [lindex $values 0] [lindex $values end]]
}

# Count, mean, earliest and latest arrival at the flops of one clock
proc clock_arrivals {clock_name} {
  set values {}
  foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]] && ![string match DFF* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] name] ne $clock_name} {
      continue
    }
    lappend values [get_property $pin arrival_max_rise]
  }
  return [summary $values]
}

# Late arrival of the rising clock at a pin, in ps, for each corner
# A pin's arrival property gives the worst corner alone, so the corners are
# read from the tags of the pin's paths.
proc corner_arrivals {pin} {
  get_property $pin arrival_max_rise
  set arrivals [dict create]
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
      continue
    }
    set arrival [expr {[$path arrival] * 1e12}]
    if {![dict exists $arrivals $corner] || $arrival > [dict get $arrivals $corner]} {
      dict set arrivals $corner $arrival
    }
  }
  $paths finish
  return $arrivals
}

# Mean late arrival over a list of clock pins, for each corner
proc corner_means {pins} {
  set values [dict create]
  foreach pin $pins {
    dict for {corner arrival} [corner_arrivals $pin] {
      dict lappend values $corner $arrival
    }
  }
  return [dict map {corner list} $values {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}]
}

# Clock pins of the flops of one clock
proc flop_clock_pins {clock_name} {
  set pins {}
  foreach pin [get_pins */CLK] {
    if {![regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0 && [get_property [lindex $clocks 0] name] eq $clock_name} {
      lappend pins $pin
    }
  }
  return $pins
}

# Flops that meet a port through buffers and inverters alone
# Registers on port paths: direction both, input (captures from an input
# port) or output (launches to an output port).
proc port_registers {{direction both}} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction ne "both" && ![string equal -nocase $direction [$bterm getIoType]]} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master_name [[$inst getMaster] getName]
          set output [string equal [$bterm getIoType] OUTPUT]
          if {[regexp {^(SDF|DFF)} $master_name]} {
            if {($output && [$iterm isOutputSignal]) || (!$output && [[$iterm getMTerm] getName] eq "D")} {
              lappend registers [$inst getName]
            }
          } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
            if {$output && [$iterm isOutputSignal]} {
              foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                  lappend next [$candidate getNet]
                }
              }
            } elseif {!$output && [$iterm isInputSignal]} {
              lappend next [[$inst findITerm Y] getNet]
            }
          }
        }
      }
      set nets [lsearch -all -inline -not $next NULL]
    }
  }
  return [lsort -unique $registers]
}

proc report_clock_groups {title} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      set group sram
      set iterm [$inst findITerm clk]
    } elseif {[regexp {^(SDF|DFF)} $master_name]} {
      set iterm [$inst findITerm CLK]
      set gates [gating_cells $iterm]
      if {[llength $gates] == 0} {
        set group ungated
      } elseif {[string match *.read_gate.* [lindex $gates end]]} {
        set group "lane read gate"
      } elseif {[string match *.write_gate.* [lindex $gates end]]} {
        set group "lane write gate"
      } else {
        set group "enable gates"
      }
    } else {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      continue
    }
    dict lappend groups "[get_property [lindex $clocks 0] name] $group" [get_property $pin arrival_max_rise]
  }
  foreach name [port_registers] {
    set pin [get_pins $name/CLK]
    if {[llength $pin] == 1 && [llength [get_property $pin clocks]] > 0} {
      dict lappend groups "[get_property [lindex [get_property $pin clocks] 0] name] port registers" \
        [get_property $pin arrival_max_rise]
    }
  }
  puts "Clock arrivals, slow corner ($title)"
  puts [format "%-28s %6s %8s %8s %8s" group sinks mean min max]
  foreach group [lsort [dict keys $groups]] {
    lassign [summary [dict get $groups $group]] count mean minimum maximum
    puts [format "%-28s %6d %8.1f %8.1f %8.1f" $group $count $mean $minimum $maximum]
  }
}

# Hold at the SRAM inputs, which the early SRAM clock should meet unaided
proc report_sram_hold {title} {
  set worst 1e9
  set failing 0
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      set slack [get_property $pin slack_min]
      if {$slack eq "INF" || $slack eq ""} {
        continue
      }
      incr pins
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        incr failing
      }
    }
  }
  puts [format "SRAM input hold (%s): %d timed pins, %d failing, worst %.1f ps" $title $pins $failing $worst]
}

# Clock arrivals at the flops in the fan-in of a macro's inputs
proc launch_arrivals {macro} {
  set values {}
  set visited [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        if {[dict exists $visited [$inst getName]]} {
          continue
        }
        dict set visited [$inst getName] 1
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name]} {
          lappend values [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        } elseif {![[$inst getMaster] isBlock]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend next [$input getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $values
}

# Flop clock pins behind a clock driver, through buffers only
proc clock_sinks {inst} {
  set sinks {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master_name]} {
          lappend sinks $load
        } elseif {[string match BUF* $master_name] || [string match INV* $master_name]} {
          lappend next [[$load findITerm Y] getNet]
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $sinks
}
