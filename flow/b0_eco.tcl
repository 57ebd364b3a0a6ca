# Erft-HDR revision B0: metal-only ECO on the routed A0 database

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/checks.tcl
set start [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

set a0_dir $::env(A0_BUILD)
read_db $a0_dir/6_final.odb
set clock_tree_built 1
load_sdc
set block [ord::get_db_block]

# Time A0 on its own extraction
read_spef $a0_dir/6_final.spef
puts "b0: A0 slack on the paths that B0 changes"
report_checks -path_delay max -scenes slow -to [get_pins u_gate_coef.u_icg/GATE] -format end
report_checks -path_delay max -scenes slow -to [get_pins u_gate_second_pass.u_icg/GATE] -format end
report_checks -path_delay min -scenes fast -to [get_pins {u_gate_coef.u_icg/GATE u_gate_second_pass.u_icg/GATE}] -format end
report_checks -path_delay max -scenes slow -through [get_nets u_coef.slope_clamp_sel] -format end
report_checks -path_delay max -scenes slow -to [get_ports {ahb_hrdata[8]}] -format end

# Find a kept register by its RTL name
# A register that resets to 1 holds its complement, so its polarity is
# returned with the net.
proc register_q {name} {
  set found {}
  set prefix "[string map {\[ \\\[ \] \\\]} $name]\$_"
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "b0: [llength $found] registers named $name"
  }
  set inst [lindex $found 0]
  set inverted [regexp {\$_DFFE?_[PN][PN]1} [$inst getName]]
  return [list [[$inst findITerm Q] getNet] $inverted $inst]
}

proc true_q {name} {
  lassign [register_q $name] net inverted
  if {$inverted} {
    error "b0: $name holds its complement"
  }
  return $net
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_point {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_point [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "b0: net [$net getName] has no cell pins"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A spare is free while every input sits on a tie net
proc spare_free {inst} {
  if {[info exists ::used([$inst getName])]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# Take the free spare of a kind nearest to a point in DBU
proc take_spare {cell x y} {
  set best NULL
  set best_distance Inf
  foreach inst $::spares($cell) {
    if {![spare_free $inst]} {
      continue
    }
    lassign [inst_point $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "b0: no free spare sg13g2_$cell left"
  }
  set ::used([$best getName]) 1
  $best setDoNotTouch 0
  return [list $best [expr {[ord::dbu_to_microns $best_distance]}]]
}

# Record every net whose pins change, so that only those are routed again
proc touch {net} {
  set ::touched([$net getName]) $net
}

proc rewire {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Tap a net below the Liberty fanout limit of 8
# A full net is taken after one of its buffers, or after one of its
# inverters and a spare inverter.
proc tap {change net} {
  set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isInputSignal}] 0]]
  if {$loads < 8} {
    return $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [[$inst findITerm Y] getNet]
      return [gate $change "[regsub -all {[^A-Za-z0-9]+} [$net getName] _]_tap" inv_1 [list $inverted]]
    }
  }
  error "b0: net [$net getName] has $loads loads and no buffer or inverter to tap"
}

# Build one gate from a spare next to its inputs and return its output net
proc gate {change name cell inputs} {
  set inputs [lmap net $inputs {tap $change $net}]
  set points {}
  foreach net $inputs {
    lappend points [net_point $net]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  lassign [take_spare $cell $x $y] inst distance
  set output [odb::dbNet_create $::block "b0_${change}_$name"]
  touch $output
  set pins [dict get {nand2_1 {A B} nor2_1 {A B} inv_1 {A}} $cell]
  foreach pin $pins net $inputs {
    rewire [$inst findITerm $pin] $net
  }
  [$inst findITerm Y] connect $output
  lappend ::spares_used($change) [$inst getName]
  puts [format "b0: %-8s %-22s %-20s %8.1f um from its inputs" $change b0_${change}_$name [$inst getName] $distance]
  return $output
}

# Collect the spare cells by kind
foreach cell {nand2_1 nor2_1 inv_1} {
  set spares($cell) {}
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_[0-9]+_(nand2_1|nor2_1|inv_1)$} [$inst getName] -> cell]} {
    lappend spares($cell) $inst
  }
}
foreach cell {nand2_1 nor2_1 inv_1} {
  puts "b0: [llength $spares($cell)] spare sg13g2_$cell"
}

