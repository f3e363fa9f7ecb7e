Sungrebe-LDPC integration notes
===============================

Sungrebe is placed as one flat hard block (``sungrebe``) in ASAP7. The chip
places two instances on one register ring, and the host's flash write data
passes through each block on its way from the host buffer in the north to
the flash interfaces in the south. The block comes in two revisions with the
same synthesized netlist and the same macro locations, and B0 is A0 less a
strip along the east edge. Port functions, registers and reset behaviour are
given in ``interface.rst``, the clock periods, the outline and the design in
``specification.rst``, and the floorplan in ``floorplan.rst``.

Hand-off views
--------------

The views of a revision are built from its routed database with
``make views REV=a0`` or ``make views REV=b0``. The target reads
``6_final.odb`` and ``6_final.gds`` of the flow's ``base`` variant under
``build/flow/REV`` (``VARIANT`` selects another) and writes into
``build/views/REV``. ``make views-all`` builds the views and the pin lists of
both revisions, and ``make signoff`` runs it after the sign-off of both,
followed by the pin comparison. The views are build products and are not
kept in the repository.

================================  ==========================================================
file                              content
================================  ==========================================================
``sungrebe.gds``                  the flow's final GDS of the revision, unchanged
``sungrebe.lef``                  abstract with obstructions as drawn, signal pins on M4
                                  (west and east) and M5 (north and south), VDD and VSS on M9
``sungrebe.v``                    netlist without physical cells (taps, fill, decap and end
                                  caps are left out)
``sungrebe_pg.v``                 netlist with every instance and the supply connections
``sungrebe_slow.spef``,           parasitics of the routed database at the slow and the fast
``sungrebe_fast.spef``            extraction corner
``sungrebe_func.sdc``,            the constraint files of ``constraints/`` as sign-off reads
``sungrebe_shift.sdc``            them
``sungrebe_func_slow.lib``,       timing models, one for each mode and corner
``sungrebe_func_fast.lib``,
``sungrebe_shift_slow.lib``,
``sungrebe_shift_fast.lib``
================================  ==========================================================

The GDS and the SDC files are copies. The abstract and the two netlists come
from one OpenROAD session, and each SPEF and each timing model from a
session of its own, with at most two sessions running at a time. A session
fails if its log holds a warning, because OpenSTA only warns when an SDC name
matches nothing, and a file takes its final name only when its session has
succeeded. The abstract's session also fails unless VDD and VSS are the only
supply pins and lie on M9 alone.

Each timing model is written by ``write_timing_model`` in a session that
loads only its own corner's libraries, the SPEF of that corner and the
mode's SDC, with the clocks propagated through the built tree. The corners
are kept apart because with both loaded the fast model took the slow
corner's clock-to-output, which hides hold at the top level. The SDC read for
the models leaves out ``set_driving_cell``, which would otherwise be counted
into every arc. After the build, ``make views`` reports for each model how
many of its ports have timing arcs. ASAP7 has one extraction rule set, so
the slow and the fast SPEF carry the same values.

Both SDC files take the procedure ``at_mean_arrival``, which measures the
mean clock arrival at the port registers, from the sign-off tool's SDC
library. A chip-level timing run that reads them needs that procedure or
must replace the port delays by fixed numbers. The func SDC holds
``scan_en`` at 0 unless ``SUNGREBE_SCAN_FREE`` is set, which only the
block's flow does, so the variable must be left unset at the chip level.

``make pins REV=a0`` or ``REV=b0`` writes the pin list of the routed
database to ``doc/pins_REV.csv``, one line for each signal port with its
edge, layer and pin centre. The committed lists come from the final
databases of run r13 (A0 at commit ``9bf7872``, B0 at ``6206693``); A0's
list written from run r14's database is the same. ``make pin-compare``
passes on them (1,167 ports; east pins moved by -10.206 um with the edge).

The views of both revisions were built from those r13 databases
(``make views-files -j 1``; 433 s for A0 and 438 s for B0, each session
between 22 and 73 s), and A0's again from its r14 database (``make views
REV=a0``, 220 s at two sessions). In each, the func models give timing arcs to 1,150 of
their 1,169 ports and the shift models to 1,165: the func models have no
arc at ``scan_en`` and the sixteen ``scan_in`` ports (held by case analysis
or false in that mode), and both leave out VDD and VSS. The fast and the
slow model differ as their corners do (clock to ``dec_tvalid``, first
table entry: 536 ps fast, 889 ps slow on B0 r13, 634 and 970 ps on A0
r14). These views are of databases
that are not signed off (``signoff/pending``).

Corners and modes
-----------------

