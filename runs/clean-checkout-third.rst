Clean-checkout sign-off: third build
====================================

``make -j 3 signoff NUM_CORES=6`` was started at 02:50 UTC from a fresh
clone of commit d7265f1 with an empty ``build/`` (a link to a new folder
under /var/cache) on a machine with no earlier build. Three commits were
pulled into the same clone while it ran, each before the first stage that
reads a file it changes:

* ccab7ba (a diode beside each gate of the clock port nets at the top),
  pulled at 02:53 during the partition's synthesis;
* 973180b (the antenna repair session routes a trunk over a rule again
  with its diode), pulled at 03:25, before the top's route stage; the
  partition's route stage had run with the earlier file, and its antenna
  repair named no trunk, so the changed branch was not reached there;
* 604c9a7 (a hold margin at the top's output ports in the post-route
  repair), pulled at 04:23 after the own checks had found flat hold at the
  fast corner 0.003 ns short (below). The top's post-route repair and
  final stage were then run again by hand through ``flow/stage.sh`` with
  the same arguments as the Makefile (04:24 to 04:36), while the outer
  make was held stopped (SIGSTOP, 11 minutes, during the partition's
  sign-off run, which it did not delay), so that the top's sign-off run
  read the repaired top. The top's own checks were run again by hand on
  it. A first attempt at this with ``make ebsd_hough-final`` started the
  partition's route stage again, since 973180b had changed one of its
  inputs; it was stopped within a minute in the router's pin access,
  before it wrote a result, but it overwrote that stage's log.

So the layout that was signed off is that of commit 604c9a7: every stage
that ran read the files of that commit, except the partition's route
stage (the antenna repair file of ccab7ba, whose changed branch was not
reached).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis
     - 35 s
     - 16 s
   * - floorplan
     - 29 s
     - 14 s
   * - global placement
     - 180 s
     - 362 s
   * - detailed placement
     - 69 s
     - 44 s
   * - scan stitching
     - 2 s
     - 2 s
   * - clock tree
     - 86 s
     - 135 s
   * - global route and the trunk pass
     - 417 s
     - 266 s
   * - route, trunk reroute, antenna repair
     - 805 s
     - 787 s
   * - post-route repair
     - 65 s, passed unchanged
     - 64 s, passed unchanged (6b: 456 s, 40 cells, 88 nets)
   * - final
     - 148 s
     - 195 s (6b: 245 s)
   * - abstract, three corner sessions
     - 77 s
     -
   * - flow total
     - 32 min
     - 33 min (6b: 12 min more)
   * - ``signoff run --record``
     - 86 min (-j 8; drc 5,189 s)
     - 43 min (-j 4; drc 2,605 s of it)

6b: the second run by hand of the top's last two stages at 604c9a7.

Route
-----

Both levels routed with no router violation, every trunk as drawn and
none routed again:

.. list-table::
   :header-rows: 1

   * - Figure
     - hough_part
     - ebsd_hough
   * - trunk nets, width patches
     - 317, 2,270
     - 343, 2,627
   * - guide runs lifted to Metal4/Metal5
     - 4 (2 nets)
     - 23 (2 nets)
   * - router violations after the route
     - 0
     - 0
   * - trunks routed again
     - 0
     - 0
   * - nets over an antenna rule, before / after repair
     - 4 / 0
     - 6 / 0 (no trunk among them)
   * - partition-edge and clock-port diodes
     -
     - 654
   * - post-route repair check, func
     - setup +0.057, hold +0.034 ns
     - setup +0.303, hold +0.037 ns; 4 output ports under 0.2 ns

The top's ``clk`` net, over the Metal5 ratio in the second build, was not
among the antenna nets. In the top's second post-route repair, 38 delay
cells went on 37 output ports (``pix_tready`` took two, from +0.129 to
+0.261 ns), with one repair buffer and one hold buffer; 88 nets were
routed again with one trunk, and the check found 0 open nets, 0 lost rules
and 0 narrowed trunks.

Sign-off
--------

Both whole runs, with ``--record``, in both modes and all three corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - hough_part
     - ebsd_hough
   * - verdict
     - SIGNOFF PASS, 28 passed (N/A: lock, frozen, rebuilt, levels,
       faults, record)
     - SIGNOFF PASS, 29 passed (N/A: lock, frozen, rebuilt, faults,
       record)
   * - setup, func slow / shift slow
     - +0.049 / +4.726 ns
     - +0.237 / +2.595 ns
   * - hold, func fast / shift fast
     - +0.053 / +0.053 ns
     - +0.073 / +0.073 ns
   * - setup / hold at typical, func
     - +0.815 / +0.132 ns
     - +2.191 / +0.167 ns
   * - worst data slew, slow (limit 1.2 ns)
     - 1.148 ns, ``u_conv_engine/sweep_address[18]``
     - 1.039 ns, ``u_peak_return/far_data[132]``
   * - worst capacitance, slow (limit 64 fF)
     - 49.36 fF, an SRAM's ``B_DOUT[0]``
     - 29.79 fF, the line buffer's ``B_DOUT[14]``
   * - clock slew at typical (limit 150 ps)
     - 62.8 ps
     - 52.5 ps
   * - power at the workload
     - 48.5 mW
     - 215.7 mW
   * - drc
     - pass, with the extra rules (5,189 s)
     - pass, main rules; partitions and the line buffer as black boxes
       (2,605 s)
   * - lvs, antenna, routing
     - pass
     - pass (the antenna check notes the partition's inputs as not
       checked, for want of ANTENNAGATEAREA in the LEF)
   * - goals
     -
     - pass: die area 17,016,130 um2 (at most the same), 39,564 cycles
       per pattern
   * - mutants, both benches
     - 96.7% and 85%
     - 93.3% (28 of 30) and 90% (18 of 20); the design's bench alone,
       as the run notes it, 83.3% and 90%
   * - coverage, lines / branches
     - 99.8% / 99.0%
     - 99.9% / 99.4%

