Port-disable ECO: runs I and J
==============================

Runs I and J are ``make signoff`` on clean clones of main, on 8 threads
pinned to cores 0 to 7, with the ECO's rows taken out of ``signoff/pending``
(sign-off fails a pending row under which nothing fails). Both start from
the code of ``runs/2026-12-25-port-disable-signoff.rst`` with its fixes on
main: the release's empty halo rows taken out for the ECO and put back
(578f590), and the slew repair run only in rounds that start with slew or
load misses (12a2984).

Run I
-----

Run I, on commit c988699, rebuilt release 1.2 in 665 s with the release's
figures of run G at both levels (the top's final DEF is byte-identical to
that of CI's build of c5d1ed6). It was stopped during the slices' sign-off,
once the top's ECO had ended 82.8 ps short at its own stage.

The slice's ECO needed all six rounds and ended at +3.4 ps of setup and
+20.1 ps of hold, with 2,263 cells added and 707 removed::

    ECO repair 3: 225 nets changed, setup WNS -61.8 ps (slow), hold WNS 20.1 ps (fast), 7 slew misses
    ECO repair 4: 61 nets changed, setup WNS -10.0 ps (slow), hold WNS 20.1 ps (fast), 1 slew misses
    ECO repair 5: 10 nets changed, setup WNS 2.0 ps (slow), hold WNS 20.1 ps (fast), 0 slew misses
    ECO repair 6: 2 nets changed, setup WNS 3.4 ps (slow), hold WNS 20.1 ps (fast), 0 slew misses

The top's first round left one pin over the slew limit, on
``scan_en_split7233``, a release scan-enable net that the repairs hold. The
miss kept the loop going, and every later round ran ``repair_design``,
which could not touch that net but buffered others within its margin:

.. list-table::
   :header-rows: 1

   * - Top ECO, run I
     - Setup before the slew repair (ps)
     - After it, on the estimate (ps)
     - Routed at the round's end (ps)
   * - repair 3
     - +1.6
     - +1.6
     - +10.5
   * - repair 4
     - +10.5
     - -50.8
     - +8.5
   * - repair 5
     - +8.5
     - -70.9
     - -45.6
   * - repair 6
     - -45.6
     - -123.0
     - -86.0

The slew split after the rounds cut that net into three pieces and cleared
the miss, and the stage ended at -82.8 ps. The ECO now counts only the
misses on nets that the repairs may change, for both the slew repair and
another round, and leaves the held enable nets to the cuts after the rounds
(commit ac8a3ef).

The same top ECO was run again with that code on a copy of CI's build of
c5d1ed6, whose release 1.2 top is identical to run I's, with run I's ECO
slice views, on cores 8 to 14::

    ECO repair 1: 1238 nets changed, setup WNS 1.6 ps (slow), hold WNS 18.1 ps (fast), 1 slew misses
    ECO repair 2: no slew or load miss on the extracted wires, no slew repair
    ECO repair 2: 0 nets changed, setup WNS 7.0 ps (slow), hold WNS 18.1 ps (fast), 1 slew misses
    ECO slew split: 3 nets changed, setup WNS 7.0 ps (slow), hold WNS 18.1 ps (fast), 0 slew misses
    ECO enable split: 9 nets changed, 1 enable nets still slow, setup WNS 6.4 ps (slow), hold WNS 18.1 ps (fast)

``signoff run --only parasitics,slack,electrical`` on it passed all three,
with setup +2.4 ps at SS and hold +17.1 ps at FF.

Run J
-----

Run J is ``make signoff`` on a clean clone of commit ac8a3ef, on 8 threads
pinned to cores 0 to 7. CI ran on a fresh clone of the same commit on cores
8 to 14 beside it, and the release's ``signoff run --release`` runs and
``make handoff`` ran on run J's build on the same cores once its build step
had ended.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (release 1.2 to GDS and views)
     - passed
     - 724
   * - build-eco (ECO of both levels and their views)
     - passed
     - 1,730

The release's final DEFs of both levels are byte-identical to run I's and to
CI's build of c5d1ed6. The ECO stages repeated the runs above exactly: the
slice at +3.4 ps of setup and +20.1 ps of hold after six rounds, the top at
+6.4 ps and +18.1 ps after two.

The slices
~~~~~~~~~~

``SIGNOFF PASS alb_slice: 28 passed``, with run G's figures (setup +20.2 ps,
hold +17.7 ps, 62.45 mW, 0.286%).

