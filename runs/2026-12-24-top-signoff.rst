Top sign-off
============

The top was laid out again on the signed-off slice (run C of the slice
record) in a clean clone of commit 5cffe8d, 4 threads
(``make routed views``), and signed off whole on that build
(``signoff run signoff/maracas_alb.toml -j 8 --record``). The slices are
timed by their Liberty views there, and judged whole at their own level.

Layout
------

===================  ==========  =========  ==================================
Stage                Setup (ps)  Hold (ps)  Other
===================  ==========  =========  ==================================
clock tree           -58.3       +11.5      repaired at global route
global route         +28.2       +14.9      overflow 1 track on 1 gcell edge
final, extracted     +25.4       +11.2      0 router markers, 0 open wires
===================  ==========  =========  ==================================

The project's checks on the same build:

* Flat timing of the four slices and the top from both netlists, each slice
  copy's parasitics read under its instance (``make flat-timing``): setup
  +4.2 ps at SS and hold +1.7 ps (SS) in func mode; no negative slack at any
  corner in either mode.
* Flat clock report (``make check-clock-maracas_alb``): 23,311 sinks of
  ``clk``, 476.4 to 556.6 ps of insertion and 80.2 ps of skew at SS, 259.6
  to 309.0 ps and 49.4 ps at FF; ``hclk`` 162.3 to 167.3 ps at SS. The
  limits are 650 ps and 120 ps.
* Scan shift (``make scan-shift-maracas_alb``): all 20 chains of the final
  netlists shift, 1,293 to 1,294 flops in the slices' chains, 853 to 855 in
  the top's three ``clk`` chains and 110 in the ``hclk`` chain.

Whole sign-off
--------------

::

    SIGNOFF FAIL maracas_alb (not signed off): 23 passed; failed: gatesim, structure, crossings, ir, drc, lvs
    figures: synth_cells=18842 die_area_um2=90005 cell_area_um2=3325.4 wire_length_um=2.4567e+05
      power_mw=119.7 period_ns=0.9009 setup_slack_ns=0.017829 hold_slack_ns=0.011296

The 23 passed include slack (setup +17.8 ps at SS from ``occ_data[76]``,
hold +11.3 ps), clocks, electrical, routing, macros, bench (12 items),
coverage (99.5% of lines, 98.5% of branches), mutants (30 of 30 and 20 of
20), power (119.7 mW for the block, each counter macro at 1.6 mW of internal
power)
and levels (the slice's whole run says PASS). The failures and what was
done:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Cause
     - Fix and result
   * - drc, lvs
     - The merged GDS put the two mirrored slices a slice width west of
       their places (``u_slice0 (alb_slice) is not at its place in the
       GDS``), over the west channel and the AHB corner. All 15 DRC rules
       that failed (GATE.S.3, V1.S.1, M4.S.1 and others) lay there.
     - The merge places each copy by its outline (12140ae). LVS then passed
       7 of 7, and DRC 3 of 3.
   * - ir
     - The outer bump feed points lay beyond the M9 straps, which end at
       the last M8 strap they cross.
     - Points spread over each strap under its pad (179ae28). IR passed:
       VDD 0.772%, VSS 1.026% at the virus's power, against 1.9%.
   * - structure
     - ``ahb_htrans[0]`` is never read, since NONSEQ and SEQ are served
       alike.
     - Listed under ``[[allow]]`` (2da9751); 7 of 7.
   * - crossings
     - 88 hclk and clk crossings of the register handshake had no entry.
     - Synchronizer, reset and qualified entries (2da9751); 8 of 8.
   * - gatesim
     - Every run stops at the first clock edge: the slice's assertion
       ``a_new_member`` fires, because the slices run from their RTL with
       random state while the top's reset register starts high.
     - Open (``signoff/pending``). The fix is an assertion enable that
       waits until the reset has been seen low, an RTL change after the
       freeze that this failure names.

The four mended checks were run again on the same build with the fixes
(``--only structure,crossings,ir,drc,lvs``)::

    PASS  structure    7 of 7 items passed, 45 s
    PASS  crossings    8 of 8 items passed, 74 s
    PASS  lvs          7 of 7 items passed, 526 s
    PASS  ir           2 of 2 items passed, 687 s
    PASS  drc          3 of 3 items passed, 1891 s

With the gate-level runs still failing, the top would read SIGNOFF OPEN at
best; a whole run after these fixes was not made.

Clock cells and IR
------------------

``make clock-ir`` sums each level's VDD drop and VSS rise at every clock
buffer and gate. The slices' clock cells reach at most 0.60% (0.39% inside
the slice, 0.21% from the top at the slice's pins). Seven of the top's own
clock cells are over 1.6%, the worst ``clkbuf_1_0__f_clk`` at 1.789% (VDD
0.763%, VSS 1.026%). All seven stand in the spine or at its south end. The
spine holds the dense filter logic between the bump rows and is fed through
the M7 straps alone, which the maps show. This is open.

Drop of each rail at the virus's power, worst cell per square micron, red
at the worst point (VDD 0.772%, VSS 1.026%):

.. image:: pictures/maracas_alb_ir_VDD.png
   :width: 440

.. image:: pictures/maracas_alb_ir_VSS.png
   :width: 440

The routed top, with the four slices as blocks and the spine between slices
1 and 2:

.. image:: pictures/maracas_alb_signoff.png
   :width: 600

Not checked
-----------

Gate-level runs of the top did not reach a result. The DRC deck is
sign-off's own, and LVS traces metal only, since the kit has no LVS deck.
Paths through the SRAMs rest on typical-only views and are estimates.
