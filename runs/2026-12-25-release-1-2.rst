Release 1.2 sign-off
====================

Release 1.2 takes release 1.1's design with the hand-off and test changes
below, and one change to the top's power grid that the new clock-cell IR
method called for. Two ``make signoff`` runs were made on clean clones,
each with 8 threads on cores 0 to 7 (``PNR_THREADS=8 ROUTE_THREADS=8
TOOL_THREADS=8 CHECKS_THREADS=8``). Run F stopped on the top's slew, and run G,
after the fix, passed every step.

===============================================  ===============================================
Change since release 1.1                         Record
===============================================  ===============================================
hand-off SDCs with resolved port delays, read    ``runs/2026-12-25-handoff-sdc.rst``
back alone
the router's own commands behind the route       ``tools/README.rst``
hooks, equivalence targets renamed
slice bus bench (mutant 106), counter            ``runs/2026-12-25-bench-mutant-106.rst``
saturation from a deposit
top IR with each slice cell's current at its     ``runs/2026-12-25-virus-ir.rst``, sections on
place, taken in the clock-cell sum               the spread current and the slices' own grid
spine's M6 rows on 2.7 um, M5 columns on         the same record, scratch rebuilds of the top
1.08 um
README picture, the slice's smaller clock tree,  the same record
the via rules
===============================================  ===============================================

Run F: the top's scan enable over its slew limit
------------------------------------------------

Run F (commit f8cef49) built both levels, and the slice ended SIGNOFF PASS
with 28 checks passed, as in run E. The top's sign-off failed its
electrical check; every other check that had finished before the run was
stopped had passed::

    FAIL  electrical   11 of 13 items passed, 125 s
            fail slew/func/SS: 15 pins over; worst scan_en_split5241/A 0.3456 ns (at most 0.32), scan_en_split5239/A 0.3454 ns (at most 0.32)

The top's ECO stage splits long scan-enable wires with buffers. With the
spine's denser M5 the router took other paths, and 20 pins were over the
limit after routing instead of about 5. Eight of them were the enables of
one filter's registers on a branch of about 90 um, and the split gave each
of them a buffer of its own. In the third round 17 such buffers hung on one
net, and their inputs were over the limit in turn::

    scan_en: 17 of 17 pins over the limit had their wires split in round 3
    scan_en: 15 pins over their slew limit after round 3

Commit 2f418f4 splits a net once, from its driver towards the centre of its
pins that are over the limit, so that a net gains one buffer load for the
whole group. In run G the first round cleared every pin::

    scan_en: 8 pins of net6713 on a 88 um wire split into 2 pieces
    scan_en: 11 of 20 pins over the limit had their wires split in round 1
    scan_en: 0 pins over their slew limit after round 1

Run F was stopped during the top's sign-off, so its project checks were not
run.

Run G: ``make signoff`` of commit 2f418f4
-----------------------------------------

Every step passed, with ``signoff/pending`` holding only the project's
clock-cell row, which the run's ``clock-ir`` step then passed::

    build                     passed   664 s
    signoff-alb_slice         passed  2084 s
    signoff-maracas_alb       passed  1943 s
    scan-shift                passed    12 s
    check-clock-alb_slice     passed    35 s
    check-clock-maracas_alb   passed   170 s
    flat-timing               passed    52 s
    clock-ir                  passed    91 s
    ir-maps                   passed     8 s
    fourstate                 passed     0 s
    fourstate-netlist         passed     3 s
    check-floorplan           passed    12 s
    check-slvt-final          passed     2 s

    SIGNOFF PASS alb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maracas_alb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice is unchanged from run E, and its figures are run E's to the last
digit. The top was rebuilt on the new spine grid:

=========================================  ======================  ======================
Figure                                     Run E (94e18c5)         Run G (2f418f4)
=========================================  ======================  ======================
top setup, sign-off at SS                  +25.3 ps                +8.9 ps
top hold, sign-off at FF                   +7.5 ps                 +13.2 ps
flat setup at SS (``func``)                +14.8 ps                +14.8 ps
flat hold, least                           +7.2 ps                 +13.7 ps (FF)
flat ``clk`` at SS, insertion and skew     489.3 to 561.6 ps,      486.3 to 558.8 ps,
                                           72.3 ps                 72.5 ps
``hclk`` at SS                             99.8 to 105.1 ps,       155.2 to 159.6 ps,
                                           5.3 ps                  4.4 ps
