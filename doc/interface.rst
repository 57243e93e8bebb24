Tamworth-RMS interface
======================

This is what you see at the ports of ``tamworth_rms``: every port, every
configuration field, and the cycle in which each transfer happens. The function
behind it is in the block specification (:doc:`plan`). Cycle numbers count
rising edges of the port's clock, and a port carries a value in cycle t when
the receiver samples it at edge t. All outputs are driven from flops.

Ports
-----

=====================  ===  =====  =====  ============  ===================================
Port                   Dir  Width  Edge   Clock         Meaning
=====================  ===  =====  =====  ============  ===================================
``raw_pixel``          in   10     north  ``clk``       Raw pixel of the own columns
``raw_valid``          in   1      north  ``clk``       ``raw_pixel`` is a pixel
``raw_line_start``     in   1      north  ``clk``       First pixel of a row
``raw_frame_start``    in   1      north  ``clk``       First pixel of a frame, with line start
``bayer_pixel``        out  10     south  ``clk``       Bayer pixel, zero while not valid
``bayer_valid``        out  1      south  ``clk``       ``bayer_pixel`` is a pixel
``bayer_line_start``   out  1      south  ``clk``       First pixel of an output row
``bayer_frame_start``  out  1      south  ``clk``       First pixel of an output frame
``halo_w_out_pixel``   out  10     west   ``clk``       Own columns 0 to 3, zero while not valid
``halo_w_out_valid``   out  1      west   ``clk``       A west halo beat
``halo_w_in_pixel``    in   10     west   ``clk``       West neighbor's columns 2036 to 2039
``halo_w_in_valid``    in   1      west   ``clk``       A west halo beat
``halo_e_out_pixel``   out  10     east   ``clk``       Own columns 2036 to 2039, zero while not valid
``halo_e_out_valid``   out  1      east   ``clk``       An east halo beat
``halo_e_in_pixel``    in   10     east   ``clk``       East neighbor's columns 0 to 3
``halo_e_in_valid``    in   1      east   ``clk``       An east halo beat
``ring_in_data``       in   1      west   ``ring_clk``  Ring data from the west
``ring_in_shift``      in   1      west   ``ring_clk``  Shift strobe from the west
``ring_in_update``     in   1      west   ``ring_clk``  Update strobe from the west
``ring_out_data``      out  1      east   ``ring_clk``  Ring data to the east
``ring_out_shift``     out  1      east   ``ring_clk``  Shift strobe to the east
``ring_out_update``    out  1      east   ``ring_clk``  Update strobe to the east
``clk``                in   1      south                Pixel clock, 1.0 GHz
``rst_n``              in   1      south                Pixel-domain reset, active low, asynchronous
``ring_clk``           in   1      south                Ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``         in   1      south                Ring-domain reset, active low, asynchronous
``scan_en``            in   1      south                Scan shift enable
``test_mode``          in   1      south                Forces clock gates open, resets from the ports
``scan_in``            in   16     south                Scan chain inputs, bit 15 on ``ring_clk``
``scan_out``           out  16     south                Scan chain outputs, bit 15 on ``ring_clk``
=====================  ===  =====  =====  ============  ===================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

Raw input
---------

A frame starts when ``raw_frame_start``, ``raw_line_start`` and ``raw_valid``
are all high in one cycle while the block is idle. That cycle is LS(0), and it
carries own column 0 of row 0. Row r then starts in cycle LS(r) = LS(0) + 2,560
r, and own column x of row r is sampled in cycle LS(r) + x. ``raw_valid`` must
be high in those 2,040 cycles. A pixel sampled with ``raw_valid`` low is taken
as zero.

At each line slot LS(r), r >= 1, a high ``raw_line_start`` continues the frame
with row r. A low one ends the frame, with height H = r. H must be at least 8.
``raw_line_start`` and ``raw_frame_start`` are ignored in every other cycle of
the frame. After the frame ends the block runs five flush lines and is idle
from cycle LS(H+6) = LS(H) + 6 x 2,560 onwards, where LS(r) continues the line
slots past the frame. A frame start before then is ignored. Every frame start that is sampled while idle is
accepted.

Bayer output
------------

For an accepted frame that is not in bypass, output pixel (c, x), for rows 0 to
H-1 and own columns 0 to 2039, is carried in cycle LS(c) + 15,408 + x.
``bayer_valid`` is high in exactly those cycles, ``bayer_line_start`` with
column 0, and ``bayer_frame_start`` with row 0, column 0. In every other cycle
all four outputs are zero.

In a bypass frame each of the four outputs carries, in cycle t, the matching
raw input of cycle t - 4, with ``bayer_pixel`` zero where ``raw_valid`` was
low. Bypass starts with the frame start that applies it and ends with the frame
start that clears it. In between, every raw input is passed, also in the frame
blanking. The frame start that clears bypass belongs to the new frame and is
not passed.

The sustained throughput is one pixel per cycle while a row leaves: 2,040
pixels in 2,040 consecutive cycles, or 1,000 pixels per 1,000 cycles.

Halo links
----------

The halo outputs carry own pixels of every row of an accepted, non-bypass
frame. Own column k (k = 0 to 3) of row r is carried on ``halo_w_out_*`` in
cycle LS(r) + k + 3, and own column 2036+k on ``halo_e_out_*`` in cycle
LS(r) + 2039 + k, both with valid high. In every other cycle the halo outputs
are zero.

