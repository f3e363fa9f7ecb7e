# Sungrebe-LDPC

Sungrebe is the soft-decision LDPC decoder of an SSD controller. It decodes a
pair of 1 KB codewords read from adjacent wordlines, the victim and the
aggressor programmed after it, with 32 layered min-sum lanes that alternate
between the two, and corrects the victim's channel values as the aggressor's
decisions settle. It is one flat block in ASAP7 at 1,067 MHz with 14
single-port SRAM macros, delivered as revision A0 and as revision B0, which
cedes a strip along the east edge. The block is one flat level, so no timing
across a hierarchy is needed.

![A0 routed, run r13: macros blue with their pin edges red, flops coloured by unit (decoder core orange, loader blue, unload green, ring node yellow, pass-through purple), other cells grey](doc/layout_a0.png)

![A0 signal wiring from the GDS of run r13: M4 blue, M5 red, M6 green, M7 orange, blended, so that the densest parts are dark](doc/layout_a0_routed.png)

![B0 routed, run r13, same colours: B0 cedes the strip along the east edge](doc/layout_b0.png)

## Status

The block is not signed off. The latest sign-off runs are those of run r13
(`runs/017-b0-eco-and-spef-repair.rst`): each revision's route of run r11
through the ECO stage, the threshold-voltage round and the final stage under
`make`, A0 at commit `9bf7872` (setup and hold repaired on the extracted
parasitics) and B0 at commit `6206693` (the ECO before that change).
`signoff/pending` lists every failing item with its figure and cause; a
partial sign-off run on A0 found each of its rows failing as written. What
stands, as of commit `f50b3b9`:

- A0, run r13: SIGNOFF FAIL, 22 checks passed, among them drc, lvs,
  routing (no violation), grid, ir (1.07% drop), rtl, equiv, gatesim,
  crossings and power (136.0 mW); rtl and ir failed only on stale pending
  rows of its work folder. Misses: setup -258.5 ps at SS (397 endpoints,
  17.3 ns in all; r12: -256.0 ps, 423, 15.64 ns), -73.5 ps at TT (7), -9.1
  ps at FF (1); hold -63.1 ps at FF (25 endpoints, lanes 9, 11, 24, 25 and
  27 among them) and -14.7 ps at TT (2); 1,140 slew and 2 capacitance pins
  at SS (r12: 32); clock slew 364.1 ps at TT (335 pins); port skew 100.8 ps
  (33 of 1,120 port registers). Its own checks pass on the same database:
  floorplan (42.63%), layout (SLVT 9.23%), scan shift through all 16 chains
  and the four-state check. This database comes from the scripts alone; r12's
  had rested on two steps run by hand.
- B0, run r13 (`runs/017-b0-eco-and-spef-repair.rst`): its route of run
  r11 through the ECO stage, the threshold-voltage round and the final stage
  under `make` at commit `6206693`. SIGNOFF FAIL, 21 checks passed, among
  them drc, lvs, rtl, equiv and gatesim; routing (no violation), grid and ir
  (1.25% drop) failed only on stale pending rows, since removed. Misses:
  setup -405.5 ps at SS (162 endpoints; r12: -592.9), -119.8 ps at TT, met
  at FF; hold -7.4 ps at FF (2 endpoints); shift-mode hold now met; pulse
  width, clock slew (477.9 ps) and port skew (136.5 ps) at the
  pass-through's `out_valid`; 1,356 slew and 31 capacitance pins. Its own
  checks pass on the same database: layout (SLVT 7.08%), scan shift through
  all 16 chains and the four-state check.
- The ECO stage times `scan_in` as shift mode does, keeps wires out of a
  band under the lower tier's macros, leaves out the padding that had pushed
  resized cells out of full rows, routes again the nets of a few violations
  left over its input's, and (from `9bf7872`) repairs setup and hold on the
  extracted parasitics before `repair_design` makes its estimate: on A0 the
  ECO's own route then read -287.1 ps at SS, against -510.8 ps when the
  repair had timed the placement estimate. The estimate reads a median of
  half the extracted slew on long nets, so `repair_design` still misses most
  slew violations.
- The threshold-voltage round (`make eco-vt`) extracts the ECO's route and
  swaps flavours only, with no cell moved and no wire touched: on A0 it took
  -287.1 to -258.5 ps, and sign-off read the same -258.5 ps.
