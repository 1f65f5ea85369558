Clean-checkout sign-off: fourteenth build
=========================================

The run that signs release 1.1.1 off: ``make signoff`` from a clean
checkout, in one command, to its end.

Run
---

On 2026-12-27, on the machine of the bank-gap build, a fresh clone of
commit d9444a5 was made beside the repository, so that sign-off compared
the lock. d9444a5 differs from the release commit 5cad32d in the README
and the integration notes only. ``build/`` was a link to a new, empty
cache folder. The command, with the settings that the README gives::

    make -j 3 signoff NUM_CORES=6

It ran from 13:00:05 to 15:37:00 UTC and ended "make signoff: 156 min,
passed" (exit 0). No stage was started, restarted or skipped by hand.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``hough_part`` to GDS and views (synth 28 s, floorplan 24 s,
       global placement 143 s, placement 69 s, clock tree 83 s, global
       route 515 s, route 910 s, post-route repair 417 s, final 158 s,
       abstract 70 s)
     - done
     - 13:00 to 13:41
   * - ``ebsd_hough`` to GDS (synth 17 s, floorplan 12 s, global
       placement 219 s, placement 46 s, clock tree 66 s, global route
       207 s, route 891 s, post-route repair 629 s, final 188 s)
     - done
     - to 14:18
   * - ``signoff run`` on ``hough_part``, ``-j 8``, with the kit's extra
       DRC rules
     - **SIGNOFF PASS hough_part: 29 passed** (drc 4,734 s)
     - to 14:58
   * - ``signoff run`` on ``ebsd_hough``, ``-j 4``
     - **SIGNOFF PASS ebsd_hough: 31 passed** (drc 2,133 s)
     - 14:58 to 15:37
   * - ``make signoff-own``: utilization, hold share, channels,
       four-state reset simulations (netlists and the partition's RTL),
       flat timing, scan shift at both levels, clock trunk, strict antenna
       deck, ``make macro-edges``
     - every check PASS
     - beside the sign-off runs

Same layout as the bank-gap build
---------------------------------

Every database that the stages wrote (44 ``.odb`` files of both levels,
``6_final.odb`` among them) has the same sha256 as the database of the
same name in the bank-gap build (run record "Bank gap"), which was built
from a working tree of 09ceedb with the floorplan change and the top's
post-route repair run again alone. The two ``6_final.gds`` of each level
differ only in the dates that the GDS writer puts in the library and
structure headers (1,440 bytes of the partition's file and 2,064 of the top's, each of the
same length); KLayout's ``LayoutDiff`` found the layouts of each level
equal.
The whole runs wrote the same figures to ``runs/signoff.csv`` as the
bank-gap build's (the file was unchanged).

So a clean checkout of the release commit rebuilds the layout that was
judged, with the post-route repair of 8b4d1b2 run in its place in the
flow: on the top it re-routed no trunk and the lift stopped nothing.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``hough_part``
     - ``ebsd_hough``
   * - checks passed
     - 29 (extra DRC rules in)
     - 31 (the kit's main rules)
   * - placed cells
     - 40,959
     - 27,949
   * - standard cell area
     - 670,305 um2
     - 494,411 um2
   * - setup func, slow
     - +0.056 ns (an SRAM read into ``g_bank[1]``)
     - +0.307 ns (``band_tready`` into ``u_band_out``)
   * - hold, fast
     - +0.067 ns (into the SRAM of ``g_bank[3]``)
     - +0.059 ns (``u_sorter`` into a scan input of ``u_broadcast``)
   * - power at the workload
     - 43.48 mW
     - 195.82 mW, the four partitions included
   * - coverage, lines / branches
     - 99.8% / 99.0%
     - 99.9% / 99.4%

The drc check of both levels still notes the kit's memories as "black
boxes, not checked inside", and the top's the partition as well; the
top's antenna check reads the partition from its abstract. The two
'tool:' rows of ``signoff/pending`` therefore stand (signoff 1.6d).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, slow
     - PASS: setup +0.056, hold +0.227 ns; ``clk`` insertion 3.864 ns,
       skew 0.596 ns; ``reg_clk`` 0.679 / 0.047 ns
   * - flat timing, fast
     - PASS: setup +3.190, hold +0.059 ns; ``clk`` insertion 1.752 ns,
       skew 0.277 ns; ``reg_clk`` 0.297 / 0.028 ns
   * - clock trunk layers, rule and double spacing
     - PASS at both levels
   * - strict antenna deck (top GDS)
     - PASS: worst 202.4 (Metal4), 2 gates at (800.6, 513.1) um in
       ``hough_part``, 0 nets over 220
   * - ``make macro-edges``
     - PASS: partition 4 memories, top 21 macros
   * - scan shift
     - PASS: partition 4 chains (4,395 flops), top 19 chains (21,582
       flops); partition chain 0 reads 33 X bits after capture
   * - four-state reset simulations
     - PASS (netlists and the partition's RTL)
   * - utilization / hold share / channels
     - PASS / PASS / PASS

Release runs
------------

The whole runs' figures went to ``runs/signoff.csv`` (``--record``) and
left it unchanged, so the release runs were made from the same clone of
d9444a5 on the same build, each with a folder of its own
(``--out build/signoff-release/LEVEL``), side by side from 15:38 UTC, so
that the whole runs stayed in ``build/signoff``:

* ``hough_part``, ``-j 3``: **SIGNOFF PASS hough_part: 30 passed** (to
  16:03). The same slack, power, IR drop and slew as the whole run;
  mutants of the design's bench alone 28 of 30 (93.3%) and 16 of 20
  (80%); coverage 99.8% of lines and 99.0% of branches.
* ``ebsd_hough``, ``-j 4``: **SIGNOFF PASS ebsd_hough: 32 passed** (to
  16:21), the lock (0 of 52 locked files changed), the faults check
  (``bridge_shared_reset`` caught) and the record (every figure equal to
  the recorded one) among them; its ``levels`` check read the partition's
  whole run. Mutants 28 of 30 (93.3%) and 18 of 20 (90%); coverage 99.9%
  and 99.4%.

Hand-off
--------

``make handoff NUM_CORES=6`` in the clone wrote the 24 files and found the
partition's Liberty and LEF equal to the views that the top read. Against
the bank-gap build's ``MANIFEST``, the netlists, LEF, Liberty and SDC files
have the same sha256; the SPEF files differ in their ``*DATE`` line and
the GDS files in their header dates. ``make eol-timing`` gave 18 rows and
no negative slack, and ``make eol-timing-excerpt`` and ``make
handoff-reports`` wrote ``runs/eol-timing.rst`` and
``runs/handoff-reports.rst`` from the whole runs in ``build/signoff``.
``make pictures`` drew the three layout pictures of ``runs/`` again; each
is the same file, byte for byte, as the one drawn from the bank-gap
build. ``scripts/pin_table.py`` on the routed top wrote
``doc/pin_table.inc`` unchanged.

Input diodes
------------

Over the 112 gates on the partition's input pins' nets, the nearest
diode of the net lies a median 37.5 um from the gate's pin (pin centres,
``scripts/input_diode_distance.py`` on the partition's ``6_final.odb``),
8 within 5 um, farthest 60.6 um.

Flow's IR estimate
------------------

The final report of the partition's flow (``6_report.log``) solves the
grid at slow with the flow's default activity: 181 mW, against sign-off's
43.48 mW at typical on the workload. It prints a worst drop of 4.14% on
``VDD`` (49.7 mV) and 7.37% on ``VSS`` (88.4 mV). Its picture
(``final_ir_drop.webp.png`` among the flow's reports, scale to 88.4 mV)
shows one red spot near the east edge at about (1,470 to 1,525, 550 to
570) um. The cells whose lower left corner lies in (1,480 to 1,580, 520 to
600) um (``scripts/cells_in_box.py`` on the partition's
``6_final.odb``, 996 cells), include twelve sg13g2_buf_16: ten
buffers of the clock tree behind the ``nms`` row store's clock gate
(``clkbuf_5_*_0_u_nms/store_clk``, ``clkbuf_leaf_*_u_nms/store_clk``) and
two of the tree builder's load cells (``clkload200``, ``clkload201``).
Sign-off's solve at the workload gives at most 1.14 mV (``VDD``) and
1.10 mV (``VSS``) anywhere in the partition. The estimate switches every
clock net each cycle, behind a clock gate too; no pass that holds that
gate open every cycle was solved with sign-off's activity.

Not run
-------

* The top of a layout with abutted banks was not built, so ``make
  macro-edges`` has still not been seen failing on a top GDS.
* The top's drc ran the kit's main rules only: sign-off leaves the extra
  rules out above 10,000 cells. The partition's run had them in.
