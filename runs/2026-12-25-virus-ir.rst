IR drop in the power virus's window
===================================

Run D of the closure sign-off (``2026-12-25-closure-signoff.rst``, commit
e9eba89) took power over the power virus's sustained window, 62.32 mW a
slice and 274.89 mW for the block, and left both levels SIGNOFF OPEN on
static IR drop:

=====================================  ===========  =======  ===================================
Item                                   Figure       Limit    Where
=====================================  ===========  =======  ===================================
slice, VSS                             0.765%       0.5%     ``p0_header[36]``, (20.655, 0)
top, VDD                               2.404%       1.9%     ``input2294``, (244.917, 185.49)
top, VSS                               1.958%       1.9%     node of ``u_slice0``
clock cells, both rails, both levels   4.466%       1.6%     ``u_slice0/clkbuf_leaf_41_clk``
=====================================  ===========  =======  ===================================

This record holds the diagnosis, five scratch runs that judged each fix on
its own, and the clean-clone sign-off (run E) of the fixes together. Every
scratch run was made in a clone of main with the change applied, its build
folder seeded from run D's build (stages are redone when their inputs'
content changes), 3 or 4 pinned threads, and ``signoff run ... --only
power,ir`` into a folder of its own. Power and IR are at TT over the virus
window (59,090.5 to 62,694.1 ns), as in the sign-off configuration.

The slice's south edge
----------------------

The slice's worst points all lay in its bottom row, on the VSS rail at the
die's edge; every point above 10 um read at most 0.25%. The via stacks on
that rail (M2 to M5), read from run D's database::

    VSS rail at y = 0:     22 stacks  (x = 11.10, 32.70 ... 47.82, 52.14 ... 75.90, 93.18)
    VSS rail at y = 0.54:  39 stacks  (x = 11.10 to 93.18, every 2.16 um)

The south pin rows (headers, decisions and scan, on M5 at a 0.144 um pitch,
84 nm deep) take the M5 columns' ends at the edge, and pdngen leaves the
rail without stacks under them: 21.6 um from x = 11.10 to 32.70, and
17.3 um from 75.90 to 93.18. Cells there are fed along the 18 nm M1 and M2
rails alone, about 28 ohm/um in parallel; a header register row 9 um from
a stack, at about 1.3 uA/um, drops about 5 mV, as read (5.36 mV).

