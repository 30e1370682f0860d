from dataclasses import dataclass

import numpy as np

FULL_SCALE = 2047


@dataclass
class Stimulus:
    """Port values per cycle and the transmitted chips behind them.

    Chip i is centred on sample position i * samples_per_chip + sample_offset,
    counted in accepted samples from 0.
    """

    valid: np.ndarray
    samples_i: np.ndarray
    samples_q: np.ndarray
    chip_i: np.ndarray
    chip_q: np.ndarray
    pilot: np.ndarray
    pilot_chip: np.ndarray
    frame_starts: np.ndarray
    block_starts: np.ndarray
    samples_per_chip: float
    sample_offset: float
    frequency: float
    phase: float
    amplitude: float
    pl_seq: int

    def port(self):
        """List of (valid, samples_i, samples_q) tuples, one per cycle."""
        return [
            (int(v), tuple(int(x) for x in i), tuple(int(x) for x in q))
            for v, i, q in zip(self.valid, self.samples_i, self.samples_q)
        ]

    def chip_at(self, position):
        """Transmitted chip nearest to a sample position (float, in samples)."""
        return int(np.rint((position - self.sample_offset) / self.samples_per_chip))

    def timing_error(self, position):
        """Distance in chips from a sample position to the nearest chip centre."""
        chips = (position - self.sample_offset) / self.samples_per_chip
        return chips - np.rint(chips)

    def carrier_phase(self, chip):
        """Carrier phase in turns at the centre of a chip."""
        return self.frequency * chip + self.phase / (2 * np.pi)


