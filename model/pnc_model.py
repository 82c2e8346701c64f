"""Soapstone-PNC bit-exact reference model."""

import argparse
import collections
import dataclasses
import os
import sys

# Sizes and formats
SIZE_CODES = {0: 96, 1: 192, 2: 384, 3: 768}
GROUP_CODES = {0: 2, 1: 4, 2: 8}
GROUP_SIZE_CODES = {0: 2, 1: 4}
TWIDDLE_WORDS = 256
ANGLE_BITS = 24
ANGLE_TURN = 1 << ANGLE_BITS
CORDIC_BITS = 26
CORDIC_SCALE = 19898
SQRT3_HALF = 28378
THIRD = 21846
THIRD_ANGLE = 21845

# Block floating point guards
RADIX3_GUARD = 3
RADIX2_GUARD = 2
DEROTATION_GUARD = 1
ICI_GUARD = 3

# Egress exponent range
EXPONENT_MIN = -256
EXPONENT_MAX = 255

# Register map
ID = 0x0000
STATUS = 0x0004
PILOT_SEED = (0x0010, 0x0014, 0x0018, 0x001C)
ICI_COEF = 0x0020
ALLOCATIONS = 0x0030
SYMBOLS = 0x0034
ERRORS = 0x0038
ID_VALUE = 0x504E4301
PILOT_SEED_RESET = 0x0001

# Saturations seen by sat16, for coverage reports
saturations = collections.Counter()


# Integer helpers

def sext(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat16(value):
    """Clamp to the 16-bit two's complement range."""
    if value > 32767:
        saturations["high"] += 1
        return 32767
    if value < -32768:
        saturations["low"] += 1
        return -32768
    return value


def leading_signs(value):
    """Bits below the sign bit of a 16-bit value that equal it (lsc)."""
    if value < 0:
        value = ~value
    return 15 - value.bit_length()


def block_count(samples):
    """Least leading-sign count over the I and Q parts of a block (L)."""
    return min(min(leading_signs(re), leading_signs(im)) for re, im in samples)


def block_shift(value, shift):
    """Shift left, or right with rounding half up."""
    if shift >= 0:
        return value << shift
    return (value + (1 << (-shift - 1))) >> -shift


def shift_sample(sample, shift):
    return block_shift(sample[0], shift), block_shift(sample[1], shift)


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def log2(value):
    return value.bit_length() - 1


# Complex helpers on (re, im) tuples

def cmul(z, w):
    """Complex product with rounding, 15 fraction bits in w."""
    re = (z[0] * w[0] - z[1] * w[1] + (1 << 14)) >> 15
    im = (z[0] * w[1] + z[1] * w[0] + (1 << 14)) >> 15
    return re, im


def exact_cmul(z, w):
    return z[0] * w[0] - z[1] * w[1], z[0] * w[1] + z[1] * w[0]


def conjugate(w):
    return w[0], -w[1]


def quarter_turn(z, inverse):
    """Multiply by W**(M/4): +j for the inverse DFT, -j for the forward DFT."""
    if inverse:
        return -z[1], z[0]
    return z[1], -z[0]


def sat_sample(z):
    return sat16(z[0]), sat16(z[1])


# CORDIC

ARCTANGENTS = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
               10430, 5215, 2608, 1304, 652, 326, 163, 81)


def check_cordic_range(x, y):
    limit = 1 << (CORDIC_BITS - 1)
    if not (-limit <= x < limit and -limit <= y < limit):
        raise OverflowError(f"CORDIC datapath overflow: x={x} y={y}")


def cordic_rotate(x, y, angle):
    """Rotate (x, y) by a 24-bit angle; the result carries the CORDIC gain."""
    angle %= ANGLE_TURN

    # Turn by the quarter turns in angle[23:22]
    for _ in range(angle >> 22):
        x, y = -y, x
    z = angle & ((1 << 22) - 1)

    # Iterate
    check_cordic_range(x, y)
    for i, step in enumerate(ARCTANGENTS):
        d = 1 if z >= 0 else -1
        x, y = x - d * (y >> i), y + d * (x >> i)
        z -= d * step
        check_cordic_range(x, y)
    return x, y


