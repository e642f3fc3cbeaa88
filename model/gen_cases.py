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


def write_cases(frames, scenarios, operations=None):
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
            results[name, lanes] = sfe.run_scenario(controls, frames, lanes, (operations or {}).get(name))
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


# masked cost
# The frames and plans of release 1.2 come from a seed of their own, so that every file above is
# written as before.

MASK_SEED = SEED + 2
DECISION_FRAME = 18
BEAT_FRAME = 19
IMAGE_PAD_FRAME = 20
CORRIDOR_PAD_FRAME = 21
THRESHOLDS = (0, 1, 127, 128, 253, 254)
DECISION_ROWS = (0,) + tuple(range(9, SIZE, 16))
UNMAPPED = 0xFFFFFFFF
MASK_A = 0xFF
MASK_B = 0x00
LATE_ROWS = 8


def decision_valley():
    return 4 + np.arange(SIZE) // 4


def decision_frame(rng):
    # A one-column valley of cost 0 between walls of 255, moving right every fourth row. On each
    # decision row the valley pixel is masked and the pixel right of it costs the next threshold,
    # so the seam steps aside there exactly when the masked cost is above that threshold.
    shape = (SIZE, SIZE)
    valley = decision_valley()
    distance = np.arange(SIZE)[None, :] - valley[:, None]
    cost = rng.integers(150, 230, shape)
    cost = np.where(np.abs(distance) <= 6, rng.integers(80, 120, shape), cost)
    cost = np.where(np.abs(distance) == 1, 255, cost)
    cost = np.where(distance == 0, 0, cost)
    mask = np.zeros(shape, dtype=np.int64)
    for index, row in enumerate(DECISION_ROWS):
        mask[row, valley[row]] = 1
        cost[row, valley[row] + 1] = THRESHOLDS[index % len(THRESHOLDS)]
    ya, yb = luma_for_cost(rng, cost)
    return sfe.Frame(ya, yb, mask)


def masked_margin(cost, mask, mask_cost):
    return level2_margin(np.where(mask, mask_cost, cost))


def balance_masked(cost, paths, margin, mask, mask_cost):
    # as balance, with the masked pixels at mask_cost, which no nudge can move
    first, second = paths
    band = np.abs(np.arange(SIZE)[None, :] - first[:, None]) <= 6
    cost = cost.copy()
    row = 0
    for _ in range(20000):
        error = masked_margin(cost, mask, mask_cost) - margin
        if error == 0:
            return cost
        if error > 32:
            cost = np.where(band, np.minimum(cost + 1, 255), cost)
            continue
        step = -1 if error > 0 else 1
        column = second[row]
        if 0 <= cost[row, column] + step <= 255 and not mask[row, column]:
            cost[row, column] += step
        row = (row + 7) % SIZE
    raise RuntimeError("the two valleys do not balance")


def balanced_mask_frame(rng, left, right, mask, margin):
    paths = (np.full(SIZE, left), np.full(SIZE, right))
    cost = balance_masked(two_path_cost(rng, *paths), paths, margin, mask, MASK_B)
    ya, yb = luma_for_cost(rng, cost)
    return sfe.Frame(ya, yb, mask)


def corridor_pad_frame(base, row):
    # the short return's last two beats and the next return's first two are masked
    mask = np.zeros((SIZE, SIZE), dtype=np.int64)
    mask[row, 240:] = 1
    mask[row + 1, 192:208] = 1
    return sfe.Frame(base.ya, base.yb, mask)


