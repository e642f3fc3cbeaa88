#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

SIZE = 256
BEATS_PER_ROW = 32
PIXELS_PER_BEAT = 8
LANE_OPTIONS = (48, 56, 64)
LEVEL_WIDTHS = (256, 128, 64)
MASKED_COST = 255
PADDING_COST = 255
ACC_MAX = 65535
LEFT, CENTRE, RIGHT = 0, 1, 2
END_OF_CONTROL = 0xFFFFFFFF

# chain packets and registers
WRITE = 0
BROADCAST = 15
MAX_PAYLOAD = 3
LAST_ADDRESS = 0xFF
CONTROL_ADDRESS = 0x00
ERRORS_ADDRESS = 0x04

# a value above any accumulator plus row cost, so an excluded neighbour never wins
EXCLUDED = 1 << 24


# cost

def pixel_cost(ya, yb, mask, mask_cost=MASKED_COST):
    cost = np.minimum(np.abs(ya.astype(np.int64) - yb.astype(np.int64)), 255)
    cost[np.asarray(mask, dtype=bool)] = mask_cost
    return cost


def ingress_cost(frame, short_image_row=None, mask_cost=MASKED_COST):
    cost = pixel_cost(frame.ya, frame.yb, frame.mask, mask_cost)

    # a row cut one beat short is completed with beats of cost 255, whatever the mask
    if short_image_row is not None:
        last_beat = (BEATS_PER_ROW - 1) * PIXELS_PER_BEAT
        cost[short_image_row, last_beat:] = PADDING_COST
    return cost


# pyramid

