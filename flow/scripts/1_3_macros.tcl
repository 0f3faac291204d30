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

# The grid's M5 straps cross the macros and drop vias onto their M4 supply
# pins. A strap within a few tracks of the pin edge puts those vias among
# the signal pins' access wires, so each macro moves east by up to ten
# sites (about one strap pitch) to where its pin edge lies farthest from the
# nearest strap of either net.
set m5_first [expr {$core_lx + [track_offset M5]}]
set m5_half_pitch [expr {$m5_strap_pitch / 2}]

proc pin_edge {inst orientation} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set low 1e9
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach geometry [$mpin getGeometry] {
                set low [expr {min($low, [$geometry xMin] / double($dbu))}]
            }
        }
    }
    if {$low > 0.1} {
        error "[$master getName]: signal pins are not on the west edge"
    }
    return [expr {$orientation in {MY R180} ? $width : 0.0}]
}

proc strap_clearance {edge} {
    global m5_first m5_half_pitch
    set phase [expr {fmod($edge - $m5_first, $m5_half_pitch)}]
    if {$phase < 0} {
        set phase [expr {$phase + $m5_half_pitch}]
    }
    return [expr {min($phase, $m5_half_pitch - $phase)}]
}

proc put {inst x y orientation} {
    global core_lx core_ly site_width row_height
    set x [snap $x $site_width $core_lx]
    set y [snap $y $row_height $core_ly]
    set edge [pin_edge $inst $orientation]
    set best $x
    set best_clearance -1
    foreach shift {0 1 2 3 4 5 6 7 8 9 10} {
        set candidate [expr {$x + $shift * $site_width}]
        set clearance [strap_clearance [expr {$candidate + $edge}]]
        if {$clearance > $best_clearance + 1e-6} {
            set best $candidate
            set best_clearance $clearance
        }
    }
    set x $best
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro: %-44s %-20s (%8.3f, %8.3f) %s, pin edge %.3f um from an M5 strap" \
        [$inst getName] [[$inst getMaster] getName] $x $y $orientation $best_clearance]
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

# The lanes' regions, which global placement alone uses, stand over these
# files (3_1_global_place.tcl).

save_stage 1_3_macros