def make_mask_frames(frames):
    rng = np.random.default_rng(MASK_SEED)
    frames[DECISION_FRAME] = decision_frame(rng)

    # f19: the level-2 search is decided by one unit on the left valley, whose first beat is
    # masked, so a first beat costed with the previous frame's value moves the seam to the right
    mask = np.zeros((SIZE, SIZE), dtype=np.int64)
    mask[0, :16] = 1
    frames[BEAT_FRAME] = balanced_mask_frame(rng, 4, 150, mask, 1)

    # f20: the same with the right valley ahead by one unit and the end of row 255 masked, where
    # the short image row is completed
    mask = np.zeros((SIZE, SIZE), dtype=np.int64)
    mask[SIZE - 1, 232:] = 1
    frames[IMAGE_PAD_FRAME] = balanced_mask_frame(rng, 60, 250, mask, -1)

    # f21: a valley along the right edge; the masked rows are set with the short corridor row
    frames[CORRIDOR_PAD_FRAME] = valley_frame(rng, wander(rng, 251, 249, 254, 0.0), mask_rate=0)


def mask_write(frame, value, dest=0, address=sfe.MASK_COST_ADDRESS, words=None, length=None):
    words = words if words is not None else [value]
    return ("write", frame, dest, address, len(words) if length is None else length, words)


def collide_mask_plan():
    # MASK_COST goes to A during each frame's search, and to B at an offset from the next first beat
    steps = []
    images = []
    for frame, offset in enumerate(COLLISION_OFFSETS):
        images.append(DECISION_FRAME)
        steps += [("first", frame, offset, sfe.MASK_COST_ADDRESS, [MASK_B]), ("search", frame, MASK_A)]

    # the frame before f19 copied A, so a late copy costs f19's first beat with A
    images.append(BEAT_FRAME)
    steps += [("first", 5, 0, sfe.MASK_COST_ADDRESS, [MASK_B]), ("search", 5, MASK_A)]

    # only the last payload word counts: the word for 0x03 crosses at E0 - 1 but the packet ends at E0
    images += [DECISION_FRAME] * 5
    steps += [("first", 6, 1, 0x03, [MASK_B, UNMAPPED]), ("search", 6, MASK_A)]
    steps += [("first", 7, 0, 0x02, [UNMAPPED, MASK_B, UNMAPPED]), ("search", 7, MASK_A)]
    steps += [("first", 8, 0, 0x03, [MASK_B, UNMAPPED, UNMAPPED])]

    # frame 9 copies B, and A is written once 100 of its corridor rows are in
    steps += [("level0", 9, 100, MASK_A)]
    return images, steps


def mask_packets_plan():
    images = [DECISION_FRAME] * 6
    steps = [
        mask_write(0, 0x00, words=[0x00, UNMAPPED]),
        mask_write(1, 0x80, words=[0x80, 0x12345678, 0x9ABCDEF0]),
        mask_write(2, 0x01, address=0x02, words=[UNMAPPED, 0x01, UNMAPPED]),
        mask_write(3, 0xFE, words=[0xFE], length=2),
        mask_write(4, 0xFE, address=0x01, words=[0x100, 0x100, 0xFFFFFFFE]),
        mask_write(5, 0x12345600, dest=15),
        mask_write(5, 0x80, dest=3),
    ]
    return images, steps


def mask_resets_plan():
    images = [DECISION_FRAME] * 4
    steps = [
        mask_write(0, 0x01), ("engine_reset", 0),
        ("chain_reset", 1),
        mask_write(2, 0x80), ("resets", 2),
        mask_write(3, 0x00), ("engine_reset", 3),
    ]
    return images, steps


def mask_values_plan():
    values = (0, 1, 128, 254, 255, 1, 128)
    images = [DECISION_FRAME] * 5 + [7, 8]
    return images, [mask_write(frame, value) for frame, value in enumerate(values)]


def flipped_steps(steps, index):
    # the step made to land on the other side of its rule, or undone
    kind, frame = steps[index][:2]
    step = steps[index]
    if kind == "first":
        other = [(kind, frame, 1 if step[2] <= 0 else 0, step[3], step[4])]
    elif kind == "write":
        _, _, dest, address, length, words = step
        taken = dest in (0, 15) and len(words) == length
        other = [] if taken else [mask_write(frame, None, address=address, words=words)]
    elif kind == "level0":
        other = [mask_write(frame, step[3])]
    elif kind == "engine_reset":
        other = [step, mask_write(frame, MASK_A)]
    elif kind == "resets":
        other = [("engine_reset", frame)]
    elif kind == "chain_reset":
        other = []
    else:
        return None
    return steps[:index] + other + steps[index + 1:]


