# Erft-HDR clock sink arrivals

set flow_dir  [file dirname [file normalize [info script]]]
set build_dir $::env(FLOW_BUILD)
set corner    $::env(SINKS_CORNER)
set out_dir   $::env(SINKS_OUT)
set platform  $::env(PLATFORM_DIR)
set sram_dir  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams     {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}
set root_gate u_root_gate.u_icg
set path_count 40
source [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$flow_dir/config.tcl"}]
file mkdir $out_dir

# Stop on a missing input or an unknown net
proc fail {message} {
  puts "clock_sinks: $message"
  puts "clock_sinks: FAIL"
  exit 1
}

# Pin the thread count
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Pick the libraries of the one corner
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_libs $corner]} {
  fail "no corner $corner, give slow or fast"
}
lassign [dict get $corner_libs $corner] cell_lib sram_suffix
foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $::env(SDC_FUNC)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# Read technology, cells and SRAMs
puts "clock_sinks: reading LEF and the $corner Liberty"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$cell_lib.lib
foreach master $srams {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_$sram_suffix.lib
}

# Read the final layout and its extraction
puts "clock_sinks: reading $build_dir/6_final.odb and its SPEF"
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# Read the constraints on the built tree
# The port delays count from the mean clock arrival, which the SDC measures
# only where it is told that the tree is built.
set clock_tree_built 1
puts "clock_sinks: reading $::env(SDC_FUNC)"
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# Find the die and the root clock gate
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set root [$block findInst $root_gate]
if {$root eq "NULL"} {
  fail "no root gate $root_gate"
}
set root_name [regsub {\.u_icg$} $root_gate ""]
set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / $dbu}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / $dbu}]
puts [format "clock_sinks: die %.1f by %.1f um, root gate at (%.1f, %.1f) um" $die_width $die_height $root_x $root_y]

# Walk a clock net back to the port, counting tree cells and gates
# Nets already walked are kept, since thousands of sinks share each branch.
array set walked {}
proc walk {net} {
  set name [$net getName]
  if {[info exists ::walked($name)]} {
    return $::walked($name)
  }
  if {[llength [$net getBTerms]]} {
    set ::walked($name) [list 0 {} port]
    return $::walked($name)
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    fail "clock net $name has no driver"
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_*lgcp* $master]} {
    set input CLK
  } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set input A
  } else {
    fail "clock net $name is driven by $master, which the walk does not know"
  }
  lassign [walk [[$driver findITerm $input] getNet]] buffers gates start
  if {$input eq "CLK"} {
    lappend gates [regsub {\.u_icg$} [$driver getName] ""]
  } else {
    incr buffers
  }
  set ::walked($name) [list $buffers $gates $start]
  return $::walked($name)
}

# Collect the register and SRAM clock pins of each clock, clock gates aside
puts "clock_sinks: collecting sinks"
set sinks {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set pins [all_registers -clock $clock -clock_pins]
  foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*"] {
    set pin [get_pins [get_full_name $cell]/A_CLK]
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock_name] >= 0} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp* $cell] || [dict exists $sinks $name]} {
      continue
    }
    dict set sinks $name [list $clock_name $pin $cell]
  }
}
if {![dict size $sinks]} {
  fail "no clock sinks"
}

# Read each sink's arrival, place, depth and gates
puts "clock_sinks: reading arrivals of [dict size $sinks] sinks at the $corner corner"
set rows {}
set sink_of_inst [dict create]
dict for {name entry} $sinks {
  lassign $entry clock_name pin cell
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "no clock arrival at $name"
  }
  set inst_name [get_full_name [$pin instance]]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  lassign [walk [$iterm getNet]] buffers gates start
  if {$start ne "port"} {
    fail "$name does not reach a clock port"
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "register"}]
  set column [lindex {west centre east} [expr {min(2, int(3 * $x / $die_width))}]]
  set row [lindex {south middle north} [expr {min(2, int(3 * $y / $die_height))}]]
  set reach -
  if {[lindex $gates 0] eq $root_name} {
    set reach [expr {abs($x - $root_x) + abs($y - $root_y)}]
  }
  set branch [expr {[llength $gates] ? [lindex $gates end] : "ungated"}]
  set leaf [[[[$iterm getNet] getFirstOutput] getInst] getName]
  lappend rows [list $clock_name $name $kind $cell $x $y $late $early $buffers [llength $gates] $branch \
    [join $gates >] "$row-$column" $reach $leaf]
  dict set sink_of_inst $inst_name [list $late $early $name]
}
set rows [lsort -real -index 6 $rows]

