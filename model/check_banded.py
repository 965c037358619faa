#!/usr/bin/env python3
# Banded covariance check

import argparse
import math
import os
import sys
import time

# Pin the linear algebra to one thread so that runs repeat exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_case  # noqa: E402

TAPS = 64
WINDOW = 32
CENTER = 16
BAND = 15
CROSS_BAND = (-15, 16)
FULL_LAG = WINDOW - 1
CHIPS_PER_BLOCK = gen_case.CHIPS_PER_BLOCK
LAG_PRODUCT_SHIFT = 1
LAG_BLOCK_SHIFT = 3
ESTIMATE_WIDTH = 24
NORMAL_WIDTH = 16
NORMAL_MSB = 14
ITERATE_FRACTION = 13
ACCUMULATOR_WIDTH = 24
ITERATE_WIDTH = 16
RECIPROCAL_BITS = 29
RECIPROCAL_SHIFT = 16
DIAGONAL_FLOOR = 4096
COEFFICIENT_SHIFT = 3
COEFFICIENT_WIDTH = 12
RESET_LOADING = 128
RESET_SWEEPS = 4
MAX_SWEEPS = 12
LOADINGS = (0, 16, 64, 128)
FLOAT_SWEEPS = 200
LOSS_LIMIT_DB = 1.0
ITERATE_LIMIT = 2.0 ** (ITERATE_WIDTH - 1 - ITERATE_FRACTION)


def window_paths(delay_paths):
    return [(CENTER + delay, complex(gain)) for delay, gain in delay_paths]


# Paths per antenna as (half-chip position u in the window, gain). Position 16
# is tap o = 8, where a path with no delay appears, so positions 0 to 30 hold
# paths from 8 chips early to 7 chips late. The second antenna sees the same
# delays at other phases.
SECOND_PHASES = (0, 120, -100, 40)
CHANNELS = {
    "fourpath": {
        "text": "four equal paths at taps 0, 5, 10 and 15 (15 chips of spread), in phase on antenna 0",
        "paths": [
            [(0, 1), (10, 1), (20, 1), (30, 1)],
            [(u, gen_case.polar(1.0, phase)) for u, phase in zip((0, 10, 20, 30), SECOND_PHASES)],
        ],
    },
    "twopath": {
        "text": "two equal paths at taps 3 and 13 (10 chips apart)",
        "paths": [
            [(6, 1), (26, 1)],
            [(6, 1), (26, gen_case.polar(1.0, 135))],
        ],
    },
    "inband": {
        "text": "four equal paths at taps 6, 8, 11 and 13 (7 chips of spread), in phase on antenna 0",
        "paths": [
            [(12, 1), (16, 1), (22, 1), (26, 1)],
            [(u, gen_case.polar(1.0, phase)) for u, phase in zip((12, 16, 22, 26), SECOND_PHASES)],
        ],
    },
    "workload": {
        "text": "the workload case's channel (paths at 0, 3 and 8 half-chips)",
        "paths": [window_paths(paths) for paths in gen_case.CASES["workload"]["paths"]],
    },
}
DESIGN_CHANNELS = ["fourpath", "twopath"]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def round_half_up(value):
    return math.floor(value + 0.5)


def to_word(value):
    return (round_half_up(value.real), round_half_up(value.imag))


def decibels(value):
    if value <= 0:
        return float("-inf")
    return 10 * math.log10(value)


# Build the half-chip pulse of one chip

def chip_pulse():
    # The even sample is the chip and the odd one interpolates chips K-3 to K+4,
    # so chip K reaches sample 2K + 1 - 2k with tap k.
    pulse = {0: 1.0}
    offsets = range(-gen_case.INTERPOLATOR_REACH + 1, gen_case.INTERPOLATOR_REACH + 1)
    for k, tap in zip(offsets, gen_case.INTERPOLATOR):
        pulse[1 - 2 * k] = tap
    return pulse


PULSE = chip_pulse()


def chip_response(paths):
    response = {}
    for position, gain in paths:
        delay = position - CENTER
        for offset, tap in PULSE.items():
            response[offset + delay] = response.get(offset + delay, 0) + complex(gain) * tap
    return response


