# Manufacturability rules: reserved M6/M7 tracks, clock trunk layers, padding

source [file join [file dirname [info script]] common.tcl]

load_stage 1_4_pins

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set box [outline]
dict with box {}

# Reserved tracks: every track whose index from the core origin is 3 mod 4,
# held by a routing blockage of the track's own width over the whole L.
# Spacing to neighbours is then the rule's, so the tracks beside stay usable.
set die_x [microns_to_dbu $width]
set die_y [microns_to_dbu $height]
set notch_x_dbu [microns_to_dbu $notch_x]
set notch_y_dbu [microns_to_dbu $notch_y]
foreach layer_name $reserved_track_layers {
    set layer [$tech findLayer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
        set core_origin [microns_to_dbu $core_ly]
    } else {
        lassign [$grid getGridPatternX 0] origin count step
        set core_origin [microns_to_dbu $core_lx]
    }
    set first [expr {int(ceil(double($core_origin - $origin) / $step))}]
    set held 0
    for {set track 0} {$track < $count} {incr track} {
        if {(($track - $first) % $reserved_track_period + $reserved_track_period) % $reserved_track_period != $reserved_track_index} {
            continue
        }
        set center [expr {$origin + $track * $step}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set end [expr {$center > $notch_y_dbu - $half ? $notch_x_dbu : $die_x}]
            odb::dbObstruction_create $block $layer 0 [expr {$center - $half}] $end [expr {$center + $half}]
        } else {
            set end [expr {$center > $notch_x_dbu - $half ? $notch_y_dbu : $die_y}]
            odb::dbObstruction_create $block $layer [expr {$center - $half}] 0 [expr {$center + $half}] $end
        }
        incr held
    }
    puts "rules: $held of $count $layer_name tracks held empty"
}

# Clock trunk: the nets from each clock port through buffers and inverters
# to the clock gates carry a rule of their own and route on M6 and M7 only.
# The trunk builder later keeps to these layers.
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set trunk_layers [string map {- :} $clock_trunk_layers]
create_ndr -name $clock_trunk_rule -width [list $trunk_layers *1] -spacing [list $trunk_layers *1]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set frontier [list [[$block findBTerm [get_full_name $source]] getNet]]
        set trunk {}
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            lappend trunk $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
                if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal]} {
                            lappend frontier [$output getNet]
                        }
                    }
                }
            }
        }
        foreach net $trunk {
            $net setSigType CLOCK
            assign_ndr -ndr $clock_trunk_rule -net [$net getName]
        }
        puts "rules: clock [get_name $clock] trunk of [llength $trunk] nets on $clock_trunk_layers"
    }
}

# padding: applied again before every legalization, since it is not saved
puts "rules: [apply_padding] masters padded by $padding_sites site"

save_stage 2_1_rules
