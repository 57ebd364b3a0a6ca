===========================
Erft-HDR integration guide
===========================

``erft_hdr`` is a flat hard block in IHP SG13G2 with 40,647 placed standard
cells and ten single-port SRAMs. Its outline is 2,935.20 by 1,844.64 um. It runs
``clk`` at 106 MHz and its AHB-Lite slave on ``hclk`` at 66 MHz. Signals are
routed on Metal1 to Metal5 and the supply grid ends on TopMetal1, so you join
the block from TopMetal2. The ports and the register map are specified in the
interface description.

The figures in this guide come from the release run r15, which built A0
and B0 from a clean clone of commit 00ad2a5 and wrote their hand-off
views. They are those of A0 unless the text names B0. Revision C0, B0's
function in a smaller outline, revision D0, C0's drop-in at 125 MHz, and
revision E0, B0's function in a portrait outline for a second chip, have
sections of their own at the end.

Views
=====

``make handoff-a0`` writes the views of revision A0 into ``build/handoff/a0``
from the final database. ``make handoff-b0`` does the same for B0 into
``build/handoff/b0`` and adds the XOR of its base layers against A0
(``xor_a0.rpt``). ``make handoff-c0`` writes C0's views into
``build/handoff/c0``, with a stand-alone SDC of the ``capture`` mode
beside those of ``func`` and ``shift``, and ``make handoff-d0`` and ``make
handoff-e0`` write D0's and E0's into ``build/handoff/d0`` and
``build/handoff/e0`` in the same way. From release 1.3 on, A0's and B0's
views carry the ``capture`` SDC as well, written from the same layouts.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``erft_hdr.gds``
     - layout, with the cells' and SRAMs' layouts merged in
   * - ``erft_hdr.lef``
     - abstract with pins, antenna data and obstructions
   * - ``erft_hdr.v``
     - netlist without supply connections, fill cells removed
   * - ``erft_hdr_pg.v``
     - netlist with ``VDD`` and ``VSS`` connections, fill cells removed
   * - ``erft_hdr_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``,
       ``_fast_1p32V_m40C.lib``
     - timing models of the functional mode, one corner each
   * - ``erft_hdr_slow_1p08V_125C.spef``, ``_typ_1p20V_25C.spef``,
       ``_fast_1p32V_m40C.spef``
     - parasitics of the routed wires, one corner each
   * - ``erft_hdr_func.sdc``, ``erft_hdr_shift.sdc``,
       ``erft_hdr_capture.sdc``
     - constraints of the functional, the scan shift and the scan capture
       mode
   * - ``erft_hdr.md5``
     - checksums of the files above

Each timing model was written in a session that had only its corner loaded,
so the fast model carries the fast clock-to-output. The SRAMs are
characterized at -55 C for the fast corner, the cells at -40 C.

The SDC files stand alone. All numbers are resolved, nothing is sourced,
and each port delay names the register clock pin that lies nearest the mean
clock arrival at all three corners as its ``-reference_pin``. Each file was
read back alone at each corner with the SPEF of that corner and gave the
same worst slack as the session that wrote it. In the functional mode that
is a setup slack of +1.0285 ns at the slow corner and a hold slack of
+0.1343 ns at the fast corner (B0 +1.0285 ns and +0.1339 ns).

Pins
====

Signal pins are 0.20 um wide and reach 0.72 um into the outline. Coordinates
count from the lower left corner of the outline.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span along the edge (um)
   * - North
     - Metal2
     - 90
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn`` and the 86 AHB-Lite pins
     - x = 1,655.4 to 2,042.0, and the nine unread AHB inputs
       (``ahb_htrans[0]``, ``ahb_hwdata[31:24]``) at 2,862.6 to 2,918.0
   * - South
     - Metal2
     - 34
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``test_mode``
     - x = 1,624.2 to 2,006.0
   * - West
     - Metal3
     - 28
     - ``in_valid``, ``in_sof``, ``in_eol``, ``in_eof``, ``in_long[11:0]``,
       ``in_short[11:0]``
     - y = 1,120.9 to 1,459.2
   * - East
     - Metal3
     - 24
     - ``out_valid``, ``out_sof``, ``out_eol``, ``out_eof``,
       ``out_pixel[19:0]``
     - y = 560.2 to 699.0

