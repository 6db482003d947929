# nsol_tile functional mode, times in ps and capacitances in fF

# core clock
create_clock -name clk -period 1176 -waveform {0 588} [get_ports clk]

# AXI clock
# aclk comes in on its own pin, its rising edges on every other clk rising edge. We make it a
# primary clock with the common zero edge, so OpenSTA times clk<->aclk paths as synchronous.
# A generated clock from clk on this port has no path from its master (STA-1062).
create_clock -name aclk -period 2352 -waveform {0 1176} [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The integration notes allow 20 ps between the clk and aclk pins. It comes on top of the
# clock uncertainty on every crossing, in both directions.
set_clock_uncertainty -from clk -to aclk -setup 55
set_clock_uncertainty -from aclk -to clk -setup 55
set_clock_uncertainty -from clk -to aclk -hold 30
set_clock_uncertainty -from aclk -to clk -hold 30

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register file macros have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]

# Test mode is off in functional operation: the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional operation: scan flops capture D and the clock gates follow
# their enables.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# load port
set load_inputs [get_ports {load_data[*] load_valid load_last}]
set_input_delay {*}$clk_outside -max 530 $load_inputs
set_input_delay {*}$clk_outside -min 0 $load_inputs
set_output_delay {*}$clk_outside -max 530 [get_ports load_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports load_ready]

# results port
set_input_delay {*}$clk_outside -max 470 [get_ports result_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports result_ready]
set result_outputs [get_ports {result_data[*] result_valid result_last}]
set_output_delay {*}$clk_outside -max 470 $result_outputs
set_output_delay {*}$clk_outside -min 0 $result_outputs

# boundary exchange
set boundary_inputs [get_ports {bnd_in_data[*] bnd_in_valid bnd_out_ready}]
set_input_delay {*}$clk_outside -max 590 $boundary_inputs
set_input_delay {*}$clk_outside -min 0 $boundary_inputs
set boundary_outputs [get_ports {bnd_out_data[*] bnd_out_valid bnd_in_ready}]
set_output_delay {*}$clk_outside -max 590 $boundary_outputs
set_output_delay {*}$clk_outside -min 0 $boundary_outputs

# AXI4-Lite slave and interrupt
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
  s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set_input_delay {*}$aclk_outside -max 1180 $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
  s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_output_delay {*}$aclk_outside -max 1180 $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# resets, half of their own clock period
set_input_delay {*}$clk_outside -max 588 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$aclk_outside -max 1176 [get_ports aresetn]
set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]

# Scan and test controls, half of the period. Chains 0 to 6 shift on clk and chain 7 on aclk.
set clk_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 588 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_input_delay {*}$aclk_outside -max 1176 [get_ports {scan_in[7]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 588 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_output_delay {*}$aclk_outside -max 1176 [get_ports {scan_out[7]}]
set_output_delay {*}$aclk_outside -min 0 [get_ports {scan_out[7]}]
