import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import numpy as np

import cases
import ldpc_model as model
import packet_cases

# SHORT PACKETS, FIELD LIMITS AND SCHEDULES OF THEIR OWN
cases.CASES.update(packet_cases.CASES)

UNTRUSTED = 1
STRONG_LLR = 60   # above the channel clip of 15, below the filler value


class CaseError(Exception):
    pass


def check(name, step, block):
    result = block.result
    if step.parity_ok is not None and result.parity_ok != step.parity_ok:
        raise CaseError(f"{name}: block {step.tag:#x} gives parity_ok {result.parity_ok}")
    if step.iterations is not None and result.iterations != step.iterations:
        raise CaseError(f"{name}: block {step.tag:#x} runs {result.iterations} iterations")
    if step.parity_ok == 1:
        if (block.data != block.codeword[:block.kprime]).any():
            raise CaseError(f"{name}: block {step.tag:#x} converges to other bits")
        if block.crc24 and block.crc_ok == step.crc_error:
            raise CaseError(f"{name}: block {step.tag:#x} gives crc_ok {block.crc_ok}")


def make_block(config, kprime, crc24, channel, seed, crc_error):
    if channel[0] != "one_wrong":
        return model.make_block(config, kprime, crc24, channel, seed, crc_error)

    rng = np.random.default_rng(seed)
    info = model.information(kprime, config.kb, config.zc, crc24, rng, crc_error)
    codeword = model.encode(config.bg, config.zc, info)[:config.ncols * config.zc]
    llr = np.where(codeword == 0, STRONG_LLR, -STRONG_LLR)
    llr[kprime:config.kb * config.zc] = model.FILLER_LLR
    llr[channel[1] * config.zc] *= -1
    return model.Block(config, kprime, crc24, codeword, llr, model.decode(config, llr))


def resize(beats, delta):
    """Adds or removes delta beats ahead of the end of a packet, with tlast on its new last beat."""
    if delta < 0:
        beats = beats[:delta]
    else:
        beats = beats[:-1] + [model.Beat(beats[-1].data, 0, beats[-1].user)] * delta + [beats[-1]]
    beats[-1] = model.Beat(beats[-1].data, 1, beats[-1].user)
    return beats


def build(name, steps):
    ingress = []
    egress = []
    slots = {}
    ecc = None
    for step in steps:
        if isinstance(step, cases.Ecc):
            ecc = step.mode

        elif isinstance(step, cases.Configure):
            config = model.Config(step.bg, step.zc, step.rows, step.offset, step.iter_max)
            slots[step.slot] = config
            ingress += model.config_packet(step.slot, config)

        elif isinstance(step, cases.BadLength):
            config = slots[step.slot]
            block = model.make_block(config, config.kb * config.zc, 0, cases.RANDOM, step.seed)
            beats = model.llr_packet(step.tag, step.slot, 0, block.kprime, config, block.channel)
            ingress += resize(beats, step.delta)
            egress.append((model.error_packet(step.tag, 2), 0))

        elif isinstance(step, cases.BadConfigure):
            beats = model.config_packet(step.slot, model.Config(step.bg, step.zc, step.rows))
            if step.words is not None:
                header = beats[0].data & ~(0xF << 13) | step.words << 13
                beats[0] = model.Beat(header, beats[0].last, beats[0].user)
            slots.pop(step.slot, None)
            ingress += resize(beats, step.delta)

        elif isinstance(step, cases.Block):
            config = slots.get(step.slot)
            shape = config
            if config is None:
                like = step.like
                shape = model.Config(like.bg, like.zc, like.rows, like.offset, like.iter_max)
            kprime = min(max(step.kprime, 1), shape.kb * shape.zc)
            block = make_block(shape, kprime, step.crc24, step.channel, step.seed, step.crc_error)
            ingress += model.llr_packet(step.tag, step.slot, step.crc24, step.kprime, shape, block.channel)
            if config is None:
                egress.append((model.error_packet(step.tag, 1), 0))
            elif kprime != step.kprime:
                egress.append((model.error_packet(step.tag, 2), 0))
            elif ecc == "flip2":
                egress.append((model.egress_packet(step.tag, block, error=3), UNTRUSTED))
            else:
                check(name, step, block)
                egress.append((model.egress_packet(step.tag, block, ecc_corrected=int(ecc == "flip1")), 0))

        elif isinstance(step, packet_cases.Raw):
            ingress += list(step.ingress)
            egress += list(step.egress)

        else:
            raise CaseError(f"{name}: unknown step {step!r}")
    return ingress, egress


def write(out, name, ingress, egress):
    """Writes the three $readmemh files of one case.

    NAME.ingress.hex has one ingress beat a line, 65 hex digits: tdata in
    bits 255:0, tlast in bit 256 and tuser in bits 258:257.

    NAME.egress.hex has the expected egress beats, 17 hex digits a line:
    tdata in bits 63:0, tlast in bit 64 and tuser in bits 66:65. Packets
    stand in the order of their LLR packets on ingress. The ``core`` field
    of every status word is 0 and must be masked.

    NAME.meta.hex has 32-bit words: ingress beats, egress beats and egress
    packets, then two words a packet, its first line in NAME.egress.hex and
    its flags. Flag bit 0 marks a packet whose data beats are not compared
    and whose status is compared only in ``tag`` and ``error``.
    """
    lines = [f"{beat.data | beat.last << 256 | beat.user << 257:065x}\n" for beat in ingress]
    (out / f"{name}.ingress.hex").write_text("".join(lines))

    lines = []
    packets = []
    for beats, flag in egress:
        packets += [len(lines), flag]
        lines += [f"{beat.data | beat.last << 64 | beat.user << 65:017x}\n" for beat in beats]
    (out / f"{name}.egress.hex").write_text("".join(lines))

    meta = [len(ingress), len(lines), len(egress)] + packets
    (out / f"{name}.meta.hex").write_text("".join(f"{word:08x}\n" for word in meta))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = args.names or list(cases.CASES)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in names:
        try:
            ingress, egress = build(name, cases.CASES[name])
        except CaseError as error:
            sys.exit(str(error))
        write(args.out, name, ingress, egress)
        print(f"{name}: {len(ingress)} ingress beats, {len(egress)} egress packets")


if __name__ == "__main__":
    main()
