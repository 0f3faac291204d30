# Repair, detailed placement and timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage 3_1_global_place

estimate_parasitics -placement
repair_design

apply_padding
detailed_placement

# Setup repair on ideal clocks, legalized again with the padding.
estimate_parasitics -placement
repair_timing -setup
apply_padding
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

save_stage 3_2_detail_place
write_verilog $build_dir/3_2_detail_place.v

# The flow's SDC carries the derates and uncertainty; clocks are still ideal.
estimate_parasitics -placement
set report $build_dir/timing_place.rpt
set stream [open $report w]
puts $stream "Timing after detailed placement, slow corner, ideal clocks, estimated wires"
close $stream
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count $report_path_count -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
