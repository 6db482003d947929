==================================
nsol_tile interface specification
==================================

The tile has four data ports on ``clk`` and a register map behind an AXI4-Lite slave on
``aclk``. The host fills the memories through the load port while the tile is idle, sets
the registers and starts a step. During the step the tile exchanges boundary words with the
other tiles on every iteration, and at its end it streams the bus voltages and machine
states out of the result port. Internal operation is described in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 10 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Function
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 1.176 ns
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI clock, 2.352 ns, rising edges aligned with every other ``clk`` rising edge
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     - async
     -
     - AXI reset, active low
   * - ``load_data``
     - in
     - 128
     - ``clk``
     -
     - load beat
   * - ``load_valid``
     - in
     - 1
     - ``clk``
     -
     - beat valid
   * - ``load_last``
     - in
     - 1
     - ``clk``
     -
     - last beat of a load, sets LOAD_DONE
   * - ``load_ready``
     - out
     - 1
     - ``clk``
     - 0
     - high while the core is out of reset and no step is running
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``aclk``
     -
     - write address (byte)
   * - ``s_axi_awvalid``
     - in
     - 1
     - ``aclk``
     -
     -
   * - ``s_axi_awready``
     - out
     - 1
     - ``aclk``
     - 0
     -
   * - ``s_axi_wdata``
     - in
     - 32
     - ``aclk``
     -
     - write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``aclk``
     -
     - byte strobes
   * - ``s_axi_wvalid``
     - in
     - 1
     - ``aclk``
     -
     -
   * - ``s_axi_wready``
     - out
     - 1
     - ``aclk``
     - 0
     -
   * - ``s_axi_bresp``
     - out
     - 2
     - ``aclk``
     -
     - OKAY, or SLVERR for an access cut by a core reset
   * - ``s_axi_bvalid``
     - out
     - 1
     - ``aclk``
     - 0
     -
   * - ``s_axi_bready``
     - in
     - 1
     - ``aclk``
     -
     - not registered, see below
   * - ``s_axi_araddr``
     - in
     - 12
     - ``aclk``
     -
     - read address (byte)
   * - ``s_axi_arvalid``
     - in
     - 1
     - ``aclk``
     -
     -
   * - ``s_axi_arready``
     - out
     - 1
     - ``aclk``
     - 0
     -
   * - ``s_axi_rdata``
     - out
     - 32
     - ``aclk``
     -
     - read data
   * - ``s_axi_rresp``
     - out
     - 2
     - ``aclk``
     -
     - OKAY, or SLVERR for an access cut by a core reset
   * - ``s_axi_rvalid``
     - out
     - 1
     - ``aclk``
     - 0
     -
   * - ``s_axi_rready``
     - in
     - 1
     - ``aclk``
     -
     - not registered, see below
   * - ``irq``
     - out
     - 1
     - ``aclk``
     - 0
     - level, enabled sticky STATUS bits (section Registers), registered on ``aclk``
   * - ``result_data``
     - out
     - 64
     - ``clk``
     -
     - result word
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - 0
     -
   * - ``result_last``
     - out
     - 1
     - ``clk``
     -
     - on the last word of a step's results
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     -
     - not registered, see below
   * - ``bnd_out_data``
     - out
     - 64
     - ``clk``
     -
     - outbound boundary word
   * - ``bnd_out_valid``
     - out
     - 1
     - ``clk``
     - 0
     -
   * - ``bnd_out_ready``
     - in
     - 1
     - ``clk``
     -
     - not registered, see below
   * - ``bnd_in_data``
     - in
     - 64
     - ``clk``
     -
     - inbound boundary word
   * - ``bnd_in_valid``
     - in
     - 1
     - ``clk``
     -
     -
   * - ``bnd_in_ready``
     - out
     - 1
     - ``clk``
     - 0
     - high only between the tile's own end word and the inbound end word, and at most
       every other cycle
   * - ``scan_en``
     - in
     - 1
     -
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     -
     - static, high in shift mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     -
     - scan chain inputs (unused in the RTL, the chains are stitched in the layout)
   * - ``scan_out``
     - out
     - 8
     -
     -
     - scan chain outputs (0 in the RTL)

The "In reset" column gives an output's value while the reset of its own domain is
asserted. Data outputs are not reset and carry no meaning while their valid is low. The
AXI4-Lite slave has no AWPROT or ARPROT.

