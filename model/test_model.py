"""Reference model checks against floating point."""

import filecmp
import math
import pathlib
import subprocess
import sys

import numpy as np
import pytest

import make_vectors
import pnc_model as model

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent
TABLE = model.twiddle_table()


def complex_array(samples):
    return np.array([complex(re, im) for re, im in samples])


def egress_samples(beats):
    """Egress samples scaled by their block exponent."""
    exponent = model.sext(beats[0] >> 55, 9)
    return complex_array([model.beat_sample(beat) for beat in beats]) * 2.0 ** exponent


def evm(received, symbols, mask):
    """RMS error vector over the masked samples after a real gain, so phase errors count."""
    gain = np.sqrt(np.sum(np.abs(symbols[mask]) ** 2) / np.sum(np.abs(received[mask]) ** 2))
    error = gain * received[mask] - symbols[mask]
    return math.sqrt(np.sum(np.abs(error) ** 2) / np.sum(np.abs(symbols[mask]) ** 2))


# Transform

@pytest.mark.parametrize("M", [96, 192, 384, 768])
@pytest.mark.parametrize("inverse", [True, False])
@pytest.mark.parametrize("peak", [2047, 32767])
def test_transform_matches_numpy(M, inverse, peak):
    rng = np.random.default_rng(M + peak)
    x = rng.integers(-peak - 1, peak + 1, size=(M, 2))
    samples = [(int(re), int(im)) for re, im in x]
    y, exponent = model.transform(samples, 0, inverse, TABLE)

    # Compare with numpy's DFT, which has no 1/M on the forward side
    values = complex_array(samples)
    expected = np.fft.ifft(values) * M if inverse else np.fft.fft(values)
    error = complex_array(y) * 2.0 ** exponent - expected
    relative = math.sqrt(np.mean(np.abs(error) ** 2) / np.mean(np.abs(expected) ** 2))
    print(f"M={M} inverse={inverse} peak={peak}: exponent {exponent}, relative error {relative:.2e}")
    assert relative < 2.0 ** -9


def test_transform_of_a_tone_is_one_bin():
    M = 384
    tone = [(round(20000 * math.cos(2 * math.pi * 5 * t / M)), round(20000 * math.sin(2 * math.pi * 5 * t / M)))
            for t in range(M)]
    y, _ = model.transform(tone, 0, False, TABLE)
    magnitudes = np.abs(complex_array(y))
    assert int(np.argmax(magnitudes)) == 5
    assert np.sort(magnitudes)[-2] < magnitudes[5] / 500


# CORDIC

def test_cordic_vector_matches_atan2():
    rng = np.random.default_rng(3)
    worst = 0.0
    for re, im in rng.integers(-(1 << 19), 1 << 19, size=(2000, 2)):
        if math.hypot(re, im) < 4096:
            continue
        angle = model.cordic_vector(int(re), int(im)) * 2 * math.pi / model.ANGLE_TURN
        error = (angle - math.atan2(im, re) + math.pi) % (2 * math.pi) - math.pi
        worst = max(worst, abs(error))
    print(f"vectoring: worst angle error {math.degrees(worst):.5f} degrees")
    assert worst < math.radians(0.005)


def test_cordic_rotation_matches_cos_sin():
    worst = 0.0
    for angle in range(0, model.ANGLE_TURN, 4099):
        value = model.rot(angle)
        radians = angle * 2 * math.pi / model.ANGLE_TURN
        error = math.hypot(value[0] - 32767 * math.cos(radians), value[1] - 32767 * math.sin(radians))
        worst = max(worst, error)
    print(f"rotation: worst error {worst:.2f} LSB at 15 fraction bits")
    assert worst <= 2.0


def test_derotation_gain_is_removed():
    rng = np.random.default_rng(4)
    worst = 0.0
    for re, im, angle in zip(rng.integers(-16384, 16384, 500), rng.integers(-16384, 16384, 500),
                             rng.integers(0, model.ANGLE_TURN, 500)):
        x, y = model.cordic_rotate(int(re) << 4, int(im) << 4, int(angle))
        result = complex(*(((part * model.CORDIC_SCALE) + (1 << 18)) >> 19 for part in (x, y)))
        expected = complex(re, im) * np.exp(2j * np.pi * angle / model.ANGLE_TURN)
        worst = max(worst, abs(result - expected))
    print(f"derotation: worst error {worst:.2f} LSB")
    assert worst < 3.0


# Top rules

