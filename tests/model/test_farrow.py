import random
from fractions import Fraction

from model.tcr_model import farrow


def catmull_rom(taps, mu):
    x_m1, x_0, x_1, x_2 = (Fraction(x) for x in taps)
    t = Fraction(mu, 4096)
    return x_0 + t / 2 * ((x_1 - x_m1) + t * ((2 * x_m1 - 5 * x_0 + 4 * x_1 - x_2) + t * (-x_m1 + 3 * x_0 - 3 * x_1 + x_2)))


def random_cases(count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        yield [rng.randint(-2047, 2047) for _ in range(4)], rng.randint(0, 4095)


def test_mu_zero_gives_the_centre_tap():
    for taps, _ in random_cases(2000, 1):
        assert farrow(taps, 0) == 8 * taps[1]


def test_within_rounding_of_catmull_rom():
    # three truncations of under one unit each and the final rounding stay below 1.25 eighths
    for taps, mu in random_cases(20000, 2):
        exact = 8 * catmull_rom(taps, mu)
        if abs(exact) < 32766:
            assert abs(farrow(taps, mu) - exact) < Fraction(5, 4), (taps, mu)


def test_rounding_is_not_biased():
    total = Fraction(0)
    count = 0
    for taps, mu in random_cases(20000, 3):
        exact = 8 * catmull_rom(taps, mu)
        if abs(exact) < 32766:
            total += farrow(taps, mu) - exact
            count += 1
    assert abs(total / count) < Fraction(1, 4)


def test_largest_overshoot():
    # catmull-rom overshoots by a quarter at most, so 12-bit taps never reach saturation
    assert farrow([-2047, 2047, 2047, -2047], 2048) == 20470
    assert farrow([2047, -2047, -2047, 2047], 2048) == -20470
