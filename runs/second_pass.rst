==========================================
Second pass to GDS and the first sign-off
==========================================

Run ``pass2``: ``make grt``, ``make route``, ``make eco`` and ``make final`` at LANES=1 from
commit 791da8c (8 threads, 12 for detailed routing), then ``signoff run
signoff/nsol_tile.toml -j 8 --record``. It has all fixes of the first pass (the die at
aspect 1.5, the tie net rename, one tie cell a constant, 6.5% allowances, wider M8 and M9
straps, a 10 ps setup margin after the tree).

Synthesis gave 76,755 cells (72,070 without buffers and ties, 10,002.4 um2), 176 more than
before because every constant input now has its own tie cell. The floorplan sized the core
at 167.24 by 252.99 um in a die of 171.56 by 257.31 um (aspect 1.4998) for a planned 51.9%.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Utilization
     - Time
   * - placement, ideal clocks
     - -17.5
     - -188
     - -1.9 (shift)
     - 50%
     - 221 s
   * - clock trees, after repair
     - +10.1
     - 0
     - +8.0
     - 52%
     - 639 s
   * - global route, after repair
     - -21.9
     - -283
     - +6.4
     - 52%
     - 936 s
   * - detailed route, extracted
     - +8.0
     - 0
     - -12.7
     - 52%
     - 2,808 s
   * - ECO, extracted
     - +8.0
     - 0
     - +3.1
     - 51.9%
     - 2,680 s

Setup is at SS and hold at FF, from the flow's own OpenRCX extraction read in a fresh
session. The clock tree stage matched ``aclk`` with eight root buffers (322.5 ps against
126.5 ps before, 322.0 ps and 323.5 ps after repair at SS) and put in 6,212 hold buffers
(2.1% of the area). Global routing had no overflow at 15.7% of the M2 to M7 resources and
630,633 um of wire. Detailed routing ended with no violation after its iterations (peak
35 GB, 7 h 27 min of CPU time in 47 minutes).

The worst setup paths at global route were the first stage of the entry multiplier, fed
from the solution copy's read data, and the close multiplier, fed from the reciprocal pivot::

    -21.92 g_lane[0].u_copy.rd_data[22] -> g_lane[0].u_lane.u_entry_multiplier.re_im_high[34]
    -19.25 g_lane[0].u_lane.limit_pivot[7] -> g_lane[0].u_lane.u_close_multiplier.re_im_low[43]

Both met after detailed routing, where the extracted wires came out lighter than the global
route estimates. The hold misses after routing were on input port registers of the load
port and the AXI slave, behind ports whose minimum input delay is 0. The ECO stage repaired
them on the extracted parasitics with a 5 ps margin with three hold buffers. With the cells
that legalization moved for them, 22 cells and 44 nets changed, and the incremental detailed
route still ran over the whole die (45 minutes, no violation at the end)::

    eco: 22 cells new, resized or moved, 44 nets to route again
    after the ECO
    worst slack max 7.97
    worst slack min 3.10

Power and IR were first run by sign-off on the routed database before the ECO (a scratch
configuration that pointed at it): 79.9 mW on the workload at TT, 1.22% worst drop on VDD
from the 45 feed points of the bumps, both checks passing.

The layout picture is ``images/final_pass2.png``.

Sign-off
========

``signoff run signoff/nsol_tile.toml -j 8 --record`` on the final database took 20 minutes
and ended in SIGNOFF FAIL with 26 checks passed, two failed and frozen, antenna, rebuilt,
levels, faults and record not applicable::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.003702 ns (at least 0), load_data[61] to
          u_load_port.word_port[61]$_DFF_P_/D; 2 of 17148 endpoints miss, by 0.00652 ns in all
    FAIL  clocks       14 of 16 items passed
          fail slew/func/TT: 80.299 ps (at most 60), u_injection.u_integrator.product_carry[8]$_DFF_P_/CLK;
          59 of 7946 pins over

The shift mode fails on the same two items. Everything else passed, among them equiv, rtl,
gatesim on both netlists, crossings, structure, routing (no marker), drc (no marker beyond
the stock block's 82,288), lvs, grid, power and ir.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (func)
     - +7.5 / +190.5 / +268.7 ps
   * - hold slack, SS / TT / FF (func)
     - +8.0 / +7.6 / -3.7 ps
   * - mean clock arrival at SS, clk / aclk
     - 291.5 / 303.6 ps
   * - clock skew, port register skew
     - 73.7 ps, 29.5 ps
   * - power on the workload at TT
     - 80.0 mW (61.0 mW of it in the macros)
   * - worst static IR drop
     - 1.30% (9.1 mV)
   * - utilization, die
     - 51.9%, 171.56 x 257.31 um (44,144 um2)
   * - wire length, vias
     - 499,856 um, 870,729

The hold miss is 6.8 ps worse than the flow's own reading after the ECO. The slew misses are
all under leaf buffers (BUFx8) that also drive macro clock pins: a session on sign-off's TT
parasitics found eight such leaves with register pins over 55 ps. The clock tree stage joins
the 16 macro clock pins to 12 leaves after the tree is built, so the builder never sized those
leaves for them. A second ECO round gives all 12 leaves BUFx16f and repairs hold with an
11 ps margin.

Second ECO round
================

``eco.tcl`` with the new settings ran on the same routed database (its own folder, then
copied in as ``eco.odb``; ``make final`` and ``make views`` followed). It sized the 12 leaves
up, repaired hold with 11 ps of margin and routed 1,043 nets again, 49 minutes in all,
ending with no routing violation::

    eco: 12 macro clock leaves resized to BUFx16f_ASAP7_75t_L
    eco: 522 cells new, resized or moved, 1043 nets to route again
    after the ECO
    worst slack max 7.97
    worst slack min 6.60

The whole ``signoff run`` on it (20 minutes, ``--record``) passed slack, and the clock slew
fell from 80.3 ps on 59 pins to 62.2 ps on two::

    PASS  slack        (hold at FF +1.1 ps, at SS +9.5 ps; setup at SS +7.5 ps)
    OPEN  clocks       14 of 16 items passed
          fail slew/func/TT: 62.204 ps (at most 60), u_injection.u_integrator.product_carry[8]$_DFF_P_/CLK;
          2 of 7946 pins over

Every other check passed as before: power 80.0 mW, worst drop 1.30%, utilization 52.0%,
no routing or DRC marker, lvs, equiv and gatesim. The project's own checks on the final
database: ``make scan-shift`` and ``make bumps-check`` pass, and ``make check-layout`` fails
only on the ``aclk`` offset, 10.4 ps against its 10 ps bound (1.5 ps after the clock tree
stage). The remaining slew and the offset are open in ``signoff/pending``.

A second whole run without ``--record``, against the pending list above, ended in SIGNOFF
OPEN: 28 checks passed (record within 2% of ``runs/signoff.csv``), clocks open, and frozen,
antenna, rebuilt, levels and faults not applicable.
