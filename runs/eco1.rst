=========================================================
Runs eco1-base and eco1-b: release 1.1's ECO, first trials
=========================================================

Release 1.1 adds IRQ_MASK (specification, section Release 1.1) by an ECO on each outline's
release 1.0 layout. These runs tried the ECO on the layouts of run base-8, whose build folder
(commit f021e31) was kept: ``eco/irq_mask.tcl`` was run by hand on ``nsol_tile/final.odb``
and ``nsol_tile_b/final.odb`` there, with the patched copy's netlist as reference, and the
final stage, views, sign-off and the project's checks were then made by ``make -o
build/nsol_tile_eco1/eco.odb signoff-eco1`` in a scratch checkout whose build folder links
to those databases. They are development runs: the clean ``make signoff`` and ``make
signoff-b`` that make the same databases from a checkout have not been run yet.

The ECO script and make rules are those of the commit that adds this record, except where a
section below says otherwise.

Verdict
=======

Revision b, ``signoff run signoff/nsol_tile_b_eco1.toml -j 6`` with the configuration of
this commit, after a first run with ``--record`` that wrote its figures to
``runs/signoff.csv``::

  PASS  frozen       7 of 7 items passed, 278 s
  PASS  equiv        6 of 6 items passed, 305 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_lanes=1 bench_iteration_cycles=2150 synth_cells=77285 die_area_um2=40531
    core_area_um2=38758 cell_area_um2=11662 wire_length_um=5.0101e+05 power_mw=80.069
    period_ns=1.176 setup_slack_ns=0.012396 hold_slack_ns=0.006994 timed_endpoints=34670
  SIGNOFF PASS nsol_tile_b_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's first run (``--record``) passed every check but two, both on the configuration:
``frozen`` because its ``except`` named the ECO's new logic cells, which change nothing that
frozen compares (``frozen.except names that match no change: eco_irq_mask_*``), and the goal
``nets_rerouted`` at its first bound of 135 (292 measured, see below)::

  FAIL  frozen       6 of 7 items passed, 243 s
  FAIL  goals        4 of 5 items passed, 0 s
          fail nets_rerouted: 292 (at most 135)
  figures: ... cell_area_um2=11658 wire_length_um=5.0156e+05 power_mw=79.97
    setup_slack_ns=0.021975 hold_slack_ns=0.004495 timed_endpoints=34670
  SIGNOFF FAIL nsol_tile_eco1 (not signed off): 27 passed; failed: frozen, goals

With the corrected ``except`` and the bound raised to 490 (withdrawn since, see the end of
section Before and after), ``signoff run signoff/nsol_tile_eco1.toml --only
frozen,goals`` passed frozen (7 of 7) and the three ECO goals; the two goals that need other
checks' figures could not be judged in that partial run. A full run of the base with the corrected configuration was stopped by the kernel for lack
of memory (exit status 137) while other jobs ran beside it. Its repeat, ``signoff run
signoff/nsol_tile_eco1.toml -j 6`` with the configuration of this commit, passed, comparing
its figures with the record that the first run wrote::

  PASS  frozen       7 of 7 items passed, 239 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS nsol_tile_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults


Where the cells went
====================

The change is 42 cells: 9 for the address decode, the 7 IRQ_MASK flops with 7 ``AOI221x1``
for reset, write and hold, 14 for the read data and 5 for the interrupt request. Two cells of
release 1.0's interrupt request (``_142011_`` and ``_142012_``, an ``OR3x1`` and an
``INVx1``) are removed. Each new cell starts at the mean place of the cells that it connects
to and moves there again for 20 rounds while its new neighbours move; then the fillers within
3 um of it are taken out and it is legalized with every start cell locked.

On the base the cells fall into three groups (pictures below):

- the address decode (6 cells) along the west edge beside the ``request_address`` flops, at
  x = 4 to 8 um and y = 20 to 68 um;
- the IRQ_MASK flops, the read and write strobes, the read data of bits 3 and 7 and the new
  ``irq_request`` gate (15 cells) in the channel between the west edge and the west macro
  column, at x = 8.6 to 10 um and y = 88 to 99 um, next to ``irq_request`` (x = 3.1 um,
  y = 99.4 um), where the strobes pull them;
