# Erft-HDR floorplan

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
set start [clock seconds]

# Read the netlist
puts "floorplan: reading $::env(NETLIST)"
read_verilog $::env(NETLIST)
link_design erft_hdr
load_sdc

# Size the die around the core
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_right [expr {$margin_x + $core_width}]
set core_top   [expr {$margin_y + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y $core_right $core_top]

# Put the lower routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_route_layer-$max_route_layer

# Find the SRAMs by master and path
set block [ord::get_db_block]
proc find_srams {master pattern count} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "floorplan: expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set wide   RM_IHPSG13_1P_1024x64_c2_bm_bist
set narrow RM_IHPSG13_1P_1024x32_c2_bm_bist
lassign [find_srams $wide *u_first_pass*u_line_buf_*u_sram 4] first_0 first_1 first_2 first_3
lassign [find_srams $wide *u_expo_delay*u_store_*u_sram 2] expo_0 expo_1
lassign [find_srams $narrow *u_second_pass*u_line_buf_*u_sram 4] second_0 second_1 second_2 second_3

set db [ord::get_db]
set wide_w    [ord::dbu_to_microns [[$db findMaster $wide] getWidth]]
set narrow_w  [ord::dbu_to_microns [[$db findMaster $narrow] getWidth]]
set macro_h   [ord::dbu_to_microns [[$db findMaster $wide] getHeight]]

# Place a macro by its lower-left corner in core coordinates, on the site grid
proc put_macro {inst x y orient} {
  set x [expr {round($x / $::site_width) * $::site_width + $::margin_x}]
  set y [expr {round($y / 0.005) * 0.005 + $::margin_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: %-45s %s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

# A revision may give every macro's place and orientation as a setting;
# otherwise the macros go in three rows, west to east
if {[info exists macro_places]} {
  foreach {name x y orient} $macro_places {
    if {![info exists $name] || [lsearch -exact {first_0 first_1 first_2 first_3 expo_0 expo_1
        second_0 second_1 second_2 second_3} $name] < 0} {
      error "floorplan: macro_places names no SRAM '$name'"
    }
    put_macro [set $name] $x $y $orient
  }
} else {
  # North row: first-pass buffers 2 and 3 flush west and north, pins down
  set north_y [expr {$core_height - $macro_h}]
  put_macro $first_2 0 $north_y R0
  put_macro $first_3 [expr {$wide_w + $pair_gap}] $north_y R0

  # Middle row: first-pass 0 and 1 pins up, second-pass 0 and 1 pins down
  # A revision may size each pair gap, the row's height and its east end apart.
  foreach {name default} [list first_pair_gap $pair_gap second_pair_gap $pair_gap \
      middle_y [expr {($core_height - $macro_h) / 2}] middle_east_gap $macro_halo] {
    if {![info exists $name]} {
      set $name $default
    }
  }
  set x $middle_west_gap
  put_macro $first_0 $x $middle_y MX
  set x [expr {$x + $wide_w + $first_pair_gap}]
  put_macro $first_1 $x $middle_y MX
  set x [expr {$x + $wide_w + $middle_centre_gap}]
  set centre_gap_x [expr {$x - $middle_centre_gap}]
  put_macro $second_0 $x $middle_y R0
  set x [expr {$x + $narrow_w + $second_pair_gap}]
  put_macro $second_1 $x $middle_y R0
  set middle_end [expr {$x + $narrow_w}]
  if {$middle_end + $middle_east_gap > $core_width + 0.001} {
    error "floorplan: middle row needs [expr {$middle_end + $middle_east_gap}] um, core is $core_width um"
  }

  # South row: exposure delay flush west, second-pass 2 and 3 flush east, pins up
  put_macro $expo_0 0 0 MX
  put_macro $expo_1 [expr {$wide_w + $pair_gap}] 0 MX
  put_macro $second_3 [expr {$core_width - $narrow_w}] 0 MX
  put_macro $second_2 [expr {$core_width - 2 * $narrow_w - $pair_gap}] 0 MX
}

# Keep cells out of the halos
foreach inst [list $first_0 $first_1 $first_2 $first_3 $expo_0 $expo_1 $second_0 $second_1 $second_2 $second_3] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {max([ord::dbu_to_microns [$box xMin]] - $macro_halo, $margin_x)}]
  set y1 [expr {max([ord::dbu_to_microns [$box yMin]] - $macro_halo, $margin_y)}]
  set x2 [expr {min([ord::dbu_to_microns [$box xMax]] + $macro_halo, $core_right)}]
  set y2 [expr {min([ord::dbu_to_microns [$box yMax]] + $macro_halo, $core_top)}]
  create_blockage -region [list $x1 $y1 $x2 $y2]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin the root clock gate in the middle row's centre gap
set clk_net [[$block findBTerm clk] getNet]
set root_gates {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $inst && [string match sg13g2_slgcp* [[[$load getInst] getMaster] getName]]} {
      lappend root_gates $inst
      break
    }
  }
}
if {[llength $root_gates] == 1} {
  set root [lindex $root_gates 0]
  if {[info exists root_gate_at]} {
    # A revision may place it by a setting, in core coordinates
    lassign $root_gate_at gate_x gate_y
    set x [expr {$margin_x + round($gate_x / $site_width) * $site_width}]
    set y [expr {$margin_y + round($gate_y / $row_height) * $row_height}]
  } else {
    set x [expr {$margin_x + round(($centre_gap_x + $middle_centre_gap / 2) / $site_width) * $site_width}]
    if {[info exists root_gate_offset]} {
      set x [expr {$x + round($root_gate_offset / $site_width) * $site_width}]
    }
    set y [expr {$margin_y + round(($middle_y + $macro_h / 2) / $row_height) * $row_height}]
  }
  # Odd rows are flipped
  if {round(($y - $margin_y) / $row_height) % 2} {
    $root setOrient MX
  }
  $root setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $root setPlacementStatus FIRM
  puts "floorplan: root clock gate [$root getName] at ($x, $y)"
} else {
  puts "floorplan: [llength $root_gates] root clock gates found, none pinned"
}

# Keep cells out of a sliver of centre-gap rows that crosses into a spare
# square of its own, where no spare set finds room
if {[info exists spare_sliver]} {
  set x1 [expr {$margin_x + $centre_gap_x + $macro_halo}]
  set x2 [expr {$margin_x + $centre_gap_x + $middle_centre_gap - $macro_halo}]
  set y1 [expr {$margin_y + $middle_y}]
  set y2 [expr {$y1 + $macro_h}]
  for {set edge [expr {ceil($x1 / $spare_small_pitch) * $spare_small_pitch}]} {$edge < $x2} \
      {set edge [expr {$edge + $spare_small_pitch}]} {
    if {$x2 - $edge < $spare_sliver} {
      create_blockage -region [list $edge $y1 $x2 $y2]
      puts "floorplan: centre-gap rows from x = $edge to $x2 kept free of cells"
    } elseif {$edge - $x1 < $spare_sliver} {
      create_blockage -region [list $x1 $y1 $edge $y2]
      puts "floorplan: centre-gap rows from x = $x1 to $edge kept free of cells"
    }
  }
}

# Pin edges: a revision may give each group of ports its edge and span in die
# coordinates; otherwise pixels west, results east, bus and clocks north and
# test south, within the channels
if {[info exists pin_regions]} {
  foreach {side lo hi ports} $pin_regions {
    set_io_pin_constraint -region $side:$lo-$hi -pin_names [get_ports $ports]
    puts "floorplan: [llength [get_ports $ports]] pins on the $side edge from $lo to $hi um"
  }
} else {
  # Channel edges in die coordinates, for the pins
  set north_channel_lo [expr {$margin_y + $middle_y + $macro_h + $macro_halo}]
  set north_channel_hi [expr {$margin_y + $north_y - $macro_halo}]
  set south_channel_lo [expr {$margin_y + $macro_h + $macro_halo}]
  set south_channel_hi [expr {$margin_y + $middle_y - $macro_halo}]
  set north_free_lo    [expr {$margin_x + 2 * $wide_w + $pair_gap + $macro_halo}]
  set south_free_lo    [expr {$margin_x + 2 * $wide_w + $pair_gap + $macro_halo}]
  set south_free_hi    [expr {$core_right - 2 * $narrow_w - $pair_gap - $macro_halo}]
  set clock_pin_lo     [expr {$margin_x + $centre_gap_x}]
  set clock_pin_hi     [expr {$clock_pin_lo + $middle_centre_gap}]
  if {$clock_pin_lo < $north_free_lo} {
    set clock_pin_lo $north_free_lo
    set clock_pin_hi [expr {$north_free_lo + $middle_centre_gap}]
  }

  # Pin sides: pixels west, results east, bus and clocks north, test south
  set_io_pin_constraint -region left:$north_channel_lo-$north_channel_hi -pin_names [get_ports in_*]
  set_io_pin_constraint -region right:$south_channel_lo-$south_channel_hi -pin_names [get_ports out_*]
  set_io_pin_constraint -region top:$clock_pin_lo-$clock_pin_hi -pin_names [get_ports {clk rst_n}]
  set_io_pin_constraint -region top:$clock_pin_hi-$core_right -pin_names [get_ports {ahb_* hclk hresetn}]
  set_io_pin_constraint -region bottom:$south_free_lo-$south_free_hi \
    -pin_names [get_ports {test_mode scan_en scan_in* scan_out*}]
}
# A drop-in revision takes its pins from the released layout it replaces
if {[info exists pin_file]} {
  puts "floorplan: pins from $pin_file"
  source $flow_dir/$pin_file
} else {
  place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2
}

# A revision may keep cells out of further areas, with no rows in them
# (keepouts: x1 y1 x2 y2 in die microns). They come after the pins, which the
# pin placer would otherwise move.
if {[info exists keepouts]} {
  foreach {x1 y1 x2 y2} $keepouts {
    create_blockage -region [list $x1 $y1 $x2 $y2]
    set bx1 [ord::microns_to_dbu $x1]
    set by1 [ord::microns_to_dbu $y1]
    set bx2 [ord::microns_to_dbu $x2]
    set by2 [ord::microns_to_dbu $y2]
    set cut 0
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $by2 || [$box yMax] <= $by1 || [$box xMin] >= $bx2 || [$box xMax] <= $bx1} {
        continue
      }
      set site [$row getSite]
      set step [$row getSpacing]
      set name [$row getName]
      set orient [$row getOrient]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set sites [$row getSiteCount]
      odb::dbRow_destroy $row
      # Sites wholly west of the area, and wholly east of it
      set west [expr {max(0, ($bx1 - $x0) / $step)}]
      set east_start [expr {max(0, ($bx2 - $x0 + $step - 1) / $step)}]
      if {$west > 0} {
        odb::dbRow_create $block ${name}_w $site $x0 $y0 $orient HORIZONTAL $west $step
      }
      if {$east_start < $sites} {
        odb::dbRow_create $block ${name}_e $site [expr {$x0 + $east_start * $step}] $y0 $orient HORIZONTAL \
          [expr {$sites - $east_start}] $step
      }
      incr cut
    }
    puts "floorplan: no cells and no rows from ($x1, $y1) to ($x2, $y2) um, $cut rows cut"
  }
}

# Swap flip-flops for scan flip-flops before the grid goes in
scan_swap

# Build the power grid
source $flow_dir/pdn.tcl

report_design_area
puts "floorplan: done in [expr {[clock seconds] - $start}] s"
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
