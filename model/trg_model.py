#!/usr/bin/env python3
"""Reference model of Liardel-TRG, written from the interface specification."""

import argparse
import random
import sys

PIXELS = 64
PATCHES = 36
COARSE_BITS = 17


# Edge encoder and ToT

def hit_flags(word, carry):
    """Rising edges of an 8-bit thermometer word, bin 0 first."""
    preceding = ((word << 1) | carry) & 0xFF
    return word & ~preceding & 0xFF


def tot_step(word, carry, count):
    """One word of one pixel. Returns (event ToT or None, running count).

    Only the first pulse that ends inside the word is reported."""
    previous = carry
    event = None
    for k in range(8):
        high = (word >> k) & 1
        if high:
            count = min(count + 1, 63)
        else:
            if previous and event is None:
                event = count
            count = 0
        previous = high
    return event, count


def end_bin(position, positions):
    return 8 * (position + 1) // positions - 1


def patch_pixels(patch):
    row, column = divmod(patch, 6)
    return [8 * (row + r) + column + c for r in range(3) for c in range(3)]


def hist_word(pixel, tot):
    return (pixel % 8) * 32 + tot // 2


class Config:
    def __init__(self, enable=0, window=4, threshold=8, holdoff=0, delays=None, positions=4):
        self.enable = enable
        self.window = window
        self.threshold = threshold
        self.holdoff = holdoff
        self.delays = list(delays) if delays else [0] * PIXELS
        self.positions = positions


class Front:
    """Encoder, ToT, delay line, windows, patches and candidate forming."""

    def __init__(self, config):
        self.config = config
        self.carry = [0] * PIXELS
        self.count = [0] * PIXELS
        self.raw = [0] * PIXELS
        self.aligned_previous = [0] * PIXELS
        self.last_formed = None
        self.cycle = 0

    def step(self, words):
        """Returns (candidate, events). A candidate is (cycle, patch map, fine
        bin), events are (pixel, ToT) pairs of this cycle."""
        config = self.config
        events = []
        window_bits = []
        for p in range(PIXELS):
            word = words[p]
            raw = hit_flags(word, self.carry[p])
            event, self.count[p] = tot_step(word, self.carry[p], self.count[p])
            self.carry[p] = word >> 7
            if event is not None:
                events.append((p, event))
            self.raw[p] = (raw << 16) | (self.raw[p] >> 8)
            aligned = (self.raw[p] >> (16 - config.delays[p])) & 0xFF
            window_bits.append((aligned << 8) | self.aligned_previous[p])
            self.aligned_previous[p] = aligned

        candidate = None
        fired = self.first_firing(window_bits)
        if fired is not None and config.enable:
            if self.last_formed is None or self.cycle - self.last_formed > config.holdoff:
                self.last_formed = self.cycle
                position, patch_map = fired
                candidate = (self.cycle, patch_map, end_bin(position, config.positions))
        self.cycle += 1
        return candidate, events

    def first_firing(self, window_bits):
        config = self.config
        for i in range(config.positions):
            end_index = 8 + end_bin(i, config.positions)
            mask = ((1 << config.window) - 1) << (end_index - config.window + 1)
            counts = [bin(bits & mask).count("1") for bits in window_bits]
            patch_map = 0
            for j in range(PATCHES):
                if sum(counts[p] for p in patch_pixels(j)) >= config.threshold:
                    patch_map |= 1 << j
            if patch_map:
                return i, patch_map
        return None


def trigger_word(patch_map, coarse, fine):
    return (patch_map << 20) | ((coarse & ((1 << COARSE_BITS) - 1)) << 3) | fine