def filter_rows(image):
    width = image.shape[1]
    even = 2 * np.arange(width // 2)

    def tap(offset):
        return image[:, np.clip(even + offset, 0, width - 1)]

    return (tap(-2) + 4 * tap(-1) + 6 * tap(0) + 4 * tap(1) + tap(2) + 8) >> 4


def pyramid_level(image):
    horizontal = filter_rows(image)
    return filter_rows(horizontal.T).T


# corridor starts

def clamp_start(value, width, lanes):
    return min(max(value, 0), width - lanes)


def level2_starts(lanes, previous):
    width = LEVEL_WIDTHS[2]
    if previous is None:
        return [clamp_start(width // 2 - lanes // 2, width, lanes)] * width
    return [clamp_start(int(p) - lanes // 2, width, lanes) for p in previous]


def finer_starts(coarse_seam, lanes):
    last = len(coarse_seam) - 1
    width = 2 * len(coarse_seam)
    starts = []
    for row in range(width):
        centre = int(coarse_seam[row >> 1]) + int(coarse_seam[min((row + 1) >> 1, last)])
        starts.append(clamp_start(centre - lanes // 2, width, lanes))
    return starts


# row update

def row_update(previous_acc, previous_start, start, row_cost):
    lanes = len(row_cost)
    centre_index = start - previous_start + np.arange(lanes)

    def neighbour(offset):
        index = centre_index + offset
        inside = (index >= 0) & (index < lanes)
        return np.where(inside, previous_acc[np.clip(index, 0, lanes - 1)], EXCLUDED)

    left = neighbour(-1)
    centre = neighbour(0)
    right = neighbour(1)

    # strict comparisons in this order give ties to the centre, then the left
    best = centre
    pointer = np.full(lanes, CENTRE, dtype=np.int64)
    take_left = left < best
    best = np.where(take_left, left, best)
    pointer[take_left] = LEFT
    take_right = right < best
    best = np.where(take_right, right, best)
    pointer[take_right] = RIGHT

    acc = np.minimum(np.asarray(row_cost, dtype=np.int64) + best, ACC_MAX)
    return acc, pointer


def search_level(level_image, starts, lanes, weight=0, previous=None, short_rows=()):
    rows = len(starts)
    accumulators = np.zeros((rows, lanes), dtype=np.int64)
    pointers = np.zeros((rows, lanes), dtype=np.int64)
    row_costs = np.zeros((rows, lanes), dtype=np.int64)

    for row in range(rows):
        columns = starts[row] + np.arange(lanes)
        row_cost = level_image[row, columns].astype(np.int64)
        if previous is not None:
            row_cost = row_cost + weight * np.abs(columns - int(previous[row]))
        if row in short_rows:
            row_cost[lanes - PIXELS_PER_BEAT:] = MASKED_COST
        row_costs[row] = row_cost

        if row == 0:
            accumulators[0] = row_cost
        else:
            accumulators[row], pointers[row] = row_update(
                accumulators[row - 1], starts[row - 1], starts[row], row_cost)

    seam = trace(accumulators[-1], pointers, starts)
    return seam, accumulators, pointers, row_costs


def trace(final_acc, pointers, starts):
    rows = len(starts)
    lane = int(np.argmin(final_acc))
    seam = [0] * rows
    seam[rows - 1] = starts[rows - 1] + lane
    for row in range(rows - 1, 0, -1):
        seam[row - 1] = seam[row] + int(pointers[row][lane]) - 1
        lane = seam[row - 1] - starts[row - 1]
        assert 0 <= lane < len(final_acc)
    return seam


def seam_words(seam):
    return [(row << 8) | seam[row] for row in range(len(seam) - 1, -1, -1)]


def checksum(seam):
    return sum((row + 1) * int(column) for row, column in enumerate(seam)) & 0xFFFFFFFF


# one frame

class Frame:
    def __init__(self, ya, yb, mask):
        self.ya = np.asarray(ya, dtype=np.int64)
        self.yb = np.asarray(yb, dtype=np.int64)
        self.mask = np.asarray(mask, dtype=np.int64)


class FrameResult:
    pass


def search_frame(cost, lanes, weight=0, previous=None, short_corridor_row=None, corridor_cost=None):
    # the pyramid is built from the ingested frame; level-0 rows come back from
    # the DMA's copy of the image, which a short ingest row does not change
    assert lanes in LANE_OPTIONS
    result = FrameResult()
    result.lanes = lanes
    result.weight = weight
    result.history_valid = previous is not None
    result.images = [cost, pyramid_level(cost), None]
    result.images[2] = pyramid_level(result.images[1])
    if corridor_cost is not None:
        result.images[0] = corridor_cost
    result.starts = [None, None, None]
    result.seams = [None, None, None]
    result.accumulators = [None, None, None]
    result.pointers = [None, None, None]
    result.row_costs = [None, None, None]

    for level in (2, 1, 0):
        if level == 2:
            starts = level2_starts(lanes, previous)
        else:
            starts = finer_starts(result.seams[level + 1], lanes)
        level_weight = weight if level == 2 else 0
        level_previous = previous if level == 2 else None
        short_rows = (short_corridor_row,) if level == 0 and short_corridor_row is not None else ()
        seam, accumulators, pointers, row_costs = search_level(
            result.images[level], starts, lanes, level_weight, level_previous, short_rows)
        result.starts[level] = starts
        result.seams[level] = seam
        result.accumulators[level] = accumulators
        result.pointers[level] = pointers
        result.row_costs[level] = row_costs

    result.words = seam_words(result.seams[0])
    return result


# frame sequence

class FrameControl:
    def __init__(self, image, weight=0, history_clear=False, short_image=False,
                 short_corridor=False, long_corridor=False, defect_row=0):
        self.image = image
        self.weight = weight
        self.history_clear = history_clear
        self.short_image = short_image
        self.short_corridor = short_corridor
        self.long_corridor = long_corridor
        self.defect_row = defect_row

    def pack(self):
        return (self.image
                | self.weight << 8
                | int(self.history_clear) << 12
                | int(self.short_image) << 13
                | int(self.short_corridor) << 14
                | int(self.long_corridor) << 15
                | self.defect_row << 24)

    @classmethod
    def unpack(cls, word):
        assert (word >> 16) & 0xFF == 0
        return cls(word & 0xFF, (word >> 8) & 0xF, bool(word >> 12 & 1), bool(word >> 13 & 1),
                   bool(word >> 14 & 1), bool(word >> 15 & 1), word >> 24 & 0xFF)


class Engine:
    def __init__(self, lanes):
        self.lanes = lanes
        self.engine_reset()
        self.chain_reset()

    def engine_reset(self):
        self.previous = None

    def chain_reset(self):
        self.weight = 0
        self.clear_pending = False
        self.mask_cost = MASKED_COST
        self.ignored_write = False

    def write_control(self, weight, history_clear=False):
        self.weight = weight
        if history_clear:
            self.clear_pending = True

    def write_mask_cost(self, cost):
        assert 0 <= cost <= 0xFF
        self.mask_cost = cost

    def take_packet(self, dest, operation, address, length, words):
        # dest is the destination with which the packet reaches this copy. Reads and forwarded,
        # abandoned or empty packets write nothing.
        if operation == WRITE and dest in (0, BROADCAST) and length > 0 and len(words) == length:
            self.write_registers(address, words)

    def write_registers(self, address, words):
        assert 0 <= address <= LAST_ADDRESS and 1 <= len(words) <= MAX_PAYLOAD
        registers = range(address, address + len(words))
        for register, word in zip(registers, words):
            if register == CONTROL_ADDRESS:
                self.write_control(word & 0xF, bool(word >> 8 & 1))
            elif register == MASK_COST_ADDRESS:
                self.write_mask_cost(word & 0xFF)

        writable = (CONTROL_ADDRESS, MASK_COST_ADDRESS, ERRORS_ADDRESS)
        ignored = [register for register in registers if register not in writable]
        clears = [register for register, word in zip(registers, words) if register == ERRORS_ADDRESS and word & 1]

        # A packet past 0xff has written 0xff, and a word at 0x04 that is not the last is followed by
        # one at 0x05, so neither case needs a rule of its own.
        assert registers[-1] <= LAST_ADDRESS or LAST_ADDRESS in ignored
        assert not clears or registers[-1] == ERRORS_ADDRESS or ERRORS_ADDRESS + 1 in ignored

        # both apply with the last payload word, and a packet that does both leaves the flag set
        if ignored:
            self.ignored_write = True
        elif clears:
            self.ignored_write = False

    def run_frame(self, frame, short_image_row=None, short_corridor_row=None):
        # copy and clear at the frame's first beat; the corridor returns keep the frame's cost copy
        weight = self.weight
        mask_cost = self.mask_cost
        if self.clear_pending:
            self.previous = None
            self.clear_pending = False

        cost = ingress_cost(frame, short_image_row, mask_cost)
        result = search_frame(cost, self.lanes, weight, self.previous, short_corridor_row,
                              corridor_cost=ingress_cost(frame, mask_cost=mask_cost))

        # the level-2 seam becomes the history once its trace is complete
        self.previous = result.seams[2]
        return result


def run_scenario(controls, frames, lanes, operations=None):
    engine = Engine(lanes)
    results = []
    for index, control in enumerate(controls):
        for operation in (operations[index] if operations else ()):
            apply_operation(engine, operation)
        engine.write_control(control.weight, control.history_clear)

        # a long corridor row keeps its first LANES / 8 beats, so the lanes see no change
        short_image_row = SIZE - 1 if control.short_image else None
        short_corridor_row = control.defect_row if control.short_corridor else None
        results.append(engine.run_frame(frames[control.image], short_image_row, short_corridor_row))
    return results


# MASK_COST writes of a scenario, one step a line in the order in which they are made

MASK_COST_ADDRESS = 0x03
MASK_STEP_KINDS = ("write", "first", "search", "level0", "engine_reset", "chain_reset", "resets")


def read_mask_steps(path):
    steps = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            assert kind in MASK_STEP_KINDS, (path, line)
            numbers = [int(field) for field in fields[1:3]]
            if kind == "write":
                numbers += [int(fields[3], 16), int(fields[4])]
                steps.append((kind, *numbers, [int(word, 16) for word in fields[5:]]))
            elif kind == "first":
                numbers.append(int(fields[3], 16))
                steps.append((kind, *numbers, [int(word, 16) for word in fields[4:]]))
            elif kind == "search":
                steps.append((kind, numbers[0], int(fields[2], 16)))
            elif kind == "level0":
                steps.append((kind, *numbers, int(fields[3], 16)))
            else:
                steps.append((kind, numbers[0]))
    return steps


def mask_step_line(step):
    kind, frame = step[:2]
    if kind == "write":
        _, _, dest, address, length, words = step
        return "write %d %d %02x %d %s" % (frame, dest, address, length, " ".join("%08x" % word for word in words))
    if kind == "first":
        _, _, offset, address, words = step
        return "first %d %d %02x %s" % (frame, offset, address, " ".join("%08x" % word for word in words))
    if kind == "search":
        return "search %d %08x" % (frame, step[2])
    if kind == "level0":
        return "level0 %d %d %08x" % (frame, step[2], step[3])
    return "%s %d" % (kind, frame)


def packet_mask_cost(address, words):
    index = MASK_COST_ADDRESS - address
    return words[index] & 0xFF if 0 <= index < len(words) else None


def mask_operations(steps, count):
    # what each frame's copy sees: a write that changes MASK_COST at the edge of the first beat's
    # transfer or before it applies to that frame, one that changes it later from the next frame
    operations = [[] for _ in range(count)]

    def at(frame, *operation):
        if frame < count:
            operations[frame].append(operation)

    for step in steps:
        kind, frame = step[:2]
        if kind == "write":
            _, _, dest, address, length, words = step
            value = packet_mask_cost(address, words)
            if dest in (0, 15) and len(words) == length and value is not None:
                at(frame, "mask", value)
        elif kind == "first":
            _, _, offset, address, words = step
            value = packet_mask_cost(address, words)
            if value is not None:
                at(frame if offset <= 0 else frame + 1, "mask", value)
        elif kind == "search":
            at(frame + 1, "mask", step[2] & 0xFF)
        elif kind == "level0":
            at(frame + 1, "mask", step[3] & 0xFF)
        else:
            if kind in ("engine_reset", "resets"):
                at(frame, "engine_reset")
            if kind in ("chain_reset", "resets"):
                at(frame, "chain_reset")
    return operations


def apply_operation(engine, operation):
    if operation[0] == "mask":
        engine.write_mask_cost(operation[1])
    elif operation[0] == "engine_reset":
        engine.engine_reset()
    else:
        engine.chain_reset()


# case files

def beat_line(ya, yb, mask):
    text = "%02x" % int(sum(int(bit) << k for k, bit in enumerate(mask)))
    for k in range(PIXELS_PER_BEAT - 1, -1, -1):
        text += "%02x%02x" % (yb[k], ya[k])
    return text


def frame_lines(frame):
    lines = []
    for row in range(SIZE):
        for beat in range(BEATS_PER_ROW):
            columns = slice(beat * PIXELS_PER_BEAT, (beat + 1) * PIXELS_PER_BEAT)
            lines.append(beat_line(frame.ya[row, columns], frame.yb[row, columns],
                                   frame.mask[row, columns]))
    return lines


def read_frame(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    assert len(lines) == SIZE * BEATS_PER_ROW, path
    ya = np.zeros((SIZE, SIZE), dtype=np.int64)
    yb = np.zeros((SIZE, SIZE), dtype=np.int64)
    mask = np.zeros((SIZE, SIZE), dtype=np.int64)
    for index, line in enumerate(lines):
        assert len(line) == 34, (path, index)
        word = int(line, 16)
        row, beat = divmod(index, BEATS_PER_ROW)
        for k in range(PIXELS_PER_BEAT):
            column = beat * PIXELS_PER_BEAT + k
            ya[row, column] = word >> (16 * k) & 0xFF
            yb[row, column] = word >> (16 * k + 8) & 0xFF
            mask[row, column] = word >> (128 + k) & 1
    return Frame(ya, yb, mask)


def read_controls(path):
    controls = []
    with open(path) as handle:
        for line in handle:
            word = int(line, 16)
            if word == END_OF_CONTROL:
                return controls
            controls.append(FrameControl.unpack(word))
    raise ValueError("%s has no end word" % path)


def load_scenario(cases, name):
    controls = read_controls(os.path.join(cases, "scenarios", name + ".ctl"))
    frames = {}
    for control in controls:
        if control.image not in frames:
            frames[control.image] = read_frame(
                os.path.join(cases, "frames", "f%02d.hex" % control.image))
    mask_path = os.path.join(cases, "scenarios", name + ".mask")
    operations = None
    if os.path.exists(mask_path):
        operations = mask_operations(read_mask_steps(mask_path), len(controls))
    return controls, frames, operations


# debug dump

def inside_repository(path):
    repository = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir))
    target = os.path.realpath(path)
    return os.path.commonpath([repository, target]) == repository


def dump_arrays(result):
    arrays = {
        "cost": result.images[0],
        "level1": result.images[1],
        "level2": result.images[2],
    }
    for level in (2, 1, 0):
        arrays["s%d" % level] = np.array(result.seams[level])
        arrays["starts%d" % level] = np.array(result.starts[level])
        arrays["rowcost%d" % level] = result.row_costs[level]
        arrays["acc%d" % level] = result.accumulators[level]
        arrays["bp%d" % level] = result.pointers[level]
    arrays["seam_words"] = np.array(result.words)
    return arrays


def pack_pointers(pointers):
    # one word per row as the backpointer memory holds it, lane i in bits 2i+1:2i
    words = []
    for row in pointers:
        value = sum(int(bp) << (2 * lane) for lane, bp in enumerate(row))
        words.append("%0*x" % (len(row) // 2, value))
    return words


def text_lines(name, array):
    if name.startswith("bp"):
        return pack_pointers(array)
    digits = 4 if name.startswith(("acc", "rowcost", "seam_words")) else 2
    if array.ndim == 1:
        return ["%0*x" % (digits, value) for value in array]
    return [" ".join("%0*x" % (digits, value) for value in row) for row in array]


def write_dump(result, folder, form):
    os.makedirs(folder, exist_ok=True)
    for name, array in dump_arrays(result).items():
        if form == "npy":
            np.save(os.path.join(folder, name + ".npy"), array)
        else:
            with open(os.path.join(folder, name + ".txt"), "w") as handle:
                handle.write("\n".join(text_lines(name, array)) + "\n")

    with open(os.path.join(folder, "summary.txt"), "w") as handle:
        handle.write("lanes %d\n" % result.lanes)
        handle.write("weight %d\n" % result.weight)
        handle.write("history_valid %d\n" % int(result.history_valid))
        for level in (2, 1, 0):
            handle.write("s%d_checksum %08x\n" % (level, checksum(result.seams[level])))
            handle.write("final_min%d %d\n" % (level, int(result.accumulators[level][-1].min())))


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Ningaui-SFE reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write the intermediate results of one frame")
    dump.add_argument("--out", required=True, help="output folder, outside the repository")
    dump.add_argument("--lanes", type=int, choices=LANE_OPTIONS, default=64)
    dump.add_argument("--format", choices=("text", "npy"), default="text")
    dump.add_argument("--cases", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      os.pardir, "tests", "cases"))
    source = dump.add_mutually_exclusive_group(required=True)
    source.add_argument("--scenario", help="scenario name, runs its frames up to --index")
    source.add_argument("--frame", help="frame .hex file, searched alone after a reset")
    dump.add_argument("--index", type=int, default=0, help="frame of the scenario, from 0")
    options = parser.parse_args(arguments)

    if inside_repository(options.out):
        parser.error("%s is inside the repository" % options.out)

    if options.scenario:
        controls, frames, operations = load_scenario(options.cases, options.scenario)
        if not 0 <= options.index < len(controls):
            parser.error("scenario %s has %d frames" % (options.scenario, len(controls)))
        result = run_scenario(controls[:options.index + 1], frames, options.lanes, operations)[-1]
    else:
        result = search_frame(ingress_cost(read_frame(options.frame)), options.lanes)

    write_dump(result, options.out, options.format)
    print("wrote %s, s0 checksum %08x" % (options.out, checksum(result.seams[0])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
