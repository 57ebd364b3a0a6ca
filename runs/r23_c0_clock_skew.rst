=============================================
r23: what sets C0's clock skew
=============================================

C0's own clock check read 2.648 ns of ``clk`` insertion delay and 0.546 ns of
skew against the 0.6 ns limit (r19), and sign-off's hold slack at the fast
corner is +0.060 ns. These are the thinnest figures of release 1.1, and D0
runs the same block at 8.0 ns in C0's outline. The arrival of every clock
sink of r19's layout (DEF md5 67a48bc5...) was listed from ``6_final.odb``
with the flow's extraction (``6_final.spef``) by
``flow/report_clock_sinks.tcl``, in one router session for the slow corner
and one for the fast corner. No flow stage was rerun and no tree was rebuilt.

The tree
========

``flow/clock.tcl`` builds both trees in one call of the tree builder, with
leaf clusters of at most 8 sinks (``cts_cluster_size``, the Liberty fan-out
limit) and the builder's own skew bound of 0.4 ns from ``CTS_OPTIONS`` in
the tools include. It sets no buffer distance, no cluster diameter, no root
cell and nothing for macros, so the ten SRAM clock pins are ordinary sinks.
The floorplan pins the root gate ``u_root_gate`` in the centre gap at
(1,688, 784) um, 387 um east of the die centre (die 2,603 by 1,690 um).
``clk`` enters on the north edge at (1,636, 1,689) um. Its first tree cell
feeds the root gate, the two configuration gates of ``u_cfg_core`` (400
registers) and 294 ungated registers (150 of frame control, 75 of the pixel
input, 43 spare flip-flops and 26 others). The other 5,033 sinks sit behind the
root gate and one of the six unit gates (``u_gate_first_pass``,
``u_gate_second_pass``, ``u_gate_coef``, ``u_gate_expo_delay``,
``u_gate_weight``, ``u_gate_blend``), all ``sg13g2_slgcp_1``. A sink sees 9
to 15 buffers and inverters from the port, plus one or two gates. The 872
leaves hold 6.6 sinks each over a median half-perimeter of 56 um, and no
leaf spreads its sinks by more than 1.8 ps (leaf column of
``sinks_slow.tsv``), so clustering adds nothing to the skew.

The reading
===========

The 0.546 ns comes from how the own check reads the layout, not from the
tree. The check reads the DEF and estimates parasitics from the placement.
A DEF carries no routing layer range, and with the flow's signal layers
(Metal1 to Metal5) set before the estimate the same reading gives the tree
stage's 0.349 ns. On the routed extraction C0's skew is 0.399 ns, 0.056 ns
above A0's on the same reading.

.. list-table::
   :header-rows: 1

   * - Reading of ``clk``, slow corner unless named
     - Insertion (ns)
     - Skew (ns)
   * - Own check on ``6_final.def``, placement estimate (r19)
     - 2.648
     - 0.546
   * - The same with Metal1 to Metal5 set first
     - 2.286
     - 0.349
   * - Own check on ``6_final.odb``, placement estimate
     - 2.286
     - 0.349
   * - Tree stage after legalization (``3_cts.log``)
     - 2.286
     - 0.349
   * - Flow extraction, slow corner
     - 2.199
     - 0.399
   * - Flow extraction, fast corner
     - 0.942
     - 0.173
   * - A0's release layout, own check as in r15
     - 2.680
     - 0.466
   * - A0's release layout, flow extraction
     - 2.098
     - 0.343

Which sinks set it
==================

The skew is the SRAM clock pins against the registers. The earliest sinks
are the four second-pass SRAMs (``u_second_pass.g_buffer[*]...u_sram/A_CLK``,
``RM_IHPSG13_1P_1024x32_c2_bm_bist``, at x of 1,937 to 2,374 um and y of 351
and 616 um) at 1.800 ns, 11 tree cells behind ``u_root_gate`` and
``u_gate_second_pass``. The latest at the slow corner is
``u_first_pass.aligned_q[3][0]`` (``sg13g2_sdfrbpq_1`` at (643, 1,306) um in
the north-west) at 2.199 ns, 10 cells behind ``u_root_gate`` and
``u_gate_first_pass``. At the fast corner it is the exposure delay's capture
row ``u_expo_delay.capture_q[0][*]`` at (179, 384) um in the south-west, 12
cells behind ``u_gate_expo_delay``, at 0.942 ns (2.190 ns slow).

