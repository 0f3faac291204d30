# Scan chains reordered by gated group, and a built scan enable tree

source [file join [file dirname [info script]] common.tcl]

load_stage 5_1_clock_gates

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^BUF} [[$inst getMaster] getName]]
}

# Loads of a net, looking through buffers
proc loads_through {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains as stitched, traced from each scan_in port
set chains {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set head_net ""
    set chain {}
    while {1} {
        set next ""
        foreach iterm [loads_through $net] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$next ne ""} {
                    error "chain $index forks after [lindex $chain end]"
                }
                set next $iterm
            }
        }
        if {$next eq ""} {
            break
        }
        if {$head_net eq ""} {
            set head_net [$next getNet]
        }
        lappend chain [$next getInst]
        set net [[[$next getInst] findITerm QN] getNet]
        if {[llength $chain] > 100000} {
            error "chain $index does not end"
        }
    }
    if {![llength $chain]} {
        error "chain $index is empty"
    }
    lappend chains [list $head_net $chain]
}

# A synchronizer's stages stay together and in order, as one unit.
set stage_pattern {^(.*_sync)\.stage([12])\$}

# Within a chain, units keep their old order inside each gated group, and
# groups follow in the order in which the old chain first reached them. The
# last unit stays last, so the scan_out path is untouched. Consecutive
# flops then share their gated clock net, and the shift path between them
# sees almost no skew.
set report_lines {}
set order_lines {}
set boundaries_before 0
set boundaries_after 0
set removed 0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    lassign [lindex $chains $index] head_net chain
    set units {}
    for {set position 0} {$position < [llength $chain]} {incr position} {
        set inst [lindex $chain $position]
        if {[regexp $stage_pattern [$inst getName] -> sync stage] && $stage == 1} {
            set partner [lindex $chain $position+1]
            if {![regexp $stage_pattern [$partner getName] -> partner_sync partner_stage] || $partner_sync ne $sync} {
                error "chain $index: $sync is not followed by its second stage"
            }
            lappend units [list $inst $partner]
            incr position
        } else {
            lappend units [list $inst]
        }
    }
    set last_unit [lindex $units end]
    set first_seen [dict create]
    set keyed {}
    set rank 0
    foreach unit [lrange $units 0 end-1] {
        set group [[[lindex $unit 0] findITerm CLK] getNet]
        if {![dict exists $first_seen $group]} {
            dict set first_seen $group [dict size $first_seen]
        }
        lappend keyed [list [dict get $first_seen $group] $rank $unit]
        incr rank
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[lindex $entry 2]
    }
    lappend ordered {*}$last_unit
    if {[llength $ordered] != [llength $chain]} {
        error "chain $index: reordering lost flops"
    }

    foreach {name list} [list before $chain after $ordered] {
        set count 0
        set previous ""
        foreach inst $list {
            set group [[$inst findITerm CLK] getNet]
            if {$previous ne "" && $group ne $previous} {
                incr count
            }
            set previous $group
        }
        incr boundaries_$name $count
    }

    # new links, straight from QN to SI
    set link $head_net
    set length 0.0
    set previous ""
    set position 0
    foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne $link} {
            $si disconnect
            $si connect $link
        }
        set link [[$inst findITerm QN] getNet]
        if {$previous ne ""} {
            lassign [center $previous] px py
            lassign [center $inst] x y
            set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
        }
        set previous $inst
        lappend order_lines "$index $position [$inst getName]"
        incr position
    }
    set clock [expr {$index < $scan_chain_count - 1 ? "clk" : "reg_clk"}]
    lappend report_lines [format "%-5d %-8s %6d %10d %-9s %9.1f  %s  %s" $index $clock [llength $ordered] [llength $ordered] \
        [expr {[llength $ordered] % 2 ? "inverted" : "true"}] $length [[lindex $ordered 0] getName] [$previous getName]]
}

# Buffers of the old links now drive nothing.
set swept 1
while {$swept} {
    set swept 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set swept 1
        }
    }
}
puts "scan: $boundaries_before group changes along the chains before, $boundaries_after after; $removed link buffers removed"

# Scan enable tree. The tree that repair built is taken out, and every SE
# pin is clustered by location: leaves of about 40 pins, eight leaves to a
# branch, eight branches to a trunk buffer, and the trunk buffers under one
# root at the port. Four levels keep the enable's delay alike at every pin.
# The leaf count is rounded to a power of two, not raised to one: 16 trunk
# buffers on the root's die-wide net made it 900 ps slow at the slow corner.
set port_net [[$block findBTerm $scan_enable_port] getNet]
set enable_pins {}
set old_cells {}
set frontier [list [list $port_net 0]]
while {[llength $frontier]} {
    lassign [lindex $frontier 0] net inversions
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            lappend old_cells $inst
            lappend frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            if {$inversions % 2} {
                error "scan enable reaches [$inst getName]/SE inverted"
            }
            lappend enable_pins $iterm
        } else {
            error "scan enable reaches [$inst getName]/[[$iterm getMTerm] getName] ($master)"
        }
    }
}
foreach iterm $enable_pins {
    $iterm disconnect
}
foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [center [$iterm getInst]]
    }
    return [list $x $y]
}

