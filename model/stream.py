import numpy as np

CONFIG = 0xC1
COEF = 0xC2
BLOCK = 0xC3

CARRIER_RBS = 273
BLOCK_RBS = 16
ANTENNAS = 4


def _field(value, width, name):
    value = int(value)
    if value < 0 or value >= 1 << width:
        raise ValueError(f"{name}={value} does not fit {width} bits")
    return value


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def packet_type(word):
    return (word >> 120) & 0xFF


def set_type(word, code):
    """Return the header word with its type byte replaced."""
    return (word & ~(0xFF << 120)) | (_field(code, 8, "type") << 120)


# RE WORDS

def _sample_parts(sample):
    if isinstance(sample, complex) or np.iscomplexobj(sample):
        i, q = sample.real, sample.imag
        if i != int(i) or q != int(q):
            raise ValueError(f"sample {sample} is not integer")
        return int(i), int(q)
    i, q = sample
    return int(i), int(q)


def re_word(samples):
    """Pack four samples (complex or (I, Q) pairs, antenna 0 first) into 128 bits."""
    if len(samples) != ANTENNAS:
        raise ValueError("an RE word holds exactly four antennas")
    word = 0
    for antenna, sample in enumerate(samples):
        i, q = _sample_parts(sample)
        for value in (i, q):
            if not -32768 <= value <= 32767:
                raise ValueError(f"sample part {value} outside int16")
        word |= (i & 0xFFFF) << (32 * antenna)
        word |= (q & 0xFFFF) << (32 * antenna + 16)
    return word


def unpack_re(word):
    """Return the four (I, Q) integer pairs of an RE word."""
    return [(_signed(word >> (32 * a), 16), _signed(word >> (32 * a + 16), 16))
            for a in range(ANTENNAS)]


def re_words(samples):
    """Pack an array of shape (n, 4) complex, or (n, 4, 2) integer, into n words."""
    array = np.asarray(samples)
    if np.iscomplexobj(array):
        array = np.stack([array.real, array.imag], axis=-1)
    array = np.asarray(np.rint(array), dtype=np.int64)
    if array.ndim != 3 or array.shape[1:] != (ANTENNAS, 2):
        raise ValueError(f"bad sample array shape {array.shape}")
    if array.min(initial=0) < -32768 or array.max(initial=0) > 32767:
        raise ValueError("sample outside int16")
    parts = (array & 0xFFFF).reshape(len(array), 2 * ANTENNAS)
    words = []
    for row in parts.tolist():
        word = 0
        for index, value in enumerate(row):
            word |= value << (16 * index)
        words.append(word)
    return words


