Port-disable ECO, first runs
============================

The port-disable change of release 1.3 was laid into the release's routed
databases by the ECO stage (``make eco-alb_slice``, then ``eco-views-alb_slice``
and ``eco-maracas_alb``), on 4 threads on cores 8 to 11. The start was run E's
build. Its slice is layout-identical to release 1.2's, but its top is
release 1.1's, from before the spine's denser grid and the split scan-enable
wires of release 1.2, as run H later showed. The patch of these runs held the
RTL of ``eco/port_disable.patch`` as committed, with the bench and models of
an earlier draft; the committed patch differs from it only in ``tb``,
``model`` and ``tests``, which the layout does not read.
The release's stages were held with ``make -o`` on their outputs, because the
copied build's stamps were written with other thread settings.

Changed logic
-------------

Synthesis of the patched RTL rewrites far more than the change, so the cones
are found by function. Of the slice's 2,451 registers, macro inputs and
outputs whose logic differs in structure, 2,281 were proved equal by SAT
sweeping, 143 differ in random simulation and 27 were not proved and are taken
as changed. Copying then joins the patched cones to the database's nets
wherever a patched net is proved equal to a net that the layout still holds.

.. list-table::
   :header-rows: 1

   * - Level
     - Changed endpoints
     - Registers added
     - Registers removed
     - Cells copied
     - Nets joined by structure
     - Nets joined by proof
   * - ``alb_slice``
     - 142: ``p5_mask`` (128), ``p6_fallback_port`` (12), ``p5_error`` (2)
     - 0
     - 8 (``p5_fallback_index``)
     - 1,042
     - 1,492
     - 312
   * - ``maracas_alb``
     - 546: every ``level`` bit of the 64 filters, ``response_rdata``,
       ``response_error`` and the read data gate's enable
     - 64 flops and 2 clock gates (``PORT_DISABLE_LO`` and ``_HI``)
     - 0
     - 1,284
     - 396
     - 682

A check inside the comparison runs pairs known to differ through every SAT
sweep and stops if one comes out proved. The first version named the sweep's
outputs ``o0``, ``o1`` and so on, which ABC orders by name, so that results
landed on the wrong pairs; the names are now zero-padded.

Slice
-----

Placing the new cells at the mean of their neighbours and legalizing left the
new P6 fallback path 422 ps short at the slow corner on placement wires
(``p5_tag[3]`` through 18 new cells to ``p6_fallback_port[0]``). A
timing-driven global placement of the new cells alone, with every start cell
locked, brought that to 17 ps short without moving or resizing a start cell.

The first detailed route of the 1,909 touched nets stopped with 2,199 markers
(376 M6 shorts), nearly all in the crowded area near (40..60, 160..180) um, and
``finish_route`` mended 16 of them. Taking off the wires of the nets that the
markers name and routing again cleared them in one more pass.

The first complete slice ECO (commit 8da8717 with the cones of 7c1d082) took
1,580 s on 4 threads. Its own steps, from the log of the stage:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at (s)
     - Result
   * - edits, old cells removed
     - 5
     - 1,042 cells added, 142 endpoints moved, 584 cells removed
   * - placement
     - 12
     - 36,656 start cells locked, none moved
   * - route
     - 574
     - 763 markers after the first pass, none after the second; setup
       -195.7 ps, hold +6.2 ps, 351 pins over their slew limit
   * - repair round 1
     - about 1,100
     - setup -178.6 ps, hold +20.2 ps, 35 pins over
   * - repair round 2 and finish
     - 1,575
     - setup -99.9 ps, TNS -1,993.6 ps, hold +20.2 ps; no router marker,
       wiring fault or antenna

Against release 1.2's database the layout then held 2,037 cells more (the
1,042 copied cells, the placement's and repairs' buffers and 411 hold buffers
of the first repair round), 584 cells fewer, no start cell resized, and 3,865
of 44,389 fill and decap cells changed. Six start cells had moved by one to
three sites along their rows (``_27743_``, ``cong_level[397]``, three hold
buffers and one more), which the router does to reach pins, so the ECO's
goal of no moved start cell is missed.

