# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_power

# Every signal port meets a buffer of its own before any logic, so the
# neighbours see one known pin load and drive. Repair later folded 24 of
# these buffers into logic, so the new ones are kept as they are, apart
# from those at the scan pins, which the chains and the enable tree replace.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set scan 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                incr scan [string match scan_* [$bterm getName]]
            }
        }
    }
    if {!$scan} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "place: $kept port buffers kept as they are"

# Each lane (PLQ file, fill buffer, slot logic and hash unit) gets a region
# of its own in a row along the south half, west to east by lane index, over
# its PLQ file, which 1_3_macros.tcl placed at the region's south-west
# corner. A region is a column of the lane's width from the macro's halo up,
# as tall as the lane's cells need at lane_density, counted with their
# padding, plus the macro and its halo. The fill unit keeps the band below
# the regions, along the ch_in pins.
proc padded_area {insts} {
    global padding_signal_pins padding_sites
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site [expr {0.054 * $dbu}]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set width [$master getWidth]
        set signals 0
        foreach mterm [$master getMTerms] {
            incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
        }
        if {$signals >= $padding_signal_pins} {
            set width [expr {$width + 2 * $padding_sites * $site}]
        }
        set area [expr {$area + $width * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

proc make_region {name insts lx ly ux uy} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [microns_to_dbu $lx] [microns_to_dbu $ly] [microns_to_dbu $ux] [microns_to_dbu $uy]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}

set box [outline]
dict with box {}
set block [ord::get_db_block]

set members [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[regexp $lane_pattern [$inst getName] -> lane]} {
        dict lappend members $lane $inst
    }
}
set plqs [macro_instances $plq_macro]
set lanes [lsort -integer [dict keys $members]]
if {[llength $lanes] != [llength $plqs]} {
    error "lanes: [llength $lanes] found by name, [llength $plqs] PLQ files"
}

set regions {}
set south [expr {$plq_row_south - $macro_halo}]
set lane_width [expr {($core_ux - $plq_row_west) / [llength $lanes]}]
foreach lane $lanes plq $plqs {
    set insts [dict get $members $lane]
    set master [$plq getMaster]
    set dbu [$block getDbUnitsPerMicron]
    set macro [expr {([$master getWidth] / double($dbu) + 2 * $macro_halo) * ([$master getHeight] / double($dbu) + 2 * $macro_halo)}]
    set cells [padded_area $insts]
    set height [expr {($cells / $lane_density + $macro) / $lane_width}]
    set lx [expr {$plq_row_west + $lane * $lane_width}]
    set ux [expr {$lx + $lane_width}]
    set uy [expr {$south + $height}]
    lappend regions [make_region lane_$lane $insts $lx $south $ux $uy]
    puts [format "place: lane %d, %d cells of %.0f um2 with padding, region (%.1f, %.1f) (%.1f, %.1f)" \
        $lane [llength $insts] $cells $lx $south $ux $uy]
}

apply_padding
global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed \
    -pad_left $padding_sites -pad_right $padding_sites

# The regions steer this placement only. Kept, they would be fences for
# every later legalization and keep the repair, clock and hold buffers of
# other units out of the lanes, so they go before the database is saved.
foreach region $regions {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Scan chains are stitched by location here, once cells have their places.
if {$scan_stitch_script ne ""} {
    source $scan_stitch_script
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_global_place
write_verilog $build_dir/3_1_global_place.v
