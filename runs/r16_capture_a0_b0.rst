===================================================
r16: A0 and B0 timed in scan capture mode
===================================================

Release 1.0 timed only ``func`` and ``shift``. With ``test_mode`` 1 and
``scan_en`` 0 the block had no constraints, so the capture cycle of full
scan, the core reset bypass included, was never timed for hold. The capture
mode (``constraints/erft_hdr_capture.sdc``) runs both clock pins at 40 ns.
The two clocks capture one at a time, so crossings keep the 9 ns bound with
no hold check, and ``rst_n`` is a tester input on ``clk`` (0 to 10 ns), so
recovery and removal are timed at every flip-flop that the bypass reaches.

The released layouts were timed once, in the release clone of 00ad2a5 (A0
DEF md5 78735608..., B0 DEF md5 b4ee54ef..., the r15 layouts), with
``signoff/erft_hdr_capture.toml`` (the C0 limits, which add the capture
mode) and ``--only timing``. Neither configuration nor layout of A0 or B0
changed.

::

   signoff run signoff/erft_hdr_capture.toml --only timing --out build/signoff/capture_a0 -j 4
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      15 of 15 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   SIGNOFF PARTIAL erft_hdr_capture_a0 (not signed off): 8 passed; not run: lock, design, ...

B0's run (``-D rev=b0 -D flow=build/b0/flow -D synth=build/b0/synth -D
design=design_b0.json``) passed the same 8 checks.

.. list-table::
   :header-rows: 1

   * - Figure (capture mode)
     - A0
     - B0
   * - Setup, slow corner
     - +7.487 ns
     - +7.487 ns
   * - Hold, fast corner
     - +0.125 ns (exposure-delay SRAM address, as in func)
     - +0.125 ns
   * - Removal from ``rst_n``, fast corner (875 ends)
     - +0.185 ns (``u_reset_sync.meta_q``)
     - +0.186 ns
   * - Recovery from ``rst_n``, slow corner
     - +24.91 ns
     - +24.91 ns

Both released layouts meet capture timing, so no known limit follows for
them. The crossings check, which names the reset's crossing per mode, was
not part of these runs; it runs on C0 in its whole sign-off.
