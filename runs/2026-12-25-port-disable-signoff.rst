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

Tops
----

The two tops ran side by side once both slices had ended. Run H was
stopped about 50 minutes into the tops, before their verdicts, with the end of
the working session, so neither top has a verdict and the project's checks
on the release and on the ECO were not run. By then the release's top had
passed 25 checks: lock, placement, size, structure, design, electrical,
parasitics, slack, corners, grid, equivalence, crossings, rtl, lvs, macros,
routing, coverage, bench, exceptions, clocks, constrained, sdc, gatesim,
power and ir. Mutants, drc and the goals had not ended. The ECO's top had
passed 19 checks, among them equivalence, electrical, parasitics, clocks,
bench (13 of 13 items), coverage, gatesim, power and crossings, and had
failed six::

    FAIL  placement    3 of 4 items passed, 42 s
            fail taps: 61 cells lie on a well with no tap cell (LEF class CORE WELLTAP): FILLER_12_4248 at (229.392, 3.24), ...
    FAIL  frozen       3 of 5 items passed, 283 s
            fail placement: 271 changes: _24594_ (removed), _24854_ (removed), ...
            fail listed: 247 frozen.except names that match no change: _23891_, _23942_, ...
    FAIL  slack        34 of 36 items passed, 284 s
            fail setup/func/SS: -0.016812 ns (at least 0), u_registers.wdata_q[16]$_DFF_P_/QN to u_sampler.write_clear$_DFF_P_/D; 1 of 8420 endpoints miss
            fail min_period/func/SS: -0.01798 ns (at least 0), u_slice0/clk; 4 of 4 endpoints miss
    FAIL  grid         5 of 7 items passed, 299 s
            fail connected/VDD: 72 pins and shapes are cut off: FILLER_15_4248/VDD, ...
    FAIL  lvs          5 of 7 items passed, 1400 s
            fail wells: 1 n-wells reach no tap (fill every row): 236.736,4.05 um
            fail opens: 2 of 32430 nets open: VDD (FILLER_14_4248/VDD on M1 at 229.986 4.050 um does not reach port VDD), ...
    ERROR ir           0 of 2 items passed, 1100 s
            error drop/VDD: VDD is not in one piece; see the check grid

The causes:

- placement, grid, lvs and ir: the release's top gives the four row positions of the
  south halo under the spine back as empty rows (``halo_row_*``), with no
  rail or tap, after its own fill. The ECO takes out every filler and fills
  again, so those rows got 61 fill cells with no tap and cut-off rails. The
  scratch top ECOs never ran these two checks.
