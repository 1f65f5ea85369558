Mutants: third run
==================

The mutants check passed with both benches, but the figure for the
design's bench alone, which the check gives as the one that binds at a
release, was one mutant under the bar::

    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

The design's bench missed mutants 4, 18, 25, 27 and 29 of the draw. The
second bench catches 4, 25 and 29 with its checks on the clock gate cells
and the 512x32 macros. Because it catches 29, the check keeps 29 in the
draw and never tries to prove it equivalent, so the figure for the design's
bench alone counts 29 as a miss. A release leaves the second bench out,
so 29 reaches the prover there, as it did in the first runs.

Tests added
-----------

Four kinds of step were added to the ``reset_min`` run, after the resets in
each cycle of a register transfer. Every reset is held for the minimum
length of the Interface, section Resets.

======================= ======================================================
Step                    What is checked
======================= ======================================================
result in flight        ``rst_n`` at six random cycles from half the time
                        between a pattern's close and its first beat to its
                        twelfth beat, while peaks travel from the partitions
                        to the sorter. No beat of a lost pattern may appear.
                        The first access after each release is checked, then
                        the reset values and a whole pattern against the model.
back-to-back resets     each reset (``rst_n``, ``reg_rst_n``, both) twice,
                        0, 1, 2 and 3 cycles apart and twice at a random
                        cycle inside the accumulator clear, followed by an
                        access in the first ``reg_clk`` cycle after the second
                        release and a read of the reset values or of the kept
                        ``PEAK_FLOOR``
staggered release       both resets, then ``reg_rst_n`` released first and a
                        write raised at once. It must be acknowledged only
                        after ``rst_n`` is released, and read back. In the
                        other order, ``reg_rst_n`` is released 1 to 12
                        ``clk`` cycles after ``rst_n``, with an access in the
                        first ``reg_clk`` cycle.
reset assertion         the port checker requires ``pix_tready`` and
                        ``band_tvalid`` low 10 ps after ``rst_n`` falls, and
                        ``reg_ack`` low 10 ps after ``reg_rst_n`` falls, once
                        a reset has acted
======================= ======================================================

``reset_min`` now applies 107 resets instead of 75 and takes 5.5 s instead
of 4.6 s. The twelve runs take 11.8 s together.

None of the new steps catches a survivor. On the mutated netlist of the
check, every change of every output port was printed for the twelve runs,
from a start of zeros and of all ones, with each of the five mutants and
with none. The traces were the same in every run, also in the cycles in
which no valid flag is high. Over all 150 mutants that the check inserts,
the new ``reset_min`` fails on one that the old one passed (number 115, a
spare of the control draw that does not count). Its first beat after a
reset mid-result carried rank 1. The trace comparison and this sweep were
made once and are not kept.

Why the survivors cannot be caught
----------------------------------

Each of the four mutants changes no output in any input sequence that the
Interface allows: ``scan_en`` and ``test_mode`` at 0, and every reset held
for at least 4 ``reg_clk`` periods with both clocks running. The arguments
follow.

Mutant 18 (``u_host_alive`` first stage not reset) changes only
``core_sees_host``, which rises at the first ``clk`` edge after the
combined reset of the bridge (the AND of the two synchronized resets)
rises, instead of at the second. Call that first edge E1 and the edge
before it E0. ``core_sees_host`` is read only in ``access``, together with
``core_sees_request``. For the mutant to start an access one cycle early,
``core_sees_request`` must be 1 after E1, so the request synchronizer must
have been out of reset at E0 and must have taken ``host_request`` high.
At E0 the combined reset was still asserted. If ``rst_n`` caused it, the
request synchronizer was in reset. If ``reg_rst_n`` caused it,
``host_request`` was cleared asynchronously. In both cases
``core_sees_request`` is 0 after E1, and the two designs take every
access at the same edge. The argument needs one ``clk`` edge inside the
combined reset. With ``test_mode`` at 0 the register side's reset
synchronizer holds it for at least one ``reg_clk`` period after the pin
rises, so the edge is always there.

