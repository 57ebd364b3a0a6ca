# Libraries and design setup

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
puts "setup: reading LEF and Liberty"
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}

# Read the slow corner
read_liberty $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# Bar cells the flow must not pick
set_dont_use {sg13g2_IOPad* sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_buf_16 sg13g2_inv_16 sg13g2_sdf* sg13g2_dfrbp_2}

proc load_sdc {} {
  puts "setup: reading $::env(SDC_FUNC)"
  read_sdc $::env(SDC_FUNC)
  source $::platform_dir/setRC.tcl
}
