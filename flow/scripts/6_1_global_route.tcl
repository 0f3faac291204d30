# Global route with the reserved tracks and padding in place, repair on the
# routes at both corners, and its timing

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 5_4_repair 1
set_wire_rc -clock -layer M5

# Clock layers and rules are set again, since the session does not keep them.
clock_net_layers

global_route -guide_file $build_dir/6_1_global_route.guide -congestion_report_file $build_dir/congestion.rpt \
    -allow_congestion -verbose

estimate_parasitics -global_routing
set report $build_dir/timing_grt.rpt
set stream [open $report w]
puts $stream "Timing after global route, wires estimated from the routes, propagated clocks"
puts $stream "before repair"
report_corners $stream

# Repair on the routed estimate. Moved and new cells are routed again
# incrementally, so the guides match the placement that is saved.
global_route -start_incremental
# Setup keeps 30 ps over the limit, since paths from the data macros into
# the fill stage read about 31 ps worse after detailed routing than on these
# estimates.
repair_timing -setup -skip_cell_moves -setup_margin 30
# Hold keeps 12 ps over the limit, since the fast corner read about 14 ps
# worse after extraction than on these estimates.
repair_timing -hold -hold_margin 12 -skip_cell_moves
apply_padding
detailed_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt
global_route -end_incremental -guide_file $build_dir/6_1_global_route.guide \
    -congestion_report_file $build_dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
puts $stream "after repair"
report_corners $stream
close $stream
puts [exec cat $report]
report_checks -path_delay max -group_path_count $report_path_count -format end -scenes slow > $build_dir/timing_grt_paths.rpt
report_checks -path_delay min -group_path_count $report_path_count -format end -scenes fast >> $build_dir/timing_grt_paths.rpt

save_stage 6_1_global_route
