# Constraints and timing of the final block in one mode, at the slow and
# fast corners

source [file join [file dirname [info script]] 5_corners.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

set mode [string map {ite_ {}} [file rootname [file tail $::env(FLOW_SDC)]]]
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

# parasitics of each corner from the views, as the chip will read them
load_corners 8_2_final 1
foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/ite_$corner.spef
}

# The timer writes the constraints with the port budgets resolved against
# the reference register that the tree left nearest the mean arrival. The
# header that names the session's libraries goes, and so does the slow
# library on the driving cells, since a session at the fast corner has
# only its own cells.
set raw $out_dir/ite_$mode.sdc.raw
write_sdc -no_timestamp -digits 4 $raw
set stream [open $raw]
set lines [split [read $stream] \n]
close $stream
file delete $raw
set kept [list "# ite, $mode mode, after the clock tree: times in ps, loads in fF" \
    "# Input and output delays count from the clock arrival at the -reference_pin register."]
foreach line $lines {
    if {[regexp {^# (generated-by|libraries):} $line]} {
        continue
    }
    lappend kept [regsub -all { -library \S+} $line {}]
}
set stream [open $out_dir/ite_$mode.sdc w]
puts -nonewline $stream [join $kept \n]
close $stream

# summary at both corners, in the format of the flow's other timing reports
set summary $out_dir/timing_${mode}.rpt
set stream [open $summary w]
puts $stream "Timing of 8_2_final, mode $mode, parasitics of the views, propagated clocks"
report_corners $stream
with_output_to_variable text {check_setup -unconstrained_endpoints}
if {![regexp {There are (\d+) unconstrained endpoints} $text -> unconstrained]} {
    if {[string match -nocase *unconstrained* $text]} {
        error "count of unconstrained endpoints not read from: $text"
    }
    set unconstrained 0
}
puts $stream "unconstrained endpoints $unconstrained"
close $stream
puts [exec cat $summary]

# Worst paths of each clock and of each port group, setup and hold, one
# corner a report
proc heading {report text} {
    set stream [open $report a]
    puts $stream "\n==== $text"
    close $stream
}

set port_groups {fe_* ch_* cph_* rp_* scan_*}
foreach corner [dict keys $timing_corners] {
    set report $out_dir/timing_${mode}_${corner}_paths.rpt
    file delete $report
    foreach {side title} {max setup min hold} {
        heading $report "$title, $corner corner: worst endpoints"
        report_checks -path_delay $side -scenes $corner -group_path_count 10 -format end >> $report
        foreach clock [all_clocks] {
            set name [get_name $clock]
            heading $report "$title, $corner corner: worst path of clock $name"
            report_checks -path_delay $side -scenes $corner -path_group $name -format full_clock_expanded \
                -fields {slew capacitance fanout} -digits 1 >> $report
        }
        foreach group $port_groups {
            foreach {way direction} {from input to output} {
                set ports [get_ports -quiet $group -filter "direction == $direction"]
                if {![llength $ports]} {
                    continue
                }
                heading $report "$title, $corner corner: worst path $way ports $group"
                report_checks -path_delay $side -scenes $corner -$way $ports -format full_clock_expanded \
                    -fields {slew capacitance fanout} -digits 1 >> $report
            }
        }
    }
}
