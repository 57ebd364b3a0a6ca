# Erft-HDR placement

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
source $flow_dir/spares.tcl
source $flow_dir/checks.tcl
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

read_db $build_dir/1_floorplan.odb
load_sdc
set_routing_layers -signal $min_route_layer-$max_route_layer

# Keep the cell density low under the TopMetal1 straps in global placement
# Their via stacks down to the rails leave Metal2 to Metal4 only a few tracks,
# and the cells' pins there overflowed global routing by single tracks. The
# limits go again before legalization, which the fixed root gate under one
# strap would fail.
set strap_blockages {}
if {[info exists strap_max_density]} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strips 0
  foreach net_name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set x1 [expr {double([$wire xMin]) / $dbu - $strap_margin}]
        set x2 [expr {double([$wire xMax]) / $dbu + $strap_margin}]
        lappend strap_blockages [create_blockage -region [list $x1 [expr {double([$wire yMin]) / $dbu}] \
          $x2 [expr {double([$wire yMax]) / $dbu}]] -max_density $strap_max_density]
        incr strips
      }
    }
  }
  puts "place: $strips TopMetal1 straps and $strap_margin um each side held to $strap_max_density% cell density"
}

# A revision may cap the cell density of areas in global placement
# (place_density_caps: x1 y1 x2 y2 in die microns and the percent), where
# the cells' own nets would crowd wires that pass through
if {[info exists place_density_caps]} {
  foreach {x1 y1 x2 y2 percent} $place_density_caps {
    lappend strap_blockages [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $percent]
    puts "place: cell density from ($x1, $y1) to ($x2, $y2) um held to $percent%"
  }
}

# Spread the cells, with timing
puts "place: global placement"
set place_options {}
if {[info exists place_keep_resize]} {
  lappend place_options -keep_resize_below_overflow $place_keep_resize
}
global_placement -timing_driven -density $place_density {*}$place_options
puts "place: global placement done after [elapsed]"
foreach blockage $strap_blockages {
  odb::dbBlockage_destroy $blockage
}

# Add spares, then stitch the chains through them
place_spares
scan_stitch
global_connect

# Drive the wide test inputs from a buffer, so that repair builds their trees
foreach port {scan_en test_mode} {
  set net [get_nets -of_objects [get_ports $port]]
  set loads [llength [get_pins -of_objects $net]]
  if {$loads > 8} {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -buffer_name ${port}_root -net_name ${port}_tree
    puts "place: $port drives $loads pins, buffered"
  }
}

# Repair slew, capacitance and fan-out
# Case analysis holds scan_en and test_mode constant, and repair leaves such
# nets alone unless told, so scan_en would keep all its loads.
estimate_parasitics -placement
repair_design -case_ports
puts "place: repair done after [elapsed]"

# Cover the squares that repair filled with buffers
cover_squares placement

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
puts "place: detailed placement done after [elapsed]"

# Report area and timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay max -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout
report_check_types -max_fanout -violators

# Stop here on a constraint or layout fault
stage_checks place

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# Estimate routability on the saved placement, with the capacity that global
# routing will have
foreach {layer share} $route_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
file delete $build_dir/2_place_congestion.rpt
tee -variable route_text [list global_route -verbose -allow_congestion -congestion_report_file $build_dir/2_place_congestion.rpt]
lassign [route_overflow $build_dir/2_place_congestion.rpt $route_text] tracks edges
puts "place: route estimate $tracks tracks over the adjusted capacity on $edges gcell edges"
puts "place: done after [elapsed]"
