Release 1.3: a new layout with the wrap counts and the held response
====================================================================

Two faults of the design as delivered (release 1.2 with the port-disable
change) were mended in one new layout of both levels, with the port-disable
change folded into the sources. The ECO of run K is no longer built; its
patch, make include, configurations and layout scripts are kept in ``eco/``
and ``flow/`` and run at commit 3d27780. Run L is the set of trial builds
and sign-off runs on the working tree that found the layout's problems, and
run M is ``make signoff`` on a clean clone of the commit that holds the
fixes.

The faults
----------

A bucket kept its port after it had been idle longer than the skew bound
whenever its idle time lay within the bound of a multiple of 65,536 cycles,
and with ``SKEW_BOUND`` at 0xFFFF a written bucket never became idle again.
P4 took the age as ``now + 4 - timestamp`` in 16 bits, and nothing recorded
that a bucket had passed the bound. Every macro port can be busy in every
cycle, so a bucket that is not read is never visited, and only per-bucket
state outside the macros can follow its age. Each pipe now keeps a 2-bit
count of the cycle count's wraps since each bucket's timestamp, saturating
at 2 (738a31b, 2919e0e). The testbench's ``long_idle`` run failed before
the change::

    BENCH FAIL [118485.918 ns] long_idle: pipe 0: header bb387c4f9383b753c1546a21 accepted at edge 131510 decided port 3 err 0 group 33, model port 40 err 0 group 33

A core reset raised the held register response in every reset cycle, also
after the acknowledge of the last request had toggled, while the AHB side
could be reading it without a synchronizer (0bd7763). With the
testbench's probes defined, ``reset_response`` failed before the mend::

    BENCH FAIL [361.261 ns] reset_response: held response changed after the acknowledge: response_error 0 to 1, response_rdata 00a50301 to 00a50301

Run L: trials on the working tree
---------------------------------

Each level was built with 8 threads, and each sign-off was run without
``--record``, so its record check failed against release 1.2's figures.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - slice starts at 70.9% (floorplan check), top spine at 60.91%
     - the wrap counts: 2,068 registers and about 10,300 cells a slice; the
       top's larger logic gave a 38.5 um spine, whose next free edge past
       the M7 straps was 39.144 um
     - slice width held at the area goal (bfccd5f), the utilization listed in
       ``signoff/pending``; the spine's edge taken nearest its width
       (36aae21), 38.808 um at 61.53%
   * - sign-off's ``rtl`` check: ``$mem_v2`` in no Liberty file
     - the counts as an unpacked array, read as a memory
     - a packed vector of per-bucket registers (2919e0e)
   * - slice ``electrical``: 17 pins over 0.32 ns of slew, worst
       ``scan_en_buffer_1_541/A`` at 0.4577 ns (SS)
     - 14 second-level scan-enable buffers spread over the slice on its pin
     - at most 8 buffers under each buffer above the first level (b275c80)
   * - netlist four-state run: ``HREADYOUT`` and ``HRESP`` unknown from the
       first core access (review R30)
     - the reset branch's condition was unknown from an unknown start
     - the response raised at once while the AHB side is in reset too
       (7b2f368)
   * - top setup -344.0 ps, ``ahb_hresetn`` to the new synchronizer
     - the pin carries the AHB input budget against the crossing's
       one-period bound
     - the slave's synchronized reset in place of the pin (13fcf35)
   * - top ``crossings``: ``u_ahb.u_reset_sync.q`` to
       ``u_registers.u_ahb_reset_sync.first_stage`` unlisted
     - a new crossing
     - its own reset-scheme entry (89351b0)
   * - slice ``mutants``: survivors 18, 19 and 103, all in the wrap counts
     - ``long_idle`` checked a few buckets
     - every bucket's count checked across four wraps (65d6fc8); the three
       mutated copies fail it

The slice's last trial, on the RTL and layout of run M and the testbench
before 65d6fc8, ended with every check but ``record`` passing: setup
+21.0 ps and hold +16.1 ps in sign-off, 64.40 mW, mutants 100% of all and
of control. The top's trial passed every check it finished but the crossing
entry above (its DRC and mutants were stopped).

Run M
-----

Run M is ``make signoff`` on a clean clone of commit 2a8a479, 8 threads
pinned to cores 0 to 7, with CI on cores 8 to 14 beside it. Its final DEFs
are byte-identical to those of the working tree's last trial build. Both
levels ended SIGNOFF PASS::

    SIGNOFF PASS alb_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maracas_alb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone's folder, and
``signoff lock`` in the project's checkout gave ``LOCK PASS``. ``record``
wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``alb_slice``
     - ``maracas_alb``
   * - setup slack, SS (ps)
     - +21.0
     - +12.9 (slices by their views)
   * - hold slack, FF (ps)
     - +16.1
     - +8.8
   * - power at the virus's window (mW)
     - 64.40
     - 283.86 (block)
   * - static IR, VDD and VSS
     - 0.29%, 0.322%
     - 0.688%, 0.675%
   * - coverage, lines and branches
     - 99.3%, 98.0%
     - 99.6%, 98.2%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30 (one more proved equivalent), 20 of 20
   * - cells (synthesis), registers
     - 38,146, 7,545
     - 19,259 (171,746 over both levels)
   * - DRC markers in the kit's stock rules
     - 36,491
     - 657,647

