# CORE CLOCK
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# FABRIC CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional operation, so every SI pin and the test
# enable of every clock gate are deselected.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers once the tree
# is built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# INGRESS
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*]}]
set_input_delay {*}$core_outside -max 380 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# QUERY EGRESS
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}$core_outside -max 420 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs
set_input_delay {*}$core_outside -max 420 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0 [get_ports m_axis_tready]

# RESPONSE DESCRIPTORS
set response_outputs [get_ports {rsp_valid rsp_data[*]}]
set_output_delay {*}$core_outside -max 470 $response_outputs
set_output_delay {*}$core_outside -min 0 $response_outputs
set_input_delay {*}$core_outside -max 470 [get_ports rsp_ready]
set_input_delay {*}$core_outside -min 0 [get_ports rsp_ready]

# ADMISSION MESSAGES
set admission_outputs [get_ports {adm_valid adm_data[*]}]
set_output_delay {*}$core_outside -max 510 $admission_outputs
set_output_delay {*}$core_outside -min 0 $admission_outputs
set_input_delay {*}$core_outside -max 510 [get_ports adm_ready]
set_input_delay {*}$core_outside -min 0 [get_ports adm_ready]

# CONTROL PORT
set control_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set control_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1000 $control_inputs
set_input_delay {*}$fabric_outside -min 0 $control_inputs
set_output_delay {*}$fabric_outside -max 1000 $control_outputs
set_output_delay {*}$fabric_outside -min 0 $control_outputs

# SCAN
# The chains keep the shift budget of 40% of the period at the functional
# clocks. Chain 16 is on hclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 377 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 377 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[16]}]

# RESETS
# rst_n and hresetn are asynchronous and are sampled as data by their reset
# synchronizers. The path to the first stage is bounded to one period of the
# sampling clock and has no hold check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$fabric_outside 0 [get_ports hresetn]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CLOCK DOMAIN CROSSINGS
# clk and hclk are asynchronous. Every crossing is a held request or answer
# behind a toggle synchronizer, so each path is bounded to one core period
# and has no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
