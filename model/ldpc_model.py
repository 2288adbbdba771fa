import argparse
import dataclasses
import functools
import importlib.resources
import pathlib

import numpy as np

LANES = 32
BANKS = 4
BANK_DEPTH = 256
MAX_BASE = 32

CHANNEL_CLIP = 15
V2C_CLIP = 127
POSTERIOR_CLIP = 127
MESSAGE_MAX = 31
LLR_SCALE = 2
FILLER_LLR = 127

CRC24B = 0x800063

# Table 5.3.2-1, set index iLS: (a, largest j) for Zc = a x 2^j
LIFTING_SETS = ((2, 7), (3, 7), (5, 6), (7, 5), (9, 5), (11, 5), (13, 4), (15, 4))

# base graph: (rows, columns, kb)
GRAPHS = {1: (46, 68, 22), 2: (42, 52, 10)}


def set_index(zc):
    for index, (a, j_max) in enumerate(LIFTING_SETS):
        if any(a << j == zc for j in range(j_max + 1)):
            return index
    raise ValueError(f"{zc} is not a lifting size")


LIFTING_SIZES = tuple(sorted(a << j for a, j_max in LIFTING_SETS for j in range(j_max + 1)))


def lane_split(zc, lanes=LANES):
    lanes_used = max(p for p in range(1, lanes + 1) if zc % p == 0)
    return lanes_used, zc // lanes_used


# BASE GRAPHS

@functools.cache
def base_graph(bg):
    text = importlib.resources.files("py3gpp.codes").joinpath(f"bg{bg}.csv").read_text()
    entries = []
    row = None
    for line in text.splitlines()[2:]:
        cells = line.split(";")
        if len(cells) < 10 or not cells[1].strip():
            continue
        if cells[0].strip():
            row = int(cells[0])
        column = int(cells[1])
        values = tuple(int(cell) for cell in cells[2:10])
        entries.append((row, column, values))
    return tuple(entries)


@functools.cache
def lifted_rows(bg, zc, rows=None):
    graph_rows, _, _ = GRAPHS[bg]
    rows = graph_rows if rows is None else rows
    ils = set_index(zc)
    table = [[] for _ in range(rows)]
    for row, column, values in base_graph(bg):
        if row < rows:
            table[row].append((column, values[ils] % zc))
    return tuple(tuple(sorted(entries)) for entries in table)


