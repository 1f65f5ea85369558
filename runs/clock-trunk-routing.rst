Clock trunk routing
===================

The clock trunk check failed on the layout of commit 64a94c8 with 784.2 um
of partition trunk and 3,435.6 um of top trunk below Metal4 away from pins.
The trials below were run on copies of that layout's clock-tree and
global-route databases (flow variants ``trunk`` to ``trunk10``), and
decided the trunk routing of the next build.

Global routing
--------------

At the top, ``clknet_1_1_3_clk`` drives the clock pins of ``u_part2`` and
``u_part3``, 1,640 um apart, and its guides put 1,685 um on Metal3. Global
routing applies the clock layers (``set_routing_layers -clock
Metal4-Metal5``) only to a clock net none of whose loads is a register
clock pin, and the partition's clock pin is one in its timing view. The
same holds for nets into a clock gate. Only the two nets into partition
pins had guides below Metal4 longer than one global-routing cell::

    ('clknet_1_1_3_clk', 'Metal3') 1670.4
    ('clknet_1_0_3_clk', 'Metal3') 856.8

A tap buffer beside each partition pin cleared those guides, but moved the
partition pins' clock arrival by up to 100 ps after the tree was balanced
(design review, row 15), and was withdrawn.

Detailed routing
----------------

The detailed router leaves Metal4 and Metal5 guides for Metal2 and Metal3
even on an empty board. A 27.6 um Metal3 piece of
``clknet_6_18_0_clk_regs`` joins a Metal4 spine to a leaf buffer's pin
where global routing had guided Metal5. With the guides of every other
net cleared, it still routed 653.0 um of trunk below Metal4. With the
routing layers set to Metal4 and Metal5 and via access up to Metal4, the
same pass routed every trunk with stacked vias to its pins and no wire
below Metal4.

Routed first and then left as ordinary nets, the trunks were taken down
again by the stock route as it mended its violations. Held as fixed
special wiring, they stayed whole, but the router crashed writing access
points for their pins (``odb::dbITerm::setAccessPoint`` in
``updateDbAccessPoints``) until the access points were found beforehand
and read with ``-no_pin_access``. A held trunk also shows spacing faults
between its own boxes at each jog, which the router cannot mend, and the
router wired the held net of the ``clk`` port.

.. list-table::
   :header-rows: 1

   * - Partition trial
     - Trunk nets
     - Below Metal4, not pin access
     - Router violations
   * - stock route (layout of 64a94c8)
     - 315
     - 784.2 um
     - 0
   * - trunks alone, Metal2 to Metal5
     - 315
     - 653.0 um
     - 0
   * - trunks alone, Metal4 and Metal5
     - 315, then 317
     - 0
     - 0
   * - trunks first, then the stock route
     - 317
     - 2,173.1 um
     - 0
   * - trunks held through the stock route
     - 317
     - not written (crash, then ``clk`` wired)
     - 153, all within held trunks
   * - top, trunks alone, Metal4 and Metal5
     - 345
     - 0
     - 0

Fix
---

The trunk rule now covers every net above the leaf buffers, including
nets into clock gates and partition pins (317 nets in the partition, 345
at the top). The trunks are routed alone on Metal4 and Metal5 at the end
of the global-route stage (``flow/trunk_route.tcl``), and the route stage
holds them, except nets with a port, while the other nets are routed
(``flow/trunk_hold.tcl``, ``flow/trunk_release.tcl``). 

In the clean-checkout build the held route left 11 Metal2 shorts between
held trunks and other nets, besides 99 faults within held trunks. The
pass that mended them with the trunks ordinary again started from 110
violations and routed much of the trunk again, so the routed partition has
2,140.5 um of trunk below Metal4 away from pins (longest 50.6 um on Metal3,
``clknet_4_14_0_sweep_clk``), worse than before. Holding the trunks is
sound only if the held route leaves no violation beside them, which needs
the shorts at the trunks' via stacks prevented rather than mended, for
example by blocking Metal2 around each held via stack. That is the next
work. The figures of the full build are in the run record
"Clean-checkout sign-off".

Not checked
-----------

Double spacing between a trunk and the nets routed after it is not held
by the route and not measured. The route with held trunks runs to its
twelfth iteration, because of the faults within held trunks.
