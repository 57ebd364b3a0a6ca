=====================
Erft-HDR interface
=====================

``erft_hdr`` has a pixel input, a merged-pixel output, an AHB-Lite slave for
its registers, two clocks with their resets, and the scan ports. Every port is
a scalar or a packed vector. The arithmetic and the framing rules that the
ports follow are in the design plan.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 106 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserted asynchronously, released through a
       synchronizer
   * - ``hclk``
     - in
     - 1
     -
     - AHB-Lite clock, 66 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - register-bank reset, active low, released synchronously to ``hclk``
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - a pixel is present
   * - ``in_sof``
     - in
     - 1
     - ``clk``
     - first pixel of a frame
   * - ``in_eol``
     - in
     - 1
     - ``clk``
     - last pixel of a line
   * - ``in_eof``
     - in
     - 1
     - ``clk``
     - last pixel of a frame
   * - ``in_long``
     - in
     - 12
     - ``clk``
     - long exposure
   * - ``in_short``
     - in
     - 12
     - ``clk``
     - short exposure
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - a merged pixel is present
   * - ``out_sof``
     - out
     - 1
     - ``clk``
     - first pixel of a frame
   * - ``out_eol``
     - out
     - 1
     - ``clk``
     - last pixel of a line
   * - ``out_eof``
     - out
     - 1
     - ``clk``
     - last pixel of a frame
   * - ``out_pixel``
     - out
     - 20
     - ``clk``
     - merged linear pixel
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - write
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - transfer size
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - previous transfer complete
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - write data
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - transfer done
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test, bypasses the core reset synchronizer
   * - ``scan_en``
     - in
     - 1
     - static
     - 1 shifts the scan chains
   * - ``scan_in``
     - in
     - 16
     - ``clk``, ``hclk``
     - chain inputs; chains 0 to 13 on ``clk``, 14 and 15 on ``hclk``
   * - ``scan_out``
     - out
     - 16
     - ``clk``, ``hclk``
     - chain outputs; tied low until the chains are stitched

AHB-Lite ``HBURST``, ``HPROT`` and ``HMASTLOCK`` are not read, so they are not
ports. Bursts are served as single transfers.

Pixel output
============

The output carries the same frame and line structure as the input, 52 clocks
after four input line periods. ``out_valid`` is high for the 1,280 pixels of
each output line, ``out_sof`` on the first pixel of the frame, ``out_eol`` on
the last pixel of each line and ``out_eof`` on the last pixel of the frame's
last line. All output ports come from registers. ``out_sof``, ``out_eol``,
``out_eof`` and ``out_pixel`` are 0 while ``out_valid`` is 0.

Register map
============

Registers are 32 bits wide at word addresses. Unlisted bits read 0 and ignore
writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - 0 ``ENABLE``
     - RW
     - 1
     - frames are accepted
   * -
     -
     - 1 ``COMMIT``
     - RW1S
     - 0
     - write 1 to send the configuration to the core; reads 1 until the core
       has staged it. A commit sends the registers as they stand at the end
       of its write, that write's ``ENABLE`` included, or, behind an earlier
       transfer, as they stand when its own transfer starts
   * - 0x004
     - ``STATUS``
     - 0 ``LINE_ERR``
     - RW1C
     - 0
     - a line error was seen
   * -
     -
     - 1 ``SOF_ERR``
     - RW1C
     - 0
     - a frame start came inside an open frame
   * -
     -
     - 2 ``EOF_ERR``
     - RW1C
     - 0
     - a frame reached ``FRAME_LINES`` without ``in_eof``
   * -
     -
     - 3 ``DROP_ERR``
     - RW1C
     - 0
     - a frame was dropped
   * -
     -
     - 8 ``SLOPE_SAT``
     - RO
     - 0
     - A0: reserved, reads 0. B0: a slope clamped in the current frame, see
       Revision B0
   * - 0x008
     - ``RATIO``
     - 7:0
     - RW
     - 16
     - exposure ratio, long over short
   * - 0x00C
     - ``SAT``
     - 11:0 ``SAT_KNEE``
     - RW
     - 3584
     - saturation knee of ``L``
   * -
     -
     - 23:16 ``SAT_SLOPE``
     - RW
     - 0x20
     - saturation slope, four fraction bits
   * - 0x010
     - ``MOTION``
     - 7:0 ``MOTION_THRESH``
     - RW
     - 0x0C
     - motion threshold in noise levels, two fraction bits
   * -
     -
     - 15:8 ``MOTION_GAIN``
     - RW
     - 0x20
     - motion slope, four fraction bits
   * - 0x014
     - ``EPS``
     - 15:0
     - RW
     - 0x2000
     - regularization of the guided filter
   * - 0x018
     - ``FRAME_LINES``
     - 10:0
     - RW
     - 960
     - lines of a frame without ``in_eof``
   * - 0x01C
     - ``INFO``
     - 3:0
     - RO
     - ``GUIDE_BITS``
     - guide width of this build
   * - 0x040 to 0x07C
     - ``NOISE0`` to ``NOISE15``
     - 7:0
     - RW
     - see below
     - noise level at ``L = 256 n``

