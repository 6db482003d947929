"""Meshed 256-bus, 64-generator test network with its nested-dissection LDU factors."""

import random

GRID = 16
BUSES = GRID * GRID
GENERATORS = 64
FACTOR_ENTRIES = 2048
LEAF_SIZE = 32
TIE_IMPEDANCE = complex(0.05, 1.0)

# seeds whose factors fit the row formats; this one gave the shortest iteration
WORKLOAD_SEED = 20


class Network:
    pass


# grid geometry

def grid_lines():
    lines = []
    for row in range(GRID):
        for col in range(GRID):
            bus = row * GRID + col
            if col + 1 < GRID:
                lines.append((bus, bus + 1))
            if row + 1 < GRID:
                lines.append((bus, bus + GRID))
    return lines


def adjacency(lines, count=BUSES):
    neighbours = [set() for _ in range(count)]
    for a, b in lines:
        neighbours[a].add(b)
        neighbours[b].add(a)
    return neighbours


def connected(neighbours):
    seen = {0}
    stack = [0]
    while stack:
        bus = stack.pop()
        for other in neighbours[bus]:
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return len(seen) == len(neighbours)


# nested dissection

def vertex_cover(left, right_set, cut):
    # Koenig's theorem on the bipartite graph of cut lines
    edges = {u: [] for u in left}
    for u, v in cut:
        edges[u].append(v)
    match_right = {}
    match_left = {}

    def augment(u, seen):
        for v in edges[u]:
            if v in seen:
                continue
            seen.add(v)
            if v not in match_right or augment(match_right[v], seen):
                match_right[v] = u
                match_left[u] = v
                return True
        return False

    for u in sorted(left):
        augment(u, set())
    reach_left = set(u for u in left if u not in match_left)
    reach_right = set()
    stack = sorted(reach_left)
    while stack:
        u = stack.pop()
        for v in edges[u]:
            if v in reach_right or match_left.get(u) == v:
                continue
            reach_right.add(v)
            w = match_right.get(v)
            if w is not None and w not in reach_left:
                reach_left.add(w)
                stack.append(w)
    return set(u for u in left if u not in reach_left) | reach_right


