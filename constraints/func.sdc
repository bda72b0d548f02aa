# Lacewing-MCTX functional mode

# Clocks
create_clock -name core_clk -period 7.10 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Hold the scan controls at 0, since this mode is the mission mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Neighbour drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# West edge, burst input
set west_inputs [get_ports {bst_valid bst_carrier[*] bst_data[*] bst_strobe}]
set_input_delay {*}$core_outside -max 3.2 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 3.2 [get_ports bst_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports bst_ready]

# East edge, I/Q output
set east_outputs [get_ports {iq_valid iq_i[*] iq_q[*]}]
set_output_delay {*}$core_outside -max 2.84 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# North edge, APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 10.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 10.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# South edge, test ports
# Chain 8 is the APB chain, so its ports count from apb_clk.
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 3.2 $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 3.2 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 3.2 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 3.2 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# APB request into the core
# The request is synchronized by two flops. The payload is loaded at the
# pclk edge that raises the request and changes again only at a request
# started after the core has dropped its acknowledge. The core copies it at
# the second core edge after the first edge at which the synchronizer's
# first flop can take the request, so a payload that arrives within one core
# period of its launch has one core period to spare. Bounding the request
# to one core period as well keeps the crossing's latency to the
# synchronizer's edges.
set_max_delay 7.10 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_pins {u_regs.u_req_sync.stage1*/D}]
set_false_path -hold -from [get_clocks apb_clk] -to [get_pins {u_regs.u_req_sync.stage1*/D}]
set apb_payload [get_cells {u_apb.xfer_write* u_apb.xfer_addr* u_apb.xfer_wdata*}]
set_max_delay 7.10 -ignore_clock_latency -from $apb_payload -to [get_clocks core_clk]
set_false_path -hold -from $apb_payload -to [get_clocks core_clk]

# Core acknowledge back to APB
# The acknowledge is synchronized by two flops. The read data and error flag
# are loaded at the core edge that raises the acknowledge and hold while it
# is high. The APB side copies them at the second pclk edge after the first
# edge at which the synchronizer's first flop can take the acknowledge, so a
# response that arrives within one pclk period of its launch has one pclk
# period to spare. Bounding the acknowledge to one pclk period as well keeps
# the crossing's latency to the synchronizer's edges.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins {u_apb.u_ack_sync.stage1*/D}]
set_false_path -hold -from [get_clocks core_clk] -to [get_pins {u_apb.u_ack_sync.stage1*/D}]
set core_response [get_cells {u_regs.xfer_rdata* u_regs.xfer_err*}]
set_max_delay 20.0 -ignore_clock_latency -from $core_response -to [get_clocks apb_clk]
set_false_path -hold -from $core_response -to [get_clocks apb_clk]

# Asynchronous resets
# rst_n and presetn assert at once and release through two-flop
# synchronizers whose first flop takes a constant 1, so a release near an
# edge moves the synchronizer's output by at most one edge and removal is not
# timed. Bound the release to one period of the receiving clock.
set core_reset_sync [get_pins {u_core_reset.stage*/RESET_B}]
set apb_reset_sync [get_pins {u_apb.u_apb_reset.stage*/RESET_B}]
set apb_core_reset_sync [get_pins {u_apb.u_core_reset.stage*/RESET_B}]
set_max_delay 7.10 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n] -to $apb_core_reset_sync
set_max_delay 20.0 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_sync
set_false_path -hold -from [get_ports {rst_n presetn}]
