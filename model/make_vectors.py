"""Testbench vectors from the reference model."""

import argparse
import dataclasses
import pathlib
import sys

import numpy as np

import bank_schedule
import pnc_model as model

CASES_DIRECTORY = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
ECO_DIRECTORY = CASES_DIRECTORY / "eco"
METAL_DIRECTORY = CASES_DIRECTORY / "metal"
LATE_DIRECTORY = CASES_DIRECTORY / "late_writes"
LANE_TAPS_DIRECTORY = CASES_DIRECTORY / "lane_taps"
COMMAND = "python3 model/make_vectors.py"
ECO_COMMAND = f"{COMMAND} --eco"
METAL_COMMAND = f"{COMMAND} --metal"
LATE_COMMAND = f"{COMMAND} --late-writes"
LANE_TAPS_COMMAND = f"{COMMAND} --lane-taps"
SYMBOL_PERIOD = 9480
CYCLE_BUDGET = 60000

# Register settings
SEEDS = (0x1ACE, 0x2B0D, 0x3C5F, 0x0D21)
SIZES_ICI_COEF = 0xFD05_03FA

# Side taps of the small_taps case: C_M1 = -128 + 63j and C_P1 = 127 - 65j, every part nonzero
SMALL_TAPS_ICI_COEF = 0xBF7F_3F80

# ICI_COEF writes of the ici_header case, each timed against the FIRST beat of a 96
# An offset counts clk cycles from the write's completion to the acceptance of that beat, so
# a negative offset puts the header first. From -42 to -40 the header reaches its lane within
# a cycle of the written value, as a probe of the RTL showed. The values follow the configured
# one in turn.
ICI_HEADER_CONFIGURED = 0x9C3B_C561
ICI_HEADER_OFFSETS = (-56, -42, -41, -40, -1, 0, 1, 8)

# Late writes: the values before traffic, the values written late, and the bench's timing
# The late write is requested LATE_DELAY clk cycles after the checked allocation's FIRST beat
# is accepted. In the cases with a full symbol table, out_ready is held low until EGRESS_HOLD
# clk cycles after that write completes.
LATE_CONFIGURED_ICI_COEF = 0x10F0_E020
LATE_CONFIGURED_SEED = 0x1234
LATE_ICI_COEF = 0xE080_7F30
LATE_SEED = 0x0F0F
LATE_DELAY = 1000
EGRESS_HOLD = 200
BUSY_SLOT = 2
FULL_SLOT = 3

# Side taps of the lane taps cases, C_M1 = -91 + 60j and C_P1 = -61 + 90j, and their complement
# Every part of both values is nonzero, and each bit of ICI_COEF is 1 in one of the two.
LANE_TAPS_ICI_COEF = 0x5AC3_3CA5
LANE_TAPS_GAP = 1


@dataclasses.dataclass
class Reference:
    """Transmitted samples of one allocation, for the EVM of the test."""
    symbols: np.ndarray
    pilots: np.ndarray


@dataclasses.dataclass
class Case:
    name: str
    writes: list = dataclasses.field(default_factory=list)
    ingress: list = dataclasses.field(default_factory=list)
    references: list = dataclasses.field(default_factory=list)
    paced: bool = False
    register_reads: bool = False
    timed_writes: list = dataclasses.field(default_factory=list)
    late_write: tuple = None
    gaps: list = dataclasses.field(default_factory=list)

    def seed_of(self, slot):
        seeds = dict(self.writes)
        return seeds.get(model.PILOT_SEED[slot], model.PILOT_SEED_RESET)

    def add(self, samples, header, eos=False, gains=None):
        """Append one allocation as ingress beats."""
        M = header.size
        gains = [0x4000] * M if gains is None else gains
        for t, (re, im) in enumerate(samples):
            self.ingress.append(model.ingress_beat(
                re, im, int(gains[t]), first=int(t == 0), last=int(t == M - 1),
                eos=int(eos and t == M - 1), header=header if t == 0 else None))


# Stimulus

def pattern_codes(G, S):
    groups = {2: 0, 4: 1, 8: 2}[G]
    return groups, {2: 0, 4: 1}[S]


def make_header(M, slot, exponent, G, S):
    groups, group_size = pattern_codes(G, S)
    size_code = {v: k for k, v in model.SIZE_CODES.items()}[M]
    return model.Header(size_code, slot, exponent, groups, group_size, 0)


def modulated(rng, M, G, S, seed, order, phase_step=0.01, snr_db=35.0):
    """DFT-s-OFDM subcarriers of QPSK (order 4) or 16-QAM (order 16) with pilots and phase noise."""
    levels = np.array([-1.0, 1.0]) if order == 4 else np.array([-3.0, -1.0, 1.0, 3.0])
    symbols = rng.choice(levels, M) + 1j * rng.choice(levels, M)
    symbols /= np.sqrt(np.mean(np.abs(levels) ** 2) * 2)

    # Place the pi/2-BPSK pilots of the slot's sequence
    bits = model.pilot_sequence(seed, M)
    pilots = np.zeros(M, dtype=bool)
    for group in model.pilot_positions(M, G, S):
        for t in group:
            symbols[t] = np.exp(1j * np.pi / 4) * 1j ** (t % 2) * (1 - 2 * bits[t])
            pilots[t] = True

    # Apply a random-walk phase and white noise in time
    phase = rng.uniform(-0.5, 0.5) + np.cumsum(rng.normal(0.0, phase_step, M))
    noise = (rng.normal(0.0, 1.0, M) + 1j * rng.normal(0.0, 1.0, M)) * 10 ** (-snr_db / 20) / np.sqrt(2)
    received = symbols * np.exp(1j * phase) + noise
    return Reference(symbols, pilots), np.fft.fft(received)