# Write the sink table
set handle [open $out_dir/sinks_$corner.tsv w]
puts $handle [join {clock pin kind cell x_um y_um late_ns early_ns buffers gates branch gate_chain region reach_um leaf} \t]
foreach row $rows {
  lassign $row clock_name name kind cell x y late early buffers gates branch chain region reach leaf
  if {$reach ne "-"} {
    set reach [format %.0f $reach]
  }
  puts $handle [join [list $clock_name $name $kind $cell [format %.2f $x] [format %.2f $y] [format %.4f $late] \
    [format %.4f $early] $buffers $gates $branch $chain $region $reach $leaf] \t]
}
close $handle
puts "clock_sinks: wrote $out_dir/sinks_$corner.tsv"

# Summarize a group of sinks by its late arrivals
set summary [open $out_dir/summary_$corner.txt w]
proc say {text} {
  puts "clock_sinks: $text"
  puts $::summary $text
}
proc spread {label group} {
  if {![llength $group]} {
    say [format "  %-34s none" $label]
    return
  }
  set times [lsort -real [lmap row $group {lindex $row 6}]]
  set count [llength $times]
  set low [lindex $times 0]
  set high [lindex $times end]
  set p1 [lindex $times [expr {int(0.01 * ($count - 1))}]]
  set p99 [lindex $times [expr {int(ceil(0.99 * ($count - 1)))}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  say [format "  %-34s %5d sinks %.3f to %.3f ns, mean %.3f, spread %.3f ns, 1st to 99th percentile %.3f ns" \
    $label $count $low $high $mean [expr {$high - $low}] [expr {$p99 - $p1}]]
}
proc describe {row} {
  lassign $row clock_name name kind cell x y late early buffers gates branch chain region reach leaf
  set reach [expr {$reach eq "-" ? "not behind the root gate" : [format "%.0f um from the root gate" $reach]}]
  return [format "%.3f ns (early %.3f) %s %s at (%.0f, %.0f) um, %s, %s, %d tree cells, gates %s, leaf %s" \
    $late $early $name $cell $x $y $region $reach $buffers [expr {$chain eq "" ? "none" : $chain}] $leaf]
}

say "Clock sinks of $build_dir/6_final.odb with 6_final.spef at the $corner corner, late rising arrivals"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set group [lsearch -all -inline -exact -index 0 $rows $clock_name]
  set registers [lsearch -all -inline -exact -index 2 $group register]
  set macros [lsearch -all -inline -exact -index 2 $group sram]
  set low [lindex $group 0 6]
  set high [lindex $group end 6]
  say ""
  say [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (limit %.1f)" \
    $clock_name [llength $group] $low $high [expr {$high - $low}] $clock_max_skew]
  spread "all sinks" $group
  spread "registers" $registers
  spread "SRAM clock pins" $macros
  if {[llength $macros] && [llength $registers]} {
    set register_low [lindex $registers 0 6]
    set register_high [lindex $registers end 6]
    say [format "  SRAMs against registers: earliest SRAM %.3f ns before the earliest register, latest SRAM %.3f ns before the latest register" \
      [expr {$register_low - [lindex $macros 0 6]}] [expr {$register_high - [lindex $macros end 6]}]]
  }

  say "  earliest sinks"
  foreach row [lrange $group 0 9] {
    say "    [describe $row]"
  }
  say "  latest sinks"
  foreach row [lreverse [lrange $group end-9 end]] {
    say "    [describe $row]"
  }
  if {[llength $macros]} {
    say "  SRAM clock pins"
    foreach row $macros {
      say "    [describe $row]"
    }
  }

  # Break the spread down by region, branch, depth and reach
  say "  by region of the die (thirds in x and y), registers only"
  foreach column {west centre east} {
    spread "$column third" [lsearch -all -inline -glob -index 12 $registers "*-$column"]
  }
  foreach row_name {north middle south} {
    spread "$row_name third" [lsearch -all -inline -glob -index 12 $registers "$row_name-*"]
  }
  foreach row_name {north middle south} {
    foreach column {west centre east} {
      spread "$row_name-$column" [lsearch -all -inline -exact -index 12 $registers "$row_name-$column"]
    }
  }
  say "  by branch (innermost clock gate)"
  foreach branch [lsort -unique [lmap row $group {lindex $row 10}]] {
    set members [lsearch -all -inline -exact -index 10 $group $branch]
    spread "$branch registers" [lsearch -all -inline -exact -index 2 $members register]
    if {[llength [lsearch -all -inline -exact -index 2 $members sram]]} {
      spread "$branch SRAMs" [lsearch -all -inline -exact -index 2 $members sram]
    }
  }
  say "  by tree cells between port and sink"
  foreach depth [lsort -integer -unique [lmap row $group {lindex $row 8}]] {
    spread "$depth cells" [lsearch -all -inline -exact -index 8 $group $depth]
  }
  set behind_root [lsearch -all -inline -not -exact -index 13 $registers -]
  if {![llength $behind_root]} {
    continue
  }
  say "  by reach from the root gate (Manhattan), registers behind it only"
  foreach {near far} {0 500 500 1000 1000 1500 1500 2000 2000 3000} {
    set members {}
    foreach row $behind_root {
      if {[lindex $row 13] >= $near && [lindex $row 13] < $far} {
        lappend members $row
      }
    }
    spread "$near to $far um" $members
  }
}

# Trace the worst ends to the clock arrivals at their two ends
# Setup is traced at the slow corner and hold at the fast one. A setup check
# takes the launch's late arrival and the capture's early one, hold the
# reverse; the common part of the two clock paths is credited in the check
# but not here, so the difference overstates what skew gives or takes.
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]
set launch_index [expr {$side eq "max" ? 0 : 1}]
set capture_index [expr {$side eq "max" ? 1 : 0}]
set handle [open $out_dir/${check}_$corner.tsv w]
puts $handle [join {source group slack_ns endpoint startpoint launch_ns capture_ns capture_minus_launch_ns late_capture_minus_late_launch_ns} \t]
proc trace_end {source group slack endpoint startpoint} {
  set capture_inst [regsub {/[^/]+$} $endpoint ""]
  set launch_inst [regsub {/[^/]+$} $startpoint ""]
  set capture port
  set launch port
  set difference -
  set late_difference -
  if {[dict exists $::sink_of_inst $capture_inst]} {
    set capture [lindex [dict get $::sink_of_inst $capture_inst] $::capture_index]
    set capture_late [lindex [dict get $::sink_of_inst $capture_inst] 0]
  }
  if {[dict exists $::sink_of_inst $launch_inst]} {
    set launch [lindex [dict get $::sink_of_inst $launch_inst] $::launch_index]
    set launch_late [lindex [dict get $::sink_of_inst $launch_inst] 0]
  }
  if {$capture ne "port" && $launch ne "port"} {
    set difference [format %.4f [expr {$capture - $launch}]]
    set late_difference [format %.4f [expr {$capture_late - $launch_late}]]
    set capture [format %.4f $capture]
    set launch [format %.4f $launch]
  }
  puts $::handle [join [list $source $group [format %.4f $slack] $endpoint $startpoint $launch $capture $difference $late_difference] \t]
  return [list $slack $difference $late_difference]
}
proc range_of {traced index} {
  set values [lsearch -all -inline -not -exact [lmap row $traced {lindex $row $index}] -]
  if {![llength $values]} {
    return ""
  }
  set earlier [llength [lmap value $values {if {$value < 0} {set value} else continue}]]
  return [format "%.3f to %.3f ns (capture earlier at %d)" \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $earlier]
}
proc trace_group {group ends} {
  set kept {}
  foreach end $ends {
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    if {$launch_clock eq "" || $capture_clock eq "" || [get_name $launch_clock] ne [get_name $capture_clock]} {
      continue
    }
    lappend kept [list [get_property $end slack] $end]
  }
  set traced {}
  foreach pair [lrange [lsort -real -index 0 $kept] 0 [expr {$::path_count - 1}]] {
    lassign $pair slack end
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    lappend traced [trace_end router $group $slack $endpoint $startpoint]
  }
  if {![llength $traced]} {
    fail "no $::check paths to $group"
  }
  say [format "  %-22s %3d ends, slack %.3f to %.3f ns" $group [llength $traced] [lindex $traced 0 0] [lindex $traced end 0]]
  if {[range_of $traced 1] ne ""} {
    say "      capture minus launch as checked [range_of $traced 1], late arrivals alone [range_of $traced 2]"
  }
}

# Split the ends by what launches and what captures
set sram_clocks {}
set sram_inputs {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "A_CLK"} {
      lappend sram_clocks $pin
    } else {
      lappend sram_inputs $pin
    }
  }
}
set register_clocks {}
foreach row $rows {
  if {[lindex $row 2] eq "register"} {
    lappend register_clocks [lindex [dict get $sinks [lindex $row 1]] 1]
  }
}
set register_inputs {}
foreach pin [all_registers -data_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_inputs $pin
  }
}
puts "clock_sinks: tracing the worst $check ends"
say ""
say "Worst $check ends by the router at the $corner corner, launch and capture on one clock"

