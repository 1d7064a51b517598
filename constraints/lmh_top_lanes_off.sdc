# Engine top, lanes off: functional mode with the lanes clamped and their clock stopped (ps, fF)

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode: scan shift and the scan bypasses are off.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: clock gates follow their enables, the clamps their register, the resets their synchronizers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: the scan inputs are held low outside test, so no chain input is timed here.
set_case_analysis 0 [get_ports scan_in[*]]
# Lanes off: every clamp holds its lane outputs at the idle value.
set_case_analysis 1 [get_pins {u_clamp_*.u_invert/A}]
# Lanes off: the lane clock gate is shut, so nothing inside the lanes is timed.
set_case_analysis 0 [get_pins {u_lane_clock_gate.u_gate/ENA}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings between the asynchronous clocks: every one passes a synchronizer or a held handshake word,
# so its bound is one core period and it has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Asynchronous inputs: the regulator's power-good and the raw resets reach only synchronizers. Each gets
# a clock so that its paths are timed at all, and the bound of one core period replaces the budget.
set async_inputs [get_ports {pwr_lane_good core_rst_n fabric_rst_n}]
# Their input delay is on the ideal clock, not at the mean arrival: with a reference pin the
# -ignore_clock_latency bound would count from the tree's latency and lose it from the period.
set_input_delay -clock core_clk 0 [get_ports {pwr_lane_good core_rst_n}]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
set_max_delay 833 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Weight stream, controller adjacent
set_input_delay {*}$core -max 330 [get_ports {w_valid w_data[*] w_scale[*]}]
set_input_delay {*}$core -min 0 [get_ports {w_valid w_data[*] w_scale[*]}]
set_output_delay {*}$core -max 330 [get_ports w_ready]
set_output_delay {*}$core -min 0 [get_ports w_ready]

# Hidden-state stream from the core cluster across the die
set_input_delay {*}$core -max 460 [get_ports {hs_tvalid hs_tdata[*] hs_tlast}]
set_input_delay {*}$core -min 0 [get_ports {hs_tvalid hs_tdata[*] hs_tlast}]
set_output_delay {*}$core -max 460 [get_ports hs_tready]
set_output_delay {*}$core -min 0 [get_ports hs_tready]

# Result stream
set_input_delay {*}$core -max 415 [get_ports res_tready]
set_input_delay {*}$core -min 0 [get_ports res_tready]
set_output_delay {*}$core -max 415 [get_ports {res_tvalid res_tdata[*] res_tlast}]
set_output_delay {*}$core -min 0 [get_ports {res_tvalid res_tdata[*] res_tlast}]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Regulator request and interrupt: half the fabric period outside
set_output_delay {*}$fabric -max 1000 [get_ports {pwr_lane_req irq}]
set_output_delay {*}$fabric -min 0 [get_ports {pwr_lane_req irq}]

# Test ports: half the period of the chain's clock (chains 0 to 35 on the core clock, 36 on the fabric clock)
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 417 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en scan_mode $core_scan_in]]
set_output_delay {*}$core -max 417 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[36]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[36]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[36]}]
