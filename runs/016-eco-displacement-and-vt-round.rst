ECO: displaced cells, a threshold-voltage round, and both revisions signed off again
===================================================================================

Run r12 took A0's routed database of run r11 (detailed route with no
violation) and B0's routed database of run r10 through the ECO stage again,
then through a new second ECO round, the final stage and the sign-off
command. The stages before the ECO were not run again.

Scan inputs in the ECO
----------------------

B0's only shift-mode hold misses in run r11 were five ``scan_in`` ports
into the first flop of their chains (-88.8 ps at SS for ``scan_in[9]``).
The flow's SDC leaves ``scan_in`` false, as nothing travels on it in
functional mode, so no stage repaired them. The ECO now removes that
exception and gives ``scan_in`` shift mode's budget (0 ps from the
registers' mean clock arrival, both edges), so that its hold repair covers
those paths. A check on A0's tree database read the path
``scan_in[3]`` to ``core.raw_decisions[16]`` as +25.7 ps of hold and
+700.6 ps of setup.

Keep-out strips under the macros
--------------------------------

The one violation left by the ECO's route in r11 (A0 and B0 alike) was an
M3 spacing between a wire and the ``q_v1`` macro's obstruction, just under
the macro's south edge, where ``flow/floorplan.tcl`` removes the row. The
first ECO of this run put routing obstructions on M1 to M4 in a 0.2 um band
under each lower-tier macro. Its route ended with six violations, all of
one kind::

    Metal Spacing  obstruction (strip) against net app_v2.read_data[0]
                   (139.168, 6.240) - (139.192, 6.288) on M4

Each macro's ``read_data[0]`` pin reaches down to the south edge on M4, so
an M4 strip stands 0 nm from it. The strips are now on M1 to M3 only, they
are removed after the route, and a violation whose only sources are strips
is not counted (a router artefact: the strips are not drawn). Checked on
the two reports at hand, the count reads 0 real and 6 strip-only for A0's
failed ECO, and 1 real for B0's ECO of r11.

That first ECO's database was finished by a one-off session (the strips
removed, then the tail of the ECO script: antenna check, fill, supply
connection) and went on to the second round below as a trial; its own
numbers are given there.

Cells pushed out of full rows
-----------------------------

On that database the extraction read slow setup at -942.6 ps (2,046
endpoints), where the ECO had repaired to -134.0 ps on the first route's
wires. The worst path::

    wd_in_data[18] (in)      43.8 fF
    hold26425/Y (HB3xp67)     5.7 fF                239.5 ps
    input468/Y (BUFx2)        5.7 fF                 57.4
    hold26426/Y (HB3xp67)    52.8 fF  slew 1,271.7  499.0
    write_data_pass.stage_data[18]/D               206.9 (wire)

    hold26425  before the ECO  HB4xp67  at (3.942, 265.14) um
               after the ECO   HB3xp67  at (61.884, 265.41) um

The ECO's setup repair had swapped the tree's HB4 hold cells for HB3, and
legalization, which kept a free site on each side of every changed cell,
found no room in the north strip and moved them about 55 um east. Of the
1,008 cells resized, 177 moved 5 um or more and 61 of them 20 um or more;
the first sixteen listed moved 47 to 58 um, thirteen of them HB4 hold
cells turned HB3. The
padding served the incremental route, which kept the old wires; since every
net is now routed afresh, it is used only with ``ECO_KEEP_WIRES = 1``. A
resized cell that legalization still moves more than 3 um goes back to its
old master and place, and the rest is legalized again.

In the second ECO on A0 that restored 79 cells, left 29 more than 3 um
from their places, and read (ECO's own parasitics, before its route)::

    step         slow setup           fast hold          slew pins
    repaired     -134.0 ps (296)      -43.0 ps (13)      851
    legalized    -134.0 ps (309)      -43.0 ps (17)      851

The threshold-voltage round
---------------------------

The ECO repairs on the extraction of the first route and then routes every
net again, so its repair is judged on wires that no longer stand. A second
round, ``flow/eco_vt.tcl`` (stage ``eco-vt``), extracts the ECO's own
route and changes only threshold-voltage flavours, which keep every cell's
size and pin shapes: ``repair_timing -setup`` with the ``vt_swap`` move,
then swaps to a slower flavour on failing hold paths where setup slack
allows. No cell moves and no wire changes.

Its first trials, on the database of the first ECO above:

- ``RSZ-0089``: repair_timing needs the platform's wire RC, now set.
- A crash in ``grt::GlobalRouter::addDirtyNet`` under ``swapMaster`` on the
  first swap; the global router's incremental mode is now started first
  and never ended, so no net is routed.
- ``STA-0116``: both corners' libraries hold each cell name; one is taken.
- The setup swaps took slow setup from -942.6 to -553.3 ps (292 endpoints),
  but fast hold from -45.9 ps (11 endpoints) to -126.7 ps (96), and the hold
  swaps brought it back only to -114.8 ps (70 endpoints) after 227 swaps.
  repair_timing also resized a buffer (``place21030``, BUFx3 to BUFx6f) in
  a phase that the move sequence does not name. Cells whose outputs have
  less than 30 ps of hold slack now keep their flavour during the setup
  swaps, the other phases are switched off, and a resized cell goes back.
