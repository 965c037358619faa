#!/usr/bin/env python3
# Maringa-CEQ model checks

import argparse
import filecmp
import cmath
import math
import os
import re
import shutil
import subprocess
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_case  # noqa: E402

FIRST_OUTPUT = 512
SPAN = gen_case.SPAN
CASE_FILES = ["samples.hex", "config.hex", "chips.hex", "info.txt"]

# Downlink for the add-back check, with the pilot at 10% of the power. At -10 dBFS the slot
# estimates take one exponent step more than at -12 dBFS, which halves G to about a third of
# unit gain. Full loading leaves intersymbol interference in pass 1 for pass 2 to cancel.
ADD_BACK_CASE = {
    "purpose": "that the add-back corrects wrong pass-1 decisions on a downlink with a weak pilot",
    "kind": "downlink",
    "seed": 7,
    "blocks": 44,
    "code_number": 48,
    "paths": [
        [(0, gen_case.polar(1.0, 0)), (2, gen_case.polar(0.9, 90)), (6, gen_case.polar(0.7, -60))],
        [(0, gen_case.polar(0.9, 30)), (2, gen_case.polar(0.8, -45)), (6, gen_case.polar(0.7, 150))],
    ],
    "pilot_amplitude": 1.3,
    "code_amplitudes": [1.0] * 15,
    "snr_db": 10.0,
    "level_dbfs": -10.0,
    "amp_estimate": "slot 0",
    "loading": 255,
    "sweeps": 4,
}
ADD_BACK_FIRST_CHIP = 3856
ADD_BACK_MIN_ERRORS = 20

# First cancelled chip after the slot-0 load at chip step 3832 restarts block 15
FIRST_WEIGHTS_RESTART_CHIP = 256 * 15 + 16
FIRST_WEIGHTS_STATUS = {"first_fail": "failed", "first_saturate": "saturated", "first_tap_clip": "saturated"}


def signed(value, width):
    if value >= 1 << (width - 1):
        return value - (1 << width)
    return value


def read_hex(path):
    with open(path) as file:
        return [int(line.split()[0], 16) for line in file if line.strip() and not line.startswith("//")]


def read_chips(path):
    return [complex(signed(word & 0x3FF, 10), signed(word >> 10, 10)) for word in read_hex(path)]


def read_dump(path, width):
    values = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            word = int(fields[1], 16)
            half = width // 2
            values[int(fields[0], 16)] = complex(signed(word & ((1 << half) - 1), half), signed(word >> half, half))
    return values


def despread(chips, first_chip, code_number):
    """Descramble and transform every whole symbol; returns {symbol: [Z_0 .. Z_15]}."""
    code = gen_case.scrambling_code(code_number)
    symbols = {}
    chip = first_chip + (-first_chip) % SPAN
    while chip + SPAN <= first_chip + len(chips):
        values = []
        for k in range(SPAN):
            total = 0
            for i in range(SPAN):
                scramble = code[gen_case.frame_chip(chip + i)]
                total += chips[chip + i - first_chip] * scramble.conjugate() * gen_case.OVSF[k][i]
            values.append(total)
        symbols[chip // SPAN] = values
        chip += SPAN
    return symbols


def sign_errors(despread_symbols, sent, symbol_range):
    errors = 0
    count = 0
    for symbol in symbol_range:
        for k in range(1, SPAN):
            value = despread_symbols[symbol][k]
            want = sent[symbol][k]
            errors += (value.real >= 0) != (want.real > 0)
            errors += (value.imag >= 0) != (want.imag > 0)
            count += 2
    return errors, count


def symbol_error_vector(despread_symbols, sent, symbol_range):
    """Data-code energy against its best-fit scaled symbols, as an SNR in dB."""
    cross = 0
    energy = 0
    for symbol in symbol_range:
        for k in range(1, SPAN):
            cross += despread_symbols[symbol][k] * sent[symbol][k].conjugate()
            energy += abs(sent[symbol][k]) ** 2
    gain = cross / energy
    error = 0
    signal = 0
    for symbol in symbol_range:
        for k in range(1, SPAN):
            error += abs(despread_symbols[symbol][k] - gain * sent[symbol][k]) ** 2
            signal += abs(gain * sent[symbol][k]) ** 2
    return gain, 10 * math.log10(signal / error) if error else float("inf")


def data_energy(despread_symbols, symbol_range):
    return sum(abs(despread_symbols[s][k]) ** 2 for s in symbol_range for k in range(1, SPAN))


# Recompute every stage in integer Python from the samples and dumps

def rnd(v, n):
    return v if n == 0 else (v + (1 << (n - 1))) >> n


def sat(v, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, v))


def wrap(v, w):
    return ((v + (1 << (w - 1))) % (1 << w)) - (1 << (w - 1))


def mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def read_samples(case_folder):
    words = read_hex(os.path.join(case_folder, "samples.hex"))
    start = next(i for i, w in enumerate(words) if w >> 32 & 1)
    chips = []
    for index in range(start, len(words) - 1, 2):
        even, odd = words[index], words[index + 1]
        chip = []
        for antenna in range(2):
            for word in (even, odd):
                chip.append((signed(word >> 16 * antenna & 0xFF, 8), signed(word >> (16 * antenna + 8) & 0xFF, 8)))
        chips.append(chip)
    return chips


def read_config(case_folder):
    word = read_hex(os.path.join(case_folder, "config.hex"))[0]
    return {"run": word & 1, "code": word >> 1 & 0x1FFF, "loading": word >> 14 & 0xFF,
            "sweeps": word >> 22 & 0xF, "amp": word >> 26 & 0x3FF}


def read_lines(path):
    with open(path) as file:
        return [line.split() for line in file]


def recompute(case_folder, dump_folder):
    """Return a list of (stage, mismatches, compared) against the model's dumps."""
    samples = read_samples(case_folder)
    config = read_config(case_folder)
    code = [(int(z.real), int(z.imag)) for z in gen_case.scrambling_code(config["code"])]
    results = []

    # Estimator and estimate memory
    block_lines = []
    est_lines = []
    estimates = []
    live = None
    for block in range(len(samples) // 256):
        if not swept(block):
            continue
        sums = estimator_sums(samples[256 * block:256 * block + 256], code, 256 * block)
        if block in (0, 2) or (block > 10 and block % 10 == 4):
            live = {key: np.zeros_like(value) for key, value in sums.items()}
        for key in sums:
            live[key] += sums[key]
        for key, kind in (("taps", "H"), ("lags", "R")):
            for index in (range(64) if kind == "H" else KEPT_WORDS):
                block_lines.append("%04x %s %02x %s" % (block, kind, index, word_text(sums[key][index], 24)))
                est_lines.append("%04x %s %02x %s" % (block, kind, index, word_text(live[key][index], 24)))
        if block == 0 or block % 10 == 9:
            estimates.append((block, {key: value.copy() for key, value in live.items()}))
    for stage, expected, dump in (("block sums", block_lines, "block.txt"), ("estimate words", est_lines, "est.txt")):
        dumped = [" ".join(fields) for fields in read_lines(os.path.join(dump_folder, dump))]
        results.append((stage, sum(a != b for a, b in zip(expected, dumped)) + abs(len(expected) - len(dumped)), len(expected)))

    # Solver
    iterate = [(0, 0)] * 64
    solve_lines = {}
    for fields in read_lines(os.path.join(dump_folder, "solve.txt")):
        if len(fields) == 4 and fields[2] != "load":
            solve_lines.setdefault(int(fields[0]), []).append(" ".join(fields[1:]))
    loads = []
    solve_mismatch = 0
    solve_count = 0
    for identifier, (block, estimate) in enumerate(estimates):
        lines, ok, coef, chan, gain_amp, iterate = solve_reference(estimate, config, block == 0, iterate)
        load_step = 504 if block == 0 else 256 * (10 * (block // 10) + 15) - 8
        if ok:
            loads.append((load_step, coef, chan, gain_amp))
        dumped_lines = solve_lines.get(identifier, [])
        solve_mismatch += sum(a != b for a, b in zip(lines, dumped_lines)) + abs(len(lines) - len(dumped_lines))
        solve_count += len(lines)
    results.append(("solver lines", solve_mismatch, solve_count))

    # Equalizer, despreader, regenerator and output in direct form
    def weights_at(step):
        current = ([(0, 0)] * 64, [(0, 0)] * 64, 0, (0, 0))
        for load_step, coef, chan, gain_amp in loads:
            if load_step <= step:
                current = (coef, chan, config["amp"], gain_amp)
        return current

    def tap(s, o):
        return 32 * (s // 2) + 2 * o + s % 2

    last_step = len(samples) - 1 - 256
    y1r = {}
    y1_lines = []
    for chip in range(512, last_step - 7 + 1):
        total = (0, 0)
        for o in range(16):
            coef = weights_at(chip - 8 + o)[0]
            for s in range(4):
                p = mul(coef[tap(s, o)], samples[chip - 8 + o][s])
                total = (total[0] + p[0], total[1] + p[1])
        y1 = (wrap(total[0], 24), wrap(total[1], 24))
        y1r[chip] = (sat(rnd(y1[0], 5), 10), sat(rnd(y1[1], 5), 10))
        y1_lines.append("%04x %06x%06x %05x" % (chip, y1[1] & 0xFFFFFF, y1[0] & 0xFFFFFF, (y1r[chip][1] & 0x3FF) << 10 | y1r[chip][0] & 0x3FF))
    dumped = [" ".join(f) for f in read_lines(os.path.join(dump_folder, "y1.txt"))]
    results.append(("pass 1 chips", sum(a != b for a, b in zip(y1_lines, dumped)) + abs(len(y1_lines) - len(dumped)), len(y1_lines)))

    code_sum = {}
    for first in range(512, max(y1r) - 14, 16):
        z = [mul(y1r[first + i], conj(code[(first + i) % gen_case.FRAME_CHIPS])) for i in range(16)]
        decision = {}
        for k in range(1, 16):
            total_i = sum(z[i][0] * gen_case.OVSF[k][i] for i in range(16))
            total_q = sum(z[i][1] * gen_case.OVSF[k][i] for i in range(16))
            decision[k] = (1 if total_i >= 0 else -1, 1 if total_q >= 0 else -1)
        for i in range(16):
            spread = (sum(decision[k][0] * gen_case.OVSF[k][i] for k in range(1, 16)),
                      sum(decision[k][1] * gen_case.OVSF[k][i] for k in range(1, 16)))
            code_sum[first + i] = mul(spread, code[(first + i) % gen_case.FRAME_CHIPS])
    cs_lines = ["%04x %03x" % (c, (v[1] & 0x3F) << 6 | v[0] & 0x3F) for c, v in sorted(code_sum.items())]
    dumped = [" ".join(f) for f in read_lines(os.path.join(dump_folder, "cs.txt"))]
    results.append(("code sums", sum(a != b for a, b in zip(cs_lines, dumped)) + abs(len(cs_lines) - len(dumped)), len(cs_lines)))

    def cleaned(chip, first_sum):
        _, chan, amp, _ = weights_at(chip + 64)
        values = []
        for s in range(4):
            regen = (0, 0)
            for o in range(16):
                p = mul(chan[tap(s, o)], code_sum.get(chip + 8 - o, (0, 0)) if chip + 8 - o >= first_sum else (0, 0))
                regen = (regen[0] + p[0], regen[1] + p[1])
            sub = (rnd(regen[0] * amp, 12), rnd(regen[1] * amp, 12))
            x = samples[chip][s]
            values.append((sat(x[0] - sub[0], 8), sat(x[1] - sub[1], 8)))
        return values

    xc = {chip: cleaned(chip, 512) for chip in range(504, last_step - 64 + 1)}
    xc_lines = ["%04x %d %02x%02x" % (c, s, v[s][1] & 0xFF, v[s][0] & 0xFF) for c, v in sorted(xc.items()) for s in range(4)]
    dumped = [" ".join(f) for f in read_lines(os.path.join(dump_folder, "xc.txt"))]
    results.append(("cleaned samples", sum(a != b for a, b in zip(xc_lines, dumped)) + abs(len(xc_lines) - len(dumped)), len(xc_lines)))

    def output_chip(chip, xe):
        total = (0, 0)
        for o in range(16):
            coef = weights_at(chip - 8 + o + 64)[0]
            for s in range(4):
                p = mul(coef[tap(s, o)], xe[chip - 8 + o][s])
                total = (total[0] + p[0], total[1] + p[1])
        gain_amp = weights_at(chip + 71)[3]
        product = mul(code_sum[chip], gain_amp)
        add = (rnd(product[0], 2), rnd(product[1], 2))
        value = (wrap(total[0] + add[0], 24), wrap(total[1] + add[1], 24))
        return (sat(rnd(value[0], 5), 10), sat(rnd(value[1], 5), 10))

    # Zero the chips before the restart that follows a rejected first solve
    last_chip = last_step - 71
    if not loads:
        zero_last = last_chip
    elif loads[0][0] == 504:
        zero_last = 511
    else:
        zero_last = 256 * ((loads[0][0] + 8) // 256) + 15
    outputs = {chip: (0, 0) if chip <= zero_last else output_chip(chip, xc) for chip in range(512, last_chip + 1)}
    out_lines = ["%05x" % ((v[1] & 0x3FF) << 10 | v[0] & 0x3FF) for c, v in sorted(outputs.items())]
    with open(os.path.join(case_folder, "chips.hex")) as file:
        dumped = [line.strip() for line in file if not line.startswith("//")]
    results.append(("output chips", sum(a != b for a, b in zip(out_lines, dumped)) + abs(len(out_lines) - len(dumped)), len(out_lines)))

    # Rerun pass 2 as a restart at block m, where code sums below the block read as zero
    if 511 < zero_last < last_chip:
        restart = zero_last - 15
        xc_restart = {chip: cleaned(chip, restart) for chip in range(restart - 8, last_step - 64 + 1)}
        restarted = {chip: output_chip(chip, xc_restart) for chip in range(restart, last_chip + 1)}
        head = sum(restarted[c] != output_chip(c, xc) for c in range(restart, zero_last + 1))
        print("recompute: restart at chip %d changes %d of chips %d to %d against the uninterrupted passes"
              % (restart, head, restart, zero_last), flush=True)
        results.append(("chips after the restart", sum(restarted[c] != outputs[c] for c in range(zero_last + 1, last_chip + 1)),
                        last_chip - zero_last))
    return results


def word_text(value, width):
    mask = (1 << width) - 1
    digits = width // 4
    return "%0*x%0*x" % (digits, int(value[1]) & mask, digits, int(value[0]) & mask)


KEPT_WORDS = [16 * d + 4 * s + r for d in range(16) for s in range(4) for r in range(4) if d > 0 or s <= r]


def swept(block):
    """Blocks of the estimates: block 0, slot 0 from block 2, slot s from block 10s + 4."""
    return block == 0 or 2 <= block <= 9 or (block >= 10 and block % 10 >= 4)


def estimator_sums(block_samples, code, first_chip):
    """Channel taps (64 rows) and rounded lag words (256 rows, unkept ones zero) of one block."""
    chips = np.array(block_samples, dtype=np.int64)
    taps = np.zeros((64, 2), dtype=np.int64)
    lags = np.zeros((256, 2), dtype=np.int64)

    # Rotate by the conjugate unit pilot, which is exact
    z = np.array([code[(first_chip + c) % gen_case.FRAME_CHIPS] for c in range(256)], dtype=np.int64)
    pilot = np.stack(((z[:, 0] - z[:, 1]) // 2, (z[:, 0] + z[:, 1]) // 2), axis=1)
    for s in range(4):
        for o in range(16):
            c = np.arange(max(0, 8 - o), min(256, 264 - o))
            x = chips[c - 8 + o, s]
            q = pilot[c]
            taps[16 * s + o] = ((x[:, 0] * q[:, 0] + x[:, 1] * q[:, 1]).sum(), (x[:, 1] * q[:, 0] - x[:, 0] * q[:, 1]).sum())

    # Correlate stream s with stream r d chips later, exactly, then saturate and round
    for word in KEPT_WORDS:
        d, s, r = word // 16, word // 4 % 4, word % 4
        left = chips[:256 - d, s]
        right = chips[d:, r]
        total = [int((left[:, 0] * right[:, 0] + left[:, 1] * right[:, 1]).sum()),
                 int((left[:, 1] * right[:, 0] - left[:, 0] * right[:, 1]).sum())]
        lags[word] = [rnd(sat(v, 24), 4) for v in total]
    return {"taps": taps, "lags": lags}


def tap_size(v):
    """Larger part plus half the smaller part."""
    big, small = max(abs(v[0]), abs(v[1])), min(abs(v[0]), abs(v[1]))
    return big + small // 2


def normalized_system(estimate):
    """Exponent, normalized lag words and taps of an estimate, or None when D <= 0."""
    lags = estimate["lags"]
    diagonal = int(max(lags[5 * s][0] for s in range(4)))
    if diagonal <= 0:
        return diagonal, None
    exponent = diagonal.bit_length() - 1 - 14

    def exact(v):
        v = int(v)
        return rnd(v, exponent) if exponent >= 0 else v << -exponent

    def nrm(v):
        return sat(exact(v), 16)

    words = {w: (nrm(lags[w][0]), nrm(lags[w][1])) for w in KEPT_WORDS}
    taps = [(nrm(t[0]), nrm(t[1])) for t in estimate["taps"]]
    clipped = any(not -32768 <= exact(part) <= 32767 for t in estimate["taps"] for part in t)
    return diagonal, {"exponent": exponent, "diagonal": nrm(diagonal), "words": words, "taps": taps,
                      "taps_clipped": clipped}


def matrix_entry(words, s, r, m):
    """L(s, r, m) from the normalized lag words."""
    if m > 0 or (m == 0 and s <= r):
        return words[16 * m + 4 * s + r]
    return conj(words[16 * -m + 4 * r + s] if m < 0 else words[4 * r + s])


def solve_reference(estimate, config, first_weights, iterate, sweeps=None):
    diagonal, system = normalized_system(estimate)
    lines = ["D 00 %06x" % (diagonal & 0xFFFFFF)]
    if system is None:
        return lines + ["status 00 failed"], False, None, None, None, [(0, 0)] * 64
    words = system["words"]
    lines.append("E 00 %02x" % (system["exponent"] & 0xFF))
    lines.append("Dn 00 %04x" % (system["diagonal"] & 0xFFFF))
    lines += ["R %02x %s" % (w, word_text(words[w], 16)) for w in KEPT_WORDS]

    # Map the unknowns i = 32 a + 2 o + p onto the taps of stream s = 2a + p
    position = [(2 * (i // 32) + i % 2, i % 32 // 2) for i in range(64)]
    index = {pos: i for i, pos in enumerate(position)}
    h = [system["taps"][16 * s + o] for s, o in position]
    if first_weights:
        largest = max(tap_size(v) for v in h)
        weak = [16 * tap_size(v) < 6 * largest for v in h]
        h = [(0, 0) if w else v for v, w in zip(h, weak)]
        lines.append("T %02x %04x" % (sum(weak), largest))
    lines += ["h %02x %s" % (i, word_text(h[i], 16)) for i in range(64)]
    load = rnd(system["diagonal"] * config["loading"], 8)
    loaded = [max(words[5 * s][0] + load, 4096) for s in range(4)]
    reciprocal = [(1 << 29) // d for d in loaded]
    lines.append("Ld 00 %05x" % load)
    lines += ["d %02x %05x" % (s, loaded[s]) for s in range(4)]
    lines += ["r %02x %05x" % (s, reciprocal[s]) for s in range(4)]

    def take(acc, value, w):
        p = mul(value, w)
        return (sat(acc[0] - rnd(p[0], 13), 24), sat(acc[1] - rnd(p[1], 13), 24))

    def scale(acc, s):
        raw = (rnd(acc[0] * reciprocal[s], 16), rnd(acc[1] * reciprocal[s], 16))
        return (sat(raw[0], 16), sat(raw[1], 16)), raw

    # Each pair reads the other streams' lags and then its own, in increasing lag
    if sweeps is None:
        sweeps = 3 if first_weights else min(max(config["sweeps"], 1), 12)
    w = list(iterate)
    clipped = system["taps_clipped"]
    for sweep in range(1, sweeps + 1):
        for s in range(4):
            for o0 in range(0, 16, 2):
                rows = (o0, o0 + 1)
                acc = {o: h[index[(s, o)]] for o in rows}
                for r in ((s + 1) % 4, (s + 2) % 4, (s + 3) % 4, s):
                    for m in range(-o0 - 1, 16 - o0):
                        value = matrix_entry(words, s, r, m)
                        for o in rows:
                            column = o + m
                            # Leave out the diagonal, and the second row's term for the first row
                            if 0 <= column <= 15 and not (r == s and (column == o or (o, column) == (o0 + 1, o0))):
                                acc[o] = take(acc[o], value, w[index[(r, column)]])
                first, second = index[(s, o0)], index[(s, o0 + 1)]
                w[first], raw = scale(acc[o0], s)
                clipped = clipped or w[first] != raw
                acc[o0 + 1] = take(acc[o0 + 1], matrix_entry(words, s, s, -1), w[first])
                w[second], raw = scale(acc[o0 + 1], s)
                clipped = clipped or w[second] != raw
        lines += ["w%d %02x %s" % (sweep, i, word_text(w[i], 16)) for i in range(64)]
    if clipped:
        return lines + ["status 00 saturated"], False, None, None, None, [(0, 0)] * 64
    coef = [(sat(rnd(v[0], 3), 12), sat(-sat(rnd(v[1], 3), 12), 12)) for v in w]
    chan = [(sat(rnd(v[0], 4), 12), sat(rnd(v[1], 4), 12)) for v in h]
    gain = (sum(mul(coef[i], chan[i])[0] for i in range(64)), sum(mul(coef[i], chan[i])[1] for i in range(64)))
    gain_amp = (sat(rnd(gain[0] * config["amp"], 10), 20), sat(rnd(gain[1] * config["amp"], 10), 20))
    lines += ["v %02x %03x%03x" % (i, coef[i][1] & 0xFFF, coef[i][0] & 0xFFF) for i in range(64)]
    lines += ["g %02x %03x%03x" % (i, chan[i][1] & 0xFFF, chan[i][0] & 0xFFF) for i in range(64)]
    lines.append("G 00 %08x%08x" % (gain[1] & 0x3FFFFFFF, gain[0] & 0x3FFFFFFF))
    lines.append("AG 00 %05x%05x" % (gain_amp[1] & 0xFFFFF, gain_amp[0] & 0xFFFFF))
    return lines + ["status 00 ok"], True, coef, chan, gain_amp, w


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail), flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def run_model(model, case_folder, dump_folder):
    os.makedirs(dump_folder, exist_ok=True)
    result = subprocess.run([model, "-s", "-d", dump_folder, "-o", dump_folder, case_folder], capture_output=True, text=True)
    return result


def parse_ranges(text):
    ranges = {}
    for line in text.splitlines():
        fields = line.split()
        for index in range(len(fields) - 1):
            if re.fullmatch(r"-?\d+", fields[index + 1]) and not re.fullmatch(r"-?\d+", fields[index]):
                ranges.setdefault(fields[index], int(fields[index + 1]))
    return ranges


def symbol_check(checks, label, name, case_folder, first_chip, last_chip, flip_code=None):
    """Every symbol of codes 1 to 15 in the chip range must come back in sign."""
    case = gen_case.build_case(name)
    params = case["params"]
    sent = case["symbols"]
    if flip_code is not None:
        sent = {m: [None] + [-d if k == flip_code else d for k, d in enumerate(v[1:], 1)] for m, v in sent.items()}
    chips = read_chips(os.path.join(case_folder, "chips.hex"))
    despread_output = despread(chips, FIRST_OUTPUT, params["code_number"])
    symbol_range = range(first_chip // SPAN, (last_chip + 1) // SPAN)
    errors, count = sign_errors(despread_output, sent, symbol_range)
    checks.result(label, errors == 0 and count == 30 * len(symbol_range),
                  "%d of %d signs of codes 1 to 15 in chips %d to %d differ on the output" % (errors, count, first_chip, last_chip))


def cancellation_report(name, case_folder, dump_folder, first_chip=FIRST_OUTPUT):
    case = gen_case.build_case(name)
    params = case["params"]
    y1 = read_dump(os.path.join(dump_folder, "y1.txt"), 48)
    y2 = read_dump(os.path.join(dump_folder, "y2.txt"), 48)
    chips = read_chips(os.path.join(case_folder, "chips.hex"))
    last = FIRST_OUTPUT + len(chips) - 1
    symbol_range = range(first_chip // SPAN, (last + 1) // SPAN)
    pass1 = despread([y1[c] for c in range(FIRST_OUTPUT, last + 1)], FIRST_OUTPUT, params["code_number"])
    pass2 = despread([y2[c] for c in range(FIRST_OUTPUT, last + 1)], FIRST_OUTPUT, params["code_number"])
    output = despread(chips, FIRST_OUTPUT, params["code_number"])
    errors1, count = sign_errors(pass1, case["symbols"], symbol_range)
    errors_out, _ = sign_errors(output, case["symbols"], symbol_range)
    gain1, snr1 = symbol_error_vector(pass1, case["symbols"], symbol_range)
    gain_out, snr_out = symbol_error_vector(output, case["symbols"], symbol_range)
    residual = data_energy(pass2, symbol_range) / data_energy(pass1, symbol_range)
    print("report %s: symbols %d to %d, %d signs" % (name, symbol_range.start, symbol_range.stop - 1, count))
    print("report %s: pass 1 sign errors %d, symbol SNR %.1f dB, gain %.0f" % (name, errors1, snr1, abs(gain1)))
    print("report %s: output sign errors %d, symbol SNR %.1f dB, gain %.0f" % (name, errors_out, snr_out, abs(gain_out)))
    print("report %s: data-code energy left in y2 %.1f dB below y1" % (name, -10 * math.log10(residual) if residual else float("inf")))
    return errors1, errors_out, residual


def pass1_decisions(dump_folder, first_chip, last_chip, code_number):
    """Redo the despreader's slicing on the dumped y1r, as (I, Q) signs per symbol and code."""
    y1r = {}
    for fields in read_lines(os.path.join(dump_folder, "y1.txt")):
        word = int(fields[2], 16)
        y1r[int(fields[0], 16)] = complex(signed(word & 0x3FF, 10), signed(word >> 10, 10))
    symbols = despread([y1r[c] for c in range(first_chip, last_chip + 1)], first_chip, code_number)
    return {m: [None] + [(z.real >= 0, z.imag >= 0) for z in values[1:]] for m, values in symbols.items()}


def add_back_check(checks, model, build):
    """Wrong pass-1 decisions must not survive into the output on a downlink with a weak pilot."""
    name = "weak_pilot"
    print("check: %s, wrong pass-1 decisions against the output" % name, flush=True)
    gen_case.CASES[name] = ADD_BACK_CASE
    root = os.path.join(build, "variant")
    gen_case.write_case(name, root, model)
    case_folder = os.path.join(root, name)
    dump_folder = os.path.join(build, "dump", name)
    result = run_model(model, case_folder, dump_folder)
    checks.result("%s model run" % name, result.returncode == 0, "exit %d %s" % (result.returncode, result.stderr.strip()))
    if result.returncode != 0:
        return
    last_step = ADD_BACK_CASE["blocks"] * 256 - 257
    gains = ", ".join("%s %.3f" % (load, abs(gain) / 2 ** 14) for load, step, gain, _ in gen_case.model_loads(result.stdout)
                      if gain is not None and step <= last_step)

    # Compare whole symbols from the slot-0 weights on
    case = gen_case.build_case(name)
    params = case["params"]
    sent = case["symbols"]
    chips = read_chips(os.path.join(case_folder, "chips.hex"))
    last = FIRST_OUTPUT + len(chips) - 1
    first = ADD_BACK_FIRST_CHIP
    symbol_range = range(first // SPAN, (last + 1) // SPAN)
    decided = pass1_decisions(dump_folder, first, symbol_range.stop * SPAN - 1, params["code_number"])
    output = despread(chips, FIRST_OUTPUT, params["code_number"])
    pilot_share = 2 * params["pilot_amplitude"] ** 2 / (2 * params["pilot_amplitude"] ** 2 + sum(2 * a * a for a in params["code_amplitudes"]))
    wrong_pass1 = 0
    still_wrong = 0
    wrong_output = 0
    for m in symbol_range:
        for k in range(1, SPAN):
            want = (sent[m][k].real > 0, sent[m][k].imag > 0)
            got = (output[m][k].real >= 0, output[m][k].imag >= 0)
            wrong_output += got != want
            if decided[m][k] != want:
                wrong_pass1 += 1
                still_wrong += got != want
    count = 15 * len(symbol_range)
    print("report %s: pilot %.0f%% of the power, %.0f dB SNR, chips %d to %d, %d symbols of codes 1 to 15"
          % (name, 100 * pilot_share, params["snr_db"], first, symbol_range.stop * SPAN - 1, count), flush=True)
    print("report %s: |G| / 2^14 %s" % (name, gains or "not reported by this model"), flush=True)
    print("report %s: pass 1 decided %d symbols wrongly, the output still gives %d of them wrongly, output symbol errors %d"
          % (name, wrong_pass1, still_wrong, wrong_output), flush=True)
    checks.result("%s has wrong pass-1 decisions to correct" % name, wrong_pass1 >= ADD_BACK_MIN_ERRORS,
                  "%d wrong of %d, at least %d wanted" % (wrong_pass1, count, ADD_BACK_MIN_ERRORS))
    checks.result("%s output has fewer symbol errors than pass 1" % name, wrong_output < wrong_pass1,
                  "%d on the output against %d in pass 1" % (wrong_output, wrong_pass1))
    checks.result("%s output corrects most wrong decisions" % name, 2 * still_wrong < wrong_pass1,
                  "%d of %d corrected" % (wrong_pass1 - still_wrong, wrong_pass1))


def compare_folders(first, second):
    differing = []
    for name in gen_case.CASE_ORDER:
        for file_name in CASE_FILES:
            a = os.path.join(first, name, file_name)
            b = os.path.join(second, name, file_name)
            if not (os.path.exists(a) and os.path.exists(b) and filecmp.cmp(a, b, shallow=False)):
                differing.append("%s/%s" % (name, file_name))
    return differing


def solve_status(dump_folder):
    status = []
    for fields in read_lines(os.path.join(dump_folder, "solve.txt")):
        if fields[1] == "status":
            status.append(fields[3])
    return status


def zeroing_phase_check(checks):
    """The first-weights zeroing keeps a path 8 dB below the main one at every carrier phase."""
    kept = []
    for degrees in range(0, 91, 5):
        turn = cmath.exp(1j * math.radians(degrees))
        h = [(0, 0)] * 64
        for tap, value in ((16, 8000), (24, 3200 * cmath.exp(1j * math.pi / 4))):
            rotated = value * turn
            h[tap] = (int(round(rotated.real)), int(round(rotated.imag)))
        largest = max(tap_size(v) for v in h)
        kept.append(16 * tap_size(h[24]) >= 6 * largest)
    checks.result("first-weights zeroing keeps a -8 dB path at phases 0 to 90 degrees", all(kept),
                  "kept at %d of %d phases" % (sum(kept), len(kept)))


def largest_iterate(dump_folder, solve):
    """Largest part of any iterate word after any sweep of one solve."""
    largest = 0
    for fields in read_lines(os.path.join(dump_folder, "solve.txt")):
        if fields[0] == str(solve) and fields[1].startswith("w"):
            word = int(fields[3], 16)
            for part in (word & 0xFFFF, word >> 16):
                largest = max(largest, abs(part - 0x10000 if part & 0x8000 else part))
    return largest


def main():
    parser = argparse.ArgumentParser(description="Run the Maringa-CEQ model checks")
    parser.add_argument("--model", required=True)
    parser.add_argument("--cases", required=True, help="committed case folder")
    parser.add_argument("--build", required=True, help="scratch folder")
    parser.add_argument("--flip-code", type=int, help="negate the expected symbols of one code, to see the symbol checks fail")
    parser.add_argument("--only", choices=["add_back"], help="run one check alone, for example against an older model")
    args = parser.parse_args()
    checks = Checks()

    if args.only == "add_back":
        add_back_check(checks, args.model, args.build)
        print("%d passed, %d failed" % (checks.passed, checks.failed))
        return 1 if checks.failed else 0

    zeroing_phase_check(checks)

    # Regenerate every case and compare byte for byte
    regenerated = os.path.join(args.build, "regenerated")
    shutil.rmtree(regenerated, ignore_errors=True)
    print("check: regenerating cases", flush=True)
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_case.py"),
                             "--model", args.model, "--out", regenerated], capture_output=True, text=True)
    differing = compare_folders(args.cases, regenerated) if result.returncode == 0 else ["generator exit %d" % result.returncode]
    checks.result("cases reproduce", not differing, "differing: %s" % (", ".join(differing) or "none"))

    for name in gen_case.CASE_ORDER:
        case_folder = os.path.join(args.cases, name)
        dump_folder = os.path.join(args.build, "dump", name)
        print("check: %s" % name, flush=True)
        result = run_model(args.model, case_folder, dump_folder)
        checks.result("%s model run" % name, result.returncode == 0, "exit %d %s" % (result.returncode, result.stderr.strip()))
        if result.returncode != 0:
            continue
        print(result.stdout, end="")
        ranges = parse_ranges(result.stdout)

        # Recompute each stage independently
        for stage, mismatches, compared in recompute(case_folder, dump_folder):
            checks.result("%s %s" % (name, stage), mismatches == 0 and compared > 0, "%d of %d differ" % (mismatches, compared))

        if name == "single_path":
            symbol_check(checks, "single_path symbols in blocks 2 to 4", name, case_folder, 512, 1279, args.flip_code)
        if name in ("workload", "single_path"):
            cancellation_report(name, case_folder, dump_folder)
        if name == "fullscale":
            bound = 8 << 19
            checks.result("fullscale lag word reaches the slot-0 bound", ranges.get("lag") == bound,
                          "largest lag word %s, bound %d" % (ranges.get("lag"), bound))
            checks.result("fullscale block sums saturate at 24 bits", ranges.get("sum") == (1 << 23) - 1 and ranges.get("clipped", 0) > 0,
                          "largest block sum %s, %s sums clipped" % (ranges.get("sum"), ranges.get("clipped")))
        if name == "diverge":
            status = solve_status(dump_folder)
            checks.result("diverge slot-0 solve saturates", status[:2] == ["ok", "saturated"],
                          "solve status %s" % " ".join(status))
        if name in FIRST_WEIGHTS_STATUS:
            status = solve_status(dump_folder)
            checks.result("%s block-0 solve is %s and slot-0 solve loads" % (name, FIRST_WEIGHTS_STATUS[name]),
                          status[:2] == [FIRST_WEIGHTS_STATUS[name], "ok"], "solve status %s" % " ".join(status))
            chips = read_chips(os.path.join(case_folder, "chips.hex"))
            restart = FIRST_WEIGHTS_RESTART_CHIP - FIRST_OUTPUT
            head = sum(chip != 0 for chip in chips[:restart])
            tail = sum(chip != 0 for chip in chips[restart:])
            checks.result("%s zero chips up to the restart" % name,
                          head == 0 and restart < len(chips) and 10 * tail >= 9 * (len(chips) - restart),
                          "%d of chips 512 to %d nonzero, %d of %d chips after them nonzero"
                          % (head, FIRST_WEIGHTS_RESTART_CHIP - 1, tail, len(chips) - restart))
            cancellation_report(name, case_folder, dump_folder, FIRST_WEIGHTS_RESTART_CHIP)
        if name == "first_tap_clip":
            largest = largest_iterate(dump_folder, 0)
            checks.result("first_tap_clip block-0 iterate stays inside 16 bits", 0 < largest < 32767,
                          "largest iterate part %d" % largest)
        if name == "weak_path":
            status = solve_status(dump_folder)
            largest = largest_iterate(dump_folder, 0)
            checks.result("weak_path block-0 terms pass 16 bits and the solve loads",
                          status == ["ok"] and ranges.get("term", 0) > 32767 and 0 < largest < 32767,
                          "solve status %s, largest term part %s, largest iterate part %d"
                          % (" ".join(status), ranges.get("term"), largest))

    # Rerun the single-path case over 17 blocks so that slot-0 weights are in force
    print("check: single_path on slot-0 weights", flush=True)
    variant = dict(gen_case.CASES["single_path"], blocks=17, amp_estimate="slot 0")
    gen_case.CASES["single_path_slot"] = variant
    variant_root = os.path.join(args.build, "variant")
    gen_case.write_case("single_path_slot", variant_root, args.model)
    variant_folder = os.path.join(variant_root, "single_path_slot")
    result = run_model(args.model, variant_folder, os.path.join(args.build, "dump", "single_path_slot"))
    checks.result("single_path_slot model run", result.returncode == 0, "exit %d" % result.returncode)
    symbol_check(checks, "single_path symbols on slot-0 weights", "single_path_slot", variant_folder, 3856, 4015, args.flip_code)
    cancellation_report("single_path_slot", variant_folder, os.path.join(args.build, "dump", "single_path_slot"), 3856)

    add_back_check(checks, args.model, args.build)

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
