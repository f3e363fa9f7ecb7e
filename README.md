# Sungrebe-LDPC

Sungrebe is the soft-decision LDPC decoder of an SSD controller. It decodes a
pair of 1 KB codewords read from adjacent wordlines, the victim and the
aggressor programmed after it, with 32 layered min-sum lanes that alternate
between the two, and corrects the victim's channel values as the aggressor's
decisions settle. It is one flat block in ASAP7 at 1,067 MHz with 14
single-port SRAM macros, delivered as revision A0 and as revision B0, which
cedes a strip along the east edge. The block is one flat level, so no timing
across a hierarchy is needed.

![A0 routed, run r16: macros blue with their pin edges red, flops coloured by unit (decoder core orange, loader blue, unload green, ring node yellow, pass-through purple), other cells grey](doc/layout_a0.png)

![A0 signal wiring from the GDS of run r16: M4 blue, M5 red, M6 green, M7 orange, blended, so that the densest parts are dark](doc/layout_a0_routed.png)

![B0 routed, run r16, same colours: B0 cedes the strip along the east edge](doc/layout_b0.png)

## Status

The block is not signed off. Run r16
(`runs/020-tree-hold-margins-and-both-rebuilt.rst`) rebuilt both revisions
from synthesis with the RTL of commit `f117908` (the mended decoder
arithmetic of `b516345`; specification, Arithmetic) and the flow of commit
`1e301b0`, through detailed route, the ECO, the threshold-voltage round,
the final stage and the sign-off command under `make`, one stage at a time
and with no step by hand but one: A0's ECO was stopped in its second
route. `signoff/pending` lists every open item with its
figure and cause; a partial sign-off run on each revision with those rows
(slack, clocks, electrical, routing and lvs) found every miss under a row
and no row without a miss: lvs passed on both and routing on B0, and the
other items were open. What stands:

- A0, run r16: SIGNOFF FAIL, 23 checks passed, among them drc, lvs, grid,
  ir, rtl, equiv, gatesim, bench, mutants, crossings and power; failed:
  routing, slack, electrical; open: clocks. Its ECO's route of every net
  ended its 20 passes with violations at the junction of `q_v0`'s and
  `q_v1`'s pins on the die's south edge, so the flow passed the routed
  database on without the ECO's repairs and `build/flow/a0/eco.failed`
  makes `make signoff` fail for A0; the threshold-voltage round alone took
  setup from -384.6 to -313.9 ps. Run r17
  (`runs/021-a0-eco-junction.rst`) ran A0's ECO four more times with the
  flow of `30171ae` to `55bf2bd` (the nets of the last violations found by
  their stored names, the nets that end near them routed again, a resume
  after the first route, thinner keep-out strips), and none ended clean:
  the junction lies beside an M5 strap pair of the grid and its via
  stacks, 0.1 um west of `q_v1`'s pin edge. A0's database and figures are
  therefore r16's. Misses: setup -313.9 ps at SS (298 endpoints, the
  lane registers from `lane_control[5]`), -89.0 ps at TT, met at FF; hold
  -59.7 ps at every corner (`sr_tvalid` to `loader.state`), both modes;
  the detailed route's one violation, an M3 spacing at `q_v1`'s south edge
  that the ECO's keep-out strips exist for; clock slew 360.0 ps at TT (78
  pins); port skew 136.1 ps (193 of 1,120 port registers; run r14: 126.9
  ps, 639); 869 slew pins at SS and no capacitance pin. Run r14's A0
  database, built with the flow of `ee3ded0` and the RTL of that commit,
  was routed clean and read setup -131.4 ps at SS and hold -47.7 ps at FF
  (record 018). A0's own checks on r16's database pass: floorplan, layout,
  scan shift and the four-state check of its netlist.
