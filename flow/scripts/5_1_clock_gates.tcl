# Gated groups split by location, one copy of their clock gate a part

source [file join [file dirname [info script]] common.tcl]

load_stage 4_1_scan_stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A group is cut in halves along its longer side while it has more loads
# than the limit or spans more than the limit on either side. Parts then
# stay compact, so their leaf wires are short and seldom detour in the
# global route; the sizes of parts that differ are evened out in the
# clock tree stage.
set gated_group_limit 32
set gated_group_span [microns_to_dbu 28.0]

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list $x $y]
}

proc bisect {loads} {
    global gated_group_limit gated_group_span
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $loads] <= $gated_group_limit && max($width, $height) <= $gated_group_span || [llength $loads] < 2} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted {}
    foreach entry [lsort -integer -index $axis $keyed] {
        lappend sorted [lindex $entry 2]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 $half-1]] [bisect [lrange $sorted $half end]]]
}

proc centroid {loads} {
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    }
}

# Each gate, the original too, goes to the centre of its own part, so the
# leaf wire from GCLK is short and the trunk carries the distance on M6/M7.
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
    set parts [bisect $loads]
    if {[llength $parts] > 1} {
        incr split
    }

    set inputs {}
    foreach pin {CLK ENA SE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach part $parts {
        lappend sizes_after [llength $part]
        if {$index == 0} {
            set copy $gate
        } else {
            set name "[$gate getName]_part$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            dict for {pin net} $inputs {
                [$copy findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block "[$gated getName]_part$index"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        lassign [centroid $part] x y
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] [expr {$y - [[$copy getMaster] getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr index
    }
}

proc spread {sizes} {
    global gated_group_limit
    set sizes [lsort -integer $sizes]
    set over 0
    set small 0
    foreach size $sizes {
        if {$size > $gated_group_limit} {
            incr over
        }
        if {$size < 8} {
            incr small
        }
    }
    return [format "%d groups, %d to %d loads, median %d, %d over %d, %d under 8" [llength $sizes] [lindex $sizes 0] \
        [lindex $sizes end] [lindex $sizes [expr {[llength $sizes] / 2}]] $over $gated_group_limit $small]
}
set summary [list [format "Clock gates of ite split by location, at most %d loads and %.0f um a side a part" \
        $gated_group_limit [expr {$gated_group_span / double($dbu)}]] \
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
