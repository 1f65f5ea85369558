Plan
====

The block finds the twelve strongest Kikuchi bands in each 72x72
background-flattened EBSD pattern. A front end at the top level masks the
pattern, takes the Sobel gradient magnitude, keeps the pixels whose
magnitude reaches the threshold and packs them into groups of up to four.
The groups are broadcast to four copies of one hardened partition. Each
partition adds every voting pixel, weighted by its magnitude, into a Hough
accumulator over its own 45 one-degree theta columns and three halo columns
on each side, so it needs nothing from its neighbours. When the pattern's
last group has voted, the partition filters its accumulator with a
symmetric 5x5 kernel, keeps the local maxima above the peak floor and
clears the accumulator behind the sweep. A sorter at the top merges the
four peak streams and sends the twelve strongest bands as 64-bit beats.

Ports, registers, arithmetic, ordering rules and resets are specified in
Interface and are not repeated here. This plan gives the structure that
implements them, its floorplan and clocking, and the sizes and margins
that the implementation is held to.

Data flow::

    pix_* --> pix_in --> sobel <--> line_buffer (256x16)
                           |
                     mask_threshold --> compactor --> broadcast
                                                         |  grp + cfg beats, credits
                  +-------------+-------------+----------+--+
                  |             |             |             |
               u_part0       u_part1       u_part2       u_part3
          grp_fifo --> lanes --> bank_arbiter --> acc_bank x 4 (512x32)
                                   conv_engine --> nms --> pk stream
                  |             |             |             |
                  +-------------+------+------+-------------+
                                       |  pk beats, credits
                                    sorter --> band_out --> band_*

    reg_* --> reg_bridge --> regs  (threshold, kernel, floor, counters)

Levels and instances
--------------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 30 20

   * - Level
     - Module
     - Instances
     - SRAMs
     - Placed cells (estimate)
   * - top
     - ``ebsd_hough``
     - one
     - ``u_line_buffer``: RM_IHPSG13_2P_256x16_c2_bm_bist
     - 29,923 of its own (9,000)
   * - partition
     - ``hough_part``
     - ``u_part0`` to ``u_part3``, hardened once
     - ``u_bank0`` to ``u_bank3``: RM_IHPSG13_2P_512x32_c2_bm_bist
     - 49,528 at ``LANES`` = 4 (17,000)

The block holds 17 SRAMs and 228,035 placed cells (29,923 + 4 * 49,528),
against the specification's estimate of about 77,000. Section Cell count
by unit gives the figures by unit and the reasons. The partition is one
hardened block placed four times. It takes no parameter from the top, so
its index arrives on ``part_id``, tied at each instance. Its lane count is
the parameter ``LANES`` (2 to 4), set inside ``hough_part`` to 4 and read
back in the ``ID`` register.

``LANES`` was to be the value that comes nearest the first estimate of
17,000 partition cells. That value is 2, but a pattern in which every
masked pixel votes then takes about 107,500 cycles (about 74,000 at
``LANES`` = 3), far above the 60,000-cycle target (section Cycle budget).
``LANES`` therefore stays at 4. The specification estimates 17,000 cells
for the partition, 9,000 for the top's own logic and about 77,000 placed
for the block. The locked limits give planned sizes of 34,000 and 18,000
cells, twice those estimates. Sign-off's size check counts the
synthesized cells without buffers and tie cells and accepts up to 1.5
times the planned size (51,000 and 27,000).

Each level has its own sign-off configuration (``signoff/ebsd_hough.toml``
and ``signoff/hough_part.toml``), which includes the locked limits file of
the same name. The top's flow reads ``design.json`` and the partition's
``designs/hough_part.json``. The top reads the partition as a hard macro:
its LEF and one Liberty view per corner, each view written in a session
with only that corner loaded.

Units and pipeline
------------------

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Unit
     - Function
     - Registers
   * - ``pix_in``
     - Stream slave with a two-entry skid buffer, so ``pix_tready`` leaves
       a flip-flop. Counts x and y and frames patterns by count.
     - pin register, skid
   * - ``line_buffer``
     - Wrapper of the 256x16 SRAM. Word x holds p(x, y-1) in bits 7:0 and
       p(x, y-2) in bits 15:8. Each pixel reads word x and writes it back
       shifted, so 72 of 256 words are used.
     - read data at the macro
   * - ``sobel``
     - 3x3 window of three columns, clamped at the borders. Output lags the
       input by one row and one column. After a pattern's last pixel the
       unit finishes row 71 from the line buffer alone, one column a cycle,
       and the next pattern's row 0 is written behind it, so
       ``pix_tready`` does not fall for it.
     - 3 stages
   * - ``mask_threshold``
     - Circle test and the threshold held for the pattern.
     - 1 stage
   * - ``compactor``
     - Packs voting pixels into groups by the rule in Interface (section
       Front-end arithmetic) and marks the start of each pattern.
     - group register
   * - ``broadcast``
     - Holds a pattern shadow of the kernel and floor. Sends ten
       configuration beats ahead of each pattern's first group, then the
       groups. Keeps one credit counter per partition, and a beat leaves
       only when all four counters are above zero.
     - stage at the source, two corridor stages
   * - ``sorter``
     - One 8-entry credit FIFO per ``pk`` stream, round-robin into a
       12-entry insertion list ordered by Interface (section Sorting and
       band beats). Moves the list to ``band_out`` after all four
       ``pk_done`` beats.
     - FIFOs, list
   * - ``band_out``
     - 64-bit stream master with a skid buffer, so ``band_tready`` is
       taken into a flip-flop.
     - pin register, skid
   * - ``reg_bridge``
     - Four-phase handshake between ``reg_clk`` and ``clk`` with holding
       registers, described under Resets below.
     - two synchronizers each way
   * - ``regs``
     - Registers of Interface (section Register port) in the ``clk``
       domain.
     -

The kernel, floor and threshold that apply to a pattern are copied into
the pattern shadow on the edge that accepts the pattern's first pixel. The
compactor puts a start mark into its group queue at that pixel, and the
broadcast sends the ten configuration beats from the shadow when the mark
reaches its head. The front end does not accept the next pattern's first
pixel while a start mark is still queued, so a shadow is never overwritten
before its beats have left. The beats travel on the credit-controlled
group stream, in order with the groups, and each partition takes them at
the pattern boundary given in Interface (section Partition ports).

Partition
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Unit
     - Function
     - Registers
   * - ``grp_fifo``
     - Pin registers and a 4-beat FIFO. Returns its four credits once the
       reset clear has ended, then one credit for each beat it frees.
     - pin, 4 entries
   * - ``pass_gather``
     - Takes the next ``LANES`` pixels from the FIFO head, across group
       boundaries, and centres them (u = 2x - 71, v = 2y - 71).
       Configuration beats load the kernel and floor registers
       (``part_config``). No beat of the next pattern is taken before the
       current pattern's sweep has ended.
     - one pass
   * - ``theta_seq``
     - Steps the local column c from 0 to 50, one step a cycle, and holds
       while the arbiter stalls.
     - 1
   * - ``trig_table``
     - C(a) and S(a) for the column's angle, with the wrap flag for
       columns outside 0 to 179 degrees. One table serves all lanes.
     - 1
   * - ``vote_lane`` x ``LANES``
     - Forms P and the bin of Interface (section Voting) for one pixel and
       one column a cycle.
     - 3
   * - ``bank_arbiter``
     - Merges votes to one bin by adding their weights, routes each bin to
       bank r mod 4 and serializes different bins in one bank, stalling
       the lanes.
     - 2
   * - ``acc_bank`` x 4
     - Read-modify-write of the accumulator with forwarding, described
       under Memories.
     - 2 after the read
   * - ``conv_engine``
     - Sweeps the kernel over the accumulator, one output a cycle.
     - 6
   * - ``nms``
     - 3x3 suppression with the tie rule and the floor of Interface
       (section Kernel and suppression), then the ``pk`` stream.
     - 2, one row
   * - ``acc_clear``
     - Clears every word after reset, then writes zero through port A
       behind the sweep.
     - counter
   * - ``peak_out``
     - 4-entry peak store with credits toward the sorter. A column pair of
       the sweep starts only while nine peaks can still be taken.
     - 4 entries, pin

Voting pipeline
^^^^^^^^^^^^^^^

The lanes take the next ``LANES`` pixels from the accepted groups in order,
across group boundaries, and vote them together at one column each cycle
for all 51 columns. This pass of 51 cycles is the unit of voting time. A
pass is accepted on the edge at which the lanes load its pixels (edge 0).
Each later edge loads one stage:

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Stage
     - Work
   * - 0
     - load
     - u, v and the weight held in each lane for the pass, C and S of
       column 0 registered from the table for all lanes
   * - 1
     - multiply
     - u * C and v * S as partial products split at the table's low byte
   * - 2
     - bin
     - P summed, shifted right by 15, wrap inversion to -1 - b, r = b + 38
       and its range checked
   * - 3
     - merge
     - equal bins across lanes merged and their weights added, word
       address and bank r mod 4 formed
   * - 4
     - read issue
     - one bin per bank granted, lowest lane first, and registered in
       front of port B, the others stalling the lanes
   * - 5
     - bank
     - the SRAM takes the read address

Without a conflict the read address of column k (0 to 50) is registered on
edge 4 + k and taken by the SRAM one edge later. Each cycle in which the
arbiter stalls the lanes adds one. The partition's RTL asserts on every
vote that its read address is presented no later than 9 + k cycles after
acceptance, stall cycles not counted, which leaves five cycles of margin
on the built pipeline.

Convolution and suppression
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sweep runs one output row (one bin r from 0 to 75) at a time and steps
through the columns of that row. Each cycle it presents one column's five
bins r-2 to r+2. Bins outside 0 to 75 and columns outside 0 to 50 enter as
zero. Because the kernel is symmetric about both axes, the engine first adds
the bins at r-2 and r+2 and those at r-1 and r+1. The three sums then move
through a five-cell shift register along theta, and the cells at c-2 and
c+2 and at c-1 and c+1 are added. Nine multipliers with the nine
coefficients held in place form the products, and an adder tree gives F.
The structure follows Systematic Methodology of Mapping Signal Processing
Algorithms into Arrays of Processors, Section 3.4, where the broadcast in
the matrix-vector product is removed by passing values between neighbouring
cells of a linear array while the other operand stays in place. Here the
coefficients stay in their cells and the pre-added column sums move one
cell a cycle along theta.

Suppression needs the row above and the row below each cell. ``nms`` holds
one row of F (47 values, 28 bits, with values at or below the floor
raised to it) and, for each cell of that row, a flag
that it has beaten every neighbour compared so far. As the next row
streams in, each new value is compared with the three stored values above
it, which completes the flags of the row above and starts the flags of the
new row. A stored value is replaced one column after its last use. A cell
is reported when its flag survives all eight comparisons and its value
exceeds the floor. This keeps about 1,500 flip-flops in ``nms``, against
about 2,900 for two stored rows.

The clear writes zero to bin row r during output row r + 2, two column
pairs behind the sweep's reads, since no later output row reads it. The
clear therefore ends a few cycles after the sweep, and it never writes a
word on the edge that reads it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 36 18 24

   * - Instance
     - Macro
     - Ports
     - Use
   * - ``u_line_buffer`` (top)
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - A write, B read, both ``clk``
     - two previous rows, 72 of 256 words
   * - ``u_bank0`` to ``u_bank3`` (each partition)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - A write, B read, both ``clk``
     - accumulator, 494 of 512 words

Every SRAM sits behind a wrapper module that ties the BIST inputs to 0 and
``A_DLY`` and ``B_DLY`` to 1, and ties the unused read enable of port A and
write inputs of port B. In simulation the wrapper asserts that no read
whose data is used meets a write to the same word on the same edge. The
SRAMs have slow and typical views at the cells' corners and a fast view at
1.32 V and -55 C only, which is paired with the cells' fast_1p32V_m40C
corner.

Accumulator mapping
~~~~~~~~~~~~~~~~~~~

The accumulator holds the 51 local columns by 76 bins (-38 to 37), which
covers every masked pixel (bins -36 to 35) and the kernel's halo of two
bins. With r = b + 38 (0 to 75):

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Value
   * - bank
     - r mod 4
   * - word address
     - pair * 19 + group, with pair = c >> 1 (0 to 25) and group = r >> 2
       (0 to 18)
   * - bits 15:0
     - count of the even column 2 * pair
   * - bits 31:16
     - count of the odd column 2 * pair + 1 (unused in pair 25)
   * - words used
     - 26 * 19 = 494 of 512 in each bank

