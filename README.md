# Sungrebe-LDPC

Sungrebe is the soft-decision LDPC decoder of an SSD controller. It decodes a
pair of 1 KB codewords read from adjacent wordlines, the victim and the
aggressor programmed after it, with 32 layered min-sum lanes that alternate
between the two, and corrects the victim's channel values as the aggressor's
decisions settle. It is one flat block in ASAP7 at 1,067 MHz with 14
single-port SRAM macros, delivered as revision A0 and as revision B0, which
cedes a strip along the east edge. The block is one flat level, so no timing
across a hierarchy is needed.

![A0 routed, run r8: macros blue with their pin edges red, flops coloured by unit (decoder core orange, loader blue, unload green, ring node yellow, pass-through purple), other cells grey](doc/layout_a0.png)

![A0 signal wiring from the GDS of run r8: M4 blue, M5 red, M6 green, M7 orange, blended, so that the densest parts are dark](doc/layout_a0_routed.png)

## Status

The block is not signed off. The latest sign-off run is that of A0 in run
r8 (flow of commit `505778b`, `runs/012-a0-b0-hold-at-the-tree.rst`), whose
rows `signoff/pending` holds; no database of the present flow has been
routed. What stands, as of the commit that last changed
`runs/014-a0-b0-rebuild-and-north-strip.rst`:

- A0, run r8: global route with no overflow, detailed route with no
  violation (8 passes, 2 h 41 min, 41.6 GB), GDS. The sign-off command run
  in full on it: SIGNOFF FAIL, 22 checks passed (DRC, LVS, equivalence,
  gate-level simulation, crossings, power among them); setup -339.2 ps
  (376 endpoints, SS), hold -110.5 ps (func FF, 419) and -156.1 ps (shift
  SS, 39), 765 slew pins, port skew 87.3 ps, one gated leaf with 500.7 ps
  of clock slew, VDD drop 3.009% and 20 registers whose next state differs
  from the RTL are open (`runs/signoff.csv`).
- ECO on r8's routed A0 (run r9, record 013): on extracted parasitics its
  repair closes setup (-339.2 ps to 0, by sizing and threshold voltage) and
  leaves fast hold at -43.4 ps (71 endpoints), but its detailed route
  stopped on flops' scan-enable pins without an access point (`DRT-1231`).
  The ECO stage now routes every scan-enable net again; that version has
  not run, since no routed database of the present flow exists.
- Run r10 (record 014) rebuilt A0 and B0 from an empty build with the
  changes made since r8: the RTL's table register and `last_iteration`,
  the cut row under the lower tier, port buffers moved to their pins after
  global placement (A0's first placement had left 72 `wd_out` buffers up to
  288 um away, -143.4 ps), a buffer at every `scan_out` port, a buffer at the
  flops of each far clock leaf (24 on A0, 15 on B0), output banks led by
  25 ps, port banks placed by their arrival at both corners, and no repair
  at global route (the ECO stage repairs on extracted parasitics instead).
  After the tree, on placement parasitics: A0 setup -23.9 ps (152
  endpoints) and hold -64.2 ps (38), before the port-bank change; B0 with
  it -18.2 ps (150) and -48.3 ps (14), with every port register within
  46.85 ps of the mean at both corners on the tree's estimate.
- Global route of both revisions overflows in the north pass-through strip,
  whose west half is 94 to 98% full after the tree, 22 to 45% of it HB
  delay cells: two HB4 at every `wd_in` input (46 to 103 ps over the hold
  margin once both are in) and more on the stage 1 scan hops. With the
  clock nets' non-default rules kept, the router dropped them one net at a
  time and restarted its 30 rounds; they are now taken off before the
  route, the route may end with overflow, and the stock stage's idle
  incremental route, which stopped A0's stage twice, is skipped.
  B0's tree with the port-bank change then routed globally with no
  overflow after 23 rounds (1,357 s), B0's first; setup on its global-route
  parasitics is -636.5 ps (1,793 endpoints), with no repair at that stage.
  A0's tree, without the port-bank change, still ended with 88 overflowing
  edges, and the stock stage then stopped at its parasitics estimate after
  antenna repair (`EST-0005`), so A0 has no global-route database.
- B0's detailed route from that database: 20 passes (its limit) in
  1 h 10 min at fourteen threads, 40.1 GB, one M3 spacing violation left at
  the bottom edge of `q_v0` where a read-data pin leaves. The ECO on it
  repaired setup from -664.6 ps (2,311 endpoints) to -20.8 ps (13) on
  extracted parasitics, fast hold to -73.0 ps (31) and slew from 1,708 to
  645 pins, but its detailed route stopped again on a pin without access
  point (`DRT-1231`), now a lane flop's D pin, with every scan-enable net
  routed afresh. No final stage or sign-off of B0 exists.
- The causes of r8's other misses found in record 013 are fixed in the
  flow (rtl, clock slew, VDD drop row, port skew, `scan_out` buffers), none
  yet in a routed run.
