# nsol_tile ECO settings

# Repair on the flow's extracted parasitics aims this far (ps) above the target, for the
# difference to sign-off's timing. After the first ECO the flow read +3.1 ps of hold slack at FF
# on a load port register where sign-off read -3.7 ps, so hold gets that difference and a bit.
set eco_setup_margin 5
set eco_hold_margin 11

# The tree's leaf buffers that also drive macro clock pins carry two macro pins on top of their
# registers. Their registers' clock slew reached 80 ps at TT against the 60 ps limit, so these
# leaves get a buffer twice as strong as the tree's leaf cell.
set macro_clock_pin_names {clk rclk wclk}
set macro_leaf_buffer BUFx16f_ASAP7_75t_L
