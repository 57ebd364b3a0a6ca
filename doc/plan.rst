==========================
Erft-HDR design plan
==========================

Erft-HDR merges the long and the short exposure of a staggered HDR sensor
into one 20-bit linear pixel. It sits between the stagger buffer and the tone
mapper. A weight unit decides how much of the long exposure each pixel keeps,
a guided filter smooths that weight along the edges of a luma guide, and a
blend unit mixes the two exposures with the smoothed weight.

The block is one flat level, ``erft_hdr``, in IHP SG13G2. It contains about
31,000 standard cells and ten single-port SRAMs and runs at 106 MHz. Revision
A0 is taped out first. Revision B0 is a metal-only change of A0 that uses the
spare cells placed in A0.

This document is the specification. The ports and registers are specified in
the interface description, and the review findings are kept in the design
review table.

Rates and latency
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 106 MHz (period 9.433 ns)
   * - Line
     - 1,280 pixels at one pixel per clock, then at least 16 clocks of
       blanking (1,296 clocks, 12.23 us)
   * - Frame
     - 1 to 2,047 lines, 960 by default; a 1280x960 frame at 60 frames/s
       gives 1,363 line times a frame
   * - Throughput
     - 1280/1296 = 0.988 output pixels per clock inside a frame
   * - Latency
     - 52 clocks after four input line periods, for every pixel

The latency is exact within the limit of the measured line period (see Flush).
Let ``T(x, y)`` be the clock in which pixel ``x`` of line ``y`` is sampled at
the input ports. Its merged pixel is presented at the output ports in clock
``T(x+4, y+4) + 48``. Columns past 1,279 count on from the line's last pixel
(``T(1279+k, y) = T(1279, y) + k``), and lines past the frame's last are the
flush lines described below. With a constant line period ``P`` the latency is
therefore ``4P + 52`` clocks. Four line periods and four clocks are inherent,
because each of the two 5x5 windows is centred two lines and two columns back.
The remaining 48 clocks are pipeline stages.

Pixel stream
============

Each valid clock brings a 12-bit long exposure ``L`` and a 12-bit short
exposure ``S``, with the markers ``in_sof`` (first pixel of a frame),
``in_eol`` (last pixel of every line) and ``in_eof`` (last pixel of the
frame). Neither side has back-pressure. The markers count only in clocks with
``in_valid`` high.

Lines
-----

A line starts with the first valid pixel that arrives at least 17 clocks after
the previous line's last pixel, and it lasts exactly 1,280 clocks. The block
counts columns itself, so a line always has 1,280 pixels. The following are
line errors. Each sets status bit ``LINE_ERR`` and changes nothing else.

* ``in_valid`` low inside a line. The missing slot repeats the previous
  pixel's ``L`` and ``S``.
* ``in_eol`` on another column than 1,279, or missing on column 1,279. The
  line still ends at column 1,279.
* ``in_eof`` on another column than 1,279. It is ignored.
* ``in_sof`` on another column than 0. It is ignored.
* A valid pixel in the first 16 clocks after a line's last pixel. It is
  dropped.

Frames
------

A frame starts at an ``in_sof`` on the first pixel of a line, if the block is
idle, enabled and configured. It ends at the first of these events.

* ``in_eof`` on the last pixel of a line. That line is the frame's last.
* The end of line number ``FRAME_LINES`` (960 by default) without ``in_eof``.
  ``EOF_ERR`` is set.
* An ``in_sof`` on the first pixel of a line inside the frame. The previous
  line is the frame's last, ``SOF_ERR`` is set, and the new frame is dropped
  as below, because the block is not idle.

Pixels that arrive outside a frame are dropped without an error, and line
errors are counted only inside a frame. A frame whose ``in_sof`` arrives while
the block is not idle (during the flush) is dropped whole and sets
``DROP_ERR``. So is a frame that starts before the core holds a configuration
(after a core reset, see below). While the ``ENABLE`` that the next frame
start would apply is 0, a frame start is ignored without ``DROP_ERR``, during
a flush too. An ``in_sof`` inside an open frame still ends that frame with
``SOF_ERR``. One lost marker therefore costs at most one frame. A
``FRAME_LINES`` of 0 counts as 2,048.

Flush
-----

After a frame's last line, frame control runs four flush lines. When an
``in_sof`` ends the frame, the first flush line starts with that ``in_sof`` or
one line period after the last line's start, whichever comes later, so with
irregular line timing the last four rows of such a frame may leave late. They
move the last four rows out of the two windows with the same latency as the
others. Each flush line lasts 1,280 clocks and starts one line period after
the previous line's start. The line period is measured on the frame, as the
clocks from the first pixel of the second-to-last line to the first pixel of
the last line. The period counts up to 65,535 clocks. A longer one is taken as
65,535, so the frame's last four rows leave early. A frame of one line uses
1,296. The block is idle again 64 clocks after the last flush line ends, so
the shortest vertical blanking is four line periods plus 64 clocks. A 1280x960
frame then needs 964 line periods, well within the 1,363 of a 60 frames/s
stream.

The flush timer and the line-period counter run on the ungated clock, and the
timer opens the root clock gate before each flush line. Vertical blanking of
any length and horizontal blanking above 64 clocks therefore keep the latency,
within the limit of the measured period.

Arithmetic
==========

The figures below are exact. The reference model in ``model/`` implements
them, and the RTL and the testbench must agree with it bit for bit. ``G`` is
the parameter ``GUIDE_BITS`` (7 to 9, 9 as built). ``floor`` rounds towards
minus infinity, ``>>`` is an arithmetic shift right (a floor), and
``clamp(v, lo, hi)`` limits ``v`` to ``[lo, hi]``. Register fields are named
as in the interface description.

Weight unit
-----------

The weight ``p`` (0 to 255) is the long exposure's share. It is the smaller of
a saturation weight and a motion weight.

::

   ws  = 255                                          if L <= SAT_KNEE
       = 255 - min(255, ((L - SAT_KNEE) * SAT_SLOPE) >> 4)   otherwise

   sp  = min(S * RATIO, 4095)                         short exposure, long scale
   d   = |L - sp|
   k   = L >> 8,  f = L & 255
   n   = NOISE[k] + (((NOISE[k+1] - NOISE[k]) * f) >> 8),  NOISE[16] = NOISE[15]
   thr = (n * MOTION_THRESH) >> 2
   e   = max(0, d - thr)
   wm  = 255 - min(255, (e * MOTION_GAIN) >> 4)

   p   = min(ws, wm)

``SAT_SLOPE`` and ``MOTION_GAIN`` have four fraction bits and
``MOTION_THRESH`` two. The noise table holds the noise level of ``L`` at
``L = 0, 256, ..., 3840`` and is interpolated linearly. Note that the
threshold compares ``d`` with the noise of ``L`` alone. At a ratio of 16 the
noise of ``S * RATIO`` is about twice that, so the default of three noise
levels lowers ``p`` on about half of the unsaturated pixels of a noisy scene.
Tune it for the sensor.

Guide
-----

The guide is a fixed function of the two exposures::

   I = (L + S) >> (13 - G)

It is not stored. It is computed again for each row of the first window and
for the centre pixel at the blend.

First pass
----------

For the 5x5 window centred on pixel ``(x, y)`` the first pass forms four box
sums over the 25 pixels (rows and columns replicated at the edges, see below)::

   SI  = sum I        SP  = sum p
   SII = sum I*I      SIP = sum I*p

Coefficient unit
----------------

Variance and covariance are kept as exact integers, scaled by 625::

   var = 25*SII - SI*SI            (never negative)
   cov = 25*SIP - SI*SP
   den = var + (EPS << (2G - 12))

``EPS`` is the register field. At ``G = 8`` it adds ``EPS * 16 / 625`` to the
variance, in squared guide steps.

The slope ``a`` is a signed 6-bit value in steps of ``2^-(G-4)`` weight steps
a guide step, which is 1/16 at ``G = 8``. Its range is -2.0 to +1.9375 in
8-bit guide steps whatever ``G`` is::

   t   = floor(2^(G-3) * |cov| / den)          (t = 0 when den = 0)
   m   = (t + 1) >> 1                           magnitude, rounded half up
   a   = clamp(sign(cov) * m, -32, 31)
   clamp_sel = (sign(cov) * m < -32) or (sign(cov) * m > 31)

``clamp_sel`` is the slope-saturation event. It stays a named net in A0,
because B0 reports it.