- Function: the reference model writes the vectors and the RTL matches it
  bit for bit: sign-off's `bench` passes all runs, `coverage` passes (100%
  of lines, 99.7% of branches), and `mutants` catches 28 of 30 (the two
  survivors change nothing at the ports, as `tb/README.rst` explains). All
  three run in CI.
- RTL freeze: the RTL of commit `63edd0c` is frozen. Since then `57f09be`
  registers the lane controls per group and removes the gates stacked under
  the lane write gate, a later commit restates one check-memory select so
  that Icarus elaborates it, with the logic unchanged, and two changes let
  sign-off's rtl check match the netlist's registers (record 013): the
  base-matrix table's entry is registered beside the lookup token (the
  structure synthesis had built), and the sequencer holds only the last
  frame's iteration, whose constant layer bits synthesis dropped.
- Synthesis gives 82,626 cells at 32 lanes (sign-off's count on r8), not
  the estimate of about 50,000; the specification gives the measured count
  and the reason.
- CI synthesizes, scan-inserts and places A0 from a clean clone, and
  `signoff run --early` and the floorplan check pass on the placed database.
- Pin lists of both revisions are in `doc/pins_a0.csv` (from r8's routed
  A0) and `doc/pins_b0.csv` (from B0's tree database of run r10; pins are
  fixed at the floorplan), and `make pin-compare` passes on them.
- Specification, interface, integration notes, floorplan derivation and the
  design review table are in `doc/`.

Open:

- Every failing item of r8's sign-off above; `signoff/pending` holds the
  rows of r8's sign-off run.
- A0's global route without overflow: its tree with the port-bank change,
  then, if it still overflows, room in the north strip's west end (more
  rows there) and hold repair in steps smaller than an HB4 on the input
  paths. A route that ends with overflow cannot finish the stock stage.
- Detailed route, ECO, GDS and sign-off of both revisions with the present
  flow. The ECO stage's detailed route has never finished.
- A clean `make signoff` of both revisions within one session: global route
  of A0 takes about 45 minutes without repair, detailed route took 2 h 41 min
  in r8 and sign-off 43 min, and two detailed routes cannot run side by
  side in 48 GB.
- The hand-off views have scripts (`flow/views.mk`) but no run on final
  databases of both revisions; release 1.0 is not made.
- A weakness found while building the parity run: a codeword that converges
  but keeps one unsatisfied check row can fall apart in the next iterations
  (one wrong bit at frame 20, about 8,300 by frame 37 in the model with steep
  tables), which the clamp of the minima at 15 does not prevent. The parity
  run uses an iteration limit of 1 for that reason.

## Targets and results

Figures of run r8 (A0, flow of commit `505778b`, sign-off's own figures from
the routed database with extracted parasitics, `runs/signoff.csv`) unless
the row names another run; r1 is the earlier design (record 008). B0 has no
routed database.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 937 ps at SS, 0.63 V, 100 C | setup WNS -339.2 ps, 376 endpoints (SS); +14.7 ps (TT); +133.2 ps (FF); hold WNS -110.5 ps (func FF), -156.1 ps (shift SS) | r8 |
| ring clock | 10 ns, asynchronous | met in both modes; ring_rst_n removal in shift passes | r8 |
| throughput | iteration cycles x lanes at most 70,656 | 1,984 x 32 = 63,488 | sign-off bench, workload run |
| cells | ceiling 100,000, planned about 50,000 | 82,626 synthesized, 101,821 in the routed database, fill not counted | r8 |
| SLVT share | at most 32% of cells | 7.27% routed | r1, `make check-layout` (not run on r8) |
| utilization, A0 | 43% | 42.79% at floorplan | r8's placed database, floorplan check in CI |
| aspect ratio | 1.4 tall to 1 wide | 1.399 (188.30 x 263.52 um core) | floorplan check |
| utilization, B0 | 48% | 47.75% at floorplan | floorplan check on B0's floorplan of commit `83ff7aa` |
| SRAM clock | about 50 ps ahead of the flops' mean arrival | not measured on r8's routed database; the tree puts each tap 50 ps ahead of the macro's launching flops, and after the tree's repair 0 of 2,703 SRAM input pins failed hold | r8, record 012 |
| port registers | within 46.85 ps of the mean arrival | 127 of 1,120 over, worst 87.3 ps (SS) | r8 |
| signal layers | M1 to M7, M8 and M9 for power | signal wires on M2 to M7 (1.40 m), none on M1, M8, M9 | r8 |
| static IR drop | under 3% per rail | VDD 3.009% (21.1 mV), VSS 1.15% | r8 |
| power | no limit; measured on the workload | 134.0 mW, 88.7 mW of it in the macros | r8 |
| DRC, LVS | clean | sign-off's DRC 0 and LVS passed; router 0 violations | r8 |
| sign-off | SIGNOFF PASS at A0 and B0 | A0: SIGNOFF FAIL, 22 checks passed; rtl, routing (a stale pending row), ir and slack failed, clocks and electrical open; B0 not routed | r8 |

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

CI (`.ci/run`) took 20 min 15 s in a clean clone of commit `755c224` and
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
