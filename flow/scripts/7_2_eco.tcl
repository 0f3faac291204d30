# ECO on the routed block: a buffer beside each register whose clock edge
# is too slow at the typical corner, buffers before data pins still short
# of hold at the fast corner, gates moved whose trunk net lands off their
# pins, then the touched nets routed again

source [file join [file dirname [info script]] 5_corners.tcl]

# Sign-off holds every clock pin to 60 ps at TT. The routed wire of a
# register far from its leaf buffer can pass that however large the buffer
# is, so such a register gets a buffer of its own beside it. The buffer
# makes that register's clock about 15 ps later, which the skew check and
# the timing after this stage have to allow.
set eco_slew 55.0
set eco_buffer BUFx4f_ASAP7_75t_$clock_cell_flavour

load_corners 7_1_detail_route 1 {typical fast}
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

# Hold at FF on the extracted wires. Scan and port inputs into registers of
# late gated groups read up to 30 ps worse here than on the global route's
# estimates, past any margin that repair there can afford, so a data pin
# still short of hold_floor gets a buffer in front of it for each hold_step
# it lacks, where its setup at TT leaves hold_setup_room.
set hold_floor 3.0
set hold_step 8.0
set hold_setup_room 150.0
set hold_buffer BUFx2_ASAP7_75t_L
set short_pins {}
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_min]
    if {$slack < $hold_floor && [get_property $pin slack_max] > $hold_setup_room} {
        lappend short_pins [list [get_full_name $pin] $slack]
    }
}
puts "eco: [llength $short_pins] register data pins under $hold_floor ps of hold"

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

set hold_added 0
foreach entry $short_pins {
    lassign $entry name slack
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set count [expr {min(3, int(ceil(($hold_floor - $slack) / $hold_step)))}]
    for {set step 0} {$step < $count} {incr step} {
        lappend touched [$iterm getNet]
        insert_buffer -buffer_cell $hold_buffer -load_pins [list [get_pins $name]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_holdbuf_$hold_added -net_name eco_holdnet_$hold_added
        lappend added [[[$iterm getNet] getFirstOutput] getInst]
        lappend touched [$iterm getNet]
        incr hold_added
    }
    puts [format "eco: %s at %.1f ps of hold gets %d buffers" $name $slack $count]
}

# Trunk landings. A trunk net may leave M6 and M7 only within 0.2 um of its
# own pins. Where a gate's CLK pin lies close beside an M5 strap, the router
# can drop from M6 farther off and jog on M4 to the pin, so a gate with a
# shape of its trunk net below M6 more than landing_window from every pin
# of that net moves along its row to where its CLK pin stands farthest from
# the straps, and its nets are routed again. The window is a little inside
# the rule's, and the move goes at most landing_sites sites along the row
# to a place with a free site on either side.
set landing_window [microns_to_dbu 0.15]
set landing_sites 3
set box [outline]
dict with box {}
set m5_first [microns_to_dbu [expr {$core_lx + [track_offset M5]}]]
set m5_half_pitch [microns_to_dbu [expr {$m5_strap_pitch / 2}]]
set site [microns_to_dbu 0.054]

proc pin_windows {net} {
    global landing_window
    set windows {}
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            set rect [lindex $geometry 1]
            lappend windows [list [$iterm getInst] [expr {[$rect xMin] - $landing_window}] [expr {[$rect yMin] - $landing_window}] \
                [expr {[$rect xMax] + $landing_window}] [expr {[$rect yMax] + $landing_window}]]
        }
    }
    return $windows
}

# Gates nearest to the shapes of a trunk net that lie below M6 and outside
# every window.
proc landing_faults {net} {
    set windows [pin_windows $net]
    set faults {}
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
        set layer [expr {[$shape isVia] ? [[$shape getTechVia] getBottomLayer] : [$shape getTechLayer]}]
        if {[$layer getRoutingLevel] >= 6} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set inside 0
        set nearest ""
        set best 1e12
        foreach window $windows {
            lassign $window inst lx ly ux uy
            if {[$shape xMin] >= $lx && [$shape xMax] <= $ux && [$shape yMin] >= $ly && [$shape yMax] <= $uy} {
                set inside 1
                break
            }
            set distance [expr {max($lx - $x, 0, $x - $ux) + max($ly - $y, 0, $y - $uy)}]
            if {$distance < $best && [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                set best $distance
                set nearest $inst
            }
        }
        if {!$inside && $nearest ne "" && [lsearch -exact $faults $nearest] < 0} {
            lappend faults $nearest
        }
    }
    return $faults
}

# Distance from the west end of a gate's CLK pin, where the router reaches
# it, to the nearest M5 strap, with the gate placed at x.
proc strap_clearance {gate x} {
    global m5_first m5_half_pitch
    set shift [expr {$x - [lindex [$gate getLocation] 0]}]
    set west 1e12
    foreach geometry [[$gate findITerm CLK] getGeometries] {
        set west [expr {min($west, [[lindex $geometry 1] xMin])}]
    }
    set phase [expr {($west + $shift - $m5_first) % $m5_half_pitch}]
    return [expr {min($phase, $m5_half_pitch - $phase)}]
}

# Whether a gate placed at x keeps a free site on each side in its row
proc free_at {gate x neighbours} {
    global site
    set width [[$gate getMaster] getWidth]
    foreach box $neighbours {
        lassign $box lx ux
        if {$lx < $x + $width + $site && $x - $site < $ux} {
            return 0
        }
    }
    return 1
}

set moved {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net getNonDefaultRule] eq "NULL"} {
        continue
    }
    foreach gate [landing_faults $net] {
        lassign [$gate getLocation] x y
        set row [$gate getBBox]
        set neighbours {}
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {$inst ne $gate && [$box yMin] < [$row yMax] && [$row yMin] < [$box yMax]
                    && [$box xMax] > $x - 8 * $site && [$box xMin] < [$row xMax] + 8 * $site} {
                lappend neighbours [list [$box xMin] [$box xMax]]
            }
        }
        set best $x
        for {set step -$landing_sites} {$step <= $landing_sites} {incr step} {
            set candidate [expr {$x + $step * $site}]
            if {[strap_clearance $gate $candidate] > [strap_clearance $gate $best] && [free_at $gate $candidate $neighbours]} {
                set best $candidate
            }
        }
        puts [format "eco: %s lands off its trunk net %s, moved %+.3f um" [$gate getName] [$net getName] \
            [expr {($best - $x) / double($dbu)}]]
        # whole sites to a free stretch of the row, so the place is legal as it is
        $gate setPlacementStatus PLACED
        $gate setLocation $best $y
        $gate setPlacementStatus FIRM
        lappend moved $gate
        foreach iterm [$gate getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
                lappend touched [$iterm getNet]
            }
        }
    }
}

if {[llength $added] || [llength $moved]} {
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
    # A moved gate may stand closer to a neighbour than its own padding.
    if {[llength $moved]} {
        set_placement_padding -instances [get_cells [lmap gate $moved {$gate getName}]] \
            -left $padding_sites -right $padding_sites
    }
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
puts $stream [format "%d clock buffers added; slowest register clock edge at TT %.1f ps" \
    [expr {[llength $added] - $hold_added}] $worst]
puts $stream [format "%d hold buffers added; worst hold at FF %.1f ps" $hold_added \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
set left 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
        incr left [llength [landing_faults $net]]
    }
}
puts $stream [format "%d gates moved for their trunk landing; %d gates still land more than %.2f um off" \
    [llength $moved] $left [expr {$landing_window / double($dbu)}]]
close $stream
puts [exec cat $build_dir/eco.rpt]
