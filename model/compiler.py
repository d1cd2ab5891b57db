import sys
from dataclasses import dataclass

import numpy as np

from network import (
    LANES,
    SCALE_BOUND,
    SHAPES,
    SPARSE_LAYERS,
    block_mask_to_rows,
    empty_network,
    random_network,
)

IMAGE_WORDS = 4096
EMBEDDING_ROWS = 256
LOAD_WORDS = IMAGE_WORDS + EMBEDDING_ROWS
BANKS = 16
PORT_OFFSET = 8
CHUNK = 16
ACCUMULATOR_LIMIT = (1 << 23) - 1
ACTIVATION_LIMIT = 128

LAYERS = ("CONV", "CFC", "GRUA", "GRUB", "DFC")
BASE_REGISTERS = ("BASE_CONV", "BASE_CFC", "BASE_GRUA", "BASE_GRUB", "BASE_DFC")


class CompileError(ValueError):
    pass


class DecompileError(ValueError):
    pass


@dataclass(frozen=True)
class Part:
    source: str
    dense: bool
    blocks: int
    matrix: str
    row: int
    mask: str = None
    mask_row: int = 0
    half: int = None


@dataclass(frozen=True)
class Segment:
    dump: str
    bias: str
    bias_row: int
    parts: tuple


def dense(source, blocks, matrix, row):
    return Part(source, True, blocks, matrix, row)


def sparse(source, blocks, matrix, row, mask, mask_row, half=None):
    return Part(source, False, blocks, matrix, row, mask, mask_row, half)


def conv_group(port, group):
    row = 64 * port + 16 * group
    return [Segment("CONV", "conv_bias", row, (dense("FEAT", 60, "conv_weight", row),))]


