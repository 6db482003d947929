"""Offline level scheduler, factor stream encoding and the cycle model of one iteration."""

import collections

BANK_WORDS = 256
TOTAL_BANKS = 8
ROW_LIMIT = 64
MANTISSA_MAX = (1 << 23) - 1
MANTISSA_MIN = -(1 << 23)


# levels

def forward_levels(net):
    level = [0] * len(net.forward)
    for i in range(len(net.forward)):
        level[i] = 1 + max((level[j] for j in net.forward[i]), default=-1)
    return level


def latest_levels(net):
    # as late as the rows that read each row allow, which spreads the header-only rows
    asap = forward_levels(net)
    top = max(asap)
    level = [top] * len(asap)
    for i in reversed(range(len(asap))):
        if net.backward[i]:
            level[i] = min(level[j] for j in net.backward[i]) - 1
    return level


def heights(net):
    # longest dependency chain from a row to the end of the forward pass
    count = len(net.forward)
    height = [0] * count
    for i in reversed(range(count)):
        for j in net.backward[i]:
            height[i] = max(height[i], height[j] + 1)
    return height


def tree_depth(net):
    depth = [0] * len(net.parent)
    for i in range(len(net.parent)):
        if net.parent[i] >= 0:
            depth[net.parent[i]] = max(depth[net.parent[i]], depth[i] + 1)
    return max(depth)


# scale exponent and mantissas

def to_mantissa(value, exponent_shift):
    scale = 2.0 ** exponent_shift
    return round(value.real * scale), round(value.imag * scale)


def fits(parts):
    return all(MANTISSA_MIN <= part <= MANTISSA_MAX for part in parts)


def scale_row(reciprocal, offdiagonals):
    """Return (s, p, {column: m}) for value a = m * 2^(s-22) and reciprocal r = p * 2^(-22-s)."""
    pivot = abs(1.0 / reciprocal)
    count = len(offdiagonals)
    best = None
    for s in range(32):
        p = to_mantissa(reciprocal, 22 + s)
        mantissas = {c: to_mantissa(a, 22 - s) for c, a in offdiagonals.items()}
        if not fits(p) or not all(fits(m) for m in mantissas.values()):
            continue
        # keep the accumulator within sat32 for results up to 4 in magnitude
        if 2.0 ** (5 + s) < 4.0 * pivot:
            continue
        error = pivot * 2.0 ** (-22 - s) + count * 2.0 ** (s - 22) / pivot
        if best is None or error < best[0]:
            best = (error, s, p, mantissas)
    if best is None:
        raise ValueError("row values do not fit any scale exponent")
    return best[1], best[2], best[3]


def scale_rows(net):
    forward = []
    backward = []
    for i in range(len(net.forward)):
        forward.append(scale_row(1.0 / net.pivots[i], net.forward[i]))
        s, p, mantissas = scale_row(1.0 + 0j, net.backward[i])
        if s != 0:
            raise ValueError("unit pivot row needs exponent 0")
        backward.append((s, p, mantissas))
    return forward, backward


# lane ownership and slots

class Schedule:
    pass


def row_weight(net, i):
    return 2 + len(net.forward[i]) + len(net.backward[i])


