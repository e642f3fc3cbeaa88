#!/usr/bin/env python3
# Writes every file under tests/cases/ from fixed seeds. Those files are
# generated: change this script and run it again instead of editing them.
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sfe_model as sfe

SEED = 20260
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")
SIZE = sfe.SIZE
CHOICE_LIFT = 54
PENALTY_WEIGHT = 1


# frame images

def luma_for_cost(rng, cost):
    low = rng.integers(0, 256 - cost)
    high = low + cost
    swap = rng.random(cost.shape) < 0.5
    return np.where(swap, high, low), np.where(swap, low, high)


def wander(rng, start, low, high, drift):
    path = [start]
    for _ in range(SIZE - 1):
        step = rng.choice((-1, 0, 1), p=(0.25 - drift, 0.5, 0.25 + drift))
        path.append(min(max(path[-1] + step, low), high))
    return np.array(path)


def valley_frame(rng, path, mask_rate=0.01):
    distance = np.abs(np.arange(SIZE)[None, :] - path[:, None])
    shape = (SIZE, SIZE)
    cost = rng.integers(60, 200, shape)
    cost = np.where(distance <= 6, rng.integers(10, 40, shape), cost)
    cost = np.where(distance <= 1, rng.integers(0, 6, shape), cost)
    ya, yb = luma_for_cost(rng, cost)
    mask = (rng.random(shape) < mask_rate).astype(np.int64)
    return sfe.Frame(ya, yb, mask)


def choice_frame(rng, near, far, lift):
    shape = (SIZE, SIZE)
    column = np.arange(SIZE)[None, :]
    cost = rng.integers(60, 200, shape)
    for centre, base in ((near, lift), (far, 0)):
        distance = np.abs(column - centre)
        cost = np.where(distance <= 6, base + rng.integers(10, 40, shape), cost)
        cost = np.where(distance <= 1, base + rng.integers(0, 6, shape), cost)
    ya, yb = luma_for_cost(rng, cost)
    return sfe.Frame(ya, yb, np.zeros(shape))


def two_path_cost(rng, first, second):
    shape = (SIZE, SIZE)
    column = np.arange(SIZE)[None, :]
    cost = rng.integers(60, 200, shape)
    for path in (first, second):
        distance = np.abs(column - path[:, None])
        cost = np.where(distance <= 6, rng.integers(10, 40, shape), cost)
        cost = np.where(distance <= 1, rng.integers(0, 6, shape), cost)
    return cost


def level2_margin(cost, weight=0, previous=None):
    level2 = sfe.pyramid_level(sfe.pyramid_level(cost))
    _, accumulators, _, _ = sfe.search_level(level2, [0] * 64, 64, weight, previous)
    final = accumulators[-1]
    return int(final[32:].min()) - int(final[:32].min())


def balance(cost, paths, margin, weight=0, previous=None):
    # raise the first valley by whole steps, then nudge single costs on the second path,
    # until the level-2 total of the second is exactly margin above the first
    first, second = paths
    band = np.abs(np.arange(SIZE)[None, :] - first[:, None]) <= 6
    cost = cost.copy()
    row = 0
    for _ in range(20000):
        error = level2_margin(cost, weight, previous) - margin
        if error == 0:
            return cost
        if error > 32:
            cost = np.where(band, np.minimum(cost + 1, 255), cost)
            continue
        step = -1 if error > 0 else 1
        column = second[row]
        if 0 <= cost[row, column] + step <= 255:
            cost[row, column] += step
        row = (row + 7) % SIZE
    raise RuntimeError("the two valleys do not balance")


def frame_from_cost(rng, cost):
    ya, yb = luma_for_cost(rng, cost)
    return sfe.Frame(ya, yb, np.zeros((SIZE, SIZE)))


def flat_frame(rng, value):
    ya, yb = luma_for_cost(rng, np.full((SIZE, SIZE), value))
    return sfe.Frame(ya, yb, np.zeros((SIZE, SIZE)))


def noise_frame(rng, mask_rate):
    shape = (SIZE, SIZE)
    mask = (rng.random(shape) < mask_rate).astype(np.int64)
    return sfe.Frame(rng.integers(0, 256, shape), rng.integers(0, 256, shape), mask)


