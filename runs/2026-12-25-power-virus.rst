Power virus over its sustained window
=====================================

The power virus is the testbench's sustained run, ``+test=virus``. It loads
64 path groups with 1 to 16 random candidates, sets the skew bound to 0 and
``ORDER_MASK`` to 0xFFFF, and writes ``CONG_CTRL`` = 0x00FF_0000 (filter gain
1, no quantizer shift, levels up to 255). Every pipe is then offered a header
every cycle, each from a loaded group with a random source and address whose
bucket was not used in the 16 headers before, so the hash input changes
every cycle. The occupancy vector is driven to its complement every cycle,
so every level bit of the 512-bit broadcast changes every cycle. The bench
fails unless every pipe decides in each of the 4,000 cycles of the window.
Each counter is split in halves across the two counter macros, and every
sample reads and writes both (review finding R9), so that the virus uses all
34 macros.

The figures below come from run D of the closure sign-off, ``make signoff``
on a clean clone of commit e9eba89, whose layouts are those of run C (the
same final DEF and netlist at both levels). ``scripts/virus_report.py``
printed them from each level's sign-off folder, with the typical Liberty of
the kit's cells for the supply, ``--block alb_slice=`` the slice's folder at
the top, and a pixel of 0.5 um in the slice and 1.0 um at the top. The
clock-cell figures are from ``make clock-ir`` in the same run.

The grid was changed after this record: run E of *IR drop in the power
virus's window* (``runs/2026-12-25-virus-ir.rst``, commit 94e18c5) signed
off both levels over the same window, at 62.45 mW a slice and 275.75 mW for
the block, with 0.286% and 0.254% of drop in the slice, 0.989% and 0.954% at
the top and 1.466% at the worst clock cell, and holds the maps of that run
at 1.25 times. The IR figures and maps below are run D's.

Activity source
---------------

Sign-off's power check takes its activity from the bench's virus run, which
it runs on the level's final netlist without cell delays. Since commit
e9eba89 the bench prints the window's start and end as figures, and the
``[power]`` section of both ``signoff/alb_slice.toml`` and
``signoff/maracas_alb.toml`` names them as ``from_ns`` and ``to_ns``, so the
toggles and high times are counted over the window alone. The slice has no
bench of its own, so its counts come from ``alb_tb.dut.u_slice0`` inside the
top's bench, and the top counts every slice copy at the slice's own power.
The activity run printed::

    [9994.7 ns] virus: 64 groups loaded
    [59062.6 ns] virus: all pipes ready, 65542 cycles after rst_n rose
    [59064.4 ns] virus: sustained window from edge 65591 to 69591
    [62751.7 ns] virus: measured clk period 0.9009 ns, lowest pipe 4000 decisions
    FIGURE virus_window_start_ns 59090.5
    FIGURE virus_window_end_ns 62694.1
    [63949.7 ns] virus: 634024 checks, 32645 decisions, 0 failures
    BENCH PASS

and both levels' power checks noted::

    note: activity is counted from 59090.5 to 62694.1 ns of the run's 63949.7

The window is 3,603.6 ns, exactly 4,000 cycles at 0.9009 ns. The 59,090 ns
before it are the resets, the core's initialization, the loading of the path
sets over the register port and the 65,536-cycle wait for ``hdr_ready``,
with no decisions and a static occupancy. The 1,256 ns after it drain the
pipes and read ``CNT_SHARED`` of every pipe. None of that is in the figures
below.

The other three slices are taken to draw what slice 0 draws. The virus
probe in *Bench probe and reset runs with the slower synchronizer* found every
macro of every slice enabled and every pipe's level copy toggling in each
window cycle, on a bench that differs from that of e9eba89 only by the two
figure lines.

Power
-----

Power at TT in the window, in mW, from each level's ``report.json`` and
``power/instances.tsv``:

==============================  ======  ========  =========  =======  ======  ======  ========
Level                           Total   Internal  Switching  Leakage  Clock   SRAMs   1.25 x
                                                                      tree            (est.)
==============================  ======  ========  =========  =======  ======  ======  ========
``alb_slice``, one copy         62.32   37.16     24.11      1.04     4.43    20.59   77.90
``maracas_alb``, own cells      25.61   14.84     10.48      0.29     1.61    3.47    32.01
and counters
``maracas_alb``, with four      274.89                                        85.83   343.61
slices
==============================  ======  ========  =========  =======  ======  ======  ========

The clock tree's power is part of the internal and switching power. The top
counts each slice at its 62.32 mW, as sign-off notes::

    note: each alb_slice counts with the 62.32 mW of its own run
    note: the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates

Each SRAM kind, from ``power/instances.tsv`` (internal, switching and
leakage):

==========================  =========  ============  ==============  ==========
SRAM                        In the     Each (mW)     Specification   All (mW)
                            block                    (mW)
