MARACAS-ALB interface
=====================

MARACAS-ALB takes routing headers from 16 ingress ports on eight decision
pipes and returns, for each header, the egress port that it must leave on. This
document gives everything that can be seen at the block's ports and registers.
The internal pipeline, floorplan and clocking are in the plan. Sizes below are
for ``PIPES_PER_SLICE`` = 2, which gives ``NPIPE`` = 8 pipes. Pipe *p* of the
block is pipe *p* mod 2 of slice *p* / 2 (``u_slice0`` to ``u_slice3``).

Bit ranges follow SystemVerilog. A vector port carries pipe *p* in the slice
``[W*p +: W]``, where W is the per-pipe width.

Block ports
-----------

========================  =====  ======  ==========================================================
Port                      Dir    Width   Function
========================  =====  ======  ==========================================================
``clk``                   in     1       Core clock, 1.11 GHz
``rst_n``                 in     1       Core reset, active low, asynchronous assertion and release
``hclk``                  in     1       AHB clock, 400 MHz, asynchronous to ``clk``
``ahb_hresetn``           in     1       AHB reset, active low, released in step with ``hclk``
``hdr_valid``             in     8       Header valid, one per pipe
``hdr_data``              in     768     Header, 96 bits per pipe
``hdr_ready``             out    8       Pipe accepts a header in this cycle
``dec_valid``             out    8       Decision valid
``dec_port``              out    48      Egress port, 6 bits per pipe
``dec_group``             out    72      Path group of the decision, 9 bits per pipe
``dec_err``               out    8       No egress port could be chosen
``occ_data``              in     512     Credit occupancy, 8 bits per egress port
``ahb_hsel``              in     1       AHB-Lite slave select
``ahb_haddr``             in     16      Byte address
``ahb_htrans``            in     2       Transfer type
``ahb_hwrite``            in     1       Write
``ahb_hsize``             in     3       Transfer size; only 32-bit (2) is supported
``ahb_hwdata``            in     32      Write data
``ahb_hready``            in     1       Bus ready
``ahb_hreadyout``         out    1       Slave ready
``ahb_hresp``             out    1       Response, 1 = ERROR
``ahb_hrdata``            out    32      Read data
``scan_en``               in     1       Scan shift enable; 0 in functional mode
``scan_in``               in     20      Scan chain inputs
``scan_out``              out    20      Scan chain outputs
========================  =====  ======  ==========================================================

Every input except ``rst_n`` is sampled on the rising edge of its clock:
``ahb_*`` on ``hclk``, and the rest on ``clk``. ``scan_in`` and ``scan_out``
carry only scan data, and in functional mode ``scan_out`` has no defined value.

Header link
-----------

A header is accepted on a rising edge of ``clk`` at which ``hdr_valid[p]`` and
``hdr_ready[p]`` are both high. ``hdr_ready`` comes from a register, so you can
use it in the cycle in which it is presented. A header offered while
``hdr_ready`` is low is not taken and is not remembered. ``hdr_data`` is
ignored when ``hdr_valid`` is low.

Header format (per pipe, 96 bits):

=========  ======================  ==============================================
Bits       Field                   Use
=========  ======================  ==============================================
[11:0]     destination port ID     path group = bits [8:0]
[23:12]    source port ID          hashed
[69:24]    cache-line address      hashed
[73:70]    message class           selects ordered or unordered handling
[95:74]    reserved                ignored
=========  ======================  ==============================================

``hdr_ready[p]`` is low while any of the following holds for pipe *p*, and high otherwise:

* the core domain is in reset or initializing (see Resets),
* the wait after reset or after a flush has not ended,
* ``PIPE_CTRL.HOLD`` is set,
* a flush is in progress, or
* a path-set commit is taking its two lookup slots.

Decisions
---------

Each accepted header gives exactly one decision, in order, ten cycles after
acceptance: for a header accepted at edge *n*, ``dec_valid[p]`` is high from
edge *n* + 9, so that a receiver samples the decision at edge *n* + 10. There is no back-pressure on the decision side.
While ``dec_valid[p]`` is low, ``dec_port``, ``dec_group`` and ``dec_err`` of
that pipe are 0.

