# rzfp_tile, scan shift (times in ps, loads in fF)

set period 10000

# Port budgets are shares of the functional cycle in every mode
set cycle 909

# The 1.25 GHz grade runs every step with CORE_PERIOD = 800
if {[info exists ::env(CORE_PERIOD)]} {
  set cycle $::env(CORE_PERIOD)
}

# Core clock at the shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs ship typical timing only, so they carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Shift: scan enabled, resets and clock gates held open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Outputs leave with a sharp edge, whatever wire lies behind them inside
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine to tile: command, load, credit and pivot registers at the column
set spine_in [get_ports {rst_n ld_valid ld_data[*] ul_credit pv_valid pv_data[*] cm_valid cm_data[*]}]
set_input_delay {*}$outside -max [expr {0.60 * $cycle}] $spine_in
set_input_delay {*}$outside -min 0 $spine_in

# Tile to spine: unload, diagonal and status
set spine_out [get_ports {ul_valid ul_data[*] dg_valid dg_data[*] st_data[*]}]
set_output_delay {*}$outside -max [expr {0.60 * $cycle}] $spine_out
set_output_delay {*}$outside -min 0 $spine_out

# Ring from the previous tile. The early bound makes every tile carry the
# hold padding that the worst placement on the ring needs.
set_input_delay {*}$outside -max [expr {0.45 * $cycle}] [get_ports {ri_data[*]}]
set_input_delay {*}$outside -min -45 [get_ports {ri_data[*]}]

# Ring to the next tile
set_output_delay {*}$outside -max [expr {0.65 * $cycle}] [get_ports {ro_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {ro_data[*]}]

# Scan pins
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.50 * $cycle}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $cycle}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
