===================================================
Run base-9: release 1.2, the base outline laid out anew
===================================================

Release 1.2 puts IRQ_MASK into the RTL and repairs three faults: CAP_END and CONVERGED now
enter STATUS with STEP_DONE, the AXI slave passes an access to the core only after its
handshake on the pins, and at two lanes a lane's backward pass waits for every lane's
forward pass. The netlist changes, so the base outline is laid out again from the RTL rather
than patched, and release 1.1's ECO (``eco/``) is not used.

The run is ``make final views NUM_THREADS=8 ROUTE_THREADS=12`` of commit ee9d3e8 in a clean
clone at ``/work/clean11``, beside the project's checkout so that the locked limits are
found, with ``build/`` an empty link to a new folder, and then ``make signoff`` with the same
threads at commit c9e077b in the same clone and folder. The commits between the two change
documents only, so ``make signoff`` found every stage's stamp unchanged, redid no stage and
went straight to the sign-off command, the project's checks and the release bars. Both ran
under ``/usr/bin/time -v``, with no other flow job on the machine.

A first attempt at commit 851d32e stopped in the clock tree stage::

  Error: cts.tcl, 162 chain 3: the path to scan_out[3] also feeds other loads

Placement's repair had put ``scan_out[3]`` on a buffer that also drives the functional loads
of the chain's last flop, so moving the chain's tail to another flop would have cut those
loads off. Commit ee9d3e8 keeps such a flop last and regroups the rest of its chain. In this
run chains 3, 5 and 6 keep their last flop. Synthesis, floorplan and placement were not
redone, since their inputs had not changed.

Verdict
=======

