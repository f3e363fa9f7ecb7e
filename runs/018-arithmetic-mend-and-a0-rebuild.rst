Arithmetic mend, placement fixes and A0 rebuilt from synthesis
==============================================================

Run r14 is the first layout of the mended decoder arithmetic (commit
``b516345``). The build folder of the earlier runs was gone, so every stage
ran again from synthesis: both revisions through placement and the tree
stage side by side, A0 through global route, detailed route, the ECO, the
threshold-voltage round, the final stage and the sign-off command in full.
B0's global route was stopped twice to give A0's detailed route and ECO the
memory, ran a third time to its end with overflow left, and B0 was not
routed in this run. The flow, RTL and
constraints are those of commit ``ee3ded0`` (``a5d2669`` adds only tests,
vectors and documents).

Decoder arithmetic
------------------

A write-back ``sat(Q + R_new)`` that clipped kept part of ``R_new`` out of
the APP, while the next visit of the layer took all of it out again, so a
saturated bit lost magnitude with every rise and fall of a message and a
codeword that had been right fell apart in later iterations. The mend has
three parts (specification, Arithmetic): a saturated value is taken whole
against a message of its sign (lane stage 5 and the neighbor adjust), the
minima are clamped at 12, and a converged codeword is frozen. The clamp was
chosen with the model over 150 jobs of each kind (``model/collapse_study.py``
and the same counts with the clamp changed by hand):

=======  ======================  =========================  =================
clamp    unreadable aggressor,   steep tables, right at     read noise 0.42,
         victims lost            limit 1, lost later        jobs failed
=======  ======================  =========================  =================
15       0 of 60                 7 of 60                    0 of 60
14       0 of 150                5 of 150                   0 of 150
13       0 of 150                0 of 150                   1 of 150
12       0 of 150                0 of 150                   4 of 150
11       0 of 150                0 of 150                   4 of 150
=======  ======================  =========================  =================

With tables of +31 at both levels of a side, a clamp of 13 lost 6 of 23
victims that were right at limit 1 and a clamp of 12 lost 1 of 23. With all
three rules (clamp 12), ``model/collapse_study.py`` printed::

    unreadable  0 of 150 victims wrong at limit 16
    steep       0 of 105 victims right at limit 1 wrong at limit 2, 4, 8 or 16
    noise 0.42  7 of 150 jobs with a wrong bit at limit 16

and the model of commit ``a720124``, run by the same script::

    unreadable  22 of 150 victims wrong at limit 16
    steep       112 of 112 victims right at limit 1 wrong at limit 2, 4, 8 or 16
    noise 0.42  50 of 150 jobs with a wrong bit at limit 16

(The first table's clamp rows come from a study script outside the
repository, run with the first rule and the freeze in place; its steep
column counts jobs lost at limit 2, 4, 8 or 16 among all 150 jobs.)

The bench gained the collapse run (five jobs checked against the data sent
as well as against the model) and two jobs of the tables run that need the
saturation holds in every bit position and lane. On the RTL of commit
``a720124`` the collapse run failed with 7,890, 7,226, 831 and 7,966 wrong
victim data bits in four of its jobs. Sign-off's mutant check then caught
28 of 30 (all modules) and 20 of 20 (control); the two survivors are those
of ``tb/README.rst``.

Placement
---------

The floorplan check now traces the scan chains and reads every supply pin.
On the placed database of the previous RTL it found 9,229 cells (port,
scan and repair buffers, lockup latches) with VDD and VSS on no net, since
the flow applied the connection rules only at its final stage;
``place_repair.tcl`` now ends with ``global_connect``, and the check passed
on both revisions' placed databases of this run (A0: 16 chains of 819 to
820 flops, 181,830 supply pins; B0: 179,560).

A fanout limit of 24 for placement's ``repair_design`` (``PRE_RESIZE_TCL``)
inserted 2,392 buffers on 1,293 nets of A0, against 444 on 213 without it,
for the placement buffers of 40 to 98 loads that were sign-off's largest
group of slew misses. Placement timing on its estimate:

