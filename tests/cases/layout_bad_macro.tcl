# Turns the first data macro by 90 degrees, an orientation the floorplan
# forbids; the layout stage check must fail on the saved result.
source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_libraries
read_db $::env(FLOW_CASE_FROM)
set macro [lindex [macro_instances $data_macro] 0]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setPlacementStatus FIRM
write_db $::env(FLOW_CHECK_DB)
