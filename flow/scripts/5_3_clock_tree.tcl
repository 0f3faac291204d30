# Balanced clock trunk from each clock port to its gates, then the leaf
# trees behind the gates

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 5_2_scan_order

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [outline]
dict with box {}
set margin_x [expr {$core_lx}]
set margin_y [expr {$core_ly}]

# The trunk is a binary tree over the gates of one clock, built by halving
# them by count along the longer side down to taps of about
# trunk_gates_per_tap gates. Each tap gets a buffer at the centre of its
# gates. Going up, two subtrees meet at a point on a shortest path between
# their buffers where the wire below is equally long on both sides, and
# that point gets a buffer. So every gate sees the same wire length and the
# same number of cells from the port, and each trunk net has one driver and
# two loads, which the router cannot join in another way. The merge points
# get inverters, which cost about half the delay of buffers a stage. The
# taps drive 20 to 30 gates each and get a large buffer, whose small input
# also lightens the last merge level; the root is a buffer where the
# inverting levels are even in number and an inverter where they are odd,
# so the gates see a rising edge.
set trunk_gates_per_tap 24
set trunk_root_cells [list BUFx24_ASAP7_75t_$clock_cell_flavour INVx13_ASAP7_75t_$clock_cell_flavour]
set trunk_tap_cell BUFx24_ASAP7_75t_$clock_cell_flavour
set trunk_input_cap 7.2
set trunk_wire_cap 0.17

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

# Free places for a trunk buffer: inside the L-shaped core and clear of the
# macros with a few microns to spare.
set keepout [microns_to_dbu 3.0]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bbox [$inst getBBox]
        lappend macro_boxes [list [expr {[$bbox xMin] - $keepout}] [expr {[$bbox yMin] - $keepout}] \
            [expr {[$bbox xMax] + $keepout}] [expr {[$bbox yMax] + $keepout}]]
    }
}
proc is_free {x y} {
    global core_lx core_ly core_ux core_uy notch_x notch_y margin_x margin_y macro_boxes
    set xu [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set yu [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$xu < $core_lx + 1 || $yu < $core_ly + 1 || $xu > $core_ux - 1 || $yu > $core_uy - 1} {
        return 0
    }
    if {$xu > $notch_x - $margin_x - 1 && $yu > $notch_y - $margin_y - 1} {
        return 0
    }
    foreach macro $macro_boxes {
        lassign $macro lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            return 0
        }
    }
    return 1
}

proc halve {sinks depth} {
    if {$depth == 0 || [llength $sinks] < 2} {
        return [list leaf $sinks]
    }
    set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
    set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [list node [halve [lrange $sorted 0 $half-1] [expr {$depth - 1}]] \
        [halve [lrange $sorted $half end] [expr {$depth - 1}]]]
}

# Merge point of two subtrees: a point on a shortest path from a to b whose
# distance from a is (d + length_b - length_a) / 2. Of the points that
# qualify, which form a diagonal across the box of a and b, the free one
# nearest the diagonal's middle is taken.
proc merge_point {ax ay la bx by lb} {
    set dx [expr {$bx - $ax}]
    set dy [expr {$by - $ay}]
    set distance [expr {abs($dx) + abs($dy)}]
    set along [expr {($distance + $lb - $la) / 2.0}]
    set short 0.0
    if {$along < 0} {
        set short [expr {-$along}]
        set along 0.0
    } elseif {$along > $distance} {
        set short [expr {$along - $distance}]
        set along $distance
    }
    set low [expr {max(0.0, $along - abs($dy))}]
    set high [expr {min($along, double(abs($dx)))}]
    set candidates {}
    for {set step 0} {$step <= 40} {incr step} {
        set horizontal [expr {$low + ($high - $low) * $step / 40.0}]
        set vertical [expr {$along - $horizontal}]
        set x [expr {round($ax + ($dx >= 0 ? 1 : -1) * $horizontal)}]
        set y [expr {round($ay + ($dy >= 0 ? 1 : -1) * $vertical)}]
        lappend candidates [list [expr {abs($step - 20)}] $x $y]
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate rank x y
        if {[is_free $x $y]} {
            set chosen [list $x $y]
            break
        }
    }
    if {$chosen eq ""} {
        set chosen [lrange [lindex [lsort -integer -index 0 $candidates] 0] 1 2]
    }
    lassign $chosen x y
    set length [expr {max($la + abs($x - $ax) + abs($y - $ay), $lb + abs($x - $bx) + abs($y - $by))}]
    return [list $x $y $length $short]
}

