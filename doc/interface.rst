Sungrebe-LDPC interface
=======================

Seen from outside, ``sungrebe`` takes soft-read jobs on one AXI4-Stream port
and returns decisions and a status beat on another, both on ``core_clk``. It
is configured through a node of the chip's register ring on ``ring_clk``,
and the host's flash write data passes through it on a bus of its own. The
ports, registers, stream formats and reset behaviour below are what the block
is verified against. Function, schedule and clock periods are given in the
Sungrebe-LDPC specification.

Ports
-----

=================  ===  =====  ============  =====  =========================================
port               dir  width  clock         edge   function
=================  ===  =====  ============  =====  =========================================
core_clk           in   1                    west   decoder clock
core_rst_n         in   1      async         west   decoder reset, active low
ring_clk           in   1                    west   register ring clock
ring_rst_n         in   1      async         west   ring reset, active low
sr_tdata           in   256    core_clk      east   soft-read stream data
sr_tvalid          in   1      core_clk      east   soft-read stream valid
sr_tlast           in   1      core_clk      east   last beat of a job
sr_tready          out  1      core_clk      east   soft-read stream ready
dec_tdata          out  256    core_clk      west   decoded stream data
dec_tvalid         out  1      core_clk      west   decoded stream valid
dec_tlast          out  1      core_clk      west   status beat, last of a packet
dec_tready         in   1      core_clk      west   decoded stream ready
wd_in_data         in   288    core_clk      north  write data from the host buffer
wd_in_valid        in   1      core_clk      north  write data valid
wd_out_data        out  288    core_clk      south  write data to the flash interfaces
wd_out_valid       out  1      core_clk      south  write data valid
ring_in_data       in   16     ring_clk      west   ring word from the previous node
ring_in_valid      in   1      ring_clk      west   ring word valid
ring_out_data      out  16     ring_clk      west   ring word to the next node
ring_out_valid     out  1      ring_clk      west   ring word valid
scan_en            in   1      core_clk      west   scan shift enable, 0 in func mode
scan_in            in   16     core_clk      west   scan chain inputs, used in shift only
scan_out           out  16     core_clk      west   scan chain outputs, used in shift only
=================  ===  =====  ============  =====  =========================================

Both streams follow AXI4-Stream: a beat moves at a rising ``core_clk`` edge
where valid and ready are both 1. Once ``dec_tvalid`` is 1 it stays 1, with
``dec_tdata`` and ``dec_tlast`` unchanged, until the beat is taken or a core
reset clears it (see Resets). The block does not wait for ``sr_tvalid``
before asserting ``sr_tready``.

In the RTL ``scan_out`` is tied to 0, ``scan_in`` has no load and ``scan_en``
reaches only the test enables of the two lane clock gates. The chains are
stitched after placement. From then on ``scan_en`` also drives the scan
enable of every scan flop and the test enable of every clock gate that
synthesis inferred, and chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``. The scan ports carry nothing in func mode. In shift mode
all three are timed against ``core_clk``, for the reason given under Power,
clock tree and scan in the Sungrebe-LDPC specification. The integration
notes (Scan) give the shift procedure.

Soft-read stream
----------------

A job is 180 beats: 36 hint beats, then 144 column beats.

============  =====================  ==========================================
beat          bits                   content
============  =====================  ==========================================
0 to 35       ``[64i+63:64i]``       hints of column ``4b + i`` (``i`` = 0..3),
                                     bit ``j`` of the field for bit ``j``
36 to 179     ``[255:128]``          victim levels of column ``b - 36``, bit ``j``
                                     in ``[128+2j+1:128+2j]``
36 to 179     ``[127:0]``            aggressor levels of column ``b - 36``, bit
                                     ``j`` in ``[2j+1:2j]``
============  =====================  ==========================================

``sr_tlast`` is 1 on beat 179 and on no other. When ``sr_tvalid`` is held at 1
the block takes the 180 beats in 180 consecutive cycles. ``sr_tready`` then
stays 0 from the cycle after the last beat until the job's status beat has
been taken on the output. At every other time it is 1, also while the
loader discards beats, except during a core reset.

Framing errors
~~~~~~~~~~~~~~

The loader realigns on ``sr_tlast``.

