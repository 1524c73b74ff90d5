MARACAS-ALB integration notes
=============================

MARACAS-ALB is delivered as one hard macro, ``maracas_alb``, which holds four
copies of the hardened slice ``alb_slice`` and the shared top logic. You place
and connect only ``maracas_alb``. The slice's views come with it so that you
can time the block flat, but the slices are already placed, routed and merged
into the top's GDS. This note tells you what you need to place the block,
connect its pins and power, close timing at its ports and bring it out of
reset. The ports and registers themselves are specified in *MARACAS-ALB
interface*.

This note describes release 1.3 as built by run N of *Release 1.3: M7 twins
over the slices for the clock-cell IR sum*
(``runs/2026-12-27-clock-ir-twins.rst``), ``make signoff`` on a clean clone
of commit 964b94e, which ended SIGNOFF PASS at the slice and at the top,
with power taken over the power virus's sustained window. One target is
missed: the slice's starting utilization (see Open items). Figures below
name the run that measured them. The power virus and its IR maps are
recorded in *Power virus over its sustained window*.

Hand-off files
--------------

``make handoff`` builds both levels to their final routed databases, writes
their views and collects them in ``build/handoff``, one folder a level:

==============================  ===================================================
File                            Contents
==============================  ===================================================
``LEVEL.gds``                   layout; the top's has the four slices merged in
``LEVEL.lef``                   abstract: outline, pins, blockages
``LEVEL_CORNER.lib``            timing model of mode ``func`` at ``slow``,
                                ``typical`` and ``fast``
``LEVEL_shift_CORNER.lib``      timing model of mode ``shift`` at each corner
``LEVEL.v``                     final netlist; the top's instantiates ``alb_slice``
``LEVEL_CORNER.spef``           extracted parasitics at each corner
``LEVEL_func.sdc``,             constraints of each mode, stand-alone (below)
``LEVEL_shift.sdc``
``LEVEL_CORNER.latency``        mean clock arrival at the level's own registers, ps
``check_LEVEL.txt``             the read-back check of the views (below)
``MANIFEST``                    every file with its SHA-256 and size
==============================  ===================================================

The corners are the kit's: ``slow`` is SS at 0.63 V and 100 C, ``typical``
TT at 0.70 V and 25 C, and ``fast`` FF at 0.77 V and 0 C. The kit has one set
of extraction rules, so the three SPEF files differ only in the corner that
wrote them. ``make handoff`` on run N's build (commit 964b94e) read every
view back with CHECK VIEWS PASS at both levels, and the manifest lists 36
files (678.7 MB).

Before the manifest is written, ``scripts/check_views.py`` reads every view
back and stops the target on a mismatch. KLayout reads the LEF and the GDS,
whose outline, pin names and pin places must match the level's DEF, and whose
slices must lie at their DEF places. The timing tool reads each Liberty view.
Its pins must match the netlist's ports in name and direction, and every
output and every input but the clocks must have an arc to or from a clock.
The exceptions are inputs that no cell reads (the header's reserved bits and
``ahb_htrans[0]``, 201 at the top and 50 in the slice) and ports held by case
analysis in that mode (``scan_en`` in both). Each model's supply voltage must
be its corner's, and the median clock-to-output must fall from slow to
typical to fast, which catches a model that took another corner's timing.
The check was seen to fail on a LEF with one pin removed, on a Liberty view
with one output made an input, and on a slow view given as the fast one. On
run N's build it passed at both levels, with a median clock-to-output of
683.7, 482.4 and 367.5 ps at the top's slow, typical and fast corners
(572.6, 400.1 and 302.8 ps in the slice).

Constraints
~~~~~~~~~~~

The hand-off SDCs stand alone. They source no file and call no procedure, so
you can read them in any SDC timer with the level's netlist and views. Each
is written by the timer from the project's constraints of its mode, read on
the final database at the slow corner after the clock tree, so every clock,
exception, case analysis, derate, driving cell and load is as in the
project's constraints. Every port delay is resolved to the form
``-clock clk -reference_pin REG/CLK``, where ``REG`` is the register nearest
the mean clock arrival of its clock, so the budget counts from that
register's arrival in your own timing. The file also sets
``set_propagated_clock`` on both clocks, as the sign-off sessions do.

