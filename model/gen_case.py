#!/usr/bin/env python3
# Maringa-CEQ test case generator

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

CHIPS_PER_BLOCK = 256
FRAME_CHIPS = 38400
SEQUENCE_LENGTH = 262143
QUARTER_SHIFT = 131072
SPAN = 16
FULL_SCALE_POWER = 2 * 128 * 128
PREROLL_CHIPS = 16
INTERPOLATOR_REACH = 4


def polar(magnitude, degrees):
    return cmath.rect(magnitude, math.radians(degrees))


# Each downlink case sets its channel per antenna as (delay in half-chips, gain)
CASES = {
    "workload": {
        "purpose": "the sustained workload: blocks 2 to 4 on the block-0 weights, with the first-weights tap zeroing, "
                   "over a three-path channel at 15 dB SNR, which the testbench runs with chip_ready low 10% of the "
                   "cycles to measure the throughput",
        "kind": "downlink",
        "seed": 1,
        "blocks": 7,
        "code_number": 48,
        "paths": [
            [(0, polar(1.0, 0)), (3, polar(0.5, 60)), (8, polar(0.3, -120))],
            [(0, polar(0.8, 30)), (3, polar(0.6, -45)), (8, polar(0.35, 150))],
        ],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": 15.0,
        "level_dbfs": -12.0,
        "loading": 128,
        "sweeps": 4,
    },
    "single_path": {
        "purpose": "a noise-free single path on the block-0 weights, with the first-weights tap zeroing, compared bit "
                   "for bit; the model check also despreads the output and counts the symbols that differ (finding DR-1)",
        "kind": "downlink",
        "seed": 2,
        "blocks": 7,
        "code_number": 48,
        "paths": [[(0, 1.0)], [(0, 1.0)]],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": None,
        "level_dbfs": -12.0,
        "loading": 128,
        "sweeps": 4,
    },
    "fullscale": {
        "purpose": "the largest estimate words: a constant full-scale input gives every product 2^15, so each "
                   "block's lag-0 sums reach 2^23 and saturate to 2^23 - 1, which rounds to 2^19, and the slot-0 lag-0 "
                   "words reach 8 x 2^19 = 4,194,304 without overflowing the 24-bit words (finding DR-6)",
        "kind": "constant",
        "seed": 3,
        "blocks": 17,
        "code_number": 48,
        "value": complex(-128, -128),
        "loading": 16,
        "sweeps": 4,
        "amp": 256,
    },
    "noise9": {
        "purpose": "a -9 dBFS noise slot through the estimator and the solver, compared word for word with the "
                   "model (finding DR-6)",
        "kind": "noise",
        "seed": 4,
        "blocks": 17,
        "code_number": 48,
        "level_dbfs": -9.0,
        "loading": 16,
        "sweeps": 4,
        "amp": 256,
    },
    "diverge": {
        "purpose": "a rejected slot solve after the first weights: a 24 dB fade after block 0 leaves the slot-0 "
                   "matrix positive definite, but at L = 0 its solution needs weights beyond the iterate's range of 4, "
                   "so the iterate climbs through the 12 sweeps and saturates, the block-0 weights stay and the "
                   "solver-saturation bit is set (finding DR-6)",
        "kind": "downlink",
        "seed": 5,
        "blocks": 17,
        "code_number": 48,
        "paths": [[(0, 1.0), (2, polar(0.4, 90))], [(0, polar(0.9, -60)), (4, polar(0.3, 0))]],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": 20.0,
        "level_dbfs": -15.0,
        "step_blocks": (1, 17),
        "step_db": -24.0,
        "loading": 0,
        "sweeps": 12,
    },
    "first_fail": {
        "purpose": "a failed first solve: block 0 is silent, so D = 0 and the block-0 solve fails at once; both "
                   "passes stop until the slot-0 load and restart at block 15 (finding DR-14)",
        "kind": "downlink",
        "seed": 6,
        "blocks": 17,
        "code_number": 48,
        "paths": [
            [(0, polar(1.0, 0)), (3, polar(0.5, 60)), (8, polar(0.3, -120))],
            [(0, polar(0.8, 30)), (3, polar(0.6, -45)), (8, polar(0.35, 150))],
        ],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": 15.0,
        "level_dbfs": -12.0,
        "silent_blocks": 1,
        "amp_estimate": "slot 0",
        "loading": 128,
        "sweeps": 4,
    },
    "first_saturate": {
        "purpose": "a saturated first solve (finding DR-17): block 0 arrives 40 dB below the rest, so its lag "
                   "sums are a few units after the 4-bit rounding, which leaves the block-0 matrix indefinite, and its "
                   "taps saturate in the normalization; the 3-sweep block-0 solve saturates and is rejected, both "
                   "passes stop until the slot-0 load, the output carries zero chips up to the restart at block 15 and "
                   "the solver-saturation bit is set",
        "kind": "downlink",
        "seed": 8,
        "blocks": 17,
        "code_number": 48,
        "paths": [
            [(0, polar(1.0, 0)), (3, polar(0.5, 60)), (8, polar(0.3, -120))],
            [(0, polar(0.8, 30)), (3, polar(0.6, -45)), (8, polar(0.35, 150))],
        ],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": 15.0,
        "level_dbfs": -12.0,
        "step_blocks": (0, 1),
        "step_db": -40.0,
        "amp_estimate": "slot 0",
        "loading": 0,
        "sweeps": 4,
    },
    "first_tap_clip": {
        "purpose": "a first solve rejected for its taps alone: block 0 arrives 30 dB below the rest, so its pilot "
                   "stands far above its lag sums and normalizing its strongest taps clips them, while the 3-sweep "
                   "iterate stays inside 16 bits; the block-0 solve is rejected as saturated, both passes stop until "
                   "the slot-0 load, the output carries zero chips up to the restart at block 15 and the "
                   "solver-saturation bit is set",
        "kind": "downlink",
        "seed": 8,
        "blocks": 17,
        "code_number": 48,
        "paths": [
            [(0, polar(1.0, 0)), (3, polar(0.5, 60)), (8, polar(0.3, -120))],
            [(0, polar(0.8, 30)), (3, polar(0.6, -45)), (8, polar(0.35, 150))],
        ],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": 15.0,
        "level_dbfs": -12.0,
        "step_blocks": (0, 1),
        "step_db": -30.0,
        "amp_estimate": "slot 0",
        "loading": 0,
        "sweeps": 4,
    },
    "weak_path": {
        "purpose": "a block-0 solve whose terms pass 16 bits: a noise-free single path on both antennas at -31 dBFS "
                   "with no loading, so the lag words of the two antennas equal the diagonal and the weights reach "
                   "about 1.3, and the products of the two are wider than 16 bits while the taps and the iterate stay "
                   "inside them; the solve must be loaded and the solver-saturation bit stay clear, because only the "
                   "iterate and the taps decide a saturated solve",
        "kind": "downlink",
        "seed": 2,
        "blocks": 7,
        "code_number": 48,
        "paths": [[(0, 1.0)], [(0, 1.0)]],
        "pilot_amplitude": 1.5,
        "code_amplitudes": [1.0] * 15,
        "snr_db": None,
        "level_dbfs": -31.0,
        "loading": 0,
        "sweeps": 4,
    },
}