- the seven ``AOI221x1`` of IRQ_MASK, the read data of bits 1, 2, 4, 5 and 6 and the
  interrupt tree (21 cells) east of the macro column, at x = 31 to 35 um and y = 91 to
  110 um, beside the ``request_wdata`` flops, five of the seven RESPONSE flops and the
  status flops.

The legalizer moved a cell 4.3 um on average from its first place (the sum of the x and y
moves) and at most 12.1 um (``eco_irq_mask_request_d_nor``, whose first place lay on the west
macro column). The windows under the new cells gave up 9,429 fillers, which the final stage
puts back around them.
The flops joined the leaves of the nearest registers on the ungated ``clk`` tree that had
fewer than 16 sinks, and went as one run into chain 0 between
``u_sequencer.response_data[22]`` and ``u_sequencer.cycle_count[5]``, the link that they
lengthen least (0.3 um shorter). Chain 0 now holds 1,123 flops.

Route and timing of the changed nets
===================================

The route took out the wires of the 83 nets that changed (42 new, 41 existing whose pins
changed: 10 address, 7 write data and 7 status outputs, the phase, request, write and strobe
outputs, ``irq_enable``, the core reset net, the 7 old D nets of RESPONSE, the scan enable,
one clock leaf and one chain link) and routed them over every other wire. No pin lost its
access point, so DRT-1231 did not stop the router and no further net lost its wires. The
router's passes still cover the whole die: its first pass reported 656 markers around the
new wires, which the later passes cleared.

.. list-table::
   :header-rows: 1

   * - Outline
     - Nets rerouted
     - Detailed route
     - ECO stage (wall)
     - Peak memory
     - Hold buffers
   * - base (eco1-base)
     - 83
     - 2,130 s, one attempt
     - 38 min 35 s
     - 38.9 GB
     - 0
   * - revision b (eco1-b)
     - 83
     - 2,238 s, one attempt
     - 39 min 53 s
     - 38.5 GB
     - 0

Both ran with 12 threads (``NUM_THREADS=12``), one at a time. On the extracted wires every
new and changed endpoint cleared its margin with room: the lowest hold was 24.2 ps on the
base (``irq_mask[7]/SI``, a shift link) and 20.0 ps on revision b (``irq_mask[7]/D``, from
``request_wdata[7]`` on ``aclk``), and the lowest setup 333.5 ps and 324.8 ps. No hold
buffer went in, since global routing read every endpoint above its margin too.


Before and after
================

Sign-off's figures (``runs/signoff.csv``) and the project's IR maps, release 1.0 from run
base-8 and its revision part, release 1.1 from these runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - base 1.0
     - base 1.1
     - b 1.0
     - b 1.1
   * - setup slack at SS (ps)
     - +21.97
     - +21.98
     - +12.24
     - +12.40
   * - hold slack at FF (ps)
     - +4.57
     - +4.50
     - +6.60
     - +6.99
   * - cell area (um2)
     - 11,651.3
     - 11,658.1
     - 11,655.5
     - 11,662.3
   * - power at TT (mW)
     - 79.96
     - 79.97
     - 80.06
     - 80.07
   * - wire length (um)
     - 500,410
     - 501,560
     - 499,860
     - 501,007
   * - worst static drop, VSS
     - 1.30% (9.09 mV)
     - 1.30% (9.09 mV)
     - 1.35% (9.44 mV)
     - 1.35% (9.44 mV)
   * - timed endpoints
     - 34,642
     - 34,670
     - 34,642
     - 34,670

The worst hold path of the base moved by 0.07 ps and stayed where it was, a shift path into
a scan input; the ECO's own paths are not among the worst (their lowest hold is 24.2 ps).
The flow's timing reports of the final layouts (``make timing-reports``) agree with sign-off
to the 0.1 ps that they print.

