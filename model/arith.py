def asr(value, shift):
    return value >> shift


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    limit = (1 << (width - 1)) - 1
    return max(-limit, min(limit, value))


def wrap(value, width):
    return value & ((1 << width) - 1)


def swrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value