CASE_ORDER = ["workload", "single_path", "fullscale", "noise9", "diverge", "first_fail", "first_saturate", "first_tap_clip",
              "weak_path"]


# Build the scrambling code from the x and y recurrences

_code_cache = {}


def scrambling_code(code_number):
    if code_number in _code_cache:
        return _code_cache[code_number]
    x = [0] * SEQUENCE_LENGTH
    y = [0] * SEQUENCE_LENGTH
    x[0] = 1
    for i in range(18):
        y[i] = 1
    for i in range(SEQUENCE_LENGTH - 18):
        x[i + 18] = x[i + 7] ^ x[i]
        y[i + 18] = y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i]
    code = []
    for f in range(FRAME_CHIPS):
        zi = x[(f + code_number) % SEQUENCE_LENGTH] ^ y[f]
        zq = x[(f + code_number + QUARTER_SHIFT) % SEQUENCE_LENGTH] ^ y[(f + QUARTER_SHIFT) % SEQUENCE_LENGTH]
        code.append(complex(-1 if zi else 1, -1 if zq else 1))
    _code_cache[code_number] = code
    return code


# Build the OVSF codes in the standard's index order

def ovsf_codes(spreading_factor):
    codes = [[1]]
    while len(codes) < spreading_factor:
        codes = [half for code in codes for half in (code + code, code + [-c for c in code])]
    return codes