During voting all lanes work at one column, so no cycle needs both halves
of one word, and two lanes on one bin are merged before the bank. Counts are 16 bits and cannot overflow. The longest
one-pixel strip of the mask holds 101 pixels (at 45 and 135 degrees), and
101 * 255 = 25,755 is below 65,535.

Read-modify-write
~~~~~~~~~~~~~~~~~

A vote whose read address the SRAM takes on edge n goes through its bank
as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Step
   * - n
     - port B takes the word address, and its compare with the write that
       port A takes on the same edge is registered
   * - n + 1
     - read data captured in flip-flops at the macro's pins, with nothing
       before them, and the compare with the write of edge n + 1 registered
   * - n + 2
     - port A writes the half word under its bit mask. The newest copy of
       the word, the half-word pick by the column's parity and the 16-bit
       saturating add lie between the read register and port A.

The read on edge n misses the writes that port A takes on edges n and
n + 1. The one on edge n is on the same edge as the read, so the SRAM's
read data is undefined there, and the one on edge n + 1 is not yet in the
array. The bank keeps two history registers of the words written on the
last two edges. The newest match wins and forwards the whole word, because
its other half may hold a count of the neighbouring column that was
updated in the meantime. Back-to-back votes to one bin both count, and so
do votes at columns 2k and 2k + 1 to one word with a stall between them.

Cycle budget
------------

The mask holds 4,060 pixels. Voting one pixel takes 51 column steps, so
conflict-free voting of all of them takes 4,060 * 51 = 207,060 lane-cycles,
about 208,000 / ``LANES`` cycles. At ``LANES`` = 4 that is 1,015 passes of 51
cycles, 51,765 cycles. The sweep reads each of the 76 rows as 26 column
pairs of two cycles each, so the sweep, suppression and clear take about
76 * 52 = 3,952 cycles. Sorting overlaps the sweep, and the ten configuration beats and the
pipeline fill add a few tens of cycles.

A group spans fewer than 8 columns of one row, so its rho values at one
column differ by less than 8 * abs(cos theta) and its bins lie within 8
consecutive values. At most two of them can then share a bank, and a pass
that holds one group stalls at most one cycle per column. A pass that
draws on two groups, at a row join or across a gap of 8 or more columns,
can put up to ``LANES`` bins into one bank. For the all-pixels pattern the
row joins are the only conflicts.

Counted over the arithmetic of Interface for the worst partition, a
pattern in which every masked pixel votes would take 51,765 + 3,952 =
55,717 cycles without stalls. The row joins add 1,596 stall cycles in
``u_part0``, which gives 57,313 cycles. A pattern in which every masked
pixel votes except those at x = 3 mod 4 is the worst case of the
compaction rule and counts to about 66,800 cycles (estimate). It is
reported, not held to the target.

The bench measures the cycles per pattern from the ``CYCLES`` register
(Verilator, RTL of commit 96a3609):

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 16 18

   * - Pattern
     - Lanes
     - Masked pixels voting
     - Cycles
     - Run
   * - recorded patterns
     - 4
     - 51.2%
     - 39,564
     - workload
   * - every masked pixel votes
     - 4
     - 100%
     - 57,363
     - allvote
   * - voting pixels spaced so that no group fills
     - 4
     - 12.7%
     - 19,924
     - strided
   * - every masked pixel votes
     - 3
     - 100%
     - 73,719 to 74,073
     - ``make lanes``
   * - every masked pixel votes
     - 2
     - 100%
     - 107,507
     - ``make lanes``

The 60,000-cycle target is held on the recorded-pattern workload, which
reports ``FIGURE pattern_cycles`` together with the share of masked pixels
that voted. It is met with 20,436 cycles (34%) to spare, and the pattern
in which every masked pixel votes stays 2,637 cycles (4.4%) inside it. The
measured all-pixels figure lies 50 cycles above the count, which covers
the configuration beats and the pipeline fill. ``make lanes`` checks the
voting cycles at ``LANES`` = 2 and 3 against 207,060 / ``LANES`` plus the
stalls counted from the groups by the rule above, and the results against
the model.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 8.5 ns (117.6 MHz)
     - core, every partition, both ports of every SRAM
   * - ``reg_clk``
     - 33.333 ns (30 MHz)
     - register port only, asynchronous to ``clk``

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns
(25 MHz), ``scan_en`` and ``test_mode`` are 1 and the reset synchronizers
are bypassed. Every SDC sets an uncertainty of 0.25 ns for setup and
0.05 ns for hold, and a maximum transition of 1.2 ns on data and 0.5 ns on
clock nets.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 14 14

   * - Corner
     - Cells
     - SRAMs
     - RC
     - Checks
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - maximum
     - setup, hold
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - minimum
     - hold
   * - typical
     - typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
     - clock slew, power

Timing signs off at end of life. The end-of-life derates are added to the
5% on-chip variation at every corner:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Derate
     - Value
     - Sum
   * - late, data cells
     - 1.10
     - 5% + 5%
   * - late, clock cells (launch in setup, capture in hold)
     - 1.13
     - 5% + 8%
   * - late, nets
     - 1.05
     - 5%
   * - early, cells and nets
     - 0.95
     - 5%

The derate on data cells applies to the SRAMs' clock-to-output arcs as
well.

Resets
~~~~~~

What each reset clears, its minimum length and the outcome of an access in
flight are given in Interface (section Resets). They are built as follows.
``rst_n`` and ``reg_rst_n`` each pass a two-stage ``reset_sync`` in their
own domain at the west end of the corridor. Each partition receives the
synchronized core reset and passes it through a ``reset_sync`` of its own,
so release meets recovery inside the partition. ``test_mode`` selects the
pin reset in every synchronizer. The state of each domain's reset crosses
to the other side of ``reg_bridge`` as the data of a ``sync_2ff`` on that
side's clock, which only that side's own reset clears: ``u_core_alive`` on
``reg_clk`` samples the core reset and is cleared by the host reset, and
``u_host_alive`` on ``clk`` the reverse. The assertion of either reset thus
reaches the other domain's flip-flops only through two stages of that
domain's clock.

Only control flip-flops have a reset: valid bits, counters, credit
counters, FSM states and the handshake flip-flops of the bridge. Datapath
registers behind a valid bit have none. The bridge's address, write data
and read data holding registers have no reset. The address and write data
are loaded on the ``reg_clk`` side when the request is taken with both
sides idle. The read data is loaded on the ``clk`` side when the core
performs the read, before its acknowledge rises, and holds until the next
read. A reset of either side therefore never changes a value that the
other side may be sampling. After the partition's reset ends it clears its
512 words per bank, then returns its group credits. ``pix_tready`` stays
low until all four partitions have done so.

Floorplan
---------

Top level
~~~~~~~~~

The outline is an L, given to the flow as a polygon. The north-east notch,
40% of the width by 45% of the height, belongs to the neighbouring
background-flattening block. Nothing of the top is placed or routed there,
on any layer. The die is sized from the partition, which is 1.60 mm
square (section Partition below):

* width: three partitions, two channels of 39.68 um and about 25 um at
  each edge give 3 * 1,600 + 2 * 39.68 + 49.28 = 4,928.64 um.
* height: two partitions, a corridor of 200 um and about 26 um at each
  edge give 2 * 1,600 + 200 + 52.5 = 3,452.5 um.
* notch: 1,970.88 um (40.0%) by 1,553.58 um (45.0%), from (2,957.76,
  1,898.92) to (4,928.64, 3,452.5) um.
* area: 4.929 * 3.453 - 1.971 * 1.554 = 13.95 mm2.

The outline's corners are (0, 0), (4,928.64, 0), (4,928.64, 1,898.92),
(2,957.76, 1,898.92), (2,957.76, 3,452.5) and (0, 3,452.5) um. It is
larger than the first estimate of 4.40 by 3.05 mm because the partition
grew from 1.40 to 1.60 mm. The outline is fixed at RTL freeze (section RTL
freeze and outline).

.. list-table::
   :header-rows: 1
   :widths: 28 34 12 26

   * - Instance or region
     - Lower left to upper right (um)
     - Orientation
     - Notes
   * - ``u_part1``
     - (24, 26.46) to (1,624, 1,626.46)
     - R0
     - port edge north
   * - ``u_part2``
     - (1,663.68, 26.46) to (3,263.68, 1,626.46)
     - R0
     - port edge north
   * - ``u_part3``
     - (3,303.36, 26.46) to (4,903.36, 1,626.46)
     - R0
     - port edge north, under the notch
   * - ``u_part0``
     - (24, 1,826.46) to (1,624, 3,426.46)
     - MX
     - port edge south, facing ``u_part1``
   * - corridor
     - (24, 1,626.46) to (4,904.16, 1,826.46)
     -
     - 272 um tall under the notch
   * - front-end region
     - (1,624, 1,826.46) to (2,933.28, 3,428.46)
     -
     - line buffer in its north-east corner, against the notch

The partitions in the south row are separated by plain channels of 39.7 um
(40 um rounded down to the site grid), which hold no cells. ``u_part0`` is
mirrored about the x axis, so its port edge faces south across the
corridor toward ``u_part1``, and the two port edges lie at the same x. The
corridor carries the broadcast stages, the ``pk`` streams and credits,
the clock trunk and the scan chains between partitions. The line buffer
stands 20 um from the notch's vertical edge and from the core's north
edge, next to the pixel pins, with its pin edge facing the front end below
it. The flow fixes the macros and pins only. The front end, sorter,
register bridge and reset synchronizers are placed by timing-driven global
placement.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Pins
   * - notch vertical edge
     - ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``,
       ``pix_tready``, from 60 um above the notch's floor at a 4.2 um
       pitch, facing the neighbour's output pins
   * - west
     - from 20 um above the south row, south to north: ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``, ``band_*``, then ``rst_n``,
       ``clk``, ``reg_clk`` and ``reg_rst_n`` at a 4.2 um pitch, then
       ``reg_*``

The pin placer knows the die only by its bounding box and would move a
pin on the notch's edge to the east edge (PPL-0070). The pixel pins are
therefore drawn directly on the notch's vertical edge by
``flow/ebsd_hough/pins.tcl``.

The top routes signals on Metal2 to Metal5 and carries power on TopMetal1
and TopMetal2. The broadcast reaches the farthest port (``u_part3``) after
about 2.6 mm from the front end, around the notch. Over the partitions the
top has only TopMetal2, which carries power, so every top signal runs in
the corridor, the channels and the front-end region.

Partition
~~~~~~~~~

The partition is 1.60 by 1.60 mm, with its core from (5.28, 7.56) to
(1,594.56, 1,591.38) um. Its utilization is counted as standard cells
without fill plus macros over the core area:

* four banks from the LEF: 4 * 685.49 um * 219.77 um = 602,601 um2.
* standard cells after placement, with scan flip-flops, clock gates,
  placement buffers and repair: 646,800 um2 (546,000 um2 after
  synthesis).
* core: 1,589.28 um * 1,583.82 um = 2,517,130 um2.
* placed utilization: (602,601 + 646,800) / 2,517,130 = 49.6%.

The aim is 52% on the routed partition after the clock tree and repair,
which leaves 0.024 * 2,517,130 = about 60,000 um2 (estimate) for tree
buffers, hold cells and repair. A 1.40 mm partition, the first estimate,
would have held the placed cells and banks at about 64%.

The four banks stand in one column on the partition's west edge. In the
LEF the signal pins lie on the south edge (Metal2) and the supply pins are
vertical Metal4 stripes across the macro. Banks 1 and 2 face each other
with their north edges, one row height (3.78 um) apart: the memory's
layout takes its NWell to that edge and its Metal2 to 0.03 um of it, so
abutted banks break the kit's NW.b (0.62 um) and M2.b (0.21 um), and
sign-off's deck run, which takes the memories as black boxes, does not
show it (``make macro-edges``). The two channels take
what the core height leaves after four banks and the gap, each rounded
down to whole rows: (1,564.92 - 4 * 219.77 - 3.78) / 2 = 341.0 um, so 90
rows of 3.78 um, 340.2 um.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - From south
     - Lower left (um)
     - Orientation
     - Pin edge
   * - ``u_bank0``
     - (5.36, 7.56)
     - MX
     - north, facing channel 1
   * - channel 1
     -
     -
     - 340.2 um, read registers, forwarding and adders of banks 0 and 1
   * - ``u_bank1``
     - (5.36, 567.53)
     - R0
     - south, facing channel 1
   * - gap
     -
     -
     - 3.78 um, no row
   * - ``u_bank2``
     - (5.36, 791.08)
     - MX
     - north, facing channel 2
   * - channel 2
     -
     -
     - 340.2 um, the same for banks 2 and 3
   * - ``u_bank3``
     - (5.36, 1,351.05)
     - R0
     - south, facing channel 2

