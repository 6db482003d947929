========================
nsol_tile specification
========================

nsol_tile is the network solver tile of a real-time transient-stability simulator. Each
tile holds a 256-bus, 64-generator piece of an interconnection, and the simulator chip
carries 64 identical tiles that exchange boundary values on every iteration. In each time
step the tile solves the network admittance, with the generators' Norton admittances
included, against the bus current injections. It then recomputes the injections from the
new voltages and solves again until the voltages stop changing. Finally it advances the
generators by one step and streams out the results.

The tile is one flat block on ASAP7 at 850 MHz. It is built with one solver lane, which
gives it 14 SRAM macros (section Lane count). We keep it flat because a hardened lane would
put a partition boundary on the row broadcast, which is the tightest path in the design,
and the outline revision re-places the whole block anyway. What the tile shows at its ports
and registers is specified in the interface specification, and chip-level duties are in the
integration notes.


Data flow
=========

The network matrix is factored offline into sparse L and U factors. The scheduler of the
reference model orders the rows by level of the elimination tree, gives every bus a storage
slot (0 to 255) and splits the rows between the lanes. A slot is what the tile works with
throughout. Result words carry slots, and the host keeps the map from slots to buses that
the scheduler wrote.

An iteration has three phases.

Forward substitution
   Each lane walks its own rows of L in schedule order. A row opens with a header entry
   (slot, reciprocal pivot, scale exponent) and continues with off-diagonal entries
   (value, column). The header starts the accumulator from the row's right-hand side, the
   injection word of the slot. For each off-diagonal entry the lane reads the solution
   element named by the column from its own copy of the solution vector and subtracts the
   complex product. After the last product the row closes. The accumulator is multiplied by
   the reciprocal pivot, scaled, rounded and saturated to 24 bits, and the result is written
   into the row's slot of every lane's copy.

Backward substitution
   The lanes walk the rows of U in the same way. The right-hand side of a row is its own
   forward result.

Update
   As each backward row closes, its value is the bus voltage of this iteration. The
   convergence monitor folds the change from the previous iteration into the largest change
   of the iteration, and the injection unit computes the bus current for the next iteration
   and writes it into the injection memory. Voltages of boundary buses leave on the boundary
   exchange port in the order their rows close.

When every next-injection write of the iteration has landed, the tile sends an
end-of-iteration word with its flags (converged, cap reached, overflow). Only then does it
raise ``bnd_in_ready`` and add the currents that the exchange network sends for its
boundary buses into their injection words. The network closes the inbound stream with an
end-of-iteration word that carries a stop flag, formed from every tile, so that coupled
tiles end a step together. Without a stop, the next iteration starts once every add has
landed. A tile whose INBOUND_COUNT register is zero takes no inbound words and decides on
its own flags.

On a stop, the injection unit integrates the swing equation of the 64 generators and
recomputes their Norton currents from the new rotor angles. It adds each generator's
current change into its bus's injection word, so that the next step's first iteration
already sees the new angles. The result port then streams the 256 bus voltages and the 64
machine states, and the step is done.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 45 15

   * - Unit
     - Module
     - Job
     - Cells
   * - lane (one per lane)
     - ``nsol_lane``
     - factor fetch, scoreboard check, complex multiply-accumulate, row close (reciprocal
       multiply, scale, round, saturate)
     - about 35,000 each
   * - solution copy (one per lane)
     - ``nsol_solution_copy``
     - two 128x64 register files, one bank per owning lane, read bypass
     - 1,000 each
   * - scoreboard
     - ``nsol_scoreboard``
     - done bit per slot for each pass
     - 1,500
   * - injection unit
     - ``nsol_injection``
     - load currents, Norton currents, sine and cosine interpolation, swing integration,
       injection memory port and its queues
     - about 21,500 at one lane, 24,800 at two
   * - convergence monitor
     - ``nsol_convergence``
     - largest voltage change, tolerance compare, overflow flag
     - 800
   * - sequencer
     - ``nsol_sequencer``, ``nsol_axi_slave``
     - step and iteration control, AXI4-Lite slave (``aclk`` side) and registers, interrupt
     - 3,000
   * - load port
     - ``nsol_load_port``
     - beat decode, memory write distribution
     - 1,500
   * - result port
     - ``nsol_result_port``
     - bus voltage and machine state streaming
     - 800
   * - boundary exchange
     - ``nsol_boundary``
     - outbound and inbound streams, end words, flags
     - 1,200
   * - wrappers
     - ``nsol_sram_256x64``, ``nsol_sram_64x256``, ``nsol_rf_128x64``,
       ``nsol_clock_gate``, ``nsol_reset_sync``
     - SRAM macros, clock gates, reset synchronizers
     -

The plan's estimates were corrected after the first synthesis. The lane and injection unit
figures come from synthesizing each unit alone, and they replace the plan's 17,000 and
9,000. The other rows are still the plan's estimates. The count of the whole tile is given
in section Lane count. The top module ``nsol_tile`` instantiates the lanes and their copies
in the generate block ``g_lane``, and each lane its factor banks in ``g_bank``.


Arithmetic
==========

Number formats
--------------

Voltages, currents and generator quantities are 24-bit two's complement numbers in Q3.20
(value = integer / 2\ :sup:`20`), and a complex value has a real and an imaginary part in
this format. The packing of complex values and the other formats are given with the fields
that use them in the interface specification (section Word formats).

In the formulas below ``>>>`` is an arithmetic right shift, which rounds toward minus
infinity. ``sat24`` clamps to [-2\ :sup:`23`, 2\ :sup:`23` - 1] and ``sat32`` to
[-2\ :sup:`31`, 2\ :sup:`31` - 1], and either one raises the overflow pulse when it clamps.
Every other intermediate result is exact, so the RTL sizes its widths to hold them. The
reference model implements these formulas bit for bit.

Row arithmetic
--------------

A row has a header with slot ``r``, scale exponent ``s`` (0 to 31) and reciprocal pivot
mantissa ``p``, and off-diagonal entries with mantissa ``m_k`` and column ``c_k``. Its
right-hand side ``B`` is the injection word of slot ``r`` in the forward pass and the
forward result of slot ``r`` in the backward pass. Each part, real and imaginary, runs in a
56-bit accumulator::

   acc = (B << 22) >>> s
   acc = acc - m_k * x[c_k]           for each off-diagonal entry, complex product
   t   = sat32(acc >>> 16)
   q   = t * p                        complex product, exact
   x_r = sat24((q + 2^27) >>> 28)     round half up

The complex product ``m * x`` has the real part ``m_re*x_re - m_im*x_im`` and the imaginary
part ``m_re*x_im + m_im*x_re``. ``x[c_k]`` is the current pass's value of slot ``c_k``
(the forward result in the forward pass, the voltage in the backward pass). The result
``x_r`` is written into slot ``r`` of every copy.

