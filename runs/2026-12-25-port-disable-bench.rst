Port-disable mask in the testbench
==================================

Release 1.3 adds ``PORT_DISABLE_LO`` and ``PORT_DISABLE_HI``. A disabled port
is sent to the pipes as level 0xFF, and an enabled port saturates at 0xFE.
This pass brought the testbench's model up to the interface document's
rules for the mask, added the ``port_disable`` run and ran sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` checks at both levels on
the patched RTL. The figures below were taken while the change was being written, on an
earlier form of the patch's RTL, whose P6 fallback used a rotator and a
priority encoder, and on the bench before its last change, except where a
figure names that change, which answers a survivor of a second mutant draw.
The check of the final patch is at the end.

Release 1.2's bench on the patched RTL
---------------------------------------

Before any bench change, two of the eight runs failed at the top
(``build/signoff/pd_base``)::

    fail run/test=cases,random,seed=7: ... decided port 28 err 0 group 164, model port 56 err 0 group 164
    fail run/test=registers: ... read of an unmapped core register: access to 1018 completed with response 0, not ERROR

The first is the 0xFE clamp: ports at 0xFE and 0xFF now tie, and the bench
still ranked them. The second is the new register at 0x1018. The bench's
model now clamps, takes a candidate on a disabled port as not valid, and
uses 0x1020 as its unmapped core register.

The write edge
--------------

The bench cannot see the core edge *w* at which a mask write lands. It
decides every header accepted during the write with both masks and takes
the one that the pipe used. The ``port_disable`` run offers a header at
every edge on even pipes, so each of them gives the last header of the old
mask and the first of the new, and they must fall on consecutive edges. Every
write made in traffic was pinned to one edge, for example::

    stored port enabled in traffic, disable: mask taken at edge 65896, first used by headers
    accepted at edge 65895 in slices 1 and 2 and 65896 in slices 0 and 3, write completed at edge 65906

Results
-------

=====================================  ==================  ==================
Figure                                 Top (pd_top)        Slice (pd_slice)
=====================================  ==================  ==================
bench runs passed                      9 of 9              9 of 9
``rtl_simulation_s``                   29.0 s              35.3 s
``port_disable`` run                   124 us, 4.8 s       124 us, 3.5 s
lines covered                          684 of 687          431 of 434
branches covered                       272 of 277          145 of 148
mutants caught, all                    30 of 30            30 of 30
mutants caught, control                20 of 20            19 of 20
=====================================  ==================  ==================

The runs were ``signoff run --only design,bench,coverage,mutants`` on three
cores that another job shared, from a scratch configuration that adds
``+test=port_disable`` to the bench's runs. Both ended ``SIGNOFF PARTIAL``
with every run check passed. The slice's one survivor is the broadcast
select of pipe 0 stuck at 0, the same change as in the second bench pass,
which the top's broadcast address hides. No line or branch of the new RTL
is left uncovered.

Second mutant draw
------------------

A second draw at the top (``--seed 2``, ``build/signoff/pd_top_seed2``)
caught 28 of 30 and 20 of 20. One survivor was new logic::

    survivor 0 (all): rtl/slice/alb_fallback.sv:17: '~&keys[13*c+4 +: 8]' stuck at 1,
    in the logic of u_slice3.g_pipe[1].u_pipe.u_fallback.usable

That is the fallback taking a disabled candidate, in pipe 7 alone. The odd
pipes' flow kept on the skipped port reached the disabled candidate in its
fallback only for some tag values. The bench's last change lays that group out from a
tag chosen for the round, so the fallback of every odd pipe starts at the
disabled port. The same draw after that change (``build/signoff/pd_top_seed2b``)
caught 29 of 30 and 20 of 20, mutant 0 by ``port_disable``. The survivor left
is the constant of the ``CNT_SHARED`` saturation test, which needs 2^32
events and stays unchecked, as the tests guide already says.

After that change the ``design`` and ``bench`` checks passed again at both levels
(``build/signoff/pd_top_final`` and ``pd_slice_final``), all nine runs, with
``rtl_simulation_s`` at 32.9 s at the top and 33.0 s at the slice, and the
``port_disable`` run at 125 us. Coverage and the first mutant draw were not
repeated after it. The slice's time is within the 40 s but was measured with
``resets,secded`` at 11.8 s, against 6.3 s at the top in the same hour.

Seen to fail
------------

Each fault below was applied to a copy of the patched RTL, not committed, and
the ``port_disable`` run was repeated on it with seed 1 in Verilator.

========================================================  ========  ================================================
Fault                                                     Result    First checks that failed
========================================================  ========  ================================================
fallback ignores the mask                                 fails     model decision, disabled ``dec_port``
no 0xFE clamp                                             fails     saturated port given ``dec_err``, tie
disabled vector one edge behind the levels in the pipe    fails     no single write edge fits every pipe
mask one edge late at the quantizer, in every slice       passes    (see below)
``dec_err`` from the valid bits alone                     fails     model decision, no ``dec_err``, bucket written
membership test ignores the mask                          fails     model decision, disabled ``dec_port``
core reset keeps the mask                                 fails     mask read after the core reset
a write of the high word lands in the low word            fails     read-back
mask registers open during initialization                 fails     ERROR during initialization, write kept
low word never sent to the pipes                          fails     port runs, write edges, decisions after reset
force of 0xFF on every other edge only                    fails     old mask after the new, port runs
========================================================  ========  ================================================

The third fault passed the run as first written, in which
every pipe of a round used the same decision path: it moved the disable of
every pipe by the same edge, and the bench read the write edge as 65897
instead of 65896. The rounds now mix the membership test, the fallback and the
least-loaded choice in one write, and it fails. The last four faults were run
with a scratch copy of the bench that does not stop at 25 failures, so that
the checks of port sequences, saturation and the core reset were reached.

Two scratch copies of the bench showed the bench's own guards. Without the
order exemption of the flows that an enable in traffic moves, the arrival
check failed on four pipes (``arrives at 66047 after a later header at
65988``), which is the reordering of design review finding R25. With new
ordered flows offered while a write was in flight, the model reported a
bucket left in one of two states and failed.

Not checked
-----------

* A mask that reaches every slice late by the same edges. The bench places
  *w* only between the write's address phase and two edges before its
  completion, and the interface document gives no closer bound, so the
  fourth fault passes.
* Mask writes during random traffic, and a mask write abandoned by an AHB
  reset, which the model cannot follow and reports as a failure.
* Mask writes in the committed test cases, which the model's generator
  makes.
* These guards were never seen to fail: a header whose two masks give one
  decision but different shared-bucket events, which the decide rule rules
  out, a mask write still in flight after 4,000 cycles, and fewer than 2,000
  decisions after the core reset.
* The netlist runs of the bench (``gatesim``) and the four-state run were not
  made for the patched design.

The final patch
---------------

``eco/port_disable.patch`` holds the RTL with the fallback found in a
doubled candidate list (226 cells a pipe in synthesis, against 449 with the
rotator), the bench above with the saturation test of the release beside
it, and the models. On a copy of the release with the patch applied and
``+test=port_disable`` added to the bench's runs, the top's ``design`` and
``bench`` checks passed, all nine runs, on three cores::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        13 of 13 items passed, 80 s
    figures: bench_pipe_gps=1.11 bench_decision_latency_cycles=10

Coverage, mutants and the slice's checks were not repeated on the final
patch; the ECO's sign-off runs them.
