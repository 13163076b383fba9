# Reference model self-tests

import math

import bpt_model as model
import scene

TEXTURE_ORDER = 12
CONTRAST = 40


def smooth_field(rng):
    width, height = scene.texture_size()
    return scene.texture(rng, width, height, TEXTURE_ORDER, CONTRAST)


def pearson(reference_strip, search_strip, dx, dy):
    first = []
    second = []
    for y in range(model.REFERENCE_HEIGHT):
        for x in range(model.REFERENCE_WIDTH):
            first.append(float(reference_strip[4 + y][4 + x]))
            second.append(float(search_strip[4 + y + dy][4 + x + dx]))
    mean_first = sum(first) / len(first)
    mean_second = sum(second) / len(second)
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread_first = math.sqrt(sum((a - mean_first) ** 2 for a in first))
    spread_second = math.sqrt(sum((b - mean_second) ** 2 for b in second))
    return covariance / (spread_first * spread_second)


def test_score_is_squared_pearson_correlation():
    rng = scene.new_rng(11)
    field = smooth_field(rng)
    reference = scene.cut_strip(field)
    search = scene.cut_strip(field, 300, -200, 4, rng)
    score_map = model.scores(model.correlate(reference, search))
    print("checking 81 scores against floating-point Pearson correlation")
    for dx, dy in model.offsets():
        value, zero_variance = score_map[(dx, dy)]
        r = pearson(reference, search, dx, dy)
        assert not zero_variance
        if r <= 0:
            assert value == 0
        else:
            assert abs(value - 65536 * r * r) <= 1.0, (dx, dy, value, 65536 * r * r)


def test_score_saturates_only_at_perfect_match():
    rng = scene.new_rng(12)
    strip = scene.cut_strip(smooth_field(rng))
    score_map = model.scores(model.correlate(strip, strip))
    assert score_map[(0, 0)] == (65535, False)
    assert all(value < 65535 for offset, (value, _) in score_map.items() if offset != (0, 0))


def test_fit_recovers_subpixel_offset():
    rng = scene.new_rng(13)
    for trial in range(6):
        field = smooth_field(rng)
        shift_x = rng.randint(-3 * 256, 3 * 256)
        shift_y = rng.randint(-3 * 256, 3 * 256)
        reference = scene.cut_strip(field)
        search = scene.cut_strip(field, shift_x, shift_y, 2, rng)
        entry = model.unpack_entry(model.pair_entry(reference, search, 0x4000, 0, 0))
        error_x = (entry["x_offset"] - shift_x) / 256
        error_y = (entry["y_offset"] - shift_y) / 256
        print(f"trial {trial}: true ({shift_x / 256:+.3f}, {shift_y / 256:+.3f})"
              f" error ({error_x:+.3f}, {error_y:+.3f}) px")
        assert entry["flags"] == 0
        assert abs(error_x) < 0.1 and abs(error_y) < 0.1


