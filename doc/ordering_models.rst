Ordering models
===============

Same-address order in MARACAS-ALB rests on the flow bucket. A bucket keeps its
port until every flow in it has been quiet for the skew bound, and the
flow-table loop makes each decision see the bucket state left by the decisions
before it, even those still in the pipeline. Two small Murphi models check
this before the flow-table RTL is written. The message model follows headers
from the pipe over two paths of different delay to the far end. The pipeline
model follows the flow-table pipeline cycle by cycle and compares every
decision with an atomic reference flow table.

Both models are in ``model/murphi`` and run with rumur, which generates a C
verifier from each model. They are kept at the smallest size at which
requests collide: two addresses in one bucket and two ports. The message
model counts each bucket's age exactly, and the pipeline model holds a cycle
count of four bits with the flow table's wrap counts.

Running the models
------------------

Run every configuration with::

    make -C model/murphi

The default target generates each model's C with rumur (``--threads 2
--pack-state off``), compiles it with ``cc -O2 -mcx16``, and runs it pinned to
two cores (``CPUS``, default ``0,1``). Each run writes its log to
``build/murphi/<run>.log`` (``BUILD`` moves the folder) and prints its state
count and the line of its error, if any. A configuration other than the base
one is made by ``sed`` edits of constants into ``build/murphi/<run>.m``, and
make stops if any edit did not change its line.

Make fails if a positive run finds an error, or if a negative run does not
stop on one of the errors expected of it. ``make -C model/murphi pass`` and
``make -C model/murphi fail`` run each half alone. A full run takes about
19 minutes on two cores, most of it in the positive runs. The models are not
part of CI.

Message model
-------------

``flow_order.m`` holds one pipe that decides atomically when it accepts a
header, two addresses that share one bucket, and two paths. A message on a
path arrives exactly that path's delay after its decision, in order per path.
Messages due in the same cycle on both paths arrive in either order. The
model also holds software, which changes path sets with or without the
HOLD and QUIET procedure and flushes, and a core reset that can come at any
time.

======================================  ==============================================
Item                                    Size in the model
======================================  ==============================================
addresses                               2, in one bucket, group 0 and group 1, tag 0 and 1
ports and paths                         2: port 0 on a slow path (3 cycles), port 1 on a fast path (1 cycle)
bucket age                              exact, counted to one past the bound
skew bound                              2 cycles, the slow delay less the fast delay
wait after the core reset               3 cycles, one more than the bound, as 65,536 is one more than the largest bound
messages in flight per address          at most 2, sequence numbers modulo 4
path sets                               any non-empty subset of the two ports per group
decisions                               at most one a cycle
======================================  ==============================================

The model checks these properties:

* Order. The far end expects each address's messages in issue order. A
  message with any other sequence number is an error.
* Ownership. A reference owner, which no sweep or reset clears, records the
  port that the bucket took last and the cycles since any header of the bucket
  was decided. The bucket taking a different port while that count is within
  the bound is an error.
* Unexpected requests. The pipe treats a path-set commit outside HOLD and
  QUIET (in the base configuration), a second HOLD, or a HOLD clear without
  HOLD as an error.
* Progress. From every state, states must be reachable in which headers are
  accepted, both paths are empty, and software has finished its procedure
  (rumur liveness properties). Rumur's deadlock check also fails a state in
  which no rule changes the state.

The message model leaves out the pipeline latency (model 2 covers it), the
headers that a reset drops inside the pipe, groups without a valid candidate
and uncorrectable errors (no bucket is written, as for an unordered header),
unordered headers, path-set changes during the reset wait, and a second core
reset in one run. After a core reset the path sets keep their contents, which
stands for software reloading the same sets.

Pipeline model
--------------

``flow_pipeline.m`` holds the stages P0 to P9 of one pipe, the two flow-table
macros of one bucket with the stored tag, the P9 register, the window of the
last six bucket writes, the flush with its drain, sweep and wait, and the core
reset with its sweep and wait. Each rule firing is one clock edge. A header accepted at an
edge is in P0 in the next cycle. Its read address is registered at the end of
P2 and its read data is in P3. It decides at P8 from, in order of priority,
the P9 register, the youngest window entry with its write flag set, or its own
read data. Its bucket next state, with the header's tag, is in P9 in the next
cycle, and the macros are written at the end of P9 with the bucket's valid
bit, port and tag. A read and a write at the same edge return the old data.
The tag of the read data is compared with the header's as the read data
leaves P3, and the result goes on to P8 with the idle test. P8 compares a
forwarded state's tag itself.