=============  ==============================================================
Output         Value with ``dec_valid`` high
=============  ==============================================================
``dec_group``  the header's path group, destination port ID bits [8:0]
``dec_err``    1 if the group has no valid candidate, or if either half of
               its path set has an uncorrectable error
``dec_port``   the chosen egress port, or 0 with ``dec_err``
=============  ==============================================================

Hash
----

The flow bucket and tag come from a CRC with the CRC-32C polynomial over the
58-bit message M = {source port ID, address}, M[57] = source port ID bit 11
first. The CRC register starts at all ones, shifts left one message bit per step with
feedback ``crc[31] ^ M[i]``, and XORs the polynomial 0x1EDC6F41 whenever the
feedback is 1. There is no reflection and no final inversion. The flow bucket
is ``crc[8:0]`` and the tag is ``crc[17:9]``.

Decide rule
-----------

Each pipe scores the 16 candidates of the header's group. A candidate's score
is 9 bits, {not valid, congestion level of its port}, so an invalid candidate
scores above every valid one. The least-loaded candidate is the one with the
lowest score. Among equal scores the candidate with the lowest value of
(index XOR tag[3:0]) wins.

The fallback candidate is the first valid candidate at or after index
tag[3:0], counting upward and wrapping from 15 to 0.

A header is ordered when bit *class* of ``ORDER_MASK`` is 1. An unordered
header leaves on the least-loaded candidate and neither reads nor writes its
bucket. An ordered header reads its bucket {valid, port, tag, timestamp} and
applies this rule, where *now* is the pipe's 16-bit cycle count in the cycle
of the decision and the bound is ``max(SKEW_BOUND, 8)``. The bucket's age is
the number of cycles since its last ordered decision, which for two headers
of one bucket is the number of cycles between their acceptance edges. The
age is exact for every idle time: the timestamp gives it modulo 2^16, and the
pipe also counts the wraps of its cycle count since each bucket was written.



==========================================  ==================  ==================================
Bucket                                      Egress port         Bucket written
==========================================  ==================  ==================================
idle: not valid, or age > bound             least-loaded        {1, least-loaded, header tag, now}
busy, stored port is a valid candidate      stored port         {1, stored port, header tag, now}
busy, stored port is not a valid candidate  fallback            {1, stored port, header tag, now}
==========================================  ==================  ==================================

Every ordered decision without ``dec_err`` writes the whole bucket. A
fallback leaves the stored port in the bucket, never the fallback port, and
the stored tag is always that of the bucket's last ordered header, not of the
header that set its port. A group with no valid candidate, or with an
uncorrectable error in either half, gives ``dec_err`` and writes no bucket,
ordered or not. A decision sees every bucket write of the decisions before
it, including the one made in the previous cycle, for the tag as for the port
and timestamp.

From release 1.3 a candidate whose port is disabled is not a valid
candidate in any of these rules, whatever its valid bit (see Port disable).

Same-address order holds while the path set is unchanged: a bucket changes
its port only after every flow in it has been quiet for the bound. To change a
path set without reordering, use the procedure under Path-set changes.

Shared buckets
--------------

Flows whose hashes fall in one bucket share its port while any of them is
busy, so a shared bucket takes away the load balancer's choice for all of
them. Each pipe counts these meetings in ``CNT_SHARED``. An ordered decision
without ``dec_err`` counts one event when its bucket, as it stands before the
decision, is busy and holds a tag other than the header's. All nine tag bits
are compared. The bucket state is the one that the decide rule reads, so it
includes the write of the bucket's previous ordered decision however few
cycles before it was made. An idle bucket never counts, whatever its tag. A
decision with ``dec_err`` and an unordered header neither count nor change the
tag. The decision itself does not depend on the stored tag.

An event therefore means that the bucket's previous ordered decision, within
the bound, was for another flow. Two flows that alternate in one bucket count
an event at nearly every decision, while a bucket used by one flow alone never
counts. Addresses whose hashes agree in all 18 bits look like one flow and
never count against each other, though each can count against a third.

Use the count to judge how fine the balancing really is. ``CNT_SHARED``
against the number of ordered decisions over the same interval gives the share
of decisions that were pinned by another flow. A large share calls for a
smaller ``SKEW_BOUND``, where the paths' skew allows it, or for fewer ordered
classes in ``ORDER_MASK``.

