==================================
r03: testbench, coverage, mutants
==================================

The testbench's eleven runs were run by the sign-off command on the RTL
(``--only lock,design,bench``), then coverage and mutants
(``--only mutants,coverage``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs passing
     - 11 of 11, about 390,000 clocks, 61 s in the sign-off run
   * - ``bench_pixels_per_clock`` (goal at least 0.987)
     - 0.98918
   * - ``bench_max_latency_clocks`` (goal at most 56)
     - 52
   * - Coverage, lines and branches (bar 90%)
     - passed
   * - Mutants
     - passed both bars, 7 survivors of 100 drawn

The survivors were all in frame control. One (``period_q`` not reset to
1,296 at a frame start) changes the flush period of a one-line frame after a
frame with other blanking. The tiny-frames run now sends such a pair, and it
fails on that mutant when applied by hand. The other six keep a unit clock
gate or the root gate open longer (``busy``, ``accept`` or ``state_q == TAIL``
stuck in the enable terms, and ``activity`` stuck at 1 in the idle counter).
They change power only and no port, so no bench run can see them. They
would raise idle power, which the idle-power check measures, but that check
has not been run on them.

Run at commit 6d1718f.
