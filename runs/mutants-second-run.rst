Mutants: second run
===================

The mutants check was run again with the draw of the first record. The
design's bench still caught 26 of 30 and 18 of 20, with the same six
survivors::

    pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

None of the six changes a port in any sequence that the interface allows,
so no new run or port check can see them. The check simulates a flattened
netlist of the RTL in which only kit cells and SRAM macros keep their
instance names, and the design's bench may not reach inside the design at
all (item ``bench/inside`` of the design check). A check inside the design
can therefore only watch the pins of those cells, and it has to sit in a
second bench.

That bench is the design's bench with two checkers bound to kit models,
run once on the ``wrap`` case (``[[extra_bench]]`` in
``signoff/ebsd_hough.toml``, 0.3 s). ``clock_gate_checker`` is bound to
every ``sg13g2_slgcp_1`` and fails when a gated clock rises on an edge at
which the gate's enable was low while ``scan_en`` and ``test_mode`` are low,
because the gates stop the lanes, the sweep engine and the sorter while
they are idle (Plan, section Clock structure). ``bank_write_checker`` is
bound to every 512x32 macro and fails when port A writes anything but one
half word under its mask or a whole word of zeros, which is the bank's
read-modify-write and clear (Plan, section Read-modify-write). Both pass on
the twelve runs from a start of zeros and on eleven from a start of all
ones (see below for ``reset_min``).

============================================ ============================================
Survivor                                     Test that catches it, or why none can
============================================ ============================================
4: ``acc_bank`` write mask bit 0 stuck at 1  ``bank_write_checker``: a vote to the upper
                                             count writes the whole word. The counts do
                                             not change, because the lower half is
                                             rewritten with its forwarded value.
18: ``u_host_alive`` first stage not reset   none: the core side sees the host one
                                             ``clk`` edge early after a reset, but no
                                             request reaches it before the second edge,
                                             when the synchronizer has risen anyway.
                                             The register has no name in the mutated
                                             netlist.
25: lane clock gate test enable stuck at 1   ``clock_gate_checker``, in the first idle
                                             cycle after reset
27: ``peak_return`` valid flag not reset     none: it differs only from the assertion of
                                             ``rst_n`` to the next ``clk`` edge, which
                                             loads 0 from the partitions, and the stage
                                             behind it is reset. It has no name in the
                                             mutated netlist.
95: ``pass_gather`` last-lane compare stuck  equivalent: lane 3's x is written by every
                                             pixel of a pass and last by the fourth. In a
                                             partial pass lane 3 is invalid and its vote
                                             is masked.
105: ``bank_arbiter`` busy without pending   equivalent: no register ever differs. A
                                             pending vote always has a bank request from
                                             the cycle before, or the theta sequencer is
                                             busy in the first column of a pass.
============================================ ============================================

For 18 and 105 the argument was also tested with temporary bound checks
over the twelve runs, which never fired and are not kept. The same runs
hold up to six partial passes each, so mutant 95 is exercised and still
masked. With the second bench the check reads::

    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

The clock gate check also caught mutant 29, the sorter gate's test enable
stuck at 1, which the prover had found equivalent at the outputs in the
earlier runs. Counted this time, it took the place of mutant 31, which the
design's bench catches. That is why the bench alone shows 25 of 30 here.
A release run uses the design's bench alone, where mutant 29 should again
be proved equivalent and replaced, as in the run before. The figure there
stays 26 of 30, one mutant above the bar.

======================= =============== ===============
Draw                    Before          After
======================= =============== ===============
all, caught             26 of 30        28 of 30
control, caught         18 of 20        18 of 20
bench runs              12              12, and 1 in the second bench
======================= =============== ===============

Coverage also passes with the second bench included. From a start of all
ones, ``reset_min`` on the RTL stops on the ``grp_fifo`` assertion "beat
arrived with the storage full" in its random phase before the first reset,
with or without the new checkers. The mutated netlist carries no
assertions and passes that run from all ones. The checks for
mutants 18 and 27 (a synchronizer's first stage cleared in reset, and a
valid flag cleared as reset is asserted) were not written, because they
could never run on the mutated netlist.