Every output comes straight from a flop. Every input goes straight into a flop, except
``scan_in``, ``scan_en``, ``test_mode`` and the four ready inputs ``result_ready``,
``bnd_out_ready``, ``s_axi_bready`` and ``s_axi_rready``. A ready input drives the enable
of the registered output stage that it holds. A registered ready would reach that stage a
cycle late, and the stage would then send a word twice or lose one.


Handshakes
==========

A word is transferred at a rising edge of its clock at which valid and ready are both high.
As a sender the tile raises valid only with a word to send, does not wait for ready to do
so, and keeps valid and the data unchanged until the word is taken. A reset is the only
exception, and it withdraws the word (section Transfers during a reset). As a receiver the
tile places no rule on the sender beyond the handshake. The AXI4-Lite slave follows the
AXI4-Lite protocol.


Clocks and resets
=================

``aclk`` must have its rising edges aligned with every other ``clk`` rising edge within
20 ps at the pins. In shift mode the tester drives both clocks at 10 ns.

``rst_n`` and ``aresetn`` may be asserted and released at any time, and each is synchronized
inside by two flops on its own clock. ``rst_n`` must stay low for at least **4** ``clk``
**cycles** and ``aresetn`` for at least **4** ``aclk`` **cycles**. The specification
(section Minimum reset lengths) derives these lengths and says what a shorter pulse does.

A reset takes effect at the third rising edge of its clock after the pin falls, or the
fourth when the first synchronizer stage goes metastable. The ready and valid outputs of its
domain are registered, so they are reset at that edge and a receiver sees them low one edge
later. ``load_ready``, ``result_valid``, ``bnd_out_valid`` and ``bnd_in_ready`` are low at
every ``clk`` edge from the fourth after ``rst_n`` falls until the third after it rises. The
first load beat is taken at the fifth edge after the rise, because the synchronizer, the
sequencer's load enable and the ``load_ready`` flop each take a cycle. Each of these edges
comes one later when the first synchronizer stage goes metastable. The AXI ready and valid
outputs and ``irq`` follow the same counts in ``aclk`` edges for ``aresetn``. The AXI slave
can take its first access at the fourth ``aclk`` edge after ``aresetn`` rises.

A core reset resets the solver, the ports on ``clk`` and the register map. The SRAMs keep
their contents. The factor banks, load coefficients and sine table are written only by the
load port, so they need no reload after a reset between loads. The injection memory,
machine states and solution copies may hold a partly solved step and must be loaded again.
The AXI side goes on answering, and its ready outputs stay low while it sees the core in
reset. An access presented during a core reset therefore waits and is served after it, so
a read returns the reset value. An accepted access completes with OKAY if the AXI side sees
the core's response while the core is out of reset, and otherwise with SLVERR and read data
0. An interrupted write may or may not have taken effect, and the reset clears the register
anyway.

An AXI reset resets the AXI side only. The access in flight is dropped without a response.
A request that the core has already taken still takes effect, so such a write stays. The
solver, the ports on ``clk`` and the register map go on as before. ``irq`` is low during
the AXI reset and follows the register bits again after it.


Load port
=========

The load port writes one memory word, or one quarter of a machine word, per beat. It
accepts beats only while ``load_ready`` is high, which is while the core is out of reset
and no step is running (STATUS.BUSY low). Beats may come at one per cycle. ``load_ready``
falls within two ``clk`` cycles after the core takes a START, and beats taken in those
cycles are written before the first iteration. A load may be spread over several idle
periods, and the host marks its last beat with ``load_last``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:0
     - data word
   * - 71:64
     - address
   * - 73:72
     - quarter for target 9, ignored for other targets
   * - 79:76
     - target
   * - 127:80, 75:74
     - 0 (ignored)

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Target
     - Written
   * - 0 to 7
     - factor bank. At one lane targets 0 to 7 are lane 0's banks 0 to 7. At two lanes
       targets 0 to 3 are lane 0's banks 0 to 3 and targets 4 to 7 lane 1's banks 0 to 3.
   * - 8
     - injection word of slot ``address``
   * - 9
     - machine state quarter ``quarter`` of generator ``address`` (0 to 63)
   * - 10
     - load coefficient word of slot ``address``
   * - 11
     - sine table word ``address``
   * - 12
     - initial voltage of slot ``address`` in every solution copy, from data bits 47:0
   * - 13 to 15
     - nothing, the beat is accepted and dropped and LOAD_ERROR is set