Every SRAM hangs one or two tree cells above the registers of its own gate
(first pass 9 against 10, exposure delay 10 against 12, second pass 11
against 13). Their order follows the gate and not the distance: first-pass
buffer 2, 1,840 um from the root gate, arrives 0.083 ns after second-pass
buffer 0 at 417 um (slow corner). This is the lead that the tree builder gives the SRAM
read paths up to its bound (r04), and C0 ends on that bound after routing.
Both extremes are behind two gates, as are 5,033 of the 5,727 sinks, and no
gated branch stands apart from the others.

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk`` (late arrival)
     - Slow (ns)
     - Fast (ns)
   * - All 5,727
     - 1.800 to 2.199 (0.399)
     - 0.769 to 0.942 (0.173)
   * - 5,717 registers
     - 2.026 to 2.199 (0.173), mean 2.128
     - 0.852 to 0.942 (0.090), mean 0.908
   * - 10 SRAM clock pins
     - 1.800 to 1.899 (0.099)
     - 0.769 to 0.806 (0.037)
   * - SRAM lead on the register mean
     - 0.229 to 0.328
     - 0.102 to 0.139
   * - 294 ungated registers
     - 2.026 to 2.151, mean 2.087
     - 0.852 to 0.914, mean 0.883
   * - Registers in the west, centre, east third (mean)
     - 2.164, 2.126, 2.114
     - 0.922, 0.908, 0.901
   * - Registers in the north, middle, south third (mean)
     - 2.126, 2.132, 2.128
     - 0.905, 0.909, 0.911

Among the registers, the west third arrives 0.050 ns later on average than
the east third, since the root gate lies east of the die centre and the
west corners are about 1,500 to 1,910 um from it. The rows differ by 0.006 ns. The
early end of the registers is the ungated branch, which does not pass the
root gate: its earliest are frame control's registers at about (1,600, 575)
um. Of the gated branches, the first pass spreads most (2.093 to 2.199 ns). From
``summary_slow.txt``::

   clk: 5727 sinks, insertion 1.800 to 2.199 ns, skew 0.399 ns (limit 0.6)
     registers                           5717 sinks 2.026 to 2.199 ns, mean 2.128, spread 0.173 ns, 1st to 99th percentile 0.125 ns
     SRAM clock pins                       10 sinks 1.800 to 1.899 ns, mean 1.841, spread 0.099 ns, 1st to 99th percentile 0.099 ns
     west third                          1071 sinks 2.062 to 2.199 ns, mean 2.164, spread 0.137 ns, 1st to 99th percentile 0.077 ns
     east third                          2305 sinks 2.027 to 2.165 ns, mean 2.114, spread 0.138 ns, 1st to 99th percentile 0.103 ns
     u_gate_first_pass registers         1846 sinks 2.093 to 2.199 ns, mean 2.149, spread 0.106 ns, 1st to 99th percentile 0.083 ns
     ungated registers                    294 sinks 2.026 to 2.151 ns, mean 2.087, spread 0.125 ns, 1st to 99th percentile 0.124 ns

Hold and setup ends
===================

