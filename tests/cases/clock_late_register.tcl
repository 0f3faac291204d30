# Hangs one register of clk behind six more buffers on its clock pin, about
# 100 ps late at the slow corner; the clock check must fail on the result.
source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_libraries
read_db $::env(FLOW_CASE_FROM)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        set register $inst
        break
    }
}
set pin "[$register getName]/CLK"
for {set step 0} {$step < 6} {incr step} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name late_clock_$step -net_name late_clock_$step
}
puts "case: [$register getName] behind 6 buffers"
write_db $::env(FLOW_CHECK_DB)
