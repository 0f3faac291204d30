# Shared by every layout stage

source [file join [file dirname [info script]] .. settings.tcl]
set build_dir $::env(FLOW_BUILD)
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

proc read_libraries {} {
    global platform_dir tech_lef cell_flavours lib_flavours macro_masters
    read_lef $tech_lef
    foreach flavour $cell_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }

    # slow corner only: placement is judged at SS
    set lib_dir $platform_dir/lib/NLDM
    foreach flavour $lib_flavours {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*] {
                read_liberty $lib
            }
        }
    }
    foreach master $macro_masters {
        read_liberty $lib_dir/$master.lib
    }
}

proc read_constraints {} {
    global platform_dir dont_use_cells
    read_sdc $::env(FLOW_SDC)
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc load_stage {name} {
    global build_dir
    read_libraries
    read_db $build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

# Outline in microns: bounding box and core from the die, the notch corner
# from the properties that the floorplan leaves on the block.
proc outline {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set box [dict create width [expr {[$die xMax] / double($dbu)}] height [expr {[$die yMax] / double($dbu)}] \
        core_lx [expr {[$core xMin] / double($dbu)}] core_ly [expr {[$core yMin] / double($dbu)}] \
        core_ux [expr {[$core xMax] / double($dbu)}] core_uy [expr {[$core yMax] / double($dbu)}]]
    foreach name {notch_x notch_y} {
        dict set box $name [[odb::dbDoubleProperty_find $block $name] getValue]
    }
    return $box
}

# Generate index of a hierarchical name: its last bracketed number.
proc generate_index {name} {
    set index 0
    foreach {match number} [regexp -all -inline {\[(\d+)\\?\]} $name] {
        set index $number
    }
    return $index
}

# Macros of one kind, by master and instance pattern, in generate-index order.
proc macro_instances {spec} {
    lassign $spec master pattern
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found [list [generate_index [$inst getName]] [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

# Every master with five or more signal pins gets one free site on each side.
# Clock gates get gate_padding_sites: where two gates of one trunk net
# abutted, the router joined their CLK pins on M4 and M5 and landed one of
# them just outside the trunk rule's window.
proc apply_padding {} {
    global padding_signal_pins padding_sites gate_padding_sites
    set masters {}
    set gates {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} {
                continue
            }
            if {[$master findMTerm GCLK] ne "NULL"} {
                lappend gates [$master getName]
                continue
            }
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr signals
                }
            }
            if {$signals >= $padding_signal_pins} {
                lappend masters [$master getName]
            }
        }
    }
    set_placement_padding -masters $masters -left $padding_sites -right $padding_sites
    set_placement_padding -masters $gates -left $gate_padding_sites -right $gate_padding_sites
    return [llength $masters]
}

proc microns_to_dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Offset from the core edge to the centre line of the track of index 1 mod 4,
# two tracks clear of the reserved ones on either side. The grid's offsets
# count to a strap's centre line.
proc track_offset {layer_name} {
    global core_lx core_ly reserved_track_period
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set edge [expr {round($core_ly * $dbu)}]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set edge [expr {round($core_lx * $dbu)}]
    }
    set first [expr {int(ceil(double($edge - $origin) / $step))}]
    set center [expr {$origin + ($first + 1) * $step}]
    return [expr {($center - $edge) / double($dbu)}]
}
