==========================================
Run base-7: the base outline from make signoff
==========================================

Run base-7 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` in a clean clone of commit
7308c75 at ``/work/clean8``, beside the project's checkout, so that the locked limits are found,
with ``build/`` an empty link, started at 04:04 UTC on 15 cores and 47 GB. Against run base-6
(commit c937a18) the commit routes only the changed nets in the ECO, draws the IR maps in
``make signoff`` and checks the macro clock leaves at the level that the clock settings give.

Part 1: commit 7308c75, stopped in the ECO
==========================================

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, global placement, placement
     - 13 s, 196 s, 254 s
     - 96 operand registers moved 37.8 um on average, 757 buffers removed
   * - clock trees
     - 777 s
     - 891 leaf groups in the chains; aclk matched with 8 buffers (325.9 and 325.4 ps at SS);
       setup +7.4 ps at SS and hold +6.6 ps at FF; TT: setup +172.6 ps, hold +16.3 ps, clock
       slew 28.1 ps, aclk 6.7 ps before clk
   * - global route
     - 1,134 s
     - 0 overflow; setup -32.7 ps before repair and -5.0 ps after, hold +7.3 ps at FF; 293
       port-path buffers to 30 ps
   * - detailed route
     - 3,077 s
     - 16,143 -> 1,614 -> 992 -> 16 -> 0 violations, peak 35.2 GB; 500,434 um of wire, 815,740
       vias; setup +20.7 ps at SS, hold +0.1 ps at FF in the flow's session
   * - ECO
     - stopped after about 30 min
     - the same 2 shift-path buffers as base-6; the route of the 4 changed nets over the kept
       wires stopped in its first pass

Every figure through detailed routing equals run base-6's: the two runs differ in no input of
those stages. The ECO's lines::

  hold endpoints still below their margins, 3 ps or 11 ps on port paths (scan_en and test_mode free): 2
    u_load_port.word_port[65]$_DFF_P_/SI                                                          0.10  (margin 3)
    u_injection.u_integrator.operand_a[8]$_DFF_P_/SI                                              2.88  (margin 3)
  hold buffers: repair_timing for 2 register endpoints below 3 ps, 0 at port path pins
  cells new, resized or moved: 2, nets routed again: 4
      Completing 40% with 456 violations.
  [ERROR DRT-1231] Pin u_injection.u_integrator.sine_next\[36\]$_DFF_P_/SI does not have access point
  Error: eco.tcl, 293 DRT-1231

The pin's net (``_003321_``, from ``sine_next[11]``) was not among the 4 changed nets, and
the flop sits about 10 um from the endpoint that got a buffer. Trial eco-incremental (on run
base-5's database, 3 buffers) had routed clean in this form; here the same form stopped. The
whole-die route of run base-6, on the same cells, had ended clean in 39.5 minutes, about as
long as the incremental route took in that trial. Commit 193acfb therefore takes the ECO back
to routing the whole die when it buffers.

Part 2: commit 193acfb, from the ECO
====================================

The clone was moved forward to commit 193acfb, which changes the ECO's route and, besides it,
only the revision's scripts, the shift-mode report and documents. ``make signoff
NUM_THREADS=8 ROUTE_THREADS=12`` in the same build folder, started at 06:24 UTC, found the
stamps of every stage up to detailed routing unchanged (their inputs' content is the same) and
ran the ECO and everything after it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - ECO
     - 2,609 s
     - the same 2 shift-path buffers; wires of 87,694 nets taken out, 16,053 -> 1,530 -> 943
       -> 31 -> 0 violations in 38.4 min, peak 37.7 GB; the flow's session after it: setup
       +21.97 ps at SS, hold +4.57 ps at FF
   * - final, layout views, timing models
     - 15 s, 35 s, 38 / 36 / 37 s (SS / TT / FF)
     - GDS of 705,544 cells of 151 masters, 892,038 vias, 461 pins
   * - sign-off
     - about 19 min
     - below

Sign-off, inside the run (``signoff run signoff/nsol_tile.toml -j 8 --record``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 133 s
  PASS  lvs          7 of 7 items passed, 298 s
  PASS  slack        36 of 36 items passed, 361 s
  PASS  clocks       16 of 16 items passed, 620 s
  PASS  ir           2 of 2 items passed, 886 s
  PASS  routing      6 of 6 items passed, 1024 s
  PASS  drc          3 of 3 items passed, 1107 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nsol_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(Nine of the 28 passing lines are shown.) With the clone beside the project's checkout the
locked files were compared and the lock passed. The 15 figures that the run wrote to
``runs/signoff.csv`` equal run base-6's to the last digit: setup +21.97 ps at SS, hold
+4.567 ps at FF, 11,651.3 um2 of cells, 500,410 um of wire, 79.96 mW. The final layout
picture and the IR maps are byte for byte those of run base-6 (``images/final_base6.png``,
``images/ir_vss_base6.png``), so they are not committed again.

The project's own checks, in the run on its final database:

- ``timing-reports``: six sessions, summary lines below.
- ``ir-maps``: VDD 8.49 mV (1.21%), VSS 9.09 mV (1.30%) worst, at (81.56, 83.90) and
  (81.56, 120.24) um on M1.
- ``bumps-check``: the feed points from the final layout equal ``signoff/nsol_tile.bumps.toml``.
- ``check-layout``: all passed (``check_floorplan: all passed``): utilization 51.34%, SLVT
  4,781 of 86,475 cells (5.5%), 459 signal pins on their edges on M4, 16 macro clock pins on
  leaves of their own one level above the register level, 8 chains, aclk mean insertion
  301.3 ps against clk 303.7 ps (2.4 ps before clk, bound 10 ps; placement parasitics).
- ``four-state``: ``FOUR-STATE PASS: 400 cycles, every control output known``.
- ``scan-shift``: ``SCAN PASS``, 8 chains (1,116 / 1,115 flops on clk, 137 on aclk), 0
  mismatches.

After them the run went on into the outline revision (``runs/revision_b.rst``).

Correlation of the flow with sign-off, both modes
=================================================

``make timing-reports`` in the run, against the figures in the sign-off's ``report.json``
(ps; setup / hold):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - flow
     - sign-off
     - flow on run base-6, before commit 58fa8bb
   * - func, SS
     - 22.0 / 17.7
     - 21.97 / 17.68
     - 22.0 / 17.7
   * - func, TT
     - 206.4 / 9.9
     - 206.38 / 9.95
     - 206.4 / 9.9
   * - func, FF
     - 281.4 / 4.6
     - 281.44 / 4.57
     - 281.4 / 4.6
   * - shift, SS
     - 3,912.4 / 17.7
     - 3,912.38 / 17.68
     - 3,917.6 / 27.0
   * - shift, TT
     - 4,236.1 / 9.9
     - 4,236.13 / 9.95
     - 4,239.6 / 13.6
   * - shift, FF
     - 4,412.9 / 4.6
     - 4,412.93 / 4.57
     - 4,415.6 / 6.0

The shift-mode gap of run base-6 had one cause. ``scan_en`` is held at 1 in shift mode and
drives the test enable of all 50 clock gates; OpenSTA passes no rising edge through an ICG
whose test enable is held at 1, so the flow's session left every gated register untimed, and
the mean clock arrival at the port registers, to which the port budgets refer, left out the
load-port registers (273.4 ps at SS instead of 298.3 ps). ``timing_report_shift.tcl`` holds
``scan_en`` at its 7,946 other loads and leaves the gates' test enables free. The flow's
figures now lie within 0.05 ps of sign-off's in both modes at every corner. The ECO's own
session of SS and FF read +21.97 ps and +4.57 ps, sign-off's worst figures. Its margins
(3 ps on register paths, 11 ps on port paths) were set against pass2's 8.5 ps residual on a
port path in that two-corner session; the worst paths of this run are register paths, the
port-path residual was not measured again, and the margins stay.

Time and memory
===============

Part 1 (04:04 to 06:08 UTC) took 2 h 4 min with a peak of 39.1 GB (``/usr/bin/time``).
Part 2 took 1 h 15 min from the ECO to the end of the base's checks (06:24 to 07:39 UTC); the
ECO's detailed route peaked at 37.7 GB. The base from a clean clone would thus take about
3 h 20 min on this machine with the whole-die ECO route.
