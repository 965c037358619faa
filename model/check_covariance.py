#!/usr/bin/env python3
# Full covariance check

import argparse
import math
import os
import shutil
import subprocess
import sys
import time

# Pin the linear algebra to one thread so that runs repeat exactly
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_model  # noqa: E402
import gen_case  # noqa: E402

TAPS = 64
WINDOW = 32
CENTER = 16
CHIPS_PER_BLOCK = gen_case.CHIPS_PER_BLOCK
SLOT_BLOCKS = 9
SWEEPS = 12
RESET_LOADING = 128
SMALL_LOADING = 8
SNR_DB = 15.0
LEVEL_DBFS = -12.0

# The product rounding's mean error of 1/8 LSB per product adds the same
# (1 + j sign(m)) pattern to every lag word, whose most negative eigenvalue at
# -12 dBFS is about 0.01 of the diagonal; the normalization adds at most 0.002.
MODEL_TOLERANCE = 0.02
STATISTICS_TOLERANCE = 0.004

# Weights of the 12-sweep solve against the exact MMSE weights, in dB of SINR.
# Loading alone costs up to 0.4 dB at L = 8 and 6.1 dB at L = 128 (four paths)
# when the matrix is the window's own covariance.
SMALL_LOADING_MARGIN_DB = 1.0
RESET_LOADING_MARGIN_DB = 6.5

# Paths per antenna as (half-chip position u in the window, gain). Position 16
# is tap o = 8, where a path with no delay appears, so positions 0 to 31 hold
# paths from 8 chips before to 7.5 chips after the frame timing. The second
# antenna sees the same positions at other phases.
SECOND_PHASES = (0, 120, -100, 40)


def both_antennas(positions, gains=None):
    gains = gains or [1.0] * len(positions)
    return [
        [(u, complex(g)) for u, g in zip(positions, gains)],
        [(u, g * gen_case.polar(1.0, phase)) for u, g, phase in zip(positions, gains, SECOND_PHASES)],
    ]


CHANNELS = {
    "odd": {
        "text": "three paths at odd half-chip delays (1, 3 and 7 half-chips after the frame timing)",
        "paths": both_antennas((17, 19, 23), (1.0, 0.7, 0.5)),
    },
    "edge": {
        "text": "two equal paths 15 chips apart, 8 chips before and 7 chips after the frame timing (the window's edges)",
        "paths": both_antennas((0, 30)),
    },
    "fourpath": {
        "text": "four equal paths 5 chips apart at taps 0, 5, 10 and 15",
        "paths": both_antennas((0, 10, 20, 30)),
    },
    "twopath": {
        "text": "two equal paths 10 chips apart at taps 3 and 13",
        "paths": both_antennas((6, 26)),
    },
    "workload": {
        "text": "the workload case's channel (paths at 0, 3 and 8 half-chips)",
        "paths": [[(CENTER + delay, complex(gain)) for delay, gain in paths] for paths in gen_case.CASES["workload"]["paths"]],
    },
}
CHANNEL_ORDER = ["odd", "edge", "fourpath", "twopath", "workload"]


def decibels(value):
    return 10 * math.log10(value) if value > 0 else float("-inf")


def round_half_up(value):
    return math.floor(value + 0.5)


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
        for offset, tap in PULSE.items():
            response[offset + position - CENTER] = response.get(offset + position - CENTER, 0) + gain * tap
    return response


# Form the expected statistics of the window for unit-power chips

