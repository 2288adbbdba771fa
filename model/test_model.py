import pathlib
import sys

import numpy as np
import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import cycle_model
import ldpc_model as model
import packet_cases


def test_base_graph_counts():
    assert len(model.base_graph(1)) == 316
    assert len(model.base_graph(2)) == 197
    assert len(model.LIFTING_SIZES) == 51


def test_base_graph_values():
    table = {(row, column): values for row, column, values in model.base_graph(1)}
    assert table[0, 0] == (250, 307, 73, 223, 211, 294, 0, 135)
    table = {(row, column): values for row, column, values in model.base_graph(2)}
    assert table[0, 0] == (9, 174, 0, 72, 3, 156, 143, 145)


@pytest.mark.parametrize("zc, index", [(2, 0), (384, 1), (320, 2), (224, 3), (288, 4), (352, 5), (208, 6), (240, 7)])
def test_set_index(zc, index):
    assert model.set_index(zc) == index


@pytest.mark.parametrize("zc, lanes, split", [(384, 32, (32, 12)), (352, 32, (32, 11)), (208, 32, (26, 8)),
                                              (384, 24, (24, 16)), (384, 16, (16, 24)), (15, 32, (15, 1))])
def test_lane_split(zc, lanes, split):
    assert model.lane_split(zc, lanes) == split


@pytest.mark.parametrize("bg, zc", [(1, 384), (1, 15), (2, 384), (2, 2), (2, 208)])
def test_encoder_gives_codeword(bg, zc):
    kb = model.GRAPHS[bg][2]
    info = np.random.default_rng(zc).integers(0, 2, kb * zc)
    codeword = model.encode(bg, zc, info)
    assert (codeword[:kb * zc] == info).all()
    assert not model.syndrome(bg, zc, model.GRAPHS[bg][0], codeword).any()


def test_bank_map_limits():
    config = model.Config(1, 384, 46)
    banks = config.banks
    assert len(set(banks)) == config.ncols
    assert all((base + 1) * 12 <= 256 and 0 <= bank < 4 for bank, base in banks)


def test_schedule_entry_fields():
    config = model.Config(1, 384, 46)
    schedule = config.schedule
    assert len(schedule) == 316
    first = schedule[0]
    word = first.word()
    assert word & 0x7F == first.column
    assert word >> 7 & 0x1FF == 307 % 384
    assert word >> 23 & 0x1F == 19
    assert word >> 28 == 0
    ends = [entry for entry in schedule if entry.layer_end]
    assert len(ends) == 46 and schedule[18].layer_end == 1


def test_crc24b_by_hand():
    # D^24 mod g(D) is g(D) less its top term, and D^25 mod g(D) = D^23 + D^7 + D^5 + D^2 + 1.
    assert model.crc24b([1]) == 0x800063
    assert model.crc24b([1, 0]) == 0x8000A5
    bits = np.random.default_rng(5).integers(0, 2, 100)
    assert model.crc24b(np.concatenate([bits, model.crc24b_bits(bits)])) == 0


def test_decoder_corrects_noisy_codeword():
    config = model.Config(1, 384, 46, offset=1, iter_max=8)
    block = model.make_block(config, 8400, 1, ("awgn", 2.5), 1)
    hard_channel = (block.channel[2 * 384:] < 0).astype(np.uint8)
    assert (hard_channel != block.codeword[2 * 384:]).sum() > 100
    assert block.result.parity_ok == 1
    assert (block.data == block.codeword[:8400]).all()
    assert block.crc_ok == 1


def test_decoder_stops_at_limit():
    config = model.Config(2, 52, 42, offset=1, iter_max=3)
    block = model.make_block(config, 520, 0, ("random",), 801)
    assert (block.result.iterations, block.result.parity_ok) == (3, 0)


