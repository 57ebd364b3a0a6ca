# Erft-HDR synthesis

set top         erft_hdr
set repo        [pwd]
set out_dir     $::env(SYNTH_OUT)
set cell_lib    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set tech_lef    $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set sram_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# Read cells first, macros last (the first library sets the units)
puts "synth: reading libraries"
read_liberty $cell_lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}
read_lef $tech_lef

# Bar pads, physical-only cells, scan cells and the largest drivers
set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_sdf* sg13g2_lgcp_1 sg13g2_buf_16 sg13g2_inv_16 sg13g2_dfrbp_2 sg13g2_dl*}

# Keep every register of the RTL under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the file list (one path a line, relative to the repository)
set list_file $::env(RTL_FILES)
set sources {}
set includes {}
set handle [open $list_file]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
    continue
  }
  if {[regexp {^\+incdir\+(.+?)\+?$} $line -> dir]} {
    lappend includes $dir
    continue
  }
  # Take a relative path from the repository, else from the list's folder
  if {[file pathtype $line] ne "absolute"} {
    if {[file exists [file join $repo $line]]} {
      set line [file join $repo $line]
    } else {
      set line [file join [file dirname [file normalize $list_file]] $line]
    }
  }
  lappend sources $line
}
close $handle
puts "synth: [llength $sources] source files from $list_file"

set rtl_options [list -top $top -parameter GUIDE_BITS=$::env(GUIDE_BITS)]
foreach dir $includes {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$sources

# Read the constraints
if {[file isdirectory $::env(SDC_INCLUDE_DIR)]} {
  read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FUNC)
} else {
  read_sdc $::env(SDC_FUNC)
}

puts "synth: mapping"
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv
puts "synth: wrote $out_dir/$top.v"