The project's checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Run M
   * - scan shift through every chain
     - passed
   * - flat clock report, SS
     - top ``clk`` 474.0 to 550.0 ps, 76.0 ps of skew, ``hclk`` 104.8 to
       110.7 ps; slice 299.0 to 345.2 ps, 46.3 ps: passed
   * - flat timing, every corner and mode
     - setup +12.8 ps (SS, ``func``), hold +13.1 ps (FF, ``func``) and
       +9.1 ps (FF, ``shift``): passed
   * - clock-cell IR sum
     - 3 of 2,494 cells over 1.6%, worst ``u_slice0/clkbuf_leaf_106_clk``
       at 1.658%: failed
   * - IR maps, four-state runs (RTL and netlists), SLVT share (2.2%, 3.0%)
     - passed
   * - floorplan check
     - passed, with ``alb_slice.utilization`` (70.9%) a listed miss

``make signoff`` ended with 12 of 13 steps passed: the build took 927 s,
the slice's sign-off 2,605 s, the top's 2,278 s and the checks 363 s,
6,173 s of wall time. CI (``.ci/run`` on a fresh clone of 2a8a479, empty
``HOME``, lane a on two cores with 2 threads and lane b on five with 8)
passed its 19 steps in 4,755 s; its sign-off steps of the sources, in lane
a, took 1,908 s and 2,807 s. ``make handoff`` on run M's
build then read every view back with CHECK VIEWS PASS at both levels (36
files, 677.2 MB) in 188 s.

The clock-cell IR sum
~~~~~~~~~~~~~~~~~~~~~

The worst cells are leaf buffers of the congestion level registers at the
slice's own north-west corner, beside its ``cong`` pins: in slice 0,
mirrored, that corner lies at the channel to slice 1, and in slice 3 at the
channel to slice 2. The slice draws 9.4 mW within 40 um of the worst cell:
3.36 mW in 876 buffers of the setup repair's rebuffering, 0.94 mW in 1,134
hold buffers and 0.55 mW in 255 input buffers, most of them on the level
broadcast from the ``cong`` pins, and 2.19 mW in the level registers of the
slice and its pipes. A fix has to take repair buffering off the broadcast
at that corner or give the corner more supply; neither was tried. Release 1.2's worst cell was ``u_slice1`` at 1.546%,
next to the spine. No fix was tried. The first rows of
``build/checks/clock_ir.tsv``::

    2494 clock cells, worst 1.658% against 1.6%, 3 over
       1.658%  u_slice0/clkbuf_leaf_106_clk (BUFx12f_ASAP7_75t_R): own level 0.439%, top 1.219%
       1.650%  u_slice0/clkbuf_leaf_112_clk (BUFx12f_ASAP7_75t_R): own level 0.436%, top 1.215%
       1.619%  u_slice3/clkbuf_leaf_112_clk (BUFx12f_ASAP7_75t_R): own level 0.436%, top 1.183%

Surviving mutants of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two mutants survived the top's bench:

* 21, ``u_registers.u_ahb_reset_sync.first_stage`` stuck at 1. In two
  states it changes no port: with the AHB side reported running, a reset
  raises the response only for a waiting request, which is all a port can
  see. From an unknown start the four-state run of the RTL hangs on it (a
  copy with the synchronizer's input tied high ends with the run's
  watchdog), so the four-state runs of CI and ``make signoff`` catch it.
* 29, ``~|count`` stuck at 0 in the wrap count of bucket 289 of
  ``u_slice1.g_pipe[0]`` (pipe 2). In the mutated netlist the OR under that
  NOT is held at 0, so the count runs 0, 1, 3 and stays at 3, where the
  design's runs 0, 1, 2. A count of 3 reads as two wraps or more like 2,
  except in the six cycles after a wrap, where P4 adds one and the 2-bit sum
  wraps to 0: a bucket idle for more than two wraps then looks busy if its
  16-bit age is within the bound. ``long_idle`` returns its two-wrap buckets
  at a 16-bit age of 1, never in those six cycles, so the mutant passed. (A
  count held at 0 in the same bucket, which was first taken for this
  mutant, fails ``long_idle`` both in the project's simulator and in
  Verilator built with sign-off's options.) After run M, ``long_idle``
  returns six buckets of every pipe, bucket 289 among them, after two
  wraps at P8 counts 0 to 5 (24fcb2b). With the mutation put by hand into
  bucket 289 of every pipe it fails in both simulators, as it fails on
  ``tests/cases/wrap_count_three.patch`` in CI (fcacc28). Sign-off's
  ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` checks, as
  CI runs them, passed at both levels on that testbench, with mutant 21 the
  only survivor (the slice caught all 50). Run M's release was not signed
  off again with it.

Pictures
~~~~~~~~

The routed top up to M6 (``make floorplan-picture``), the routed slice, and
the IR maps of both levels at the virus's power (``make ir-maps``),
generated files:

.. image:: pictures/maracas_alb_floorplan.png
   :width: 800
   :alt: routed top level up to M6, run M

.. image:: pictures/alb_slice_release_1_3.png
   :width: 300
   :alt: routed slice up to M6, run M

.. image:: pictures/release_1_3_maracas_alb_VDD.png
   :width: 600
   :alt: static VDD drop of the top at the virus's power, run M

.. image:: pictures/release_1_3_maracas_alb_VSS.png
   :width: 600
   :alt: static VSS rise of the top at the virus's power, run M

.. image:: pictures/release_1_3_alb_slice_VDD.png
   :width: 300
   :alt: static VDD drop of the slice at the virus's power, run M

.. image:: pictures/release_1_3_alb_slice_VSS.png
   :width: 300
   :alt: static VSS rise of the slice at the virus's power, run M

Not done
~~~~~~~~

* ``signoff run --release`` was not run on run M's build.
* No fix of the clock-cell IR sum was tried.
* The slice's starting utilization has no fix within the area goal.
* Mutant 29 was not caught by run M's bench. The test that followed it was
  checked by sign-off's function checks alone, not by a whole sign-off.
