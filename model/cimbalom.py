from dataclasses import dataclass, field

import numpy as np

from . import stream

PORTS = 12
MAX_ESTIMATED = 8
PILOT_BANKS = 4
PILOT_WORDS = 256
ESTIMATE_BANKS = 6
ESTIMATE_WORDS = 256
COEF_WORDS = 128

LENGTH = "length_error"
TYPE = "type_error"
FIELD = "field_error"
ERROR_FLAGS = (LENGTH, TYPE, FIELD)


def group_of(port):
    return (port % 6) // 2


def time_cover(port):
    return port // 6


def mag(x, y):
    x, y = abs(x), abs(y)
    large, small = max(x, y), min(x, y)
    return large + (small >> 2) + (small >> 3)


def pilot_location(port, n, half):
    """(bank, address) of pilot position n of a port."""
    v = n + time_cover(port) + group_of(port)
    return v % PILOT_BANKS, 128 * half + 10 * port + v // 4


def estimate_location(slot, rb, word, buffer):
    """(bank, address) of estimate word `word` of RB `rb` for estimated slot `slot`."""
    return (word + rb) % ESTIMATE_BANKS, 128 * buffer + 16 * slot + rb


def lane_groups(nrb, lg, ug, one_rb_allocation, lanes):
    """RB groups of one port in the lane schedule."""
    edges = set()
    if one_rb_allocation or not lg:
        edges.add(0)
    if one_rb_allocation or not ug:
        edges.add(nrb - 1)
    groups = []
    current = []
    for rb in range(nrb):
        if rb in edges:
            if current:
                groups.append(current)
                current = []
            groups.append([rb])
            continue
        current.append(rb)
        if len(current) == lanes:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


def filter_case(k, g, r, nrb, first_of_allocation, last_of_allocation, one_rb_allocation):
    """(word, [j of x0 to x3]) of output subcarrier k; None stands for a zero pilot."""
    if one_rb_allocation:
        word = 17 + (abs(2 * k - 4 * g - 7) - 1) // 2
        return word, ([0, 1, None, None] if 2 * k < 4 * g + 7 else [1, 0, None, None])
    if first_of_allocation and r == 0 and k <= 2 * g + 6:
        return k - 2 * g + 10, [0, 1, 2, 3]
    if last_of_allocation and r == nrb - 1 and k >= 2 * g + 1:
        return 2 * g + 17 - k, [1, 0, -1, -2]
    u = 2 * k - 4 * g - 1
    j0 = u // 12 - 1
    return (u % 12) // 2, [j0, j0 + 1, j0 + 2, j0 + 3]


# MEMORIES

class Memory:
    """Single-port macros of one kind; a word never written reads as None."""

    def __init__(self, banks, words):
        self.data = [[None] * words for _ in range(banks)]

    def write(self, bank, address, value):
        self.data[bank][address] = value

    def read(self, bank, address):
        return self.data[bank][address]


@dataclass
class BlockResult:
    """Everything the model computed for one accepted block."""
    header: dict
    context: dict
    flags: dict
    half: int
    buffer: int
    pilots: np.ndarray = None          # (12, 36, 4, 2), positions not written are 0
    written: np.ndarray = None         # (12, 36) bool
    energy: list = field(default_factory=list)          # E
    weighted_energy: list = field(default_factory=list)  # A
    correlation: list = field(default_factory=list)     # C as (Re, Im)
    residual: list = field(default_factory=list)        # D
    noise: int = 0                                      # N
    candidates: int = 0
    detected: int = 0
    overflow: int = 0
    ports: list = field(default_factory=list)
    sets: list = field(default_factory=list)
    ratios: list = field(default_factory=list)          # num / den per estimated port
    invalid_set: int = 0
    used_pilots: set = field(default_factory=set)       # (port, n) read by the filter
    estimates: np.ndarray = None       # (slots, nrb, 12, 4, 2)
    care: list = field(default_factory=list)            # per slot, per RB, per word
    groups: list = field(default_factory=list)
    filter_cycles: int = 0
    words: list = field(default_factory=list)           # (tdata, tlast, care)


