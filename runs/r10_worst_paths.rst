=======================================
r10: worst timing paths of r12's layout
=======================================

The final layout of r12 (commit 095760f) meets timing in mode func with a
worst setup slack of +1.023 ns at the slow corner and a worst hold slack of
+0.125 ns at the fast corner. The ten worst setup paths lie between +1.023 and
+1.045 ns, and the worst of them runs from
``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[1]`` to
``u_expo_delay.capture_q[0][1]$_DFF_P_/D`` through 1 cell. Ten start at an
SRAM output, whose clock-to-output delay of 7.69 to 7.74 ns takes up to 82% of
the 9.433 ns clk period, with 1 cell behind it. The ten worst hold paths lie
between +0.125 and +0.135 ns, and the worst of them ends at
``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_ADDR[1]``. Nine paths are
short, with 2 to 5 cells and no large skew or wire delay. Eight of them end at
SRAM inputs, which ask 0.31 to 0.39 ns of hold at this corner. One path is
limited by clock skew, the capture clock arriving up to 0.12 ns later than the
launch clock.

Setup at the slow corner
------------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Start
     - End
     - Slack (ns)
     - Cells
     - Net delay (ns)
     - Skew (ns)
     - Limit
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[1]``
     - ``u_expo_delay.capture_q[0][1]$_DFF_P_/D``
     - +1.023
     - 1
     - 0.008 (0%)
     - -0.02
     - SRAM clock-to-Q (7.74 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[19]``
     - ``u_expo_delay.capture_q[0][19]$_DFF_P_/D``
     - +1.029
     - 1
     - 0.003 (0%)
     - -0.02
     - SRAM clock-to-Q (7.70 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[14]``
     - ``u_expo_delay.capture_q[0][14]$_DFF_P_/D``
     - +1.033
     - 1
     - 0.002 (0%)
     - -0.01
     - SRAM clock-to-Q (7.70 ns)
   * - SRAM to register
     - ``u_first_pass.g_buffer[1].g_1.u_line_buf_1.u_sram/A_DOUT[40]``
     - ``u_first_pass.capture_q[1][40]$_DFF_P_/D``
     - +1.035
     - 1
     - 0.004 (0%)
     - +0.07
     - SRAM clock-to-Q (7.74 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[12]``
     - ``u_expo_delay.capture_q[0][12]$_DFF_P_/D``
     - +1.037
     - 1
     - 0.002 (0%)
     - -0.02
     - SRAM clock-to-Q (7.72 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[0]``
     - ``u_expo_delay.capture_q[0][0]$_DFF_P_/D``
     - +1.040
     - 1
     - 0.002 (0%)
     - -0.02
     - SRAM clock-to-Q (7.71 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[22]``
     - ``u_expo_delay.capture_q[0][22]$_DFF_P_/D``
     - +1.041
     - 1
     - 0.002 (0%)
     - -0.02
     - SRAM clock-to-Q (7.72 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[3]``
     - ``u_expo_delay.capture_q[0][3]$_DFF_P_/D``
     - +1.042
     - 1
     - 0.002 (0%)
     - -0.02
     - SRAM clock-to-Q (7.71 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[7]``
     - ``u_expo_delay.capture_q[0][7]$_DFF_P_/D``
     - +1.043
     - 1
     - 0.002 (0%)
     - -0.02
     - SRAM clock-to-Q (7.69 ns)
   * - SRAM to register
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DOUT[9]``
     - ``u_expo_delay.capture_q[0][9]$_DFF_P_/D``
     - +1.045
     - 1
     - 0.002 (0%)
     - -0.02
     - SRAM clock-to-Q (7.72 ns)

Hold at the fast corner
-----------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Start
     - End
     - Slack (ns)
     - Cells
     - Net delay (ns)
     - Skew (ns)
     - Limit
   * - input to register
     - ``ahb_hwrite``
     - ``u_regs.write_q$_DFF_PN0_/D``
     - +0.127
     - 2
     - 0.001 (0%)
     - +0.03
     - logic depth (2 cells)
   * - register to register
     - ``u_cfg_core.u_request_sync.sync_q$_DFF_PP0_/Q``
     - ``u_cfg_core.staged_q[164]$_DFFE_PP_/SCD``
     - +0.135
     - 0
     - 0.000 (0%)
     - +0.12
     - clock skew (capture 0.12 ns later)
   * - register to SRAM
     - ``u_expo_delay.read_address_q[1]$_DFFE_PP_/Q``
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_ADDR[1]``
     - +0.125
     - 3
     - 0.009 (2%)
     - +0.01
     - logic depth (3 cells)
   * - register to SRAM
     - ``u_second_pass.write_data_q[7]$_DFFE_PP_/Q``
     - ``u_second_pass.g_buffer[0].g_0.u_line_buf_0.u_sram/A_DIN[7]``
     - +0.131
     - 3
     - 0.006 (1%)
     - -0.06
     - logic depth (3 cells)
   * - register to SRAM
     - ``u_second_pass.write_data_q[4]$_DFFE_PP_/Q``
     - ``u_second_pass.g_buffer[2].g_2.u_line_buf_2.u_sram/A_DIN[4]``
     - +0.132
     - 2
     - 0.003 (1%)
     - -0.06
     - logic depth (2 cells)
   * - register to SRAM
     - ``u_expo_delay.hold_data_q[19]$_DFFE_PP_/Q``
     - ``u_expo_delay.g_store[0].g_0.u_store_0.u_sram/A_DIN[19]``
     - +0.132
     - 5
     - 0.010 (2%)
     - +0.02
     - logic depth (5 cells)
   * - register to SRAM
     - ``u_first_pass.write_data_q[27]$_DFFE_PP_/Q``
     - ``u_first_pass.g_buffer[0].g_0.u_line_buf_0.u_sram/A_DIN[27]``
     - +0.133
     - 2
     - 0.009 (2%)
     - -0.05
     - logic depth (2 cells)
   * - register to SRAM
     - ``u_second_pass.write_data_q[29]$_DFFE_PP_/Q``
     - ``u_second_pass.g_buffer[3].g_3.u_line_buf_3.u_sram/A_DIN[29]``
     - +0.134
     - 2
     - 0.009 (2%)
     - +0.02
     - logic depth (2 cells)
   * - register to SRAM
     - ``u_second_pass.write_data_q[5]$_DFFE_PP_/Q``
     - ``u_second_pass.g_buffer[3].g_3.u_line_buf_3.u_sram/A_DIN[5]``
     - +0.135
     - 3
     - 0.005 (1%)
     - +0.02
     - logic depth (3 cells)
   * - register to SRAM
     - ``u_first_pass.write_data_q[53]$_DFFE_PP_/Q``
     - ``u_first_pass.g_buffer[3].g_3.u_line_buf_3.u_sram/A_DIN[53]``
     - +0.135
     - 2
     - 0.017 (4%)
     - -0.05
     - logic depth (2 cells)

Clock-gate enables
------------------

The enables of ``u_gate_coef`` and ``u_gate_second_pass`` are timed at the
GATE pin of each sg13g2_slgcp_1 against its CLK pin. Each comes straight from
a register, with no cell between, so it has a single path. The gates sit near
the root of the clock tree, so their clock arrives 0.90 to 1.12 ns ahead of
the launching register's at the slow corner (router's figure).

.. list-table::
   :header-rows: 1

   * - Enable pin
     - RTL net
     - Start
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``u_gate_coef.u_icg/GATE``
     - ``coef_clock_enable``
     - ``u_frame_ctrl.coef_enable_q$_DFF_PP0_/Q``
     - +7.021
     - +0.541
   * - ``u_gate_second_pass.u_icg/GATE``
     - ``second_pass_clock_enable``
     - ``u_frame_ctrl.second_pass_enable_q$_DFF_PP0_/Q``
     - +7.147
     - +0.564

Fan-out of slope_clamp_sel
--------------------------

B0 adds logic behind ``u_coef.slope_clamp_sel``, which reaches six endpoints.
The worst setup path through the net runs from
``u_coef.u_divider.quotient[1]$_DFF_P_/Q`` to
``u_coef.slope_stage[10][2]$_DFF_P_/D`` through 11 cells with +6.384 ns in the
router's session. Sign-off's worst slack at these endpoints, over every path
into them, is +6.367 ns (at ``u_coef.slope_stage[10][2]$_DFF_P_/D``).

Sources
-------

Slack, start and end of the listed paths and of the enables come from
sign-off's timing facts
(``build/signoff/full/timing/func/slow_1p08V_125C/sta.tsv`` and
``build/signoff/full/timing/func/fast_1p32V_m40C/sta.tsv``), which hold the
worst path of each endpoint only, so a second path into the same endpoint is
never listed. Sign-off's path reports (setup.rpt and hold.rpt) hold only the
five worst paths of each path group, and their cell delays include the wire
ahead of each cell, so no figure here comes from them.

Cells, net delay and skew come from a router session on the same layout
(``flow/report_paths.tcl``), which reads the flow's extraction instead of
sign-off's. Its slack on the listed paths lies within 0.037 ns of sign-off's.
Net delay is the sum of the wire delays on the data path, and skew is the
capture clock's latency less the launch clock's. A path is limited by SRAM
clock-to-Q where that arc takes at least 50% of the data path delay, else by
clock skew where the skew works against the check by at least 40% of that
delay, else by wire where the net delay is at least 30% of it, and else by
logic depth. The path through slope_clamp_sel is the router's figure alone,
because sign-off reports no path through a net.

Not listed: the resets' recovery (worst +4.224 ns) and removal (worst +0.143
ns) checks, mode shift and the typical corner.

This record is written by ``scripts/worst_paths.py`` from the sign-off folder
and the reports that the router writes with ``flow/report_paths.tcl``, which
runs like a stage script with ``PATHS_OUT`` naming its report folder:

::

   python3 scripts/worst_paths.py build/signoff/full --paths build/paths_work/r12 \
       --record r10 --run r12 --commit 095760f \
       -o runs/r10_worst_paths.rst