def assign_lanes(net, lanes, level, height, pinned=None):
    count = len(net.forward)
    per_lane = count // lanes
    capacity = TOTAL_BANKS // lanes * BANK_WORDS
    owner = [0] * count
    if lanes == 1:
        return owner
    pinned = pinned or {}
    rows = [0] * lanes
    work = [0] * lanes
    level_work = collections.defaultdict(lambda: [0] * lanes)
    for i in pinned:
        owner[i] = pinned[i]
        rows[pinned[i]] += 1
        work[pinned[i]] += row_weight(net, i)
        level_work[level[i]][pinned[i]] += row_weight(net, i)
    for i in sorted(range(count), key=lambda i: (level[i], -height[i], i)):
        if i in pinned:
            continue
        options = [l for l in range(lanes) if rows[l] < per_lane]
        lane = min(options, key=lambda l: (level_work[level[i]][l], work[l], l))
        owner[i] = lane
        rows[lane] += 1
        work[lane] += row_weight(net, i)
        level_work[level[i]][lane] += row_weight(net, i)

    # equalize entries with same-level swaps
    target = sum(work) // lanes
    for _ in range(count):
        excess = work[0] - target
        if abs(excess) <= (sum(work) % lanes) and max(work) <= capacity:
            break
        best = None
        for a in range(count):
            if owner[a] != 0 or a in pinned:
                continue
            for b in range(count):
                if owner[b] != 1 or b in pinned:
                    continue
                change = row_weight(net, a) - row_weight(net, b)
                if change == 0 or abs(excess - change) >= abs(excess):
                    continue
                key = (abs(excess - change), abs(level[a] - level[b]), a, b)
                if best is None or key < best[0]:
                    best = (key, a, b)
        if best is None:
            break
        _, a, b = best
        owner[a], owner[b] = 1, 0
        shift = row_weight(net, a) - row_weight(net, b)
        work[0] -= shift
        work[1] += shift
    if max(work) > capacity:
        raise ValueError("lane entry counts %s exceed %d" % (work, capacity))
    return owner


def lane_order(owner, lanes, level, key):
    return [sorted([i for i in range(len(owner)) if owner[i] == lane], key=lambda i: (level[i], key[i], i))
            for lane in range(lanes)]


def make_schedule(net, lanes, owner, order, column_key=None):
    sched = Schedule()
    sched.lanes = lanes
    count = len(net.forward)
    per_lane = count // lanes
    sched.owner = owner
    sched.order = order
    sched.slot_of_row = [0] * count
    for lane in range(lanes):
        if len(order[lane]) != per_lane:
            raise ValueError("lane %d owns %d rows" % (lane, len(order[lane])))
        for index, row in enumerate(order[lane]):
            sched.slot_of_row[row] = lane * per_lane + index
    sched.row_of_slot = [0] * count
    for row, slot in enumerate(sched.slot_of_row):
        sched.row_of_slot[slot] = row
    sched.bus_of_slot = [net.order[row] for row in sched.row_of_slot]
    sched.slot_of_bus = [0] * count
    for slot, bus in enumerate(sched.bus_of_slot):
        sched.slot_of_bus[bus] = slot
    if not hasattr(net, "scaled"):
        net.scaled = scale_rows(net)
    sched.forward_scaled, sched.backward_scaled = net.scaled
    column_key = column_key or (lambda row, column: (sched.slot_of_row[column],))
    sched.streams = [encode_lane(net, sched, lane, column_key) for lane in range(lanes)]
    capacity = TOTAL_BANKS // lanes * BANK_WORDS
    for lane, stream in enumerate(sched.streams):
        if len(stream) > capacity:
            raise ValueError("lane %d holds %d entries" % (lane, len(stream)))
    sched.banks = bank_images(sched.streams, lanes)
    sched.column_key = column_key
    return sched


def reuse(sched, net):
    """The same slots, lanes and entry order for a network of the same structure but other values."""
    other = make_schedule(net, sched.lanes, sched.owner, sched.order, sched.column_key)
    other.figures = sched.figures
    other.level = sched.level
    return other


def field24(value):
    return value & 0xFFFFFF


def header_word(last, end, s, slot, p):
    return ((1 << 63) | (last << 62) | (end << 61) | (s << 56) | (slot << 48)
            | (field24(p[0]) << 24) | field24(p[1]))


def entry_word(last, end, column, m):
    return (last << 62) | (end << 61) | (column << 48) | (field24(m[0]) << 24) | field24(m[1])


