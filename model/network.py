from dataclasses import dataclass, fields

import numpy as np

FEATURES = 20
HISTORY_FRAMES = 3
CONV_COLUMNS = FEATURES * HISTORY_FRAMES
CONV_OUTPUTS = 128
FRAME_INPUTS = 768
UNITS_A = 256
UNITS_B = 16
EMBEDDING_WIDTH = 16
CODES = 256
LANES = 16

CFC_BLOCKS = 12
GRU_A_RECURRENT_BLOCKS = 32
GRU_A_EMBEDDING_BLOCKS = 4
GRU_B_INPUT_BLOCKS = 64
GRU_B_RECURRENT_BLOCKS = 16

GATES = ("r", "z", "n")

SCALE_BOUND = 24576


@dataclass
class Network:
    conv_weight: np.ndarray
    conv_bias: np.ndarray
    cfc_weight: np.ndarray
    cfc_mask: np.ndarray
    cfc_bias: np.ndarray
    gru_a_recurrent: np.ndarray
    gru_a_recurrent_mask: np.ndarray
    gru_a_embedding: np.ndarray
    gru_a_embedding_mask: np.ndarray
    gru_a_input_bias: np.ndarray
    gru_a_recurrent_bias: np.ndarray
    gru_b_input: np.ndarray
    gru_b_input_mask: np.ndarray
    gru_b_recurrent: np.ndarray
    gru_b_recurrent_mask: np.ndarray
    gru_b_input_bias: np.ndarray
    gru_b_recurrent_bias: np.ndarray
    dfc_weight: np.ndarray
    dfc_bias: np.ndarray
    scale: np.ndarray
    embedding: np.ndarray

    def copy(self):
        return Network(**{field.name: getattr(self, field.name).copy() for field in fields(self)})

    def folded(self):
        result = self.copy()
        result.cfc_bias = self.cfc_bias + self.gru_a_input_bias
        result.gru_a_input_bias = np.zeros_like(self.gru_a_input_bias)
        return result

    def same_as(self, other):
        return all(np.array_equal(getattr(self, field.name), getattr(other, field.name)) for field in fields(self))

    def differences(self, other):
        return [field.name for field in fields(self) if not np.array_equal(getattr(self, field.name), getattr(other, field.name))]


