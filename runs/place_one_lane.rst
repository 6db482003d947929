================================
Synthesis and placement, LANES=1
================================

``make place LANES=1`` on commit 84156bd (8 threads for synthesis, 6 for placement). This is
the run that the README's figures come from.

Synthesis (460 s)::

    design            nsol_tile, LANES=1
    cells             75944
    cells w/o buf/tie 71694
    flops             7946 (DFFHQNx1_ASAP7_75t_L)
    macros            14
    cell area         9771.2 um2
    SLVT cells        6368 (8.4%, limit 35%)

The floorplan sizes the core from the synthesized area with the scan swap counted exactly
and allowances for repair (12%) and the clock tree (2%)::

    synthesized cell area      9994.8 um2 (7946 flops)
    scan flop growth            579.3 um2
    repair allowance           1199.4 um2 (12% of cells)
    clock tree allowance        199.9 um2 (2% of cells)
    macro area                 9842.5 um2
    tap area                    227.3 um2
    core                    168.10 x 252.18 um
    planned utilization     52.0%

Placement at SS after repair, ideal clocks, scan flops and clock gates in, 5% derates and
35 ps setup uncertainty::

    tns max -159.75
    wns max -9.51
    Design area 21101 um^2 50% utilization.
    cells 81368, SLVT 2467 (3.0%, limit 35%)

    -9.5  27  g_lane[0].u_lane.decode_word[48] -> g_lane[0].u_lane.decode_word[17]
    -6.3  21  g_lane[0].u_lane.limit_pivot[12] -> g_lane[0].u_lane.u_close_multiplier.im_im_high[38]
    -5.0  21  g_lane[0].u_lane.operand_coefficient[10] -> g_lane[0].u_lane.u_entry_multiplier.im_re_high[29]
    -3.2  16  u_injection.u_next_injection.voltage1[45] -> u_injection.u_next_injection.magnitude_sum[36]

Timing repair ran from -240 ps to -5.5 ps in 119 s. The rest is the scoreboard lookup into
the decode register and the first multiplier stages, within 10 ps of the period, so the
target of the trial netlist (WNS no worse than -60 ps) is met. Hold at FF is -11.7 ps on the
AXI and boundary input registers, whose inputs have no clock tree yet to hold against; hold
repair belongs after the tree. Shift mode: setup +4,129 ps, hold -11.7 ps on the same
ports. 29 scan-enable pins exceed the 320 ps slew limit by up to 12 ps.

The flow's own checks after global placement (``make ci-flow``) pass: no constraint that
matches nothing, no unconstrained endpoint, macros legal, supplies connected; the floorplan
check passes utilization (49.6% now, 52.9% with the allowances), 14 macros in R0 or MY with
2 um halos, pins on their edges and layers, 7,946 scan flops (7,809 on clk, 137 on aclk).
``signoff run --early`` on this database passes lock, placement (taps), exceptions,
constrained and sdc.

The layout picture is ``images/place_lanes1.png``: the factor banks form the west and east
columns, the register files the spine, and the injection and machine-state memories the
north centre. The lane's logic fills the middle; the injection unit and control sit south.

The same synthesis inputs (the stamp's hashes match) gave 76,579 cells (72,070 without
buffers and ties, 7.2% SLVT) in a CI run of ``.ci/run`` in a fresh clone, which took 9.5
minutes in all. We have not found why the two syntheses differ; until we do, cell counts are
quoted with the run that made them.

Not run yet: clock tree, routing, extraction, sign-off timing, power and IR.

Second run, smaller repair allowance
------------------------------------

Repair in this run added about 6% of the cell area with setup within 10 ps (9% at two
lanes), not the 12% allowed, so the core came out at 49.6% before the tree. The allowance is
now 7%, repair_design keeps a 10% slew and capacitance margin, and the floorplan check counts
timing-driven global placement as repaired. Run place-1lane-b (same RTL, ``make place``)::

    repair allowance            699.6 um2 (7% of cells)
    core                    166.32 x 249.48 um
    planned utilization     51.9%

    tns max -75.16
    wns max -8.38
    Design area 21243 um^2 51% utilization.
    cells 82112, SLVT 2441 (3.0%, limit 35%)

    -8.4  23  g_lane[0].u_lane.limit_pivot[11] -> g_lane[0].u_lane.u_close_multiplier.re_im_low[44]
    -5.9  22  g_lane[0].u_lane.operand_coefficient[24] -> g_lane[0].u_lane.u_entry_multiplier.re_im_low[34]

Utilization after placement is 51.2%, 51.7% with the clock-tree allowance still to come. The
remaining misses sit where the sat32 and pivot registers fan out to every Booth row of the
close multiplier. The layout picture is this run's.