The clock pins sit on the north edge at x = 1,655.5 um (``clk``) and
2,039.5 um (``hclk``).

Supply
======

``VDD`` and ``VSS`` are pins of ``USE POWER`` and ``USE GROUND`` on vertical
TopMetal1 straps, 6 um wide. The straps alternate every 52.44 um, so a pair
repeats every 104.88 um. That is the planned 100.8 um, snapped to the
TopMetal1 track grid of 2.28 um.

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps
     - Strap centres (um)
     - Your TopMetal2 strap centres (um)
     - Feed points
   * - ``VDD``
     - 27 full-height (y = 14.90 to 1,829.74) and a short one at the west
       edge (y = 721.35 to 1,123.29)
     - x = 92.66 + 104.88 k, k = 0 to 26, and x = 28.82 for the short one
     - y = 15.12 + 150 k, k = 0 to 12
     - 354
   * - ``VSS``
     - 28 full-height (y = 14.90 to 1,829.74, twelve of them reaching
       14.49 or 1,830.15)
     - x = 40.22 + 104.88 k, k = 0 to 27
     - y = 90.12 + 150 k, k = 0 to 11
     - 336

The static IR drop of the block is judged with the supply fed only where your
TopMetal2 straps cross its TopMetal1 straps. The figure therefore assumes
your straps as the table gives them: east to west, one strap of each net
every 150 um, ``VSS`` half a pitch above ``VDD``, and a TopVia2 array at each
crossing. A coarser pitch or a missing crossing raises the drop, and a finer
pitch lowers it.

The block is flat, so the whole budget of 3% on each of ``VDD`` and ``VSS`` is
its share at this level. The sign-off of r15 found a worst static drop of
0.067% (0.81 mV) from the feed points to the cells. Its full-load power at the
typical corner was 69.9 mW, SRAMs included. The drop from your pads to the
feed points, TopMetal2 straps and TopVia2 cuts included, is yours. Keep it
within the chip's budget less the 3% of the block, so that the cells of the
block stay within the chip's total.

Routing over the block
======================

The abstract obstructs Metal1 to TopMetal1 over the whole outline. You may
cross the block on TopMetal2 only, with your supply straps and with signals.
Drop no via into the block other than TopVia2 onto its supply straps. The
parasitics of the block were extracted with nothing above TopMetal1, so wide
signal routes on TopMetal2 over its logic add coupling that the SPEF does not
hold.

Metal5 is the top signal layer of the block and also holds part of its
supply grid. Over the logic it carries straps 2 um wide, one every 26.46 um
with ``VDD`` and ``VSS`` alternating, each midway between two cell rails, and
further straps cross the SRAMs. All of them are joined to the TopMetal1
straps. Route no Metal5 over the block, even with a tool that reads the
abstract without its obstructions, because such a route would cross these
straps and the block's own wires.

Clocks
======

The two clocks are asynchronous to each other, and each crossing between them
is synchronized inside the block. The timing models give the clock tree delay
from each pin to the registers as a minimum
and a maximum clock tree path. The table gives the rising edge for a 0 ns
transition at the pin, and the tables grow with the transition that your
driver gives.

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ns)
     - ``clk`` max (ns)
     - ``hclk`` min (ns)
     - ``hclk`` max (ns)
   * - ``erft_hdr_slow_1p08V_125C.lib``
     - 1.614
     - 1.940
     - 0.663
     - 0.698
   * - ``erft_hdr_typ_1p20V_25C.lib``
     - 1.021
     - 1.240
     - 0.419
     - 0.448
   * - ``erft_hdr_fast_1p32V_m40C.lib``
     - 0.672
     - 0.829
     - 0.285
     - 0.302

