=============================================
r11: Metal5 straps over the logic
=============================================

The specification puts the grid on Metal5 and TopMetal1, but up to r08 the
core grid was Metal1 rails and TopMetal1 straps, with Metal5 only across the
SRAMs. The try in r02 stopped the grid generator with PDN-0179.

Cause
=====

Two faults stacked. The generator starts a set of straps with ground unless
told otherwise, so the first try laid VSS straps over VDD rails and blocked
their stacks to TopMetal1. With ``-starts_with POWER`` and each strap on a
rail of its own net, the straps over the channels connected, but the
channels beside the middle row still failed::

   [WARNING PDN-0178] Remaining channel (1684.3200, 1092.2000) - (1824.0000, 1107.7600) on Metal1 for nets: VDD
   [WARNING PDN-0178] Remaining channel (2727.8400, 1092.2000) - (2919.8400, 1107.7600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The channels are the centre gap (140 um) and the east strip (192 um) of the
middle row, in bands between the strap positions. The generator judges a
rail fed only from the lowest strap layer of its grid and repairs a channel
with straps of that layer. A horizontal Metal5 strap feeds no horizontal
rail, so no repair can succeed, though TopMetal1 crosses every one of those
rails. Leaving the middle row's band without Metal5 gave the same failure.

Fix
===

The core and SRAM grids are built first, as before. The Metal5 straps are
then a second grid on the finished one (``define_pdn_grid -existing``), 2 um
wide, one every 26.46 um with VDD and VSS alternating, each midway between
two rails so that it keeps clear of the rail stacks. They connect to every
TopMetal1 strap of their net that they cross (1,467 more Metal5 to
TopMetal1 vias). The width and pitch are derived in the plan, section
Floorplan. The second pass warns 133 times (PDN-0110) where an SRAM strap
overlaps a TopMetal1 strap by 0.15 to 0.23 um at a macro edge; those straps
were already connected by the SRAM grid, and no via was expected there.

Results
=======

Run in ``build/flow_m5b`` from commit 25386b8, 8 threads, then sign-off's
``grid``, ``ir``, ``slack`` and ``electrical`` groups on its layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - Metal5 capacity at global route
     - 1,272,205
     - 1,169,218
   * - Metal5 usage at global route
     - 6.51%
     - 6.24%
   * - Global route overflow
     - 0
     - 0
   * - Router markers after detailed route
     - 0
     - 0
   * - Setup, slow corner (flow, after routing)
     - +0.983 ns
     - +1.013 ns
   * - Setup, hold (sign-off)
     - +0.983 ns, +0.114 ns
     - +1.023 ns, +0.125 ns
   * - Static IR drop (sign-off)
     - 0.065%
     - 0.067%

The drop did not fall, because it was already set by the rails and their
stacks, not by the straps. Placement was unchanged, since the placer does
not see the grid's upper layers. The whole sign-off of this layout is r12.
