=============================================
r19: C0 closure in 4.40 mm2
=============================================

The C0 layout of commit eeac136 (settings in ``flow/config_c0.tcl``: the
r18 outline, Metal2 adjustment 0.6, the centre-gap strip kept free of
cells) was built with ``make c0`` at 6 threads (DEF md5 67a48bc5...) and
judged by the whole sign-off, the own checks and the hand-off views.

A whole sign-off run on the layout before the strip fix was stopped after
its timing checks had passed, when the own spare check found a 100 um
square at (1,700, 600) um with 21 cells and no inverter of a small set. The
centre gap's rows reach 4.4 um into that square, and the legalizer moved
each new set out of the strip in all three rounds. The strip is now kept
free of cells, and the layout below was built from that.

Whole sign-off
==============

``signoff run signoff/erft_hdr_c0.toml --record`` (24 minutes on 8
threads)::

   PASS  equiv        6 of 6 items passed, 170 s
   PASS  bench        15 of 15 items passed, 374 s
   PASS  electrical   28 of 28 items passed, 566 s
   PASS  slack        63 of 63 items passed, 578 s
   PASS  crossings    8 of 8 items passed, 843 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  lvs          11 of 11 items passed, 1289 s
   PASS  mutants      2 of 2 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  rtl          7 of 7 items passed, 1434 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS erft_hdr_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is an SRAM read into its capture row
(``u_first_pass...u_line_buf_3.u_sram/A_DOUT[11]`` to ``capture_q[3][11]``),
as in A0, and the worst hold end an SRAM data input
(``u_line_buf_2.u_sram/A_DIN[10]``, fast corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (r15)
     - C0
   * - Die area
     - 5,414,387 um2
     - 4,398,253 um2 (-18.8%)
   * - Utilization, aspect ratio (core)
     - 54.0%, 1.60:1
     - 66.6%, 1.55:1
   * - Standard-cell area, fill excluded
     - 703,084 um2
     - 700,039 um2
   * - rebuffer and hold cells
     - 4,925 and 1,261
     - 1,430 and 482
   * - Setup, slow corner: func, shift, capture
     - +1.023, +7.487, +7.487 ns
     - +0.956, +7.809, +7.809 ns
   * - Hold, fast corner: func, shift, capture
     - +0.125, +0.125, +0.125 ns
     - +0.060, +0.060, +0.060 ns
   * - Removal from ``rst_n`` in capture, fast corner
     - +0.185 ns
     - +0.234 ns
   * - Static IR drop
     - 0.067% (0.81 mV)
     - 0.056% (0.67 mV)
   * - Full-load power, typical corner
     - 69.9 mW
     - 69.9 mW
   * - Wire length (sign-off)
     - 2.18 m
     - 2.19 m

Own checks
==========

``make own-checks-c0`` passed in about 12 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift through all 16 chains
     - pass, 0 bits wrong
   * - Four-state reset check
     - pass
   * - Spares
     - 2.07% of the cell area, all 210 squares with logic hold a set, full
       groups within 51 um of the coefficient unit's clock gate and 45 um
       of the second pass's
   * - Outline
     - 66.64%, 1.550:1, die 4,398,253 um2 (limit 4,400,000)
   * - Clock insertion and skew, slow corner, with macros
     - ``clk`` 2.648 and 0.546 ns, ``hclk`` 0.672 and 0.044 ns
   * - Idle power
     - 6.13% of full load (2.60 of 42.39 mW), flush energy 1,998 nJ
   * - Clock-gate schedule in B0's mode
     - pass, 465,395 edges checked

The ``clk`` skew is 0.07 ns above A0's and within 0.054 ns of the 0.6 ns
limit. The B0 bench ran its 11 runs in 9.4 s of simulation in the first C0
sign-off and 10.4 s in B0's (r15), so ``design_c0.json`` gives 11 s.

Hand-off
========

``make handoff-c0`` wrote the GDS, abstract, netlists, Liberty and SPEF at
three corners and the stand-alone SDCs of ``func``, ``shift`` and
``capture``, each read back at every corner. The integration guide's
Revision C0 section holds the pins, straps, feed points and clock latencies.

Not run here: the kit's extra DRC rules on C0's GDS (run on their own, in
r20's record), and the density rules, as for A0.
