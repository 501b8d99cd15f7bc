import pytest

from runs import (LAMBDA_0999, LAMBDA_099, LAMBDA_6364, chained_dies,
                  level_run, offset_drift, offset_step, settling_updates)

UPDATES = 20000


# STABILITY OVER 20,000 UPDATES

LEVEL_CASES = {
    "flat 63/64": ([2000], LAMBDA_6364, 10.0),
    "flat 0.999": ([2000], LAMBDA_0999, 10.0),
    "flat 0.99 2 DN": ([2000], LAMBDA_099, 2.0),
    "200 DN 63/64": ([1900, 2100], LAMBDA_6364, 10.0),
    "200 DN 0.999": ([1900, 2100], LAMBDA_0999, 10.0),
    "2000 DN 63/64": ([1000, 3000], LAMBDA_6364, 10.0),
    "2000 DN 0.999": ([1000, 3000], LAMBDA_0999, 10.0),
}


@pytest.fixture(scope="module", params=list(LEVEL_CASES))
def level_case(request):
    levels, lambda_pair, noise = LEVEL_CASES[request.param]
    return request.param, level_run(levels, UPDATES, lambda_pair, noise)


def test_d_never_below_lambda(level_case):
    name, run = level_case
    column = run["column"]
    assert column.updates == UPDATES
    assert column.d_below_lambda == 0
    print(f"{name}: d_min {column.d_min:.4f}, s clamp {column.sclamp}, "
          f"ceiling {column.ceiling}, hold {column.hold}")


def test_output_matches_reference_at_every_level(level_case):
    name, run = level_case
    for error in run["level_error"]:
        assert abs(error) < 1.0


def test_gain_converges(level_case):
    name, run = level_case
    ideal = run["ideal_gain"]
    if ideal is None:
        # one level: the gain is not observable and follows the double
        # precision fit, which the pixel noise pulls toward zero
        assert abs(run["mean_gain"] - run["twin_mean_gain"]) < 0.03
    elif "2000 DN" in name:
        assert abs(run["mean_gain"] / ideal - 1) < 0.002
    else:
        assert abs(run["mean_gain"] / ideal - 1) < 0.01


def test_covariance_follows_double_precision(level_case):
    name, run = level_case
    p11, p12, p22 = run["column"].covariance()
    twin11, twin12, twin22 = run["twin"].p
    assert abs(p11 / twin11 - 1) < 0.25
    assert abs(p22 / twin22 - 1) < 0.25


def test_packing_without_dither_loses_the_covariance():
    run = level_run([2000], UPDATES, LAMBDA_0999, 10.0, covariance_dither=False)
    p22 = run["column"].covariance()[2]
    assert p22 / run["twin"].p[2] > 3


# CHAINED DIES

def test_offset_only_keeps_gain_over_300_dies():
    # p12 left over from earlier updates of both parameters
    column, figures = chained_dies([2000], 300, 250, LAMBDA_099, 10.0, offset_only=True,
                                   p0=(1.0, 0.3, 1.0), report=range(1, 301))
    for die, (gain, errors) in figures.items():
        assert gain == 1.0
        assert abs(errors[0]) < 10.0
    print(f"offset only, die 300: level error {figures[300][1][0]:.1f} DN")


@pytest.fixture(scope="module")
def two_level_dies():
    return chained_dies([1900, 2100], 300, 250, LAMBDA_099, 10.0, report=(100, 300))[1]


def test_gain_drift_of_chained_dies(two_level_dies):
    # known limitation of the die-to-die fit, as recorded in the specification
    gain_100 = two_level_dies[100][0]
    gain_300 = two_level_dies[300][0]
    print(f"both parameters, 1,900 / 2,100 DN: gain {gain_100:.3f} after 100 dies, "
          f"{gain_300:.3f} after 300")
    assert 0.45 < gain_100 < 0.56
    assert 0.08 < gain_300 < 0.18


def test_gain_limits_bound_the_drift():
    limits = (int(0.95 * 8192), int(1.05 * 8192))
    column, figures = chained_dies([1900, 2100], 100, 250, LAMBDA_099, 10.0,
                                   gain_min=limits[0], gain_max=limits[1],
                                   report=range(1, 101))
    assert column.gain_saturated > 0
    for die, (gain, errors) in figures.items():
        assert gain >= limits[0] / 8192


# OFFSET STEP AFTER A FLAT RUN

@pytest.mark.parametrize("hold", [True, False])
def test_offset_step_recovers_at_programmed_rate(hold):
    column, ceiling, errors = offset_step(5000, 1500, 20, covariance_hold=hold)
    assert ceiling > 4000
    to_one_e = settling_updates(errors, 20, 0.368)
    to_five_percent = settling_updates(errors, 20, 0.05)
    print(f"hold {hold}: 1/e after {to_one_e}, 5% after {to_five_percent} updates")
    if hold:
        assert 70 <= to_one_e <= 140
        assert to_five_percent <= 450
    else:
        assert to_one_e is None or to_one_e > 1000


# SLOW OFFSET DRIFT

@pytest.mark.parametrize("rate", [0.0005, 0.001, 0.002])
def test_offset_drift_tracked_with_dither(rate):
    lag = rate * 1000
    column, error = offset_drift(20000, rate, offset_only=True)
    assert abs(error) < lag + 0.6
    column, error = offset_drift(20000, rate, offset_only=True, coefficient_dither=False)
    assert abs(error) > 5.0


# PIVOT PLACEMENT

def test_pivot_within_one_deviation_of_the_levels():
    run = level_run([1900, 2100], UPDATES, LAMBDA_6364, 10.0, pivot_offset=100)
    assert abs(run["correlation"]) < 0.7
    assert run["column"].sclamp == 0
    assert all(abs(error) < 1.0 for error in run["level_error"])


def test_pivot_far_from_the_levels_breaks_the_packed_covariance():
    # documented limit of the packed format
    run = level_run([1900, 2100], UPDATES, LAMBDA_6364, 10.0, pivot_offset=250)
    assert abs(run["correlation"]) > 0.9
    assert run["column"].sclamp > 100
    assert max(abs(error) for error in run["level_error"]) > 10.0
