ECO repair on the SPEF, both revisions through the ECO under make, and the causes of the misses
===============================================================================================

Run r13 took B0's routed database of run r11 through the ECO stage, the
threshold-voltage round and the final stage under ``make`` at commit
``6206693`` (the ECO fixes of record 016: ``scan_in`` timed as in shift
mode, keep-out strips under the lower tier, no legalization padding, one
reroute of a few leftover violations), then through the sign-off command in
full. Reading that run and A0's run r12 found why the ECO's setup repair
and the slew repair miss what sign-off sees, and the ECO was changed
(commit ``9bf7872``); A0's route of run r11 then went through the changed
ECO, the threshold-voltage round and the final stage under ``make``, and
through the sign-off command in full. The stages before the ECO were not run
again for either revision.

B0 through the ECO under make (commit 6206693)
----------------------------------------------

The ECO stage took 4,736 s (79 min) at 14 threads and ended with no
routing violation: 935 cells added, 656 resized to another width, 110
resized cells moved more than 3 um and restored, 18 keep-out strips, every
signal net routed again from its guide. Its own timing lines (slow corner,
``5_4_eco.log``)::

    5_4_eco before     slow  setup WNS   -664.6 ps, 2311 failing endpoints
    5_4_eco design     slow  setup WNS   -611.9 ps, 2288 failing endpoints
    5_4_eco repaired   slow  setup WNS      0.0 ps, 0 failing endpoints
    5_4_eco legalized  slow  setup WNS    -33.2 ps, 51 failing endpoints

The threshold-voltage round (335 s) then read the ECO's route, extracted::

    5_5_eco_vt before  slow  setup WNS   -760.5 ps, 1352 failing endpoints
    5_5_eco_vt swapped slow  setup WNS   -395.9 ps, 132 failing endpoints

1,453 cells were swapped. The final stage took 453 s, and the sign-off
command ran in full (``--record``, 1,625 s, 8 jobs): SIGNOFF FAIL, 21
checks passed. The run read the pending list of run r11 for B0, so grid,
routing, ir and record failed only on rows under which nothing fails any
more; ``signoff/pending`` now holds the rows of this run. Routing now passes on B0 (0 violations; the M3 spacing at
``q_v1`` of r11 is gone with the strips), and so do shift-mode hold at SS
and TT (the ``scan_in`` paths) and setup at FF.

====================  ===================  ====================
sign-off item (B0)    r12                  r13
====================  ===================  ====================
setup func SS         -592.9 ps (264)      -405.5 ps (162, 6.16 ns in all)
setup func TT         -273.7 ps            -119.8 ps (5)
setup func FF         -179.9 ps            +19.8 ps
hold func FF          -9.0 ps              -7.4 ps (2)
hold shift SS         -88.8 ps             +11.5 ps
routing               1 (M3 spacing)       0
clock slew TT         472.8 ps (22 pins)   477.9 ps (21 pins)
port skew SS          134.6 ps             136.5 ps
slew SS               1,359 pins           1,356 pins
capacitance           22 pins              31 pins
====================  ===================  ====================

The worst setup path is still ``wd_in_data[15]`` into
``write_data_pass.stage_data[15]``, through the clock tree stage's hold
cells of the wd_in inputs that stand in the full north strip. B0's own checks
pass on the final database: layout (``make check-layout``, SLVT 7.08%,
63 s), scan shift through all 16 chains (19 of 19, 315 s) and the
four-state check (9 of 9).

The setup repair read the estimate, not the SPEF
-------------------------------------------------

The ECO's "repaired" line above claims no failing endpoint, and the route
that followed read -760.5 ps. The ECO ran ``estimate_parasitics
-placement`` for ``repair_design`` and read the SPEF again afterwards, but
the resizer kept its own estimate for every net that the later setup and
hold repairs touched, so both repaired against Steiner-tree wires.

A check on A0's routed database of run r12 (sign-off's SS libraries and
SPEF, ``global_route -start_incremental`` first, as the ECO does, since
``repair_timing`` stopped with a segmentation fault without it), with no
estimate ever made::

    before                 WNS -256.0 ps  TNS -15,645.8 ps
    repair_timing -setup -sequence sizeup
                           WNS -202.0 ps  TNS  -2,111.0 ps
    SPEF read again        WNS -202.5 ps  TNS  -1,998.1 ps
    estimate_parasitics -placement
                           WNS  -96.0 ps  TNS  -2,134.0 ps

