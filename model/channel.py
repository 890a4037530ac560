from dataclasses import dataclass, field

import numpy as np

from . import stream

SUBCARRIER_SPACING = 30e3
ANTENNAS = 4
PROFILE_TAPS = 16


@dataclass
class PortChannel:
    """One transmitting DMRS port.

    port is 0 to 11 (DMRS port 1000 + port). power is the mean power per RE
    and antenna in LSB^2. delay_spread_us is the rms delay spread of a uniform
    power delay profile centred on zero delay (0 gives a flat channel), and
    mean_delay_us a residual delay of this port alone.
    """
    port: int
    power: float
    delay_spread_us: float = 0.0
    mean_delay_us: float = 0.0


def cover(port, kprime, symbol):
    """wf(k') wt(l') of a port.

    From TS 38.211, "Physical channels and modulation", section 7.4.1.1.2,
    table 7.4.1.1.2-2 (configuration type 2). The DMRS sequence itself is
    left out because the FFT side removes it.
    """
    f = port % 2
    t = port // 6
    return (-1 if f and kprime else 1) * (-1 if t and symbol else 1)


def group_of(port):
    return (port % 6) // 2


def pilot_energy(port_power):
    """Energy per pilot position (four antennas) of a port of the given RE power."""
    return ANTENNAS * port_power


def noise_energy(noise_power):
    """Noise energy per pilot position; despreading averages four REs per antenna."""
    return ANTENNAS * noise_power / 4


def _profile(delay_spread_us):
    if delay_spread_us <= 0:
        return np.zeros(1)
    offsets = np.arange(PROFILE_TAPS) - (PROFILE_TAPS - 1) / 2
    spacing = delay_spread_us / np.sqrt((PROFILE_TAPS ** 2 - 1) / 12)
    return offsets * spacing * 1e-6


@dataclass
class Scene:
    """REs and true channels of one allocation.

    channels[port] has shape (subcarriers, 4), symbols has shape
    (2, subcarriers, 4, 2) in int16 I and Q, both indexed from the first
    subcarrier of the allocation.
    """
    alloc_first_rb: int
    alloc_rb_count: int
    channels: dict = field(default_factory=dict)
    symbols: np.ndarray = None

    def rb_slice(self, first_rb, count):
        start = 12 * (first_rb - self.alloc_first_rb)
        if start < 0 or first_rb + count > self.alloc_first_rb + self.alloc_rb_count:
            raise ValueError("RBs outside the allocation")
        return slice(start, start + 12 * count)

    def block(self, first_rb, nrb, lg=None, ug=None):
        """(symbol0, symbol1) RE word lists of a block, guards included."""
        guards = stream.guard_flags(self.alloc_first_rb, self.alloc_rb_count, first_rb, nrb)
        lg = guards[0] if lg is None else lg
        ug = guards[1] if ug is None else ug
        span = self.rb_slice(first_rb - lg, nrb + lg + ug)
        return (stream.re_words(self.symbols[0, span]),
                stream.re_words(self.symbols[1, span]))

    def channel(self, port, first_rb, nrb):
        return self.channels[port][self.rb_slice(first_rb, nrb)]


def _ports(ports):
    out = []
    for entry in ports:
        out.append(entry if isinstance(entry, PortChannel) else PortChannel(*entry))
    return out


def allocation_scene(alloc_first_rb, alloc_rb_count, ports, noise_power, seed,
                     residual_delay_us=0.0):
    """REs of both DMRS symbols over the whole allocation.

    Blocks cut from one scene share the channel and the noise, so a guard RB
    carries the same REs as the neighbouring block's own RB. residual_delay_us
    is an FFT timing offset left uncompensated, applied to every port.
    """
    rng = np.random.default_rng(seed)
    count = 12 * alloc_rb_count
    frequency = (12 * alloc_first_rb + np.arange(count)) * SUBCARRIER_SPACING
    scene = Scene(alloc_first_rb, alloc_rb_count)
    received = np.zeros((2, count, ANTENNAS), dtype=complex)
    kprime = np.arange(count) % 2
    groups = (np.arange(count) % 6) // 2

    for port in _ports(ports):
        if not 0 <= port.port <= 11:
            raise ValueError(f"port {port.port} outside 0 to 11")
        delays = _profile(port.delay_spread_us)
        gains = (rng.standard_normal((len(delays), ANTENNAS))
                 + 1j * rng.standard_normal((len(delays), ANTENNAS))) / np.sqrt(2)
        gains *= np.sqrt(port.power / len(delays))
        delays = delays + (port.mean_delay_us + residual_delay_us) * 1e-6
        response = np.exp(-2j * np.pi * np.outer(frequency, delays)) @ gains
        scene.channels[port.port] = scene.channels.get(port.port, 0) + response
        for symbol in range(2):
            signs = np.array([cover(port.port, k, symbol) for k in (0, 1)])[kprime]
            signs = np.where(groups == group_of(port.port), signs, 0)
            received[symbol] += signs[:, None] * response

    noise = (rng.standard_normal(received.shape)
             + 1j * rng.standard_normal(received.shape)) * np.sqrt(noise_power / 2)
    received += noise
    parts = np.stack([received.real, received.imag], axis=-1)
    scene.symbols = np.clip(np.rint(parts), -32768, 32767).astype(np.int64)
    return scene


def block_symbols(alloc_first_rb, alloc_rb_count, first_rb, nrb, lg, ug, ports,
                  noise_power, seed, residual_delay_us=0.0):
    """(symbol0, symbol1) RE word lists of one block, guards included."""
    scene = allocation_scene(alloc_first_rb, alloc_rb_count, ports, noise_power, seed,
                             residual_delay_us)
    return scene.block(first_rb, nrb, lg, ug)
