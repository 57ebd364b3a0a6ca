==================================================
r35: A0's spare share enforced, and release 1.5
==================================================

A0's spare check now fails below 2% of the standard-cell area, as C0's,
D0's and E0's do (``--min-share 2.0`` on ``make spare-check``). Before
commit f2155c7 it printed A0's share as "reported only" and counted no
failure at any share, so a layout under the target would still have passed
``make signoff``. No layout, netlist, constraint or ECO script changed.

``make signoff THREADS=6`` ran in a clean clone of commit f2155c7 with an
empty home folder and ``build`` linked to an empty folder. It rebuilt A0
from the RTL to GDS, B0 from A0's final database by the same ECO scripts
and patches, and C0, D0 and E0, ran the five whole sign-off runs side by
side with ``--record`` (3 threads each), and then the own checks of each
revision. ``make release-signoff`` and ``make handoff THREADS=2`` followed
in the same clone, and CI (``.ci/run``) ran in a second clean clone, of
95d43b9, with ``HOME`` empty.

The DEFs of A0 to E0 equal those of release 1.4 (r34) byte for byte (md5
78735608..., b4ee54ef..., 67a48bc5..., 32b3ff60... and 7fb92c8b...), and
the run left ``runs/signoff.csv`` unchanged.

The layouts took 4 minutes, the record runs 23 minutes side by side, the
own checks 17 minutes, and ``make signoff`` ended with exit 0 after 44
minutes. The release runs took 22 minutes side by side and ended with exit
0, the hand-off views 2 minutes and 16 seconds (exit 0), and CI 6.4 minutes
(383 s, exit 0, with the spare check's self-test: "spare_bad: 6 passed, 0
failed").

A0's spare check
================

On A0's final DEF of this clone::

   spare_check: reading build/flow/6_final.def
   spare_check: 1638 spare cells (42 flop, 190 group gate, 322 inv, 322 nand2, 322 nor2, 440 tie)
   spare_check: spare area 14,562 of 703,084 um2 = 2.07% (at least 2%)
   spare_check: 248 squares of 100 um hold logic, 248 have a small set
   spare_check: 38 spare flops of the full groups on their regions' leaves
   spare_check:   2 B0 spare flops on net clknet_leaf_1_hclk from hclk, ungated, the status-synchronizer leaf
   spare_check:   2 B0 spare flops on net clknet_leaf_24_clk from clk, ungated, the frame-control leaf
   spare_check: PASS

The same command with ``--min-share 2.1`` on the same DEF ended with exit
1 and "2.07% (at least 2.1%) FAIL under the share", so the bound acts on
the real layout. The self-test ``make spare-check-selftest`` (6 cases, one
of them the share bound failing on a layout below it) is unchanged and
passed. Until commit 95d43b9 only ``make own-selftests`` ran it; from that
commit CI runs it too.

The other revisions' spare checks gave C0 2.07%, D0 2.10% and E0 2.11%, each
against the same 2%.

Sign-off
========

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

``lock`` is not applicable in a clone without the specification's copy of
the lock, and was not run in the working tree for this run; nothing that it
compares changed since r33. A0's figures equal r34's: setup +1.023 ns, hold
+0.125 ns, 69.9 mW, 40,647 cells and 703,084 um2; its other own checks gave
0 wrong bits in all 16 scan chains, utilization 54.03% and aspect 1.601:1,
and ``clk`` insertion 2.349 ns and skew 0.359 ns.

Hand-off views
==============

``make handoff`` wrote all five revisions' views. Release 1.4's views were
not kept on this machine, so they were not compared byte for byte; the
views follow from the DEFs above, which are equal. A0's stand-alone
``func`` SDC read back alone gave setup +1.0285 ns at the slow corner and
hold +0.1343 ns at the fast corner, as in r34.

Not run
=======

The kit's extra DRC rules were not run again: the GDS come from the same
DEFs as r34's, where they gave 0 markers on E0 (and r14, r20, r28 on A0 to
D0). The density rules were not run.
