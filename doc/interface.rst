Heilbronn-MSEQ interface
========================

Heilbronn-MSEQ delays a stream of complex samples by a programmed, piecewise-linear
delay of up to several hundred milliseconds. It compresses the input, writes it into a
ring buffer in DDR3 through an AXI4 master, reads it back along the delay trajectory and
sends it to the interpolator with the fractional delay in TUSER. This document specifies
everything that is seen at the ports and registers. The testbench and the reference model
are written from it, and where it and the RTL differ, the RTL is wrong.

The top module is ``mseq``. Its parameters are:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_TAGS``
     - 27 (16 to 27)
     - Read tags (ARID values) that can be outstanding at once
   * - ``OUT_TICKS``
     - 16
     - Ticks between the descriptor of an output beat and its presentation
   * - ``OUT_LATENCY``
     - 8
     - Cycles from an input acceptance to the output beat that it releases

NUM_TAGS is limited to 27 by the reorder buffer's 32 slots (see `Read latency and
tags`_).

Ports
-----

All ports but the register port are synchronous to ``core_clk``. The register port is
synchronous to ``cfg_clk``. Every AXI and sample output comes straight from a flop, and
every AXI and sample input goes into a flop, with at most a skid buffer in between. The
one exception is the RLAST handshake: ``ddr_rvalid``, ``ddr_rlast`` and ``ddr_rid`` also
pass through a lookup of the tag's busy bit to name the freed tag in the AR register.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 75 MHz in functional mode (80 MHz at the faster grade, see `Speed grades`_),
       25 MHz in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, also the reset of the AXI4 master
   * - ``cfg_clk``
     - in
     - 1
     - 25 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - Register port reset, active low

Sample input (AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``s_axis_tdata``
     - in
     - 128
     - Four samples
   * - ``s_axis_tvalid``
     - in
     - 1
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - High whenever the core is out of reset and capture is on

Sample output (AXI4-Stream)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``m_axis_tdata``
     - out
     - 128
     - Four samples, packed as on the input
   * - ``m_axis_tuser``
     - out
     - 16
     - Delay fraction, bits [31:16] of the fraction field
   * - ``m_axis_tvalid``
     - out
     - 1
     - Beat valid. There is no ``m_axis_tready``, because the interpolator never holds
       the stream back.

AXI4 master
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``ddr_awid``
     - out
     - 5
     - Always 0
   * - ``ddr_awaddr``
     - out
     - 32
     - Burst address, 256-byte aligned
   * - ``ddr_awlen``
     - out
     - 8
     - Always 15 (16 beats)
   * - ``ddr_awsize``
     - out
     - 3
     - Always 4 (16 bytes)
   * - ``ddr_awburst``
     - out
     - 2
     - Always 1 (INCR)
   * - ``ddr_awvalid``, ``ddr_awready``
     - out, in
     - 1, 1
     - AW handshake
   * - ``ddr_wdata``
     - out
     - 128
     - Write data
   * - ``ddr_wstrb``
     - out
     - 16
     - Always all ones
   * - ``ddr_wlast``
     - out
     - 1
     - High on the 16th beat of a burst
   * - ``ddr_wvalid``, ``ddr_wready``
     - out, in
     - 1, 1
     - W handshake
   * - ``ddr_bid``
     - in
     - 5
     - Ignored
   * - ``ddr_bresp``
     - in
     - 2
     - Write response
   * - ``ddr_bvalid``, ``ddr_bready``
     - in, out
     - 1, 1
     - B handshake. ``ddr_bready`` is high whenever the core is out of reset.
   * - ``ddr_arid``
     - out
     - 5
     - Read tag, 0 to NUM_TAGS - 1
   * - ``ddr_araddr``
     - out
     - 32
     - Burst address, 256-byte aligned
   * - ``ddr_arlen``, ``ddr_arsize``, ``ddr_arburst``
     - out
     - 8, 3, 2
     - Always 15, 4 and 1
   * - ``ddr_arvalid``, ``ddr_arready``
     - out, in
     - 1, 1
     - AR handshake
   * - ``ddr_rid``
     - in
     - 5
     - Read tag of the beat
   * - ``ddr_rdata``
     - in
     - 128
     - Read data
   * - ``ddr_rresp``
     - in
     - 2
     - Read response
   * - ``ddr_rlast``
     - in
     - 1
     - Last beat of a burst
   * - ``ddr_rvalid``, ``ddr_rready``
     - in, out
     - 1, 1
     - R handshake. ``ddr_rready`` is high whenever the core is out of reset.

The master has no AxLOCK, AxCACHE, AxPROT, AxQOS or AxREGION signals. The integration ties
them to their AXI4 defaults at the controller.

Register port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request, four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge

Test
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - Bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - Chain inputs. Chains 0 to 6 shift on ``core_clk``, chain 7 on ``cfg_clk``.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, 0 in the RTL until the chains are stitched

Sample packing
--------------

A 128-bit beat holds four samples. Sample k (0 to 3) occupies bits [32k+31:32k], with I in
the low half, [32k+15:32k], and Q in the high half, [32k+31:32k+16]. Both are 16-bit
two's complement. Sample 0 is the earliest. The output uses the same packing.

Timeline
--------

A tick is a cycle in which the input boundary register holds an accepted beat, so the tick
of a beat is the cycle after its ``s_axis_tvalid`` and ``s_axis_tready`` handshake. The
timeline beat T counts ticks from 0 after a core reset. Input sample k of beat T has the
sample index s = 4T + k.

The write side, the issue-side stepper and the output side advance only on ticks. If the
input pauses, the output pauses with it, so the delay in samples never changes with the
input rate.

Burst b holds input samples 96b to 96b + 95, which are input beats 24b to 24b + 23. Block
j (0 to 7) of burst b holds samples 96b + 12j to 96b + 12j + 11, three input beats.
Burst counts are 48 bits wide and wrap after 2^48 bursts, which is 2.8 years of 320 ns
bursts. The wrap is not seen at the ports. Once the issue-side stepper has requested a
burst of 2^47 or more, burst numbers are taken modulo 2^48 and no position lies before
burst 0 until the next core reset.

``s_axis_tready`` is high whenever the core is out of reset and capture is on. Capture is
switched by CTRL.CAPTURE, but the change takes effect only while the count of accepted
beats is a multiple of 24. Capture therefore stops only after the last beat of a burst,
and the input never leaves part of a burst in staging. ``s_axis_tready`` never falls for
buffer state.

Output timing
-------------

Output beat t carries output samples 4t to 4t + 3. If input beat t + OUT_TICKS is accepted
at rising edge k of ``core_clk``, output beat t is presented so that the receiver samples
it at edge k + OUT_LATENCY, that is, 8 edges later. No beat is presented at any other
edge, and ``m_axis_tvalid`` is 0 there. Input beats 0 to 15 release no output beat. At
full input rate the output therefore runs at four samples per cycle, 24 cycles behind the
input beat with the same number.

At its edge, ``m_axis_tvalid`` is 1 exactly when every condition below holds:

- the issue-side stepper had applied a segment at or before beat t, and the position of
  beat t lies in burst 0 or later (pb >= 0, see `Positions and read requests`_),
- output was enabled for the beat (see CTRL.OUTPUT),
- every burst that the beat needs was read for its own request, closed on time, with 16
  beats and no RRESP error,
- the check field of every block that the beat takes a sample from matches.

When the first two conditions hold and a later one fails, the beat sets STATUS.READ_LATE
(missing data) or, with all data present, STATUS.CHECK_FAIL. A beat without a position or
without output enable sets no bit. While ``m_axis_tvalid`` is 0, ``m_axis_tdata`` and
``m_axis_tuser`` are undefined.

When valid, sample k of ``m_axis_tdata`` is the decompressed input sample p(t) + k, and
``m_axis_tuser`` is bits [31:16] of the delay fraction that applies to beat t.

A burst that the beat needs is closed on time when its RLAST handshake takes place at least
two cycles before the tick of beat t. Its data are then always used. A burst whose RLAST
comes after the tick of beat t + 16 is never used for beat t. Between the two, either
outcome is allowed, and the testbench must accept both.

Registers
---------

``reg_addr`` is a word address, and every register is 32 bits wide. Bits that a register
does not define read 0 and ignore writes. Unmapped addresses read 0, ignore writes and are
acknowledged. The registers live in the core domain and are cleared by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 14 52

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0
     - [0] CAPTURE, [1] OUTPUT
   * - 0x01
     - STATUS
     - RW1C
     - 0
     - Sticky event bits, see below
   * - 0x02
     - RING_BASE
     - RW
     - 0
     - [31:8] ring base address, [7:0] read 0
   * - 0x03
     - RING_BURSTS
     - RW
     - 0x0001_0000
     - [23:0] ring size in bursts, at least 64
   * - 0x04
     - READ_LEAD
     - RW
     - 24 x NUM_TAGS + 66 (714)
     - [11:0] issue-side lead in beats, 2 to 4,095; a write of 0 or 1 is taken as 2
   * - 0x05
     - WRITE_PRIORITY
     - RW
     - 8
     - [5:0] staged bursts at which writes go before reads
   * - 0x06
     - BANK_BUSY
     - RW
     - 12
     - [5:0] cycles a bank stays busy after an issue
   * - 0x07
     - SESSION
     - RW
     - 0
     - [11:0] value XORed into every check field
   * - 0x08
     - SEG_INDEX
     - RW
     - 0
     - [6:0] table entry for commit and read-back
   * - 0x09 to 0x0C
     - SEG_WORD0 to SEG_WORD3
     - RW
     - 0
     - Holding register, words 0 to 3 of a segment
   * - 0x0D
     - SEG_CMD
     - WO
     - (reads 0)
     - [0] commit, [1] read-back
   * - 0x0E
     - TIMELINE
     - RO
     - 0
     - T[31:0], the ticks before the cycle in which the access is made
   * - 0x0F
     - TRAJ_STATE
     - RO
     - 0
     - [6:0] entry that the issue-side stepper runs, [8] running
   * - 0x10
     - ID
     - RO
     - 0x4D53_0001
     - Block identifier

CTRL.CAPTURE enables the input as described under `Timeline`_. CTRL.OUTPUT enables the
output. It is taken for each beat at the tick that pops it from the descriptor line (the
tick of beat t + OUT_TICKS). A beat popped with OUTPUT at 0 leaves with ``m_axis_tvalid``
at 0 and sets no status bit, and a beat popped with OUTPUT at 1 follows the normal rules.
Output enable never stops the timeline, the read requests, the fetch of data or the
release of slots.

RING_BURSTS and READ_LEAD are taken only while T is 0, that is, before the first tick
after a core reset. Later writes are ignored, and a read returns the value in use.
RING_BASE, WRITE_PRIORITY, BANK_BUSY and SESSION take effect at once. A change of
RING_BASE or SESSION while capture is on makes the blocks written before it fail their
check when they are read.

A write takes effect in the core before ``reg_ack`` rises for it. Every status event
sets its bit within 8 ``core_clk`` cycles. For an output beat the event is its
presentation. A bit that is set and cleared in the same cycle
stays set.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 6 18 76

   * - Bit
     - Name
     - Set by
   * - 0
     - STAGING_DROP
     - A burst dropped because staging was full when it arrived, or because a drop run
       was in progress
   * - 1
     - COMMIT_REFUSED
     - A commit refused because it addressed the running or the prefetched entry
   * - 2
     - SEGMENT_LATE
     - A segment applied at an issue beat other than its start
   * - 3
     - READ_LATE
     - An output beat with a position and output enable whose data were missing: the
       request was dropped or discarded, the slot holds another request, or the burst was
       not closed on time, was short or had an RRESP error
   * - 4
     - CHECK_FAIL
     - An output beat with all its data present whose blocks include one with a wrong
       check field
   * - 5
     - R_PROTOCOL
     - An R beat whose RID is not outstanding, an RLAST before the 16th beat, or any
       beat after the 16th
   * - 6
     - RRESP_ERROR
     - An R beat of an outstanding tag with RRESP other than OKAY
   * - 7
     - BRESP_ERROR
     - A B response with BRESP other than OKAY
   * - 8
     - REQUEST_DROP
     - A read request made while 32 requests were queued

Segment table
-------------

The table holds 128 entries. An entry is a segment of four words, written into SEG_WORD0
to SEG_WORD3 and committed whole.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - [31:0]
     - Start, the output beat at which the segment takes effect (T[31:0])
   * - 1
     - [31:0]
     - Delay fraction, unit 2^-32 sample
   * - 2
     - [6:0]
     - Delay offset in samples, 0 to 95
   * - 2
     - [31:8]
     - Delay in bursts (96 samples each)
   * - 3
     - [27:0]
     - Rate, signed, unit 2^-32 sample per beat

The steppers ignore word 2 bit 7 and word 3 bits [31:28]. The holding register and the
table keep them, and a read-back returns them. An offset above 95 is not allowed, and
the block does not check it. The rate field covers less than 1/32 sample per beat in
either direction. The delay of the segment is D = 96 x bursts + offset + fraction, and the
integer delay is Di = 96 x bursts + offset.

Entry n is stored in table rows 2n and 2n + 1. Row 2n holds word 1 in ``u_table[1]`` and
word 0 in ``u_table[0]``, row 2n + 1 holds word 3 and word 2.

Each entry has a valid bit. A commit sets it, and a core reset clears it. The issue-side
stepper clears it when it applies the entry. The table contents are not cleared by a
reset.

Writing SEG_CMD with bit 0 set commits the holding register to entry SEG_INDEX. The commit
is refused, and sets COMMIT_REFUSED, when the entry is the one the issue-side stepper
runs, or when it is the next entry (the running entry + 1, modulo 128) and the stepper
has already prefetched it. Before the first application the next entry is entry 0. A
valid next entry is prefetched within 8 core cycles of becoming valid or becoming the
next entry, so a commit inside that window can go either way. Every other commit is
made, sets the valid bit and leaves the holding register unchanged. A commit to the next
entry before its prefetch starts the prefetch again, so the stepper never uses old
contents and never reads half a segment.

Writing SEG_CMD with bit 1 set copies entry SEG_INDEX into the holding register, whatever
its valid bit. If both bits are set, only the commit is made. A commit or read-back is
complete before the next register access is made. The valid bits cannot be read, but
TRAJ_STATE shows the running entry. The entries that the stepper has passed are invalid and
can be written again, and the running entry can be written once the stepper has moved on.

A commit is judged against the stepper's state in one core cycle between the rise of
``reg_req`` and the rise of ``reg_ack``. When the stepper applies a segment in that same
cycle, the application counts first.

Stepping
--------

Two steppers produce the same delay sequence. The issue-side stepper runs READ_LEAD beats
ahead of the output. At the tick of beat T it works on issue beat ti = T + READ_LEAD. The
output-side stepper works on beat t = T at the same tick.

The issue-side stepper holds the next entry (prefetched) and at each tick does one of the
following:

- It applies the next entry at ti when the entry is valid, (ti - start) modulo 2^32 is
  below 2^31, and at least 256 beats have passed since the previous application (or none
  was made). The delay becomes the segment's D, the rate becomes the segment's rate, the
  entry's valid bit clears, and the entry after it becomes the next one. If ti differs
  from the start, SEGMENT_LATE is set.
- Otherwise it steps: D(ti) = D(ti - 1) + rate. The fraction carries into the offset, the
  offset wraps from 95 to 0 into the bursts and from 0 to 95 out of them. The bursts field
  wraps modulo 2^24.

Before the first application the stepper is idle and makes no requests. Entry 0 is always
the first to be applied. A segment that becomes valid after its start has passed is
applied at the current issue beat and is late. While the next entry is invalid, the
current segment continues at its rate, so a late refill never plays old entries.

A late segment starts from its own D at the beat of its application. Its delay is not
extrapolated from its start.

Segments are applied at least 256 beats apart, which is the minimum segment length. A
segment whose start is less than 256 beats after the previous application is applied 256
beats after it, and is late. The first application can happen at ti = READ_LEAD at the
earliest, so the first segment should start at READ_LEAD or later.

Each application goes into a sixteen-entry FIFO with its beat. The FIFO cannot fill,
because READ_LEAD is below 4,096 beats and applications are at least 256 beats apart. The
output-side stepper applies a record when t equals its beat and steps at every other tick.
Both steppers therefore give the same D(t) for every beat.

A segment whose delay is RING_BURSTS bursts or more, which lies above the maximum delay, is
applied no earlier than 24 core cycles after its prefetch, so a commit of such an entry
close to its start can make it late.

Positions and read requests
---------------------------

The position of beat t is p(t) = 4t - Di(t), the input sample index of output sample 4t.
It is split into a burst pb = floor(p / 96) and an offset po = p mod 96. Beat t needs
samples p to p + 3, which lie in burst pb, and also in burst pb + 1 when po > 92.

The issue-side stepper takes the bursts that beat ti needs in this order: pb, then pb + 1
if needed. For each one with a burst number of 0 or more that differs from the last burst
requested, it makes a request with the next request number n. Request numbers count from
0 after a core reset. A burst below 0 gets no request and no number. A beat with pb < 0
has no position, so it leaves with ``m_axis_tvalid`` at 0 and sets no bit. After a jump
the same burst can be requested again, and the new request gets a new number and a new
slot.

Request n uses reorder-buffer slot n mod 32. A beat that needs two bursts uses requests n
and n + 1.

Requests enter a queue and leave it in order. The queue holds 32 requests, not counting
the one in the AR register. A request that finds the queue full
is dropped and sets REQUEST_DROP. Its number is used up all the same. The AR sequence on
the port is the request sequence less dropped and discarded requests.

A request counts as passed once a later request has been made and the output-side stepper
has gone beyond its last beat. A queued request that is passed is discarded without an AR
no later than the fourth cycle after the tick at which it came to count as passed. The
newest request is never discarded, because a later beat can still use it.

Compressed block and DRAM layout
--------------------------------

The compressor packs the 12 samples of a block (24 values v, each 16 bits signed) into
256 bits.

- Exponent. For each value, mag(v) = v when v >= 0 and ~v (bitwise inverse) otherwise.
  The OR of the 24 magnitudes is m, and e = max(0, bitlength(m) - 9). The exponent is
  therefore 0 to 6.
- Mantissa. For e = 0, q = v. For e > 0, q = (v + 2^(e-1)) >> e, an arithmetic shift
  that rounds half up. The sum needs 17 bits (32767 + 32 must not wrap). q is then
  saturated to -512 to 511. Only +512 can occur, and it becomes 511.
- Decompression. The output value is the 10-bit q sign-extended and shifted left by e,
  kept to 16 bits.

.. list-table:: Block layout
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [20j+9:20j]
     - I mantissa of sample j (j = 0 to 11)
   * - [20j+19:20j+10]
     - Q mantissa of sample j
   * - [243:240]
     - Exponent e
   * - [255:244]
     - Check field

The check field is {lap[3:0], block_index[7:0]} XOR SESSION[11:0]. The block index is
8b + j, so its low 8 bits are {b[4:0], j[2:0]}. The lap is b div RING_BURSTS, counted
from 0 after a core reset. The output side compares the field of every block it uses with
the value expected for the burst and block that it asked for and the SESSION in effect
when the block is read from the reorder buffer. That read lies between the tick of the
first beat that uses the block and that beat's presentation, and later beats that use
the same block keep its result. A
block from an earlier lap, from a dropped burst, from a burst never written or from the
run before the last core reset (after firmware changed SESSION) fails the check.
Firmware writes a new SESSION after every core reset, before it turns capture on.

A block is sent as two 128-bit beats, bits [127:0] first. A burst is 16 beats, blocks 0 to
7 in order. Burst b is written at

  AWADDR = RING_BASE + 256 x (b mod RING_BURSTS)

and read from the same address. The ring index b mod RING_BURSTS is kept by a counter that
steps with the timeline. The ring must lie within the 32-bit address space.

AXI4 master behaviour
---------------------

Writes
~~~~~~

Every full staged burst is written with one AW and 16 W beats. AWID is 0, so B responses
return in order. The W beats of a burst follow its AW in order, and WVALID stays high from
the first to the last beat of a burst, apart from the effect of ``ddr_wready``. The W
beats may be presented before the AW handshake has taken place, as AXI4 allows, but never
before AWVALID has risen for that burst. The number of write bursts that await their B
response is not limited.

The controller must map address bits [10:8] to the DRAM bank, so that consecutive bursts
rotate over the eight banks.

A B response completes the oldest burst that awaits one. BID is ignored. BRESP other than
OKAY sets BRESP_ERROR, and the burst counts as completed all the same. The controller must
return exactly one B for each write burst, after its last W beat. A B response that no
burst awaits is ignored, whatever its BRESP.

Staging has 32 burst buffers (768 input beats). A burst is admitted when its first block
leaves the compressor, if a buffer is free and no drop run is in progress. A buffer is
freed when its last beat has been read out of staging. At most four beats of a burst are
past staging at once, the W register included, so the buffer is free by the cycle of its
13th W handshake at the latest. A burst
that is not admitted is dropped whole. It sends no AW and no W, and sets STAGING_DROP.
Every following burst is dropped as well until each burst admitted before the first drop
has its B response, and the write-completed count then steps over the whole run at once.
Later reads are therefore not held, and reads of a dropped burst fail the check. Capture
and drops only ever act on whole bursts, so the 24-beat grid is kept. The first block of
burst b leaves the compressor in the third cycle after the tick of beat 24b + 2, and a
buffer freed in that cycle counts as free.

Reads
~~~~~

Each read is one AR of 16 beats. ARID is a free tag, 0 to NUM_TAGS - 1. The order in which
tags are used is free. A tag is taken when the AR register names it and freed by the
RLAST of its burst, so no tag has two bursts outstanding. A tag is outstanding from its
AR handshake to that RLAST handshake, and a beat taken on the edge of the AR handshake
does not belong to the new burst. A tag freed by an RLAST handshake in cycle r can be
on ``ddr_arvalid`` again from cycle r + 1, because a read waiting in the AR register
names it on the edge of that handshake. A tag that no read takes there is free for issue
from cycle r + 2, so a read that becomes ready later presents it from cycle r + 3.

R beats of different tags may arrive in any order and interleave in any way. Each beat is
written at row slot x 16 + k of the reorder buffer, where the slot is that of the tag's
request and k counts the tag's beats. A burst closes at RLAST whatever its beat count.

- An R beat whose RID is not outstanding is dropped and sets R_PROTOCOL.
- An RLAST before the 16th beat closes the burst short and sets R_PROTOCOL. The burst is
  incomplete, and every beat that needs it leaves with ``m_axis_tvalid`` at 0.
- A beat after the 16th is dropped and sets R_PROTOCOL. If it carries RLAST, it still
  closes the burst.
- RRESP other than OKAY on a beat of an outstanding tag sets RRESP_ERROR, and every beat
  that needs the burst leaves with ``m_axis_tvalid`` at 0.

A slot is free again once the output has passed the last beat that uses its request and
the burst has closed. It is free for issue no later than the cycle after the tick that
pops that beat (the tick of the last beat + 16), or, where beats without a position follow
that beat, no later than the later of that cycle and the ninth cycle after the tick of the
first beat after them that has a position. A burst that the output abandoned keeps
its slot until its RLAST, so its late beats never land in a reused slot.

Issue
~~~~~

Each cycle the scheduler issues at most one AW or AR, which means that it loads the AW or
the AR output register. A write is ready when a full burst is staged. A read is ready
when its request is at the head of the queue, its burst is completed (B received or
dropped), a tag is free, its slot is free, its bank is free, the AR register is empty,
and its request number is less than 32 above the lowest request that the output-side
stepper still needs (or below 32 before that stepper has made a request). Across beats
without a position, that is the last request that the stepper made. The last condition
matters only when the two requests before it on its slot were dropped or discarded. It
keeps every slot's record within 64 requests of the output, because a slot records its
request number modulo 64. A bank is
busy for BANK_BUSY cycles after an AW to it is issued or an AR to it is presented
(ARVALID rises). When both are ready, the read goes
first, unless staging holds WRITE_PRIORITY or more full bursts. On the port, AWVALID or
ARVALID for a bank rises at least BANK_BUSY cycles after the previous one for that bank.

A read is also ready when no tag is free but an outstanding burst has received exactly 15
beats. It is then loaded into the AR register with ARVALID low and waits there for a
tag. The tag is named, and ARVALID rises, on the edge of the next RLAST handshake of an
outstanding burst, or on the edge after a free tag is offered (see Reads), whichever
comes first. Naming is not an issue, so ARVALID of a waiting read can rise in the same
cycle as AWVALID. While the read waits, its bank counts as busy.

A request reaches ``ddr_arvalid`` no later than the seventh cycle after the tick that made
it, when the queue and the AR register ahead of it are empty, its burst is completed, and a tag, its slot and
its bank are free. This holds in particular for the first read after a segment boundary
(the tick at which the issue-side stepper applies the segment). The testbench checks it
with an assertion. When the read waits for its B response, a tag, its slot, its bank or
the AR register, ARVALID rises no later than the third cycle after the last of these is
met, plus the bank window and one cycle for each AW issued meanwhile.

Read lead and delay limits
--------------------------

Read latency λ is counted in ``core_clk`` cycles from the AR handshake to the RLAST
handshake of the same burst. λ_W is the controller's write latency, from the WLAST
handshake to the B handshake. The figures below hold at full input rate. A slower input
only helps, because the timeline then advances more slowly than the clock.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Limit
     - Value
   * - Minimum segment length
     - 256 beats
   * - Minimum integer delay
     - Di_min = 4 x (λ_W + λ + 2 x BANK_BUSY + 68) samples, 4 x (λ_W + λ + 92) at
       the default BANK_BUSY
   * - Maximum integer delay
     - Di_max = 96 x (RING_BURSTS - 1) samples
   * - Default READ_LEAD
     - 24 x NUM_TAGS + 66 beats, 714 at NUM_TAGS = 27
   * - Largest useful READ_LEAD
     - 729 beats

The minimum delay follows from the write path. The last beat of burst b has its tick 23
beats after its first. The block puts WLAST on the port within 40 + BANK_BUSY cycles of
that tick when ``ddr_awready`` and ``ddr_wready`` are high, staging holds no older burst
and no read waits in the AR register for a tag on the burst's bank. The bound grows by
BANK_BUSY for each read to the burst's bank that goes first, and by one cycle for each
read issued meanwhile. A waiting read holds
its bank until an RLAST handshake names its tag, so a controller that holds back the
last beat of a burst delays such a write by as long, and the minimum delay grows by as
much. After λ_W the B response arrives, the AR handshake follows at most 3 cycles later
(plus up to BANK_BUSY for its bank), and the RLAST must come two cycles before the tick of the
first beat that needs sample 96b. That beat is ceil((Di - 3) / 4) beats after beat 24b.
With a smaller delay the reads wait for their B responses, the beats leave with
``m_axis_tvalid`` at 0 and set READ_LATE, requests whose beats have passed are
discarded, and the request queue can fill (REQUEST_DROP). Nothing else goes wrong, and
full rate returns from the beat READ_LEAD + 100 beats after the first beat whose delay is
back above the minimum.

Every value from 2 to 4,095 works, but a lead above 729 beats gains nothing, because the
slots bind first, and at the minimum
delay with the shortest read latency (16 cycles) it can fill the request queue.

The maximum delay keeps every read of burst b ahead of the AW of burst b + RING_BURSTS,
which uses the same address. The block has no interlock for that pair. With a larger
delay, a read can return the newer lap, which fails the check.

Read latency and tags
~~~~~~~~~~~~~~~~~~~~~

Full rate means that every beat with a position leaves valid. Three limits apply.

- Tags. A tag is busy for λ + 1 cycles per burst, from its AR handshake to the AR
  handshake that uses it next. One burst is read every 24 beats, so N tags carry
  λ <= 24N - 1.
- Lead. A request reaches AR within 7 cycles, the bank can add BANK_BUSY, and the burst
  must close two cycles before the tick of its first beat, so λ <= READ_LEAD - 9 -
  BANK_BUSY. The default READ_LEAD keeps 48 cycles more for the two extra reads that a
  jump can make.
- Slots. Request n + 32 takes the slot of request n. Between the last beat that uses
  request n and the first beat of request n + 32 lie at least 744 beats on a steady
  trajectory (738 at the largest falling rate). Each segment boundary within those 32
  requests can take 48 beats of that, because a jump makes up to two extra requests. The
  slot of request n is free for issue in the cycle after its last beat is popped (where
  beats without a position follow it, nine cycles after the tick of the first beat with a
  position, if that is later), 16 ticks after that beat's descriptor. The AR handshake
  follows one cycle later at the earliest, the bank window can add BANK_BUSY, and the burst must close two cycles before
  the tick of its first beat. This gives λ <= 718 - 48k - BANK_BUSY, with k boundaries that jump within 744 beats.

A jump also puts its two extra reads on the tags. The tags clear them before the next
jump when jumping boundaries are at least J beats apart and λ <= 24N x J / (J + 48) - 1.
A falling delay reads slightly more than one burst per 24 beats, which lowers the tag
figure by up to 0.8%.

With BANK_BUSY at 12 the slot limit is 706 cycles without jumps and 658 with one jump
in 744 beats. The tag limit 24N - 1 stays below 658 only for N <= 27, so we limit
NUM_TAGS to 27. At 28 tags the tag limit would be 671 cycles, and a jump at that latency
would find no free slot in time. The 16-beat lookahead of the output, the bank window and
the block's own four cycles of turnaround cost the slots about 32 beats, which is why the
bound is one tag lower than 28.

.. list-table:: Read latency at full rate (BANK_BUSY = 12)
   :header-rows: 1
   :widths: 14 18 22 23 23

   * - NUM_TAGS
     - READ_LEAD
     - No jump
     - Jumps 768 beats apart
     - Jumps 256 beats apart
   * - 16
     - 450
     - 383
     - 360
     - 322
   * - 20
     - 546
     - 479
     - 450
     - 403
   * - 24
     - 642
     - 575
     - 541
     - 484
   * - 27
     - 714
     - 647
     - 608
     - 544

A single jump is covered at the figure of the first column, because the lead keeps 48
cycles for its extra reads. The last column is also held by the slots at 562 cycles
(k = 3). The requirement of full
rate below 24 x NUM_TAGS cycles is met up to 24 x NUM_TAGS - 1 on trajectories without
jumps, which is the largest whole latency under that bound. With jumps the table gives
the figure.

After a stall of the AR channel, requests whose beats have passed are discarded, and no
tag or slot is lost. With λ at most 12 x NUM_TAGS, every beat whose descriptor is made
READ_LEAD + 800 ticks or more after ``ddr_arready`` returns leaves valid.

Throughput
----------

At full rate the block takes four samples per cycle and gives four samples per cycle. A
burst of 16 beats holds 96 samples, which is 24 input beats, so the block writes one
burst and reads one burst every 24 cycles. W and R are then 67% busy, and AW and AR
carry one burst each per 24 cycles.

Speed grades
------------

The block is specified at 75 MHz. The emulator's faster model runs ``core_clk`` at
80 MHz (12.5 ns), which gives 320 MS/s each way. The same layout of each revision must
meet both grades. Function, throughput (four samples per cycle each way) and the
full-rate read latency in cycles are the same at both, and the testbench runs each grade
at its own period.

At 80 MHz the top keeps its share of each cycle on every ``core_clk`` port, so every
budget is the 75 MHz budget times 12.5 / 13.333. ``cfg_clk`` stays at 40 ns with the
register port's 16 ns, and scan shift stays at 40 ns with 40% of the period on each
port. Uncertainty is 0.4 ns for setup and 50 ps for hold at both grades. Budgets are
given from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Port group, functional mode
     - Base, 75 MHz
     - Base, 80 MHz
     - Revision B, 75 MHz
     - Revision B, 80 MHz
   * - ``ddr_`` inputs and outputs
     - 6.0 ns
     - 5.625 ns
     - 7.3 ns
     - 6.844 ns
   * - ``s_axis_`` inputs and ``s_axis_tready``
     - 5.3 ns
     - 4.969 ns
     - 5.3 ns
     - 4.969 ns
   * - ``m_axis_`` outputs
     - 5.3 ns
     - 4.969 ns
     - 6.7 ns
     - 6.281 ns
   * - ``scan_`` ports on ``core_clk``
     - 40%
     - 40%
     - 40%
     - 40%

Setup is judged at ss (1.60 V, 100 C) with OCV, and hold also at ff, in both modes. The
mean insertion delay of ``core_clk`` at the registers and SRAM clock pins is 3.5 ns at
ss, within 0.05 ns, and every sink lies inside a window of at most 0.6 ns. Workload
power at tt is at most 136.0 mW for the base and 136.7 mW for revision B at 80 MHz, and
at most 119.2 mW and 120.1 mW at 75 MHz.

Resets
------

Both resets are asserted and released synchronously to ``core_clk`` for the flops on
``core_clk``, through two-flop synchronizers. On ``cfg_clk`` flops, ``cfg_rst_n`` asserts
at once and is released through a two-flop synchronizer. With ``test_mode`` low, both
clocks must run while either reset is asserted.

``test_mode`` bypasses the synchronizers. With it high, each reset acts at once from its
pin on every flop that it clears, and needs no minimum length and no clock edge. A pulse
that falls and rises between two clock edges clears them all. The synchronizers still
follow the pins, so a reset that ends less than two edges of their clock before
``test_mode`` falls can last until the second edge.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - ``core_rst_n`` alone
     - ``cfg_rst_n`` alone
   * - Clears
     - Every core register, the timeline, burst, request and lap counters, tags, slots,
       the request queue, staging, the segment FIFO, the table's valid bits, CTRL, STATUS
       and the configuration registers. The table and DRAM contents are kept.
     - The register port and the core half of the handshake (request synchronizer and
       acknowledge). The core's read-data hold register is not cleared, because every
       access loads it on the edge at which its acknowledge rises. Registers and the
       core keep running.
   * - Ports during reset
     - ``s_axis_tready``, ``m_axis_tvalid`` and every AXI valid and ready output are 0.
       They are 0 from the second ``core_clk`` edge after ``core_rst_n`` falls, and
       ``ddr_bready`` and ``ddr_rready`` rise at the third edge after it rises. A register
       request is not acknowledged until the core is out of reset.
     - ``reg_ack`` is 0 and ``reg_req`` is not taken.
   * - After release
     - Capture and output are off. T starts from 0 at the first accepted beat.
     - A held ``reg_req`` is taken once the port is out of reset.
   * - Register access in flight
     - An access made before the reset completes its handshake with the data read before
       the reset. Its write is then cleared by the reset. A request that meets the reset
       waits for it to end and is then made once.
     - The request is dropped, and the access is made once or not at all, never in part.
       A ``reg_req`` that stays high through the reset is taken again as a new request
       once the port is out of reset, so an access made before the reset is made a
       second time.

``core_rst_n`` is also the reset of the AXI4 master. The DDR controller's port must be
reset with it, since outstanding transactions are forgotten. A response that arrives
after the reset is treated as unexpected (R_PROTOCOL, or ignored for B).

With ``test_mode`` low, each reset must be held for at least 8 ``cfg_clk`` cycles
(320 ns). The longest chain that a reset must clear is the core half of the register
handshake. ``cfg_rst_n`` reaches it
through a two-flop synchronizer and clears it one edge later, 3 ``core_clk`` cycles, which
is 120 ns with ``core_clk`` at its 25 MHz shift rate. The acknowledge that was in flight
then needs one handshake phase to leave the port side, two synchronizer flops and the
``reg_ack`` register, 3 ``cfg_clk`` cycles or 120 ns. With one ``cfg_clk`` cycle for the
unknown phase between the clocks and one for the host, this gives 320 ns. The same figure
covers ``core_rst_n``, which needs 3 ``core_clk`` cycles itself, and both resets
together. Random flop contents at power-up are cleared within the same time.

Register handshake
------------------

The handshake has four phases:

#. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
#. The block makes the access once and raises ``reg_ack``. For a read, ``reg_rdata`` is
   valid from then until ``reg_ack`` falls.
#. The host drops ``reg_req`` and may then change the other inputs.
#. The block drops ``reg_ack``. The host raises the next request only after that.

With the core out of reset, each of the block's phases takes at most 8 ``cfg_clk`` cycles.
The access itself is made in one ``core_clk`` cycle, so a write is never seen in part.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Commit to the running entry, or to the next entry once it is prefetched
     - Refused, COMMIT_REFUSED
   * - Commit to the next entry before its prefetch
     - Made, and the stepper reads the entry again before it can apply it
   * - Commit to any other entry
     - Made
   * - Commit in the cycle of an application
     - The application counts first
   * - Read-back and commit of one entry
     - In register order
   * - Read of burst b and the write of burst b
     - The read waits for the B response, or for the drop of the burst
   * - Read of burst b and the write of burst b + RING_BURSTS
     - No interlock. The maximum delay keeps them apart, and a read that returns the newer
       lap fails the check
   * - AW and AR ready in the same cycle
     - The read goes first unless staging holds WRITE_PRIORITY full bursts
   * - AW or AR to a busy bank
     - Waits until the bank is free. The other channel may go first
   * - Two requests for the same burst (after a jump)
     - Both are read, each into its own slot
   * - R beats of several tags
     - Any order and interleaving. Each tag counts its own beats
   * - Request that the output overtakes before its AR
     - Discarded without AR. Its beats set READ_LATE
   * - Request made while the queue is full
     - Dropped, REQUEST_DROP. Its beats set READ_LATE
   * - New burst while staging is full
     - Dropped whole, STAGING_DROP
   * - Late R beats of an abandoned burst
     - Land in its own slot, which stays taken until RLAST
   * - Register access and a core reset
     - Made before the reset (completes), or waits and is made after it
   * - Register access and a cfg reset
     - Made once or not at all, and once more after the reset if ``reg_req`` stays high
       through it
   * - Status event and a write of 1 to its bit in one cycle
     - The bit stays set
   * - CTRL.CAPTURE change inside a burst
     - Takes effect at the end of the burst
   * - CTRL.OUTPUT change
     - Applies from the next beat popped after the write
   * - RING_BURSTS or READ_LEAD written after the first tick
     - Ignored
