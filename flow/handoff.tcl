# Erft-HDR hand-off views

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    $::env(FLOW_BUILD)
set out_dir      $::env(HANDOFF_OUT)
set work_dir     $::env(HANDOFF_WORK)
set view         $::env(HANDOFF_VIEW)
set top          erft_hdr
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source $flow_dir/config.tcl
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Corners with their cell library and SRAM library suffix
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set corner_libs {
  slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# The platform has a single set of extraction rules, at nominal RC, so every
# corner's parasitics come from the same extraction.
set rules_file $platform_dir/IHP_rcx_patterns.rules

# Output load at which clock-to-output is quoted, pF (the SDC's set_load)
set quote_load 0.020

proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

proc read_text {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# Read the final layout with the Liberty of the given corners
proc load_layout {corners} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach master $::sram_masters {
    read_lef $::sram_dir/lef/$master.lef
  }
  set option {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set option [list -corner $corner]
    }
    lassign [dict get $::corner_libs $corner] cell_lib sram_suffix
    read_liberty {*}$option $::platform_dir/lib/$cell_lib.lib
    foreach master $::sram_masters {
      read_liberty {*}$option $::sram_dir/lib/${master}_$sram_suffix.lib
    }
  }
  read_db $::build_dir/6_final.odb
}

# Read a Liberty table at its first transition point and the quoted load
proc table_value {shape rows} {
  if {$shape eq ""} {
    return [lindex $rows 0 0]
  }
  set load_axis 0
  foreach n {1 2} {
    if {[dict exists $shape var$n] && [dict get $shape var$n] eq "total_output_net_capacitance"} {
      set load_axis $n
    }
  }
  if {$load_axis == 0} {
    return [lindex $rows 0 0]
  }
  set axis [dict get $shape index$load_axis]
  if {$load_axis == 1 && [llength $rows] > 1} {
    set values [lmap row $rows {lindex $row 0}]
  } else {
    set values [lindex $rows 0]
  }
  set last [expr {[llength $axis] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $axis $i+1] < $::quote_load} {incr i} {}
  lassign [lrange $axis $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($::quote_load - $x0) / ($x1 - $x0)}]
}

# Collect a timing model's tables by {pin related_pin type early}
# The model's writer puts the early times into the groups with an sdf_cond.
proc model_arcs {file} {
  set shapes {}
  set arcs {}
  set template ""
  set pin ""
  set table ""
  foreach line [split [read_text $file] \n] {
    if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
      dict set shapes $template {}
      continue
    }
    if {$template ne ""} {
      if {[regexp {variable_(\d) : (\w+)} $line -> n name]} {
        dict set shapes $template var$n $name
      } elseif {[regexp {index_(\d)\("([^"]*)"\)} $line -> n points]} {
        dict set shapes $template index$n [split $points ,]
      } elseif {[regexp {^\s*\}} $line]} {
        set template ""
      }
      continue
    }
    if {$table ne ""} {
      append body $line
      if {[string match {*);*} $line]} {
        set rows [lmap row [regexp -all -inline {"[^"]*"} $body] {split [string trim $row \"] ,}]
        set shape [expr {[dict exists $shapes $table_shape] ? [dict get $shapes $table_shape] : ""}]
        dict lappend arcs [list $pin $related $type $early] $table [table_value $shape $rows]
        set table ""
      }
      continue
    }
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set early 0
      continue
    }
    regexp {related_pin : "([^"]+)"} $line -> related
    regexp {timing_type : (\w+)} $line -> type
    if {[string match *sdf_cond* $line]} {
      set early 1
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\((\w+)\)} $line -> table table_shape]} {
      set body ""
    }
  }
  if {![dict size $arcs]} {
    fail "$file has no timing arcs"
  }
  return $arcs
}

# Sum up a model's clock latency and port timing as {figure {low high count}}
# Latency is the rise through the tree for a 0 ns clock edge, and the port
# figures take the worse of rise and fall.
proc model_figures {arcs} {
  set figures {}
  dict for {key tables} $arcs {
    lassign $key pin related type early
    set values [dict values $tables]
    switch $type {
      min_clock_tree_path { set name "$pin latency min"; set value [dict get $tables cell_rise] }
      max_clock_tree_path { set name "$pin latency max"; set value [dict get $tables cell_rise] }
      rising_edge {
        set name "$related to output [expr {$early ? "early" : "late"}]"
        set value [tcl::mathfunc::[expr {$early ? "min" : "max"}] {*}$values]
      }
      setup_rising { set name "$related setup"; set value [tcl::mathfunc::max {*}$values] }
      hold_rising { set name "$related hold"; set value [tcl::mathfunc::max {*}$values] }
      default { continue }
    }
    if {[dict exists $figures $name]} {
      lassign [dict get $figures $name] low high count
      dict set figures $name [list [expr {min($low, $value)}] [expr {max($high, $value)}] [incr count]]
    } else {
      dict set figures $name [list $value $value 1]
    }
  }
  return $figures
}

