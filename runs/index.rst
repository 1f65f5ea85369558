Runs
====

Each row is one run of the flow or of the sign-off command that decided
something. Slack is setup at the slow corner (slow_1p08V_125C) with the
end-of-life derates, hold at the worst corner reported by the flow; both
come from placement parasitics with ideal clocks until the clock tree is
built, and from sign-off's extraction for routed runs unless marked.
Overflow is global routing's; DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - hough_part
     - 72109ef
     - detailed placement
     - +0.12
     - 0
     - -0.33
     - not run
     - not run
     - 646,800 (+602,601 SRAM)
     - `partition-first-placement`_
   * - 2
     - ebsd_hough
     - 72109ef
     - detailed placement
     - +0.79
     - 0
     - -0.23
     - not run
     - not run
     - about 450,000 (own cells)
     - `top-first-placement`_
   * - 3
     - ebsd_hough (RTL)
     - 3a3ab38
     - bench
     - 
     - 
     - 
     - 
     - 
     - 
     - `bench-first-run`_
   * - 4
     - ebsd_hough (RTL)
     - 72109ef and after
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `mutants-first-run`_

   * - 5
     - hough_part
     - 78d8ef0
     - GDS, sign-off timing
     - +0.083
     - 0
     - -0.007 (fast)
     - 0
     - 0
     - 52.4% utilization
     - `partition-first-route`_
   * - 6
     - ebsd_hough (RTL)
     - after 469720a
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `mutants-second-run`_
   * - 7
     - hough_part
     - a42778d
     - GDS, whole sign-off
     - +0.039
     - 0
     - +0.026
     - 0
     - 0
     - 729,516 (+602,601 SRAM)
     - `partition-second-route`_
   * - 8
     - ebsd_hough
     - a42778d
     - GDS, whole sign-off
     - +0.140
     - 0
     - +0.083
     - 0
     - 0
     - 502,275 (own cells)
     - `top-first-route`_
   * - 9
     - both, flat
     - a42778d
     - flat timing
     - +0.056
     - 0
     - +0.021
     - 
     - 
     - 
     - `top-first-route`_
   * - 10
     - hough_part
     - 64a94c8
     - GDS, whole sign-off (PASS)
     - +0.044
     - 0
     - +0.060
     - 0
     - 0
     - 730,487 (+602,601 SRAM)
     - `post-route-repair`_
   * - 11
     - ebsd_hough
     - 64a94c8
     - GDS, whole sign-off (PASS)
     - +0.240
     - 0
     - +0.036
     - 0
     - 0
     - 507,386 (own cells)
     - `post-route-repair`_
   * - 12
     - both, flat
     - 64a94c8
     - flat timing
     - +0.060
     - 0
     - +0.014
     - 
     - 
     - 
     - `post-route-repair`_

   * - 13
     - ebsd_hough (RTL)
     - after 9e7794d
     - mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - `mutants-third-run`_

   * - 14
     - hough_part
     - 6650151
     - post-route repair (failed)
     - +0.041
     - 
     - -0.000
     - 0
     - 0
     - 
     - `clean-checkout-signoff`_
   * - 15
     - hough_part (trials)
     - after 9e7794d
     - detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
     - `clock-trunk-routing`_
   * - 16
     - both
     - b1d1d09 to cf18270
     - sign-off (both failed)
     - +0.229 (top)
     - 0
     - +0.090 (top)
     - 0
     - 0
     - 
     - `clean-checkout-second`_
   * - 17
     - hough_part
     - ccab7ba
     - sign-off PASS
     - +0.049
     - 0
     - +0.053
     - 0
     - 0
     - 730,496
     - `clean-checkout-third`_
   * - 18
     - ebsd_hough
     - 604c9a7
     - sign-off PASS
     - +0.237
     - 0
     - +0.073
     - 0
     - 0
     - 509,157
     - `clean-checkout-third`_
   * - 19
     - both (forced repair)
     - 604c9a7
     - routing, lvs, antenna PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - `post-route-repair-reroute`_
   * - 20
     - both
     - e3f3539
     - partition sign-off PASS; own checks (strict antenna FAIL); top sign-off running
     - 
     - 
     - 
     - 0
     - 0
     - 
     - `clean-checkout-fourth`_
   * - 21
     - both
     - 9925215
     - partition sign-off PASS; top sign-off FAIL (antenna, one net of the post-route repair); own checks pass but the strict antenna deck
     - +0.043 / +0.345
     - 0
     - +0.056 / +0.087
     - 0
     - 0
     - 731,112 / 506,033
     - `clean-checkout-fifth`_
   * - 22
     - both
     - de7e111
     - make signoff from a clean clone, 316 min: SIGNOFF PASS at both levels; every own check passes
     - +0.043 / +0.345
     - 0
     - +0.056 / +0.087
     - 0
     - 0
     - 731,112 / 506,043
     - `clean-checkout-sixth`_
   * - 23
     - both
     - 6dd6767
     - release runs on the sixth build's layout: SIGNOFF PASS at both levels; hand-off views
     - +0.043 / +0.345
     - 0
     - +0.056 / +0.087
     - 0
     - 0
     - 731,112 / 506,043
     - `release-1.0`_
   * - 24
     - hough_part
     - 3805a6d
     - route and post-route repair with spacing patches, on the sixth build's global route: 0 trunk segments under 0.42 um
     - +0.049 (extracted route)
     - 0
     - +0.036 (extracted route)
     - 0
     - 0
     - not read
     - `clock-trunk-spacing`_
   * - 25
     - ebsd_hough
     - 3805a6d
     - the same on the top: repair of 36 cells, 0 trunk segments under 0.42 um
     - +0.33 (after repair)
     - 0
     - +0.09 (after repair)
     - 0
     - 0
     - not read
     - `clock-trunk-spacing`_
   * - 26
     - both
     - 3805a6d
     - make signoff from a clean clone (seventh build): partition as the trial; top sign-off setup and flat skew fail after the tree builder cloned the sorter gate
     - +0.049 / -0.089
     - not read
     - +0.055 / +0.080
     - 0
     - 0
     - 731,123 / 505,740
     - `clean-checkout-seventh`_
   * - 27
     - both
     - 4c7ff9d
     - make signoff from a clean clone (eighth build), release 1.0.1 candidate: partition sign-off fails, its extra DRC pass timed out at 180 min; top sign-off not run; release runs SIGNOFF PASS at both levels; every own check passes
     - +0.049 / +0.190
     - not read
     - +0.055 / +0.069
     - 0
     - 0
     - 731,123 / 509,547
     - `clean-checkout-eighth`_
   * - 28
     - both
     - fe77f73, c88c108, 1b23395
     - release 1.1 trial: with all 54 new gates the top's flat skew is 1.056 ns; with the top's FIFO gates withdrawn and the new outline, flat timing passes (skew 0.522 ns), partition 41,050 cells at 52.0%, one reset net over the slew limit after the post-route repair
     - +0.033 / +0.033 (flat)
     - 0
     - +0.073 / +0.195 (flat)
     - 0
     - 0
     - 674,311 / 499,553
     - `release-1.1-trial`_
   * - 29
     - both
     - 6549f3b
     - make signoff from a clean clone (ninth build), release 1.0.1: SIGNOFF PASS at both levels (partition 28 with the kit's extra DRC rules, top 29) in 329 min, every own check passes; release runs SIGNOFF PASS 30 / 31; routed DEF and netlists the same as the eighth build's
     - +0.049 / +0.190
     - not read
     - +0.055 / +0.069
     - 0
     - 0
     - 731,123 / 509,547
     - `clean-checkout-ninth`_
   * - 30
     - hough_part
     - 3153c9b
     - release 1.1 trial partition, post-route repair with placement estimates for changed nets and its buffers sized to sg13g2_buf_4: the 9 slew misses are gone; sign-off electrical, slack and clocks pass
     - +0.033
     - not read
     - +0.060
     - 0
     - 0
     - 674,309
     - `release-1.1-trial`_
   * - 31
     - hough_part
     - 8fe5cf2
     - tenth clean-checkout build, routed; release run (from b13b49e, its figures recorded) SIGNOFF PASS, 30 checks
     - +0.033
     - 0
     - +0.060
     - 0
     - 0
     - 674,309
     - `clean-checkout-tenth`_
   * - 32
     - ebsd_hough
     - 8fe5cf2
     - tenth clean-checkout build, routed; make signoff 345 min: SIGNOFF PASS 28 / 29 at the two levels, failed on make reset-xsim-rtl alone (Icarus could not compile peak_out); release run (from ad8c343) SIGNOFF PASS, 31 checks
     - +0.455
     - 0
     - +0.057
     - 0
     - 0
     - 499,553
     - `clean-checkout-tenth`_
   * - 33
     - hough_part
     - 0d4ad7b
     - twelfth clean-checkout build, routed; release run (from 409abd7, its figures recorded) SIGNOFF PASS, 30 checks
     - +0.048
     - 0
     - +0.062
     - 0
     - 0
     - 672,275
     - `clean-checkout-twelfth`_
   * - 34
     - ebsd_hough
     - 0d4ad7b
     - twelfth clean-checkout build, routed; release run (from 709967a) SIGNOFF PASS, 31 checks; make signoff (340 min) SIGNOFF PASS 28 / 29 but failed on flat clk skew 0.718 ns at slow (limit 0.7) and the strict antenna deck (235.4 against 220)
     - +0.587
     - 0
     - +0.066
     - 0
     - 0
     - 492,767
     - `clean-checkout-twelfth`_
   * - 35
     - hough_part
     - a781211 (the same database at abf60c2)
     - thirteenth clean-checkout build, routed; whole run SIGNOFF PASS, 28 checks with the kit's extra DRC rules (run twice); release run (from 2a72f6b) SIGNOFF PASS, 30 checks
     - +0.046
     - 0
     - +0.015
     - 0
     - 0
     - 672,500
     - `clean-checkout-thirteenth`_
   * - 36
     - ebsd_hough
     - a781211
     - thirteenth clean-checkout build, first top, routed; sign-off clocks failed (clock slew 164 ps at typical against 150), make clock-trunk failed (8.4 um of Metal3), strict antenna deck failed (351.7 against 220); flat timing passed
     - +0.188
     - 0
     - +0.069
     - 0
     - 0
     - not recorded
     - `clean-checkout-thirteenth`_
   * - 37
     - ebsd_hough
     - abf60c2
     - thirteenth clean-checkout build, top rebuilt from its clock tree; whole run SIGNOFF PASS, 31 checks; release run (from 6dcc6ef) SIGNOFF PASS, 32 checks; every own check passed
     - +0.231
     - 0
     - +0.054
     - 0
     - 0
     - 493,038
     - `clean-checkout-thirteenth`_
   * - 38
     - hough_part
     - 09ceedb
     - first build on a new machine, routed; ``make macro-edges`` FAIL (NW.b 4, M2.b 1,034 markers where banks 1 and 2 abut); the top not built
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - `bank-gap`_
   * - 39
     - hough_part
     - c813c6a (the same database at 8b4d1b2)
     - bank-gap build, routed; whole run SIGNOFF PASS, 29 checks with the kit's extra DRC rules; ``make macro-edges`` PASS
     - +0.056
     - 0
     - +0.067
     - 0
     - 0
     - 670,305
     - `bank-gap`_
   * - 40
     - ebsd_hough
     - c813c6a
     - bank-gap build, first top; stopped in the post-route repair (FLW-0138, a reg_clk trunk on Metal2 between two leaf pins)
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - not recorded
     - `bank-gap`_
   * - 41
     - ebsd_hough
     - 8b4d1b2
     - bank-gap build, top from its post-route repair; whole run SIGNOFF PASS, 31 checks; every own check passed
     - +0.307
     - 0
     - +0.059
     - 0
     - 0
     - 494,411
     - `bank-gap`_
   * - 42
     - hough_part
     - d9444a5 (release 1.1.1's layout)
     - fourteenth clean-checkout build, routed, in one ``make -j 3 signoff NUM_CORES=6`` (156 min, passed); every database equal to run 39's; whole run SIGNOFF PASS, 29 checks with the kit's extra DRC rules; release run SIGNOFF PASS, 30 checks
     - +0.056
     - 0
     - +0.067
     - 0
     - 0
     - 670,305
     - `clean-checkout-fourteenth`_
   * - 43
     - ebsd_hough
     - d9444a5 (release 1.1.1's layout)
     - fourteenth clean-checkout build, routed, in the same ``make signoff``; every database equal to run 41's; whole run SIGNOFF PASS, 31 checks; every own check passed; release run SIGNOFF PASS, 32 checks
     - +0.307
     - 0
     - +0.059
     - 0
     - 0
     - 494,411
     - `clean-checkout-fourteenth`_

.. _partition-first-route: partition-first-route.rst
.. _partition-first-placement: partition-first-placement.rst
.. _top-first-placement: top-first-placement.rst
.. _bench-first-run: bench-first-run.rst
.. _mutants-first-run: mutants-first-run.rst
.. _mutants-second-run: mutants-second-run.rst
.. _partition-second-route: partition-second-route.rst
.. _top-first-route: top-first-route.rst
.. _post-route-repair: post-route-repair.rst
.. _mutants-third-run: mutants-third-run.rst
.. _clean-checkout-signoff: clean-checkout-signoff.rst
.. _clock-trunk-routing: clock-trunk-routing.rst
.. _post-route-repair-reroute: post-route-repair-reroute.rst
.. _clean-checkout-second: clean-checkout-second.rst
.. _clean-checkout-third: clean-checkout-third.rst
.. _clean-checkout-fourth: clean-checkout-fourth.rst
.. _clean-checkout-fifth: clean-checkout-fifth.rst
.. _clean-checkout-sixth: clean-checkout-sixth.rst
.. _release-1.0: release-1.0.rst
.. _clock-trunk-spacing: clock-trunk-spacing.rst
.. _clean-checkout-seventh: clean-checkout-seventh.rst
.. _clean-checkout-eighth: clean-checkout-eighth.rst
.. _release-1.1-trial: release-1.1-trial.rst
.. _clean-checkout-ninth: clean-checkout-ninth.rst
.. _clean-checkout-tenth: clean-checkout-tenth.rst
.. _clean-checkout-twelfth: clean-checkout-twelfth.rst
.. _clean-checkout-thirteenth: clean-checkout-thirteenth.rst
.. _bank-gap: bank-gap.rst
.. _clean-checkout-fourteenth: clean-checkout-fourteenth.rst