def test_packets():
    config = model.Config(2, 52, 42, offset=3, iter_max=9)
    beats = model.config_packet(5, config)
    header = beats[0].data
    assert [beat.user for beat in beats] == [3] + [1] * (len(beats) - 1)
    assert [beat.last for beat in beats] == [0] * (len(beats) - 1) + [1]
    assert (header & 7, header >> 3 & 1, header >> 4 & 0x1FF) == (5, 1, 52)
    assert (header >> 13 & 0xF, header >> 17 & 0x3F, header >> 23 & 0x3F) == (2, 26, 42)
    assert (header >> 29 & 0xF, header >> 33 & 0x3F, header >> 39 & 0x3FF) == (3, 9, 197)
    assert len(beats) == 1 + -(-197 // 8)

    block = model.make_block(config, 500, 0, ("awgn", 3.0), 7)
    beats = model.llr_packet(0x1234, 5, 0, 500, config, block.channel)
    assert len(beats) == model.llr_packet_beats(config) == 1 + 52 * 2
    assert beats[0].data == 0x1234 | 5 << 16 | 500 << 20
    second_column = beats[3].data
    assert second_column & 0xFF == block.channel[52] & 0xFF
    assert beats[4].data >> 8 * 19 & 0xFF == block.channel[52 + 51] & 0xFF

    egress = model.egress_packet(0x1234, block)
    assert len(egress) == 9
    status = egress[-1].data
    assert (egress[-1].user, egress[-1].last, status & 0xFFFF) == (1, 1, 0x1234)
    assert status >> 19 & 0x3F == block.result.iterations
    assert model.error_packet(7, 2)[0] == model.Beat(7 | 2 << 27, 1, 3)


def test_cycle_budget():
    for lanes in cycle_model.LANE_OPTIONS:
        count = cycle_model.simulate(1, 384, lanes)
        assert count.issue == 316 * 384 // lanes
        assert count.iteration + count.fill <= count.budget


def test_own_schedule_decodes_as_graph():
    config = model.Config(2, 52, 42, offset=1, iter_max=6)
    places = dict(enumerate(config.banks))
    own = model.Config(2, 52, 42, offset=1, iter_max=6, entries=model.layered_entries(config.layers, places))
    assert own.schedule == config.schedule
    block = model.make_block(config, 520, 0, ("awgn", 2.0), 11)
    result = model.decode(own, block.channel)
    assert (result.iterations, result.parity_ok) == (block.result.iterations, block.result.parity_ok)
    assert (result.hard == block.result.hard).all()


def test_one_edge_row_sends_31():
    layers = [[(0, 3)], [(0, 1), (1, 2)]]
    entries = model.layered_entries(layers, {0: (0, 0), 1: (1, 0)})
    config = model.Config(2, 4, 2, offset=7, iter_max=1, lanes=4, entries=entries)
    llr = np.zeros(config.ncols * 4, dtype=np.int32)
    llr[:8] = [-15, -3, 0, 9, 5, 5, 5, 5]
    result = model.decode(config, llr)
    # layer 0 lifts every bit of column 0 by 31, and layer 1 then sees v(0) of 16 to 40
    assert (result.hard[:4] == 0).all()


def test_layer_order_changes_result():
    rows = model.lifted_rows(1, 24)
    places = {column: (column % 4, column // 4) for column in range(68)}
    graph = model.Config(1, 24, 46, iter_max=2, entries=model.layered_entries(rows, places))
    turned = model.Config(1, 24, 46, iter_max=2, entries=model.layered_entries(rows[4:] + rows[:4], places))
    assert not model.schedule_faults(graph) and not model.schedule_faults(turned)
    llr = np.random.default_rng(3).integers(-128, 128, 68 * 24)
    assert (model.decode(graph, llr).hard != model.decode(turned, llr).hard).any()


def test_schedule_cases():
    one = packet_cases.one_circulant()[0]
    status = one.egress[0][0][-1].data
    assert (status >> 16 & 1, status >> 19 & 0x3F) == (1, 2)

    rng = np.random.default_rng(9)
    degrees = []
    for _ in range(40):
        config = packet_cases.random_schedule(rng)
        assert not model.schedule_faults(config)
        degrees += [len(row) for row in config.layers]
    assert degrees.count(1) > len(degrees) // 5 and max(degrees) >= 17


def test_schedule_faults_found():
    layers = [[(0, 1), (1, 2)], [(1, 0), (2, 9)]]
    config = model.Config(2, 8, 2, lanes=8, entries=model.layered_entries(layers, {0: (0, 0), 1: (0, 0), 2: (1, 0)}))
    faults = model.schedule_faults(config)
    assert "two columns share a bank and a base" in faults
    assert any("out of range" in fault for fault in faults)
    assert "columns named differ from 0 to kb + rows - 1" in faults


def test_random_layered():
    singles = 0
    layer_count = 0
    for seed in range(20):
        shape = model.Config(2, 40, 12, iter_max=3, lanes=8)
        config = model.random_layered(shape, np.random.default_rng(seed))
        assert not model.schedule_faults(config)
        assert config.schedule == model.random_layered(shape, np.random.default_rng(seed)).schedule
        lanes, words = config.split
        wide = {column for row in config.layers if len(row) > 1 for column, _ in row}
        assert wide == set(range(config.ncols))
        for row in config.layers:
            if len(row) == 1:
                assert 1 <= row[0][1] // words < lanes
        singles += sum(len(row) == 1 for row in config.layers)
        layer_count += len(config.layers)
    assert 0.2 < singles / layer_count < 0.5


@pytest.mark.parametrize("column", [0, 1, 2])
def test_random_layered_last_column(column, tmp_path):
    shape = model.Config(2, 64, 5, iter_max=2)
    config = model.random_layered(shape, np.random.default_rng(column), last_column=column)
    assert not model.schedule_faults(config)
    named = [entry.column for entry in config.schedule]
    assert named[-1] == column and named.count(column) == 1
    assert config.schedule[-1].base == model.MAX_BASE - 1

    model.core_vectors(tmp_path, config, column, ("random",))
    words = tmp_path.joinpath("llr.hex").read_text().split()
    assert len(tmp_path.joinpath("sched.hex").read_text().split()) == len(named)
    assert len(words) == config.ncols * 2 and all(int(word, 16) for word in words[:4])


def packet_schedules(beats):
    """(lanes, words, entries) of every configuration packet among the beats, entries as (column, shift, degree)."""
    found = []
    for n, beat in enumerate(beats):
        if beat.user != 0b11:
            continue
        header = beat.data
        length = header >> 39 & 0x3FF
        words = [beats[n + 1 + e // 8].data >> 32 * (e % 8) & 0xFFFFFFFF for e in range(length)]
        entries = [(word & 0x7F, word >> 7 & 0x1FF, word >> 23 & 0x1F) for word in words]
        found.append((header >> 17 & 0x3F, header >> 13 & 0xF, entries))
    return found


def test_last_entry_cases():
    for column, step in enumerate(packet_cases.last_entry()):
        (_, _, entries), = packet_schedules(step.ingress)
        named = [entry[0] for entry in entries]
        assert named[-1] == column and named.count(column) == 1


def test_idle_lanes_cases():
    for step in packet_cases.idle_lanes():
        (lanes, words, entries), = packet_schedules(step.ingress)
        assert lanes < 32
        single = [shift for _, shift, degree in entries if degree == 1]
        assert len(single) == 4 and all(1 <= shift // words <= lanes // 2 for shift in single)


def test_measurement_cases():
    step, = packet_cases.iteration_maps()
    schedules = packet_schedules(step.ingress)
    maps = 2 + packet_cases.RANDOM_MAPS + packet_cases.RANDOM_ORDERS
    assert len(schedules) == 2 * maps == len(step.egress)
    graph = [(column, shift) for row in model.lifted_rows(1, 384) for column, shift in row]
    assert all(sorted(entry[:2] for entry in entries) == sorted(graph) for _, _, entries in schedules)
    orders = {tuple(entry[:2] for entry in entries) for _, _, entries in schedules}
    assert len(orders) == 1 + packet_cases.RANDOM_ORDERS

    step, = packet_cases.throughput()
    assert len(packet_schedules(step.ingress)) == 2 and len(step.egress) == 48