# Paths between the two clocks are bounded without their latencies, so only
# ends launched and captured on one clock are kept.
set options [list -path_delay $side -group_path_count [expr {5 * $path_count}] -endpoint_path_count 1 -sort_by_slack]
trace_group "all ends" [find_timing_paths {*}$options]
trace_group "into SRAMs" [find_timing_paths {*}$options -to $sram_inputs]
trace_group "out of SRAMs" [find_timing_paths {*}$options -from $sram_clocks]
trace_group "register to register" [find_timing_paths {*}$options -from $register_clocks -to $register_inputs]
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin slew cap fanout} -digits 4 > $out_dir/${check}_paths_$corner.rpt

# Trace the sign-off's worst ends of the same check, where its facts are given
if {[info exists ::env(SINKS_FACTS)] && $::env(SINKS_FACTS) ne ""} {
  if {![file exists $::env(SINKS_FACTS)]} {
    fail "no sign-off facts $::env(SINKS_FACTS)"
  }
  set facts [open $::env(SINKS_FACTS)]
  set fact_rows {}
  while {[gets $facts line] >= 0} {
    set fields [split $line \t]
    if {[lrange $fields 0 2] eq [list slack $side $check]} {
      lappend fact_rows [lrange $fields 4 6]
    }
  }
  close $facts
  if {![llength $fact_rows]} {
    fail "no $check rows in $::env(SINKS_FACTS)"
  }
  set traced {}
  foreach row [lrange [lsort -real -index 0 $fact_rows] 0 [expr {$path_count - 1}]] {
    lassign $row slack endpoint startpoint
    lappend traced [trace_end signoff facts $slack $endpoint $startpoint]
  }
  say [format "  %-22s %3d ends of %d, slack %.3f to %.3f ns" "sign-off's worst" [llength $traced] \
    [llength $fact_rows] [lindex $traced 0 0] [lindex $traced end 0]]
  if {[range_of $traced 1] ne ""} {
    say "      capture minus launch as checked [range_of $traced 1], late arrivals alone [range_of $traced 2]"
  }
} else {
  puts "clock_sinks: no sign-off facts given (SINKS_FACTS), the router's ends alone are traced"
}
close $handle
close $summary
puts "clock_sinks: reports in $out_dir"
