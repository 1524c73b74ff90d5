MARACAS-ALB implementation plan
===============================

MARACAS-ALB is the adaptive multipath load balancer of a 64-port CXL 3
port-based-routing spine switch. One block serves 16 ingress ports on eight
decision pipes. For every routing header it picks the least-loaded egress port
of the header's path group, and it keeps every cache-line address on one port
until the address has been quiet for the programmed path-skew bound, so that
same-address order holds across paths of different delay.

The block is four placements of one hardened slice, ``alb_slice``
(``u_slice0`` to ``u_slice3``, west to east), under the top level
``maracas_alb``, in ASAP7 at 1.11 GHz. The ports and registers are specified in
the interface document. This plan gives the internal design, the floorplan and
the clocking, and derives the main sizes and margins.

Hierarchy
---------

==========================  ================================================================
Instance                    Contents
==========================  ================================================================
``maracas_alb``             top: occupancy filters, quantizer, sampler and counter macros,
                            AHB slave and crossing, core register file, configuration bus,
                            reset synchronizers
``u_slice0`` .. ``3``       ``alb_slice``: ``PIPES_PER_SLICE`` pipes, the congestion
                            register and its per-pipe copies, configuration decode,
                            sample outputs
``u_slice*/u_pipe*``        one decision pipe: hash, path-set and flow-table access,
                            SEC-DED, scoring, minimum tree, decide, per-pipe registers
                            and status counters, two ``alb_sram_256x128`` and two
                            ``alb_rf_128x64``
==========================  ================================================================

``PIPES_PER_SLICE`` is a parameter of ``alb_pkg``, planned 2 and accepted from
1 to 2. It is never overridden at an instance.

Decision pipe
-------------

A pipe accepts one header per cycle and gives one decision per cycle, in
order, ten cycles after acceptance. Counting edges from the one that accepts
a header (edge 0, which loads P0), stage P*k* ends at edge *k*. The macros
capture the P2 addresses at edge 2 themselves. The P8 logic loads the decide
register at edge 8, which holds the bucket's next state and the decision; the
flow-table macros capture its write at edge 9, and the decision output
register loads at edge 9 too.

=====  =====================================================================
Stage  Work
=====  =====================================================================
P0     header register at the slice port, clock-gated by acceptance
P1     CRC with the CRC-32C polynomial of source and address (bucket,
       tag), path group, class decode
P2     macro addresses: path-set row, flow-table row; commit and sweep
       requests take the macros here
P3     macro read; half-row and lane select
P4     SEC-DED correct and detect on both halves; idle test and tag
       compare of the stored bucket
P5     congestion lookup, 16 candidates by 64:1 over 8 bits; 9-bit scores;
       64-bit valid-port mask; fallback index
P6     16-way minimum, first two levels
P7     16-way minimum, last two levels; forwarding and tag compares
P8     decide into the decide register: the one-cycle loop
P9     decision output register; flow-table write from the decide register
=====  =====================================================================

The hash is an XOR tree of 58 inputs, one per CRC bit that is used (18 of 32).
The minimum tree compares 13-bit keys {score, index XOR tag[3:0]}, which are
unique within a group, so the result does not depend on the tree's shape.

Flow-table loop
~~~~~~~~~~~~~~~

A header H reads its bucket at edge 2 and decides in P8, which loads the
decide register at edge 8. The flow-table macros capture the write at edge 9.
A read and a write of one row at the same edge return the old data. A later
header H' that entered *k* cycles after H reads the macro at edge *k* + 2, so
it misses H's write for *k* = 1 to 7 and reads it from *k* = 8 on.

* For *k* = 1, the decide register feeds P8 directly when it holds a write
  of the same bucket. A header with ``dec_err`` or of an unordered class
  writes nothing, so only written states are forwarded, here and from the
  window, and a header behind it takes the older state.
* For *k* = 2 to 7, H' compares its bucket in P7 with the decide register
  and a window of five registers that hold the decide register's states of
  the five cycles before. P7 picks the youngest entry that matches and
  writes, tests its port's membership, and registers the result, which is
  the sixth state. H' also compares its bucket with the header in P8, whose
  state P8 then takes from the decide register (*k* = 1).