The reference model factors the admittance matrix as Y = L D U with U = L\ :sup:`T`, since
Y is symmetric. Forward rows carry L D with the reciprocal of the pivot d in the header.
Backward rows carry the unit-diagonal U, so their headers have ``s`` = 0 and
``p`` = 2\ :sup:`22`, a reciprocal pivot of 1. The model also picks each row's scale
exponent.

The mantissas stand for an off-diagonal value a = m 2\ :sup:`s-22` and a reciprocal pivot
p 2\ :sup:`-22-s`. A row with large off-diagonal values takes a larger ``s``, which the
reciprocal pivot gives back. A row fits only while every part of m and p fits 24 bits, so
each off-diagonal value times the reciprocal pivot stays below 4 in each part. The scheduler
must reorder or reject a network whose factors do not fit. Each part of a product is below
2\ :sup:`47` in magnitude and a row has at most 64 off-diagonal entries, so the sum stays
below 2\ :sup:`53`. With the right-hand side term (below 2\ :sup:`45`) the accumulator needs
55 bits with sign, and 56 leave one to spare.

As an example, take a row with ``s`` = 1, right-hand side 0.5 + j0.25, one off-diagonal
value -2 + j1 in a column that holds 0.125 - j0.25, and pivot 4.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Quantity
     - Real part
     - Imaginary part
   * - ``B`` (Q3.20)
     - 524,288 (2\ :sup:`19`)
     - 262,144 (2\ :sup:`18`)
   * - ``m`` = a 2\ :sup:`21`
     - -4,194,304
     - 2,097,152
   * - ``x[c]`` (Q3.20)
     - 131,072 (2\ :sup:`17`)
     - -262,144
   * - ``p`` = 0.25 2\ :sup:`23`
     - 2,097,152
     - 0
   * - ``acc`` after the header
     - 2\ :sup:`40`
     - 2\ :sup:`39`
   * - ``m * x[c]``
     - 0
     - 1.25 2\ :sup:`40`
   * - ``acc`` at the close
     - 2\ :sup:`40`
     - -0.75 2\ :sup:`40`
   * - ``t``
     - 2\ :sup:`24`
     - -0.75 2\ :sup:`24`
   * - ``q``
     - 2\ :sup:`45`
     - -0.75 2\ :sup:`45`
   * - ``x_r``
     - 131,072 (0.125)
     - -98,304 (-0.09375)

The result agrees with (0.5 + j0.25 - (-2 + j1)(0.125 - j0.25)) / 4 = 0.125 - j0.09375.

Injection arithmetic
--------------------

At each backward close of slot ``r`` the injection unit computes the next injection from
the voltage ``V`` = ``x_r`` and the load coefficient word of the slot. The coefficients
``y0`` and ``y1`` (Q3.10) describe a load admittance y0 + y1 (\|V\|\ :sup:`2` - 1), which
draws the current -yV::

   mag2     = (V_re*V_re + V_im*V_im) >>> 20
   dm       = mag2 - 2^20
   y_re     = sat24((y0_re << 10) + ((y1_re * dm) >>> 10))          y_im likewise
   Iload_re = -((y_re*V_re - y_im*V_im) >>> 20)
   Iload_im = -((y_re*V_im + y_im*V_re) >>> 20)
   J        = sat24(IN + Iload)                                     per part

``IN`` is the Norton current in the machine word of the bus's generator when the
coefficient word marks the bus as having one, and 0 otherwise. ``J`` is written into
injection word ``r``. When the word marks a boundary bus, an outbound data word with the
slot and ``V`` goes to the boundary unit, in the order in which the injection unit takes
the closes.

Integration
-----------

After a stop the injection unit advances each generator g = 0 to 63 in order. Sine and
cosine come from the sine table by linear interpolation. For an angle ``a`` (24 bits, a
fraction of a turn), with ``i = a[23:16]``, ``f = a[15:0]`` and ``j = (i + 1) mod 256``::

   sin(a) = s_i + (((s_j - s_i) * f) >>> 16)                      cos(a) likewise

For each generator, with ``V`` the final voltage of its bus read from lane 0's copy::

   E_old  = ((E' * cos(delta)) >>> 22, (E' * sin(delta)) >>> 22)
   YV     = ((yN_re*V_re - yN_im*V_im) >>> 20, (yN_re*V_im + yN_im*V_re) >>> 20)
   Ig     = IN - YV                                                 exact
   Pe     = sat24((E_old_re*Ig_re + E_old_im*Ig_im) >>> 20)
   accel  = Pm - Pe - ((D * omega) >>> 20)
   omega' = sat24(omega + ((M * accel) >>> 23))
   delta' = (delta + ((K * omega') >>> 20)) mod 2^24
   E_new  = from delta' as E_old
   IN'    = sat24((yN_re*E_new_re - yN_im*E_new_im) >>> 20,
                  (yN_re*E_new_im + yN_im*E_new_re) >>> 20)
   dI     = IN' - IN                                                exact

``K`` is the ANGLE_GAIN register (unsigned Q0.24). The machine word is written back with
``delta'``, ``omega'`` and ``IN'``, and every other field kept. Then ``dI`` is added into
the injection word of the generator's bus with ``sat24``. Two generators on one bus both
add their change. The integrator shares one 30 by 26 multiplier among all of these
products, so it takes 54 cycles per generator and 3,464 cycles per step. At the ports, with
``result_ready`` high, the first result word is taken 3,474 ``clk`` cycles after the
handshake of the tile's own end word when INBOUND_COUNT is 0, and 3,477 to 3,487 cycles
after the handshake of the inbound end word otherwise. The spread comes from inbound adds
still in flight. The decision comes 4 cycles after the handshake of the inbound end word or
7 cycles after the last data word's add reads the injection memory, whichever is later.
That read comes at most 12 cycles after the handshake of the last data word, at one lane and
at two, because the word waits behind at most three earlier adds to its slot (one in the
read-add-write pipeline, one in the injection port's request register and one in the
two-word inbound buffer), and successive adds to one slot read 5 cycles apart. When the
inbound end word's handshake comes 15 or more cycles after that of the last data word, every
add has landed and the figure is exactly 3,477. The bench run ``directed`` checks this on
case ``root_generator``, whose last backward row has a generator, with the end word held 16
cycles behind the data words.

Convergence and iteration control
---------------------------------

At each backward close the monitor takes the change
d = max(\|x_re - vp_re\|, \|x_im - vp_im\|) as a 25-bit unsigned number, where ``vp`` is
the slot's voltage of the previous iteration. The largest change of the iteration is
``D_max``. Iterations are numbered from 1 in each step.