Balance your clock tree to these latencies. Where you give the clock pins an
earlier edge, the port timing below moves with it.

Port timing
===========

The models hold setup and hold checks at the inputs and clock-to-output arcs
at the outputs, all against the clock pins. The table gives their range over
the ports, for 0 ns transitions and a 20 fF output load. Clock-to-output runs
from the earliest to the latest arc and already contains the clock latency
above. The negative setup times reflect the same latency.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to output (ns)
     - ``hclk`` to output (ns)
     - ``clk`` setup (ns)
     - ``clk`` hold (ns)
     - ``hclk`` setup (ns)
     - ``hclk`` hold (ns)
   * - slow
     - 2.589 to 4.736
     - 1.318 to 3.513
     - -1.156 to -0.209
     - 0.732 to 1.486
     - 0.067 to 1.214
     - -0.579 to 0.221
   * - typical
     - 1.641 to 3.018
     - 0.826 to 2.204
     - -0.715 to -0.151
     - 0.496 to 0.923
     - 0.033 to 0.755
     - -0.324 to 0.138
   * - fast
     - 1.096 to 1.991
     - 0.553 to 1.463
     - -0.466 to -0.108
     - 0.337 to 0.593
     - 0.008 to 0.494
     - -0.200 to 0.101

On ``clk`` the outputs are ``out_*`` and ``scan_out[13:0]``, 38 in all. On
``hclk`` they are ``ahb_hrdata[23:0]``, ``ahb_hreadyout``, ``ahb_hresp`` and
``scan_out[15:14]``, 28 in all. The arcs are ordered fast < typical < slow, and
the hand-off stops on one that is not.

Resets
======

.. list-table::
   :header-rows: 1

   * - Port
     - Resets
     - Assertion
     - Release
     - In the timing model
   * - ``rst_n``
     - the core (``clk`` domain)
     - asynchronous, at any time
     - synchronized inside by a two-stage synchronizer on ``clk``
     - a setup arc against ``clk`` only, which stands for the 5.0 ns bound on
       the wire to the synchronizer
   * - ``hresetn``
     - the register bank (``hclk`` domain)
     - asynchronous
     - synchronous to ``hclk``, as an AHB-Lite fabric releases it
     - setup and hold against ``hclk``, like an AHB input

Hold each reset low for at least three ``hclk`` cycles. A reset of one domain
leaves the other running. Where your ``rst_n`` comes from a source that is
not timed to ``clk``, treat its arc as asynchronous in your constraints.
With ``test_mode`` at 1 the core reset comes straight from ``rst_n``, past its
synchronizer.

Scan and test pins
==================

All 6,150 flip-flops of the block are scan flip-flops, in 16 chains. No chain
mixes clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Use
   * - ``scan_in[13:0]``, ``scan_out[13:0]``
     - chains 0 to 13, shifted on ``clk``, 407 or 408 flip-flops each
   * - ``scan_in[15:14]``, ``scan_out[15:14]``
     - chains 14 and 15, shifted on ``hclk``, 220 or 221 flip-flops each
   * - ``scan_en``
     - 1 shifts the chains and opens the clock gates through their test enable
   * - ``test_mode``
     - 1 in scan test, takes the core reset past its synchronizer

In the functional mode tie ``scan_en`` and ``test_mode`` to 0. The shift mode
runs both clock pins at 40 ns (25 MHz) as separate tester clocks, with
``scan_en`` and ``test_mode`` at 1 and ``rst_n`` held high. The capture
mode, with ``test_mode`` at 1 and ``scan_en`` at 0, is constrained by
``erft_hdr_capture.sdc``, which release 1.0 did not hand off; section Scan
capture under Revision C0 describes it.

Metal fill and density
======================

The layout of the block holds no metal or active fill, and its density was not
checked. Your fill must cover the outline of the block as well as the rest of
the chip, and density must be checked on the filled chip.

What the timing model leaves out
================================