Path-set table
--------------

Each pipe holds 512 path groups of 16 candidates. Candidate *c* is
{valid, port[5:0]}. Candidates 0 to 7 live in macro 0 and 8 to 15 in macro 1,
each macro row holding two groups (row = group[8:1], half = group[0], half 0
in row bits [63:0]). A half-row is a 64-bit codeword: data bits [55:0] carry
the eight candidates (candidate *i* of the half in bits [7i+6:7i], valid in
bit 7i+6, port in bits [7i+5:7i]), and bits [63:56] carry the check bits.

The code is a Hsiao SEC-DED (64, 56) code. Data bit *j* has as its column the
*j*-th 8-bit value of weight 3 in increasing order (0x07, 0x0B, 0x0D, 0x0E,
0x13, ...), so that the 56 data bits use all 56 such values. Check bit *i* is
the XOR of the data bits whose column has bit *i* set. On a read, the syndrome
is the stored check bits XOR the recomputed ones:

=====================  ======================================================
Syndrome               Result
=====================  ======================================================
0                      clean
weight 1               error in a check bit; data used as read; corrected
weight 3               error in the data bit of that column; bit inverted;
                       corrected
any other value        uncorrectable
=====================  ======================================================

An all-zero half-row is a valid codeword with no valid candidate.

Flow table
----------

Each pipe holds 512 buckets in two 128x64 two-port macros, four buckets a row
(row = bucket[8:2], lane = bucket[1:0], lane *l* in bits [16l+15:16l]).
Macro 0 holds {valid (bit 15), port[5:0] (bits 14:9), tag[8:0] (bits 8:0)}
and macro 1 the 16-bit timestamp. Every ordered decision without ``dec_err``
writes both macros, through the lane's write mask, with the values of the
decide rule's table. The core reset and a flush write zeros into every lane.
The flow table is not readable from the register port. Its effect is seen in
the decisions and in ``CNT_SHARED``.

Congestion
----------

The top registers ``occ_data`` every cycle, filters each port's occupancy and
quantizes it to an 8-bit congestion level. The filter keeps a 16-bit average
*a* (8 integer and 8 fraction bits) per port, cleared by the core reset:

    a' = a + (((occ << 8) - a) >>> k)

with an arithmetic shift, where k = ``CONG_CTRL.FILTER_SHIFT`` (0 to 7; 0 makes
the level follow the occupancy, gain 1). The level is

    level = min(QUANT_MAX, (a >> 8) >> QUANT_SHIFT)

The scores of a header accepted at edge *n* use the levels computed from the
filter state that ``occ_data`` sampled at edge *n* left in slices 1 and 2, and
at edge *n* - 1 in slices 0 and 3. The filter state after a sample depends on
every earlier sample since the reset. An occupancy value therefore reaches
every selector within 7 cycles, against the 10 allowed.

From release 1.3 the level code 0xFF is reserved for a disabled port (see
Port disable), and the level of an enabled port saturates at 0xFE:

    level = 0xFF                                          if the port is disabled
    level = min(QUANT_MAX, 0xFE, (a >> 8) >> QUANT_SHIFT)  otherwise

A ``QUANT_MAX`` of 0xFF, its reset value, therefore acts as 0xFE, and
``CONG_CTRL`` still reads back the value written. Two enabled candidates at
0xFE and 0xFF in release 1.2 tie at 0xFE in release 1.3, and the tie-break
decides between them.

Sampling counters
-----------------

The top keeps a 64-bit counter per path group, shared by all pipes. Every
other cycle it takes a sample slot, and the slots visit the pipes in turn,
0 to ``NPIPE`` - 1. Their phase is not specified. A slot increments the counter of the group of the
decision that its pipe presented, if that decision was valid without
``dec_err``. With a pipe that decides every cycle for N cycles, N a multiple
of 2 x ``NPIPE``, its sampled decisions number exactly N / (2 x ``NPIPE``).