# Form the expected statistics of the window

class Statistics:
    def __init__(self, channel, snr_db):
        self.responses = [chip_response(paths) for paths in channel["paths"]]
        reach = max(abs(t) for response in self.responses for t in response)
        self.chips = range(-(reach + WINDOW) // 2 - 2, (reach + WINDOW) // 2 + 3)

        # Take the signal power per antenna over both phases
        self.signal_power = []
        for response in self.responses:
            even = sum(abs(response.get(-2 * k, 0)) ** 2 for k in self.chips)
            odd = sum(abs(response.get(1 - 2 * k, 0)) ** 2 for k in self.chips)
            self.signal_power.append((even + odd) / 2)
        self.noise = [power / 10 ** (snr_db / 10) for power in self.signal_power]

        # Build the window's response to every chip and its covariance
        self.mixing = np.zeros((TAPS, len(self.chips)), dtype=complex)
        for i in range(TAPS):
            antenna, position = divmod(i, WINDOW)
            for column, chip in enumerate(self.chips):
                self.mixing[i, column] = self.responses[antenna].get(position - CENTER - 2 * chip, 0)
        self.desired = self.mixing[:, list(self.chips).index(0)]
        noise = np.array([self.noise[i // WINDOW] for i in range(TAPS)])
        self.covariance = self.mixing @ self.mixing.conj().T + np.diag(noise)

    def lag(self, a, b, m):
        # Take the even sample as the left factor, as the estimator does
        total = sum(self.responses[a].get(-2 * k, 0) * np.conj(self.responses[b].get(m - 2 * k, 0)) for k in self.chips)
        if a == b and m == 0:
            total += self.noise[a]
        return complex(total)

    def sinr(self, weights):
        gain = abs(np.vdot(weights, self.desired)) ** 2
        total = np.vdot(weights, self.covariance @ weights).real
        return gain / (total - gain)

    def optimum_sinr(self):
        gamma = np.vdot(self.desired, np.linalg.solve(self.covariance, self.desired)).real
        return gamma / (1 - gamma)


# Form the estimate words of a slot

def lag_count(m):
    return sum(1 for c in range(CHIPS_PER_BLOCK) if 0 <= 2 * c + m <= 2 * CHIPS_PER_BLOCK - 1)


def tap_count(tap):
    return CHIPS_PER_BLOCK - abs(tap - 8)


def estimate_words(statistics, level_dbfs, blocks):
    # Scale both antennas together to the level, as the test cases do
    received = [s + n for s, n in zip(statistics.signal_power, statistics.noise)]
    target = gen_case.FULL_SCALE_POWER * 10 ** (level_dbfs / 10)
    scale = math.sqrt(target / (sum(received) / len(received)))

    # Correlate with the unit pilot at the workload case's code amplitudes
    params = gen_case.CASES["workload"]
    pilot = params["pilot_amplitude"]
    chip_power = 4 * pilot ** 2 + 4 * sum(a * a for a in params["code_amplitudes"])
    pilot_share = 2 * pilot / math.sqrt(chip_power)
    taps = {}
    for i in range(TAPS):
        antenna, position = divmod(i, WINDOW)
        tap, phase = divmod(position, 2)
        value = scale * pilot_share * statistics.responses[antenna].get(position - CENTER, 0) * tap_count(tap) * blocks
        taps[(2 * antenna + phase, tap)] = to_word(value)

    # Sum the rounded lag products of every block
    lags = {}
    divider = 2 ** (LAG_PRODUCT_SHIFT + LAG_BLOCK_SHIFT)
    for a, b in ((0, 0), (1, 1), (0, 1)):
        for m in range(-FULL_LAG, FULL_LAG + 1):
            value = scale ** 2 * statistics.lag(a, b, m) * lag_count(m) * blocks / divider
            lags[(a, b, m)] = to_word(value)
    for word in list(taps.values()) + list(lags.values()):
        for part in word:
            if abs(part) >= 1 << (ESTIMATE_WIDTH - 1):
                print("check_banded: estimate word %d exceeds 24 bits" % part)
                sys.exit(2)
    return taps, lags


# Normalize and build the system as the solver does

class System:
    def __init__(self, taps, lags):
        self.diagonal = max(lags[(0, 0, 0)][0], lags[(1, 1, 0)][0])
        if self.diagonal <= 0:
            print("check_banded: diagonal %d is not positive" % self.diagonal)
            sys.exit(2)
        self.exponent = self.diagonal.bit_length() - 1 - NORMAL_MSB
        self.lags = {key: self.normalize_word(word) for key, word in lags.items()}
        self.rhs_words = []
        for i in range(TAPS):
            antenna, position = divmod(i, WINDOW)
            tap, phase = divmod(position, 2)
            self.rhs_words.append(self.normalize_word(taps[(2 * antenna + phase, tap)]))
        self.rhs = np.array([complex(*word) for word in self.rhs_words])

    def normalize(self, value):
        if self.exponent >= 0:
            return sat(rnd(value, self.exponent), NORMAL_WIDTH)
        return sat(value * 2 ** -self.exponent, NORMAL_WIDTH)

    def normalize_word(self, word):
        return (self.normalize(word[0]), self.normalize(word[1]))

    def entry(self, i, j, full):
        a, u = divmod(i, WINDOW)
        b, v = divmod(j, WINDOW)
        d = v - u
        if a == b:
            if abs(d) > (FULL_LAG if full else BAND):
                return None
            re, im = self.lags[(a, a, abs(d))]
            return (re, im) if d >= 0 else (re, -im)
        low, high = (-FULL_LAG, FULL_LAG) if full else CROSS_BAND
        if a == 0:
            if not low <= d <= high:
                return None
            return self.lags[(0, 1, d)]
        if not low <= -d <= high:
            return None
        re, im = self.lags[(0, 1, -d)]
        return (re, -im)

    def matrix(self, full):
        matrix = np.zeros((TAPS, TAPS), dtype=complex)
        for i in range(TAPS):
            for j in range(TAPS):
                value = self.entry(i, j, full)
                if value is not None:
                    matrix[i, j] = complex(*value)
        return matrix

    def loaded_diagonals(self, loading):
        load = rnd(self.normalize(self.diagonal) * loading, 8)
        return [max(self.lags[(a, a, 0)][0] + load, DIAGONAL_FLOOR) for a in range(2)], load

    def loaded_matrix(self, loading, full=False):
        matrix = self.matrix(full)
        diagonals, _ = self.loaded_diagonals(loading)
        for i in range(TAPS):
            matrix[i, i] = diagonals[i // WINDOW]
        return matrix


# Run the solver's sweeps in its own fixed point

def fixed_point_solve(system, loading, sweeps):
    diagonals, _ = system.loaded_diagonals(loading)
    reciprocals = [(1 << RECIPROCAL_BITS) // d for d in diagonals]
    entries = []
    for i in range(TAPS):
        row = [(j, system.entry(i, j, False)) for j in range(TAPS) if j != i]
        entries.append([(j, value) for j, value in row if value is not None])
    iterate = [(0, 0)] * TAPS
    saturated = False
    for _ in range(sweeps):
        for i in range(TAPS):
            acc_re, acc_im = system.rhs_words[i]
            for j, (a_re, a_im) in entries[i]:
                w_re, w_im = iterate[j]
                acc_re = sat(acc_re - rnd(a_re * w_re - a_im * w_im, ITERATE_FRACTION), ACCUMULATOR_WIDTH)
                acc_im = sat(acc_im - rnd(a_re * w_im + a_im * w_re, ITERATE_FRACTION), ACCUMULATOR_WIDTH)
            reciprocal = reciprocals[i // WINDOW]
            parts = []
            for part in (acc_re, acc_im):
                value = rnd(part * reciprocal, RECIPROCAL_SHIFT)
                if sat(value, ITERATE_WIDTH) != value:
                    saturated = True
                parts.append(sat(value, ITERATE_WIDTH))
            iterate[i] = tuple(parts)
    if saturated:
        return None

    # Form the coefficient file and return its conjugate, which the lanes apply
    weights = []
    for re, im in iterate:
        v_re = sat(sat(rnd(re, COEFFICIENT_SHIFT), COEFFICIENT_WIDTH), COEFFICIENT_WIDTH)
        v_im = sat(-sat(rnd(im, COEFFICIENT_SHIFT), COEFFICIENT_WIDTH), COEFFICIENT_WIDTH)
        weights.append(complex(v_re, -v_im))
    return np.array(weights)


# Run Gauss-Seidel in floating point

def float_sweeps(matrix, rhs, count):
    weights = np.zeros(TAPS, dtype=complex)
    residuals = []
    saturated_at = None
    rhs_norm = np.linalg.norm(rhs)
    for sweep in range(1, count + 1):
        for i in range(TAPS):
            acc = rhs[i] - matrix[i] @ weights + matrix[i, i] * weights[i]
            weights[i] = acc / matrix[i, i].real
        residuals.append(np.linalg.norm(matrix @ weights - rhs) / rhs_norm)
        peak = max(np.max(np.abs(weights.real)), np.max(np.abs(weights.imag)))
        if saturated_at is None and peak >= ITERATE_LIMIT:
            saturated_at = sweep
    return residuals, saturated_at


def iteration_radius(matrix):
    lower = np.tril(matrix)
    upper = np.triu(matrix, 1)
    return max(abs(np.linalg.eigvals(-np.linalg.solve(lower, upper))))


def relative_min_eigenvalue(matrix):
    scale = 1 / np.sqrt(np.diag(matrix).real)
    return np.linalg.eigvalsh(matrix * np.outer(scale, scale)).min()


# Check one channel

def check_channel(name, args):
    channel = CHANNELS[name]
    print("check_banded: %s, %s" % (name, channel["text"]), flush=True)
    for antenna, paths in enumerate(channel["paths"]):
        described = ", ".join("%.2f at %+.0f deg at u=%d" % (abs(g), math.degrees(np.angle(g)), u) for u, g in paths)
        print("  antenna %d: %s" % (antenna, described))

    # Form the statistics and the slot estimate
    statistics = Statistics(channel, args.snr_db)
    taps, lags = estimate_words(statistics, args.level_dbfs, args.blocks)
    system = System(taps, lags)
    diagonals = [system.lags[(a, a, 0)][0] for a in range(2)]
    print("  slot estimate of %d blocks at %.1f dBFS: D = %d, E = %d, R00[0] = %d, R11[0] = %d after normalization"
          % (args.blocks, args.level_dbfs, system.diagonal, system.exponent, diagonals[0], diagonals[1]))
    outside = max(abs(complex(*system.lags[(0, 0, m)])) for m in range(BAND + 1, FULL_LAG + 1))
    print("  largest R00 lag beyond the band: %.3f of R00[0]" % (outside / diagonals[0]))

    # Take the references with every lag
    optimum = statistics.optimum_sinr()
    full_matrix = system.loaded_matrix(0, full=True)
    full_relative = relative_min_eigenvalue(full_matrix)
    full_sinr = statistics.sinr(np.linalg.solve(full_matrix, system.rhs))
    matched = statistics.sinr(system.rhs)
    print("  full MMSE (exact window covariance) %.2f dB, matched filter %.2f dB" % (decibels(optimum), decibels(matched)))
    print("  solver's matrix with every lag at L = 0: smallest eigenvalue %.3f of the diagonal, %.2f dB"
          % (full_relative, decibels(full_sinr)), flush=True)

    # Sweep the loading over the banded matrix
    print("  %4s %6s %9s %8s %9s %9s %9s %10s %10s %10s" % (
        "L", "Ld", "eig/diag", "GS rho", "res 4", "res 12", "sat sweep", "banded dB", "full+L dB", "S=%d dB" % args.sweeps))
    results = {}
    for loading in sorted(set(LOADINGS + (args.loading,))):
        matrix = system.loaded_matrix(loading)
        _, load = system.loaded_diagonals(loading)
        relative = relative_min_eigenvalue(matrix)
        radius = iteration_radius(matrix)
        if (relative > 0) != (radius < 1):
            print("check_banded: eigenvalue %.4f and Gauss-Seidel radius %.4f disagree at L = %d"
                  % (relative, radius, loading))
            sys.exit(2)
        residuals, saturated_at = float_sweeps(matrix, system.rhs, FLOAT_SWEEPS)
        banded = statistics.sinr(np.linalg.solve(matrix, system.rhs))
        loaded_full = statistics.sinr(np.linalg.solve(system.loaded_matrix(loading, full=True), system.rhs))
        fixed = fixed_point_solve(system, loading, args.sweeps)

        # Bracket the banded figure when the sweeps never reach those weights
        banded_text = "%.2f" % decibels(banded) if radius < 1 else "(%.2f)" % decibels(banded)
        fixed_text = "saturated" if fixed is None else "%.2f" % decibels(statistics.sinr(fixed))
        print("  %4d %6d %9.3f %8.4f %9.1e %9.1e %9s %10s %10.2f %10s" % (
            loading, load, relative, radius, residuals[3], residuals[11], saturated_at or "-",
            banded_text, decibels(loaded_full), fixed_text), flush=True)
        results[loading] = (relative, radius, banded, loaded_full)

    # Run the largest sweep count at the judged loading
    fixed_max = fixed_point_solve(system, args.loading, MAX_SWEEPS)
    if fixed_max is None:
        outcome = "saturated, not loaded"
    else:
        outcome = "loaded, %.2f dB" % decibels(statistics.sinr(fixed_max))
    print("  fixed point at L = %d with S = %d: %s" % (args.loading, MAX_SWEEPS, outcome))

    # Judge the banded design at the judged loading
    relative, radius, banded, loaded_full = results[args.loading]
    loss = decibels(optimum) - decibels(banded)
    failures = []
    if relative <= 0:
        failures.append("banded matrix indefinite at L = %d (smallest eigenvalue %.3f of the diagonal, "
                        "Gauss-Seidel radius %.3f)" % (args.loading, relative, radius))
    elif loss > LOSS_LIMIT_DB:
        failures.append("banded weights at L = %d lose %.2f dB against full MMSE (%.2f against %.2f dB, "
                        "and every lag at the same loading gives %.2f dB)"
                        % (args.loading, loss, decibels(banded), decibels(optimum), decibels(loaded_full)))
    for failure in failures:
        print("  FAIL %s: %s" % (name, failure))
    if not failures:
        print("  pass %s: positive definite at L = %d (%.3f), loss %.2f dB against full MMSE"
              % (name, args.loading, relative, loss))
    print(flush=True)
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Check the banded covariance against full MMSE")
    parser.add_argument("channels", nargs="*", help="channels to check: %s (default: %s)"
                        % (", ".join(CHANNELS), ", ".join(DESIGN_CHANNELS)))
    parser.add_argument("--loading", type=int, default=RESET_LOADING, help="loading L to judge (default: reset value)")
    parser.add_argument("--sweeps", type=int, default=RESET_SWEEPS, help="sweeps of the fixed-point solve")
    parser.add_argument("--snr-db", type=float, default=15.0, help="SNR per antenna")
    parser.add_argument("--level-dbfs", type=float, default=-12.0, help="received level")
    parser.add_argument("--blocks", type=int, default=9, help="blocks in the estimate")
    args = parser.parse_args()
    names = args.channels or DESIGN_CHANNELS
    if not 0 <= args.loading <= 255:
        parser.error("loading must lie in 0 to 255")
    if not 1 <= args.sweeps <= MAX_SWEEPS:
        parser.error("sweeps must lie in 1 to %d" % MAX_SWEEPS)
    if args.blocks < 1:
        parser.error("blocks must be at least 1")
    for name in names:
        if name not in CHANNELS:
            parser.error("unknown channel %s" % name)

    start = time.time()
    print("check_banded: band of %d half-chips, SNR %.1f dB, judged at L = %d, limit %.1f dB"
          % (BAND, args.snr_db, args.loading, LOSS_LIMIT_DB), flush=True)
    failed = [name for name in names if not check_channel(name, args)]
    elapsed = time.time() - start
    if failed:
        print("check_banded: FAIL (%s) in %.1f s" % (", ".join(failed), elapsed))
        sys.exit(1)
    print("check_banded: PASS (%s) in %.1f s" % (", ".join(names), elapsed))


if __name__ == "__main__":
    main()
