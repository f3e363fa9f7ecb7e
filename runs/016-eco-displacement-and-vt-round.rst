ECO: displaced cells, a threshold-voltage round, and both revisions signed off again
===================================================================================

Run r12 took A0's routed database of run r11 (detailed route with no
violation) and B0's routed database of run r10 through the ECO stage again,
then through a new second ECO round, the final stage and the sign-off
command. The stages before the ECO were not run again.

Scan inputs in the ECO
----------------------

B0's only shift-mode hold misses in run r11 were five ``scan_in`` ports
into the first flop of their chains (-88.8 ps at SS for ``scan_in[9]``).
The flow's SDC leaves ``scan_in`` false, as nothing travels on it in
functional mode, so no stage repaired them. The ECO now removes that
exception and gives ``scan_in`` shift mode's budget (0 ps from the
registers' mean clock arrival, both edges), so that its hold repair covers
those paths. A check on A0's tree database read the path
``scan_in[3]`` to ``core.raw_decisions[16]`` as +25.7 ps of hold and
+700.6 ps of setup.

Keep-out strips under the macros
--------------------------------

The one violation left by the ECO's route in r11 (A0 and B0 alike) was an
M3 spacing between a wire and the ``q_v1`` macro's obstruction, just under
the macro's south edge, where ``flow/floorplan.tcl`` removes the row. The
first ECO of this run put routing obstructions on M1 to M4 in a 0.2 um band
under each lower-tier macro. Its route ended with six violations, all of
one kind::

    Metal Spacing  obstruction (strip) against net app_v2.read_data[0]
                   (139.168, 6.240) - (139.192, 6.288) on M4

Each macro's ``read_data[0]`` pin reaches down to the south edge on M4, so
an M4 strip stands 0 nm from it. The strips are now on M1 to M3 only, they
are removed after the route, and a violation whose only sources are strips
is not counted (a router artefact: the strips are not drawn). Checked on
the two reports at hand, the count reads 0 real and 6 strip-only for A0's
failed ECO, and 1 real for B0's ECO of r11.

That first ECO's database was finished by a one-off session (the strips
removed, then the tail of the ECO script: antenna check, fill, supply
connection) and went on to the second round below as a trial; its own
numbers are given there.

Cells pushed out of full rows
-----------------------------

On that database the extraction read slow setup at -942.6 ps (2,046
endpoints), where the ECO had repaired to -134.0 ps on the first route's
wires. The worst path::

    wd_in_data[18] (in)      43.8 fF
    hold26425/Y (HB3xp67)     5.7 fF                239.5 ps
    input468/Y (BUFx2)        5.7 fF                 57.4
    hold26426/Y (HB3xp67)    52.8 fF  slew 1,271.7  499.0
    write_data_pass.stage_data[18]/D               206.9 (wire)

    hold26425  before the ECO  HB4xp67  at (3.942, 265.14) um
               after the ECO   HB3xp67  at (61.884, 265.41) um

The ECO's setup repair had swapped the tree's HB4 hold cells for HB3, and
legalization, which kept a free site on each side of every changed cell,
found no room in the north strip and moved them about 55 um east. Of the
1,008 cells resized, 177 moved 5 um or more and 61 of them 20 um or more;
the first sixteen listed moved 47 to 58 um, thirteen of them HB4 hold
cells turned HB3. The
padding served the incremental route, which kept the old wires; since every
net is now routed afresh, it is used only with ``ECO_KEEP_WIRES = 1``. A
resized cell that legalization still moves more than 3 um goes back to its
old master and place, and the rest is legalized again.

