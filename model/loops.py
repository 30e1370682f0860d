import argparse
import math
from dataclasses import dataclass

import numpy as np

from model.stimulus import generate
from model.tcr_model import FRACTION_BITS, SEGMENT, Config, TcrModel

# the reset gains, which close both loops at the default pilot layout and a 12 dB back-off
LOOP_GAINS = {name: getattr(Config(), name) for name in ("tl_kp", "tl_ki", "cl_kp", "cl_ki")}


@dataclass
class LockResult:
    timing_lock_cycle: int | None
    timing_error_mean: float
    timing_error_rms: float
    strobe_cycle: int | None
    carrier_lock_cycle: int | None
    block_phase_rms: float | None
    output_phase_mean: float | None
    output_phase_rms: float | None
    slips: int
    overruns: int
    max_lag: int
    chips_missing: int
    chips_repeated: int
    index_shifts: int
    pilot_checked: int
    pilot_errors: int
    pilot_checked_after_skip: int
    frequency_word: int
    true_word: float


def chip_of(stimulus, position):
    return stimulus.chip_at(position.sample_position / 2**FRACTION_BITS)


def frame_strobe_position(model, stimulus, margin=100):
    """F of the last pilot block that starts well before the newest placed position.

    It stands in for the header detector, which would name the same position
    from the chips it sees.
    """
    newest = model.positions[-1]
    shift = chip_of(stimulus, newest) - newest.index
    starts = [int(b) - shift for b in stimulus.block_starts if int(b) - shift < newest.index - margin]
    if not starts:
        raise ValueError("no pilot block has been placed yet")
    return starts[-1]


def timing_errors(model, stimulus):
    """(nco cycle, error in chips) of every chip placed."""
    rows = [(p.nco_cycle, p.sample_position / 2**FRACTION_BITS) for p in model.positions]
    cycles = np.array([r[0] for r in rows])
    errors = stimulus.timing_error(np.array([r[1] for r in rows]))
    return cycles, errors


def lock_cycle(cycles, errors, tolerance, window):
    """First cycle from which the mean error over every later window stays within tolerance."""
    if len(errors) < window:
        return None
    kernel = np.ones(window) / window
    average = np.convolve(errors, kernel, mode="valid")
    outside = np.nonzero(np.abs(average) > tolerance)[0]
    if len(outside) == 0:
        return int(cycles[0])
    last = outside[-1] + window
    return int(cycles[last]) if last < len(cycles) else None


def output_phase_errors(model, stimulus):
    """(k1 cycle, error in degrees) of every segment chip at the output."""
    rows = []
    for output in model.outputs:
        if output.kind != SEGMENT:
            continue
        position = model.position(output.index)
        chip = chip_of(stimulus, position)
        sent = complex(stimulus.chip_i[chip], stimulus.chip_q[chip])
        seen = complex(output.value_i, output.value_q)
        rows.append((position.k1_cycle, math.degrees(np.angle(seen * sent.conjugate()))))
    return np.array(rows).reshape(-1, 2)


def slip_accounting(model, stimulus, after):
    """Check the chips placed from NCO cycle ``after`` on against the transmitted chips.

    Returns the transmitted chips in that span that were neither placed nor
    skipped, those placed or skipped more than once, and the number of
    distinct distances between transmitted chip and position index, which is 1
    when every skip keeps the index on the transmitted chips.
    """
    placed = [p for p in model.positions if p.nco_cycle >= after]
    chips = [chip_of(stimulus, p) for p in placed]
    chips += [chip_of(stimulus, s) for s in model.skipped if s.nco_cycle >= after]
    if not chips:
        return 0, 0, 0
    distinct = set(chips)
    missing = max(chips) - min(chips) + 1 - len(distinct)
    repeated = len(chips) - len(distinct)
    shifts = {chip_of(stimulus, p) - p.index for p in placed}
    return missing, repeated, len(shifts)