A machine word is 256 bits, and quarter ``q`` carries its bits 64q+63 to 64q. The word is
written when a quarter-3 beat arrives, at that beat's address, with the quarters 0 to 2 most
recently received. The host therefore sends the four quarters of a word in order 0 to 3.
A core reset loses the quarters received before it, so the host sends all four again.
``load_last`` sets LOAD_DONE whatever the beat's target.


Word formats
============

Numbers are two's complement unless marked otherwise. Q3.20 means 24 bits with 20
fractional bits. A complex value is 48 bits with the real part in bits 47:24 and the
imaginary part in 23:0.

Factor word
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Header entry (H = 1)
     - Off-diagonal entry (H = 0)
   * - 63
     - H = 1
     - H = 0
   * - 62
     - L, last entry of the row (1 on a header-only row)
     - L
   * - 61
     - E, last row of this lane in this pass (on the row's last entry)
     - E
   * - 60:56
     - s, scale exponent, 0 to 31
     - 0
   * - 55:48
     - row slot r
     - column slot c
   * - 47:24
     - p_re, reciprocal pivot mantissa
     - m_re, value mantissa
   * - 23:0
     - p_im
     - m_im

Lane ``l`` reads its entries in order k = 0, 1, 2 and so on from bank ``k >> 8``, address
``k & 255``. A lane's stream holds its forward rows, ended by the first E flag, then its
backward rows, ended by the second E flag, after which the lane stops fetching. These rules
hold for every stream.

* Each lane has exactly one row for each of its slots in each pass. At one lane, lane 0 has
  slots 0 to 255, and at two lanes lane ``l`` has the slots 128l to 128l+127.
* Forward rows come in ascending slot order and backward rows in descending slot order.
* A row has at most 64 off-diagonal entries.
* A column named by an entry must be closed in the same pass by an earlier row of the same
  lane, or by a row of another lane that does not itself wait on a later row of this lane.
  A stream that breaks this rule waits forever.

The value of an off-diagonal entry is m 2\ :sup:`s-22` and the reciprocal pivot is
p 2\ :sup:`-22-s`, with ``s`` from the row's header. The specification (section Row
arithmetic) gives the exact arithmetic.

Injection word
--------------

Bits 47:0 hold the complex current (Q3.20) of the slot, and bits 63:48 are 0. The host
loads the right-hand side of the first iteration. The tile then keeps the word itself.

Machine state word
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Bits
     - Field
     - Format
   * - 23:0
     - delta, rotor angle
     - unsigned fraction of a turn (2\ :sup:`24` is one turn)
   * - 47:24
     - omega, speed deviation
     - Q3.20
   * - 71:48
     - E', internal voltage magnitude
     - Q3.20
   * - 95:72
     - M = dt / (2H)
     - Q0.23
   * - 119:96
     - D, damping
     - Q3.20
   * - 143:120
     - Pm, mechanical power
     - Q3.20
   * - 167:144
     - yN_re, Norton admittance
     - Q3.20
   * - 191:168
     - yN_im
     - Q3.20
   * - 215:192
     - IN_re, Norton current
     - Q3.20
   * - 239:216
     - IN_im
     - Q3.20
   * - 247:240
     - bus slot of the generator
     - unsigned
   * - 255:248
     - 0
     -

Load coefficient word
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Bits
     - Field
     - Format
   * - 63
     - boundary bus
     -
   * - 62
     - has a generator
     -
   * - 61:56
     - generator index g
     - unsigned
   * - 55:42
     - y0_re
     - Q3.10, 14 bits
   * - 41:28
     - y0_im
     - Q3.10
   * - 27:14
     - y1_re
     - Q3.10
   * - 13:0
     - y1_im
     - Q3.10

Sine table word
---------------

Word ``i`` (0 to 255) holds the samples at the angle i/256 of a turn, sine in bits 47:24 and
cosine in bits 23:0, both in Q1.22. Bits 63:48 are 0.

Initial voltage
---------------

A target-12 beat carries a complex voltage (Q3.20) in data bits 47:0. It is written into
its slot of every solution copy, where it serves as the previous voltage of the first
iteration.


Registers
=========