def mask_words(controls, frames, lanes, steps):
    operations = sfe.mask_operations(steps, len(controls))
    return [result.words for result in sfe.run_scenario(controls, frames, lanes, operations)]


def frame_copies(steps, count):
    engine = sfe.Engine(64)
    copies = []
    for operations in sfe.mask_operations(steps, count):
        for operation in operations:
            sfe.apply_operation(engine, operation)
        copies.append(engine.mask_cost)
    return copies


def partial_words(frame, lanes, first_cost, later_cost, from_row=0, beat_cost=None):
    # one frame with the corridor rows from from_row on costed with later_cost, or with the masked
    # pixels of its first beat at beat_cost; the faults that these cases must show
    corridor = sfe.ingress_cost(frame, mask_cost=first_cost)
    corridor[from_row:] = sfe.ingress_cost(frame, mask_cost=later_cost)[from_row:]
    image = sfe.ingress_cost(frame, mask_cost=first_cost)
    if beat_cost is not None:
        beat = np.asarray(frame.mask[0, :sfe.PIXELS_PER_BEAT], dtype=bool)
        image[0, :sfe.PIXELS_PER_BEAT][beat] = beat_cost
    return sfe.search_frame(image, lanes, corridor_cost=corridor).words


def cleared_later(steps, index):
    frame = steps[index][1]
    return any(step[0] in ("chain_reset", "resets") and step[1] == frame for step in steps[index + 1:])


def check_mask_plan(name, controls, frames, steps):
    expected = mask_words(controls, frames, 64, steps)
    for index, step in enumerate(steps):
        if cleared_later(steps, index):
            continue
        other = flipped_steps(steps, index)
        if other is not None and mask_words(controls, frames, 64, other) == expected:
            raise RuntimeError("%s: the seams do not show step %s" % (name, sfe.mask_step_line(step)))

    copies = frame_copies(steps, len(controls))
    for step in steps:
        if step[0] == "level0":
            _, frame, returns, value = step
            image = frames[controls[frame].image]
            late = partial_words(image, 64, copies[frame], value & 0xFF, returns + LATE_ROWS)
            if late == expected[frame]:
                raise RuntimeError("%s: corridor rows costed with the new value give the same seam" % name)
    for frame, item in enumerate(controls):
        if item.image == BEAT_FRAME:
            late = partial_words(frames[BEAT_FRAME], 64, copies[frame], copies[frame], beat_cost=copies[frame - 1])
            if late == expected[frame]:
                raise RuntimeError("%s: a first beat costed with the previous copy gives the same seam" % name)
    return expected


def distinct_values(name, controls, frames, steps, count):
    seams = mask_words(controls, frames, 64, steps)[:count]
    if len({tuple(words) for words in seams}) != count:
        raise RuntimeError("%s: two masked costs give the same seam" % name)


def pad_visible(controls, frames, index, steps):
    clean = without_defects(controls, index)
    return {lanes: mask_words(controls[:index + 1], frames, lanes, steps)[index]
            != mask_words(clean[:index + 1], frames, lanes, steps)[index]
            for lanes in sfe.LANE_OPTIONS}


