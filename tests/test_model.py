"""Self-tests of the reference model."""

import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import mrt_model as model  # noqa: E402
from mrt_model import (  # noqa: E402
    GroupHeader,
    WeightedInputs,
    WeightedParameters,
    decision_word,
    decode_group,
    encode_group,
    leaf_word,
    pack_signed,
    unpack_signed,
    weighted_predict,
    weighted_update,
)

CASES = ROOT / "tests" / "cases"


# second weighted predictor, in the standard's array form

L_TABLE = [16777216 // (n + 1) for n in range(64)]


def log2_floor(value):
    return len(bin(value)) - 3


def is_positive_64(value):
    """Signed test of a 64-bit two's complement word."""
    value &= (1 << 64) - 1
    return value != 0 and not value >> 63


class ArrayWeightedPredictor:
    """Two rows of error storage, each of width + 2 entries.

    A sample stores its sub-errors at its own column of the current row and
    also adds them into the column to its north-east in the previous row, so
    that the entry read as N already holds N plus W, and the entry read as NW
    holds NW plus WW.
    """

    def __init__(self, params, width):
        self.params = params
        self.width = width
        size = 2 * (width + 2)
        self.sub_errors = [[0] * size for _ in range(4)]
        self.true_errors = [0] * size
        self.subpredictions = None
        self.pred3 = None

    def row_bases(self, y):
        if y % 2:
            return 0, self.width + 2
        return self.width + 2, 0

    def weight(self, total, maximum):
        shift = log2_floor(total + 1) - 5
        if shift < 0:
            shift = 0
        return 4 + ((maximum * L_TABLE[total >> shift]) >> shift)

    def predict(self, x, y, n, w, ne, nw, nn):
        params = self.params
        current, previous = self.row_bases(y)
        pos_n = previous + x
        pos_ne = pos_n + 1 if x < self.width - 1 else pos_n
        pos_nw = pos_n - 1 if x > 0 else pos_n
        weights = []
        for i in range(4):
            errors = self.sub_errors[i]
            weights.append(self.weight(errors[pos_n] + errors[pos_ne] + errors[pos_nw], params.w[i]))

        n, w, ne, nw, nn = (8 * value for value in (n, w, ne, nw, nn))
        true_w = self.true_errors[current + x - 1] if x > 0 else 0
        true_n = self.true_errors[pos_n]
        true_nw = self.true_errors[pos_nw]
        true_ne = self.true_errors[pos_ne]

        largest = true_w
        for value in (true_n, true_nw, true_ne):
            if abs(value) > abs(largest):
                largest = value

        q = [
            w + ne - n,
            n - (((true_w + true_n + true_ne) * params.p1) >> 5),
            w - (((true_w + true_n + true_nw) * params.p2) >> 5),
            n - ((true_nw * params.p3a + true_n * params.p3b + true_ne * params.p3c
                  + (nn - n) * params.p3d + (nw - w) * params.p3e) >> 5),
        ]

        log_weight = log2_floor(weights[0] + weights[1] + weights[2] + weights[3])
        shifted = [value >> (log_weight - 4) for value in weights]
        total = shifted[0] + shifted[1] + shifted[2] + shifted[3]
        accumulator = (total >> 1) - 1
        for i in range(4):
            accumulator += q[i] * shifted[i]
        pred3 = (accumulator * L_TABLE[total - 1]) >> 24

        if not is_positive_64((true_n ^ true_w) | (true_n ^ true_nw)):
            pred3 = min(max(pred3, min(w, ne, n)), max(w, ne, n))
        self.subpredictions = q
        self.pred3 = pred3
        return (pred3 + 3) >> 3, largest

    def update(self, sample, x, y):
        current, previous = self.row_bases(y)
        s3 = 8 * sample
        self.true_errors[current + x] = self.pred3 - s3
        for i in range(4):
            error = (abs(self.subpredictions[i] - s3) + 3) >> 3
            self.sub_errors[i][current + x] = error
            self.sub_errors[i][previous + x + 1] += error


def random_image(rng, width, height):
    style = rng.choice(("smooth", "noise", "extremes", "alternate", "steps"))
    if style == "smooth":
        base = rng.randrange(-30000, 30000)
        return [[max(-32768, min(32767, base + 7 * x - 5 * y + rng.randrange(-9, 10)))
                 for x in range(width)] for y in range(height)]
    if style == "noise":
        return [[rng.randrange(-32768, 32768) for _ in range(width)] for _ in range(height)]
    if style == "extremes":
        return [[rng.choice((-32768, 32767, 0, -1)) for _ in range(width)] for _ in range(height)]
    if style == "alternate":
        return [[-32768 if (x + y) % 2 else 32767 for x in range(width)] for y in range(height)]
    level = rng.randrange(-32768, 32768)
    return [[level if x < width // 2 else -level - 1 for x in range(width)] for y in range(height)]


def random_parameters(rng):
    return WeightedParameters(*(rng.randrange(32) for _ in range(7)),
                              w=tuple(rng.randrange(16) for _ in range(4)))


def cross_check(params, image):
    """Compare the model with the array form until the first field overflow."""
    height, width = len(image), len(image[0])
    header = GroupHeader(width, height, weighted=params)
    _, result = encode_group(header, [leaf_word(0, 0)], image)
    array = ArrayWeightedPredictor(params, width)
    checked = 0
    for sample in result.samples:
        x, y = sample.x, sample.y
        inputs = sample.weighted_inputs
        prediction, largest = array.predict(x, y, inputs.n, inputs.w, inputs.ne, inputs.nw, inputs.nn)
        where = f"sample ({x}, {y}) of {width}x{height}"
        assert prediction == sample.weighted.prediction, where
        assert array.pred3 == sample.weighted.pred3, where
        assert tuple(array.subpredictions) == sample.weighted.subpredictions, where
        assert largest == sample.properties[15], where
        array.update(sample.sample, x, y)
        checked += 1
        if sample.update.overflow:
            break
        current, _ = array.row_bases(y)
        stored = tuple(array.sub_errors[i][current + x] for i in range(4))
        assert stored == sample.update.errors, where
        assert array.true_errors[current + x] == sample.update.true_error, where
    return checked


def test_weighted_matches_array_form():
    rng = random.Random(18181)
    checked = 0
    for _ in range(800):
        width = rng.randrange(1, 10)
        height = rng.randrange(1, 7)
        checked += cross_check(random_parameters(rng), random_image(rng, width, height))
    for _ in range(6):
        checked += cross_check(random_parameters(rng), random_image(rng, 256, 3))
    assert checked > 15000


def test_weighted_matches_array_form_default_parameters():
    rng = random.Random(7)
    for width in list(range(1, 10)) + [256]:
        for _ in range(4):
            cross_check(WeightedParameters(), random_image(rng, width, 4 if width < 256 else 2))


def test_sample_neighbours_feed_weighted_inputs():
    image = [[11, 12, 13], [21, 22, 23], [31, 32, 33]]
    _, result = encode_group(GroupHeader(3, 3), [leaf_word(0, 0)], image)
    found = {(s.x, s.y): s.weighted_inputs for s in result.samples}
    inputs = found[(2, 1)]
    assert (inputs.n, inputs.w, inputs.nw, inputs.ne, inputs.nn) == (13, 22, 12, 13, 13)
    assert (inputs.first_col, inputs.second_col, inputs.last_col, inputs.first_row) == (False, False, True, False)
    inputs = found[(0, 2)]
    assert (inputs.n, inputs.w, inputs.nw, inputs.ne, inputs.nn) == (21, 21, 21, 22, 11)
    assert inputs.first_col and not inputs.first_row


# known answers

@pytest.mark.parametrize("symbol, value", [
    (0, 0), (1, -1), (2, 1), (3, -2), (4, 2),
    (0xFFFFFFFE, 2147483647), (0xFFFFFFFF, -2147483648), (0x80000000, 1073741824),
])
def test_unpack_signed(symbol, value):
    assert unpack_signed(symbol) == value
    assert pack_signed(value) == symbol


def test_division_table():
    assert model.DIVISION_TABLE[0] == 16777216
    assert model.DIVISION_TABLE[2] == 5592405
    assert model.DIVISION_TABLE[23] == 699050
    assert model.DIVISION_TABLE[63] == 262144


@pytest.mark.parametrize("total, maximum, weight", [
    (0, 0, 4), (0, 13, 13 * 16777216 + 4), (31, 12, 4 + 12 * 524288),
    (63, 15, 3932164), (100, 13, 2138276), (1310715, 15, 4 + ((15 * 419430) >> 15)),
])
def test_error_weight(total, maximum, weight):
    assert model.error_weight(total, maximum) == weight


def edge_inputs(first_col, second_col, last_col, first_row):
    return WeightedInputs(
        first_col=first_col, second_col=second_col, last_col=last_col, first_row=first_row,
        n=0, w=0, nw=0, ne=0, nn=0,
        error_n=(1,) * 4, error_nw=(10,) * 4, error_ne=(100,) * 4,
        error_w=(1000,) * 4, error_ww=(10000,) * 4,
        true_n=3, true_nw=-50, true_ne=700, true_w=-9000,
    )


# Error sums follow the specification's rules term by term:
# eN + eW + eNW' + eWW' + eNE' with eN = 1, eNW = 10, eNE = 100, eW = 1000, eWW = 10000.
@pytest.mark.parametrize("flags, total", [
    ((False, False, False, False), 11111),
    ((True, False, False, False), 102),
    ((False, True, False, False), 1111),
    ((False, False, True, False), 12012),
    ((True, False, True, False), 3),
    ((False, True, True, False), 2012),
    ((False, False, False, True), 11000),
    ((True, False, False, True), 0),
    ((False, True, False, True), 1000),
    ((False, False, True, True), 12000),
    ((True, False, True, True), 0),
    ((False, True, True, True), 2000),
])
def test_error_sums_at_edges(flags, total):
    result = weighted_predict(WeightedParameters(), edge_inputs(*flags))
    assert result.error_sums == (total,) * 4


# True errors of the neighbours: tN = 3, tNW = -50, tNE = 700, tW = -9000.
@pytest.mark.parametrize("flags, expected", [
    ((False, False, False, False), (-9000, 3, -50, 700, -9000)),
    ((True, False, False, False), (0, 3, 3, 700, 700)),
    ((False, False, True, False), (-9000, 3, -50, 3, -9000)),
    ((True, False, True, False), (0, 3, 3, 3, 3)),
    ((False, True, True, True), (-9000, 0, 0, 0, -9000)),
    ((True, False, False, True), (0, 0, 0, 0, 0)),
])
def test_true_errors_at_edges(flags, expected):
    result = weighted_predict(WeightedParameters(), edge_inputs(*flags))
    assert (result.true_w, result.true_n, result.true_nw, result.true_ne, result.max_error) == expected


def test_weighted_hand_worked():
    # Zero error sums give weights 13 << 24 and 12 << 24 (plus 4), so every
    # shifted weight is 6 and V = 24. L(23) = 699050.
    inputs = WeightedInputs(
        first_col=False, second_col=False, last_col=False, first_row=False,
        n=10, w=12, nw=8, ne=14, nn=9,
        error_n=(0,) * 4, error_nw=(0,) * 4, error_ne=(0,) * 4, error_w=(0,) * 4, error_ww=(0,) * 4,
        true_n=16, true_nw=-8, true_ne=24, true_w=8,
    )
    result = weighted_predict(WeightedParameters(), inputs)
    assert result.shifted_weights == (6, 6, 6, 6)
    assert result.subpredictions == (128, 56, 91, 73)
    assert result.numerator == 2099
    assert result.blend == 87
    assert result.clamped
    assert result.pred3 == 87
    assert result.prediction == 11
    assert result.max_error == 24
    update = weighted_update(result, 13)
    assert update.errors == (3, 6, 2, 4)
    assert update.true_error == -17
    assert not update.overflow


def test_weighted_clamp_skip():
    # tN, tW and tNW all positive and not equal: the blend is used unclamped.
    base = dict(first_col=False, second_col=False, last_col=False, first_row=False,
                n=0, w=0, nw=0, ne=0, nn=0,
                error_n=(0,) * 4, error_nw=(0,) * 4, error_ne=(0,) * 4, error_w=(0,) * 4, error_ww=(0,) * 4,
                true_ne=0)
    skipped = weighted_predict(WeightedParameters(), WeightedInputs(true_n=800, true_nw=400, true_w=1600, **base))
    assert not skipped.clamped
    assert skipped.pred3 < 0
    equal = weighted_predict(WeightedParameters(), WeightedInputs(true_n=800, true_nw=800, true_w=800, **base))
    assert equal.clamped
    assert equal.pred3 == 0
    mixed = weighted_predict(WeightedParameters(), WeightedInputs(true_n=800, true_nw=-1, true_w=1600, **base))
    assert mixed.clamped
    zero = weighted_predict(WeightedParameters(), WeightedInputs(true_n=0, true_nw=5, true_w=7, **base))
    assert not zero.clamped


def test_weighted_update_overflow():
    inputs = WeightedInputs(
        first_col=False, second_col=False, last_col=False, first_row=False,
        n=0, w=0, nw=0, ne=0, nn=0,
        error_n=(0,) * 4, error_nw=(0,) * 4, error_ne=(0,) * 4, error_w=(0,) * 4, error_ww=(0,) * 4,
        true_n=0, true_nw=0, true_ne=0, true_w=0,
    )
    result = weighted_predict(WeightedParameters(), inputs)
    result = model.WeightedPrediction(**{**result.__dict__, "subpredictions": (0, 1 << 21, -(1 << 21) + 3, 0),
                                         "pred3": (1 << 23) + 5})
    update = weighted_update(result, 0)
    assert update.exact_errors == (0, 1 << 18, 1 << 18, 0)
    assert update.errors == (0, 0, 0, 0)
    assert update.true_error == -(1 << 23) + 5
    assert update.overflow


IMAGE = [[11, 12, 13], [21, 22, 23], [31, 32, 33]]
NEGATIVE = [[-value for value in row] for row in IMAGE]

# Predictions worked from the neighbour rules, for predictors 0 to 13 (6 left
# out) at (0, 0), (0, 1), (1, 1), (2, 1) and (2, 2) of IMAGE.
PREDICTIONS = {
    (0, 0): {k: 0 for k in range(16)},
    (0, 1): {0: 0, 1: 11, 2: 11, 3: 11, 4: 11, 5: 11, 7: 12, 8: 11, 9: 11, 10: 11, 11: 11, 12: 11, 13: 11},
    (1, 1): {0: 0, 1: 21, 2: 12, 3: 16, 4: 21, 5: 21, 7: 13, 8: 11, 9: 21, 10: 16, 11: 11, 12: 12, 13: 17,
             14: 0, 15: 0},
    (2, 1): {1: 22, 2: 13, 7: 13, 8: 12, 9: 21, 12: 13, 13: 17},
    (2, 2): {4: 32, 5: 32, 7: 23, 9: 31, 13: 29},
}
NEGATIVE_PREDICTIONS = {(1, 1): {3: -16, 4: -21, 5: -21, 10: -16, 11: -11, 12: -12, 13: -16}}


def predictions_for(image, predictor):
    _, result = encode_group(GroupHeader(3, 3), [leaf_word(0, predictor)], image)
    return {(s.x, s.y): s.prediction for s in result.samples}


@pytest.mark.parametrize("predictor", [k for k in range(16) if k != 6])
def test_predictors_at_edges(predictor):
    found = predictions_for(IMAGE, predictor)
    for position, table in PREDICTIONS.items():
        if predictor in table:
            assert found[position] == table[predictor], position
    found = predictions_for(NEGATIVE, predictor)
    for position, table in NEGATIVE_PREDICTIONS.items():
        if predictor in table:
            assert found[position] == table[predictor], position


# Neighbours (N, W, NW, NE, WW, NN, NEE) of every sample of IMAGE by the edge rules.
NEIGHBOURS = {
    (0, 0): (0, 0, 0, 0, 0, 0, 0),
    (1, 0): (11, 11, 11, 11, 11, 11, 11),
    (2, 0): (12, 12, 12, 12, 11, 12, 12),
    (0, 1): (11, 11, 11, 12, 11, 11, 13),
    (1, 1): (12, 21, 11, 13, 21, 12, 13),
    (2, 1): (13, 22, 12, 13, 21, 13, 13),
    (0, 2): (21, 21, 21, 22, 21, 11, 23),
    (1, 2): (22, 31, 21, 23, 31, 12, 23),
    (2, 2): (23, 32, 22, 23, 31, 13, 23),
}


def test_neighbours_at_edges():
    _, result = encode_group(GroupHeader(3, 3), [leaf_word(0, 0)], IMAGE)
    assert {(s.x, s.y): s.neighbours for s in result.samples} == NEIGHBOURS


def test_predictor_13_rounding():
    # numerators 176 and -152: exactly 11, and -9.5 truncated toward zero
    assert model.predict(13, (10, 10, 10, 10, 18, 10, 10), 0) == 11
    assert model.predict(13, (-10, -10, -10, -10, -10, -10, -10), 0) == -9


def test_select_tie_takes_north():
    assert model.select(20, 10, 15) == 10
    assert model.select(20, 10, 14) == 20
    assert model.select(20, 10, 16) == 10


def test_hand_worked_group():
    # Node 0 asks x > 0: node 1 is W times 3 less 2, node 2 asks y > 0:
    # node 3 is N, node 4 is 10 plus the residual.
    tree = [
        decision_word(3, 1, 0),
        leaf_word(5, 1, multiplier=3, offset=-2),
        decision_word(2, 3, 0),
        leaf_word(7, 2),
        leaf_word(9, 0, offset=10),
    ]
    symbols = [5, 4, 0, 3, 1, 0xFFFFFFFF]
    result = decode_group(GroupHeader(3, 2, channel=4, stream=77), tree, symbols)
    assert [s.sample for s in result.samples] == [7, 11, 9, 5, 0, -2]
    assert [s.context for s in result.samples] == [9, 5, 5, 7, 5, 5]
    assert [s.range_error for s in result.samples] == [False] * 5 + [True]
    assert result.samples[5].exact == -3 * 2**31 - 2
    assert result.status == model.STATUS_DONE | model.STATUS_RANGE_ERROR
    registers = (0x00010002, 4, 77, 0x07070A10, 0x00000007, 0x0000CCCD)
    samples, status = model.rebuild_group(registers, tree, symbols)
    assert samples == [(9, 7, False), (5, 11, False), (5, 9, False), (7, 5, False), (5, 0, False), (5, -2, True)]
    assert status == 0x6
    # sample (1, 1): N 11, W 5, NW 7, NE 9, WW 5, NN 11, and property 9 of (0, 1) is 7
    assert result.samples[4].properties[:15] == (4, 77, 1, 1, 11, 5, 11, 5, -2, 9, -2, -4, 2, 0, 0)
    # property 8 at x = 0 is W itself
    assert result.samples[3].properties[8] == 7
    assert [s.depth for s in result.samples] == [2, 1, 1, 2, 1, 1]


def test_range_error_keeps_low_bits():
    tree = [leaf_word(1, 0, multiplier=65536, offset=-(2**31))]
    result = decode_group(GroupHeader(2, 1), tree, [2, 0xFFFFFFFE])
    assert [s.exact for s in result.samples] == [65536 - 2**31, (2**31 - 1) * 65536 - 2**31]
    assert [s.sample for s in result.samples] == [0, 0]
    assert all(s.range_error for s in result.samples)


def test_tree_split_is_signed_and_strict():
    tree = [decision_word(7, 1, -5), leaf_word(1, 0), leaf_word(2, 0)]
    result = decode_group(GroupHeader(3, 1), tree, [pack_signed(-5), pack_signed(-4), 0])
    # W of sample 1 is -5 (not above -5), W of sample 2 is -4
    assert [s.context for s in result.samples] == [1, 2, 1]


def test_node_words_round_trip():
    word = leaf_word(200, 13, multiplier=65536, offset=-(2**31))
    assert word == 0x8DC8FFFF80000000
    assert model.decode_node(word) == model.Leaf(200, 13, 65536, -(2**31))
    word = decision_word(15, 255, -1)
    assert word == 0x0FFF0000FFFFFFFF
    assert model.decode_node(word) == model.Decision(15, 255, -1)


def test_parameter_registers():
    params = WeightedParameters()
    assert params.registers() == (0x07070A10, 0x00000007, 0x0000CCCD)
    assert params.packed() == 0x6666800739D50
    assert WeightedParameters.from_packed(params.packed()) == params
    assert WeightedParameters.from_registers(*params.registers()) == params
    params = WeightedParameters(1, 2, 3, 4, 5, 6, 7, w=(8, 9, 10, 11))
    assert params.registers() == (0x04030201, 0x00070605, 0x0000BA98)
    assert params.packed() == (1 | 2 << 5 | 3 << 10 | 4 << 15 | 5 << 20 | 6 << 25 | 7 << 30
                               | 8 << 35 | 9 << 39 | 10 << 43 | 11 << 47)
    assert WeightedParameters.from_packed(params.packed()) == params


# datapath widths of the specification

def signed_bits(value):
    return (value if value >= 0 else ~value).bit_length() + 1


def test_datapath_widths():
    rng = random.Random(2024)
    worst = {}
    for _ in range(20000):
        flags = rng.choice([(False, False, False), (True, False, False), (False, True, False),
                            (False, False, True), (True, False, True), (False, True, True)])

        def error():
            return rng.choice((0, (1 << 18) - 1, rng.randrange(1 << 18)))

        def true_error():
            return rng.choice((-(1 << 23), (1 << 23) - 1, rng.randrange(-(1 << 23), 1 << 23)))

        def sample():
            return rng.choice((-32768, 32767, rng.randrange(-32768, 32768)))

        inputs = WeightedInputs(*flags, rng.random() < 0.2,
                                *(sample() for _ in range(5)),
                                *(tuple(error() for _ in range(4)) for _ in range(5)),
                                *(true_error() for _ in range(4)))
        params = WeightedParameters(*(rng.choice((31, rng.randrange(32))) for _ in range(7)),
                                    w=tuple(rng.choice((15, rng.randrange(16))) for _ in range(4)))
        result = weighted_predict(params, inputs)
        s3 = 8 * sample()
        sums = (result.true_w + result.true_n + result.true_ne, result.true_w + result.true_n + result.true_nw)
        measured = {
            "true sums": max(signed_bits(value) for value in sums),
            "q1 q2": max(signed_bits(value) for value in result.subpredictions[1:3]),
            "q3": signed_bits(result.subpredictions[3]),
            "error sum": max(result.error_sums).bit_length(),
            "weight": max(result.weights).bit_length(),
            "v": max(result.shifted_weights).bit_length(),
            "numerator": signed_bits(result.numerator),
            "pred3": signed_bits(result.pred3),
            "difference": max(abs(q - s3) for q in result.subpredictions).bit_length(),
        }
        for name, bits in measured.items():
            worst[name] = max(worst.get(name, 0), bits)
        assert 12 <= sum(result.shifted_weights) <= 31
    limits = {"true sums": 26, "q1 q2": 27, "q3": 28, "error sum": 21, "weight": 29, "v": 5,
              "numerator": 36, "pred3": 33, "difference": 29}
    for name, bits in worst.items():
        assert bits <= limits[name], (name, bits)


# committed cases

def read_words(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


def test_generator_reproduces_committed_cases(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True, timeout=120)
    generated = sorted(path.name for path in tmp_path.glob("*.hex"))
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def signed32(value):
    return model.to_signed(value, 32)


def test_wp_unit_vectors_replay():
    words = read_words(CASES / "wp_unit.hex")
    count = words[0]
    assert len(words) == 1 + 48 * count
    assert count >= 2000
    flags_seen = set()
    overflows = 0
    for index in range(count):
        vector = words[1 + 48 * index: 1 + 48 * (index + 1)]
        flags = vector[0]
        flags_seen.add(flags)
        params = WeightedParameters.from_packed(vector[1] | (vector[2] << 32))
        inputs = WeightedInputs(
            bool(flags & 1), bool(flags & 2), bool(flags & 4), bool(flags & 8),
            *(signed32(value) for value in vector[3:8]),
            *(tuple(vector[8 + 4 * term: 12 + 4 * term]) for term in range(5)),
            *(signed32(value) for value in vector[28:32]),
        )
        result = weighted_predict(params, inputs)
        update = weighted_update(result, signed32(vector[39]))
        assert signed32(vector[32]) == result.prediction
        assert vector[33] | (vector[34] << 32) == result.pred3 & ((1 << 64) - 1)
        assert [signed32(value) for value in vector[35:39]] == list(result.subpredictions)
        assert vector[40:44] == list(update.errors)
        assert signed32(vector[44]) == update.true_error
        assert vector[45] == int(update.overflow)
        assert vector[46:48] == [0, 0]
        overflows += update.overflow
    assert flags_seen == {0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14}
    assert overflows >= 100


GROUP_CASE_NAMES = sorted(
    [f"workload_{index}" for index in range(8)]
    + ["deep_6", "root_leaf", "range_error", "wp_overflow", "extremes"]
    + [f"width_{width}_height_{height}" for width in range(1, 9) for height in (1, 2)]
    + ["width_256_height_1", "width_256_height_2"]
    + [f"width_{width}_height_4" for width in range(1, 5)]
)


def read_case(name):
    words = read_words(CASES / f"{name}.hex")
    assert words[0] == 0x4D525431
    header = GroupHeader.from_registers(*words[1:7])
    assert header.registers() == tuple(words[1:7])
    count = words[7]
    assert 1 <= count <= 256
    nodes = [words[8 + 2 * index] | (words[9 + 2 * index] << 32) for index in range(count)]
    position = 8 + 2 * count
    total = words[position]
    assert total == header.width * header.height
    pairs = words[position + 1: position + 1 + 2 * total]
    assert len(words) == position + 2 + 2 * total
    return header, nodes, pairs[0::2], pairs[1::2], words[-1]


def test_group_case_files_present():
    # the named cases must all be there; the testbench may add more
    found = sorted(path.stem for path in CASES.glob("*.hex") if path.stem != "wp_unit")
    assert set(GROUP_CASE_NAMES) <= set(found)


@pytest.mark.parametrize("name", GROUP_CASE_NAMES)
def test_group_case_replay(name):
    header, nodes, symbols, expected, status = read_case(name)
    result = decode_group(header, nodes, symbols)
    for sample, value in zip(result.samples, expected):
        where = f"sample ({sample.x}, {sample.y})"
        assert value & 0xFFFF == sample.sample & 0xFFFF, where
        assert (value >> 16) & 0xFF == sample.context, where
        assert (value >> 24) & 1 == int(sample.range_error), where
        assert value >> 25 == 0, where
    assert status == result.status
    assert status & ~(model.STATUS_DONE | model.STATUS_RANGE_ERROR) == 0


def leaf_depths(nodes):
    depths = {}
    pending = [(0, 0)]
    while pending:
        index, depth = pending.pop()
        node = model.decode_node(nodes[index])
        if isinstance(node, model.Leaf):
            depths[index] = depth
        else:
            pending += [(node.left, depth + 1), (node.left + 1, depth + 1)]
    return depths


def test_workload_cases():
    properties = set()
    predictors = set()
    parameters = set()
    for index in range(8):
        header, nodes, symbols, _, _ = read_case(f"workload_{index}")
        assert (header.width, header.height) == (256, 3)
        assert len(nodes) == 31
        assert set(leaf_depths(nodes).values()) == {4}
        assert len(leaf_depths(nodes)) == 16
        result = decode_group(header, nodes, symbols)
        assert {sample.depth for sample in result.samples} == {4}
        residuals = sorted(abs(unpack_signed(symbol)) for symbol in symbols)
        assert residuals[len(residuals) // 2] < 200
        properties |= {model.decode_node(word).property for word in nodes[:15]}
        predictors |= {sample.leaf.predictor for sample in result.samples}
        parameters.add(header.weighted)
    assert properties == set(range(16))
    assert predictors == set(range(14))
    assert WeightedParameters() in parameters
    assert len(parameters) >= 4


def test_deep_case():
    header, nodes, symbols, _, _ = read_case("deep_6")
    assert (header.width, header.height) == (64, 2)
    result = decode_group(header, nodes, symbols)
    assert sum(sample.depth == 6 for sample in result.samples) > len(symbols) // 2


def test_root_leaf_case():
    header, nodes, symbols, _, _ = read_case("root_leaf")
    assert (header.width, header.height, len(nodes)) == (16, 2, 1)
    assert nodes[0] >> 63


def test_range_error_case():
    header, nodes, symbols, expected, status = read_case("range_error")
    assert (header.width, header.height) == (32, 2)
    result = decode_group(header, nodes, symbols)
    wrapped = [sample for sample in result.samples if not -32768 <= sample.exact <= 32767]
    assert wrapped and all(sample.range_error for sample in wrapped)
    assert not any(sample.update.overflow for sample in result.samples)
    assert status & model.STATUS_RANGE_ERROR


def test_wp_overflow_case():
    header, nodes, symbols, expected, status = read_case("wp_overflow")
    assert (header.width, header.height) == (16, 4)
    assert header.weighted == WeightedParameters(31, 31, 31, 31, 31, 31, 0, w=(0, 0, 0, 15))
    assert model.decode_node(nodes[0]).predictor == 6
    samples = [value & 0xFFFF for value in expected]
    assert samples == [0x8000] * 16 + [0x7FFF] * 16 + [0x8000] * 16 + [0x7FFF] * 16
    result = decode_group(header, nodes, symbols)
    assert any(sample.update.overflow for sample in result.samples)
    assert status & model.STATUS_RANGE_ERROR


def test_extremes_case():
    header, nodes, symbols, _, _ = read_case("extremes")
    assert (header.width, header.height) == (16, 3)
    assert {0, 1, 0xFFFFFFFF, 0xFFFFFFFE} <= set(symbols)
    result = decode_group(header, nodes, symbols)
    leaves = {sample.leaf for sample in result.samples}
    assert max(leaf.multiplier for leaf in leaves) == 65536
    assert any(abs(leaf.offset) >= (1 << 31) - 2 for leaf in leaves)
    splits = [model.decode_node(word).split for word in nodes if not word >> 63]
    assert -(1 << 31) in splits and (1 << 31) - 1 in splits
