#!/usr/bin/env python3
# =============================================================================
# check_model.py  Self-check of the reference model
# =============================================================================

import argparse
import math
from decimal import Decimal, getcontext
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cpr_model as model  # noqa: E402
import gen_cases as cases  # noqa: E402

# Wrong inputs for --bad: a sector constant, the un-negated window sum, a
# table with a quarter-turn entry and an NCO-state write on an even edge
BAD_THRESHOLDS = (3, 6, 10, 13, 17, 21, 28)


def bad_estimator(window_x, window_y):
    return window_x, window_y


def bad_sine_table(phase_bits):
    quarter = 1 << (phase_bits - 2)
    return [math.floor(255 * math.sin(2 * math.pi * i / (1 << phase_bits)) + 0.5)
            for i in range(quarter + 1)]


# -----------------------------------------------------------------------------
# Sector decoder against the exact angle
# -----------------------------------------------------------------------------

PI_DIGITS = Decimal('3.14159265358979323846264338327950288419716939937510582097494')


def decimal_cos_sin(turns):
    """Cosine and sine of a fraction of a turn to about 50 digits."""
    angle = 2 * PI_DIGITS * turns
    cos_sum = Decimal(0)
    sin_sum = Decimal(0)
    term = Decimal(1)
    for n in range(60):
        if n % 2 == 0:
            cos_sum += term if n % 4 == 0 else -term
        else:
            sin_sum += term if n % 4 == 1 else -term
        term = term * angle / (n + 1)
    return cos_sum, sin_sum


def exact_sector(level_i, level_q):
    """floor(64 theta), with a diagonal point in the sector above it.

    The quadrant comes from the signs. Within it, each boundary is decided
    by the sign of a cross product with the boundary direction to about 50
    digits, and the diagonal by an exact comparison. Also returns the
    smallest distance from a boundary, as the sine of the angle between.
    """
    if level_i > 0 and level_q > 0:
        x, y, base = level_i, level_q, 0
    elif level_i < 0 and level_q > 0:
        x, y, base = level_q, -level_i, 16
    elif level_i < 0 and level_q < 0:
        x, y, base = -level_i, -level_q, 32
    else:
        x, y, base = -level_q, level_i, 48
    radius = Decimal(x * x + y * y).sqrt()
    count = 0
    nearest = Decimal(1)
    for j in range(1, 16):
        if j == 8:
            count += y >= x
            continue
        cosine, sine = BOUNDARIES[j]
        cross = (cosine * y - sine * x) / radius
        nearest = min(nearest, abs(cross))
        count += cross >= 0
    return base + count, float(nearest)


getcontext().prec = 60
BOUNDARIES = {j: decimal_cos_sin(Decimal(j) / 64) for j in range(1, 16)}


def check_sectors(thresholds):
    mismatches = []
    margin = 1.0
    for byte in range(256):
        code_i = model.code_of(byte & 15)
        code_q = model.code_of(byte >> 4)
        decoded = model.sector(code_i, code_q, thresholds)
        expected, distance = exact_sector(2 * code_i + 1, 2 * code_q + 1)
        margin = min(margin, distance)

        # the quadrant reduction, against the floating-point angle
        theta = math.atan2(2 * code_q + 1, 2 * code_i + 1) / (2 * math.pi) % 1.0
        if abs(code_i * 2 + 1) != abs(code_q * 2 + 1) and int(64 * theta) != expected:
            mismatches.append((code_i, code_q, 'quadrant', int(64 * theta)))
        if decoded != expected:
            mismatches.append((code_i, code_q, decoded, expected))
    ok = not mismatches and margin > 1e-9
    detail = 'all 256 codes match; off the diagonals no point is nearer a boundary than %.2e rad' % margin
    if mismatches:
        detail = '%d codes differ, first (I, Q, decoded, exact) = %s' % (
            len(mismatches), mismatches[0])
    return ok, detail


# -----------------------------------------------------------------------------
# Sine table and lane vectors
# -----------------------------------------------------------------------------

def check_sine(table_function):
    problems = []
    for phase_bits in range(8, 13):
        table = table_function(phase_bits)
        quarter = 1 << (phase_bits - 2)
        if len(table) != quarter:
            problems.append('P=%d: %d entries, not %d' % (phase_bits, len(table), quarter))
        if max(table) != 255:
            problems.append('P=%d: largest entry %d' % (phase_bits, max(table)))
        if any(t < 0 or t > 255 for t in table):
            problems.append('P=%d: entry outside 0 to 255' % phase_bits)
        for i, value in enumerate(table):
            exact = 255 * math.sin(2 * math.pi * (i + 0.5) / (1 << phase_bits))
            if value != math.floor(exact + 0.5):
                problems.append('P=%d: entry %d is %d' % (phase_bits, i, value))
                break
            if abs(exact - math.floor(exact) - 0.5) < 1e-9:
                problems.append('P=%d: entry %d is a rounding tie' % (phase_bits, i))
        for psi in range(1 << phase_bits):
            cosine, sine = model.cosine_sine(psi, phase_bits, table[:quarter])
            angle = 2 * math.pi * (psi + 0.5) / (1 << phase_bits)
            if abs(cosine - 255 * math.cos(angle)) > 0.5 or abs(sine - 255 * math.sin(angle)) > 0.5:
                problems.append('P=%d: quadrant mapping wrong at psi %d' % (phase_bits, psi))
                break
    if problems:
        return False, '; '.join(problems[:3])
    return True, 'P = 8 to 12: no quarter-turn entry, largest entry 255, quadrants exact'


