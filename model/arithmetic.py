# Scaling and inverse transform of one TU

from tables import (
    DCT2_64,
    DCT8_BY_SIZE,
    DST7_BY_SIZE,
    LAST_MATRIX_ID_WITHOUT_DC,
    LEVEL_SCALE,
    MATRIX_ID_INTER,
    MATRIX_ID_INTRA,
    TRANSFORM_DCT2,
    TRANSFORM_DCT8,
    TRANSFORM_DST7,
    TRANSFORM_SKIP,
)

COEFFICIENT_MIN = -(1 << 15)
COEFFICIENT_MAX = (1 << 15) - 1
RESIDUAL_MIN = -(1 << 11)
RESIDUAL_MAX = (1 << 11) - 1

SCALING_STORE_WORDS = 256
DC_WORD = 224
FLAT_SCALING_FACTOR = 16


def clip(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


class ScalingStore:
    # Words read before any write are an error, because the hardware store is
    # undefined until the stream writes it.
    def __init__(self):
        self.words = [None] * SCALING_STORE_WORDS

    def write(self, address, word):
        self.words[address] = word

    def byte(self, address, index):
        word = self.words[address]
        if word is None:
            raise ValueError(f"scaling-list word {address} is read before it was written")
        return (word >> (8 * index)) & 0xFF

    def entry(self, matrix_id, row, column):
        return self.byte(8 * matrix_id + row, column)

    def dc(self, matrix_id):
        index = matrix_id - LAST_MATRIX_ID_WITHOUT_DC - 1
        return self.byte(DC_WORD + index // 8, index % 8)


def matrix_id(component, intra, log2_width, log2_height):
    table = MATRIX_ID_INTRA if intra else MATRIX_ID_INTER
    identifier = table[component][max(log2_width, log2_height) - 1]
    if identifier is None:
        raise ValueError("no scaling matrix for an intra block with a larger side of 2")
    return identifier


def log2_matrix_size(identifier):
    if identifier < 2:
        return 1
    if identifier < 8:
        return 2
    return 3


def scaling_factor(store, component, intra, log2_width, log2_height):
    identifier = matrix_id(component, intra, log2_width, log2_height)
    size_log2 = log2_matrix_size(identifier)
    width = 1 << log2_width
    height = 1 << log2_height

    # upsample or subsample the base matrix to the TU, each direction on its own
    factor = []
    for y in range(height):
        row = (y << size_log2) >> log2_height
        factor.append([store.entry(identifier, row, (x << size_log2) >> log2_width) for x in range(width)])

    if identifier > LAST_MATRIX_ID_WITHOUT_DC:
        factor[0][0] = store.dc(identifier)
    return factor


def scale_levels(bdpcm_accumulated_levels, component, log2_width, log2_height, transform_skip,
                 qp, intra, dep_quant, bit_depth, scaling_lists, store):
    width = 1 << log2_width
    height = 1 << log2_height
    log2_sum = log2_width + log2_height

    # pick qP, rectangle flag and shift
    if transform_skip:
        rectangle = 0
        shift = 10
        effective_qp = qp
    else:
        rectangle = log2_sum & 1
        shift = bit_depth + rectangle + log2_sum // 2 - 5 + dep_quant
        effective_qp = qp + dep_quant
    offset = (1 << shift) >> 1
    level_scale = LEVEL_SCALE[rectangle][effective_qp % 6] << (effective_qp // 6)

    # choose flat or list scaling factors
    if scaling_lists and not transform_skip:
        factor = scaling_factor(store, component, intra, log2_width, log2_height)
    else:
        factor = [[FLAT_SCALING_FACTOR] * width for _ in range(height)]

    scaled = []
    for y in range(height):
        levels = bdpcm_accumulated_levels[y]
        row = []
        for x in range(width):
            product = levels[x] * factor[y][x] * level_scale
            row.append(clip((product + offset) >> shift, COEFFICIENT_MIN, COEFFICIENT_MAX))
        scaled.append(row)
    return scaled


_matrix_cache = {}


def transform_matrix(transform, size):
    key = (transform, size)
    if key not in _matrix_cache:
        if transform == TRANSFORM_DCT2:
            step = 64 // size
            matrix = tuple(DCT2_64[k * step][:size] for k in range(size))
        elif transform == TRANSFORM_DST7:
            matrix = DST7_BY_SIZE[size]
        elif transform == TRANSFORM_DCT8:
            matrix = DCT8_BY_SIZE[size]
        else:
            raise ValueError(f"transform type {transform} has no matrix")
        _matrix_cache[key] = matrix
    return _matrix_cache[key]


def kept_size(transform, size):
    return min(size, 32 if transform == TRANSFORM_DCT2 else 16)


# A TU one sample wide or tall has a single 1D transform, rounded and shifted
# once by 21 - bit depth and clipped to 16 bits, as the reference decoder does.
def one_dimensional_transform(scaled, log2_width, log2_height, transform_horizontal, transform_vertical,
                              bit_depth):
    if log2_width == 0:
        values = [row[0] for row in scaled]
        transform = transform_vertical
    else:
        values = list(scaled[0])
        transform = transform_horizontal
    size = len(values)
    matrix = transform_matrix(transform, size)
    kept = kept_size(transform, size)
    terms = [(matrix[k], values[k]) for k in range(kept) if values[k]]

    shift = 21 - bit_depth
    offset = 1 << (shift - 1)
    line = []
    for n in range(size):
        total = 0
        for basis, value in terms:
            total += basis[n] * value
        line.append(clip((total + offset) >> shift, COEFFICIENT_MIN, COEFFICIENT_MAX))

    if log2_width == 0:
        return [[value] for value in line]
    return [line]


def inverse_transform(scaled, log2_width, log2_height, transform_horizontal, transform_vertical, bit_depth):
    if log2_width == 0 or log2_height == 0:
        return one_dimensional_transform(scaled, log2_width, log2_height, transform_horizontal,
                                         transform_vertical, bit_depth)
    width = 1 << log2_width
    height = 1 << log2_height
    kept_width = kept_size(transform_horizontal, width)
    kept_height = kept_size(transform_vertical, height)
    vertical = transform_matrix(transform_vertical, height)
    horizontal = transform_matrix(transform_horizontal, width)

    # transform the columns, round by 7 bits and clip to 16 bits
    intermediate = [[0] * kept_width for _ in range(height)]
    for x in range(kept_width):
        terms = [(vertical[k], scaled[k][x]) for k in range(kept_height) if scaled[k][x]]
        for y in range(height):
            total = 0
            for basis, value in terms:
                total += basis[y] * value
            intermediate[y][x] = clip((total + 64) >> 7, COEFFICIENT_MIN, COEFFICIENT_MAX)

    # transform the rows and round by 20 - bit depth
    shift = 20 - bit_depth
    offset = 1 << (shift - 1)
    residual = []
    for y in range(height):
        terms = [(horizontal[k], intermediate[y][k]) for k in range(kept_width) if intermediate[y][k]]
        row = []
        for x in range(width):
            total = 0
            for basis, value in terms:
                total += basis[x] * value
            row.append((total + offset) >> shift)
        residual.append(row)
    return residual


def joint_residual(coded_residual, joint_mode, joint_sign_negative):
    sign = -1 if joint_sign_negative else 1
    if joint_mode == 2:
        return [[sign * value for value in row] for row in coded_residual]
    return [[(sign * value) >> 1 for value in row] for row in coded_residual]


def clip_residual(residual):
    return [[clip(value, RESIDUAL_MIN, RESIDUAL_MAX) for value in row] for row in residual]


def unclipped_residual(bdpcm_accumulated_levels, component, log2_width, log2_height,
                       transform_horizontal, transform_vertical, qp, intra, dep_quant,
                       already_scaled, bit_depth, scaling_lists, store):
    transform_skip = transform_horizontal == TRANSFORM_SKIP
    if transform_skip != (transform_vertical == TRANSFORM_SKIP):
        raise ValueError("transform skip must be coded in both directions")

    # scale, unless LFNST was applied upstream together with the scaling
    if already_scaled:
        scaled = [list(row) for row in bdpcm_accumulated_levels]
    else:
        scaled = scale_levels(bdpcm_accumulated_levels, component, log2_width, log2_height, transform_skip,
                              qp, intra, dep_quant, bit_depth, scaling_lists, store)

    if transform_skip:
        return scaled
    return inverse_transform(scaled, log2_width, log2_height, transform_horizontal, transform_vertical, bit_depth)
