Closure sign-off on the 2.5 to 1 outline
========================================

Both levels were rebuilt from clean clones and signed off with ``make
signoff``, with 8 threads on cores 0 to 7 for every stage and sign-off run
(``PNR_THREADS=8 ROUTE_THREADS=8 TOOL_THREADS=8 CHECKS_THREADS=8``). Four
whole runs were made. The first two stopped on faults that only a whole run
showed, and each fault was mended at its cause before the next run. Run C,
on a clean clone of commit 6a8afdd, ended SIGNOFF PASS at both levels with
power taken over the whole virus run. That power was then found to
understate the virus, and run D, on a clean clone of commit e9eba89, takes
it over the virus's sustained window. Run D's IR misses were closed later by
grid changes, and run E of *IR drop in the power virus's window*
(``2026-12-25-virus-ir.rst``, commit 94e18c5) is now the sign-off of record.

Run A: the top's ECO stopped
----------------------------

``make signoff`` on a clean clone of commit 66b3ccb stopped in the top's ECO
stage::

    scan_en: 1 pins over their slew limit after round 3
    [INFO DRT-0199]   Number of violations = 17.
    [ERROR RCX-0577] 16 faults of the layout; no parasitics are kept.

The ECO repaired the scan enable tree in rounds, the tree alone with a slew
margin of 25% from the second round. Each round added about 600 buffers
(930 nets in the tree at round 2, 2,310 at round 4), and each left one new
pin over the limit. The fifth round's routing left 17 router markers, on
which extraction stops. The run also asked sign-off for ``--record`` and
``--release`` together, which it refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``), so no
level was judged.

The routed top before the ECO showed where the slew was lost. Every pin
over the limit was the input of a buffer in the south strip, fed by a
two-pin wire from a buffer in the north strip, straight down the spine:

================  ========  =========  ==================  ======
Load pin          Slew      Wire       Driver              Layer
================  ========  =========  ==================  ======
load_slew4204/A   379.7 ps  203.4 um   BUFx16f, y = 179.3  M4
load_slew4181/A   374.3 ps  194.1 um   BUFx4, y = 180.4    M2
load_slew4220/A   361.9 ps  200.1 um   BUFx6f, y = 2.4     M4
load_slew4049/A   360.9 ps  198.2 um   BUFx4, y = 180.1    M4
load_slew4316/A   331.5 ps  203.2 um   BUFx24, y = 180.4   M5
================  ========  =========  ==================  ======

The limit is 320 ps. repair_design does not cut a routed net for length
alone, and on the global route's estimate it found 89 pins over the limit
where extraction found these 5; its 149 buffers of the first trial brought
new wires of 177 to 189 um into buffers at the south strip. The ECO now
splits each such wire with BUFx12f buffers in a line from its driver, about
every 80 um, and runs repair_design only for a pin over the limit without a
long wire. On the same routed top that took the pins over the limit from 5
to 2 and then to none, with no router marker, +16.8 ps of setup at SS and
+14.7 ps of hold at FF in the stage's timing (commit d97a371).

CI on a fresh clone of the same commit, run beside it on cores 8 to 14, also
failed the route check on the slice: ``alb_slice.wiring_faults = 4 (max
0)``. The slice's router leaves four loops on M1 in clock leaf nets
(``clknet_leaf_10_clk``, ``_30_``, ``_33_`` and ``_66_``), which it does not
count as markers. The slice's ECO now destroys those nets' wires and routes
them again, after which ``check_wiring`` finds no fault and slack is
unchanged (+11.3 ps of setup, +18.1 ps of hold; commit e5bf6ea).

Run B: the top failed crossings and placement
---------------------------------------------

``make signoff`` on a clean clone of commit e5bf6ea built both levels in 553
s. The slice ended SIGNOFF PASS (28 checks passed). The top ended SIGNOFF
FAIL with 27 checks passed and two failed::

    FAIL  crossings    6 of 8 items passed, 158 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ahb.ahb_hrdata[31] (hclk) to scan_out[19] (clk).
    ERROR placement    3 of 4 items passed, 31 s
            error legal: check_placement gave no verdict
    RESULT 1 vector::_M_range_check: __n (which is 707) >= this->size() (which is 706)

The hclk scan chain is stitched by location, and on this layout it ends on
bit 31 of the read data register, not on bit 26, which the crossing entry
named. The entry now names the whole register (commit bb6edbb).

