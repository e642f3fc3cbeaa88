#!/usr/bin/env python3
# Writes every file under tests/survivors/cases/ from fixed seeds, in the format of tests/cases/.
# Those files are generated: change this script and run it again instead of editing them.
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "model"))

import gen_cases
import sfe_model as sfe

SEED = 20261
CASES = os.path.join(HERE, "cases")
SIZE = sfe.SIZE
WALL = 255
LANES = 64


# frames: straight valleys of one level-2 column, whose level-0 band of 13 columns makes that
# column's level-2 cost exactly the band's cost

def band(column):
    return slice(max(4 * column - 6, 0), min(4 * column + 7, SIZE))


def valley_cost(valleys, rows=None):
    cost = np.full((SIZE, SIZE), WALL, dtype=np.int64)
    for column, value in valleys:
        cost[rows if rows is not None else slice(None), band(column)] = value
    return cost


def frame_from_cost(rng, cost):
    low = rng.integers(0, 256 - cost)
    high = low + cost
    swap = rng.random(cost.shape) < 0.5
    return sfe.Frame(np.where(swap, high, low), np.where(swap, low, high), np.zeros((SIZE, SIZE)))


# the search of one frame at 64 lanes with the penalty and final minimum of a mutant

def rtl_distance(lane, previous, mutant):
    offset = (-previous) & 0xFF
    if mutant == "lane1_offset_bit2" and lane == 1:
        offset |= 4
    distance = (offset - 256 if offset & 0x80 else offset) + lane
    if distance < 0:
        if mutant == "lane45_distance_bit1" and lane == 45:
            distance |= 2
        magnitude = -distance & 0x7F
    else:
        magnitude = distance & 0x7F
    if mutant == "lane48_distance_bit2" and lane == 48:
        magnitude |= 4
    return magnitude


def rtl_penalty(lane, previous, weight, mutant):
    penalty = weight * rtl_distance(lane, previous, mutant)
    if mutant == "lane60_penalty_bit9" and lane == 60:
        penalty &= ~0x200
    return penalty


FIRST_VALUE_BITS = {"first_value3_bit7": (3, 0x80), "first_value11_bit4": (11, 0x10)}