def cordic_vector(x, y):
    """Angle of (x, y) as a 24-bit angle."""

    # Fold the left half plane
    z = 0
    if x < 0:
        x, y = -x, -y
        z = 0x800000

    # Iterate
    check_cordic_range(x, y)
    for i, step in enumerate(ARCTANGENTS):
        d = 1 if y < 0 else -1
        x, y = x - d * (y >> i), y + d * (x >> i)
        z -= d * step
        check_cordic_range(x, y)
    return z % ANGLE_TURN


def rot(angle):
    """Unit vector at a 24-bit angle, 15 fraction bits (twiddles and w0)."""
    x, y = cordic_rotate(CORDIC_SCALE << 4, 0, angle)
    return tuple(max(-32767, min(32767, (v + 8) >> 4)) for v in (x, y))


# Twiddle table

def twiddle_angle(k):
    """24-bit angle of k / 768 of a turn."""
    return (k * 65536 + 1) // 3


def twiddle_table():
    """Words 0 to 255 as (T1, T2), T1[i] = rot(A(i)) and T2[i] = rot(A(2i))."""
    return [(rot(twiddle_angle(i)), rot(twiddle_angle(2 * i)))
            for i in range(TWIDDLE_WORDS)]


def radix2_twiddle_word(s, m, n):
    """Table word of radix-2 stage s for element m, and whether j turns it."""
    if s == n - 1:
        return 0, False
    l = n - 1 - s
    cleared = m & ~(1 << (s + 1))
    e = bit_reverse(cleared >> (s + 1), l) << s
    return (3 * e) << (8 - n), bool((m >> (s + 1)) & 1)


def stage_twiddle(word, inverse):
    return word if inverse else conjugate(word)


# Transform

def radix3_stage(x, exponent, inverse, table, record=None):
    """Radix-3 stage on natural-order input, into three sub-sequences V[r][m]."""
    N = len(x) // 3
    d = 8 - log2(N)

    # Apply the block shift of the block read
    shift = block_count(x) - RADIX3_GUARD
    V = [[None] * N for _ in range(3)]
    for m in range(N):
        a, b, c = (shift_sample(x[m + i * N], shift) for i in range(3))

        # Form the three-point sums
        s1 = (b[0] + c[0], b[1] + c[1])
        s2 = (b[0] - c[0], b[1] - c[1])
        y0 = sat_sample((a[0] + s1[0], a[1] + s1[1]))
        u = (a[0] - (s1[0] >> 1), a[1] - (s1[1] >> 1))
        v = tuple((part * SQRT3_HALF + (1 << 14)) >> 15 for part in s2)
        jv = quarter_turn(v, inverse)
        z1 = (u[0] + jv[0], u[1] + jv[1])
        z2 = (u[0] - jv[0], u[1] - jv[1])

        # Multiply outputs 1 and 2 by W**m and W**2m
        t1, t2 = table[m << d]
        V[0][m] = y0
        V[1][m] = sat_sample(cmul(z1, stage_twiddle(t1, inverse)))
        V[2][m] = sat_sample(cmul(z2, stage_twiddle(t2, inverse)))
    if record is not None:
        record.append(("radix3", shift, exponent - shift))
    return V, exponent - shift


def radix2_stage(V, exponent, s, inverse, table, record=None):
    """Radix-2 stage s, span 2**s, on each sub-sequence in place."""
    N = len(V[0])
    n = log2(N)
    h = 1 << s

    # Apply the block shift of the block read
    shift = min(block_count(sub) for sub in V) - RADIX2_GUARD
    result = [list(sub) for sub in V]
    for r in range(3):
        for m in range(N):
            if m & h:
                continue
            a = shift_sample(V[r][m], shift)
            b = shift_sample(V[r][m + h], shift)

            # Multiply by the twiddle, then add and subtract
            word, turned = radix2_twiddle_word(s, m, n)
            w = stage_twiddle(table[word][0], inverse)
            if turned:
                w = quarter_turn(w, inverse)
            p = cmul(b, w)
            result[r][m] = sat_sample((a[0] + p[0], a[1] + p[1]))
            result[r][m + h] = sat_sample((a[0] - p[0], a[1] - p[1]))
    if record is not None:
        record.append((f"radix2 s={s}", shift, exponent - shift))
    return result, exponent - shift


