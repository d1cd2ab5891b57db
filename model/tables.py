import math

TANH_SEGMENTS = 32
EXP_ENTRIES = 64


def tanh_table():
    return [round(32767 * math.tanh(k / 4)) for k in range(TANH_SEGMENTS + 1)]


def exp_table():
    return [round((2**24 - 1) * 2 ** (-k / EXP_ENTRIES)) for k in range(EXP_ENTRIES)]