The offset ``b`` is a signed 10-bit value in weight steps. It is referred to
the guide's mid-scale ``M = 2^(G-1)``, so that it stays small at bright edges::

   num = (SP << (G-4)) - a * (SI - 25*M)
   D   = 25 << (G-4)
   b   = clamp(floor((2*num + D) / (2*D)), -512, 511)

The divider follows "Energy-efficient VLSI realization of binary64 division
with redundant number systems" (Naga Sandhya Rani and Bala Krishna), section
on binary carry-save partial remainders, and "A digit-serial divider for fine
grain heterogeneous parallel-pipelined processing" (Fiallos-Aguilar and
Duprat) for the pipelined form.
The divisor is normalized, the partial remainder stays in carry-save form,
each quotient digit is chosen from a few leading bits, the quotient is
converted on the fly, and the final remainder's sign corrects the last digit.
The recurrence is unrolled over pipeline stages, so the unit accepts one
division a clock. Only the bits that ``t`` needs are developed. The clamp
follows from ``t`` alone: ``clamp_sel`` is 1 when ``t >= 63`` for a positive
and ``t >= 65`` for a negative covariance, which is
``2^(G-3) * |cov| >= 63 * den`` or ``>= 65 * den``, so a comparison ahead of
the recurrence can decide it.

Second pass
-----------

``a`` and ``b`` travel as one 16-bit word a pixel (``a`` in bits 15:10, ``b``
in bits 9:0). The second pass forms their 5x5 box sums with the same edge
replication::

   SA = sum a         SB = sum b

Blend unit
----------

The smoothed weight uses the guide of the centre pixel and refers it to the
same mid-scale as the offset::

   qn = SA * (I - M) + (SB << (G-4))
   q  = clamp(floor((2*qn + D) / (2*D)), 0, 255)

The merged pixel is::

   out = (q * L + (256 - q) * S * RATIO + 128) >> 8

It fits 20 bits for every ``RATIO`` up to 255. Inside a saturated area ``q``
is 0 and ``out`` is the short exposure on the long scale. Within two pixels of
a saturation edge the smoothed weight can stay above 0 (up to about 40 on the
test scenes, as the unquantized filter also gives), so a little of the clipped
long exposure is mixed in there.

Formats
-------

The split of the 16-bit word into a 6-bit slope and a 10-bit offset follows
from the ranges. The offset at mid-scale needs ``|b| <= 255 + 2*128``, so ten
bits hold it at integer precision. Because ``b`` is computed from the rounded
slope, the slope's rounding error scales with the distance of ``I`` from its
window mean, not from ``M``. The reference model compares the smoothed weight
with an unquantized guided filter on the test scenes. Away from pixels whose
second window holds a clamped slope, the error is at most
``1 + s/32`` weight steps, where ``s`` is the mean over those windows of
``|I - mean I|`` in 8-bit guide steps. The 1 covers the rounding of ``b`` and
``q``. On the scenes this bound is at most 6.4 and the largest error seen is
3.1 steps, with a mean of 0.16 to 0.26. Next to a clamped slope the error
reaches 9.8 steps at the default ``EPS``. A split of 5 and 11 bits doubles the
error away from clamps, and one of 7 and 9 bits clamps the offset at bright
edges, so 6 and 10 bits are kept. The figures are in the model report of the
run records.

The default ``EPS`` of 0x2000 (about 210 squared guide steps) leaves the
gradient and noise scenes unclamped with a factor of two in hand. A larger
value removes the clamps at hard edges but darkens highlights there, by 7.5%
at 0x4000 against 4.3% at the default. Sharp weight edges clamp at any useful
``EPS``, so B0's slope-saturation bit is expected in most real frames.

Edges
=====

Rows and columns are replicated at the image edges in both passes. The window
at ``(x, y)`` uses pixel ``(clamp(x+i, 0, 1279), clamp(y+j, 0, H-1))`` for
``i, j`` in -2 to 2, where ``H`` is the frame's line count. The first pass
replicates input pixels. The second pass replicates coefficients, never
computing coefficients for rows or columns outside the image.

Units and pipeline
==================

Every unit runs on every clock and carries a valid bit and the frame and line
markers beside the data, so no stage ever stalls. The 48 pipeline stages are
divided as below. Each unit's depth is a constant in the RTL package.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Stages
   * - Pixel input
     - port registers, framing checks, idle detection; never gated
     - 2
   * - Weight unit
     - saturation ramp, noise table, motion weight
     - 5
   * - First pass
     - line-buffer read alignment, guide, row selection, products, vertical
       adder trees, horizontal running sums
     - 8
   * - Coefficient unit
     - variance, covariance, divider, clamp, offset
     - 18
   * - Second pass
     - line buffers, row selection, vertical and horizontal sums
     - 6
   * - Blend unit
     - smoothed weight, merge, output register
     - 9
   * - Total
     -
     - 48

The running sums close in one clock, because a pixel arrives every clock.
Each is a register, a carry-save stage that adds the entering column and
subtracts the leaving one, and a carry-propagate add. The widest sums
(``SII`` and ``SIP`` at ``G = 8``) need 21 bits, so the add is 22 bits with
the sign (24 bits at ``G = 9``). At a line start the sum register is loaded
with five times the first column, and the two columns after the line's last
are the last column again.

Frame control counts rows and columns, measures the line period, runs the
flush, computes for each line which stored row each window position takes
(edge replication), and drives the unit clock-gate enables. It runs on the
ungated clock.

Memories
========

All ten memories are the kit's single-port macros, each behind a wrapper. A
line holds 1,280 pixels and a word holds two, so a line uses 640 words. One
read and one write every two clocks keep pace with the stream on a single
port.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Word (two pixels)
     - Use
   * - 4, first-pass line buffers
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2 x (``L`` 12, ``S`` 12, ``p`` 8)
     - rows ``r-1`` to ``r-4`` of the first window
   * - 4, second-pass line buffers
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 2 x (``a`` 6, ``b`` 10)
     - four earlier rows of the second window
   * - 2, exposure delay
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 2 x (``L`` 12, ``S`` 12), 16 bits masked
     - one 2,048-word store of three 640-word row slots

The line buffers rotate. Row ``r`` is written into buffer ``r mod 4``, over
row ``r-4``, after that word has been read. Because the box sums do not depend
on the order of the rows, each window position selects its buffer (or the new
row) by a select that frame control computes once a line, which also does the
edge replication.

The exposure delay is written with the first window's centre row as it is read
from the line buffers, and read two rows later at a column that lags the write
by the pipeline's depth. Its three slots never collide. Each stream uses the
store every other clock. A write that meets a read on the same macro in one
clock waits one clock in a holding register, and this holds for every blanking
length, because the distance between the two streams changes at each line
start. An assertion in the RTL checks that no macro ever sees a read and a
write in the same clock.

The read path of these macros sets the clock. Their clock-to-output is 7.27 to
7.44 ns at the slow corner, so with the 5% derate, 0.3 ns of uncertainty and
the capturing flip-flop's setup about 1.0 ns remains of the period. Every data
output is therefore captured in a flip-flop at the macro's edge, with no logic
in between, and the macro clocks may arrive up to 0.4 ns before those
flip-flops. The BIST pins are tied inactive and ``A_DLY`` is tied to 1, as the
datasheet asks. ``A_MEN`` is low outside a read or a write.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - ``clk``
     - 9.433 ns (106 MHz)
     - 40 ns (25 MHz)
   * - ``hclk``
     - ``hclk``
     - 15.151 ns (66 MHz), asynchronous to ``clk``
     - 40 ns

Uncertainty is 0.3 ns for setup and 50 ps for hold in both modes. Timing holds
at the slow corner (1.08 V, 125 C) with 5% OCV, and hold also at the fast
corner. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1, in ``func``
mode both are 0.

Crossings
---------

The two functional clocks are asynchronous, and only these signals cross.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - Configuration request
     - ``hclk`` to ``clk``
     - two-stage synchronizer, level
   * - Configuration acknowledge
     - ``clk`` to ``hclk``
     - two-stage synchronizer, level
   * - Configuration data
     - ``hclk`` to ``clk``
     - held data, qualified by the synchronized request
   * - Configuration wanted
     - ``clk`` to ``hclk``
     - two-stage synchronizer, level
   * - Event request, one per status bit
     - ``clk`` to ``hclk``
     - two-stage synchronizer, level
   * - Event acknowledge, one per status bit
     - ``hclk`` to ``clk``
     - two-stage synchronizer, level