# Open the router's incremental mode before any net changes
global_route -start_incremental

# Change 1: stop the coefficient and second-pass clocks once a line has left
# them, while frame control's idle counter is below 48
set count_4 [true_q u_frame_ctrl.gate_count_q\[4\]]
set count_5 [true_q u_frame_ctrl.gate_count_q\[5\]]
lassign [register_q u_frame_ctrl.gate_count_q\[6\]] count_6_n inverted
if {!$inverted} {
  error "b0: u_frame_ctrl.gate_count_q\[6\] was expected to hold its complement"
}
set high_pair [gate hblank high_pair_n nand2_1 [list $count_5 $count_4]]
set idle_n    [gate hblank idle_n nand2_1 [list $count_6_n $high_pair]]
set in_units  [gate hblank in_units inv_1 [list $idle_n]]
foreach unit {coef second_pass} {
  set gate_pin [[$block findInst u_gate_$unit.u_icg] findITerm GATE]
  set frame_enable [$gate_pin getNet]
  set enable_n [gate hblank ${unit}_enable_n nand2_1 [list $frame_enable $in_units]]
  set enable [gate hblank ${unit}_enable inv_1 [list $enable_n]]
  rewire $gate_pin $enable
}

# Change 2: sticky slope saturation
set clamp_select [$block findNet u_coef.slope_clamp_sel]
if {$clamp_select eq "NULL"} {
  error "b0: net u_coef.slope_clamp_sel not found"
}
set column      [true_q u_second_pass.u_step_delay.stage_q\[22\]\[0\]]
set line_start  [true_q u_second_pass.u_step_delay.stage_q\[16\]\[1\]]
set centre_row  [true_q u_first_pass.centre_valid_q]
set accepted    [true_q u_frame_ctrl.accept_q]
set row_flop    [$block findInst spare_b0_clk_1]
set sticky_flop [$block findInst spare_b0_clk_0]
set meta_flop   [$block findInst spare_b0_hclk_0]
set sync_flop   [$block findInst spare_b0_hclk_1]
foreach flop [list $row_flop $sticky_flop $meta_flop $sync_flop] {
  if {$flop eq "NULL"} {
    error "b0: a B0 spare flip-flop is missing"
  }
}
set row_flag [[$row_flop findITerm Q] getNet]
set sticky   [[$sticky_flop findITerm Q] getNet]
set meta     [[$meta_flop findITerm Q] getNet]
set synced   [[$sync_flop findITerm Q] getNet]

# Name the flip-flop outputs after the change, so that the spare report
# can tell which change each flop serves
foreach {net name} [list $row_flag row_flag $sticky state $meta meta $synced synced] {
  $net rename b0_sticky_$name
}

# Row flag: take the centre row's flag at the delayed line start
set start_n   [gate sticky line_start_n inv_1 [list $line_start]]
set take_new  [gate sticky take_new_n nand2_1 [list $line_start $centre_row]]
set keep_old  [gate sticky keep_old_n nand2_1 [list $start_n $row_flag]]
set row_next  [gate sticky row_next nand2_1 [list $take_new $keep_old]]
rewire [$row_flop findITerm D] $row_next

# Sticky bit: set on a qualified clamp, cleared by an accepted frame start
set clamp_n   [gate sticky clamp_column_n nand2_1 [list $clamp_select $column]]
set clamp     [gate sticky clamp_column inv_1 [list $clamp_n]]
set set_n     [gate sticky set_n nand2_1 [list $clamp $row_flag]]
set accept_n  [gate sticky accept_n inv_1 [list $accepted]]
set hold_n    [gate sticky hold_n nand2_1 [list $sticky $accept_n]]
set sticky_d  [gate sticky next nand2_1 [list $set_n $hold_n]]
rewire [$sticky_flop findITerm D] $sticky_d