def dissect(buses, neighbours, leaf_size):
    coordinates = {bus: (bus // GRID, bus % GRID) for bus in range(len(neighbours))}
    return dissect_coordinates(list(buses), neighbours, coordinates, leaf_size)


def dissect_coordinates(buses, neighbours, coordinates, leaf_size):
    if len(buses) <= leaf_size:
        return [buses]
    rows = [coordinates[bus][0] for bus in buses]
    cols = [coordinates[bus][1] for bus in buses]
    axis = 0 if max(rows) - min(rows) >= max(cols) - min(cols) else 1
    coordinate = lambda bus: coordinates[bus][axis]
    values = sorted(coordinate(bus) for bus in buses)
    median = values[len(values) // 2]
    left = [bus for bus in buses if coordinate(bus) < median]
    right = [bus for bus in buses if coordinate(bus) >= median]
    right_set = set(right)
    cut = [(u, v) for u in left for v in sorted(neighbours[u]) if v in right_set]
    separator = vertex_cover(left, right_set, cut)
    left = [bus for bus in left if bus not in separator]
    right = [bus for bus in right if bus not in separator]
    return (dissect_coordinates(left, neighbours, coordinates, leaf_size)
            + dissect_coordinates(right, neighbours, coordinates, leaf_size) + [sorted(separator)])


def elimination_order(neighbours, leaf_size=LEAF_SIZE):
    # minimum degree inside every block, blocks in dissection order
    return minimum_degree_blocks(dissect(range(len(neighbours)), neighbours, leaf_size), neighbours)


def minimum_degree_blocks(blocks, neighbours, eliminated=()):
    graph = [set(n) - set(eliminated) for n in neighbours]
    order = []
    for block in blocks:
        remaining = set(block)
        while remaining:
            bus = min(remaining, key=lambda b: (len(graph[b]), b))
            remaining.discard(bus)
            order.append(bus)
            around = graph[bus]
            for other in around:
                graph[other].discard(bus)
                graph[other] |= around - {other}
            graph[bus] = set()
    return order


def symbolic(order, neighbours):
    position = {bus: i for i, bus in enumerate(order)}
    count = len(order)
    upper = [set(position[b] for b in neighbours[order[i]] if position[b] > i) for i in range(count)]
    parent = [-1] * count
    for i in range(count):
        if upper[i]:
            p = min(upper[i])
            parent[i] = p
            upper[p] |= upper[i] - {p}
    return upper, parent


def fill_count(lines):
    neighbours = adjacency(lines)
    order = elimination_order(neighbours)
    upper, _ = symbolic(order, neighbours)
    return sum(len(u) for u in upper)


# topology with exactly the wanted factor size

def topology(seed, target_lines=318, offdiagonals=(FACTOR_ENTRIES - 2 * BUSES) // 2):
    rng = random.Random(seed)
    candidates = grid_lines()
    rng.shuffle(candidates)
    kept = set(candidates)
    neighbours = adjacency(kept)
    for a, b in candidates:
        if len(kept) <= target_lines:
            break
        if len(neighbours[a]) <= 1 or len(neighbours[b]) <= 1:
            continue
        neighbours[a].discard(b)
        neighbours[b].discard(a)
        if connected(neighbours):
            kept.discard((a, b))
        else:
            neighbours[a].add(b)
            neighbours[b].add(a)

    # single-line edits until the factors hold exactly the wanted count
    current = fill_count(kept)
    while current != offdiagonals:
        best = None
        for line in candidates:
            trial = set(kept)
            if line in kept:
                trial.discard(line)
                if not connected(adjacency(trial)):
                    continue
            else:
                trial.add(line)
            count = fill_count(trial)
            if abs(count - offdiagonals) < abs(current - offdiagonals):
                best = (trial, count)
                if count == offdiagonals:
                    break
        if best is None:
            raise RuntimeError("no single-line edit brings the factor count nearer")
        kept, current = best
    return sorted(kept)


# electrical data

def quantize(value, fraction_bits):
    scale = 1 << fraction_bits
    return complex(round(value.real * scale) / scale, round(value.imag * scale) / scale)


def build(seed=WORKLOAD_SEED, weak_bus=None):
    """Workload network: the thinned 16 x 16 mesh."""
    net = Network()
    net.kind = "mesh"
    lines = topology(seed)
    generator_buses = [(g // 8) * 2 * GRID + (g % 8) * 2 + ((g // 8) % 2) for g in range(GENERATORS)]
    tie_buses = [row * GRID for row in range(GRID)] + [row * GRID + GRID - 1 for row in range(GRID)]
    electrical(net, seed, lines, generator_buses, tie_buses)

    # one bus nearly cut off, for the saturation case
    net.weak_bus = weak_bus
    if weak_bus is not None:
        net.lines = [(a, b, y * 0.05 if weak_bus in (a, b) else y, c) for a, b, y, c in net.lines]
        for generator in net.generators:
            if generator["bus"] == weak_bus:
                generator["xd"] = 2.0
                generator["yn"] = quantize(1.0 / complex(0.0, 2.0), 20)

    net.neighbours = adjacency([(a, b) for a, b, _, _ in net.lines])
    net.order = elimination_order(net.neighbours)
    finish(net)
    return net


def build_hubs(seed=1):
    """64 hub buses on an 8 x 8 mesh, each feeding three radial buses."""
    net = Network()
    net.kind = "hubs"
    side = 8
    lines = []
    for row in range(side):
        for col in range(side):
            hub = row * side + col
            if col + 1 < side:
                lines.append((hub, hub + 1))
            if row + 1 < side:
                lines.append((hub, hub + side))
            for k in range(3):
                lines.append((hub, side * side + 3 * hub + k))
    generator_buses = list(range(side * side))
    tie_buses = ([side * side + 3 * (row * side) for row in range(side)]
                 + [side * side + 3 * (row * side + side - 1) for row in range(side)])
    electrical(net, seed, lines, generator_buses, tie_buses)
    net.weak_bus = None
    net.neighbours = adjacency(lines)

    # radial buses first, then the hub mesh in nested-dissection order
    coordinates = {hub: (hub // side, hub % side) for hub in range(side * side)}
    blocks = dissect_coordinates(list(range(side * side)), net.neighbours, coordinates, 8)
    radials = [side * side + 3 * hub + k for block in blocks for hub in block for k in range(3)]
    net.order = radials + minimum_degree_blocks(blocks, net.neighbours, set(radials))
    finish(net)
    return net


def electrical(net, seed, lines, generator_buses, tie_buses):
    rng = random.Random(seed * 7919 + 1)
    net.seed = seed
    net.lines = []
    for a, b in lines:
        reactance = rng.uniform(0.06, 0.2)
        resistance = reactance * rng.uniform(0.08, 0.15)
        charging = rng.uniform(0.01, 0.04)
        net.lines.append((a, b, 1.0 / complex(resistance, reactance), charging))

    net.generators = []
    for bus in generator_buses:
        reactance = rng.uniform(0.2, 0.32)
        net.generators.append({
            "bus": bus,
            "xd": reactance,
            "yn": quantize(1.0 / complex(0.0, reactance), 20),
            "e": rng.uniform(1.04, 1.12),
            "delta": rng.uniform(0.0, 0.03),
            "h": rng.uniform(2.5, 6.0),
            "d": rng.uniform(0.0, 2.0),
        })

    # loads: constant admittance y0 with voltage sensitivity y1
    net.loads = []
    for bus in range(BUSES):
        power = rng.uniform(0.05, 0.25)
        reactive = power * rng.uniform(0.1, 0.4)
        share = rng.uniform(0.0, 0.8)
        y0 = quantize(complex(power, -reactive), 10)
        net.loads.append((y0, quantize(-share * y0, 10)))

    # ties to the neighbour tiles
    net.tie = quantize(1.0 / TIE_IMPEDANCE, 20)
    net.tie_buses = tie_buses


def finish(net):
    net.admittance = admittance_matrix(net)
    net.position = {bus: i for i, bus in enumerate(net.order)}
    net.upper, net.parent = symbolic(net.order, net.neighbours)
    factorize(net)


def admittance_matrix(net):
    matrix = [dict() for _ in range(BUSES)]
    for a, b, y, charging in net.lines:
        matrix[a][a] = matrix[a].get(a, 0) + y + complex(0, charging / 2)
        matrix[b][b] = matrix[b].get(b, 0) + y + complex(0, charging / 2)
        matrix[a][b] = matrix[a].get(b, 0) - y
        matrix[b][a] = matrix[b].get(a, 0) - y
    for generator in net.generators:
        bus = generator["bus"]
        matrix[bus][bus] += generator["yn"]

    # the own end of every tie; the exchange network brings the far end's current
    for bus in net.tie_buses:
        matrix[bus][bus] += net.tie
    return matrix


def factorize(net):
    # Y = L D U with U = L^T; forward rows hold L D, backward rows unit U
    count = BUSES
    lower = [dict() for _ in range(count)]
    for i in range(count):
        bus = net.order[i]
        for other, value in net.admittance[bus].items():
            j = net.position[other]
            if j <= i:
                lower[i][j] = value
    for i in range(count):
        for j in net.upper[i]:
            lower[j].setdefault(i, 0j)
    pivots = [0j] * count
    forward = [dict() for _ in range(count)]
    backward = [dict() for _ in range(count)]
    for k in range(count):
        pivot = lower[k][k]
        pivots[k] = pivot
        below = sorted(net.upper[k])
        for i in below:
            forward[i][k] = lower[i][k]
            backward[k][i] = lower[i][k] / pivot
        for x, i in enumerate(below):
            factor = lower[i][k] / pivot
            for j in below[:x + 1]:
                lower[i][j] -= factor * lower[j][k]
    net.pivots = pivots
    net.forward = forward
    net.backward = backward
