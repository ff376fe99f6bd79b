import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ldp_model as m  # noqa: E402

FULL = 4095
FULL_SQUARE = FULL * FULL          # 16769025
LAGS = 28                          # lag count of the figures worked by hand below


def zeros(count):
    return [0] * count


def full_line(value=0):
    return [("beat", value, int(p == m.PIXELS - 1)) for p in range(m.PIXELS)]


# BLOCK LEVEL

def test_zero_samples_give_zero_sums():
    sums = m.lane_sums(zeros(LAGS), zeros(8), LAGS)
    assert sums == zeros(LAGS + 2)


def test_small_block_by_hand():
    # x = 1..8, history zero
    # S_m = 36, S_0 = 1+4+...+64 = 204
    # S_1 = 2*1+3*2+4*3+5*4+6*5+7*6+8*7 = 168, S_7 = 8*1 = 8, S_8 = 0
    sums = m.lane_sums(zeros(LAGS), [1, 2, 3, 4, 5, 6, 7, 8], LAGS)
    assert sums[0] == 36
    assert sums[1] == 204
    assert sums[2] == 168
    assert sums[1 + 7] == 8
    assert sums[1 + 8] == 0


def test_history_feeds_older_lags():
    # newest history sample 10 is x_(-1), so S_1 gains x_0 * 10 = 10
    # and S_8 = x_7 * x_(-1) = 8 * 10 = 80
    history = zeros(LAGS - 1) + [10]
    sums = m.lane_sums(history, [1, 2, 3, 4, 5, 6, 7, 8], LAGS)
    assert sums[2] == 178
    assert sums[1 + 8] == 80
    assert sums[1 + 9] == 0


def test_full_scale_sums_fit_27_bits():
    # all 4095 with full history: S_k = 8 * 4095^2 = 134152200 < 2^27
    sums = m.lane_sums([FULL] * LAGS, [FULL] * 8, LAGS)
    assert sums[0] == 8 * FULL == 32760
    assert all(s == 8 * FULL_SQUARE == 134152200 for s in sums[1:])
    assert max(sums) < 1 << 27


def test_full_scale_after_clear():
    # history zero: S_k = (8 - k) * 4095^2 for k < 8, 0 beyond
    sums = m.lane_sums(zeros(LAGS), [FULL] * 8, LAGS)
    for lag in range(LAGS + 1):
        assert sums[1 + lag] == max(0, 8 - lag) * FULL_SQUARE


def test_sample_range_checked():
    with pytest.raises(ValueError):
        m.lane_sums(zeros(LAGS), [4096] + zeros(7), LAGS)


# UPDATE

def test_shift_zero_takes_half_sum():
    # SHIFT 0: A' = B = floor(S / 2), 7 * 4095^2 = 117383175 -> 58691587
    assert m.update_field(12345, 117383175, 0) == 58691587
    assert m.update_field(0, 134152200, 0) == 67076100


def test_shift_fifteen_rising():
    # B - A = 67076100, >> 15 = 2047 (32768 * 2047 = 67076096)
    assert m.update_field(0, 134152200, 15) == 2047


def test_shift_fifteen_falling_floors():
    # B - A = -67076100, floor(-2047.0001) = -2048, not -2047
    assert m.update_field(67076100, 0, 15) == 67076100 - 2048


def test_negative_step_floors_to_minus_one():
    # A = 5, B = 4, SHIFT 3: floor(-1 / 8) = -1, so A' = 4
    assert m.update_field(5, 8, 3) == 4
    # rising by less than 2^SHIFT leaves A where it is
    assert m.update_field(4, 10, 3) == 4


def test_update_stays_inside_26_bits():
    top = (1 << 26) - 1
    assert m.update_field(top, (1 << 27) - 1, 0) == top
    assert m.update_field(0, (1 << 27) - 1, 1) == (top >> 1)


# FLUX

def fields_with(mean, lag0, lags=None, n_lags=LAGS):
    lag_fields = lags if lags is not None else zeros(n_lags)
    return [mean, lag0] + lag_fields


def test_zero_mean_gives_zero():
    # D = 0 gives 0 even with a large numerator
    weights = [32767] * (LAGS + 1)
    assert m.flux(fields_with(0, 1000, [1000] * LAGS), weights, LAGS) == (0, 0)