``signoff run signoff/alb_slice_port_disable.toml --only logic,timing,layout
-j 4 --out build/signoff/slice_eco`` on that database took 36 minutes and
ended ``SIGNOFF FAIL``: 15 checks passed (macros, parasitics, corners, routing,
power, exceptions, clocks, constrained, sdc, ir and the rest), and equiv, rtl,
frozen, slack and electrical failed. Its figures were cells_added 2,037,
cells_removed 584, cells_resized 0, cells_moved 6, nets_rerouted 11,617,
utilisation 67.5%, 65.3 mW and a static drop of 0.349% (2.44 mV) against the
slice's 0.5%. Hold was +19.2 ps at FF. The failures::

    FAIL  equiv        5 of 6 items passed, 457 s
            fail registers: 6 of 5349 registers' next states differ from the synthesised netlist: g_pipe[0].u_pipe.p6_fallback_port[0], ...
    FAIL  electrical   7 of 13 items passed, 838 s
            fail slew/func/SS: 41 pins over; worst port_disable_cell_123/A 0.5679 ns (at most 0.32), rebuffer14074/A 0.5275 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 843 s
            fail setup/func/SS: -0.078076 ns (at least 0), g_pipe[0].levels[320]$_DFF_P_/QN to g_pipe[0].u_pipe.p5_error$_DFF_P_/D; 35 of 11880 endpoints miss, by 0.8168 ns in all
            fail output_setup/func/SS: -0.033682 ns (at least 0), cong_level[460]$_DFF_P_/QN to cong_out[460]; 3 of 604 endpoints miss, by 0.05403 ns in all
    PASS  routing      6 of 6 items passed, 1221 s
    FAIL  rtl          4 of 6 items passed, 1376 s
    frozen placement: 590 changes: _27743_ (was 4.914 168.48 R0, is 4.806 168.48 R0), _31949_ (removed), ...

The frozen placement item counts the 584 removed cells, which belong under
``except``, and the six moved cells. Fill and decap cells are not counted.

The six registers that differ were traced to the cone comparison. It took a
layout net wherever the release's database held a cell of the same name and
function as the synthesized netlist's driver, but the release's repairs had
rewired 120 inverters under their synthesized names, and pipe 0's new
fallback cone was joined to some of them. A simulation of the ECO's netlist
against the patched netlist over biased patterns showed exactly these six
registers differing (45 to 53 of 8,192 patterns each). The comparison now
takes a layout net only where the release's netlist simulates the same there
(ff2ce0b), and the slice ECO was run again from its cones.

The setup misses come from the new cones' loads on the level copy registers.
``levels[320]`` now drives the new OR4 of the disabled test as well, its
output slew is 409 ps, and the same added loads slow paths that the patch did
not change (``levels[323]`` to ``p5_keys[72]``). A buffer between each such
register and the new cones, placed by the timing-driven placement, is the
next fix. It was not tried.

The second slice ECO (cones of ff2ce0b, flow of f242fc3) left out the 120
rewired inverters and copied 1,043 cells for the same 142 endpoints. It took
1,955 s and ended with no router marker, wiring fault or antenna, setup
-151.1 ps and TNS -819.8 ps at the slow corner, hold +20.1 ps at the fast one,
2,072 cells added, the same 584 cells removed, none resized and 14 start
cells moved by the router. A simulation of its netlist against the patched
netlist over 8,192 biased patterns found no register whose next state
differs. Sign-off was not run on it, so its equivalence is not proved.