The register map is 32 bits wide with 12-bit byte addresses. Address bits 1:0 are ignored.
A read of an unmapped address returns 0, and a write to one is ignored, both with OKAY.
Writes honour the byte strobes, and writes to read-only fields are ignored. Bits outside the
named fields read 0 and ignore writes. Every register is reset by the core reset, and the
AXI reset leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 16 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONFIG
     - RO
     - 0x4E53_0801 at one lane as built, 0x4E53_0802 at two
     - [3:0] LANES, [15:8] 8 (factor banks), [31:16] 0x4E53
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] START, a write of 1 starts a step when idle and is ignored while busy, reads 0.
       [1] IRQ_ENABLE. A write to CONTROL also writes IRQ_ENABLE, so START is written
       together with it (0x3 for a step with the interrupt).
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - status bits, see below
   * - 0x00C
     - TOLERANCE
     - RW
     - 0
     - [23:0] largest change accepted as converged, in Q3.20 units
   * - 0x010
     - ITERATION_CAP
     - RW
     - 0
     - [15:0] iteration cap of a step, 0 acts as 1
   * - 0x014
     - INBOUND_COUNT
     - RW
     - 0
     - [8:0] inbound data words per iteration, 0 for a tile that decides alone
   * - 0x018
     - ANGLE_GAIN
     - RW
     - 0
     - [23:0] K, unsigned Q0.24, rotor angle change per unit speed and step in turns
   * - 0x01C
     - STEP_COUNT
     - RO
     - 0
     - [31:0] steps completed since reset, wrapping
   * - 0x020
     - ITERATIONS
     - RO
     - 0
     - [15:0] number of the iteration in progress during a step, of the step's last
       iteration after it, saturating at 0xFFFF. It counts up as the next iteration's
       forward pass starts, after the decision and the last inbound add, and before that
       iteration's first outbound word.
   * - 0x024
     - MAX_DELTA
     - RO
     - 0
     - [24:0] largest change of the last finished iteration
   * - 0x028
     - ITERATION_CYCLES
     - RO
     - 0
     - [15:0] ``clk`` cycles of the last finished iteration, saturating at 0xFFFF. The
       count runs from the cycle after the previous decision, or from the fourth cycle
       after the core takes START (the fifth when a load beat other than a machine-state
       quarter 0 to 2 without ``load_last`` is taken in the cycle after it), up to the
       decision cycle, which is not counted. The decision cycle starts 1 cycle after the
       handshake of the tile's own end word when INBOUND_COUNT is 0, and 4 to 14 cycles
       after the handshake of the inbound end word otherwise, exactly 4 when that handshake
       comes 15 or more cycles after the handshake of the last inbound data word. The core takes
       START at the fourth ``clk`` edge after the handshake of the START write, so at
       INBOUND_COUNT 0 the first iteration's count is 6 less than the ``clk`` cycles from
       that handshake to the handshake of the own end word, and 7 less when a load beat
       other than a machine-state quarter 0 to 2 without ``load_last`` is taken at the fifth
       edge.
   * - 0x02C
     - IRQ_MASK
     - RW
     - 0
     - [7:1] enable of STATUS bit n onto ``irq``, one bit each. Bits 0 and 31:8 read 0.
       Release 1.0 leaves the address unmapped.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 60

   * - Bit
     - STATUS field
     - Access
     - Set when
   * - 0
     - BUSY
     - RO
     - from START until the step is done
   * - 1
     - STEP_DONE
     - W1C
     - the last result word of a step has been accepted
   * - 2
     - CAP_END
     - W1C
     - a step ended with cap reached and converged clear in the tile's last end word
   * - 3
     - OVERFLOW
     - W1C
     - any saturation in the tile, whichever iteration it counts in
   * - 4
     - QUEUE_ERROR
     - W1C
     - a row close found its injection memory queue full and was dropped
   * - 5
     - LOAD_DONE
     - W1C
     - a beat with ``load_last`` was accepted
   * - 6
     - LOAD_ERROR
     - W1C
     - a beat with target 13 to 15 was accepted
   * - 7
     - EXCHANGE_ERROR
     - W1C
     - an iteration's inbound data words did not number INBOUND_COUNT, or an inbound word
       of type 10 or 11 arrived
   * - 8
     - CONVERGED
     - RO
     - the converged flag of the last step's last end word, updated at the end of every
       step

