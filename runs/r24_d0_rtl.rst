=========================================
r24: D0's RTL and its function at 8.0 ns
=========================================

D0's RTL is A0's with ``eco/b0_rtl.patch`` and then ``eco/d0_rtl.patch``
(``make d0-rtl``), and it was checked against the locked testbench at 8.0 ns
(``+period_ns=8.0`` on every run of ``design_d0.json``) before any layout.
The patch follows the plan's Revision D0 section and cites r21 for each
change.

.. list-table::
   :header-rows: 1

   * - Kind in r21
     - Change
     - Files
   * - SRAM read capture (409 ends)
     - reads a clock early, capture row in the wrapper loaded two clocks after
       the read, writes a clock later, assertions in the wrapper
     - ``hdr_sram_1024x64.sv``, ``hdr_sram_1024x32.sv``,
       ``hdr_first_pass.sv``, ``hdr_second_pass.sv``, ``hdr_expo_delay.sv``
   * - Window selects (9 ends)
     - clamped rows in the first clock, match and select in the second, first
       pass loads them a clock later
     - ``hdr_frame_ctrl.sv``, ``hdr_first_pass.sv``
   * - Running sums (3 ends)
     - line-start load selected after the add
     - ``hdr_running_sum.sv``
   * - Blend product (2 ends)
     - product split by the weight's nibbles, summed in stage 8
     - ``hdr_blend.sv``
   * - Difference gain (1 end)
     - none, left to synthesis at 8.0 ns
     - -

Function
========

Sign-off's lock, design and bench checks pass on D0's RTL::

   PASS  bench        15 of 15 items passed, 63 s
   figures: ... bench_pixels_per_clock=0.98918 bench_latency_clocks=52 bench_cycles=49259

Every pixel of the 11 runs leaves at exactly 52 clocks after four line
periods, as in B0, and the throughput is B0's 0.98918 pixels a clock. No
wrapper assertion fired. Coverage and mutants also pass::

   PASS  coverage     lines 99.776 % (889 of 891), branches 96.766 % (389 of 402)
   PASS  mutants      all 93.333 % (28 of 30), control 75 % (15 of 20)

Seven mutants survive. Six are frame control's clock-gate enables that A0
and B0 also leave, which the own clock-gate schedule check catches (``make
gate-activity-d0`` passes on D0's RTL and fails on each). The seventh takes
the reset off ``capture_load_q`` of one SRAM wrapper. The register then
starts unknown and the row loads a stale word at most once, before any
read, so no port shows it. The wrapper self-test now checks that the read
pipeline of both wrappers is known after reset and fails on a copy without
those resets (``make sram-read-selftest``, case ``unreset``).

The assertions were seen to fail. A copy of D0's RTL that reads the first
pass's buffers at every column, not every even one, fails the bench::

   fail run/test=workload,seed=1,period_ns=8.0: %Error: hdr_sram_1024x64.sv:66: Assertion failed in
     erft_hdr_tb.dut.u_first_pass.g_buffer[0].g_0.u_line_buf_0: ... read in the clock after a read

In the kit's zero-delay model that copy would otherwise pass, because both
reads of a word pair return the same word. ``make sram-read-selftest`` runs
the wrappers alone on a good schedule (16 reads checked), on back-to-back
reads and on a write-through, and each bad schedule fails on its assertion.

Synthesis
=========

D0's synthesis reads its own constraints, so every path is mapped for
8.0 ns::

   synth_cells 33326
   logic_cells 31579

That is 1,045 logic cells more than B0's RTL at 9.433 ns (30,534, r22), for
the patch's 304 flip-flops and the faster mapping, which r22 shows can move
the count by 1,300 cells on its own.

Commands
========

::

   make d0-rtl d0-synth
   signoff run signoff/erft_hdr_d0.toml --only lock,design,bench --out build/signoff/d0_bench -j 8
   signoff run signoff/erft_hdr_d0.toml --only coverage,mutants --out build/signoff/d0_mutants -j 6
   make gate-activity-d0 sram-read-selftest

The bench of the read-every-column copy was run from a scratch configuration
in the build folder, which is not kept.
