#!/usr/bin/env python3
# Covariance and solver check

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
CASE_BLOCKS = 10
SLOT_BLOCKS = range(2, 10)
SWEEPS = 12
FIRST_SWEEPS = 3
LOADINGS = (4, 8, 16, 32, 64, 128)
CHECKED_LOADING = 32
SNR_DB = 15.0
LEVEL_DBFS = -12.0

# Exact Gram matrices pass as positive semidefinite down to this relative
# eigenvalue, which is float error only
GRAM_TOLERANCE = 1e-9

# Slot weights of the 12-sweep solve on the expected estimate against the exact MMSE
# weights, in dB of SINR, at the checked loading. The loading alone costs up to 2.9 dB
# there (four paths 5 chips apart), and under 0.8 dB on the other channels.
MARGIN_DB = 3.0

# Swept weights against the exact solution of the same fixed-point system
CONVERGED_DB = 0.5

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




def normalized_matrix(words):
    """The solver's 64 x 64 matrix from normalized lag words, unknowns i = 32 a + 2 o + p."""
    position = [(2 * (i // 32) + i % 2, i % 32 // 2) for i in range(TAPS)]
    matrix = np.zeros((TAPS, TAPS), dtype=complex)
    for i, (s, o) in enumerate(position):
        for j, (r, column) in enumerate(position):
            matrix[i, j] = complex(*check_model.matrix_entry(words, s, r, column - o))
    return matrix


def loaded_matrix(matrix, system, loading):
    load = check_model.rnd(system["diagonal"] * loading, 8)
    loaded = matrix.copy()
    for i in range(TAPS):
        s = 2 * (i // 32) + i % 2
        loaded[i, i] = max(system["words"][5 * s][0] + load, 4096)
    return loaded


def smallest_eigenvalue(matrix, reference):
    return np.linalg.eigvalsh((matrix + matrix.conj().T) / 2).min() / reference


def rounding_bound(blocks, exponent):
    """Largest error of any normalized lag word against the exact sum, as a complex magnitude."""
    block_part = blocks * 0.5 * 2.0 ** -exponent
    normalize_part = 0.5 if exponent > 0 else 0.0
    return math.sqrt(2) * (block_part + normalize_part)


def exact_words(samples, blocks, exponent):
    """Exact lag sums of the blocks scaled as the normalized words, without rounding."""
    words = {}
    for word in check_model.KEPT_WORDS:
        d, s, r = word // 16, word // 4 % 4, word % 4
        total = 0
        for block in blocks:
            x = samples[256 * block:256 * block + 256]
            total += np.sum(x[:256 - d, s] * np.conj(x[d:, r]))
        value = total / 2.0 ** (4 + exponent)
        words[word] = (value.real, value.imag)
    return words


def sinr_db(statistics, iterate):
    if iterate is None:
        return None
    return decibels(statistics.sinr(np.array([complex(*w) for w in iterate])))


def exact_solution(loaded, h):
    return [(w.real, w.imag) for w in np.linalg.solve(loaded, np.array([complex(*v) for v in h]))]


def tap_size(v):
    big, small = max(abs(v[0]), abs(v[1])), min(abs(v[0]), abs(v[1]))
    return big + small // 2


def first_weights_h(h):
    largest = max(tap_size(v) for v in h)
    return [(0, 0) if 16 * tap_size(v) < 6 * largest else v for v in h]


def expected_estimate(statistics, blocks, phase_summed=False):
    """Estimate words that the statistics give for the blocks: taps and 4-bit rounded lag sums.

    With phase_summed, each word takes the half-chip lag averaged over both phases instead,
    as the first revision of the estimator did."""
    received = [s + n for s, n in zip(statistics.signal_power, statistics.noise)]
    scale = math.sqrt(gen_case.FULL_SCALE_POWER * 10 ** (LEVEL_DBFS / 10) / (sum(received) / len(received)))
    params = gen_case.CASES["workload"]
    chip_power = 4 * params["pilot_amplitude"] ** 2 + 4 * sum(a * a for a in params["code_amplitudes"])
    pilot_share = 2 * params["pilot_amplitude"] / math.sqrt(chip_power)
    estimate = {"taps": np.zeros((64, 2), dtype=np.int64), "lags": np.zeros((256, 2), dtype=np.int64)}
    for s in range(4):
        antenna, phase = divmod(s, 2)
        for o in range(16):
            value = scale * pilot_share * statistics.desired[32 * antenna + 2 * o + phase] * (CHIPS_PER_BLOCK - abs(o - 8)) * blocks
            estimate["taps"][16 * s + o] = (round_half_up(value.real), round_half_up(value.imag))
    for word in check_model.KEPT_WORDS:
        d, s, r = word // 16, word // 4 % 4, word % 4
        if phase_summed:
            lag = statistics.lag(s // 2, r // 2, 2 * d + r % 2 - s % 2)
        else:
            lag = statistics.covariance[32 * (s // 2) + s % 2, 32 * (r // 2) + 2 * d + r % 2]
        value = scale ** 2 * lag * (CHIPS_PER_BLOCK - d) * blocks / 16
        estimate["lags"][word] = (round_half_up(value.real), round_half_up(value.imag))
    assert np.abs(estimate["lags"]).max() < 1 << 23
    return estimate


def statistics_rows(judge, name, statistics, optimum):
    """The design's solves on the expected estimates: block 0 with its zeroing and 3 sweeps, slot 0 with 12."""
    rows = {}
    for label, blocks, sweeps in (("block 0", 1, FIRST_SWEEPS), ("slot 0", len(SLOT_BLOCKS), SWEEPS)):
        estimate = expected_estimate(statistics, blocks)
        _, system = check_model.normalized_system(estimate)
        system["estimate"] = estimate
        h = [system["taps"][16 * (2 * (i // 32) + i % 2) + i % 32 // 2] for i in range(TAPS)]
        if sweeps == FIRST_SWEEPS:
            h = first_weights_h(h)
        unloaded = smallest_eigenvalue(normalized_matrix(system["words"]), system["diagonal"])
        bound = TAPS * rounding_bound(blocks, system["exponent"]) / system["diagonal"]
        print("  statistics %s: E = %d, smallest eigenvalue %+.5f of Dn (rounding bound %.5f)"
              % (label, system["exponent"], unloaded, bound), flush=True)
        judge.require(unloaded >= -bound, "%s statistics %s: smallest eigenvalue %.5f of Dn, below -%.5f" % (name, label, unloaded, bound))
        rows["statistics " + label] = judge_system(judge, "%s statistics %s" % (name, label), statistics, system, h, LOADINGS, sweeps)
    swept = rows["statistics slot 0"][CHECKED_LOADING][1]
    judge.require(swept is not None and optimum - swept <= MARGIN_DB,
                  "%s: slot weights on the expected estimate at L = %d are %s dB below the exact MMSE's %.2f dB, margin %.1f dB"
                  % (name, CHECKED_LOADING, "inf" if swept is None else "%.2f" % (optimum - swept), optimum, MARGIN_DB))
    return rows


# Run the model on generated samples of the channel

def model_case(name, channel, model, build):
    params = {
        "purpose": "the covariance on %s" % channel["text"],
        "kind": "downlink",
        "seed": 11 + CHANNEL_ORDER.index(name),
        "blocks": CASE_BLOCKS,
        "code_number": 48,
        "paths": [[(u - CENTER, g) for u, g in paths] for paths in channel["paths"]],
        "pilot_amplitude": gen_case.CASES["workload"]["pilot_amplitude"],
        "code_amplitudes": gen_case.CASES["workload"]["code_amplitudes"],
        "snr_db": SNR_DB,
        "level_dbfs": LEVEL_DBFS,
        "loading": CHECKED_LOADING,
        "sweeps": SWEEPS,
        "amp": 256,
    }
    case_name = "covariance_" + name
    gen_case.CASES[case_name] = params
    root = os.path.join(build, "covariance")
    gen_case.write_case(case_name, root, model)
    return os.path.join(root, case_name)


def run_at_loading(model, folder, build, loading):
    """Run the model at loading L; return its estimates and the iterates it loads, by solve."""
    config_path = os.path.join(folder, "config.hex")
    with open(config_path) as file:
        header, word = file.read().split("\n")[:2]
    word = int(word, 16) & ~(0xFF << 14) | loading << 14
    with open(config_path, "w") as file:
        file.write("%s\n%09x\n" % (header, word))
    dump = os.path.join(build, "dump", "%s_L%d" % (os.path.basename(folder), loading))
    os.makedirs(dump, exist_ok=True)
    result = subprocess.run([model, "-d", dump, "-o", dump, folder], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model exit %d: %s" % (result.returncode, result.stderr.strip()))

    # Read each solve's status and last iterate
    solves = {}
    for fields in check_model.read_lines(os.path.join(dump, "solve.txt")):
        solve = solves.setdefault(int(fields[0]), {"iterate": {}, "last": 0, "status": None})
        if fields[1].startswith("w"):
            sweep = int(fields[1][1:])
            if sweep >= solve["last"]:
                solve["last"] = sweep
                value = int(fields[3], 16)
                solve["iterate"][int(fields[2], 16)] = (check_model.signed(value & 0xFFFF, 16), check_model.signed(value >> 16, 16))
        if fields[1] == "status":
            solve["status"] = fields[3]
    iterates = [[s["iterate"][i] for i in range(TAPS)] if s["status"] == "ok" else None for _, s in sorted(solves.items())]

    # Read the estimates at blocks 0 and 9
    estimates = {}
    for fields in check_model.read_lines(os.path.join(dump, "est.txt")):
        block = int(fields[0], 16)
        if block not in (0, 9):
            continue
        estimate = estimates.setdefault(block, {"taps": np.zeros((64, 2), dtype=np.int64), "lags": np.zeros((256, 2), dtype=np.int64)})
        value = int(fields[3], 16)
        estimate["taps" if fields[1] == "H" else "lags"][int(fields[2], 16)] = (check_model.signed(value & 0xFFFFFF, 24),
                                                                                 check_model.signed(value >> 24, 24))
    return estimates, iterates


LABELS = ("statistics block 0", "statistics slot 0", "block 0", "slot 0", "slot 0 from zero")

# Three sweeps from zero fall up to 1.2 dB short of the exact solution on the expected
# block-0 estimate, whose taps are exact, so that row is reported only. On the
# model's own one-block estimate they reach it or pass it.
CONVERGENCE_LABELS = ("statistics slot 0", "block 0", "slot 0", "slot 0 from zero")


class Judge:
    def __init__(self):
        self.failures = []

    def require(self, ok, text):
        if not ok:
            self.failures.append(text)
            print("  FAIL %s" % text, flush=True)


def judge_system(judge, label, statistics, system, h, loadings, sweeps, iterates=None):
    """Eigenvalues, convergence and SINR of one normalized system at each loading; returns rows by loading."""
    matrix = normalized_matrix(system["words"])
    rows = {}
    for loading in loadings:
        loaded = loaded_matrix(matrix, system, loading)
        eigenvalue = smallest_eigenvalue(loaded, system["diagonal"])
        config = {"loading": loading, "sweeps": sweeps, "amp": 256}
        if iterates is None:
            estimate_lines = check_model.solve_reference(system["estimate"], config, sweeps == FIRST_SWEEPS, [(0, 0)] * TAPS, sweeps)
            iterate = estimate_lines[5] if estimate_lines[1] else None
        else:
            iterate = iterates[loading]
        swept = sinr_db(statistics, iterate)
        exact = sinr_db(statistics, exact_solution(loaded, h))
        rows[loading] = (eigenvalue, swept, exact)
        judge.require(eigenvalue > 0, "%s at L = %d: loaded matrix not positive definite (%.4f of Dn)" % (label, loading, eigenvalue))
    return rows


def check_channel(name, model, build, table):
    channel = CHANNELS[name]
    print("check_covariance: %s, %s" % (name, channel["text"]), flush=True)
    judge = Judge()
    statistics = Statistics(channel, SNR_DB)
    optimum = decibels(statistics.optimum_sinr())

    # Solve the expected estimates of the statistics
    rows = statistics_rows(judge, name, statistics, optimum)

    # Run the model once for each loading
    folder = model_case(name, channel, model, build)
    samples = np.array([[complex(*x) for x in chip] for chip in check_model.read_samples(folder)])
    runs = {loading: run_at_loading(model, folder, build, loading) for loading in LOADINGS}
    estimates = runs[LOADINGS[0]][0]
    for label, block, blocks, sweeps, solve in (("block 0", 0, [0], FIRST_SWEEPS, 0), ("slot 0", 9, list(SLOT_BLOCKS), SWEEPS, 1)):
        diagonal, system = check_model.normalized_system(estimates[block])
        judge.require(system is not None, "%s: D = %d" % (label, diagonal))
        if system is None:
            continue
        system["estimate"] = estimates[block]

        # Compare with the exact Gram matrix of the same samples
        exact = normalized_matrix(exact_words(samples, blocks, system["exponent"]))
        design = normalized_matrix(system["words"])
        gram = smallest_eigenvalue(exact, system["diagonal"])
        bound = TAPS * rounding_bound(len(blocks), system["exponent"]) / system["diagonal"]
        error = np.linalg.norm(design - exact, 2) / system["diagonal"]
        unloaded = smallest_eigenvalue(design, system["diagonal"])
        print("  %s: E = %d, smallest eigenvalue of Dn: exact Gram %+.5f, design %+.5f, rounding %.5f (bound %.5f)"
              % (label, system["exponent"], gram, unloaded, error, bound), flush=True)
        judge.require(gram > -GRAM_TOLERANCE, "%s: exact Gram matrix not positive semidefinite (%.2e)" % (label, gram))
        judge.require(error <= bound, "%s: rounding moves the matrix by %.5f of Dn, above the bound %.5f" % (label, error, bound))
        judge.require(unloaded >= -bound, "%s: smallest eigenvalue %.5f of Dn, below the rounding bound -%.5f" % (label, unloaded, bound))

        # Solve at each loading: the model's own iterates, and the exact solution of the same system
        h = [system["taps"][16 * (2 * (i // 32) + i % 2) + i % 32 // 2] for i in range(TAPS)]
        if block == 0:
            h = first_weights_h(h)
        iterates = {loading: runs[loading][1][solve] for loading in LOADINGS}
        rows[label] = judge_system(judge, "%s %s" % (name, label), statistics, system, h, LOADINGS, sweeps, iterates)
        if block == 9:
            estimated_taps = h
            rows["slot 0 from zero"] = judge_system(judge, "%s slot 0 from zero" % name, statistics, system, h, LOADINGS, sweeps)
    shutil.rmtree(folder, ignore_errors=True)

    # Judge convergence at the checked loading
    for label in LABELS:
        for loading in LOADINGS:
            if label not in rows:
                continue
            _, swept, exact = rows[label][loading]
            print("  %-21s L = %3d: swept %s dB, exact solution of the same system %.2f dB, MMSE %.2f dB"
                  % (label, loading, "saturated" if swept is None else "%.2f" % swept, exact, optimum), flush=True)
    for label in CONVERGENCE_LABELS:
        if label not in rows:
            continue
        swept, exact = rows[label][CHECKED_LOADING][1:]
        judge.require(swept is not None and exact - swept <= CONVERGED_DB,
                      "%s %s: %s sweeps at L = %d end %s dB short of the exact solution"
                      % (name, label, FIRST_SWEEPS if "block" in label else SWEEPS, CHECKED_LOADING,
                         "inf" if swept is None else "%.2f" % (exact - swept)))

    # Report what the slot's channel-tap estimate alone costs
    estimated_h = np.array([complex(*w) for w in estimated_taps])
    rows["limit"] = decibels(statistics.sinr(np.linalg.solve(statistics.covariance, estimated_h)))
    print("  exact covariance with the model's slot-0 taps: %.2f dB" % rows["limit"], flush=True)
    table.append((name, optimum, rows))
    return not judge.failures


def check_phase_summed_rejected():
    """The first revision's phase-summed lag words on four paths must fail the SINR margin."""
    statistics = Statistics(CHANNELS["fourpath"], SNR_DB)
    optimum = decibels(statistics.optimum_sinr())
    estimate = expected_estimate(statistics, len(SLOT_BLOCKS), phase_summed=True)
    _, system = check_model.normalized_system(estimate)
    system["estimate"] = estimate
    h = [system["taps"][16 * (2 * (i // 32) + i % 2) + i % 32 // 2] for i in range(TAPS)]
    judge = Judge()
    swept = judge_system(judge, "phase-summed", statistics, system, h, (CHECKED_LOADING,), SWEEPS)[CHECKED_LOADING][1]
    judge.require(swept is not None and optimum - swept <= MARGIN_DB,
                  "phase-summed: slot weights at L = %d are %s dB below the exact MMSE's %.2f dB"
                  % (CHECKED_LOADING, "inf" if swept is None else "%.2f" % (optimum - swept), optimum))
    print("check_covariance: phase-summed lag words of fourpath rejected for: %s" % ("; ".join(judge.failures) or "nothing"), flush=True)
    return bool(judge.failures)


def print_table(table):
    labels = LABELS
    print("check_covariance: SINR in dB of the swept weights (exact solution of the same system in brackets)")
    print("check_covariance: %-9s %-21s %6s %s" % ("channel", "solve", "MMSE", " ".join("%15s" % ("L=%d" % L) for L in LOADINGS)))
    for name, optimum, rows in table:
        for label in labels:
            if label not in rows:
                continue
            cells = []
            for loading in LOADINGS:
                _, swept, exact = rows[label][loading]
                cells.append("%15s" % ("sat (%.2f)" % exact if swept is None else "%.2f (%.2f)" % (swept, exact)))
            print("check_covariance: %-9s %-21s %6.2f %s" % (name, label, optimum, " ".join(cells)))
        print("check_covariance: %-9s %-21s %6.2f %15.2f" % (name, "exact C, model taps", optimum, rows["limit"]))
    print("check_covariance: smallest eigenvalue of the loaded matrix against Dn")
    for name, optimum, rows in table:
        for label in ("statistics block 0", "statistics slot 0", "block 0", "slot 0"):
            if label in rows:
                print("check_covariance: %-9s %-21s %s" % (name, label, " ".join("%+15.4f" % rows[label][L][0] for L in LOADINGS)))


def main():
    parser = argparse.ArgumentParser(description="Check the covariance and the solver against the exact MMSE weights")
    parser.add_argument("--model", required=True)
    parser.add_argument("--build", required=True, help="scratch folder")
    parser.add_argument("channels", nargs="*", help="channels to check (default: all)")
    args = parser.parse_args()
    names = args.channels or CHANNEL_ORDER
    for name in names:
        if name not in CHANNELS:
            parser.error("unknown channel %s" % name)

    start = time.time()
    print("check_covariance: block 0 and slot 0 (blocks 2 to 9) at %.1f dBFS and %.1f dB SNR, %d and %d sweeps, "
          "margin %.1f dB at L = %d, convergence within %.1f dB"
          % (LEVEL_DBFS, SNR_DB, FIRST_SWEEPS, SWEEPS, MARGIN_DB, CHECKED_LOADING, CONVERGED_DB), flush=True)
    rejected = check_phase_summed_rejected()
    table = []
    failed = [name for name in names if not check_channel(name, args.model, args.build, table)]
    print_table(table)
    if not rejected:
        failed.append("phase-summed matrix not rejected")
    elapsed = time.time() - start
    if failed:
        print("check_covariance: FAIL (%s) in %.1f s" % (", ".join(failed), elapsed))
        return 1
    print("check_covariance: PASS (%s) in %.1f s" % (", ".join(names), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