def final_lane(final_acc, mutant):
    values = [int(value) for value in final_acc]
    groups = []
    for group in range(len(values) // 4):
        lanes = range(4 * group, 4 * group + 4)
        lane = min(lanes, key=lambda index: (values[index], index))
        groups.append([values[lane], lane])
    if mutant in FIRST_VALUE_BITS:
        group, bit = FIRST_VALUE_BITS[mutant]
        groups[group][0] |= bit
    return min(groups, key=lambda entry: (entry[0], entry[1]))[1]


def search(level_image, starts, weight, previous, mutant):
    rows = len(starts)
    accumulators = np.zeros((rows, LANES), dtype=np.int64)
    pointers = np.zeros((rows, LANES), dtype=np.int64)
    for row in range(rows):
        columns = starts[row] + np.arange(LANES)
        row_cost = level_image[row, columns].astype(np.int64)
        if previous is not None and weight:
            row_cost = row_cost + np.array([rtl_penalty(lane, int(previous[row]), weight, mutant)
                                            for lane in range(LANES)])
        if row == 0:
            accumulators[0] = row_cost
        else:
            accumulators[row], pointers[row] = sfe.row_update(accumulators[row - 1], starts[row - 1],
                                                               starts[row], row_cost)
    lane = final_lane(accumulators[-1], mutant)
    seam = [0] * rows
    seam[-1] = starts[-1] + lane
    for row in range(rows - 1, 0, -1):
        seam[row - 1] = seam[row] + int(pointers[row][lane]) - 1
        lane = seam[row - 1] - starts[row - 1]
    return seam


def mutant_seams(cost, weight, previous, mutant):
    images = [cost, sfe.pyramid_level(cost)]
    images.append(sfe.pyramid_level(images[1]))
    seams = [None, None, None]
    for level in (2, 1, 0):
        starts = sfe.level2_starts(LANES, previous) if level == 2 else sfe.finer_starts(seams[level + 1], LANES)
        seams[level] = search(images[level], starts, weight if level == 2 else 0,
                              previous if level == 2 else None, mutant)
    return seams


# each case frame must give the model's seam without the mutant, and another seam with it

def check_case(name, controls, frames, index, mutant):
    results = sfe.run_scenario(controls[:index + 1], frames, LANES)
    previous = results[index - 1].seams[2] if index > 0 else None
    control = controls[index]
    cost = sfe.ingress_cost(frames[control.image])
    plain = mutant_seams(cost, control.weight, previous, None)
    changed = mutant_seams(cost, control.weight, previous, mutant)
    if plain[0] != results[index].seams[0]:
        raise RuntimeError("%s frame %d: the search here differs from the model's" % (name, index))
    rows = sum(a != b for a, b in zip(plain[0], changed[0]))
    if rows == 0:
        raise RuntimeError("%s frame %d: %s leaves the seam as it is" % (name, index, mutant))
    print("%s frame %d: %s moves %d of 256 seam words (level-2 end column %d, %d with it)"
          % (name, index, mutant, rows, plain[2][-1], changed[2][-1]))


def make_frames():
    rng = np.random.default_rng(SEED)
    frames = {}

    # history frames, each leaving a straight level-2 seam on one column
    for index, column in enumerate((10, 48, 5)):
        frames[index] = frame_from_cost(rng, valley_cost([(column, 0)]))

    # after those: at weight 15, lane 60 without bit 9 of its penalty (750 or 238) against a wall of
    # 255 at the previous seam; at weight 1, lanes 45, 1 and 48 against a valley that lies outside
    # their level-1 corridor and is cheaper or dearer than theirs by about as much as the mutant moves
    # the penalty
    frames[4] = frame_from_cost(rng, valley_cost([(60, 0)]))
    frames[5] = frame_from_cost(rng, valley_cost([(45, 60), (13, 27)]))
    frames[6] = frame_from_cost(rng, valley_cost([(1, 60), (33, 34)]))
    frames[7] = frame_from_cost(rng, valley_cost([(48, 60), (16, 30)]))

    # final minimum: a valley of total 0 in lanes 12 to 15 and one of total 64 in another group,
    # then a valley of total 0 in lanes 44 to 47 and one whose total is below 16
    frames[8] = frame_from_cost(rng, valley_cost([(13, 0), (40, 1)]))
    cost = valley_cost([(45, 0), (20, 0)])
    cost[:24, band(20)] = 1
    frames[9] = frame_from_cost(rng, cost)

    # a wall of 255 whose level-1 and level-2 words stay in the banks where the next frame, of
    # random costs, loses or misplaces one
    frames[10] = frame_from_cost(rng, np.full((SIZE, SIZE), WALL))
    frames[11] = frame_from_cost(rng, rng.integers(60, 200, (SIZE, SIZE)))
    frames[12] = frame_from_cost(rng, rng.integers(60, 200, (SIZE, SIZE)))
    frames[13] = frame_from_cost(rng, rng.integers(60, 200, (SIZE, SIZE)))

    # two straight valleys, on columns 60 and 250, whose level-2 totals differ by one in favour of
    # the right one, then of the left one. The last level-1 and level-2 rows of the right valley are
    # made from line-buffer reads of the frame's flush
    paths = (np.full(SIZE, 60), np.full(SIZE, 250))
    cost = gen_cases.two_path_cost(rng, *paths)
    frames[14] = frame_from_cost(rng, gen_cases.balance(cost, paths, -1))
    frames[15] = frame_from_cost(rng, gen_cases.balance(cost, paths, 1))
    return frames


def control(image, weight):
    return sfe.FrameControl(image, weight)


def make_scenarios():
    return {
        "penalties": [control(0, 0), control(4, 15), control(1, 0), control(5, 1),
                      control(2, 0), control(6, 1), control(1, 0), control(7, 1)],
        "minimum": [control(8, 0), control(9, 0)],
        "frames": [control(image, 0) for image in (8, 9, 0, 4, 1, 5, 2, 6, 7)],
        "queue": [control(image, 0) for image in (10, 11, 10, 12, 10, 13)],
        "flush": [control(image, 0) for image in (14, 15)],
    }


CHECKS = [
    ("penalties", 1, "lane60_penalty_bit9"),
    ("penalties", 3, "lane45_distance_bit1"),
    ("penalties", 5, "lane1_offset_bit2"),
    ("penalties", 7, "lane48_distance_bit2"),
    ("minimum", 0, "first_value3_bit7"),
    ("minimum", 1, "first_value11_bit4"),
]


# files

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cases(frames, scenarios):
    frame_folder = os.path.join(CASES, "frames")
    scenario_folder = os.path.join(CASES, "scenarios")
    os.makedirs(frame_folder, exist_ok=True)
    os.makedirs(scenario_folder, exist_ok=True)
    for index, frame in frames.items():
        write_lines(os.path.join(frame_folder, "f%02d.hex" % index), sfe.frame_lines(frame))

    for name, controls in scenarios.items():
        ctl = ["%08x" % item.pack() for item in controls] + ["%08x" % sfe.END_OF_CONTROL]
        write_lines(os.path.join(scenario_folder, name + ".ctl"), ctl)
        results = {}
        for lanes in sfe.LANE_OPTIONS:
            results[lanes] = sfe.run_scenario(controls, frames, lanes)
            expected = ["%04x" % word for result in results[lanes] for word in result.words]
            write_lines(os.path.join(scenario_folder, "%s_L%d.exp" % (name, lanes)), expected)
        sums = []
        for index, item in enumerate(controls):
            fields = ["%d" % index, "f%02d" % item.image]
            for lanes in sfe.LANE_OPTIONS:
                fields.append("L%d" % lanes)
                fields += ["%08x" % sfe.checksum(results[lanes][index].seams[level]) for level in (2, 1, 0)]
            sums.append(" ".join(fields))
        write_lines(os.path.join(scenario_folder, name + ".sum"), sums)


def main():
    frames = make_frames()
    scenarios = make_scenarios()
    for name, index, mutant in CHECKS:
        check_case(name, scenarios[name], frames, index, mutant)
    write_cases(frames, scenarios)
    return 0


if __name__ == "__main__":
    sys.exit(main())