The model also holds the pipe's cycle count and, with the bucket, its
timestamp and its count of the wraps of the cycle count since that
timestamp, as the RTL does. The write at the end of P9 sets the count to 1
for a timestamp in the last two cycles of the span, whose wrap comes before
the write lands, and to 0 otherwise. Each wrap adds one, up to 2. The count
is read with the row at the end of P2, and the idle test adds one more wrap
when the decision's count is below 6, for the six edges from the read to P8.
The bucket is idle when the count is 2 or more, when it is 1 and the
decision's count is at or above the timestamp, or when (now - timestamp)
exceeds the bound. The core reset sets the cycle count to 0.

With the wrap count, three headers in the pipe take a run far past the time
limit (Idle rule across wraps). The runs with three headers (``THREE_HEADERS``) therefore hold
each bucket's exact age in place of its timestamp and count (``EXACT_AGE``),
which is the rule that the count gives, and the runs with the count hold two.

A reference flow table decides each header atomically in its P8 cycle, from
the same least-loaded candidate. The congestion vector is free, so any valid
candidate can be the least-loaded one at any decision.

======================================  ==============================================
Item                                    Size in the model
======================================  ==============================================
stages                                  P0 to P9, every stage cycle by cycle
headers                                 address 0 (group 0, tag 0), address 1 (group 1, tag 1), unordered (group 0)
tags                                    1 bit, stored in the macro, P9 and every window entry
headers in P0 to P9 at once             at most 2 with the wrap count, 3 with exact ages
buckets                                 1
ports                                   2
cycle count and timestamp               4 bits (wraps at 16)
wrap count                              0 to 2
bucket age (exact ages, reference)      counted to one past the bound
skew bound                              8 cycles, the minimum, and 15 (one less than the span, as 0xFFFF) in ``flow_pipeline_largest_bound``
window                                  6 entries
path sets (group 0, group 1)            {0,1} {0,1}; {0,1} {1}; {0,1} {0}; {0} {1}; {0,1} none
wait after the core reset               16 cycles, one span of the count
core reset                              one a run, in the runs named ``reset`` only
======================================  ==============================================

The model checks these properties:

* Decision. Each ordered header's port equals the reference's.
* Ownership. The pipe taking a new port while the reference bucket is busy is
  an error.
* Data. When a bucket write lands, the macros must hold the reference's port
  and tag as the reference stood after that write's decision, and no
  timestamp may be written to an invalid bucket.
* Shared bucket. At each ordered decision, the pipe's tag compare (bucket busy
  and holding another tag, taken from P9, the window or the read data) must
  equal the compare against the reference bucket, which is the state that a
  header 8 or more cycles behind reads.
* Idle. An ordered header that finds its bucket busy (from P9, the window or
  its read data) while the reference bucket has been idle for more than the
  bound is an error. With the ownership check, which fails the opposite
  case, each decision's idle test must equal the reference's.
* Idle rule (an invariant). In every cycle without a write in P9, the macros'
  idle test at the current count must equal the reference's, so that no
  bucket is busy after more than the bound or idle within it, however long
  it has been idle.
* Progress. From every state a state must be reachable in which headers are
  accepted, and rumur's deadlock check fails a state in which no rule changes
  the state.

The tags and the progress check are run apart. With both, the base run
explored 7.5 million states in 68 seconds and was stopped some minutes later
with about half of its progress check still to do, so it would not have kept
to the five-minute limit. The runs with tags
(``TAGS``) leave out the progress property, and the runs with the progress
property (``PROGRESS``) give every header the same tag, so that the tag
state collapses. No control of the pipe depends on a tag, so the progress
check loses nothing. Rumur's deadlock check runs in every configuration,
limited to states with no enabled rule in ``flow_order_never_quiet``.

The pipeline model leaves out other buckets, so the bucket compare at P7 always
matches and only the write flag selects a window entry. It also leaves out the
other lanes of the macro row and their wrap counts, the count itself (only the
compare that increments it), SEC-DED, path-set changes in traffic, more than
three headers in the pipe at once (two with the wrap count), a second core
reset in one run, and the length of the sweep (one cycle here, 128 in the
design). With two headers, no decision meets two writes of its bucket in P9
and the window at once, so the choice of the youngest of several writes is
checked with exact ages only. A read-new macro is run with exact ages only
too, since its count would miss five edges rather than six and would see a
write's count without the wrap at the same edge, which is another design.

Results
-------

This section and Port disable keep the figures of earlier versions of the
models, which kept the timestamp to a few bits with the 16-bit wrap rule. The
figures of the current models are in Idle rule across wraps.

Each figure below comes from the run named in the first column, made with
``make -C model/murphi`` on two cores at the commit that added the stored
tag. The negative runs of the pipeline model that ended first in that run
were repeated alone after one expectation was corrected, and their figures
come from the repeat. A positive run passes when it finds no error. A
negative run passes when it stops on the error named. The pipeline model's
base has tags and no progress check.