A commit is a four-phase handshake. The register bank copies its registers
into hand-over registers, which have no reset and change only while both the
request and the acknowledge are low, and then raises the request. The core
stages the hand-over data in the clock in which it first sees the request,
even while idle, and raises the acknowledge. The bank lowers the request when
it sees the acknowledge, and the core lowers the acknowledge when it sees the
request low. The core applies the staged set at the next frame start. A commit
is therefore taken whole or not at all, and a staged set applies even if the
register bank is reset afterwards.

Each core event (a line error, an early frame start, a missing frame end, a
dropped frame) sets a pending flag in the ``clk`` domain, which is sent by the
same kind of four-phase handshake. The register bank sets the sticky status
bit when it sees the request and raises its acknowledge. Both sides rest at 0,
so a reset of either domain alone never creates an event. Events of one kind
that arrive while one is in flight are merged into the next request.

Resets
------

``rst_n`` resets the core. It is asserted asynchronously and released through
a two-stage synchronizer in the ``clk`` domain. ``hresetn`` resets the register
bank and is released synchronously by the AHB fabric, so it is timed against
``hclk``. A reset of one domain leaves the other running.

* A core reset clears the pipeline, the pending events and the core's
  configuration. The core then raises "configuration wanted", and the
  register bank sends its hand-over registers again through the handshake
  (the defaults if no commit has been made since the bank's own reset). The
  core accepts no frame until that set is staged. Pixels that arrive while
  the core is in reset, or before the next accepted ``in_sof``, are dropped.
* A register-bank reset returns the registers to their defaults, clears the
  status, and cancels a commit that has not been requested yet. It never
  changes the core's configuration, and a request already raised completes.
  The last committed set is then considered lost, so a later core reset
  without a new commit loads the defaults.

With ``test_mode`` at 1 the core reset comes from ``rst_n`` directly, past its
synchronizer, so a shifted pattern never resets the core.

Clock gating and power
======================

A small part of the ``clk`` domain is never gated: the pixel input, the idle
counter, frame control, the reset synchronizer and the commit handshake. The
root gate on ``clk`` closes 64 clocks after the last pixel slot, where flush
lines count as pixel slots, and opens on the next valid input (which the
ungated pixel input holds) and ahead of each flush line. Unit gates close the
weight, first-pass, coefficient, second-pass, exposure-delay and blend units
outside their frame, and the SRAMs get ``A_MEN`` low. The configuration
registers of the core have their own gates, open only while a set is staged or
applied. The register bank's clock is gated by its write enable. Every gate is
an ``sg13g2_slgcp_1`` behind a wrapper, with ``scan_en`` on its test enable.

Each gate opens and closes at a fixed clock of the frame. Let ``E`` be the
clock in which the accepted ``in_sof`` is sampled at the input ports, and
``T`` the clock of the frame's last pixel slot, which is the last flush slot
(``T(1279, last line + 4)`` above). A unit clock is the root clock gated
again, so it has a rising edge in exactly those clocks of the table's window
in which the root clock has one.

.. list-table::
   :header-rows: 1

   * - Gate
     - First edge
     - Last edge
   * - Weight
     - ``E + 1``
     - ``T + 17``
   * - First pass
     - ``E + 1``
     - ``T + 29``
   * - Coefficients
     - ``E + 2``
     - ``T + 49``
   * - Second pass
     - ``E + 2``
     - ``T + 57``
   * - Exposure delay
     - ``E + 2``
     - ``T + 57``
   * - Blend
     - ``E + 2``
     - ``T + 61``

The root clock has an edge in every clock from the one after a valid pixel
is sampled at the ports up to 65 clocks after the slot of that line's last
pixel, which is 64 clocks after that slot enters the port register. A valid
pixel outside a frame starts a line of 1,280 slots in the same way. Ahead of
each flush line the root clock starts 5 clocks before the line's first slot
``F`` (its first edge is in clock ``F - 5``). The root therefore also stops
in horizontal blanking longer than 64 clocks, and so do the unit
clocks. A frame is accepted at the earliest in clock ``T + 64``.

In B0 the coefficient and second-pass gates also stop in horizontal
blanking, as described under Revision B0.

Idle standard-cell power must stay at or below 15% of full-load power, 64
clocks after the last pixel, measured at the typical corner on the routed
netlist with activity from the testbench's workload run. The four flush lines
keep the block busy for about 5,200 clocks after the last input pixel, because
the latency requirement forces them. The idle window therefore counts from the
last pixel slot in the block, flush lines included. The workload run marks
that window, and the flush energy is reported separately.

Test
====

Every flip-flop is a scan flip-flop. There are 16 chains, 14 on ``clk`` and 2
on ``hclk``. No chain mixes clocks, chain lengths are within 10% of the mean
for their clock, and no chain ends on a synchronizer's first stage. Scan
flip-flops are swapped in after the floorplan and stitched by location after
global placement. The scan ports stand in the RTL, with ``scan_out`` tied low
until stitching. ``scan_en`` gets a buffer tree.

Spare cells and B0
==================

Spare cells take 2% of the standard-cell area in two tiers, and the spare
check fails below 2%.

* A small set (NAND2, NOR2, inverter and a tie cell, about 27 um2) in every
  100 um square that holds logic, about 1% in total.
* Full groups (NAND2, NOR2, inverter, AND2, OR2, MUX2, XOR2, AOI21 and a scan
  flip-flop on the nearest clock leaf and scan chain of that region's clock)
  on a 200 um grid and in the register bank, about 1% in total. The groups
  meant for the coefficient and second-pass clock gates were not placed,
  because their search pattern missed the gates' names. The nearest full
  groups are 98 um and 190 um from those gates, and B0 needs only small-set
  cells there.

The spare flip-flops that B0 needs sit on leaves that always clock. The
``clk`` spares are on the frame-control leaf and the ``hclk`` spares on the
ungated leaf of the status synchronizers.

B0 makes two changes with at most 30 spare gates each, by a script on the
routed A0 database. No instance is added, moved or resized, and an XOR of A0
and B0 on the active, poly, implant and contact layers must be empty.

#. The coefficient and second-pass clock gates also close in horizontal
   blanking, once the line's last pixel has left each unit.
#. A sticky slope-saturation bit is set in the ``clk`` domain when the slope
   clamps, cleared at frame start, synchronized by two spare ``hclk``
   flip-flops and read as status bit 8, which A0 reserves and reads as 0.

Revision B0
===========

B0 can use only registers that A0's netlist kept. Synthesis removed the
coefficient unit's stage valid bits and its clamp pipeline, because nothing
at the top reads ``coef_valid`` or ``slope_clamp``, and the second pass never
had stage valid bits. Both changes are therefore built on registers that
carry the same timing: frame control's idle counter and the second pass's
step delay line.

Horizontal-blanking gates
-------------------------

The idle counter ``gate_count_q`` in frame control counts the clocks since
the last pixel slot and never runs on while a line is in progress. In B0 the
coefficient and second-pass gate enables are each ANDed with
``gate_count_q < 48``. The last edge that the coefficient unit needs for a
slot ``t`` is ``t + 36`` and the second pass's is ``t + 43``, so a line's
data has left both units when the counter reaches 48. The counter restarts
on the next valid pixel, in time for the second pass's first step of the
line, and ahead of each flush line.

In B0 the coefficient and second-pass clocks therefore have their last
edge of a line in clock ``L + 49``, where ``L`` is the line's last slot, and
their first edge of the next line in clock ``S + 2``, where ``S`` is that
line's first slot. A flush line ``F`` starts them in clock ``F - 5`` like the
root, and both units have their last edge of a frame in clock ``T + 49``.
With ``b`` clocks of blanking of 48 or more they stop for ``b - 47`` clocks a
line, so not at all at the 16 clocks of the workload, and for 73 clocks at
120, where the root stops for 56.

The enable takes seven spare gates: two NAND2 and an inverter decode the
counter, and a NAND2 and an inverter AND it into each gate's enable. Its
paths start at frame-control registers, which had 7.1 ns of slack into the
two gates in A0.

Slope saturation
----------------

The clamp select ``slope_clamp_sel`` of the coefficient unit counts only for
a coefficient the second pass uses, which the A0 RTL marks with
``stage_valid[8]`` in the same clock. B0 rebuilds that qualifier from kept
registers. Its column part is the step delay's pixel bit
``u_step_delay.stage_q[22][0]``, which is high exactly in the clocks in which
stage 8 holds a window column. Its row part is the first pass's
``centre_valid_q``, captured into the spare flip-flop ``spare_b0_clk_1`` when
the delayed line-start bit ``u_step_delay.stage_q[16][1]`` passes, so that
the flag changes with the line at stage 8. An assertion in the B0 RTL checks
on every ``clk`` cycle that the rebuilt qualifier equals ``stage_valid[8]``.

The sticky bit is held in ``spare_b0_clk_0`` on the frame-control leaf of
``clk``. It is set by a qualified clamp and cleared by ``accept_q``, the
register that marks an accepted frame start, and a set wins over a clear in
the same clock. The two cannot meet, because the last coefficient of a frame
is computed at least two line periods and 64 clocks before the next frame can
be accepted. ``spare_b0_hclk_0`` and ``spare_b0_hclk_1`` on the ungated
status leaf of ``hclk`` synchronize the bit, and the status read ORs it into
bit 8 of ``ahb_hrdata`` when ``STATUS`` is read. Change 2 uses 19 spare
gates, one of them an inverter that taps ``word_q[2]`` below its fanout
limit, and the four B0 flip-flops.

Floorplan
=========

The ten SRAMs cover 2.144 mm2 (six of 784.48 x 336.46 um, four of 416.64 x
336.46 um). About 31,000 cells at about 20 um2 each, plus scan, the clock tree
and repair, add about 0.75 mm2. Utilization is the area of standard cells and
macros over the core area. At 54% that needs a core of about 5.35 mm2, so
2,930 by 1,830 um at 1.6:1. The outline is derived again at RTL freeze from
the cell area of the first routed layout, as below.

The macros have their pins on one long edge and block Metal1 to Metal4. They
stand in three rows, in orientation R0 or MX only, so their supply pins on
Metal4 stay vertical and meet the horizontal Metal5 straps. Every macro faces
its pins to a logic channel. The data flows from west to east in the north
channel, south through a gap in the middle row, and east in the south channel.

.. list-table::
   :header-rows: 1

   * - Row (from north)
     - West part
     - East part
   * - North row, R0, pins down
     - first-pass line buffers 2 and 3
     - none (coefficient unit, register bank, AHB pins)
   * - North channel, about 400 um
     - pixel input, weight unit, first pass
     - coefficient unit
   * - Middle row
     - first-pass line buffers 0 and 1, MX, pins up
     - second-pass line buffers 0 and 1, R0, pins down
   * - South channel, about 400 um
     - exposure-delay control
     - second pass, blend unit, output pins
   * - South row, MX, pins up
     - exposure delay 0 and 1
     - second-pass line buffers 2 and 3

The middle row leaves a gap of about 60 um at the west edge for the
exposure-delay write bus and a gap of about 200 um between its two pairs for
the slope and offset stream. It then needs about 2,760 um, so the rows still
fit if the cell area comes out at 0.6 mm2 (a core of 2,855 by 1,784 um). The
clock root and its gate sit in the centre gap. Each macro keeps a halo of at
least 20 um. The capture flip-flops of a 64-bit macro form a row along its
pin edge, and partial sums are formed for each facing pair of line buffers
before the buses meet.

Outline at RTL freeze
---------------------

The first routed layout (run r04) holds 703,053 um2 of standard cells after
the clock tree, repair and spares, fill left out. With 2,144,408 um2 of macros
the cells and macros cover 2,847,461 um2, so 54% needs a core of 5.273 mm2.
At 1.6:1 that is 2,904.6 by 1,815.4 um. On the kit's site of 0.48 um and row
of 3.78 um the core is 2,904.48 by 1,814.40 um (6,051 sites by 480 rows),
which gives 54.0% and 1.60:1. The die adds 15.36 um at each side and 15.12 um
at the top and bottom, so it is 2,935.20 by 1,844.64 um.

The three macro rows fit. The middle row needs 60 um of west gap, two 64-bit
macros of 784.48 um with 10 um between them, the 200 um centre gap, two
32-bit macros of 416.64 um with 10 um between them, and a 30 um halo at the
east end, 2,712.2 um in all, against 2,904.48 um. Three rows of 336.46 um
leave two channels of 402.5 um each.

Pins are placed by interface: the pixel input on the west edge, the merged
output on the east edge, AHB-Lite, clocks and resets on the north edge, and
the test ports on the south edge.

The power grid uses Metal1 rails, horizontal Metal5 straps and vertical
TopMetal1 straps, and Metal5 straps cross each SRAM's Metal4 supply pins.
Signals use Metal1 to Metal5. Static IR drop must stay within 3% on each of
VDD and VSS, fed only where the chip's TopMetal2 straps cross the block's
TopMetal1 straps. The chip's TopMetal2 straps run east to west at a pitch of
150 um for each net, with VSS half a pitch above VDD. That gives about 380
feed points on VDD and 350 on VSS. The block is flat, so the whole 3% is its
own and there is no hierarchy to time flat.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch for each net
     - Connects to
   * - Metal1 rails
     - horizontal
     - 0.44 um
     - 7.56 um (two rows)
     - TopMetal1, by a stack at every crossing
   * - Metal5 straps over the logic
     - horizontal
     - 2.0 um
     - 52.92 um, VDD and VSS alternate every 26.46 um
     - TopMetal1
   * - Metal5 straps over the SRAMs
     - horizontal
     - 2.0 um
     - 20 um
     - SRAM Metal4 pins and TopMetal1
   * - TopMetal1 straps (block pins)
     - vertical
     - 6.0 um
     - 104.88 um (46 tracks, the 100.8 um asked for rounded onto the tracks)
     - chip TopMetal2

The drop does not size the Metal5 straps. Without them it was 0.065% (r08),
because every rail reaches TopMetal1 at least every 52 um. The straps mesh the
TopMetal1 straps, so that current shares between straps wherever the chip's
feed points lie, and they are sized by the Metal5 tracks the channels need.
Each strap sits midway between two rails, clear of the rail stacks under
every TopMetal1 strap, and takes 6 of the 63 Metal5 tracks in its 26.46 um,
about 10% of Metal5 over the logic. At global route the straps took 8% of
the Metal5 capacity, and Metal5 usage went from 6.5% to 6.2% with no overflow
(r08 against r11), so the channels keep ample room. The drop with the straps
is 0.067% (r11).

The rails are not fed from Metal5. The grid generator feeds rails only from
the lowest strap layer of their grid, and a horizontal Metal5 strap can feed
no horizontal rail, so with Metal5 in the core grid every channel beside the
middle row fails its repair (PDN-0179). The Metal5 straps are therefore built
as a second grid on top of the finished core and SRAM grids.

Sizing
======

``GUIDE_BITS`` sets the width of the guide, the products, the box sums and the
divider, and moves the cell count most. It is set once from the first
synthesis, within 7 to 9, to the value that comes nearest 31,000 cells.

.. list-table::
   :header-rows: 1

   * - GUIDE_BITS
     - Logic cells
     - All cells
   * - 7
     - 28,123
     - 29,593
   * - 8
     - 28,420
     - 29,854
   * - 9
     - 29,428
     - 30,814

Nine bits come nearest, so the block is built with 9 (run r01). The count is
5% under the plan before scan, the clock tree and repair, which bring the
routed block to about 40,500 cells, so the planned size of about 31,000 cells
stands. Logic cells leave out buffers and tie cells, as the sign-off size
check counts them.

Revision C0
===========

C0 is an all-layer derivative that implements B0's function in a die of at
most 4.40 mm2, 18.7% under A0's 5,414,387 um2. Its RTL is A0's with the B0
patch applied, synthesized directly, and its testbench is B0's. Every other
target of this specification holds, except the utilization of about 54%,
which the die goal replaces. A0 and B0 are left exactly as released.

The figures below come from A0's release layout (run r15) unless a run is
named. A cut count is the number of routed nets, supply nets left out, whose
wires cross a line through a gap or a channel. The busiest cut of a channel
is the largest count along it, taken every 10 um.

Outline
-------

The ten SRAMs cover 2,144,408 um2 and A0 holds 703,053 um2 of standard
cells. C0 keeps the three macro rows and their orientations, because every
macro still faces its pins to a channel and the data still flows west to
east in the north channel, south through the middle row and east in the
south channel. The middle row sets the width, the two channels set the
height, and the die goal leaves no room for more.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - C0
   * - Core
     - 2,904.48 x 1,814.40 um
     - 2,572.32 x 1,659.42 um (5,359 sites by 439 rows)
   * - Die
     - 2,935.20 x 1,844.64 um, 5,414,387 um2
     - 2,603.04 x 1,689.66 um, 4,398,253 um2
   * - Aspect ratio (die)
     - 1.59:1
     - 1.54:1
   * - Utilization at A0's cell area
     - 54.0%
     - 66.7%
   * - North channel, between macro edges
     - 402.5 um
     - 385.6 um (102 rows)
   * - South channel, between macro edges
     - 402.5 um
     - 264.5 um
   * - Middle row
     - 60 um west gap, 200 um centre gap, 222 um east of the row
     - flush west and east, 100.1 um centre gap

The die is 1,747 um2 under the goal. A row more adds 9,839 um2 and does not
fit, and two site columns (811 um2 each) would, so any later change of a
channel's height must take its rows from the other channel.

Gaps in the middle row
----------------------

SRAMs block Metal1 to Metal4 and their pins sit on one long edge, so a net
between the north and south channels crosses the middle row only through a
gap, on Metal2 and Metal4. With the global router's adjustments (0.65 on
Metal2, 0.15 on Metal4) and the 0.48 um pitch, a gap offers 2.5 vertical
tracks per micron. Each gap is sized for its A0 count at no more than half
that capacity, because a bus enters a gap from a wide fan and needs room for
detours. A gap narrower than twice the 30 um halo holds no cells. The first
routed layout moved C0's Metal2 adjustment to 0.6 (r18), which adds 0.1
track per micron, and the sizing below keeps the figures of 0.65.

.. list-table::
   :header-rows: 1

   * - Gap
     - A0 width
     - Nets across in A0
     - What crosses
     - C0 width
     - Share in C0
   * - West edge
     - 60 um
     - 24
     - exposure-delay write path
     - none, row flush west
     - -
   * - First-pass buffers 0 and 1
     - 10 um
     - 38 (95% of its tracks)
     - exposure-delay write path
     - 50 um
     - 62 of 125 tracks
   * - Centre
     - 200 um
     - 113
     - configuration, frame control, coefficients
     - 100.1 um
     - 113 of 250 tracks
   * - Second-pass buffers 0 and 1
     - 10 um
     - 22
     - the coefficient unit's own pipeline
     - 20 um
     - 25 of 50 tracks
   * - East of the row
     - 222 um
     - 3
     - coefficient slope bits
     - none, row flush east
     - -

The exposure-delay write path (``centre_word``, 48 bits, with its write and
first-row strobes, 45 of the 62 nets) was split in A0 between the west gap
and the 10 um gap between first-pass buffers 0 and 1, which was full on both
Metal2 and Metal4. Global placement also read its tightest area there (118%
at (835, 994) um). C0 sends all 62 nets through one 50 um gap between those
two buffers, right above the pin edges of the two exposure-delay macros that
they feed. The coefficient unit straddles the middle row east of the centre
gap: A0 placed its last slope and offset stages in the south channel, so its
pipeline crosses between second-pass buffers 0 and 1, and the three slope
bits that used the east end must use that gap in C0. The outer rows cross
nothing (0 wires across each of their 10 um gaps), so those gaps stay at
10 um. The centre gap gets the rest of the width after both channels were
sized, and its 100.1 um leave 40 um of rows between the halos for the clock
root.

Channels
--------

The channels carry the horizontal buses on Metal3 and Metal5 and hold the
logic. With the adjustments (0.5 on Metal3, 0.15 on Metal5) and the Metal5
straps taking 10% of Metal5, a channel offers 3.0 horizontal tracks per
micron of height.

The first pass sets the north channel's load. Each of its four 64-bit line
buffers drives a capture row of 64 flip-flops along its pin edge, and each
row is cut to the 32 bits of the current pixel pair. All four rows and the
new pixel then meet in five 5:1 row selects, one for each window row, which
also give the 48-bit write word of the exposure delay. The products and pair
sums follow, and only 72 bits of box sums and a valid bit reach the
coefficient unit. In A0 the capture rows spread over x = 336 to 1,284 um,
the row selects over 534 to 954 um and the products and pair sums over 1,000
to 1,365 um, and the channel's busiest cut (560 nets at x = 1,130 um) lies
in that crossbar. The south channel's busiest cut (377 nets at x = 2,200
um) lies where the second pass's box sums meet the blend unit.

