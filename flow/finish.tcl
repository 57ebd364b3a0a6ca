# Erft-HDR finishing

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/checks.tcl
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

read_db $build_dir/5_eco.odb
set clock_tree_built 1
load_sdc

# Fill the rows
# Plain fill cells only, because the decap cells break Metal1 spacing (M1.b)
# beside some neighbours.
puts "finish: placing fill cells"
filler_placement $fill_cells
global_connect

# Stop here on a constraint or layout fault
check_placement -verbose
check_antennas
check_stage finish

# Write the final views before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
puts "finish: views written after [elapsed]"

# Time the extracted wires at both corners
puts "finish: extracting parasitics"
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_design_area
report_corners finish
report_clock_groups finish fast
check_clock_limits finish [report_clock_groups finish slow]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -path_group clk -fields {fanout cap slew}
report_checks -path_delay min -scenes fast -path_group clk -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout
puts "finish: done after [elapsed]"
