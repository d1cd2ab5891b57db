import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import nvc_model
from compiler import compile_network, decompile
from network import FEATURES, random_network

REPOSITORY = Path(__file__).resolve().parent.parent
NETWORK_SEED = 1


@dataclass(frozen=True)
class Case:
    name: str
    frame_len: int
    num_samples: int
    seed: int
    feature_seed: int
    load: bool


CASES = (
    Case("workload", 8, 32, 0x12345678, 11, True),
    Case("second", 4, 8, 0x0BADF00D, 12, False),
    Case("short", 2, 4, 0x00000007, 13, True),
)

REGISTER_ORDER = ("BASE_CONV", "BASE_CFC", "BASE_GRUA", "BASE_GRUB", "BASE_DFC", "SCALE", "FRAME_LEN", "NUM_SAMPLES", "SEED")


def random_features(seed, frames):
    # each feature drifts from frame to frame, and the low byte, which the engine drops, is random
    rng = np.random.default_rng(seed)
    level = rng.normal(0.0, 40.0, FEATURES)
    result = []
    for _ in range(frames):
        level = np.clip(level + rng.normal(0.0, 15.0, FEATURES), -100, 100)
        words = np.rint(level).astype(np.int64) * 256 + rng.integers(0, 256, FEATURES)
        result.append(np.clip(words, -32768, 32767))
    return result


def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{int(value) & mask:0{digits}x}\n" for value in values)


def gru_b_word(state):
    word = 0
    for unit, value in enumerate(state):
        word |= (int(value) & 0xFFFF) << (16 * unit)
    return word


def case_frames(case):
    return random_features(case.feature_seed, -(-case.num_samples // case.frame_len))


def build(case, compiled, trace=None):
    registers = dict(compiled.registers, FRAME_LEN=case.frame_len, NUM_SAMPLES=case.num_samples, SEED=case.seed)
    network = decompile(compiled.load, registers)
    frames = case_frames(case)
    results = nvc_model.run(network, frames, case.frame_len, case.num_samples, case.seed, trace)

    files = {
        "regs.hex": hex_lines([registers[name] for name in REGISTER_ORDER], 8),
        "features.hex": hex_lines([word for frame in frames for word in nvc_model.pack_frame(frame)], 16),
        "pcm.hex": hex_lines([result.pcm for result in results], 4),
        "codes.hex": hex_lines([result.code for result in results], 2),
        "hb.hex": hex_lines([gru_b_word(result.gru_b_state) for result in results], 64),
    }
    if case.load:
        files["load.hex"] = hex_lines(compiled.load, 32)
    return files, results


# activity of the workload

SYMMETRIC = {
    "conv": 128,
    "frame_inputs": 32768,
    "gru_a_state": 32768,
    "gru_a_n": 32768,
    "gru_b_state": 32768,
    "gru_b_n": 32768,
    "dfc_first": 32768,
    "dfc_second": 32768,
    "logits": 24576,
}
GATE_VALUES = ("gru_a_r", "gru_a_z", "gru_b_r", "gru_b_z")
SATURATED_LIMIT = 0.30
TINY_LIMIT = 0.25
SPREAD_MINIMUM = 0.125
MOVING_UNITS_MINIMUM = 0.5
DISTINCT_CODES_MINIMUM = 16
CODE_SPAN_MINIMUM = 128


def activity(trace):
    rows = []
    for name, full in SYMMETRIC.items():
        values = np.array(trace[name], dtype=np.float64)
        rows.append(
            (
                name,
                float(np.std(values) / full),
                float(np.mean(np.abs(values) >= 0.99 * full)),
                float(np.mean(np.abs(values) < full / 64)),
                float(np.mean(np.std(values, axis=0) >= full / 32)),
            )
        )
    for name in GATE_VALUES:
        values = np.array(trace[name], dtype=np.float64)
        full = 32768
        rows.append(
            (
                name,
                float(np.std(values) / full),
                float(np.mean((values <= 0.01 * full) | (values >= 0.99 * full))),
                0.0,
                float(np.mean(np.std(values, axis=0) >= full / 32)),
            )
        )
    return rows


def activity_failures(rows, codes):
    failures = []
    for name, spread, saturated, tiny, moving in rows:
        if spread < SPREAD_MINIMUM:
            failures.append(f"{name} spreads over {spread:.2f} of full scale")
        if saturated > SATURATED_LIMIT:
            failures.append(f"{name} is saturated in {saturated:.0%} of values")
        if tiny > TINY_LIMIT:
            failures.append(f"{name} is below 1/64 of full scale in {tiny:.0%} of values")
        if moving < MOVING_UNITS_MINIMUM:
            failures.append(f"{name} changes in only {moving:.0%} of its units")
    if len(set(codes)) < DISTINCT_CODES_MINIMUM:
        failures.append(f"only {len(set(codes))} distinct codes")
    if max(codes) - min(codes) < CODE_SPAN_MINIMUM:
        failures.append(f"codes span only {min(codes)} to {max(codes)}")
    return failures


def report(rows, codes):
    lines = ["quantity        spread  saturated  tiny  moving units"]
    for name, spread, saturated, tiny, moving in rows:
        lines.append(f"{name:14s} {spread:7.2f} {saturated:10.2f} {tiny:5.2f} {moving:13.2f}")
    histogram = np.bincount(np.array(codes) // 16, minlength=16)
    lines.append(f"codes: {len(set(codes))} distinct of {len(codes)}, from {min(codes)} to {max(codes)}")
    lines.append("codes by 16: " + " ".join(str(count) for count in histogram))
    return "\n".join(lines)


def generate(folder):
    compiled = compile_network(random_network(NETWORK_SEED))
    summary = None
    for case in CASES:
        trace = {} if case.name == "workload" else None
        files, results = build(case, compiled, trace)
        target = folder / case.name
        target.mkdir(parents=True, exist_ok=True)
        for name, text in files.items():
            (target / name).write_text(text)
        if trace is not None:
            codes = [result.code for result in results]
            rows = activity(trace)
            summary = (report(rows, codes), activity_failures(rows, codes))
    return summary


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else REPOSITORY / "tests" / "cases"
    text, failures = generate(folder)
    print(text)
    for failure in failures:
        print(f"workload activity: {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