.. list-table::
   :header-rows: 1

   * - Slice ECO
     - Setup (ps, slow)
     - TNS (ps)
     - Hold (ps, fast)
     - Cells added
     - Removed
     - Moved
     - Time (s)
   * - first (stage)
     - -99.9
     - -1,993.6
     - +20.2
     - 2,037
     - 584
     - 6
     - 1,580
   * - first (sign-off)
     - -78.1
     - 
     - +19.2
     - 2,037
     - 584
     - 6
     - 2,165
   * - second (stage)
     - -151.1
     - -819.8
     - +20.1
     - 2,072
     - 584
     - 14
     - 1,955

The ``except`` list of the slice's configuration now holds the 584 removed
cells, the same in both runs.

Top
---

The top's ECO was run on the slice's ECO views of the first slice run as far
as the route. It added the 1,284 copied cells and the 66 new registers, moved
546 endpoints and removed 1,334 cells. The two new clock gates are fed from
the net that feeds ``u_registers.u_capture_gate``, the nearest gate on
``clk``, and their 64 flops hang on four new ``BUFx4f`` leaf buffers, 24 or 8
flops each, and were stitched ahead of their nearest neighbours on that gate's
leaves. The new cells had to join the spine's placement region, since the top
keeps no rows outside its regions, and the timing-driven placement that the
slice uses stopped with an internal error of the placer on the top's fenced
rows, so the top's new cells are only legalized (142 of them moved 12 rows
or more, at most 10.3 um). The run was stopped in its detailed route once the
joining fault above was found, since the top's cones were written with it.

Not run
-------

- The top's ECO to its end, its views and its sign-off run. The top's cone
  comparison was run again with the fix: it left out 4 named cells of the
  top's layout and again copied 1,284 cells for 546 endpoints.
- The slice's sign-off groups drc, lvs and function (the bench on the patched
  copy), as planned for a first run.
- Clock insertion and skew, the clock-cell IR sum and the scan shift
  simulation on the ECO databases. The make rules of the ECO do not run them
  yet.
- ``make`` through the ECO's rules from a clean checkout: the runs above held
  the release's stages with ``make -o``, and the views and the top were run
  from the commands that ``make -n`` printed, because make would otherwise
  have rebuilt the release's layout from the copied build's stamps.
- The top's ``except`` list is empty until its ECO runs to the end.
- The goal of no moved start cell fails at the slice: the router moved 6 and
  then 14 start cells by a few sites. Holding the start cells' placement
  during the route was not tried.

Closing the slice's setup
-------------------------

Three more slice ECOs were run through ``make eco-alb_slice`` on 3 threads on
cores 12 to 14, with the release's stages held by ``make -o`` as above.

The third run buffered the level copies. Each level-copy net that a new cell
loaded got a ``BUFx2`` on its register, held there through the timing-driven
placement and then legalized (``b938810``). That placed 1,024 buffers, one for
every level bit of both pipes, next to the path-set SRAM of pipe 1, where the
global route already reported 633 tracks of overflow. The route did not
close, and the run stopped at its marker check after 598 s with no routed
timing::

    ECO route 1: 2303 markers
    ECO route 2: 2971 markers
    ECO route 3: 5624 markers
    ECO route 4: 8235 markers

The fourth run took the plan's other form of the disabled vector
(``9bbf041``). Each pipe registers its 64 disabled bits beside its level copy,
from ``cong_level`` at the same edge, so the mask stays on the levels' edge
and P5 reads the vector from flops. ``eco/port_disable.patch`` was written
again as a diff of the release's trees against the patched copy. On it the
top's ``design`` check passed and ``bench`` passed 12 of 13 items, the
``port_disable`` run among them
(``signoff run signoff/maracas_alb_port_disable.toml --only design,bench -j 3
--out build/signoff/slice_eco_bench``). The one failure is
``cases,random,seed=7``, where the RTL and the bench's model both give port
28 and the lookup case expects 56. The previous patch fails in the same way
on the current trees (a scratch copy of the configuration, run into
``build/signoff/slice_eco_bench_control``), so the case file and the bench no
longer agree. The cause is the configuration, not the change: the bench
opens its case files as ``tests/cases/NAME`` from the project's root, which
holds the release's lookup case, while the patch's regenerated case (with the
0xFE clamp) lies under ``build/eco/port_disable/src/tests/cases``. With the
patch applied in place, before the vector was registered, the top's bench
passed every run (``runs/2026-12-25-port-disable-bench.rst``). The
ECO's bench runs need the patched case folder, and this is still open.

