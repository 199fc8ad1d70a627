#!/usr/bin/env python3
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prach_model as m
import make_cases

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def clean_stream(values, cfg):
    # values[rep][sc] = (a, b)
    return [(m.pack_iq(*values[rep][sc]), sc, rep)
            for rep in range(cfg.reps_per_replay) for sc in range(m.SUBCARRIERS)]


def random_values(rng, cfg, scale=2048):
    return [[(rng.randrange(-scale, scale), rng.randrange(-scale, scale)) for _ in range(m.SUBCARRIERS)]
            for _ in range(cfg.reps_per_replay)]


def profile_word(hyp, lag, value):
    return hyp, lag, 1, 1, [(value, 0), (0, 0), (0, 0), (0, 0)]


# phasor table

@check
def sine_table_shape():
    s = m.SINE
    expect(len(s) == 257 and s[0] == 0 and s[256] == 1024, "S[0] or S[256] wrong")
    expect(all(s[n] <= s[n + 1] for n in range(256)), "S decreasing")
    for n in range(257):
        exact = 1024 * math.sin(2 * math.pi * n / 1024)
        expect(abs(s[n] - exact) <= 0.5, f"S[{n}] = {s[n]} not rounded from {exact}")
        # a value this close to a half would make the table depend on the sine library
        expect(n in (0, 256) or abs(abs(exact - math.floor(exact)) - 0.5) > 1e-6, f"S[{n}] near a half")


@check
def phasor_table_symmetric():
    table = [m.phasor(index << 6) for index in range(1024)]
    for index, (c, d) in enumerate(table):
        mirror = table[-index % 1024]
        expect(mirror == (c, -d), f"cos even, sin odd broken at {index}")
        expect(table[(index + 256) % 1024] == (-d, c), f"quarter-turn rotation broken at {index}")
        expect(abs(c - 1024 * math.cos(2 * math.pi * index / 1024)) <= 0.5, f"c at {index}")
        expect(abs(d - 1024 * math.sin(2 * math.pi * index / 1024)) <= 0.5, f"d at {index}")
        expect(-1024 <= c <= 1024 and -1024 <= d <= 1024, f"c, d out of 12 bits at {index}")
        expect(abs(d - c) <= 1449 and abs(c + d) <= 1449, f"|d-c| or |c+d| over 1449 at {index}")


@check
def phase_index_rounding():
    expect(m.phasor(31) == m.phasor(0), "phase 31 must round to index 0")
    expect(m.phasor(32) == m.phasor(64), "phase 32 must round to index 1")
    expect(m.phasor(65535) == m.phasor(0), "index must wrap at a full turn")
    expect(m.phasor(16384) == (0, 1024), "quarter turn must be (0, 1024)")


# lane product

@check
def product_within_rounding_bound():
    rng = random.Random(1)
    corners = [-2048, 2047]
    inputs = [(a, b) for a in corners for b in corners]
    inputs += [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(60)]
    for index in range(1024):
        c, d = m.phasor(index << 6)
        for a, b in inputs:
            i, q = m.rotate(a, b, m.phasor_terms(index << 6))
            exact = complex(a, b) * complex(c, d) / 2048
            expect(abs(i - exact.real) <= 0.5 and abs(q - exact.imag) <= 0.5,
                   f"rotate({a}, {b}) at index {index}: {(i, q)} vs {exact}")
            expect(abs(i) <= 1449 and abs(q) <= 1449, f"product over 1449 at index {index}")


@check
def product_rounds_half_up():
    # c = 1024, d = 0 gives a / 2 exactly, so odd inputs land on a half
    expect(m.rotate(3, -3, m.phasor_terms(0)) == (2, -1), "half must round towards +infinity")
    expect(m.rotate(-2048, -2048, m.phasor_terms(0)) == (-1024, -1024), "full scale at phase 0")


@check
def full_scale_45_degrees_over_16_repetitions():
    bank = [(0, 0)] * m.SUBCARRIERS
    terms = m.phasor_terms(8192)
    kinds = [m.repetition_kind(k, 16) for k in range(16)]
    for kind in kinds[:-1]:
        m.lane(bank, 5, kind, -2048, -2048, terms)
    i, q = m.lane(bank, 5, kinds[-1], -2048, -2048, terms)
    expect(abs(i) <= 23184 and abs(q) <= 23184, "window sum over 23,184")
    expect((i, q) == (0, -23168), f"expected (0, -23168), got {(i, q)}")


