Clean-checkout sign-off: eighth build
=====================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit 4c7ff9d,
the release 1.0.1 candidate, with an empty ``build/``, started at 09:22 UTC.
It is the first build in which the top's clock gates are moved to the
centre of their loads and held FIRM before the clock tree
(``flow/clock_gates.tcl``, run record "Clean-checkout sign-off: seventh
build", section Cause). No commit was pulled and no stage was run by hand.
Trial builds of release 1.1 and the release runs shared the machine with
it.

``make signoff`` ended after 283 minutes with the partition's sign-off
run failed: the fourth pass of the kit's extra DRC rules had not finished
after 180 minutes and was stopped, so the drc check could not judge the
GDS. The top's sign-off run did not start, since it reads the
partition's. Every own check passed, and the release runs of 4c7ff9d on
this build's layout passed at both levels. Release 1.0.1 is therefore not
made from this build.

The partition's final DEF and timing views are the same byte for byte as
the seventh build's, its GDS has the same content (``strmcmp`` finds no
difference), and the top's placement is the same too. At the
clock tree the tree builder then kept the sorter gate whole, inserted 8
delay buffers as in release 1.0, and the top came out as the trial on the
seventh build's placement had shown::

    [INFO FLW-0124] 1 clock gates moved to the centre of their loads and held FIRM
    [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1811 sinks.
    [INFO CTS-0036]  inserted 8 delay buffers

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis, floorplan, placement, scan
     - 12 min
     - 20 min
   * - clock tree
     - 182 s
     - 173 s
   * - global route with the trunk pass
     - 1,293 s
     - 881 s
   * - route, antenna session and fill
     - 2,842 s (router violations 8,457, 1,210, 945, 0)
     - 1,861 s
   * - post-route repair
     - 161 s, no miss, route unchanged
     - 1,218 s, 64 hold misses at the port margin repaired with 74 cells
   * - final and views
     - 337 s and 199 s
     - 349 s
   * - ``signoff run --record``
     - SIGNOFF FAIL, 27 passed, drc timed out (-j 8, 10:50 to 14:04 UTC)
     - not run

Own checks
----------

Every own check of ``make signoff`` passes:

* flat timing at sign-off's RC corners::

    flat_timing: PASS, slow setup worst slack 0.049 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.250 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 3.807 ns at u_part3/g_bank[2].u_acc_bank/weight_2[4]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: PASS, slow clk skew 0.560 ns, earliest 3.247 ns at u_mask_threshold/square_v[4]$_DFF_P_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 3.135 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.055 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk skew 0.346 ns, earliest 1.466 ns at u_mask_threshold/square_v[4]$_DFF_P_/CLK, limit 0.7 ns

* clock trunk layers and width (317 and 329 trunk nets, all with the
  trunk rule, no wire below Metal4 beyond pin access) and spacing::

    hough_part   Metal4    0.420    21818.7    4514.1      0       0.0      0.0      0.440  (971.52, 1021.64), clknet_5_9_0_lane_clk (wire), clknet_1_1_1_clk_regs
    hough_part   Metal5    0.420    24092.7    3768.2      0       0.0      0.0      0.420  (592.60, 565.94), clknet_4_3_0_clk_regs (wire), clknet_6_12_0_clk_regs
    ebsd_hough   Metal4    0.420    24226.0    4108.1      0       0.0      0.0      0.440  (2898.24, 1955.74), clknet_6_62__leaf_sorter_clk (wire), clknet_5_31_0_sorter_clk
    ebsd_hough   Metal5    0.420    59757.1    3375.9      0       0.0      0.0      0.420  (1330.90, 1740.48), clknet_5_12_0_clk_regs (wire), clknet_3_1_2_clk_regs

* the strict antenna deck on the merged GDS::

    antenna_strict: worst metal ratio 210.8 (Ant.b_Metal2), 2 gates at (373.6, 173.5) um in cell hough_part

* scan shift through all 19 chains, the four-state reset simulation on the
  synthesized netlists and the RTL, utilization 53.0%, hold share 3.09%
  (partition) and 2.48% (top), channels 39.68 um.

Release runs
------------

The release runs were made beside the build, from a clone of 4c7ff9d next
to the repository so that the lock was compared, on this build's routed
levels, with ``-j 4``:

* ``hough_part``: SIGNOFF PASS, 30 passed (11:07 to 11:41 UTC). Setup
  +0.049 ns (func) and +4.709 ns (shift), hold +0.055 ns, IR drop VDD
  0.092% and VSS 0.105%, 49,641 placed cells.
* ``ebsd_hough``: SIGNOFF PASS, 31 passed (12:38 to 13:41 UTC). Setup
  +0.190 ns (func) and +2.744 ns (shift), hold +0.069 ns, clock skew
  0.518 ns, IR drop VDD 0.105% and VSS 0.131%, 29,978 placed cells,
  215.7 mW at the workload.

``make handoff`` in the build's clone wrote the 24 hand-off files and
found the partition's Liberty and LEF equal to the views that the top
read. The hand-off reports (``runs/handoff-reports.rst``) and the
end-of-life timing (``runs/eol-timing.rst``) were made from the release
runs and this build's flat netlists and parasitics.

Partition DRC time-out
----------------------

The drc check runs the kit's main deck and six passes of extra rules,
several at a time and each single-threaded, and gives each KLayout run
180 minutes::

    ERROR drc          2 of 3 items passed, 11454 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../signoff/hough_part/drc/extra4.log
    SIGNOFF FAIL hough_part (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The fourth pass took 166 minutes on the same GDS in the seventh build
(05:27 to 08:14 UTC) and found nothing. In this build it ran from 11:04
UTC with the machine's 15 cores loaded 12 to 18 deep by the release 1.1
trial builds, the release runs and the other sign-off checks, and it was
stopped at 14:04. Its first pass took 129 minutes against 117. The GDS is
unchanged, so only the time-out was missed; the extra rules were not
judged on this run.

The partition's configuration now sets ``patience = 2``, which doubles
every tool's time-out, to 360 minutes for a pass of the extra rules. The
next clean-checkout build also keeps the machine free of trial builds
while the partition's DRC runs.

Compared with the seventh build
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Seventh build (3805a6d)
     - Eighth build (4c7ff9d)
   * - top ``signoff run --release``
     - SIGNOFF FAIL, setup -0.089 ns
     - SIGNOFF PASS, 31
   * - top setup func / shift, hold
     - -0.089 / +2.887, +0.080 ns
     - +0.190 / +2.744, +0.069 ns
   * - flat slow setup, hold, insertion, skew
     - -0.455, +0.250, 4.074, 0.941 ns
     - +0.049, +0.250, 3.807, 0.560 ns
   * - flat fast setup, hold, insertion, skew
     - +2.959, +0.055, 1.913, 0.504 ns
     - +3.135, +0.055, 1.811, 0.346 ns
   * - delay buffers in the top's tree
     - 22
     - 8
   * - IR drop of the top, VDD / VSS
     - 0.115% / 0.121%
     - 0.105% / 0.131%