Fix (commit 85f562f, ``block_unfed_edge_rows`` in ``flow/common/pdn.tcl``,
called from the slice's ``pdn.tcl``): a placement blockage over every
stretch of an edge row that lies more than half a column pitch (1.08 um)
from a stack on its outer rail, less the fixed taps in it. It blocks
8 stretches, 60.37 um of row at the south and north edges (16 um2).

Scratch run 1, slice only, blockages alone (pitch of the slice's M6 rows
still 5.4 um): VDD 0.365% at ``rebuffer7548`` (70.767, 165.51) and VSS
0.316% at ``rebuffer1311`` (98.307, 160.92), at 63.39 mW; both under 0.5%.
Final timing of the flow +13.4 ps setup, +18.5 ps hold, no router marker.

The top's grid
--------------

The top's grid had been sized when the whole virus run's 119.6 mW was taken
as the virus: M9 pairs on the bump columns alone (one strap of each rail
every 50 um) and M8 pairs every 10 um, both 1.6 um wide, and three 1.6 um
feed points on one strap under each bump. A bump serves about 5,000 um2 and
draws about 20 mA at 275 mW. Spread from a small feed over M8 and M9 of
about 2.5 and 12.5 ohms a square for one rail, that drops about
(I / 2 pi) R ln(r / r0), some 20 to 30 mV at 35 um, which is the order of
the 16.8 mV read.

M8 and M9 carry power only, and the deck allows them 2 um wide with 1 um
between wide edges (M8.W.5, M8.S.8 and the same for M9). Commit fc9f80a
fills both with 2 um straps in VDD and VSS pairs every 6.25 um, 1.12 um
apart, a pair centred on every bump column and bump row; for one rail that
is 1.25 ohms a square each way. Each bump's 16 um pad now lands on two
straps of its rail, and the feed points are every 1.6 um along both under
the pad: 20 a bump, 400 a rail (``signoff/maracas_alb.power.toml``, written
by ``pdn.tcl``). The plan already said that each bump feeds its rail's M9
straps under its pad; the old points used one strap and three points.

Scratch run 2, top only, on run D's slice: top VDD 1.064% at
``input2321`` (247.023, 185.49), VSS 1.034% at ``input2351`` (249.237,
185.22), at 275.49 mW. ``make clock-ir``: 2.223% at
``u_slice0/clkbuf_leaf_41_clk`` (0.464% in the slice, 1.759% from the
top's node for slice 0), 1,087 of 1,959 clock cells over 1.6%; the top's
own worst 1.537%. Sign-off's DRC on this top, ``--only drc``: PASS in
2,990 s, with 409,987 markers in 14 rules that stock blocks break too (run
D: 289,917 in 15), which sign-off does not judge.

Where the slices' clock cells lost the rest
-------------------------------------------

Sign-off's IR of the top gives each slice instance one node, which carries
the slice's whole current. Its current file shows how that node is tied to
the grid: it feeds each of the slice's M6 pin rows at one point, at the
slice's middle column (x = 61.632 for slice 0), and the 32 rows' current
then climbs into the top's M7 straps nearest that column::

    M6,61.6320,172.6170,M7,61.7440,172.4650,2.601e-03
    M6,61.6320,167.2170,M7,61.7440,166.9950,2.322e-03
    ...
    627 M6-M7 vias over slice 0: 88.4 mA in all

So the M7 strap over the middle column carried most of a slice's 89 mA,
and the node read 0.82% and 0.94% where the top's cells around the slice
read 0.3% to 0.9%. The top's signals use little M7: 22.6 mm of wire, of
which 177 um lies over the slices. Two changes spread that current:

* the top's M7 straps every 2.7 um instead of 5.4 um, as over the spine
  (commit fc9f80a);
* the slice's M6 rows, which are its power pins, every 2.7 um instead of
  5.4 um (commit 85f562f), which also shortens the slice's own M5 runs.

Scratch run 3, top only, M7 at 2.7 um on run D's slice: top VDD 1.023%,
VSS 0.953%, at 275.08 mW; flow timing +20.3 ps setup, +13.6 ps hold, no
marker. ``make clock-ir``: 1.785% (0.464% in the slice, 1.321% from the
top's node), 59 of 1,905 clock cells over; the top's own worst 1.462%.

Scratch run 4, slice only, blockages and M6 at 2.7 um: VDD 0.286% at
``output6339`` (103.815, 153.63), VSS 0.254% at ``rebuffer1311`` (98.415,
159.3), at 62.45 mW; flow timing +14.8 ps setup, +18.7 ps hold, no marker.

Scratch run 5, both changes: the top built on run 4's slice. Its first IR
run read 25.96 mW for the block, because the slice's run that it took its
power from was a partial run that had failed (the stale pending row), and
the top then leaves the slices' power out. The run was made again with the
slice's 62.448 mW given as ``macro_mw.alb_slice`` in the scratch clone's
configuration only (not committed): top VDD 0.989% at ``input2324``
(247.293, 185.49) and VSS 0.954% at ``input2363`` (249.075, 185.22), at
275.75 mW. ``make clock-ir`` on it and run 4's slice: CLOCK IR PASS, worst
1.466% (0.499% and 0.544% from the top's node for slice 0), 0 of 1,412
clock cells over; each rail alone, summed over both levels, at most 0.743%.

================================  ========  ========  ========  =========  =========
Run                               slice     slice     top VDD   top VSS    clock
                                  VDD       VSS                            cells
================================  ========  ========  ========  =========  =========
run D (e9eba89)                   0.265%    0.765%    2.404%    1.958%     4.466%
scratch 1: slice edge rows        0.365%    0.316%
scratch 2: M8, M9 filled                              1.064%    1.034%     2.223%
scratch 3: and M7 at 2.7 um                           1.023%    0.953%     1.785%
scratch 4: and slice M6 at 2.7    0.286%    0.254%
scratch 5: all                                        0.989%    0.954%     1.466%
================================  ========  ========  ========  =========  =========

The clock-cell figure sums both rails at each cell over both levels; limits
0.5% (slice), 1.9% (top) and 1.6% (clock cells).

Run E: ``make signoff`` of the fixes together
---------------------------------------------

``make signoff`` on a clean clone of commit 94e18c5, which holds the three
grid changes (commits 85f562f and fc9f80a), with 8 threads on cores 0 to 3
and 8 to 11 (``PNR_THREADS=8 ROUTE_THREADS=8 TOOL_THREADS=8
CHECKS_THREADS=8``), and ``signoff/pending`` holding only the project's
clock-cell row. Every step passed::

    build                     passed   853 s
    signoff-alb_slice         passed  2582 s
    signoff-maracas_alb       passed  2210 s
    scan-shift                passed    15 s
    check-clock-alb_slice     passed    36 s
    check-clock-maracas_alb   passed   161 s
    flat-timing               passed    82 s
    clock-ir                  passed     9 s
    ir-maps                   passed     5 s
    fourstate                 passed     1 s
    fourstate-netlist         passed     2 s
    check-floorplan           passed     8 s
    check-slvt-final          passed     2 s

    SIGNOFF PASS alb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maracas_alb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``).
The IR and clock-cell figures equal those of scratch runs 4 and 5::

    alb_slice    drop/VDD 0.28557 % (at most 0.5), 2 mV at output6339 (103.815, 153.63)
    alb_slice    drop/VSS 0.25443 % (at most 0.5), 1.78 mV at rebuffer1311 (98.415, 159.3)
    maracas_alb  drop/VDD 0.98857 % (at most 1.9), 6.92 mV at input2324 (247.293, 185.49)
    maracas_alb  drop/VSS 0.95357 % (at most 1.9), 6.68 mV at input2363 (249.075, 185.22)

    worst clock cells (VDD drop plus VSS rise, % of 0.7 V):
       1.466%  u_slice0/clkbuf_memory_7 (BUFx12f_ASAP7_75t_R): own level 0.423%, top at slice pins 1.043%
    for information, VDD alone summed over both levels: worst 0.735% at u_slice0/clkbuf_memory_7
    for information, VSS alone summed over both levels: worst 0.743% at u_slice0/clkbuf_leaf_1__06166_
    1412 clock cells, worst 1.466% against 1.6%, 0 over
    CLOCK IR PASS

==========================================  ======================  ======================
Figure                                      Run D (e9eba89)         Run E (94e18c5)
==========================================  ======================  ======================
slice verdict                               SIGNOFF OPEN            SIGNOFF PASS
top verdict                                 SIGNOFF OPEN            SIGNOFF PASS
slice setup, hold (sign-off)                +17.5, +18.7 ps         +20.2, +17.7 ps
top setup, hold (sign-off)                  +24.8, +14.2 ps         +25.3, +7.5 ps
flat setup, SS ``func``                     +7.7 ps                 +14.8 ps
flat hold, worst corner and mode            +6.2 ps                 +7.2 ps (FF ``shift``)
flat ``clk`` at SS: insertion, skew         479.0 to 556.3, 77.2    489.3 to 561.6, 72.3
slice power, block power (TT, window)       62.32, 274.89 mW        62.45, 275.75 mW
slice IR, VDD and VSS                       0.265%, 0.765%          0.286%, 0.254%
top IR, VDD and VSS                         2.404%, 1.958%          0.989%, 0.954%
clock cells, both rails, both levels        4.466%                  1.466%
top's own worst clock cell                  3.650%                  1.359%
clock cells over 1.6%                       1,926 of 1,926          0 of 1,412
SLVT share of the final cells               1.6% slice, 2.4% top    1.8% slice, 2.7% top
==========================================  ======================  ======================

At 1.25 times the window's power the drops, scaled linearly as ``make
ir-maps`` draws them, are 0.357% and 0.318% in the slice, 1.236% and 1.192%
at the top, and 1.833% at the worst clock cell: against 0.625%, 2.375% and
2%.

The slice has 320 clock cells (448 in run D) and the top 132 (134), as in
scratch runs 4 and 5; the section on the slice's smaller clock tree below
gives the cause. The clock reports of both levels pass (slice at SS: 311.1 to 352.1 ps, 41.0 ps
of skew). The top's hold slack in sign-off fell from +14.2 to +7.5 ps; it
is positive at every corner and mode, flat as well.

DRC of the merged GDS passes at both levels. The top's markers in the rules
that stock blocks break too, which sign-off does not judge, rose from
289,917 to 593,832, almost all in two via rules that the grid's via arrays
break, now with more vias::

    rule           run D     run E
    V7.M8.AUX.2    136,366   379,808
    V6.M7.AUX.2     48,940   106,161

The layouts of run E:

.. image:: pictures/alb_slice_virus_ir.png
   :width: 250

.. image:: pictures/maracas_alb_virus_ir.png
   :width: 900

Each rail at 1.25 times the window's power (scaled, as above), red at the
level's worst point (0.357% and 0.318% in the slice, 1.236% and 1.192% at
the top), dark grey where the level has no node:

.. image:: pictures/virus_ir_alb_slice_VDD.png
   :width: 200

.. image:: pictures/virus_ir_alb_slice_VSS.png
   :width: 200

.. image:: pictures/virus_ir_maracas_alb_VDD.png
   :width: 900

.. image:: pictures/virus_ir_maracas_alb_VSS.png
   :width: 900

The top's worst points are the occupancy port buffers under the north pin
zone over the spine, where the straps stop 3 um short of the edge; the rest
of the spine reads about half of that.

Release runs
------------

On run E's build, with commit 8cf49dc checked out (``signoff/pending``
emptied and run E's figures in ``runs/signoff.csv``, no layout change),
``signoff run signoff/NAME.toml --release`` ran once for each level, the
slice first, each into a folder of its own, on 8 and 12 pinned cores::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS alb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS maracas_alb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build read every view back with CHECK VIEWS
PASS at both levels, 36 files in the manifest.

The slices' current spread over their area
------------------------------------------

Sign-off's top IR draws each slice's 62.45 mW at one node, tied by 1 mOhm
links to the middle of every M6 pin row of the slice. That node also ties
the 65 rows of each rail to each other at the middle column. To bound that
model, ``make ir-spread`` solves the routed top again with each slice cell's
current at its own place. ``scripts/slice_currents.py`` takes every cell's
power from the slice's sign-off run (``power/instances.tsv``, virus window),
maps its centre through the placement and orientation of ``u_slice0`` to
``u_slice3`` in the top's final DEF (slices 0 and 1 are mirrored), and
shares it between the M6 rows of each rail just below and just above it, by
distance, in 1.08 um columns. That is where the slice's own grid hands the
current to its pin rows, which the top's M7 straps meet every 2.7 um. An
SRAM is cut into 0.27 um points, since it draws over its whole area.
``flow/maracas_alb/ir_spread.tcl`` then turns the slices' M6 pins into plain
rows of the top's nets and places a small tap on every row in every column
(25,220 a rail), each carrying its share. The top's own cells take the power
of the top's sign-off run, and the feeds are the 400 bump points of each
rail in ``signoff/maracas_alb.power.toml``, as in sign-off.

The same script with ``IR_SLICE_CURRENT=lumped`` gives each slice its whole
power at its own pins, as sign-off does, which checks the script against
sign-off. Run in OpenROAD, as sign-off is, it reproduced sign-off's voltage
files of run E exactly: 55,018 rows of each rail, largest difference 0.0 mV.
The router's own solver, on the same script and database, read 8.05 mV
(VDD) and 7.66 mV (VSS) where sign-off reads 6.92 and 6.68 mV, so the spread
run uses OpenROAD. A third variant, ``tied``, spreads the current but keeps
each slice's pin node, to show what the tie alone does. All runs were on run
E's build, two nets side by side on 3 pinned cores:

===============================  ==========  ==========  ==========  =========
Run of the routed top            block       worst VDD   worst VSS   wall time
                                 power
===============================  ==========  ==========  ==========  =========
sign-off, run E                  275.75 mW   0.989%      0.954%      820 s
lumped, OpenROAD                 275.75 mW   0.989%      0.954%      98 s
lumped, the router's solver      275.75 mW   1.150%      1.094%      6 s
spread, tied at the slice node   275.75 mW   1.002%      0.985%      103 s
spread (``make ir-spread``)      275.75 mW   1.155%      1.149%      63 s
===============================  ==========  ==========  ==========  =========

The total current agrees in every run (25.961 mW of the top's own cells and
4 x 62.448 mW of slice cells). The top's own cells read on average 0.87 mV
(VDD) and 1.35 mV (VSS) more drop with the current spread, at most 2.6 and
2.9 mV. The worst points stay where sign-off puts them, the occupancy
buffers in the north strip over the spine (``input2324``, 6.92 to 8.09 mV).
With the tie kept, the top's cells are within 1.2 mV of sign-off. Most of
the difference is therefore the tie, which acts as a conductor of almost no
resistance down the middle of each slice, and not the place of the current.
The slice's real grid ties its rows through its M5 columns, with resistance,
and neither run models that. The spread run leaves it out and is the upper
bound. The tied run keeps an ideal tie and is close to sign-off.

Under each slice cell the spread run's drop ranges from 0.01% to 0.80%
(VDD) and 0.83% (VSS) per rail. The single node reads 0.27% to 0.54%. The
highest taps sit at the slices' inner corners next to the spine's north end.

The 20 worst slice clock cells of run E's sum, the top's drop by both rails
summed (% of 0.7 V):

==================================  ========  ===========  ========  ===========  ========
Cell                                slice     top, single  top,      sum, single  sum,
                                              node         spread    node         spread
==================================  ========  ===========  ========  ===========  ========
``u_slice0/clkbuf_memory_7``        0.423     1.043        0.980     1.466        1.403
``u_slice0/clkbuf_leaf_1__06166_``  0.400     1.043        0.986     1.443        1.386
``u_slice0/clkbuf_memory_6``        0.389     1.043        0.867     1.432        1.256
``u_slice0/clkbuf_6_7__f_clk``      0.386     1.043        1.071     1.429        1.457
``u_slice0/clkbuf_leaf_43_clk``     0.368     1.043        1.086     1.411        1.454
``u_slice0/clkbuf_leaf_44_clk``     0.358     1.043        1.050     1.401        1.408
``u_slice0/clkbuf_leaf_59_clk``     0.346     1.043        1.014     1.389        1.360
``u_slice0/clkbuf_leaf_89_clk``     0.345     1.043        1.041     1.389        1.387
``u_slice0/clkbuf_leaf_45_clk``     0.345     1.043        1.035     1.388        1.380
``u_slice0/clkbuf_leaf_91_clk``     0.342     1.043        1.043     1.386        1.385
``u_slice0/clkbuf_leaf_3__06166_``  0.332     1.043        1.071     1.375        1.402
``u_slice0/clkbuf_memory_5``        0.331     1.043        0.574     1.375        0.905
``u_slice0/clkbuf_6_12__f_clk``     0.324     1.043        1.037     1.368        1.362
``u_slice0/clkbuf_leaf_50_clk``     0.323     1.043        0.601     1.366        0.924
``u_slice0/clkbuf_leaf_88_clk``     0.323     1.043        1.070     1.366        1.393
``u_slice0/clkbuf_leaf_0__06160_``  0.319     1.043        0.753     1.362        1.072
``u_slice0/clkbuf_leaf_0_clk``      0.316     1.043        0.726     1.360        1.042
``u_slice0/clkbuf_6_8__f_clk``      0.315     1.043        0.727     1.358        1.042
``u_slice0/clkbuf_leaf_92_clk``     0.310     1.043        1.004     1.354        1.314
``u_slice0/clkbuf_leaf_65_clk``     0.306     1.043        0.839     1.349        1.145
==================================  ========  ===========  ========  ===========  ========

The spread figure under a cell is the worse of the two rows that feed it,
in its column, on each rail. Over all 1,280 slice clock cells the spread run
reads higher at 596. Slice 0's single node is the worst of the four, so its
cells gain little. Slices 1 and 2, whose nodes read 0.661% and 0.863% (both rails), gain
most at their inner edges: ``u_slice1/clkbuf_leaf_43_clk`` sums to 1.565%
(0.368% in the slice, 1.198% from the spread run, 0.661% from the single
node), against 1.6%.

``make clock-ir`` now depends on ``make ir-spread`` (through a hash of its
inputs, so that it asks the flow to rebuild nothing) and takes, at every
slice clock cell, the higher of the two top terms, and at every top clock
cell the higher of the two runs' own drops. In ``make signoff`` it still
runs after both sign-offs, whose outputs it reads. On run E's build it now
fails::

    top's own clock cells: the higher of the two runs' drops, worst VDD 0.956%, VSS 0.927%
    top's drop under a slice clock cell: the spread run's is higher at 596 of 1280, the single node's at the rest
       1.712%  clkbuf_leaf_55_clk (BUFx12f_ASAP7_75t_R): own level 1.712%, top 0.000% (single node 0.000%, spread 0.000%)
    1412 clock cells, worst 1.712% against 1.6%, 8 over; table in build/checks/clock_ir.tsv
    CLOCK IR FAIL: 8 clock cells over 1.6%

The misses are 8 of the top's own clock cells in the spine, from 1.614% to
1.712% (``clkbuf_leaf_55_clk`` at (250.668, 177.66): VDD 0.850% and VSS
0.862% spread, 0.711% and 0.648% in sign-off). No slice clock cell is over.
The cause is the slices' current near the spine, drawn at the slices' inner
edges instead of at their middle, on a grid without the ideal tie. With the
tie kept, the same cell reads 1.396%. The design was not changed for it, and
the miss stands in ``signoff/pending``.

The new inputs of the step were each seen to fail once, on copies of the
spread run's folder::

    VDD file cut after 40,000 lines   no row of 132 top clock cells, such as clk_delay_0, ...
    VSS file cut inside a line        VSS.voltage.csv:55962: unreadable row {... 'Voltage': None}
    97 tap rows taken out             VDD.voltage.csv: 25123 taps of the 25220 that taps.tsv lists
    no sites.tsv, or no folder        no site table of the spread run at .../sites.tsv
    no slice power report             (make ir-spread) sha256sum: ... No such file or directory

``scripts/slice_currents.py`` took 6 s, ``make ir-spread`` 70 s in all and
``make clock-ir`` 12 s.

Not run or not settled
----------------------

* Neither top run models the slice's own M5 columns, which tie its M6 rows
  inside the slice. The spread run leaves the tie out (upper bound), and
  sign-off's run puts an ideal one at the slice's middle. Copying the
  slice's M5 columns and V5 vias into the spread run would narrow the two.
* The spread run was made on run E's build only; ``make signoff`` has not
  been run with the changed check.
* No IR solve at 1.25 times the power; those figures are scaled.
* Glitch power, dynamic drop, current density, and the drop in the bumps
  and the package.
* The DRC markers of the two via rules above are not judged by sign-off and
  were not looked at one by one.

The slices' own grid in the spread run
--------------------------------------

``make ir-spread`` now copies each slice's grid above M4 into the top: the
M5 columns, the M6 rows and the M5 to M6 vias of both supply nets, read from
the slice's final DEF (97 columns, 130 rows and 6,305 vias a slice) and
mapped through each placement as the cells are. The rows are then tied to
each other through the slice's M5 columns with their real resistance. Each
cell's current is drawn at the vias that feed it, the nearest column of its
net on each side and on each the nearest via above and below, shared by
distance (12,480 VDD and 12,740 VSS taps for the four slices). The slice's
sign-off run holds its M6 rows at the supply, so its drop already covers the
path from those vias down to the cell, and nothing is counted twice. The
lumped control still reproduced sign-off's voltage files of run E exactly
(55,018 rows a rail, largest difference 0.0 mV).

The complete model changes little. The top's M7 straps cross every row at
2.7 um with 0.544 um of metal, so they tie the rows far better than the
0.12 um M5 columns do, and the spread run was already close to the real
grid. On run E's build::

    spread run, slices' grid copied:  Worstcase IR drop 8.03e-03 V (VDD), 7.96e-03 V (VSS)
       1.693%  clkbuf_leaf_55_clk (BUFx12f_ASAP7_75t_R): own level 1.693%, top 0.000% (single node 0.000%, spread 0.000%)
    1412 clock cells, worst 1.693% against 1.6%, 5 over; table in build/checks/clock_ir.tsv
    CLOCK IR FAIL: 5 clock cells over 1.6%

The worst slice clock cell reads 1.553% (``u_slice1/clkbuf_leaf_43_clk``,
0.368% in the slice and 1.185% from the spread run).

Each new input was seen to fail once: a missing slice DEF, a slice DEF
without its M5 wires, a V5 via rule without its cut count, a slice DEF in
other units, a grid table without slice 3's shapes, a grid row with an
unknown via, and an old site table (``clock_ir.py``). A run made with
``IR_IDEAL_LAYERS`` set is refused by ``make clock-ir``.

Where the spine's clock cells lose their drop
---------------------------------------------

With ``IR_PROBE_CELLS``, the spread run puts pins of no current on the
nearest M5 to M9 shape of each net above a cell and prints the drop there.
On run E's build, for the worst spine cell (% of 0.7 V; this first version
of the print labelled the cell with the last part of its name)::

    probe VDD clkbuf_leaf_55_clk: clk 0.843% M5 0.706% M6 0.649% M7 0.620% M8 0.637% M9 0.664%
    probe VSS clkbuf_leaf_55_clk: clk 0.850% M5 0.720% M6 0.680% M7 0.668% M8 0.667% M9 0.669%

The other seven spine cells of the earlier list read alike. Between 0.58%
and 0.72% of each rail is lost in the M8 and M9 mesh, between the bumps
25 um away and the mesh above the cell, about three quarters of the total.
The cell sits half way between a VDD bump (275, 175) and a VSS bump
(225, 175), near the die's north edge. From M7 down, up to 0.03% a rail is
lost on M6, up to 0.06% between M6 and M5, and 0.13% to 0.14% on the M5
column, the via stack and the M1 and M2 rails to the cell. Scratch runs with layers made almost ideal
(``IR_IDEAL_LAYERS``) agree that the mesh holds most of it. They cannot be
read as shares, since an ideal layer also spreads current sideways.

The mesh is already filled with the widest straps that the kit allows, and
the bumps are fixed by the package, so the fix is taken in the spine's lower
mesh. Its M6 rows were on 5.4 um, twice the slices' pitch. Commit ab68c7e
puts them on 2.7 um. The change was judged in a scratch rebuild of the top
from its power grid stage in this clone's build (the slice and its views
unchanged), with 4 threads on four pinned cores. The stage files of the
slice and of the top's synthesis were held as they were. The top's floorplan
stage ran again on the same inputs, since its stamp holds the thread count:

