import dataclasses


@dataclasses.dataclass(frozen=True)
class Configure:
    """Writes a schedule slot."""

    slot: int
    bg: int
    zc: int
    rows: int
    offset: int = 1
    iter_max: int = 8


@dataclasses.dataclass(frozen=True)
class Block:
    """Sends one code block, with a tag that is unique within its case.

    A block on a slot that is not valid at that point expects error 1, and is
    shaped like the configuration ``like``. A K' outside 1 to kb x Zc expects error 2. ``parity_ok`` and
    ``iterations`` are checked against the model when given, and a block expected to converge must also
    decode to the bits sent.
    """

    tag: int
    slot: int
    kprime: int
    crc24: int
    channel: tuple
    seed: int
    parity_ok: int = None
    crc_error: bool = False
    like: Configure = None
    iterations: int = None


@dataclasses.dataclass(frozen=True)
class BadLength:
    """Sends a block of its slot's shape with delta beats added or removed."""

    tag: int
    slot: int
    delta: int
    seed: int


@dataclasses.dataclass(frozen=True)
class BadConfigure:
    """Sends a configuration packet that ingress must discard, which leaves its slot invalid.

    With ``words`` given, the header carries that W, so lanes x words differs from Zc. Otherwise
    ``delta`` schedule beats are added or removed, and tlast stays on the last beat sent.
    """

    slot: int
    bg: int
    zc: int
    rows: int
    words: int = None
    delta: int = 0


@dataclasses.dataclass(frozen=True)
class Ecc:
    """Comes first and names the TEST_CTRL bit set before the case is sent.

    Case ecc_flip1 runs with ``ecc_flip1`` and expects ``ecc_corrected`` on
    every block, case ecc_flip2 with ``ecc_flip2`` and expects error 3. Case
    ecc_flip1_clean runs with both bits clear.
    """

    mode: str


RANDOM = ("random",)
FULL_RANGE = ("full_range",)


def awgn(ebn0_db):
    return ("awgn", ebn0_db)


# Every LLR at full strength for its codeword bit, except bit 0 of column block ``column``,
# which is sent with the wrong sign.
def one_wrong(column):
    return ("one_wrong", column)


def workload():
    steps = [Configure(0, 1, 384, 46, iter_max=4), Configure(1, 1, 384, 46, iter_max=8)]
    steps += [Block(0x100 + n, n % 2, 8400, 1, RANDOM, 100 + n, parity_ok=0) for n in range(8)]
    steps += [Block(0x200 + n, n % 2, 8400, 1, awgn(4.5), 200 + n, parity_ok=1) for n in range(4)]
    return steps


def bg2_small():
    sizes = ((0, 2, 42, 20), (1, 15, 30, 150), (2, 52, 20, 500), (3, 72, 12, 700),
             (4, 208, 42, 2000), (5, 64, 8, 640), (6, 96, 16, 900))
    steps = [Configure(slot, 2, zc, rows, offset=slot % 3, iter_max=12) for slot, zc, rows, _ in sizes]
    order = (3, 0, 6, 1, 5, 2, 4, 0, 3)
    for n, index in enumerate(order):
        slot, zc, rows, kprime = sizes[index]
        ebn0 = 3.0 if rows >= 30 and slot % 3 < 2 else 5.0
        steps.append(Block(0x300 + n, slot, kprime, 0, awgn(ebn0), 300 + n, parity_ok=1))
    return steps


def bg1_sizes():
    sizes = ((0, 36, 46, 780), (1, 160, 20, 3500), (2, 352, 46, 7700), (3, 384, 30, 8424))
    steps = [Configure(slot, 1, zc, rows, iter_max=10) for slot, zc, rows, _ in sizes]
    for slot, zc, rows, kprime in sizes:
        ebn0 = 3.0 if rows >= 30 else 4.0
        steps.append(Block(0x400 + slot, slot, kprime, 1, awgn(ebn0), 400 + slot, parity_ok=1))
    return steps


def slots8():
    configs = (Configure(0, 1, 16, 46, 1, 8), Configure(1, 2, 24, 42, 0, 10),
               Configure(2, 1, 10, 20, 2, 12), Configure(3, 2, 40, 20, 1, 9),
               Configure(4, 1, 52, 12, 3, 15), Configure(5, 2, 30, 8, 1, 20),
               Configure(6, 1, 7, 30, 0, 11), Configure(7, 2, 11, 42, 2, 16))
    steps = list(configs)
    for n, config in enumerate(configs):
        ebn0 = 3.0 if config.rows >= 30 and config.offset < 2 else 5.0
        kb = 22 if config.bg == 1 else 10
        steps.append(Block(0x500 + n, config.slot, kb * config.zc, 0, awgn(ebn0), 500 + n, parity_ok=1))
    steps.append(Configure(3, 1, 56, 8, 2, 14))
    steps += [Block(0x510 + n, 3, 22 * 56 - 8, 0, awgn(5.0), 510 + n, parity_ok=1) for n in range(2)]
    return steps


def rewrite():
    return [Configure(3, 1, 64, 46, 1, 8),
            Block(0x601, 3, 1400, 1, awgn(3.0), 601, parity_ok=1),
            Configure(3, 1, 72, 46, 2, 10),
            Block(0x602, 3, 1580, 1, awgn(5.0), 602, parity_ok=1),
            Block(0x603, 3, 1584, 0, awgn(5.0), 603, parity_ok=1)]


