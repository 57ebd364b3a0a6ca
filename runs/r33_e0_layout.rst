==========================================
r33: E0's layout with room for its wires
==========================================

``make e0`` at 6 threads built E0 from C0's netlist with the settings that
r32 chose (commit ec9e99f: rail stacks of two cut columns, the free strip
west of the corridor, 30% density beside first-pass buffer 1, and the route
stage's overflow limits). The die, the macro places and the pins are those
of release 1.3; the DEFs of A0, B0, C0 and D0 rebuilt with the same flow
scripts equal their releases byte for byte (md5 78735608..., b4ee54ef...,
67a48bc5..., 32b3ff60...). E0's final DEF has md5 7fb92c8b....

Stages
======

Figures are the flow's own, at the slow corner for setup and the fast
corner for hold; r30's are beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - r30
     - r33
   * - Placement's route estimate, tracks over the adjusted capacity
     - not counted at the adjusted capacity (15 tracks on 12 edges when
       counted so in r32)
     - 0
   * - Clock tree, before and after its repairs: setup, hold
     - +0.401 then +1.016 ns; -0.151 then +0.100 ns
     - +0.268 then +1.045 ns; -0.128 then +0.094 ns
   * - First global route, tracks over on edges
     - 23 on 20
     - 3 on 3
   * - Global route after the repairs: overflow, setup, hold
     - 13 on 10; +1.041 ns; +0.100 ns
     - 2 on 2; +1.064 ns; +0.071 ns
   * - Detailed route: markers, antenna diodes, setup, hold
     - 0, 3, +1.030 ns, +0.066 ns
     - 0, 3, +1.068 ns, +0.042 ns
   * - ECO on the routed database: markers, setup, hold
     - 0, +1.030 ns, +0.084 ns
     - 0, +1.068 ns, +0.081 ns

The route stage printed::

   route: first global route 3 tracks over the adjusted capacity on 3 gcell edges
   route: placement's estimate 0 tracks over the adjusted capacity on 0 gcell edges
   route: global route 2 tracks over the adjusted capacity on 2 gcell edges
   route: detailed routing done after 11 s, 0 violations, 0 antenna violations

The two edges left over are in the die's east margin beside first-pass
buffer 0's north-east corner, at x = 1,648.8 to 1,659.84 um and y =
2,080.8 to 2,095.2 um, each with 29 wires on 28 tracks of adjusted capacity
(``build/e0/flow/4_route_congestion.rpt``). Detailed routing started with
them, within the stage's limit of 2 tracks, and left 0 markers.

Where the wires went
====================

Wires crossing a line across the corridor and the strip, counted per net
and layer in the routed DEF; the corridor is x = 820.8 to 864 um, whose
gcells now have an adjusted capacity of 97 tracks (83 in r30, with the
14-cut stacks), and the strip with it is x = 790.08 to 864 um.

.. list-table::
   :header-rows: 1

   * - Height
     - r30: corridor
     - r33: corridor
     - r33: strip and corridor
   * - y = 1,407.6 um, the corridor's south end
     - 92
     - 101
     - 165
   * - y = 1,550 um
     - 78
     - 89
     - 152
   * - y = 1,800 um
     - 78
     - 90
     - 149
   * - y = 2,080 um, the north end
     - 86
     - 100
     - 159

The corridor carries a few more wires than in r30, now within the
capacity that the global route gives it, and the strip beside it carries
about 60 more, which r30 had in its cells' nets. At y = 1,600 um, 269 wires
run between the channels (r30: 275), 37 of them in the east margin.

Own checks
==========

``make own-checks-e0`` passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - r30
     - r33
   * - Pins on their edges
     - 176
     - 176, with the span of each edge's group
   * - Spares: share, squares with a set, full groups at the unit clock
       gates
     - 2.16%, all 227 squares, within 18 and 17 um
     - 2.11%, all 221 squares, within 13 and 10 um
   * - Outline: utilization, aspect ratio, die area
     - 66.64%, 1.596, 4,398,211 um2
     - 66.64%, 1.596, 4,398,211 um2
   * - Standard cells after layout, fill excluded, and their area
     - 40,281, 699,368 um2
     - 40,336, 699,486 um2
   * - Repair cells: rebuffer, hold
     - 1,450, 409
     - 1,356, 357
   * - Scan shift through all 16 chains
     - 0 bits wrong
     - 0 bits wrong
   * - ``clk`` insertion and skew, slow corner with macros: placement
       estimate, routed extraction
     - 2.013 and 0.344 ns, 1.923 and 0.409 ns
     - 2.059 and 0.384 ns, 1.922 and 0.388 ns
   * - ``hclk`` insertion and skew, the same readings
     - 0.783 and 0.018 ns, 0.745 and 0.027 ns
     - 0.738 and 0.017 ns, 0.697 and 0.033 ns
   * - Idle power, 64 clocks after the last pixel slot; flush energy
     - 6.29%, 2,029.2 nJ
     - 5.93% (2.570 of 43.345 mW), 2,041.3 nJ
   * - Four-state reset check, clock-gate schedule in B0's mode
     - pass
     - pass

Hand-off views
==============

``make handoff-e0`` wrote E0's views from this layout; the stand-alone
``func`` SDC read back alone gave setup +1.0679 ns at the slow corner and
hold +0.0808 ns at the fast corner with the flow's extraction, as the model
sessions did. ``scripts/lef_compare.py``
compared the abstract with release 1.3's (r31's ``build/handoff/e0``)::

   lef_compare: build/handoff/e0/erft_hdr.lef against <release 1.3>/erft_hdr.lef:
     size 1659.84 x 2649.78 um, 178 pins, 0 differences

The outline, the 176 signal pins and the two supply pins with all their
shapes, and the obstructions are equal; the pins' antenna figures differ,
since they follow the wiring inside.

A first form of the free strip, created before the pins were placed, had
moved 157 pins; the comparison found it, and the strip now comes after the
pins (r32, v16).

Sign-off
========

A whole ``signoff run`` without ``--record`` on this layout (6 threads, 15
minutes) passed every check but ``record``, whose rows were still r30's
(wire length 2.505 m against 2.432 m recorded, excepted endpoints 3,046
against 3,048). Setup +1.070 ns in ``func`` and +7.02 ns in ``shift`` and
``capture``, hold +0.062 ns, power 70.8 mW, drop 0.22% (2.59 mV; r30 read
0.052% with 14-cut stacks), DRC 0 and LVS clean. Release 1.4 records and
signs it off (r34).
