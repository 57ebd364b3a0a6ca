==================================================
r32: E0's residual overflow, diagnosis and trials
==================================================

r30 left E0's global route 13 tracks over the adjusted capacity after its
repairs, and detailed routing was started with it. This record reads where
the overflow came from, tries the levers that the reading points to, and
gives the figures of each trial at global route. Detailed routing ran only
for the chosen layout (r33). The layer adjustments (Metal2 0.6, Metal3 0.5,
Metal4 0.15, Metal5 0.15) stayed as they are in every trial, and so did the
die, the pins and the macro places.

Each trial ran ``make route`` at 6 threads, from C0's netlist, in a folder
of its own, with ``flow/config_e0.tcl`` and the settings named below on
top. A stage takes under a minute, so a trial took about two. The route
stage stops ahead of detailed routing when its overflow is above
``route_max_overflow``, which was 0 in every trial.

New checks
==========

The route stage now counts the overflow from the router's congestion
report (``route_overflow`` in ``flow/checks.tcl``) after the first global
route and after the repairs' incremental route, and compares the count of a
full route with the total of the congestion table that the router prints,
so that a report that was not written can't pass for a clean route.
Placement's route estimate now uses the same layer adjustments as global
routing (it used none before, so it could not see this overflow), and its
count is printed. A revision that sets ``route_max_overflow`` and
``place_max_overflow`` stops ahead of detailed routing when either count is
above its limit. ``make route-overflow-selftest`` runs the check on eight
written reports and tables (``tests/cases/route_overflow``), three of
which it must stop on; CI runs it.

The first trial, r30's settings with both limits at 0, stopped as it
should::

   place: route estimate 15 tracks over the adjusted capacity on 12 gcell edges
   route: global route 13 tracks over the adjusted capacity on 10 gcell edges
   route: FAIL, overflow above 0, database kept as 4_groute.odb

The router's own summary gave the same 13 tracks on 11 edges; its report
lists 10 entries, which the README now quotes.

Diagnosis
=========

The wide SRAM stack fills the east half of the die from the core's east
edge to x = 859.68 um, and the SRAMs keep every signal off Metal1 to
Metal4 over them, so nothing routes across the stack upright. Every wire
between the north channel (buffers 0 and 2) and the middle channel
(buffers 1 and 3) runs down the spine or round the stack's east end
through the die's 15.36 um margin. At y = 1,600 um, beside buffer 1, r30's
routed DEF had 275 such wires: 214 in the spine, 38 in the east margin and
23 round the narrow SRAMs' west side. They are chiefly

* the capture rows of buffers 0 and 2 (``capture_q[0]``, ``[2]``, 64 bits
  each) on their way to ``aligned_q`` in the middle channel,
* the write data (``write_data_q``, 64 bits), which goes to all four
  buffers' ``A_DIN`` pins, two in each channel at the same x, and
* the repair buffers on both (``load_slew``, ``max_cap``, ``rebuffer``).

The shortest way for a wire whose ends lie east of x = 860 um is the
cell-free corridor along the stack's west side (the halo, x = 830 to 860
um); for one whose ends lie east of about x = 1,250 um it is the east
margin. In r30's routed DEF the corridor with the strap beside it (x = 820
to 864 um) carried 73 to 92 wires from the north channel down to the
middle channel, against an adjusted capacity of 83, while the spine as a
whole used 55% of its capacity. The overflow sat
where the corridor opens into the middle channel, at the corner of buffer
1, and four things added to it:

* the ``VDD`` TopMetal1 strap at x = 824 to 830 um, whose via stacks to
  every rail are 6 um bars of 14 cuts on Metal2 to Metal5, leaving the two
  gcells under it 7 and 13 of 18 vertical tracks;
* the cells of the spine's east strip, which the strap blockage already
  kept off the strap but which stood at 45 to 80% density beside the
  corridor, among them the weight unit's short delay line (67 flip-flops
  along x = 760 to 857 um);
* the repair buffers of the north-south wires, which repair put on the
  straight line across the stack and legalization moved to the nearest
  free row, at x = 822 to 830 um, so that each wire ran into the corridor
  from its buffer;
* the first-pass buffer 1 pins ``A_DIN[0]`` and ``A_BIST_DIN[0]``, 3.3 and
  4.1 um from the SRAM's corner, in the corner gcell with 9 tracks.

Trials
======

