# Conversano-USBL test stimulus

import math
from dataclasses import dataclass, field

import numpy as np

import conversano_model as model

SOUND_SPEED = 1500.0
SYMBOL_RATE = 25000.0
SAMPLE_RATE = model.SAMPLE_RATE
SETS_PER_SYMBOL = SAMPLE_RATE / SYMBOL_RATE
CARRIERS = [50000.0, 100000.0, 150000.0, 200000.0, 25000.0]

# Elements sit half a wavelength apart at 200 kHz, so 50, 100 and 150 kHz see
# an eighth, a quarter and three eighths of a wavelength.
ELEMENT_SPACING = SOUND_SPEED / 200000.0 / 2


def spacing_register(frequency):
    return int(round(256 * ELEMENT_SPACING * frequency / SOUND_SPEED))


def direction_from_steps(column_step, row_step, frequency):
    """(azimuth, elevation) in degrees of a plane wave with the given phase steps"""
    scale = 360.0 * ELEMENT_SPACING * frequency / SOUND_SPEED
    ux, uy = column_step / scale, row_step / scale
    horizontal = math.hypot(ux, uy)
    assert horizontal <= 1.0
    return math.degrees(math.atan2(uy, ux)), math.degrees(math.acos(horizontal))


def unit_vector(azimuth, elevation):
    az, el = math.radians(azimuth), math.radians(elevation)
    return np.array([math.cos(el) * math.cos(az), math.cos(el) * math.sin(az), math.sin(el)])


def element_positions():
    return np.array([[(e % 4) * ELEMENT_SPACING, (e // 4) * ELEMENT_SPACING, 0.0]
                     for e in range(16)])


@dataclass
class Path:
    delay: float
    amplitude: float
    azimuth: float
    elevation: float
    phase: float = 0.0


@dataclass
class Burst:
    """A burst; phase is element 0's baseband phase in the middle of the sync

    A phase of None takes a random phase, which the generator stores in
    carrier_phase.
    """

    arrival: float
    phase: float = None
    payload: list = field(default_factory=list)
    symbols: list = field(default_factory=list)
    carrier_phase: float = 0.0


@dataclass
class Beacon:
    carrier: int
    level: float
    azimuth: float
    elevation: float
    bursts: list
    echoes: list = field(default_factory=list)
    velocity: float = 0.0
    frequency: float = 0.0

    def __post_init__(self):
        if not self.frequency:
            self.frequency = CARRIERS[self.carrier]


@dataclass
class Scenario:
    beacons: list
    set_count: int
    noise: float
    seed: int
    train_len: int = 64
    payload_words: int = 4


def qpsk(rng, count):
    bits = rng.integers(0, 2, size=(count, 2))
    return [(1 - 2 * int(b[0]), 1 - 2 * int(b[1])) for b in bits]


def generate(scenario):
    """ADC sample sets (set_count x 16, int64); fills in each burst's symbols"""
    rng = np.random.default_rng(scenario.seed)
    times = np.arange(scenario.set_count) / SAMPLE_RATE
    signal = np.zeros((scenario.set_count, 16))
    positions = element_positions()

    for beacon in scenario.beacons:
        preamble = model.burst_symbols(beacon.carrier, scenario.train_len)
        amplitude = 32768.0 * 10 ** (beacon.level / 20.0)
        compression = 1.0 + beacon.velocity / SOUND_SPEED
        paths = [Path(0.0, 1.0, beacon.azimuth, beacon.elevation)] + beacon.echoes
        nco = model.freq_word(beacon.frequency) * SAMPLE_RATE / 2 ** 32
        for burst in beacon.bursts:
            burst.payload = qpsk(rng, 14 * scenario.payload_words)
            drawn = float(rng.uniform(0.0, 360.0))
            burst.carrier_phase = drawn if burst.phase is None else burst.phase
            burst.symbols = preamble + burst.payload
            baseband = np.array([complex(a_i, a_q) for a_i, a_q in burst.symbols]) / math.sqrt(2)
            length = len(burst.symbols) / SYMBOL_RATE

            # set the carrier phase of the burst from element 0's phase in mid-sync
            arrival = burst.arrival / SAMPLE_RATE
            middle = arrival + 16.0 / (SYMBOL_RATE * compression)
            offset = math.radians(burst.carrier_phase) - 2 * math.pi * beacon.frequency * compression * \
                (middle - arrival) + 2 * math.pi * nco * (middle + 2.0 / SAMPLE_RATE)
            for path in paths:
                advance = positions @ unit_vector(path.azimuth, path.elevation) / SOUND_SPEED
                start = (burst.arrival + path.delay * SETS_PER_SYMBOL) / SAMPLE_RATE
                local = compression * (times[:, None] - start + advance[None, :])
                inside = (local >= 0) & (local < length)
                index = np.clip(np.floor(local * SYMBOL_RATE).astype(np.int64), 0, len(baseband) - 1)
                carrier = np.exp(1j * (2 * math.pi * beacon.frequency * local + offset +
                                       math.radians(path.phase)))
                wave = np.real(baseband[index] * carrier) * amplitude * path.amplitude
                signal += np.where(inside, wave, 0.0)

    sigma = 32768.0 / math.sqrt(2) * 10 ** (scenario.noise / 20.0)
    signal += rng.normal(0.0, sigma, size=signal.shape)
    return np.clip(np.round(signal), -32768, 32767).astype(np.int64)
