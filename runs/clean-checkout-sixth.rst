Clean-checkout sign-off: sixth build
====================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone of commit de7e111
with an empty ``build/``, started at 16:25 UTC, with no commit pulled and
no stage run by hand. It is the first build with the antenna repair inside
the post-route repair (f89e278). ``make signoff`` ended after 316 minutes, 'passed': SIGNOFF PASS at both
levels and every own check passed.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - flow, synthesis to final
     - 77 min (detailed route 24.9 min), views 3 min
     - 79 min, beside the partition's sign-off run
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 passed (-j 8, 170 min; drc with the extra rules 10,190 s)
     - SIGNOFF PASS, 29 passed (-j 4, 69 min; drc 4,178 s)

Post-route repair
-----------------

The partition's check found no miss in either mode and its route passed
unchanged. The top's first route missed hold by 0.011 ns in 36 places, as
in the fifth build, and the repair routed the changed nets again. This
time the antenna repair ran on the rerouted top ahead of the fill::

  [INFO FLW-0103] 1 nets over an antenna rule after the route
  [INFO FLW-0108] 0 nets over an antenna rule after the repair
  [INFO FLW-0070] eco: 29282 signal and clock nets, 0 open; 331 nets with a non-default rule, 0 lost, 0 narrowed
  worst slack max 0.31
  worst slack min 0.08

The strict antenna deck agrees::

  antenna_strict: 6 gates on 3 nets reported; 0 nets over 220, 3 from 200 to 220, 0 at or over the via limit
  antenna_strict: worst metal ratio 212.6 (Ant.b_Metal4), 2 gates at (2540.8, 3285.5) um in the top cell
  antenna_strict: PASS

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - hough_part
     - ebsd_hough
   * - verdict
     - SIGNOFF PASS (goals included)
     - SIGNOFF PASS (goals included)
   * - setup / hold, sign-off worst
     - +0.043 / +0.056 ns
     - +0.345 / +0.087 ns (on the partition's views)
   * - power, workload
     - 48.5 mW
     - 215.9 mW
   * - IR drop, VDD / VSS
     - 0.092% / 0.107%
     - 0.107% / 0.148%
   * - utilization, hold share
     - 53.0%, 3.09%
     - , 1.85%
   * - clock trunk below Metal4 beyond pin access
     - 0 um (317 nets)
     - 0 um (331 nets, 1.2 um of pin access)
   * - placed cells
     - 49,639
     - 29,769; block 228,325 (29,769 + 4 x 49,639), 17 SRAMs apart

Flat timing (``make flat-timing`` of this commit) passed: slow setup
+0.065, hold +0.197 ns, insertion 3.789 ns, skew 0.568 ns; fast setup
+3.158, hold +0.081 ns, insertion 1.916 ns, skew 0.397 ns. These read the
flow's parasitics at x1 at both corners. With the capacitance at
sign-off's RC corners (``make flat-timing`` of commit 5511617, on this
build's databases) they read: slow setup +0.050, hold +0.248 ns, insertion
3.907 ns, skew 0.610 ns; fast setup +3.223, hold +0.056 ns, insertion
1.849 ns, skew 0.367 ns; ``reg_clk`` insertion 0.759 / 0.328 ns and skew
0.037 / 0.017 ns. Scan shift passed through all 19 chains and the 4
partition chains, the four-state reset simulation passed (RTL and
netlist), and the channels are 39.68 um.

Mutants, the design's own bench alone, as a release counts them: the
check with a copy of the configuration without the second bench (commit
de7e111, ``--only bench,mutants``, its own ``--out``, 705 s) gave 86.7%
(26 of 30; mutant 29 proved equivalent there and redrawn, survivors 4,
18, 25 and 27) and control 90.0%. The run "Mutants: third run" gives the
reason why none of the four survivors changes an output in any sequence
that the Interface allows. The note of a run with both benches still
prints 83.3%, because the second bench catches 29 and keeps it from the
prover.

The partition's flow report prints a worst drop of 4.24% on ``VDD``. That
is the flow's own estimate at its default activity (207 mW at slow); the
Integration notes, section Open items and estimates, give its cause.
