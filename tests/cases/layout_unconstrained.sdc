# Flow constraints with one response output left without its output delay;
# the layout stage check must fail on it as an unconstrained endpoint.
source [file join [file dirname [info script]] .. .. flow constraints ite_flow.sdc]
unset_output_delay -clock [get_clocks clk] [get_ports {fe_rsp_data[0]}]