The decide register holds the bucket's next state as written: write flag,
bucket, valid, port, tag and timestamp. The window keeps only the write flag,
bucket, port and tag, since a written state is always valid and a forwarded
state is never idle. Neither holds the decision's port, so a fallback or an
unordered header is never forwarded as the bucket's port. The youngest
forwarded port is tested against the 64-bit valid-port mask formed in P5.
Since the skew bound is at least 8 cycles, a forwarded state is always busy,
and the idle test is only made on data read from the macro, in P4, against
the value of the cycle count that P8 will see. The Murphi pipeline model
checks this window depth and the read rule; its findings are in the ordering
models document.

Both flow-table macros are written on every ordered decision without
``dec_err``, from the decide register and through the lane's write mask:
macro 0 with {1, port, tag} and macro 1 with the timestamp. The port is the
bucket's port after the decision, so a fallback writes back the kept port.
The stored tag is therefore always that of the bucket's last ordered header.

The 16-bit timestamp gives a bucket's age only modulo 2^16, and a bucket
that nobody reads is never visited, since every macro port can be busy in
every cycle. Each pipe therefore keeps, for each bucket, a 2-bit count of
the wraps of its cycle count since the bucket's timestamp, saturating at 2,
in 1,024 flops under 32 clock gates of 16 buckets. The count is written with
the bucket (1 for a timestamp of 0xFFFE or 0xFFFF, whose wrap comes at or
before the write edge, else 0) and otherwise counts up at every wrap. It is
read with the flow-table row in P2, so that it shows the same writes as the
macros, and P4 adds a wrap when P8's count lies below 6. A bucket whose
timestamp is two wraps behind P8's count, or one wrap behind with P8's count
at or above the timestamp, has been idle for 65,536 cycles or more, which is
past every bound. The counts take about 1,400 um2 of a slice's cells (see
Size and outline).

Shared-bucket count
~~~~~~~~~~~~~~~~~~~

An ordered decision counts a shared-bucket event when the bucket state that
it decides from is busy and holds another tag. The tag compares are made
beside the forwarding compares, so that none of them sits on the one-cycle
loop:

* P4 compares the stored tag with the header's, next to the idle test, and
  carries the one-bit result to P7.
* P7 compares the header's tag with the decide register, with each window
  entry and with the header in P8, and the youngest matching entry selects
  its result as it selects the port. A window result is taken as busy, a
  stored one only when the stored bucket is not idle.
* P8 takes the result of the header in P8 when it forwards from the decide
  register (*k* = 1) and the registered P7 result otherwise, and loads the
  event into the decide register with the write flag.

The per-pipe count ``CNT_SHARED`` (32 bits, saturating) adds the event at
edge 9, the edge at which the decision output register loads. It is behind
a clock gate enabled by the event, its clear (a register read) or the reset.
The Murphi pipeline model checks that the compare through the decide
register and the window equals the compare against the atomic bucket state.

Path-set commit
~~~~~~~~~~~~~~~

A commit request lowers ``hdr_ready`` for two cycles, which leaves two empty
slots at P2 four cycles later. In the first slot both path-set macros read
the group's row. In the second they write it: the new half-row, encoded from the
staging registers and XORed with the flip masks, replaces the group's half of
the macro output on the way back to the macro input, and the other half goes
back as it was read. The path from macro output
to macro input is one cycle.

Sweep, flush and wait
~~~~~~~~~~~~~~~~~~~~~

After the core reset the pipe writes zeros into all 256 rows of both path-set
macros and all 128 rows of both flow-table macros. A flush waits ten cycles
for the pipeline to drain, then clears the flow table alone. A counter of the
cycles since the pipe's last decision (17 bits, saturating, cleared by reset
and by every ``dec_valid``) gives ``QUIET`` and ends the wait: after a flush
when it exceeds the bound, after a reset when it reaches 65,536.

Congestion path
---------------

The top registers ``occ_data`` (cycle 1), filters it (cycle 2) and quantizes
it (cycle 3). The 512-bit level vector then travels through the slices rather
than across the top. The spine drives ``cong_in`` of slices 1 and 2, which
register it (cycle 4) and forward it from ``cong_out`` on their outer edges to
slices 0 and 3 (cycle 5). Each pipe keeps its own copy (cycle 6, or 5 in the
inner slices), and the P5 lookup uses it (cycle 7 at most). This meets the
10-cycle limit from the occupancy pin to every selector with three cycles to
spare.