A bit of ``STATUS`` 3:0 is set at most 12 ``hclk`` + 20 ``clk`` cycles after
the clock in which the input that causes its event is sampled, a merged event
and a metastable synchronizer stage included.

The noise table resets to 2, 8, 11, 14, 16, 18, 20, 21, 23, 24, 25, 27, 28,
29, 30 and 31, a sensor with a read noise of 2 and a gain of 4.

The fields of ``RATIO``, ``SAT``, ``MOTION``, ``EPS``, ``FRAME_LINES``,
``NOISE`` and ``CTRL.ENABLE`` form the configuration. A write changes the
register at once, but the core uses the configuration only from the next frame
start after a commit has been staged.

Transfers
=========

The slave has no wait states. A transfer is taken when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers get a zero-wait OKAY response.

* Sizes byte, halfword and word are accepted. A write of a byte or a halfword
  changes only its byte lanes (little-endian, ``haddr[1:0]`` selects the
  lanes). A read returns the whole word on ``ahb_hrdata``.
* The response is ERROR, in two cycles as AHB-Lite requires, for an address
  outside the map, a size above word, or an address that is not aligned to
  its size. Such a write changes nothing.
* A write to a read-only bit is ignored with OKAY.
* ``ahb_hrdata`` is valid in the data phase of an OKAY read and 0 otherwise.

Orders where requests meet
==========================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read in the data phase right after a write to the same register
     - returns the new value; registers change at the end of a write's data
       phase
   * - A transfer in the second cycle of an ERROR response
     - taken normally
   * - A commit written while the core is asking for its configuration
       after a core reset
     - the commit wins and sends the current registers
   * - A write 1 to a ``STATUS`` bit in the clock in which a new event of
       that kind arrives
     - the bit stays set; the event wins
   * - A commit written while an earlier one is still pending
     - both are served in order, and the second carries the writes made
       before its transfer starts (``COMMIT`` in the register map)
   * - A commit staged in the core against a frame start
     - a set staged before the frame start is taken applies to that frame,
       otherwise to the next. Because ``hclk`` and ``clk`` are asynchronous,
       the set applies to that frame if ``COMMIT`` clears before ``in_sof``,
       to the next frame if it clears 4 ``hclk`` + 1 ``clk`` cycles or more
       after ``in_sof``, and to either in between
   * - A commit, then ``hresetn`` before ``COMMIT`` reads 0
     - if the core's synchronizer has already taken the request (about one
       ``clk`` period after it rose), the set is staged and applies at the
       next frame start; otherwise it is cancelled. In both cases the core
       keeps a complete set
   * - An AHB transfer while ``hresetn`` is low
     - not taken; ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0
   * - An AHB transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - taken normally
   * - A pixel while ``rst_n`` is low, or in the first ``clk`` cycles after
       it rises
     - dropped, as every pixel is until the next accepted ``in_sof``
   * - An ``in_sof`` in the first cycles after ``rst_n`` rises
     - at the first 4 rising ``clk`` edges after ``rst_n`` rises the frame
       is dropped, with or without ``DROP_ERR``. Later it is dropped with
       ``DROP_ERR`` until the core has staged its configuration, at most
       3 ``hclk`` + 6 ``clk`` cycles after both resets are high, and
       accepted from then on
   * - A frame start during a flush
     - the frame is dropped whole, with ``DROP_ERR`` unless the ``ENABLE``
       that the next frame start would apply is 0
   * - A missing ``in_eof``
     - the frame ends at line ``FRAME_LINES`` with ``EOF_ERR``, then flushes
   * - An ``in_sof`` inside an open frame
     - the open frame ends with its previous line and ``SOF_ERR``, then
       flushes; the new frame is dropped, with ``DROP_ERR`` unless the
       ``ENABLE`` that the next frame start would apply is 0
   * - Two events of one kind while one is in flight to the register bank
     - merged into one; the bit is set once

