Macros snapped clear of the M5 straps, and both revisions rebuilt
=================================================================

Run r18 rebuilds both revisions from the floorplan with the RTL of
``f117908`` (synthesis unchanged, so its stamps stood) and the flow of
``92d7196``, through placement, the tree and global route side by side,
then A0 through detailed route, the ECO, the threshold-voltage round, the
final stage, the sign-off command, its own checks, views and pin list under
make, one stage at a time, and then B0 the same way. Detailed routes ran
at fourteen threads, one at a time.

Changes
-------

Floorplan (``8d856b6``). Record 021 found every ECO route violation of
runs r16 and r17 where an M5 strap pair of the grid, with its M2-to-M5 via
stacks, stood 0.096 um west of ``q_v1``'s pin edge. ``flow/floorplan.tcl``
now shifts each unit that moves as one (a macro alone, or partners back to
back) by whole sites, at most 3.24 um, to the nearest place where each of
its pin edges stands at least 1.2 um from a pair; the pairs lie every
5.4 um from 0.24 to 0.552 um east of the core's west edge. Both revisions
get the same places:

==================================  ========
unit                                shift
==================================  ========
``cm_a``                            +0.918
``app_a0``, ``app_a1``              +0.216
``app_a2``, ``adec``                -1.350
``app_v0``                          +1.242
``q_v1``, ``q_a1``, ``app_v2``      +1.134
==================================  ========

The upper tier's channels are now 16.214, 11.306 and 16.220 um (were
16.902, 12.852 and 14.904), the lower tier's 5.474, 14.756 and 6.662 um
(were 6.696, 13.608 and 7.830).

``app_v1``/``q_v0``, ``vinfo`` and ``cm_v`` already stood 1.2 um or more
from a pair. ``app_v0`` and ``cm_a`` leave a gap of about 1 um at the
core's west edge, shorter than a row's minimum, so it gets no row. The
write-data pins sit over the upper tier's west column, so they moved with
``cm_a`` by 0.912 um (``doc/pins_a0.csv``).

``flow/check_floorplan.tcl`` fails a pin edge within 1 um of an M5 strap of
the database. On r16's final A0 it failed ``cm_a`` (0.298 um), ``app_a2``
(0.942), ``adec`` and ``app_v0`` (inside a pair), ``q_v1`` and ``q_a1``
(0.096); on r18's placed A0 it passes, and the broken-floorplan test's new
``strap`` case, which moves the first ``R0`` macro to 0.096 um east of a
strap, fails it with the expected line (``00945c7``).

Tree stage. Two changes in ``flow/cts_post.tcl``:

- A flop more than 60 um from the driver of a net that also drives clock
  buffers moves, whatever the placement estimate says, to a tree net of
  its own clock and clock gates driven within 30 um whose estimate lands
  within 30 ps of its target, or, where the best such net is earlier,
  behind a chain of BUFx4f of its own fed from it, until the estimate is
  within 10 ps (eight buffers at most).
- Port banks are led by 15 ps at the slow corner instead of 25 ps, since
  r16's routed A0 had ``unload.dec_tdata`` and ``loader.hint_write_data``
  47 to 49 ps ahead at sign-off.

The far-flop rule took three tries, each stopped at global route:

======  ========  =============================================================
try     flow      result at the tree
======  ========  =============================================================
1       8d856b6   matched clock gates only, so five ``ring_clk`` flops (the
                  ring reset synchronizer among them) moved onto ``core_clk``
                  leaves; stopped. ``clock_group`` now gives a pin's clock port
                  and gates, and both register rules match on it
                  (``5246771``)
2       5246771   ``out_valid`` had no net of its group within 30 um but the
                  delay chain that feeds the south strip's bank gates, and
                  moved there, about 150 ps ahead of the leaves; stopped
3       92d7196   A0: ``out_valid`` behind six BUFx4f from ``delaynet_53``,
                  625.5 ps against a target of 630.3 ps; 12 flops left (no
                  net of their group within reach). B0: ``out_valid`` behind
                  eight (644.4 against 650.2 ps), two lane flops moved to a
                  leaf, 37 left
======  ========  =============================================================

