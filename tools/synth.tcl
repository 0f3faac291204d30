# gatesyn tools/synth.tcl OUT LANES THREADS SDC FILES.. (LANES 'default' keeps the RTL's value)
lassign $argv out lanes threads sdc
set sources [lrange $argv 4 end]
file mkdir $out

set_thread_count $threads

# slow corner: LVT first (its units and flops), SLVT beside it, the SRAM macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64} {
    lappend libs $lib_dir/$macro.lib
}
read_liberty $libs

# Flops only where a scan twin exists, since scan swaps DFFHQN for SDFH later.
# The rest of the list follows the platform's own bars, which the layout keeps.
set_dont_use {
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Module boundaries are kept only for naming, so the flat netlist tells
# placement which unit every cell belongs to.
set_keep_hierarchy -all -across

if {$lanes eq "default"} {
    # Paths between registers get 5% beyond the sign-off derate, as room for
    # what placement and the clock tree lose against the estimate.
    set_layout_estimate -figures {derate 0.05}
    read_rtl -top ite {*}$sources
} else {
    read_rtl -top ite -parameter LANES=$lanes {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

# Every clock gate is instantiated in the RTL. Those whose enable is tied
# high would become wires, so all of them are held.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L" *]
if {![llength $gates]} {
    error "no ICGx1_ASAP7_75t_L instance found"
}
set_dont_touch $gates

synthesize -stages $out/stages

report_results > $out/results.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/ite.v
write_reference -findings $out/ref.findings $out/ref.v
