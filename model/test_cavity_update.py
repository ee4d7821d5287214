import dataclasses
import functools
import math
import random

import pytest

import epd_model as model
import gen_cases

# noise levels on the channel of case g8 at which the present detector makes
# between 0.5% and 10% symbol errors
LEVELS = (1024, 1536, 2048)
MIDDLE_LEVEL = 1536
RESET_DAMPING = 64
DRAWS = 2

# the loss case of the design review, and the same channel at its own noise
# level. At NOISE_VAR 32 the update cannot be taken with any moment, because
# ec >= 65 holds w at 2,016 or below, under every A_i of the channel
LOSS_CASES = (("g1", 32, 256), ("g1", 256, 256))

POINTS = (-3, -1, 1, 3)


# candidate moments

# exact posterior over the four points of an axis; the log-weights are in
# eighths of a natural unit, and exp(-k/8) comes from a 96-entry table. The
# reciprocal of h is taken without the 18-bit limit of rh, which would flatten
# the posterior below h = 256
EXP_TABLE = [round(65536 * math.exp(-k / 8)) for k in range(96)]


def four_point_axis(z, rh):
    logs = [((8 * z * s - 4096 * s * s) * rh) >> 23 for s in POINTS]
    top = max(logs)
    weights = [EXP_TABLE[top - v] if top - v < len(EXP_TABLE) else 0 for v in logs]
    total = sum(weights)
    first = sum(w * s for w, s in zip(weights, POINTS))
    second = sum(w * s * s for w, s in zip(weights, POINTS))
    p = (2048 * first + total) // (2 * total)
    e = (4096 * (second * total - first * first)) // (total * total)
    return p, e


def four_point_moment(x_i, q_i, s2):
    h = model.clamp((s2 * q_i) >> 16, 1, model.U16_MAX)
    rh = (1 << 26) // h
    p_i, e_i = four_point_axis(x_i[0], rh)
    p_q, e_q = four_point_axis(x_i[1], rh)
    return model.Moment(h=h, rh=rh, u=(0, 0), p=(p_i, p_q), e=e_i + e_q)