======================================  ==================================  =====================================  ==========  =========
Run                                     Change from the base model          Result                                 States      Time (s)
======================================  ==================================  =====================================  ==========  =========
``flow_order``                          none                                no error                               2,469,232   46
``flow_pipeline``                       none (tags, no core reset)          no error                               7,520,420   71
``flow_pipeline_progress``              progress check, no tags             no error                               3,232,540   131
``flow_pipeline_reset``                 one core reset, progress, no tags   no error                               6,465,160   204
``flow_pipeline_reset_tags``            one core reset allowed              no error                               15,040,920  167
``flow_pipeline_read_new``              read returns the new data           no error                               6,605,228   71
``flow_pipeline_window_5_read_new``     read-new, window of 5               no error                               5,467,822   53
``flow_order_no_hold``                  commit allowed without HOLD         order                                  4,571       0
``flow_order_flush_no_wait``            no wait after a flush               ownership                              130         0
``flow_order_short_reset_wait``         reset wait of 2 cycles              ownership                              357         0
``flow_order_never_quiet``              QUIET never rises                   progress (headers accepted again)      197,952     6
``flow_pipeline_window_5``              window of 5                         ownership                              900,273     6
``flow_pipeline_forward_decision``      P9 holds the decision's port        data                                   68,244      1
``flow_pipeline_idle_test_now``         idle test at its own stage's count  decision                               2,332,936   16
``flow_pipeline_write_decision_port``   macro 0 takes the decision's port   data                                   68,024      0
``flow_pipeline_never_quiet``           flush wait never ends, progress,    deadlock                               54,436      0
                                        no tags
``flow_pipeline_window_no_tag``         window entries without the tag      shared                                 64,198      0
``flow_pipeline_tag_on_new_port``       macro 0 written on a new port only  data                                   64,886      0
======================================  ==================================  =====================================  ==========  =========

States are those explored before the run ended, and times are rumur's own
count on two threads of a shared machine. The runs with the progress check
spend most of their time in it, and times varied by a factor of two between
repeated runs with other jobs on the machine. ``flow_pipeline_reset`` is the
longest run, under the five-minute limit, and the whole set took about 15 minutes.
The counts of the negative runs vary a little between repeats, since two
threads share the search. A run stops on its first error, so each negative
run shows one counterexample, the shortest that rumur's breadth-first search
found.

No run has made the message model's unexpected-request errors fire, because
its software follows the procedure in every configuration. Those checks are
untested.

Modelling decisions
-------------------

The models rest on these choices, which the specification either states or
leaves to the designer:

* Time is scaled down. The message model's bound equals the slow delay less
  the fast delay, the smallest bound that keeps order with the strict idle
  test. The pipeline model keeps the real minimum bound of 8 and a 4-bit
  cycle count, so that each path of the idle test is reached: the age alone
  with no wrap and with one, a wrap count of 1 with the count at or above the
  timestamp, and a count at its limit.
* The message model decides atomically and holds no wrap count. Its buckets
  count their age exactly, which is the rule that the wrap count gives.
* The pipeline model places the read of the wrap count, the six edges that
  the idle test adds and the write of the count as the RTL's stage registers
  do (the row's counts loaded with the read address at the end of P2, the
  test at P4 on the count four cycles on, the write with the macros at the
  end of P9). A write wins over a wrap at the same edge.
* Fields that no later test reads are left undefined to hold the state count
  down: a bucket's timestamp, port and tag once its wrap count is at 2, and
  the reference's port and tag once it is idle.
* The idle test of the read data is taken against the cycle count of the
  decision, which is five cycles ahead of P3 (four ahead of P4). The plan
  places the test at P4 without saying which count it uses.
* P8 treats every forwarded state as busy and does not test its timestamp.
  The reference comparison checks that this holds at the minimum bound.
* A flush lowers ``hdr_ready``, lets the pipe drain and only then sweeps,
  because the sweep needs the macros' write port. The pipeline model starts its
  wait count at the flush command or at the last decision after it, which
  makes the wait longer than the specification's only when the pipe was
  already empty. The message model counts from the last decision exactly.
* The count since the last decision saturates above the bound and never
  wraps, so QUIET stays set in an idle pipe.
* A core reset clears every stage's valid bit, the P9 and window write flags
  and the macros at once. Software sees the reset and starts its path-set
  procedure again. Each run allows one core reset, because a reset can leave
  any state and would otherwise satisfy every progress check.
* In the message model, ownership is judged against a reference that sweeps do
  not clear, because a sweep clears the bucket but not the messages on the
  paths.

Findings
--------

