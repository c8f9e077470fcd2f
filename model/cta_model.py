import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

# SIZES
WINDOWS = 4
FILTER_COLUMNS = 4
LANES = 8
PES = WINDOWS * FILTER_COLUMNS
DIGITS = 9
MAX_TERMS = 5
TILES = 8
WORDS = 256
ACCUMULATOR_BITS = 32
LANE_BITS = 17
TREE_BITS = 20
SHIFTED_BITS = 28
LATENCY = 6
DRAIN_DELAY = 2

GENERATOR = "python3 model/cta_model.py cases tests/cases"


@dataclass(frozen=True)
class Command:
    act_addr: int
    wgt_addr: int
    first: bool
    last: bool


# ARITHMETIC
def wrap(value, bits=ACCUMULATOR_BITS):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def recode(value):
    """Non-adjacent form of an unsigned 8-bit value: nine digits in {-1, 0, +1}, index k weighs 2**k."""
    if not 0 <= value <= 255:
        raise ValueError(f"activation {value} is not an unsigned 8-bit value")
    digits = []
    rest = value
    for _ in range(DIGITS):
        digit = 2 - (rest & 3) if rest & 1 else 0
        digits.append(digit)
        rest = (rest - digit) >> 1
    return tuple(digits)


def terms(value):
    """Terms of an activation as (k, sign), least significant first, in the order a lane issues them."""
    return [(k, digit) for k, digit in enumerate(recode(value)) if digit]


def term_count(value):
    return len(terms(value))


# STORE WORDS
def activations(word):
    """Activation store word as [window][lane], unsigned."""
    return [[(word >> (64 * w + 8 * i)) & 0xFF for i in range(LANES)] for w in range(WINDOWS)]


def weights(word):
    """Weight store word as [filter column][lane], signed."""
    return [[wrap((word >> (64 * f + 8 * i)) & 0xFF, 8) for i in range(LANES)] for f in range(FILTER_COLUMNS)]


def pack(values):
    """Store word from [slice][lane] bytes, signed or unsigned."""
    word = 0
    for s, row in enumerate(values):
        for i, value in enumerate(row):
            word |= (value & 0xFF) << (64 * s + 8 * i)
    return word


def step_length(act_word):
    """Cycles of a step: the largest term count over the tile's 32 activations, at least one."""
    return max(1, max(term_count(a) for row in activations(act_word) for a in row))


def tile_step(act_word, wgt_word, accumulators=None):
    """One step through the two-stage shift, cycle by cycle.

    Returns the 16 accumulators (PE index 4w+f) and the step length. Starts from zero when accumulators is None.
    """
    acts = activations(act_word)
    wgts = weights(wgt_word)
    lanes = [[terms(a) for a in row] for row in acts]
    length = step_length(act_word)
    result = list(accumulators) if accumulators is not None else [0] * PES

    for t in range(length):
        for w in range(WINDOWS):
            for f in range(FILTER_COLUMNS):
                tree = 0
                for i in range(LANES):
                    if t >= len(lanes[w][i]):
                        continue
                    k, sign = lanes[w][i][t]
                    if k < 2 * t:
                        raise AssertionError(f"term k={k} issued in cycle {t}")
                    lane = wgts[f][i] << (k - 2 * t)
                    lane = -lane if sign < 0 else lane
                    if not fits(lane, LANE_BITS):
                        raise AssertionError(f"lane value {lane} exceeds {LANE_BITS} bits")
                    tree += lane
                if not fits(tree, TREE_BITS):
                    raise AssertionError(f"tree sum {tree} exceeds {TREE_BITS} bits")
                shifted = tree << (2 * t)
                if not fits(shifted, SHIFTED_BITS):
                    raise AssertionError(f"shifted sum {shifted} exceeds {SHIFTED_BITS} bits")
                result[4 * w + f] = wrap(result[4 * w + f] + shifted)
    return result, length


def block_results(act_store, wgt_store, commands):
    """Results of the blocks in a command sequence, in order, each as 16 values (PE index 4w+f)."""
    blocks = []
    accumulators = None
    for command in commands:
        if command.first != (accumulators is None):
            raise ValueError(f"command {command} breaks the first/last sequence")
        accumulators, _ = tile_step(act_store[command.act_addr], wgt_store[command.wgt_addr], accumulators)
        if command.last:
            blocks.append(accumulators)
            accumulators = None
    return blocks


