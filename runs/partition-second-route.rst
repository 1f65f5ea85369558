Partition: second route and first whole sign-off
=================================================

The first route (`partition-first-route`_) left four kinds of miss. Each
got a fix in the flow or the RTL before the partition was built again from
synthesis (RTL of commit ae9406a, flow of commit a42778d):

======================================== =====================================================
Miss at the first route                  Fix
======================================== =====================================================
25 pins over the 1.2 ns slew limit, one  repair keeps 20% under the slew and capacitance
SRAM output at 74.9 fF (limit 64)        limits (``SLEW_MARGIN``, ``CAP_MARGIN``)
hold -0.007 ns at an SRAM data input     hold margin 0.15 ns in place of 0.1 ns
clock slew 166 ps at typical on one      a register more than 150 um from its driver on an
register                                 inner tree net joins the nearest leaf (9 moved)
rtl check: 93 registers of ``u_nms``     the row line buffer is a packed array, so Yosys no
differ from the RTL                      longer maps it as a memory with unmatched flops
======================================== =====================================================

The views for the top are now written from the routed database, one
session a corner, with the extracted capacitance scaled by 1.12 at slow and
0.88 at fast as sign-off's RC corners are, and with the clock propagated.
The partition's clock latency in them is 1.40 to 1.72 ns at slow, 0.92 to
1.15 ns at typical and 0.66 to 0.84 ns at fast.

Two full rebuilds were repeated by mistake before the cause was found: the
final GDS is named by a flow setting, so every final run made the stage
fingerprints of all earlier stages stale. A level's own build outputs are
now left out of its fingerprints (commit bbc9edf).

Results
-------

``signoff run signoff/hough_part.toml`` on the routed partition::

    PASS  slack        39 of 39 items passed
    PASS  clocks       10 of 10 items passed
    FAIL  electrical   15 of 19 items passed
      fail slew/func/slow_1p08V_125C: 11 pins over; worst u_conv_engine/_24932_/B 1.311 ns (at most 1.2)
      fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[3].u_acc_bank/u_sram/u_macro/B_DOUT[7] 64.49 fF (at most 64)
    FAIL  rtl          5 of 6 items passed
      fail registers: 8 of 4410 registers' next states differ from the RTL: g_lane[0].u_vote_lane.u_e0[0], ...

The eight registers are the lanes' copies of bit 0 of the pixel
coordinates, which is always 1 (u = 2x - 71). Synthesis ties the pass
register's bit, so the lanes' first stage differs from the RTL only before
the first pixel. They are listed under ``[[retimed]]`` with that reason, and
``--only rtl`` then passes (7 of 7 items, 392 of 14,529 compare points
resting on 20,000 random cycles). The whole run ended::

    SIGNOFF FAIL hough_part (not signed off): 26 passed; failed: rtl, electrical, record

with DRC passing after 73 minutes, the longest check. Record failed only
because ``runs/signoff.csv`` had no row yet; a run with ``--record`` wrote
its figures (period, setup and hold slack).

================================ =================== ===================
Figure                           First route         Second route
================================ =================== ===================
setup, sign-off                  +0.083 ns           +0.039 ns
hold, sign-off                   -0.007 ns           +0.026 ns
pins over the slew limit         25 (1.84 ns)        11 (1.311 ns)
pins over the capacitance limit  4 (74.9 fF)         1 (64.49 fF)
clock slew at typical            166 ps              passes (at most 150)
routing overflow, DRC, antenna   0, 0, 0             0, 0, 0
utilization                      52.4%               52.9%
hold cells, share of cell area   715, 1.63%          3.10%
scan chains                      1,099 to 1,098      1,099, 1,099, 1,099, 1,098
================================ =================== ===================

The scan shift simulation passes on every chain of the final netlist. The
clock trunk check fails: 794.8 um of trunk wire lies below Metal4 away from
any pin, the longest run 27.6 um on Metal3 (``clknet_6_18_0_clk_regs``),
against 824.7 um that is pin access.

Not fixed
---------

The remaining slew and capacitance misses lie on nets whose routed
extraction exceeds the global-route estimate by more than the 20% kept.
A post-route repair stage was tried on the routed database: it extracted
the wires at both RC corners, repaired 11 slew, 1 capacitance and 1 hold
miss with 5 buffers and 4 resized cells, and removed the wires of the 38
changed nets. The detailed router then refused to read back some of its
own off-grid pin-access jogs at the SRAM and port pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(420.935, 227.22) end=(420, 227.64), layer Metal2 on net net20

Removing the wires of every net on an SRAM pin (1,268 nets) moved the
refusal to a port net (``pk_data[10]``). The stage was not kept; it needs
the routed nets read from the DEF, or the refused nets found and removed
before routing.

.. _partition-first-route: partition-first-route.rst