Mutant 27 (``peak_return`` valid flag not reset) changes ``far_valid``
only from the assertion of ``rst_n`` to the next ``clk`` edge.
``far_valid`` feeds only ``pk_valid``, which is held in reset while the
core reset is low. The partitions' own reset synchronizers are cleared
at the same moment, so ``part_pk_valid`` is 0 at every edge inside the
reset. With ``test_mode`` at 0 the core reset stays low up to the second
``clk`` edge after ``rst_n`` rises, so at least one edge loads 0 into
``far_valid`` before ``pk_valid`` leaves reset. From that edge on the two
designs hold the same state.

Mutant 4 (``acc_bank`` write mask bit 0 stuck at 1) also writes the lower
count when a vote goes to the upper one, with the lower half of
``base_word``. That word is the bank word as it stands after every earlier
write. It is the read data, or the word written one or two cycles before
to the same address, and these two forwarding paths cover every write
between the read and this one. Only votes and the clear write port A, and
the clear runs only while no vote is in flight. The lower half is
therefore rewritten with the value that it already holds, so the macro's
contents and every read from it are those of the design. Only the mask
pins differ, which the bound check of the second bench sees.

Mutant 25 (lane clock gate test enable stuck at 1) lets ``lane_clk`` run
while the gate's enable (``!part_rst_n | pass_ready | theta_busy``) is
low. Then ``pass_ready`` is 0 and every valid flag of the theta sequencer
is 0, so no control register changes. ``theta_busy`` falls only after
``valid_p`` has been 0 for three advances, during which the column, angle,
wrap and parity registers and the lanes' pixel registers do not change.
Each pipeline stage therefore already holds what another edge would load.
In reset the gate is open and ``stall`` is 0, so the same holds after any
reset.

Mutant 29 (sorter clock gate test enable stuck at 1) was proved
equivalent by the check itself in the first runs and again in the run
below.

Two of these bounds were tried in simulation on the mutated netlist and
not kept. A 2 ns ``reg_rst_n`` pulse with ``test_mode`` at 1 shows mutant
18, because a write raised before the pulse is then performed. A 2 ns
``rst_n`` pulse with ``test_mode`` at 1 during a result shows mutant 27.
Neither shows with ``test_mode`` at 0, and neither shows with pulses of the
minimum length.

Figures
-------

Both runs used ``-j 3``. The first is the check as configured::

    signoff run signoff/ebsd_hough.toml --only mutants -v -j 3 --out build/signoff/mutants-release

    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    note: all: 83.3% by the design's own bench alone, which is what binds at a release
    note: control: 90.0% by the design's own bench alone, which is what binds at a release

A release runs every check, and ``--only`` cannot be combined with
``--release``. To count the mutants as a release does, the check was run
once more from a configuration that differs from the block's only by
leaving out ``[[extra_bench]]``. That configuration was kept out of the
repository::

    signoff run <block configuration without [[extra_bench]]> --only mutants -v -j 3 --out build/signoff/mutants-own

    pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

There mutant 29 was proved equivalent and replaced by mutant 31, which
the design's bench catches. The survivors were 4, 18, 25 and 27.

============================================== ============== ==============
Figure                                         Before         After
============================================== ============== ==============
all, both benches                              28 of 30       28 of 30
all, design's bench alone, as the note counts  25 of 30       25 of 30
all, design's bench alone, as a release counts not run        26 of 30
control, both benches and bench alone          18 of 20       18 of 20
resets applied in ``reset_min``                75             107
twelve runs of the design's bench              11.9 s         11.8 s
============================================== ============== ==============

What is still open
------------------

The check as configured still prints 83.3% for the design's bench alone,
because the second bench keeps mutant 29 from its proof. The figure of
26 of 30 comes from the run without the second bench and depends on that
proof, not on a new test. No test added here catches any of the five
mutants, and the design's bench alone still misses 4, 18, 25 and 27. The
arguments above were written by hand, and no tool has proved them. No
release run was made.