Overflow is in tracks over the adjusted capacity and gcell edges (the
report's entries), first for placement's estimate and then for the global
route after the repairs. Setup is the flow's slow-corner figure after the
repairs at global route.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings on top of r30's
     - Placement
     - Global route
     - Setup
   * - v0
     - none
     - 15 on 12
     - 13 on 10
     - +1.041 ns
   * - v1
     - ``rail_via_columns 2``
     - 3 on 3
     - 6 on 6, all in the corridor
     - +1.075 ns
   * - v2
     - v1, cells at most 35% in x = 740 to 829.68, y = 1,300 to 1,760
     - 1 on 1
     - 4 on 4, 3 of them in the east margin
     - +1.075 ns
   * - v3
     - v2, and the router told to spend its 50 congestion rounds
     - 1 on 1
     - 4 on 4, the same route
     - +1.075 ns
   * - v4
     - v1, 25% in x = 720 to 829.68, y = 1,300 to 1,760
     - 0
     - 2 on 1, at buffer 0's pin edge
     - +1.077 ns
   * - v5
     - v4 at 30%
     - 2 on 2
     - 1 on 1, corridor
     - +1.074 ns
   * - v6
     - v4 from y = 1,240
     - 3 on 3
     - 4 on 4
     - +1.129 ns
   * - v7
     - v1, 10% in x = 790 to 829.68, y = 1,300 to 2,124, and 30% in x =
       720 to 790, y = 1,300 to 1,760
     - 2 on 2
     - 1 on 1, corridor
     - +1.184 ns
   * - v8
     - v1, 20% in x = 760 to 829.68, y = 1,300 to 2,124
     - 3 on 3
     - 2 on 2, corridor
     - +1.240 ns
   * - v9
     - v7, and a further 20% of Metal2 and Metal4 held back in the
       corridor (x = 820 to 860, y = 1,380 to 2,124)
     - 2 on 2
     - 9 on 7 against the reduced capacity
     - +1.085 ns
   * - v10
     - v7, 30% in the middle channel's west end (x = 829.68 to 960)
     - 6 on 6
     - 19 on 16, most in the east margin
     - +1.156 ns
   * - v11
     - v4, 30% in the middle channel's west end
     - 6 on 6
     - 9 on 9
     - +1.211 ns
   * - v12
     - v1, no cells in x = 790.08 to 829.68, y = 1,411.7 to 2,094.62, and
       30% in x = 720 to 790, y = 1,300 to 1,760
     - 0
     - 3 on 3, east margin
     - +1.021 ns
   * - v12b
     - v12 without the 30% area
     - 0
     - 3 on 3, corridor
     - +1.069 ns
   * - v13
     - v12, and ``aligned_q[0]``, ``[2]`` held in the north channel
     - 174 on 97
     - 256 on 135
     - +0.274 ns
   * - v14
     - v12, 30% in the east ends of the middle and north channels
     - 0
     - not reached: the tree stage stopped on ``clk`` skew of 0.733 ns
       against its 0.6 ns limit
     - -
   * - v14b
     - v12, 30% in the middle channel's east end (x = 1,544 to 1,644)
     - 0
     - 2 on 2, at both ends of the corridor
     - +1.019 ns
   * - v16
     - v1, no cells and no rows in x = 790.08 to 829.68, y = 1,300.32 to
       2,124.36, and 30% in x = 720 to 790, y = 1,300 to 1,760 (chosen)
     - 0
     - 2 on 2, east margin
     - +1.064 ns

What the trials showed:

* **Rail stacks** (v1). Two cut columns in each rail's stack, in place of
  14, keep 16 to 18 of the 18 tracks under a strap, and took the overflow
  from 13 to 6 tracks. Each stack carries one rail's current over about
  105 um of cells, some microamperes; r31 read 0.052% of drop against the
  3% limit.
* **Cell density** (v2, v4 to v8). Holding the spine's east strip at 25 to
  35% took it to 1 to 4 tracks, but the last track moved from run to run
  between the corridor's two ends, the east margin and buffer 0's pin edge.
  The repair buffers, inserted after global placement, still stood at x =
  822 to 830 um: v7's 10% strip held 122 cells after the repairs, 39 of
  them repair buffers.
* **Router effort** (v3, and the same route with timing weights off and a
  second incremental pass, not listed): no change. The router ends once
  every edge that is over has free physical tracks. A reserve in the
  corridor (v9) moved wires west but left the router one or two tracks
  over whatever capacity it was given, so it cures nothing.
* **Where cells may stand** (v10, v11, v13). Holding the middle channel's
  west end sparse pushed its cells east and more wires into the east
  margin. Keeping the north buffers' alignment rows beside their capture
  rows halves the bits that cross, but the placer packed them and their
  loads into the north channel's west end and timing fell to +0.27 ns.
* **Free strip** (v12, v16). With no cells at all in a 40 um strip west of
  the corridor, the repair buffers stand west of it and the wires spread
  over 70 um of free tracks; the corridor kept within its capacity, and
  placement's estimate was clean. Without the 30% area behind it (v12b) the
  corridor's south end was over again. The first form of the strip (v12)
  made the pin placer move 157 pins, since it came before them; in v16 it
  comes after the pins, which then equal release 1.3's, and its rows are
  cut, so that no rail or rail stack runs through it.

In every trial that cured the corridor, one or two tracks stayed over in
the east margin, at the corners of buffer 0 or buffer 1: the wires of the
channels' east halves have no other way round the stack that is less than
about 1,000 um longer, and the router fills the margin to its capacity and
ends with one over at one end or the other. A wider margin would need a
wider die or a narrower stack, which this job does not allow.

Choice
======

v16 is E0's new layout (``flow/config_e0.tcl``): the rail stacks, the free
strip and the density area. It cures the overflow at the corner that r30
named, with placement's estimate clean, and leaves 2 tracks on 2 edges in
the die's east margin beside buffer 0's north-east corner, x = 1,648.8 to
1,659.84 um, y = 2,080.8 to 2,095.2 um, with 28 of 28 tracks used and one
more. ``route_max_overflow`` is 2 and ``place_max_overflow`` 0, so that a
layout beyond that residual stops before detailed routing. r33 closes it.