SHAPES = {
    "conv_weight": (CONV_OUTPUTS, CONV_COLUMNS),
    "conv_bias": (CONV_OUTPUTS,),
    "cfc_weight": (FRAME_INPUTS, CONV_OUTPUTS),
    "cfc_mask": (FRAME_INPUTS // LANES, CONV_OUTPUTS),
    "cfc_bias": (FRAME_INPUTS,),
    "gru_a_recurrent": (3 * UNITS_A, UNITS_A),
    "gru_a_recurrent_mask": (3 * UNITS_A // LANES, UNITS_A),
    "gru_a_embedding": (3 * UNITS_A, EMBEDDING_WIDTH),
    "gru_a_embedding_mask": (3 * UNITS_A // LANES, EMBEDDING_WIDTH),
    "gru_a_input_bias": (3 * UNITS_A,),
    "gru_a_recurrent_bias": (UNITS_A,),
    "gru_b_input": (3 * UNITS_B, UNITS_A),
    "gru_b_input_mask": (3, UNITS_A),
    "gru_b_recurrent": (3 * UNITS_B, UNITS_B),
    "gru_b_recurrent_mask": (3, UNITS_B),
    "gru_b_input_bias": (3 * UNITS_B,),
    "gru_b_recurrent_bias": (UNITS_B,),
    "dfc_weight": (2, CODES, UNITS_B),
    "dfc_bias": (2, CODES),
    "scale": (2,),
    "embedding": (CODES, EMBEDDING_WIDTH),
}

SPARSE_LAYERS = (
    ("cfc_weight", "cfc_mask", CFC_BLOCKS),
    ("gru_a_recurrent", "gru_a_recurrent_mask", GRU_A_RECURRENT_BLOCKS),
    ("gru_a_embedding", "gru_a_embedding_mask", GRU_A_EMBEDDING_BLOCKS),
    ("gru_b_input", "gru_b_input_mask", GRU_B_INPUT_BLOCKS),
    ("gru_b_recurrent", "gru_b_recurrent_mask", GRU_B_RECURRENT_BLOCKS),
)


def empty_network():
    values = {}
    for name, shape in SHAPES.items():
        kind = bool if name.endswith("_mask") else np.int64
        values[name] = np.zeros(shape, dtype=kind)
    return Network(**values)


def block_mask_to_rows(mask):
    return np.repeat(mask, LANES, axis=0)


def integers(rng, shape, mean, deviation, low, high):
    values = np.rint(rng.normal(mean, deviation, shape))
    return np.clip(values, low, high).astype(np.int64)


def weights(rng, shape, deviation):
    return integers(rng, shape, 0.0, deviation, -128, 127)


def biases(rng, shape, mean, deviation):
    return integers(rng, shape, mean, deviation, -32768, 32767)


def sparse(rng, rows, columns, blocks, deviation):
    mask = np.zeros((rows // LANES, columns), dtype=bool)
    for rowblock in range(rows // LANES):
        mask[rowblock, rng.choice(columns, blocks, replace=False)] = True
    matrix = weights(rng, (rows, columns), deviation) * block_mask_to_rows(mask)
    return matrix, mask


# weight deviations in weight units (1/32), bias figures in accumulator units (1/4096)
MAGNITUDES = {
    "conv": 15.0,
    "conv_bias": 1200.0,
    "cfc": 22.0,
    "cfc_bias": 1500.0,
    "gru_a_recurrent": 18.0,
    "gru_a_embedding": 26.0,
    "gru_a_update_bias": 2500.0,
    "gru_a_gate_bias": 1500.0,
    "gru_b_input": 9.0,
    "gru_b_recurrent": 14.0,
    "gru_b_update_bias": 2000.0,
    "gru_b_gate_bias": 1500.0,
    "dfc": 22.0,
    "dfc_bias": 2500.0,
    "embedding": 55.0,
}


def random_network(seed, magnitudes=MAGNITUDES):
    rng = np.random.default_rng(seed)
    network = empty_network()

    # conditioning network
    network.conv_weight = weights(rng, SHAPES["conv_weight"], magnitudes["conv"])
    network.conv_bias = biases(rng, SHAPES["conv_bias"], 0, magnitudes["conv_bias"])
    network.cfc_weight, network.cfc_mask = sparse(rng, FRAME_INPUTS, CONV_OUTPUTS, CFC_BLOCKS, magnitudes["cfc"])
    network.cfc_bias = biases(rng, SHAPES["cfc_bias"], 0, magnitudes["cfc_bias"])

    # gru a
    network.gru_a_recurrent, network.gru_a_recurrent_mask = sparse(
        rng, 3 * UNITS_A, UNITS_A, GRU_A_RECURRENT_BLOCKS, magnitudes["gru_a_recurrent"]
    )
    network.gru_a_embedding, network.gru_a_embedding_mask = sparse(
        rng, 3 * UNITS_A, EMBEDDING_WIDTH, GRU_A_EMBEDDING_BLOCKS, magnitudes["gru_a_embedding"]
    )
    update_bias = biases(rng, UNITS_A, magnitudes["gru_a_update_bias"], magnitudes["gru_a_gate_bias"])
    network.gru_a_input_bias = np.concatenate(
        [
            biases(rng, UNITS_A, 0, magnitudes["gru_a_gate_bias"]),
            update_bias,
            biases(rng, UNITS_A, 0, magnitudes["gru_a_gate_bias"]),
        ]
    )
    network.gru_a_recurrent_bias = biases(rng, UNITS_A, 0, magnitudes["gru_a_gate_bias"])

    # gru b
    network.gru_b_input, network.gru_b_input_mask = sparse(
        rng, 3 * UNITS_B, UNITS_A, GRU_B_INPUT_BLOCKS, magnitudes["gru_b_input"]
    )
    network.gru_b_recurrent, network.gru_b_recurrent_mask = sparse(
        rng, 3 * UNITS_B, UNITS_B, GRU_B_RECURRENT_BLOCKS, magnitudes["gru_b_recurrent"]
    )
    network.gru_b_input_bias = np.concatenate(
        [
            biases(rng, UNITS_B, 0, magnitudes["gru_b_gate_bias"]),
            biases(rng, UNITS_B, magnitudes["gru_b_update_bias"], magnitudes["gru_b_gate_bias"]),
            biases(rng, UNITS_B, 0, magnitudes["gru_b_gate_bias"]),
        ]
    )
    network.gru_b_recurrent_bias = biases(rng, UNITS_B, 0, magnitudes["gru_b_gate_bias"])

    # dual fc and output scales
    network.dfc_weight = weights(rng, SHAPES["dfc_weight"], magnitudes["dfc"])
    network.dfc_bias = biases(rng, SHAPES["dfc_bias"], 0, magnitudes["dfc_bias"])
    first = int(rng.integers(12288, 16384))
    second = -int(rng.integers(4096, SCALE_BOUND - first + 1))
    network.scale = np.array([first, second], dtype=np.int64)

    network.embedding = weights(rng, SHAPES["embedding"], magnitudes["embedding"])
    return network
