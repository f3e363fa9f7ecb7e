# Broken copy of a placed sungrebe database, from ODB, BREAK (si, vdd or
# macro-vss), OUT and EXPECT, which receives the FAIL line the floorplan check must print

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
  default {
    puts "break_placed: unknown break $::env(BREAK) (si, vdd or macro-vss)"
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