# SEQUENCER
def layer_commands(blocks, steps, act_base, act_stride, wgt_base, wgt_stride):
    """Commands of a layer in issue order. blocks and steps are the register values, counts less one."""
    commands = []
    for b in range(blocks + 1):
        for s in range(steps + 1):
            commands.append(Command((act_base + b * act_stride + s) % WORDS,
                                    (wgt_base + b * wgt_stride + s) % WORDS,
                                    s == 0,
                                    s == steps))
    return commands


# DRAIN
def tile_beats(results):
    """The two drain beats of one block as (beat, data). Lane j of beat b holds PE index 8b+j."""
    beats = []
    for beat in range(2):
        data = 0
        for j in range(8):
            data |= (results[8 * beat + j] & 0xFFFFFFFF) << (32 * j)
        beats.append((beat, data))
    return beats


def drain_stream(tile_results):
    """Array drain beats as (tag, data), given tile_results[tile][block]. The tag is {tile, beat}."""
    stream = []
    for block in range(len(tile_results[0])):
        for tile in range(TILES):
            for beat, data in tile_beats(tile_results[tile][block]):
                stream.append((2 * tile + beat, data))
    return stream


# TIMING
def step_schedule(accepts, lengths, lasts):
    """Estimated port timing of a tile's steps with drain_ready high and no fill on a store port.

    accepts are the edges at which the tile takes the commands. Returns, per command, the edges of its first and
    last accumulator update and, for the last step of a block, of the transfers of beats 0 and 1. A block whose
    last update would meet the previous block's results still held is delayed until they are sent.
    """
    schedule = []
    last_update = None
    previous_beat1 = None
    for accept, length, last in zip(accepts, lengths, lasts):
        first_update = accept + LATENCY
        if last_update is not None:
            first_update = max(first_update, last_update + 1)
        last_update = first_update + length - 1
        beats = None
        if last:
            if previous_beat1 is not None and last_update <= previous_beat1:
                last_update = previous_beat1 + 1
            beats = (last_update + DRAIN_DELAY, last_update + DRAIN_DELAY + 1)
            previous_beat1 = beats[1]
        schedule.append((first_update, last_update, beats))
    return schedule


# CASE FILES
# A record is 288 bits: kind in [287:280], fields in [279:256], data in [255:0].
FILL = 1
COMMAND = 2
EXPECT = 3
IDLE = 4
RESET = 5


class Case:
    """A directed tile case: fills, commands, expected beats and pacing records, checked as it is built."""

    def __init__(self, name):
        self.name = name
        self.records = []
        self.lines = []
        self.act_store = [None] * WORDS
        self.wgt_store = [None] * WORDS
        self.accumulators = None

    def add(self, kind, fields, data, note):
        self.records.append((kind, fields, data))
        self.lines.append(f"{kind:02x}{fields:06x}{data:064x}  // {note}")

    def fill(self, store, addr, word):
        (self.wgt_store if store else self.act_store)[addr] = word
        self.add(FILL, (store << 8) | addr, word, f"fill {'weight' if store else 'activation'} {addr}")

    def command(self, act_addr, wgt_addr, first, last):
        act_word = self.act_store[act_addr]
        wgt_word = self.wgt_store[wgt_addr]
        if act_word is None or wgt_word is None:
            raise ValueError(f"{self.name}: step reads an unfilled word")
        if first != (self.accumulators is None):
            raise ValueError(f"{self.name}: broken first/last sequence")
        self.accumulators, length = tile_step(act_word, wgt_word, self.accumulators)
        fields = (length << 20) | (int(last) << 17) | (int(first) << 16) | (wgt_addr << 8) | act_addr
        self.add(COMMAND, fields, 0, f"step {act_addr} {wgt_addr} length {length}"
                 + (" first" if first else "") + (" last" if last else ""))
        if last:
            for beat, data in tile_beats(self.accumulators):
                self.add(EXPECT, beat, data, f"beat {beat}")
            self.accumulators = None

    def block(self, pairs):
        for s, (act_addr, wgt_addr) in enumerate(pairs):
            self.command(act_addr, wgt_addr, s == 0, s == len(pairs) - 1)

    def idle(self, cycles, timed=None):
        """Wait for a quiet tile, then some cycles. timed switches the exact timing check for what follows."""
        mode = 0 if timed is None else 1 if timed else 2
        self.add(IDLE, (mode << 16) | cycles, 0, f"idle {cycles}" + ("" if timed is None else f", timed {timed}"))

    def reset(self, delay, hold):
        self.add(RESET, (hold << 8) | delay, 0, f"reset after {delay} for {hold}")

    def text(self):
        return "\n".join([f"// generated by {GENERATOR}", *self.lines, f"{0:072x}  // end", ""])


