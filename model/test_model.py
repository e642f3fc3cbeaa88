import os
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sfe_model as sfe


def test_toy_search_with_ties():
    # row 1: lane 0 takes its right, lane 2 sees equal left and right and takes the left
    image = np.array([
        [2, 0, 3, 0],
        [1, 1, 1, 1],
        [5, 5, 0, 0],
    ])
    seam, accumulators, pointers, _ = sfe.search_level(image, [0, 0, 0], 4)
    assert accumulators.tolist() == [[2, 0, 3, 0], [1, 1, 1, 1], [6, 6, 1, 1]]
    assert pointers[1].tolist() == [2, 1, 0, 1]
    assert pointers[2].tolist() == [1, 1, 1, 1]

    # lanes 2 and 3 tie in the last row, so the trace starts at lane 2
    assert seam == [1, 2, 2]


def test_saturation():
    previous = np.array([65530, 65530, 65530])
    acc, pointers = sfe.row_update(previous, 0, 0, np.array([3, 5, 1200]))
    assert acc.tolist() == [65533, 65535, 65535]
    assert pointers.tolist() == [1, 1, 1]

    # saturated neighbours still tie, and the centre wins
    acc, pointers = sfe.row_update(np.array([65535, 65535, 65535]), 0, 0, np.array([0, 0, 0]))
    assert acc.tolist() == [65535, 65535, 65535]
    assert pointers.tolist() == [1, 1, 1]


def test_excluded_neighbours():
    previous = np.array([50, 40, 30, 900])

    # corridor moved right: lane 3 (column 14) has only its left neighbour, column 13
    acc, pointers = sfe.row_update(previous, 10, 11, np.array([0, 0, 0, 0]))
    assert acc.tolist() == [30, 30, 30, 900]
    assert pointers.tolist() == [2, 1, 0, 0]

    # corridor moved left: lane 0 (column 9) has only its right neighbour, column 10
    previous = np.array([900, 1, 2, 3])
    acc, pointers = sfe.row_update(previous, 10, 9, np.array([0, 0, 0, 0]))
    assert acc.tolist() == [900, 1, 1, 1]
    assert pointers.tolist() == [2, 2, 1, 0]


def test_pyramid_ramp():
    ramp = np.tile(10 * np.arange(8), (8, 1))
    level = sfe.pyramid_level(ramp)
    assert level.tolist() == [[4, 20, 40, 59]] * 4
    assert sfe.pyramid_level(ramp.T).tolist() == np.array([[4, 20, 40, 59]] * 4).T.tolist()

    # one corner value: the horizontal pass runs first, the other order gives all zeros
    corner = np.zeros((4, 4), dtype=np.int64)
    corner[0, 3] = 2
    assert sfe.pyramid_level(corner).tolist() == [[0, 1], [0, 0]]

    flat = np.full((16, 16), 17)
    assert (sfe.pyramid_level(flat) == 17).all()


def test_level0_start_clamp():
    for lanes in sfe.LANE_OPTIONS:
        assert sfe.finer_starts([0] * 128, lanes) == [0] * 256
        assert sfe.finer_starts([127] * 128, lanes) == [256 - lanes] * 256

        starts = sfe.finer_starts(list(range(128)), lanes)
        assert starts[0] == 0
        assert starts[lanes] == lanes // 2
        assert starts[255] == 256 - lanes
        assert all(abs(b - a) <= 1 for a, b in zip(starts, starts[1:]))


def test_level2_starts():
    assert sfe.level2_starts(64, None) == [0] * 64
    assert sfe.level2_starts(56, None) == [4] * 64
    assert sfe.level2_starts(48, None) == [8] * 64
    assert sfe.level2_starts(48, [0, 30, 63]) == [0, 6, 16]


def test_seam_order():
    seam = [5, 6, 7] + [9] * 252 + [255]
    words = sfe.seam_words(seam)
    assert len(words) == 256
    assert words[0] == 0xFFFF
    assert words[1] == 0xFE09
    assert words[-3:] == [0x0207, 0x0106, 0x0005]


def test_history_clear():
    rng = np.random.default_rng(5)
    frame = sfe.Frame(rng.integers(0, 256, (256, 256)), rng.integers(0, 256, (256, 256)),
                      np.zeros((256, 256)))
    engine = sfe.Engine(48)
    engine.write_control(7)
    first = engine.run_frame(frame)
    assert not first.history_valid
    engine.write_control(7)
    second = engine.run_frame(frame)
    assert second.history_valid and second.weight == 7
    engine.write_control(7, history_clear=True)
    third = engine.run_frame(frame)
    assert not third.history_valid
    assert third.words == first.words


def test_control_word():
    control = sfe.FrameControl(11, 15, True, False, True, False, 200)
    assert control.pack() == 0xC8005F0B
    again = sfe.FrameControl.unpack(control.pack())
    assert vars(again) == vars(control)


def test_frame_lines():
    ya = np.zeros((256, 256), dtype=np.int64)
    yb = np.zeros((256, 256), dtype=np.int64)
    mask = np.zeros((256, 256), dtype=np.int64)
    ya[0, 0] = 0x12
    yb[0, 0] = 0x34
    yb[0, 7] = 0xAB
    mask[0, 1] = 1
    line = sfe.frame_lines(sfe.Frame(ya, yb, mask))[0]
    assert line == "02ab00" + "0000" * 6 + "3412"