You read a counter with ``SAMPLE_CMD``. The command takes the next sample
slot. If that slot would have taken a sample (a valid decision without
``dec_err``), the sample is dropped and ``SAMPLE_DROPS`` counts it. The 64-bit value is captured in one cycle, so
``SAMPLE_LO`` and ``SAMPLE_HI`` always belong together. With ``CLEAR`` set the
counter is zeroed in the same slot, and the value read is the one before the
clear, so no sample is lost between read and clear.

Register port
-------------

The register port is an AHB-Lite slave with 32-bit data on ``hclk``. Only
word transfers (``ahb_hsize`` = 2) to word-aligned addresses are supported.
Any other size, an unaligned or unmapped address, a write to a read-only
register, a read of a write-only register or of the broadcast block, or a core register access while the core is in reset or
initializing completes with a two-cycle ERROR response and has no effect.
IDLE and BUSY transfers complete at once with OKAY.

Registers below 0x1000 are in the ``hclk`` domain and always complete in a
fixed number of cycles, including while the core is in reset. Registers from
0x1000 are in the core domain. They are reached through a request and
acknowledge crossing, so an access to them takes wait states (about 12
``hclk`` cycles) before it completes. Transfers complete in order, one at a
time. A core register read returns the value of one ``clk`` cycle between
the start and the completion of its transfer, every bit from the same cycle.

AHB registers
~~~~~~~~~~~~~

=======  ===============  ====  ===========  ==================================================
Offset   Name             Acc   Reset        Bits
=======  ===============  ====  ===========  ==================================================
0x0000   ``ID``           RO    0x414C_0801  [31:16] 0x414C, [15:8] ``NPIPE``, [7:0] revision 1
0x0004   ``PORT_STATUS``  RO    see bits     [0] ``CORE_RESET``: the core domain is in reset
                                             (synchronized copy); [1] ``CORE_INIT``: the core
                                             is initializing
=======  ===============  ====  ===========  ==================================================

Core registers, global
~~~~~~~~~~~~~~~~~~~~~~

=======  ===================  ====  ===========  ===============================================
Offset   Name                 Acc   Reset        Bits
=======  ===================  ====  ===========  ===============================================
0x1000   ``CONG_CTRL``        RW    0x00FF_0002  [2:0] ``FILTER_SHIFT`` k; [10:8]
                                                 ``QUANT_SHIFT``; [23:16] ``QUANT_MAX``
0x1004   ``SAMPLE_CMD``       WO    --           [8:0] ``GROUP``; [16] ``CLEAR``. Starts a
                                                 counter read
0x1008   ``SAMPLE_STATUS``    RO    0            [0] ``BUSY``: a counter read is pending
0x100C   ``SAMPLE_LO``        RO    0            counter bits [31:0] of the last read
0x1010   ``SAMPLE_HI``        RO    0            counter bits [63:32] of the last read
0x1014   ``SAMPLE_DROPS``     RW    0            samples dropped for counter reads; a write
                                                 of any value clears it
0x1018   ``PORT_DISABLE_LO``  RW    0            bit *p* set: egress port *p* is disabled
                                                 (from release 1.3)
0x101C   ``PORT_DISABLE_HI``  RW    0            bit *p* set: egress port 32 + *p* is
                                                 disabled (from release 1.3)
=======  ===================  ====  ===========  ===============================================

In release 1.2 offsets 0x1018 and 0x101C are unmapped and complete with ERROR.

Core registers, per pipe
~~~~~~~~~~~~~~~~~~~~~~~~

Pipe *p* has its registers at 0x1100 + 0x40 x *p*. A write to the broadcast
block at 0x1300 + offset goes to that register of every pipe.

=======  ===============  ====  ===========  ===============================================
Offset   Name             Acc   Reset        Bits
=======  ===============  ====  ===========  ===============================================
0x00     ``PIPE_CTRL``    RW    0            [0] ``HOLD``: keep ``hdr_ready`` low;
                                             [1] ``FLUSH``: write 1 to start a flush,
                                             reads as 0
0x04     ``SKEW_BOUND``   RW    0x0000_0800  [15:0] path-skew bound in cycles; values
                                             below 8 act as 8
0x08     ``ORDER_MASK``   RW    0x0000_FFFF  [15:0] bit *c* set: message class *c* is
                                             ordered
