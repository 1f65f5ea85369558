Clock trunk spacing
===================

The specification asks for the clock trunks on Metal4 and Metal5 at
double width and spacing. The trunk rule (``flow/clock_trunk.tcl``) gives
them 0.40 um width and 0.42 um spacing on both layers, twice the layers'
0.20 um and 0.21 um. The clock trunk check (``make clock-trunk``) measured
the layers and the width; this record adds the spacing.

The check
---------

``scripts/clock_trunk_spacing.py`` reads a routed database. For each net
that carries the ``clock_trunk`` rule it takes every wire segment on
Metal4 and Metal5 and cuts out the part that lies within one cell row
(3.78 um) of the box of a pin on its own net: that part is pin access,
where the via stack comes up from a Metal1 pin. The pin access reach is
the one the layer check uses. The rest of each segment is checked against every shape of
every other net on the same layer:

* routed wire, with the pads of its vias;
* special wire, that is the supply straps and their vias;
* instance pins and port pins.

Distance is measured edge to edge, diagonally at corners. A segment
fails where any such shape is closer than the rule's spacing. The check
prints per level and layer:

* the length checked and the length left out as pin access;
* the count and total length of segments under the rule, and the run
  along them over which a neighbour is under the rule;
* the closest distance, with its place, the neighbour net and the trunk
  net.

Obstructions of macros and of a partition's abstract belong to no net.
Their closest distance is printed and not judged. At the top, therefore,
the partitions' own wires near their edges are not seen.

``make clock-trunk`` runs it on both routed levels next to the layer
check (``clock-trunk-spacing-part``, ``clock-trunk-spacing-top``), and so
does ``make signoff``. ``make clock-trunk-spacing-fails`` shows it failing
on a bad input. It copies the top's database and, 0.30 um beside the
middle of a Metal4 trunk segment, adds a 5 um wire of a new net,
``spacing_probe`` (``scripts/clock_trunk_spacing_bad.py``). That is legal
for the layer and under the rule. The check must fail there and name
that net. Excerpt (top of the sixth clean-checkout build)::

    clock_trunk_spacing_bad: spacing_probe on Metal4 at x 1916.280 um, y 1803.710 to 1808.710 um, 0.300 um beside trunk net17350
    ebsd_hough   Metal4    0.420    24846.7    4184.9      1     114.3      5.8      0.300  (1915.88, 1806.21), spacing_probe (wire), net17350
    clock_trunk_spacing: FAIL, Metal4: 1 segments (5.8 um of run) closer than 0.42 um to another net, closest 0.300 um

Release 1.0 layout
------------------

The layout of the sixth clean-checkout build (commit de7e111), on which
release 1.0 was signed off. ``make clock-trunk-spacing-part
clock-trunk-spacing-top`` on its ``6_final.odb``. Excerpt::

    level        layer   rule um checked um access um  under  under um   run um closest um  place (um), neighbour net, trunk net
    hough_part   Metal4    0.420    21818.7    4514.1      1       7.6      0.3      0.216  (707.72, 1026.26), net17691 (wire), clknet_2_1_1_clk_regs
    hough_part   Metal5    0.420    24092.7    3768.2      1      22.4      0.2      0.233  (566.60, 1196.36), u_bank_arbiter/net14492 (wire), clknet_6_23_0_clk_regs
    under the rule: Metal4 0.216 um, trunk clknet_2_1_1_clk_regs piece (707.320 1018.670 707.720 1026.260), wire of net17691 (707.900 1026.380 708.100 1042.120)
    under the rule: Metal5 0.233 um, trunk clknet_6_23_0_clk_regs piece (544.180 1195.960 566.600 1196.360), wire of u_bank_arbiter/net14492 (566.800 1196.480 708.360 1196.680)
    clock_trunk_spacing: FAIL, Metal4: 1 segments (0.3 um of run) closer than 0.42 um to another net, closest 0.216 um; Metal5: 1 segments (0.2 um of run) closer than 0.42 um to another net, closest 0.233 um
    ebsd_hough   Metal4    0.420    24846.7    4184.9      0       0.0      0.0      0.447  (2568.28, 1950.70), clknet_4_13_0_sorter_clk (wire), clknet_6_48__leaf_sorter_clk
    ebsd_hough   Metal5    0.420    58328.2    3621.0      0       0.0      0.0      0.440  (1982.48, 1842.34), clknet_0_sorter_clk (wire), sorter_clk
    clock_trunk_spacing: PASS

