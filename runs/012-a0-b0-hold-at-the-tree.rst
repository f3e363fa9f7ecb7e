Hold at the tree, no delay cells at global route, and a full route of the repaired netlist
==========================================================================================

Run r8 took A0 and B0 from their placed databases (the same as runs r4 to
r7) through the tree and global route at commit ``29948a0``, with these
changes, each from a finding of record 011:

- The tree's hold repair works to 30 ps (``SUNGREBE_CTS_HOLD_MARGIN``)
  instead of 10, so that its delay cells are placed before the first global
  route and routed by it with its full overflow rounds. On r7's global-route
  parasitics, 1,171 hold endpoints failed after the tree's repair at 10 ps:
  410 by less than 10 ps, 281 by 10 to 20, 237 by 20 to 30 and 243 by more
  (``wd_in`` to the pass-through 250, lane to lane 246, lane to ``cm_a`` 167,
  loader 145, core to ``app_a0`` 101, ring to loader 59).
- The global-route stage adds no delay cells. The ~2,500 that it added in r6
  and r7 were routed by capped incremental routes in crowded places and cost
  826 ps of setup (r7; 1,462.9 ps in r6). Hold that remains after the tree is
  the ECO stage's, on extracted parasitics.
- ``flow/hold_chains.tcl`` runs at the tree too, and skips macro pins and
  endpoints under 500 ps of setup slack. Its first version in this run put a
  chain in front of ``cm_a``'s ``wd_in[62]``; detailed placement moved the
  chain off the macro edge and one HB4 then drove 19.4 fF at 341 ps of slew
  (setup -179.0 ps after the tree). That tree was stopped and the run
  restarted with the skip.
- Port register banks that only capture from inputs lead the register mean
  by 25 ps instead of 10, and single port registers more than 30 ps from the
  mean move to the leaf behind the same clock gates that best meets their
  target. In the first tree of this run ``stage_valid`` was at +59.8 ps and
  ``dec_tlast`` at +99.6 ps (sign-off allows 46.85). A0 moved 5 registers,
  B0 268.

The tree
--------

==========================================  ===========  ===========
after the tree (placement parasitics)       A0           B0
==========================================  ===========  ===========
setup WNS / failing endpoints               -15.7 / 45   -52.7 / 185
hold WNS / failing endpoints (margin 0)     -66.2 / 21   -17.0 / 15
hold chains: cells / endpoints              608 / 219    649 / 243
endpoints left to the ECO by hold_chains    108          255
port registers, earliest to latest (ps)     631.7-724.3  632.9-743.9
stage time                                  759 s        798 s (hook)
==========================================  ===========  ===========

SRAM input hold after the repair: 0 of 2,703 pins failing on A0 (worst
+25.7 ps).

Global route, A0
----------------

The first route ran 20 overflow rounds (r7: 17) and ended with no overflow
in 1,936 s, after 508 s of pin access. Layer use: M2 47.8%, M3 59.3%, M4
46.8%, M5 49.2%, M6 37.7%, M7 28.0%.

==========================================  =======================================
step                                        A0 (global-route parasitics)
==========================================  =======================================
before repair                               setup -439.7 ps (1,043), hold 697 endpoints, worst -99.3 ps, 106,512 cells
after repair_design and its capped route    setup -614.0 ps (1,266), hold 708, 106,829 cells
end of setup repair (its own log)           setup -220.3 ps (54 endpoints), at ``cm_v`` ``wd_in[136]``
after the capped route of its changes       setup -660.5 ps (420), hold 751, worst -111.6 ps, 107,001 cells
==========================================  =======================================

The hold endpoints on global-route parasitics fell from 1,171 (r7) to 697,
at 10,800 more cells than r7 (106,512 against 95,709) before any repair of
this stage.

The setup loss after the repair is the capped incremental route again. The
first route had no overflow; each incremental route of the repaired nets
(five rounds, congestion allowed) ended with ``GRT-0115``, and the router's
detours took setup from -220.3 ps at the end of the repair to -660.5 ps,
worst on the lanes' ``q_read`` inputs (``core.g_lane[10].lane.q_read[4]``).
The remedy written for this run is ``flow/groute_final.tcl``: the repaired
netlist is routed again in full, with the first route's 30 rounds, and timed
on those guides.

The worst path that setup repair could not move, ``cm_v``'s ``wd_in[136]``
from ``core.schedule.cm_write_rows[2]``: the SRAM's clock tap arrives at
575 ps (slow, placement parasitics) against 769 ps at the launching schedule
register, since the tap is chosen 50 ps ahead of the mean of all 1,174 flops
that feed the macro and the ungated registers of the schedule arrive later
than the gated lane registers (ungated mean 702.6 ps, lane read gate 656.0,
lane write gate 668.3). Its fast-corner hold has 92 ps to spare.

Global route, B0
----------------