===============================================  ===================  ===================
Figure                                           run E                scratch rebuild,
                                                                      spine M6 at 2.7 um
===============================================  ===================  ===================
router markers, wiring faults (final stage)      0, 0                 0, 0
setup, hold at the final stage                                        +15.9, +8.3 ps
top IR in sign-off, VDD and VSS                  0.989%, 0.954%       0.925%, 0.883%
block power (sign-off)                           275.75 mW            275.78 mW
spread run, worst VDD and VSS                    1.15%, 1.14%         1.09%, 1.06%
worst clock cell, both rails, both levels        1.693%               1.592%
top clock cells over 1.6%, over 1.5%             5, 17                0, 3
worst slice clock cell                           1.553%               1.538%
===============================================  ===================  ===================

The run E column gives the complete model on run E's build. The top's IR is
from ``signoff run signoff/maracas_alb.toml --only power,ir -j 4`` into a
folder of its own (PASS, 578 s for IR), which took the slice's power from
run E's slice sign-off. ``make check-route`` passed at both levels. Sign-off
of the rebuilt top reads::

    maracas_alb  drop/VDD 0.92529 % (at most 1.9), 6.48 mV at input2369 (249.561, 185.49)
    maracas_alb  drop/VSS 0.88257 % (at most 1.9), 6.18 mV at input2356 (249.183, 185.22)
    1414 clock cells, worst 1.592% against 1.6%, 0 over; table in build/checks/clock_ir.tsv
    CLOCK IR PASS