Each macro has a 6 um halo. The lanes, arbiter, sweep and suppression
are placed in the logic region east of the column (x from about 700 um).
Ports and the clock pin are on the north edge of the logic region, which
faces the corridor. From west to east they are the reset, index and test
ports (2% to 14% of the region's width), the ``pk`` stream (16% to 46%),
``clk`` at the middle and the group and configuration stream (54% to
98%). The partition has 163 signal ports, which take about 160 um of that
edge at two tracks a pin.

Partitions route signals on Metal2 to Metal5. The SRAMs block Metal1 to
Metal4, so signal crossings over the bank column and the clock trunk
contend with the SRAM grid's Metal5 straps there.

Clock structure
---------------

The ``clk`` root enters at the west end of the corridor. The tree builder
runs a chain of sg13g2_buf_16 buffers about every 200 um east along the
corridor, builds the top's register tree and the macro tree to the four
partition clock pins, and joins the SRAM clock pins to the leaf nets of
their own registers afterwards. A register that the tree builder leaves
on an inner net among tree buffers joins the nearest leaf net of its own
clock with room under the fanout limit whose buffer lies within 150 um,
or else gets a leaf buffer of its own beside it, so that every inner net
carries buffers only and takes the trunk rule below
(``flow/clock_sinks.tcl``). Each partition builds its own tree from its
pin, and its abstract carries the pin-to-register latency, which the top's
leaf clusters are balanced against. ``reg_clk`` has a small tree at the
west end only.

Clock trunk nets are the tree nets above the leaf buffers, that is nets
whose every load is a tree buffer, a clock gate or a partition's clock
pin. They take a non-default rule of double width and double spacing on
Metal4 and Metal5, and run on those two layers only. Neither router keeps
them there unaided. Global routing holds a clock net to its clock layers
only when none of its loads is a register clock pin, and both a
partition's clock pin (in its timing view) and a clock gate's are. The
detailed router weighs every layer alike, and left the trunks' Metal4 and
Metal5 guides for Metal2 and Metal3 wherever that was as short, even with
no other net routed. The trunks are therefore routed after the global
route, alone, on Metal4 and Metal5 with stacked vias down to their pins
(``flow/trunk_route.tcl``), in a session of its own that reads the
global-route database back (``flow/trunk_pass.tcl``). Run at the end of the
global-route session instead, the same pass left 620.5 um of partition
trunk and 541.3 um of top trunk below Metal4 away from pins (clean-checkout
build of commit cf18270), and none on the same databases read alone; the
cause inside the global-route session is not known. Before that pass, a trunk whose
guides run on Metal2 or Metal3 (the nets into partition pins and clock
gates) has those runs lifted to the layer of the same direction two
above, keeping only the one-cell stacks at its pins, since the detailed
router follows its guides.

The route stage encodes each trunk's wire again as FIXED
(``flow/trunk_hold.tcl``, ``flow/trunk_fixed.tcl``). The detailed router
reads a net with FIXED wire as fixed: it routes the other nets around it,
never rips it up, and writes it back unchanged. It reads routed wire at
each layer's default width, though, skipping the path's rule, so while it
runs each double-width trunk segment also carries a patch of its own
size, which the router reads as the net's shape. The router also keeps
other nets only the layer's own spacing from the ends of a FIXED wire, so
each trunk segment outside pin access carries a second patch, drawn out
by the rule's extra 0.21 um on every side. The patches come off after the
route. The antenna repair counts them as metal (a trunk went over its
ratio with them in a trial), so in the antenna session they go on only
after the diodes are placed. Where the route leaves a violation against a trunk (a
trunk's via stack beside another cell's pin, 5 nets in the partition's
trial), that trunk loses its wire and is routed again as an ordinary net
in a session of its own, then checked whole and FIXED; every other trunk
must come out of the route exactly as drawn, else the stage fails
(``flow/trunk_release.tcl``, ``flow/trunk_reroute.tcl``). Antennas are
repaired after that, in a third session (``flow/route_antennas.tcl``):
diodes go on the nets over a ratio and the router routes the changed nets
with the trunks FIXED and patched, and the stage fails if a trunk's wire
changes or a trunk is left open. The router does not join a new pin to a
FIXED wire (a diode put on a held trunk stayed unconnected in a trial), so
a trunk that is itself over a rule loses its wire once its diode is placed
and is routed again with it, then checked whole and FIXED. The stock
repair after the route is off, since in the route session it took up held
trunk wire. Held as special
wiring instead, the trunks crashed the router's access-point writer and
left shorts that a mending pass cured only by routing the trunks anew
(2,140.5 um of partition trunk below Metal4 in the clean-checkout build of
commit 6650151, run record "Clean-checkout sign-off"). The trunks stay FIXED in the routed database,
so the post-route repair's router leaves them alone too, except a trunk
with Metal1 or Metal2 wire over a cell that the repair adds or moves,
which is routed again with the changed nets. A trunk that this route
leaves with wire below Metal4 beyond pin access is routed once more on
Metal4 and Metal5 alone, with its vias stacked at its pins
(``flow/trunk_lift.tcl``). The double
spacing toward the nets routed after the trunks is measured by
``scripts/clock_trunk_spacing.py`` (``make clock-trunk``), outside pin
access as defined below. On the release 1.0 layout, routed without the
spacing patches, the router had kept the rule's spacing along the
trunks' length, but only the layer's own at two segment ends in the
partition (0.216 and 0.233 um, run record "Clock trunk spacing").

Pin access is the via stack from a Metal1 pin up to Metal4 and any wire
below Metal4 that lies within one cell row (3.78 um) of the pin's box. One
row leaves room for the stack and for the step to a free Metal4 track at
the trunk's double pitch, and a longer wire below Metal4 is routing. The
clock trunk check (``make clock-trunk``) sums trunk wire below Metal4
outside that reach on both routed levels and fails on any. In the third
clean-checkout build (run record "Clean-checkout sign-off: third build")
it found none at either level, not even as pin access: 317 trunk nets in
the partition and 343 at the top, all on Metal4 and Metal5 at 0.40 um, but
for 7.8 um of Metal4 at the top's single width in pieces of at most
2.0 um. On the layout of 64a94c8 it had found 784.2 um and 3,435.6 um.

Clock gates (sg13g2_slgcp_1, behind ``clock_gate``) gate the lanes and the
sweep engine in each partition and the sorter at the top while they are
idle. The gate's test enable is ``scan_en`` or ``test_mode``, so every
gated register shifts and captures in test.

Insertion delay
~~~~~~~~~~~~~~~

The limit is 5.1 ns from the ``clk`` port to every register and SRAM clock
pin, measured with the late clock derate. The underated insertion must
therefore stay below 5.1 / 1.13 = 4.5 ns:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Segment
     - Budget
     - Basis
   * - ``clk`` port to the farthest partition pin (``u_part3``)
     - 2.0 ns
     - about 4 mm of trunk (estimate)
   * - partition pin to every sink
     - 2.5 ns
     - 1.6 mm and 4,395 flip-flops (estimate)
   * - total, late derate applied
     - 4.5 * 1.13 = 5.09 ns
     - limit 5.1 ns

Skew
~~~~

The skew limit across the hierarchy is 0.7 ns. It is split as follows:

.. list-table::
   :header-rows: 1
   :widths: 54 16 30

   * - Share
     - Budget
     - Basis
   * - within a partition, gated and free branches and the SRAM offset
     - 0.3 ns
     - 0.15 ns tree spread, 0.15 ns SRAM offset
   * - between partition pins and the top's leaves
     - 0.2 ns
     - trunk balance
   * - margin
     - 0.2 ns
     - late clock derate on the built skew (0.5 * 0.13 = 0.07 ns) and the
       difference between estimated and extracted clock nets

The SRAM clock pins are balanced with the flip-flops that drive and
receive them, and may run early by at most 0.15 ns, which helps hold at
the SRAM inputs and the read path alike. Registers on partition ports must
stay within 0.3 ns of the mean clock arrival, which the within-partition
share covers. The project's flat-timing script measures insertion and
skew across the hierarchy from the extracted netlists of both levels.

Power grid
----------

The static IR-drop limit is 3% per rail. Drops in the partition grid and
in the top grid add, so each level gets 1.5% (18 mV at 1.20 V).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Level
     - Layers
     - Structure
   * - partition
     - Metal1, Metal5, TopMetal1
     - Metal1 follow-pin rails joined by via stacks to vertical TopMetal1
       straps (2.2 um wide, 75.6 um pitch), which are the partition's
       supply pins. Metal5 straps (1.8 um wide, 18 um pitch) lie over the
       SRAMs only, where they cross the macros' Metal4 supply pins and join
       the TopMetal1 straps. VDD! and VDDARRAY! are joined to VDD. Metal5
       straps over the standard cells blocked the Metal1-to-TopMetal1 via
       stacks (PDN-0179), so Metal5 stays free for signals there.
   * - top
     - Metal1, Metal5, TopMetal1, TopMetal2
     - A ring on TopMetal1 and TopMetal2, Metal1 follow-pin rails, and
       TopMetal1 and TopMetal2 stripes (2.2 um wide, 75.6 um pitch). The
       TopMetal2 stripes cross the partitions and join their TopMetal1
       straps by vias alone. The line buffer's Metal4 supply pins are
       reached by Metal5 straps over the macro, as in the partition.

The stripe widths and pitches are those of the first placement. Sign-off
solves each level's grid statically at the workload's power (typical
corner, 1.20 V), with ideal supplies at the level's own supply pins. The
top's solution includes the 48.5 mW of each partition. ``make ir-drop``
(``scripts/ir_drop.py``) reads the worst node of each net from the whole
sign-off runs of the clean-checkout build (layout of commit 604c9a7, run
record "Clean-checkout sign-off: third build"):

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Level
     - Net
     - Worst drop
     - Share of 1.20 V
     - Limit
   * - partition
     - VDD
     - 1.10 mV
     - 0.092%
     - 1.5%
   * - partition
     - VSS
     - 1.29 mV
     - 0.107%
     - 1.5%
   * - top
     - VDD
     - 1.28 mV
     - 0.106%
     - 1.5%
   * - top
     - VSS
     - 1.38 mV
     - 0.115%
     - 1.5%

Added over both levels, the drop is 0.198% on VDD and 0.222% on VSS
against 3% per rail, so the grid keeps the stripes of the first
placement.

Scan
----

Scan is inserted in each level with full scan. Every flip-flop is replaced
by its scan twin at the floorplan stage (``scan_replace``), ahead of the
grid, and its scan enable is joined to ``scan_en``, so placement and
timing see the scan cells and the enable's tree from the start. The
chains are stitched on the placed flip-flops after detailed placement
(``flow/hough_part/scan_chains.tcl`` and ``flow/ebsd_hough/scan_chains.tcl``),
so each link is a short hop, and the clock tree and every later stage see
them. Chains never mix ``clk`` and ``reg_clk``, so no lockup latch is
needed, and no chain ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1
   :widths: 18 20 40 22

   * - Chains
     - Clock
     - Registers
     - Length
   * - partition 0 to 3
     - ``clk``
     - all of the partition, equal lengths
     - 1,098 or 1,099
   * - top 0 to 15
     - ``clk``
     - chain k of ``u_part<p>`` for chain 4 * p + k
     - 1,098 or 1,099
   * - top 16, 17
     - ``clk``
     - the top's own ``clk`` registers
     - 1,965 and 1,964
   * - top 18
     - ``reg_clk``
     - the ``reg_clk`` side of the register bridge
     - 73

The lengths are those that the scan shift simulation counted on the final
netlists of the run "Clean-checkout sign-off: fifth build"; the chain list
of each build is in ``runs/handoff-reports.rst``.

A load of 1,100 bits takes 1,100 * 40 ns = 44 us at 25 MHz. A short script
simulates a shift through every chain of the netlist at both levels.

Timing budgets
--------------

SRAM read path
~~~~~~~~~~~~~~

From the slow_1p08V_125C Liberty of the 512x32 macro, clock to output is
6.56 to 6.69 ns over the clock slews and loads of a pin-adjacent register,
6.62 ns at a typical point.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - 512x32
     - 256x16
   * - period less setup uncertainty
     - 8.25 ns
     - 8.25 ns
   * - clock to output, times 1.10
     - 6.62 * 1.10 = 7.28 ns
     - 5.11 * 1.10 = 5.62 ns
   * - flip-flop setup (sg13g2_sdfrbpq_1, slow)
     - 0.30 ns
     - 0.30 ns
   * - clock derate on the unshared leaf, about 0.3 ns * 0.18
     - 0.05 ns
     - 0.05 ns
   * - left for the wire to the read register
     - 0.62 ns
     - 2.28 ns

About 0.6 ns is left in the accumulator banks, so their read data is
captured in flip-flops at the macro's pins with no logic before them. The
line buffer has room to spare but is registered the same way.

SRAM input hold
~~~~~~~~~~~~~~~

Hold at the SRAM inputs at slow, over the slews that occur (clock 0.06 to
0.11 ns, data 0.01 to 0.06 ns), is 0.85 to 0.94 ns on addresses, 1.00 to
1.04 ns on write data and bit mask of the 512x32, 0.80 to 0.85 ns on those
of the 256x16, and 0.37 to 0.46 ns on the enables. At fast it is 0.32 to
0.40 ns. The launching flip-flop gives 0.33 * 0.95 = 0.31 ns at slow, and
a delay cell (sg13g2_dlygate4sd3_1, 0.64 ns at slow with an SRAM pin as
load) gives 0.61 ns early.

.. list-table::
   :header-rows: 1
   :widths: 30 18 30 22

   * - Pin class at slow
     - Hold
     - Short of the flip-flop alone (hold + 0.05 uncertainty + 0.05 clock
       derate - 0.31)
     - Fix
   * - address
     - 0.94 ns
     - 0.73 ns
     - one delay cell, with the SRAM offset
   * - write data, bit mask
     - 1.04 ns
     - 0.83 ns
     - one delay cell and, where the offset is short, a second small one
   * - enables
     - 0.46 ns
     - 0.25 ns
     - one small delay cell

The fast corner needs about 0.33 ns beyond the flip-flop and is met by the
same cells with the SRAM offset. The driven SRAM inputs number 86 per bank (port A: 9 address, 32 data, 32 mask
and 2 enables, port B: 9 address and 2 enables) and 52 on the line buffer,
1,428 in all, so about 1,440 delay cells. At 16.3 um2 each they take
23,500 um2, 0.8% of the block's 2.94 mm2 of standard cells (four placed
partitions and the top's synthesis) and 0.9% inside a partition. A second small cell (14.5 um2) on most data and
mask pins brings this to about 1.5%, well inside the 10% cap for hold
buffers. The project's hold-buffer script reports the share on the routed
design.

Top ports
~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Hold is
checked with minimum external delays of 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - External (max)
     - Left inside
     - First or last register
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``
     - input 3.0 ns
     - 5.25 ns
     - at the notch pins
   * - ``pix_tready``
     - output 4.25 ns
     - 4.0 ns
     - at the notch pins
   * - ``band_*`` outputs
     - output 4.25 ns
     - 4.0 ns
     - at the west pins
   * - ``band_tready``
     - input 3.0 ns
     - 5.25 ns
     - at the west pins
   * - ``reg_*`` inputs and outputs
     - 15 ns of 33.333 ns
     - 18.08 ns
     - bridge, ``reg_clk`` side

Partition ports
~~~~~~~~~~~~~~~

Every partition port is register to register across the edge, with one
register next to the pin and one in the top, at the partition's pin stage
or a corridor stage. The 8.5 ns period, less 0.25 ns uncertainty, is split
between the inside of the partition and the top's corridor wire and
buffers:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Side
     - Budget
     - Contents
   * - partition
     - 2.0 ns
     - pin to the first register and its setup, or clock to output of the
       last register and the wire to the pin (about 0.8 ns each, derated)
   * - top
     - 6.25 ns
     - launching register 0.5 ns, up to 2.6 mm of corridor with buffers
       (about 1.5 ns derated, estimate), capturing setup 0.35 ns and 0.2 ns
       skew between partitions and top leaves

The partition's SDC therefore sets an input and an output delay of
6.25 ns, and minimum delays of 0 ns, on the ``grp_*``, ``cfg_*``,
``pk_*`` and ``part_id`` ports, counted with ``at_mean_arrival``. The
reset input is bounded as an asynchronous input (section Clock-domain
crossings), and the scan and test ports take 2.0 ns each way.

The top has two corridor stages each way on both streams. Each of the
sorter's ``pk`` FIFOs holds one entry per credit (eight), so it cannot
overflow whatever the round trip. The group stream's 4 credits return over
a round trip of about ten cycles, which still allows several beats in
every pass of 51 cycles, against at most ``LANES`` groups that a pass
takes.

Hold across the partition edge is aged as well. Between a top register and
a partition register the clock paths part at the trunk tap, and the late
1.13 against the early 0.95 on about 2.5 ns of unshared path costs about
0.45 ns at slow and about 0.2 ns at fast. The partition cannot see this
in its own timing. The top therefore puts a delay cell on each corridor
path into and out of a partition, about 600 cells or 0.3% of cell area,
and the flat-timing script checks hold across the edge at both corners.
With the SRAM inputs, hold cells then take about 2% against the 10% cap.

Thinnest margins
~~~~~~~~~~~~~~~~

On the layout of commit 64a94c8 the thinnest margins came from the paths
below. The figures are sign-off's (extracted, with the end-of-life
derates) and, for the flat rows, ``make flat-timing``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Figure
     - Slack
     - Worst path and cause
   * - partition setup, slow
     - +0.044 ns
     - ``g_bank[1].u_acc_bank/u_sram/u_macro`` to
       ``g_bank[1].u_acc_bank/read_data[7]``, the SRAM read (section SRAM
       read path), fixed by the macro's access time
   * - partition hold, fast
     - +0.060 ns
     - ``g_bank[0].u_acc_bank/weight_2[0]`` into the SRAM's inputs
       (section SRAM input hold)
   * - top hold, fast
     - +0.036 ns
     - ``u_peak_return/far_data[143]`` to
       ``u_sorter/g_stream[3].u_fifo/storage[1][40]``, inside the top
   * - flat hold, fast
     - +0.014 ns
     - ``u_pix_in/pix_tready`` to the ``pix_tready`` port. The port's
       budget counts from the mean clock arrival, which flat timing takes
       over every register of the block, partitions included, and which
       lies later than the top's own.
   * - flat hold into a partition, fast
     - +0.280 ns
     - ``u_peak_return/part_pk_credit[2]`` to
       ``u_part2/u_peak_out/pk_credit_q``
   * - flat hold out of a partition, fast
     - +0.241 ns
     - ``u_part2/u_peak_out/pk_data[22]`` to
       ``u_peak_return/far_data[108]``
   * - flat setup into / out of a partition, slow
     - +3.098 / +4.481 ns
     - ``u_broadcast/grp_data[270]`` to ``u_part3/u_grp_fifo/grp_data_q[57]``,
       and ``u_part3/u_grp_fifo/grp_credit`` to ``u_broadcast/credit_far[3]``

