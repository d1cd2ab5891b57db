import filecmp
import shutil
import sys
import traceback
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))

import compiler
import gen_cases
import nvc_model
import tables
from network import random_network

CASES = REPOSITORY / "tests" / "cases"
BUILD = REPOSITORY / "build" / "model"

# tanh knots as printed in the specification, section Activation functions
SPEC_TANH = [
    0, 8025, 15142, 20812, 24955, 27796, 29659, 30846, 31588, 32047, 32328,
    32500, 32605, 32669, 32707, 32731, 32745, 32754, 32759, 32762, 32764,
    32765, 32766, 32766, 32767, 32767, 32767, 32767, 32767, 32767, 32767,
    32767, 32767,
]

SPEC_BASES = {"CONV": (0, 248), "CFC": (496, 856), "GRUA": (1216, 2168), "GRUB": (3120, 3272), "DFC": (3424, 3720)}
SPEC_WORDS = {"CONV": 248, "CFC": 360, "GRUA": 952, "GRUB": 137, "DFC": 288}

NETWORK = random_network(1)
COMPILED = compiler.compile_network(NETWORK)


def expect_refusal(error, network, words):
    try:
        compiler.compile_network(network)
    except error as refusal:
        message = str(refusal)
        for word in words:
            assert word in message, f"refusal '{message}' does not mention '{word}'"
        return
    raise AssertionError(f"the compiler accepted a network that should fail with {words}")


def expect_decompile_refusal(load, registers, words):
    try:
        compiler.decompile(load, registers)
    except compiler.DecompileError as refusal:
        for word in words:
            assert word in str(refusal), f"refusal '{refusal}' does not mention '{word}'"
        return
    raise AssertionError(f"the decompiler accepted a stream that should fail with {words}")


def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


# layout

def test_layer_words():
    for layer, words in SPEC_WORDS.items():
        assert compiler.layer_words(layer) == words, layer


def test_bases():
    bases, end = compiler.layer_bases()
    assert bases == SPEC_BASES
    assert end == 4008
    assert COMPILED.bases == SPEC_BASES
    assert COMPILED.registers["BASE_CONV"] == 248 << 16
    assert COMPILED.registers["BASE_DFC"] == (3720 << 16) | 3424
    for first, second in bases.values():
        assert first % 16 == 0
        assert second % 16 == 8


def test_image_padding_is_zero():
    used = np.zeros(compiler.IMAGE_WORDS, dtype=bool)
    for layer, (first, second) in SPEC_BASES.items():
        used[first : first + SPEC_WORDS[layer]] = True
        used[second : second + SPEC_WORDS[layer]] = True
    assert len(COMPILED.load) == 4352
    assert all(COMPILED.load[word] == 0 for word in np.flatnonzero(~used))


# word formats, read back by hand from the specification's layouts

def test_conv_words():
    load = COMPILED.load
    for index in range(8):
        assert signed((load[0] >> (16 * index)) & 0xFFFF, 16) == NETWORK.conv_bias[index]
        assert signed((load[1] >> (16 * index)) & 0xFFFF, 16) == NETWORK.conv_bias[8 + index]
    for column in range(60):
        word = load[2 + column]
        for lane in range(16):
            assert signed((word >> (8 * lane)) & 0xFF, 8) == NETWORK.conv_weight[lane, column]
    port1 = load[248 + 2 + 5]
    for lane in range(16):
        assert signed((port1 >> (8 * lane)) & 0xFF, 8) == NETWORK.conv_weight[64 + lane, 5]


def test_gru_a_words():
    load = COMPILED.load
    base = 1216
    columns = list(np.flatnonzero(NETWORK.gru_a_recurrent_mask[32]))
    index = load[base + 2]
    assert [(index >> (8 * slot)) & 0xFF for slot in range(16)] == columns[:16]
    first = load[base + 3]
    for lane in range(16):
        assert signed((first >> (8 * lane)) & 0xFF, 8) == NETWORK.gru_a_recurrent[512 + lane, columns[0]]
    second_index = load[base + 2 + 17]
    assert [(second_index >> (8 * slot)) & 0xFF for slot in range(16)] == columns[16:]

    embedding_index = load[base + 36 + 34]
    embedding_columns = list(np.flatnonzero(NETWORK.gru_a_embedding_mask[0]))
    assert embedding_index == sum(column << (8 * slot) for slot, column in enumerate(embedding_columns))