0x0C     ``PIPE_STATUS``  RO    see bits     [0] ``SWEEP``: flow-table sweep running;
                                             [1] ``WAIT``: waiting after reset or flush;
                                             [2] ``QUIET``: more than the bound has
                                             passed since the pipe's last decision
                                             or the end of reset;
                                             [3] ``COMMIT``: a path-set commit is
                                             pending; [4] ``READY``: ``hdr_ready``
0x10     ``PS_DATA0``     RW    0            candidates 0 to 3, one a byte
0x14     ``PS_DATA1``     RW    0            candidates 4 to 7
0x18     ``PS_DATA2``     RW    0            candidates 8 to 11
0x1C     ``PS_DATA3``     RW    0            candidates 12 to 15
0x20     ``PS_FLIP0``     RW    0            codeword bits [31:0] to invert, macro 0
0x24     ``PS_FLIP1``     RW    0            codeword bits [63:32] to invert, macro 0
0x28     ``PS_FLIP2``     RW    0            codeword bits [31:0] to invert, macro 1
0x2C     ``PS_FLIP3``     RW    0            codeword bits [63:32] to invert, macro 1
0x30     ``PS_COMMIT``    WO    --           [8:0] group: write the staged path set
0x30     ``CNT_SHARED``   RC    0            ordered decisions that found their bucket
                                             busy with another tag (Shared buckets)
0x34     ``CNT_CORR``     RW    0            lookups that corrected an error
0x38     ``CNT_UNCORR``   RW    0            lookups with an uncorrectable error
0x3C     ``CNT_DEC_ERR``  RW    0            decisions with ``dec_err``
=======  ===============  ====  ===========  ===============================================

In ``PS_DATAn`` candidate 4n + b is in byte b: bit 7 valid, bits [5:0] port,
bit 6 ignored and read as written. In the other registers, bits that the
tables do not name read as 0 and ignore writes. The three counters count the pipe's
lookups (every accepted header is one lookup) that corrected an error in
either half, that found an uncorrectable error in either half, and that gave
``dec_err``. A lookup can count in more than one. They wrap at 2^32 and are
cleared by a write of any value.

``PS_COMMIT`` and ``CNT_SHARED`` share offset 0x30. A write there is a
commit and leaves ``CNT_SHARED`` unchanged, and a read returns
``CNT_SHARED`` and clears it (RC). The count saturates at 0xFFFF_FFFF and
stays there until it is read. A read returns the count as it stood before the
read and zeroes it in the same cycle. An event of that cycle is kept, so the
count is 1 after a read that met an event and 0 after one that did not.
Below saturation, and unless a core reset or an abandoned read intervenes,
every event is therefore returned by exactly one read. An event is in the
count from the cycle in which its decision's ``dec_valid`` is high, so a read
made after the pipe's last decision has left returns every event. In
traffic, a read takes the events up to some cycle between the start and the
completion of its transfer. The core reset clears the count. A flush does
not, because the count is a statistic that software reads over long
intervals and a flush is an operational step. The first decision of each
bucket after a flush finds the bucket idle and does not count.

``PIPE_STATUS.SWEEP``, ``WAIT`` and ``COMMIT`` read 0 when nothing is pending.
``SWEEP`` also covers the ten cycles in which a flush lets the pipeline drain.
``QUIET`` may set one cycle after the bound has passed.

Path-set changes
----------------

A write to ``PS_COMMIT`` encodes the 16 staged candidates into two codewords,
inverts the bits set in ``PS_FLIP0`` to ``PS_FLIP3``, and writes them into the
group's half-rows of both macros. Because the macros have no write mask, the
commit reads the row and writes it back with the other group's half unchanged
(as stored, check bits and any errors included). It takes two lookup slots, in
which ``hdr_ready`` is low for two cycles. Both macros are written in the same
cycle, so a lookup sees the whole old path set or the whole new one. A header
accepted after ``PIPE_STATUS.COMMIT`` reads 0 sees the new set. The staging
and flip registers keep their values after a commit, so clear the flip
registers after an error injection.

A change of a group's candidates while one of its buckets is busy can reorder
an address. To change path sets in traffic without reordering:

