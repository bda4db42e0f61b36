.. ==========================================================================
.. interface.rst -- Odell-BIS ports, registers and data formats
.. ==========================================================================

=====================================
Odell-BIS Interface Specification
=====================================

Odell-BIS takes four camera streams, an encoder position and configuration
packets, and sends stitched rows of 1,856 pixels to the host. This document
defines what is seen at the ports of both levels, the registers, the
configuration packet, the row format, and the outcome wherever two requests
meet on one address or resource. It is the reference for the testbench and
the reference model. The plan (Odell-BIS Specification) gives the
architecture, clocking and floorplan.

1. Conventions
==============

Pixels are 10-bit unsigned. Every bus is little-endian (bit 0 is the least
significant). A transfer on a valid/ready interface happens on a rising edge
of the interface clock where both valid and ready are 1. Valid never depends
combinationally on ready, and once valid is 1 the data is held until the
transfer. Encoder positions are 24-bit unsigned and wrap. A comparison of two
positions a <= b means that the 24-bit difference b - a, read as a signed
number, is not negative.

2. Top-Level Ports (``odell_bis``)
==================================

The top-level ports are listed in the following table. The clock column
gives the clock that times the port.

=================== ===== ======= ============= =================================================
Port                Dir   Width   Clock         Function
=================== ===== ======= ============= =================================================
``core_clk``        in    1       --            Core clock, 115.2 MHz
``rst_n``           in    1       async         Chip reset, active low
``camV_clk``        in    1       --            Camera V forwarded clock, 76.8 MHz (V = 0 to 3)
``camV_pix``        in    10      ``camV_clk``  Camera V pixel
``camV_lval``       in    1       ``camV_clk``  Camera V line start, high on the first pixel only
``enc_pos``         in    24      async         Spindle encoder position, stable around the strobe
``enc_strobe``      in    1       async         Encoder strobe, a new position on each rising edge
``host_clk``        in    1       --            Host link clock, 100 MHz
``host_rst_n``      in    1       async         Link reset from the frame transmitter, active low
``cfg_data``        in    16      ``host_clk``  Configuration packet word
``cfg_valid``       in    1       ``host_clk``  Configuration word valid
``cfg_ready``       out   1       ``host_clk``  Configuration word accepted
``strip_clk``       out   1       --            Forwarded copy of ``host_clk``
``strip_data``      out   32      ``strip_clk`` Row output word
``strip_valid``     out   1       ``strip_clk`` Row output word valid
``strip_ready``     in    1       ``host_clk``  Host ready for a row word
``scan_clk``        in    1       --            Scan shift clock, 25 MHz, 0 while ``scan_mode`` is 0
``scan_mode``       in    1       static        1 selects ``scan_clk`` at every clock root
``scan_en``         in    1       ``scan_clk``  Scan shift enable
``scan_in``         in    10      ``scan_clk``  Scan chain inputs
``scan_out``        out   10      ``scan_clk``  Scan chain outputs, 0 while ``scan_mode`` is 0
=================== ===== ======= ============= =================================================

The camera clocks and ``host_clk`` are asynchronous to ``core_clk`` and to
each other. Each may run up to 200 ppm above or below its nominal frequency,
measured against ``core_clk``, so the phase of every crossing drifts through
all values.

The camera interface sends one pixel on every rising edge of ``camV_clk``.
``camV_lval`` is 1 with the first pixel of each 512-pixel line and 0 with the
other 511. Lines may follow each other with no gap. A new ``camV_lval``
before the 512th pixel of a line ends that line, which is then discarded.
Pixels after the 512th of a line and before the next ``camV_lval`` are
ignored.

