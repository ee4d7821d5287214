import os
import random

import pytest

import epd_model as model
import gen_cases

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def test_rshift_round_ties_go_up():
    assert model.rshift_round(5, 1) == 3
    assert model.rshift_round(-5, 1) == -2
    assert model.rshift_round(-1, 1) == 0
    assert model.rshift_round(-3, 1) == -1
    assert model.rshift_round(-6, 2) == -1
    assert model.rshift_round(-7, 2) == -2
    assert model.rshift_round(6, 2) == 2
    assert model.rshift_round(7, 0) == 7
    assert model.rshift_round(-7, 0) == -7


def test_saturation_limits():
    assert model.sat(1 << 15, 16) == 32767
    assert model.sat(-(1 << 15) - 1, 16) == -32768
    assert model.sat(-32768, 16) == -32768
    assert model.sat(1 << 40, 32) == (1 << 31) - 1
    assert model.usat(-1, 16) == 0
    assert model.usat(70000, 16) == 65535
    assert model.clamp(0, 1, 65535) == 1


def test_packing_bit_positions():
    assert model.pack_chan_beat((1, 2), (3, 4)) == 0x0004_0003_0002_0001
    assert model.pack_chan_beat((-1, 0), (0, -32768)) == 0x8000_0000_0000_FFFF
    assert model.pack_smp_beat((-1, 2), (3, -4)) == 0xFFC_003_002_FFF
    assert model.pack_psum((-2, 1)) == 0x0000_0001_FFFF_FFFE
    assert model.pack_soft((-1, 1), 8192) == 0x2000_0001_FFFF
    assert model.unpack_smp_beat(0xFFC_003_002_FFF) == ((-1, 2), (3, -4))
    assert model.unpack_soft(0x2000_0001_FFFF) == ((-1, 1), 8192)


def test_channel_beat_order():
    H = [[(a * 8 + l, -(a * 8 + l)) for l in range(8)] for a in range(32)]
    beats = model.channel_to_beats(H)
    assert len(beats) == 128
    assert model.unpack_chan_beat(beats[5]) == ((10, -10), (11, -11))
    assert model.channel_from_beats(beats) == H


def test_full_scale_gram_and_mf_fit_their_widths():
    corner = (-32768, -32768)
    H = [[corner] * 8 for _ in range(32)]
    acc = model.panel_gram_acc(H)
    assert acc[0] == (1 << 36, 0)

    beats = model.panel_gram_beats(H)
    assert beats[0] == (1 << 28, 0)
    assert model.combine([beats[0]] * 4) == (1 << 30, 0)

    y = [(-2048, -2048)] * 32
    mf = model.panel_mf_acc(H, y)
    assert mf[0] == (1 << 32, 0)
    assert model.panel_mf_beats(H, y)[0] == (1 << 28, 0)

    H = [[(-32768, -32768), (32767, -32768)] + [(0, 0)] * 6 for _ in range(32)]
    off = model.panel_gram_acc(H)[model.GRAM_INDEX[(0, 1)]]
    assert abs(off[1]) < (1 << 36)
    assert model.link_value(off[1], 8) == model.rshift_round(off[1], 8)


def test_scaling_saturates_at_16_bits():
    assert model.gram_store_entry((1 << 30, -(1 << 30)), 0) == (32767, -32768)
    assert model.mf_value((40960, -40960), 4) == (2560, -2560)
    assert model.gram_store_entry((-6, 6), 2) == (-1, 2)


def test_moment_axis_known_values():
    assert model.moment_axis(3000, 4096, 16) == (1904, 2524, 3227)
    assert model.moment_axis(-1025, 4096, 16) == (2046, -1537, 3090)
    assert model.moment_axis(-1024, 4096, 16) == (-2048, -512, 3088)
    assert model.moment_axis(1024, 4096, 16) == (-2048, 1536, 3088)
    assert model.moment_axis(0, 262143, 16) == (0, 0, 4112)
    assert model.moment_axis(-32768, 262143, 16) == (-4096, -3072, 16)


def diagonal_gram(value):
    return [(value, 0) if i == j else (0, 0) for i, j in model.GRAM_PAIRS]


def test_detector_diagonal_gram_by_hand():
    trace = []
    soft = model.detect(diagonal_gram(4096), [(3072, -1024)] * 8, 256, 128, trace)
    first = trace[0]
    assert first["d"] == 25
    assert first["A"] == 4121
    assert first["q"] == 65138
    assert first["acc"] == (12582912, -4194304)
    assert first["res"] == (3072, -1024)
    assert first["x"] == (3053, -1018)
    assert first["h"] == 254
    assert first["rh"] == 262143
    assert first["u"] == (4096, -4096)
    assert first["p"] == (3072, -1024)
    assert first["e"] == 508
    assert first["ec"] == 508
    assert first["re"] == 33026
    assert first["w"] == 2064
    assert first["t1"] == (1548, -516)
    assert first["t2"] == (3071, -1025)
    # w is below A, so the prior is kept
    assert first["d_new"] == 25
    assert first["r_new"] == (3072, -1024)

    second = trace[8]
    assert second["iteration"] == 1
    assert second["r"] == (3072, -1024)
    assert second["A"] == 4121
    assert second["q"] == 65138
    assert second["x"] == (3053, -1018)
    assert second["h"] == 254
    assert soft == [((3072, -1024), 508)] * 8