def one_term_word(rng, zero_share=0.3):
    return pack([[0 if rng.random() < zero_share else 1 << rng.randrange(8) for _ in range(LANES)]
                 for _ in range(WINDOWS)])


def bounded_word(rng, most_terms, zero_share=0.5):
    """Activation word whose largest term count is exactly most_terms."""
    choices = [v for v in range(1, 256) if term_count(v) <= most_terms]
    values = [[0 if rng.random() < zero_share else rng.choice(choices) for _ in range(LANES)]
              for _ in range(WINDOWS)]
    values[rng.randrange(WINDOWS)][rng.randrange(LANES)] = rng.choice(
        [v for v in range(256) if term_count(v) == most_terms])
    return pack(values)


def five_term_word(rng):
    choices = [v for v in range(256) if term_count(v) == MAX_TERMS]
    return pack([[rng.choice(choices) for _ in range(LANES)] for _ in range(WINDOWS)])


def weight_word(rng):
    edges = [-128, 127, -1, 1]
    return pack([[rng.choice(edges) if rng.random() < 0.2 else rng.randrange(-128, 128) for _ in range(LANES)]
                 for _ in range(FILTER_COLUMNS)])


def single_lane_word(value):
    return pack([[value] + [0] * (LANES - 1) for _ in range(WINDOWS)])


def case_latency():
    rng = random.Random(11)
    case = Case("latency")
    case.fill(0, 0, single_lane_word(1))
    case.fill(1, 0, weight_word(rng))
    for length in range(1, MAX_TERMS + 1):
        case.fill(0, length, bounded_word(rng, length))
        case.fill(1, length, weight_word(rng))
    case.fill(0, 6, 0)
    for act_addr, wgt_addr in [(0, 0), (1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 3), (1, 0)]:
        case.idle(16)
        case.block([(act_addr, wgt_addr)])
    return case


def case_dr01():
    rng = random.Random(12)
    case = Case("dr01")
    for addr in range(3):
        case.fill(0, addr, one_term_word(rng, 0.1))
    case.fill(0, 3, five_term_word(rng))
    case.fill(0, 4, bounded_word(rng, 2))
    for addr in range(5):
        case.fill(1, addr, weight_word(rng))
    case.fill(0, 5, single_lane_word(171))
    case.fill(1, 5, single_lane_word(-128))
    case.fill(1, 6, single_lane_word(1))
    steps = [(a, a) for a in range(5)]

    case.idle(8)
    case.block(steps)
    case.idle(8)
    for step in steps:
        case.block([step])
    case.idle(8)
    case.block([(5, 5)])
    case.block([(5, 6)])
    case.idle(8)
    case.block([(3, 5), (3, 6), (0, 6), (3, 5), (1, 1)])
    case.block([(5, 6)])
    case.block(steps + steps)
    return case


def case_b2b():
    rng = random.Random(13)
    case = Case("b2b")
    for addr in range(16):
        case.fill(0, addr, 0 if addr < 4 else one_term_word(rng))
        case.fill(1, addr, weight_word(rng))
    case.idle(8)
    for _ in range(24):
        case.block([(rng.randrange(16), rng.randrange(16)) for _ in range(rng.choice([4, 4, 5, 8]))])
    case.idle(8)
    for _ in range(6):
        case.block([(rng.randrange(4), rng.randrange(16)) for _ in range(4)])
    return case


