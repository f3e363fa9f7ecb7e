# Sungrebe-LDPC

Sungrebe is the soft-decision LDPC decoder of an SSD controller. It decodes a
pair of 1 KB codewords read from adjacent wordlines, the victim and the
aggressor programmed after it, with 32 layered min-sum lanes that alternate
between the two, and corrects the victim's channel values as the aggressor's
decisions settle. It is one flat block in ASAP7 at 1,067 MHz with 14
single-port SRAM macros, delivered as revision A0 and as revision B0, which
cedes a strip along the east edge. The block is one flat level, so no timing
across a hierarchy is needed.

![A0 routed, run r1: macros blue with their pin edges red, flops coloured by unit (decoder core orange, loader blue, unload green, ring node yellow, pass-through purple), other cells grey](doc/layout_a0.png)

![A0 signal wiring from the GDS of run r1: M4 blue, M5 red, M6 green, M7 orange, blended, so that the densest parts are dark](doc/layout_a0_routed.png)

## Status

The block is not signed off. The earlier design (run r1) was routed to GDS
from committed files and the sign-off command was run on it in full; its
verdict is SIGNOFF FAIL, and every failing item is a row of
`signoff/pending`. The reworked design reached detailed route on A0 in run
r8 (`runs/012-a0-b0-hold-at-the-tree.rst`, flow of commit `505778b`); B0 has
not yet passed global route. What stands, as of the commit that last
changed `runs/012-a0-b0-hold-at-the-tree.rst`:

- Run r8 repairs hold at the tree to 30 ps, adds no delay cells at global
  route, and routes the repaired netlist again in full
  (`flow/groute_final.tcl`). A0 then ended global route with no overflow,
  setup -230.4 ps over 205 endpoints and 557 hold endpoints (worst
  -136.7 ps) on global-route parasitics, at 107,001 cells, against -591.4 ps
  (r6) and -418.5 ps (r7) with delay cells added at global route. Its
  detailed route ended with no violation (8 passes, 2 h 41 min, 41.6 GB),
  and the sign-off command run in full on it gave SIGNOFF FAIL: 22 checks
  passed (DRC and LVS among them); setup -339.2 ps (376 endpoints), hold
  -110.5 ps (FF, 419), slew, port skew, one gated leaf's clock slew, IR
  drop 3.009% and 20 registers whose next state differs from the RTL are
  open (record 012; `runs/signoff.csv`). `signoff/pending` still holds r1's
  rows, and the ECO stage has not finished on A0. B0's first global route in r8 did not converge: the west half of
  the north pass-through strip was about 96% full of stage 1 flops and the
  tree's delay cells on the `wd_in` inputs. The floorplan now spreads the
  pass-through flops over the whole strip; B0 is being rebuilt with it.
- Since run r1 the RTL, the floorplan and the flow have changed to remove
  the causes that r1 showed (commits `57f09be` to `71dd3bf`): each group of
  eight lanes registers its own copy of the sequencer's controls, no inferred
  clock gate sits under the lane write gate, the outline is fixed (A0 and B0
  of equal height), the Q buffers face each other beside the lanes, the
  lower channels are blocked for logic, and the flow repairs on global-route
  parasitics. This design has been through global route on A0 (run r2) and
  through the clock tree on B0 (run r3), both placed at 43.29% and 48.31%
  with the floorplan check passing (`runs/009-a0-b0-reworked-floorplan.rst`).
  It has not been routed yet, so the r1 figures below describe the earlier
  design.
- Synthesis gives 82,934 cells at 32 lanes (run r2), not the estimate of
  about 50,000; the specification gives the measured count and the reason.

- Specification, interface, integration notes, floorplan derivation and the
  design review table are in `doc/`.
- The reference model writes the vectors, and the RTL matches it bit for bit:
  sign-off's `bench` passes all runs, `coverage` passes (100% of lines,
  99.7% of branches), and `mutants` catches 28 of 30 (the two survivors
  change nothing at the ports, as `tb/README.rst` explains). All three run in
  CI.
