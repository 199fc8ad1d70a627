import math
from dataclasses import dataclass, field

LANES = 4
BRANCHES = 4
SUBCARRIERS = 839
FULL_TURN = 65536
POWER_MAX = 0xFFFF_FFFF

FIRST = "first"
MIDDLE = "middle"
LAST = "last"
ONLY = "only"


@dataclass
class Config:
    window_reps: int = 4
    windows: int = 1
    steps: list = field(default_factory=lambda: [0] * LANES)
    shift: int = 0
    zone_len: int = 13
    zone_count: int = 64
    threshold: int = 0

    @property
    def reps_per_replay(self):
        return self.window_reps * self.windows


@dataclass
class Record:
    replay: int
    zone: int
    lag: int
    hyp: int
    peak: int


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap16(value):
    return signed(value, 16)


def round_half_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


# phasor table and generator

def sine_table():
    return [round_half_away(1024 * math.sin(2 * math.pi * n / 1024)) for n in range(257)]


SINE = sine_table()


def phasor(phase):
    index = ((phase + 32) >> 6) % 1024
    quadrant = index >> 8
    k = index & 255
    if quadrant == 0:
        return SINE[256 - k], SINE[k]
    if quadrant == 1:
        return -SINE[k], SINE[256 - k]
    if quadrant == 2:
        return -SINE[256 - k], -SINE[k]
    return SINE[k], -SINE[256 - k]


def phasor_terms(phase):
    c, d = phasor(phase)
    return c, d - c, c + d


def phasor_generator(steps, rep_in_window):
    # phase restarts at 0 with the first repetition of every window
    return [phasor_terms((rep_in_window * step) % FULL_TURN) for step in steps]


# lane

def rotate(a, b, terms):
    c, d_minus_c, c_plus_d = terms
    k1 = c * (a + b)
    k2 = a * d_minus_c
    k3 = b * c_plus_d
    real = k1 - k3
    imag = k1 + k2
    return (real + 1024) >> 11, (imag + 1024) >> 11


def lane(bank, sc, kind, a, b, terms):
    # bank[0..837] is the pair bank, bank[838] the lane's own register
    i, q = rotate(a, b, terms)
    if kind != FIRST:
        i = wrap16(bank[sc][0] + i)
        q = wrap16(bank[sc][1] + q)
    if kind == LAST:
        return i, q
    bank[sc] = (i, q)
    return None


# partition

def unpack_iq(iq):
    return signed(iq, 12), signed(iq >> 12, 12)


def pack_iq(a, b):
    return (b & 0xFFF) << 12 | (a & 0xFFF)


def repetition_kind(rep_in_window, window_reps):
    if rep_in_window == 0:
        return FIRST
    if rep_in_window == window_reps - 1:
        return LAST
    return MIDDLE


def branch_input_buffer(samples, cfg):
    # tags are only compared: the sample is used at the expected position
    sc, rep = 0, 0
    for iq, tag_sc, tag_rep in samples:
        yield sc, rep, iq, (tag_sc, tag_rep) != (sc, rep)
        sc += 1
        if sc == SUBCARRIERS:
            sc = 0
            rep = (rep + 1) % cfg.reps_per_replay


def partition(samples, cfg, lanes=LANES):
    banks = [[(0, 0)] * SUBCARRIERS for _ in range(lanes)]
    readouts = []
    tag_errors = 0
    words = []
    for sc, rep, iq, tag_error in branch_input_buffer(samples, cfg):
        tag_errors += tag_error
        window, rep_in_window = divmod(rep, cfg.window_reps)
        kind = repetition_kind(rep_in_window, cfg.window_reps)
        terms = phasor_generator(cfg.steps[:lanes], rep_in_window)
        a, b = unpack_iq(iq)
        sums = [lane(banks[h], sc, kind, a, b, terms[h]) for h in range(lanes)]
        if kind != LAST:
            continue

        first = int(window == 0)
        last = int(window == cfg.windows - 1)
        words.append((first, last, sc, sums))
        if sc == SUBCARRIERS - 1:
            readouts.append(words)
            words = []
    return readouts, tag_errors


def readout_word(first, last, sc, sums):
    data = 0
    for h, (i, q) in enumerate(sums):
        data |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * h)
    return first << (len(sums) * 32 + 11) | last << (len(sums) * 32 + 10) | sc << (len(sums) * 32) | data


# engine played by the testbench

def identity_engine(window_readouts, lanes=LANES):
    first, last = window_readouts[0][0][0], window_readouts[0][0][1]
    for h in range(lanes):
        for lag in range(SUBCARRIERS):
            branches = [readout[lag][3][h] for readout in window_readouts]
            yield h, lag, first, last, branches


# top profile path

def power_combiner(branches, shift):
    power = sum(i * i + q * q for i, q in branches)
    return min(power >> shift, POWER_MAX)


def window_kind(first, last):
    if first and last:
        return ONLY
    if first:
        return FIRST
    if last:
        return LAST
    return MIDDLE


def hypothesis_accumulator(bank, lag, kind, power):
    # bank[0..837] is the pair bank, bank[838] a register
    if kind == ONLY:
        return power
    if kind != FIRST:
        power = min(bank[lag] + power, POWER_MAX)
    if kind == LAST:
        return power
    bank[lag] = power
    return None


def zone_last_lag(zone, cfg):
    return min((zone + 1) * cfg.zone_len, SUBCARRIERS) - 1


def peak_detector(table, hyp, lag, value, cfg, replay, lanes=LANES):
    if lag >= cfg.zone_len * cfg.zone_count:
        return None
    zone = lag // cfg.zone_len
    best = table.get(zone)
    if best is None or value > best[0]:
        table[zone] = (value, lag, hyp)
    if hyp != lanes - 1 or lag != zone_last_lag(zone, cfg):
        return None

    peak, peak_lag, peak_hyp = table.pop(zone)
    if peak > cfg.threshold:
        return Record(replay, zone, peak_lag, peak_hyp, peak)
    return None


def profile_path(profile_windows, cfg, replay=0, lanes=LANES):
    banks = [[0] * SUBCARRIERS for _ in range(lanes)]
    final = [[None] * SUBCARRIERS for _ in range(lanes)]
    table = {}
    records = []
    for words in profile_windows:
        for hyp, lag, first, last, branches in words:
            power = power_combiner(branches, cfg.shift)
            value = hypothesis_accumulator(banks[hyp], lag, window_kind(first, last), power)
            if value is None:
                continue

            final[hyp][lag] = value
            record = peak_detector(table, hyp, lag, value, cfg, replay, lanes)
            if record is not None:
                records.append(record)
    return records, final


def run_replay(branch_samples, cfg, replay=0, lanes=LANES):
    results = [partition(samples, cfg, lanes) for samples in branch_samples]
    readouts = [readout for readout, _ in results]
    tag_errors = [count for _, count in results]
    profile_windows = [list(identity_engine([r[w] for r in readouts], lanes)) for w in range(cfg.windows)]
    records, final = profile_path(profile_windows, cfg, replay % 256, lanes)
    return records, readouts, final, tag_errors


def replay_records(branch_samples, cfg, replay=0, lanes=LANES):
    return run_replay(branch_samples, cfg, replay, lanes)[0]


def record_word(record):
    return (record.replay << 50 | record.zone << 44 | record.lag << 34
            | record.hyp << 32 | record.peak)
