Sungrebe-LDPC specification
===========================

Sungrebe is the soft-decision LDPC decoder that the SSD controller runs after
hard decode and read retry have failed. A job is a pair of 1 KB codewords read
from adjacent wordlines: the victim, and the aggressor that was programmed
after it. Both are decoded together by one set of min-sum lanes, with
layers alternating between them, and the victim's channel values are
corrected while the aggressor's decisions settle. The block is one flat
level (top module ``sungrebe``) in ASAP7 with 32 min-sum lanes, about 82,000
cells and 14 single-port SRAM macros, and runs on a fast decoder clock and a
slow register-ring clock (see Clocks, resets and modes). It is delivered as
revision A0 and as revision B0, which cedes a strip along the east edge.

Ports, registers, stream formats and reset behaviour are given in the
Sungrebe-LDPC interface. The reference model in ``model/`` follows this
document bit for bit, and the test vectors in ``tests/cases`` are written by
that model.

Code
----

The code is quasi-cyclic with 64x64 circulants. The base matrix has 16 block
rows (layers) and 144 block columns, so a codeword has 9,216 bits. Block
columns 0 to 127 carry the 8,192 data bits (1 KB) and columns 128 to 143 carry
the 1,024 parity bits (128 bytes). Bit ``j`` of block column ``c`` is codeword
bit ``64c + j``.

Each layer holds between 22 and 28 circulants, and a block column has at most
one circulant per layer. The parity part is a dual-diagonal staircase: column
``128 + i`` has identity circulants in layers ``i`` and ``i + 1`` (column 143
only in layer 15), so the model encodes by forward substitution over the
layers. Every data column has weight 3. The matrix has no 4-cycles: for any
two layers ``a, b`` and two columns ``x, y`` that both layers use,
``s(a,x) - s(a,y) + s(b,y) - s(b,x)`` is not 0 modulo 64.

A circulant with shift ``s`` in layer ``k`` at column ``c`` joins check row
``r`` of layer ``k`` (``r`` = 0 to 63) to bit ``(r + s) mod 64`` of column ``c``.
Check row ``r`` is processed by lane ``r mod LANES`` (see Schedule).

The base matrix is fixed by ``model/base_matrix.py`` (a seeded construction
that checks every rule above) and is listed, layer by layer in processing
order, in the Base matrix document. The RTL takes it from
``rtl/base_matrix_pkg.sv``, which the same script writes. Within a layer the
circulants are processed in ascending column order. Position ``p`` (0 to
``w - 1``) is a circulant's index in that order, and ``w`` is the layer's
weight.

The layer weights rise and fall (for example 28 followed by 22), so the fixed
frame below is exercised across weight changes and across the wrap from
layer 15 to layer 0.

Arithmetic
----------

All values are two's complement.

============  =====  ==================  ==========================================
value         bits   range               notes
============  =====  ==================  ==========================================
APP           6      -31 to +31          saturated, -32 is never stored
channel LLR   6      -31 to +31          table entries, saturated when written
Q             7      -42 to +42          ``APP - R_old``, no saturation needed
R             5      -11 to +11          check-to-variable message
minimum       4      0 to 12             ``min(|Q|, 12)``
============  =====  ==================  ==========================================

The APP holds the channel value and up to three messages in six bits, so a
write-back can clip, and the part of ``R_new`` that did not fit is then not
in the APP when the next visit of the layer takes ``R_old`` out again. Left
alone, each rise and fall of a message on a saturated bit lowers that bit for
good, the loss spreads through the row minima, and a codeword that was right
falls apart in later iterations. Three rules keep this from undoing a
correction:

- A saturated value is taken whole where the message to be taken out has its
  sign (step 1 below, and likewise in the neighbor adjust), because the
  write that added it may have clipped.
- The minima are clamped at 12, which leaves a converged bit (APP 31,
  messages 11) with a ``Q`` of 20 or more, well above the clamp, so that one
  weaker message does not pull it down to the row minimum.
- A codeword that has converged is frozen (see Early stop and iteration
  limit), so no later iteration can change its decisions.

``model/collapse_study.py`` counts such losses over random jobs. With these
rules no victim was lost of 150 read at 0.2 to 0.4% weak errors beside an
unreadable aggressor with the reset tables, nor of the 105 (in 150) that
tables of +31, +20, -20 and -31 decode at limit 1 and that were run again at
limits 2, 4, 8 and 16. At a read noise of 0.42 on both codewords, 7 of 150
jobs leave with a wrong bit at limit 16.