def make_frames():
    rng = np.random.default_rng(SEED)
    frames = {}

    # moving valleys, start column and drift per frame
    for index, (start, drift) in enumerate(
            ((60, 0.1), (75, 0.08), (101, 0.0), (150, -0.1), (173, -0.05), (122, 0.05))):
        frames[index] = valley_frame(rng, wander(rng, start, 8, 247, drift))

    frames[6] = flat_frame(rng, 17)
    frames[7] = noise_frame(rng, 0.95)
    frames[8] = noise_frame(rng, 0.05)

    # seams along the left and right edges, and one across the frame
    frames[9] = valley_frame(rng, wander(rng, 3, 1, 6, 0.0))
    frames[10] = valley_frame(rng, wander(rng, 251, 249, 254, 0.0))
    frames[11] = valley_frame(rng, np.arange(SIZE))

    # f12 puts the level-2 seam on column 4. After it, at weight 2, f13 offers columns 2 and
    # 34, and the lift leaves column 2 ahead by only a few units over the frame, so a wrong
    # penalty in lane 2 moves the seam to column 34, outside the level-1 corridor of column 2
    frames[12] = valley_frame(rng, np.full(SIZE, 17))
    frames[13] = choice_frame(rng, 9, 137, CHOICE_LIFT)

    # two diagonal valleys whose level-2 totals tie in f14, where the lower lane wins, and
    # differ by one in f15, where the right valley wins. Any change to a level-2 cost on
    # either path moves the seam to the other half of the image in one of them
    rows = np.arange(SIZE)
    left = 12 + (rows * 104) // 255
    right = 244 - (rows * 104) // 255
    cost = two_path_cost(rng, left, right)
    tied = balance(cost, (left, right), 0)
    frames[14] = frame_from_cost(rng, tied)
    frames[15] = frame_from_cost(rng, balance(tied, (left, right), -1))

    # the same with the penalty, at half the slope, after f11 whose level-2 seam is the
    # diagonal, so that each lane on the paths sees two distances from it
    diagonal = sfe.search_frame(sfe.ingress_cost(frames[11]), 64).seams[2]
    left = 2 + (rows * 115) // 255
    right = 253 - (rows * 115) // 255
    cost = two_path_cost(rng, left, right)
    tied = balance(cost, (left, right), 0, PENALTY_WEIGHT, diagonal)
    frames[16] = frame_from_cost(rng, tied)
    frames[17] = frame_from_cost(rng, balance(tied, (left, right), -1, PENALTY_WEIGHT, diagonal))
    return frames


# scenarios

def control(image, weight, clear=False, **defects):
    return sfe.FrameControl(image, weight, clear, **defects)


def make_scenarios(frames):
    scenarios = {}
    scenarios["workload"] = [control(image, 3) for image in range(6)]
    scenarios["moving"] = [control(image, weight) for image, weight in (
        (0, 0), (1, 2), (2, 5), (3, 1), (4, 7), (5, 3), (11, 15), (0, 4), (2, 0), (5, 9))]
    scenarios["config"] = [
        control(0, 5, True),
        control(1, 5),
        control(7, 15),
        control(7, 15),
        control(2, 9, True),
        control(3, 9, True),
        control(4, 0),
        control(5, 12),
    ]
    scenarios["framing"] = [
        control(10, 2, short_image=True),
        control(10, 2, short_corridor=True),
        control(2, 2, long_corridor=True, defect_row=150),
        control(3, 2),
    ]
    scenarios["after_reset"] = [control(4, 0), control(5, 0)]
    scenarios["edges"] = [control(image, weight) for image, weight in (
        (6, 0), (9, 2), (10, 2), (11, 1), (6, 1), (9, 0))]
    scenarios["single"] = [control(0, 0)]

    # jumps at weight 15 hold the level-2 seam near the previous one, so the finer
    # seams run near the edges of their corridors
    scenarios["jumps"] = [
        control(12, 0), control(13, 2),
        control(4, 15, True), control(9, 15),
        control(11, 15, True), control(0, 15),
        control(10, 15, True), control(3, 15),
        control(11, 15, True), control(8, 15), control(2, 15),
        control(11, 0), control(16, PENALTY_WEIGHT), control(11, 0), control(17, PENALTY_WEIGHT),
    ]
    scenarios["balance"] = [control(8, 0, True), control(14, 0), control(15, 0)]
    scenarios["collide_weight"] = collision_scenario(frames, *weight_plan())
    scenarios["collide_clear"] = collision_scenario(frames, *clear_plan())

    # the short corridor row must fall where the seam runs in the missing lanes
    framing = scenarios["framing"]
    framing[1].defect_row = visible_defect_row(framing, frames, 1)
    return scenarios