LOAD_DONE, LOAD_ERROR and STEP_DONE are set within 4 ``clk`` cycles of the transfer that
sets them, and CAP_END and CONVERGED change together with STEP_DONE. EXCHANGE_ERROR is set
by the iteration's decision, and OVERFLOW by the decision of the iteration in which the
saturation happens (by STEP_DONE for one in the integration).

The W1C bits are sticky and are cleared by writing 1. ``irq`` is high while any sticky bit
is set whose enable is set. Bit n of IRQ_MASK enables STATUS bit n, and STEP_DONE is also
enabled by IRQ_ENABLE. With IRQ_MASK at 0, its reset value, ``irq`` is therefore high while
IRQ_ENABLE and STEP_DONE are both set, which is the whole rule of release 1.0. ``irq`` is
registered on ``aclk`` and follows the status and enable bits within four ``aclk`` cycles, so
it falls at most four ``aclk`` cycles after the last enabled bit is cleared or loses its
enable.

A host of many tiles can leave IRQ_ENABLE clear and write 0xDE to IRQ_MASK, so that the end
of a step and every error raise ``irq`` without polling, while LOAD_DONE, which a finished
load leaves set, does not. For example, a step that ends on its cap sets STEP_DONE and
CAP_END. The host reads STATUS, writes back the bits that it has handled, and ``irq`` falls
within four ``aclk`` cycles of that write, unless an enabled bit was set again in the
meantime (a set wins over a clear in the same cycle).

CONFIG is the same in every release, because its fields describe the build (lanes and
factor banks), and it has no revision field. A host tells a release 1.0 tile apart by
writing IRQ_MASK and reading it back, since release 1.0 reads 0 there, and writes 0 back
afterwards.

The smallest TOLERANCE at which a step converges depends on the network. On the workload
network the iteration stops improving at a change of a few LSB, which grows from step to
step (3, 4 and 6 LSB in the first three steps in the reference model), so a lower TOLERANCE
makes every step run to its cap. A better-grounded network converges within 3 iterations at
3 LSB, exactly as the bit-exact arithmetic gives it. The bench's cases use 16.

The slave serves one access at a time, from its acceptance to the handshake of its
response. A write is taken only when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high,
and ``s_axi_awready`` and ``s_axi_wready`` rise together for it. An access reaches the
register map only after its handshake on the pins, with the address, data and strobes of
the handshake edge, so an access that the master withdraws before the handshake has no
effect. Response latency is not fixed, and the master must wait for the response handshake.
The next access is accepted two ``aclk`` edges after the response handshake at the earliest.


Running a step
==============

1. With the core out of reset and idle, the host loads the factor banks, injection words,
   machine states, load coefficients, sine table and initial voltages, and ends with
   ``load_last``. It checks LOAD_DONE and LOAD_ERROR.
2. It writes TOLERANCE, ITERATION_CAP, INBOUND_COUNT and ANGLE_GAIN.
3. It writes CONTROL with START set, and with IRQ_ENABLE set if it wants the interrupt.
   BUSY rises and ``load_ready`` falls.
4. The tile iterates. In every iteration it sends its outbound boundary words and end word,
   and with INBOUND_COUNT not zero it then takes the inbound words up to the inbound end
   word.
5. On a stop the tile integrates the generators and streams the results.
6. When the last result word has been accepted, STEP_DONE is set, STEP_COUNT counts up and
   BUSY falls. CONVERGED shows whether the step ended converged, and CAP_END is set if the
   last end word had cap reached without converged. ``load_ready`` rises within 4 ``clk``
   cycles after the last result word is accepted.

The next step starts with another write of CONTROL. The factors, coefficients and sine table
stay, and the injection words, machine states and solution copies carry the state of the
simulation from one step to the next. The host may load new factors between steps, for
example after a switching event.


Boundary exchange
=================

In each iteration the tile sends one data word for every boundary bus, as its backward row
closes, and then its end word. The end word is always sent, also with INBOUND_COUNT 0, and
it follows every data word of the iteration. At one lane the data words come in descending
slot order. At two lanes the order is defined only within each lane's slots (descending),
and the interleaving of the two lanes depends on their timing.

