import os
import sys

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