.. list-table::
   :header-rows: 1

   * - Channel
     - Busiest cut in A0
     - C0 height
     - C0 tracks
     - Share at the A0 count
     - Cell area in A0
     - C0 rows for cells
     - Density at the A0 area
   * - North, with the free north-east corner
     - 560 nets
     - 385.6 um
     - 1,157
     - 48%
     - 471,109 um2
     - 1,190,626 um2
     - 40%
   * - South, with the gap in the south row
     - 377 nets
     - 264.5 um
     - 793
     - 48%
     - 218,151 um2
     - 559,015 um2
     - 39%

Both channels at half their capacity need 624 um of height. At the width
that a 164 um centre gap gives, the die goal leaves only 608 um, so the
centre gap was cut to 100 um, which still holds its 113 nets at under half
its tracks, and the height went to the channels: 650 um, split in the ratio
of the two busiest cuts. The rows for cells are those left after the 30 um
halos, counted in the floorplan, and the placement density of 0.62 is well
above either channel's need.

Pins, grid and clock
--------------------

Pins keep their sides. The pixel inputs are on the west edge within the
north channel, the outputs on the east edge within the south channel, the
clock and core reset on the north edge above the centre gap, the AHB-Lite
ports, ``hclk`` and ``hresetn`` on the north edge east of them, and the test
ports on the south edge in the 150 um gap of the south row.