class Former:
    """Output register and skid entry. Candidate of cycle n reaches the
    output register on edge n + 5 (6 edges counting both)."""

    def __init__(self):
        self.out = None
        self.skid = None
        self.taken = 0
        self.dropped = 0
        self.delivered = []

    def edge(self, edge, ready, candidate):
        free = self.out is None or ready
        if self.out is not None and ready:
            self.taken += 1
        if self.skid is None:
            if free:
                self.out = candidate
                if candidate is not None:
                    self.delivered.append((edge, candidate, edge - candidate[0] + 1))
            elif candidate is not None:
                self.skid = candidate
        else:
            if free:
                self.out = self.skid
                self.delivered.append((edge, self.skid, edge - self.skid[0] + 1))
            else:
                self.dropped += 1
            self.skid = candidate


def run_triggers(words_per_cycle, config, ready=None):
    """Candidates, delivered words and drop count for a stimulus."""
    front = Front(config)
    former = Former()
    candidates = {}
    for cycle, words in enumerate(words_per_cycle):
        candidate, _ = front.step(words)
        if candidate is not None:
            candidates[cycle] = candidate
    last = len(words_per_cycle) + 8
    for edge in range(last):
        is_ready = 1 if ready is None else ready[edge] if edge < len(ready) else 1
        former.edge(edge, is_ready, candidates.get(edge - 5))
    return candidates, former


# Histograms

class Histogram:
    """Offered ToT events per bank word, and whether the spacing rule of the
    specification guarantees that none is lost."""

    def __init__(self, spacing=9):
        self.spacing = spacing
        self.offered = [[0] * 256 for _ in range(8)]
        self.lossless = [True] * 8
        self.last = [None] * PIXELS
        self.before_last = [None] * PIXELS

    def add(self, cycle, pixel, tot):
        bank = pixel // 8
        self.offered[bank][hist_word(pixel, tot)] += 1
        last = self.last[pixel]
        before_last = self.before_last[pixel]
        spaced = last is None or cycle - last >= self.spacing
        burst = before_last is None or cycle - before_last >= 2 * self.spacing + 2
        if not (spaced or burst):
            self.lossless[bank] = False
        self.before_last[pixel] = last
        self.last[pixel] = cycle


# Servo

def servo_walk(counts, codes, target, band, code_min, code_max):
    """One walk over pixels 0 to 63. Returns the DAC updates (pixel, code)
    and updates codes in place."""
    updates = []
    for p in range(PIXELS):
        count = counts[p]
        if count > target + band and codes[p] < code_max:
            codes[p] += 1
            updates.append((p, codes[p]))
        elif count + band < target and codes[p] > code_min:
            codes[p] -= 1
            updates.append((p, codes[p]))
    return updates


def rate_count(words_per_cycle, pixel, delay, first, length):
    """Rate counter of one pixel over cycles first .. first + length - 1:
    aligned hit flags plus one for every all-high raw word, 12-bit saturating."""
    carry = 0
    raw = 0
    count = 0
    for cycle, words in enumerate(words_per_cycle[:first + length]):
        word = words[pixel]
        raw = (hit_flags(word, carry) << 16) | (raw >> 8)
        carry = word >> 7
        if cycle >= first:
            aligned = (raw >> (16 - delay)) & 0xFF
            count += bin(aligned).count("1") + (1 if word == 0xFF else 0)
    return min(count, 4095)


# Files shared with the testbench ($readmemh format)

def read_words(path):
    words_per_cycle = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line:
                continue
            value = int(line, 16)
            words_per_cycle.append([(value >> (8 * p)) & 0xFF for p in range(PIXELS)])
    return words_per_cycle