class Cimbalom:
    """Core-side model. Feed accepted FIFO words with push() in stream order.

    A block is despread, detected and filtered when its last word arrives and
    its output packet is appended then, so outputs come in the stream order of
    accepted blocks. Timing, back-pressure and the cut of an output packet by
    a core reset are not modelled.

    `blocks` keeps a BlockResult for every output packet, `drops` a
    (flag, type, reason) entry for every dropped packet or run of words, and
    `reset_points` the output count at every core reset.
    """

    def __init__(self, lanes=2):
        if not 1 <= lanes <= 3:
            raise ValueError("lanes must be 1 to 3")
        self.lanes = lanes
        self.pilot_memory = Memory(PILOT_BANKS, PILOT_WORDS)
        self.estimate_memory = Memory(ESTIMATE_BANKS, ESTIMATE_WORDS)
        self.coefficients = [None] * COEF_WORDS
        self.blocks = []
        self.drops = []
        self.reset_points = []
        self.fft_in_packet = False
        self._words = []
        self._reset_state()

    def _reset_state(self):
        self.config = None
        self.set_valid = [False] * 4
        self.pilot_half = 0
        self.estimate_buffer = 0
        self.flags = dict.fromkeys(ERROR_FLAGS, 0)
        self._state = "idle"
        self._orphan_run = False
        self._packet = None

    # STREAM INPUT

    def push(self, tdata, tlast, sop):
        """One word as the parser reads it from the ingress FIFO."""
        tlast = int(bool(tlast))
        if sop:
            if self._state == "receive":
                self._abort(LENGTH, "start of packet inside a packet")
            self._state = "idle"
            self._orphan_run = False
            self._header(tdata, tlast)
            return

        if self._state == "idle":
            if not self._orphan_run:
                self._error(LENGTH, None, "word outside a packet")
                self._orphan_run = True
            return

        if self._state == "discard":
            if tlast:
                self._state = "idle"
            return

        packet = self._packet
        packet["words"].append(tdata)
        received = len(packet["words"]) + 1
        if packet["type"] == stream.COEF:
            self._coef_data(packet, tdata)
        if received == packet["length"]:
            if tlast:
                self._complete(packet)
                self._state = "idle"
            else:
                self._abort(LENGTH, "tlast late")
                self._state = "discard"
        elif tlast:
            self._abort(LENGTH, "tlast early")
            self._state = "idle"

    def feed(self, words):
        """Push (tdata, tlast) words with the FFT side's start-of-packet bit."""
        for tdata, tlast in words:
            self.push(tdata, tlast, not self.fft_in_packet)
            self.fft_in_packet = not tlast

    def core_reset(self):
        """Core reset: blocks in flight dropped, CONFIG and set validity back to reset."""
        self.reset_points.append(len(self._words))
        self._reset_state()

    def fft_reset(self):
        """FFT reset alone: only the FFT side's in-packet flag is cleared."""
        self.fft_in_packet = False

    def outputs(self):
        return [(tdata, tlast) for tdata, tlast, _ in self._words]

    def outputs_with_care(self):
        """(tdata, tlast, care) of every output word.

        care is False for the estimate words of a slot whose set is invalid or
        that used a coefficient word never written since power-up.
        """
        return list(self._words)

    # PARSER

    def _error(self, kind, packet_type, reason):
        self.flags[kind] = 1
        self.drops.append((kind, packet_type, reason))

    def _abort(self, kind, reason):
        packet = self._packet
        if packet["type"] == stream.COEF:
            self._mark_sets(packet, False)
        self._error(kind, packet["type"], reason)
        self._packet = None

    def _header(self, tdata, tlast):
        kind = stream.packet_type(tdata)
        if kind == stream.CONFIG:
            config = stream.parse_config(tdata)
            if not stream.config_in_range(config):
                self._drop(FIELD, kind, "CONFIG field out of range", tlast)
            elif not tlast:
                self._drop(LENGTH, kind, "tlast late", tlast)
            else:
                self.config = config
            return

        if kind == stream.COEF:
            start = tdata & 0x7F
            count = (tdata >> 8) & 0xFF
            if not 1 <= count <= COEF_WORDS or start + count > COEF_WORDS:
                self._drop(FIELD, kind, "COEF range exceeds the memory", tlast)
                return
            self._packet = {"type": kind, "start": start, "count": count, "words": [],
                            "length": stream.coef_packet_length(count), "written": 0}
            if tlast:
                self._abort(LENGTH, "tlast early")
            else:
                self._state = "receive"
            return

        if kind == stream.BLOCK:
            header = stream.parse_block_header(tdata)
            reason = self._block_field_error(header)
            if reason:
                self._drop(FIELD, kind, reason, tlast)
                return
            length = stream.block_packet_length(header["nrb"], header["lg"], header["ug"])
            self._packet = {"type": kind, "header": header, "context": dict(self.config),
                            "words": [], "length": length}
            if tlast:
                self._abort(LENGTH, "tlast early")
            else:
                self._state = "receive"
            return

        self._drop(TYPE, kind, "unknown type", tlast)

    def _drop(self, kind, packet_type, reason, tlast):
        self._error(kind, packet_type, reason)
        self._state = "idle" if tlast else "discard"

    def _block_field_error(self, header):
        config = self.config
        if config is None:
            return "BLOCK before CONFIG"
        first = config["alloc_first_rb"]
        end = first + config["alloc_rb_count"]
        nrb = header["nrb"]
        if not 1 <= nrb <= stream.BLOCK_RBS:
            return "nrb out of range"
        if header["first_rb"] < first or header["first_rb"] + nrb > end:
            return "BLOCK outside the allocation"
        if (header["lg"], header["ug"]) != stream.guard_flags(first, config["alloc_rb_count"],
                                                              header["first_rb"], nrb):
            return "guard flags disagree with the allocation"
        return None

    def _coef_data(self, packet, tdata):
        for half in range(2):
            if packet["written"] < packet["count"]:
                address = packet["start"] + packet["written"]
                self.coefficients[address] = (tdata >> (64 * half)) & ((1 << 64) - 1)
                packet["written"] += 1

    def _mark_sets(self, packet, valid):
        first = packet["start"] // 32
        last = (packet["start"] + packet["count"] - 1) // 32
        for index in range(first, last + 1):
            self.set_valid[index] = valid

    def _complete(self, packet):
        self._packet = None
        if packet["type"] == stream.COEF:
            self._mark_sets(packet, True)
            return
        flags = dict(self.flags)
        self.flags = dict.fromkeys(ERROR_FLAGS, 0)
        half = self.pilot_half
        self.pilot_half ^= 1
        buffer = self.estimate_buffer
        self.estimate_buffer ^= 1
        result = BlockResult(packet["header"], packet["context"], flags, half, buffer)
        self._despread(result, packet["words"])
        self._detect(result)
        self._filter(result)
        self._egress(result)
        self.blocks.append(result)
        self._words.extend(result.words)

    # DESPREADER

    def _despread(self, result, body):
        header = result.header
        lg = header["lg"]
        spread = 12 * (header["nrb"] + lg + header["ug"])
        half = result.half
        memory = self.pilot_memory
        owners = {}
        written = np.zeros((PORTS, 36), dtype=bool)

        def write(port, n, value):
            bank, address = pilot_location(port, n, half)
            assert 0 <= address - 128 * half < 128, "pilot address outside its half"
            owner = owners.setdefault((bank, address), (port, n))
            assert owner == (port, n), f"pilot map collision {owner} and {(port, n)}"
            memory.write(bank, address, value)
            written[port, n] = True

        def read(port, n):
            value = memory.read(*pilot_location(port, n, half))
            assert value is not None and written[port, n], "combine read before write"
            return value

        samples = stream.unpack_re_array(body).reshape(len(body), 8).tolist()
        first = None
        for index, y in enumerate(samples):
            symbol, k = divmod(index, spread)
            q, c = divmod(k, 12)
            g = (c % 6) // 2
            n = 2 * (q + 1 - lg) + c // 6
            if c % 2 == 0:
                first = y
                continue
            covers = (tuple((a + b) >> 1 for a, b in zip(first, y)),
                      tuple((a - b) >> 1 for a, b in zip(first, y)))
            for f, value in enumerate(covers):
                port = 2 * g + f
                if symbol == 0:
                    write(port, n, value)
                    continue
                earlier = read(port, n)
                write(port, n, tuple((a + b) >> 1 for a, b in zip(earlier, value)))
                write(port + 6, n, tuple((a - b) >> 1 for a, b in zip(earlier, value)))

        pilots = np.zeros((PORTS, 36, 4, 2), dtype=np.int64)
        for port in range(PORTS):
            for n in range(36):
                if written[port, n]:
                    pilots[port, n] = np.reshape(memory.read(*pilot_location(port, n, half)), (4, 2))
        result.pilots = pilots
        result.written = written

    # DETECTOR AND DELAY SPREAD

    def _detect(self, result):
        context = result.context
        nrb = result.header["nrb"]
        M = 2 * nrb
        x = result.pilots[:, 2:2 + M]                       # (12, M, 4, 2)
        i, q = x[..., 0], x[..., 1]
        e = (i * i + q * q).sum(axis=2)                     # (12, M)
        w = np.full(M, 2, dtype=np.int64)
        w[0] = w[-1] = 1
        energy = [int(v) for v in e.sum(axis=1)]
        weighted = [int(v) for v in (e * w).sum(axis=1)]
        real = (i[:, 1:] * i[:, :-1] + q[:, 1:] * q[:, :-1]).sum(axis=(1, 2))
        imag = (q[:, 1:] * i[:, :-1] - i[:, 1:] * q[:, :-1]).sum(axis=(1, 2))
        second = x[:, 2:] - 2 * x[:, 1:-1] + x[:, :-2]
        residual = (second * second).sum(axis=(1, 2, 3))
        result.energy = energy
        result.weighted_energy = weighted
        result.correlation = [(int(a), int(b)) for a, b in zip(real, imag)]
        result.residual = [int(v) for v in residual]

        # noise floor
        serving = [p for p in range(PORTS) if context["serving_mask"] >> p & 1]
        if not serving or M == 2:
            noise = context["noise_min"]
        else:
            total = sum(result.residual[p] for p in serving)
            noise = max(context["noise_min"], total // (6 * len(serving) * (M - 2)))
        result.noise = noise

        # detection
        detected = []
        for p in range(PORTS):
            if group_of(p) >= context["cdm_groups"] or p in serving:
                continue
            result.candidates |= 1 << p
            bound = context["threshold"] * noise * M + ((context["leak"] * energy[p ^ 1]) >> 12)
            if 16 * energy[p] > bound:
                detected.append(p)
                result.detected |= 1 << p
        detected.sort(key=lambda p: (-energy[p], p))
        result.ports = (serving + detected)[:MAX_ESTIMATED]
        result.overflow = int(len(serving) + len(detected) > MAX_ESTIMATED)

        # delay-spread sets, against the configured noise level: the fit
        # residual carries the channel's curvature in long channels
        for p in result.ports:
            den = weighted[p] - 2 * (M - 1) * context["noise_min"]
            num = 2 * mag(*result.correlation[p])
            if den <= 0:
                chosen = 0
            else:
                chosen = sum(256 * num < t * den for t in context["ds_threshold"])
            result.sets.append(chosen)
            result.ratios.append(num / den if den > 0 else None)
        result.invalid_set = int(any(not self.set_valid[s] for s in result.sets))

    # FILTER LANES

    def _filter(self, result):
        header = result.header
        nrb, lg, ug = header["nrb"], header["lg"], header["ug"]
        one_rb = result.context["alloc_rb_count"] == 1
        first_of_allocation = not lg
        last_of_allocation = not ug
        estimates = np.zeros((len(result.ports), nrb, 12, 4, 2), dtype=np.int64)
        care = []

        for slot, (port, chosen) in enumerate(zip(result.ports, result.sets)):
            g = group_of(port)
            slot_care = []
            for r in range(nrb):
                rb_care = [True] * 6
                for k in range(12):
                    word, taps_j = filter_case(k, g, r, nrb, first_of_allocation,
                                               last_of_allocation, one_rb)
                    coefficient = self.coefficients[32 * chosen + word]
                    if coefficient is None or not self.set_valid[chosen]:
                        rb_care[k // 2] = False
                    taps = stream.unpack_coef(coefficient or 0)
                    total = np.zeros((4, 2), dtype=np.int64)
                    for tap, j in zip(taps, taps_j):
                        if j is None:
                            continue
                        n = 2 * r + 2 + j
                        assert result.written[port, n], f"pilot {n} of port {port} outside the block"
                        result.used_pilots.add((port, n))
                        total += tap * result.pilots[port, n]
                    estimates[slot, r, k] = np.clip((total + 8192) >> 14, -32768, 32767)
                slot_care.append(rb_care)
            care.append(slot_care)

            groups = lane_groups(nrb, lg, ug, one_rb, self.lanes)
            result.groups.append(groups)
            for group in groups:
                for word in range(6):
                    banks = [(word + r) % ESTIMATE_BANKS for r in group]
                    assert len(set(banks)) == len(banks), "lanes write one estimate bank"
            result.filter_cycles += 24 * len(groups)

        result.estimates = estimates
        result.care = care

    # ESTIMATE BANKS AND EGRESS

    def _egress(self, result):
        header = result.header
        context = result.context
        nrb = header["nrb"]
        memory = self.estimate_memory
        owners = {}
        for slot in range(len(result.ports)):
            for r in range(nrb):
                for word in range(6):
                    bank, address = estimate_location(slot, r, word, result.buffer)
                    assert owners.setdefault((bank, address), (slot, r, word)) == (slot, r, word), \
                        "estimate map collision"
                    value = result.estimates[slot, r, 2 * word:2 * word + 2].tolist()
                    memory.write(bank, address, stream.estimate_word(*value))

        head = stream.output_header(
            header["occasion"], header["block_index"], header["first_rb"], nrb,
            header["lg"], header["ug"], context["alloc_first_rb"], context["alloc_rb_count"],
            context["serving_mask"], result.detected, result.overflow, result.ports,
            result.sets, result.flags[LENGTH], result.flags[TYPE], result.flags[FIELD],
            result.invalid_set)
        words = [[head, 0, True]]
        for slot in range(len(result.ports)):
            for r in range(nrb):
                for word in range(6):
                    tdata = memory.read(*estimate_location(slot, r, word, result.buffer))
                    words.append([tdata, 0, result.care[slot][r][word]])
        words[-1][1] = 1
        result.words = [tuple(word) for word in words]
