import argparse
import math
import os
import random
from dataclasses import dataclass

import epd_model as model

LEVELS = (-3, -1, 1, 3)
UNIT = 1024


@dataclass
class SlotSpec:
    groups: int
    noise_var: int
    damping: int
    gram_shift: int
    mf_shift: int
    number: int
    channel_gain: float = 1.0

    def params(self):
        scale = self.gram_shift | (self.mf_shift << 8)
        return model.SlotParams(self.groups, self.noise_var, self.damping, scale, self.number)


CASES = {
    "g1": (11, [SlotSpec(groups=1, noise_var=256, damping=32, gram_shift=12, mf_shift=11, number=3)]),
    "g8": (18, [SlotSpec(groups=8, noise_var=128, damping=64, gram_shift=12, mf_shift=11, number=5)]),
    "cfg2": (22, [SlotSpec(groups=1, noise_var=512, damping=16, gram_shift=12, mf_shift=11, number=6),
                  SlotSpec(groups=2, noise_var=64, damping=96, gram_shift=11, mf_shift=10, number=7)]),
    "edge": (29, [SlotSpec(groups=1, noise_var=4, damping=256, gram_shift=6, mf_shift=5, number=4, channel_gain=64.0),
                  SlotSpec(groups=1, noise_var=65535, damping=192, gram_shift=15, mf_shift=7, number=5,
                           channel_gain=0.05)]),
    # eleven channels under one register set, so that a slot detected with the channel of any slot up to
    # 10 away, on one panel or on all, differs from the reference
    "channel11": (41, [SlotSpec(groups=1, noise_var=256, damping=32, gram_shift=12, mf_shift=11, number=n % 8)
                       for n in range(11)]),
}


def gaussian(rng, deviation):
    return rng.gauss(0.0, deviation), rng.gauss(0.0, deviation)


def quantize(value, bits):
    return model.sat(math.floor(value + 0.5), bits)


# the deviation per axis puts the summed Gram diagonal at 4096 after the link
# shift and the slot's Gram shift, since 128 x 2 x dev^2 / 2^(8 + gs) = 4096.
# A channel gain other than 1 leaves that point on purpose. The edge case
# drives the lanes to full scale and the combiner's scaling into saturation.
# Its second slot (weak channel, large noise variance, small matched-filter
# shift) is the only one in the cases whose cavity updates are taken
# (w > A_i). In the others w stays near half of A_i or below, because the
# moment's variance is never below h while h is under 16,384
def draw_channel(rng, spec):
    deviation = spec.channel_gain * math.sqrt(2.0 ** (12 + spec.gram_shift))
    channel = []
    for panel in range(model.PANELS):
        groups = []
        for g in range(spec.groups):
            H = []
            for a in range(model.ANTENNAS):
                row = []
                for l in range(model.LAYERS):
                    re, im = gaussian(rng, deviation)
                    row.append((quantize(re, 16), quantize(im, 16)))
                H.append(row)
            groups.append(H)
        channel.append(groups)
    return channel


def draw_symbols(rng):
    return [(rng.choice(LEVELS), rng.choice(LEVELS)) for _ in range(model.LAYERS)]


# one sample set serves every slot and group, so each pattern is drawn for
# one (slot, group) that uses it and the others see unmatched samples.
# y = H s 2^(ms - gs - 6) + n gives b = G x / 4096 with x in units of 1024,
# and a noise variance of NOISE_VAR x 2^(2 ms - gs - 4) per antenna matches
# the slot's NOISE_VAR.
def pattern_sources(specs):
    sources = []
    for pattern in range(model.SAMPLE_PATTERNS):
        candidates = []
        for slot, spec in enumerate(specs):
            for n in range(pattern, model.period(spec.groups), model.SAMPLE_PATTERNS):
                source = (slot, model.group_of(n, spec.groups))
                if source not in candidates:
                    candidates.append(source)
        sources.append(candidates[pattern % len(candidates)])
    return sources