.. list-table:: Release 1.0 (sixth clean-checkout build, de7e111)
   :header-rows: 1

   * - Level
     - Layer
     - Checked (um)
     - Segments under 0.42 um
     - Run under (um)
     - Closest (um)
   * - hough_part
     - Metal4
     - 21,818.7
     - 1 (7.6 um long)
     - 0.3
     - 0.216
   * - hough_part
     - Metal5
     - 24,092.7
     - 1 (22.4 um long)
     - 0.2
     - 0.233
   * - ebsd_hough
     - Metal4
     - 24,846.7
     - 0
     - 0
     - 0.447
   * - ebsd_hough
     - Metal5
     - 58,328.2
     - 0
     - 0
     - 0.440

Both faults lie diagonally off the end of a trunk segment. The
neighbour starts 0.12 um past the segment's end and 0.18 or 0.20 um to
its side, with no parallel run. Elsewhere no other net comes within the
rule's 0.42 um of a trunk on either layer; the closest are other trunk
nets. So the detailed router kept the rule's spacing along the trunks'
length, but only the layer's own 0.21 um at those two ends. The trunks'
own route had held the rule toward the grid and toward each other.

Spacing patches: partition trial
--------------------------------

While the detailed router runs, each trunk carries a width patch over
each double-width segment, as before. It now also carries a spacing
patch: the same segment outside pin access, drawn out by 0.21 um (the
rule's 0.42 less the layer's 0.21) on every side. Other nets then keep at
least the layer's spacing from the patch, and so the rule's from the
wire. The patches come off after the route
(``flow/trunk_fixed.tcl``, ``trunk_spacing_patches``).

The trial took a copy of the partition's global-route database of the
sixth clean-checkout build (``5_1_grt.odb``) through the route stage and
the post-route repair, at 8 threads. The first run stopped in the antenna
session::

    [INFO GRT-0012] Found 5 antenna violations.
    [INFO GRT-0015] Inserted 6 diodes.
    [ERROR FLW-0094] clock trunk clknet_1_1_0_clk: 8 patches expected, the wire is shorter

The antenna repair counts the patches as the trunk's metal. On the
routed database ``check_antennas`` finds 4 nets without the patches and
5 with them, the fifth being the trunk ``clknet_1_1_0_clk``. The repair put a diode on
that trunk, so its pin access changed, and its patches no longer matched.
The antenna session now puts the patches on after the repair. A held
trunk that gets a diode all the same is routed again with it, as a trunk
over a rule already was (``flow/route_antennas.tcl``). The session then
ran again on the same routed database::

    [INFO FLW-0050] 317 clock trunk nets held through the route as FIXED wire, 4141 width and spacing patches
    [INFO FLW-0053] 317 clock trunk nets as drawn after the route
    [INFO FLW-0103] 4 nets over an antenna rule after the route
    [INFO FLW-0108] 0 nets over an antenna rule after the repair
    eco: mode func, setup 0.049 ns, hold 0.036 ns, 0 misses
    eco: mode shift, setup 4.709 ns, hold 0.036 ns, 0 misses
    hough_part   Metal4    0.420    21818.7    4514.1      0       0.0      0.0      0.440  (971.52, 1021.64), clknet_5_9_0_lane_clk (wire), clknet_1_1_1_clk_regs
    hough_part   Metal5    0.420    24092.7    3768.2      0       0.0      0.0      0.420  (592.60, 565.94), clknet_4_3_0_clk_regs (wire), clknet_6_12_0_clk_regs
    clock_trunk_spacing: PASS

.. list-table:: Partition route, release 1.0 against the trial (same global route)
   :header-rows: 1

   * - Figure
     - Release 1.0 (sixth build, 6 threads)
     - Trial with spacing patches (8 threads)
   * - patches while routing
     - 2,263 (width)
     - 4,141 (2,263 width, 1,878 spacing)
   * - router violations after iterations 0 to 3
     - 8,328, 1,190, 923, 0
     - 8,457, 1,210, 945, 0
   * - detailed route, elapsed
     - 19 min 25 s (step 24 min 52 s)
     - 15 min 22 s (step 19 min 45 s)
   * - global-route overflow
     - 0
     - 0 (the same global route)
   * - nets over an antenna rule, after route / after repair
     - 3 / 0
     - 4 / 0
   * - extracted route, func setup / hold
     - +0.050 / +0.036 ns
     - +0.049 / +0.036 ns
   * - extracted route, shift setup / hold
     - +4.727 / +0.036 ns
     - +4.709 / +0.036 ns
   * - post-route repair
     - no miss, route unchanged
     - no miss, route unchanged
   * - trunk wire below Metal4 beyond pin access
     - 0 um
     - 0 um
   * - segments under 0.42 um, Metal4 / Metal5
     - 1 (0.216 um) / 1 (0.233 um)
     - 0 (closest 0.440 um) / 0 (closest 0.420 um, trunk to trunk)

