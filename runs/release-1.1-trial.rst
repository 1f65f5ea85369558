Release 1.1 trial build
=======================

Release 1.1 moves storage behind clock gates and shares tie cells (Plan,
section Area recovery). Before the RTL froze, its changes were taken
through both levels twice, with ``NUM_CORES=4`` on builds of their own:

* on the release 1.0 outline, with all 54 new gates (commit fe77f73, the
  top again from its clock tree at c88c108, which holds the clock gates
  FIRM before the tree as release 1.0.1 does). This is the clock-tree
  trial that the plan asks for.
* on the release 1.1 outline, with the top's 40 FIFO entry gates withdrawn
  (commit 1b23395).

These commits, the directed bench and the record "Mutants: release 1.1"
are on the branch ``outline11``, which joins the main line once release
1.0.1 is made. Neither build ran the whole sign-off. Flat timing, the sign-off timing
group of the partition and the function checks were run as listed below.

Partition
---------

On the release 1.0 outline the partition held 40,887 placed cells
(672,620 um2), 50.7% with the banks. The tie sharing step
(``flow/tie_share.tcl``) reports::

    [INFO FLW-0122] sg13g2_tiehi: 4170 tie cells before, 1391 after, 0 left alone
    [INFO FLW-0123] sg13g2_tiehi: 4170 pins in 1391 groups, largest fanout 7, farthest pin 30.7 um from its tie cell
    [INFO FLW-0122] sg13g2_tielo: 893 tie cells before, 137 after, 4 left alone

The 14 new gates each get a tree of their own. The builder hangs every
gate on the tree of the banks' clock pins and balances it there::

    [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1136 sinks.
    [INFO CTS-0010]  Clock net "u_nms/store_clk" has 1392 sinks.
    [INFO CTS-0036]  inserted 25 delay buffers

On the smaller outline the partition routed at 52.0% with 41,050 cells.
The post-route check found one setup miss (-0.034 ns), which the flow's
post-route repair fixed with 11 cells. Its second route, however, left
one reset net over the slew limit, driven by a ``sg13g2_buf_1`` 560 um
from two of its loads and carrying four antenna diodes::

    place14237/A                            1.20    1.48   -0.28 (VIOLATED)
    fanout18723/X                           1.20    1.47   -0.27 (VIOLATED)

The net was made by the repair itself. The route's antenna session had
put four diodes on a reset buffer's net of eight loads, and the repair
split that net of 12 with two ``sg13g2_buf_1``, without parasitics::

    place14238/X                              8     12     -4 (VIOLATED)
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.

The repair judges its nets before the second route only, so it did not
see the miss that it made. Sign-off's timing group on this partition
passes slack in every mode and corner (setup +0.033 ns, hold +0.073 ns,
clock skew 0.326 ns) and fails electrical on those 9 pins. This is open
for release 1.1. Sign-off does not count antenna diodes as fanout (its
worst partition net in release 1.0.1 reads 3 loads where the net has 12
pins), so the repair need not split such a net. Three trials on a copy of
the routed partition did not stop it. Raising the session's fanout limit
had no effect, since the Liberty's ``default_max_fanout`` of 8 still
applies. Taking the diodes off their nets during ``repair_design``, and
running ``repair_design`` only on a slew or capacitance miss, both left
``repair_design`` with nothing to change, and in both the setup repair
that follows then crashed in the global router's callbacks::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The fix has to come after ``repair_design``, for example by taking out
the buffers that it puts on a net whose loads are within the limit
without the diodes.

Three more trials were run on a copy of the routed trial partition, each
through the second route and the final report:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - 4: list the nets that only their diodes take over 8 loads before
       ``repair_design`` (one net), and take its buffers on those nets out
       again with ``remove_buffers fanout18724 fanout18723``
     - the two buffers were removed (``RSZ-0026 Removed 2 buffers``), and
       the setup repair then crashed as in trials 2 and 3 (signal 11 in
       ``GlobalRouter::addDirtyNet``)
   * - 5: ``estimate_parasitics -placement`` before the extracted
       parasitics are read, so that the resizer estimates each net that
       it changes instead of using wire-load models (``EST-0027`` gone)
     - the same split with two ``sg13g2_buf_1``; the final report reads
       1.34 ns of slew on the same 9 pins, against 1.48 ns
   * - 5 with ``repair_design`` left out, to see whether the crash
       follows the parasitics
     - the setup repair crashed at its first resize, as before
   * - 6: trial 5, and every buffer that ``repair_design`` adds in the
       post-route repair is resized to ``sg13g2_buf_4``, the drive of the
       repair's own buffer for a net over its limit on the routed wire
     - final report: 0 slew, 0 capacitance and 0 fanout misses, worst
       setup slack +0.06 ns; sign-off on it (``--only electrical,slack,clocks``):
       electrical 19 of 19, slack 39 of 39 and clocks 10 of 10 passed,
       setup +0.033 ns, hold +0.060 ns

Trial 6 is in the flow (``flow/eco.tcl``): the repair keeps the split that
the fanout limit asks for, and its buffers drive the routed wire::

    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO FLW-0126] eco: 2 buffers of repair_design sized to sg13g2_buf_4: fanout18723, fanout18724