def quantize(spectrum, peak):
    """Integer I and Q with the largest part at peak."""
    scale = peak / np.max(np.abs(np.concatenate([spectrum.real, spectrum.imag])))
    parts = np.clip(np.round(spectrum * scale), -32768, 32767)
    return [(int(value.real), int(value.imag)) for value in parts]


def random_gains(rng, M):
    mean = rng.uniform(8000, 40000)
    return np.clip(np.round(mean * rng.uniform(0.9, 1.1, M)), 0, 65535).astype(int)


def add_modulated(case, rng, M, slot, G, S, eos, order=4, exponent=None):
    """Append one realistic allocation, about 12 bits, with its reference."""
    reference, spectrum = modulated(rng, M, G, S, case.seed_of(slot), order)
    samples = quantize(spectrum, 2047 * rng.uniform(0.5, 1.0))
    exponent = int(rng.integers(-8, 1)) if exponent is None else exponent
    case.add(samples, make_header(M, slot, exponent, G, S), eos, random_gains(rng, M))
    case.references.append(reference)


def seed_writes(seeds):
    return [(model.PILOT_SEED[slot], seed) for slot, seed in enumerate(seeds)]


def twiddle(s, m, n, inverse):
    """Exact twiddle of radix-2 stage s for element m, as the model indexes it."""
    word, turned = model.radix2_twiddle_word(s, m, n)
    angle = 2 * np.pi * (word / 768 + (0.25 if turned else 0.0))
    return np.exp(1j * angle) if inverse else np.exp(-1j * angle)


def stage_peak_target(M, s, inverse):
    """Transform output whose stage-s input is one pair that grows by 2.41 in a part."""

    # Put a at 45 degrees where the twiddle is an eighth of a turn, and b where the
    # twiddle turns it onto the real axis, so a part of a + p is 1 + sqrt(2) times a part of a
    N = M // 3
    n = model.log2(N)
    h = 1 << s
    eighth = next(m for m in range(N) if not m & h and model.radix2_twiddle_word(s, m, n) == (96, False))
    V = np.zeros((3, N), dtype=complex)
    V[0][eighth] = 1 + 1j
    V[0][eighth + h] = (1 - 1j) if inverse else (1 + 1j)

    # Run the remaining stages in floating point
    for stage in range(s, -1, -1):
        span = 1 << stage
        for r in range(3):
            for m in range(N):
                if m & span:
                    continue
                p = V[r][m + span] * twiddle(stage, m, n, inverse)
                V[r][m], V[r][m + span] = V[r][m] + p, V[r][m] - p
    Y = np.zeros(M, dtype=complex)
    for r in range(3):
        for m in range(N):
            Y[3 * model.bit_reverse(m, n) + r] = V[r][m]
    return Y


def lane_shifts(record):
    """Block shifts of a lane run by (transform number, stage name) or pass name."""
    shifts = {}
    transform_number = 0
    for entry in record:
        name = entry[0]
        if name == "radix3":
            transform_number += 1
        if name.startswith("radix"):
            shifts[(transform_number, name)] = entry[1]
        elif name in ("derotation", "ici"):
            shifts[name] = entry[1]
    return shifts


def add_peak(case, table, M, slot, G, S, target, wanted, weighted_pilots=False):
    """Append the allocation, among scales of one octave, that gives the wanted block shift."""
    key, shift = wanted
    if target == "forward stage 0":
        time_signal = np.fft.ifft(stage_peak_target(M, 0, False))

        # Place consistent pilots so that every group angle, and so the derotation, is zero
        bits = model.pilot_sequence(case.seed_of(slot), M)
        level = np.max(np.abs(time_signal))
        for group in model.pilot_positions(M, G, S):
            for t in group:
                time_signal[t] = level * np.exp(1j * np.pi / 4) * 1j ** (t % 2) * (1 - 2 * bits[t])
        spectrum = np.fft.fft(time_signal)
    else:
        s = 1 if target == "inverse stage 1" else 0
        spectrum = np.fft.fft(stage_peak_target(M, s, True))
    header = make_header(M, slot, 0, G, S)
    for scale in np.linspace(1.0, 0.5, 64):
        samples = quantize(spectrum, 32767 * scale)
        beats = [model.ingress_beat(re, im, 0x8000, first=int(t == 0), header=header if t == 0 else None)
                 for t, (re, im) in enumerate(samples)]
        record = []
        model.pnc_lane(beats, model.pilot_sequence(case.seed_of(slot), M), 0, table, record, weighted_pilots)
        if lane_shifts(record).get(key) == shift:
            case.add(samples, header, eos=False, gains=[0x8000] * M)
            return
    raise RuntimeError(f"no scale gives block shift {shift} at {key} for M={M}")


def rotate_many(x, y, angles):
    """The model's CORDIC rotation of (x << 4, y << 4) by 24-bit angles, over numpy arrays."""
    x = np.asarray(x, dtype=np.int64) << 4
    y = np.asarray(y, dtype=np.int64) << 4
    angles = np.asarray(angles, dtype=np.int64) % model.ANGLE_TURN
    turns = angles >> 22
    for turn in range(1, 4):
        x, y = np.where(turns >= turn, -y, x), np.where(turns >= turn, x, y)
    z = angles & ((1 << 22) - 1)
    for i, step in enumerate(model.ARCTANGENTS):
        d = np.where(z >= 0, 1, -1)
        x, y = x - d * (y >> i), y + d * (x >> i)
        z = z - d * step
    return x, y