``SIGNOFF PASS alb_slice_port_disable: 29 passed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO slice (run J)
     - Release slice (run G)
   * - setup at SS, hold at FF
     - +17.6 ps, +18.6 ps
     - +20.2 ps, +17.7 ps
   * - cells added, removed, resized, moved
     - 2,263, 707, 0, 0
     -
   * - nets rerouted
     - 9,265
     -
   * - cell area, utilisation
     - 5,512.4 um2, 67.7%
     - 5,362.2 um2
   * - power at the virus's window (TT)
     - 64.85 mW
     - 62.45 mW
   * - static IR
     - 0.286% (2.00 mV)
     - 0.286%
   * - clock skew, clock slew
     - 39.7 ps, 42.5 ps
     -
   * - coverage, lines and branches
     - 99.3%, 97.9%
     - 99.3%, 98.0%
   * - mutants, all and control
     - 100%, 95.0% (by the design's own bench)
     -

Frozen passed with the 707 removed cells under ``except`` and no start cell
moved. The bench ran its 12 runs, the port-disable run and the patched case
folder among them.

The tops
~~~~~~~~

``SIGNOFF PASS maracas_alb: 29 passed``, with run G's figures: setup +8.9 ps,
hold +13.2 ps, 276.52 mW and 0.799% of IR drop.

Release 1.2 on run J's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once run J's build step had ended, ``signoff run --release`` ran on its build
one level at a time on cores 8 to 14, beside run J:

- ``SIGNOFF PASS alb_slice: 29 passed``, the record check's 18 figures
  within 2% of ``runs/signoff.csv``;
- ``SIGNOFF PASS maracas_alb: 30 passed``, the record check's 19 figures
  within 2%.

``make handoff`` on the same build, with run J's thread settings, rebuilt
nothing of the layout, wrote and read back the stand-alone SDCs and ended
CHECK VIEWS PASS at both levels, with 36 files (593.4 MB) in the manifest::

    build/handoff/maracas_alb/maracas_alb_shift.sdc: read alone with no warning, source or command of its own, 2 clocks, 794 unconstrained endpoints; 14 worst endpoints of the layout session as with the project's constraints, within 0.01 ps (allowed 0.02 ps, 1 reference pins moved off clock gates)
    CHECK VIEWS PASS alb_slice: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 50 unread inputs have no arcs
    CHECK VIEWS PASS maracas_alb: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 201 unread inputs have no arcs

The port-disable ECO on run J's build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/alb_slice_port_disable.toml --release``, after run J
had recorded the ECO slice's figures, ended ``SIGNOFF PASS
alb_slice_port_disable: 30 passed``. A first attempt was stopped when four
sign-off runs left 9 GB of memory free, and was started again once the
release's top had ended.

``make eco-handoff`` on the same build ended CHECK VIEWS PASS at both
levels, with 36 files (652.8 MB). Its manifest names the commit as
``ac8a3efe1b7d-dirty``, because the clone's ``runs/signoff.csv`` held run
J's new figures. The hand-off session, at the slow corner on the flow's own
extraction, reads -3.36 ps at the slice's ``cong_out[402]`` and -1.17 ps at
the top's ``g_egress[10].u_filter.occupancy_q[3]``, where sign-off reads
+17.6 ps at the slice. On release 1.2 the same session reads +14.79 ps and
+6.34 ps against sign-off's +20.2 ps and +8.9 ps.

CI
~~

``.ci/run`` on a fresh clone of ac8a3ef with an empty HOME, on cores 8 to
14 beside run J and the release's sign-off runs: 23 passed, 0 failed, 3,932
s wall (8,159 s summed over the steps; the slice's ECO step took 2,796 s
on the shared cores).

The ECO's top
~~~~~~~~~~~~~

``SIGNOFF PASS maracas_alb_port_disable: 30 passed``, with frozen pins,
outline and placement (1,358 removed cells under ``except``, no start cell
resized or moved):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO top (run J)
     - Release top (run J, as run G)
   * - setup at SS, hold at FF
     - +2.4 ps, +17.1 ps
     - +8.9 ps, +13.2 ps
   * - cells added, removed, resized, moved
     - 2,077, 1,358, 0, 0
     -
   * - nets rerouted
     - 8,826
     -
   * - power of the block at the virus's window (TT)
     - 286.68 mW
     - 276.52 mW
   * - static IR
     - 0.818%
     - 0.799%
   * - sign-off's clock skew figure
     - 127.5 ps
     - 21.1 ps
   * - cells over both levels
     - 130,336
     - 125,038

The routed ECO top up to M6, drawn by ``make floorplan-picture`` with the
ECO's final DEF and slice LEF given on the command line, and the IR maps of
its sign-off run from ``make eco-check-ir-maps`` (generated files):

.. image:: pictures/port_disable_maracas_alb.png
   :width: 800
   :alt: routed ECO top level up to M6

.. image:: pictures/port_disable_maracas_alb_VDD.png
   :width: 600
   :alt: static VDD drop of the ECO top at the virus's power

.. image:: pictures/port_disable_maracas_alb_VSS.png
   :width: 600
   :alt: static VSS rise of the ECO top at the virus's power

The mutant check passed its bars with one survivor that needs a better
test (the build folder's name shortened to ``build``)::

    note: survivor 11 (all): build/eco/port_disable/src/rtl/slice/alb_slice.sv:110: '&cong_level[8*e +: 8]' stuck at 0, in the logic of u_slice1.g_pipe[1].disabled

Project checks
~~~~~~~~~~~~~~

Every project check passed on the release's files. On the ECO's files three
failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release (run J)
     - ECO (run J)
   * - scan shift, every chain
     - passed
     - passed
   * - flat clock report, slice
     - passed
     - passed
   * - flat clock report, top, clk at SS
     - 486.3 to 558.8 ps, 72.5 ps skew
     - 490.0 to 663.9 ps, 173.8 ps skew: failed
   * - flat timing, setup (SS func), least hold
     - passed
     - +10.1 ps, +16.3 ps (FF shift): passed
   * - clock-cell IR sum
     - passed
     - 4 cells over 1.6%, worst 1.621%: failed
   * - IR maps, four-state runs, SLVT share
     - passed
     - passed
   * - floorplan check
     - passed
     - AHB corner placed to 78.2% against 75%: failed

The clock report names the new registers::

    clock_report maracas_alb func slow clk: 24583 sinks, insertion 490.0 to 663.9 ps (limit 650), skew 173.8 ps (limit 120): FAIL
      earliest u_slice0/g_pipe[0].u_pipe.dec_err$_SDFF_PP0_/CLK
      latest   u_registers.disable_hi[25]$_SDFF_PP0_/CLK

The ECO clocks the 64 ``PORT_DISABLE`` registers through two new clock
gates, fed from the leaf net of ``u_registers.u_capture_gate``, and
BUFx12f leaf buffers of 12 registers each, so those registers sit a gate
and a buffer deeper than the tree that the release balanced. The clock-cell
IR sum reads the ECO slice's 64.85 mW, 2.4 mW more than the release's, in
the top run with each slice cell's current at its place::

    1.621%  u_slice1/clkbuf_6_7__f_clk (BUFx12f_ASAP7_75t_R): own level 0.416%, top 1.206% (single node 0.686%, spread 1.206%)
    CLOCK IR FAIL: 4 clock cells over 1.6%

``make signoff`` ended with ``rc=2``: 26 steps, 23 passed and these 3
failed, 24,017 s summed over the steps. ``signoff run --release`` on the
ECO's top ran on run J's build after run J had recorded its figures, and
had passed 26 checks when this work stopped; it has no verdict.

Not done
~~~~~~~~

- The three ECO misses were not worked on: each needs a change to the ECO's
  script (the new clock gates driven from the tree's root side or the new
  registers balanced against the release's leaves, the AHB corner's
  repairs kept out of the region, and the slice's power or the top's grid
  near the spine), and another ``make signoff``.
- No test for top mutant 11 was written.