# partition

@check
def subcarrier_838_and_pairs():
    cfg = m.Config(window_reps=4, windows=1, steps=[0, 16384, 32768, 49152])
    rng = random.Random(2)
    values = random_values(rng, cfg)
    readouts, _ = m.partition(clean_stream(values, cfg), cfg)
    words = readouts[0]
    expect(len(readouts) == 1 and len(words) == m.SUBCARRIERS, "one readout of 839 words")
    for sc in (0, 1, 837, 838):
        for h in range(m.LANES):
            total_i = total_q = 0
            for rep in range(4):
                i, q = m.rotate(*values[rep][sc], m.phasor_generator(cfg.steps, rep)[h])
                total_i += i
                total_q += q
            expect(words[sc][2] == sc and words[sc][3][h] == (total_i, total_q),
                   f"sc {sc} lane {h}: {words[sc][3][h]} vs {(total_i, total_q)}")


@check
def phase_restarts_each_window():
    cfg = m.Config(window_reps=4, windows=3, steps=[1000, 20000, 40000, 61000])
    rng = random.Random(3)
    window = random_values(rng, m.Config(window_reps=4, windows=1))
    readouts, _ = m.partition(clean_stream(window * 3, cfg), cfg)
    sums = [[word[3] for word in readout] for readout in readouts]
    expect(sums[0] == sums[1] == sums[2], "equal windows must give equal readouts")


@check
def window_marks():
    for windows, marks in ((1, [(1, 1)]), (3, [(1, 0), (0, 0), (0, 1)])):
        cfg = m.Config(window_reps=4, windows=windows)
        values = [[(1, 1)] * m.SUBCARRIERS for _ in range(cfg.reps_per_replay)]
        readouts, _ = m.partition(clean_stream(values, cfg), cfg)
        for readout, mark in zip(readouts, marks):
            expect({(word[0], word[1]) for word in readout} == {mark}, f"marks of N = {windows}")


@check
def wrong_tags_processed_at_expected_position():
    cfg = m.Config(window_reps=4, windows=1, steps=[0, 5000, 10000, 15000])
    rng = random.Random(4)
    clean = clean_stream(random_values(rng, cfg), cfg)
    broken = list(clean)
    for position in (0, 838, 839, 2000, 3355):
        iq, sc, rep = broken[position]
        broken[position] = (iq, (sc + 1) % 1024, rep ^ 1)
    expected, errors = m.partition(clean, cfg)
    readouts, tag_errors = m.partition(broken, cfg)
    expect(errors == 0 and readouts == expected, "wrong tags must not change the readout")
    expect(tag_errors == 5, f"5 tag errors expected, counted {tag_errors}")


@check
def expected_position_wraps_after_replay():
    cfg = m.Config(window_reps=4, windows=1, steps=[0, 3000, 6000, 9000])
    rng = random.Random(5)
    values = random_values(rng, cfg)
    stream = clean_stream(values, cfg)
    readouts, tag_errors = m.partition(stream + stream, cfg)
    expect(tag_errors == 0, "the second replay must start at (0, 0)")
    expect(len(readouts) == 2 and readouts[0] == readouts[1], "back-to-back replays")


# top profile path

@check
def power_shift_and_saturation():
    full = [(-32768, -32768)] * 4
    expect(m.power_combiner(full, 0) == m.POWER_MAX, "2^33 must saturate")
    expect(m.power_combiner(full, 1) == m.POWER_MAX, "2^32 must saturate")
    expect(m.power_combiner(full, 2) == 1 << 31, "2^33 >> 2")
    expect(m.power_combiner([(3, -4), (1, 0), (0, -2), (0, 0)], 0) == 30, "sum of squares")
    expect(m.power_combiner([(3, -4), (1, 0), (0, -2), (0, 0)], 1) == 15, "shift after sum")


