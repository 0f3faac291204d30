# Flow constraints with one exception whose port does not exist; the layout
# stage check must fail on it.
source [file join [file dirname [info script]] .. .. flow constraints ite_flow.sdc]
set_false_path -to [get_ports fe_rsp_tag*]
