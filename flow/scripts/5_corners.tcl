# Slow and fast corners for the stages from the clock tree on

source [file join [file dirname [info script]] common.tcl]

set timing_corners {slow SS fast FF}

# The typical corner is loaded only by the checks that name it.
set check_corners {typical TT}

proc read_corner_libraries {{corners {}}} {
    global platform_dir tech_lef cell_flavours lib_flavours macro_masters timing_corners check_corners
    if {![llength $corners]} {
        set corners [dict keys $timing_corners]
    }
    read_lef $tech_lef
    foreach flavour $cell_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }

    # The macros have a typical view only, which serves both corners.
    define_corners {*}$corners
    set lib_dir $platform_dir/lib/NLDM
    foreach corner $corners {
        set process [dict get [dict merge $timing_corners $check_corners] $corner]
        foreach flavour $lib_flavours {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*] {
                    read_liberty -corner $corner $lib
                }
            }
        }
        foreach master $macro_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# After the tree the SDC is read again with the tree marked as built, so the
# port budgets count from the mean arrival at the registers.
proc load_corners {name {tree_built 0} {corners {}}} {
    global build_dir
    read_corner_libraries $corners
    read_db [expr {[file exists $name] ? $name : "$build_dir/$name.odb"}]
    set ::clock_tree_built $tree_built
    read_constraints
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
}

# Worst setup and hold slack and their TNS at each corner, in ps, into a report
proc report_corners {stream} {
    global timing_corners
    foreach corner [dict keys $timing_corners] {
        set scene [sta::find_scene $corner]
        set figures {}
        foreach side {max min} {
            lappend figures [expr {1e12 * [sta::worst_slack_scene $scene $side]}] \
                [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
        }
        puts $stream [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner {*}$figures]
    }
}

# Clock nets by role: from a clock port through buffers and inverters up to
# the gates' CLK pins is the trunk, on M6 and M7 with the trunk rule; behind
# a gate are the leaf trees, on M2 to M7. For each gate the trunk's cell
# count, its wire (driver to load, Manhattan, summed along the path) and its
# clock are kept in ::trunk_paths.
set leaf_layers M2-M7
proc clock_net_layers {} {
    global clock_trunk_layers clock_trunk_rule leaf_layers
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ::trunk_paths [dict create]
    set trunk {}
    set leaves {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set frontier [list [list [[$block findBTerm [get_full_name $source]] getNet] 0 0.0 trunk]]
            while {[llength $frontier]} {
                lassign [lindex $frontier 0] net buffers length role
                set frontier [lrange $frontier 1 end]
                lappend [expr {$role eq "trunk" ? "trunk" : "leaves"}] $net
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    lassign [$driver getAvgXY] found from_x from_y
                } else {
                    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
                    set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    lassign [$iterm getAvgXY] found to_x to_y
                    set reach [expr {$length + (abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
                    if {[$master findMTerm GCLK] ne "NULL"} {
                        if {$role eq "trunk"} {
                            dict set ::trunk_paths [$inst getName] [list $buffers $reach [get_name $clock]]
                        }
                        lappend frontier [list [[$inst findITerm GCLK] getNet] 0 0.0 leaf]
                    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend frontier [list [$output getNet] [expr {$buffers + 1}] $reach $role]
                            }
                        }
                    }
                }
            }
        }
    }
    set_routing_layers -signal $::signal_layers -clock $clock_trunk_layers
    foreach net $trunk {
        $net setSigType CLOCK
        assign_ndr -ndr $clock_trunk_rule -net [$net getName]
    }
    set_net_routing -layers $clock_trunk_layers [lmap net $trunk {get_nets [$net getName]}]
    set_net_routing -layers $leaf_layers [lmap net $leaves {get_nets [$net getName]}]

    puts "clock: [llength $trunk] trunk nets on $clock_trunk_layers, [llength $leaves] leaf nets on $leaf_layers"
}
