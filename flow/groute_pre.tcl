source flow/dpl_reach.tcl

# Clock nets without their non-default rule
# When overflow remains after its rounds, the global router takes the rule off
# one congested clock net and starts all 30 rounds again (GRT-0273). In run
# r10 A0 overflowed by about 90 in the north strip after 30 rounds and began a
# second cycle of 30, and B0 did the same; run r8's B0 went through three
# cycles in 2 h 10 min. The rules are taken off every clock net here, so that
# the route ends after one cycle.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "groute_pre: non-default rule taken off $ndr_nets clock nets"

# Incremental routes with overflow allowed
# The stock stage ends with an incremental route (around its power recovery)
# that is not given -allow_congestion, so a first route that ended with
# overflow then stops the stage with GRT-0116, as A0's did in run r10 after
# 42 minutes of routing. Every incremental route of the stage allows it.
if {[info commands global_route_stock] eq ""} {
  rename global_route global_route_stock
  proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list global_route_stock {*}$args]
  }
}
