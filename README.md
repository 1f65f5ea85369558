# Hambergite-HTE: EBSD Hough band detector

`ebsd_hough` finds the 12 strongest Kikuchi bands in each 72x72 background-flattened EBSD pattern of a diffraction camera
processor. A front end masks the pattern, takes the Sobel gradient magnitude and sends the pixels above a threshold, four at a
time, to four copies of one hardened partition, `hough_part`. Each partition accumulates a weighted Hough transform over its own
45 one-degree theta columns in four 512x32 SRAM banks, filters it with a programmable 5x5 kernel, keeps the local maxima and
clears the accumulator. A sorter sends the 12 strongest bands as 64-bit AXI4-Stream beats. The block is built for IHP SG13G2
at 117.6 MHz (8.5 ns) to end-of-life timing, with 17 SRAM macros.

![partition hough_part, routed](runs/hough_part_final.png)

The routed partition of the clean-checkout build (commit 604c9a7): the four accumulator banks in the west column, logic to
the east, ports on the north edge. `runs/ebsd_hough_final.png` shows the whole top (partitions, line buffer and notch);
`runs/ebsd_hough_corridor.png` shows the top's arm and corridor, where its own cells, the line buffer and the clock trunk
can be seen.

## Status

The latest run is `make signoff` from a fresh clone of commit 9925215 alone, with an empty `build/` and no step by hand
(run record "Clean-checkout sign-off: fifth build", 294 minutes). `hough_part` gave **SIGNOFF PASS** (28 checks, goals
included; setup +0.043 ns, hold +0.056 ns). `ebsd_hough` gave **SIGNOFF FAIL** on its antenna check alone: one net
(`u_peak_return/far_data[5]`, Metal3 ratio 369.79 against 200) that the top's post-route repair routed again, with no
antenna repair after that reroute. The strict antenna deck fails on the same net (372.3), while the partition inputs that
failed it before are now under 220. Flat timing (slow +0.065/+0.197 ns, fast +3.158/+0.081 ns, skew 0.568 ns slow),
clock trunk (0 um below Metal4 at both levels), scan shift through all 19 chains, the reset simulation, utilization,
hold share and channels pass. The block is therefore not signed off; the rows stand in `signoff/pending`. The figures
below are of the third build until the table is brought to this run.

### Third build

`make signoff` was run from a fresh clone with an empty `build/` (run record "Clean-checkout sign-off: third build").
Three fixes were pulled into the clone during the run, each before the stages that read it, and the top's post-route
repair and final stage were run again by hand at commit 604c9a7 before the top's sign-off run; the layout that was judged
is therefore that of commit 604c9a7. Results:

* `hough_part`: **SIGNOFF PASS** (28 checks passed, DRC with the kit's extra rules included, 86 minutes at `-j 8`).
* `ebsd_hough`: **SIGNOFF PASS** (29 checks passed, on the partition's abstract; DRC with the kit's main rules, the partitions and
  the line buffer as black boxes and the extra rules left out as sign-off's release does above 10,000 cells; 44 minutes at
  `-j 4`).
* Own checks: flat timing, insertion delay and skew, utilization, hold-buffer share, channels, clock trunk (no trunk wire
  below Metal4 at either level), scan shift through all 19 chains and the four-state reset simulation pass. The strict
  antenna deck (`make antenna-strict`) fails: 3 nets over a ratio of 220 (worst 310.0 at Metal4), all at hold cells
  just inside `u_part0` and `u_part1` behind the partition inputs `cfg_data[20]`, `grp_data[27]` and `grp_data[24]`.
* Wall time: 160 minutes from the start to the end of the top's sign-off run (the partition's and the top's flows 32 and 33
  minutes, the partition's sign-off 86, the top's 44); `make signoff` ended 'failed', on its own-check step, which had found
  flat hold 0.003 ns short at the fast corner on the first top (mended by the second repair) and the strict antenna
  deck's nets.

