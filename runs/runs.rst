Runs
====

One line a run and level, newest last. Slack is at the slow corner for setup
and the fast corner for hold, with ideal clocks at placement. Each run that
decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `first-placement <2026-12-24-first-placement.rst>`_ A
     - 8874900
     - ``alb_slice``
     - placement
     - +44.2
     - 0
     - +2.8
     - not routed
     - not routed
     - 18,056 die
   * - `first-placement <2026-12-24-first-placement.rst>`_ A
     - 8874900
     - ``maracas_alb``
     - placement
     - -35.8
     - -1,207
     - +9.4
     - not routed
     - not routed
     - 89,165 die
   * - `first-placement <2026-12-24-first-placement.rst>`_ B
     - 8874900 and the synthesis derate (2f5f311)
     - ``alb_slice``
     - placement
     - +34.9
     - 0
     - +1.9
     - not routed
     - not routed
     - 18,056 die
   * - `first-placement <2026-12-24-first-placement.rst>`_ B
     - 8874900 and the synthesis derate (2f5f311)
     - ``maracas_alb``
     - placement
     - +6.1
     - 0
     - +9.3
     - not routed
     - not routed
     - 89,165 die
   * - `first-route <2026-12-24-first-route.rst>`_
     - 5aa7858
     - ``alb_slice``
     - clock tree
     - +31.6
     - 0
     - +15.0
     - not routed
     - not routed
     - 18,056 die
   * - `first-route <2026-12-24-first-route.rst>`_
     - 5aa7858
     - ``alb_slice``
     - global route
     - +18.6
     - 0
     - +15.0
     - 0
     - not routed
     - 18,056 die
   * - `first-route <2026-12-24-first-route.rst>`_
     - 5aa7858
     - ``alb_slice``
     - detailed route, extracted
     - +28.0
     - 0
     - +10.0
     - 0
     - 2 markers
     - 18,056 die
   * - `top-route <2026-12-24-top-route.rst>`_
     - 157fc8a
     - ``maracas_alb``
     - final, extracted
     - +26.3
     - 0
     - +10.1
     - 0
     - 0 markers
     - 90,005 die
   * - `top-route <2026-12-24-top-route.rst>`_
     - 8b0a26b
     - ``maracas_alb``
     - final, extracted
     - +1.6
     - 0
     - +13.0
     - 0
     - 0 markers
     - 90,005 die
   * - `top-route <2026-12-24-top-route.rst>`_
     - e13eafa
     - ``maracas_alb``
     - placement
     - -35.9
     - -730
     - +9.4
     - not routed
     - not routed
     - 90,005 die
   * - `top-route <2026-12-24-top-route.rst>`_
     - e13eafa
     - ``maracas_alb``
     - clock tree
     - +9.9
     - 0
     - +15.0
     - not routed
     - not routed
     - 90,005 die
   * - `top-route <2026-12-24-top-route.rst>`_
     - e13eafa
     - ``maracas_alb``
     - global route
     - +24.8
     - 0
     - +14.7
     - 0
     - not routed
     - 90,005 die
   * - `top-route <2026-12-24-top-route.rst>`_
     - e13eafa
     - ``maracas_alb``
     - final, extracted
     - +2.0
     - 0
     - +10.0
     - 0
     - 0 markers
     - 90,005 die
   * - `slice-signoff <2026-12-24-slice-signoff.rst>`_ A
     - 12094a3
     - ``alb_slice``
     - final, extracted
     - +5.2
     - 0
     - +13.7
     - 0
     - 0 markers
     - 18,136 die
   * - `slice-signoff <2026-12-24-slice-signoff.rst>`_ B
     - 1983541
     - ``alb_slice``
     - final, extracted
     - +4.8
     - 0
     - +14.7
     - 0
     - 0 markers
     - 18,136 die
   * - `slice-signoff <2026-12-24-slice-signoff.rst>`_ C
     - 5cffe8d
     - ``alb_slice``
     - final, extracted
     - +4.2
     - 0
     - +14.7
     - 0
     - 0 markers
     - 18,136 die
   * - `slice-signoff <2026-12-24-slice-signoff.rst>`_ C
     - 5cffe8d
     - ``alb_slice``
     - sign-off, SS and FF
     - +16.1
     - 0
     - +14.1
     - 0
     - 0 (PASS)
     - 18,136 die
   * - `top-signoff <2026-12-24-top-signoff.rst>`_
     - 5cffe8d
     - ``maracas_alb``
     - global route
     - +28.2
     - 0
     - +14.9
     - 1 track
     - not routed
     - 90,005 die
   * - `top-signoff <2026-12-24-top-signoff.rst>`_
     - 5cffe8d
     - ``maracas_alb``
     - final, extracted
     - +25.4
     - 0
     - +11.2
     - 0
     - 0 markers
     - 90,005 die
   * - `top-signoff <2026-12-24-top-signoff.rst>`_
     - 5cffe8d
     - ``maracas_alb``
     - sign-off, SS and FF
     - +17.8
     - 0
     - +11.3
     - 0
     - 0 router markers
     - 90,005 die
   * - `slice-outline <2026-12-25-slice-outline.rst>`_ C
     - 4aa6b45
     - ``alb_slice``
     - global route
     - +13.9
     - 0
     - +15.1
     - 0
     - not routed
     - 18,064 die
   * - `slice-outline <2026-12-25-slice-outline.rst>`_ C
     - 4aa6b45
     - ``alb_slice``
     - detailed route, extracted
     - +15.4
     - 0
     - +14.0
     - 0
     - 0 markers
     - 18,064 die
   * - `slice-outline <2026-12-25-slice-outline.rst>`_ D
     - a8bb36b
     - ``alb_slice``
     - final, extracted
     - +15.4
     - 0
     - +18.9
     - 0
     - 0 markers
     - 18,064 die
   * - `slice-outline <2026-12-25-slice-outline.rst>`_ D
     - a8bb36b
     - ``alb_slice``
     - sign-off checks, SS and FF
     - +19.3
     - 0
     - +16.5
     - 0
     - 0 (routing PASS)
     - 18,064 die
   * - `slice-outline <2026-12-25-slice-outline.rst>`_ E
     - a8bb36b, RTL of dc03440
     - ``alb_slice``
     - sign-off checks, SS and FF
     - +17.5
     - 0
     - +18.7
     - 0
     - 0 (routing PASS)
     - 18,215 die
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ A
     - 66b3ccb
     - ``maracas_alb``
     - ECO stopped (extraction refused 16 faults)
     - not judged
     - not judged
     - not judged
     - 0
     - 17 markers
     - not judged
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ B
     - e5bf6ea
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS
     - +17.5
     - 0
     - +18.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ B
     - e5bf6ea
     - ``maracas_alb``
     - whole sign-off, FAIL (crossings, placement)
     - +24.8
     - 0
     - +14.2
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ C
     - 6a8afdd
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS
     - +17.5
     - 0
     - +18.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ C
     - 6a8afdd
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS
     - +24.8
     - 0
     - +14.2
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ D
     - e9eba89
     - ``alb_slice``
     - whole sign-off, SIGNOFF OPEN (IR in the virus window)
     - +17.5
     - 0
     - +18.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `closure-signoff <2026-12-25-closure-signoff.rst>`_ D
     - e9eba89
     - ``maracas_alb``
     - whole sign-off, SIGNOFF OPEN (IR in the virus window, levels)
     - +24.8
     - 0
     - +14.2
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `virus-ir <2026-12-25-virus-ir.rst>`_ E
     - 94e18c5
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS (IR in the virus window)
     - +20.2
     - 0
     - +17.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `virus-ir <2026-12-25-virus-ir.rst>`_ E
     - 94e18c5
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS (IR in the virus window)
     - +25.3
     - 0
     - +7.5
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `port-disable-eco <2026-12-25-port-disable-eco.rst>`_ 1
     - 8da8717, cones of 7c1d082
     - ``alb_slice``
     - ECO, routed; sign-off logic, timing and layout in part
     - -78.1 (sign-off), -99.9 (stage)
     - -1,994 (stage)
     - +20.2 (stage)
     - 503 tracks (incremental)
     - 0 router markers
     - 18,215 die
   * - `port-disable-eco <2026-12-25-port-disable-eco.rst>`_ 2
     - f242fc3, cones of ff2ce0b
     - ``alb_slice``
     - ECO, routed; no sign-off run
     - -151.1 (stage)
     - -819.8 (stage)
     - +20.1 (stage)
     - not recorded
     - 0 router markers
     - 18,215 die
   * - `release-1-2 <2026-12-25-release-1-2.rst>`_ F
     - f8cef49
     - ``maracas_alb``
     - whole sign-off, stopped on electrical (scan-enable slew, 15 pins)
     - not read
     - not read
     - not read
     - 0
     - not run
     - 92,708 die
   * - `release-1-2 <2026-12-25-release-1-2.rst>`_ G
     - 2f418f4
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS (release 1.2)
     - +20.2
     - 0
     - +17.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `release-1-2 <2026-12-25-release-1-2.rst>`_ G
     - 2f418f4
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS (release 1.2)
     - +8.9
     - 0
     - +13.2
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `port-disable-signoff <2026-12-25-port-disable-signoff.rst>`_ H
     - e074514
     - ``alb_slice`` ECO
     - whole sign-off, SIGNOFF FAIL (slack, electrical)
     - -0.3
     - -0.3
     - +20.1 (stage)
     - not recorded
     - 0 (DRC PASS)
     - 18,215 die
   * - `release-1-3 <2026-12-26-release-1-3.rst>`_ J
     - ac8a3ef
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS (release 1.2 again)
     - +20.2
     - 0
     - +17.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `release-1-3 <2026-12-26-release-1-3.rst>`_ J
     - ac8a3ef
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS (release 1.2 again)
     - +8.9
     - 0
     - +13.2
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `release-1-3 <2026-12-26-release-1-3.rst>`_ J
     - ac8a3ef
     - ``alb_slice`` ECO
     - whole sign-off, SIGNOFF PASS (release 1.3)
     - +17.6
     - 0
     - +18.6
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `release-1-3 <2026-12-26-release-1-3.rst>`_ J
     - ac8a3ef
     - ``maracas_alb`` ECO
     - whole sign-off, SIGNOFF PASS (release 1.3)
     - +2.4
     - 0
     - +17.1
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `port-disable-misses <2026-12-26-port-disable-misses.rst>`_ K
     - 4d6a797
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS (release 1.2)
     - +20.2
     - 0
     - +17.7
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `port-disable-misses <2026-12-26-port-disable-misses.rst>`_ K
     - 4d6a797
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS (release 1.2)
     - +8.9
     - 0
     - +13.2
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `port-disable-misses <2026-12-26-port-disable-misses.rst>`_ K
     - 4d6a797
     - ``alb_slice`` ECO
     - whole sign-off, SIGNOFF PASS (release 1.3 not cut)
     - +17.6
     - 0
     - +18.6
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `port-disable-misses <2026-12-26-port-disable-misses.rst>`_ K
     - 4d6a797
     - ``maracas_alb`` ECO
     - whole sign-off, SIGNOFF PASS (release 1.3 not cut)
     - +12.0
     - 0
     - +16.6
     - 0
     - 0 (DRC PASS)
     - 92,708 die
   * - `release-1-3-layout <2026-12-27-release-1-3-layout.rst>`_ L
     - b275c80
     - ``alb_slice``
     - trial sign-off on the working tree, all but record passed
     - +21.0
     - 0
     - +16.1
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `release-1-3-layout <2026-12-27-release-1-3-layout.rst>`_ M
     - 2a8a479
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS (release 1.3 not cut)
     - +21.0
     - 0
     - +16.1
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `release-1-3-layout <2026-12-27-release-1-3-layout.rst>`_ M
     - 2a8a479
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS (release 1.3 not cut)
     - +12.9
     - 0
     - +8.8
     - 0
     - 0 (DRC PASS)
     - 92,470 die
   * - `clock-ir-twins <2026-12-27-clock-ir-twins.rst>`_ trials
     - working tree
     - ``maracas_alb``
     - final stage, trial layouts (twins in the grid stage)
     - -68.4 to +6.3
     - -171.5 to 0
     - +10.7 to +11.7
     - 0
     - 0 markers
     - 92,470 die
   * - `clock-ir-twins <2026-12-27-clock-ir-twins.rst>`_ N
     - 964b94e
     - ``alb_slice``
     - whole sign-off, SIGNOFF PASS (release 1.3 not cut)
     - +21.0
     - 0
     - +16.1
     - 0
     - 0 (DRC PASS)
     - 18,215 die
   * - `clock-ir-twins <2026-12-27-clock-ir-twins.rst>`_ N
     - 964b94e
     - ``maracas_alb``
     - whole sign-off, SIGNOFF PASS (release 1.3 not cut)
     - +12.9
     - 0
     - +8.8
     - 0
     - 0 (DRC PASS)
     - 92,470 die
