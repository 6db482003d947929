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

Not run
=======

Revision b of release 1.2 (``make signoff-b`` from this run's final database) was not run,
nor ``make slack-residual`` on this build.
