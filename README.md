# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![the block ebsd_hough, routed](runs/ebsd_hough_block.png)

The routed block of release 1.1.1 (run record "Clean-checkout sign-off: fourteenth build"): the four partitions in red,
the line buffer's SRAM in green, the top's own cells in purple and the clock trunks in cyan. `runs/hough_part_cells.png`
shows the partition with its cells (the four accumulator banks in green in the west column, logic to the east), and
`runs/ebsd_hough_corridor.png` the top's arm and corridor at a scale that shows its cells and the clock trunk.

## Status

Release 1.1.1 (commit 5cad32d) is the signed-off release. `make -j 3 signoff NUM_CORES=6` from a clean checkout of
d9444a5, which differs from 5cad32d in this README and the integration notes only, into an empty `build/`, ran in one
command to its end in 156 minutes and gave **SIGNOFF PASS** at both levels (`hough_part` 29 checks, with the kit's extra
DRC rules; `ebsd_hough` 31), and every own check passed: flat timing, insertion delay and skew, clock trunk layers, width
and double spacing, the strict antenna deck, the kit's rules along the macros' edges, scan shift through all 19 chains,
the four-state reset simulations, utilization, hold share and channels (run record "Clean-checkout sign-off: fourteenth
build"). That is the run that signs release 1.1.1 off. The release runs (`signoff run --release`, the
locked limits compared), made from the same checkout on that build, gave **SIGNOFF PASS** for `hough_part` (30 checks)
and `ebsd_hough` (32 checks), and `make handoff` wrote the views from it (24 files, the partition's Liberty and LEF equal
to the views that the top read).

Release 1.1.1 has release 1.1's RTL, outline, pins and constraints, and stands the partition's accumulator banks 1 and 2
one row height (3.78 um) apart, with a post-route repair that routes a clock trunk again only over cells that it added
or resized (`doc/releases.rst`).

Earlier releases are listed in `doc/releases.rst` with what each changed. Release 1.1 (commit 6dcc6ef) breaks two of the
kit's rules that sign-off does not judge, NW.b and M2.b, where the partition's accumulator banks 1 and 2 abut, four times
in the top's GDS; its GDS should not be used. Releases 1.0.1 (commit 6549f3b) and 1.0 (commit 6dd6767) lack release 1.1's
mend of the register bridge's reset crossing.

Two rows stand in `signoff/pending`, both gaps of the tool, each with an own check that stands in for it:

* `macro_edges`: sign-off's drc takes the kit's memories as black boxes, and at the top the partitions as well, so the
  kit's rules between a memory's own layers and what stands beside it are not judged; it passed release 1.1's layout.
  `make macro-edges` (`scripts/macro_edges.py`) cuts strips 6 um wide along every edge of every memory and partition out
  of the final GDS, with the memories' layout in, and runs the kit's main and extra rules on them through the kit's
  `run_drc.py` (density left out). Markers wholly within 1 um of the cut's border, where shapes are clipped, are counted
  apart and do not fail it, so it judges 2 um to either side of each edge. On the partition of 09ceedb (release 1.1's
  floorplan) it fails with NW.b 4 and M2.b 1,034 markers along y = 787.3 um.
* `antenna_hierarchy`: sign-off's antenna check cannot see the partition's wire behind a partition pin, and credits a
  diode joined on any layer. `make antenna-strict` runs a stricter copy of the kit's antenna deck, made at run time, on the
  merged top GDS, which credits a diode or driver to a gate only from the layer that joins them; a net fails above a
  cumulative metal ratio of 220 (the deck's 200 plus 10%), at a cumulative via ratio of 20, or on any other antenna rule.

## Targets

Each figure is of release 1.1.1, from the run "Clean-checkout sign-off: fourteenth build" (`make signoff` from a clean
checkout): sign-off figures from its whole sign-off runs, own checks from its steps, the mutant row from the release runs
on the same build, unless a row names another run. Figures of the top that rest on the partition's timing views are estimates; flat timing reads the
partitions' own netlists and parasitics.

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

## Weaknesses

What is not checked, or is checked and stands as a weakness, in release 1.1.1:

* The diodes beside the partition's input gates lie a median 37.5 um from their gates (8 of 112 within 5 um, farthest
  60.6 um), since the rows near the input pins are full, and the router joined some through Metal4. The strict antenna deck passes, but
  its result depends on how the top's wire reaches each pin: a top of an earlier build read 351.7 at Metal4 behind a
  partition input (run record "Clean-checkout sign-off: thirteenth build"). A change that puts each diode in a free place
  within 6 um of its gate (median 4.4 um) stands on the branch `input-diodes-trial`, not taken up: the top rebuilt on that
  partition stopped in its post-route repair (next item).
* `flow/trunk_lift.tcl` cannot take a clock trunk off Metal2 where the router joins two of its pins there among routed
  nets; neither its pass on Metal4 and Metal5 alone nor a pass with the nets around those pins taken up did (run record
  "Bank gap"). The post-route repair routes a trunk again only where a cell under it moved; where the lift fails, the
  build stops (FLW-0137, FLW-0138) and passes no miss.
* The memories' interior stays a black box to `make macro-edges` as to sign-off, and rules that reach beyond its strips,
  such as the latch-up distances, see only the strip. It has been seen failing on a partition GDS and on a drawn pair of
  banks, not on a top GDS.
* The kit's SRAMs have a fast view at -55 C only, which is paired with the cells' -40 C fast corner, so hold through an
  SRAM is not checked with the SRAM at -40 C. The partition's thinnest hold is such a path (Targets).
* The top's DRC leaves out the kit's extra rules, which sign-off's release skips above 10,000 cells; the partition passes
  them, and `make macro-edges` runs them along every macro's edges in the top's GDS.
* Static IR drop is solved at the workload's average power only; current density in the grid is not judged. The
  partition flow's own estimate, at its default activity (181 mW at slow, every clock net switching each cycle), gives
  7.37% on VSS and 4.14% on VDD, against the level's 1.5%, among the clock tree behind the `nms` row store's clock gate
  near the partition's east edge; a pass that holds that gate open every cycle, such as scan shift, was not solved on
  its own (Integration notes, section Open items and estimates).
* OpenROAD's setup repair after routing crashes (signal 11 in the global router's callbacks) when `repair_design` has
  changed no net before it. A level that meets this stops its build with the error (run record "Release 1.1 trial
  build", section Partition).
* In the partition's scan shift simulation, 33 bits of chain 0 read X after the capture pulse. They are accumulator
  read-data registers that load an SRAM output: the SRAMs are enabled from scan flip-flops during shift, and a word never
  written with known data reads X in the kit's model. The count depends on the pattern in the chains, and a tester must
  mask these bits. Since the test enable holds every clock gate open during capture, the capture does not test the gates'
  enable logic (run record "Clean-checkout sign-off: twelfth build", section Scan capture).
* The plan's cell count by unit (Plan, section Cell count by unit) is of the twelfth clean-checkout build, not of this
  release.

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
`NUM_CORES=6` it took 156 minutes in the fourteenth build: the partition reached its GDS in 39 minutes and the top its
GDS in 39 more, the partition's whole sign-off run took 79 minutes (nearly all of it in the DRC deck with the kit's extra
rules) and the top's 38 after it. `-o TARGET` on the command line does not reach the recursive `make` that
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
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, registers, arithmetic, resets), `integration.rst`, `releases.rst` (each release and what it changed), `design_review.rst`, `model.rst` |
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
