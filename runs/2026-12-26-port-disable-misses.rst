Port-disable ECO: the misses of run J, and run K
================================================

Run J of ``runs/2026-12-26-release-1-3.rst`` left four open items on the
port-disable ECO: the top's flat clock report, the AHB corner's placed
utilization, the clock-cell IR sum and top mutant 11. The trials below ran
the ECO's stages again on a copy of run J's build, with run J's release
databases and ECO slice, on 8 threads. Run K is ``make signoff`` on a clean
clone of the commit that holds the fixes.

The top's clock tree
--------------------

Synthesis maps each new clock gate of the patch to ``ICGx1_ASAP7_75t_R``.
The ECO fed both new gates from the net of ``u_registers.u_capture_gate``,
whose cell the release's tree had sized to ``ICGx8DC_ASAP7_75t_L``. In run
J the new ``ICGx1`` drove its three BUFx12f leaf buffers with 150 ps of
slew and 85 ps of delay, and the leaf buffers took another 59 ps, so the 64
``PORT_DISABLE`` registers came 105 ps after the release's latest sink::

    3    9.7  149.6   84.6 1451.9 ^ u_registers.u_disable_hi_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   12   16.5   33.6   59.0 1512.6 ^ port_disable_clock_buffer_0/Y (BUFx12f_ASAP7_75t_R)

The ECO now gives a new gate the cell of the gate that it is modelled on
(419a62a), as it gives a new leaf buffer the cell of its twin. The trial's
top ECO (both fixes of this record) logged::

    ECO: new clock gate u_registers.u_disable_hi_gate.u_cell sized from ICGx1_ASAP7_75t_R to ICGx8DC_ASAP7_75t_L
    ECO: new clock gate u_registers.u_disable_lo_gate.u_cell sized from ICGx1_ASAP7_75t_R to ICGx8DC_ASAP7_75t_L

and the flat clock report at SS passed::

    clock_report maracas_alb func slow clk: 24583 sinks, insertion 489.1 to 571.9 ps (limit 650), skew 82.7 ps (limit 120): PASS

.. list-table::
   :header-rows: 1

   * - Top's flat clock report, ``clk``
     - Release 1.2 (run J)
     - ECO, run J
     - ECO, trial
   * - SS insertion (ps)
     - 486.3 to 558.8
     - 490.0 to 663.9
     - 489.1 to 571.9
   * - SS skew (ps)
     - 72.5
     - 173.8
     - 82.7
   * - TT skew (ps)
     -
     - 106.5
     - 52.9
   * - FF skew (ps)
     -
     - 72.1
     - 40.0

The trial's top stage ended at +11.3 ps of setup and +18.0 ps of hold, with
2,331 cells added and 1,358 removed (run J: +6.4 ps, 2,077 added).

The AHB corner
--------------

The floorplan check holds the ECO's final DEF to the 75% limit that the
release meets at its placement. In run J the ECO's hold repair put 31
buffers in the AHB corner region, since a repair's buffer joins its
driver's region, and took the region to 78.2%. The release's placement
takes its repairs' buffers out of that region, and the ECO now does the
same before each legalization (77292ac). The trial logged
``ECO: 31 repair buffers taken out of ahb_corner`` in the first round and
left the region at 75.7%, the figure of release 1.2's own final DEF:

.. list-table::
   :header-rows: 1

   * - AHB corner, placed utilization
     - Figure
   * - release 1.2, placement (run J)
     - 61.1%
   * - release 1.2, final DEF
     - 75.7%
   * - ECO, run J
     - 78.2%
   * - ECO, trial
     - 75.7%

The release's final DEF holds 109 hold buffers and the clock buffers in
that region, which came after its placement check. The ECO keeps every
release cell in place, so no ECO can bring the figure under 75%. The row
stays in ``signoff/pending`` with that cause.

The clock-cell IR sum
---------------------

The sum reads the slice's voltage file and the top's, with each slice
cell's current at its place. Its worst cells lie at the left edge of the
inner slices, near their upper end:

.. list-table::
   :header-rows: 1

   * - ``u_slice1/clkbuf_6_7__f_clk``
     - In the slice (%)
     - From the top (%)
     - Sum (%)
   * - release 1.2, run J
     - 0.386
     - 1.143
     - 1.529
   * - ECO, run J
     - 0.416
     - 1.206
     - 1.621

The ECO adds 2.4 mW to each slice (62.45 to 64.85 mW in run J's sign-off
power reports). Of that, 1.9 mW lies within 80 um of this cell and
0.47 mW within 20 um, where the slice drew 4.4 mW before. The new cells
are mostly small: the repairs' buffers (rebuffer, load_slew and hold)
draw 1.36 mW, the patch's own logic 0.31 mW, the new registers and their
clock buffers 0.34 mW, the buffers on the start cells' new loads 0.14 mW,
and the start cells 0.49 mW more on their new loads, against 0.23 mW of
the removed cells. Most of it is switching power: the new BUFx2 and INVx1
cells draw 0.51 of their 0.66 mW as switching power, on nets that follow
the level broadcast, which the virus's occupancy toggling drives. A
smaller cell would not save it, and the smallest buffer is already used. By the run J figures the sum stays under 1.6% only if the
ECO adds at most about 1.85 mW to a slice. No change to the ECO's flow was
found that removes 0.55 mW without undoing the timing repairs, and none
was tried. The row stays in ``signoff/pending``.