def pilot_flags(model, stimulus):
    """Segment chips checked, pilot flags that differ from the transmitted pilots, and checks after a skip."""
    first_skip = model.skipped[0].index if model.skipped else None
    checked = errors = after_skip = 0
    for output in model.outputs:
        if output.kind != SEGMENT:
            continue
        chip = chip_of(stimulus, model.position(output.index))
        checked += 1
        if output.pilot != bool(stimulus.pilot[chip]):
            errors += 1
        if output.pilot and first_skip is not None and output.index > first_skip:
            after_skip += 1
    return checked, errors, after_skip


def measure(
    cycles=30000,
    samples_per_chip=2.0,
    frequency=1e-5,
    phase=0.7,
    sample_offset=0.37,
    esn0_db=None,
    strobe_cycle=3000,
    gains=None,
    seed=1,
    **signal,
):
    stimulus = generate(
        cycles,
        samples_per_chip=samples_per_chip,
        sample_offset=sample_offset,
        frequency=frequency,
        phase=phase,
        esn0_db=esn0_db,
        seed=seed,
        **signal,
    )
    config = Config(pl_seq=stimulus.pl_seq, **(LOOP_GAINS if gains is None else gains))
    if "pl_len" in signal:
        config.pl_len = signal["pl_len"]
    if "pl_interval" in signal:
        config.pl_interval = signal["pl_interval"]
    model = TcrModel(config)
    port = stimulus.port()
    if strobe_cycle is not None:
        model.run(port, cycles=strobe_cycle)
        model.strobe(strobe_cycle, frame_strobe_position(model, stimulus))
    model.run(port)

    timing_cycles, errors = timing_errors(model, stimulus)
    timing_lock = lock_cycle(timing_cycles, errors, 0.05, 256)
    locked = timing_cycles >= (timing_lock if timing_lock is not None else cycles)
    tail = errors[locked] if locked.any() else errors[-1000:]

    carrier_lock = None
    block_rms = None
    output_mean = None
    output_rms = None
    phases = np.array([b.phase for b in model.blocks]) * 360 / 65536
    if len(phases):
        outside = np.nonzero(np.abs(phases) > 3.0)[0]
        first_good = outside[-1] + 1 if len(outside) else 0
        if first_good < len(phases):
            carrier_lock = model.blocks[first_good].cycle
            block_rms = float(np.sqrt(np.mean(phases[first_good:] ** 2)))
            residual = output_phase_errors(model, stimulus)
            after = residual[residual[:, 0] >= carrier_lock, 1]
            if len(after):
                output_mean = float(after.mean())
                output_rms = float(np.sqrt(np.mean(after**2)))

    # from the timing lock on, where the position follows the transmitted chips
    missing, repeated, shifts = slip_accounting(model, stimulus, timing_lock if timing_lock is not None else cycles)
    pilot_checked, pilot_errors, after_skip = pilot_flags(model, stimulus)

    return LockResult(
        timing_lock_cycle=timing_lock,
        timing_error_mean=float(tail.mean()),
        timing_error_rms=float(np.sqrt(np.mean(tail**2))),
        strobe_cycle=strobe_cycle,
        carrier_lock_cycle=carrier_lock,
        block_phase_rms=block_rms,
        output_phase_mean=output_mean,
        output_phase_rms=output_rms,
        slips=model.st_slips,
        overruns=model.st_overruns,
        max_lag=max(c.lag for c in model.cycles),
        chips_missing=missing,
        chips_repeated=repeated,
        index_shifts=shifts,
        pilot_checked=pilot_checked,
        pilot_errors=pilot_errors,
        pilot_checked_after_skip=after_skip,
        frequency_word=model.frequency,
        true_word=frequency * 2**24,
    )


def main():
    parser = argparse.ArgumentParser(description="Measure timing and carrier lock of the model.")
    parser.add_argument("--cycles", type=int, default=30000)
    parser.add_argument("--samples-per-chip", type=float, default=2.0)
    parser.add_argument("--frequency", type=float, default=1e-5)
    parser.add_argument("--esn0", type=float, default=None)
    options = parser.parse_args()
    result = measure(
        cycles=options.cycles,
        samples_per_chip=options.samples_per_chip,
        frequency=options.frequency,
        esn0_db=options.esn0,
    )
    for name, value in vars(result).items():
        print(f"{name:20s} {value}")


if __name__ == "__main__":
    main()