Since the partition's abstract gave its pins no antenna values, neither the top's antenna repair nor sign-off's antenna
check could see the gates behind a partition input (sign-off notes "not checked, for want of ANTENNAGATEAREA in the LEF:
the inputs of hough_part"). Commit 9cf27e7 adds those values to the abstract (`flow/abstract_antenna.py`); with them on
a copy, the top's own antenna check found one such net. That commit has not yet been through a build, so the figures
below are of the layout of 604c9a7.

A fourth clean-checkout build, of commit e3f3539 alone with no step by hand, was under way when this was written (run
record "Clean-checkout sign-off: fourth build"). With the abstract's antenna values the top's repair mended
`grp_data[24]`, and flat timing, clock trunk, scan shift, reset simulation, utilization, hold share and channels passed
again; the strict antenna deck still failed on `cfg_data[20]` and `grp_data[27]` (238.8 and 245.0), and on one net
(316.2) that the top's antenna repair session had left, which a second repair round mends (commit f23a32f, route stage
repairs in up to three rounds). Its partition run gave SIGNOFF PASS (28 passed, setup +0.049, hold +0.053 ns); the top's
run had not ended, and is expected to fail its antenna check on the net that the single repair round left.

Two items stand in `signoff/pending`:

* antenna_hierarchy (own key, a gap of the tool as run so far): sign-off's antenna check judges a partition input only
  where the abstract gives it a gate area, and the signed-off abstract gives none; `make antenna-strict` stands in
  for it. It runs a stricter copy of the kit's antenna deck, made at run time, on the merged top GDS, which credits a
  diode or driver to a gate only from the layer that joins them; a net fails above a cumulative metal ratio of 220 (the
  deck's 200 plus 10%), at a cumulative via ratio of 20, or on any other antenna rule.
* clean_signoff: the clean-checkout run above is not from one commit, and the strict antenna deck fails on it.

The clock trunk row has left `signoff/pending`: at both levels every trunk net lies on Metal4 and Metal5 at double width
(partition 317 nets, top 343), with no wire below Metal4 even as pin access.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Partition setup / hold, sign-off | >= 0 | +0.049 ns (`pk_credit` port to `u_peak_out`) / +0.053 ns (into an SRAM) | `signoff run signoff/hough_part.toml --record`, clean build (ccab7ba) |
| Top setup / hold, sign-off | >= 0 | +0.237 ns (`band_tready` port to `u_band_out`) / +0.073 ns (`u_peak_return` to the sorter's FIFO) (on the partition's views) | `signoff run signoff/ebsd_hough.toml --record`, clean build (604c9a7) |
| Flat setup / hold across the hierarchy | >= 0 | slow +0.071 / +0.200 ns, fast +3.086 / +0.078 ns | `make flat-timing`, clean build (604c9a7) |
| Clock insertion delay, flat | <= 5.1 ns | 3.820 ns slow, 1.926 ns fast | as above |
| Clock skew, flat, every register and SRAM clock pin | <= 0.7 ns | 0.676 ns slow, 0.432 ns fast | as above |
| Clock trunk below Metal4 beyond pin access | 0 | 0 um at both levels (was 784.2 um partition, 3,435.6 um top at 64a94c8) | `make clock-trunk`, clean build |
| Clock slew at typical | <= 150 ps | partition 62.8 ps; top 52.5 ps | sign-off clocks, clean build |
| Max transition, data | 1.2 ns (Liberty's where lower) | met at both levels; closest: partition 1.148 ns, top 1.039 ns | sign-off electrical, clean build |
| Max capacitance | Liberty's | met at both levels; worst partition 49.36 fF, top 29.79 fF (limit 64 fF) | as above |
| Partition utilization, routed | 52% | 53.0% | `make utilization` on the routed partition, clean build |
| Hold-buffer share of cell area | <= 10% | partition 3.09%, top 2.48% | `make hold-share hold-share-top`, clean build |
| Channels between partitions | <= 40 um | 39.68 um | `make partition-channels` on the routed top, clean build |
| Routing overflow / DRC violations | 0 | 0 / 0 at both levels (router); partition DRC deck with the extra rules passes; top DRC deck (main rules) passes | flow, sign-off drc, clean build |
| Antennas across the partition edge (strict deck, own check) | ratio <= 220 | FAIL: 3 nets over 220 (238.8, 245.0, 310.0 at Metal4), 2 from 200 to 220 | `make antenna-strict` on the top's merged GDS, clean build (604c9a7) |
| Power, workload activity | reported | partition 48.5 mW, top 215.7 mW (sign-off's figure for the top at its workload) | sign-off power, clean build |
| Static IR drop, worst node | <= 1.5% per level, 3% per rail | partition VDD 0.092% (1.10 mV), VSS 0.107% (1.29 mV); top VDD 0.106% (1.28 mV), VSS 0.115% (1.38 mV); both levels VDD 0.198%, VSS 0.222% | `make ir-drop` on the whole sign-off runs of the clean build |
| Scan shift through every chain | pass | 19 chains pass (partition 1,098 to 1,099 flops, top 1,965, 1,964 and 73) | `make scan-shift-part scan-shift-top`, clean build |
| Four-state reset simulation | pass | pass | `make reset-xsim`, clean build |
| Sustained throughput, recorded-pattern workload | <= 60,000 cycles per pattern | 39,564 (51.2% of masked pixels vote) | bench run `workload` |
| All pixels voting / strided worst case | reported | 57,363 / 19,924 cycles | bench runs `allvote`, `strided` |
| LANES 2 and 3 against the model | pass | pass: 107,507 and about 74,000 cycles | `make lanes` |
| Partition cells, estimate 17,000 | 34,000 at synthesis (locked ceiling) | 49,528 placed; 39,824 at synthesis, of which the size check counts 37,447 (at most 1.5 times the ceiling) | `make unit-cells` and sign-off size, clean build |
| Top's own cells, estimate 9,000 | 18,000 at synthesis (locked ceiling) | 29,923 placed; 21,821 at synthesis, of which the size check counts 19,974 | as above |
| Block cells, estimate about 77,000 placed | reported | 228,035 placed (29,923 + 4 x 49,528), 17 SRAMs apart; causes by unit in the plan, section Cell count by unit | `make unit-cells`, clean build |
| RTL coverage, lines and branches | 90% | 99.8% and 99.0% (partition run); top 99.9% and 99.4% | sign-off coverage, clean build |
| Mutants | 85% all, 70% control | 93.3% (28 of 30) and 90% (18 of 20) with both benches; as a release counts them (the design's bench alone) 86.7% (26 of 30) and 90% | sign-off mutants, clean build; the release count with a copy of the configuration without the second bench (`--out build/signoff/mutants-own`, 624 s, at d7265f1) |

Figures of the top that rest on the partition's abstract views are estimates; flat timing reads the partitions' own
netlists and parasitics. The runs and their records are in `runs/`; the last is "Clean-checkout sign-off: third build".
The post-route repair was forced on copies of both routed levels of that build (hold margin 0.09 ns): sign-off's routing,
lvs and antenna checks pass on both (run record "Post-route repair: second route").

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
channels and the four-state reset simulation (`make checks`). It runs outside CI; from a clean checkout it took 160 minutes at `-j 3` with `NUM_CORES=6`, most of it in the partition's DRC deck (run record "Clean-checkout sign-off: third build"). Each own check has a `*-fails`
target that shows it failing on a bad input.

`make handoff` writes the views for chip integration of both levels into `build/handoff/`: the GDS, the abstract LEF, the
Liberty model and the SPEF at the slow, typical and fast corners, the netlist with and without the cells that have no
function (fill, decap and antenna diodes, `LEVEL.physical.v` and `LEVEL.v`), and the SDC of the `func` and `shift` modes.
The top's LEF gives the bounding box as its size and the L as a polygon on the OVERLAP layer, and it has no pin or
obstruction in the notch. The Liberty models contain no derate; the comment at the head of each gives the derates of its SDC
and the clock latency from its clock pin. `MANIFEST` lists every file with its size and sha256, and `make handoff-manifest-fails`
and `make handoff-lef-fails` show the manifest and the notch check failing. The stage fingerprints include `NUM_CORES`, so
`make handoff` is run with the value that the levels were built with, or every stage runs again.

Other targets: `make place` and `make final` (both levels through placement or to GDS), `make hough_part-final`,
`make ebsd_hough-final`, `make checks-fails`, `make hough_part-timing ebsd_hough-timing`,
`make check-floorplan`, `make early-hough_part early-ebsd_hough`, `make cases`, `make model-check`, `make bench`, `make lanes`,
`make pictures`, `make corridor-picture`, `make unit-cells`, `make ir-drop`. Stages rerun only when the content of what they read changes. `build/` may be a link to a cache folder.
