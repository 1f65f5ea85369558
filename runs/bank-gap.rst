Bank gap: the partition's banks 1 and 2 set apart
==================================================

Builds on 2026-12-27, on a machine with no earlier build, each from an
empty ``build/`` at ``NUM_CORES=6``.

Fault
-----

In the partition the four accumulator banks (RM_IHPSG13_2P_512x32_c2_bm_bist)
stand in one column, and banks 1 and 2 face each other with their north
edges. In the memory's layout the NWell reaches that edge and the Metal2
comes to 0.03 um of it, and in the partition of commit 09ceedb the two
banks abutted at y = 787.3 um. The kit's NW.b (NWell space or notch of the
same net, 0.62 um) and M2.b (Metal2 space, 0.21 um) are broken where they
meet. Sign-off's drc passed that layout: it takes the kit's memories as
black boxes (its note in every partition run: "black boxes, not checked
inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)"), and at the top the
partitions as well. The top holds each partition's fault four times.

``make macro-edges`` (``scripts/macro_edges.py``) cuts strips 6 um wide
along every edge of every memory and partition out of the final GDS, with
the memories' own layout in, and runs the kit's main and extra rules on
them through the kit's ``run_drc.py`` (density left out). Markers that lie
wholly within 1 um of the cut's border, where shapes are clipped, are
counted apart and do not fail it.

.. list-table::
   :header-rows: 1

   * - Layout
     - make macro-edges
   * - two banks drawn abutted as banks 1 and 2 (``make macro-edges-fails``)
     - FAIL: NW.b 4, M2.b 1,034 markers along the shared edge
   * - the same two banks 3.78 um apart (``--draw-banks 3.78``)
     - PASS
   * - partition of 09ceedb (this machine, first build; the top was not
       built)
     - FAIL: NW.b 4 markers at (5.360, 787.295), (290.910, 787.295),
       (404.520, 787.295) um and one more, M2.b 1,034 along y = 787.27 um;
       85 s
   * - partition of the bank-gap build
     - PASS; 90 s

Fix
---

Commit c813c6a stands bank 2 (and bank 3 above it) one row height,
3.78 um, north of bank 1 (``flow/hough_part/floorplan.tcl``). The gap comes
out of the 5.44 um that the two channels, rounded down to whole rows, had
left above bank 3, so both channels keep 90 rows (340.2 um). Inside the
macros' 6 um row halo the gap holds no row. Banks as placed (lower left,
um): bank 0 (5.36, 7.56) MX, bank 1 (5.36, 567.53) R0, bank 2 (5.36,
791.08) MX, bank 3 (5.36, 1,351.05) R0, whose north edge is at
1,570.82 um, 1.66 um under the core's top.

Partition
---------