def test_gru_b_split_and_bias():
    load = COMPILED.load
    port0, port1 = SPEC_BASES["GRUB"]
    assert load[port1] == 0
    assert load[port1 + 1] == 0
    columns = list(np.flatnonzero(NETWORK.gru_b_recurrent_mask[2]))
    index0 = load[port0 + 2]
    index1 = load[port1 + 2]
    assert [(index0 >> (8 * slot)) & 0xFF for slot in range(8)] == columns[:8]
    assert [(index1 >> (8 * slot)) & 0xFF for slot in range(8)] == columns[8:]
    assert index0 >> 64 == 0


def test_embedding_rows():
    for code in (0, 128, 255):
        word = COMPILED.load[4096 + code]
        values = [signed((word >> (8 * index)) & 0xFF, 8) for index in range(16)]
        assert values == list(NETWORK.embedding[code])


# compiler round trip and refusals

def test_round_trip():
    for seed in (1, 2, 3):
        network = random_network(seed)
        compiled = compiler.compile_network(network)
        recovered = compiler.decompile(compiled.load, compiled.registers)
        assert recovered.same_as(network.folded()), recovered.differences(network.folded())
        assert compiler.compile_network(recovered).load == compiled.load


def test_generator_obeys_layer_rules():
    for seed in range(1, 9):
        network = random_network(seed)
        compiler.check_network(network)
        assert abs(int(network.scale[0])) + abs(int(network.scale[1])) <= 24576


def test_refuses_cfc_count():
    network = NETWORK.copy()
    column = np.flatnonzero(network.cfc_mask[7])[0]
    network.cfc_mask[7, column] = False
    network.cfc_weight[7 * 16 : 8 * 16, column] = 0
    expect_refusal(compiler.CompileError, network, ["cfc_weight", "row-block 7", "11 blocks", "needs 12"])


def test_refuses_gru_a_recurrent_count():
    network = NETWORK.copy()
    network.gru_a_recurrent_mask[40, np.flatnonzero(~network.gru_a_recurrent_mask[40])[0]] = True
    expect_refusal(compiler.CompileError, network, ["gru_a_recurrent", "row-block 40", "33 blocks"])


def test_refuses_gru_a_embedding_count():
    network = NETWORK.copy()
    network.gru_a_embedding_mask[3, :] = True
    expect_refusal(compiler.CompileError, network, ["gru_a_embedding", "16 blocks", "needs 4"])


def test_refuses_gru_b_input_count():
    network = NETWORK.copy()
    column = np.flatnonzero(network.gru_b_input_mask[1])[5]
    network.gru_b_input_mask[1, column] = False
    network.gru_b_input[16:32, column] = 0
    expect_refusal(compiler.CompileError, network, ["gru_b_input", "63 blocks", "needs 64"])


def test_refuses_gru_b_recurrent_count():
    network = NETWORK.copy()
    network.gru_b_recurrent_mask[2, 9] = False
    network.gru_b_recurrent[32:48, 9] = 0
    expect_refusal(compiler.CompileError, network, ["gru_b_recurrent", "15 blocks", "needs 16"])


def test_refuses_weight_outside_blocks():
    network = NETWORK.copy()
    column = np.flatnonzero(~network.cfc_mask[0])[0]
    network.cfc_weight[3, column] = 1
    expect_refusal(compiler.CompileError, network, ["cfc_weight", "outside"])


def test_refuses_accumulator_bound():
    network = NETWORK.copy()
    network.conv_weight[5, :] = 1100
    expect_refusal(compiler.CompileError, network, ["CONV", "accumulator", "24-bit"])


def test_refuses_weight_format():
    network = NETWORK.copy()
    network.dfc_weight[1, 7, 3] = 128
    expect_refusal(compiler.CompileError, network, ["dfc_weight", "8 bits"])


def test_refuses_bias_format():
    network = NETWORK.copy()
    network.gru_b_recurrent_bias[4] = -32769
    expect_refusal(compiler.CompileError, network, ["gru_b_recurrent_bias", "16 bits"])


def test_refuses_folded_bias():
    network = NETWORK.copy()
    network.cfc_bias[300] = 30000
    network.gru_a_input_bias[300] = 3000
    expect_refusal(compiler.CompileError, network, ["folded frame input bias", "[300]"])


def test_refuses_embedding_format():
    network = NETWORK.copy()
    network.embedding[17, 2] = -129
    expect_refusal(compiler.CompileError, network, ["embedding", "8 bits"])


