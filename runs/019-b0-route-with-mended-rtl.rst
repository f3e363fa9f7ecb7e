B0 routed with the mended arithmetic
====================================

Run r15 takes B0 of run r14 (the mended arithmetic of commit ``b516345``,
placed and its tree built in r14) from its tree stage through global route,
detailed route, the ECO, the threshold-voltage round, the final stage and
the sign-off command, under ``make`` with the flow of commit ``ee3ded0``
plus ``63388a2`` (B0's global-route hook). The RTL is that of ``ee3ded0``;
``9db3fc0`` restates one term of the adjuster with the logic proved
unchanged, and ``4c32f77`` changes a comment, so ``make`` on the current
commit synthesizes again from an equal design. A0 was not run again; its
figures stay those of run r14 (record 018).

Global route
------------

Run r14's B0 route ended its 30 rounds with an overflow of 376 (93 edges),
320 of it on M6. The overflowing edges lay mostly within 60 um of the die's
north-west corner (x below 60 um, y above 240 um), over the upper tier's
west column and in the north strip above it, where the write-data input
bank, its hold delays and the scan paths between them sit under the
write-data pins. Read from r14's global-route database, that corner
(60 x 35 um) holds 1,357 HB4xp67 delay cells and 621 flops; 606 of the
delay cells end on a flop's scan input and 603 on its data input. Over the
macros, which block M1 to M4, M6 is the only horizontal layer, and it kept
a reserve of 15%.

``flow/groute_pre_b0.tcl`` (commit ``63388a2``) sources the stage's hook and
sets M6's adjustment to 0 on B0 only; A0's digests are unchanged. With it:

=========================  ========================  ========================
B0 global route            r14 (M6 reserve 15%)      r15 (M6 reserve 0)
=========================  ========================  ========================
overflow                   376 on 93 edges           0
router time                36 min 2 s                10 min 22 s
wire (guides)              1.665 m                   1.610 m
M6 resource, use           908,782, 37.1%            1,175,879, 35.4%
setup WNS, groute RC       -766.8 ps                 -526.5 ps
hold WNS, groute RC        -115.8 ps                 -104.3 ps
=========================  ========================  ========================

Detailed route
--------------

The detailed route stopped at its limit of 20 passes after 1 h 58 min
(39.6 GB at peak, 14 threads) with 109 violations, against none after
eight passes on A0 in run r14. Violations by pass: 53,044, 12,889, 11,520,
1,927, 1,130, 857, 744, 691, 591, 577, 478, 420, 318, 258, 236, 236, 232,
232, 211, 112, then 109 at the end. In the report after pass 10 every
violation lay within one box at the west edge (x 0 to 20 um, y 100 to 140 um); the last
109 (54 end-of-line keep-outs, 17 shorts, 16 spacings, 16 end-of-line
spacings, 6 cut spacings and shorts) lie within 6.4 to 13.3 um by 116.5 to
126.4 um, on 64 nets, beside the west window's ``dec_tdata[26]`` to
``[123]`` pins. In the global-route database the 20 x 25 um box at the west
edge (y 110 to 135 um) holds 391 um2 of cells in 500 um2 (78%): 906 HB4xp67
delay cells of the tree stage's hold repair, 334 flops and their logic.

ECO and threshold-voltage round
-------------------------------

The ECO's repair on the routed database's extraction (``5_4_eco.log``)::

    5_4_eco before     slow  setup WNS   -594.7 ps, 2227 failing endpoints
    5_4_eco before     fast  hold  WNS    -83.3 ps, 52 failing endpoints
    5_4_eco hold_1     slow  setup WNS   -180.6 ps, 533 failing endpoints
    5_4_eco legalized  slow  setup WNS   -302.1 ps, 804 failing endpoints
    5_4_eco legalized  fast  hold  WNS    -55.5 ps, 9 failing endpoints

(274 cells added, 1,481 resized, 161 resized cells restored after
legalization moved them more than 3 um.) The stage then routes every
signal net again from its guides. That route ran far behind the first one:
56,909, 14,863, 12,809, 2,904, 1,962, 1,634, 1,474, 1,424, 1,372 and 1,182
violations after passes 0 to 9, against 577 after pass 9 of the first
route. At about seven minutes a pass it would have ended after the time
this run had, most likely with more than the 109 violations of its input,
which fails the stage. It was stopped in pass 10, 1 h 26 min into the
stage. The flow's failure path then did what it is written to do: the
routed database went on unchanged and ``build/flow/b0/eco.failed`` records
it, so ``make signoff`` fails for B0 until an ECO completes.

The threshold-voltage round read the routed database's extraction and
swapped 2,997 cells with no cell moved (432 s)::

    5_5_eco_vt before  slow  setup WNS   -594.7 ps, 2227 failing endpoints
    5_5_eco_vt swapped slow  setup WNS   -420.5 ps, 402 failing endpoints
    5_5_eco_vt swapped fast  hold  WNS    -83.3 ps, 36 failing endpoints

The final stage took 339 s.

Sign-off
--------

The sign-off command (1,422 s, 8 jobs, ``--record``) ran with run r13's
B0 rows still in ``signoff/pending``: SIGNOFF FAIL, 22 checks passed
(drc, grid, ir, rtl, equiv, gatesim, bench, mutants, crossings and power
among them); failed: routing, lvs, slack; open: clocks, electrical. Slack
failed on the misses and on r13's three pulse-width rows, under which
nothing fails any more. The B0 rows of ``signoff/pending`` were then
written from this run's items, and a partial run (``--only
slack,clocks,electrical,routing,lvs``, 811 s) read all five open, every
miss under a row and no row without a miss.

