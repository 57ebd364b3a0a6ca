==========
Run record
==========

Each run that decided something has a record beside this table. Slack is in
ns at the slow corner (1.08 V, 125 C) with 5% OCV and 0.3 ns of setup
uncertainty; hold is at the fast corner once a clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - synthesis at GUIDE_BITS 7, 8, 9
     - estimate +0.01
     - -
     - -
     - -
     - -
     - 531,300 (at 9)
     - ``r01_first_synthesis.rst``
   * - r02
     - detailed placement, scan, spares
     - +1.00 (ideal clocks)
     - 0.00
     - not judged
     - 0
     - -
     - 674,800
     - ``r02_placement.rst``
   * - r03
     - RTL bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_function.rst``

   * - r04
     - GDS, first outline
     - +1.26
     - 0.00
     - +0.135
     - 6 tracks at global route, 0 after detailed route
     - 0 router markers
     - 703,053
     - ``r04_first_route.rst``
   * - r05
     - whole sign-off of r04's layout
     - +1.23
     - 0.00
     - +0.12
     - -
     - stopped in the extra rules
     - 702,700
     - ``r05_first_signoff.rst``
   * - r06
     - GDS and whole sign-off at the derived outline
     - +1.00
     - 0.00
     - +0.11
     - 0 after detailed route
     - 0
     - 702,694
     - ``r06_derived_outline.rst``
   * - r07
     - GDS with the slew ECO, whole sign-off and own checks
     - +0.924
     - 0.00
     - +0.122
     - 0 after detailed route
     - 0
     - 704,245
     - ``r07_final.rst``

   * - r08
     - r07 with fewer full spare groups, whole sign-off and own checks
     - +0.983
     - 0.00
     - +0.114
     - 0 after detailed route
     - 0
     - 703,617
     - ``r08_spare_share.rst``

   * - r09
     - DRC with the extra rules on r07's GDS
     - -
     - -
     - -
     - -
     - 0
     - -
     - ``r09_extra_drc.rst``

   * - r10
     - worst paths of r12's layout
     - +1.023
     - 0.00
     - +0.125
     - -
     - -
     - -
     - ``r10_worst_paths.rst``
   * - r11
     - GDS with Metal5 straps over the logic
     - +1.023
     - 0.00
     - +0.125
     - 0 at global route
     - 0 router markers
     - 703,084
     - ``r11_metal5_grid.rst``
   * - r12
     - whole sign-off and own checks of r11's layout (A0)
     - +1.023
     - 0.00
     - +0.125
     - 0 after detailed route
     - 0
     - 703,084
     - ``r12_a0_closure.rst``
   * - r13
     - B0 ECO on r12's database, whole B0 sign-off
     - +1.023
     - 0.00
     - +0.125
     - 0 after detailed route
     - 0
     - 703,084
     - ``r13_b0_eco.rst``
   * - r14
     - DRC with the kit's extra rules on the A0 and B0 GDS
     - -
     - -
     - -
     - -
     - 0 on both
     - -
     - ``r14_extra_drc.rst``
   * - r15
     - release 1.0: make signoff of A0 and B0 from a clean clone,
       own checks, release runs, hand-off views
     - +1.023
     - 0.00
     - +0.125
     - 0 after detailed route
     - 0
     - 703,084
     - ``r15_release.rst``
   * - r16
     - A0 and B0 layouts timed in scan capture mode
     - +7.487 (capture)
     - 0.00
     - +0.125
     - -
     - -
     - 703,084
     - ``r16_capture_a0_b0.rst``
   * - r17
     - A0's repair cells traced to their ends, C0's margins set
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r17_a0_repair_cells.rst``
   * - r18
     - C0 floorplan and repair trials to GDS, first C0 sign-off
     - +1.100
     - 0.00
     - +0.069
     - 4 edges over the adjusted capacity, none short; 0 after detailed
       route
     - 0
     - 706,257
     - ``r18_c0_floorplan.rst``
   * - r19
     - C0 closure: whole sign-off in func, shift and capture, own checks,
       hand-off views
     - +0.956
     - 0.00
     - +0.060
     - 4 edges over the adjusted capacity, none short; 0 after detailed
       route
     - 0
     - 700,039
     - ``r19_c0_closure.rst``
   * - r20
     - release 1.1: make signoff of A0, B0 and C0 from a clean clone, own
       checks, release runs, hand-off views; extra DRC rules on C0
     - +1.023 (A0, B0), +0.956 (C0)
     - 0.00
     - +0.125 (A0, B0), +0.060 (C0)
     - as r15 and r19
     - 0
     - 703,084 (A0, B0), 700,039 (C0)
     - ``r20_release_1_1.rst``
   * - r21
     - C0's routed layout timed at D0's 8.0 ns clock
     - -0.477 (424 ends)
     - -66.15
     - +0.060
     - as r19
     - -
     - 700,039
     - ``r21_d0_evidence.rst``
   * - r22
     - synthesis of A0's and B0's RTL again, cell counts by unit
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r22_cell_counts.rst``
   * - r23
     - clock arrival of every sink of C0's routed tree
     - -
     - -
     - +0.060
     - -
     - -
     - -
     - ``r23_c0_clock_skew.rst``
   * - r24
     - D0's RTL: bench at 8.0 ns, coverage, mutants, synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r24_d0_rtl.rst``
   * - r25
     - D0's first layout in C0's outline, whole sign-off (power and IR not
       run)
     - +1.297
     - 0.00
     - +0.060
     - 4 edges over the adjusted capacity, none short; 0 after detailed
       route
     - 0
     - 736,452
     - ``r25_d0_first_layout.rst``
   * - r26
     - D0 placement trials judged at global route; spare groups at the
       unit clock gates after the tree
     - flow +1.039 to +1.429
     - 0.00
     - flow +0.081 to +0.083
     - 6, 3, 2, then 0 edges
     - 0
     - -
     - ``r26_d0_routability.rst``
   * - r27
     - D0's pins at C0's positions, root clock gate moved; layout built
       (its sign-off run was cut off by a machine restart)
     - flow +1.204
     - 0.00
     - flow +0.081
     - 0
     - 0
     - -
     - ``r27_d0_pins.rst``
   * - r28
     - release 1.2: make signoff of A0, B0, C0 and D0 from a clean clone,
       own checks, release runs, hand-off views; extra DRC rules on D0
     - +1.023 (A0, B0), +0.956 (C0), +1.177 (D0 at 8.0 ns)
     - 0.00
     - +0.125 (A0, B0), +0.060 (C0), +0.062 (D0)
     - 0 (D0)
     - 0
     - 703,084 (A0, B0), 700,039 (C0), 737,891 (D0)
     - ``r28_release_1_2.rst``
   * - r29
     - E0's first portrait layout, before its plan review; whole sign-off
       without ``--record`` passed all but ``record``
     - +1.088
     - 0.00
     - +0.047
     - 5 tracks over the adjusted capacity, all with free tracks
     - 0
     - -
     - ``r29_e0_first_layout.rst``
   * - r30
     - E0 with the review's fixes: layout, own checks, hand-off views (its
       sign-off run was cut off by a machine restart)
     - flow +1.030
     - 0.00
     - flow +0.084
     - 13 tracks over the adjusted capacity on 11 edges, all with free
       tracks
     - 0
     - 699,368
     - ``r30_e0_layout.rst``
   * - r31
     - release 1.3: make signoff of A0 to E0 from a clean clone, own
       checks, release runs, hand-off views; extra DRC rules on E0
     - +1.023 (A0, B0), +0.956 (C0), +1.177 (D0 at 8.0 ns), +1.032 (E0)
     - 0.00
     - +0.125 (A0, B0), +0.060 (C0), +0.062 (D0), +0.060 (E0)
     - 13 (E0)
     - 0
     - 703,084 (A0, B0), 700,039 (C0), 737,891 (D0), 699,368 (E0)
     - ``r31_release_1_3.rst``
   * - r32
     - E0's overflow: diagnosis, 18 trials to global route (flow figures)
     - flow +1.02 to +1.24 (+0.27 for one)
     - 0.00
     - -
     - r30's settings 13 tracks on 10 edges; chosen 2 on 2, placement's
       estimate 0
     - -
     - -
     - ``r32_e0_overflow.rst``
   * - r33
     - E0 with room for its wires: layout, own checks, hand-off views, a
       sign-off run without ``--record``
     - +1.070
     - 0.00
     - +0.062
     - 2 tracks over the adjusted capacity on 2 edges of the east margin
     - 0
     - 699,486
     - ``r33_e0_layout.rst``
   * - r34
     - release 1.4: make signoff of A0 to E0 from a clean clone, own
       checks, release runs, hand-off views; extra DRC rules on E0
     - +1.023 (A0, B0), +0.956 (C0), +1.177 (D0 at 8.0 ns), +1.070 (E0)
     - 0.00
     - +0.125 (A0, B0), +0.060 (C0), +0.062 (D0), +0.062 (E0)
     - 2 (E0)
     - 0
     - 703,084 (A0, B0), 700,039 (C0), 737,891 (D0), 699,486 (E0)
     - ``r34_release_1_4.rst``
   * - r35
     - release 1.5: A0's spare share enforced; make signoff of A0 to E0
       from a clean clone, own checks, release runs, hand-off views
     - +1.023 (A0, B0), +0.956 (C0), +1.177 (D0 at 8.0 ns), +1.070 (E0)
     - 0.00
     - +0.125 (A0, B0), +0.060 (C0), +0.062 (D0), +0.062 (E0)
     - 2 (E0)
     - 0
     - 703,084 (A0, B0), 700,039 (C0), 737,891 (D0), 699,486 (E0)
     - ``r35_spare_share.rst``

From r05 on, slack is sign-off's own figure on its extracted parasitics;
before that it is the flow's.

The reference model's error report is ``model_report.txt``, made by
``model/error_report.py``.