switch $view {

  abstract {
    load_layout {}
    set lef_file $out_dir/$top.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Check the supply pins and count the signal pins by edge and layer
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / 1000.0}]
    set height [expr {[$die yMax] / 1000.0}]
    set pins {}
    set pin ""
    foreach line [split [read_text $lef_file] \n] {
      if {[regexp {^  PIN (\S+)} $line -> pin]} {
        dict set pins $pin {use "" layer "" rects {}}
      } elseif {[regexp {^  END } $line]} {
        set pin ""
      } elseif {$pin ne "" && [regexp {USE (\w+)} $line -> use]} {
        dict set pins $pin use $use
      } elseif {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        dict set pins $pin layer $layer
      } elseif {$pin ne "" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
        dict with pins $pin {
          lappend rects [list $layer $x0 $y0 $x1 $y1]
        }
      }
    }
    if {![regexp {\n  OBS\n} [read_text $lef_file]]} {
      fail "$lef_file has no obstructions"
    }
    foreach {net use} {VDD POWER VSS GROUND} {
      if {![dict exists $pins $net]} {
        fail "$lef_file has no pin $net"
      }
      set straps [llength [lsearch -all -index 0 [dict get $pins $net rects] TopMetal1]]
      if {[dict get $pins $net use] ne $use || $straps == 0} {
        fail "$net is no $use pin on TopMetal1 in $lef_file"
      }
      puts "handoff: $net USE $use, $straps shapes on TopMetal1"
    }
    set edges {}
    dict for {pin shape} $pins {
      if {$pin in {VDD VSS}} {
        continue
      }
      lassign [lindex [dict get $shape rects] 0] layer x0 y0 x1 y1
      if {$x0 == 0} {
        set edge west
      } elseif {$x1 == $width} {
        set edge east
      } elseif {$y0 == 0} {
        set edge south
      } elseif {$y1 == $height} {
        set edge north
      } else {
        fail "pin $pin lies inside the outline"
      }
      dict incr edges "$edge $layer"
    }
    set signals 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {[dict size $pins] - 2 != $signals} {
      fail "[expr {[dict size $pins] - 2}] signal pins in $lef_file, $signals in the layout"
    }
    foreach key [lsort [dict keys $edges]] {
      puts "handoff: pins on $key: [dict get $edges $key]"
    }
    puts "handoff: $lef_file with $signals signal pins"
  }

  netlist {
    load_layout {}
    write_verilog -remove_cells $fill_cells $out_dir/$top.v
    write_verilog -include_pwr_gnd -remove_cells $fill_cells $out_dir/${top}_pg.v

    # Check that the fill is gone and only the second netlist has supplies
    foreach file [list $out_dir/$top.v $out_dir/${top}_pg.v] wanted {0 1} {
      set text [read_text $file]
      if {[regexp {sg13g2_fill_\d} $text]} {
        fail "$file still holds fill cells"
      }
      set supplies [regexp -all {\.VDD\(VDD\)} $text]
      if {($supplies > 0) != $wanted} {
        fail "$file has $supplies VDD connections"
      }
      puts "handoff: $file, [regexp -all -line {^\s*(sg13g2|RM_IHPSG13)_\w+ } $text] instances, $supplies VDD connections"
    }
  }

  corner {
    set corner $::env(HANDOFF_CORNER)
    set model_sdc $::env(HANDOFF_SDC)
    if {[regexp -line {^\s*set_driving_cell} [read_text $model_sdc]]} {
      fail "$model_sdc still sets a driving cell"
    }
    load_layout [list $corner]

    # Extract, then time the corner on its own parasitics
    set spef_file $out_dir/${top}_$corner.spef
    extract_parasitics -ext_model_file $rules_file
    write_spef $spef_file
    read_spef $spef_file
    set clock_tree_built 1
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    report_checks -path_delay max -format end -group_path_count 3
    report_checks -path_delay min -format end -group_path_count 3
    set scene [lindex [sta::scenes] 0]
    puts [format "handoff: %s setup %.3f ns, hold %.3f ns (no driving cells)" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]]

    # Write the model, then read back its clock latency and port timing
    set lib_file $out_dir/${top}_$corner.lib
    write_timing_model -library_name ${top}_$corner -cell_name $top $lib_file
    dict for {name range} [model_figures [model_arcs $lib_file]] {
      lassign $range low high count
      puts [format "handoff: %s %-24s %.3f to %.3f ns over %d arcs" $corner $name $low $high $count]
    }
  }

  models {
    # Compare the corners' models arc by arc
    set models {}
    foreach corner [dict keys $corner_libs] {
      dict set models $corner [model_arcs $out_dir/${top}_$corner.lib]
    }
    set order {fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C}
    set faults 0
    set compared 0
    dict for {key tables} [dict get $models slow_1p08V_125C] {
      lassign $key pin related type early
      if {$type ni {rising_edge max_clock_tree_path min_clock_tree_path}} {
        continue
      }
      set values {}
      foreach corner $order {
        if {![dict exists $models $corner $key]} {
          fail "$corner model lacks the $type arc from $related to $pin"
        }
        lappend values [tcl::mathfunc::max {*}[dict values [dict get $models $corner $key]]]
      }
      lassign $values fast typ slow
      incr compared
      if {!($fast < $typ && $typ < $slow)} {
        incr faults
        if {$faults <= 10} {
          puts [format "handoff: %s %s %s: fast %.3f, typ %.3f, slow %.3f ns" $related $pin $type $fast $typ $slow]
        }
      }
    }
    foreach corner $order {
      set figures [model_figures [dict get $models $corner]]
      foreach name [lsort [dict keys $figures]] {
        if {[string match "* to output *" $name] || [string match "* latency *" $name]} {
          lassign [dict get $figures $name] low high count
          puts [format "handoff: %-16s %-22s %.3f to %.3f ns" $corner $name $low $high]
        }
      }
    }
    if {$faults} {
      fail "$faults of $compared clock arcs are not ordered fast < typ < slow"
    }
    puts "handoff: $compared clock arcs ordered fast < typ < slow"
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    set corners [dict keys $corner_libs]
    load_layout $corners
    foreach corner $corners {
      read_spef -corner $corner $out_dir/${top}_$corner.spef
    }
    set clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    # Write the mode with its procedures resolved, and keep its slack for the read-back
    # The writer names the first library of each driving cell, which a session
    # at another corner lacks, so the names go and each session finds its own.
    set sdc_file $out_dir/${top}_$mode.sdc
    write_sdc -digits 4 $sdc_file
    set text [read_text $sdc_file]
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    set handle [open $sdc_file w]
    puts -nonewline $handle $text
    close $handle
    set slacks {}
    foreach corner $corners {
      set scene [sta::find_scene $corner]
      dict set slacks $corner setup [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene max]}]]
      dict set slacks $corner hold [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene min]}]]
    }
    set handle [open $work_dir/slack_$mode.txt w]
    puts $handle $slacks
    close $handle
    puts "handoff: $sdc_file, slack $slacks"
  }

  readback {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    set sdc_file $::env(HANDOFF_SDC)
    set text [read_text $sdc_file]
    if {[regexp -line {(^|[;\[])\s*source\s} $text]} {
      fail "$sdc_file sources another file"
    }

    # Read the written mode alone at one corner and time it as the writer did
    load_layout [list $corner]
    read_spef $out_dir/${top}_$corner.spef
    with_output_to_variable messages {read_sdc $sdc_file}
    if {[regexp {WARNING|ERROR} $messages]} {
      fail "reading $sdc_file: [string trim $messages]"
    }
    set scene [lindex [sta::scenes] 0]
    set expected [dict get [read_text $work_dir/slack_$mode.txt] $corner]
    set found {}
    foreach {check side} {setup max hold min} {
      set slack [format %.4f [expr {1e9 * [sta::worst_slack_scene $scene $side]}]]
      if {abs($slack - [dict get $expected $check]) > 0.0005} {
        fail "$sdc_file reads back with $check slack $slack ns at $corner, written at [dict get $expected $check] ns"
      }
      lappend found $check $slack
    }
    puts "handoff: $sdc_file reads back alone at $corner, slack $found"
  }

  default {
    fail "no view $view"
  }
}