# chain writes that meet the first-beat copy
# A plan entry is (kind, frame, offset, CONTROL value). "before" is written before the frame is
# released, "search" during the frame's search, and "first" so that its payload word crosses
# cfg_in at the given offset from the cycle in which the collision with the copy falls.

COLLISION_OFFSETS = (-2, -1, 0, 1, 2)
CLEAR = 0x100


def weight_plan():
    images = [12, 13] * len(COLLISION_OFFSETS)
    writes = []
    for trial, offset in enumerate(COLLISION_OFFSETS):
        writes.append(("search", 2 * trial, 0, 0))
        writes.append(("first", 2 * trial + 1, offset, 2))
    return images, writes


def clear_plan():
    images = [12, 13] * len(COLLISION_OFFSETS)
    writes = [("before", 0, 0, CLEAR | 2)]
    for trial, offset in enumerate(COLLISION_OFFSETS):
        if trial > 0:
            writes.append(("search", 2 * trial - 1, 0, CLEAR | 2))
        writes.append(("first", 2 * trial, offset, CLEAR | 2))
    return images, writes


def before_copy(write):
    kind, _, offset, _ = write
    return kind == "before" or (kind == "first" and offset < 0)


def plan_controls(images, writes, flipped=None):
    # a write at offset 0 or later reaches CONTROL after the copy, whatever it carries
    engine = sfe.Engine(64)
    controls = []
    for index, image in enumerate(images):
        mine = [write for write in writes if write[1] == index]
        early = [write for write in mine if before_copy(write) != (write is flipped)]
        late = [write for write in mine if write not in early]
        for write in early:
            engine.write_control(write[3] & 0xF, bool(write[3] & CLEAR))
        controls.append(control(image, engine.weight, engine.clear_pending))
        engine.clear_pending = False
        for write in late:
            engine.write_control(write[3] & 0xF, bool(write[3] & CLEAR))
    return controls


def collision_scenario(frames, images, writes):
    controls = plan_controls(images, writes)
    expected = words(controls, frames, 64)
    for write in writes:
        if write[0] == "first":
            other = words(plan_controls(images, writes, write), frames, 64)
            if other == expected:
                raise RuntimeError("the seams do not show the side of write %s" % (write,))
    return controls


def write_plans():
    folder = os.path.join(CASES, "scenarios")
    for name, (_, writes) in (("collide_weight", weight_plan()), ("collide_clear", clear_plan())):
        write_lines(os.path.join(folder, name + ".writes"), plan_lines(writes))


def plan_lines(writes):
    lines = []
    for kind, frame, offset, value in writes:
        if kind == "first":
            lines.append("%s %d %d %08x" % (kind, frame, offset, value))
        else:
            lines.append("%s %d %08x" % (kind, frame, value))
    return lines


def words(controls, frames, lanes):
    return [result.words for result in sfe.run_scenario(controls, frames, lanes)]


def without_defects(controls, index):
    clean = [sfe.FrameControl.unpack(item.pack()) for item in controls]
    clean[index].short_image = False
    clean[index].short_corridor = False
    return clean


def defect_visible(controls, frames, index):
    clean = without_defects(controls, index)
    return {lanes: words(controls[:index + 1], frames, lanes)[index]
            != words(clean[:index + 1], frames, lanes)[index]
            for lanes in sfe.LANE_OPTIONS}


def visible_defect_row(controls, frames, index):
    for row in range(100, SIZE):
        controls[index].defect_row = row
        if all(defect_visible(controls, frames, index).values()):
            return row
    raise RuntimeError("no defect row changes the seam at every lane count")


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def remove_stale(folder, keep):
    for name in sorted(os.listdir(folder)):
        if name not in keep and name.endswith((".hex", ".ctl", ".exp", ".sum")):
            os.remove(os.path.join(folder, name))


