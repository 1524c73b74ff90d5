Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the
plan against the requirements added cases S1 to S5. Every finding is listed
with the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Bench runs are named by their ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two headers of a new flow one cycle apart: the second made its idle
       and membership tests on the swept entry and could leave on another
       port. A fallback port in the decide register was forwarded as if it
       were the bucket's port.
     - serious
     - The decide register and the window carry the bucket's next state as
       written, never the decision's port. P8 tests a forwarded port against
       the valid-port mask. The skew bound is at least 8 cycles. Macro 0 was
       first written only when the bucket took a new port; since R15 both
       macros are written on every ordered decision without ``dec_err``.
     - Pipeline ordering model, two addresses of different groups in one
       bucket at 1 to 8 cycles. Bench ``bucket``.
   * - R2
     - One valid candidate at level 255 and fifteen invalid ones at the top
       level tie, and the tie-break sends most headers outside the path set.
       A group without valid candidates had no outcome.
     - serious
     - Scores are 9 bits, {not valid, level}. No valid candidate or an
       uncorrectable error gives ``dec_err`` and writes no bucket.
     - Bench ``saturate`` over all 16 tag values, and an assertion in every
       run that a decision without ``dec_err`` names a valid candidate.
   * - R3
     - A flush clears a busy bucket while its last header is still on a slow
       path, and the next header of the address overtakes it on a fast path.
     - serious
     - After every sweep ``hdr_ready`` stays low until the bound has passed
       since the pipe's last decision.
     - Message ordering model with a flush. Bench ``flush`` with two path
       delays.
   * - R4
     - With a synchronized AHB reset the slave stays in reset two cycles
       after ``ahb_hresetn`` rises, and a transfer in the first cycle is
       acknowledged and lost.
     - serious
     - ``ahb_hresetn`` resets the slave directly as a synchronous reset and
       is timed as an AHB input.
     - Bench ``registers``: accesses in the first and second cycle after
       the reset, read back.
   * - R5
     - A reset of one side changes a handshake toggle, so the other side
       sees a transfer, or a read completes OKAY with stale data after a core
       reset.
     - serious
     - The core side answers every request, with ERROR in reset, and its
       acknowledge follows the request during reset. The request toggle
       keeps its value through an AHB reset alone.
     - Bench ``reset_offsets``: each reset at every cycle offset of a
       transfer, with a varied clock phase; the same runs with a
       synchronizer model that adds a random cycle (``tests/bench``).
   * - R6
     - A clock-gated register with a reset value never sees its synchronous
       reset and keeps a written value, or is unknown after reset.
     - serious
     - Gated registers with a reset value are gated by (write enable OR
       reset).
     - Bench ``registers``; the four-state reset simulation
       (``tests/fourstate``) on the RTL and the synthesized netlists.
   * - R7
     - 512 occupancy pins, the spine's width and 62% utilization of the top
       conflict; spread along the edge they need about 250 tracks a side.
     - serious
     - Pins on M5 and M7 over the spine with the straps stopped short; all
       top logic but the AHB corner in the spine; regions sized from
       measured pin and track counts.
     - First floorplan run of the top, reporting pin slots, free tracks and
       utilization per region; the floorplan check in CI.
   * - R8
     - A slice clock buffer at 0.5% inside the slice under a 1.9% top drop
       sees 2.4%, against the clock cells' 1.6% at virus power.
     - serious
     - Clock cells are budgeted 0.4% inside the slice and 1.2% at every
       slice power pin; 1.6% at the top's own clock cells.
     - IR run at each level and the script that sums both levels' voltages
       at every clock cell (``make clock-ir``): 1.466% at the worst clock
       cell, both rails summed, over the virus's window in run E of *IR drop
       in the power virus's window*.
   * - R9
     - With one sample every other cycle only the macro of the sampled group
       is used, so the power virus cannot use every macro every cycle.
     - minor
     - Each 64-bit counter is split into halves across both macros; every
       sample reads and writes both.
     - Probe run of ``virus`` (``tests/bench``) that counts chip enables
       per macro per cycle and fails below 100%.
   * - R10
     - The kit's views give the 128x64 two-port 6.0 mW and the 256x64
       3.0 mW, against 1.8 and 1.6 mW required.
     - minor
     - Run-time copies of those two views with internal power scaled to the
       required figures.
     - ``power/instances.tsv`` of the virus run, one line per SRAM.
   * - R11
     - The stage budget allowed 60 ps for the flop, where an RVT scan flop
       at the slow corner takes about 135 ps with setup.
     - minor
     - Stage budget of 660 ps; paths between levels budgeted on their own.
     - Placed timing at the slow corner of the first placed slice and top.
   * - R12
     - A slice may synthesize to 198,000 cells under the cell limit, beyond
       what sign-off fits on this machine (about 110,000 a level).
     - minor
     - No change to the limit. If the first synthesis gives more than
       110,000 cells a level, ``PIPES_PER_SLICE`` goes below its range.
     - Cell count at the first synthesis, in the runs table.
   * - S1
     - A path-set change while a bucket is busy reorders its address: the
       next header takes the fallback on a faster path. A flush after the
       commit cannot undo it, and a flush before it lets traffic restart
       first.
     - serious
     - ``PIPE_CTRL.HOLD`` keeps ``hdr_ready`` low and ``PIPE_STATUS.QUIET``
       shows when the bound has passed since the last decision. The
       interface gives the procedure: hold, wait for quiet, commit, clear.
     - Message ordering model with and without the procedure. Bench
       ``flush``.
   * - S2
     - After power-up the path-set macros hold random words, about 6% of
       which decode clean or correctable on both halves, so a header can
       leave on a random port without ``dec_err``.
     - serious
     - The core reset sweeps every path-set row to zero, which is a valid
       codeword with no candidate, and the counters to zero.
     - Bench ``resets``: a group never loaded gives ``dec_err`` after the
       reset wait; gate-level runs from random starts.
   * - S3
     - ``ahb_hresetn`` may assert asynchronously. Falling in the setup window
       of an ``hclk`` edge, it can clear the held payload while the request
       toggle still changes, and the core performs a wrong write.
     - serious
     - The payload has no reset. The request toggle changes two edges after
       the capture, and only if a synchronized copy of the reset shows none;
       wait states cover the delay.
     - Bench ``reset_offsets`` with the AHB reset asserted at every
       offset of a transfer.
   * - S4
     - A core reset returns the skew bound to its default and clears the
       record of the last decision; 150 cycles later the next header of an
       address can take a faster path and overtake one still in flight.
     - serious
     - After the core reset ``hdr_ready`` stays low for 65,536 cycles, longer
       than any bound. Register accesses work during the wait.
     - Bench ``resets``: ``hdr_ready`` rises between 65,536 and 65,600
       cycles after ``rst_n``.
   * - S5
     - The power virus changed the occupancy every cycle, but a filter and
       a quantizer can hold the levels steady, so the 512-bit broadcast and
       its copies stop toggling and IR is judged at too low a load.
     - serious
     - The virus programs unity filter gain, no quantizer shift and the
       full level range, and drives complementary occupancy each cycle.
     - Probe run of ``virus`` that checks every level bit of every pipe's
       copy toggles every cycle.