1. Set ``PIPE_CTRL.HOLD`` in each affected pipe (broadcast if all).
2. Wait until ``PIPE_STATUS.QUIET`` reads 1 in each of them.
3. Stage and commit the new path sets.
4. Optionally write ``PIPE_CTRL.FLUSH`` = 1 and wait until ``SWEEP`` and
   ``WAIT`` read 0.
5. Clear ``HOLD``.

A flush alone does not keep order across a path-set change, since traffic can
start again before the commit.

Port disable (from release 1.3)
-------------------------------

``PORT_DISABLE_LO`` and ``PORT_DISABLE_HI`` take egress ports out of every
pipe's choice at once, for example when a port's link goes down, without a
path-set change or a flush. Bit *p* of the 64-bit mask
{``PORT_DISABLE_HI``, ``PORT_DISABLE_LO``} set means that port *p* is
disabled. The mask is global and acts on every group of every pipe.

A candidate whose port is disabled is not a valid candidate. The decide rule
is otherwise unchanged:

* The least-loaded choice and the fallback skip a disabled candidate. An
  unordered header takes the least-loaded enabled candidate.
* A busy bucket whose stored port is disabled is treated as one whose stored
  port has left the path set. The header takes the fallback, and the bucket
  keeps its stored port and is written with the header's tag and *now*. If
  the port is enabled again while the bucket is still busy, the bucket's
  headers return to it.
* A group whose valid candidates are all disabled gives ``dec_err`` with
  port 0, writes no bucket and counts in ``CNT_DEC_ERR``, as a group without
  a valid candidate does. Such a decision is not sampled and does not count
  in ``CNT_SHARED``.

Disabling a port moves only the addresses whose current port, stored or
fallback, is that port. Their order across the change is not kept, since
headers sent before it may still be on the disabled link. Every other
address keeps its port and its order, so you can disable a port at any time.

Enabling a port can move addresses that are not on it, while their earlier
headers are still in flight:

* A busy bucket whose stored port is the enabled port returns from its
  fallback to that port.
* An address that is on its fallback, and whose fallback index lies past the
  enabled candidate when counted from tag[3:0], moves to the enabled
  candidate, although its bucket's stored port has not changed.

Either move can reorder the address, and a flush written after the enable
comes too late to prevent it. Enable ports as you change a path set:

1. Set ``PIPE_CTRL.HOLD`` in every pipe (broadcast).
2. Wait until ``PIPE_STATUS.QUIET`` reads 1 in every pipe.
3. Clear the ports' bits in ``PORT_DISABLE_LO`` and ``PORT_DISABLE_HI``.
4. Clear ``HOLD`` in every pipe.

Once every pipe has been quiet for the bound, every bucket is idle and every
address takes a fresh least-loaded decision, so no address is reordered.

A mask write takes effect per slice, counted from the core clock edge *w* at
which the register takes the written value. The first header decided with
the new mask is the one accepted at edge *w* - 1 or later in slices 1 and 2
(pipes 2 to 5), and at edge *w* or later in slices 0 and 3 (pipes 0, 1, 6
and 7). Every header accepted before that uses the old mask, and a header
uses one mask for its whole decision. The register port completes the write
after edge *w* + 1, so a header accepted after the write has completed is
decided with the new mask in every pipe.

The core reset clears the mask, and it also writes every path set empty, so
no port is chosen after a reset until path sets are loaded again. After a
core reset, write ``PORT_DISABLE_LO`` and ``PORT_DISABLE_HI`` before you load
path sets. Core registers work from the end of initialization, long before
``hdr_ready`` rises.

Flush
-----

Writing ``PIPE_CTRL.FLUSH`` = 1 stops the pipe taking headers, lets the
pipeline drain, then clears all 512 buckets (128 cycles). A flush requested
while the pipe is still sweeping or waiting after a reset or another flush is
ignored, since the table is already clear or being cleared, and the wait in
progress is not shortened. A flush whose transfer is in progress as that
sweep or wait ends may be ignored or taken. ``hdr_ready`` then
stays low until the bound has passed since the pipe's last decision; the
bound is ``SKEW_BOUND`` as it stands in each cycle of the wait. So no
earlier header of an address can still be in flight on another path.

