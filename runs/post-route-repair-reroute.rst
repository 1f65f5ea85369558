Post-route repair: second route
===============================

The post-route repair stage (``make hough_part-eco``, ``make
ebsd_hough-eco``) routes the level again only when its extracted route
misses a limit in a sign-off mode. Both levels pass through unchanged
today, but the stage must stay safe for a later ECO. In the trials of the
run record "Post-route repair", each second route opened kept clock
trunks, which only sign-off's routing check found.

Cause
-----

The detailed router, run on a routed level, rewrites routed nets wherever
it mends a violation, not only the changed nets. The trial database of
the partition with the trunks' rule taken off for the route and the kept
cells locked (15 changed nets) was compared net by net with its input:

* 335 nets that the repair did not change had new wires, 312 of them
  trunk nets;
* every one of those 312 trunks had lost its double width on Metal4 and
  Metal5, although the rule was put back on the net after the route;
* one trunk was left open (``clknet_3_5_0_clk_regs``): its Metal5 span
  from (1226.2, 1264.0) to (1281.8, 1264.4) was removed and not replaced.

With the rule left on, the same kind of pass opened 50 trunks. The guides
of the kept nets were all present (the stage counts them), the kept cells
did not move, and fill cells carry no pins, so none of these caused the
opens. The narrowed trunks break no rule, so sign-off's routing check
passes them.

Fix
---