def test_cavity_update_taken_when_precision_positive():
    update = model.cavity_update((3072, -1024), 25, 4121, (3053, -1018), (3072, -1024), 100, 4096, 128)
    assert update.re == 167772
    assert update.w == 167772
    assert update.dcalc == 65535
    assert update.d_new == (128 * 65535 + 128 * 25) >> 8
    assert update.t1 == ((167772 * 3072) >> 12, (167772 * -1024) >> 12)
    assert update.r_new == (32767, -21483)


def test_noiseless_symbols_are_decided():
    spec = gen_cases.SlotSpec(groups=1, noise_var=0, damping=64, gram_shift=12, mf_shift=11, number=0)
    rng = random.Random(7)
    channels = [gen_cases.draw_channel(rng, spec)]
    symbols = [gen_cases.draw_symbols(rng) for _ in range(model.SAMPLE_PATTERNS)]
    sources = gen_cases.pattern_sources([spec])
    samples = gen_cases.draw_samples(rng, [spec], channels, sources, symbols)

    chan_beats = [model.channel_to_beats(channels[0][panel][0]) for panel in range(model.PANELS)]
    smp_beats = [sum((model.samples_to_beats(y) for y in samples[panel]), []) for panel in range(model.PANELS)]
    params = model.SlotParams(groups=1, noise_var=64, damping=64, scale=12 | (11 << 8), number=0)
    result = model.run_slot(chan_beats, smp_beats, params, count=24)

    for n in range(24):
        for layer in range(model.LAYERS):
            mean = result.soft[n][layer][0]
            decided = (gen_cases.decide(mean[0]), gen_cases.decide(mean[1]))
            assert decided == symbols[n][layer], (n, layer, mean)


def test_reference_widths_hold_for_any_register_values():
    rng = random.Random(3)
    for _ in range(300):
        gram = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(36)]
        b = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(8)]
        s2 = rng.choice([0, 1, 65535, rng.randint(0, 65535)])
        beta = rng.choice([0, 256, rng.randint(0, 256)])
        trace = []
        soft = model.detect(gram, b, s2, beta, trace)

        for record in trace:
            for name in ("A", "q", "rh"):
                assert model.fits_unsigned(record[name], 18)
            assert model.fits_unsigned(record["h"], 16)
            assert model.fits_unsigned(record["d"], 16)
            for part in range(2):
                assert model.fits_signed(record["acc"][part], 40)
                assert model.fits_signed(record["res"][part], 18)
                assert model.fits_signed(record["res"][part] * record["q"], 36)
            if record["iteration"] == 0:
                assert model.fits_unsigned(record["re"], 18)
                assert model.fits_unsigned(record["w"], 22)
                assert model.fits_unsigned(record["dcalc"], 16)
                assert model.fits_unsigned(record["d_new"], 16)
                assert all(model.fits_signed(v, 24) for v in record["t1"] + record["t2"])
        for mean, variance in soft:
            assert all(-3072 <= v <= 3072 for v in mean)
            assert 0 <= variance <= 40960


def test_period_and_groups():
    assert model.period(1) == 96
    assert model.period(2) == 96
    assert model.period(3) == 288
    assert model.period(8) == 384
    assert model.group_of(383, 8) == 7
    assert model.group_of(384, 8) == 0
    assert model.group_of(95, 2) == 1


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files_match_generator(name, tmp_path):
    files, _ = gen_cases.build_case(name)
    gen_cases.write_case(str(tmp_path), name, files)
    written = sorted(os.listdir(tmp_path / name))
    assert written == sorted(os.listdir(os.path.join(CASE_ROOT, name)))
    for file_name in written:
        with open(tmp_path / name / file_name) as fresh, open(os.path.join(CASE_ROOT, name, file_name)) as kept:
            assert fresh.read() == kept.read(), file_name


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_line_counts(name):
    slots, chan, smp = model.read_case(os.path.join(CASE_ROOT, name))
    folder = os.path.join(CASE_ROOT, name)
    params = model.read_hex(os.path.join(folder, "params.hex"))
    assert len(params) == 6 * len(slots)
    assert all(params[6 * s + 5] == len(slots) for s in range(len(slots)))
    for panel in range(model.PANELS):
        assert len(smp[panel]) == 96 * 16
        total = len(model.read_hex(os.path.join(folder, f"chan_p{panel}.hex")))
        assert total == sum(128 * p.groups for p in slots)
    for s, p in enumerate(slots):
        P = model.period(p.groups)
        assert len(model.read_hex(os.path.join(folder, f"soft_s{s}.hex"))) == 8 * P
        for panel in range(model.PANELS):
            assert len(model.read_hex(os.path.join(folder, f"psum_p{panel}_s{s}.hex"))) == 36 * p.groups + 8 * P
