import cmath
import math
import random

import pytest

from model.loops import frame_strobe_position
from model.stimulus import generate
from model.tcr_model import (
    FRACTION_BITS,
    PASS,
    SEGMENT,
    Config,
    Segment,
    TcrModel,
    pilot_reference,
    ramp_index,
    rotate,
    sat,
    segment_ramp,
    sincos_index,
    swrap,
)

PILOT_LEN = 16
INTERVAL = 200
PERIOD = PILOT_LEN + INTERVAL
GAINS = {"tl_kp": 2, "tl_ki": 7, "cl_kp": 8, "cl_ki": 10}


def signed(value, width):
    return swrap(value, width)


def test_ramp_endpoints_are_the_block_phases():
    rng = random.Random(11)
    for _ in range(3000):
        pilot_len = rng.randint(8, 64)
        interval = rng.randint(64, 3000)
        start = rng.randint(-32768, 32767)
        end = rng.randint(-32768, 32767)
        segment = Segment(0, 0, pilot_len, interval, start, end)
        ramp = segment_ramp(segment)
        step = signed(ramp[1] - ramp[0], 32)
        length = pilot_len + interval

        # centre of the opening block, half a step before position 0 for even blocks
        opening = signed(2 * ramp[0] - (pilot_len + 1) * step - 2 * (start << 16), 33)
        assert opening in (0, -1)

        # centre of the closing block
        closing = signed(2 * ramp[interval] + (pilot_len - 1) * step - 2 * (start << 16), 33)
        target = 2 * (swrap(end - start, 16) << 16)
        assert abs(signed(closing - target, 33)) <= 2 * length


def test_closed_segment_holds_its_phase():
    segment = Segment(0, 0, 36, 1440, -1234, 999, closed=True)
    assert set(segment_ramp(segment)) == {(-1234 << 16) % 2**32}


def test_rotation_matches_the_angle():
    rng = random.Random(3)
    for _ in range(5000):
        value = complex(rng.randint(-20000, 20000), rng.randint(-20000, 20000))
        index = rng.randrange(1024)
        out_i, out_q = rotate(int(value.real), int(value.imag), index)
        exact = value * cmath.exp(-2j * math.pi * index / 1024)
        # output rounding, plus the table's rounding and its gain of 16383 / 16384
        assert abs(complex(out_i, out_q) - exact) < 0.75 + 2 * abs(value) / 16384


def test_table_indices_round_to_nearest():
    assert sincos_index(0) == 0
    assert sincos_index((1 << 13) - 1) == 0
    assert sincos_index(1 << 13) == 1
    assert sincos_index((1 << 24) - 1) == 0
    assert ramp_index((1 << 21) - 1) == 0
    assert ramp_index(1 << 21) == 1
    assert ramp_index((1 << 32) - (1 << 21)) == 0


def run_tracked(samples_per_chip):
    stimulus = generate(
        5000,
        samples_per_chip=samples_per_chip,
        frequency=2e-5,
        phase=2.0,
        pl_len=PILOT_LEN,
        pl_interval=INTERVAL,
        blocks_per_frame=4,
    )
    config = Config(
        tl_t_nom=round(samples_per_chip * 2**FRACTION_BITS),
        pl_len=PILOT_LEN,
        pl_interval=INTERVAL,
        pl_seq=stimulus.pl_seq,
        **GAINS,
    )
    model = TcrModel(config)
    port = stimulus.port()
    model.run(port, cycles=1500)
    first = frame_strobe_position(model, stimulus)
    model.strobe(1500, first)
    model.run(port, cycles=3000)
    model.strobe(3000, first + 4 * PERIOD)
    model.run(port, cycles=4000)
    model.strobe(4000, first + 9 * PERIOD + 5)
    model.strobe(4010, first)
    model.run(port)
    model.stimulus = stimulus
    return model


# at 1.95 samples per chip the lag reaches the top of the band after about 330
# cycles, and a position is skipped about every 20 cycles from then on
@pytest.fixture(scope="module", params=[2.0, 1.95], ids=["no_skip", "skips"])
def tracked(request):
    return run_tracked(request.param)


@pytest.fixture(scope="module")
def slipping():
    return run_tracked(1.95)


def word_in_force(model, cycle):
    word = model.config.cl_f_init
    for block in model.blocks:
        if block.cycle + 7 <= cycle:
            word = block.word
    return word


def test_phase_advances_by_the_word_in_force(tracked):
    # a skipped position takes the word in force when its marked chip enters
    assert tracked.positions[0].theta == 0
    for position, following in zip(tracked.positions, tracked.positions[1:]):
        if following.k1_cycle >= tracked.cycle:
            break
        step = word_in_force(tracked, position.k1_cycle)
        if following.skip:
            step += word_in_force(tracked, following.k1_cycle)
        assert (following.theta - position.theta) % 2**24 == step % 2**24, following.index


def test_skipped_positions_take_a_phase_and_a_count(slipping):
    marked = [p for p in slipping.positions if p.skip and p.k1_cycle < slipping.cycle]
    assert len(marked) > 100
    assert all(skip.index is not None for skip in slipping.skipped)
    assert [p.index - 1 for p in marked] == [skip.index for skip in slipping.skipped[: len(marked)]]
    for position in marked:
        skip = slipping.skipped_at[position.index - 1]
        assert slipping.position(skip.index) is None
        word = word_in_force(slipping, position.k1_cycle)
        assert position.theta == (skip.theta + word) % 2**24
        if position.counter is not None and skip.counter is not None:
            assert position.counter == (skip.counter + 1) % PERIOD