@check
def one_window_replay_is_power_of_readout():
    cfg = m.Config(window_reps=4, windows=1, steps=[700, 9000, 30000, 50000], shift=3)
    rng = random.Random(6)
    streams = [clean_stream(random_values(rng, cfg), cfg) for _ in range(m.BRANCHES)]
    _, readouts, final, _ = m.run_replay(streams, cfg)
    for h in range(m.LANES):
        for lag in range(m.SUBCARRIERS):
            power = sum(i * i + q * q for i, q in (readouts[b][0][lag][3][h] for b in range(m.BRANCHES)))
            expect(final[h][lag] == min(power >> 3, m.POWER_MAX), f"hyp {h} lag {lag}")


@check
def windows_add_with_saturation():
    cfg = m.Config(window_reps=4, windows=3, shift=0)
    strong = [(20000, 20000), (20000, 20000), (0, 0), (0, 0)]
    windows = []
    for first, last in ((1, 0), (0, 0), (0, 1)):
        windows.append([(h, lag, first, last, strong) for h in range(m.LANES) for lag in range(m.SUBCARRIERS)])
    windows[0][5] = (0, 5, 1, 0, [(1, 0), (0, 0), (0, 0), (0, 0)])
    _, final = m.profile_path(windows, cfg)
    expect(final[0][5] == 1 + 2 * 1_600_000_000, "middle window must read, add and write")
    expect(final[1][0] == m.POWER_MAX, "sum over 2^32 must saturate")


@check
def tone_gives_record():
    cfg = m.Config(window_reps=8, windows=2, steps=[0, 8192, 16384, 57344],
                   shift=4, zone_len=100, zone_count=8, threshold=1 << 20)
    rng = random.Random(7)
    lag, hyp = 437, 3
    streams = []
    for _ in range(m.BRANCHES):
        values = random_values(rng, cfg, scale=64)
        for rep in range(cfg.reps_per_replay):
            # tone de-rotated by the hypothesis' own step
            angle = -2 * math.pi * (rep % cfg.window_reps) * cfg.steps[hyp] / m.FULL_TURN
            values[rep][lag] = (round(1400 * math.cos(angle)), round(1400 * math.sin(angle)))
        streams.append(clean_stream(values, cfg))
    records = m.replay_records(streams, cfg, replay=9)
    expect([(r.replay, r.zone, r.lag, r.hyp) for r in records] == [(9, 4, lag, hyp)],
           f"one record at zone 4, lag {lag}, hyp {hyp}, got {records}")


@check
def ties_keep_first_maximum():
    cfg = m.Config(zone_len=20, zone_count=2, threshold=0)
    values = {(0, 7): 50, (0, 12): 50, (2, 3): 50, (1, 25): 9, (3, 30): 9}
    words = [profile_word(h, lag, 0) for h in range(m.LANES) for lag in range(m.SUBCARRIERS)]
    for (h, lag), value in values.items():
        words[h * m.SUBCARRIERS + lag] = profile_word(h, lag, value)
    records, _ = m.profile_path([words], cfg)
    found = [(r.zone, r.lag, r.hyp, r.peak) for r in records]
    expect(found == [(0, 7, 0, 2500), (1, 25, 1, 81)], f"got {found}")


@check
def equal_maxima_lowest_hypothesis_then_lowest_lag():
    cfg = m.Config(zone_len=13, zone_count=4, threshold=0)
    saturated = [(-32768, -32768)] * 4
    all_ones = [(-32768, 22), (-32768, 5), (-32768, 0), (32767, 255)]
    designed = {
        # zone 0: a running maximum in lag order with a strictly-greater test picks lag 2
        (3, 2): [(30, 0)], (0, 7): [(18, 24)],
        # zone 1: saturated sums, and one that is 0xFFFFFFFF without saturating
        (3, 14): saturated, (1, 20): [(32767, -32768)] * 4, (1, 16): all_ones, (2, 16): saturated,
        # zone 2: equal values replace only with a lower hypothesis
        (2, 27): [(70, 0)], (3, 28): [(0, 70)], (1, 31): [(42, 56)], (3, 31): [(56, 42)],
        (1, 35): [(70, 0)], (0, 38): [(0, 70)],
    }
    words = [(h, lag, 1, 1, make_cases.branches(designed.get((h, lag), [(1, 0)])))
             for h in range(m.LANES) for lag in range(m.SUBCARRIERS)]
    records, _ = m.profile_path([words], cfg)
    found = [(r.zone, r.lag, r.hyp, r.peak) for r in records]
    expect(found[:3] == [(0, 7, 0, 900), (1, 16, 1, m.POWER_MAX), (2, 38, 0, 4900)], f"got {found}")


