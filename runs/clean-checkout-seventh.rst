Clean-checkout sign-off: seventh build
======================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit 3805a6d,
the release 1.0.1 candidate, with an empty ``build/``, started at 04:01
UTC. It is the first build with the clock trunks' spacing patches (run
record "Clock trunk spacing"). No commit was pulled and no stage was run
by hand. Trial runs and the release runs shared the machine with it, so
its stage times are longer than the sixth build's.

The partition came out as the trial had predicted. The top did not. Its
flat timing fails at the slow corner: clock skew 0.941 ns against 0.7 ns,
and setup -0.455 ns on an input port's path. Release 1.0.1 is therefore
not made from this build.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis, floorplan, placement, scan
     - 12 min
     - 13 min
   * - clock tree
     - 217 s
     - 115 s
   * - global route with the trunk pass
     - 1,005 s
     - 530 s
   * - route, antenna session and fill
     - 2,268 s (router violations 8,457, 1,210, 945, 0, as in the trial)
     - 1,831 s
   * - post-route repair
     - 145 s, no miss, route unchanged
     - 1,408 s, hold repaired
   * - final and views
     - 322 s and 212 s
     - 338 s
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed (-j 8, ended 08:28; drc with the extra rules 10,459 s)
     - not finished when this record was written; the release run below fails

Clock trunk spacing
-------------------

The spacing check passes at both levels (``make clock-trunk``)::

    hough_part   Metal4    0.420    21818.7    4514.1      0       0.0      0.0      0.440  (971.52, 1021.64), clknet_5_9_0_lane_clk (wire), clknet_1_1_1_clk_regs
    hough_part   Metal5    0.420    24092.7    3768.2      0       0.0      0.0      0.420  (592.60, 565.94), clknet_4_3_0_clk_regs (wire), clknet_6_12_0_clk_regs
    ebsd_hough   Metal4    0.420    21867.2    4060.3      0       0.0      0.0      0.440  (3104.64, 1815.86), clknet_6_36__leaf_sorter_clk (wire), clknet_5_18_0_sorter_clk
    ebsd_hough   Metal5    0.420    45722.8    3485.5      0       0.0      0.0      0.420  (1549.78, 1691.34), clknet_6_28_0_clk_regs (wire), clknet_6_27_0_clk_regs
    clock_trunk_spacing: PASS

The layer check passes too: no trunk wire below Metal4 beyond pin
access, 317 and 316 trunk nets, all with the trunk rule.

Flat timing
-----------

``make flat-timing`` at sign-off's RC corners::

    flat_timing: FAIL, slow setup worst slack -0.455 ns, total negative slack -10.409 ns
    flat_timing: PASS, slow hold worst slack 0.250 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 4.074 ns at u_part0/g_bank[2].u_acc_bank/weight_2[4]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: FAIL, slow clk skew 0.941 ns, earliest 3.134 ns at u_sorter/inserted[20]$_DFFE_PP_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 2.959 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.055 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk skew 0.504 ns, earliest 1.410 ns at u_sorter/inserted[20]$_DFFE_PP_/CLK, limit 0.7 ns

The failing setup path runs from the input port ``pix_tvalid`` to
``u_regs/pattern_kernel[14]``. Its budget counts from the mean clock
arrival, and the top's registers are clocked about 0.7 ns before it. So
it fails for the same reason as the skew.