Synthesis of the patched RTL gave 27,816 cells and 5,477 registers, 128 more
than before. The cone comparison found the same 142 changed endpoints, added
the 128 flops, removed 8 and copied 1,066 cells. The ECO hung the new flops
on 11 new leaf buffers of ``clk``, each a twin of the nearest leaf buffer and
fed from its net, and stitched them into the nearest chains. The start cells
were also held in place from the placement to the end (``2bf27cf``). The
first route closed with no marker, and the run took 357 s::

    ECO routed: setup WNS -73.1 ps (slow), hold WNS 14.1 ps (fast), 55 slew misses
    ECO repair 1: 887 nets changed, setup WNS -69.7 ps (slow), hold WNS 19.5 ps (fast), 2 slew misses
    ECO repair 2: 6 nets changed, setup WNS -71.0 ps (slow), hold WNS 19.5 ps (fast), 0 slew misses

The counts of moved start cells after each step were 0 throughout. The
second run's moves were not seen again, so this run does not show whether
holding the cells was needed.

The paths that still miss come from the same kind of load, one step
earlier. ``cong_level[506]`` to ``cong_out[506]`` misses by 71.0 ps because
the inverter after that register (``_27779_``) now also drives the new AND5
of pipe 0's disabled bit, at 215 ps of slew. ``p5_keys[58]`` to
``p6_port[1][5]`` misses by 43.9 ps because the P6 fallback's OR4 loads the
register directly, at 217 ps.

``signoff run signoff/alb_slice_port_disable.toml --only logic,timing,layout
-j 3 --out build/signoff/slice_eco_final`` was run on the fourth run's
database, with the configuration's ``except`` list taken from that run's 707
removed cells. Equivalence, rtl, frozen placement, routing, electrical,
crossings, placement, grid and macros passed, with no start cell moved::

    PASS  equiv        6 of 6 items passed, 640 s
    PASS  frozen       5 of 5 items passed, 226 s
            note: placement: frozen.except allows 707 changes
    PASS  electrical   13 of 13 items passed, 956 s
    FAIL  parasitics   0 of 3 items passed, 963 s
            fail SS: 279 of 40049 loaded nets have no or partial parasitics (unrouted or open?): _00001_, _00399_, _02718_, _02797_, _03204_ and 274 more
    FAIL  slack        34 of 36 items passed, 965 s
            fail output_setup/func/SS: -0.035872 ns (at least 0), cong_level[506]$_DFF_P_/QN to cong_out[506]; 2 of 604 endpoints miss, by 0.0452 ns in all
            fail setup/func/SS: -0.01057 ns (at least 0), g_pipe[0].u_pipe.p5_keys[57]$_DFF_P_/QN to g_pipe[0].u_pipe.p6_port[1][5]$_DFF_P_/D; 19 of 12136 endpoints miss, by 0.09502 ns in all
    ERROR power        0 of 1 items passed, 1978 s
            error run: the parasitics do not fit the layout (instance g_pipe\[0\].disabled\[32\]$_DFF_P_:SI not found)

Every net without parasitics touches one of the 128 new flops. The ECO had
created them under the cone comparison's plain names (``g_pipe[0].disabled[32]$_DFF_P_``),
while the database holds the release's names with escaped brackets, so the
DEF and the netlist named the new flops differently and the extraction's
pins on them were lost. The slack above leaves out those wires and is not a
sign-off figure. The ECO now escapes the names it creates (``24d24ea``). A
fifth run with that fix alone, into a folder of its own, gave the same
counts and stage timing as the fourth (731 s, on cores that the sign-off run
shared).