def make_mask_scenarios(frames):
    plans = {
        "collide_mask": collide_mask_plan(),
        "mask_packets": mask_packets_plan(),
        "mask_resets": mask_resets_plan(),
        "mask_values": mask_values_plan(),
    }
    scenarios = {}
    steps = {}
    for name, (images, plan) in plans.items():
        scenarios[name] = [control(image, 0) for image in images]
        steps[name] = plan
        check_mask_plan(name, scenarios[name], frames, plan)
    distinct_values("mask_values", scenarios["mask_values"], frames, steps["mask_values"], 5)

    # padding beats next to masked pixels: the missing pixels are masked too, so a block that
    # costed the padding as masked would give the seams of the complete rows
    base = frames[CORRIDOR_PAD_FRAME]
    framing = [control(IMAGE_PAD_FRAME, 0, short_image=True),
               control(CORRIDOR_PAD_FRAME, 0, short_corridor=True)]
    plan = [mask_write(0, MASK_B)]
    for row in range(100, SIZE - 1):
        framing[1].defect_row = row
        frames[CORRIDOR_PAD_FRAME] = corridor_pad_frame(base, row)
        if pad_visible(framing, frames, 1, plan)[64]:
            break
    else:
        raise RuntimeError("no short corridor row shows its padding")
    if not pad_visible(framing, frames, 0, plan)[64]:
        raise RuntimeError("the short image row does not show its padding")
    scenarios["mask_framing"] = framing
    steps["mask_framing"] = plan
    return scenarios, steps


def write_mask_plans(steps):
    folder = os.path.join(CASES, "scenarios")
    for name, plan in steps.items():
        write_lines(os.path.join(folder, name + ".mask"), [sfe.mask_step_line(step) for step in plan])


def mask_report(frames, scenarios, steps):
    framing = scenarios["mask_framing"]
    for index in range(2):
        print("mask_framing frame %d padding changes the seam: %s"
              % (index, pad_visible(framing, frames, index, steps["mask_framing"])))
    print("mask_framing short corridor row %d" % framing[1].defect_row)
    for name, plan in steps.items():
        print("%s: masked cost of each frame %s" % (name, frame_copies(plan, len(scenarios[name]))))


# padding at a masked cost other than 255
# The missing beat of f22's short row is masked, so the frame ingested whole gives the seams of a
# block that pads with the masked cost, or with 223, which is 255 with bit 5 inverted.

PAD_SEED = SEED + 3
PAD_FRAME = 22
PAD_MASK_COST = 0xDF


def make_pad_frame(frames):
    rng = np.random.default_rng(PAD_SEED)
    mask = np.zeros((SIZE, SIZE), dtype=np.int64)
    mask[SIZE - 1, SIZE - sfe.PIXELS_PER_BEAT:] = 1
    paths = (np.full(SIZE, 60), np.full(SIZE, 250))
    cost = balance_masked(two_path_cost(rng, *paths), paths, -1, mask, PAD_MASK_COST)
    ya, yb = luma_for_cost(rng, cost)
    frames[PAD_FRAME] = sfe.Frame(ya, yb, mask)


def make_pad_scenario(frames):
    scenario = [control(PAD_FRAME, 0, short_image=True)]
    plan = [mask_write(0, PAD_MASK_COST)]
    if not pad_visible(scenario, frames, 0, plan)[64]:
        raise RuntimeError("pad_cost: padding at the masked cost gives the same seam")
    return {"pad_cost": scenario}, {"pad_cost": plan}


# ERRORS
# A step is a packet (dest, operation, address, length, words) or a reset of one copy, and each
# file line gives the flags of every copy after the step. Words past the length belong to no packet.

ERRORS_COPIES = {"packets": 1, "resets": 1, "column": 4}


def packet(address, words, dest=0, operation=sfe.WRITE, length=None):
    return ("packet", dest, operation, address, len(words) if length is None else length, list(words))


def read(address, length, dest=0):
    return packet(address, [0] * length, dest, 1)


def clear(dest=0):
    return packet(sfe.ERRORS_ADDRESS, [1], dest)