def test_mask_operations():
    lines = [
        "write 0 0 03 2 00000010 ffffffff",
        "write 0 0 03 2 00000020",
        "write 0 3 03 1 00000030",
        "first 1 0 02 ffffffff 00000040 ffffffff",
        "first 2 1 03 00000050",
        "search 2 00000060",
        "level0 3 100 00000070",
        "engine_reset 5",
        "write 6 15 01 3 00000000 00000000 00000180",
        "chain_reset 7",
    ]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "steps.mask")
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        steps = sfe.read_mask_steps(path)
    assert [sfe.mask_step_line(step) for step in steps] == lines

    # the abandoned and the forwarded packets write nothing; offset 1 and later reach the next frame
    assert sfe.mask_operations(steps, 8) == [
        [("mask", 0x10)], [("mask", 0x40)], [], [("mask", 0x50), ("mask", 0x60)], [("mask", 0x70)],
        [("engine_reset",)], [("mask", 0x80)], [("chain_reset",)]]

    frame = sfe.Frame(np.zeros((256, 256)), np.full((256, 256), 9), np.ones((256, 256)))
    engine = sfe.Engine(64)
    for operation in sfe.mask_operations(steps, 8)[0]:
        sfe.apply_operation(engine, operation)
    assert engine.run_frame(frame).row_costs[0][0, 0] == 0x10
    sfe.apply_operation(engine, ("engine_reset",))
    assert engine.mask_cost == 0x10
    sfe.apply_operation(engine, ("chain_reset",))
    assert engine.mask_cost == 0xFF


def test_ignored_write():
    engine = sfe.Engine(64)
    assert not engine.ignored_write

    # every class of address that ignores writes, a clear with 1 and a write of 0
    for address, length in ((0x01, 1), (0x02, 1), (0x05, 1), (0x80, 1), (0xFF, 1), (0xFE, 3), (0x00, 2)):
        engine.take_packet(0, 0, sfe.ERRORS_ADDRESS, 1, [0xFFFFFFFE])
        assert not engine.ignored_write
        engine.take_packet(0, 0, address, length, [0] * length)
        assert engine.ignored_write, address
        engine.take_packet(0, 0, sfe.ERRORS_ADDRESS, 1, [0xFFFFFFFE])
        assert engine.ignored_write
        engine.take_packet(0, 0, sfe.ERRORS_ADDRESS, 1, [1])
        assert not engine.ignored_write

    # staged words that ignore writes win over a clear in the last word
    engine.take_packet(15, 0, 0x02, 3, [0, 0x40, 1])
    assert engine.ignored_write and engine.mask_cost == 0x40
    engine.take_packet(0, 0, 0x03, 2, [0x41, 1])
    assert not engine.ignored_write and engine.mask_cost == 0x41
    engine.take_packet(0, 0, 0x04, 2, [1, 0])
    assert engine.ignored_write

    # reads, forwarded, reserved, abandoned and empty packets write nothing
    for dest, operation, address, length, words in ((0, 1, 0x04, 1, [1]), (15, 1, 0x04, 1, [1]), (3, 0, 0x04, 1, [1]),
                                                    (0, 2, 0x04, 1, [1]), (0, 3, 0x04, 1, [1]), (0, 0, 0x04, 2, [1]),
                                                    (0, 0, 0x04, 0, [])):
        engine.take_packet(dest, operation, address, length, words)
        assert engine.ignored_write
    engine.take_packet(0, 0, 0x04, 1, [1])
    for dest, operation, address, length, words in ((0, 1, 0x05, 1, [0]), (15, 1, 0x05, 1, [0]), (1, 0, 0x05, 1, [0]),
                                                    (0, 2, 0x05, 1, [0]), (0, 3, 0x05, 1, [0]), (0, 0, 0x05, 2, [0]),
                                                    (0, 0, 0x05, 0, [])):
        engine.take_packet(dest, operation, address, length, words)
        assert not engine.ignored_write

    # the chain reset clears the flag, the engine reset leaves it
    engine.take_packet(0, 0, 0x05, 1, [0])
    engine.engine_reset()
    assert engine.ignored_write
    engine.chain_reset()
    assert not engine.ignored_write


def test_last_word_clear():
    # Over every packet, from either state: the flag is set by any address that ignores writes, and
    # cleared only by bit 0 of a last word at 0x04.
    for address in range(sfe.LAST_ADDRESS + 1):
        for length in range(1, sfe.MAX_PAYLOAD + 1):
            for bits in range(1 << length):
                words = [bits >> index & 1 for index in range(length)]
                registers = range(address, address + length)
                ignored = any(register not in (0x00, 0x03, 0x04) for register in registers)
                last_clears = registers[-1] == sfe.ERRORS_ADDRESS and words[-1] == 1
                for before in (False, True):
                    engine = sfe.Engine(64)
                    engine.ignored_write = before
                    engine.take_packet(0, 0, address, length, words)
                    assert engine.ignored_write == (ignored or (before and not last_clears)), (address, words, before)


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("PASS", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, type(error).__name__, error)
    sys.exit(1 if failures else 0)
