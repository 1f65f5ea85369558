Clean-checkout sign-off: thirteenth build (release 1.1 design, mended register bridge)
======================================================================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit a781211
with an empty ``build/``, started at 13:52 UTC on a machine that had been
replaced (every earlier build and trial database was gone). a781211 adds
to the twelfth build's commit 0d4ad7b the register bridge's mended alive
synchronizers (run record "Register port under a reset of one side
alone"), the clock-sink fix 23240cb and a diode beside every gate on a
partition input pin's net after the global route's repairs.

The run was stopped once, and the top rebuilt from its clock tree with
two flow fixes (commit abf60c2). The partition's stages were not run by
hand; ``make`` found them up to date at abf60c2 except two, which it ran
again with the same results (section Restart). So the layout is that of
abf60c2 at both levels, but it did not come from one uninterrupted
``make signoff``.

Verdict: the second ``make -j 3 signoff NUM_CORES=6`` in the clone, at
abf60c2, ended with ``make signoff: 137 min, passed``: SIGNOFF PASS for
``hough_part`` (28 checks, the kit's extra DRC rules included) and for
``ebsd_hough`` (30 in the clone, 31 with the lock from a clone beside the
repository), and every own check passed. The release runs gave SIGNOFF
PASS, 30 and 32 checks. This layout is release 1.1 (commit 6dcc6ef). The
first top of the build, at a781211, failed three checks, which the
restart fixed in the flow.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough, first (a781211)
     - ebsd_hough, again from its clock tree (abf60c2)
   * - synthesis, floorplan, placement, scan
     - 260 s
     - 533 s
     - up to date
   * - clock tree
     - 91 s (again at abf60c2: 95 s, the same database)
     - 80 s
     - 66 s
   * - global route with the trunk pass
     - 705 s
     - 270 s
     - 264 s
   * - route, antenna session and fill
     - 1,213 s
     - 808 s
     - 744 s
   * - post-route repair
     - 87 s, no miss (again at abf60c2: 69 s, no miss)
     - 571 s, 24 cells
     - 544 s, 30 cells
   * - final and views
     - 229 s and 120 s
     - 252 s
     - 205 s

The machine ran these stages three to eight times faster than the one of
the twelfth build (run record "Clean-checkout sign-off: twelfth build",
section Stage times).

The first top and its three misses
----------------------------------

The partition's whole run, ``signoff run signoff/hough_part.toml -j 8
--record`` with the kit's extra DRC rules, started at 14:36 and ended at
16:26 UTC with SIGNOFF PASS, 28 checks. While it ran, the own checks of
``make signoff`` ran on the first top, and a partial run of the top's
sign-off (``--only crossings,structure,equiv,slack,clocks``, its own
``--out``) was made on it. Three results failed:

* Sign-off's clocks check: clock slew 164.39 ps at typical (limit 150 ps)
  at ``u_sorter/rank[0]``, in both modes, 1 of 4,002 pins. The
  clock-sink step (``flow/clock_sinks.tcl``, commit 23240cb) had moved
  that register from the inner net ``net17588`` of ``sorter_clk``'s tree
  to the nearest leaf with room under the fanout limit,
  ``clknet_leaf_257_sorter_clk``, whose buffer lay 1,181 um away. Before
  23240cb the step moved only registers beyond 150 um of their inner
  net's driver, and it did not look past the clock gates.
* ``make clock-trunk``: 8.4 um of trunk wire below Metal4 outside pin
  access, a Metal3 run from the pin of ``clkbuf_leaf_229_clk_regs`` on
  ``clknet_6_11__leaf_clk_regs``. The route stage had left that trunk on
  Metal4 and Metal5 with its vias stacked at the pins; the post-route
  repair added 24 cells to the top (port delay cells among them),
  released the four trunks with Metal1 or Metal2 wire over them and
  routed them again as ordinary nets, and the router left this one on
  Metal3, 2.5 um outside its pin's global-routing cell.
* ``make antenna-strict``: one net over 220, section Strict antenna deck.

Flat timing passed on the first top (slow: setup +0.031 ns, hold
+0.144 ns, ``clk`` insertion 3.895 ns and skew 0.585 ns; fast: setup
+3.162 ns, hold +0.015 ns, insertion 1.788 ns and skew 0.301 ns), and so
did the crossings check (8 of 8), which holds the register bridge's
restated crossing row. The partial sign-off run passed equivalence,
structure, crossings and slack.

Restart
-------

``make`` was stopped at 15:38 UTC (its own processes only; the
partition's sign-off run and the strict deck on the first top ran on to
their ends). Commit abf60c2 then changed two flow steps:

* ``flow/clock_sinks.tcl``: a register on an inner clock net joins the
  nearest leaf with room only if that leaf's buffer lies within 150 um;
  otherwise it gets a leaf buffer of its own beside it, of the master of
  the tree buffers on its inner net, so that the inner net carries
  buffers only and takes the trunk rule.
* ``flow/trunk_lift.tcl``, at the end of the post-route repair's route:
  trunks with Metal1 to Metal3 wire farther than 3.78 um from every pin
  of their net lose their wire and are routed again on Metal4 and Metal5
  alone, with ``-via_access_layer Metal4``, while the held trunks carry
  their width and spacing patches; the stage fails if the router leaves
  a violation, a trunk open, or a trunk still off those layers. Run on the
  first top's ``5_5_eco_route.odb``, it routed
  ``clknet_6_11__leaf_clk_regs`` again with 0 router violations, and
  ``scripts/clock_trunk_report.py`` and ``scripts/clock_trunk_spacing.py``
  then passed on the result (0.0 um below Metal4 beyond pin access).

Both files are inputs of the partition's stages too. The partition's 37
register moves of this build had all joined a leaf within 113 um, so its
clock-tree stage takes the new branch nowhere: run again at abf60c2 in a
copy of the build, it wrote a ``4_cts.odb`` byte for byte equal to the
build's (sha256 af60c214...). The partition's post-route repair had found
no miss, and with no changed net ``flow/eco_route.tcl`` stops before
``flow/trunk_lift.tcl``.

The clone was then brought to abf60c2 (``git pull``, fast-forward), and
``make -j 2 ebsd_hough-final NUM_CORES=6`` ran. It found the partition's
synthesis to scan stages up to date, ran its clock tree again (95 s; the
same 4_cts.odb), found its global route and route up to date, ran its
post-route repair again (69 s, no miss, ``5_route.odb`` passing as
``6_1_fill.odb``), found its final stage and views up to date, and ran
the top again from its clock tree. The clock-sink step gave
``u_sorter/rank[0]`` a leaf buffer of its own (``clkbuf_sink_0``,
sg13g2_buf_16) and moved the top's 8 other inner-net registers to leaves
23 to 114 um away, as in the first top. The post-route repair added 30 cells to
the top (20 port delay cells; 3 of its buffers sized to sg13g2_buf_4) and
routed no trunk off Metal4 and Metal5 (``eco: every clock trunk keeps
below Metal4 to pin access``).

``make -j 3 signoff NUM_CORES=6 -o signoff-part`` then started at 16:26
UTC, meant to keep the partition's finished whole run. ``-o`` does not
stop the recipe of a phony target, so ``signoff-part`` ran the
partition's whole run again, into the same folder, which it emptied first
(its first report is gone; its verdict line and figures are in the
build's log). That second whole run of the partition, 16:26 to 18:11
UTC, gave SIGNOFF PASS, 28 checks, with the same figures. Beside it, and
so as not to wait for it, the top's whole run was made from a clone of
the repository at 2a72f6b (2a72f6b adds to abf60c2 the partition's
recorded figures in ``runs/signoff.csv``, and records and documents),
with the build's folder linked: ``signoff run signoff/ebsd_hough.toml -j 4
--record --out build/signoff/ebsd_hough-whole``, 17:28 to 18:01 UTC,
SIGNOFF PASS, 31 checks, its ``levels`` check reading the partition's
release run below. ``make signoff`` then ran the top's whole run again
after the partition's (SIGNOFF PASS, 30 checks; the lock is not
applicable in the build's clone, which has no locked copies beside it),
and its recorded figures equal those of 6dcc6ef. It ended with ``make
signoff: 137 min, passed`` at 18:44 UTC.

Own checks
----------

These are those of ``make -j 3 signoff -o signoff-part`` (16:26 UTC on),
on the partition of the build and the top rebuilt at abf60c2:

* flat timing: PASS. Slow: setup +0.046 ns, hold +0.144 ns, ``clk``
  insertion 3.889 ns at ``u_part2/u_peak_out/entry[15]`` and skew
  0.585 ns (earliest 3.304 ns at ``u_sobel/fetch_x[0]``), ``reg_clk``
  0.745 and 0.047 ns. Fast: setup +3.190 ns, hold +0.015 ns (from
  ``u_part0/g_bank[1].u_acc_bank/written_2[1]`` into its SRAM), ``clk``
  insertion 1.785 ns and skew 0.301 ns, ``reg_clk`` 0.325 and 0.023 ns.
  The twelfth build read 0.718 ns of slow skew; each partition's spread
  now comes from a tree with no register on an inner net.
* four-state reset simulations of the netlists and of the partition's RTL
  (``make reset-xsim reset-xsim-rtl``): PASS.
* utilization of the routed partition: 51.9%, PASS.
* hold share: partition 5.07%, top 1.89%, limit 10%, PASS.
* channels: 39.68 um, PASS.
* scan shift through all 19 chains: PASS (partition chains of 1,098 and
  1,099 flops, top 1,965, 1,964 and 73); after the capture cycle 44 bits
  of partition chain 0 read X, as in the twelfth build.
* clock trunk: 0 um below Metal4 outside pin access at both levels (435
  trunk nets in the partition, 355 in the top, all with the trunk rule);
  closest spacing 0.440 um on Metal4 and Metal5 in the partition, 0.440
  um on Metal4 and 0.435 um on Metal5 in the top.
* strict antenna deck on the merged GDS: PASS, section Strict antenna
  deck.

Strict antenna deck
-------------------

On the first top the deck reported::

    antenna_strict: 4 gates on 2 nets reported; 1 nets over 220, 1 from 200 to 220, 0 at or over the via limit
    antenna_strict: worst metal ratio 351.7 (Ant.b_Metal4), 2 gates at (1258.3, 1584.6) um in the top cell

The two gates are the input gate of ``hold16514`` (sg13g2_dlygate4sd3_1)
in ``u_part1``, 22 um below the partition's north edge. The global
route's hold repair had put it between the pin ``grp_data[21]`` and its
old gate. The partition's step after that repair
(``flow/hough_part/post_global_route.tcl``) gave it a diode, but the
legalizer placed that diode (``input_repair_antenna_38``) 66 um away, and
the one of the first pass (``input_antenna_42``) lay 72 um away; the
router joined both through Metal4, so the deck credits neither at
Metal4. The rows around the input pins are full: within 35 um of the
partition's north edge, between x = 1,200 and 1,320 um, cells cover 90% of
the rows (1% at the same height between 600 and 800 um), since the
repairs' buffers and delay cells for the inputs all land there. Over the
112 gates on input pins' nets the nearest diode of the net lay a median
42.7 um away, and only 8 within 5 um. The second net, 201.9 at Metal4 in
``u_part1`` (at (346.5, 1399.8) um), is under the limit; the twelfth
build had it too.

On the top rebuilt at abf60c2 the deck passed::

    antenna_strict: 2 gates on 1 nets reported; 0 nets over 220, 1 from 200 to 220, 0 at or over the via limit
    antenna_strict: worst metal ratio 201.9 (Ant.b_Metal2), 2 gates at (346.6, 1399.3) um in cell hough_part

The partition is the same; the top's route into ``u_part1``'s
``grp_data[21]`` changed with the rebuild and no longer puts the gate over
its ratio. The diodes still lie where the legalizer put them, so this
pass rests on the top's wire, and the cause is open (section Trial).

Trial of a diode placed in a free place beside its gate
-------------------------------------------------------

After the build, a change to ``flow/hough_part/input_diodes.tcl``, kept
off the release line (commit 8ca1653 on the branch
``input-diodes-trial``, not merged), places each diode
in a free place of its gate's row or of a row near it, within 6 um of the
gate's pin, with filler cells counted as free. Where none is free, a gate
that holds no state moves with its diode, side by side, to the nearest
free place for both within 60 um, and a register keeps its place and
leaves its diode to the legalizer. The three callers (before and after
the global route's repairs, and in the post-route repair, where no cell
but the diode moves) use it.

Run on the build's partition databases in a session of its own:

* on ``4_cts.odb``, as the step before the global route: 112 diodes, 107
  in a free place within 6 um (89 with their gate moved beside them), 5
  left to the legalizer; farthest 9.4 um from its gate after
  legalization (the build: 68.0 um);
* on ``5_1_grt.odb``, as the step after its repairs: 95 diodes, 80 in a
  free place (80 with their gate moved), 15 to the legalizer; farthest
  14.5 um (the build: 94.5 um).

The partition was then rebuilt with it from its global route, in a copy
of the build (clone of abf60c2 with the change applied, ``make -j 2
ebsd_hough-final NUM_CORES=6``): the step before the global route placed
its 112 diodes as above, the hold repair then left 2 gates of input nets
without a diode within 20 um, and the step after it placed both beside
their gates (farthest 4.4 um). The post-route repair found a hold miss of
-0.005 ns in both modes (setup +0.053 ns func), added 13 cells and put no
new gate on an input net. Over the 112 gates on input pins' nets of the
routed partition the nearest diode of the net lies a median 4.4 um away
(the build: 42.7 um), 27 beyond 5 um and none beyond 20 um (farthest
19.3 um).

The top was then rebuilt on this partition (from its synthesis, since
the partition's views had changed). Its route stage's antenna session
stopped with signal 11 in ``dbWire_destroy``: ``repair_antennas`` had put
a diode on ``clknet_1_0_3_clk``, the trunk into ``u_part1``'s clock pin,
and taken up its wire, and the session then destroyed the missing wire.
With the check of commit 0acc8c5 the session routed that trunk again with
its diode and left 0 nets over a rule. The post-route repair then found
20 misses in func, added 12 cells, and
``flow/trunk_lift.tcl`` found 3 trunks with wire below Metal4 beyond pin
access (``clknet_1_0_3_clk``, ``clknet_6_13_0_clk_regs``,
``clknet_3_2_2_clk_regs``). It routed them again on Metal4 and Metal5
with 0 router violations, but ``clknet_1_0_3_clk`` came out open, and
the stage stopped with FLW-0137. So the trial has no routed top and no
strict-deck result. Two causes stand out and were not traced further:
the antenna session routes a trunk with a new diode again as an ordinary
net, on any layer, so the route stage can itself leave trunk wire below
Metal4; and a trunk with a diode or a partition's clock pin among its
pins may not be reachable with vias stacked from Metal4 alone. Until
``flow/trunk_lift.tcl`` is mended for that, the change stays off the
release line.



Release runs
------------

The figures were recorded by the whole runs (``--record``) and committed:
2a72f6b for the partition, 6dcc6ef for the top; both commits change
``runs/signoff.csv`` alone. The release runs were made from a clone of
the repository beside it, so that the lock was compared, with the build's
folder linked and ``-j 4``:

* ``hough_part`` (from 2a72f6b): SIGNOFF PASS, 30 passed (17:09 to 17:24
  UTC). Setup +0.046 ns (func, an SRAM read into ``g_bank[0]``) and
  +5.218 ns (shift), hold +0.015 ns (fast, into the SRAM of ``g_bank[1]``),
  44.36 mW at the workload, IR drop VDD 0.096% and VSS 0.080%, clock slew
  47.8 ps at typical, mutants 28 of 30 and 16 of 20 (the design's bench
  alone), coverage 99.8% of lines and 99.0% of branches.
* ``ebsd_hough`` (from 6dcc6ef): SIGNOFF PASS, 32 passed (18:04 to 18:41
  UTC), the lock, the faults check and the record among them. Setup
  +0.231 ns (func, ``band_tready`` into ``u_regs``) and +3.260 ns (shift),
  hold +0.054 ns (fast, ``u_sorter`` into a scan input of
  ``u_broadcast``), 199.42 mW at the workload (the four partitions
  included), IR drop VDD 0.137% and VSS 0.146%, clock slew 48.0 ps at
  typical, mutants 28 of 30 and 18 of 20, coverage 99.9% and 99.4%. Its
  ``levels`` check read the partition's release run.

``make handoff eol-timing eol-timing-excerpt`` in the clone wrote the 24
hand-off files and found the partition's Liberty and LEF equal to the
views that the top read; ``make eol-timing`` gave 18 rows and no
negative slack. The excerpt needs the sign-off runs under
``build/signoff/LEVEL``, so it was run again with ``EOL_SIGNOFF`` on a
folder that links the top's whole run and the partition's release run
(``runs/eol-timing.rst``), and ``make handoff-reports`` likewise with the
two release runs (``runs/handoff-reports.rst``). ``make pictures`` drew
the three layout pictures of ``runs/`` (``xvfb-run`` from Debian's
``xvfb``, installed on the machine for it).

Register bridge
---------------

The top's crossings check passed with the restated row (the two reset
second stages as synchroniser sources into ``u_reg_bridge.u_core_alive``
and ``u_reg_bridge.u_host_alive``): 8 of 8 items. Mutants of the top
(``signoff run signoff/ebsd_hough.toml --only coverage,mutants -j 2`` on
a781211's RTL, before the build): 29 of 30 caught over all modules (2
proved equivalent, among them mutant 19, ``u_host_alive.first_stage``
never reset, a survivor in the run record "Mutants: release 1.1"), 18
of 20 in control logic; survivors 28 (``far_valid`` not reset), 94 and
104 are those of that record. Line and branch coverage 99.9% and 99.4%
by the design's own bench.

Figures
-------

Sign-off figures are those of the release runs (section Release runs),
the own checks those of ``make signoff``.

============================================== ===================== =====================
Figure                                         Twelfth build         Thirteenth build
============================================== ===================== =====================
Placed cells, partition / top                  40,927 / 27,817       41,011 / 27,806
Placed cells, block                            191,525               191,850
Cell area, partition / top (um2)               672,275 / 492,767     672,500 / 493,038
Partition setup func / shift, hold (ns)        +0.048 / +5.240,      +0.046 / +5.218,
                                               +0.062                +0.015
Top setup func / shift, hold (ns)              +0.587 / +1.771,      +0.231 / +3.260,
                                               +0.054
                                               +0.066
Flat slow setup, hold, insertion, skew (ns)    +0.048, +0.228,       +0.046, +0.144,
                                               3.991, **0.718**      3.889, 0.585
Flat fast setup, hold, insertion, skew (ns)    +3.342, +0.062,       +3.190, +0.015,
                                               1.881, 0.408          1.785, 0.301
Power, partition / block (mW)                  44.39 / 199.50        44.36 / 199.42
Clock slew at typical, partition / top (ps)    69.7 / 55.6           47.8 / 48.0
IR drop, partition VDD / VSS                   0.099% / 0.078%       0.096% / 0.080%
IR drop, top VDD / VSS                         0.134% / 0.116%       0.137% / 0.146%
Hold share, partition / top                    5.13% / 2.03%         5.07% / 1.89%
Trunk nets, partition / top                    408 / 316             435 / 355
Strict antenna deck                            **FAIL**, 235.4       PASS, 201.9
Mutants, partition / top (all)                 28 / 27 of 30         28 / 28 of 30
============================================== ===================== =====================

The partition's hold at fast fell from +0.062 to +0.015 ns, on the path
from ``g_bank[1].u_acc_bank/written_2[1]`` into its SRAM's ``A_DIN[1]``,
where the kit's SRAM view is at -55 C. It is the thinnest hold of the
block, flat as well. The partition's clock tree differs from the twelfth
build's by the clock-sink step of 23240cb; how that moved this path's
clock arrivals was not traced.

What was not done
-----------------

* No ``make signoff`` ran uninterrupted from the clean clone to its end:
  the layout is that of abf60c2, but the first ``make`` was stopped and the
  second started after a pull (sections Restart and Own checks).
* The cause of the strict antenna miss on the first top, the diodes far
  from the partition's input gates, is in the release layout too; the
  release top passes the deck because its wire into that pin changed.
  The fix tried after the build (section Trial) is not merged.
* Cell counts by unit (``make unit-cells``) were not run on this build;
  the plan's section Cell count by unit stays the twelfth build's.
* The partition's hold at fast fell to +0.015 ns; its cause was not
  traced.