In ``shift`` the clock gates' test enable is held at 1, and OpenSTA then
passes no clock through them. A reference pin behind a gate would leave the
port delays without effect there, so in ``shift`` such a pin is moved to an
ungated register of the same clock, and the comment at the top of the file
names both. The two pins differ in arrival, and in the clock path that each
shares with the registers that launch to the outputs. On an output, your
timer gives back the early and late difference of that shared path
(reconvergence pessimism), so the new pin alone would change every output's
slack. The delays that refer to the new pin therefore carry offsets that
restore the project's figures at the slow corner. Every delay carries the
arrival difference of the two pins, and every output delay also the
difference in shared-path pessimism of its own launching registers. The
register is the one whose largest offset is least. The ``func`` files keep
the registers that the project's constraints pick.

The pins and offsets of run N's hand-off are:

=====================  ======================================  =====================================
Item                   ``alb_slice``                           ``maracas_alb``
=====================  ======================================  =====================================
project's pin          ``g_pipe[1].u_pipe.p3_stored_time[2]``  ``u_ahb.ahb_hrdata[27]``
pin in the hand-off    ``g_pipe[1].levels[150]``               ``u_ahb.u_core_state_sync``
                                                               ``.first_stage[1]``
arrival offset, early  -0.798 and -2.433 ps                    0.413 and 1.503 ps
and late
shared-path offset on  up to 6.906 ps                          0 ps
outputs
=====================  ======================================  =====================================

An input delay takes the late offset on ``-max`` and the early one on
``-min``. An output delay takes the early offset less the shared-path
offset on ``-max``, and the late offset plus the shared-path offset on
``-min``, each with the opposite sign. The offsets are fixed at the slow corner, so
at the fast corner, and in a session without on-chip-variation analysis,
which removes no shared-path pessimism (the OpenSTA session of
``check_views.py`` runs so), a moved pin's outputs read a few picoseconds
tighter than with the project's constraints. The run record *Stand-alone
hand-off constraints* measured up to 15.1 ps on an earlier build, whose
offsets were larger; those of run N were not timed at the fast corner.

``check_views.py`` reads each SDC alone in OpenSTA with only the hand-off
netlist, the kit's slow Liberty, the SRAM views, the slice's hand-off view
at the top and the hand-off SPEF. It fails on a ``source`` or ``proc`` in
the file, on any command that the file defines or that the timer lacks, on
a warning or error while reading (a constraint that matches nothing gives
one), and on any finding of ``check_setup`` in ``func``. In ``shift`` the
unconstrained endpoints behind the gates are counted and allowed, because
the project's own constraints leave the same ones in OpenSTA (5,459 in the
slice, measured on the build of 4b6e281). It also compares the worst setup
and hold endpoints of all paths, of paths from inputs and of paths to
outputs between two layout sessions, one with the project's constraints and
one with the written file. In ``func`` they must agree to 0.01 ps. In
``shift`` a moved pin's offsets are written to 0.001 ps, so 0.02 ps is
allowed, plus any difference that the writer records it could not carry
(outputs whose launching registers share the clock path differently), and
never more than 10 ps.
The checks and the figures of the last run are in the run record
*Stand-alone hand-off constraints*.

On run N's build both levels' ``func`` and ``shift`` files agreed with the
project's constraints on every worst endpoint within 0.00 ps.


Outline and placement
---------------------

========================  ====================  ============  ==========================
Level                     Outline (um)          Aspect        Run
========================  ====================  ============  ==========================
``alb_slice``             104.112 x 174.96      0.60          run N, commit 964b94e
``maracas_alb``           483.732 x 191.16      2.53 to 1     run N, commit 964b94e
========================  ====================  ============  ==========================

Place the block unrotated (R0). The four slices stand in a row along the
south edge, 4.32 um above it, with ``u_slice0`` at the west end. Slices 0 and
1 are mirrored, so that every slice's own west edge faces the top's spine,
which stands between slices 1 and 2 (x = 227.304 to 266.112 um). Headers
enter and decisions leave on the south edge, and occupancy enters on the
north edge over the spine. The register port, both resets, ``hclk``,
``scan_en`` and the ``hclk`` chain are at the north end of the west edge, and
the three top chains on ``clk`` at its south end. The slices' sample pins
(``smp_valid``, ``smp_group``) are on the slices' own south edge, inside the
block.

