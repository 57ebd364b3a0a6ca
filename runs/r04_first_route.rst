==========================================
r04: clock tree, routing and the first GDS
==========================================

The placed block (r02) was carried through the clock tree, routing, the ECO
stage, fill and the GDS merge, at the first outline (core 2,929.92 by
1,829.52 um).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - clock tree
     - +1.25
     - +0.10
     - clk insertion 1.77 to 2.18 ns at the slow corner, skew 0.41 ns
   * - global route
     - +1.24
     - +0.10
     - no overflow left after the router's own passes
   * - detailed route
     - +1.26
     - +0.04
     - 0 markers, 0 antenna violations
   * - ECO and finish
     - +1.26
     - +0.135
     - hold repaired back to 0.1 ns of margin into the SRAMs

Cell area after the tree, repair and spares is 703,053 um2 (fill left out),
which is the figure the outline at RTL freeze is derived from.

Three decisions came out of the first tries of these stages.

* Without a skew bound the tree builder clocked the SRAMs 0.6 ns ahead of
  their capture registers, and skew after routing was 0.689 ns against the
  0.6 ns limit. A bound of 0.4 ns in the tree builder's options brought it to
  0.35 to 0.41 ns, with the SRAMs still 0.2 to 0.3 ns early, which the read
  path welcomes.
* The sign-off's electrical check found 52 ports wired straight to logic, so
  the clock stage puts a buffer on every switching port.
* The first spare check after the tree found 14 squares of 100 um whose only
  logic was a clock or hold buffer and which had no spare set, and B0's
  ``hclk`` spare flip-flops on other leaves than the status synchronizers.
  Each stage that adds cells now covers new squares again, and B0's flops are
  moved onto the leaves of their reference flip-flops after the tree.

The kit's DRC and LVS were run on this layout in r05.
