# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![the block ebsd_hough, routed](runs/ebsd_hough_block.png)

The routed block of the release 1.0.1 build (commit 3805a6d, run record "Clean-checkout sign-off: seventh build"): the
four partitions in red, the line buffer's SRAM in green, the top's own cells in purple and the clock trunks in cyan.
`runs/hough_part_cells.png` shows the partition of the same build with its cells (the
four accumulator banks in green in the west column, logic to the east), and `runs/ebsd_hough_corridor.png`
the top's arm and corridor at a scale that shows its cells and the clock trunk.

## Status

Both levels are signed off. The release runs (`signoff run --release`, run record "Release 1.0") gave **SIGNOFF PASS**
for `hough_part` (30 checks) and for `ebsd_hough` (31 checks, on the partition's release run), with the locked limits
compared, on the layout of the sixth clean-checkout build. That build, `make -j 3 signoff NUM_CORES=6` from a fresh clone
of commit de7e111 with an empty `build/` and no step by hand (run record "Clean-checkout sign-off: sixth build", 316
minutes), gave SIGNOFF PASS at both levels (partition 28 checks with the kit's extra DRC rules, top 29), and every own check then run passed: flat timing, insertion delay and skew, clock trunk layers and width, the strict
antenna deck, scan shift through all 19 chains, the four-state reset simulation, utilization, hold share and channels.

The clock trunks' double spacing, measured since the release by `make clock-trunk`, is not met on the release 1.0
layout, at two segment ends in the partition (section Release 1.0, open items). The route now holds it with spacing
patches, and both levels of the seventh clean-checkout build pass the spacing check. Release 1.0.1 is not made yet: on
that build the top fails sign-off setup by 0.089 ns and flat clock skew (0.941 ns against 0.7 ns), for a cause found in
the top's clock tree (section Release 1.0.1).

One row stays in `signoff/pending`: `antenna_hierarchy`, a gap of the tool. Sign-off's antenna check cannot see the
partition's wire behind a partition pin, so `make antenna-strict` stands in for it. It runs a stricter copy of the kit's
antenna deck, made at run time, on the merged top GDS, which credits a diode or driver to a gate only from the layer that
joins them; a net fails above a cumulative metal ratio of 220 (the deck's 200 plus 10%), at a cumulative via ratio of 20,
or on any other antenna rule. On this layout it passes (worst 212.6 at Metal4, 3 nets from 200 to 220).

## Targets

Each figure is of the layout of the sixth clean-checkout build (commit de7e111, run record "Clean-checkout sign-off: sixth
build"). Sign-off figures are from the release runs of commit 6dd6767 on that build (run record "Release 1.0"), the own
checks from `make signoff` of de7e111, unless a row names another run. Figures of the top that rest on the
partition's timing views are estimates; flat timing reads the partitions' own netlists and parasitics.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition setup / hold, sign-off | >= 0 | +0.043 ns (`pk_credit` port to `u_peak_out`) / +0.056 ns (into an SRAM) | `signoff run --release`, 6dd6767 |
| Top setup / hold, sign-off | >= 0 | +0.345 ns (`band_tready` port to `u_regs`) / +0.087 ns (`u_peak_return` to a sorter FIFO) (on the partition's views) | `signoff run --release`, 6dd6767 |
| Flat setup / hold across the hierarchy, at sign-off's RC corners | >= 0 | slow +0.050 / +0.248 ns, fast +3.223 / +0.056 ns | `make flat-timing` of 6dd6767 on the sixth build |
| Clock insertion delay, flat | <= 5.1 ns | `clk` 3.907 ns slow, 1.849 ns fast; `reg_clk` 0.759 / 0.328 ns | as above |
| Clock skew, flat, every register and SRAM clock pin | <= 0.7 ns | `clk` 0.610 ns slow, 0.367 ns fast; `reg_clk` 0.037 / 0.017 ns | as above |
| Clock trunk below Metal4 beyond pin access | 0 | 0 um at both levels (317 and 331 trunk nets, all with the trunk rule); 784.2 and 3,435.6 um at 64a94c8 | `make clock-trunk`, de7e111 |
| Clock trunk double spacing on Metal4 and Metal5 beyond pin access | >= 0.42 um (the trunk rule's) | **not met in the partition**: Metal4 1 segment at 0.216 um (0.3 um of run), Metal5 1 segment at 0.233 um (0.2 um); top 0 segments (closest 0.447 and 0.440 um) | `make clock-trunk` (`scripts/clock_trunk_spacing.py`) on the de7e111 layout |
| Clock slew at typical | <= 150 ps | partition 64.2 ps; top 41.8 ps | sign-off clocks, 6dd6767 |
| Max transition, data | 1.2 ns (Liberty's where lower) | met at both levels; closest: partition 1.135 ns | sign-off electrical, 6dd6767 |
| Max capacitance | Liberty's | met at both levels; worst partition 55.31 fF (limit 64 fF) | as above |
| Partition utilization, routed | 52% | 53.0% | `make utilization`, de7e111 |
| Hold-buffer share of cell area | <= 10% | partition 3.09%, top 1.85% | `make hold-share hold-share-top`, de7e111 |
| Channels between partitions | <= 40 um | 39.68 um | `make partition-channels`, de7e111 |
| Routing overflow / DRC violations | 0 | 0 / 0 at both levels; the partition also passes the kit's extra rules in the sixth build's sign-off run | flow; sign-off drc, 6dd6767 and de7e111 |
| Antennas across the partition edge (strict deck, own check) | ratio <= 220 | PASS: worst 212.6 at Metal4, 3 nets from 200 to 220 (372.3 in the fifth build) | `make antenna-strict`, de7e111 |
| Power, workload activity | reported | partition 48.5 mW, top 215.9 mW (with its four partitions) | sign-off power, 6dd6767 |
| Static IR drop, worst node | <= 1.5% per level, 3% per rail | partition VDD 0.092%, VSS 0.107%; top VDD 0.107%, VSS 0.148%; both levels VDD 0.199%, VSS 0.255% | `make ir-drop` on the release runs, 6dd6767 |
| Scan shift through every chain | pass | 19 chains pass (partition 1,098 to 1,099 flops, top 1,965, 1,964 and 73) | `make scan-shift-part scan-shift-top`, de7e111 |
| Four-state reset simulation | pass | pass | `make reset-xsim reset-xsim-rtl`, de7e111 |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload`; sign-off goal, 6dd6767 |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells; the specification's estimate 17,000 | planned size 34,000 (locked limit); sign-off's bar 1.5 times that (51,000) at synthesis | 49,639 placed; 39,824 at synthesis | `make unit-cells` and sign-off size |
| Top's own cells; the specification's estimate 9,000 | planned size 18,000 (locked limit); sign-off's bar 1.5 times that (27,000) at synthesis | 29,769 placed; 21,821 at synthesis, of which the size check counts 19,974 | as above |
| Block cells; the specification's estimate about 77,000 placed | reported | 228,325 placed (29,769 + 4 x 49,639), 17 SRAMs apart; causes by unit in the plan, section Cell count by unit | `make unit-cells` on the sixth build |
| Die area (goal) | partition 2.56 mm2, top 17.016 mm2 | met at both levels | sign-off goals, 6dd6767 |
| RTL coverage, lines and branches | 90% | partition 99.8% and 99.0%; top 99.9% and 99.4% | sign-off coverage, 6dd6767 |
| Mutants, the design's own bench | 85% all, 70% control | partition 96.7% and 85%; top 86.7% (26 of 30) and 90% | `signoff run --release`, 6dd6767 |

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

## Release 1.0.1 (not yet made)

Release 1.0.1 holds the clock trunks' double spacing in the route and measures it. Changes since 1.0:

* `scripts/clock_trunk_spacing.py`, run by `make clock-trunk` and so by `make signoff`, checks the spacing between
  trunk wire on Metal4 and Metal5 outside pin access and every other net on the same layer. `make
  clock-trunk-spacing-fails` shows it failing on a wire drawn 0.30 um beside a trunk.
* While the detailed router runs, each trunk segment outside pin access carries a spacing patch drawn out by the
  rule's extra 0.21 um. In the antenna session the patches go on after the diodes.
* The hand-off reports list the spacing per level and layer. The pictures above come from the seventh build.

Candidate commit 3805a6d was built from a clean checkout (seventh build, `make -j 3 signoff NUM_CORES=6`, run record
"Clean-checkout sign-off: seventh build").

| Figure | Release 1.0 (sixth build) | Seventh build (3805a6d) |
|---|---|---|
| Trunk segments under 0.42 um, partition Metal4 / Metal5 | 1 (0.216 um) / 1 (0.233 um) | 0 (closest 0.440) / 0 (closest 0.420, trunk to trunk) |
| Trunk segments under 0.42 um, top Metal4 / Metal5 | 0 (0.447) / 0 (0.440) | 0 (0.440) / 0 (0.420, trunk to trunk) |
| Partition `signoff run --release` | SIGNOFF PASS, 30 | SIGNOFF PASS, 30 |
| Partition setup func / shift, hold | +0.043 / +4.727, +0.056 ns | +0.049 / +4.709, +0.055 ns |
| Top `signoff run --release` | SIGNOFF PASS, 31 | **SIGNOFF FAIL**: setup -0.089 ns (`pix_tvalid` to `u_regs`), record |
| Top setup func / shift, hold | +0.345 / +2.544, +0.087 ns | -0.089 / +2.887, +0.080 ns |
| Flat slow setup, hold, insertion, skew | +0.050, +0.248, 3.907, 0.610 ns | **-0.455**, +0.250, 4.074, **0.941** ns |
| Flat fast setup, hold, insertion, skew | +3.223, +0.056, 1.849, 0.367 ns | +2.959, +0.055, 1.913, 0.504 ns |
| Strict antenna deck | PASS, worst 212.6 (Metal4) | PASS, worst 210.8 (Metal2), 0 nets over 220 |
| Partition `make signoff` (`--record`) | SIGNOFF PASS, 28 | SIGNOFF PASS, 28 (drc with the extra rules 10,459 s) |
| IR drop, worst node, partition / top | VDD 0.092%, VSS 0.107% / VDD 0.107%, VSS 0.148% | VDD 0.092%, VSS 0.105% / VDD 0.115%, VSS 0.121% |

The partition is as the trial predicted. The top's synthesis and floorplan are the same as the sixth build's, but its
placement is not, and on it the tree builder cloned the sorter's clock gate. The clone joined the macro tree as a sixth
sink, and the delay buffers that balance that tree left `u_part0` and `u_part1` clocked 0.45 ns after `u_part3` once
routed. The top's registers are then early against the partitions and against the port budgets. The fix moves each of
the top's clock gates to the centre of its loads before the tree is built and holds it FIRM, which the builder does not
clone (`flow/clock_gates.tcl`). On the same placement, taken on to the final database, the top then passes flat timing:
slow setup +0.049 ns, hold +0.250 ns, insertion 3.807 ns, skew 0.560 ns; fast +3.135 / +0.055 ns, skew 0.346 ns. Sign-off
has not yet been run on it.
Release 1.0.1 is made once a build with it passes. Release 1.0 (commit 6dd6767) stays the signed-off, buildable release.

## Building and checking

The test command, which CI runs, is

    make ci

It checks that the committed cases equal the model's, runs `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench,coverage` on the partition, runs the partition bench at LANES 2 and 3, takes the partition through global
placement with its constraint checks, checks the floorplan and scan settings and the tie nets' fanout (and that the check fails
on a wrong setting and on an overloaded or port-bound tie net), synthesizes the top, and runs `signoff run --early` on both
levels. It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels to GDS, runs the whole `signoff run` on the partition and then on the top, and runs the
project's own checks on the final databases: flat timing (`make flat-timing`), scan shift (`make scan-shift-part
scan-shift-top`), clock trunk (`make clock-trunk`), the strict antenna deck (`make antenna-strict`), utilization, hold share,
channels and the four-state reset simulation (`make checks`). It runs outside CI; from a clean checkout it took 316 minutes
at `-j 3` with `NUM_CORES=6`, most of it in the partition's DRC deck. Each own check has a `*-fails` target that shows it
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
| `tb_directed/` | directed benches that a level's sign-off configuration runs beside the design's bench (`[[extra_bench]]`) |
| `model/` | the bit-exact reference model and the pattern generator; `tests/cases/` are its generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD-flow-scripts configuration and hooks per level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits; `pending` lists what is open |
| `runs/` | run table, run records, report excerpts, layout pictures |

## Tools

The sign-off is the machine's `signoff` command; only SIGNOFF PASS at every level is signed off. The build uses the installed
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD and OpenSTA (`sta`, for flat
timing), KLayout, Verilator, Icarus Verilog (scan shift and reset simulations), Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. `make pictures` also needs `xvfb-run` (Debian's `xvfb`).