* The forwarding window of six entries is exactly enough with the read-old
  rule. With five entries a header 7 cycles behind another of its bucket reads
  the state from before that header's write and misses it in the window
  (run ``flow_pipeline_window_5``).
* With a read-new macro, five entries would be enough (run
  ``flow_pipeline_window_5_read_new``), and six entries pass with either rule
  (runs ``flow_pipeline`` and ``flow_pipeline_read_new``). In one bucket the
  read rule therefore costs exactly one window entry and nothing else. The
  read-old rule still matters for a read of another lane of the row that is
  written at the same edge, which the model does not hold.
* The idle test before P8 must use the decision's cycle count. A test against
  the count of its own stage keeps a stale port for up to five cycles after
  the bucket became idle (run ``flow_pipeline_idle_test_now``). The
  specification should say that (now - timestamp) is taken in the decision's
  cycle wherever the test is placed.
* P9 and the window must hold the bucket's next state. Forwarding the
  decision's port sends a fallback port to the next header of the bucket as if
  it were the bucket's port (run ``flow_pipeline_forward_decision``, the
  failing case of design review finding R1). Writing the fallback port into macro 0 is also
  caught (run ``flow_pipeline_write_decision_port``). Since macro 0 is now
  written from P9 on every ordered decision, both mutations first show as a
  wrong macro write, one cycle before the next header would decide on it.
* The tag compare needs the tag in every window entry. Without it, a header
  of another flow two cycles behind the first header of a fresh bucket falls
  back on the read data, which is still invalid, and misses its event (run
  ``flow_pipeline_window_no_tag``). With the tag in P9 and every entry, the
  compare equals the one against the atomic bucket at every spacing (runs
  ``flow_pipeline`` and ``flow_pipeline_reset_tags``).
* Macro 0 must take the tag on every ordered decision. Written only with a
  new port, it keeps the tag of the flow that set the port, the failing case
  of design review finding R15 (run ``flow_pipeline_tag_on_new_port``, caught
  at the first keep write).
* A flush wait that never ends is seen as a deadlock, and a QUIET bit that
  never rises as a HOLD procedure that never completes (runs
  ``flow_pipeline_never_quiet`` and ``flow_order_never_quiet``). These two
  runs show that the progress checks can fail.
* The HOLD and QUIET procedure, the wait after a flush and the wait after a
  core reset are each needed: without any one of them the message model
  reorders or takes a new port while a flow is busy (runs
  ``flow_order_no_hold``, ``flow_order_flush_no_wait`` and
  ``flow_order_short_reset_wait``). A path-set change without HOLD reorders
  without breaking ownership. The bucket keeps its port and only the
  address's fallback moves to the faster path.

Bench tests from the counterexamples
------------------------------------

Each counterexample is written below as a testbench case. Cycles count
acceptance edges of one pipe. "Least-loaded" means the congestion vector is
set so that port to be the least-loaded valid candidate of the header's group
at that header's P5. Use the bound that the case names, and give every address
of a case the same bucket.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case (run)
     - Header sequence and spacing
     - Expected decisions
   * - ``order_commit_without_hold`` (``flow_order_no_hold``)
     - Bound 2,000. Group G has candidates on ports P and F. Address A at
       cycle 0 with P least-loaded. Commit G = {F} without HOLD. A again once
       ``PIPE_STATUS.COMMIT`` reads 0, within the bound of the first.
     - First A on P, second A on F by fallback, bucket port still P. Repeat
       with the HOLD procedure: QUIET reads 0 until more than the bound has
       passed since the first decision, and A after HOLD clears goes to F.
   * - ``order_flush_wait`` (``flow_order_flush_no_wait``)
     - Bound 2,000. A at cycle 0 with P least-loaded. Flush at cycle 100.
       Offer A from then on with F least-loaded.
     - First A on P. ``hdr_ready`` stays low until more than 2,000 cycles after
       the first decision. The next A is accepted at the first cycle it
       rises and goes to F (the bucket is idle).
   * - ``order_reset_wait`` (``flow_order_short_reset_wait``)
     - A in traffic, then ``rst_n`` at its minimum length. Offer A from the end
       of reset on.
     - ``hdr_ready`` stays low for 65,536 cycles after the reset ends. The
       first A accepted after it takes the least-loaded port.
   * - ``forward_window_edge`` (``flow_pipeline_window_5``)
     - Bound 8. A at cycle 0 with P least-loaded, A again at cycle k for k = 1
       to 9 (one run per k), with F least-loaded from cycle 1 on.
     - Second A on P for k = 1 to 8 and on F for k = 9. Cases k = 7 (last
       window entry) and k = 8 (first read of the written macro) are the
       edges.
   * - ``forward_next_state`` (``flow_pipeline_forward_decision``)
     - Bound 8. Address A in group {P, F}, address B of the same bucket in
       group {F}. A, B, A on consecutive cycles, P least-loaded. Repeat with
       the second A 2 to 7 cycles after B.
     - A on P, B on F by fallback, A on P.
   * - ``fallback_no_port_write`` (``flow_pipeline_write_decision_port``)
     - Bound 20. A and B as above, B one cycle after A, P least-loaded. A
       again 8 to 20 cycles after B (one run per spacing), so that it reads
       the macros, with F least-loaded.
     - A on P, B on F by fallback, the last A on P. Once A comes more than 20
       cycles after B, it takes F.
   * - ``shared_window_tag`` (``flow_pipeline_window_no_tag``)
     - Bound 8, a fresh bucket (after reset or flush). Address A, then
       address B of the same bucket and another tag, k cycles later, for
       k = 1 to 8 (one run per k). Repeat with B replaced by A.
     - ``CNT_SHARED`` reads 1 for every k with B and 0 with A alone.
   * - ``shared_tag_every_write`` (``flow_pipeline_tag_on_new_port``)
     - Bound 2,000. Address A once, then address B of the same bucket and
       another tag five times, each within the bound of the one before.
       Repeat with the roles swapped.
     - ``CNT_SHARED`` reads 1 in both orders (only the first B counts), and
       every B leaves on A's port.
   * - ``idle_test_edge`` (``flow_pipeline_idle_test_now``)
     - Bound 8. A at cycle 0 with F least-loaded, A again at cycle 8 and, in a
       second run, at cycle 9, with P least-loaded from cycle 1 on. Repeat
       with bound 20 and cycles 20 and 21.
     - Second A on F at cycle 8 (20), on P at cycle 9 (21).