The crash of the setup repair stays a weakness of the flow: a routed level
whose post-route check finds a setup or hold miss and no net that
``repair_design`` changes stops with signal 11 in the post-route repair. The
build then fails loudly; it does not pass a miss. No release build has
met it, since every release level so far either passed unchanged or had a
net for ``repair_design``.

Clock tree at the top
---------------------

With all 40 FIFO entry gates, flat timing of the first build failed skew
at the slow corner::

    flat_timing: PASS, slow setup worst slack 0.035 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.193 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 4.030 ns at u_pixel_fifo/g_gated.g_entry[1].entry[5]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: FAIL, slow clk skew 1.149 ns, earliest 2.881 ns at u_sorter/insert_valid$_DFF_PN0_/CLK, limit 0.7 ns

Holding the gates FIRM before the tree changed little (insertion 3.912 ns,
skew 1.056 ns). The builder counts a clock gate's input as a sink of the
tree that feeds the partitions, with no insertion delay, and balances it
against the registers' tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 45 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1619 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 89 delay buffers

Each entry gate sits behind a chain of 14 to 17 delay buffers, and the
gate and its two levels of leaf buffers add their delay after the chain.
The sorter gate got no chain. Clock arrival at the slow corner, routed,
from the flat netlists and parasitics:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Registers
     - Count
     - Earliest (ns)
     - Latest (ns)
   * - sorter, behind ``u_sorter_gate``
     - 710
     - 2.857
     - 3.238
   * - top's other registers
     - 1,621
     - 3.122
     - 3.433
   * - partitions (four)
     - 17,612
     - 3.021
     - 3.615
   * - sorter FIFO entries, behind 32 gates
     - 1,408
     - 3.401
     - 3.867
   * - pixel FIFO entries, behind 8 gates
     - 192
     - 3.879
     - 3.912

Withdrawing the sorter FIFO gates alone, as the plan first proposed, would
have left the pixel FIFO at 3.9 ns against the sorter at 2.9 ns. Both
FIFOs keep their hold multiplexers in release 1.1, which the RTL selects
with ``GATED_PIXEL_ENTRIES`` and ``GATED_PEAK_ENTRIES``. The top's tree
is then the one of release 1.0.1::

    [INFO FLW-0124] 1 clock gates moved to the centre of their loads and held FIRM
    [INFO CTS-0011]  Clock net "clk" for macros has 5 sinks.
    [INFO CTS-0036]  inserted 8 delay buffers

Within one partition, the registers behind the new gates arrive 3.24 to
3.33 ns on average (``u_nms``, ``u_conv_engine``, ``u_grp_fifo``,
``u_peak_out``) against 3.15 to 3.29 ns for the free ones, so the gated
branches lie up to 0.18 ns after the earliest bank, against the 0.15 ns
that the plan set. The late branch is ``u_peak_out``'s entries.

Top on the new outline
----------------------

