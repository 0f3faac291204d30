# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_power

# Every signal port meets a buffer of its own before any logic, so the
# neighbours see one known pin load and drive.
buffer_ports -inputs -outputs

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