==========================  =========  ============  ==============  ==========
``fakeram_256x128``         16         3.187 to      3.0             51.39
(path sets)                            3.238
``fakeregfile_128x64``      16         1.935 to      1.8             30.98
two-port (flow tables)                 1.936
``fakeram_256x64``          2          1.737 to      1.6             3.47
(counters)                             1.738
==========================  =========  ============  ==============  ==========

The views are the kit's typical ones with the internal power scaled to the
specification's figure, and the switching power of their pins and their
leakage come on top. Every SRAM figure, and every total that holds one, is
an estimate, and so is the top's total, which carries each slice by its own
run.

IR drop
-------

Sign-off's IR check solves the static drop of each rail at the window's
power, with ideal sources at the slice's M6 pins and at three points on the
M9 strap under each of the top's 40 bumps. It ran at 1 times the power
only, and each level's ``report.json`` gives::

    alb_slice   drop/VDD pass 0.265 % (at most 0.5), 1.85 mV at rebuffer3135 (70.821, 169.29)
    alb_slice   drop/VSS fail 0.76543 % (at most 0.5), 5.36 mV at g_pipe[0].u_pipe.p0_header[36]$_DFF_P_ (20.655, 0)
    maracas_alb drop/VDD fail 2.4037 % (at most 1.9), 16.8 mV at input2294 (244.917, 185.49)
    maracas_alb drop/VSS fail 1.958 % (at most 1.9), 13.7 mV at u_slice0 (61.631, 121.383)

The figures at 1.25 times were not solved. They are the figures at 1 times
multiplied by 1.25, which holds for a static solve with fixed currents and
ideal sources, since every drop is then proportional to the load current.
They are estimates, and so is every top figure, since the top carries each
slice as its abstract with the slice's own power. The limits are the
specification's 3% a rail and 2% at every clock cell at 1.25 times, shared as
the plan gives (0.625% inside a slice, 2.375% at the top):

============================  =========  ========  ==============  ===========================================
Figure                        Limit at   At 1 x    At 1.25 x       Where
                              1.25 x               (estimate)
============================  =========  ========  ==============  ===========================================
slice, VDD                    0.625%     0.265%    0.331%          ``rebuffer3135`` (70.82, 169.29), near the
                                                                   north edge
slice, VSS                    0.625%     0.765%    0.957%          ``g_pipe[0].u_pipe.p0_header[36]`` in the
                                                                   bottom row at the south edge (20.66, 0)
top, VDD                      2.375%     2.404%    3.005%          occupancy port buffer ``input2294``
                                                                   (``occ_data[221]``) in the north strip over
                                                                   the spine (244.92, 185.49)
top, VSS                      2.375%     1.958%    2.447%          the node of slice 0 (61.63, 121.38)
both levels, VDD, sum of      3%         2.669%    3.336%
the worst points
both levels, VSS, sum of      3%         2.723%    3.404%          slice 0's bottom row
the worst points
worst clock cell, both        2%         4.466%    5.583%          ``u_slice0/clkbuf_leaf_41_clk``
levels summed
worst top clock cell          2%         3.650%    4.563%          ``clkbuf_leaf_47_clk`` (248.72, 99.90), in
                                                                   the spine's middle
============================  =========  ========  ==============  ===========================================

Places are in um, in the slice's own frame for the slice. Every figure but
the slice's VDD drop is over its limit. The VSS sum is the drop that a cell
in slice 0's bottom row sees, since the top's solve gives the whole slice
one node. The VDD sum adds points that lie apart. The nearest exact sum is
0.265% plus the 2.162% of slice 3's node, 2.427% (3.034% at 1.25 times),
which is also over.

In the slice only the bottom row at the south edge is over its share. Its
VSS rail there reads up to 0.765% on 20 nodes between x = 15.2 and 28.2 um,
while no point above that row reads more than 0.248% (at the north edge,
39.07, 174.96). That rail has 22 via stacks from M2 to M5, where the next VSS
rail up has 39, and pipe 0's header registers stand on it (*Closure
sign-off on the 2.5 to 1 outline*, section *Run D*). At the top, the worst
VSS points after slice 0's node are also in the bottom row under slice 0,
whose hold buffers at y = 0 read up to 1.951%. VDD is over 1.9% at 11,269
of the top's 54,547 nodes: 9,437 in the spine, 1,159 in the north strip,
671 in the south strip and the nodes of slices 0 and 3. The worst of them
are the occupancy port buffers under the north pin zone.

IR at the clock cells
~~~~~~~~~~~~~~~~~~~~~

