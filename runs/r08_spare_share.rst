======================================================
r08: spare share near 2%, SIGNOFF PASS (the hand-off)
======================================================

r07 passed sign-off with spare cells at 2.21% of cell area, over the 2%
target. Full spare groups were placed on every 200 um square with at least
10% of its area in logic. At 15% the flow places 38 groups instead of 43, and
at 20% 32; these gave 2.07% and 1.94% in trial layouts. The block was rebuilt
at 15% (commit 071befe), since the share should not fall under the target,
and the sign-off command and the own checks ran whole again.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - Spare share of cell area
     - 2.21%
     - 2.07%
   * - Squares of 100 um with logic, all holding a set
     - 245
     - 247
   * - Setup slack, slow corner (func, shift)
     - +0.924 ns, +7.56 ns
     - +0.983 ns, +7.57 ns
   * - Hold slack, fast corner
     - +0.122 ns
     - +0.114 ns
   * - clk latency and skew (sign-off, registers)
     - 2.09 ns, 0.15 ns
     - 2.03 ns, 0.18 ns
   * - clk insertion and skew (own check, macros and late derate)
     - 2.91 ns, 0.56 ns
     - 2.68 ns, 0.47 ns
   * - Cells placed, cell area, utilization
     - 40,762, 704,245 um2, 54.1%
     - 40,657, 703,617 um2, 54.0%
   * - Power at full load, typical corner (SRAMs included)
     - 69.6 mW
     - 69.8 mW
   * - Static IR drop
     - 0.056%
     - 0.065% (0.78 mV)
   * - Idle standard-cell power, share of full load
     - 6.29%
     - 5.87% (2.48 of 42.29 mW; flush 1,996 nJ)
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The scan shift simulation passed on all 16 chains (6,150 flops, the reset
synchronizer at flops 392 and 393 of chain 4 held 0 without clearing a
chain), as did the four-state reset check, the outline check (54.04%,
1.601:1) and the spare check. ``runs/signoff.csv`` holds this run's figures.

Not run: the kit's extra DRC rules (left out as at a release), the density
rules, and any check of B0.
