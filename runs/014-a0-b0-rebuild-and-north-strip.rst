A0 and B0 rebuilt from synthesis: port buffers, far clock leaves, and the north strip's overflow
================================================================================================

Run r10 rebuilt both revisions from an empty build folder, with the RTL and
floorplan changes of record 013 (the registered table entry, the cut row
under the lower tier) and these flow changes:

- The global-route stage repairs nothing (``SUNGREBE_GROUTE_REPAIR = 0``,
  reason in ``flow/stages/route.mk``): slew, capacitance, setup and hold are
  left to the ECO stage on extracted parasitics, which saves about 1 h 40 min
  of the stage's 2 h 20 min (run r8).
- Output port banks are led by 25 ps like the input banks (r8's routed
  pass-through output bank was 47 to 52 ps after the mean).
- Every ``scan_out`` port gets a buffer at its pin from the scan stitch. All
  16 got one on both revisions, so none had a buffer when the chains were
  stitched (r8's sign-off had found two without one after routing).
- Far clock leaves: ``flow/clock_leaves.tcl`` puts a buffer of the driver's
  size at the centre of the flops of any leaf whose driver stands more than
  20 um from them (r8: 500.7 ps of clock slew at TT on such a leaf).

Synthesis took 5 minutes, the floorplan 1 and placement 13 (four threads).

Port buffers far from their pins
--------------------------------

A0's first placement ended at -127.2 ps of setup (B0: +6.2 ps), and its tree
at -148.3 ps over 960 endpoints, worst at ``wd_out_data[252]``::

    write_data_pass.out_data[252] QN   834.1 ps   (south strip)
    wire25036/Y  BUFx12f  48.0 fF      878.9
    output1103/Y BUFx16f  60.1 fF     1126.0      port buffer at (52.7, 264.6) um
    wd_out_data[252]                  1370.0      pin at (29.1, 0.0) um
    slack                             -143.4

Global placement had left 72 of the ``wd_out`` port buffers up to 288 um
from their pins on the south edge, some in the north strip (87 port cells
over 40 um from their pins in all); B0's placement of the same netlist had
one. ``flow/port_buffers.tcl``, run after global placement ahead of the scan
stitch, now moves every buffer or inverter on a port net that stands over
20 um from its pin to the core position nearest the pin (188 on A0).

==========================================  ===============  ===============  ===============
A0 (placement parasitics)                   first placement  port buffers     B0
==========================================  ===============  ===============  ===============
setup WNS after placement                   -127.2 ps        -26.7 ps         +6.2 ps
setup WNS / failing after the tree          -148.3 / 960     -23.9 / 152      -21.2 / 154
hold WNS / failing after the tree           -45.8 / 6        -64.2 / 38       -68.1 / 41
far clock leaves buffered                   26               24               15
hold chains: cells / endpoints              (not kept)       651 / 249        695 / 296
cells after the tree                        (not kept)       101,968          101,021
==========================================  ===============  ===============  ===============

The first tree also stopped once on ``EST-0104`` (inconsistent parasitics
state) when ``insert_buffer`` followed the SRAM taps, which ``cts_post.tcl``
makes through odb; the estimate is now renewed before the far-leaf buffers.
The far leaves stood 21 to 131 um from their drivers on A0.

Global route: the clock rules and the stock stage's last route
--------------------------------------------------------------

A0's first global route (the tree above, at eight threads) ran its 30
overflow rounds and did not converge. The router then took the
non-default rule off one clock net and started another 30 rounds::

    overflowing edges at round     5      10     15     20     25
    A0, first cycle             4,192  2,422    298    158     90
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0__075567_
    A0, second cycle              535    198    158    107    114
    B0, first cycle             1,594    224    150     60     44

B0 also began a second cycle. Both were stopped by hand, and so was a copy
of A0's route given ``-allow_congestion`` (build folder ``a0g``), which
repeated the first cycle edge for edge and began the second cycle as well:
the rule-dropping loop runs whether or not congestion is allowed. At round 25
of A0's first cycle, 59 of the 90 overflowing edges lay in the north strip at
x 20 to 40 um.

``groute_pre.tcl`` now takes the non-default rule off every clock net
(232 on A0) before the route, and the route may end with overflow
(``GLOBAL_ROUTE_ARGS``), which ``groute_post.tcl`` counts. A0's route with
these settings ended its single cycle of 30 rounds after 2,545 s (2,386 s in
its repeat below), with overflow left::

    overflowing edges at round     5      10     15     20     25
    A0, clock rules off           491    262     54    109     78

The stock stage then stopped twice after the route, on the incremental route
that it wraps around power recovery (off here, so it has nothing to route):
with ``GRT-0116`` because that route does not allow congestion, and, once a
wrapper added ``-allow_congestion`` to it, with ``EST-0005`` at the
parasitics estimate that follows, as the route left no routes behind. Each
stop lost a 45-minute stage without a database. ``groute_pre.tcl`` now skips
that pair of calls (and fails if power recovery is ever turned on), and
``groute_post.tcl`` restores incremental routing for its own repairs.

That did not end it for a route with overflow left. A0's third route of the
same tree (commit ``53c78c4``) ended its 30 rounds after 2,563 s with 88
overflowing edges, passed the parasitics estimate after the route, skipped
the incremental pair, and stopped at the next estimate, after the stock
antenna repair (0 violations found), with ``EST-0005`` again. So with
overflow left, the stock stage cannot finish; a route without overflow does
(B0 below). A0 has no global-route database from this run.

The north strip
----------------

After the tree, the west half of the north pass-through strip is nearly
full on both revisions, with a large share of delay cells (cell area over row
area, in x bins of 20 um, rows above y 255 um)::

    x (um)          0     20     40     60     80    100    120    140    160    180
    A0 cells      97%    94%    95%    82%    84%    84%    84%    70%    61%    46%
    A0 HB cells   45%    36%    22%    15%    17%    17%    17%     9%     6%     0%
    B0 cells      98%    96%    96%    75%    86%    63%    56%    49%    29%     0%
    B0 HB cells   44%    35%    22%    14%    19%    10%     3%     0%     3%     0%

Of B0's 1,380 HB cells there, 576 are two HB4 at each ``wd_in`` input, 287
sit on the scan hops between the stage 1 flops (QN to SI) and about 280 on
lane scan chains. The ``wd_in`` paths end 46 to 103 ps over the hold margin
with both cells, so the repair's smallest step overshoots. An input needs
delay at all because its hold check sets the capture flop's late clock
against the reference register's early one, about 52 ps apart at the fast
corner under the 5% derates, plus 8 ps of uncertainty and the tree's 30 ps
margin.

A first reading of A0's tree database put the stage 1 bank 60 ps after the
mean at SS and 94 ps at FF; that session lacked the flow's clock wire setting
(``set_wire_rc -clock -layer M5``) and timed clock wires at the platform's
51.4 ohm/um. With the flow's own setting the bank stood at -16.9 ps (SS) and
+1.3 ps (FF) on A0, and at -19.3 and -7.7 ps on B0.

The port-bank step of ``cts_post.tcl`` picked its taps by the slow corner's
arrival plus 0.35 ps/um, from arrivals read before the SRAM taps were added,
and its second pass corrected only banks 15 ps or more off target. It now
reads each tap at both corners, takes the wire as its M5 Elmore delay, can
feed a bank from a buffer of its own beside the tap's driver, plans the banks
against each other's shift of the mean, and lets a single port register take
an ungated trunk tap within 40 um (commits ``6af05ae`` and ``efec441``).
Two tree runs of B0 (placement parasitics, M5 clock wires; offsets from the
mean of the 13,040 core_clk flops, SS / FF)::

    bank offset (ps)              before          after
    stage_data (stage 1)      -19.3 / -7.7    -20.8 / -9.4
    out_data (stage 2)        -25.0 / -2.6    -25.6 / -5.1
    hint_write_data           -20.7 / -16.5   -29.9 / -22.4
    dec_tdata                 -26.0 / -22.3   -29.1 / -23.6
    stage_valid (single)      +82.7 / +68.7   -27.5 / +2.1
    worst port register       +81.3 / +65.9   +43.7 / +44.4 (out_valid)
    setup WNS / failing       -21.2 / 154     -18.2 / 150
    hold WNS / failing        -68.1 / 41      -48.3 / 14
    hold TNS                  -812.8          -236.7
    HB cells, north strip     1,380           1,381

The port registers are inside sign-off's 46.85 ps at both corners for the
first time at the tree, but the HB cells in the strip did not change. The
figures depend on the clock wire model: read with the platform's wire
resistance, ``out_data`` comes out at +12.9 ps (FF) and the loader and unload
banks about 70 ps ahead, outside the window. Routed clock wires were later
than the tree's estimate in runs r7 and r8, so only a routed run settles it.

Taps chosen by timing each candidate on the netlist (11 to 16 minutes of
stage time), a cost weighing both corners equally, and a buffer beside the
gate instead of the tap were tried outside the flow and gave worse banks.

What the strip needs next is room rather than a better lead: more rows at
its west end (where the pins and flops are) and a hold repair with steps
smaller than an HB4 on the input paths. Neither is built yet.

B0's first global route without overflow
----------------------------------------

B0's tree with the port-bank change (commit ``efec441``) went through the
global-route stage of commit ``53c78c4`` (clock rules off, the idle
incremental route skipped) and ended with no overflow after 23 rounds, in
1,357 s of routing. It is the first global route of B0 without overflow::

    overflowing edges at round     5      10     15     20
    B0                            316    103     44     10
    Total resource 5,004,231, demand 2,414,017 (48.24%), overflow 0 / 0 / 0

    groute_post before repair: setup WNS -636.5 ps TNS -97507.1 ps, 1793 setup
    and 734 hold endpoints failing, hold WNS -115.5 ps, 104838 instances

The run carries two changes against B0's earlier routes (the clock rules
and the port-bank step), so their shares are not measured; the port-bank
step left the strip's HB cells as they were, which points at the clock
rules. Setup on global-route parasitics stands at -636.5 ps with no repair
at this stage (A0 of run r8: -439.7 ps before its repair), for the ECO stage
to take up on extracted parasitics with sizing alone, which has not been
tried from that far. B0's detailed route started from this database at
01:59 at fourteen threads.