- An early ``sr_tlast`` (on beat 0 to 178) ends the job at that beat.
- A missing one (beat 179 with ``sr_tlast`` at 0) ends the job too, and the
  loader then takes and discards every beat up to and including the next one
  with ``sr_tlast`` at 1.

A job with a framing error is not decoded. Its output packet is the status
beat alone, with ``framing_error`` set, ``dec_tlast`` at 1 and every other
field 0. The status beat can move at the third rising edge after the one that
takes the beat with ``sr_tlast`` at 1, so after the discard where there is
one.

Decoded stream
--------------

A decoded job is 65 beats.

============  =================  ==============================================
beat          bits               content
============  =================  ==============================================
0 to 31       ``[64i+63:64i]``   victim hard decisions of column ``4b + i``
32 to 63      ``[64i+63:64i]``   aggressor hard decisions of column ``4(b-32) + i``
64            status             see below, with ``dec_tlast`` at 1
============  =================  ==============================================

Bit ``j`` of a column field is the decision of codeword bit ``64c + j``. Only
the 128 data columns leave the block.

Status beat:

=========  ===================  ================================================
bits       field                meaning
=========  ===================  ================================================
[7:0]      iterations           iterations run
[8]        victim_converged     the victim has converged
[9]        aggressor_converged  the aggressor has converged
[10]       limit_reached        the job ran to its iteration limit
[11]       framing_error        the job was misframed and nothing was decoded
[255:12]   0
=========  ===================  ================================================

The iteration count and the converged flags follow the rules under Early
stop and iteration limit in the Sungrebe-LDPC specification.

With ``dec_tready`` at 1, the first beat of a job that runs to its limit ``N``
can move at the (1,984 ``N`` + 84)-th rising edge after the one that takes its
last input beat. For a job that stops at frame ``f`` it is the
(124 ``f`` + 2 ``w`` + 84)-th, where ``w`` is the weight of layer ``f`` mod 16.
Data beats then leave every four cycles, and the status beat 253 cycles after
the first beat.

Register ring
-------------

The ring is a daisy chain of nodes on ``ring_clk``, with one master. Both
instances of the block are identical, because a node is addressed by its hop
count. A frame is two words: a header and then a data word, which is the next
word with ``ring_in_valid`` at 1.

Request header (bit 15 = 0):

=======  =========  =================================================
bits     field      meaning
=======  =========  =================================================
[15]     response   0
[14]     write      1 for a write, 0 for a read
[13:10]  hops       nodes still to pass before the target
[9:8]    0
[7:0]    address    register address
=======  =========  =================================================

A node that receives a request with ``hops`` other than 0 forwards the frame
with ``hops`` less one. One with ``hops`` at 0 takes the frame and forwards
nothing of it. It then makes the access and sends a response frame: the
header with bit 15 at 1, ``write`` and ``address`` copied and ``hops`` at 0,
then the data word, which is the register's value (after the write, for a
write). The data word follows its header in the next cycle. Responses are
forwarded unchanged by every node.

A write takes its data from bits [7:0] of the request's data word and
ignores the other bits. A read ignores its data word, which must still be
sent. The response's data word carries the register value in bits [11:0],
with bits [15:12] at 0.

A word is forwarded one ``ring_clk`` cycle after it arrives. A response is
started only in a cycle where no word arrives, and never between a forwarded
header and its data word. A word that arrives while the response is going
out is held one cycle longer, so words are never lost or reordered. Words
arriving later keep the extra cycle until a cycle in which no arriving word is
forwarded (an idle input, or a word that the node takes).

The master keeps at most one request outstanding. A request that reaches a
node whose previous access has not yet been answered is taken and dropped
without a response. An access is answered once its response data word has
been sent.

The response header leaves within 12 ``ring_clk`` cycles, counted from the
``ring_clk`` edge that samples the request's data word to the edge that
launches the header, provided that ``core_clk`` runs and the core side of the
crossing is serving requests. The bound grows by one cycle for every cycle in
which a word arrives at the node or a frame that the node is forwarding still
lacks its data word, because the response cannot start then. After a core
reset the core side waits first (see Resets), and a request that arrives
during that wait is answered once the wait is over, so the bound does not
apply to it.

Registers
~~~~~~~~~

