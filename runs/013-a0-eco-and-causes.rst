ECO on the routed A0, B0's route with the spread strip, and the causes behind r8's sign-off misses
=================================================================================================

Run r9 worked on run r8's routed A0 (record 012) and on B0 at commit
``f4309ee`` and after. It is one ECO run on A0, one global route of B0, a
trial rebuild of A0 up to the tree (``a0n``, in a folder of its own), and
readings of r8's routed database and sign-off reports that found the causes
of four of r8's sign-off misses.

ECO on r8's routed A0
---------------------

``flow/eco.tcl`` ran on r8's routed database (``5_3_fillcell.odb``) with the
SPEF that ``flow/eco_extract.tcl`` had written, at eight threads. Its repair
on extracted parasitics, identical in both attempts below::

    before    slow setup -339.2 ps (375), fast hold -110.5 ps (404), 771 slew pins, 2 capacitance pins
    repaired  slow setup    0.0 ps (0),   fast hold  -43.4 ps (71),  252 slew pins, 1 capacitance pin
              slow hold +20.3 ps, fast setup +133.2 ps

repair_design inserted 170 buffers and resized 8 cells (191 slew and 2
capacitance violations found); setup repair, by sizing and threshold voltage
only, resized 447 cells (304 up, 143 swaps) in 79 s; hold repair added 7
buffers and left 71 endpoints at the fast corner (``RSZ-0064``);
``hold_chains`` found 99 endpoints still under the margin and left all of
them (macro pins, or under its setup floor). 1,213 cells were added.

First attempt: 272 cells counted as resized, 2,922 nets sent back to the
router, the incremental global route ended with congestion (``GRT-0115``,
351 s), and detailed route stopped 12 minutes into its first pass at 32.7 GB::

    [ERROR DRT-1231] Pin core.g_lane\[22\].lane.victim_row\[17\]$_DFFE_PP_/SE does not have access point