The abstract blocks every routing layer of the top, M1 to M9 with their vias,
over the whole outline, with openings only at the signal pins. Route nothing
across the block.

Pin map
~~~~~~~

The tables below are generated from the LEF views by
``scripts/handoff_pins.py --lef alb_slice=... --lef maracas_alb=...
--update doc/integration.rst``, here from the views of run N (commit
964b94e). Run it again on every new hand-off. Runs of one bus are listed in
their order along each edge, from west to east on the south and north edges
and from south to north on the west and east edges. Slices 0 and 1 are
mirrored, so the south edge carries pipes 1, 0, 3, 2, 4, 5, 6, 7 from west to
east, each pipe's header and decision pins together. The ``occ_data`` pins
alternate between M5 (293 pins) and M7 (219 pins), and each layer carries its
bits in rising order from west to east, which the generator reports as mixed
order for the bits west of ``clk``. The slice's own map is given for flat
timing and for reading its GDS. Its ``cong_in`` and ``cong_out`` pins face
the neighbouring slice or the spine inside the block.

.. generated by scripts/handoff_pins.py, begin

``alb_slice``: 104.112 x 174.960 um, 1357 signal pins, generated from ``alb_slice.lef``.

=====  ================  ======  ======  =========  =======
Edge   Pins, in order    Dir     Layers  From (um)  To (um)
=====  ================  ======  ======  =========  =======
south  smp_valid[0]      output  M5      11.340     11.340
south  smp_group[0:8]    output  M5      11.484     12.636
south  smp_valid[1]      output  M5      12.780     12.780
south  smp_group[9:17]   output  M5      12.924     14.076
south  hdr_valid[0]      input   M5      14.220     14.220
south  hdr_ready[0]      output  M5      14.364     14.364
south  hdr_data[0:95]    input   M5      14.508     28.188
south  dec_valid[0]      output  M5      28.332     28.332
south  dec_err[0]        output  M5      28.476     28.476
south  dec_port[0:5]     output  M5      28.620     29.340
south  dec_group[0:8]    output  M5      29.484     30.636
south  scan_en           input   M5      49.932     49.932
south  scan_in[0:3]      input   M5      50.412     51.852
south  scan_out[0:3]     output  M5      52.332     53.772
south  hdr_valid[1]      input   M5      76.332     76.332
south  hdr_ready[1]      output  M5      76.476     76.476
south  hdr_data[96:191]  input   M5      76.620     90.300
south  dec_valid[1]      output  M5      90.444     90.444
south  dec_err[1]        output  M5      90.588     90.588
south  dec_port[6:11]    output  M5      90.732     91.452
south  dec_group[9:17]   output  M5      91.596     92.748
north  rst_n             input   M5      34.092     34.092
north  cfg_valid         input   M5      34.476     34.476
north  cfg_write         input   M5      34.860     34.860
north  cfg_bcast         input   M5      35.244     35.244
north  cfg_addr[0:4]     input   M5      35.628     37.164
north  cfg_wdata[0:31]   input   M5      37.548     49.452
north  clk               input   M5      51.852     51.852
north  cfg_rdata[0:31]   output  M5      53.820     65.724
west   cong_in[0:511]    input   M4      70.716     168.828
east   cong_out[0:511]   output  M4      70.716     168.828
=====  ================  ======  ======  =========  =======

Positions are the pin centres along the edge, from the west end of the south and north edges and from the south end of the west and east edges.

==========  ======  ===========  ======
Supply pin  Use     Layers       Shapes
==========  ======  ===========  ======
VDD         power   M1 M2 M6     983
VSS         ground  M1 M2 M5 M6  991
==========  ======  ===========  ======

The abstract blocks M1, M2, M3, M4, M5, M6, V1, V2, V3, V4, V5 over the whole outline, with openings only at the signal pins.

``maracas_alb``: 483.732 x 191.160 um, 1567 signal pins, generated from ``maracas_alb.lef``.

