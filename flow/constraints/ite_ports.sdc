# Ports, derates and clock crossings of ite, shared by every mode

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs carry a wider derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

proc budget_inputs {clock budget ports} {
    set_input_delay {*}$clock -max $budget $ports
    set_input_delay {*}$clock -min 0 $ports
}

proc budget_outputs {clock budget ports} {
    set_output_delay {*}$clock -max $budget $ports
    set_output_delay {*}$clock -min 0 $ports
}

# west: front end
budget_inputs $core 445 [get_ports {fe_req_valid fe_req_desc[*] fe_rsp_ready}]
budget_outputs $core 445 [get_ports {fe_req_ready fe_rsp_valid fe_rsp_data[*]}]

# south: channel data path
budget_inputs $core 555 [get_ports {ch_mreq_ready ch_in_valid ch_in_data[*] ch_in_side[*] ch_wb_ready}]
budget_outputs $core 555 [get_ports {ch_mreq_valid ch_mreq_desc[*] ch_in_ready ch_wb_valid ch_wb_data[*]}]

# notch edges: cipher pipeline
budget_inputs $core 390 [get_ports {cph_nonce_credit cph_pad_valid cph_pad[*]}]
budget_outputs $core 390 [get_ports {cph_nonce_valid cph_nonce[*] cph_pad_credit}]

# north: register port
budget_inputs $register 4500 [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
budget_outputs $register 4500 [get_ports {rp_ack rp_rdata[*]}]

# east: scan, chains 0 to 14 on clk and chain 15 on reg_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
budget_inputs $core $scan_budget [get_ports [concat scan_en $core_scan_in]]
budget_outputs $core $scan_budget [get_ports $core_scan_out]
budget_inputs $register $scan_budget [get_ports {scan_in[15]}]
budget_outputs $register $scan_budget [get_ports {scan_out[15]}]

# Both reset pins are asynchronous and go only to the first stage of their
# own two-flop synchronizer. A zero input delay on the pin's own clock keeps
# the timer from calling that stage unconstrained, and the bound below sets
# the real limit.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]

# The reset pins have no clock relation, so their path to the synchronizer
# is bounded to one core period and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# The register port crosses between the clocks as words held in registers,
# qualified by the synchronized request and acknowledge levels. Every path
# between the two clocks is one of these crossings. Each is bounded to one
# core period of wire and logic, well inside the two synchronizer cycles
# that pass before the words are read, and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