``make final views`` ended with exit status 0 after 2 h 14 min 26 s, with a peak resident
size of 38.1 GB (in the ECO stage's detailed route) and 886% CPU on average.

Sign-off, inside ``make signoff`` (``signoff run signoff/nsol_tile.toml -j 8 --record``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 28 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 57 s
  PASS  bench        16 of 16 items passed, 64 s
  PASS  crossings    3 of 3 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 90 s
  PASS  coverage     3 of 3 items passed, 98 s
  PASS  placement    4 of 4 items passed, 208 s
  PASS  grid         7 of 7 items passed, 304 s
  PASS  lvs          7 of 7 items passed, 343 s
  PASS  parasitics   3 of 3 items passed, 476 s
  PASS  electrical   13 of 13 items passed, 476 s
  PASS  slack        36 of 36 items passed, 478 s
  PASS  corners      11 of 11 items passed, 478 s
  PASS  power        4 of 4 items passed, 718 s
  PASS  exceptions   3 of 3 items passed, 720 s
  PASS  constrained  19 of 19 items passed, 720 s
  PASS  clocks       16 of 16 items passed, 720 s
  PASS  sdc          21 of 21 items passed, 720 s
  PASS  macros       15 of 15 items passed, 933 s
  PASS  gatesim      24 of 24 items passed, 943 s
  PASS  ir           2 of 2 items passed, 1019 s
  PASS  rtl          7 of 7 items passed, 1240 s
  PASS  routing      6 of 6 items passed, 1271 s
  PASS  drc          3 of 3 items passed, 1293 s
  PASS  mutants      2 of 2 items passed, 1321 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=77192 die_area_um2=44144
    core_area_um2=42310 cell_area_um2=11604 wire_length_um=5.0232e+05 power_mw=79.857
    period_ns=1.176 setup_slack_ns=0.022152 hold_slack_ns=0.003481 timed_endpoints=34686
    exceptions=4 excepted_endpoints=0 iteration_cycles_times_lanes=2150
  SIGNOFF PASS nsol_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks in the same command all passed: ``make timing-reports`` (summary lines
below), ``make ir-maps`` (VSS 9.12 mV, 1.30%; VDD 8.54 mV, 1.22%), ``bumps-check`` (no
difference from ``signoff/nsol_tile.bumps.toml``), ``check-layout`` (``check_floorplan: all
passed``: utilization 51.23%, SLVT 4,580 of 85,783 cells or 5.3%, 459 pins on their edges
and on M4), ``four-state`` (``FOUR-STATE PASS: 400 cycles, every control output known``) and
``scan-shift`` (``SCAN PASS``).

The release bars, last in ``make signoff`` (``signoff run signoff/nsol_tile.toml --release
-j 8 --out build/signoff/nsol_tile_release``), compared the run's figures with the record
that the first run had just written to ``runs/signoff.csv``::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` ended with exit status 0 after 55 min 36 s, with a peak of 15.3 GB.
``runs/signoff.csv`` as the run rewrote it is committed with this record.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - 78.6 s
     - 77,192 cells, 10,026.0 um2, 7,957 flops (7,818 on ``clk``, 139 on ``aclk``)
   * - floorplan, global placement, placement
     - 15.6 s, 215.5 s, 177.6 s
     - SS after placement: setup -20.4 ps with ideal clocks
   * - clock trees
     - 549.1 s
     - TT: setup +161.9 ps, hold +11.0 ps, clock slew 54.8 ps; 3 chains keep their last flop
   * - global route
     - 951.2 s
     - no overflow; TT: setup +171.8 ps, hold +17.4 ps; SS after repair -4.3 ps (TNS -23.9 ps)
   * - detailed route
     - 2,867.2 s
     - 0 violations; setup +20.48 ps at SS, hold +3.50 ps at FF in the flow's session
   * - ECO
     - 3,385.6 s
     - aclk matched again (6.0 ps -> -0.5 ps at SS); hold repair at the one input-port path
       below its 11 ps margin (``u_load_port.word_port[59]$_DFF_P_/D``, 4.98 ps) and at no
       register endpoint, 2 cells new, resized or moved in all; whole-die route; after it
       setup +22.15 ps at SS, hold +3.48 ps at FF
   * - final
     - 13.7 s
     -

Against run base-8 (release 1.0), setup is the same to 0.2 ps (+22.15 against +21.97 ps),
hold at FF is 1.1 ps lower (+3.48 against +4.57 ps), cell area 47 um2 smaller (11,604
against 11,651 um2), power 0.1 mW lower (79.86 against 79.96 mW) and the worst drop the same
(1.30%). The worst clock slew rose from 29.3 to 47.4 ps at TT, at the ``aclk`` flop of
``irq``, within the limit of 60 ps. The ``aclk`` tree now has 139 registers and its root
takes 8 matching buffers.

Worst paths
===========

From sign-off's slack check (ns)::

  setup/func/SS 0.022152  g_lane[0].u_copy.rd_data[26]$_DFF_P_/QN to g_lane[0].u_lane.u_entry_multiplier.re_re_low[36]$_DFF_P_/D
  hold/func/SS  0.017123  load_data[11] to u_load_port.word_port[11]$_DFF_P_/D
  hold/func/FF  0.003481  u_injection.u_port.stage3_delta[21]$_DFF_P_/QN to u_injection.u_next_injection.voltage4[25]$_DFF_P_/SI
  output_hold/func/FF 0.03169  u_result_port.result_data[35]$_DFFE_PP_/QN to result_data[35]

The setup path is the entry multiplier's first stage, as in every run since base-4, and the
worst hold path a shift path into an SI pin.

``make timing-reports`` in the run::

  summary mode func corner FF setup_ps 273.5 tns_ps 0.0 hold_ps 3.5 clk_insertion_ps 192.1 aclk_insertion_ps 187.6 aclk_offset_ps -4.5 clock_slew_ps 47.6 clock_slew_over 0
  summary mode func corner SS setup_ps 22.2 tns_ps 0.0 hold_ps 17.1 clk_insertion_ps 313.7 aclk_insertion_ps 313.3 aclk_offset_ps -0.3 clock_slew_ps 50.0 clock_slew_over 0
  summary mode func corner TT setup_ps 190.4 tns_ps 0.0 hold_ps 12.8 clk_insertion_ps 236.2 aclk_insertion_ps 234.1 aclk_offset_ps -2.2 clock_slew_ps 47.4 clock_slew_over 0
  summary mode shift corner FF setup_ps 4482.0 tns_ps 0.0 hold_ps 3.5 ...
  summary mode shift corner SS setup_ps 4043.2 tns_ps 0.0 hold_ps 17.1 ...
  summary mode shift corner TT setup_ps 4330.0 tns_ps 0.0 hold_ps 12.8 ...

The final layout is ``images/final_base9.png``.

The revision after it
=====================

Revision b was built from this run's final database with ``make final_b views_b
NUM_THREADS=8 ROUTE_THREADS=12`` at commit d3d0e74 in the same clone and build folder,
started at 16:21 UTC on 25 December, with no other flow job on the machine. It ended with
exit status 0 after 1 h 20 min 24 s, with a peak of 35.1 GB. ``make bumps-b`` then wrote
``signoff/nsol_tile_b.bumps.toml`` again with no change (45 feed points on each rail), and
``make pin-tables`` wrote ``doc/pins_b.rst`` for the new width. ``make signoff-b`` with the
same threads, also at d3d0e74, found every stage's stamp unchanged and ran the sign-off
command, the revision's checks and the release bars. It ended with exit status 0 after
36 min 9 s, with a peak of 13.8 GB.

The revision's width follows from this run's cell area, which is 47 um2 smaller than
release 1.0's, so the die is 0.324 um narrower than release 1.0's revision b::

  base cells                11604.3 um2 (85783 cells, fill and taps removed)
  width round 3            152.874 um = (21446.9 + 212.3 um2 taps) / (0.56 x 252.99 um), on the site grid
  die                     157.194 x 257.31 um
  east edge shift         -14.364 um, spine -7.182 um
  north pair shift        -10.098 um: fullest band 15.58 um of 27.93 um west, 20.58 um of 27.87 um east
  utilization             56.00%

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, placement, global route
     - 11.6 s, 129.6 s, 582.3 s
     - 207 east pins moved by -14.364 um; no overflow; 18 hold buffers in global route's
       repair
   * - detailed route
     - 3,744.1 s
     - 0 violations; setup +5.62 ps at SS, hold +6.41 ps at FF in the flow's session
   * - ECO
     - 123.3 s
     - ``aclk`` offset 6.7 ps at SS before and after matching; no endpoint below its
       margin, so 0 cells changed and no net routed again
   * - final
     - 11.5 s
     -

Sign-off (``signoff run signoff/nsol_tile_b.toml -j 8 --record``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  crossings    3 of 3 items passed, 70 s
  PASS  bench        16 of 16 items passed, 71 s
  PASS  design       14 of 14 items passed, 85 s
  PASS  equiv        6 of 6 items passed, 98 s
  PASS  coverage     3 of 3 items passed, 121 s
  PASS  placement    4 of 4 items passed, 156 s
  PASS  frozen       3 of 3 items passed, 182 s
  PASS  grid         7 of 7 items passed, 195 s
  PASS  parasitics   3 of 3 items passed, 261 s
  PASS  electrical   13 of 13 items passed, 262 s
  PASS  slack        36 of 36 items passed, 263 s
  PASS  corners      11 of 11 items passed, 263 s
  PASS  lvs          7 of 7 items passed, 282 s
  PASS  exceptions   3 of 3 items passed, 480 s
  PASS  constrained  19 of 19 items passed, 480 s
  PASS  clocks       16 of 16 items passed, 480 s
  PASS  sdc          21 of 21 items passed, 481 s
  PASS  power        4 of 4 items passed, 547 s
  PASS  macros       15 of 15 items passed, 604 s
  PASS  routing      6 of 6 items passed, 709 s
  PASS  ir           2 of 2 items passed, 734 s
  PASS  gatesim      24 of 24 items passed, 776 s
  PASS  rtl          6 of 6 items passed, 780 s
  PASS  mutants      2 of 2 items passed, 836 s
  PASS  drc          3 of 3 items passed, 906 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=77192 die_area_um2=40448
    core_area_um2=38676 cell_area_um2=11612 wire_length_um=4.9705e+05 power_mw=79.921
    period_ns=1.176 setup_slack_ns=0.005621 hold_slack_ns=0.006408 timed_endpoints=34686
    exceptions=4 excepted_endpoints=0 iteration_cycles_times_lanes=2150
  SIGNOFF PASS nsol_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Worst paths from sign-off's slack check (ns)::

  setup/func/SS 0.005621  u_injection.u_port.g_lane[0].u_close_queue.read_pointer[1]$_SDFFE_PN0P_/QN to u_injection.u_port.inj_wdata[47]$_DFF_P_/D
  hold/func/SS  0.023414  u_injection.u_integrator.product_sum[9]$_DFF_P_/QN to u_injection.u_integrator.operand_a[19]$_DFF_P_/SI
  hold/func/FF  0.006408  u_axi.request_wdata[14]$_DFFE_PP_/QN to u_sequencer.angle_gain[14]$_SDFFE_PN0P_/D
  output_hold/func/FF 0.034635  u_result_port.result_data[35]$_DFFE_PP_/QN to result_data[35]

The revision's worst setup path runs from the close queue's read pointer into the injection
write data, not through the entry multiplier as in the base. The ECO stage found no setup or
hold endpoint below its margin and left the path as routed.

The revision's checks in the same command all passed: ``make timing-reports`` (below),
``ir-maps`` (VSS 9.47 mV, 1.35%; VDD 8.76 mV, 1.25%), ``bumps-b-check`` (no difference from
``signoff/nsol_tile_b.bumps.toml``), ``check-revision`` (``check_revision: all passed``,
utilization 56.02%, SLVT 4,808 of 85,874 cells or 5.6%, 459 pins on their edges) and
``scan-shift`` on the revision's netlist (``SCAN PASS``, chains of 1,117, 1,116 and 139 flops
as in the base)::

  summary mode func corner FF setup_ps 279.3 tns_ps 0.0 hold_ps 6.4 clk_insertion_ps 188.0 aclk_insertion_ps 188.8 aclk_offset_ps 0.9 clock_slew_ps 46.0 clock_slew_over 0
  summary mode func corner SS setup_ps 5.6 tns_ps 0.0 hold_ps 23.4 clk_insertion_ps 308.2 aclk_insertion_ps 314.9 aclk_offset_ps 6.7 clock_slew_ps 48.4 clock_slew_over 0
  summary mode func corner TT setup_ps 196.1 tns_ps 0.0 hold_ps 13.8 clk_insertion_ps 231.7 aclk_insertion_ps 235.5 aclk_offset_ps 3.8 clock_slew_ps 45.8 clock_slew_over 0
  summary mode shift corner SS setup_ps 4026.0 tns_ps 0.0 hold_ps 23.4 ...

The release bars, last in ``make signoff-b`` (``signoff run signoff/nsol_tile_b.toml
--release -j 8 --out build/signoff/nsol_tile_b_release``)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against release 1.0's revision b (run base-8's revision part), setup is 6.6 ps lower (+5.62
against +12.24 ps), hold at FF 0.2 ps lower (+6.41 against +6.60 ps), cell area 44 um2
smaller, power 0.14 mW lower (79.92 against 80.06 mW) and the worst drop the same (1.35%).
``runs/signoff.csv`` as ``make signoff-b`` rewrote it is committed with this record, and the
revision's final layout is ``images/final_b9.png``.

Both outlines in one command
============================

After the bench gained its forced QUEUE_ERROR check (commit 4dd8d98, which changes only the
testbench, the cycle model and documents), ``make signoff-all NUM_THREADS=8
ROUTE_THREADS=12`` ran at that commit in the same clone and build folder, from 18:43 UTC.
Every stage's stamp was unchanged, so it redid no stage and ran both sign-offs with their
checks and release bars. ``make timing-reports`` found its reports current. The command
ended with exit status 0 after 1 h 7 min 16 s, with a peak of 15.3 GB::

  SIGNOFF PASS nsol_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS nsol_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both records rewrote ``runs/signoff.csv`` with the same figures, and every project check in
the command passed as before (``check_floorplan: all passed``, ``check_revision: all
passed``, ``FOUR-STATE PASS``, ``SCAN PASS`` on both netlists, both bump files without a
difference, the same IR maps).

``make slack-residual`` then ran on both final layouts against this command's sign-off
folders (``SIGNOFF_DIR=build/signoff/nsol_tile`` and, with ``BUILD_DIR=build/nsol_tile_b``,
``build/signoff/nsol_tile_b``). All 36 lines of each summary, two modes, three corners,
setup and hold, three path classes, read a residual of 0.00 ps, for example::

  residual func_FF check hold class register endpoints 16962 flow_kinder_ps 0.00 largest_abs_ps 0.00 at u_load_gate.u_cell/ENA (sign-off 287.12 ps)
  residual func_SS check setup class register endpoints 16828 flow_kinder_ps 0.00 largest_abs_ps 0.00 at u_injection.u_port.stage2_delta[36]$_DFF_P_/SI (sign-off 1026.02 ps)

On the final layouts the flow's timing sessions therefore agree with sign-off's at every
endpoint.

Not run
=======

No command here started from an empty build folder for both outlines at once. The stages
were built by ``make final views`` and ``make final_b views_b`` as described above.