def lane_maximum_word(rng, lane, most_terms):
    """Activation word whose only activation with most_terms terms sits at lane 8w+i, the rest having fewer."""
    fewer = [v for v in range(1, 256) if term_count(v) < most_terms]
    values = [[0 if not fewer or rng.random() < 0.5 else rng.choice(fewer) for _ in range(LANES)]
              for _ in range(WINDOWS)]
    values[lane // LANES][lane % LANES] = rng.choice([v for v in range(256) if term_count(v) == most_terms])
    return pack(values)


def case_worst():
    rng = random.Random(14)
    case = Case("worst")
    for addr in range(8):
        case.fill(0, addr, five_term_word(rng))
        case.fill(1, addr, weight_word(rng))
    case.fill(1, 8, pack([[-128] * LANES for _ in range(FILTER_COLUMNS)]))
    case.fill(0, 8, pack([[213] * LANES for _ in range(WINDOWS)]))
    case.idle(8)
    for _ in range(8):
        case.block([(rng.randrange(8), rng.randrange(8)) for _ in range(rng.choice([4, 5]))])
    case.block([(8, 8)] * 4)

    lane_words = []
    for most_terms in range(MAX_TERMS, 0, -1):
        for lane in range(WINDOWS * LANES):
            addr = 16 + len(lane_words)
            case.fill(0, addr, lane_maximum_word(rng, lane, most_terms))
            lane_words.append(addr)
    case.idle(8)
    for first in range(0, len(lane_words), 4):
        case.block([(addr, rng.randrange(8)) for addr in lane_words[first:first + 4]])
    return case


def case_fill():
    rng = random.Random(15)
    case = Case("fill")
    for addr in range(16):
        case.fill(0, addr, one_term_word(rng))
        case.fill(1, addr, weight_word(rng))
    case.idle(8)
    for round_index in range(6):
        base = 32 + 16 * (round_index % 2)
        for index in range(12):
            case.block([(rng.randrange(16), rng.randrange(16)) for _ in range(4)])
            case.fill(index % 2, base + index, one_term_word(rng) if index % 2 == 0 else weight_word(rng))
        for _ in range(3):
            case.block([(base + 2 * rng.randrange(6), base + 1 + 2 * rng.randrange(6)) for _ in range(4)])
    case.idle(8)
    for addr in range(64, 80):
        case.fill(addr % 2, addr, bounded_word(rng, 3) if addr % 2 == 0 else weight_word(rng))
    case.block([(64 + 2 * rng.randrange(8), 65 + 2 * rng.randrange(8)) for _ in range(6)])

    # Steps of two cycles or more leave the store ports free in some cycle, so fills must not stall them.
    for addr in range(80, 96):
        case.fill(0, addr, bounded_word(rng, rng.randint(2, MAX_TERMS)))
        case.fill(1, addr, weight_word(rng))
    case.idle(8, timed=True)
    for index in range(32):
        case.block([(rng.randrange(80, 96), rng.randrange(80, 96)) for _ in range(4)])
        case.fill(index % 2, 96 + index, bounded_word(rng, rng.randint(2, MAX_TERMS)) if index % 2 == 0
                  else weight_word(rng))
    for _ in range(4):
        case.block([(96 + 2 * rng.randrange(16), 97 + 2 * rng.randrange(16)) for _ in range(4)])
    return case


def case_drain():
    rng = random.Random(16)
    case = Case("drain")
    for addr in range(24):
        case.fill(0, addr, bounded_word(rng, rng.randint(1, MAX_TERMS)))
        case.fill(1, addr, weight_word(rng))
    case.idle(8)
    for _ in range(20):
        case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(rng.randint(1, 5))])
    return case


def case_reset():
    rng = random.Random(17)
    case = Case("reset")
    for addr in range(24):
        case.fill(0, addr, bounded_word(rng, rng.randint(1, 3)))
        case.fill(1, addr, weight_word(rng))
    case.idle(8)
    for _ in range(3):
        case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(rng.randint(1, 4))])
    for _ in range(6):
        case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(2)])
    for index in range(8):
        case.fill(index % 2, 100 + index, weight_word(rng))
    case.reset(3, 6)
    case.fill(0, 200, bounded_word(rng, 2))
    case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(3)])
    case.fill(1, 200, weight_word(rng))
    for _ in range(4):
        case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(rng.randint(1, 4))])
    case.block([(200, 200), (rng.randrange(24), 200)])
    for index in range(6):
        case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(3)])
        case.fill(index % 2, 110 + index, weight_word(rng))
    case.reset(9, 12)
    for _ in range(6):
        case.block([(rng.randrange(24), rng.randrange(24)) for _ in range(rng.randint(1, 4))])
    return case


def case_dr01_bad():
    """The dr01 case with one expected lane off by one, to show the checks failing."""
    case = case_dr01()
    case.name = "dr01_bad"
    index = next(i for i, line in enumerate(case.lines) if "beat 1" in line)
    line = case.lines[index]
    wrong = f"{int(line[71], 16) ^ 1:x}"
    case.lines[index] = line[:71] + wrong + line[72:].replace("beat 1", "beat 1, lane 0 wrong on purpose")
    return case