OVSF = ovsf_codes(SPAN)


def frame_chip(chip):
    return chip % FRAME_CHIPS


def qpsk(rng):
    return complex(rng.choice((-1, 1)), rng.choice((-1, 1)))


def quantize(value):
    def one(part):
        level = math.floor(part + 0.5)
        return max(-128, min(127, level))

    return complex(one(value.real), one(value.imag))


# Build the transmitted chips with their symbols

def downlink_chips(params, chip_total, rng):
    code = scrambling_code(params["code_number"])
    first = -PREROLL_CHIPS
    symbols = {}
    for symbol in range(first // SPAN, chip_total // SPAN + 2):
        symbols[symbol] = [None] + [qpsk(rng) for _ in range(15)]
    chips = {}
    pilot = params["pilot_amplitude"] * complex(1, 1)
    amplitudes = params["code_amplitudes"]
    for chip in range(first, chip_total + INTERPOLATOR_REACH + 1):
        index = chip % SPAN
        data = pilot
        for k in range(1, 16):
            data += amplitudes[k - 1] * symbols[chip // SPAN][k] * OVSF[k][index]
        chips[chip] = data * code[frame_chip(chip)]
    return chips, symbols


def interpolator_taps():
    # Hann-windowed sinc over eight chips, scaled to unit gain at DC
    taps = []
    for k in range(-INTERPOLATOR_REACH + 1, INTERPOLATOR_REACH + 1):
        x = k - 0.5
        window = 0.5 + 0.5 * math.cos(math.pi * x / INTERPOLATOR_REACH)
        taps.append(math.sin(math.pi * x) / (math.pi * x) * window)
    total = sum(taps)
    return [t / total for t in taps]


INTERPOLATOR = interpolator_taps()


def half_chip_stream(chips, chip_total):
    # The even sample is the chip itself; the odd one is interpolated, so that
    # the half-chip stream is band-limited and close to stationary.
    stream = {}
    first = -PREROLL_CHIPS + INTERPOLATOR_REACH
    for chip in range(first, chip_total + 1):
        stream[2 * chip] = chips[chip]
        stream[2 * chip + 1] = sum(tap * chips[chip + k] for k, tap in zip(range(-INTERPOLATOR_REACH + 1, INTERPOLATOR_REACH + 1), INTERPOLATOR))
    return stream


def build_downlink(params, chip_total, rng):
    # Reach past the last chip for paths that arrive before the frame timing
    lead = (max(0, -min(delay for paths in params["paths"] for delay, _ in paths)) + 1) // 2
    chips, symbols = downlink_chips(params, chip_total + lead, rng)
    stream = half_chip_stream(chips, chip_total + lead)
    received = []
    for paths in params["paths"]:
        antenna = []
        for t in range(2 * chip_total):
            antenna.append(sum(gain * stream[t - delay] for delay, gain in paths))
        received.append(antenna)

    # Add noise at the given SNR per antenna
    if params["snr_db"] is not None:
        for antenna in received:
            power = sum(abs(v) ** 2 for v in antenna) / len(antenna)
            sigma = math.sqrt(power / 10 ** (params["snr_db"] / 10) / 2)
            for t in range(len(antenna)):
                antenna[t] += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))

    # Scale both antennas to the target level
    power = sum(abs(v) ** 2 for antenna in received for v in antenna) / (2 * 2 * chip_total)
    scale = math.sqrt(FULL_SCALE_POWER * 10 ** (params["level_dbfs"] / 10) / power)
    first_step, last_step = (2 * CHIPS_PER_BLOCK * n for n in params.get("step_blocks", (0, 0)))
    step_gain = 10 ** (params.get("step_db", 0) / 20)
    samples = []
    for antenna in received:
        samples.append([quantize(v * scale * (step_gain if first_step <= t < last_step else 1))
                        for t, v in enumerate(antenna)])

    # Silence the first blocks after scaling, so that the rest keeps its level
    silent = params.get("silent_blocks", 0) * CHIPS_PER_BLOCK * 2
    for antenna in samples:
        antenna[:silent] = [0j] * silent
    return samples, symbols, scale


