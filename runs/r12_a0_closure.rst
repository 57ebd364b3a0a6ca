=================================================
r12: A0 with the Metal5 grid, SIGNOFF PASS
=================================================

A0 was laid out again with the Metal5 straps of r11 and signed off whole by
``make signoff`` in a clean clone of commit 095760f, with an empty home
folder and 6 threads. The rebuild, the sign-off command and the own checks
took 42 minutes. The DEF is the same, byte for byte, as r11's, which ran on 8
threads.

::

   PASS  drc          3 of 3 items passed, 1526 s
   PASS  lvs          11 of 11 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1651 s
   PASS  rtl          7 of 7 items passed, 1948 s
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone that stands alone, because the lock is
compared with the specification's copy, which the clone does not have. The
lock check passes in the working tree and in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r12
   * - Setup slack, slow corner (func, shift)
     - +0.983 ns, +7.57 ns
     - +1.023 ns, +7.49 ns
   * - Hold slack, fast corner
     - +0.114 ns
     - +0.125 ns
   * - Static IR drop
     - 0.065%
     - 0.067% (0.81 mV)
   * - Die area (limit 5,415,000 um2)
     - 5,414,387 um2
     - 5,414,387 um2
   * - Cells placed, cell area, utilization
     - 40,657, 703,617 um2, 54.0%
     - 40,647, 703,084 um2, 54.0%
   * - Wire length, of it on Metal5
     - not recorded
     - 2,181,588 um, 319,651 um
   * - Power at full load, typical corner (SRAMs included)
     - 69.8 mW
     - 69.9 mW
   * - clk insertion and skew (own check, macros and late derate)
     - 2.68 ns, 0.47 ns
     - 2.68 ns, 0.47 ns
   * - Idle standard-cell power, share of full load
     - 5.87%
     - 5.88% (2.49 of 42.35 mW; flush 1,998 nJ)
   * - Spare share, squares with logic holding a set
     - 2.07%, 247
     - 2.07%, 248
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Coverage (lines, branches), mutants (all, control)
     - 99.8%, 97.0%, 96.7%, 75.0%
     - 99.8%, 97.0%, 96.7%, 75.0%

The own checks passed on the same layout: the scan shift through all 16
chains, the four-state reset check (477 ``clk`` and 296 ``hclk`` cycles, no
unknown output), the spare check, the outline check (54.03%, 1.601:1), the
clock check and the idle power.

Surviving mutants
=================

The sign-off bench still leaves the six mutants of frame control's
clock-gate enables alive (numbers 6, 93, 99, 103, 104 and 109). Copies of the
RTL with each mutant gave output ports identical on every clock to the
unchanged RTL, with a frame accepted at the earliest idle clock, a stray line
outside a frame and 120 clocks of blanking. The extra or missing edges fall
where the unit holds no frame data. The sign-off bench may not look inside
the design, so it cannot see them.

The gate-activity check (``make gate-activity``) now holds every gated clock
to the schedule that the plan gives clock by clock, and its self-test
(``make gate-activity-selftest``) applies each of the six mutants as a patch
and sees the check fail on every one, together with a premature idle and a
root gate that ignores a line in progress. Writing that check showed three
faults in the plan's text, which were corrected: a unit clock follows the
root clock and stops with it in long blanking, the root opens 5 clocks ahead
of a flush line, not 8, and a lone pixel outside a frame holds the root open
for a whole line.

Not run here
============

The kit's extra DRC rules and the density rules are not part of this run;
the extra rules run on their own on this GDS (r14).