def bank_map(graph_rows, ncols, W, depth=BANK_DEPTH):
    """Column to (bank, base) map that spreads each layer over the banks.

    graph_rows holds one sequence of (column, shift) pairs per layer. A
    greedy assignment, heaviest columns first, is improved by single-column
    moves until no move lowers the count of same-bank pairs within layers.
    """
    capacity = min(MAX_BASE, depth // W)
    if capacity * BANKS < ncols:
        raise ValueError(f"{ncols} columns do not fit {BANKS} banks of {capacity}")

    layers_of = [[] for _ in range(ncols)]
    for index, row in enumerate(graph_rows):
        for column, _ in row:
            layers_of[column].append(index)
    load = [[0] * BANKS for _ in graph_rows]
    count = [0] * BANKS
    bank = [0] * ncols

    def cost(column, target):
        return sum(load[layer][target] for layer in layers_of[column])

    def place(column, target, step):
        for layer in layers_of[column]:
            load[layer][target] += step
        count[target] += step

    # greedy assignment
    for column in sorted(range(ncols), key=lambda c: (-len(layers_of[c]), c)):
        free = [b for b in range(BANKS) if count[b] < capacity]
        bank[column] = min(free, key=lambda b: (cost(column, b), count[b], b))
        place(column, bank[column], 1)

    # single-column moves
    improved = True
    while improved:
        improved = False
        for column in range(ncols):
            current = bank[column]
            place(column, current, -1)
            free = [b for b in range(BANKS) if count[b] < capacity]
            best = min(free, key=lambda b: (cost(column, b), b != current, b))
            if cost(column, best) < cost(column, current):
                improved = True
            bank[column] = best
            place(column, best, 1)

    base = [0] * ncols
    used = [0] * BANKS
    for column in range(ncols):
        base[column] = used[bank[column]]
        used[bank[column]] += 1
    return [(bank[column], base[column]) for column in range(ncols)]


# CONFIGURATION AND SCHEDULE

@dataclasses.dataclass(frozen=True)
class Entry:
    column: int
    shift: int
    bank: int
    base: int
    degree: int
    layer_end: int

    def word(self):
        return (self.column | self.shift << 7 | self.bank << 16 | self.base << 18
                | self.degree << 23 | self.layer_end << 28)


@dataclasses.dataclass(frozen=True)
class Config:
    bg: int
    zc: int
    rows: int
    offset: int = 1
    iter_max: int = 8
    lanes: int = LANES
    entries: tuple = None   # a schedule of its own, in place of the graph's rows

    @property
    def kb(self):
        return GRAPHS[self.bg][2]

    @property
    def ncols(self):
        return self.kb + self.rows

    @property
    def split(self):
        return lane_split(self.zc, self.lanes)

    @property
    def layers(self):
        if self.entries is None:
            return lifted_rows(self.bg, self.zc, self.rows)
        layers = []
        row = []
        for entry in self.entries:
            row.append((entry.column, entry.shift))
            if entry.layer_end:
                layers.append(tuple(row))
                row = []
        return tuple(layers)

    @property
    def banks(self):
        return _cached_bank_map(self.bg, self.zc, self.rows, self.split[1])

    @property
    def schedule(self):
        if self.entries is not None:
            return list(self.entries)
        entries = []
        for row in self.layers:
            for position, (column, shift) in enumerate(row):
                bank, base = self.banks[column]
                entries.append(Entry(column, shift, bank, base, len(row), int(position == len(row) - 1)))
        return entries


@functools.cache
def _cached_bank_map(bg, zc, rows, W):
    return tuple(bank_map(lifted_rows(bg, zc, rows), GRAPHS[bg][2] + rows, W))


def layered_entries(layers, places):
    """Schedule entries of layers of (column, shift) pairs, with places[column] = (bank, base)."""
    entries = []
    for row in layers:
        for position, (column, shift) in enumerate(row):
            bank, base = places[column]
            entries.append(Entry(column, shift, bank, base, len(row), int(position == len(row) - 1)))
    return tuple(entries)


def schedule_faults(config):
    """Rules of the schedule entry that the hardware does not check, broken by this configuration."""
    entries = config.schedule
    words = config.split[1]
    faults = []
    if not 1 <= len(entries) <= 512:
        faults.append(f"{len(entries)} entries")
    if len(config.layers) != config.rows:
        faults.append(f"{len(config.layers)} layers for {config.rows} rows")
    places = {}
    for entry in entries:
        if places.setdefault(entry.column, (entry.bank, entry.base)) != (entry.bank, entry.base):
            faults.append(f"column {entry.column} in two places")
        if entry.base * words + words > BANK_DEPTH or entry.shift >= config.zc:
            faults.append(f"entry {entry} out of range")
    if len(set(places.values())) != len(places):
        faults.append("two columns share a bank and a base")
    if set(places) != set(range(config.ncols)):
        faults.append("columns named differ from 0 to kb + rows - 1")
    for row in config.layers:
        if not 1 <= len(row) <= 19 or len({column for column, _ in row}) != len(row):
            faults.append(f"layer {row}")
    if sum(len(row) > 16 for row in config.layers) > 4:
        faults.append("more than four layers of over 16 circulants")
    return faults


# ENCODER

def _rotate(block, shift):
    return np.roll(block, -shift)


def encode(bg, zc, info):
    """Codeword of all kb + rows_max column blocks for kb x Zc information bits.

    The four core rows add up to a single circulant on the first parity
    column, which gives that column directly. Every other parity column is
    then the only unknown in some row.
    """
    graph_rows, ncols, kb = GRAPHS[bg]
    table = lifted_rows(bg, zc)
    bits = np.zeros((ncols, zc), dtype=np.uint8)
    bits[:kb] = np.asarray(info, dtype=np.uint8).reshape(kb, zc)
    known = set(range(kb))

    # first parity column
    total = np.zeros(zc, dtype=np.uint8)
    parity_shifts = {}
    for row in table[:4]:
        for column, shift in row:
            if column < kb:
                total ^= _rotate(bits[column], shift)
            else:
                parity_shifts.setdefault(column, []).append(shift)
    for column in range(kb + 1, kb + 4):
        shifts = sorted(parity_shifts[column])
        assert len(shifts) == 2 and shifts[0] == shifts[1]
    shifts = parity_shifts[kb]
    single = [s for s in set(shifts) if shifts.count(s) % 2 == 1]
    assert len(single) == 1
    bits[kb] = np.roll(total, single[0])
    known.add(kb)

    # remaining parity columns
    while len(known) < ncols:
        for row in table:
            unknown = [entry for entry in row if entry[0] not in known]
            if len(unknown) == 1:
                break
        else:
            raise RuntimeError("no row with a single unknown column")
        column, shift = unknown[0]
        total = np.zeros(zc, dtype=np.uint8)
        for other, other_shift in row:
            if other != column:
                total ^= _rotate(bits[other], other_shift)
        bits[column] = np.roll(total, shift)
        known.add(column)
    return bits.reshape(-1)


def syndrome(bg, zc, rows, bits):
    bits = np.asarray(bits, dtype=np.uint8).reshape(-1, zc)
    checks = np.zeros((rows, zc), dtype=np.uint8)
    for index, row in enumerate(lifted_rows(bg, zc, rows)):
        for column, shift in row:
            checks[index] ^= _rotate(bits[column], shift)
    return checks


# CRC-24B

def crc24b(bits):
    register = 0
    for bit in bits:
        feedback = (register >> 23 & 1) ^ int(bit)
        register = register << 1 & 0xFFFFFF
        if feedback:
            register ^= CRC24B
    return register


def crc24b_bits(bits):
    register = crc24b(bits)
    return np.array([register >> (23 - k) & 1 for k in range(24)], dtype=np.uint8)


# DECODER

@dataclasses.dataclass
class DecodeResult:
    hard: np.ndarray
    iterations: int
    parity_ok: int


def decode(config, channel):
    zc = config.zc
    rows = np.arange(zc)
    index = []
    for row in config.layers:
        index.append(np.array([column * zc + (rows + shift) % zc for column, shift in row]))
    posterior = np.clip(np.asarray(channel, dtype=np.int32)[:config.ncols * zc], -CHANNEL_CLIP, CHANNEL_CLIP)
    messages = [np.zeros(positions.shape, dtype=np.int32) for positions in index]

    iterations = 0
    parity_ok = 0
    while iterations < config.iter_max:
        iterations += 1
        parity_even = True
        changed = False
        for positions, old in zip(index, messages):
            read = posterior[positions]
            read_sign = read < 0
            if parity_even and np.bitwise_xor.reduce(read_sign, axis=0).any():
                parity_even = False

            v2c = np.clip(read - old, -V2C_CLIP, V2C_CLIP)
            magnitude = np.abs(v2c)
            sign = v2c < 0
            # A row of one edge has no second minimum and no other sign, so it sends +31 at any offset.
            if len(positions) == 1:
                c2v = np.full(v2c.shape, MESSAGE_MAX, dtype=np.int32)
            else:
                smallest = np.argmin(magnitude, axis=0)
                pair = np.partition(magnitude, 1, axis=0)
                m1, m2 = pair[0], pair[1]
                holds_m1 = np.arange(len(positions))[:, None] == smallest[None, :]
                c2v = np.clip(np.where(holds_m1, m2, m1) - config.offset, 0, MESSAGE_MAX)
                c2v = np.where(sign ^ np.bitwise_xor.reduce(sign, axis=0), -c2v, c2v)

            written = np.clip(v2c + c2v, -POSTERIOR_CLIP, POSTERIOR_CLIP)
            old[:] = c2v
            posterior[positions] = written
            if not changed and ((written < 0) != read_sign).any():
                changed = True

        if parity_even and not changed:
            parity_ok = 1
            break
    return DecodeResult((posterior < 0).astype(np.uint8), iterations, parity_ok)


# CODE BLOCKS

@dataclasses.dataclass
class Block:
    config: Config
    kprime: int
    crc24: int
    codeword: np.ndarray
    channel: np.ndarray
    result: DecodeResult

    @property
    def data(self):
        return self.result.hard[:self.kprime]

    @property
    def crc_ok(self):
        return int(self.crc24 == 1 and crc24b(self.data) == 0)


def information(kprime, kb, zc, crc24, rng, crc_error=False):
    bits = np.zeros(kb * zc, dtype=np.uint8)
    payload = kprime - 24 if crc24 else kprime
    bits[:payload] = rng.integers(0, 2, payload)
    if crc24:
        bits[payload:kprime] = crc24b_bits(bits[:payload])
        if crc_error:
            bits[kprime - 1] ^= 1
    return bits


def channel_llrs(config, codeword, kprime, channel, rng):
    zc = config.zc
    count = config.ncols * zc
    codeword = codeword[:count]
    signs = 1 - 2 * codeword.astype(np.int32)
    transmitted = count - 2 * zc - (config.kb * zc - kprime)
    kind = channel[0]

    if kind == "awgn":
        rate = kprime / transmitted
        sigma = np.sqrt(1 / (2 * rate * 10 ** (channel[1] / 10)))
        received = signs + sigma * rng.standard_normal(count)
        llr = np.rint(2 * received / sigma ** 2 * LLR_SCALE)
    elif kind == "random":
        llr = rng.integers(-128, 128, count)
    elif kind == "full_range":
        llr = signs * rng.integers(0, 129, count)
        wrong = rng.random(count) < 0.01
        llr[wrong] = -llr[wrong]
        parity = np.arange((config.kb + 4) * zc, count)
        strong = rng.choice(parity, 8, replace=False)
        llr[strong] = -signs[strong] * 128
        llr[rng.choice(count, 8, replace=False)] = 127
        llr[rng.choice(count, 8, replace=False)] = -128
    else:
        raise ValueError(f"unknown channel {kind}")

    llr = np.clip(llr, -128, 127).astype(np.int32)
    llr[:2 * zc] = 0
    llr[kprime:config.kb * zc] = FILLER_LLR
    return llr


def make_block(config, kprime, crc24, channel, seed, crc_error=False):
    rng = np.random.default_rng(seed)
    info = information(kprime, config.kb, config.zc, crc24, rng, crc_error)
    codeword = encode(config.bg, config.zc, info)[:config.ncols * config.zc]
    llr = channel_llrs(config, codeword, kprime, channel, rng)
    return Block(config, kprime, crc24, codeword, llr, decode(config, llr))


# PACKETS

@dataclasses.dataclass(frozen=True)
class Beat:
    data: int
    last: int
    user: int


def config_packet(slot, config):
    lanes, words = config.split
    schedule = [entry.word() for entry in config.schedule]
    header = (slot | (config.bg - 1) << 3 | config.zc << 4 | words << 13 | lanes << 17
              | config.rows << 23 | config.offset << 29 | config.iter_max << 33
              | len(schedule) << 39)
    payload = [header]
    for start in range(0, len(schedule), 8):
        payload.append(sum(word << 32 * e for e, word in enumerate(schedule[start:start + 8])))
    return [Beat(data, int(n == len(payload) - 1), 0b01 | (n == 0) << 1) for n, data in enumerate(payload)]


def llr_packet(tag, slot, crc24, kprime, config, channel):
    zc = config.zc
    header = tag | slot << 16 | crc24 << 19 | kprime << 20
    payload = [header]
    for column in range(config.ncols):
        values = np.asarray(channel[column * zc:(column + 1) * zc], dtype=np.int64) & 0xFF
        for start in range(0, zc, 32):
            payload.append(sum(int(value) << 8 * b for b, value in enumerate(values[start:start + 32])))
    return [Beat(data, int(n == len(payload) - 1), int(n == 0) << 1) for n, data in enumerate(payload)]


def llr_packet_beats(config):
    return 1 + config.ncols * -(-config.zc // 32)


def status_word(tag, parity_ok=0, crc_checked=0, crc_ok=0, iterations=0, error=0, ecc_corrected=0):
    return (tag | parity_ok << 16 | crc_checked << 17 | crc_ok << 18 | iterations << 19
            | error << 27 | ecc_corrected << 30)


def egress_packet(tag, block, error=0, ecc_corrected=0):
    data = block.data
    beats = []
    for start in range(0, block.kprime, 64):
        word = sum(int(bit) << i for i, bit in enumerate(data[start:start + 64]))
        beats.append(Beat(word, 0, int(start == 0) << 1))
    status = status_word(tag, block.result.parity_ok, block.crc24, block.crc_ok,
                         block.result.iterations, error, ecc_corrected)
    beats.append(Beat(status, 1, 0b01))
    return beats


def error_packet(tag, error):
    return [Beat(status_word(tag, error=error), 1, 0b11)]


# CORE VECTORS

def strided_words(values, zc, lanes_used, words, width):
    mask = (1 << width) - 1
    lines = []
    for column in range(len(values) // zc):
        block = values[column * zc:(column + 1) * zc]
        for w in range(words):
            lines.append(sum((int(block[w + words * k]) & mask) << width * k for k in range(lanes_used)))
    return lines


def core_vectors(out, config, seed, channel):
    """Writes the unit-test files of one core job to the folder out.

    job.hex holds one line with the job fields in hex, separated by spaces,
    in the order bg, zc, words, lanes, rows, offset, iter_max, sched_len.
    sched.hex has one 32-bit schedule entry a line, llr.hex one 256-bit
    strided LLR word a line for columns 0 to kb + rows - 1, and hd.hex one
    32-bit strided hard-decision word a line for columns 0 to kb - 1.
    result.txt holds iterations and parity_ok in decimal on one line.
    """
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    kprime = config.kb * config.zc
    if config.entries is None:
        block = make_block(config, kprime, 0, channel, seed)
    else:
        # A schedule of its own carries no code, so every column takes uniform LLRs, columns 0 and 1 too,
        # which a 5G block punctures to 0.
        llr = np.random.default_rng(seed).integers(-128, 128, config.ncols * config.zc).astype(np.int32)
        block = Block(config, kprime, 0, None, llr, decode(config, llr))
    lanes_used, words = config.split
    schedule = config.schedule

    fields = (config.bg - 1, config.zc, words, lanes_used, config.rows, config.offset,
              config.iter_max, len(schedule))
    (out / "job.hex").write_text(" ".join(f"{field:x}" for field in fields) + "\n")
    (out / "sched.hex").write_text("".join(f"{entry.word():08x}\n" for entry in schedule))
    llr = strided_words(block.channel, config.zc, lanes_used, words, 8)
    (out / "llr.hex").write_text("".join(f"{word:064x}\n" for word in llr))
    hard = strided_words(block.result.hard[:config.kb * config.zc], config.zc, lanes_used, words, 1)
    (out / "hd.hex").write_text("".join(f"{word:08x}\n" for word in hard))
    (out / "result.txt").write_text(f"{block.result.iterations} {block.result.parity_ok}\n")
    return block


# A random layered schedule on the columns of config, at random legal places. About a third of the
# layers hold one circulant, with a lane rotation of 1 to P - 1 in its shift, and every column also
# lies in a layer of two or more. A last column is named once, by the last entry, at the top base of
# a bank, so that a location left in the core's table by an earlier job differs from it.
def random_layered(config, rng, last_column=None):
    lanes_used, words = config.split
    ncols = config.ncols
    depth = min(MAX_BASE, BANK_DEPTH // words)
    single = rng.random(config.rows) < 1 / 3
    if last_column is not None:
        single[-1] = False
    if single.all() or lanes_used < 2:
        raise ValueError("a random layered schedule needs a layer of two or more circulants and P of 2 or more")

    # columns of the wider layers
    wide = [index for index in range(config.rows) if not single[index]]
    spread = [column for column in range(ncols) if column != last_column]
    layers = [[] for _ in range(config.rows)]
    for column in spread:
        room = [index for index in wide if len(layers[index]) < 16]
        if not room:
            raise ValueError(f"{len(wide)} layers of two or more are too few for {ncols} columns")
        for index in rng.choice(room, min(len(room), int(rng.integers(1, 4))), replace=False):
            layers[index].append(column)
    for index in wide:
        while len(layers[index]) < 2:
            column = int(rng.choice(spread))
            if column not in layers[index]:
                layers[index].append(column)
        layers[index] = [int(column) for column in rng.permutation(layers[index])]
    if last_column is not None:
        layers[-1].append(last_column)

    # shifts and the one-circulant layers
    shifted = []
    for index, layer in enumerate(layers):
        if single[index]:
            rotation = int(rng.integers(1, lanes_used))
            shifted.append([(int(rng.choice(spread)), rotation * words + int(rng.integers(words)))])
        else:
            shifted.append([(column, int(rng.integers(config.zc))) for column in layer])

    # places
    spots = [spot for spot in range(BANKS * depth) if spot // BANKS != depth - 1]
    chosen = rng.choice(spots, ncols, replace=False)
    places = {column: (int(spot) % BANKS, int(spot) // BANKS) for column, spot in enumerate(chosen)}
    if last_column is not None:
        places[last_column] = (int(rng.integers(BANKS)), depth - 1)
    scheduled = dataclasses.replace(config, entries=layered_entries(shifted, places))
    faults = schedule_faults(scheduled)
    if faults:
        raise ValueError(", ".join(faults))
    return scheduled


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    vectors = commands.add_parser("core-vectors")
    vectors.add_argument("--out", required=True)
    vectors.add_argument("--bg", type=int, choices=(1, 2), default=1)
    vectors.add_argument("--zc", type=int, default=384)
    vectors.add_argument("--rows", type=int)
    vectors.add_argument("--offset", type=int, default=1)
    vectors.add_argument("--iter-max", type=int, default=8)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--ebn0", type=float, default=2.5)
    vectors.add_argument("--channel", choices=("awgn", "random", "full_range"), default="awgn")
    vectors.add_argument("--lanes", type=int, default=LANES)
    vectors.add_argument("--schedule", choices=("graph", "random"), default="graph")
    vectors.add_argument("--last-column", type=int)
    args = parser.parse_args()

    rows = args.rows or GRAPHS[args.bg][0]
    config = Config(args.bg, args.zc, rows, args.offset, args.iter_max, args.lanes)
    if args.schedule == "random":
        if args.channel != "random":
            parser.error("--schedule random needs --channel random")
        config = random_layered(config, np.random.default_rng(args.seed), args.last_column)
    elif args.last_column is not None:
        parser.error("--last-column needs --schedule random")
    channel = ("awgn", args.ebn0) if args.channel == "awgn" else (args.channel,)
    block = core_vectors(args.out, config, args.seed, channel)
    print(f"iterations {block.result.iterations} parity_ok {block.result.parity_ok}")


if __name__ == "__main__":
    main()