Resets
------

Each domain has its own reset, and either can be asserted alone.

``rst_n`` (core domain). The core domain, the slices included, is held in
reset while ``rst_n`` is low and for 2 to 5 ``clk`` cycles after it rises.
Then it initializes for at most 300 cycles: it writes every path-set row with all-zero
codewords (no valid candidate), clears every bucket and every sampling
counter. Registers return to their reset values, ``PORT_DISABLE_LO`` and
``PORT_DISABLE_HI`` included. During reset and
initialization ``PORT_STATUS`` shows it, and core register accesses complete
with ERROR. After initialization core registers work normally, so you can load
path sets, but ``hdr_ready`` stays low until 65,536 cycles after the reset
ended, so it rises between 65,536 and 65,600 cycles after ``rst_n`` rises. This wait is longer than any skew bound, so every header decided
before the reset has arrived before a new one is decided. Since the reset
passes a synchronizer, the pipes go on for up to 6 ``clk`` cycles after
``rst_n`` falls: in that time ``hdr_ready`` can still be high and correct
decisions can still appear in order. From then on no header is taken, and the
headers still in the pipes are lost without a ``dec_valid``.

``ahb_hresetn`` (AHB domain). The AHB slave is held in reset while
``ahb_hresetn`` is low, and takes a transfer in the first cycle after it
rises. A core register transfer in progress when the reset asserts is
abandoned: a write may or may not take effect, and if it does, it takes
effect before the next transfer reaches the core. A read returns nothing.
An abandoned read of ``CNT_SHARED`` may still have cleared the count.
The core domain is not affected. A transfer that the slave has not passed to
the core when the reset asserts is never passed on, even if the reset asserts
asynchronously.

Minimum lengths. ``rst_n`` must stay low for at least 16 ``clk`` cycles, and
``ahb_hresetn`` for at least 8 ``hclk`` cycles, with both clocks running.
Either can be asserted at any time, alone or together with the other, and at
any point of a register transfer: the crossing neither creates, repeats nor
loses a transfer, apart from the abandoned one above.

Order where requests meet
-------------------------

===========================================  ==================================================
Requests                                     Outcome
===========================================  ==================================================
path-set commit and lookups of that group    a lookup sees the whole old or the whole new set;
                                             the commit's two slots order it
flush and headers                            headers accepted before the flush write completes
                                             are decided normally; no header is accepted until
                                             the flush and its wait end
counter read or clear and a sample           the command takes a sample slot; the sample that
                                             the slot would take is dropped and counted; other
                                             samples of that group land before or after the
                                             read and are never lost
configuration write to a pipe in traffic     headers accepted after the write completes see the
                                             new value; headers in the pipe at that time may
                                             see either value
``CONG_CTRL`` write in traffic               each field switches at one ``clk`` edge within the
                                             transfer, not necessarily the same edge for every
                                             field
AHB access during a core reset               completes with ERROR, no effect
core reset during an AHB core transfer       completes with ERROR; one whose access the core
                                             made before the reset reached it may complete
                                             normally
``CNT_SHARED`` read and a shared-bucket      the read returns the count without the event,
event in the same cycle                      and the count is 1 afterwards
two ordered decisions of one bucket in       the second compares its tag with the first's,
consecutive cycles or up to 7 apart          exactly as with 8 or more cycles between them
AHB reset during an AHB core transfer        the transfer is abandoned (see Resets)
two AHB transfers                            complete in issue order
``PORT_DISABLE`` write and headers in        per slice, headers from edge *w* - 1 (slices 1
traffic (from release 1.3)                   and 2) or *w* (slices 0 and 3) use the new mask;
                                             see Port disable
port enable and busy buckets (from           without the enable procedure, an address on a
release 1.3)                                 fallback may move and be reordered; see Port
                                             disable
===========================================  ==================================================

Scan
----

Each slice has four scan chains and the top four, one of them on ``hclk``.
``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are the chains of slice *k*,
and bits [19:16] the top's, bit 19 on ``hclk``. Every scan flop has only an
inverting output, so a chain may invert. In shift mode both clocks run at
100 MHz with ``scan_en`` high.