The clock arrivals at the slow corner, read in the same flat session for
each group of registers (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Sixth build: median (min to max)
     - Seventh build: median (min to max)
   * - ``u_part0`` registers
     - 3.534 (3.277 to 3.617)
     - 3.979 (3.727 to 4.074)
   * - ``u_part1``
     - 3.538 (3.282 to 3.621)
     - 3.963 (3.712 to 4.059)
   * - ``u_part2``
     - 3.689 (3.432 to 3.772)
     - 3.744 (3.492 to 3.839)
   * - ``u_part3``
     - 3.706 (3.449 to 3.789)
     - 3.580 (3.329 to 3.676)
   * - sorter, behind ``u_sorter_gate``
     - 3.481 (3.458 to 3.767)
     - 3.279 (3.134 to 3.682)
   * - the top's other registers
     - 3.394 (3.221 to 3.516)
     - 3.494 (3.315 to 3.600)
   * - clock at each partition's root buffer, ``u_part0`` to ``u_part3``
     - 1.586, 1.589, 1.769, 1.780
     - 2.089, 2.079, 1.885, 1.633

The partitions' own trees are the same in both builds. The top's tree
delivers the clock to ``u_part0`` and ``u_part1`` 0.45 ns after
``u_part3``, against 0.19 ns in the sixth build. It also clocks the
sorter 0.2 ns earlier.

Release runs
------------

The release runs were made beside the build, from a clone of 3805a6d next
to the repository so that the lock was compared, on this build's routed
levels:

* ``hough_part``: SIGNOFF PASS, 30 passed (1,843 s at -j 4). Setup +0.049
  ns (func) and +4.709 ns (shift), hold +0.055 ns, IR drop VDD 0.092% and
  VSS 0.105%, 49,641 placed cells.
* ``ebsd_hough``: SIGNOFF FAIL, 29 passed, failed slack and record::

      FAIL  slack        38 of 39 items passed, 1393 s
              fail setup_slack_ns: -0.088638, recorded as 0.34516 (within 0.17)
      SIGNOFF FAIL ebsd_hough (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

  The failing paths run from the port ``pix_tvalid`` to
  ``u_regs/pattern_kernel`` (-0.089 ns at slow), as in flat timing. Hold
  is +0.080 ns, shift setup +2.887 ns, IR drop VDD 0.115% and VSS 0.121%.

Cause
-----

The top's placement differs from the sixth build's, though its synthesis
and floorplan are the same byte for byte. The partition's timing views
changed by a few picoseconds with the new route, and the timing-driven
placement follows them. On this placement the tree builder cloned the
sorter's clock gate::

    [INFO CTS-0011]  Clock net "clk" for macros has 6 sinks.
    [INFO CTS-0010]  Clock net "clonenet_1_sorter_clk" has 16 sinks.
    [INFO CTS-0010]  Clock net "sorter_clk" has 2102 sinks.

The builder clones a clock gate when the Steiner tree of its loads has an
edge longer than the resizer's maximum wire length. The clone drives 16
of the sorter's registers and becomes a sixth sink of the macro tree,
which carries the four partitions' clock pins and the sorter gate. To
balance the sinks' insertion delays, the builder put 22 delay buffers on
that tree instead of 8. Five of them lie in a chain on the branch to
``u_part0`` and ``u_part1``, which had none in the sixth build. At placement parasitics the partitions'
clock pins were within 0.07 ns of each other. After routing, the chain
was 0.45 ns slower than the branch to ``u_part3``.

Fix, tried at the clock tree only
---------------------------------

Before the tree is built, each clock gate is moved to the centre of its
loads, as the builder moves a gate it clones, and held FIRM. The builder
neither clones nor moves a fixed gate. On a copy of this build's placed
top, the clock tree stage then gave, at placement parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Arrival
     - Sixth build
     - Seventh build
     - Seventh build's placement, gates held
   * - partition clock pins, ``u_part0`` to ``u_part3``
     - 2.632, 2.677, 2.569, 2.642
     - 2.634, 2.589, 2.607, 2.568
     - 2.619, 2.662, 2.572, 2.640
   * - ``u_sorter_gate`` output
     - 2.491
     - 2.897
     - 2.495
   * - sorter registers, median (min to max)
     - 4.310 (4.265 to 4.929)
     - 4.118 (3.959 to 4.265)
     - 4.323 (4.177 to 4.942)
   * - macro tree sinks
     - 5
     - 6 (one cloned gate)
     - 5

The gates held FIRM but left in place were worse: the partition pins came
out 0.44 ns apart.

The fix was then taken on through global route, route, post-route repair
and final on that copy, with the flow of 3805a6d and the gate hold
(``flow/clock_gates.tcl``), at 4 threads, beside the partition of this
build. The repair put 74 delay cells on 64 hold misses of 0.050 ns and
left setup +0.13 ns and hold +0.06 ns by the flow's own check. Flat
timing (``make flat-timing`` at sign-off's RC corners) then passes::

    flat_timing: PASS, slow setup worst slack 0.049 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.250 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 3.807 ns at u_part3/g_bank[2].u_acc_bank/weight_2[4]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: PASS, slow clk skew 0.560 ns, earliest 3.247 ns at u_mask_threshold/square_v[4]$_DFF_P_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 3.135 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.055 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk skew 0.346 ns, earliest 1.466 ns at u_mask_threshold/square_v[4]$_DFF_P_/CLK, limit 0.7 ns

The spacing check passes on that top too (closest 0.440 um on Metal4 and
0.420 um on Metal5, 0 segments under the rule). Sign-off was not run on
it, so its sign-off setup on the ``pix_tvalid`` paths is not yet known.

Not run or not finished
-----------------------

* ``make handoff`` and the hand-off reports were not made from this
  build, since neither level set is releasable.
* Sign-off was not run on the top rebuilt with the fix.
* The top's ``signoff run --record`` (started after the partition's, at
  08:29) was still running when this record was written.

The other own checks passed: strict antenna deck (worst ratio 210.8 at
Metal2, inside a partition), scan shift through all 19 chains, the
four-state reset simulation, utilization 53.0%, hold share and channels.
