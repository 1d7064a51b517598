# Lane partition, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode: scan shift and the scan bypasses are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables, not the test enable.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation, 10% on the SRAMs because their Liberty is typical-only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram_32x46/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram_32x46/*}]

# Ports: 500 ps of the period lie outside the lane
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set lane_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 500 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