def full_range():
    return [Configure(0, 1, 128, 46, 1, 12),
            Configure(1, 2, 160, 42, 2, 12),
            Block(0x701, 0, 2816, 0, FULL_RANGE, 701),
            Block(0x702, 1, 1600, 0, FULL_RANGE, 702)]


def iter_limit():
    return [Configure(2, 2, 52, 42, 1, 3),
            Block(0x801, 2, 520, 0, RANDOM, 801, parity_ok=0)]


def invalid_slot():
    shape = Configure(0, 2, 52, 42)
    return [Block(0x901, 5, 520, 0, awgn(3.0), 901, like=shape),
            shape,
            Block(0x902, 0, 520, 0, awgn(3.0), 902, parity_ok=1)]


def bad_length():
    return [Configure(1, 2, 36, 20),
            BadLength(0xA01, 1, -1, 1001),
            BadLength(0xA02, 1, 1, 1002),
            Block(0xA03, 1, 361, 0, awgn(4.0), 1003),
            Block(0xA04, 1, 360, 0, awgn(4.0), 1004, parity_ok=1)]


def ecc(mode):
    steps = [Configure(0, 1, 64, 46), Block(0xB01, 0, 1408, 0, awgn(3.0), 1101, parity_ok=1)]
    return [Ecc(mode)] + steps if mode else steps


# Sent after a completed BIST or a reset, so slot 0 starts invalid.
def after_bist():
    shape = Configure(0, 2, 64, 42)
    return [Block(0xC01, 0, 640, 0, awgn(3.0), 1201, like=shape),
            shape,
            Block(0xC02, 0, 640, 0, awgn(3.0), 1202, parity_ok=1)]


def crc_cases():
    return [Configure(0, 2, 96, 42),
            Configure(1, 1, 128, 46),
            Block(0xD01, 0, 900, 0, awgn(3.0), 1301, parity_ok=1),
            Block(0xD02, 1, 2800, 1, awgn(3.0), 1302, parity_ok=1),
            Block(0xD03, 1, 2800, 1, awgn(3.0), 1303, parity_ok=1, crc_error=True)]


# Back to back on an idle cluster, so the four blocks of each slot go to cores 0 to 3. Offset 15
# leaves every message at zero, so the decisions of slot 5 never change, and the wrong bit of the
# last layer's parity column keeps its one row odd until the limit.
def four_cores():
    steps = [Configure(5, 2, 64, 8, offset=15, iter_max=5)]
    steps += [Block(0xF01 + n, 5, 600, n % 2, one_wrong(17), 1500 + n, parity_ok=0, iterations=5)
              for n in range(4)]
    steps.append(Configure(6, 1, 80, 20, offset=1, iter_max=10))
    steps += [Block(0xF05 + n, 6, 1720, 1, awgn(3.0), 1510 + n, parity_ok=1) for n in range(4)]
    return steps


def bad_config():
    shape = Configure(4, 2, 36, 20, offset=2, iter_max=10)
    steps = [shape, Block(0xF11, 4, 340, 0, awgn(4.0), 1601, parity_ok=1)]
    for n, fault in enumerate((dict(words=3), dict(delta=-1), dict(delta=1))):
        steps += [BadConfigure(4, 2, 36, 20, **fault),
                  Block(0xF12 + n, 4, 340, 0, awgn(4.0), 1602 + n, like=shape),
                  shape]
    return steps + [Block(0xF15, 4, 340, 0, awgn(4.0), 1605, parity_ok=1)]


CASES = {
    "workload": workload(),
    "bg2_small": bg2_small(),
    "bg1_sizes": bg1_sizes(),
    "slots8": slots8(),
    "rewrite": rewrite(),
    "full_range": full_range(),
    "iter_limit": iter_limit(),
    "invalid_slot": invalid_slot(),
    "bad_length": bad_length(),
    "ecc_flip1": ecc("flip1"),
    "ecc_flip2": ecc("flip2"),
    "ecc_flip1_clean": ecc(None),
    "after_bist": after_bist(),
    "crc_cases": crc_cases(),
    "four_cores": four_cores(),
    "bad_config": bad_config(),
}


# Four blocks that run to their limit fill the cores, so block X stays staged and the
# second configuration of slot 3 must wait until a core finishes.
def rewrite_busy():
    filler = Configure(0, 2, 52, 42, 1, 12)
    steps = [filler] + [Block(0xE00 + n, 0, 520, 0, RANDOM, 1400 + n, parity_ok=0) for n in range(4)]
    return steps + [Configure(3, 2, 64, 42, 1, 8),
                    Block(0xE11, 3, 640, 0, awgn(3.0), 1411, parity_ok=1),
                    Configure(3, 2, 72, 42, 2, 10),
                    Block(0xE12, 3, 720, 0, awgn(3.0), 1412, parity_ok=1)]


CASES["rewrite_busy"] = rewrite_busy()


# Blocks that converge within a few iterations and leave while later ones still stream in, so that
# both streams move at once.
def reset_traffic():
    steps = [Configure(0, 2, 64, 42, offset=1, iter_max=8)]
    return steps + [Block(0xB61 + n, 0, 640, 0, awgn(5.0), 2400 + n, parity_ok=1) for n in range(16)]


CASES["reset_traffic"] = reset_traffic()
