Clean-checkout sign-off: twelfth build (release 1.1 design)
===========================================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit 0d4ad7b
with an empty ``build/``, started at 03:01 UTC. 0d4ad7b holds release
1.1's RTL, constraints and flow (plan, section Area recovery) with the fix
that lets Icarus compile ``peak_out`` (commit de50585); the commits after
de50585 change CI, records and documents only. No commit was pulled and
no stage was run by hand. The record and release runs, ``make handoff``,
``make pictures``, ``make unit-cells`` and ``make eol-timing`` ran beside
it.

Verdict: ``make signoff: 340 min, failed``. Both levels passed sign-off: SIGNOFF
PASS for ``hough_part`` with 28 checks, the kit's extra DRC rules
included, and for ``ebsd_hough`` with 29. Two of the project's own checks failed. Flat
timing at the slow corner read a ``clk`` skew of 0.718 ns over every
register and SRAM clock pin of the block, against the limit of 0.7 ns,
and the strict antenna deck found one net across a partition edge at a
ratio of 235.4 against 220. Every other own check passed, and both levels
passed sign-off in their release runs. Release 1.1 is therefore not made
from this build. The skew's cause is in the partition's clock tree and is
fixed in the flow (section Flat skew); the antenna net is traced but not
fixed (section Strict antenna deck). The release needs another
clean-checkout build.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis, floorplan, placement, scan
     - 554 s
     - 1,070 s
   * - clock tree
     - 168 s
     - 223 s
   * - global route with the trunk pass
     - 1,114 s
     - 647 s
   * - route, antenna session and fill
     - 2,057 s
     - 2,412 s
   * - post-route repair
     - 969 s, 14 cells
     - 878 s, 11 cells
   * - final and views
     - 275 s and 155 s
     - 316 s
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed, with the kit's extra DRC rules (-j 8, 04:26 to 07:30 UTC)
     - SIGNOFF PASS, 29 passed (07:30 to 08:41 UTC)

The partition's post-route check found one hold miss of -0.004 ns in both
modes and no setup miss. The repair added 14 hold buffers::

    eco: mode func, setup 0.048 ns, hold -0.004 ns, 1 misses
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.

The top's found seven output ports under the port hold margin of 0.2 ns
and put a delay cell before each of 11 ports (the seven and four
neighbours in their groups)::

    eco: 7 output ports under the port hold margin of 0.2 ns: band_tdata[28] 0.195, ..., pix_tready 0.134
    eco: mode func, setup 0.586 ns, hold 0.057 ns, 7 misses
    [INFO FLW-0060] eco: 11 cells added

Flat skew
---------

``make flat-timing`` read::

    flat_timing: PASS, slow setup worst slack 0.048 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow hold worst slack 0.228 ns, total negative slack 0.000 ns
    flat_timing: PASS, slow clk insertion delay 3.991 ns at u_part2/u_conv_engine/sweep_address[21]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: FAIL, slow clk skew 0.718 ns, earliest 3.273 ns at u_sobel/sum_previous[0]$_DFFE_PP_/CLK, limit 0.7 ns
    flat_timing: PASS, fast setup worst slack 3.342 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast hold worst slack 0.062 ns, total negative slack 0.000 ns
    flat_timing: PASS, fast clk insertion delay 1.881 ns at u_part2/u_conv_engine/sweep_address[28]$_DFF_P_/CLK over 21543 sinks (34 SRAM clock pins), limit 5.1 ns
    flat_timing: PASS, fast clk skew 0.408 ns, earliest 1.473 ns at u_sobel/sum_previous[0]$_DFFE_PP_/CLK, limit 0.7 ns

