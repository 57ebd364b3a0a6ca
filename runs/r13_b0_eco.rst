=======================================
r13: revision B0 by a spare-cell ECO
=======================================

B0 is the final A0 database changed by ``flow/b0_eco.tcl`` (``make b0``),
with the RTL and testbench changes as patches in ``eco/``. The ECO chooses,
for each gate of the two changes, the free spare of that kind nearest the
gate's inputs, takes a net at the Liberty fanout limit after its buffer or
inverter, and routes again only the nets whose pins changed.

Before the change
=================

A0's slack on the paths that B0 changes, at the slow corner (hold at the
fast corner), from the ECO's own timing on A0's extraction:

::

   u_gate_coef.u_icg/GATE (sg13g2_slgcp_1)           9.94    2.82    7.12 (MET)
   u_gate_second_pass.u_icg/GATE (sg13g2_slgcp_1)    9.78    2.58    7.20 (MET)
   u_gate_coef.u_icg/GATE (sg13g2_slgcp_1)  hold     0.47    1.04    0.57 (MET)
   u_coef.slope_stage[10][2]$_DFF_P_/D  through slope_clamp_sel  6.38 (MET)
   ahb_hrdata[8] (output)                            7.99    3.06    4.93 (MET)

The "tight path among the macros" of the requirements is therefore not tight
in A0. B0 puts up to five spare gates in front of each gate pin.

The ECO
=======

::

   b0: change hblank uses 7 spare gates
   b0: change sticky uses 19 spare gates
   b0: 70 nets to route again
   b0: detailed routing done after 7 s, 0 violations, 0 antenna violations
   b0: slow corner setup 1.029 ns (tns 0.00), hold 0.376 ns
   b0: fast corner setup 4.263 ns (tns 0.00), hold 0.126 ns

The first try failed the Liberty fanout limit: ``u_regs.word_q[2]`` already
drove 8 pins, and the status decode made it 9. The ECO now takes such a net
after one of its buffers or, as here, after its inverter and a spare
inverter. The second try left two B0 flip-flops unattributed in the spare
report, because their new connections used the flip-flops' existing output
nets; the ECO now renames those nets after the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (r12)
     - B0
   * - Spare gates used, blanking gates
     - -
     - 7 (NAND2, inverter), limit 30
   * - Spare gates used, slope saturation
     - -
     - 19 (NAND2, NOR2, inverter) and the four B0 flip-flops, limit 30
   * - Cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0 (sign-off ``frozen``, and ``scripts/spare_usage.py``);
       81 nets routed again by sign-off's count
   * - XOR of the base layers against A0
     - -
     - 0 polygons on all 15 layers (``scripts/gds_xor.py``)
   * - Coefficient and second-pass enables, setup
     - +7.12 ns, +7.20 ns
     - +6.52 ns (the worse of the two)
   * - Sticky flip-flop input, setup and hold
     - -
     - +4.57 ns, +0.44 ns
   * - ``ahb_hrdata[8]``, setup
     - +4.93 ns
     - +4.54 ns
   * - Worst setup and hold (flow's extraction)
     - +1.029 ns, +0.126 ns
     - +1.029 ns, +0.126 ns

Function
========

The whole B0 sign-off on this layout (``signoff/erft_hdr_b0.toml``) passed
every check but ``record``, which failed because ``runs/signoff.csv`` had no
B0 row yet; the release run recorded it (r15). Sign-off's equivalence check
proves the B0 netlist equal to the B0 RTL
resynthesized, and its RTL check proves it equal to the B0 RTL itself, A0's
RTL with ``eco/b0_rtl.patch``. The B0 bench (A0's with
``eco/b0_tb.patch``) passes all 11 runs, and the A0 RTL fails it in
``test=slope_clamp``. The gate-activity check in B0 mode passes on the B0
RTL and fails on the A0 RTL.

Power
=====

In the release run (r15) B0's idle standard-cell power is 5.89% of full
load, against A0's 5.88%. With the 16
clocks of blanking of the workload, the new gates never close inside a
frame, because a line's data is still in the units when the next line
starts, so change 1 saves no power in that run. With 120 clocks of blanking
the coefficient and second-pass clocks lose 73 edges a line where A0's root
gate already stops them for 56.