The hard decision of a value is its sign bit: 1 for a negative value, 0 for
zero or a positive one. ``sat(x)`` limits ``x`` to -31 to +31.

Layer update
~~~~~~~~~~~~

For a layer of weight ``w`` and each row ``r``, with ``a[p]`` the APP value
that row ``r`` sees at position ``p`` (after the neighbor adjust, for the
victim):

1. ``Q[p] = a[p] - R_old[p]``, except that ``Q[p] = a[p]`` where ``a[p]`` is
   +31 and ``R_old[p]`` is positive, or ``a[p]`` is -31 and ``R_old[p]`` is
   negative.
2. ``m[p] = min(|Q[p]|, 12)`` and ``q[p]`` is the sign bit of ``Q[p]``.
3. ``min1`` is the smallest ``m[p]``, ``idx`` the first position that holds it,
   and ``min2`` the smallest ``m[p]`` over the other positions (equal to
   ``min1`` when two positions tie).
4. ``sgn`` is the XOR of all ``q[p]``.
5. ``mag[p] = max((p == idx ? min2 : min1) - 1, 0)`` (offset min-sum, offset 1).
6. ``R_new[p] = (sgn XOR q[p]) ? -mag[p] : +mag[p]``.
7. The value written back is ``sat(Q[p] + R_new[p])``.

``R_old[p]`` is 0 in iteration 0 of every job, whatever the check memory
holds. From iteration 1 on it is ``R_new[p]`` of the same row and position
from the layer's previous visit, rebuilt from the stored ``min1``, ``min2``,
``idx``, ``sgn`` and ``q[p]``.

Channel values
~~~~~~~~~~~~~~

Each bit arrives as a 2-bit soft-read level. The aggressor's channel value is
``AGG_LLR[level_a]`` (4 entries). The victim's is
``VIC_LLR[4 * level_v + class]`` (16 entries), where the class of a victim bit
is ``2 * d + h``, with ``d`` the aggressor's hard decision for the bit in the
same position (same column, same ``j``) and ``h`` the hint, the hard read of
the aggressor's other page. At load, ``d`` is the hard decision of the
aggressor's channel value.

Neighbor adjust
~~~~~~~~~~~~~~~

When the victim reads column ``c`` in layer ``k``, the aggressor is writing the
same column of the same layer in the same cycle. For each bit ``j`` we take
``old``, the aggressor's decision as it read the bit in layer ``k``, and
``new``, the decision of the value that it writes back. Where they differ, the
victim's value becomes

``sat(a + VIC_LLR[4 * level + 2 * new + h] - VIC_LLR[4 * level + 2 * old + h])``

before it enters the lanes, except that a value at +31 is left as it is when
the table difference is negative, and a value at -31 when it is positive. The decision last applied to a victim bit always
equals the aggressor's decision as read in the current layer, because the
victim reads a column in every layer in which the aggressor writes it, so no
store of applied decisions is needed.

The tables that a job uses are its working copies. The Sungrebe-LDPC
interface (Registers) gives the beat at which they are taken, and so which
register writes a job sees.

Schedule
--------

The aggressor and the victim share one base matrix and one column order. The
schedule is written for ``LANES`` lanes (64 or 32, and 32 in this block),
which take ``P = 64 / LANES`` cycles for a circulant. At 32 lanes rows 0 to 31
go through in the first cycle of a slot and rows 32 to 63 in the second. Every
layer runs in a fixed frame of 28 read slots whatever its weight. The APP loop
``L``, from a layer's last APP read to its first APP write, SRAM cycles
included, is 13 cycles.

For aggressor layer ``k`` of frame ``f`` starting at cycle ``T`` (slot ``s``
covers cycles ``T + P s`` to ``T + P s + P - 1``, and ``D = 28 P + 12``):

================================  ===========================================
cycles after T                    activity
================================  ===========================================
slots ``28 - w`` to 27            aggressor reads the ``w`` columns of layer
                                  ``k`` (the first ``28 - w`` slots idle)
``D + P p``, ``p`` = 0 to w - 1   aggressor writes position ``p`` of layer
                                  ``k``, and in the same slot the victim reads
                                  the same column (the victim's idle slots
                                  come last)
