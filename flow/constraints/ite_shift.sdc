# ite scan shift mode, in ps and fF

# both clocks from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Shift is on for the whole mode, so every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

set scan_budget 2000
source [file join [file dirname [info script]] ite_ports.sdc]
