Clean-checkout sign-off: ninth build (release 1.0.1)
=====================================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit 6549f3b
with an empty ``build/``, started at 15:04 UTC. 6549f3b has the flow and
RTL of the eighth build's commit 4c7ff9d; it adds ``patience = 2`` to the
partition's sign-off configuration, which doubles every tool's time-out,
and changes only records and documents besides. No commit was pulled and
no stage was run by hand. Release 1.1 trial runs shared the machine with
it until the partition's DRC had started, and the release runs ran
beside it.

``make signoff`` passed after 329 minutes (``make signoff: 329 min,
passed``): SIGNOFF PASS for ``hough_part`` with 28 checks, the kit's extra
DRC rules included, and for ``ebsd_hough`` with 29, and every own check
passed. The release runs of 6549f3b on this build's layout passed at both
levels, and ``make handoff`` wrote the views from it. Release 1.0.1 is
commit 6549f3b.

The build repeats the eighth exactly where the two can be compared: the
routed DEF, the netlist and the SDC of both levels and the partition's
timing views and LEF are the same byte for byte. The
partition's post-route check found no miss, so its route passed unchanged
(setup +0.049 ns, hold +0.036 ns in func mode); the top's found 64 hold
misses at the port margin and one in shift mode, repaired with 74 cells.
The detailed router's violations per pass were the same (partition 8,457,
1,210, 945, 0), and every own check printed the same figures as the
eighth build.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis, floorplan, placement, scan
     - 570 s
     - 1,045 s
   * - clock tree
     - 182 s
     - 166 s
   * - global route with the trunk pass
     - 1,065 s
     - 798 s
   * - route, antenna session and fill
     - 2,560 s
     - 2,001 s
   * - post-route repair
     - 184 s, no miss, route unchanged
     - 1,230 s, 74 cells
   * - final and views
     - 316 s and 185 s
     - 376 s
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed, with the kit's extra DRC rules (-j 8, 16:35 to 19:30 UTC)
     - SIGNOFF PASS, 29 passed (19:30 to 20:34 UTC)

Own checks
----------

Every own check of ``make signoff`` passes, with the eighth build's
figures:

* flat timing at sign-off's RC corners::

    flat_timing: PASS, slow setup worst slack 0.049 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.250 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 3.807 ns at u_part3/g_bank[2].u_acc_bank/weight_2[4]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: PASS, slow clk skew 0.560 ns, earliest 3.247 ns at u_mask_threshold/square_v[4]$_DFF_P_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 3.135 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.055 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk skew 0.346 ns, earliest 1.466 ns at u_mask_threshold/square_v[4]$_DFF_P_/CLK, limit 0.7 ns

* clock trunk spacing, per level and layer (rule 0.420 um; trunk length,
  pin access, segments under the rule, their length, closest distance)::

    hough_part   Metal4    0.420    21818.7    4514.1      0       0.0      0.0      0.440  (971.52, 1021.64), clknet_5_9_0_lane_clk (wire), clknet_1_1_1_clk_regs
    hough_part   Metal5    0.420    24092.7    3768.2      0       0.0      0.0      0.420  (592.60, 565.94), clknet_4_3_0_clk_regs (wire), clknet_6_12_0_clk_regs
    ebsd_hough   Metal4    0.420    24226.0    4108.1      0       0.0      0.0      0.440  (2898.24, 1955.74), clknet_6_62__leaf_sorter_clk (wire), clknet_5_31_0_sorter_clk
    ebsd_hough   Metal5    0.420    59757.1    3375.9      0       0.0      0.0      0.420  (1330.90, 1740.48), clknet_5_12_0_clk_regs (wire), clknet_3_1_2_clk_regs

* the strict antenna deck on the merged GDS::

    antenna_strict: 4 gates on 2 nets reported; 0 nets over 220, 2 from 200 to 220, 0 at or over the via limit
    antenna_strict: worst metal ratio 210.8 (Ant.b_Metal2), 2 gates at (373.6, 173.5) um in cell hough_part

* scan shift through all 19 chains, the four-state reset simulation on the
  synthesized netlists and the RTL, utilization 53.0%, hold share 3.09%
  (partition) and 2.48% (top), every channel at most 40 um.

The top's pin table (``doc/pin_table.inc``), written again by
``scripts/pin_table.py`` from this build's routed top, is the same byte
for byte as the one from the fifth build.

Release runs
------------

The release runs were made beside the build, from a clone of 6549f3b
next to the repository so that the lock was compared, on this build's
routed levels, with ``-j 4``:

* ``hough_part``: SIGNOFF PASS, 30 passed (16:40 to 17:16 UTC). Setup
  +0.049 ns (func) and +4.709 ns (shift), hold +0.055 ns, 48.5 mW at the
  workload.
* ``ebsd_hough``: SIGNOFF PASS, 31 passed (18:07 to 19:11 UTC). Setup
  +0.190 ns (func) and +2.744 ns (shift), hold +0.069 ns, IR drop VDD
  0.105% and VSS 0.131%, 215.7 mW at the workload (the four partitions
  included).

Both runs passed the same checks as the eighth build's release runs, with
the same figures.

``make handoff -o hough_part-abstract -o ebsd_hough-final`` in the build's
clone wrote the 24 hand-off files and found the partition's Liberty and
LEF equal to the views that the top read. Against the eighth build's
``MANIFEST``, 18 files have the same sha256; the two GDS files and six SPEF
files have the same size and differ only in the dates that the tools
write into them. The hand-off reports (``runs/handoff-reports.rst``) and
the end-of-life timing (``runs/eol-timing.rst``, 18 rows, none negative)
were written again from the release runs and this build's flat netlists
and parasitics, with the same figures.

Partition DRC
-------------

The kit's extra rules ran in six passes, several at a time, each
single-threaded. The fourth took 10,505 s (175 minutes), under the
180-minute time-out that stopped it in the eighth build and within the
360 minutes that ``patience = 2`` now gives; the first took 7,603 s. Every
pass and the main deck found no violation::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 11041 s

Memory
------

At about 17:00 UTC the kernel's out-of-memory killer ended two processes
of a release 1.1 trial sign-off run of the top, which was running beside
this build (its sign-off process, 8 GB resident, and a KLayout run of 11 GB). No
process of this build or of the release runs was ended: every one of them
wrote its result. The trial runs were stopped after that, and no further
trial ran beside the build's top sign-off.
