# Erft-HDR window power at the typical corner

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set out      $::env(POWER_DIR)
set layout   $::env(POWER_LAYOUT)

# Read the layout with typical cells and SRAMs
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist} {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_def $layout
}
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Take extracted parasitics where given, else estimate them from the placement
if {$::env(POWER_SPEF) ne ""} {
  puts "idle_power: parasitics from $::env(POWER_SPEF)"
  read_spef $::env(POWER_SPEF)
} else {
  puts "idle_power: parasitics estimated from the placement"
  estimate_parasitics -placement
}

puts "idle_power: [expr {[llength [get_pins -hierarchical *]] + [llength [get_ports *]]}] pins in the design"

# Report each window from its own activity
# Every window file lists the same pins, so no activity carries over from the last one.
foreach window {busy flush idle} {
  puts "idle_power: reading $out/$window.saif"
  read_saif -scope TOP/erft_hdr $out/$window.saif
  report_power -digits 6 > $out/$window.rpt
}
