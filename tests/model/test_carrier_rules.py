import pytest

from model.tcr_model import (
    ACQUISITION,
    MARK_QUEUE_ENTRIES,
    PASS,
    SYNCHRONIZING,
    TRACKING,
    Config,
    TcrModel,
    sat,
)

SHORT = {"pl_len": 8, "pl_interval": 64, "cl_kp": 10, "cl_ki": 12, "cl_f_init": 1000}
CHIP = (False, 3000, 1200)


def carrier_run(cycles, config, changes=(), bist=(), strobes=(), chips=None, lanes=2):
    """The carrier loop alone, with the status after every cycle."""
    model = TcrModel(config, lanes=lanes, config_changes=changes, bist=bist)
    for cycle, first_position in strobes:
        model.strobe(cycle, first_position)
    model.status_after = []
    for cycle in range(cycles):
        entering = chips(cycle) if chips is not None else [CHIP] * lanes
        model.carrier_step(entering)
        model.status_after.append(model.status())
    return model


def entering_in(model, cycle):
    return [position for position in model.positions if position.k1_cycle == cycle]


def test_gains_are_taken_in_k4():
    config = Config(**SHORT)
    plain = carrier_run(200, config, strobes=[(10, 0)])
    block = plain.blocks[0]
    assert block.phase != 0
    new_gains = {"cl_kp": 3, "cl_ki": 5}
    for shift, gains in ((3, new_gains), (4, {"cl_kp": 10, "cl_ki": 12}), (2, new_gains)):
        model = carrier_run(200, config, changes=[(block.cycle + shift, new_gains)], strobes=[(10, 0)])
        measured = model.blocks[0]
        assert measured.phase == block.phase
        frequency = sat(config.cl_f_init + ((measured.phase << 8) >> gains["cl_ki"]), 24)
        assert measured.frequency == frequency
        assert measured.word == sat(frequency + ((measured.phase << 8) >> gains["cl_kp"]), 24)

        # F is registered in K4 and the new word is in force seven cycles after the block
        assert model.status_after[block.cycle + 2]["st_freq"] == config.cl_f_init
        assert model.status_after[block.cycle + 3]["st_freq"] == frequency
        for cycle, word in ((block.cycle + 6, config.cl_f_init), (block.cycle + 7, measured.word)):
            lane_0, lane_1 = entering_in(model, cycle)
            assert (lane_1.theta - lane_0.theta) % 2**24 == word % 2**24


def test_a_set_applied_in_acquisition_reloads_the_loop():
    config = Config(**SHORT)
    model = carrier_run(120, config, changes=[(20, {"cl_f_init": -40000}), (80, {"cl_f_init": 5})],
                        strobes=[(40, 0)])
    assert model.status_after[19]["st_freq"] == 1000
    assert model.status_after[20]["st_freq"] == -40000
    for cycle, word in ((23, 1000), (24, -40000)):
        lane_0, lane_1 = entering_in(model, cycle)
        assert (lane_1.theta - lane_0.theta) % 2**24 == word % 2**24

    # the set of cycle 80 finds the counter running and changes nothing
    assert model.status_after[79]["st_state"] != ACQUISITION
    unchanged = carrier_run(120, config, changes=[(20, {"cl_f_init": -40000})], strobes=[(40, 0)])
    assert model.status_after == unchanged.status_after
    assert [p.theta for p in model.positions] == [p.theta for p in unchanged.positions]


def test_strobes_wait_for_the_decision():
    def chips(cycle):
        return [] if 15 <= cycle < 40 else [CHIP, CHIP]

    config = Config(**SHORT)
    model = carrier_run(100, config, strobes=[(5, 0), (25, 0), (40, 5), (41, 0)], chips=chips)
    first, waiting, decision, after = model.strobes
    assert first.decision_cycle == 25
    assert first.decision_index == entering_in(model, 40)[0].index
    assert first.outcome == "start"
    assert model.status_after[40]["st_state"] == SYNCHRONIZING
    assert waiting.outcome == "ignored" and waiting.seen_cycle is None
    assert decision.accepted and decision.seen_cycle == 41
    assert after.outcome == "ignored"
    assert decision.decision_index == entering_in(model, 60)[0].index
    assert decision.outcome == "offgrid"