The legality check stopped with an index out of range. The floorplan clears
the slices' south halo of rows over the whole width, so four row positions
(y = 3.24 to 4.05 um) hold no row at all. With a one-site row added at each
of those four positions in a copy of the database, the same check ran and
found no fault; with the top row pair or the bottom row taken away instead,
the index stayed out of range. The top's final stage now gives back those
four positions under the spine as empty rows, with no cell, rail or tap, and
the placement check of that layout passed (commit 6a8afdd). The rows are in
the final database and DEF only, after routing.

The rest of run B's checks are in the tables below, since run C reproduced
its layouts; the four-state, scan, clock and floorplan checks passed, and the
clock-cell IR sum failed (see IR at the clock cells).

Run C: both levels pass, with power over the whole run
------------------------------------------------------

Both levels ended SIGNOFF PASS, and every project check passed but the
clock-cell IR sum::

    SIGNOFF PASS alb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maracas_alb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    build                   passed   520 s
    signoff-alb_slice       passed  1753 s
    signoff-maracas_alb     passed  1960 s
    scan-shift              passed    13 s
    check-clock-alb_slice   passed    43 s
    check-clock-maracas_alb passed   222 s
    flat-timing             passed    55 s
    clock-ir                failed    15 s
    ir-maps, fourstate, fourstate-netlist, check-floorplan, check-slvt-final  passed

Its layouts were the same as run B's (same final DEF and netlist hashes at
both levels, ``fe07c8452366`` and ``aa2480f60ce3`` for run B's DEFs; run C's
top DEF differs only by the four empty rows).

================================  ================  ================
Figure (run C)                    ``alb_slice``     ``maracas_alb``
================================  ================  ================
outline (um)                      104.112 x 174.96  484.974 x 191.16
die area (um2)                    18,215            92,708
placed cells (own level)          36,917            25,413
setup, worst corner and mode      +17.5 ps (SS)     +24.8 ps (SS)
hold, worst corner and mode       +18.7 ps (FF)     +14.2 ps (FF)
router markers, DRC faults        0, 0              0, 0
clock latency, skew (own level)   307.6 ps, 23.6    521.9 ps, 29.6
power over the whole run          27.52 mW          119.55 mW
static IR, VDD and VSS            0.211%, 0.191%    0.952%, 0.883%
lines, branches covered           99.3%, 98.0%      99.5%, 98.1%
mutants caught                    30/30, 19/20      30/30, 20/20
================================  ================  ================

Flat timing of both levels (``make flat-timing``) read +7.7 ps of setup at SS
in func mode, and hold at +6.2 ps (SS), +15.2 ps (FF) and +17.2 ps (TT). The
flat clock report gives ``clk`` 24,039 sinks at 479.0 to 556.3 ps of
insertion with 77.2 ps of skew at SS, against 650 ps and 120 ps. Every scan
chain shifts its pattern through both final netlists, and the SLVT share of
the final layouts is 1.6% (slice) and 2.4% (top).

IR at the clock cells
~~~~~~~~~~~~~~~~~~~~~

``make clock-ir`` failed::

    u_slice0 (alb_slice, FN) VDD: top drop 0.901 to 0.901% over 1 points, from rows of the slice instance
    u_slice0 (alb_slice, FN) VSS: top drop 0.863 to 0.863% over 1 points, from rows of the slice instance
       2.150%  u_slice0/clkbuf_memory_7 (BUFx12f_ASAP7_75t_R): own level 0.387%, top at slice pins 1.764%
    1926 clock cells, worst 2.150% against 1.6%, 828 over; table in build/checks/clock_ir.tsv

Sign-off's IR run of the top writes one node for each slice instance, which
takes the slice's whole current, and the check adds that node's drop to
every clock cell of the slice. The top's own clock cell
``clkbuf_leaf_47_clk`` sums to 1.636% on its own level. The earlier
placed-top IR run of the project (``runs/2026-12-25-top-outline.rst``) read
at most 0.37% and 0.39% at the top nodes over the slices' M6 pins, so the
two methods differ by about a factor of two at the slices. Which one stands
for the drop at the slices' pins was not settled; the miss is listed in
``signoff/pending``.

The power virus's window
------------------------

The power check takes its activity from the bench's ``virus`` run, whose
first 59 us are the initialization wait and the table loads; the sustained
window of every pipe deciding every cycle is 4,000 cycles from 59,090 ns.
Over the whole run, power and IR understate the virus. Runs of sign-off's
power and IR checks alone, with the window given, on run B's layout read::

    note: activity is counted from 59100 to 62690 ns of the run's 63949.7
    FAIL  ir           1 of 2 items passed, 1152 s
            fail drop/VSS: 0.76543 % (at most 0.5), 5.36 mV at g_pipe[0].u_pipe.p0_header[36]$_DFF_P_ (20.655, 0)
    figures: power_mw=62.317

