# Filler in the sites that the ECO left empty, then the final database,
# DEF, netlists, constraints and abstract of the ECO

source [file join [file dirname [info script]] .. flow scripts 5_corners.tcl]

load_corners 9_1_reset_eco 1

# The fillers of release 1.3 stay where they are. The new ones take a
# prefix of their own, so that no name of the start database is reused.
set filler_masters {}
foreach flavour $cell_flavours {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILLER_ECO1_ $filler_masters
global_connect
check_placement -verbose -report_file_name $build_dir/9_2_placement_faults.rpt

save_stage 8_2_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/8_2_final.v
write_verilog -include_pwr_gnd $build_dir/8_2_final_pg.v
write_sdc $build_dir/8_2_final.sdc
write_abstract_lef -bloat_occupied_layers $build_dir/8_2_final.lef
