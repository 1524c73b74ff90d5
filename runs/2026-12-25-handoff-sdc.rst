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
nearest:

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

Open points
-----------

* The 5,459 unconstrained endpoints of the slice in ``shift`` equal those
  of the project's constraints read in OpenSTA. The top's 794 were not
  compared with the project's constraints.
* The layout session and OpenSTA time a port path with a reference pin
  differently: the slice's worst hold slack to an output was 76.67 ps in the
  first and 114.08 ps in the second. The files were not read in the
  sign-off command's own timer.
* The reference pins are picked at the slow corner. At the fast corner the
  project's constraints may pick another register, so the hand-off's port
  timing there can differ from sign-off's by that register's distance from
  the mean. This was not measured.
* The 10 ps allowance in ``shift`` would let a changed delay of under 10 ps
  pass the comparison. The hand review above covers the values.