# Positions and wire below each node, bottom up
proc embed {tree depth} {
    if {[lindex $tree 0] eq "leaf"} {
        set sinks [lindex $tree 1]
        set sum_x 0
        set sum_y 0
        foreach sink $sinks {
            incr sum_x [lindex $sink 1]
            incr sum_y [lindex $sink 2]
        }
        set x [expr {$sum_x / [llength $sinks]}]
        set y [expr {$sum_y / [llength $sinks]}]
        return [list leaf $sinks $x $y 0.0 0.0]
    }
    set a [embed [lindex $tree 1] [expr {$depth + 1}]]
    set b [embed [lindex $tree 2] [expr {$depth + 1}]]
    lassign [merge_point [lindex $a 2] [lindex $a 3] [lindex $a 4] [lindex $b 2] [lindex $b 3] [lindex $b 4]] x y length short
    return [list node [list $a $b] $x $y $length [expr {max($short, [lindex $a 5], [lindex $b 5])}]]
}

proc place_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $inst
}

# Cells by level: one size for every node of a level, picked by the
# largest load there (two inverter inputs and the wire between them).
# Buffers on the merge levels came out 60 ps slower over the trunk.
proc level_cell {load} {
    if {$load > 24.0} {
        return INVx13_ASAP7_75t_$::clock_cell_flavour
    }
    return INVx11_ASAP7_75t_$::clock_cell_flavour
}

proc level_loads {tree depth} {
    global level_load trunk_wire_cap trunk_input_cap dbu
    if {[lindex $tree 0] eq "leaf"} {
        return
    }
    lassign [lindex $tree 1] a b
    set wire 0.0
    foreach child [list $a $b] {
        set wire [expr {$wire + (abs([lindex $child 2] - [lindex $tree 2]) + abs([lindex $child 3] - [lindex $tree 3])) / double($dbu)}]
    }
    set load [expr {$wire * $trunk_wire_cap + 2 * $trunk_input_cap}]
    if {![info exists level_load($depth)] || $level_load($depth) < $load} {
        set level_load($depth) $load
    }
    level_loads $a [expr {$depth + 1}]
    level_loads $b [expr {$depth + 1}]
}

proc build {tree depth input prefix} {
    global level_load trunk_tap_cell trunk_buffers trunk_nets tap_count
    lassign $tree kind content x y
    if {$kind eq "leaf"} {
        set inst [place_buffer ${prefix}_tap_$tap_count $trunk_tap_cell $x $y]
        incr tap_count
        [$inst findITerm A] connect $input
        set output [[$inst findITerm Y] getNet]
        foreach sink $content {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $output
        }
        lappend trunk_buffers $inst
        lappend trunk_nets $output
        return
    }
    set inst [place_buffer ${prefix}_trunk_${depth}_[llength $trunk_buffers] [level_cell $level_load($depth)] $x $y]
    [$inst findITerm A] connect $input
    lappend trunk_buffers $inst
    lappend trunk_nets [[$inst findITerm Y] getNet]
    foreach child $content {
        build $child [expr {$depth + 1}] [[$inst findITerm Y] getNet] $prefix
    }
}