In the second ECO on A0 that restored 79 cells, left 29 more than 3 um
from their places, and read (ECO's own parasitics, before its route)::

    step         slow setup           fast hold          slew pins
    repaired     -134.0 ps (296)      -43.0 ps (13)      851
    legalized    -134.0 ps (309)      -43.0 ps (17)      851

The threshold-voltage round
---------------------------

The ECO repairs on the extraction of the first route and then routes every
net again, so its repair is judged on wires that no longer stand. A second
round, ``flow/eco_vt.tcl`` (stage ``eco-vt``), extracts the ECO's own
route and changes only threshold-voltage flavours, which keep every cell's
size and pin shapes, so no cell moves and no wire changes.

It began with ``repair_timing -setup -sequence vt_swap``, and its trials
went as follows:

- ``RSZ-0089``: repair_timing needs the platform's wire RC, now set.
- On A0's first ECO result, a crash in ``grt::GlobalRouter::addDirtyNet``
  under ``swapMaster`` on the first swap.
- With the global router's incremental mode started first, ``STA-0116``
  (both corners' libraries hold each cell name; one is now taken), then on
  A0 the setup swaps took slow setup from -942.6 to -553.3 ps (292
  endpoints) but fast hold from -45.9 ps (11 endpoints) to -126.7 ps (96);
  swaps to slower flavours on the failing hold paths brought that back only
  to -114.8 ps (70) after 227 swaps, and repair_timing also resized a buffer
  (``place21030``, BUFx3 to BUFx6f) in a phase that the move sequence does
  not name.
- On B0's ECO result of r11, with cells under 30 ps of hold slack held
  dont-touch during the swaps: slow setup to -427.6 ps (115 endpoints),
  1,633 cells swapped, fast hold -56.1 ps (17). The stage then failed its
  own check: the database had unrouted nets, where its input had none. The
  global router's incremental mode had taken the wires of the nets at the
  swapped cells.

repair_timing is therefore not used. The round now walks each failing
setup path from its endpoint back and gives each combinational cell a
faster flavour while that improves the endpoint and the cell's output keeps
10 ps of hold slack, then walks each failing hold path and gives its cells
slower flavours while their outputs keep 20 ps of setup slack. Each walk
stops after a time budget (25 and 10 minutes) and reports how many
endpoints it reached. Cells with a supply pin on no net (B0's scan-enable
drivers of r11) are released and connected, and the stage fails if any
stays unpowered or any net unrouted.

A0's second ECO and its three shorts
------------------------------------

A0's ECO with the displacement fix (commit ``b8bb05c``) repaired as above,
then routed every net from its guides: 20 passes, 4,391 s at fourteen
threads, 43.7 GB at peak, ending with three violations against none in its
input::

    Short          VDD against net403, (35.000, 262.176) on M4
    Short          VDD against net656, (35.000, 262.704) on M4
    Metal Spacing  VDD against net555, (35.000, 262.152) on M4

Three port-buffer nets of the north-west corner, on M4, touching a VDD
shape at ``cm_a``'s north-east corner. The stage failed on its own check.
A one-off session on its database removed the wires of those three nets
and routed again: 30 violations after the first pass, none after the
last, 1,907 s and 39.2 GB at peak. It then ran the tail of the ECO script
(antennas: none; fill; supplies) and that database went on as A0's ECO
result. The ECO script now does the same itself: with up to 20 violations
more than its input, the nets named in them are routed again once before
the stage fails (commit ``556271b``). That path has not yet run under make.

The threshold-voltage round on both revisions
---------------------------------------------

On A0's ECO result above and on B0's ECO result of r11 (eco.tcl of
``2288c80``; B0's ECO was not run again in this run), commit ``b5bce39``,
7 minutes each including the extraction::

    rev  step     slow setup            slow hold         fast hold        slew pins
    A0   before   -510.8 ps (1,678)     -0.5 ps (1)       -41.8 ps (14)    1,265
    A0   after    -256.0 ps (423)       -0.5 ps (1)       -41.8 ps (14)    1,218
    B0   before   -992.9 ps (1,569)     -92.0 ps (11)     -62.1 ps (12)    1,389
    B0   after    -586.0 ps (243)       -92.0 ps (11)     -62.1 ps (12)    1,366

A0: 3,540 swaps along 1,678 failing paths met 1,260 of them, 2,180 cells
changed flavour in all; the hold walk met 1 of 19 endpoints. B0: 1,329 of
1,569 met, 1,772 cells changed, 298 cells with unpowered supply pins
connected. Neither walk reached its time budget. What is left on A0 is
about 200 SRAM write-data pins of ``app_v0`` and ``app_v2``, 80 lane
``final_row`` registers and 37 pass-through ``stage_data`` registers (the
worst ``core.g_lane[4].lane.q_read[4]`` at -256.0 ps). The fast-corner hold
misses on A0 are lane 11's ``final_row`` registers (-41.8 ps), the ones for
which the ECO's hold_pins found no pin with setup slack.

(The walks' report line prints the budget, "tried in 25 minutes", not the
time taken; each round took 7 minutes in all.)

A0's sign-off
-------------

The final stage took 8 minutes, and the sign-off command ran in full on A0
(``signoff run signoff/sungrebe.toml -D rev=a0 --record``, 25 min, 8 jobs):
SIGNOFF FAIL, 22 checks passed, among them drc, lvs, routing (no
violation), grid, ir, rtl, equiv, gatesim, crossings and power. Against
A0's sign-off of run r8::

    item                     r8                       r12
    setup SS                 -339.2 ps (376)          -256.0 ps (423)
    setup TT / FF            +14.7 / +133.2 ps        -65.0 (8) / -15.0 ps (1)
    hold func FF             -110.5 ps (419)          -41.8 ps (16)
    hold shift SS            -156.1 ps (39)           -0.5 ps (1)
    pulse width SS           -97.8 ps                 met
    slew pins SS             765                      1,190
    capacitance pins SS      1                        32
    clock slew TT            500.7 ps (539 pins)      364.1 ps (337 pins)
    port skew SS             87.3 ps (127 of 1,120)   100.5 ps (20 of 1,120)
    IR drop                  3.009% VDD               1.15%
    rtl check                failed                   passed
    routing violations       0                        0
    power                    134.0 mW                 135.8 mW

The failed checks rtl and ir failed only on their stale pending rows
(nothing fails under them), as did four slack rows and the port-buffer
row; those rows are gone from ``signoff/pending``. Sign-off's slow setup
(-255.97 ps, 423 endpoints) equals the threshold-voltage round's own
reading on the same database.

A0's own checks on the same databases: ``make check-layout`` passed (SLVT
9.19% of 102,690 cells, signal layers within M1 to M7, supply pins on M9),
``make scan-shift`` passed 19 of 19 items (all 16 chains, 13,113 scan
flops), and ``make check-floorplan-rev`` on the placed database passed
(42.63% utilization, aspect 1.399).

B0's sign-off
-------------

B0's ECO result of r11 after the threshold-voltage round, final stage 8
minutes, sign-off in full (``--record``, 29 min): SIGNOFF FAIL, 21 checks
passed, among them drc, lvs, rtl, equiv, gatesim, grid and ir. The grid and
ir checks, which failed in r11 on the 298 unpowered scan-enable drivers,
pass (1.25% drop); they and the record check failed here only on their
stale pending rows. Against r11: setup at SS -999.8 to -592.9 ps (1,581 to
264 endpoints), TT -487.0 to -273.7 ps, FF -250.1 to -179.9 ps; hold at FF
-9.0 ps (3 endpoints); slew pins 1,387 to 1,359; capacitance 22 pins. Shift
hold (-88.8 ps on ``scan_in``), the M3 spacing, the clock slew, pulse width
and port skew at ``out_valid`` are as in r11, since B0's ECO was not run
again. ``make check-layout`` passed on B0's final database (SLVT 7.39% of
101,845 cells), and ``make scan-shift`` passed 19 of 19 items (244 s).

Not run in this run: B0's ECO with the fixes above, the ECO script's
second-route path under make, the hand-off views on the final databases,
and a clean ``make signoff``.