- Hand-off views of both r13 databases are built (`make views-files`, about
  7 minutes a revision, into `build/views/REV`, not committed); the pin lists
  `doc/pins_a0.csv` and `doc/pins_b0.csv` are written from the same
  databases and `make pin-compare` passes on them.
- Function: the reference model writes the vectors and the RTL matches it
  bit for bit: sign-off's `bench` passes all runs, `coverage` passes, and
  `mutants` passes (two survivors that change nothing at the ports, as
  `tb/README.rst` explains). All three run in CI.
- RTL freeze: the RTL of commit `63edd0c` is frozen. Since then `57f09be`
  registers the lane controls per group and removes the gates stacked under
  the lane write gate, a later commit restates one check-memory select so
  that Icarus elaborates it, with the logic unchanged, and two changes let
  sign-off's rtl check match the netlist's registers (record 013); the
  rtl check's register comparison passes on both revisions in runs r12 and
  r13.
- Synthesis gives 81,787 cells at 32 lanes (sign-off's count of runs r12 and r13),
  not the estimate of about 50,000; the specification gives the measured
  count and the reason.
- CI synthesizes, scan-inserts and places A0 from a clean clone, and
  `signoff run --early` and the floorplan check pass on the placed database.
- Specification, interface, integration notes, floorplan derivation and the
  design review table are in `doc/`.

Open:

- Every row of `signoff/pending`.
- B0's ECO has not been run with the repair on the extracted parasitics.
- Timing after routing: the `wd_in` hold cells of the tree stage stand far
  from their pins in the full north strip; slew on long nets is not repaired
  on the extracted parasitics; the lane paths that fail both setup and fast
  hold launch and capture on different gated branches; the leaf net of the
  worst clock pin is routed on M2 and M3, where the tree builder assumed M5,
  and reads 346 ps of slew against 58 on the tree's estimate (record 017); the port banks did not hold once
  routed. These need the tree stage of both revisions built again.
- A clean `make signoff` of both revisions within one session: a detailed
  route or an ECO of either revision takes 40 to 44 GB and over an hour at
  fourteen threads, so none run side by side on this machine, and one
  revision's route, ECO and sign-off take about four hours.
- Release 1.0 is not made: it needs that clean run.
- A weakness of the arithmetic: the six-bit APP cannot hold a strong channel
  value and three messages, so a codeword that is right but has not yet
  converged can still be lost in later iterations. The rules of the
  specification (Arithmetic) make this rare, and `model/collapse_study.py`
  found no such loss in 150 jobs of each of its two kinds, but no proof
  covers every table. A converged codeword is frozen and cannot be lost.

## Targets and results

Sign-off's own figures from the routed databases with extracted parasitics,
run r13 (`runs/017-b0-eco-and-spef-repair.rst`, `runs/signoff.csv`): A0
through the ECO and threshold-voltage round of commit `9bf7872`, B0 through
those of commit `6206693`, each from its route of run r11.

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| core clock | 937 ps at SS, 0.63 V, 100 C | setup WNS -258.5 ps, 397 endpoints (SS); -73.5 ps (TT); -9.1 ps (FF); hold WNS -63.1 ps (FF), -14.7 ps (TT), both modes | setup WNS -405.5 ps, 162 endpoints (SS); -119.8 ps (TT); met (FF); hold WNS -7.4 ps (FF), both modes |
| ring clock | 10 ns, asynchronous | met in both modes | met in both modes |
| throughput | iteration cycles x lanes at most 70,656 | 1,984 x 32 = 63,488 | the same |
| cells | ceiling 100,000, planned about 50,000 | 81,787 synthesized, 102,670 placed | 81,787 synthesized, 101,860 placed |
| SLVT share | at most 32% of cells | 9.23% (`make check-layout`, passed) | 7.08% (`make check-layout`, passed) |
| utilization | A0 43%, B0 48% | 42.63% at placement (`make check-floorplan-rev`, passed) | 47.57% (r10's placed database) |
| aspect ratio | 1.4 tall to 1 wide (A0) | 1.399 (188.30 x 263.52 um core) | 178.09 x 263.52 um core |
| port registers | within 46.85 ps of the mean arrival | 33 of 1,120 over, worst 100.8 ps (SS) | 526 of 1,120 over, worst 136.5 ps (SS) |
| clock slew | at most 60 ps at TT | 364.1 ps at 335 pins | 477.9 ps at 21 pins |
| signal slew, load | 320 ps, Liberty's capacitance limits | 1,140 slew pins, 2 capacitance pins (SS) | 1,356 slew pins, 31 capacitance pins (SS) |
| signal layers | M1 to M7, M8 and M9 for power | wires on M2 to M7 (1.50 m), none on M1, M8, M9 | wires on M2 to M7 (1.41 m), none on M1, M8, M9 |
| static IR drop | under 3% per rail | 1.07% | 1.25% (8.7 mV) |
| power | no limit; measured on the workload | 136.0 mW | 134.3 mW |
| DRC, LVS | clean | DRC, LVS and routing passed | DRC, LVS and routing passed |
| sign-off | SIGNOFF PASS at A0 and B0 | SIGNOFF FAIL, 22 checks passed | SIGNOFF FAIL, 21 checks passed |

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

CI (`.ci/run`) took 20 min 19 s in a clean clone of commit `f50b3b9` (five of
five stages passing, with no flow run beside it), 18 min 53 s in one of commit `a7efd84`, 16 min 29 s in one of commit `2288c80` (five of
five stages passing, beside B0's final stage and sign-off), 20 min 15 s in a clean clone of commit `755c224` and
24 min 49 s in one of commit `ca550fc` (run r10, each while two global
routes ran on the machine; placement alone took 13 minutes at four threads in
the build of that run). It took 20 min 21 s in a clean clone of commit `ac0ca16`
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
| `make -j 3 --output-sync=target ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check of the RTL, the flow through placement for A0, `signoff run --early` on the placed database and the floorplan check, which also traces the 16 scan chains and checks every supply pin, and then runs on three broken copies of the database (`make check-floorplan-broken`) |
| `make signoff` | rebuilds both revisions to GDS, then runs the sign-off command, the floorplan and layout checks, the scan shift simulation and the four-state check on each revision's netlist; stage times go to `build/stage_times_REV.txt` |
| `make check-layout` | SLVT share, signal layers and supply pins of a database (`flow/check_layout.tcl`) |
| `make scan-shift` | scan shift through all 16 chains of a database in Icarus (`tests/scan/`) |
| `make power-sources REV=a0` | rewrites the feed points of `signoff/sungrebe_REV.toml` from the floorplan |
| `make four-state` | the four-state reset check of the RTL in Icarus (`tests/four_state/`); `make four-state-netlist ODB=...` runs it on the netlist of a database, and `make four-state-broken` shows it failing with one flop's reset cut |
| `python3 model/collapse_study.py` | counts, over random jobs, victims that the model loses after they were right (specification, Arithmetic) |
| `make cases` | rewrites `tests/cases` from the model |
| `make synth floorplan place cts groute route eco eco-vt final REV=a0` | one stage of the flow; each stage keeps its database under `build/flow/REV` and is redone only when its inputs change; detailed route stops after 20 passes (`flow/stages/droute.mk`); `eco` repairs timing on the routed database (`flow/eco.tcl`) and, when it fails, passes the routed database on unchanged and leaves `build/flow/REV/eco.failed`, which fails `make signoff`; `eco-vt` swaps threshold voltages along the failing paths of the ECO's extracted route (`flow/eco_vt.tcl`) |
| `make views REV=a0` | hand-off views of a revision's final database into `build/views/REV`: GDS, abstract LEF, netlists, SPEF of each corner, SDC of each mode, a timing model for each mode and corner, each in an OpenROAD session of its own (`flow/views.mk`, `doc/integration.rst`) |
| `make pins REV=a0`, `make pin-compare` | the pin list `doc/pins_REV.csv` from the final database, and the comparison of A0's and B0's lists; `make pin-compare-test` shows that it rejects bad lists |
| `make picture REV=a0` | redraws `doc/layout_REV.png` from the routed database and `doc/layout_REV_routed.png` from its GDS |
| `make congestion-picture REV=a0` | draws where the global router overflowed in its rounds (`doc/congestion_REV.png`) and lists the most congested columns |

The test command is `make -j 3 --output-sync=target ci`, which `.ci/run`
calls.