The encoder position is captured on the rising edge of ``enc_strobe`` after
it has passed a two-stage synchronizer. ``enc_pos`` must be stable from
20 ns before the strobe's rising edge until 40 ns after it, and strobes must
be at least 100 ns apart. ``enc_strobe`` stays high for at least 20 ns, and
low for at least 20 ns before each rising edge. A strobe whose rising edge
comes while ``rst_n`` is 0 is not captured, and one within 4 ``core_clk``
cycles after the release of ``rst_n`` may or may not be.

3. Partition Ports (``bis_view``)
=================================

The partition ports are listed in the following table. ``core_clk`` here is
the ungated branch, and the partition gates its datapath clock itself.

=================== ===== ======= ============ =================================================
Port                Dir   Width   Clock        Function
=================== ===== ======= ============ =================================================
``cam_clk``         in    1       --           Camera clock
``cam_pix``         in    10      ``cam_clk``  Camera pixel
``cam_lval``        in    1       ``cam_clk``  Camera line start
``core_clk``        in    1       --           Core clock, ungated
``core_clk_en``     in    1       ``core_clk`` Enable of the partition's root clock gate
``rst_n``           in    1       async        Register bank and activity toggle reset
``core_rst_n``      in    1       async        Datapath reset
``cam_rst_n``       in    1       async        Camera domain reset, and flush of the FIFO read half
``cam_alive``       out   1       ``cam_clk``  Activity toggle, inverts on every ``cam_clk`` edge
``cfg_wr``          in    1       ``core_clk`` Register write strobe
``cfg_addr``        in    6       ``core_clk`` Register address
``cfg_wdata``       in    16      ``core_clk`` Register write data
``enc_pos``         in    24      ``core_clk`` Broadcast encoder position
``enc_tick``        in    1       ``core_clk`` 1 for one cycle when ``enc_pos`` is new
``row_pos``         in    18      ``core_clk`` Grid row that ``row_sched`` awaits
``row_go``          in    1       ``core_clk`` 1 for one cycle: stream row ``row_pos``
``row_ready``       out   1       ``core_clk`` The view holds both lines that bracket ``row_pos``
``row_skip``        out   1       ``core_clk`` The view can never hold both lines for ``row_pos``
``seam_offset``     in    10      ``core_clk`` Seam offset, signed, in quarter pixels
``vout_pix``        out   10      ``core_clk`` Warped pixel
``vout_valid``      out   1       ``core_clk`` Warped pixel valid
``vout_ready``      in    1       ``core_clk`` Top ready for a warped pixel
``vout_first``      out   1       ``core_clk`` 1 with the first pixel (x = 0) of a row
``scan_clk``        in    1       --           Scan shift clock
``scan_mode``       in    1       static       1 selects ``scan_clk`` at the partition's clock roots
``scan_en``         in    1       ``scan_clk`` Scan shift enable, also the clock gates' test enable
``scan_in``         in    2       ``scan_clk`` Scan chain inputs
``scan_out``        out   2       ``scan_clk`` Scan chain outputs
=================== ===== ======= ============ =================================================

``row_ready`` and ``row_skip`` are never 1 together. Both are 0 while the
view streams a row, while its datapath is in reset, and from the cycle after
the view's registered copy of ``row_pos`` changes until the view has decided
for the new value. The view latches ``row_pos`` and ``seam_offset`` at
``row_go``, and both may change from the next cycle on. After ``row_go`` the
view sends exactly 512 pixels, x = 0 to 511 in order, with ``vout_first`` on
x = 0. ``cam_alive`` inverts on every rising edge of ``cam_clk``.

``core_rst_n`` is asserted for at least 4 ``core_clk`` cycles with
``core_clk_en`` at 1, and ``core_clk_en`` rises at least 4 cycles before
``core_rst_n`` is released. ``cam_rst_n`` is asynchronous and is asserted for
at least 4 ``core_clk`` cycles.

4. Configuration Packets
========================

