import pytest

from numfor import arith
from numfor.arith import APSK16, PSK8, QPSK


def test_saturation_and_shift():
    assert arith.sat(3000, 12) == 2047
    assert arith.sat(-3000, 12) == -2048
    assert arith.sat(-2048, 12) == -2048
    assert -1 >> 3 == -1
    assert arith.shift_term(-1, 15) == 0
    assert arith.shift_term(-1, 14) == -1


def test_nco_table():
    assert arith.phasor(0) == (255, 0)
    assert arith.phasor(0x00FF) == (255, 0)
    assert arith.phasor(0x0100) == (255, 6)
    assert arith.phasor(0x20FF) == (180, 180)
    assert arith.phasor(0x4000) == (0, 255)
    assert arith.phasor(0x8000) == (-255, 0)
    assert arith.phasor(0xC000) == (0, -255)
    assert arith.phasor(0xE000) == (180, -180)
    assert arith.round_away(8.5) == 9
    assert arith.round_away(-8.5) == -9


def test_ffe_window():
    samples = [(i, -i) for i in range(6)]
    window = arith.ffe_window(samples, 0, 8)
    assert window == [(5, -5), (4, -4), (3, -3), (2, -2), (1, -1), (0, 0), (0, 0), (0, 0)]
    assert arith.ffe_window(samples, 1, 8)[:4] == [(0, 0), (0, 0), (5, -5), (4, -4)]
    assert arith.ffe_window(samples, 0, 6)[0] == (3, -3)
    assert arith.ffe_window(samples, 0, 7)[0] == (3, -3)
    assert arith.ffe_window(samples, 0, 12)[:3] == [(0, 0), (0, 0), (5, -5)]


def test_ffe_output():
    taps = [(0, 0)] * 8
    taps[5] = (1024, 0)
    window = [(0, 0)] * 8
    window[5] = (10, -3)
    assert arith.ffe_output(taps, window) == (40, -12)
    assert arith.ffe_output([(512, 256)], [(3, 5)]) == (1, 13)
    assert arith.ffe_output([(2047, 0)] * 8, [(127, -128)] * 8) == (2047, -2048)


def test_derotator():
    assert arith.derotate((100, 50), 180, 180) == (105, -35)
    assert arith.derotate((100, 50), 255, 0) == (100, 50)
    assert arith.derotate((2047, 2047), 180, -180) == (0, 2047)


def test_feedback_and_subtraction():
    dfe = [(102, -51), (0, 0), (0, 0), (0, 0)]
    history = [(181, 181), (181, -181), (0, 0), (0, 0)]
    assert arith.feedback_sum(dfe, history) == (27, 9)
    assert arith.subtract_feedback((100, -2040), (27, 9)) == (73, -2048)


def test_phase_detector_and_loop():
    assert arith.phase_error((200, 40), (181, 181)) == -29
    assert arith.phase_error((2047, -2048), (181, 181)) == -724
    assert arith.loop_update(1000, 0, -29, 0, 3) == (478, -14848)
    assert arith.loop_update(65500, 25600, 0, 15, 15) == (64, 25600)
    assert arith.loop_update(0, 25600, -1, 15, 15) == (100, 25600)
    assert arith.loop_update(0, 8388600, 100, 15, 0)[1] == 8388607


def test_replay_phase():
    assert arith.replay_phase(1000, 25600, 64) == 60136
    assert arith.replay_phase(1000, -25601, 64) == 7464
    assert arith.replay_phase(1000, 25600, 0) == 1000


def test_lms_steps():
    # -10 >> 4 and -70 >> 4 round toward zero
    steps = arith.ffe_step((10, -20), 255, 0, [(30, 40)], 4)
    assert steps == [(0, -4)]
    assert arith.apply_ffe_step([(1024, 0)], steps) == [(1024, 4)]
    assert arith.ffe_step((10, 0), 0, 255, [(30, 40)], 0) == [(70, -10)]
    assert arith.ffe_step((10, -20), 255, 0, [(30, 40)], 15) is None
    steps = arith.dfe_step((-5, 7), [(181, -181)], 5)
    assert steps == [(-11, 0)]
    assert arith.apply_dfe_step([(2040, 0)], [(12, -3)]) == [(2047, -3)]


