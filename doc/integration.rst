===============================
nsol_tile integration notes
===============================

The simulator chip carries 64 copies of nsol_tile in an array. Each tile takes its load
beats from a router alongside its west edge, sends results to a ring stop alongside its east
edge, and exchanges boundary words with distant tiles through the exchange network. These
notes list what the chip must provide around each tile. The ports, words and registers are
specified in the interface specification.

The tile is built with one solver lane (LANES = 1), and its CONFIG register reads
0x4E53_0801. It holds 14 SRAM macros: eight factor banks, two register files for the
solution copy, and the injection, machine state, load coefficient and sine table memories.
The statement of work's 16 macros assumed two lanes.


Outlines
========

The tile comes in two outlines from one netlist. The base fills its core to 52%. In
revision b the east edge moves west until the same cells fill 56% of the core, which leaves
room for the larger east ring stop of the next stepping. The height, the west edge and every
west pin stay where they are, and the east pins keep their order and their y positions, so
only the east-side connections move, by the width that the die loses.

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Utilization
     - Views
   * - base
     - 171.558 x 257.310
     - 167.238 x 252.990
     - 52%
     - ``build/nsol_tile/views/``
   * - b
     - 157.464 x 257.310
     - 153.144 x 252.990
     - 56.00%
     - ``build/nsol_tile_b/views/``

The base outline is fixed. The core sits 2.16 um inside the die on every side. The width of
revision b follows from the signed-off base's final cell area (11,641.9 um2 of cells,
9,842.5 um2 of macros and 212.3 um2 of taps in the narrower rows fill 56.00% of a core
153.144 um wide); the figures come from the floorplan of run base-10's revision part, of
release 1.3. Release 1.2's revision b, from a base with 38 um2 fewer cells, was 0.270 um
narrower. Between the two outlines:

- the die loses 14.094 um on the east; its height, its west edge and all 252 west pins stay
  exactly where they are;
- the east column of macros and the 207 east pins move 14.094 um west; the pins keep their
  order, layer and y positions;
- the spine of register files moves 7.020 um west, and the north pair of memories (injection
  and machine states) 10.908 um, so that most of the loss falls on the lightly used
  north-west channel (specification, section Outline revision);
- the logic is placed again from the base's placement, each cell keeping its share of its
  channel, and the base's clock trees, sizes and hold buffers are kept, except that the one
  register that the base's tree hangs on a branch net (``u_load_port.word_port[39]``) gets
  a leaf buffer of its own.

The pin table of the base, generated from its LEF view by ``make pin-tables``, is
``doc/pins_base.rst``; the same command writes ``doc/pins_b.rst`` from revision b's LEF view.

Release 1.3 lays out both outlines anew from a netlist that holds the IRQ_MASK register
(interface specification, section Registers). Besides IRQ_MASK a host sees four
differences from release 1.0. CAP_END and CONVERGED change together with STEP_DONE at the
end of a step, an AXI access that the master withdraws before its handshake has no effect,
at two lanes a lane's backward pass waits for the forward pass of every lane, and a write of
ITERATION_CAP or INBOUND_COUNT during a step takes effect for whole iterations only. The
ports, pins and outline of the base are those of release 1.0, so its LEF view and pin table
hold for every release. Release 1.2 differs from release 1.3 only in the last point, and
release 1.1, which added IRQ_MASK by an ECO on release 1.0's layouts, does not ship.


Clocks
======

``clk`` runs at 850 MHz (1.176 ns). ``aclk`` is ``clk`` divided by two (2.352 ns), generated
on the chip and delivered on its own pin. Its rising edges must be aligned with every other
``clk`` rising edge within 20 ps at the tile's pins. The tile's constraints add those 20 ps
as uncertainty between the two clocks, so a larger offset is not covered by sign-off. The
tile finds the ``aclk`` phase by itself and needs no phase signal.