The overflow flag of an iteration is set by any ``sat24`` or ``sat32`` that clamps in a row
close or an injection computation, and by overflow carried in from the previous iteration.
An overflow raised after the end word has been sent (in a boundary add, the integration or
a generator add) is carried into the next iteration, which after a stop is the first
iteration of the next step.
The flags of the end-of-iteration word are::

   converged = (D_max <= TOLERANCE) and not overflow
   cap       = (iteration >= ITERATION_CAP)            a cap of 0 acts as 1

An iteration ends in this order.

1. The last backward row of every lane closes.
2. Every next-injection write has landed and every outbound data word has been handed to
   the boundary unit. The injection unit reports this as drained.
3. The end-of-iteration word is formed and sent. The flags are taken at this point and the
   overflow flag is cleared, so an overflow raised later counts in the next iteration and
   clears that iteration's converged flag. INBOUND_COUNT is read at the same point, and the
   rest of the iteration (inbound phase, decision and CAP_END) uses these values, even if
   the host writes a register in the meantime.
4. With INBOUND_COUNT not zero, ``bnd_in_ready`` goes high and each inbound data word is
   added into the injection word of its slot, until the inbound end word arrives. Its stop
   bit is the decision. With INBOUND_COUNT zero the decision is converged or cap.
5. Without a stop, the next iteration starts when every add has landed. On a stop the
   integration runs, then the results are streamed, and the step is done.

Because an overflow clears the converged flag, a saturated voltage that repeats unchanged
is never taken for convergence. Such a step runs to its cap, and the status register shows
the overflow.


Lane pipeline
=============

Edges are counted from the clock edge at which the factor bank latches the address of a
row's last entry.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Stage
   * - 0
     - address of the row's last entry latched by the factor bank
   * - 1
     - factor word registered
   * - 2
     - column address latched by the lane's own copy
   * - 3
     - operand registered (from the bypass when the slot was written at the read edge)
   * - 4, 5
     - complex multiply, two stages
   * - 6
     - accumulate, with single-cycle feedback
   * - 7, 8
     - close, ``sat32`` and reciprocal multiply
   * - 9
     - round and saturate into the write register
   * - 10
     - broadcast write latched by every copy and the done bit set, a dependent read
       latched at this edge served by the bypass

The statement of work (section 4) allows at most 12 cycles from a row's last factor read to
a dependent row's access to its result. The pipeline gives 10, and nothing lengthens it,
because a close never stalls. An entry issues when its column address is latched at edge 2,
and the broadcast write is latched a fixed 8 edges later. An assertion in ``nsol_lane``
checks that distance in every simulation.

Every slot is owned by one lane in both passes, and each lane owns one register file bank
of every copy. At one lane, the built configuration, both banks belong to lane 0, which
closes at most one row per cycle, so each bank has a single writer. At two lanes lane 0
closes slots 0 to 127 into bank 0 and lane 1 slots 128 to 255 into bank 1, so again every
bank of every copy has one writer and the broadcast never meets another write.

Bypass
------

A copy read takes two cycles. The slot presented in cycle n is latched at the edge that
ends it, and the data is valid in cycle n + 2 only. A read sees every write latched at the
same edge or earlier.

Only one read can meet a write of its own slot. That is a dependent read whose address is
latched at edge 10, the edge at which the broadcast write is latched. The register file
returns an undefined word for it, so the copy serves it from a bypass. At the read edge the
copy registers that the read slot matches the slot being written in that bank, and it keeps
the written data for one more cycle in a register of its own. At the next edge the operand
register takes that data instead of the macro's output. The data is kept apart from the
write register because with back-to-back closes the next row enters the write register at
the same edge 10, and the read would otherwise get the wrong row. The same mechanism serves
a read of that next row, whose write is latched at edge 11. Reads latched after a row's own
write edge find the value in the macro.

Pass turn
---------

Forward rows ascend and backward rows descend in slot order, so the last forward row of a
lane is also its first backward row. Its backward header reads its own forward result, which
may still be in the pipeline, so the header waits for its own row's forward done bit and
then takes the same path as any other read, bypass included. At the turn from one iteration
to the next, the forward pass starts only after every write into the injection memory has
landed.

At two lanes one lane can finish its forward pass while the other still reads forward
results. A copy keeps one value per slot, so an early backward close would replace a value
that the other lane has yet to read. We therefore start a lane's previous-voltage prefetch,
and with it its backward pass, only when the forward pass of every lane is done.


Scoreboard and stalls
=====================

The scoreboard holds a done bit per slot for each pass, 512 in all. The bits are cleared at
the start of every iteration and set at edge 10, when the broadcast write is latched. A
query is answered from the done bits and from the slots of the same pass held in the lanes'
write registers, so a row counts as done in the cycle before its write lands, and the
earliest dependent read is latched at edge 10.

An entry waits in these cases.

* A forward header waits until its right-hand side has reached the lane's prefetch queue.
* A backward header waits for its previous voltage and for its own row's forward done bit.
* Any header waits while the injection unit holds issue, because a write queue could not
  take every row already in flight.
* An off-diagonal entry waits for the done bit of its column in the current pass.

Everything that waits on a shared resource stalls issue at a header, and a row close never
waits. The fetch runs at most two entries ahead of issue. A waiting entry stays in the
decode register and is checked again every cycle, while the factor banks rewind to it. The
stall is registered. It is decided from the registered factor word and reaches the factor
bank's address one cycle later, never combinationally from the bank's output in the same
cycle. When the stall clears, the next entry follows after 0 to 2 idle cycles, and no entry
is lost.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 17 20 9 54

   * - Memory
     - Macro
     - Count
     - Contents
   * - factors
     - ``fakeram_256x64``
     - 8
     - L and U entries, 2,048 in all, 8 / LANES banks per lane
   * - solution copy
     - ``fakeregfile_128x64``
     - 2 per lane
     - the lane's copy of the solution vector, bank 0 for slots 0 to 127 and bank 1 for
       128 to 255, one read and one write port, both on ``clk``
   * - injections
     - ``fakeram_256x64``
     - 1
     - one word per slot, the right-hand side for the forward pass, then the previous
       voltage, then the next injection
   * - machine states
     - ``fakeram7_64x256``
     - 1
     - one 256-bit word per generator
   * - load coefficients
     - ``fakeram_256x64``
     - 1
     - load admittance coefficients, generator index and boundary flag of each slot
   * - sine table
     - ``fakeram_256x64``
     - 1
     - 256 samples of sine and cosine

At one lane the tile has 14 macros: the eight factor banks, the two register files of lane
0's copy, and the injection, machine state, load coefficient and sine table memories.

