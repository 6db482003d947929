"""Bit-exact model of nsol_tile and of the boundary exchange network around it."""

import schedule

LIMIT24 = 1 << 23
LIMIT32 = 1 << 31
MASK24 = (1 << 24) - 1
MASK48 = (1 << 48) - 1
TURN = 1 << 24

# register map
CONFIG = 0x000
CONTROL = 0x004
STATUS = 0x008
TOLERANCE = 0x00C
ITERATION_CAP = 0x010
INBOUND_COUNT = 0x014
ANGLE_GAIN = 0x018
STEP_COUNT = 0x01C
ITERATIONS = 0x020
MAX_DELTA = 0x024
ITERATION_CYCLES = 0x028

STATUS_BITS = {"busy": 0, "step_done": 1, "cap_end": 2, "overflow": 3, "queue_error": 4, "load_done": 5,
               "load_error": 6, "exchange_error": 7, "converged": 8}


# number formats

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return signed(word >> 24, 24), signed(word, 24)


def pack(pair):
    return ((pair[0] & MASK24) << 24) | (pair[1] & MASK24)


class Flags:
    def __init__(self):
        self.overflow = False

    def sat24(self, value):
        if value < -LIMIT24:
            self.overflow = True
            return -LIMIT24
        if value > LIMIT24 - 1:
            self.overflow = True
            return LIMIT24 - 1
        return value

    def sat32(self, value):
        if value < -LIMIT32:
            self.overflow = True
            return -LIMIT32
        if value > LIMIT32 - 1:
            self.overflow = True
            return LIMIT32 - 1
        return value


# row arithmetic

def row_close(flags, rhs, s, p, terms):
    acc_re = (rhs[0] << 22) >> s
    acc_im = (rhs[1] << 22) >> s
    for m, x in terms:
        acc_re -= m[0] * x[0] - m[1] * x[1]
        acc_im -= m[0] * x[1] + m[1] * x[0]
    t_re = flags.sat32(acc_re >> 16)
    t_im = flags.sat32(acc_im >> 16)
    q_re = t_re * p[0] - t_im * p[1]
    q_im = t_re * p[1] + t_im * p[0]
    return flags.sat24((q_re + (1 << 27)) >> 28), flags.sat24((q_im + (1 << 27)) >> 28)


# load coefficients and machine states

def coefficient_word(boundary, generator, y0, y1):
    word = (1 << 63) if boundary else 0
    if generator is not None:
        word |= (1 << 62) | (generator << 56)
    for shift, value in ((42, y0[0]), (28, y0[1]), (14, y1[0]), (0, y1[1])):
        word |= (value & 0x3FFF) << shift
    return word


def coefficient_fields(word):
    return {
        "boundary": (word >> 63) & 1,
        "has_generator": (word >> 62) & 1,
        "generator": (word >> 56) & 0x3F,
        "y0": (signed(word >> 42, 14), signed(word >> 28, 14)),
        "y1": (signed(word >> 14, 14), signed(word, 14)),
    }


MACHINE_FIELDS = (("delta", 0, False), ("omega", 24, True), ("e", 48, True), ("m", 72, True),
                  ("d", 96, True), ("pm", 120, True), ("yn_re", 144, True), ("yn_im", 168, True),
                  ("in_re", 192, True), ("in_im", 216, True))


def machine_fields(word):
    fields = {}
    for name, shift, is_signed in MACHINE_FIELDS:
        raw = (word >> shift) & MASK24
        fields[name] = signed(raw, 24) if is_signed else raw
    fields["slot"] = (word >> 240) & 0xFF
    return fields


def machine_word(fields):
    word = 0
    for name, shift, _ in MACHINE_FIELDS:
        word |= (fields[name] & MASK24) << shift
    return word | ((fields["slot"] & 0xFF) << 240)


