# Erft-HDR routing

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/checks.tcl
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

read_db $build_dir/3_cts.odb
set clock_tree_built 1
load_sdc
set_routing_layers -signal $min_route_layer-$max_route_layer

# Reserve capacity by layer
# Metal2 carries most pin access, and crowding it slows detailed routing far
# more than the extra length on Metal3 to Metal5 costs.
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route globally
puts "route: global routing"
file delete $build_dir/4_route_congestion.rpt
tee -variable route_text [list global_route -congestion_report_file $build_dir/4_route_congestion.rpt -verbose]
lassign [route_overflow $build_dir/4_route_congestion.rpt $route_text] first_tracks first_edges
puts "route: first global route $first_tracks tracks over the adjusted capacity on $first_edges gcell edges"
puts "route: global routing done after [elapsed]"
estimate_parasitics -global_routing
report_corners route

# Repair timing on the global routes
puts "route: repairing timing on the global routes"
global_route -start_incremental
# Sign-off extracts the slow corner with 12% more capacitance than these
# estimates, so slew and load are repaired with margin.
repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $hold_margin
detailed_placement
file delete $build_dir/4_route_congestion.rpt
global_route -end_incremental
estimate_parasitics -global_routing
report_corners route
puts "route: repair done after [elapsed]"

# A revision may stop ahead of detailed routing while the global route has
# more than route_max_overflow tracks over the adjusted capacity, or
# placement's route estimate more than place_max_overflow
if {[info exists route_max_overflow]} {
  if {![info exists place_max_overflow]} {
    set place_max_overflow $route_max_overflow
  }
  lassign [route_overflow $build_dir/2_place_congestion.rpt] place_tracks place_edges
  lassign [route_overflow $build_dir/4_route_congestion.rpt] tracks edges
  puts "route: placement's estimate $place_tracks tracks over the adjusted capacity on $place_edges gcell edges"
  puts "route: global route $tracks tracks over the adjusted capacity on $edges gcell edges"
  if {$place_tracks > $place_max_overflow || $tracks > $route_max_overflow} {
    write_db $build_dir/4_groute.odb
    puts "route: FAIL, overflow above the limits, database kept as 4_groute.odb"
    exit 1
  }
}

# Repair antennas on the global routes
puts "route: repairing antennas"
set diodes [repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin]
puts "route: $diodes antenna diodes"
global_connect
check_antennas
puts "route: antenna repair done after [elapsed]"

# Judge the global routes before the long step
report_design_area
estimate_parasitics -global_routing
report_corners route
report_clock_groups route slow
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -path_group clk -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout
write_db $build_dir/4_groute.odb

# Route in detail, then count the markers
puts "route: detailed routing"
detailed_route -output_drc $build_dir/4_route_drc.rpt -verbose 1
set markers [drc_markers $build_dir/4_route_drc.rpt]
set antennas [check_antennas]
puts "route: detailed routing done after [elapsed], $markers violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/4_route_failed.odb
  puts "route: FAIL, database kept as 4_route_failed.odb"
  exit 1
}
check_stage route

write_db $build_dir/4_route.odb
write_def $build_dir/4_route.def

# Time the routed wires at both corners
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/4_route.spef
read_spef $build_dir/4_route.spef
report_corners route
report_clock_groups route slow
report_checks -path_delay max -scenes slow -path_group clk -fields {fanout cap slew}
puts "route: done after [elapsed]"
