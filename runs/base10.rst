=====================================================
Run base-10: release 1.3, both outlines laid out anew
=====================================================

Release 1.3 repairs one fault of release 1.2. The sequencer compared the iteration count
with ITERATION_CAP in every ``clk`` cycle, and the boundary unit, the stop decision and
CAP_END read the comparison at three different times. A write of ITERATION_CAP during an
iteration could therefore send an end word with cap reached and run on, or stop after an end
word without it, and leave CAP_END at odds with the last end word. INBOUND_COUNT was read
twice in the same way, to enter the inbound phase and to count the inbound words. Both are
now registered once per iteration at the snapshot (commit 80d81f1), which adds 9 flops. The
netlist changes, so both outlines are laid out again from the RTL, as in run base-9.

The run is ``make final views NUM_THREADS=8 ROUTE_THREADS=12`` and then ``make final_b
views_b`` with the same threads, at commit 80d81f1 in a clean clone at ``/work/clean12``
beside the project's checkout, with ``build/`` an empty link to a new folder. Both ran under
``/usr/bin/time -v``. ``make signoff`` and ``make signoff-b`` ran in the same clone at
commit c120e68, whose changes after 80d81f1 are the testbench and documents only, so they
found every stage's stamp unchanged. ``make signoff`` ran beside the revision's stages, with
its OOM score raised, and its last part, the release bars, was stopped by the kernel for
lack of memory (exit status 137) while the revision's detailed route ran, as was a first
repeat. The second repeat ran after the revision's stages, beside ``make signoff-b``.
Revision b's first layout failed sign-off on one clock item. Its global-route stage then
gave the flop behind it a leaf buffer of its own (commits 2cadc04 and f6149cd), and ``make
signoff-b`` at f6149cd, in the same clone, laid the revision out again from global route
and signed it off (section Revision b, second layout).

Verdict
=======

``make final views`` ended with exit status 0 after 2 h 8 min 45 s, with a peak resident
size of 38.2 GB.

