# ite functional mode, in ps and fF

# core clock, 900 MHz
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock, 100 MHz
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Shift is off in this mode. The layout's copy (ite_flow.sdc) leaves scan_en
# timed instead, so that repair also sees the shift paths.
if {![info exists scan_enable_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# The scan pins are quiet in this mode, but keep a budget of a fifth of
# the cycle so that their paths are still timed.
set scan_budget 200
source [file join [file dirname [info script]] ite_ports.sdc]
