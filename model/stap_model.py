# STAP reference model

import random
import sys
from dataclasses import dataclass

LINKS = 4
ELEMENTS = 7
DEPTH = 3
TAPS = ELEMENTS * DEPTH
ENTRIES = TAPS * (TAPS + 1) // 2
SAMPLE_PERIOD = 48
SLOT_SAMPLES = 24
SWAP_SAMPLES = 21
CODE_WORDS = 256

CARRIER_COS = (2, 1, -1, -2, -2, -1, 1, 2)
CARRIER_SIN = (1, 2, 2, 1, -1, -2, -2, -1)

ID_VALUE = 0x53544150
ID = 0x000
CTRL = 0x004
STATUS = 0x008
OVERRUN_COUNT = 0x00C
P_INIT = 0x010
W_START = 0x014
W_START_TAP = 0x018
IRQ_STATUS = 0x01C
IRQ_ENABLE = 0x020

LINK_BASE = 0x100
LINK_SPAN = 0x80
CARRIER_RATE = 0x00
CODE_RATE = 0x04
CODE_LENGTH = 0x08
AMPLITUDE = 0x0C
CARRIER_PHASE = 0x10
CODE_PHASE = 0x14
DUMP_EI = 0x20
DUMP_COUNT = 0x38
UPDATE_COUNT = 0x3C

CODE_BASE = 0x1000
CODE_SPAN = 0x400
WEIGHT_BASE = 0x2000

CTRL_RESET = 0x00080000
P_INIT_RESET = 0x00400000
W_START_RESET = 0x00004000


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def cov_address(i, j):
    return 21 * i - i * (i - 1) // 2 + (j - i)


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def unpack_complex(word, bits):
    return (signed(word, bits), signed(word >> bits, bits))


def pack_sample(elements):
    word = 0
    for e, (re, im) in enumerate(elements):
        word |= ((im & 0xFF) << 8 | (re & 0xFF)) << (16 * e)
    return word


def unpack_sample(word):
    return [unpack_complex(word >> (16 * e), 8) for e in range(ELEMENTS)]


class Sticky:
    def __init__(self):
        self.flag = False

    def sat(self, value, bits):
        high = (1 << (bits - 1)) - 1
        low = -(1 << (bits - 1))
        if value > high:
            self.flag = True
            return high
        if value < low:
            self.flag = True
            return low
        return value


@dataclass
class Trace:
    u: list
    alpha: int
    den: int
    r: int
    e: tuple
    k: list