Port disable (from release 1.3)
-------------------------------

Release 1.3 adds the port-disable mask to both models, which keep every
configuration above.

The message model gains a mask of disabled ports. A port can be disabled at
any time, without a procedure, and is enabled under the HOLD and QUIET
procedure: software sets ``HOLD``, waits for QUIET, clears the bit and clears
``HOLD``. Enabling outside that procedure is an unexpected request, except in
the negative configuration, where software may enable a port at any time.
A disabled port is not a valid candidate, so the idle choice, the kept port
and the fallback skip it, and a group whose candidates are all disabled gives
``dec_err``: the header is decided, restarts the count since the last
decision and sends no message. The order check now compares a delivered
message with every earlier message of its address still in flight, rather
than with a count of delivered messages, so that it can leave some out: a
message on a port at the moment that port is disabled is exempt, since the
specification does not keep order across a disable for an address on the
disabled port. Every other message keeps the full check, so order is checked
for every address that is not on a disabled port.

The pipeline model's decision at P8 takes the group's candidates less a mask
of disabled ports. Folding the mask into P5 changes what the membership test
of a forwarded port reads, and it gives ``dec_err`` without a bucket write to
groups that have valid candidates. The window's contents are unchanged,
since a fallback still writes the kept port. Each header uses the mask of its
own P5 cycle, and no stage between P5 and P8 holds anything that depends on
it, so the model picks the mask freely at every decision, which covers a mask
that changes in any cycle. The reference flow table decides with the same
mask. A negative configuration tests a forwarded port against the path set
without the mask.

======================================  ==============================================
Item                                    Size in the patched models
======================================  ==============================================
disabled ports, message model           at most one of the two at a time
disabled ports, pipeline model          any subset, chosen afresh at each decision
======================================  ==============================================

With both ports allowed down at once, the message model's run took 317
seconds on two threads, over the five-minute limit. With one port down, a group of one candidate still loses all its
candidates, so ``dec_err`` is reached. The pipeline model's run with the core
reset and the progress check (``flow_pipeline_reset``) leaves the mask out,
because with it the run took 347 seconds. The mask holds no state in that
model, so the reset loses nothing that the other runs with the mask do not
cover, and its tags-and-reset twin keeps the mask.

The figures below come from one ``make -C model/murphi`` of the patched
models, on four cores with four threads (``CPUS=0-3 THREADS=4``), at the
commit that added the mask to the models. ``flow_pipeline_reset`` took 347
seconds with the mask in that run. It was run again alone without the mask,
as the table gives it, and that figure comes from the repeat. The release 1.2
runs of this configuration are the ones in the table of Results, made on two
threads, so the times of the two tables are not comparable.

