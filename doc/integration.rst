Integration
===========

``ebsd_hough`` is an L-shaped hard block for IHP SG13G2. It takes 72x72
background-flattened EBSD patterns on an AXI4-Stream slave and sends the
twelve strongest Kikuchi bands of each pattern as 64-bit beats on an
AXI4-Stream master. The core runs on ``clk`` at 117.6 MHz (8.5 ns) and
the register port on ``reg_clk`` at up to 30 MHz, asynchronous to ``clk``.
Inside the block, one hardened partition (``hough_part``) is placed four
times, and the block holds 17 SRAMs. The background-flattening block of
the chip fills the north-east notch of the outline and feeds the pixel
stream across the vertical edge of the notch.

These notes describe release 1.1.1 (commit 5cad32d), the signed-off
release. It is signed off by the run "Clean-checkout sign-off: fourteenth
build": ``make signoff`` from a clean checkout, in one command, gave
SIGNOFF PASS in the whole sign-off runs of both levels (29 checks for the
partition, with the kit's extra DRC rules, and 31 for the top), and every
check of the project's own passed; the release runs on the same build
gave SIGNOFF PASS as well (30 and 32 checks). Each figure below is of
that run unless it names another. Release 1.1 (commit 6dcc6ef) has the same
RTL, outline, pins and constraints, but its partition layout breaks the
kit's NW.b and M2.b where accumulator banks 1 and 2 abut, four times in
the top's GDS; its GDS should not be used (Releases, section Release
1.1.1). What is seen
at the ports and registers is specified in Interface, and the structure
in Plan.

Outline
-------

The outline of release 1.1 was set at its RTL freeze from the routed
trial partition (Plan, section Area recovery, Outline), and is smaller
than that of release 1.0. Coordinates are in um from the lower left
corner of the bounding box. They are the die area and the notch's
blockage of the routed top.

.. list-table::
   :header-rows: 1
   :widths: 18 38 12 32

   * - Edge
     - From, to
     - Length
     - Faces
   * - south
     - (0, 0) to (4,869.12, 0)
     - 4,869.12
     - chip
   * - east
     - (4,869.12, 0) to (4,869.12, 1,876.24)
     - 1,876.24
     - chip
   * - notch floor
     - (4,869.12, 1,876.24) to (2,921.28, 1,876.24)
     - 1,947.84
     - background-flattening block
   * - notch vertical edge
     - (2,921.28, 1,876.24) to (2,921.28, 3,414.70)
     - 1,538.46
     - background-flattening block, whose output pins face the pixel pins
   * - north
     - (2,921.28, 3,414.70) to (0, 3,414.70)
     - 2,921.28
     - chip
   * - west
     - (0, 3,414.70) to (0, 0)
     - 3,414.70
     - chip

The bounding box is 4,869.12 x 3,414.70 um. The notch takes 40.0% of its
width and 45.1% of its height, which leaves 13.63 mm2 to the block.
Nothing of the block is placed or routed in the notch, on any layer.

Three partitions (1,580.32 x 1,581.10 um each) stand in a row along the
south edge, with plain channels of 39.68 um between them, and the fourth
in the north-west arm above them. A corridor 200 um tall between the row
and the arm carries the clock trunk and the streams to and from the
partitions. The front end and its line buffer sit in the arm against the
vertical edge of the notch, and the sorter, band output and register
bridge at the west end of the corridor (Plan, section Floorplan).

Pins
----

The pixel pins stand on the vertical edge of the notch at a 4.2 um
pitch, the first 59.96 um above the notch floor. All other pins are on
the west edge at a 0.84 um pitch, the first 19.94 um above the top of the
south row of partitions, and lie at the west end of the corridor. From
south to north they are the test ports, the band stream, the clocks and
resets at a 4.2 um pitch, and the register port. The two offsets are set
as 60 and 20 um and moved to the nearest routing track. Every signal pin
is on Metal3. No pin lies on the south, east or north edge or on the
notch floor.

The tables below are written by ``scripts/pin_table.py``, which reads the
pins from a database, and are kept in ``doc/pin_table.inc``. Read from
the routed database (``6_final.odb``), it gives the committed file byte
for byte. The pins are placed by ``flow/ebsd_hough/pins.tcl`` before
global placement and do not move after it. The tables are written again
with::

    openroad -python -no_init -exit scripts/pin_table.py \
      build/ebsd_hough/results/ihp-sg13g2/ebsd_hough/base/6_final.odb doc/pin_table.inc