def cfc_group(port, group):
    row = 384 * port + 16 * group
    return [Segment("FRAME", "cfc_bias", row, (sparse("FREE", 12, "cfc_weight", row, "cfc_mask", row // LANES),))]


def gru_a_group(port, group):
    unit = 128 * port + 16 * group

    def recurrent(gate):
        row = 256 * gate + unit
        return sparse("CUR", 32, "gru_a_recurrent", row, "gru_a_recurrent_mask", row // LANES)

    def embedded(gate):
        row = 256 * gate + unit
        return sparse("EMB", 4, "gru_a_embedding", row, "gru_a_embedding_mask", row // LANES)

    return [
        Segment("NREC", "gru_a_recurrent_bias", unit, (recurrent(2),)),
        Segment("R", None, 0, (recurrent(0), embedded(0))),
        Segment("NIN", None, 0, (embedded(2),)),
        Segment("Z", None, 0, (recurrent(1), embedded(1))),
    ]


def gru_b_group(port, group):
    def inputs(gate):
        return sparse("FREE", 32, "gru_b_input", 16 * gate, "gru_b_input_mask", gate, port)

    def recurrent(gate):
        return sparse("GRUB", 8, "gru_b_recurrent", 16 * gate, "gru_b_recurrent_mask", gate, port)

    # port 1 carries zero bias words because the gate unit adds both ports' accumulators
    recurrent_bias = "gru_b_recurrent_bias" if port == 0 else "zero"
    gate_bias = "gru_b_input_bias" if port == 0 else "zero"
    return [
        Segment("NREC", recurrent_bias, 0, (recurrent(2),)),
        Segment("R", gate_bias, 0, (inputs(0), recurrent(0))),
        Segment("NIN", gate_bias, 32, (inputs(2),)),
        Segment("Z", gate_bias, 16, (inputs(1), recurrent(1))),
    ]


def dfc_group(port, group):
    return [Segment("LOGIT", f"dfc_bias[{port}]", 16 * group, (dense("GRUB", 16, f"dfc_weight[{port}]", 16 * group),))]


LAYER_GROUPS = {
    "CONV": (4, conv_group),
    "CFC": (24, cfc_group),
    "GRUA": (8, gru_a_group),
    "GRUB": (1, gru_b_group),
    "DFC": (16, dfc_group),
}


def layer_segments(layer, port):
    groups, builder = LAYER_GROUPS[layer]
    segments = []
    for group in range(groups):
        segments.extend(builder(port, group))
    return segments


def part_words(part):
    if part.dense:
        return part.blocks
    return part.blocks + -(-part.blocks // CHUNK)


def segment_words(segment):
    bias_words = 0 if segment.bias is None else 2
    return bias_words + sum(part_words(part) for part in segment.parts)


def layer_words(layer):
    return sum(segment_words(segment) for segment in layer_segments(layer, 0))


def layer_bases():
    bases = {}
    start = 0
    for layer in LAYERS:
        length = layer_words(layer)
        first = -(-start // BANKS) * BANKS
        second = first + length
        while second % BANKS != (first + PORT_OFFSET) % BANKS:
            second += 1
        bases[layer] = (first, second)
        start = second + length
    if start > IMAGE_WORDS:
        raise CompileError(f"the layers need {start} words, more than the image's {IMAGE_WORDS}")
    return bases, start


def base_register(bases):
    return bases[0] | (bases[1] << 16)


def scale_register(scale):
    return (int(scale[0]) & 0xFFFF) | ((int(scale[1]) & 0xFFFF) << 16)


def array(network, name):
    if name.endswith("]"):
        field, index = name[:-1].split("[")
        return getattr(network, field)[int(index)]
    return getattr(network, name)


def part_columns(network, part):
    if part.dense:
        return list(range(part.blocks))
    columns = list(np.flatnonzero(array(network, part.mask)[part.mask_row]))
    if part.half is not None:
        share = len(columns) // 2
        columns = columns[part.half * share : (part.half + 1) * share]
    return [int(column) for column in columns]


def part_blocks(network, part, columns):
    matrix = array(network, part.matrix)
    return matrix[part.row : part.row + LANES, columns].T


def segment_bias(network, segment):
    if segment.bias is None:
        return None
    if segment.bias == "zero":
        return np.zeros(LANES, dtype=np.int64)
    return array(network, segment.bias)[segment.bias_row : segment.bias_row + LANES]


# checks

def check_shapes(network):
    for name, shape in SHAPES.items():
        value = getattr(network, name)
        if not isinstance(value, np.ndarray) or value.shape != shape:
            raise CompileError(f"{name} must be an array of shape {shape}")
        if name.endswith("_mask"):
            if value.dtype != bool:
                raise CompileError(f"{name} must be a boolean block mask")
        elif not np.issubdtype(value.dtype, np.integer):
            raise CompileError(f"{name} must hold integers")


def check_row_blocks(network):
    for matrix_name, mask_name, blocks in SPARSE_LAYERS:
        mask = getattr(network, mask_name)
        counts = mask.sum(axis=1)
        wrong = np.flatnonzero(counts != blocks)
        if wrong.size:
            rowblock = int(wrong[0])
            raise CompileError(
                f"{matrix_name} row-block {rowblock} has {int(counts[rowblock])} blocks, the layer needs {blocks}"
            )
        stray = (getattr(network, matrix_name) != 0) & ~block_mask_to_rows(mask)
        if stray.any():
            row, column = (int(value) for value in np.argwhere(stray)[0])
            raise CompileError(f"{matrix_name} row {row} column {column} holds a weight outside its row-block's blocks")


def check_accumulators(network):
    for layer in LAYERS:
        for port in (0, 1):
            for segment in layer_segments(layer, port):
                bias = segment_bias(network, segment)
                bound = np.zeros(LANES, dtype=object) if bias is None else np.abs(bias).astype(object)
                for part in segment.parts:
                    blocks = part_blocks(network, part, part_columns(network, part))
                    bound = bound + np.abs(blocks).astype(object).sum(axis=0) * ACTIVATION_LIMIT
                worst = max(int(value) for value in bound)
                if worst > ACCUMULATOR_LIMIT:
                    raise CompileError(
                        f"{layer} port {port} {segment.dump} segment can reach {worst} in the accumulator, "
                        f"beyond the 24-bit range"
                    )


def check_range(name, value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    outside = (value < low) | (value > high)
    if outside.any():
        position = tuple(int(index) for index in np.argwhere(outside)[0])
        raise CompileError(f"{name}{list(position)} = {int(value[position])} does not fit {bits} bits")


def check_formats(network):
    for name in SHAPES:
        if name.endswith("_mask") or name == "scale":
            continue
        bits = 16 if name.endswith("bias") else 8
        check_range(name, getattr(network, name), bits)
    check_range("scale", network.scale, 16)


def check_scale(network):
    total = int(abs(int(network.scale[0])) + abs(int(network.scale[1])))
    if total > SCALE_BOUND:
        raise CompileError(f"output scales |S1| + |S2| = {total} exceed {SCALE_BOUND} (6.0)")


def check_network(network):
    check_shapes(network)
    check_row_blocks(network)
    folded = network.folded()
    check_accumulators(folded)
    check_formats(network)
    check_range("folded frame input bias", folded.cfc_bias, 16)
    check_scale(network)
    return folded


# word formats

def block_word(weights):
    word = 0
    for lane, weight in enumerate(weights):
        word |= (int(weight) & 0xFF) << (8 * lane)
    return word


def index_word(columns):
    word = 0
    for position, column in enumerate(columns):
        word |= int(column) << (8 * position)
    return word


def bias_words(bias):
    words = []
    for half in (0, 1):
        word = 0
        for index in range(8):
            word |= (int(bias[8 * half + index]) & 0xFFFF) << (16 * index)
        words.append(word)
    return words


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def word_bytes(word):
    return [signed((word >> (8 * lane)) & 0xFF, 8) for lane in range(LANES)]


def word_halves(word):
    return [signed((word >> (16 * index)) & 0xFFFF, 16) for index in range(8)]


def segment_stream(network, segment):
    words = []
    bias = segment_bias(network, segment)
    if bias is not None:
        words.extend(bias_words(bias))
    for part in segment.parts:
        columns = part_columns(network, part)
        blocks = part_blocks(network, part, columns)
        if part.dense:
            words.extend(block_word(block) for block in blocks)
            continue
        for first in range(0, len(columns), CHUNK):
            words.append(index_word(columns[first : first + CHUNK]))
            words.extend(block_word(block) for block in blocks[first : first + CHUNK])
    return words


def layer_stream(network, layer, port):
    words = []
    for segment in layer_segments(layer, port):
        words.extend(segment_stream(network, segment))
    return words


@dataclass
class Compiled:
    load: list
    bases: dict
    registers: dict


def compile_network(network):
    folded = check_network(network)

    bases, _ = layer_bases()
    image = [0] * IMAGE_WORDS
    for layer in LAYERS:
        for port in (0, 1):
            stream = layer_stream(folded, layer, port)
            start = bases[layer][port]
            image[start : start + len(stream)] = stream

    embedding = [block_word(row) for row in folded.embedding]
    registers = {name: base_register(bases[layer]) for name, layer in zip(BASE_REGISTERS, LAYERS)}
    registers["SCALE"] = scale_register(folded.scale)
    return Compiled(image + embedding, bases, registers)


# decompiler

def decompile(load, registers=None):
    if len(load) != LOAD_WORDS:
        raise DecompileError(f"a load stream has {LOAD_WORDS} words, not {len(load)}")
    bases, _ = layer_bases()
    if registers is not None:
        for name, layer in zip(BASE_REGISTERS, LAYERS):
            if registers[name] != base_register(bases[layer]):
                raise DecompileError(f"{name} is {registers[name]:#010x}, the compiled layout has {base_register(bases[layer]):#010x}")

    network = empty_network()
    used = [False] * IMAGE_WORDS
    for layer in LAYERS:
        for port in (0, 1):
            position = bases[layer][port]
            for segment in layer_segments(layer, port):
                position = read_segment(network, load, used, position, segment, layer, port)

    for word in range(IMAGE_WORDS):
        if not used[word] and load[word] != 0:
            raise DecompileError(f"image word {word} lies in no layer but is not zero")

    network.embedding = np.array([word_bytes(word) for word in load[IMAGE_WORDS:]], dtype=np.int64)
    if registers is not None:
        network.scale = np.array([signed(registers["SCALE"] & 0xFFFF, 16), signed(registers["SCALE"] >> 16, 16)], dtype=np.int64)
    return network


def take(load, used, position, where):
    if used[position]:
        raise DecompileError(f"{where}: word {position} is claimed twice")
    used[position] = True
    return load[position]


def read_segment(network, load, used, position, segment, layer, port):
    where = f"{layer} port {port} {segment.dump}"
    if segment.bias is not None:
        bias = word_halves(take(load, used, position, where)) + word_halves(take(load, used, position + 1, where))
        position += 2
        if segment.bias == "zero":
            if any(bias):
                raise DecompileError(f"{where}: bias words must be zero")
        else:
            array(network, segment.bias)[segment.bias_row : segment.bias_row + LANES] = bias

    for part in segment.parts:
        matrix = array(network, part.matrix)
        if part.dense:
            for column in range(part.blocks):
                matrix[part.row : part.row + LANES, column] = word_bytes(take(load, used, position, where))
                position += 1
            continue
        mask = array(network, part.mask)
        remaining = part.blocks
        while remaining:
            count = min(remaining, CHUNK)
            index = take(load, used, position, where)
            position += 1
            if index >> (8 * count):
                raise DecompileError(f"{where}: unused bytes of the index word at {position - 1} are not zero")
            for slot in range(count):
                column = (index >> (8 * slot)) & 0xFF
                if column >= matrix.shape[1]:
                    raise DecompileError(f"{where}: column {column} is outside the {part.source} operand")
                if mask[part.mask_row, column]:
                    raise DecompileError(f"{where}: column {column} appears twice in one row-block")
                mask[part.mask_row, column] = True
                matrix[part.row : part.row + LANES, column] = word_bytes(take(load, used, position, where))
                position += 1
            remaining -= count
    return position


def main():
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    compiled = compile_network(random_network(seed))
    for layer in LAYERS:
        first, second = compiled.bases[layer]
        print(f"{layer:5s} {layer_words(layer):4d} words a port, bases {first}/{second}")
    for name, value in compiled.registers.items():
        print(f"{name:10s} {value:#010x}")


if __name__ == "__main__":
    main()