The word layouts of every memory that the load port fills are given in the interface
specification (section Word formats). A solution copy word holds the complex value in bits
47:0, with 63:48 zero. Every macro sits behind a wrapper, reads in one cycle (address
latched at one edge, data valid after it) and is written by the load port only while the
solver is idle. The flow finds the macros by instance name, for example
``g_lane[0].u_lane/g_bank[7].u_bank/u_macro``, ``g_lane[0].u_copy/u_rf_bank1/u_macro``,
``u_injection_mem/u_macro``, ``u_machine_mem/u_macro``, ``u_coeff_mem/u_macro`` and
``u_sine_mem/u_macro``.

Lane ``l`` reads its entries in order k = 0, 1, 2 and so on, with entry ``k`` at bank
``k >> 8``, address ``k & 255``. At one lane, lane 0 reads all 2,048 entries from its eight
banks. At two lanes a lane's stream must fit its four banks, so a full set of 2,048 entries
splits into exactly 1,024 per lane, and the scheduler balances the rows within that split.

Injection memory streams
------------------------

The injection memory is single-ported and carries these streams.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Stream
     - Access
     - When and in what order
   * - right-hand side
     - read
     - one per forward row, prefetched by each lane in ascending slot order into a short
       queue
   * - previous-voltage save
     - write
     - at each forward close, the slot's voltage of the previous iteration, which the
       forward header read from the lane's copy before the close overwrote it
   * - previous voltage
     - read
     - one per backward row, prefetched by each lane in descending slot order, starting
       only after the forward pass of every lane is done and every save of that lane is
       written
   * - next injection
     - write
     - after each backward close, the injection unit's result
   * - boundary add
     - read, write
     - one pair per inbound data word, after the end-of-iteration word is sent
   * - generator add
     - read, write
     - one pair per generator, after a stop and after every boundary add
   * - load
     - write
     - target 8 of the load port, only while idle

The port grants one access per cycle, in this order of priority:

1. the write of an add,
2. a next-injection write,
3. save writes, round robin over the lanes,
4. prefetch reads, round robin over the lanes,
5. the read of an add.

Writes come before reads, so closes never wait. The writes of one iteration go to
different words, except a save and the next injection of the same slot, and those are
ordered by the dependency through the previous-voltage read. No result therefore depends on
the order among writes or among reads. The adds run only after the injection unit is
drained, so a next-injection write can never land on top of an added current. Successive
adds to one word each read the word after the previous add has written it.

Each lane has a prefetch queue of 4 entries, filled with its right-hand sides in ascending
slot order and then, once the forward pass of every lane is done and the lane's own saves
are written, with its previous voltages in descending order. A forward close goes into the lane's close
queue of 20 entries and leaves it as a save write, and a backward close leaves it for the
next-injection pipeline. That pipeline takes one backward close every other cycle, because
the real and imaginary parts share each product tree. This is also the port's own rate in
the backward pass, which needs two accesses per row. The pipeline hands outbound boundary
words to the boundary unit through a 4-entry queue. When that queue is full, the pipeline
takes no more closes and the close queues fill.

The injection unit holds issue when a close queue holds more than 6 entries, and the other
14 entries take the rows already in flight. The cycle model of the reference model counts,
at two lanes on the workload, at most 3 saves and 1 next injection waiting in a queue, and
at most 11 and 14 when the rows in flight and the pipeline are counted too (13 and 17 in
the bench's header_level case). At one lane the counts are 1 and 1, and 8 and 9. If a close
ever finds its queue full, it is dropped and the sticky QUEUE_ERROR bit is set.


Throughput
==========

An iteration over a full set of 2,048 factor entries must take at most 3,200 / LANES
cycles, so 3,200 at one lane and 1,600 at two. The limit holds for nested-dissection factors
of a meshed network like the workload. A chain of n dependent rows alone takes at least 8n
cycles. Each lane issues one entry per cycle, so issue alone takes 2,048 cycles at one lane
and 1,024 at two.

The injection memory port carries four accesses per slot (right-hand side read, save,
previous-voltage read, next-injection write) and two per inbound data word, 1,024 + 2b
per iteration for b inbound words. At two lanes the port is as busy as the lanes. Wherever
both lanes run short rows, their two accesses per row each come faster than one port access
per cycle, and the port sets the pace.

The rest of the budget goes to these items. At one lane that is 1,152 cycles, and at two
lanes only 576 less 2b.

* Dependency stalls. The top of the elimination tree is a chain of rows in which each row
  needs its predecessor's result. Every such row costs at least 10 cycles from its last
  read to the dependent read, while the port carries only two of its accesses.
* The turn from forward to backward, where the first backward header waits for its own
  forward close and for the save of the last forward row.
* The drain of the injection writes after the last backward close, through the injection
  unit's pipeline.
* The exchange. The end-of-iteration word, the network's answer (within 8 cycles on the
  bench) and the 2b port cycles of the inbound adds.

The reference model's scheduler models the port cycle by cycle. The workload is a 16 by 16
bus grid thinned to 321 lines (seed 20), so that its nested-dissection factors hold exactly
768 off-diagonal entries per pass, or 2,048 entries with the headers. The full mesh would
need 2,446. The factors have 27 levels, an elimination tree of depth 26 and a longest row
of 32 entries. The scheduler places each row at the latest level that the rows reading it
allow, which spreads out the header-only rows. At two lanes that gives 1,310 cycles,
against 1,370 with every row at its earliest level. Like the RTL, the model starts the
previous-voltage prefetch of every lane only after the forward pass of every lane has ended.

The bench measures the iteration from outside as the distance between the first outbound
boundary words of consecutive iterations, with the exchange partner answering within 8
cycles. It prints the largest distance of the run as ``FIGURE iteration_cycles N``, and the
lane count read from CONFIG as ``FIGURE lanes N``.

.. list-table::
   :header-rows: 1
   :widths: 46 10 20 24

   * - Run
     - LANES
     - Iteration cycles
     - Cycles x LANES (limit 3,200)
   * - cycle model (estimate)
     - 1
     - 2,132
     - 2,132
   * - cycle model (estimate)
     - 2
     - 1,310
     - 2,620
   * - bench, ``+test=workload``
     - 1
     - 2,150
     - 2,150
   * - bench, ``+test=workload``
     - 2
     - 1,328
     - 2,656

The cycle model figures come from ``python3 model/schedule.py``. The bench figures come
from the workload run under ``signoff run --only bench``, the two-lane one with the top's
LANES set to 2 (``signoff run --only design,bench``, or ``make bench-two-lanes
TWO_LANES_TESTS=workload``).

