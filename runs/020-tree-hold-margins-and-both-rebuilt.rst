Shift-path hold at the tree stage, and both revisions rebuilt
=============================================================

Run r16 rebuilds both revisions from synthesis with the RTL of commit
``f117908`` (the mended arithmetic, with ``9db3fc0``'s restated adjuster
term and ``4c32f77``'s comment) and the flow of commit ``1e301b0``, under
``make``, one stage at a time, with one step by hand (A0's ECO was
stopped in its second route, below): synthesis once,
placement, tree and global route of both revisions side by side, then B0's
detailed route, ECO, threshold-voltage round, final stage and sign-off,
then A0's. Synthesis gave 82,571 cells (82,393 for the RTL of
``ee3ded0``); the netlist differs from run r14's in its source attributes
and its order, so every later stage ran again.

Cause: the tree stage's hold repair on the shift paths
------------------------------------------------------

The tree stage repaired hold to a 30 ps margin on every endpoint. Read from
run r14's tree databases by following each delay cell's chain to the pin it
ends on, 12,379 of A0's 15,351 delay cells ended on a flop's scan input
(B0: 12,502 of 15,699), close to one for each of the 13,114 scan flops. A
shift path runs from a flop's output to its neighbour's scan input, which
``flow/scan_stitch.tcl`` chooses by place, so most of them have a few
microns of wire and between 10 and 30 ps of hold slack after the tree, and
each took a delay cell to reach the margin.

Commit ``1e301b0`` repairs the functional paths first at 30 ps, with the
scan inputs set false for hold for that repair only, then removes that
exception and repairs every endpoint at the stage's 10 ps (the ECO's
margin too). The same commit lets a leaf buffer or clock gate that holds a
few port registers among core flops move towards the mean when its flops
arrive more than 30 ps after it (or 45 ps before): record 019 traced A0's
``dec_tready`` misses and its worst port-skew register to four leaves that
hung on one driver 122 um away.

Scan inputs at the tree stage (hold slack on the placement estimate)::

    A0  before repair      13114 pins, under 0 ps: 183, under 10 ps: 927, under 30 ps: 11861
    B0  before repair      13114 pins, under 0 ps: 308, under 10 ps: 1095, under 30 ps: 11924
    both after repair      under 0 ps: 0, under 10 ps: 0

A trial of the change on run r14's A0 placement (a copy of its build
folder, not kept) left 7,908 delay cells, 1,479 of them on scan inputs.

=========================  ==================  ==================
tree stage                 r14 / r15           r16
=========================  ==================  ==================
A0 delay cells             15,351              8,142
B0 delay cells             15,699              9,187
A0 setup / hold            -23.5 / -50.7 ps    -8.4 / -27.7 ps
B0 setup / hold            -42.0 / -81.8 ps    -47.8 / +5.9 ps
A0 / B0 stage time         621 s (repair)      463 s / 592 s
=========================  ==================  ==================

(Placement parasitics; the stage times of r16 are the whole stage, r14's
figure is its repair script alone.)

The box beside B0's west window (x 0 to 20 um, y 110 to 135 um) is as full
as before: 390.4 um2 of cells in 500 um2 (78%), 813 delay cells and 382
flops on r16's global-route database, against 388.2 um2, 906 and 336 in
r15. The delay cells there that end on scan inputs stand mostly in front of
the ring node's flops: 51 of the 77 scan inputs in the box that have delay
cells take seven each, because ``ring_clk`` carries 250 ps of hold
uncertainty in both modes. Those are needed at any margin. B0's routes of
this run converged with that box as full as in r15 (below), so its fill
alone did not decide r15's failure; what changed around it is a block with
10,298 fewer cells at global route (97,076 against 107,374) and a global
route that ended without overflow in 176 s. Which of these let the router
finish there was not isolated.

Global route
------------

==========================  ==========================  ==========================
global route                A0 r14 / r16                B0 r15 / r16
==========================  ==========================  ==========================
overflow                    0 / 0                       0 / 0
router time                 1,185 s / 699 s             622 s / 176 s
cells                       103,009 / 95,803           107,374 / 97,076
setup WNS, global-route RC  -423.5 / -323.4 ps          -526.5 / -129.6 ps
hold WNS, global-route RC   -92.7 / -90.5 ps            -104.3 / -40.5 ps
==========================  ==========================  ==========================

B0
--

Detailed route: 49 min 7 s at fourteen threads, 38.5 GB at peak.
Violations after each pass: 49,269, 11,575, 9,788, 677, 45, 19, 10, 10,
then 2 from pass 8 to pass 17, where the router stopped. The two are M3
spacings between a wire and the obstruction of ``q_v0`` and ``q_v1`` at
y = 6.224 um, the lower tier's south edge, the case for which the ECO sets
its keep-out strips (record 016).