Of sign-off's 40 worst hold ends at the fast corner, 35 are data or address
inputs of nine SRAMs. At each of them the SRAM clock arrives before the
launching register's, by 0.011 to 0.063 ns as the check counts it (early
launch, late capture, before the common-path credit) and by 0.096 to 0.151
ns on late arrivals alone. The skew helps these ends. Their slack is set by
the SRAM's hold time (0.389 ns at the worst end,
``u_first_pass...u_line_buf_2.u_sram/A_DIN[10]``) against a short path from
``write_data_q`` with hold cells. The other five are scan inputs (SCD), one
from ``scan_in[0]`` and four launched by ungated registers (spare
flip-flops and frame control's ``second_select``) into gated ones. There
the capture clock is 0.119 to 0.139 ns later as counted (0.037 to 0.056 ns
on late arrivals), which is the ungated branch's early arrival. C0's hold is
therefore not set by its skew figure. The SRAM lead that makes the 0.399 ns
keeps the 35 SRAM ends positive, and moving every SRAM clock to the register
mean would take all 35 below zero, to -0.072 ns at worst.

Sign-off's 40 worst setup ends at the slow corner are all reads of the
first-pass SRAMs into their capture rows (+0.956 to +1.047 ns), which the
lead helps by 0.203 to 0.306 ns on late arrivals. Without it the worst would
be about +0.719 ns at 9.433 ns. Writes into the SRAMs lose 0.239 to 0.360 ns
to the lead and keep 3.734 ns or more. The 40 worst register-to-register
ends (+1.174 ns and up) see -0.072 to +0.094 ns of skew on late arrivals.
At 8.0 ns these ends lose 1.433 ns, so they miss by logic depth, not by
skew. The router's own worst hold reads +0.073 ns against sign-off's +0.060
ns, and at the worst end its launch and capture arrivals (0.830 and 0.806
ns) match sign-off's path report (0.8295 and 0.8049 ns). From
``summary_fast.txt``::

   Worst hold ends by the router at the fast corner, launch and capture on one clock
     into SRAMs              40 ends, slack 0.081 to 0.105 ns
         capture minus launch as checked -0.063 to -0.011 ns (capture earlier at 40), late arrivals alone -0.151 to -0.096 ns (capture earlier at 40)
     register to register    40 ends, slack 0.081 to 0.114 ns
         capture minus launch as checked 0.078 to 0.139 ns (capture earlier at 0), late arrivals alone -0.008 to 0.056 ns (capture earlier at 3)
     sign-off's worst        40 ends of 12845, slack 0.060 to 0.094 ns
         capture minus launch as checked -0.063 to 0.139 ns (capture earlier at 35), late arrivals alone -0.151 to 0.056 ns (capture earlier at 35)

Tree plan for D0
================

Hold does not scale with the period, and the skew that the tree builds on
purpose helps the block's worst setup and hold ends. D0 therefore keeps
C0's tree and changes how the tree is judged.

.. list-table::
   :header-rows: 1

   * - Setting
     - C0
     - D0
     - Measured basis
   * - Skew reading of the own check
     - DEF with a placement estimate, no layer range
     - routed extraction (``CLOCK_SPEF`` set to ``6_final.spef``), or
       Metal1 to Metal5 set before the estimate
     - 0.546 ns against 0.399 ns on the same layout
   * - SRAM clock pins
     - 0.229 to 0.328 ns ahead of the register mean
     - kept ahead, not balanced against the registers
     - 35 of the 40 worst hold ends and all 40 worst setup ends lean on the
       lead, balanced hold would reach -0.072 ns
   * - Tree builder's skew bound (``CTS_OPTIONS``)
     - 0.4 ns
     - 0.4 ns, a time that does not follow the period
     - C0 ends at 0.399 ns after routing, so the bound holds with its
       routing reserve
   * - Root gate
     - centre gap at (1,688, 784) um
     - unchanged
     - west third 0.050 ns late on average, and the SRAM order does not
       follow reach
   * - Leaf clusters
     - 8 sinks
     - unchanged
     - at most 1.8 ps within a leaf
   * - Ungated branch
     - 294 registers, 0.041 ns early on average
     - unchanged, listed
     - costs 0.04 to 0.06 ns at four scan hold ends, which meet +0.085 ns

With these settings D0's ``clk`` skew is expected at about 0.40 ns at the
slow corner (0.17 ns among the registers) and 0.17 ns at the fast corner,
0.20 ns under the limit. That is 5.0% of 8.0 ns against 4.2% of 9.433 ns,
and skew costs setup only at the SRAM writes and by at most 0.072 ns at
the 40 worst register ends. Read as the own check reads today, the same tree would show
about 0.55 ns.

Commands
========

``$PNR`` is the router's command line of ``tools/tools.mk`` at 4 threads,
and ``PLATFORM_DIR`` is ``$FLOW_HOME/platforms/ihp-sg13g2``. The sink
listing ran once for each corner (about 2 s each, reports in
``build/clock_sinks_c0/``)::

   THREADS=4 FLOW_BUILD=build/c0/flow FLOW_CONFIG=flow/config_c0.tcl \
     SDC_FUNC=constraints/erft_hdr_func.sdc SINKS_OUT=build/clock_sinks_c0 \
     SINKS_CORNER=slow SINKS_FACTS=build/signoff/c0/timing/func/slow_1p08V_125C/sta.tsv \
     $PNR flow/report_clock_sinks.tcl
   THREADS=4 FLOW_BUILD=build/c0/flow FLOW_CONFIG=flow/config_c0.tcl \
     SDC_FUNC=constraints/erft_hdr_func.sdc SINKS_OUT=build/clock_sinks_c0 \
     SINKS_CORNER=fast SINKS_FACTS=build/signoff/c0/timing/func/fast_1p32V_m40C/sta.tsv \
     $PNR flow/report_clock_sinks.tcl

The readings of the own check::

   CLOCK_LAYOUT=build/c0/flow/6_final.def $PNR scripts/clock_check.tcl
   CLOCK_LAYOUT=build/c0/flow/6_final.def CLOCK_SPEF=build/c0/flow/6_final.spef $PNR scripts/clock_check.tcl
   CLOCK_LAYOUT=build/c0/flow/6_final.odb $PNR scripts/clock_check.tcl

A0's two readings ran on the release 1.1 clone's ``build/flow`` (DEF md5
78735608..., r20). The reading with the layer range used a copy of the
check with ``set_routing_layers -signal Metal1-Metal5`` before
``estimate_parasitics``, kept outside the repository. The script stops with
FAIL on an unknown corner, a missing layout and missing sign-off facts, and
it did so once for each.

Not checked
===========

No tree was rebuilt, so none of D0's settings was tried. The figures for a
balanced SRAM clock shift the arrivals alone, without the common-path
credit or any repair. D0's 8.0 ns timing was not run here, and its figures
are C0's less 1.433 ns. The arrivals come from the flow's extraction, not
from sign-off's, and only sign-off's slack rows were used. The typical
corner was not read, and ``hclk`` (0.039 ns slow, 0.017 ns fast) was listed
but not studied. That the missing layer range makes the DEF reading late
rests on the one probe above, not on a trace through the estimate. The own
check counts each SRAM clock pin twice (5,737 pins for 5,727 sinks), because
its register list already holds the SRAMs. This changes none of its
figures. The own check, ``c0.mk`` and the limits were not changed.
