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

apply_padding
global_placement -timing_driven -virtual_cts -density $place_density -random_seed $place_seed \
    -pad_left $padding_sites -pad_right $padding_sites

# Scan chains are stitched by location here, once cells have their places.
if {$scan_stitch_script ne ""} {
    source $scan_stitch_script
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 3_1_global_place
write_verilog $build_dir/3_1_global_place.v
