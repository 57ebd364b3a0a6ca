=====================================
r25: D0's first layout and sign-off
=====================================

D0's RTL of r24 was synthesized for 8.0 ns and laid out with
``flow/config_d0.tcl`` as a copy of C0's settings: C0's outline, macro
places, pins and straps, on 6 threads. Two flow faults stopped the tree stage
first, both from names that D0's RTL adds:

* B0's spare flops are moved onto frame control's leaf by the first register
  whose name matches ``*u_frame_ctrl*row_q*``. D0's new ``first_row_q`` and
  ``second_row_q`` match too, and the move then met a tie cell that repair
  had named after a spare flop (``spare_b0_clk_0_17300``, a tie-high), which
  has no clock pin. The move now takes frame control's ``row_q`` alone and
  only spare flip-flops.

Judged at placement and global route
====================================

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures, slow corner setup, fast corner hold)
     - Setup (ns)
     - Hold (ns)
   * - Placement, ideal clocks, no repair kept
     - -1.28
     - -
   * - Tree stage, after its repair
     - +1.423
     - +0.095
   * - Global route, after its repair
     - +1.389
     - +0.101
   * - After the ECO stage
     - +1.429
     - +0.083

The placed figure reads -1.28 ns because placement keeps no repairs (as in
C0): the worst path is an unbuffered configuration register fanning out into
the weight unit's multiplier. Once the tree stage has repaired slew and load
the layout keeps +1.42 ns, 18% of the period.

Global routing ended with 4 edges over the adjusted capacity by one track
each (3 on Metal2, 1 on Metal3), none short of physical tracks, and detailed
routing left 0 markers. That is C0's state and misses D0's aim of no
overflow; r26 follows it up.

Sign-off
========

The whole sign-off ran on this layout::

   SIGNOFF FAIL erft_hdr_d0 (not signed off): 27 passed; failed: power, ir, record

Power and IR did not run: the configuration named its workload
``test=workload,seed=1``, where D0's bench runs carry the period
(``test=workload,seed=1,period_ns=8.0``). The record check failed because no
row of ``erft_hdr_d0`` was in ``runs/signoff.csv`` yet. Every other check
passed, DRC, LVS, equivalence and the gate-level simulation included.

.. list-table::
   :header-rows: 1

   * - Figure
     - C0 (r19)
     - D0, first layout
   * - Setup, func, slow corner
     - +0.956 ns at 9.433 ns
     - +1.297 ns at 8.0 ns
   * - Setup, shift and capture
     - +7.809 ns
     - +7.688 ns
   * - Hold, fast corner, each mode
     - +0.060 ns
     - +0.060 ns
   * - Clock skew (sign-off's reading)
     - -
     - 0.146 ns
   * - Synthesized cells (sign-off's count, SRAMs aside)
     - 32,093
     - 33,316
   * - Placed cells
     - 40,355
     - 42,016
   * - Cell area
     - 700,039 um2
     - 736,452 um2

Commands
========

::

   make d0
   make d0-power-sources
   signoff run signoff/erft_hdr_d0.toml --out build/signoff/d0_first -j 6

The power workload was renamed in ``signoff/erft_hdr_d0.toml`` after this
run. The own checks were not run on this layout.