FFE_SAMPLES = [(x_i, x_q) for x_i in range(-128, 128) for x_q in range(-128, 128)]
DECISIONS = sorted({point for table in arith.CONSTELLATION.values() for point, _ in table})


def negated(steps):
    return None if steps is None else [(-s_i, -s_q) for s_i, s_q in steps]


@pytest.mark.parametrize("mu", range(16))
def test_lms_steps_are_odd(mu):
    for error in [(1, 1), (1, -1)]:
        opposite = (-error[0], -error[1])
        forward = arith.ffe_step(error, 255, 0, FFE_SAMPLES, mu)
        assert arith.ffe_step(opposite, 255, 0, FFE_SAMPLES, mu) == negated(forward)
        forward = arith.dfe_step(error, DECISIONS, mu)
        assert arith.dfe_step(opposite, DECISIONS, mu) == negated(forward)


@pytest.mark.parametrize("q, point, label", [
    ((0, 0), (181, 181), 0),
    ((-1, 5), (-181, 181), 1),
    ((7, -9), (181, -181), 2),
    ((-300, -2), (-181, -181), 3),
])
def test_slicer_qpsk(q, point, label):
    assert arith.slice_symbol(QPSK, q) == (point, label)


@pytest.mark.parametrize("q, point, label", [
    ((100, 41), (256, 0), 0),
    ((100, 42), (181, 181), 1),
    ((41, -100), (0, -256), 5),
    ((-42, -100), (-181, -181), 7),
    ((-100, -41), (-256, 0), 6),
    ((-41, 100), (0, 256), 3),
    ((-50, 60), (-181, 181), 2),
    ((60, -50), (181, -181), 4),
])
def test_slicer_8psk(q, point, label):
    assert arith.slice_symbol(PSK8, q) == (point, label)


@pytest.mark.parametrize("q, point, label", [
    ((120, 100), (68, 68), 8),
    ((130, 111), (68, 68), 8),
    ((-130, 112), (-181, 181), 5),
    ((250, -60), (247, -66), 2),
    ((-60, -250), (-66, -247), 15),
    ((256, 148), (181, 181), 4),
    ((256, -147), (247, -66), 2),
    ((-147, 256), (-66, 247), 13),
    ((0, 0), (68, 68), 8),
])
def test_slicer_16apsk(q, point, label):
    assert arith.slice_symbol(APSK16, q) == (point, label)


def test_gray_labels():
    labels = [label for _, label in arith.CONSTELLATION[PSK8]]
    assert labels == [0, 1, 3, 2, 6, 7, 5, 4]
    inner = [label for point, label in arith.CONSTELLATION[APSK16] if abs(point[0]) == 68]
    assert sorted(inner) == [8, 9, 10, 11]


def test_demapper_sign_convention():
    assert arith.demap(QPSK, (184, -184), 8) == [8, -9]
    assert arith.demap(QPSK, (184, -184), 7) == [15, -15]
    assert arith.demap(QPSK, (-184, 184), 8) == [-9, 8]


def test_demapper_points():
    points = dict((label, point) for point, label in arith.DEMAP_POINTS[APSK16])
    assert points[8] == (9, 9)
    assert points[11] == (-9, -9)
    assert points[0] == (31, 8)
    assert points[12] == (8, 31)
    assert dict((label, point) for point, label in arith.DEMAP_POINTS[PSK8])[3] == (0, 32)


def test_demapper_16apsk():
    # r = (9, 9): own inner point 0, next inner 324, diagonal 392, outer 485
    assert arith.demap(APSK16, (72, 72), 6) == [5, 5, 6, -7]
    assert arith.demap(APSK16, (72, 72), 2) == [15, 15, 15, -15]


def test_packing():
    assert arith.pack_symbol([15, -9]) == 0x2EF
    assert arith.pack_symbol([0, 0, 0, 0]) == arith.ABSENT_SYMBOL
    assert arith.pack_beats([[1, 2], [3, 4], [-1, 0]]) == [
        (1 | 2 << 5) | (3 | 4 << 5) << 20,
        0x1F | arith.ABSENT_SYMBOL << 20,
    ]
    assert arith.pack_beats([]) == []
