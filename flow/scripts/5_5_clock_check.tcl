# Skew and insertion delay of the clock trees at one corner, against the
# specification's 80 ps and 350 ps

source [file join [file dirname [info script]] 5_corners.tcl]

set corner $::env(FLOW_CORNER)
load_corners $::env(FLOW_CHECK_DB) 1 [list $corner]
set_wire_rc -clock -layer M5
clock_net_layers
if {[info exists ::env(FLOW_CHECK_ROUTED)] && $::env(FLOW_CHECK_ROUTED)} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set skew_limit 80.0
set insertion_limit 350.0

# Early and late arrival of the rising edge at a clock pin, from the timer.
proc arrival {pin clock} {
    global corner
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of [get_name $clock] at [get_full_name $pin]"
    }
    return [list $early $late]
}

proc spread {values} {
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]]
}

set faults {}
set lines [list "Clock trees of [file tail $::env(FLOW_CHECK_DB)] at the $corner corner, rising edge, derates included" ""]
lappend lines [format "%-8s %-9s %6s %8s %8s %8s %8s %8s" clock sinks count "early lo" "late lo" "late hi" mean skew]
foreach clock [all_clocks] {
    set registers {}
    set macros {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            lappend registers [arrival $pin $clock]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {clk wclk rclk} {
            if {[$inst findITerm $name] ne "NULL"} {
                set pin [get_pins [$inst getName]/$name]
                with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
                if {[string first "([get_name $clock] ^) r " $text] >= 0} {
                    lappend macros [arrival $pin $clock]
                }
            }
        }
    }
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
            set pin [get_pins [$inst getName]/CLK]
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            if {[string first "([get_name $clock] ^) r " $text] >= 0} {
                lappend gates [arrival $pin $clock]
            }
        }
    }
    foreach kind {registers macros gates} {
        set values [set $kind]
        if {![llength $values]} {
            continue
        }
        lassign [spread [lmap value $values {lindex $value 0}]] early_low
        lassign [spread [lmap value $values {lindex $value 1}]] late_low late_high late_mean
        set skew [expr {$late_high - $late_low}]
        lappend lines [format "%-8s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" [get_name $clock] $kind [llength $values] \
            $early_low $late_low $late_high $late_mean $skew]
        if {$kind eq "registers"} {
            dict set ::register_mean [get_name $clock] $late_mean
            if {$skew > $skew_limit} {
                lappend faults [format "%s: register skew %.1f ps over %.0f ps" [get_name $clock] $skew $skew_limit]
            }
            if {$late_high > $insertion_limit} {
                lappend faults [format "%s: insertion delay %.1f ps over %.0f ps" [get_name $clock] $late_high $insertion_limit]
            }
        }
        if {$kind eq "macros"} {
            lappend lines [format "%-8s macros ahead of the registers' mean by %.1f to %.1f ps" [get_name $clock] \
                [expr {[dict get $::register_mean [get_name $clock]] - $late_high}] \
                [expr {[dict get $::register_mean [get_name $clock]] - $late_low}]]
        }
    }
}

# trunk from each port to the gates
lappend lines ""
foreach clock [all_clocks] {
    set paths [dict filter $::trunk_paths script {gate path} {expr {[lindex $path 2] eq [get_name $clock]}}]
    if {![dict size $paths]} {
        continue
    }
    lassign [spread [lmap {gate path} $paths {lindex $path 0}]] fewest most
    lassign [spread [lmap {gate path} $paths {lindex $path 1}]] shortest longest
    lappend lines [format "trunk of %s to %d gates: %d to %d cells, %.1f to %.1f um of wire" [get_name $clock] \
        [dict size $paths] [expr {int($fewest)}] [expr {int($most)}] $shortest $longest]
}

lappend lines "" "path-based skew of the timer, with uncertainty and CRPR"
with_output_to_variable text {report_clock_skew -scenes $corner -digits 1}
lappend lines $text
foreach fault $faults {
    lappend lines "check: $fault"
}
lappend lines [expr {[llength $faults] ? "clock check FAILED" : "clock check passed"}]

set stream [open $::env(FLOW_CLOCK_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
if {[llength $faults]} {
    error "[llength $faults] clock faults at $corner"
}
