# Erft-HDR clock tree

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

read_db $build_dir/2_place.odb
load_sdc
set_routing_layers -signal $min_route_layer-$max_route_layer
estimate_parasitics -placement

# Drive every switching port through a buffer
# Ports under case analysis are left out by buffer_ports and get theirs here,
# unless placement has buffered them already.
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set cells [lsort -unique [lmap cell [get_cells -of_objects $loads] {get_property $cell ref_name}]]
  if {[llength $loads] > 1 || ![string match sg13g2_buf_* $cells]} {
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -buffer_name ${port}_port -net_name ${port}_buffered
    puts "cts: $port buffered at the port"
  }
}
detailed_placement

# Find the unit clock gates while their outputs still drive the flops
set spare_gates {}
if {[info exists spare_gates_after_tree] && $spare_gates_after_tree} {
  foreach {unit clock} $spare_gate_units {
    lappend spare_gates $unit [unit_clock_gate $unit]
  }
}

# Build the trees of clk and hclk through the clock gates
# The Liberty fan-out limit of 8 holds on clock nets too, so the leaf
# clusters are capped at 8 sinks. CTS_OPTIONS carries the tree builder's own
# options, such as its skew bound.
puts "cts: building the trees"
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$tree_options
puts "cts: trees built after [elapsed]"

# Keep B0's spare flops on the leaves of frame control and the status synchronizers
b0_flops_to_leaf clk u_frame_ctrl.row_q*
b0_flops_to_leaf hclk *u_regs*u_event_sync*sync_q*

# Put a full spare group beside each unit clock gate where the tree builder moved it
# The groups of placement stay where the gates were; these cells are legalized
# with the repair below.
foreach {unit gate} $spare_gates {
  set x [ord::dbu_to_microns [lindex [$gate getLocation] 0]]
  set y [ord::dbu_to_microns [lindex [$gate getLocation] 1]]
  spare_set $spare_group_cells $x $y
  spare_flop_on_leaf $unit $x $y
  puts "cts: full spare group beside [$gate getName] at ($x, $y) um"
}

# Time the ports against the built tree
set clock_tree_built 1
load_sdc
estimate_parasitics -placement
report_corners cts
report_clock_groups cts slow

# Repair setup, then hold with margin
# The margin covers the SRAM data inputs, whose hold time at the slow corner
# is about 1 ns, against the routed parasitics still to come.
puts "cts: repairing setup"
repair_timing -setup -setup_margin $cts_setup_margin
puts "cts: repairing hold"
repair_hold $hold_margin
puts "cts: repair done after [elapsed]"

# Cover the squares that the tree and repair filled with buffers
cover_squares "the clock tree stage"

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "cts: detailed placement done after [elapsed]"

# Report the tree and timing at both corners
estimate_parasitics -placement
report_design_area
report_corners cts
report_clock_groups cts fast
check_clock_limits cts [report_clock_groups cts slow]
report_clock_skew
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -path_group clk -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -path_group clk -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout

# Stop here on a constraint or layout fault
check_stage cts

write_db $build_dir/3_cts.odb
write_def $build_dir/3_cts.def
puts "cts: done after [elapsed]"