def encode_lane(net, sched, lane, column_key):
    words = []
    rows = sched.order[lane]
    for direction, sequence, scaled in (("forward", rows, sched.forward_scaled),
                                        ("backward", list(reversed(rows)), sched.backward_scaled)):
        for position, row in enumerate(sequence):
            s, p, mantissas = scaled[row]
            if len(mantissas) > ROW_LIMIT:
                raise ValueError("row %d has %d entries" % (row, len(mantissas)))
            end = 1 if position == len(sequence) - 1 else 0
            columns = sorted(mantissas, key=lambda c: column_key(row, c) + (sched.slot_of_row[c],))
            slot = sched.slot_of_row[row]
            words.append(header_word(1 if not columns else 0, end if not columns else 0, s, slot, p))
            for n, column in enumerate(columns):
                last = 1 if n == len(columns) - 1 else 0
                words.append(entry_word(last, end if last else 0, sched.slot_of_row[column],
                                        mantissas[column]))
    return words


def bank_images(streams, lanes):
    banks_per_lane = TOTAL_BANKS // lanes
    images = [[0] * BANK_WORDS for _ in range(TOTAL_BANKS)]
    for lane, stream in enumerate(streams):
        for k, word in enumerate(stream):
            images[lane * banks_per_lane + (k >> 8)][k & 0xFF] = word
    return images


# stream parsing, shared with the tile model

def sign24(value):
    value &= 0xFFFFFF
    return value - (1 << 24) if value & 0x800000 else value


def parse_stream(words):
    """Split one lane's entries into forward and backward rows: (slot, s, p, [(column, m)])."""
    passes = [[], []]
    current = 0
    row = None
    for word in words:
        if current > 1:
            break
        header = (word >> 63) & 1
        last = (word >> 62) & 1
        end = (word >> 61) & 1
        slot = (word >> 48) & 0xFF
        pair = (sign24(word >> 24), sign24(word))
        if header:
            row = (slot, (word >> 56) & 0x1F, pair, [])
            passes[current].append(row)
        else:
            if row is None:
                raise ValueError("entry before any header")
            row[3].append((slot, pair))
        if last:
            row = None
            if end:
                current += 1
    if current != 2:
        raise ValueError("stream does not end both passes")
    return passes


# cycle model

class Timing:
    close = 10
    read_ahead = 2
    rhs_to_issue = 2
    injection_pipeline = 8
    turn = 2
    rhs_depth = 4
    prev_depth = 4
    save_capacity = None
    injection_capacity = None
    restart = 0
    partner_latency = 8
    add_pipeline = 3


