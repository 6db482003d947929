"""Checks of the reference model: factors, schedule, arithmetic, float agreement and the generated cases."""

import filecmp
import functools
import os
import sys
import tempfile

os.environ.setdefault("OMP_NUM_THREADS", "4")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import numpy

import generate
import network
import schedule
import tile

LSB = 2.0 ** -20
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@functools.lru_cache(maxsize=None)
def context(lanes):
    return generate.Context(lanes)


def dense(net, extra=None):
    matrix = numpy.zeros((network.BUSES, network.BUSES), dtype=complex)
    for bus in range(network.BUSES):
        for other, value in net.admittance[bus].items():
            matrix[bus, other] = value
    return matrix


def load_current(loads, voltage):
    return numpy.array([-(y0 + y1 * (abs(v) ** 2 - 1)) * v for (y0, y1), v in zip(loads, voltage)])


def solve_with_loads(matrix, loads, currents, sweeps=500):
    voltage = numpy.ones(len(currents), dtype=complex)
    for _ in range(sweeps):
        updated = numpy.linalg.solve(matrix, currents + load_current(loads, voltage))
        if numpy.max(numpy.abs(updated - voltage)) < 1e-14:
            return updated
        voltage = updated
    return voltage


def real_form(matrix):
    return numpy.block([[matrix.real, -matrix.imag], [matrix.imag, matrix.real]])


def load_jacobian(loads, voltage):
    # derivative of each load current by (V_re, V_im), as a real 2n x 2n matrix
    count = len(voltage)
    jacobian = numpy.zeros((2 * count, 2 * count))
    for k, ((y0, y1), v) in enumerate(zip(loads, voltage)):
        y = y0 + y1 * (abs(v) ** 2 - 1)
        for column, direction in ((k, 1.0), (count + k, 1j)):
            change = -(y * direction + y1 * 2 * (v.real * direction.real + v.imag * direction.imag) * v)
            jacobian[k, column] = change.real
            jacobian[count + k, column] = change.imag
    return jacobian


def contraction(solved, rest, loads, voltage):
    """Infinity norm of the iteration map's Jacobian at the solution: V <- solved^-1 (I - rest V + I_load(V))."""
    inverse = real_form(numpy.linalg.inv(solved))
    gain = inverse @ (load_jacobian(loads, voltage) - real_form(rest))
    return numpy.max(numpy.abs(gain).sum(axis=1))


def solve_error_bound(net, sched, voltage):
    """Largest error of one fixed-point forward and backward solve against float, in LSB.

    Every row close rounds to half an LSB per part, truncates the accumulator by 2^(s-26) and
    carries mantissas rounded to half a unit, so a value of m carries 2^(s-23) of error and a
    reciprocal 2^(-23-s). Row errors pass to later rows through the substitution, so the bound
    of each row is spread by |(L D)^-1 D| and |U^-1| taken from the float factors.
    """
    count = network.BUSES
    lower = numpy.zeros((count, count), dtype=complex)
    upper = numpy.eye(count, dtype=complex)
    for row in range(count):
        lower[row, row] = net.pivots[row]
        for column, value in net.forward[row].items():
            lower[row, column] = value
        for column, value in net.backward[row].items():
            upper[row, column] = value
    x = numpy.array([voltage[bus] for bus in net.order])
    y = upper @ x
    forward_gain = numpy.abs(numpy.linalg.inv(lower) @ numpy.diag(net.pivots))
    backward_gain = numpy.abs(numpy.linalg.inv(upper))
    root2 = 2 ** 0.5
    forward_row = numpy.zeros(count)
    backward_row = numpy.zeros(count)
    for row in range(count):
        s, _, mantissas = sched.forward_scaled[row]
        r = abs(1 / net.pivots[row])
        v = abs(net.pivots[row] * y[row])
        terms = sum(abs(y[c]) for c in mantissas) * root2 * 2.0 ** (s - 23)
        forward_row[row] = 0.5 * root2 * LSB + r * (terms + root2 * 2.0 ** (s - 26)) + v * root2 * 2.0 ** (-23 - s)
        _, _, mantissas = sched.backward_scaled[row]
        terms = sum(abs(x[c]) for c in mantissas) * root2 * 2.0 ** -23
        backward_row[row] = 0.5 * root2 * LSB + terms + root2 * 2.0 ** -26
    return numpy.max(backward_gain @ (forward_gain @ forward_row + backward_row)) / LSB