ECO (3,843 s, 40.8 GB at peak)::

    5_4_eco before     slow  setup WNS   -192.3 ps, 1752 failing endpoints
    5_4_eco before     fast  hold  WNS    -59.8 ps, 33 failing endpoints
    5_4_eco repaired   slow  setup WNS    -49.8 ps, 7 failing endpoints
    5_4_eco legalized  slow  setup WNS    -87.9 ps, 105 failing endpoints
    5_4_eco legalized  fast  hold  WNS    -14.4 ps, 1 failing endpoints

497 cells added, 1,013 resized (78 restored after legalization moved them
more than 3 um), 3,675 nets changed. The route of every signal net from its
guides ended with no violation: 51,251, 12,116, 10,745, 1,324, 347, 157,
104, 97, 90, 78, 37, 36, 36, 4, 4, 4, 1, 1, 0. The threshold-voltage round
(193 s, 245 swaps) took setup from -86.5 to -46.4 ps on the ECO's
extraction; the final stage took 338 s.

Sign-off (1,238 s, 8 jobs, ``--record``) ran with run r15's B0 rows still
in ``signoff/pending``: SIGNOFF FAIL, 22 checks passed; failed: routing,
lvs, slack, electrical; open: clocks. Routing and lvs failed only on the
pending rows of r15's shorts, under which nothing fails any more, and
electrical and slack on such rows as well as on their misses. The B0 rows
were then written from this run's items.

====================  ==========================  ==========================
sign-off item (B0)    r13 (before the mend)       r16
====================  ==========================  ==========================
setup func SS         -405.5 ps (162)             -46.4 ps (28)
setup func TT / FF    -119.8 ps / met             met / met
hold func FF / SS     -7.4 ps / met               met (+4.7 ps) / met
output setup SS       met                         met
routing, lvs          passed                      passed (no violation)
clock slew TT         477.9 ps (21)               230.7 ps (43)
port skew SS          136.5 ps (526)              107.4 ps (142)
slew SS / TT / FF     1,356 / 670 / 593           389 / 77 / 64
capacitance SS        31 pins                     none
ir drop               1.25%                       1.18% (8.3 mV)
power                 134.3 mW                    132.6 mW
SLVT share            7.08%                       7.30%
wire                  1.41 m                      1.33 m
====================  ==========================  ==========================

The worst setup paths are five ``q_v0`` write-data pins from
``loader.input_valid`` (-46.4 to -3.5 ps); 23 other endpoints miss by less
than 5 ps. The worst port-skew register, ``write_data_pass.stage_valid``,
arrives 107.4 ps before the mean at SS; the tree stage had moved it from
75.3 ps after the mean onto a leaf on its estimate. B0's own checks on the
final database pass: floorplan (47.66%, 16 chains of 819 to 820 flops,
179,896 supply pins), layout (SLVT 7.30% of 97,573 cells), scan shift
through all 16 chains (19 of 19) and the four-state check of the netlist
written from it. The pin list written from the final database equals
``doc/pins_b0.csv``.

A0
--

Detailed route: 47 min 28 s for the stage. Violations after each pass:
50,203, 11,275, 9,398, 483, 48, 13, 10, 10, then 1 from pass 8 to pass 17.

The ECO read -384.6 ps of setup at SS and -69.4 ps of hold at FF on the
routed database, and took them to -251.5 and -25.8 ps before its route
(501 cells added, 1,038 resized, 3,798 nets changed). Its route of every
signal net stopped at its 20 passes with 8 violations (52,809, 12,098,
10,415, 696, 218, 147, 127 for four passes, 99, 69, 38, 36, 31, 31, then 8
for five passes): 6 counted by the stage and 2 against its keep-out strips
only, all at the junction of ``q_v0`` and ``q_v1`` on the die's south edge
(x 88.8 to 89.3 um, y 5.1 to 6.2 um): M2 and M3 spacings of
``q_v1_read_data`` nets against the strips and the supply rails, and two
M4 shorts to the rails. The stage's second route of the nets named in
those violations read 17, 16, 16, 16, 16 and 16 violations after its
first six passes; it was stopped by hand in its seventh pass, 6,035 s into
the stage, because at about two minutes a pass its last passes would have
ended after the time this session had left for A0's final stage and
sign-off, most likely above the input's one violation, which fails the
stage. The flow's failure path then passed the routed database on
unchanged and wrote ``build/flow/a0/eco.failed``, so the ECO's repairs
are not in A0's database of this run and ``make signoff`` fails for A0.

The threshold-voltage round read the routed database's extraction and
swapped 2,860 cells with no cell moved (324 s)::

    5_5_eco_vt before  slow  setup WNS   -384.6 ps, 2127 failing endpoints
    5_5_eco_vt swapped slow  setup WNS   -313.9 ps, 292 failing endpoints
    5_5_eco_vt swapped fast  hold  WNS    -57.3 ps, 45 failing endpoints