def transform(x, exponent, inverse, table, record=None):
    """DFT of M = 3 * 2**n points without 1/M; returns Y in natural order."""
    N = len(x) // 3
    n = log2(N)
    V, exponent = radix3_stage(x, exponent, inverse, table, record)
    for s in range(n - 1, -1, -1):
        V, exponent = radix2_stage(V, exponent, s, inverse, table, record)

    # Return the output layout in natural order
    Y = [None] * len(x)
    for r in range(3):
        for m in range(N):
            Y[3 * bit_reverse(m, n) + r] = V[r][m]
    return Y, exponent


# Ingress and egress beats

@dataclasses.dataclass
class Header:
    size_code: int
    slot: int
    exponent: int
    groups_code: int
    group_size_code: int
    reserved: int

    @property
    def size(self):
        return SIZE_CODES[self.size_code]

    @property
    def groups(self):
        return GROUP_CODES[self.groups_code]

    @property
    def group_size(self):
        return GROUP_SIZE_CODES[self.group_size_code]

    @property
    def malformed(self):
        return self.groups_code == 3 or self.reserved == 1


def parse_header(beat):
    return Header(size_code=(beat >> 51) & 3,
                  slot=(beat >> 53) & 3,
                  exponent=sext(beat >> 55, 5),
                  groups_code=(beat >> 60) & 3,
                  group_size_code=(beat >> 62) & 1,
                  reserved=(beat >> 63) & 1)


def ingress_beat(re, im, gain, first=0, last=0, eos=0, header=None):
    beat = (re & 0xFFFF) | (im & 0xFFFF) << 16 | (gain & 0xFFFF) << 32
    beat |= first << 48 | last << 49 | eos << 50
    if header is not None:
        beat |= header.size_code << 51 | header.slot << 53
        beat |= (header.exponent & 0x1F) << 55 | header.groups_code << 60
        beat |= header.group_size_code << 62 | header.reserved << 63
    return beat


def egress_beat(sample, gain, first, last, eos, size_code, slot, exponent):
    beat = (sample[0] & 0xFFFF) | (sample[1] & 0xFFFF) << 16 | gain << 32
    beat |= first << 48 | last << 49 | eos << 50
    beat |= size_code << 51 | slot << 53 | (exponent & 0x1FF) << 55
    return beat


def beat_sample(beat):
    return sext(beat, 16), sext(beat >> 16, 16)


# Lane passes

