# Outline of ite from the synthesized netlist

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design ite
read_constraints

# areas: cells from Liberty, macros from LEF
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
set lib_area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr macro_count
        continue
    }
    if {![dict exists $lib_area $name]} {
        set lib_cell [lindex [get_lib_cells */$name] 0]
        if {$lib_cell eq ""} {
            error "cell $name has no Liberty view"
        }
        dict set lib_area $name [get_property $lib_cell area]
    }
    set cell_area [expr {$cell_area + [dict get $lib_area $name]}]
    incr cell_count
}

set tech [ord::get_db_tech]
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} {
        break
    }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]

# Core of the L for a bounding box of height H: the full-width lower part up
# to the notch, and the west part above it.
proc core_of {height} {
    global width_over_height notch_x_fraction notch_y_fraction margin_x margin_y
    set width [expr {$width_over_height * $height}]
    set notch_x [expr {$notch_x_fraction * $width}]
    set notch_y [expr {$notch_y_fraction * $height}]
    return [expr {($width - 2 * $margin_x) * ($notch_y - 2 * $margin_y) \
        + ($notch_x - 2 * $margin_x) * ($height - $notch_y)}]
}

# Taps: one every tap_distance along each row, and one at each row end.
proc taps_of {height} {
    global width_over_height margin_x margin_y row_height tap_distance tap_area
    set rows [expr {($height - 2 * $margin_y) / $row_height}]
    set row_length [expr {$width_over_height * $height - 2 * $margin_x}]
    return [expr {$rows * ($row_length / $tap_distance + 2) * $tap_area}]
}

set low 10.0
set high 2000.0
for {set step 0} {$step < 60} {incr step} {
    set height [expr {($low + $high) / 2}]
    set needed [expr {($cell_area + $macro_area + [taps_of $height]) / $target_utilization}]
    if {[core_of $height] < $needed} {
        set low $height
    } else {
        set high $height
    }
}

# Snap the core and the notch to whole sites and rows.
set rows [expr {int(ceil(($high - 2 * $margin_y) / $row_height))}]
set height [expr {$rows * $row_height + 2 * $margin_y}]
set sites [expr {int(round(($width_over_height * $height - 2 * $margin_x) / $site_width))}]
set width [expr {$sites * $site_width + 2 * $margin_x}]
set notch_sites [expr {int(round(($notch_x_fraction * $width - 2 * $margin_x) / $site_width))}]
set notch_x [expr {$notch_sites * $site_width + 2 * $margin_x}]
set notch_rows [expr {int(round(($notch_y_fraction * $height - 2 * $margin_y) / $row_height))}]
set notch_y [expr {$notch_rows * $row_height + 2 * $margin_y}]

# From RTL freeze on, the outline is the frozen one, and a netlist whose own
# outline would differ is only reported.
if {[llength $frozen_outline]} {
    set derived [format "%.3f %.3f %.3f %.3f" $width $height $notch_x $notch_y]
    lassign $frozen_outline width height notch_x notch_y
    if {$derived ne [format "%.3f %.3f %.3f %.3f" $width $height $notch_x $notch_y]} {
        puts "outline: this netlist would give W, H and the notch corner $derived; the frozen outline is kept"
    }
}

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_right [expr {$width - $margin_x}]
set core_top [expr {$height - $margin_y}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core [list $margin_x $margin_y $core_right $margin_y $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $margin_x $core_top]

# The die itself is the L: rows, pins and grid follow the polygon.
initialize_floorplan -die_area $die -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create [ord::get_db_block] notch_x $notch_x
odb::dbDoubleProperty_create [ord::get_db_block] notch_y $notch_y

set core_area [expr {($core_right - $margin_x) * ($core_notch_y - $margin_y) \
    + ($core_notch_x - $margin_x) * ($core_top - $core_notch_y)}]
set taps [taps_of $height]
set utilization [expr {($cell_area + $macro_area + $taps) / $core_area}]
puts [format "outline: %d cells %.1f um2, %d macros %.1f um2, taps about %.1f um2" \
    $cell_count $cell_area $macro_count $macro_area $taps]
puts [format "outline: target %.1f %% gives H %.2f um before snapping" [expr {100 * $target_utilization}] $high]
puts [format "outline: W %.3f um, H %.3f um (W/H %.4f), notch corner (%.3f, %.3f)" \
    $width $height [expr {$width / $height}] $notch_x $notch_y]
puts [format "outline: core of the L %.1f um2, utilization %.2f %%" $core_area [expr {100 * $utilization}]]

set report [open $build_dir/outline.txt w]
puts $report [format "cells %d\ncell_area_um2 %.3f\nmacros %d\nmacro_area_um2 %.3f\ntap_area_um2 %.3f" \
    $cell_count $cell_area $macro_count $macro_area $taps]
puts $report [format "width_um %.3f\nheight_um %.3f\nnotch_x_um %.3f\nnotch_y_um %.3f" \
    $width $height $notch_x $notch_y]
puts $report [format "core_area_um2 %.3f\nutilization_pct %.2f" $core_area [expr {100 * $utilization}]]
close $report

save_stage 1_1_floorplan