def check_vectors():
    tables = model.Tables(10)
    worst = 0.0
    for q in range(64):
        for value, exact in ((tables.vector_x[q], 127 * math.cos(2 * math.pi * q / 64)),
                             (tables.vector_y[q], 127 * math.sin(2 * math.pi * q / 64))):
            worst = max(worst, abs(value - exact))
            if abs(abs(exact - math.trunc(exact)) - 0.5) < 1e-9:
                return False, 'vector table has a rounding tie at q = %d' % q
    return worst <= 0.5, 'lane vectors within %.3f of 127 cos and 127 sin' % worst


def check_cordic():
    rng = np.random.default_rng(7)
    worst = 0
    for _ in range(20000):
        radius = rng.uniform(5000, 170000)
        angle = rng.uniform(0, 2 * math.pi)
        x = int(radius * math.cos(angle))
        y = int(radius * math.sin(angle))
        if x == 0 and y == 0:
            continue
        z = model.cordic(x, y)
        exact = (math.atan2(y, x) / (2 * math.pi) % 1.0) * 16384
        error = (z - exact + 8192) % 16384 - 8192
        worst = max(worst, abs(error))
    return worst < 5, 'CORDIC angle within %.2f LSB of atan2, 20,000 vectors of radius 5,000 up' % worst


# -----------------------------------------------------------------------------
# Whole-model runs
# -----------------------------------------------------------------------------

def steady_run(channel, edges, seed, config=None, estimator=None, thresholds=None):
    case = cases.Case('check', edges, seed)
    if config is not None:
        case.write(case.first_ring, config, readback=False)
    case.traffic(case.first_edge, edges, channel)
    return model.simulate(*case.lines(), estimator=estimator, thresholds=thresholds)


def check_half_turn(estimator, thresholds):
    """Noise-free QPSK at zero offset must come out on the diagonals."""
    worst = 0.0
    count = 0
    for degrees in (0.0, 10.0, 17.0, 30.0, -22.0, 41.0):
        channel = cases.Channel(3, offset_hz=0.0, linewidth_hz=0.0, noise=0.0,
                                phase=math.radians(degrees))
        result = steady_run(channel, 900, 5, estimator=estimator, thresholds=thresholds)
        for k, entry in enumerate(result.fec):
            if k < 500 or entry is None or not entry[0]:
                continue
            for i, q in entry[1]:
                error = math.degrees(math.atan2(q, i)) % 90.0 - 45.0
                worst = max(worst, abs(error))
                count += 1
    ok = count > 0 and worst <= 5.0
    return ok, '%d outputs at six fixed phases, largest distance from a diagonal %.1f degrees' % (
        count, worst)


def check_loop(estimator, thresholds):
    """Default gains acquire a 20 MHz offset."""
    offset = 20e6
    target = offset / cases.FREQUENCY_LSB_HZ
    edges = 3000
    report = []
    ok = True
    for seed in (1, 2, 3):
        channel = cases.Channel(seed + 10, offset_hz=offset, linewidth_hz=100e3, noise=0.8)
        result = steady_run(channel, edges, seed, estimator=estimator, thresholds=thresholds)
        f = result.f_reg
        release = result.edge.index(0)
        settled = None
        for k in range(len(f) - 1, release, -1):
            if abs(f[k] - target) > 0.05 * target:
                settled = k + 1
                break
        peak = max(f[release:])
        tail = np.array(f[-1000:], dtype=float)
        if settled is None or settled >= edges - 500 or peak > 1.25 * target:
            ok = False
        blocks = (settled - release) // 2 if settled is not None else None
        report.append('seed %d: within 5%% after %s blocks, peak %.0f%%, final mean %.1f'
                      % (seed, blocks, 100 * peak / target, tail.mean()))
    return ok, 'target f = %.1f; %s' % (target, '; '.join(report))


def check_schedule(nco_write_edge):
    """Memory collision assertions stay quiet through window changes."""
    saved = model.EDGE_NCO_WRITE
    model.EDGE_NCO_WRITE = nco_write_edge
    try:
        case = cases.Case('check', 1600, 9)
        channel = cases.Channel(19, offset_hz=6e6, linewidth_hz=100e3, noise=0.8)
        case.traffic(case.first_edge, 900, channel)
        case.traffic(900, case.clk_edges, channel, lambda k: k % 3 != 0)
        m = case.first_ring
        for window in (1, 21, 2):
            m = case.write(m, cases.config(window=window), readback=False) + 1
        model.simulate(*case.lines())
    except model.ModelError as error:
        return False, 'NCO-state write at 2k + %d: %s' % (nco_write_edge, error)
    finally:
        model.EDGE_NCO_WRITE = saved
    return True, 'no RAM collision with windows 21, 1, 21, 2 at full and two-thirds load'


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Self-check of the reference model')
    parser.add_argument('--bad', action='store_true',
                        help='feed wrong constants; every check below must then fail')
    args = parser.parse_args()

    thresholds = BAD_THRESHOLDS if args.bad else model.SECTOR_THRESHOLDS
    estimator = bad_estimator if args.bad else model.estimator_input
    table = bad_sine_table if args.bad else model.sine_table
    nco_write_edge = 2 if args.bad else model.EDGE_NCO_WRITE

    checks = [
        ('sector decoder', lambda: check_sectors(thresholds)),
        ('sine table', lambda: check_sine(table)),
        ('lane vectors', check_vectors),
        ('CORDIC', check_cordic),
        ('RAM schedule', lambda: check_schedule(nco_write_edge)),
        ('half turn removed', lambda: check_half_turn(estimator, thresholds)),
        ('loop at 20 MHz', lambda: check_loop(estimator, thresholds)),
    ]
    failures = 0
    for name, run in checks:
        try:
            ok, detail = run()
        except model.ModelError as error:
            ok, detail = False, 'model assertion: %s' % error
        failures += not ok
        print('%-18s %s  %s' % (name, 'PASS' if ok else 'FAIL', detail))
    print('CHECK %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
