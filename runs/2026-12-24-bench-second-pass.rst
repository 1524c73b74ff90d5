Testbench second pass
=====================

This pass mended the case reader, added the ``skew`` case to the runs, gave
the mutant survivors of the first pass better tests and brought the bench
under its time budget. Every figure below comes from sign-off's ``bench``,
``mutants`` and ``coverage`` checks, run with three threads on a shared,
heavily loaded machine. The final figures are of commit db65d08 (run folders
``build/bench3/slice2`` and ``build/bench3/top3``).

Case reader and the skew case
-----------------------------

The reader took a header's gap from bits [99:92] of the case word, while the
model writes it at [103:96], under a pad of four zero bits. The gap of every
``lookup`` and ``secded`` header is ignored by their decisions, so only
``skew`` failed. The reader now takes [103:96] and fails on a zero gap or a
nonzero pad. The ``cases`` test replays ``lookup`` and then ``skew``. Between
the two it writes ``skew``'s bounds and flushes every pipe, which empties the
flow table as the core reset does, so the case needs no second post-reset
wait. Both cases pass.

Survivors of the first pass
---------------------------

=========  ===================================  =============================================
Mutant     Change                               Test that now catches it
=========  ===================================  =============================================
top 4      filter remainder mask, bit 0         ``occupancy``: at every filter shift from 1
                                                to 7, each port's occupancy walks near level
                                                128 until the exact average can land on
                                                127 + 255/256 or on 128, then holds there;
                                                probes on a reference port clamped at 128 by
                                                ``QUANT_MAX`` show the level
top 29     filter remainder, bit 2 stuck at 0   the same
top 94     drain counter of a flush             every flush of an idle pipe must hold
                                                ``hdr_ready`` low for the 10-cycle drain and
                                                the 128-cycle clear, 138 to 140 cycles
slice 15   one XOR of the hash                  survives, see below
slice 105  ``cfg_bcast`` of pipe 0              survives, see below
=========  ===================================  =============================================

Mutant 94 was first read as a bit of the reset sweep's row counter, so the
``secded`` run now also fills every path-set row before its core reset and
expects ``dec_err`` from all 512 groups after it. That test failed on group
499 in a copy of the RTL whose sweep counter skips rows 249, 251, 252 and 254,
which the old check of rows 8 to 120 would have passed. Mutant 94 itself
still survived, because its line 85 is the drain counter of a flush: with bit 2 inverted the drain
counts 0, 5, 2, 7, 4, 1, 6, 3, 8, 13, 10, 15, 12, 9 and lasts 14 cycles, so
``hdr_ready`` came back after 143 cycles instead of 139. The flush timing
check was added for it and failed on that change in a copy of the RTL before
it was committed. The sweep test stays, since it covers the reset sweep's own
counter.

The ``bucket`` test also gained pairs of ordered headers that share a bucket
and differ in each of the 58 hash input bits, pairs whose buckets differ in
each of the 9 bucket bits, and an all-tied group of 16 ports, whose decision
gives ``tag[3:0]`` away. It builds a header for a chosen bucket by flipping
address bits that the CRC's linearity selects, in place of a random search,
which cut that run from 6.9 s to about 2 s. The ``registers`` test now writes
ten registers by broadcast and reads every one back from all eight pipes.

The earlier parts of ``bucket`` already fail on a changed tap of a bucket or
low tag bit, so the new checks were seen to fail in a copy of the bench
without its limit of 25 failures: a tap of bucket bit 3 gave 231 shared
buckets against 464, and a tap of tag bit 1 sent the tied group to the wrong
port. The broadcast read-back failed on pipe 1 when a copy of the slice
ignored ``cfg_bcast`` there.

Run time
--------

Most of a run's time is the 65,536 cycles that the pipes wait after a core
reset, about 59 us of simulated time and 1.8 s at the simulator's usual 30 to
36 us/s. A run can now name several tests, which follow one another after one
such wait. Each later test resumes with the default bound and order mask
written back by broadcast and every pipe flushed. Four pairs share a wait, so
the twelve runs became eight.

The machine ran other sign-off and layout jobs throughout, with a load of 12
to 22 on 15 cores, and the simulator's speed went from 10 to 38 us/s between
runs. The simulated time of each run does not depend on the load, so it is
given beside the time that sign-off's bench check took.

