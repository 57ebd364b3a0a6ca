# Erft-HDR timing ECO

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/checks.tcl
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

read_db $build_dir/4_route.odb
set clock_tree_built 1
load_sdc

# Keep the routed database as it stands, for the case that nothing fails
# Extraction drops the router's patches, so the copy is written first.
write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

# Time the routed wires at both corners, hold with scan_en free too
puts "eco: extracting parasitics"
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/5_eco_before.spef
read_spef $build_dir/5_eco_before.spef
report_corners eco
set worst_setup Inf
set worst_hold Inf
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set worst_setup [expr {min($worst_setup, 1e9 * [sta::worst_slack_scene $scene max])}]
  set worst_hold [expr {min($worst_hold, 1e9 * [sta::worst_slack_scene $scene min])}]
}
set_case_analysis 0 [get_ports scan_en]

# Hold slews below the Liberty limit by the routing margin in this session only
# Sign-off's slow corner extracts 12% more capacitance, and a weak gate on a long
# wire over an SRAM ended 6% over the limit there while it passed here.
set_max_transition [expr {$eco_max_slew * (1 - $route_limit_margin / 100.0)}] [current_design]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, load or fan-out violations" \
  $worst_setup $worst_hold $limits]
if {$worst_setup >= 0 && $worst_hold >= $eco_hold_margin && $limits == 0} {
  puts "eco: nothing to repair, routed database kept"
  puts "eco: done after [elapsed]"
  exit
}

# Repair limits, setup and hold on the extracted wires
# Hold is repaired up to the full margin once any end falls below the ECO's,
# or, where a target is set, only the ends below it and only up to it.
report_check_types -max_slew -max_capacitance -max_fanout -violators
global_route -start_incremental
if {$limits > 0} {
  repair_design -slew_margin $route_limit_margin -cap_margin $route_limit_margin
}
if {$worst_setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {[info exists eco_hold_target]} {
  set options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
  repair_hold $eco_hold_target {*}$options
} else {
  repair_hold $hold_margin
}
cover_squares "the ECO"
global_route -end_incremental

# Route the changed nets, then count the markers
puts "eco: detailed routing"
detailed_route -output_drc $build_dir/5_eco_drc.rpt -verbose 1
set markers [drc_markers $build_dir/5_eco_drc.rpt]
set antennas [check_antennas]
puts "eco: detailed routing done after [elapsed], $markers violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/5_eco_failed.odb
  puts "eco: FAIL, database kept as 5_eco_failed.odb"
  exit 1
}
check_stage eco

write_db $build_dir/5_eco.odb
write_def $build_dir/5_eco.def

# Time the new wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/5_eco_after.spef
read_spef $build_dir/5_eco_after.spef
report_corners eco
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "eco: done after [elapsed]"