Sampling counters
-----------------

Each slice registers its decisions for the top on ``smp_valid`` (valid without
``dec_err``) and ``smp_group``. The top registers them once more in the spine.
A phase bit toggles every cycle. In a slot cycle the sampler picks the pipe
that the round-robin pointer names, and both counter macros read the group's
row. In the next cycle they write it back with the group's lane incremented:
macro 0 holds the low 32 bits and macro 1 the high 32 bits, two groups a row,
so every slot reads and writes both macros (R9). The 64-bit increment runs
from the macro outputs to the macro inputs in one cycle. A ``SAMPLE_CMD`` takes
the next slot in place of a sample and captures both halves at once.

Register port and crossing
--------------------------

The AHB slave decodes the ``hclk`` registers itself. A core register access
crosses to ``clk`` by a request toggle with held payload (address, write flag,
write data), and comes back by an acknowledge toggle with held response
(status, read data). Each toggle enters the other domain through a two-flop
``alb_sync``. The held payloads are loaded before their toggle changes and stay
until the other side has answered, so they cross without synchronizers.

The core side answers every request: while the core domain is in reset or
initializing it returns ERROR at once, otherwise it decodes the address,
accesses the top registers or sends the access on the configuration bus, and
returns the result. The core side's acknowledge toggle is not cleared by the
core reset. It follows the synchronized request during reset, so a request
that is pending when the core reset asserts completes with ERROR, and none is
created or repeated when the reset ends.

``ahb_hresetn`` resets the AHB slave directly, as a synchronous reset, so the
slave takes a transfer in the first cycle after it rises (R4). Its assertion
can be asynchronous, so the request toggle must not depend on it directly.
The request toggle changes only two ``hclk`` edges after the payload was
captured, and only if a two-flop synchronized copy of ``ahb_hresetn``, sampled
at those edges, shows no reset. A reset that began while a payload was being
captured therefore stops the request before it toggles. The payload registers
have no reset. The wait states of a core access cover the two-cycle delay.

The request toggle keeps its value through an AHB reset. When the synchronized
core reset state is also asserted (at power-up, or with both resets), it is
cleared to 0, and the core side follows it. Neither reset alone then creates,
repeats or loses a transfer. The core domain needs no copy of the AHB reset
state, since its side of the handshake only follows the request toggle.

Configuration bus
-----------------

The core register file drives a registered bus to every slice: ``cfg_valid``
(one per slice), ``cfg_write``, ``cfg_bcast``, ``cfg_addr[4:0]`` ({pipe in
slice, register word offset [5:2]}) and ``cfg_wdata``. A slice registers the
bus, performs the access in the next cycle, and returns ``cfg_rdata`` from a
register, so the top samples it three cycles after it drove ``cfg_valid``. A
broadcast writes every pipe of every slice in the same cycle. The top checks
access rights and address ranges before it drives the bus, so a slice never
sees an access that completes with ERROR.

Clocks, resets and modes
------------------------

``clk`` and ``hclk`` are asynchronous. The register port is the only crossing,
together with the core reset and initialization state that the core sends to
the AHB side through ``alb_sync``. Every flop has a synchronous reset or none.

``rst_n`` enters a two-flop synchronizer in the top. Its output, registered
once more, resets the top's core logic and drives each slice's ``rst_n`` port,
which the slice registers again before use. The core domain therefore leaves
reset two to five cycles after ``rst_n`` rises. The core register file counts
300 cycles of initialization after that, which covers the slices' 256-row
sweep.

Registers behind a clock gate that have a reset value are gated by (write
enable OR reset), since a synchronous reset needs a clock edge (R6).

Minimum reset lengths:

================  =========================  =========================================
Reset             Minimum                    What it must cover
================  =========================  =========================================
``rst_n``         16 ``clk`` cycles          synchronizer (3 cycles), distribution to
                                             the slices (2), the pipeline, and the AHB
                                             side seeing the reset state (4 ``hclk``
                                             cycles are 11 ``clk`` cycles)
``ahb_hresetn``   8 ``hclk`` cycles          slave state, the two-flop copy that stops
                                             a pending launch, and the clearing of the
                                             request toggle when the core is in reset
================  =========================  =========================================