def test_refuses_output_scale():
    network = NETWORK.copy()
    network.scale[:] = [16384, -8193]
    expect_refusal(compiler.CompileError, network, ["24577", "6.0"])
    network.scale[:] = [-16384, 8192]
    compiler.compile_network(network)


def test_refuses_shape():
    network = NETWORK.copy()
    network.gru_b_recurrent_bias = np.zeros(15, dtype=np.int64)
    expect_refusal(compiler.CompileError, network, ["gru_b_recurrent_bias", "shape"])


def test_decompiler_refusals():
    registers = COMPILED.registers
    load = list(COMPILED.load)
    load[4050] = 1
    expect_decompile_refusal(load, registers, ["4050", "no layer"])

    load = list(COMPILED.load)
    load[496 + 2] |= 1 << 100
    expect_decompile_refusal(load, registers, ["CFC", "unused bytes"])

    load = list(COMPILED.load)
    index = load[1216 + 2]
    load[1216 + 2] = (index & ~0xFF00) | ((index & 0xFF) << 8)
    expect_decompile_refusal(load, registers, ["GRUA", "twice"])

    load = list(COMPILED.load)
    load[3272] = 5
    expect_decompile_refusal(load, registers, ["GRUB port 1", "bias words must be zero"])

    expect_decompile_refusal(COMPILED.load, dict(registers, BASE_GRUB=3120), ["BASE_GRUB"])
    expect_decompile_refusal(COMPILED.load[:-1], registers, ["4352"])


# arithmetic against the specification

def test_tanh_table():
    assert tables.tanh_table() == SPEC_TANH


def test_tanh_points():
    for segment in range(32):
        assert nvc_model.tanh_q(segment << 10) == SPEC_TANH[segment]
        assert nvc_model.tanh_q(-(segment << 10)) == -SPEC_TANH[segment]
    assert nvc_model.tanh_q(512) == 4012
    assert nvc_model.tanh_q(1536) == 11583
    assert nvc_model.tanh_q(-1) == -7
    assert nvc_model.tanh_q(32767) == 32767
    assert nvc_model.tanh_q(-32768) == -32767


def test_sigmoid_points():
    assert nvc_model.sigmoid_q(0) == 16384
    assert nvc_model.sigmoid_q(32767) == 32756
    assert nvc_model.sigmoid_q(-32768) == 11
    assert nvc_model.sigmoid_q(-1) == 16380
    values = nvc_model.sigmoid_q(np.arange(-32768, 32768))
    assert values.min() >= 0 and values.max() <= 32767
    assert np.all(np.diff(values) >= 0)


def test_requantize():
    assert nvc_model.requantize(32767) == 127
    assert nvc_model.requantize(-32768) == -128
    assert nvc_model.requantize(127) == 0
    assert nvc_model.requantize(128) == 1
    assert nvc_model.requantize(-129) == -1
    assert nvc_model.quantize_features(-1) == -1
    assert nvc_model.quantize_features(0x7FFF) == 127


def test_exponent():
    assert nvc_model.exponent(-24576) == 104
    assert nvc_model.exponent(24575) == 16777215
    values = nvc_model.exponent(np.arange(-24576, 24576))
    assert values.min() == 104
    assert np.all(np.diff(values) >= 0)
    assert 256 * int(values.max()) < 1 << 32


def test_mulaw():
    expected = {128: 0, 127: 0, 255: 32124, 0: -32124, 143: 120, 144: 132, 112: -120}
    for code, pcm in expected.items():
        assert nvc_model.mulaw_expand(code) == pcm, code


def test_xorshift_and_seed():
    assert nvc_model.xorshift(1) == 270369
    engine = nvc_model.Engine(NETWORK)
    engine.start(0)
    assert engine.generator == 1
    engine.start(0x1_0000_0005)
    assert engine.generator == 5


def test_search():
    rng = np.random.default_rng(4)
    for _ in range(200):
        cumulative = np.cumsum(rng.integers(104, 1 << 24, 256))
        for target in (0, int(cumulative[-1]) - 1, int(cumulative[17]), int(cumulative[17]) - 1, int(rng.integers(0, cumulative[-1]))):
            assert nvc_model.search(cumulative, target) == int(np.searchsorted(cumulative, target, side="right"))


def test_draw_range():
    cumulative = np.full(256, 104) * np.arange(1, 257)
    assert nvc_model.draw(0xFFFFFFFF, cumulative) == int(cumulative[-1]) - 1
    assert nvc_model.draw(0xFF, cumulative) == 0


# run sequence

