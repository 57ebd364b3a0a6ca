==============================================
r22: synthesis cell counts of A0, B0 and C0
==============================================

The README gives C0 30,524 logic cells at first synthesis beside A0's
29,428, and ``runs/signoff.csv`` gives 32,093 synthesized cells for B0 and C0
against 30,804 for A0. Both RTLs were synthesized again at commit 1a0979d in
folders of their own, and the netlists were compared by cell type and by
unit. Each came out byte for byte equal to the netlist it repeats
(``build/synth/erft_hdr.v`` for A0, ``build/b0/synth/erft_hdr.v`` for B0,
which is also C0's), and these equal the netlists of the release 1.1 run
r20.

Counts
======

``make synth`` writes ``counts.txt`` beside the netlist. Its ``synth_cells``
counts every cell, and ``logic_cells`` leaves out buffers and tie cells. Both
include the ten SRAMs and the eleven clock gates. Sign-off's size check reads
the same netlist and gives figures exactly ten lower in all four cases, so it
leaves the SRAMs out. Only its ``synth_cells`` goes into
``runs/signoff.csv``, and its ``logic_cells`` stays in ``report.json``, as in
C0's whole run of r19 (``build/signoff/c0/report.json``)::

   30524 cells (at most 93000), buffers and ties aside; 62000 planned

.. list-table::
   :header-rows: 1

   * - Count
     - A0
     - B0 and C0
   * - ``make synth``, every cell (``synth_cells``)
     - 30,814
     - 32,103
   * - ``make synth``, buffers and ties aside (``logic_cells``)
     - 29,428
     - 30,534
   * - Sign-off, SRAMs aside (``synth_cells``, in ``runs/signoff.csv``)
     - 30,804
     - 32,093
   * - Sign-off, buffers, ties and SRAMs aside (``logic_cells``)
     - 29,418
     - 30,524
   * - Registers
     - 6,108
     - 6,112

A0's 29,428 in the README is make's count of r01. C0's 30,524 came in with
commit 62d5b24, which added the C0 column, and is sign-off's count from r19's
C0 run. r20's C0 runs give the same figure, and no record names it. The row
therefore set a count that includes the SRAMs beside one that does not. r01
says that its counts are sign-off's, but they are make's, ten above
sign-off's. The 32,093 cells that r18 gives are sign-off's ``synth_cells``.

For B0, sign-off counts the netlist synthesized from B0's RTL, which is only
the reference of its equivalence check. B0's layout holds A0's cells.

Where the difference lies
=========================

Up to its generic netlist with the adders built (``stages/adders.v`` in each
output folder), synthesis keeps the two designs apart by four registers and 18
gates. That netlist holds 6,108 registers and 31,579 gates for A0, and 6,112
registers and 31,597 gates for B0. The four registers are the sticky flag, its
row qualifier and the two stages of the status synchronizer. The ECO of r13
built the same two changes from 26 spare gates (NAND2, NOR2 and inverters) and
the four B0 flip-flops.

In the final netlist, B0 holds 1,289 more cells:

.. list-table::
   :header-rows: 1

   * - Cells
     - A0
     - B0
     - Change
   * - Logic (no buffer, tie, register, clock gate or SRAM)
     - 23,299
     - 24,401
     - +1,102
   * - Buffers and ties
     - 1,386
     - 1,569
     - +183
   * - Registers and clock gates
     - 6,119
     - 6,123
     - +4
   * - SRAMs
     - 10
     - 10
     - 0
   * - Total
     - 30,814
     - 32,103
     - +1,289

Mapping chose other cells throughout the design. Inverters rise by 1,184
(3,118 to 4,302), XNOR2 by 517, NAND2B by 291 and NOR2B by 215, while A21O
falls by 331, XOR2 by 305, NOR2 by 304 and O21AI by 250. The timing estimate
of synthesis moved from 0.01 ns to spare, with the latest path from
``u_cfg_core`` into ``u_blend``, to 0.06 ns, with the latest path inside
``u_first_pass``.

A flat netlist keeps the unit in the name (``u_coef.xxx``) only for
registers, SRAMs and clock gates, so each gate was placed in the unit whose
registers, SRAMs or clock gates its fan-out reaches. A gate whose fan-out
reaches more than one unit is counted apart, and so is one that drives only
output ports.

.. list-table::
   :header-rows: 1

   * - Unit
     - Patch in the unit
     - A0
     - B0
     - Change
   * - ``u_first_pass``
     - one register brought out
     - 9,647
     - 10,031
     - +384
   * - ``u_coef``
     - two signals brought out
     - 6,059
     - 6,352
     - +293
   * - ``u_weight``
     - none
     - 3,558
     - 3,751
     - +193
   * - ``u_frame_ctrl``
     - a 7-bit compare, one register brought out
     - 1,583
     - 1,749
     - +166
   * - ``u_blend``
     - none
     - 2,482
     - 2,599
     - +117
   * - ``u_second_pass``
     - two taps of the step delay brought out
     - 3,064
     - 3,117
     - +53
   * - ``u_regs``
     - synchronizer and status bit 8
     - 1,610
     - 1,624
     - +14
   * - Top level
     - sticky flag and its qualifier
     - 0
     - 8
     - +8
   * - ``u_cfg_core``
     - none
     - 1,112
     - 1,113
     - +1
   * - ``u_expo_delay``
     - none
     - 846
     - 843
     - -3
   * - ``u_pixel_in``, ``u_mark_delay``, ``u_event_tx``, clock gates, reset
       synchronizer
     - two clock-gate enables
     - 438
     - 442
     - +4
   * - Gates reaching several units
     - -
     - 188
     - 236
     - +48
   * - Gates driving only output ports
     - -
     - 227
     - 238
     - +11
   * - Total
     - -
     - 30,814
     - 32,103
     - +1,289

``u_weight`` and ``u_blend``, which the patch leaves alone, gain 310 cells,
and ``u_first_pass``, ``u_coef`` and ``u_second_pass``, where it only brings
existing signals out, gain 730. ``u_frame_ctrl`` gains 166 cells for one
compare. The difference of about 1,300 cells is therefore synthesis
restructuring the flat design after a small change, and not logic that B0
adds.

Starting count of C0 and D0
===========================

C0 is B0's RTL synthesized again, so its first synthesis gives 30,534 logic
cells (32,103 in all) on the count that gives A0 29,428 in the same README
row, and 30,524 (32,093) on sign-off's. The README's C0 entry should read
"30,534 at GUIDE_BITS 9, B0's RTL (r22)". D0 starts from the same netlist, so
its starting count is 30,534 on make's count. D0's sign-off figure must be set
against 30,524 instead, because sign-off leaves the SRAMs out. A change of
D0's count against either holds the patch and the restructuring together, and
the restructuring alone moved B0 by 1,289 cells. D0 is also mapped for 8.0 ns
instead of 9.43 ns.

Commands
========

Run at commit 1a0979d on 4 threads::

   cp -r rtl build/cellcount_b0/rtl
   patch -d build/cellcount_b0 -p0 --quiet --no-backup-if-mismatch < eco/b0_rtl.patch
   sed -i 's|^rtl/|build/cellcount_b0/rtl/|' build/cellcount_b0/rtl/files.f
   make synth THREADS=4 SYNTH_OUT=build/cellcount_a0 RTL_FILES=rtl/files.f
   make synth THREADS=4 SYNTH_OUT=build/cellcount_b0/synth RTL_FILES=build/cellcount_b0/rtl/files.f
   cmp build/cellcount_a0/erft_hdr.v build/synth/erft_hdr.v
   cmp build/cellcount_b0/synth/erft_hdr.v build/b0/synth/erft_hdr.v
   grep -cE '^\s*\\\$[a-z]*dff' build/cellcount_a0/stages/adders.v build/cellcount_b0/synth/stages/adders.v
   grep -c '^assign _11_\[' build/cellcount_a0/stages/adders.v build/cellcount_b0/synth/stages/adders.v
   python3 build/cellcount_compare/units.py build/cellcount_a0/erft_hdr.v 1
   python3 build/cellcount_compare/units.py build/cellcount_b0/synth/erft_hdr.v 1

The copy of B0's RTL equals ``build/b0/rtl`` apart from the paths in
``files.f``. ``units.py``, which splits the cells by unit with the fan-out
rule above, is a scratch script in the build folder and not part of the
repository.

A split by fan-in, which would move gates between units but not the totals,
was not made. No synthesis of A0's RTL with an edit that changes no function
was run, so how far mapping moves on its own is not known, and D0's synthesis
at 8.0 ns was not run. That sign-off leaves out exactly the SRAMs is read from
the difference of ten in all four figures, and its help says only that
``synth_cells`` counts every cell. The two netlists were not compared for
equivalence here. Sign-off's equivalence check in r19 and r20 proves C0's
netlist against B0's RTL.