Holding the trunks as special wiring was tried first (below, "First
forced repair"); it did not produce a whole database. The route stage now
leaves every clock trunk with FIXED wire (run record "Clock trunk
routing"), which the detailed router routes around, never rips up and
writes back unchanged. The detailed router reads routed wire at the
layer's default width and skips the path's rule, so while
``flow/eco_route.tcl`` routes the changed nets each FIXED trunk carries a
patch over each double-width segment, taken off afterwards
(``flow/trunk_fixed.tcl``). A trunk with Metal1 or Metal2 wire over a
cell of a changed net is routed again, with its rule, on its first
guides. The stage stops if the router leaves a violation (``FLW-0068``).
Antennas are not repaired after the second route: ``repair_antennas`` put a
diode on the top's ``clk`` trunk in a forced repair and took up its wire,
which the next pass of the router in that session did not route again
(``FLW-0101``); the count is logged (``FLW-0102``) and sign-off's antenna
check judges them.

The stage then checks the written ``6_1_fill.odb`` with
``flow/eco_opens.tcl``. Every signal and clock net must join all its pins
through its wires, vias and the router's patches, every net that carries a
non-default rule in ``5_route.odb`` must carry the same rule, and none of
its wires on a layer that the rule widens may be narrower than the rule.
On a fault it stops with ``FLW-0071`` and lists the nets in
``5_eco_route_check.rpt``. The same check runs alone as ``make ... eco-check
ECO_CHECK_ODB=FILE``.

Check
-----

=============================================== ========= ===== ==========
Database                                        open nets lost  narrowed
                                                          rules trunks
=============================================== ========= ===== ==========
partition, route (``base/5_route.odb``)         0         0     0
top, route (``base/5_route.odb``)               0         0     0
partition, trial with the rule taken off        1         0     312
partition route, one wire destroyed and one     1         1     0
rule taken off
=============================================== ========= ===== ==========

The second trial's open is the one that sign-off's routing check reported
(``clknet_3_5_0_clk_regs``). The damaged copy was made from the
partition's route with::

    read_db build/hough_part/results/ihp-sg13g2/hough_part/ecofix/5_route.odb
    set block [ord::get_db_block]
    odb::dbWire_destroy [[$block findNet clknet_3_5_0_clk_regs] getWire]
    [$block findNet clknet_3_4_0_clk_regs] setNonDefaultRule NULL
    write_db build/ecofix/part_broken.odb

and the check failed on it, exit status 2 from make::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/hough_part/config.mk WORK_HOME=build/hough_part \
      FLOW_VARIANT=ecofix eco-check ECO_CHECK_ODB=build/ecofix/part_broken.odb
    [INFO FLW-0070] eco: 49416 signal and clock nets, 1 open; 315 nets with a non-default rule, 1 lost, 0 narrowed (build/ecofix/part_broken.odb)
    [ERROR FLW-0071] eco: 1 open nets, 1 lost rules and 0 narrowed ruled nets in build/ecofix/part_broken.odb, listed in ...
    open clknet_3_5_0_clk_regs 3 pieces
    rule clknet_3_4_0_clk_regs clock_trunk: lost

The check takes 20 s on the partition.

First forced repair
-------------------

``ECO_HOLD_MARGIN`` (ns) forces the repair with that hold margin on a
route that passes. It is for trials only. With 0.09 ns on copies of both
routed levels (build variant ``ecofix``)::

    ECO_HOLD_MARGIN=0.09 make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/hough_part/config.mk \
      WORK_HOME=build/hough_part FLOW_VARIANT=ecofix NUM_CORES=4 eco-route

======================================= ==================== ====================
Figure                                  hough_part           ebsd_hough
======================================= ==================== ====================
hold buffers inserted                   21                   7
other repairs                           5 fanout buffers,    1 fanout buffer,
                                        1 cell resized       2 cells resized
changed nets routed                     51                   20
trunk nets held                         314                  343
trunk nets routed again                 1                    1
======================================= ==================== ====================

=============================== ============================ ============================
Router                          hough_part                   ebsd_hough
=============================== ============================ ============================
violations, first pass          134                          130
violations, last pass           0 (7th pass)                 1 Metal2 spacing, from the
                                                             6th pass on
end                             crash on writing the access  stopped by FLW-0068 after the
                                points (below)               last pass
=============================== ============================ ============================

Open items
----------

The second route has not yet produced a database on either level, so
sign-off's routing and lvs checks, the final step and the GDS were not run
on the forced repair. The partition's route ended on a crash of the router
after its last pass, while it wrote the pin access points back::

    [INFO DRT-0267] cpu time = 00:09:31, elapsed time = 00:03:43, memory = 2027.09 (MB), peak = 2331.12 (MB)
    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

Its cause is not known. The held special nets are the one new condition,
and ``detailed_route -no_pin_access`` was not tried. The top's last
violation is a Metal2 spacing fault at (3557.5, 1706.4) between the held trunk ``clknet_1_1_3_clk`` and
``clknet_leaf_153_sorter_clk`` (a kept net that the router rewrote),
which the router cannot mend while the trunk is fixed. Until the second
route is shown whole at both levels, the stage fails rather than writing
a broken database. The router's crash or a violation stops it, and the
check stops it on any open, lost rule or narrowed trunk.

Forced repair on the clean-checkout build
-----------------------------------------

The route stage now leaves every trunk FIXED, and the repair stage routes
the changed nets around them. On copies of the routes of the third
clean-checkout build (run record "Clean-checkout sign-off: third build"),
the stage was forced with a hold margin of 0.09 ns (build variant
``ecofix``), the final stage was run on each, and sign-off's routing, lvs
and antenna checks were run on the results with configurations copied to
``build/`` (``--only routing,lvs,antenna``, ``--out
build/signoff/ecofix-part`` and ``ecofix-top``; the top's names the clean
build's signed-off partition)::

    ECO_HOLD_MARGIN=0.09 make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/LEVEL/config.mk \
      WORK_HOME=build/LEVEL FLOW_VARIANT=ecofix NUM_CORES=4 eco-route
    make -f $FLOW_HOME/Makefile ... FLOW_VARIANT=ecofix do-6_final.sdc do-6_report do-gds

=============================================== ==================== ====================
Figure                                          hough_part           ebsd_hough
=============================================== ==================== ====================
hold buffers inserted                           22                   5
cells added in all                              26                   6
changed nets routed                             54                   21
trunk nets routed again (over changed cells)    2                    1
FIXED trunks held, with width patches           315                  342
open nets / lost rules / narrowed trunks        0 / 0 / 0            0 / 0 / 0
sign-off routing                                PASS (6 of 6)        PASS (6 of 6)
sign-off lvs                                    PASS (10 of 10)      PASS (11 of 11)
sign-off antenna                                PASS                 PASS
=============================================== ==================== ====================

The top's second repair in the clean build itself (40 cells, 88 nets, one
trunk routed again, for the output ports' hold margin) is the layout that
the top's whole sign-off run judged (run record "Clean-checkout sign-off:
third build").
