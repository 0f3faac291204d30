# Parasitics and timing model of the final block at one corner

source [file join [file dirname [info script]] 5_corners.tcl]

# One corner a session. With both loaded, the fast model takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(FLOW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

load_corners 8_2_final 1 $corner

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/ite_$corner.spef
read_spef $views_dir/ite_$corner.spef

write_timing_model -library_name ite_$corner -cell_name ite $views_dir/ite_$corner.lib