The rest of that sign-off run passed (clocks, sdc, constrained, exceptions,
corners, size, structure), and it ended ``SIGNOFF FAIL`` on parasitics,
slack, power and ir after 2,865 s. Its figures were cells_added 2,018,
cells_removed 707, cells_resized 0, cells_moved 0, nets_rerouted 8,668,
utilisation 67.6%, clock skew 41 ps and hold +2.9 ps at FF.

On the fifth run's database, ``--only parasitics,slack,electrical`` (a
scratch copy of the configuration naming that DEF, ``--out
build/signoff/slice_eco_run5_timing``) found every net extracted. The slack
is the same, and slew now fails at the new flops' scan enables, whose wires
the fourth run's check had not seen::

    FAIL  electrical   11 of 13 items passed, 886 s
            fail slew/func/SS: 57 pins over; worst g_pipe[0].disabled[40]$_DFF_P_/SE 0.376 ns (at most 0.32), g_pipe[0].disabled[39]$_DFF_P_/SE 0.376 ns (at most 0.32)
    FAIL  slack        34 of 36 items passed, 886 s
            fail output_setup/func/SS: -0.036686 ns (at least 0), cong_level[506]$_DFF_P_/QN to cong_out[506]; 2 of 604 endpoints miss, by 0.04683 ns in all
            fail setup/func/SS: -0.01057 ns (at least 0), g_pipe[0].u_pipe.p5_keys[57]$_DFF_P_/QN to g_pipe[0].u_pipe.p6_port[1][5]$_DFF_P_/D; 19 of 12136 endpoints miss, by 0.09502 ns in all

.. list-table::
   :header-rows: 1

   * - Slice ECO
     - Setup (ps, slow)
     - Hold (ps, fast)
     - Added
     - Removed
     - Resized
     - Moved
     - Nets
     - Time (s)
   * - second (stage)
     - -151.1
     - +20.1
     - 2,072
     - 584
     - 0
     - 14
     - 5,064 touched
     - 1,955
   * - third, buffered copies (stage)
     - not routed
     - 
     - 
     - 584
     - 
     - 0 at the route
     - 
     - 598, stopped
   * - fourth, registered vector (stage)
     - -71.0
     - +19.5
     - 2,018
     - 707
     - 0
     - 0
     - 4,845 touched
     - 357
   * - fourth (sign-off, 279 nets unextracted)
     - -35.9
     - +2.9
     - 2,018
     - 707
     - 0
     - 0
     - 8,668 rerouted
     - 2,865
   * - fifth, escaped names (stage)
     - -71.0
     - +19.5
     - 2,018
     - 707
     - 0
     - 0
     - 4,845 touched
     - 731
   * - fifth (sign-off, slack and electrical)
     - -36.7
     - +18.3
     - 
     - 
     - 
     - 
     - 
     - 886

Still open
~~~~~~~~~~

- Setup at the slow corner: 19 register endpoints (worst -10.6 ps, from
  ``p5_keys`` through the P6 minimum) and 2 outputs (worst -36.7 ps, on
  ``cong_out``). Both come from new loads on release nets, the fallback's
  OR4 on ``p5_keys`` and the disabled flops' AND5 behind each
  ``cong_level`` inverter. A buffer for those loads alone, as the level
  copies had, is the next fix. It was not tried.
- Slew on the scan enable net that the new flops share with their chain
  neighbours (57 pins up to 376 ps against 320 ps).
- The fifth database has no GDS and no full sign-off run. Power, IR, drc,
  lvs, the logic group and the goals check were not run on it.
- The top's bench fails ``cases,random,seed=7`` against the lookup case
  file, with this patch and with the previous one.
- Clock insertion and skew came only from sign-off's clocks check on the
  fourth database. The clock-cell IR sum and the scan shift simulation were
  not run on either database, and the top's ECO was not run again.

