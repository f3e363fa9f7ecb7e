A0 detailed route, GDS and the first full sign-off run
======================================================

Run r1 is ``make signoff REV=a0`` in the working build, restarted at detailed
route from the global-route database of run c1 (``f427969``; record 007), with
the router's pass limit of ``flow/stages/droute.mk`` (20 passes) and the
variant switch of the sign-off configuration, committed together with this
record. Threads: fourteen for detailed route and the final steps, eight for
sign-off's tools. Stage times from ``build/stage_times_a0.txt``::

    route 9514 s
    final 578 s
    signoff-run 3021 s
    check-floorplan-rev 6 s
    check-layout 70 s
    scan-shift 348 s
    four-state 9 s

The earlier stages were not redone in this run. The flow's own logs of the
working build give the last run of each step (threads as above; placement
from commit ``275e9dd``, tree and global route from record 007)::

    step                    elapsed     step                    elapsed
    1_2_yosys                 6:56      4_1_cts                  17:25
    1_synth                   0:27      5_1_grt                  30:07
    2_1 to 2_4 floorplan      2:29      5_2_route              2:37:03
    3_1, 3_2 placement        0:54      5_3_fillcell              0:33
    3_3_place_gp             17:35      6_1_fill                  0:22
    3_4_place_resized         2:20      6_report                  6:10
    3_5_place_dp              1:37      6_1_merge (GDS)           0:19

From a clean checkout, ``make signoff REV=a0`` therefore takes about
4 h 10 min to GDS at these thread counts, and 50 minutes more for the
sign-off run.

Detailed route
--------------

The router converged in its fourth pass and then held two violations to its
limit of 20 passes (2 h 29 min, 30 h 48 min of CPU, peak 39.3 GB)::

    pass           0       1      2     3    4   5   6 ... 20
    violations 41288    7127   5118   163   12   5   2 ...  2
    minutes       36      48     35    17    4   1   7     < 1

Most of the first passes' violations were end-of-line keep-outs and spacing
on M2 and M3 (pass 2: 1,635 eolKeepOut and 328 EOL on M2, 987 spacing on
M3), which the later passes cleared. The two that stayed are on M4 where the
read data bit 0 of q_v0 and of q_v1 leaves the macro pin::

    violation type: Metal Spacing
        srcs: net:core.q_a1_read_data\[0\] inst:q_v1.macro
        bbox = (146.9880, 53.0400) - (147.0240, 53.0880) on Layer M4
    violation type: Metal Spacing
        srcs: net:core.q_a0_read_data\[0\] inst:q_v0.macro
        bbox = (35.3740, 53.0400) - (35.4100, 53.0880) on Layer M4

Antenna check after routing: 0 net and 0 pin violations. Wire: 1,340,615 um,
1,156,650 vias, none on M1, M8 or M9.

Sign-off run
------------

``signoff run signoff/sungrebe.toml -D rev=a0 -D variant=base`` on
``6_final.odb`` and ``6_final.gds`` ended::

    SIGNOFF FAIL sungrebe-a0 (not signed off): 24 passed; failed: routing, slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Passed: lock, placement, size, structure, grid, design, crossings, bench,
equiv, coverage, lvs, parasitics, corners, macros, power (130.8 mW on the
workload, 88.0 of it in the macros), gatesim, ir (1.07%, 7.5 mV, with the
feed points of ``signoff/sungrebe_a0.toml``), exceptions, constrained, sdc,
drc (0 violations), mutants, rtl and goals. The record check failed only
because ``runs/signoff.csv`` had no row. A second full run on the same
database with ``--record`` wrote ``runs/signoff.csv`` and ended with the
same failures and the same figures (setup -0.270907 ns, hold -0.36327 ns,
130.837 mW)::

    SIGNOFF FAIL sungrebe-a0 (not signed off): 24 passed; failed: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both read FAIL rather than OPEN because they started before
``signoff/pending`` was written. The four failing checks, run again with
the list in place (``--only routing,electrical,clocks,slack``), are all open,
so every failing item has its row::

    OPEN  electrical   0 of 13 items passed, 406 s
    OPEN  slack        34 of 45 items passed, 408 s
    OPEN  clocks       11 of 16 items passed, 1398 s
    OPEN  routing      5 of 6 items passed, 1561 s
    SIGNOFF PARTIAL sungrebe-a0 (not signed off): 0 passed; open: routing, slack, clocks, electrical; not run: ... Every other failing item is a row of
