Mutants: release 1.1
====================

Release 1.1 moves the storage of ``nms``, ``conv_engine``, the FIFOs and
``peak_out`` behind clock gates and shares tie cells (Plan, section Area
recovery). On that RTL the mutants check passed its bars at both levels
but left six survivors in the partition and four at the top::

    signoff run signoff/hough_part.toml --only function -j 2
    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

    signoff run signoff/ebsd_hough.toml --only design,bench,coverage,mutants -j 2
    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The partition is tested through the top's bench, as ``u_part0`` of
``ebsd_hough_tb``, so only the ports of ``ebsd_hough`` are observed and the
partition's inputs are what the top's front end makes of a pixel stream.
One survivor can be shown at the partition's own ports, and a directed
bench on those ports now catches it. The other nine change no output in
any input sequence that the Interface allows. The reasoning for each is
given below.

Directed partition bench
------------------------

``hough_part_strength_tb`` drives one partition (``part_id`` 1) as the top
would. It sends ten configuration beats and then the groups of a pattern,
packed in raster order by the rules of the Interface (section Voting), one
beat for each returned credit. It returns eight peak credits after reset
and then one for each beat. The expected accumulator, filter and peaks
come from the arithmetic of the Interface (sections Voting, and Kernel and
suppression), computed in the bench, and each pattern's peaks are compared
as a set when ``pk_done`` arrives. The bench runs from the partition's
configuration as ``[[extra_bench]]`` with two runs, one returning credits
at once and one at most every 100 cycles, so that the sink backs up the
sweep.

Both patterns vote the two full mask rows at y = 20 and y = 35 (136
pixels) with weight 255. The first sets all nine coefficients to 127 and
the floor to 2^23. It has two peaks at 88 degrees, in bins -16 and -1,
with strengths 10,363,200 and 11,658,600, so bit 23 of both strengths is
set, and the bench fails if its own arithmetic gives a peak outside 2^23
to 2^24. The second uses the register defaults and has 82 peaks, which
also shows that each pattern is filtered with its own set.

==================== ========================== ==========
Run                  Cycle of the last pk_done  CPU time
==================== ========================== ==========
``credit_gap=1``     11,985                     0.04 s
``credit_gap=100``   17,074                     0.05 s
==================== ========================== ==========

Mutant 28 clears bit 23 of the first peak store entry as it is read, and
the first peak after reset goes to that entry. Both runs fail on it with
two errors, a peak missing and one unexpected.

Survivors that no allowed input shows
-------------------------------------

The Interface allows ``scan_en`` and ``test_mode`` at 0, every reset held
for at least 4 ``reg_clk`` periods with both clocks running, and on the
partition's ports only what the top sends: ten configuration beats in
ascending address order ahead of every pattern, groups of masked pixels,
and credits within the stated counts.

Partition 14 (``rtl/part/part_config.sv:24``, ``peak_floor[7]`` stuck at 1
on the hold input of the address 9 multiplexer). The floor register takes
bit 7 set on every configuration write to an address other than 9. A
configuration set always ends with address 9, so the floor is written last
with the data that the top sent. The floor is read only while
``filtered_valid`` is high, during the sweep. The partition takes no beat
of the next pattern before it has filtered the current one, so no write to
addresses 0 to 8 falls between the floor's write and the last cell of the
pattern. A set sent out of order would show the mutant, but the Interface
does not allow it.

Partition 91 (``rtl/part/bank_arbiter.sv:123``, the ``bank_valid`` term of
``busy`` stuck at 0) and top 104 (the same line, the ``pending`` term stuck
at 0, in ``u_part0``). ``busy`` is read only in ``vote_busy``, together
with ``theta_busy`` and the banks' ``busy`` (``valid_1`` or ``valid_2``).
Each term that these mutants drop is covered by another one in every
cycle. Every pass runs 51 columns in consecutive advancing cycles, lane 0
holds a pixel in every pass, and every masked pixel votes into bins -36 to
35, so the arbiter has a vote for every column of a pass.

* If ``bank_valid`` is not zero in cycle j, ``pending`` was not zero in
  j-1. If it was also not zero in j-2, some bank has ``valid_1`` in j.
  Otherwise j-1 holds the first column of a pass, and the second column
  is pending in j.
* If ``pending`` is not zero in cycle j, either it was not zero in j-1,
  and then some bank is granted and ``bank_valid`` is set in j, or j-1
  had no stall and held the first column of a pass in stage e2. Then
  ``valid_e2`` holds the second column in j and ``theta_busy`` is high.

Partition 98 (``rtl/part/conv_engine.sv:211``, ``valid_2`` stuck at 1 in
the enable of ``u_taps_gate``). The gate then opens on ``phase_2`` alone.
``phase`` is 1 only while ``active`` is 1, so every cycle with ``phase`` at
1 issues a read, and ``issue_phase``, ``phase_1`` and ``phase_2`` travel
with ``issue_valid``, ``valid_1`` and ``valid_2`` on the same clock. The
sweep gate is open during reset, which lasts at least 15 sweep clock
edges, so ``phase_2`` is 0 before the reset ends. From then on ``phase_2``
is never 1 without ``valid_2``, and the two enables are equal. Before
that, the extra loads write only the tap registers, which the next even
column reloads before the product stage reads them.

