=================================================
r26: D0's global route without overflow, spares
=================================================

r25's layout ended global routing with 4 gcell edges over the adjusted
capacity, as C0 did. Each trial below is a whole flow run of D0 in a build
folder of its own on 6 threads, judged at global route before its detailed
route.

Cause
=====

The congestion estimate of r25's placed cells showed a dense band along the
north face of the middle row, where the first pass's capture rows, write
stage and row selects meet the pins of line buffers 0 and 1 (92% of what
detailed routing can fill at (864, 994) um). Every edge left over capacity,
in this and in the later trials, lay in a gcell under a TopMetal1 strap,
whose via stacks down to the rails leave Metal2 only 2 to 7 adjusted tracks
there:

.. list-table::
   :header-rows: 1

   * - Trial
     - Edge over capacity (gcell, um)
     - Adjusted tracks
     - TopMetal1 strap
   * - r25
     - (878, 986) to (886, 1008), Metal2 and Metal3
     - 7 and 19
     - ``VSS`` at x = 879.26
   * - r25
     - (1663, 533)
     - 3
     - ``VDD`` at x = 1,665.86
   * - density 0.56
     - (770, 1123) and (770, 1152)
     - 2
     - ``VSS`` at x = 774.38
   * - density 0.56, straps at 30%
     - (720, 1159) and (720, 1174)
     - 4
     - ``VDD`` at x = 721.94

Trials
======

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over after global route
     - Wire length (um)
     - Setup / hold after the ECO stage (ns)
   * - r25: C0's settings, density 0.62
     - 4
     - 3,008,280
     - +1.429 / +0.083
   * - r25's placement, global route with 100 rounds in place of 50
     - 3 (the router stops once every edge over has free tracks)
     - -
     - -
   * - density 0.56
     - 3
     - 3,110,896
     - +1.039 / +0.081
   * - density 0.56, Metal2 adjustment 0.55
     - 6
     - 3,110,874
     - +1.060 / +0.083
   * - density 0.56, TopMetal1 straps at 30% cell density
     - 2
     - 3,215,034
     - +1.145 / +0.083
   * - density 0.56, straps and 2 um either side at 10%
     - **0**
     - 3,363,785
     - +1.350 / +0.081

The density of 0.56 cleared the band at the first pass, and C0's result
repeated for the Metal2 adjustment: more capacity on Metal2 gave more edges
over. Holding the strap columns to 30% left the first pass's row selects
under a strap; at 10%, with the gcell on either side of the strap, global
routing ends with no edge over::

   Total          2260462        352185           15.56%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (734.4, 1252.8) (763.2, 1281.6) um: 78% of
   what detailed routing can fill; 0.0% of the die is above 100%.

The limits apply in global placement only and are removed before
legalization. They cost 12% more wire than r25 and no slack. The tree stage
reads +1.418 ns of setup after its repair.

Spares
======

On the adopted layout the own spare check failed::

   spare_check: u_coef clock gate u_gate_coef.u_icg (1119 flip-flops): FAIL no a21oi, mux2, or2 within 100 um

Placement put the full group beside the coefficient unit's clock gate at
(1,547, 1,021) um, and the tree builder then moved the gate to (2,341,
1,225) um, next to its flip-flops. C0's gate moved too, and a group of the
200 um grid happened to lie 51 um from its new place. D0's tree stage now
adds a full group beside each unit gate after the tree is built: the gates
beside it, and a spare flip-flop on the nearest leaf of the unit with fewer
than 8 sinks (136 um and 95 um from its nearest flip-flop). The check then
finds full groups within 11 um and 22 um of the two gates.

The own scan shift check then failed, because the two new flops were on no
chain (``scan_chains: 6465 of 6467 scan flip-flops on the chains``). Each
now joins its unit's chain after the nearest flop of that unit, and all 16
chains shift without a wrong bit.

Result
======

The adopted settings are ``place_density 0.56``, ``strap_max_density 10``,
``strap_margin 2`` and ``spare_gates_after_tree 1`` in
``flow/config_d0.tcl``. The layout of the committed settings repeats the
trial's DEF byte for byte (md5 4d747016...). After the ECO stage the flow
reads +1.456 ns of setup and +0.081 ns of hold, and detailed routing leaves
no marker. The congestion picture of its placed cells is
``doc/figures/erft_hdr_d0_congestion.png``.

Commands
========

Each trial ran as ``make d0-finish D0_DIR=build/d0_trialN
D0_CONFIG=build/d0_trialN/config.tcl`` with a copy of the settings
changed as listed. The global route with 100 rounds was a router session
on r25's ``3_cts.odb`` with the same layer adjustments and
``-congestion_iterations 100``. The trials' folders are not kept.
