# Erft-HDR worst timing paths

source [file join [file dirname [info script]] corners.tcl]
set out_dir $::env(PATHS_OUT)
file mkdir $out_dir

set paths       2000
set per_end     1
set gates       {u_gate_coef u_gate_second_pass}
set watched_net u_coef.slope_clamp_sel
set fields      {input_pin slew cap fanout}

proc fail {message} {
  puts "report_paths: $message"
  puts "report_paths: FAIL"
  exit 1
}

# Read the final layout and its extraction
foreach file [list $build_dir/6_final.def $build_dir/6_final.spef $::env(SDC_FUNC)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
puts "report_paths: reading $build_dir/6_final.def"
read_def $build_dir/6_final.def

# Read the extraction ahead of the constraints
# The port delays count from the mean clock arrival, which the SDC measures
# on whatever parasitics are loaded when it is read.
read_spef $build_dir/6_final.spef
set clock_tree_built 1
load_sdc

# Find the named pins and net before any report
set gate_pins {}
foreach gate $gates {
  set pin [get_pins -quiet $gate.u_icg/GATE]
  if {[llength $pin] != 1} {
    fail "no enable pin $gate.u_icg/GATE"
  }
  lappend gate_pins $pin
}
set net [get_nets -quiet $watched_net]
if {[llength $net] != 1} {
  fail "no net $watched_net"
}

# Report the worst paths, a few to each endpoint
# Sign-off extracts its own parasitics and may rank the endpoints and their
# startpoints differently, so the lists reach well past the ten worst.
puts "report_paths: $paths worst paths per group, $per_end per endpoint, setup at slow and hold at fast"
report_checks -path_delay max -scenes slow -group_path_count $paths -endpoint_path_count $per_end \
  -unique_paths_to_endpoint -sort_by_slack -format full_clock_expanded -fields $fields -digits 4 \
  > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count $paths -endpoint_path_count $per_end \
  -unique_paths_to_endpoint -sort_by_slack -format full_clock_expanded -fields $fields -digits 4 \
  > $out_dir/hold_fast.rpt

# Report the clock-gate enables
puts "report_paths: enables of $gates"
report_checks -path_delay max -scenes slow -to $gate_pins -group_path_count [llength $gates] -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 4 > $out_dir/enables_setup_slow.rpt
report_checks -path_delay min -scenes fast -to $gate_pins -group_path_count [llength $gates] -endpoint_path_count 1 \
  -format full_clock_expanded -fields $fields -digits 4 > $out_dir/enables_hold_fast.rpt

# Report the worst path through the watched net and list its endpoints
puts "report_paths: worst setup path through $watched_net"
report_checks -path_delay max -scenes slow -through $net \
  -format full_clock_expanded -fields $fields -digits 4 > $out_dir/net_setup_slow.rpt
set fanout [get_fanout -from $net -endpoints_only -flat]
puts "report_paths: $watched_net reaches [llength $fanout] endpoints"
set handle [open $out_dir/net_fanout.txt w]
foreach pin $fanout {
  puts $handle [get_full_name $pin]
}
close $handle

# Name the layout read, for comparison with the sign-off run
set handle [open $out_dir/layout.txt w]
puts $handle "def [file normalize $build_dir/6_final.def]"
puts $handle "spef [file normalize $build_dir/6_final.spef]"
close $handle

puts "report_paths: reports in $out_dir"
