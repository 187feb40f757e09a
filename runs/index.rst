====
Runs
====

Every run of the flow that decided something, newest last. Slack is at the SS corner with 5% OCV and the
specification's uncertainty, from the stage's own report. Placement figures use estimated parasitics and ideal
clocks. Area counts standard cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 300cdbb
     - place
     - -306.4
     - -48,487
     - -5.6 (ideal clock)
     - not routed
     - not run
     - 22,108
     - r01_first_placement.rst
   * - r02
     - 63c675a
     - place
     - +4.8
     - 0
     - -4.9 (ideal clock)
     - not routed
     - not run
     - 22,100
     - r02_placement_met.rst
   * - r03
     - e59d738
     - grt
     - -8.1
     - -18
     - +10.0
     - 0
     - not run
     - 22,972
     - r03_global_route.rst
   * - r03
     - e59d738
     - GDS, sign-off by group
     - -125.8 (extracted)
     - -2,414
     - -14.5 at FF
     - 0
     - 2 router violations
     - 22,972
     - r03_routed.rst
   * - r04
     - 8adf9ce
     - grt
     - -14.5
     - -15
     - +10.0
     - 0
     - not run
     - 22,951
     - r04_routed.rst
   * - r04
     - 8adf9ce
     - GDS, eco and vt, whole sign-off
     - +10.2 (extracted)
     - 0
     - +5.6 at FF
     - 0
     - 0 markers judged
     - 22,979
     - r04_routed.rst
   * - r05 A
     - 82d2c3f
     - place, a fence for each lane
     - -218.9
     - -24,485
     - -4.3 (ideal clock)
     - not routed
     - not run
     - 22,514
     - r05_placement_clock.rst
   * - r05 D
     - 82d2c3f
     - place, channels capped at 30%
     - +4.0
     - 0
     - -5.9 (ideal clock)
     - not routed
     - not run
     - 22,296
     - r05_placement_clock.rst
   * - r06
     - ec6d382
     - grt
     - +7.2
     - 0
     - +10.0
     - 0
     - not run
     - 23,028
     - r06_closing.rst
   * - r06
     - ec6d382
     - GDS, eco and vt, whole sign-off
     - +10.3 (extracted)
     - 0
     - +2.2 at FF
     - 0
     - 0 markers judged
     - 23,068
     - r06_closing.rst
   * - r07
     - ec6d382
     - grt, release 1.0 flow (9b9cb45), repeat tests
     - +20.0
     - 0
     - +10.0
     - 0
     - not run
     - 23,011
     - r07_repeat.rst
   * - r07
     - ec6d382
     - grt, forwarding cells moved (333e6e4)
     - +9.1
     - 0
     - +10.0
     - 0
     - not run
     - 22,984
     - r07_repeat.rst
   * - r08
     - ec6d382 (flow dd330ab)
     - route, release build from an empty build/
     - +10.8 (grt)
     - 0 (grt)
     - +10.0 (grt)
     - 0
     - 0 router violations after detailed route
     - not read
     - r08_release_attempt.rst
   * - r08
     - ec6d382 (flow dd330ab)
     - eco: changed nets stopped on DRT-1231, whole-block fallback in the same session made no progress
     - not read
     - not read
     - not read
     - 0
     - 12,967 router violations left, database saved
     - not read
     - r08_release_attempt.rst
   * - r08
     - ec6d382 (flow 92eedfc, dev)
     - eco in sessions: changed nets stopped on the same pin, also with pin_access run first; whole-block route not run
     - not read
     - not read
     - not read
     - 0
     - stopped by DRT-1231
     - not read
     - r08_release_attempt.rst
   * - r08
     - ec6d382 (flow 92eedfc with the stop pin's net, trial)
     - eco route of 21,856 nets: past the first stop, stopped in the 2nd iteration on another kept pin
     - not read
     - not read
     - not read
     - 0
     - 3,555 after the 1st iteration, then DRT-1231
     - not read
     - r08_release_attempt.rst
   * - r09
     - ec6d382 (flow 3b2d97d)
     - sign-off, release build from an empty build/; eco stage routes the whole block again
     - +16.0 (sign-off)
     - 0
     - +4.8 at FF (sign-off), below the 6 ps target
     - 0
     - 0 router violations; DRC and LVS passed in the sign-off run
     - 23,239 (final design report, with fill)
     - r09_release.rst
   * - r11
     - ec6d382 (flow 7c53bf9 to f2b378f, trial on r09's final database)
     - release 1.1 ECO: first patch routed, sign-off run failed (78 new nets open, two wrong taps); proved patch
       through the ECO session only
     - +0.43 (first patch, flow report)
     - 0
     - +6.96 (first patch, flow report)
     - 0
     - 78 nets open (first patch)
     - 23,243 (final design report, with fill)
     - r11_halt_trial.rst
   * - r10
     - ec6d382 (flow 7c53bf9)
     - sign-off, release 1.0.1 build from an empty build/
     - +16.0 (sign-off)
     - 0
     - +8.9 at FF (sign-off)
     - 0
     - 0 router violations; DRC and LVS passed
     - 23,239 (final design report, with fill)
     - r10_release.rst, r10_views.rst
   * - r12
     - ec6d382 + release 1.1 patch (flow 6150d1b, on r10's final database)
     - release 1.1 ECO routed, sign-off run of smew_prc_halt: 30 passed, record failed (no row yet)
     - +11.8 (sign-off)
     - 0
     - +8.0 at FF (sign-off)
     - 0
     - 0 router violations; DRC and LVS passed
     - not read
     - r12_halt_on_r10.rst
   * - r13
     - dfe924b (flow 59f0625; stage inputs as at adeff4c)
     - sign-off of both levels from an empty build/ (release 1.0.2 and its release 1.1 ECO), 12 threads
     - +12.2 (sign-off); release 1.1 +12.6
     - 0
     - +9.3 at FF (sign-off); release 1.1 +9.2
     - 0
     - 0 router violations; DRC and LVS passed at both levels
     - 23,163 (final design report, with fill)
     - r13_release.rst
