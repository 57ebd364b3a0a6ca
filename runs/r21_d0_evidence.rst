=================================================
r21: C0's layout timed at D0's 8.0 ns clock
=================================================

Before any RTL change of D0, C0's routed layout of r19 (DEF md5
67a48bc5...) was timed by sign-off's slack check with ``clk`` at 8.0 ns.
The constraints are C0's functional ones with two changes only: the period,
and the bounds of the two clock crossings, 7.5 ns instead of 9.0 ns, so that
they stay under one ``clk`` period. Shift and capture modes are C0's. Every
RTL change of D0 cites this report.

Result
======

Only setup in the functional mode fails, at the slow corner::

   FAIL  slack        62 of 63 items passed, 150 s
           fail setup/func/slow_1p08V_125C: -0.47713 ns (at least 0),
           u_first_pass.g_buffer[3].g_3.u_line_buf_3.u_sram/A_DOUT[11] to
           u_first_pass.capture_q[3][11]$_DFF_P_/D; 424 of 12858 endpoints miss,
           by 66.15 ns in all

.. list-table::
   :header-rows: 1

   * - Kind
     - Failing endpoints
     - Worst slack (ns)
   * - SRAM read capture, first-pass buffers 3, 1, 0, 2
     - 64 each
     - -0.477, -0.435, -0.425, -0.422
   * - SRAM read capture, exposure delay 1 and 0
     - 48 each
     - -0.278, -0.065
   * - SRAM read capture, second-pass buffers 1, 3, 0
     - 20, 22, 15
     - -0.176, -0.042, -0.024
   * - Frame control's window selects (``first_select``, ``second_select``)
     - 6 and 3
     - -0.341, -0.038
   * - First-pass running sums (``u_sum_guide_weight``, ``u_sum_guide_sq``)
     - 3
     - -0.313
   * - Blend product (``blend_product_7``)
     - 2
     - -0.266
   * - Weight unit's difference gain (``difference_gain_3``)
     - 1
     - -0.038
   * - SRAM inputs, divider, ports, clock-gate enables, crossings
     - 0
     - -

The worst SRAM input keeps 2.05 ns (the exposure delay's write enable from
``u_frame_ctrl.expo_write_slot``), and the first pass's SRAM inputs 5.23 ns.
Hold is met in every mode and corner (+0.060 ns at the fast corner, as in
C0), and so are recovery and removal (worst recovery +1.04 ns, on the
reset tree from the synchronizer). The typical and fast corners keep 2.40
and 2.83 ns of setup, and shift and capture 7.81 ns.

The SRAM reads cannot be saved by the layout. The worst one::

   1.9853 ^ u_first_pass.g_buffer[3].g_3.u_line_buf_3.u_sram/A_CLK
   9.7111 ^ .../u_sram/A_DOUT[11] (RM_IHPSG13_1P_1024x64_c2_bm_bist)   7.7259
   9.9749 ^ u_first_pass.capture_q[3][11]$_DFF_P_/D
  -0.3000    clock uncertainty
  -0.3651    library setup time
  -0.4771    slack (VIOLATED)

The macro's clock-to-output is 7.73 ns with the late derate. With the
capture flip-flop's setup and the uncertainty that is 8.40 ns with no wire
and no skew, so no read can be captured in the clock after it at 8.0 ns.
The SRAM clock pins already arrive 0.2 to 0.3 ns ahead of the capture rows
(r23). The other kinds miss by less than 0.35 ns on a netlist mapped for
9.433 ns.

Decisions
=========

* Every SRAM is read a clock early and captured two clocks after the read,
  under a multicycle exception (plan, Revision D0).
* Frame control's selects are formed over two clocks, the running sums
  select the line-start load after the add, and the blend product is split
  across stages 7 and 8. The difference gain is left to synthesis at 8.0 ns.

Commands
========

Run with the evidence configuration and constraints committed with this
record, each run with its own output folder::

   signoff run signoff/erft_hdr_d0_evidence.toml --only timing --out build/d0_evidence -j 8
   python3 scripts/path_kinds.py build/d0_evidence/timing/func/slow_1p08V_125C/sta.tsv
   python3 scripts/path_kinds.py build/d0_evidence/timing/func/fast_1p32V_m40C/sta.tsv --check min

Only the timing group ran. Sign-off's timing facts hold the worst path of
each endpoint only, so a second failing path into an endpoint is not
counted.
