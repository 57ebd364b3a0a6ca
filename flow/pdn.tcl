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
puts "pdn: building the core grid"
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing [expr {$tm1_pitch / 2 - $tm1_width}] -offset [expr {$tm1_pitch / 4}] -snap_to_grid
# A revision may cap the cut columns of the rail stacks under the straps
# (rail_via_columns): the full stack is a 6 um bar on Metal2 to Metal5 at
# every rail, which closes the vertical tracks under the strap.
set rail_via_options {}
if {[info exists rail_via_columns]} {
  lappend rail_via_options -max_columns $rail_via_columns
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_via_options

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

# Metal5 straps over the logic
# The generator feeds rails only from the lowest strap layer of their grid,
# and a horizontal Metal5 strap can feed no horizontal rail, so every channel
# beside the macros fails its repair (PDN-0179). The straps are therefore a
# second grid on top of the finished one. The rails keep their stacks to
# TopMetal1, and each strap lies midway between two rails, clear of them.
puts "pdn: adding Metal5 straps over the logic"
pdngen -reset
define_pdn_grid -existing
define_pdn_grid -name core_metal5 -voltage_domains CORE
add_pdn_stripe -grid core_metal5 -layer Metal5 -width $m5_width -pitch $m5_pitch -starts_with POWER \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset [expr {($m5_first_rail + 0.5) * $row_height}]
add_pdn_connect -grid core_metal5 -layers {Metal5 TopMetal1}
pdngen