def cycle_model(streams, boundary_slots=(), timing=None, inbound=0):
    """Simulate one iteration edge by edge and return its figures."""
    timing = timing or Timing()
    lanes = len(streams)
    boundary_slots = set(boundary_slots)
    lane_entries = []
    for words in streams:
        entries = []
        passes = parse_stream(words)
        for direction, rows in enumerate(passes):
            for slot, s, p, offdiagonals in rows:
                entries.append(("h", direction, slot, slot, not offdiagonals))
                for k, (column, m) in enumerate(offdiagonals):
                    entries.append(("o", direction, slot, column, k == len(offdiagonals) - 1))
        lane_entries.append((entries, [r[0] for r in passes[0]], [r[0] for r in passes[1]]))

    close_edge = [dict(), dict()]
    closes_at = collections.defaultdict(list)
    pointer = [0] * lanes
    stalled = [False] * lanes
    restart_at = [None] * lanes
    rhs_queue = [collections.deque() for _ in range(lanes)]
    prev_queue = [collections.deque() for _ in range(lanes)]
    rhs_next = [0] * lanes
    prev_next = [0] * lanes
    forward_closed = [0] * lanes
    saves_pending = [0] * lanes
    inflight = [[0, 0] for _ in range(lanes)]
    save_queue = collections.deque()
    injection_input = collections.deque()
    injection_busy = []
    write_queue = collections.deque()
    outbound = []
    backward_close_order = []
    last_write = 0
    robin = 0
    worst = collections.Counter()
    bypass_reads = 0
    bypass_back_to_back = 0
    turn_bypass_reads = 0
    double_close_edges = 0
    stall_cycles = [0] * lanes
    port_busy = 0
    total_rows = sum(len(e[1]) + len(e[2]) for e in lane_entries)
    closed_rows = 0
    last_close = 0
    t = 0
    while True:
        t += 1
        if t > 100000:
            raise RuntimeError("cycle model does not finish (deadlock)")

        # injection memory port: writes first, then reads
        if save_queue and save_queue[0][2] <= t:
            lane, slot, _ = save_queue.popleft()
            saves_pending[lane] -= 1
            port_busy += 1
        elif write_queue and write_queue[0][1] <= t:
            write_queue.popleft()
            last_write = t
            port_busy += 1
        else:
            # A backward close replaces the slot's forward result, which another lane may still
            # read, so no lane fetches previous voltages before every forward pass has ended.
            forward_ended = all(forward_closed[l] == len(lane_entries[l][1]) for l in range(lanes))
            candidates = []
            for lane in range(lanes):
                entries, forward_slots, backward_slots = lane_entries[lane]
                if rhs_next[lane] < len(forward_slots) and len(rhs_queue[lane]) < timing.rhs_depth:
                    candidates.append((lane, "rhs"))
                elif (forward_ended and saves_pending[lane] == 0
                      and prev_next[lane] < len(backward_slots) and len(prev_queue[lane]) < timing.prev_depth):
                    candidates.append((lane, "prev"))
            if candidates:
                lane, kind = min(candidates, key=lambda c: ((c[0] - robin) % lanes, c[1]))
                robin = (lane + 1) % lanes
                if kind == "rhs":
                    rhs_queue[lane].append((lane_entries[lane][1][rhs_next[lane]], t + timing.rhs_to_issue))
                    rhs_next[lane] += 1
                else:
                    prev_queue[lane].append((lane_entries[lane][2][prev_next[lane]], t + timing.rhs_to_issue))
                    prev_next[lane] += 1
                port_busy += 1

        # row closes: broadcast latched, done bit set
        closing = closes_at.pop(t, [])
        if len(set(lane for lane, _, _ in closing)) > 1:
            double_close_edges += 1
        for lane, direction, slot in closing:
            closed_rows += 1
            last_close = t
            inflight[lane][direction] -= 1
            if direction == 0:
                save_queue.append((lane, slot, t + 1))
                saves_pending[lane] += 1
                forward_closed[lane] += 1
            else:
                injection_input.append((slot, t + 1))
                backward_close_order.append(slot)

        # injection unit: one backward close per cycle
        if injection_input and injection_input[0][1] <= t:
            slot, _ = injection_input.popleft()
            injection_busy.append((slot, t + timing.injection_pipeline))
        while injection_busy and injection_busy[0][1] <= t:
            slot, ready = injection_busy.pop(0)
            write_queue.append((slot, ready + 1))
            if slot in boundary_slots:
                outbound.append((slot, ready))

        # queue bookkeeping
        worst["save"] = max(worst["save"], len(save_queue))
        worst["write"] = max(worst["write"], len(write_queue))
        worst["injection_input"] = max(worst["injection_input"], len(injection_input))
        saves_in_flight = len(save_queue) + sum(inflight[l][0] for l in range(lanes))
        writes_in_flight = (len(write_queue) + len(injection_input) + len(injection_busy)
                            + sum(inflight[l][1] for l in range(lanes)))
        worst["saves_in_flight"] = max(worst["saves_in_flight"], saves_in_flight)
        worst["writes_in_flight"] = max(worst["writes_in_flight"], writes_in_flight)

        # lane issue
        for lane in range(lanes):
            entries = lane_entries[lane][0]
            if pointer[lane] >= len(entries):
                continue
            kind, direction, slot, column, last = entries[pointer[lane]]
            ready = True
            if kind == "h" and direction == 0:
                queue = rhs_queue[lane]
                ready = bool(queue) and queue[0][1] <= t
                if timing.save_capacity is not None and saves_in_flight >= timing.save_capacity:
                    ready = False
            elif kind == "h":
                queue = prev_queue[lane]
                ready = bool(queue) and queue[0][1] <= t
                done = close_edge[0].get(slot)
                ready = ready and done is not None and t + timing.read_ahead >= done
                turn_read = ready and t + timing.read_ahead == done
                if timing.injection_capacity is not None and writes_in_flight >= timing.injection_capacity:
                    ready = False
            else:
                done = close_edge[direction].get(column)
                ready = done is not None and t + timing.read_ahead >= done
            if ready and stalled[lane] and timing.restart:
                if restart_at[lane] is None:
                    restart_at[lane] = t + timing.restart
                ready = t >= restart_at[lane]
            if not ready:
                stalled[lane] = True
                stall_cycles[lane] += 1
                continue
            stalled[lane] = False
            restart_at[lane] = None
            if kind == "h":
                queue.popleft()
                inflight[lane][direction] += 1
                if direction == 1 and turn_read:
                    turn_bypass_reads += 1
            else:
                done = close_edge[direction][column]
                if t + timing.read_ahead == done:
                    bypass_reads += 1
                    owner_lane = column // (256 // lanes)
                    if any(l == owner_lane for (l, d, s) in closes_at.get(done + 1, [])):
                        bypass_back_to_back += 1
            pointer[lane] += 1
            if last:
                close_edge[direction][slot] = t + timing.close
                closes_at[t + timing.close].append((lane, direction, slot))

        if (closed_rows == total_rows and not save_queue and not write_queue and not injection_input
                and not injection_busy):
            break

    end_word = max([last_write] + [edge for _, edge in outbound]) + 1
    figures = {
        "end_word_edge": end_word,
        "iteration_cycles": end_word + timing.turn,
        "last_backward_close": last_close,
        "port_busy": port_busy,
        "worst_save_queue": worst["save"],
        "worst_write_queue": worst["write"],
        "worst_injection_input": worst["injection_input"],
        "worst_saves_in_flight": worst["saves_in_flight"],
        "worst_writes_in_flight": worst["writes_in_flight"],
        "bypass_reads": bypass_reads,
        "bypass_back_to_back": bypass_back_to_back,
        "turn_bypass_reads": turn_bypass_reads,
        "double_close_edges": double_close_edges,
        "stall_cycles": stall_cycles,
        "entries": [len(e[0]) for e in lane_entries],
        "forward_done": [close_edge[0][lane_entries[l][1][-1]] for l, _ in enumerate(lane_entries)],
        "close_edge": close_edge,
        "outbound_order": [slot for slot, _ in sorted(outbound, key=lambda o: o[1])],
        "backward_close_order": backward_close_order,
    }
    if inbound:
        # partner answers, then every inbound word costs a read and a write at the port
        figures["iteration_cycles_with_inbound"] = (end_word + timing.partner_latency + 2 * inbound
                                                    + timing.add_pipeline + timing.turn)
    return figures


