A0 and B0 to global route from an empty build; the incremental route after hold repair
=====================================================================================

Run r5 rebuilt A0 and B0 from an empty build folder at commit ``83ce0c4``
(the branch-by-branch stitch of run r4) with three changes to
``flow/groute_post.tcl`` that the global-route stage read when it reached its
hook: hold chains (``flow/hold_chains.tcl``) after hold repair, a second
setup repair by sizing and Vt after the hold step, and a call that tried to
write the router's congestion heat map. Synthesis ran once; the revisions
then ran side by side (four threads to placement, eight from the tree on).

Stage times (``build/stage_times_REV.txt``)::

    stage        A0       B0
    floorplan    118 s    165 s
    place      1,349 s  1,335 s    (scan_stitch.tcl alone: 368 s)
    cts          736 s    874 s
    groute     stopped  stopped    (see below)

The A0 databases up to the tree are the same as run r4's (same figures to
the tenth of a picosecond: placement -2.8 ps, tree -19.7 ps over 72
endpoints, hold -140.4 ps over 31). B0 after the tree: setup -38.2 ps (39
endpoints), hold -101.7 ps (27), 91,105 cells.

Hold repair stops on the ring clock's paths
-------------------------------------------

The tree's hold repair ends with ``RSZ-0064`` on both revisions. Its worst
endpoints are all ring-domain flops of ``ring_node`` (and the ring reset
synchronizer), whose paths carry the ring clock's 250 ps hold uncertainty
and have 9.4 ns of setup slack; the repair puts two or three HB4 cells on
such a path and then stops (A0: ``ring_node.node.access_address[7]`` SI,
-140.4 ps behind two HB4 cells). ``flow/hold_chains.tcl`` puts a chain of
HB4 cells in front of each such endpoint, sized from the hold slack at
35 ps a cell and limited by the setup slack at 130 ps a cell. Run on A0's
``4_cts.odb`` alone (then detailed placement and placement parasitics)::

    hold_chains test: 39 failing hold endpoints, 106 cells put in front of 34, 5 short of setup slack
    before: hold WNS -140.4 ps, 31 endpoints; after: hold WNS +2.9 ps, 0 endpoints, setup WNS -26.8 ps

Global route
------------

A0's first global route needed 24 of its 30 rounds of overflow repair
(34 min 26 s at eight threads beside B0; pin access before it 9 min 29 s);
B0's needed 16 (17 min 3 s). Both ended with no overflow. Layer use on A0:
M2 47.9%, M3 60.0%, M4 48.0%, M5 51.1%, M6 36.2%, M7 26.8%.

The overflow of the rounds, from the router's reports every fifth round
(``make congestion-picture``; the heat map itself cannot be written from a
batch session, ``GUI-0072``), sits in three places on both revisions:
horizontal overflow at the south edge where the channel between the two
Q stacks meets the pass-through strip (A0: x 80 to 100 um, y 0 to 20 um),
along that channel (x 85 to 95 um), and in the north strip west of the
middle (x 50 to 80 um, y 260 um and up). On A0, round 5 had 141 GCells over
capacity (overflow 152), round 10 41, round 15 6, round 20 1.

Repair on global-route parasitics (``groute_post.tcl``)::

    A0 before repair:      setup WNS -458.9 ps TNS -89722.8 ps, 1509 setup and 1221 hold endpoints failing, hold WNS -138.9 ps, 96161 instances
    A0 after repair_design: setup WNS -187.2 ps, 1110 setup and 1162 hold endpoints failing
    A0 after setup repair: setup WNS -6.8 ps TNS -6.8 ps, 1 setup and 1167 hold endpoints failing, hold WNS -138.9 ps, 96686 instances
    B0 before repair:      setup WNS -216.8 ps TNS -25874.6 ps, 776 setup and 2018 hold endpoints failing, hold WNS -117.8 ps, 95021 instances
    B0 after repair_design: setup WNS -406.6 ps, 748 setup and 2026 hold endpoints failing
    B0 after setup repair: setup WNS -24.5 ps TNS -24.5 ps, 1 setup and 2046 hold endpoints failing, hold WNS -117.8 ps, 95446 instances

