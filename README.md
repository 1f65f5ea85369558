# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![partition hough_part after placement](runs/hough_part_place.png)

The partition after placement (commit 72109ef): the four accumulator banks in the west column, logic to the east, ports on the
north edge. The top-level picture is `runs/ebsd_hough_place.png`.

## Status

The design is **not signed off**. RTL, testbench, model, constraints and the flow through placement exist for both levels.
The partition has also been taken through scan, clock tree and routing to GDS; its sign-off timing still misses hold by
0.007 ns on one endpoint, the slew limit on four nets and the clock slew limit on one pin (`runs/partition-first-route.rst`).
The top has not been routed, the full `signoff run` has not been made on either level, and RTL freeze has not been declared.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow corner with derates | 8.5 ns, WNS >= 0 | placed: partition +0.12 ns, top +0.79 ns (ideal clocks) | `make place`, commit 72109ef |
| Placed slack aim of the trial netlist | >= -0.43 ns | met at both levels | as above |
| Hold, slow and fast | >= 0 | partition routed: -0.007 ns at fast (one endpoint); top: -0.23 ns before the tree | sign-off timing, commit 78d8ef0 |
| Partition setup, routed, sign-off extraction | >= 0 | +0.083 ns | as above |
| Max transition, data | 1.2 ns | partition routed: 1.84 ns on 25 pins of four nets | as above |
| Hold-buffer share | <= 10% | partition routed: 1.63% | `make hough_part-final`, commit 78d8ef0 |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload`, commit 96a3609 |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells (planned size) | 34,000 | 38,018 at synthesis (35,798 without buffers), inside the size check's 1.5 times | `make hough_part-synth` |
| Top's own cells (planned size) | 18,000 | 21,826 (about 19,996 without buffers) | `make ebsd_hough-synth` |
| Partition utilization | 52% routed | 49.6% placed | `make hough_part-place` |
| Channels between partitions | <= 40 um | 39.7 um | floorplan |
| Bench on RTL, 12 runs | pass | pass | `signoff run --only design,bench` |
| RTL coverage, lines and branches | 90% | 99.9% and 99.4% | `signoff run --only coverage`, commit 09626ee |
| Mutants | 85% all, 70% control | 93.3% (28 of 30, of which the design's bench alone 25) and 90% (18 of 20) | `signoff run --only mutants`, with the checkers bound to kit cells |
| Insertion delay and skew across the hierarchy, IR drop, DRC, LVS | see `signoff/*.limits.toml` | not run yet | |

Figures that rest on an abstract of the placed partition with ideal clocks are estimates. The runs and their records are in
`runs/`.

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
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front end, OpenROAD, Verilator, Python 3 and the IHP SG13G2
kit in `$PDK_ROOT`. `make pictures` also needs `xvfb-run` (Debian's `xvfb`).

## Commands

The test command, which CI runs, is

    make ci

It checks that the committed cases equal the model's, runs `signoff run --only lock,design,bench,coverage,mutants` on the top and
`--only lock,design,bench` on the partition, runs the partition bench at LANES 2 and 3, takes the partition through global
placement with its constraint checks, checks the floorplan and scan settings (and that the check fails on a wrong setting),
synthesizes the top, and runs `signoff run --early` on both levels. It ends with a line `N passed, M failed`.

Other targets: `make place` (both levels through placement), `make hough_part-final` (the partition through scan, clock tree,
routing and GDS), `make checks` and `make checks-fails` (the project's own reset, utilization, hold-share and channel checks), `make hough_part-timing ebsd_hough-timing`,
`make check-floorplan`, `make early-hough_part early-ebsd_hough`, `make cases`, `make model-check`, `make bench`, `make lanes`,
`make pictures`. Stages rerun only when the content of what they read changes. `build/` may be a link to a cache folder.