def on_rounding_tie(rotated):
    """Rotated parts whose gain removal, (x * 19898 + 2**18) >>> 19, lands exactly on a half."""

    # 19898 is twice an odd number, so a tie needs an odd multiple of 2**17
    return (rotated & 0x3FFFF) == 0x20000


def egress_after_derotation(derotated, exponent, w0, ici_coefficients, table):
    """Passes 5 to 8 of the model on a derotated 768."""
    Y, exponent = model.transform(derotated, exponent, False, table)
    Z, exponent = model.ici_canceller(Y, exponent, w0, ici_coefficients)
    y, exponent = model.transform(Z, exponent, True, table)
    return model.lane_unload(y, exponent, 0, 3)


def tie_reaches_egress(samples, pilot_bits, G, S, ici_coefficients, table, t, part, weighted_pilots=False):
    """Whether part 0 (I) or 1 (Q) of derotated sample t is a tie whose rounding shows at the egress."""
    M = len(samples)
    x, exponent = model.transform(samples, 0, True, table)
    theta, theta_mean, w0 = model.phase_estimator(model.pilot_correlator(x, pilot_bits, G, S), weighted_pilots)
    phi = model.phase_interpolator(theta, M)
    v = model.shift_sample(x[t], model.block_count(x) - model.DEROTATION_GUARD)
    rotated = model.cordic_rotate(v[0] << 4, v[1] << 4, ((theta_mean << 8) - phi[t]) % model.ANGLE_TURN)
    if not on_rounding_tie(np.int64(rotated[part])):
        return False

    # Round the tie down instead of up and compare the egress
    derotated, exponent = model.derotator(x, exponent, theta_mean, phi)
    lowered = list(derotated)
    lowered[t] = tuple(value - int(i == part) for i, value in enumerate(derotated[t]))
    return (egress_after_derotation(derotated, exponent, w0, ici_coefficients, table)
            != egress_after_derotation(lowered, exponent, w0, ici_coefficients, table))


