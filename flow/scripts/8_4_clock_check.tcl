# Skew and insertion delay on the routed database, one corner and one mode
# a run, on extracted parasitics

source [file join [file dirname [info script]] 5_corners.tcl]
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# The mode is the SDC that FLOW_SDC names (ite_func, ite_shift or ite_flow).
set corner $::env(FLOW_CORNER)
set mode [string map {ite_ {}} [file rootname [file tail $::env(FLOW_SDC)]]]
load_corners $::env(FLOW_CHECK_DB) 1 [list $corner]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

set skew_limit 80.0
set insertion_limit 350.0

# Sinks of each clock: every edge-triggered register's clock pin and every
# clock pin of a macro. A sink that no clock reaches is a fault, so a mode
# whose constants stop the clock at the gates cannot pass on fewer sinks.
set block [ord::get_db_block]
set faults {}
set kinds [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set kinds [get_full_name $pin] registers
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set found 0
    foreach name {clk wclk rclk} {
        if {[$inst findITerm $name] ne "NULL"} {
            dict set kinds [$inst getName]/$name macros
            incr found
        }
    }
    if {!$found} {
        lappend faults "macro [$inst getName] has no clock pin named clk, wclk or rclk"
    }
}
set sinks [dict create]
set unclocked {}
dict for {name kind} $kinds {
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked [format "%s (%d clocks)" $name [llength $clocks]]
        continue
    }
    if {[catch {list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]} arrivals]} {
        set arrivals {none none}
    }
    lassign $arrivals late early
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
        lappend unclocked "$name (no arrival)"
        continue
    }
    dict lappend sinks [get_name [lindex $clocks 0]] [list $kind $early $late $name]
}
foreach pin [lrange $unclocked 0 9] {
    lappend faults "sink without exactly one clock: $pin"
}
if {[llength $unclocked] > 10} {
    lappend faults "[expr {[llength $unclocked] - 10}] more sinks without exactly one clock"
}

set lines [list "Clock trees of [file tail $::env(FLOW_CHECK_DB)], mode $mode, $corner corner, rising edge,\
    extracted parasitics, derates included" ""]
lappend lines [format "%-8s %-9s %6s %8s %8s %8s %8s %8s" clock sinks count "early lo" "late lo" "late hi" mean skew]
set summary {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $sinks $name]} {
        lappend faults "$name: no sinks found"
        continue
    }
    set all [dict get $sinks $name]
    foreach kind {registers macros all} {
        set values [expr {$kind eq "all" ? $all : [lsearch -all -inline -index 0 $all $kind]}]
        if {![llength $values]} {
            continue
        }
        set late [lsort -real [lmap value $values {lindex $value 2}]]
        set early [lsort -real [lmap value $values {lindex $value 1}]]
        set sum 0.0
        foreach value $late {
            set sum [expr {$sum + $value}]
        }
        set mean [expr {$sum / [llength $late]}]
        set skew [expr {[lindex $late end] - [lindex $late 0]}]
        lappend lines [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $values] \
            [lindex $early 0] [lindex $late 0] [lindex $late end] $mean $skew]
    }

    set ordered [lsort -real -index 2 $all]
    lappend lines [format "%-8s earliest  %s at %.1f ps, latest %s at %.1f ps" $name [lindex $ordered 0 3] \
        [lindex $ordered 0 2] [lindex $ordered end 3] [lindex $ordered end 2]]

    # The limits hold over all sinks of the clock, registers and macros alike.
    set insertion [lindex $late end]
    if {$skew > $skew_limit} {
        lappend faults [format "%s: skew %.1f ps over %.0f ps" $name $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
        set over [expr {[llength $all] - 1 - [lsearch -real -index 2 -sorted -increasing -bisect $ordered $insertion_limit]}]
        lappend faults [format "%s: insertion delay %.1f ps over %.0f ps, at %d of %d sinks" $name $insertion \
            $insertion_limit $over [llength $all]]
    }
    lappend summary [format "%s skew %.1f ps insertion %.1f ps over %d sinks" $name $skew $insertion [llength $all]]
}

lappend lines "" "path-based skew of the timer, with uncertainty and CRPR"
with_output_to_variable text {report_clock_skew -digits 1}
lappend lines $text
foreach fault $faults {
    lappend lines "check: $fault"
}
set verdict [expr {[llength $faults] ? "FAILED" : "passed"}]
lappend lines "clock check $mode $corner $verdict: [join $summary {, }]"

set stream [open $::env(FLOW_CLOCK_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $faults]} {
    error "[llength $faults] clock faults in mode $mode at $corner"
}
