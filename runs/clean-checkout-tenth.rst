Clean-checkout sign-off: tenth build (release 1.1 design)
=========================================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit 8fe5cf2
with an empty ``build/``, started at 20:54 UTC. 8fe5cf2 is the first
commit with release 1.1's RTL, constraints and flow on the main line
(plan, section Area recovery): shared tie cells, the partition's storage
behind 14 clock gates, the outline for 52% routed utilization and the
post-route repair's buffer sizing. No commit was pulled and no stage was
run by hand.

Verdict: ``make signoff: 345 min, failed``. Both levels passed sign-off: SIGNOFF PASS for
``hough_part`` with 28 checks, the kit's extra DRC rules included,
and for ``ebsd_hough`` with 29. Every own check passed except one:
the four-state reset simulation of the partition's RTL
(``make reset-xsim-rtl``) could not be compiled by Icarus, so
``make signoff`` failed. Its log names no other error. That is a miss of this build, and it is why
release 1.1 is not made from it. The fix (commit de50585) changes the
synthesized netlist, so the release build has to be of it or a later
commit.

Where the two can be compared, the build repeats the release 1.1 trial:
placed cells, cell area and the post-route repairs of both levels equal
those of the trial build (run record "Release 1.1 trial build"). The
files were not compared byte for byte.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis, floorplan, placement, scan
     - 491 s
     - 1,132 s
   * - clock tree
     - 134 s
     - 160 s
   * - global route with the trunk pass
     - 1,019 s
     - 681 s
   * - route, antenna session and fill
     - 1,961 s
     - 1,986 s
   * - post-route repair
     - 813 s, 10 cells
     - 920 s, 3 cells
   * - final and views
     - 258 s and 165 s
     - 447 s
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed, with the kit's extra DRC rules (-j 8, 22:13 to 01:36 UTC)
     - SIGNOFF PASS, 29 passed (01:36 to 02:40 UTC)

The partition's post-route check found one setup miss at the slow corner
in func mode (-0.034 ns) and the fanout split of the trial. The repair
sized its two split buffers to ``sg13g2_buf_4``, resized four cells and
added two hold buffers::

    eco: mode func, setup -0.034 ns, hold 0.026 ns, 1 misses
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    [INFO FLW-0126] eco: 2 buffers of repair_design sized to sg13g2_buf_4: fanout18723, fanout18724
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0060] eco: 10 cells added

The top's found 5 hold misses at the port margin in func mode and 4 in
shift mode, repaired with 3 cells.

Own checks
----------

* four-state reset simulation of the synthesized netlists
  (``make reset-xsim``): PASS.