A configuration packet is two 16-bit words on ``cfg_data``. The first word
names the target and the register, and the second carries the data. Words
are counted from the first word after ``rst_n`` or after a host domain reset,
so the first word after either reset always starts a new packet, and a packet
that a reset cuts off is discarded. A packet whose data word was taken less
than 37 ns before ``host_rst_n`` falls, or on the last rising edge of
``host_clk`` before it stops, may be lost. It is then lost whole, and never
written in part.

The fields of the first word are given in the following table.

========= ========== ====================================================
Bits      Field      Meaning
========= ========== ====================================================
[5:0]     address    Register address
[7:6]     --         Ignored
[10:8]    target     0 to 3: view 0 to 3; 4: all four views; 7: top; 5 and 6: none
[15:11]   --         Ignored
========= ========== ====================================================

A write to an address that the target lacks, or to target 5 or 6, is taken
and has no effect. A write to a view that is disabled or missing takes effect
at once, because the view registers run on the ungated core clock and only
``rst_n`` clears them. A write reaches its register at most 10 ``core_clk``
cycles after its data word is taken. The new value applies from the next row
released after the write reaches the register, except a new ``GRID_OFFSET``,
which applies to lines (Section 7.1). Writes take effect in the order that
their packets were sent.

5. Registers
============

Every register is write-only and is cleared to its reset value by ``rst_n``
alone. A field narrower than 16 bits takes the low bits of the data word.

5.1 Top Registers (target 7)
----------------------------

The top registers are listed in the following table.

======= =============== ====== ======= ============================================================
Address Name            Bits   Reset   Meaning
======= =============== ====== ======= ============================================================
0x00    ``VIEW_ENABLE`` [3:0]  0xF     Bit V enables view V. A disabled view is held in reset and missing
0x01    ``SEAM_CTRL``   [2:0]  0x5     [0] seam loop on; [2:1] gain G, offset step = residual x 2^G quarter pixels
0x02    ``FILL``        [9:0]  0x000   Pixel value written to columns that no present view covers
0x03    ``SEAM_MARGIN`` [15:0] 0x0020  A residual is taken only if it beats the zero-shift sum by more than this
0x04    ``SEAM_WINDOW`` [8:0]  0x080   Offsets saturate at plus and minus this many quarter pixels
======= =============== ====== ======= ============================================================

5.2 View Registers (targets 0 to 4)
-----------------------------------

Each view has the registers in the following table. Target 4 writes the same
value into all four views in the same cycle.

======= =============== ====== ======= =========================================================
Address Name            Bits   Reset   Meaning
======= =============== ====== ======= =========================================================
0x00    ``K0``          [15:0] 0x0000  Radial shift, signed, 4 fraction bits (1/16 pixel)
0x01    ``K1``          [15:0] 0x0000  Linear term, signed, 16 fraction bits
0x02    ``K2``          [15:0] 0x0000  Quadratic term, signed, 24 fraction bits
0x03    ``CENTRE``      [9:0]  0x100   Radial centre of the warp, in pixels
0x04    ``GRID_OFFSET`` [15:0] 0x0000  Angular offset of the view, signed, in encoder counts
======= =============== ====== ======= =========================================================

Each view's ``GRID_OFFSET`` must lie within -63 to +63 counts, and the
offsets of any two views must differ by less than 64 counts. A view outside
these bounds can fall behind the row grid and stay missing.

6. Row Output
=============

Each row that the host receives is 582 words on ``strip_data``: two header
words and 580 pixel words. Rows are sent in increasing row order, and whole,
except a row that a host domain reset cuts off.
The header words are defined in the following table.

====== ======= ===================================================================
Word   Bits    Field
====== ======= ===================================================================
0      [17:0]  Row number (grid position divided by 64, modulo 2^18)
0      [21:18] Missing views, bit V = 1 if view V was not present in this row
0      [29:22] Dropped rows: rows of the grid between the previous row sent and this one, saturating at 255; 0 for the first row after ``rst_n``
0      [31:30] 0
1      [9:0]   Seam offset of view 1 used in this row (signed, quarter pixels)
1      [19:10] Seam offset of view 2
1      [29:20] Seam offset of view 3
1      [31:30] 0
====== ======= ===================================================================