* Paths inside the block, between registers and across ``clk`` and ``hclk``.
  These are signed off with the block. The writer of the models also drops
  the exceptions with ``-to`` or ``-through``, which are the bounds on the
  crossings.
* The shift mode. The models are written with ``scan_en`` and ``test_mode``
  at 0, so these two pins have no arcs. Time shift with
  ``erft_hdr_shift.sdc`` on the netlist and SPEF.
* Driving cells. The models were written with none, so the transition of
  your drivers indexes their tables.
* Wire RC corners. All models and SPEF files come from the nominal extraction
  (see below). The sign-off of the block timed the slow corner with 12% more and
  the fast corner with 12% less wire capacitance (325.5 and 255.8 pF against
  290.7 pF).
* Ports that do nothing. ``ahb_htrans[0]`` and ``ahb_hwdata[31:24]`` are not
  read, and ``ahb_hrdata[31:24]`` are constant 0, so none of them has an arc.
* Power. The models carry no power data.

Parasitics
==========

The platform has a single set of extraction rules, at nominal RC. The kit
also holds minimum, nominal and maximum rule sets that were generated with
open tools, which the kit's set-up for the open flow leaves switched off. On
this layout their nominal set gives 2.4 times the wire capacitance of the
platform's rules, so the views do not use them. Each corner's SPEF is
therefore the same nominal extraction, named for its corner.

A0 and B0
=========

B0 is A0 with two metal-only changes. They are built from 26 spare gates, 7
for the horizontal-blanking gates and 19 for the slope-saturation bit, and
from the four spare flip-flops kept for B0, two on the frame-control leaf of
``clk`` and two on the status leaf of ``hclk``. No instance is added,
removed, moved or resized. The pins, the outline and the supply straps are
those of A0, and the two abstracts are identical. The XOR compares the 15
base layers of the layer table (active, poly, contact, implants, wells,
buried layer, thick oxide and salicide block). Five of them hold shapes in
both layouts (Activ, GatPoly, Cont, pSD and NWell), and all five are equal,
with no XOR polygon. The other ten are absent from both. The report is
``build/handoff/b0/xor_a0.rpt``. Take all views of B0 from the B0
hand-off nonetheless, because the wires, netlist, parasitics and timing
change.

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - ``STATUS`` bit 8, ``SLOPE_SAT``
     - reads 0
     - reads 1 once a slope has clamped in the current frame, as the
       interface description gives
   * - Coefficient and second-pass clocks
     - stop outside a frame and, with the root clock, in line blanking
       longer than 64 clocks
     - also stop in line blanking longer than 47 clocks, for the blanking
       less 47 clocks of each line
   * - Placed standard cells
     - 40,647
     - 40,647
   * - Flip-flops, all on the scan chains
     - 6,150
     - 6,150
   * - Worst static IR drop
     - 0.067% (0.81 mV)
     - 0.067% (0.81 mV)
   * - Full-load power at the typical corner
     - 69.9 mW
     - 69.9 mW

At the minimum blanking of 16 clocks the new gates of B0 never close inside a
frame, so B0 saves clock power only where your line blanking is longer than
47 clocks.

The B0 timing models have the same arcs as A0's. Compared table by table at
each corner, every arc stays within 1% of its largest table value except
those below, and the clock latencies stay within 8 ps. The read data is later
in B0 for two reasons. The status decode of the new bit loads the register
bank's address and read flip-flops (``u_regs.word_q``, ``u_regs.read_q``),
which also select the read data, and bit 8 passes through two more gates (an
inverter and a NAND2) to its output buffer.

