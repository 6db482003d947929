=======================
nsol_tile design review
=======================

The plan was reviewed before any design work by reviewers who had no part in it and were
given only the requirements and the plan. Each took one kind of failure (ordinary
operation, then limits, errors and mode changes, then the budgets), worked concrete cases
through the plan step by step and recomputed its budgets. A fault was reported only with a
case that shows it, and faults found more than once were merged. The plan was corrected for
every finding, rows 1 to 14 below.

Rows 15 to 19 are a second set of cases, which came from reading the plan and the
requirements. The design answers each of them as shown.

Rows 20 to 25 come from a review of release 1.1's change (specification, section Interrupt
enables), made before its first sign-off by a reviewer who had no part in it and was given
only the requirements and the plan. Row 26 is a limit that writing the change's testbench
found. Release 1.1 added IRQ_MASK by an ECO, whose scripts and checks in ``eco/`` run at
commit 911c1cf. Releases 1.2 and 1.3 synthesize IRQ_MASK from the RTL and lay it out with
the rest of the tile, so rows 20 to 23 concern the ECO alone.

The "Covered by" column names the test or run that covers each row. Bench runs are named by
their ``+test=`` argument, with the case inside the run in brackets. The reference model's
tests run with ``python3 model/test_model.py`` and its cycle model with ``python3
model/schedule.py``. The twelve-cycle rule is held by an assertion in ``nsol_lane``, which
is checked in every simulation. The "Status" column says what those checks have shown so
far. The built tile has one lane, and every bench run also passes at two lanes (``signoff
--only design,bench`` with the top's LANES set to 2).

.. list-table::
   :header-rows: 1
   :widths: 4 26 8 26 19 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - At two lanes a forward level of header-only rows asks for four injection port
       accesses per cycle. The save queue fills and a close lands at edge 13, past the
       twelve-cycle rule.
     - serious
     - The port is part of the throughput budget. Right-hand sides are prefetched per lane
       and issue stalls at a header, never at a close. The other streams have queues sized
       from the model's worst window and a sticky QUEUE_ERROR bit. The model's scheduler
       must meet the budget before the lane RTL is written.
     - the cycle model, ``+test=workload`` (``iteration_cycles``), ``+test=directed``
       (header_level), ``+test=backpressure`` (random back-pressure and gaps on
       every port)
     - the cycle model meets the budget (specification, section Throughput), bench run
       passes (``signoff --only bench``)
   * - 2
     - Three lanes have 1,066 cycles, of which the port needs about 1,050, and eight banks
       split 3, 3 and 2. The sizing rule would still pick three lanes if two came to 40,000
       cells.
     - serious
     - LANES is 1 or 2. A count far from 50,000 corrects the planned size.
     - the first synthesis (``make synth LANES=2``), the choice in the specification
       (section Lane count)
     - the first synthesis chose one lane
   * - 3
     - With the bank chosen by the slot's low bit, leaf rows 0, 4, 8 and 128, 132, 136 all
       close into the even bank, and row 136 lands at edge 15.
     - serious
     - Each lane owns one bank of every copy and closes only its own rows in both passes,
       so each bank has one writer.
     - ``+test=directed`` (header_level, both lanes closing header-only rows every cycle),
       the assertion in ``nsol_lane``, ``make random-start``. The assertion checks that
       each row's broadcast comes exactly eight cycles after its last entry issues. Every
       register powers up random, so the testbench holds assertions off until both resets
       have acted.
     - bench run passes (``signoff --only bench``). ``make random-start`` (the workload and
       reset_min runs from eight random starts and from all ones) passes. Its bad case,
       ``make random-start-bad``, checks one cycle early and fails at the first row close
       after reset. At LANES = 1 there is one writer, so the conflict case is exercised only
       at LANES = 2, where the bench also passes (``signoff --only design,bench`` with the
       top's LANES set to 2).
   * - 4
     - Boundary words leave with early backward closes, so a tile can vote converged while
       a later leaf bus still changes by 5e-3 against a tolerance of 1e-4. Tiles with
       different caps end steps apart.
     - serious
     - An end-of-iteration word after the last backward close carries the flags. The
       network returns a stop flag (all converged or any at its cap), and a tile ends a
       step only on it, or alone when INBOUND_COUNT is zero.
     - ``+test=exchange`` (stop withheld, a late large change behind early boundary rows),
       ``+test=limits`` (cap)
     - bench run passes (``signoff --only bench``)
   * - 5
     - A neighbour's current for bus 17 arrives while the injection word still holds the
       saved voltage. The convergence read sees voltage plus current, and the
       next-injection write drops the current.
     - serious
     - ``bnd_in_ready`` stays low until the tile's end word has been sent. The network
       buffers one iteration per tile and never holds outbound words behind inbound ones.
     - ``+test=exchange`` and ``+test=exchange +stall`` (inbound words offered early in the
       backward pass, with a check that ``bnd_in_ready`` is low before the end word)
     - bench run passes (``signoff --only bench``)
   * - 6
     - Integration writes the new Norton currents into the machine words only, so the next
       step's first forward pass uses the old right-hand side and converges at once, a step
       late.
     - serious
     - Each generator's current change is added into its bus's injection word before the
       next forward pass.
     - ``+test=angle_step`` (first-iteration voltages checked independently of the RTL's
       structure), the model's first-iteration test
     - bench run passes (``signoff --only bench``), model test passes
   * - 7
     - The root's backward header reads its forward result at edge 3 while the forward
       close writes it at edge 10. A leaf's next forward header reads its injection word
       before the backward close's write lands.
     - serious
     - A backward header waits for its own row's forward done bit and takes the bypass. The
       forward pass starts only after every injection write of the iteration has landed.
     - ``+test=directed`` (root_turn, one lane owns the root's forward and backward rows,
       INBOUND_COUNT zero)
     - bench run passes (``signoff --only bench``)
   * - 8
     - A voltage saturated at +8,388,607 repeats, its change is zero, and the step ends
       converged on a clipped value.
     - moderate
     - An overflow in an iteration clears that iteration's converged flag.
     - ``+test=limits`` (saturation, expects a cap end with OVERFLOW)
     - bench run passes (``signoff --only bench``)
   * - 9
     - A register behind a clock gate whose enable resets to 0 sees no edge during the
       synchronous reset and keeps a random value, so the first start closes phantom rows.
     - moderate
     - Every clock gate is open while its domain's reset is asserted, and the minimum reset
       length counts the gate's latch cycle.
     - ``+test=reset_min``, ``+test=core_reset``, ``+test=axi_reset``, the four-state
       simulation, gate-level simulation from random starts
     - bench run passes (``signoff --only bench``) for the RTL runs. ``make four-state``
       passes, and sign-off's gatesim passes every run on both netlists from three random
       starts and from all ones (runs pass2 and base-6).
   * - 10
     - A generated ``aclk`` on its own port has no path from ``clk``. OpenSTA warns and
       takes zero source latency, so a 20 ps offset at the pins goes unseen in the crossing
       paths.
     - moderate
     - The integration notes bound the pin offset at 20 ps, the constraints add it as
       uncertainty between the clocks both ways, and the constraints use a form that gives
       no missing-path warning.
     - sign-off timing reports of both modes, read for the warning and for the crossing
       paths
     - the routed sign-off passes sdc, constrained, exceptions and crossings in both modes
       (runs pass2 and base-6); its crossing paths meet setup and hold at every corner
   * - 11
     - Four 42 um banks under the 46.8 um machine state macro need 222.8 um in a 221 um
       core, and at 56% four band macros leave no room for halos between the columns.
     - moderate
     - Only 42 um macros go on top of a column. The injection and machine state memories
       sit back to back in the north centre. The core stays at least 218 um tall.
     - the floorplan check script on both outlines
     - passes on the base outline (runs pass2 and base-6: core 252.99 um tall, macros in R0
       or MY with 2 um halos); the 56% outline passes ``make check-revision`` and sign-off's
       placement and macro checks (run base-10's revision part, second layout, signed off:
       core 153.144 um wide, macros in R0 or MY with 2 um halos, the north pair 10.908 um
       west)
   * - 12
     - With every M9 strap as a source the IR check sees only the tile's own drop and hides
       the chip grid's drop within the tile, which adds to it.
     - moderate
     - The sources are bump sites on M9, each rail every 50 um, and the integration notes
       state that pitch.
     - the sign-off IR check
     - passes on the base outline from 45 bump feed points a rail: 1.30% worst drop
       (9.09 mV) at 79.96 mW (run base-6, signed off; pass2 gave the same 1.30%)
   * - 13
     - The two clock trees share no path, and trees matched at the slow corner differ at the
       fast corner, where wires do not scale with the cells.
     - minor
     - The crossings are closed by hold repair at the fast corner, and the pin offset is
       bounded as in row 10.
     - sign-off timing reports, fast-corner hold of the crossing paths
     - hold is met at every corner in both modes, the crossing paths included (run base-6,
       signed off: +4.6 ps at FF). The ECO matches the ``aclk`` tree to ``clk`` on the
       routed layout by the threshold voltage of its root buffers (5.7 ps to 0.1 ps at SS);
       sign-off reads the two means 0.4 ps apart at SS and 5.5 ps apart at FF, and the
       layout check 2.4 ps at SS against its bound of 10 ps. Run pass2's 10.4 ps, which
       had been open, is closed.
   * - 14
     - 147 by 221 um gives 53.6%, not 52%. At 52% and an aspect of 1.5 the core is 149.4 by
       224.1 um, and 56% needs about 139 um of width.
     - minor
     - The plan quotes 149.4 by 224.1 um and 138.7 um. The specification derives the core
       from the same rule for the built tile and counts tap cells.
     - the floorplan check script's utilization on both outlines
     - base outline: core 167.24 by 252.99 um in a die of 171.56 by 257.31 um (aspect 1.5
       on the die), 52.0% after routing on run pass2, which sized it, and 51.3% on run
       base-6 (fewer hold buffers); the 56% outline: core 153.144 by 252.99 um, 56.03%
       (run base-10's revision part, second layout)
   * - 15
     - On a tie line of y = -j10 the tiles send boundary voltages but add what they receive
       as currents, so tile B adds 1.0 where yV = -j10 is needed.
     - serious
     - Converting boundary voltages into currents through the tie admittances is a stated
       duty of the exchange network, which holds the tie table. The specification and the
       reference model include it.
     - the model's two-tile test (two tiles joined by 16 ties through the exchange converge
       to the direct solution of the joined 512-bus network)
     - model test passes
   * - 16
     - An inbound add of a boundary bus reads the word before that bus's queued
       next-injection write lands, and the write then erases the neighbour's current.
     - serious
     - The end word, ``bnd_in_ready`` and every inbound add come only after every
       next-injection write of the iteration has landed. Generator current adds at the end
       of a step wait in the same way.
     - ``+test=directed`` (late_boundary)
     - bench run passes (``signoff --only bench``)
   * - 17
     - Back-to-back closes write row r at edge 10 while row s enters the write register at
       the same edge, so a read of r latched at edge 10 gets s from the write register.
     - serious
     - The copy registers the address match at the read edge and keeps the written data
       one more cycle as the bypass source.
     - ``+test=directed`` (header_level, back-to-back closes with a read on that edge)
     - bench run passes (``signoff --only bench``). At LANES = 1 there is one writer, so
       the case of both lanes writing in the same cycle is exercised only at LANES = 2,
       where the bench also passes (``signoff --only design,bench`` with the top's LANES
       set to 2).
   * - 18
     - An overflow in a boundary add comes after the end word has been sent, too late to
       clear its converged flag.
     - moderate
     - Overflow raised after the end word (boundary adds, generator current adds) is carried
       into the next iteration's overflow flag and clears its converged flag.
     - ``+test=limits`` (boundary_saturate)
     - bench run passes (``signoff --only bench``)
   * - 19
     - A core reset during an accepted AXI access leaves the master waiting for its
       response forever.
     - serious
     - The AXI side completes every access that a core reset interrupts with SLVERR (read
       data 0) and discards any late core response. An interrupted write may or may not
       have taken effect, and the reset clears the register anyway.
     - ``+test=core_reset``, ``+test=reset_min`` (an access in each cycle around a
       minimum-length core reset)
     - bench run passes (``signoff --only bench``)
   * - 20
     - The plan let the new flops join "the nearest register clock leaf": a leaf behind the
       load port's clock gate would clock IRQ_MASK only during loads, an ``aclk`` leaf would
       put an ``aclk`` flop into a ``clk`` chain, and a full leaf would exceed the tree's
       16 sinks.
     - serious
     - The ECO takes only leaves of the ungated ``clk`` register tree
       (``clknet_leaf_*_clk_regs``) with fewer than 16 sinks.
     - ``eco/irq_mask.tcl`` (clock leaves), sign-off timing and clocks on the ECO
       databases
     - see runs/eco1.rst
   * - 21
     - The plan's read data cell, one ``OA21x2`` per bit, cannot form old | (read & mask)
       from the outputs that the flops give (QN only): with old at 0 and mask at 1 outside a
       read it gives the wrong bit.
     - serious
     - A ``NOR2x1`` (read_n, mask_qn) and an ``OR2x2`` with the old next value per bit.
     - sign-off equiv on the ECO databases against the patched netlist, ``+test=irq_mask``
       and ``+test=registers`` on the netlists (gatesim)
     - see runs/eco1.rst
   * - 22
     - The hold margins come from a route-to-route loss, but the plan judged the new paths
       on global routes, so the step from global to detailed route was not covered.
     - moderate
     - After the route the ECO extracts and times every new and changed endpoint again and
       fails if one is below its margin. On run eco1-base the global route read 71 ps of
       hold where the extracted wires gave 31 ps (the estimate put the capturing clock
       63 ps early).
     - ``eco/irq_mask.tcl`` (routed check), sign-off slack
     - see runs/eco1.rst
   * - 23
     - Seven flops in one chain make it odd in length and change its length from the table
       in the specification.
     - minor
     - The ECO writes the chain table from its database, and the scan shift run takes the
       lengths from it; a chain of odd length returns the stream inverted, which the shift
       bench expects.
     - ``make scan-shift`` on the ECO databases
     - see runs/eco1.rst
   * - 24
     - The interface specification kept release 1.0's wording for ``irq`` in the port table
       and in the table of transfers during a reset, and its example implied that a clear
       always drops ``irq`` when no other bit is set, though a set in the same cycle wins.
     - minor
     - The port and reset rows point to the new rule, and the example says that a bit set
       again in the same cycle keeps ``irq`` high.
     - document change
     - done
   * - 25
     - A host that writes 0xFE to IRQ_MASK gets ``irq`` for a finished load, since LOAD_DONE
       is sticky, and the release probe (write and read back) has the same side effect.
     - minor
     - The example uses 0xDE, and the probe writes 0 back.
     - document change
     - done
   * - 26
     - QUEUE_ERROR cannot be set through the ports (the queue's reserve covers every row in
       flight), so IRQ_MASK[4]'s path onto ``irq`` cannot be tested by a real event.
     - minor
     - None in the design. The bench forces the close queue's overflow in the injection
       unit for one ``clk`` cycle, so that QUEUE_ERROR takes its real path from there to
       ``irq``. It checks that the bit is set alone and stays set, that only a write of 1
       or a core reset clears it, and that ``irq`` follows IRQ_MASK[4] whichever way the
       mask changes while the bit is set. The forced net exists only in the RTL, so the
       force is compiled only by ``make bench-queue-error``.
     - ``make bench-queue-error`` (``+test=irq_mask`` with the force, Verilator on the
       RTL), ``make bench-queue-error-bad`` (IRQ_MASK[4] left out of the interrupt request)
     - the run passes and the copy without IRQ_MASK[4] fails with 6 errors. Sign-off's
       bench, gate-level and mutant runs leave the force out, so a mutant on this path can
       still survive them.
