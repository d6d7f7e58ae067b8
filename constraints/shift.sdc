# CLOCKS
# The tester drives every clock at 25 MHz during shift.
create_clock -name clk_timer -period 40.0 [get_ports clk_timer]
create_clock -name clk_host -period 40.0 [get_ports clk_host]
create_clock -name tck -period 40.0 [get_ports tck]

set_clock_uncertainty -setup 0.8 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds every scan flop on its scan input, opens every clock gate and
# drives the resets straight from the ports.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# CLKSEL keeps its reset value 0 through scan, so port B of each capture buffer runs on clk_host.
set_case_analysis 0 [get_pins *.u_mux/S]

source constraints/interfaces.sdc