def errors_packets_plan():
    return [
        # each class of address that ignores writes, each from a cleared flag
        packet(0x01, [0xFFFFFFFF]), clear(),
        packet(0x02, [0]),
        packet(0x04, [0xFFFFFFFE]),
        packet(0x04, [0xFFFFFFFF]),
        packet(0x05, [0]), clear(),
        packet(0xFF, [0]), clear(),
        packet(0xFE, [0, 0, 0]), clear(),
        packet(0x80, [1]),

        # reads, with 0x04 as the first and as a middle word, set and clear
        read(0x04, 1), read(0x03, 3), clear(),
        read(0x03, 3), read(0x04, 3), read(0xFE, 3), read(0x01, 2),

        # staged words ahead of the last one
        packet(0x02, [0, 0x7E]),
        packet(0x03, [0xFF, 1]),
        packet(0x01, [0, 0, 0x5A]),
        packet(0x02, [0, 0x41, 1]), clear(),
        packet(0x02, [0, 0x40, 1]), clear(),
        packet(0x00, [0, 0xFF, 0]), clear(),

        # set and clear in one packet
        packet(0x04, [1, 0]),
        packet(0x04, [1, 0]), clear(),
        packet(0x03, [0x33, 1, 0]),
        packet(0x03, [0xFF, 1, 0]),

        # abandoned and empty packets, and words that belong to no packet
        packet(0x04, [], length=1),
        packet(0x04, [1], length=2),
        packet(0x03, [0x55], length=2),
        packet(0x04, [], length=0),
        packet(0x04, [1], length=0), clear(),
        packet(0x05, [0], length=2),
        packet(0x01, [0, 0], length=3),
        packet(0x05, [], length=0),
        packet(0x05, [0], length=0),

        # other operations and destinations
        # The read response names 0x05, since one for 0x04 would pass for the response to a check.
        packet(0x05, [0], dest=15, operation=1),
        packet(0x05, [0], operation=2),
        packet(0x05, [0], operation=3),
        packet(0x05, [0], dest=1),
        packet(0xFF, [0], dest=14),
        packet(0x02, [0], dest=15),
        packet(0x04, [1], operation=3),
        packet(0x04, [1], dest=3),
        packet(0x04, [1], dest=15),
    ]


def errors_resets_plan():
    return [
        packet(0x05, [0]), ("engine_reset", 0), ("chain_reset", 0),
        packet(0x01, [0]), ("resets", 0),
        packet(0xFF, [0]), ("engine_reset", 0), clear(),
    ]


def errors_column_plan():
    return [
        packet(0x05, [0], dest=15),
        clear(dest=2),
        clear(dest=15),
        packet(0x02, [0], dest=1),
        packet(0xFF, [0], dest=3),
        packet(0x05, [0], dest=14),
        packet(0x05, [0], dest=15, operation=1),
        ("chain_reset", 1),
        ("engine_reset", 3),
        packet(0x01, [0], dest=0),
        packet(0x03, [0x10, 1], dest=15),
        packet(0x04, [1, 0], dest=15),
        packet(0x04, [1], dest=2, length=2),
        ("resets", 0),
    ]


def reaching(dest, operation, copy):
    # the destination with which a packet reaches a copy of the column, None once it is taken
    if operation >= 2 or dest == sfe.BROADCAST:
        return dest
    return dest - copy if dest >= copy else None


def apply_errors_step(engines, step):
    kind = step[0]
    if kind == "packet":
        _, dest, operation, address, length, words = step
        for copy, engine in enumerate(engines):
            seen = reaching(dest, operation, copy)
            if seen is not None:
                engine.take_packet(seen, operation, address, length, words[:length])
    else:
        engine = engines[step[1]]
        if kind in ("engine_reset", "resets"):
            engine.engine_reset()
        if kind in ("chain_reset", "resets"):
            engine.chain_reset()


def errors_flags(steps, copies):
    engines = [sfe.Engine(64) for _ in range(copies)]
    flags = []
    for step in steps:
        apply_errors_step(engines, step)
        flags.append(sum(int(engine.ignored_write) << copy for copy, engine in enumerate(engines)))
    return flags