The 1,856 pixels of a row are packed 16 at a time into five words. Pixel
16g + i of the row occupies bits 10i + 9 to 10i of a 160-bit group G(g), and
pixel word 5g + j (j = 0 to 4) is G(g) bits 32j + 31 to 32j. There are 116
groups.

The dropped count is the difference of the two row numbers less one, modulo
2^18, saturated at 255. It therefore counts rows dropped for lack of a strip
row, rows dropped while the host domain was in reset, and grid rows that no
view could serve.

7. Row Content
==============

This section defines the value of every pixel of a row, which the reference
model computes and the testbench compares bit for bit.

7.1 Line Capture and Tags
-------------------------

Each view stores its newest complete camera lines. A line is complete when
all 512 of its pixels have been written to the line store. Pixels that leave
the camera FIFO before the view holds an encoder position captured since
``rst_n`` are discarded, and a line whose first pixel is discarded is
discarded whole. The tag of a line is the broadcast encoder position held in
the partition in the cycle that the line's first pixel leaves the camera
FIFO, plus ``GRID_OFFSET`` sign-extended to 24 bits. The broadcast position
is the last ``enc_pos`` captured before that cycle. A new ``GRID_OFFSET``
applies to lines whose first pixel leaves the FIFO after the write reaches
the register.

The view holds its three newest complete lines, and the oldest leaves them
when a fourth line is complete. Once it shows ``row_ready`` for the awaited
row, it also holds that row's bracketing pair and angular weight until
``row_pos`` moves, whatever lines complete meanwhile. Each line is written to
a slot of the other line memory than the last complete line, and never to the
slot of the newest line in that memory or of the held pair.

A strobe whose rising edge lies within 40 ``core_clk`` cycles before a line's
first pixel at the camera pins, or within 20 cycles after it, may or may not
count for that line's tag. If ``camV_clk`` pauses right after a line's first
pixel, before its next rising edge, the window after the pixel is lengthened
by the pause. Outside that window the tag is exact.

7.2 Bracketing Lines and Angular Weight
---------------------------------------

Row r lies at grid position R = 64 r (24 bits). The bracketing lines of row
r are the two complete lines n and n + 1, consecutive in arrival order, for
which tag(n) <= R and R < tag(n + 1), n being the newest such line when the
view first holds a pair for row r. The angular weight is

    fa = floor(64 (R - tag(n)) / (tag(n + 1) - tag(n)))

with both differences taken modulo 2^24, so 0 <= fa <= 63. ``row_ready`` is
1 when a view holds both bracketing lines of ``row_pos``. ``row_skip`` is 1
when the view holds no pair for ``row_pos`` and either holds no complete line
or its oldest complete line has a tag greater than R.

7.3 Warp
--------

For output pixel x (0 to 511) of view V, with u = x - ``CENTRE``, the source
position is the signed number with 24 fraction bits

    P(x) = x 2^24 + K0 2^20 + S 2^22 + K1 2^8 u + K2 u^2

where S is the seam offset sampled at ``row_go`` (0 for view 0). The source
index is s = floor(P / 2^24) and the fraction is fx = floor(P / 2^18) mod 64.
The two sample indices are a = clamp(s, 0, 511) and b = clamp(s + 1, 0, 511).
With L0 the older and L1 the newer bracketing line,

    top = L0[a] (64 - fx) + L0[b] fx
    bot = L1[a] (64 - fx) + L1[b] fx
    pix = floor((top (64 - fa) + bot fa + 2048) / 4096)

The coefficients must keep the slope dP/dx within 0.5 and 1.5 pixels per
pixel over the line. Outside that range the result is still as defined, but
a row may take longer than 768 cycles.

7.4 Blend
---------

