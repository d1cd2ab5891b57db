import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

from network import EMBEDDING_WIDTH, FEATURES, FRAME_INPUTS, HISTORY_FRAMES, UNITS_A, UNITS_B
from tables import exp_table, tanh_table

TANH_KNOTS = np.array(tanh_table(), dtype=np.int64)
EXP_MANTISSAS = np.array(exp_table(), dtype=np.int64)

ZERO_CODE = 128
MASK32 = 0xFFFFFFFF
ACCUMULATOR_BITS = 24
FRAME_WORDS = 5


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def tanh_q(x):
    x = np.asarray(x, dtype=np.int64)
    magnitude = np.minimum(np.abs(x), 32767)
    segment = magnitude >> 10
    fraction = magnitude & 1023
    low = TANH_KNOTS[segment]
    y = low + (((TANH_KNOTS[segment + 1] - low) * fraction) >> 10)
    return np.where(x < 0, -y, y)


def sigmoid_q(x):
    return (tanh_q(np.asarray(x, dtype=np.int64) >> 1) + 32768) >> 1


def requantize(value):
    return saturate((np.asarray(value, dtype=np.int64) + 128) >> 8, 8)


def quantize_features(words):
    return np.asarray(words, dtype=np.int64) >> 8


def exponent(logit):
    distance = 24576 - np.minimum(np.asarray(logit, dtype=np.int64), 24576)
    scaled = (distance * 5909) >> 12
    shift = scaled >> 12
    mantissa = EXP_MANTISSAS[(scaled >> 6) & 63]
    return np.where(shift >= 24, 0, mantissa >> np.minimum(shift, 24))


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def draw(state, cumulative):
    return ((state >> 8) * int(cumulative[-1])) >> 24


def search(cumulative, target):
    code = 0
    for step in (128, 64, 32, 16, 8, 4, 2, 1):
        if int(cumulative[code + step - 1]) <= target:
            code += step
    return code


def mulaw_expand(code):
    magnitude = code - 128 if code >= 128 else 127 - code
    pcm = ((((magnitude & 15) << 3) + 132) << (magnitude >> 4)) - 132
    return pcm if code >= 128 else -pcm


def accumulate(weight, operand, bias=0):
    result = weight @ np.asarray(operand, dtype=np.int64) + bias
    if np.any(np.abs(result) >= 1 << (ACCUMULATOR_BITS - 1)):
        raise OverflowError("accumulator leaves the 24-bit range")
    return result


def gru_update(acc_nrec, acc_r, acc_nin, acc_z, frame_r, frame_z, frame_n, state):
    hidden_n = saturate(acc_nrec, 16)
    reset = sigmoid_q(saturate(acc_r + frame_r, 16))
    reset_hidden = (reset * hidden_n) >> 15
    candidate = tanh_q(saturate(acc_nin + frame_n + reset_hidden, 16))
    update = sigmoid_q(saturate(acc_z + frame_z, 16))
    new_state = saturate(candidate + ((update * (state - candidate)) >> 15), 16)
    return new_state, {"r": reset, "z": update, "n": candidate}


def unpack_frame(words):
    features = []
    for word in words:
        for index in range(4):
            value = (int(word) >> (16 * index)) & 0xFFFF
            features.append(value - 0x10000 if value & 0x8000 else value)
    return np.array(features, dtype=np.int64)


def pack_frame(features):
    words = []
    for word in range(FRAME_WORDS):
        value = 0
        for index in range(4):
            value |= (int(features[4 * word + index]) & 0xFFFF) << (16 * index)
        words.append(value)
    return words


def storage(rng, bits, shape):
    if rng is None:
        return np.zeros(shape, dtype=np.int64)
    return rng.integers(-(1 << (bits - 1)), 1 << (bits - 1), shape)


@dataclass
class SampleResult:
    code: int
    pcm: int
    gru_b_state: np.ndarray


# the samples of a run, with DONE, STOPPED, FEAT_LATE and SAMPLE_COUNT as STATUS shows them at its end
class RunResults(list):
    def __init__(self, samples, num_samples, feat_late=False):
        super().__init__(samples)
        self.done = True
        self.sample_count = len(samples)
        self.stopped = self.sample_count < num_samples
        self.feat_late = feat_late


