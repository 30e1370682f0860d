import math
import random

from model.tcr_model import phase_detector

UNITS_PER_RADIAN = 65536 / (2 * math.pi)


def angle_error(x, y):
    reference = math.atan2(y, x) * UNITS_PER_RADIAN
    return (phase_detector(x, y) - reference + 32768) % 65536 - 32768


def test_axes():
    assert phase_detector(0, 0) == 0
    assert phase_detector(1000, 0) == 0
    assert phase_detector(0, 1000) == 16384
    assert phase_detector(-1000, 0) == -32768
    assert phase_detector(0, -1000) == -16384
    assert phase_detector(5000, 5000) == 8192
    assert phase_detector(-5000, -5000) == -24576


def test_within_table_resolution():
    # the zero column holds 0, so the worst case is one column (1/32 radian) near each axis
    rng = random.Random(7)
    limit = UNITS_PER_RADIAN / 32
    for _ in range(50000):
        magnitude = 1 << rng.randint(1, 23)
        x = rng.randint(-magnitude + 1, magnitude - 1)
        y = rng.randint(-magnitude + 1, magnitude - 1)
        if x or y:
            assert abs(angle_error(x, y)) <= limit, (x, y)


def test_full_scale_inputs():
    for x, y in [(-(1 << 23), 0), ((1 << 23) - 1, -(1 << 23)), (-(1 << 23), -(1 << 23))]:
        assert abs(angle_error(x, y)) <= UNITS_PER_RADIAN / 32