``D + P w`` to ``D + P w + 11``   decision point of frame ``f`` (early stop)
``D + P w + 12 + P p``            victim writes position ``p`` of layer ``k``
``2 D - 12``                      start of frame ``f + 1``
================================  ===========================================

Each victim read column therefore equals the aggressor's write column of that
slot. A frame is ``56 P + 12`` cycles. At 64 lanes that is 68 cycles and an
iteration over the pair takes ``16 x 68 = 1,088`` cycles in steady state. At
32 lanes the figures are 124 and 1,984. The throughput goal, cycles per iteration times
lanes, is 70,656 at most, so both meet it (69,632 and 63,488). No single-port
macro is read and written in one cycle, and each side of the lanes serves one
codeword a cycle. The aggressor's writes end before its reads of layer
``k + 1``, and the victim's writes of layer ``k`` end before its reads of
layer ``k + 1``.

The lane count was set from the first synthesis, to 64 or 32, whichever gave
nearer the planned 50,000 cells. It is 32, which the block reports in its
capability register. The first synthesis gave 91,231 cells at 64 lanes and
81,093 at 32, because the per-row state and the 64-value column path do not
shrink with the lane count, and the first full run synthesized 82,356. The
planned size is therefore the measured count at 32 lanes. Nothing is padded
or cut to approach the first estimate.

A job is a load of the input beats, the iterations, and an unload of the
output beats. Both formats are given in the Sungrebe-LDPC interface.

Early stop and iteration limit
------------------------------

A layer is clean for a codeword when every one of its 64 check rows is
satisfied by the hard decisions of the values that entered the lanes, and for
every bit of the layer the raw SRAM read, the lane input and the written
value have the same decision. An adjuster flip therefore counts as a change.
Each codeword keeps a count of consecutive clean layers (0 to 16), cleared at
the job start and on any layer that is not clean. A codeword has converged
when its count is 16, and it is then frozen for the rest of the job: none of
its APP values is written again and its count stays at 16. While the
aggressor is frozen, the victim sees no changed aggressor decision, so the
neighbor adjust does not act.