The tenth build had 3.797 ns and 0.522 ns at slow. The latest sinks are
now ``u_conv_engine``'s registers behind the sweep gate, up to 3.991 ns
against 3.712 ns in the tenth build. Their leaf buffers hang on the inner
net ``clknet_3_0_0_sweep_clk``, which spans 741 um from its driver, and
the leaf buffer ``clkbuf_leaf_0_sweep_clk`` took 0.407 ns (0.12 to 0.2 ns
elsewhere in the path)::

    0.145   11.489 ^ u_part2/clkbuf_3_0_0_sweep_clk/X (sg13g2_buf_16)
    0.407   11.896 ^ u_part2/clkbuf_leaf_0_sweep_clk/X (sg13g2_buf_16)

The tree builder had left one register, ``u_conv_engine/sweep_valid[2]``,
on that inner net, 263 um from its driver. A net with a register on it is
not a trunk net (``flow/clock_trunk.tcl``), so this one was routed as a
signal, at single width and on the lower layers, and the registers
below it came out up to 0.28 ns later than in the tenth build. On the
clock-tree database of this build, 31 registers of the partition and 9 of
the top sit on inner nets. The earliest sink, ``u_sobel/sum_previous[0]``,
is one of the top's: it sits on an inner net and skips the last buffer
level.

``flow/clock_sinks.tcl`` already moved a register on an inner net to a
leaf net, but only beyond 150 um from its driver and only in the ungated
tree: its walk stopped at the clock gates, and release 1.1 put most of the
partition's storage behind 14 of them. After the build (commit 23240cb),
every register on an inner net joins the nearest leaf net of the same
clock (the tree's own or a gate's) that has room under the fanout limit,
and the walk passes through the gates. On this build's clock-tree
databases the changed script moves all 31 registers of the partition (9
to 113 um from their new leaf buffer) and the 9 of the top (28 to 171
um), so that every inner net keeps the trunk rule.

The partition was then rebuilt from its clock tree with the fix, in a
copy of this build's folder (commit 23240cb, ``make hough_part-abstract
NUM_CORES=6``, 06:27 to 07:44 UTC). The clock-sink step moved 37
registers, the trunk rule went on 435 nets instead of 408, and the
post-route check found no miss, so the route passed unchanged::

    eco: mode func, setup 0.043 ns, hold 0.001 ns, 0 misses
    eco: mode shift, setup 5.215 ns, hold 0.001 ns, 0 misses

The trial partition holds 40,918 placed cells (671,994 um2, utilization
51.9%, hold share 5.07%), and its clock trunk and spacing checks pass
(435 trunk nets, 0 um below Metal4 outside pin access, closest 0.440 um).
A scratch OpenSTA session that loads the flat design as ``make
flat-timing`` does, with the build's top netlist and parasitics and the
trial partition in all four places, gave these clock arrivals at slow:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Twelfth build
     - Trial partition
   * - each partition's registers and SRAMs (spread)
     - 0.518 ns
     - 0.282 ns
   * - ``u_part2`` (the latest partition)
     - 3.473 to 3.991 ns
     - 3.588 to 3.869 ns
   * - the top's own registers
     - 3.273 to 3.735 ns
     - 3.273 to 3.736 ns
   * - block skew
     - 0.718 ns
     - 0.597 ns

The latest sink is then ``u_part2/u_peak_out/entry[15]`` at 3.869 ns, and
the earliest still the top's ``u_sobel/sum_previous[0]``, which the fix
moves to a leaf net when the top is built again. The top was not rebuilt
on the trial partition, and no sign-off run was made on it, so the
0.597 ns is an estimate and the skew check stays open until the next
clean-checkout build.

Own checks
----------

* flat timing: **FAIL**, skew above. The fast corner passed.
* four-state reset simulations of the netlists and of the partition's RTL
  (``make reset-xsim reset-xsim-rtl``): PASS, 945 cycles checked after
  reset.
* utilization of the routed partition: 51.9% (target 52%, band 51% to
  53%), PASS.
* hold share: partition 5.13% (2,110 hold cells, 34,448 um2), top 2.03%,
  limit 10%, PASS.