def lane_load(beats):
    """Samples, block exponent and mean gain of one allocation."""
    header = parse_header(beats[0])
    samples = [beat_sample(beat) for beat in beats]

    # Sum the gain and take the mean over M = 3 * 2**n
    total = sum((beat >> 32) & 0xFFFF for beat in beats)
    n = log2(len(beats) // 3)
    gain = min(65535, ((total >> n) * THIRD) >> 16)
    return header, samples, header.exponent, gain


def pilot_positions(M, G, S):
    """Sample indices of each pilot group."""
    D = M // G
    return [[g * D + D // 2 - S // 2 + j for j in range(S)] for g in range(G)]


def pilot_correlator(x, pilot_bits, G, S):
    """Correlation of each pilot group of the unshifted pass-2 output."""
    correlations = []
    for group in pilot_positions(len(x), G, S):
        re = im = 0
        for t in group:

            # Remove the pilot's j**t and sign
            q = x[t] if t % 2 == 0 else (x[t][1], -x[t][0])
            if pilot_bits[t]:
                q = (-q[0], -q[1])
            re += q[0]
            im += q[1]
        correlations.append((re, im))
    return correlations


def weighted_correlations(correlations):
    """1-2-1 sum of each group with its neighbors, an edge group standing in for a missing one."""
    G = len(correlations)
    sums = []
    for g in range(G):
        before = correlations[max(g - 1, 0)]
        after = correlations[min(g + 1, G - 1)]
        sums.append(tuple(before[i] + 2 * correlations[g][i] + after[i] for i in range(2)))
    return sums


def phase_estimator(correlations, weighted_pilots=False):
    """Angles of the pilot groups, common phase and its correction w0."""

    # Weight the correlations in the ECO
    if weighted_pilots:
        correlations = weighted_correlations(correlations)

    # Take each angle and remove the pilots' pi/4
    theta = []
    for re, im in correlations:
        angle = cordic_vector(re << 2, im << 2)
        theta.append((((angle + 128) >> 8) - 0x2000) % 65536)

    # Average the angles relative to the first
    spread = sum(sext(angle - theta[0], 16) for angle in theta)
    theta_mean = (theta[0] + (spread >> log2(len(theta)))) % 65536
    w0 = rot((-theta_mean << 8) % ANGLE_TURN)
    return theta, theta_mean, w0


def phase_interpolator(theta, M):
    """24-bit angle of every sample, linear between the group centers."""
    G = len(theta)
    D = M // G
    jd = log2(D // 3)
    centers = [g * D + D // 2 for g in range(G)]
    slopes = [(sext(theta[g + 1] - theta[g], 16) * THIRD_ANGLE) >> (jd + 8)
              for g in range(G - 1)]
    phi = []
    for t in range(M):
        if t < centers[0]:
            angle = theta[0] << 8
        elif t >= centers[G - 1]:
            angle = theta[G - 1] << 8
        else:
            g = (t - centers[0]) // D
            angle = (theta[g] << 8) + (t - centers[g]) * slopes[g]
        phi.append(angle % ANGLE_TURN)
    return phi


def derotator(x, exponent, theta_mean, phi):
    """Rotate every sample by the common phase less its own angle."""
    shift = block_count(x) - DEROTATION_GUARD
    result = []
    for t, sample in enumerate(x):
        v = shift_sample(sample, shift)
        angle = ((theta_mean << 8) - phi[t]) % ANGLE_TURN
        rx, ry = cordic_rotate(v[0] << 4, v[1] << 4, angle)

        # Remove the CORDIC gain
        result.append(tuple(sat16((part * CORDIC_SCALE + (1 << 18)) >> 19)
                            for part in (rx, ry)))
    return result, exponent - shift


def ici_taps(coefficients):
    """Side taps C_M1 and C_P1 from ICI_COEF."""
    parts = [sext(coefficients >> (8 * i), 8) for i in range(4)]
    return (parts[0], parts[1]), (parts[2], parts[3])


def ici_canceller(Y, exponent, w0, coefficients):
    """Common phase and three-tap ICI correction of the pass-5 output."""
    shift = block_count(Y) - ICI_GUARD
    M = len(Y)
    shifted = [(0, 0)] + [shift_sample(sample, shift) for sample in Y] + [(0, 0)]
    before, after = ici_taps(coefficients)
    Z = []
    for k in range(M):
        center = exact_cmul(w0, shifted[k + 1])
        low = exact_cmul(before, shifted[k])
        high = exact_cmul(after, shifted[k + 2])
        Z.append(tuple(sat16((center[i] + ((low[i] + high[i]) << 8) + (1 << 14)) >> 15)
                       for i in range(2)))
    return Z, exponent - shift


def lane_unload(y, exponent, gain, size_code):
    """Egress beats of the lane, normalized, with EOS and SLOT as 0."""
    count = block_count(y)
    exponent = max(EXPONENT_MIN, min(EXPONENT_MAX, exponent - count))
    M = len(y)
    return [egress_beat((re << count, im << count), gain, int(t == 0),
                        int(t == M - 1), 0, size_code, 0, exponent)
            for t, (re, im) in enumerate(y)]


def lane_ici_coefficients(ici_coefficients, size_code, small_allocation_taps=False):
    """ICI_COEF as the lane takes it with the header: zero for a 96 (SIZE 0) in the metal ECO."""
    if small_allocation_taps and size_code == 0:
        return 0
    return ici_coefficients


def pnc_lane(beats, pilot_bits, ici_coefficients, table, record=None, weighted_pilots=False,
             small_allocation_taps=False):
    """One allocation through every pass of a lane: M ingress beats in, M egress beats out."""

    # Pass 1: load, and in the metal ECO clear the side taps of a 96
    header, x, exponent, gain = lane_load(beats)
    ici_coefficients = lane_ici_coefficients(ici_coefficients, header.size_code, small_allocation_taps)
    if record is not None:
        record.append(("load", None, exponent))

    # Pass 2: inverse DFT
    x, exponent = transform(x, exponent, True, table, record)

    # Pass 3: pilots and angles
    correlations = pilot_correlator(x, pilot_bits, header.groups, header.group_size)
    theta, theta_mean, w0 = phase_estimator(correlations, weighted_pilots)
    if record is not None:
        record.append(("estimate", theta, theta_mean, w0))

    # Pass 4: interpolate and derotate
    phi = phase_interpolator(theta, len(x))
    before = exponent
    x, exponent = derotator(x, exponent, theta_mean, phi)
    if record is not None:
        record.append(("derotation", before - exponent, exponent))

    # Pass 5: forward DFT
    Y, exponent = transform(x, exponent, False, table, record)

    # Pass 6: common phase and ICI
    before = exponent
    Z, exponent = ici_canceller(Y, exponent, w0, ici_coefficients)
    if record is not None:
        record.append(("ici", before - exponent, exponent))

    # Pass 7: inverse DFT
    y, exponent = transform(Z, exponent, True, table, record)

    # Pass 8: unload
    return lane_unload(y, exponent, gain, header.size_code)


# Top

def pilot_sequence(seed, M):
    """Pilot bits b_t of an allocation from the 15-bit seed of its slot."""
    state = seed & 0x7FFF
    bits = []
    for _ in range(M):
        bit = ((state >> 14) ^ (state >> 13)) & 1
        bits.append(bit)
        state = ((state << 1) | bit) & 0x7FFF
    return bits


@dataclasses.dataclass
class Allocation:
    header: Header
    beats: list
    seed: int
    ici_coefficients: int
    closes_symbol: bool = False


@dataclasses.dataclass
class TopResult:
    egress: list
    registers: dict
    allocations: list

    def read(self, address):
        """Value a register read returns once the traffic has drained."""
        return self.registers.get(address & 0xFFFC, 0)


def write_register(registers, address, data):
    """Apply one write to the RW registers; other addresses ignore it."""
    address &= 0xFFFC
    if address in PILOT_SEED:
        registers[address] = data & 0x7FFF
    elif address == ICI_COEF:
        registers[address] = data & 0xFFFFFFFF


def register_file(writes):
    """Register values after the writes, in order, from their reset values."""
    registers = {ID: ID_VALUE, STATUS: 0, ICI_COEF: 0,
                 ALLOCATIONS: 0, SYMBOLS: 0, ERRORS: 0}
    for address in PILOT_SEED:
        registers[address] = PILOT_SEED_RESET
    for address, data in writes:
        write_register(registers, address, data)
    return registers


def pnc_top(ingress, writes=(), table=None, weighted_pilots=False, small_allocation_taps=False,
            timed_writes=()):
    """Egress beats, in order, and final registers for a list of ingress beats.

    writes are applied before the traffic, and each of timed_writes, an (ingress beat index,
    address, data) triple, just before its beat. weighted_pilots gives the ECO design, and both
    options give the metal ECO design.
    """
    table = table or twiddle_table()
    registers = register_file(writes)
    pending = collections.defaultdict(list)
    for index, address, data in timed_writes:
        pending[index].append((address, data))
    errors = collections.Counter()
    accepted = []
    open_symbol = []
    current = None
    count = 0

    def close_symbol():
        if open_symbol:
            open_symbol[-1].closes_symbol = True
            open_symbol.clear()

    for index, beat in enumerate(ingress):
        for address, data in pending.pop(index, ()):
            write_register(registers, address, data)
        first = (beat >> 48) & 1
        last = (beat >> 49) & 1
        eos = (beat >> 50) & 1

        # Drop a beat outside an allocation
        if current is None and not first:
            errors["DROPPED"] += 1
            continue

        # Open an allocation on FIRST
        framing = False
        if current is None:
            header = parse_header(beat)
            current = Allocation(header, [], registers[PILOT_SEED[header.slot]],
                                 registers[ICI_COEF])
            count = 0
            if header.malformed:
                errors["HEADER"] += 1

            # Close the open symbol on a slot out of order
            elif open_symbol and header.slot <= open_symbol[-1].header.slot:
                errors["ORDER"] += 1
                close_symbol()
            if not header.malformed:
                open_symbol.append(current)
                accepted.append(current)
        elif first:
            framing = True

        # Frame by count
        current.beats.append(beat)
        count += 1
        if count == current.header.size:
            framing |= not last
            if eos and not current.header.malformed:
                close_symbol()
            current = None
        else:
            framing |= bool(last)
        if framing:
            errors["FRAMING"] += 1

    if pending:
        raise ValueError(f"timed writes after the last ingress beat, at beats {sorted(pending)}")

    # Run every accepted allocation through its lane
    egress = []
    symbols = 0
    for allocation in accepted:
        header = allocation.header
        bits = pilot_sequence(allocation.seed, header.size)
        beats = pnc_lane(allocation.beats, bits, allocation.ici_coefficients, table,
                         weighted_pilots=weighted_pilots, small_allocation_taps=small_allocation_taps)
        beats = [beat | header.slot << 53 for beat in beats]
        if allocation.closes_symbol:
            beats[-1] |= 1 << 50
            symbols += 1
        egress.extend(beats)

    # Hold back the last allocation of a symbol that is still open
    if open_symbol and accepted:
        del egress[-accepted[-1].header.size:]

    # Update the counters
    registers[ALLOCATIONS] = len(accepted) & 0xFFFFFFFF
    registers[SYMBOLS] = symbols & 0xFFFFFFFF
    registers[ERRORS] = (min(errors["DROPPED"], 255)
                         | min(errors["FRAMING"], 255) << 8
                         | min(errors["ORDER"], 255) << 16
                         | min(errors["HEADER"], 255) << 24)
    return TopResult(egress, registers, accepted)


# Pass trace of a case, for debugging against the RTL

def read_hex(path):
    """Values of a $readmemh file after its leading count."""
    values = []
    with open(path) as file:
        for line in file:
            values.extend(int(word, 16) for word in line.split("//")[0].split())
    return values[1:]


def main():
    parser = argparse.ArgumentParser(description="Print the passes of every allocation of a test case.")
    parser.add_argument("case", help="case path without suffix, for example tests/cases/short")
    parser.add_argument("--weighted-pilots", action="store_true",
                        help="weight each pilot correlation 1-2-1 with its neighbors (the ECO)")
    parser.add_argument("--small-allocation-taps", action="store_true",
                        help="take zero side taps for a 96-subcarrier allocation, whatever ICI_COEF holds "
                             "(the metal ECO, together with --weighted-pilots)")
    arguments = parser.parse_args()
    ingress = read_hex(f"{arguments.case}.in.hex")
    pairs = read_hex(f"{arguments.case}.cfg.hex")
    writes = list(zip(pairs[0::2], pairs[1::2]))

    # Apply a case's timed writes, each just before its beat
    timed = []
    if os.path.exists(f"{arguments.case}.writes.hex"):
        words = read_hex(f"{arguments.case}.writes.hex")
        timed = [(index, address, data) for index, _, address, data in zip(*[iter(words)] * 4)]
    table = twiddle_table()
    result = pnc_top(ingress, writes, table, arguments.weighted_pilots, arguments.small_allocation_taps, timed)

    # Print the shift and exponent after every pass
    for index, allocation in enumerate(result.allocations):
        header = allocation.header
        taps = lane_ici_coefficients(allocation.ici_coefficients, header.size_code, arguments.small_allocation_taps)
        print(f"allocation {index}: slot {header.slot}, M {header.size}, G {header.groups}, "
              f"S {header.group_size}, EXP {header.exponent}, seed {allocation.seed:04x}, "
              f"ICI_COEF {allocation.ici_coefficients:08x}, taps {taps:08x}")
        record = []
        beats = pnc_lane(allocation.beats, pilot_sequence(allocation.seed, header.size),
                         allocation.ici_coefficients, table, record, arguments.weighted_pilots,
                         arguments.small_allocation_taps)
        for entry in record:
            if entry[0] == "estimate":
                theta, theta_mean, w0 = entry[1:]
                print(f"  theta {' '.join(f'{angle:04x}' for angle in theta)}, "
                      f"mean {theta_mean:04x}, w0 {w0}")
            elif entry[0] != "load":
                print(f"  {entry[0]:<12} shift {entry[1]:>3}, exponent {entry[2]}")
        print(f"  egress EXP {sext(beats[0] >> 55, 9)}, GAIN {(beats[0] >> 32) & 0xFFFF}")
    print(f"{len(result.egress)} egress beats, ERRORS {result.read(ERRORS):08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
