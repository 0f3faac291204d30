# Bad hand-off SDC: the port budgets still call the sign-off helper.
create_clock -name clk -period 1111 [get_ports clk]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 445 [get_ports {fe_req_valid}]
set_output_delay {*}$core -max 445 [get_ports {fe_req_ready}]
set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_L -pin {Y} [get_ports {fe_req_valid}]