def bist_case(changes_after_block=None):
    config = Config(**SHORT)
    plain = carrier_run(300, config, strobes=[(10, 0)])
    block = plain.blocks[1]
    start = block.cycle + 1
    end = block.cycle + 40
    changes = [(block.cycle + shift, values) for shift, values in (changes_after_block or {}).items()]
    strobes = [(10, 0), (start - 3, 0), (start + 5, 0), (end + 1, 0)]
    model = carrier_run(300, config, changes=changes, bist=[(start, end)], strobes=strobes)
    return plain, model, block, start, end


def test_bist_holds_the_counter_and_drops_the_chips():
    plain, model, block, start, end = bist_case()
    assert model.status_after[start - 1]["st_state"] == TRACKING
    assert all(model.status_after[cycle]["st_state"] == ACQUISITION for cycle in range(start, end + 20))
    outcomes = [record.outcome for record in model.strobes]
    assert outcomes == ["start", "dropped", "ignored", "start"]
    assert model.strobes[1].seen_cycle == start - 2

    # the chips entering while BIST runs pass, are not counted and never leave
    held = [p for p in model.positions if start <= p.k1_cycle <= end]
    assert held and all(p.dropped and p.kind == PASS and p.counter is None for p in held)
    output = {o.index for o in model.outputs}
    assert not output & {p.index for p in held}
    assert any(segment.dropped for segment in model.segments)
    after = [o for o in model.outputs if model.position(o.index).k1_cycle > end]
    assert [o.address for o in after] == list(range(len(after)))

    # the update of the block before BIST runs, and the phase and index run on
    assert model.blocks[1].frequency == plain.blocks[1].frequency
    assert model.status_after[block.cycle + 3]["st_freq"] == plain.blocks[1].frequency
    pairs = zip(model.positions, plain.positions)
    assert all((p.index, p.theta) == (q.index, q.theta) for p, q in pairs if p.k1_cycle <= end)


def test_a_set_applied_under_bist_reloads_the_loop():
    # with BIST from t + 1 the set of t + 3 meets the block's update and wins
    plain, model, block, start, end = bist_case({3: {"cl_f_init": 777}})
    assert model.blocks[1].frequency == plain.blocks[1].frequency
    assert model.status_after[block.cycle + 3]["st_freq"] == 777
    lane_0, lane_1 = entering_in(model, block.cycle + 7)
    assert (lane_1.theta - lane_0.theta) % 2**24 == 777


def test_a_set_applied_as_bist_starts_finds_the_state_tracking():
    plain, model, block, start, end = bist_case({1: {"cl_f_init": 777}, 2: {"cl_f_init": 888}})
    assert model.status_after[start]["st_freq"] == plain.status_after[start]["st_freq"]
    assert model.status_after[start + 1]["st_freq"] == 888


def marked_run(mark_every):
    config = Config(pl_len=64, pl_interval=3000, cl_kp=10, cl_ki=12)

    def chips(cycle):
        return [(cycle % mark_every == 0, 3000, 1200), CHIP]

    return carrier_run(5000, config, strobes=[(10, 0)], chips=chips)


def test_the_mark_queue_holds_sixteen_marks():
    crowded = marked_run(50)
    assert crowded.mark_peak == MARK_QUEUE_ENTRIES
    assert crowded.lost_marks
    sparse = marked_run(400)
    assert 0 < sparse.mark_peak < MARK_QUEUE_ENTRIES
    assert not sparse.lost_marks


def test_one_model_takes_samples_or_chips():
    model = TcrModel()
    model.carrier_step([CHIP])
    with pytest.raises(RuntimeError):
        model.step(1, (0, 0, 0, 0), (0, 0, 0, 0))
    with pytest.raises(ValueError):
        TcrModel(lanes=1).carrier_step([CHIP, CHIP])