Registers live in the ``core_clk`` domain and are reached through a
request and acknowledge handshake with two-flop synchronizers at each end.
Unlisted addresses read 0 and ignore writes.

=============  =====  ====  ============  ===========================================
address        name   rw    reset         content
=============  =====  ====  ============  ===========================================
0x00           CAP    r     0x0020        [7:0] number of lanes
0x01           LIMIT  rw    0x0010        [7:0] iteration limit
0x02           LAST   r     0x0000        [11:0] status of the last job sent
0x10 to 0x13   AGG    rw    see below     [5:0] ``AGG_LLR[level]``, signed
0x20 to 0x2F   VIC    rw    see below     [5:0] ``VIC_LLR[4 * level + class]``, signed
=============  =====  ====  ============  ===========================================

Bits above a field read 0 (a table entry reads as its 6 bits, not sign
extended). A table write takes bits [5:0] as a signed value and ignores bits
[7:6], so 0x20 and 0xE0 both store -31. Reset values of ``AGG_LLR`` for
levels 0 to 3 are +12, +4, -4, -12, and every ``VIC_LLR`` entry of a level
resets to the same value as ``AGG_LLR`` of that level.

A job copies ``LIMIT`` and both tables into working registers when its first
input beat is taken, and uses only the copies until it ends. A register write
during a job therefore applies from the next job on, and a read returns the
register, not the working copy. ``LAST`` is updated when a status beat is
taken on the output, the status beat of a misframed job included.

Requests that meet
~~~~~~~~~~~~~~~~~~

Two cases can meet in one cycle:

- A table or limit write in the same cycle as a job's first beat. The job
  takes the old value.
- A ``LAST`` read in the cycle that a status beat is taken. Either the old or
  the new status is returned.

No other case can meet, because the loader and the unload never run together
and the ring's register accesses touch no SRAM.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` at 0 asynchronously clears the core reset synchronizer. The
plain flop behind it takes the reset at the first or the second rising
``core_clk`` edge after the pin falls, so from that edge on ``sr_tready`` and
``dec_tvalid`` are 0. A beat taken at that edge still moves at the port and is
discarded. The registers return to their reset values and the job in
progress is cleared. The working copies keep their contents, which no later
job sees, since every job takes new copies at its first beat.

After ``core_rst_n`` rises, ``sr_tready`` rises just after the third or the
fourth rising ``core_clk`` edge, and the first beat that moves after that is
beat 0 of a new job. ``dec_tvalid`` stays 0 until the first packet of a job
loaded after the reset is ready, whether that job is decoded or misframed.

The write-data pass-through is untouched by a core reset.

A ring access that meets a core reset waits until the core is out of reset and
is then made (a write applies after the reset). A read whose acknowledge had
already reached the ring side returns the value read before the reset. Any
other caught read returns the register's value after the reset. The held read
data is never cleared by a reset, so a caught read always returns one of these
two values. After a core reset ends, the core side of the crossing waits 31
``core_clk`` cycles, counted from the edge after which ``sr_tready`` rises
again, before it serves a request, so that a ring side that saw
the acknowledge just before the reset has finished taking the held data before
the core could load it again.

Ring reset alone
~~~~~~~~~~~~~~~~

``ring_rst_n`` at 0 clears the node and the ring side of the crossing at the
first or the second rising ``ring_clk`` edge after the pin falls.
``ring_out_valid`` is 0 from then on, and words in flight in the node are
lost.

After ``ring_rst_n`` rises, words sampled at the first three rising
``ring_clk`` edges are ignored, a word sampled at the fourth may be ignored,
and a word sampled at the fifth or later is taken. A write that a ring reset
catches in the handshake takes effect or not, and is not answered. The core
and its registers are untouched.

Write-data pass-through
-----------------------

``wd_out_data`` and ``wd_out_valid`` are ``wd_in_data`` and ``wd_in_valid``
delayed by exactly two rising ``core_clk`` edges. A data stage loads only when
the valid beside it is 1, so ``wd_out_data`` holds the last valid beat.
Neither stage has a reset, so that a decoder reset never drops flash write
data. ``wd_out_valid`` is known two edges after ``core_clk`` runs with
``wd_in_valid`` at 0.