def build_noise(params, chip_total, rng):
    sigma = math.sqrt(FULL_SCALE_POWER * 10 ** (params["level_dbfs"] / 10) / 2)
    return [[quantize(complex(rng.gauss(0, sigma), rng.gauss(0, sigma))) for _ in range(2 * chip_total)] for _ in range(2)]


def build_constant(params, chip_total):
    return [[params["value"]] * (2 * chip_total) for _ in range(2)]


def build_case(name, blocks=None):
    params = dict(CASES[name])
    if blocks is not None:
        params["blocks"] = blocks
    chip_total = params["blocks"] * CHIPS_PER_BLOCK
    rng = random.Random(params["seed"])
    symbols = None
    scale = None
    if params["kind"] == "downlink":
        samples, symbols, scale = build_downlink(params, chip_total, rng)
    elif params["kind"] == "noise":
        samples = build_noise(params, chip_total, rng)
    else:
        samples = build_constant(params, chip_total)
    return {"params": params, "samples": samples, "symbols": symbols, "scale": scale, "chips": chip_total}


# Derive the slicer amplitude from the estimator's diagonal

def diagonal_sum(samples, blocks):
    best = 0
    for antenna in samples:
        for phase in range(2):
            total = 0
            for block in blocks:
                energy = 0
                for c in range(block * CHIPS_PER_BLOCK, (block + 1) * CHIPS_PER_BLOCK):
                    v = antenna[2 * c + phase]
                    energy += int(v.real) ** 2 + int(v.imag) ** 2
                total += (min(energy, (1 << 23) - 1) + 8) >> 4
            best = max(best, total)
    return best


def block_exponent(diagonal):
    return diagonal.bit_length() - 1 - 14


def slicer_amplitude(params, exponent, block_count):
    # Regenerated chip g * cs * Amp / 2^12 equals the received data chip when
    # Amp = 128 * (A_d / A_p) * 2^E / blocks, since the channel file carries
    # 2 A_p * 256 * blocks per unit of path gain, divided by 2^(E + 4).
    amplitudes = params["code_amplitudes"]
    data = math.sqrt(sum(a * a for a in amplitudes) / len(amplitudes))
    return int(round(128 * data / params["pilot_amplitude"] * 2 ** exponent / block_count))


def config_word(params, amp):
    return 1 | (params["code_number"] << 1) | (params["loading"] << 14) | (params["sweeps"] << 22) | (amp << 26)


def sample_word(samples, t, flag):
    word = 0
    for antenna in range(2):
        v = samples[antenna][t]
        word |= (int(v.real) & 0xFF) << (16 * antenna)
        word |= (int(v.imag) & 0xFF) << (16 * antenna + 8)
    return word | (flag << 32)


def last_output_chip(chip_total):
    return chip_total - 1 - 327


