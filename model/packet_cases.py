import dataclasses

import numpy as np

import cases
import ldpc_model as model
from cases import BadConfigure, BadLength, Block, Configure


@dataclasses.dataclass(frozen=True)
class Raw:
    """Beats made here, with the egress packets and flags they expect.

    A raw step writes its own slot and leaves the generator's slot table alone, so a later
    step of the same case must not use that slot.
    """

    ingress: tuple
    egress: tuple


def body_beats(config):
    return model.llr_packet_beats(model.Config(config.bg, config.zc, config.rows)) - 1


def schedule_beats(config):
    return len(model.config_packet(config.slot, model.Config(config.bg, config.zc, config.rows))) - 1


# Entries after sched_len in the last schedule beat are ignored.
def fill_schedule(beats, entries, rng):
    used = entries % 8 or 8
    junk = sum(int(rng.integers(1, 1 << 32)) << 32 * e for e in range(used, 8))
    last = beats[-1]
    return beats[:-1] + [model.Beat(last.data | junk, last.last, last.user)]


# Bytes after the last LLR of a column block are ignored.
def fill_columns(beats, config, rng):
    per_column = -(-config.zc // 32)
    used = config.zc % 32
    beats = list(beats)
    if used == 0:
        return beats
    for column in range(config.ncols):
        index = (column + 1) * per_column
        junk = sum(int(rng.integers(1, 256)) << 8 * b for b in range(used, 32))
        beats[index] = model.Beat(beats[index].data | junk, beats[index].last, beats[index].user)
    return beats


def filled_block(slot, config, tag, kprime, crc24, ebn0, seed):
    if config.split[1] > 12:
        raise ValueError(f"block {tag:#x} needs W = {config.split[1]}")
    rng = np.random.default_rng(seed)
    schedule = fill_schedule(model.config_packet(slot, config), len(config.schedule), rng)
    block = model.make_block(config, kprime, crc24, cases.awgn(ebn0), seed)
    if block.result.parity_ok != 1:
        raise ValueError(f"block {tag:#x} does not converge")
    llrs = fill_columns(model.llr_packet(tag, slot, crc24, kprime, config, block.channel), config, rng)
    return Raw(tuple(schedule + llrs), ((model.egress_packet(tag, block), 0),))


# Header-only packets of both kinds, K' at both ends of its range, and a slot that a header-only
# configuration leaves invalid.
def short_packets():
    shape = Configure(2, 2, 16, 8, offset=1, iter_max=8)
    return [shape,
            BadLength(0xA11, 2, -body_beats(shape), 1701),
            Block(0xA12, 2, 0, 0, cases.awgn(4.0), 1702),
            Block(0xA13, 2, 1, 0, cases.one_wrong(12), 1703, parity_ok=1),
            BadConfigure(2, 2, 16, 8, delta=-schedule_beats(shape)),
            Block(0xA14, 2, 160, 0, cases.awgn(4.0), 1704, like=shape),
            shape,
            Block(0xA15, 2, 160, 1, cases.awgn(4.0), 1705, parity_ok=1)]


# Fewer lanes than Zc allows, up to W = 12, and nonzero bits in every ignored field.
def lanes_and_fill():
    return [filled_block(0, model.Config(2, 36, 20, 1, 10), 0xA21, 360, 0, 4.0, 1711),
            filled_block(1, model.Config(1, 24, 12, 1, 10, lanes=2), 0xA22, 528, 1, 5.0, 1712),
            filled_block(2, model.Config(2, 60, 10, 2, 10, lanes=5), 0xA23, 600, 0, 5.0, 1713),
            filled_block(3, model.Config(1, 240, 8, 1, 10, lanes=20), 0xA24, 5200, 1, 5.0, 1714)]


# SCHEDULES OF THEIR OWN

# A block decoded with the model alone, so that any schedule can carry it.
def scheduled_block(slot, config, tag, llr):
    faults = model.schedule_faults(config)
    if faults:
        raise ValueError(f"block {tag:#x}: {', '.join(faults)}")
    kprime = config.kb * config.zc
    result = model.decode(config, llr)
    block = model.Block(config, kprime, 0, None, llr, result)
    beats = model.config_packet(slot, config) + model.llr_packet(tag, slot, 0, kprime, config, llr)
    return block, Raw(tuple(beats), ((model.egress_packet(tag, block), 0),))


# Entries (column, shift, bank, base) by layer. Column 8 is named by layer 0 alone, so no other
# layer depends on what its one-edge row sends.
ONE_EDGE_LAYERS = (
    ((8, 2, 0, 2),),
    ((7, 4, 3, 1), (11, 7, 3, 2), (9, 3, 1, 2), (2, 7, 2, 0), (0, 6, 0, 0), (6, 2, 2, 1), (1, 7, 1, 0), (13, 6, 1, 3)),
    ((5, 6, 1, 1), (4, 6, 0, 1)),
    ((10, 3, 2, 2), (3, 3, 3, 0), (12, 7, 0, 3)),
)

ONE_EDGE_LLRS = (
    (10, -6, 10, -13, 8, 4, -9, 12), (6, 9, 4, -11, 12, -14, 4, 2), (11, 1, -2, 15, 4, 15, 9, -3),
    (4, -4, -3, 11, -5, 15, 8, 10), (-10, 8, -10, -1, 7, -10, -3, -12), (-11, -14, -13, 4, 8, -13, -10, -13),
    (-13, -14, -4, -2, -6, 1, -15, -9), (-12, 1, -2, -2, 6, -3, 2, -2), (-7, 7, -11, -5, -14, 9, 8, 11),
    (-8, 13, -2, -7, 12, -13, -9, 0), (15, 5, 2, 6, 11, 4, -5, 7), (9, -2, -14, 11, 9, 12, -2, -11),
    (6, -8, 1, 6, 7, 5, -8, -10), (-13, -12, 15, -15, -5, -13, -10, -5),
)


def one_circulant():
    places = {column: (bank, base) for layer in ONE_EDGE_LAYERS for column, _, bank, base in layer}
    layers = [[(column, shift) for column, shift, _, _ in layer] for layer in ONE_EDGE_LAYERS]
    entries = model.layered_entries(layers, places)
    config = model.Config(2, 8, 4, offset=0, iter_max=2, lanes=2, entries=entries)
    llr = np.array(ONE_EDGE_LLRS, dtype=np.int32).reshape(-1)
    block, step = scheduled_block(0, config, 0xB21, llr)
    if (block.result.parity_ok, block.result.iterations) != (1, 2):
        raise ValueError("the one-circulant block does not converge in its second iteration")
    return [step]


# Small blocks on random schedules in which about a third of the layers have one circulant. Every
# column lies in some layer of two or more, and some layers take 17 to 19 circulants.
def random_schedule(rng):
    bg = int(rng.integers(1, 3))
    kb = model.GRAPHS[bg][2]
    zc = int(rng.choice([size for size in model.LIFTING_SIZES if 4 <= size <= 64]))
    lanes = int(rng.choice([p for p in range(1, 33) if zc % p == 0 and zc // p <= 12]))
    rows = int(rng.integers(3, 11))
    ncols = kb + rows

    degrees = []
    for _ in range(rows):
        draw = rng.random()
        long_rows = sum(degree > 16 for degree in degrees)
        if draw < 0.35:
            degrees.append(1)
        elif draw > 0.93 and ncols >= 19 and long_rows < 4:
            degrees.append(int(rng.integers(17, 20)))
        else:
            degrees.append(int(rng.integers(2, 9)))

    # room for every column in layers of two or more, each kept within 16 unless drawn longer
    while sum(max(degree, 16) for degree in degrees if degree > 1) < ncols:
        degrees[degrees.index(1)] = int(rng.integers(2, 9))
    layers = [list(rng.choice(ncols, degree, replace=False)) for degree in degrees]
    several = [index for index, degree in enumerate(degrees) if degree > 1]
    for column in range(ncols):
        if not any(column in layers[index] for index in several):
            choices = [index for index in several if len(layers[index]) < max(degrees[index], 16)]
            layers[int(rng.choice(choices))].append(column)

    words = zc // lanes
    depth = min(model.MAX_BASE, model.BANK_DEPTH // words)
    spots = rng.choice(model.BANKS * depth, ncols, replace=False)
    places = {column: (int(spot) % model.BANKS, int(spot) // model.BANKS) for column, spot in enumerate(spots)}
    shifted = [[(int(column), int(rng.integers(zc))) for column in layer] for layer in layers]
    entries = model.layered_entries(shifted, places)
    return model.Config(bg, zc, rows, offset=int(rng.integers(0, 4)), iter_max=int(rng.integers(2, 5)),
                        lanes=lanes, entries=entries)


def random_schedules(count=32, seed=2100):
    rng = np.random.default_rng(seed)
    steps = []
    for n in range(count):
        config = random_schedule(rng)
        llr = rng.integers(-128, 128, config.ncols * config.zc).astype(np.int32)
        steps.append(scheduled_block(n % 8, config, 0xB40 + n, llr)[1])
    return steps


# BG1 at Zc 384 with rows 4 to 45 decoded first, so that the four 19-edge rows are layers 42 to
# 45, and the same block in graph order. Uniform LLRs keep every block running to its limit.
def wide_rows_last(seed=2200):
    rng = np.random.default_rng(seed)
    rows = model.lifted_rows(1, 384)
    places = {column: (column % 4, column // 4) for column in range(68)}
    llr = rng.integers(-128, 128, 68 * 384).astype(np.int32)
    steps = []
    for offset in range(3):
        for order, layers in enumerate((rows[4:] + rows[:4], rows)):
            config = model.Config(1, 384, 46, offset=offset, iter_max=3, entries=model.layered_entries(layers, places))
            slot = 2 * offset + order
            block, step = scheduled_block(slot, config, 0xB80 + slot, llr)
            if block.result.iterations != 3:
                raise ValueError(f"block {0xB80 + slot:#x} stops after {block.result.iterations} iterations")
            steps.append(step)
    return steps


# LAST ENTRY ON COLUMNS 0 TO 2
# Column 0, 1 or 2 is named once, by the last entry of the schedule, at a place that differs from
# the one that the block before gives it.
def last_entry_block(column, place, slot, tag, rng):
    ncols = 15
    others = [c for c in range(ncols) if c != column]
    layers = [list(rng.choice(others, int(rng.integers(3, 8)), replace=False)) for _ in range(5)]
    for other in others:
        if not any(other in layer for layer in layers):
            layers[int(rng.integers(5))].append(other)
    layers[-1].append(column)

    spots = [spot for spot in range(model.BANKS * model.MAX_BASE) if (spot % 4, spot // 4) not in LAST_ENTRY_PLACES]
    chosen = rng.choice(spots, ncols, replace=False)
    places = {c: (int(spot) % 4, int(spot) // 4) for c, spot in enumerate(chosen)}
    places[column] = place
    shifted = [[(int(c), int(rng.integers(64))) for c in layer] for layer in layers]
    config = model.Config(2, 64, 5, offset=1, iter_max=2, entries=model.layered_entries(shifted, places))
    llr = rng.integers(-128, 128, ncols * 64).astype(np.int32)
    return scheduled_block(slot, config, tag, llr)[1]


LAST_ENTRY_PLACES = ((3, 27), (2, 26), (1, 25))


def last_entry(seed=2500):
    rng = np.random.default_rng(seed)
    return [last_entry_block(column, LAST_ENTRY_PLACES[column], column, 0x1100 + column, rng) for column in range(3)]


# IDLE LANES
# One-circulant layers on information columns between wider layers, on jobs of fewer than 32
# lanes. Every one-edge shift holds a lane rotation of 1 to P / 2, so the write-back rotates
# lanes both ways.
def idle_lanes_block(zc, lanes, slot, tag, rng):
    words = zc // lanes
    order = rng.permutation(18)
    layers = []
    for wide in (order[0:5], order[5:9], order[9:14], order[14:18]):
        extra = [c for c in rng.choice(18, 2, replace=False) if c not in wide]
        columns = [int(c) for c in list(wide) + extra]
        layers.append([(c, int(rng.integers(zc))) for c in columns])
        named = [c for c in columns if c < 10] or columns
        rotation = int(rng.integers(1, lanes // 2 + 1))
        layers.append([(int(rng.choice(named)), rotation * words + int(rng.integers(words)))])

    spots = rng.choice(model.BANKS * model.MAX_BASE, 18, replace=False)
    places = {c: (int(spot) % 4, int(spot) // 4) for c, spot in enumerate(spots)}
    config = model.Config(2, zc, 8, offset=slot, iter_max=3, lanes=lanes, entries=model.layered_entries(layers, places))
    llr = rng.integers(-128, 128, 18 * zc).astype(np.int32)
    block, step = scheduled_block(slot, config, tag, llr)
    if block.result.iterations != 3:
        raise ValueError(f"block {tag:#x} stops after {block.result.iterations} iterations")
    return step


# A wrong magnitude in a one-edge column reaches the hard decisions only through later layers, so
# the seed is one whose blocks have many decisions that depend on those magnitudes.
def idle_lanes(seed=2612):
    jobs = ((40, 8), (64, 16))
    return [idle_lanes_block(zc, lanes, n, 0x1110 + n, np.random.default_rng(seed)) for n, (zc, lanes) in enumerate(jobs)]


# INGRESS RATE
# The testbench sends these packets in this order and times each of them: a configuration, a valid
# block, and then the discarded kinds (an invalid slot, K' of 0, 40 beats too many, a configuration
# with iter_max 0), and two valid blocks back to back.
def ingress_rate():
    shape = Configure(0, 1, 384, 46, offset=1, iter_max=8)
    broken = model.Config(1, 384, 46, offset=1, iter_max=0)
    return [shape,
            Block(0xB01, 0, 8424, 1, cases.awgn(4.5), 2301, parity_ok=1),
            Block(0xB02, 5, 8424, 1, cases.awgn(4.5), 2302, like=shape),
            Block(0xB03, 0, 0, 0, cases.awgn(4.5), 2303),
            BadLength(0xB04, 0, 40, 2304),
            Raw(tuple(model.config_packet(1, broken)), ()),
            Block(0xB05, 0, 8424, 1, cases.awgn(4.5), 2305, parity_ok=1),
            Block(0xB06, 0, 8424, 1, cases.awgn(4.5), 2306, parity_ok=1)]


# MEASUREMENTS
# Each case holds one LLR packet, which the testbench sends again for every expected egress
# packet, with that packet's tag. Neither the bank map nor the order of the circulants in a layer
# changes what the model decodes, so the blocks of a case at one iteration limit have the same
# hard decisions.
def measured_blocks(configs, tags, llr):
    results = {}
    egress = []
    for config, tag in zip(configs, tags):
        faults = model.schedule_faults(config)
        if faults:
            raise ValueError(f"block {tag:#x}: {', '.join(faults)}")
        if config.iter_max not in results:
            results[config.iter_max] = model.decode(config, llr)
        result = results[config.iter_max]
        if result.iterations != config.iter_max:
            raise ValueError(f"block {tag:#x} stops after {result.iterations} iterations")
        egress.append((model.egress_packet(tag, model.Block(config, 8448, 0, None, llr, result)), 0))
    return tuple(model.llr_packet(tags[0], 0, 0, 8448, configs[0], llr)), tuple(egress)


ITERATION_LIMITS = (2, 6)
RANDOM_MAPS = 8
RANDOM_ORDERS = 4


# BG1 at Zc 384, each map at both iteration limits in slots 0 and 1, in this order: the default
# map (bank = column mod 4, base = column / 4), the model's bank_map, random legal maps, and the
# default map with the circulants of each layer in random order.
def iteration_maps(seed=2700):
    rng = np.random.default_rng(seed)
    rows = model.lifted_rows(1, 384)
    default = {column: (column % 4, column // 4) for column in range(68)}
    shapes = [(rows, default), (rows, dict(enumerate(model.Config(1, 384, 46).banks)))]
    depth = model.BANK_DEPTH // 12
    for _ in range(RANDOM_MAPS):
        spots = rng.choice(model.BANKS * depth, 68, replace=False)
        shapes.append((rows, {column: (int(spot) % 4, int(spot) // 4) for column, spot in enumerate(spots)}))
    for _ in range(RANDOM_ORDERS):
        shapes.append(([tuple(row[i] for i in rng.permutation(len(row))) for row in rows], default))

    configs = [model.Config(1, 384, 46, offset=1, iter_max=limit, entries=model.layered_entries(layers, places))
               for layers, places in shapes for limit in ITERATION_LIMITS]
    tags = [0x1200 + n for n in range(len(configs))]
    llr = rng.integers(-128, 128, 68 * 384).astype(np.int32)
    blocks, egress = measured_blocks(configs, tags, llr)
    ingress = [beat for n, config in enumerate(configs) for beat in model.config_packet(n % 2, config)]
    return [Raw(tuple(ingress) + blocks, egress)]


# BG1 at Zc 384 at five iterations, for blocks sent back to back: count blocks on slot 0 with the
# model's bank_map, then count on slot 1 with the default map.
def throughput(count=24, seed=2800):
    rng = np.random.default_rng(seed)
    spread = model.Config(1, 384, 46, offset=1, iter_max=5)
    default = {column: (column % 4, column // 4) for column in range(68)}
    plain = model.Config(1, 384, 46, offset=1, iter_max=5, entries=model.layered_entries(spread.layers, default))
    llr = rng.integers(-128, 128, 68 * 384).astype(np.int32)
    blocks, egress = measured_blocks([spread] * count + [plain] * count, [0x1300 + n for n in range(2 * count)], llr)
    return [Raw(tuple(model.config_packet(0, spread) + model.config_packet(1, plain)) + blocks, egress)]


CASES = {
    "short_packets": short_packets(),
    "lanes_and_fill": lanes_and_fill(),
    "one_circulant": one_circulant(),
    "random_schedules": random_schedules(),
    "wide_rows_last": wide_rows_last(),
    "ingress_rate": ingress_rate(),
    "last_entry": last_entry(),
    "idle_lanes": idle_lanes(),
    "iteration_maps": iteration_maps(),
    "throughput": throughput(),
}