def unpack_re_array(words):
    """Unpack RE words into an int64 array of shape (n, 4, 2)."""
    out = np.empty((len(words), ANTENNAS, 2), dtype=np.int64)
    for row, word in enumerate(words):
        for index in range(2 * ANTENNAS):
            out[row, index // 2, index % 2] = _signed(word >> (16 * index), 16)
    return out


def estimate_word(subcarrier0, subcarrier1):
    """Pack two subcarriers (four samples each) into a 256-bit estimate word."""
    return re_word(subcarrier0) | (re_word(subcarrier1) << 128)


def unpack_estimate(word):
    """Return the two subcarriers of an estimate word as lists of (I, Q) pairs."""
    return unpack_re(word & ((1 << 128) - 1)), unpack_re(word >> 128)


# CONFIG

def config_word(alloc_first_rb, alloc_rb_count, serving_mask, cdm_groups,
                threshold, leak, noise_min, ds_threshold):
    """CONFIG word. Field widths are checked, ranges are not, so bad packets can be built."""
    if len(ds_threshold) != 3:
        raise ValueError("ds_threshold needs three values")
    word = CONFIG << 120
    word |= _field(alloc_first_rb, 9, "alloc_first_rb")
    word |= _field(alloc_rb_count, 9, "alloc_rb_count") << 9
    word |= _field(serving_mask, 12, "serving_mask") << 18
    word |= _field(cdm_groups, 2, "cdm_groups") << 30
    word |= _field(threshold, 8, "threshold") << 32
    word |= _field(leak, 16, "leak") << 40
    word |= _field(noise_min, 32, "noise_min") << 56
    for index, value in enumerate(ds_threshold):
        word |= _field(value, 8, "ds_threshold") << (88 + 8 * index)
    return word


def config_packet(*args, **kwargs):
    return [(config_word(*args, **kwargs), 1)]


def parse_config(word):
    return {
        "alloc_first_rb": word & 0x1FF,
        "alloc_rb_count": (word >> 9) & 0x1FF,
        "serving_mask": (word >> 18) & 0xFFF,
        "cdm_groups": (word >> 30) & 0x3,
        "threshold": (word >> 32) & 0xFF,
        "leak": (word >> 40) & 0xFFFF,
        "noise_min": (word >> 56) & 0xFFFFFFFF,
        "ds_threshold": [(word >> (88 + 8 * i)) & 0xFF for i in range(3)],
    }


def config_in_range(config):
    first = config["alloc_first_rb"]
    count = config["alloc_rb_count"]
    return (first <= CARRIER_RBS - 1 and 1 <= count <= CARRIER_RBS
            and first + count <= CARRIER_RBS and 1 <= config["cdm_groups"] <= 3)


# COEF

def coef_word(taps):
    """Pack four signed Q2.14 taps (integers, tap 0 in the low bits)."""
    if len(taps) != 4:
        raise ValueError("a coefficient word holds four taps")
    word = 0
    for index, tap in enumerate(taps):
        tap = int(tap)
        if not -32768 <= tap <= 32767:
            raise ValueError(f"tap {tap} outside Q2.14")
        word |= (tap & 0xFFFF) << (16 * index)
    return word


def unpack_coef(word):
    return [_signed(word >> (16 * i), 16) for i in range(4)]


def coef_packet(start, words, count=None):
    """COEF packet writing `words` (64-bit) from address `start`.

    `count` defaults to len(words); a different value builds a packet whose
    header disagrees with its body.
    """
    if count is None:
        count = len(words)
    header = (COEF << 120) | _field(start, 7, "start") | (_field(count, 8, "count") << 8)
    packet = [header]
    for index in range(0, len(words), 2):
        low = _field(words[index], 64, "coefficient word")
        high = _field(words[index + 1], 64, "coefficient word") if index + 1 < len(words) else 0
        packet.append(low | (high << 64))
    return [(word, int(i == len(packet) - 1)) for i, word in enumerate(packet)]


def coef_packet_length(count):
    return 1 + (count + 1) // 2


# BLOCK

def guard_flags(alloc_first_rb, alloc_rb_count, first_rb, nrb):
    """(lg, ug) that the parser expects for a block of the allocation."""
    lg = int(first_rb > alloc_first_rb)
    ug = int(first_rb + nrb < alloc_first_rb + alloc_rb_count)
    return lg, ug


def allocation_blocks(alloc_first_rb, alloc_rb_count, block_rbs=BLOCK_RBS):
    """Cut an allocation into blocks from its first RB: list of (first_rb, nrb, lg, ug)."""
    blocks = []
    first = alloc_first_rb
    end = alloc_first_rb + alloc_rb_count
    while first < end:
        nrb = min(block_rbs, end - first)
        blocks.append((first, nrb) + guard_flags(alloc_first_rb, alloc_rb_count, first, nrb))
        first += nrb
    return blocks


def stream_rbs(first_rb, nrb, lg, ug):
    """Absolute RB numbers carried by a block, guards included."""
    return list(range(first_rb - lg, first_rb + nrb + ug))


def block_header(occasion, block_index, first_rb, nrb, lg, ug):
    word = BLOCK << 120
    word |= _field(occasion, 8, "occasion")
    word |= _field(block_index, 5, "block_index") << 8
    word |= _field(first_rb, 9, "first_rb") << 16
    word |= _field(nrb, 5, "nrb") << 25
    word |= _field(lg, 1, "lg") << 30
    word |= _field(ug, 1, "ug") << 31
    return word


def parse_block_header(word):
    return {
        "occasion": word & 0xFF,
        "block_index": (word >> 8) & 0x1F,
        "first_rb": (word >> 16) & 0x1FF,
        "nrb": (word >> 25) & 0x1F,
        "lg": (word >> 30) & 1,
        "ug": (word >> 31) & 1,
    }


def block_packet_length(nrb, lg, ug):
    return 1 + 24 * (nrb + lg + ug)


def block_packet(occasion, block_index, first_rb, nrb, lg, ug, symbol0, symbol1):
    """BLOCK packet; symbol0 and symbol1 are RE words of the guard and block RBs."""
    expected = 12 * (nrb + lg + ug)
    if len(symbol0) != expected or len(symbol1) != expected:
        raise ValueError(f"each symbol needs {expected} RE words")
    words = [block_header(occasion, block_index, first_rb, nrb, lg, ug)]
    words += list(symbol0) + list(symbol1)
    return [(word, int(i == len(words) - 1)) for i, word in enumerate(words)]


# PACKET EDITS

def with_length(packet, length, fill=0):
    """Cut or pad a packet to `length` words and put tlast on its new last word."""
    words = [word for word, _ in packet][:length]
    words += [fill] * (length - len(words))
    return [(word, int(i == length - 1)) for i, word in enumerate(words)]


def without_tlast(packet):
    return [(word, 0) for word, _ in packet]


def with_sop(words, in_packet=False):
    """Add the FFT-side start-of-packet bit: list of (tdata, tlast, sop).

    `in_packet` is the FFT side's flag before the first word; only an FFT
    reset clears it.
    """
    out = []
    for tdata, tlast in words:
        out.append((tdata, int(tlast), int(not in_packet)))
        in_packet = not tlast
    return out


# OUTPUT HEADER

HEADER_FLAGS = {"length_error": 144, "type_error": 145, "field_error": 146, "invalid_set": 147}


def output_header(occasion, block_index, first_rb, nrb, lg, ug, alloc_first_rb,
                  alloc_rb_count, serving_mask, detected_mask, overflow, ports, sets,
                  length_error=0, type_error=0, field_error=0, invalid_set=0):
    if len(ports) > 8 or len(sets) != len(ports):
        raise ValueError("at most eight estimated ports, one set each")
    word = occasion | (block_index << 8) | (first_rb << 16) | (nrb << 25)
    word |= (lg << 30) | (ug << 31)
    word |= (alloc_first_rb << 32) | (alloc_rb_count << 41)
    word |= (serving_mask << 64) | (detected_mask << 76) | (int(overflow) << 88)
    word |= len(ports) << 89
    for slot, (port, coefficient_set) in enumerate(zip(ports, sets)):
        word |= port << (96 + 4 * slot)
        word |= coefficient_set << (128 + 2 * slot)
    flags = (length_error, type_error, field_error, invalid_set)
    for bit, flag in zip(HEADER_FLAGS.values(), flags):
        word |= int(bool(flag)) << bit
    return word


def parse_header(word):
    count = (word >> 89) & 0xF
    fields = {
        "occasion": word & 0xFF,
        "block_index": (word >> 8) & 0x1F,
        "first_rb": (word >> 16) & 0x1FF,
        "nrb": (word >> 25) & 0x1F,
        "lg": (word >> 30) & 1,
        "ug": (word >> 31) & 1,
        "alloc_first_rb": (word >> 32) & 0x1FF,
        "alloc_rb_count": (word >> 41) & 0x1FF,
        "serving_mask": (word >> 64) & 0xFFF,
        "detected_mask": (word >> 76) & 0xFFF,
        "overflow": (word >> 88) & 1,
        "count": count,
        "ports": [(word >> (96 + 4 * e)) & 0xF for e in range(count)],
        "sets": [(word >> (128 + 2 * e)) & 0x3 for e in range(count)],
    }
    for name, bit in HEADER_FLAGS.items():
        fields[name] = (word >> bit) & 1
    return fields


def output_packet_length(count, nrb):
    return 1 + 6 * count * nrb