Slice setup, slew and clock slew closed
---------------------------------------

Five more slice ECOs (the sixth to the tenth) were run on 4 threads on cores
0 to 3, from the same cones (142 endpoints, 128 flops added, 8 removed, 1,066
cells copied), with the release's stages held. Each adds one fix to the last.

The sixth run gave the new flops' scan enables buffers of their own, at most
16 flops a buffer, fed from the enable net of the neighbour that each was
stitched beside. With the enable held by case analysis the repairs never saw
those pins. It also buffered, in each repair round, the new loads of every
start-cell net whose driver missed the 10 ps setup target, from a buffer
beside the start cell. Start cells may be neither resized nor moved, so this
is the only repair that their own paths can take.

The seventh run, with a third repair round, went to -128.6 ps. Its second
round had counted the first round's repair buffers on old paths as new loads
and buffered them again, so that ``cong_level[233]`` reached ``cong_out[233]``
through three such buffers in line. From the eighth run on, only the patch's
own cells count as new loads.

The eighth run's full sign-off (``signoff run
signoff/alb_slice_port_disable.toml -j 7``, cores 8 to 14, without
``--record``) passed 24 checks: equivalence, rtl, frozen (707 removed cells
under ``except``, no start cell moved), slack (+18.0 ps setup, +18.3 ps
hold), electrical, parasitics, drc, lvs, power (64.47 mW), ir (0.287%) and
the goals among them. Clock skew was 50.4 ps. It failed:

- clocks: 39 new flops at up to 109.3 ps of clock slew against 60 ps. Each
  leaf's new flops hung on one new buffer, up to 38 of them.
- bench, coverage, mutants and gatesim on ``cases,random``: the build's
  patched copy dated from before the testbench took ``+case_dir``, so the
  bench read the release's case file. A fresh patched copy reads the
  patch's, as the ECO's bench runs of ``runs/2026-12-25-port-disable-checks.rst``
  show.
- record: no row of the ECO configuration in ``runs/signoff.csv`` yet.

The ninth run judged each start-cell net by the slack of its old loads and
ports alone, and the tenth moved that buffering after the slew repair of each
round, added buffering where the patch's loads miss behind a start cell's
edge slower than 100 ps, and split each leaf's new flops into groups of 12 by
place. Only the tenth holds every fix.

.. list-table::
   :header-rows: 1

   * - Slice ECO
     - Setup (ps, slow)
     - Hold (ps, fast)
     - Slew misses
     - Cells added
     - Time (s)
   * - fifth (stage)
     - -71.0
     - +19.5
     - 0
     - 2,018
     - 731
   * - sixth (stage)
     - -17.1
     - +19.6
     - 0
     - 2,069
     - 466
   * - sixth (sign-off, slack and electrical)
     - +1.6
     - +18.4
     - 0
     -
     -
   * - seventh (stage)
     - -128.6
     - +19.7
     - 3
     - 2,160
     - 777
   * - eighth (stage)
     - +10.6
     - +19.6
     - 0
     - 2,122
     - 418
   * - eighth (full sign-off)
     - +18.0
     - +18.3
     - 0
     - 2,122
     - 2,559
   * - ninth (stage)
     - +11.4
     - +19.8
     - 0
     -
     -
   * - tenth (stage)
     - -15.6
     - +19.2
     - 0
     - 2,147
     - 453

The tenth run's stage figure is one endpoint, ``cong_level[320]`` to
``cong_out[320]`` through two of the repairs' inverters. Its sign-off
(``--only parasitics,slack,electrical,clocks,frozen,equiv``, cores 11 to 14)
passed frozen, equivalence, electrical, parasitics and slack.

Top ECOs
--------