==============================  ===========  ==========  ==========
Run                             Simulated    Top         Slice
==============================  ===========  ==========  ==========
``virus``                       63 us        3.0 s       5.0 s
``cases,random +seed=7``        91 us        3.0 s       2.8 s
``resets,secded``               270 us       9.5 s       9.3 s
``occupancy,bucket``            85 us        2.9 s       4.9 s
``flush,saturate``              74 us        3.8 s       4.6 s
``reset_offsets``               54 us        2.4 s       2.4 s
``registers``                   34 us        1.3 s       1.2 s
``counters``                    65 us        1.6 s       1.7 s
total                           736 us       27.5 s      31.9 s
==============================  ===========  ==========  ==========

The twelve runs of the first pass simulated 944 us and took 36.2 s at the
top, measured again at commit 157fc8a before this pass
(``build/bench3/base_top``). At commit 3e73b97, with nine runs and every test
above, they simulated 795 us and took 31.5 s at the top and 23.8 s at the
slice (``build/bench3/top2``, ``build/bench3/slice``).

Results
-------

=======================  ==========================  ==========================
Figure                   First pass                  db65d08
=======================  ==========================  ==========================
bench runs               12, 944 us, 36.2 s (top)    8, 736 us, 27.5 s (top),
                                                     31.9 s (slice)
top mutants, all         28 of 30                    30 of 30
top mutants, control     19 of 20                    20 of 20
slice mutants, all       27 of 30                    27 of 30
slice mutants, control   19 of 20                    19 of 20
top lines, branches      99.5%, 98.5%                99.5%, 98.5%
slice lines, branches    not recorded                99.2%, 98.6%
=======================  ==========================  ==========================

Sign-off's own lines at db65d08::

    top    PASS  mutants  100 % (at least 85), 30 of 30 caught
                          100 % (at least 70), 20 of 20 caught
    top    PASS  coverage 99.525 % lines, 629 of 632; 98.467 % branches, 257 of 261
    slice  PASS  mutants  90 % (at least 85), 27 of 30 caught
                          95 % (at least 70), 19 of 20 caught
    slice  PASS  coverage 99.244 % lines, 394 of 397; 98.611 % branches, 142 of 144

At 3e73b97 the top gave 30 of 30 and 20 of 20 mutants
(``build/bench3/top2``), and at 55946e3, before the flush timing check, 30 of
30 and 19 of 20, with 94 the one survivor (``build/bench3/top``).

Remaining survivors
-------------------

* slice 7 and 14, the stored tag in ``alb_flow_table`` and
  ``alb_rf_128x64``. No decision reads the stored tag, so no test at the ports
  can see them. The unread tag is listed as open in ``signoff/pending``
  (``alb_slice.stored_tag``).
* slice 15, one reduction of ``alb_hash`` stuck. The mutated XOR is the one of
  CRC bit 17, which is ``tag[8]``: it was traced from the mutated netlist to
  the P1 tag register. Only ``tag[3:0]`` is read, by the tie-break and the
  fallback, so this mutant belongs with 7 and 14.
* slice 105, ``cfg_bcast`` stuck at 0 for pipe 0. The top sends a broadcast
  with ``cfg_addr[4]`` = 0, because the broadcast block's pipe number is 8,
  which is even, so pipe 0 of every slice is selected by its address even
  without ``cfg_bcast``. Only the slice's own inputs could tell, and the slice
  is tested through the top. The broadcast read-back shows that every pipe
  takes broadcast writes.

Not covered
-----------

======================================  ==================================================
Point                                   Reason
======================================  ==================================================
``alb_pipe_ctrl.sv:52``, else           the idle counter saturates after 131,071 cycles
                                        without a decision, about 2 s more of simulation
                                        than any run has; reachable, left uncovered
``alb_pipe_ctrl.sv:102``, default       ``mode`` only takes the six states that the case
                                        names; unreachable
``alb_ahb_slave.sv:139``, else          a core access captured while the acknowledge of a
                                        transfer abandoned by an AHB reset is still on its
                                        way; needs a minimum-length AHB reset just after
                                        the launch and a core access in its first cycle
                                        after, which no run makes; not shown unreachable
``alb_ahb_slave.sv:146``, second arm    ``launch_fire`` is 1 whenever ``launch_first``
                                        has fallen, since the slave resets synchronously
                                        and the synchronized reset copy is high again
                                        before a capture after a release can launch;
                                        reasoned from the RTL, not proved
======================================  ==================================================

The last two are top points.

Not checked
-----------

No exclusion was written into the sign-off configurations. The times are
single measurements on a loaded machine, and the flush timing check allows
two cycles beyond the 138 that the interface gives, since it does not state
the hand-off between a flush's end and ``hdr_ready``.