The grid is A0's: Metal1 rails, Metal5 straps of 2 um every 26.46 um
alternating between VDD and VSS over the logic, Metal5 straps every 20 um
across the SRAMs, and TopMetal1 straps of 6 um at 104.88 um for each net,
which are the block's pins. The chip's TopMetal2 straps at 150 um for each
net cross them in 288 feed points on VDD and 279 on VSS, against about 380
and 350 in A0. The drop in A0 was 0.067% and is set by the rails and their
stacks, so the fewer feed points leave it far below 3%.

The clock root and its gate sit in the centre gap at the middle row's
height, as in A0, at (1,684, 782) um. The farthest SRAM clock pins are those
of first-pass buffer 2 in the north-west corner (1,838 um along the routes)
and exposure-delay buffer 0 in the south-west corner (1,713 um), against
1,923 um in A0, where the insertion delay was 2.68 ns. The macros' clock pins
sit at the middle of their pin edges.

Spares
------

Spares follow A0's two tiers: a small set in every 100 um square of logic,
and full groups on a 200 um grid, beside the coefficient and second-pass
clock gates and in the register bank. The two clock gates are found by
their master (the clock gate cell) and by the unit whose flip-flops their
output clocks, not by instance name, and each must have a full group within
100 um. Both tiers follow the logic's footprint rather than its area, and
C0's rows cover 1.76 mm2 against A0's 2.75 mm2, so they would reach only
about 1.4 to 2.0% of the cell area. Full groups are therefore added in the
densest 100 um squares until the spares reach 2.15% at placement, because
the tree and repair add about 5% more cells after it. The spare check fails
below 2%. The centre gap's rows reach 4.4 um past x = 1,700 um into a square
of their own, where no small set found room in three rounds of
legalization, so that strip is kept free of cells.

Timing repair
-------------

The repair margins are set from A0's reports (run r17).

.. list-table::
   :header-rows: 1

   * - Setting
     - A0
     - C0
     - Reason
   * - Repairs of timing-driven global placement
     - kept
     - not kept
     - 4,656 of A0's 4,925 placement buffers sat on nets that are never timed
       (``scan_en``, the tie-high reset pins) or on paths with over 2 ns of
       slack
   * - Hold margin at the tree and at routing
     - 0.1 ns
     - 0.1 ns
     - the global routes lost 0.05 ns to extraction, and sign-off reads SRAM
       input hold up to 0.06 ns below the flow
   * - ECO hold repair
     - every end to 0.1 ns once one is under 0.08 ns
     - only ends under 0.08 ns, up to 0.08 ns
     - 806 of A0's 846 ECO hold cells padded ends that already met 0.1 ns
   * - Setup margin at routing
     - 0.05 ns
     - 0.15 ns
     - the flow reads register paths up to 0.13 ns better than sign-off
       (95th percentile)

Revision D0
===========