def test_unit_weight_gives_ratio():
    # M = 2, D = 4, A_0 = 2, C_0 = 8 - 4 = 4, w_0 = 4096 (1.0)
    # N = 16384, floor((32768 + 4) / 8) = 4096
    weights = [4096] + zeros(LAGS)
    assert m.flux(fields_with(2, 2), weights, LAGS) == (4096, 0)


def test_rounding_tie_goes_up():
    # M = 4, D = 16, A_0 = 5, C_0 = 20 - 16 = 4
    # w_0 = 2: N/D = 8/16 = 0.5 -> floor((16 + 16) / 32) = 1
    # w_0 = 6: N/D = 1.5 -> floor((48 + 16) / 32) = 2
    # w_0 = 1: N/D = 0.25 -> floor((8 + 16) / 32) = 0
    assert m.flux(fields_with(4, 5), [2] + zeros(LAGS), LAGS)[0] == 1
    assert m.flux(fields_with(4, 5), [6] + zeros(LAGS), LAGS)[0] == 2
    assert m.flux(fields_with(4, 5), [1] + zeros(LAGS), LAGS)[0] == 0


def test_saturates_at_65535():
    # M = 1, D = 1, A_0 = 1, C_0 = 3, w_0 = 32767: N = 98301 -> 65535
    assert m.flux(fields_with(1, 1), [32767] + zeros(LAGS), LAGS)[0] == 65535


def test_negative_numerator_gives_zero():
    # same fields, w_0 = -32768 (register 0x8000): N = -98304 -> 0
    assert m.flux(fields_with(1, 1), [0x8000] + zeros(LAGS), LAGS)[0] == 0
    assert m.flux(fields_with(1, 1), [-32768] + zeros(LAGS), LAGS)[0] == 0


def test_most_negative_weight_full_scale():
    # one block of 4095 after a clear, SHIFT 0:
    # M = 16380, D = 268304400, A_0 = 67076100, C_0 = 0 -> concentration 0
    # A_8 = 0, C_8 = -268304400, w_8 = -32768
    # N = 8791798579200, N/D = 32768 exactly -> 32768
    fields = update_full_block()
    assert fields[0] == 16380
    assert fields[1] == 67076100
    weights = zeros(LAGS + 1)
    weights[8] = 0x8000
    assert m.flux(fields, weights, LAGS) == (0, 32768)


def test_most_negative_weights_saturate():
    # lags 8..28 all at -32768: N/D = 21 * 32768 -> 65535
    fields = update_full_block()
    weights = [0] * 8 + [0x8000] * 21
    assert m.flux(fields, weights, LAGS)[1] == 65535


def test_most_positive_weight_negative_covariance():
    # C_1 = 4 * 58691587 - 268304400 = -33538052, w_1 = 32767 -> 0
    fields = update_full_block()
    assert fields[2] == 58691587
    weights = zeros(LAGS + 1)
    weights[1] = 32767
    assert m.flux(fields, weights, LAGS)[1] == 0


def test_worst_case_sum_width():
    # every product at its largest magnitude: |w * C| < 2^43, sum of 30 < 2^48
    n_lags = 30
    fields = [16380, 0] + zeros(n_lags)
    weights = [0x8000] * (n_lags + 1)
    square = 16380 * 16380
    numerator = sum(-32768 * (0 - square) for _ in range(n_lags))
    assert numerator < 1 << 48
    assert m.flux(fields, weights, n_lags) == (32768, 65535)


def update_full_block():
    sums = m.lane_sums(zeros(LAGS), [FULL] * 8, LAGS)
    return m.update_fields(zeros(LAGS + 2), sums, 0)


# STREAM FRONT END

def enabled_front_end():
    front = m.StreamFrontEnd()
    front.feed([("enable", 1), ("beat", 0, 1)])
    return front


def test_lines_counted_after_first_tlast():
    front = m.StreamFrontEnd()
    items = [("enable", 1)] + [("beat", 7, 0)] * 100 + [("beat", 7, 1)]
    for _ in range(8):
        items += full_line(5)
    result = front.feed(items)
    assert result.counted_lines == 8
    assert result.line_errors == 0
    assert len(result.blocks) == 1
    assert result.blocks[0][0] == [5] * 512


