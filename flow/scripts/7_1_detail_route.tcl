# Detailed route on the global route's guides, then timing on extracted
# parasitics at both corners

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 6_1_global_route 1
set_wire_rc -clock -layer M5
clock_net_layers

# Signals keep to the layers of the global route, inside M1 to M7; the
# reserved tracks stay held by their blockages. A route whose violations
# still stand after its time is stopped and saved as it is, and reported.
set route_time_limit 3600
detailed_route -output_drc $build_dir/7_1_route_drc.rpt -drc_report_iter_step 4 \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -droute_time_limit $route_time_limit -verbose 1

set antenna_count [check_antennas -report_file $build_dir/7_1_antenna.rpt]
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

# The database and DEF go out ahead of extraction, which drops the router's
# patches.
save_stage 7_1_detail_route
write_verilog $build_dir/7_1_detail_route.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set report $build_dir/timing_route.rpt
set stream [open $report w]
puts $stream "Timing after detailed route, extracted parasitics, propagated clocks"
puts $stream "antenna violations: $antenna_count"
report_corners $stream
close $stream
puts [exec cat $report]
report_checks -path_delay max -group_path_count $report_path_count -format end -scenes slow > $build_dir/timing_route_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -format end -scenes fast >> $build_dir/timing_route_paths.rpt
report_clock_skew -digits 1 >> $build_dir/timing_route_paths.rpt
