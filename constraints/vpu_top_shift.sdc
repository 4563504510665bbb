# CLOCKS
# Scan shift runs the core clock at 100 MHz.
set period 10000
set ring_period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Shift: test mode opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# COPROCESSOR PORT
set cp_inputs [get_ports {cp_req_valid cp_req_instr[*] cp_req_scalar[*] cp_rsp_ready}]
set cp_outputs [get_ports {cp_req_ready cp_rsp_valid cp_rsp_data[*]}]
set_input_delay {*}$core -max 500 $cp_inputs
set_input_delay {*}$core -min 0 $cp_inputs
set_output_delay {*}$core -max 560 $cp_outputs
set_output_delay {*}$core -min 0 $cp_outputs

# DMA PORT
set dma_inputs [get_ports {dma_req_valid dma_req_write dma_req_addr[*] dma_req_wdata[*] dma_rsp_ready}]
set dma_outputs [get_ports {dma_req_ready dma_rsp_valid dma_rsp_rdata[*]}]
set_input_delay {*}$core -max 625 $dma_inputs
set_input_delay {*}$core -min 0 $dma_inputs
set_output_delay {*}$core -max 625 $dma_outputs
set_output_delay {*}$core -min 0 $dma_outputs

# REGISTER RING
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_node[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# SCAN PORTS
# Chains 0 to 10 shift on clk and chain 11 on ring_clk. scan_en enables both, so it is timed
# against each: against clk with the core budget for chains 0 to 10, and against ring_clk with the
# ring's budget for chain 11, where setup and hold are checked on ring_clk's own edges.
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 560 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[11]}]

# RESETS
# test_mode passes rst_n and ring_rst_n past their synchronizers straight to the registers that
# the synchronizers feed in mission mode, so in shift the tester drives them as it drives the
# scan ports: rst_n with the core budget against clk and ring_rst_n with the ring's against
# ring_clk, with setup and hold checked.
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# CLOCK DOMAIN CROSSINGS
# ring_clk and clk are asynchronous. Every crossing between registers is a synchronized request,
# acknowledge or status level, or data held stable by that handshake, so the paths are bounded by
# one core period to keep the data ahead of its qualifier, and have no hold check. scan_en, which
# is timed against both clocks (SCAN PORTS), also crosses here; each of its registers is timed
# from the delay on its own clock.
set_max_delay $period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