====================  ==========================  ======================
A0 at placement       previous RTL, no limit      this run
====================  ==========================  ======================
cells                 84,185                      85,736
setup WNS, TNS        -26.7 ps, -35.2 ps          -83.7 ps, -390.0 ps
====================  ==========================  ======================

The worst path of this run is the one that has led every run since r12,
``lane_control[5]`` to ``q_read``, now through four buffer levels ending in a
BUFx2 that drives 24 loads. The tree stage's repair took it back:

=====================  ==================  ==================  ==================
stage (A0)             r11                 r14                 r14 B0
=====================  ==================  ==================  ==================
tree: setup WNS        -23.9 ps            -23.5 ps            -42.0 ps
tree: hold WNS         -64.3 ps            -50.7 ps            -81.8 ps
tree: cells            107,172 (groute)    103,009             103,461
global route overflow  78 (30 rounds)      0                   stopped
global route WNS       -619.0 ps           -423.5 ps           -
global route hold      -272.9 ps           -92.7 ps            -
=====================  ==================  ==================  ==================

Detailed route of A0 ended with no violation in 3,552 s (58 min of router
time at 14 threads, 40.5 GB at peak), 1,421,690 um of wire and 1,324,919
vias (r11: 1,509,762 um).

ECO, threshold-voltage round and sign-off
-----------------------------------------

The ECO stage took 4,943 s and ended with no routing violation (261 cells
added, 1,441 resized to another width, 135 resized cells that legalization
moved more than 3 um restored). Its timing lines (``5_4_eco.log``)::

    5_4_eco before     slow  setup WNS   -485.1 ps, 2107 failing endpoints
    5_4_eco hold_1     slow  setup WNS   -148.3 ps, 212 failing endpoints
    5_4_eco hold_1     fast  hold  WNS    -54.7 ps, 16 failing endpoints
    5_4_eco legalized  slow  setup WNS   -363.3 ps, 379 failing endpoints
    5_4_eco legalized  fast  hold  WNS    -50.8 ps, 24 failing endpoints

``hold_pins`` found no setup slack on the paths of the fast-corner hold
misses (``dec_tready`` to ``unload.output_valid``, ``unload.status_pending``
and the twelve ``ring_node.registers.last`` bits), and left them. The
threshold-voltage round (255 s) read the ECO's route and swapped 571
cells::

    5_5_eco_vt before  slow  setup WNS   -251.1 ps, 463 failing endpoints
    5_5_eco_vt swapped slow  setup WNS   -131.4 ps, 53 failing endpoints
    5_5_eco_vt swapped fast  hold  WNS    -47.0 ps, 16 failing endpoints

The final stage took 459 s and the sign-off command 1,400 s (``--record``,
8 jobs, beside a CI run): SIGNOFF FAIL, 24 checks passed; failed: slack;
open: clocks, electrical. Slack failed on the misses and on two rows of the
old pending list (setup at TT and FF) under which nothing fails any more; a
partial run (``--only slack,clocks,electrical``) with this run's rows then
read all three open, every miss under a row and no row without a miss
(829 s).

Hand-off views of the r14 database were built with ``make views REV=a0``
(220 s at two sessions): the func models have timing arcs on 1,150 of 1,169
ports and the shift models on 1,165; ``dec_tvalid``'s clock-to-output reads
634 ps in the fast model and 970 ps in the slow. The pin list written from
the same database equals ``doc/pins_a0.csv``, and ``make pin-compare``
passes.

====================  ===================  ====================
sign-off item (A0)    r13                  r14
====================  ===================  ====================
setup func SS         -258.5 ps (397,      -131.4 ps (59,
                      17.3 ns in all)      2.83 ns in all)
setup func TT / FF    -73.5 / -9.1 ps      met / met
hold func FF          -63.1 ps (25)        -47.7 ps (16)
hold func TT          -14.7 ps (2)         -11.0 ps (2)
clock slew TT         364.1 ps (335)       279.0 ps (128)
port skew SS          100.8 ps (33)        126.9 ps (639)
slew SS / TT / FF     1,140 / 577 / 526    978 / 276 / 217
capacitance SS        2 pins               1 pin (2 in shift)
ir drop               1.07%                1.13%
power                 136.0 mW             134.7 mW
synthesized cells     81,787               82,393
cell area             13,990.1 um2         13,917.6 um2
wire                  1.50 m               1.41 m
====================  ===================  ====================