=====================  ================  ================
Slice                  Whole run         Window
=====================  ================  ================
power                  27.52 mW          62.32 mW
internal, switching    23.72, 2.75 mW    37.16, 24.11 mW
clock                  2.33 mW           4.42 mW
SRAM macros            20.25 mW          20.59 mW
static IR, VSS         0.191%            0.765%
=====================  ================  ================

Every point of the slice above 10 um reads at most 1.74 mV (0.25%) on VSS;
only the bottom row at the south edge reaches 5.36 mV, so the bottom row's
VSS rail at the die edge is fed far more weakly than the rest. The likely
cause is that the grid drops no via stack on that edge rail; this was not
confirmed. The top's run with the window gave 25.6 mW for its own logic and
counters, but left the slices out, since the slice's run had failed, so its
IR figure does not stand for the block. Scaled by the window's power, the
top's drop would be about 2.2% against 1.9%.

The bench now prints the window's start and end as figures, and both levels'
power sections name them (commit e9eba89), so that sign-off takes the window
alone. The slice's drop, the top's drop and the top's levels check, which
follows from the slice's open run, are listed in ``signoff/pending``.

Run D: sign-off of record
-------------------------

``make signoff`` on a clean clone of commit e9eba89 built the same layouts
as run C (the build took 545 s) and took power and IR over the window::

    note: activity is counted from 59090.5 to 62694.1 ns of the run's 63949.7
    OPEN  ir           1 of 2 items passed, 1993 s
            fail drop/VSS: 0.76543 % (at most 0.5), 5.36 mV at g_pipe[0].u_pipe.p0_header[36]$_DFF_P_ (20.655, 0)
    SIGNOFF OPEN alb_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  ir           0 of 2 items passed, 1037 s
            fail drop/VDD: 2.4037 % (at most 1.9), 16.8 mV at input2294 (244.917, 185.49)
            fail drop/VSS: 1.958 % (at most 1.9), 13.7 mV at u_slice0 (61.631, 121.383)
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN maracas_alb (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed at both levels, with the same slack, coverage and
mutant figures as run C. Of the project's checks, all passed but the
clock-cell IR sum::

    build                   passed   545 s
    signoff-alb_slice       failed  2002 s   (SIGNOFF OPEN)
    signoff-maracas_alb     failed  2339 s   (SIGNOFF OPEN)
    scan-shift              passed    17 s
    check-clock-alb_slice   passed    48 s
    check-clock-maracas_alb passed   186 s
    flat-timing             passed    52 s
    clock-ir                failed    11 s
    ir-maps, fourstate, fourstate-netlist, check-floorplan, check-slvt-final  passed

=================================  ================  ================
Figure (run D, virus window)       ``alb_slice``     ``maracas_alb``
=================================  ================  ================
power                              62.32 mW          274.89 mW
internal, switching, leakage       37.16, 24.11,     14.84, 10.48,
                                   1.04 mW           0.29 mW (own)
SRAMs and blocks                   20.59 mW          252.75 mW
static IR, VDD                     0.265%            2.404% (limit 1.9)
static IR, VSS                     0.765% (limit     1.958%
                                   0.5)
=================================  ================  ================

``make clock-ir`` gives 4.466% at ``u_slice0/clkbuf_leaf_41_clk`` (0.464% in
the slice, 4.002% from the top's node for slice 0), and all 1,926 clock cells
over 1.6%.

The slice's drop is the bottom row's alone, as in the partial run: its VSS
rail at the south edge has 22 via stacks from M2 to M5, where the next VSS
rail up has 39, and pipe 0's header registers stand on it. The top's worst
VDD point is a buffer of the north strip over the spine, and its worst VSS
point the node of slice 0. The top's own clock cell ``clkbuf_leaf_47_clk``
reads 2.064% and 1.587% on its level, so the clock-cell sum fails at the top
too, whatever the method at the slices.

The layouts of run D:

.. image:: pictures/alb_slice_closure.png
   :width: 250

.. image:: pictures/maracas_alb_closure.png
   :width: 900

Not checked
-----------

* ``signoff run --release`` was not run, since ``signoff/pending`` is not
  empty.
* The slice's grid at its bottom row and the top's grid were not changed for
  the window's power; the causes above come from the IR reports and the
  DEF's via count, and no trial layout confirmed them.
* No IR solve was made at 1.25 times the window's power; sign-off's runs are
  at 1 x.
* The clock-cell sum at the slices rests on the single node that sign-off's
  IR gives each slice instance; no other model of the top's drop at the
  slices' pins was run on this layout.
* Power and IR rest on typical-only SRAM views and, at the top, on the
  slices' own runs, so they are estimates.
