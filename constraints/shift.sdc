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

# SCAN FLOP DATA PINS
# The kit's scan flop times D whatever SCE is. Shift holds SCE at 1 on every
# chained flop, so D is never sampled and the crossing bound into D (host
# bridge to pin flops, for example) is relaxed to the shift period. It stays
# a bound, and paths inside one clock keep their setup and hold checks. The
# scan shift simulation of every chain on the final netlist shows each
# chained flop loading SCD while scan_en is 1.
foreach {launch capture} {clk_timer {clk_host tck} clk_host {clk_timer tck} tck {clk_timer clk_host}} {
  set data_pins {}
  foreach cell [all_registers -cells -clock [get_clocks $capture]] {
    if {[string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend data_pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  if {[llength $data_pins]} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks $launch] -to $data_pins
  }
}
