=====================================
Trial synthesis and placement, LANES=2
=====================================

The first synthesis of the full RTL at two lanes (``make synth place LANES=2``, RTL of commit
9225e89) decided the lane count and showed where the RTL limits timing.

Synthesis report::

    design            nsol_tile, LANES=2
    cells             130084
    cells w/o buf/tie 122301
    flops             10467 (DFFHQNx1_ASAP7_75t_L)
    macros            16
    cell area         16168.8 um2
    SLVT cells        15716 (12.1%, limit 35%)

The plan estimated 53,000 cells. A lane alone maps to about 35,000 cells, most of them in the
two exact 24 by 24 complex multiply trees and the 32 by 24 reciprocal multiply, and the
injection unit to about 25,000. We corrected the planned size rather than cut the
arithmetic, and took the plan's rule for the lane count: one lane comes nearer 50,000 cells
(see the one-lane record).

Placement at SS, after repair, ideal clocks::

    tns max -57079.16
    wns max -201.93
    Design area 29611 um^2 53% utilization.

    -201.9  35  g_lane[0].u_lane.limit_im[10] -> g_lane[0].u_lane.u_close_multiplier.re_low[45]
    -198.6  40  g_lane[0].u_lane.operand_coefficient[2] -> g_lane[0].u_lane.u_entry_multiplier.im_high[35]
    -180.3  31  u_machine_mem.u_macro/rd_out[120] -> u_injection.u_integrator.acceleration[27]
    -179.6  31  u_injection.u_next_injection.current_im_sum[3] -> u_injection.u_next_injection.current_im_wide[28]

The worst paths ran 31 to 40 cells deep through the first stage of each multiplier, where the
partial products and half of the carry-save tree shared one cycle, and through the integrator
and next-injection adders behind unregistered macro outputs. The fixes that followed in the
RTL: the first multiplier stage holds only the eight narrow partial products and the second
does all the adding; macro outputs are registered before arithmetic; subtraction is done as
an inverted operand with a carry-in. The flow maps adders to a Kogge-Stone tree instead of
the platform's full-adder chain.

Not run on this netlist: clock tree, routing, sign-off timing. A later two-lane run of the
newer RTL (same flow) was stopped during repair because the scan enable, freed from case
analysis for electrical repair, was still unconstrained in the timing repair that followed
(WNS -1,348 ps at scan flop SE pins); the placement script now reads the functional
constraints again before timing repair.