=====  ===============================================  ======  ======  =========  =======
Edge   Pins, in order                                   Dir     Layers  From (um)  To (um)
=====  ===============================================  ======  ======  =========  =======
south  dec_group[17:9]                                  output  M5      20.700     21.852
south  dec_port[11:6]                                   output  M5      21.996     22.716
south  dec_err[1]                                       output  M5      22.860     22.860
south  dec_valid[1]                                     output  M5      23.004     23.004
south  hdr_data[191:96]                                 input   M5      23.148     36.828
south  hdr_ready[1]                                     output  M5      36.972     36.972
south  hdr_valid[1]                                     input   M5      37.116     37.116
south  scan_out[3:0]                                    output  M5      59.676     61.116
south  scan_in[3:0]                                     input   M5      61.596     63.036
south  dec_group[8:0]                                   output  M5      82.812     83.964
south  dec_port[5:0]                                    output  M5      84.108     84.828
south  dec_err[0]                                       output  M5      84.972     84.972
south  dec_valid[0]                                     output  M5      85.116     85.116
south  hdr_data[95:0]                                   input   M5      85.260     98.940
south  hdr_ready[0]                                     output  M5      99.084     99.084
south  hdr_valid[0]                                     input   M5      99.228     99.228
south  dec_group[35:27]                                 output  M5      134.556    135.708
south  dec_port[23:18]                                  output  M5      135.852    136.572
south  dec_err[3]                                       output  M5      136.716    136.716
south  dec_valid[3]                                     output  M5      136.860    136.860
south  hdr_data[383:288]                                input   M5      137.004    150.684
south  hdr_ready[3]                                     output  M5      150.828    150.828
south  hdr_valid[3]                                     input   M5      150.972    150.972
south  scan_out[7:4]                                    output  M5      173.532    174.972
south  scan_in[7:4]                                     input   M5      175.452    176.892
south  dec_group[26:18]                                 output  M5      196.668    197.820
south  dec_port[17:12]                                  output  M5      197.964    198.684
south  dec_err[2]                                       output  M5      198.828    198.828
south  dec_valid[2]                                     output  M5      198.972    198.972
south  hdr_data[287:192]                                input   M5      199.116    212.796
south  hdr_ready[2]                                     output  M5      212.940    212.940
south  hdr_valid[2]                                     input   M5      213.084    213.084
south  hdr_valid[4]                                     input   M5      280.332    280.332
south  hdr_ready[4]                                     output  M5      280.476    280.476
south  hdr_data[384:479]                                input   M5      280.620    294.300
south  dec_valid[4]                                     output  M5      294.444    294.444
south  dec_err[4]                                       output  M5      294.588    294.588
south  dec_port[24:29]                                  output  M5      294.732    295.452
south  dec_group[36:44]                                 output  M5      295.596    296.748
south  scan_in[8:11]                                    input   M5      316.524    317.964
south  scan_out[8:11]                                   output  M5      318.444    319.884
south  hdr_valid[5]                                     input   M5      342.444    342.444
south  hdr_ready[5]                                     output  M5      342.588    342.588
south  hdr_data[480:575]                                input   M5      342.732    356.412
south  dec_valid[5]                                     output  M5      356.556    356.556
south  dec_err[5]                                       output  M5      356.700    356.700
south  dec_port[30:35]                                  output  M5      356.844    357.564
south  dec_group[45:53]                                 output  M5      357.708    358.860
south  hdr_valid[6]                                     input   M5      393.804    393.804
south  hdr_ready[6]                                     output  M5      393.948    393.948
south  hdr_data[576:671]                                input   M5      394.092    407.772
south  dec_valid[6]                                     output  M5      407.916    407.916
south  dec_err[6]                                       output  M5      408.060    408.060
south  dec_port[36:41]                                  output  M5      408.204    408.924
south  dec_group[54:62]                                 output  M5      409.068    410.220
south  scan_in[12:15]                                   input   M5      429.996    431.436
south  scan_out[12:15]                                  output  M5      431.916    433.356
south  hdr_valid[7]                                     input   M5      455.916    455.916
south  hdr_ready[7]                                     output  M5      456.060    456.060
south  hdr_data[672:767]                                input   M5      456.204    469.884
south  dec_valid[7]                                     output  M5      470.028    470.028
south  dec_err[7]                                       output  M5      470.172    470.172
south  dec_port[42:47]                                  output  M5      470.316    471.036
south  dec_group[63:71]                                 output  M5      471.180    472.332
north  occ_data, 255 bits of [256:0] in rising order    input   M5 M7   232.188    246.108
north  clk                                              input   M5      246.732    246.732
north  occ_data, 257 bits of [511:254] in rising order  input   M5 M7   247.184    261.228
west   scan_in[16:18]                                   input   M4      1.020      1.404
west   scan_out[16:18]                                  output  M4      1.596      1.980
west   scan_out[19]                                     output  M4      181.020    181.020
west   scan_in[19]                                      input   M4      181.116    181.116
west   scan_en                                          input   M4      181.212    181.212
west   rst_n                                            input   M4      181.308    181.308
west   ahb_hresetn                                      input   M4      181.404    181.404
west   hclk                                             input   M4      181.500    181.500
west   ahb_hrdata[31:0]                                 output  M4      181.596    184.572
west   ahb_hresp                                        output  M4      184.668    184.668
west   ahb_hreadyout                                    output  M4      184.764    184.764
west   ahb_hwdata[31:0]                                 input   M4      184.860    187.836
west   ahb_haddr[15:0]                                  input   M4      187.932    189.372
west   ahb_hsize[2:0]                                   input   M4      189.468    189.660
west   ahb_htrans[1:0]                                  input   M4      189.756    189.852
west   ahb_hready                                       input   M4      189.948    189.948
west   ahb_hwrite                                       input   M4      190.044    190.044
west   ahb_hsel                                         input   M4      190.140    190.140
=====  ===============================================  ======  ======  =========  =======

