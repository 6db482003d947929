# nsol_tile flow settings

# design
set design nsol_tile
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 1}]
set rtl_files [lsort [glob rtl/*.v]]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
set func_sdc constraints/nsol_tile_func.sdc
set shift_sdc constraints/nsol_tile_shift.sdc
set clock_period 1176

# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $build_dir/lib
set threshold_voltages {L R SL}
set liberty_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeram7_64x256}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# synthesis
# Weak and delay cells stay out, as in the platform's own list.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set flop_cell DFFHQNx1_ASAP7_75t_L
set flop_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQNx1* SDF* DHL* DLL* ICG*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9
set slvt_share_limit 0.35

# floorplan
set utilization 0.52
set aspect_ratio 1.5
# The base outline is frozen: die 171.558 by 257.310 um, with the core inside a margin of
# 2.16 um, and every pin at its position in the table.
set core_size {167.238 252.990}
set pin_table flow/nsol_tile/pins.tsv
set macro_halo 2.0
set macro_gap 2.0
set edge_channel 10.0
# Cell area still to come after the floorplan, as fractions of the synthesized cell area. Scan
# flops are swapped in at the floorplan and counted exactly. In the first run to global route,
# port buffers, electrical and setup repair added 6.4% (6.0% in placement, 0.4% at global
# route), and the two clock trees with hold repair 6.6%.
set repair_allowance 0.065
set clock_tree_allowance 0.065
set tap_cell TAPCELL_ASAP7_75t_R
# the platform's tap distance
set tap_distance 25
set pin_layer M4

# placement
set place_density 0.70
set max_fanout 24
set signal_layers {M2 M7}
# global route capacity reductions by layer (flow/scripts/grt.tcl gives the reason)
set routing_adjustments {M2 0.55 M3 0.45 M4-M7 0.25}
set clock_layers {M4 M7}
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*}

# scan
# Every DFFHQNx1 becomes an SDFHx1 after the floorplan, with SE on scan_en and SI on the flop's
# own QN until the chains are stitched. Chains, stitched by placement later:
#   chain 0 to 6: clk flops, clock-gated ones included, split by location into seven chains of
#                 equal length, scan_in[k] to scan_out[k]
#   chain 7:      the aclk flops, scan_in[7] to scan_out[7]
# No chain ends on the first stage of a reset synchronizer. SDFHx1 has QN only, so each flop
# inverts the shifted data.
set scan_flop SDFHx1_ASAP7_75t_L
set scan_enable_port scan_en
set scan_chains {
  0 clk 1 clk 2 clk 3 clk 4 clk 5 clk 6 clk 7 aclk
}
