# nsol_tile scan shift mode, times in ps and capacitances in fF

# clocks
# The tester drives both clock pins at 100 MHz with aligned rising edges, so the two clocks are
# timed as synchronous, as in functional mode.
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name aclk -period 10000 -waveform {0 5000} [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The integration notes allow 20 ps between the clk and aclk pins, on top of the clock
# uncertainty in both directions.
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

# Shift mode holds test_mode high: the reset synchronizers pass the reset pins straight through.
set_case_analysis 1 [get_ports test_mode]

# Shift mode holds scan_en high: every scan flop loads SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port delays count from the mean clock arrival at the registers once the tree is built. Every
# port takes half of the shift period.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]

# ports on clk
set clk_inputs [get_ports {load_data[*] load_valid load_last result_ready bnd_in_data[*]
  bnd_in_valid bnd_out_ready rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2]
  scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_outside -max 5000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set clk_outputs [get_ports {load_ready result_data[*] result_valid result_last bnd_out_data[*]
  bnd_out_valid bnd_in_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_outside -max 5000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# ports on aclk
set aclk_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*]
  s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready aresetn scan_in[7]}]
set_input_delay {*}$aclk_outside -max 5000 $aclk_inputs
set_input_delay {*}$aclk_outside -min 0 $aclk_inputs
set aclk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid
  s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq scan_out[7]}]
set_output_delay {*}$aclk_outside -max 5000 $aclk_outputs
set_output_delay {*}$aclk_outside -min 0 $aclk_outputs