def next_injection(flags, voltage, coefficients, norton):
    v_re, v_im = voltage
    y0 = coefficients["y0"]
    y1 = coefficients["y1"]
    mag2 = (v_re * v_re + v_im * v_im) >> 20
    dm = mag2 - (1 << 20)
    y_re = flags.sat24((y0[0] << 10) + ((y1[0] * dm) >> 10))
    y_im = flags.sat24((y0[1] << 10) + ((y1[1] * dm) >> 10))
    load_re = -((y_re * v_re - y_im * v_im) >> 20)
    load_im = -((y_re * v_im + y_im * v_re) >> 20)
    return flags.sat24(norton[0] + load_re), flags.sat24(norton[1] + load_im)


def interpolate(table, angle):
    i = (angle >> 16) & 0xFF
    f = angle & 0xFFFF
    j = (i + 1) & 0xFF
    sin_i, cos_i = unpack(table[i])
    sin_j, cos_j = unpack(table[j])
    return sin_i + (((sin_j - sin_i) * f) >> 16), cos_i + (((cos_j - cos_i) * f) >> 16)


def internal_voltage(table, magnitude, angle):
    sine, cosine = interpolate(table, angle)
    return (magnitude * cosine) >> 22, (magnitude * sine) >> 22


def integrate(flags, table, fields, voltage, gain):
    """One swing-equation step of one machine; returns new fields and the Norton current change."""
    e_re, e_im = internal_voltage(table, fields["e"], fields["delta"])
    yn_re, yn_im = fields["yn_re"], fields["yn_im"]
    v_re, v_im = voltage
    yv_re = (yn_re * v_re - yn_im * v_im) >> 20
    yv_im = (yn_re * v_im + yn_im * v_re) >> 20
    ig_re = fields["in_re"] - yv_re
    ig_im = fields["in_im"] - yv_im
    pe = flags.sat24((e_re * ig_re + e_im * ig_im) >> 20)
    accel = fields["pm"] - pe - ((fields["d"] * fields["omega"]) >> 20)
    omega = flags.sat24(fields["omega"] + ((fields["m"] * accel) >> 23))
    delta = (fields["delta"] + ((gain * omega) >> 20)) % TURN
    e_re, e_im = internal_voltage(table, fields["e"], delta)
    in_re = flags.sat24((yn_re * e_re - yn_im * e_im) >> 20)
    in_im = flags.sat24((yn_re * e_im + yn_im * e_re) >> 20)
    updated = dict(fields)
    updated.update(delta=delta, omega=omega, in_re=in_re, in_im=in_im)
    return updated, (in_re - fields["in_re"], in_im - fields["in_im"])


# boundary words

def outbound_data(slot, voltage):
    return (slot << 48) | pack(voltage)


def end_word(iteration, converged, cap, overflow):
    return (1 << 62) | ((iteration & 0xFFFF) << 16) | (int(overflow) << 2) | (int(cap) << 1) | int(converged)


def inbound_data(slot, current):
    return (slot << 48) | pack(current)


def inbound_end(stop):
    return (1 << 62) | int(stop)


def end_flags(word):
    return {"iteration": (word >> 16) & 0xFFFF, "converged": word & 1, "cap": (word >> 1) & 1,
            "overflow": (word >> 2) & 1}


# the tile