Positions are the pin centres along the edge, from the west end of the south and north edges and from the south end of the west and east edges.

==========  ======  ===========  ======
Supply pin  Use     Layers       Shapes
==========  ======  ===========  ======
VDD         power   M1 M2 M6 M8  171
VSS         ground  M1 M2 M6 M8  179
==========  ======  ===========  ======

The abstract blocks M1, M2, M3, M4, M5, M6, M7, M8, M9, V1, V2, V3, V4, V5, V6, V7, V8 over the whole outline, with openings only at the signal pins.

.. generated by scripts/handoff_pins.py, end

Power
-----

The block has one supply, VDD and VSS, at 0.7 V typical. The top builds M7
straps of each rail every 2.7 um, with a second one of each rail beside it
over the slices, and joins the slices' M6 power pins, which run every
2.7 um. M8 and M9 carry power only. The grid was
designed and analysed for bumps on a 50 um array with centres at
(25 + 50i, 25 + 50j) um from the block's lower-left corner, VDD where i + j
is even. On this outline that is 40 bumps, ten columns at x = 25 to 475 um
and four rows at y = 25 to 175 um, 20 on each rail, and every 16 um pad lies
on the die. M9 (vertical) and M8 (horizontal) are filled with 2 um straps in
VDD and VSS pairs every 6.25 um, 1.12 um apart, with a pair centred on every
bump column and every bump row: the VDD strap 1.56 um west (M9) or south
(M8) of the centre line and the VSS strap 1.56 um east or north. Each pad
covers two M9 straps of its own rail, at 1.56 and 4.69 um from the pad's
centre, and must be joined to both; the analysis feeds each rail at points
every 1.6 um along those two straps under each pad. Your bump array must
land on that pattern. The block's LEF shows its supply pins on M1, M2, M6
and M8, while the M9 straps under the pads are covered by the M9 blockage,
so take the strap positions from the GDS.

Static IR drop is limited to 3% at 1.25 times the power virus, which is
2.4% at the virus's power, and to 2% at every clock buffer and gate, which is
1.6% at the virus's power. The block shares the drop between its levels as
below. The analysis takes the bump points on M9 as ideal sources, so the drop
in the bumps and the package is not in these figures:

==================================  ======  ===================  ============================
Share at the virus's power          Limit   Measured             Run
==================================  ======  ===================  ============================
inside a slice                      0.5%    VDD 0.29%,           run N, slice sign-off
                                            VSS 0.322%
