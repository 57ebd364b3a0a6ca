=======================================
r02: first placement of the real RTL
=======================================

The synthesized netlist (GUIDE_BITS 9) was placed on the designed floorplan:
three macro rows in R0 and MX, 30 um halos, a core of 2,929.92 by 1,829.52 um.
Scan flip-flops were swapped in after the floorplan (6,108), the spares placed
after global placement, and 16 chains stitched by location.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (cells and macros over core)
     - 53%
   * - Setup WNS / TNS, slow corner, ideal clocks, 5% OCV, 0.3 ns uncertainty
     - +1.00 ns / 0.00 ns
   * - Hold WNS before the clock tree (not judged)
     - -0.49 ns
   * - Global-route overflow after placement
     - 0 (tightest gcell 124% of detailed-route capacity, 0.3% of the die
       above 100%, west end of the middle row)
   * - Spare cells
     - 1,403 cells, 13,826 um2, 2.12% of standard-cell area (185 small sets,
       51 full groups)
   * - Scan chains
     - 14 on ``clk`` of 408 or 409 flip-flops, 2 on ``hclk`` of 220 or 221
   * - Equivalence of the placed netlist with the RTL
     - proved (scan_en and test_mode held at 0)
   * - Early sign-off on the placed DEF
     - lock, sdc, constrained and exceptions pass

The worst setup paths start at the first-pass line-buffer macros and end at
their capture flip-flops (``u_first_pass.capture_q``), the read path the plan
warns about, with 1.06 ns left under ideal clocks. Its share of the clock tree
decides it after the tree is built.

The first early sign-off run failed the sdc check on ports that the locked
limits leave out (``hresetn``, the scan ports, the clock and reset drivers, and
every port in shift mode). The project's configuration now gives them budgets
and drivers of their own, and the second run passed.

A try at horizontal Metal5 straps over the logic stopped the power-grid
generator with PDN-0179 (rails left unconnected in the channels beside the
middle row). The core grid stays at Metal1 rails and TopMetal1 straps, with
Metal5 straps only across the SRAMs, and the item is open.

Run at commit e7a18f2 (RTL) with the flow of commit c267593 and the port
entries added after it.
