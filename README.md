# Sungrebe-LDPC

Sungrebe is the soft-decision LDPC decoder of an SSD controller. It decodes a
pair of 1 KB codewords read from adjacent wordlines, the victim and the
aggressor programmed after it, with 32 layered min-sum lanes that alternate
between the two, and corrects the victim's channel values as the aggressor's
decisions settle. It is one flat block in ASAP7 at 1,067 MHz with 14
single-port SRAM macros, delivered as revision A0 and as revision B0, which
cedes a strip along the east edge. The block is one flat level, so no timing
across a hierarchy is needed.

![A0 routed, run r12: macros blue with their pin edges red, flops coloured by unit (decoder core orange, loader blue, unload green, ring node yellow, pass-through purple), other cells grey](doc/layout_a0.png)

![A0 signal wiring from the GDS of run r12: M4 blue, M5 red, M6 green, M7 orange, blended, so that the densest parts are dark](doc/layout_a0_routed.png)

![B0 routed, run r12, same colours: B0 cedes the strip along the east edge](doc/layout_b0.png)

## Status

The block is not signed off. The latest sign-off runs are those of run r12
(`runs/016-eco-displacement-and-vt-round.rst`): A0 from its routed
database of run r11 through the ECO stage of commit `b8bb05c` and the
threshold-voltage round of commit `b5bce39`, and B0 from its ECO result of
run r11 (ECO of commit `2288c80`) through the same threshold-voltage round.
`signoff/pending` lists every failing item with its figure and cause. What
stands, as of the commit that last changed that record:

- A0, run r12: SIGNOFF FAIL, 22 checks passed, among them drc, lvs,
  routing (no violation), grid, ir (1.15% drop), rtl, equiv, gatesim,
  crossings and power (135.8 mW). Its remaining failures are four stale
  pending rows, since removed, and these misses: setup -256.0 ps at SS
  (423 endpoints), -65.0 ps at TT (8), -15.0 ps at FF (1), one output at
  -1.2 ps; hold -41.8 ps at FF (16 endpoints in lane 11) and -0.5 ps at SS
  (1); 1,190 slew and 32 capacitance pins at SS; clock slew 364.1 ps at TT
  (337 pins); port skew 100.5 ps (20 of 1,120 port registers). Its own
  checks pass on the same databases: floorplan (42.63%), layout (SLVT
  9.19%) and scan shift through all 16 chains.
