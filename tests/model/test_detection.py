import numpy as np
import pytest

from model import channel, coefficients
from model_scenarios import mask, ports_of, power_for, run_allocation

NOISE = 400.0
NOISE_ENERGY = channel.noise_energy(NOISE)


def port(number, energy_per_noise, spread=0.1):
    return channel.PortChannel(number, power_for(energy_per_noise, NOISE), spread)


def first_block(ports, serving, cdm_groups, seed, rbs=16, **settings):
    core, _ = run_allocation(0, rbs, ports, NOISE, seed, mask(serving), cdm_groups, **settings)
    return core.blocks[0]


# DR-03 NOISE FLOOR AND CANDIDATES

def test_dr03_user_on_1006_1007_at_10n_detected_with_floor_from_serving_ports():
    for seed in range(5):
        ports = [port(0, 100), port(1, 100), port(6, 10), port(7, 10)]
        block = first_block(ports, [0, 1], 1, seed)
        assert block.candidates == mask([6, 7])
        assert block.detected == mask([6, 7]), seed
        assert 0.8 < block.noise / NOISE_ENERGY < 1.3
        assert block.ports == [0, 1] + sorted([6, 7], key=lambda p: -block.energy[p])


def test_dr03_all_ten_candidates_at_equal_power_detected_with_overflow():
    for seed in range(3):
        ports = [port(0, 100), port(1, 100)] + [port(p, 30) for p in range(2, 12)]
        block = first_block(ports, [0, 1], 3, seed)
        assert block.detected == mask(range(2, 12))
        assert block.overflow == 1 and len(block.ports) == 8
        ranked = sorted(range(2, 12), key=lambda p: (-block.energy[p], p))
        assert block.ports == [0, 1] + ranked[:6]


def test_dr03_single_candidate_detected_only_when_active():
    for seed in range(3):
        quiet = first_block([port(0, 100), port(1, 100), port(6, 100)], [0, 1, 6], 1, seed)
        assert quiet.candidates == mask([7]) and quiet.detected == 0
        active = first_block([port(0, 100), port(1, 100), port(6, 100), port(7, 10)],
                             [0, 1, 6], 1, seed)
        assert active.detected == mask([7])


def test_dr03_no_candidate_gives_empty_mask_even_with_energy_in_data_groups():
    ports = [port(p, 100) for p in (0, 1, 6, 7)] + [port(2, 100), port(3, 100)]
    block = first_block(ports, [0, 1, 6, 7], 1, 4)
    assert block.candidates == 0 and block.detected == 0 and block.overflow == 0
    assert block.ports == [0, 1, 6, 7]


def test_dr03_no_serving_port_uses_noise_min_as_floor():
    block = first_block([port(6, 10)], [], 1, 2, noise_min=int(NOISE_ENERGY))
    assert block.noise == int(NOISE_ENERGY)
    assert ports_of(block.detected) == [6]


@pytest.mark.xfail(strict=True, reason="known miss: the three-pilot fit residual holds the channel curvature, so the floor over-reads in dispersive channels (specification, Noise floor)")
def test_dr03_user_at_10n_detected_beside_30db_serving_ports_with_0_4us_delay_spread():
    missed = []
    for seed in range(5):
        ports = [port(0, 1000, 0.4), port(1, 1000, 0.4), port(6, 10, 0.4), port(7, 10, 0.4)]
        block = first_block(ports, [0, 1], 1, seed)
        if block.detected != mask([6, 7]):
            missed.append((seed, round(block.noise / NOISE_ENERGY, 1)))
    assert not missed, f"(seed, N / true noise) of missed users: {missed}"


@pytest.mark.xfail(strict=True, reason="known miss: the three-pilot fit residual holds the channel curvature, so the floor over-reads in dispersive channels (specification, Noise floor)")
def test_noise_floor_within_twice_the_noise_for_30db_serving_ports_at_0_4us():
    ratios = []
    for seed in range(5):
        block = first_block([port(0, 1000, 0.4), port(2, 1000, 0.4)], [0, 2], 1, seed)
        ratios.append(block.noise / NOISE_ENERGY)
    assert max(ratios) < 2, f"N / true noise: {np.round(ratios, 1).tolist()}"


# DR-05 RESIDUAL DELAY

def test_dr05_serving_port_with_0_5us_residual_delay_detects_nothing_at_default_leak():
    for seed in range(5):
        block = first_block([port(0, 10 ** 3.5)], [0], 1, seed, residual_delay_us=0.5)
        assert block.candidates == mask([1, 6, 7])
        assert block.detected == 0
        assert 0.001 < block.energy[1] / block.energy[0] < 0.005


def test_dr05_without_leak_term_the_inflated_floor_alone_rejects_the_leakage():
    block = first_block([port(0, 10 ** 3.5)], [0], 1, 1, residual_delay_us=0.5, leak=0)
    assert block.detected == 0
    assert block.noise > 10 * NOISE_ENERGY


# DR-04 DELAY-SPREAD RATIO

def test_dr04_flat_channel_at_1_4_and_16_rbs_selects_the_same_set():
    for seed in range(4):
        sets = []
        for rbs in (1, 4, 16):
            block = first_block([port(0, 1000, 0.0)], [0], 1, seed, rbs=rbs,
                                noise_min=int(NOISE_ENERGY))
            sets.append(block.sets[0])
            assert 0.95 < block.ratios[0] < 1.1
        assert sets == [0, 0, 0], seed


def test_dr04_low_snr_flat_port_does_not_jump_sets():
    for rbs in (1, 4, 16):
        sets = []
        for seed in range(20):
            ports = [port(0, 1000, 0.0), port(2, 3, 0.0)]
            block = first_block(ports, [0, 2], 1, seed, rbs=rbs, noise_min=int(NOISE_ENERGY))
            sets.append(block.sets[1])
        assert sets.count(0) >= 15, (rbs, np.bincount(sets, minlength=4).tolist())


def test_delay_spread_selection_separates_short_and_long_channels():
    for seed in range(6):
        short = first_block([port(0, 100, 0.1), port(2, 100, 0.1)], [0, 2], 1, seed)
        long = first_block([port(0, 100, 0.8), port(2, 100, 0.8)], [0, 2], 1, seed)
        assert short.sets == [0, 0]
        assert min(long.sets) >= 1
        assert max(long.ratios) < min(short.ratios) - 0.1


def test_delay_spread_selection_picks_each_sets_own_channel():
    wrong = {}
    for index, spread in enumerate(coefficients.SET_DELAY_SPREADS_US):
        sets = []
        for seed in range(8):
            block = first_block([port(0, 100, spread), port(2, 100, spread)], [0, 2], 1, seed)
            sets += block.sets
        if sets.count(index) <= len(sets) // 2:
            wrong[spread] = np.bincount(sets, minlength=4).tolist()
    assert not wrong, f"delay spread (us): sets 0 to 3 chosen {wrong}"
