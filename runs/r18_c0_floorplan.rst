======================================================
r18: C0's floorplan, placement repairs and routing
======================================================

C0's plan (the plan's Revision C0 section, reviewed as C0-1 to C0-7) was
laid out with the committed scripts in ``build/c0/`` and its trials beside it
in ``build/c0x/``, all at 6 threads on B0's synthesized netlist (32,093
cells). Each trial ran to GDS, because the whole flow takes about 3 minutes
at this size, and was judged first at global placement and global route.

Outline
=======

The reviewed outline, 2,572.32 x 1,659.42 um in a die of 4,398,253 um2,
placed and routed at the first attempt. Against A0 (release layout, r15):

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - C0
   * - Tightest area at placement (estimate without the layer adjustments)
     - 118% at (835, 994) um, the 10 um gap of first-pass buffers 0 and 1
     - 115% at (2160, 706) um, the 20 um gap of second-pass buffers 0 and 1
   * - Tightest area at global route
     - 85% at (936, 1267) um
     - 95% at (533, 1123) um, the first-pass crossbar
   * - Metal2, Metal3, Metal4, Metal5 usage at global route
     - 21.8, 16.1, 10.5, 6.2%
     - 27.8, 23.8, 15.8, 8.4%
   * - Edges over the adjusted capacity after global route
     - 1 (2 tracks)
     - 4 (4 tracks, all with free tracks, none short)
   * - Wire length at global route
     - 2,924,331 um
     - about 2,977,000 um

The congestion estimate of the placed cells (RUDY) is in
``doc/figures/erft_hdr_c0_congestion.png`` beside A0's
(``doc/figures/erft_hdr_a0_congestion.png``). The first pass's crossbar in
the north channel's west half and the second pass's sums in the south
channel's east half are the hot areas of both, as the plan expects.

Placement repairs
=================

Global placement ran with and without keeping its timing-driven repairs,
with A0's other margins (trials A and B), and then with C0's margins (C):

.. list-table::
   :header-rows: 1

   * - Trial
     - rebuffer
     - hold
     - fanout and load_slew
     - Setup, flow, slow
     - Hold, flow, fast
   * - A0 (r15)
     - 4,925
     - 1,261
     - 538
     - +1.029 ns
     - +0.125 ns
   * - A: repairs not kept
     - 1,425
     - 1,514
     - 1,665
     - +1.107 ns
     - +0.137 ns
   * - B: repairs kept
     - 4,932
     - 1,189
     - 669
     - +1.231 ns
     - +0.119 ns
   * - C: not kept, ECO mends only ends under 0.08 ns
     - 1,425
     - 487
     - 1,665
     - +1.107 ns
     - +0.080 ns

Without its repairs, the placed timing reads worse, because the timing
repair now happens only at the tree stage. In the final C0 layout (r19)
the placed worst slack is -4.14 ns under ideal clocks (A0: -0.23 ns), on
the coefficient unit's divider, the tree stage's repair ends at +0.80 ns,
and global routing starts at +0.35 ns before its own repair, so detailed
routing starts with timing met.

Without the placer's buffers, placement's own repair builds the wide trees
(``scan_en``, the tie nets, the reset bypass) with ``fanout`` and
``load_slew`` buffers instead, and the tree stage's setup repair adds 1,425
rebuffers where paths need them. In trial A the ECO added 1,029 hold cells
with the full-margin rule, and 2 in trial C. Trial C keeps 2,211 fewer cells
than B at 0.12 ns less setup slack, all of it above 1.1 ns.

Whole sign-off of trial C
=========================

``signoff run signoff/erft_hdr_c0.toml`` on trial C's layout (25 minutes
on 8 threads) passed 28 checks, with setup +1.100 ns (func, slow corner),
hold +0.069 ns in all three modes, IR drop 0.062%, the die goal and the
throughput and latency goals. It failed two::

   FAIL  electrical   19 of 28 items passed, 373 s
       fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_leaf_0_hclk/X 9 (at most 8)
   ERROR record       0 of 1 items passed, 0 s

The B0 spare flip-flops of ``hclk`` are moved onto the status
synchronizer's leaf after the tree is built, and in C0 that leaf already had
eight sinks. The move now hands the spares' former leaf a flip-flop of its
own from the full leaf, not a synchronizer stage (``u_regs.cfg_req_q``), so
both leaves keep eight. In A0 the leaf had room and nothing moves. The
record needs the ``--record`` run of r19.

Routing adjustments
===================

Global routing of trial C ended with 11 tracks over on 9 Metal2 edges,
single-track excesses in gcells with 2 to 5 adjusted tracks, none short of
physical tracks, and detailed routing left no marker. Two fixes were tried
at once on the placement:

.. list-table::
   :header-rows: 1

   * - Try
     - Edges over after global route
     - Result
   * - Centre gap held to 20% cell density, and routability-driven placement
     - 16 (17 tracks)
     - worse: the cells left the gap and crowded its north mouth (93% at
       (1670, 994) um); routability-driven placement changed nothing
   * - Metal2 adjustment 0.6 in place of 0.65
     - 4 (4 tracks)
     - adopted; setup +1.121 ns, hold +0.082 ns in the flow, no marker
   * - Metal2 adjustment 0.55
     - 8 (8 tracks)
     - no better than 0.6

The density limit and the routability setting were taken out of the
scripts again.
