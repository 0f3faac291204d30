# Takes out every VDD via between M7 and M8 over the west strip of tag and
# root macros; the grid check must fail on the saved result at the slow corner.
source [file join [file dirname [info script]] .. .. flow scripts common.tcl]
read_libraries
read_db $::env(FLOW_CASE_FROM)

set block [ord::get_db_block]
set strip {}
foreach inst [concat [macro_instances $root_macro] [macro_instances $tag_macro]] {
    set bbox [$inst getBBox]
    if {![llength $strip]} {
        set strip [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
    lassign $strip lx ly ux uy
    set strip [list [expr {min($lx, [$bbox xMin])}] [expr {min($ly, [$bbox yMin])}] \
        [expr {max($ux, [$bbox xMax])}] [expr {max($uy, [$bbox yMax])}]]
}
lassign $strip lx ly ux uy

set removed 0
foreach swire [[$block findNet $power_net] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia]} {
            continue
        }
        set via [$shape getBlockVia]
        set bottom [expr {$via eq "NULL" ? [[$shape getTechVia] getBottomLayer] : [$via getBottomLayer]}]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {[$bottom getName] eq "M7" && $x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
puts "case: $removed M7 to M8 vias of $power_net taken out over the west strip"
if {!$removed} {
    error "no via found to take out"
}
write_db $::env(FLOW_CHECK_DB)