The tile accepts inbound words only after its own end word has been sent, and takes data
words until the inbound end word. Before that ``bnd_in_ready`` is low. In the inbound
window it is high at most every other cycle. With every word waiting, the tile takes two
words in five cycles, for example 64 data words and the end word in 159 cycles from the
first handshake to the last. The injection unit takes a new add only after the previous
add's read, and each add's write takes a cycle of the memory port. Successive words for one
slot take five cycles each, because an add reads the word only after the previous add to it
has written it.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Bits
     - Outbound data
     - Outbound end
     - Inbound data
     - Inbound end
   * - 63:62
     - 00
     - 01
     - 00
     - 01
   * - 55:48
     - slot r
     - 0
     - slot of this tile to add into
     - 0
   * - 47:0
     - voltage x_r (Q3.20 complex)
     - see below
     - current to add (Q3.20 complex)
     - see below
   * - 31:16
     -
     - iteration number [15:0]
     -
     - ignored
   * - 2:0
     -
     - bit 0 converged, bit 1 cap reached, bit 2 overflow
     -
     - bit 0 stop, bits 2:1 ignored

All other bits are 0 in outbound words and ignored in inbound words. An inbound word of
type 10 or 11 is accepted and dropped, EXCHANGE_ERROR is set, and the word does not count
as a data word.

Each inbound data word is added into the injection word of its slot in arrival order, with
``sat24``, and an overflow there counts in the next iteration, which after a stop is the
first iteration of the next step. If the number of inbound data words before the end word
differs from INBOUND_COUNT, EXCHANGE_ERROR is set and the adds still happen. With
INBOUND_COUNT not 0 the tile follows only the stop bit of the inbound end word, also past
its own cap. A tile with INBOUND_COUNT 0 accepts no inbound word and stops when its own
flags show converged or cap reached.

Duties of the exchange network
------------------------------

The exchange network lies outside the tile, and the tile is correct only if the network
meets these duties.

1. It converts boundary voltages into currents through the tie admittances, from a tie
   table that it holds. For a tie line of series admittance y between bus i of one tile and
   bus j of another, both tiles' factors include y in the diagonal of their own bus, and the
   network sends bus j the current y V\ :sub:`i` and bus i the current y V\ :sub:`j`. With
   y = -j10 and V\ :sub:`i` = 1.0, bus j receives -j10. Several ties to one bus may be sent
   as separate words, and each is added.
2. It sends every tile exactly INBOUND_COUNT data words per iteration and then an end word.
3. It forms the stop flag of an iteration from the end words of every tile for that
   iteration (the same iteration number). Stop is set when every tile is converged or any
   tile has reached its cap.
4. It buffers one iteration of inbound words for each tile, because a tile accepts them
   only after its own end word.
5. It never holds a tile's outbound words behind inbound words for that tile, because the
   tile sends all of its outbound words before it takes any inbound word.


Results
=======

After the integration of a step the tile sends 320 words, the voltages of slots 0 to 255 in
order and then the machine states of generators 0 to 63 in order. ``result_last`` is high on
the last machine word.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bits
     - Voltage word
     - Machine word
   * - 63:62
     - 00
     - 01
   * - 61:56
     - 0
     - generator g
   * - 55:48
     - slot
     - 0
   * - 47:24
     - V_re (Q3.20)
     - delta, new rotor angle
   * - 23:0
     - V_im (Q3.20)
     - omega, new speed deviation (Q3.20)