def build_cases():
    return {case.name: case for case in [case_latency(), case_dr01(), case_b2b(), case_worst(), case_fill(),
                                          case_drain(), case_reset(), case_dr01_bad()]}


def read_case(path):
    records = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if not text:
            continue
        if len(text) != 72:
            raise ValueError(f"{path}: record of {len(text)} digits: {text[:20]}...")
        value = int(text, 16)
        records.append((value >> 280, (value >> 256) & 0xFFFFFF, value & ((1 << 256) - 1)))
    if not records or records[-1][0] != 0:
        raise ValueError(f"{path}: no end record")
    return records


def check_case(path):
    """Recompute a case file's expected beats from its fills and commands. Returns a list of errors."""
    errors = []
    act_store = [None] * WORDS
    wgt_store = [None] * WORDS
    accumulators = None
    expected = []
    for index, (kind, fields, data) in enumerate(read_case(path)):
        if kind == FILL:
            (wgt_store if fields >> 8 & 1 else act_store)[fields & 0xFF] = data
        elif kind == COMMAND:
            act_word = act_store[fields & 0xFF]
            wgt_word = wgt_store[fields >> 8 & 0xFF]
            if act_word is None or wgt_word is None:
                errors.append(f"record {index}: step reads an unfilled word")
                continue
            accumulators, length = tile_step(act_word, wgt_word, None if fields >> 16 & 1 else accumulators)
            if length != fields >> 20 & 0xF:
                errors.append(f"record {index}: step length {fields >> 20 & 0xF}, model {length}")
            if fields >> 17 & 1:
                expected += tile_beats(accumulators)
        elif kind == EXPECT:
            if not expected:
                errors.append(f"record {index}: beat with no block")
                continue
            beat, value = expected.pop(0)
            if (fields & 1, data) != (beat, value):
                errors.append(f"record {index}: beat {fields & 1} differs from the model's beat {beat}")
        elif kind not in (IDLE, RESET, 0):
            errors.append(f"record {index}: unknown kind {kind}")
    if expected:
        errors.append(f"{len(expected)} beats of the model have no record")
    return errors


def selftest():
    """Recode and two-stage arithmetic over every activation and weight. Returns a list of errors."""
    errors = []
    for value in range(256):
        digits = recode(value)
        if sum(d << k for k, d in enumerate(digits)) != value:
            errors.append(f"recode({value}) does not sum to the value")
        if any(digits[k] and digits[k + 1] for k in range(DIGITS - 1)):
            errors.append(f"recode({value}) has adjacent digits")
        if term_count(value) > MAX_TERMS:
            errors.append(f"recode({value}) has {term_count(value)} terms")
    for weight in range(-128, 128):
        for first in range(0, 256, 8):
            values = list(range(first, first + 8))
            act_word = pack([values] * WINDOWS)
            wgt_word = pack([[weight] * LANES] * FILTER_COLUMNS)
            results, _ = tile_step(act_word, wgt_word)
            if results != [wrap(weight * sum(values))] * PES:
                errors.append(f"weight {weight}, activations {first}..{first + 7}: {results[0]}")
    commands = layer_commands(1, 2, 250, 3, 10, 250)
    if [(c.act_addr, c.wgt_addr, c.first, c.last) for c in commands[2:4]] != [(252, 12, False, True),
                                                                             (253, 4, True, False)]:
        errors.append("layer_commands order or wrap")
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(prog="cta_model.py")
    commands = parser.add_subparsers(dest="action", required=True)
    cases = commands.add_parser("cases", help="write the directed tile cases")
    cases.add_argument("directory", type=Path)
    check = commands.add_parser("check", help="recompute the expected beats of case files")
    check.add_argument("files", nargs="+", type=Path)
    commands.add_parser("selftest", help="recode and arithmetic over every value")
    arguments = parser.parse_args(argv)

    if arguments.action == "cases":
        arguments.directory.mkdir(parents=True, exist_ok=True)
        for name, case in build_cases().items():
            (arguments.directory / f"tile_{name}.hex").write_text(case.text())
        return 0

    if arguments.action == "check":
        failed = False
        for path in arguments.files:
            try:
                errors = check_case(path)
            except (OSError, ValueError) as error:
                errors = [str(error)]
            for error in errors:
                print(f"{path}: {error}")
            failed |= bool(errors)
            print(f"{path}: {'FAIL' if errors else 'PASS'}")
        return 1 if failed else 0

    errors = selftest()
    for error in errors:
        print(error)
    print("FAIL" if errors else "PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