top IR, VDD and VSS                        0.989%, 0.954%          0.731%, 0.799%
top IR at 1.25 times (maps)                1.236%, 1.192%          0.914%, 0.998%
clock cells, both rails and levels summed  1.466% (single node)    1.546% (higher of the
                                                                   two methods at each cell)
top power at TT                            275.75 mW               276.52 mW
top SLVT share                             2.7%                    3.4%
top wire length                            259,099 um              264,268 um
top DRC markers in stock-block rules       593,832                 658,804
=========================================  ======================  ======================

The top's setup slack in sign-off fell by 16 ps with the denser spine grid;
the global route's tightest spine area stood at 116% of what detailed
routing can fill. The clock-cell figure is not comparable between the
columns, because run G's check also takes the spread-current top run and
the higher figure at every cell. Its worst cell is a slice cell next to
the spine::

    1.546%  u_slice1/clkbuf_leaf_43_clk (BUFx12f_ASAP7_75t_R): own level 0.368%, top 1.179% (single node 0.662%, spread 1.179%)
    1.466%  clkbuf_leaf_53_clk (BUFx12f_ASAP7_75t_R): own level 1.466%, top 0.000% (single node 0.000%, spread 0.000%)
    1433 clock cells, worst 1.546% against 1.6%, 0 over; table in build/checks/clock_ir.tsv

The IR maps of the top's rails at 1.25 times the virus's power are
``pictures/release_1_2_maracas_alb_VDD_1.25x.png`` and
``pictures/release_1_2_maracas_alb_VSS_1.25x.png``.

At a release only the design's own bench counts, so the slice's control
mutants read 95.0% there (mutant 106 is caught by the slice's bus bench
alone), against the bar of 70%.

Release runs and hand-off
-------------------------

``signoff/pending`` was emptied on run G's build, and ``signoff run
--release`` was run one level at a time, the slice's beside the top's
whole sign-off::

    SIGNOFF PASS alb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS maracas_alb: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` on the same build wrote the hand-off SDCs and read every
view back. The slice passed, and the top failed on its ``shift`` SDC::

    CHECK VIEWS PASS alb_slice: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 50 unread inputs have no arcs
    CHECK VIEWS FAIL maracas_alb: build/handoff/maracas_alb/maracas_alb_shift.sdc: 3 problems: worst max slack of outputs paths at ahb_hrdata[30]: 5690.34 ps with the hand-off file, 5676.89 ps with the project's constraints; worst min endpoint of outputs paths ahb_hrdata[27] only with the project constraints; worst min endpoint of outputs paths ahb_hreadyout only with the hand-off file

The project's constraints refer every ``hclk`` port to
``u_ahb.request_wdata[30]``, which lies behind a clock gate, and in ``shift``
the hand-off moves them to the ungated ``u_ahb.state[0]``. The writing
session read both pins' arrivals within 0.4 ps of each other::

    reference pin u_ahb.request_wdata[30]$_DFF_P_/CLK (138.104:165.308 ps) moved to u_ahb.state[0]$_SDFF_PP0_/CLK (137.702:165.083 ps)

Yet the outputs read back with 13.45 ps more slack, against an allowance of
10 ps, where run E's top read 8.87 ps. The cause is the clock path that
each output's launching register shares with the reference pin: the timer
gives back its reconvergence pessimism, 7.85 ps with the project's pin and
21.70 ps with ``state[0]``, which shares three more buffers with the read
data registers. Commits 54ea028 and ab20b36 carry the arrival and
shared-path differences on the moved pin's delays and hold the read-back
to 0.02 ps. The hand-off's own commands on the same build then gave CHECK
VIEWS PASS at both levels, with the top's ``shift`` file within 0.01 ps of
the project's constraints, and the item was taken out of
``signoff/pending``. Cause, fix and figures are in the run record
*Stand-alone hand-off constraints*. The ``func`` SDC of the top agrees
exactly, as before.

Not run or not settled
----------------------

* The clock-cell margin is 0.054% of the supply, at slice clock cells next
  to the spine, and the top's setup margin in sign-off is +8.9 ps.
* The top's ``hclk`` insertion at SS rose from about 100 to 157 ps with the
  rebuilt top, and its cause was not examined; it is within the 650 ps
  limit and its skew is 4.4 ps.
* The DRC markers in stock-block rules rose again with the spine's denser
  M5 and M6; sign-off does not judge them, and they were not looked at.
* Run F's top sign-off was stopped once its failure was known, so its DRC,
  LVS, IR and project checks were not completed on that layout.