def draw_samples(rng, specs, channels, sources, symbols):
    samples = [[] for _ in range(model.PANELS)]
    for pattern, (slot, g) in enumerate(sources):
        spec = specs[slot]
        gain = 2.0 ** (spec.mf_shift - spec.gram_shift - 6)
        deviation = math.sqrt(spec.noise_var * 2.0 ** (2 * spec.mf_shift - spec.gram_shift - 4) / 2)
        s = symbols[pattern]
        for panel in range(model.PANELS):
            H = channels[slot][panel][g]
            y = []
            for a in range(model.ANTENNAS):
                re = sum(H[a][l][0] * s[l][0] - H[a][l][1] * s[l][1] for l in range(model.LAYERS))
                im = sum(H[a][l][0] * s[l][1] + H[a][l][1] * s[l][0] for l in range(model.LAYERS))
                noise = gaussian(rng, deviation)
                y.append((quantize(re * gain + noise[0], 12), quantize(im * gain + noise[1], 12)))
            samples[panel].append(y)
    return samples


def decide(value):
    return min(LEVELS, key=lambda level: abs(value - level * UNIT))


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build_case(name):
    seed, specs = CASES[name]
    rng = random.Random(seed)
    channels = [draw_channel(rng, spec) for spec in specs]
    symbols = [draw_symbols(rng) for _ in range(model.SAMPLE_PATTERNS)]
    sources = pattern_sources(specs)
    samples = draw_samples(rng, specs, channels, sources, symbols)

    files = {}
    params = []
    for spec in specs:
        p = spec.params()
        params += [p.groups, p.noise_var, p.damping, p.scale, p.number, len(specs)]
    files["params.hex"] = (params, 8)

    smp_beats = []
    for panel in range(model.PANELS):
        beats = []
        for y in samples[panel]:
            beats += model.samples_to_beats(y)
        smp_beats.append(beats)
        files[f"smp_p{panel}.hex"] = (beats, 12)

    chan_beats = [[] for _ in range(model.PANELS)]
    summary = []
    for slot, spec in enumerate(specs):
        slot_chan = []
        for panel in range(model.PANELS):
            beats = []
            for H in channels[slot][panel]:
                beats += model.channel_to_beats(H)
            slot_chan.append(beats)
            chan_beats[panel] += beats

        result = model.run_slot(slot_chan, smp_beats, spec.params())
        files[f"soft_s{slot}.hex"] = (result.soft_beats(), 12)
        for panel in range(model.PANELS):
            files[f"psum_p{panel}_s{slot}.hex"] = (result.psum_beats(panel), 16)

        checked = 0
        errors = 0
        for n in range(result.count):
            pattern = n % model.SAMPLE_PATTERNS
            if sources[pattern] != (slot, model.group_of(n, spec.groups)):
                continue
            for l in range(model.LAYERS):
                mean = result.soft[n][l][0]
                checked += 1
                if (decide(mean[0]), decide(mean[1])) != symbols[pattern][l]:
                    errors += 1
        summary.append((slot, spec, result.count, checked, errors))

    for panel in range(model.PANELS):
        files[f"chan_p{panel}.hex"] = (chan_beats[panel], 16)
    return files, summary


def write_case(root, name, files):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    for file_name, (values, digits) in sorted(files.items()):
        write_hex(os.path.join(folder, file_name), values, digits)


def main():
    default_root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser = argparse.ArgumentParser(description="write the test vectors")
    parser.add_argument("--out", default=default_root, help="folder that receives the case folders")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="case names")
    args = parser.parse_args()

    for name in args.cases:
        files, summary = build_case(name)
        write_case(args.out, name, files)
        for slot, spec, count, checked, errors in summary:
            print(f"{name} slot {slot}: K {spec.number}, {spec.groups} groups, NOISE_VAR {spec.noise_var}, "
                  f"DAMPING {spec.damping}, P {count}, symbol errors {errors} of {checked} "
                  f"on matched patterns (SER {errors / checked:.4f})")


if __name__ == "__main__":
    main()