def test_pilot_sequence_is_maximal_length():
    bits = model.pilot_sequence(1, 2 * 32767)
    assert bits[:32767] == bits[32767:]

    # Check the ones and zeros of one period of an m-sequence
    assert sum(bits[:32767]) == 16384
    assert model.pilot_sequence(0, 96) == [0] * 96


def test_mean_gain():
    header = make_vectors.make_header(768, 0, 0, 2, 2)
    beats = [model.ingress_beat(0, 0, 0xFFFF, first=int(t == 0), header=header if t == 0 else None)
             for t in range(768)]
    assert model.lane_load(beats)[3] == 65535
    beats = [beat & ~(0xFFFF << 32) | 0x4000 << 32 for beat in beats]
    assert model.lane_load(beats)[3] == 0x4000


def test_malformed_counters():
    case = make_vectors.malformed_case()
    result = model.pnc_top(case.ingress, case.writes, TABLE)
    errors = result.read(model.ERRORS)
    print(f"malformed: ERRORS {errors:08x}, ALLOCATIONS {result.read(model.ALLOCATIONS)}, "
          f"SYMBOLS {result.read(model.SYMBOLS)}")
    assert errors & 0xFF == 255
    assert (errors >> 8) & 0xFF == 4
    assert (errors >> 16) & 0xFF == 2
    assert errors >> 24 == 2
    assert result.read(model.ALLOCATIONS) == 6
    assert result.read(model.SYMBOLS) == 5
    slots = [(beat >> 53) & 3 for beat in result.egress[::96]]
    assert slots == [0, 1, 2, 1, 1, 3]


def test_egress_framing():
    case = make_vectors.sizes_case()
    result = model.pnc_top(case.ingress, case.writes, TABLE)
    position = 0
    for allocation in result.allocations:
        M = allocation.header.size
        beats = result.egress[position:position + M]
        position += M
        assert [(beat >> 48) & 1 for beat in beats] == [1] + [0] * (M - 1)
        assert [(beat >> 49) & 1 for beat in beats] == [0] * (M - 1) + [1]
        assert len({beat >> 51 for beat in beats}) == 1
        assert len({(beat >> 32) & 0xFFFF for beat in beats}) == 1
        assert (beats[0] >> 53) & 3 == allocation.header.slot
        assert (beats[-1] >> 50) & 1 == int(allocation.closes_symbol)
    assert position == len(result.egress) == len(case.ingress)


def test_orders_case_has_every_size_order():
    case = make_vectors.orders_case()
    result = model.pnc_top(case.ingress, case.writes, TABLE)
    sizes = [allocation.header.size for allocation in result.allocations]
    orders = set(zip(sizes, sizes[1:]))
    print(f"orders: sizes {sizes}, {len(orders)} orders of two")
    assert orders == {(first, second) for first in (96, 192, 384, 768) for second in (96, 192, 384, 768)}


def test_open_symbol_holds_its_last_allocation():
    case = make_vectors.Case("open")
    make_vectors.add_modulated(case, np.random.default_rng(5), 96, 2, 4, 2, eos=False)
    result = model.pnc_top(case.ingress, case.writes, TABLE)
    assert len(result.egress) == 0 and result.read(model.SYMBOLS) == 0


def test_guards_keep_saturation_from_acting():
    model.saturations.clear()
    for build in (make_vectors.growth_case, make_vectors.sizes_case):
        case = build()
        model.pnc_top(case.ingress, case.writes, TABLE)
    print(f"saturations: {dict(model.saturations)}")
    assert not model.saturations


# Whole chain

# Weighted pilot correlation (ECO)

HAND_WORKED = {
    2: ([(1, -2), (10, 20)],
        [(13, 14), (31, 58)]),
    4: ([(1, 100), (2, -200), (4, 300), (8, -400)],
        [(5, 100), (9, 0), (18, 0), (28, -900)]),
    8: ([(1, -131072), (2, 131072), (4, 0), (8, 0), (16, 0), (32, 0), (64, 131072), (128, -131072)],
        [(5, -262144), (9, 131072), (18, 131072), (36, 0), (72, 0), (144, 131072), (288, 131072),
         (448, -262144)]),
}


@pytest.mark.parametrize("G", [2, 4, 8])
def test_weighted_sum_with_edge_rule(G):
    correlations, expected = HAND_WORKED[G]
    assert model.weighted_correlations(correlations) == expected

    # Take the angles of the sums with the option on
    assert model.phase_estimator(correlations, weighted_pilots=True) == model.phase_estimator(expected)


