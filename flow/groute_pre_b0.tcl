# B0's global route: the stage's hook (flow/groute_pre.tcl) and M6's reserve
source flow/groute_pre.tcl

# Over the macros, which block M1 to M4, M6 is the only horizontal layer. On
# B0's narrower outline the write-data input bank, its hold delays and the
# scan paths between them fill the north strip above the upper tier's west
# column, under the write-data pins, and their wires cross that column on M6.
# In run r14 B0's route ended its 30 rounds with an overflow of 376, 320 of it
# on M6, every edge of it by 1 to 4 tracks, on 93 edges that lie mostly within
# 60 um of the die's north-west corner; M6 was 37% used over the die. M6 gives
# up no reserve on B0, which adds the 15% that the tracks over the column lack.
# A0 keeps the reserve of flow/fastroute.tcl.
set_global_routing_layer_adjustment M6 0.0
puts "groute_pre_b0: M6 layer adjustment 0.0"