The model comes out 18 cycles short of the bench at both lane counts. At two lanes each
lane's forward pass and the last backward close end within a cycle of the RTL's, and the
whole difference comes after the last backward close. The model takes 13 cycles from there
to the next forward pass, because its injection unit accepts one close per cycle into an
8-cycle pipeline and it counts 3 cycles from the last injection write to the next pass.
The RTL takes 31. Its next-injection pipeline accepts a close only every other cycle, so
the last close waits 10 cycles in its close queue, and it then needs 12 cycles to its
write. The drain check, the end word, the stop decision and the start of the next
iteration take another 9 cycles. At one lane the RTL's closes already run 7 to 8 cycles
behind the model's, which we have not traced, and the tail adds the other 10.

Lane count
----------

The statement of work (section 2) accepts one to three lanes, but three lanes cannot meet
3,200 / 3 = 1,066 cycles. The injection port alone needs 1,024 + 2b cycles whatever the
lane count, which leaves at most 42 - 2b cycles in which the port may be idle, and the port
is idle wherever the solve is serial. At the turn the first backward header waits at least
10 cycles for the last forward close. The backward pass then starts with the separator at
the top of the elimination tree, whose first rows have fewer than ten entries each while
each waits 10 cycles for its predecessor's result. A meshed network of 256 buses has a top
separator of about 16 buses, so its first ten backward rows take about 100 cycles, in which
the port carries their 20 accesses and whatever the short prefetch queues take ahead. The
exchange at the end of the iteration comes on top of that.

Three lanes also break the bank ownership. Eight banks split 3, 3 and 2 give the lanes 768,
768 and 512 entries, and a copy's two register file banks cannot each have one writer among
three lanes, which brings back write conflicts on the broadcast.

So LANES is 1 or 2, and it is set after the first synthesis to the value whose cell count
comes nearest 50,000. The trial synthesis at two lanes (``make synth LANES=2``) gave these
figures.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - LANES = 2
   * - cells
     - 130,084
   * - cells without buffers and ties
     - 122,301
   * - flops
     - 10,467
   * - cell area
     - 16,169 um2
   * - SLVT cells
     - 12.1%

With ``d`` the cells of one lane and its copy, two lanes are nearer 50,000 only when the
two-lane count is below 50,000 + d/2. A lane synthesized alone maps to about 35,200 cells,
so that bound is near 68,000, and the two-lane count is far above it. **LANES is therefore
1.** The injection unit also shrinks at one lane, from about 24,800 cells to 21,500.

The planned size is corrected to 76,755 cells at one lane, the count that ``make synth``
gives (72,070 without buffers and ties). One lane is kept because the two-lane count of
130,084 is far above the bound of about 68,000. No logic is added or removed to reach
50,000. Most of the cells are in the exact arithmetic. Each lane has two complex 24 by 24
multiply-accumulates and the 32 by 24 reciprocal multiply, all built as exact carry-save
trees. The injection unit holds exact complex arithmetic, close queues of 20 entries per
lane and the integrator with its shared multiplier.

At one lane the budget is 3,200 cycles against 2,048 of issue, and the port does not bind.
The tile has 14 macros instead of the statement of work's 16, which assumed two lanes.

The locked limits give cells = 100,000. That figure is not the planned size but a ceiling
for the size check, set at twice the planned 50,000 because synthesis settings alone move
the count by about half.


Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 62

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 1.176 ns
     - core clock, 850 MHz
   * - ``aclk``
     - ``aclk``
     - 2.352 ns
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned with every other
       ``clk`` rising edge
   * - shift
     - ``clk``, ``aclk``
     - 10 ns
     - scan shift mode, both ports driven by the tester

The AXI clock arrives on its own port, so the AXI ports are timed against the clock they
run on. The chip delivers its rising edges aligned with every other ``clk`` rising edge
within 20 ps at the pins. The constraints describe ``aclk`` as ``clk`` divided by two with
aligned rising edges. A generated clock defined on the ``aclk`` port has no path from
``clk``, so OpenSTA would warn about the missing path and give it zero source latency. The
constraints therefore use a form for which OpenSTA reports no such warning and times every
crossing (a clock on the ``aclk`` port with period 2.352 ns and a waveform in phase with
``clk``). The 20 ps pin offset is added as uncertainty between the two clocks in both
directions, which gives 55 ps for setup and 30 ps for hold on crossing paths, against 35 ps
and 10 ps within a clock.

Crossings between ``clk`` and ``aclk`` are synchronous and have no synchronizer. The tool
times them as ordinary paths, and the tightest relation in either direction is one ``clk``
period. The core side knows the ``aclk`` phase from ``aclk_phase``, a flop in the ``aclk``
domain that toggles on every ``aclk`` edge and that the core samples at every ``clk`` edge.
The AXI side holds a request for one ``aclk`` cycle, and the core performs the access once,
in the ``clk`` cycle that ends on an ``aclk`` edge. The core holds its response for two
``clk`` cycles, so that exactly one ``aclk`` edge sees it. Every crossing path therefore
has a full ``clk`` period or more, and none needs a timing exception. The two clock trees
are built separately. The ``aclk`` tree's insertion delay is matched to the ``clk`` tree's
at the slow corner after clock tree synthesis, and the crossings are closed by hold repair
at the fast corner, where the two trees no longer match.

Clock trees
-----------

