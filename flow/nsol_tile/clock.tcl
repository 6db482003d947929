# nsol_tile clock tree settings

# tree cells and clustering
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_estimate_layer M5

# The SRAM and register file clock pins, which are hung on the register tree's leaves
set macro_clock_pin_names {clk rclk wclk}

# aclk's root gets buffers of about 20 ps each at SS until its mean insertion is within half
# of that of clk's.
set clock_match_buffer BUFx4_ASAP7_75t_L
set clock_match_step 20

# repair after the tree
# In the first run to global route, legalization and rerouting after repair took 14 ps of
# setup slack back, so repair aims 10 ps above the target.
set setup_margin 10
set hold_margin 10
# Hold on paths from or to a port aims at this margin at global route, with buffers of this
# cell at the capturing pins (flow/scripts/grt.tcl gives the reason). On run base-5 the worst
# input path, load_data[62] to u_load_port.word_port[62], had 22.2 ps at FF at global route and
# 4.9 ps after detailed route: the global-route estimate gave its port wire 18.8 fF, extraction
# 11.5 fF, and the data arrived 17.3 ps earlier against a capture clock as early as before. The
# margin covers that loss and the ECO's 11 ps port margin.
set grt_port_hold_margin 30
set port_hold_buffer BUFx2_ASAP7_75t_R

# Each macro clock pin gets a leaf buffer of its own.
set macro_clock_buffer BUFx12_ASAP7_75t_L
# That leaf hangs this many tree levels above the nearest register leaf, so that the macro is
# clocked before its registers.
set macro_clock_levels_up 1