Hold across the partition edge is therefore not the thin figure: it
keeps 0.24 ns at fast in both directions with the end-of-life derates
applied (section Partition ports). The flat figure of
+0.014 ns is a port budget measured from a later reference than the
top's. The partition's setup margin is the SRAM's access time, which the
structure cannot shorten. On the layout of the clean-checkout build (commit 604c9a7, run record
"Clean-checkout sign-off: third build") the same figures read:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Figure
     - 64a94c8
     - 604c9a7
     - Worst path
   * - partition setup, slow
     - +0.044 ns
     - +0.049 ns
     - the ``pk_credit`` input port to ``u_peak_out/pk_credit_q``, a port
       budget
   * - partition hold, fast
     - +0.060 ns
     - +0.053 ns
     - ``g_bank[1].u_acc_bank/weight_2[0]`` into the SRAM's inputs
   * - top setup / hold
     - +0.240 / +0.036 ns
     - +0.237 / +0.073 ns
     - setup: the ``band_tready`` input port to ``u_band_out``; hold:
       ``u_peak_return/pk_data[138]`` to
       ``u_sorter/g_stream[3].u_fifo/storage[1][9]``
   * - flat hold, fast
     - +0.014 ns
     - +0.078 ns
     - the ``pix_tready`` port before the post-route repair gave the
       top's ``clk`` output ports 0.2 ns of hold: the flat mean clock
       arrival at fast (1.507 ns) lies 0.151 ns later than the top's own
       (1.356 ns), and the port held +0.109 ns in the top, -0.003 ns flat
   * - flat hold into / out of a partition, fast
     - +0.280 / +0.241 ns
     - +0.302 / +0.229 ns
     - ``u_peak_return/part_pk_credit[2]`` to
       ``u_part2/u_peak_out/pk_credit_q``; ``u_part2/u_peak_out/pk_data[12]``
       to ``u_peak_return/far_data[98]``
   * - flat setup, slow
     - +0.060 ns
     - +0.071 ns
     -
   * - flat skew, slow
     - 0.678 ns
     - 0.676 ns
     - earliest ``u_sobel/fetch_pixel[1]``, latest ``u_sorter/rank[0]``

No target was eased and no margin given away elsewhere: the port delay
cells sit on the paths from the output registers to the ports alone, and
the top's worst setup path (+0.237 ns) starts at an input port, not at one
of them.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

The bridge's crossings and the asynchronous reset inputs are bounded by
``set_max_delay 8.5 -ignore_clock_latency`` with ``set_false_path -hold``.
The holding registers are stable for at least two periods of the receiving
clock while the request or acknowledge passes its synchronizer, so one
``clk`` period bounds the skew between data and control. The exceptions end
at synchronizer first stages and at the registers that take the holding
registers' contents.

Flow
----

Each level is built with the OpenROAD flow scripts, driven by the
project's make targets, with the project's hooks under ``flow/`` (macro
placement, pins, grid, scan replacement and stitching, the clock-tree
step, global routing and post-route repair) and one SDC per mode under
``constraints/``. Synthesis is hierarchical, with yosys, the slang front
end and ABC's area script, at the slow corner. Each stage saves its
database and reruns only when the content of what it reads changes:
synthesis, floorplan, global placement, placement with scan stitching,
clock tree, global route, route, post-route repair, final. The partition
is built first. Its abstract (LEF and one Liberty view per corner, each
written in a session with that corner alone) comes from the routed
partition, extracted and scaled as sign-off's RC corners, and the top is
built on it.

Repair keeps margins under the slew and capacitance limits: 20% up to the
clock tree, and 45% (slew) and 35% (capacitance) after global routing,
since the routed wires of weak drivers came out up to 37% over global
routing's estimate. The post-route repair stage (``make LEVEL-eco``)
extracts the routed level at both RC corners and, only where a sign-off
mode misses a slew, capacitance, setup or hold limit, repairs on those
parasitics
and routes the changed nets again; a clean route passes unchanged. After
that route, the antenna repair of the route stage runs again in sessions
of its own (``flow/route_antennas.tcl``, up to three rounds) before the
rows are filled (``flow/eco_fill.tcl``), since a rerouted net can break an
antenna rule: in the clean-checkout build of commit 9925215 the top's
reroute left ``u_peak_return/far_data[5]`` at a Metal3 ratio of 369.79. At the
top, an output port of ``clk`` with less than 0.2 ns of hold in the
functional mode also counts as a miss, and the stage puts a delay cell
between the port's driver and the port (``flow/eco_ports.tcl``): the
ports' budgets count from the mean clock arrival, which the top measures
over its own registers and flat timing over every register of the block,
0.151 ns later at the fast corner (section Thinnest margins). The
trials behind both are in the run record "Post-route repair".

