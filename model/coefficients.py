import numpy as np

from . import stream

SUBCARRIER_SPACING = 30e3
PILOT_SPACING = 6
SET_DELAY_SPREADS_US = (0.1, 0.4, 0.8, 1.2)
DESIGN_SNR_DB = 20.0
SET_WORDS = 32
USED_WORDS = 25

# detector settings for the test cases
DETECTION_THRESHOLD = 48    # Q4.4, 3.0
LEAK_FACTOR = 328           # Q0.16, 0.005 (-23 dB)


def correlation(offset, delay_spread_us):
    """Frequency correlation between subcarriers `offset` apart.

    The power delay profile is uniform and centred on zero delay, so the
    correlation is real: sinc(offset * 30 kHz * sqrt(12) * rms delay spread).
    """
    width = np.sqrt(12.0) * delay_spread_us * 1e-6
    return np.sinc(np.asarray(offset, dtype=float) * SUBCARRIER_SPACING * width)


def word_geometry(word):
    """Pilot offsets of taps c0 to c3 and the output offset of a word, in subcarriers.

    Offsets are measured from pilot x0 towards x1. Interior words 0 to 5 lie
    between x1 and x2, edge words 6 to 16 from 4.5 before x0 to 5.5 after it,
    and one-RB words 17 to 24 from 2.5 after x0 to 4.5 before it.
    """
    if 0 <= word < 6:
        return [0, 6, 12, 18], 6.5 + word
    if 6 <= word < 17:
        return [0, 6, 12, 18], word - 10.5
    if 17 <= word < 25:
        return [0, 6], 2.5 - (word - 17)
    raise ValueError(f"word {word} is not used")


def mmse_weights(pilot_offsets, output_offset, delay_spread_us, snr_db):
    pilots = np.asarray(pilot_offsets, dtype=float)
    covariance = correlation(pilots[:, None] - pilots[None, :], delay_spread_us)
    covariance = covariance + np.eye(len(pilots)) / 10 ** (snr_db / 10)
    cross = correlation(output_offset - pilots, delay_spread_us)
    return np.linalg.solve(covariance, cross)


def set_weights(delay_spread_us, snr_db=DESIGN_SNR_DB):
    """Float taps of the 25 words of a set, array of shape (25, 4)."""
    weights = np.zeros((USED_WORDS, 4))
    for word in range(USED_WORDS):
        offsets, output = word_geometry(word)
        weights[word, :len(offsets)] = mmse_weights(offsets, output, delay_spread_us, snr_db)
    return weights


def quantize(weights):
    """Q2.14 taps, rounded to nearest and saturated."""
    return np.clip(np.rint(np.asarray(weights) * 16384), -32768, 32767).astype(np.int64)


def set_words(delay_spread_us, snr_db=DESIGN_SNR_DB):
    """32 coefficient words of one set; words 25 to 31 are zero."""
    taps = quantize(set_weights(delay_spread_us, snr_db))
    words = [stream.coef_word(row) for row in taps.tolist()]
    return words + [0] * (SET_WORDS - USED_WORDS)


def coefficient_sets():
    """Four sets of 32 Q2.14 coefficient words, by increasing delay spread.

    Load set s with stream.coef_packet(32 * s, sets[s]).
    """
    return [set_words(spread) for spread in SET_DELAY_SPREADS_US]


def coefficient_memory():
    """All 128 words, for stream.coef_packet(0, words)."""
    return [word for words in coefficient_sets() for word in words]


def ds_thresholds():
    """CONFIG ds_threshold values (Q0.8) halfway between the sets' pilot correlations."""
    ratios = [float(correlation(PILOT_SPACING, spread)) for spread in SET_DELAY_SPREADS_US]
    return [int(round(128 * (ratios[i] + ratios[i + 1]))) for i in range(3)]


def expected_set(delay_spread_us):
    """Set that the thresholds give for a channel of this delay spread, without noise."""
    ratio = abs(float(correlation(PILOT_SPACING, delay_spread_us)))
    return sum(256 * ratio < threshold for threshold in ds_thresholds())


def float_estimate(pilots, group, delay_spread_us, snr_db=DESIGN_SNR_DB, window=4):
    """Float MMSE estimate of one port over an allocation from its despread pilots.

    pilots has shape (2 * rbs, antennas), pilot j lying at subcarrier
    2 * group + 0.5 + 6 * j of the allocation. Each output uses the `window`
    pilots nearest to it (all pilots where window is None). Returns an array
    of shape (12 * rbs, antennas).
    """
    pilots = np.asarray(pilots)
    count = len(pilots)
    positions = 2 * group + 0.5 + PILOT_SPACING * np.arange(count)
    out = np.zeros((6 * count,) + pilots.shape[1:], dtype=complex)
    for subcarrier in range(6 * count):
        distance = np.abs(positions - subcarrier)
        chosen = np.sort(np.argsort(distance, kind="stable")[:window or count])
        weights = mmse_weights(positions[chosen], subcarrier, delay_spread_us, snr_db)
        out[subcarrier] = weights @ pilots[chosen]
    return out
