import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cfr_model as model
from cfr_model import Beat, Simulation

K = model.read_package()
DELAY = K["DELAY_SLOTS"]
SPEC_LATENCY = (263, 266)
STEERING = [(724 if (k + b) % 2 else -724, 0) for k in range(8) for b in range(4)]


def weight_beats():
    words = []
    for lane in range(4):
        words.append(Beat(0, model.header_word(0, 5 << 2, lane=lane), config=True, first=True))
        for beam in range(4):
            word = 0
            for side in range(2):
                w_i, w_q = STEERING[(2 * lane + side) * 4 + beam]
                word |= ((w_i & 0xFFF) | ((w_q & 0xFFF) << 12)) << (24 * side)
            words.append(Beat(0, word, config=True, last=beam == 3))
    return words


def sample(offer, value):
    return Beat(offer, model.pack_beams([(value, -value)] * 4), set_number=5)


def full_rate_run(phase, count=120, events=()):
    beats = weight_beats()
    for beat in beats:
        beat.offer = 0
    first_token = 10 + model.RESET_REGISTER_CYCLES + K["ENABLE_CYCLES"]
    start = first_token + 4 * (len(beats) + 4) + phase
    beats += [sample(start + 4 * n, 100 + n) for n in range(count)]
    return Simulation(beats, list(events), K).run(start + 4 * count + 4 * DELAY + 200)


# RECIPROCAL

def test_reciprocal_error_bound():
    worst = 0.0
    worst_m = None
    for m in range(1, 46342):
        k, r = model.reciprocal(m)
        exact = 2.0 ** 32 / (m << (15 - k))
        error = (exact - r) / exact
        assert error >= 0.0, m
        if error > worst:
            worst, worst_m = error, m
    print("reciprocal: worst relative error %.4f%% at m = %d" % (100 * worst, worst_m))
    # series cut after y^7 at y = 1/2, plus three truncated products
    assert worst <= 2.0 ** -8 + 3 * 2.0 ** -16

    worst_upper = float("-inf")
    worst_lower = float("-inf")
    for m in range(1, 46342):
        for threshold in {m, m - 1, (3 * m) // 4, (m + 1) // 2, m // 2, m // 3, 0}:
            exact = 65536.0 * threshold / m
            error = exact - model.quotient(threshold, m)
            assert error > -1e-9, (m, threshold)
            if 2 * threshold >= m:
                worst_upper = max(worst_upper, error - 0.002 * exact)
            else:
                worst_lower = max(worst_lower, error - 2.0 ** -8 * exact)
    print("quotient: error less 0.2%% of q at most %.2f units for q >= 1/2, error less 0.39%% of q at most "
          "%.2f units below" % (worst_upper, worst_lower))
    assert worst_upper <= 3.0 and worst_lower <= 3.0


# LATENCY

def test_latency_at_full_rate():
    seen = set()
    for phase in range(4):
        result = full_rate_run(phase)
        spans = {info["output"] - info["accept"] for info in result.samples.values()}
        assert len(spans) == 1, spans
        seen |= spans
        assert not result.stalls
    print("latency at full rate: %s cycles" % sorted(seen))
    assert seen == set(range(SPEC_LATENCY[0], SPEC_LATENCY[1] + 1))
    assert SPEC_LATENCY == (4 * DELAY + 19, 4 * DELAY + 22)


# FRONT END

def test_front_end_round_trip():
    result = full_rate_run(0)
    tokens = [token["cycle"] for token in result.tokens]
    assert all(later - earlier == 4 for earlier, later in zip(tokens, tokens[1:]))
    first = min(info["token"] for info in result.samples.values())
    beat = [info for info in result.samples.values() if info["token"] == first][0]
    assert beat["output"] == first + 4 * DELAY + 18

    hold = 500
    release = 700
    result = full_rate_run(0, events=[(hold, 1, 0), (release, 1, 1)])
    stalled = [cycle for cycle in result.stalls if hold <= cycle < release]
    assert stalled and result.fifo_peak == K["OUTPUT_DEPTH"]
    resumed = min(token["cycle"] for token in result.tokens if token["cycle"] > stalled[-1])
    first_out = min(cycle for _, cycle, _ in result.outputs if cycle >= release)
    assert first_out == release
    assert resumed == release + K["CREDIT_RETURN_CYCLES"] + 1
    print("credit round trip: beat out at issue + 18, credit back at issue + %d"
          % (18 + K["CREDIT_RETURN_CYCLES"]))


# RESET

def test_reset_timing():
    first_ready = 10 + model.RESET_REGISTER_CYCLES + K["ENABLE_CYCLES"]
    assert first_ready == 19
    beats = weight_beats()
    count = len(beats)
    for beat in beats:
        beat.offer = 0
    beats += [sample(300, 101), sample(301, 102), sample(302, 103)]
    result = Simulation(beats, [(300, 2, 1)], K).run(1000)
    assert result.accepts[0] == first_ready
    assert result.accepts[count:] == [300, 301, 301 + first_ready - 10], result.accepts[count:]
    assert [(reset["pin_cycle"], reset["cycle"]) for reset in result.resets] == [(300, 301)]
    assert count not in result.samples and count + 1 not in result.samples
    assert result.samples[count + 2]["segment"] == 1 and result.samples[count + 2]["index"] == 0
    print("reset: first beam_ready %d cycles after rst_n rises, beats taken in the cycle rst_n falls and "
          "the next are lost" % (first_ready - 10))


# PEAK SCALER

def test_peak_scaler_hand_case():
    scaled = model.peak_scale((12000, 0), 10000)
    assert scaled.magnitude == 12000
    assert scaled.excess == 2000
    assert scaled.e == (2000, 0)


def test_combine_and_project_rounding():
    assert model.combine((100, -100), (0, 0)) == (100, -100)
    assert model.combine((-32768, 32767), (32768 * 32767, -32768 * 32768)) == (-32768, 32767)
    identity_p = [[(32767 if k == j else 0, 0) for k in range(8)] for j in range(4)]
    identity_w = [[(32767 if k == j else 0, 0) for j in range(4)] for k in range(8)]
    excess = [(1000, -1000)] * 8
    b, c = model.project(identity_p, identity_w, excess)
    assert b == [(1000, -1000)] * 4
    assert c == [(1000, -1000)] * 4 + [(0, 0)] * 4


if __name__ == "__main__":
    passed = 0
    failed = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                passed += 1
            except AssertionError as error:
                failed += 1
                print("FAILED %s %s" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
