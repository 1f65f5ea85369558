# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![partition hough_part, routed](runs/hough_part_final.png)

The routed partition (commit a42778d): the four accumulator banks in the west column, logic to the east, ports on the north
edge. The routed top is `runs/ebsd_hough_final.png`; at that scale it shows the four partitions, the line buffer and the
notch, not the top's own cells.

## Status

The design is **not signed off**. Both levels are routed to GDS, and the whole `signoff run` has been made on each
(`make signoff` does all of it). RTL freeze is declared at commit ae9406a, with the outline in `doc/plan.rst` (section RTL
freeze and outline). Every open item stands in `signoff/pending` with its figure:

* partition, electrical: 11 pins over the 1.2 ns slew limit (worst 1.311 ns) and one SRAM output at 64.49 fF against 64.
* top, electrical: 3 pins over the slew limit (worst 1.832 ns) on long corridor nets of `u_peak_return`.
* top, lvs (inside the partition) and levels: they wait for the partition's own whole run to pass.
* top, drc: not judged, one pass of the deck was ended by the out-of-memory killer beside five others.
* record at both levels: runs/signoff.csv holds period and slack only, from `--only` runs with `--record`.
* clock trunk (own check): trunk wire below Metal4 beyond pin access at both levels.

A post-route repair stage for the slew misses was tried and stopped when the detailed router refused its own pin-access
wires (DRT-1010); it is not part of the flow yet.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition setup / hold, sign-off | >= 0 | +0.039 ns / +0.026 ns | `signoff run signoff/hough_part.toml`, commit a42778d |
| Top setup / hold, sign-off | >= 0 | +0.140 ns / +0.083 ns (on the partition's views) | `signoff run signoff/ebsd_hough.toml --only slack,record --record`, commit 0fba609 |
| Flat setup / hold across the hierarchy | >= 0 | slow +0.056 / +0.129 ns, fast +3.011 / +0.021 ns | `make flat-timing`, commit a42778d |
| Clock insertion delay, flat | <= 5.1 ns | 3.829 ns slow, 1.913 ns fast | as above |
| Clock skew, flat, every register and SRAM clock pin | <= 0.7 ns | 0.592 ns slow, 0.394 ns fast | as above |
| Clock slew at typical | <= 150 ps | met at both levels (clocks check passes) | sign-off, commit a42778d |
| Max transition, data | 1.2 ns | partition 1.311 ns (11 pins), top 1.832 ns (3 pins) | sign-off, commit a42778d |
| Max capacitance | Liberty's | partition 64.49 fF against 64 (one SRAM output) | as above |
| Partition utilization, routed | 52% | 52.9% | `make utilization` on the routed partition |
| Hold-buffer share of cell area | <= 10% | partition 3.10%, top 2.16% | `make hold-share hold-share-top` |
| Channels between partitions | <= 40 um | 39.68 um | `make partition-channels` on the routed top |
| Routing overflow / DRC violations | 0 | 0 / 0 at both levels (router); partition DRC deck passes; top deck not finished (out of memory) | flow, sign-off drc |
| IR drop | <= 1.5% per level | ir check passes at both levels | sign-off |
| Scan shift through every chain | pass | 19 chains pass (partition 1,098 to 1,099 flops, top 1,965, 1,964 and 73) | `make scan-shift-part scan-shift-top` |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload` |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells (planned size) | 34,000 | 39,824 at synthesis, inside the size check's 1.5 times | sign-off size |
| Top's own cells (planned size) | 18,000 | 21,826 (about 19,996 without buffers) | `make ebsd_hough-synth` |
| RTL coverage, lines and branches | 90% | 99.9% and 99.4% | `signoff run --only coverage` |
| Mutants | 85% all, 70% control | 93.3% (28 of 30) and 90% (18 of 20) | `signoff run --only mutants` |

Figures of the top that rest on the partition's abstract views are estimates; flat timing reads the partitions' own
netlists and parasitics. The runs and their records are in `runs/`.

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
scan-shift-top`), clock trunk (`make clock-trunk`), utilization, hold share, channels and the four-state reset simulation
(`make checks`). It runs outside CI and takes a few hours, most of it in the DRC deck. Each own check has a `*-fails`
target that shows it failing on a bad input.

Other targets: `make place` and `make final` (both levels through placement or to GDS), `make hough_part-final`,
`make ebsd_hough-final`, `make checks-fails`, `make hough_part-timing ebsd_hough-timing`,
`make check-floorplan`, `make early-hough_part early-ebsd_hough`, `make cases`, `make model-check`, `make bench`, `make lanes`,
`make pictures`. Stages rerun only when the content of what they read changes. `build/` may be a link to a cache folder.