Top mutant 11
-------------

Synthesis unrolls the loop of ``alb_slice.sv`` line 110, so top mutant 11
is one AND gate: port 45 of ``u_slice1.g_pipe[1]`` (pipe 3). The only
bench run that disables ports in traffic, ``port_disable``, never disabled
port 45. A disabled port's level is 0xFF, so the least-loaded choice skips
it even without the pipe's disabled bit, and only ``dec_err``, the
fallback and a busy bucket's stored port show the bit. The run now walks a
disabled port over all 64 ports in every pipe (a421cfa): groups 256 to 319
hold one port each, and after each single-port mask every pipe must give
``dec_err`` for that port's group and take the previous port again. On a
copy of the patched RTL with the mutant made by hand::

    BENCH FAIL [71671.550 ns] port_disable: pipe 3: port 45 disabled alone, its group's header decided port 45 err 0, not dec_err

The unmodified bench passed that copy. The run grew from 124.6 to 132.6 us
of simulated time. Sign-off's mutant step on the ECO's top configuration,
on run J's build with the new bench (``--only mutants``, 744 s)::

    pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

Run K
-----

Run K is ``make signoff`` on a clean clone of commit 4d6a797, which holds
the two fixes above and the new bench, on 8 threads pinned to cores 0 to
7. The release's final DEFs of both levels and the ECO's slice are
byte-identical to run J's, and the ECO's top to the trial's. All four
sign-off configurations ended SIGNOFF PASS::

    SIGNOFF PASS alb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS alb_slice_port_disable: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maracas_alb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS maracas_alb_port_disable: 30 passed; not applicable: antenna, rebuilt, faults, record

The release's figures and the ECO slice's are run J's. The ECO's top:

.. list-table::
   :header-rows: 1

   * - ``maracas_alb_port_disable``
     - Run J
     - Run K
   * - setup slack, SS (ps)
     - +2.4
     - +12.0
   * - hold slack (ps)
     - +17.1
     - +16.6
   * - power (mW)
     - 286.68
     - 286.86
   * - static IR
     - 0.818%
     - 0.818%
   * - sign-off's clock skew figure (ps)
     - 127.5
     - 44.7
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - cells added, removed, resized, moved
     - 2,077, 1,358, 0, 0
     - 2,331, 1,358, 0, 0
   * - nets rerouted
     - 8,826
     - 9,443

The slice's ECO added 2,263 cells, removed 707 and rerouted 9,265 nets, as
in run J. The project checks on the ECO's files:

.. list-table::
   :header-rows: 1

   * - Check
     - Run K
   * - scan shift through every chain
     - passed
   * - flat clock report, top, SS
     - 489.1 to 571.9 ps, 82.7 ps of skew: passed
   * - flat clock report, slice, SS
     - 316.3 to 360.9 ps, 44.6 ps of skew: passed
   * - flat timing, every corner and mode
     - setup +10.1 ps, hold +15.3 ps at least: passed
   * - clock-cell IR sum
     - 4 cells over 1.6%, worst 1.625%: failed
   * - IR maps, four-state runs, SLVT share
     - passed
   * - floorplan check
     - AHB corner 75.7% against 75%: listed miss

The worst clock cell is ``u_slice1/clkbuf_6_7__f_clk`` again, at 0.416% in
the slice and 1.209% from the top (run J: 1.206%), after the top's changes
of this record; the cause of that 0.003% was not looked into. Every
release check passed as in run J. ``make signoff`` ended with ``rc=2``: 26
steps, 25 passed and the clock-cell IR sum failed, 23,095 s summed over the
steps, 3 h 49 min of wall time. CI (``.ci/run``, a fresh clone of 4d6a797,
empty HOME, cores 8 to 14 beside run K) passed its 23 steps in 3,343 s.

The routed ECO top up to M6 (``make floorplan-picture`` with the ECO's
final DEF and slice LEF on the command line) and the IR maps of its
sign-off run (``make eco-check-ir-maps``), generated files:

.. image:: pictures/port_disable_k_maracas_alb.png
   :width: 800
   :alt: routed ECO top level up to M6, run K

.. image:: pictures/port_disable_k_maracas_alb_VDD.png
   :width: 600
   :alt: static VDD drop of the ECO top at the virus's power, run K

.. image:: pictures/port_disable_k_maracas_alb_VSS.png
   :width: 600
   :alt: static VSS rise of the ECO top at the virus's power, run K

Not done
~~~~~~~~

- The clock-cell IR sum misses by 0.025% and no fix was tried (see above).
  It needs less switching power from the ECO near the inner slices' edges,
  or more margin in the release's grid.
- The AHB corner's figure is the release's own, and the limit is a
  placement limit that no ECO on the frozen placement can meet.
- ``signoff run --release`` and ``make eco-handoff`` were not run on run K's
  build, since release 1.3 is not cut.
