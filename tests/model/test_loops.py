from model.loops import measure


def test_timing_and_carrier_lock_at_two_samples_per_chip():
    result = measure(cycles=20000, samples_per_chip=2.0, sample_offset=0.37, frequency=1e-5, phase=0.7)
    assert result.timing_lock_cycle is not None and result.timing_lock_cycle < 3000
    assert abs(result.timing_error_mean) < 0.03
    assert result.carrier_lock_cycle is not None and result.carrier_lock_cycle < 12000
    assert abs(result.frequency_word - result.true_word) < 16
    assert abs(result.output_phase_mean) < 1.0
    assert result.output_phase_rms < 3.0
    assert (result.slips, result.overruns) == (0, 0)
    assert (result.chips_missing, result.chips_repeated, result.index_shifts) == (0, 0, 1)
    assert result.pilot_checked > 20000 and result.pilot_errors == 0


def test_timing_lock_from_the_far_side():
    result = measure(cycles=8000, sample_offset=1.9, strobe_cycle=None)
    assert result.timing_lock_cycle is not None and result.timing_lock_cycle < 6000


def test_carrier_lock_with_noise():
    result = measure(cycles=20000, frequency=-2e-5, phase=-2.5, esn0_db=6.0, seed=4)
    assert abs(result.frequency_word - result.true_word) < 48
    assert result.output_phase_mean is not None and abs(result.output_phase_mean) < 3.0


def test_skips_below_two_samples_per_chip():
    # the lag climbs from the low end of the band for about 33,000 cycles, then
    # one position is skipped about every 2,000 cycles
    result = measure(cycles=45000, samples_per_chip=1.9995)
    assert result.slips >= 5
    assert result.overruns == 0
    assert result.max_lag <= 38
    assert (result.chips_missing, result.chips_repeated, result.index_shifts) == (0, 0, 1)
    assert result.carrier_lock_cycle is not None
    assert abs(result.output_phase_mean) < 1.0
    assert result.pilot_errors == 0 and result.pilot_checked_after_skip > 100
