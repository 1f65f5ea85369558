Interface
=========

The block takes 72x72 background-flattened EBSD patterns on an AXI4-Stream
slave, finds the 12 strongest Kikuchi bands of each pattern in a weighted
Hough transform, and sends them as twelve 64-bit beats on an AXI4-Stream
master. A register port on its own clock sets the threshold, the kernel and
the peak floor. This document gives everything that is seen at the ports
and registers of ``ebsd_hough`` and at the ports of its partition
``hough_part``. The function is defined by the reference model in
``model/``, which follows the arithmetic below bit for bit.

Top-level ports
---------------

All ports of the ``clk`` domain are sampled and driven on the rising edge
of ``clk``. Register-port signals belong to ``reg_clk``.

=================== ===== ========= ==========================================
Port                Dir   Width     Function
=================== ===== ========= ==========================================
``clk``             in    1         core clock, 117.6 MHz
``rst_n``           in    1         core reset, active low, asynchronous assert
``pix_tdata``       in    8         pixel value, unsigned
``pix_tvalid``      in    1         pixel valid
``pix_tuser``       in    1         first pixel of a pattern
``pix_tlast``       in    1         last pixel of a pattern
``pix_tready``      out   1         pixel accepted when high with ``pix_tvalid``
``band_tdata``      out   64        band beat, format below
``band_tvalid``     out   1         beat valid
``band_tlast``      out   1         twelfth beat of a pattern
``band_tready``     in    1         beat taken when high with ``band_tvalid``
``reg_clk``         in    1         register-port clock, up to 30 MHz, asynchronous
``reg_rst_n``       in    1         register-port reset, active low
``reg_req``         in    1         access request, four-phase
``reg_we``          in    1         1 for a write, 0 for a read
``reg_addr``        in    8         register address
``reg_wdata``       in    32        write data
``reg_ack``         out   1         access acknowledge, four-phase
``reg_rdata``       out   32        read data, valid while ``reg_ack`` is high
``scan_en``         in    1         scan shift enable
``test_mode``       in    1         test mode: bypasses reset synchronizers
``scan_in``         in    19        scan chain inputs
``scan_out``        out   19        scan chain outputs
=================== ===== ========= ==========================================

In functional operation ``scan_en`` and ``test_mode`` are held at 0. Scan
chains 0 to 15 pass through the partitions (chain ``4*p + k`` is chain
``k`` of ``u_part<p>``), chains 16 and 17 hold the top's ``clk`` registers
and chain 18 its ``reg_clk`` registers. No chain mixes the two clocks.

Pixel stream
------------

A pattern is 5,184 pixels in raster order: x from 0 to 71 along a row,
rows y from 0 to 71. The first pixel carries ``pix_tuser`` and the last
``pix_tlast``. Framing is by count. A pixel with ``pix_tuser`` high that
arrives while no pattern is open opens one at (0, 0). The pattern closes
after its 5,184th pixel, whatever ``pix_tlast`` says. Malformed framing is
handled as follows. ``FRAME_ERRORS`` counts each offending pixel once,
even where two of the cases apply to it:

* a pixel while no pattern is open and ``pix_tuser`` low is accepted and
  dropped;
* ``pix_tuser`` on any pixel but the first of a pattern is ignored, and the
  pixel is taken as the next one of the open pattern;
* ``pix_tlast`` on any pixel but the 5,184th is ignored;
* a 5,184th pixel without ``pix_tlast`` closes the pattern as usual.

So a truncated pattern is completed by the pixels that follow it, and the
stream is back in step at the first ``pix_tuser`` after that. ``pix_tready``
is low while ``rst_n`` or its synchronized copy is asserted, until every
partition has finished its accumulator clear after reset, while
``CTRL.ENABLE`` is 0, and whenever the front end is backed up by the
partitions. It can fall in the middle of a pattern.

Front-end arithmetic
--------------------

Pixels are p(x, y). The Sobel gradients use the 3x3 neighbourhood with
coordinates clamped to 0..71 (borders replicated)::

    gx = p(x+1,y-1) + 2 p(x+1,y) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x-1,y) - p(x-1,y+1)
    gy = p(x-1,y+1) + 2 p(x,y+1) + p(x+1,y+1) - p(x-1,y-1) - 2 p(x,y-1) - p(x+1,y-1)
    mag = min(255, |gx| + |gy|)

A pixel is masked in when (2x - 71)^2 + (2y - 71)^2 <= 5184, which is the
circle of radius 36 about (35.5, 35.5) and holds exactly 4,060 pixels. A
masked pixel votes when ``mag >= THRESHOLD``, with weight ``mag``. With a
threshold of 0 every masked pixel votes.

