# Erft-HDR clock insertion delay and skew

set max_latency 3.0
set max_skew    0.6
set layout   $::env(CLOCK_LAYOUT)
set sdc      [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/erft_hdr_func.sdc"}]
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams    {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

proc fail {message} {
  puts "clock_check: $message"
  puts "clock_check: FAIL"
  exit 1
}

# Read the layout at the slow corner
if {![file exists $layout]} {
  fail "no layout $layout"
}
puts "clock_check: reading $layout with $sdc at the slow corner"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $srams {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Take routed parasitics where given, else estimate them from the placement
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  puts "clock_check: parasitics from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} else {
  # Estimate on the flow's signal layers
  # A DEF carries no layer range, and without one the estimate read C0's skew
  # 0.2 ns above the tree stage's and 0.15 ns above the extraction's (r23).
  puts "clock_check: parasitics estimated from the placement on Metal1 to Metal5"
  set_routing_layers -signal Metal1-Metal5
  estimate_parasitics -placement
}

# Collect register and SRAM clock pins by clock, clock gates aside
set sinks [dict create]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match sg13g2_*lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  dict set sinks [get_name $clock] $pins
}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
  set pin [get_pins [get_full_name $cell]/A_CLK]
  foreach clock [get_property $pin clocks] {
    dict lappend sinks [get_name $clock] $pin
  }
}

# Judge the late arrival at each pin, against both limits
set failures 0
dict for {clock pins} $sinks {
  if {[llength $pins] == 0} {
    fail "no register or SRAM clock pins on $clock"
  }
  set low ""
  set high ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    if {$low eq "" || $arrival < [lindex $low 0]} {
      set low [list $arrival [get_full_name $pin]]
    }
    if {$high eq "" || $arrival > [lindex $high 0]} {
      set high [list $arrival [get_full_name $pin]]
    }
  }
  set latency [lindex $high 0]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  puts [format "clock_check: %-4s %5d sinks, latency %.3f to %.3f ns" $clock [llength $pins] [lindex $low 0] $latency]
  puts [format "clock_check: %-4s earliest %s" $clock [lindex $low 1]]
  puts [format "clock_check: %-4s latest   %s" $clock [lindex $high 1]]
  set verdict [expr {$latency <= $max_latency ? "ok" : "OVER LIMIT"}]
  puts [format "clock_check: %-4s insertion delay %.3f ns (limit %.1f) %s" $clock $latency $max_latency $verdict]
  if {$latency > $max_latency} {
    incr failures
  }
  set verdict [expr {$skew <= $max_skew ? "ok" : "OVER LIMIT"}]
  puts [format "clock_check: %-4s skew %.3f ns (limit %.1f) %s" $clock $skew $max_skew $verdict]
  if {$skew > $max_skew} {
    incr failures
  }
}
puts "clock_check: [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
