Top route
=========

The top was taken from its floorplan through the clock tree, global and
detailed routing, the ECO and final stages to GDS and hand-off views
(``make routed-maracas_alb views-maracas_alb``, 4 threads on cores 8 to 11)
in a scratch build, for each commit below and for the trials named further
down. The top read the routed slice's views from an earlier run of the same
slice floorplan (0.864 um between the stacked path-set macros, the slice's
first power grid). The slice was not laid out again. Each fix came from a
router marker or a sign-off item of the run before it:

=========  ===============================================================
Commit     Change
=========  ===============================================================
157fc8a    wider pin windows and closed cut layers in the slice's
           abstract, a gap between the counter macros
8b0a26b    hold repair in scan shift at global route, with the chain
           input buffers of 42971d7 (taken from the working tree)
e13eafa    supply rules restored after the DEF is read, the scan enable
           tree repaired with its case analysis lifted
=========  ===============================================================

Router markers
--------------

The scratch route before these commits left 6,819 router markers. Nearly all
of them stood at the slices' pins, and the last one at the counter macros:

.. list-table::
   :header-rows: 1

   * - Markers
     - Cause
     - Fix
   * - 6,145 M4 spacing at the six columns of ``cong_in`` and ``cong_out``
       pins, two at each pin, and 278 M5 spacing at the south and north pins
     - The slice's abstract opened 24 nm round each pin. The rest of the
       layer is one closed obstruction, which the router takes as wide metal,
       and the kit's spacing table asks 72 nm between wide metal and any wire.
     - Windows keep 72 nm round each pin (``scripts/abstract_lef.py``).
   * - 282 M6 shorts at the slices' north pins
     - The router dropped a V5 via on each north M5 pin, inside the slice, and
       jogged on M6 to the M7 track. The via's M6 pad lay in the closed M6.
       The slice's own M6 wires reach 185.68 um, 80 nm under its edge, so an
       M6 window would hide real metal.
     - Cut layers V1 to V5 are closed over the slice in the abstract, so that
       each pin is left on M5 and the via stands above the outline.
   * - 34 cut spacing, 65 end-of-line, 12 dead-end or open and 3 min-area or
       corner markers
     - Near the slices' edges and in the spine, not traced one by one.
     - None of their own. None is left after the two fixes above.
   * - 1 M4 spacing at the upper counter macro's ``rd_out[0]``, seen once the
       others were gone
     - The pin lies 48 nm above the macro's own edge, too close to the lower
       macro's obstruction, as in the slice's path-set columns.
     - 0.864 um between the two counters (``flow/maracas_alb/floorplan.tcl``).

Before the fix, the router's report read, for example::

    violation type: Metal Spacing
        srcs: net:_03236_ inst:u_slice0
        bbox = (103.6200, 75.5280) - (103.7040, 75.5520) on Layer M4
    violation type: Short
        srcs: net:_02719_ inst:u_slice0
        bbox = (34.0690, 190.0160) - (34.1550, 190.0480) on Layer M6

and after it, on the last commit::

    route: router_violations=0 wiring_faults=0
    final: router_violations=0 wiring_faults=0 antenna_violations=0 setup_wns_ps=2.0 setup_tns_ps=0.0 hold_wns_ps=10.0

A wider window lets the top's wires reach 72 nm further into the slice than
the pins do, where the slice has wires of its own. The routed top of 8b0a26b
was therefore read for every wire and via inside a slice's outline. Each of
the 4,404 wire pieces on M4 and M5 found there belongs to the net of that
slice's pin and lies within 84 nm of the edge (the pin's own length), no via
stands inside a slice, and one M7 wire crosses slice 0, on the layer that
the slice leaves to the top.

Setup
-----

The worst setup paths at placement are the one-cycle update of each
occupancy filter. The gain register (``shift``) fans out to 31 shifter gates,
and the 16-bit sum runs as a ripple of full adders and majority gates, about
580 ps of the 875 ps path. Placement times them with ideal clocks and
estimated wires, and its repair stops at -35 ps. In the run before these
commits the tree cost these paths another 27 ps (the launching and capturing
flops of one filter on different leaves), to -59 ps after the tree. In every
run since, the repair after the tree and on the global routes closed them,
and the extracted route left them 12 to 26 ps clear.

What binds after routing moves from run to run. On 8b0a26b it was an
occupancy input (+1.6 ps): its 495 ps budget, 27 ps of uncertainty, 44 ps of
setup and 73 ps between the mean clock arrival and the capturing flop's early
clock leave about 260 ps to bring the bit from the north pins down the
spine. On the last commit it is the write of the low counter macro (+2.0 ps),
whose data passes ten hold buffers that the macro's 50 ps hold at its pins
asks for. That path rests on the macro's typical-only view and is an
estimate.

Scan shift hold and port buffers
--------------------------------

Sign-off on the 157fc8a layout failed two items. Hold in shift mode missed at
one endpoint, by 41 ps at SS and 26 ps at FF::

    fail hold/shift/SS: -0.04135 ns (at least 0), scan_in[19] to u_ahb.ahb_hrdata[23]$_DFF_P_/SI; 1 of 8242 endpoints miss, by 0.04135 ns in all
    fail port_buffers: 17 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 12 more