def write_cases(frames, scenarios):
    frame_folder = os.path.join(CASES, "frames")
    scenario_folder = os.path.join(CASES, "scenarios")
    os.makedirs(frame_folder, exist_ok=True)
    os.makedirs(scenario_folder, exist_ok=True)

    frame_files = set()
    for index, frame in frames.items():
        name = "f%02d.hex" % index
        write_lines(os.path.join(frame_folder, name), sfe.frame_lines(frame))
        frame_files.add(name)
    remove_stale(frame_folder, frame_files)

    results = {}
    scenario_files = set()
    for name, controls in scenarios.items():
        ctl = ["%08x" % item.pack() for item in controls] + ["%08x" % sfe.END_OF_CONTROL]
        write_lines(os.path.join(scenario_folder, name + ".ctl"), ctl)
        scenario_files.add(name + ".ctl")

        for lanes in sfe.LANE_OPTIONS:
            results[name, lanes] = sfe.run_scenario(controls, frames, lanes)
            expected = ["%04x" % word for result in results[name, lanes] for word in result.words]
            exp_name = "%s_L%d.exp" % (name, lanes)
            write_lines(os.path.join(scenario_folder, exp_name), expected)
            scenario_files.add(exp_name)

        sums = []
        for index, item in enumerate(controls):
            fields = ["%d" % index, "f%02d" % item.image]
            for lanes in sfe.LANE_OPTIONS:
                seams = results[name, lanes][index].seams
                fields.append("L%d" % lanes)
                fields += ["%08x" % sfe.checksum(seams[level]) for level in (2, 1, 0)]
            sums.append(" ".join(fields))
        write_lines(os.path.join(scenario_folder, name + ".sum"), sums)
        scenario_files.add(name + ".sum")
    remove_stale(scenario_folder, scenario_files)
    return results


# lane array rows for the unit test of tests/units
# Bank rows of one corridor go straight into the lanes, so that ties, edges and the
# saturation of the accumulators can be set up lane by lane.

ROW_LANES = 64
HIGH = 65280


class LaneRow:
    def __init__(self, start, index, cost, level=False, history=False, weight=0, previous=0):
        self.start = start
        self.index = index
        self.cost = np.asarray(cost, dtype=np.int64)
        self.level = level
        self.history = history
        self.weight = weight
        self.previous = previous

    def row_cost(self):
        if not (self.level and self.history):
            return self.cost
        columns = self.start + np.arange(ROW_LANES)
        return self.cost + self.weight * np.abs(columns - self.previous)

    def word(self):
        return (self.start | self.index << 8 | int(self.level) << 16 | int(self.history) << 17
                | self.weight << 20 | self.previous << 24)


class LaneRows:
    def __init__(self):
        self.rows = []

    def add(self, start, cost, restart=False, **penalty):
        index = 0 if restart or not self.rows else self.rows[-1].index % 127 + 1
        self.rows.append(LaneRow(start, index, cost, **penalty))

    def uniform(self, start, value, count, **penalty):
        for _ in range(count):
            self.add(start, np.full(ROW_LANES, value), **penalty)


# every weak order of three values, as the values of left, centre and right
ORDERS = [(a, b, c) for a in range(3) for b in range(3) for c in range(3)
          if sorted({a, b, c}) == list(range(len({a, b, c})))]


def order_pattern(values, separator):
    # four lanes to a pattern, the last one apart, so that lane 4g + 1 sees pattern g
    cost = np.full(ROW_LANES, separator)
    for group, order in enumerate(ORDERS):
        for k in range(3):
            cost[4 * group + k] = values[order[k]]
    return cost