In mode ``func`` ``scan_en`` is 0 and ``clk`` runs at 900.9 ps and ``hclk`` at
2.5 ns. In mode ``shift`` ``scan_en`` is 1 and both run at 10 ns. Every flop
is a scan flop (``SDFH*``, inverting output only). Clock gates are ``ICGx*``
cells behind ``alb_clock_gate``, with SE on ``scan_en``.

Timing budget
-------------

A stage has about 660 ps of logic and wire at the slow corner. From the
900.9 ps period you lose 27 ps of setup uncertainty, about 135 ps for an RVT
scan flop's clock-to-output and setup, the 5% late derate on the data path
(about 35 ps) and the derate on the unshared part of the clock paths (about
20 ps inside a slice). Paths between the levels lose about 40 ps more to the
derate, since their clock paths share less, and are budgeted on their own:

=======================  ===========  ==========================================
Path                     Budget       Note
=======================  ===========  ==========================================
header pin to P0         405 ps       top's input delay; top buffer and wire
                         outside      take about 60 ps, so the slice sees 470 ps
decide register to pin   450 ps       top's output delay; the slice sees 510 ps
                         outside
spine to ``cong_in``     500 ps in    slice input delay; the sending register
                                      and the spine's wire use it
``cong_out`` to next     400 ps out   crossing the slice on M6 (about 130 um)
slice                                 gets the other 500 ps
configuration bus        500 in,      registered at both ends
                         400 out
=======================  ===========  ==========================================

The SRAM read stage has about 240 ps of macro delay after the 10% derate that
the typical-only macro views carry. The P8 loop holds one mux, the 64:1
membership test and the decide logic. The top's counter increment and the
slice-to-slice congestion hop are single cycles. Hold is closed at the fast
corner with 8 ps of uncertainty.

Clock tree
----------

``clk`` enters at the north centre. The top's tree runs along the north strip
to each slice's clock pin and to the spine's and strips' registers. The cap of
650 ps of insertion from the block pin to any sink is split as 250 ps from
the block pin to a slice pin and 330 ps inside the slice, which leaves 70 ps.
The 120 ps skew limit is split as 50 ps inside a slice and 50 ps between the
levels, with 20 ps left. The top's own registers are balanced to the slices'
mean arrival. The SRAM clock pins hang on the register tree, not on a
separate macro tree, so that the SRAMs are clocked with the flops that talk to
them. ``hclk`` has its own small tree in the AHB corner.

Power grid and IR
-----------------

Bumps sit on a 50 um array with centres at (25 + 50i, 25 + 50j) um from the
die's lower-left corner, VDD where i + j is even. M9 and M8 carry power only,
so both are filled with straps as wide as the kit allows (2 um), in VDD and
VSS pairs every 6.25 um, eight pairs to the bump pitch, with a pair centred
on every bump column (M9) and bump row (M8). Each bump's 16 um pad lands on the two
straps of its rail that lie under it, and the IR runs feed each rail at points
every 1.6 um along those straps under every pad. The top builds M7 straps at
a 2.7 um pitch, VSS and VDD 1.344 um apart. Over the slices each strap has a
twin of its own rail in the gap beside it, 0.128 to 0.134 um from its
neighbours, since the top routes no signal on M7 there. The M7 straps join
the slices' M6 straps, which are the slices' power pins. A slice's current
climbs into the M7 straps and runs along them to the M8 rows, so the twins
halve the resistance of that part of its path. The twins are drawn after
routing, so that the top's placement and routing do not depend on them.

Each slice builds its own grid up to M6: M1 and M2 rails,
M5 columns in VDD and VSS pairs 0.12 um wide on a 2.16 um pitch, and M6 rows
on a 2.7 um pitch, which are its pins. The 2.16 um pitch puts a column over
every short row beside a memory. At 5.4 um those rows were fed along their M1
rails alone, and a clock buffer there saw 0.90% of drop. The pins on the
slice's south and north edges take the M5 columns' ends there, so the edge
rows' outer rails lack via stacks under the pin rows; those stretches of the
edge rows hold no logic (a placement blockage wherever a point of the row lies
more than half a column pitch from a stack).

