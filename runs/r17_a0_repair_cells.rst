================================================
r17: the repair cells of A0 and C0's margins
================================================

A0's release layout (r15) holds 4,925 ``rebuffer*`` cells and 1,261
``hold*`` cells with +1.02 ns of setup slack at sign-off. Every one of them
was traced to the nets and ends it serves, in router sessions of its own on
the release databases (2_place to 6_final, with the flow's extraction) and
from the sign-off timing facts of the r15 run. No flow stage was run.

Hold cells
==========

.. list-table::
   :header-rows: 1

   * - End of the chain
     - Tree stage
     - Routing
     - ECO
     - Total
   * - Scan input (SCD) of a register
     - 81
     - 60
     - 547
     - 688
   * - SRAM data, address or enable
     - 109
     - 143
     - 199
     - 451
   * - Register D (26 of them the AHB inputs)
     - 15
     - 0
     - 89
     - 104
   * - Resets and output ports
     - 4
     - 3
     - 11
     - 18
   * - Total
     - 209
     - 206
     - 846
     - 1,261

The SRAM inputs need 0.29 to 0.41 ns of hold at the fast corner, against
about 0.1 ns for a register, and hold the block's worst end (+0.125 ns at
``u_expo_delay...u_store_0.u_sram/A_ADDR[1]``). The flow reads SRAM input
hold higher than sign-off by 0.026 ns at the median, 0.044 ns at the 95th
percentile and 0.063 ns at most. From the global routes to extraction the
worst fast-corner hold lost 0.051 ns.

The ECO's own view was rebuilt from 4_route.odb and 5_eco_before.spef and
matched its log (worst +0.049 ns, 44 ends under 0.1 ns). No end was
negative and 17 were under the 0.08 ns trigger, yet the ECO added 846
cells, because it repairs every end to the full margin and the router pads
ends that only just meet it::

   eco: setup 1.029 ns, hold 0.049 ns, 0 slew, load or fan-out violations
   [INFO RSZ-0046] Found 44 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 846 hold buffers.

18 of those cells served the 17 ends under the trigger, 22 ends between
0.08 and 0.1 ns, and 806 ends that already met 0.1 ns.

Placement buffers
=================

4,336 of the rebuffers come from the timing-driven global placement, which
keeps the buffers of its two repair passes (at overflow 0.3 and 0.18)::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 41566.091 um^2 (+6.84%)
   [INFO GPL-0106] Timing-driven: worst slack -2.569151e-09
   [INFO GPL-1013] Total timing-driven delta area: 39245.47 (+6.46%)

The passes buffer for slew, load and fan-out, not slack. Of the 4,925
cells, 1,077 sit on the ``scan_en`` tree and 991 on the tree of one tie-high
cell that drives the reset pins of all 5,034 flip-flops without reset, both
held constant in every mode, 1,749 on fan-out trees of registers and logic,
510 on long nets, 182 on the SRAM read captures and 416 elsewhere. 4,656
(94.5%) are untimed or on paths with over 2 ns of slack, and they cover
35,620 um2, 5.1% of the cell area.

C0's margins
============

.. list-table::
   :header-rows: 1

   * - Setting
     - A0
     - C0
     - Evidence
   * - Repairs of global placement
     - kept
     - not kept (``place_keep_resize 0``)
     - 94.5% of the buffers are untimed or far from critical; placement's
       own repair still builds the wide trees
   * - Hold margin, tree and routing
     - 0.1 ns
     - 0.1 ns
     - 0.051 ns lost to extraction plus 0.044 ns at SRAM inputs
   * - ECO trigger
     - 0.08 ns
     - 0.08 ns
     - above the largest SRAM offset (0.063 ns)
   * - ECO repair
     - all ends to 0.1 ns, padded
     - ends under 0.08 ns only, up to 0.08 ns
     - 806 of 846 cells padded ends that met 0.1 ns
   * - Setup margin, tree
     - 0.1 ns
     - 0.1 ns
     - the tree stage's repair ends far past its margin anyway
   * - Setup margin, routing
     - 0.05 ns
     - 0.15 ns
     - register paths read 0.128 ns better in the flow than at sign-off
       (95th percentile), 0.35 ns at most

Not established: the path behind the placer's -2.57 ns (read on a rough
placement and not rebuilt from the saved files), and what the routing
stage's repair counted as 580 fan-out violations when no net of 3_cts.odb
has more than 8 loads. The hold that A0 would have had without its ECO is an
estimate (+0.021 ns at the worst end), since sign-off never ran on 4_route.
The counts in C0 with these settings are in r18.