The step is done, with STEP_DONE set, after the last word has been accepted.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests
     - Outcome
   * - injection memory port
     - right-hand side reads, previous-voltage saves, previous-voltage reads,
       next-injection writes
     - One access per cycle. Writes go first, reads wait, and headers stall on a missing
       read or a full queue. Closes never wait. The order among writes, and among reads, is
       free because they address different words.
   * - injection word of one slot
     - save, then previous-voltage read
     - A lane's previous-voltage reads start only after all of its saves are written, so
       the read returns the saved voltage.
   * - injection word of one slot
     - next-injection write and an inbound add
     - Inbound adds start only after every next-injection write of the iteration has
       landed, so no add is lost.
   * - injection word of one slot
     - two inbound adds, or two generator adds, or both
     - Every add counts. Each add reads the word after the previous add to it has written
       it. Generator adds come after every inbound add.
   * - solution copy slot
     - a read latched at the edge that latches the write of that slot
     - The read returns the new value (bypass).
   * - solution copy bank
     - closes of two lanes in one cycle
     - At one lane there is at most one close per cycle. At two lanes the closes always
       go to different banks.
   * - one AXI register
     - a complete write and a read presented in the same cycle
     - The write goes first, and the read returns the written value. In any other case the
       slave takes them in either order.
   * - AXI slave
     - a write address without its data, and a read
     - The read is taken, and the write waits for its data.
   * - STATUS W1C bit
     - a clear by the host and a set by the tile at the same edge
     - The set wins, so no event is lost.
   * - CONTROL.START
     - START while busy
     - Ignored.
   * - load port and solver
     - a load while a step runs
     - ``load_ready`` is low, and the beats wait until the step is done.
   * - load port and START
     - START right after the last beats
     - The step starts only after every accepted beat has been written.
   * - TOLERANCE, ITERATION_CAP, INBOUND_COUNT, ANGLE_GAIN
     - a write during a step
     - The value takes effect at its next use (end of iteration, or integration). Whether
       that falls in the current iteration is free, so the host writes them between steps.
       TOLERANCE, ITERATION_CAP and INBOUND_COUNT are read once in each iteration, as its
       end word is formed, and that iteration's end word, inbound phase, stop and CAP_END
       all follow the values read then. During the integration each generator reads
       ANGLE_GAIN, so a write then takes effect from some generator on, and which one is
       free.
   * - STEP_COUNT, ITERATIONS, MAX_DELTA, ITERATION_CYCLES
     - a read in the cycle of an update
     - Old or new value, both correct.
   * - outbound boundary stream
     - data words and the end word of an iteration
     - The end word comes last. At one lane the data words come in descending slot
       order. At two lanes each lane's words come in descending slot order, and the
       interleaving of the lanes is free.


Back-pressure
=============

No port ever loses a word through back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Held port
     - What stalls
     - What goes on
   * - ``load_valid`` low
     - nothing
     - everything
   * - ``result_ready`` low
     - the result stream, and the step stays busy
     - AXI register accesses (the solver has finished the step)
   * - ``bnd_out_ready`` low
     - Outbound words back up through the boundary unit and a 4-entry queue of the
       injection unit into its close queues. The injection unit then holds issue and the
       lanes stall at their next header. The end word and the inbound window wait.
     - rows already issued, which close and write, and AXI accesses
   * - ``bnd_in_valid`` low
     - the end of the iteration, which waits for the inbound words and end word
     - AXI accesses
   * - ``s_axi_bready`` or ``s_axi_rready`` low
     - the slave, which holds its response and takes no new access
     - the solver and every ``clk`` port

A row close never stalls, and the solver never waits on the AXI slave or the load port. The
tile itself holds off a sender with ``load_ready`` (busy or in reset), ``bnd_in_ready``
(outside the inbound window, and within it at the rate given in section Boundary exchange)
and the AXI ready outputs (an access in progress, or the core in reset). The sender keeps
the word, so nothing is lost.


Transfers during a reset
========================

A transfer is complete on the pins when valid and ready are both high at an edge. The edge
at which a reset takes effect is also the last edge at which the ready and valid outputs of
its domain can still be high.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Transfer
     - Core reset (``rst_n``)
     - AXI reset (``aresetn``)
   * - load beat
     - A beat taken between the fall of ``rst_n`` and the edge at which the reset takes
       effect, that edge included, may or may not be written. The load must be repeated.
     - not affected
   * - result word
     - The stream stops without ``result_last``. A word taken up to the reset edge is a
       valid word of the interrupted step. STEP_DONE is not set.
     - not affected
   * - outbound boundary word
     - The stream stops, and the iteration gets no end word. A word taken up to the reset
       edge is valid.
     - not affected
   * - inbound boundary word
     - A word taken between the fall of ``rst_n`` and the reset edge may or may not be
       added.
     - not affected
   * - AXI access not yet accepted
     - Waits with ready low until the AXI side sees the core out of reset, and is then
       served. A read returns the reset value.
     - Waits with ready low until the AXI side is out of reset, and is then taken as
       usual.
   * - AXI access accepted
     - Completes with OKAY if the AXI side sees the core's response while the core is out
       of reset, and otherwise with SLVERR, a read returning 0. The write may or may not
       have taken effect. A late response from the core is discarded.
     - Dropped without a response, so the master must be reset together with the slave.
       A request that the core has already taken still takes effect.
   * - ``irq``
     - Falls, because the reset clears every STATUS bit, IRQ_ENABLE and IRQ_MASK.
     - Low during the reset.

A core reset in the middle of a step leaves the exchange network without this tile's end
word. The integration notes say what the chip does then.