Voting pixels are packed into groups in raster order. A group holds at most
four pixels of one row. It is closed when it holds four pixels, when the
next voting pixel lies in another row, or when the next voting pixel's x is
8 or more above the x of the group's first pixel. The group open at the end
of a row is sent with its unused entries marked empty. A group that
reaches four pixels is sent at once. At the end of row 71 the open group is
always sent with ``grp_last`` set, with an empty mask if it holds no pixel,
so every pattern ends with exactly one ``grp_last`` beat. A row without
voting pixels sends nothing. Unused entries carry x and weight 0, and an
empty ``grp_last`` group carries y = 71. The partition ignores both.

Voting
------

Each partition ``p`` (``part_id``) holds 51 local theta columns ``c`` from
0 to 50, at the global angle ``t = 45 p - 3 + c`` degrees. It owns the 45
columns ``c`` = 3 to 47 (global ``45 p`` to ``45 p + 44``); the three
columns on each side are a halo for the kernel and the suppression. A
column with ``t < 0`` is computed at ``t + 180`` and one with ``t >= 180``
at ``t - 180``; in both cases its bin ``b`` is stored as ``-1 - b``, which
is the bin of ``-P`` wherever ``P`` is not a multiple of 32768. Both
partitions that hold a wrap column compute it from the same product, so
they agree bin for bin.

The table holds, for every integer angle a from 0 to 179,
``C(a) = floor(cos(a deg) * 16384 + 0.5)`` and
``S(a) = floor(sin(a deg) * 16384 + 0.5)`` as 16-bit signed values. For a
pixel (x, y), with ``u = 2x - 71`` and ``v = 2y - 71``::

    P = u * C(a) + v * S(a)
    b = floor(P / 32768)            (arithmetic shift right by 15)

With ``rho = (x - 35.5) cos a + (y - 35.5) sin a``, ``b`` is ``floor(rho)``
except where rho lies within 0.001 of an integer, where the table's rounding
can move it by one (for example a = 1, pixel (53, 7): rho = 16.99994,
b = 17).
Bins are centred on half pixels, so at 0, 90 and 180 degrees no vote lies on
a bin edge, and every masked pixel falls in bins -36 to 35. The vote adds the pixel's weight to the 16-bit count ``A(c, b)``,
saturating at 65,535 (which the mask makes unreachable, since one bin can
collect at most 101 pixels of weight 255). Votes of one theta step to one
bin add together; their order is free, because the sum is the same.

Counts are stored for bins -38 to 37. ``A`` is 0 outside 0 <= c <= 50 and
-38 <= b <= 37. The accumulator is all zeros at the start of every pattern.

Kernel and suppression
----------------------

The kernel is symmetric about both axes, so it has nine signed 8-bit
coefficients ``K(i, j)`` for ``i = |dt|`` and ``j = |db|`` (0 to 2). The
filtered value at column c and bin b is::

    F(c, b) = sum over dt, db in -2..2 of K(|dt|, |db|) * A(c + dt, b + db)

computed exactly (it fits 30 signed bits) for 2 <= c <= 48 and
-38 <= b <= 37. A cell X = (c, b) with 3 <= c <= 47 and -37 <= b <= 36 is
a peak when ``F(X) > PEAK_FLOOR`` and X beats each of its eight neighbours
Y = (c', b'). X beats Y when ``F(X) > F(Y)``, or when they are equal and
``c < c'``, or when they are equal, ``c = c'`` and ``b < b'``. The order
is total, so of two equal neighbours exactly one survives. Across the wrap
the lower unwrapped column wins in both partitions that hold the pair,
because column order is global angle order in each, so a band with equal
maxima on both sides of 0/180 degrees is reported once. Rows compare by bin
only within one column, where the two partitions never both decide.

A peak is reported with its strength ``F(X)`` (positive, below 2^28), its
bin ``b`` and its global angle ``t`` (0 to 179; owned columns never wrap).

Sorting and band beats
----------------------

The 12 peaks of highest strength over all four partitions form the
pattern's result. Of equal strengths the lower angle ranks first, then the
lower bin; two partitions never report the same angle. The result leaves as
exactly 12 beats, strongest first, with ``band_tlast`` on the twelfth.
When a pattern has fewer than 12 peaks, the remaining beats are empty
(valid bit 0).

========= ============ ========================================================
Bits      Field        Value
========= ============ ========================================================
27:0      strength     ``F`` of the peak, unsigned; 0 in an empty beat
30:28     reserved     0
31        valid        1 for a band, 0 for an empty beat
39:32     rho_bin      bin ``b``, two's complement (-37 to 36); 0 when empty
47:40     theta        global angle in degrees, 0 to 179; 0 when empty
51:48     rank         0 to 11, beat position
63:52     pattern      pattern number modulo 4096, counted from 0 after reset
========= ============ ========================================================