* channels: 39.68 um, PASS.
* scan shift through all 19 chains: PASS (partition chains of 1,098 and
  1,099 flops, top 1,965, 1,964 and 73). After the capture cycle, 44 bits
  of partition chain 0 read X (35 in the tenth build, 0 in release 1.0.1);
  section Scan capture gives the cause.
* clock trunk: 0 um below Metal4 outside pin access at both levels (408
  trunk nets in the partition, 316 in the top, all with the trunk rule);
  closest spacing 0.440 um on Metal4 and Metal5 in the partition.
* strict antenna deck on the merged GDS: **FAIL**, section Strict antenna
  deck::

    antenna_strict: 4 gates on 2 nets reported; 1 nets over 220, 1 from 200 to 220, 0 at or over the via limit
    antenna_strict: worst metal ratio 235.4 (Ant.b_Metal4), 2 gates at (2862.4, 1592.2) um in the top cell

Strict antenna deck
-------------------

The net over 220 is the top's net ``net16783``, which the top's buffer
``place16784`` drives to ``u_part2``'s input ``cfg_data[2]`` and to the
buffer ``place16783``. Inside the partition the pin goes straight to a
hold delay cell (``hold16583``, ``sg13g2_dlygate4sd3_1``), whose input
gate is small. At that gate the deck reads a cumulative ratio of 51.2
from Metal1 to Metal3 and 184.2 on Metal4, 235.4 in all. The top's route
runs 524 um on Metal5 and 118 um on Metal4, and its diode beside the pin
(``partition_antenna_346``, ``flow/ebsd_hough/partition_antennas.tcl``)
joins the net through the Metal5 segment over the pin, so the deck does
not credit it to the gate at Metal4. The second net, at 201.9 from Metal1
to Metal3, ends at a gate in ``u_part1`` (at (346.5, 1399.8) um in the
top cell) and is under the limit. The tenth build had no gate reported,
since its routes and hold cells fell otherwise. Sign-off's own antenna
check passed at both levels, since it reads the partition as its
abstract (``antenna_hierarchy`` in ``signoff/pending``). No fix was
tried. A diode that joins below Metal4, or no delay cell directly behind
a partition input, would remove the cause.

Scan capture
------------

The X bits after capture were traced on the tenth build's partition
netlist, which gave 35. All 35 are accumulator read-data registers
(``g_bank[1].u_acc_bank/read_data[31:0]`` and
``g_bank[3].u_acc_bank/read_data[9:7]``), which load the SRAM's read port
when ``read_1`` is set, and the bench had shifted a 1 into ``read_1`` of
banks 1 to 3. The macro enables come from scan flip-flops, so the SRAMs
read and write at random addresses during shift, and the kit's model
starts with every word X. In the last shift cycle bank 1 read a word that
was never written, and bank 3 one whose low half had been written while
the chain still held X from power-up. Every clock gate had its test
enable and latch at 1, and each gated clock followed its input. The count
depends on the pattern that lands in the chains (release 1.0.1's banks
read a word of all ones), not on the clock gates. On a tester these bits
must be masked whenever ``read_1`` is loaded with 1. Because the test
enable holds every gate open during capture, the capture does not test
the gates' enable logic. The bench's comment, which speaks of an SRAM
output that was never read, should say a word that was never written.

Release runs
------------

The figures of this build were recorded with ``signoff run --only
size,placement,parasitics,routing,power,slack,constrained,exceptions,bench
--record`` on each routed level (-j 4) and committed: 409abd7 for the
partition and 709967a for the top. These commits change
``runs/signoff.csv`` alone, so the build is one of 709967a in every flow
input. The release runs were made from a clone of those commits beside
the repository, so that the lock was compared, with ``-j 4``:

* ``hough_part`` (from 409abd7): SIGNOFF PASS, 30 passed (04:39 to 05:12
  UTC). Setup +0.048 ns (func) and +5.240 ns (shift), hold +0.062 ns,
  44.39 mW at the workload, IR drop VDD 0.099% and VSS 0.078%, clock slew
  69.7 ps at typical.