class Engine:
    def __init__(self, network, fill_seed=None):
        self.network = network
        self.frame_bias = network.cfc_bias + network.gru_a_input_bias
        self.trace = None

        # storage as found before the first start, random where a fill seed is given
        rng = None if fill_seed is None else np.random.default_rng(fill_seed)
        self.frame_inputs = storage(rng, 16, FRAME_INPUTS)
        self.gru_a_state = storage(rng, 16, UNITS_A)
        self.activations = storage(rng, 8, (2, UNITS_A))
        self.gru_b_state = storage(rng, 16, UNITS_B)
        self.gru_b_state8 = storage(rng, 8, UNITS_B)
        self.history = storage(rng, 8, (HISTORY_FRAMES, FEATURES))
        self.embedding_register = storage(rng, 8, EMBEDDING_WIDTH)
        self.previous_code = ZERO_CODE if rng is None else int(rng.integers(0, 256))
        self.generator = 1 if rng is None else int(rng.integers(1, 1 << 32))
        self.sample_index = 0

    def record(self, name, value):
        if self.trace is not None:
            self.trace.setdefault(name, []).append(np.array(value, dtype=np.int64))

    def start(self, seed):
        self.gru_a_state[:] = 0
        self.activations[0, :] = 0
        self.gru_b_state[:] = 0
        self.gru_b_state8[:] = 0
        self.history[:] = 0
        self.previous_code = ZERO_CODE
        self.generator = seed & MASK32 if seed & MASK32 else 1
        self.sample_index = 0

    def frame_job(self, features):
        network = self.network
        current = self.sample_index % 2
        free = 1 - current

        # feature history
        self.history[1:] = self.history[:-1].copy()
        self.history[0] = quantize_features(features)
        columns = self.history.reshape(-1)

        # convolution into the free half
        conv_acc = accumulate(network.conv_weight, columns, network.conv_bias)
        conv_out = requantize(tanh_q(saturate(conv_acc, 16)))
        self.activations[free, : conv_out.size] = conv_out

        # conditioning fc into the state ram
        cfc_acc = accumulate(network.cfc_weight, self.activations[free, : conv_out.size], self.frame_bias)
        self.frame_inputs = saturate(cfc_acc, 16)

        self.record("conv", conv_out)
        self.record("frame_inputs", self.frame_inputs)

    def sample(self):
        network = self.network
        current = self.sample_index % 2
        free = 1 - current
        self.embedding_register = network.embedding[self.previous_code].copy()

        # gru a
        hidden_a8 = self.activations[current].copy()
        recurrent = accumulate(network.gru_a_recurrent, hidden_a8).reshape(3, UNITS_A)
        embedded = accumulate(network.gru_a_embedding, self.embedding_register).reshape(3, UNITS_A)
        frame = self.frame_inputs.reshape(3, UNITS_A)
        acc_nrec = recurrent[2] + network.gru_a_recurrent_bias
        acc_r = recurrent[0] + embedded[0]
        acc_nin = embedded[2]
        acc_z = recurrent[1] + embedded[1]
        self.gru_a_state, gates_a = gru_update(acc_nrec, acc_r, acc_nin, acc_z, frame[0], frame[1], frame[2], self.gru_a_state)
        self.activations[free] = requantize(self.gru_a_state)

        # gru b
        input_b = accumulate(network.gru_b_input, self.activations[free], network.gru_b_input_bias).reshape(3, UNITS_B)
        recurrent_b = accumulate(network.gru_b_recurrent, self.gru_b_state8).reshape(3, UNITS_B)
        zero = np.zeros(UNITS_B, dtype=np.int64)
        self.gru_b_state, gates_b = gru_update(
            recurrent_b[2] + network.gru_b_recurrent_bias,
            input_b[0] + recurrent_b[0],
            input_b[2],
            input_b[1] + recurrent_b[1],
            zero,
            zero,
            zero,
            self.gru_b_state,
        )
        self.gru_b_state8 = requantize(self.gru_b_state)

        # dual fc and logits
        first = tanh_q(saturate(accumulate(network.dfc_weight[0], self.gru_b_state8, network.dfc_bias[0]), 16))
        second = tanh_q(saturate(accumulate(network.dfc_weight[1], self.gru_b_state8, network.dfc_bias[1]), 16))
        logits = saturate((int(network.scale[0]) * first + int(network.scale[1]) * second) >> 15, 16)

        # softmax and draw
        exponents = exponent(logits)
        cumulative = np.cumsum(exponents)
        self.generator = xorshift(self.generator)
        target = draw(self.generator, cumulative)
        code = search(cumulative, target)
        pcm = mulaw_expand(code)

        self.previous_code = code
        self.sample_index += 1

        self.record("gru_a_state", self.gru_a_state)
        self.record("gru_a_state8", self.activations[free])
        for gate in ("r", "z", "n"):
            self.record("gru_a_" + gate, gates_a[gate])
            self.record("gru_b_" + gate, gates_b[gate])
        self.record("gru_b_state", self.gru_b_state)
        self.record("gru_b_state8", self.gru_b_state8)
        self.record("dfc_first", first)
        self.record("dfc_second", second)
        self.record("logits", logits)
        self.record("exponents", exponents)
        return SampleResult(code, pcm, self.gru_b_state.copy())

    def run(self, frames, frame_len, num_samples, seed, stop_after=None, late_frames=()):
        if frame_len < 1:
            raise ValueError("FRAME_LEN must be 1 or more")
        if stop_after is not None and stop_after < 0:
            raise ValueError("stop_after must be 0 or more")
        if any(frame < 0 for frame in late_frames):
            raise ValueError("late frame indices must be 0 or more")

        # a stop at or after the last sample leaves a finished run
        written = num_samples if stop_after is None else min(stop_after, num_samples)
        needed = -(-written // frame_len)
        if len(frames) < needed:
            raise ValueError(f"{written} samples at FRAME_LEN {frame_len} need {needed} frames, {len(frames)} given")
        self.start(seed)
        results = []
        for index in range(written):
            if index % frame_len == 0:
                self.frame_job(frames[index // frame_len])
            results.append(self.sample())

        # late features
        # A stopped run that ends on the boundary of a late frame is taken to end in that frame's wait, since the
        # wait lasts until its features arrive.
        if written < num_samples and written % frame_len == 0:
            reached = written // frame_len
        else:
            reached = (written - 1) // frame_len
        feat_late = any(1 <= frame <= reached for frame in late_frames)
        return RunResults(results, num_samples, feat_late)


def run(network, frames, frame_len, num_samples, seed, trace=None, stop_after=None, late_frames=()):
    engine = Engine(network)
    engine.trace = trace
    return engine.run(frames, frame_len, num_samples, seed, stop_after, late_frames)


def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def run_case(folder, trace=None):
    from compiler import decompile

    folder = Path(folder)
    names = ("BASE_CONV", "BASE_CFC", "BASE_GRUA", "BASE_GRUB", "BASE_DFC", "SCALE", "FRAME_LEN", "NUM_SAMPLES", "SEED")
    registers = dict(zip(names, read_hex(folder / "regs.hex")))
    load_file = folder / "load.hex"
    if not load_file.exists():
        load_file = folder.parent / "workload" / "load.hex"
    network = decompile(read_hex(load_file), registers)
    words = read_hex(folder / "features.hex")
    frames = [unpack_frame(words[first : first + FRAME_WORDS]) for first in range(0, len(words), FRAME_WORDS)]
    return run(network, frames, registers["FRAME_LEN"], registers["NUM_SAMPLES"], registers["SEED"], trace)


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: nvc_model.py CASE_FOLDER [TRACE_FOLDER]")
    trace = {} if len(sys.argv) == 3 else None
    results = run_case(sys.argv[1], trace)
    for index, result in enumerate(results):
        print(f"{index:6d} code {result.code:3d} pcm {result.pcm:6d} hb {' '.join(str(value) for value in result.gru_b_state)}")

    # one line a frame or a sample, values in decimal
    if trace is not None:
        folder = Path(sys.argv[2])
        folder.mkdir(parents=True, exist_ok=True)
        for name, rows in trace.items():
            lines = [" ".join(str(int(value)) for value in row) for row in rows]
            (folder / f"{name}.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
