# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![the block ebsd_hough, routed](runs/ebsd_hough_block.png)

The routed block of release 1.0.1 (the eighth clean-checkout build, of 4c7ff9d, whose routed DEF and netlists at both
levels the ninth build of the release commit 6549f3b repeats byte for byte): the
four partitions in red, the line buffer's SRAM in green, the top's own cells in purple and the clock trunks in cyan.
`runs/hough_part_cells.png` shows the partition of the same build with its cells (the
four accumulator banks in green in the west column, logic to the east), and `runs/ebsd_hough_corridor.png`
the top's arm and corridor at a scale that shows its cells and the clock trunk.

## Status

Release 1.0.1 (commit 6549f3b) is the signed-off release. `make -j 3 signoff NUM_CORES=6` from a fresh clone of it with an
empty `build/` and no step by hand (run record "Clean-checkout sign-off: ninth build", 329 minutes) gave **SIGNOFF PASS**
at both levels (`hough_part` 28 checks, with the kit's extra DRC rules; `ebsd_hough` 29), and every own check passed:
flat timing, insertion delay and skew, clock trunk layers, width and double spacing, the strict antenna deck, scan shift
through all 19 chains, the four-state reset simulation, utilization, hold share and channels. The release runs (`signoff run
--release`, the locked limits compared) gave **SIGNOFF PASS** for `hough_part` (30 checks) and `ebsd_hough` (31) on that
build's layout, and `make handoff` wrote the views from it. Release 1.0 (commit 6dd6767) stays buildable. The commits after
6549f3b carry release 1.1's RTL and flow, which no clean-checkout build has yet passed `make signoff` on (section Release 1.1 (not yet made)).

Three rows stand in `signoff/pending`. Two are the misses of the twelfth clean-checkout build of the 1.1 design
(`flat_timing` and `antenna_strict`, section Release 1.1 (not yet made)). The third is `antenna_hierarchy`, a gap of the
tool. Sign-off's antenna check cannot see the partition's wire behind a partition pin, so `make antenna-strict` stands in
for it. It runs a stricter copy of the kit's antenna deck, made at run time, on the merged top GDS, which credits a diode
or driver to a gate only from the layer that joins them; a net fails above a cumulative metal ratio of 220 (the deck's 200
plus 10%), at a cumulative via ratio of 20, or on any other antenna rule. On the release 1.0.1 layout it passes (worst
210.8 at Metal2).

## Targets

Each figure is of the layout of the ninth clean-checkout build (commit 6549f3b, release 1.0.1, run record "Clean-checkout
sign-off: ninth build"). Sign-off figures are from the release runs of 6549f3b on that build, the own checks from its `make
signoff`, unless a row names another run. Figures of the top that rest on the partition's timing views are estimates; flat
timing reads the partitions' own netlists and parasitics.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition setup / hold, sign-off | >= 0 | +0.049 ns (SRAM read into `g_bank[1]`) / +0.055 ns (into an SRAM) | `signoff run --release`, 6549f3b |
| Top setup / hold, sign-off | >= 0 | +0.190 ns (`band_tready` port to `u_band_out`) / +0.069 ns (`scan_in[16]` port to `u_pixel_fifo`) (on the partition's views) | `signoff run --release`, 6549f3b |
| Flat setup / hold across the hierarchy, at sign-off's RC corners | >= 0 | slow +0.049 / +0.250 ns, fast +3.135 / +0.055 ns | `make flat-timing` in `make signoff`, 6549f3b |
| Clock insertion delay, flat | <= 5.1 ns | `clk` 3.807 ns slow, 1.811 ns fast; `reg_clk` 0.705 / 0.308 ns | as above |
| Clock skew, flat, every register and SRAM clock pin | <= 0.7 ns | `clk` 0.560 ns slow, 0.346 ns fast; `reg_clk` 0.031 / 0.016 ns | as above |
| Clock trunk below Metal4 beyond pin access | 0 | 0 um at both levels (317 and 329 trunk nets, all with the trunk rule) | `make clock-trunk`, 6549f3b |
| Clock trunk double spacing on Metal4 and Metal5 beyond pin access | >= 0.42 um (the trunk rule's) | 0 segments under the rule at both levels; closest partition 0.440 um (Metal4) and 0.420 um (Metal5), top 0.440 and 0.420 um | `make clock-trunk` (`scripts/clock_trunk_spacing.py`), 6549f3b |
| Clock slew at typical | <= 150 ps | partition 64.2 ps; top 42.0 ps | sign-off clocks, 6549f3b |
| Max transition, data | 1.2 ns (Liberty's where lower) | met at both levels; closest: partition 1.162 ns | sign-off electrical, 6549f3b |
| Max capacitance | Liberty's | met at both levels; worst partition 55.31 fF (limit 64 fF) | as above |
| Partition utilization, routed | 52% | 53.0% | `make utilization`, 6549f3b |
| Hold-buffer share of cell area | <= 10% | partition 3.09%, top 2.48% | `make hold-share hold-share-top`, 6549f3b |
| Channels between partitions | <= 40 um | 39.68 um | `make partition-channels`, 6549f3b |
| Routing overflow / DRC violations | 0 | 0 / 0 at both levels; the partition also with the kit's extra rules | flow; sign-off drc, 6549f3b (`make signoff` and release runs) |
| Antennas across the partition edge (strict deck, own check) | ratio <= 220 | PASS: worst 210.8 at Metal2, 0 nets over 220 | `make antenna-strict`, 6549f3b |
| Power, workload activity | reported | partition 48.5 mW, top 215.7 mW (with its four partitions) | sign-off power, 6549f3b |
| Static IR drop, worst node | <= 1.5% per level, 3% per rail | partition VDD 0.092%, VSS 0.105%; top VDD 0.105%, VSS 0.131%; both levels VDD 0.197%, VSS 0.236% | `make ir-drop` on the release runs, 6549f3b |
| Scan shift through every chain | pass | 19 chains pass (partition 1,098 to 1,099 flops, top 1,965, 1,964 and 73) | `make scan-shift-part scan-shift-top`, 6549f3b |
| Four-state reset simulation | pass | pass | `make reset-xsim reset-xsim-rtl`, 6549f3b |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload`; sign-off goal, 6549f3b |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells; the specification's estimate 17,000 | planned size 34,000 (locked limit); sign-off's bar 1.5 times that (51,000) at synthesis | 49,641 placed; 39,824 at synthesis | `make unit-cells` and sign-off size |
| Top's own cells; the specification's estimate 9,000 | planned size 18,000 (locked limit); sign-off's bar 1.5 times that (27,000) at synthesis | 29,978 placed; 21,821 at synthesis, of which the size check counts 19,974 | as above |
| Block cells; the specification's estimate about 77,000 placed | reported | 228,542 placed (29,978 + 4 x 49,641), 17 SRAMs apart; causes by unit in the plan, section Cell count by unit | `make unit-cells` on the ninth build |
| Die area (goal) | partition 2.56 mm2, top 17.016 mm2 | met at both levels | sign-off goals, 6549f3b |
| RTL coverage, lines and branches | 90% | partition 99.8% and 99.0%; top 99.9% and 99.4% | sign-off coverage, 6549f3b |
| Mutants, the design's own bench | 85% all, 70% control | partition 96.7% and 85%; top 86.7% (26 of 30) and 90% | `signoff run --release`, 6549f3b |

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

## Release 1.1 (not yet made)

Release 1.1 recovers area toward the specification's cell estimate, without removing a function or relaxing a target,
and shrinks the outline to the cells (plan, section Area recovery). Its RTL, constraints and flow follow the release 1.0.1
commit on this history. No clean-checkout build of them has yet passed `make signoff`, so every figure in the sections
above is release 1.0.1's. `make signoff` from a clean checkout of a commit after 6549f3b builds release 1.1's design, not 1.0.1's.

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

The RTL froze at commit 1b23395. One fix followed: `peak_out` reads the entry at the read pointer through a continuous
assignment (commit de50585), since Icarus could not compile the former read for the four-state reset simulation of the
partition's RTL (`make reset-xsim-rtl`), which CI runs since commit adb256a. The outline is set from the routed trial
partition: partition 1,580.32 x 1,581.10 um (2.499 mm2, 52.0% routed), top 4,869.12 x 3,414.70 um with the notch at 40.0% x
45.1% (13.63 mm2 against 13.95), channels 39.68 um. The utilization check accepts 51% to 53% on the routed partition. The
release's goals for placed cells and die area are in `signoff/hough_part.toml` and `signoff/ebsd_hough.toml`.

The twelfth clean-checkout build, of commit 0d4ad7b (run record "Clean-checkout sign-off: twelfth build"), is the first of
the final 1.1 RTL. Its figures are recorded in `runs/signoff.csv` (commits 409abd7 and 709967a), and its release runs from
709967a gave SIGNOFF PASS at both levels (`hough_part` 30 checks, `ebsd_hough` 31). Its `make signoff` took 340 minutes and
gave SIGNOFF PASS at both levels (28 and 29 checks), but it failed. Two own checks failed. Flat clock skew read 0.718 ns at
slow against 0.7 ns: the tree builder had left a register on a 740 um inner clock net behind the partition's sweep gate, so
that net lost the trunk rule and the stage into its leaf buffers took 0.4 ns instead of about 0.15 ns. After the build,
every register on an inner clock net joins a leaf net of its own clock, the trees behind the clock gates included (commit
23240cb, `flow/clock_sinks.tcl`). A partition rebuilt with it from its clock tree spreads its clock arrivals over 0.282 ns
instead of 0.518 ns, and with the build's top the block's flat skew then reads 0.597 ns (an estimate, since the top was not
rebuilt). The strict antenna deck found one net across a partition edge at a ratio of 235.4 against 220: the top's net into
`u_part2`'s `cfg_data[2]` reaches a hold delay cell with a small gate right behind the pin, and its diode outside the
partition joins the net only through Metal5. That miss is traced but not fixed. Release 1.1 needs a clean-checkout build
that passes both. The tenth build, of the first 1.1 commit 8fe5cf2, had failed `make reset-xsim-rtl` on the old `peak_out`
read (run record "Clean-checkout sign-off: tenth build"), and an eleventh, of adb256a, was stopped after its partition had
been routed. Figures of the twelfth build, not a release's:

| Figure | Release 1.0.1 | Twelfth build (0d4ad7b) |
|---|---|---|
| Placed cells, partition / top / block | 49,641 / 29,978 / 228,542 | 40,927 / 27,817 / 191,525 |
| Tie cells, partition / top / block | 5,059 / 3,539 / 23,775 | 1,543 / 1,559 / 7,731 |
| Standard cell area, partition / top | 731,123 / 509,547 um2 | 672,275 / 492,767 um2 |
| Die area, partition / top (L) | 2.560 / 13.95 mm2 | 2.499 / 13.63 mm2 |
| `signoff run --release`, partition / top | SIGNOFF PASS, 30 / 31 | SIGNOFF PASS, 30 / 31 |
| Partition setup func / shift, hold | +0.049 / +4.709, +0.055 ns | +0.048 / +5.240, +0.062 ns |
| Top setup func / shift, hold | +0.190 / +2.744, +0.069 ns | +0.587 / +1.771, +0.066 ns |
| Flat slow setup, hold, insertion, skew | +0.049, +0.250, 3.807, 0.560 ns | +0.048, +0.228, 3.991, **0.718** ns (limit 0.7) |
| Flat fast setup, hold, insertion, skew | +3.135, +0.055, 1.811, 0.346 ns | +3.342, +0.062, 1.881, 0.408 ns |
| Power at the workload, partition / block | 48.53 / 215.70 mW | 44.39 / 199.50 mW |
| Hold-buffer share, partition / top | 3.09% / 2.48% | 5.13% / 2.03% |
| Strict antenna deck | PASS, worst 210.8 | **FAIL**, one net at 235.4 (limit 220) |
| `make signoff` from a clean checkout | passed, 329 min | failed on flat skew and the strict antenna deck, 340 min; SIGNOFF PASS 28 / 29 |

Open for release 1.1: a fix for the antenna net, the clean-checkout `make signoff` of a commit with it and the clock-sink
fix, its release runs (after its figures are recorded), `make handoff`, the end-of-life timing and hand-off reports, and
the release record.

Weaknesses that stand:

* In the post-route repair, OpenROAD's setup repair crashes (signal 11 in the global router's callbacks) when
  `repair_design` has changed no net before it. A level that meets this stops its build with the error; it does not pass
  a miss (run record "Release 1.1 trial build", section Partition).
* In the partition's scan shift simulation, 44 bits of chain 0 read X after the capture pulse (35 in the tenth build, 0 in
  release 1.0.1). They are accumulator read-data registers that load an SRAM output: the SRAMs are enabled from scan
  flip-flops during shift, and a word never written with known data reads X in the kit's model. The count depends on the
  pattern in the chains, and a tester must mask these bits. Since the test enable holds every clock gate open during
  capture, the capture does not test the gates' enable logic (run record "Clean-checkout sign-off: twelfth build",
  section Scan capture).