set report_lines {}
set all_trunk_buffers {}
set all_trunk_nets {}
set gated_nets {}
set macro_nets {}
set clock_groups [dict create]
foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set port_net [[$block findBTerm $port] getNet]

    # gates on the port net; an older trunk is taken out first
    set sinks {}
    set frontier [list $port_net]
    set old {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend old $inst
                lappend frontier [[$inst findITerm Y] getNet]
            } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
                lappend sinks [list $iterm {*}[pin_xy $iterm]]
            } else {
                error "clock $port reaches [$inst getName]/[[$iterm getMTerm] getName] outside a clock gate"
            }
        }
    }
    foreach inst $old {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set levels [expr {max(0, int(round(log(double([llength $sinks]) / $trunk_gates_per_tap) / log(2))))}]
    set tree [embed [halve $sinks $levels] 0]
    array unset level_load
    level_loads $tree 0

    # root buffer just inside the core at the port
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set root_x [expr {min(max($pin_x, [microns_to_dbu [expr {$core_lx + 1.5}]]), [microns_to_dbu [expr {$core_ux - 1.5}]])}]
    set root_y [expr {min(max($pin_y, [microns_to_dbu [expr {$core_ly + 1.5}]]), [microns_to_dbu [expr {$core_uy - 1.5}]])}]
    set trunk_buffers {}
    set trunk_nets {}
    set tap_count 0
    set inverting 0
    foreach depth [array names level_load] {
        incr inverting [string match INV* [level_cell $level_load($depth)]]
    }
    set root_cells [lindex $trunk_root_cells [expr {$inverting % 2}]]
    set input $port_net
    set index 0
    foreach cell $root_cells {
        set root [place_buffer [get_name $clock]_trunk_root$index $cell \
            [expr {$root_x + $index * [microns_to_dbu 2.0]}] $root_y]
        [$root findITerm A] connect $input
        set input [[$root findITerm Y] getNet]
        lappend trunk_buffers $root
        lappend trunk_nets $input
        incr index
    }
    build $tree 0 $input [get_name $clock]
    lappend all_trunk_buffers {*}$trunk_buffers
    lappend all_trunk_nets $port_net {*}$trunk_nets

    set cells [lmap depth [lsort -integer [array names level_load]] {level_cell $level_load($depth)}]
    lappend report_lines [format "%-8s %4d gates, %2d taps, %d levels of merging, %d cells a path, %.1f um from the root's load to every tap, %.1f um unbalanced" \
        [get_name $clock] [llength $sinks] $tap_count $levels [expr {$levels + 2}] \
        [expr {[lindex $tree 4] / double($dbu)}] [expr {[lindex $tree 5] / double($dbu)}]]
    lappend report_lines "         cells by level: [join $root_cells " "] [join $cells " "] $trunk_tap_cell"

    # Gated nets get leaf trees, except those of a macro alone: the gate
    # drives the macro's clock pin directly, so the macro is clocked early
    # by the leaf tree's delay, which eases hold into it.
    foreach sink $sinks {
        set gated [[[[lindex $sink 0] getInst] findITerm GCLK] getNet]
        set loads [lmap iterm [$gated getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            lappend macro_nets [$gated getName]
        } else {
            lappend gated_nets [$gated getName]
            dict lappend clock_groups [get_name $clock] [$gated getName]
        }
    }
}
puts [join $report_lines \n]

# Legal places for the trunk, which then stays where it is.
estimate_parasitics -placement
apply_padding
detailed_placement
foreach inst $all_trunk_buffers {
    $inst setPlacementStatus FIRM
}

set leaf_clock_cell BUFx4f_ASAP7_75t_$clock_cell_flavour
set macro_gate_cell ICGx8DC_ASAP7_75t_$clock_cell_flavour

# Leaf wires are estimated on M5, whose resistance is under half of the
# platform's default for clocks.
set_wire_rc -clock -layer M5
set leaf_buffers [lmap size {BUFx4 BUFx4f BUFx8 BUFx12 BUFx12f} {expr {"${size}_ASAP7_75t_$clock_cell_flavour"}}]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $leaf_buffers -apply_ndr none -sink_clustering_size 32 \
    -sink_clustering_max_diameter 90 -max_slew 45
report_cts -out_file $build_dir/cts.rpt

# Every register gate then drives its sinks through one level of buffers
# where it can. Where the builder put a buffer between the gate and up to
# three leaf buffers, it is taken out and the gate is sized later for the
# leaf buffers it then drives;
# small groups that the builder left on the gate get one buffer, at their
# sinks. A macro's gate drives its 25 fF clock pin alone, so it takes the
# largest gate in place of a buffer, and the macro is clocked one buffer
# early.
proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc is_clock_buffer {iterm} {
    return [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]
}

set macro_added 0
foreach name $macro_nets {
    set gate [[[$block findNet $name] getFirstOutput] getInst]
    $gate swapMaster [[ord::get_db] findMaster $macro_gate_cell]
    incr macro_added
}

set collapsed 0
set collapse_limit 3
foreach name $gated_nets {
    set net [$block findNet $name]
    set again 1
    while {$again} {
        set again 0
        foreach iterm [input_loads $net] {
            if {![is_clock_buffer $iterm]} {
                continue
            }
            set inner [[[$iterm getInst] findITerm Y] getNet]
            set below [input_loads $inner]
            if {![llength $below] || [llength $below] > $collapse_limit
                    || [llength [lmap load $below {expr {[is_clock_buffer $load] ? [continue] : $load}}]]} {
                continue
            }
            foreach load $below {
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy [$iterm getInst]
            odb::dbNet_destroy $inner
            incr collapsed
            set again 1
        }
    }
}

set leaf_added 0
foreach name $gated_nets {
    set net [$block findNet $name]
    set direct [lmap iterm [input_loads $net] {expr {[is_clock_buffer $iterm] ? [continue] : $iterm}}]
    if {[llength $direct]} {
        set sum_x 0
        set sum_y 0
        foreach iterm $direct {
            lassign [pin_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set location [list [expr {$sum_x / [llength $direct] / double($dbu)}] [expr {$sum_y / [llength $direct] / double($dbu)}]]
        set pins [lmap iterm $direct {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        insert_buffer -buffer_cell $leaf_clock_cell -load_pins $pins -location $location \
            -buffer_name clkbuf_small_$leaf_added -net_name clknet_small_$leaf_added
        incr leaf_added
    }
}
# Each register gate then moves to the middle of its leaf buffers, so the
# wire from the gate is short and the trunk on M6/M7 carries the distance.
foreach name $gated_nets {
    set net [$block findNet $name]
    set gate [[$net getFirstOutput] getInst]
    set sum_x 0
    set sum_y 0
    set loads [input_loads $net]
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    $gate setLocation [expr {$sum_x / [llength $loads] - [[$gate getMaster] getWidth] / 2}] \
        [expr {$sum_y / [llength $loads] - [[$gate getMaster] getHeight]}]
}
puts "clock: $collapsed buffers between gates and leaf buffers taken out, $leaf_added small gated groups given a buffer,\
    $macro_added macro gates made $macro_gate_cell"

clock_net_layers
estimate_parasitics -placement
apply_padding
detailed_placement

# Sizes are chosen on wires from a global route, which come out longer and
# slower than the placement's estimate where the leaf layers are crowded.
global_route -allow_congestion
estimate_parasitics -global_routing

# Balance at the slow corner, group by group. The gate and the leaf
# buffers of each gated group are stepped a size at a time towards a common
# mean arrival at the group's registers: late groups get a larger gate,
# then larger buffers above the leaves, then larger leaf buffers, and early
# ones smaller leaf buffers, then a
# smaller gate. A step stays only if it brings the group nearer the aim
# and the slews stay within theirs. The aim is the upper quartile of the
# groups' arrivals, so few groups need to be made faster.
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}
proc worst_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
    }
    return $worst
}
proc sink_pins {net} {
    set pins {}
    foreach iterm [input_loads $net] {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    return $pins
}

# One size step of the given cells along a ladder of drive strengths, in
# each cell's own threshold flavour; returns the old masters, or nothing
# where a cell is already at the end.
proc step_cells {cells ladder direction} {
    set steps {}
    foreach cell $cells {
        if {![regexp {^([^_]+)(_.*)$} [[$cell getMaster] getName] -> base flavour]} {
            return {}
        }
        set at [lsearch -exact $ladder $base]
        set next [expr {$at + $direction}]
        if {$at < 0 || $next < 0 || $next >= [llength $ladder]} {
            return {}
        }
        lappend steps [lindex $ladder $next]$flavour
    }
    set old {}
    foreach cell $cells master $steps {
        lappend old [[$cell getMaster] getName]
        $cell swapMaster [[ord::get_db] findMaster $master]
    }
    return $old
}
proc restore_cells {cells masters} {
    foreach cell $cells master $masters {
        $cell swapMaster [[ord::get_db] findMaster $master]
    }
}

# Buffers that drive the registers of a gated net, and the registers' pins
proc leaf_level {net} {
    set leaves {}
    set inner {}
    set pins {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [input_loads $current] {
            if {[is_clock_buffer $iterm]} {
                lappend inner [$iterm getInst]
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
            } else {
                set driver [[$current getFirstOutput] getInst]
                if {[lsearch -exact $leaves $driver] < 0 && [regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
                    lappend leaves $driver
                }
                lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    set inner [lmap inst $inner {expr {$inst in $leaves ? [continue] : $inst}}]
    return [list $leaves $pins $inner]
}

# Taps first: each is made as much smaller as keeps the mean arrival at its
# gates no later than that of the latest tap.
set tap_sizes {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8}
set tap_slew 60.0
set taps [lmap inst $all_trunk_buffers {expr {[string match clk_tap_* [$inst getName]] ? $inst : [continue]}}]
set tap_pins [dict create]
foreach tap $taps {
    dict set tap_pins $tap [sink_pins [[$tap findITerm Y] getNet]]
}
set before [lmap tap $taps {mean_arrival [dict get $tap_pins $tap]}]
set target [tcl::mathfunc::max {*}$before]
foreach tap $taps {
    set pins [dict get $tap_pins $tap]
    while {1} {
        set old [step_cells [list $tap] $tap_sizes 1]
        if {![llength $old]} {
            break
        }
        if {[mean_arrival $pins] > $target || [worst_slew $pins] > $tap_slew} {
            restore_cells [list $tap] $old
            break
        }
    }
}
set after [lmap tap $taps {mean_arrival [dict get $tap_pins $tap]}]
set balance_lines [list [format "clk taps, mean arrival at their gates: %.1f to %.1f ps before, %.1f to %.1f ps after" \
    [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]]

set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set register_slew 65.0
set gate_slew 45.0
set tolerance 3.0
set late_split 0
set split_gates {}

# Gates on each clk tap, for the copies of split gates. The netlist puts
# about 1,930 gates on the 64 taps (30 a tap), so a limit of 36 leaves a
# fifth of headroom. At 28 the near taps filled up and the last copies hung
# on taps up to 400 um away.
set tap_gate_limit 36
set tap_of_net [dict create]
set tap_gates [dict create]
foreach tap $taps {
    dict set tap_of_net [[[$tap findITerm Y] getNet] getName] $tap
    dict set tap_gates $tap [llength [input_loads [[$tap findITerm Y] getNet]]]
}
proc nearest_tap {x y} {
    global tap_gates tap_gate_limit
    set best ""
    set best_distance 0
    dict for {tap count} $tap_gates {
        if {$count >= $tap_gate_limit} {
            continue
        }
        lassign [pin_xy [$tap findITerm Y]] tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        dict incr tap_gates $best
    }
    return $best
}

dict for {clock names} $clock_groups {
    set groups {}
    foreach name $names {
        set net [$block findNet $name]
        set gate [[$net getFirstOutput] getInst]
        lassign [leaf_level $net] leaves pins inner
        set gate_pin [get_pins [$gate getName]/GCLK]

        # smallest gate that keeps its own edge sharp
        foreach size $gate_sizes {
            $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$clock_cell_flavour]
            if {[get_property $gate_pin slew_max_rise] <= $gate_slew} {
                break
            }
        }
        lappend groups [list $gate $leaves $pins $gate_pin $inner]
    }
    set before [lmap group $groups {mean_arrival [lindex $group 2]}]
    set sorted [lsort -real $before]
    set target [lindex $sorted [expr {int(0.75 * ([llength $sorted] - 1))}]]
    foreach group $groups {
        lassign $group gate leaves pins gate_pin inner
        for {set round 0} {$round < 10} {incr round} {
            set arrival [mean_arrival $pins]
            if {$arrival > $target + $tolerance} {
                set moves [list [list [list $gate] $gate_sizes 1] [list $inner $leaf_sizes 1] [list $leaves $leaf_sizes 1]]
            } elseif {$arrival < $target - $tolerance} {
                set moves [list [list $leaves $leaf_sizes -1] [list [list $gate] $gate_sizes -1]]
            } else {
                break
            }
            set improved 0
            foreach move $moves {
                lassign $move cells ladder direction
                set old [step_cells $cells $ladder $direction]
                if {![llength $old]} {
                    continue
                }
                set now [mean_arrival $pins]
                if {abs($now - $target) < abs($arrival - $target) && [worst_slew $pins] <= $register_slew \
                        && [get_property $gate_pin slew_max_rise] <= 1.5 * $gate_slew} {
                    set improved 1
                    break
                }
                restore_cells $cells $old
            }
            if {!$improved} {
                break
            }
        }
    }
    # A group with several leaf buffers is late whatever its sizes: its
    # gate drives their inputs and the wire between them, so it took 35 ps
    # where a gate with one leaf buffer takes 18, and such groups held the
    # latest 10 to 30 ps of the registers at SS. Its gate is therefore
    # copied once for each leaf buffer and placed beside it, so every gate
    # drives one buffer and the trunk carries the distance. A copy of a gate
    # on a clk tap hangs on the nearest tap that drives fewer than
    # tap_gate_limit gates, since a tap that took every copy of its groups
    # drove up to 47 gates with edges of 106 ps at SS.
    foreach group $groups {
        lassign $group gate leaves pins gate_pin inner
        if {[llength $leaves] < 2} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        set inputs {}
        foreach pin {CLK ENA SE} {
            dict set inputs $pin [[$gate findITerm $pin] getNet]
        }
        set index 0
        foreach leaf $leaves {
            set input [$leaf findITerm A]
            $input disconnect
            lassign [pin_xy $input] x y
            if {$index == 0} {
                set copy $gate
                $input connect $gated
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
                set clock_net [dict get $inputs CLK]
                if {[dict exists $tap_of_net [$clock_net getName]] && [set tap [nearest_tap $x $y]] ne ""} {
                    set clock_net [[$tap findITerm Y] getNet]
                }
                dict for {pin net} [dict replace $inputs CLK $clock_net] {
                    # the scan enable tree is kept as built, so its net is
                    # opened for the new load alone
                    set held [$net isDoNotTouch]
                    $net setDoNotTouch 0
                    [$copy findITerm $pin] connect $net
                    $net setDoNotTouch $held
                }
                set net [odb::dbNet_create $block "[$gated getName]_leaf$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                $input connect $net
                lappend split_gates $copy
            }
            $copy setPlacementStatus PLACED
            $copy setLocation [expr {$x - [[$copy getMaster] getWidth]}] $y
            incr index
        }
        foreach buffer $inner {
            set net [[$buffer findITerm Y] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
        }
        incr late_split
    }

    set after [lmap group $groups {expr {[catch {mean_arrival [lindex $group 2]} arrival] ? [continue] : $arrival}}]
    lappend balance_lines [format "%s gated groups, mean arrival at their registers: %.1f to %.1f ps before, %.1f to %.1f ps after, aim %.1f ps" \
        $clock [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] \
        [tcl::mathfunc::max {*}$after] $target]
}
set gate_sizes_used [dict create]
foreach name $gated_nets {
    dict incr gate_sizes_used [[[[[$block findNet $name] getFirstOutput] getInst] getMaster] getName]
}
lappend balance_lines "register gates by size: $gate_sizes_used"
lappend balance_lines "$late_split groups with several leaf buffers given a gate for each, [llength $split_gates] gates added"
puts "clock: [join $balance_lines "\nclock: "]"

foreach gate $split_gates {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}

# Edges at the registers: each leaf buffer, or a gate that drives its
# registers itself, is made larger until its registers see at most
# leaf_slew here. Routed wires read up to 15 ps slower than these
# estimates, and sign-off holds every clock pin to 60 ps at TT.
set leaf_slew 50.0
set sharpened 0
foreach name $gated_nets {
    set net [$block findNet $name]
    lassign [leaf_level $net] leaves pins inner
    set drivers [expr {[llength $leaves] ? $leaves : [list [[$net getFirstOutput] getInst]]}]
    foreach driver $drivers {
        set loads [sink_pins [[$driver findITerm [expr {[llength $leaves] ? "Y" : "GCLK"}]] getNet]]
        set ladder [expr {[llength $leaves] ? $leaf_sizes : $gate_sizes}]
        while {[llength $loads] && [worst_slew $loads] > $leaf_slew} {
            if {![llength [step_cells [list $driver] $ladder 1]]} {
                break
            }
            incr sharpened
        }
    }
}
lappend balance_lines "$sharpened size steps to bring register clock edges to $leaf_slew ps"

# Taps again: the gates of the split groups were hung on the taps after the
# taps were sized, so a tap whose gates now see a slow edge is made larger.
set tap_steps 0
foreach tap $taps {
    set pins [sink_pins [[$tap findITerm Y] getNet]]
    while {[worst_slew $pins] > $tap_slew} {
        if {![llength [step_cells [list $tap] $tap_sizes -1]]} {
            break
        }
        incr tap_steps
    }
}
lappend balance_lines "$tap_steps size steps on taps whose gates saw more than $tap_slew ps after the groups were split"

# Trunk balance, once every gate hangs on its tap. Equal wire lengths still
# left the taps' inputs up to 15 ps apart at SS on the global route's wires
# (detours, legal places, and wire near the root on one side but near the
# taps on the other), so sibling subtrees are evened out from the taps up:
# the later sibling's cell is made one size larger, or else the earlier one
# one size smaller, while that narrows the gap between the mean arrivals at
# their registers and the edges below stay within tap_slew.
set merge_sizes {INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
set tap_ladder [lreverse $tap_sizes]
set trunk_tolerance 2.0
set trunk_names [dict create]
foreach inst $all_trunk_buffers {
    dict set trunk_names [$inst getName] $inst
}
proc trunk_children {inst} {
    set children {}
    foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
        if {[dict exists $::trunk_names [[$iterm getInst] getName]]} {
            lappend children [$iterm getInst]
        }
    }
    return $children
}
proc registers_below {inst} {
    global below
    if {[dict exists $below $inst]} {
        return [dict get $below $inst]
    }
    set children [trunk_children $inst]
    set pins {}
    if {[llength $children]} {
        foreach child $children {
            lappend pins {*}[registers_below $child]
        }
    } else {
        foreach iterm [input_loads [[$inst findITerm Y] getNet]] {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            foreach pin [lindex [leaf_level $gated] 1] {
                if {![get_property [$pin instance] is_macro]} {
                    lappend pins $pin
                }
            }
        }
    }
    dict set below $inst $pins
    return $pins
}
proc post_order {inst} {
    set order {}
    foreach child [trunk_children $inst] {
        lappend order {*}[post_order $child]
    }
    lappend order $inst
    return $order
}
proc ladder_of {inst} {
    return [expr {[string match *_tap_* [$inst getName]] ? $::tap_ladder : $::merge_sizes}]
}
proc edge_ok {inst} {
    return [expr {[worst_slew [sink_pins [[$inst findITerm Y] getNet]]] <= $::tap_slew}]
}

set below [dict create]
set trunk_steps 0
set tap_means_before [lmap tap $taps {mean_arrival [registers_below $tap]}]
foreach root [lmap inst $all_trunk_buffers {expr {[string match *_trunk_root0 [$inst getName]] ? $inst : [continue]}}] {
    foreach node [post_order $root] {
        set children [trunk_children $node]
        if {[llength $children] != 2} {
            continue
        }
        lassign $children first second
        set first_pins [registers_below $first]
        set second_pins [registers_below $second]
        for {set step 0} {$step < 8} {incr step} {
            set gap [expr {[mean_arrival $first_pins] - [mean_arrival $second_pins]}]
            if {abs($gap) <= $trunk_tolerance} {
                break
            }
            lassign [expr {$gap > 0 ? [list $first $second] : [list $second $first]}] late early
            set improved 0
            foreach move [list [list $late 1] [list $early -1]] {
                lassign $move cell direction
                set old [step_cells [list $cell] [ladder_of $cell] $direction]
                if {![llength $old]} {
                    continue
                }
                set now [expr {[mean_arrival $first_pins] - [mean_arrival $second_pins]}]
                if {abs($now) < abs($gap) && [edge_ok $cell]} {
                    set improved 1
                    incr trunk_steps
                    break
                }
                restore_cells [list $cell] $old
            }
            if {!$improved} {
                break
            }
        }
    }
}
set tap_means_after [lmap tap $taps {mean_arrival [registers_below $tap]}]
lappend balance_lines [format "trunk balance: %d size steps, mean register arrival by tap %.1f to %.1f ps before, %.1f to %.1f ps after" \
    $trunk_steps [tcl::mathfunc::min {*}$tap_means_before] [tcl::mathfunc::max {*}$tap_means_before] \
    [tcl::mathfunc::min {*}$tap_means_after] [tcl::mathfunc::max {*}$tap_means_after]]
puts "clock: [lindex $balance_lines end]"

# The whole network is kept as built from here on.
foreach inst $all_trunk_buffers {
    set_dont_touch [get_cells [$inst getName]]
}
foreach net $all_trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}
foreach name [concat $gated_nets $macro_nets] {
    set net [$block findNet $name]
    set_dont_touch [get_cells [[[$net getFirstOutput] getInst] getName]]
    foreach iterm [input_loads $net] {
        if {[is_clock_buffer $iterm]} {
            set_dont_touch [get_cells [[$iterm getInst] getName]]
        }
    }
}

# A size step can widen a fixed trunk cell into its neighbour, so the trunk
# is legalized once more with the rest and then fixed again.
foreach inst $all_trunk_buffers {
    $inst setPlacementStatus PLACED
}
apply_padding
detailed_placement
foreach inst $all_trunk_buffers {
    $inst setPlacementStatus FIRM
}
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

# Gates and leaf buffers keep their places, so later repairs cannot pull a
# gate away from its leaf buffers along its enable path.
foreach name [concat $gated_nets $macro_nets] {
    set net [$block findNet $name]
    [[$net getFirstOutput] getInst] setPlacementStatus FIRM
    foreach iterm [input_loads $net] {
        if {[is_clock_buffer $iterm]} {
            [$iterm getInst] setPlacementStatus FIRM
        }
    }
}

set stream [open $build_dir/clock_trunk.rpt w]
puts $stream "Clock trunks of ite, from each port to its gates"
puts $stream [join $report_lines \n]
puts $stream "[llength $gated_nets] gated nets with leaf trees, [llength $macro_nets] macro clock nets"
puts $stream "$collapsed buffers between gates and leaf buffers taken out, $leaf_added small gated groups given a buffer"
puts $stream "$macro_added macro gates made $macro_gate_cell"
puts $stream [join $balance_lines \n]
close $stream

save_stage 5_3_clock_tree