def rls_update(cov, hold, x, d, w, m, sticky):
    # form u = P x at the multiplier width
    u = []
    for i in range(TAPS):
        acc_re = 0
        acc_im = 0
        for j in range(TAPS):
            if i <= j:
                p_re, p_im = cov[cov_address(i, j)]
            else:
                # Negate before rounding, because rnd(-v, 6) and -rnd(v, 6) differ when v mod 64 is 32.
                p_re, p_im = cov[cov_address(j, i)]
                p_im = -p_im
            p_re = sticky.sat(rnd(p_re, 6), 18)
            p_im = sticky.sat(rnd(p_im, 6), 18)
            acc_re += p_re * x[j][0] - p_im * x[j][1]
            acc_im += p_re * x[j][1] + p_im * x[j][0]
        u.append((sticky.sat(rnd(acc_re, 7), 18), sticky.sat(rnd(acc_im, 7), 18)))

    # form alpha and the reciprocal
    alpha = sum(x[i][0] * u[i][0] + x[i][1] * u[i][1] for i in range(TAPS))
    den = alpha + (1 << 23) - (1 << (23 - m))
    if den < 1 << 22:
        den = 1 << 22
        sticky.flag = True
    # The limit on r is reached only at den = 2^22 and sets no flag.
    r = min((1 << 39) // den, (1 << 17) - 1)

    # form the a priori error
    acc_re = 0
    acc_im = 0
    for j in range(TAPS):
        acc_re += w[j][0] * x[j][0] + w[j][1] * x[j][1]
        acc_im += w[j][0] * x[j][1] - w[j][1] * x[j][0]
    e = (sticky.sat(rnd(d[0] * 256 - acc_re, 5), 18),
         sticky.sat(rnd(d[1] * 256 - acc_im, 5), 18))

    # form the gain
    k = [(sticky.sat(rnd(ui[0] * r, 16), 18), sticky.sat(rnd(ui[1] * r, 16), 18)) for ui in u]

    # update the upper triangle of P
    new_cov = [None] * ENTRIES
    largest = None
    for i in range(TAPS):
        for j in range(i, TAPS):
            address = cov_address(i, j)
            p_re, p_im = cov[address]
            t_re = p_re - rnd(k[i][0] * u[j][0] + k[i][1] * u[j][1], 10)
            t_im = p_im - rnd(k[i][1] * u[j][0] - k[i][0] * u[j][1], 10)
            if not hold:
                t_re += (t_re >> m) + (t_re >> (2 * m))
                t_im += (t_im >> m) + (t_im >> (2 * m))
            t_re = sticky.sat(t_re, 24)

            # The diagonal's imaginary part is replaced by 0 without a clamp, so it sets no flag.
            if i == j:
                new_cov[address] = (t_re, 0)
                if largest is None or t_re > largest:
                    largest = t_re
            else:
                new_cov[address] = (t_re, sticky.sat(t_im, 24))

    # update the weights
    new_w = []
    for j in range(TAPS):
        step_re = rnd(k[j][0] * e[0] + k[j][1] * e[1], 18)
        step_im = rnd(k[j][1] * e[0] - k[j][0] * e[1], 18)
        new_w.append((sticky.sat(w[j][0] + step_re, 16), sticky.sat(w[j][1] + step_im, 16)))

    new_hold = largest >= 1 << 22
    return new_cov, new_hold, new_w, Trace(u, alpha, den, r, e, k)


def float_rls(snapshots, p_init, m, w_start, hold_rule=True):
    import numpy

    lam = 1.0 - 2.0 ** -m
    cov = numpy.eye(TAPS, dtype=complex) * (signed(p_init, 24) / 2.0 ** 22)
    w = numpy.array([complex(*v) for v in w_start]) / 2.0 ** 14
    hold = False
    history = []
    for x_int, d_int in snapshots:
        x = numpy.array([complex(*v) for v in x_int]) / 2.0 ** 7
        d = complex(*d_int) / 2.0 ** 13
        u = cov @ x
        alpha = numpy.real(numpy.vdot(x, u))
        gain = u / (lam + alpha)
        error = d - numpy.vdot(w, x)
        cov = cov - numpy.outer(gain, u.conj())
        if not (hold_rule and hold):
            cov = cov / lam
        w = w + gain * numpy.conj(error)
        hold = numpy.max(numpy.real(numpy.diag(cov))) >= 1.0
        history.append(w.copy())
    return history


@dataclass
class Update:
    link: int
    index: int
    snapshot: int
    swap: int
    x: list
    d: tuple
    weights: list
    covariance: list
    sat: int
    hold: bool
    trace: Trace


@dataclass
class Dump:
    link: int
    index: int
    sample: int
    early: tuple
    prompt: tuple
    late: tuple


class Correlator:
    def __init__(self):
        self.code = [0] * CODE_WORDS
        self.reset()

    def reset(self):
        self.carrier_rate = 0
        self.code_rate = 0
        self.code_length = 8192
        self.amplitude = 0
        self.carrier_phase = 0
        self.code_phase = 0
        self.early = (0, 0)
        self.prompt = (0, 0)
        self.late = (0, 0)
        self.dump = ((0, 0), (0, 0), (0, 0))
        self.dump_count = 0

    def chip(self, q):
        bit = (self.code[(q >> 5) & 0xFF] >> (q & 31)) & 1
        return -1 if bit else 1

    def chip_numbers(self):
        q = self.code_phase >> 19
        n = self.code_length
        if (self.code_phase >> 18) & 1:
            return (q + 1) % n, q, q
        return q, q, (q - 1) % n

    def take(self, y):
        # wipe off the carrier
        index = self.carrier_phase >> 29
        c_re = CARRIER_COS[index]
        c_im = CARRIER_SIN[index]
        z = (c_re * y[0] + c_im * y[1], c_re * y[1] - c_im * y[0])

        # accumulate early, prompt and late
        early_q, prompt_q, late_q = self.chip_numbers()
        sums = []
        for acc, q in ((self.early, early_q), (self.prompt, prompt_q), (self.late, late_q)):
            chip = self.chip(q)
            sums.append((signed(acc[0] + chip * z[0], 32), signed(acc[1] + chip * z[1], 32)))
        self.early, self.prompt, self.late = sums

        # form the reference
        chip = self.chip(prompt_q)
        d = (self.amplitude * chip * c_re, self.amplitude * chip * c_im)

        # advance the phases
        self.carrier_phase = (self.carrier_phase + self.carrier_rate) & 0xFFFFFFFF
        phase = self.code_phase + self.code_rate
        wrapped = (phase >> 19) >= self.code_length
        if wrapped:
            phase -= self.code_length << 19
        self.code_phase = phase & 0xFFFFFFFF

        # dump on a code wrap
        if wrapped:
            self.dump = (self.early, self.prompt, self.late)
            self.early = (0, 0)
            self.prompt = (0, 0)
            self.late = (0, 0)
            self.dump_count = (self.dump_count + 1) & 0xFFFF
        return d, wrapped


class StapModel:
    def __init__(self):
        self.correlators = [Correlator() for _ in range(LINKS)]
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.p_init = P_INIT_RESET
        self.w_start = W_START_RESET
        self.w_start_tap = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.overrun = False
        self.overrun_count = 0
        self.bf_sticky = Sticky()
        self.link_sticky = [Sticky() for _ in range(LINKS)]
        self.taps = [[(0, 0)] * DEPTH for _ in range(ELEMENTS)]
        self.last_cycle = None
        self.sample_count = 0
        self.beam = [(0, 0)] * LINKS
        self.reference = [(0, 0)] * LINKS
        self.updates = []
        self.dumps = []
        for correlator in self.correlators:
            correlator.reset()
        self.initialize()

    def initialize(self):
        p_diag = signed(self.p_init, 24)
        w_start = unpack_complex(self.w_start, 16)
        self.cov = []
        for _ in range(LINKS):
            cov = [(0, 0)] * ENTRIES
            for i in range(TAPS):
                cov[cov_address(i, i)] = (p_diag, 0)
            self.cov.append(cov)
        start = [w_start if k == self.w_start_tap else (0, 0) for k in range(TAPS)]
        self.active = [list(start) for _ in range(LINKS)]
        self.shadow = [list(start) for _ in range(LINKS)]
        self.hold = [False] * LINKS
        self.update_count = [0] * LINKS
        self.update_index = [0] * LINKS
        self.pending = []
        self.slot_origin = None

    @property
    def enable(self):
        return bool(self.ctrl & 1)

    @property
    def adapt(self):
        return (self.ctrl >> 4) & 0xF

    @property
    def m(self):
        return (self.ctrl >> 16) & 0xF

    def status(self):
        value = 1
        value |= int(self.overrun) << 1
        value |= int(self.bf_sticky.flag) << 2
        for link in range(LINKS):
            value |= int(self.link_sticky[link].flag) << (8 + link)
        return value

    def sat_flags(self):
        return sum(int(self.link_sticky[link].flag) << link for link in range(LINKS))

    def weights(self, link):
        return list(self.active[link])

    def shadow_weights(self, link):
        return list(self.shadow[link])

    def covariance(self, link):
        cov = self.cov[link]
        matrix = [[None] * TAPS for _ in range(TAPS)]
        for i in range(TAPS):
            for j in range(i, TAPS):
                matrix[i][j] = cov[cov_address(i, j)]
                matrix[j][i] = (matrix[i][j][0], -matrix[i][j][1])
        return matrix

    def snapshot(self):
        return [self.taps[k // DEPTH][k % DEPTH] for k in range(TAPS)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            was_enabled = self.enable
            self.ctrl = data & 0x000F00F1
            if data & 0x100:
                self.initialize()
            elif self.enable and not was_enabled:
                self.slot_origin = None
        elif address == STATUS:
            self.overrun = self.overrun and not data & 0x2
            if data & 0x4:
                self.bf_sticky.flag = False
            for link in range(LINKS):
                if data & (0x100 << link):
                    self.link_sticky[link].flag = False
        elif address == P_INIT:
            self.p_init = data & 0xFFFFFF
        elif address == W_START:
            self.w_start = data
        elif address == W_START_TAP:
            self.w_start_tap = data & 0x1F
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0xFF
        elif address == IRQ_ENABLE:
            self.irq_enable = data & 0xFF
        elif LINK_BASE <= address < LINK_BASE + LINKS * LINK_SPAN:
            self.write_link(self.correlators[(address - LINK_BASE) // LINK_SPAN],
                            (address - LINK_BASE) % LINK_SPAN, data)
        elif CODE_BASE <= address < CODE_BASE + LINKS * CODE_SPAN:
            link = (address - CODE_BASE) // CODE_SPAN
            self.correlators[link].code[((address - CODE_BASE) % CODE_SPAN) >> 2] = data

    def write_link(self, correlator, offset, data):
        if offset == CARRIER_RATE:
            correlator.carrier_rate = data
        elif offset == CODE_RATE:
            correlator.code_rate = data
        elif offset == CODE_LENGTH:
            length = data & 0x3FFF
            if not 1 <= length <= 8192:
                raise ValueError("code length must be 1 to 8192")
            correlator.code_length = length
        elif offset == AMPLITUDE:
            correlator.amplitude = data & 0x1FFF
        elif offset == CARRIER_PHASE:
            correlator.carrier_phase = data
        elif offset == CODE_PHASE:
            correlator.code_phase = data

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == CTRL:
            return self.ctrl
        if address == STATUS:
            return self.status()
        if address == OVERRUN_COUNT:
            return self.overrun_count
        if address == P_INIT:
            return self.p_init
        if address == W_START:
            return self.w_start
        if address == W_START_TAP:
            return self.w_start_tap
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if LINK_BASE <= address < LINK_BASE + LINKS * LINK_SPAN:
            link = (address - LINK_BASE) // LINK_SPAN
            return self.read_link(link, (address - LINK_BASE) % LINK_SPAN)
        if CODE_BASE <= address < CODE_BASE + LINKS * CODE_SPAN:
            link = (address - CODE_BASE) // CODE_SPAN
            return self.correlators[link].code[((address - CODE_BASE) % CODE_SPAN) >> 2]
        if WEIGHT_BASE <= address < WEIGHT_BASE + 42 * 8:
            word = (address - WEIGHT_BASE) >> 3
            link = word // TAPS + (2 if address & 4 else 0)
            return pack_complex(self.shadow[link][word % TAPS], 16)
        return 0

    def read_link(self, link, offset):
        correlator = self.correlators[link]
        registers = {
            CARRIER_RATE: correlator.carrier_rate,
            CODE_RATE: correlator.code_rate,
            CODE_LENGTH: correlator.code_length,
            AMPLITUDE: correlator.amplitude,
            CARRIER_PHASE: correlator.carrier_phase,
            CODE_PHASE: correlator.code_phase,
            DUMP_COUNT: correlator.dump_count,
            UPDATE_COUNT: self.update_count[link],
        }
        dump = [part for value in correlator.dump for part in value]
        for index in range(6):
            registers[DUMP_EI + 4 * index] = dump[index] & 0xFFFFFFFF
        return registers.get(offset, 0)

    def step(self, sample, cycle=None):
        if isinstance(sample, int):
            sample = unpack_sample(sample)

        # apply the accept rule
        if cycle is not None:
            if self.last_cycle is not None and cycle - self.last_cycle < SAMPLE_PERIOD:
                self.overrun = True
                self.overrun_count = min(self.overrun_count + 1, 0xFFFF)
                return False
            self.last_cycle = cycle
        n = self.sample_count
        self.sample_count += 1

        # shift the tap line
        for e in range(ELEMENTS):
            self.taps[e] = [tuple(sample[e])] + self.taps[e][:DEPTH - 1]

        # swap before the first weight read
        for update in [u for u in self.pending if u.swap == n]:
            self.active[update.link] = list(update.weights)
            self.shadow[update.link] = list(update.weights)
            self.update_count[update.link] = (self.update_count[update.link] + 1) & 0xFFFF
            self.irq_status |= 0x10 << update.link
            self.pending.remove(update)

        # form the beams
        x = self.snapshot()
        for link in range(LINKS):
            w = self.active[link]
            acc_re = 0
            acc_im = 0
            for k in range(TAPS):
                acc_re += w[k][0] * x[k][0] + w[k][1] * x[k][1]
                acc_im += w[k][0] * x[k][1] - w[k][1] * x[k][0]
            self.beam[link] = (self.bf_sticky.sat(acc_re >> 8, 16), self.bf_sticky.sat(acc_im >> 8, 16))

        # take into the correlators
        for link, correlator in enumerate(self.correlators):
            self.reference[link], wrapped = correlator.take(self.beam[link])
            if wrapped:
                early, prompt, late = correlator.dump
                self.dumps.append(Dump(link, (correlator.dump_count - 1) & 0xFFFF, n, early, prompt, late))
                self.irq_status |= 1 << link

        # run the slot of this sample
        if self.enable:
            if self.slot_origin is None:
                self.slot_origin = n
            offset = n - self.slot_origin
            if offset % SLOT_SAMPLES == 0:
                link = (offset // SLOT_SAMPLES) % LINKS
                if self.adapt >> link & 1:
                    self.adapt_link(link, n, x)
        return True

    def adapt_link(self, link, n, x):
        sticky = self.link_sticky[link]
        d = self.reference[link]
        current = self.shadow[link]
        cov, hold, weights, trace = rls_update(self.cov[link], self.hold[link], x, d, current, self.m, sticky)
        self.cov[link] = cov
        self.hold[link] = hold
        self.shadow[link] = weights
        self.update_count[link] = (self.update_count[link] + 1) & 0xFFFF
        update = Update(link, self.update_index[link], n, n + SWAP_SAMPLES, x, d, weights, cov,
                        self.sat_flags(), hold, trace)
        self.update_index[link] += 1
        self.updates.append(update)
        self.pending.append(update)


def self_test():
    failures = 0

    def check(name, good):
        nonlocal failures
        print(f"  {name}: {'ok' if good else 'FAIL'}")
        if not good:
            failures += 1

    print("self-test: random stream through the model")
    prng = random.Random(7)
    model = StapModel()
    model.write(P_INIT, 1 << 21)
    model.write(W_START, 0x2000)
    model.write(W_START_TAP, 4)
    model.write(CTRL, 0x000600F0 | 0x100)
    for link in range(LINKS):
        base = LINK_BASE + LINK_SPAN * link
        model.write(base + CARRIER_RATE, 0x2468ACE1 + 0x01000000 * link)
        model.write(base + CODE_RATE, (1 << 19) - 9000 * (link + 1))
        model.write(base + CODE_LENGTH, 40 + 3 * link)
        model.write(base + AMPLITUDE, 900 + 100 * link)
        for word in range(2):
            model.write(CODE_BASE + CODE_SPAN * link + 4 * word, prng.getrandbits(32))
    model.write(CTRL, 0x000600F1)

    samples = 500
    for n in range(samples):
        elements = [(prng.randint(-60, 60), prng.randint(-60, 60)) for _ in range(ELEMENTS)]
        model.step(pack_sample(elements), cycle=SAMPLE_PERIOD * n)
        if n % 100 == 99:
            print(f"  {n + 1} samples, {len(model.updates)} updates, {len(model.dumps)} dumps")

    print("self-test: schedule and weight copies")
    check("snapshots at 24 (4k + l)",
          all(u.snapshot == SLOT_SAMPLES * (LINKS * u.index + u.link) for u in model.updates))
    check("no update pending past the swap", all(u.swap >= samples for u in model.pending))
    settled = [link for link in range(LINKS) if not any(u.link == link for u in model.pending)]
    check("active and shadow agree", all(model.weights(l) == model.shadow_weights(l) for l in settled))
    check("every link dumped", all(c.dump_count >= 3 for c in model.correlators))

    print("self-test: covariance storage")
    check("real diagonal", all(model.cov[l][cov_address(i, i)][1] == 0 for l in range(LINKS) for i in range(TAPS)))
    check("hold flag follows the diagonal",
          all(model.hold[l] == (max(model.cov[l][cov_address(i, i)][0] for i in range(TAPS)) >= 1 << 22)
              for l in range(LINKS)))

    print("self-test: fixed point against floating point")
    for link in range(LINKS):
        done = [u for u in model.updates if u.link == link]
        start = [(0x2000, 0) if k == 4 else (0, 0) for k in range(TAPS)]
        history = float_rls([(u.x, u.d) for u in done], 1 << 21, 6, start)
        error = max(abs(complex(*done[-1].weights[k]) / 2 ** 14 - history[-1][k]) for k in range(TAPS))
        scale = max(abs(v) for v in history[-1])
        check(f"link {link} after {len(done)} updates, error {error / scale:.2e} of the largest weight",
              error < 0.01 * scale)

    if failures:
        print(f"self-test: {failures} check(s) failed")
        return 1
    print("self-test: passed")
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
