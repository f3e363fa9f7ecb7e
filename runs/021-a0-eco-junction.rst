A0's ECO route at the south-edge junction
=========================================

Run r17 runs A0's ECO stage again on run r16's routed database (RTL of
``f117908``; every stage before the ECO unchanged, so its stamps stood),
four times, each with a change to ``flow/eco.tcl`` that the one before
called for. None ended clean, so A0's database and sign-off figures remain
those of run r16 (record 020), made without the ECO's repairs. B0 was not
run again; why its r16 result stands under the current flow is in "What
the run shows" below. All routes ran at fourteen threads.

The junction
------------

Read from r16's databases (``5_3_fillcell.odb``): ``q_v0`` (MY) and ``q_v1``
(R0) face each other across a channel of the lower tier, whose macros stand
on y = 6.24 um. ``q_v1``'s read-data pins (M4) start 48 nm above its south
edge on its west edge, x = 89.208 um, one on each M4 track. The grid's M5
strap pair runs 0.1 to 0.4 um west of that edge (VSS at x 88.80 to 88.92,
VDD at 88.99 to 89.11 um) with an M2-to-M5 via stack on every rail below
the tier (y up to 5.96 um). The ECO's keep-out strips (M1 to M3, 0.2 um
under each lower-tier macro, record 016) leave no M3 stub and no M2 track
in that band under the macros. The nets from ``q_v1``'s lowest pins that
go south, and ``q_v0``'s read-data nets that pass east under ``q_v1`` in
the south band, therefore turn between those via stacks. Every first
route of the ECO in this run and in r16 ended with its violations there.

Tries
-----

=====  ========  ===================================  =====================================
try    flow      change                               result
=====  ========  ===================================  =====================================
r17a   30171ae   second route's nets looked up by     first route as in r16; 232 nets near
                 their stored names; every net whose  the six; next route 1,805 violations
                 guide passes within 1 um of a        after its first pass, 70 after its
                 violation routed again (3 um next)   tenth; stopped
r17b   41ae458   nets in the violations or with a     106 nets; first pass stopped on a
                 pin within 1 um of one; the stage    scan input without an access point
                 resumes after its first route        (DRT-1231) at 690 violations
r17c   a2cec6b   strips 0.05 um high; the mend        first route ended with 10 (and 2
                 routes retry on DRT-1231             against the strips); next route of
                                                      128 nets 731 at 60% of its first
                                                      pass; stopped
r17d   55bf2bd   strips 0.2 um again; resumed from    106 nets and, after one retry, the
                 r17a's first route                   scan input's net; 1,593 violations
                                                      after the first pass, 739 after the
                                                      eleventh; stopped
=====  ========  ===================================  =====================================

r17a. Record 020's second route had taken one net of six, ``_023155_``:
it looked the DRC report's names up with their backslashes removed, the
database keeps them (``core.q_v1_read_data\[19\]``), and the lookup
skipped the misses without a word. With that mended, the stage's repairs
and its route of every net repeated r16 exactly: the same slack at every
step (-384.6 ps at SS before, -251.5 ps legalized, -25.8 ps of hold at FF)
and the same count after each of the 20 passes (52,809, 12,098, 10,415,
696, 218, 147, 127 four times, 99, 69, 38, 36, 31, 31, then 8 five times),
6 counted by the stage and 2 against the strips only. A guide window
picked long read-data nets whose new routes met other nets along their
whole length. Stopped in the eleventh pass of its second route, 112 min
into the stage.

r17b. Resumed from r17a's first route (``ECO_RESUME_DB``, 12 min to the
stop). Only the first route retried a pin without an access point; the
scan input was ``core.shift_forward.selected_values[71]``, beside the
junction, whose neighbours' wires were kept.

r17c. In full (97 min to the end of the first route). The first route's
passes: 52,693, 12,002, 10,009, 738, 180, 96, 89, 89, 28, 28, 28, 13 seven
times, 12, 12. All twelve lay at the same junction: shorts of ``q_v0`` and
``q_v1`` read-data nets with the rails' via stacks and a neighbour on M2
and M4, M3 and M5 spacings to the straps, two cut spacings (V3, V4) and a
``q_v1`` read-data wire at ``q_v1``'s corner. Thinner strips let more nets
turn at the junction instead of fewer, so ``55bf2bd`` restores 0.2 um.

r17d. Resumed from r17a's first route with the strips at 0.2 um again.
The route of the 106 nets stopped on the same scan input, retried with
its net's wires removed, and read 1,593, 927, 893, 829, 777, 773, 768,
768, 767, 767 and 739 violations after its passes; it was stopped 36 min
into the stage. Of the four tries only r17b ended in the stage's failure
path; the others were stopped by hand before it, so after r17d
``build/flow/a0/eco.failed`` was written again by hand, with the failure
path's own line, to match the database that goes on: r16's routed one.