class Tile:
    def __init__(self, lanes):
        self.lanes = lanes
        self.banks = [[0] * 256 for _ in range(8)]
        self.injection = [0] * 256
        self.machine = [0] * 64
        self.coefficient = [0] * 256
        self.sine = [0] * 256
        self.copy = [(0, 0)] * 256
        self.quarters = [0, 0, 0]
        self.registers = {TOLERANCE: 0, ITERATION_CAP: 0, INBOUND_COUNT: 0, ANGLE_GAIN: 0}
        self.irq_enable = 0
        self.status = set()
        self.step_count = 0
        self.iterations = 0
        self.max_delta = 0
        self.iteration_cycles = 0
        self.overflow_carry = False
        self.timing = None

    # load port
    def load(self, beats):
        for beat, last in beats:
            data = beat & ((1 << 64) - 1)
            address = (beat >> 64) & 0xFF
            quarter = (beat >> 72) & 0x3
            target = (beat >> 76) & 0xF
            if target < 8:
                self.banks[target][address] = data
            elif target == 8:
                self.injection[address] = data
            elif target == 9:
                if quarter < 3:
                    self.quarters[quarter] = data
                else:
                    self.machine[address & 0x3F] = ((data << 192) | (self.quarters[2] << 128)
                                                    | (self.quarters[1] << 64) | self.quarters[0])
            elif target == 10:
                self.coefficient[address] = data
            elif target == 11:
                self.sine[address] = data
            elif target == 12:
                self.copy[address] = unpack(data)
            else:
                self.status.add("load_error")
            if last:
                self.status.add("load_done")
        self.timing = None

    # registers
    def write_register(self, address, value):
        if address in self.registers:
            widths = {TOLERANCE: 24, ITERATION_CAP: 16, INBOUND_COUNT: 9, ANGLE_GAIN: 24}
            self.registers[address] = value & ((1 << widths[address]) - 1)
        elif address == CONTROL:
            self.irq_enable = (value >> 1) & 1
        elif address == STATUS:
            for name, bit in STATUS_BITS.items():
                if name not in ("busy", "converged") and (value >> bit) & 1:
                    self.status.discard(name)

    def read_register(self, address):
        if address == CONFIG:
            return (0x4E53 << 16) | (8 << 8) | self.lanes
        if address == CONTROL:
            return self.irq_enable << 1
        if address == STATUS:
            return sum(1 << STATUS_BITS[name] for name in self.status)
        if address in self.registers:
            return self.registers[address]
        return {STEP_COUNT: self.step_count, ITERATIONS: self.iterations, MAX_DELTA: self.max_delta,
                ITERATION_CYCLES: self.iteration_cycles}.get(address, 0)

    # lane streams
    def lane_rows(self):
        banks_per_lane = 8 // self.lanes
        rows = []
        for lane in range(self.lanes):
            words = []
            for bank in range(banks_per_lane):
                words.extend(self.banks[lane * banks_per_lane + bank])
            rows.append(schedule.parse_stream(words))
        return rows

    def lane_words(self):
        banks_per_lane = 8 // self.lanes
        return [sum((self.banks[lane * banks_per_lane + b] for b in range(banks_per_lane)), [])
                for lane in range(self.lanes)]

    def boundary_slots(self):
        return [slot for slot in range(256) if (self.coefficient[slot] >> 63) & 1]

    def prepare(self):
        if self.timing is None:
            self.rows = self.lane_rows()
            self.timing = schedule.cycle_model(self.lane_words(), self.boundary_slots(),
                                               inbound=self.registers[INBOUND_COUNT])
            for lane, passes in enumerate(self.rows):
                for direction in (0, 1):
                    for row in passes[direction]:
                        if row[0] // (256 // self.lanes) != lane:
                            raise ValueError("slot %d is not owned by lane %d" % (row[0], lane))

    # one step
    def start_step(self):
        self.prepare()
        self.iteration = 0
        self.status.add("busy")
        self.status.discard("step_done")

    def solve(self):
        """Forward and backward pass with next injections; returns outbound words and the end flags."""
        self.iteration += 1
        flags = Flags()
        done = [set(), set()]
        copy = self.copy
        injection = self.injection
        rhs = {slot: unpack(injection[slot]) for slot in range(256)}
        largest = 0
        outbound = {}
        self.changes = {}

        # lanes take turns, one row each, whenever the scoreboard allows
        for direction in (0, 1):
            position = [0] * self.lanes
            remaining = sum(len(p[direction]) for p in self.rows)
            while remaining:
                progress = False
                for lane in range(self.lanes):
                    rows = self.rows[lane][direction]
                    if position[lane] >= len(rows):
                        continue
                    slot, s, p, offdiagonals = rows[position[lane]]
                    if any(column not in done[direction] for column, _ in offdiagonals):
                        continue
                    terms = [(m, copy[column]) for column, m in offdiagonals]
                    if direction == 0:
                        old = copy[slot]
                        value = row_close(flags, rhs[slot], s, p, terms)
                        injection[slot] = pack(old)
                    else:
                        if slot not in done[0]:
                            raise ValueError("backward row %d before its forward close" % slot)
                        previous = unpack(injection[slot])
                        value = row_close(flags, copy[slot], s, p, terms)
                        change = max(abs(value[0] - previous[0]), abs(value[1] - previous[1]))
                        self.changes[slot] = change
                        largest = max(largest, change)
                        coefficients = coefficient_fields(self.coefficient[slot])
                        norton = (0, 0)
                        if coefficients["has_generator"]:
                            machine = machine_fields(self.machine[coefficients["generator"]])
                            norton = (machine["in_re"], machine["in_im"])
                        injection[slot] = pack(next_injection(flags, value, coefficients, norton))
                        if coefficients["boundary"]:
                            outbound[slot] = outbound_data(slot, value)
                    copy[slot] = value
                    done[direction].add(slot)
                    position[lane] += 1
                    remaining -= 1
                    progress = True
                if not progress:
                    raise ValueError("factor streams deadlock in pass %d" % direction)

        overflow = flags.overflow or self.overflow_carry
        self.overflow_carry = False
        if overflow:
            self.status.add("overflow")
        cap = self.iteration >= max(self.registers[ITERATION_CAP], 1)
        converged = largest <= self.registers[TOLERANCE] and not overflow
        self.max_delta = largest
        self.iterations = self.iteration
        self.iteration_cycles = self.timing["iteration_cycles"]
        self.converged = converged
        self.cap = cap
        words = [outbound[slot] for slot in self.timing["outbound_order"]]
        if len(words) != len(outbound):
            raise ValueError("outbound order misses boundary slots")
        words.append(end_word(self.iteration, converged, cap, overflow))
        return words

    def receive(self, words):
        """Inbound words after the end word; returns the stop bit."""
        flags = Flags()
        count = 0
        stop = None
        for word in words:
            kind = (word >> 62) & 3
            if kind == 0:
                slot = (word >> 48) & 0xFF
                current = unpack(word)
                value = unpack(self.injection[slot])
                self.injection[slot] = pack((flags.sat24(value[0] + current[0]),
                                             flags.sat24(value[1] + current[1])))
                count += 1
            elif kind == 1:
                stop = word & 1
                break
            else:
                self.status.add("exchange_error")
        if stop is None:
            raise ValueError("inbound words end without an end word")
        if count != self.registers[INBOUND_COUNT]:
            self.status.add("exchange_error")
        if flags.overflow:
            self.overflow_carry = True
            self.status.add("overflow")
        return stop

    def decide(self):
        return self.converged or self.cap

    def finish_step(self):
        """Integration, generator current changes and the result words of the step."""
        flags = Flags()
        gain = self.registers[ANGLE_GAIN]
        for g in range(64):
            fields = machine_fields(self.machine[g])
            updated, change = integrate(flags, self.sine, fields, self.copy[fields["slot"]], gain)
            self.machine[g] = (self.machine[g] & ~((1 << 240) - 1)) | machine_word(updated)
            slot = fields["slot"]
            value = unpack(self.injection[slot])
            self.injection[slot] = pack((flags.sat24(value[0] + change[0]), flags.sat24(value[1] + change[1])))
        if flags.overflow:
            self.overflow_carry = True
            self.status.add("overflow")
        results = [outbound_data(slot, self.copy[slot]) for slot in range(256)]
        for g in range(64):
            fields = machine_fields(self.machine[g])
            results.append((1 << 62) | (g << 56) | (fields["delta"] << 24) | (fields["omega"] & MASK24))
        self.status.discard("busy")
        self.status.add("step_done")
        if self.converged:
            self.status.add("converged")
        else:
            self.status.discard("converged")
        if self.cap and not self.converged:
            self.status.add("cap_end")
        self.step_count += 1
        return results
