Sungrebe floorplan
==================

The floorplan of ``sungrebe`` is drawn by ``flow/floorplan.tcl`` on a fixed
outline. The script places the 14 fakeram macros in the arrangement of
``specification.rst``, cuts the rows, places the taps and fixes the
write-data pass-through flops in their strips. ``flow/pins.tcl`` places the
ports and ``flow/pdn.tcl`` builds the power grid. The revision comes from
``REV`` (``a0`` or ``b0``), and every object is found by name or by
connectivity.

Outline
-------

The outline was set at RTL freeze from the scan-inserted cell area ``S`` of
that netlist, 11,132 um2, with the macros' ``M`` = 23,733 um2. A0 held ``S``
at 43% of the core less the macros, 1.4 times as tall as wide, and B0 kept
the height and every coordinate west of its east edge, at 48%::

    core(A0) = S / 0.43 + M
    height   = sqrt(1.4 x core(A0)), in whole rows (0.27 um)
    width    = core(A0) / height, in whole sites (0.054 um)
    width(B0) = (S / 0.48 + M) / height, in whole sites

The script now holds the results as numbers (976 rows, 3,487 sites for A0
and 3,298 for B0), so a later netlist moves the utilization and not the
outline. The die adds a margin of 2.16 um on each side, which is a whole
number of rows, sites and M4 tracks, so the core, the rows and the macro pins
all stay on their grids.

=============  ======================  ======================
               A0                      B0
=============  ======================  ======================
core           188.298 x 263.520 um    178.092 x 263.520 um
die            192.618 x 267.840 um    182.412 x 267.840 um
utilization    43.00% at freeze        47.99% at freeze
east strip                             10.206 um
=============  ======================  ======================

The floorplan check (``make check-floorplan``) measures the utilization of
the netlist at hand against the same outline and expects 43% for A0 and 48%
for B0, each within half a point.

Macros
------

The upper tier stands along the north edge and the lower tier along the
south edge, each one pass-through strip (below) in from the edge. Each pair
faces its channel with the pins of the west partner turned east (``MY``)
and those of the east partner left on the west (``R0``):

=====  ===========================================================
tier   west to east
=====  ===========================================================
upper  cm_a (MY), app_a0 (R0), app_a1 (MY), app_a2 (R0), adec (MY), cm_v (R0)
lower  app_v0 (MY), app_v1 (R0), q_v0 and q_a0 above it (MY),
       q_v1 and q_a1 above it (R0), app_v2 (MY), vinfo (R0)
=====  ===========================================================

At 32 lanes every lane reads row ``r`` of its Q values from the west stack
and row ``r + 32`` from the east stack in stage 7, and writes both in stage
5, so the two Q stacks face each other across the middle channel of the
lower tier, under the middle of the central band. A lane at either end of the
band is then about 90 um across from both stacks, where with the stacks at
the two ends of the tier it was up to 145 um across from one of them. vinfo
stays at the east end, next to the loader that writes it. A stack's two
macros stand four M4 tracks apart: abutted, the lowest read-data pin of the
upper macro sat one track above the lower macro's M4 obstruction, and the
router left a spacing error at each stack in run r1.

Both tiers span the B0 core from its west to its east edge, so A0 and B0
share every macro location and A0's extra width is free core east of the
east column. A macro starts on a site, its bottom edge on an M4 track (a
multiple of 48 nm from the die origin, so that every fakeram pin lies on a
track) and in the lower half of a row, because the detailed placer rounds a
macro's bottom to the nearest row. Partners therefore stand back to back
less than a site apart.

Channels
~~~~~~~~

Every fakeram pin is on M4 at the macro's edge, and the macros block only M1
to M4, so a pin's route leaves on M4, climbs to M5 inside the channel and then
runs over the macros on M6 and M7. Over a macro M6 offers 15.6 tracks per um
of height, 13.6 after the power straps and 10.2 after the router's 25%
reserve:

=================  ======  ===========  ==============
macro              pins    pin pitch    pins per um
=================  ======  ===========  ==============
fakeram7_256x256   523     0.144 um     6.9
fakeram_256x128    267     0.288 um     3.5
fakeram_256x64     139     0.288 um     3.5
fakeram7_64x256    521     0.048 um     20.8 over the lowest 24.5 um
=================  ======  ===========  ==============