Hold repair on global-route parasitics took 40 to 50 minutes on each, at
about a second an iteration: A0 found 2,026 endpoints under the 10 ps margin
and ended after 2,430 iterations at TNS -2,732 ps, B0 found 2,830 and ended
after 3,210 at -2,168 ps. Each stopped (``RSZ-0064``) on an endpoint it
could not mend (A0 ``core.g_lane[25].lane.final_row[0]`` D, -104.7 ps; B0
``app_a0.macro/wd_in[18]``, -65.1 ps). The hold chains then found 324 (A0)
and 144 (B0) endpoints under the 10 ps margin and could lengthen only 2 and
6 of them: the rest have less than 180 ps of setup slack.

The stall
---------

Detailed placement of the hold cells moved 17,450 um of cells in all on A0
(40,192 um on B0, average 0.4 um, at most 58.5 um), and the incremental
global route that follows then ran on one thread for over an hour on each
revision without output, in FastRoute's maze rounds
(``grt::FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::updateDirtyRoutes``, read from a stack trace of the running
A0 process), disabling the clock nets' spacing rule one by one
(``GRT-0273``). The stage's incremental routes were given no round limit,
and the global_route command then takes its default of 50 rounds; the
first route had needed 24 of its 30. The same step was the one that
stalled B0 in run r3.

Fix, in ``groute_post.tcl``: each incremental route is limited to 5 rounds
and allowed to end with overflow, which the stage reports; a checkpoint
``5_1_grt_setup.odb`` is written after setup repair, so that a step after
it can be restarted without the first route. The cause of the many rounds,
the three congested places above, is a floorplan matter and is not changed
by this run.

Run r6: the capped incremental routes (A0)
------------------------------------------

Run r6 restarted A0's global-route stage from r5's ``4_cts.odb`` with the
capped incremental routes and the checkpoint (commit ``03e875a``, the
stage run by hand in ``build/flow/a0h``, eight threads). Its first route
and repair repeat r5 to the tenth of a picosecond (first route 2,099 s).
The capped incremental route after hold repair ended in under eight
minutes, with congestion left (``GRT-0115``), and then::

    after hold repair: setup WNS -1462.9 ps TNS -50224.2 ps, 434 setup and 66 hold endpoints failing, hold WNS -72.7 ps, 99132 instances

The worst setup endpoints are the pass-through's stage 1 flops
(``write_data_pass.stage_data[1]``, ``[4]``, ``[33]``, ``[11]``, ``[0]``:
-1,462.9 to -737.6 ps) in the north strip. The setup repair by sizing that
followed brought the worst to -591.4 ps (134 setup and 100 hold endpoints
failing, hold -75.1 ps; the stage took 9,105 s in all, its hook 6,497 s).
The worst path read on the stage's result with global-route parasitics
(``wd_in_data[1]`` to ``stage_data[1]`` D, slack -251.9 ps there) runs
through three hold buffers and the input buffer, two of whose wires take
240 and 336 ps (48.7 and 53.7 fF): hold repair put delay on the 288
pass-through inputs (the largest class below), the strip had no room for
those cells, and detailed placement, with the flow's reach, moved them far
from the flops. So capping the rounds ends the stall, and the setup it
costs comes from the hold cells that the north strip cannot hold.

What the hold endpoints at global route are
--------------------------------------------

Read from r6's checkpoint (after setup repair, before hold repair; hold at
the fast corner, 1,167 endpoints below 0 ps, grouped by pin and by the units
of startpoint and endpoint)::

    D       wd_in_data port  -> write_data_pass   288   worst  -92.1 ps
    D       core             -> core              167         -106.7
    wd_in   core             -> cm_a (SRAM)       163          -35.9
    wd_in   core             -> cm_v (SRAM)       141          -39.6
    D       loader           -> loader            140          -70.4
    D       ring_node        -> loader             88          -19.0
    SI      core             -> core               63          -95.1
    wd_in   core             -> app_a1 (SRAM)      30          -31.0
    SI      ring_node        -> ring_node          28         -138.9
    others                                         59