So with no estimate in the session, repair_timing times the SPEF, and the
estimate reads the same database 106 ps better than the extraction. The
ECO now repairs setup (``-sequence sizeup``; its size-up move also took 753
faster flavours on A0) and hold first, on the SPEF, and runs
``repair_design`` on the estimate last.

A0 through the ECO on the SPEF (commit 9bf7872)
-----------------------------------------------

A0's ECO stage ran under ``make`` from the route of run r11, with no step
by hand (r12's A0 database had rested on two one-off sessions), and ended
with no routing violation in 4,857 s; its detailed route took 4,042 s at
14 threads, five passes, 43.8 GB at peak. Setup repair resized 4,523 cells
(3,770 up, 753 faster flavours), hold repair and ``hold_pins`` added cells,
677 cells were added in all and 1,843 resized to another width, and 102
resized cells that legalization moved more than 3 um were restored. Its
timing lines, now on the SPEF (slow corner)::

    5_4_eco before     slow  setup WNS   -696.3 ps, 2274 failing endpoints
    5_4_eco hold_1     slow  setup WNS   -459.9 ps, 1557 failing endpoints
    5_4_eco design     slow  setup WNS   -298.4 ps, 1393 failing endpoints
    5_4_eco legalized  slow  setup WNS   -408.9 ps, 1489 failing endpoints
    5_4_eco hold_1     fast  hold  WNS    -58.6 ps, 20 failing endpoints
    5_4_eco legalized  fast  hold  WNS    -58.6 ps, 35 failing endpoints

(The step from -459.9 to -298.4 ps at "design" comes with reading the SPEF
again after ``repair_design``; the resizer's state between the two reads was
not examined further.) The threshold-voltage round (467 s) read the ECO's
route, extracted, and swapped 1,871 cells::

    5_5_eco_vt before  slow  setup WNS   -287.1 ps, 1578 failing endpoints
    5_5_eco_vt swapped slow  setup WNS   -258.5 ps, 371 failing endpoints
    5_5_eco_vt swapped fast  hold  WNS    -63.1 ps, 22 failing endpoints

The ECO's own route thus read -287.1 ps where r12's, repaired on the
estimate, read -510.8 ps. The final stage took 470 s and the sign-off
command 1,549 s (``--record``, 8 jobs): SIGNOFF FAIL, 22 checks passed. It
read an older pending list in A0's work folder, so rtl and ir failed
only on rows under which nothing fails any more; a partial run
(``--only slack,clocks,electrical,grid,ir,rtl,record``, 18 min) with this
run's rows in ``signoff/pending`` then found every row failing as written
and grid, ir and rtl passing.

====================  ===================  ====================
sign-off item (A0)    r12                  r13
====================  ===================  ====================
setup func SS         -256.0 ps (423,      -258.5 ps (397,
                      15.64 ns in all)     17.3 ns in all)
setup func TT         -65.0 ps (8)         -73.5 ps (7)
setup func FF         -15.0 ps (1)         -9.1 ps (1)
output setup SS       -1.2 ps              met
hold func FF          -41.8 ps (16)        -63.1 ps (25)
hold func SS / TT     -0.5 ps / met        met / -14.7 ps (2)
clock slew TT         364.1 ps (337)       364.1 ps (335)
port skew SS          100.5 ps (20)        100.8 ps (33)
slew SS               1,190 pins           1,140 pins
capacitance           32 pins              2 pins
ir drop               1.15%                1.07%
power                 135.8 mW             136.0 mW
cells, cell area      102,690, 13,928.9    102,670, 13,990.1
====================  ===================  ====================

So the honest repair leaves A0 where r12's route and its luck left it in
the worst setup path, with more total negative slack and worse fast hold,
but the database now comes from the scripts alone. The hold repair is the
cause of the hold figure: on the SPEF it sees that the lane paths
(``q_registered`` to ``final_row``) fail setup as well and inserts nothing
on them, where on the estimate setup had looked met. ``hold_pins`` in the
ECO's log::

    hold_pins 5_4_eco: core.g_lane[9].lane.final_row[18]$_DFFE_PP_/D -58.6 ps, no pin on its path has setup slack for a cell
    hold_pins 5_4_eco: core.g_lane[11].lane.final_row[19]$_DFFE_PP_/D -51.2 ps, no pin on its path has setup slack for a cell
    hold_pins 5_4_eco: core.g_lane[25].lane.final_row[6]$_DFFE_PP_/D -46.9 ps, no pin on its path has setup slack for a cell

and the same for four more endpoints. Those paths launch and
capture on different gated branches of the tree, so their cure is in the
tree stage. Worst setup endpoints by kind (SS): 88 ``app_v2`` and 47
``app_v0`` write-data pins, 85 ``final_row``, 62 ``q_read``, 56
``running_row``, 24 ``stage_data``, 12 ``ring_node.registers.last``. The
worst path is the one of r12: ``lane_control[5]`` to ``q_read[4]`` through
an AO21x2 that drives 68 fF of wire (944 ps of slew at its load on r12's
SPEF, 317 ps of wire delay).

A0's own checks pass on the final database: floorplan (42.63%, aspect
1.399), layout (SLVT 9.23%), scan shift through all 16 chains (19 of 19,
260 s) and the four-state check (9 of 9).

