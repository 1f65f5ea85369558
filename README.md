# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![the block ebsd_hough, routed](runs/ebsd_hough_block.png)

The routed block of release 1.1 (the thirteenth clean-checkout build, of the layout of commit abf60c2): the four
partitions in red, the line buffer's SRAM in green, the top's own cells in purple and the clock trunks in cyan.
`runs/hough_part_cells.png` shows the partition of the same build with its cells (the four accumulator banks in green in
the west column, logic to the east), and `runs/ebsd_hough_corridor.png` the top's arm and corridor at a scale that shows
its cells and the clock trunk.

## Status

Release 1.1.1 (commit 5cad32d) is the signed-off release. It replaces release 1.1, whose partition layout breaks two of
the kit's rules that sign-off does not judge: accumulator banks 1 and 2 abut there, and the memory's NWell reaches that
edge and its Metal2 comes to 0.03 um of it, so NW.b (NWell space, 0.62 um) and M2.b (Metal2 space, 0.21 um) fail along
the shared edge, in each of the four partitions of the top. Release 1.1's GDS should not be used. Release 1.1.1 stands
the banks one row height (3.78 um) apart; its RTL, outline and pins are release 1.1's (section Release 1.1.1).

Its layout is that of the bank-gap build (run record "Bank gap"), made on this machine from an empty `build/` at
`NUM_CORES=6`: the partition with the floorplan of c813c6a, the top after the post-route repair of 8b4d1b2, which gave
the partition the same database again. Sign-off's whole runs gave **SIGNOFF PASS** at both levels (`hough_part` 29
checks, with the kit's extra DRC rules; `ebsd_hough` 31), and every own check passed on that layout: flat timing,
insertion delay and skew, clock trunk layers, width and double spacing, the strict antenna deck, the kit's rules along
the macros' edges, scan shift through all 19 chains, the four-state reset simulations, utilization, hold share and
channels. These ran as the steps of `make signoff`, not as one uninterrupted `make signoff` (the record says how). The
release runs (`signoff run --release`, the locked limits compared) gave **SIGNOFF PASS** for `hough_part` (30 checks) and
`ebsd_hough` (32 checks), made from a clone of c9bb71d, and `make handoff` wrote the views from it (24 files, the
partition's Liberty and LEF equal to the views that the top read). The commits after c9bb71d change
`scripts/macro_edges.py` (an own check, which no stage reads), records and documents. Releases 1.1 (commit 6dcc6ef), 1.0.1 (commit 6549f3b) and 1.0 (commit 6dd6767) stay buildable.

Two rows stand in `signoff/pending`, both gaps of the tool:

* `macro_edges`: sign-off's drc takes the kit's memories as black boxes, and at the top the partitions as well, so the
  kit's rules between a memory's own layers and what stands beside it are not judged; it passed release 1.1's layout.
  `make macro-edges` stands in for it (`scripts/macro_edges.py`): it cuts strips 6 um wide along every edge of every
  memory and partition out of the final GDS, with the memories' layout in, and runs the kit's main and extra rules on
  them through the kit's `run_drc.py` (density left out). Markers wholly within 1 um of the cut's border, where shapes
  are clipped, are counted apart and do not fail it, so it judges 2 um to either side of each edge; rules that reach
  farther, such as the latch-up distances, see only the strip. On the partition of 09ceedb (release 1.1's floorplan) it
  fails with NW.b 4 and M2.b 1,034 markers along y = 787.3 um; on release 1.1.1 it passes at both levels.
* `antenna_hierarchy`: sign-off's antenna check cannot see the partition's wire behind a partition pin, so `make
  antenna-strict` stands in for it. It runs a stricter copy of the kit's antenna deck, made at run time, on the merged
  top GDS, which credits a diode or driver to a gate only from the layer that joins them; a net fails above a cumulative
  metal ratio of 220 (the deck's 200 plus 10%), at a cumulative via ratio of 20, or on any other antenna rule. On the
  release 1.1.1 layout it passes (worst 202.4 at Metal4, no net over 220).

## Targets

Each figure is of the release 1.1.1 layout (the bank-gap build, run record "Bank gap"). Sign-off figures are from the
whole runs of that build, which the release runs repeat (their own mutant runs aside), the own checks from the steps of
`make signoff` on it, unless a row names another run. Figures of the top that rest on the partition's timing views are
estimates; flat timing reads the partitions' own netlists and parasitics.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition setup / hold, sign-off | >= 0 | +0.056 ns (SRAM read into `g_bank[1]`) / +0.067 ns (into an SRAM of `g_bank[3]`, fast corner) | sign-off slack |
| Top setup / hold, sign-off | >= 0 | +0.307 ns (`band_tready` port to `u_band_out`) / +0.059 ns (`u_sorter` into `u_broadcast`'s scan input, fast corner) (on the partition's views) | sign-off slack |
| Flat setup / hold across the hierarchy, at sign-off's RC corners | >= 0 | slow +0.056 / +0.227 ns, fast +3.190 / +0.059 ns | `make flat-timing` |
| Clock insertion delay, flat | <= 5.1 ns | `clk` 3.864 ns slow, 1.752 ns fast; `reg_clk` 0.679 / 0.297 ns | as above |
| Clock skew, flat, every register and SRAM clock pin | <= 0.7 ns | `clk` 0.596 ns slow, 0.277 ns fast; `reg_clk` 0.047 / 0.028 ns | as above |
| Clock trunk below Metal4 beyond pin access | 0 | 0 um at both levels (418 and 347 trunk nets, all with the trunk rule) | `make clock-trunk` |
| Clock trunk double spacing on Metal4 and Metal5 beyond pin access | >= 0.42 um (the trunk rule's) | 0 segments under the rule at both levels; closest partition 0.440 um (Metal4 and Metal5), top 0.440 um (Metal4) and 0.420 um (Metal5) | `make clock-trunk` (`scripts/clock_trunk_spacing.py`) |
| Clock slew at typical | <= 150 ps | partition 51.5 ps; top 55.0 ps | sign-off clocks |
| Max transition, data | 1.2 ns (Liberty's where lower) | met at both levels; closest: top 1.125 ns (`u_peak_return`) | sign-off electrical |
| Max capacitance | Liberty's | met at both levels; worst partition 44.02 fF (limit 64 fF) | as above |
| Partition utilization, routed | 52% | 51.8% | `make utilization` |
| Hold-buffer share of cell area | <= 10% | partition 4.92%, top 2.21% | `make hold-share hold-share-top` |
| Channels between partitions | <= 40 um | 39.68 um | `make partition-channels` |
| Routing overflow / DRC violations | 0 | 0 / 0 at both levels; the partition also with the kit's extra rules | flow; sign-off drc |
| The kit's main and extra rules along every macro's edges, memories' layout in (own check) | 0 markers | partition PASS (4 memories); top PASS (21 macros: 17 memories, 4 partitions) | `make macro-edges` |
| Antennas across the partition edge (strict deck, own check) | ratio <= 220 | PASS: worst 202.4 at Metal4, 0 nets over 220 | `make antenna-strict` |
| Power, workload activity | reported | partition 43.5 mW, top 195.8 mW (with its four partitions) | sign-off power |
| Static IR drop, worst node | <= 1.5% per level, 3% per rail | partition VDD 0.095%, VSS 0.092%; top VDD 0.127%, VSS 0.138%; both levels VDD 0.222%, VSS 0.230% | `make ir-drop` |
| Scan shift through every chain | pass | 19 chains pass (partition 1,098 to 1,099 flops, top 1,965, 1,964 and 73) | `make scan-shift-part scan-shift-top` |
| Four-state reset simulation | pass | pass | `make reset-xsim reset-xsim-rtl` |
| Register port under a reset of one side alone | pass | pass, 944 trials (run record "Register port under a reset of one side alone") | `make bridge-resets` in CI; sign-off faults |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload`; sign-off goal |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells; the specification's estimate 17,000 | planned size 34,000 (locked limit); sign-off's bar 1.5 times that (51,000) at synthesis | 40,959 placed; 33,957 at synthesis, of which the size check counts 32,184 | sign-off size and placement |
| Top's own cells; the specification's estimate 9,000 | planned size 18,000 (locked limit); sign-off's bar 1.5 times that (27,000) at synthesis | 27,949 placed; 21,819 at synthesis, of which the size check counts 19,977 | as above |
| Block cells; the specification's estimate about 77,000 placed | reported | 191,785 placed (27,949 + 4 x 40,959), 17 SRAMs apart; causes by unit in the plan, section Cell count by unit (twelfth build) | sign-off placement |
| Die area (goal) | partition 2.5 mm2, top bounding box 16.63 mm2 (release 1.1's goals, under the locked 2.56 and 17.016) | partition 2.4986 mm2 (1,580.32 x 1,581.10 um); top box 16.627 mm2, the L 13.63 mm2 | sign-off goals |
| RTL coverage, lines and branches | 90% | partition 99.8% and 99.0%; top 99.9% and 99.4% | sign-off coverage |
| Mutants, the design's own bench | 85% all, 70% control | partition 93.3% (28 of 30) and 80% (16 of 20); top 93.3% (28 of 30) and 90% (18 of 20) | `signoff run --release` (release 1.1.1) |

## Release 1.0

Release 1.0 is commit 6dd6767: the release runs and the hand-off views were made from a clean clone of it, on the routed
levels of the sixth clean-checkout build of de7e111, whose flow inputs it shares (run record "Release 1.0"). `make signoff`
and `make handoff` from a clean checkout of 6dd6767 rebuild all of it.

Closed: SIGNOFF PASS at both levels at the release bars; every own check that release 1.0 ran (flat timing, insertion
and skew, clock trunk layers and width, strict antenna deck, scan shift, reset simulation, utilization, hold share, channels); the hand-off views, with the
partition's views equal to those the top was built on; the end-of-life timing per level, mode and corner
(`runs/eol-timing.rst`); power, IR drop, clock trunk and scan chain reports (`runs/handoff-reports.rst`); and the
integration notes (`doc/integration.rst`).

Open, with the best figure and its cause:

* Clock trunk double spacing: the specification asks for the trunks at double width and spacing. Release 1.0 measured
  layers and width only. `scripts/clock_trunk_spacing.py`, added after the release, measures the spacing between each
  trunk segment on Metal4 and Metal5 outside pin access and every other net's shapes on the same layer. On the release
  layout the partition has two segments under the rule's 0.42 um: 0.216 um on Metal4 (0.3 um of run) and 0.233 um
  on Metal5 (0.2 um), each a neighbour diagonally off the end of a trunk segment. The top has none (closest 0.447 um on
  Metal4, 0.440 um on Metal5). Elsewhere every neighbour keeps the rule's spacing; at those two ends the detailed router
  kept only the layer's 0.21 um (run record "Clock trunk spacing").
* `antenna_hierarchy`: sign-off cannot judge antennas across the partition edge. The strict deck stands in and passes
  (212.6 against 220).
* The kit's SRAMs have no fast view at -40 C, so hold through an SRAM is checked with the SRAM at -55 C (thinnest: +0.056 ns
  into an accumulator SRAM).
* The top's DRC at a release leaves out the kit's extra rules (over 10,000 cells); the partition passes them.
* Static IR drop is solved at the workload's average power only; the flow's own vectorless estimate gives 4.24% at one
  partition node (Integration notes, section Open items and estimates).

## Release 1.0.1

Release 1.0.1 is commit 6549f3b. It holds the clock trunks' double spacing in the route and measures it. `make signoff` from
a clean checkout of it gave SIGNOFF PASS at both levels in 329 minutes, the release runs and `make handoff` were made on
that build's layout (section Status, run record "Clean-checkout sign-off: ninth build"), and `make signoff` and `make
handoff` from a clean checkout of 6549f3b rebuild all of it. The eighth build, of 4c7ff9d, which has the same flow and RTL,
gave the same routed DEF and netlists at both levels; its partition's sign-off run had stopped a pass of the kit's extra DRC
rules at the 180-minute time-out. Release 1.0 (commit 6dd6767) stays buildable: `make signoff` from a clean checkout of it
rebuilds its layout.

Changes since 1.0:

* `scripts/clock_trunk_spacing.py`, run by `make clock-trunk` and so by `make signoff`, checks the spacing between trunk
  wire on Metal4 and Metal5 outside pin access and every other net on the same layer. `make clock-trunk-spacing-fails`
  shows it failing on a wire drawn 0.30 um beside a trunk (run record "Clock trunk spacing").
* While the detailed router runs, each trunk segment outside pin access carries a spacing patch drawn out by the rule's
  extra 0.21 um. In the antenna session the patches go on after the diodes.
* Before the top's clock tree is built, each of its clock gates is moved to the centre of its loads and held FIRM
  (`flow/clock_gates.tcl`). In the seventh build the tree builder had cloned the sorter gate, and the top then failed
  sign-off setup by 0.089 ns and flat skew at 0.941 ns (run record "Clean-checkout sign-off: seventh build").
* The hand-off reports list the spacing per level and layer, and the pictures above come from the eighth build.
* The size rows give the locked limits as planned sizes, next to the specification's estimates.
* The partition's sign-off configuration sets `patience = 2`, which doubles every tool's time-out for the extra DRC rules'
  three-hour passes (the eighth build's partition run had stopped one at 180 minutes).
* `doc/pin_table.inc` is confirmed on the ninth build: `scripts/pin_table.py` writes the same file from its routed top.

| Figure | Release 1.0 (sixth build, de7e111) | Release 1.0.1 (ninth build, 6549f3b) |
|---|---|---|
| Trunk segments under 0.42 um, partition Metal4 / Metal5 | 1 (0.216 um) / 1 (0.233 um) | 0 (closest 0.440) / 0 (closest 0.420, trunk to trunk) |
| Trunk segments under 0.42 um, top Metal4 / Metal5 | 0 (0.447) / 0 (0.440) | 0 (0.440) / 0 (0.420, trunk to trunk) |
| DRC, partition with the kit's extra rules / top | 0 / 0 | 0 / 0 |
| Partition setup func / shift, hold | +0.043 / +4.727, +0.056 ns | +0.049 / +4.709, +0.055 ns |
| Top setup func / shift, hold | +0.345 / +2.544, +0.087 ns | +0.190 / +2.744, +0.069 ns |
| Flat slow setup, hold, insertion, skew | +0.050, +0.248, 3.907, 0.610 ns | +0.049, +0.250, 3.807, 0.560 ns |
| Flat fast setup, hold, insertion, skew | +3.223, +0.056, 1.849, 0.367 ns | +3.135, +0.055, 1.811, 0.346 ns |
| Strict antenna deck | PASS, worst 212.6 (Metal4) | PASS, worst 210.8 (Metal2), 0 nets over 220 |
| IR drop, worst node, partition / top | VDD 0.092%, VSS 0.107% / VDD 0.107%, VSS 0.148% | VDD 0.092%, VSS 0.105% / VDD 0.105%, VSS 0.131% |
| `signoff run --release`, partition / top | SIGNOFF PASS, 30 / 31 | SIGNOFF PASS, 30 / 31 |
| `make signoff` from a clean checkout | SIGNOFF PASS 28 / 29, 316 min | SIGNOFF PASS 28 / 29, 329 min |

Open, with the best figure and its cause:

* `antenna_hierarchy`: sign-off cannot judge antennas across the partition edge. The strict deck stands in and passes
  (210.8 against 220).
* The kit's SRAMs have no fast view at -40 C, so hold through an SRAM is checked with the SRAM at -55 C (thinnest: +0.055 ns
  into an accumulator SRAM).
* The top's DRC at a release leaves out the kit's extra rules (over 10,000 cells); the partition passes them in
  `make signoff` (ninth build).
* Static IR drop is solved at the workload's average power only (Integration notes, section Open items and estimates).

## Release 1.1

Release 1.1 is commit 6dcc6ef. It recovers area toward the specification's cell estimate, without removing a function or
relaxing a target, shrinks the outline to the cells (plan, section Area recovery), and mends the register bridge's reset
crossing. Release 1.0.1 and 1.0 do not carry that mend.

Changes, with the plan's numbers:

1. Tie cells are shared: after global placement, the pins of one value are grouped (at most 7 pins within 20 um of the
   group's first pin) onto one tie cell (`flow/tie_share.tcl`).
2. to 4. The partition's storage holds its value behind 14 clock gates of the clock-gate wrapper, with test enable and
   scan, instead of a multiplexer per bit: the `nms` row store, the `grp_fifo` and `peak_out` entries, and the filter's
   pipeline registers. The top's 40 FIFO entry gates were tried and withdrawn, since the tree builder balanced them 0.1 to
   0.6 ns late (flat skew 1.056 ns against 0.7 ns); the top's FIFOs keep their multiplexers (`GATED_PIXEL_ENTRIES` and
   `GATED_PEAK_ENTRIES` = 0).
5. The filter's products over three cycles: dropped after its trial.
6. Repair margins and fanout: not taken, since the trial at the present margins already needed the post-route repair;
   the fanout limit stays the Liberty's 8. The post-route repair now sizes its buffers for the routed wire.

7. The register bridge's alive synchronizers are clocked and reset in their own domains and take the other side's reset
   as data (commit a781211). Before, both were cleared by the AND of the two resets, so the assertion of one side's reset
   reached the other clock's flip-flops through logic at any phase: a host reset could leave a core register half written,
   and a core reset could load the holding registers partly from the previous access. The directed bench
   `tb_directed/reg_bridge_resets_tb.sv` (`make bridge-resets`) asserts each reset alone at 236 offsets across an access
   and fails on the old bridge, which sign-off's faults check plants (`tests/faults/bridge_shared_reset.patch`). Interface,
   section Resets, says when `reg_ack` falls after `rst_n` (run record "Register port under a reset of one side alone").
8. Flow: a register on an inner clock net joins a leaf within 150 um or gets a leaf buffer of its own
   (`flow/clock_sinks.tcl`); the partition gives a diode to every gate on an input pin's net after the global route's
   repairs (`flow/hough_part/post_global_route.tcl`); the post-route repair routes any trunk that it left off Metal4 and
   Metal5 once more on those layers (`flow/trunk_lift.tcl`).

The RTL froze at commit 1b23395; two fixes followed, `peak_out`'s entry read for Icarus (de50585) and the register
bridge (a781211). The outline: partition 1,580.32 x 1,581.10 um (2.499 mm2, 51.9% routed), top 4,869.12 x 3,414.70 um with
the notch at 40.0% x 45.1% (13.63 mm2 against 13.95), channels 39.68 um. The release's goals for placed cells and die area
are in `signoff/hough_part.toml` and `signoff/ebsd_hough.toml`.

The thirteenth clean-checkout build started from a fresh clone of a781211. Its first top failed three checks: sign-off's
clock slew (164 ps at typical against 150, at a register that the clock-sink step had moved to a leaf 1,181 um away),
`make clock-trunk` (8.4 um of Metal3 on a trunk that the post-route repair had routed again) and `make antenna-strict`
(351.7 at Metal4 behind a partition input). Commit abf60c2 fixed the first two in the flow; the clone was pulled to it and
`make` rebuilt the top from its clock tree, which passed all three. The partition's stages were found up to date or gave
the same database again (its clock tree, run again, was equal byte for byte). The partition's whole sign-off run ran twice
with SIGNOFF PASS, 28 checks (the second because `-o signoff-part` does not reach the recursive `make` of `make signoff`).
The twelfth build (0d4ad7b) had failed flat skew (0.718 ns) and the strict antenna deck (235.4); the tenth (8fe5cf2) had
failed the four-state reset simulation of the partition's RTL (run records of those builds).

| Figure | Release 1.0.1 | Release 1.1 |
|---|---|---|
| Placed cells, partition / top / block | 49,641 / 29,978 / 228,542 | 41,011 / 27,806 / 191,850 |
| Standard cell area, partition / top | 731,123 / 509,547 um2 | 672,500 / 493,038 um2 |
| Die area, partition / top (L) | 2.560 / 13.95 mm2 | 2.499 / 13.63 mm2 |
| `signoff run --release`, partition / top | SIGNOFF PASS, 30 / 31 | SIGNOFF PASS, 30 / 32 |
| Partition setup func / shift, hold | +0.049 / +4.709, +0.055 ns | +0.046 / +5.218, +0.015 ns |
| Top setup func / shift, hold | +0.190 / +2.744, +0.069 ns | +0.231 / +3.260, +0.054 ns |
| Flat slow setup, hold, insertion, skew | +0.049, +0.250, 3.807, 0.560 ns | +0.046, +0.144, 3.889, 0.585 ns |
| Flat fast setup, hold, insertion, skew | +3.135, +0.055, 1.811, 0.346 ns | +3.190, +0.015, 1.785, 0.301 ns |
| Power at the workload, partition / block | 48.53 / 215.70 mW | 44.36 / 199.4 mW |
| Hold-buffer share, partition / top | 3.09% / 2.48% | 5.07% / 1.89% |
| Strict antenna deck | PASS, worst 210.8 | PASS, worst 201.9 |
| Mutants of the top, all / control | 26 / 18 of 30 / 20 | 28 / 18 of 30 / 20 |

Weaknesses that stand:

* The partition's banks 1 and 2 abut, and the memory's NWell and Metal2 reach that edge: the kit's NW.b and M2.b fail
  along it (`make macro-edges` on the partition of 09ceedb: 4 and 1,034 markers), four times at the top. Sign-off's drc
  takes the memories as black boxes and passed it. Release 1.1.1 mends it.
* The diodes beside the partition's input gates lie a median 42.7 um from their gates in this layout (8 of 112 within
  5 um), since the rows near the input pins are 90% full, and the router joined some through Metal4. The strict deck
  passes on the release top (worst 201.9), but on the build's first top one partition input read 351.7 at Metal4. The
  deck's result therefore depends on how the top's wire reaches each pin. A change that puts each diode in a free place
  within 6 um of its gate (median 4.4 um on the partition) is kept off the release line, on the branch
  `input-diodes-trial` (commit 8ca1653): the top rebuilt on that partition stopped in its post-route repair (next item).
* `flow/trunk_lift.tcl` stops the build (FLW-0137) when a trunk that it routes again on Metal4 and Metal5 alone comes out
  open. In that trial it did so on the trunk into `u_part1`'s clock pin, which the route stage's antenna session had
  routed again with a new diode as an ordinary net, on any layer. The release build did not reach that step with a trunk
  to route (run record "Clean-checkout sign-off: thirteenth build", section Trial).
* In the route stage's antenna session, a trunk over a rule whose wire `repair_antennas` had taken up crashed the session
  (signal 11) until commit 0acc8c5, which comes after the release; the release layout never took that path.
* The thinnest hold is +0.015 ns, into an accumulator SRAM at the fast corner, where the kit's SRAM view is at -55 C
  against -40 C for the cells; flat timing gives the same +0.015 ns.
* The top's DRC at a release leaves out the kit's extra rules (over 10,000 cells); the partition passes them.
* Static IR drop is solved at the workload's average power only.
* In the post-route repair, OpenROAD's setup repair crashes (signal 11 in the global router's callbacks) when
  `repair_design` has changed no net before it. A level that meets this stops its build with the error; it does not pass
  a miss (run record "Release 1.1 trial build", section Partition).
* In the partition's scan shift simulation, 44 bits of chain 0 read X after the capture pulse (35 in the tenth build, 0 in
  release 1.0.1). They are accumulator read-data registers that load an SRAM output: the SRAMs are enabled from scan
  flip-flops during shift, and a word never written with known data reads X in the kit's model. The count depends on the
  pattern in the chains, and a tester must mask these bits. Since the test enable holds every clock gate open during
  capture, the capture does not test the gates' enable logic (run record "Clean-checkout sign-off: twelfth build",
  section Scan capture).

## Release 1.1.1

Release 1.1.1 is commit 5cad32d. It has release 1.1's RTL, outline, pins and constraints, and mends its layout:

1. The partition's banks 1 and 2 stand one row height (3.78 um) apart instead of abutting (`flow/hough_part/floorplan.tcl`,
   commit c813c6a). The gap comes out of the 5.44 um that the channels, rounded down to whole rows, had left above bank 3,
   so both channels keep 340.2 um; banks 2 and 3 move north by 3.78 um. `make check-floorplan` now asks for at least the
   kit's NWell space between them (it had asked for them back to back) and fails on release 1.1's floorplan.
2. `make macro-edges`, a new own check, in `make signoff`; CI runs `make macro-edges-fails`, which draws two banks
   abutted as release 1.1 had them and must fail on NW.b and M2.b.
3. The post-route repair routes a clock trunk again only where it lies over a cell that the repair added or resized, the
   only cells the legalizer moves (commit 8b4d1b2). It had also done so over unmoved cells on a changed net: on the top
   of the bank-gap build that was a reg_clk trunk over its own leaf buffer, which came back joining two leaf pins on
   Metal2, and `flow/trunk_lift.tcl` stopped the build (FLW-0138). `flow/trunk_lift.tcl` now names the wire it finds off
   its layers and writes the database before it stops.

| Figure | Release 1.1 | Release 1.1.1 |
|---|---|---|
| `make macro-edges`, partition / top | FAIL, NW.b 4 and M2.b 1,034 markers (partition of 09ceedb; the top not run) | PASS / PASS |
| Placed cells, partition / top / block | 41,011 / 27,806 / 191,850 | 40,959 / 27,949 / 191,785 |
| Standard cell area, partition / top | 672,500 / 493,038 um2 | 670,305 / 494,411 um2 |
| `signoff run --release`, partition / top | SIGNOFF PASS, 30 / 32 | SIGNOFF PASS, 30 / 32 |
| Partition setup func / shift, hold | +0.046 / +5.218, +0.015 ns | +0.056 / +5.224, +0.067 ns |
| Top setup func / shift, hold | +0.231 / +3.260, +0.054 ns | +0.307 / +2.427, +0.059 ns |
| Flat slow setup, hold, insertion, skew | +0.046, +0.144, 3.889, 0.585 ns | +0.056, +0.227, 3.864, 0.596 ns |
| Flat fast setup, hold, insertion, skew | +3.190, +0.015, 1.785, 0.301 ns | +3.190, +0.059, 1.752, 0.277 ns |
| Power at the workload, partition / block | 44.36 / 199.4 mW | 43.48 / 195.8 mW |
| Hold-buffer share, partition / top | 5.07% / 1.89% | 4.92% / 2.21% |
| Strict antenna deck | PASS, worst 201.9 | PASS, worst 202.4 |
| Scan capture, X bits in partition chain 0 | 44 | 33 |

Weaknesses that stand:

* The diodes beside the partition's input gates are placed as in release 1.1, not within a few um of their gates, and
  the strict deck's result depends on how the top's wire reaches each pin (section Release 1.1). The change on the branch
  `input-diodes-trial` was not taken up.
* `flow/trunk_lift.tcl` still cannot take a trunk off Metal2 where the router joins two of its pins there among routed
  nets: on the first top of the bank-gap build neither its pass on Metal4 and Metal5 alone nor a trial pass with the four
  nets that had Metal4 wire around those pins taken up did, and a trial with 105 nets taken up had not finished one router iteration after 20 minutes and was stopped. The
  repair no longer routes such a trunk again unless a cell under it moved; where one does, the build stops (FLW-0138).
* `make macro-edges` judges 2 um to either side of each macro edge; the memories' interior stays a black box to both it
  and sign-off, and latch-up distances that reach beyond the strip are not judged.
* The thinnest hold at sign-off is +0.059 ns at the top; the partition's is +0.067 ns into an accumulator SRAM at the
  fast corner, where the kit's SRAM view is at -55 C against -40 C for the cells.
* The top's DRC at a release leaves out the kit's extra rules (over 10,000 cells); the partition passes them, and
  `make macro-edges` runs them along the macros' edges at the top.
* Static IR drop is solved at the workload's average power only.
* The OpenROAD setup-repair crash and the 33 X bits of the partition's scan capture stand as in release 1.1.

## Building and checking

The test command, which CI runs, is

    make ci

It checks that the committed cases equal the model's, runs `signoff run --only lock,design,bench,coverage,mutants,faults` on the
top and `--only lock,design,bench,coverage` on the partition, runs the directed bench of the register port under a reset of
one side alone (`make bridge-resets`; sign-off's faults check shows it failing on a bridge whose alive synchronizers both
resets clear, `tests/faults/bridge_shared_reset.patch`), runs the partition bench at LANES 2 and 3, takes the partition through global
placement with its constraint checks, checks the floorplan and scan settings and the tie nets' fanout (and that the check fails
on a wrong setting and on an overloaded or port-bound tie net), synthesizes the top, runs `signoff run --early` on both
levels, runs the four-state reset simulation of the partition's RTL inside the top's netlist (`make reset-xsim-rtl`), and
shows `make macro-edges` failing on two banks drawn abutted (`make macro-edges-fails`). It ends with a line `N passed, M
failed`.

`make signoff` rebuilds both levels to GDS, runs the whole `signoff run` on the partition and then on the top, and runs the
project's own checks on the final databases: flat timing (`make flat-timing`), scan shift (`make scan-shift-part
scan-shift-top`), clock trunk (`make clock-trunk`), the strict antenna deck (`make antenna-strict`), the kit's rules
along the macros' edges (`make macro-edges`), utilization, hold share, channels and the four-state reset simulation (`make
checks`). It runs outside CI. From a clean checkout at `-j 3` with
`NUM_CORES=6` it took 329 minutes in the ninth build, most of it in the partition's DRC deck; on the machine of the
thirteenth build the partition reached its views in 45 minutes, the top its routed database in 42 more, and the
partition's whole sign-off run took 110 minutes. `-o TARGET` on the command line does not reach the recursive `make` that
`make signoff` starts, so it cannot keep a level's finished sign-off run. Each own check has a `*-fails` target that shows it
failing on a bad input. Stages rerun only when the content of what they read changes, and `build/` may be a link to a cache
folder.

Other targets: `make place` and `make final` (both levels through placement or to GDS), `make hough_part-final`,
`make ebsd_hough-final`, `make checks-fails`, `make hough_part-timing ebsd_hough-timing`, `make check-floorplan`,
`make early-hough_part early-ebsd_hough`, `make cases`, `make model-check`, `make bench`, `make lanes`, `make pictures`,
`make corridor-picture`, `make unit-cells`, `make ir-drop`.

## Hand-off views

`make handoff` writes the views for chip integration of both levels into `build/handoff/`: the GDS, the abstract LEF, the
Liberty model and the SPEF at the slow, typical and fast corners, the netlist with and without the cells that have no
function (fill, decap and antenna diodes, `LEVEL.physical.v` and `LEVEL.v`), and the SDC of the `func` and `shift` modes.
The top's LEF gives the bounding box as its size and the L as a polygon on the OVERLAP layer, and it has no pin or
obstruction in the notch. The Liberty models contain no derate; the comment at the head of each gives the derates of its SDC
and the clock latency from its clock pin. `MANIFEST` lists every file with its size and sha256, and `make handoff-manifest-fails`
and `make handoff-lef-fails` show the manifest and the notch check failing. The stage fingerprints include `NUM_CORES`, so
`make handoff` is run with the value that the levels were built with, or every stage runs again.

After `make signoff`, two targets write the reports that go with the views into `runs/`: `make eol-timing
eol-timing-excerpt` the worst setup and hold paths of each level and of the flat hierarchy per mode and corner
(`runs/eol-timing.rst`), and `make handoff-reports` the power, IR drop per supply net, clock trunk by layer and width and
the scan chain list (`runs/handoff-reports.rst`). `doc/integration.rst` holds the integration notes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, registers, arithmetic, resets), `integration.rst`, `design_review.rst`, `model.rst` |
| `rtl/` | SystemVerilog: `common/` wrappers (clock gate, synchronizers), `part/` the partition, `top/` the top level |
| `tb/` | the top-level bench, the checkers that a second bench binds to the clock gate cells and accumulator macros, and the partition bench |
| `tb_directed/` | directed benches: the partition's strength bench, which its sign-off configuration runs beside the design's bench (`[[extra_bench]]`), and the register port under a reset of one side alone (`make bridge-resets`) |
| `model/` | the bit-exact reference model and the pattern generator; `tests/cases/` are its generated cases |
| `tests/faults/` | the planted faults that sign-off's faults check applies to a copy of the project (`[[fault]]`) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD-flow-scripts configuration and hooks per level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits; `pending` lists what is open |
| `runs/` | run table, run records, report excerpts, layout pictures |

## Tools

The sign-off is the machine's `signoff` command; only SIGNOFF PASS at every level is signed off. The build uses the installed
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD and OpenSTA (`sta`, for flat
timing), KLayout, Verilator, Icarus Verilog (scan shift and reset simulations), Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. `make pictures` also needs `xvfb-run` (Debian's `xvfb`).
