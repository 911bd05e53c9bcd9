"""Zone sum and Q16.16 Kalman filter"""

from dataclasses import dataclass, replace

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1


def saturate(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def add(*terms):
    """Sum left to right, saturating after every addition."""
    total = terms[0]
    for term in terms[1:]:
        total = saturate(total + term)
    return total


def sub(a, b):
    return saturate(a - b)


def mul(a, b):
    return saturate((a * b) >> 16)


def div(a, b):
    return saturate(truncating_divide(a * 65536, b))


def half(value):
    return value >> 1


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def truncating_divide(numerator, denominator):
    magnitude = abs(numerator) // abs(denominator)
    return magnitude if (numerator >= 0) == (denominator > 0) else -magnitude


@dataclass(frozen=True)
class FilterSettings:
    gain: int
    q0: int
    q1: int
    q2: int
    r: int
    p0: int


@dataclass(frozen=True)
class FilterState:
    x0: int = 0
    x1: int = 0
    x2: int = 0
    p00: int = 0
    p01: int = 0
    p02: int = 0
    p11: int = 0
    p12: int = 0
    p22: int = 0
    init: int = 0
    t: int = 0


@dataclass(frozen=True)
class FilterOutput:
    state: FilterState
    target: int
    measured: bool
    z: int = None


def zone_sum(results, mask):
    """N, D and M over the masked points, M None when D is 0.

    results holds (confidence, defocus) per point, mask one flag per point.
    """
    numerator = 0
    denominator = 0
    for point, selected in enumerate(mask):
        if not selected:
            continue
        confidence, defocus = results[point]
        numerator += confidence * defocus
        denominator += confidence
    if denominator == 0:
        return numerator, denominator, None
    return numerator, denominator, truncating_divide(numerator, denominator)


def filter_step(state, settings, zone_defocus):
    """Run the filter for one frame; zone_defocus is M or None."""
    gain = to_signed32(settings.gain)
    q0 = to_signed32(settings.q0)
    q1 = to_signed32(settings.q1)
    q2 = to_signed32(settings.q2)
    noise = to_signed32(settings.r)
    p0 = to_signed32(settings.p0)

    # take the measurement relative to the last target
    z = None
    if zone_defocus is not None:
        z = add(state.t, mul(gain, zone_defocus << 8))

    # start on the first measurement
    if not state.init:
        if z is None:
            return FilterOutput(state, state.t, False)
        start = FilterState(x0=z, p00=p0, p11=p0, p22=p0, init=1, t=z)
        return FilterOutput(start, z, True, z)

    # predict
    a00 = add(state.p00, state.p01, half(state.p02))
    a01 = add(state.p01, state.p11, half(state.p12))
    a02 = add(state.p02, state.p12, half(state.p22))
    a11 = add(state.p11, state.p12)
    a12 = add(state.p12, state.p22)
    predicted = replace(
        state,
        p00=add(a00, a01, half(a02), q0),
        p01=add(a01, a02),
        p02=a02,
        p11=add(a11, a12, q1),
        p12=a12,
        p22=add(state.p22, q2),
        x0=add(state.x0, state.x1, half(state.x2)),
        x1=add(state.x1, state.x2),
        x2=state.x2,
    )

    # update when the frame has a usable measurement
    measured = False
    updated = predicted
    if z is not None:
        innovation_variance = add(predicted.p00, noise)
        if innovation_variance > 0:
            measured = True
            k0 = div(predicted.p00, innovation_variance)
            k1 = div(predicted.p01, innovation_variance)
            k2 = div(predicted.p02, innovation_variance)
            error = sub(z, predicted.x0)
            updated = replace(
                predicted,
                x0=add(predicted.x0, mul(k0, error)),
                x1=add(predicted.x1, mul(k1, error)),
                x2=add(predicted.x2, mul(k2, error)),
                p00=sub(predicted.p00, mul(k0, predicted.p00)),
                p01=sub(predicted.p01, mul(k0, predicted.p01)),
                p02=sub(predicted.p02, mul(k0, predicted.p02)),
                p11=sub(predicted.p11, mul(k1, predicted.p01)),
                p12=sub(predicted.p12, mul(k1, predicted.p02)),
                p22=sub(predicted.p22, mul(k2, predicted.p02)),
            )

    # aim at the position predicted for the next exposure
    target = add(updated.x0, updated.x1, half(updated.x2))
    return FilterOutput(replace(updated, t=target), target, measured, z)