def full_scale_patterns(G, positive, negative):
    """Correlations at the given extremes, every sign of I and Q, all equal and alternating by group."""
    for signs in ((1, 1), (1, -1), (-1, 1), (-1, -1)):
        corner = tuple(positive if sign > 0 else negative for sign in signs)
        opposite = tuple(negative if sign > 0 else positive for sign in signs)
        yield [corner] * G
        yield [corner if g % 2 == 0 else opposite for g in range(G)]


@pytest.mark.parametrize("positive, negative", [(4 * 32768, -4 * 32768), ((1 << 18) - 1, -(1 << 18))])
def test_full_scale_pilots_stay_in_cordic_range(monkeypatch, positive, negative):
    peak = {"sum": 0, "cordic": 0}
    check = model.check_cordic_range

    # Record every CORDIC value on its way through the range check
    def recording_check(x, y):
        peak["cordic"] = max(peak["cordic"], abs(x), abs(y))
        check(x, y)

    monkeypatch.setattr(model, "check_cordic_range", recording_check)
    for G in (2, 4, 8):
        for correlations in full_scale_patterns(G, positive, negative):
            sums = model.weighted_correlations(correlations)
            for sum_ in sums:
                assert all(-(1 << 20) <= part < (1 << 20) for part in sum_), f"{sum_} is wider than 21 bits"
                peak["sum"] = max(peak["sum"], abs(sum_[0]), abs(sum_[1]))
            model.phase_estimator(correlations, weighted_pilots=True)
    print(f"correlations {negative} to {positive}: largest sum {peak['sum']}, "
          f"largest CORDIC value {peak['cordic']}, limit {1 << 25}")
    assert peak["sum"] == 4 * max(positive, -negative)
    assert peak["cordic"] < 1 << 25


@pytest.mark.parametrize("name", [build.__name__.removesuffix("_case") for build in make_vectors.CASES])
def test_option_off_matches_frozen_vectors(name):
    base = MODEL_DIRECTORY.parent / "tests" / "cases" / name
    pairs = model.read_hex(f"{base}.cfg.hex")
    writes = list(zip(pairs[0::2], pairs[1::2]))
    ingress = model.read_hex(f"{base}.in.hex")
    expected = model.read_hex(f"{base}.out.hex")
    assert model.pnc_top(ingress, writes, TABLE, weighted_pilots=False).egress == expected
    assert model.pnc_top(ingress, writes, TABLE).egress == expected


def visible_ties(base, weighted_pilots):
    """Derotation products (0 to 3) of each 768 of a case that land on a tie which rounds visibly."""
    pairs = model.read_hex(f"{base}.cfg.hex")
    result = model.pnc_top(model.read_hex(f"{base}.in.hex"), list(zip(pairs[0::2], pairs[1::2])), TABLE,
                           weighted_pilots)
    products = []
    for allocation in result.allocations:
        header = allocation.header
        if header.size != 768:
            continue
        samples = [model.beat_sample(beat) for beat in allocation.beats]
        bits = model.pilot_sequence(allocation.seed, 768)
        x, _ = model.transform(samples, 0, True, TABLE)
        correlations = model.pilot_correlator(x, bits, header.groups, header.group_size)
        theta, theta_mean, _ = model.phase_estimator(correlations, weighted_pilots)
        phi = model.phase_interpolator(theta, 768)
        shift = model.block_count(x) - model.DEROTATION_GUARD
        found = set()
        for t in range(768):
            v = model.shift_sample(x[t], shift)
            rotated = model.cordic_rotate(v[0] << 4, v[1] << 4, ((theta_mean << 8) - phi[t]) % model.ANGLE_TURN)
            for part in range(2):
                if (make_vectors.on_rounding_tie(np.int64(rotated[part]))
                        and make_vectors.tie_reaches_egress(samples, bits, header.groups, header.group_size,
                                                            allocation.ici_coefficients, TABLE, t, part,
                                                            weighted_pilots)):
                    found.add(2 * int(t >= 384) + part)
        products.append(sorted(found))
    return products


@pytest.mark.parametrize("folder, weighted_pilots", [("", False), ("eco", True), ("metal", True)],
                         ids=["frozen", "eco", "metal"])
