# Erft-HDR revision D0 numbers: C0's outline, grid and pins at 125 MHz

# Outline (core in sites and rows of the kit: 0.48 um by 3.78 um)
set site_width       0.48
set row_height       3.78
set core_width       2572.32
set core_height      1659.42
set margin_x         15.36
set margin_y         15.12

# Macro field
set macro_halo       30
set pair_gap         10
set first_pair_gap   50
set second_pair_gap  20
set middle_west_gap  0
set middle_centre_gap 100.08
set middle_east_gap  0
# North channel of 102 rows, the rest south
set middle_y         600.94

# Utilization targets
set target_util      67
set max_place_util   70

# The root clock gate sits west of the short VSS strap over the centre gap,
# whose stacks left its three clock nets one track short in global routing
set root_gate_offset -12

# Pins at C0's positions, for a drop-in
set pin_file         pins_c0.tcl

# Routing layers
set min_route_layer  Metal1
set max_route_layer  Metal5
set max_supply_layer TopMetal1

# Power grid
set rail_width       0.44
set m5_macro_width   2.0
set m5_macro_pitch   20.0
set m5_width         2.0
set m5_pitch         52.92
set m5_first_rail    7
set tm1_width        6.0
set tm1_pitch        100.8
# The chip's TopMetal2 straps feed the TopMetal1 straps only where they cross,
# so the drop budget assumes this pitch of theirs
set tm2_pitch        150.0

# Scan
set clk_chains       14
set hclk_chains      2
set chain_band       60

# Spare cells
set spare_small_pitch 100
set spare_group_pitch 200
# Narrowest strip of centre-gap rows left in a spare square of its own
set spare_sliver     10
set spare_gate_units  {u_coef clk u_second_pass clk}
# The tree builder moves the unit clock gates up to 800 um from where placement
# put their full groups, so the tree stage puts a group of gates beside them again
set spare_gates_after_tree 1
# Full groups are added in the densest squares until spares reach this share
# at placement; the tree and repair add about 5% of cells after it
set spare_min_share   2.15

# Placement
# A lower density than C0's spreads the first pass's row selects, whose
# cluster at the middle row's north edge overflowed global routing (r26)
set place_density    0.56
# Cells are kept from under the TopMetal1 straps in global placement, because
# every edge left over capacity after global routing lay under one (r26)
set strap_max_density 10
set strap_margin     2
# Global placement judges timing under ideal clocks, so its repairs are not kept
set place_keep_resize 0

# Clock tree (insertion and skew over every register and SRAM clock pin at the slow corner)
set cts_cluster_size 8
set clock_max_insertion 3.0
set clock_max_skew   0.6

# Timing repair
set cts_setup_margin 0.1
set hold_margin      0.1
# The flow reads register paths up to 0.13 ns better than sign-off (95th percentile in A0)
set route_setup_margin 0.15
# The sign-off timer reads hold into the SRAMs about 0.02 ns below the flow's
# extraction, so the ECO repairs hold once any end is under this.
set eco_hold_margin  0.08
# The ECO mends only the ends under its margin, and only up to it; in A0 806 of
# its 846 hold cells went to ends that already met the full margin
set eco_hold_target  0.08

# Routing
# Metal2 keeps a little more capacity than in A0: at 0.65 the narrower channels
# ended global routing with 11 single-track edges over on Metal2 alone
set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin   10

# Finishing
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Margin on slew and load limits at routing, percent, and the Liberty slew limit it applies to
set route_limit_margin 20
set eco_max_slew       2.507
