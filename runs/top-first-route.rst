Top: first route to GDS
=======================

The top was built on the views of the routed partition (commit a42778d and
the final-report fix of the commit after it): its own flops stitched into
three chains, the clock tree, timing repair with the constraints read again,
global and detailed routing, fill and GDS.

Clock tree
----------

The top's own flops lie along 4.9 mm of corridor and up the arm east of
``u_part0``; the sorter alone spans 3 mm of corridor behind its clock gate.
The stock tree, with a buffer every 100 um, gave paths of 20 to 21 buffers
on the ungated tree and 16 to 17 behind the sorter's gate. A first trial on
the partition views of the earlier route read, at the slow corner with
placement parasitics and the derates::

    root u_regs                    n=  355 min=4.265 mean=4.324 max=4.468
    root u_broadcast               n=  250 min=4.223 mean=4.347 max=4.550
    u_sorter_gate/u_cell u_sorter  n= 2118 min=4.403 mean=4.501 max=5.248

that is 4.2 to 5.25 ns, over the 5.1 ns insertion limit once the
partition's own 1.4 to 1.7 ns is added behind its pin. With a buffer every
200 um the paths are 14 to 15 and 11 to 12 buffers deep and the same
registers read 3.8 to 4.75 ns, with the four partition pins within 0.05 ns
of each other (2.42 to 2.47 ns). ``-balance_levels`` and a larger root
buffer changed nothing. The 200 um spacing was kept for the top.

The line buffer's SRAM clock pins found every leaf of its own registers at
the fanout limit (FLW-0041), so a pin now takes the nearest leaf with room
when its own module has none.

The flow's final step stopped while deleting the routing obstructions that
the tool itself reserves for the notch::

    [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).

A hook now gives that step a delete that keeps them.

Results
-------

Global routing had no overflow (10.3% of the resources used) and detailed
routing ended with 0 violations. Flat timing across the top and the four
partition netlists, each with its own extracted parasitics (``make
flat-timing``):

============================== ============ ============
Figure                          slow         fast
============================== ============ ============
setup worst slack               +0.056 ns    +3.011 ns
hold worst slack                +0.129 ns    +0.021 ns
clk insertion delay (5.1 ns)    3.829 ns     1.913 ns
clk skew (0.7 ns)               0.592 ns     0.394 ns
reg_clk insertion delay         0.713 ns     0.326 ns
reg_clk skew                    0.036 ns     0.017 ns
============================== ============ ============

Both figures of ``clk`` run over 21,543 register clock pins and the 34 SRAM
clock pins of the whole hierarchy, with the end-of-life derates. The latest
pin is in ``u_part3``, the earliest in ``u_regs``.

Sign-off on the top (``signoff run signoff/ebsd_hough.toml``) passes slack
(setup +0.140 ns, hold +0.083 ns, on the partition's views), clocks, sdc,
constrained and exceptions. Electrical fails on three pins::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_peak_return/far_data[156]$_DFF_P_/SCD 1.832 ns (at most 1.2)

The first run also listed 2,438 unlisted crossings and 8 unread inputs
(``reg_wdata[31:24]``). The register bridge's schemes and the two reset
synchronizers are now listed, and the unread bits allowed with their reason;
``--only crossings,structure`` then passes (8 of 8 and 7 of 7 items).

Own checks on the final top: hold cells 665, 2.16% of 502,275 um2 of
standard cells; channels 39.68 um; the scan shift passes on all 19 chains
(partition chains of 1,098 and 1,099, top chains of 1,965, 1,964 and 73 on
``reg_clk``). The clock trunk check fails: 3,244 um of trunk wire lies below
Metal4 away from pins, the longest run 898.8 um on Metal3
(``clknet_1_1_3_clk``), so the layer setting of global routing does not
hold the trunk on Metal4 and Metal5 through detailed routing.

The whole run ended::

    SIGNOFF FAIL ebsd_hough (not signed off): 23 passed; failed: gatesim, structure, crossings, drc, lvs, electrical, levels, record

Structure and crossings were mended as above. Gatesim failed in
``reset_min`` from random and all-ones starts, where the partition's
assertions watched undefined state before the first reset; the bench now
turns them off until then, and ``--only gatesim`` passes (24 of 24 items).
Lvs and levels wait for the partition's own run to pass. DRC was not
judged: the kernel's out-of-memory killer ended one pass of the deck at
about 14 GB while five others ran beside it::

    error run: klayout exited with -9: no output

The GDS and database items passed; no pass of the deck was judged. The
wells pass that finished lists 16 NW.b items of 0.01 um, four in each
partition where banks 1 and 2 abut. The partition's own wells pass lists
the same four, and its DRC check passed, so they are expected to pass at
the top too; that is not yet shown.