# the present moment with each axis's variance bounded by the linear MMSE
# value 5v / (5 + v), v = h / 2, for a Gaussian prior of the 16-QAM variance
def bounded_moment(x_i, q_i, s2):
    h = model.clamp((s2 * q_i) >> 16, 1, model.U16_MAX)
    rh = min((1 << 26) // h, model.U18_MAX)
    bound = (20480 * h) // (40960 + h)
    u_i, p_i, e_i = model.moment_axis(x_i[0], rh, h)
    u_q, p_q, e_q = model.moment_axis(x_i[1], rh, h)
    return model.Moment(h=h, rh=rh, u=(u_i, u_q), p=(p_i, p_q), e=min(e_i, bound) + min(e_q, bound))


# the two-nearest-points moment without the linear-stage term
def two_point_moment(x_i, q_i, s2):
    result = model.moment(x_i, q_i, s2)
    result.e -= 2 * min(result.h, 16384)
    return result


MOMENTS = {"present": model.moment, "two_point": two_point_moment, "four_point": four_point_moment,
           "bounded": bounded_moment}


# operating points

@dataclasses.dataclass
class Outcome:
    errors: int
    symbols: int
    taken: int
    first_updates: int


@functools.lru_cache(maxsize=None)
def case_gram(name):
    seed, specs = gen_cases.CASES[name]
    spec = specs[0]
    channel = gen_cases.draw_channel(random.Random(seed), spec)
    gram = []
    for g in range(spec.groups):
        beats = [model.panel_gram_beats(channel[panel][g]) for panel in range(model.PANELS)]
        gram.append([model.gram_store_entry(model.combine([panel_beats[k] for panel_beats in beats]), spec.gram_shift)
                     for k in range(model.GRAM_ENTRIES)])
    return spec, channel, gram


# each draw sends every sample pattern once, through the group that the
# generator gives it, with fresh symbols and noise on the case's channel
@functools.lru_cache(maxsize=None)
def operating_point(name, noise_var):
    spec, channel, gram = case_gram(name)
    spec = dataclasses.replace(spec, noise_var=noise_var)
    sources = gen_cases.pattern_sources([spec])
    vectors = []
    for draw in range(DRAWS):
        rng = random.Random(f"{name} {noise_var} {draw}")
        symbols = [gen_cases.draw_symbols(rng) for _ in range(model.SAMPLE_PATTERNS)]
        samples = gen_cases.draw_samples(rng, [spec], [channel], sources, symbols)
        for pattern, (_, g) in enumerate(sources):
            mf = [model.panel_mf_beats(channel[panel][g], samples[panel][pattern]) for panel in range(model.PANELS)]
            b = [model.mf_value(model.combine([mf[panel][l] for panel in range(model.PANELS)]), spec.mf_shift)
                 for l in range(model.LAYERS)]
            vectors.append((g, b, symbols[pattern]))
    return gram, vectors


@functools.lru_cache(maxsize=None)
def outcome(name, noise_var, damping, moment_name):
    gram, vectors = operating_point(name, noise_var)
    result = Outcome(0, 0, 0, 0)
    for g, b, symbols in vectors:
        trace = []
        soft = model.detect(gram[g], b, noise_var, damping, trace, MOMENTS[moment_name])
        for record in trace:
            if record["iteration"] == 0:
                result.first_updates += 1
                result.taken += record["w"] > record["A"]
        for (mean, _), symbol in zip(soft, symbols):
            result.symbols += 1
            result.errors += (gen_cases.decide(mean[0]), gen_cases.decide(mean[1])) != symbol
    return result


def errors_at_levels(moment_name):
    return [outcome("g8", level, RESET_DAMPING, moment_name).errors for level in LEVELS]


# the present detector at the chosen levels is two sweeps with the prior
def test_present_detector_operating_points():
    for level in LEVELS:
        result = outcome("g8", level, RESET_DAMPING, "present")
        assert 0.005 <= result.errors / result.symbols <= 0.10, (level, result)
        assert result.taken == 0, (level, result)


def test_first_sweep_error_exceeds_linear_variance():
    gram, vectors = operating_point("g8", MIDDLE_LEVEL)
    error = 0
    variance = 0
    for g, b, symbols in vectors:
        trace = []
        model.detect(gram[g], b, MIDDLE_LEVEL, RESET_DAMPING, trace)
        first = trace[0]
        error += sum((first["x"][part] - 1024 * symbols[0][part]) ** 2 for part in range(2)) >> 8
        variance += first["h"]
    assert error > 2 * variance


def test_two_point_moment_loses_at_full_damping():
    sweeps = outcome("g1", 256, 256, "present")
    two_point = outcome("g1", 256, 256, "two_point")
    assert sweeps.errors == 0
    assert two_point.errors > 0


CANDIDATES = ["four_point", "bounded"]


# both candidates take the update and lose to the sweeps, because the moment
# sees the first sweep's estimate, whose error is well above h
def miss(reason):
    return pytest.mark.xfail(strict=True, reason=reason)


@pytest.mark.parametrize("moment_name", CANDIDATES)
def test_update_taken_at_middle_level(moment_name):
    result = outcome("g8", MIDDLE_LEVEL, RESET_DAMPING, moment_name)
    assert 2 * result.taken >= result.first_updates, result


@pytest.mark.parametrize("moment_name", [
    pytest.param("four_point", marks=miss("40, 99 and 181 errors against 11, 64 and 143")),
    pytest.param("bounded", marks=miss("17, 88 and 162 errors against 11, 64 and 143")),
])
def test_errors_not_above_present(moment_name):
    present = errors_at_levels("present")
    candidate = errors_at_levels(moment_name)
    assert all(c <= p for c, p in zip(candidate, present)), (candidate, present)
    assert any(c < p for c, p in zip(candidate, present)), (candidate, present)


@pytest.mark.parametrize("moment_name, loss_case", [
    pytest.param("four_point", LOSS_CASES[0], id="four_point-g1-32-256"),
    pytest.param("bounded", LOSS_CASES[0], id="bounded-g1-32-256"),
    pytest.param("four_point", LOSS_CASES[1], id="four_point-g1-256-256", marks=miss("107 errors against 0")),
    pytest.param("bounded", LOSS_CASES[1], id="bounded-g1-256-256", marks=miss("70 errors against 0")),
])
def test_loss_case_no_worse_than_sweeps(moment_name, loss_case):
    sweeps = outcome(*loss_case, "present")
    assert sweeps.taken == 0
    candidate = outcome(*loss_case, moment_name)
    assert candidate.errors <= sweeps.errors, (candidate, sweeps)
