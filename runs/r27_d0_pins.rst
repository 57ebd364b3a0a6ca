==================================================
r27: D0's pins at C0's positions, root clock gate
==================================================

D0 is a drop-in for C0, so every signal pin must stand where C0's stands.
The layout adopted in r26 let the pin placer choose within C0's edge spans,
and 157 of its 176 signal pins came out elsewhere than in C0's routed DEF.
The supply straps were equal. No sign-off had run on that layout.

Change
======

* ``scripts/pin_positions.py`` reads C0's routed DEF (r19, md5
  67a48bc5...) and writes ``flow/pins_c0.tcl``, one ``place_pin`` command a
  signal pin with C0's layer, position and size. D0's floorplan sources it
  in place of the pin placer (``pin_file`` in ``flow/config_d0.tcl``). The
  file is generated and committed with its generator (``make d0-pins``).
* ``make d0-pin-check`` compares D0's routed DEF with C0's: each signal pin's
  layer, position and size, and each supply strap. Its self-test
  (``tests/cases/pins_bad``) fails on a DEF with one pin moved by one track
  and on one with a strap narrowed, and passes on the reference.
* With the pins in C0's places, global routing left the three clock nets at
  the root clock gate one track short beside the short ``VSS`` strap over
  the centre gap, whose via stacks block Metal2 to Metal5 there. The root
  gate now stands 12 um west of the gap's centre (``root_gate_offset -12``).

Result
======

The layout was built with ``make d0`` at 6 threads (DEF md5 32b3ff60...)
and repeats byte for byte in the clean clone of r28.

.. list-table::
   :header-rows: 1

   * - Flow figure (slow corner setup, fast corner hold)
     - r26 adopted layout
     - r27
   * - Signal pins at C0's positions
     - 19 of 176
     - 176 of 176 (``d0-pin-check`` PASS)
   * - Tree stage, after its repair
     - +1.418 / -
     - +1.003 / +0.096
   * - Global route, edges over the adjusted capacity
     - 0
     - 0
   * - Detailed route, markers
     - 0
     - 0
   * - After the ECO stage
     - +1.456 / +0.081
     - +1.204 / +0.081
   * - ``clk`` insertion and skew after routing, slow corner (flow)
     - -
     - 1.629 to 2.045 ns, 0.416 ns
   * - Full spare groups from the unit clock gates (own check)
     - 11 and 22 um
     - 23 and 14 um (own check in r28)

Setup after the ECO stage fell by 0.25 ns against r26's layout, whose
pins the placer had chosen next to their cells; the cause of the loss was
not traced path by path. At sign-off (r28) this layout keeps +1.177 ns at
8.0 ns, 15% of the period, against +1.297 ns for the first layout of r25.
Its worst path is a running sum of the first pass
(``column_guide_sq_q[2]`` to ``u_sum_guide_sq.sum_q[22]``), and the
capture rows' data inputs keep 4.47 ns or more, the SRAM reads under their
multicycle exception included.

The whole sign-off run on this layout (``signoff run
signoff/erft_hdr_d0.toml --record``) and the own checks were started in
the working tree and ended unfinished when the machine was restarted; they
gave no figures. The layout's sign-off is the D0 run of r28.

Commands
========

::

   make d0-pins
   make d0
   make d0-pin-check pin-check-selftest
