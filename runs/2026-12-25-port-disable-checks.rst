Port-disable ECO: bench cases, project checks and CI steps
==========================================================

This pass made the ECO's sign-off configurations read the patched test
cases, brought the port-disable ECO into ``make signoff`` and CI, and ran the
cheap project checks on the slice's ECO databases of
``runs/2026-12-25-port-disable-eco.rst``. Every run below used 4 threads on
cores 8 to 11 of a build copied from the ECO's runs, with the release's
layout held as it stood. The fourth slice ECO database is the one that the
make rules name (``build/eco/port_disable/alb_slice``). The fifth, with the
escaped names, lay in a folder of its own and was given to the checks by
their parameters.

The cases run of the ECO's bench
--------------------------------

The ECO's ``cases,random`` run failed because the testbench opened its case
files under ``tests/cases`` of the project's root, which holds the release's
lookup case. The patch gives that case new expected decisions for the 0xFE
clamp, and they lie only in the patched copy. The patched testbench now takes
the folder from ``+case_dir=`` (default ``tests/cases``), and both ECO design
files add ``+case_dir=build/eco/port_disable/src/tests/cases`` to that run.
The release's testbench, design files and configurations are unchanged.

The same bench binary without the plus-argument still fails as before::

    BENCH FAIL [59341.833 ns] cases,random: pipe 1: case header 3 decided port 28 err 0 group 164, case expects port 56 err 0 group 164

With a folder that does not exist, it fails on ``cannot open
build/eco/port_disable/nothing/lookup.cfg.hex``.

``signoff run signoff/maracas_alb_port_disable.toml --only design,bench -j 4
--out build/signoff/eco_top_bench``, and the same for the slice into
``eco_slice_bench``, gave:

=========================  ======================  ======================
Figure                     Top                     Slice
=========================  ======================  ======================
``design``                 14 of 14, 32 s          14 of 14, 45 s
``bench``                  13 of 13, 95 s          12 of 12, 108 s
runs passed                9 of 9                  9 of 9
``cases,random`` run       passed (failed before)  passed (failed before)
``rtl_simulation_s``       36.7 s                  34.5 s
``bench_pipe_gps``         1.11                    1.11
=========================  ======================  ======================

Both ended ``SIGNOFF PARTIAL`` with no failed check. The slice's ECO
configuration had lost the release's bench of the slice's configuration bus,
which now stands in it again as an extra bench. Sign-off's ``bench`` check
does not run an extra bench, and coverage and mutants were not run, so it
was run once alone in the simulator on the patched RTL, where it passed its
180 checks.

``make eco-patch`` writes the patch as a diff of the release's trees against
an edited copy, and checks that the patch gives that copy back. Given the
unedited patched copy, it wrote the previous patch again byte for byte. Given
a copy with a file holding a NUL byte, which the diff cannot carry, it
stopped and left the patch as it was.

Project checks on the slice's ECO
---------------------------------

Each figure of both columns came from a run of this pass, the release's on
release 1.2's slice database of the same build.

=======================================  ===================  ====================
Check                                    Release 1.2 slice    Slice ECO
=======================================  ===================  ====================
scan shift, 4 chains (fourth, fifth)     pass, 5,357 flops    pass, 5,477 flops
clock sinks (fifth)                      5,369                5,489
insertion at the slow corner (fifth)     311.1 to 352.1 ps    313.9 to 365.6 ps
skew at the slow corner (fifth)          41.0 ps              51.6 ps
skew at the fast corner (fifth)          23.4 ps              45.0 ps
placed utilization of the final DEF      66.9%                67.6% (fifth)
floorplan check of the slice             pass                 30 of 30 (fourth)
SLVT share of the final DEF              1.8%                 2.2% (fifth)
four-state run on the RTL                pass                 pass, patched RTL
final netlist against the RTL            not run              EQUIVALENT, 20 s
route check                              pass                 setup -71.0 ps, open
=======================================  ===================  ====================

The latest clock sink of the ECO is a new flop,
``g_pipe[1].disabled[36]$_DFF_P_``, so the new leaf buffers are not balanced
to their neighbours. The skew stays within the specification's 120 ps but
goes past the plan's 50 ps share inside the slice at the slow corner. The
views for the clock report of the fifth database were written from the
commands that ``make -n`` printed for the ECO's views, into a scratch folder,
in 46 s. The clock check itself ran through its own target with the fifth
database's files as its parameters.

The floorplan check counted fill and decap cells in the placed utilization of
a routed DEF (94.0% for the fifth database, against 75%). They are now left
out, which changes nothing on a placed DEF. The proof of the netlist written
from the fourth database found no difference. The same proof of the
release's slice netlist against the patched RTL ended with no answer and
failed, as it must. The four-state run of the slice's ECO netlist with the
top's patched synthesized netlist, an extra run outside the rules, passed too.

Every ECO check that reads the top fails, naming the top's missing database,
for example::

    ECO CHECK FAIL check-floorplan: missing build/eco/port_disable/maracas_alb/final.def

Not run
-------

* ``make signoff`` and a whole CI run. The rules were read in ``make -n``,
  and the CI steps' length of about 30 minutes is an estimate.
* The top's ECO, and every check that needs it: scan shift, the clock report
  and flat timing of the top, the clock-cell IR sum and the IR maps, which
  also need the ECO's sign-off runs, the four-state netlist run and the
  floorplan and SLVT checks of the top.
* The slice's sign-off run on the fifth database beyond the slack and
  electrical groups of the ECO record.