Antennas across the partition edge are counted at both levels. The
partition's abstract gives each pin the gate area behind it and the
diffusion area on it (``flow/abstract_antenna.py``), so the top's antenna
repair and sign-off's antenna check see the partition's gates. Before its
global route the top places a diode beside each partition input pin and
beside each gate that a partition output drives
(``flow/ebsd_hough/partition_antennas.tcl``). The partition's input pins
are on Metal4, though, and a top diode joins the partition's wire only on
Metal4, so a deck that credits a diode only from the layer that joins it
does not count that diode against a Metal4 ratio. The partition therefore
places a diode of its own beside each gate that an input drives, before
its own global route (``flow/hough_part/input_antennas.tcl``, 112 diodes),
and again after that route's repairs and in the post-route repair beside
each gate of an input pin's net with no diode of the net within 20 um
(``flow/hough_part/post_global_route.tcl``, ``flow/eco.tcl``), since the
hold repair puts delay cells behind the pins. The router joins a diode
beside its gate on the lower layers; where the legalizer has to put it
far away, in the full rows near the pins, it may join through Metal4
(run record "Clean-checkout sign-off: thirteenth build"). Sign-off's antenna check
credits a diode joined on any layer and cannot see through the abstract's
wire, so ``make antenna-strict`` runs a stricter copy of the kit's deck on
the merged top GDS, with a ratio of up to 220 allowed (the deck's 200 and
10%).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Checks
   * - CI on every landing
     - the model check, ``signoff run --only
       lock,design,bench,coverage,mutants,faults`` on the top and ``--only
       lock,design,bench,coverage`` on the partition, the register port
       under a reset of one side alone (``make bridge-resets``),
       ``make lanes``, the partition through global placement with its
       constraint check in both modes, ``signoff run --early`` on the
       globally placed partition, the floorplan and scan target script
       (and its refusal of a wider keep-out), the top's synthesis with the
       partition as a black box, and ``signoff run --early`` on that
       netlist
   * - ``make place``, ``make hough_part-timing``, ``make ebsd_hough-timing``
     - both levels through placement, and placed timing at the slow corner
   * - ``make signoff``
     - every level from a clean checkout to GDS, the whole ``signoff run``
       on each, and the project's scripts
   * - ``make lanes``
     - the partition at ``LANES`` = 2 and 3 on the all-pixels pattern

The project's own scripts cover what the sign-off command does not
measure: the floorplan and scan target script (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers) in CI; and, in
``make signoff``, a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset,
flat timing across the hierarchy (insertion, skew and hold across the
partition edge), utilization and the hold-buffer share on the routed
partition, the channels between partitions and the clock trunk layers.
Each has a target that shows it failing on a bad input.

First synthesis and placement
-----------------------------

Both levels were synthesized and placed at commit 72109ef. The RTL is that
of commit 96a3609. Synthesis is hierarchical with ABC's area script at the
slow corner, and the top reads the partition as its abstract.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top (own logic)
   * - cells after synthesis
     - 38,018
     - 21,826
   * - of which buffers
     - about 2,200
     - about 1,830
   * - specification's estimate
     - 17,000
     - 9,000
   * - locked limit (twice the estimate)
     - 34,000
     - 18,000
   * - cell area after synthesis
     - 546,000 um2
     - about 353,000 um2
   * - SRAM area
     - 602,601 um2
     -
   * - flip-flops
     - 4,395
     -
   * - placed utilization
     - 49.6% (aim 52% routed)
     -
   * - placed WNS, TNS at slow
     - +0.12 ns, 0
     - +0.79 ns, 0
   * - worst path
     - SRAM read into ``read_data``
     - sorter insert
   * - hold before the clock tree
     - -0.33 ns (SRAM inputs)
     - -0.23 ns

The largest partition modules are ``conv_engine`` (14,057 cells,
165,000 um2), ``nms`` (4,391 cells, 109,000 um2), ``bank_arbiter``
(2,454 cells) and each ``vote_lane`` (about 2,400 cells). At the top the
sorter with its four 8-entry peak FIFOs takes 6,158 cells.

Placed timing is taken at slow_1p08V_125C with ideal clocks, placement
parasitics, the scan flip-flops, the clock gates, the derates and the
uncertainty. The partition's worst path is the SRAM read into the read
register, as budgeted under SRAM read path. Its worst logic path runs from
the ``conv_engine`` taps to the product, about 21 stages, with +0.37 ns.
The hold violations are at the SRAM inputs in the partition and are
repaired after the clock tree.

The following figures were still open at first placement. The later
sections and the run records give each of them:

* cell counts: both syntheses are more than twice the specification's
  estimates and 12% (partition) and 21% (top) above the locked limits,
  inside the 1.5 times that the sign-off size check allows. The routed
  counts and their causes are in section Cell count by unit.
* routed utilization of the partition, against the aim of 52%.
* the clock tree, insertion and skew, hold repair and the hold-buffer
  share.
* routing, the partition's abstract per corner from the routed partition,
  and flat timing across the hierarchy.
* power at the workload's activity, and the grid's IR drop.
* the die outline, which is fixed at RTL freeze.

RTL freeze and outline
----------------------

The RTL is frozen at commit ae9406a, the RTL of both levels' first whole
sign-off runs. Its last change packed the partition's row line buffer
(``nms``) into a packed array, because sign-off's rtl check could not
match the flops of the memory that Yosys had made of it. From freeze on an
RTL change needs a reason from a report, a review or a failing test,
written in its commit, and coverage runs in CI.

The outline is fixed with it, from the routed partition at commit a42778d:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - partition die
     - 1,600 x 1,600 um
   * - partition core
     - (5.28, 7.56) to (1,594.56, 1,591.38) um, 1,589.28 x 1,583.82 um
   * - partition utilization, routed
     - (729,516 + 602,601) / 2,517,133 = 52.9% (standard cells without
       fill, decap and tap cells, plus the four banks)
   * - top bounding box
     - 4,928.64 x 3,452.5 um
   * - notch
     - 1,970.88 x 1,553.58 um, from (2,957.76, 1,898.92) to
       (4,928.64, 3,452.5) um
   * - top area
     - 13.95 mm2
   * - channels between partitions
     - 39.68 um

The routed partition lands 0.9 points above the 52% aim, inside the
utilization check's band, so the partition keeps the 1.60 mm square that
the plan derived above. The top's outline follows from it unchanged.

Cell count by unit
------------------

The specification estimates 17,000 cells for the partition, 9,000 for the
top's own logic and about 77,000 placed cells for the block. The routed
block holds about three times as many. The figures in this section are
read from the final databases of the clean-checkout build (layout of
commit 604c9a7, run record "Clean-checkout sign-off: third build") by
``make unit-cells`` (``scripts/unit_cells.py``), which groups cells by the
RTL instance in their hierarchical name. Placed cells are all standard
cells except fill and decap cells (the kit has no tap cells). SRAMs and
partitions are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 20 24

   * - Level
     - Placed cells
     - Estimate
     - Cell area
     - SRAMs
   * - partition
     - 49,528
     - 17,000
     - 730,496 um2
     - 4, 602,601 um2
   * - top, own logic
     - 29,923
     - 9,000
     - 509,157 um2
     - 1, 57,521 um2
   * - block, 4 partitions and the top
     - 228,035
     - about 77,000
     - 3,431,139 um2
     - 17

Registers are flip-flops and clock-gate latches. Flow buffers are the
buffers that placement, clock-tree and timing repair inserted inside a
unit. Cells without a unit name are listed by what put them there.

.. list-table:: Partition ``hough_part``
   :header-rows: 1
   :widths: 34 12 14 13 13 14

   * - Unit
     - Cells
     - Area (um2)
     - Registers
     - Tie cells
     - Flow buffers
   * - ``u_conv_engine``
     - 15,309
     - 184,924
     - 780
     - 745
     - 1,300
   * - ``g_lane[0..3].u_vote_lane`` (4)
     - 10,006
     - 120,839
     - 456
     - 456
     - 446
   * - ``u_nms``
     - 8,223
     - 147,629
     - 1,480
     - 1,477
     - 914
   * - ``g_bank[0..3].u_acc_bank`` (4)
     - 5,132
     - 78,153
     - 568
     - 1,452
     - 984
   * - ``u_bank_arbiter``
     - 2,555
     - 31,257
     - 170
     - 162
     - 217
   * - ``u_grp_fifo``
     - 1,814
     - 40,971
     - 406
     - 392
     - 235
   * - ``u_peak_out``
     - 1,485
     - 25,656
     - 235
     - 219
     - 222
   * - ``u_theta_seq`` with ``trig_table``
     - 1,147
     - 13,987
     - 75
     - 57
     - 64
   * - ``u_pass_gather``
     - 665
     - 11,275
     - 98
     - 96
     - 111
   * - ``u_part_config``
     - 544
     - 9,830
     - 96
     - 0
     - 101
   * - ``u_acc_clear``
     - 156
     - 2,792
     - 24
     - 0
     - 15
   * - reset synchronizer and clock gates
     - 12
     - 271
     - 4
     - 1
     - 3
   * - clock tree
     - 1,466
     - 53,494
     -
     -
     -
   * - hold, repair and port buffers outside units
     - 911
     - 8,502
     -
     -
     -
   * - ``hough_part``'s own logic, tie cells and antenna diodes
     - 103
     - 917
     - 5
     - 2
     -
   * - total
     - 49,528
     - 730,496
     - 4,397
     - 5,059
     -

.. list-table:: Top ``ebsd_hough``, own logic
   :header-rows: 1
   :widths: 34 12 14 13 13 14

   * - Unit
     - Cells
     - Area (um2)
     - Registers
     - Tie cells
     - Flow buffers
   * - ``u_sorter``
     - 16,891
     - 258,839
     - 2,118
     - 2,025
     - 2,347
   * - of which ``g_stream[0..3].u_fifo`` (4)
     - 9,537
     - 159,604
     - 1,448
     - 1,408
     - 1,232
   * - ``u_regs``
     - 1,921
     - 36,932
     - 355
     - 0
     - 323
   * - ``u_pixel_fifo``
     - 1,348
     - 22,840
     - 202
     - 192
     - 182
   * - ``u_compactor``
     - 1,219
     - 18,639
     - 151
     - 147
     - 169
   * - ``u_sobel``
     - 1,182
     - 20,229
     - 181
     - 176
     - 92
   * - ``u_band_out``
     - 1,016
     - 15,633
     - 132
     - 130
     - 160
   * - ``u_peak_return``
     - 874
     - 27,688
     - 368
     - 344
     - 162
   * - ``u_broadcast``
     - 858
     - 21,288
     - 250
     - 216
     - 87
   * - ``u_mask_threshold``
     - 844
     - 11,217
     - 66
     - 42
     - 59
   * - ``u_reg_bridge``
     - 559
     - 10,836
     - 108
     - 99
     - 107
   * - ``u_pix_in``
     - 304
     - 5,623
     - 51
     - 16
     - 32
   * - ``u_line_buffer``, without its SRAM
     - 210
     - 2,814
     - 16
     - 142
     - 52
   * - reset synchronizers and the sorter's clock gate
     - 19
     - 474
     - 5
     - 2
     - 4
   * - clock tree
     - 992
     - 41,898
     -
     -
     -
   * - hold, repair and port buffers outside units
     - 949
     - 9,822
     -
     -
     -
   * - ``ebsd_hough``'s own logic (38 port delay cells of the post-route repair), tie cells and antenna diodes
     - 737
     - 4,387
     - 0
     - 8
     -
   * - total
     - 29,923
     - 509,157
     - 4,003
     - 3,539
     -

The split of the sorter comes from the same script with ``--depth 2``.

Some costs apply to every unit. Every register is a scan flip-flop
(sg13g2_sdfrbpq). The kit has no flip-flop without a reset or with an
enable, so a register without reset has its reset pin tied high, and a
register with an enable takes a multiplexer per bit. The floorplan step
gives every tied pin a tie cell of its own, which makes 5,059 tie cells in
the partition (10.2% of its placed cells) and 3,539 at the top (11.8%).
Placement, the clock tree and timing repair add the buffers in the last
column and the rows outside units.