D0 is the 125 MHz speed grade (``clk`` at 8.0 ns). It implements B0's
function cycle for cycle at every port, so the latency stays at exactly 52
clocks after four line periods, and it is a drop-in for C0: the same die,
macro places, pins and supply straps. ``hclk`` stays at 66 MHz, scan at 25
MHz, and the port budgets keep their values in nanoseconds. Its RTL is B0's
with the D0 patch applied, and its testbench is B0's, run with a clock
period of 8.0 ns. A0, B0 and C0 are left exactly as released.

Times in this section count clock edges from the slot ``t`` in which a
column's pixel is sampled at the input ports, as in the RTL. Word ``w`` of
a line holds columns ``2w`` (slot ``t``) and ``2w+1`` (slot ``t+1``).

What limits the clock
---------------------

C0's routed layout was timed at 8.0 ns with C0's constraints otherwise
unchanged (run r21). Only setup in the functional mode fails, at the slow
corner, on 424 endpoints.

.. list-table::
   :header-rows: 1

   * - Kind
     - Failing endpoints
     - Worst slack
   * - SRAM read capture, first-pass buffers
     - 256
     - -0.477 ns
   * - SRAM read capture, exposure delay
     - 96
     - -0.278 ns
   * - SRAM read capture, second-pass buffers
     - 57
     - -0.176 ns
   * - Frame control's window selects
     - 9
     - -0.341 ns
   * - Running sums of the first pass
     - 3
     - -0.313 ns
   * - Blend product
     - 2
     - -0.266 ns
   * - Weight unit's difference gain
     - 1
     - -0.038 ns
   * - SRAM inputs, divider, ports, clock-gate enables, crossings
     - 0
     - -

Hold, recovery and removal, the typical and fast corners and the shift and
capture modes have no miss. An SRAM read cannot be captured in the next
clock at 8.0 ns whatever the layout: the macro's clock-to-output is 7.73 ns
with the late derate at the slow corner, and the capture flip-flop's setup
(0.37 ns) and the uncertainty (0.3 ns) bring the path to 8.40 ns with no
wire and no skew.

SRAM reads over two clocks
--------------------------

Each read in D0 is issued one clock earlier than in C0 and captured two
clocks after its read edge, so the capture row loads in the same clock as
before and every later stage keeps its timing. Each SRAM wrapper contains
its capture row, which loads only in the second clock after a read. The
macro's output changes only on a read or a write-through (the macro's
datasheet, RM_IHPSG13_1P_1024x64_c2_bm_bist, Timing Diagrams), so it holds
its value through the clock after the read whether that clock is idle or
writes with ``A_REN`` low.

A buffer is read at every even column and written at every odd one, so a
read one clock earlier falls on the clock of a write. Every write therefore
moves one clock later, which leaves reads on odd and writes on even edges of
the count within a line. A word is still read before it is overwritten.

.. list-table::
   :header-rows: 1

   * - Memories
     - Read in C0
     - Read in D0
     - Capture
     - Write in C0
     - Write in D0
   * - First-pass buffers 0 to 3
     - ``t+4``
     - ``t+3``
     - ``t+5``
     - ``t+9``
     - ``t+10``
   * - Second-pass buffers 0 to 3
     - ``t+32``
     - ``t+31``
     - ``t+33``
     - ``t+37``
     - ``t+38``
   * - Exposure delay 0 and 1
     - ``t+40``
     - ``t+39``
     - ``t+41``
     - ``t+7``, or ``t+8`` when held
     - ``t+8``, or ``t+9`` when held

The first pass issues its read from frame control's step registers through
the column counter, because no earlier copy of the step exists. The read
enable and the address reach the macros in the clock of the step, with the
next column held in a register so that only a 2:1 select lies between the
line-start bit and the address pins. The second pass and the exposure delay
take the step one stage earlier from their own step delay lines and keep a
register ahead of the macro. The write paths gain one register stage (78
flip-flops in the first pass, 46 in the second). The first pass loads the
exposure delay's write word from its capture row one clock later, at
``t+7``, the last edge at which the row still holds word ``w``, so the
exposure delay writes it at ``t+8`` (``t+9`` when held) and gains no
register.

The first pass's read path starts at frame control's step registers and
passes the line-start select and the read-enable gates. In C0 (r21) the
SRAM inputs had at least 2.05 ns to spare at 8.0 ns (the exposure delay's
write enable), and the first pass's at least 5.2 ns, so the extra logic of a
2:1 select and two gates leaves them far from the limit.

The schedule holds in every case that the pixel interface allows.

* Line start. The first read of a line is word 0 at ``t+3`` (first pass),
  which the step of column 0 issues in its own clock. The previous line's
  last write to the same buffer is at ``t+10`` of column 1,278, at least 11
  clocks earlier, because a line starts at least 17 slots after the last
  pixel of the previous one.
* Line end. The last read is word 639 at column 1,278. The two steps after
  column 1,279 read nothing, and the next read follows at least 18 clocks
  later, so no read ever follows a read in the next clock.
* Frame start. The first lines read buffers that hold earlier rows, as in
  C0. The window selects do not use them.
* Blanking. Any blanking of 16 clocks or more keeps the line-end distances
  above. The unit clocks cover the moved accesses: the first read of a line
  lies 3 clocks after its slot, where the root clock runs from 1 clock after
  the slot (and a flush line's from 5 clocks before), and the second pass's
  last write of a line (``L+39`` for the last slot ``L``) lies before its
  last needed edge ``L+43``, so B0's horizontal-blanking gates stay as they
  are.
* Exposure delay across lines. Its reads of one line run up to 40 clocks
  into the next line's writes, where the two streams can meet on one macro
  in any parity. A write that meets a read waits one clock in the holding
  register, as in C0, so it lands in the clock after a read with ``A_REN``
  low, and never on a read, because reads come every other clock. A held
  write never meets a new request, because requests also come every other
  clock.

Multicycle exceptions
---------------------

The functional constraints allow two clocks from each macro's clock pin to
its own capture row (``set_multicycle_path -setup 2``), and keep the hold
check at the launching edge (``-hold 1``). Nothing else of the macro's
output is read. The timing views of the macro give its clock-to-output arc
on every edge, writes included, so the exception rests on the conditions
below. The assertions sit in the SRAM wrapper, so that every run of the
testbench checks every macro on every clock.

.. list-table::
   :header-rows: 1

   * - Condition
     - Cover
   * - The capture row loads only in the second clock after a read
     - by construction: its load enable is the read delayed by two registers
       of the wrapper, and the equivalence check keeps that in the netlist
   * - No read in the clock after a read
     - assertion: a read with the previous clock's read set is an error
   * - The output holds through the clock after a read
     - the datasheet's timing diagrams, given that no read (above) and no
       write-through (below) falls in that clock. The kit's model behaves so,
       and no simulation can check the silicon
   * - No read and write in one clock (no write-through)
     - assertion: a read with the write set is an error

Other paths
-----------

The other failing kinds are retimed without moving any result to another
clock.

.. list-table::
   :header-rows: 1

   * - Path
     - Change in D0
   * - Window selects in frame control
     - The selects are formed over two clocks: the clamped row's two low bits
       and its match with the newest row first, the select second. The first
       pass loads them one clock later (at ``control_q[4].first``), still
       three clocks before its first use. The second pass loads them 27
       clocks later than that.
   * - Running sums
     - The running update and five times the first column are formed side by
       side, and the line-start bit selects between the two results, so its
       fan-out no longer lies ahead of the carry-save stage.
   * - Blend product
     - The 8 x 21-bit product is split into two 4 x 21-bit partial products
       at stage 7, which stage 8 adds with the rounding constant.
   * - Difference gain of the weight unit
     - Left to synthesis at the 8.0 ns target. If placement still shows it
       failing, it is split like the blend product.

Synthesis reads D0's constraints, so every path is mapped for 8.0 ns.

Clock tree and hold
-------------------

C0's clock skew of 0.546 ns (r19) is a reading, not the tree. The own clock
check read the DEF with parasitics estimated from placement and no routing
layers set. On the flow's extraction the same tree gives 2.199 ns of
insertion and 0.399 ns of skew at the slow corner, and 0.173 ns at the fast
one (r23). The skew is set by the ten SRAM clock pins, which the tree
builder places one or two cells above their gate's registers, so they
arrive 0.23 to 0.33 ns ahead of the registers' mean. Among the registers
alone the skew is 0.173 ns, the west third arrives 0.05 ns later than the
east third, and no gated branch stands apart.

In C0 the lead of the SRAM clocks gave the first-pass reads 0.20 to 0.31 ns
of setup. In D0 the reads have two clocks, so the lead no longer matters to
them, and the SRAM inputs become the tightest SRAM paths: the exposure
delay's write enable keeps about 2.3 ns at 8.0 ns and loses 0.42 ns to the
lead, so the tree builder may clock the SRAMs later than in C0. D0 keeps
C0's tree settings (the root gate in the centre gap, leaf clusters of 8, the
builder's skew bound of 0.4 ns, absolute and not scaled with the period,
which is 5% of 8.0 ns) and plans the SRAM inputs' hold for no lead at all.
At the fast corner, where hold is checked, the lead is only about 0.09 ns
after the common-path credit, and the SRAM data and address inputs need
about 0.35 ns of path for the macro's hold time of 0.389 ns, which hold
repair gives them as in C0. Should the SRAMs lose their lead, r23's figures
put the 35 SRAM hold ends at -0.072 ns before repair, well within what the
tree stage's and the ECO's hold repair mend.