What the run shows
------------------

The rip-up-and-reroute that the stage does after its first route does not
clear a crowded spot in a fully routed block: each attempt routed 100 to
230 nets into wiring that stayed in place, and the router's first pass over
them read about 700 to 1,800 violations. The ECO's first route, of every
net, ended with 6 to 10 violations at the junction in all three that ran
to their end (r16, r17a and r17c, with two strip heights), where the grid
puts the strap pair and its via stacks beside ``q_v1``'s pin edge. The
route stage's route of the
same database, before the ECO's 501 added and 1,038 resized cells, ended
with one violation there. The mend belongs to the floorplan: keep the M5
strap pairs away from the lower tier's pin edges. The pairs repeat every
5.4 um (read from r16's final DEF); of the tier's six pin edges, two have
one within 0.3 um, ``q_v1``'s west edge (0.1 um) and ``app_v0``'s east
edge (the pair ends at x = 18.912 um, the edge stands at 18.880), and the
other four are 1.3 to 3.9 um from one. That needs both revisions rebuilt
from the floorplan.

The stage keeps the corrected lookup, the pin-based rip-up, its retries and
the resume; they are what ran in r17b to r17d. B0's ECO route of r16 ended
with no violation, so none of that code runs on B0, and with the strips at
0.2 um the current ``flow/eco.tcl`` gives B0 the route of r16; that is read
from the code and the r16 log, and B0's ECO was not run again.

Port skew on A0, traced
-----------------------

Sign-off's port-skew check measures each port register against the mean
clock arrival of all registers of the clock (``at_mean_arrival`` in
sign-off's SDC helper). Read from the sink arrivals of r16's sign-off
run at SS, TT and FF and from the final netlist, with the port registers
found by the rule of ``flow/clock_report.tcl`` (flops that meet a port
through buffers and inverters alone; 1,107 of them, where sign-off counts
1,120), by a script that was not kept:

=======  =================  ===============  ==========================
corner   mean of all regs   port registers   over 46.85 ps
=======  =================  ===============  ==========================
SS       621.4 ps           585.8 ps mean    164: 162 early, 2 late
TT       461.8 ps           439.2 ps mean    2 (late)
FF       374.3 ps           358.2 ps mean    2 (late)
=======  =================  ===============  ==========================

At SS the early ones are two banks, ``unload.dec_tdata`` (81) and
``loader.hint_write_data`` (80), at 47 to 49 ps before the mean, within
about 2 ps of the window's edge; the port registers as a whole arrive 35.6
ps before the mean of all registers at SS, 22.6 at TT and 16.1 at FF. The
two late ones at every corner are ``write_data_pass.out_valid`` (+136.1 ps at SS, +137.8 at TT, +138.0 at FF)
and ``write_data_pass.stage_valid``. ``out_valid`` hangs on the tree net
``clknet_3_0_0_core_clk_regs`` itself; the tree stage's logs hold no move
of it (``cts_post`` moved one register, ``core.schedule.write_token[170]``),
so the tree builder left it on that net. The same net drives six leaves of
the ring node's ``registers.vic_llr`` (96 flops, not port registers by
that rule) at x
47 to 58 um, which arrive 88 to 131 ps after the mean at SS. Without
``out_valid`` the worst of the 1,107 would be ``stage_valid`` at about +73
ps on this database. The mend is in the tree stage: a register that hangs
on a tree net gets a leaf near it, as ``flow/clock_leaves.tcl`` gives far
leaves.

Next
----

- Floorplan: keep the M5 strap pairs off the macros' pin edges, then
  rebuild both revisions. With the grid's present offset four of the
  twelve pin edges (both tiers) stand within 0.3 um of a pair (``adec``'s
  east edge inside one), and no single offset of the grid keeps all twelve
  more than 0.45 um from a pair (computed from the macro places and the
  5.4 um pitch), so the macros' places would rather snap to the pitch,
  each pin edge midway between two pairs.
- Tree stage: give a register that hangs on a tree net a leaf
  (``write_data_pass.out_valid`` on both revisions), and bring the port
  registers' mean nearer the mean of all registers at SS, where 162 of
  them sit within 2 ps outside the window. Read from r16's final
  databases, 271 flops of A0 (135 of B0) sit more than 30 um from the
  driver of a clock net that also drives clock buffers; on A0, 197 of
  them hang on the trees below clock gates and 16 on ``ring_clk``'s.
  ``out_valid`` is the farthest (128 um on A0, 113 um on B0), so a rule by
  distance alone would move many flops that the checks do not flag.
- A0's ECO, final stage, sign-off and views on the rebuilt database.