The units that hold most of the cells need them for the following
reasons:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Reason
   * - ``conv_engine``
     - The nine coefficient products are formed every cycle, each in two
       parts from the low 9 and the high 7 or 8 bits of a pre-added tap
       sum, and the parts are recombined in the next stage so that both
       stages fit the 8.5 ns cycle. That takes 18 signed multipliers of 8
       by 9 or 10 bits, four 17-bit pre-adders, six three-operand 20-bit
       sums, three 28-bit column sums and a five-operand 30-bit output
       sum, behind four 32-bit bank multiplexers. The 780 registers hold
       the saved word, the tap sums, the partial sums, the column sums
       and nine 28-bit delay registers along theta. The engine alone is
       90% of the partition's estimate.
   * - ``vote_lane`` (4)
     - Each lane forms u * C + v * S for its pixel at a new column every
       cycle. C and S are 16-bit table values, and each product is formed
       as two partial products of 8 by 8 or 9 bits split at the table's
       low byte, which are added to 25 bits in the next stage (section
       Voting pipeline). That is four multipliers and a four-operand
       adder per lane, with 114 registers. Four lanes are set by the
       cycle budget, because two take about 107,500 cycles on the
       all-pixels pattern.
   * - ``nms``
     - The row store holds the 47 values of one filtered row at 28 bits
       with a survivor flag each, 1,363 bits that all shift by one place
       for every cell that arrives. Each bit is a scan flip-flop with a
       hold multiplexer and a tie cell, so the store takes about three
       cells per bit. Four 28-bit comparators decide the flags, and a
       fifth compares each value with the floor.
   * - ``acc_bank`` (4)
     - Each bank holds the 32-bit read register at the macro's pins, the
       two last written words for forwarding, the vote pipeline, two
       9-bit word compares, a three-way 32-bit forwarding multiplexer and
       a 16-bit saturating adder. Its tie cells outnumber its registers
       (1,452 against 568 in four banks) because each unused BIST and
       test input of the macro has a tie cell of its own.
   * - ``sorter``
     - The four peak FIFOs hold one 44-bit entry per credit, eight each,
       so that they cannot overflow over the credit round trip (Design
       review, row 7). In scan flip-flops with hold multiplexers and tie
       cells, read through an eight-way multiplexer each, they take 9,537
       cells. The insertion list holds twelve 43-bit entries and ranks a
       candidate against all twelve in one cycle, which takes twelve
       43-bit comparators and a multiplexer in front of every entry bit.
       The sorter alone is nearly twice the top's estimate.

No logic is added to reach a size and no function is removed. A later
area recovery would come from these places:

* the tie cells of both levels (23,775 in the block), if one tie cell
  served several nearby pins.
* storage in flip-flops with hold multiplexers: the row store of ``nms``,
  the sorter's peak FIFOs, ``grp_fifo``, ``peak_out`` and the top's
  ``u_pixel_fifo``.
* the arithmetic of ``conv_engine`` and the vote lanes, which holds the
  largest share of the partition's logic.
* the clock tree and the buffers that the flow inserts, which the tables
  list in their last column and in the rows outside units.

Release 1.1
~~~~~~~~~~~

The same script on the twelfth clean-checkout build (commit 0d4ad7b, run
record "Clean-checkout sign-off: twelfth build"), the first of the release
1.1 design to pass sign-off with its final RTL, against the release
1.0.1 build (ninth clean-checkout build, commit 6549f3b; its unit figures
differ from the table above, of the third build, by a few cells a unit).
The columns after the second are the twelfth build's. The block comes to
27,817 + 4 x 40,927 = 191,525 placed cells and 3,181,868 um2 of standard
cells, against 29,978 + 4 x 49,641 = 228,542 and 3,434,040 um2 in
release 1.0.1, with 7,731 tie cells instead of 23,775. The tenth build,
whose ``peak_out`` source Icarus could not compile, had 41,049 and 28,133
placed cells (run record "Clean-checkout sign-off: tenth build"). The
flow fix that followed the twelfth build (run record "Clean-checkout
sign-off: twelfth build", section Flat skew) moves registers between
clock nets and adds no cell of its own.

.. list-table:: Partition ``hough_part``, release 1.0.1 and the twelfth build
   :header-rows: 1
   :widths: 34 11 11 13 11 10 10

   * - Unit
     - 1.0.1 cells
     - twelfth build cells
     - twelfth build area (um2)
     - Registers
     - Tie cells
     - Flow buffers
   * - ``u_conv_engine``
     - 15,309
     - 13,552
     - 171,620
     - 785
     - 247
     - 1,236
   * - ``g_lane[0..3].u_vote_lane`` (4)
     - 10,006
     - 9,761
     - 118,489
     - 456
     - 185
     - 433
   * - ``u_nms``
     - 8,223
     - 3,528
     - 113,003
     - 1,481
     - 444
     - 619
   * - ``g_bank[0..3].u_acc_bank`` (4)
     - 5,132
     - 4,048
     - 70,402
     - 568
     - 355
     - 997
   * - ``u_bank_arbiter``
     - 2,555
     - 2,359
     - 29,832
     - 170
     - 63
     - 224
   * - ``u_grp_fifo``
     - 1,814
     - 1,498
     - 38,110
     - 410
     - 113
     - 491
   * - ``u_peak_out``
     - 1,485
     - 1,065
     - 23,723
     - 239
     - 72
     - 271
   * - ``u_theta_seq`` with ``trig_table``
     - 1,147
     - 1,109
     - 13,822
     - 75
     - 28
     - 76
   * - ``u_pass_gather``
     - 665
     - 595
     - 10,638
     - 98
     - 35
     - 102
   * - ``u_part_config``
     - 544
     - 534
     - 9,656
     - 96
     - 0
     - 91
   * - ``u_acc_clear``
     - 156
     - 161
     - 2,865
     - 24
     - 0
     - 20
   * - reset synchronizer and clock gates
     - 12
     - 12
     - 261
     - 4
     - 1
     - 3
   * - clock tree
     - 1,466
     - 1,577
     - 59,846
     - 
     - 
     - 
   * - hold, repair and port buffers outside units
     - 911
     - 906
     - 8,448
     - 
     - 
     - 
   * - ``hough_part``'s own logic, tie cells and antenna diodes
     - 216
     - 222
     - 1,558
     - 5
     - 0
     - 
   * - total
     - 49,641
     - 40,927
     - 672,275
     - 4,411
     - 1,543
     - 

.. list-table:: Top ``ebsd_hough``, own logic, release 1.0.1 and the twelfth build
   :header-rows: 1
   :widths: 34 11 11 13 11 10 10

   * - Unit
     - 1.0.1 cells
     - twelfth build cells
     - twelfth build area (um2)
     - Registers
     - Tie cells
     - Flow buffers
   * - ``u_sorter``
     - 17,025
     - 15,840
     - 251,665
     - 2,118
     - 944
     - 2,377
   * - ``u_regs``
     - 1,873
     - 1,853
     - 35,800
     - 355
     - 0
     - 255
   * - ``u_pixel_fifo``
     - 1,337
     - 1,201
     - 21,274
     - 202
     - 87
     - 140
   * - ``u_compactor``
     - 1,211
     - 1,133
     - 17,640
     - 151
     - 68
     - 162
   * - ``u_sobel``
     - 1,183
     - 1,080
     - 19,472
     - 181
     - 76
     - 90
   * - ``u_band_out``
     - 991
     - 896
     - 14,339
     - 132
     - 63
     - 107
   * - ``u_peak_return``
     - 906
     - 636
     - 25,877
     - 368
     - 136
     - 132
   * - ``u_broadcast``
     - 841
     - 759
     - 20,760
     - 250
     - 74
     - 130
   * - ``u_mask_threshold``
     - 844
     - 827
     - 11,068
     - 66
     - 19
     - 65
   * - ``u_reg_bridge``
     - 547
     - 497
     - 10,279
     - 108
     - 47
     - 97
   * - ``u_pix_in``
     - 310
     - 291
     - 5,499
     - 51
     - 7
     - 28
   * - ``u_line_buffer``, without its SRAM
     - 207
     - 104
     - 2,077
     - 16
     - 29
     - 59
   * - reset synchronizers and the sorter's clock gate
     - 18
     - 16
     - 403
     - 5
     - 1
     - 2
   * - clock tree
     - 994
     - 1,023
     - 42,615
     - 
     - 
     - 
   * - hold, repair and port buffers outside units
     - 943
     - 957
     - 10,037
     - 
     - 
     - 
   * - ``ebsd_hough``'s own logic, tie cells and antenna diodes
     - 748
     - 704
     - 3,963
     - 0
     - 8
     - 
   * - total
     - 29,978
     - 27,817
     - 492,767
     - 4,003
     - 1,559
     -

Every register is still a scan flip-flop with a reset pin. The tie
cells serve groups of up to 7 pins within 20 um of the group's first pin (section Area recovery,
Tie cells). ``u_nms`` loses 4,695 cells, since its row store holds its
value behind a clock gate instead of a multiplexer per bit and its tie
cells are shared; the
partition's other gated units lose less, and its clock tree grows by
111 buffers, most of them behind the 14 gates. The top's FIFOs keep their multiplexers in
release 1.1 (section Storage behind clock gates), so the top's units
fall mostly by their tie cells.

Area recovery
-------------

Release 1.1 recovers area where the unit table above shows it is spent,
without removing a function, relaxing a target or changing the bench, the
model, ``LANES`` or the SRAMs. The starting point is the release 1.0
layout (commit de7e111, run record "Clean-checkout sign-off: sixth
build"). On it ``make unit-cells`` counts 49,639 placed cells
(731,112 um2) in the partition, 29,769 (506,043 um2) in the top's own
logic and 228,325 in the block, of which 23,775 are tie cells. These
figures differ slightly from the third build's above.

Each saving below comes from one of two sources, named where it is used:

* trial synthesis: the unit alone, and a copy of it with the change, run
  through the flow's synthesis steps (slang, ``synth``, ``dfflibmap``, ABC
  area script at 8.5 ns, slow corner). Cells and area are those after
  synthesis, without scan replacement, tie cells or placement buffers.
* routed database: scripts run on the release 1.0 databases, or
  ``repair_design`` run on a copy of the partition's placed database.

Figures carried from synthesis to placed cells are estimates. Changes 1
to 4 and 6 move no flip-flop into or out of a scan chain, so the chains
keep their lengths (section Scan). Change 5 adds and removes registers,
which its trial counts.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 16 26

   * - #
     - Change
     - Units
     - Kind
     - Review (a change of architecture is reviewed independently)
   * - 1
     - tie cells shared by nearby pins
     - both levels
     - flow
     - independent, with the others
   * - 2
     - row store behind a clock gate
     - ``nms``
     - RTL
     - independent
   * - 3
     - FIFO entries behind clock gates
     - sorter FIFOs, ``u_pixel_fifo``, ``grp_fifo``, ``peak_out``
     - RTL
     - independent
   * - 4
     - filter pipeline registers behind clock gates
     - ``conv_engine``
     - RTL
     - independent
   * - 5
     - filter products over three cycles per column pair
     - ``conv_engine``
     - RTL
     - independent, after a trial of its own
   * - 6
     - repair margins and fanout
     - both levels
     - flow
     - independent, with the others

Tie cells
^^^^^^^^^

The floorplan step splits every tied net into one tie cell per pin. On
the release 1.0 layout every tie cell of the partition drives exactly one
pin, and at the top all but 11 do. The pins they drive:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Tied pin
     - Partition
     - Top
   * - ``RESET_B`` of a flip-flop without reset
     - 4,153
     - 3,396
   * - SRAM test, bypass and unused port inputs
     - 896
     - 127
   * - other
     - 10
     - 27

On the routed layout no tie cell drives a scan pin. Until the chains are
stitched, though, every ``scan_out`` port is tied low, and the stitching
removes each tie cell on a ``scan_out`` net. The kit has no flip-flop
without a reset, so the reset pins stay tied, but one tie cell can serve
several of them. Sign-off holds every net of the kit, tie nets included,
to a fanout of 8. The antenna repair of the route stage can put a diode
on a tie net, and the diode's pin is one more load, so a tie cell serves
at most 7 pins.

The floorplan keeps its split, so that no placement step sees a tie net
with more than one load. After global placement, and before the chains
are stitched, the pins of one value are merged into groups of at most 7
whose Manhattan distance from the group's first pin is at most 20 um. The
tie cell nearest the group's centre is kept, the group's pins are joined
to it and the other tie cells are removed. A tie net that reaches a port
is never merged. A greedy grouping of the routed pins gives the counts
below (routed database):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Grouping (distance, fanout)
     - Partition
     - Top
     - Block
   * - one per pin (release 1.0)
     - 5,059
     - 3,539
     - 23,775
   * - 10 um, 8
     - 3,570
     - 3,019
     - 17,299
   * - 20 um, 8
     - 1,702
     - 1,550
     - 8,358
   * - 20 um, 7
     - 1,714
     - 1,551
     - 8,407
   * - 40 um, 8
     - 776
     - 664
     - 3,768