* ``ebsd_hough`` (from 709967a): SIGNOFF PASS, 31 passed (06:09 to 07:12
  UTC). Setup +0.587 ns (func) and +1.771 ns (shift), hold +0.066 ns,
  199.50 mW at the workload (the four partitions included), IR drop VDD
  0.134% and VSS 0.116%, clock slew 55.6 ps at typical. Its antenna check
  passed (0 nets); it reads the partitions as abstracts, so the strict
  deck stands in for the nets across their edges.

``make handoff -o hough_part-abstract -o ebsd_hough-final`` in the build's
clone wrote the 24 hand-off files and found the partition's Liberty and
LEF equal to the views that the top read. ``make eol-timing`` gave no
negative slack in either mode at any corner (worst setup +0.048 ns, worst
hold +0.062 ns). The end-of-life timing record and the hand-off reports
in ``runs/`` stay release 1.0.1's.

Before and after
----------------

Release 1.0.1 is the ninth build (commit 6549f3b) with its release runs.
The twelfth build's sign-off figures come from the release runs above,
the own checks from its ``make signoff``, the units from ``make
unit-cells`` (plan, section Cell count by unit, Release 1.1).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0.1 (ninth build, 6549f3b)
     - Twelfth build (0d4ad7b)
   * - Placed cells, partition / top's own / block
     - 49,641 / 29,978 / 228,542
     - 40,927 / 27,817 / 191,525
   * - Tie cells, partition / top / block
     - 5,059 / 3,539 / 23,775
     - 1,543 / 1,559 / 7,731
   * - Standard cell area, partition / top / block
     - 731,123 / 509,547 / 3,434,040 um2
     - 672,275 / 492,767 / 3,181,868 um2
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
     - 51.9%
   * - Power at the workload, partition / block
     - 48.53 / 215.70 mW
     - 44.39 / 199.50 mW
   * - Partition func: setup slow / hold
     - +0.049 / +0.055 ns
     - +0.048 / +0.062 ns
   * - Partition shift: setup slow / hold
     - +4.709 / +0.055 ns
     - +5.240 / +0.062 ns
   * - Top func: setup slow / hold
     - +0.190 / +0.069 ns
     - +0.587 / +0.066 ns
   * - Top shift: setup slow / hold
     - +2.744 / +0.069 ns
     - +1.771 / +0.066 ns
   * - Flat slow: setup, hold, insertion, skew
     - +0.049, +0.250, 3.807, 0.560 ns
     - +0.048, +0.228, 3.991, **0.718** ns (limit 0.7)
   * - Flat fast: setup, hold, insertion, skew
     - +3.135, +0.055, 1.811, 0.346 ns
     - +3.342, +0.062, 1.881, 0.408 ns
   * - Clock slew at typical, partition / top
     - 64.2 / 42.0 ps
     - 69.7 / 55.6 ps
   * - Hold-buffer share, partition / top
     - 3.09% / 2.48%
     - 5.13% / 2.03%
   * - Clock trunk nets, partition / top; below Metal4 outside pin access
     - 317 / 329; 0 um
     - 408 / 316; 0 um
   * - Trunk spacing, closest on Metal4 / Metal5, partition; top
     - 0.440 / 0.420 um; 0.440 / 0.420 um
     - 0.440 / 0.440 um; 0.440 / 0.420 um
   * - IR drop, partition VDD / VSS; top VDD / VSS
     - 0.092% / 0.105%; 0.105% / 0.131%
     - 0.099% / 0.078%; 0.134% / 0.116%
   * - Strict antenna deck
     - worst 210.8, 0 nets over 220
     - **FAIL**: 1 net over 220 (235.4 at Metal4), 1 from 200 to 220
   * - Cycles a pattern: workload / allvote / strided
     - 39,564 / 57,363 / 19,924
     - 39,564 / 57,363 / 19,924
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
     - 14 / 11 cells
   * - ``make signoff`` from a clean checkout
     - passed, 329 min
     - failed on flat timing and the strict antenna deck, 340 min; SIGNOFF PASS 28 / 29

