=====================================
r07: final layout, SIGNOFF PASS
=====================================

The block was rebuilt from synthesis with the slew margin of the routing and
ECO stages (commit 1a6f544), then the sign-off command ran whole with
``--record`` and the own checks ran on the same files. The ECO found the long
net over the middle SRAM row over its held limit (``_30879_/Y`` at 2.41 ns
against 2.01 ns) and resized its driver.

::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, slow corner (func, shift)
     - +0.924 ns, +7.56 ns
   * - Hold slack, fast corner
     - +0.122 ns
   * - clk latency and skew (sign-off, registers)
     - 2.09 ns, 0.15 ns
   * - Port skew, clock slew at typical
     - 0.069 ns, 60 ps
   * - Cells placed, cell area, utilization
     - 40,762, 704,245 um2, 54.1%
   * - Wire length
     - 2.18 m
   * - Power at full load, typical corner (SRAMs included)
     - 69.6 mW
   * - Static IR drop
     - 0.056% (0.68 mV)
   * - DRC markers (extra rules as at a release), LVS
     - 0, clean
   * - Coverage, lines and branches
     - 99.8%, 97.0%
   * - Mutants caught, all and control
     - 96.7%, 75.0%

The own checks on the same layout (``make own-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 16 chains
     - 14 chains of 408 or 409 flops on ``clk``, 2 of 221 and 220 on
       ``hclk``, 6,156 flops, 0 bits wrong; the reset synchronizer (flops
       392 and 393 of chain 4) held 0 without clearing a chain
   * - Four-state reset check
     - no control output unknown after reset
   * - Spare cells
     - 2.21% of cell area, all 245 squares with logic hold a set, B0's
       flops on the frame-control and status-synchronizer leaves
   * - Outline
     - 54.06%, 1.601:1
   * - Clock insertion and skew, slow corner, late derate, macros included
     - clk 2.906 ns and 0.562 ns, hclk 0.852 ns and 0.038 ns
   * - Idle power
     - busy 42.07 mW, flush 40.71 mW (1,985 nJ), idle 2.65 mW, 6.29% of
       full load

Each own check also ran on its bad input and failed there
(``make own-selftests``).

Not run: the kit's extra DRC rules (left out as at a release), the density
rules, and any check of B0.
