"""Zone sum and filter tests"""

from model.kalman import (INT32_MAX, INT32_MIN, FilterSettings, FilterState, add, div,
                          filter_step, mul, sub, zone_sum)

ONE = 1 << 16

# unit noise and variance, no process noise: the numbers stay easy to follow
PLAIN = FilterSettings(gain=ONE, q0=0, q1=0, q2=0, r=ONE, p0=ONE)


def test_first_measurement_initialises():
    output = filter_step(FilterState(), PLAIN, 256)

    # M = 256 is one pair; M << 8 = 65536, times gain 1.0 is 1.0
    assert output.measured
    assert output.target == ONE
    state = output.state
    assert (state.x0, state.x1, state.x2) == (ONE, 0, 0)
    assert (state.p00, state.p11, state.p22) == (ONE, ONE, ONE)
    assert (state.p01, state.p02, state.p12) == (0, 0, 0)
    assert state.init == 1 and state.t == ONE


def test_predict_and_update_by_hand():
    state = filter_step(FilterState(), PLAIN, 256).state
    output = filter_step(state, PLAIN, 512)

    # z = t + 2.0 = 196608, prediction from P = I:
    # p00' = 2.25 (147456), p01' = 1.5 (98304), p02' = 0.5 (32768),
    # p11' = 2 (131072), p12' = 1 (65536), p22' = 1 (65536), x' = (1.0, 0, 0)
    # S = 3.25 (212992), k = 45371, 30247, 10082, e = 131072
    assert output.z == 196608
    state = output.state
    assert (state.x0, state.x1, state.x2) == (65536 + 90742, 60494, 20164)
    assert state.p00 == 147456 - 102084
    assert state.p01 == 98304 - 68056
    assert state.p02 == 32768 - 22685
    assert state.p11 == 131072 - 45370
    assert state.p12 == 65536 - 15123
    assert state.p22 == 65536 - 5041
    assert output.target == 156278 + 60494 + 10082
    assert output.measured


def test_mul_floors_and_div_truncates():
    assert mul(-1, 1) == -1
    assert mul(3 * ONE, -ONE // 2) == -3 * ONE // 2
    assert div(-1, 3) == -21845
    assert div(1, -3) == -21845
    assert div(7, 2) == 7 * 32768


def test_saturation_at_int32_bounds():
    assert add(INT32_MAX, 1) == INT32_MAX
    assert add(INT32_MIN, -1) == INT32_MIN
    assert sub(INT32_MIN, 1) == INT32_MIN
    assert sub(INT32_MAX, -1) == INT32_MAX
    assert mul(INT32_MAX, INT32_MAX) == INT32_MAX
    assert mul(INT32_MIN, INT32_MAX) == INT32_MIN
    assert div(INT32_MAX, 1) == INT32_MAX
    assert div(INT32_MIN, 1) == INT32_MIN


def test_three_term_sum_saturates_left_to_right():
    # MAX + 1 clips before -10 is added, so the result is MAX - 10, not MAX - 9
    assert add(INT32_MAX, 1, -10) == INT32_MAX - 10
    state = FilterState(x0=INT32_MAX, x1=1, x2=-20, init=1, p00=ONE, p11=ONE, p22=ONE)
    output = filter_step(state, PLAIN, None)
    assert output.state.x0 == INT32_MAX - 10


def test_no_measurement_keeps_prediction():
    state = FilterState(x0=ONE, x1=ONE // 4, x2=0, p00=ONE, p11=ONE, p22=ONE, init=1, t=ONE)
    output = filter_step(state, PLAIN, None)
    assert not output.measured
    assert output.state.x0 == ONE + ONE // 4
    assert output.state.p00 == 147456
    assert output.target == ONE + ONE // 2


def test_no_measurement_before_init_changes_nothing():
    state = FilterState(t=1234)
    output = filter_step(state, PLAIN, None)
    assert output.state == state
    assert output.target == 1234
    assert not output.measured


def test_non_positive_innovation_variance_skips_update():
    state = FilterState(x0=ONE, p00=ONE, p11=ONE, p22=ONE, init=1, t=ONE)
    negative = FilterSettings(gain=ONE, q0=0, q1=0, q2=0, r=-3 * ONE, p0=ONE)
    output = filter_step(state, negative, 512)
    assert not output.measured
    assert output.state.p00 == 147456
    assert output.state.x0 == ONE


def test_zone_sum_and_empty_zone():
    results = [(0, 0)] * 512
    results[3] = (10, -300)
    results[4] = (30, 100)
    results[5] = (50, 999)
    mask = [False] * 512
    mask[3] = mask[4] = True

    # N = -3000 + 3000 = 0
    assert zone_sum(results, mask) == (0, 40, 0)
    mask[4] = False
    assert zone_sum(results, mask) == (-3000, 10, -300)

    # -3001 / 10 truncates toward zero
    results[3] = (10, -300)
    results[6] = (1, -1)
    mask[6] = True
    assert zone_sum(results, mask) == (-3001, 11, -272)

    assert zone_sum(results, [False] * 512) == (0, 0, None)
    zero_conf = [(0, 1000)] * 512
    assert zone_sum(zero_conf, [True] * 512) == (0, 0, None)