``scan_in[19]`` reached the first flop of the AHB chain with no cell between,
and that flop's clock comes through the read clock gate, 23 ps after the
mean arrival that the input budget counts from. The functional constraints
hold every chain input constant, so neither the port buffering nor any hold
repair of the flow saw these ports. The chain input buffers of 42971d7 cure
the second item. The global route stage now reads the shift constraints
after its own repairs and repairs hold once more: shift hold on the global
routes went from -43.6 to +29.1 ps at SS and from -27.5 to +5.4 ps at FF.

Supply pins and scan enable slew
--------------------------------

The routed checks of CI (macros, grid, routing, antenna, sdc, constrained,
exceptions) then failed the grid on the 8b0a26b layout::

    fail pins: 83982 supply pins are on no net of their kind (global_connect ties cells that were added late): FILLER_0_1003/VDD, ...

The clock tree stage opens the placement from its DEF, which carries no
supply rules, so every later ``global_connect`` tied nothing, and each clock
buffer, repair buffer, filler and decap added from then on had open supply
pins. The clock tree stage now sets the two rules again.

The run with that fix alone failed the slew limit at SS, at 19 scan enable
pins of the filters (342.7 ps against 320). A branch of the scan enable tree
ran from a BUFx2 at the spine's north end to a buffer at its south end, 186
um, past 20 enable pins. Under the case analysis of ``scan_en`` the tree
shows the timer no slew, so no repair saw it. A run with a 10% slew margin
alone failed 9 pins, at up to 373.9 ps. One with the case analysis lifted for
the first slew repair read 31 pins over in the flow, at up to 497 ps, because
the setup repair after it, blind to the tree again, took out or shrank the
new buffers (it removed 43 buffers and made 1,186 cells smaller). The global
route stage
now repairs the tree after the timing repairs, with the case analysis
lifted and 10% of each limit in hand, and keeps the later repairs off its 378
buffers. On the final layout the flow reads no slew over the limit, with the
case analysis lifted or not.

Figures
-------

=================  =======================  =======================  =======================  =======================
Stage              Before (a2ce975)         157fc8a                  8b0a26b                  e13eafa
=================  =======================  =======================  =======================  =======================
placement          -30.4 / -205.0 / +9.6    -35.3 / -780.5 / +9.2    -35.9 / -729.7 / +9.4    -35.9 / -729.7 / +9.4
clock tree         -59.2 / -1,021.3 / +2.5  +1.3 / 0 / +15.0         +3.7 / 0 / +15.0         +9.9 / 0 / +15.0
global route       -3.7 / -7.0 / +14.4      +8.6 / 0 / +15.0         +2.3 / 0 / +15.1         +24.8 / 0 / +14.7
detailed route     6,819 markers            0 markers                0 markers                0 markers
final, extracted   not reached              +26.3 / 0 / +10.1        +1.6 / 0 / +13.0         +2.0 / 0 / +10.0
sign-off slack     not run                  +24.7 / -41.4            +8.7 / +3.8              +9.4 / +4.3
sign-off items     not run                  slack, electrical fail   grid fails               8 pass
=================  =======================  =======================  =======================  =======================

Figures are setup WNS and TNS at SS and hold WNS at FF, in ps, from the
flow's own timing. Sign-off slack is setup and hold, the worst over both
modes and all three corners. Global routing overflowed no gcell edge in any
run. The clock tree and global route of the run before were made on an
earlier placement than its placement row. SLVT cells are 20.3% of the
top's cells after routing on the last commit.

Sign-off
--------

``signoff run signoff/maracas_alb.toml --only
routing,antenna,slack,electrical,macros,grid,sdc,constrained,exceptions -j 4``
with ``-D build`` and ``-D slice_views`` set to the scratch build, on the
e13eafa layout::

    N/A   antenna      the kit has no antenna rules
    PASS  grid         7 of 7 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 468 s
    PASS  slack        36 of 36 items passed, 469 s
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
            note: timed by the project's Liberty views as given, not flat: alb_slice
    PASS  routing      6 of 6 items passed, 581 s
    PASS  macros       11 of 11 items passed, 581 s
    PASS  exceptions   3 of 3 items passed, 1451 s
    PASS  constrained  19 of 19 items passed, 1452 s
    PASS  sdc          21 of 21 items passed, 1457 s
    figures: wire_length_um=2.4628e+05 period_ns=0.9009 setup_slack_ns=0.009361 hold_slack_ns=0.004304 ...
    SIGNOFF PARTIAL maracas_alb (not signed off): 8 passed; not applicable: antenna; ...

The early checks of the placed top (lock, placement, exceptions, constrained,
sdc) and ``make check-floorplan`` passed on the same build, the latter with
the utilization miss that ``signoff/pending`` lists.

Not run
-------

The slice was not routed again with its new power grid, so the top must be
routed again once the slice's views change. DRC and LVS of the merged GDS,
flat timing across the hierarchy, the clock checks, power and IR were not
run on this top. The top's own regions start at 29.7% utilization against
the plan's 62%. The last setup margins (2.0 ps in the flow) are small and
move with placement from run to run. The placement stage's repair has the
same blind spot on the scan enable tree, and the slice's flow was not
checked for it.

.. image:: pictures/maracas_alb_route.png
   :width: 900