Partition 100 (``rtl/part/hough_part.sv:240``, ``!part_rst_n`` stuck at 1
in the enable of ``u_sweep_gate``). The sweep clock then never stops.
While no sweep runs, ``start``, ``active`` and every valid bit of
``conv_engine`` and ``nms`` are 0, so each register on that clock either
holds, loads 0, or loads a value that depends only on ``row``, ``phase``,
``pair`` and ``pair_base``, which hold. The gate closes at the end of a
sweep only after ``conv_busy`` and ``nms_busy`` have fallen, at least eight
edges after ``active`` fell, and at the end of a reset after at least 15
edges. The pipeline copies are three stages deep, so they already hold
these values when the gate closes, and the extra edges change no register.

Partition 107 (``rtl/part/peak_out.sv:45``, the occupancy condition of
``push_done`` stuck at 1). The done beat could then be pushed into a full
store. A sweep pair starts only when ``4 - occupancy + credits`` is at
least 9, so at the first read of the last pair (cycle T) credits exceed
occupancy by at least 5. Peaks pushed at T or later come from the cells of
row 75 in pairs 20 to 25, which decide the 11 cells in columns 37 to 47 of
bin 36 (a stall before T only leaves fewer). Two neighbours cannot both be peaks, so at most 6 peaks are pushed
after T, and from T on occupancy exceeds credits by at most 1. The store
fills only in a cycle with a push, no pop and occupancy 3, which needs
credits at 0, so it cannot fill after T. If it was full at T, it pops in
every cycle without a push, and the done beat waits only from the cycle
after ``sweep_done``, at least 10 cycles after T. So occupancy is below 4
whenever ``push_done`` reads it, and the mutant changes nothing.

Top 94 (``rtl/part/pass_gather.sv:81``, ``count == 3`` stuck at 1 in
``u_part2``). Lane 3's pixel registers then load on every pixel taken, not
only on the fourth. In a full pass the fourth pixel is taken last, so the
lanes load the same pixel. In the short last pass of a pattern, lane 3 is
not valid, and an invalid lane's bin and weight are never used, because
merging, leadership and the grant all require the lane's valid bit.

Top 19 (``rtl/common/sync_2ff.sv:11``, ``u_host_alive.first_stage`` not
reset) and top 28 (``rtl/top/peak_return.sv:20``, ``far_valid`` not reset)
are mutants 18 and 27 of the run record "Mutants: third run", section Why
the survivors cannot be caught. ``reg_bridge``, ``sync_2ff``,
``reset_sync`` and ``peak_return`` have not changed since, and
``pk_valid`` of the partition still has its asynchronous reset, so both
arguments hold as written there.

A copy of the directed bench that prints every change of the partition's
outputs was run once on the check's mutated netlist with mutants 14, 91,
98, 100 and 107, and with none, from a start of zeros and of all ones, at
credit gaps 1, 100 and 300. All traces were equal to the unmutated one,
and with mutant 28 they differ. The copy was not kept.

Figures
-------

Both levels were run again with the same commands, each into its own
output folder, the partition with the directed bench in its
configuration::

    signoff run signoff/hough_part.toml --only function -j 2
    pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
    pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

    signoff run signoff/ebsd_hough.toml --only design,bench,coverage,mutants -j 2
    pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

A first partition run with a credit gap of 37 gave the same figures.
That gap hardly slowed the sink (last ``pk_done`` at cycle 12,439 against
11,985), so it was raised to 100 before the run above. The draw did not
change at either level. Some mutants that a run of the top's bench had
left to its time limit before ("hung") were stopped by its watchdog this
time ("caught"), and the reverse. Both count as caught.

=========== ======== ================================ ============================
Level       Mutant   Change                           Answer
=========== ======== ================================ ============================
partition   14       floor bit 7 on other writes      argument
partition   28       peak store bit 23 read as 0      caught by the directed bench
partition   91       arbiter busy without bank_valid  argument
partition   98       taps gate without valid_2        argument
partition   100      sweep gate always open           argument
partition   107      done pushed into a full store    argument
top         19       host alive first stage no reset  argument (third run)
top         28       far_valid no reset               argument (third run)
top         94       lane 3 loads on every pixel      argument
top         104      arbiter busy without pending     argument
=========== ======== ================================ ============================

============================================ ============== ==============
Figure                                       Before         After
============================================ ============== ==============
partition, all                               28 of 30       29 of 30
partition, control                           16 of 20       16 of 20
partition, all, the top's bench alone        28 of 30       28 of 30
top, all                                     28 of 30       28 of 30
top, control                                 18 of 20       18 of 20
partition survivors                          6              5
top survivors                                4              4
============================================ ============== ==============

What was not done
-----------------

The arguments above are reasoning only. No tool proved them, and the
trace comparison covers only the directed bench's runs. No release run was
made. A release leaves ``[[extra_bench]]`` out, so there the partition's
figure is still that of the top's bench alone, 28 of 30. The ``gatesim``
check of both partition runs failed, because this worktree's build folder
holds no synthesized netlist or routed database. It was not run on a
build, and it runs only the design's bench, so the directed bench has not
been simulated on a netlist.