- RTL freeze: the RTL of commit `63edd0c` is frozen. Later RTL changes need a
  reason from a report, a review or a failing test. Since then, `57f09be`
  registers the lane controls per group (r1's worst control paths) and
  removes the gates stacked under the lane write gate (r1's clock skew), and
  a later commit restates one check-memory select so that Icarus elaborates
  it, with the logic unchanged.
- Revision A0 is synthesized, scan-inserted (16 chains of 813 and 814 flops,
  two lockup latches) and placed from a clean clone by the CI script, and
  `signoff run --early` and the floorplan check pass on the placed database.
- A0 has a clock tree built from the data flow: the SRAM clock pins are hung
  on the register tree 51 ps ahead of the flops' mean arrival, and the clock
  drivers of port register banks move to earlier taps (runs 006 and 007).
- A0 is routed (run r1, `runs/008-a0-first-signoff.rst`): the detailed
  router left 2 M4 spacing errors at two SRAM pins after 20 passes, in
  2 h 29 min at fourteen threads; the GDS is written by the final stage.
- The full sign-off run of A0 (run r1) passes 24 checks, among them DRC,
  LVS, equivalence, gate-level simulation, crossings, power (130.8 mW on the
  workload) and IR drop (1.07%), and fails routing (the 2 M4 errors), slack,
  clocks and electrical; `runs/signoff.csv` holds its figures. Run again
  with `signoff/pending` in place, those four checks are open, with every
  failing item on the list.
- On the routed A0 database the scan shift simulation passes all 16 chains
  (`tests/scan/README.rst`), the layout check passes, and the four-state
  reset check in Icarus passes 9 of 9 (`tests/four_state/README.rst`).
- Revision B0 is placed and global routed before the clock tree with no
  overflow, which proves the channel widths, and its floorplan check against
  A0, which includes the pin comparison, passes (run g1).

Open (rows of `signoff/pending`, figures of run r1):

- Setup: -270.9 ps over 1,257 endpoints at the slow corner with extracted
  parasitics, against -39.7 ps with placement estimates after the tree. The
  worst nets run about three times their Manhattan length on M5 and M6 over
  the macro rows, and the gated capture branches arrive up to 141 ps before
  the ungated launch registers.
- Hold: -143.0 ps (func, fast corner) on scan inputs behind clock gates, and
  -363.3 ps in shift mode on the core-to-ring crossings, which shift mode
  times with the ring clock's 250 ps hold uncertainty while the flow repairs
  with the func constraints only; removal of ring_rst_n in shift mode misses
  by 281.5 ps.
- Slew over 320 ps at 842 pins on the same long nets, one pin 0.3 fF over
  its capacitance limit, clock slew over 60 ps at 67 pins at the typical
  corner, one port register 59.8 ps from the mean arrival against 46.85,
  and 14 scan_in ports without a buffer.
- No repair has run on extracted parasitics: an ECO stage on the routed
  database did not work in this OpenROAD build (record 008 lists where it
  stopped), so it is not in the flow.
- Detailed route and GDS of B0.
- On the reworked design (run r2, A0 at global route): setup -82.4 ps over
  50 endpoints and hold -36.8 ps over 14 with no overflow, but 12,380 hold
  cells (12% of the instances), whose chains mostly end at scan inputs that
  the stitch joins across clock branches; the Q buffers' read data runs up
  to 3.7 times its span out of the middle channel. Stitching the chains one
  clock branch after another (run r4, `runs/010-a0-stitch-by-branch.rst`)
  took the hops between branches from 6,095 to 79 and the hold cells after
  the tree from 10,755 to 4,482 (4.9% of the instances).
- Global route of the reworked design does not yet end in a database that
  can go to detailed route (runs r5 and r6,
  `runs/011-a0-b0-groute-stall.rst`): its first route needs 24 rounds of
  overflow repair on A0 (16 on B0), with the overflow at the south end of
  the channel between the Q stacks, along that channel and in the north
  pass-through strip; hold repair on global-route parasitics takes 40 to 50
  minutes for 2,026 (A0) and 2,830 (B0) endpoints, most of which trace to
  clock leaves whose wires grow on global-route parasitics (one leaf of 17
  flops 49 um across: 143 ps); and the incremental route after it either
  runs on for over an hour (no round limit, r5) or, capped at 5 rounds,
  ends in minutes (r6). Either way setup is lost at the pass-through's
  stage 1 flops (-1,462.9 ps after the hold step, -591.4 ps at the end of
  the stage in r6): hold repair puts delay cells on their 288 inputs, whose
  clock arrives late on global-route parasitics, and the full north strip
  leaves them no room, so they are placed far away. Compact clock leaves on M5 to M7
  (run r7) cut the first route to 17 rounds and the clock pins with over
  40 ps of wire from 455 to 252, but left the hold endpoints at about 1,170.
  A probe of detailed route on r6's database ended its first pass with
  46,546 violations after 48 minutes at twelve threads, in up to 35.2 GB,
  and was stopped. The reworked design has therefore not been
  detailed-routed to the end, the ECO stage
  (`flow/eco.tcl`) has not yet run, and no sign-off run exists of it; the
  figures of r1 below describe the earlier design.
- A weakness found while building the parity run: a codeword that converges
  but keeps one unsatisfied check row can fall apart in the next iterations
  (one wrong bit at frame 20, about 8,300 by frame 37 in the model with steep
  tables), which the clamp of the minima at 15 does not prevent. The parity
  run uses an iteration limit of 1 for that reason.

## Targets and results

Figures of runs p3, c1 and r1 (A0) and g1 (B0), RTL of commit `63edd0c`,
unless the row says otherwise. Figures of r1 are sign-off's, from the routed
A0 database with extracted parasitics; earlier timing has estimated
parasitics, so it is a trend, not a sign-off figure.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 937 ps at SS, 0.63 V, 100 C | setup WNS -270.9 ps, 1,257 endpoints (SS); -70.1 ps (TT); +50.9 ps (FF); hold WNS -143.0 ps (func FF), -363.3 ps (shift SS) | r1 |
| ring clock | 10 ns, asynchronous | ring paths met in func; ring_rst_n removal -281.5 ps in shift mode | r1 |
| throughput | iteration cycles x lanes at most 70,656 | 1,984 x 32 = 63,488 | sign-off bench, workload run |
| cells | ceiling 100,000, planned about 50,000 | 82,356 synthesized, 84,471 placed, 97,315 in the routed database, fill not counted | r1 |
| SLVT share | at most 32% of cells | 7.27% routed | r1, `make check-layout` |
| utilization, A0 | 43% | 43.00% at floorplan | p3, floorplan check |
| aspect ratio | 1.4 tall to 1 wide | 1.399 (188.30 x 263.52 um core) | p3 |
| utilization, B0 | 48% | 47.99% at floorplan, strip of 10.2 um; global route overflow 0 | g1, floorplan check |
| SRAM clock | about 50 ps ahead of the flops' mean arrival | 51 ps (574.8 to 626.2 ps against a mean of 647 ps) | c1 |
| port registers | within 47 ps of the mean arrival | 1 of 1,120 over: 59.8 ps (SS) from a mean of 601.2 ps | r1 |
| signal layers | M1 to M7, M8 and M9 for power | signal wires on M2 to M7 (1.34 m), supply pins on M9 | r1, `make check-layout` |
| static IR drop | under 3% per rail | 1.07% (7.5 mV) | r1 |
| power | no limit; measured on the workload | 130.8 mW, 88.0 mW of it in the macros | r1 |
| DRC, LVS | clean | sign-off's DRC 0 and LVS passed; routing check: 2 M4 spacing errors at SRAM pins | r1 |
| sign-off | SIGNOFF PASS at A0 and B0 | A0: SIGNOFF FAIL, 24 checks passed, routing, slack, clocks and electrical failed (all listed in `signoff/pending`); B0 not routed | r1 |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, floorplan, design review, base matrix |
| `model/` | Python reference model, base matrix construction, vector generator |
| `rtl/` | SystemVerilog RTL, one module per file (top `sungrebe`) |
| `macros/` | behavioural models of the four fakeram macros |
| `tb/` | self-checking testbench |
| `tests/cases/` | vectors written by the model |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's Tcl hooks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | table of runs and a record of each run that decided something |

CI (`.ci/run`) took 20 min 21 s in a clean clone of commit `ac0ca16`
(1,221 s, all five stages passing) on a machine with no other runs. Its
longest path is synthesis (about 3.5 minutes), floorplan and placement
(about 11 minutes in run r2) and the early sign-off checks (about 4
minutes); the function checks run beside it (mutants 232 s). The earlier
figure of 40 minutes (commit `7fcfe6c`) was measured while flow runs shared
the machine, and its placement stage took twice as long; the share of each
cause in that difference was not measured.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
read_slang, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator 5, Icarus Verilog, Python 3 with numpy, KLayout's Python module
(`$PYTHON_EXE`, for the GDS picture), and GNU make. Nothing of the
kit or of the flow is copied into the repository.

## Commands

| command | what it does |
|---|---|
| `make -j 3 --output-sync=target ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check, the flow through placement for A0, `signoff run --early` on the placed database and the floorplan check |
| `make signoff` | rebuilds both revisions to GDS, then runs the sign-off command, the floorplan and layout checks, the scan shift simulation and the four-state check; stage times go to `build/stage_times_REV.txt` |
| `make check-layout` | SLVT share, signal layers and supply pins of a database (`flow/check_layout.tcl`) |
| `make scan-shift` | scan shift through all 16 chains of a database in Icarus (`tests/scan/`) |
| `make power-sources REV=a0` | rewrites the feed points of `signoff/sungrebe_REV.toml` from the floorplan |
| `make four-state` | the four-state reset check in Icarus (`tests/four_state/`) |
| `make cases` | rewrites `tests/cases` from the model |
| `make synth floorplan place cts groute route eco final REV=a0` | one stage of the flow; each stage keeps its database under `build/flow/REV` and is redone only when its inputs change; detailed route stops after 20 passes (`flow/stages/droute.mk`); `eco` repairs timing on the routed database (`flow/eco.tcl`) and, when it fails, passes the routed database on unchanged and leaves `build/flow/REV/eco.failed`, which fails `make signoff` |
| `make picture REV=a0` | redraws `doc/layout_REV.png` from the routed database and `doc/layout_REV_routed.png` from its GDS |
| `make congestion-picture REV=a0` | draws where the global router overflowed in its rounds (`doc/congestion_REV.png`) and lists the most congested columns |

The test command is `make -j 3 --output-sync=target ci`, which `.ci/run`
calls.
