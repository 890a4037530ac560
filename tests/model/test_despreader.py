import numpy as np
import pytest

from model import Cimbalom, channel, stream
from model.cimbalom import pilot_location
from model_scenarios import config, mask, power_for, run_allocation


def run_block(nrb, lg, ug, symbol0, symbol1, serving_mask=1):
    first_rb = 20
    core = Cimbalom()
    core.feed(config(first_rb - lg, nrb + lg + ug, serving_mask, 3))
    core.feed(stream.block_packet(0, 0, first_rb, nrb, lg, ug, symbol0, symbol1))
    assert len(core.blocks) == 1, core.drops
    return core.blocks[0]


def reference_pilots(samples, nrb, lg, ug):
    """Despread pilots straight from the halving formulas, (12, 36, 4, 2)."""
    spread = 12 * (nrb + lg + ug)
    y = samples.reshape(2, nrb + lg + ug, 2, 3, 2, 4, 2)    # symbol, rb, h, g, k', antenna, part
    a = np.stack([(y[..., 0, :, :] + y[..., 1, :, :]) >> 1,
                  (y[..., 0, :, :] - y[..., 1, :, :]) >> 1], axis=4)   # ..., f, antenna, part
    combined = [(a[0] + a[1]) >> 1, (a[0] - a[1]) >> 1]
    pilots = np.zeros((12, 36, 4, 2), dtype=np.int64)
    for t in range(2):
        for g in range(3):
            for f in range(2):
                for q in range(nrb + lg + ug):
                    for h in range(2):
                        n = 2 * (q + 1 - lg) + h
                        pilots[6 * t + 2 * g + f, n] = combined[t][q, h, g, f]
    assert spread * 2 == len(samples)
    return pilots


def test_pilot_bank_map_never_collides_and_stays_in_each_port_range():
    seen = {}
    for half in range(2):
        for port in range(12):
            for n in range(36):
                bank, address = pilot_location(port, n, half)
                assert (bank, address) not in seen, (seen[(bank, address)], (half, port, n))
                seen[(bank, address)] = (half, port, n)
                assert 0 <= bank < 4
                assert 128 * half + 10 * port <= address < 128 * half + 10 * port + 10
    per_bank_half = {}
    for (bank, address), (half, _, _) in seen.items():
        per_bank_half.setdefault((bank, half), set()).add(address)
    assert all(max(addresses) - 128 * half < 120 for (_, half), addresses in per_bank_half.items())


def test_despread_matches_halving_formulas_for_every_block_shape():
    generator = np.random.default_rng(5)
    for nrb in range(1, 17):
        for lg in (0, 1):
            for ug in (0, 1):
                spread = 12 * (nrb + lg + ug)
                samples = generator.integers(-32768, 32768, size=(2 * spread, 4, 2))
                words = stream.re_words(samples)
                block = run_block(nrb, lg, ug, words[:spread], words[spread:])
                expected = reference_pilots(samples, nrb, lg, ug)
                slots = range(1 - lg, nrb + 1 + ug)
                for slot in slots:
                    for n in (2 * slot, 2 * slot + 1):
                        assert block.written[:, n].all()
                        assert (block.pilots[:, n] == expected[:, n]).all(), (nrb, lg, ug, n)
                unwritten = [n for n in range(36) if n // 2 not in slots]
                assert not block.written[:, unwritten].any()


def test_pilot_halves_alternate_per_accepted_block():
    spread = 24
    words = [0] * spread
    core = Cimbalom()
    core.feed(config(0, 2, 1, 1))
    for index in range(3):
        core.feed(stream.block_packet(0, index, 0, 2, 0, 0, words, words))
    assert [block.half for block in core.blocks] == [0, 1, 0]
    assert [block.buffer for block in core.blocks] == [0, 1, 0]


@pytest.mark.parametrize("value", [20000, -32768, 32767])
def test_full_scale_equal_symbols_do_not_wrap_in_time_cover_combine(value):
    spread = 12
    words = [stream.re_word([(value, value)] * 4)] * spread
    block = run_block(1, 0, 0, words, words)
    for g in range(3):
        assert (block.pilots[2 * g, 2:4] == value).all()
        assert (block.pilots[[2 * g + 1, 2 * g + 6, 2 * g + 7], 2:4] == 0).all()


def test_dr01_two_ports_of_one_frequency_cover_pair_do_not_leak():
    noise = 0.0
    ports = [channel.PortChannel(0, power_for(1000, 400.0), 0.0),
             channel.PortChannel(1, power_for(300, 400.0), 0.0)]
    core, scene = run_allocation(0, 8, ports, noise, 11, mask([0, 1]), 1)
    block = core.blocks[0]
    for port in (0, 1):
        truth = scene.channels[port][0]
        pilots = block.pilots[port, 2:18]
        error = pilots[..., 0] + 1j * pilots[..., 1] - truth
        assert np.abs(error).max() <= 1.5
    assert max(block.energy[p] for p in (6, 7)) <= 16 * 8 * 2


def test_dr01_sequence_left_in_the_res_leaks_port_1001_into_1000():
    ports = [channel.PortChannel(0, power_for(1000, 400.0), 0.0)]
    scene = channel.allocation_scene(0, 8, ports, 0.0, 12)
    generator = np.random.default_rng(13)
    sequence = (generator.choice([-1, 1], size=96) + 1j * generator.choice([-1, 1], size=96)) / np.sqrt(2)
    words = []
    for symbol in range(2):
        values = scene.symbols[symbol][..., 0] + 1j * scene.symbols[symbol][..., 1]
        words.append(stream.re_words(np.rint(values * sequence[:, None])))
    block = run_block(8, 0, 0, words[0], words[1])
    assert block.energy[1] > 0.1 * block.energy[0]

    clean = run_block(8, 0, 0, *scene.block(0, 8))
    assert clean.energy[1] < 1e-4 * clean.energy[0]