A script read every flop's clock port from the placed and the tree
databases of try 3 (``clock_group`` of ``flow/clock_report.tcl``; the script
was not kept): no flop of either revision changed clock.

A0
--

=======================  =====================  =====================
stage                    r16                    r18
=======================  =====================  =====================
tree setup / hold        -8.4 / -27.7 ps        -45.1 / -21.5 ps
global route overflow    0                      0
detailed route           47 min, 1 violation    48 min, 1 violation
ECO before / legalized   -384.6 / -251.5 ps     -306.7 / -124.4 ps
ECO route of every net   8 violations, failed   0 violations, 60 min
ECO route (extracted)    n/a                    -168.2 ps SS
threshold-voltage round  -313.9 ps SS           -143.9 ps SS
=======================  =====================  =====================

(Slack at the slow corner unless named; the tree and global route on
placement parasitics, the ECO on extracted ones.) The detailed route's one
violation is again an M3 spacing of a read-data wire against ``q_v1``'s
obstruction 16 nm below its south edge, now at x = 93.35 um, 3 um east of
its pin edge (``core.q_v0_read_data[80]``), which the ECO's keep-out
strips exist for. The ECO's route of every net read 55,713, 13,464, 11,009,
1,210, 596, 479, 350, 308, 269, 228, 46, 27, 8, 8, 2 and 0 violations
after its passes and ended clean, with a peak of 42.6 GB.

Sign-off in full (``make signoff-run``, 23 min): SIGNOFF FAIL, 23 checks
passed, among them drc, lvs, grid, ir, rtl, equiv, gatesim, bench, mutants,
crossings and power (133.65 mW); failed: slack and routing, each only on a
pending row that nothing fails under any more (setup at TT and the M3
spacing); open: clocks, electrical. Figures against r16:

========================  ===========================  ===========================
item                      r16                          r18
========================  ===========================  ===========================
routing                   1 M3 spacing                 clean
setup SS / TT / FF        -313.9 / -89.0 ps / met      -143.9 ps (80) / met / met
hold SS / TT / FF         -59.7 / -59.2 / -59.5 ps     -89.8 / -105.2 / -126.0 ps
port skew SS / TT / FF    136.1 / 137.8 / 138.0 ps     81.1 / 75.8 / 70.8 ps
port registers over (SS)  193 of 1,120                 559 of 1,120
clock slew TT             360.0 ps, 78 pins            205.65 ps, 67 pins
slew pins SS / TT / FF    869 / 194 / 149              1,111 / 302 / 226
========================  ===========================  ===========================

The setup misses run from the lane control registers to the ``q_read`` and
``new_magnitude`` registers of all lanes. The hold misses are lane 11's
``collected_signs[6]`` and ``[2]``: the ``collected_signs[6]`` registers
of lanes 8 to 12 hang below the clock gate ``_145765_`` at (49.3, 241.4)
um, whose tree's two buffers stand at x = 88.3 um, about 40 um east of the
gate and of the flops, and that register's clock arrives 420 ps after the
mean of all registers at SS and 269 ps after it at FF (sign-off's sink
arrivals); the ECO's hold repair found no setup slack for the delay.

Port skew, read from sign-off's sink arrivals against the mean of all
``core_clk`` registers, with the port registers found by the rule of
``flow/clock_report.tcl`` (1,091 on ``core_clk``; sign-off counts 1,120):
``out_valid`` is now -3.5 ps at SS, +11.0 at TT and +19.2 at FF. The worst
is ``write_data_pass.stage_valid``, +81.1, +75.8 and +70.8 ps, on the leaf
``clknet_leaf_17_core_clk_regs`` in the north strip, whose driver hangs on
a level-3 net 85 um away; not traced further. At SS 545 registers are over
on the early side: the banks ``unload.dec_tdata`` (256) and
``write_data_pass.stage_data`` (288), up to 70.4 ps ahead at SS, 44.6 at TT
and 27.3 at FF. The tree stage had planned their gates 17 to 27 ps ahead at
the slow corner on the placement estimate; the routed mean of all registers
comes later than that estimate at SS, so the lead grew to about 70 ps there
(r16: planned 25 to 28, read 47 to 49). The lower lead of 15 ps did not
bring these banks inside the window at SS.