Because all instances receive their rows in the same cycles, the inputs use
fixed slots. Beat k of the east halo of row r is sampled on ``halo_e_in_*`` in
cycle LS(r) + k + 3, and beat k of the west halo in cycle LS(r) + 2039 + k. A
slot with valid low is a missing beat, and that column is filled by the mirror
rule of the specification. A valid outside the slots is ignored. While west (or
east) mirroring is configured, the west (or east) halo input is not used.

Configuration fields
--------------------

Each instance holds an 18-bit shift register ``ring_shift[17:0]``.

========  ===============  =======  =================================================
Bits      Field            Default  Meaning
========  ===============  =======  =================================================
8:0       threshold        0        Summed absolute chroma difference still counted
11:9      row phase        0        ``ro``, row offset of the 8x8 color period
14:12     column phase     0        ``co``, column offset of the 8x8 color period
15        west mirror      0        Fill the west halo by mirroring (west end instance)
16        east mirror      0        Fill the east halo by mirroring (east end instance)
17        bypass           0        Pass raw pixels to the Bayer output
========  ===============  =======  =================================================

A new configuration applies from the first frame start that is accepted after
the pixel domain has copied it. Threshold, phases, mirrors and bypass change
together, never within a frame.

Threshold 511 selects the non-directional hypothesis alone. In a frame that is
not in bypass and whose threshold is 511, every output pixel is the
non-directional hypothesis' value at the pixel's Bayer color, whatever the
counts are. Latency, valid, line start and frame start are those of any other
threshold. Codes 0 to 510 count neighbors as described in the plan, and since a
summed difference never exceeds 510, code 510 counts every neighbor inside the
frame. This holds from release 1.2 (ECO 1). Earlier releases counted 511 like
510, and so gave the horizontal hypothesis at every pixel. With ``NUM_HYP`` 3 or
4, 511 counts like 510.

Control ring
------------

The ring ports are registered on entry, and the outputs come from exit
registers, so each instance delays the ring by two ``ring_clk`` cycles:

- ``ring_out_shift`` and ``ring_out_update`` in cycle t equal
  ``ring_in_shift`` and ``ring_in_update`` of cycle t - 2.
- ``ring_out_data`` in cycle t is ``ring_shift[17]`` as it stood in cycle t -
  1, and so is only meaningful with ``ring_out_shift``.
- When ``ring_in_shift`` is high in cycle t, ``ring_shift`` takes
  ``{ring_shift[16:0], ring_in_data}`` of cycle t at edge t + 1.
- When ``ring_in_update`` is high in cycle t, the staging register takes
  ``ring_shift`` as it stood in cycle t + 1, before any shift sampled in that
  same cycle.
- An update sampled in the cycle before a ring reset acts is dropped.

The host shifts 144 bits, 18 for each instance, starting with bit 17 of the
east-most instance, and then sends one update strobe. Each instance then
forwards the configuration into its pixel domain. The update reaches the last
of eight instances 140 ns after the first. The host must issue no update in the
line time before any ``raw_frame_start``.

Resets
------

``rst_n`` resets the pixel domain and ``ring_rst_n`` the ring domain. Both are
asserted asynchronously. From the first rising edge of its clock after a reset
input falls, that domain's inputs are not accepted and its outputs are zero,
until the release described below.

- **Pixel domain.** Count the rising edges of ``clk`` after ``rst_n`` rises as
  1, 2, 3 and so on. The raw and halo inputs are accepted from edge 128 on, so
  a frame start sampled at edge 128 is the first that can be taken. By then the
  pixel domain has reloaded the last configuration through the handshake,
  provided that ``ring_clk`` runs at 100 MHz. A ring reset does not delay the
  pixel domain, because the ring domain answers the reload during its own
  reset.
- **Ring domain.** Count the rising edges of ``ring_clk`` after ``ring_rst_n``
  rises in the same way. The ring inputs are accepted from edge 3 on.

What each reset alone does to the configuration is described in the
specification.

Where requests meet
-------------------

======================================  ============================================================
Case                                    Outcome
======================================  ============================================================
Line-store word read for the window     The read takes the word before the write. The write puts
and written with the arriving row       the arriving row in the newest slot and drops the oldest.
West halo merge into words 0 and 1      It happens in the line blanking, after the row's own
against the next row's access           columns, and always before the next row reads those words.
East halo beat and the write of words   The beats wait in flops. The words are written once, after
1022 and 1023                           all four beats' slots have passed.
Ring update in the cycle of a shift     The update takes the register before that shift.
Second update before the first reached  The second one wins. The first may or may not reach the
the pixel domain                        pixel domain before it, and no frame sees a mix of the two.
Update copied in the cycle of a frame   The frame start applies the configuration held before the
start                                   copy. The new one waits for the next frame start.
Update against a pixel-domain reset     The update waits for the reload and applies from the first
                                        frame start after the reset, subject to the rule on updates
                                        before a frame start. It is never lost.
Ring reset during a transfer            The transfer finishes, and the pixel domain takes the
                                        configuration that it carries.
Pixel reset against a ring reset        The configuration is cleared if ``rst_n`` and ``ring_rst_n``
                                        are low at the same time, and kept if one rises more than
                                        12 ns before the other falls. In between either can happen.
                                        The pixel domain always applies the configuration that a
                                        later pixel reset reloads.
Pixel reset during a frame              The frame is dropped. Output stops at once and restarts
                                        with the next accepted frame.
Frame start during the flush lines      Ignored, as is every frame start while the block is busy.
Halo valid outside its slot             Ignored.
======================================  ============================================================