The net signatures compared master names, so each threshold-voltage swap
sent all nets of its cell to the router, the scan-enable trees among them.
All 1,272 flavour pairs of the kit's cells share size and pin shapes (read
from the database), so the signatures now compare pin shapes; new and
widened cells keep one site clear on each side while they are legalized;
a ``DRT-1231`` removes the named pin's net wires and routes again, up to
three times; and the ECO's hold chains are allowed wherever the routed slow
corner pays for them (setup floor 180 ps instead of the tree's 500).

Second attempt (commit ``9389d48``): 172 cells widened, 2,659 nets, the
incremental global route without congestion in 112 s. Detailed route stopped
on the same pin at the same point. The retry, with ``net23785`` (the pin's
scan-enable net, 53 pins) stripped of its wires, passed that point and
stopped 25 minutes into its first pass, at 60% with 12,588 violations open,
on another flop's scan enable::

    [ERROR DRT-1231] Pin core.adjust.delta\[260\]$_SDFF_PN0_/SE does not have access point

Third attempt: every flop, latch and clock gate marked dont-touch, so that
no scan-enable net would change. ``repair_design`` then stopped at once
(``RSZ-3006``: a dont-touch flop's D pin bars a buffer in front of it).

Fourth attempt (commit ``0da31c7``): the 298 scan-enable nets and their
drivers dont-touch instead, the flops free (they are not resized anyway,
``SDF*`` being a dont-use cell). The repair ended as before with 337 slew
pins (the kept nets' slew is not repaired), 1,205 cells added, 2,644 nets
to route, and detailed route stopped again on
``core.g_lane[22].lane.victim_row[17]/SE`` at 20% of its first pass. So the
stop does not depend on the ECO changing that pin's net: an unchanged
scan-enable net's SE pins can lose their access points in the ECO's
session, and removing the net's wires cleared one. With about 25 minutes a
stop, the run was ended by hand. The ECO stage now also removes the wires
of all 298 scan-enable nets before the route, so that they are routed again
in full with their pins' access computed afresh; that version has not run
yet. The ECO has not finished on A0, and no sign-off run exists of an ECO'd
database.

The pin is the scan enable of a flop that the ECO did not touch
(``SDFHx1_ASAP7_75t_L``, with a DECAP and a filler on its left and another
flop abutted on its right in the routed database); its net ``net23785`` has
53 pins.

B0: global route with the pass-through flops spread over the strip
------------------------------------------------------------------

B0 at commit ``f4309ee`` (the spread strip of ``83ff7aa``, tree of r8's
settings) ran its first global route for 2 h 59 min and stopped with
``GRT-0116`` after 30 overflow rounds::

    layer     M2    M3    M4    M5    M6    M7    total
    overflow   9     0    20     3   146     0    178

The overflow is no longer in the north strip: at round 30, 29 of its 59
places lie at x 80 to 100 um, y 0 to 60 um (the south end of the channel
between the Q stacks, with ``q_v0`` and ``q_v1`` read data among the
sources) and the rest is scattered. B0 has no routed database yet.

Trial a0n: A0 rebuilt up to the tree
------------------------------------

A0 was rebuilt in ``build/flow/a0n`` from synthesis through the tree with
three changes at once: synthesis with ``-nordff`` (below), the spread strip,
and a cts_post step that moved every clock buffer that drives only flops and
stood more than 10 um from the centre of its sinks to that centre. After the
tree's own repair on placement parasitics::

    cells 103,512, setup -226.8 ps (676 endpoints), hold -32.5 ps (1)

against -15.7 ps (45) in r8. The failing groups: ``write_data_pass.out_data``
to ``wd_out_data`` (17, -246.2 ps), ``dec_tready`` and ``sr_tvalid`` to the
loader and ring registers (-200.0 ps), ``lane_control`` and
``q_registered`` to the lanes' ``final_row`` and ``running_row``
(-201.6 ps, about 600 endpoints). The spread strip put the stage flops up to
138 um from their pins, which lie within 28 um over the west column (r8:
57 um at most). The cts_post step moved 83 leaf drivers, up to 133.1 um,
most of them on the trees of inferred clock gates; whether the failing lane
capture registers sit behind the moved drivers was not checked. With
three changes in one trial the shares are not measured; none of the three is taken as it was tried:

- the strip goes back to one flop in every third width (``9389d48``);
- the leaf-driver move is not kept (its case is below: the tree builder
  leaves such drivers at H-tree branch points, and the fix belongs before
  the tree is balanced, not after);
- ``-nordff`` is not kept: it raised the synthesized area by 193 um2
  (82,640 to 84,162 cells, as the tables' logic moved behind the address
  registers onto timed paths) and A0's utilization to 43.53%, outside the
  floorplan check's 43.0% +- 0.5. Its sign-off rtl check run was stopped
  twice for memory, so it is also unproven. The RTL change below replaces
  it.

The causes behind four of r8's sign-off misses
----------------------------------------------

Read from r8's routed database, its SPEF and the sign-off reports of record
012.

rtl (20 registers' next states differ). Yosys folded the sequencer's
``lookup_token`` register into the read port of the base-matrix table
(``memory_dff``) and registered the table's output instead:
``core.schedule.lookup_column[7:0]`` and ``lookup_shift[5:0]`` exist only in
the netlist, and the registers downstream of them no longer match. With
``-nordff`` those 14 registers are gone (13,103 flops against 13,117).

The fix is in the RTL (``rtl/sequencer.sv``): the table is read from the
issue token and its entry registered as ``lookup_column`` and
``lookup_shift`` beside ``lookup_token``, which is the structure synthesis
had built. The cycle behaviour is unchanged: sign-off's lock, design,
bench, coverage and mutants checks pass on it (mutants 28 of 30, the same
two survivors). Synthesis of it (``build/flow/a0r``) gives the same 13,117
flop names as r8's netlist, 82,903 cells and 33,507.6 um2 of chip area
(r8: 82,640 and 33,386.7). Sign-off's rtl check on that netlist (35 min,
19 GB) went from 20 differing registers to 6 (``cm_a_read``,
``cm_a_write``, ``cm_v_read``, ``cm_v_write``, ``lookup_token[34]``,
``lookup_valid``) and one undecided (``lookup_shift[5]``), and named the
rest of the cause: "every difference comes through" 68 RTL registers with
no partner, of which ``core.schedule.last_frame[3:0]`` feed those six.
``last_frame`` was loaded as ``{limit - 1, 4'hf}``, so synthesis dropped its
four constant bits. The RTL now holds only the iteration
(``last_iteration``) and forms ``last_frame`` with its layer bits tied to
ones. Lock, design, bench, coverage and mutants pass again (28 of 30, the
same survivors); synthesis gives 13,117 flops (``last_frame[11:4]`` now
``last_iteration[7:0]``), 81,801 cells and 33,345.0 um2 of chip area. Sign-off's
rtl check on that synthesized netlist (``-D variant=rtlfix``, 27 min) then
passes every item: its one failure is the pending row of r8's routed
database, under which nothing fails on the new netlist. The row stays until
a routed database of the new RTL exists.

Clock slew 500.7 ps at TT and pulse width. The leaf ``clknet_3_1__leaf__076391_``
of an inferred gate (``final_row`` bits of lanes 24 to 26) is driven by
``clkbuf_3_1__f__076391_`` at (88.1, 244.1) um while its 15 flops lie at
x 40 to 44 um, y 212 to 231 um: the tree builder placed the H-tree's last
level at its branch point (its sink clustering is not applied to these
gated nets), and the router took the net to 285 um (174 um on M5). On r8's
tree 25 leaf drivers stand more than 20 um from the centre of their sinks,
23 more than 30 um. Slew at the driver 18 ps, at the flops 507 ps (slow,
routed parasitics).

IR drop 3.009% on VDD. The lower tier's macros stand at y = 6.240 um, 0.03
um above the VDD rail at y = 6.21 um on top of the south strip's rows; the
grid's via stacks from M2 to M5 do not fit there, and that rail has 7 of
the 35 stacks that every other strip rail has. The drop is on that rail
only (51 pins under 2.5%, all at y = 6.21 um, x 90 to 135 um, under
``q_v1`` and ``app_v2``), while VSS drops 1.15% at worst. ``9389d48`` cuts
that row under the lower tier (the floorplan's cell area and utilization
are unchanged; checked on a rebuilt floorplan).

Port skew 87.3 ps (127 of 1,120). On r8's SPEF at the slow corner, 166
port registers lie more than 46.85 ps from the mean (665.7 ps): 148 of them
are ``write_data_pass.out_data`` flops on twelve leaves of the pass-through's
output gate (+46.9 to +51.5 ps), then ``out_valid`` (+78.1 ps, moved by
cts_post onto a trunk net that also drives buffers) and
``core.schedule.status[1]`` (+93.2 ps, on a far leaf of the kind above).

Setup -339.2 ps. The worst path (``lane_control[5]`` to
``g_lane[6].lane.q_read[1]``) ends in an ``AO21x1`` driving 41.6 fF at
677 ps of slew; the ECO's repair above closes it and every other setup
endpoint on extracted parasitics.

Run times and memory
--------------------

==============================  ===========  ==========
step                            time         peak memory
==============================  ===========  ==========
ECO repair (both attempts)      ~20 min      16 GB
ECO detailed route, to DRT-1231 12 min       32.7 GB
B0 first global route           2 h 59 min   3.3 GB
a0n synthesis to the tree       44 min       6 GB
==============================  ===========  ==========