Only the 64x256 edges (the Q stacks) exceed M6. Their 512 data pins fill the
lowest 24.5 um of the edge at one M4 track apart, where M6 gives about 250
routes, so about half of the routes must move along the channel on M3, M5
and M7 before they can turn over the macro. The vias themselves take four M5
tracks, staggered because neighbouring pins are one M4 track apart, and the
M4 stubs need end-of-line space, together about 0.3 um. One pin edge
therefore needs about 2 um for the escape and the vias. We reserve 2.16 um
(the access depth) in front of every pin edge, so
a channel shared by two edges is at least 4.32 um wide.

The three channels of a tier share the width that the B0 core leaves beside
its macros: 28.13 um in the lower tier and 44.66 um in the upper tier. Each
channel gets the minimum of 4.32 um, and the rest is shared in proportion to
the fakeram pins that face the channel, because every route that does not fit
over the macros climbs out through a channel:

=========================  =====  ==========  ============
channel                    pins   share       after shifts
=========================  =====  ==========  ============
cm_a, app_a0               790    16.902 um   16.214 um
app_a1, app_a2             534    12.852 um   11.306 um
adec, cm_v                 662    14.904 um   16.220 um
app_v0, app_v1             534    6.696 um    5.474 um
q_v0 and q_a0, q_v1 and    2084   13.608 um   14.756 um
q_a1
app_v2, vinfo              790    7.830 um    6.662 um
=========================  =====  ==========  ============

The shares then move by the shifts that keep every pin edge clear of the
grid's M5 straps. Each pair of M5 straps (5.4 um pitch, 0.24 to 0.552 um
east of the core's west edge and every 5.4 um after) carries an M2-to-M5
via stack on every rail it crosses, and those stacks take the M2 to M4
tracks on which a pin's nets turn. In runs r16 and r17, ``q_v1``'s pin edge
stood 0.096 um east of a pair, and every route of every net in the ECO ended
with 6 to 10 violations there. Each unit that moves as one (a macro alone,
or partners back to back) shifts by whole sites, at most 3.24 um, to the
nearest place where each of its pin edges stands at least 1.2 um from a
pair: ``cm_a`` +0.918 um, ``app_a0`` and ``app_a1`` +0.216, ``app_a2`` and
``adec`` -1.350, ``app_v0`` +1.242, and ``q_v1``, ``q_a1`` and ``app_v2``
+1.134. The floorplan check fails any pin edge within 1 um of an M5 strap.

The Q channel is the densest. Each fakeram7_64x256 edge has its 256
read-data and 256 write-data pins in the lowest 24.5 um of the macro at one
M4 track apart, so at each level of the stack 1,024 pins face each other
across the channel. Their routes climb to M5 in the channel and leave over
the stacks on M6 and M7 or along the channel on M5 and M7. The arrangement
is proven by the global route of each run (``runs/``).

The first arrangement, with a Q stack at each end of the lower tier, was
proven on B0 after placement, before the clock tree, by global routing on M2
to M7. With the router's reserve at 25% on M2 to M4 and
15% on M5 to M7 it ends without overflow, and also with 10% on M5 to M7. With
the platform's 25% on every layer it ends after 30 rounds with an overflow of
144, mostly at the top of the lower tier's west half, where the routes of the
west Q stack and the write-data corridor climb out on M5 and M7 over the
macros, and in the south strip beside the ``wd_out`` pins. Over the macros no
cell pin needs that reserve, so the flow keeps 15% on M5 to M7.

Rows and taps
~~~~~~~~~~~~~

Rows stop 2.16 um short of every pin edge and 1.08 um short of each tier's
inner edge, where the routes of a tier turn into the logic. Backs and outer
edges keep their rows. A row must cross an M5 strap pair of the grid (5.4 um
pitch), so any row shorter than 5.72 um is dropped. The channels of the
upper tier keep a band of rows in the middle. The lower tier's channels hold
no rows, from the tier's floor up to the halo above the lower macro of the
pair, because logic placed there reached the central band and the other
channels only over the macro rows (run r1 in ``runs/``). The one exception is
an island of six rows in the Q channel beside the clock pins of q_v0 and
q_v1, which lie 47 um below the top of the stacks. The clock tree puts each
macro's clock buffer there, and a soft placement blockage keeps other logic
out of the island during global placement.

Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row and along it,
staggered from row to row, so that every site lies within 25 um of a tap in
its own row, inside the kit's 30 um.