def read_config(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    delays = [(values[8 + p // 8] >> (4 * (p % 8))) & 15 for p in range(PIXELS)]
    config = Config(enable=values[0], window=values[1], threshold=values[2],
                    holdoff=values[3], delays=delays, positions=values[5])
    return config, values[4]


def write_case(stem, words_per_cycle, config, candidates):
    with open(stem + ".hex", "w") as handle:
        for words in words_per_cycle:
            value = 0
            for p in range(PIXELS):
                value |= words[p] << (8 * p)
            handle.write("%0128x\n" % value)
    delay_words = [0] * 8
    for p in range(PIXELS):
        delay_words[p // 8] |= config.delays[p] << (4 * (p % 8))
    values = [config.enable, config.window, config.threshold, config.holdoff,
              len(words_per_cycle), config.positions, 0, 0] + delay_words
    with open(stem + ".cfg", "w") as handle:
        handle.write("// enable, window, threshold, hold-off, cycles, positions, unused x2, DELAY 0 to 7\n")
        for value in values:
            handle.write("%08x\n" % value)
    with open(stem + ".expect", "w") as handle:
        handle.write("// cycle (24 bits), trigger word with coarse time = cycle (56 bits)\n")
        for cycle in sorted(candidates):
            _, patch_map, fine = candidates[cycle]
            handle.write("%06x%014x\n" % (cycle, trigger_word(patch_map, cycle, fine)))


def make_directed(seed, length=240):
    """Clustered coincidences that line up only after delay correction,
    several ending in bin 7 or across a cycle boundary, plus noise."""
    generator = random.Random(seed)
    delays = [generator.choice([0, 0, 3, 7, 9, 15]) for _ in range(PIXELS)]
    config = Config(enable=1, window=3, threshold=4, holdoff=2, delays=delays)
    bits = [set() for _ in range(PIXELS)]
    cycle = 4
    while cycle < length - 6:
        row = generator.randrange(8)
        column = generator.randrange(8)
        aligned_bin = 8 * cycle + generator.choice([5, 6, 7, 7, 8, generator.randrange(8)])
        for r in range(row - 1, row + 2):
            for c in range(column - 1, column + 2):
                if 0 <= r < 8 and 0 <= c < 8 and generator.random() < 0.6:
                    pixel = 8 * r + c
                    start = aligned_bin - generator.randrange(2) - delays[pixel]
                    for b in range(start, start + 1 + generator.randrange(2)):
                        if b >= 0:
                            bits[pixel].add(b)
        cycle += generator.randrange(2, 10)
    for pixel in range(PIXELS):
        for _ in range(length // 12):
            bits[pixel].add(generator.randrange(8, 8 * (length - 4)))
    words_per_cycle = []
    for n in range(length):
        words_per_cycle.append([sum(1 << k for k in range(8) if 8 * n + k in bits[p]) for p in range(PIXELS)])
    return words_per_cycle, config


# Checks of the model against the examples of the specification

ENCODER_EXAMPLES = [
    # carry, word (bin 0 first), count before, hit bins, ToT event, count after
    (0, "00111000", 0, [2], 3, 0),
    (0, "01101101", 0, [1, 4, 7], 2, 1),
    (1, "11111111", 5, [], None, 13),
    (1, "11000000", 13, [], 15, 0),
    (1, "00000000", 60, [], 60, 0),
    (1, "11111111", 58, [], None, 63),
]


def selftest():
    failures = 0
    for carry, text, before, hits, event, after in ENCODER_EXAMPLES:
        word = sum(1 << k for k, bit in enumerate(text) if bit == "1")
        flags = hit_flags(word, carry)
        got_hits = [k for k in range(8) if (flags >> k) & 1]
        got_event, got_after = tot_step(word, carry, before)
        if (got_hits, got_event, got_after) != (hits, event, after):
            print("encoder example %s: hits %s ToT %s count %s" % (text, got_hits, got_event, got_after))
            failures += 1
    if [end_bin(i, 4) for i in range(4)] != [1, 3, 5, 7]:
        failures += 1
    if [end_bin(i, 8) for i in range(8)] != list(range(8)):
        failures += 1

    # R9: a held output register, a skid entry, and a drop
    former = Former()
    for edge, (ready, patch_map) in enumerate([(1, 1), (0, 2), (0, 4), (1, None), (1, None)]):
        former.edge(edge, ready, None if patch_map is None else (edge - 5, patch_map, 7))
    if former.dropped != 1 or [latency for _, _, latency in former.delivered] != [6, 7]:
        print("former: dropped %d, delivered %s" % (former.dropped, former.delivered))
        failures += 1
    print("%d passed, %d failed" % (len(ENCODER_EXAMPLES) + 3 - failures, failures))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Liardel-TRG reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    encode = commands.add_parser("encode", help="hit flags and ToT event of one word")
    encode.add_argument("word", help="word as bins 0 to 7, for example 01101101")
    encode.add_argument("--carry", type=int, default=0)
    encode.add_argument("--count", type=int, default=0)

    triggers = commands.add_parser("triggers", help="expected candidates of a stimulus case")
    triggers.add_argument("stem", help="case path without extension (.hex, .cfg)")

    histogram = commands.add_parser("histogram", help="offered events per bank word of a stimulus")
    histogram.add_argument("stem")

    servo = commands.add_parser("servo", help="DAC updates of successive walks")
    servo.add_argument("--counts", required=True, help="64 comma-separated rate counts")
    servo.add_argument("--gates", type=int, default=4)
    servo.add_argument("--target", type=int, default=100)
    servo.add_argument("--band", type=int, default=10)
    servo.add_argument("--code-min", type=int, default=0)
    servo.add_argument("--code-max", type=int, default=255)

    directed = commands.add_parser("make-directed", help="write the directed trigger case")
    directed.add_argument("stem")
    directed.add_argument("--seed", type=int, default=7)
    directed.add_argument("--positions", type=int, default=4, choices=[4, 8])

    commands.add_parser("selftest", help="check the model against the specification's examples")

    arguments = parser.parse_args()

    if arguments.command == "encode":
        word = sum(1 << k for k, bit in enumerate(arguments.word) if bit == "1")
        flags = hit_flags(word, arguments.carry)
        event, count = tot_step(word, arguments.carry, arguments.count)
        print("hits %s ToT event %s count after %d" % ([k for k in range(8) if (flags >> k) & 1], event, count))
    elif arguments.command == "triggers":
        config, length = read_config(arguments.stem + ".cfg")
        words_per_cycle = read_words(arguments.stem + ".hex")[:length]
        candidates, former = run_triggers(words_per_cycle, config)
        for cycle in sorted(candidates):
            _, patch_map, fine = candidates[cycle]
            print("%06x%014x" % (cycle, trigger_word(patch_map, cycle, fine)))
    elif arguments.command == "histogram":
        config, length = read_config(arguments.stem + ".cfg")
        front = Front(config)
        histogram = Histogram()
        for cycle, words in enumerate(read_words(arguments.stem + ".hex")[:length]):
            _, events = front.step(words)
            for pixel, tot in events:
                histogram.add(cycle, pixel, tot)
        for bank in range(8):
            words = ["%d:%d" % (a, n) for a, n in enumerate(histogram.offered[bank]) if n]
            print("bank %d %s %s" % (bank, "lossless" if histogram.lossless[bank] else "may lose", " ".join(words)))
    elif arguments.command == "servo":
        counts = [int(value) for value in arguments.counts.split(",")]
        codes = [0x80] * PIXELS
        for gate in range(1, arguments.gates + 1):
            updates = servo_walk(counts, codes, arguments.target, arguments.band,
                                 arguments.code_min, arguments.code_max)
            print("walk %d: %s" % (gate, " ".join("%d=%02x" % update for update in updates)))
    elif arguments.command == "make-directed":
        words_per_cycle, config = make_directed(arguments.seed)
        config.positions = arguments.positions
        candidates, _ = run_triggers(words_per_cycle, config)
        write_case(arguments.stem, words_per_cycle, config, candidates)
        print("%d cycles, %d candidates" % (len(words_per_cycle), len(candidates)))
    elif arguments.command == "selftest":
        return 1 if selftest() else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
