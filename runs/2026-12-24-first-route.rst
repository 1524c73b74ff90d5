First route
===========

The slice was taken from its placed database through the clock tree, global
and detailed routing, the ECO stage and the final stage to GDS and hand-off
views (``make views-alb_slice routed-alb_slice check-clock-alb_slice``, 4
threads). The top was taken through the same stages in scratch runs only,
because its detailed route does not close on the current floorplan.

Slice
-----

================================  ==============  ==============  ===============
Stage                             Setup WNS (ps)  Hold WNS (ps)   Other
================================  ==============  ==============  ===============
clock tree (estimated wires)      +31.6           +15.0           2,834 hold buffers
global route                      +18.6           +15.0           overflow 0
detailed route, extracted         +28.0           +10.0           2 router markers
================================  ==============  ==============  ===============

TNS is 0 at every stage. The clock check gives, from the slice's clock pin
without derates: 281 to 328 ps and 47 ps of skew at the slow corner, 155 to
180 ps and 25 ps at the fast one, 200 to 233 ps and 33 ps at the typical one.

The first tree hung the memory clock pins on the nearest register leaf. A
memory clock pin loads 25 fF, as much as fifty flops, and one leaf then
reached 179 ps of slew and 393 ps of latency, which cost 3,131 hold buffers.
Each memory now has a buffer of its own, fed from the net that feeds its
nearest leaf, and the memories arrive within 31 ps of the registers' mean.

The two router markers are M4 spacing at the rd_out[0] pin of each upper
path-set macro, whose pin lies 48 nm above the lower macro's obstruction,
because the two macros of a column abut. ``finish_route`` leaves both. A gap
between the stacked macros in the floorplan is the fix, and it is not made.

Top
---

With the slice views' timing, the trunk reaches the four slice clock pins at
172 ps (slow), and eight delay buffers bring the top's registers to 443 ps
against the 439 ps target (slice pins plus the slice's 267 ps mean
latency). Setup met by 1 to 22 ps and hold by 15 ps at the clock tree and
global route stages, with no overflow.

Detailed routing failed in three ways, each traced to the floorplan or the
abstract:

======================================  ====================================  ==============================
Symptom                                 Cause                                 Fix
======================================  ====================================  ==============================
DRT-0073, 4,016 block pins with no      slices at y 3.24 um, off the M4       slices on a multiple of 2.16
access point                            grid (0.048), and mirrored slices     um, mirrored slices at x =
                                        off the M5 grid                       0.024 mod 0.048 (tried in a
                                                                              scratch floorplan: cured)
3,466 markers at the slices' south      abstract closed M4 to M6 over the     pin windows in the abstract
and north pins                          pins and 23 nm past the outline       (``scripts/abstract_lef.py``):
                                                                              south pins cured
9,319 markers, most at x 240 to 250     counter macros abut slice 2, over     not made: move the counters
                                        about 90 of its ``cong_in`` pins      off the slice's edge
======================================  ====================================  ==============================

About 280 M6 shorts at the slices' north pins are not yet explained. The top
has no routed database, GDS or views from this run.

Clock check
-----------

``flow/clock_report.tcl`` was shown to fail once: on a slice netlist with 24
buffers added ahead of one register's clock pin, it reported 858.7 ps of
insertion and 577.9 ps of skew and exited with status 1.

Not run: sign-off on either level, the flat clock check of the top, and the
clock-path slew check, since the constraints set no such limit.
