# Erft-HDR revision E0 numbers: B0's function at 106 MHz in a portrait slot
# The floorplan is described in the design plan, section Revision E0.

# Outline (core in sites and rows of the kit: 0.48 um by 3.78 um)
# Die 1,659.84 x 2,649.78 um, 4,398,212 um2, 1.596 times as tall as wide
set site_width       0.48
set row_height       3.78
set core_width       1629.12
set core_height      2619.54
set margin_x         15.36
set margin_y         15.12

# Macro field: the wide macros in a stack along the east edge, the narrow
# ones along the west edge in the lower four rows, and a spine of logic
# between them. Rows from the south: each pair of rows faces one channel.
# The first pass's north and middle channels are 203.6 um, the south one
# 173.6 um, because the grid's stacks under every TopMetal1 strap take a
# sixth of Metal3 and Metal5 there.
#   macro name, lower-left corner in core coordinates (um), orientation
#   (R0: pins on the south edge, MX: pins on the north edge)
set macro_halo       30
set macro_places {
  expo_1   844.32    0.00 MX
  second_3   0.00    0.00 MX
  expo_0   844.32  510.06 R0
  second_2   0.00  510.06 R0
  first_3  844.32  856.52 MX
  second_1   0.00  856.52 MX
  first_1  844.32 1396.58 R0
  second_0   0.00 1396.58 R0
  first_0  844.32 1743.04 MX
  first_2  844.32 2283.08 R0
}

# Utilization targets
set target_util      67
set max_place_util   70

# The root clock gate sits in the spine at the height of the middle channel,
# on the line from the clock pin (core coordinates, um)
set root_gate_at     {630.24 1294.78}

# Pin edges and spans in die coordinates (um): pixels north over the spine
# and the free north-west corner, results and the clk chains' test ports
# south in the spine, AHB-Lite with its clock, reset and the two hclk chains'
# ports west beside the register bank, clock and core reset west at the
# middle channel, in line with the root clock gate
set pin_regions {
  top    100.0  820.0 {in_*}
  bottom 470.0  820.0 {out_* test_mode scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}
  left  1800.0 2610.0 {ahb_* hclk hresetn scan_in[14] scan_in[15] scan_out[14] scan_out[15]}
  left  1250.0 1370.0 {clk rst_n}
}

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
# Two cut columns in each rail's stack under the TopMetal1 straps, in place
# of 14. The full stack is a 6 um bar on Metal2 to Metal5 at every rail,
# which left the gcells under a strap 7 and 13 of their 18 vertical tracks
# (r30: the VDD strap at x = 824 to 830 um lies on the west side of the
# routing corridor beside the wide stack). With two cuts they keep 16 to 18
# (r32). Each stack carries one rail's share of about 105 um of cells, some
# microamperes; E0's drop was 0.05% of the 3% limit with 14 cuts, and is
# 0.22% with two (r33).
set rail_via_columns 2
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
set spare_gate_units  {u_coef clk u_second_pass clk}
# The tree builder moves the unit clock gates from where placement put their
# full groups, so the tree stage puts a group of gates beside them again
set spare_gates_after_tree 1
# Full groups are added in the densest squares until spares reach this share
# at placement; the tree and repair add about 5% of cells after it
set spare_min_share   2.15

# Placement
set place_density    0.62
# Cells are kept from under the TopMetal1 straps in global placement, because
# every edge left over capacity after D0's global routing lay under one
set strap_max_density 10
set strap_margin     2
# Global placement judges timing under ideal clocks, so its repairs are not kept
set place_keep_resize 0
# Every wire between the north and middle channels runs through the spine or
# round the wide stack's east end, and the shortest way is the cell-free
# corridor (the halo, x = 830 to 860 um) along the stack's west side. In r30
# the corridor was full from end to end: the repair buffers of those wires
# stood in the spine's east strip beside it and drew them into it, and the
# strip's own cells, with the weight unit's delay lines, took the tracks to
# which the wires could have moved. A strip 40 um wide west of the corridor,
# from the middle channel's mouth to the north channel, therefore holds no
# cells and has no rows, like a wider halo; with it the buffers stand west of
# it and the wires spread over 70 um of free tracks (r32).
#   x1 y1 x2 y2 in die coordinates (um)
set keepouts {790.08 1300.32 829.68 2124.36}
# The spine beside first-pass buffer 1, west of that strip, at 30% cell
# density in global placement, about half of what it held, so that the nets
# of its cells leave room at the corridor's south end (r32).
#   x1 y1 x2 y2 in die coordinates (um), highest cell density in percent
set place_density_caps {720.0 1300.0 790.0 1760.0 30}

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
# The ECO mends only the ends under its margin, and only up to it
set eco_hold_target  0.08

# Routing
set route_adjustments {Metal2 0.6 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Detailed routing starts only with the global route at most this many tracks
# over the adjusted capacity, and placement's route estimate at most
# place_max_overflow. The rail stacks, the free strip and the density cap
# took r30's 13 tracks on 10 edges to 2 tracks on 2 edges, with placement's
# estimate clean and the corridor within its capacity (r32). The two edges
# lie in the die's 15 um east margin beside first-pass buffer 0's north-east
# corner, the only way round the wide stack's east end, which the wires of
# the channels' east halves fill. The limits hold that residual, which the
# README lists, and stop any layout beyond it.
set route_max_overflow 2
set place_max_overflow 0
set antenna_margin   10

# Finishing
set fill_cells       {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Margin on slew and load limits at routing, percent, and the Liberty slew limit it applies to
set route_limit_margin 20
set eco_max_slew       2.507
