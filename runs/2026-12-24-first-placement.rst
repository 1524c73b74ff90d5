First placement of both levels
==============================

Both levels were synthesized from a clean clone of commit 8874900 and taken
through floorplan, power grid, scan swap and stitching, global placement and
repair with ``make synth layout`` (4 synthesis threads, 8 layout threads on
cores 0 to 7). Run A used the synthesis script as committed. Run B repeated
it with one change to the synthesis script, the late derate of commit
2f5f311.

Figures
-------

=================  ==========  ==========  ==========  ==========
Figure             Slice A     Top A       Slice B     Top B
=================  ==========  ==========  ==========  ==========
synthesized cells  26,296      18,842      25,917      18,848
cell area (um2)    10,558      3,868       10,541      3,890
setup WNS at SS    +44.2 ps    -35.8 ps    +34.9 ps    +6.1 ps
setup TNS at SS    0           -1,207 ps   0           0
hold WNS at FF     +2.8 ps     +9.4 ps     +1.9 ps     +9.3 ps
SLVT share         2.5%        17.2%       2.5%        17.2%
=================  ==========  ==========  ==========  ==========

The slice is 97.2 x 185.76 um and starts at 61.7% utilization. The top is
441.5 x 201.96 um. Its own regions start at 30.6%, against the plan's 62%,
and the spine reaches 65.5% after placement (see the plan's size section for
the cause, which is the strips).

Worst paths
-----------

In run A the top's worst setup paths all ran from a filter's gain or average
into the same filter's average, through a carry chain of full-adder cells::

    g_egress[35].u_filter.shift[2] -> g_egress[35].u_filter.average[15]
      ... FAx1 (CON) x 10, MAJx2 x 6 ...
      867.9 arrival, 832.2 required             -35.8 slack (VIOLATED)

Synthesis had reported +1 ps with no room for the wires, so it built the
16-bit update as a slow carry chain. The fix is a late derate of 1.10 in the
synthesis script, 5% over the constraints' own, which makes synthesis build
faster adders where the time is short. In run B the worst top path is the same
filter at +6.1 ps, and the worst slice setup path is the idle test of the
stored bucket (``now`` to ``p4_stored_idle``) at +34.9 ps. The worst hold
paths are into the flow-table macros (``decide_new`` to the write port), at
+1.9 ps, before any hold repair.

Sign-off's early checks
-----------------------

``signoff run --early`` on the placed DEFs of the earlier placement at 08:00
gave, after the scan outputs were budgeted in functional mode (commit
c01e90e)::

    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    SIGNOFF PARTIAL alb_slice (not signed off): 5 passed

    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    SIGNOFF PARTIAL maracas_alb (not signed off): 5 passed

The first try failed ``constrained`` and ``exceptions``: a false path to
``scan_out`` matched no path and left the outputs without a delay.

Not checked in this run
-----------------------

Clock trees, routing and extraction were not part of it, so the slack is with
ideal clocks and estimated wires, and the top reads the slice through views
written from the placed slice with typical-only SRAM timing. These figures are
estimates.

.. image:: pictures/maracas_alb_place.png
   :width: 600
   :alt: placed top, run B

.. image:: pictures/alb_slice_place.png
   :width: 200
   :alt: placed slice, run B
