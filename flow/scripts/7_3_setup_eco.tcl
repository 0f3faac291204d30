# ECO on the routed block at SS: a buffer after the driver of each net whose
# slew is over the limit on the extracted wires, then cells on paths still
# short of setup take a faster threshold in place

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 7_2_eco 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Slew. Sign-off holds every pin to the 320 ps of the cells' Liberty at SS,
# and a long net behind a weak driver (a hold buffer, a flop's QN) can pass
# it once the wire is routed. Such a net gets a strong buffer beside its
# driver, which then drives only that buffer. Clock nets are the tree's.
set slew_buffer BUFx6f_ASAP7_75t_SL
with_output_to_variable text {report_check_types -max_slew -violators -scenes slow}
set slew_nets {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
        set net [get_nets -of_objects [sta::find_pin $pin]]
        if {[lsearch -exact $slew_nets [get_full_name $net]] < 0} {
            lappend slew_nets [get_full_name $net]
        }
    }
}
puts "eco: [llength $slew_nets] nets over the slew limit at SS"

set added {}
set touched {}
global_route -start_incremental
foreach name $slew_nets {
    set net [get_nets $name]
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
        continue
    }
    lassign [[$db_net getFirstOutput] getAvgXY] found x y
    set index [llength $added]
    set buffer [insert_buffer -buffer_cell $slew_buffer -net $net \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slewbuf_$index -net_name eco_slewnet_$index]
    set db_buffer [$block findInst [get_full_name $buffer]]
    lappend added $db_buffer
    foreach iterm [$db_buffer getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend touched [$iterm getNet]
        }
    }
    puts "eco: $name gets [$db_buffer getName]"
}

if {[llength $added]} {
    # Only the new buffers move: every other cell is locked while they are
    # legalized, and set back to its status afterwards.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    apply_padding
    # The gates' four free sites serve the trunk's landing, which is routed
    # by now, and the ECO before this one may have moved a gate nearer a
    # neighbour, so here every gate keeps the rule's one site.
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates [$inst getName]
        }
    }
    set_placement_padding -instances [get_cells $gates] -left $padding_sites -right $padding_sites
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $added {
        $inst setPlacementStatus FIRM
        set_dont_touch [get_cells [$inst getName]]
    }
    check_placement -verbose -report_file_name $build_dir/placement_faults.rpt
    global_connect
    foreach net [lsort -unique $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -guide_file $build_dir/7_3_setup_eco.guide
    detailed_route -output_drc $build_dir/7_3_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    global_route -end_incremental
}
puts $stream "after [llength $added] slew buffers"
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
    if {![dict exists $masters [$inst getName]]} {
        continue
    }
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