The plan takes 20 um and 7 pins. Two pins of one group then lie at most
40 um apart, about eleven cell rows (40 / 3.78 = 10.6), away from the
channels' crossings. It saves 5,059 - 1,714 = 3,345 cells (about
24,300 um2 at 7.2576 um2 a tie cell) per partition and 3,539 - 1,551 =
1,988 cells (about 14,400 um2) at the top, 4 * 3,345 + 1,988 = 15,368 in
the block. Stopping groups at 7 pins instead of 8 costs 49 tie cells in
the block. Tie nets are constant, so timing, scan, clock gating, power and
the cycle counts are unchanged. The release 1.0 pins lie a
median of 7.3 um (partition) and 6.9 um (top) from their tie cells, so
routing grows by a few thousand short Metal1 and Metal2 nets' worth of
wire. The CI floorplan script will count the tie cells and fail on a tie
net with more than 7 loads or on a merged tie net that reaches a port.

Storage behind clock gates
^^^^^^^^^^^^^^^^^^^^^^^^^^

A register with an enable takes a hold multiplexer per bit, which ABC
builds from two or three gates, and its enable net fans out to every bit.
Where a group of registers is written with one enable, the group moves
behind a ``clock_gate`` whose enable is that condition, and the
registers load on every edge of the gated clock. The write is then exactly
the one of release 1.0, so the outputs do not change in any cycle. Every
new gate takes the same test enable as the existing ones (``scan_en`` or
``test_mode``), so scan shift clocks every flip-flop behind it. Trial
synthesis:

.. list-table::
   :header-rows: 1
   :widths: 28 22 10 20 20

   * - Unit and group
     - Enable
     - Gates
     - Cells
     - Area (um2)
   * - ``nms``, row store, left cell
     - ``cell_valid``
     - 1
     - 6,157 to 2,514
     - 110,588 to 81,441
   * - ``stream_fifo`` 44 x 8, each of the four sorter FIFOs
     - push to entry k
     - 8
     - 1,874 to 1,059
     - 32,270 to 24,818
   * - ``stream_fifo`` 24 x 8, ``u_pixel_fifo``
     - push to entry k
     - 8
     - 1,053 to 613
     - 17,612 to 14,101
   * - ``grp_fifo``, four entries
     - push to entry k
     - 4
     - 1,341 to 959
     - 30,964 to 25,081
   * - ``peak_out``, four entries
     - push to entry k
     - 4
     - 1,120 to 831
     - 19,911 to 16,562
   * - ``conv_engine``, saved word, taps, products, column sums and delay
       line, output
     - each group's load condition, listed below
     - 5
     - 14,277 to 12,205
     - 166,529 to 149,058

The groups of ``conv_engine`` take exactly the load conditions of
release 1.0. These are the valid bits of the stage before, not the
loaded stage's own valid bit, which rises on the same edge as the load:

* saved word: ``valid_2`` and not ``phase_2``.
* taps: ``valid_2`` and ``phase_2``, or ``odd_pending``. ``taps_row`` and
  the odd column's sums (``odd_centre``, ``odd_near``, ``odd_far``) load on
  the first term alone, so behind this gate they keep that term as an
  enable.
* products: ``taps_valid``.
* column sums and delay line: ``product_valid``.
* output: ``column_fresh``.

The partition saves 6,386 synthesized cells (55,850 um2) with 14 new
gates, and the top 3,700 (33,317 um2) with 40. The placed saving is
larger, because the enable nets of these registers go too. Before
placement the partition has 2,728 loads on ``u_nms/cell_valid``, 565 on
``u_conv_engine/product_valid`` and 225 on ``u_conv_engine/taps_valid``,
which need at least 389, 80 and 31 buffers under the fanout limit of 8
(routed database, 2_floorplan stage). The estimates below count those
500 buffers as saved, in the column of the gates.

Timing. The enable now ends at the gate's latch, whose clock arrives
earlier than the registers' by the delay of the gated branch. Every
enable above leaves a flip-flop or passes a few gates after registered
valid bits and pointers (``cell_valid``, ``taps_valid``,
``product_valid``, ``column_fresh``, and each FIFO's push decoded with its
write pointer), so no enable path comes near the SRAM read or the
filter's product path. The pixel FIFO's push is the longest of them, a
three-input OR in ``mask_threshold`` in front of the decode. The
data paths lose their multiplexer, which helps setup. The row store of
``nms`` becomes a plain shift register, and the column sums and delay
line of ``conv_engine`` a plain pipeline. Counted from the RTL, 1,388 bits
of ``nms`` (the store, the left cell and the store's input) and 297 of
``conv_engine`` (the nine 28-bit delay registers and the column, row and
pair tags) then load straight from another flip-flop's output. Hold on
those paths is checked at the fast corner with the end-of-life derates,
and delay cells are added where needed. The number is not known before a
placement. At worst every one of the 1,685 paths takes one
sg13g2_dlygate4sd3_1 (16.3 um2), 27,466 um2 in all. The partition's hold
cells were 3.09% of its standard-cell area in release 1.0 (about
22,600 um2 of 731,112 um2), so they would then reach about
(22,600 + 27,466) / (647,000 + 27,466) = 7.4%, inside the 10% cap, and
changes 2 and 4 would save 4,032 + 2,183 - 1,685 = 4,530 placed cells
instead of 6,215 (estimate). The hold-share script reports the figure on
the routed partition.

Clock gating. The partition has 2 gates today and the top 1. After the
change the partition has 16 and the top 41. No gate is placed behind
another. Every new gate takes the level's free clock (``clk``) at its
clock input, as the existing gates do, and a unit that runs behind
``u_sweep_gate`` or ``u_sorter_gate`` receives ``clk`` on a second input
for its new gates. Each new enable is a term of the enable of the gate
that its unit runs behind:

* ``cell_valid`` of ``nms_busy``, for ``nms``.
* ``valid_2``, ``odd_pending``, ``taps_valid``, ``product_valid`` and
  ``column_fresh`` of ``conv_busy``, for ``conv_engine``.
* a sorter FIFO's push (``pk_valid`` or ``pk_done`` of its stream) of the
  sorter's clock enable.

A gate on ``clk`` therefore passes exactly the edges that the two gates
in series would, with one gate's delay in the branch instead of two.

A second gate in series would add its clock-to-output delay to its
branch, 0.222 ns in the slow Liberty at 0.0234 pF and the fastest input
slew, 0.251 ns with the late clock derate. That is more than the
partition's 0.15 ns of tree spread (section Skew) and more than the
0.090 ns that flat skew left under 0.7 ns on the release 1.0 layout
(0.610 ns at sign-off's RC corners, run record "Clean-checkout sign-off:
sixth build"). The latest register in flat timing was already behind
``u_sorter_gate`` on the layout of 604c9a7 (``u_sorter/rank[0]``, 0.676 ns).

The tree builder balances gated against free branches only coarsely, and
the new gates' branches differ in depth. A pixel FIFO gate drives 24
flip-flops through three leaf buffers, while a ``grp_fifo`` gate's 73
flip-flops need ten leaf buffers and so a second level under the gate's
fanout of 8, and the ``nms`` gate's 1,392 flip-flops need three (174, 22
and 3 buffers). Before the RTL freezes, each level is therefore taken through its clock
tree with the new gates and measured with ``make flat-timing``. Skew must
stay within 0.7 ns at both corners and insertion within 5.1 ns, and the
partition's spread between gated and free branches within 0.15 ns. If the
top misses, the sorter FIFO gates (32 of the 40 at the top) are withdrawn
first.

The RTL keeps these rules for every new gate:

* the gate is an instance of ``clock_gate``, so that timing and the
  crossing check trace the gated clock as ``clk`` through the kit's
  clock-gate cell. No other logic lies between a clock and a register.
* only registers without a reset move behind a new gate. Valid bits,
  pointers and every other register with a reset stay on the clock they
  have. In a run that starts with the reset low, a register with an
  asynchronous reset gets its reset only at a clock edge, and a closed gate
  would keep its start value (``taps_valid`` behind the taps gate, whose
  enable includes it, could then stay at 1 and feed the sweep false
  cells).
* the enable is the load condition itself, without the reset term of the
  existing gates, which is not needed when nothing behind the gate has a
  reset.

The bench's clock-gate checker is bound to every gate cell, but only in
the wrap run of the second bench of the top's sign-off configuration,
and the partition bench binds none. It fails only when a gated clock rises
while its latched enable is low, which happens only when the gate's test
enable is high in functional mode. An entry gate that lacked its write-pointer decode, and
wrote every entry on every push, would pass it. The enables are covered by
the result comparisons of the bench instead. These are backpressure with
both seeds (held results back up into the partitions while the next
pattern votes), conflict (sweeps stopped by a held result and resumed at
a random cycle, with a reset of both domains between its cases),
reset_core (a core reset in mid-traffic with a result held, and a
register access in the first cycle after it), allvote, workload and
``make lanes``, with the mutants that fall in the enables.

Scan. With ``test_mode`` at 1 every gate is open, so capture loads every
register as the free clock does. Faults on the enable logic are then not
observed through the registers it controlled, as for the existing gates.

Power. Storage that holds its value no longer sees a clock edge, and the
hold multiplexers and their enable trees stop switching. The sorter FIFOs
are written at most once per peak, so their clock power falls most. The
workload's power is measured again once the change is placed.

Cycle counts. None change, because every register loads in exactly the
cycles it loads today.

Clock tree trial. The trial took the RTL with all 54 new gates through
both levels on the release 1.0 outline (run record "Release 1.1 trial
build"). The partition met its targets. At the top, flat skew at the slow
corner was 1.056 ns against 0.7 ns. The tree builder hangs every clock
gate at the top on the tree that also feeds the partitions, as a sink
without insertion delay, and balances it against the registers' tree with
a chain of 14 to 17 delay buffers. The gate's own delay and its two
levels of leaf buffers are then added after the chain, so the sorter FIFO
entries arrived 0.1 to 0.6 ns and the pixel FIFO entries 0.6 ns after the
top's other registers. The sorter gate has no chain and its registers
arrived about 0.3 ns early. Withdrawing the sorter FIFO gates alone would
have left the pixel FIFO entries as the latest registers, so both FIFOs
at the top keep their hold multiplexers in release 1.1
(``GATED_PIXEL_ENTRIES`` and ``GATED_PEAK_ENTRIES`` are 0). That gives up
3,700 synthesized cells of the top's saving. The partition keeps its 14
gates. Its gated branches arrive up to 0.18 ns after its earliest bank,
the latest being ``u_peak_out``'s entries, against the 0.15 ns set above,
and sign-off measures the partition's clock skew at 0.326 ns (0.323 ns in
release 1.0.1). Tapping each entry gate at the tree level that matches
its branch's latency would let the top's gates return.
Filter schedule
^^^^^^^^^^^^^^^

``conv_engine`` forms nine products every cycle, each as a low part
(coefficient by taps 8:0) and a high part (coefficient by taps 16:9), so
it holds 18 multipliers. The products can instead share fewer
multipliers over more cycles. Trial synthesis, products only:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Schedule
     - Multipliers
     - Cycles per output
     - Cells
     - Area (um2)
   * - release 1.0
     - 18
     - 1
     - 14,277
     - 166,529
   * - low parts, then high parts
     - 9
     - 2
     - 9,650
     - 122,063
   * - one kernel column a cycle
     - 6
     - 3
     - 8,429
     - 109,149
   * - low parts, then high parts, with the gates of change 4
     - 9
     - 2
     - 8,406
     - 111,867

The sweep takes 26 column pairs of 2 cycles for each of 76 rows, 3,952
cycles, and is not overlapped with voting (section Cycle budget). At n
cycles per output it takes 76 * 52 * n cycles, and the difference adds to
every pattern. The ``LANES`` 3 row takes the larger of its two figures:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Pattern (release 1.0)
     - n = 1
     - n = 1.5
     - n = 2
     - n = 3
   * - sweep
     - 3,952
     - 5,928
     - 7,904
     - 11,856
   * - workload (39,564)
     - 39,564
     - 41,540
     - 43,516
     - 47,468
   * - allvote (57,363)
     - 57,363
     - 59,339
     - 61,315
     - 65,267
   * - strided (19,924)
     - 19,924
     - 21,900
     - 23,876
     - 27,828
   * - ``LANES`` 3 (73,719 to 74,073)
     - 74,073
     - 76,049
     - 78,025
     - 81,977
   * - ``LANES`` 2 (107,507)
     - 107,507
     - 109,483
     - 111,459
     - 115,411

The 60,000-cycle target is held on the workload, and every schedule
meets it. n = 1.5 is the schedule of 3 cycles per column pair below. At 2 cycles the all-pixels pattern passes 60,000 by 1,315
cycles. ``LANES`` 2 and 3 are above 60,000 already in release 1.0, and
the specification accepts them. What binds is the partition bench of
``make lanes``, which allows a pattern at most 51 cycles per pass plus
71 * 51 for row joins plus 4,400 for the sweep. With every masked pixel
voting that is 69,054 + 3,621 + 4,400 = 77,075 cycles at ``LANES`` 3 and
103,530 + 3,621 + 4,400 = 111,551 at ``LANES`` 2. Products over 2 cycles
miss the first bound by up to 950 cycles, and over 3 cycles miss both, so
neither can be built while the bench stays as it is.

A schedule of 3 cycles per column pair fits. The sweep already reads a
pair in two cycles, so a third cycle per pair leaves the reads as they
are. Twelve multipliers then form the 36 partial products of the pair,
and the sweep takes 5,928 cycles. That leaves 661 cycles to 60,000 on
the all-pixels pattern, 1,026 inside the ``LANES`` 3 bound and 2,068
inside the ``LANES`` 2 bound. Interpolated between the trials at 18 and 9
multipliers, it saves about 3,100 cells (estimate). It has not been
synthesized. Its operand selection is irregular, because the third cycle
mixes the two columns' parts, and it must be tried on its own before it is
planned in.

The partition bench at its own default of ``LANES`` = 4, which ``make
lanes`` does not run, measures 57,340 cycles in ``u_part0`` on both
patterns of the release 1.0 RTL, against 51,765 + 3,621 + 4,400 = 59,786.
At 3 cycles per pair that becomes 57,340 + 1,976 = 59,316, which is 470
cycles inside, the thinnest of the margins (at 2 cycles per pair it would
miss by 57,340 + 3,952 - 59,786 = 1,506). The trial decides the change,
which goes ahead only if all of the following hold:

* its synthesis, with the operand selection, the copies of the
  coefficients and taps in front of the tap register and any register that
  holds a column's partial sums until the pair's third cycle, saves cells
  against the gated engine of change 4.
* the partition bench passes at ``LANES`` = 2, 3 and 4, and the top bench
  in every run, with its cycle figures reported.
* the reserve of nine peaks in ``peak_out``, which counts the peaks that
  pairs already issued can still deliver, is derived again for the new
  pipeline, and the backpressure and conflict runs hit no assertion of
  ``peak_out``.

Timing. The product stage keeps its depth (an 8 by 9 or 10 bit multiplier
and a three-operand sum), which had +0.37 ns at the first placement
(section First synthesis and placement). The selection of the operands
must then sit in front of the tap register, not after it, or that
path gets tighter by a multiplexer. The SRAM read path is unchanged.
Scan, clock gating and power follow change 4. The sweep runs longer at
lower activity, so the energy per pattern changes little.

Repair margins and fanout
^^^^^^^^^^^^^^^^^^^^^^^^^

The fanout limit of 8 in every SDC is the kit's Liberty default and the
limit that sign-off holds on this kit, so it cannot be raised. At the
floorplan stage 501 nets of the partition exceed it, and they need at
least 3,318 buffers, of which 627 are on the three clock nets, which the
tree builder serves, and 627 on ``scan_en``. Placement inserted 3,701 buffers in 616 nets. The
fanout limit, not the slew margin, sets most of the flow's buffers, and
changes 2 to 4 remove the largest data nets among them.

``repair_design`` on a copy of the partition's placed database (3_2,
slow corner, placement parasitics) inserted these buffers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slew and capacitance margin
     - Buffers
     - Against 20%
   * - 0%
     - 3,704
     - -277
   * - 20% (release 1.0, up to the clock tree)
     - 3,981
     -
   * - 45%
     - 4,485
     - +504