======================================  ==================================  =====================================  ==========  =========
Run (patched models)                    Change from the base model          Result                                 States      Time (s)
======================================  ==================================  =====================================  ==========  =========
``flow_order``                          none                                no error                               14,636,496  248
``flow_pipeline``                       none (tags, mask, no core reset)    no error                               8,128,660   98
``flow_pipeline_progress``              progress check, no tags             no error                               3,522,412   202
``flow_pipeline_reset``                 one core reset, progress, no tags,  no error                               6,465,160   247
                                        no mask
``flow_pipeline_reset_tags``            one core reset allowed              no error                               16,257,400  246
``flow_pipeline_read_new``              read returns the new data           no error                               7,185,124   84
``flow_pipeline_window_5_read_new``     read-new, window of 5               no error                               5,981,254   75
``flow_order_no_hold``                  commit allowed without HOLD         order                                  14,220      0
``flow_order_flush_no_wait``            no wait after a flush               ownership                              269         0
``flow_order_short_reset_wait``         reset wait of 2 cycles              ownership                              1,090       0
``flow_order_never_quiet``              QUIET never rises                   progress (headers accepted again)      1,024,448   28
``flow_order_enable_no_hold``           enable allowed without HOLD         order                                  71,884      0
``flow_pipeline_window_5``              window of 5                         ownership                              842,178     7
``flow_pipeline_forward_decision``      P9 holds the decision's port        data                                   66,094      0
``flow_pipeline_idle_test_now``         idle test at its own stage's count  decision                               2,299,246   18
``flow_pipeline_write_decision_port``   macro 0 takes the decision's port   data                                   56,212      0
``flow_pipeline_never_quiet``           flush wait never ends, progress,    deadlock                               58,050      1
                                        no tags
``flow_pipeline_window_no_tag``         window entries without the tag      shared                                 60,593      0
``flow_pipeline_tag_on_new_port``       macro 0 written on a new port only  data                                   68,840      0
``flow_pipeline_membership_no_mask``    membership test without the mask    decision                               55,973      0
======================================  ==================================  =====================================  ==========  =========

``flow_order`` is the longest run of the patched set, most of it in the
progress check, and is under the five-minute limit by less than a minute.

The negative run ``flow_order_enable_no_hold`` stops on the first failing
case of design review finding R25. An address's bucket holds the fast port,
the port is disabled and the next header takes the slow fallback, the port is
enabled without HOLD, and the header after it returns to the fast port and
arrives ahead of the one on the slow path. The second failing case, a
fallback that moves to an enabled candidate that lies before it, needs a
third port, since with two ports a group without the bucket's port has only
one candidate. The models do not reach it. The reference model's unit tests
and the bench cover it.

Findings of the patched models:

* With enables under the procedure, disables at any time and order checked
  for every message that was not on a port when it was disabled, no order,
  ownership or progress error is reachable (run ``flow_order``). A disable
  therefore needs no procedure.
* An enable without the procedure reorders an address whose bucket is busy
  on its fallback (run ``flow_order_enable_no_hold``).
* With a mask that may change at every decision, every ordered decision of
  the pipeline still equals the atomic one made with the same mask, and the
  flow-table writes and tag compares are unchanged (runs ``flow_pipeline``
  and ``flow_pipeline_reset_tags``). The forwarded port must be tested
  against the mask of the deciding header: a test against the path set alone
  keeps a disabled port (run ``flow_pipeline_membership_no_mask``).

The counterexamples become these bench cases:

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case (run)
     - Header sequence and spacing
     - Expected decisions
   * - ``enable_return`` (``flow_order_enable_no_hold``)
     - Bound 2,000. Group G has candidates on ports P and F. Address A at
       cycle 0 with P least-loaded. Disable P, then A within the bound.
       Enable P without HOLD, then A again within the bound of the last.
     - First A on P, second A on F by fallback, third A on P. Repeat with the
       enable procedure: the A after ``HOLD`` clears takes the least-loaded
       port of an idle bucket.
   * - ``enable_fallback_moves`` (reference model and bench only)
     - Bound 2,000. Address A in group {P} sets the bucket. Address B of the
       same bucket in a group whose candidates at tag[3:0] + 3 and
       tag[3:0] + 4 are ports R and Q. Disable R, B within the bound. Enable
       R without HOLD, then B again within the bound.
     - A on P, B on Q by fallback, then B on R by fallback. The bucket's port
       stays P throughout.
   * - ``membership_mask`` (``flow_pipeline_membership_no_mask``)
     - Bound 8. Address A at cycle 0 with P least-loaded, group {P, F}.
       Disable P so that the mask reaches the second A's P5, then A at
       cycles 1 to 8 (one run per spacing).
     - Second A on F by fallback at every spacing, and the bucket's port
       stays P.

Idle rule across wraps
----------------------

