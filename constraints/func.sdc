# ------------------------------------------------------------------
# func.sdc
# Sign-off constraints of the functional mode
# ------------------------------------------------------------------

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# Functional mode: scan_en is tied low by the chip's test controller, which
# deselects every scan-data pin and opens the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ------------------------------------------------------------------
# North: header stream
# ------------------------------------------------------------------

set header_inputs [get_ports {hdr_valid hdr_data[*] hdr_desc[*]}]
set_input_delay {*}$outside -max 410 $header_inputs
set_input_delay {*}$outside -min   0 $header_inputs

set_output_delay {*}$outside -max 365 [get_ports hdr_ready]
set_output_delay {*}$outside -min   0 [get_ports hdr_ready]

# ------------------------------------------------------------------
# South: copy streams and credits
# ------------------------------------------------------------------

set south_inputs [get_ports {cp_ready[*] cr_count[*]}]
set_input_delay {*}$outside -max 455 $south_inputs
set_input_delay {*}$outside -min   0 $south_inputs

set south_outputs [get_ports {cp_valid[*] cp_data[*] cp_desc[*] cr_active}]
set_output_delay {*}$outside -max 365 $south_outputs
set_output_delay {*}$outside -min   0 $south_outputs

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The chains carry no function in this mode. Their ports keep the budgets of
# their edges so that every endpoint stays constrained.
set_input_delay {*}$outside -max 410 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min   0 [get_ports {scan_in[*]}]

set_output_delay {*}$outside -max 365 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min   0 [get_ports {scan_out[*]}]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

# rst_n is asynchronous to clk and only reaches the first flop of the reset
# synchronizer, so it is bounded from the port instead of against the clock.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer resolves rst_n at any arrival, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