The rebuild made a new clock tree, so cell names and places differ from
run E. Its worst cell, ``clkbuf_leaf_67_clk`` at (248.778, 163.08), reads::

    probe VDD clkbuf_leaf_67_clk: cell 0.789% M5 0.657% M6 0.630% M7 0.628% M8 0.621% M9 0.623%
    probe VSS clkbuf_leaf_67_clk: cell 0.805% M5 0.673% M6 0.649% M7 0.632% M8 0.634% M9 0.651%

From M7 down it loses 0.16% and 0.17% a rail, against 0.22% and 0.18% at
run E's worst cell, and the mesh above it is about the same. The gain
therefore comes from the spine's lower mesh, in part, and in part from the
new tree's places, which this run does not tell apart.

The spine's M5 columns on 1.08 um
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A margin of 0.008% would not survive a new placement, so the next part of
the path, from M5 to the cell (0.13% a rail), was taken as well: the
spine's M5 columns moved from 2.16 to 1.08 um, which halves the length of
M1 and M2 rail between a spine cell and its nearest via stack. A second
scratch rebuild of the top from its grid stage, on the same slice, with
``PNR_THREADS=4`` and ``ROUTE_THREADS=8`` on four cores:

=========================================  ==================  ==================
Figure                                     M6 on 2.7 um        and M5 on 1.08 um
=========================================  ==================  ==================
final stage, setup / hold                  +15.9 / +8.3 ps     +10.3 / +13.7 ps
router markers (final stage)               0                   0
sign-off power                             275.78 mW           276.55 mW
sign-off IR, worst rail                    0.925%              0.799%
clock cells, worst sum                     1.592%              1.547%
top's own clock cells, worst sum           1.592%              1.468%
=========================================  ==================  ==================

