# Scan chains stitched by location, then legalized again

source [file join [file dirname [info script]] common.tcl]

load_stage 3_2_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set scan_chain_clocks {clk reg_clk}
set flops [dict create clk {} reg_clk {}]
set foreign {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni $scan_chain_clocks} {
        lappend foreign "[$inst getName] ($port)"
        continue
    }
    dict lappend flops $port $inst
}
if {[llength $foreign]} {
    error "scan flops on no known clock: [join [lrange $foreign 0 9] {, }]"
}

# A synchronizer's two stages stay adjacent, first stage ahead, so the
# first stage never ends a chain and drives nothing but its second stage.
set stage_pattern {^(.*_sync)\.stage([12])\$}
set first_stages [dict create]
set second_stages [dict create]
foreach port $scan_chain_clocks {
    foreach inst [dict get $flops $port] {
        if {[regexp $stage_pattern [$inst getName] -> sync stage]} {
            dict set [expr {$stage == 1 ? "first_stages" : "second_stages"}] $sync $inst
        }
    }
}
foreach sync [dict keys $first_stages] {
    if {![dict exists $second_stages $sync]} {
        error "synchronizer $sync has no second stage"
    }
}
if {[dict size $first_stages] != [dict size $second_stages]} {
    error "synchronizers with a second stage alone: [dict keys $second_stages]"
}
puts "scan: [dict size $first_stages] synchronizers kept in order: [dict keys $first_stages]"

# Serpentine over horizontal bands, west to east in even bands and back in
# odd ones. Each unit is one flop or one synchronizer pair, placed by its
# first flop.
set band_rows 10
set band_height [expr {$band_rows * 270}]
proc serpentine {units} {
    global band_height
    set keyed {}
    foreach unit $units {
        lassign [center [lindex $unit 0]] x y
        set band [expr {$y / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc units_of {insts} {
    global first_stages second_stages stage_pattern
    set units {}
    foreach inst $insts {
        if {[regexp $stage_pattern [$inst getName] -> sync stage]} {
            if {$stage == 1} {
                lappend units [list $inst [dict get $second_stages $sync]]
            }
            continue
        }
        lappend units [list $inst]
    }
    return $units
}

# Chains 0 to 14 share the clk flops in equal parts, cut only between
# units, so lengths differ by two at most. Chain 15 takes every reg_clk flop.
set core_chains [expr {$scan_chain_count - 1}]
set core_units [serpentine [units_of [dict get $flops clk]]]
set core_total [llength [dict get $flops clk]]
set chains {}
set chain {}
set placed 0
foreach unit $core_units {
    lappend chain {*}$unit
    incr placed [llength $unit]
    if {$placed >= round(double([llength $chains] + 1) * $core_total / $core_chains) && [llength $chains] < $core_chains - 1} {
        lappend chains $chain
        set chain {}
    }
}
lappend chains $chain
set chain {}
foreach unit [serpentine [units_of [dict get $flops reg_clk]]] {
    lappend chain {*}$unit
}
lappend chains $chain
if {[llength $chains] != $scan_chain_count} {
    error "built [llength $chains] chains, expected $scan_chain_count"
}

# Port nets: scan_in feeds the first SI, and the last QN takes the place of
# the constant that drives scan_out until now.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc is_tie {inst} {
    return [string match TIE* [[$inst getMaster] getName]]
}

set stale_ties {}
set report_lines {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [lindex $chain end]
    if {[regexp $stage_pattern [$last getName] -> sync stage] && $stage == 1} {
        error "chain $index ends on the first stage of $sync"
    }

    set link [port_net "scan_in\[$index\]"]
    foreach iterm [$link getITerms] {
        if {[$iterm isInputSignal]} {
            error "scan_in\[$index\] already drives [[$iterm getInst] getName]"
        }
    }
    set length 0.0
    set previous ""
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $link
        set link [[$inst findITerm QN] getNet]
        if {$previous ne ""} {
            lassign [center $previous] px py
            lassign [center $inst] x y
            set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
        }
        set previous $inst
    }

    # scan_out: through its port buffer if synthesis left one
    set out_net [port_net "scan_out\[$index\]"]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [is_tie [$driver getInst]]} {
        lappend stale_ties [$driver getInst]
        set bterm [$block findBTerm "scan_out\[$index\]"]
        $bterm disconnect
        $bterm connect $link
    } elseif {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set buffer_input [[$driver getInst] findITerm A]
        set old [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $link
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [is_tie [$iterm getInst]]} {
                lappend stale_ties [$iterm getInst]
            }
        }
    } else {
        error "scan_out\[$index\] has a driver of unknown kind"
    }

    set clock [expr {$index < $core_chains ? "clk" : "reg_clk"}]
    lappend report_lines [format "%-5d %-8s %6d %10d %-9s %9.1f  %s  %s" $index $clock [llength $chain] [llength $chain] \
        [expr {[llength $chain] % 2 ? "inverted" : "true"}] $length [[lindex $chain 0] getName] [$previous getName]]
}

# Ties that no longer drive anything go, with their nets.
set removed 0
foreach tie [lsort -unique $stale_ties] {
    set output [lindex [$tie getITerms] 0]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan: $removed tie cells removed from the scan outputs"

# Scan enable: the tree of buffers and inverters that repair_design built
# from the port, measured by depth, cells and the largest fanout. Every SE
# pin must sit behind an even number of inverters.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set frontier [list [list $scan_enable_net 0 0]]
set tree_cells 0
set tree_depth 0
set tree_fanout 0
set enable_pins 0
while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth inversions
    set frontier [lrange $frontier 1 end]
    set tree_depth [expr {max($tree_depth, $depth)}]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$name eq "SE"} {
            if {$inversions % 2} {
                error "scan enable reaches [$inst getName]/SE inverted"
            }
            incr enable_pins
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            incr tree_cells
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend frontier [list [$output getNet] [expr {$depth + 1}] \
                        [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
                }
            }
        } else {
            error "scan enable reaches [$inst getName]/$name ($master)"
        }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
}
set scan_flop_count [expr {[llength [dict get $flops clk]] + [llength [dict get $flops reg_clk]]}]
puts "scan: scan_en tree of $tree_cells cells, $tree_depth levels, fanout at most $tree_fanout, $enable_pins SE pins"

# long port nets and new loads, then legal places again
estimate_parasitics -placement
repair_design
apply_padding
detailed_placement
improve_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

set report [open $build_dir/scan_chains.rpt w]
puts $report "Scan chains of ite, stitched by location over bands of $band_rows rows"
puts $report "Each SDFH flop shifts its scan input out inverted on QN, so a chain inverts once a flop."
puts $report [format "flops %d (clk %d, reg_clk %d), synchronizers %d" $scan_flop_count \
    [llength [dict get $flops clk]] [llength [dict get $flops reg_clk]] [dict size $first_stages]]
puts $report "scan_en tree: $tree_cells buffers and inverters, $tree_depth levels, largest fanout $tree_fanout, $enable_pins SE pins"
puts $report ""
puts $report [format "%-5s %-8s %6s %10s %-9s %9s  %s  %s" chain clock length inversions output wire_um first last]
foreach line $report_lines {
    puts $report $line
}
close $report
puts [exec cat $build_dir/scan_chains.rpt]

# full order, one flop a line, for tracing a broken chain
set stream [open $build_dir/scan_chains.order w]
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set position 0
    foreach inst [lindex $chains $index] {
        puts $stream "$index $position [$inst getName]"
        incr position
    }
}
close $stream

save_stage 4_1_scan_stitch
write_verilog $build_dir/4_1_scan_stitch.v