B0's first detailed route
-------------------------

B0's detailed route (``make route REV=b0``, fourteen threads, 20 passes at
most) ran from 01:59 for 1 h 9 min 35 s of stage time, up to 40.1 GB, and
stopped at its pass limit with one violation::

    pass          0      1      2     3    4    5    6   7   8  ... 12 ... 16 ... 20
    violations 56912  14062  12424  1019  337  208  104  98  25      2      1      1

    violation type: Metal Spacing
        srcs: net:core.q_v0_read_data\[145\] inst:q_v0.macro
        bbox = (71.1000, 6.2240) - (71.1180, 6.2400) on Layer M3

Wire: 1,398,431 um and 1,316,500 vias. The pass count and time are well under
A0's of run r8 (8 passes to zero, 2 h 41 min), but the last violation, an
M3 spacing at the bottom edge of ``q_v0`` where one of its read-data pins
leaves, stayed through the last eight passes. The ECO stage started on this
database at 03:09.

ECO on B0's routed database
---------------------------

The ECO stage (``make eco REV=b0``, fourteen threads) read the extracted
parasitics of B0's routed database and repaired::

    before    slow setup -664.6 ps (2,311), slow hold -58.8 ps (231),
              fast hold -62.1 ps (281), 1,708 slew pins, 36 capacitance pins
    repaired  slow setup  -20.8 ps (13),    slow hold -85.4 ps (1),
              fast hold -73.0 ps (31),  645 slew pins, 2 capacitance pins