Pixel x of view V lies at row column c = 448 V + x. Seam s (0 to 2) covers
columns 448 (s + 1) to 448 (s + 1) + 63, where view s is on the left at
x = 448 + j and view s + 1 on the right at x = j, with j = c - 448 (s + 1).
Each present view contributes to its columns as follows.

* Outside the seams, its pixel p.
* In a seam whose other view is present, floor(p j / 64) as the right-hand
  view and floor(p (64 - j) / 64) as the left-hand view.
* In a seam whose other view is missing, its pixel p.

Each column holds the sum of the contributions, or ``FILL`` where no present
view covers it. A row with no present view is never sent.

7.5 Seam Search
---------------

With N = ``SEAM_SHIFTS``, for each seam whose two views are both present the
sum of absolute differences for shift d (-N/2 to N/2 - 1) is

    SAD(d) = sum over j = N/2 to 64 - N/2 of | Lp[j] - Rp[j + d] |

where Lp[j] is pixel x = 448 + j of the left view and Rp[k] pixel x = k of
the right view, both as the views sent them. Let m be the least SAD. The
residual is the shift with SAD m if exactly one shift has SAD m and
SAD(0) - m > ``SEAM_MARGIN``, and 0 otherwise.

7.6 Seam Loop
-------------

After each released row, the offset O(s + 1) of view s + 1 (s = 0 to 2)
becomes clamp(O + residual 2^G, -W, W), with G and W from ``SEAM_CTRL`` and
``SEAM_WINDOW``. The offset holds instead if the seam loop is off, or if view
s or view s + 1 was missing in this row or in either of the two rows released
before it. Rows before the first row after ``rst_n`` count as having every
view present. The new offsets apply to the next row released, and the header
of each row carries the offsets that it used. ``rst_n`` sets every offset to
0. A dropped row changes no offset. A row released and then cut off or
discarded by a host domain reset counts as released.

8. Row Release
==============

``row_sched`` keeps the awaited row r and broadcasts it on ``row_pos``. A view
is live when it is enabled, its camera clock runs, and its resets are
released. Row r is decided once no view is streaming, the offsets of the last
released row are applied, and every live view shows ``row_ready`` or
``row_skip``. Then:

* if no live view shows ``row_ready`` (every live view shows ``row_skip``, or
  no view is live), r is set to E / 64 + 1, where E is the last captured
  encoder position, if that row lies after r (as an 18-bit signed
  difference); otherwise r holds. Row r is then decided again;
* else, if no strip row is free or the host domain is in reset, row r is
  dropped for every view and r advances by one;
* else ``row_go`` releases row r, its present set is the live views that show
  ``row_ready``, and r advances by one.

The first of these decisions after ``rst_n`` differs. Once an encoder
position has been captured since ``rst_n``, the first decision that finds no
live view with ``row_ready`` sets r to E / 64 + 1 whichever way that row lies
from r, and the rule above holds from then on. Until the first capture E reads
0, so r moves from its reset value 0 to row 1 and holds there. Only ``rst_n``
arms this first decision again: neither ``host_rst_n``, a host clock stop nor
disabling or stopping a view does. Where the rule alone could hold row 1 for
up to 2^17 rows, the first row after ``rst_n`` is therefore released close to
the row of the first captured strobe, with the encoder anywhere in its range.

The bound on that first row follows from the latencies of a view that is
live at the capture and whose camera sends lines back to back. The view
stores no line before the capture (Section 7.1), so until then it shows
``row_skip`` with no line, and r follows the encoder. Its first line is the
first one whose first pixel leaves the camera FIFO after the capture, and it
is complete less than two line times after the capture. If its tag is at most
R, the view holds r where it is, less than two line times of encoder motion
past the capture. Otherwise r follows the encoder until R reaches the tag,
which lies less than one row past the encoder's row at the start of the line,
less than one line time of motion past the capture. The encoder moves at most
one row per line time, the rate at which rows are released, and a row
boundary can fall anywhere in that motion, so r stops at most 3 rows past the
row E / 64 + 1 of the first captured strobe. A view that shows ``row_ready``
for that row holds its pair until ``row_pos`` moves, so that row is released
first.

