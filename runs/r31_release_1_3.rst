==========================================
r31: release 1.3, A0, B0, C0, D0 and E0
==========================================

``make signoff THREADS=6`` ran in a clean clone of commit f9a2e0b with an
empty home folder and ``build`` linked to an empty folder. It rebuilt A0
from the RTL to GDS, built B0 from A0's final database by the ECO, C0 from
B0's RTL, D0 from B0's RTL with the D0 patch and E0 from C0's netlist, ran
the five whole sign-off runs side by side with ``--record`` (3 threads
each), and then the own checks of each revision. ``make release-signoff``
ran ``signoff run --release`` on each revision in the same clone once the
record runs had ended, ``make handoff THREADS=2`` once the five layouts
stood, and the kit's extra DRC rules on E0's GDS beside them. CI
(``.ci/run``) ran in a second clean clone of the same commit with ``HOME``
empty. All ran beside each other on 15 cores.

The DEFs of A0 and B0 equal those of release 1.0 (r15) byte for byte (md5
78735608... and b4ee54ef...), C0's equals that of r19 (md5 67a48bc5...),
D0's that of r27 and r28 (md5 32b3ff60...), and E0's that of r30 (md5
e9d04d4c...). The rows of A0 to D0 in ``runs/signoff.csv`` came out equal
to the committed ones; the run added E0's.

The layouts took 7 minutes from scratch, the five record runs 40 minutes
side by side, the own checks 40 minutes one revision after another, and
``make signoff`` ended with exit 0 after 87 minutes. The release runs took
39 minutes side by side and the hand-off views 7 minutes.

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
working tree (``signoff lock``).

E0's record run::

   PASS  equiv        6 of 6 items passed, 336 s
   PASS  bench        15 of 15 items passed, 985 s
   PASS  slack        63 of 63 items passed, 1574 s
   PASS  power        4 of 4 items passed, 1593 s
   PASS  lvs          11 of 11 items passed, 1608 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 2115 s
   PASS  gatesim      22 of 22 items passed, 2184 s
   PASS  mutants      2 of 2 items passed, 2400 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS erft_hdr_e0: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

E0 against C0
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - C0
     - E0
   * - Die, aspect ratio (height over width)
     - 2,603.04 x 1,689.66 um, 0.65
     - 1,659.84 x 2,649.78 um, 1.596
   * - Setup slack, slow corner: ``func``, ``shift``, ``capture``
     - +0.956, +7.81, +7.81 ns
     - +1.032, +7.29, +7.29 ns
   * - Hold slack, fast corner, each mode
     - +0.060 ns
     - +0.060 ns
   * - Bench: throughput, latency
     - 0.98918, 52
     - 0.98918, 52
   * - Standard cells after layout, fill excluded, and area; utilization
     - 40,355, 700,039 um2; 66.6%
     - 40,281, 699,368 um2; 66.6%
   * - Wire length, vias (sign-off)
     - 2.19 m, 282,210
     - 2.43 m, 277,867
   * - Full-load power at the typical corner, of which the clock
     - 69.9 mW, 9.24 mW
     - 70.5 mW, 9.61 mW
   * - Static IR drop, worst rail
     - 0.056% (0.67 mV)
     - 0.052% (0.63 mV)
   * - Clock latency and skew at the registers (sign-off's figure)
     - 2.110 and 0.189 ns
     - 1.828 and 0.197 ns
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean

The worst path of the shift and capture modes is not a scan path: it is
the crossing from ``slope_saturated_q`` (``clk``) into the register bank's
synchronizer ``u_regs.u_slope_sync.meta_q`` (``hclk``) under its 9 ns
maximum delay, 1.214 ns long in E0 against 0.712 ns in C0, since the
register bank sits in the north-west corner, away from the flag's flop;
0.62 ns of it is one buffer driving 90 fF of wire. It keeps 7.29 ns.

E0's own checks (``make own-checks-e0``) gave the figures of r30: 176
pins on their edges; spares 2.16%, a small set in all 227 squares with
logic, full groups within 18 and 17 um of the two unit clock gates and 46
spare flip-flops on their regions' leaves; outline 66.64%, 1.596 and
4,398,211 um2; scan shift through all 16 chains with 0 bits wrong, the
reset synchronizer holding 0; the four-state reset check; ``clk`` insertion
and skew 2.013 and 0.344 ns (placement estimate) and 1.923 and 0.409 ns
(routed extraction), ``hclk`` 0.783 and 0.018 ns, 0.745 and 0.027 ns; idle
power 6.29% of full load and a flush energy of 2,029.2 nJ; and the
clock-gate schedule in B0's mode. A0's to D0's own checks gave the figures
of r28.

Hand-off views
==============

``make handoff THREADS=2`` wrote the views of all five revisions and ended
with exit 0. Each timing model was written in a session with only its
corner loaded, and each stand-alone SDC read back alone at each corner with
the slack of the session that wrote the models:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``func``: slow setup, fast hold
     - ``shift``
     - ``capture``
   * - A0
     - +1.0285, +0.1343 ns
     - +7.5470, +0.1343 ns
     - +7.5469, +0.1343 ns (new)
   * - B0
     - +1.0285, +0.1339 ns
     - +7.5470, +0.1339 ns
     - +7.5469, +0.1339 ns (new)
   * - E0
     - +1.0302, +0.0844 ns
     - +7.3855, +0.0845 ns
     - +7.3855, +0.0844 ns

C0's and D0's views were written again from their unchanged layouts and
read back at +0.9575 and +0.0729 ns (C0) and +1.2042 and +0.0617 ns (D0, as
in r28) in ``func``. A0's and B0's capture SDC was added
without touching either layout: their GDS and DEF are release 1.0's, and
B0's XOR against A0 is still empty on all five drawn base layers. E0's
abstract holds its 176 signal pins on the new edges (28 north, 54 south,
94 west, none east), and its models give ``clk`` latencies of 1.373 to
1.763 ns at the slow corner and 0.598 to 0.764 ns at the fast one, with 136
clock arcs ordered fast < typical < slow. The GDS of E0's views has md5
45e167a0....

The kit's extra DRC rules
=========================

Run on their own on E0's final GDS (md5 45e167a0...), with ``[decks]
extra_rules = true`` and ``--only drc`` on 3 threads::

   PASS  drc          3 of 3 items passed, 2489 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

862 rules ran with no marker. The GDS of A0 to D0 are those of r14, r20 and
r28, which gave 0 markers with the same rules. The density rules were not
run.

CI
==

``.ci/run`` passed in a clean clone of the same commit with ``HOME`` empty
in 13 minutes 40 seconds, beside the runs above. It adds E0's placement, its
floorplan check and the check's self-test, the outline check's self-test
and E0's early sign-off to release 1.2's CI.

Commands
========

::

   git clone <repository> clone && cd clone && ln -s <empty folder outside the clone> build
   HOME=<empty folder> make signoff THREADS=6
   make release-signoff THREADS=6
   make handoff THREADS=2
   signoff run <copy of signoff/erft_hdr_e0.toml with extra_rules = true> --only drc -j 3

Open
====

* E0's residual global-route overflow (r30): 13 tracks over the adjusted
  capacity on 11 gcell edges, all with free tracks, with 0 markers after
  detailed routing and in sign-off's DRC.
* The density rules were not run on any revision.