repair_design inserted 260 buffers and resized 95 cells; setup repair, by
sizing and threshold voltage only, resized 2,313 cells (1,522 up, 791 Vt
swaps); hold repair added one buffer and ``hold_chains`` 32 cells, leaving 70
endpoints (macro pins or under 180 ps of setup slack). In all 1,117 cells
were added, 1,009 changed width, and 4,511 nets went back to the router,
the 298 scan-enable nets among them.

Its detailed route stopped 40% into its first pass (16,310 violations open)
on a pin without access point, this time a data pin of a lane flop::

    [ERROR DRT-1231] Pin core.g_lane\[10\].lane.final_row\[26\]$_DFFE_PP_/D does not have access point

The stage's retry removed that pin's net wires and started the route again
at 03:33. It passed the point of the stop: its first pass ended with 74,017
violations and its second with 21,710 (the ECO's route checks the whole
block, so these counts are not those of the changed nets alone), and it was
in its third pass at 04:12, when this record was written; whether it ends
clean is not known. Routing every scan-enable net afresh did not prevent the
access-point stop, which moved to another pin near the ECO's changes. The two fixes still open are to
keep the legalized cells of an ECO off the sites next to unchanged flops'
pins, or to route the ECO's changes on the global-route database before the
detailed route instead of after it.