Inside the tile the two clock trees are built separately, with the ``aclk`` tree matched to
the ``clk`` tree at the slow corner. The chip's clock network therefore only has to meet the
20 ps at the pins of each tile.

In scan shift mode the tester drives both ``clk`` and ``aclk`` at 10 ns.

Mean clock insertion from each pin to the tile's registers, on the signed-off base layout
of release 1.3 (``make timing-reports`` on run base-10, functional mode, in ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``aclk``
     - ``aclk`` minus ``clk``
   * - SS
     - 313.7
     - 315.5
     - +1.8
   * - TT
     - 237.4
     - 235.8
     - -1.7
   * - FF
     - 193.8
     - 189.1
     - -4.7

On revision b of release 1.3 (run base-10's revision part, second layout, ``make
timing-reports``) the trees keep the base's structure on the new placement: ``clk`` 309.8,
233.7 and 190.3 ps and ``aclk`` 315.9, 236.4 and 189.8 ps at SS, TT and FF (``aclk`` minus
``clk`` +6.1, +2.7 and -0.5 ps). The ECO stage tries to narrow an offset above 2 ps at SS by
moving the ``aclk`` tree's match buffers to another threshold voltage. Here the first swap
did not narrow the offset, so the stage kept the buffers as they were. The port registers
of ``clk`` lie within 23.8 ps of their mean at SS on revision b and within 57.7 ps on the
base, against sign-off's limit of 58.8 ps (5% of the period).

The trees are matched at SS. Their difference at any corner stays inside the tile's
constraints, which already hold the 20 ps pin alignment as inter-clock uncertainty, so the
chip balances its clock network to the tiles' pins only, not to these insertions. The timing
models in the views carry the insertion in their clock-to-output and setup values. Each
corner's model is written in a session of its own (``make views``), so the FF model holds
fast-corner delays only.

Hold inside the tile is +4.1 ps at FF on the base outline of release 1.3 (sign-off, run
base-10), on the register read data from ``clk`` to ``aclk``, and +3.8 ps on its revision b
(run base-10's revision part, second layout), on the same crossing. The tile's timing has not been run flat
inside a chip. A flat run at the chip level with the tile's SPEF is the check that these
figures hold there, because the chip's clock network and the loads at the tile's pins can
move them. The flow's ECO stage keeps 3 ps of hold margin at register endpoints and 11 ps
on input-port paths, so a flat run that reads the tile's internal hold a few ps worse than
the tile alone can show misses at FF, first on the base outline.


Resets
======

``rst_n`` resets the core and ``aresetn`` the AXI4-Lite side. Both are active low, may be
asserted and released asynchronously, and are synchronized inside the tile.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Resets the solver, the ports on ``clk`` and every register. The AXI side keeps
       answering, holds new accesses off and completes an accepted access with SLVERR.
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - Resets the AXI side and drops the access in flight without a response. The solver
       keeps running and the registers keep their values.

Because an access in flight gets no response when ``aresetn`` is asserted, the AXI master
and interconnect path to the tile must be reset with it.

The two resets need no order between them. Either may be asserted or released first, or
both together: the specification (section Resets) gives the outcome of each reset alone, and
both together reset both sides. Both resets are synchronous inside the tile, so each clock
must run while its reset is low, for the minimum length above.

A core reset leaves the SRAMs as they were. The factors, load coefficients and sine table
need no reload unless a load was under way. The injection words, machine states and initial
voltages must be loaded again before the next step, because they hold the interrupted
step's state. A core reset in the middle of a step also leaves the exchange network without
this tile's end word for the iteration, so the chip must restart the step on every tile
coupled to it, with the network's buffers for those tiles cleared.

Shorter pulses than the minimum lengths are not supported. The derivation is in the
specification, section Minimum reset lengths. The interface specification (section Clocks
and resets) gives the edges at which the outputs of each domain fall and rise again.


Exchange network
================

The tile sends, in every iteration, a voltage word for each of its boundary buses and then
an end-of-iteration word with its converged, cap and overflow flags. It then takes current
words for its boundary buses and an end word with a stop flag. The exchange network between
the tiles must do the following.

1. Convert each boundary voltage into currents through the tie admittances, from a tie table
   that the network holds. A tie line of series admittance y between bus i of one tile and
   bus j of another is included in both tiles' factors at the diagonal of their own bus, so
   the network sends bus j the current y V\ :sub:`i` and bus i the current
   y V\ :sub:`j`.
2. Send each tile exactly as many data words per iteration as its INBOUND_COUNT register
   says, followed by an end word.
3. Form the stop flag of an iteration from every tile's end word of that iteration. It is
   set when every tile is converged or any tile has reached its cap, and it goes to every
   tile in its inbound end word.
4. Buffer one iteration of inbound words for each tile, because a tile accepts them only
   after it has sent its own end word.
5. Never hold a tile's outbound words behind inbound words for that tile, because the tile
   sends all its outbound words before it takes any inbound word.

The network's buffer for a tile drains at the tile's inbound rate, which the interface
specification gives (section Boundary exchange). Outbound data words of one iteration come
in descending slot order at one lane, and the end word always follows them. With
INBOUND_COUNT not 0 the tile ends a step only on the stop bit, also past its own cap, so
duty 3 is what ends a step on a cap.

A tile that is not coupled to others runs with INBOUND_COUNT at 0. It still sends its
outbound words and end word in every iteration, so ``bnd_out_ready`` must then be held high.
Tie admittances that its factors include then act as shunts at their buses.


Power
=====

M8 and M9 over the tile belong to the chip grid, and the tile's M9 straps are its supply
pins. Both layers carry 1.8 um straps of each rail at a 6 um pitch, M8 horizontal and M9
vertical. The tile's static IR analysis takes its sources at supply bump sites on M9, one for
each rail every 50 um in both directions over the tile. Counted from the die's lower left
corner, the VDD bumps sit at (25 + 50i, 25 + 50j) um and the VSS bumps half a pitch further
in both directions, at (50 + 50i, 50 + 50j) um. Each bump is taken as a 16 um pad that feeds
every M9 strap of its rail under it. The chip must place its bumps at this pitch or closer
over every tile, or the tile's IR results do not hold. The feed points are generated from the
final layout by ``make bumps`` into ``signoff/nsol_tile.bumps.toml``.

The tile's limit is 3% on each rail, measured from the bump to the pins of every cell and
macro, so it includes the chip grid's M8 and M9 within the tile. The chip's own IR budget
must leave these 3% to the tile and cover only the drop ahead of the bumps. The analysis
takes each 256x64 SRAM and each register file at 1.5 mW and the 64x256 SRAM at 3 mW,
22.5 mW for the 14 macros, and the standard cells at the power of the workload run's
activity.

On the base outline of release 1.3 the workload drew 79.94 mW at TT, 60.9 mW of it in the
macros and 19.0 mW in the standard cells, and the worst static drop was 1.30% (9.11 mV on
VSS; VDD 8.51 mV, 1.22%) (sign-off power and ir on run base-10, maps by ``make ir-maps``; the
SRAM and register file views are typical-only models, so the macro share is an estimate).
Revision b of release 1.3 drew 80.02 mW at TT with a worst drop of 1.35% (9.46 mV on VSS;
VDD 8.74 mV, 1.25%), from the same bump pattern counted from its own lower left corner, 45
feed points a rail in ``signoff/nsol_tile_b.bumps.toml`` (sign-off power and ir on run
base-10's revision part, second layout).


Pins and routing
================

Signal pins are on the west and east edges only, none on the north or south edges. Signals
inside the tile use M1 to M7, and M8 and M9 carry the grid, so no chip signal crosses the
tile.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Ports
     - External delay each way
   * - west
     - ``load_*``
     - 530 ps
   * - west
     - ``s_axi_*``, ``irq``
     - 1,180 ps against ``aclk``
   * - west
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``
     - half the period of the sampling clock
   * - east
     - ``result_*``
     - 470 ps
   * - east
     - ``bnd_out_*``, ``bnd_in_*``
     - 590 ps
   * - east
     - ``scan_out[7:0]``
     - half the shift period

The external delays are those of the statement of work (section 3). They are counted from
the mean clock arrival at the tile's port registers, with a ``BUFx4_ASAP7_75t_L`` driver and
a 5 fF load at every pin, and the chip's wiring and logic outside the tile must fit them.

Two outlines are delivered from one netlist. In the second, at 56% utilization, the east
edge moves west. The west pins keep their exact positions, and the east pins keep their
order and vertical positions, so only the east-side connections shift horizontally.


Reading the views
=================

``make views`` writes each revision's hand-off views into its build folder's ``views/``
(``build/nsol_tile/views/`` for the base, ``build/nsol_tile_b/views/`` for revision b):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``nsol_tile.gds``
     - the layout, with the SRAM and register file macros as empty cells of their names
   * - ``nsol_tile.lef``
     - the abstract: outline, pins on M4 (signals) and M9 (supplies), obstructions
   * - ``nsol_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, one corner each, each written in a session of its own from the
       functional constraints without their driving cell
   * - ``nsol_tile.v``
     - the final netlist, without fillers and taps
   * - ``nsol_tile.spef``
     - the extracted parasitics of the final layout
   * - ``nsol_tile_func.sdc``, ``nsol_tile_shift.sdc``
     - the constraints of each mode as OpenSTA resolves them on the final layout
       (``write_sdc`` after reading the mode's constraints)

A timing model's clock-to-output and setup values include the tile's own clock insertion,
so the chip balances its clock to the tile's ``clk`` and ``aclk`` pins, not to registers
inside. The views of release 1.3 were built in run base-10 and the second layout of its
revision part.


Scan
====

The tile has eight scan chains, chains 0 to 6 on ``clk`` and chain 7 on ``aclk``. They enter
on ``scan_in[7:0]`` at the west edge and leave on ``scan_out[7:0]`` at the east edge. In
shift mode ``test_mode`` and ``scan_en`` are high, both clocks run at 10 ns, the clock gates
pass the clock and the reset synchronizers are bypassed. In functional mode both are low.
``test_mode`` is static. The chain lengths are given in the specification (section Test).


Loading a tile and running a step
=================================

1. Bring the tile out of reset and wait until ``load_ready`` is high.
2. Send the load beats for the factor banks (targets 0 to 7), injection words (8), machine
   states (9, four quarters per generator, quarter 3 last), load coefficients (10), sine
   table (11) and initial voltages (12), with ``load_last`` on the final beat.
3. Read STATUS and check that LOAD_DONE is set and LOAD_ERROR clear, then clear them.
4. Write TOLERANCE, ITERATION_CAP, INBOUND_COUNT and ANGLE_GAIN. TOLERANCE must lie above
   the smallest change that the network's iteration reaches (interface specification,
   section Registers).
5. Write CONTROL with START, and with IRQ_ENABLE if the interrupt is wanted (0x3, or 0x1
   without it). The tile iterates with the exchange network, integrates the
   generators on a stop and streams 320 result words, the last with ``result_last``.
6. Wait for STEP_DONE (or ``irq``), read CONVERGED, CAP_END and OVERFLOW, and clear
   STEP_DONE.

For the next step only the CONTROL write is needed again. New factors can be loaded
between steps.

An iteration over a full factor set of a meshed network takes at most 3,200 ``clk`` cycles
at one lane, and about 2,150 on the workload network (specification, section Throughput).
After the stop the tile integrates the generators and then streams the 320 result words.
The specification (section Integration) gives the interval from the last end word to the
first result word.