def make_lane_rows(rng):
    rows = LaneRows()

    # every order at low values, in each direction of the corridor shift
    for shift in (-1, 0, 1):
        rows.add(30, order_pattern((10, 20, 30), 200), restart=True)
        rows.add(30 + shift, rng.integers(0, 256, ROW_LANES))

    # the edge lanes, whose outer neighbour lies outside the corridor
    for step in (-5, 0, 5):
        cost = rng.integers(40, 60, ROW_LANES)
        cost[0], cost[1] = 50, 50 + step
        cost[62], cost[63] = 50 + step, 50
        rows.add(20, cost, restart=True)
        rows.add(20, np.zeros(ROW_LANES))

    # low costs give ties everywhere, with the corridor moving and held at both clamps
    start = 0
    rows.add(start, rng.integers(0, 3, ROW_LANES), restart=True)
    for _ in range(240):
        start = min(max(start + int(rng.integers(-1, 2)), 0), 128 - ROW_LANES)
        if rng.random() < 0.15:
            start = 0 if rng.random() < 0.5 else 128 - ROW_LANES
            start = min(max(start, rows.rows[-1].start - 1), rows.rows[-1].start + 1)
        rows.add(start, rng.integers(0, 3, ROW_LANES))

    # ramps to 65,300 in every lane, then every order near the ceiling and sums that cross it
    for shift, values in ((-1, (233, 234, 235)), (0, (233, 234, 250)), (1, (100, 234, 236))):
        rows.add(40, np.full(ROW_LANES, 20), restart=True)
        rows.uniform(40, 255, 256)
        pattern = order_pattern(values, 255)
        pattern[4 * len(ORDERS):] = (233, 234, 235, 236, 237, 0, 255, 1, 234, 236, 235, 254)
        rows.add(40, pattern)
        rows.add(40 + shift, np.zeros(ROW_LANES))
        rows.add(40 + shift, rng.integers(0, 4, ROW_LANES))
        rows.add(40 + shift, rng.integers(0, 256, ROW_LANES))
        rows.uniform(40 + shift, 255, 3)
        rows.uniform(40 + shift, 0, 2)

    # the temporal penalty at weights 15 and 1, up to the ceiling, with the history off for two rows
    rows.add(0, rng.integers(0, 256, ROW_LANES), restart=True, level=True, history=True, weight=15, previous=0)
    for row in range(150):
        previous = int(rng.integers(0, 64)) if row % 4 == 3 else 63 * (row % 2)
        rows.add(0, rng.integers(200, 256, ROW_LANES), level=True, history=True, weight=15, previous=previous)
    rows.add(0, rng.integers(0, 256, ROW_LANES), level=True, history=False, weight=15, previous=5)
    rows.add(0, rng.integers(0, 256, ROW_LANES), level=True, history=False, weight=15, previous=60)
    rows.add(0, rng.integers(0, 256, ROW_LANES), restart=True, level=True, history=True, weight=1, previous=31)
    for row in range(40):
        rows.add(0, rng.integers(0, 256, ROW_LANES), level=True, history=True, weight=1,
                 previous=int(rng.integers(0, 64)))
    return rows.rows


def lane_neighbours(previous_acc, shift):
    centre_index = shift + np.arange(ROW_LANES)
    triples = []
    for index in centre_index:
        triples.append(tuple(int(previous_acc[j]) if 0 <= j < ROW_LANES else None
                             for j in (index - 1, index, index + 1)))
    return triples


def left_first(previous_acc, previous_start, start, row_cost):
    # the wrong tie rule for the fault run: the left neighbour ahead of the centre
    acc, pointer = sfe.row_update(previous_acc, previous_start, start, row_cost)
    for lane, triple in enumerate(lane_neighbours(previous_acc, start - previous_start)):
        if triple[0] is not None and triple[0] == min(value for value in triple if value is not None):
            pointer[lane] = sfe.LEFT
    return acc, pointer


def run_lane_rows(rows, update=sfe.row_update, wrap=False):
    accumulators = []
    pointers = []
    for number, row in enumerate(rows):
        row_cost = row.row_cost()
        if row.index == 0:
            acc = row_cost.copy()
            pointer = np.zeros(ROW_LANES, dtype=np.int64)
        else:
            previous = rows[number - 1]
            acc, pointer = update(accumulators[-1], previous.start, row.start, row_cost)
            if wrap:
                best = sfe.row_update(accumulators[-1], previous.start, row.start, np.zeros(ROW_LANES))[0]
                acc = (best + row_cost) & 0xFFFF
        accumulators.append(acc)
        pointers.append(pointer)
    return accumulators, pointers


def lane_coverage(rows, accumulators):
    orders = set()
    edges = set()
    sums = set()
    for number, row in enumerate(rows):
        if row.index == 0:
            continue
        previous = accumulators[number - 1]
        shift = row.start - rows[number - 1].start
        best = sfe.row_update(previous, rows[number - 1].start, row.start, np.zeros(ROW_LANES))[0]
        for lane, triple in enumerate(lane_neighbours(previous, shift)):
            present = [value for value in triple if value is not None]
            ranks = tuple(None if value is None else sorted(set(present)).index(value) for value in triple)
            band = "high" if min(present) >= HIGH else "low"
            if None in triple:
                edges.add((lane, shift, ranks))
            else:
                orders.add((band, shift, ranks))
        total = best + row.row_cost()
        for value in (65534, 65535, 65536, 65537):
            if (total == value).any():
                sums.add(value)
        if (total > 65790).any():
            sums.add("penalty")
        if ((best == 65535) & (row.row_cost() == 0)).any():
            sums.add("held")

    for band, shifts in (("low", (-1, 0, 1)), ("high", (-1, 0, 1))):
        for shift in shifts:
            missing = [order for order in ORDERS if (band, shift, order) not in orders]
            if missing:
                raise RuntimeError("no %s order %s at shift %d" % (band, missing, shift))
    for lane, shift in ((0, 0), (ROW_LANES - 1, 0)):
        seen = {ranks for edge_lane, edge_shift, ranks in edges if (edge_lane, edge_shift) == (lane, shift)}
        if len(seen) != 3:
            raise RuntimeError("lane %d has only %s against its one neighbour" % (lane, sorted(seen, key=str)))
    if not {(0, -1, (None, None, 0)), (ROW_LANES - 1, 1, (0, None, None))} <= edges:
        raise RuntimeError("no edge lane with a single neighbour")
    if sums != {65534, 65535, 65536, 65537, "penalty", "held"}:
        raise RuntimeError("sums near the ceiling seen: %s" % sorted(sums, key=str))
    return len(orders), len(edges)