Patterns are numbered in the order of their first pixels. Results leave in
pattern order. ``band_tvalid`` stays high until the beat is taken, and the
beat does not change meanwhile.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding
all of them until it sees ``reg_ack`` high. It then lowers ``reg_req`` and
must not raise it again until ``reg_ack`` is low. ``reg_rdata`` is valid
while ``reg_ack`` is high after a read. The block takes the access across
to ``clk`` and performs it there, so an access takes roughly 3 ``reg_clk``
periods plus 4 ``clk`` periods. ``reg_clk`` runs at up to 30 MHz, and may
stop while no access is open and neither reset is asserted.

Addresses not listed read 0 and ignore writes. Unused bits read 0.

======= ============= ==== ========== ============================================
Address Name          Type Reset      Function
======= ============= ==== ========== ============================================
0x00    CTRL          RW   0x00000001 bit 0 ENABLE: accept pixels
0x01    STATUS        RO   0x00000000 bit 0 BUSY: a pattern is open or its bands are
                                      not yet sent; bit 1 READY: accumulator clear
                                      after reset finished
0x02    THRESHOLD     RW   0x00000040 bits 7:0, vote threshold on ``mag``
0x03    PEAK_FLOOR    RW   0x00000400 bits 23:0, strength a peak must exceed
0x04    KERNEL0       RW   8          bits 7:0, K(0,0), signed
0x05    KERNEL1       RW   6          K(1,0)
0x06    KERNEL2       RW   3          K(2,0)
0x07    KERNEL3       RW   2          K(0,1)
0x08    KERNEL4       RW   1          K(1,1)
0x09    KERNEL5       RW   0          K(2,1)
0x0A    KERNEL6       RW   -5 (0xFB)  K(0,2)
0x0B    KERNEL7       RW   -4 (0xFC)  K(1,2)
0x0C    KERNEL8       RW   -2 (0xFE)  K(2,2)
0x10    PATTERNS      RO   0          patterns whose twelfth beat was sent
0x11    VOTES         RO   0          voting pixels of the last closed pattern
0x12    FRAME_ERRORS  RO   0          malformed-framing events, saturating
0x13    CYCLES        RO   0          ``clk`` cycles between the last two twelfth
                                      beats, first set at the second one after
                                      reset, 0 until then
0x14    COUNT_CLEAR   WO   0          write 1 to bit 0 to clear registers 0x10
                                      to 0x13; reads 0
0x1F    ID            RO   0x48540004 bits 3:0 LANES, bits 31:16 0x4854
======= ============= ==== ========== ============================================

Kernel coefficients are read back sign-extended to 32 bits. The default
kernel sums to zero, so a flat accumulator filters to zero. The counters
are 32 bits and wrap, except ``FRAME_ERRORS``, which saturates.

Where requests meet
-------------------

* The threshold, kernel and peak floor in force for a pattern are those held
  in the registers at the clock edge that accepts its first pixel. A write
  that the block performs on that same edge or later applies from the next
  pattern. The top sends the kernel and floor to every partition on the group
  stream ahead of the pattern's first group, so all four filter one pattern
  with one set.
* A read of a counter returns its value from before any update on the edge
  at which the read is performed. A clear and an update on one edge leave
  the counter at 0.
* The register port carries one access at a time, so no two accesses meet.
* Peaks of equal strength from two partitions are ordered by the tie rule
  above, so the beat order does not depend on arrival order.
* Votes that meet on one bin in one theta step are summed; the result does
  not depend on their order.

Resets
------

``rst_n`` resets the ``clk`` domain: the front end, the sorter, the
registers and every partition. ``reg_rst_n`` resets the ``reg_clk`` side of
the register bridge only. Both are asserted asynchronously and released
through two-stage synchronizers in their own domains (bypassed when
``test_mode`` is 1). Each partition synchronizes its ``rst_n`` again.

Each reset must be held low for at least 4 ``reg_clk`` periods (at 30 MHz,
133.3 ns or 15.7 ``clk`` periods) with both clocks running. That covers the
two-stage synchronizers in both domains and one handshake step across the
bridge in either direction, so at release no synchronizer holds a value
from before the reset.

After ``rst_n`` is released, every partition writes zero to every word of
its four banks (512 ``clk`` cycles), then returns its group credits.
``pix_tready`` stays low until all four partitions have done so, and
``STATUS.READY`` then reads 1. Registers return to their reset values.
Any open pattern is lost, and so is a closed pattern whose beats are not
all sent. No further beat is sent for either.