def test_levels_ties_round_visibly(folder, weighted_pilots):
    base = MODEL_DIRECTORY.parent / "tests" / "cases" / folder / "levels"
    products = visible_ties(base, weighted_pilots)
    print(f"{base}: products with a visible tie, by 768 {products}")
    assert len(products) == 4
    for product, found in enumerate(products):
        assert product in found


# Small allocation taps (metal ECO)

def allocation_egress(case, weighted_pilots=True, small_allocation_taps=False, writes=None, timed_writes=None):
    """Egress beats of each allocation of a case, and its allocations."""
    writes = case.writes if writes is None else writes
    timed_writes = make_vectors.model_writes(case) if timed_writes is None else timed_writes
    result = model.pnc_top(case.ingress, writes, TABLE, weighted_pilots, small_allocation_taps, timed_writes)
    beats = []
    position = 0
    for allocation in result.allocations:
        beats.append(result.egress[position:position + allocation.header.size])
        position += allocation.header.size
    assert position == len(result.egress)
    return result, beats


def test_small_allocation_taps_are_zero_for_a_96_alone():
    for size_code in model.SIZE_CODES:
        for coefficients in (0, 0x0000_0001, 0x8000_0000, 0xFFFF_FFFF, make_vectors.SMALL_TAPS_ICI_COEF):
            taken = model.lane_ici_coefficients(coefficients, size_code, small_allocation_taps=True)
            assert taken == (0 if size_code == 0 else coefficients)
            assert model.lane_ici_coefficients(coefficients, size_code) == coefficients


def test_zero_side_taps_leave_the_center_tap_alone():
    rng = np.random.default_rng(6)
    Y = [(int(re), int(im)) for re, im in rng.integers(-4096, 4096, size=(96, 2))]
    w0 = model.rot(int(rng.integers(0, model.ANGLE_TURN)))
    Z, exponent = model.ici_canceller(Y, 3, w0, 0)

    # Z[k] = sat16((w0 * Y[k] + 2**14) >>> 15) on the block read with guard 3
    shift = model.block_count(Y) - model.ICI_GUARD
    expected = [tuple(model.sat16((part + (1 << 14)) >> 15)
                      for part in model.exact_cmul(w0, model.shift_sample(y, shift))) for y in Y]
    assert Z == expected and exponent == 3 - shift


@pytest.mark.parametrize("size", [96, 192, 384, 768])
def test_small_allocation_taps_change_only_a_96(size):
    case = make_vectors.Case("one", writes=[(model.ICI_COEF, make_vectors.SMALL_TAPS_ICI_COEF)])
    make_vectors.add_modulated(case, np.random.default_rng(size), size, 0, 4, 2, eos=True)
    eco = model.pnc_top(case.ingress, case.writes, TABLE, weighted_pilots=True)
    metal = model.pnc_top(case.ingress, case.writes, TABLE, weighted_pilots=True, small_allocation_taps=True)
    untapped = model.pnc_top(case.ingress, [], TABLE, weighted_pilots=True)
    changed = sum(a != b for a, b in zip(eco.egress, metal.egress))
    print(f"M={size}: {changed} of {size} egress beats changed by the option")
    if size == 96:
        assert changed > 0
        assert metal.egress == untapped.egress
    else:
        assert metal.egress == eco.egress
        assert metal.egress != untapped.egress

    # ICI_COEF still reads back what was written
    assert metal.read(model.ICI_COEF) == make_vectors.SMALL_TAPS_ICI_COEF


@pytest.mark.parametrize("name", [build.__name__.removesuffix("_case") for build in make_vectors.CASES])
def test_small_allocation_taps_leave_zero_ici_coef_alone(name):
    base = make_vectors.ECO_DIRECTORY / name
    pairs = model.read_hex(f"{base}.cfg.hex")
    writes = list(zip(pairs[0::2], pairs[1::2]))
    ingress = model.read_hex(f"{base}.in.hex")
    expected = model.read_hex(f"{base}.out.hex")
    metal = model.pnc_top(ingress, writes, TABLE, weighted_pilots=True, small_allocation_taps=True)
    sizes = [allocation.header.size for allocation in metal.allocations]
    if dict(writes).get(model.ICI_COEF, 0) == 0 or 96 not in sizes:
        assert metal.egress == expected
        return

    # Only the 96s of a case with side taps change
    assert metal.egress != expected
    position = 0
    for allocation in metal.allocations:
        M = allocation.header.size
        if M != 96:
            assert metal.egress[position:position + M] == expected[position:position + M]
        position += M