class Statistics:
    def __init__(self, channel, snr_db):
        self.responses = [chip_response(paths) for paths in channel["paths"]]
        reach = max(abs(t) for response in self.responses for t in response)
        self.chips = range(-(reach + WINDOW) // 2 - 2, (reach + WINDOW) // 2 + 3)
        self.signal_power = [sum(self.lag_signal(a, a, 0, p) for p in (0, 1)).real / 2 for a in range(2)]
        self.noise = [power / 10 ** (snr_db / 10) for power in self.signal_power]

        # Take the window at output chip 0, whose first sample is the even one
        self.mixing = np.zeros((TAPS, len(self.chips)), dtype=complex)
        for i in range(TAPS):
            antenna, position = divmod(i, WINDOW)
            for column, chip in enumerate(self.chips):
                self.mixing[i, column] = self.responses[antenna].get(position - CENTER - 2 * chip, 0)
        self.desired = self.mixing[:, list(self.chips).index(0)]
        self.covariance = self.mixing @ self.mixing.conj().T + np.diag([self.noise[i // WINDOW] for i in range(TAPS)])

    def lag_signal(self, a, b, m, phase):
        return complex(sum(self.responses[a].get(phase - 2 * k, 0) * np.conj(self.responses[b].get(phase + m - 2 * k, 0))
                           for k in self.chips))

    def lag(self, a, b, m, phases=(0, 1)):
        total = sum(self.lag_signal(a, b, m, p) for p in phases) / len(phases)
        if a == b and m == 0:
            total += self.noise[a]
        return total

    def sinr(self, weights):
        gain = abs(np.vdot(weights, self.desired)) ** 2
        total = np.vdot(weights, self.covariance @ weights).real
        return gain / (total - gain)

    def optimum_sinr(self):
        gamma = np.vdot(self.desired, np.linalg.solve(self.covariance, self.desired)).real
        return gamma / (1 - gamma)


# Lag words in the estimator's order

LAG_WORDS = [(0, 0, m) for m in range(32)] + [(1, 1, m) for m in range(32)] + [(0, 1, m) for m in range(32)] + [(1, 0, m) for m in range(1, 32)]


def expected_estimate(statistics, level_dbfs, blocks, phases=(0, 1)):
    """Slot estimate words from the statistics: 24-bit taps and lag words, before the freeze."""
    received = [s + n for s, n in zip(statistics.signal_power, statistics.noise)]
    scale = math.sqrt(gen_case.FULL_SCALE_POWER * 10 ** (level_dbfs / 10) / (sum(received) / len(received)))
    params = gen_case.CASES["workload"]
    chip_power = 4 * params["pilot_amplitude"] ** 2 + 4 * sum(a * a for a in params["code_amplitudes"])
    pilot_share = 2 * params["pilot_amplitude"] / math.sqrt(chip_power)
    live = np.zeros((191, 2), dtype=np.int64)
    for s in range(4):
        antenna, phase = divmod(s, 2)
        for o in range(16):
            value = scale * pilot_share * statistics.responses[antenna].get(2 * o + phase - CENTER, 0) * (CHIPS_PER_BLOCK - abs(o - 8)) * blocks
            live[16 * s + o] = (round_half_up(value.real), round_half_up(value.imag))

    # Products per block: both phases over 512 - m samples, or the even phase alone over 256
    for word, (a, b, m) in enumerate(LAG_WORDS):
        count = 2 * CHIPS_PER_BLOCK - m if len(phases) == 2 else sum(1 for c in range(CHIPS_PER_BLOCK) if 2 * c + m < 2 * CHIPS_PER_BLOCK)
        value = scale ** 2 * statistics.lag(a, b, m, phases) * count * blocks / 32
        live[64 + word] = (round_half_up(value.real), round_half_up(value.imag))
    assert np.abs(live).max() < 1 << 23
    return live


def window_matrix(statistics, loading):
    """Covariance with the lag taken at the phase of each row's tap, loaded as the solver loads."""
    matrix = np.zeros((TAPS, TAPS), dtype=complex)
    for i in range(TAPS):
        for j in range(TAPS):
            a, u = divmod(i, WINDOW)
            b, v = divmod(j, WINDOW)
            m = v - u
            matrix[i, j] = statistics.lag(a, b, m, (u % 2,)) if m >= 0 else np.conj(statistics.lag(b, a, -m, (v % 2,)))
    diagonal = max(matrix[0, 0].real, matrix[WINDOW, WINDOW].real)
    return matrix + np.eye(TAPS) * diagonal * loading / 256


def frozen_matrix(frozen):
    lags = frozen["lags"]
    return np.array([[complex(*check_model.lag_value(lags, i // 32, j // 32, j % 32 - i % 32)) for j in range(TAPS)] for i in range(TAPS)])


def relative_min_eigenvalue(matrix):
    scale = 1 / np.sqrt(np.diag(matrix).real)
    return np.linalg.eigvalsh(matrix * np.outer(scale, scale)).min()


def design_solve(frozen, loading, sweeps=SWEEPS):
    """Weights of the design's fixed-point solve from a zero iterate, or None when it saturates."""
    config = {"loading": loading, "sweeps": sweeps, "amp": 256}
    _, ok, _, _, _, iterate = check_model.solve_reference(frozen, config, 9, [(0, 0)] * TAPS)
    return np.array([complex(*w) for w in iterate]) if ok else None


# Run the model on generated samples of the channel

def model_estimate(name, channel, loadings, model, build):
    params = {
        "purpose": "the full covariance on %s" % channel["text"],
        "kind": "downlink",
        "seed": 11 + CHANNEL_ORDER.index(name) if name in CHANNEL_ORDER else 11,
        "blocks": SLOT_BLOCKS + 1,
        "code_number": 48,
        "paths": [[(u - CENTER, g) for u, g in paths] for paths in channel["paths"]],
        "pilot_amplitude": gen_case.CASES["workload"]["pilot_amplitude"],
        "code_amplitudes": gen_case.CASES["workload"]["code_amplitudes"],
        "snr_db": SNR_DB,
        "level_dbfs": LEVEL_DBFS,
        "loading": RESET_LOADING,
        "sweeps": SWEEPS,
        "amp": 256,
    }
    case_name = "covariance_" + name
    gen_case.CASES[case_name] = params
    root = os.path.join(build, "covariance")
    gen_case.write_case(case_name, root, model)
    folder = os.path.join(root, case_name)
    config_path = os.path.join(folder, "config.hex")
    with open(config_path) as file:
        header, word = file.read().split("\n")[:2]
    word = int(word, 16)

    frozen = None
    weights = {}
    for loading in loadings:
        with open(config_path, "w") as file:
            file.write("%s\n%09x\n" % (header, word & ~(0xFF << 14) | loading << 14))
        dump = os.path.join(build, "dump", "%s_L%d" % (case_name, loading))
        os.makedirs(dump, exist_ok=True)
        result = subprocess.run([model, "-d", dump, "-o", dump, folder], capture_output=True, text=True)
        if result.returncode != 0:
            raise RuntimeError("model exit %d: %s" % (result.returncode, result.stderr.strip()))

        # Read the slot-0 freeze and the slot-0 solve's last iterate
        if frozen is None:
            frozen = read_frozen(os.path.join(dump, "freeze.txt"), SLOT_BLOCKS)
        iterate = {}
        status = None
        for fields in check_model.read_lines(os.path.join(dump, "solve.txt")):
            if fields[0] != "1":
                continue
            if fields[1] == "w%d" % SWEEPS:
                value = int(fields[3], 16)
                iterate[int(fields[2], 16)] = complex(check_model.signed(value & 0xFFFF, 16), check_model.signed(value >> 16, 16))
            if fields[1] == "status":
                status = fields[3]
        weights[loading] = np.array([iterate[i] for i in range(TAPS)]) if status == "ok" else None
    shutil.rmtree(folder, ignore_errors=True)
    return frozen, weights


def read_frozen(path, block):
    lags = [None] * 127
    for fields in check_model.read_lines(path):
        if int(fields[0], 16) != block or fields[1] != "F":
            continue
        value = int(fields[3], 16)
        lags[int(fields[2], 16) - 128] = (check_model.signed(value & 0xFFFF, 16), check_model.signed(value >> 16, 16))
    if None in lags:
        raise RuntimeError("freeze dump lacks the lag words of block %d" % block)
    return {"lags": lags}


# Build the old banded, even-phase matrix as a rejected input

def banded_matrix(statistics):
    live = expected_estimate(statistics, LEVEL_DBFS, SLOT_BLOCKS, phases=(0,))
    frozen = freeze(live)
    matrix = frozen_matrix(frozen)
    for i in range(TAPS):
        for j in range(TAPS):
            d = j % 32 - i % 32
            if (i // 32 == j // 32 and abs(d) > 15) or (i // 32 == 0 < j // 32 and not -15 <= d <= 16) or \
                    (i // 32 == 1 > j // 32 and not -16 <= d <= 15):
                matrix[i, j] = 0
    return matrix, frozen


def freeze(live):
    _, frozen = check_model.freeze_reference(live, SLOT_BLOCKS)
    return frozen


def float_solve(matrix, frozen, loading):
    """Exact solution of the loaded system, as the sweeps would reach if they converged."""
    rhs = np.array([complex(*frozen["taps"][16 * (2 * (i // 32) + i % 2) + (i % 32) // 2]) for i in range(TAPS)])
    load = check_model.rnd(max(frozen["lags"][0][0], frozen["lags"][32][0]) * loading, 8)
    loaded = matrix.copy()
    for i in range(TAPS):
        loaded[i, i] = max(frozen["lags"][32 * (i // 32)][0] + load, 4096)
    return loaded, np.linalg.solve(loaded, rhs)


def gauss_seidel_radius(loaded):
    lower = np.tril(loaded)
    upper = np.triu(loaded, 1)
    return max(abs(np.linalg.eigvals(-np.linalg.solve(lower, upper))))


def judge(label, relative, tolerance, sinr_small, sinr_reset, optimum):
    """Return the failures of one matrix against the limits."""
    failures = []
    if relative < -tolerance:
        failures.append("%s: smallest eigenvalue %.4f of the diagonal, below -%.3f" % (label, relative, tolerance))
    for loading, sinr, margin in ((SMALL_LOADING, sinr_small, SMALL_LOADING_MARGIN_DB), (RESET_LOADING, sinr_reset, RESET_LOADING_MARGIN_DB)):
        if sinr is None:
            failures.append("%s: the solve at L = %d saturates" % (label, loading))
        elif decibels(optimum) - decibels(sinr) > margin:
            failures.append("%s: weights at L = %d give %.2f dB, more than %.1f dB below the exact MMSE's %.2f dB"
                            % (label, loading, decibels(sinr), margin, decibels(optimum)))
    return failures


def check_channel(name, model, build, table):
    channel = CHANNELS[name]
    print("check_covariance: %s, %s" % (name, channel["text"]), flush=True)
    statistics = Statistics(channel, SNR_DB)
    optimum = statistics.optimum_sinr()

    # Build the matrix from the statistics at both phases
    frozen_expected = freeze(expected_estimate(statistics, LEVEL_DBFS, SLOT_BLOCKS))
    matrix_expected = frozen_matrix(frozen_expected)
    relative_expected = relative_min_eigenvalue(matrix_expected)
    solved = {}
    for loading in (SMALL_LOADING, RESET_LOADING):
        weights = design_solve(frozen_expected, loading)
        solved[loading] = None if weights is None else statistics.sinr(weights)

    # Build it from the model's integer estimate of generated samples
    frozen_model, model_weights = model_estimate(name, channel, (SMALL_LOADING, RESET_LOADING), model, build)
    matrix_model = frozen_matrix(frozen_model)
    relative_model = relative_min_eigenvalue(matrix_model)
    model_sinr = {loading: None if w is None else statistics.sinr(w) for loading, w in model_weights.items()}

    def text(sinr):
        return "saturated" if sinr is None else "%.2f" % decibels(sinr)

    # Take the lag at each row's phase instead, for comparison only
    phase_specific = {loading: statistics.sinr(np.linalg.solve(window_matrix(statistics, loading), statistics.desired))
                      for loading in (SMALL_LOADING, RESET_LOADING)}

    print("  smallest eigenvalue against the diagonal at L = 0: statistics %.4f, model estimate %.4f"
          % (relative_expected, relative_model))
    print("  lag taken at each row's phase (not the design): %.2f dB at L = %d, %.2f dB at L = %d"
          % (decibels(phase_specific[SMALL_LOADING]), SMALL_LOADING, decibels(phase_specific[RESET_LOADING]), RESET_LOADING))
    print("  SINR in dB: exact MMSE %.2f, statistics at L = %d %s and L = %d %s, model at L = %d %s and L = %d %s"
          % (decibels(optimum), SMALL_LOADING, text(solved[SMALL_LOADING]), RESET_LOADING, text(solved[RESET_LOADING]),
             SMALL_LOADING, text(model_sinr[SMALL_LOADING]), RESET_LOADING, text(model_sinr[RESET_LOADING])), flush=True)
    table.append((name, relative_expected, relative_model, decibels(optimum), model_sinr, phase_specific))

    failures = judge("statistics", relative_expected, STATISTICS_TOLERANCE, solved[SMALL_LOADING], solved[RESET_LOADING], optimum)
    failures += judge("model estimate", relative_model, MODEL_TOLERANCE, model_sinr[SMALL_LOADING], model_sinr[RESET_LOADING], optimum)
    for failure in failures:
        print("  FAIL %s %s" % (name, failure))
    return not failures


def check_banded_rejected():
    """The old banded, even-phase matrix of four paths must fail the same judgement."""
    statistics = Statistics(CHANNELS["fourpath"], SNR_DB)
    matrix, frozen = banded_matrix(statistics)
    relative = relative_min_eigenvalue(matrix)
    sinr = {}
    for loading in (SMALL_LOADING, RESET_LOADING):
        loaded, weights = float_solve(matrix, frozen, loading)
        sinr[loading] = statistics.sinr(weights) if gauss_seidel_radius(loaded) < 1 else None
    failures = judge("banded", relative, MODEL_TOLERANCE, sinr[SMALL_LOADING], sinr[RESET_LOADING], statistics.optimum_sinr())
    print("check_covariance: the banded even-phase matrix of fourpath, smallest eigenvalue %.4f, rejected for: %s"
          % (relative, "; ".join(failures) or "nothing"), flush=True)
    return bool(failures)


def main():
    parser = argparse.ArgumentParser(description="Check the full covariance against the exact MMSE weights")
    parser.add_argument("--model", required=True)
    parser.add_argument("--build", required=True, help="scratch folder")
    parser.add_argument("channels", nargs="*", help="channels to check (default: all)")
    args = parser.parse_args()
    names = args.channels or CHANNEL_ORDER
    for name in names:
        if name not in CHANNELS:
            parser.error("unknown channel %s" % name)

    start = time.time()
    print("check_covariance: %d-block slot at %.1f dBFS and %.1f dB SNR, %d sweeps, eigenvalue tolerance %.3f (model) "
          "and %.3f (statistics), margins %.1f dB at L = %d and %.1f dB at L = %d"
          % (SLOT_BLOCKS, LEVEL_DBFS, SNR_DB, SWEEPS, MODEL_TOLERANCE, STATISTICS_TOLERANCE,
             SMALL_LOADING_MARGIN_DB, SMALL_LOADING, RESET_LOADING_MARGIN_DB, RESET_LOADING), flush=True)
    rejected = check_banded_rejected()
    table = []
    failed = [name for name in names if not check_channel(name, args.model, args.build, table)]

    print("check_covariance: %-9s %9s %9s %7s %9s %9s %9s %9s" % ("channel", "eig stat", "eig model", "MMSE", "L=%d" % SMALL_LOADING,
                                                               "L=%d" % RESET_LOADING, "row L=%d" % SMALL_LOADING, "row L=%d" % RESET_LOADING))
    for name, relative_expected, relative_model, optimum, model_sinr, phase_specific in table:
        cells = ["saturated" if model_sinr[L] is None else "%.2f" % decibels(model_sinr[L]) for L in (SMALL_LOADING, RESET_LOADING)]
        cells += ["%.2f" % decibels(phase_specific[L]) for L in (SMALL_LOADING, RESET_LOADING)]
        print("check_covariance: %-9s %9.4f %9.4f %7.2f %9s %9s %9s %9s" % (name, relative_expected, relative_model, optimum, *cells))
    if not rejected:
        failed.append("banded matrix not rejected")
    elapsed = time.time() - start
    if failed:
        print("check_covariance: FAIL (%s) in %.1f s" % (", ".join(failed), elapsed))
        return 1
    print("check_covariance: PASS (%s) in %.1f s" % (", ".join(names), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
