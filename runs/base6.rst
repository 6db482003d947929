=====================================
Run base-6: clean run of the base outline
=====================================

Run base-6 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` from a clean clone of commit
c937a18, with ``build/`` an empty link, started at 00:36 UTC on 15 cores and 47 GB. Against
run base-5 its flow hangs the macro clock leaves one tree level up (trial macro-level),
raises the global route's port-path hold margin to 30 ps, buffers only the short paths in
the ECO and, in this commit, routes the whole die again when the ECO buffers (since reverted,
see ``base5.rst``, trial eco-incremental).

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, global placement, placement
     - 15 s, 238 s, 288 s
     - 96 operand registers moved 37.8 um on average, 757 buffers removed
   * - clock trees
     - 933 s
     - 2,082 hold buffers (base-5: 2,519), aclk matched with 8 buffers; setup +7.4 ps at SS
       and hold +6.6 ps at FF after legalization; TT: setup +172.6 ps, hold +16.3 ps, clock
       slew 28.1 ps, aclk 6.7 ps before clk
   * - global route
     - 1,192 s
     - 0 overflow; setup -32.7 ps before repair and -5.0 ps after (base-5: -18.6 ps), hold
       +7.3 ps at FF; 50 hold buffers and 293 port-path buffers to 30 ps, 10 endpoints left
       below their margins where a buffer would have broken setup; 21,722 um2 (51%)
   * - detailed route
     - 2,904 s
     - 10,176 -> 1,361 -> 811 -> 16 -> 0 violations, peak 35.9 GB; 500,434 um of wire,
       815,740 vias, no antenna violation; setup +20.7 ps at SS, hold +0.1 ps at FF in the
       flow's session (a shift path's SI pin, functional mode)
   * - ECO
     - see below
     -

The ECO's own lines (``eco_timing.txt``)::

  aclk offset at SS before matching: 5.7 ps
  aclk offset at SS after matching: -0.1 ps
  setup repair by threshold voltage: 0 cells to faster twins
  hold repair by threshold voltage: 0 cells to slower twins
  hold endpoints still below their margins, 3 ps or 11 ps on port paths (scan_en and test_mode free): 2
    u_load_port.word_port[65]$_DFF_P_/SI              0.10  (margin 3)
    u_injection.u_integrator.operand_a[8]$_DFF_P_/SI   2.88  (margin 3)
  hold buffers: repair_timing for 2 register endpoints below 3 ps, 0 at port path pins
  hold endpoints below their margins after buffering: 0
  cells new, resized or moved: 2, nets routed again: 4

No port path fell below the ECO's 11 ps margin after routing (base-5: two, at 4.9 and 5.9 ps),
so the 30 ps margin at global route covered the loss measured on base-5. Two shift paths
needed a buffer each, which in this commit routed the die again (wires of 87,694 nets taken
out): 10,051 -> 1,274 -> 708 -> 26 -> 0 violations in 39.5 min, peak 38.0 GB. The stage took
2,719 s; after it the flow's session read setup +21.97 ps at SS and hold +4.57 ps at FF.

The final stage (18 s), the GDS (705,544 cells of 151 masters, 892,038 vias, 461 pins) and
the views followed.

Sign-off
========

``signoff run signoff/nsol_tile.toml -j 8 --record``, inside the run, about 18 minutes::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  SIGNOFF PASS nsol_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(Seven of the 27 passing lines are shown.) The lock was not compared because the run's clone
lay outside the project's folder; ``signoff lock`` in the project's checkout printed LOCK
PASS, with the locked limits file unchanged in ``signoff/``. The run wrote
``runs/signoff.csv``.

Figures of the sign-off (``report.json``): setup +21.97 ps at SS, +206.4 ps at TT, +281.4 ps
at FF; hold +17.7 ps at SS, +9.9 ps at TT, +4.57 ps at FF; clock skew 75.2 ps, port skew
24.7 ps, clock slew 29.3 ps at TT; clk and aclk mean arrivals 298.3 and 297.8 ps at SS, 225.1
and 222.4 ps at TT, 183.3 and 177.8 ps at FF; cell area 11,651 um2 (51.3%); 500,410 um of
wire on M2 to M7, 815,525 vias, 0 router violations, 0 DRC markers beyond a stock block's;
power 79.96 mW at TT (60.9 mW in the macros); static drop 1.30% (9.09 mV).

Worst setup path at SS (``make timing-reports``, ``func_SS.txt``, shortened)::

  Startpoint: g_lane[0].u_lane.limit_pivot[8]$_DFF_P_
  Endpoint: g_lane[0].u_lane.u_close_multiplier.im_im_low[38]$_DFF_P_
                          316.63  316.63   clock network delay (propagated)
                                 1395.92   data arrival time
                          268.57 1444.57   clock network delay (propagated)
                          -35.00 1409.57   clock uncertainty
                          -18.18 1417.89   library setup time
                                   21.97   slack (MET)

Worst hold path at FF (``func_FF.txt``), a shift path between chain neighbours::

  Startpoint: u_injection.u_integrator.product_sum[25]$_DFF_P_
  Endpoint: u_injection.u_integrator.sine[5]$_DFF_P_
                          182.39  182.39   clock network delay (propagated)
       4    3.61   25.76   36.04  218.44 v .../product_sum[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   25.83    0.69  219.13 v .../sine[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                          202.49  202.49   clock network delay (propagated)
                           10.00  212.49   clock uncertainty
                           -2.90  209.59   clock reconvergence pessimism
                            4.98  214.56   library hold time
                                    4.57   slack (MET)

Correlation of the flow with sign-off
=====================================

``make timing-reports`` times each mode at each corner in a session of its own, as sign-off
does, on the final database and the views' SPEF. Functional mode, ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - setup, flow
     - setup, sign-off
     - hold, flow
     - hold, sign-off
   * - SS
     - 22.0
     - 21.97
     - 17.7
     - 17.68
   * - TT
     - 206.4
     - 206.38
     - 9.9
     - 9.95
   * - FF
     - 281.4
     - 281.44
     - 4.6
     - 4.57

The ECO's own session of SS and FF read +21.97 ps and +4.57 ps, the same as sign-off. Before
this run, on pass2, the flow had read hold 6.8 ps kinder than sign-off; the worst hold paths
of base-6 are register paths, where the port-budget reference does not enter. In shift mode the
flow's reports read setup 3,917.6 / 4,239.6 / 4,415.6 ps and hold 27.0 / 13.6 / 6.0 ps at SS
/ TT / FF, where sign-off's report gives 3,912.4 / 4,236.1 / 4,412.9 ps and 17.7 / 9.9 /
4.6 ps; the shift-mode gap was not looked into.

IR drop
=======

``make ir-maps`` (commit d3e162a, run by hand on this run's sign-off output, since c937a18
does not have the target) reads sign-off's voltage files at TT:

::

  ir_map VDD pins 705544 worst_drop_mv 8.49 worst_drop_pct 1.21 at 81.56 83.90 um on M1 mean_drop_mv 2.12
  ir_map VSS pins 705544 worst_drop_mv 9.09 worst_drop_pct 1.30 at 81.56 120.24 um on M1 mean_drop_mv 2.43

.. image:: images/ir_vss_base6.png
   :width: 250

The VSS map (red = 9.09 mV, grey = no pin): the worst pins are on the centre column's upper
macro; the standard cells west of the centre show more drop than those east of it.

The project's own checks
========================

- ``bumps-check``: the feed points from the final layout equal ``signoff/nsol_tile.bumps.toml``
  (45 a rail).
- ``four-state``: passes, 400 cycles, every control output known.
- ``scan-shift``: passes on the final netlist, 8 chains (7 of 1,115 or 1,116 flops on clk, 1
  of 137 on aclk), 0 mismatches ("SCAN PASS").
- ``check-layout``: failed one item in the run, "16 macro clock pins on leaves of their own at
  the register level of the clk tree", because the check still expected the register level
  that commit 44b0f3b had left. Commit e901b69 makes the check follow the clock settings; run
  by hand on base-6's ``final.odb`` it passes every item (utilization 51.34%, SLVT 4,781 of
  86,475 cells, 5.5%, 459 signal pins on their edges on M4, 8 chains, aclk 2.4 ps before clk
  at SS against the bound of 10 ps), and on base-5's ``cts.odb`` (register-level leaves) it
  fails on all 16 pins. ``make check-layout-bad`` on base-6's ``final.odb`` with the corrected
  check: both damaged copies fail with every expected line (20 of 20).

After the base's checks the run went on into the outline revision (``signoff-b``); its
floorplan moved the east edge 14.04 um west and the centre group 7.02 um. That part had not
finished when this record was written.