bumps to the slice pins and the     1.9%    VDD 0.660%,          run N, top sign-off
top's cells                                 VSS 0.637%
clock buffers and gates, both       1.6%    1.509%, none of      ``make clock-ir`` in run N
levels and both rails summed                2,494 over
==================================  ======  ===================  ============================

The worst clock cell is ``clkbuf_leaf_106_clk`` of slice 0 (0.439% inside
the slice and 1.070% from the top at the slice, both rails), a leaf buffer
of the congestion level registers at the slice's own north-west corner. The
clock-cell figure takes the top's drop from a run that feeds each slice
cell's current into the slice's M5 and M6 grid at the cell's place. The
top's sign-off figures carry each slice as its abstract with the slice's
own power, fed into the slice's M6 rows at its middle column. All are
estimates.

Power in the virus's sustained window is 64.40 mW a slice and 283.86 mW
for the block at TT (run N). Sign-off counts the activity over the 4,000
cycles of the window alone, whose start and end the bench prints as figures,
and leaves out the initialization wait before it. The SRAMs count at the
specification's 3.0 mW (256x128), 1.8 mW (128x64 two-port) and 1.6 mW
(256x64) of internal power on typical-only views, so the block's power and
drop are estimates.

Clocks
------

``clk`` enters on the north edge at the centre of the spine (x = 247.260 um)
and ``hclk`` on the west edge (y = 181.500 um). Insertion delay runs from the
block pin to every register and SRAM clock pin, flat through both levels
(``make check-clock-maracas_alb`` in run N, 32,857 ``clk`` and 110 ``hclk``
sinks, the same in both modes):

=========  ===========================  ==========  =====================  ==========
Corner     ``clk`` insertion (ps)       Skew (ps)   ``hclk`` (ps)          Skew (ps)
=========  ===========================  ==========  =====================  ==========
slow       474.0 to 550.0               76.0        104.8 to 110.7         5.9
typical    339.5 to 390.6               51.1        72.3 to 77.7           5.4
fast       261.3 to 301.2               39.9        53.5 to 59.4           5.9
=========  ===========================  ==========  =====================  ==========

The limits are 650 ps of insertion and 120 ps of skew. Inside the slice, from
its own ``clk`` pin, insertion is 299.0 to 345.2 ps at slow, 216.4 to 245.8 ps
at typical and 167.2 to 190.2 ps at fast (``make check-clock-alb_slice`` in
run N).
The Liberty models carry the insertion in their clock-to-output and setup
and hold values, so balance your tree to the block's ``clk`` pin and not to
its registers.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's own
registers, so it assumes that the registers outside the block are clocked at
that time too. The project's constraints get the arrival from the sign-off
command's SDC helper (``at_mean_arrival``). The hand-off SDCs carry it as
``-reference_pin`` on one register clock pin instead (see Constraints above).
In run N's sign-off of the top that mean was 507.2, 353.9 and 266.4 ps for
``clk`` and 101.2, 70.6 and 53.4 ps for ``hclk`` at slow, typical and fast,
and every port register of ``clk`` lay within 5.1 ps of it. The
``.latency`` files of run N hold a mean taken in the views' own session,
over every register of the level: 457.89, 322.16 and 244.17 ps at the top,
which also averages in the ``hclk`` registers, and 288.26, 208.40 and
163.10 ps inside the slice. Every input is driven by ``BUFx2_ASAP7_75t_R``
and every output loaded with 10 fF in the constraints.

=====================================  ============  =========  ================
Ports                                  Mode          Clock      Budget outside
=====================================  ============  =========  ================
``hdr_valid``, ``hdr_data``            func          ``clk``    405 ps in
``hdr_ready``                          func          ``clk``    450 ps out
``dec_valid``, ``dec_port``,           func          ``clk``    450 ps out
``dec_group``, ``dec_err``
``occ_data``                           func          ``clk``    495 ps in
``ahb_*``, ``ahb_hresetn`` included    func          ``hclk``   1.0 ns each way
``rst_n``                              func          ``clk``    one period at
                                                                most, no hold
``scan_out``                           func          ``clk``    450 ps out
every port                             shift         10 ns      4.0 ns each way
=====================================  ============  =========  ================