.. list-table::
   :header-rows: 1

   * - Arc, B0 (A0) at 0 ns and 20 fF
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``ahb_hrdata[8]``, latest clock-to-output
     - 3.233 (2.858)
     - 2.035 (1.803)
     - 1.340 (1.194)
   * - ``ahb_hrdata[8]``, earliest clock-to-output
     - 1.792 (1.666)
     - 1.118 (1.051)
     - 0.741 (0.696)
   * - ``ahb_hrdata[23:9]`` and ``[7:0]``, clock-to-output, later by at most
     - 0.125
     - 0.079
     - 0.052
   * - ``scan_in[11]``, setup against ``clk``
     - -0.197 (-0.209)
     - -0.144 (-0.151)
     - -0.103 (-0.108)
   * - ``ahb_haddr[2]``, setup against ``hclk``
     - 0.100 (0.095)
     - 0.059 (0.056)
     - 0.021 (0.019)

The setup and hold tables of ``ahb_hsize[2]`` also move by just over 1% at
the slow and the fast corner, by at most 7 ps. In the port timing table the
``hclk`` to output ranges of B0 are 1.320 to 3.606 ns (slow), 0.827 to
2.263 ns (typical) and 0.554 to 1.501 ns (fast). ``scan_in[11]`` sets the
upper end of the ``clk`` setup range, as given above, and the lower end of
the ``clk`` hold range, which falls to 0.722, 0.491 and 0.333 ns. Every other
range of B0 is within 1 ps of A0's.

Revision C0
===========

C0 has B0's function, ports, registers and timing budgets in a smaller
outline of 2,603.04 by 1,689.66 um (4,398,253 um2, 18.8% under A0). Its
netlist, wires, parasitics and timing models are its own, so take every view
from ``build/handoff/c0``. The figures below come from the C0 layout of run
r19 and its hand-off views.

.. list-table::
   :header-rows: 1

   * - Item
     - B0
     - C0
   * - Outline
     - 2,935.20 x 1,844.64 um
     - 2,603.04 x 1,689.66 um
   * - Placed standard cells, fill excluded
     - 40,647
     - 40,355
   * - Flip-flops, all on the scan chains
     - 6,150
     - 6,161
   * - Scan modes with a stand-alone SDC
     - ``shift``, and ``capture`` from release 1.3 on
     - ``shift`` and ``capture``

The SRAMs keep their rows and orientations. The middle row now runs from
edge to edge, with a 100 um gap in its middle, so nothing of yours may be
placed under the block's outline in any case.

Pins of C0
----------

The pins keep their edges, layers, widths and order. Only their spans
move.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - North
     - Metal2
     - 90
     - x = 1,636.3 to 2,005.9, and the nine unread AHB inputs at 2,416.3 to
       2,586.7
   * - South
     - Metal2
     - 34
     - x = 1,624.3 to 1,713.1
   * - West
     - Metal3
     - 28
     - y = 984.5 to 1,274.3
   * - East
     - Metal3
     - 24
     - y = 407.0 to 535.1

The clock pins sit on the north edge at x = 1,636.3 um (``clk``) and
1,900.3 um (``hclk``).

Supply of C0
------------

The TopMetal1 straps keep A0's width, pitch and x positions from the
west edge. ``VDD`` has 24 full-height straps at x = 92.66 + 104.88 k,
k = 0 to 23. ``VSS`` has 25 at x = 40.22 + 104.88 k, k = 0 to 24, and two
short ones over the centre gap of the middle row at x = 1,647.62 and
1,686.38 um. With your TopMetal2 straps as for A0 (``VDD`` at y = 15.12 +
150 k, ``VSS`` half a pitch above), the block has 288 feed points on ``VDD``
and 279 on ``VSS``. Sign-off of C0 found a worst static drop of 0.056%
(0.67 mV) with the supply fed only there (r19 and r28).

Clocks of C0
------------

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ns)
     - ``clk`` max (ns)
     - ``hclk`` min (ns)
     - ``hclk`` max (ns)
   * - ``erft_hdr_slow_1p08V_125C.lib``
     - 1.656
     - 2.037
     - 0.519
     - 0.557
   * - ``erft_hdr_typ_1p20V_25C.lib``
     - 1.058
     - 1.306
     - 0.333
     - 0.358
   * - ``erft_hdr_fast_1p32V_m40C.lib``
     - 0.713
     - 0.878
     - 0.225
     - 0.242

