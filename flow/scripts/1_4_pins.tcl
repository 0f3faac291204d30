# Pins by interface and edge

source [file join [file dirname [info script]] common.tcl]

load_stage 1_3_macros

set block [ord::get_db_block]
set box [outline]
dict with box {}

# Track grids of the pin layers, for placing single pins on a track.
proc track_of {layer_name axis value} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    }
    set position [expr {round($value * $dbu)}]
    return [expr {($origin + round(double($position - $origin) / $step) * $step) / double($dbu)}]
}

proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend found [$bterm getName]
        }
    }
    return $found
}

# clock at mid-height on the west edge
place_pin -pin_name $clock_pin -layer $horizontal_pin_layer \
    -location [list 0 [track_of $horizontal_pin_layer y [expr {$height / 2}]]] -force_to_die_boundary

# Cipher pins in the written order: east along the notch's south edge from
# its inner corner, then north along its west edge.
set half [expr {$notch_pin_length / 2 + $notch_pin_setback}]
set x [expr {$notch_x + $pin_corner_avoidance}]
set y [expr {$notch_y + $pin_corner_avoidance}]
set cph_ports [ports cph_*]
foreach name $notch_pin_order {
    if {[set at [lsearch -exact $cph_ports $name]] < 0} {
        error "notch pin $name is not a port"
    }
    set cph_ports [lreplace $cph_ports $at $at]
    if {$x <= $width - $pin_corner_avoidance} {
        place_pin -pin_name $name -layer $vertical_pin_layer \
            -location [list [track_of $vertical_pin_layer x $x] [expr {$notch_y - $half}]] \
            -pin_size [list 0.024 $notch_pin_length]
        set x [expr {$x + $notch_pin_pitch}]
    } elseif {$y <= $height - $pin_corner_avoidance} {
        place_pin -pin_name $name -layer $horizontal_pin_layer \
            -location [list [expr {$notch_x - $half}] [track_of $horizontal_pin_layer y $y]] \
            -pin_size [list $notch_pin_length 0.024]
        set y [expr {$y + $notch_pin_pitch}]
    } else {
        error "notch edges are full at pin $name"
    }
}
if {[llength $cph_ports]} {
    error "cipher ports missing from the notch order: $cph_ports"
}

# the rest by edge, for least wire length within each stretch
set data_west [format %.3f $data_row_west]
set south_split [format %.3f $south_west_split]
set_io_pin_constraint -region left:* -pin_names [concat [ports fe_*] [ports rst_n]]
set_io_pin_constraint -region bottom:0-$south_split -pin_names [concat [ports ch_mreq_*] [ports ch_wb_*]]
set_io_pin_constraint -region bottom:[format %.3f $ch_in_west]-[format %.3f $width] -pin_names [ports ch_in_*]
set_io_pin_constraint -region top:0-$data_west -pin_names [concat [ports rp_*] [ports reg_clk] [ports reg_rst_n]]
set_io_pin_constraint -region right:0-[format %.3f $notch_y] -pin_names [ports scan_*]

place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer \
    -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks

save_stage 1_4_pins