The ECO adds 42 cells and removes 2, moves no start cell and keeps the ports, pins, pin
order, outline, placement and clock tree of its start but for the names in ``except``
(sign-off frozen: 7 of 7 items). The goals' bounds follow from the change. Cells added: the
42 cells and at most one hold buffer at each of the 23 new or changed endpoints (7 IRQ_MASK D
and SI pins each, 7 RESPONSE D pins, ``irq_request`` and the chain successor's SI), so 65.
Cells moved: 0, since every start cell is locked. Nets rerouted: the change's own nets are
the 42 new ones and the 40 existing ones whose pins change, plus one for each clock leaf that
takes a flop (at most 7), so 89, and each hold buffer adds one net and cuts another, so at
most 135. The router's repair moved 209 and 216 further nets on the two outlines, so both
ECO databases miss this goal: 292 nets rerouted on the base and 299 on revision b, against
135.

The bound had been raised to 490 after the base's first run failed, by a factor of 2.6
neighbour nets for each own net that was fitted to these same runs. A bound fitted to the
result cannot show the disturbance that the goal is there to find, so the configurations
(now ``eco/nsol_tile_eco1.toml`` and ``eco/nsol_tile_b_eco1.toml``) hold 135 again, and the
two passes with 490 quoted above do not count as passes of that goal. The ECO databases do
not ship: the RTL repairs that followed release 1.1 go into a new layout run of both
outlines, whose RTL contains IRQ_MASK, so no ECO configuration is signed off.


Pictures
========

The die with the ECO's cells in yellow and its three groups framed (``eco/eco_picture.tcl``
on the base's final database):

.. image:: images/eco1_base_die.png
   :width: 400

The three groups, with the ECO's cells ringed and the wires of their nets by layer (other
nets' wires faint):

.. image:: images/eco1_base_cluster1.png
   :width: 250

.. image:: images/eco1_base_cluster2.png
   :width: 400

.. image:: images/eco1_base_cluster3.png
   :width: 400


Found on the way
================

- The plan's read data cell was wrong. One ``OA21x2`` per bit, (read_n | mask_qn) & old,
  clears the bit when the mask is read instead of setting it, since every flop's D input
  takes the true next value. A review of the plan found it before the first route (design
  review, row 21), and the script now uses a ``NOR2x1`` and an ``OR2x2`` per bit.
- The first full route ended with the database unsaved: ``tee`` takes the command as one
  argument, and a second start failed on the DRC report's name. Both were script faults.
- The ECO's first routed database named each new net like the cell that drives it
  (``eco_irq_mask_mask_d_1`` for both). The SPEF name map then gives one name to two objects,
  and reading it loses the net's parasitics (``STA-1652 ... pin eco_irq_mask_response_d_7:14
  not found``), so the new nets were timed on pin loads alone. The nets are now named
  ``eco_irq_mask_net_*``, and the script stops if a net and a cell would share a name or if
  its SPEF leaves a pin unmatched. That database's sign-off was stopped.
- The route in between was lost to an edit of the script while it ran: OpenROAD reads its
  script as it goes, so the edit shifted the text under it (``can't read "atteerouted"``).
  The later runs started from a copy of the script.
- On global routes the hold slack of ``irq_mask[1]/D`` read 71 ps, and 31 ps on the
  extracted wires: the estimate put the capturing ``clk`` arrival 63 ps and the launching
  ``aclk`` arrival 21 ps earlier than the routed trees give. Global-route hold is therefore
  only a first screen, and the check after the route decides (design review, row 22).

What was not run
================

- These runs are not the clean ``make signoff`` and ``make signoff-b`` of one commit: the
  start databases come from run base-8's build folder (commit f021e31, whose release 1.0
  stages equal this commit's), the ECO script ran by hand from a copy, and sign-off ran by
  hand after ``make final_eco1 views_eco1`` (and ``_b``). ``signoff run --release`` was not
  run on either ECO configuration.
- The project's checks on the ECO databases ran as ``make signoff-eco1`` and
  ``signoff-eco1-b`` run them, but one by one: timing reports, bump file check (no
  difference on either outline), ``check-layout`` (base: all passed), ``check-revision``
  (revision b: all passed, 98 cells and 11.0 um2 added to the base's), ``scan-shift`` (SCAN
  PASS on both, chain 0 at 1,123 flops, 0 mismatches), ``four-state`` on the patched RTL
  (FOUR-STATE PASS) and the IR maps.
- The faults in ``eco/faults/`` were run once with ``eco/faults.sh`` (20 caught, 0 survived,
  18 min 40 s), and the script refused a patch that cannot be judged (``make
  eco-faults-bad``).
- The DRT-1231 retry in the script did not run: no route stopped. It was not tried on a bad
  input.
- The ECO's hold repair did not run either, since no endpoint was below its margin; the
  buffer insertion path of the script is untested.

