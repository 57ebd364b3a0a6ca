==========================================
r34: release 1.4, A0, B0, C0, D0 and E0
==========================================

``make signoff THREADS=6`` ran in a clean clone of commit 238284d with an
empty home folder and ``build`` linked to an empty folder. It rebuilt A0
from the RTL to GDS, B0 from A0's final database by the ECO, C0 from B0's
RTL, D0 from B0's RTL with the D0 patch and E0 from C0's netlist, ran the
five whole sign-off runs side by side with ``--record`` (3 threads each),
and then the own checks of each revision. ``make handoff THREADS=2`` ran in
the same clone once the layouts stood, and ``make release-signoff`` once
the own checks had ended. The kit's extra DRC rules ran on E0's GDS beside
them, and CI (``.ci/run``) in a second clean clone of the same commit with
``HOME`` empty. All ran beside each other on 15 cores.

The DEFs of A0 and B0 equal those of release 1.0 (r15) byte for byte (md5
78735608... and b4ee54ef...), C0's equals that of r19 (67a48bc5...), D0's
that of r28 (32b3ff60...), and E0's that of r33 (7fb92c8b...). The rows of
A0 to D0 in ``runs/signoff.csv`` came out equal to the committed ones; the
run changed E0's rows to the new layout's.

The layouts took 7 minutes from scratch, the five record runs 33 minutes
side by side, the own checks 27 minutes one revision after another, and
``make signoff`` ended with exit 0 after 68 minutes. The release runs took
32 minutes side by side and ended with exit 0, the hand-off views 4
minutes, CI 12 minutes and the extra DRC rules 32 minutes.

::

   make signoff:
   SIGNOFF PASS erft_hdr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks: all passed
   SIGNOFF PASS erft_hdr_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   own-checks-b0: all passed
   SIGNOFF PASS erft_hdr_c0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks-c0: all passed
   SIGNOFF PASS erft_hdr_d0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks-d0: all passed
   SIGNOFF PASS erft_hdr_e0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own-checks-e0: all passed

   release runs:
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_c0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_d0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_e0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` is not applicable in a run that writes the record, and passes in
the release runs against the rows just written. ``lock`` is not applicable
in a clone without the specification's copy of the lock; it passes in the
working tree, as r33's run there showed.

E0's record run::

   PASS  equiv        6 of 6 items passed, 345 s
   PASS  bench        15 of 15 items passed, 674 s
   PASS  power        4 of 4 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  rtl          7 of 7 items passed, 1284 s
   PASS  lvs          11 of 11 items passed, 1368 s
   PASS  drc          3 of 3 items passed, 1577 s
   PASS  slack        63 of 63 items passed, 1614 s
   PASS  mutants      2 of 2 items passed, 1938 s
   SIGNOFF PASS erft_hdr_e0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

E0 against release 1.3
======================

.. list-table::
   :header-rows: 1

   * - Figure
     - E0 in release 1.3 (r31)
     - E0 in release 1.4
   * - Global route after repairs, tracks over the adjusted capacity
       (the flow's count); placement's estimate
     - 13 on 10 edges; not counted at the adjusted capacity
     - 2 on 2 edges; 0
   * - Setup slack, slow corner: ``func``, ``shift``, ``capture``
     - +1.032, +7.29, +7.29 ns
     - +1.070, +7.02, +7.02 ns
   * - Hold slack, fast corner, each mode
     - +0.060 ns
     - +0.062 ns
   * - Bench: throughput, latency
     - 0.98918, 52
     - 0.98918, 52
   * - Standard cells after layout, fill excluded, and area; utilization
     - 40,281, 699,368 um2; 66.6%
     - 40,336, 699,486 um2; 66.6%
   * - Wire length, vias (sign-off)
     - 2.43 m, 277,867
     - 2.51 m, 274,995
   * - Full-load power at the typical corner, of which the clock
     - 70.5 mW, 9.61 mW
     - 70.8 mW, 9.73 mW
   * - Static IR drop, worst rail
     - 0.052% (0.63 mV)
     - 0.22% (2.59 mV)
   * - Clock latency and skew at the registers (sign-off's figure)
     - 1.828 and 0.197 ns
     - 1.838 and 0.214 ns
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The drop rose with the rail stacks of two cuts in place of 14, which give
each rail's current fewer vias into the straps; it stays at a fourteenth of
the 3% limit. The worst path of the shift and capture modes is still the
crossing from ``slope_saturated_q`` into ``u_regs.u_slope_sync.meta_q``
under its 9 ns maximum delay, now 1.445 ns long (1.214 ns in r31).

E0's own checks gave the figures of r33: 176 pins on their edges; spares
2.11%, a small set in all 221 squares with logic, full groups within 13
and 10 um of the two unit clock gates; outline 66.64%, 1.596 and 4,398,211
um2; scan shift through all 16 chains with 0 bits wrong; the four-state
reset check; ``clk`` insertion and skew 2.059 and 0.384 ns (placement
estimate) and 1.922 and 0.388 ns (routed extraction), ``hclk`` 0.738 and
0.017 ns, 0.697 and 0.033 ns; idle power 5.93% of full load and a flush
energy of 2,041.3 nJ; and the clock-gate schedule in B0's mode. A0's to
D0's own checks passed on their unchanged layouts.

Hand-off views
==============

``make handoff THREADS=2`` wrote the views of all five revisions and ended
with exit 0. The abstracts of A0 to D0 equal release 1.3's byte for byte.
E0's views equal those of r33, and its abstract against release 1.3's::

   lef_compare: build/handoff/e0/erft_hdr.lef against <release 1.3>/e0/erft_hdr.lef:
     size 1659.84 x 2649.78 um, 178 pins, 0 differences

E0's stand-alone ``func`` SDC read back alone gave setup +1.0679 ns at the
slow corner and hold +0.0808 ns at the fast corner. The others read back
in ``func`` as in r31: +1.0285 and +0.1343 ns (A0), +1.0285 and +0.1339 ns
(B0), +0.9575 and +0.0729 ns (C0), +1.2042 and +0.0617 ns (D0).

The kit's extra DRC rules
=========================

Run on their own on E0's final GDS of this clone (md5 2b3ae38e...), with
``[decks] extra_rules = true`` and ``--only drc`` on 3 threads::

   PASS  drc          3 of 3 items passed, 1934 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

862 rules ran with no marker. The GDS of A0 to D0 are those of r14, r20 and
r28, which gave 0 markers with the same rules. The density rules were not
run.

::

   signoff run <copy of signoff/erft_hdr_e0.toml with extra_rules = true> --only drc -j 3

CI
==

``.ci/run`` passed in a clean clone of 238284d with ``HOME`` empty, in 12
minutes beside the release run; it now runs the self-tests of the route
stage's overflow count and of the abstract comparison as well.