Sign-off, inside ``make signoff`` (``signoff run signoff/nsol_tile.toml -j 8 --record``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 44 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 54 s
  PASS  crossings    3 of 3 items passed, 80 s
  PASS  bench        16 of 16 items passed, 88 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 134 s
  PASS  placement    4 of 4 items passed, 209 s
  PASS  electrical   13 of 13 items passed, 351 s
  PASS  parasitics   3 of 3 items passed, 357 s
  PASS  slack        36 of 36 items passed, 358 s
  PASS  corners      11 of 11 items passed, 359 s
  PASS  lvs          7 of 7 items passed, 404 s
  PASS  grid         7 of 7 items passed, 467 s
  PASS  exceptions   3 of 3 items passed, 712 s
  PASS  clocks       16 of 16 items passed, 713 s
  PASS  constrained  19 of 19 items passed, 713 s
  PASS  sdc          21 of 21 items passed, 713 s
  PASS  gatesim      24 of 24 items passed, 959 s
  PASS  power        4 of 4 items passed, 1061 s
  PASS  routing      6 of 6 items passed, 1167 s
  PASS  macros       15 of 15 items passed, 1259 s
  PASS  mutants      2 of 2 items passed, 1379 s
  PASS  drc          3 of 3 items passed, 1453 s
  PASS  ir           2 of 2 items passed, 1459 s
  PASS  rtl          7 of 7 items passed, 1537 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=75378 die_area_um2=44144
    core_area_um2=42310 cell_area_um2=11642 wire_length_um=5.0308e+05 power_mw=79.939
    period_ns=1.176 setup_slack_ns=0.003755 hold_slack_ns=0.004066 timed_endpoints=34722
    exceptions=4 excepted_endpoints=0 iteration_cycles_times_lanes=2150
  SIGNOFF PASS nsol_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks in the same command all passed: ``make timing-reports`` (summary lines
below), ``make ir-maps`` (VSS 9.11 mV, 1.30%; VDD 8.51 mV, 1.22%), ``bumps-check`` (no
difference from ``signoff/nsol_tile.bumps.toml``), ``check-layout`` (``check_floorplan: all
passed``: utilization 51.32%, SLVT 4,395 of 86,727 cells or 5.1%), ``four-state``
(``FOUR-STATE PASS: 400 cycles, every control output known``) and ``scan-shift`` (``SCAN
PASS``).

The release bars, ``signoff run signoff/nsol_tile.toml --release -j 7 --out
build/signoff/nsol_tile_release`` after the revision's stages, compared the run's figures
with the record that the first run had just written to ``runs/signoff.csv`` (25 min 48 s,
peak 14.3 GB)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` as the runs rewrote it is committed with this record, both rows.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - synthesis
     - about 85 s (file times)
     - 75,378 cells, 9,883.1 um2, 7,966 flops (9 more than run base-9)
   * - floorplan, global placement, placement
     - 12.9 s, 177.7 s, 174.2 s
     - SS after placement: setup -9.1 ps with ideal clocks (run base-9: -20.4 ps)
   * - clock trees
     - 634.3 s
     - TT: setup +173.1 ps, hold +11.9 ps, clock slew 51.9 ps; chains 3, 5, 6 and 7 keep
       their last flop
   * - global route
     - 1,007.2 s
     - no overflow; TT: setup +171.8 ps, hold +15.8 ps; SS after repair -9.0 ps (TNS
       -33.2 ps)
   * - detailed route
     - 2,614.6 s
     - 0 violations; setup +8.82 ps at SS, hold -0.14 ps at FF in the flow's session
   * - ECO
     - 2,731.5 s
     - ``aclk`` matched again (8.3 ps -> 1.8 ps at SS); hold repair at one register
       endpoint below its 3 ps margin (``u_injection.u_port.g_lane[0].u_prefetch.g_entry[1].value[30]``
       at its SI pin, -0.14 ps) and one input-port path below 11 ps, 1 cell to a slower
       twin and 2 cells new, resized or moved; whole-die route; after it setup +3.75 ps at
       SS, hold +4.07 ps at FF
   * - final
     - 12.8 s
     -

Setup came out 18.4 ps lower than in run base-9 (+3.76 against +22.15 ps) and hold at FF
0.6 ps higher (+4.07 against +3.48 ps). Synthesis gave 1,814 fewer cells and 143 um2 less
area, but the final cell area is 38 um2 larger (11,642 against 11,604 um2), power 0.08 mW
higher (79.94 against 79.86 mW), and the worst drop the same (1.30%). The ECO stage's
whole-die route cost 5.1 ps of setup against the detailed route (+8.82 to +3.75 ps).

Worst paths
===========

From sign-off's slack check (ns)::

  setup/func/SS 0.003755  u_injection.u_port.g_lane[0].u_close_queue.read_pointer[0]$_SDFFE_PN0P_/QN to u_injection.u_port.inj_wdata[8]$_DFF_P_/D
  hold/func/SS  0.015004  u_injection.u_integrator.operation[3]$_SDFF_PN0_/QN to u_injection.u_integrator.voltage[9]$_DFF_P_/SI
  hold/func/FF  0.004066  u_sequencer.response_data[7]$_SDFFCE_PN0P_/QN to u_axi.s_axi_rdata[7]$_SDFFE_PP0P_/D
  output_hold/func/FF 0.033676  u_result_port.result_data[54]$_SDFFE_PP0P_/QN to result_data[54]

The worst setup path is now the close queue's read pointer into the injection write data,
as on release 1.2's revision b, rather than the entry multiplier's first stage. The worst
hold path at FF is the register read data crossing from ``clk`` to ``aclk``.

``make timing-reports`` in the run::

  summary mode func corner FF setup_ps 286.0 tns_ps 0.0 hold_ps 4.1 clk_insertion_ps 193.8 aclk_insertion_ps 189.1 aclk_offset_ps -4.7 clock_slew_ps 36.3 clock_slew_over 0
  summary mode func corner SS setup_ps 3.8 tns_ps 0.0 hold_ps 15.0 clk_insertion_ps 313.7 aclk_insertion_ps 315.5 aclk_offset_ps 1.8 clock_slew_ps 54.7 clock_slew_over 0
  summary mode func corner TT setup_ps 209.8 tns_ps 0.0 hold_ps 10.0 clk_insertion_ps 237.4 aclk_insertion_ps 235.8 aclk_offset_ps -1.7 clock_slew_ps 41.7 clock_slew_over 0
  summary mode shift corner SS setup_ps 4075.7 tns_ps 0.0 hold_ps 15.0 ...

The final layout is ``images/final_base10.png``.

The revision after it
=====================

Revision b was built from this run's final database by ``make final_b views_b``, which
ended with exit status 0 after 2 h 16 min 14 s, with a peak of 37.7 GB. ``make bumps-b``
then wrote ``signoff/nsol_tile_b.bumps.toml`` again with no change (45 feed points on each
rail), and ``make pin-tables`` wrote ``doc/pins_b.rst`` for the new width. The base's cell
area is 38 um2 larger than run base-9's, so the die is 0.270 um wider than release 1.2's
revision b::

  width round 3            153.144 um = (21484.4 + 212.3 um2 taps) / (0.56 x 252.99 um), on the site grid
  die                     157.464 x 257.31 um
  east edge shift         -14.094 um, spine -7.020 um
  north pair shift        -10.908 um: fullest band 14.26 um of 27.93 um west, 20.70 um of 27.87 um east
  utilization             56.00%

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - floorplan, placement, global route
     - 11.8 s, 120.8 s, 525.7 s
     - 207 east pins moved by -14.094 um; no overflow; SS -19.3 ps before repair, +4.8 ps
       after it
   * - detailed route
     - 3,659.9 s
     - 0 violations; setup -19.01 ps at SS (TNS -26.9 ps), hold +1.26 ps at FF
   * - ECO
     - 3,512.4 s
     - ``aclk`` offset 8.9 ps at SS before and after matching; 4 cells to faster twins for
       setup, 1 to a slower twin and hold buffers at 2 register endpoints below 3 ps and
       2 input-port paths below 11 ps; 30,459 nets routed again; after it setup +1.11 ps
       at SS, hold +4.23 ps at FF
   * - final
     - 12.7 s
     -

Detailed routing lost 24 ps of setup against global route's estimate here (+4.8 to
-19.0 ps), where on the base it gained 18 ps. The ECO's threshold-voltage swaps brought it
back to +1.1 ps.

Sign-off (``signoff run signoff/nsol_tile_b.toml -j 8 --record``, in ``make signoff-b``)
failed one item::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 80 s
  PASS  design       14 of 14 items passed, 105 s
  PASS  bench        16 of 16 items passed, 137 s
  PASS  placement    4 of 4 items passed, 187 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  coverage     3 of 3 items passed, 203 s
  PASS  crossings    3 of 3 items passed, 282 s
  PASS  frozen       3 of 3 items passed, 364 s
  PASS  parasitics   3 of 3 items passed, 409 s
  PASS  electrical   13 of 13 items passed, 409 s
  PASS  slack        36 of 36 items passed, 414 s
  PASS  grid         7 of 7 items passed, 415 s
  PASS  corners      11 of 11 items passed, 420 s
  PASS  lvs          7 of 7 items passed, 486 s
  PASS  power        4 of 4 items passed, 706 s
  PASS  exceptions   3 of 3 items passed, 860 s
  PASS  macros       15 of 15 items passed, 860 s
  PASS  constrained  19 of 19 items passed, 860 s
  FAIL  clocks       15 of 16 items passed, 860 s
          fail port_skew/func/SS/clk: 0.058814 ns (at most 0.0588), u_load_port.word_port[39]$_DFF_P_/CLK at 0.251, mean 0.3098; 1 of 291 port registers over
  PASS  sdc          21 of 21 items passed, 860 s
  PASS  ir           2 of 2 items passed, 1011 s
  PASS  gatesim      24 of 24 items passed, 1045 s
  PASS  routing      6 of 6 items passed, 1106 s
  PASS  mutants      2 of 2 items passed, 1214 s
  PASS  drc          3 of 3 items passed, 1291 s
  PASS  rtl          7 of 7 items passed, 1341 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=75378 die_area_um2=40517
    core_area_um2=38744 cell_area_um2=11650 wire_length_um=5.0536e+05 power_mw=80.046
    period_ns=1.176 setup_slack_ns=0.00111 hold_slack_ns=0.004233 timed_endpoints=34722
    exceptions=4 excepted_endpoints=0 iteration_cycles_times_lanes=2150
  SIGNOFF FAIL nsol_tile_b (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The revision is therefore not signed off. The failing flop is the earliest ``clk`` port
register on the base as well, where sign-off read 57.7 ps of port skew (0.256 against a mean
of 0.3137 ns), 1.1 ps inside the limit. It also has the base's worst clock slew (41.7 ps at
TT). The revision keeps the base's clock tree and moves its cells, and the port registers'
mean arrival fell by 4 ps while this flop's fell by 5 ps. Neither the tree stage nor the ECO
stage looks at port-register skew, so nothing in the flow held the 0.014 ps. The section
Revision b, second layout gives the change that clocks the flop later and its sign-off.

The revision's own checks in the same command passed: ``make timing-reports`` (below),
``ir-maps``, ``bumps-b-check`` (no difference), ``check-revision`` (``check_revision: all
passed``, utilization 56.02%, SLVT 4,477 of 86,826 cells or 5.2%, 100 cells added, 7.3 um2
or 0.06% of the base's cell area) and ``scan-shift`` on the revision's netlist (``SCAN
PASS``)::

  summary mode func corner FF setup_ps 293.7 tns_ps 0.0 hold_ps 4.2 clk_insertion_ps 190.4 aclk_insertion_ps 189.6 aclk_offset_ps -0.8 clock_slew_ps 50.3 clock_slew_over 0
  summary mode func corner SS setup_ps 1.1 tns_ps 0.0 hold_ps 15.5 clk_insertion_ps 309.8 aclk_insertion_ps 315.4 aclk_offset_ps 5.6 clock_slew_ps 53.5 clock_slew_over 0
  summary mode func corner TT setup_ps 217.4 tns_ps 0.0 hold_ps 9.4 clk_insertion_ps 233.7 aclk_insertion_ps 236.0 aclk_offset_ps 2.3 clock_slew_ps 50.4 clock_slew_over 0

Worst paths from sign-off's slack check (ns)::

  setup/func/SS 0.00111   u_injection.u_port.g_lane[0].u_close_queue.read_pointer[0]$_SDFFE_PN0P_/QN to u_injection.u_port.inj_wdata[27]$_DFF_P_/D
  hold/func/FF  0.004233  g_lane[0].u_lane.operand_header$_DFF_P_/QN to g_lane[0].u_lane.multiply_header$_DFF_P_/D

Against release 1.2's revision b (run base-9's revision part), setup is 4.5 ps lower (+1.11
against +5.62 ps), hold at FF 2.2 ps lower (+4.23 against +6.41 ps), cell area 38 um2
larger, power 0.12 mW higher (80.05 against 79.92 mW) and the worst drop the same (1.35%).
The revision's final layout is ``images/final_b10.png``.

Revision b's release bars
=========================

``make signoff-b`` ended with exit status 2 after 53 min 36 s. Its release bars
(``signoff run signoff/nsol_tile_b.toml --release``) compared the record (17 of 17 passed)
and failed the same clocks item::

  SIGNOFF FAIL nsol_tile_b (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

Revision b, second layout
=========================

Cause. The flop's clock pin sits on the first branch net of the gated load clock
(``clknet_1_0__leaf_load_clk``, driven by ``clkbuf_1_0__f_load_clk``), beside that net's
nine leaf buffers, where every other register of the tree hangs on a leaf buffer's output.
The flop is therefore clocked one leaf buffer's delay before its neighbours: 251.0 ps at SS
in sign-off, where the next register of ``clk`` came at 282.4 ps. The base's tree has the
same net; the revision keeps the base's tree. An uncommitted script that searched both
final databases for clock nets driving both clock buffers and a register found this flop
and no other (nets that drive a buffer and a clock gate aside, since a gate starts a
subtree of its own), and the revision's stage below, which makes the same search, found one.

Change. Revision b's global-route stage (``flow/nsol_tile_b/grt.tcl``, commits 2cadc04
and f6149cd) now gives each register on a clock net that also drives clock buffers a leaf
buffer of its own, of the master that most of that net's buffers have (``BUFx8_ASAP7_75t_L``),
beside the register, and legalizes it with every other cell locked. It also reports the
spread of ``clk``'s register arrivals at SS before global route and after repair. The first
try, 2cadc04, stopped at the stage's later legalization with DPL-0033, since
``insert_buffer`` had left the buffer on top of the flop; f6149cd legalizes the buffer
first. The base's stages are unchanged, so the base's layout and sign-off above stand.

The run is ``make signoff-b NUM_THREADS=8 ROUTE_THREADS=12`` at commit f6149cd in
``/work/clean12``, whose build folder held run base-10's stages. It redid the revision's
global route and every stage after it, and ended with no error from make after 2 h 10 min
49 s (02:51:24 to 05:02:13 UTC, from the command's start and the log's last write; the
release bars took the last 23 min 6 s; the peak size was not measured). The stages, from
the stage logs and reports in the build folder:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - global route
     - 607.6 s
     - 1 leaf buffer, ``clkbuf_own_032178`` for ``u_load_port.word_port[39]``: its clock
       arrival at SS 291.4 ps before and 330.5 ps after, against a mean of 331.4 ps
       (placement estimate); no overflow; SS -17.2 ps before repair, +6.7 ps after it,
       hold +10.1 ps
   * - detailed route
     - 3,484.2 s
     - 0 violations; setup -12.15 ps at SS (TNS -23.2 ps), hold +3.76 ps at FF
   * - ECO
     - 183.7 s
     - ``aclk`` offset 6.1 ps at SS before and after matching; 3 cells to faster twins for
       setup, no hold endpoint below its margin, no buffer and no wire changed; setup
       +8.29 ps at SS, hold +3.76 ps at FF
   * - final
     - 18.5 s
     -

Sign-off, inside ``make signoff-b`` (``signoff run signoff/nsol_tile_b.toml -j 8
--record``)::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  design       14 of 14 items passed, 77 s
  PASS  structure    7 of 7 items passed, 93 s
  PASS  bench        16 of 16 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  coverage     3 of 3 items passed, 174 s
  PASS  frozen       3 of 3 items passed, 267 s
  PASS  placement    4 of 4 items passed, 294 s
  PASS  grid         7 of 7 items passed, 308 s
  PASS  crossings    3 of 3 items passed, 345 s
  PASS  parasitics   3 of 3 items passed, 355 s
  PASS  electrical   13 of 13 items passed, 355 s
  PASS  slack        36 of 36 items passed, 359 s
  PASS  corners      11 of 11 items passed, 362 s
  PASS  lvs          7 of 7 items passed, 427 s
  PASS  exceptions   3 of 3 items passed, 668 s
  PASS  clocks       16 of 16 items passed, 668 s
  PASS  constrained  19 of 19 items passed, 668 s
  PASS  sdc          21 of 21 items passed, 669 s
  PASS  power        4 of 4 items passed, 789 s
  PASS  macros       15 of 15 items passed, 849 s
  PASS  mutants      2 of 2 items passed, 1039 s
  PASS  gatesim      24 of 24 items passed, 1122 s
  PASS  ir           2 of 2 items passed, 1123 s
  PASS  routing      6 of 6 items passed, 1145 s
  PASS  drc          3 of 3 items passed, 1242 s
  PASS  rtl          7 of 7 items passed, 1310 s
  PASS  goals        2 of 2 items passed, 0 s
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=75378 die_area_um2=40517
    core_area_um2=38744 cell_area_um2=11653 wire_length_um=5.0387e+05 power_mw=80.022
    period_ns=1.176 setup_slack_ns=0.008289 hold_slack_ns=0.003758 timed_endpoints=34722
    exceptions=4 excepted_endpoints=0 iteration_cycles_times_lanes=2150
  SIGNOFF PASS nsol_tile_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The clocks item's port skew of ``clk``, from sign-off's report::

  port_skew/func/SS/clk pass 0.023843 ns (at most 0.0588), u_load_port.last_port$_DFF_P_/CLK at 0.2859, mean 0.3098; 0 of 291 port registers over
  port_skew/func/TT/clk pass 0.01941 ns (at most 0.0588), u_load_port.last_port$_DFF_P_/CLK at 0.2143, mean 0.2337; 0 of 291 port registers over
  port_skew/func/FF/clk pass 0.017181 ns (at most 0.0588), u_load_port.last_port$_DFF_P_/CLK at 0.1732, mean 0.1903; 0 of 291 port registers over

``u_load_port.word_port[39]`` is now clocked at 287.3 ps at SS (from sign-off's timing
facts of the SS session), 22.5 ps before the mean, where the first layout read 58.8 ps.
The worst clock slew is 51.3 ps at TT, at ``u_axi.wdata_port[21]``.

Worst paths from sign-off's slack check (ns)::

  setup/func/SS 0.008289  u_injection.u_port.g_lane[0].u_close_queue.read_pointer[0]$_SDFFE_PN0P_/QN to u_injection.u_port.inj_wdata[6]$_DFF_P_/D
  hold/func/SS  0.01762   u_injection.u_integrator.product_carry[50]$_DFF_P_/QN to u_injection.u_integrator.operand_b[22]$_DFF_P_/SI
  hold/func/FF  0.003758  u_sequencer.response_data[21]$_SDFFCE_PN0P_/QN to u_axi.s_axi_rdata[21]$_SDFFE_PP0P_/D
  output_hold/func/FF 0.037783 u_result_port.result_data[54]$_SDFFE_PP0P_/QN to result_data[54]

The project's checks in the same command all passed: ``make timing-reports`` (below),
``ir-maps`` (VSS 9.46 mV, 1.35%; VDD 8.74 mV, 1.25%), ``bumps-b-check`` (no difference from
``signoff/nsol_tile_b.bumps.toml``, 45 feed points a rail), ``check-revision``
(``check_revision: all passed``: utilization 56.03%, SLVT 4,487 of 86,870 cells or 5.2%,
145 cells added, 10.7 um2 or 0.09% of the base's cell area) and ``scan-shift`` on the
revision's netlist (``SCAN PASS``, chains of 1,118, 1,119 on chain 3, and 139 flops)::

  summary mode func corner FF setup_ps 290.6 tns_ps 0.0 hold_ps 3.8 clk_insertion_ps 190.3 aclk_insertion_ps 189.8 aclk_offset_ps -0.5 clock_slew_ps 51.2 clock_slew_over 0
  summary mode func corner SS setup_ps 8.3 tns_ps 0.0 hold_ps 17.6 clk_insertion_ps 309.8 aclk_insertion_ps 315.9 aclk_offset_ps 6.1 clock_slew_ps 54.6 clock_slew_over 0
  summary mode func corner TT setup_ps 211.7 tns_ps 0.0 hold_ps 10.8 clk_insertion_ps 233.7 aclk_insertion_ps 236.4 aclk_offset_ps 2.7 clock_slew_ps 51.3 clock_slew_over 0
  summary mode shift corner SS setup_ps 4052.0 tns_ps 0.0 hold_ps 17.6 ...

The release bars (``signoff run signoff/nsol_tile_b.toml --release -j 8 --out
build/signoff/nsol_tile_b_release``) compared the run's figures with the record that the
sign-off run before it in the same command had just written::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make pin-tables``' script, run on the new LEF view, wrote ``doc/pins_b.rst`` with no
change: the pins stand where the first layout put them.

Against the first layout, setup at SS is 7.2 ps higher (+8.29 against +1.11 ps), hold at
FF 0.5 ps lower (+3.76 against +4.23 ps), cell area 3.5 um2 larger (11,653 against 11,650
um2), wire 1,492 um shorter (503,872 against 505,364 um), power 0.02 mW lower (80.02
against 80.05 mW), and the worst drop the same (1.35%). The detailed route lost 19 ps
against global route's estimate (+6.7 to -12.2 ps), about as on the first layout (-24 ps),
and the ECO needed no buffers, so it routed nothing again. The revision's final layout is
``images/final_b10b.png``; ``runs/signoff.csv`` holds this sign-off's row for revision b.

The base's own port skew of ``clk`` stays at 57.7 ps at SS (1.1 ps inside the limit), on
the same flop and the same branch net: the change is in the revision's stage only, since a
change to the base's stages would lay out the signed-off base again.

``make slack-residual`` then ran in the same clone on both final layouts, against the
sign-off folders of this section's run (``build/signoff/nsol_tile_b``, with
``BUILD_DIR=build/nsol_tile_b``) and of the base's ``make signoff``
(``build/signoff/nsol_tile``), beside a run of ``.ci/run``. All 36 lines of each summary,
two modes, three corners, setup and hold, three path classes, read a residual of 0.00 ps,
for example on revision b::

  residual func_SS check setup class register endpoints 16847 flow_kinder_ps 0.00 largest_abs_ps 0.00 at g_lane[0].u_copy.rd_data[40]$_DFF_P_/SI (sign-off 1026.29 ps)
  residual func_FF check hold class register endpoints 16974 flow_kinder_ps 0.00 largest_abs_ps 0.00 at u_injection.u_next_injection.current_sum[43]$_DFF_P_/D (sign-off 77.09 ps)

``make signoff-all`` was not run as one command.