def raised_cosine(t, rolloff):
    t = np.asarray(t, dtype=float)
    out = np.sinc(t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-10
    out = np.where(singular, np.pi / 4 * np.sinc(1.0 / (2.0 * rolloff)), out * np.cos(np.pi * rolloff * t) / np.where(singular, 1.0, denominator))
    return out


def root_raised_cosine_taps(samples_per_chip, rolloff, span):
    t = np.arange(-span * samples_per_chip, span * samples_per_chip + 1) / samples_per_chip
    taps = np.zeros_like(t)
    for k, x in enumerate(t):
        if abs(x) < 1e-12:
            taps[k] = 1.0 - rolloff + 4 * rolloff / np.pi
        elif abs(abs(x) - 1.0 / (4 * rolloff)) < 1e-12:
            taps[k] = rolloff / np.sqrt(2) * (
                (1 + 2 / np.pi) * np.sin(np.pi / (4 * rolloff)) + (1 - 2 / np.pi) * np.cos(np.pi / (4 * rolloff))
            )
        else:
            taps[k] = (
                np.sin(np.pi * x * (1 - rolloff)) + 4 * rolloff * x * np.cos(np.pi * x * (1 + rolloff))
            ) / (np.pi * x * (1 - (4 * rolloff * x) ** 2))
    return taps / np.sqrt(np.sum(taps**2))


def generate(
    cycles,
    samples_per_chip=2.0,
    sample_offset=0.37,
    frequency=0.0,
    phase=0.0,
    esn0_db=None,
    backoff_db=12.0,
    rolloff=0.2,
    span=12,
    pl_len=36,
    pl_interval=1440,
    pl_seq=None,
    first_block=100,
    blocks_per_frame=16,
    gap_probability=0.0,
    valid_pattern=None,
    seed=1,
):
    """Build ``cycles`` cycles of input.

    The received signal is the matched-filter output, a raised-cosine chip
    stream. Pilot blocks of ``pl_len`` chips follow every ``pl_interval`` data
    chips from chip ``first_block`` on, and every ``blocks_per_frame``-th block
    starts a frame. The carrier offset ``frequency`` is in cycles per chip and
    the back-off is taken from full scale to the chip amplitude per rail.
    Idle cycles come at random with ``gap_probability``, or from a repeated
    ``valid_pattern`` such as (1, 0) for one lane.
    """
    rng = np.random.default_rng(seed)
    if pl_seq is None:
        pl_seq = int.from_bytes(rng.bytes(16), "little")

    # valid pattern
    if valid_pattern is not None:
        valid = np.resize(np.asarray(valid_pattern, dtype=bool), cycles)
    else:
        valid = rng.random(cycles) >= gap_probability
    valid[:4] = True
    sample_count = int(valid.sum()) * 4

    # chips
    period = pl_len + pl_interval
    chip_count = int(np.ceil((sample_count - sample_offset) / samples_per_chip)) + span + 2
    chip_i = rng.choice([-1, 1], chip_count)
    chip_q = rng.choice([-1, 1], chip_count)
    index = np.arange(chip_count)
    in_grid = index >= first_block
    pilot_chip = np.where(in_grid, (index - first_block) % period, -1)
    pilot = in_grid & (pilot_chip < pl_len)
    pilot_chip = np.where(pilot, pilot_chip, -1)
    for chip in range(pl_len):
        ref_i = -1 if (pl_seq >> (2 * chip)) & 1 else 1
        ref_q = -1 if (pl_seq >> (2 * chip + 1)) & 1 else 1
        chip_i[pilot & (pilot_chip == chip)] = ref_i
        chip_q[pilot & (pilot_chip == chip)] = ref_q
    block_starts = np.arange(first_block, chip_count, period)
    frame_starts = block_starts[::blocks_per_frame]

    # matched-filter output at the sample instants
    symbols = (chip_i + 1j * chip_q) / np.sqrt(2)
    time = (np.arange(sample_count) - sample_offset) / samples_per_chip
    nearest = np.rint(time).astype(int)
    signal = np.zeros(sample_count, dtype=complex)
    for distance in range(-span, span + 1):
        chip = nearest + distance
        usable = (chip >= 0) & (chip < chip_count)
        pulse = raised_cosine(time - chip, rolloff)
        signal[usable] += symbols[chip[usable]] * pulse[usable]
    signal *= np.exp(1j * (2 * np.pi * frequency * time + phase))

    # noise through the matched filter, variance 1 / (Es/N0)
    if esn0_db is not None:
        white = (rng.standard_normal(sample_count + 200) + 1j * rng.standard_normal(sample_count + 200)) / np.sqrt(2)
        rate = int(round(samples_per_chip))
        taps = root_raised_cosine_taps(rate, rolloff, span)
        coloured = np.convolve(white, taps, mode="same")[100 : 100 + sample_count]
        coloured /= np.sqrt(np.mean(np.abs(coloured) ** 2))
        signal += coloured * 10 ** (-esn0_db / 20)

    # quantize to 12 bits
    amplitude = FULL_SCALE * 10 ** (-backoff_db / 20) * np.sqrt(2)
    scaled = signal * amplitude
    quant_i = np.clip(np.rint(scaled.real), -FULL_SCALE, FULL_SCALE).astype(int)
    quant_q = np.clip(np.rint(scaled.imag), -FULL_SCALE, FULL_SCALE).astype(int)

    # four samples per valid cycle, arbitrary values in idle cycles
    samples_i = rng.integers(-FULL_SCALE, FULL_SCALE + 1, (cycles, 4))
    samples_q = rng.integers(-FULL_SCALE, FULL_SCALE + 1, (cycles, 4))
    samples_i[valid] = quant_i.reshape(-1, 4)
    samples_q[valid] = quant_q.reshape(-1, 4)

    return Stimulus(
        valid=valid.astype(int),
        samples_i=samples_i,
        samples_q=samples_q,
        chip_i=chip_i,
        chip_q=chip_q,
        pilot=pilot,
        pilot_chip=pilot_chip,
        frame_starts=frame_starts,
        block_starts=block_starts,
        samples_per_chip=samples_per_chip,
        sample_offset=sample_offset,
        frequency=frequency,
        phase=phase,
        amplitude=amplitude,
        pl_seq=pl_seq,
    )