The two trees are built separately, since each clock has its own port. They use LVT buffers
(``BUFx4``, ``BUFx8`` and ``BUFx12``, ``BUFx12`` at the root) in clusters of at most 16
sinks within 30 um. The tree builder would put the 16 macro clock pins on a tree of their
own, clocked well ahead of the registers, so the pins are taken off the clock net before the
tree is built. Afterwards each macro clock pin gets a ``BUFx12`` leaf of its own beside the
macro. It is fed one tree buffer higher than the nearest register leaf of the same clock,
from the net at the input of the buffer that drives that leaf, so each macro is clocked one
level ahead of its registers (``macro_clock_levels_up`` in the flow's clock settings). Hung
directly on a register leaf, a macro pin (25 fF, as much as some 50 flop clock pins) and its
wire raised that leaf's register clock slew to 80 ps at TT, against the limit of 60 ps.

``aclk`` clocks 139 registers and ``clk`` 7,818, so the ``aclk`` tree comes out shallower.
``BUFx4`` buffers of about 20 ps each are added at its root until the two mean insertion
delays at SS are within 10 ps, on wires estimated from placement. After routing, the match
is made again on the extracted parasitics: the match buffers move between threshold voltage
flavours (``SL`` for faster, ``R`` for slower, about 3.5 ps each at SS), which keeps their
footprint and wires, until the means at SS are within 2 ps. The integration notes let the
chip deliver the two pins up to 20 ps apart. The tile holds its own offset between the trees
to half of that, 10 ps, so that the registers of the two clocks stay within 30 ps of each
other, the hold uncertainty of the crossings. The crossings are then closed by hold repair
at FF.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI side. Each is asserted asynchronously at
its pin and passes through ``nsol_reset_sync``, two flops on its own clock with the pin on
the first flop's input. The outputs are ``core_rst_n`` and ``axi_rst_n``, and every register
is reset synchronously from them, because no ASAP7 scan flop has an asynchronous reset. In
shift mode (``test_mode`` high) the synchronizer passes the pin straight through. Every
clock gate's enable is forced high while its domain's synchronized reset is asserted, so
gated registers see the reset edges.

A core reset alone resets every ``clk`` register, the registers of the register map
included. The SRAMs keep their contents. The factor banks, load coefficients and sine
table are written only by the load port, so they survive a reset between loads. The
injection memory, machine states and solution copies may hold a partly solved step. The AXI
side keeps answering. An access not yet accepted is held off (ready low) until the core is
out of reset, and an access already accepted completes with SLVERR, a read returning 0. A
late response from the core side is discarded. An interrupted write may or may not have
taken effect, and the reset clears the register anyway.

An AXI reset alone resets the ``aclk`` registers and drops the access in flight without a
response. ``axi_rst_n`` reaches only the AXI slave. A request that the slave has already
raised is performed by the core at the next ``aclk`` edge, also when the reset takes effect
at that edge, and a write carried out so stays. The reset clears the request and stops
``aclk_phase``, so the core picks up nothing stale afterwards. The solver keeps running and
the register map keeps its values. ``irq`` is low during the AXI reset.

No port accepts a transfer while the logic behind it is in reset. ``load_ready``,
``bnd_in_ready``, ``result_valid`` and ``bnd_out_valid`` are low while ``core_rst_n`` is
asserted, and the AXI ready and valid outputs while ``axi_rst_n`` is asserted. These
outputs come straight from flops, which are reset at the first edge that samples the
synchronized reset low, the edge at which the logic behind them is reset. A receiver
therefore sees them low from the next edge on. The interface specification (sections
Clocks and resets, and Transfers during a reset) gives the edges and the outcome of a
transfer at the reset edge.

Minimum reset lengths
---------------------

The lengths follow from what each reset must clear.

A synchronous reset resets every register at the first edge at which it is sampled low.
When ``core_rst_n`` falls just after edge A-1, the ungated registers are reset at edge A.
The clock gates' latches take the forced enable while ``clk`` is low before edge A, so the
gated registers are reset at the same edge. The latch cycle is the cycle before that edge,
and one edge of ``core_rst_n`` low resets the whole ``clk`` domain, including the port
registers and every valid bit of the lane pipelines and queues. Datapath registers have no
reset, and the cleared valid bits make their contents irrelevant.

The AXI side must also see the core reset, to hold off new accesses and to complete an
accepted one with SLVERR. It samples ``core_rst_n`` at ``aclk`` edges, which are every other
``clk`` edge. ``core_rst_n`` must therefore be low at two consecutive ``clk`` edges, one of
which is an ``aclk`` edge.

A pulse of N periods at the pin spans N rising edges. The first synchronizer stage can go
metastable at the edge next to either end of the pulse and resolve either way, so the
synchronized reset is low for at least N - 1 consecutive edges. Two edges need N = 3. We
specify **four** ``clk`` **cycles** for ``rst_n``, which keeps one edge in hand for the
slope of the reset net at the pin.

For the AXI reset, one ``aclk`` edge with ``axi_rst_n`` low resets every ``aclk`` register,
since ``aclk`` has no clock gate. The core side sees the AXI side only through the request
and ``aclk_phase``, which that edge clears, so the core takes no request after it, and a
request raised before it is performed as one complete access. One edge needs N = 2, by the
same count of synchronizer edges as for the core. We specify **four** ``aclk`` **cycles**
for ``aresetn``, the same count as for ``rst_n``, which keeps two edges in hand.

A shorter pulse is outside the specification. Since each domain has one synchronizer, a
domain is either reset completely or not at all. A pulse that the first stage never samples
low has no effect. A core reset that reaches ``core_rst_n`` for a single edge that is not an
``aclk`` edge resets the core without the AXI side noticing, and an access that the AXI side
had already accepted then waits for a response that the reset has erased, which hangs the
master.

The bench runs ``core_reset``, ``axi_reset`` and ``reset_min`` must cover each reset alone
in mid-traffic, with an access in the first cycle after the reset ends, and at the minimum
length alone and together, from random start states and in each cycle of a transfer between
the clocks. ``core_reset`` also starts a core reset in each cycle of a window around the
backward close of a boundary row and checks that no outbound word follows before the next
START.

Modes
-----

The tile has two modes. In ``func`` mode ``test_mode`` and ``scan_en`` are low. In ``shift``
mode both are high, the tester drives ``clk`` and ``aclk`` at 10 ns, the clock gates pass
the clock through their test input and the reset synchronizers are bypassed.


Port budgets
============

Every input goes straight into a flop and every output comes straight from a flop, with the
exceptions that the interface specification lists (section Ports). The four ready inputs
are among them, so their paths run from the pin to the enables of the output registers that
they hold, and they must fit the same budget. The external delays below are written against
the mean clock arrival at the port registers, with a ``BUFx4_ASAP7_75t_L`` driver and a
5 fF load on every port. The inside budget is the period less the external delay, and the
path from the pin to the port flop (or from the flop to the pin) must fit it after the
setup uncertainty of 35 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 12 16 14 16

   * - Ports
     - Clock
     - External each way
     - Inside
     - Inside less uncertainty
   * - ``load_*``
     - ``clk``
     - 530 ps
     - 646 ps
     - 611 ps
   * - ``result_*``
     - ``clk``
     - 470 ps
     - 706 ps
     - 671 ps
   * - ``bnd_in_*``, ``bnd_out_*``
     - ``clk``
     - 590 ps
     - 586 ps
     - 551 ps
   * - ``s_axi_*``, ``irq``
     - ``aclk``
     - 1,180 ps
     - 1,172 ps
     - 1,137 ps
   * - ``rst_n``, ``test_mode``, ``scan_*`` (func)
     - ``clk``
     - 50%, 588 ps
     - 588 ps
     - 553 ps
   * - ``aresetn`` (func)
     - ``aclk``
     - 50%, 1,176 ps
     - 1,176 ps
     - 1,141 ps
   * - every port (shift)
     - both at 10 ns
     - 50%, 5,000 ps
     - 5,000 ps
     - 4,965 ps

The boundary ports have the tightest budget, so their registers sit in the east channel
next to their pins. The minimum external delay is 0 each way, so every input path into its
port flop is repaired for hold at the fast corner.


Floorplan
=========

Core size
---------

The outline is 1.5 times as tall as wide and sized for 52% utilization, counted as standard
cells, tap cells and macros over the core area of the final database. The areas of the 14
macros at one lane (section Memories) come from their LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 26 20 16 10 18

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 702.24
     - 11
     - 7,724.64
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.90
     - 2
     - 561.79
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.10
     - 1
     - 1,556.10
   * - total
     -
     -
     - 14
     - 9,842.53

With A the area of the standard cells and taps after repair, the core area is (9,842.5 + A)
/ 0.52. The outline is the die, which is 1.5 times as tall as wide and holds the core with a
2.16 um margin on every side (the macro grid), so with m = 4.32 um the die width w solves
(w - m)(1.5 w - m) = (9,842.5 + A) / 0.52. The core height is then rounded up to whole rows
and the width to whole sites.

The plan estimated A at 7,000 um2 for two lanes, which gave a core of 149.4 by 224.1 um
with 16 macros. The first synthesis gave far more cell area (section Lane count), so the
core grows. The floorplan script of the first passes took A from the synthesized cell area
with allowances for the scan flop swap, repair and the clock tree, measured the taps of a
first outline, and sized the core with the same rule.

In the first pass to global route the cells grew by 13.2% of the synthesized cell area after
the scan swap, 6.4% in placement and global route repair and 6.6% for the two clock trees
and hold repair, so both allowances are 6.5%. At one lane (run pass2) the floorplan counts
10,002.4 um2 of synthesized cells and 579.3 um2 for the scan flop swap, 650.2 um2 for repair
and 650.2 um2 for the clock trees, and the taps take 228.1 um2. With the 9,842.5 um2 of
macros that gives a core of 167.238 by 252.990 um in a die of 171.558 by 257.310 um
(44,143.6 um2) at a planned 51.9%.

That outline is now frozen. The floorplan settings give the core size, and every pin is
placed at its position in ``flow/nsol_tile/pins.tsv``, which ``scripts/freeze_pins.tcl`` wrote
from the pass2 floorplan. A change of cell count can no longer move the outline or a pin,
and the outline revision keeps the west pins exactly where they are.

Column height
-------------

Each side column holds five 42 um macros with at least 2 um between them, 5 x 42 + 4 x 2 =
218 um, so the core must be at least 218 um tall. The machine state macro is 46.8 um tall
and never sits on top of a column, where it would raise the column to 222.8 um, nearly the
whole height of the plan's first core estimate.

Macro placement
---------------

Macros are placed only in R0 or MY, on the placement grid, with halos of at least 2 um and
soft blockages at channel mouths. Every macro has its signal pins on one edge (west in R0)
on M4. At one lane the floorplan keeps the plan's columns, and every factor bank belongs to
lane 0.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Group
     - Orientation
     - Position
   * - factor banks 0 to 3 and load coefficients
     - MY
     - west column, the four banks stacked with the load coefficient memory on top, pins
       facing east, with a 10 um channel to the west edge for the load and AXI port
       registers
   * - factor banks 4 to 7 and sine table
     - R0
     - east column, the four banks with the sine table on top, pins facing west, with a
       10 um channel to the east edge for the result and boundary port registers
   * - solution copy
     - R0
     - centre spine, the copy's two register files stacked, pins facing west
   * - injections and machine states
     - R0, MY
     - north centre, back to back between the column tops, the injection memory on the west
       facing the load coefficient memory and the machine state memory on the east facing
       the sine table, with the injection unit below them

The lane fills the space between the two factor columns on both sides of the spine, and the
sequencer sits in the south-west next to the AXI pins. The columns' inner edges are
26.72 um from each side, so the space between the columns is the core width less 53.4 um.
The north pair takes 16.72 + 2 + 33.25 = 52.0 um of it, and the rest forms the two pin
channels on either side, halos included. The spine is 8.36 um wide and 33.6 + 2 + 33.6 =
69.2 um tall.

At two lanes the same rules give lane 0's banks in the west column and lane 1's in the
east, and four register files back to back in the spine, lane 0's copy facing west and
lane 1's facing east, so that the broadcast crosses only the spine.

Pins
----

Pins are placed on the west and east edges only, and all 459 are on M4.

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Edge
     - Groups, north to south
     - Pins
   * - west
     - ``load_*``, then ``test_mode``, ``scan_in[7:0]``, ``scan_en``, ``rst_n`` and
       ``clk``, then ``s_axi_*``, then ``irq``, ``aresetn`` and ``aclk`` at the south end
     - 252
   * - east
     - ``result_*``, ``bnd_out_*``, ``bnd_in_*``, ``scan_out[7:0]``
     - 207

``aclk`` sits 76 um south of ``clk``. The boundary groups take the middle and south of the
east edge.

Power grid and IR drop
----------------------

The grid runs M1 and M2 rails along the cell rows, M5 straps that also cross the macros to
reach their M4 power pins, and M6 and M7 straps. M8 and M9 carry the chip grid, whose M9
straps are the tile's supply pins. Signals use M1 to M7 and pass over macros on M5 to M7,
because the macros block M1 to M4.

Static IR drop is at most 3% on each rail. It is analysed from supply bump sites on M9, one
for each rail every 50 um in both directions, rather than from every M9 strap. The drop is
thus measured from the bump to the pins of every cell and macro, so that it includes the
chip grid within the tile, whose drop adds to the tile's own. The integration notes state
the bump pitch that this assumes. The macros are taken at 1.5 mW each and the
``fakeram7_64x256`` at 3 mW, which is 22.5 mW for the 14 macros at one lane. The standard
cells are taken at the power that the workload run's activity gives.

Sign-off's extraction takes M9 at 0.4 ohm a square, so M8 and M9 carry 1.8 um straps of each
rail at a 6 um pitch, as wide as the DRC deck allows long wires with a margin, at the 1 um
spacing of wide metal. The bumps are 16 um pads, and each feeds every M9 strap of its rail
that it covers, 45 feed points for each rail on the base outline (``make bumps``).

On the base outline (run pass2) the workload gives 80.0 mW at TT, 61.0 mW of it in the
macros as their Liberty views and the figures above give it, and 19.0 mW in the standard
cells. The worst static drop is 1.30% (9.1 mV), against the 3% limit. On the 56% outline
(run base-8's revision part) the workload gives 80.06 mW and the worst drop is 1.35%
(9.44 mV).


Outline revision
================

After base sign-off the east edge moves west until the same netlist reaches 56%
utilization. The height H stays because the west pins keep their exact positions, so the
core becomes (9,842.5 + A) / 0.56 / H wide, 52/56 of the base width (about 93%). The east
pins keep their order and vertical positions. The netlist and constraints stay frozen and
are proved equivalent, and added repair cells stay under 2% of the base cell area.

The macros may move, and the block is re-placed and re-routed. The east column moves west
with the edge, and the space between the columns narrows by as much as the core. It must
still hold the 52.0 um north pair with its halos and pin channels. The columns keep their
height, so the height check above still holds.

Every macro keeps its row and orientation, and the width is taken out of the channels:

- The spine moves by half the edge shift, so that the two lane channels beside it narrow
  alike. The lane reads factor banks in both columns and the solution copy in the spine, so
  its paths cross both channels, and each keeps the same share of the loss.
- The north pair moves by its own share of the edge shift. The north-east channel holds the
  machine state memory's pin edge (643 pins on M4, one on every track) with the hold buffers
  of its inputs and part of the injection unit; the north-west channel holds the pin
  escapes of the injection and load coefficient memories and little logic. The share is
  the one at which the fullest band of 16 rows in each of the two channels is equally full
  on the base's final placement, and it is never more than the edge shift. The north-west
  channel therefore loses most of the width. With the pair moved by half as much, the
  north-east channel's fullest band needed 103% of its width, and global routing
  overflowed at the machine state memory's pin edge (the run record of the outline
  revision gives the figures).
- Above the spine and below the north pair no macro stands between the columns, so those
  rows narrow evenly.

The placement keeps each cell's share of its channel between the macro edges beside it, and
legalizes from there. Cells keep their order along each row, and a path changes by the
squeeze of the channels that it crosses, by the legalizer's moves, and by the repair of what
the new placement breaks.

The revision keeps the base's clock trees, with one change before its global route: a
register whose clock pin sits on a branch net of a tree, beside clock buffers, gets a leaf
buffer of its own, of the master that most of that net's buffers have. Such a register is
otherwise clocked a leaf buffer's delay before its neighbours, which can take a port
register past sign-off's port skew limit of 5% of the period (58.8 ps). The base's tree has
one, ``u_load_port.word_port[39]`` on the gated load clock, 57.7 ps before the mean of the
port registers at SS on the base of release 1.3 (run base-10); with its own leaf on revision
b it is 22.5 ps before theirs (run base-10's revision part, second layout).

From the signed-off base of release 1.3 (run base-10: 11,641.9 um2 of cells, 9,842.5 um2 of
macros, and 212.3 um2 of taps in the narrower rows) the core is 153.144 um wide on the site
grid, 14.094 um narrower than the base's, and the die 157.464 by 257.310 um. The north
pair's share of the shift is 10.908 um. The revision's leaf buffer and repair added 145
cells, 10.7 um2 or 0.09% of the base's cell area, against the 2% allowance (run base-10's
revision part, second layout, ``make check-revision``). Release 1.2's revision b (run base-9's revision part) was 0.270 um
narrower, since its base had 38 um2 fewer cells.


