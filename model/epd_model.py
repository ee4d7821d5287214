import argparse
import math
import os
from dataclasses import dataclass, field

PANELS = 4
ANTENNAS = 32
LAYERS = 8
GRAM_ENTRIES = 36
SUBCARRIERS_PER_GROUP = 48
SYMBOLS_PER_SLOT = 14
SAMPLE_PATTERNS = 96
CHAN_BEATS_PER_GROUP = ANTENNAS * LAYERS // 2
SMP_BEATS_PER_SYMBOL = ANTENNAS // 2

SAMPLE_BITS = 12
CHAN_BITS = 16
ACC_BITS = 40
PSUM_BITS = 32
GRAM_LINK_SHIFT = 8
MF_LINK_SHIFT = 4

GRAM_PAIRS = [(i, j) for i in range(LAYERS) for j in range(i, LAYERS)]
GRAM_INDEX = {pair: k for k, pair in enumerate(GRAM_PAIRS)}

U18_MAX = (1 << 18) - 1
U16_MAX = (1 << 16) - 1


# helpers

def rshift_round(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat(v, n):
    return clamp(v, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def usat(v, n):
    return clamp(v, 0, (1 << n) - 1)


def clamp(v, lo, hi):
    return max(lo, min(v, hi))


def fits_signed(v, n):
    return -(1 << (n - 1)) <= v < (1 << (n - 1))


def fits_unsigned(v, n):
    return 0 <= v < (1 << n)


# complex values are (I, Q) tuples of ints

def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmap(function, a, *args):
    return (function(a[0], *args), function(a[1], *args))


# bit packing

def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


def to_signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def pack_complex(c, bits):
    return to_unsigned(c[0], bits) | (to_unsigned(c[1], bits) << bits)


def unpack_complex(word, bits):
    return (to_signed(word, bits), to_signed(word >> bits, bits))


def pack_chan_beat(entry_even, entry_odd):
    return pack_complex(entry_even, CHAN_BITS) | (pack_complex(entry_odd, CHAN_BITS) << 32)


def unpack_chan_beat(beat):
    return unpack_complex(beat, CHAN_BITS), unpack_complex(beat >> 32, CHAN_BITS)


def pack_smp_beat(antenna_even, antenna_odd):
    return pack_complex(antenna_even, SAMPLE_BITS) | (pack_complex(antenna_odd, SAMPLE_BITS) << 24)


def unpack_smp_beat(beat):
    return unpack_complex(beat, SAMPLE_BITS), unpack_complex(beat >> 24, SAMPLE_BITS)


def pack_psum(c):
    return pack_complex(c, PSUM_BITS)


def unpack_psum(beat):
    return unpack_complex(beat, PSUM_BITS)


def pack_soft(mean, variance):
    return pack_complex(mean, 16) | (variance << 32)


def unpack_soft(beat):
    return unpack_complex(beat, 16), (beat >> 32) & U16_MAX


def channel_from_beats(beats):
    assert len(beats) == CHAN_BEATS_PER_GROUP
    entries = []
    for beat in beats:
        entries.extend(unpack_chan_beat(beat))
    return [[entries[a * LAYERS + l] for l in range(LAYERS)] for a in range(ANTENNAS)]


def channel_to_beats(H):
    entries = [H[a][l] for a in range(ANTENNAS) for l in range(LAYERS)]
    return [pack_chan_beat(entries[2 * k], entries[2 * k + 1]) for k in range(CHAN_BEATS_PER_GROUP)]


def samples_from_beats(beats):
    assert len(beats) == SMP_BEATS_PER_SYMBOL
    y = []
    for beat in beats:
        y.extend(unpack_smp_beat(beat))
    return y


def samples_to_beats(y):
    return [pack_smp_beat(y[2 * k], y[2 * k + 1]) for k in range(SMP_BEATS_PER_SYMBOL)]


# panel partials

def panel_gram_acc(H):
    acc = []
    for i, j in GRAM_PAIRS:
        total = (0, 0)
        for a in range(ANTENNAS):
            total = cadd(total, cmul(conj(H[a][i]), H[a][j]))
        assert fits_signed(total[0], ACC_BITS) and fits_signed(total[1], ACC_BITS)
        acc.append(total)
    return acc


def panel_mf_acc(H, y):
    acc = []
    for l in range(LAYERS):
        total = (0, 0)
        for a in range(ANTENNAS):
            total = cadd(total, cmul(conj(H[a][l]), y[a]))
        assert fits_signed(total[0], ACC_BITS) and fits_signed(total[1], ACC_BITS)
        acc.append(total)
    return acc


def link_value(acc, shift):
    return sat(rshift_round(acc, shift), PSUM_BITS)


def panel_gram_beats(H):
    return [cmap(link_value, acc, GRAM_LINK_SHIFT) for acc in panel_gram_acc(H)]


def panel_mf_beats(H, y):
    return [cmap(link_value, acc, MF_LINK_SHIFT) for acc in panel_mf_acc(H, y)]


# combiner

def combine(panel_beats):
    total = (0, 0)
    for beat in panel_beats:
        total = cadd(total, beat)
    assert fits_signed(total[0], PSUM_BITS) and fits_signed(total[1], PSUM_BITS)
    return total


def scale_value(total, shift):
    return sat(rshift_round(total, shift), 16)


def gram_store_entry(total, gram_shift):
    return cmap(scale_value, total, gram_shift)


def mf_value(total, mf_shift):
    return cmap(scale_value, total, mf_shift)


# ep detection

@dataclass
class RowUpdate:
    A: int
    q: int
    acc: tuple
    res: tuple
    x: tuple


@dataclass
class Moment:
    h: int
    rh: int
    u: tuple
    p: tuple
    e: int


@dataclass
class CavityUpdate:
    ec: int
    re: int
    w: int
    dcalc: int
    d_new: int
    t1: tuple
    t2: tuple
    r_new: tuple


def gram_element(gram, i, j):
    if j >= i:
        return gram[GRAM_INDEX[(i, j)]]
    return conj(gram[GRAM_INDEX[(j, i)]])


def detector_start(b, s2):
    r = list(b)
    d = [(s2 * 410) >> 12] * LAYERS
    return r, d


def row_update(i, gram, r_i, d_i, x):
    g_ii = max(gram[GRAM_INDEX[(i, i)]][0], 0)
    a_i = min(g_ii + d_i, U18_MAX)
    q_i = min((1 << 28) // max(a_i, 1), U18_MAX)

    acc = (r_i[0] << 12, r_i[1] << 12)
    for j in range(LAYERS):
        if j != i:
            acc = csub(acc, cmul(gram_element(gram, i, j), x[j]))
    assert fits_signed(acc[0], 40) and fits_signed(acc[1], 40)

    res = cmap(lambda v: sat(rshift_round(v, 12), 18), acc)
    x_i = cmap(lambda v: sat(rshift_round(v * q_i, 16), 16), res)
    assert fits_signed(res[0] * q_i, 36) and fits_signed(res[1] * q_i, 36)
    return RowUpdate(A=a_i, q=q_i, acc=acc, res=res, x=x_i)


def moment_axis(z, rh, h):
    if z < -1024:
        c = -2048
    elif z >= 1024:
        c = 2048
    else:
        c = 0
    u = clamp(((z - c) * rh) >> 11, -4096, 4096)
    p = c + (u >> 2)
    e = 4096 - ((u * u) >> 12) + min(h, 16384)
    return u, p, e


def moment(x_i, q_i, s2):
    h = clamp((s2 * q_i) >> 16, 1, U16_MAX)
    rh = min((1 << 26) // h, U18_MAX)
    u_i, p_i, e_i = moment_axis(x_i[0], rh, h)
    u_q, p_q, e_q = moment_axis(x_i[1], rh, h)
    return Moment(h=h, rh=rh, u=(u_i, u_q), p=(p_i, p_q), e=e_i + e_q)


def cavity_update(b_i, d_i, a_i, x_i, p_i, e_i, s2, beta):
    ec = max(e_i, 65)
    re = (1 << 24) // ec
    w = (s2 * re) >> 12
    dcalc = clamp(w - a_i, 1, U16_MAX)
    d_new = (beta * dcalc + (256 - beta) * d_i) >> 8
    t1 = ((w * p_i[0]) >> 12, (w * p_i[1]) >> 12)
    t2 = ((a_i * x_i[0]) >> 12, (a_i * x_i[1]) >> 12)
    r_new = tuple(sat(b + ((beta * (u - v)) >> 8), 16) for b, u, v in zip(b_i, t1, t2))

    # a negative cavity precision keeps the prior
    if w <= a_i:
        d_new = d_i
        r_new = tuple(b_i)

    assert fits_unsigned(re, 18) and fits_unsigned(w, 22) and fits_unsigned(d_new, 16)
    assert all(fits_signed(v, 24) for v in t1 + t2)
    return CavityUpdate(ec=ec, re=re, w=w, dcalc=dcalc, d_new=d_new, t1=t1, t2=t2, r_new=r_new)


def trace_record(iteration, row, r_i, d_i, update, moment_result, cavity):
    record = {"iteration": iteration, "row": row, "r": r_i, "d": d_i}
    record.update(vars(update))
    record.update(vars(moment_result))
    if cavity is not None:
        record.update(vars(cavity))
    return record


def detect(gram, b, s2, beta, trace=None, moment_function=moment):
    x = [(0, 0)] * LAYERS
    r, d = detector_start(b, s2)
    soft = [None] * LAYERS

    for iteration in range(2):
        for i in range(LAYERS):
            update = row_update(i, gram, r[i], d[i], x)
            x[i] = update.x
            moment_result = moment_function(update.x, update.q, s2)
            cavity = None
            if iteration == 0:
                cavity = cavity_update(b[i], d[i], update.A, update.x, moment_result.p,
                                       moment_result.e, s2, beta)
            else:
                soft[i] = (moment_result.p, min(moment_result.e, U16_MAX))
            if trace is not None:
                trace.append(trace_record(iteration, i, r[i], d[i], update, moment_result, cavity))
            if cavity is not None:
                r[i] = cavity.r_new
                d[i] = cavity.d_new

    return soft


# whole slot

@dataclass
class SlotParams:
    groups: int
    noise_var: int
    damping: int
    scale: int
    number: int

    @property
    def gram_shift(self):
        return self.scale & 0x1F

    @property
    def mf_shift(self):
        return (self.scale >> 8) & 0x1F


@dataclass
class SlotResult:
    count: int
    gram_beats: list = field(default_factory=list)
    mf_beats: list = field(default_factory=list)
    gram_store: list = field(default_factory=list)
    b: list = field(default_factory=list)
    soft: list = field(default_factory=list)

    def psum_beats(self, panel):
        beats = [pack_psum(v) for group in self.gram_beats[panel] for v in group]
        beats += [pack_psum(v) for symbol in self.mf_beats[panel] for v in symbol]
        return beats

    def soft_beats(self):
        return [pack_soft(mean, variance) for symbol in self.soft for mean, variance in symbol]


def period(groups):
    return math.lcm(SUBCARRIERS_PER_GROUP * groups, SAMPLE_PATTERNS)


def symbols_per_slot(groups):
    return SYMBOLS_PER_SLOT * SUBCARRIERS_PER_GROUP * groups


def group_of(n, groups):
    return (n % (SUBCARRIERS_PER_GROUP * groups)) // SUBCARRIERS_PER_GROUP


def run_slot(chan_beats, smp_beats, params, count=None, trace_symbol=None, trace=None):
    if count is None:
        count = period(params.groups)
    result = SlotResult(count=count)

    channels = []
    for panel in range(PANELS):
        assert len(chan_beats[panel]) == CHAN_BEATS_PER_GROUP * params.groups
        groups = []
        for g in range(params.groups):
            beats = chan_beats[panel][g * CHAN_BEATS_PER_GROUP:(g + 1) * CHAN_BEATS_PER_GROUP]
            groups.append(channel_from_beats(beats))
        channels.append(groups)

    result.gram_beats = [[panel_gram_beats(channels[panel][g]) for g in range(params.groups)]
                         for panel in range(PANELS)]
    for g in range(params.groups):
        entries = []
        for k in range(GRAM_ENTRIES):
            total = combine([result.gram_beats[panel][g][k] for panel in range(PANELS)])
            entries.append(gram_store_entry(total, params.gram_shift))
        result.gram_store.append(entries)

    result.mf_beats = [[] for _ in range(PANELS)]
    for n in range(count):
        g = group_of(n, params.groups)
        pattern = n % SAMPLE_PATTERNS
        for panel in range(PANELS):
            beats = smp_beats[panel][pattern * SMP_BEATS_PER_SYMBOL:(pattern + 1) * SMP_BEATS_PER_SYMBOL]
            y = samples_from_beats(beats)
            result.mf_beats[panel].append(panel_mf_beats(channels[panel][g], y))
        b = [mf_value(combine([result.mf_beats[panel][n][l] for panel in range(PANELS)]), params.mf_shift)
             for l in range(LAYERS)]
        result.b.append(b)
        symbol_trace = trace if n == trace_symbol else None
        result.soft.append(detect(result.gram_store[g], b, params.noise_var, params.damping, symbol_trace))

    return result


# case files

def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_case(folder):
    values = read_hex(os.path.join(folder, "params.hex"))
    slots = []
    for s in range(values[5]):
        groups, noise_var, damping, scale, number, _ = values[6 * s:6 * s + 6]
        slots.append(SlotParams(groups, noise_var, damping, scale, number))

    chan = []
    smp = []
    for panel in range(PANELS):
        beats = read_hex(os.path.join(folder, f"chan_p{panel}.hex"))
        per_slot = []
        for params in slots:
            size = CHAN_BEATS_PER_GROUP * params.groups
            per_slot.append(beats[:size])
            beats = beats[size:]
        chan.append(per_slot)
        smp.append(read_hex(os.path.join(folder, f"smp_p{panel}.hex")))
    return slots, chan, smp


def print_trace(trace):
    columns = ["A", "q", "acc", "res", "x", "h", "rh", "u", "p", "e",
               "re", "w", "dcalc", "d_new", "t1", "t2", "r_new"]
    for record in trace:
        print(f"iteration {record['iteration']} row {record['row']}  r {record['r']}  d {record['d']}")
        for name in columns:
            if name in record:
                print(f"  {name:6s} {record[name]}")


def main():
    parser = argparse.ArgumentParser(description="print the detector intermediates of one subcarrier-symbol")
    parser.add_argument("case", help="case folder, for example tests/cases/g1")
    parser.add_argument("--slot", type=int, default=0)
    parser.add_argument("--symbol", type=int, default=0)
    args = parser.parse_args()

    slots, chan, smp = read_case(args.case)
    params = slots[args.slot]
    trace = []
    result = run_slot([chan[panel][args.slot] for panel in range(PANELS)], smp, params,
                      count=args.symbol + 1, trace_symbol=args.symbol, trace=trace)
    n = args.symbol
    g = group_of(n, params.groups)
    print(f"slot {args.slot} (K {params.number}) subcarrier-symbol {n} group {g} pattern {n % SAMPLE_PATTERNS}")
    for panel in range(PANELS):
        print(f"panel {panel} mf beats {result.mf_beats[panel][n]}")
    print(f"b {result.b[n]}")
    print(f"gram store {result.gram_store[g]}")
    print_trace(trace)
    for layer, (mean, variance) in enumerate(result.soft[n]):
        print(f"soft layer {layer} mean {mean} variance {variance} beat {pack_soft(mean, variance):012x}")


if __name__ == "__main__":
    main()