def write_case(name, out_root, model, blocks=None):
    case = build_case(name, blocks)
    params = case["params"]
    samples = case["samples"]
    chip_total = case["chips"]
    folder = os.path.join(out_root, name)
    os.makedirs(folder, exist_ok=True)
    header = "// generated by model/gen_case.py %s%s" % ("" if blocks is None else "--blocks %d " % blocks, name)
    print("gen_case: %s, %d blocks" % (name, params["blocks"]), flush=True)

    # Choose the slicer amplitude
    exponents = {}
    diagonal_first = diagonal_sum(samples, [0])
    exponents["block 0"] = (diagonal_first, block_exponent(diagonal_first), 1)
    if params["blocks"] >= 10:
        diagonal_slot = diagonal_sum(samples, range(2, 10))
        exponents["slot 0"] = (diagonal_slot, block_exponent(diagonal_slot), 8)
    if "amp" in params:
        amp = params["amp"]
    else:
        _, exponent, blocks = exponents[params.get("amp_estimate", "block 0")]
        amp = slicer_amplitude(params, exponent, blocks)

    # Write samples and configuration
    with open(os.path.join(folder, "samples.hex"), "w") as file:
        file.write(header + "\n")
        for t in range(2 * chip_total):
            file.write("%09x\n" % sample_word(samples, t, 1 if t % (2 * FRAME_CHIPS) == 0 else 0))
    word = config_word(params, amp)
    with open(os.path.join(folder, "config.hex"), "w") as file:
        file.write(header + "\n")
        file.write("%09x\n" % word)

    # Run the model for the expected chips
    result = subprocess.run([model, "-s", "-t", header + " (expected chips from model/ceq_model)", folder],
                            check=True, capture_output=True, text=True)
    with open(os.path.join(folder, "chips.hex")) as file:
        chip_lines = [line for line in file if not line.startswith("//")]

    zeroing = [line for line in result.stdout.splitlines() if line.startswith("first weights zeroed")]
    write_info(folder, header, case, amp, word, exponents, len(chip_lines), model_loads(result.stdout), zeroing)
    return case


def model_loads(report):
    loads = []
    for line in report.splitlines():
        fields = line.split()
        if fields[:1] != ["load"]:
            continue
        if fields[4] == "rejected":
            loads.append((fields[1], int(fields[3]), None, None))
        else:
            loads.append((fields[1], int(fields[3]), complex(int(fields[5]), int(fields[6])), complex(int(fields[8]), int(fields[9]))))
    return loads


def complex_text(value):
    return "%d%+dj" % (value.real, value.imag)


def describe_paths(paths):
    parts = []
    for delay, gain in paths:
        gain = complex(gain)
        parts.append("%.2f at %+.0f degrees after %d half-chips" % (abs(gain), math.degrees(cmath.phase(gain)), delay))
    return ", ".join(parts)