In the second build, whose partition run failed on antennas, the top's
run failed drc (M2.b and NW.b markers) and one lvs item. Here the
partition's run passes, the top's drc and lvs take the partition as
checked from it (the drc notes "black boxes, not checked inside:
hough_part (passed in build/signoff/hough_part/report.json)"), and both
pass.

Own checks
----------

The own checks ran in ``make signoff`` on the first top, and on the top
from the second repair again by hand (``make flat-timing scan-shift-top
clock-trunk-top antenna-strict hold-share-top partition-channels``):

.. list-table::
   :header-rows: 1

   * - Check
     - First top (ccab7ba, 973180b)
     - Top of 604c9a7
   * - flat timing, slow: setup / hold
     - +0.071 / +0.200 ns
     - +0.071 / +0.200 ns
   * - flat timing, fast: setup / hold
     - +3.106 / -0.003 ns, FAIL (``pix_tready`` port)
     - +3.086 / +0.078 ns, PASS
   * - hold into / out of the partitions, fast
     - +0.302 / +0.229 ns
     - +0.302 / +0.229 ns
   * - insertion delay, slow / fast
     - 3.820 / 1.926 ns
     - 3.820 / 1.926 ns
   * - skew, slow / fast
     - 0.676 / 0.432 ns
     - 0.676 / 0.432 ns
   * - clock trunk below Metal4, partition / top
     - 0 / 0 um, PASS
     - top 0 um, PASS
   * - strict antenna deck on the top's GDS
     - FAIL: 3 nets over 220, worst 310.0 (Metal4)
     - FAIL: 3 nets over 220, worst 310.0 (Metal4)
   * - scan shift, 19 chains
     - PASS
     - top chains PASS
   * - four-state reset simulation
     - PASS
     - (synthesized netlists unchanged)
   * - utilization, routed partition
     - 53.0%
     -
   * - hold-buffer share, partition / top
     - 3.09% / 2.37%
     - top 2.48%
   * - channels
     - 39.68 um, PASS
     - 39.68 um, PASS

The clock trunk report gives, per layer and width: partition Metal4
26,336.1 um and Metal5 27,863.8 um at 0.40 um; top Metal4 32,031.1 um and
Metal5 64,134.2 um at 0.40 um, and 7.8 um of Metal4 at 0.20 um (pieces of
at most 2.0 um). 317 and 343 trunk nets, none without the rule.

The strict antenna deck reports 14 gates on 5 nets. The three nets over
220 end at the input hold cells (sg13g2_dlygate4sd3_1) that the partition
puts at its pins, about 12 um inside the port edges of ``u_part0`` and
``u_part1``: ``cfg_data[20]`` (238.8), ``grp_data[27]`` (245.0) and, in
``u_part0`` alone, ``grp_data[24]`` (310.0), all on Metal4. The top placed
a diode beside each of these partition inputs, but the top's antenna
repair sees no gate behind a partition pin, since the abstract carries no
antenna values. The two nets from 200 to 220 end at SRAM pins: one of the
line buffer at the top (208.8, Metal3) and one of a bank in the partition
(210.8, Metal2). Given the partition's gate areas (commit 9cf27e7) on a
copy of the top, the top's ``check_antennas`` found ``u_part0/grp_data[24]``
over the Metal4 ratio (239.1 against 200).

IR drop
-------

``make ir-drop`` on the two whole runs (static, typical corner, at the
workload's power, ideal supplies at each level's own pins):

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - partition
     - 1.10 mV, 0.092%
     - 1.29 mV, 0.107%
   * - top
     - 1.28 mV, 0.106%
     - 1.38 mV, 0.115%
   * - both levels added (limit 3% per rail)
     - 0.198%
     - 0.222%

Wall time
---------

``make signoff`` reported ``make signoff: 160 min, failed`` (02:50 to
05:31 UTC). It failed on its own-check step, whose flat timing and strict
antenna deck failed on the first top; flat timing passed on the top of
604c9a7, the strict antenna deck did not. The outer make's stop did not
lengthen the run: it fell within the partition's sign-off run, after
which the top's began. The hand-run stages and checks took 12 minutes
(post-route repair and final) and 30 minutes (own checks, beside the
top's sign-off run).