After global routing, the 45% (slew) and 35% (capacitance) margins added
157 buffers in the partition and 54 at the top in release 1.0. Those
margins come from the measured gap between global routing's estimate and
extraction (section Flow) and stay. The margin up to the clock tree can
fall from 20% to 10% if a trial build on the release 1.1 RTL shows two
things. The post-route repair (``make LEVEL-eco``) must still find no miss
in either mode, so that the routed partition passes it unchanged as in the
sixth clean-checkout build, and sign-off must find no slew or capacitance
miss. A build that passes sign-off only after the repair's second route
does not count, because a second route is where earlier trials released
clock trunks and left spacing faults beside them (Design review, rows 19
and 24). The buffers saved are counted on that trial, since changes 2 to
4 remove the largest data nets that the trial's 3,704 and 3,981 include.
The plan's estimate is up to about 140 buffers per partition (half of the
trial's 277). Placed nets then keep less slew headroom until the repair after
global routing. Scan, clock gating and the cycle counts are unaffected.

Change 6 is not taken in release 1.1, and the 10% trial was not run. The
trial build at 20% (run record "Release 1.1 trial build") already failed
the first condition: the post-route check of its routed partition found a
setup miss of -0.034 ns, so the partition passed sign-off's timing only
after the repair's second route. Less margin ahead of the tree only makes
that more likely. The margins stay at 20% up to the clock tree and 45%
(slew) and 35% (capacitance) after global routing, and the fanout limit
stays at 8, the Liberty's and sign-off's. The post-route repair itself
was changed for release 1.1: its ``repair_design`` had split a reset net
that four antenna diodes took over 8 loads with two ``sg13g2_buf_1``,
sized on wire-load models, and left 9 pins at 1.48 ns of slew against
1.2 ns. It now estimates the nets that it changes from placement and
gives its buffers the drive of ``sg13g2_buf_4`` (same record, section
Partition).

Cells by unit
~~~~~~~~~~~~~

Estimated placed cells after changes 1 to 4. Tie cells in each unit are
scaled by the ratio of the grouping at 8 pins (1,702 of 5,059 in the
partition, 1,550 of 3,539 at the top). Groups of at most 7 pins keep 12
more tie cells in the partition and 1 more at the top, 49 in the block,
which the tables leave out. Delay cells on the direct shift paths (at
most 1,685 in the partition, section Storage behind clock gates), change 5
and the margin are not included either.

.. list-table:: Partition ``hough_part``
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit
     - Release 1.0
     - Gates
     - Ties
     - 1.1 (estimate)
   * - ``u_conv_engine``
     - 15,309
     - -2,183
     - -494
     - 12,632
   * - ``g_lane[0..3].u_vote_lane`` (4)
     - 10,006
     -
     - -303
     - 9,703
   * - ``u_nms``
     - 8,223
     - -4,032
     - -980
     - 3,211
   * - ``g_bank[0..3].u_acc_bank`` (4)
     - 5,132
     -
     - -964
     - 4,168
   * - ``u_bank_arbiter``
     - 2,555
     -
     - -107
     - 2,448
   * - ``u_grp_fifo``
     - 1,814
     - -382
     - -260
     - 1,172
   * - ``u_peak_out``
     - 1,485
     - -289
     - -145
     - 1,051
   * - ``u_theta_seq`` with ``trig_table``
     - 1,147
     -
     - -38
     - 1,109
   * - ``u_pass_gather``
     - 665
     -
     - -64
     - 601
   * - ``u_part_config``, ``u_acc_clear``, reset and gates
     - 712
     -
     - -1
     - 711
   * - clock tree, buffers outside units, level logic
     - 2,591
     -
     - -1
     - 2,590
   * - total
     - 49,639
     - -6,886
     - -3,357
     - 39,396

.. list-table:: Top ``ebsd_hough``, own logic
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit
     - Release 1.0
     - Gates
     - Ties
     - 1.1 (estimate)
   * - ``u_sorter`` without its FIFOs
     - 7,283
     -
     - -347
     - 6,936
   * - ``g_stream[0..3].u_fifo`` (4)
     - 9,537
     - -3,260
     - -791
     - 5,486
   * - ``u_pixel_fifo``
     - 1,341
     - -440
     - -108
     - 793
   * - ``u_regs``
     - 1,875
     -
     -
     - 1,875
   * - front end, corridor stages, band output and bridge
     - 7,065
     -
     - -738
     - 6,327
   * - reset synchronizers, gate, clock tree, buffers outside units,
       level logic
     - 2,668
     -
     - -5
     - 2,663
   * - total
     - 29,769
     - -3,700
     - -1,989
     - 24,080

The block comes to about 4 * 39,396 + 24,080 = 181,664 placed cells
(estimate), 46,661 fewer than release 1.0, and about 3.05 mm2 of
standard cells instead of 3.43 mm2. That is still more than twice the
specification's estimate of 77,000. The rest is spent on what every unit
needs: 4,397 scan flip-flops in the partition, hold cells on the SRAM
inputs, the clock tree and the fanout trees of ``scan_en`` and the
clocks.

Outline
~~~~~~~

The RTL freezes again once changes 2 to 4 pass the bench, ``make lanes``,
sign-off's function checks and the clock-tree trial of section Storage
behind clock gates, and the outline is set from the first
placement of the frozen RTL as in release 1.0. The estimate for it:

* partition standard cells: 731,112 - 84,044 = about 647,000 um2
  (estimate).
* core at 52% routed: (647,000 + 602,601) / 0.52 = 2,403,000 um2, a
  square of about 1,550 um, so a die of about 1,560 um instead of
  1,600 um.
* the bank column needs 4 * 219.77 = 879 um of the core's height, which
  leaves two channels of about 335 um.
* top: three partitions, two channels of 39.68 um and the same edges
  give 3 * 1,560 + 2 * 39.68 + 49.28 = 4,808.64 um by 2 * 1,560 + 200 +
  52.5 = 3,372.5 um. The notch is 1,923.46 um (40%) by 1,517.63 um (45%),
  and the area 0.82 * 4.809 * 3.373 = 13.30 mm2 instead of 13.95 mm2.

The corridor keeps 200 um, and 268 um under the notch. The channels stay
at most 40 um. With the saving of the 2-cycle trial and its gates
(change 5's schedule saves less), the partition's core would be about
1,527 um (estimate).

The release 1.1 RTL froze at commit 1b23395, once the 14 partition gates
had passed the benches, ``make lanes``, sign-off's function checks and the
clock-tree trial, and the top's FIFO gates had been withdrawn (section
Storage behind clock gates). One change followed the freeze: in the
tenth clean-checkout build, the project's four-state reset simulation of
the partition's RTL (``make reset-xsim-rtl``) could not compile
``peak_out``, since Icarus does not index the entries, each written by a
process of its own, with a variable inside a process. The read now goes
through a continuous assignment (commit de50585), with the same function
(the design's bench passes with the same cycle counts), and CI runs that
simulation. The synthesized netlist differs, so the release 1.1 build is
of that commit or a later one. The outline of release 1.1 was set from the
routed partition of the trial build instead (run record "Release 1.1 trial build"), since placement
lacks the clock tree and hold cells. On the release 1.0 outline that
partition held 672,620 um2 of standard cells, 50.7% with the banks. The
core for 52% follows as (672,620 + 602,601) / 0.52 = 2,452,348 um2, and
the die was rounded to whole cell rows and sites:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - partition die
     - 1,580.32 x 1,581.10 um, 2.499 mm2
   * - partition core
     - (5.28, 7.56) to (1,574.88, 1,572.48) um, 1,569.60 x 1,564.92 um
       (3,270 sites by 414 rows)
   * - bank channels
     - 340.2 um each (90 rows)
   * - partition utilization, routed
     - (674,311 + 602,601) / 2,456,298 = 52.0%
   * - top bounding box
     - 4,869.12 x 3,414.70 um
   * - notch
     - 1,947.84 x 1,538.46 um (40.0% by 45.1%), from (2,921.28,
       1,876.24) to (4,869.12, 3,414.70) um
   * - top area
     - 13.63 mm2
   * - channels between partitions
     - 39.68 um

The partition shrinks less than estimated. Its standard cells fell by
56,812 um2 against the estimated 84,044 um2, mostly because
``u_conv_engine`` kept 13,680 cells against the 12,632 estimated, and the
trees behind the new gates added 98 clock buffers (6,247 um2). In
release 1.1 the utilization check reads the routed partition and accepts
51% to 53%.
