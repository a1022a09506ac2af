# ------------------------------------------------------------------
# views.sdc
# Functional mode for the block's Liberty views
# ------------------------------------------------------------------

# Times in ps, capacitances in fF

# ------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------

# The clock, its uncertainty and the derates repeat those of func.sdc.
create_clock -name core_clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------

# The views are of the functional mode, in which scan_en is tied low.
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
# Loads
# ------------------------------------------------------------------

# The inputs get no driving cell, because the model writer can count its
# delay into every arc from clk. The top level times its own drivers.
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

# The synchronizer resolves rst_n at any arrival, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]