Hold does not depend on the period for register, SRAM and port ends, nor
for the multicycle pairs, whose hold check stays at the launching edge.
D0 adds new hold ends: the first pass's read enable and address now start
at frame control's step registers on the ungated branch, about 0.1 ns later
than C0's ``read_q`` relative to the macro clock, and the 124 flip-flops of
the write stages are new ends. Both are budgeted as new ends, with the flow's
hold margin of 0.1 ns. The tree stage's report records the ten SRAM clock
arrivals and the hold cells added, against C0's.

From release 1.2 the own clock check estimates the DEF's wires on the
flow's signal layers, Metal1 to Metal5, for every revision; without them it
read C0's skew as 0.546 ns (r23). D0 is read a second time on its routed
extraction. Figures of C0 and D0 are compared only in the same reading.

Floorplan and power
-------------------

D0 keeps C0's floorplan, and a macro moves only where a path report shows
the need. The patch adds about 300 flip-flops, which raise the utilization
by about 0.5 points over C0's 66.6%. Dynamic power rises with the clock, to
about 83 mW at full load from C0's 69.9 mW.

The signal pins are not placed by the pin placer: ``flow/pins_c0.tcl``,
generated from C0's routed DEF, puts each where C0 has it, and the own pin
check compares D0's pins and straps with C0's (r27). Three layout settings
differ from C0's, each with its run: a placement density of 0.56, the
TopMetal1 strap columns held to 10% cell density in global placement
(r26), and the root clock gate 12 um west of the centre gap's middle, off
the short ``VSS`` strap (r27). The full spare groups at the two unit clock
gates are placed after the tree, where the tree builder has moved the gates
(r26).

Revision E0
===========

E0 is B0's function at 106 MHz for a second ISP chip, laid out for a
portrait slot: the stagger buffer lies to the north, the tone mapper to the
south and the AHB-Lite fabric to the west. Its RTL is A0's with the B0
patch, synthesized once for C0 and used unchanged, and its testbench is
B0's at 9.433 ns. The die is at most 4,400,000 um2 and 1.5 to 1.7 times as
tall as it is wide. The pixel input is on the north edge, the merged output
on the south edge and AHB-Lite on the west edge, with C0's port budgets.
Signals stay on Metal1 to Metal5 and the grid on Metal5 and TopMetal1, and
the second chip's TopMetal2 straps run east to west over the block as in
the first. A0, B0, C0 and D0 are left exactly as released. As in C0, the die goal
replaces the specification's utilization of about 54%.

A bus count below is the number of distinct nets that leave one group of
registers and macros and reach another through logic, counted on C0's
synthesized netlist before any buffer is added (``scripts/bus_counts.py``
on C0's floorplan DEF). A first-pass buffer's group is its SRAM with its
capture and column registers. Track supply is counted with the global
router's adjustments (0.6 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and
Metal5) and the Metal5 straps' 10% of Metal5. A horizontal channel then
offers 3.0 tracks per micron of height on Metal3 and Metal5, and a vertical
one 2.6 tracks per micron of width on Metal2 and Metal4. Under each
TopMetal1 strap, every rail of the strap's net carries a stack of 6 x 0.44
um pads, one every 7.56 um, which takes 3 of 18 tracks on Metal3 and on
Metal5. Every bus that leaves a channel crosses such a strap column, so a
channel's supply is counted at the strap: 2.47 tracks per micron. As in C0,
a channel or gap is sized to carry its buses at no more than half its
supply.

What crosses
------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Nets
   * - two first-pass buffers (capture and column registers)
     - the first pass's row selects
     - 160
   * - the first pass (write word, addresses, strobes)
     - two first-pass buffers
     - 88
   * - the first pass
     - the coefficient unit
     - 72
   * - the first pass (centre word and strobes)
     - the exposure delay
     - 50
   * - the second pass
     - two second-pass buffers
     - 56
   * - two second-pass buffers
     - the second pass
     - 32
   * - the second pass
     - the blend unit
     - 27
   * - the exposure delay
     - the blend unit
     - 24
   * - the weight unit
     - the first pass
     - 32
   * - the register bank
     - the configuration core
     - about 200
   * - the configuration core
     - the weight unit
     - 172
   * - the register bank
     - AHB-Lite outputs
     - 215

Each pair of first-pass buffers thus puts 248 nets through the mouth of
the channel that its pin edges face. The register bank, the configuration
core and the weight unit exchange the widest buses of the block, so they
belong together, beside the AHB-Lite pins.

Arrangements compared
---------------------

The die is 1,659.84 x 2,649.78 um in every arrangement below (core 1,629.12
x 2,619.54 um, 3,394 sites by 693 rows): 4,398,212 um2 and 1.596 times as
tall as wide. The ten SRAMs need 6,373 um of edge length (six 784.48 um,
four 416.64 um) and are 336.46 um deep.

1. **C0's rows across the die.** Two wide macros side by side take 1,569
   um of the 1,629 um core, so a row leaves at most 60.16 um of gap, 156
   vertical tracks. With the input to the north and the output to the south,
   the data crosses every row between them. Even with the coefficient unit in
   the first pass's channel, the row below it carries the centre word (50),
   the coefficients (16), frame control's second-pass selects (22) and the
   blend's configuration (8): 96 nets, 62% of the gap. With the coefficient
   unit below it, the sums (72) and the centre word make 78%. Rejected.
2. **Turned macros in two edge columns.** Turned by R90, the macros stand in
   a column along the west and the east edge with their pin edges towards the
   middle, and the logic between them is one vertical channel. Two columns
   hold 5,239 um of the 6,373 um, so two wide macros must stand between them,
   unturned: the middle is 956 um wide, and an exposure store of 784 um leaves
   172 um beside it, where the second pass and blend would have to live. A
   turned SRAM's supply pins run east to west on Metal4, parallel to the
   Metal5 straps, so the SRAM grid of A0 to D0 no longer crosses them; every
   macro would need TopMetal1-to-Metal4 stacks through Metal5 instead. Its
   signal pins then lie on a vertical edge on Metal2, the vertical layer, and
   each needs a Metal3 exit. The read wires would be the shortest of the
   three (about 480 um from a pin edge to the row selects). Rejected for the
   172 um passage and the grid.