Resets of one domain
====================

Each reset must stay low for at least three ``hclk`` cycles, so that the
synchronizers of the handshakes settle. A shorter pulse never creates an
event or a torn configuration, but it may lose an event or a commit.

``rst_n`` alone clears the pipeline, the output ports (``out_valid`` low), the
core's configuration and its pending events. A frame that is running is lost
without an error. The register bank is untouched, and the core fetches its
configuration again as described in the design plan. No status bit is set by
the reset itself.

``hresetn`` alone returns every register to its reset value and clears
``STATUS``. The core keeps running the frame and the configuration it has.
An event in flight when ``hresetn`` is asserted may or may not set its bit
after the reset, because it did happen; a reset never creates an event. An
event that arrives while ``hresetn`` is low sets its bit after ``hresetn``
rises, unless ``rst_n`` clears it first.

Revision B0
===========

B0 differs from A0 at the ports only in ``STATUS`` bit 8, ``SLOPE_SAT``,
and in the timing of the read data, which the timing models of each revision
give. It
reads 1 once a slope has clamped in a coefficient that the filter uses in the
current frame. A coefficient counts exactly when its window is centred on a
pixel of the frame, so the windows that the block forms above and below the
frame and beyond its first and last columns never set the bit. An accepted
``in_sof`` clears it. A frame start that is dropped or ignored leaves it as
it is.

The bit is judged in the core and reaches the register bank through a
two-stage synchronizer. A clamp sets the bit before the first output pixel
whose second window holds the clamped coefficient leaves, and an accepted
``in_sof`` clears it within 3 ``clk`` cycles. A frame's last coefficient is
computed during its flush lines, before the frame's last output pixel, so a
read after ``out_eof`` and before the next accepted ``in_sof`` returns the
whole frame's result. At the shortest vertical blanking that window is 12
``clk`` cycles (about 0.11 us at 106 MHz), and each further clock of vertical
blanking adds one.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A clamp and an accepted ``in_sof`` in the same clock
     - the bit is set; the set wins. It cannot happen, because a frame's
       last coefficient is computed at least two line periods before the
       next frame can be accepted
   * - A read whose data phase ends less than 4 ``hclk`` cycles after a set
       or a clear
     - returns either value
   * - A write to ``STATUS`` with bit 8 set
     - bit 8 is read-only and keeps its value; bits 3:0 behave as in A0
   * - ``rst_n`` alone with the bit set
     - the bit clears, and reads return 0 from 4 ``hclk`` cycles after
       ``rst_n`` falls. Bits 3:0 are untouched
   * - ``hresetn`` alone with the bit set
     - the synchronizer clears. A read whose address phase is in the first
       ``hclk`` cycle after ``hresetn`` rises returns 0, and later reads
       return 1 again. No clamp is lost and none is created
