# ECO 1 on release 1.3's routed database: every register that the patch
# gives a reset takes an AND gate at its data input, whose other input is
# the synchronized core reset, placed in filler sites beside the register.
# Only the nets whose pins changed are routed again.

source [file join [file dirname [info script]] .. flow scripts 5_corners.tcl]

set start_db $::env(ECO_START_DB)
load_corners $start_db 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
clock_net_layers

# Registers that the patch changes, by name: the registers of each signal
# that the patch adds to a reset branch, counted in the patched synthesis
# too. ECO_SIGNALS holds hierarchical signal names (u_dispatch.e_ctr_valid).
set signals $::env(ECO_SIGNALS)
set registers {}
foreach signal $signals {
    set pattern "^[string map {. \\.} $signal]\\\[\[0-9\]+\\\]\\\$"
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name] && [$inst findITerm D] ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
            lappend found $inst
        }
    }
    set synthesized 0
    set stream [open $::env(ECO_SYNTH)]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*\S+\s+\\(\S+)} $line -> name] && [regexp $pattern $name]} {
            incr synthesized
        }
    }
    close $stream
    puts "eco: $signal: [llength $found] registers in the database, $synthesized in the patched synthesis"
    if {![llength $found] || [llength $found] != $synthesized} {
        error "eco: the registers of $signal in the database do not match the patched synthesis"
    }
    lappend registers {*}$found
}

# The synchronized reset: the tree of buffers and inverters behind the
# second stage of the core reset synchronizer. Its QN is the reset's
# inverse, high in operation, so a net of that polarity serves an AND gate.
set sync_name u_rst_sync.stage2
set sync {}
foreach inst [$block getInsts] {
    if {[string match "$sync_name\$*" [$inst getName]]} {
        lappend sync $inst
    }
}
if {[llength $sync] != 1} {
    error "eco: [llength $sync] registers named $sync_name"
}
set frontier [list [list [[lindex $sync 0] findITerm QN] 1]]
set reset_nets {}
while {[llength $frontier]} {
    lassign [lindex $frontier 0] output inverse
    set frontier [lrange $frontier 1 end]
    set net [$output getNet]
    if {$inverse} {
        lappend reset_nets $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [$master getName]]} {
            continue
        }
        set flip [string match INV* [$master getName]]
        lappend frontier [list [[$iterm getInst] findITerm Y] [expr {$inverse ^ $flip}]]
    }
}
puts "eco: [llength $reset_nets] nets carry the inverse of the synchronized reset"

# Each gate takes the nearest of those nets, by the driver's place, and a
# net takes at most reset_loads_added new loads.
set reset_loads_added 8
proc driver_xy {net} {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    return [list $x $y]
}

# Sites in the rows: the stretches that fillers alone cover, less one
# site beside a cell with five or more signal pins and gate_padding_sites
# beside a clock gate, since the padding rule holds for every cell.
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set gate_width [$gate_master getWidth]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_at [dict create]
foreach row $rows {
    dict set row_at [[$row getBBox] yMin] $row
}

proc padding_of {master} {
    global padding_signal_pins padding_sites gate_padding_sites
    if {[$master findMTerm GCLK] ne "NULL"} {
        return $gate_padding_sites
    }
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    return [expr {$signals >= $padding_signal_pins ? $padding_sites : 0}]
}

set row_cells [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $row_at [$box yMin]] || ![string match CORE* [[$inst getMaster] getType]]} {
        continue
    }
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}

# free stretches of one row: {from to fillers}
proc free_stretches {y} {
    global row_cells site_width
    set stretches {}
    set from ""
    set fillers {}
    set cells [lsort -integer -index 0 [dict get $row_cells $y]]
    set before 0
    foreach cell $cells {
        lassign $cell lx ux inst
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            if {$from ne "" && $lx != $to} {
                lappend stretches [list $from $to $fillers]
                set from ""
                set before 0
            }
            if {$from eq ""} {
                set from [expr {$lx + $before * $site_width}]
                set fillers {}
            }
            lappend fillers $inst
            set to $ux
            continue
        }
        set padding [padding_of $master]
        if {$from ne ""} {
            lappend stretches [list $from [expr {min($to, $lx - $padding * $site_width)}] $fillers]
            set from ""
        }
        set before $padding
    }
    if {$from ne ""} {
        lappend stretches [list $from $to $fillers]
    }
    return $stretches
}