At the decision point of frame ``f`` the aggressor has written layer ``f`` and
the victim layer ``f - 1``. If both have converged there, the job stops: no
APP write of any later layer takes place (the victim's layer ``f`` and the
aggressor's layer ``f + 1`` are cancelled), and the job goes to unload. The
reported iteration count is ``ceil(f / 16)``, where ``f`` is the number of
victim layers written. A clean pair stops at frame 16 and reports 1.

Otherwise the job runs ``16 x N`` frames, ``N`` being the iteration limit
(a limit of 0 is taken as 1), and ends after the victim's writes of its last
layer. The status then reports ``N`` iterations, limit reached, and each
codeword's converged flag as its count stands at its last layer.

A pair flagged converged satisfies ``H x = 0`` for both codewords, since no
decision changed during the 16 layers counted.

The reference model processes, for each frame ``f``: the aggressor's layer,
the decision point, then the victim's layer with the adjust taken from the
aggressor's layer. This is exactly the order of the hardware.

Units
-----

=======================  ==============================================================
unit                     function
=======================  ==============================================================
loader                   ``sr_`` stream, working copies, level-to-LLR lookup, writes
                         APP, vinfo and hints
adjuster                 neighbor adjust on the victim's APP read data, in column order
forward shifter          codeword select, rotates 64 values by the circulant's shift
lanes                    Q, minima, signs, R_old and R_new, APP_new, syndrome and
                         change flags
inverse shifter          rotates write-back values back to column order
memory interfaces        write multiplexers of the shared macros, read and write
                         registers
sequencer                base matrix table, frame schedule, addresses, early stop, limit
unload                   APP decisions to the ``dec_`` stream, status beat
register ring node       ``ring_clk`` node, handshake crossing, registers
write-data pass-through  registered ``wd_`` bus of the host's write path
wrappers                 SRAMs, clock gates, synchronizers, reset synchronizers
=======================  ==============================================================

APP loop pipeline
-----------------

Cycle 0 is the last read address into the SRAM, and the loop's ``L``
stages are as follows.

=====  ================================================================
cycle  work
=====  ================================================================
1      SRAM read, data registered raw, adec and vinfo read a cycle ahead
2      neighbor adjust (victim), codeword select
3, 4   forward shift, three mux levels each
5      Q, registered and written to the Q buffer
6      minima update, completing the layer's minima, and Q buffer read
7      Q buffer data registered, ``R_new`` magnitude
8      APP_new
9, 10  inverse shift, the second stage being the write-data register
11-12  wire stages for placement
13     SRAM write
=====  ================================================================

The adjuster never shares a cycle with the SRAM's clock-to-output, and no
stage starts from an SRAM output with more than a register behind it. At 32
lanes the column is read in both cycles of its slot, so that the second half
also sees a loop of ``L`` cycles, and the write-back word is assembled from
both halves before its single SRAM write.

The sequencer's controls for stages 4 to 7 go to all 32 lanes. They leave the
sequencer a cycle early, and each of the four groups of eight lanes registers
its own copy, so that the broadcast across the core has a cycle of its own and
adds no stage to the loop. The check memories' write-data select is registered
four times, once for each quarter of the write word.

The lane registers have two clock gates, one for the read side and one for
the write side, each closed while its side is idle, and every SRAM has its
enable deasserted when not accessed. Synthesis also shares one clock gate
among the flops of each enable group, because a multiplexer at every such
flop adds about 1,080 um2 and 12,000 cells (a trial synthesis without them),
which would take the block past its outline and its cell ceiling. The flops
behind the write gate take no second gate, and keep their enable as a
multiplexer.

Memories
--------

All are single-port ASAP7 fakeram macros with full-word writes.

=======================  ================  ==  ==============================================
instances                macro             n   contents per address
=======================  ================  ==  ==============================================
app_a0..2, app_v0..2     fakeram_256x128   6   64 six-bit APP values of a column over three
                                               banks (bank ``b`` holds bits ``[128b+127:128b]``
                                               of the 384-bit column word), addresses 0 to 143
q_a0, q_a1, q_v0, q_v1   fakeram7_64x256   4   7-bit Q of rows 0 to 31 (``_0``) or 32 to 63
                                               (``_1``), plus 32 bits that carry the raw read
                                               decisions to the write phase, and q_v0 parks
                                               the 36 hint beats during load
cm_a, cm_v               fakeram7_256x256  2   per layer 4 words of ``min1``, ``min2``,
                                               ``idx`` and ``sgn`` and 7 words of Q signs,
                                               176 words
vinfo                    fakeram7_256x256  1   victim levels (128 bits) and hints (64 bits)
adec                     fakeram_256x64    1   aggressor decisions as read in the current layer
=======================  ================  ==  ==============================================

The fakeram Liberty views are typical only, so every timing figure through a
macro is an estimate. The integration notes list the figures concerned
(Estimates that rest on typical SRAM views) and the derate that sign-off
applies (Corners and modes).

Clocks, resets and modes
------------------------

==========  ==========  =============================  ================
clock       port        period                         uncertainty
==========  ==========  =============================  ================
core_clk    core_clk    937 ps (func), 10 ns (shift)   8 ps hold, 30 ps setup
ring_clk    ring_clk    10 ns (func and shift)         250 ps
==========  ==========  =============================  ================

``core_clk`` may run at any longer period up to 1.6 ``ring_clk`` periods (16 ns
at the rated ``ring_clk``), at which a response still leaves within its bound.
It may also stop between any two edges outside a core reset, and the block
goes on where it stopped.
``ring_clk`` must not be slower than 10 ns, because the 31 ``core_clk``
cycles of the wait after a core reset must last two ``ring_clk`` cycles.

The clocks are asynchronous in func mode. In shift mode both run from the
tester at the shift period in phase, ``scan_en`` is held at 1 and both resets
are held inactive, so no register is cleared and no flop captures its
functional input. The shift constraints therefore time the chains, including
the lockup latches between the domains, and leave out the hold of the
functional paths between the two clocks. The integration notes (Scan) give
the shift procedure.

``core_rst_n`` and ``ring_rst_n`` are active low. Each is asserted
asynchronously into a two-flop reset synchronizer in its own domain, followed
by one plain flop. That flop drives the synchronous resets and gates the
ready and valid outputs of its domain (``sr_tready`` and ``dec_tvalid``, or
``ring_out_valid``), so both the assertion and the release are timed from the
clock. Logic flops use synchronous reset, since ASAP7's scan flops have no
asynchronous reset. The write-data pass-through belongs to the host's write
path and is left out of both resets. The clock edges at which each domain
stops and starts again are given under Resets in the Sungrebe-LDPC
interface, and the pass-through's stages and delay under Write-data
pass-through.

Physical plan
-------------

Outline
~~~~~~~

Utilization is the standard-cell area of the scan-inserted netlist at
floorplan, over the core area less the macro area. The macros take
23,733 um2 (three 256x256 at 2,793, six 256x128 at 1,404, four 64x256 at
1,556 and one 256x64 at 702). The outline was set at RTL freeze from that
netlist's scan-inserted area of 11,132 um2, at 43% utilization and 1.4 tall
to 1 wide, and is fixed from then on:

========  ======================  ======================  ===========
revision  core                    die                     utilization
========  ======================  ======================  ===========
A0        188.298 x 263.520 um    192.618 x 267.840 um    43% at freeze
B0        178.092 x 263.520 um    182.412 x 267.840 um    48% at freeze
========  ======================  ======================  ===========

A later change of the netlist moves the utilization, not the outline. The
first estimate of about 7,300 um2 would have given a core of about 171 um by
239 um.

Revision B0 removes a strip along the whole east edge, so that the same cell
area takes 48%. Its pins follow the rule given under Revision B0 in the
integration notes, which keeps the north and south pins of A0 clear of the
strip.

Macro arrangement
~~~~~~~~~~~~~~~~~

The memories form two tiers of 84 um macros around a central logic band,
the upper along the north edge and the lower along the south edge. All
fakeram pins are on one vertical side, on M4. Macros stand in facing pairs
(R0 and MY) whose pin edges face one shared channel, backs abutted:

::

    upper: cm_a >| c |< app_a0  app_a1 >| c |< app_a2  adec >| c |< cm_v
    lower: app_v0 >| c |< app_v1  q_a0 >| c |< q_a1  app_v2 >| c |< vinfo
                                  q_v0              q_v1

Every lane takes half of its Q values from each Q stack (rows ``r`` and
``r + 32``) in stage 7, and writes them back in stage 5, so the two stacks
face each other across the middle channel of the lower tier, with the lanes
above them in the central band. The lower tier's channels hold no cells,
because logic there could reach the central band and the other channels only
over the macro rows, where M6 is the one horizontal layer. The upper tier
holds 133 um of macros and the lower 150 um, so the lower tier's three
channels share about 28 um in B0 (the Sungrebe floorplan gives the widths
under Channels). The west and east ends leave windows in the middle of each
edge for the streams, the ring, the clocks, the resets and scan.

Pins
~~~~

=========================================  ======  ===============================
interface                                  edge    placement
=========================================  ======  ===============================
``sr_``                                    east    middle window, loader behind it
``dec_``, ``ring_``, clocks, resets, scan  west    middle window
``wd_in_``                                 north   over the west column
``wd_out_``                                south   under the west column
=========================================  ======  ===============================

Power, clock tree and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 and M6 straps, sparse M7 and M8 and M9
meshes, with block pins on M9. The static drop is judged against the feed
points on the M9 straps that ``signoff/sungrebe_a0.toml`` and
``signoff/sungrebe_b0.toml`` list, and must stay under 3% on each rail.
Macro power for the analysis is 4 mW per 256x256, 3 mW per 256x128 or 64x256
and 2 mW per 256x64.

``core_clk`` enters the west window, and a trunk reaches the four port
register banks and the core. Every port register must lie within 46.85 ps
(5% of the func period) of the mean clock arrival. SRAM
clock pins are taken from the register tree about 50 ps ahead of the flops'
mean arrival, so that the fakerams' hold on about 2,800 inputs is met
without delay cells.

Scan has one chain for each bit of ``scan_in`` (see Ports in the
Sungrebe-LDPC interface). The chains cover every flop except the first two
stages of each reset synchronizer, which have an asynchronous clear and no
scan twin. They are stitched after global placement, one clock-gate branch
after another and each branch in the order of its flops' locations, so that
few scan hops join two branches. Their lengths differ by one flop at most.
The ``ring_clk`` flops sit in the middle of chain 0, with a lockup latch at
each place where the chain passes between the clock domains, so both ends
of every chain are ``core_clk`` flops. Each stage passes its ``QN`` output
on, so a chain is inverted exactly when it holds an odd number of flops. The
scan ports are declared in the RTL.

Signal routing uses M1 to M7, and M8 and M9 carry power only.