The run times were taken at different thread counts. The release 1.0.1
build runs at the sixth build's 6 threads and gives the comparable time.

Spacing patches: top trial
--------------------------

The same trial on a copy of the top's global-route database of the sixth
build, at 6 threads, on the flow of commit 3805a6d. The route and the
post-route repair ran through. As in release 1.0, the extracted route
missed hold by 0.011 ns in a few dozen places, and the repair put delay
cells on them and routed the changed nets again with the held trunks
patched::

    [INFO FLW-0050] 331 clock trunk nets held through the route as FIXED wire, 4873 width and spacing patches
    [INFO FLW-0053] 331 clock trunk nets as drawn after the route
    eco: mode func, setup 0.329 ns, hold -0.011 ns, 39 misses
    eco: mode shift, setup 2.382 ns, hold -0.011 ns, 14 misses
    [INFO FLW-0060] eco: 36 cells added
    [INFO FLW-0100] eco: 329 FIXED trunk nets with 4836 width and spacing patches
    worst slack max 0.33
    worst slack min 0.09
    [INFO FLW-0070] eco: 29281 signal and clock nets, 0 open; 331 nets with a non-default rule, 0 lost, 0 narrowed
    ebsd_hough   Metal4    0.420    24845.4    4183.7      0       0.0      0.0      0.447  (2568.28, 1950.70), clknet_4_13_0_sorter_clk (wire), clknet_6_48__leaf_sorter_clk
    ebsd_hough   Metal5    0.420    58328.2    3621.5      0       0.0      0.0      0.440  (1982.48, 1842.34), clknet_0_sorter_clk (wire), sorter_clk
    clock_trunk_spacing: PASS

.. list-table:: Top route, release 1.0 against the trial (same global route, 6 threads)
   :header-rows: 1

   * - Figure
     - Release 1.0 (sixth build)
     - Trial with spacing patches
   * - router violations after iterations 0 to 5
     - 7,845, 594, 324, 12, 1, 0
     - 9,068, 633, 360, 14, 0
   * - detailed route, elapsed
     - 16 min 59 s (step 19 min 50 s)
     - 22 min 6 s (step 24 min 39 s), beside the clean-checkout build and other runs (load about 15 on 15 cores)
   * - nets over an antenna rule, after route / after repair
     - 3 / 0
     - 3 / 0
   * - extracted route, func setup / hold
     - +0.316 / -0.011 ns, 36 misses
     - +0.329 / -0.011 ns, 39 misses
   * - extracted route, shift setup / hold
     - +2.544 / -0.011 ns, 11 misses
     - +2.382 / -0.011 ns, 14 misses
   * - post-route repair
     - 37 cells, hold +0.08 ns
     - 36 cells, hold +0.09 ns
   * - segments under 0.42 um, Metal4 / Metal5
     - 0 (closest 0.447 um) / 0 (closest 0.440 um)
     - 0 (closest 0.447 um) / 0 (closest 0.440 um)

The top had no segment under the rule before, and has none now. Its route
took one iteration less and, on a loaded machine, about a quarter longer.

Seventh clean-checkout build
----------------------------

The first build with the spacing patches from a clean checkout (commit
3805a6d, run record "Clean-checkout sign-off: seventh build"). The
partition's route was the trial's, iteration for iteration. The spacing
check passes at both levels::

    hough_part   Metal4    0.420    21818.7    4514.1      0       0.0      0.0      0.440  (971.52, 1021.64), clknet_5_9_0_lane_clk (wire), clknet_1_1_1_clk_regs
    hough_part   Metal5    0.420    24092.7    3768.2      0       0.0      0.0      0.420  (592.60, 565.94), clknet_4_3_0_clk_regs (wire), clknet_6_12_0_clk_regs
    ebsd_hough   Metal4    0.420    21867.2    4060.3      0       0.0      0.0      0.440  (3104.64, 1815.86), clknet_6_36__leaf_sorter_clk (wire), clknet_5_18_0_sorter_clk
    ebsd_hough   Metal5    0.420    45722.8    3485.5      0       0.0      0.0      0.420  (1549.78, 1691.34), clknet_6_28_0_clk_regs (wire), clknet_6_27_0_clk_regs
    clock_trunk_spacing: PASS

Sign-off's routing check notes that it holds nets with a non-default
rule to the LEF's spacing, not to the rule's, so this check is the only
measure of the trunks' double spacing.