def test_upper_tdata_bits_ignored():
    front = enabled_front_end()
    result = front.feed(full_line(0xF123) * 8)
    assert result.blocks[0][3][100] == 0x123


def test_disabled_stream_is_dropped():
    front = m.StreamFrontEnd()
    result = front.feed([("beat", 1, 1)] + full_line() * 8)
    assert result.counted_lines == 0
    assert result.blocks == []


def test_early_tlast_drops_line():
    front = enabled_front_end()
    short = [("beat", 9, 0)] * 99 + [("beat", 9, 1)]
    result = front.feed(full_line(1) * 3 + short + full_line(2) * 5)
    assert result.line_errors == 1
    assert result.counted_lines == 8
    assert result.dropped_lines == 1
    assert result.blocks[0][3] == [2] * 512


def test_missing_tlast_ends_line_at_511():
    front = enabled_front_end()
    long_line = [("beat", 3, 0)] * 512 + [("beat", 9, 0)] * 19 + [("beat", 9, 1)]
    result = front.feed(long_line + full_line(4) * 7)
    assert result.line_errors == 1
    assert result.counted_lines == 8
    assert result.blocks[0][0] == [3] * 512
    assert result.blocks[0][1] == [4] * 512


def test_tlast_stuck_high():
    # the first TLAST synchronizes, each later beat is a one-beat line
    front = m.StreamFrontEnd()
    result = front.feed([("enable", 1)] + [("beat", 1, 1)] * 1000)
    assert result.line_errors == 999
    assert result.counted_lines == 0
    assert result.blocks == []


def test_disable_drops_partial_block():
    front = enabled_front_end()
    items = full_line() * 5 + [("enable", 0)] + full_line() * 3
    items += [("enable", 1)] + full_line() * 8
    result = front.feed(items)
    # five lines lost, the first line after enable only synchronizes
    assert result.counted_lines == 5 + 7
    assert result.blocks == []


def test_clear_drops_lines_and_resynchronizes():
    front = enabled_front_end()
    items = full_line() * 4 + [("clear_start",)] + full_line() * 2
    items += [("clear_end",)] + full_line() * 9
    result = front.feed(items)
    assert result.counted_lines == 4 + 8
    assert len(result.blocks) == 1


# FRAME LEVEL

def constant_block(value):
    return [[value] * m.PIXELS for _ in range(m.LINES_PER_BLOCK)]


def test_frame_every_frame_blocks_passes():
    model = m.LdpModel(LAGS)
    weights = [4096] * (LAGS + 1)
    ends = [model.run_pass(constant_block(100), 0, 2, weights) is not None
            for _ in range(6)]
    assert ends == [False, True, False, True, False, True]


def test_frame_blocks_zero_then_set():
    # 0 is taken again at every pass start, 3 then starts a frame
    model = m.LdpModel(LAGS)
    weights = zeros(LAGS + 1)
    assert model.run_pass(constant_block(1), 0, 0, weights) is None
    assert model.run_pass(constant_block(1), 0, 0, weights) is None
    ends = [model.run_pass(constant_block(1), 0, 3, weights) is not None
            for _ in range(3)]
    assert ends == [False, False, True]


def test_frame_blocks_held_until_frame_ends():
    model = m.LdpModel(LAGS)
    weights = zeros(LAGS + 1)
    ends = [model.run_pass(constant_block(1), 0, fb, weights) is not None
            for fb in (3, 1, 1, 1, 1)]
    assert ends == [False, False, True, True, True]


def test_constant_input_results():
    # x = 100 everywhere, SHIFT 0, five blocks fill the 28-sample history
    # S_m = 800, M = 400, D = 160000, S_k = 8 * 100^2 = 80000, A_k = 40000
    # C_k = 160000 - 160000 = 0, so both results are 0 with any weights
    model = m.LdpModel(LAGS)
    for _ in range(4):
        assert model.run_pass(constant_block(100), 0, 5, [4096] * (LAGS + 1)) is None
    frame = model.run_pass(constant_block(100), 0, 5, [4096] * (LAGS + 1))
    assert frame.results == [(0, 0)] * 512
    assert model.fields[7] == [400] + [40000] * (LAGS + 1)


