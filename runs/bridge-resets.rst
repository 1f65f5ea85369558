Register port under a reset of one side alone
==============================================

Commit a781211 changes the register bridge's two alive synchronizers
(``u_core_alive`` on ``reg_clk``, ``u_host_alive`` on ``clk``). Before it,
both were cleared by ``reg_rst_n && rst_n``, the AND of the two
synchronized resets, and sampled a constant 1. The assertion of either reset
therefore cleared the other side's flag at once, at any phase of that
side's clock, and the flag's output reached the other domain's flip-flops
through logic only:

* ``host_sees_core`` feeds ``start``, the load enable of ``host_request``
  and of the 41 holding bits (``reg_clk``), which ``rst_n`` does not reset;
* ``core_sees_host`` feeds ``access``, the enable of every register write,
  of the counter clear and of ``core_acknowledge`` (``clk``), which
  ``reg_rst_n`` does not reset.

A host reset that fell just before a ``clk`` edge while ``access`` was high
could thus leave a register half written, and a core reset that fell just
before a ``reg_clk`` edge while ``start`` was high could load
``host_request`` with some holding bits still from the previous access,
which the core would then perform. A zero-delay simulation shows neither,
because the enable falls cleanly and the access is simply not performed.

Each alive synchronizer is now clocked and reset in its own domain and
takes the other side's synchronized reset as its data. ``reg_clk`` appears
only in ``ebsd_hough`` (its reset synchronizer) and ``reg_bridge``, and the
other crossings of the bridge (request, acknowledge, holding and read data
registers) already had their own side's reset or none, so the bridge was
the only place where one domain's reset reached the other's flip-flops.

The bench
---------

``tb_directed/reg_bridge_resets_tb.sv`` wires the two reset synchronizers,
the bridge and the register file as ``ebsd_hough`` does, at 117.6 MHz and
30 MHz, and runs 944 trials: a write of PEAK_FLOOR and a read of THRESHOLD,
each with ``rst_n`` alone and with ``reg_rst_n`` alone, asserted for 4
``reg_clk`` periods and 1 ns at 236 offsets from 0 to 400 ns after the edge
that raises the request, in steps of 1.7 ns. Its probes report any change of
``access``, ``u_regs.write`` and ``u_regs.count_clear`` away from a rising
``clk`` edge, and of ``start`` and ``finish`` away from a rising ``reg_clk``
edge, other than at the assertion of their own side's reset. After each
trial it reads the registers back and checks the outcome that Interface
(section Resets) gives. Its header lists every check.

``make bridge-resets`` (Verilator 5.046, ``--binary --timing``), on commit
a781211's bridge::

    BRIDGE trials 944: core reset, write after 40 before 196, read before 196 after 40; host reset, write new 224 old 12, requests held 118
    BRIDGE PASS

So a core reset found the write performed after it in 40 trials and before
it (then cleared) in 196, and the read likewise; a host reset left the new
value in 224 writes and the old, unacknowledged, in 12; and in 118 trials
the host held its request through the host reset and had it acknowledged
and performed after the release.

The first run of the bench on the mended bridge failed 40 times on its
own check that ``reg_ack`` never rises while the core is in reset: when
``rst_n`` falls just as the core's acknowledge reaches the host side, the
host side, which learns of the reset only two ``reg_clk`` edges later,
raises ``reg_ack`` for the access that the core has performed. Interface
allows that (section Resets: before that edge the ``reg_clk`` side works
on), so the check now starts at the second ``reg_clk`` edge after ``rst_n``
falls, and Interface says so in one place.

``make bridge-resets-fails``, and sign-off's faults check through the
``[[fault]]`` entry of ``signoff/ebsd_hough.toml``, run the same bench on
the bridge with ``tests/faults/bridge_shared_reset.patch`` applied, which
restores the shared reset::

    BRIDGE trials 944: core reset, write after 40 before 196, read before 176 after 40; host reset, write new 220 old 16, requests held 118
    BRIDGE probe access: 12 changes away from its clock's edge
    BRIDGE probe start: 38 changes away from its clock's edge
    BRIDGE probe u_regs.write: 6 changes away from its clock's edge
    BRIDGE FAIL 96 misses

The other 40 misses there are outcome checks, 20 in writes and 20 in
reads with ``rst_n``: two rises of ``reg_ack`` for one access. ``reg_ack``
rose for the access that the core had performed, the core reset cleared
``host_sees_core`` at once and cut it short before the host's next edge,
and it rose again after the core reset (a run with the report limit
raised, run from a copy of the bench outside the repository, listed all
96 misses). Sign-off's
faults check (``signoff run signoff/ebsd_hough.toml --only faults``,
signoff 1.6d) passed its one item in 13 s.

The layout of the mended bridge is the thirteenth clean-checkout build
(run record "Clean-checkout sign-off: thirteenth build").
