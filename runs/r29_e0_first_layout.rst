==========================================
r29: E0's first portrait layout
==========================================

The first E0 layout was built from commit 9842900 (``make e0`` at 6
threads, C0's synthesis of B0's RTL) with the floorplan of arrangement 3
in the design plan, Revision E0, as it stood before its review: three
channels of 193.6 um, all test ports on the south edge and the root clock
gate at (645.6, 1,323.0) um. The plan section was written after this run
and reviewed after it, so this layout is a trial of the arrangement, not
the one signed off.

The stages ran in 2 minutes from the netlist. Placement read +0.46 ns
under ideal clocks and left 0 tracks of overflow, with its tightest gcell
(119%) in the 15.7 um east margin beside first-pass buffer 1. The tree
stage's repairs brought setup to +1.078 ns at the slow corner. Global
routing ended at 5 tracks over the adjusted capacity (Metal2 and Metal4),
and detailed routing left 0 markers.

Whole sign-off
==============

``signoff run signoff/erft_hdr_e0.toml`` without ``--record`` (27 minutes
on 8 threads) passed every check but ``record``, which fails until the
sign-off figures of E0 are recorded::

   PASS  slack        63 of 63 items passed, 687 s
   PASS  ir           2 of 2 items passed, 1290 s
   PASS  lvs          11 of 11 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1528 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL erft_hdr_e0 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - C0 (r19, r28)
     - E0, r29
   * - Die, aspect ratio (height over width)
     - 2,603.04 x 1,689.66 um, 0.65
     - 1,659.84 x 2,649.78 um, 1.596
   * - Setup, slow corner: func, shift, capture
     - +0.956, +7.81, +7.81 ns
     - +1.088, +7.63, +7.63 ns
   * - Hold, fast corner
     - +0.060 ns
     - +0.047 ns
   * - Wire length (sign-off)
     - 2.19 m
     - 2.46 m
   * - Full-load power, typical corner
     - 69.9 mW
     - 71.1 mW
   * - Static IR drop
     - 0.056%
     - 0.052%
   * - ``clk`` insertion and skew, own check (estimate, extraction)
     - 2.286 and 0.349 ns, 2.199 and 0.399 ns
     - 1.977 and 0.338 ns, 1.914 and 0.421 ns
   * - Idle power
     - 6.13%
     - 6.18%

The own checks (``make own-checks-e0``) passed: 176 pins on their edges,
spares 2.23% with a set in all 235 squares and full groups within 9 and 12
um of the two unit clock gates, outline 66.70% and 1.596, scan shift
through all 16 chains with 0 bits wrong, the four-state reset check and the
clock-gate schedule. The capture rows stood at their SRAMs' pin edges
(first-pass buffer 2's at y = 2,260 um, 38 um from its pins), and the row
selects at the middle channel's mouth, so the read wire from a north
channel buffer was about 1,300 um against C0's 300 to 550 um. Setup was
still 0.13 ns better than C0's.

What followed
=============

The review of the plan section found the channels short of half their
supply at the strap columns and the ``hclk`` chains' ports 2.6 mm from
their register bank (design review, E0-1 and E0-4). Run r30 takes the
fixes.