def test_clear_zeroes_state_and_restarts_frame():
    model = m.LdpModel(LAGS)
    model.run_pass(constant_block(50), 0, 2, zeros(LAGS + 1))
    model.clear()
    assert model.fields[0] == zeros(LAGS + 2)
    assert model.history[0] == zeros(LAGS)
    assert model.run_pass(constant_block(50), 0, 2, zeros(LAGS + 1)) is None


def test_run_stream_frames_and_sampling():
    items = [("enable", 1), ("frame_blocks", 1), ("shift", 0), ("weight", 0, 4096)]
    items += [("beat", 0, 1)]
    items += full_line(FULL) * 8
    items += [("weight", 0, 0)]
    items += full_line(FULL) * 8
    result, frames = m.run_stream(items)
    assert result.counted_lines == 16
    assert len(frames) == 2
    assert all(len(frame.results) == 512 for frame in frames)
    assert frames[0].results[0] == (0, 0)


def test_n_lags_parameter():
    model = m.LdpModel(n_lags=8)
    frame = model.run_pass(constant_block(FULL), 0, 1, [0] * 8 + [0x8000])
    # lag 8 sees only the cleared history: C_8 = -D, w_8 = -8.0 -> 32768
    assert frame.results[0] == (0, 32768)
    with pytest.raises(ValueError):
        m.LdpModel(n_lags=31)


# COMMAND LINE

def test_command_line_case(tmp_path):
    case = {
        "n_lags": LAGS,
        "samples": {"kind": "constant", "value": 4095},
        "steps": [
            {"write": {"shift": 0, "frame_blocks": 1, "weight": {"8": -32768}}},
            {"blocks": 1},
        ],
    }
    path = tmp_path / "case.json"
    path.write_text(json.dumps(case))
    output = subprocess.run(
        [sys.executable, "-m", "model.ldp_model", str(path)],
        cwd=ROOT, capture_output=True, text=True, check=True).stdout.splitlines()
    assert output[0].startswith("// frame 0")
    assert output[1:] == ["00008000"] * 512

    stimulus = subprocess.run(
        [sys.executable, "-m", "model.ldp_model", "--stimulus", str(path)],
        cwd=ROOT, capture_output=True, text=True, check=True).stdout.splitlines()
    assert len(stimulus) == 1 + 8 * 512
    assert stimulus[0] == "10000"
    assert stimulus[512] == "10fff"


def test_xorshift_pattern_is_reproducible():
    a = m.xorshift_sample(3, 2, 5, 100)
    assert a == m.xorshift_sample(3, 2, 5, 100)
    assert 0 <= a <= 4095
    values = {m.xorshift_sample(1, 0, 0, p) for p in range(512)}
    assert len(values) > 300


def test_case_stimulus_through_stream_matches_case():
    case = {
        "samples": {"kind": "xorshift", "seed": 5},
        "steps": [
            {"write": {"shift": 2, "frame_blocks": 2,
                       "weight": {"concentration": 3000, "perfusion": -700}}},
            {"blocks": 2},
            {"write": {"shift": 9}},
            {"blocks": 2},
        ],
    }
    expected, stimulus = m.run_case(case)
    beats = [("beat", sample, last) for sample, last in stimulus]
    items = [("enable", 1), ("shift", 2), ("frame_blocks", 2), ("weight", 0, 3000)]
    items += [("weight", lag, -700) for lag in range(1, m.N_LAGS + 1)]
    items += beats[:1 + 2 * 8 * 512] + [("shift", 9)] + beats[1 + 2 * 8 * 512:]
    result, frames = m.run_stream(items)
    assert result.line_errors == 0
    assert [f.words() for f in frames] == [f.words() for f in expected]
    assert len(expected) == 2
    assert len(set(expected[1].words())) > 100


def test_update_moves_towards_half_sum():
    for seed in range(200):
        average = m.xorshift_sample(seed, 0, 0, 0) * 16000
        block_sum = m.xorshift_sample(seed, 1, 0, 0) * 32000
        shift = seed % 16
        updated = m.update_field(average, block_sum, shift)
        half = block_sum >> 1
        assert min(average, half) <= updated <= max(average, half)
