==========================================================
Run base-8: the base outline from one clean make signoff
==========================================================

Run base-8 is ``make signoff NUM_THREADS=8 ROUTE_THREADS=12`` of commit f021e31 in a clean
clone at ``/work/clean9``, beside the project's checkout so that the locked limits are found,
with ``build/`` an empty link to a new folder. It started at 11:51 UTC on 15 cores and 47 GB,
ran under ``/usr/bin/time -v``, and was the only flow job on the machine until it ended. No
stage was run by hand and nothing was copied into the build folder.

Against run base-7 (commits 7308c75 and 193acfb), commit f021e31 changes only what ``make
signoff`` covers: it now ends after the base outline's sign-off and checks, and ``make
signoff-all`` runs it and then the revision's ``make signoff-b``. Every stage script and
setting is that of commit 193acfb, with the ECO's whole-die route.

Verdict
=======

``make signoff`` ended with exit status 0 after 2 h 33 min 8 s (wall), with a peak resident
size of 38.1 GB (38,126,820 kB, in the ECO's detailed route) and 718% CPU on average.

Sign-off, inside the run (``signoff run signoff/nsol_tile.toml -j 8 --record``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 33 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        15 of 15 items passed, 54 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  crossings    3 of 3 items passed, 91 s
  PASS  coverage     3 of 3 items passed, 121 s
  PASS  equiv        6 of 6 items passed, 141 s
  PASS  placement    4 of 4 items passed, 226 s
  PASS  lvs          7 of 7 items passed, 289 s
  PASS  grid         7 of 7 items passed, 352 s
  PASS  parasitics   3 of 3 items passed, 427 s
  PASS  electrical   13 of 13 items passed, 427 s
  PASS  slack        36 of 36 items passed, 428 s
  PASS  corners      11 of 11 items passed, 428 s
  PASS  gatesim      22 of 22 items passed, 746 s
  PASS  macros       15 of 15 items passed, 747 s
  PASS  exceptions   3 of 3 items passed, 758 s
  PASS  constrained  19 of 19 items passed, 758 s
  PASS  clocks       16 of 16 items passed, 758 s
  PASS  sdc          21 of 21 items passed, 758 s
  PASS  power        4 of 4 items passed, 803 s
  PASS  ir           2 of 2 items passed, 1040 s
  PASS  routing      6 of 6 items passed, 1052 s
  PASS  rtl          6 of 6 items passed, 1106 s
  PASS  drc          3 of 3 items passed, 1125 s
  PASS  mutants      2 of 2 items passed, 1140 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=76755 die_area_um2=44144
    core_area_um2=42310 cell_area_um2=11651 wire_length_um=5.0041e+05 power_mw=79.959
    period_ns=1.176 setup_slack_ns=0.021971 hold_slack_ns=0.004567 timed_endpoints=34642
    exceptions=4 excepted_endpoints=0 iteration_cycles_times_lanes=2150
  SIGNOFF PASS nsol_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

(The ``figures:`` line is wrapped here.) The lock was compared and passed. The run rewrote
``runs/signoff.csv``; its content equals the committed file, so the committed file is this
run's.

The project's own checks, in the run on its final database:

- ``timing-reports``: six sessions; summary lines below.
- ``ir-maps``: VDD 8.49 mV (1.21%) worst at (81.56, 83.90) um, VSS 9.09 mV (1.30%) at
  (81.56, 120.24) um, both on M1.
- ``bumps-check``: the feed points from the final layout equal
  ``signoff/nsol_tile.bumps.toml`` (empty diff).
- ``check-layout``: ``check_floorplan: all passed``; utilization 51.34%, SLVT 4,781 of
  86,475 cells (5.5%), 459 signal pins on their edges on M4, supply pins on M9, 7,946 scan
  flops (clk 7,809, aclk 137) in 8 chains.
- ``four-state``: ``FOUR-STATE PASS: 400 cycles, every control output known``.
- ``scan-shift``: ``SCAN PASS``; chains 0 to 6 of 1,115 or 1,116 flops on clk and chain 7 of
  137 on aclk, 0 mismatches.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - about 75 s
     - 76,755 cells, 10,002.4 um2, 7,946 flops
   * - floorplan, global placement, placement
     - 14.0 s, 192.6 s, 242.1 s
     -
   * - clock trees
     - 750.9 s
     - TT: setup +172.6 ps, hold +16.3 ps, clock slew 28.1 ps, aclk 6.7 ps before clk
   * - global route
     - 1,055.9 s
     - TT: setup +171.1 ps, hold +17.4 ps
   * - detailed route
     - 2,502.1 s
     - 0 violations; 815,740 vias; setup +20.68 ps at SS, hold +0.10 ps at FF in the flow's
       session
   * - ECO
     - 2,372.6 s
     - aclk matched again (5.7 ps -> -0.1 ps at SS); 2 hold buffers at the shift-path pins
       ``u_load_port.word_port[65]$_DFF_P_/SI`` (0.10 ps) and
       ``u_injection.u_integrator.operand_a[8]$_DFF_P_/SI`` (2.88 ps), both under the 3 ps
       register margin; wires of 87,694 nets taken out and the die routed again; after it
       setup +21.97 ps at SS, hold +4.57 ps at FF
   * - final
     - 15.7 s
     - GDS of 705,544 cells of 151 masters, 892,038 vias, 461 pins
   * - sign-off
     - 1,140 s
     - above

Every figure equals run base-7's and run base-6's. The final layout picture and the IR maps
are byte for byte those of run base-6 (same checksums), so ``images/final_base6.png`` and
``images/ir_vss_base6.png`` stand for this run too and are not committed again. Detailed
routing took 2,502 s here against 3,077 s in base-7, which shared the machine with other
jobs.

Worst paths
===========

From sign-off's reports of the functional mode (slack in ns)::

  setup, SS
  0.0220 clk  g_lane[0].u_lane.limit_pivot[8]$_DFF_P_ -> g_lane[0].u_lane.u_close_multiplier.im_im_low[38]$_DFF_P_
  0.0223 clk  g_lane[0].u_copy.rd_data[27]$_DFF_P_ -> g_lane[0].u_lane.u_entry_multiplier.im_re_low[25]$_DFF_P_
  0.0223 clk  g_lane[0].u_lane.limit_im[10]$_DFF_P_ -> g_lane[0].u_lane.u_close_multiplier.im_re_high[41]$_DFF_P_
  hold, FF
  0.0046 clk  u_injection.u_integrator.product_sum[25]$_DFF_P_ -> u_injection.u_integrator.sine[5]$_DFF_P_
  0.0050 clk  u_injection.u_next_injection.admittance_sum[38]$_DFF_P_ -> u_injection.u_next_injection.magnitude_carry[26]$_DFF_P_
  0.0057 clk  u_injection.u_port.forward_seen$_SDFF_PN0_ -> u_injection.u_next_injection.voltage1[12]$_DFF_P_

The setup paths are the entry and close multipliers' first stages, as in every run since
base-4. The hold paths are shift paths into SI pins.

``make timing-reports`` in the run::

  summary mode func corner FF setup_ps 281.4 tns_ps 0.0 hold_ps 4.6 clk_insertion_ps 183.3 aclk_insertion_ps 177.8 aclk_offset_ps -5.5 clock_slew_ps 25.1 clock_slew_over 0
  summary mode func corner SS setup_ps 22.0 tns_ps 0.0 hold_ps 17.7 clk_insertion_ps 298.3 aclk_insertion_ps 297.8 aclk_offset_ps -0.4 clock_slew_ps 38.8 clock_slew_over 0
  summary mode func corner TT setup_ps 206.4 tns_ps 0.0 hold_ps 9.9 clk_insertion_ps 225.1 aclk_insertion_ps 222.4 aclk_offset_ps -2.8 clock_slew_ps 29.3 clock_slew_over 0
  summary mode shift corner FF setup_ps 4412.9 tns_ps 0.0 hold_ps 4.6 ...
  summary mode shift corner SS setup_ps 3912.4 tns_ps 0.0 hold_ps 17.7 ...
  summary mode shift corner TT setup_ps 4236.1 tns_ps 0.0 hold_ps 9.9 ...

Residual of the flow against sign-off, endpoint by endpoint
===========================================================

After the run, ``make slack-residual`` (commits 9d2be95 and 0a0f78c; ``flow/scripts/endpoint_slacks.tcl``
and ``scripts/slack_residual.py``) was run on this run's build folder, with ``SIGNOFF_DIR``
set to its sign-off output: six sessions of the flow (each mode at SS, TT and FF, one corner a
session, the same set-up as ``make timing-reports``), each reading the setup and hold slack at
every endpoint that sign-off timed (17,321 in functional mode) and setting it beside
sign-off's slack at the same endpoint.

- On the final layout with the flow's extraction (``views/nsol_tile.spef``), the flow reads
  within 0.005 ps of sign-off at every endpoint, in every class (input-port paths, output
  ports, register paths), both checks, both modes and all three corners
  (``flow_kinder_ps 0.00 largest_abs_ps 0.00`` on all 36 lines). Flow and sign-off extract with
  the same ASAP7 rules file; the flow also reads one extraction for all corners, which sign-off
  does too (its three SPEF files are equal).
- On the routed database before the ECO (``RESIDUAL_DB=route.odb``,
  ``RESIDUAL_SPEF=route.spef``), the difference is what the ECO's whole-die route moves. At FF
  in functional mode (``scripts/slack_residual.py --below``, on the same tables):

  .. list-table::
     :header-rows: 1

     * - Endpoints (hold slack before the ECO)
       - Count
       - Largest loss of hold through the ECO's route
     * - register paths below 10 ps
       - 61
       - 0.95 ps (``current_carry[16]/SI``, 8.24 -> 7.29 ps)
     * - register paths below 20 ps
       - 6,375
       - 1.91 ps (``magnitude_sum[18]/SI``, 10.79 -> 8.88 ps)
     * - input-port paths below 20 ps
       - 13
       - 2.28 ps (``u_load_port.word_port[61]/D``, 16.84 -> 14.56 ps)
     * - input-port paths, any slack
       - 213
       - 3.17 ps (``u_load_port.quarter[0]/D``, 24.05 -> 20.88 ps)
     * - register paths, any slack
       - 16,935
       - 10.26 ps (``u_boundary.in_word_port[34]/SI``, 48.35 -> 38.09 ps)

  At SS and TT the losses below 20 ps are at most 1.00 ps. The largest differences the other
  way (up to 22 ps at TT) are the two endpoints that the ECO buffered.

The ECO's margins follow from this: the flow's session and sign-off read the same slack, so
the margin has only the ECO's own route to cover. The register margin of 3 ps covers the
largest loss seen near zero slack (1.91 ps below 20 ps) with 1.1 ps to spare. The port-path
margin of 11 ps, set against run pass2's 8.5 ps residual of a two-corner session, is about
three times the largest loss on any input-port path (3.17 ps); a margin of 4 ps would cover it.
The margins are left as they are in this commit, since the ECO is signed off with them and
lowering the port margin can only remove buffers that the ECO did not insert in this run (it
inserted none on port paths).

The revision after it
=====================

When ``make signoff`` had ended, ``make signoff-b NUM_THREADS=8 ROUTE_THREADS=12`` was started
at 14:27 UTC in the same clone and build folder: the outline revision from base-8's final
database, with the stage scripts of commit 193acfb, which run base-7's revision part used.
Together the two commands are what ``make signoff-all`` runs, though in two invocations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, placement, global route
     - 10.8 s, 118.4 s, 422.4 s
     - 207 east pins moved by -14.040 um
   * - detailed route
     - 3,379.5 s
     - 0 violations; setup +16.25 ps at SS, hold +1.16 ps at FF in the flow's session
   * - ECO
     - 3,981.5 s
     - 1 cell to its slower threshold twin and 1 hold buffer at
       ``u_injection.u_integrator.sine[5]$_DFF_P_/SI`` (1.16 ps, margin 3 ps); whole-die route;
       after it setup +12.24 ps at SS, hold +6.59 ps at FF
   * - final
     - 16.4 s
     -

Sign-off (``signoff run signoff/nsol_tile_b.toml -j 8 --record``)::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 48 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 72 s
  PASS  bench        15 of 15 items passed, 94 s
  PASS  design       14 of 14 items passed, 110 s
  PASS  coverage     3 of 3 items passed, 168 s
  PASS  equiv        6 of 6 items passed, 216 s
  PASS  placement    4 of 4 items passed, 239 s
  PASS  frozen       3 of 3 items passed, 305 s
  PASS  parasitics   3 of 3 items passed, 378 s
  PASS  electrical   13 of 13 items passed, 378 s
  PASS  corners      11 of 11 items passed, 380 s
  PASS  slack        36 of 36 items passed, 380 s
  PASS  lvs          7 of 7 items passed, 422 s
  PASS  grid         7 of 7 items passed, 429 s
  PASS  crossings    3 of 3 items passed, 581 s
  PASS  power        4 of 4 items passed, 669 s
  PASS  exceptions   3 of 3 items passed, 835 s
  PASS  constrained  19 of 19 items passed, 836 s
  PASS  clocks       16 of 16 items passed, 836 s
  PASS  sdc          21 of 21 items passed, 836 s
  PASS  ir           2 of 2 items passed, 984 s
  PASS  macros       15 of 15 items passed, 1020 s
  PASS  gatesim      22 of 22 items passed, 1028 s
  PASS  routing      6 of 6 items passed, 1272 s
  PASS  drc          3 of 3 items passed, 1316 s
  PASS  mutants      2 of 2 items passed, 1339 s
  PASS  rtl          7 of 7 items passed, 1402 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS nsol_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run base-7's revision part: setup +12.24 ps at SS, hold +6.60 ps at FF,
11,656 um2 of cells, 80.06 mW; ``runs/signoff.csv`` as rewritten equals the committed file.

The revision's own checks in the same command: ``ir-maps`` VSS 9.44 mV (1.35%), VDD 8.72 mV
(1.25%); ``bumps-b-check`` passed (empty diff against ``signoff/nsol_tile_b.bumps.toml``), the
first time this check has passed in a run; ``check-revision``: ``check_revision: all passed``
(utilization 56.02%, east edge moved by -14.040 um, 252 west pins at the base's shape, layer
and position); ``scan-shift`` on the revision's netlist: ``SCAN PASS``. ``make signoff-b``
ended with exit status 0 after 2 h 51 min 22 s, with a peak of 36.5 GB (``/usr/bin/time``).
