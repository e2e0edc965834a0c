# rzfp_top, functional mode (times in ps, loads in fF)

set period 909

# The 1.25 GHz grade runs every step with CORE_PERIOD = 800
if {[info exists ::env(CORE_PERIOD)]} {
  set period $::env(CORE_PERIOD)
}
set bus_period 2500

# Scan port budgets are shares of the functional cycles in every mode. They
# stay those of 909 ps at the 1.25 GHz grade, because the tester does not
# follow the core clock.
set cycle 909
set bus_cycle 2500

# Core clock and AHB fabric clock, asynchronous to each other
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan off in the functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Outputs leave with a sharp edge, whatever wire lies behind them inside
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set bus_arrival [at_mean_arrival hclk]

# Channel port (west)
set channel_in [get_ports {ch_valid ch_data[*]}]
set_input_delay {*}$core_arrival -max 410 $channel_in
set_input_delay {*}$core_arrival -min 0 $channel_in
set_output_delay {*}$core_arrival -max 410 [get_ports ch_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports ch_ready]

# Precoder port (east)
set_input_delay {*}$core_arrival -max 450 [get_ports pc_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports pc_ready]
set precoder_out [get_ports {pc_valid pc_data[*]}]
set_output_delay {*}$core_arrival -max 450 $precoder_out
set_output_delay {*}$core_arrival -min 0 $precoder_out

# AHB-Lite slave (north)
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$bus_arrival -max 1000 $ahb_in
set_input_delay {*}$bus_arrival -min 0 $ahb_in

# The fabric releases hresetn on an hclk edge, as AHB-Lite requires, so its
# release is timed like the other AHB inputs. Its assertion may come at any
# time and is not timed: it reaches the bus side's registers only after the
# register bus_reset_seen_n has taken it on an hclk edge, and has the rest
# of that cycle to settle.
set_input_delay {*}$bus_arrival -max 1000 [get_ports hresetn]
set_input_delay {*}$bus_arrival -min 0 [get_ports hresetn]
set ahb_out [get_ports {hreadyout hrdata[*] hresp irq}]
set_output_delay {*}$bus_arrival -max 1000 $ahb_out
set_output_delay {*}$bus_arrival -min 0 $ahb_out

# Scan pins: chains 0 to 16 shift on clk, chain 17 on hclk. The tester
# drives and samples them only while shifting, so a tenth of the cycle
# outside leaves the top's wires to the tiles' scan pins the rest.
set core_scan_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set_input_delay {*}$core_arrival -max [expr {0.10 * $cycle}] $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_input_delay {*}$bus_arrival -max [expr {0.10 * $bus_cycle}] [get_ports {scan_in[17]}]
set_input_delay {*}$bus_arrival -min 0 [get_ports {scan_in[17]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_output_delay {*}$core_arrival -max [expr {0.10 * $cycle}] $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_output_delay {*}$bus_arrival -max [expr {0.10 * $bus_cycle}] [get_ports {scan_out[17]}]
set_output_delay {*}$bus_arrival -min 0 [get_ports {scan_out[17]}]

# The core reset is asserted asynchronously and released through its own
# synchronizer, so only its arrival at the first stage is bounded.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The start request and the frozen configuration shadow cross into the core
# through synchronizers, and the core captures the shadow only after the
# synchronized request. One core cycle bounds the skew between their bits.
set_max_delay $period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledge, status flags and the captured counter cross back the same way,
# and the bus side reads the counter only after the synchronized acknowledge.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