Every top ECO below started from release 1.1's top, which the copied build
held (see the start of this record), so their figures are not release 1.2's.
The top's ECO was run to its end five times, on the slice views of the eighth
slice ECO, the first on 8 threads on cores 0 to 7, the next two on 4 threads
on cores 4 to 7 and the last two on 7 threads on cores 8 to 14. Every run
copied the same 1,284 cells for 546 endpoints, added the 64 mask flops and
two clock gates, removed the same 1,334 release cells (now under the top
configuration's ``except``), moved no start cell and left no router marker.

The first run's unrepaired route was 2,113 ps short, with 1,589 slew misses
on the new nets, and its repairs made it worse in a way that the slice never
showed. The script put every repair buffer into the nearest placement region,
so the buffers that the repairs gave the header inputs in the south strip
went into the spine. ``net2171``, from ``input2171`` to ``u_slice3``, grew
from 4 um to 248 um, and the run ended at -340.6 ps. Its first repair round
had also buffered 497 start-cell nets, judged while every path through the
patch still missed.

The second run counted only the patch's cells as new loads. It ended at
-94.5 ps on the stage's timing, and sign-off's slack and electrical checks
(``--only parasitics,slack,electrical,clocks``) found -77.8 ps at 423 of
8,420 endpoints and 74 pins over the slew limit, up to 0.671 ns. The third
run kept the repairs' buffers and inverters out of the regions, as the
release's top does, and buffered start-cell nets only after each round's
slew repair. It ended at -83.2 ps. Its worst paths run from the filters'
quantization cone through six to eight new cells to the ``level``
registers, and the new cells stood where legalization had put their first
places, at the mean of their neighbours.

The fourth run placed the new cells by wire length among the locked start
cells (``global_placement -incremental`` without timing, which stops on the
fenced rows). One repair round then took the stage from -1,859.7 ps to
+10.2 ps with no slew miss, in 145 s. Sign-off's slack check passed (36 of
36 items). Its electrical check found 19 pins over the slew limit, all on the
release's scan-enable tree: the repairs had put weak buffers
(``max_length4694``, a BUFx2, and ``load_slew4898``, a BUFx3) behind the
release's strong ones on two long enable nets, since with the enable held by
case analysis they see only the nets' lengths. The fifth run holds every
scan-enable net of the release from the repairs.

.. list-table::
   :header-rows: 1

   * - Top ECO
     - Setup (ps, slow)
     - TNS (ps)
     - Hold (ps, fast)
     - Slew misses
     - Cells added
     - Time (s)
   * - first (stage)
     - -340.6
     - -47,445.8
     - +19.1
     - 68
     - 2,737
     - 888
   * - second (stage)
     - -94.5
     - -27,324.2
     - +20.2
     - 36
     - 2,353
     - 1,077
   * - second (sign-off)
     - -77.8
     -
     - +7.5
     - 74 pins
     -
     -
   * - third (stage)
     - -83.2
     - -21,271.2
     - +17.3
     -
     - 2,402
     - 1,210
   * - fourth (stage)
     - +10.2
     - 0
     - +19.4
     - 0
     - 2,259
     - 145
   * - fourth (sign-off)
     - passed
     -
     -
     - 19 pins
     -
     -

The fifth to eighth top ECOs closed the enable slew. The fifth held the
release's scan-enable nets (539 at the top, 276 in the slice: every net that
reaches a scan enable, alone or through buffers and inverters) from the
repairs. Its sign-off found 3 pins over the limit, up to 0.373 ns, all on
the release's enable nets that the new enable buffers now loaded, since those
stood among their flops at the end of long stubs. The sixth put each new
enable buffer beside its net's driver and left 1 pin 3.2 ps over the limit:
the router had taken the held net ``net6546`` from 205.5 to 211.8 um. The
seventh measured the enable nets once the repairs ended, with the enable's
case analysis lifted, and gave the two nets over 300 ps back to
``repair_design``, which took ``net6546`` from 336 to 393 ps. The eighth cuts
such nets with BUFx12f buffers every 80 um from the driver towards the loads'
centre, as the release's top does in its own ECO stage::

    ECO: scan-enable net net6546 at 336.4 ps of slew
    ECO: scan-enable net net6675 at 300.8 ps of slew
    ECO: 1 loads of net6546 on a 178 um wire split into 3 pieces
    ECO: 1 loads of net6675 on a 179 um wire split into 3 pieces
    ECO enable split: 6 nets changed, 0 enable nets still slow, setup WNS 16.2 ps (slow), hold WNS 19.5 ps (fast)

