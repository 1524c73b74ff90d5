Port-disable ECO: make signoff, run H
=====================================

Run H is ``make signoff`` on a clean clone of commit e074514, on 8 threads
pinned to cores 0 to 7, with ``signoff/pending`` empty. It rebuilt release
1.2 and the port-disable ECO of both levels, signed off the four
configurations (the two slices side by side, then the two tops) and ran the
project's checks on the release and on the ECO. CI ran beside it on cores 8
to 14 from a fresh clone of c5d1ed6.

The ECO's code in e074514 ends its repairs with a last ``repair_design``
where slew misses remain. The slice's ECO took that step, and it left the
misses below. Commit f2447e4, made during the run, cuts such wires with
buffers instead (``runs/2026-12-25-port-disable-eco.rst``, sixteenth slice
ECO). Run H does not include it.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - build (release 1.2 to GDS and views)
     - passed
     - 751
   * - build-eco (ECO of both levels and their views)
     - passed
     - 1,694

The ECO stages of run H gave, on their own timing::

    alb_slice:   cells_added=2226 cells_removed=707 cells_resized=0 cells_moved=0 router_violations=0 setup_wns_ps=-18.0 hold_wns_ps=20.1
    ECO slew repair: 4 nets changed, setup WNS -36.4 ps (slow), hold WNS 18.0 ps (fast), 1 slew misses       (top)
    ECO enable split: 14 nets changed, 1 enable nets still slow, setup WNS -36.4 ps (slow), hold WNS 18.0 ps (fast)

The slice's figures are the fifteenth slice ECO's exactly, which ran on 7
threads, so the slice's ECO repeats across thread counts.

Slices
------

The release's slice ended ``SIGNOFF PASS alb_slice: 28 passed``, with setup
+20.2 ps, hold +17.7 ps, 62.45 mW and 0.286% of IR drop, as in run G.

The ECO's slice ended ``SIGNOFF FAIL alb_slice_port_disable (not signed off):
27 passed; failed: slack, electrical``::

    FAIL  electrical   11 of 13 items passed, 644 s
            fail slew/func/SS: 4 pins over; worst rebuffer488/A 0.3585 ns (at most 0.32), _37114_/B2 0.3583 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 646 s
            fail setup/func/SS: -0.000278 ns (at least 0), g_pipe[0].levels[349]$_DFF_P_/QN to g_pipe[0].u_pipe.p5_keys[191]$_DFF_P_/D; 1 of 12136 endpoints miss, by 0.000278 ns in all

Every other check passed: equivalence with the patched RTL, frozen (707
removed cells under ``except``, no start cell moved), clocks, bench (12 of
12 items, the ``port_disable`` run and the patched case file included),
coverage (lines 99.3%, branches 97.9%), mutants (100%, control 100%;
95.0% by the design's own bench alone), gatesim, drc, lvs, power
(64.81 mW) and ir (0.286%). Its change against release 1.2: cells_added
2,226, cells_removed 707, cells_resized 0, cells_moved 0, nets_rerouted
9,167, utilisation 67.7%, clock skew 39.1 ps, hold +18.6 ps.
