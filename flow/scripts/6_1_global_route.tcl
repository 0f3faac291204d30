# Global route with the reserved tracks and padding in place, and its timing

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 5_3_repair 1
set_wire_rc -clock -layer M5

# Clock layers and rules are set again, since the session does not keep them.
clock_net_layers

global_route -guide_file $build_dir/6_1_global_route.guide -congestion_report_file $build_dir/congestion.rpt \
    -allow_congestion -verbose

estimate_parasitics -global_routing
set report $build_dir/timing_grt.rpt
set stream [open $report w]
puts $stream "Timing after global route, wires estimated from the routes, propagated clocks"
report_corners $stream
close $stream
puts [exec cat $report]
report_checks -path_delay max -group_path_count $report_path_count -format end -scenes slow > $build_dir/timing_grt_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -format end -scenes fast >> $build_dir/timing_grt_paths.rpt

save_stage 6_1_global_route
