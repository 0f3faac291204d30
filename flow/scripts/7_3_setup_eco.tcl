# ECO on the routed block for setup at SS: cells on paths still short of
# setup on the extracted wires take a faster threshold in place

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 7_2_eco 1
set block [ord::get_db_block]
clock_net_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set report $build_dir/timing_eco.rpt
set stream [open $report w]
puts $stream "Timing of the routed block, extracted parasitics, propagated clocks"
puts $stream "before the setup ECO"
report_corners $stream

# Threshold swaps only. An SLVT cell has the LVT cell's outline and pins, so
# the swap keeps every place and route as it is. A routed block has no room
# for new buffers, and no cell may be sized down, since the hold buffers and
# the short paths beside these ones must stay as slow as they are. Nothing
# in the clock tree changes.
set setup_margin 30.0
repair_timing -setup -sequence {vt_swap} -skip_size_down -skip_last_gasp -setup_margin $setup_margin

set changed {}
foreach inst [$block getInsts] {
    set before [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    set after [$inst getMaster]
    if {$after ne $before} {
        if {[$after getWidth] != [$before getWidth] || [$after getHeight] != [$before getHeight]} {
            error "eco: [$inst getName] changed outline from [$before getName] to [$after getName]"
        }
        lappend changed $inst
        puts "eco: [$inst getName] [$before getName] to [$after getName]"
    }
}
puts "eco: [llength $changed] cells swapped to another threshold for setup"
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

save_stage 7_3_setup_eco
write_verilog $build_dir/7_3_setup_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts $stream "after the setup ECO, [llength $changed] cells swapped"
report_corners $stream
close $stream
puts [exec cat $report]