def test_strobe_decisions(tracked):
    outcomes = [record.outcome for record in tracked.strobes]
    assert outcomes == ["start", "ongrid", "offgrid", "ignored"]
    assert (tracked.st_ongrid, tracked.st_offgrid) == (1, 1)
    for record in tracked.strobes[:3]:
        entering = [p for p in tracked.positions if p.k1_cycle >= record.cycle + 20]
        assert record.decision_index == entering[0].index
        assert record.expected == (record.decision_index - record.first_position) % 65536 % PERIOD
        assert tracked.position(record.decision_index).counter == record.expected


def test_counter_runs_from_the_first_strobe(tracked):
    start = tracked.strobes[0].decision_index
    restart = tracked.strobes[2].decision_index
    assert all(p.counter is None for p in tracked.positions if p.index < start)
    for previous, position in zip(tracked.positions, tracked.positions[1:]):
        if start < position.index < restart:
            steps = position.index - previous.index
            assert steps == (2 if position.skip else 1)
            assert position.counter == (previous.counter + steps) % PERIOD, position.index


def test_correlator_and_loop_filter(tracked):
    config = tracked.config
    frequency = config.cl_f_init
    for block in tracked.blocks:
        # skipped positions add nothing
        corr_i = corr_q = 0
        chips = 0
        for index in range(block.last_index - PILOT_LEN + 1, block.last_index + 1):
            position = tracked.position(index)
            if position is None:
                assert index in tracked.skipped_at
                continue
            assert position.counter == index - block.last_index + PILOT_LEN - 1
            ref_i, ref_q = pilot_reference(config.pl_seq, position.counter)
            corr_i += position.z_i * ref_i + position.z_q * ref_q
            corr_q += position.z_q * ref_i - position.z_i * ref_q
            chips += 1
        assert (block.corr_i, block.corr_q) == (corr_i, corr_q)
        assert chips >= PILOT_LEN - 1
        frequency = sat(frequency + ((block.phase << 8) >> config.cl_ki), 24)
        assert block.frequency == frequency
        assert block.word == sat(frequency + ((block.phase << 8) >> config.cl_kp), 24)


def test_block_completes_with_its_last_position(slipping):
    # a block whose last position was skipped completes with the chip that carries the mark
    late = 0
    for block in slipping.blocks:
        chip = slipping.position(block.last_index)
        if chip is None:
            chip = slipping.position(block.last_index + 1)
            assert chip.skip
            late += 1
        assert block.cycle == chip.k1_cycle
    assert late > 0


def test_derotator(tracked):
    for position in tracked.positions:
        if position.index >= tracked.blocks[-1].last_index:
            break
        expected = rotate(position.on_i, position.on_q, sincos_index(position.theta))
        assert (position.z_i, position.z_q) == expected


def test_classes_and_segments(tracked):
    first_block = tracked.blocks[0]
    assert first_block.first
    restart = tracked.strobes[2].decision_index
    for position in tracked.positions:
        if position.index <= first_block.last_index:
            assert position.kind == PASS
        elif position.index < restart:
            assert position.kind == SEGMENT
            assert position.offset == (position.counter - PILOT_LEN) % PERIOD
            # a marked chip starts its segment if its skipped position was the first
            assert position.segment_start == (position.offset == 0 or (position.skip and position.offset == 1))
    assert tracked.position(restart).kind == PASS
    starts = [p for p in tracked.positions if p.segment_start and p.index < restart]
    assert len(starts) == len([s for s in tracked.segments if s.start_index < restart])


def test_a_skipped_segment_start_marks_the_next_chip(slipping):
    starts = [p for p in slipping.positions if p.segment_start and p.offset == 1]
    assert starts and all(p.skip for p in starts)


def test_outputs(tracked):
    # every chip leaves once, in index order, and no skipped position leaves
    indices = [output.index for output in tracked.outputs]
    assert indices == [position.index for position in tracked.positions[: len(indices)]]
    assert [output.address for output in tracked.outputs] == list(range(len(indices)))
    assert not set(indices) & set(tracked.skipped_at)
    closed = [segment for segment in tracked.segments if segment.closed]
    assert len(closed) == 1
    for output in tracked.outputs:
        position = tracked.position(output.index)
        assert output.skip == position.skip
        if output.kind == PASS:
            assert (output.value_i, output.value_q) == (position.z_i, position.z_q)
            assert not output.pilot
            continue
        segment = tracked.segments[output.segment]
        assert output.ramp == segment_ramp(segment)[position.offset]
        assert (output.value_i, output.value_q) == rotate(position.z_i, position.z_q, ramp_index(output.ramp))
        assert output.pilot == (position.offset >= INTERVAL)
        assert segment.phase_start == tracked.blocks[segment.number].phase
        if segment.closed:
            assert output.ramp == (segment.phase_start << 16) % 2**32
        else:
            assert segment.phase_end == tracked.blocks[segment.number + 1].phase


def test_pilot_flags_follow_the_transmitted_pilots(slipping):
    # up to the strobe that restarts the counter off the transmitted grid
    stimulus = slipping.stimulus
    restart = slipping.strobes[2].decision_index
    checked = after_skip = 0
    for output in slipping.outputs:
        if output.kind != SEGMENT or output.index >= restart:
            continue
        position = slipping.position(output.index)
        chip = stimulus.chip_at(position.sample_position / 2**FRACTION_BITS)
        assert output.pilot == bool(stimulus.pilot[chip]), output.index
        checked += 1
        if output.pilot and slipping.skipped and output.index > slipping.skipped[0].index:
            after_skip += 1
    assert checked > 4000 and after_skip > 100