# schedule search

def evaluate(net, lanes, owner, level, key, boundary, close_edges=None, rounds=2, timing=None):
    order = lane_order(owner, lanes, level, key)
    best = None
    for _ in range(rounds):
        column_key = None
        if close_edges is not None:
            forward_close, backward_close = close_edges
            column_key = (lambda row, column, f=forward_close, b=backward_close:
                          (f[column],) if column < row else (b[column],))
        sched = make_schedule(net, lanes, owner, order, column_key)
        figures = cycle_model(sched.streams, [sched.slot_of_bus[b] for b in boundary], timing)
        edges = figures["close_edge"]
        close_edges = ([edges[0][sched.slot_of_row[i]] for i in range(len(owner))],
                       [edges[1][sched.slot_of_row[i]] for i in range(len(owner))])
        if best is None or figures["iteration_cycles"] < best[0]:
            best = (figures["iteration_cycles"], sched, figures, close_edges)
    return best


def plan(net, lanes, boundary, pinned=None, sweeps=2, level=None, key=None):
    """Lane ownership, slots and streams for one lane count, improved against the cycle model."""
    level = level or latest_levels(net)
    for i in range(len(level)):
        if any(level[j] >= level[i] for j in net.forward[i]):
            raise ValueError("row %d is not above the rows it reads" % i)
    height = heights(net)
    key = key or [(-h,) for h in height]
    weight = [row_weight(net, i) for i in range(len(level))]
    owner = assign_lanes(net, lanes, level, height, pinned)
    current = evaluate(net, lanes, owner, level, key, boundary, rounds=3)
    pinned = pinned or {}

    # same-level swaps between lanes, entry totals kept by a swap of two low rows
    low = sorted([i for i in range(len(level)) if level[i] <= 1 and i not in pinned], key=lambda i: (level[i], i))
    movable = sorted([i for i in range(len(level)) if level[i] >= 2 and i not in pinned], key=lambda i: (-level[i], i))
    for _ in range(sweeps if lanes > 1 else 0):
        improved = False
        for a in movable:
            for b in movable:
                if owner[a] != 0 or owner[b] != 1 or abs(level[a] - level[b]) > 1:
                    continue
                difference = weight[b] - weight[a]
                compensation = None
                if difference:
                    compensation = next(((c, d) for c in low if owner[c] == 0 for d in low
                                         if owner[d] == 1 and weight[c] - weight[d] == difference), None)
                    if compensation is None:
                        continue
                trial = list(owner)
                trial[a], trial[b] = 1, 0
                if compensation:
                    trial[compensation[0]], trial[compensation[1]] = 1, 0
                result = evaluate(net, lanes, trial, level, key, boundary, current[3], rounds=1)
                if result[0] < current[0]:
                    owner = trial
                    current = result
                    improved = True
        if not improved:
            break

    sched = current[1]
    sched.figures = current[2]
    sched.level = level
    return sched