set search_rows 4
set row_height [[lindex $rows 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set stretches_at [dict create]
foreach y [dict keys $row_cells] {
    dict set stretches_at $y [free_stretches $y]
}

set added {}
set removed {}
set touched {}
set reset_used [dict create]
global_route -start_incremental
set index 0
set by_name [lsort -dictionary -index 0 [lmap register $registers {list [$register getName] $register}]]
foreach entry $by_name {
    set register [lindex $entry 1]
    set data [$register findITerm D]
    lassign [$data getAvgXY] found px py
    set register_y [[$register getBBox] yMin]

    # nearest place in the rows around the register
    set best ""
    for {set step -$search_rows} {$step <= $search_rows} {incr step} {
        set y [expr {$register_y + $step * $row_height}]
        if {![dict exists $stretches_at $y]} {
            continue
        }
        set row [dict get $row_at $y]
        set origin [[$row getBBox] xMin]
        foreach stretch [dict get $stretches_at $y] {
            lassign $stretch from to
            set first [expr {$origin + int(ceil(double($from - $origin) / $site_width)) * $site_width}]
            set last [expr {$to - $gate_width}]
            if {$first > $last} {
                continue
            }
            set x [expr {max($first, min($last, $px - $gate_width / 2))}]
            set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
            if {$x < $first} {
                set x $first
            }
            set cost [expr {abs($x + $gate_width / 2 - $px) + abs($y + $row_height / 2 - $py)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "eco: no free sites within $search_rows rows of [$register getName]"
    }
    lassign $best cost x y
    set row [dict get $row_at $y]

    # fillers under the gate go, and the row's stretches are cut around it
    set kept {}
    foreach stretch [dict get $stretches_at $y] {
        lassign $stretch from to fillers
        if {$to <= $x || $from >= $x + $gate_width} {
            lappend kept $stretch
            continue
        }
        set left {}
        set right {}
        foreach filler $fillers {
            set box [$filler getBBox]
            if {[$box xMax] <= $x} {
                lappend left $filler
            } elseif {[$box xMin] >= $x + $gate_width} {
                lappend right $filler
            } else {
                lappend removed [$filler getName]
                odb::dbInst_destroy $filler
            }
        }
        if {$x > $from} {
            lappend kept [list $from $x $left]
        }
        if {$to > $x + $gate_width} {
            lappend kept [list [expr {$x + $gate_width}] $to $right]
        }
    }
    dict set stretches_at $y $kept

    set gate [odb::dbInst_create $block $gate_master eco1_reset_gate_$index]
    $gate setOrient [$row getOrient]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM

    # nearest reset net with room for one more load
    set reset ""
    foreach net $reset_nets {
        if {[dict exists $reset_used [$net getName]] && [dict get $reset_used [$net getName]] >= $reset_loads_added} {
            continue
        }
        lassign [driver_xy $net] dx dy
        set distance [expr {abs($dx - $px) + abs($dy - $py)}]
        if {$reset eq "" || $distance < $reset_distance} {
            set reset $net
            set reset_distance $distance
        }
    }
    dict incr reset_used [$reset getName]

    set old [$data getNet]
    $data disconnect
    set new [odb::dbNet_create $block eco1_reset_data_$index]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $reset
    [$gate findITerm Y] connect $new
    $data connect $new
    lappend touched $old $reset $new
    lappend added $gate
    puts [format "eco: %s gets %s at (%.3f, %.3f), %.2f um from its D pin, reset from %s" [$register getName] \
        [$gate getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}] [$reset getName]]
    incr index
}
global_connect

# The touched nets lose their wires and are routed again: the incremental
# global route, then the detailed route on its guides.
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -guide_file $build_dir/9_1_reset_eco.guide
set route_args [list -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1]
detailed_route -output_drc $build_dir/9_1_route_drc.rpt {*}$route_args

# Long rerouted nets can break the antenna rule again.
set antenna_count [check_antennas -report_file $build_dir/9_1_antenna.rpt]
for {set round 0} {$antenna_count > 0 && $round < 3} {incr round} {
    repair_antennas
    detailed_route -output_drc $build_dir/9_1_route_drc.rpt {*}$route_args
    set antenna_count [check_antennas -report_file $build_dir/9_1_antenna.rpt]
}
check_placement -verbose -report_file_name $build_dir/9_1_placement_faults.rpt

save_stage 9_1_reset_eco
write_verilog $build_dir/9_1_reset_eco.v

# Timing on extracted wires, at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set stream [open $build_dir/9_1_reset_eco.rpt w]
puts $stream [format "registers given the reset: %d" [llength $registers]]
puts $stream [format "cells added: %d; fillers removed: %d" [llength $added] [llength $removed]]
puts $stream [format "nets routed again: %d, of which %d new, %d reset nets" [llength $touched] [llength $added] \
    [dict size $reset_used]]
puts $stream [format "antenna violations after routing: %d" $antenna_count]
puts $stream "Timing after the ECO, extracted parasitics, propagated clocks"
report_corners $stream
set worst_setup 1e9
set worst_hold 1e9
foreach register $registers {
    set pin [get_pins [$register getName]/D]
    set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
    set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
}
puts $stream [format "changed registers' D pins: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    $worst_setup $worst_hold]
close $stream
puts [exec cat $build_dir/9_1_reset_eco.rpt]