Interrupt enables
=================

A host that runs 64 tiles would otherwise have to poll every tile's STATUS to find a step
that ended on its cap, an overflow, a dropped row close, a load error or an exchange error.
IRQ_MASK at 0x02C holds one enable for each sticky STATUS bit, with the rule given in the
interface specification (section Registers). With IRQ_MASK at 0, its reset value, ``irq``
follows STEP_DONE and IRQ_ENABLE alone, as in release 1.0. The seven enables are flops of
the sequencer on ``clk``, and ``irq_request`` is one registered OR of the enabled bits.

Test
====

The tile has full scan with eight chains, seven on ``clk`` and one on ``aclk``, so that no
chain changes clock. Chain 7 is the ``aclk`` chain. Synthesis maps flops to non-scan cells,
which are swapped for ``SDFHx1`` scan cells after the floorplan. Placement stitches them by
location: the ``clk`` flops are cut into seven horizontal bands of equal flop count, and each
band is walked from west to east in 4 um columns that alternate up and down, so that a chain
enters on ``scan_in[k]`` at the west edge and leaves on ``scan_out[k]`` at the east edge. The
``aclk`` flops form chain 7 the same way. Once the clock trees are built, every chain keeps
its flops, its head and its tail, and its flops are regrouped leaf by leaf: the leaves follow
in the order of their first flop in the placed chain, and the flops under one leaf keep
their placed order. Neighbours in a chain then share a leaf, except at about 870 leaf
changes, so a shift path rarely spans the skew between two leaves and needs a hold buffer.
Where placement's repair has put ``scan_out[k]`` on a buffer that also drives the last
flop's functional loads, that flop stays last (chains 3, 5, 6 and 7 in run base-10). A reset
synchronizer's second stage follows its first stage directly, so that the first stage feeds
only the second in both modes and never ends a chain. ``SDFHx1`` has only an inverted
output, so every flop inverts the shifted data, and a chain of odd length returns the stream
inverted. In the RTL ``scan_in`` is unused and
``scan_out`` is tied to 0.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Chain
     - Clock
     - Flops (run base-10)
   * - 0 to 2, 4 to 6
     - ``clk``
     - 1,118
   * - 3
     - ``clk``
     - 1,119
   * - 7
     - ``aclk``
     - 139