def test_start_clears_recurrent_state():
    case = gen_cases.CASES[1]
    frames = gen_cases.case_frames(case)
    fresh = nvc_model.run(NETWORK, frames, case.frame_len, case.num_samples, case.seed)

    dirty = nvc_model.Engine(NETWORK, fill_seed=99)
    after_dirty = dirty.run(frames, case.frame_len, case.num_samples, case.seed)

    reused = nvc_model.Engine(NETWORK)
    workload = gen_cases.CASES[0]
    reused.run(gen_cases.case_frames(workload), workload.frame_len, workload.num_samples, workload.seed)
    after_workload = reused.run(frames, case.frame_len, case.num_samples, case.seed)

    for results in (after_dirty, after_workload):
        assert [result.code for result in results] == [result.code for result in fresh]
        assert all(np.array_equal(one.gru_b_state, other.gru_b_state) for one, other in zip(results, fresh))

    # without the clear the filled state must show, or the comparison above proves nothing
    unclear = nvc_model.Engine(NETWORK, fill_seed=99)
    unclear.frame_job(frames[0])
    assert not np.array_equal(unclear.sample().gru_b_state, fresh[0].gru_b_state)


def test_frames_needed():
    try:
        nvc_model.run(NETWORK, gen_cases.random_features(1, 3), 8, 32, 1)
    except ValueError as refusal:
        assert "need 4 frames" in str(refusal)
        return
    raise AssertionError("a run with too few frames was accepted")


def test_zero_samples():
    assert nvc_model.run(NETWORK, [], 8, 0, 1) == []


# run outcome with STOP

def short_run(stop_after=None):
    case = gen_cases.CASES[2]
    return nvc_model.run(NETWORK, gen_cases.case_frames(case), case.frame_len, case.num_samples, case.seed, stop_after=stop_after)


def outcome(results):
    return results.done, results.stopped, results.sample_count


def test_finished_run_outcome():
    results = short_run()
    assert outcome(results) == (True, False, gen_cases.CASES[2].num_samples)


def test_stop_before_end():
    full = short_run()
    for count in range(len(full)):
        results = short_run(count)
        assert outcome(results) == (True, True, count), count
        assert [result.code for result in results] == [result.code for result in full[:count]]
        assert all(np.array_equal(one.gru_b_state, other.gru_b_state) for one, other in zip(results, full))


def test_stop_at_or_after_last_sample():
    full = short_run()
    for count in (len(full), len(full) + 1, 1000):
        results = short_run(count)
        assert outcome(results) == (True, False, len(full)), count
        assert [result.code for result in results] == [result.code for result in full]


def test_stop_needs_only_the_frames_it_uses():
    case = gen_cases.CASES[2]
    frames = gen_cases.case_frames(case)[:1]
    results = nvc_model.run(NETWORK, frames, case.frame_len, case.num_samples, case.seed, stop_after=case.frame_len)
    assert outcome(results) == (True, True, case.frame_len)


def test_zero_samples_not_stopped():
    for stop_after in (None, 0, 3):
        results = nvc_model.run(NETWORK, [], 8, 0, 1, stop_after=stop_after)
        assert outcome(results) == (True, False, 0), stop_after


# FEAT_LATE at the end of a run

def late_run(late_frames, stop_after=None):
    case = gen_cases.CASES[2]
    frames = gen_cases.case_frames(case)
    return nvc_model.run(NETWORK, frames, case.frame_len, case.num_samples, case.seed, stop_after=stop_after, late_frames=late_frames)


def test_no_late_frames():
    assert not late_run(()).feat_late
    assert not late_run((), stop_after=gen_cases.CASES[2].frame_len).feat_late


def test_first_frame_late():
    case = gen_cases.CASES[2]
    assert not late_run({0}).feat_late
    for stop_after in (0, 1, case.frame_len):
        assert not late_run({0}, stop_after).feat_late, stop_after