B0's first route did not converge. After 30 rounds the router took the
non-default rule off a clock net (``GRT-0273``) and began another 30, and
again; the overflow stayed between 170 and 200, nearly all of it in the
north-west corner of the pass-through strip (x 0 to 40 um, y 240 to 268 um:
about 130 of 172 at round 15 of the third cycle). The first attempt of this
run had moved 262 of the stage 1 flops one by one onto a few leaves (up to
61 on one); the limit on those moves (20 um, two a leaf) took that to 4, and
the second attempt overflowed in the same place all the same. It was
stopped after 2 h 10 min of routing so that A0's detailed route kept the
memory.

The cause is the fill of the strip's west end. In x 0 to 40 um of the north
strip (3.78 um high, 151 um2) the tree's database holds 68.7 um2 of HB4
delay cells on B0 (62.5 on A0), 51.0 um2 of stage 1 flops and 15 um2 of port
and placement buffers: about 96% of the area on both revisions, with the
``wd_in`` pins above it. The tree's hold repair at 30 ps puts about two HB4
on each ``wd_in`` input even with the stage 1 bank led by 25 ps. A0's router
found its way round it, B0's did not. The next run spreads the stage 1 (and
stage 2) flops over the whole strip instead of its west half, so that the
delay cells find room beside their flop and the longer input wires carry
some of the hold delay themselves.

Detailed route, A0
------------------

Detailed route started from the fully routed global-route database at 07:13
(``make route REV=a0``, fourteen threads) and ended with no violation after
eight passes, in 2 h 41 min of stage time (2 h 33 min of routing, 31 h 43 min
of CPU) and up to 41.6 GB::

    pass           0       1       2     3    4    5    6    7
    violations 56873   12223   10250   597   52   18   18    0
    minutes       37      47      35    20    5    3    2    4

The first passes' violations were mostly end-of-line keep-outs on M2 to M4
and spacing on M3 (pass 2: 2,562 eolKeepOut on M2, 1,591 spacing on M3), as
in run r1. The two M4 spacing errors that r1 left where ``read_data[0]``
leaves ``q_v0`` and ``q_v1`` are not there: the router's DRC report is empty.
Wire: 1,403,310 um, 1,291,085 vias, none on M1, M8 or M9 (pass 2 figures;
the last passes change them little).

The final stage (fill, report, GDS) ran on the routed database as flow
variant ``noeco`` (``build/flow/a0/results/asap7/sungrebe/noeco``), so that
sign-off could start while the ECO stage ran on the same database in the
base variant.

A slip in the build: once B0's floorplan change was committed, ``make eco
REV=a0`` found A0's floorplan digest changed and began to rebuild A0 from
the floorplan. It was stopped during global placement, before any stage
after placement was written, so the tree, route and routed databases of
this run are intact; the ECO was then run by its two commands from
``flow/flow.mk`` by hand. A0's stamps before the tree no longer match its
databases, and the next ``make`` of A0 rebuilds it from the floorplan with
the spread strip.

Sign-off run on the routed A0 (variant noeco)
---------------------------------------------

``signoff run signoff/sungrebe.toml -D rev=a0 -D variant=noeco --out
build/signoff/a0_noeco -j 8 --record`` (42 min 47 s, up to 25.8 GB) ended::

    SIGNOFF FAIL sungrebe-a0 (not signed off): 22 passed; failed: rtl, routing, ir, slack; open: clocks, electrical

Passed among others: drc (0), lvs, equiv, gatesim, bench, crossings,
power, mutants. Failing items, against r1's pending rows:

- setup func SS -339.2 ps, 376 endpoints (lane_control to lanes' q_read);
  the ECO's own timing read the same -339.2 ps on extracted parasitics.
- hold func FF -110.5 ps, 419 endpoints (lane to lane scan inputs); shift SS
  -156.1 ps, 39 endpoints. The removal of ring_rst_n in shift passes now.
- slew over 320 ps at 765 pins (SS); capacitance 1 to 2 pins; pulse width
  -97.8 ps at 15 clock pins of the gated leaf of lanes 24 to 26, whose
  clock slew reaches 500.7 ps at TT (539 clock pins over 60 ps).
- port skew 87.3 ps against 46.85 (127 of 1,120 port registers at SS).
- IR drop on VDD 3.009% against 3%.
- rtl: 20 registers' next states differ from the RTL (schedule read/write
  and lookup_token registers): not yet diagnosed.
- pending rows of r1 that no longer fail (M4 spacing, setup TT, removal in
  shift) must be removed.

The ECO stage (``flow/eco.tcl``) started on the same routed database and
read the extracted timing above (slow setup -339.2 ps over 375, fast hold
-110.5 ps over 404, 771 slew pins); it was stopped by the memory guard when
the sign-off run and the ECO together left under 2 GB free, before its
repair ended. It has still not finished on A0.
