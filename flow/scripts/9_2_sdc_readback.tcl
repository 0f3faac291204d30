# A written mode SDC read back in a clean timing session: the hand-off
# netlist, the corner's Liberty and SPEF, and nothing of the flow's own

source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $::env(FLOW_THREADS)

set corner $::env(FLOW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
set sdc $::env(HANDOFF_SDC)
set mode [string map {ite_ {}} [file rootname [file tail $sdc]]]

read_lef $tech_lef
foreach flavour $cell_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach flavour $lib_flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*] {
            read_liberty $lib
        }
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design ite
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)

# same line format as the flow's timing summaries
set figures {}
foreach side {max min} {
    lappend figures [worst_slack -$side] [total_negative_slack -$side]
}
set line [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps  TNS %10.1f ps" $corner {*}$figures]
set stream [open $::env(HANDOFF_REPORT) w]
puts $stream "Read-back of [file tail $sdc], mode $mode, [file tail $::env(HANDOFF_NETLIST)] and\
    [file tail $::env(HANDOFF_SPEF)] at the $corner corner"
puts $stream $line
with_output_to_variable text {check_setup -unconstrained_endpoints}
if {![regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained]} {
    if {[string match -nocase *unconstrained* $text]} {
        error "count of unconstrained endpoints not read from: $text"
    }
    set unconstrained 0
}
puts $stream "unconstrained endpoints $unconstrained"
close $stream
puts $line