## Building and checking

The test command, which CI runs, is

    make ci

It checks that the committed cases equal the model's, runs `signoff run --only lock,design,bench,coverage,mutants,faults` on the
top and `--only lock,design,bench,coverage` on the partition, runs the directed bench of the register port under a reset of
one side alone (`make bridge-resets`; sign-off's faults check shows it failing on a bridge whose alive synchronizers both
resets clear, `tests/faults/bridge_shared_reset.patch`), runs the partition bench at LANES 2 and 3, takes the partition through global
placement with its constraint checks, checks the floorplan and scan settings and the tie nets' fanout (and that the check fails
on a wrong setting and on an overloaded or port-bound tie net), synthesizes the top, runs `signoff run --early` on both
levels, and runs the four-state reset simulation of the partition's RTL inside the top's netlist (`make reset-xsim-rtl`). It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels to GDS, runs the whole `signoff run` on the partition and then on the top, and runs the
project's own checks on the final databases: flat timing (`make flat-timing`), scan shift (`make scan-shift-part
scan-shift-top`), clock trunk (`make clock-trunk`), the strict antenna deck (`make antenna-strict`), utilization, hold share,
channels and the four-state reset simulation (`make checks`). It runs outside CI; from a clean checkout it took 329 minutes
at `-j 3` with `NUM_CORES=6` (ninth build), most of it in the partition's DRC deck. Each own check has a `*-fails` target that shows it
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