@check
def tie_cases_follow_the_rule():
    for name in ("ties_w4n1", "ties_w4n2"):
        cfg, _, _, records, _, final, _ = make_cases.build_case(name, m.LANES)
        expected = []
        tied = saturated = 0
        for zone in range(cfg.zone_count):
            lags = range(zone * cfg.zone_len, m.zone_last_lag(zone, cfg) + 1)
            if not lags:
                continue
            peak = max(final[h][lag] for h in range(m.LANES) for lag in lags)
            best = sorted((h, lag) for h in range(m.LANES) for lag in lags if final[h][lag] == peak)
            tied += len(best) > 1
            saturated += len(best) > 1 and peak == m.POWER_MAX
            if peak > cfg.threshold:
                expected.append((zone, best[0][1], best[0][0], peak))
        found = [(r.zone, r.lag, r.hyp, r.peak) for r in records]
        expect(found == expected, f"{name}: model {found[:4]}, rule {expected[:4]}")
        expect(tied >= 8 and saturated >= 1, f"{name}: {tied} zones with equal maxima, {saturated} saturated")


@check
def threshold_is_strict():
    for threshold, count in ((2500, 0), (2499, 1)):
        cfg = m.Config(zone_len=839, zone_count=1, threshold=threshold)
        words = [profile_word(h, lag, 50 if (h, lag) == (1, 400) else 0)
                 for h in range(m.LANES) for lag in range(m.SUBCARRIERS)]
        records, _ = m.profile_path([words], cfg)
        expect(len(records) == count, f"threshold {threshold}: {len(records)} records")


@check
def records_in_zone_order_and_outside_zones_ignored():
    cfg = m.Config(zone_len=13, zone_count=3, threshold=0)
    words = [profile_word(h, lag, 1 + lag % 7 + h) for h in range(m.LANES) for lag in range(m.SUBCARRIERS)]
    records, _ = m.profile_path([words], cfg)
    expect([r.zone for r in records] == [0, 1, 2], "one record per zone, in zone order")
    expect(all(r.lag < 39 for r in records), "lags past zone_len * zone_count are ignored")


@check
def last_zone_truncated_at_lag_838():
    cfg = m.Config(zone_len=800, zone_count=2, threshold=0)
    words = [profile_word(h, lag, 1 + (lag == 820)) for h in range(m.LANES) for lag in range(m.SUBCARRIERS)]
    records, _ = m.profile_path([words], cfg)
    expect([(r.zone, r.lag, r.hyp) for r in records] == [(0, 0, 0), (1, 820, 0)], f"got {records}")


@check
def record_word_layout():
    word = m.record_word(m.Record(replay=0xA5, zone=0x2B, lag=0x3C7, hyp=2, peak=0xDEADBEEF))
    expect(word == 0xA5 << 50 | 0x2B << 44 | 0x3C7 << 34 | 2 << 32 | 0xDEADBEEF, hex(word))
    readout = m.readout_word(1, 0, 838, [(-1, 2), (3, -4), (0, 0), (-32768, 32767)])
    expect(readout >> 128 == 0x800 | 838, "first, last and sc above the data")
    expect(readout & 0xFFFF_FFFF == 0x0002_FFFF, "lane 0 is {Q, I} with I low")
    expect((readout >> 96) & 0xFFFF_FFFF == 0x7FFF_8000, "lane 3 on top")


@check
def case_files_current():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        make_cases.write_all(scratch)
        for case in sorted(os.listdir(scratch)):
            for name in sorted(os.listdir(os.path.join(scratch, case))):
                with open(os.path.join(scratch, case, name)) as fresh, open(os.path.join(root, case, name)) as kept:
                    expect(fresh.read() == kept.read(), f"tests/cases/{case}/{name} is out of date")


def main(names=None):
    passed = failed = 0
    for function in CHECKS:
        if names and function.__name__ not in names:
            continue
        try:
            function()
            passed += 1
            print(f"PASS {function.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0 and passed > 0


if __name__ == "__main__":
    sys.exit(0 if main(sys.argv[1:]) else 1)