``make clock-ir`` adds each slice clock cell's own drop to the top's drop at
its slice, and read::

    worst slice clock cell on its own level: clkbuf_leaf_41_clk, VDD 0.240%, VSS 0.224%
    worst top clock cell on its own level: clkbuf_leaf_47_clk, VDD 2.064%, VSS 1.587%
    u_slice0 (alb_slice, FN) VDD: top drop 2.044 to 2.044% over 1 points, from rows of the slice instance
    u_slice0 (alb_slice, FN) VSS: top drop 1.958 to 1.958% over 1 points, from rows of the slice instance
       4.466%  u_slice0/clkbuf_leaf_41_clk (BUFx12f_ASAP7_75t_R): own level 0.464%, top at slice pins 4.002%
    1926 clock cells, worst 4.466% against 1.6%, 1926 over; table in build/checks/clock_ir.tsv
    CLOCK IR FAIL: 1926 clock cells over 1.6%

Every clock cell is over, as its table shows by group:

==========  ======  =================  ==============  ===============
Group       Clock   Top at the slice,  Best cell       Worst cell
            cells   both rails
==========  ======  =================  ==============  ===============
slice 0     448     4.002%             4.008%          4.466%
slice 1     448     3.030%             3.036%          3.494%
slice 2     448     3.421%             3.427%          3.885%
slice 3     448     3.590%             3.595%          4.053%
top's own   134     none               1.697%          3.650%
==========  ======  =================  ==============  ===============

Inside the slice, ``clkbuf_leaf_41_clk`` (0.92, 85.05) at the slice's west
edge sees 0.464%, over its 0.4% share. The top's drop at the slices is 2.5
to 3.3 times the 1.2% that the plan gives the slice pins, and the top's own
cells reach 3.650% with no slice term. The top's sign-off IR gives each slice
instance one node, which takes the slice's whole current, and
``clock_ir.py`` takes that node for every clock cell of the slice. How the
solver sets that one voltage was not examined, so the slice terms may
overstate the drop at the slice pins. The top's own cells do not rest on it.

Against the whole run
---------------------

Run C of the closure sign-off (``make signoff`` on a clean clone of commit
6a8afdd) took power and IR over the whole virus run of 70,983 cycles, of
which the window is 5.6%, on the same layouts:

=======================================  ===================  ===================
Figure                                   Run C, whole run     Run D, window
=======================================  ===================  ===================
slice power                              27.52 mW             62.32 mW
slice internal, switching                23.72, 2.75 mW       37.16, 24.11 mW
slice clock tree                         2.33 mW              4.43 mW
slice SRAMs                              20.25 mW             20.59 mW
top's own cells and counters             9.48 mW              25.61 mW
block power                              119.55 mW            274.89 mW
slice, VDD and VSS                       0.211%, 0.191%       0.265%, 0.765%
top, VDD and VSS                         0.952%, 0.883%       2.404%, 1.958%
top's drop at the slices (clock-ir)      1.313 to 1.764%      3.030 to 4.002%
worst clock cell, both levels            2.150%               4.466%
clock cells over 1.6%                    828 of 1,926         1,926 of 1,926
verdicts                                 both SIGNOFF PASS    both SIGNOFF OPEN
=======================================  ===================  ===================

The slice's switching power rises almost ninefold, and the SRAMs hardly
change, since their views charge every clock edge whether the macro is
accessed or not. The block draws 2.30 times the power, and the top's drops
rise by 2.2 to 2.5 times. Run C's verdicts therefore rested on an average
over a mostly idle run. Run D's are in *Closure sign-off on the 2.5 to 1
outline*, section *Run D*. No change to the grid was made for this record.

Maps
----

Each rail of each level at 1.25 times the window's power, worst point per
pixel, red at the level's worst point and dark grey where the level has no
node. The maps were not solved at 1.25 times. ``make ir-maps`` draws them
from run D's voltage files with ``scripts/ir_map.py --load-factor 1.25``,
which multiplies every node's drop by 1.25, as a static solve with fixed
currents would give. The maps
are therefore estimates, with red at 0.331% (slice VDD), 0.957% (slice VSS),
3.005% (top VDD) and 2.447% (top VSS). They differ from the maps of ``make
ir-maps`` at 1 times, whose red is at the 1 times figures, by at most one
step of 255 in a colour channel, from rounding. The top's map holds only its
own nodes, so the slices show as dark grey blocks:

.. image:: pictures/virus_alb_slice_VDD.png
   :width: 200

.. image:: pictures/virus_alb_slice_VSS.png
   :width: 200

.. image:: pictures/virus_maracas_alb_VDD.png
   :width: 900

.. image:: pictures/virus_maracas_alb_VSS.png
   :width: 900

The slice's VDD drop is highest near its north edge and its VSS drop in the
bottom row, too thin to show at this scale. The top's drop is highest in
the spine, most of all at its north end, and along the north strip.

Not run
-------

* No IR solve at 1.25 times the power; those figures and the maps are scaled.
* No power or IR of slices 1 to 3 from their own activity; they count at
  slice 0's.
* No fix of the slice's bottom VSS row, the top's grid or the clock cells
  in this run; they came later, in run E.
* The virus probe on run D's build; it ran on f7c4293.
* Glitch power (the activity run has no cell delays), dynamic drop, current
  density, and the drop in the bumps and the package.
* SRAM power at any corner but typical.