Clock gates are ``ICGx1`` cells behind ``nsol_clock_gate``, with ``scan_en`` on the test
enable, so every gated register shifts. The synthesized netlist has 50 of them (counted in
run base-6's ``synth.v``): one for the load port, one for the result port and 48 in the
injection unit, one for each queue entry and register group (18 load groups of the
integrator, 20 close queue entries, 4 prefetch entries, 4 boundary queue entries, and the
first and stage registers of the next injection). In shift mode OpenSTA passes no clock
through a gate whose test enable is held at 1, so the flow's shift-mode report
(``flow/scripts/timing_report_shift.tcl``) holds ``scan_en`` at every other load and leaves
the gates' test enables free. The project's own scripts simulate a shift through every chain and run a short
four-state simulation in which no control output is unknown after reset (``make scan-shift``
and ``make four-state``).

Mutants
-------

Three mutants of sign-off's draw survive the bench, and each is equivalent, by the arguments
below, which were worked out from the RTL and held by simulation (every bench run of each
mutant gave the same port values in every cycle as the design) but are not proved formally.

- ``rhs_valid`` without ``~fetch_backward`` (``nsol_injection_port``). The prefetch turns
  to previous voltages only after the lane's forward last row has issued, which sets the
  lane's pass bit, and the lane reads ``rhs_valid`` only while that bit is clear.
- ``!rst_n`` stuck at 0 in the clock gate of close queue entry 14 (``nsol_sync_fifo``). The
  entry then keeps its old contents through a core reset, but the reset clears the queue's
  pointers and count, so the entry is read again only after it has been written, and the
  head of an empty queue reaches nothing that is not qualified by a valid bit.
- ``idle`` without ``!tag2_valid`` (``nsol_injection_port``). The sequencer reads ``idle``
  only while draining, after every lane's backward pass, when every prefetch read has long
  returned and no new one starts before the next iteration.