The reviewers also worked these cases and found them sound: forwarding depth
for 1 to 7 cycles with macro data from 8, the 7-cycle congestion path and the
10-cycle decision latency, the 16-bit timestamp wrap, skew bounds at their
extremes, a counter clear against an increment, SEC-DED through the path-set
read-modify-write, the 64-bit increment in one cycle, the slice floorplan and
its M6 crossing, the south and west pin counts, and the 1.25 scaling of the
IR limit.

Review of the changes after the first full pass
-----------------------------------------------

The changed parts of the plan (the outline, the top's regions and channels,
the spine's grid, shared buckets and the size) were given with the
requirements to one further reviewer, who worked concrete cases by reading
(R13 to R16). The project's specification of those changes was then given,
with the requirements, to one more reviewer who had no part in it, before the
RTL and floorplan work. Its findings are R17 to R24.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A wider die leaves its east edge far from the fixed bump array. At
       about 468 um the last column's pad ends at x = 433, so slice 3's
       outer 35 um are fed by M8 from one end only, with about four times the
       first pass's sideways drop. The spine also moves east off the column
       at x = 225 that it straddled.
     - serious
     - The channels are widened toward their 12 um cap until the column at
       x = 475 lies on the die. The spine and the clock root are placed
       against the columns, and the top's static IR is run on the placed top
       of the new outline before routing.
     - Static IR of the placed top, per rail, and the clock-cell sum, in the
       top's outline run record.
   * - R14
     - The north strip cannot carry its 231 nets at 12 um on M4 and M6: at
       11.88 um they run at about 65%.
     - serious
     - The strip holds no logic rows over the slices, which frees M2, and
       the slices' sample outputs move to their south edge.
     - Global route of the top with the strip's use per layer; the
       floorplan check of channel widths.
   * - R15
     - With macro 0 written only when a bucket takes a new port, flow A's
       single header sets the tag and flow B, which alone uses the bucket
       from then on, counts an event at every decision; in the other order
       the count is 1. A keep or fallback write in the window carried no
       tag, so the count depended on header spacing.
     - serious
     - Macro 0 is written on every ordered decision with the header's tag,
       the bucket's valid bit and its kept port, and every decide register
       and window entry carries that tag.
     - Bench cases of both orders and of a same-bucket pair at every
       distance from 1 to 8 cycles, against the reference model; the
       pipeline ordering model's tag invariant.
   * - R16
     - The example slice of 104 x 174.96 um is 61.6%, not 62%, and its
       height is at the ceiling: one grid step more gives 2.38 to 1. The
       plan also called 2.16 um a row pair, which is eight rows.
     - minor
     - A slice of 103.248 x 174.96 um, whose macro stack, halos, rows and
       pins fit in 6.96 um with the stacked macros keeping only the upper
       pin's gap.
     - The slice's outline run record and the floorplan check with the
       exact figures.
   * - R17
     - The plan's flow-table loop still said that the window holds no tag
       and that macro 0 is written only on a new port. With A, X and A'
       (tags a, x, a) 8 cycles apart the interface counts 2 events and the
       plan 1; 3 cycles apart the plan gave no outcome. A ``dec_err`` header
       in P8 followed by one of the same bucket left the one-cycle forward
       undefined.
     - serious
     - The plan's loop section names the tag in the decide register and the
       window, the compares at P4 and P7, and forwarding only from a written
       state; both macros are written on every ordered decision without
       ``dec_err``.
     - Pipeline ordering model's tag invariant; bench cases of R15.
   * - R18
     - The slice width of 239 steps was one step short once the seven tap
       columns of a 103 um slice are counted (18,091 um2 needed), and the
       counter's cells may need one step more than the goal allows.
     - serious
     - The floorplan derives the width from the netlist with the placed
       taps and takes the nearest grid step: with the counter, 241 steps
       (104.112 um, 18,215 um2, 61.8%), inside the area goal, where
       rounding up would have given 18,291 um2.
     - Slice outline run record with the derived width and utilization.
   * - R19
     - The height's ceiling was argued from the die's shape, but the die's
       width is pinned by the bump column; one step more keeps 2.5 to 1.
     - minor
     - The ceiling is the top's area goal (93,400 um2 at one step more) and
       the channels' 12 um cap.
     - Floorplan check of the die area and channel widths.
   * - R20
     - The slice flow's 2.0 um macro halo left three rows above and below
       the macro columns, not the 1.8 um of rows planned.
     - minor
     - A halo of about 1.1 um, the same in the power grid's macro grid.
     - Slice outline run record (rows at each end, taps).
   * - R21
     - The clock root cannot stand under the straps of the column at
       x = 225: they end at about 228.2 um, where the spine starts.
     - minor
     - The root's buffers stand at the spine's north-west corner and in the
       north strip beside it, under that column's pad.
     - Clock-cell IR sum of the placed and the final top.
   * - R22
     - Measuring the top's utilization over its regions alone turns the
       listed 29.7% into a pass; over its whole own area it is about 20%.
     - minor
     - No change. The channels' size is set by the wires and the bump
       columns, so they are left out of both figures, and the floorplan
       check prints the whole own area for information.
     - Floorplan check's region and whole-area figures.
   * - R23
     - The die's width was given as about 483 um and could come out a few
       nanometres short of the pad's east edge at 483 um. A hard blockage
       over a channel would also stop the flow from legalizing port buffers
       and repeaters there.
     - minor
     - The die is at least 483.000 um wide; channels keep their rows under
       a blockage that keeps out only the placer's logic.
     - Floorplan check of the outline; channel contents in the check.
   * - R24
     - Three sentences of the interface were false as written: every event
       is returned by exactly one read (not under saturation, reset or an
       abandoned read), the decision does not depend on the tag (the
       header's tag sets tie-break and fallback), and addresses alike in all
       18 hash bits never count (they count against a third flow).
     - minor
     - The sentences are corrected in the interface specification.
     - Reading of the corrected text.

Review of the port-disable change
---------------------------------

The port-disable change of release 1.3 was given, with the requirements and
the rest of the plan, to one further reviewer, who worked concrete cases by
reading (R25 to R27).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - Enabling a port reorders addresses that are not on it. A busy bucket
       on its fallback, refreshed by every header and so busy through the
       whole outage, returns to its stored port within a few cycles of the
       enable while earlier headers are still on the fallback. Two
       addresses of different groups share a bucket: B's fallback skips
       disabled candidate 3 (port r) and takes candidate 4 (port q), and
       enabling r moves B from q to r although the bucket's port never
       changed. A flush written after the enable comes about ten cycles
       too late.
     - serious
     - A port is enabled as a path set is changed: ``HOLD`` in every pipe,
       wait for ``QUIET`` in each, clear the bit, clear ``HOLD``. A disable
       moves only the addresses on the disabled port. The interface states
       both outcomes and what an enable without the procedure does.
     - Message ordering model with disable and enable actions, checking
       order for every address not on a disabled port; its negative run
       with enables outside the procedure. Bench ``port_disable`` runs in
       the patched bench, both failing cases with and without the
       procedure, against the reference model.
   * - R26
     - A core reset clears the mask, so a port whose link is down becomes a
       candidate again after the reset.
     - not a fault
     - The core reset also writes every path set empty, so no port is
       chosen until software loads path sets again, and core registers work
       from the end of initialization (at most 300 cycles), long before
       ``hdr_ready`` rises. The interface tells software to write the mask
       before the path sets.
     - Bench ``port_disable`` run in the patched bench: a core reset in
       mid-traffic with a port disabled, the mask written after
       initialization, then the path sets; no decision on the disabled
       port.
   * - R27
     - The ECO had no clock or scan step for its new flops (64 at the top,
       and 64 a pipe if the vector is registered). Hung on a gate's output
       ahead of its leaf buffers a flop is early by that subtree, hung on a
       leaf net it slows every flop there, and unstitched flops break full
       scan.
     - serious
     - Each new flop is driven from a new leaf buffer of its existing
       gate's tree, balanced to its neighbours, and stitched into the
       nearest chain of its clock. A pipe may decode the vector in P5
       without flops.
     - The ECO's clock insertion, skew, clock-cell IR and scan shift runs
       on both ECO databases.

Review of the wrap counts and the held response
-----------------------------------------------

Two faults of the release 1.2 design were mended for release 1.3: a bucket
whose idle time lay within the bound of a multiple of 65,536 cycles kept its
port, and a core reset raised the held register response after its
acknowledge had toggled. The mends (per-bucket wrap counts, and a reset
branch that raises the response only for a waiting request) were given, with
the requirements and the plan, to one further reviewer who had no part in
them and who worked cases by reading and in simulation (R28 to R30). Both
faults have runs of their own in the testbench, ``long_idle`` and
``reset_response``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - The wrap counts take 2,068 registers and about 10,300 cells a slice.
       In the outline held at the slice's area goal the slice starts at
       70.9%, against the 62% target. Reaching 62% would need a slice about
       119 um wide and a die about 545 um wide, 2.85 to 1. No exact design
       within two flow-table macros a pipe needs less state: a bucket that
       is never read must change state by itself, and one flop a bucket
       cannot tell one wrap from several.
     - serious
     - None within the area goal. The miss stands in ``signoff/pending``.
     - The floorplan check (``alb_slice.utilization``).
   * - R29
     - The plan said that the wrap of a timestamp of 0xFFFE comes before its
       write edge. It comes at that edge, and the write takes the place of
       the edge's count.
     - minor
     - The plan and the RTL comment say so.
     - Bench ``long_idle``, timestamps on both sides of each wrap.
   * - R30
     - From an unknown start with both resets asserted, a synthesized top
       kept ``response_error`` and the acknowledge toggle unknown: the reset
       branch raised the response only for a waiting request, and whether
       one waited was itself unknown. The first core access after the
       resets left ``HREADYOUT`` and ``HRESP`` unknown to the end of the
       four-state netlist run. The RTL passed only because an unknown
       condition takes the else branch.
     - serious
     - While the AHB side is in reset too, the response is raised at once,
       as before the mend, since no transfer can then be reading it. The
       core learns this from the slave's synchronized reset through a
       two-flop synchronizer.
     - ``fourstate`` and ``fourstate-netlist``; ``bench-probes`` with the
       held-response probe.
