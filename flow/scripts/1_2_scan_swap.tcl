# Every flop to its scan twin, scan enable on SE

source [file join [file dirname [info script]] common.tcl]

load_stage 1_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Each SI is tied to its own QN until the chains are stitched after the first
# global placement. The loop loads QN as a chain link will, and needs no tie
# cells that stitching would have to remove.
set swapped [dict create]
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base flavour]} {
        continue
    }
    if {![dict exists $scan_swap_map $base]} {
        if {[string match DFF* $base]} {
            lappend missing "[$inst getName] ($base)"
        }
        continue
    }
    set twin [$db findMaster "[dict get $scan_swap_map $base]_$flavour"]
    if {$twin eq "NULL"} {
        lappend missing "[$inst getName] ($base, no twin in $flavour)"
        continue
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    dict incr swapped "$base -> [$twin getName]"
}

if {[llength $missing]} {
    error "flops without a scan twin: [join [lrange $missing 0 19] {, }]"
}
dict for {pair count} $swapped {
    puts "scan swap: $count x $pair"
}

save_stage 1_2_scan_swap