``clk`` arrives up to 0.1 ns later than in B0 and ``hclk`` about 0.14 ns
earlier, so balance your trees to C0's own models. The clock-to-output
ranges are 2.575 to 4.681 ns on ``clk`` and 1.133 to 2.955 ns on ``hclk``
at the slow corner, and 1.094 to 1.929 ns and 0.476 to 1.222 ns at the fast
corner.

Scan capture
------------

C0 is signed off in a third mode, ``capture``, which the stand-alone
``erft_hdr_capture.sdc`` describes: both clock pins at 40 ns from your
tester, ``test_mode`` at 1 and ``scan_en`` at 0. Pulse ``clk`` and ``hclk``
in separate capture cycles. The two trees are not balanced against each
other, so a pattern that pulses both at once can fail hold on the crossings,
which the mode does not time. ``rst_n`` reaches every core flip-flop through
the reset bypass in this mode, so change it only at the port budget of the
other inputs (0 to 10 ns after the ``clk`` edge), where its recovery and
removal are timed. A0 and B0 meet the same mode too (r16), and their
hand-off carries the same capture SDC from release 1.3 on; read back alone
with each revision's SPEF it gives setup +7.5469 ns at the slow corner and
hold +0.1343 ns (A0) and +0.1339 ns (B0) at the fast corner.


Revision D0
===========

D0 is the 125 MHz speed grade: ``clk`` at 8.0 ns, ``hclk`` at 66 MHz as
before. It is a drop-in for C0. Its outline, macro places, signal pins and
supply straps are C0's (the layout's own pin check compares each pin's
layer, position and size and each strap with C0's routed DEF), and its
ports, register map and behaviour at every port are B0's, cycle for cycle:
a pixel still leaves 52 clocks after it enters. Its netlist, wires,
parasitics and timing models are its own, so take every view from
``build/handoff/d0``. The figures below come from the D0 layout of run r28
and its hand-off views.

.. list-table::
   :header-rows: 1

   * - Item
     - C0
     - D0
   * - ``clk`` period
     - 9.433 ns
     - 8.0 ns
   * - Placed standard cells, fill excluded
     - 40,355
     - 42,314
   * - Flip-flops, all on the scan chains
     - 6,161
     - 6,468
   * - Full-load power at the typical corner, sign-off's workload
     - 69.9 mW
     - 86.7 mW
   * - Worst static drop with the supply fed at the TopMetal2 crossings
     - 0.056%
     - 0.060%

Port budgets are the same in nanoseconds as C0's, not scaled with the
period. The block was timed with ``clk`` inputs arriving up to 4.2 ns after
the edge, ``clk`` outputs given 3.8 ns of external path before the next
edge, and 7.6 ns each way on the AHB-Lite ports of ``hclk``. Your logic
keeps the same time outside the block as with C0; the 1.433 ns that the
shorter period takes comes out of the block's own share, which meets it.
The models' setup and clock-to-output arcs give the exact figures.

Clocks of D0
------------

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ns)
     - ``clk`` max (ns)
     - ``hclk`` min (ns)
     - ``hclk`` max (ns)
   * - ``erft_hdr_slow_1p08V_125C.lib``
     - 1.495
     - 1.891
     - 0.627
     - 0.658
   * - ``erft_hdr_typ_1p20V_25C.lib``
     - 0.960
     - 1.213
     - 0.396
     - 0.423
   * - ``erft_hdr_fast_1p32V_m40C.lib``
     - 0.644
     - 0.812
     - 0.269
     - 0.286

``clk`` arrives about 0.15 ns earlier than in C0 and ``hclk`` about 0.1 ns
later at the slow corner, so balance your trees to D0's own models, not to
C0's. The clock-to-output ranges are 2.789 to 4.304 ns on ``clk`` and
1.244 to 3.197 ns on ``hclk`` at the slow corner, and 1.195 to 1.785 ns and
0.525 to 1.328 ns at the fast corner.

