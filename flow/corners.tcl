# Erft-HDR two-corner setup

set flow_dir     [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    $::env(FLOW_BUILD)
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
if {[info exists ::env(FLOW_CONFIG)]} {
  source $::env(FLOW_CONFIG)
} else {
  source $flow_dir/config.tcl
}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Read technology and cells
puts "corners: reading LEF"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# Read the slow and fast corners
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
define_corners slow fast
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
foreach {corner names} $corner_libs {
  lassign $names cell_lib sram_suffix
  puts "corners: reading Liberty for $corner"
  read_liberty -corner $corner $platform_dir/lib/$cell_lib.lib
  foreach master $sram_masters {
    read_liberty -corner $corner $sram_dir/lib/${master}_$sram_suffix.lib
  }
}

# Bar the cells that placement bars
set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_buf_16 sg13g2_inv_16 sg13g2_sdf* sg13g2_dfrbp_2}

# Read the functional constraints, on the built tree once there is one
proc load_sdc {} {
  puts "corners: reading $::env(SDC_FUNC), clock tree built: $::clock_tree_built"
  read_sdc $::env(SDC_FUNC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
}
set clock_tree_built 0

# Repair hold with scan_en free
# The shift paths from Q to SI get hold repair in the same pass as the
# functional ones, at the functional clocks. scan_en stays held for setup
# repair, which would otherwise rebuild its buffer tree.
proc repair_hold {margin args} {
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin {*}$args
  set_case_analysis 0 [get_ports scan_en]
}

# Report setup and hold at both corners
proc report_corners {stage} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {1e9 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $scene min]}]
    set tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}]
    puts [format "%s: %s corner setup %.3f ns (tns %.2f), hold %.3f ns" $stage $corner $setup $tns $hold]
  }
}

# Walk a clock pin back through the tree to its clock gate or port
proc clock_group {pin} {
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] ungated"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return [regsub {\.u_icg$} [$driver getName] ""]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return "behind [[$driver getMaster] getName]"
    }
    set net [$input getNet]
  }
  return "too deep"
}

# Report insertion delay and skew of each clock and clock-gate group
# Arrivals are the late ones of the rising edge at the named corner.
proc report_clock_groups {stage corner} {
  set spread {}
  foreach clock {clk hclk} {
    array unset times
    set all {}
    set head "($clock ^) r "
    set pins [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"]
    set tied 0
    foreach pin [lsort -unique $pins] {
      set group [clock_group $pin]
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        if {[string match "behind sg13g2_tie*" $group]} {
          incr tied
          continue
        }
        if {[string match "$clock *" $group] || ![string match "behind *" $group]} {
          error "$stage: no $clock arrival at [get_full_name $pin] ($group)"
        }
        continue
      }
      if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
        append group " SRAM"
      }
      lappend times($group) $late
      lappend all $late
    }
    if {![llength $all]} {
      error "$stage: no register of $clock has an arrival"
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    dict set spread $clock [list $low $high]
    puts [format "%s: %s at %s, insertion %.3f to %.3f ns, skew %.3f ns over %d pins (%d tied off)" \
      $stage $clock $corner $low $high [expr {$high - $low}] [llength $all] $tied]
    foreach group [lsort [array names times]] {
      set low [tcl::mathfunc::min {*}$times($group)]
      set high [tcl::mathfunc::max {*}$times($group)]
      puts [format "%s:   %-36s %5d pins %.3f to %.3f ns" $stage $group [llength $times($group)] $low $high]
    }
  }
  return $spread
}

# Stop on a tree over its insertion delay or skew limit
proc check_clock_limits {stage spread} {
  set failed 0
  dict for {clock range} $spread {
    lassign $range low high
    if {$high > $::clock_max_insertion || $high - $low > $::clock_max_skew} {
      puts [format "check: %s FAIL %s insertion %.3f ns, skew %.3f ns, limits %.1f and %.1f ns" \
        $stage $clock $high [expr {$high - $low}] $::clock_max_insertion $::clock_max_skew]
      set failed 1
    }
  }
  if {$failed} {
    exit 1
  }
  puts "check: $stage clock insertion and skew within limits"
}

# Run the stage checks
# Once the port delays have a -reference_pin, the router counts an input port
# that drives nothing as an unconstrained endpoint, where the sign-off timer
# sees none, so the delays of such ports are dropped for the check alone.
proc check_stage {stage} {
  foreach port [get_ports -filter "direction == input"] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      puts "$stage: input [get_full_name $port] drives nothing"
      foreach clock [all_clocks] {
        unset_input_delay -clock $clock $port
      }
    }
  }
  stage_checks $stage
}

# Count the markers in a report of the router
proc drc_markers {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}