3. **A stack along each side and a spine between them (chosen).** The six
   wide macros stand in one column of six rows along the east edge, unturned,
   and the four narrow ones in the lower four rows along the west edge. Rows
   are paired back to back with 10 um between their backs, and each pair's
   pin edges face one of three horizontal channels, 203.6 um for the first
   pass's two and 173.6 um for the south one. Between the stacks lies a
   vertical spine of 427.7 um, free from the north edge to the south edge,
   and the north-west corner above the narrow stack is free.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1: rows across
     - 2: edge columns
     - 3: side stacks and spine
   * - Narrowest north-south passage
     - 60 um gap, 156 tracks
     - 172 um beside a store
     - 427.7 um spine, 971 tracks at a strap column
   * - Worst share of a passage at the C0 counts
     - 62 to 78%
     - not computed (the south has no room for its logic)
     - 49% (a first-pass channel mouth)
   * - First-pass read wire, pin-edge centre to row selects
     - about 600 um (C0's)
     - about 480 um
     - 950 to 1,140 um
   * - SRAM grid
     - unchanged
     - new stacks through Metal5
     - unchanged

Arrangement 3 doubles the first pass's read wires against C0's, the one
cost of the portrait slot. The read path is two stages: the SRAM output is
captured at its pin edge, and the column register's output crosses to the
row selects in the next clock. C0 met 9.433 ns with 0.96 ns to spare on the
capture path, and the longer second stage has the whole period less the row
select and the guide.

Floorplan
---------

Coordinates are in the die, in um.

.. list-table::
   :header-rows: 1

   * - Row (from the south)
     - y
     - East stack (x 859.68 to 1,644.16)
     - West stack (x 15.36 to 432.00)
     - Pins face
   * - 6
     - 15.12 to 351.58
     - exposure store 1, MX
     - second-pass buffer 3, MX
     - south channel
   * - 5
     - 525.18 to 861.64
     - exposure store 0, R0
     - second-pass buffer 2, R0
     - south channel
   * - 4
     - 871.64 to 1,208.10
     - first-pass buffer 3, MX
     - second-pass buffer 1, MX
     - middle channel
   * - 3
     - 1,411.70 to 1,748.16
     - first-pass buffer 1, R0
     - second-pass buffer 0, R0
     - middle channel
   * - 2
     - 1,758.16 to 2,094.62
     - first-pass buffer 0, MX
     - free (north-west corner)
     - north channel
   * - 1
     - 2,298.20 to 2,634.66
     - first-pass buffer 2, R0
     - free (north-west corner)
     - north channel

The channels are 351.58 to 525.18 (south), 1,208.10 to 1,411.70 (middle)
and 2,094.62 to 2,298.20 (north). The first review found the channels,
then all 193.6 um, at 52% at the strap columns; 10 um of the south channel
went to each of the other two. The wide stack stands 0.32 um from the
east edge of the core, because 784.48 um is not a whole number of sites.
The data flows from the north. The pixel input and weight unit sit at the
spine's north end below the input pins, and the register bank, the
configuration core and the coefficient unit fill the north-west corner.
The first pass's four buffers face the north and middle channels, and its
row selects, products and running sums fill the spine between them. Frame
control stands in the spine around the middle channel. The second pass's
buffers face the middle and south channels from the west, and the exposure
stores face the south channel from the east, where the blend unit reads
them beside the output pins. The coefficient and second-pass clock gates
take their enables from frame control and stand where the tree builder
puts them, beside their units; the own spare check finds each gate by its
clock and measures its full group's distance.

.. list-table::
   :header-rows: 1

   * - Passage
     - Supply
     - Buses (nets)
     - Share
   * - North channel at the spine (first-pass buffers 0 and 2)
     - 503 tracks
     - 160 + 88 = 248
     - 49%
   * - Middle channel, east half (first-pass buffers 1 and 3)
     - 503 tracks
     - 248
     - 49%
   * - Middle channel, west half (second-pass buffers 0 and 1)
     - 503 tracks
     - 56 + 32 = 88
     - 17%
   * - South channel, east half (exposure stores)
     - 429 tracks
     - 50 + 24 + 7 = 81
     - 19%
   * - South channel, west half (second-pass buffers 2 and 3)
     - 429 tracks
     - 88
     - 21%
   * - Spine, north channel to the middle channel
     - 971 tracks
     - 248 + 72 + 50 + 39 = 409 at most
     - 42%
   * - Spine, middle channel to the south channel
     - 971 tracks
     - 50 + 27 + 16 + 44 = 137
     - 14%

The spine's upper count takes every bus of the north channel down to the
row selects, the sums to the coefficient unit and the centre word to the
exposure delay, and the configuration to the coefficient and blend units
and frame control.

The cells need 703,000 um2 (A0's area) in 1.78 mm2 of rows outside the
30 um halos (C0: 1.76 mm2). That is 39.5% of the rows, and 66.6% of the
core with the macros counted, as in C0.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge and span
     - Pins
     - Mean pitch
     - Reason
   * - ``in_*``
     - north, x 100 to 820
     - 28
     - 25.7 um
     - over the north-west corner and the spine, where the pixel input sits
   * - ``out_*``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
       0 to 13
     - south, x 470 to 820
     - 54
     - 6.5 um
     - the spine's south end is the only free stretch of the south edge
   * - ``ahb_*``, ``hclk``, ``hresetn``, ``scan_in`` and ``scan_out`` 14
       and 15
     - west, y 1,800 to 2,610
     - 92
     - 8.8 um
     - beside the register bank in the north-west corner, whose flip-flops
       the two ``hclk`` chains thread
   * - ``clk``, ``rst_n``
     - west, y 1,250 to 1,370
     - 2
     - -
     - in the middle channel's mouth, on a line with the clock root

The ``clk`` chains are stitched after placement in 60 um bands from the
south edge to the north edge, so their ends lie at every height and no
edge is near all of them. Their ports therefore stay together at the
spine's south end, and the flow buffers the longest port wires (about 2.6
mm to the north end). Shift runs at 25 MHz, so the wire costs a few
percent of the 40 ns period.

Clock
-----

The root clock gate stands in the spine at the height of the middle channel,
(645.6, 1,311.7), on a line with the ``clk`` pin 630 um to its west. The
register bank's ``hclk`` tree stays in the north-west corner. The farthest
SRAM clock pins are first-pass buffer 2's and exposure store 1's (1,593 and
1,566 um from the root along the routes), against 1,838 um in C0, and the
farthest flip-flops stand in the north-west corner (about 1,950 um). C0's
insertion at its reach was 2.29 ns in the own check (r23), within the 3.0
ns limit. E0's reach is about 6% longer at the corner and 13% shorter at
the SRAMs, and counted from the pin (630 um to the root against C0's 955
um) it is shorter everywhere.

Grid and power
--------------

The grid is C0's: Metal1 rails, Metal5 straps of 2 um every 26.46 um
alternating over the logic, Metal5 straps every 20 um across the unturned
SRAMs, whose Metal4 supply pins run north to south, and TopMetal1 straps of
6 um for each net, which are the block's pins and run north to south. The
setting of 100.8 um snaps to the TopMetal1 track grid, so the straps stand
104.88 um apart for each net, 15 on ``VDD`` and 16 on ``VSS``. The chip's
TopMetal2 straps run east to west at 150 um for each net, cross every
TopMetal1 strap, and feed it there: 270 feed points on ``VDD`` and 272 on
``VSS``, against 288 and 279 in C0. The feed assumption is kept. Inside the
die no rail lies more than 52.4 um from a strap of its net. The farthest
rail ends are the ``VDD`` rails at the east end of the channels, 83.5 um
from the last ``VDD`` strap, and 77 um at the west edge; C0 had 82.8 um at
its east edge and a drop of 0.056%.

Spares
------

Spares follow C0's rules: a small set in every 100 um square of logic, full
groups on a 200 um grid and beside the coefficient and second-pass clock
gates, the gates' groups placed again after the tree, and full groups in
the densest squares until 2.15% at placement.

Flow settings
-------------

E0's settings are C0's, with two from D0, each justified by its run: the
TopMetal1 strap columns held to 10% cell density in global placement (r26)
and the unit clock gates' full spare groups placed after the tree (r26).
The floorplan script takes the macro places, the root gate's place and the
pin spans from ``flow/config_e0.tcl``, and finds the macros by master and
instance path; with none of those settings it builds A0's to D0's rows.

The north-south corridor
------------------------

No signal crosses the wide stack upright, since the SRAMs keep Metal1 to
Metal4 over them, so every wire between the north and middle channels (the
capture rows of buffers 0 and 2, the write data to all four buffers and
their repair buffers, about 275 at the height of buffer 1) runs down the
spine or round the stack's east end through the die's 15.36 um margin. The
shortest way for most of them is the 30 um halo along the stack's west
side, which r30 filled from end to end, 13 tracks over the adjusted
capacity at buffer 1's corner. Three settings of E0 since r32 give these
wires room, each with its reason in ``flow/config_e0.tcl``:

* each rail's stack under a TopMetal1 strap has two cut columns in place of
  fourteen, so that the gcells under a strap keep 16 to 18 of their 18
  vertical tracks, where they had 7 and 13;
* a strip 39.6 um wide west of the halo, from the middle channel's mouth to
  the north channel (x = 790.08 to 829.68 um, y = 1,300.32 to 2,124.36 um),
  has no rows and no cells, so that the wires' repair buffers stand west of
  it and the wires spread over 70 um of free tracks;
* the spine beside buffer 1 west of that strip is held to 30% cell density
  in global placement.

The strip costs 0.03 mm2 of rows. Two tracks stay over the adjusted
capacity on two edges of the east margin, at buffer 0's north-east corner,
the only way round the stack's east end (r32, r33).
