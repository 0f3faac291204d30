# ECO on the routed block: a buffer beside each register whose clock edge
# is too slow at the typical corner, then the touched nets routed again

source [file join [file dirname [info script]] 5_corners.tcl]

# Sign-off holds every clock pin to 60 ps at TT. The routed wire of a
# register far from its leaf buffer can pass that however large the buffer
# is, so such a register gets a buffer of its own beside it. The buffer
# makes that register's clock about 15 ps later, which the skew check and
# the timing after this stage have to allow.
set eco_slew 55.0
set eco_buffer BUFx4f_ASAP7_75t_$clock_cell_flavour

load_corners 7_1_detail_route 1 {typical}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
clock_net_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set slow_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $eco_slew} {
        lappend slow_pins [list [get_full_name $pin] $slew]
    }
}
puts "eco: [llength $slow_pins] register clock pins over $eco_slew ps at TT"

# The new buffer takes the register's place on the leaf net, so the leaf
# net and the new net are routed again.
set touched {}
set added {}
global_route -start_incremental
foreach entry $slow_pins {
    lassign $entry name slew
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set leaf [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set index [llength $added]
    insert_buffer -buffer_cell $eco_buffer -load_pins [list [get_pins $name]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_clkbuf_$index -net_name eco_clknet_$index
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend added $buffer
    lappend touched $leaf [$iterm getNet]
    puts [format "eco: %s at %.1f ps gets %s" $name $slew [$buffer getName]]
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
    global_route -end_incremental -guide_file $build_dir/7_2_eco.guide
    detailed_route -output_drc $build_dir/7_2_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
} else {
    global_route -end_incremental
}

save_stage 7_2_eco
write_verilog $build_dir/7_2_eco.v

# Slew at the typical corner after the ECO, on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set worst 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
}
set stream [open $build_dir/eco.rpt w]
puts $stream [format "%d clock buffers added; slowest register clock edge at TT %.1f ps" [llength $added] $worst]
close $stream
puts [exec cat $build_dir/eco.rpt]