A partial sign-off run (slack, clocks, electrical) with A0's rewritten rows
of ``signoff/pending`` found every miss under a row and each row matched
by a miss. A0's own checks on the final database pass: floorplan (42.70%,
16 scan chains of 819 to 820 flops), layout (SLVT 8.45% of cells), scan
shift (19 checks) and the four-state check of its netlist (9). The
hand-off views (``make views REV=a0``, 199 s) and the pin list are of this
database; the pin list differs from r16's in the write-data pins alone.

B0
--

=======================  =====================  =====================
stage                    r16                    r18
=======================  =====================  =====================
tree setup / hold        -47.8 / +5.9 ps        -106.6 / +9.1 ps
global route overflow    0                      0
detailed route           49 min, 2 violations   54 min, 1 violation
ECO before / legalized   -192.3 ps / n/a        -174.0 / -84.6 ps
ECO route of every net   0 violations, 64 min   0 violations, 82 min
ECO route (extracted)    -86.5 ps SS            -96.6 ps SS
threshold-voltage round  -46.4 ps SS            -24.5 ps SS
=======================  =====================  =====================

The tree stage's worst path ran from ``dec_tready`` into the ring node's
``registers.last`` through two hold delay cells, which the ring node's late
clock at the fast corner calls for; the ECO's repair took setup to 0.0 ps
on extracted parasitics before legalization. The detailed route's one
violation is again an M3 spacing against ``q_v1``'s obstruction below its
south edge (``core.q_v0_read_data[48]``, x = 97.16 um). The ECO's route of
every net read 49,054, 11,073, 9,814, 1,136, 503, 336, 312, 276, 253, 223,
100, 53, 39, 25, 24, 24, 5, 5, 5, 1 and 0 violations, with a peak of
40.9 GB.

Sign-off in full (20 min): SIGNOFF FAIL, 24 checks passed, among them
routing, drc, lvs, grid, ir, rtl, equiv, gatesim, bench, mutants,
crossings and power; failed: slack, on a hold miss of 0.9 ps at FF that no
pending row covered; open: clocks, electrical. Figures against r16:

========================  ===========================  ===========================
item                      r16                          r18
========================  ===========================  ===========================
routing, lvs              passed                       passed
setup SS / TT / FF        -46.4 ps (28) / met / met    -24.5 ps (17) / met / met
hold SS / TT / FF         met                          met / met / -0.9 ps (2)
port skew SS / TT / FF    107.4 / 88.0 / 82.5 ps       103.0 / 84.8 / 74.2 ps
port registers over (SS)  142 of 1,120                 23 of 1,120
clock slew TT             230.7 ps, 43 pins            142.6 ps, 52 pins
slew pins SS / TT / FF    389 / 77 / 64                520 / 37 / 29
========================  ===========================  ===========================

The hold miss runs from ``dec_tready`` to ``ring_node.registers.last[11]``,
whose clock arrives 56.6 ps after the mean of all registers at FF. The
worst port register is ``core_reset_sync.reset`` (+103.0 ps at SS): its
leaf in the west window is fed from a level-3 tree buffer about 150 um of
wire away through a repair buffer; ``out_valid`` is no longer among the
worst. B0's rows of ``signoff/pending`` were rewritten from this run.
B0's own checks on the final database pass: floorplan (47.66%, 16 scan
chains of 819 to 820 flops), layout (SLVT 7.26% of cells), scan shift (19
checks) and the four-state check of its netlist (9). Its hand-off views
(``make views REV=b0``, 168 s) and pin list are of this database, and
``make pin-compare`` passes on the two revisions' lists (1,167 ports).

What the run shows
------------------

- The junction is gone with the strap pair: the ECO's route of every net,
  which ended with 6 to 10 violations there in every full run of r16 and
  r17, ended with none, and A0 routes and passes LVS with the ECO's repairs
  in the database. B0's ECO route also ended clean.
- ``out_valid`` no longer sets the port skew or the clock slew.
- The port banks' lead at SS is set by how far the routed tree's mean
  moves from the placement estimate, which the tree stage does not model;
  a lower planned lead did not help.
- The gated tree of ``_145765_`` puts its flops' clock 270 to 420 ps late,
  which no data-path repair can cover.
