#!/usr/bin/env python3
# ------------------------------------------------------------------
# sie_model.py   Bit-exact reference model of Heerlen-SIE
# ------------------------------------------------------------------

import argparse
import math
import random
import sys

PORTS = 16
VECTORS = 12
ENTRIES = 392
R_ENTRIES = 136
LOAD_RESET = 0x0400
LOAD_MINIMUM = 256
ACC_BITS = 40

EVENT_UNKNOWN_BEAT = 1 << 0
EVENT_CUT_VECTOR = 1 << 1
EVENT_OUTSIDE_SUBBAND = 1 << 2
EVENT_SHORT_SUBBAND = 1 << 3
EVENT_LOAD_REFUSED = 1 << 4
EVENT_UNKNOWN_REGISTER = 1 << 5

FLAG_PIVOT_FLOOR = 1 << 0
FLAG_INVERSE_SATURATED = 1 << 1


# ------------------------------------------------------------------
# Integer primitives
# ------------------------------------------------------------------

def rnd(value, n):
    if n == 0:
        return value
    half = 1 << (n - 1)
    if value < 0:
        return -((-value + half) >> n)
    return (value + half) >> n


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def rnd_complex(value, n):
    return (rnd(value[0], n), rnd(value[1], n))


def sat_complex(value, bits):
    return (sat(value[0], bits), sat(value[1], bits))


def multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def multiply_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def subtract(a, b):
    return (a[0] - b[0], a[1] - b[1])


def conj(a):
    return (a[0], -a[1])


def magnitude_code(value):
    return value if value >= 0 else -value - 1


def exponent_of(values, width):
    code = 0
    for value in values:
        code |= magnitude_code(value[0]) | magnitude_code(value[1])
    return max(0, code.bit_length() - width)


def check_accumulator(value):
    limit = 1 << (ACC_BITS - 1)
    for part in value:
        if not -limit <= part < limit:
            raise OverflowError("accumulator leaves 40 bits: %d" % part)
    return value


# ------------------------------------------------------------------
# Entry order
# ------------------------------------------------------------------

def r_entry(i, j):
    return i * (i + 1) // 2 + j


def p_entry(i, k):
    return R_ENTRIES + PORTS * i + k


# ------------------------------------------------------------------
# Accumulation and normalization
# ------------------------------------------------------------------

def accumulate(vectors):
    entries = [(0, 0)] * ENTRIES
    for x, y in vectors:
        for i in range(PORTS):
            for j in range(i + 1):
                e = r_entry(i, j)
                entries[e] = add(entries[e], multiply_conj(x[i], x[j]))
            for k in range(PORTS):
                e = p_entry(i, k)
                entries[e] = add(entries[e], multiply_conj(x[i], y[k]))
    return entries


def normalize(entries):
    e = exponent_of(entries, 15)
    rn = [sat_complex(rnd_complex(entry, e), 16) for entry in entries]
    return e, rn


# ------------------------------------------------------------------
# Load shift and pivot
# ------------------------------------------------------------------

def shift_of_load(load):
    if not LOAD_MINIMUM <= load <= 0xFFFF:
        raise ValueError("load %d outside %d to 65535" % (load, LOAD_MINIMUM))
    s = 0
    while load * 4 ** s < 1 << 15:
        s += 1
    return s