The register bridge resets only its handshake control. Each side learns of
the other side's reset through a two-stage synchronizer on its own clock,
which takes the other reset as data and which only its own side's reset
clears, so either reset reaches the other side at that side's clock edges.
The holding registers have no reset. The address and write data registers
change only while the handshake is idle on both sides. The read data
registers are loaded when the core performs the read, before its
acknowledge is raised, and hold until the next access. A reset of either side therefore never
presents partly cleared contents to the other.

While ``reg_rst_n`` is asserted, ``reg_ack`` is low and no access is taken.
``rst_n`` reaches the ``reg_clk`` side at the second ``reg_clk`` edge after it
falls. Before that edge the ``reg_clk`` side works on: it may raise
``reg_ack`` for an access that the core performed before its reset, and it
may take a new request. From that edge until the core is out of reset,
``reg_ack`` is low and no request is taken. A request taken before that edge
waits, and the core performs it once after it leaves reset; its ``reg_ack``
follows then. An access in flight ends as follows:

* ``reg_rst_n`` alone: the host side forgets the request. If the request had
  reached the core side, the access is performed exactly once with the
  address and data the host presented; otherwise it is not performed. The
  host sees no acknowledge and must treat the outcome as unknown. A request
  still high when ``reg_rst_n`` is released is taken as a new access. The
  first access after the reset is taken normally.
* ``rst_n`` alone: the access completes with exactly one ``reg_ack``. It is
  performed either before the core reset (its effect on a register is then
  lost in the reset, and a read returns the value from before the reset) or
  after the core leaves reset. Which one depends on how far the handshake
  had gone; the order is free.
* Both resets together: the access is either performed once or not at all,
  and no acknowledge is given. The host lowers ``reg_req`` while
  ``reg_rst_n`` is asserted.

No port accepts a transfer while the logic behind it is in reset:
``pix_tready`` and ``band_tvalid`` are low throughout ``rst_n``, and
``reg_ack`` is low throughout ``reg_rst_n``.

Partition ports
---------------

Every input is captured in a flip-flop next to its pin, and every output
leaves a flip-flop, so no path crosses the partition edge without a
register at each end.

=============== ===== ===== ====================================================
Port            Dir   Width Function
=============== ===== ===== ====================================================
``clk``         in    1     core clock
``rst_n``       in    1     core reset from the top's synchronizer, active low
``part_id``     in    2     partition index, tied at the top
``grp_valid``   in    1     group beat
``grp_data``    in    71    group, format below
``grp_last``    in    1     with ``grp_valid``: last group of the pattern
``cfg_valid``   in    1     configuration beat, never with ``grp_valid``
``cfg_addr``    in    4     0 to 8: K(i, j) at ``3*j + i``; 9: peak floor
``cfg_data``    in    24    coefficient in bits 7:0, or the floor
``grp_credit``  out   1     one pulse for each beat slot freed
``pk_valid``    out   1     peak beat
``pk_data``     out   43    peak, format below
``pk_done``     out   1     end of the pattern's peaks, never with ``pk_valid``
``pk_credit``   in    1     one pulse for each slot freed at the sorter
``scan_en``     in    1     scan shift enable
``test_mode``   in    1     test mode
``scan_in``     in    4     scan chain inputs
``scan_out``    out   4     scan chain outputs
=============== ===== ===== ====================================================

The group stream carries configuration beats and group beats, each in one
cycle and each using one credit. Before the first group of every pattern
the top sends ten configuration beats, addresses 0 to 9 in ascending order,
with the unused upper bits of ``cfg_data`` at 0. A partition keeps
the last set it has taken and uses it when it filters the pattern whose
groups follow; it takes no beat of the next pattern before it has finished
filtering the current one.

============ ====================================================
grp_data     Field
============ ====================================================
3:0          entry valid mask, bit k for entry k
10:4         y, the row of all four entries
17:11        x of entry 0
25:18        weight of entry 0
32:26        x of entry 1
40:33        weight of entry 1
47:41        x of entry 2
55:48        weight of entry 2
62:56        x of entry 3
70:63        weight of entry 3
============ ====================================================

============ ====================================================
pk_data      Field
============ ====================================================
27:0         strength
34:28        bin, two's complement
42:35        global angle in degrees
============ ====================================================

Credits: the receiver of each stream returns its initial credits as pulses
after it leaves reset (the partition after its accumulator clear), then one
pulse for each entry it frees. The sender never has more beats in flight
than it holds credits, and a sender's count starts at 0 at reset. Every
beat uses one credit, a ``pk_done`` beat and a configuration beat included. The
partition's group FIFO holds 4 beats; the sorter's FIFO for each partition
holds 8.

Every pattern produces, on each ``pk`` stream, its peaks in any order and
then one ``pk_done`` beat.
