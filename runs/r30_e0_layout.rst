==========================================
r30: E0's layout with the review's fixes
==========================================

The second E0 layout was built from commit 412837c (``make e0`` at 6
threads, C0's synthesis of B0's RTL) with the floorplan of the design plan,
Revision E0, as the review left it (design review, E0-1 to E0-7): the
north and middle channels at 203.6 um and the south one at 173.6 um, the
root clock gate at (645.6, 1,311.7) um, and the ports of the two ``hclk``
scan chains (``scan_in`` and ``scan_out`` 14 and 15) on the west edge
beside the register bank, with ``clk`` and ``rst_n`` on the west edge at
y = 1,250 to 1,370 um, in line with the root gate. This is the layout that
release 1.3 signs off: r31 rebuilt it from a clean clone with the same DEF
(md5 e9d04d4c...).

Stages
======

The stages ran in about 2 minutes from the netlist. Figures are the flow's
own, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
     - Routing
   * - Placement (ideal clocks)
     - +0.61 ns
     - -
     - placement's route estimate 6 tracks over on 6 edges; tightest gcell
       121% at (1,627, 1,411) um, the east end of the middle channel
   * - Clock tree, before and after its repairs
     - +0.401, then +1.016 ns
     - -0.151, then +0.100 ns
     - -
   * - Global route, before and after its repairs
     - +0.784, then +1.041 ns
     - -0.010, then +0.100 ns
     - see below
   * - Detailed route
     - +1.030 ns
     - +0.066 ns
     - 0 markers, 3 antenna diodes
   * - ECO on the routed database
     - +1.030 ns
     - +0.084 ns
     - 0 markers

The tree stage's repairs put setup 1.0 ns (11% of the period) above zero,
so the placement was judged good enough to route.

Global routing
--------------

The first global route ended 23 tracks over the adjusted capacity on 20
gcell edges (21 on Metal2, 2 on Metal4), with free tracks left on every one
of them; its tightest area was (475.2, 878.4) um at 97%. After the repairs,
11 edges stayed 13 tracks over the adjusted capacity, all with free tracks.
Ten of them lie at x = 820 to 864 um and y = 1,404 to 1,418 um, in the
spine's east strip at the height of first-pass buffer 1's south edge, where
the spine meets the middle channel; the eleventh lies inside the middle
channel at (882, 1,307) um. All are vertical. The nets that cross them are
chiefly the capture rows of first-pass buffers 0 and 2
(``u_first_pass.capture_q[0]`` and ``[2]``, placed in the north channel at
y = 2,128 to 2,264 um), whose wires run down the spine's east strip to the
first-pass logic, and the weight unit's exposure delay lines
(``u_weight.long_delay``, ``short_delay``), placed along the same strip. The ``VDD`` TopMetal1 strap at
x = 826.8 um, whose via stacks to every rail take part of Metal2 and Metal4
there, cuts the gcells under it to 7 and 13 tracks against 18 beside it
(``build/e0/flow/4_route_congestion.rpt``). C0 ended its first pass with 3
tracks over and its repairs with 2 (r19, same flow).

Detailed routing was started with that residual overflow, against the
flow's rule of no overflow before detailed routing, because the
adjustment holds back 60% of Metal2's tracks and 15% of Metal4's, and no
edge was out of physical tracks. The router left 0 markers at its first
pass, and sign-off's DRC found none (r31). The overflow stays an open item
of E0. No fix was laid out. A wider spine would add tracks there, but the
wide stack already ends at the core's east edge and the die is 1,789 um2
under its area limit, so each micron of spine costs 1.6 um of channel
height, which the channels' own supply (design review, E0-1) does not
spare. It would also move every macro and need a layout and sign-off of its
own.

Congestion
==========

``doc/figures/erft_hdr_e0_r30_congestion.png`` is the congestion estimate
of r30's placed cells (``erft_hdr_e0_congestion.png`` and
``erft_hdr_e0_routed.png`` show r33's layout since). C0's hottest area (``erft_hdr_c0_congestion.png``) is the west half
of its north channel, where the first-pass buffers' read buses meet the
running sums. E0's is the east half of the middle channel and the strap
column at x = 780 to 830 um in the spine: the middle channel carries the
read buses of first-pass buffers 1 and 3 into the spine, and the spine's
cells crowd the channel's mouth. The north-west corner, which holds the
coefficient unit and the register bank, stays below C0's densest band.

Own checks
==========

``make own-checks-e0`` passed on r30's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - C0 (r28)
     - E0 (r30)
   * - Pins on their edges
     - 176
     - 176, with the span of each edge's group
   * - Spares: share, squares with a set, full groups at the unit clock
       gates
     - 2.07%, all 210 squares
     - 2.16%, all 227 squares, within 18 and 17 um
   * - Outline: utilization, aspect ratio (height over width), die area
     - 66.6%, 0.65, 4,398,253 um2
     - 66.64%, 1.596, 4,398,211 um2
   * - Standard cells after layout, fill excluded, and their area
     - 40,355, 700,039 um2
     - 40,281, 699,368 um2
   * - Scan shift through all 16 chains
     - 0 bits wrong
     - 0 bits wrong
   * - ``clk`` insertion and skew, slow corner with macros: placement
       estimate, routed extraction
     - 2.286 and 0.349 ns, 2.199 and 0.399 ns
     - 2.013 and 0.344 ns, 1.923 and 0.409 ns
   * - ``hclk`` insertion and skew, the same readings
     - -
     - 0.783 and 0.018 ns, 0.745 and 0.027 ns
   * - Idle power, 64 clocks after the last pixel slot; flush energy
     - 6.13%
     - 6.29% (2.707 of 43.026 mW), 2,029.2 nJ
   * - Four-state reset check, clock-gate schedule in B0's mode
     - pass
     - pass

The insertion delay is 0.27 ns shorter than C0's, as the plan's reach
estimate gave: ``clk`` enters 630 um west of the root gate, where C0's pin
stood 955 um from it.

The hand-off views (``make handoff-e0``) were written from this layout. The
stand-alone ``func`` SDC read back alone at each corner gave setup +1.0302
ns at the slow corner and hold +0.0844 ns at the fast corner, as the
sessions that wrote the models did.

Sign-off
========

Its whole sign-off run with ``--record`` was cut off by a machine restart
at the slack check. r31 signed the same layout off.