====================  ==========================  ==========================
sign-off item (B0)    r13 (RTL before the mend)   r15
====================  ==========================  ==========================
setup func SS         -405.5 ps (162)             -420.5 ps (418, 21.5 ns)
setup func TT / FF    -119.8 ps / met             -232.3 ps / -116.8 ps
hold func FF / SS     -7.4 ps / met               -84.2 ps / -98.5 ps
pulse width SS        -98.5 ps                    met
clock slew TT         477.9 ps (21)               157.2 ps (5)
port skew SS          136.5 ps (526)              87.5 ps (543)
slew SS / TT / FF     1,356 / 670 / 593           899 / 334 / 237
capacitance SS        31 pins                     29 pins
routing               no violation                109 violations, 14 shorts
lvs                   passed                      14 shorts
ir drop               1.25%                       1.58% (11.1 mV)
power                 134.3 mW                    134.4 mW
SLVT share            7.08%                       9.20%
wire                  1.41 m                      1.41 m
====================  ==========================  ==========================

The setup, hold, slew and capacitance misses are those of a database that
no ECO repaired: the worst setup path is the one that has led every run
since r12 (``lane_control[5]`` to ``q_read``), and the hold misses start
at the inputs (``sr_tvalid`` to ``loader.state``). The clock figures are
those of run r14's tree after routing; their misses were not traced in
this run.

B0's own checks on the final database: floorplan (47.63%, 16 chains of 819
to 820 flops, 179,560 supply pins, 7 s), layout (SLVT 9.20% of 103,461
cells, 39 s), scan shift through all 16 chains (19 of 19, 179 s)
and the four-state check on the netlist written from the routed database
(9 of 9, 111 s). The pin list written from the final database
(``make pins REV=b0``) equals ``doc/pins_b0.csv``, and ``make pin-compare``
passes. Hand-off views were not built from this database.

Next
----

- B0's west window: the tree stage's hold repair packs its delay cells
  beside the port banks. Spreading them (or a lower hold margin at the tree
  stage, with the ECO's repair on extracted parasitics taking the rest)
  comes before B0's next detailed route.
- The ECO re-routes every net from its guides, which on B0 took longer than
  the first route. Keeping the wires of unchanged nets away from the
  changed region, or a route limited to the changed nets, would make the
  ECO affordable on B0.
- A0: the unload bank's clock branch (below).

Cause found on A0's sign-off of run r14
---------------------------------------

Read from sign-off's fast-corner hold report of run r14 (not a new run):
the ``dec_tready`` paths that fail setup at SS and hold at FF end on
registers that the clock reaches late. ``unload.status_pending``'s clock
pin is reached at 572.7 ps on its hold path and
``ring_node.registers.last[3]``'s at 571.1 ps, against the registers' mean
of 421.6 ps that the port-skew check reads at FF. Both hang on leaf buffers
of ``clkbuf_3_4_0_core_clk_regs``, whose net drives nine leaf buffers with
78.8 fF, and the stage through each leaf buffer reads 114.8 and 113.5 ps
with 13.0 and 12.0 fF of load: the delay is that net's wire to them. The
port-skew check's worst register is the same bank's
``unload.output_valid`` (126.9 ps at SS). The input window of
``dec_tready`` and the unload bank's port skew are therefore one fault, in
that clock branch, not in the input's budget. It was not mended in this
run, since A0 was not laid out again.