The partition was built from the working tree with the floorplan change
in place, the same content that c813c6a commits, and reached its views in
about 43 minutes. Its whole sign-off run (``make -j 3 signoff``, step
``signoff-part``) gave **SIGNOFF PASS hough_part: 29 passed** (the lock
compared; drc with the kit's extra rules, 5,340 s). ``make macro-edges-part``
passed.

Commit 8b4d1b2 later changed the post-route repair (section Top). With it,
``make`` ran the partition's repair stage again: it gave the same
``6_1_fill.odb`` (sha256 30173158ee3c...), so the final stage stayed up to
date and the whole run above stands for the partition at 8b4d1b2.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (thirteenth build)
     - Bank-gap build
   * - placed cells
     - 41,011
     - 40,959
   * - cell area
     - 672,500 um2
     - 670,305 um2
   * - setup func / shift, slow
     - +0.046 / +5.218 ns
     - +0.056 / +5.224 ns
   * - hold, fast
     - +0.015 ns
     - +0.067 ns
   * - power, workload
     - 44.36 mW
     - 43.48 mW
   * - clock slew, skew
     - 47.8 ps, not recorded
     - 51.5 ps, 0.247 ns
   * - utilization
     - 51.9%
     - 51.8%
   * - IR drop VDD / VSS
     - 0.096% / 0.080%
     - 0.095% / 0.092%
   * - mutants, all / control
     - 93.3% / 80%
     - 96.7% / 80%

Top
---

The first ``make -j 3 signoff`` of the build (from 08:45 UTC, the
partition's whole run beside it) built the top on the new partition
views and stopped in its post-route repair at c813c6a:

* The repair changed 82 nets and added 21 cells; 6 trunk nets counted as
  lying over the cells of changed nets and were routed again among the
  routed nets. One of them, ``clknet_1_0_0_reg_clk``, lay over its own
  leaf buffer ``clkbuf_4_0_0_reg_clk``, which the repair had not moved but
  whose output net it had changed.
* That trunk came back with Metal2 wire from (160.22, 1738.28) to
  (160.42, 1742.68) um, joining two leaf pins 7.5 um apart;
  ``flow/trunk_lift.tcl`` routed it again on Metal4 and Metal5 alone, and
  it came back joining another pair on Metal2, (165.98, 1755.92) to
  (166.18, 1762.10) um: FLW-0138. ``make`` went on with ``-k``: the top's
  whole run and the own checks did not start, and the verdict line was
  ``make signoff: 89 min, failed``.
* Trials on the failed database: a second pass with the 105 nets that had
  Metal2 to Metal4 wire within 7.56 um of the trunk's pins taken up routed
  the trunk without a violation, but the router had not finished one
  iteration over those nets after 20 minutes and was stopped; a second
  pass with the 4 nets that had Metal4 wire within 3.78 um taken up gave
  the same Metal2 wire again. Neither is kept.

Commit 8b4d1b2 lets the repair route a trunk again only over the cells
that it added or resized, the only cells that the legalizer moves. The
top's repair stage was run again alone (``flow/stage.sh ebsd_hough eco``,
688 s): 30 new or resized cells, no trunk routed again, every trunk below
Metal4 only for pin access, 0 routing violations, 2 nets over an antenna
rule mended by the antenna session, 0 open. ``make ebsd_hough-final`` then
wrote the GDS (211 s).

Then, from 10:56 UTC, side by side: the top's whole run
(``signoff run signoff/ebsd_hough.toml -j 4 --record``, as the step
``signoff-top`` runs it) gave **SIGNOFF PASS ebsd_hough: 31 passed** (the
lock, levels and faults among them) in 31 minutes; ``make signoff-own``
ran the own checks. Its ``make macro-edges`` step was stopped and run
again by hand after a fix of ``scripts/macro_edges.py``, which at the top
had taken the partitions as leaves and left their memories out (5 macros
instead of 21), and in a first mend had taken the memories' own sub-cells
as macros.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (thirteenth build)
     - Bank-gap build
   * - placed cells, top / block
     - 27,806 / 191,850
     - 27,949 / 191,785
   * - cell area, top
     - 493,038 um2
     - 494,411 um2
   * - setup func / shift, slow
     - +0.231 / +3.260 ns
     - +0.307 / +2.427 ns (``band_tready`` into ``u_band_out``)
   * - hold, fast
     - +0.054 ns
     - +0.059 ns (``u_sorter`` into a scan input of ``u_broadcast``)
   * - power, workload, with the four partitions
     - 199.42 mW
     - 195.82 mW
   * - clock slew at typical
     - 48.0 ps
     - 55.0 ps
   * - IR drop VDD / VSS
     - 0.137% / 0.146%
     - 0.127% / 0.138%
   * - mutants, all / control (whole run)
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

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
   * - clock trunk layers and rule
     - PASS: 0 um below Metal4 beyond pin access; 418 and 347 trunk nets,
       all with the rule
   * - clock trunk double spacing
     - PASS: 0 segments under 0.42 um; closest partition 0.440 um, top
       0.440 um (Metal4) and 0.420 um (Metal5)
   * - strict antenna deck (top GDS)
     - PASS: 1 net from 200 to 220, worst 202.4 (Metal4) in ``hough_part``,
       0 over 220
   * - ``make macro-edges``
     - PASS at both levels: partition 4 memories (0.0419 mm2 cut), top 21
       macros (0.3238 mm2 cut)
   * - scan shift
     - PASS, 19 chains; partition chain 0 reads 33 X bits after capture
   * - four-state reset simulations
     - PASS (netlists and the partition's RTL)
   * - utilization / hold share / channels
     - 51.8% (PASS) / partition 4.92%, top 2.21% (PASS) / 39.68 um (PASS)
   * - ``make check-floorplan`` rule for the bank gap
     - PASS on this build ("banks 1 and 2 stand 3.78 um apart"); FAIL on
       the globally placed partition of 09ceedb ("banks 1 and 2 stand
       0.00 um apart, under the kit's NWell space of 0.62 um (NW.b)")

Release runs
------------

The whole runs' figures were recorded (``--record``) and committed as
c9bb71d, which changes ``runs/signoff.csv`` alone. The release runs were
made from a clone of c9bb71d beside the repository, so that the lock was
compared, with the build's folder linked:

* ``hough_part``, ``-j 3``: **SIGNOFF PASS, 30 passed** (from 11:28 UTC,
  done by 11:51). The same slack, power, IR drop and slew as the whole run;
  mutants of the design's bench alone 28 of 30 (93.3%) and 16 of 20
  (80%); coverage 99.8% of lines and 99.0% of branches.
* ``ebsd_hough``, ``-j 4``: **SIGNOFF PASS, 32 passed** (from 11:28 UTC,
  done by 12:07), the lock, the faults check and the record among them. The
  same slack, power, IR drop and slew as the whole run; mutants 28 of 30
  (93.3%) and 18 of 20 (90%); coverage 99.9% and 99.4%.

``make handoff`` in the clone wrote the 24 hand-off files and found the
partition's Liberty and LEF equal to the views that the top read (every
stage up to date). ``make eol-timing`` gave 18 rows and no negative slack;
the excerpt (``runs/eol-timing.rst``) was written with ``EOL_SIGNOFF`` on
a folder that links the partition's release run and the top's whole run,
and ``make handoff-reports`` (``runs/handoff-reports.rst``) with the two
release runs. ``make pictures`` drew the three layout pictures of
``runs/`` (``xvfb-run`` from Debian's ``xvfb``, installed on the machine
for it).

Not run
-------

* No ``make signoff`` ran on this layout from start to end in one
  command: the partition's whole run came from the first ``make -j 3
  signoff``, the top's whole run and ``make signoff-own`` were started by
  hand after the top was rebuilt from its post-route repair, and ``make
  macro-edges`` was run again by hand after its fix.
* No clean-checkout build has run on the commits of this record; the
  build started from an empty ``build/`` in a working tree of 09ceedb
  with the floorplan change in place.
* The top of 09ceedb was not built on this machine, so ``make
  macro-edges`` has not been run on a top GDS with abutted banks; at the
  top it judges the same partition cell, four times.
