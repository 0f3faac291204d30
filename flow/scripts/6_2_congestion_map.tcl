# Picture of routing demand per gcell from the global route's guides
#
# Each net counts once in each gcell and layer that its guides cover. The
# shade is the demand over the tracks of M2 to M7 in the gcell (M6 and M7 less
# the reserved quarter), from blue through green and yellow to red at full.
# Obstructions other than the reserved tracks are not taken off, so the
# shade under macros reads low.

set build_dir $::env(FLOW_BUILD)
set pitches {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set reserved {M6 0.25 M7 0.25}

set def [open $build_dir/6_1_global_route.def]
while {[gets $def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
        continue
    }
    if {[string match DIEAREA* $line]} {
        set numbers [regexp -all -inline {\d+} $line]
        break
    }
}
close $def
set die_x 0
set die_y 0
foreach {x y} $numbers {
    set die_x [expr {max($die_x, $x)}]
    set die_y [expr {max($die_y, $y)}]
}

# gcell size: the smallest guide
set guides [open $build_dir/6_1_global_route.guide]
set gcell 0
set lines 0
while {[gets $guides line] >= 0 && $lines < 20000} {
    incr lines
    if {[scan $line "%d %d %d %d %s" lx ly ux uy layer] == 5} {
        set size [expr {$ux - $lx}]
        if {$gcell == 0 || $size < $gcell} {
            set gcell $size
        }
    }
}
close $guides
set columns [expr {($die_x + $gcell - 1) / $gcell}]
set rows [expr {($die_y + $gcell - 1) / $gcell}]

# demand, each net once a gcell and layer
array set demand {}
set guides [open $build_dir/6_1_global_route.guide]
set nets 0
while {[gets $guides line] >= 0} {
    if {$line eq "("} {
        array unset seen
        continue
    }
    if {$line eq ")"} {
        incr nets
        continue
    }
    if {[scan $line "%d %d %d %d %s" lx ly ux uy layer] != 5 || ![dict exists $pitches $layer]} {
        continue
    }
    for {set column [expr {$lx / $gcell}]} {$column < $ux / $gcell} {incr column} {
        for {set row [expr {$ly / $gcell}]} {$row < $uy / $gcell} {incr row} {
            if {![info exists seen($layer,$column,$row)]} {
                set seen($layer,$column,$row) 1
                incr demand($column,$row)
            }
        }
    }
}
close $guides

set tracks 0.0
dict for {layer pitch} $pitches {
    set share [expr {[dict exists $reserved $layer] ? 1 - [dict get $reserved $layer] : 1.0}]
    set tracks [expr {$tracks + $share * $gcell / ($pitch * $dbu)}]
}

# shades, two pixels a gcell, north up
proc shade {load} {
    set load [expr {min(1.0, max(0.0, $load))}]
    if {$load < 0.5} {
        set part [expr {$load / 0.5}]
        return [list 0 [expr {int(255 * $part)}] [expr {int(255 * (1 - $part))}]]
    }
    if {$load < 0.8} {
        set part [expr {($load - 0.5) / 0.3}]
        return [list [expr {int(255 * $part)}] 255 0]
    }
    set part [expr {($load - 0.8) / 0.2}]
    return [list 255 [expr {int(255 * (1 - $part))}] 0]
}
set scale 2
set image ""
set histogram [dict create]
set over 0
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set pixels ""
    for {set column 0} {$column < $columns} {incr column} {
        set load [expr {[info exists demand($column,$row)] ? $demand($column,$row) / $tracks : 0.0}]
        if {$load >= 1.0} {
            incr over
        }
        dict incr histogram [expr {min(10, int($load * 10))}]
        lassign [shade $load] red green blue
        set pixel [binary format ccc $red $green $blue]
        append pixels [string repeat $pixel $scale]
    }
    set scanline "\x00$pixels"
    append image [string repeat $scanline $scale]
}

proc chunk {type data} {
    set body "$type$data"
    return "[binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]"
}
set png "\x89PNG\r\n\x1a\n"
append png [chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
append png [chunk IDAT [zlib compress $image]]
append png [chunk IEND ""]
set stream [open $build_dir/congestion.png wb]
puts -nonewline $stream $png
close $stream

set stream [open $build_dir/congestion_map.rpt w]
puts $stream [format "Guide demand of %d nets over %d x %d gcells of %.2f um, %.1f tracks a gcell on M2 to M7" \
    $nets $columns $rows [expr {double($gcell) / $dbu}] $tracks]
puts $stream "gcells at or over their tracks: $over"
puts $stream "share of tracks    gcells"
foreach bin [lsort -integer [dict keys $histogram]] {
    puts $stream [format "%3d%% to %3d%%    %7d" [expr {10 * $bin}] [expr {10 * $bin + 10}] [dict get $histogram $bin]]
}
close $stream
puts [exec cat $build_dir/congestion_map.rpt]
