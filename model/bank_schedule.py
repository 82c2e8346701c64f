"""Bank schedule proof of the lane."""

import argparse
import collections
import fractions
import math
import sys

import pnc_model as model

# Pipeline edges, from the butterfly pipeline table of the specification
READ_EDGES = 1
SHIFT_EDGES = 1
MULTIPLY_EDGES = 2
ADD_EDGES = 1
WRITE_EDGES = 2

# Bank sets and butterflies
SETS = ((0, 1, 4, 5), (2, 3, 6, 7))
BANK_WORDS = 256
QP = ((0, 0), (0, 1), (1, 0))
LOAD_TO_LOAD_BOUND = 7464
PILOT_PATTERNS = [(G, S) for G in (2, 4, 8) for S in (2, 4)]

# Every ordered pair of size codes once, so each transition of the lane is run
SIZE_SEQUENCE = (0, 0, 1, 0, 2, 0, 3, 1, 1, 2, 1, 3, 2, 2, 3, 3, 0)


class Pipeline:
    """Depths in cycles, from the edge a bank takes the read address to the edge it takes the result."""

    def __init__(self, cordic_cycles, stage_drain):
        self.cordic = cordic_cycles
        self.stage_drain = stage_drain
        self.butterfly = READ_EDGES + SHIFT_EDGES + MULTIPLY_EDGES + ADD_EDGES + WRITE_EDGES
        self.derotation = READ_EDGES + SHIFT_EDGES + cordic_cycles + MULTIPLY_EDGES + WRITE_EDGES
        self.ici = READ_EDGES + SHIFT_EDGES + MULTIPLY_EDGES + ADD_EDGES + WRITE_EDGES
        self.load = WRITE_EDGES
        self.pilot = READ_EDGES + ADD_EDGES + 1
        self.unload = READ_EDGES + SHIFT_EDGES + 1

    def estimation(self, G):
        """Vectoring of G groups, rounding, the mean, then the rotation for w0."""
        return G + self.cordic + 1 + 2 + self.cordic + 1

    def pass_cycles(self, M, G, S):
        """Cycles of each pass of one allocation, drains included."""
        N = M // 3
        n = model.log2(N)
        transform = N + n * 3 * N // 4 + self.stage_drain * (n + 1)
        return [("load", M + self.load + 1),
                ("inverse DFT", transform),
                ("pilot", G * S + self.pilot + 1),
                ("estimation", self.estimation(G) + 1),
                ("derotation", M // 2 + self.derotation + 1),
                ("forward DFT", transform),
                ("ICI", M // 2 + 2 + self.ici + 1),
                ("de-spreading DFT", transform)]

    def load_to_load(self, M, G, S):
        """Load start to the start of the next load, which runs beside the unload."""
        return sum(cycles for _, cycles in self.pass_cycles(M, G, S))


class Proof:
    def __init__(self):
        self.checks = collections.Counter()
        self.failures = collections.defaultdict(list)

    def check(self, name, condition, detail):
        self.checks[name] += 1
        if not condition:
            self.failures[name].append(detail)

    @property
    def passed(self):
        return not self.failures


# Layouts: (local bank, word) of an element

def natural_location(k, n, fault):
    N = 1 << n
    r, m = divmod(k, N)
    local = m % 4 if fault == "natural-bank" else (r + m) % 4
    return local, r * N // 4 + (m >> 2)


def top_bit(s, n):
    """Bit t_s that, with bit s, selects the bank within a quad."""
    return s + 1 if s < n - 1 else n - 2


def stage_location(r, m, s, n, fault):
    """Location of V[r][m] before radix-2 stage s."""
    N = 1 << n
    t = top_bit(s, n)
    q, p = QP[r]
    high = ((m >> t) & 1) ^ q
    low = (bin(m).count("1") & 1) ^ p
    local = 2 * low + high if fault == "swap-bank-bits" else 2 * high + low
    rest = 0
    position = 0
    for bit in range(n):
        if bit not in (s, t):
            rest |= ((m >> bit) & 1) << position
            position += 1
    return local, r * N // 4 + rest


def output_location(r, m, n, fault):
    N = 1 << n
    local = (m >> 1) % 4 if fault == "output-bank" else m % 4
    return local, r * N // 4 + (m >> 2)


def sample_element(t, n):
    """Sub-sequence and index holding output sample t after the last stage."""
    return t % 3, model.bit_reverse(t // 3, n)


class Lane:
    """Accesses of one lane over a sequence of allocations, cycle by cycle."""

    def __init__(self, proof, pipeline, fault):
        self.proof = proof
        self.pipeline = pipeline
        self.fault = fault
        self.reads = collections.defaultdict(list)
        self.writes = collections.defaultdict(list)
        self.count_ready = {}
        self.count_used = []
        self.set_banks = collections.defaultdict(set)

    def bank(self, bank_set, local):
        return SETS[bank_set][local]

    def location(self, layout, key, n):
        if layout == "natural":
            return natural_location(key[1], n, self.fault)
        if layout == "output":
            return output_location(key[1], key[2], n, self.fault)
        return stage_location(key[1], key[2], layout, n, self.fault)

    def read(self, cycle, bank_set, layout, key, n, producer):
        local, word = self.location(layout, key, n)
        bank = self.bank(bank_set, local)
        self.reads[cycle].append((bank, word, (producer, key)))
        return bank

    def write(self, cycle, bank_set, layout, key, n, producer):
        local, word = self.location(layout, key, n)
        bank = self.bank(bank_set, local)
        self.writes[cycle].append((bank, word, (producer, key)))
        return bank

    def block_count(self, producer, last_write):
        """The leading-sign count register takes the last result with the last write."""
        self.count_ready[producer] = last_write

    def block_shift(self, producer, first_read, reader):
        """The reader shifts its first operand between edges 1 and 2."""
        self.count_used.append((producer, first_read + READ_EDGES, reader))

    def distinct(self, name, banks, detail):
        self.proof.check(name, len(set(banks)) == len(banks), f"{detail}: banks {banks}")

    # Passes

    def load(self, tag, start, M, bank_set):
        n = model.log2(M // 3)
        for t in range(M):
            bank = self.write(start + t + self.pipeline.load, bank_set, "natural", ("X", t), n, tag)
            self.set_banks[("load", tag)].add(bank)
        self.block_count(tag, start + M - 1 + self.pipeline.load)

    def radix3(self, tag, producer, start, M, read_set):
        N = M // 3
        n = model.log2(N)
        d = 8 - n
        depth = self.pipeline.butterfly
        self.block_shift(producer, start, tag)
        for m in range(N):
            triple = [("X", m + i * N) for i in range(3)]
            banks = [self.read(start + m, read_set, "natural", key, n, producer) for key in triple]
            self.distinct("radix-3 triple in three banks", banks, f"{tag} read m={m}")
            results = [("V", r, m) for r in range(3)]
            layout = n - 1
            banks = [self.write(start + m + depth, 1 - read_set, layout, key, n, tag) for key in results]
            self.distinct("radix-3 triple in three banks", banks, f"{tag} write m={m}")

            # Check the twiddle word W**m and W**2m
            word = m << d
            for r, half in ((1, 0), (2, 1)):
                needed = fractions.Fraction(r * m, M)
                held = fractions.Fraction(word * (half + 1), 768)
                self.proof.check("twiddle coverage", word < model.TWIDDLE_WORDS and (needed - held) % 1 == 0,
                                 f"{tag} radix-3 M={M} m={m} r={r}")
        self.block_count(tag, start + N - 1 + depth)
        return start + N + self.pipeline.stage_drain

    def radix2(self, tag, producer, start, M, read_set, s):
        N = M // 3
        n = model.log2(N)
        h = 1 << s
        t = top_bit(s, n)
        depth = self.pipeline.butterfly
        layout_out = "output" if s == 0 else s - 1
        self.block_shift(producer, start, tag)
        cycle = start
        for r in range(3):
            for base in range(N):
                if base & (h | (1 << t)):
                    continue
                pairs = ((base, base + h), (base + (1 << t), base + h + (1 << t)))
                read_banks = []
                write_banks = []
                words = set()
                for a, b in pairs:
                    banks = [self.read(cycle, read_set, s, ("V", r, m), n, producer) for m in (a, b)]
                    read_banks.extend(banks)
                    butterflies = {bank // 4 for bank in banks}
                    self.proof.check("pair within one butterfly's banks", len(butterflies) == 1,
                                     f"{tag} s={s} r={r} pair ({a}, {b}) banks {banks}")
                    for m in (a, b):
                        write_banks.append(self.write(cycle + depth, 1 - read_set, layout_out,
                                                      ("V", r, m), n, tag))

                    # Check the twiddle against the one the DFT needs
                    word, turned = model.radix2_twiddle_word(s, a, n)
                    words.add(word)
                    exponent = model.bit_reverse(a >> (s + 1), n - 1 - s) << s
                    needed = fractions.Fraction(exponent, N)
                    held = fractions.Fraction(word, 768) + fractions.Fraction(int(turned), 4)
                    self.proof.check("twiddle coverage",
                                     word < 192 and (needed - held) % 1 == 0,
                                     f"{tag} radix-2 M={M} s={s} m={a}: word {word} turned {turned}")
                self.distinct("radix-2 quad in four banks", read_banks, f"{tag} s={s} r={r} read base={base}")
                self.distinct("radix-2 quad in four banks", write_banks, f"{tag} s={s} r={r} write base={base}")
                self.proof.check("one twiddle word a cycle", len(words) == 1, f"{tag} s={s} base={base}")
                butterflies = [read_banks[0] // 4, read_banks[2] // 4]
                self.proof.check("pairs on two butterflies", butterflies[0] != butterflies[1],
                                 f"{tag} s={s} r={r} base={base}")
                cycle += 1
        self.block_count(tag, cycle - 1 + depth)
        return cycle + self.pipeline.stage_drain

    def transform(self, tag, producer, start, M, read_set):
        n = model.log2(M // 3)
        cycle = self.radix3(f"{tag} radix-3", producer, start, M, read_set)
        producer = f"{tag} radix-3"
        for s in range(n - 1, -1, -1):
            read_set = 1 - read_set
            stage = f"{tag} stage {s}"
            cycle = self.radix2(stage, producer, cycle, M, read_set, s)
            producer = stage
        return cycle, producer, 1 - read_set

    def pilot(self, tag, producer, start, M, G, S, read_set):
        n = model.log2(M // 3)
        cycle = start
        for group in model.pilot_positions(M, G, S):
            for t in group:
                self.read(cycle, read_set, "output", ("V",) + sample_element(t, n), n, producer)
                cycle += 1
        return start + G * S + self.pipeline.pilot + 1

    def derotation(self, tag, producer, start, M, read_set):
        n = model.log2(M // 3)
        depth = self.pipeline.derotation
        self.block_shift(producer, start, tag)
        for c in range(M // 2):
            samples = (c, c + M // 2)
            banks = [self.read(start + c, read_set, "output", ("V",) + sample_element(t, n), n, producer)
                     for t in samples]
            self.distinct("samples t and t + M/2 in two banks", banks, f"{tag} read t={c}")
            banks = [self.write(start + c + depth, 1 - read_set, "natural", ("X", t), n, tag) for t in samples]
            self.distinct("samples t and t + M/2 in two banks", banks, f"{tag} write t={c}")
        self.block_count(tag, start + M // 2 - 1 + depth)
        return start + M // 2 + depth + 1

    def ici(self, tag, producer, start, M, read_set):
        """One read of Y[M/2 - 1] first, then Y[k] and Y[k + M/2] a cycle, then one cycle for Y[M] = 0."""
        n = model.log2(M // 3)
        half = M // 2
        depth = self.pipeline.ici
        self.block_shift(producer, start, tag)
        self.read(start, read_set, "output", ("V",) + sample_element(half - 1, n), n, producer)
        for c in range(1, half + 1):
            samples = (c - 1, c - 1 + half)
            banks = [self.read(start + c, read_set, "output", ("V",) + sample_element(k, n), n, producer)
                     for k in samples]
            self.distinct("samples t and t + M/2 in two banks", banks, f"{tag} read k={c - 1}")
        for k in range(half):
            banks = [self.write(start + k + 2 + depth, 1 - read_set, "natural", ("X", index), n, tag)
                     for index in (k, k + half)]
            self.distinct("samples t and t + M/2 in two banks", banks, f"{tag} write k={k}")
        self.block_count(tag, start + half + 1 + depth)
        return start + half + 2 + depth + 1

    def unload(self, tag, producer, start, M, read_set):
        n = model.log2(M // 3)
        self.block_shift(producer, start, tag)
        for t in range(M):
            bank = self.read(start + t, read_set, "output", ("V",) + sample_element(t, n), n, producer)
            self.set_banks[("unload", tag)].add(bank)
        return start + M + self.pipeline.unload + 1

    def allocation(self, index, start, transform_start, M, G, S, load_set):
        """Every pass of one allocation; returns the start and the end of its unload."""
        tag = f"allocation {index} (M={M})"
        self.load(f"{tag} load", start, M, load_set)
        cycle, producer, written = self.transform(f"{tag} inverse", f"{tag} load",
                                                  transform_start, M, load_set)
        cycle = self.pilot(f"{tag} pilot", producer, cycle, M, G, S, written)
        cycle += self.pipeline.estimation(G) + 1
        cycle = self.derotation(f"{tag} derotation", producer, cycle, M, written)
        cycle, producer, written = self.transform(f"{tag} forward", f"{tag} derotation",
                                                  cycle, M, 1 - written)
        cycle = self.ici(f"{tag} ICI", producer, cycle, M, written)
        cycle, producer, written = self.transform(f"{tag} de-spreading", f"{tag} ICI",
                                                  cycle, M, 1 - written)
        end = self.unload(f"{tag} unload", producer, cycle, M, written)
        return cycle, end, written, f"{tag} load", f"{tag} unload"

    def run(self, sizes):
        """Allocations back to back, each load beside the previous unload."""
        load_start = 0
        load_set = 0
        previous_unload_end = 0
        previous_unload = None
        overlaps = []
        for index, size_code in enumerate(sizes):
            M = model.SIZE_CODES[size_code]
            G, S = PILOT_PATTERNS[index % len(PILOT_PATTERNS)]

            # Start the transform once the load and the previous unload are done
            load_end = load_start + M + self.pipeline.load + 1
            transform_start = max(load_end, previous_unload_end)
            unload_start, unload_end, unload_set, load_tag, unload_tag = self.allocation(
                index, load_start, transform_start, M, G, S, load_set)
            if previous_unload:
                overlaps.append((previous_unload, load_tag))

            # Load the next allocation into the other set beside this unload
            load_start = unload_start
            load_set = 1 - unload_set
            previous_unload_end = unload_end
            previous_unload = unload_tag
        return overlaps

    def verify(self, overlaps):
        """Check bank accesses, data flow and block counts over every cycle."""

        # Check one access per bank per cycle
        for cycle in sorted(set(self.reads) | set(self.writes)):
            banks = [bank for bank, _, _ in self.reads.get(cycle, [])]
            banks += [bank for bank, _, _ in self.writes.get(cycle, [])]
            counts = collections.Counter(banks)
            busy = sorted(bank for bank, count in counts.items() if count > 1)
            self.proof.check("one access per bank per cycle", not busy, f"cycle {cycle}: banks {busy}")

        # Replay the memory and check every read gets the element its pass expects
        memory = {}
        for cycle in sorted(set(self.reads) | set(self.writes)):
            for bank, word, expected in self.reads.get(cycle, []):
                found = memory.get((bank, word))
                self.proof.check("read returns the element written for it", found == expected,
                                 f"cycle {cycle} bank {bank} word {word}: expected {expected}, found {found}")
            for bank, word, tag in self.writes.get(cycle, []):
                self.proof.check("word within the bank", 0 <= word < BANK_WORDS, f"cycle {cycle} word {word}")
                memory[(bank, word)] = tag

        # Check each block count is final before its first shift
        for producer, used, reader in self.count_used:
            ready = self.count_ready.get(producer)
            self.proof.check("block count final before its shift", ready is not None and ready <= used,
                             f"{reader} shifts at cycle {used}, count of {producer} final at {ready}")

        # Check the load and the unload beside it use different banks at any alignment
        for unload_tag, load_tag in overlaps:
            common = self.set_banks[("unload", unload_tag)] & self.set_banks[("load", load_tag)]
            self.proof.check("load and unload in different banks", not common,
                             f"{unload_tag} and {load_tag} share banks {sorted(common)}")


def check_layouts(proof, fault):
    """Each layout maps the M elements one to one into 256-word banks."""
    for size_code, M in model.SIZE_CODES.items():
        n = model.log2(M // 3)
        N = 1 << n
        layouts = {"natural": [natural_location(k, n, fault) for k in range(M)],
                   "output": [output_location(r, m, n, fault) for r in range(3) for m in range(N)]}
        for s in range(n):
            layouts[f"stage {s}"] = [stage_location(r, m, s, n, fault) for r in range(3) for m in range(N)]
        for name, places in layouts.items():
            one_to_one = len(set(places)) == M
            in_range = all(0 <= local < 4 and 0 <= word < BANK_WORDS for local, word in places)
            balanced = set(collections.Counter(local for local, _ in places).values()) == {M // 4}
            proof.check("layout one to one in 256-word banks", one_to_one and in_range and balanced,
                        f"M={M} {name}")


def check_twiddle_values(proof):
    """Each table word within 2 LSB of the ideal twiddle."""
    table = model.twiddle_table()
    for i, (t1, t2) in enumerate(table):
        for half, value in ((1, t1), (2, t2)):
            angle = 2 * math.pi * half * i / 768
            error = math.hypot(value[0] - 32767 * math.cos(angle), value[1] - 32767 * math.sin(angle))
            proof.check("twiddle value", error <= 2.0, f"word {i} T{half}: error {error:.2f} LSB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cordic-cycles", type=int, default=18, help="CORDIC latency (default 18)")
    parser.add_argument("--stage-drain", type=int, default=8, help="cycles between transform stages (default 8)")
    parser.add_argument("--fault", choices=("swap-bank-bits", "natural-bank", "output-bank"),
                        help="run on a wrong layout: stage bank bits swapped, natural bank m mod 4, "
                             "or output bank m[2:1]")
    arguments = parser.parse_args()
    pipeline = Pipeline(arguments.cordic_cycles, arguments.stage_drain)
    proof = Proof()

    # Layouts and twiddles
    print("bank schedule: layouts of 96, 192, 384 and 768", flush=True)
    check_layouts(proof, arguments.fault)
    print("bank schedule: twiddle table values", flush=True)
    check_twiddle_values(proof)

    # Cycle-by-cycle run of every size and every transition between sizes
    sizes = " ".join(str(model.SIZE_CODES[code]) for code in SIZE_SEQUENCE)
    print(f"bank schedule: lane run of {len(SIZE_SEQUENCE)} allocations: {sizes}", flush=True)
    lane = Lane(proof, pipeline, arguments.fault)
    overlaps = lane.run(SIZE_SEQUENCE)
    print(f"bank schedule: {sum(len(v) for v in lane.reads.values())} reads and "
          f"{sum(len(v) for v in lane.writes.values())} writes over "
          f"{max(max(lane.reads), max(lane.writes)) + 1} cycles", flush=True)
    lane.verify(overlaps)

    # Load-to-load cycles per size, worst pilot pattern
    print(f"bank schedule: load-to-load cycles (butterfly {pipeline.butterfly}, CORDIC {pipeline.cordic}, "
          f"derotation {pipeline.derotation}, ICI {pipeline.ici}, stage drain {pipeline.stage_drain})")
    names = [name for name, _ in pipeline.pass_cycles(96, 2, 2)]
    print("  " + f"{'M':>5} " + " ".join(f"{name:>16}" for name in names) + f" {'load to load':>13}")
    for M in model.SIZE_CODES.values():
        worst = max(PILOT_PATTERNS, key=lambda pattern: pipeline.load_to_load(M, *pattern))
        cycles = pipeline.pass_cycles(M, *worst)
        total = pipeline.load_to_load(M, *worst)
        print("  " + f"{M:>5} " + " ".join(f"{value:>16}" for _, value in cycles) + f" {total:>13}")
        proof.check("load to load within 7,464 cycles", total <= LOAD_TO_LOAD_BOUND,
                    f"M={M} G={worst[0]} S={worst[1]}: {total}")
    margin = LOAD_TO_LOAD_BOUND - pipeline.load_to_load(768, 8, 4)
    print(f"  bound {LOAD_TO_LOAD_BOUND}, margin at M=768 with G=8, S=4: {margin}")

    # Report
    for name, count in sorted(proof.checks.items()):
        failed = len(proof.failures.get(name, []))
        print(f"  {'FAIL' if failed else 'pass'} {name}: {count} checked, {failed} failed")
        for detail in proof.failures.get(name, [])[:3]:
            print(f"       {detail}")
    print("bank schedule: PASS" if proof.passed else "bank schedule: FAIL")
    return 0 if proof.passed else 1


if __name__ == "__main__":
    sys.exit(main())
