# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![partition hough_part, routed](runs/hough_part_final.png)

The routed partition (commit 64a94c8): the four accumulator banks in the west column, logic to the east, ports on the north
edge. The routed top is `runs/ebsd_hough_final.png`; at that scale it shows the four partitions, the line buffer and the
notch, not the top's own cells.

## Status

The layout of commit 64a94c8 is **signed off**: the whole `signoff run`, with `--record`, gives SIGNOFF PASS on
`hough_part` (28 checks passed, DRC with the kit's extra rules included) and then on `ebsd_hough` (30 checks passed) in
both modes (`func`, `shift`) and all three corners. The top's DRC ran the kit's main rules with the partitions and SRAMs
as black boxes and left out the extra rules (`[decks] extra_rules = false`, as sign-off's release does above 10,000
cells). RTL freeze is declared at commit ae9406a, with the outline in `doc/plan.rst` (section RTL freeze and outline);
the outline is now also a goal on the die area at both levels.

Three items stand in `signoff/pending`: the two below, and `clean_signoff` (the clean-checkout run, further down).

* clock trunk (own check): on the layout of 64a94c8, trunk wire below Metal4 away from pins, partition 784.2 um and top
  3,435.6 um. The flow now routes the trunks alone on Metal4 and Metal5 at the end of global routing and holds them
  while the other nets are routed (`doc/plan.rst`, section Clock structure; run record "Clock trunk routing"). In a
  partition trial the routed trunks had no wire below Metal4.
* antenna_hierarchy (a gap of the tool): sign-off's antenna check reads the partition through its abstract, which carries
  no antenna values, so it cannot see the gates behind a partition pin. `make antenna-strict` stands in for it: it runs
  a stricter copy of the kit's antenna deck, made at run time, on the merged top GDS, which credits a diode or driver to
  a gate only from the layer that joins them. A net fails above a cumulative metal ratio of 220 (the deck's 200 plus
  10%), at a cumulative via ratio of 20, or on any other antenna rule. Before the edge diodes the top had 35 nets over
  220 (worst 401.4, at Metal4) and the partition none at 200. The top flow now places 652 diodes beside the partition
  inputs and the gates that partition outputs drive, before global routing.

The post-route repair (`make LEVEL-eco`) passes a route that meets every sign-off mode unchanged. When it must reroute,
it holds the clock trunks and checks the written database for opens and lost rules (`flow/eco_opens.tcl`), but a forced
reroute has not yet produced a whole database (run record "Post-route repair: second route"), so a late ECO is open work.

`make signoff` from a clean checkout does not pass at this commit. Run at commit 6650151 (run record "Clean-checkout
sign-off"), it stopped in the partition's post-route repair after 37 minutes: the extracted route missed hold by under a
picosecond in both modes, and the rerouting repair left 37 clock trunk nets broken (`DRT-0206`). Its partition route also
had 2,140.5 um of trunk below Metal4, because the pass that mends shorts beside the held trunks routes them again. No
level reached its sign-off run in that build, so the layout that signs off is still that of 64a94c8, built by that
commit's flow, and every figure below is of that layout unless it names another run.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition setup / hold, sign-off | >= 0 | +0.044 ns / +0.060 ns | `signoff run signoff/hough_part.toml --record`, commit 64a94c8 |
| Top setup / hold, sign-off | >= 0 | +0.240 ns / +0.036 ns (on the partition's views) | `signoff run signoff/ebsd_hough.toml --record`, commit 64a94c8 |
| Flat setup / hold across the hierarchy | >= 0 | slow +0.060 / +0.189 ns, fast +3.113 / +0.014 ns | `make flat-timing`, commit 64a94c8 |
| Clock insertion delay, flat | <= 5.1 ns | 3.839 ns slow, 1.931 ns fast | as above |
| Clock skew, flat, every register and SRAM clock pin | <= 0.7 ns | 0.678 ns slow, 0.415 ns fast | as above |
| Clock slew at typical | <= 150 ps | met at both levels (clocks check passes) | sign-off, commit 64a94c8 |
| Max transition, data | 1.2 ns (Liberty's where lower) | met at both levels; closest: partition 0.431 ns at an SRAM input (limit 0.595 ns), top 1.098 ns | sign-off electrical, commit 64a94c8 |
| Max capacitance | Liberty's | met at both levels; worst partition 54.21 fF, top 31.15 fF (limit 64 fF) | as above |
| Partition utilization, routed | 52% | 53.0% | `make utilization` on the routed partition, commit 64a94c8 |
| Hold-buffer share of cell area | <= 10% | partition 3.09%, top 2.62% | `make hold-share hold-share-top`, commit 64a94c8 |
| Channels between partitions | <= 40 um | 39.68 um | `make partition-channels` on the routed top, commit 64a94c8 |
| Routing overflow / DRC violations | 0 | 0 / 0 at both levels (router); partition DRC deck with the extra rules passes; top DRC deck (main rules) passes | flow, sign-off drc |
| Power, workload activity | reported | partition 48.5 mW, top 215.9 mW (sign-off's figure for the top at its workload) | sign-off power, commit 64a94c8 |
| Static IR drop, worst node | <= 1.5% per level, 3% per rail | partition VDD 0.092% (1.10 mV), VSS 0.107% (1.29 mV); top VDD 0.105% (1.26 mV), VSS 0.113% (1.36 mV); both levels VDD 0.197%, VSS 0.220% | `make ir-drop` on the whole sign-off runs of the final databases of commit 9e7794d (layout of 64a94c8) |
| Scan shift through every chain | pass | 19 chains pass (partition 1,098 to 1,099 flops, top 1,965, 1,964 and 73) | `make scan-shift-part scan-shift-top`, commit 64a94c8 |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload` |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells, estimate 17,000 | 34,000 at synthesis (locked ceiling) | 49,522 placed; 39,824 at synthesis, of which the size check counts 37,447 (at most 1.5 times the ceiling) | `make unit-cells` and sign-off size, final databases of commit 9e7794d (layout of 64a94c8) |
| Top's own cells, estimate 9,000 | 18,000 at synthesis (locked ceiling) | 29,422 placed; 21,821 at synthesis, of which the size check counts 19,974 | as above |
| Block cells, estimate about 77,000 placed | reported | 227,510 placed (29,422 + 4 x 49,522), 17 SRAMs apart; causes by unit in the plan, section Cell count by unit | `make unit-cells`, as above |
| RTL coverage, lines and branches | 90% | 99.9% and 99.4% | `signoff run --only coverage` |
| Mutants | 85% all, 70% control | 93.3% (28 of 30) and 90% (18 of 20) with both benches; as a release counts them (the design's bench alone) 86.7% (26 of 30) and 90% | `signoff run --only mutants`; the release count with a copy of the configuration without the second bench (run record "Mutants: third run") |

Figures of the top that rest on the partition's abstract views are estimates; flat timing reads the partitions' own
netlists and parasitics. The runs and their records are in `runs/`; the last is "Post-route repair".

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification with floorplan and clocking), `interface.rst` (ports, registers, arithmetic, resets), `design_review.rst`, `model.rst` |
| `rtl/` | SystemVerilog: `common/` wrappers (clock gate, synchronizers), `part/` the partition, `top/` the top level |
| `tb/` | the top-level bench, the checkers that a second bench binds to the clock gate cells and accumulator macros, and the partition bench |
| `model/` | the bit-exact reference model and the pattern generator; `tests/cases/` are its generated cases |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | the OpenROAD-flow-scripts configuration and hooks per level |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `runs/` | run table, run records, layout pictures |

## Tools

The sign-off is the machine's `signoff` command; only SIGNOFF PASS at every level is signed off. The build uses the installed
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD and OpenSTA (`sta`, for flat
timing), KLayout, Verilator, Icarus Verilog (scan shift and reset simulations), Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. `make pictures` also needs `xvfb-run` (Debian's `xvfb`).

## Commands

The test command, which CI runs, is

    make ci

It checks that the committed cases equal the model's, runs `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench,coverage` on the partition, runs the partition bench at LANES 2 and 3, takes the partition through global
placement with its constraint checks, checks the floorplan and scan settings (and that the check fails on a wrong setting),
synthesizes the top, and runs `signoff run --early` on both levels. It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels to GDS, runs the whole `signoff run` on the partition and then on the top, and runs the
project's own checks on the final databases: flat timing (`make flat-timing`), scan shift (`make scan-shift-part
scan-shift-top`), clock trunk (`make clock-trunk`), the strict antenna deck (`make antenna-strict`), utilization, hold share,
channels and the four-state reset simulation (`make checks`). It runs outside CI and takes a few hours, most of it in the DRC deck. Each own check has a `*-fails`
target that shows it failing on a bad input.

Other targets: `make place` and `make final` (both levels through placement or to GDS), `make hough_part-final`,
`make ebsd_hough-final`, `make checks-fails`, `make hough_part-timing ebsd_hough-timing`,
`make check-floorplan`, `make early-hough_part early-ebsd_hough`, `make cases`, `make model-check`, `make bench`, `make lanes`,
`make pictures`, `make corridor-picture`, `make unit-cells`, `make ir-drop`. Stages rerun only when the content of what they read changes. `build/` may be a link to a cache folder.