``signoff/pending``. The tool's lines::

    FAIL  routing      5 of 6 items passed, 2948 s
            fail rules/Metal_Spacing/M4: 2 in .../routing/violations.txt: core.q_a0_read_data[0] and inst:q_v0.macro at 35.392 53.064 um, core.q_a1_read_data[0] and inst:q_v1.macro at 147.006 53.064 um
    FAIL  slack        34 of 45 items passed, 595 s
            fail setup/func/SS: -0.27091 ns (at least 0), core.schedule.write_control[14]$_DFF_P_/QN to core.g_lane[6].lane.q_read[1]$_DFF_P_/D; 1257 of 28753 endpoints miss, by 38.37 ns in all
            fail hold/func/SS: -0.091257 ns (at least 0), core.schedule.cm_v_address[2]$_DFF_P_/QN to core.g_lane[13].lane.victim_row[0]$_DFFE_PP_/SI; 461 of 28739 endpoints miss, by 15.21 ns in all
            fail setup/func/TT: -0.070129 ns (at least 0), ...; 2 of 28753 endpoints miss, by 0.08915 ns in all
            fail hold/func/TT: -0.12036 ns (at least 0), ...; 569 of 28739 endpoints miss, by 15.01 ns in all
            fail hold/func/FF: -0.143 ns (at least 0), ...; 781 of 28739 endpoints miss, by 23.31 ns in all
            fail removal/shift/SS: -0.28148 ns (at least 0), ring_rst_n to ring_reset_sync.first_stage$_DFF_PN0_/RESETN; 4 of 4 endpoints miss, by 0.8219 ns in all
            fail hold/shift/SS: -0.36327 ns (at least 0), ring_node.node.access_address[6]$_DFFE_PP_/QN to ring_node.handshake.held_read_data[3]$_DFFE_PP_/D; 614 of 28769 endpoints miss, by 54.81 ns in all
    FAIL  clocks       11 of 16 items passed, 1791 s
            fail port_skew/func/SS/core_clk: 0.059756 ns (at most 0.04685), write_data_pass.out_valid$_DFF_P_/CLK at 0.661, mean 0.6012; 1 of 1120 port registers over
            fail slew/func/TT: 101.44 ps (at most 60), loader.hint_word[191]$_DFFE_PP_/CLK; 67 of 13018 pins over
    FAIL  electrical   0 of 13 items passed, 591 s
            fail slew/func/SS: 842 pins over; worst _102293_/B 0.8713 ns (at most 0.32), _143188_/B 0.7498 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst _076181_/Y 46.34 fF (at most 46.08)
            fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], scan_in[11], scan_in[12], scan_in[14], scan_in[15] and 9 more

The own checks on the same database passed: the layout check (SLVT 7.27% of
cells, signal wires on M2 to M7, supply pins on M9), the scan shift
simulation through all 16 chains of the routed netlist (348 s), the
floorplan check of the placed database and the four-state check.

Diagnosis
---------

Setup. With extracted parasitics the slow corner reads -270.9 ps over 1,257
endpoints, against -39.7 ps over 276 after the tree with placement
estimates (run c1). The worst path runs from ``core.schedule.write_control``
in the west channel through a fanout-83 buffer to AND gates beside it, and
from there to the lanes' ``q_read`` registers 100 um east::

     67.2  168.5   46.5 1260.7 v place25046/Y (BUFx3_ASAP7_75t_L)
      0.9   35.6  400.3 1661.0 v _102293_/Y (AO21x1_ASAP7_75t_R)

The 400 ps is mostly the wire into ``_102293_/B``. Read from the DEF, the
worst nets are routed at about three times their Manhattan length, on M5 and
M6 across the macro rows::

    net25045   (40, 51) to (139, 14) um   347 um: M2 30, M3 30, M4 53, M5 128, M6 66, M7 39
    _039079_   (43, 46) to (141, 44) um   295 um: M4 6, M5 86, M6 177, M7 26
    net25462   fanout 7                    310 um: M3 34, M4 151, M5 85, M6 36

The global-route guides of ``5_1_grt.odb`` already span the same lengths
(``_039079_``: 88 um of M5 and 179 um of M6 guides; ``net25045``: 131 um of
M5), so the detour comes from global route, not from the detailed router.
The extraction itself agrees with the estimate per micron (255 pF over
1.34 m of wire, 0.19 fF/um against the platform's 0.17), so the loss is in
the routes' length and in the logic being placed beside its driver rather
than its loads. The capture clock of that path also comes 141 ps before the
launch (546 ps through the write-gated branch against 687 ps on the
schedule's register), the spread of the inferred clock gates that record 007
described.

Hold. The func misses are scan inputs launched from the ungated register
tree and captured behind clock gates (worst -143 ps at FF). Hold was
repaired after the tree on placement estimates (-2.3 ps then) and not again;
the shift-mode misses are the core-to-ring crossings and the ring reset,
which shift mode times as ordinary paths with the ring clock's 250 ps hold
uncertainty, while the flow repairs with the func constraints only.

Slew and capacitance: the 842 slow-corner slew misses are on the same long
nets; no repair has run on extracted parasitics. The port buffers: the scan
stitch makes the scan_in ports after the flow buffered its ports.

ECO on the routed database
--------------------------

An ECO script for the routed database (extract, read the parasitics for each
corner, repair, legalise new cells with the others locked, take the wires
off changed nets, route them again) was tried on a small design of the
flow's own examples with a clock tightened to make it repair, since the A0
database was busy. This OpenROAD build stopped at each of these:

- repair before ``global_route -start_incremental``: signal 11 in
  ``grt::GlobalRouter::addDirtyNet`` from ``dbITerm::disconnect`` (the
  router's observer is live on a loaded routed database before it starts);
- repair after it: ``RSZ-0074 Failed to build tree from global routes``,
  since the router holds no routes for nets that already have wires;
- placement estimates and then the extracted parasitics: ``EST-0104
  inconsistent parasitics state``;
- with resizing and hold buffers only (no rebuffering), the repair ran (19
  hold buffers), but after the changed nets' wires were taken off and routed
  globally, detailed route failed ``DRT-0206 checkConnectivity`` with "pin
  not visited" on about 50 nets.

So no ECO stage is in the flow yet, and this sign-off run judges the flow's
own routed database. The script is not committed.

Next
----

1. Before placement: keep logic beside its loads on the west-to-lanes
   broadcast (the write control and address nets), and make global route
   resistance-aware with the long nets on M5 to M7, judged at global route by
   the guides' length of the nets above against their Manhattan length.
2. Balance the gated branches against the ungated tree (141 ps here), or
   move the enable gating out of synthesis's inferred clock gates.
3. A working ECO stage on the routed database for hold, slew and the two M4
   spacing errors, repairing in both modes.
4. Buffer the scan_in ports after the stitch; review the shift mode's ring
   hold uncertainty against the tester clock.
