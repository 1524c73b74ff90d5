Slice grid and first whole sign-off
===================================

Three runs took the slice from its first power grid to a whole sign-off run.
Each started from the floorplan of a clean build at 4 threads
(``make routed-alb_slice views-alb_slice``), and each fix came from the run
before it.

=====  =========  =============================================================
Run    Commit     Change
=====  =========  =============================================================
A      12094a3    M5 power columns on a 2.16 um pitch, SRAM views with the
                  specification's power (0f58c90)
B      1983541    chain inputs buffered, shift hold repaired after the tree,
                  routed repair in up to three rounds, unread header bits listed
C      5cffe8d    slew repaired on the routed slice before its timing
=====  =========  =============================================================

Power grid
----------

The first routed slice (5.4 um M5 pitch, the kit's SRAM power) dropped 0.897%
on VDD and 0.701% on VSS against the 0.5% limit, and 1.068% at
``clkbuf_memory_2`` against the 0.4% share of a slice clock cell. The worst
cells stood in the short rows beside the memories, which no M5 column
crossed, so their current ran along the M1 rails to the next row::

    drop/VDD fail 0.89743 % (at most 0.5), 6.28 mV at clkbuf_memory_2 (86.238, 65.61)
    drop/VSS fail 0.70129 % (at most 0.5), 4.91 mV at g_pipe[1].u_pipe.u_flow_table.u_entry.u_macro (93.02, 16.56)

That run also counted each two-port flow-table macro at the kit's 6.0 mW.
Sign-off now reads the SRAM views whose internal power is scaled to 3.0, 1.8
and 1.6 mW, and the M5 columns stand on a 2.16 um pitch. Run A then read
(``signoff --only power,ir``)::

    total pass 27.65 mW on the run test=virus, mode func, corner TT
    drop/VDD pass 0.25471 % (at most 0.5), 1.78 mV at clkbuf_memory_0 (68.148, 92.07)
    drop/VSS pass 0.22457 % (at most 0.5), 1.57 mV at clkbuf_memory_0 (68.148, 91.8)

The clock buffer ``clkbuf_memory_0`` saw 0.48% of its own slice's drop in
run A, over the 0.4% share. The summed limit of 1.6% over both levels is the
one that binds, and the clock-cell sum of both levels is in the top's
record.

Chain inputs
------------

A whole sign-off of run A failed three checks that no flow stage saw. Its
power and IR checks stopped on a testbench edit in the same working tree and
were run again alone on a clean copy (the figures above). The three
failures came about because the functional constraints hold ``scan_en``
and ``scan_in`` constant:

* ``electrical``: ``scan_in[3:0]`` met logic with no buffer, since the port
  buffering skips inputs under case analysis.
* ``slack``: hold in shift mode from ``scan_in[3]`` to its first flop,
  -58.2 ps at SS, -41.9 ps at TT and -34.6 ps at FF.
* ``structure``: 50 unread inputs, bits [11:9] and [95:74] of each pipe's
  header, which the interface ignores. They are listed under ``[[allow]]``.

Placement now buffers every chain input, and the tree stage repairs hold once
more with ``scan_en`` high and the chain inputs timed. A margin of 20 ps
there put 679 buffers on flop-to-flop shift paths, so the margin is 5 ps.

Routed repair
-------------

Global route read +25.4 ps at SS and the extracted route -30.6 ps, on a long
wire from ``p4_candidates`` to ``p5_keys`` that also had 58 ps of clock skew
against it. One round of routed repair left -1.1 ps and a second +4.8 ps, so
the ECO now repairs in up to three rounds.

The whole sign-off of run B then failed only ``electrical``::

    fail slew/func/SS: 2 pins over; worst g_pipe[1].levels[328]$_DFF_P_/SI 0.4109 ns (at most 0.32), rebuffer7984/Y 0.3983 ns (at most 0.32)

No stage after global route repaired slew, and the extracted wire into that
scan input was longer than its estimate. The routed repair now starts with
``repair_design``, and the ECO also runs when a pin is over its slew limit.

Figures
-------

Setup is at SS and hold at FF, on extracted wires at the final stage.

=====  ==========  =========  =======  ========  ===============================
Run    Setup (ps)  Hold (ps)  Markers  Power     Sign-off
=====  ==========  =========  =======  ========  ===============================
A      +5.2        +13.7      0        27.65 mW  FAIL: 3 checks, power rerun
B      +4.8        +14.7      0        27.49 mW  FAIL: electrical (slew), 27 passed
C      +4.2        +14.7      0        27.49 mW  PASS, 28 passed
=====  ==========  =========  =======  ========  ===============================

Flat clock insertion inside the slice at SS was 345 to 390 ps with 45 ps of
skew in run B (``make check-clock-alb_slice``), against the plan's 330 ps
inside the slice. The top's flat report covers the whole tree, 650 ps and
120 ps.

Run C's whole sign-off
----------------------

Run C was built from a clean clone of commit 5cffe8d and signed off whole
(``signoff run signoff/alb_slice.toml -j 8 --record``). Its verdict::

    SIGNOFF PASS alb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_pipe_gps=1.11 bench_decision_latency_cycles=10 synth_cells=26543 die_area_um2=18136
      cell_area_um2=5238.8 wire_length_um=4.8579e+05 power_mw=27.492 period_ns=0.9009
      setup_slack_ns=0.016143 hold_slack_ns=0.014101 timed_endpoints=24272

Some of its items:

======================  ======================================================
Item                    Result
======================  ======================================================
setup, func, SS         +16.1 ps, ``p6_key[2][1]`` to ``u_decide.p7_best[2]``
hold, func and shift    +14.1 ps at FF, +25.0 ps at TT, +36.5 ps at SS
IR drop at the virus    VDD 0.218%, VSS 0.174% (limit 0.5%), both worst at
                        ``clkbuf_memory_7``
power                   27.49 mW at TT, 100% of pins annotated
mutants                 27 of 30 and 19 of 20
coverage                99.2% of lines, 98.6% of branches
bench                   all eight runs pass
drc, lvs, routing       pass (sign-off's own deck, metal-only LVS)
======================  ======================================================

The record check wrote the figures to ``runs/signoff.csv``. The clock buffer
``clkbuf_memory_7`` sees 0.39% of its slice's drop, under the 0.4% share.
The flat clock check of the same build read 345 to 390 ps of insertion
inside the slice at SS and 45 ps of skew, and the scan shift check passed
all four chains on the final netlist.

The drop of each rail at the virus's power, worst cell per square micron,
red at the worst point (0.218% and 0.174%):

.. image:: pictures/alb_slice_ir_VDD.png
   :width: 200

.. image:: pictures/alb_slice_ir_VSS.png
   :width: 200

The routed slice:

.. image:: pictures/alb_slice_route.png
   :width: 350

Not checked
-----------

The slice's DRC is sign-off's own deck, and its LVS traces metal only, since
the kit has no LVS deck. Paths through the SRAMs rest on typical-only timing
views and are estimates.