A view shows neither ``row_ready`` nor ``row_skip`` for at most 16 cycles
after ``row_pos`` changes, a line completes or its lines are dropped, while it
decides. A view that holds no pair for the awaited row, and whose newest line
lies at or before R, also shows neither while it waits for its next line, for
at most 1,168 cycles after its newest line completed. Because the answers
cross the die through registers, ``row_sched`` ignores them for 8 cycles after
it changes ``row_pos`` or issues ``row_go``. A stale answer can be read for 3
cycles, one for each register on the way: the copy of ``row_pos`` at the
partition, the partition's flag and ``row_sched``'s copy of it. The other 5
cycles are margin. A released row takes two such waits, 16 of the 768 cycles
of its slot. Rows that are dropped or passed over appear only in the next
header's dropped count.

When a view completes no line for 1,152 ``core_clk`` cycles (1.5 line times)
after its newest one, it drops its complete lines and, unless it holds a pair
for the awaited row, shows ``row_skip``. A live view whose camera sends no
complete line therefore holds a row back no longer than the bound above, and
it rejoins from two fresh lines, as after a restart (Section 11, step 5). A
pair that a view holds for the awaited row is kept until ``row_pos`` moves, so
a view that has shown ``row_ready`` answers ``row_ready`` again after every
decision, however long the other views take.

When no earlier row waits to be sent, a released row's header is sent within
768 ``core_clk`` cycles of the last pixel, at the camera pins, of the newest
line that brackets it or that any live view completes before the row is
decided (Section 11.1). A view that waits for a line that does not come holds
the row back beyond that, until it drops its lines or stops being live.

At the release of ``rst_n`` every camera clock and the host clock count as
stopped, so no view is live and the host domain stays in reset until each
clock has shown 16 toggle changes (Section 11).

9. Where Requests Meet
======================

The outcome, or the free order, wherever two requests meet on one resource
is given in the following table.

=============================================== ================================================================
Case                                            Outcome
=============================================== ================================================================
Two views write the same seam word              The right-hand view writes its lanes first, and the left-hand view
                                                merges into them by read-modify-write. Each pixel is the sum of
                                                the two truncated contributions, whichever lanes share a word
A strip bank is wanted by ``blend`` and         ``blend`` wins. ``row_out`` waits, and the seam cycles of banks 1
``row_out`` in one cycle                        and 2 never go to ``row_out``
The line store is wanted by the resampler       The resampler's write wins, and the warp waits one cycle
and the warp in one cycle
A register write and a row release in one cycle The write applies from the next row released, except a
                                                ``GRID_OFFSET`` write (Section 7.1)
A write to a disabled or missing view           Taken, and applied at once
A write to a missing address or target          Taken, with no effect
Target 4 and a later write to one view          Applied in packet order
Row r dropped while row r - 1 is still sent     Row r - 1 is sent whole, and row r appears only in the dropped count
A host domain reset during a row                The row is cut off and never resent. Rows waiting to be sent,
                                                and rows that finish before the release edge, are discarded.
                                                Output resumes with the first row that finishes on or after the
                                                release edge (Section 11.1), with its header
A host domain reset just after a packet         The packet is written whole or lost whole (Section 4)
A camera stop while its view streams            The view finishes the row from its line store and is missing from
                                                the next row on
A camera stop while ``row_sched`` waits for it  The view is taken out of the wait at once, and the row goes with
                                                it missing
A live view whose camera sends no complete line The view drops its lines after the wait of Section 8 and shows
                                                ``row_skip``, so the rows go with it missing, except a row whose
                                                pair it already holds. It rejoins from two fresh lines, as after a
                                                restart
