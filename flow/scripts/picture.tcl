# Picture of the placed layout from its DEF: outline, rows and macros, no metal

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_def $build_dir/3_2_detail_place.def
save_image -resolution 0.4 -display_option {Layers/* false} $build_dir/3_2_detail_place.png