def test_small_taps_case_differs_from_the_eco_at_every_96_alone():
    case = make_vectors.small_taps_case()
    assert dict(case.writes)[model.ICI_COEF] == make_vectors.SMALL_TAPS_ICI_COEF
    _, eco = allocation_egress(case)
    metal_result, metal = allocation_egress(case, small_allocation_taps=True)
    _, untapped = allocation_egress(case, writes=[w for w in case.writes if w[0] != model.ICI_COEF])
    sizes = [allocation.header.size for allocation in metal_result.allocations]
    print(f"small_taps: sizes {sizes}")
    for M, eco_beats, metal_beats, untapped_beats in zip(sizes, eco, metal, untapped):
        if M == 96:
            assert metal_beats != eco_beats
            assert metal_beats == untapped_beats
        else:
            assert metal_beats == eco_beats
            assert metal_beats != untapped_beats


def test_small_taps_case_takes_every_lane_and_order():
    case = make_vectors.small_taps_case()
    result = model.pnc_top(case.ingress, case.writes, TABLE, weighted_pilots=True, small_allocation_taps=True)

    # Take the lanes in arrival order within each symbol, as estimated_cycles does
    lanes = {lane: [] for lane in range(4)}
    lane = 0
    for allocation in result.allocations:
        lanes[lane].append(allocation.header.size)
        lane = 0 if allocation.closes_symbol else lane + 1
    orders = set()
    for sizes in lanes.values():
        assert 96 in sizes
        orders |= set(zip(sizes, sizes[1:]))
    print(f"small_taps: sizes by lane {lanes}")
    assert {(M, 96) for M in (96, 192, 384, 768)} <= orders
    assert {(96, M) for M in (192, 384, 768)} <= orders


@pytest.mark.parametrize("part", range(4))
def test_small_taps_case_sees_each_tap_part_of_a_96(part):
    case = make_vectors.small_taps_case()
    kept = make_vectors.SMALL_TAPS_ICI_COEF & (0xFF << (8 * part))
    assert kept
    writes = [(address, kept if address == model.ICI_COEF else data) for address, data in case.writes]

    # A design that left this part of a 96's taps in place would fail every 96
    result, metal = allocation_egress(case, small_allocation_taps=True)
    _, leaky = allocation_egress(case, writes=writes)
    for allocation, metal_beats, leaky_beats in zip(result.allocations, metal, leaky):
        if allocation.header.size == 96:
            assert metal_beats != leaky_beats


# ICI_COEF writes that meet a 96's header (metal ECO)

def header_allocations(result):
    """Index of each allocation by the ingress beat of its header."""
    positions = {}
    position = 0
    for number, allocation in enumerate(result.allocations):
        positions[position] = number
        position += len(allocation.beats)
    return positions


def test_ici_header_case_times_its_writes_at_96_headers():
    case = make_vectors.ici_header_case()
    result, _ = allocation_egress(case, small_allocation_taps=True)
    assert len(case.ingress) == sum(len(allocation.beats) for allocation in result.allocations)
    headers = header_allocations(result)
    sizes = [allocation.header.size for allocation in result.allocations]
    print(f"ici_header: sizes {sizes}, offsets {[offset for _, offset, _, _ in case.timed_writes]}")

    # Writes before, at and after a header, each at a 96 and followed by a larger allocation
    offsets = [offset for _, offset, _, _ in case.timed_writes]
    assert any(offset > 1 for offset in offsets)
    assert any(-1 <= offset <= 1 for offset in offsets)
    assert any(offset < -1 for offset in offsets)
    for index, _, address, _ in case.timed_writes:
        number = headers[index]
        assert address == model.ICI_COEF
        assert sizes[number] == 96
        assert sizes[number + 1] > 96

    # Every part of every value nonzero and changed by each write, and the last one read back
    previous = dict(case.writes)[model.ICI_COEF]
    for _, _, _, value in case.timed_writes:
        for part in range(4):
            assert (value >> (8 * part)) & 0xFF != 0
            assert (value >> (8 * part)) & 0xFF != (previous >> (8 * part)) & 0xFF
        previous = value
    assert result.read(model.ICI_COEF) == case.timed_writes[-1][3]


