=====================================
r20: release 1.1, A0, B0 and C0
=====================================

``make signoff THREADS=6`` ran in a clean clone of commit 9fdac9e with an
empty home folder. It rebuilt A0 from the RTL to GDS, built B0 from A0's
final database by the ECO and C0 from B0's RTL, and ran on each revision
the whole sign-off with ``--record`` and the own checks. ``make
release-signoff THREADS=6`` ran beside it in the same clone once the three
layouts stood, and ``make handoff THREADS=2`` after that. All ran beside
other runs.

The DEFs of A0 and B0 equal those of release 1.0 (r15) byte for byte (md5
78735608... and b4ee54ef...), and C0's equals that of r19 (md5
67a48bc5...). The hand-off netlists, Liberty, SDC and abstract views of A0
and B0 equal release 1.0's; only their GDS headers carry a new date.
``make signoff`` ended with exit 0 after 137 minutes. The figures it
recorded equal those committed in ``runs/signoff.csv`` for all three
revisions.

::

   make signoff:
   SIGNOFF PASS erft_hdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: all passed
   SIGNOFF PASS erft_hdr_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own-checks-b0: all passed
   SIGNOFF PASS erft_hdr_c0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks-c0: all passed

   make release-signoff (104 minutes):
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_c0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` is not applicable in a run that writes the record, and passes in
the release runs against the committed one. ``lock`` is not applicable in a
clone without the specification's copy of the lock; it passes in the
working tree (``signoff lock``).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - C0
   * - Die area
     - 5,414,387 um2
     - 5,414,387 um2
     - 4,398,253 um2
   * - Setup slack, slow corner (func)
     - +1.023 ns
     - +1.023 ns
     - +0.956 ns
   * - Hold slack, fast corner
     - +0.125 ns
     - +0.125 ns
     - +0.060 ns
   * - Static IR drop
     - 0.067%
     - 0.067%
     - 0.056%
   * - Power at full load, typical corner
     - 69.89 mW
     - 69.89 mW
     - 69.93 mW
   * - Idle share of full load (own check)
     - 5.88%
     - 5.89%
     - 6.13%
   * - clk insertion and skew (own check)
     - 2.680 ns, 0.466 ns
     - 2.680 ns, 0.466 ns
     - 2.648 ns, 0.546 ns

The hand-off wrote the views of all three revisions in 4 minutes; C0's add
``erft_hdr_capture.sdc``, read back at every corner. B0's XOR against A0
reports that 5 of the 15 base layers hold shapes and all 5 are equal.

The kit's extra DRC rules
=========================

Run on their own on C0's final GDS (DEF md5 67a48bc5...), with
``[decks] extra_rules = true`` and ``--only drc`` on 3 threads::

   PASS  drc          3 of 3 items passed, 4356 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

862 rules ran with no marker. A0's and B0's GDS are those of r14, which
gave 0 markers with the same rules. The density rules were not run.