def report(net, schedules):
    level = schedules[0].level
    histogram = collections.Counter(level)
    lines = []
    for sched in schedules:
        f = sched.figures
        lines.append("lanes %d: iteration_cycles %d (budget %d), entries per lane %s, forward pass done at %s, "
                     "worst queues save %d next_injection %d injection_input %d, bypass reads %d, "
                     "edges where both lanes close %d, worst saves queued or in flight %d, "
                     "worst next injections queued, in the unit or in flight %d"
                     % (sched.lanes, f["iteration_cycles"], 3200 // sched.lanes, f["entries"], f["forward_done"],
                        f["worst_save_queue"], f["worst_write_queue"], f["worst_injection_input"], f["bypass_reads"],
                        f["double_close_edges"], f["worst_saves_in_flight"], f["worst_writes_in_flight"]))
        boundary = [sched.slot_of_bus[b] for b in net.tie_buses]
        for name, value in (("restart", 1), ("restart", 2), ("restart", 3), ("rhs_depth", 2),
                            ("injection_pipeline", 12), ("save_capacity", 8), ("save_capacity", 16),
                            ("injection_capacity", 8), ("injection_capacity", 16)):
            timing = Timing()
            setattr(timing, name, value)
            if name == "rhs_depth":
                timing.prev_depth = value
            cycles = cycle_model(sched.streams, boundary, timing)["iteration_cycles"]
            lines.append("  lanes %d with %s %d: iteration_cycles %d" % (sched.lanes, name, value, cycles))
    lines.append("levels %d (rows placed at their latest level), elimination tree depth %d, forward entries %d, "
                 "backward entries %d" % (max(level) + 1, tree_depth(net), sum(len(r) for r in net.forward) + len(level),
                                          sum(len(r) for r in net.backward) + len(level)))
    lines.append("rows per level: " + " ".join("%d:%d" % (k, histogram[k]) for k in sorted(histogram)))
    asap = collections.Counter(forward_levels(net))
    lines.append("rows per earliest level: " + " ".join("%d:%d" % (k, asap[k]) for k in sorted(asap)))
    return lines


if __name__ == "__main__":
    import network
    workload = network.build()
    plans = [plan(workload, lanes, workload.tie_buses) for lanes in (2, 1)]
    print("\n".join(report(workload, plans)))