@pytest.mark.parametrize("taken", ["value before the write", "value written"])
def test_ici_header_case_fails_a_96_with_either_value(taken):
    case = make_vectors.ici_header_case()
    result, metal = allocation_egress(case, small_allocation_taps=True)
    headers = header_allocations(result)

    # The ECO design takes the value before the write when the write lands after the header
    timed = make_vectors.model_writes(case)
    if taken == "value before the write":
        timed = [(index + 1, address, data) for index, address, data in timed]
    _, eco = allocation_egress(case, timed_writes=timed)
    untapped_writes = [(address, 0 if address == model.ICI_COEF else data) for address, data in case.writes]
    _, untapped = allocation_egress(case, writes=untapped_writes, timed_writes=[])
    for index, _, _, _ in case.timed_writes:
        number = headers[index]
        assert metal[number] == untapped[number]
        assert metal[number] != eco[number]


def test_ici_header_case_fails_a_lane_that_keeps_the_value_before_a_write():
    case = make_vectors.ici_header_case()
    result, metal = allocation_egress(case, small_allocation_taps=True)
    headers = header_allocations(result)
    starts = sorted(headers)
    for position, (index, _, address, data) in enumerate(case.timed_writes):
        larger = starts[starts.index(index) + 1]
        late = make_vectors.model_writes(case)
        late[position] = (larger + 1, address, data)
        _, stale = allocation_egress(case, small_allocation_taps=True, timed_writes=late)
        assert stale[headers[larger]] != metal[headers[larger]]


def test_workload_reduces_phase_noise():
    case = make_vectors.workload_case()
    result = model.pnc_top(case.ingress, case.writes, TABLE)
    before = []
    after = []
    for index, (allocation, reference) in enumerate(zip(result.allocations, case.references)):
        M = allocation.header.size
        data = ~reference.pilots
        ingress = complex_array([model.beat_sample(beat) for beat in allocation.beats])
        before.append(evm(np.fft.ifft(ingress), reference.symbols, data))
        after.append(evm(egress_samples(result.egress[index * M:(index + 1) * M]), reference.symbols, data))
    print(f"workload EVM before {100 * np.mean(before):.1f}% (worst {100 * max(before):.1f}%), "
          f"after {100 * np.mean(after):.1f}% (worst {100 * max(after):.1f}%)")
    assert max(after) < 0.08
    assert np.mean(after) < np.mean(before) / 3


# Schedule and vectors

def test_bank_schedule_passes():
    run = subprocess.run([sys.executable, str(MODEL_DIRECTORY / "bank_schedule.py")],
                         capture_output=True, text=True)
    print(run.stdout)
    assert run.returncode == 0


def test_bank_schedule_fails_on_a_swapped_bank_bit():
    run = subprocess.run([sys.executable, str(MODEL_DIRECTORY / "bank_schedule.py"), "--fault", "swap-bank-bits"],
                         capture_output=True, text=True)
    assert run.returncode == 1
    assert "FAIL pair within one butterfly's banks" in run.stdout


def test_committed_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIRECTORY / "make_vectors.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    committed = MODEL_DIRECTORY.parent / "tests" / "cases"
    names = sorted(path.name for path in tmp_path.iterdir())
    _, mismatch, missing = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not missing, f"regenerate with {make_vectors.COMMAND}: {mismatch + missing}"


def test_committed_eco_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIRECTORY / "make_vectors.py"), "--eco", "--output", str(tmp_path)],
                   check=True, capture_output=True)
    committed = make_vectors.ECO_DIRECTORY
    names = sorted(path.name for path in tmp_path.iterdir())
    _, mismatch, missing = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not missing, f"regenerate with {make_vectors.ECO_COMMAND}: {mismatch + missing}"

    # Check for committed files that the model no longer writes
    stale = sorted(path.name for path in committed.glob("*.hex") if path.name not in names)
    assert not stale, f"not written by {make_vectors.ECO_COMMAND}: {stale}"


def test_committed_metal_vectors_are_current(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIRECTORY / "make_vectors.py"), "--metal", "--output", str(tmp_path)],
                   check=True, capture_output=True)
    committed = make_vectors.METAL_DIRECTORY
    names = sorted(path.name for path in tmp_path.iterdir())
    assert {f"{build.__name__.removesuffix('_case')}.out.hex"
            for build in make_vectors.CASES + make_vectors.METAL_CASES} <= set(names)
    _, mismatch, missing = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not missing, f"regenerate with {make_vectors.METAL_COMMAND}: {mismatch + missing}"

    # Check for committed files that the model no longer writes
    stale = sorted(path.name for path in committed.glob("*.hex") if path.name not in names)
    assert not stale, f"not written by {make_vectors.METAL_COMMAND}: {stale}"