Its sign-off (``--only parasitics,slack,electrical,frozen,clocks``, cores 0
to 7) passed all five: frozen (1,334 removed cells under ``except``, no
start cell moved), parasitics, electrical, slack and clocks (16 of 16
items).

The slice was run again with the same code. The eleventh to thirteenth runs
were stopped before their ends, each when the code changed under it. The
fourteenth holds every fix: no enable net was over 300 ps, and its third
repair round ended at +0.7 ps of setup on the stage's timing, +20.1 ps of
hold and 4 slew misses on the stage's own count, with 2,220 cells added and
707 removed, in 878 s on 7 threads.

.. list-table::
   :header-rows: 1

   * - ECO
     - Setup (ps, slow)
     - Hold (ps, fast)
     - Sign-off
   * - top, fifth (stage)
     - +11.9
     - +19.4
     - electrical: 3 pins over
   * - top, sixth (stage)
     - +15.7
     - +19.6
     - electrical: 1 pin over, by 3.2 ps
   * - top, seventh (stage)
     - +16.3
     - +19.5
     - electrical: 1 pin over, at 0.376 ns
   * - top, eighth (stage)
     - +16.2
     - +19.5
     - frozen, parasitics, electrical, slack passed
   * - slice, fourteenth (stage)
     - +0.7
     - +20.1
     -

The fourteenth slice ECO's sign-off (``--only
parasitics,slack,electrical,clocks,frozen,equiv``) passed equivalence,
frozen, parasitics and slack, and failed electrical on 4 pins of the third
round's own repair buffers, up to 0.453 ns (``rebuffer14108/A``). The stage
had counted the same 4 misses and had no round left. The fifteenth run added
a last round of ``repair_design`` alone, which changed 12 nets and left 5
misses and -18.0 ps, since it judges routed nets on its own estimate. That
run's code is the code of the ``make signoff`` run below.

The sixteenth slice ECO cuts the nets over the slew limit after the last
round, as the enable nets are cut, in place of that slew repair::

    ECO repair 3: 227 nets changed, setup WNS 0.7 ps (slow), hold WNS 20.1 ps (fast), 4 slew misses
    ECO: 1 loads of net13726 on a 57 um wire split into 2 pieces
    ECO: 3 loads of net3235 on a 45 um wire split into 2 pieces
    ECO slew split: 4 nets changed, setup WNS 9.0 ps (slow), hold WNS 20.1 ps (fast), 0 slew misses

It added 2,222 cells, removed 707, resized and moved none, and took 739 s on
6 threads on cores 8 to 13. Its sign-off (``--only
parasitics,slack,electrical,frozen,clocks``; the clocks check was stopped
before its end) passed frozen, parasitics, electrical and slack.

The top's ECO was then run on that slice's views, with the same code, on 7
threads on cores 8 to 14 (ninth top ECO). It ended at +10.0 ps of setup and
+19.5 ps of hold with no slew miss, after one enable net was cut::

    ECO repair 2: 6 nets changed, setup WNS 11.5 ps (slow), hold WNS 19.5 ps (fast), 0 slew misses
    ECO: 1 loads of net6546 on a 178 um wire split into 3 pieces
    ECO enable split: 3 nets changed, 0 enable nets still slow, setup WNS 10.0 ps (slow), hold WNS 19.5 ps (fast)

Its sign-off (``--only parasitics,slack,electrical,frozen``) passed all four.
These two runs hold the code of the final commits, but no whole sign-off
of either level and no ``make signoff`` was run on it.