def errors_alternatives(step):
    # the step undone, or read as a write in ways that a wrong decode could take it
    kind = step[0]
    if kind == "engine_reset":
        return [("chain_reset", step[1])]
    if kind == "chain_reset":
        return [None]
    if kind == "resets":
        return [("engine_reset", step[1])]
    _, dest, operation, address, length, words = step
    sent = words[:length]
    whole = (sent + [0] * sfe.MAX_PAYLOAD)[:max(length, 1)]
    flipped = [word ^ 1 if address + index == sfe.ERRORS_ADDRESS else word for index, word in enumerate(whole)]
    others = [None, packet(address, whole, sfe.BROADCAST), packet(address, flipped, sfe.BROADCAST)]
    if sent:
        others.append(packet(address, sent, sfe.BROADCAST))
    writable = (sfe.CONTROL_ADDRESS, sfe.MASK_COST_ADDRESS, sfe.ERRORS_ADDRESS)
    kept = []
    for index, word in enumerate(whole):
        if address + index not in writable:
            break
        kept.append(word)
    if 0 < len(kept) < len(whole):
        others.append(packet(address, kept, sfe.BROADCAST))
    last = address + len(whole) - 1
    if last <= sfe.LAST_ADDRESS:
        others.append(packet(last, whole[-1:], sfe.BROADCAST))
    return others


def reads_errors(step):
    if step[0] != "packet":
        return False
    _, dest, operation, address, length, _ = step
    return dest == 0 and operation == 1 and address <= sfe.ERRORS_ADDRESS < address + length


def check_errors_plan(name, steps, copies):
    # a read of 0x04 is checked by the value that it returns, every other step by the flags after it
    expected = errors_flags(steps, copies)
    for index, step in enumerate(steps):
        shown = reads_errors(step)
        for other in errors_alternatives(step):
            changed = steps[:index] + ([other] if other else [])
            flags = errors_flags(changed, copies)
            if (flags[-1] if flags else 0) != expected[index]:
                shown = True
        if not shown:
            raise RuntimeError("%s: step %d (%s) does not show in ERRORS" % (name, index + 1, errors_line(step, 0)))
    return expected


def errors_line(step, flags):
    if step[0] != "packet":
        return "%s %d %x" % (step[0], step[1], flags)
    _, dest, operation, address, length, words = step
    return " ".join(["packet %d %d %02x %d %x" % (dest, operation, address, length, flags)]
                    + ["%08x" % word for word in words])


def write_errors_cases():
    folder = os.path.join(CASES, "chain")
    os.makedirs(folder, exist_ok=True)
    plans = {"packets": errors_packets_plan(), "resets": errors_resets_plan(), "column": errors_column_plan()}
    for name, steps in plans.items():
        flags = check_errors_plan(name, steps, ERRORS_COPIES[name])
        write_lines(os.path.join(folder, name + ".errors"), [errors_line(*pair) for pair in zip(steps, flags)])
        print("%s.errors: %d steps, ERRORS of each copy after them %s"
              % (name, len(steps), " ".join("%x" % flag for flag in flags)))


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
    make_mask_frames(frames)
    mask_scenarios, mask_steps = make_mask_scenarios(frames)
    make_pad_frame(frames)
    pad_scenarios, pad_steps = make_pad_scenario(frames)
    mask_scenarios.update(pad_scenarios)
    mask_steps.update(pad_steps)
    operations = {name: sfe.mask_operations(plan, len(mask_scenarios[name])) for name, plan in mask_steps.items()}
    results = write_cases(frames, {**scenarios, **mask_scenarios}, operations)
    write_plans()
    write_mask_plans(mask_steps)
    write_lane_rows()
    write_errors_cases()
    report(frames, scenarios, results)
    mask_report(frames, mask_scenarios, mask_steps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
