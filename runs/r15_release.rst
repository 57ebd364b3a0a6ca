==============================
r15: release 1.0, A0 and B0
==============================

``make signoff THREADS=6`` ran in a clean clone of commit 00ad2a5 with an
empty home folder. It rebuilt A0 from the RTL to GDS, built B0 from A0's
final database by the ECO, and ran on each revision the whole sign-off with
``--record`` and the own checks. It ended with exit 0 after 92 minutes,
beside other runs. The two DEFs equal those of r12 and r13 byte for byte
(md5 78735608... and b4ee54ef...). ``signoff run --release`` then ran on each
revision in the same clone.

::

   make signoff:
   SIGNOFF PASS erft_hdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: all passed
   SIGNOFF PASS erft_hdr_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own-checks-b0: all passed

   signoff run --release:
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults

``record`` is not applicable in a run that writes the record, and passes in
the release runs against it. ``lock`` is not applicable in a clone without
the specification's copy of the lock; it passes in the working tree and in
CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Setup slack, slow corner (func, shift)
     - +1.023 ns, +7.49 ns
     - +1.023 ns, +7.49 ns
   * - Hold slack, fast corner
     - +0.125 ns
     - +0.125 ns
   * - Static IR drop
     - 0.067% (0.81 mV)
     - 0.067% (0.81 mV)
   * - Power at full load, typical corner (SRAMs included)
     - 69.89 mW
     - 69.89 mW
   * - Idle standard-cell power, share of full load
     - 5.88% (2.491 of 42.346 mW)
     - 5.89% (2.493 of 42.350 mW)
   * - clk insertion and skew (own check)
     - 2.680 ns, 0.466 ns
     - 2.680 ns, 0.466 ns
   * - Coverage (lines, branches)
     - 99.8%, 97.0%
     - 99.8%, 97.1%
   * - Mutants caught (all, control)
     - 96.7%, 75.0%
     - 96.7%, 75.0%
   * - Cells added, removed, moved, resized against A0
     - -
     - 0, 0, 0, 0; 81 nets routed again
   * - Spare gates used (blanking gates, slope saturation)
     - -
     - 7, 19 and 4 flip-flops
   * - XOR of the base layers against A0
     - -
     - 0 polygons on 15 layers
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

B0's standard-cell power rose by 0.004 mW at full load and by 0.002 mW when
idle. Change 1 saves nothing in the workload, whose 16 clocks of blanking
never let a line's data leave the two units before the next line arrives
(r13).

Hand-off
========

``make handoff`` wrote both revisions' views in the same clone: GDS, an
abstract LEF with 176 signal pins and the TopMetal1 supply pins, timing
models and SPEF at the slow, typical and fast corners (each model in a
session with only its corner loaded), netlists with and without supply pins,
and stand-alone SDCs of both modes, each read back alone at every corner.
The B0 views carry ``xor_a0.rpt``, 0 polygons. The integration guide gives
their figures. The two LEF files are identical, and the B0 models differ
from A0's by more than 1% only in the read-data arcs of the AHB port, which
the status decode loads, and in three input setup arcs of at most 12 ps.

Not run
=======

The kit's extra DRC rules are not part of a release run for a block of over
10,000 cells; they ran on their own on both GDS (r14). The density rules were
not run.