The final stage took 363 s.

Sign-off (1,439 s, 8 jobs, ``--record``) ran with run r14's A0 rows in
``signoff/pending``: SIGNOFF FAIL, 23 checks passed (drc, lvs, grid, ir,
rtl, equiv, gatesim, bench, mutants, crossings and power among them);
failed: routing, slack, electrical; open: clocks. The A0 rows were then
written from this run's items.

====================  ==========================  ==========================
sign-off item (A0)    r13 / r14                   r16 (no ECO repair)
====================  ==========================  ==========================
setup func SS         -258.5 / -131.4 ps          -313.9 ps (298)
setup func TT / FF    met / met (r14)             -89.0 ps (39) / met
hold func FF          -47.7 ps (r14)              -59.5 ps (41)
routing, lvs          passed                      1 M3 spacing; lvs passed
clock slew TT         364.1 / 279.0 ps            360.0 ps (78)
port skew SS          100.8 ps (33) / 126.9 (639) 136.1 ps (193)
port skew TT / FF     100.5 / 98.5 ps (r13)       137.8 / 138.0 ps (14, 14)
slew SS               1,140 / 978 pins            869 pins
capacitance SS        2 / 1 pins                  none
ir drop               1.13% (r14)                 1.32% (9.3 mV)
power                 134.7 mW (r14)              132.9 mW
SLVT share            7.83% (r14)                 9.59%
wire                  1.41 m (r14)                1.35 m
====================  ==========================  ==========================

The worst setup paths run from ``core.lane_control[5]`` to the lanes'
``new_magnitude`` and ``q_read`` registers, and the worst hold path from
``sr_tvalid`` to ``loader.state``: the paths that the ECO repairs. The
port-skew check's worst register is now ``write_data_pass.out_valid``
(757.5 ps against a mean of 621.4 ps at SS), which is also the worst
clock-slew pin of A0 and B0's worst fast-corner port-skew register. Read
from the final databases, that flop stands alone at (83.2, 3.5) um on the
south edge, beside the ``wd_out`` pins, and hangs directly on a tree net,
``clknet_3_0_0_core_clk_regs`` on A0 (BUFx24 driver at (97.3, 117.2) um,
about 128 um of wire away) and ``clknet_3_1_0_core_clk_regs`` on B0
(driver at (69.0, 102.1) um, about 113 um). Of the registers that record 019 traced,
``unload.output_valid`` and ``ring_node.registers.last[3]`` are clocked at
573.9 and 573.7 ps at SS, 47.5 and 47.7 ps before the mean (r14: 126.9 ps
after it for ``unload.output_valid``), and ``unload.status_pending`` at
718.1 ps, still 96.7 ps after it. A0's own checks on the final database
pass: floorplan (42.70%, 16 chains of 819 to 820 flops, 182,068 supply
pins), layout (SLVT 9.59% of 95,803 cells), scan shift and the four-state
check of its netlist. The pin list written from the final database equals
``doc/pins_a0.csv``, and ``make pin-compare`` passes.

Against the figures stated before the mend
------------------------------------------

B0's rows are back past their values of run r13 at their cause: setup
-46.4 ps at SS against -405.5, met at TT and FF, hold met at every corner,
the output setup met, and routing and LVS clean. A0's port skew is not:
136.1 ps at SS against 100.8, with 193 registers over against 33, on a
database that lacks the ECO; the bank move of commit ``1e301b0`` brought
two of the traced registers to just outside the window on the early side
and left ``unload.status_pending`` late, and the worst register now is the
pass-through's output valid.

Pending rows
------------

With both revisions' rows of ``signoff/pending`` rewritten from the full
runs, a partial run on each (``--only slack,clocks,electrical,routing,lvs``,
side by side at 8 and 6 jobs, 759 and 761 s) found every miss under a row
and no row without a miss: B0 passed routing and lvs with slack, clocks and
electrical open; A0 passed lvs with routing, slack, clocks and electrical
open. Hand-off views of both final databases were then built (``make views``,
169 s for B0 and 172 s for A0, into ``build/views/REV``).

Next
----

- A0's ECO route at the ``q_v0`` and ``q_v1`` junction on the south edge,
  under the keep-out strips: route it without the M1 and M2 strips (the
  router's misses there were M3 spacings), or mend the last violations by
  a scripted reroute of every net near them on the ECO's failed database,
  then A0's ECO, round, final stage and sign-off again.
- ``write_data_pass.out_valid``'s clock: a leaf buffer beside it, as
  ``flow/clock_leaves.tcl`` gives far leaves, for a flop that hangs alone
  on a tree net (A0 and B0).
- A0's hand-off views are of the database without the ECO and are to be
  built again once A0's ECO completes.
