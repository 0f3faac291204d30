# Takes one standard cell's VDD pin off its net; the layout stage check must
# fail on the saved result.
source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_libraries
read_db $::env(FLOW_CASE_FROM)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [set pin [$inst findITerm VDD]] ne "NULL"} {
        $pin disconnect
        break
    }
}
write_db $::env(FLOW_CHECK_DB)