Cycle counts are those of the release runs' bench. ``make lanes`` on
0d4ad7b passed with 107,507 cycles at LANES 2 and 73,719 to 74,073 at
LANES 3.

Placed cells by unit
--------------------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Unit
     - Release 1.0.1
     - Twelfth build
   * - ``hough_part``: ``u_conv_engine``
     - 15,309
     - 13,552
   * - ``hough_part``: ``g_lane[0..3].u_vote_lane`` (4)
     - 10,006
     - 9,761
   * - ``hough_part``: ``u_nms``
     - 8,223
     - 3,528
   * - ``hough_part``: ``g_bank[0..3].u_acc_bank`` (4)
     - 5,132
     - 4,048
   * - ``hough_part``: ``u_bank_arbiter``
     - 2,555
     - 2,359
   * - ``hough_part``: ``u_grp_fifo``
     - 1,814
     - 1,498
   * - ``hough_part``: ``u_peak_out``
     - 1,485
     - 1,065
   * - ``hough_part``: ``u_theta_seq`` with ``trig_table``
     - 1,147
     - 1,109
   * - ``hough_part``: ``u_pass_gather``
     - 665
     - 595
   * - ``hough_part``: ``u_part_config``
     - 544
     - 534
   * - ``hough_part``: ``u_acc_clear``
     - 156
     - 161
   * - ``hough_part``: reset synchronizer and clock gates
     - 12
     - 12
   * - ``hough_part``: clock tree
     - 1,466
     - 1,577
   * - ``hough_part``: hold, repair and port buffers outside units
     - 911
     - 906
   * - ``hough_part``: ``hough_part``'s own logic, tie cells and antenna diodes
     - 216
     - 222
   * - ``hough_part`` total
     - 49,641
     - 40,927
   * - ``ebsd_hough``: ``u_sorter``
     - 17,025
     - 15,840
   * - ``ebsd_hough``: ``u_regs``
     - 1,873
     - 1,853
   * - ``ebsd_hough``: ``u_pixel_fifo``
     - 1,337
     - 1,201
   * - ``ebsd_hough``: ``u_compactor``
     - 1,211
     - 1,133
   * - ``ebsd_hough``: ``u_sobel``
     - 1,183
     - 1,080
   * - ``ebsd_hough``: ``u_band_out``
     - 991
     - 896
   * - ``ebsd_hough``: ``u_peak_return``
     - 906
     - 636
   * - ``ebsd_hough``: ``u_broadcast``
     - 841
     - 759
   * - ``ebsd_hough``: ``u_mask_threshold``
     - 844
     - 827
   * - ``ebsd_hough``: ``u_reg_bridge``
     - 547
     - 497
   * - ``ebsd_hough``: ``u_pix_in``
     - 310
     - 291
   * - ``ebsd_hough``: ``u_line_buffer``, without its SRAM
     - 207
     - 104
   * - ``ebsd_hough``: reset synchronizers and the sorter's clock gate
     - 18
     - 16
   * - ``ebsd_hough``: clock tree
     - 994
     - 1,023
   * - ``ebsd_hough``: hold, repair and port buffers outside units
     - 943
     - 957
   * - ``ebsd_hough``: ``ebsd_hough``'s own logic, tie cells and antenna diodes
     - 748
     - 704
   * - ``ebsd_hough`` total
     - 29,978
     - 27,817

Pictures
--------

``make pictures`` on this build drew ``clean-checkout-twelfth-block.png``
(the block: partitions in red, the line buffer's SRAM in green, the top's
own cells in purple, clock trunks in cyan) and
``clean-checkout-twelfth-cells.png`` (the partition with its cells). The
pictures named in the README stay those of release 1.0.1.

.. image:: clean-checkout-twelfth-block.png

.. image:: clean-checkout-twelfth-cells.png
