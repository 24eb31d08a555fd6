#!/usr/bin/env python3
# STAP model directed checks

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import stap_model as sm  # noqa: E402

failures = []
checks = 0


def check(name, got, expected):
    global checks
    checks += 1
    if got != expected:
        failures.append(name)
        print(f"  FAIL {name}: got {got}, expected {expected}")


def group(title):
    print(f"{title} ...", flush=True)


def identity(diagonal):
    cov = [(0, 0)] * sm.ENTRIES
    for i in range(sm.TAPS):
        cov[sm.cov_address(i, i)] = (diagonal, 0)
    return cov


ZERO = [(0, 0)] * sm.TAPS

# rounding and clamping
group("rnd and sat")
for value, shift, expected in ((5, 1, 3), (-5, 1, -2), (3, 1, 2), (-3, 1, -1),
                               (31, 6, 0), (32, 6, 1), (-32, 6, 0), (-33, 6, -1)):
    check(f"rnd({value}, {shift})", sm.rnd(value, shift), expected)
for value, bits, expected, flagged in ((32767, 16, 32767, False), (32768, 16, 32767, True),
                                       (-32768, 16, -32768, False), (-32769, 16, -32768, True),
                                       (-131073, 18, -131072, True), (1 << 23, 24, (1 << 23) - 1, True)):
    sticky = sm.Sticky()
    check(f"sat{bits}({value})", (sticky.sat(value, bits), sticky.flag), (expected, flagged))

# covariance addresses
group("covariance address")
for (i, j), expected in (((0, 0), 0), ((0, 20), 20), ((1, 1), 21), ((1, 20), 40),
                         ((2, 2), 41), ((19, 20), 229), ((20, 20), 230)):
    check(f"address of ({i}, {j})", sm.cov_address(i, j), expected)
row_order = [sm.cov_address(i, j) for i in range(sm.TAPS) for j in range(i, sm.TAPS)]
check("row order covers 0 to 230", row_order, list(range(sm.ENTRIES)))

# lower triangle from the conjugate
group("lower triangle rounding")
cov = identity(0)
cov[sm.cov_address(0, 1)] = (0, 32)
cov[sm.cov_address(0, 2)] = (0, -(1 << 23))
x = [(-128, 0)] + ZERO[1:]
sticky = sm.Sticky()
_, _, _, trace = sm.rls_update(cov, False, x, (0, 0), ZERO, 6, sticky)
check("u_1 from rnd(-32, 6)", trace.u[1], (0, 0))
check("u_2 from a clamped conjugate", trace.u[2], (0, -(1 << 17) + 1))
check("sat flag from the conjugate", sticky.flag, True)

# hold flag
group("hold flag")
below = (1 << 22) - (1 << 10)
grown = below + (below >> 6) + (below >> 12)
cov, hold, _, _ = sm.rls_update(identity(below), False, ZERO, (0, 0), ZERO, 6, sm.Sticky())
check("divided by lambda while clear", cov[sm.cov_address(5, 5)], (grown, 0))
check("set when the diagonal reaches 2^22", hold, True)
cov, hold, _, _ = sm.rls_update(identity(below), True, ZERO, (0, 0), ZERO, 6, sm.Sticky())
check("not divided while set", cov[sm.cov_address(5, 5)], (below, 0))
check("cleared below 2^22", hold, False)
cov, hold, _, _ = sm.rls_update(identity(1 << 22), True, ZERO, (0, 0), ZERO, 6, sm.Sticky())
check("kept at exactly 2^22", hold, True)
skewed = identity(1 << 20)
skewed[sm.cov_address(7, 7)] = (1 << 20, 99)
cov, _, _, _ = sm.rls_update(skewed, False, ZERO, (0, 0), ZERO, 6, sm.Sticky())
check("diagonal imaginary part written as 0", cov[sm.cov_address(7, 7)][1], 0)
sticky = sm.Sticky()
_, _, _, trace = sm.rls_update(identity(-(1 << 22)), False, [(100, 0)] * sm.TAPS, (0, 0), ZERO, 6, sticky)
check("den clamped to 2^22", (trace.den, trace.r, sticky.flag), (1 << 22, (1 << 17) - 1, True))

# code chips at the wrap
group("code chips at the wrap")
correlator = sm.Correlator()
correlator.code_length = 37
correlator.code[0] = 0x00000001
correlator.code[1] = 0x00000010
correlator.code_phase = 36 << 19 | 1 << 18
check("early wraps to chip 0", correlator.chip_numbers(), (0, 36, 36))
check("chip 36 is bit 4 of word 1", correlator.chip(36), -1)
check("chip 35 is +1", correlator.chip(35), 1)
correlator.code_phase = 0
check("late wraps to chip 36", correlator.chip_numbers(), (0, 0, 36))

correlator.code_phase = 36 << 19 | 0x50000
correlator.code_rate = 1 << 19
correlator.amplitude = 1000
correlator.prompt = (7, -7)
d, wrapped = correlator.take((100, 0))
check("reference of chip 36 at carrier index 0", d, (-2000, -1000))
check("code wraps", (wrapped, correlator.code_phase), (True, 0x50000))
check("dump holds the last products", correlator.dump[1], (7 - 200, -7 + 100))
check("accumulators cleared", (correlator.early, correlator.prompt, correlator.late), ((0, 0),) * 3)
check("dump counted", correlator.dump_count, 1)

# accept rule and beam rounding
group("accept rule and beam output")
model = sm.StapModel()
model.write(sm.W_START, 1)
model.write(sm.CTRL, sm.CTRL_RESET | 0x100)
check("first sample accepted", model.step([(-1, 0)] * sm.ELEMENTS, cycle=1000), True)
check("beam rounds towards minus infinity", model.beam[0], (-1, 0))
check("sample at 47 cycles dropped", model.step(0, cycle=1047), False)
check("sample at 48 cycles accepted", model.step(0, cycle=1048), True)
check("overrun counted", (model.overrun_count, model.status() & 0x2), (1, 0x2))

if failures:
    print(f"{len(failures)} of {checks} checks failed")
    sys.exit(1)
print(f"{checks} checks passed")
