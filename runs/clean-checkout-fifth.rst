Clean-checkout sign-off: fifth build
====================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit 9925215
with an empty ``build/``, started at 08:45 UTC, with no commit pulled and
no stage run by hand. It is the first build with the partition's own
diodes behind its inputs (112, ``flow/hough_part/input_antennas.tcl``)
and with the route stage's antenna repair in up to three rounds (f23a32f).
``make signoff`` ended after 294 minutes (17,667 s), 'failed', on the
top's antenna check.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - flow, synthesis to final
     - 73 min (detailed route 24.6 min, antenna repair 12.3 min)
     - about 60 min, beside the partition's sign-off run
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed (-j 8; drc 9,613 s)
     - SIGNOFF FAIL, 28 passed, antenna failed (-j 4; drc 3,408 s)

Antennas
--------

The route stage's repair left no net over a rule at either level (3 nets
before, 0 after the first round, at both levels). The top's post-route
repair then missed hold by 0.011 ns in 36 places (25 output ports under
the 0.2 ns port margin among them), repaired them and routed the changed
nets again. That reroute is not followed by an antenna repair, and one of
its nets broke a rule::

  FAIL  antenna      0 of 1 items passed, 600 s
          fail nets: 1 nets break an antenna rule: u_peak_return/far_data[5] on Metal3 at
          u_peak_return/place16147/A (ratio 369.79, at most 200.00)

  antenna_strict: 8 gates on 4 nets reported; 1 nets over 220, 3 from 200 to 220, 0 at or over the via limit
  antenna_strict: worst metal ratio 372.3 (Ant.b_Metal4), 2 gates at (1855.6, 1860.9) um in the top cell

The partition inputs ``cfg_data[20]`` and ``grp_data[27]`` (238.8 and
245.0 in the fourth build) are no longer over 220, so the partition's own
input diodes did what they were placed for. The remaining net is the post-route
repair's, and the fix is an antenna repair and route of the changed nets
inside the post-route repair stage, ahead of fill.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - hough_part
     - ebsd_hough
   * - verdict
     - SIGNOFF PASS (goals included)
     - SIGNOFF FAIL (antenna), every other check passed, goals included
   * - setup / hold, sign-off worst
     - +0.043 / +0.056 ns
     - +0.345 / +0.087 ns (on the partition's views)
   * - post-route repair check, func and shift
     - setup +0.050 / +4.727, hold +0.036 ns, passed unchanged
     - first route setup +0.316 / +2.544, hold -0.011 ns, 36 misses repaired
   * - power
     - 48.5 mW
     - 215.9 mW
   * - utilization, hold share
     - 53.0%, 3.09%
     - , 1.85%
   * - clock trunk below Metal4 beyond pin access
     - 0 um (317 nets)
     - 0 um (331 nets, 1.2 um of pin access)
   * - mutants, the design's own bench alone
     - 
     - all 83.3% (survivors 18, 27), control 90.0%

Flat timing (``make flat-timing``) passed: slow setup +0.065, hold
+0.197 ns, insertion 3.789 ns, skew 0.568 ns; fast setup +3.158, hold
+0.081 ns, insertion 1.916 ns, skew 0.397 ns. Scan shift passed through
all 19 chains and the 4 partition chains, the four-state reset simulation
passed, and the channels are 39.68 um. IR drop passed at both levels; its
per-rail figures were not read from this run.

Antenna repair after the post-route reroute
-------------------------------------------

The post-route repair now writes its rerouted level before the fill
(``5_5_eco_route.odb``), runs the route stage's antenna repair on it in
sessions of its own (``flow/route_antennas.tcl``, up to three rounds) and
fills the rows in a last session (``flow/eco_fill.tcl``). The top's
post-route repair and final stage were run again with these files through
``flow/stage.sh`` at ``NUM_CORES=6``, on a copy of this build's routed top
and partition views:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - nets over an antenna rule after the post-route reroute
     - 1 (not repaired)
     - 1 before the repair, 0 after
   * - open nets, lost rules, narrowed trunks after the fill
     - 0, 0, 0
     - 0, 0, 0
   * - worst slack after the second route, max / min
     - +0.31 / +0.08 ns
     - +0.31 / +0.08 ns
   * - sign-off antenna (``--only antenna,routing``)
     - FAIL, 369.79 at Metal3
     - the net passes; the only item left is the pending row, which names
       nothing that fails
   * - sign-off routing
     - PASS
     - PASS

The whole sign-off run and the own checks were not run on this top, so
timing, LVS and DRC of it rest on the stages' own reports.