Hand-off views
--------------

``make views-files -j 1`` built the views of both r13 databases, one
OpenROAD session at a time beside the other runs: 433 s for A0 and 438 s for
B0 (abstract 22 to 28 s, each SPEF 60 to 72 s, each timing model 62 to
73 s). Every model has timing arcs on 1,150 of its 1,169 ports in func mode
and 1,165 in shift mode (func: no arc at ``scan_en`` and ``scan_in``; VDD
and VSS have none). The pin lists written from the two databases equal the
committed ones, and ``make pin-compare`` passes.

Why the slew misses are not repaired
------------------------------------

Sign-off's SS slew report of A0 r12 lists 1,190 pins on 313 nets. The
largest groups are placement buffers driving 40 to 98 loads over 40 to 140
um (``net20504``: BUFx10, 69 loads, 65 of the pins). The same check read
each of those pins with the placement estimate and with the SPEF: the
estimate's slew is a median of half the SPEF's (tenth percentile 1/1.38,
ninetieth 1/4.2). On ``net20504``, routed 73 um on M2, 78 on M3 and 28 on
M4 with 329 vias, the estimate read 268 ps at TT where the SPEF read 397.
repair_design therefore found only 11 slew violations in B0's ECO where the
SPEF had 1,708 pins. A slew margin was measured and not set:

=======  ====================================  =========================
margin   SPEF violators the estimate flags     pins flagged in all
=======  ====================================  =========================
0%       1 of 1,190                            13
20%      252                                   432
30%      395                                   1,246
40%      556                                   5,868
=======  ====================================  =========================

A repair of slew on the extracted parasitics (buffering the long nets that
the SPEF names) is the open step.

Why the clock pins' slew is over 60 ps
--------------------------------------

At TT, 337 of A0's clock pins (r12) are over 60 ps, the worst 364 ps at
``g_lane[27].lane.final_row[3]``, all behind BUFx24 leaf drivers with 9 to
18 sinks. The leaf net of that pin (``clknet_3_0__leaf__075553_``) reads
20.7 fF and 58 ps at the pin on the tree's own estimate and 45.5 fF, 346 ps
and 104 ps of wire delay on the SPEF. Its wires: 28 um on M2, 115 on M3,
18 on M4, 32 on M5, 6 on M6, 104 vias; its global-route guides lie mostly
on M2 and M3, the same before and after the ECO. The flow gives clock nets
M5 to M7 (``set_routing_layers -clock M5-M7``) and the tree builder
estimates clock wires on M5, but this leaf net's guides lie mostly on M2
and M3, so the global router did not hold it to the clock range. Whether it
does so for every leaf net, and why, was not traced (only this net and
``clknet_3_6_0__075518_``, with 16 um on M2 and 21 on M3, were read). The cure
belongs to the tree stage (leaf clusters sized for M2 and M3 wires, or the
leaf nets held on upper layers), and needs both revisions rebuilt from the
tree; it was not run here.

The read gate's ``ICGx1`` drives 28.6 fF with 281 ps of slew at TT (441 ps
at SS); a larger gate would move lane 11's launch earlier, which is the
hold side of A0's worst hold paths, so it was left for the tree stage too.