=============================================== ================================================================

10. Resets
==========

Each reset's effect and minimum length are given in the following table.
``host_rst_n`` and a host clock stop reach the core halves of the output and
configuration FIFOs and the packet decoder through a synchronizer on
``core_clk``, two edges after the host domain (Section 11). A port never
accepts a transfer while the logic behind it is in reset: ``cfg_ready`` and
``strip_valid`` are 0 while the host domain is in reset, and a view shows
neither ``row_ready`` nor ``vout_valid`` while its datapath is in reset. While
the host domain is up, from the first rise of ``cfg_ready`` (Section 11.1)
until the next host domain reset, ``cfg_ready`` is 1.

=================== ========================================== ===================================================
Reset               Clears                                     Minimum length
=================== ========================================== ===================================================
``rst_n``           Everything, registers and offsets included 16 cycles of ``core_clk``, with ``core_clk`` running
``host_rst_n``      Host domain, both halves of the output and 8 cycles of ``host_clk``, and at least 80 ns
                    configuration FIFOs, the packet decoder,
                    and the row being sent
view disable        The view's camera domain and datapath      Held while the enable bit is 0, and until the
                                                               row-boundary reset is done
camera clock stop   The view's camera domain at once, its      Held until the clock runs again and the
                    datapath at the next row boundary          row-boundary reset is done
host clock stop     As ``host_rst_n``                          Held until the clock runs again
=================== ========================================== ===================================================

11. Clock Stop and Restart
==========================

Each camera clock and the host clock drive an activity toggle, which is
synchronized into ``core_clk``. A clock is taken as stopped when its toggle
has not changed for 48 ``core_clk`` cycles, which with the synchronizer and
the toggle's own period detects a stop within 64 cycles of the clock's last
edge. It is taken as running again after 16 toggle changes in a row with no
gap of 8 or more cycles. A change comes after a gap of N cycles when N + 1
rising edges of ``core_clk`` fall between its clock edge and the clock edge
of the change before it. A change after a gap of 8 or more cycles begins a
new run, as its first change.

A camera stop is handled in the following order.

1. The view stops being live at once, so ``row_sched`` no longer waits for
   it. If it is streaming a row, it finishes that row from its line store.
2. ``cam_rst_n`` is asserted at once. It resets the camera domain and the
   write half of the camera FIFO, and inside the partition it also clears
   the FIFO's read half and the partial line on ``core_clk``, without
   touching the warp or the stored lines. A line is complete only if
   ``camV_clk`` gives one more rising edge after its 512th pixel.
3. Once the view is not streaming, ``core_rst_n`` is asserted, which clears
   the stored lines and the warp, and four cycles later ``core_clk_en`` is
   set to 0.
4. ``cam_rst_n`` and ``core_rst_n`` stay asserted until the clock runs again
   and step 3 is done, however short the stop.
5. On restart ``core_clk_en`` is set to 1, and four cycles later
   ``core_rst_n`` and ``cam_rst_n`` are released together. The view is live
   from then on. It holds no line, so it shows ``row_skip`` until its first
   fresh line is complete, and it rejoins at the first row that its fresh
   lines bracket. Its first fresh line starts within one line time of the
   release and its bracketing pair is complete two line times later, and the
   row is decided once the other live views hold it too, within one more line
   time. The rejoin row is therefore decided within four line times of the
   restart, plus the rest of any row that the view was streaming at the
   stop. A camera that stops again before then is missing from that row.

A view disable follows the same steps, with the enable bit in place of the
clock, and a view enable follows step 5.

A host clock stop, or ``host_rst_n`` at 0, resets the host domain at once,
cuts off the row being sent, and makes ``row_sched`` drop every row. The core
halves of the output and configuration FIFOs and the packet decoder take the
reset through a two-stage synchronizer on ``core_clk``. It is asserted on the
second rising edge of ``core_clk`` after ``host_rst_n`` falls, or after the
edge on which the stop is taken, and released before the release edge of
Section 11.1. A row counts as sent once all its 582 words are in the output
FIFO, so a row whose tail is flushed from the FIFO by the reset still counts
as the previous row sent for the next dropped count.

