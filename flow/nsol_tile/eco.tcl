# nsol_tile ECO settings

# Repair on the flow's extracted parasitics aims this far (ps) above the target. The session
# holds SS and FF together, and there the port budgets count from another reference register
# than in sign-off's sessions of one corner each. On run pass2 that made the hold of a load
# port path read 8.5 ps kinder at FF (9.6 ps against 1.1 ps), while register paths read within
# 0.3 ps. Hold repair therefore aims 11 ps high on paths from or to a port, the residual and
# 2.5 ps for the wires that buffers would bring, and 3 ps on the others. Setup at SS read the
# same in both, so setup keeps 3 ps.
set eco_setup_margin 3
set eco_hold_margin 3
set eco_port_hold_margin 11

# Delay buffer for port paths still short after the threshold-voltage swaps, one at a capturing
# pin and round, as at global route
set eco_hold_buffer BUFx2_ASAP7_75t_R

# Repair by threshold voltage, and the buffering of port paths, look at every path below its
# margin this many times at most.
set eco_repair_rounds 8

# aclk match buffers move between threshold voltages until the mean insertion of aclk is this
# close to that of clk at SS (ps).
set aclk_match_tolerance 2.0
set aclk_fast_flavour SL
set aclk_slow_flavour R