- frozen: the configuration's ``except`` list came from the scratch top
  ECOs, whose build was a copy of run E's, that is release 1.1's top (before
  the spine's denser grid and the split scan-enable wires of release 1.2).
  On release 1.2's top the same cones remove 1,358 cells, not 1,334; CI's
  ECO on a fresh build removes the same 1,358 as run H.
- min_period: the ECO slice's views carry the slice's own worst
  register-to-register path on the view's timing, -18.0 ps in run H.
- setup: the last ``repair_design`` of e074514 took the top's ECO from
  +13.3 ps to -36.4 ps on the stage's timing, as it did at the slice.

The top ECO of run H ended at -36.4 ps on the stage's own timing, with one
enable net still over 300 ps after six were cut. CI's top ECO, on f2447e4's
code and a fresh build of release 1.2, ended at +11.9 ps of setup and +18.0
ps of hold with no router marker, and its netlist was proved equal to the
patched RTL.

Models
------

``make model`` ran end to end on one core (core 14) from a build of the
same code, in 2,050 s: the release's Murphi runs, then the patched copy's.
Every run that expects no error found none, and each negative run stopped
on its expected error. The patched runs without error:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (s)
   * - ``flow_order``
     - 14,636,496
     - 204
   * - ``flow_pipeline``
     - 8,128,660
     - 143
   * - ``flow_pipeline_progress``
     - 3,522,412
     - 223
   * - ``flow_pipeline_reset``
     - 6,465,160
     - 206
   * - ``flow_pipeline_reset_tags``
     - 16,257,400
     - 298
   * - ``flow_pipeline_read_new``
     - 7,185,124
     - 124
   * - ``flow_pipeline_window_5_read_new``
     - 5,981,254
     - 107

The patched negative runs include ``flow_order_enable_no_hold`` (an enable
without the procedure, stopped on ``order:``) and
``flow_pipeline_membership_no_mask`` (stopped on ``decision:``).

Fixes tried after run H
-----------------------

Two fixes were tried on a copy of CI's build of c5d1ed6, which holds release
1.2's top and the ECO slice of f2447e4's code, with the top's ECO run again on
8 threads on cores 8 to 14:

- the rows ``halo_row_*`` taken out for the ECO and put back before the
  final database (commit 328d62a, kept on the branch ``eco-halo-rows``);
- ``except`` set to the 1,358 cells that the ECO removes from release 1.2's
  top (dff365c, on main).

``signoff run signoff/maracas_alb_port_disable.toml --only
placement,grid,frozen,parasitics,slack,electrical`` then passed placement,
grid, frozen, parasitics and electrical, and failed slack::

    FAIL  slack        35 of 36 items passed, 142 s
            fail setup/func/SS: -0.053645 ns (at least 0), occ_data[133] to g_egress[16].u_filter.occupancy_q[5]$_DFF_P_/D; 2 of 8420 endpoints miss, by 0.06083 ns in all

That path is the release's: the ECO's global route rerouted the wire from
the last occupancy buffer to the hold buffer ``hold1033`` (24.3 fF), and the
third repair round took the stage from -6.6 to -53.1 ps. The same ECO without
the row change ended at +11.9 ps in CI, so the top's ECO timing moves by tens
of picoseconds with small changes of its start. The next step is to keep
the ECO's global route off the nets that it does not touch, or to keep the
repair round with the best slack, before the branch joins main.


Repair rounds
-------------

The log of that top ECO shows where the 46 ps went. Its third round started
at -6.6 ps on the routed wires with no slew miss, yet ``repair_design``
buffered six nets that stood within its 10% margin on its own estimate, and
the timing repair then started from -98.3 ps on the same occupancy path::

    ECO repair 2: 374 nets changed, setup WNS -6.6 ps (slow), hold WNS 18.0 ps (fast), 0 slew misses
    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
            0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -98.339 |     -152.2 |      4 | g_egress\[16\].u_filter.occupancy_q\[5\]$_DFF_P_/D
    ECO repair 3: 8 nets changed, setup WNS -53.1 ps (slow), hold WNS 18.0 ps (fast), 0 slew misses

The slew repair now runs only in rounds that start with slew or load misses
on the extracted wires. On the same start, the tenth top ECO ran it in the
first round alone and ended at +10.5 ps of setup and +18.0 ps of hold at the
stage, with 2,306 cells added, 1,358 removed and none resized or moved:

.. list-table::
   :header-rows: 1

   * - Tenth top ECO
     - Setup (ps, slow)
     - Hold (ps, fast)
     - Slew misses
   * - routed
     - -1,847.0
     - -24.2
     - 1,539
   * - repair 1
     - -49.5
     - +17.9
     - 0
   * - repair 2 (no slew repair)
     - +10.6
     - +18.0
     - 0
   * - repair 3 (no slew repair)
     - +10.6
     - +18.0
     - 0
   * - enable split (final)
     - +10.5
     - +18.0
     - 0

``signoff run --only placement,frozen,grid,parasitics,electrical,slack,clocks``
on it passed placement, frozen, grid, parasitics, electrical and slack
(setup +5.9 ps at SS, hold +16.9 ps at FF, 9,447 nets rerouted); the clocks
check was stopped before its end to free the cores for run I. Its slice views
were those of f2447e4's code.

The slice's ECO was run with the same change on a copy of that build (cores
0 to 7). Its routed setup swung by 46 ps between rounds on the congestion
near the patch, where the third round's 129 timing buffers were routed
around a hot spot of 231% near (66.1, 171.0) um::

    ECO repair 2: 6 nets changed, setup WNS -15.9 ps (slow), hold WNS 19.7 ps (fast), 0 slew misses
    ECO repair 3: 225 nets changed, setup WNS -61.8 ps (slow), hold WNS 20.1 ps (fast), 7 slew misses
    ECO repair 4: 61 nets changed, setup WNS -10.0 ps (slow), hold WNS 20.1 ps (fast), 1 slew misses
    ECO slew split: 2 nets changed, setup WNS -3.8 ps (slow), hold WNS 20.1 ps (fast), 0 slew misses

It ended 3.8 ps short after the four rounds that the code then allowed. The
loop now routes up to six rounds, each while the routed slack is under half
of the repair's targets (5 ps of setup, 9 ps of hold) or a slew or load limit
is missed, so that a round is not spent on a few tenths of a picosecond of
hold and a round that loses slack is followed by another (commit 12a2984).
That code is the code of run I.