# Two-stage synchronizer on the ungated status leaf of hclk
rewire [$meta_flop findITerm D] $sticky
rewire [$sync_flop findITerm D] $meta

# Status read: OR the bit into ahb_hrdata[8] when STATUS (word 1) is read
set word_0 [true_q u_regs.word_q\[0\]]
set word_1 [true_q u_regs.word_q\[1\]]
set word_2 [true_q u_regs.word_q\[2\]]
set word_3 [true_q u_regs.word_q\[3\]]
set word_4 [true_q u_regs.word_q\[4\]]
set read   [true_q u_regs.read_q]
set high_zero [gate sticky word_43_zero nor2_1 [list $word_4 $word_3]]
set low_zero  [gate sticky word_21_zero nor2_1 [list $word_2 $word_1]]
set upper_n   [gate sticky word_upper_n nand2_1 [list $high_zero $low_zero]]
set lower_n   [gate sticky word_lower_n nand2_1 [list $word_0 $read]]
set status    [gate sticky status_read nor2_1 [list $upper_n $lower_n]]
set bit_n     [gate sticky bit_n nand2_1 [list $status $synced]]
set port_net  [[$block findBTerm {ahb_hrdata[8]}] getNet]
set port_driver NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_driver [$iterm getInst]
  }
}
if {$port_driver eq "NULL" || ![string match sg13g2_buf_* [[$port_driver getMaster] getName]]} {
  error "b0: ahb_hrdata\[8\] is not driven by an output buffer"
}
set a0_bit   [[$port_driver findITerm A] getNet]
set a0_bit_n [gate sticky a0_bit_n inv_1 [list $a0_bit]]
set bit      [gate sticky bit nand2_1 [list $a0_bit_n $bit_n]]
rewire [$port_driver findITerm A] $bit

# Count the spares of each change
set failed 0
foreach change {hblank sticky} {
  set count [llength $spares_used($change)]
  puts "b0: change $change uses $count spare gates"
  if {$count > 30} {
    puts "b0: FAIL, change $change uses more than 30 spare gates"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

# Route the changed nets again, and nothing else
foreach name [lsort [array names touched]] {
  set net $touched($name)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "b0: [array size touched] nets to route again"
global_route -end_incremental
puts "b0: detailed routing"
detailed_route -output_drc $build_dir/b0_eco_drc.rpt -verbose 1
set markers [drc_markers $build_dir/b0_eco_drc.rpt]
set antennas [check_antennas]
puts "b0: detailed routing done after [elapsed], $markers violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  write_db $build_dir/b0_eco_failed.odb
  puts "b0: FAIL, database kept as b0_eco_failed.odb"
  exit 1
}
global_connect
check_placement -verbose
check_stage b0

# Write the final views before extraction, which drops the router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# Time the new wires at both corners
puts "b0: extracting parasitics"
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
report_corners b0
unset_case_analysis [get_ports scan_en]
report_corners b0_scan_free
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -scenes slow -to [get_pins {u_gate_coef.u_icg/GATE u_gate_second_pass.u_icg/GATE}] -format end
report_checks -path_delay min -scenes fast -to [get_pins {u_gate_coef.u_icg/GATE u_gate_second_pass.u_icg/GATE}] -format end
report_checks -path_delay max -scenes slow -to [get_pins {spare_b0_clk_0/D spare_b0_clk_1/D}] -format end
report_checks -path_delay min -scenes fast -to [get_pins {spare_b0_clk_0/D spare_b0_clk_1/D spare_b0_hclk_1/D}] -format end
report_checks -path_delay max -scenes slow -to [get_ports {ahb_hrdata[8]}] -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "b0: done after [elapsed]"