The clocks run at 900.9 ps (``clk``) and 2.5 ns (``hclk``) in ``func``, and
both at 10 ns in ``shift``. The constraints carry 27 ps of setup and 8 ps of
hold uncertainty and a 5% derate (10% on the SRAMs). The two clocks are
asynchronous and the only crossings are inside the block.

In run N the top met every budget with +12.9 ps of setup at slow and
+8.8 ps of hold at fast, timing the slices by their Liberty views, so
those figures are estimates. Flat timing of both netlists with each slice
copy's parasitics (``make flat-timing``) read +12.8 ps of setup at slow in ``func``, +13.1 ps of
hold at fast in ``func``, and +9.1 ps of hold at fast in ``shift``, the
least of every corner and mode.
Paths through an SRAM rest on its typical-only view at every corner and are
estimates.

The Liberty models were written from the routed databases by
``write_timing_model``, each corner and each mode in a session that loaded
that corner's cells alone, on the level's extracted parasitics, and from the
mode's constraints without ``set_driving_cell``, so that no arc counts the
clock pin's driver. They leave out:

* path exceptions with ``-through`` or ``-to``, which the writer drops with
  a warning, so such paths are modelled tighter than the block times them;
* the SRAMs' own corners: the kit has typical views only, so every arc
  through an SRAM is an estimate at every corner;
* ``scan_en``, which both modes hold by case analysis and which has no arcs;
  treat it as static during shift and during functional operation;
* the unread inputs, with no arcs.

Reset and initialization
------------------------

Each clock domain has its own reset. *MARACAS-ALB interface*, section
*Resets*, gives what each does, and the minimum lengths: ``rst_n`` low for at
least 16 ``clk`` cycles and ``ahb_hresetn`` for at least 8 ``hclk`` cycles,
with both clocks running. ``rst_n`` may assert and release asynchronously,
and passes a two-flop synchronizer inside the block. ``ahb_hresetn`` must
release in step with ``hclk``, as AHB defines.

After ``rst_n`` rises, the core initializes for at most 300 cycles, during
which core register accesses complete with ERROR and ``PORT_STATUS`` shows
``CORE_RESET`` or ``CORE_INIT``. ``hdr_ready`` stays low until 65,536 to
65,600 ``clk`` cycles after ``rst_n`` rises. Your bring-up should read ``ID``,
poll ``PORT_STATUS`` until both bits are 0, then load the path sets and set
``CONG_CTRL``, ``SKEW_BOUND`` and ``ORDER_MASK`` as the interface's
*Register port* and *Path-set changes* sections describe. Headers can be
offered once ``hdr_ready`` is high. In run N the four-state reset
simulation passed on the RTL and on both synthesized netlists, with
``PORT_STATUS`` at 0 after 49 reads, and in the virus run of sign-off's power
check every pipe was ready 65,542 cycles after ``rst_n`` rose.

Scan
----

Every flop is a scan flop with only an inverting output, so a chain may
invert. There are 20 chains, shifted at 100 MHz with ``scan_en`` high. The
lengths are those that ``make scan-shift-maracas_alb`` traced in the final
netlists of run N, which then shifted 1,951 pattern bits through every chain
without an error:

========================  ==========  ======================  ============
Chains                    Clock       Length (flops)          Inverting
========================  ==========  ======================  ============
``[4k]`` to ``[4k+2]``,   ``clk``     1,887 each              yes
slice *k*
``[4k+3]``, slice *k*     ``clk``     1,884                   no
``[16]``, top             ``clk``     878                     no
``[17]``, top             ``clk``     875                     yes
``[18]``, top             ``clk``     874                     no
``[19]``, top             ``hclk``    110                     no
========================  ==========  ======================  ============

The chains hold all 32,917 flops of the block. The slice chains' pins lie on
the south edge beside their slice. The pins of chains 16 to 18 lie at the
south end of the west edge, and those of chain 19 beside ``scan_en`` at its
north end. The models of mode ``shift`` hold the arcs of the chain ports,
which the functional models leave out.

Open items
----------

``signoff/pending`` lists one miss of run N, which the README gives with its
cause: the slice's starting utilization (70.9% against 62%).
