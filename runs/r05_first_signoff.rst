===================================
r05: first whole sign-off run
===================================

The sign-off command ran whole on the first routed layout (r04, first
outline), with the kit's extra DRC rules still on.

Most checks passed at once: lock, design, size, equivalence with the
synthesized netlist, bench, coverage, mutants, gate simulation from random
starts, placement, macros, grid, antenna, routing, parasitics, corners,
slack, clocks, electrical, sdc, constrained, exceptions and LVS. The rest
failed on the configuration, not on the layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Fix
   * - structure
     - ``8 constant outputs not listed ... ahb_hrdata[24] ...``
     - read-data bits 31 to 24, which no register drives, listed with
       their reason
   * - crossings
     - ``213 crossings with no [[crossing]] entry``
     - the level handshakes as synchronizers, the hand-over registers as
       qualified data, ``rst_n`` as a reset into its synchronizer
   * - power, ir
     - ``power.workload is plusargs, or one of the bench's runs``
     - the workload named as the run ``test=workload,seed=1``
   * - rtl
     - ``the design's JSON says "sync": true, but hresetn resets registers
       only asynchronously``
     - ``hresetn`` described as an asynchronous reset, which it is in the
       RTL; its release stays timed against ``hclk``
   * - every layout check
     - ``nothing fails under the pending row``
     - the pending list emptied

The DRC with the extra rules had not finished after 75 minutes of its
four parallel decks (one of them, the maximal rule set, had reported 0
errors), so the run was stopped there. A release leaves those rules out for a
block of over 10,000 cells, and so does the configuration now.

The own scripts on the same layout found the spare rule broken in 14 squares
of 100 um that held only clock or hold buffers, and B0's ``hclk`` spare
flip-flops on other leaves than the status synchronizers (see r04).
