# Final database, DEF, netlists, abstract and constraints of the filled block

source [file join [file dirname [info script]] 5_corners.tcl]

load_corners 8_1_fill 1

# The database and DEF go out before any extraction, which drops the
# router's patches.
save_stage 8_2_final
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/8_2_final.v
write_verilog -include_pwr_gnd $build_dir/8_2_final_pg.v

# constraints as the flow read them, with the port budgets resolved
write_sdc $build_dir/8_2_final.sdc

write_abstract_lef -bloat_occupied_layers $build_dir/8_2_final.lef