.. include:: pin_table.inc

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 17 17 16 18

   * - Clock
     - Period
     - Insertion delay, slow
     - Insertion delay, fast
     - Skew, slow / fast
     - Run
   * - ``clk``
     - 8.5 ns (117.6 MHz)
     - 3.864 ns
     - 1.752 ns
     - 0.596 / 0.277 ns
     - "Clean-checkout sign-off: fourteenth build"
   * - ``reg_clk``
     - 33.333 ns (30 MHz)
     - 0.679 ns
     - 0.297 ns
     - 0.047 / 0.028 ns
     - "Clean-checkout sign-off: fourteenth build"

Insertion delay is the latest clock arrival, counted from the clock pin of
the block, at any register or SRAM clock pin of the hierarchy. Skew is the
spread of those arrivals. Both come from flat timing (``make
flat-timing``) on the extracted netlists of the top and the four
partitions, with propagated clocks, the end-of-life derates and the
capacitance of sign-off's RC corners (1.12 at slow, 0.88 at fast). The
specification's limits are 5.1 ns of insertion delay and
0.7 ns of skew. The ``clk`` arrivals at slow run from 3.268 ns at
``u_sobel/out_y[3]`` to 3.864 ns at ``u_part2/u_peak_out/entry[153]``.

The ``clk`` trunk runs from the west edge along the corridor to the clock
pin of each partition, and each partition builds a tree from its pin. The
timing views of the partition give 1.48 to 1.76 ns from that pin to its
registers at slow, 0.96 to 1.15 ns at typical and 0.68 to 0.80 ns at fast,
without derate, over rising and falling edges (the notes at the head of
the partition's Liberty models, written by ``make handoff``). ``reg_clk``
has a small tree at the west end only.

The port budgets count from the mean clock arrival at the registers of the
top, not from the clock pin (section Port timing). The chip's tree must
therefore clock the registers that drive and receive the ports of the block
at that mean arrival, treating each clock pin of the block as a sink with
that internal delay. Over the port registers of the top the mean ``clk``
arrival is 3.123 ns at slow, 2.029 ns at typical and 1.423 ns at fast, and
the mean ``reg_clk`` arrival 0.600, 0.384 and 0.261 ns (sign-off's port
skew check in the whole run of the top). The two clocks need no relation between their trees,
because the block synchronizes each crossing between them.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Share of the period
   * - ``pix_tdata``, ``pix_tvalid``, ``pix_tuser``, ``pix_tlast``
     - ``clk``
     - 3.0 ns
     -
     - 35%
   * - ``pix_tready``
     - ``clk``
     -
     - 4.25 ns
     - 50%
   * - ``band_tdata``, ``band_tvalid``, ``band_tlast``
     - ``clk``
     -
     - 4.25 ns
     - 50%
   * - ``band_tready``
     - ``clk``
     - 3.0 ns
     -
     - 35%
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 15.0 ns
     -
     - 45%
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     -
     - 15.0 ns
     - 45%
   * - ``scan_in[17:0]``, ``scan_out[17:0]``, ``scan_en``, ``test_mode``
     - ``clk``
     - 2.0 ns
     - 2.0 ns
     - 24% in functional mode, 5% in shift
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
     - 6% in functional mode, 5% in shift
   * - ``rst_n``, ``reg_rst_n``
     - none
     - at most 8.5 ns to the synchronizers
     -
     - asynchronous

The delays are the share of each path outside the block. The minimum delay
is 0 ns on all ports, so hold is checked as if the outside added nothing. In
the analysis each input is driven by an sg13g2_buf_4 and each output drives
10 fF, and the chip must neither drive an input more weakly nor load an
output more heavily. These values are those of the SDC
(``constraints/ebsd_hough.func.sdc``) and of the port entries of sign-off in
``signoff/ebsd_hough.toml`` and its limits file. In shift mode both clocks
run at 40 ns, and the stream and register ports keep their delays in ns.

The thinnest port path is the ``band_tready`` input into ``u_band_out``,
with +0.307 ns of setup at slow (whole sign-off run of the top). The
post-route repair puts a delay cell on any ``clk`` output port of the top
with less than 0.2 ns of hold (16 ports), and flat hold over the whole
block is then +0.059 ns at fast.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 22 28

   * - Reset
     - Clears
     - Minimum length
     - Release
   * - ``rst_n``
     - the ``clk`` domain: front end, sorter, registers and the four
       partitions
     - 4 ``reg_clk`` periods (133.3 ns or 15.7 ``clk`` periods at
       30 MHz), with both clocks running
     - two-stage synchronizer at the top, then a second in each partition
   * - ``reg_rst_n``
     - the ``reg_clk`` side of the register bridge
     - 4 ``reg_clk`` periods, with both clocks running
     - two-stage synchronizer in the ``reg_clk`` domain

Both resets are active low and asserted asynchronously. They may be
asserted and released in either order, alone or together. Interface
(section Resets) gives the outcome of a register access in flight in each
case. After ``rst_n`` is released, each partition clears its accumulator
(512 ``clk`` cycles) and then returns its credits. ``pix_tready`` stays
low until all four have done so, and ``STATUS.READY`` then reads 1. While
``rst_n`` is low, ``pix_tready`` and ``band_tvalid`` are low; when
``reg_ack`` falls after each reset is given in Interface (section Resets).

At power-up the chip runs both clocks, holds both resets low for at least
the minimum length, releases them, and waits for ``pix_tready`` or
``STATUS.READY`` before it sends pixels. ``scan_en`` and ``test_mode`` are
held at 0 in functional operation.

Streams and throughput
----------------------

The pixel stream is specified in Interface, section Pixel stream, the band
beats in section Sorting and band beats, and the register port in section
Register port. A pattern is 5,184 pixels in raster order. It yields twelve
64-bit beats, strongest band first, with ``band_tlast`` on the twelfth,
and results leave in the order of the patterns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Pattern
     - Cycles per pattern
     - Run
   * - recorded patterns, 51.2% of masked pixels voting
     - 39,564
     - bench run ``workload`` and sign-off's goal in the whole run of
       the top
   * - every masked pixel voting
     - 57,363
     - bench run ``allvote`` in the same run
   * - voting pixels spaced so that no group fills
     - 19,924
     - bench run ``strided`` in the same run

The specification's limit is 60,000 cycles per pattern on the recorded
patterns, about 1,960 patterns per second. The measured 39,564 cycles give
about 2,970 patterns per second at 117.6 MHz.

Power
-----

The block has two supply nets, ``VDD`` and ``VSS``, at 1.20 V nominal. The
SRAMs' ``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block.
The supply pins are the ring and stripes of the top grid on TopMetal1 and
TopMetal2 (table Supply pins above), and the chip's grid joins the block
there. The ring follows the south and west edges in full, and the north and
east edges as far as the notch. No ring side runs along the two edges of the
notch. The TopMetal2 stripes run east to west across the block, and the
TopMetal1 stripes of the top stop at the partitions, whose own TopMetal1
straps lie under the TopMetal2 stripes.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Layers
     - Structure
   * - top
     - Metal1, Metal5, TopMetal1, TopMetal2
     - A ring on TopMetal1 and TopMetal2 (5.0 um wide, 2.0 um apart,
       4.5 um outside the core), stripes on TopMetal1 and TopMetal2
       (2.2 um wide, 75.6 um pitch), Metal1 follow-pin rails, and Metal5
       straps over the line buffer. The TopMetal2 stripes cross the
       partitions and join their TopMetal1 straps by vias.
   * - partition
     - Metal1, Metal5, TopMetal1
     - Metal1 follow-pin rails joined to TopMetal1 straps (2.2 um wide,
       75.6 um pitch), which are the partition's supply pins, and Metal5
       straps over the SRAMs only.

The specification's static IR-drop limit of 3% per rail applies to the
block. It is split as 1.5% within the partitions and 1.5% in the top grid,
because the drops of the two levels add. Sign-off solves each level
statically, at the typical corner and the power of the workload, with ideal
supplies at the supply pins of that level. The drop in the chip's grid up
to the pins of the block is not included and adds to these figures.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Grid
     - VDD
     - VSS
     - Run
   * - partition
     - 1.14 mV, 0.095%
     - 1.10 mV, 0.092%
     - whole run of the partition
   * - top
     - 1.53 mV, 0.127%
     - 1.65 mV, 0.138%
     - whole run of the top
   * - both levels added
     - 0.222%
     - 0.230%
     - as above

In the same runs, sign-off gives 195.8 mW for the top at the workload,
with each partition counted at the 43.48 mW of its own run.

Routing over the block
----------------------

The chip routes no signal over the block, on any layer. The block routes
its signals on Metal2 to Metal5 (Metal1 within cells) and carries its
grid on Metal1, Metal5, TopMetal1 and TopMetal2. TopMetal2 is the top
metal of the kit, so no layer is left above the block. Sign-off holds the
top to Metal5 for signals and TopMetal2 for supply, and the partition to
Metal5 and TopMetal1 (``[routing]`` in ``signoff/ebsd_hough.toml`` and
``signoff/hough_part.toml``). The chip connects to the block only at its
signal pins and its supply pins.

The notch and the layers over it belong to the background-flattening
block (section Outline). Between the core and the edges of the block lie
the supply ring and the pins, in a margin of 24 to 26.46 um.

Test
----

Every flip-flop is a scan flip-flop, and the block has 19 scan chains. No
chain mixes ``clk`` and ``reg_clk``, so no lockup latch is needed, and no
chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Chains
     - Clock
     - Registers
     - Flip-flops
   * - 0 to 15
     - ``clk``
     - chain ``k`` of ``u_part<p>`` for chain ``4*p + k``
     - 1,098 or 1,099 each
   * - 16, 17
     - ``clk``
     - the ``clk`` registers of the top
     - 1,965 and 1,964
   * - 18
     - ``reg_clk``
     - the ``reg_clk`` side of the register bridge
     - 73

The chains are stitched on the placed flip-flops in each build, and
``make scan-shift-part scan-shift-top`` shifted through all 19 on the
final netlists. The chain list with the scan pins is in Hand-off reports:
power, IR drop, clock trunk and scan chains (section Scan chains).

The test sequence is:

#. Hold ``rst_n`` and ``reg_rst_n`` high. With ``test_mode`` at 1 the
   reset pins reach the flip-flops directly, past the synchronizers, and
   must stay inactive through shift and capture.
#. Set ``test_mode`` to 1 and keep it there for the whole test. It also
   enables the clock gates.
#. Set ``scan_en`` to 1 and shift with both clocks at 40 ns (25 MHz),
   pulsing ``clk`` and ``reg_clk`` at different times within each period.
   A load of the longest chain (1,965 bits) takes 78.6 us.
#. Set ``scan_en`` to 0 for one capture pulse of each clock, again at
   different times. Then set it to 1 and unload while the next load goes
   in.

The scan shift simulation applies this sequence. It captures and unloads
at the partition level, and only shifts at the top level.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``
after ``make signoff``, with ``MANIFEST`` giving each file's size and
sha256 (README, section Hand-off views). The partition's LEF and Liberty
are, below the notes at their head, the very files that the top was built
and signed off on (``build/hough_part/views/``), and ``make handoff``
fails where they differ. Both Liberty models are written one corner per
session from an SDC without driving cells, with the capacitance scaled as
in sign-off's RC corners (1.12 at slow, 0.88 at fast). Their arcs carry
no derate, so the chip's end-of-life derates apply to them once, as to any
cell. The notes at the head of each model give the SDC's derates and the
clock latency from each clock pin.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout, with the partitions and SRAMs merged
   * - ``LEVEL.lef``
     - the abstract; the top's as the bounding box with the L on the
       OVERLAP layer, and no pin or obstruction in the notch
   * - ``LEVEL_CORNER.lib``
     - timing model at slow, typ and fast
   * - ``LEVEL.v``, ``LEVEL.physical.v``
     - netlist without and with the fill, decap and antenna cells
   * - ``LEVEL_CORNER.spef``
     - parasitics at the slow, typ and fast RC corners, to be read with
       ``LEVEL.physical.v``
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode

Open items and estimates
------------------------

The following were not checked, or rest on an estimate:

* SRAM fast corner. The kit's SRAMs have a fast view at 1.32 V and -55 C
  only, which the flow, sign-off and flat timing pair with the cells'
  fast_1p32V_m40C corner. Hold at fast on paths through an SRAM is
  therefore not checked with the SRAMs at -40 C. The thinnest of these
  paths is also the thinnest hold of the partition, +0.067 ns into the
  SRAM of accumulator bank 3 at fast in its sign-off.
* DRC beside the memories. Sign-off's deck run takes the kit's memories
  as black boxes, and at the top the partitions as well, so the kit's
  rules between a memory's own layers and what stands beside it are not
  judged there (``macro_edges`` in ``signoff/pending``, a gap of the
  tool). ``make macro-edges`` runs the kit's main and extra rules on strips
  6 um wide cut along every edge of every memory and partition, with the
  memories' layout in, and passes at both levels. In the partition of
  release 1.1 it fails: banks 1 and 2 abut, and the memory's NWell and
  Metal2 reach that edge, which breaks NW.b (4 markers) and M2.b (1,034
  markers) along y = 787.3 um in each partition (run record "Bank gap").
  It judges 2 um to either side of each edge; the memories' interior
  stays a black box.
* DRC of the top. It runs with the main rules of the kit only,
  because sign-off's release leaves the extra rules out above 10,000
  cells, and takes the partitions and the line buffer as black boxes. The
  partition passes DRC with the extra rules; ``make macro-edges`` runs the
  main and extra rules along every macro's edges in the top's GDS.
* Antennas across the partition edge (``antenna_hierarchy`` in
  ``signoff/pending``, a fault of the tool). Sign-off's antenna check reads
  a partition pin's gate and diffusion area from the abstract, but not the
  partition's wire below it, and credits a diode joined on any layer.
  ``make antenna-strict`` stands in for it on the merged GDS. It passes:
  2 gates on 1 net from 200 to 220, worst 202.4 at Metal4, inside a
  partition, none over 220. The diodes of the partition's input gates lie
  far from their gates (a median 37.5 um), so the result depends on how
  the top's wire reaches each pin: the first top of the run
  "Clean-checkout sign-off: thirteenth build" failed at 351.7 on Metal4 at
  the input gate of a hold delay cell behind ``u_part1``'s
  ``grp_data[21]``, whose diodes stood 66 and 72 um away (that run's
  record, section Strict antenna deck).
* Top timing. Sign-off timing of the top reads the partition's abstract
  views, and its figures are estimates. Flat timing reads the partitions'
  netlists and parasitics.
* Supply. Only the static IR drop was solved (section Power), and current
  density in the grid is not judged. The drop is solved at the average
  power of the workload, so a pass in which one unit alone is busy (the
  filter pass of ``conv_engine``) is not solved on its own.
* Flow's IR estimate. The final report of the partition's flow prints a
  worst drop of 7.37% on ``VSS`` (88.4 mV) and 4.14% on ``VDD``
  (49.7 mV) at slow, against the 1.5% that the level is given. That solve
  uses the flow's default switching activity, with which the partition
  draws 181 mW at slow, against the 43.48 mW of sign-off at typical on
  the workload, and in which every clock net switches each cycle, behind
  a clock gate too. Its picture (``final_ir_drop`` among the flow's
  reports) puts the worst ``VSS`` drop at about (1,470 to 1,525, 550 to
  570) um, near the east edge, among the clock tree behind the ``nms``
  row store's clock gate (``u_nms/store_clk``): ten buffers of that tree
  and two of the tree builder's load cells, all sg13g2_buf_16, stand
  within 80 um there. Sign-off's solve at
  the workload gives at most 1.10 mV in the whole partition. A pass that
  holds that gate open every cycle (scan shift, in which the test enable
  opens every gate, or a pass that writes the row store each cycle) was
  not solved on its own; the project's figures are sign-off's (table
  above).
* Scan capture. In the scan shift simulation, 33 bits of partition chain
  0 read X after the capture pulse. The count depends on the pattern in
  the chains. The check passes, since it only counts the captured bits. The X bits were traced on the
  partition netlist of the run "Clean-checkout sign-off: tenth build".
  They are accumulator read-data registers
  (``g_bank[*].u_acc_bank/read_data``), which load the read port of their
  SRAM. During shift the SRAM enables come from scan
  flip-flops, so the SRAMs read and write random addresses, and a word
  never written with known data reads X in the kit's model. Every clock
  gate had its test enable and latch at 1, and each gated clock followed
  its input. A tester must mask these bits whenever ``read_1`` of a bank
  is loaded with 1. Because the test enable holds every clock gate open
  during capture, capture does not test the enable logic of the gates.