Pass-through strips
~~~~~~~~~~~~~~~~~~~

Stage 1 of the write-data pass-through lies in a strip of rows along the north
edge and stage 2 in one along the south edge. A strip gives each of the 289
bits six flop widths of row across the B0 width, which is 14 rows (3.78 um).
The flops of a stage are found from the ``wd_in`` or ``wd_out`` ports through
at most three gates and fixed in bit order from the west end of their strip,
one in every third flop width, clear of the taps and with room to upsize.
Their enable gates, the port buffers and the clock buffers are placed by the
flow between them, next to the pins. At least three M4 tracks separate a
strip from its tier, so the outermost rail of the strip keeps its vias to
the grid.

Pins
----

Pins lie on tracks counted from the die origin: M4 on the west and east edges,
three tracks (0.144 um) apart, and M5 on the north and south edges, two tracks
(0.096 um) apart. They are centred on their window.

==========================================  =====  =====  =====================  ==================================
interface                                   edge   layer  span (A0)              window
==========================================  =====  =====  =====================  ==================================
``dec_``, ``ring_``, ``scan_``, clocks      west   M4     y 110.12 to 157.50 um  between app_v0 and cm_a
``sr_``                                     east   M4     y 115.26 to 152.41 um  between vinfo and cm_v
``wd_in_``                                  north  M5     x 4.96 to 32.60 um     over cm_a, the west column
``wd_out_``                                 south  M5     x 4.96 to 32.60 um     under app_v0 and app_v1
==========================================  =====  =====  =====================  ==================================

On the west edge the order from south to north is ``dec_tdata[127:0]``, the
other ``dec_`` ports, ``scan_in``, ``scan_en``, ``ring_in_``, the resets and
clocks, ``ring_out_``, ``scan_out`` and ``dec_tdata[255:128]``, so
``core_clk`` enters in the middle of the window. B0 keeps the north, south and
west pins exactly. Its east pins keep their height and order and move west
with the edge.

Power grid
----------

=====  ==========  ==============  ========  ========  ==================
layer  width (um)  VDD to VSS      pitch     offset    role
=====  ==========  ==============  ========  ========  ==================
M1     0.018       row             0.54      0         rails
M2     0.018       row             0.54      0         rails
M5     0.12        0.072           5.4       0.3       straps
M6     0.288       0.096           5.4       0.513     straps
M7     0.544       0.544           10.8      2.7       sparse mesh
M8     1.6         2.0             10.8      2.0       mesh
M9     1.6         2.0             10.8      2.0       mesh, block pins
=====  ==========  ==============  ========  ========  ==================

Pitches are per net and offsets count from the core's lower left corner. M5
and M6 keep the platform's 5.4 um (20 rows), at which the rails are proven for
ASAP7 cells, and M7 doubles that pitch. M8 and M9 carry the block's whole
current from the feed points. At twice their pitch (21.6 um) an earlier
placement showed up to 4.4% of drop with feed points every 43.2 um. The
fakeram supply pins are M4 bars across the macro, reached by V4 from every M5
strap that crosses them. The floorplan check fails on any instance (macros,
taps and fill included) with a power pin that is not on the special net
``VDD`` or a ground pin that is not on ``VSS``.

pdngen places V6 and above at the LEF's cut spacing, which the kit's rule
deck rejects, so V6 and V7 have a cut pitch of 0.078 um and V8 of 0.114 um.
The platform leaves M8 and M9 without resistance, which the drop analysis
needs, so ``pdn.tcl`` sets the extraction rules' 8.4 and 8.9 ohm per um of
minimum-width wire.

The block is fed at one point per net every 21.6 um along each of its M9
straps, centred on the strap, the first 5.4 um from its south end. The drop
was analysed with OpenROAD on the placed A0, with the macro powers of the
specification and the logic at an input activity of 0.2 at the typical corner
(75 mW in the analysis, without the clock tree):

==============  ===========  ===========
feed spacing    VDD drop     VSS drop
==============  ===========  ===========
21.6 um         0.7%         1.0%
43.2 um         1.1%         1.0%
==============  ===========  ===========

The limit is 3%. Signal routes stay on M1 to M7.
