from model.loops import LOOP_GAINS
from model.stimulus import generate
from model.tcr_model import FRACTION_BITS, WINDOW_SIZE, Config, TcrModel

ZEROS = (0, 0, 0, 0)


def drive(model, cycles, valid=1):
    for _ in range(cycles):
        model.step(valid, ZEROS, ZEROS)
    return model


def by_cycle(items):
    placed = {}
    for item in items:
        placed.setdefault(item.nco_cycle, []).append(item)
    return placed


def advance(item, interval):
    return ((item.sample_position + interval) >> FRACTION_BITS) - (item.sample_position >> FRACTION_BITS)


def check_band_rules(model):
    placed = by_cycle(model.positions)
    skipped = by_cycle(model.skipped)
    marked = False
    for record in model.cycles:
        lag = record.lag
        skips = skipped.get(record.cycle, [])
        assert len(skips) == (1 if lag > 37 else 0), record
        for skip in skips:
            assert skip.lag == lag
            lag -= advance(skip, record.interval)
            marked = True
        positions = placed.get(record.cycle, [])
        for position in positions:
            assert position.lag == lag
            assert 3 <= lag <= 37
            assert position.skip == marked
            marked = False
            lag -= advance(position, record.interval)
        if len(positions) < model.lanes:
            assert lag < 3 or lag > 37, record
    assert model.st_overruns == sum(1 for record in model.cycles if record.lag > 41)
    assert model.st_slips == len(model.skipped)

    # the index counts every skipped position that a mark stands for
    for previous, position in zip(model.positions, model.positions[1:]):
        assert position.index == previous.index + (2 if position.skip else 1)
    indexed = [skip.index for skip in model.skipped if skip.index is not None]
    marks = [position.index - 1 for position in model.positions if position.skip]
    assert indexed[: len(marks)] == marks
    assert len(indexed) - len(marks) in (0, 1)


def test_start_up_at_two_samples_per_chip():
    model = drive(TcrModel(), 40)
    first = model.positions[0]
    assert (first.nco_cycle, first.lag, first.index) == (3, 5, 0)
    placed = by_cycle(model.positions)
    for cycle in range(3, 40):
        assert len(placed[cycle]) == 2
        assert model.cycles[cycle].lag == 5
    assert not model.skipped


def test_skips_hold_the_lag():
    model = drive(TcrModel(Config(tl_t_nom=0x1C0000)), 400)
    check_band_rules(model)
    assert model.st_slips > 50
    assert model.st_overruns == 0
    assert max(record.lag for record in model.cycles) == 38
    assert all(skip.index is not None for skip in model.skipped)


def test_a_skip_is_one_advance():
    # at 1.75 samples per chip each skip moves the position by T, not 2T
    model = drive(TcrModel(Config(tl_t_nom=0x1C0000)), 400)
    for skip in model.skipped:
        chip = model.position(skip.index + 1)
        assert chip.skip
        assert chip.sample_position - skip.sample_position == 0x1C0000


def test_band_rules_with_a_long_interval():
    model = drive(TcrModel(Config(tl_t_nom=0x240000)), 200)
    check_band_rules(model)
    assert any(len(positions) == 1 for positions in by_cycle(model.positions).values())
    assert not model.skipped


def test_one_lane():
    # four samples in every cycle outrun one lane, so marks wait and skips pile up
    model = drive(TcrModel(Config(tl_t_nom=0x1C0000), lanes=1), 300, valid=1)
    check_band_rules(model)
    assert all(len(positions) == 1 for positions in by_cycle(model.positions).values())
    assert any(skip.index is None for skip in model.skipped)
    assert model.st_overruns > 0


def test_one_lane_with_input_every_other_cycle():
    model = TcrModel(Config(tl_t_nom=0x1F0000), lanes=1)
    for cycle in range(1200):
        model.step(1 - cycle % 2, ZEROS, ZEROS)
    check_band_rules(model)
    assert model.st_slips > 10
    assert model.st_overruns == 0
    assert all(skip.index is not None for skip in model.skipped)


def test_points_and_selects():
    stimulus = generate(3000, sample_offset=0.8)
    model = TcrModel(Config(**LOOP_GAINS)).run(stimulus.port())
    window = WINDOW_SIZE << FRACTION_BITS
    for position in model.positions:
        interval = model.cycles[position.nco_cycle].interval
        on_time = position.sample_position % window
        midpoint = (position.sample_position - (interval >> 1)) % window
        assert position.entry_on == on_time >> FRACTION_BITS
        assert position.mu_on == (on_time >> 8) & 0xFFF
        assert position.entry_mid == midpoint >> FRACTION_BITS
        assert position.mu_mid == (midpoint >> 8) & 0xFFF
        expected = [(position.entry_on - 1 + k) % 48 for k in range(4)]
        expected += [(position.entry_mid - 1 + k) % 48 for k in range(4)]
        assert list(position.selects) == expected


def numbered_port(cycles):
    # each sample carries its own number, so a read of the wrong entry or cycle shows
    port = []
    for cycle in range(cycles):
        numbers = [4 * cycle + k for k in range(4)]
        port.append((1, tuple(n % 2000 - 1000 for n in numbers), tuple(-(n % 1500) for n in numbers)))
    return port


def check_reads(model, cycles):
    checked = 0
    for position in model.positions:
        if position.read_cycle >= cycles:
            continue
        base = position.sample_position >> FRACTION_BITS
        middle = (position.sample_position - (model.cycles[position.nco_cycle].interval >> 1)) >> FRACTION_BITS
        numbers = [base - 1 + k for k in range(4)] + [middle - 1 + k for k in range(4)]
        assert list(position.taps_i) == [n % 2000 - 1000 for n in numbers]
        assert list(position.taps_q) == [-(n % 1500) for n in numbers]
        checked += 1
    return checked


def test_window_reads_hold_the_named_samples():
    model = TcrModel(Config(tl_t_nom=0x1F0000)).run(numbered_port(600))
    assert check_reads(model, 600) > 1000
    assert model.skipped


def test_reads_at_the_top_of_the_band():
    # at 1.75 samples per chip every cycle reads at the top of the band
    model = TcrModel(Config(tl_t_nom=0x1C0000)).run(numbered_port(400))
    assert check_reads(model, 400) > 500
    assert max(position.lag for position in model.positions) == 37


def test_errors_reach_the_interval_ten_cycles_later():
    stimulus = generate(400, sample_offset=1.3)
    config = Config(**LOOP_GAINS)
    model = TcrModel(config).run(stimulus.port())
    first_error = next(record.cycle for record in model.cycles if record.error >> config.tl_kp)
    for record in model.cycles[: first_error + 10]:
        assert record.interval == config.tl_t_nom
    assert model.cycles[first_error + 10].interval != config.tl_t_nom


def test_first_chip_and_marked_chips_have_no_error():
    stimulus = generate(3000, samples_per_chip=1.95)
    model = TcrModel(Config(tl_t_nom=round(1.95 * 2**FRACTION_BITS))).run(stimulus.port())
    assert model.positions[0].first
    assert sum(1 for position in model.positions if position.skip) > 50
    for position in model.positions[1:]:
        assert position.first == position.skip
        if position.skip:
            assert position.error == 0
        elif position.read_cycle < 3000:
            previous = model.positions[position.number - 1]
            expected = (position.on_i - previous.on_i) * position.mid_i + (position.on_q - previous.on_q) * position.mid_q
            assert position.error == expected