The spine's logic lies between bump rows, where the top's M7 straps alone
would leave its clock cells near 1.8% summed over both levels. The spine
therefore has a lower mesh of its own under the M7 straps: M1 and M2 rails, M5 columns in VDD and VSS pairs on a 1.08 um pitch and
M6 rows on a 2.7 um pitch. The M5 pitch is half the slices', because a
spine clock buffer lost 0.13% a rail between M5 and the cell with columns on
2.16 um, with the slices' current drawn next to the spine. The clock root's buffers stand at
the spine's north-west corner, under the pad of the bump column at x = 225, not
at the die's exact centre.

The power virus's sustained window draws about 63 mW a slice and 280 mW for
the block. A sparser grid (M9 pairs on the bump columns alone, M8 pairs every
10 um, both 1.6 um wide, M7 and the slices' M6 at 5.4 um, three feed points a
bump) drops 2.40% on the top's VDD at that load, and puts the slices' clock
cells at 4.47% summed.

The static-drop limit is 3% at 1.25 times the virus's power, which is 2.4% at
the virus's power since drop scales with current. It is shared as 0.5% inside
the slice and 1.9% from the bumps to the slice pins and the top's cells. Clock
buffers and gates may see at most 2% at 1.25 times, or 1.6% at the virus's
power, summed over both levels. Slice clock cells sit everywhere in a slice,
so they are budgeted 0.4% inside the slice and 1.2% at every slice power pin.
The top's own clock cells get the whole 1.6%.

Each SRAM counts at 3.0 mW (256x128), 1.8 mW (128x64 two-port) and 1.6 mW
(256x64) in the IR run. The kit's views charge every clock edge of both ports,
which gives the two-port 6.0 mW and the 256x64 3.0 mW, so the flow gives
sign-off run-time copies of those views with their internal power scaled.

Floorplan
---------

The outline is about 2.5 to 1. The four slices stand in a row just above a
thin south strip that holds the port buffers, with header and decision pins in
slice order. The top's north strip carries the clock root, the configuration
bus and the AHB wires, and the occupancy pins stand over the spine. The spine,
between slices 1 and 2, holds all the top's logic but the AHB corner, and the
two counter SRAMs stacked at its south end. The AHB corner is a small
placement region at the north-west corner of the die.
Slices 0 and 1 are placed mirrored (MY) and 2 and 3 unmirrored (R0), so that
every slice's local west edge faces the spine. Plain channels separate slices
0 and 1 and slices 2 and 3. The west channel carries the AHB, reset and test
wires to the AHB corner.

Inside a slice, the four path-set macros stand in the middle as two
back-to-back columns of two, with each column's pins facing its own pipe:
pipe 0 on the inner side and pipe 1 on the outer side. The two macros of a
column keep only the gap that the upper macro's lowest pin needs, and about
1.8 um of rows stand above and below each column. Headers enter and decisions
leave on the south edge, and the sample outputs (``smp_valid``, ``smp_group``)
leave there too. Hashing and the decide stage sit in the south part beside the
four flow-table macros. The congestion register sits at the inner edge, and
its vector crosses the macros on M6 to the outer pipe and to ``cong_out``. The
slice's clock and configuration pins are on its north edge.

The 512 occupancy pins stand over the spine on M5 and M7, between the top's
straps, which stop short of the pin zone. The spine is at least 20 um wide for
its SRAMs and their halos. Rows beside the SRAMs are narrower than the tap
command serves, so the flow places those taps itself.

Regions and channels
~~~~~~~~~~~~~~~~~~~~

The top's own area is of two kinds. Its placement regions are the spine and
the AHB corner, and they hold all its logic and its two SRAMs. Its channels
are the north and south strips, the west channel and the two plain channels.
A channel holds wires, port buffers, repeaters, clock buffers and taps and
nothing else. A placement blockage over every channel keeps the placer's
logic out, while the channels keep their rows, so that the port buffers,
repeaters and clock buffers that the flow inserts after global placement are
legalized there. Every channel is at most 12 um wide (high, for a strip). No
register stands in a channel.

The north strip carries about 231 nets over slice 1. At its 11.88 um, M4 and
M6 between cell rows would run at about 65%. The strip therefore keeps rows only where repeaters and
clock buffers need them, which leaves most of M2 free for routing, and the
slices' sample outputs move to their south edge, whose strip has sideways
tracks that the port nets hardly use.