def add_derotation_ties(case, rng, table, slot, weighted_pilots=False):
    """Append a 768 for each derotation product (I and Q of both rotators) that rounds a tie visibly."""
    M, G, S = 768, 8, 2
    pilot_bits = model.pilot_sequence(case.seed_of(slot), M)
    ici_coefficients = dict(case.writes).get(model.ICI_COEF, 0)

    # Take the sample angles of a constant
    # A lone bin-0 value of lsc 3 leaves the inverse DFT doubled in every sample and is
    # read doubled again by the derotation. With S = 2 the group correlations of such a
    # constant never cancel, so the angles hardly depend on the value, and the model
    # checks every tie that the search finds.
    correlations = model.pilot_correlator([(2048, 0)] * M, pilot_bits, G, S)
    theta, theta_mean, _ = model.phase_estimator(correlations, weighted_pilots)
    angles = np.array([((theta_mean << 8) - angle) % model.ANGLE_TURN
                       for angle in model.phase_interpolator(theta, M)])

    # Search values of lsc 3 and modulus below 4096
    # The forward DFT then reads the derotated block with a right shift of 2, so only a
    # tie that rounds up to 2 modulo 4 changes what it reads.
    found = {}
    for _ in range(100):
        re = rng.integers(2049, 4096, 4096) * rng.choice([-1, 1], 4096)
        im = rng.integers(-4095, 4096, 4096)
        inside = re * re + im * im < 4096 * 4096
        re, im = re[inside], im[inside]
        rotated_re, rotated_im = rotate_many((4 * re)[:, None], (4 * im)[:, None], angles[None, :])
        for part, rotated in enumerate((rotated_re, rotated_im)):
            for k, t in zip(*np.nonzero(on_rounding_tie(rotated))):
                product = 2 * int(t >= M // 2) + part
                derotated = (int(rotated[k, t]) * model.CORDIC_SCALE + (1 << 18)) >> 19
                if product in found or (derotated + 2) % 4 != 0:
                    continue
                samples = [(int(re[k]), int(im[k]))] + [(0, 0)] * (M - 1)
                if tie_reaches_egress(samples, pilot_bits, G, S, ici_coefficients, table, int(t), part,
                                      weighted_pilots):
                    found[product] = samples
        if len(found) == 4:
            break
    else:
        raise RuntimeError(f"derotation ties found for products {sorted(found)} only")

    for product in range(4):
        case.add(found[product], make_header(M, slot, 0, G, S), eos=True, gains=random_gains(rng, M))


# Cases

def workload_case():
    """Steady state: four symbols of four 768-subcarrier allocations."""
    case = Case("workload", writes=seed_writes(SEEDS))
    rng = np.random.default_rng(768)
    for symbol in range(4):
        for slot in range(4):
            order = 4 if (slot + symbol) % 2 == 0 else 16
            add_modulated(case, rng, 768, slot, 8, 4, eos=slot == 3, order=order)
    return case


def sizes_case():
    """Every size, one to four allocations a symbol, every pilot pattern."""
    case = Case("sizes", writes=seed_writes(SEEDS) + [(model.ICI_COEF, SIZES_ICI_COEF)])
    rng = np.random.default_rng(96)
    symbols = [[(96, 0)],
               [(192, 1), (384, 3)],
               [(96, 0), (768, 1), (192, 2)],
               [(384, 0), (192, 1), (96, 2), (96, 3)]]
    exponents = iter((-16, -9, -3, 0, 4, 15, -1, 7, -12, 2))
    index = 0
    for allocations in symbols:
        for position, (M, slot) in enumerate(allocations):
            G, S = bank_schedule.PILOT_PATTERNS[index % 6]
            add_modulated(case, rng, M, slot, G, S, eos=position == len(allocations) - 1,
                          order=4 if index % 2 else 16, exponent=next(exponents))
            index += 1
    return case


def late_early_case():
    """Four 768s, then three 96s and a 768, paced at one symbol a period."""
    case = Case("late_early", writes=seed_writes(SEEDS), paced=True)
    rng = np.random.default_rng(9480)
    for slot in range(4):
        add_modulated(case, rng, 768, slot, 8, 4, eos=slot == 3)
    for slot, M in enumerate((96, 96, 96, 768)):
        add_modulated(case, rng, M, slot, 8, 4, eos=slot == 3)
    return case


def single_slot_case():
    """Four 768s, then a 768 in slot 3 alone, slots 1 and 3, and four 768s, paced at one symbol a period."""
    case = Case("single_slot", writes=seed_writes(SEEDS), paced=True)
    rng = np.random.default_rng(7176)
    for slots in ((0, 1, 2, 3), (3,), (1, 3), (0, 1, 2, 3)):
        for position, slot in enumerate(slots):
            add_modulated(case, rng, 768, slot, 8, 4, eos=position == len(slots) - 1)
    return case


def add_plain(case, rng, slot, eos, size=96, groups_code=None, reserved=0):
    """Append one QPSK allocation (G = 4, S = 2, peak 1500) and return the index of its first beat."""
    header = make_header(size, slot, -4, 4, 2)
    if groups_code is not None:
        header.groups_code = groups_code
    header.reserved = reserved
    _, spectrum = modulated(rng, size, 4, 2, case.seed_of(slot), 4)
    start = len(case.ingress)
    case.add(quantize(spectrum, 1500), header, eos, random_gains(rng, size))
    return start


def add_malformed(case, rng):
    """Append each malformed-input case of the interface description, in 96s."""
    M = 96

    # Stray beats without FIRST: 300 drops, so DROPPED stops at 255
    for t in range(300):
        case.ingress.append(model.ingress_beat(t, -t, 7, last=t % 2, eos=int(t % 3 == 0)))

    # Slot 0: LAST on beat 10, FIRST and LAST on beat 20, no LAST on the 96th
    start = add_plain(case, rng, 0, eos=False)
    case.ingress[start + 10] |= 1 << 49
    case.ingress[start + 20] |= 1 << 48 | 1 << 49
    case.ingress[start + M - 1] &= ~(1 << 49)

    # Slot 1: FIRST with another header on beat 50, EOS closes the symbol
    start = add_plain(case, rng, 1, eos=True)
    case.ingress[start + 50] |= 1 << 48 | 3 << 51 | 3 << 53

    # Slot 2 opens a symbol without EOS
    add_plain(case, rng, 2, eos=False)

    # GROUPS = 3 in slot 3 with EOS: dropped, and its EOS leaves the symbol open
    add_plain(case, rng, 3, eos=True, groups_code=3)

    # Slot 1 after slot 2: the open symbol closes, slot 1 opens the next
    add_plain(case, rng, 1, eos=False)

    # Reserved bit set: dropped
    add_plain(case, rng, 2, eos=False, reserved=1)

    # Slot 1 after slot 1, then EOS
    add_plain(case, rng, 1, eos=True)

    # Slot 3 alone, closed by EOS
    add_plain(case, rng, 3, eos=True)


def malformed_case():
    """Each malformed-input case of the interface description."""
    case = Case("malformed", register_reads=True)
    add_malformed(case, np.random.default_rng(404))
    return case


def slots_case():
    """The malformed input, dropped allocations of every size, symbols that leave slots out, full symbols."""
    case = Case("slots", register_reads=True)
    rng = np.random.default_rng(4)
    add_malformed(case, rng)

    # Drop an allocation of each larger size, inside and between symbols
    add_plain(case, rng, 1, eos=True, size=192, groups_code=3)
    add_plain(case, rng, 0, eos=False, size=192)
    add_plain(case, rng, 0, eos=True, size=384, reserved=1)
    add_plain(case, rng, 2, eos=False)
    add_plain(case, rng, 2, eos=True, size=768, groups_code=3, reserved=1)
    add_plain(case, rng, 3, eos=True)

    # Send symbols that leave slots out
    # The lanes are taken in arrival order, so lane 0 has an allocation in every entry of the
    # four-symbol table and lane 1 in the first and third entries only.
    for symbol in ([(1, 96), (3, 192)], [(3, 96)], [(0, 96), (1, 96), (2, 192)], [(2, 96)], [(3, 192)]):
        for position, (slot, size) in enumerate(symbol):
            add_plain(case, rng, slot, eos=position == len(symbol) - 1, size=size)

    # Fill four symbols, so that a held egress backs up every lane
    for symbol in range(4):
        for slot in range(4):
            add_plain(case, rng, slot, eos=slot == 3)
    return case


def growth_case(weighted_pilots=False):
    """Full-scale tones and impulses at every size, edge values and peaks of every guard."""
    case = Case("growth", writes=seed_writes(SEEDS))
    rng = np.random.default_rng(32767)
    sizes = (96, 192, 384, 768)
    patterns = iter(bank_schedule.PILOT_PATTERNS * 2)

    # Tones at full scale, each part reaching 32767
    for slot, M in enumerate(sizes):
        t = np.arange(M)
        tone = 32767 * np.exp(2j * np.pi * (slot + 1) * t / M)
        samples = [(int(round(v.real)), int(round(v.imag))) for v in tone]
        gains = [0xFFFF] * M if slot == 3 else random_gains(rng, M)
        case.add(samples, make_header(M, slot, 15 if slot == 0 else -2, *next(patterns)),
                 eos=slot == 3, gains=gains)

    # Impulses at the 16-bit limits
    for slot, M in enumerate(sizes):
        samples = [(0, 0)] * M
        samples[(37 * (slot + 1)) % M] = (-32768, 32767)
        case.add(samples, make_header(M, slot, -16 if slot == 1 else 3, *next(patterns)),
                 eos=slot == 3, gains=random_gains(rng, M))

    # All-zero allocation at the lowest exponent, a constant, full-scale noise
    case.add([(0, 0)] * 96, make_header(96, 0, -16, 8, 4), gains=[0] * 96)
    case.add([(-32768, -32768)] * 192, make_header(192, 1, 0, 2, 2), gains=random_gains(rng, 192))
    noise = rng.integers(-32768, 32768, size=(384, 2))
    case.add([(int(re), int(im)) for re, im in noise], make_header(384, 2, 5, 4, 4), eos=True,
             gains=random_gains(rng, 384))

    # Peaks that take the right shift of radix-2, derotation and ICI to their largest
    table = model.twiddle_table()
    add_peak(case, table, 96, 0, 4, 2, "inverse stage 1", ((1, "radix2 s=0"), -2), weighted_pilots)
    add_peak(case, table, 192, 1, 4, 4, "inverse stage 0", ("derotation", -1), weighted_pilots)
    add_peak(case, table, 384, 2, 2, 2, "forward stage 0", ("ici", -3), weighted_pilots)
    case.ingress[-1] |= 1 << 50
    return case


def levels_case(weighted_pilots=False):
    """Every block count at the load, an all-zero 96 at the top EXP, and derotation rounding ties."""
    case = Case("levels", writes=seed_writes(SEEDS))
    rng = np.random.default_rng(19898)
    patterns = iter(bank_schedule.PILOT_PATTERNS * 3)

    # Send noise at each load block count, from full scale down to 0 and -1 alone
    for count in range(16):
        bound = 1 << (15 - count)
        noise = rng.integers(-bound, bound, size=(96, 2))
        noise[rng.integers(96)][0] = -bound
        samples = [(int(re), int(im)) for re, im in noise]
        assert model.block_count(samples) == count
        case.add(samples, make_header(96, 0, 15 - 2 * count, *next(patterns)), eos=True,
                 gains=random_gains(rng, 96))

    # Send zeros at EXP 15, so that every pass counts 15 and the egress EXP is -257 before the clamp
    case.add([(0, 0)] * 96, make_header(96, 0, 15, *next(patterns)), eos=True, gains=random_gains(rng, 96))

    # Send a derotation tie for each product
    add_derotation_ties(case, rng, model.twiddle_table(), 0, weighted_pilots)
    return case


def short_case():
    """A single 96-subcarrier allocation at the reset register values."""
    case = Case("short")
    rng = np.random.default_rng(1)
    add_modulated(case, rng, 96, 0, 4, 2, eos=True)
    return case


def orders_case():
    """Every order of two allocation sizes, four allocations a symbol."""
    case = Case("orders", writes=seed_writes(SEEDS))
    rng = np.random.default_rng(1536)
    sizes = [96 << code for code in bank_schedule.SIZE_SEQUENCE]
    for index, M in enumerate(sizes):
        slot = index % 4
        G, S = bank_schedule.PILOT_PATTERNS[index % 6]
        add_modulated(case, rng, M, slot, G, S, eos=slot == 3 or index == len(sizes) - 1,
                      order=4 if index % 2 else 16)
    return case


def four_writers_case():
    """Two symbols of four 96s, then two of four 768s."""

    # A lane writes its allocation of the third symbol once the reader drains its region of
    # the first, so with the egress held all four lanes then write together.
    case = Case("four_writers", writes=seed_writes(SEEDS))
    rng = np.random.default_rng(3072)
    for M in (96, 96, 768, 768):
        for slot in range(4):
            add_modulated(case, rng, M, slot, 8, 4, eos=slot == 3)
    return case


def small_taps_case():
    """96s among larger allocations in every lane, with every side tap part nonzero (metal ECO)."""

    # The lanes are taken in arrival order, so the position in a symbol is the lane. Every
    # lane has a 96, and within a lane a 96 follows each larger size and a 96, and each
    # larger size follows a 96, so the taps are cleared and taken again in both directions.
    case = Case("small_taps", writes=seed_writes(SEEDS) + [(model.ICI_COEF, SMALL_TAPS_ICI_COEF)])
    rng = np.random.default_rng(2026)
    symbols = [[(0, 768), (1, 96), (2, 384), (3, 96)],
               [(0, 96), (1, 192), (2, 96), (3, 768)],
               [(0, 384), (1, 96), (2, 192), (3, 96)],
               [(0, 96), (1, 96), (2, 768), (3, 192)],
               [(2, 96)],
               [(1, 192), (3, 96)]]
    index = 0
    for allocations in symbols:
        for position, (slot, M) in enumerate(allocations):
            G, S = bank_schedule.PILOT_PATTERNS[index % 6]
            add_modulated(case, rng, M, slot, G, S, eos=position == len(allocations) - 1,
                          order=4 if index % 2 else 16)
            index += 1
    return case


def tap_values(rng, count, previous):
    """ICI_COEF values with every part nonzero, each part differing from the value before."""
    values = []
    for _ in range(count):
        while True:
            parts = rng.integers(-128, 128, 4)
            old = [model.sext(previous >> (8 * i), 8) for i in range(4)]
            if all(parts != 0) and all(abs(parts) >= 16) and all(parts != old):
                break
        previous = sum((int(part) & 0xFF) << (8 * i) for i, part in enumerate(parts))
        values.append(previous)
    return values


def ici_header_case():
    """ICI_COEF writes that complete around the FIRST beat of a 96, each followed by a 192 (metal ECO)."""

    # A symbol holds a 192, a 96 with a write, a 192 that takes its value, and a 96 with a
    # write, and a lone 192 ends the case. The 96s go to lanes 1 and 3, which have finished
    # their last 96 by then, so each header enters its lane at once. The bench sends each
    # 192's header only after the write before it has completed, so no write meets any
    # header but its 96's, and only the order of a 96 and its write is free.
    case = Case("ici_header", writes=seed_writes(SEEDS) + [(model.ICI_COEF, ICI_HEADER_CONFIGURED)],
                register_reads=True)
    rng = np.random.default_rng(9696)
    values = iter(tap_values(rng, len(ICI_HEADER_OFFSETS), ICI_HEADER_CONFIGURED))
    offsets = iter(ICI_HEADER_OFFSETS)
    symbols = [(192, 96, 192, 96)] * (len(ICI_HEADER_OFFSETS) // 2) + [(192,)]
    index = 0
    for sizes in symbols:
        for slot, M in enumerate(sizes):
            if M == 96:
                case.timed_writes.append((len(case.ingress), next(offsets), model.ICI_COEF, next(values)))
            G, S = bank_schedule.PILOT_PATTERNS[index % 6]
            add_modulated(case, rng, M, slot, G, S, eos=slot == len(sizes) - 1, order=4 if index % 2 else 16)
            index += 1
    return case


def late_case(name, slot, address, data, full):
    """One allocation whose register changes long after its FIRST beat is accepted."""

    # With the lane busy, a 768 in slot 0 goes first and the 192 behind it waits for lane 0.
    # With the symbol table full, four one-allocation symbols of a 96 take its four entries
    # while out_ready is low, and the 192 waits for an entry.
    writes = [(model.ICI_COEF, LATE_CONFIGURED_ICI_COEF), (model.PILOT_SEED[slot], LATE_CONFIGURED_SEED)]
    case = Case(name, writes=writes)
    rng = np.random.default_rng(0x1234 + slot)
    if full:
        for _ in range(4):
            add_modulated(case, rng, 96, 0, 8, 4, eos=True)
    else:
        add_modulated(case, rng, 768, 0, 8, 4, eos=True)
    hold = EGRESS_HOLD if full else None
    case.late_write = (len(case.ingress), LATE_DELAY, address, data, hold)
    add_modulated(case, rng, 192, slot, 8, 4, eos=True)
    return case


def busy_ici_case():
    """ICI_COEF written while the 192's header waits for lane 0."""
    return late_case("busy_ici", BUSY_SLOT, model.ICI_COEF, LATE_ICI_COEF, full=False)


def busy_seed_case():
    """PILOT_SEED2 written while the 192's header waits for lane 0."""
    return late_case("busy_seed", BUSY_SLOT, model.PILOT_SEED[BUSY_SLOT], LATE_SEED, full=False)


def full_ici_case():
    """ICI_COEF written while the 192's header waits for a symbol table entry."""
    return late_case("full_ici", FULL_SLOT, model.ICI_COEF, LATE_ICI_COEF, full=True)


def full_seed_case():
    """PILOT_SEED3 written while the 192's header waits for a symbol table entry."""
    return late_case("full_seed", FULL_SLOT, model.PILOT_SEED[FULL_SLOT], LATE_SEED, full=True)


def lane_taps_case(name, ici_coef):
    """A 192 and three 384s, then four 192s, each of the 192s after an idle cycle."""

    # The first symbol's headers enter idle lanes at once. Each header of the second symbol
    # waits for its lane, which is still busy with the first symbol's allocation, and the
    # idle cycle before it makes that wait an odd count of cycles, as a probe of the RTL
    # showed. Every lane then takes ICI_COEF once straight from the port and once after an
    # odd wait, in allocations of 192 or more, whose side taps every design takes.
    case = Case(name, writes=seed_writes(SEEDS) + [(model.ICI_COEF, ici_coef)])
    rng = np.random.default_rng(ici_coef & 0xFFFF)
    for symbol, sizes in enumerate(((192, 384, 384, 384), (192, 192, 192, 192))):
        for slot, M in enumerate(sizes):
            if symbol == 1:
                case.gaps.append((len(case.ingress), LANE_TAPS_GAP))
            add_modulated(case, rng, M, slot, 8, 4, eos=slot == 3, order=4 if slot % 2 else 16)
    return case


def lane_taps_high_case():
    """Every lane takes LANE_TAPS_ICI_COEF before and after a wait."""
    return lane_taps_case("lane_taps_high", LANE_TAPS_ICI_COEF)


def lane_taps_low_case():
    """Every lane takes the complement of LANE_TAPS_ICI_COEF before and after a wait."""
    return lane_taps_case("lane_taps_low", ~LANE_TAPS_ICI_COEF & 0xFFFF_FFFF)


def check_every_tap_bit(case, table, weighted_pilots, small_allocation_taps, egress):
    """Require every allocation's egress to change when any one bit of ICI_COEF is inverted."""
    ici_coef = dict(case.writes)[model.ICI_COEF]
    for bit in range(32):
        writes = case.writes + [(model.ICI_COEF, ici_coef ^ (1 << bit))]
        result = model.pnc_top(case.ingress, writes, table, weighted_pilots, small_allocation_taps)
        head = 0
        for position, allocation in enumerate(result.allocations):
            size = allocation.header.size
            if result.egress[head:head + size] == egress[head:head + size]:
                raise RuntimeError(f"{case.name}: ICI_COEF bit {bit} inverted leaves allocation {position} "
                                   f"as it was")
            head += size


def late_egress(case, table, weighted_pilots, small_allocation_taps):
    """Egress with the late write applied after the checked FIRST beat, and applied before it."""
    index, _, address, data, _ = case.late_write
    old = model.pnc_top(case.ingress, case.writes, table, weighted_pilots, small_allocation_taps,
                        [(index + 1, address, data)])
    new = model.pnc_top(case.ingress, case.writes, table, weighted_pilots, small_allocation_taps,
                        [(index, address, data)])

    # Require the two to differ in the checked allocation alone
    size = old.allocations[-1].header.size
    head = len(old.egress) - size
    changed = sum(a != b for a, b in zip(old.egress[head:], new.egress[head:]))
    if old.egress[:head] != new.egress[:head] or changed == 0:
        raise RuntimeError(f"{case.name}: the late write must change the last allocation alone")
    return old, new, changed


def model_writes(case):
    """Timed writes of a case as the model takes them, each just before its beat."""
    return [(index, address, data) for index, _, address, data in case.timed_writes]


def check_free_orders(case, table, weighted_pilots, small_allocation_taps, egress):
    """Require the same egress when a timed write lands just after the header that it meets."""
    for position, (index, _, address, data) in enumerate(case.timed_writes):
        moved = model_writes(case)
        moved[position] = (index + 1, address, data)
        result = model.pnc_top(case.ingress, case.writes, table, weighted_pilots, small_allocation_taps, moved)
        if result.egress != egress:
            raise RuntimeError(f"{case.name}: the egress depends on the order of timed write {position} "
                               f"and the header at ingress beat {index}")


CASES = (workload_case, sizes_case, late_early_case, single_slot_case, malformed_case, growth_case, short_case,
         slots_case, levels_case, orders_case, four_writers_case)

# Cases of the metal ECO design alone, written only with --metal
METAL_CASES = (small_taps_case, ici_header_case)

# Cases of a register written after the FIRST beat, written only with --late-writes
LATE_CASES = (busy_ici_case, busy_seed_case, full_ici_case, full_seed_case)

# Cases of each lane's copy of ICI_COEF, written only with --lane-taps
LANE_TAPS_CASES = (lane_taps_high_case, lane_taps_low_case)

# Cases whose stimulus is searched with the lane model, and so with the pilot option
# The small allocation taps option cannot change a search: the peaks run with ICI_COEF
# at 0 and the derotation ties are 768s, so neither takes the option.
SEARCHED_CASES = (growth_case, levels_case)


# Cycle estimate

def estimated_cycles(case, result):
    """Last egress cycle with one beat a cycle at both ports and lanes at their load-to-load time."""
    pipeline = bank_schedule.Pipeline(18, 8)
    lane_free = [0, 0, 0, 0]
    ingress_cycle = 0
    symbol_start = 0
    finish = 0
    lane = 0
    last_slot = None
    for allocation in result.allocations:
        header = allocation.header

        # Take the lanes in arrival order within each symbol
        if last_slot is not None and header.slot <= last_slot:
            lane = 0
        if lane == 0 and case.paced:
            ingress_cycle = max(ingress_cycle, symbol_start)
            symbol_start = ingress_cycle + SYMBOL_PERIOD
        M = header.size
        start = max(ingress_cycle, lane_free[lane])
        busy = pipeline.load_to_load(M, header.groups, header.group_size)
        lane_free[lane] = start + busy
        ingress_cycle = start + M
        finish = max(finish, start + busy + M)
        lane = 0 if allocation.closes_symbol else lane + 1
        last_slot = None if allocation.closes_symbol else header.slot
    return len(case.ingress) - sum(len(a.beats) for a in result.allocations) + finish


# Files

def header_line(command, case, kind):
    return f"// Generated by {command}; do not edit. Case {case.name}, {kind}.\n"


def write_beats(path, command, case, kind, beats):
    with open(path, "w") as file:
        file.write(header_line(command, case, kind))
        file.write(f"{len(beats):016x}\n")
        for beat in beats:
            file.write(f"{beat:016x}\n")


def write_registers(path, command, case, kind, pairs):
    with open(path, "w") as file:
        file.write(header_line(command, case, kind))
        file.write(f"{len(pairs):08x}\n")
        for address, data in pairs:
            file.write(f"{address:04x} {data:08x}\n")


def write_timed(path, command, case, kind, writes):
    with open(path, "w") as file:
        file.write(header_line(command, case, kind))
        file.write(f"{len(writes):08x}\n")
        for index, offset, address, data in writes:
            file.write(f"{index:08x} {offset & 0xFFFFFFFF:08x} {address:04x} {data:08x}\n")


def write_gaps(path, command, case):
    with open(path, "w") as file:
        file.write(header_line(command, case, "idle clk cycles before ingress beats"))
        file.write(f"{len(case.gaps):08x}\n")
        for index, cycles in case.gaps:
            file.write(f"{index:08x} {cycles:08x}\n")


def write_late(path, command, case):
    index, delay, address, data, hold = case.late_write
    with open(path, "w") as file:
        file.write(header_line(command, case, "register write timed after a FIRST beat"))
        file.write(f"{1:08x}\n")
        file.write(f"{index:08x} {delay:08x} {address:04x} {data:08x} {0xFFFFFFFF if hold is None else hold:08x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path,
                        help=f"folder of the files, {CASES_DIRECTORY.name}, with --eco {ECO_DIRECTORY.name} "
                             f"or with --metal {METAL_DIRECTORY.name} by default")
    design = parser.add_mutually_exclusive_group()
    design.add_argument("--eco", action="store_true",
                        help="weight each pilot correlation 1-2-1 with its neighbors, as the ECO does")
    design.add_argument("--metal", action="store_true",
                        help="the metal ECO design: weighted pilots, and zero side taps for every 96-subcarrier "
                             "allocation; adds the metal ECO's own cases")
    parser.add_argument("--late-writes", action="store_true",
                        help=f"only the cases of a register written after the FIRST beat, in "
                             f"{LATE_DIRECTORY.name}, or in its folder eco or metal with --eco or --metal")
    parser.add_argument("--lane-taps", action="store_true",
                        help=f"only the cases of each lane's copy of ICI_COEF, in {LANE_TAPS_DIRECTORY.name}, "
                             f"or in its folder eco or metal with --eco or --metal")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    arguments = parser.parse_args()
    weighted_pilots = arguments.eco or arguments.metal
    small_allocation_taps = arguments.metal
    if arguments.metal:
        output, command, builds = METAL_DIRECTORY, METAL_COMMAND, CASES + METAL_CASES
    elif arguments.eco:
        output, command, builds = ECO_DIRECTORY, ECO_COMMAND, CASES
    else:
        output, command, builds = CASES_DIRECTORY, COMMAND, CASES
    if arguments.late_writes:
        output = LATE_DIRECTORY / output.relative_to(CASES_DIRECTORY)
        command = command.replace(COMMAND, LATE_COMMAND)
        builds = LATE_CASES
    if arguments.lane_taps:
        if arguments.late_writes:
            parser.error("--late-writes and --lane-taps write different folders; give one")
        output = LANE_TAPS_DIRECTORY / output.relative_to(CASES_DIRECTORY)
        command = command.replace(COMMAND, LANE_TAPS_COMMAND)
        builds = LANE_TAPS_CASES
    names = [build.__name__.removesuffix("_case") for build in builds]
    unknown = [name for name in arguments.cases if name not in names]
    if unknown:
        parser.error(f"no case {', '.join(unknown)} for this design; its cases are {', '.join(names)}")
    output = arguments.output or output
    output.mkdir(parents=True, exist_ok=True)
    table = model.twiddle_table()
    failed = False

    for build in builds:
        if arguments.cases and build.__name__.removesuffix("_case") not in arguments.cases:
            continue
        case = build(weighted_pilots=weighted_pilots) if build in SEARCHED_CASES else build()

        # Run the model on the case
        model.saturations.clear()
        if case.late_write:
            result, written, changed = late_egress(case, table, weighted_pilots, small_allocation_taps)
            print(f"{case.name}: the late write changes {changed} of the last allocation's "
                  f"{result.allocations[-1].header.size} egress beats", flush=True)
        else:
            result = model.pnc_top(case.ingress, case.writes, table, weighted_pilots, small_allocation_taps,
                                   model_writes(case))
        cycles = estimated_cycles(case, result)
        errors = result.read(model.ERRORS)
        print(f"{case.name}: {len(case.ingress)} beats in, {len(result.egress)} out, "
              f"{len(result.allocations)} allocations, {result.read(model.SYMBOLS)} symbols, "
              f"errors {errors:08x}, saturations {sum(model.saturations.values())}, "
              f"about {cycles} cycles", flush=True)
        if cycles > CYCLE_BUDGET:
            print(f"{case.name}: over the budget of {CYCLE_BUDGET} cycles")
            failed = True
        if build in LANE_TAPS_CASES:
            check_every_tap_bit(case, table, weighted_pilots, small_allocation_taps, result.egress)
            print(f"{case.name}: each of the 32 bits of ICI_COEF, inverted, changes every allocation's egress",
                  flush=True)
        if case.timed_writes:
            check_free_orders(case, table, weighted_pilots, small_allocation_taps, result.egress)
            print(f"{case.name}: {len(case.timed_writes)} timed writes, egress the same in either order "
                  f"of each write and its header", flush=True)

        # Write its files
        base = output / case.name
        write_beats(f"{base}.in.hex", command, case, "ingress beats", case.ingress)
        write_beats(f"{base}.out.hex", command, case, "expected egress beats", result.egress)
        write_registers(f"{base}.cfg.hex", command, case, "register writes before traffic", case.writes)
        if case.register_reads:
            addresses = (model.ID, *model.PILOT_SEED, model.ICI_COEF,
                         model.ALLOCATIONS, model.SYMBOLS, model.ERRORS)
            write_registers(f"{base}.csr.hex", command, case, "expected register reads after traffic",
                            [(address, result.read(address)) for address in addresses])
        if case.timed_writes:
            write_timed(f"{base}.writes.hex", command, case, "register writes timed against ingress beats",
                        case.timed_writes)
        if case.late_write:
            write_beats(f"{base}.new.hex", command, case, "egress beats with the late write before the FIRST beat",
                        written.egress)
            write_late(f"{base}.late.hex", command, case)
        if case.gaps:
            write_gaps(f"{base}.gaps.hex", command, case)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
