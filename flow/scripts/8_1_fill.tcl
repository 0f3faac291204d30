# Filler in every empty site of the routed block, after the ECO

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/7_3_setup_eco.odb

# Plain fillers only, in both flavours, since the filler beside a cell must
# match its implant. A decap cell placed after routing carries M1 shapes
# that can break spacing to the wires already there.
set filler_masters {}
foreach flavour $cell_flavours {
    lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $filler_masters

global_connect
check_placement -verbose -report_file_name $build_dir/8_1_placement_faults.rpt

write_db $build_dir/8_1_fill.odb
