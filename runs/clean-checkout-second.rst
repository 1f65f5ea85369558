Clean-checkout sign-off: second build
=====================================

``make -j 3 signoff NUM_CORES=6`` from a fresh clone with an empty
``build/``, started at commit b1d1d09. Fixes to the post-route repair
(e1e41d3 to cf18270) were pulled into the same clone while it ran; each
stage ran again only where the content of what it reads had changed. The
last flow stages ran at cf18270, without the antenna repair session of
44379a8 and the trunk pass session of 78b7440, which came after. The top's
post-route repair and final stages were run again by hand through
``flow/stage.sh`` after a wrong make invocation. The machine that held this
build was replaced afterwards, so only the figures below remain.

.. list-table::
   :header-rows: 1

   * - Stage
     - hough_part
     - ebsd_hough
   * - synthesis
     - 33 s
     - 24 s
   * - floorplan
     - 34 s
     - 19 s
   * - global placement
     - 170 s
     - 678 s
   * - detailed placement
     - 75 s
     - 51 s
   * - scan stitching
     - 3 s
     - 3 s
   * - clock tree
     - 101 s
     - 106 s
   * - global route with the trunk pass
     - 482 s
     - 264 s
   * - route with the trunk reroute
     - 1,423 s (5 trunks routed again)
     - 1,266 s (8 trunks routed again)
   * - post-route repair
     - 90 s, passed unchanged
     - 356 s, 5 cells and 14 nets changed
   * - final
     - 176 s
     - about 220 s (repair and final 576 s together)
   * - abstract (three corner sessions)
     - 87 s
     -
   * - ``signoff run --record``
     - DRC 5,389 s of the run
     - 5,863 s at ``-j 4``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed
     - Setup / hold
   * - hough_part
     - SIGNOFF FAIL, 27 passed
     - antenna: 3 nets over the Metal4 ratio (u_conv_engine/net16183
       283.06, net17691 274.20, u_conv_engine/net15137 219.68, against 200)
     - func setup +0.057, hold +0.030 ns (repair stage's check)
   * - ebsd_hough
     - SIGNOFF FAIL
     - antenna (6 nets: ``clk`` at Metal5 284.9, u_regs/net16022 484.94,
       others); drc (M2.b 4,136 and NW.b 16 markers); lvs (one item of
       12 an error); levels (the partition's run failed)
     - setup +0.229, hold +0.090 ns

The top's drc and lvs markers were not examined before the machine was
replaced. Sign-off takes an own macro's GDS as checked only from an earlier
run in which its drc and lvs passed (sign-off's help, Decks, Macros and
pads); the partition's run here failed. In the first full pass, whose
partition run had also failed, the top's wells pass listed the same 16 NW.b
items, four in each partition where banks 1 and 2 abut (run record "Top:
first route"), and the top of 64a94c8, whose partition passed, had none.
That the top's drc and lvs misses follow from the partition's antenna miss
is therefore likely and not shown.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - flat timing, slow
     - setup +0.071, hold +0.200 ns
   * - flat timing, fast
     - setup +3.118, hold +0.024 ns
   * - insertion delay, slow
     - 3.821 ns (limit 5.1)
   * - skew, slow
     - 0.611 ns (limit 0.7; 0.678 on the layout of 64a94c8)
   * - hold into / out of the partitions, slow
     - +1.084 / +0.386 ns
   * - scan shift, 19 chains
     - pass
   * - four-state reset simulation
     - pass
   * - utilization, routed partition
     - 53.0%
   * - hold-buffer share
     - partition 3.09%, top 2.31%
   * - channels
     - pass
   * - clock trunk below Metal4, not pin access
     - partition 613.5 um, top 484.1 um: FAIL (784.2 and 3,435.6 um on
       the layout of 64a94c8)

Not run in this build: the strict antenna deck, the IR drop target, the
cell count by unit and the mutants.

What followed
-------------

* The partition's 3 antenna nets: the route stage gained an antenna repair
  session after the trunk reroute (commit 44379a8). On a copy of this
  build's partition route it took the count from 3 to 0 and sign-off's
  antenna check passed.
* Trunk wire below Metal4: the trunk pass, run at the end of the
  global-route session, left trunk wire on Metal2 and Metal3 that the same
  pass in a session of its own did not (commit 78b7440; 0 um on a copy of
  this build's partition global route).
* The top's ``clk`` antenna: a net driven by a port has no driver diffusion
  in the block; a diode now goes beside each gate on the clock port nets
  before global routing (commit ccab7ba).