Multicycle paths inside D0
--------------------------

Each SRAM is read one clock earlier than in C0 and its data is captured two
clocks after the read, so the macro's clock-to-output of about 7.7 ns with
derate has two periods. ``erft_hdr_func.sdc`` therefore carries two
exceptions, from the ten SRAM macros to the capture-row registers:
``set_multicycle_path -setup 2`` and ``set_multicycle_path -hold 1``. They
lie wholly inside the block; no port path is excepted, and the timing
models already hold their effect. Keep them if you time the block flat with
its netlist and SPEF. Assertions in the SRAM wrappers check on every
simulation that no read follows a read in the next clock and that the
capture row loads only in the second clock after a read, which is what the
exceptions assume (design plan, Revision D0).

Power of D0
-----------

Dynamic power grows with the clock: 86.7 mW at full load at 125 MHz,
against 69.9 mW for C0 at 106 MHz. The idle share, 64 clocks after the
last pixel slot, is 8.23% of full load (4.48 of 54.46 mW of standard-cell
power), against 6.13% for C0. The TopMetal1 straps are C0's, so the feed
points are C0's 288 on ``VDD`` and 279 on ``VSS``.


Revision E0
===========

E0 is B0's function at 106 MHz, C0's synthesis laid out again for a
portrait slot: the pixel input comes from the north, the merged output
leaves to the south and the AHB-Lite fabric joins from the west. Its
outline is 1,659.84 um wide and 2,649.78 um tall (4,398,211 um2, 1.596 times
as tall as wide). Its ports, register map, port budgets in nanoseconds and
behaviour at every port are B0's and C0's, latency 52 clocks included, and
it has the same three modes. Its wires, parasitics and timing models are its
own, so take every view from ``build/handoff/e0``. The figures below come
from the E0 layout of run r33, which the release run r34 rebuilt with the
same DEF and signed off. Its outline, pins and obstructions equal those of
release 1.3's E0 (r31); only its wiring inside, and so its timing models,
parasitics and pins' antenna figures, differ.

.. list-table::
   :header-rows: 1

   * - Item
     - C0
     - E0
   * - Outline, width x height
     - 2,603.04 x 1,689.66 um
     - 1,659.84 x 2,649.78 um
   * - Placed standard cells, fill excluded
     - 40,355
     - 40,336
   * - Full-load power at the typical corner, sign-off's workload
     - 69.9 mW
     - 70.8 mW
   * - Worst static drop with the supply fed at the TopMetal2 crossings
     - 0.056%
     - 0.22%

The SRAMs stand in two stacks: six 1024x64 macros along the east side and
four 1024x32 macros in the lower part of the west side, with the logic in a
spine between them and in the channels that cross each stack. Nothing of
yours may be placed under the outline.

Pins of E0
----------

Pins keep their layers, widths and depth: Metal2 on the north and south
edges, Metal3 on the west edge, 0.20 um wide and 0.72 um deep. The east edge
has no pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span along the edge (um)
   * - North
     - Metal2
     - 28
     - ``in_valid``, ``in_sof``, ``in_eol``, ``in_eof``, ``in_long[11:0]``,
       ``in_short[11:0]``
     - x = 570.7 to 779.5
   * - South
     - Metal2
     - 54
     - ``out_valid``, ``out_sof``, ``out_eol``, ``out_eof``,
       ``out_pixel[19:0]``; ``test_mode``, ``scan_en``,
       ``scan_in[13:0]``, ``scan_out[13:0]``
     - x = 472.3 to 817.9
   * - West
     - Metal3
     - 94
     - the 86 AHB-Lite pins, ``hclk``, ``hresetn``, ``scan_in[15:14]``,
       ``scan_out[15:14]``; ``clk``, ``rst_n``
     - y = 1,801.4 to 2,225.6, and four of the nine unread AHB inputs
       (``ahb_htrans[0]``, ``ahb_hwdata[26:24]``) at 2,603.6 to 2,609.9;
       ``clk`` at 1,368.8 and ``rst_n`` at 1,251.2