The interface document states the idle rule for every idle time: a bucket is
idle when it is not valid or when more than the bound has passed since its
last ordered decision. The earlier models kept the timestamp to a few bits
with the 16-bit wrap rule, and their reference buckets used the same rule, so
a bucket idle for a whole span looked busy to the pipe and to the reference
alike, and no run could see it. Both models now take the rule, and the
pipeline model holds the flow table's wrap count as Pipeline model describes.

The message model's buckets count their age exactly, and the model has no
cycle count left. Its reset wait falls from 8 cycles to 3, one more than the
bound, and the negative run with a wait of 2 still fails.

The pipeline model gains the cycle count, the wrap count and the two idle
checks. With the count and three headers in the pipe, a trial of the base
run was stopped after 264 seconds at 21 million states, with 4 million still
queued and the queue still growing. The runs with the count therefore hold
two headers, and the runs with three hold exact ages. The run with the count
and a core reset leaves the tags out, since with them it took 301 seconds.
With exact ages, the core reset run with the progress check keeps the
port-disable mask, which the earlier models had to leave out.

The figures below come from one ``make model`` of the models as this section
describes them, pinned to two cores with two threads, in 19 minutes. The
earlier figures come from the models before the wrap count, run the same way
on the same machine just before (22 minutes), so the times of the two
columns are comparable. A run that the earlier models did not have shows a
dash there. In the second column, "three, exact" stands for three headers
with exact ages (``THREE_HEADERS``). The earlier figures of the pipeline runs
come from three headers and 4-bit timestamps with the wrap rule, and
``flow_pipeline_reset`` then left the mask out. ``flow_pipeline_idle_test_now``
stopped on the port compare then.

=============================================  ======================================================  =================================  =============  ===============  ==========  ========
Run                                            Change from the base model                              Result                             States before  Time before (s)  States      Time (s)
=============================================  ======================================================  =================================  =============  ===============  ==========  ========
``flow_order``                                 none                                                    no error                           14,636,496     235              1,559,557   21
``flow_pipeline``                              none (wrap count, two headers, tags, mask)              no error                           8,128,660      124              11,262,720  148
``flow_pipeline_wraps_reset``                  one core reset, no tags                                 no error                           -              -                12,404,560  167
``flow_pipeline_largest_bound``                bound 15, no tags                                       no error                           -              -                6,265,520   78
``flow_pipeline_three_headers``                three headers, exact ages                               no error                           -              -                2,945,635   42
``flow_pipeline_progress``                     three, exact, progress, no tags                         no error                           3,522,412      198              1,169,555   65
``flow_pipeline_reset``                        three, exact, one core reset, progress, no tags         no error                           6,465,160      197              2,339,190   101
``flow_pipeline_reset_tags``                   three, exact, one core reset                            no error                           16,257,400     262              5,891,350   93
``flow_pipeline_read_new``                     three, exact, read-new                                  no error                           7,185,124      116              2,895,967   43
``flow_pipeline_window_5_read_new``            three, exact, read-new, window of 5                     no error                           5,981,254      85               1,963,533   31
``flow_order_no_hold``                         commit allowed without HOLD                             order                              7,863          0                5,899       0
``flow_order_flush_no_wait``                   no wait after a flush                                   ownership                          219            0                166         0
``flow_order_short_reset_wait``                reset wait of 2 cycles                                  ownership                          660            0                469         0
``flow_order_never_quiet``                     QUIET never rises                                       progress (headers accepted again)  1,024,448      27               120,060     3
``flow_pipeline_window_5``                     three, exact, window of 5                               ownership                          926,969        8                924,334     9
``flow_pipeline_forward_decision``             three, exact, P9 holds the decision's port              data                               74,452         1                76,719      1
``flow_pipeline_idle_test_now``                three, exact, idle test at its own stage's count        idle                               2,341,460      23               2,322,738   26
``flow_pipeline_write_decision_port``          three, exact, macro 0 takes the decision's port         data                               74,408         0                73,257      1
``flow_pipeline_never_quiet``                  three, exact, flush wait never ends, progress, no tags  deadlock                           61,652         0                61,677      0
``flow_pipeline_window_no_tag``                three, exact, window entries without the tag            shared                             72,106         1                74,760      1
``flow_pipeline_tag_on_new_port``              three, exact, macro 0 written on a new port only        data                               74,641         1                74,052      1
``flow_order_enable_no_hold``                  enable allowed without HOLD                             order                              75,363         1                22,707      0
``flow_pipeline_membership_no_mask``           three, exact, membership test without the mask          decision                           53,760         0                53,451      0
``flow_pipeline_no_wrap_count``                16-bit test alone                                       idle rule                          -              -                1,930,864   19
``flow_pipeline_no_completion``                no wraps added at P4                                    idle                               -              -                5,285,286   61
``flow_pipeline_completion_7``                 seven edges added at P4                                 ownership                          -              -                1,194,637   11
``flow_pipeline_no_write_wraps``               write sets the count to 0                               idle rule                          -              -                3,874,489   44
``flow_pipeline_wraps_to_1``                   count stops at 1                                        idle rule                          -              -                4,759,265   55
``flow_pipeline_largest_bound_no_wrap_count``  bound 15, no tags, 16-bit test alone                    idle rule                          -              -                1,107,713   11
=============================================  ======================================================  =================================  =============  ===============  ==========  ========