The worst cell is now a slice cell next to the spine,
``u_slice1/clkbuf_leaf_43_clk`` (0.368% in the slice, 1.179% from the
spread run, 0.662% from the single node), and the top's own worst is
``clkbuf_leaf_53_clk`` at 1.468%::

    1433 clock cells, worst 1.547% against 1.6%, 0 over; table in build/checks/clock_ir.tsv
    CLOCK IR PASS

The global route of this top used 11% of M5 over the whole die, and the
spine's tightest area stood at 116% of what detailed routing can fill,
which routed with no marker. The M5 pitch is committed with the M6 pitch,
and the release's ``make signoff`` builds both.

Not run or not settled
~~~~~~~~~~~~~~~~~~~~~~

* The margin is 0.053% of the supply, at the slices' clock cells next to
  the spine, where the mesh between the bumps holds most of the top's part
  of the drop.
* The clock root buffer (``clk_root``, in the north strip, where the core
  grid's M5 stands on 5.4 um) loses 0.28% of VDD between M5 and the cell,
  twice as much as the spine's cells. It sums to 1.265%, so it does not
  bind yet.
* Only power and IR of sign-off were run on the rebuilt top, and no
  ``make signoff``. Timing is the flow's own final report, not sign-off's.
  DRC, LVS and the flat timing were not run, and the GDS was not merged.
* The clock-cell row in ``signoff/pending`` stays until a ``make signoff``
  on a clean clone confirms the pass.

The slice's smaller clock tree
------------------------------

The slice had 448 clock cells in run D and 320 in run E. Between the two
commits only the power grid changed, so the tree step read the same netlist,
constraints and ``cts.tcl``, and a different ``place.odb``. To compare the
trees, the slice was rebuilt from a clone of e9eba89 through its clock-tree
stage (``make cts-alb_slice``, 3 threads on three pinned cores, a build
folder of its own). Synthesis gave the same 26,567 cells as run E, and the
rebuilt tree has the 448 clock cells of run D. Run E's tree is that of its
own build. ``scripts/clock_tree_report.py`` counts both trees from the
stage's DEF::

    run D: clock cells 448: buffers 143 in the root tree, 239 behind gates, 8 at memories; gates 58
    run D: leaf buffers 255, 4528 registers: 17.8 a leaf on average, at most 39; half-perimeter of a leaf's registers 16.7 um on average
    run D: leaf buffers by cell: BUFx12f_ASAP7_75t_R 120, BUFx4f_ASAP7_75t_R 77, BUFx6f_ASAP7_75t_R 57, BUFx8_ASAP7_75t_R 1
    run D: gates by buffers above them: 3: 5, 4: 7, 5: 11, 6: 31, 7: 4
    run E: clock cells 320: buffers 139 in the root tree, 115 behind gates, 8 at memories; gates 58
    run E: leaf buffers 163, 4480 registers: 27.5 a leaf on average, at most 58; half-perimeter of a leaf's registers 23.8 um on average
    run E: leaf buffers by cell: BUFx12f_ASAP7_75t_R 119, BUFx4f_ASAP7_75t_R 14, BUFx6f_ASAP7_75t_R 30
    run E: gates by buffers above them: 3: 1, 4: 1, 5: 6, 6: 35, 7: 15

The tree step's own log gives the same buffer counts less the eight memory
buffers, which the flow adds after it. It counts leaves in its own way (293
and 200, against 255 and 163 buffers that drive registers)::

    run D: [INFO CTS-0018]     Created 382 clock buffers.
    run D: [INFO CTS-0100]  Leaf buffers 293
    run D: [INFO CTS-0102]  Path depth 6 - 8
    run E: [INFO CTS-0018]     Created 254 clock buffers.
    run E: [INFO CTS-0100]  Leaf buffers 200
    run E: [INFO CTS-0102]  Path depth 7 - 8

Almost the whole fall lies behind the 58 clock gates. The root tree went
from 143 buffers to 139, and the trees behind the gates from 239 to 115. In run E the
builder hung the gates lower in the root tree (15 gates seven buffers below
the port against 4, and 8 at three to five buffers against 23), and then
drove most gates' registers from one level of large leaves. In run D a gate
higher up fed a root, a branch and a leaf level of small buffers. Pipe 1's P6
gate shows it: 184 registers over 27.9 x 135.3 um behind 21 buffers in run D
(16 leaves of BUFx4f and BUFx6f with 6 to 14 registers each), and over
26.7 x 114.5 um behind 5 leaves of BUFx12f with 28 to 43 registers in run E.
Every register sits 7 or 8 cells below the clock port in run E, and 6 to 8
in run D.

The placement that the tree saw changed far less than the tree. Both
placements have the same 1,282 rows, at 64.4% (run D) and 64.3% (run E)
utilization. The edge rows, now blocked where their rail has no via stack,
held 64 (south) and 69 (north) cells in run D and 38 and 36 in run E, and
the 2.16 um bands at the two edges held 188 and 228 flops in run D and 179
and 209 in run E, of 5,357. Behind 50 of the 58 gates the registers' half-
perimeter differs by less than a fifth between the runs, and the other eight
gates drive 16 to 32 registers each. The count therefore fell because the
builder chose another shape for the gated trees on a slightly different
placement, not because of anything that the new grid forces. It may move
back with the next placement change.

=========================================  ==============  ==============
Figure (slice)                             Run D           Run E
=========================================  ==============  ==============
clock cells (buffers and gates)            448             320
buffers in the root tree, behind gates     143, 239        139, 115
leaf buffers, registers a leaf (mean)      255, 17.8       163, 27.5
tree wire at the tree step                 13,190 um       11,945 um
builder's latency and skew, tree step      328.0 to        329.3 to
                                           339.0, 11.0 ps  349.1, 19.7 ps
latency at SS after repair, tree step      287.2 to        291.2 to
                                           385.3, 98.2 ps  385.0, 93.8 ps
hold buffers added at the tree step        3,031           3,495
flat ``clk`` at SS, routed                 479.0 to        489.3 to
                                           556.3, 77.2 ps  561.6, 72.3 ps
worst slice clock cell, own level          0.464%          0.423%
=========================================  ==============  ==============

The tree-step rows come from the rebuilt run D and from run E's build
(``cts.log`` and ``cts.clock.rpt``, whose latest pin is a flow-table
memory's clock in both runs). The last two rows come from the runs' records
above. Insertion and skew hardly moved. The builder's own skew rose from
11.0 to 19.7 ps, against its 30 ps bound, and repair added 464 more hold
buffers at the tree step. The routed slice's own figures cannot be set side
by side: run D's layout (the same as run C's) gave 307.6 ps and 23.6 ps in
sign-off, and run E's record gives only the project's clock report (311.1 to
352.1 ps, 41.0 ps at SS), which measures to every sink from the slice's pin.
At the clock cells the slice's own share fell from 0.464% to 0.423%, but the
tree and the slice's grid changed together, so the drop cannot be split
between them. The sum over both levels fell mostly at the top (4.002% to
1.043% at the slice pins).

Not tested: the tree on run D's placement with the new grid, or on run E's
placement with the old one, which would tell the placement apart from the
grid's shapes that the builder sees, and other placement seeds. Run D's
slice was not routed again, so its tree after routing is known only from
run D's records.

The via rules V7.M8.AUX.2 and V6.M7.AUX.2
------------------------------------------

These are the two rules with most of the top's DRC markers in run E. The
kit's KLayout DRC deck (the ASAP7 platform's deck in OpenROAD-flow-scripts,
sections V6 and V7) states both as one condition on a cut: its two sides
across the wire above must lie exactly on that wire's edges, so that the
cut is as wide as the wire (M7 above V6, M8 above V7). Every cut that is
narrower than its wire, or set in from its edges, is a marker. The rule is
written for vias on wires as wide as the cut.

A grid of wide straps breaks it in any block. A strap is wider than one
cut, so the grid generator joins two straps with an array of minimum cuts
(32 nm) inside the strap, and none of them reaches both edges. Each cut of every
array is a marker. The top's M7 straps are 0.544 um wide and its M8 straps
2 um, so every V6 and V7 of the grid is flagged. Run E placed more of these
arrays (M7 every 2.7 um and the filled M8), and the markers rose with the
cut count. Sign-off does not judge these rules, which stock blocks break
too, and the markers were not looked at one by one, so it was not checked
whether any signal via is among them.
