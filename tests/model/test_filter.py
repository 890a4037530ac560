import numpy as np
import pytest

from model import Cimbalom, channel, coefficients, stream
from model.cimbalom import filter_case, lane_groups
from model_scenarios import coefficient_packets, config, mask, nmse_db, port_pilots, power_for, run_allocation

SERVING = [0, 2, 4, 7, 9, 11]


def allocation_run(rbs, spread, seed, noise=4.0, lanes=2):
    ports = [channel.PortChannel(p, power_for(1000, 400.0), spread) for p in SERVING]
    return run_allocation(3, rbs, ports, noise, seed, mask(SERVING), 1, lanes=lanes,
                          noise_min=int(channel.noise_energy(noise)) + 1)


# DR-02 FIXED POINT AGAINST FLOAT MMSE

@pytest.mark.parametrize("rbs", [1, 2, 3, 40])
@pytest.mark.parametrize("spread", [0.1, 0.8])
def test_dr02_fixed_point_filter_matches_float_mmse_for_every_group(rbs, spread):
    core, scene = allocation_run(rbs, spread, seed=rbs)
    for port in SERVING:
        group = (port % 6) // 2
        pilots = port_pilots(core, port)
        start = 0
        for block in core.blocks:
            nrb = block.header["nrb"]
            slot = block.ports.index(port)
            chosen = block.sets[slot]
            reference = coefficients.float_estimate(
                pilots, group, coefficients.SET_DELAY_SPREADS_US[chosen])[start:start + 12 * nrb]
            values = block.estimates[slot].reshape(-1, 4, 2)
            estimate = values[..., 0] + 1j * values[..., 1]
            error = np.abs(estimate - reference).max()
            assert error <= 1.5 + 1e-3 * np.abs(reference).max(), (port, block.header, error)
            assert nmse_db(estimate, reference) < -50
            start += 12 * nrb


def test_dr02_estimate_follows_the_true_channel_at_short_delay_spread():
    for rbs in (1, 2, 40):
        core, scene = allocation_run(rbs, 0.1, seed=7, noise=0.0)
        for port in SERVING:
            slots = [block.ports.index(port) for block in core.blocks]
            values = np.concatenate([block.estimates[slot].reshape(-1, 4, 2)
                                     for block, slot in zip(core.blocks, slots)])
            estimate = values[..., 0] + 1j * values[..., 1]
            assert nmse_db(estimate, scene.channels[port]) < -20, (rbs, port)


# CASE TABLE GEOMETRY

def block_shapes(rbs):
    return [(nrb, lg, ug) for _, nrb, lg, ug in stream.allocation_blocks(0, rbs, 16)]


@pytest.mark.parametrize("rbs", [1, 2, 3, 16, 17, 33, 40])
def test_case_table_reads_the_nearest_pilots_inside_the_allocation(rbs):
    first = 0
    for nrb, lg, ug in block_shapes(rbs):
        for g in range(3):
            positions = 2 * g + 0.5 + 6 * np.arange(2 * rbs)
            for r in range(nrb):
                for k in range(12):
                    word, taps = filter_case(k, g, r, nrb, not lg, not ug, rbs == 1)
                    used = [j for j in taps if j is not None]
                    pilot_index = [2 * (first + r) + j for j in used]
                    assert all(0 <= i < 2 * rbs for i in pilot_index), (rbs, g, r, k)
                    subcarrier = 12 * (first + r) + k
                    nearest = np.argsort(np.abs(positions - subcarrier))[:len(used)]
                    assert sorted(pilot_index) == sorted(nearest.tolist())

                    offsets, output = coefficients.word_geometry(word)
                    direction = 1 if len(used) == 1 or pilot_index[1] > pilot_index[0] else -1
                    origin = positions[pilot_index[0]]
                    assert [direction * (positions[i] - origin) for i in pilot_index] == offsets
                    assert direction * (subcarrier - origin) == output
        first += nrb