Where the pins stand, and why:

* ``clk`` and ``rst_n`` enter from the west at the height of the middle
  channel, in line with the root clock gate at (645.6, 1,311.7) um, so the
  tree starts 630 um from the pin. Drive ``clk`` from a west-side clock
  source or route it along the west edge.
* ``hclk`` and ``hresetn`` stand among the AHB-Lite pins beside the register
  bank in the north-west corner, which their tree serves.
* The scan chains of ``clk`` (0 to 13) keep their ports on the south edge
  with ``test_mode`` and ``scan_en``, beside the output. The two chains of
  ``hclk`` (14 and 15) run through the register bank and have their ports on
  the west edge with it, 2.6 mm nearer than the south edge.

Supply of E0
------------

The TopMetal1 straps keep their width (6 um), their pitch (104.88 um for each
net) and their x positions from the west edge, and run the whole height of
the outline (y = 14.90 to 2,634.88 um).

.. list-table::
   :header-rows: 1

   * - Net
     - TopMetal1 straps
     - Strap centres (um)
     - Your TopMetal2 strap centres (um)
     - Feed points
   * - ``VDD``
     - 15
     - x = 92.66 + 104.88 k, k = 0 to 14
     - y = 15.12 + 150 k, k = 0 to 17
     - 270
   * - ``VSS``
     - 16
     - x = 40.22 + 104.88 k, k = 0 to 15
     - y = 90.12 + 150 k, k = 0 to 16
     - 272

Your TopMetal2 straps run east to west over the block as for the other
revisions, one of each net every 150 um with ``VSS`` half a pitch above
``VDD``, and the static drop is judged with the supply fed only at their
crossings with the TopMetal1 straps. E0 keeps that assumption: the portrait
outline has fewer straps (31 against C0's 49 full-height ones) but each is 1.57 times as
tall, so the feed points per strap grow and their total (542) stays near
C0's (567). No rail inside the outline lies more than 52.4 um from a strap
of its net. Sign-off of E0 found a worst static drop of 0.22% (2.59 mV) with
the supply fed only there (r34); each rail meets a strap through a stack of
two cuts a layer, which leaves the tracks under the strap to the wires.

Clocks of E0
------------

.. list-table::
   :header-rows: 1

   * - Model
     - ``clk`` min (ns)
     - ``clk`` max (ns)
     - ``hclk`` min (ns)
     - ``hclk`` max (ns)
   * - ``erft_hdr_slow_1p08V_125C.lib``
     - 1.394
     - 1.763
     - 0.564
     - 0.604
   * - ``erft_hdr_typ_1p20V_25C.lib``
     - 0.888
     - 1.119
     - 0.358
     - 0.389
   * - ``erft_hdr_fast_1p32V_m40C.lib``
     - 0.597
     - 0.750
     - 0.245
     - 0.267

``clk`` arrives about 0.27 ns earlier than in C0 at the slow corner, since
its pin lies nearer the root gate, and ``hclk`` about 0.05 ns later, so
balance your trees to E0's own models. The clock-to-output ranges are 2.189
to 4.170 ns on ``clk`` and 1.155 to 3.139 ns on ``hclk`` at the slow
corner, and 0.935 to 1.728 ns and 0.490 to 1.301 ns at the fast corner.
The stand-alone ``func`` SDC read back alone at each corner gives setup
+1.0679 ns at the slow corner and hold +0.0808 ns at the fast corner.

Power of E0
-----------

E0 starts from C0's netlist and runs C0's clock, so its power differs only
by its wires (2.51 m against 2.19 m in sign-off's extraction), its clock
tree and its repair cells. Full-load power at the typical corner is 70.8 mW
against 69.9 mW for C0. The idle share, 64 clocks after the last pixel
slot, is 5.93% of full load (2.570 of 43.345 mW of standard-cell power),
against 6.13% for C0.
