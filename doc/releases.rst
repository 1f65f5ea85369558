Releases
========

Each release is a commit, from which ``make signoff`` and ``make
handoff`` build its layout and views. The release that is
signed off, and the run that signs it off, are named in the README
(section Status); the weaknesses that stand are listed there once. Each
section below gives what the release changed against the one before it
and the figures that moved. The runs behind the figures are the run
records named in each table.

Release 1.1.1
-------------

Commit 5cad32d. Release 1.1's RTL, outline, pins and constraints, with its
layout mended:

#. The partition's accumulator banks 1 and 2 stand one row height
   (3.78 um) apart instead of abutting (``flow/hough_part/floorplan.tcl``).
   Release 1.1's layout breaks the kit's NW.b (NWell space, 0.62 um) and
   M2.b (Metal2 space, 0.21 um) along their shared edge, once in each
   partition, since the memory's NWell reaches that edge and its Metal2
   comes to 0.03 um of it. The gap comes out of the 5.44 um that the
   channels, rounded down to whole rows, had left above bank 3, so both
   channels keep 340.2 um. ``make check-floorplan`` asks for at least the
   kit's NWell space between the banks.
#. ``make macro-edges``, an own check in ``make signoff``, runs the kit's
   main and extra rules along every edge of every memory and partition,
   with the memories' layout in; CI runs ``make macro-edges-fails``, which
   draws two banks abutted and must fail on NW.b and M2.b.
#. The post-route repair routes a clock trunk again only where it lies
   over a cell that the repair added or resized, the only cells that the
   legalizer moves. ``flow/trunk_lift.tcl`` names a trunk wire that it
   finds off Metal4 and Metal5 and writes the database before it stops
   the build (FLW-0138).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.1.1
   * - ``make macro-edges``, partition / top
     - FAIL, NW.b 4 and M2.b 1,034 markers (partition of 09ceedb)
     - PASS / PASS
   * - Placed cells, partition / top / block
     - 41,011 / 27,806 / 191,850
     - 40,959 / 27,949 / 191,785
   * - Standard cell area, partition / top
     - 672,500 / 493,038 um2
     - 670,305 / 494,411 um2
   * - Partition setup func / shift, hold
     - +0.046 / +5.218, +0.015 ns
     - +0.056 / +5.224, +0.067 ns
   * - Top setup func / shift, hold
     - +0.231 / +3.260, +0.054 ns
     - +0.307 / +2.427, +0.059 ns
   * - Flat slow setup, hold, insertion, skew
     - +0.046, +0.144, 3.889, 0.585 ns
     - +0.056, +0.227, 3.864, 0.596 ns
   * - Flat fast setup, hold, insertion, skew
     - +3.190, +0.015, 1.785, 0.301 ns
     - +3.190, +0.059, 1.752, 0.277 ns
   * - Power at the workload, partition / block
     - 44.36 / 199.4 mW
     - 43.48 / 195.8 mW
   * - Hold-buffer share, partition / top
     - 5.07% / 1.89%
     - 4.92% / 2.21%
   * - Strict antenna deck
     - PASS, worst 201.9
     - PASS, worst 202.4
   * - Scan capture, X bits in partition chain 0
     - 44
     - 33
   * - Run
     - "Clean-checkout sign-off: thirteenth build"
     - "Clean-checkout sign-off: fourteenth build"

Release 1.1
-----------

Commit 6dcc6ef. Its partition layout breaks NW.b and M2.b where banks 1
and 2 abut (release 1.1.1), so its GDS should not be used. It recovers
area toward the specification's cell estimate, without removing a
function or relaxing a target, shrinks the outline to the cells (Plan,
section Area recovery), and mends the register bridge's reset crossing:

