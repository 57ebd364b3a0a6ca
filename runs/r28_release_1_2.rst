==========================================
r28: release 1.2, A0, B0, C0 and D0
==========================================

``make signoff THREADS=6`` ran in a clean clone of commit b83a022 with an
empty home folder. It rebuilt A0 from the RTL to GDS, built B0 from A0's
final database by the ECO, C0 from B0's RTL and D0 from B0's RTL with the
D0 patch, ran the four whole sign-off runs side by side with ``--record``
(4 threads each), and then the own checks of each revision. ``signoff run
--release`` ran on each revision in the same clone (``make release-run-a0``
and the others, as ``make release-signoff`` runs them) once its record run
had ended, ``make handoff THREADS=2`` once the four layouts stood, and the
kit's extra DRC rules on D0's GDS beside them. CI (``.ci/run``) ran in a
second clean clone of the same commit with an empty environment. All ran
beside each other on 15 cores.

The DEFs of A0 and B0 equal those of release 1.0 (r15) byte for byte (md5
78735608... and b4ee54ef...), C0's equals that of r19 (md5 67a48bc5...),
and D0's that of r27 (md5 32b3ff60...). The rows of A0, B0 and C0 in
``runs/signoff.csv`` came out equal to the committed ones; the run added
D0's.

The layouts took 8 minutes from scratch, and ``make signoff`` ended with exit
0 after 105 minutes.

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

   release runs:
   SIGNOFF PASS erft_hdr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_b0: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_c0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS erft_hdr_d0: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``record`` is not applicable in a run that writes the record, and passes in
the release runs against the rows just written. ``lock`` is not applicable
in a clone without the specification's copy of the lock; it passes in the
working tree (``signoff lock``).

D0 against C0
=============

.. list-table::
   :header-rows: 1

   * - Figure
     - C0 (106 MHz)
     - D0 (125 MHz)
   * - ``clk`` period
     - 9.433 ns
     - 8.0 ns
   * - Setup slack, slow corner: ``func``, ``shift``, ``capture``
     - +0.956, +7.81, +7.81 ns
     - +1.177, +7.85, +7.85 ns
   * - Worst setup path
     - an SRAM read into the first pass
     - a running sum of the first pass (``column_guide_sq_q[2]`` to
       ``u_sum_guide_sq.sum_q[22]``)
   * - Hold slack, fast corner, each mode
     - +0.060 ns
     - +0.062 ns, at a data input of a first-pass line buffer
   * - Bench: throughput, latency
     - 0.98918, 52
     - 0.98918, 52
   * - Cells at synthesis (sign-off's count)
     - 32,093
     - 33,316
   * - Standard cells after layout, fill excluded, and area
     - 40,355, 700,039 um2
     - 42,314, 737,891 um2
   * - Repair cells: rebuffer, hold
     - 1,510 and 457
     - 1,414 and 511
   * - Flip-flops on the scan chains
     - 6,161
     - 6,468
   * - Die, utilization, aspect ratio
     - 4,398,253 um2, 66.64%, 1.550:1
     - 4,398,253 um2, 67.52%, 1.550:1
   * - Signal pins and supply straps against C0's
     - -
     - 178 pins, 0 differ; straps of both nets equal
   * - ``clk`` insertion and skew, slow corner, own check on the
       placement estimate
     - 2.286 and 0.349 ns
     - 2.194 and 0.386 ns
   * - The same on the routed extraction
     - 2.199 and 0.399 ns (r23)
     - 2.045 and 0.416 ns
   * - ``hclk`` insertion and skew, placement estimate
     - 0.645 and 0.039 ns
     - 0.756 and 0.020 ns
   * - Full-load power, typical corner (sign-off)
     - 69.9 mW
     - 86.7 mW
   * - Idle standard-cell power (own check)
     - 6.13% (2.60 of 42.39 mW)
     - 8.23% (4.48 of 54.46 mW)
   * - Static IR drop, worst rail
     - 0.056% (0.67 mV)
     - 0.060% (0.72 mV), on ``VSS``
   * - Spares
     - 2.07%, full groups within 51 and 45 um of the two unit clock gates
     - 2.10%, all 239 squares hold a set, full groups within 23 and 14 um
   * - DRC (sign-off's decks), LVS
     - 0 markers, clean
     - 0 markers, clean

D0's ``clk`` skew on the routed extraction is 0.017 ns above C0's and
leaves 0.18 ns to the limit of 0.6 ns. The earliest sink is the clock pin
of the exposure delay's first SRAM and the latest a first-pass register,
as the design plan (Revision D0, Clock tree and hold) expects from the SRAM
clocks' lead. Hold is at the same kind of end as in C0, an SRAM data
input, with +0.062 ns.

Sign-off notes the two multicycle lines of
``constraints/erft_hdr_d0_multicycle.sdc`` as needing the project's proof
or assertion; the SRAM wrappers' assertions ran in every bench run of the
sign-off, and the own SRAM read check's self-test shows them failing on a
read in the clock after a read, on a read and a write in one clock and on
an unreset read pipeline.

The figures of A0, B0 and C0
============================

Sign-off's figures equal r20's. The own clock check now estimates wires on
Metal1 to Metal5 (r23), so its readings of release 1.1 give way to these:

.. list-table::
   :header-rows: 1

   * - Own check
     - A0
     - B0
     - C0
   * - ``clk`` insertion and skew
     - 2.349 and 0.359 ns
     - 2.349 and 0.359 ns
     - 2.286 and 0.349 ns
   * - ``hclk`` insertion and skew
     - 0.813 and 0.021 ns
     - 0.813 and 0.021 ns
     - 0.645 and 0.039 ns
   * - Idle share of full load
     - 5.88%
     - 5.89%
     - 6.13%

The other own checks give release 1.1's figures.

Hand-off
========

``make handoff`` wrote the views of all four revisions, each corner's timing
model in a session of its own. D0's ``erft_hdr_func.sdc`` carries the two
multicycle exceptions and reads back alone at each corner with the slack of
the session that wrote it (slow setup +1.2042 ns, fast hold +0.0617 ns).
D0's models give ``clk`` latencies of 1.495 to 1.891 ns at the slow corner
and 0.644 to 0.812 ns at the fast one, and 136 clock arcs ordered fast <
typical < slow.

The kit's extra DRC rules
=========================

Run on their own on D0's final GDS (DEF md5 32b3ff60...), with
``[decks] extra_rules = true`` and ``--only drc`` on 3 threads::

   PASS  drc          3 of 3 items passed, 5610 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

862 rules ran with no marker. The GDS of A0, B0 and C0 are those of r14
and r20, which gave 0 markers with the same rules. The density rules were
not run.

CI
==

``.ci/run`` passed in a clean clone of the same commit with an empty
environment in 14 minutes 45 seconds, beside the runs above. It runs D0's
RTL checks and placement in place of C0's placement, which moved to
``make signoff`` only.

Commands
========

::

   git clone <repository> clone && cd clone && ln -s <empty folder outside the clone> build
   HOME=<empty folder> make signoff THREADS=6
   make release-run-a0 release-run-b0 release-run-c0 release-run-d0 THREADS=6
   make handoff THREADS=2
   signoff run <copy of signoff/erft_hdr_d0.toml with extra_rules = true> --only drc -j 3
