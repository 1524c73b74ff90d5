Slice mutant 106 and the shared-bucket counter at saturation
============================================================

This pass answered the last surviving slice mutant with a test, and reached
the saturation of ``CNT_SHARED`` in the RTL bench. The sign-off figures come
from ``signoff run signoff/alb_slice.toml --only bench,mutants -j 4`` at
commit 4b6e281 (before) and 5b22715 (after), and from
``signoff run signoff/maracas_alb.toml --only bench -j 4`` at 5b22715, each
pinned to four cores of a machine that ran other jobs (load 1 before, 6 to
11 after).

Why mutant 106 survived
-----------------------

The mutant check runs the same eight bench runs as the bench check, with the
same plus-arguments, ``+verilator+seed+1 +verilator+rand+reset+1`` and a CPU
limit of 17 s (``registers``) to 49 s (``resets,secded``) per run. All eight
passed with mutant 106 on. Repeated alone, its ``registers`` run reached the
broadcast read-back and passed::

    [34491.9 ns] registers: broadcast writes read back from every pipe
    [34731.9 ns] registers: 312606 checks, 0 decisions, 0 failures
    BENCH PASS

The mutant is not the register ``cfg_bcast_q`` stuck at 0. It is one of the
register's two loads, the one in pipe 0's write enable, as the report says::

    note: survivor 106 (control): rtl/slice/alb_slice.sv:105: cfg_bcast_q stuck at 0 in
          'cfg_bcast_q | (cfg_addr_q[4] == 1'(p))', in the logic of g_pipe[0].pipe_write

In the mutated netlist only the term ``cfg_bcast_q | ~cfg_addr_q[4]`` loses
the register, and pipe 1's term ``cfg_bcast_q | cfg_addr_q[4]`` keeps it. The
top's register file sets ``cfg_addr[4]`` to the low bit of the address's pipe
number, which is 8 for the broadcast block, so every broadcast reaches a slice
with ``cfg_addr[4]`` at 0, and pipe 0 is then selected by its address alone.
No input at the block's ports can therefore show the mutant, and no test of
the top-level bench can catch it. This was reasoned from the RTL and the
mutated netlist, not proved.

Fix
---

The slice's configuration bus is its own interface (the plan's section
Configuration bus), and a broadcast must write every pipe whatever the pipe
bit. ``tb/alb_slice_tb.sv`` drives that bus directly and stands in the slice's
configuration as an extra bench (run ``seed=1``, 1.08 us simulated). It
checks the reset values, writes each pipe alone, then broadcasts with either
pipe bit, and reads all ten written registers back from both pipes (180
checks). On a copy of the RTL with pipe 0's broadcast term removed it failed
at the first broadcast with pipe bit 1::

    BENCH FAIL [828.828 ns] bus: broadcast with pipe bit 1: pipe 0 word 1 reads 00007b76, expected 00009a9c

Its first version changed the bus at the rising edge from a task and read two
accesses late in Verilator on the unchanged RTL, while the project's simulator
passed it. Its inputs now change at the falling edge, and both simulators
pass.

=============================  ========================  ==========================
Figure (slice)                 4b6e281                   5b22715
=============================  ========================  ==========================
mutants, all                   30 of 30                  30 of 30
mutants, control               19 of 20 (106 survives)   20 of 20 (106 caught by
                                                         ``alb_slice_tb.seed=1``)
control, own bench alone       19 of 20                  19 of 20
bench check                    11 of 11, 121 s           11 of 11, 142 s
mutant check                   438 s                     409 s
``rtl_simulation_s``           34.0 s                    31.9 s
=============================  ========================  ==========================

Sign-off's lines after::

    PASS  mutants      2 of 2 items passed, 409 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

An extra bench does not count at a release, so ``--release`` still sees 106
survive, at 95% against the bar of 70%. ``--only design,coverage`` on
the working copy of 0473534 passed, with the extra bench in, at 99.3% of
lines and 98.0% of branches (96 s).

The top's bench passed all eight runs (12 of 12 items, 77 s,
``rtl_simulation_s`` 30.9 s).

Shared-bucket counter at saturation
-----------------------------------

``make bench-saturation`` runs the bench's new ``saturation`` test inside
``tests/bench/alb_saturation_tb.sv``, which deposits 0xFFFF_FFFC into every
pipe's counter register through its hierarchical name on the test's request.
The steps are listed in the project-level bench README. At 5b22715 it printed,
in 2.4 s::

    [59558.6 ns] saturation: 2 events on fffffffc: every pipe read, expecting fffffffe and then 0
    [60056.1 ns] saturation: 3 events on fffffffc: every pipe read, expecting ffffffff and then 0
    [60558.6 ns] saturation: 10 events on fffffffc: every pipe read, expecting ffffffff and then 0
    [64418.6 ns] saturation: saturated counts read in traffic, expecting ffffffff, and 112 reads after them checked against the model
    simulator exit status 0, 4 of 4 deposits
    bench-saturation PASS

``make bench-saturation-wrap`` applies ``tests/cases/shared_count_wraps.patch``
to a copy of the RTL, which lets the count pass 0xFFFF_FFFF and wrap. The run
on the copy failed, and the target passed::

    BENCH FAIL [60108.558 ns] saturation: pipe 0: 10 events after the deposit: CNT_SHARED reads 00000006, expected ffffffff
    bench-saturation-wrap PASS: the saturation run fails on a count that wraps

The RTL's assertion ``a_shared_saturates`` also fired in that run. Three more
copies, and the bench without its top, were run by hand on the bench of
5b22715:

==============================================  =====================================================
Change in the copy                              Result
==============================================  =====================================================
a read of a saturated count does not clear it   ``read after the read of ffffffff: CNT_SHARED reads
                                                ffffffff, expected 00000000``
every read drops the event of its own cycle     ``pipe 0: CNT_SHARED read in traffic gave 241,
                                                model 245 to 257`` (with 4,000 events; the first
                                                version's 1,200 events passed)
only a read of a saturated count drops it       passed
no deposit (the bench without its top)          ``no deposit of CNT_SHARED was made``
==============================================  =====================================================

The third copy cannot be told from the RTL at the ports. A saturated read
returns 0xFFFF_FFFF whichever cycle it clears in, so a lost event of that
cycle looks like a read one cycle later. The bench's model keeps the range of
events that such a read can leave and narrows it with each later read.

Run time
--------

The sign-off bench runs are the same eight, 755 us simulated in all, because
no sign-off run names the ``saturation`` test. Sign-off's
``rtl_simulation_s`` was 31.9 s at the slice and 30.9 s at the top, under the
specification's 40 s. The extra bench adds one Verilator build to the mutant
check (27 s here, overlapping the main build) and to the coverage check, and a
run of about 0.01 s per mutant. CI's slice step is expected to grow by well
under a minute. That is an estimate, since ``make ci`` was not run.

Not run or not checked
----------------------

* ``make ci``, the ``lock`` check, ``gatesim`` and the top's coverage and
  mutants were not run.
* A read of a saturated count that loses the event of its own cycle, which
  the ports cannot show (above).
* The saturation run covers one seed and the deposit of a single value.
