# Large gated groups split by location, one copy of their clock gate a part

source [file join [file dirname [info script]] common.tcl]

load_stage 4_1_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Groups above this size are cut in halves along their longer side until
# each part is no larger, so the parts of one group hold 16 to 32 loads.
set gated_group_limit 32

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc bisect {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $loads {
        lassign [center $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted {}
    foreach entry [lsort -integer -index $axis $keyed] {
        lappend sorted [lindex $entry 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1] $limit] [bisect [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}

set copies 0
set split 0
set sizes_before {}
set sizes_after {}
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lappend sizes_before [llength $loads]
    set parts [bisect $loads $gated_group_limit]
    if {[llength $parts] == 1} {
        lappend sizes_after [llength $loads]
        continue
    }
    incr split

    # The first part stays on the gate; each other part gets a copy that
    # shares the clock, enable and test enable, placed at the part's centre.
    set inputs {}
    foreach pin {CLK ENA SE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach part $parts {
        lappend sizes_after [llength $part]
        if {$index == 0} {
            incr index
            continue
        }
        set name "[$gate getName]_part$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        dict for {pin net} $inputs {
            [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[$gated getName]_part$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0
        set sum_y 0
        foreach iterm $part {
            $iterm disconnect
            $iterm connect $net
            lassign [center $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
        $copy setPlacementStatus PLACED
        incr copies
        incr index
    }
}

proc spread {sizes} {
    global gated_group_limit
    set sizes [lsort -integer $sizes]
    set over 0
    foreach size $sizes {
        if {$size > $gated_group_limit} {
            incr over
        }
    }
    return [format "%d groups, %d to %d loads, median %d, %d over %d" [llength $sizes] [lindex $sizes 0] \
        [lindex $sizes end] [lindex $sizes [expr {[llength $sizes] / 2}]] $over $gated_group_limit]
}
set summary [list "Clock gates of ite split by location, at most $gated_group_limit loads a part" \
    "before: [spread $sizes_before]" \
    "after:  [spread $sizes_after]" \
    "$split gates split, $copies copies added"]
puts [join $summary \n]
set stream [open $build_dir/clock_gates.rpt w]
puts $stream [join $summary \n]
close $stream

# enables that now drive several copies, then legal places
estimate_parasitics -placement
repair_design
apply_padding
detailed_placement
check_placement -verbose -report_file_name $build_dir/placement_faults.rpt

save_stage 5_1_clock_gates
