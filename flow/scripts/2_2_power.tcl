# Taps and power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_1_rules

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set box [outline]
dict with box {}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

proc strap {layer width spacing pitch offset args} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
        -offset $offset {*}$args
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 to M7 carry minimum-width straps on tracks, closely spaced: the kit
# makes M5 to M6 vias only between minimum-width wires, and on M6 and M7 only
# that width fits between the reserved tracks with its spacing. VDD and VSS
# sit half a pitch apart, both on tracks of index 1 mod 4.
foreach layer {M5 M6 M7} pitch [list $m5_strap_pitch $m6_strap_pitch $m7_strap_pitch] {
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    strap $layer $width [expr {$pitch / 2 - $width}] $pitch [track_offset $layer]
}

# M8 and M9 mesh, VDD and VSS evenly interleaved over the whole L. The grid
# builder keeps only the first strap pattern of a layer in a grid and drops
# any further one without a message, so the mesh is a single pattern, tight
# enough for the west strip and the data macro row. Signals stay below M8, so
# the wide straps take no routing.
foreach layer {M8 M9} {
    strap $layer $mesh_width [expr {$mesh_pitch / 2 - $mesh_width}] $mesh_pitch $mesh_offset
}
puts [format "power: M8 and M9 straps %.1f um wide, each net every %.1f um" $mesh_width $mesh_pitch]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# macros join the M5 straps at their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $build_dir/failed_vias.rpt

# The grid builder makes no M5 to M6 via between minimum-width straps, so the
# kit's single-cut via goes in by hand at every crossing of one net's straps.
set via56 [$tech findVia VIA56]
foreach name [list $power_net $ground_net] {
    set net [$block findNet $name]
    set m5 {}
    set m6 {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "M5"} {
                lappend m5 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } elseif {$layer eq "M6"} {
                lappend m6 [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set m5 [lsort -integer -index 0 $m5]
    set added 0
    foreach wire $m6 {
        lassign $wire wire_lx wire_ly wire_ux wire_uy
        set y [expr {($wire_ly + $wire_uy) / 2}]
        set low 0
        set high [llength $m5]
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $m5 $middle 2] < $wire_lx} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        for {set index $low} {$index < [llength $m5]} {incr index} {
            lassign [lindex $m5 $index] strap_lx strap_ly strap_ux strap_uy
            if {$strap_lx > $wire_ux} {
                break
            }
            if {$strap_ly <= $wire_ly && $strap_uy >= $wire_uy && $strap_lx >= $wire_lx && $strap_ux <= $wire_ux} {
                odb::dbSBox_create $swire $via56 [expr {($strap_lx + $strap_ux) / 2}] $y STRIPE
                incr added
            }
        }
    }
    puts "power: $added M5 to M6 vias on $name"
}

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net -floorplanning -error_file $build_dir/grid_$net.rpt
}

save_stage 2_2_power
