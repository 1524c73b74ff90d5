Release 1.3: M7 twins over the slices for the clock-cell IR sum
===============================================================

Run M of *Release 1.3: a new layout with the wrap counts and the held
response* signed off both levels, but ``make clock-ir`` put three of its
2,494 clock cells over the 1.6% limit, worst ``u_slice0/clkbuf_leaf_106_clk``
at 1.658%: 0.439% inside the slice and 1.219% from the top under the cell.
This record covers the diagnosis on run M's databases, the trials that
followed, and run N, ``make signoff`` on a clean clone of the commit that
holds the fix.

Diagnosis
---------

The top's share comes from ``make ir-spread``, which feeds each slice cell's
current into the slice's own M5 and M6 grid at the cell's place. To find
which part of the grid carries it, the spread run on run M's databases was
repeated with some layers' resistance scaled (a diagnosis option of the IR
script, which ``make clock-ir`` refuses to judge). The figure is the top's
drop under the worst cell, both rails summed:

=====================================================  ===========
Top's grid in the run                                  Top's share
=====================================================  ===========
as built (run M)                                       1.219%
M8, V8 and M9 at a thousandth of their resistance      0.082%
M9 alone at a thousandth                               0.431%
M7 and V7 at a thousandth                              0.379%
M6 and V6 at a thousandth                              0.178%
M7 at half its resistance                              1.110%
M7, V6 and V7 at half                                  1.076%
M8 and M9 at 0.8 times                                 1.052%
=====================================================  ===========

M8 and M9 are already filled with straps as wide as the kit allows, and the
bumps are fixed. M7 is at its widest strap (0.544 um), one of each rail every
2.7 um, and the top routes no signal on M7 over the slices (run M's final
DEF has none between the slices' south and north edges). A second strap of
each rail there halves the M7 resistance and the number of V6 and V7 arrays
on the way up, which the table above puts at about 0.14% off the worst cell.

The slice draws 9.4 mW within 40 um of the worst cell. Of it, 0.96 mW is in
876 buffers on the ``cong_in`` wires (777 hold buffers and 99 input
buffers), and 1.43 mW in 215 buffers behind the pipes' level copies. Every
``cong_in`` bit carries an input buffer and 3.4 hold buffers on average
(1,728 hold buffers a slice, 1.75 mW in the virus), because the slice's
budget gives ``cong_in`` a minimum delay of 0. With those buffers' power
taken out, the spread run read 1.123% under the worst cell.

Trials
------

Each trial was a build on the working tree with 8 threads, judged at its
final stage and, where it got that far, by sign-off's power, IR and timing
checks or by ``make ir-spread`` on its files.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - A hold budget of 50 ps past the mean on the congestion ports of the
       slice (``cong_out`` holds 50 ps, ``cong_in`` counts on it), in both
       modes
     - The slice kept 5,565 hold buffers in place of 6,741 and drew
       63.07 mW in place of 64.40 mW. Sign-off's timing, power and IR
       checks of the slice passed (setup +20.0 ps, hold +8.6 ps at
       ``cong_in[69]``, IR 0.43% on VDD and 0.30% on VSS). The new slice
       left three wiring loops after one rerouting (d781d72 repeats it).
   * - The top's M7 at 1.35 um over full-height slice columns, as a
       voltage domain of each slice's column, with that slice
     - The top's final setup fell to +0.3 ps at ``occ_data[9]``, behind a
       69 ps hold buffer.
   * - Twin M7 straps drawn by the power-grid stage, with the budget
     - The top's ECO found 39 scan-enable pins over the slew limit, split
       the wires of 6 and sent the rest to ``repair_design``, which
       buffered 150 nets; a short on M3 stopped extraction (RCX-0577). Rerouting the
       marker's nets from scratch mended it (eeb2fa8), but the rounds that
       followed left 38 pins over the limit, and the trial was stopped.
   * - The same twins with run M's slice (byte for byte the same)
     - Placement read -17.1 ps in place of -14.8 ps, and the ECO's
       ``repair_design`` buffered 168 functional nets, occupancy inputs
       among them, with the enable's case analysis lifted: the top ended
       68.4 ps short of setup. With that repair held to the enable tree
       (eeb2fa8) it ended at +6.3 ps, with two enable pins still over the
       limit.
   * - Twins drawn by the final stage, after routing, on run M's slice and
       top
     - On run M's top, with the grid swapped in, the spread run read
       1.070% under the worst cell. In the first clean build a twin's V7
       array on the M8 row across slice 2's south edge shorted ``net289``
       in the south strip; copying only the vias wholly over a slice and
       keeping the twins 0.5 um inside its edges (964b94e) left no router
       marker, and the top's final timing equalled run M's (+13.5 ps,
       +13.1 ps).

The budget would have taken about 0.1% more off the worst cell, but every
change that reached the top's layout, the slice's views or its grid, moved
the top's placement and sent its ECO through repairs that run M never
needed. The twins alone, drawn after routing, leave both levels' placement
and routing as run M had them, with about 0.09% of margin by the trials'
figures, so the budget was left out.

The final stage stops on any router marker that touches VDD or VSS. Its
pattern was seen to match the first clean build's report (``srcs: net:VDD
net:net289``) and not a net named ``VDDX``.