- B0, run r12: SIGNOFF FAIL, 21 checks passed, among them drc, lvs, rtl,
  equiv, gatesim, grid (the 298 unpowered cells of r11 now connected) and
  ir (1.25% drop). Misses: setup -592.9 ps at SS (264 endpoints, -999.8 in
  r11), -273.7 ps at TT, -179.9 ps at FF; hold -9.0 ps at FF and -88.8 ps in
  shift (the `scan_in` paths, since B0's ECO predates that fix); pulse
  width, clock slew (472.8 ps) and port skew (134.6 ps) at the pass-through's
  `out_valid`; 1,359 slew and 22 capacitance pins; the one M3 spacing at
  `q_v1`. Its layout check (SLVT 7.39%) and scan shift through all 16
  chains pass on the same database.
- The ECO stage now times `scan_in` as shift mode does (A0's shift-mode hold
  at SS went from -156.1 ps in r8, on scan_in paths, to -0.5 ps), keeps wires out of a band under the
  lower tier's macros, leaves out the padding that had pushed resized cells
  up to 58 um out of full rows (A0's setup on the ECO's route then read
  -510.8 ps against -942.6), and routes again the nets of a few violations
  left over its input's. Its repair is still judged on the first route's
  wires, which the ECO then routes again.
- The threshold-voltage round (`make eco-vt`) extracts the ECO's route and
  swaps flavours only, with no cell moved and no wire touched: on A0 it
  took slow setup from -510.8 to -256.0 ps, and sign-off read the same
  -256.0 ps on the same database.
- Function: the reference model writes the vectors and the RTL matches it
  bit for bit: sign-off's `bench` passes all runs, `coverage` passes, and
  `mutants` passes (two survivors that change nothing at the ports, as
  `tb/README.rst` explains). All three run in CI.
- RTL freeze: the RTL of commit `63edd0c` is frozen. Since then `57f09be`
  registers the lane controls per group and removes the gates stacked under
  the lane write gate, a later commit restates one check-memory select so
  that Icarus elaborates it, with the logic unchanged, and two changes let
  sign-off's rtl check match the netlist's registers (record 013); the
  rtl check's register comparison passes on both revisions in run r12.
- Synthesis gives 81,787 cells at 32 lanes (sign-off's count of run r12),
  not the estimate of about 50,000; the specification gives the measured
  count and the reason.
- CI synthesizes, scan-inserts and places A0 from a clean clone, and
  `signoff run --early` and the floorplan check pass on the placed database.
- Pin lists: `doc/pins_a0.csv` from r8's routed A0 and `doc/pins_b0.csv`
  from r11's routed B0 (no later stage moves a pin); `make pin-compare`
  passes on them.
- Specification, interface, integration notes, floorplan derivation and the
  design review table are in `doc/`.

Open:

- Every row of `signoff/pending`.
- A0's routed database of r12 rests on two steps run by hand on the ECO's
  database: the keep-out strips of its first attempt removed (the script
  now draws them on M1 to M3 only) and the three shorts of its second
  attempt routed again (the script now does that itself). `make` from a
  clean checkout has not yet run the present ECO script.
- B0's ECO has not been run with the fixes of run r12.
- Timing after routing: the ECO's repair still sees the first route's
  wires; the `wd_in` hold cells stand far from their pins in the full north
  strip; slew on long nets is not seen before extraction; the port banks
  and clock slew of the tree did not hold once routed.
- A clean `make signoff` of both revisions within one session: a detailed
  route or an ECO of either revision takes 40 to 44 GB and over an hour at
  fourteen threads, so none run side by side on this machine.
- The hand-off views have scripts (`flow/views.mk`) but no run on final
  databases of both revisions; release 1.0 is not made.
- A weakness found while building the parity run: a codeword that converges
  but keeps one unsatisfied check row can fall apart in the next iterations
  (one wrong bit at frame 20, about 8,300 by frame 37 in the model with steep
  tables), which the clamp of the minima at 15 does not prevent. The parity
  run uses an iteration limit of 1 for that reason.

## Targets and results

Sign-off's own figures from the routed databases with extracted parasitics,
run r12 (`runs/016-eco-displacement-and-vt-round.rst`, `runs/signoff.csv`):
A0 with the ECO of commit `b8bb05c` and the threshold-voltage round of
commit `b5bce39`, B0 with the ECO of commit `2288c80` and the same round.

| target | specification | A0 measured | B0 measured |
|---|---|---|---|
| core clock | 937 ps at SS, 0.63 V, 100 C | setup WNS -256.0 ps, 423 endpoints (SS); -65.0 ps (TT); -15.0 ps (FF); hold WNS -41.8 ps (func FF), -0.5 ps (shift SS) | setup WNS -592.9 ps, 264 endpoints (SS); -273.7 ps (TT); -179.9 ps (FF); hold WNS -9.0 ps (func FF), -88.8 ps (shift SS) |
| ring clock | 10 ns, asynchronous | met in both modes | met in both modes |
| throughput | iteration cycles x lanes at most 70,656 | 1,984 x 32 = 63,488 | the same |
| cells | ceiling 100,000, planned about 50,000 | 81,787 synthesized, 102,690 placed | 81,787 synthesized, 101,845 placed |
| SLVT share | at most 32% of cells | 9.19% (`make check-layout`, passed) | 7.39% (`make check-layout`, passed) |
| utilization | A0 43%, B0 48% | 42.63% at placement (`make check-floorplan-rev`, passed) | 47.57% (r10's placed database) |
| aspect ratio | 1.4 tall to 1 wide (A0) | 1.399 (188.30 x 263.52 um core) | 178.09 x 263.52 um core |
| port registers | within 46.85 ps of the mean arrival | 20 of 1,120 over, worst 100.5 ps (SS) | 526 of 1,120 over, worst 134.6 ps (SS) |
| clock slew | at most 60 ps at TT | 364.1 ps at 337 pins | 472.8 ps at 22 pins |
| signal slew, load | 320 ps, Liberty's capacitance limits | 1,190 slew pins, 32 capacitance pins (SS) | 1,359 slew pins, 22 capacitance pins (SS) |
| signal layers | M1 to M7, M8 and M9 for power | wires on M2 to M7 (1.51 m), none on M1, M8, M9 | wires on M2 to M7 (1.42 m), none on M1, M8, M9 |
| static IR drop | under 3% per rail | 1.15% (8.1 mV) | 1.25% |
| power | no limit; measured on the workload | 135.8 mW | 134.4 mW |
| DRC, LVS | clean | DRC, LVS and routing passed | DRC and LVS passed; routing: 1 M3 spacing |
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

CI (`.ci/run`) took 18 min 53 s in a clean clone of commit `a7efd84` (five of
five stages passing, with no flow run beside it), 16 min 29 s in one of commit `2288c80` (five of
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