#. Tie cells are shared: after global placement, the pins of one value
   are grouped (at most 7 pins within 20 um of the group's first pin) onto
   one tie cell (``flow/tie_share.tcl``).
#. The partition's storage holds its value behind 14 clock gates of the
   clock-gate wrapper, with test enable and scan, instead of a multiplexer
   per bit: the ``nms`` row store, the ``grp_fifo`` and ``peak_out``
   entries, and the filter's pipeline registers. The top's FIFOs keep
   their multiplexers (``GATED_PIXEL_ENTRIES`` and ``GATED_PEAK_ENTRIES``
   = 0), since the tree builder balanced their entry gates 0.1 to 0.6 ns
   late.
#. The register bridge's alive synchronizers are clocked and reset in
   their own domains and take the other side's reset as data. Before, both
   were cleared by the AND of the two resets, so a host reset could leave
   a core register half written, and a core reset could load the holding
   registers partly from the previous access. ``make bridge-resets``
   asserts each reset alone at 236 offsets across an access; sign-off's
   faults check plants the old bridge
   (``tests/faults/bridge_shared_reset.patch``). Interface, section
   Resets, says when ``reg_ack`` falls after ``rst_n``.
#. Flow: a register on an inner clock net joins a leaf within 150 um or
   gets a leaf buffer of its own (``flow/clock_sinks.tcl``); the
   partition gives a diode to every gate on an input pin's net after the
   global route's repairs (``flow/hough_part/post_global_route.tcl``); the
   post-route repair sizes its buffers for the routed wire and routes any
   trunk that it left off Metal4 and Metal5 once more on those layers
   (``flow/trunk_lift.tcl``).

The outline: partition 1,580.32 x 1,581.10 um (2.499 mm2), top
4,869.12 x 3,414.70 um with the notch at 40.0% x 45.1% (13.63 mm2),
channels 39.68 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1
     - Release 1.1
   * - Placed cells, partition / top / block
     - 49,641 / 29,978 / 228,542
     - 41,011 / 27,806 / 191,850
   * - Standard cell area, partition / top
     - 731,123 / 509,547 um2
     - 672,500 / 493,038 um2
   * - Die area, partition / top (L)
     - 2.560 / 13.95 mm2
     - 2.499 / 13.63 mm2
   * - Partition setup func / shift, hold
     - +0.049 / +4.709, +0.055 ns
     - +0.046 / +5.218, +0.015 ns
   * - Top setup func / shift, hold
     - +0.190 / +2.744, +0.069 ns
     - +0.231 / +3.260, +0.054 ns
   * - Flat slow setup, hold, insertion, skew
     - +0.049, +0.250, 3.807, 0.560 ns
     - +0.046, +0.144, 3.889, 0.585 ns
   * - Flat fast setup, hold, insertion, skew
     - +3.135, +0.055, 1.811, 0.346 ns
     - +3.190, +0.015, 1.785, 0.301 ns
   * - Power at the workload, partition / block
     - 48.53 / 215.70 mW
     - 44.36 / 199.4 mW
   * - Hold-buffer share, partition / top
     - 3.09% / 2.48%
     - 5.07% / 1.89%
   * - Strict antenna deck
     - PASS, worst 210.8
     - PASS, worst 201.9
   * - Mutants of the top, all / control
     - 26 / 18 of 30 / 20
     - 28 / 18 of 30 / 20
   * - Run
     - "Clean-checkout sign-off: ninth build"
     - "Clean-checkout sign-off: thirteenth build"

Release 1.0.1
-------------

Commit 6549f3b. It holds the clock trunks' double spacing in the route and
measures it:

#. ``scripts/clock_trunk_spacing.py``, run by ``make clock-trunk``,
   checks the spacing between trunk wire on Metal4 and Metal5 outside pin
   access and every other net on the same layer; ``make
   clock-trunk-spacing-fails`` shows it failing on a wire drawn 0.30 um
   beside a trunk.
#. While the detailed router runs, each trunk segment outside pin access
   carries a spacing patch drawn out by the rule's extra 0.21 um.
#. Before the top's clock tree is built, each of its clock gates is moved
   to the centre of its loads and held FIRM (``flow/clock_gates.tcl``).
#. The partition's sign-off configuration sets ``patience = 2``, which
   doubles every tool's time-out for the extra DRC rules' passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.0.1
   * - Trunk segments under 0.42 um, partition Metal4 / Metal5
     - 1 (0.216 um) / 1 (0.233 um)
     - 0 (closest 0.440) / 0 (closest 0.420, trunk to trunk)
   * - Trunk segments under 0.42 um, top Metal4 / Metal5
     - 0 (0.447) / 0 (0.440)
     - 0 (0.440) / 0 (0.420, trunk to trunk)
   * - Partition setup func / shift, hold
     - +0.043 / +4.727, +0.056 ns
     - +0.049 / +4.709, +0.055 ns
   * - Top setup func / shift, hold
     - +0.345 / +2.544, +0.087 ns
     - +0.190 / +2.744, +0.069 ns
   * - Flat slow setup, hold, insertion, skew
     - +0.050, +0.248, 3.907, 0.610 ns
     - +0.049, +0.250, 3.807, 0.560 ns
   * - Flat fast setup, hold, insertion, skew
     - +3.223, +0.056, 1.849, 0.367 ns
     - +3.135, +0.055, 1.811, 0.346 ns
   * - Strict antenna deck
     - PASS, worst 212.6 (Metal4)
     - PASS, worst 210.8 (Metal2), 0 nets over 220
   * - IR drop, worst node, partition / top
     - VDD 0.092%, VSS 0.107% / VDD 0.107%, VSS 0.148%
     - VDD 0.092%, VSS 0.105% / VDD 0.105%, VSS 0.131%
   * - Run
     - "Clean-checkout sign-off: sixth build", "Release 1.0"
     - "Clean-checkout sign-off: ninth build"

Release 1.0
-----------

Commit 6dd6767, the first release: the block at full size, SIGNOFF PASS
at both levels at the release bars, the own checks of flat timing,
insertion delay and skew, clock trunk layers and width, the strict
antenna deck, scan shift, the reset simulation, utilization, hold share
and channels, and the hand-off views. The clock trunks' double spacing
was not measured; on its layout the partition has two trunk segments
under the rule's 0.42 um (0.216 um on Metal4 and 0.233 um on Metal5), which
release 1.0.1 mends (run records "Release 1.0" and "Clock trunk
spacing").