def lane_line(values, bits):
    return "".join("%0*x" % (bits // 4, int(value)) for value in reversed(list(values)))


def expected_lines(accumulators, pointers):
    # backpointers in the upper 128 bits, accumulators below, lane 0 lowest in each
    return [sfe.pack_pointers([pointer])[0] + lane_line(acc, 16)
            for acc, pointer in zip(accumulators, pointers)]


def write_lane_rows():
    rng = np.random.default_rng(SEED + 1)
    rows = make_lane_rows(rng)
    accumulators, pointers = run_lane_rows(rows)
    orders, edges = lane_coverage(rows, accumulators)

    left_acc, left_pointers = run_lane_rows(rows, update=left_first)
    wrap_acc, wrap_pointers = run_lane_rows(rows, wrap=True)
    assert all((a == b).all() for a, b in zip(left_acc, accumulators))
    assert any((a != b).any() for a, b in zip(left_pointers, pointers))
    assert any((a != b).any() for a, b in zip(wrap_acc, accumulators))

    folder = os.path.join(CASES, "units")
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "lane_rows.ctl"),
                ["%08x" % row.word() for row in rows] + ["%08x" % sfe.END_OF_CONTROL])
    write_lines(os.path.join(folder, "lane_rows.cost"), [lane_line(row.cost, 8) for row in rows])
    write_lines(os.path.join(folder, "lane_rows.exp"), expected_lines(accumulators, pointers))
    write_lines(os.path.join(folder, "lane_rows_left_first.exp"), expected_lines(left_acc, left_pointers))
    write_lines(os.path.join(folder, "lane_rows_wrapping.exp"), expected_lines(wrap_acc, wrap_pointers))
    print("lane rows: %d rows, %d orders and %d edge cases seen" % (len(rows), orders, edges))


# coverage

def report(frames, scenarios, results):
    for lanes in sfe.LANE_OPTIONS:
        moving = [result for name in ("workload", "moving") for result in results[name, lanes]]
        starts0 = {start for result in moving for start in result.starts[0]}
        starts1 = {start for result in moving for start in result.starts[1]}
        every = [start for name, controls in scenarios.items()
                 for result in results[name, lanes] for start in result.starts[0]]
        print("L%d level-0 starts mod 16 in moving frames: %d of 16, level-1 starts: %d values"
              % (lanes, len({start % 16 for start in starts0}), len(starts1)))
        print("L%d level-0 start at 0: %d rows, at %d: %d rows"
              % (lanes, every.count(0), 256 - lanes, every.count(256 - lanes)))

        changed = total = 0
        for name, controls in scenarios.items():
            for index, result in enumerate(results[name, lanes]):
                if result.history_valid and result.weight:
                    total += 1
                    previous = results[name, lanes][index - 1].seams[2]
                    cost = result.images[0]
                    alone = sfe.search_frame(cost, lanes, 0, previous,
                                             scenarios[name][index].defect_row
                                             if scenarios[name][index].short_corridor else None)
                    changed += alone.seams[2] != result.seams[2]
        print("L%d penalty changes s2 in %d of %d frames" % (lanes, changed, total))

        peaks = [max(int(result.accumulators[level].max()) for name in scenarios
                     for result in results[name, lanes]) for level in (2, 1, 0)]
        print("L%d largest accumulator at levels 2, 1, 0: %s" % (lanes, peaks))

    framing = scenarios["framing"]
    for index in range(2):
        print("framing frame %d defect changes the seam: %s"
              % (index, defect_visible(framing, frames, index)))
    print("framing short corridor row %d" % framing[1].defect_row)


def main():
    frames = make_frames()
    scenarios = make_scenarios(frames)
    results = write_cases(frames, scenarios)
    write_plans()
    write_lane_rows()
    report(frames, scenarios, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