* four-state reset simulation of the partition's RTL in the top's netlist
  (``make reset-xsim-rtl``): **FAIL**, Icarus could not compile
  ``rtl/part/peak_out.sv``::

    rtl/part/peak_out.sv:93: error: A reference to a net or variable (`read_pointer') is not allowed in a constant expression.
    rtl/part/peak_out.sv:93: error: Array index expressions must be constant here.
    24 error(s) during elaboration.
    RESET XSIM FAIL: iverilog could not compile the sources

  Release 1.1 writes each of ``peak_out``'s four entries from the process
  behind its own clock gate, and reads the entry at the read pointer inside
  a process. Icarus 13 takes the packed array as a net once its elements
  have several writers, and refuses the variable index there. Slang,
  Yosys and Verilator read it. The trial build had not run this check.
* utilization of the routed partition: 52.0% (target 52%, band 51% to
  53%), PASS.
* hold share: partition 5.29% (2,182 hold cells, 35,631 um2), top 2.76%,
  limit 10%, PASS.
* channels: 39.68 um, PASS.
* scan shift through all 19 chains: PASS (partition chains of 1,098 to
  1,100 flops, top 1,965, 1,964 and 73). After the capture cycle, 35 bits
  of partition chain 0 read X (0 in release 1.0.1); the bench counts
  captured bits only, and expects X where a register takes an SRAM output
  that was never read. The cause of the 35 was not traced.
* clock trunk: 0 um below Metal4 outside pin access at both levels (431
  trunk nets in the partition, 353 in the top, all with the trunk rule);
  double spacing::

    hough_part   Metal4    0.420    28333.3    5692.2      0       0.0      0.0      0.440
    hough_part   Metal5    0.420    27879.5    4450.8      0       0.0      0.0      0.440
    ebsd_hough   Metal4    0.420    24314.7    4253.6      0       0.0      0.0      0.440
    ebsd_hough   Metal5    0.420    62872.4    3867.4      0       0.0      0.0      0.420

* flat timing at sign-off's RC corners::

    flat_timing: PASS, slow setup worst slack 0.033 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.195 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 3.797 ns at u_part2/g_bank[2].u_acc_bank/read_data[7]$_DFFE_PP_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: PASS, slow clk skew 0.522 ns, earliest 3.275 ns at u_part1/u_nms/line_value[625]$_DFF_P_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 3.315 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.057 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk skew 0.295 ns, earliest 1.474 ns at u_sobel/fetch_pixel[6]$_DFF_P_/CLK, limit 0.7 ns

* strict antenna deck on the merged GDS: PASS, no gate reported::

    antenna_strict: 0 gates on 0 nets reported; 0 nets over 220, 0 from 200 to 220, 0 at or over the via limit

Release runs
------------

A release run compares the main figures with ``runs/signoff.csv``, which
at 8fe5cf2 held release 1.0.1's. The first release run of the partition,
from a clone of 8fe5cf2 beside the repository, therefore passed 29 checks
and failed ``record`` alone (for example ``cell_area_um2: 6.7431e+05,
recorded as 7.3112e+05``). The figures of this build were then recorded
with ``signoff run --only size,placement,parasitics,routing,power,slack,constrained,exceptions,bench --record``
on each level's routed database (-j 4) and committed: b13b49e for the
partition and ad8c343 for the top. These commits change
``runs/signoff.csv`` alone, so the build is one of ad8c343 in every flow
input. ``make signoff`` rewrites the same file at the end of each level's
run; its partition rows came out the same as those of b13b49e. The top's rows were too, so the file that ``make signoff`` wrote equals that of ad8c343.

The release runs were made from a clone beside the repository, so that
the lock was compared, on this build's routed levels, with ``-j 4``:

* ``hough_part`` (from b13b49e, whose partition figures are those of
  ad8c343): SIGNOFF PASS, 30 passed (23:09 to 23:48 UTC). Setup +0.033 ns
  (func) and +5.349 ns (shift), hold +0.060 ns, 45.18 mW at the workload,
  IR drop VDD 0.093% and VSS 0.101%.
* ``ebsd_hough`` (from ad8c343): SIGNOFF PASS, 31 passed (00:02 to 01:07
  UTC). Setup +0.455 ns (func) and +2.135 ns (shift), hold +0.057 ns,
  203.43 mW at the workload (the four partitions included), IR drop VDD
  0.121% and VSS 0.110%. Its antenna check passed (0 nets); it still reads
  the partitions as abstracts, so the strict deck above stands in for the
  nets across their edges.

``make handoff -o hough_part-abstract -o ebsd_hough-final`` in the build's
clone wrote the 24 hand-off files and found the partition's Liberty and
LEF equal to the views that the top read. The end-of-life timing of the flat
hierarchy (``make eol-timing``, then ``make eol-timing-excerpt`` on the
release runs) gave 18 rows, none negative. Its record and the hand-off
reports in ``runs/`` stay those of release 1.0.1 until release 1.1 is
made.

Before and after
----------------

Release 1.0.1 is the ninth build (commit 6549f3b) with its release runs;
the tenth build's sign-off figures come from the release runs above, the
own checks from its ``make signoff``, the units from ``make unit-cells``
(plan, section Cell count by unit, Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (ninth build, 6549f3b)
     - Tenth build (8fe5cf2)
   * - Placed cells, partition / top's own / block
     - 49,641 / 29,978 / 228,542
     - 41,049 / 28,133 / 192,329
   * - Tie cells, partition / top / block
     - 5,059 / 3,539 / 23,775
     - 1,524 / 1,570 / 7,666
   * - Standard cell area, partition / top / block
     - 731,123 / 509,547 / 3,434,040 um2
     - 674,309 / 499,553 / 3,196,790 um2
   * - SRAM area, partition (4) / top (1) / block (17)
     - 602,601 / 57,521 / 2,467,925 um2
     - the same
   * - Die, partition
     - 1,600 x 1,600 um, 2.560 mm2
     - 1,580.32 x 1,581.10 um, 2.499 mm2
   * - Die, top: box / L around the notch
     - 4,928.64 x 3,452.50 um, 17.016 / 13.95 mm2
     - 4,869.12 x 3,414.70 um, 16.627 / 13.63 mm2
   * - Partition utilization, routed
     - 53.0%
     - 52.0%
   * - Power at the workload, partition / block
     - 48.53 / 215.70 mW
     - 45.18 / 203.43 mW
   * - Partition func: setup slow / hold
     - +0.049 / +0.055 ns
     - +0.033 / +0.060 ns
   * - Partition shift: setup slow / hold
     - +4.709 / +0.055 ns
     - +5.349 / +0.060 ns
   * - Top func: setup slow / hold
     - +0.190 / +0.069 ns
     - +0.455 / +0.057 ns
   * - Top shift: setup slow / hold
     - +2.744 / +0.069 ns
     - +2.135 / +0.057 ns
   * - Flat slow: setup, hold, insertion, skew
     - +0.049, +0.250, 3.807, 0.560 ns
     - +0.033, +0.195, 3.797, 0.522 ns
   * - Flat fast: setup, hold, insertion, skew
     - +3.135, +0.055, 1.811, 0.346 ns
     - +3.315, +0.057, 1.769, 0.295 ns
   * - Clock slew at typical, partition / top
     - 64.2 / 42.0 ps
     - 111.5 / 56.0 ps
   * - Hold-buffer share, partition / top
     - 3.09% / 2.48%
     - 5.29% / 2.76%
   * - Clock trunk nets, partition / top; below Metal4 outside pin access
     - 317 / 329; 0 um
     - 431 / 353; 0 um
   * - Trunk spacing, closest on Metal4 / Metal5, partition; top
     - 0.440 / 0.420 um; 0.440 / 0.420 um
     - 0.440 / 0.440 um; 0.440 / 0.420 um
   * - IR drop, partition VDD / VSS; top VDD / VSS
     - 0.092% / 0.105%; 0.105% / 0.131%
     - 0.093% / 0.101%; 0.121% / 0.110%
   * - Strict antenna deck
     - worst 210.8, 0 nets over 220
     - 0 gates reported
   * - Cycles a pattern: workload / allvote / strided
     - 39,564 / 57,363 / 19,924
     - 39,564 / 57,363 / 19,924 (workload from sign-off's bench; the others from the trial's bench runs)
   * - Coverage, lines and branches: partition; top
     - 99.8%, 99.0%; 99.9%, 99.4%
     - 99.8%, 99.0%; 99.9%, 99.4%
   * - Mutants at the release (design's bench), all / control: partition; top
     - 29 of 30, 17 of 20; 26 of 30, 18 of 20
     - 28 of 30, 16 of 20; 27 of 30, 18 of 20
   * - Synthesized cells, partition / top (sign-off size)
     - 39,824 / 21,821
     - 33,957 / 21,821
   * - Post-route repair, partition / top
     - none / 74 cells
     - 10 / 3 cells

Cycle counts are the same: the function did not change. ``make lanes``
was not run on this build's commit; the plan's section Area recovery
gives its figures for the release 1.1 RTL.

After the build
---------------

* ``peak_out`` reads the entry at the read pointer through a continuous
  assignment (commit de50585). With it, ``make reset-xsim-rtl`` compiles
  and passes on the tenth build's top netlist (``RESET XSIM PASS``, 945
  cycles checked after reset), and the design's bench passes with 39,564
  cycles a pattern. Yosys's netlist of the partition differs from this
  build's (the mapping of about 1,600 lines moves), so the layout has to
  be built again.
* CI runs ``make reset-xsim-rtl`` after the top's synthesis (commit
  adb256a, 10 s). On the RTL of 8fe5cf2 the step fails with the 24
  errors above; on de50585 it passes. A local ``.ci/run`` with an empty
  HOME passed on 119c8d3 (12 passed, 0 failed, 1,034 s).
* An eleventh clean-checkout build, of adb256a, started at 00:20 UTC
  beside this one, niced. By 02:45 its partition was routed: the
  post-route check found one hold miss (-0.004 ns), repaired with 14
  cells, and the flow then read setup +0.05 ns and hold +0.05 ns. It
  had 40,927 placed cells (672,275 um2, utilization 51.9%). These are
  the flow's figures, not sign-off's. The build did not finish, and it
  does not count as a clean-checkout build.

Partition DRC
-------------

The kit's extra rules ran in six passes, several at a time, each
single-threaded. The fourth took 11,372 s (190 minutes), within the 360
minutes that ``patience = 2`` gives; the whole check took 12,193 s. The
main deck and every pass found no violation that sign-off counts::

    PASS  drc          3 of 3 items passed, 12193 s

Pictures
--------

``make pictures`` on this build drew ``clean-checkout-tenth-block.png``
(the block: partitions in red, the line buffer's SRAM in green, the top's
own cells in purple, clock trunks in cyan) and
``clean-checkout-tenth-cells.png`` (the partition with its cells). The
pictures named in the README stay those of release 1.0.1.

.. image:: clean-checkout-tenth-block.png

.. image:: clean-checkout-tenth-cells.png