# factors and schedule

def test_workload_factor_count():
    net = context(2).workload
    assert sum(len(r) for r in net.forward) == 768
    assert sum(len(r) for r in net.backward) == 768
    assert max(len(r) for r in net.forward + net.backward) <= schedule.ROW_LIMIT
    assert all(abs(a) < 2 ** 7 for row in net.forward for a in row.values())
    assert min(g["xd"] for g in net.generators) >= 0.15


def check_streams(sched):
    per_lane = network.BUSES // sched.lanes
    done = [set(), set()]
    passes = [schedule.parse_stream(words) for words in sched.streams]
    for lane, (forward, backward) in enumerate(passes):
        slots = [row[0] for row in forward]
        assert slots == list(range(lane * per_lane, (lane + 1) * per_lane))
        assert [row[0] for row in backward] == slots[::-1]
        assert len(sched.streams[lane]) <= 1024 * (2 // sched.lanes)
    for direction in (0, 1):
        rows = [row for p in passes for row in p[direction]]
        remaining = list(rows)
        while remaining:
            ready = [row for row in remaining if all(c in done[direction] for c, _ in row[3])]
            assert ready, "rows wait on each other"
            for row in ready:
                done[direction].add(row[0])
                remaining.remove(row)


def test_schedule_two_lanes():
    sched = context(2).workload_schedule
    check_streams(sched)
    assert [len(s) for s in sched.streams] == [1024, 1024]
    assert sched.figures["iteration_cycles"] <= 1600


def test_schedule_one_lane():
    sched = context(1).workload_schedule
    check_streams(sched)
    assert [len(s) for s in sched.streams] == [2048]
    assert sched.figures["iteration_cycles"] <= 3200


def check_turn(figures):
    forward, backward = figures["close_edge"]
    last_forward = max(forward.values())
    early = sorted(slot for slot, edge in backward.items() if edge <= last_forward)
    assert not early, "backward rows %s close by edge %d, the last forward close" % (early, last_forward)


def test_two_lane_turn():
    """No backward row closes before the forward pass of every lane has ended."""
    check_turn(context(2).workload_schedule.figures)
    system = generate.case_pass_turn(context(2))[0]
    unit = system.make_tile()
    unit.prepare()
    check_turn(unit.timing)


def test_stream_words_round_trip():
    sched = context(2).workload_schedule
    forward, backward = schedule.parse_stream(sched.streams[1])
    slot, s, p, entries = forward[-1]
    row = sched.row_of_slot[slot]
    assert (s, p) == sched.forward_scaled[row][:2]
    assert sorted(entries) == sorted((sched.slot_of_row[c], m) for c, m in sched.forward_scaled[row][2].items())
    assert backward[0][0] == slot


# arithmetic

def test_row_close_examples():
    flags = tile.Flags()
    one = 1 << 20
    assert tile.row_close(flags, (one, 0), 0, (1 << 22, 0), []) == (one, 0)
    assert tile.row_close(flags, (one, 0), 0, (1 << 22, 0), [((1 << 21, 0), (one, 0))]) == (one // 2, 0)
    assert tile.row_close(flags, (0, one), 2, (1 << 24, 0), []) == (0, one)
    assert not flags.overflow
    assert tile.row_close(flags, (7 * one, 0), 0, ((1 << 23) - 1, 1 << 22), []) == (tile.LIMIT24 - 1, 7 * one)
    assert flags.overflow


def test_injection_examples():
    flags = tile.Flags()
    coefficients = {"y0": (1024, -256), "y1": (0, 0)}
    # y = 1 - 0.25j at V = 1: I_load = -(1 - 0.25j)
    assert tile.next_injection(flags, (1 << 20, 0), coefficients, (0, 0)) == (-(1 << 20), 1 << 18)
    assert tile.next_injection(flags, (1 << 20, 0), coefficients, (tile.LIMIT24 - 1, 0))[0] == tile.LIMIT24 - 1 - (1 << 20)
    assert not flags.overflow
    tile.next_injection(flags, (1 << 20, 0), {"y0": (-1024, 0), "y1": (0, 0)}, (tile.LIMIT24 - 1, 0))
    assert flags.overflow


def test_sine_interpolation():
    table = generate.sine_table()
    quarter = tile.TURN // 4
    assert tile.interpolate(table, quarter) == (1 << 22, 0)
    # linear interpolation between samples 2 pi / 256 apart is within h^2 / 8 = 7.6e-5
    sine, cosine = tile.interpolate(table, quarter // 3)
    assert abs(sine / 2 ** 22 - 0.5) < 8e-5 and abs(cosine / 2 ** 22 - 3 ** 0.5 / 2) < 8e-5


def test_inbound_words_and_count():
    system = generate.workload_system(context(2))
    system.registers[tile.INBOUND_COUNT] = 2
    unit = system.make_tile()
    unit.start_step()
    unit.solve()
    before = tile.unpack(unit.injection[5])
    stop = unit.receive([tile.inbound_data(5, (3, -4)), (2 << 62) | 123, tile.inbound_end(1)])
    assert stop == 1
    assert tile.unpack(unit.injection[5]) == (before[0] + 3, before[1] - 4)
    assert "exchange_error" in unit.status


# agreement with floating point

def test_single_tile_matches_float():
    """The converged tile agrees with the float solution within the bound from the formats."""
    ctx = context(2)
    system = generate.workload_system(ctx)
    unit = system.make_tile()
    record = generate.run(unit, 1, generate.QuietPartner())
    net = system.net
    voltage_model = {system.sched.bus_of_slot[(w >> 48) & 0xFF]: complex(*tile.unpack(w)) * LSB
                     for w in record["results"][0][1][:256]}
    matrix = dense(net)
    reference = solve_with_loads(matrix, net.loads, numpy.array(system.norton_currents()))
    error = max(abs(voltage_model[b] - reference[b]) for b in range(network.BUSES)) / LSB
    rho = contraction(matrix, numpy.zeros_like(matrix), net.loads, reference)
    tolerance = system.registers[tile.TOLERANCE]
    bound = (solve_error_bound(net, system.sched, reference) + tolerance) / (1 - rho)
    assert rho < 0.5, rho
    assert error <= bound, (error, bound)


def test_two_tiles_through_the_exchange():
    """Two tiles send voltages, the exchange turns them into tie currents, and the pair
    converges to the solution of the joined network."""
    ctx = context(2)
    net = ctx.workload
    sched = ctx.workload_schedule
    slot = sched.slot_of_bus
    grid = network.GRID
    east = [r * grid + grid - 1 for r in range(grid)]
    west = [r * grid for r in range(grid)]
    pairs = list(zip(east, west))
    tie = generate.q20_pair(net.tie)
    source = generate.q20_pair(1.0 + 0j)

    systems = [generate.workload_system(ctx), generate.workload_system(ctx)]
    outer = [west, east]
    for system in systems:
        system.registers[tile.INBOUND_COUNT] = 2 * grid
        system.registers[tile.ITERATION_CAP] = 40
    for n, system in enumerate(systems):
        other = systems[1 - n]
        for a, b in pairs:
            mine, theirs = (a, b) if n == 0 else (b, a)
            current = generate.tie_current(tie, other.initial_voltage[theirs])
            system.extra_injection[mine] = current
        for bus in outer[n]:
            system.extra_injection[bus] = generate.tie_current(tie, source)
    units = [s.make_tile() for s in systems]
    for unit in units:
        unit.start_step()
    while True:
        words = [unit.solve() for unit in units]
        voltages = [{(w >> 48) & 0xFF: tile.unpack(w) for w in ws[:-1]} for ws in words]
        flags = [tile.end_flags(ws[-1]) for ws in words]
        stop = all(f["converged"] for f in flags) or any(f["cap"] for f in flags)
        for n, unit in enumerate(units):
            reply = []
            for a, b in pairs:
                mine, theirs = (a, b) if n == 0 else (b, a)
                reply.append(tile.inbound_data(slot[mine], generate.tie_current(tie, voltages[1 - n][slot[theirs]])))
            reply += [tile.inbound_data(slot[bus], generate.tie_current(tie, source)) for bus in outer[n]]
            unit.receive(reply + [tile.inbound_end(stop)])
        if stop:
            break
    assert all(f["converged"] for f in flags), flags
    model = numpy.array([complex(*units[n].copy[slot[b]]) * LSB for n in range(2) for b in range(network.BUSES)])

    # the joined network: both admittance matrices, the ties between them, sources at the far edges
    single = dense(net)
    count = network.BUSES
    matrix = numpy.zeros((2 * count, 2 * count), dtype=complex)
    matrix[:count, :count] = single
    matrix[count:, count:] = single
    y = generate.to_complex(tie)
    for a, b in pairs:
        matrix[a, count + b] -= y
        matrix[count + b, a] -= y
    currents = numpy.array(systems[0].norton_currents() + systems[1].norton_currents())
    for n in range(2):
        for bus in outer[n]:
            currents[n * count + bus] += y * generate.to_complex(source)
    loads = net.loads + net.loads
    reference = solve_with_loads(matrix, loads, currents)
    error = numpy.max(numpy.abs(model - reference)) / LSB

    # block iteration: loads and the coupling through the ties both feed back
    blocks = numpy.zeros_like(matrix)
    blocks[:count, :count] = single
    blocks[count:, count:] = single
    rho = contraction(blocks, matrix - blocks, loads, reference)
    bound = (max(solve_error_bound(net, sched, reference[:count]), solve_error_bound(net, sched, reference[count:]))
             + systems[0].registers[tile.TOLERANCE]) / (1 - rho)
    assert rho < 0.9, rho
    assert error <= bound, (error, bound)
    isolated = solve_with_loads(single, net.loads, numpy.array(systems[0].norton_currents()))
    assert numpy.max(numpy.abs(reference[:count] - isolated)) / LSB > 10 * bound


# cases

def test_first_iteration_needs_the_current_change():
    """The independent path reproduces the next step's first iteration only with the
    generator current changes added before the forward pass."""
    ctx = context(2)
    system, steps, partner, notes = generate.case_angle_step(ctx)
    unit = system.make_tile()
    record = generate.run(unit, 2, partner)
    snapshot = record["snapshots"][0]
    words = next(w for s, i, w in record["outbound"] if s == 1 and i == 1)
    seen = {(w >> 48) & 0xFF: tile.unpack(w) for w in words[:-1]}
    gain = system.registers[tile.ANGLE_GAIN]
    assert generate.first_iteration_voltages(snapshot, system.sine, gain, system.sched) == seen
    # with M cleared no angle moves and no current changes, as if the change came after the pass
    frozen = dict(snapshot)
    frozen["machine"] = [word & ~(((1 << 24) - 1) << 72) for word in snapshot["machine"]]
    assert generate.first_iteration_voltages(frozen, system.sine, gain, system.sched) != seen


def test_generated_cases_are_current():
    """Regenerating gives the committed cases byte for byte."""
    committed = os.path.join(REPOSITORY, "tests", "cases")
    assert os.path.isdir(committed), "tests/cases is missing"
    with tempfile.TemporaryDirectory() as folder:
        import subprocess
        subprocess.run([sys.executable, os.path.join(REPOSITORY, "model", "generate.py"), "--out", folder],
                       check=True, stdout=subprocess.DEVNULL)
        # tests/cases also holds the inputs of other checks, beside the model's lanes folders
        for lanes in sorted(os.listdir(folder)):
            assert os.path.isdir(os.path.join(committed, lanes)), lanes
            generated = sorted(os.listdir(os.path.join(folder, lanes)))
            assert generated == sorted(os.listdir(os.path.join(committed, lanes))), lanes
            for case in generated:
                left = os.path.join(committed, lanes, case)
                right = os.path.join(folder, lanes, case)
                names = sorted(os.listdir(left))
                assert names == sorted(os.listdir(right)), case
                match, mismatch, errors = filecmp.cmpfiles(left, right, names, shallow=False)
                assert not mismatch and not errors, (lanes, case, mismatch, errors)


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
            print("PASS %s" % name)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
