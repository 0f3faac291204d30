# Setup and hold repair at both corners on the built tree

source [file join [file dirname [info script]] 5_corners.tcl]

# The SDC is read again with the tree marked as built, so the port delays
# count from the mean register arrival at each corner.
load_corners 5_3_clock_tree 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set report $build_dir/timing_cts.rpt
set stream [open $report w]
puts $stream "Timing on the clock tree, estimated wires, propagated clocks"
puts $stream "before repair"
report_corners $stream

# Slews and loads first: the enable of a gate that the tree stage split now
# reaches every copy, and such nets read up to 0.49 ns of slew at SS
# against 0.32 after routing. The tree itself is kept as built.
repair_design

# Hold is padded to 10 ps over the limit, since the placed estimate reads
# hold a little better than the routed design does.
repair_timing -setup
repair_timing -hold -hold_margin 10
apply_padding
detailed_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

estimate_parasitics -placement
puts $stream "after repair"
report_corners $stream
close $stream
puts [exec cat $report]

save_stage 5_4_repair
write_verilog $build_dir/5_4_repair.v
