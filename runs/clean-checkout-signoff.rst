Clean-checkout sign-off
=======================

``make -j 3 signoff NUM_CORES=6`` was started at 16:13 from a fresh clone
of commit f328389 with an empty ``build/`` (a link to a new folder under
/var/cache). The partition's route stage failed three times on the new
trunk routing. Each time a fix was committed, pulled into the same clone,
and ``make signoff`` started again. The stages before the route did not
run again, because their inputs' content was unchanged. The last start,
at commit 6650151, ran for 37 minutes and failed in the partition's
post-route repair. No level reached its sign-off run, and the top was not
built.

.. list-table::
   :header-rows: 1

   * - Stage (hough_part)
     - Time
     - Outcome
   * - synthesis
     - 30 s
     - done (f328389)
   * - floorplan
     - 36 s
     - done
   * - global placement
     - 148 s
     - done
   * - detailed placement, scan
     - 74 s
     - done
   * - clock tree
     - 92 s
     - done, trunk rule on 317 nets
   * - global route with the trunk pass
     - 424 s
     - done
   * - route, at 5a55cfd
     - 18 min to failure
     - ``FLW-0054``: 11 shorts beside held trunks
   * - route, at a2e1e68
     - 24 min to failure
     - ``DRT-0206``: 34 trunk nets broken after the antenna pass
   * - route, at 6650151
     - 1,323 s
     - done, 0 violations after the mending pass
   * - post-route repair, at 6650151
     - about 15 min to failure
     - ``DRT-0206``: 37 trunk nets broken by the reroute

Route
-----

The held route ended with 99 faults within held trunks and 11 Metal2
shorts between held trunks and other nets::

    [INFO FLW-0053] router violations: 99 within a held trunk's own boxes, 11 others
    [INFO FLW-0052] 314 clock trunk nets given back their wires

The pass that mended the shorts with the trunks ordinary again started
from 110 violations, ended at 0, and routed much of the trunk again::

    below Metal4: 863.5 um of pin access within 3.78 um of a pin, 2140.5 um elsewhere
    longest segment elsewhere: 50.6 um on Metal3, net clknet_4_14_0_sweep_clk
    317 trunk nets in the tree, 0 without the rule
    clock_trunk: FAIL, 2140.5 um of trunk wire below Metal4 is not pin access, longest segment 50.6 um

Post-route repair
-----------------

The extracted route missed hold by less than a picosecond in each mode::

    eco: mode func, setup 0.041 ns, hold -0.000 ns, 1 misses
    eco: mode shift, setup 4.695 ns, hold -0.000 ns, 1 misses

The repair added 13 cells and changed 27 nets. The reroute held 315
trunks and routed 2 again, and the router then reported 37 trunk nets
broken (``checkConnectivity break``) and stopped the stage with
``DRT-0206``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 64a94c8
     - This build
   * - partition trunk below Metal4, not pin access
     - 784.2 um
     - 2,140.5 um (route)
   * - top trunk below Metal4, not pin access
     - 3,435.6 um
     - not built
   * - partition setup / hold, func, extracted route
     - +0.044 / +0.060 ns (sign-off)
     - +0.041 / -0.000 ns (repair stage's check)
   * - strict antenna deck on the top
     - 35 nets over 220, worst 401.4
     - not built

Not run
-------

The partition's final stage and abstract, the whole top flow, both
``signoff run`` whole runs, and every own check on final databases (flat
timing, scan shift, reset simulation, utilization, hold share, channels,
clock trunk at the top, strict antenna deck) did not run in this build.
The figures of the signed-off layout of 64a94c8 stand in the README.

Next
----

The held route must leave no violation beside the trunks, so that no
mending pass runs with the trunks ordinary: the shorts lie at the
trunks' via stacks on Metal2, which a blockage around each held stack
could prevent. The rerouting post-route repair must not break kept
trunks, which it did here as in the trials of the run record
"Post-route repair: second route". Until both hold, the route of
64a94c8's flow (trunk rule, no trunk pass) is the one that signs off.