Findings of the wrap count:

* With the wrap count, every ordered decision of the pipeline equals the
  atomic one, no decision finds a bucket busy after more than the bound or
  idle within it, and the macros' idle test equals the rule in every cycle.
  This holds at the minimum bound, at the bound one less than the span and
  across a core reset (runs ``flow_pipeline``,
  ``flow_pipeline_largest_bound`` and ``flow_pipeline_wraps_reset``).
* The 16-bit test alone keeps a bucket busy one span after its last decision
  (run ``flow_pipeline_no_wrap_count``, 16 cycles after the decision). With
  the bound one less than the span, the 16-bit age never exceeds the bound,
  so a written bucket never becomes idle again (run
  ``flow_pipeline_largest_bound_no_wrap_count``, also 16 cycles after).
* Each part of the count is needed. Without the six edges added at P4, a
  header that reads its bucket before a wrap and decides after it, exactly
  one span after the last decision, finds the bucket busy (run
  ``flow_pipeline_no_completion``). Seven edges take a bucket decided at
  count 14 as idle when it is met 8 cycles later, at count 6 (run
  ``flow_pipeline_completion_7``). A write that sets the count to 0 for a
  timestamp of 14 misses the wrap at its own edge, and the bucket is busy
  again one span later (run ``flow_pipeline_no_write_wraps``). A count that
  stops at 1 keeps a bucket decided at count 15 busy 17 cycles later (run
  ``flow_pipeline_wraps_to_1``).
* With exact ages and three headers, every earlier finding holds, and each
  earlier negative run still stops on its error. ``flow_pipeline_idle_test_now``
  now stops on the idle check, which comes before the port compare.
* The message model finds no order, ownership or progress error with exact
  ages (run ``flow_order``). ``flow_order_never_quiet`` is run with rumur's
  deadlock check limited to states with no enabled rule
  (``--deadlock-detection stuck``), because a pipe stuck waiting for QUIET
  now changes no state, and the default check would stop the run before the
  progress check fails.

The counterexamples become these bench cases. Counts are the pipe's 16-bit
cycle count in the header's P8 cycle. The count starts from 0 when the core
reset ends, so a bench can place a decision at a given count from its own
cycle count. Use bound 8 unless the case names another, and give every
address of a case the same bucket.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Case (run)
     - Header sequence and spacing
     - Expected decisions
   * - ``idle_after_span`` (``flow_pipeline_no_wrap_count``,
       ``flow_pipeline_largest_bound_no_wrap_count``)
     - A with F least-loaded, then A again 65,536 and, in a second run,
       65,544 cycles later with P least-loaded. Repeat with bound 0xFFFF and
       A again 65,535 and 65,536 cycles later.
     - The second A on P, and with bound 0xFFFF on F at 65,535 cycles and on
       P at 65,536.
   * - ``wrap_before_decision`` (``flow_pipeline_no_completion``)
     - A decided at count 0 to 5 (one run per count) with F least-loaded,
       then A again exactly 65,536 cycles later with P least-loaded, so that
       its read comes before the wrap and its decision after it.
     - The second A on P.
   * - ``busy_across_wrap`` (``flow_pipeline_completion_7``)
     - A decided at count 0xFFFE with F least-loaded, then A again 8 cycles
       later (decided at count 6) and, in a second run, 9 cycles later, with
       P least-loaded.
     - The second A on F at 8 cycles and on P at 9.
   * - ``wrap_at_write`` (``flow_pipeline_no_write_wraps``)
     - A decided at count 0xFFFE and, in a second run, 0xFFFF, with F
       least-loaded, then A again 65,536 cycles later with P least-loaded.
     - The second A on P.
   * - ``second_wrap`` (``flow_pipeline_wraps_to_1``)
     - A decided at count 0xFFFF with F least-loaded, then A again 65,543
       cycles later (decided at count 6, so that its read comes after the
       second wrap) with P least-loaded.
     - The second A on P.

The reference model's unit tests cover idle times around one, two and three
wraps and the shared-bucket event after a wrap, which ``CNT_SHARED`` must not
count once more than the bound has passed (Reference model, Running the
tests).
