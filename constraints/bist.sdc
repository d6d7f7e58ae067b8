# CLOCKS
create_clock -name clk_timer -period 7.142 [get_ports clk_timer]
create_clock -name clk_host -period 10.0 [get_ports clk_host]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.2 [get_clocks clk_timer]
set_clock_uncertainty -setup 0.3 [get_clocks clk_host]
set_clock_uncertainty -setup 0.8 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Memory BIST runs at speed with scan shift and the reset bypass off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# The tester sets CLKSEL before BIST, so port B of each capture buffer runs on clk_timer.
set_case_analysis 1 [get_pins *.u_mux/S]

source constraints/interfaces.sdc

# SCAN PORTS
# The tester holds the scan inputs low outside shift, where shift.sdc times them.
set_case_analysis 0 [get_ports {scan_in[*]}]
# The scan outputs are read only in shift, where shift.sdc times them.
set_false_path -to [get_ports {scan_out[*]}]