11.1 Host Domain Release
------------------------

The host domain is released once ``host_rst_n`` is 1 and the host clock
runs. ``host_rst_n`` is seen on the second rising edge of ``core_clk`` after
it rises, through a two-stage synchronizer, and never before the fourth
edge after ``rst_n`` rises, because the synchronizer is cleared with the
core domain. Every rising edge of ``host_clk`` is a toggle change, and the
host clock is seen running on the third rising edge of ``core_clk`` after the
``host_clk`` edge that makes the 16th change of the run (Section 11). After
``rst_n`` the toggle is held by a reset synchronizer of its own, so the first
change is the third rising edge of ``host_clk`` after ``rst_n`` rises. The
release edge is the fourth rising edge of ``core_clk`` after both are seen. The release edge of each case is
given in the following table.

=============================================== ==================================================================
Case                                            Release edge
=============================================== ==================================================================
``host_rst_n`` rises, ``host_clk`` running      6th rising edge of ``core_clk`` after ``host_rst_n`` rises
``host_clk`` restarts, ``host_rst_n`` at 1      7th rising edge of ``core_clk`` after the 16th rising edge of
                                                ``host_clk`` of the restart
``rst_n`` released, ``host_rst_n`` at 1         7th rising edge of ``core_clk`` after the 18th rising edge of
                                                ``host_clk`` after ``rst_n`` rises
``host_rst_n`` rises while the clock restarts   The later of the two edges above
=============================================== ==================================================================

A rise of ``host_rst_n``, or a ``host_clk`` edge, that falls within the
setup and hold window of a ``core_clk`` edge may be taken one edge later, so
the release edge can then come one ``core_clk`` cycle later.

A row is decided in the ``core_clk`` cycle in which ``row_sched`` takes the
decision of Section 8. A row decided while the host domain is in reset, up to
the cycle that ends on the release edge, is dropped and counts only in the
dropped count of the next header (Section 6). A row decided in the cycle that
begins on the release edge, or in a later cycle, is released.

A released row finishes on the ``core_clk`` edge on which ``row_out`` queues
it for output, one or two edges after its last column is written to its
strip bank. A row that finishes on the release edge or on a later edge is
sent whole, with its header, whether it was released before the host domain
reset or after it. A row that finishes while the domain is in reset, before
the release edge, is discarded, as is a row that waits to be sent when the
reset begins. Output therefore resumes with the first row that finishes on or
after the release edge.

When the camera of the one view that a row waits for stops, the row is
decided in the cycle that begins on the 52nd rising edge of ``core_clk``
after the last rising edge of that camera clock. The last toggle change is
seen on the third of these edges, the stop is taken 48 cycles later, and the
view stops being live on the edge after that.

The host ports have a reset of their own, which rises with ``host_rst_n``
while the host clock is seen running, or on the ``core_clk`` edge on which
the host clock is seen running while ``host_rst_n`` is 1. It passes a
two-stage synchronizer on ``host_clk``. The first transfer of each host port
after the release is given in the following table.

=============== ===================================================================================
Port            First transfer
=============== ===================================================================================
``cfg_ready``   Rises on the 3rd rising edge of ``host_clk`` after the host ports' reset rises, so
                the first configuration word is taken on the 4th
``strip_valid`` Rises with header word 0 of the first row that finishes on or after the release
                edge, which is taken on the first ``host_clk`` edge at which ``strip_ready`` is also 1
=============== ===================================================================================

The two releases are independent, so ``cfg_ready`` can rise before or after
the release edge of ``core_clk``. A configuration word taken before the
release edge is written to its register as any other.