The setup misses at SS are 25 write-data pins of ``q_v0`` from
``loader.input_valid`` (the loader parks the hint beats there), the twelve
``ring_node.registers.last`` bits from ``dec_tready`` (-84.8 ps), seven
pass-through ``stage_data`` and seven lane ``old_magnitude`` registers. The
``dec_tready`` paths fail setup at SS and hold at FF together, so no cell
placed on them can mend both: the input's budget window is narrower than
their delay spread between the corners. The port-register skew rose from 33
to 639 registers over; its cause was not examined.

The two worst clock pins (``g_lane[20]`` and ``g_lane[21]``
``running_row[27]``, 279.0 and 276.9 ps at TT) sit on a ten-flop leaf net
that ``cts_post``'s far-leaf split made (``cts_post_clock_leaf_net_025487``).
Its buffer stands at the centre of the leaf's ten flops, among eight of
them, while the two failing flops lie about 28 um east; nothing moved after
the tree stage. The leaf's global-route guides run 263 um (119 on M3, 63 on
M2, 47 on M5), and the SPEF gives the net 38.6 fF at TT. The tree builder's
cluster thus spans more than its 20 um limit, and the long branches are
routed as signal wire. The global router gives
the clock layers (M5 to M7) to non-leaf clock nets only
(``isNonLeafClock``), and the leaf nets' guides of this run lie mostly on M2
(23.1 mm) and M3 (18.6 mm) of 61.1 mm. The third pin, the pass-through's
``out_valid`` (268.0 ps), hangs on a six-flop net driven from 105 um away.

A0's own checks on the final database: floorplan (42.69%, 16 chains of 819
to 820 flops, 181,830 supply pins on VDD and VSS, 7 s), layout (SLVT 7.83%
of 103,270 cells, 44 s), scan shift through all 16 chains (19 of 19, 239 s)
and, for the first time, the four-state check on the netlist written from
the routed database (9 of 9, 109 s). On B0's placed database of this run the
floorplan check passed (16 chains of 819 to 820 flops, 179,560 supply pins,
47.63%) and the four-state check of its netlist passed 9 of 9 (113 s). Every four-state result recorded before
this run, r13's included, was a run of the RTL: the revision checks passed
the database to a script that did not read it.

CI passed in a clean clone of commit ``9db3fc0``, five of five stages, in
1,082 s, while A0's final stage and sign-off ran beside it. A first CI run
of commit ``7701272`` failed at the four-state check: Icarus 13 could not
elaborate the adjuster's new hold term (``delta[j][DELTA_BITS-1]`` in a
loop), which Verilator and the sign-off command had accepted. Commit
``9db3fc0`` restates the term; Yosys ``equiv_make``, ``equiv_simple -seq 2``
and ``equiv_induct`` between the two versions of the module proved all
1,528 equivalence cells, and the same script on a copy with the +31 hold's
sign inverted left 64 unproven. The routed database of this run comes from
the RTL before that restatement.

B0's global route
-----------------

Run a third time beside the last checks of A0, B0's global route ended its
30 rounds in 2,162 s with overflow left (376 in all, 93 edges, at most 9 on
a horizontal edge) and the stage finished with antenna repair skipped, as
the stage does after an overflowing route: setup -766.8 ps and hold -115.8
ps on global-route parasitics, 107,374 instances. In run r10 the global
route of B0's tree had reached no overflow after 23 rounds. This tree
stands at 59.7% of the core less macros with the fanout limit's buffers, and
whether those buffers cause the overflow was not examined.

What was not done
-----------------

B0 of this RTL was not routed: its detailed route and ECO take 40 to 44 GB
each and could not run beside A0's, and one revision's route, ECO and
sign-off take about four hours.