Sign-off (``signoff/sungrebe.toml``) times two modes, each with its own SDC
from ``constraints/``, at the kit's three corners SS, TT and FF. The slow
corner is SS at 0.63 V and 100 C. The flow and the timing models use the
slow and the fast corner only, which take the kit's SS and FF libraries
(``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` in ``flow/config.mk``). The SRAM
macros have typical views only, and every corner uses them (see the last
section).

======  ==============================  ===================================================
mode    SDC                             conditions
======  ==============================  ===================================================
func    ``sungrebe_func.sdc``           functional clocks, asynchronous to each other,
                                        ``scan_en`` at 0, port budgets below, crossings
                                        bounded to one ``core_clk`` period without hold
shift   ``sungrebe_shift.sdc``          both clocks from the tester at the shift period on
                                        one edge, ``scan_en`` at 1 on every scan flop, both
                                        resets held high, every port budgeted at 2 ns
======  ==============================  ===================================================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF in both modes. Cell and net delays take a derate of 5% each way, and
the cell delays of the SRAM macros take 10%.

Clocks
------

Both clocks enter on the west edge on M4, in the middle of the west window
between app_v0 and cm_a. From south to north the window holds
``dec_tdata[127:0]``, the other ``dec_`` ports, ``scan_in``, ``scan_en``,
``ring_in_``, then ``core_rst_n``, ``core_clk``, ``ring_clk`` and
``ring_rst_n``, then ``ring_out_``, ``scan_out`` and ``dec_tdata[255:128]``.
In A0's pin list ``core_clk`` lies at y = 134.172 um and ``ring_clk`` at
y = 134.316 um, and B0 keeps both.

==============  ==============================================================
port            what the chip provides
==============  ==============================================================
``core_clk``    the decoder clock in func mode, the tester's shift clock in
                shift mode
``ring_clk``    the clock of the chip's ring master in func mode, asynchronous
                to ``core_clk``, and the same shift clock as ``core_clk`` in
                shift mode
==============  ==============================================================

The periods and uncertainties are those of ``specification.rst``. Inside
the block a ``core_clk`` trunk reaches the four banks of port registers (the
``sr_`` and ``dec_`` registers and the two pass-through stages) and the
core, and the SRAM clock pins hang on the register tree a little ahead of
the flops' mean arrival. Sign-off holds every port register within the
window of ``specification.rst`` around the mean arrival, so that the chip can
treat the block's ports as clocked at one point. On A0's routed database of
run r8 the mean arrival was 665.7 ps at SS, and 127 of the 1,120 port
registers lay outside the window (worst 87.3 ps), most of them output flops
of the pass-through. Each timing model carries the arrivals of the build it
comes from.

Port budgets
------------

A port's budget is the time spent outside the block, counted from the mean
clock arrival at the block's port registers. An input must be settled at the
pin that long after a clock edge, and an output must leave the pin that long
before the next edge. Hold is checked with no delay outside the block.

=============================================  =====  ==========  ==========
ports                                          edge   clock       budget
=============================================  =====  ==========  ==========
``sr_tdata``, ``sr_tvalid``, ``sr_tlast``,     east   core_clk    375 ps
``sr_tready``
``dec_tdata``, ``dec_tvalid``, ``dec_tlast``,  west   core_clk    470 ps
``dec_tready``
``wd_in_data``, ``wd_in_valid``                north  core_clk    420 ps
``wd_out_data``, ``wd_out_valid``              south  core_clk    420 ps
``ring_in_data``, ``ring_in_valid``,           west   ring_clk    4 ns
``ring_out_data``, ``ring_out_valid``
every port in shift mode, scan ports included  all    both        2 ns
=============================================  =====  ==========  ==========

In func mode the resets are timed only to reach their synchronizers within
one ``core_clk`` period, with no hold check, and the scan ports are not
timed.

Resets
------

Both resets are active low and may be asserted at any time. Each acts only
on its own clock domain, so the chip need not relate the two clocks or the
two resets. A reset is synchronized inside the block, and the logic behind
it is reset synchronously, so the clock of a domain must run while its reset
is low. A low pulse that clears the synchronizer gives a full reset, because
the synchronizer then holds the domain in reset for at least two cycles after
the pin rises. ``interface.rst`` gives the edges at which each domain stops
and starts again.

At power-up both resets are held low while both clocks run, and they can be
released in either order. The pass-through has no reset, so its outputs are
unknown until the host has held ``wd_in_valid`` at 0 for two ``core_clk``
edges.

Core reset
~~~~~~~~~~

``core_rst_n`` resets the loader, the decoder core, the unload, the
registers (``LIMIT`` and both tables return to their reset values) and the
core side of the ring crossing. It leaves the ring node and the write-data
pass-through alone. A ring access that meets it is made once the core is out
of reset. The block keeps no record of a core reset, so the chip must tell
the ring master of each one, and the master programs ``LIMIT`` and the tables
again before the next job.

Ring reset
~~~~~~~~~~

``ring_rst_n`` resets the ring node and the ring side of the crossing. The
decoder, its registers, a job in progress and the pass-through are
untouched. Words in flight in the node are lost, and the master starts again
as described under Register ring. ``ring_rst_n`` must reset the master and
every node of the ring together, because a node reset alone can take the data
word of a frame in flight as a header.

Register ring
-------------

A node is addressed by its hop count, the number of nodes that a request
passes before it reaches its target. With the two instances placed directly
behind the master, the first is reached with ``hops`` at 0 and the second
with ``hops`` at 1. The first instance forwards the second's requests and
responses, one ``ring_clk`` cycle per node.

The ring master must follow these rules:

- Keep at most one request outstanding. A request that reaches a node whose
  previous access has not been answered is dropped without a response.
- Send every frame as a header and a data word. A read's data word is
  ignored, but it must still be sent, because the node takes the next valid
  word after a header as its data word.
- Leave idle cycles between frames. A node starts its response only in a
  cycle with no arriving word, and never between a forwarded header and its
  data word.
- Expect the response within the bound of ``interface.rst``, counted from the
  request's data word at the target, plus one cycle for every node that the
  request and the response pass. A request that is not answered by then can
  be sent again, since writing or reading a register again has no side
  effect. Until its response arrives, send only the same request again,
  because a response names no node and a core reset can delay it past the
  bound.
- After a ring reset, start again with a header at the fifth ``ring_clk``
  edge after ``ring_rst_n`` rises or later, and write again any write that
  the reset may have caught. ``interface.rst`` gives the edges at which the
  node ignores words after the reset.

After a core reset the core side of the crossing waits for the time given in
``interface.rst`` before it serves an access. A request that arrives in that
time is answered after the wait. A register write takes effect from the next
job, because each job works on copies taken at its first input beat.

Write-data pass-through
-----------------------

The host's write bus (``wd_in_data``, ``wd_in_valid``) enters on the north
edge and leaves on the south edge (``wd_out_data``, ``wd_out_valid``), each
bit at the same x on both edges. The pins are on M5, two tracks (0.096 um)
apart, over the upper tier's west column (cm_a) and under app_v0 and app_v1.
In A0 they span x = 4.96 to 32.60 um, and B0 keeps them exactly.

Inside the block the bus passes two ``core_clk`` register stages. Stage 1
lies in a strip of rows along the north edge, next to the ``wd_in`` pins,
and stage 2 in a strip along the south edge, next to the ``wd_out`` pins.
Between them the bus runs on M5 and M7 in a corridor over the west column.
The chip therefore places the host buffer north of the block and the flash
interfaces south of it, and counts the two stages in its write path
(``interface.rst`` gives their timing). The stages have no reset, so a
decoder reset never drops write data.

Scan
----

The block has 16 scan chains, stitched after global placement. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``, and all 33 scan ports are on
the west edge on M4.

==============  =====  =====  ================================================
port            dir    width  use
==============  =====  =====  ================================================
``scan_en``     in     1      0 in func mode, held at 1 through shift
``scan_in``     in     16     chain inputs
``scan_out``    out    16     chain outputs
==============  =====  =====  ================================================

The tester shifts as follows:

1. Both clocks run from the tester at the shift period, in phase.
2. Both resets are released and then held high for the whole shift, so no
   register is cleared while the chains move.
3. ``scan_en`` is held at 1. It selects the ``SI`` input of every scan flop
   and opens every clock gate through its test enable, so every chain
   shifts on each rising edge.
4. ``scan_in`` is driven after each rising edge and ``scan_out`` is strobed
   before the next, within the shift budgets above. The scan shift
   simulation (``make scan-shift``, ``tests/scan/``) drives 1 ns after the
   edge and strobes 1 ns before the next.

Every flop is in a chain except the first two stages of each reset
synchronizer. The ``ring_clk`` flops sit in the middle of chain 0 behind
lockup latches, so both ends of every chain are ``core_clk`` flops and the
scan ports are timed against ``core_clk``. Each stage passes its inverted
output on, so a chain is inverted exactly when it holds an odd number of
flops. The current netlist has 13,113 scan flops, which the stitch divides
into chains 0 to 8 of 820 flops (not inverted) and chains 9 to 15 of 819
(inverted). The stitch writes each chain's length and its lockup latches to
its report (``3_scan_chains.rpt``), so the test program takes the lengths
from the report of the delivered database. The scan shift simulation checks
the length and polarity of every chain on a placed or routed database. The
floorplan check (``make check-floorplan``, run in CI on the placed A0) traces
the chains through the placed database, from every ``SI`` pin back through
buffers, inverters and lockup latches, and fails unless the 16 chains run
from ``scan_in[i]`` to ``scan_out[i]``, every ``SI`` pin has a driver, every
scan flop is on one chain and the lengths differ by one flop at most.

In shift mode ``scan_en`` is timed from ``core_clk`` like the other scan
ports, with the clock gates' test enables as its endpoints. The shift SDC
holds the scan flops' ``SE`` pins at 1, so the paths from ``scan_en`` to
them are not timed. The constraints give no capture mode, and sign-off times
func and shift only.

Power
-----

The block is powered through its M9 straps, which are its VDD and VSS pins
in the abstract. They run north to south, 1.6 um wide with 2.0 um between
VDD and VSS, at a pitch of 10.8 um for each net. The chip feeds them at one
point per net every 21.6 um along each strap, centred on the strap, the
first 5.4 um from its south end. ``make power-sources REV=a0`` (or ``b0``)
writes these feed points from the floorplan into the ``[power]`` sources of
``signoff/sungrebe_a0.toml`` or ``signoff/sungrebe_b0.toml``, and sign-off's
drop analysis uses exactly those points.

========  ====================  ====================
revision  VDD feed points       VSS feed points
========  ====================  ====================
A0        204 on 17 straps      216 on 18 straps
B0        192 on 16 straps      204 on 17 straps
========  ====================  ====================

The static drop was measured with these feed points by sign-off's drop
analysis on the routed databases of run r14 for A0 (record
``runs/018-arithmetic-mend-and-a0-rebuild.rst``) and of run r13 for B0
(record ``runs/017-b0-eco-and-spef-repair.rst``), against the limit of
``specification.rst``:

========  ==================  ==================
revision  VDD worst drop      VSS worst rise
========  ==================  ==================
A0        7.89 mV (1.13%)     7.70 mV (1.10%)
B0        7.05 mV (1.01%)     8.74 mV (1.25%)
========  ==================  ==================

Sign-off reports the larger of the two for each revision. Run r13 read
1.07% for A0, and run r12 1.15% (A0) and 1.25% (B0). An earlier
floorplan (run r8) read 3.0% on VDD from one rail just under the lower tier,
where only 7 of the usual 35 via stacks fit; the floorplan has since cut the
row of that rail.

Revision B0
-----------

B0 removes a strip of 10.206 um along the whole east edge, and the outline
table of ``specification.rst`` gives the core and die of both revisions.
Both revisions share every macro location, so A0's extra width is free core
east of its east macro column, and B0's power straps are A0's west of the
strip.

The pins follow one rule:

- No pin changes outside the east edge. North, south and west pins keep
  their edge, layer and coordinates.
- North and south pins stay clear of the strip. In B0 each must lie at least
  one M5 pitch (0.048 um) west of the east edge, and in practice they lie
  over the west column, far from it.
- East pins keep their layer, their y, their order and their spacing, and
  move west with the edge by exactly the width of the strip. The chip's
  ``sr_`` routes therefore end that much further west in B0. In A0 the east
  pins are on M4 from y = 115.404 to 152.556 um at a pitch of 0.144 um.
- Both revisions have the same ports on the same edges and layers.

``flow/pin_compare.py`` checks this rule on the pin lists of the two routed
databases, and ``make pin-compare`` runs it on ``doc/pins_a0.csv`` and
``doc/pins_b0.csv``. It takes each list's east edge at the centres of its
east pins, half a pin length inside the die edge, so its clearance check errs
on the safe side. ``make pin-compare-test`` shows that it rejects a moved
north pin, two swapped east pins and a missing port. Before routing, the
floorplan check of B0 holds its placed north, south and west pins to A0's
places, and its east pins to A0's layer, y and distance from the east edge.

Estimates that rest on typical SRAM views
-----------------------------------------

The fakeram macros have typical Liberty views only. Sign-off and the timing
models use them at every corner, with the macro derate given under Corners
and modes. These figures are therefore estimates:

- every setup and hold figure of a path that starts or ends at an SRAM pin,
  at any corner and in either mode, and the lead of the SRAM clock pins that
  meets the macros' input hold,
- every arc of the delivered timing models that passes through a macro,
- the macros' share of the block's power (88.7 of 134.0 mW on the workload
  in run r8).

The drop analysis does not use the macros' views. It takes the assumed
macro powers of ``specification.rst``, so the drop figure is an estimate
for the macros as well.
