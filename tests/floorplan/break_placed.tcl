# Broken copy of a placed sungrebe database, from ODB, BREAK (si, vdd,
# macro-vss or strap), OUT and EXPECT, which receives the FAIL line the floorplan check must print

foreach name {ODB BREAK OUT EXPECT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "break_placed: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc power_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

set expected ""
switch $::env(BREAK) {
  si {
    # First scan flop's SI left open
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        [$inst findITerm SI] disconnect
        set expected "FAIL: SI of scan flop [$inst getName] is on no net"
        break
      }
    }
  }
  vdd {
    # First standard cell's VDD left open
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] eq "CORE" && [set iterm [power_pin $inst]] ne "NULL"} {
        $iterm disconnect
        set expected "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        break
      }
    }
  }
  macro-vss {
    # First macro's power pin moved to VSS
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [set iterm [power_pin $inst]] ne "NULL"} {
        $iterm disconnect
        $iterm connect [$block findNet VSS]
        set expected "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is on net VSS, expected VDD"
        break
      }
    }
  }
  strap {
    # First macro with its pins on the west (R0) moved so that its pin edge
    # stands 0.096 um east of the nearest M5 strap, as q_v1's did in run r16
    set straps {}
    foreach supply {VDD VSS} {
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
            lappend straps [list [$box xMin] [$box xMax]]
          }
        }
      }
    }
    # Places 0.096 um east of a strap with no other strap nearer
    set places {}
    foreach strap $straps {
      set place [expr {[lindex $strap 1] + 96}]
      set clear 1
      foreach other $straps {
        if {[lindex $other 0] < $place + 96 && [lindex $other 1] > $place - 96 && $other ne $strap} {
          set clear 0
        }
      }
      if {$clear} {
        lappend places $place
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0" && [llength $places] > 0} {
        lassign [$inst getLocation] x y
        set edge [lindex $places 0]
        foreach place $places {
          if {abs($place - $x) < abs($edge - $x)} {
            set edge $place
          }
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $edge $y
        $inst setPlacementStatus FIRM
        set expected "FAIL: macro [string range [$inst getName] 0 end-6] pin edge at x [format %.3f [expr {$edge / 1000.0}]] um stands 0.096 um from an M5 strap, less than 1.000"
        break
      }
    }
  }
  default {
    puts "break_placed: unknown break $::env(BREAK) (si, vdd, macro-vss or strap)"
    exit 1
  }
}
if {$expected eq ""} {
  puts "break_placed: nothing to break for $::env(BREAK) in $::env(ODB)"
  exit 1
}

write_db $::env(OUT)
set file [open $::env(EXPECT) w]
puts $file $expected
close $file
puts "break_placed: $::env(BREAK): $expected"