Utilization is standard cells, taps and macros over the area that holds them:
the slice's core for a slice, and the placement regions for the top, where
62% is the starting target. The channels are left out of the top's figure,
both their area and what stands in them, because their size is set by the
wires over the slices and by the bump columns, not by the top's cells: no
placement of the top's logic could fill them. The floorplan check also
prints the top's whole own area (regions and channels) for information, which
starts at about 20%. The sign-off figure for the top counts the slices as
macros, so the project's script is the measure.

Bumps and the outline
~~~~~~~~~~~~~~~~~~~~~

The bump array is fixed from the die's lower-left corner (see Power grid and
IR), so the die's width decides how far the east edge lies from the last bump
column. With the channels at 6 um the die would be about 466 um wide, and its
east edge would lie 33 um past the pad at x = 425, over slice 3's outer pipe,
which only M8 fed from one end would supply. The channels are therefore
widened toward their 12 um cap until the column at x = 475, whose pad spans
467 to 483 um, lies on the die. The spine then sits between the columns at
x = 225 and x = 275. The column at x = 225 has its VDD strap at about 221.8 to
223.4 um and its VSS strap at 226.6 to 228.2 um, just west of the spine, so
the clock root's buffers stand at the spine's north-west corner and in the
north strip beside it, under that column's pad, rather than at the die's
exact centre. The top's static IR is run on the placed top, with the
clock-cell sum, before it is routed.

Size and outline
----------------

The RTL is frozen at commit 68613de. Since the freeze, an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
Synthesis of the RTL gives the rows below, in place of the estimates of
66,000 cells a slice and 30,000 at the top (which assumed 0.1 um2 a cell).
Cell area includes the macros.

===============  ========  ==========  =============  ==========================
Level            Cells     Registers   Cell area      Synthesis run
===============  ========  ==========  =============  ==========================
``alb_slice``    38,154    7,545       12,139 um2     RTL of commit 2919e0e
``maracas_alb``  19,192    2,735       3,954 um2      RTL of commit 2919e0e
block            171,808                              four slices and top
===============  ========  ==========  =============  ==========================

The flow table's wrap counts take 2,068 registers and about 10,300 cells a
slice (1,397 um2 before the scan swap). The slice's outline is the widest
within its area goal, so the slice starts at 70.9% in place of 62%. The starting-utilization target is therefore missed in the
slice, and the miss stands in ``signoff/pending``.

The design is about 172,000 cells against the 300,000 that the requirements
estimate. ``PIPES_PER_SLICE`` is already 2, the top of its range, and no logic
is added to reach a size. Each level is well under the 110,000 cells that
sign-off fits on this machine (R12).

The slice's outline is set by its contents and the die's shape. After the
scan swap the frozen RTL's cells take 4,342 um2 of placement area, its macros
6,742 um2 (four 16.72 x 84.0 and four 8.36 x 33.6) and its taps about
120 um2, which need 18,071 um2 at 62%. The height is 174.96 um, 81 steps of
the 2.16 um grid (eight rows a step). It holds the two stacked 84 um path-set
macros, the gap that the upper macro's lowest pin needs (it lies 48 nm above
the macro's edge, so at most 0.864 um), and a halo of about 1.1 um, which
leaves seven rows (1.89 um) at each end. The halo of the macro grid in the
power grid is the same. The die's width is held at 483 um or more by the bump
column, so one height step more would keep the die near 2.5 to 1, but it
would take the top to about 93,400 um2, over its goal of 93,000 um2, and two
steps more would need channels over their 12 um cap. 174.96 um is therefore
the ceiling.

At this height the tap command makes seven tap columns in a slice more than
100 um wide, about 132 um2. The floorplan script derives the width from the
synthesized netlist, with every flop as its scan twin, and takes the nearest
step of the 0.432 um grid, which keeps the start closest to 62%, up to the
widest step within the area goal. With the
shared-bucket counter (182 more flops a slice) the contents need about
18,250 um2 at 62%, and the nearest step is 241 (104.112 um, 18,215 um2,
61.8% with the placed taps). Rounding up would give 242 steps, 18,291 um2,
over the specification's goal of 18,250 um2.