The worst core-to-core endpoint, ``core.g_lane[25].lane.final_row[0]``,
is clocked through ``clknet_3_0__leaf__076392_``, one leaf net of a lane
enable gate's branch: 17 flops from x 40.2 to 89.2 um and y 210.2 to
244.8 um, whose global-route guides reach from y 172.1 to 265.6 um. Its
wire takes 143 ps from the leaf buffer to the farthest flops on
global-route parasitics at the slow corner; 455 clock pins have over 40 ps
of wire. The tree's default leaf of up to 50 um across is the cause; the
pass-through's input hold (288 endpoints) comes from the same strip's
clock arrivals (port register group mean 731.7 ps on global-route
parasitics against 703.6 ps on placement estimates in the same database).

Run r7: compact clock leaves on M5 to M7 (A0)
---------------------------------------------

Run r7 is A0 from r5's ``3_place.odb`` through the tree and global route
(``build/flow/a0x``, eight threads) with leaves held to 20 um and 16 sinks
and clock nets routed on M5 to M7 (commit ``03e875a``). Against r5::

                                       r5          r7
    tree setup WNS (endpoints)     -19.7 (72)   -4.3 (13)
    tree hold WNS (endpoints)     -140.4 (31)  -138.2 (45, ring clock)
    first route, rounds              24          17
    first route, time              2,066 s     1,654 s
    overflow, round 5               152          312
    before repair, setup WNS       -458.9      -244.5 ps
    before repair, hold endpoints  1,221        1,134
    after repair_design, setup     -187.2      -253.9 ps
    after setup repair, setup       -6.8 (1)    -28.6 ps (1)
    after setup repair, hold ends  1,167        1,171
    clock pins with over 40 ps
      of wire (GR parasitics, SS)    455          252

The compact leaves halved the clock pins with long wires and shortened the
first route by seven rounds, but the worst leaf is unchanged
(``clknet_3_0__leaf__076392_``, now 152 ps): it is not a cluster of the
sink clustering but the last level of a lane enable gate's branch, whose
17 flops lie 49 um apart, and the hold endpoints at global route stayed at
about 1,170. r7's hold repair was still running when this record was
written. Its hold step ended with setup -826.0 ps over 1,168 endpoints
(hold -48.3 ps, 44), the worst again at the pass-through's stage 1 flops
(``stage_data[12]``, ``[57]``, ``[41]``); its port registers arrive from
653.2 to 821.4 ps (mean 701.5) on global-route parasitics, so the strip's
input hold is still there to repair.

Not run: detailed route of any of these databases, the ECO stage (still
untested), sign-off. Next, from these findings: clock the pass-through's
stage 1 flops early and evenly enough on routed wires that their inputs need
no hold cells, leave room beside them for what they still need, relieve the
south end of the middle channel, keep each gated branch's flops within one leaf's reach,
and repair hold at the tree with a margin that covers the growth of the
clock wires at global route, so that the hold repair at global route is
small.

Detailed route probe (r6)
-------------------------

To measure the router on the reworked design, detailed route started from
r6's ``5_1_grt.odb`` (setup -591.4 ps, so not a candidate for sign-off) at
twelve threads (``do-5_2_route`` with the flow's 20-pass limit, in
``build/flow/a0h``). Its first pass ended after 48 min 6 s with 46,546
violations (run r2: 56,096 at fourteen threads; run r1: 41,288), and the
process held up to 35.2 GB (resident size sampled every 30 s). It was
stopped there, with the session's time, so no routed database exists. At
this size two detailed routes cannot run side by side on the machine's
48 GiB, which the both-revision run time has to allow for.