def test_fit_keeps_upper_neighbour_of_late_peak():
    # The scores of the case in which a running-best finder loses the upper neighbour
    score_map = {offset: (1000, False) for offset in model.offsets()}
    score_map[(-3, -1)] = (56361, False)
    score_map[(0, -1)] = (52429, False)
    score_map[(0, 0)] = (62259, False)
    score_map[(0, 1)] = (45875, False)
    score_map[(-1, 0)] = (49152, False)
    score_map[(1, 0)] = (55705, False)
    entry = model.unpack_entry(model.peak(score_map, 0x4000, 5, 2))
    assert model.best_offset(score_map) == (0, 0)
    assert entry["x_offset"] == (128 * (55705 - 49152)) // (2 * 62259 - 49152 - 55705)
    assert entry["y_offset"] == -((128 * (52429 - 45875)) // (2 * 62259 - 52429 - 45875))
    assert entry["flags"] == 0


def test_best_is_first_of_equal_scores():
    score_map = {offset: (0, True) for offset in model.offsets()}
    entry = model.unpack_entry(model.peak(score_map, 0x4000, 0, 0))
    assert (entry["x_offset"], entry["y_offset"]) == (-1024, -1024)
    assert entry["flags"] == (model.FLAG_EDGE_PEAK | model.FLAG_LOW_SCORE | model.FLAG_ZERO_VARIANCE)


def test_division_rounds_toward_zero():
    assert model.divide(7, 2) == 3
    assert model.divide(-7, 2) == -3
    assert model.divide(7, -2) == -3
    assert model.divide(-7, -2) == 3


def terms_error(terms, truth):
    return max(abs(a - b) for a, b in zip(terms, truth))


def test_estimator_converges_on_noiseless_data():
    truth = scene.terms_from_matrix(1.5e-3, -2.0e-3, 2.5e-3, 0.5e-3, model.RESET_PITCH)
    rng = scene.new_rng(14)
    table = scene.synthetic_table(truth, [0, 0, 0, 0], 0, rng)
    estimator = model.Estimator()
    estimator.clear()
    for sweep in range(3):
        estimator.rerun(table)
        print(f"sweep {sweep}: terms {estimator.terms}, error {terms_error(estimator.terms, truth)}")
    assert not estimator.intermediate_overflow

    # Offsets are quantized to 1/256 pixel, 256 units of the terms
    assert terms_error(estimator.terms, truth) <= 128


def test_closed_loop_converges_with_base_matrix():
    matrix = (1.2e-3, -1.5e-3, 1.1e-3, 0.8e-3)
    truth = scene.terms_from_matrix(*matrix, model.RESET_PITCH)
    beams = scene.beam_table([(0, 0)] * model.BEAM_COUNT)
    true_mag_delta = (matrix[0] + matrix[3]) / 2 * 2 ** 24

    # Closed loop with the applied matrix added back
    history = scene.closed_loop(truth, beams, 6, add_base=True, noise=1, seed=15)
    for k, step in enumerate(history):
        print(f"closed iteration {k}: terms {step['terms']}, MAG_DELTA {step['figures'][0]}")
    for step in history[1:]:
        assert terms_error(step["terms"], truth) <= 256
        assert abs(step["figures"][0] - true_mag_delta) <= 0.01 * true_mag_delta

    # Without the base matrix the fit sees only the residual
    history = scene.closed_loop(truth, beams, 6, add_base=False, noise=1, seed=15)
    for k, step in enumerate(history):
        print(f"open iteration {k}: terms {step['terms']}, MAG_DELTA {step['figures'][0]}")
    assert any(abs(step["figures"][0]) < 0.5 * true_mag_delta for step in history[1:])


def test_corrections_saturate_and_carry_beam_fields():
    trims = [(0, 0)] * model.BEAM_COUNT
    trims[90] = (32767, -32768)
    beams = scene.beam_table(trims)
    applied = [1 << 20, 0, 0, 1 << 20]
    words = model.correction_set(applied, beams)
    nominal_x = model.signed(beams[2], 16)
    nominal_y = model.signed(beams[2] >> 16, 16)
    assert words[1] >> 33 == 1 and not words[1] >> 32 & 1
    assert model.signed(words[1] >> 16, 16) == nominal_x
    assert model.signed(words[1], 16) == nominal_y
    assert words[90] >> 32 == (90 << 1 | 1)
    assert model.signed(words[90] >> 16, 16) == model.saturate(model.signed(beams[180], 16) + 32767, 16)
    assert model.signed(words[90], 16) == model.saturate(model.signed(beams[180] >> 16, 16) - 32768, 16)


def test_capture_flags_tag_errors():
    capture = model.Capture()
    strip = [[0] * model.STRIP_WIDTH for _ in range(model.STRIP_HEIGHT)]
    pairs = []
    for number in range(3):
        beats = scene.strip_beats(strip, lambda row: scene.pair_tag(4, 1, row, number == 0))
        beats += scene.strip_beats(strip, lambda row: scene.pair_tag(4, 1, row, number == 0))
        if number == 1:
            beats[300] = (beats[300][0] ^ 1, beats[300][1])
        for tag, data in beats:
            pair = capture.accept(tag, data)
            if pair:
                pairs.append(pair)
    assert [(pair.index, pair.tag_error) for pair in pairs] == [(0, False), (1, True), (2, False)]


def test_capture_stop_drops_partial_pair():
    capture = model.Capture()
    first = [[1] * model.STRIP_WIDTH for _ in range(model.STRIP_HEIGHT)]
    second = [[2] * model.STRIP_WIDTH for _ in range(model.STRIP_HEIGHT)]
    partial = scene.strip_beats(first, lambda row: scene.pair_tag(7, 3, row, True))[:100]
    whole = scene.strip_beats(second, lambda row: scene.pair_tag(8, 4, row, True)) * 2
    pairs = []
    for tag, data in partial:
        assert capture.accept(tag, data) is None
    capture.stop()
    for tag, data in whole:
        pair = capture.accept(tag, data)
        if pair:
            pairs.append(pair)
    assert len(pairs) == 1
    assert (pairs[0].index, pairs[0].beam, pairs[0].edge, pairs[0].tag_error) == (0, 8, 4, False)
    assert pairs[0].reference_strip == second


def test_unexcited_p_saturates():
    estimator = model.Estimator(p_init=0x7F000000)
    estimator.clear()
    assert estimator.update(256, 0, 0)
    assert estimator.p[2] == 0x7FFFFFFF
    assert not estimator.intermediate_overflow


def test_non_positive_gain_denominator_skips_pair():
    estimator = model.Estimator(p_init=-0x02000000)
    estimator.clear()
    before = estimator.state()
    assert not estimator.update(256, 256, 1)
    assert estimator.fault
    assert estimator.state() == before
