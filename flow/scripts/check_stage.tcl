# Gate on a saved stage: constraints that match nothing, unconstrained
# endpoints, illegal macros and unconnected supplies all fail it.

source [file join [file dirname [info script]] common.tcl]

set stage_db $::env(FLOW_CHECK_DB)
set faults {}

read_libraries
read_db $stage_db

# Each object query of the SDC must find something. The queries are wrapped
# while the file is read, and the count of empty answers is kept.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::sdc_query_$command
    proc $command {args} [format {
        set found [::sdc_query_%1$s {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "%1$s $args"
        }
        return $found
    } $command]
}
read_sdc $::env(FLOW_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename ::sdc_query_$command $command
}
foreach query $empty_queries {
    lappend faults "constraint matches nothing: $query"
}
source $platform_dir/setRC.tcl

# unconstrained endpoints
with_output_to_variable unconstrained {
    check_setup -verbose -unconstrained_endpoints
}
foreach line [split [string trim $unconstrained] \n] {
    if {[string trim $line] ne ""} {
        lappend faults "unconstrained: [string trim $line]"
    }
}

# macros: placed and fixed, allowed orientation, inside the L, on the
# manufacturing grid, clear of each other
set block [ord::get_db_block]
set box [outline]
dict with box {}
set dbu [$block getDbUnitsPerMicron]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni $macro_orientations} {
        lappend faults "macro $name has orientation [$inst getOrient]"
    }
    set bbox [$inst getBBox]
    set lx [expr {[$bbox xMin] / double($dbu)}]
    set ly [expr {[$bbox yMin] / double($dbu)}]
    set ux [expr {[$bbox xMax] / double($dbu)}]
    set uy [expr {[$bbox yMax] / double($dbu)}]
    if {$lx < 0 || $ly < 0 || $ux > $width || $uy > $height || ($ux > $notch_x && $uy > $notch_y)} {
        lappend faults "macro $name lies outside the L"
    }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        lassign $other other_name olx oly oux ouy
        if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
            lappend faults "macro $name overlaps $other_name"
        }
    }
    lappend macros [list $name $lx $ly $ux $uy]
}
if {![llength $macros]} {
    lappend faults "no macros in the design"
}

# supplies: every supply pin on its net, and each net's grid connected
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? $power_net : $ground_net}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
# Before legalization the cells are off their rails, so only the grid
# itself is checked then.
set grid_mode [expr {$::env(FLOW_CHECK_GRID) eq "floorplan" ? "-floorplanning" : ""}]
foreach name [list $power_net $ground_net] {
    if {[catch {check_power_grid -net $name {*}$grid_mode -error_file [file rootname $stage_db]_$name.grid.rpt} message]} {
        lappend faults "supply $name: $message"
    }
}

set shown [lrange $faults 0 49]
foreach fault $shown {
    puts "check: $fault"
}
if {[llength $faults] > [llength $shown]} {
    puts "check: and [expr {[llength $faults] - [llength $shown]}] more"
}
if {[llength $faults]} {
    error "[llength $faults] faults in $stage_db"
}
puts "check: $stage_db clean ([llength $macros] macros)"
