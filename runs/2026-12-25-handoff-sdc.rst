Stand-alone hand-off constraints
================================

The ``func`` and ``shift`` SDCs in the hand-off were copies of the project's
constraints, which source the sign-off command's SDC helper and call its
``at_mean_arrival`` for every port delay. A team that receives the block has
no such helper, so the files could not be read outside this project.

Change
------

``make handoff`` now writes each level's SDC of each mode in a session of its
own on the final database and the slow corner's SPEF. The session reads the
project's constraints as after the clock tree and writes them back with
``write_sdc -no_timestamp -digits 3``, so every port delay names a reference
pin. A second session reads the written file on the same database. Both
record the worst setup and hold endpoint of all paths, of paths from inputs
and of paths to outputs, and ``scripts/check_views.py`` compares them and
reads each file alone in OpenSTA with the hand-off views only.

The first sessions loaded all three corners. The read-back then disagreed by
up to 37 ps on port paths (``dec_port[2]`` hold in the slice), because the
timer mixed corners in the reference pin's latency, so the sessions now hold
the slow corner alone. In ``shift`` the read-back in OpenSTA left 699 more
endpoints unconstrained in the slice than the project's constraints did.
The helper had picked a register behind a clock gate, and OpenSTA passes no
clock through a gate whose test enable is held at 1, so every port delay
referred to a clock that never arrived. In ``shift`` such a reference pin is
now moved to the ungated register whose early and late arrivals are
nearest (the choice and the delays changed on release 1.2's build, in the
section on the top's ``shift`` file below):

=========================  =========================================  ==================================  ==================
Level, clock               Pin picked by the helper                   Pin in the hand-off                 Arrival (ps, slow)
=========================  =========================================  ==================================  ==================
``alb_slice``, ``clk``     ``g_pipe[1].u_pipe.u_regs.g_stage[0]``     ``cong_level[86]$_DFF_P_``          289.6:342.7 to
                           ``.staged_value[10]$_SDFF_PP0_``                                               289.8:342.6
``maracas_alb``, ``hclk``  ``u_ahb.request_wdata[7]$_DFF_P_``         ``u_ahb.u_core_state_sync``         86.9:108.1 to
                                                                      ``.first_stage[1]$_DFF_P_``         85.1:105.6
=========================  =========================================  ==================================  ==================

Each constraint class of the four files was also compared by hand with the
project's constraints: clocks and uncertainty, propagated clocks, input and
output delays by port group and value (every ``-min`` is 0), driving cells
on every input, 10 fF on every output, case analysis, the derates with the
SRAMs' 10%, and the top's three ``set_max_delay -ignore_clock_latency`` and
three hold false paths in both modes. There are no generated clocks, clock
latencies or slew limits in the project's constraints, and none in the
files. ``rst_n`` at the top has one delay line without ``-min`` or ``-max``,
since both are 0.

Bad inputs
----------

``check_views.py`` was run as ``make handoff`` calls it for the slice, with
``--sdc func=`` naming a copy of ``alb_slice_func.sdc`` with one line added
or one group of lines removed. Each ended with exit status 1:

====================================================  ==========================================================
Change to the copy                                    Last line
====================================================  ==========================================================
``source constraints/alb_slice/clocks_func.sdc``      ``CHECK VIEWS FAIL alb_slice: ... 2 problems: line 4090
                                                      calls source; ERROR Error: source.sdc, 4090 the
                                                      constraints source constraints/alb_slice/clocks_func.sdc``
``set_input_delay {*}[at_mean_arrival clk] ...``      ``... 1 problems: ERROR Error: unknown.sdc, 4090 invalid
                                                      command name "at_mean_arrival"``
``set_false_path -from [get_ports no_such_port]``     ``... 2 problems: Warning 366: nomatch.sdc line 4090, port
                                                      'no_such_port' not found.; Warning 471: ...``
every ``set_output_delay`` of ``cong_out`` removed    ``... 514 problems: check_setup: Warning: There are 512
                                                      output ports missing set_output_delay.; ...``
====================================================  ==========================================================

The comparison of worst endpoints failed during the work on the cases above
(37 ps with three corners loaded, 8.87 ps at the top's ``hclk`` in ``shift``
against a first allowance of 1 ps), which shows that it can fail. It was not
run on a deliberately changed file.

Passing run
-----------

``make handoff`` on the build of 4b6e281 with commit 9aed5b5, on four cores,
took 4 min 30 s with the SDCs already written. An earlier run of the same
sessions that also wrote the four SDCs took 4 min 40 s. No stage of the
layout ran again, and no stage's input hash changed. From ``check_alb_slice.txt`` and
``check_maracas_alb.txt``:

.. code-block:: text

   build/handoff/alb_slice/alb_slice_func.sdc: read alone with no warning, source or command of its own, 1 clocks, 0 unconstrained endpoints; 6 worst endpoints of the layout session as with the project's constraints, within 0.00 ps (allowed 0.01 ps, 0 reference pins moved off clock gates)
   build/handoff/alb_slice/alb_slice_shift.sdc: read alone with no warning, source or command of its own, 1 clocks, 5459 unconstrained endpoints; 6 worst endpoints of the layout session as with the project's constraints, within 0.13 ps (allowed 10.0 ps, 1 reference pins moved off clock gates)
   CHECK VIEWS PASS alb_slice: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 50 unread inputs have no arcs
   build/handoff/maracas_alb/maracas_alb_func.sdc: read alone with no warning, source or command of its own, 2 clocks, 0 unconstrained endpoints; 15 worst endpoints of the layout session as with the project's constraints, within 0.00 ps (allowed 0.01 ps, 0 reference pins moved off clock gates)
   build/handoff/maracas_alb/maracas_alb_shift.sdc: read alone with no warning, source or command of its own, 2 clocks, 794 unconstrained endpoints; 14 worst endpoints of the layout session as with the project's constraints, within 8.87 ps (allowed 10.0 ps, 1 reference pins moved off clock gates)
   CHECK VIEWS PASS maracas_alb: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 201 unread inputs have no arcs
   handoff: MANIFEST lists 36 files, 581.7 MB

The top's ``shift`` file on release 1.2
---------------------------------------

On run G's build (commit 2f418f4) ``make handoff`` failed the top's
``shift`` SDC, while the slice and the top's ``func`` file passed::

    CHECK VIEWS FAIL maracas_alb: build/handoff/maracas_alb/maracas_alb_shift.sdc: 3 problems: worst max slack of outputs paths at ahb_hrdata[30]: 5690.34 ps with the hand-off file, 5676.89 ps with the project's constraints; worst min endpoint of outputs paths ahb_hrdata[27] only with the project constraints; worst min endpoint of outputs paths ahb_hreadyout only with the hand-off file

The writer had moved every ``hclk`` delay from the gated
``u_ahb.request_wdata[30]`` to the ungated ``u_ahb.state[0]``, which arrive
within 0.4 ps of each other. Both layout sessions were repeated with
``report_checks -format full_clock_expanded`` on ``ahb_hrdata[30]`` (setup)
and ``ahb_hrdata[27]`` (hold). The launch path runs through
``clkbuf_1_1_0_hclk``, ``clkbuf_2_1__f_hclk``, ``clkbuf_leaf_2_hclk`` and
the read data gate ``u_ahb.u_read_gate``. The capture paths end as follows::

    project's constraints                                   hand-off file of run G
    0.259 10035.523 ^ clkbuf_1_0_0_hclk/A                   0.216 10035.480 ^ clkbuf_1_1_0_hclk/A
    ...                                                     ...
    0.209 10093.524 ^ u_ahb.u_request_gate.u_cell/CLK      0.178 10088.962 ^ clkbuf_leaf_2_hclk/A
    0.188 10138.104 ^ u_ahb.request_wdata[30]$_DFF_P_/CLK  0.457 10137.701 ^ u_ahb.state[0]$_SDFF_PP0_/CLK
    7.847 10118.950   clock reconvergence pessimism        21.698 10132.399   clock reconvergence pessimism
          5676.894   slack (MET)                                 5690.343   slack (MET)

The project's pin parts from the read data registers right after the
root buffer, ``clkbuf_0_hclk``, and the timer gives back 7.85 ps of
reconvergence pessimism. ``state[0]`` shares three more buffers with them,
down to ``clkbuf_leaf_2_hclk``, and gets 21.70 ps. The difference, 13.85 ps,
less the 0.40 ps earlier arrival of ``state[0]``, is the 13.45 ps. Hold at
``ahb_hrdata[27]`` moved by the same 13.85 ps plus 0.23 ps (110.955 against
125.030 ps), which made ``ahb_hreadyout`` the worst hold endpoint with the
hand-off file. Input paths show no reconvergence pessimism in either
session and moved only by the arrival difference (0.22 and 0.40 ps).

No register could have served alone. All 16 ungated ``hclk`` registers lie
under ``clkbuf_1_1_0_hclk``, none of the 34 registers that launch to the
``hclk`` outputs lies under ``clkbuf_1_0_0_hclk``, and the project's pin
does. Used alone, the best of them, ``u_ahb.u_reset_sync.q``, would still
have changed an output's slack by 13.70 ps.

Fix
~~~

The writer (commit 54ea028) now carries both differences on the delays
that refer to a moved pin. Every delay carries the two pins' early and late
arrival difference, and every output delay also the difference in
reconvergence pessimism of the launching registers' shared clock path,
grouped by their leaf buffers. It picks the ungated register whose largest
offset is least. For an output launched from leaves with differing shares
it takes the largest, which times that output no looser than the project's
constraints, and it records the spread in the reference file.
``check_views.py`` (commit ab20b36) then allows 0.02 ps plus that spread,
never more than 10 ps, in place of 10 ps, since the last digit of an
offset can move a slack by 0.01 ps. The files still source nothing and call
no procedure. The writer's sessions printed::

    reference pin g_pipe[1].u_pipe.u_regs.g_stage[0].staged_value[10]$_SDFF_PP0_/CLK (289.647:342.700 ps) moved to g_pipe[0].u_pipe.u_regs.error_count[18]$_SDFFE_PP0P_/CLK (286.905:344.239 ps), delays offset by 2.742:-1.539 ps, outputs by up to 0.000 ps more for the shared clock path, 604 outputs in 54 groups, within 0.000 ps in each group
    reference pin u_ahb.request_wdata[30]$_DFF_P_/CLK (138.104:165.308 ps) moved to u_ahb.u_reset_sync.q$_DFF_P_/CLK (139.481:163.667 ps), delays offset by -1.377:1.641 ps, outputs by up to 12.056 ps more for the shared clock path, 35 outputs in 2 groups, within 0.000 ps in each group

A first version referred the top's delays to the clock input of the gate
in front of the project's pin, ``u_ahb.u_request_gate.u_cell/CLK``, which
parts from the read data registers where that pin does, with the gate and
its leaf buffer (44.58 and 54.22 ps) as the offset. It agreed exactly at
the slow corner, but the gate and the buffer are faster at the fast
corner, where that form left the ``hclk`` outputs up to 18.8 ps looser for
setup and 35.7 ps tighter for hold, and the inputs 20.9 ps looser for hold.
It was dropped for the register form above.

The hand-off's own commands (those that ``make -n handoff`` prints) were
run on a copy of run G's build with three threads. The last run, with the
scripts of commit ab20b36, took 4 min 09 s, and an earlier one, whose writer
differed in comments only, 3 min 00 s. No stage of the layout ran again.
From the last run's ``check_alb_slice.txt`` and ``check_maracas_alb.txt``::

    build/handoff/alb_slice/alb_slice_func.sdc: read alone with no warning, source or command of its own, 1 clocks, 0 unconstrained endpoints; 6 worst endpoints of the layout session as with the project's constraints, within 0.00 ps (allowed 0.01 ps, 0 reference pins moved off clock gates)
    build/handoff/alb_slice/alb_slice_shift.sdc: read alone with no warning, source or command of its own, 1 clocks, 5459 unconstrained endpoints; 6 worst endpoints of the layout session as with the project's constraints, within 0.00 ps (allowed 0.02 ps, 1 reference pins moved off clock gates)
    CHECK VIEWS PASS alb_slice: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 50 unread inputs have no arcs
    build/handoff/maracas_alb/maracas_alb_func.sdc: read alone with no warning, source or command of its own, 2 clocks, 0 unconstrained endpoints; 15 worst endpoints of the layout session as with the project's constraints, within 0.00 ps (allowed 0.01 ps, 0 reference pins moved off clock gates)
    build/handoff/maracas_alb/maracas_alb_shift.sdc: read alone with no warning, source or command of its own, 2 clocks, 794 unconstrained endpoints; 14 worst endpoints of the layout session as with the project's constraints, within 0.01 ps (allowed 0.02 ps, 1 reference pins moved off clock gates)
    CHECK VIEWS PASS maracas_alb: LEF, GDS, 6 Liberty views and 2 SDCs agree with the DEF and netlist; 201 unread inputs have no arcs
    handoff: MANIFEST lists 36 files, 593.4 MB

==========================================  ========================  ========================
Top, ``shift``, slow corner                 Run G's hand-off          After the fix
==========================================  ========================  ========================
reference pin                               ``u_ahb.state[0]``        ``u_ahb.u_reset_sync.q``
worst output setup, project / file (ps)     5676.89 / 5690.34         5676.89 / 5676.89
worst output hold endpoint, project / file  ``ahb_hrdata[27]`` /      ``ahb_hrdata[27]`` /
                                            ``ahb_hreadyout``         ``ahb_hrdata[27]``
largest difference of 14 worst endpoints    13.45 ps                  0.01 ps
allowed                                     10 ps                     0.02 ps
slice ``shift``, largest difference         0.13 ps (run E)           0.00 ps
==========================================  ========================  ========================

The check was seen to fail three times with the new code. The kept copy of
run G's file, with its slack and reference records, ended with exit status
1 and the same three problems as above. A copy of the new file with the
``-max`` delay of ``ahb_hrdata[30]`` raised by 0.5 ps, read back in a layout
session of its own, gave::

    CHECK VIEWS FAIL maracas_alb: build/probe/maracas_alb_shift_raised.sdc: 1 problems: worst max slack of outputs paths at ahb_hrdata[30]: 5676.39 ps with the hand-off file, 5676.89 ps with the project's constraints

which the former 10 ps allowance would have passed. A reference record
whose last field read ``none`` gave ``unread lines``.

Other corners and analyses
~~~~~~~~~~~~~~~~~~~~~~~~~~

The offsets are fixed at the slow corner. Layout sessions of the top's
``shift`` constraints, loaded as the writer loads them, timed six outputs
(``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[0]``, ``[27]``, ``[30]``,
``scan_out[19]``) and the worst endpoints from four inputs at the slow and
fast corners, with the session's default on-chip-variation analysis and
with ``set_operating_conditions -analysis_type single``. Each file's slack
less the project's constraints' slack, in ps (negative is tighter):

=======================  =====================  =====================  =====================
Corner and analysis      Run G's file, outputs  Fixed file, outputs    Fixed file, inputs
=======================  =====================  =====================  =====================
slow, default            +3.60 to +14.08        -0.002 to -0.001       -0.001
slow, single             -0.23 to +0.40         -15.07 to -7.02        -0.001 to 0.000
fast, default            -5.13 to +2.34         -14.06 to -7.08        -1.77 to +1.05
fast, single             -2.34 to +1.51         -16.13 to -5.26        -1.77 to +1.05
=======================  =====================  =====================  =====================

At the fast corner the project's constraints pick their reference pin
again, and the project's slow pin alone, timed at the fast corner with the
default analysis, already differs from them by -11.50 to +1.52 ps. With the
single analysis no reconvergence pessimism is given back, so the
shared-path offsets make the outputs tighter. Run G's file was within
0.4 ps there, and looser at the slow corner with the default analysis,
which the read-back compares. The fixed file is
tighter than the project's constraints on every output measured, and
within 1.8 ps on the inputs. The slice's ``shift`` file was not timed at
the fast corner or with the single analysis. These sessions are not part of
``make handoff``.

Open points
-----------

* The 5,459 unconstrained endpoints of the slice in ``shift`` equal those
  of the project's constraints read in OpenSTA. The top's 794 were not
  compared with the project's constraints.
* The layout session and OpenSTA time a port path with a reference pin
  differently: the slice's worst hold slack to an output was 76.67 ps in the
  first and 114.08 ps in the second. The OpenSTA session runs without
  on-chip-variation analysis, and its reports of the top's
  ``ahb_hreadyout`` showed no reconvergence pessimism and the late arrival
  on both sides of a setup check. The files were not read in the sign-off
  command's own timer.
* The reference pins and the ``shift`` offsets are fixed at the slow
  corner. At the fast corner and with the single analysis the top's
  ``hclk`` outputs come out 5.3 to 16.1 ps tighter than with the project's
  constraints (table above), and the ``func`` files and the slice's
  ``shift`` file were not timed there.
* ``u_ahb.ahb_hrdata`` and every other output register behind a gate are
  untimed in OpenSTA in ``shift``, with the project's constraints as with
  the hand-off file, so a receiving team's OpenSTA session sees no path to
  ``ahb_hrdata``.