def rsqrt_table():
    # Exact rounding of 2^16 / sqrt(c) with c = numerator / denominator
    # at each segment centre, so the table does not depend on floats.
    table = []
    for k in range(128):
        if k < 64:
            numerator, denominator = 129 + 2 * k, 128
        else:
            numerator, denominator = 2 * k + 1, 64
        twice = math.isqrt((4 << 32) * denominator // numerator)
        table.append(min(65535, (twice + 1) >> 1))
    return table


RSQRT_TABLE = rsqrt_table()


def pivot(d, load, s):
    q16 = rnd(d, 12)
    floored = q16 <= 2 * load
    if floored:
        q16 = 2 * load

    # Mantissa and exponent
    if q16 >= 1 << 18:
        raise ValueError("pivot %d above the largest diagonal plus load" % q16)
    m = q16
    u = 0
    while m < 1 << 16:
        m <<= 2
        u -= 1

    # Seed and Newton step
    if m < 1 << 17:
        index = (m - (1 << 16)) >> 10
    else:
        index = 64 + ((m - (1 << 17)) >> 11)
    y0 = RSQRT_TABLE[index]
    y2 = rnd(y0 * y0, 16)
    v = rnd(m * y2, 16)
    y1 = min(65535, rnd(y0 * (3 * (1 << 16) - v), 17))

    # Scale to the rs format
    shift = 1 + s + u
    if shift >= 0:
        rs = sat(rnd(y1, shift), 16)
    else:
        rs = sat(y1 << -shift, 16)
    return rs, floored


# ------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------

def solve(rn, load):
    s = shift_of_load(load)
    R = [[rn[r_entry(i, j)] if j <= i else None for j in range(PORTS)]
         for i in range(PORTS)]
    Pn = [[rn[p_entry(j, k)] for k in range(PORTS)] for j in range(PORTS)]

    # Factorization
    L = [[None] * PORTS for _ in range(PORTS)]
    d = [0] * PORTS
    rs = [0] * PORTS
    floor = False
    for i in range(PORTS):
        for j in range(i):
            a = (R[i][j][0] << 13, R[i][j][1] << 13)
            for k in range(j):
                a = subtract(a, multiply_conj(L[i][k], L[j][k]))
            check_accumulator(a)
            t = sat_complex(rnd_complex(a, 14), 16)
            product = (t[0] * rs[j], t[1] * rs[j])
            L[i][j] = sat_complex(rnd_complex(product, 15 - s), 16)

        diagonal = (R[i][i][0] << 13) + (load << 13)
        for k in range(i):
            diagonal -= L[i][k][0] ** 2 + L[i][k][1] ** 2
        check_accumulator((diagonal, 0))
        d[i] = diagonal
        rs[i], floored = pivot(diagonal, load, s)
        floor = floor or floored

    # Triangular inversion
    W = [[None] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        W[i][i] = (rs[i], 0)
    for i in range(1, PORTS):
        for j in range(i):
            a = (0, 0)
            for k in range(j, i):
                a = add(a, multiply(L[i][k], W[k][j]))
            check_accumulator(a)
            t = sat_complex(rnd_complex(a, 15), 16)
            product = (-(t[0] * rs[i]), -(t[1] * rs[i]))
            W[i][j] = sat_complex(rnd_complex(product, 14 - s), 16)

    # Inverse formation
    Ri = [[None] * PORTS for _ in range(PORTS)]
    clamped = []
    for i in range(PORTS):
        for j in range(i, PORTS):
            a = (0, 0)
            for k in range(j, PORTS):
                a = add(a, multiply_conj(W[k][j], W[k][i]))
            check_accumulator(a)
            rounded = rnd_complex(a, 15)
            Ri[i][j] = sat_complex(rounded, 16)
            if Ri[i][j] != rounded:
                clamped.append((i, j))

            # The mirrored entry saturates too, so an imaginary part of
            # -32768 above the diagonal becomes 32767 below it. It never
            # sets the flag, because off-diagonal parts stay far below
            # full scale.
            Ri[j][i] = sat_complex(conj(Ri[i][j]), 16)

    # Coefficients
    c32 = [[None] * PORTS for _ in range(PORTS)]
    for i in range(PORTS):
        for k in range(PORTS):
            a = (0, 0)
            for j in range(PORTS):
                a = add(a, multiply(Ri[i][j], Pn[j][k]))
            check_accumulator(a)
            c32[i][k] = sat_complex(rnd_complex(a, 8), 32)

    f = exponent_of([c for row in c32 for c in row], 15)
    c16 = [[sat_complex(rnd_complex(c, f), 16) for c in row] for row in c32]

    return {
        'L': L,
        'd': d,
        'rs': rs,
        'W': W,
        'Ri': Ri,
        'c32': c32,
        'f': f,
        's': s,
        'X': f + 2 * s - 22,
        'floor': floor,
        'clamped': clamped,
        'saturated': bool(clamped),
        'c16': c16,
    }


# ------------------------------------------------------------------
# Egress packets
# ------------------------------------------------------------------

def pack_coefficient(c):
    return ((c[1] & 0xFFFF) << 16) | (c[0] & 0xFFFF)


def unpack_coefficient(word):
    return (signed_field(word & 0xFFFF, 16), signed_field((word >> 16) & 0xFFFF, 16))


def signed_field(field, bits):
    return field - (1 << bits) if field >> (bits - 1) else field


def coefficient_packet(index, solved):
    c16 = solved['c16']
    header = (0x1 << 60) | ((index & 0xFFF) << 32) | ((solved['X'] & 0xFF) << 16)
    packet = [header]
    for p in range(8):
        for i in range(PORTS):
            low = pack_coefficient(c16[i][2 * p])
            high = pack_coefficient(c16[i][2 * p + 1])
            packet.append((high << 32) | low)
    flags = FLAG_PIVOT_FLOOR if solved['floor'] else 0
    if solved['saturated']:
        flags |= FLAG_INVERSE_SATURATED
    packet.append((0x2 << 60) | ((index & 0xFFF) << 32) | flags)
    return packet


def parse_packet(packet):
    header = packet[0]
    trailer = packet[-1]
    if header >> 60 != 0x1 or trailer >> 60 != 0x2 or len(packet) != 130:
        raise ValueError("not a coefficient packet")
    c16 = [[None] * PORTS for _ in range(PORTS)]
    for n, beat in enumerate(packet[1:129]):
        p, i = divmod(n, PORTS)
        c16[i][2 * p] = unpack_coefficient(beat & 0xFFFFFFFF)
        c16[i][2 * p + 1] = unpack_coefficient(beat >> 32)
    return {
        'index': (header >> 32) & 0xFFF,
        'X': signed_field((header >> 16) & 0xFF, 8),
        'c16': c16,
        'floor': bool(trailer & FLAG_PIVOT_FLOOR),
        'saturated': bool(trailer & FLAG_INVERSE_SATURATED),
        'code': (trailer >> 56) & 0xF,
    }


# ------------------------------------------------------------------
# Ingress beats
# ------------------------------------------------------------------

def pack_sample(sample):
    return ((sample[0] & 0xFFF) << 12) | (sample[1] & 0xFFF)


def unpack_sample(field):
    return (signed_field((field >> 12) & 0xFFF, 12), signed_field(field & 0xFFF, 12))


def sample_beat(index, first, beat, samples):
    tag = ((index & 0xFFF) << 4) | (int(first) << 3) | (beat & 7)
    word = tag << 96
    for n, sample in enumerate(samples):
        word |= pack_sample(sample) << (24 * n)
    return word


def config_beat(address, value):
    return (((0x1 << 30) | (address & 0xFF)) << 96) | (value & 0xFFFF)


def vector_beats(index, first, vector):
    x, y = vector
    samples = list(x) + list(y)
    return [sample_beat(index, first, b, samples[4 * b:4 * b + 4]) for b in range(8)]


def subband_beats(index, vectors):
    beats = []
    for n, vector in enumerate(vectors):
        beats += vector_beats(index, n == 0, vector)
    return beats


# ------------------------------------------------------------------
# Block
# ------------------------------------------------------------------

class Block:

    def __init__(self):
        self.load = LOAD_RESET
        self.expected = 0
        self.dropping = False
        self.vector = None
        self.subband = None
        self.waiting = None
        self.completed = []

    def run(self, beats):
        packets = []
        events = 0
        for beat in beats:
            packet_list, event = self.step(beat)
            packets += packet_list
            events |= event
        return packets, events

    def step(self, beat):
        # Configuration and unknown kinds leave the vector being filled
        # intact, because only a sample beat can break the index sequence.
        tag = beat >> 96
        kind = tag >> 30
        if kind == 0b01:
            return [], self.configure(tag & 0xFF, beat & 0xFFFF)
        if kind != 0b00:
            return [], EVENT_UNKNOWN_BEAT

        # Beat index sequence
        index = tag & 7
        event = 0
        if self.dropping and index != 0:
            return [], EVENT_CUT_VECTOR
        self.dropping = False

        if index != self.expected:
            event |= EVENT_CUT_VECTOR
            self.vector = None
            self.expected = 0
            if index != 0:
                self.dropping = True
                return [], event

        # Collect the vector
        if index == 0:
            self.vector = {
                'index': (tag >> 4) & 0xFFF,
                'first': bool(tag & 0x8),
                'load': self.load,
                'samples': [],
            }
        self.vector['samples'] += [unpack_sample((beat >> (24 * n)) & 0xFFFFFF) for n in range(4)]
        self.expected += 1
        if self.expected < 8:
            return [], event

        self.expected = 0
        vector = self.vector
        self.vector = None
        packets, vector_event = self.take_vector(vector)
        return packets, event | vector_event

    def configure(self, address, value):
        if address != 0x00:
            return EVENT_UNKNOWN_REGISTER
        if value < LOAD_MINIMUM:
            return EVENT_LOAD_REFUSED
        self.load = value
        return 0

    def take_vector(self, vector):
        event = 0
        samples = vector['samples']
        pair = (samples[:PORTS], samples[PORTS:])

        # Subband framing
        if vector['first']:
            if self.subband is not None:
                event |= EVENT_SHORT_SUBBAND
            self.subband = {'index': vector['index'], 'load': vector['load'], 'vectors': []}
        elif self.subband is None:
            return [], EVENT_OUTSIDE_SUBBAND

        self.subband['vectors'].append(pair)
        if len(self.subband['vectors']) < VECTORS:
            return [], event

        # Pair A with B
        subband = self.subband
        self.subband = None
        self.completed.append(subband)
        if self.waiting is None:
            self.waiting = subband
            return [], event
        first = self.waiting
        self.waiting = None
        return [solve_subband(first), solve_subband(subband)], event


def solve_subband(subband):
    _, rn = normalize(accumulate(subband['vectors']))
    return coefficient_packet(subband['index'], solve(rn, subband['load']))


# ------------------------------------------------------------------
# Floating-point comparison
# ------------------------------------------------------------------

def float_error(rn, load, solved):
    import numpy

    R = numpy.zeros((PORTS, PORTS), dtype=complex)
    P = numpy.zeros((PORTS, PORTS), dtype=complex)
    for i in range(PORTS):
        for j in range(i + 1):
            re, im = rn[r_entry(i, j)]
            R[i][j] = complex(re, im)
            R[j][i] = complex(re, -im)
        for k in range(PORTS):
            re, im = rn[p_entry(i, k)]
            P[i][k] = complex(re, im)
    reference = numpy.linalg.solve(R + load * numpy.eye(PORTS), P)

    scale = 2.0 ** solved['X']
    C = numpy.array([[complex(c[0], c[1]) * scale for c in row] for row in solved['c16']])
    return float(numpy.linalg.norm(C - reference) / numpy.linalg.norm(reference))


# ------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------

def random_vectors(generator, count=VECTORS):
    def sample():
        return (generator.randint(-2048, 2047), generator.randint(-2048, 2047))
    return [([sample() for _ in range(PORTS)], [sample() for _ in range(PORTS)])
            for _ in range(count)]


def error_bound(load):
    # Operand unit times the worst condition number of Rn + load. The
    # eigenvalues of Rn lie between 0 and its trace, 16 at full scale.
    condition = 1 + 16 * (1 << 15) / load
    return condition * 2.0 ** -15


def report():
    generator = random.Random(20240)
    failed = False
    print("%-7s %-5s %-10s %-10s %-10s %-8s" % ("load", "s", "mean", "max", "bound", "floors"))
    for load in (256, 1024, 32768):
        errors = []
        floors = 0
        for _ in range(100):
            _, rn = normalize(accumulate(random_vectors(generator)))
            solved = solve(rn, load)
            errors.append(float_error(rn, load, solved))
            floors += solved['floor']
        bound = error_bound(load)
        worst = max(errors)
        print("%-7d %-5d %-10.3e %-10.3e %-10.3e %-8d" % (
            load, shift_of_load(load), sum(errors) / len(errors), worst, bound, floors))
        failed = failed or worst > bound
    print("REPORT FAIL" if failed else "REPORT PASS")
    return 1 if failed else 0


def selftest():
    checks = []

    def check(name, value, expected):
        checks.append((name, value == expected))
        if value != expected:
            print("FAIL %s: %r, expected %r" % (name, value, expected))

    check("rnd tie up", rnd(3, 1), 2)
    check("rnd tie down", rnd(-3, 1), -2)
    check("sat high", sat(32768, 16), 32767)
    check("sat low", sat(-40000, 16), -32768)

    table = rsqrt_table()
    check("table first", table[0], 65281)
    check("table last", table[127], 32832)
    check("table length", len(table), 128)

    check("shift at 256", shift_of_load(256), 4)
    check("shift at 1024", shift_of_load(1024), 3)
    check("shift at 32768", shift_of_load(32768), 0)
    check("pivot of one", pivot(1 << 28, 1024, 3), (4096, False))
    check("pivot floor", pivot(-5, 1024, 3)[1], True)

    corner = (-2048, -2048)
    vector = ([corner] * PORTS, [corner] * PORTS)
    entries = accumulate([vector])
    check("full-scale power", entries[r_entry(0, 0)], (1 << 23, 0))
    check("full-scale cross", entries[p_entry(3, 7)], (1 << 23, 0))
    e, rn = normalize(accumulate([vector] * VECTORS))
    check("full-scale exponent", e, 12)
    check("full-scale diagonal", rn[r_entry(5, 5)], (24576, 0))

    bare = solve([(0, 0)] * ENTRIES, LOAD_RESET)
    check("bare load pivot", bare['rs'][7], 23170)
    check("bare load inverse", bare['Ri'][7][7], (16383, 0))
    check("bare load exponent", bare['X'], -16)

    # Quiet subband at a load of 2^13
    quiet = solve([(0, 0)] * ENTRIES, 8192)
    check("quiet pivot", quiet['rs'][0], 32767)
    check("quiet inverse", quiet['Ri'][0][0], (32766, 0))
    check("quiet trailer", coefficient_packet(0x123, quiet)[129], 0x2000012300000001)

    # Weak port 0 beside 15 full-scale ports
    def weak_port(amplitude):
        x = [(-amplitude, -amplitude)] + [corner] * (PORTS - 1)
        return [(x, [(0, 0)] * PORTS)] * VECTORS

    _, rn = normalize(accumulate(weak_port(13)))
    weak = solve(rn, 8192)
    check("weak port power", rn[r_entry(0, 0)], (1, 0))
    check("weak port cross", rn[r_entry(1, 0)], (156, 0))
    check("weak port inverse", weak['Ri'][0][0], (32767, 0))
    check("weak port clamps", weak['clamped'], [(0, 0)])
    check("weak port trailer", coefficient_packet(0x123, weak)[129], 0x2000012300000002)

    _, rn = normalize(accumulate(weak_port(9)))
    weak = solve(rn, 8192)
    check("weaker port trailer", coefficient_packet(0x123, weak)[129], 0x2000012300000003)
    check("weaker port parsed", parse_packet(coefficient_packet(0x123, weak))['saturated'], True)

    generator = random.Random(7)
    _, rn = normalize(accumulate(random_vectors(generator)))
    solved = solve(rn, LOAD_RESET)
    packet = coefficient_packet(0x5A3, solved)
    parsed = parse_packet(packet)
    check("packet header", packet[0], 0x100005A300F10000)
    check("packet first beat", packet[1], 0xE3021B171A8E31C7)
    check("packet trailer", packet[129], 0x200005A300000000)
    check("packet length", len(packet), 130)
    check("packet index", parsed['index'], 0x5A3)
    check("packet exponent", parsed['X'], solved['X'])
    check("packet coefficients", parsed['c16'], solved['c16'])
    check("packet floor", parsed['floor'], solved['floor'])

    block = Block()
    beats = subband_beats(0x5A3, random_vectors(generator))
    packets, events = block.run([config_beat(0x00, 31)] + beats)
    check("block holds A", (packets, events), ([], EVENT_LOAD_REFUSED))

    failures = sum(not passed for _, passed in checks)
    print("SELFTEST %s (%d checks, %d failed)" % ("FAIL" if failures else "PASS", len(checks), failures))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--report", action="store_true")
    arguments = parser.parse_args()
    status = 0
    if arguments.selftest:
        status |= selftest()
    if arguments.report:
        status |= report()
    if not (arguments.selftest or arguments.report):
        parser.print_help()
    return status


if __name__ == "__main__":
    sys.exit(main())
