import numpy as np

from model import Cimbalom, channel, coefficients, stream


def coefficient_packets():
    packets = []
    for index, words in enumerate(coefficients.coefficient_sets()):
        packets += stream.coef_packet(32 * index, words)
    return packets


def config(alloc_first_rb, alloc_rb_count, serving_mask, cdm_groups,
           threshold=coefficients.DETECTION_THRESHOLD, leak=coefficients.LEAK_FACTOR,
           noise_min=1, ds_threshold=None):
    if ds_threshold is None:
        ds_threshold = coefficients.ds_thresholds()
    return stream.config_packet(alloc_first_rb, alloc_rb_count, serving_mask, cdm_groups,
                                threshold, leak, noise_min, ds_threshold)


def block_packets(scene, occasion=0):
    packets = []
    blocks = stream.allocation_blocks(scene.alloc_first_rb, scene.alloc_rb_count)
    for index, (first_rb, nrb, lg, ug) in enumerate(blocks):
        symbol0, symbol1 = scene.block(first_rb, nrb)
        packets += stream.block_packet(occasion, index, first_rb, nrb, lg, ug, symbol0, symbol1)
    return packets


def run_allocation(alloc_first_rb, alloc_rb_count, ports, noise_power, seed, serving_mask,
                   cdm_groups, residual_delay_us=0.0, lanes=2, **settings):
    """Load the coefficients, send CONFIG and every block of one allocation."""
    scene = channel.allocation_scene(alloc_first_rb, alloc_rb_count, ports, noise_power,
                                     seed, residual_delay_us)
    core = Cimbalom(lanes)
    core.feed(coefficient_packets())
    core.feed(config(alloc_first_rb, alloc_rb_count, serving_mask, cdm_groups, **settings))
    core.feed(block_packets(scene))
    return core, scene


def power_for(energy_per_noise, noise_power):
    """RE power of a port whose pilot energy is the given multiple of the noise energy."""
    return energy_per_noise * channel.noise_energy(noise_power) / channel.ANTENNAS


def mask(ports):
    return sum(1 << p for p in ports)


def ports_of(mask_value):
    return [p for p in range(12) if mask_value >> p & 1]


def port_estimates(core, port):
    """Estimates of one port over all blocks, complex array of shape (subcarriers, 4)."""
    parts = []
    for block in core.blocks:
        slot = block.ports.index(port)
        values = block.estimates[slot].reshape(-1, 4, 2)
        parts.append(values[..., 0] + 1j * values[..., 1])
    return np.concatenate(parts)


def port_pilots(core, port):
    """Despread pilots of one port over the allocation, complex (positions, 4)."""
    parts = []
    for block in core.blocks:
        values = block.pilots[port, 2:2 + 2 * block.header["nrb"]]
        parts.append(values[..., 0] + 1j * values[..., 1])
    return np.concatenate(parts)


def nmse_db(estimate, reference):
    error = np.sum(np.abs(estimate - reference) ** 2)
    return 10 * np.log10(error / np.sum(np.abs(reference) ** 2))