Run N
-----

Run N is ``make signoff`` on a clean clone of commit 964b94e, 8 threads
pinned to cores 0 to 7, with CI on cores 8 to 14 beside it. Its slice's
final DEF is byte for byte run M's, and its top's final DEF differs from
run M's only in the special nets, where the final stage drew 305 twins with
no router marker. Every step passed::

    SIGNOFF PASS alb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS maracas_alb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    2494 clock cells, worst 1.509% against 1.6%, 0 over; table in build/checks/clock_ir.tsv
    CLOCK IR PASS

The lock check passed at both levels in this clone. ``record`` found the
figures of ``runs/signoff.csv`` unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run N
   * - worst clock cell, both levels and rails summed
     - 1.658% (``u_slice0/clkbuf_leaf_106_clk``), 3 of 2,494 over 1.6%
     - 1.509% (the same cell: 0.439% in the slice, 1.070% from the top),
       none over
   * - the top's share under that cell, single node and spread
     - 1.057%, 1.219%
     - 0.918%, 1.070%
   * - worst clock cell of the top's own
     - 1.465% (``clkbuf_leaf_49_clk``)
     - 1.375% (the same cell)
   * - the top's static IR, VDD and VSS
     - 0.688%, 0.675%
     - 0.660%, 0.637%
   * - the slice's static IR, VDD and VSS
     - 0.29%, 0.322%
     - the same
   * - setup and hold at the top (sign-off)
     - +12.9 ps, +8.8 ps
     - the same
   * - flat timing: setup (SS, ``func``), hold (FF, ``func`` and ``shift``)
     - +12.8 ps, +13.1 ps, +9.1 ps
     - the same
   * - top's mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30 (mutant 21 survives; one more proved equivalent), 20 of 20
   * - DRC markers in the kit's stock rules at the top
     - 657,647
     - 898,802

The DRC markers added are all of the two rules that every via array under a
wide strap breaks: ``V7.M8.AUX.2`` (376,991 to 553,792) and ``V6.M7.AUX.2``
(127,299 to 191,653); every other rule's count is run M's. Sign-off's drc
check passed, as it did in run M.

The clock reports are run M's: the top's ``clk`` 474.0 to 550.0 ps at slow
with 76.0 ps of skew, the slice 299.0 to 345.2 ps with 46.3 ps. The SLVT
share is 2.2% in the slice and 3.0% at the top. Scan shift, both four-state
runs, the floorplan check (with the slice's utilization listed) and the IR
maps passed.

``make signoff`` took 6,100 s: the build 763 s, the slice's sign-off
2,548 s, the top's 2,391 s and the checks 398 s. CI (``.ci/run`` on a fresh
clone of 964b94e, empty ``HOME``, lane a on two cores and lane b on five
with 8 threads) passed its 19 steps in 4,760 s. ``make handoff`` on run N's
build read every view back with CHECK VIEWS PASS at both levels (36 files,
678.7 MB).

The mutant that survived run M's top bench as 29 (a wrap count that runs to
3) is caught by the ``long_idle`` of commit 24fcb2b, which this run's bench
holds. Mutant 21 (the AHB reset's synchronizer stuck high) changes no port
in two states, and the four-state runs catch it.

Pictures
~~~~~~~~

The IR maps of the top at the virus's power (``make ir-maps``), and the
top's layout over slice 0's inner corner and the channel to slice 1, M7 and
below with the supply nets (``scripts/layout_picture.py build/maracas_alb/final.def
PNG --width 800 --top-layer M7 --power --area 98 164 128 180``), generated
files. The slice's maps are run M's (``pictures/release_1_3_alb_slice_VDD.png``
and ``_VSS.png``).

.. image:: pictures/twins_slice0_corner.png
   :width: 600
   :alt: M7 straps over slice 0's north-east corner (left, with twins) and over the channel (right, without), run N

.. image:: pictures/twins_maracas_alb_VDD.png
   :width: 600
   :alt: static VDD drop of the top at the virus's power, run N

.. image:: pictures/twins_maracas_alb_VSS.png
   :width: 600
   :alt: static VSS rise of the top at the virus's power, run N

Not done
~~~~~~~~

* ``signoff run --release`` was not run on run N's build.
* The slice's starting utilization (70.9% against 62%) is unchanged and
  stays listed in ``signoff/pending``.
* The hold budget on the congestion ports was not taken. Its trial slice
  was signed off only for timing, power and IR, and no top was built
  with it and the top's grid of run M.