def test_edge_rule_covers_subcarriers_up_to_2g_plus_6_and_mirror():
    for g in range(3):
        lower = [k for k in range(12) if filter_case(k, g, 0, 4, True, False, False)[0] >= 6]
        upper = [k for k in range(12) if filter_case(k, g, 3, 4, False, True, False)[0] >= 6]
        assert lower == list(range(0, 2 * g + 7))
        assert upper == list(range(2 * g + 1, 12))
        for k in range(12):
            assert min(filter_case(k, g, 0, 4, True, False, False)[1]) >= 0
            assert max(filter_case(k, g, 3, 4, False, True, False)[1]) <= 1
        words = {filter_case(k, g, 0, 1, True, True, True)[0] for k in range(12)}
        assert words <= set(range(17, 25))


def test_model_filter_never_reads_guard_slots_of_an_allocation_edge():
    core, _ = allocation_run(40, 0.1, seed=3)
    for block in core.blocks:
        nrb, lg, ug = block.header["nrb"], block.header["lg"], block.header["ug"]
        positions = {n for _, n in block.used_pilots}
        assert lg or not positions & {0, 1}
        assert ug or not positions & {2 * nrb + 2, 2 * nrb + 3}
        assert positions <= set(range(0 if lg else 2, 2 * nrb + (4 if ug else 2)))


# ARITHMETIC

def flat_block(value, taps, nrb=4):
    core = Cimbalom()
    core.feed(stream.coef_packet(0, [stream.coef_word(taps)] * 25))
    core.feed(config(0, nrb + 1, mask([0]), 1, ds_threshold=[0, 0, 0]))
    words = [stream.re_word([(value, ~value)] * 4)] * (12 * (nrb + 1))
    core.feed(stream.block_packet(0, 0, 0, nrb, 0, 1, words, words))
    block = core.blocks[0]
    assert block.sets == [0] and not block.invalid_set
    return block.estimates[0]


@pytest.mark.parametrize("value, taps, expected", [
    (1, [8192, 0, 0, 0], 1),
    (-1, [8192, 0, 0, 0], 0),
    (3, [8192, 0, 0, 0], 2),
    (-3, [8192, 0, 0, 0], -1),
    (1000, [16384, 0, 0, 0], 1000),
    (1000, [4096, 4096, 4096, 4096], 1000),
    (32767, [32767, 32767, 0, 0], 32767),
    (-32768, [32767, 32767, 32767, 32767], -32768),
])
def test_filter_rounds_half_up_and_saturates(value, taps, expected):
    estimates = flat_block(value, taps)
    i_values = np.unique(estimates[..., 0])
    assert i_values.tolist() == [expected]
    q_expected = max(-32768, min(32767, (~value * sum(taps) + 8192) >> 14))
    assert np.unique(estimates[..., 1]).tolist() == [q_expected]


# LANE SCHEDULE

def test_lane_groups_put_edge_rbs_alone():
    assert lane_groups(16, 1, 1, False, 2) == [[r, r + 1] for r in range(0, 16, 2)]
    assert lane_groups(16, 0, 1, False, 2)[:2] == [[0], [1, 2]]
    assert lane_groups(16, 1, 0, False, 3)[-2:] == [[12, 13, 14], [15]]
    assert lane_groups(1, 0, 0, True, 2) == [[0]]
    assert lane_groups(5, 0, 0, False, 2) == [[0], [1, 2], [3], [4]]


def test_filter_cycles_match_the_throughput_budget():
    ports = [channel.PortChannel(p, power_for(1000, 400.0), 0.1) for p in range(8)]
    core, _ = run_allocation(0, 48, ports, 4.0, 1, mask(range(8)), 3)
    assert [block.filter_cycles for block in core.blocks] == [1536 + 192, 1536, 1536 + 192]


def test_lane_count_does_not_change_the_output_words():
    outputs = [allocation_run(20, 0.4, seed=9, lanes=lanes)[0].outputs_with_care()
               for lanes in (1, 2, 3)]
    assert outputs[0] == outputs[1] == outputs[2]
