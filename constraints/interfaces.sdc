# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_timer clk_host tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {pin_out[*] pin_oe[*]}]

source /opt/signoff/sdc.tcl

# CLK_TIMER
set timer [at_mean_arrival clk_timer]

set_input_delay {*}$timer -max 3.2 [get_ports {pin_in[*]}]
set_input_delay {*}$timer -min 0.0 [get_ports {pin_in[*]}]
set_output_delay {*}$timer -max 3.6 [get_ports {pin_out[*] pin_oe[*]}]
set_output_delay {*}$timer -min 0.0 [get_ports {pin_out[*] pin_oe[*]}]

set_output_delay {*}$timer -max 2.5 [get_ports {irq[*] dma_req[*]}]
set_output_delay {*}$timer -min 0.0 [get_ports {irq[*] dma_req[*]}]

set timer_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set timer_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$timer -max 16.0 $timer_scan_in
set_input_delay {*}$timer -min 0.0 $timer_scan_in
set_output_delay {*}$timer -max 16.0 $timer_scan_out
set_output_delay {*}$timer -min 0.0 $timer_scan_out

# CLK_HOST
set host [at_mean_arrival clk_host]

set_input_delay {*}$host -max 4.0 [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set_input_delay {*}$host -min 0.0 [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set_output_delay {*}$host -max 4.5 [get_ports {host_ack host_rdata[*]}]
set_output_delay {*}$host -min 0.0 [get_ports {host_ack host_rdata[*]}]

set_input_delay {*}$host -max 16.0 [get_ports {scan_in[9]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[9]}]
set_output_delay {*}$host -max 16.0 [get_ports {scan_out[9]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[9]}]

# TCK
set jtag [at_mean_arrival tck]

set_input_delay {*}$jtag -max 16.0 [get_ports {tms tdi}]
set_input_delay {*}$jtag -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$jtag -max 16.0 [get_ports tdo]
set_output_delay {*}$jtag -min 0.0 [get_ports tdo]

# RESETS
# The resets are asynchronous to every clock and released through
# tpu_reset_sync, so their paths to the flops are bounded instead of timed.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_timer_n rst_host_n trst_n}]
# A reset input has no clocked hold requirement at the block edge.
set_false_path -hold -from [get_ports {rst_timer_n rst_host_n trst_n}]

# CROSSINGS
# The three clocks are asynchronous. Every crossing passes tpu_sync, a Gray
# pointer or data held under a synchronized request, so its delay is bounded
# and hold is not checked.
foreach {launch capture} {clk_timer {clk_host tck} clk_host {clk_timer tck} tck {clk_timer clk_host}} {
  set_max_delay 7.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