def write_info(folder, header, case, amp, word, exponents, chip_lines, loads, zeroing):
    params = case["params"]
    chip_total = case["chips"]
    lines = [header, "", "This case tests %s." % params["purpose"], ""]
    if params["kind"] == "downlink":
        lines.append("A frame-aligned downlink on scrambling code %d: the CPICH (1+j on code 0) at amplitude %.2f and "
                     "15 SF16 data codes with random QPSK symbols at amplitude %s, seed %d."
                     % (params["code_number"], params["pilot_amplitude"], "/".join("%.2f" % a for a in sorted(set(params["code_amplitudes"]))), params["seed"]))
        for antenna, paths in enumerate(params["paths"]):
            lines.append("Antenna %d channel: %s." % (antenna, describe_paths(paths)))
        lines.append("The odd sample of each chip is interpolated from chips K-3 to K+4 by a Hann-windowed sinc over eight chips, "
                     "scaled to unit gain at DC, before the channel.")
        if params["snr_db"] is None:
            lines.append("No noise is added.")
        else:
            lines.append("Complex Gaussian noise is added at %.1f dB SNR per antenna." % params["snr_db"])
        lines.append("Both antennas are scaled together to %.1f dBFS (mean |x|^2 over 32768), gain %.4f, rounded and saturated to 8 bits."
                     % (params["level_dbfs"], case["scale"]))
        if params.get("step_db"):
            first, last = params["step_blocks"]
            lines.append("Every sample of %s is scaled by %+.1f dB before quantization."
                         % ("block %d" % first if last == first + 1 else "blocks %d to %d" % (first, last - 1), params["step_db"]))
        if params.get("silent_blocks"):
            silent = "block 0" if params["silent_blocks"] == 1 else "blocks 0 to %d" % (params["silent_blocks"] - 1)
            lines.append("Every sample of %s is then set to zero, so that the rest keeps its level." % silent)
    elif params["kind"] == "noise":
        lines.append("Independent complex Gaussian noise at %.1f dBFS on both antennas, seed %d, rounded and saturated to 8 bits."
                     % (params["level_dbfs"], params["seed"]))
    else:
        value = params["value"]
        lines.append("Every sample of both antennas is the constant %d%+dj." % (value.real, value.imag))
    lines.append("")
    lines.append("Ring configuration %09x: run 1, N %d, L %d, S %d, Amp %d."
                 % (word, params["code_number"], params["loading"], params["sweeps"], amp))
    for name, (diagonal, exponent, blocks) in exponents.items():
        if diagonal > 0:
            lines.append("Estimate of %s: D = %d, E = %d." % (name, diagonal, exponent))
        else:
            lines.append("Estimate of %s: D = %d, so its solve fails." % (name, diagonal))
    if "amp" in params:
        lines.append("Amp is the ring's reset value, because this case has no data codes to regenerate.")
    else:
        lines.append("Amp = 128 (A_d / A_p) 2^E / n for the estimate of n blocks that feeds the compared chips, "
                     "so that g cs Amp / 2^12 equals the received data chip.")
        for name, (diagonal, exponent, blocks) in exponents.items():
            if diagonal > 0:
                lines.append("For the %s estimate this gives %d." % (name, slicer_amplitude(params, exponent, blocks)))
    lines.append("")

    # Describe the loads and the output that follows from them
    last_step = chip_total - 1 - CHIPS_PER_BLOCK
    reached = [load for load in loads if load[1] <= last_step]
    fields = zeroing[0].split() if zeroing else []
    if len(fields) > 3 and int(fields[3]) >= 0:
        lines.append("Before the block-0 solve, %s of the 64 normalized taps lie below 6/16 of the largest size T = %s "
                     "and are set to zero." % (fields[3], fields[-1]))
    for name, step, gain, gain_amp in reached:
        label = "block-0" if name == "block0" else "slot-%s" % name[4:]
        if gain is None:
            lines.append("The %s solve is rejected, so nothing is loaded at chip step %d." % (label, step))
        else:
            lines.append("The %s load at chip step %d has G = %s (|G| / 2^14 = %.3f) and AG = %s."
                         % (label, step, complex_text(gain), abs(gain) / 2 ** 14, complex_text(gain_amp)))
    if params["kind"] == "downlink":
        lines.append("The add-back u[K] = rnd(cs[K] AG, 2) returns the part of decided chip K that pass 2 "
                     "removed through the equalizer.")
    accepted = [step for _, step, gain, _ in reached if gain is not None]
    if not accepted:
        lines.append("No solve before chip step %d is accepted, so every output chip is zero." % last_step)
    elif accepted[0] > 504:
        restart = (accepted[0] + 8) // CHIPS_PER_BLOCK
        lines.append("The run has no weights until the load at chip step %d, so the passes restart at block %d. "
                     "Output chips 512 to %d are zero, and the cancelled chips follow from chip %d on."
                     % (accepted[0], restart, CHIPS_PER_BLOCK * restart + 15, CHIPS_PER_BLOCK * restart + 16))
    lines.append("")
    frames = "the first flagged as frame chip 0" if chip_total <= FRAME_CHIPS else "every %d-th from the first flagged as frame chip 0" % (2 * FRAME_CHIPS)
    lines.append("samples.hex holds %d words (%d chips, %d blocks), %s."
                 % (2 * chip_total, chip_total, params["blocks"], frames))
    lines.append("chips.hex holds %d output chips, chips 512 to %d." % (chip_lines, 511 + chip_lines))
    with open(os.path.join(folder, "info.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Generate Maringa-CEQ test cases")
    parser.add_argument("--model", required=True, help="path of the built ceq_model")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("--blocks", type=int, help="blocks of air for the named cases in place of their own count")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    args = parser.parse_args()
    names = args.names or CASE_ORDER
    for name in names:
        if name not in CASES:
            sys.exit("gen_case: unknown case %s" % name)
        write_case(name, args.out, args.model, args.blocks)


if __name__ == "__main__":
    main()