The top's die is set by the row of slices and the bump columns. Four slices
of 104.112 um take 416.448 um. The spine's width is the largest of three
needs: 22.9 um for the counter macros and their halos, 29.1 um for the 512
occupancy pins at the free M5 and M7 tracks between the straps, and 38.6 um
for its logic, taps and SRAMs at 62% over the
174.96 um between the strips. The west and plain channels then share the
rest of the width that brings the whole pad of the bump column at x = 475
(467 to 483 um) onto the die, about 9.33 um each. Each slice's left edge
lies on the M5 tracks (a mirrored slice needs x = 0.024 mod 0.048) and clear
of the top's M7 straps, since a strap across a slice's edge put partial V6
arrays there that break the cut spacing. The free edges for slice 2 can lie
more than a grid step apart, so the script tries slice 1 up to 24 tracks
further east and takes the pair whose spine comes nearest its width. The
west channel is 9.336 um, the plain channels 9.744 and 9.360 um, the spine
38.808 um (227.304 to 266.112 um) and the die 483.732 um wide. The
height is the slices'
174.96 um, a south strip of 4.32 um for the port buffers and the sample
wires, and a north strip of 11.88 um: 191.16 um. The AHB corner is
7.776 x 11.88 um.

===============  ===========  ============  ==============  ==================
Level            Width (um)   Height (um)   Area (um2)      Goal (um2)
===============  ===========  ============  ==============  ==================
``alb_slice``    104.112      174.96        18,215          18,250
``maracas_alb``  483.732      191.16        92,470          93,000
===============  ===========  ============  ==============  ==================

The die is 2.531 to 1, inside the 2.4 to 2.6 that the outline must meet. The
top's regions start at 61.5% of their own area (the spine at 61.53%, the AHB
corner at 61.02%), and its whole own area, channels included, at 21.6%.

Port disable
------------

The port-disable mask of the interface document reaches the pipes through
the existing congestion broadcast, so it needs no new pin or macro at either
level.

``PORT_DISABLE_LO`` and ``PORT_DISABLE_HI`` are 64 flops in the core
register file, behind a clock gate enabled by (write OR reset). The
quantizer's output register forces a disabled port's level to the reserved
code 0xFF and clamps an enabled port's level at 0xFE:

    level <= disabled[e] ? 0xFF : min(QUANT_MAX, 0xFE, scaled)

The mask register takes a write at the core edge *w* of the write, and the
quantizer's output register samples the forced value at edge *w* + 1. From
there the mask travels with the levels, through the slices' congestion
registers and the per-pipe copies.

Each pipe forms a 64-bit disabled vector (level = 0xFF) beside its level
copy. It is either registered from the slice's congestion register at the
same edge as the copy, or decoded from the copy in P5, whichever times
better. It is registered, because the decode in P5 leaves the slice about
150 ps short of setup. It must not be
registered from the copy, which would put the mask a cycle behind the
levels. P5 folds the vector into each candidate's valid bit
before the score, the fallback index, the test for any valid candidate
(``dec_err``) and the 64-bit valid-port mask. A forwarded port's membership
test in P8 already reads that mask, so the one-cycle loop, the window and the
flow-table writes are unchanged.

The edge at which each slice first uses a new mask follows from the
congestion path. A header accepted at edge *n* reads, in P5, the copy loaded
at edge *n* + 4. In slices 1 and 2 that copy holds the quantizer output of
edge *n* + 2, and in slices 0 and 3 that of edge *n* + 1:

=========  ================================  =======================================
Edge       Register that takes the new mask  First header that uses it
=========  ================================  =======================================
*w*        mask register                     none yet
*w* + 1    quantizer output                  none yet
*w* + 2    congestion register, slices 1, 2  none yet
*w* + 3    copies in slices 1 and 2;         accepted at *w* - 1, slices 1 and 2
           congestion register, slices 0, 3
*w* + 4    copies in slices 0 and 3          accepted at *w*, slices 0 and 3
=========  ================================  =======================================

A header accepted at *w* - 1 in an inner slice is therefore decided with the
new mask, although it was accepted before the write. The write's
acknowledge leaves the core at edge *w* + 1, so every header accepted after
the register port completes the write uses the new mask.

The change costs 64 flops, 64 forces and the clamp at the top, and in each
pipe 64 compares of eight bits, the candidate gating and 64 flops for the
registered vector. The change as a functional ECO on the earlier databases
(``eco/``, ``flow/common/eco_patch.tcl`` and the ``eco_port_disable.tcl``
scripts) is kept outside the build and runs at commit 3d27780.