def test_later_frame_late():
    case = gen_cases.CASES[2]
    frame_count = -(-case.num_samples // case.frame_len)
    assert frame_count >= 2
    for frame in range(1, frame_count):
        results = late_run({frame})
        assert results.feat_late, frame
        assert outcome(results) == (True, False, case.num_samples), frame
    assert late_run({0, 1}).feat_late


def test_stop_before_late_frame():
    case = gen_cases.CASES[2]
    first = case.frame_len
    for stop_after in range(first):
        assert not late_run({1}, stop_after).feat_late, stop_after

    # a stop on the late frame's boundary ends the run in its wait, and later stops find the wait behind them
    assert late_run({1}, first).feat_late
    assert late_run({1}, first + 1).feat_late


def test_late_frame_after_run_end():
    case = gen_cases.CASES[2]
    frame_count = -(-case.num_samples // case.frame_len)
    assert not late_run({frame_count}).feat_late
    assert not late_run({frame_count}, case.num_samples).feat_late


def test_late_frames_at_frame_length_one():
    frames = gen_cases.random_features(3, 4)
    assert not nvc_model.run(NETWORK, frames, 1, 4, 1, late_frames={0}).feat_late
    assert not nvc_model.run(NETWORK, frames, 1, 4, 1, stop_after=0, late_frames={1}).feat_late
    assert nvc_model.run(NETWORK, frames, 1, 4, 1, stop_after=1, late_frames={1}).feat_late
    assert nvc_model.run(NETWORK, frames, 1, 4, 1, late_frames={3}).feat_late


def test_zero_samples_not_late():
    for late_frames in ({0}, {1}):
        assert not nvc_model.run(NETWORK, [], 8, 0, 1, late_frames=late_frames).feat_late


# test cases

def test_case_files_match_model():
    workload_load = read_hex(CASES / "workload" / "load.hex")
    for case in gen_cases.CASES:
        folder = CASES / case.name
        registers = dict(zip(gen_cases.REGISTER_ORDER, read_hex(folder / "regs.hex")))
        assert (registers["FRAME_LEN"], registers["NUM_SAMPLES"], registers["SEED"]) == (case.frame_len, case.num_samples, case.seed)
        load = read_hex(folder / "load.hex") if case.load else workload_load
        network = compiler.decompile(load, registers)

        words = read_hex(folder / "features.hex")
        frame_count = -(-case.num_samples // case.frame_len)
        assert len(words) == 5 * frame_count, case.name
        frames = [nvc_model.unpack_frame(words[5 * frame : 5 * frame + 5]) for frame in range(frame_count)]
        results = nvc_model.run(network, frames, case.frame_len, case.num_samples, case.seed)

        assert [signed(value, 16) for value in read_hex(folder / "pcm.hex")] == [result.pcm for result in results]
        assert read_hex(folder / "codes.hex") == [result.code for result in results]
        assert read_hex(folder / "hb.hex") == [gen_cases.gru_b_word(result.gru_b_state) for result in results]


def test_case_line_widths():
    widths = {"regs.hex": (9, 8), "pcm.hex": (None, 4), "codes.hex": (None, 2), "hb.hex": (None, 64), "features.hex": (None, 16)}
    for case in gen_cases.CASES:
        for name, (count, digits) in widths.items():
            lines = (CASES / case.name / name).read_text().splitlines()
            assert count is None or len(lines) == count, (case.name, name)
            assert all(len(line) == digits for line in lines), (case.name, name)
        if case.load:
            lines = (CASES / case.name / "load.hex").read_text().splitlines()
            assert len(lines) == 4352
            assert all(len(line) == 32 for line in lines)


def test_gen_cases_deterministic():
    folders = [BUILD / "cases_first", BUILD / "cases_second"]
    for folder in folders:
        shutil.rmtree(folder, ignore_errors=True)
        gen_cases.generate(folder)
    for case in gen_cases.CASES:
        committed = sorted(path.name for path in (CASES / case.name).iterdir())
        for folder in folders:
            generated = sorted(path.name for path in (folder / case.name).iterdir())
            assert generated == committed, (case.name, generated, committed)
            for name in generated:
                assert filecmp.cmp(folder / case.name / name, CASES / case.name / name, shallow=False), (case.name, name)


def test_workload_activity():
    case = gen_cases.CASES[0]
    trace = {}
    results = nvc_model.run(NETWORK, gen_cases.case_frames(case), case.frame_len, case.num_samples, case.seed, trace)
    failures = gen_cases.activity_failures(gen_cases.activity(trace), [result.code for result in results])
    assert not failures, failures


def test_activity_check_rejects_quiet_network():
    network = NETWORK.copy()
    for name in ("conv_weight", "cfc_weight", "gru_a_recurrent", "gru_a_embedding", "gru_b_input", "gru_b_recurrent", "dfc_weight"):
        setattr(network, name, getattr(network, name) // 16)
    case = gen_cases.CASES[0]
    trace = {}
    results = nvc_model.run(network, gen_cases.case_frames(case), case.frame_len, case.num_samples, case.seed, trace)
    assert gen_cases.activity_failures(gen_cases.activity(trace), [result.code for result in results])


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"ok   {name}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
