# Macros from the data flow

source [file join [file dirname [info script]] common.tcl]

load_stage 1_2_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [outline]
dict with box {}
set row_height 0.27
set site_width 0.054

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc put {inst x y orientation} {
    global core_lx core_ly site_width row_height
    set x [snap $x $site_width $core_lx]
    set y [snap $y $row_height $core_ly]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro: %-44s %-20s (%8.3f, %8.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc expect {kind list count} {
    if {[llength $list] != $count} {
        error "$kind: found [llength $list] macros, expected $count"
    }
}

# Data row against the north edge, two mirrored pairs whose pin edges face a
# shared channel. The spare width goes two parts to each channel, one between
# the pairs.
set data [macro_instances $data_macro]
expect data $data 4
lassign [size_of [lindex $data 0]] data_width data_height
set row_east [expr {$notch_x - $core_lx - $macro_halo}]
set spare [expr {$row_east - $data_row_west - 4 * $data_width}]
if {$spare < 0} {
    error "data row does not fit between $data_row_west and $row_east"
}
set channel [expr {0.4 * $spare}]
set between [expr {0.2 * $spare}]
set y [expr {$core_uy - $data_height}]
set x $data_row_west
foreach inst $data orientation $data_row_orientations gap [list $channel $between $channel 0] {
    put $inst $x $y $orientation
    set x [expr {$x + $data_width + $gap}]
}
puts [format "macro: data row channels %.2f um, between pairs %.2f um" $channel $between]

# West strip under the register port pins: root on top, then the tags, all
# with their pins facing east toward the dispatch logic.
set root [macro_instances $root_macro]
set tags [macro_instances $tag_macro]
expect root $root 1
expect tags $tags 4
set y $core_uy
foreach inst [concat $root $tags] {
    lassign [size_of $inst] width height
    set y [expr {$y - $height}]
    put $inst $west_strip_x $y MY
    set y [expr {$y - $west_strip_gap}]
}

# One PLQ register file at the west end of each lane's box along the south
# half, pins facing east into its lane.
set plqs [macro_instances $plq_macro]
if {[llength $plqs] < 3} {
    error "plq: found [llength $plqs] macros, expected one a lane"
}
set lane_count [llength $plqs]
set lane_width [expr {($core_ux - $plq_row_west) / $lane_count}]
set lane 0
foreach inst $plqs {
    put $inst [expr {$plq_row_west + $lane * $lane_width + $macro_halo}] $plq_row_south MY
    incr lane
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] was not placed"
    }
}

# No placement guides: the placer holds the cells of any region inside its
# boxes, which would make fences of them. The lanes and the finish unit are
# drawn to their places by their macros and pins.

save_stage 1_3_macros