# Bisection by count along the longer side, to a given depth
proc split_pins {pins depth} {
    if {$depth == 0 || [llength $pins] < 2} {
        return [list $pins]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $pins {
        lassign [pin_xy $iterm] x y
        lappend keyed [list $x $y $iterm]
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 $half-1] [expr {$depth - 1}]] \
        [split_pins [lrange $sorted $half end] [expr {$depth - 1}]]]
}

set leaf_pins 40
set fanout_levels 3
set leaf_depth [expr {max(3 * $fanout_levels - 3, int(round(log(double([llength $enable_pins]) / $leaf_pins) / log(2))))}]
set enable_cells {BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}

proc new_buffer {name master net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $output
}

proc centroid {pins} {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

set port_box [[lindex [[$block findBTerm $scan_enable_port] getBPins] 0] getBBox]
set root_x [expr {[[$block getCoreArea] xMax] - [microns_to_dbu 2.0]}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set root_net [new_buffer scan_enable_root [lindex $enable_cells 0] $port_net $root_x $root_y]
set enable_nets [list $port_net $root_net]

# The root drives two spine buffers, one at the middle of each half of the
# SE pins, since one net from the east edge to eight trunks across the die
# left 0.48 ns edges at the trunks.
set counts {1 0 0 0 0}
set trunk_index 0
set spine_index 0
foreach half [split_pins $enable_pins 1] {
    lassign [centroid $half] x y
    set spine_net [new_buffer scan_enable_spine_$spine_index [lindex $enable_cells 0] $root_net $x $y]
    lappend enable_nets $spine_net
    lset counts 1 [expr {[lindex $counts 1] + 1}]
    incr spine_index
    foreach trunk [split_pins $half [expr {$leaf_depth - 7}]] {
        lassign [centroid $trunk] x y
        set trunk_net [new_buffer scan_enable_trunk_$trunk_index [lindex $enable_cells 1] $spine_net $x $y]
        lappend enable_nets $trunk_net
        set branch_index 0
        foreach branch [split_pins $trunk 3] {
            lassign [centroid $branch] x y
            set branch_net [new_buffer scan_enable_branch_${trunk_index}_$branch_index [lindex $enable_cells 2] $trunk_net $x $y]
            lappend enable_nets $branch_net
            set leaf_index 0
            foreach leaf [split_pins $branch 3] {
                lassign [centroid $leaf] x y
                set leaf_net [new_buffer scan_enable_leaf_${trunk_index}_${branch_index}_$leaf_index [lindex $enable_cells 3] \
                    $branch_net $x $y]
                lappend enable_nets $leaf_net
                foreach iterm $leaf {
                    $iterm connect $leaf_net
                }
                incr leaf_index
                lset counts 4 [expr {[lindex $counts 4] + 1}]
            }
            incr branch_index
            lset counts 3 [expr {[lindex $counts 3] + 1}]
        }
        incr trunk_index
        lset counts 2 [expr {[lindex $counts 2] + 1}]
    }
}
set largest 0
foreach net $enable_nets {
    set largest [expr {max($largest, [llength [$net getITerms]] - 1)}]
}
set enable_summary [format "scan_en tree: %d cells in %d levels (%s), largest fanout %d, %d SE pins; %d cells of the old tree removed" \
    [expr [join $counts +]] [llength $counts] [join $counts " / "] $largest [llength $enable_pins] [llength $old_cells]]
puts "scan: $enable_summary"

# The tree is kept as built: repair may neither size nor buffer it.
foreach net $enable_nets {
    set_dont_touch [get_nets [$net getName]]
}
foreach net [lrange $enable_nets 1 end] {
    set_dont_touch [get_cells [[[driver_of $net] getInst] getName]]
}

estimate_parasitics -placement
repair_design
apply_padding
detailed_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

set report [open $build_dir/scan_chains_ordered.rpt w]
puts $report "Scan chains of ite, reordered by gated group within each chain"
puts $report "Each SDFH flop shifts its scan input out inverted on QN, so a chain inverts once a flop."
puts $report "group changes along the chains: $boundaries_before before, $boundaries_after after"
puts $report $enable_summary
puts $report ""
puts $report [format "%-5s %-8s %6s %10s %-9s %9s  %s  %s" chain clock length inversions output wire_um first last]
foreach line $report_lines {
    puts $report $line
}
close $report
puts [exec cat $build_dir/scan_chains_ordered.rpt]
set stream [open $build_dir/scan_chains_ordered.order w]
puts $stream [join $order_lines \n]
close $stream

save_stage 5_2_scan_order
write_verilog $build_dir/5_2_scan_order.v