With its FIFO gates withdrawn the top held 28,133 placed cells and the
block 28,133 + 4 x 41,050 = 192,333 (228,542 in release 1.0.1). Tie
sharing left 1,570 tie cells at the top. The post-route check found 5
misses at the port hold margin, which the repair fixed with 3 cells.
Flat timing passes at both of sign-off's RC corners::

    flat_timing: PASS, slow setup worst slack 0.033 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.195 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 3.797 ns at u_part2/g_bank[2].u_acc_bank/read_data[7]$_DFFE_PP_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: PASS, slow clk skew 0.522 ns, earliest 3.275 ns at u_part1/u_nms/line_value[625]$_DFF_P_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 3.315 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.057 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk skew 0.295 ns, earliest 1.474 ns at u_sobel/fetch_pixel[6]$_DFF_P_/CLK, limit 0.7 ns

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (eighth build)
     - 1.1 trial, new outline
   * - partition placed cells, cell area
     - 49,641, 731,123 um2
     - 41,050, 674,311 um2
   * - partition tie cells
     - 5,059
     - 1,524
   * - partition die, utilization routed
     - 1,600 x 1,600 um, 53.0%
     - 1,580.32 x 1,581.10 um, 52.0%
   * - top's own placed cells
     - 29,978
     - 28,133
   * - block placed cells
     - 228,542
     - 192,333
   * - top area (L)
     - 13.95 mm2
     - 13.63 mm2
   * - flat slow setup, hold, insertion, skew
     - +0.049, +0.250, 3.807, 0.560 ns
     - +0.033, +0.195, 3.797, 0.522 ns
   * - flat fast setup, hold, skew
     - +3.135, +0.055, 0.346 ns
     - +3.315, +0.057, 0.295 ns
   * - partition sign-off slack, setup / hold
     - +0.049 / +0.055 ns
     - +0.033 / +0.073 ns (timing group only)

Function
--------

On the 1.1 RTL sign-off's function checks pass at both levels, gatesim
on the new outline's final netlists included. The partition's mutants
count a directed bench on its own ports (``tb_directed``), which catches
one survivor of the design's bench, a stuck bit 23 of a peak strength. The
other nine survivors change no output under the Interface's inputs, as
the run record "Mutants: release 1.1" argues one by one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - All
     - Control
   * - ``hough_part``
     - 29 of 30 (96.7%)
     - 16 of 20 (80%)
   * - ``ebsd_hough``
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)

The top's figures are the same with its FIFO gates withdrawn (the same 30
and 20 mutants are drawn, and the same four survive).

Sign-off runs on the trial
--------------------------

Two release runs of the trial were started beside the release 1.0.1
build, with ``-j 4`` and ``-j 2``, and neither finished:

* the top (``signoff run --release`` of commit 2019a76 on the trial
  layout, built on the partition's views from before the repair's buffer
  sizing): 24 checks passed (lock, design, size, structure, crossings,
  equiv, placement, antenna, electrical, parasitics, slack, corners,
  routing, constrained, clocks, exceptions, sdc, bench, grid, coverage,
  power, ir), and then the kernel's out-of-memory killer ended its
  sign-off process (8 GB resident) and one of its KLayout runs (11 GB)
  while the machine also ran the release 1.0.1 build's sign-off. drc,
  lvs, rtl, gatesim, macros, mutants, goals and record were not judged.
* the partition after the repair's buffer sizing (commit f600af8): lock,
  design, size, structure, bench, crossings, antenna, equiv, grid, macros
  and lvs passed, and the run was then stopped to keep memory for the
  release 1.0.1 build. Its power check alone was run afterwards.

Power at the workload, from sign-off's power check on these runs (the
top's own logic is the sum of its instance table; the block adds four
partitions, as sign-off does):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1 trial
   * - partition
     - 48.53 mW
     - 45.18 mW
   * - top's own logic
     - 21.57 mW
     - 22.71 mW
   * - block
     - 215.70 mW
     - 203.43 mW

Not run
-------

DRC and LVS of the top, the extra DRC rules of the partition, IR drop of
the partition, the fast corner of flat timing on the first build, and the
own checks other than flat timing, utilization and ``make unit-cells``.
