# Erft-HDR power grid

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_sram.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_sram.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails and TopMetal1 straps, which are the block pins
# Metal5 straps stay off the logic: their vias block the rail stacks in the
# narrow channels beside the middle row, and Metal5 is the top signal layer.
puts "pdn: building the core grid"
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset [expr {$tm1_pitch / 4}] -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, close enough to hit
# the short VDD! stretch along the pin edge in either orientation
puts "pdn: building the SRAM grid"
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {RM_IHPSG13_1P_.*} \
  -orient {R0 MX} -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $m5_macro_width -pitch $m5_macro_pitch \
  -spacing [expr {$m5_macro_pitch / 2 - $m5_macro_width}] -offset 2
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
