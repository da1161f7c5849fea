"""Bit-exact reference model of one Minelauva-MRT tile rebuilding one group.

Arithmetic as in ISO/IEC 18181-1, modular sub-bitstream.
"""

from dataclasses import dataclass, field

SAMPLE_BITS = 16
ERROR_BITS = 18
TRUE_ERROR_BITS = 24
SYMBOL_BITS = 32
NODE_COUNT_MAX = 256

STATUS_DONE = 1 << 1
STATUS_RANGE_ERROR = 1 << 2

DIVISION_TABLE = tuple((1 << 24) // (n + 1) for n in range(64))

PROPERTY_COUNT = 16


# integer helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def fits_unsigned(value, bits):
    return 0 <= value < (1 << bits)


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def floor_log2(value):
    return value.bit_length() - 1


def unpack_signed(symbol):
    if symbol & 1:
        return -((symbol + 1) >> 1)
    return symbol >> 1


def pack_signed(value):
    symbol = 2 * value if value >= 0 else -2 * value - 1
    if not fits_unsigned(symbol, SYMBOL_BITS):
        raise ValueError(f"residual {value} does not fit a 32-bit symbol")
    return symbol


# weighted-predictor parameters

PARAMETER_NAMES = ("p1", "p2", "p3a", "p3b", "p3c", "p3d", "p3e")


@dataclass(frozen=True)
class WeightedParameters:
    p1: int = 16
    p2: int = 10
    p3a: int = 7
    p3b: int = 7
    p3c: int = 7
    p3d: int = 0
    p3e: int = 0
    w: tuple = (13, 12, 12, 12)

    def __post_init__(self):
        for name in PARAMETER_NAMES:
            if not fits_unsigned(getattr(self, name), 5):
                raise ValueError(f"{name} out of range")
        if len(self.w) != 4 or not all(fits_unsigned(weight, 4) for weight in self.w):
            raise ValueError("weights out of range")

    def packed(self):
        value = 0
        for index, name in enumerate(PARAMETER_NAMES):
            value |= getattr(self, name) << (5 * index)
        for index, weight in enumerate(self.w):
            value |= weight << (35 + 4 * index)
        return value

    @classmethod
    def from_packed(cls, value):
        fields = {name: (value >> (5 * index)) & 31 for index, name in enumerate(PARAMETER_NAMES)}
        weights = tuple((value >> (35 + 4 * index)) & 15 for index in range(4))
        return cls(w=weights, **fields)

    def registers(self):
        wp0 = self.p1 | (self.p2 << 8) | (self.p3a << 16) | (self.p3b << 24)
        wp1 = self.p3c | (self.p3d << 8) | (self.p3e << 16)
        wp2 = self.w[0] | (self.w[1] << 4) | (self.w[2] << 8) | (self.w[3] << 12)
        return wp0, wp1, wp2

    @classmethod
    def from_registers(cls, wp0, wp1, wp2):
        return cls(
            p1=wp0 & 31,
            p2=(wp0 >> 8) & 31,
            p3a=(wp0 >> 16) & 31,
            p3b=(wp0 >> 24) & 31,
            p3c=wp1 & 31,
            p3d=(wp1 >> 8) & 31,
            p3e=(wp1 >> 16) & 31,
            w=tuple((wp2 >> (4 * index)) & 15 for index in range(4)),
        )


DEFAULT_WEIGHTED = WeightedParameters()


# weighted predictor

@dataclass(frozen=True)
class WeightedInputs:
    """Neighbourhood of one sample as the tile holds it.

    Samples are already edge-ruled. Errors are the raw stored field values
    (18-bit unsigned, 24-bit signed), and the edge flags decide which of them
    exist.
    """
    first_col: bool
    second_col: bool
    last_col: bool
    first_row: bool
    n: int
    w: int
    nw: int
    ne: int
    nn: int
    error_n: tuple
    error_nw: tuple
    error_ne: tuple
    error_w: tuple
    error_ww: tuple
    true_n: int
    true_nw: int
    true_ne: int
    true_w: int

    def flags(self):
        return (int(self.first_col) | (int(self.second_col) << 1)
                | (int(self.last_col) << 2) | (int(self.first_row) << 3))


@dataclass(frozen=True)
class WeightedPrediction:
    error_sums: tuple
    weights: tuple
    true_w: int
    true_n: int
    true_nw: int
    true_ne: int
    subpredictions: tuple
    shifted_weights: tuple
    numerator: int
    blend: int
    clamped: bool
    pred3: int
    prediction: int
    max_error: int


@dataclass(frozen=True)
class WeightedUpdate:
    errors: tuple
    true_error: int
    exact_errors: tuple
    exact_true_error: int
    overflow: bool


def error_weight(error_sum, maximum):
    shift = max(0, floor_log2(error_sum + 1) - 5)
    return 4 + ((maximum * DIVISION_TABLE[error_sum >> shift]) >> shift)


def weighted_predict(params, inputs):
    # error terms after the edge rules
    sums = []
    for i in range(4):
        above_n = 0 if inputs.first_row else inputs.error_n[i]
        above_nw = 0 if inputs.first_row else inputs.error_nw[i]
        above_ne = 0 if inputs.first_row else inputs.error_ne[i]
        west = 0 if inputs.first_col else inputs.error_w[i]
        west_west = 0 if inputs.first_col or inputs.second_col else inputs.error_ww[i]
        if inputs.first_col:
            above_nw = above_n
        if inputs.last_col:
            above_ne = above_n + west
        sums.append(above_n + west + above_nw + west_west + above_ne)
    weights = tuple(error_weight(sums[i], params.w[i]) for i in range(4))

    # true errors after the edge rules
    true_n = 0 if inputs.first_row else inputs.true_n
    true_nw = 0 if inputs.first_row else inputs.true_nw
    true_ne = 0 if inputs.first_row else inputs.true_ne
    true_w = 0 if inputs.first_col else inputs.true_w
    if inputs.first_col:
        true_nw = true_n
    if inputs.last_col:
        true_ne = true_n

    max_error = true_w
    for candidate in (true_n, true_nw, true_ne):
        if abs(candidate) > abs(max_error):
            max_error = candidate

    # sub-predictions in eighths
    n3 = inputs.n * 8
    w3 = inputs.w * 8
    nw3 = inputs.nw * 8
    ne3 = inputs.ne * 8
    nn3 = inputs.nn * 8
    q0 = w3 + ne3 - n3
    q1 = n3 - (((true_w + true_n + true_ne) * params.p1) >> 5)
    q2 = w3 - (((true_w + true_n + true_nw) * params.p2) >> 5)
    q3 = n3 - ((true_nw * params.p3a + true_n * params.p3b + true_ne * params.p3c
                + (nn3 - n3) * params.p3d + (nw3 - w3) * params.p3e) >> 5)
    subpredictions = (q0, q1, q2, q3)

    # blend
    log_weight = floor_log2(sum(weights))
    shifted = tuple(weight >> (log_weight - 4) for weight in weights)
    total = sum(shifted)
    numerator = (total >> 1) - 1
    for q, v in zip(subpredictions, shifted):
        numerator += q * v
    blend = (numerator * DIVISION_TABLE[total - 1]) >> 24

    # clamp unless the three true errors share a sign
    clamped = ((true_n ^ true_w) | (true_n ^ true_nw)) <= 0
    pred3 = blend
    if clamped:
        pred3 = max(min(w3, ne3, n3), min(max(w3, ne3, n3), pred3))

    return WeightedPrediction(
        error_sums=tuple(sums),
        weights=weights,
        true_w=true_w,
        true_n=true_n,
        true_nw=true_nw,
        true_ne=true_ne,
        subpredictions=subpredictions,
        shifted_weights=shifted,
        numerator=numerator,
        blend=blend,
        clamped=clamped,
        pred3=pred3,
        prediction=(pred3 + 3) >> 3,
        max_error=max_error,
    )


def weighted_update(result, sample):
    s3 = sample * 8
    exact = tuple((abs(q - s3) + 3) >> 3 for q in result.subpredictions)
    exact_true = result.pred3 - s3
    overflow = not all(fits_unsigned(error, ERROR_BITS) for error in exact)
    overflow = overflow or not fits_signed(exact_true, TRUE_ERROR_BITS)
    return WeightedUpdate(
        errors=tuple(error & ((1 << ERROR_BITS) - 1) for error in exact),
        true_error=to_signed(exact_true, TRUE_ERROR_BITS),
        exact_errors=exact,
        exact_true_error=exact_true,
        overflow=overflow,
    )


# tree

@dataclass(frozen=True)
class Decision:
    property: int
    left: int
    split: int


@dataclass(frozen=True)
class Leaf:
    context: int
    predictor: int
    multiplier: int
    offset: int


def decision_word(property_number, left, split):
    if not 0 <= property_number < PROPERTY_COUNT or not 0 <= left < NODE_COUNT_MAX:
        raise ValueError("bad decision node")
    if not fits_signed(split, 32):
        raise ValueError("split value does not fit 32 bits")
    return (property_number << 56) | (left << 48) | (split & 0xFFFFFFFF)


def leaf_word(context, predictor, multiplier=1, offset=0):
    if not 0 <= context < 256 or not 0 <= predictor < 16:
        raise ValueError("bad leaf")
    if not 1 <= multiplier <= 65536 or not fits_signed(offset, 32):
        raise ValueError("multiplier or offset out of range")
    return ((1 << 63) | (predictor << 56) | (context << 48)
            | ((multiplier - 1) << 32) | (offset & 0xFFFFFFFF))


def decode_node(word):
    if word >> 63:
        return Leaf(
            context=(word >> 48) & 0xFF,
            predictor=(word >> 56) & 0xF,
            multiplier=((word >> 32) & 0xFFFF) + 1,
            offset=to_signed(word, 32),
        )
    return Decision(
        property=(word >> 56) & 0xF,
        left=(word >> 48) & 0xFF,
        split=to_signed(word, 32),
    )


class Tree:
    def __init__(self, node_words):
        if not 1 <= len(node_words) <= NODE_COUNT_MAX:
            raise ValueError("a tree has 1 to 256 nodes")
        self.words = tuple(node_words)
        self.nodes = tuple(decode_node(word) for word in node_words)

    def walk(self, properties):
        """Return the leaf and the number of decisions taken."""
        index = 0
        depth = 0
        while True:
            if index >= len(self.nodes):
                raise ValueError(f"walk reached node {index}, beyond the tree")
            node = self.nodes[index]
            if isinstance(node, Leaf):
                return node, depth
            if depth >= NODE_COUNT_MAX:
                raise ValueError("walk does not reach a leaf")
            depth += 1
            # Children sit at an 8-bit index, so the right child of node 255 is node 0.
            if properties[node.property] > node.split:
                index = node.left
            else:
                index = (node.left + 1) & 0xFF


# group

@dataclass(frozen=True)
class GroupHeader:
    width: int
    height: int
    channel: int = 0
    stream: int = 0
    weighted: WeightedParameters = DEFAULT_WEIGHTED

    def __post_init__(self):
        if not (1 <= self.width <= 256 and 1 <= self.height <= 256):
            raise ValueError("group size out of range")
        if not fits_unsigned(self.channel, 16) or not fits_unsigned(self.stream, 20):
            raise ValueError("channel or stream out of range")

    def size_register(self):
        return (self.width - 1) | ((self.height - 1) << 16)

    def registers(self):
        """SIZE, CHANNEL, STREAM, WP0, WP1, WP2."""
        return (self.size_register(), self.channel, self.stream) + self.weighted.registers()

    @classmethod
    def from_registers(cls, size, channel, stream, wp0, wp1, wp2):
        return cls(
            width=(size & 0xFF) + 1,
            height=((size >> 16) & 0xFF) + 1,
            channel=channel & 0xFFFF,
            stream=stream & 0xFFFFF,
            weighted=WeightedParameters.from_registers(wp0, wp1, wp2),
        )


@dataclass
class SampleState:
    x: int
    y: int
    neighbours: tuple
    properties: tuple
    leaf: Leaf
    depth: int
    prediction: int
    weighted_inputs: WeightedInputs
    weighted: WeightedPrediction


@dataclass
class SampleResult:
    x: int
    y: int
    context: int
    sample: int
    range_error: bool
    symbol: int
    exact: int
    prediction: int
    neighbours: tuple
    properties: tuple
    leaf: Leaf
    depth: int
    weighted_inputs: WeightedInputs
    weighted: WeightedPrediction
    update: WeightedUpdate


@dataclass
class GroupResult:
    samples: list = field(default_factory=list)
    status: int = 0


def select(w, n, nw):
    gradient = w + n - nw
    return w if abs(gradient - w) < abs(gradient - n) else n


def predict(predictor, neighbours, weighted_prediction):
    """Prediction of predictor k from (N, W, NW, NE, WW, NN, NEE)."""
    n, w, nw, ne, ww, nn, nee = neighbours
    if predictor == 1:
        return w
    if predictor == 2:
        return n
    if predictor == 3:
        return truncating_divide(w + n, 2)
    if predictor == 4:
        return select(w, n, nw)
    if predictor == 5:
        return max(min(w, n), min(max(w, n), w + n - nw))
    if predictor == 6:
        return weighted_prediction
    if predictor == 7:
        return ne
    if predictor == 8:
        return nw
    if predictor == 9:
        return ww
    if predictor == 10:
        return truncating_divide(w + nw, 2)
    if predictor == 11:
        return truncating_divide(n + nw, 2)
    if predictor == 12:
        return truncating_divide(n + ne, 2)
    if predictor == 13:
        return truncating_divide(6 * n - 2 * nn + 7 * w + ww + nee + 3 * ne + 8, 16)
    return 0


ZERO_ERRORS = (0, 0, 0, 0)


class GroupDecoder:
    """Rebuilds a group one sample at a time.

    Call next_sample() to get the leaf and prediction of the next sample in
    raster order, then finish_sample() with its residual symbol.
    """

    def __init__(self, header, node_words):
        self.header = header
        self.tree = Tree(node_words)
        self.rows = []
        self.errors_above = [ZERO_ERRORS] * header.width
        self.true_above = [0] * header.width
        self.errors_row = []
        self.true_row = []
        self.x = 0
        self.y = 0
        self.previous_gradient = 0
        self.pending = None
        self.status = 0

    def done(self):
        return self.y >= self.header.height

    def neighbours(self):
        x, y, width = self.x, self.y, self.header.width
        row = self.rows[y]
        above = self.rows[y - 1] if y > 0 else None
        above2 = self.rows[y - 2] if y > 1 else None
        w = row[x - 1] if x > 0 else (above[x] if y > 0 else 0)
        n = above[x] if y > 0 else w
        nw = above[x - 1] if x > 0 and y > 0 else w
        ne = above[x + 1] if x + 1 < width and y > 0 else n
        ww = row[x - 2] if x > 1 else w
        nn = above2[x] if y > 1 else n
        nee = above[x + 2] if x + 2 < width and y > 0 else ne
        return n, w, nw, ne, ww, nn, nee

    def weighted_inputs(self, neighbours):
        x, width = self.x, self.header.width
        n, w, nw, ne, ww, nn, nee = neighbours

        def above_errors(column):
            return self.errors_above[column] if 0 <= column < width else ZERO_ERRORS

        def above_true(column):
            return self.true_above[column] if 0 <= column < width else 0

        return WeightedInputs(
            first_col=x == 0,
            second_col=x == 1,
            last_col=x == width - 1,
            first_row=self.y == 0,
            n=n,
            w=w,
            nw=nw,
            ne=ne,
            nn=nn,
            error_n=above_errors(x),
            error_nw=above_errors(x - 1),
            error_ne=above_errors(x + 1),
            error_w=self.errors_row[x - 1] if x > 0 else ZERO_ERRORS,
            error_ww=self.errors_row[x - 2] if x > 1 else ZERO_ERRORS,
            true_n=above_true(x),
            true_nw=above_true(x - 1),
            true_ne=above_true(x + 1),
            true_w=self.true_row[x - 1] if x > 0 else 0,
        )

    def next_sample(self):
        if self.done():
            raise ValueError("group already complete")
        if self.pending is None:
            if self.x == 0:
                self.rows.append([])
            neighbours = self.neighbours()
            n, w, nw, ne, ww, nn, nee = neighbours
            inputs = self.weighted_inputs(neighbours)
            weighted = weighted_predict(self.header.weighted, inputs)
            gradient = w + n - nw
            properties = (
                self.header.channel,
                self.header.stream,
                self.y,
                self.x,
                abs(n),
                abs(w),
                n,
                w,
                w - (self.previous_gradient if self.x > 0 else 0),
                gradient,
                w - nw,
                nw - n,
                n - ne,
                n - nn,
                w - ww,
                weighted.max_error,
            )
            leaf, depth = self.tree.walk(properties)
            self.pending = SampleState(
                x=self.x,
                y=self.y,
                neighbours=neighbours,
                properties=properties,
                leaf=leaf,
                depth=depth,
                prediction=predict(leaf.predictor, neighbours, weighted.prediction),
                weighted_inputs=inputs,
                weighted=weighted,
            )
        return self.pending

    def finish_sample(self, symbol):
        state = self.next_sample()
        if not fits_unsigned(symbol, SYMBOL_BITS):
            raise ValueError("residual symbol must be a 32-bit unsigned value")
        leaf = state.leaf
        exact = unpack_signed(symbol) * leaf.multiplier + leaf.offset + state.prediction
        sample = to_signed(exact, SAMPLE_BITS)
        update = weighted_update(state.weighted, sample)
        range_error = not fits_signed(exact, SAMPLE_BITS) or update.overflow

        self.rows[self.y].append(sample)
        self.errors_row.append(update.errors)
        self.true_row.append(update.true_error)
        self.previous_gradient = state.properties[9]
        if range_error:
            self.status |= STATUS_RANGE_ERROR

        self.pending = None
        self.x += 1
        if self.x == self.header.width:
            self.x = 0
            self.y += 1
            self.errors_above = self.errors_row
            self.true_above = self.true_row
            self.errors_row = []
            self.true_row = []
            if self.done():
                self.status |= STATUS_DONE

        return SampleResult(
            x=state.x,
            y=state.y,
            context=leaf.context,
            sample=sample,
            range_error=range_error,
            symbol=symbol,
            exact=exact,
            prediction=state.prediction,
            neighbours=state.neighbours,
            properties=state.properties,
            leaf=leaf,
            depth=state.depth,
            weighted_inputs=state.weighted_inputs,
            weighted=state.weighted,
            update=update,
        )


def decode_group(header, node_words, symbols):
    """Rebuild a group from its residual symbols, in raster order."""
    if len(symbols) != header.width * header.height:
        raise ValueError("one symbol is needed for each sample")
    decoder = GroupDecoder(header, node_words)
    result = GroupResult()
    for symbol in symbols:
        result.samples.append(decoder.finish_sample(symbol))
    result.status = decoder.status
    return result


def rebuild_group(registers, node_words, symbols):
    """Rebuild a group from the six header registers SIZE, CHANNEL, STREAM, WP0, WP1, WP2.

    Returns a list of (context, sample, range_error) for the samples in
    raster order, and the STATUS bits that the group leaves set.
    """
    result = decode_group(GroupHeader.from_registers(*registers), node_words, symbols)
    samples = [(sample.context, sample.sample, sample.range_error) for sample in result.samples]
    return samples, result.status


def choose_residual(target, leaf, prediction):
    """Residual that brings the sample nearest to target.

    With multiplier 1 the target is met exactly. Other multipliers round the
    scaled residual to the nearest step.
    """
    remainder = target - leaf.offset - prediction
    if leaf.multiplier == 1:
        residual = remainder
    else:
        residual = truncating_divide(2 * remainder + (leaf.multiplier if remainder >= 0 else -leaf.multiplier),
                                     2 * leaf.multiplier)
    low = -(1 << (SYMBOL_BITS - 1))
    high = (1 << (SYMBOL_BITS - 1)) - 1
    return min(high, max(low, residual))


def encode_group(header, node_words, image):
    """Residual symbols that rebuild image (a list of rows) on the tile.

    Where a leaf has a multiplier other than 1 the rebuilt sample can differ
    from the target, and the returned group result gives what the tile makes.
    """
    if len(image) != header.height or any(len(row) != header.width for row in image):
        raise ValueError("image does not match the group size")
    decoder = GroupDecoder(header, node_words)
    symbols = []
    result = GroupResult()
    for row in image:
        for target in row:
            state = decoder.next_sample()
            symbol = pack_signed(choose_residual(target, state.leaf, state.prediction))
            symbols.append(symbol)
            result.samples.append(decoder.finish_sample(symbol))
    result.status = decoder.status
    return symbols, result