- B0, run r16: the full sign-off run, made before B0's rows of
  `signoff/pending` were rewritten, gave SIGNOFF FAIL with 22 checks passed,
  among them drc, grid, ir (1.18% drop), rtl, equiv, gatesim, bench,
  mutants, crossings and power (132.6 mW); routing and lvs failed only on
  run r15's rows of shorts, under which nothing fails any more: the
  detailed route ended with two violations at the lower tier's south edge
  and the ECO's route of every net with none. Misses: setup -46.4 ps at SS
  (28 endpoints, 0.15 ns in all; five `q_v0` write-data pins from
  `loader.input_valid`, the rest by less than 5 ps), met at TT and FF; hold
  met at every corner in both modes; clock slew 230.7 ps at TT (43 pins);
  port skew 107.4 ps (142 of 1,120 port registers); 389 slew pins at SS
  and no capacitance pin. Its own checks on the same database pass:
  floorplan (47.66%, 16 scan chains of 819 to 820 flops, every supply pin
  connected), layout (SLVT 7.30%), scan shift through all 16 chains, and
  the four-state check on the netlist written from the routed database.
  B0's ECO was not run again with the flow of run r17: its first route
  ended with no violation in r16, and the changes of r17 act only after a
  first route that leaves violations (read from the code and r16's log).
- The tree stage repairs hold on the functional paths to 30 ps and on the
  shift paths, from a flop to its neighbour's scan input, to 10 ps. At
  30 ps everywhere, about 12,400 of each revision's 15,400 to 15,700 delay
  cells stood in front of scan inputs (run r14); run r16 has 8,142 on A0
  and 9,187 on B0, and its global routes ended with no overflow in 699 s
  (A0) and 176 s (B0) of routing.
- Placement limits fanout to 24 before its repair and connects the supply
  pins of the cells that it makes.
- The ECO stage repairs setup and hold on the extracted parasitics and then
  slew on the placement estimate, legalizes with the unchanged cells
  locked and routes every signal net again from its guides; the
  threshold-voltage round then swaps flavours on the ECO's extracted route
  with no cell moved. On B0 of run r16 the routed database read -192.3 ps
  at SS, the ECO's route -86.5 ps and the round -46.4 ps, which sign-off
  read.
- Hand-off views of both revisions' r16 databases are built (`make views
  REV=a0` and `REV=b0`, about three minutes each, into `build/views/REV`,
  not committed); A0's are of the database without the ECO's repairs. The
  pin lists `doc/pins_a0.csv` and `doc/pins_b0.csv` written from r16's
  databases equal the committed ones, and `make pin-compare` passes.
- Function: the reference model writes the vectors and the RTL matches it
  bit for bit. Sign-off's `bench` passes all twelve runs, among them the
  collapse run, which checks corrected codewords against the data sent and
  failed on the RTL before the mend; `coverage` passes, and `mutants` passes
  with 28 of 30 caught (the two survivors change nothing at the ports, as
  `tb/README.rst` explains). All three run in CI.
- RTL: the RTL of commit `63edd0c` was frozen. Since then `57f09be`
  registers the lane controls per group, two changes let sign-off's rtl
  check match the netlist's registers (record 013), `b516345` mends the
  arithmetic, and `9db3fc0` restates one term of the adjuster so that
  Icarus elaborates it, with the logic proved unchanged (record 018). Both
  revisions' layouts of run r16 are of the current RTL.
- Synthesis gives 82,571 cells at 32 lanes (sign-off's count of run r16),
  not the estimate of about 50,000; the specification gives the measured
  count and the reason.
- CI synthesizes, scan-inserts and places A0 from a clean clone, and
  `signoff run --early` and the floorplan check, with its scan-chain trace,
  supply pins and broken copies, pass on the placed database.
- Specification, interface, integration notes, floorplan derivation and the
  design review table are in `doc/`.

Open:

- Every row of `signoff/pending`.
- A0's ECO route: at the junction of `q_v0`'s and `q_v1`'s pins on the
  south edge (x 88.8 to 89.6 um, y 4.8 to 6.6 um) its route of every net
  ended with six to ten violations each time it ran to its end (runs r16
  and r17), and routing the nets near them again did not clear them
  (record 021). Two of the lower tier's six
  pin edges have an M5 strap pair of the grid within 0.3 um (`q_v1`'s
  west edge and `app_v0`'s east edge); keeping the pairs off those edges
  needs both revisions rebuilt from the floorplan.
- A0's port skew: `write_data_pass.out_valid` hangs on a tree net itself,
  about 128 um of wire from its driver (136.1 to 138.0 ps after the mean
  at every corner; on B0 the same register is the worst at FF), and at SS
  two banks, `unload.dec_tdata` and `loader.hint_write_data`, sit 47 to 49
  ps before the mean, as the port registers as a whole arrive 35.6 ps
  before the mean of all registers (record 021). Both are for the tree
  stage.
- Timing after routing: slew on long nets is not repaired on the
  extracted parasitics; clock leaf nets are routed on M2 and M3, where the
  tree assumed M5, because the global router gives the clock layers to
  non-leaf nets only; `write_data_pass.out_valid` is also the worst
  clock-slew pin of both revisions.
- B0's box beside the west window (x 0 to 20 um, y 110 to 135 um) is still
  78% full: the ring node's flops there take seven delay cells on each
  scan input and more on their data inputs, for the 250 ps of hold
  uncertainty of `ring_clk`. Run r15's detailed route stopped there with
  109 violations; run r16's routes converged with the same fill, so the
  fill is no longer known to stop a route, but it was not reduced.
- A clean `make signoff` of both revisions in one session: a detailed
  route or an ECO of either revision takes 38 to 41 GB at fourteen
  threads, so they run one after another, and run r16 took 6 h 18 min
  from synthesis to A0's sign-off run, with A0's ECO stopped.
- Release 1.0 is not made: it needs that clean run.
- A weakness of the arithmetic: the six-bit APP cannot hold a strong channel
  value and three messages, so a codeword that is right but has not yet
  converged can still be lost in later iterations. The rules of the
  specification (Arithmetic) make this rare, and `model/collapse_study.py`
  found no such loss in 150 jobs of each of its two kinds, but no proof
  covers every table. A converged codeword is frozen and cannot be lost.

## Targets and results

Sign-off's own figures from the routed databases of run r16
(`runs/020-tree-hold-margins-and-both-rebuilt.rst`) with extracted
parasitics (`runs/signoff.csv`), both rebuilt from synthesis with the
current RTL and the flow of commit `1e301b0`. A0's database has no ECO
repair, because its ECO's route ended with violations in runs r16 and r17
(record 021).

| target | specification | A0 measured (r16, no ECO repair) | B0 measured (r16) |
|---|---|---|---|
| core clock | 937 ps at SS, 0.63 V, 100 C | setup WNS -313.9 ps, 298 endpoints (SS); -89.0 ps (TT); met (FF); hold WNS -59.7 ps (SS), -59.2 ps (TT), -59.5 ps (FF), both modes | setup WNS -46.4 ps, 28 endpoints (SS); met (TT, FF); hold met at every corner, both modes |
| ring clock | 10 ns, asynchronous | met in both modes | met in both modes |
| throughput | iteration cycles x lanes at most 70,656 | 1,984 x 32 = 63,488 | the same |
| cells | ceiling 100,000, planned about 50,000 | 82,571 synthesized, 95,803 in the routed database | 82,571 synthesized, 97,573 in the routed database |
| SLVT share | at most 32% of cells | 9.59% (`make check-layout`, passed) | 7.30% (`make check-layout`, passed) |
| utilization | A0 43%, B0 48% | 42.70% at placement (`make check-floorplan-rev`, passed) | 47.66% at placement (passed) |
| aspect ratio | 1.4 tall to 1 wide (A0) | 1.399 (188.30 x 263.52 um core) | 178.09 x 263.52 um core |
| port registers | within 46.85 ps of the mean arrival | 193 of 1,120 over, worst 136.1 ps (SS) | 142 of 1,120 over, worst 107.4 ps (SS) |
| clock slew | at most 60 ps at TT | 360.0 ps at 78 pins | 230.7 ps at 43 pins |
| signal slew, load | 320 ps, Liberty's capacitance limits | 869 slew pins, no capacitance pin (SS) | 389 slew pins, no capacitance pin (SS) |
| signal layers | M1 to M7, M8 and M9 for power | wires on M2 to M7 (1.35 m), none on M1, M8, M9 | wires on M2 to M7 (1.33 m), none on M1, M8, M9 |
| static IR drop | under 3% per rail | 1.32% (9.3 mV) | 1.18% (8.3 mV) |
| power | no limit; measured on the workload | 132.9 mW | 132.6 mW |
| DRC, LVS | clean | DRC and LVS passed; routing failed (1 M3 spacing at `q_v1`'s south edge, left by the stopped ECO) | DRC, LVS and routing passed (no violation; the run's routing and lvs checks failed only on run r15's pending rows of shorts, since rewritten) |
| sign-off | SIGNOFF PASS at A0 and B0 | SIGNOFF FAIL, 23 checks passed | SIGNOFF FAIL, 22 checks passed, with run r15's pending rows |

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

CI (`.ci/run`) took 15 min 42 s (942 s, five of five stages passing) in a
clean clone of commit `1e301b0`, beside B0's final stage and sign-off run, and 20 min 21 s
in one of commit `ac0ca16` on a machine with no other runs. Its longest
path is synthesis (about 4 minutes), floorplan and placement (about 12
minutes at four threads) and the early sign-off checks (about 4 minutes);
the function checks run beside it (mutants about 4 minutes).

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
| `make synth floorplan place cts groute route eco eco-vt final REV=a0` | one stage of the flow; each stage keeps its database under `build/flow/REV` and is redone only when its inputs change; detailed route stops after 20 passes (`flow/stages/droute.mk`); `eco` repairs timing on the routed database (`flow/eco.tcl`; when its first route leaves violations it writes `5_4_eco-route_1.odb`, from which `ECO_RESUME_DB` and `ECO_RESUME_DRC` restart it) and, when it fails, passes the routed database on unchanged and leaves `build/flow/REV/eco.failed`, which fails `make signoff`; `eco-vt` swaps threshold voltages along the failing paths of the ECO's extracted route (`flow/eco_vt.tcl`) |
| `make views REV=a0` | hand-off views of a revision's final database into `build/views/REV`: GDS, abstract LEF, netlists, SPEF of each corner, SDC of each mode, a timing model for each mode and corner, each in an OpenROAD session of its own (`flow/views.mk`, `doc/integration.rst`) |
| `make pins REV=a0`, `make pin-compare` | the pin list `doc/pins_REV.csv` from the final database, and the comparison of A0's and B0's lists; `make pin-compare-test` shows that it rejects bad lists |
| `make picture REV=a0` | redraws `doc/layout_REV.png` from the routed database and `doc/layout_REV_routed.png` from its GDS |
| `make congestion-picture REV=a0` | draws where the global router overflowed in its rounds (`doc/congestion_REV.png`) and lists the most congested columns |

The test command is `make -j 3 --output-sync=target ci`, which `.ci/run`
calls.
