# Reference model self-test

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tables
from arithmetic import (
    ScalingStore,
    inverse_transform,
    scale_levels,
    scaling_factor,
    transform_matrix,
    unclipped_residual,
)
from unit import (
    CB,
    CR,
    ISP_HORIZONTAL,
    ISP_VERTICAL,
    KIND_CONFIGURATION,
    KIND_HEADER,
    KIND_UNIT_END,
    LUMA,
    TransformUnit,
    UnitModel,
    beat_samples,
    beats_per_group,
    coded_region,
    decode_header,
    encode_header,
    encode_levels,
    encode_position,
    encode_rectangle,
    encode_request,
    part_index,
    request_rectangle,
)

DCT2 = tables.TRANSFORM_DCT2
DST7 = tables.TRANSFORM_DST7
DCT8 = tables.TRANSFORM_DCT8
SKIP = tables.TRANSFORM_SKIP

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def all_matrices():
    for name in dir(tables):
        if name.startswith(("DCT2_", "DST7_", "DCT8_")) and not name.endswith("BY_SIZE"):
            yield name, getattr(tables, name)


def flat(rows):
    return {value for row in rows for value in row}


def zeros(width, height):
    return [[0] * width for _ in range(height)]


# Table shapes and ranges

def test_shapes():
    for name, matrix in all_matrices():
        size = int(name.split("_")[1])
        square = len(matrix) == size and all(len(row) == size for row in matrix)
        in_range = all(-128 <= value <= 127 for row in matrix for value in row)
        check(f"shape and 8-bit range of {name}", square and in_range)


def test_dct2_subsampling():
    for size in (4, 8, 16, 32):
        matrix = tables.DCT2_BY_SIZE[size]
        step = 64 // size
        mismatches = [(k, n) for k in range(size) for n in range(size)
                      if matrix[k][n] != tables.DCT2_64[k * step][n]]
        check(f"DCT2_{size} equals rows k*{step} of DCT2_64", not mismatches, mismatches[:4])


# Rounded integer bases are only close to orthogonal, so the products are
# held to 1% of 64^2 * N.
def test_orthogonality():
    for name, matrix in all_matrices():
        size = len(matrix)
        norm = 64 * 64 * size
        worst = 0
        for i in range(size):
            for j in range(size):
                product = sum(matrix[i][n] * matrix[j][n] for n in range(size))
                worst = max(worst, abs(product - (norm if i == j else 0)))
        check(f"{name} is orthogonal within 1% (worst {worst} of {norm})", worst <= norm // 100)


def fold_dct2(index):
    index %= 256
    if index <= 64:
        return 1, index
    if index <= 128:
        return -1, 128 - index
    if index < 192:
        return -1, index - 128
    return 1, 256 - index


def test_dct2_magnitude_table():
    magnitude = [None] * 65
    magnitude[64] = 0
    conflicts = []
    for k in range(64):
        for n in range(64):
            sign, index = fold_dct2(k * (2 * n + 1))
            value = sign * tables.DCT2_64[k][n]
            if magnitude[index] is None:
                magnitude[index] = value
            elif magnitude[index] != value:
                conflicts.append((k, n))
    check("DCT2_64 entries are +-c[fold(k(2n+1) mod 256)] for one 65-entry table c", not conflicts, conflicts[:4])
    descending = all(magnitude[m] >= magnitude[m + 1] for m in range(1, 64))
    check("c[1..64] does not increase and c[0] = c[32] = 64", descending and magnitude[0] == 64 and magnitude[32] == 64)

    symmetric = all(tables.DCT2_64[k][63 - n] == (-1) ** k * tables.DCT2_64[k][n] for k in range(64) for n in range(64))
    check("DCT2_64 row k is symmetric for even k and antisymmetric for odd k", symmetric)


def test_dst7_magnitude_tables():
    for size, matrix in tables.DST7_BY_SIZE.items():
        magnitude = [0] + list(matrix[0])
        period = 4 * size + 2
        conflicts = []
        for k in range(size):
            for n in range(size):
                index = ((2 * k + 1) * (n + 1)) % period
                sign = 1
                if index > 2 * size + 1:
                    sign = -1
                    index -= 2 * size + 1
                if index > size:
                    index = 2 * size + 1 - index
                if matrix[k][n] != sign * magnitude[index]:
                    conflicts.append((k, n))
        check(f"DST7_{size} entries are +-s[fold((2k+1)(n+1) mod {period})]", not conflicts, conflicts[:4])


def test_dct8_from_dst7():
    for size, matrix in tables.DCT8_BY_SIZE.items():
        dst7 = tables.DST7_BY_SIZE[size]
        conflicts = [(k, n) for k in range(size) for n in range(size)
                     if matrix[k][n] != (-1) ** k * dst7[k][size - 1 - n]]
        check(f"DCT8_{size}[k][n] = (-1)^k DST7_{size}[k][{size - 1}-n]", not conflicts, conflicts[:4])


# Known results

def residual_of(levels, log2_width, log2_height, horizontal, vertical, qp, dep_quant, bit_depth,
                component=LUMA, intra=True, scaling_lists=False, store=None, already_scaled=False):
    return unclipped_residual(levels, component, log2_width, log2_height, horizontal, vertical, qp, intra,
                              dep_quant, already_scaled, bit_depth, scaling_lists, store)


def test_dc_blocks():
    # 8x8 DCT-II, 8 bits, qP 22, level 10 at DC:
    # ls = 16 * 64 << 3 = 8192, bdShift = 8 + 0 + 3 - 5 = 6, d = (81920 + 32) >> 6 = 1280,
    # column (64 * 1280 + 64) >> 7 = 640, row (64 * 640 + 2048) >> 12 = 10
    levels = zeros(8, 8)
    levels[0][0] = 10
    residual = residual_of(levels, 3, 3, DCT2, DCT2, 22, 0, 8)
    check("8x8 DC-only block gives a flat residual of 10", flat(residual) == {10}, flat(residual))

    # 64x64 DCT-II, 10 bits, qP 30 with dependent quantization, level 300 at DC:
    # qP + 1 = 31, ls = 16 * 45 << 5 = 23040, bdShift = 10 + 0 + 6 - 5 + 1 = 12,
    # d = (6912000 + 2048) >> 12 = 1687, column (107968 + 64) >> 7 = 844,
    # row (54016 + 512) >> 10 = 53. A level at column 40 lies in the zero-out area.
    levels = zeros(64, 64)
    levels[0][0] = 300
    levels[0][40] = 999
    residual = residual_of(levels, 6, 6, DCT2, DCT2, 30, 1, 10)
    check("64x64 DC-only block with dependent quantization gives 53 and zero-out holds", flat(residual) == {53},
          flat(residual))

    # 8x4 DCT-II, 8 bits, qP 0, level 100: rectNonTsFlag 1, ls = 16 * 57 = 912,
    # bdShift = 8 + 1 + 2 - 5 = 6, d = (91200 + 32) >> 6 = 1425,
    # column (91200 + 64) >> 7 = 713, row (45632 + 2048) >> 12 = 11
    levels = zeros(8, 4)
    levels[0][0] = 100
    residual = residual_of(levels, 3, 2, DCT2, DCT2, 0, 0, 8)
    check("8x4 DC-only block uses the rectangular level scale and gives 11", flat(residual) == {11}, flat(residual))


def test_dst7_corner():
    # 4x4 DST-VII, 8 bits, qP 4, level 16 at (0, 0): d = (16 * 1024 + 16) >> 5 = 512,
    # column g[y] = (s[y] * 512 + 64) >> 7 gives 116, 220, 296, 336,
    # row r[0][0] = (29 * 116 + 2048) >> 12 = 1, r[3][3] = (84 * 336 + 2048) >> 12 = 7
    levels = zeros(4, 4)
    levels[0][0] = 16
    residual = residual_of(levels, 2, 2, DST7, DST7, 4, 0, 8)
    check("4x4 DST-VII single level gives r[0][0] = 1 and r[3][3] = 7",
          residual[0][0] == 1 and residual[3][3] == 7, residual)


def test_orientation():
    # a level at horizontal frequency 1 varies along x only, as DCT-II row 1,
    # and rounding makes each mirrored pair sum to 0 or -1
    levels = zeros(8, 4)
    levels[0][1] = 400
    residual = residual_of(levels, 3, 2, DCT2, DCT2, 20, 0, 10)
    rows_equal = all(row == residual[0] for row in residual)
    antisymmetric = all(residual[0][x] + residual[0][7 - x] in (0, -1) for x in range(8))
    falling = all(residual[0][x] > residual[0][x + 1] for x in range(7))
    check("8x4 level at (1, 0) varies along x only and falls like DCT-II row 1",
          rows_equal and falling and antisymmetric, residual[0])

    # DST-VII across and DCT-II down: a DC level rises along x and is flat along y
    levels = zeros(8, 4)
    levels[0][0] = 400
    residual = residual_of(levels, 3, 2, DST7, DCT2, 20, 0, 10)
    rows_equal = all(row == residual[0] for row in residual)
    rising = all(residual[0][x] <= residual[0][x + 1] for x in range(7)) and residual[0][0] < residual[0][7]
    check("8x4 DST-VII across, DCT-II down: DC rises along x and is flat along y", rows_equal and rising,
          residual[0])


def test_transform_skip():
    rng = random.Random(7)
    levels = [[rng.randint(-300, 300) for _ in range(8)] for _ in range(4)]

    # qP 4 scales by exactly 1, qP 10 by exactly 2, at any bit depth
    same = residual_of(levels, 3, 2, SKIP, SKIP, 4, 1, 10)
    double = residual_of(levels, 3, 2, SKIP, SKIP, 10, 0, 8)
    check("transform skip at qP 4 returns the levels", same == levels)
    check("transform skip at qP 10 returns twice the levels",
          double == [[2 * value for value in row] for row in levels])


def test_dependent_quantization():
    rng = random.Random(11)
    matches = True
    for _ in range(200):
        log2_width = rng.randint(2, 6)
        log2_height = rng.randint(2, 6)
        qp = rng.randint(1, 63)
        bit_depth = rng.choice((8, 10))
        levels = [[rng.randint(-500, 500) for _ in range(1 << log2_width)] for _ in range(1 << log2_height)]
        doubled = [[2 * value for value in row] for row in levels]
        plain = scale_levels(levels, LUMA, log2_width, log2_height, False, qp, True, 0, bit_depth, False, None)
        dependent = scale_levels(doubled, LUMA, log2_width, log2_height, False, qp - 1, True, 1, bit_depth, False, None)
        matches = matches and plain == dependent
    check("dependent quantization at qP - 1 with doubled levels equals plain scaling at qP", matches)


def test_clipping():
    levels = zeros(4, 4)
    levels[0][0] = 32767
    scaled = scale_levels(levels, LUMA, 2, 2, False, 51, True, 0, 8, False, None)
    check("scaled coefficient clips to 32767", scaled[0][0] == 32767, scaled[0][0])

    levels = zeros(4, 4)
    levels[0][0] = 5000
    levels[3][3] = -5000
    residual = UnitModelHarness().residual_after_unit(levels, SKIP, 4)
    check("residual clips to 2047 and -2048", residual[0][0] == 2047 and residual[3][3] == -2048,
          (residual[0][0], residual[3][3]))

    # a column of 32 maximal coefficients overflows the 16-bit intermediate
    scaled = zeros(32, 32)
    for k in range(32):
        scaled[k][0] = 32767
    unclipped_sum = sum(tables.DCT2_32[k][0] for k in range(32)) * 32767
    residual = inverse_transform(scaled, 5, 5, DCT2, DCT2, 10)
    expected = (64 * 32767 + 512) >> 10
    check("intermediate clips to 32767 before the row pass", unclipped_sum > 32767 << 7 and residual[0][0] == expected,
          (residual[0][0], expected))


def test_scaling_factor():
    store = ScalingStore()
    for address in range(256):
        store.write(address, int.from_bytes(bytes((address * 8 + i) % 251 + 1 for i in range(8)), "little"))

    # 16x4 intra luma: id 14 from its larger side, rows subsampled, columns upsampled
    factor = scaling_factor(store, LUMA, True, 4, 2)
    right = (factor[1][5] == store.entry(14, 2, 2) and factor[3][15] == store.entry(14, 6, 7)
             and factor[0][0] == store.dc(14) and factor[0][1] == store.entry(14, 0, 0))
    check("16x4 intra luma uses id 14, row 2y, column x/2 and the DC value", right)

    # 4x4 inter Cr: id 7, taken as it is
    factor = scaling_factor(store, CR, False, 2, 2)
    check("4x4 inter Cr uses id 7 entry by entry",
          all(factor[y][x] == store.entry(7, y, x) for y in range(4) for x in range(4)))

    # 32x8 inter Cb: id 24, DC in byte 2 of word 225
    factor = scaling_factor(store, CB, False, 5, 3)
    right = factor[0][0] == store.byte(225, 2) and factor[5][13] == store.entry(24, 5, 3)
    check("32x8 inter Cb uses id 24 and the DC byte of word 225", right)

    # a list of 16 everywhere equals flat scaling
    for address in range(256):
        store.write(address, int.from_bytes(bytes([16] * 8), "little"))
    rng = random.Random(3)
    levels = [[rng.randint(-900, 900) for _ in range(16)] for _ in range(16)]
    with_lists = scale_levels(levels, CB, 4, 4, False, 37, False, 1, 10, True, store)
    without = scale_levels(levels, CB, 4, 4, False, 37, False, 1, 10, False, None)
    check("scaling lists of 16 equal flat scaling", with_lists == without)


# Port-level behaviour

class UnitModelHarness:
    def __init__(self):
        self.model = UnitModel()

    def settings(self, bit_depth, scaling_lists=False, joint_sign_negative=False, monochrome=False):
        word = 1 | (int(bit_depth == 10) << 8) | (int(scaling_lists) << 9) | (int(joint_sign_negative) << 10)
        word |= int(monochrome) << 11
        self.model.feed(KIND_CONFIGURATION, word, 0, True)

    def send(self, tu, levels):
        self.model.feed(KIND_HEADER, encode_header(tu), 0, True)
        beats = [(column, row) for column in range(tu.region_width) for row in range(4 * tu.region_height)]
        for index, (column, row) in enumerate(beats):
            line = levels[row][4 * column:4 * column + 4]
            self.model.feed(0, encode_levels(line), encode_position(column, row // 4, row % 4), index == len(beats) - 1)

    def unit_end(self, width=16, height=16):
        self.model.feed(KIND_UNIT_END, width | (height << 5), 0, True)

    def request(self, component, x, y, log2_width, log2_height):
        beats, coded = self.model.answer(encode_request(component, x, y, log2_width, log2_height))
        width = 1 << log2_width
        samples = []
        for word, _ in beats:
            for index in range(4):
                value = (word >> (12 * index)) & 0xFFF
                samples.append(value - 0x1000 if value & 0x800 else value)
        return [samples[row * width:(row + 1) * width] for row in range(len(samples) // width)], coded

    def residual_after_unit(self, levels, transform, qp):
        self.settings(8)
        tu = make_tu(LUMA, 0, 0, 2, 2, transform, qp)
        self.send(tu, levels)
        self.unit_end(1, 1)
        return self.request(LUMA, 0, 0, 2, 2)[0]


def make_tu(component, x, y, log2_width, log2_height, transform, qp, joint_mode=0, region=None):
    width_groups = 1 << (log2_width - 2)
    height_groups = 1 << (log2_height - 2)
    region_width, region_height = region or (width_groups, height_groups)
    return TransformUnit(component=component, x=x, y=y, log2_width=log2_width, log2_height=log2_height,
                         transform_horizontal=transform, transform_vertical=transform,
                         region_width=region_width, region_height=region_height, qp=qp, intra=True,
                         joint_mode=joint_mode, dep_quant=False, already_scaled=False)


def test_header_round_trip():
    tu = TransformUnit(component=2, x=7, y=3, log2_width=5, log2_height=3, transform_horizontal=1,
                       transform_vertical=2, region_width=4, region_height=2, qp=75, intra=True,
                       joint_mode=3, dep_quant=True, already_scaled=True)
    check("header fields survive encode and decode", decode_header(encode_header(tu)) == tu)


def test_coded_region_rule():
    check("8x8 TU with last group (1, 0) sends 2x2 groups", coded_region(1, 0, 2, 2) == (2, 2))
    check("16x16 TU with last group (1, 1) sends 3x3 groups", coded_region(1, 1, 4, 4) == (3, 3))
    check("64x64 DCT-II region stops at the 8 kept groups", coded_region(6, 5, 8, 8) == (8, 8))


def test_joint_modes():
    levels = zeros(4, 4)
    levels[0][0] = 40
    for mode in (1, 2, 3):
        for negative in (False, True):
            harness = UnitModelHarness()
            harness.settings(10, joint_sign_negative=negative)
            coded_component = CR if mode == 3 else CB
            other = CB if mode == 3 else CR
            harness.send(make_tu(coded_component, 1, 2, 2, 2, DCT2, 20, joint_mode=mode), levels)
            harness.unit_end()
            coded, _ = harness.request(coded_component, 1, 2, 2, 2)
            derived, marked = harness.request(other, 1, 2, 2, 2)
            sign = -1 if negative else 1
            expected = [[sign * value if mode == 2 else (sign * value) >> 1 for value in row] for row in coded]
            check(f"joint mode {mode} with CSign {sign} derives the other component", marked and derived == expected,
                  (coded[0][0], derived[0][0]))


def test_configuration_order():
    levels = zeros(4, 4)
    levels[0][0] = 200
    harness = UnitModelHarness()
    harness.settings(8)
    harness.send(make_tu(LUMA, 0, 0, 2, 2, DCT2, 30), levels)
    harness.settings(10)
    harness.send(make_tu(LUMA, 1, 0, 2, 2, DCT2, 30), levels)
    harness.unit_end(2, 1)
    first, _ = harness.request(LUMA, 0, 0, 2, 2)
    second, _ = harness.request(LUMA, 1, 0, 2, 2)
    eight_bit = residual_of(levels, 2, 2, DCT2, DCT2, 30, 0, 8)
    ten_bit = residual_of(levels, 2, 2, DCT2, DCT2, 30, 0, 10)
    check("a settings packet acts only on later TUs", first == eight_bit and second == ten_bit and first != second)


def test_release_and_uncoded():
    harness = UnitModelHarness()
    levels = zeros(32, 32)
    levels[0][0] = 50
    harness.send(make_tu(LUMA, 0, 0, 5, 5, DCT2, 30, region=(1, 1)), levels)
    harness.unit_end(16, 12)
    harness.send(make_tu(LUMA, 0, 0, 5, 5, DCT2, 30, region=(1, 1)), levels)
    harness.unit_end()

    # a 64x48 unit releases after 4,608 samples
    luma = [(0, 0, 5, 5), (8, 0, 5, 5), (0, 8, 5, 4), (8, 8, 5, 4)]
    chroma = [(0, 0, 5, 4), (0, 4, 5, 3)]
    tiles = [(LUMA, tile) for tile in luma] + [(CB, tile) for tile in chroma] + [(CR, tile) for tile in chroma]
    sent = 0
    uncoded_zero = True
    for component, (x, y, log2_width, log2_height) in tiles:
        rows, coded = harness.request(component, x, y, log2_width, log2_height)
        sent += sum(len(row) for row in rows)
        if (component, x, y) != (LUMA, 0, 0):
            uncoded_zero = uncoded_zero and not coded and flat(rows) == {0}
    check("uncoded TUs return zeros", uncoded_zero)
    check("a 64x48 unit is released after 4,608 samples", sent == 4608 and harness.model.pending_units() == 1)

    rows, coded = harness.request(LUMA, 0, 0, 5, 5)
    check("the next request belongs to the next unit", coded and rows[0][0] != 0)


def test_generated_levels():
    import gen_cases

    check("group scan of an 8x8 TU is (0,0), (0,1), (1,0), (1,1)",
          gen_cases.diagonal_scan(2, 2) == [(0, 0), (0, 1), (1, 0), (1, 1)])

    rng = random.Random(5)
    inside = True
    for _ in range(400):
        component = rng.choice((LUMA, CB, CR))
        largest = 6 if component == LUMA else 5
        tile = (0, 0, 1 << rng.randint(2, largest), 1 << rng.randint(2, largest))
        tu = gen_cases.random_tu(rng, component, tile, rng.choice((8, 10)), rng.random() < 0.5, gen_cases.wide_level)
        kept_width = 4 * gen_cases.kept_groups(tu)[0] if tu.transform_horizontal != SKIP else tu.width
        kept_height = 4 * gen_cases.kept_groups(tu)[1] if tu.transform_vertical != SKIP else tu.height
        region_width = min(4 * tu.region_width, kept_width)
        region_height = min(4 * tu.region_height, kept_height)
        for y, row in enumerate(tu.bdpcm_accumulated_levels):
            for x, level in enumerate(row):
                if level and (x >= region_width or y >= region_height):
                    inside = False
        inside = inside and -32768 <= min(flat(tu.bdpcm_accumulated_levels)) and max(flat(tu.bdpcm_accumulated_levels)) <= 32767
    check("generated levels stay inside the coded region, the zero-out area and 16 bits", inside)


def test_overlap():
    levels = zeros(8, 8)
    levels[0][0] = 30
    harness = UnitModelHarness()
    harness.send(make_tu(LUMA, 0, 0, 3, 3, DCT2, 30), levels)
    harness.send(make_tu(LUMA, 1, 1, 3, 3, DCT2, 30), levels)
    harness.unit_end(2, 2)
    try:
        harness.request(LUMA, 1, 1, 3, 3)
        refused = False
    except ValueError:
        refused = True
    check("residual that two TUs overlap is not given a value", refused)


def test_region_violation():
    harness = UnitModelHarness()
    harness.model.feed(KIND_HEADER, encode_header(make_tu(LUMA, 0, 0, 3, 3, DCT2, 30, region=(1, 1))), 0, True)
    try:
        harness.model.feed(0, 0, encode_position(1, 0, 0), False)
        refused = False
    except ValueError:
        refused = True
    check("a coefficient beat outside the coded region is refused", refused)


# 4:0:0 pictures

QUADRANTS = [(0, 0), (8, 0), (0, 8), (8, 8)]


# Send a unit of four 32x32 luma TUs (fewer at a bottom edge of 48 rows), each
# with a DC level of its own, so that an answer shows which unit and quadrant
# it came from.
def quadrant_unit(harness, dc, height=16):
    for index, (x, y) in enumerate(QUADRANTS):
        if y * 4 >= 4 * height:
            continue
        log2_height = 5 if 4 * (y + 8) <= 4 * height else 4
        levels = zeros(32, 1 << log2_height)
        levels[0][0] = dc + 16 * index
        harness.send(make_tu(LUMA, x, y, 5, log2_height, DCT2, 30, region=(1, 1)), levels)
    harness.unit_end(16, height)


def quadrant_residual(dc, index, log2_height=5):
    levels = zeros(32, 1 << log2_height)
    levels[0][0] = dc + 16 * index
    return residual_of(levels, 5, log2_height, DCT2, DCT2, 30, 0, 10)


def request_quadrant(harness, index, log2_height=5):
    x, y = QUADRANTS[index]
    return harness.request(LUMA, x, y, 5, log2_height)[0]


def request_chroma_plane(harness, component):
    rows, coded = harness.request(component, 0, 0, 5, 5)
    return len(rows) * len(rows[0]), flat(rows) == {0} and not coded


def test_monochrome_setting():
    harness = UnitModelHarness()
    check("reset selects 4:2:0", not harness.model.settings.monochrome)
    harness.settings(8, scaling_lists=True, joint_sign_negative=True, monochrome=True)
    settings = harness.model.settings
    check("bit 11 of the picture settings selects 4:0:0, beside the other settings",
          settings.monochrome and settings.bit_depth == 8 and settings.scaling_lists and settings.joint_sign_negative)
    harness.settings(10)
    check("a settings packet with bit 11 clear selects 4:2:0", not harness.model.settings.monochrome)
    harness.settings(10, monochrome=True)
    harness.model.reset()
    check("reset restores 4:2:0", not harness.model.settings.monochrome)


def test_monochrome_release():
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 100)
    quadrant_unit(harness, 200)
    sent = 0
    for index in range(4):
        rows = request_quadrant(harness, index)
        sent += 32 * 32
    check("a whole 4:0:0 unit is released after 4,096 samples", sent == 4096 and harness.model.pending_units() == 1)
    rows = request_quadrant(harness, 0)
    check("the next request is answered from the next unit", rows == quadrant_residual(200, 0))

    # a 64x48 unit at the bottom edge
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 100, height=12)
    quadrant_unit(harness, 200)
    for index in range(4):
        request_quadrant(harness, index, 5 if index < 2 else 4)
    check("a 64x48 4:0:0 unit is released after 3,072 samples", harness.model.pending_units() == 1)
    check("the unit after the 64x48 unit answers its own residual",
          request_quadrant(harness, 0) == quadrant_residual(200, 0))


def test_monochrome_flag_at_unit_end():
    harness = UnitModelHarness()
    quadrant_unit(harness, 100)
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 200)
    harness.settings(10)
    quadrant_unit(harness, 300)
    for index in range(4):
        request_quadrant(harness, index)
    held = harness.model.pending_units() == 3
    chroma = [request_chroma_plane(harness, component) for component in (CB, CR)]
    check("a settings packet directly behind a unit-end beat leaves that 4:2:0 unit's count at 6,144",
          held and harness.model.pending_units() == 2 and chroma == [(1024, True), (1024, True)])
    for index in range(4):
        request_quadrant(harness, index)
    check("a settings packet directly behind a unit-end beat leaves that 4:0:0 unit's count at 4,096",
          harness.model.pending_units() == 1 and request_quadrant(harness, 0) == quadrant_residual(300, 0))


def test_monochrome_reset():
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 100)
    harness.model.reset()
    quadrant_unit(harness, 200)
    for index in range(4):
        request_quadrant(harness, index)
    check("a unit after reset is counted as 4:2:0", harness.model.pending_units() == 1)


def test_monochrome_chroma_request():
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 100)
    quadrant_unit(harness, 200)
    request_quadrant(harness, 0)
    request_quadrant(harness, 1)
    samples, zero = request_chroma_plane(harness, CB)
    check("a chroma request in a 4:0:0 unit is answered in full with zeros", samples == 1024 and zero)
    request_quadrant(harness, 2)
    check("its samples count toward the release", harness.model.pending_units() == 1)
    check("the request after the release is answered from the next unit's store",
          request_quadrant(harness, 3) == quadrant_residual(200, 3))


# A reconstruction that still requests dummy chroma after bit 11 is set: every
# unit is released after its own luma, and the requests after that are
# answered from the next unit's store. Three units take the requests of two.
def test_monochrome_dummy_chroma():
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    for dc in (100, 200, 300):
        quadrant_unit(harness, dc)
    answers = []
    for _ in range(2):
        answers.append([request_quadrant(harness, index) for index in range(4)])
        answers.append([request_chroma_plane(harness, component) for component in (CB, CR)])
    expected = [[quadrant_residual(100, index) for index in range(4)], [(1024, True), (1024, True)],
                [quadrant_residual(200, 0), quadrant_residual(200, 1), quadrant_residual(300, 2),
                 quadrant_residual(300, 3)], [(1024, True), (1024, True)]]
    check("dummy chroma is answered from the next unit's store with zeros", answers[1] == expected[1])
    check("the second unit's lower luma is answered from the third unit's store", answers[2] == expected[2])
    check("three 4:0:0 units are released by the requests of two units with dummy chroma",
          answers == expected and harness.model.pending_units() == 0)


# A unit of eight 32x16 luma TUs, each with a DC level of its own
def half_quadrant_unit(harness, dc):
    for index in range(8):
        levels = zeros(32, 16)
        levels[0][0] = dc + 16 * index
        harness.send(make_tu(LUMA, 8 * (index % 2), 4 * (index // 2), 5, 4, DCT2, 30, region=(1, 1)), levels)
    harness.unit_end(16, 16)


def half_quadrant_residual(dc, index):
    levels = zeros(32, 16)
    levels[0][0] = dc + 16 * index
    return residual_of(levels, 5, 4, DCT2, DCT2, 30, 0, 10)


# The dummy chroma of a 64x48 unit, two planes of 32x24 (384 beats), is
# answered from the next unit, which is released 384 beats early.
def test_monochrome_dummy_chroma_edge():
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 100, height=12)
    half_quadrant_unit(harness, 200)
    half_quadrant_unit(harness, 300)
    for index in range(4):
        request_quadrant(harness, index, 5 if index < 2 else 4)
    zero = []
    for component in (CB, CR):
        for top, log2_height in ((0, 4), (4, 3)):
            rows, coded = harness.request(component, 0, top, 5, log2_height)
            zero.append(flat(rows) == {0} and not coded)
    check("a 64x48 unit's dummy chroma is answered with zeros from the next unit",
          all(zero) and harness.model.pending_units() == 2)
    answers = [harness.request(LUMA, 8 * (index % 2), 4 * (index // 2), 5, 4)[0] for index in range(4)]
    held = harness.model.pending_units() == 2
    answers.append(harness.request(LUMA, 0, 8, 5, 4)[0])
    check("the unit after it is released after 640 beats of its own luma, 384 early",
          held and harness.model.pending_units() == 1
          and answers == [half_quadrant_residual(200, index) for index in range(5)])
    check("the request after that release is answered from the third unit's store",
          harness.request(LUMA, 8, 8, 5, 4)[0] == half_quadrant_residual(300, 5))


def test_monochrome_request_past_release():
    harness = UnitModelHarness()
    harness.settings(10, monochrome=True)
    quadrant_unit(harness, 100)
    quadrant_unit(harness, 200)
    for index in range(3):
        request_quadrant(harness, index)
    harness.request(CB, 0, 0, 4, 4)
    try:
        request_quadrant(harness, 3)
        refused = False
    except ValueError:
        refused = True
    check("a request that runs past a 4:0:0 release is refused", refused)


# Narrow TUs and grouped ISP CUs

def narrow_tu(component, x, y, width, height, horizontal, vertical, qp, columns, rows, intra=False,
              isp=0, sub_coded=0, joint_mode=0):
    return TransformUnit(component=component, x=x // 4, y=y // 4, log2_width=width.bit_length() - 1,
                         log2_height=height.bit_length() - 1, transform_horizontal=horizontal,
                         transform_vertical=vertical, region_width=(columns + 3) // 4,
                         region_height=(rows + 3) // 4, qp=qp, intra=intra, joint_mode=joint_mode,
                         dep_quant=False, already_scaled=False, x_half=x % 4 == 2, y_half=y % 4 == 2, isp=isp,
                         sub_coded=sub_coded)


# Send every beat of the region in the coded sub-partitions, with levels
# taken from a TU-sized array through the model's own beat mapping
def send_narrow(harness, tu, levels):
    harness.model.feed(KIND_HEADER, encode_header(tu), 0, True)
    shape = tu.group()
    columns, rows = tu.region_samples()
    beats = []
    for row in range(rows // shape[1]):
        for column in range(columns // shape[0]):
            if not tu.part_coded(part_index(tu, column * shape[0], row * shape[1])):
                continue
            for beat in range(beats_per_group(shape)):
                line = [levels[y][x] for x, y in beat_samples(shape, column, row, beat)]
                beats.append((encode_levels(line), encode_position(column, row, beat)))
    for index, (data, position) in enumerate(beats):
        harness.model.feed(0, data, position, index == len(beats) - 1)


def request_rows(harness, component, x, y, width, height):
    return harness.request(component, x // 4, y // 4, width.bit_length() - 1, height.bit_length() - 1)


def test_two_point_matrix():
    check("the 2-point DCT-II is rows (64, 64) and (64, -64)", transform_matrix(DCT2, 2) == ((64, 64), (64, -64)),
          transform_matrix(DCT2, 2))

    # 2x4 DCT-II, 10 bits: d[0][0] = 256 and d[0][1] = 128 give flat columns
    # of 128 and 64, and each row (64 * 128 +- 64 * 64 + 512) >> 10 = 12, 4
    scaled = zeros(2, 4)
    scaled[0][0] = 256
    scaled[0][1] = 128
    residual = inverse_transform(scaled, 1, 2, DCT2, DCT2, 10)
    check("a 2x4 block transforms its rows with the 2-point DCT-II", residual == [[12, 4]] * 4, residual)

    # 8x2: the vertical 2-point pair, d[0][0] = 64 and d[1][0] = -32 give
    # rows 64 * 32 and 64 * 96 in the column pass, 16 and 48 after rounding,
    # then (64 * 16 + 512) >> 10 = 1 and (64 * 48 + 512) >> 10 = 3 at 10 bits
    scaled = zeros(8, 2)
    scaled[0][0] = 64
    scaled[1][0] = -32
    residual = inverse_transform(scaled, 3, 1, DCT2, DCT2, 10)
    check("an 8x2 block transforms its columns with the 2-point DCT-II", residual == [[1] * 8, [3] * 8], residual)


def test_one_dimensional_rounding():
    # 1x32 DCT-II at 10 bits, d = 15 at DC: one rounding gives
    # (64 * 15 + 1024) >> 11 = 0, two give ((960 + 64) >> 7 = 8, (512 + 512) >> 10 = 1)
    scaled = [[0] for _ in range(32)]
    scaled[0][0] = 15
    residual = inverse_transform(scaled, 0, 5, DCT2, DCT2, 10)
    twice = (64 * ((64 * 15 + 64) >> 7) + 512) >> 10
    check("a 1x32 column rounds once by 21 - bit depth", residual == [[0]] * 32 and twice == 1,
          (residual[0], twice))

    # 16x1 DST-VII at 8 bits, the reference decoder's single rounding by 13
    levels = [0] * 16
    levels[0] = 1186
    levels[3] = 855
    levels[9] = -2860
    expected = []
    differ = 0
    for n in range(16):
        total = sum(tables.DST7_16[k][n] * levels[k] for k in range(16))
        expected.append(max(-32768, min(32767, (total + 4096) >> 13)))
        two_step = (64 * max(-32768, min(32767, (total + 64) >> 7)) + 2048) >> 12
        differ += two_step != expected[-1]
    residual = inverse_transform([levels], 4, 0, DST7, DCT2, 8)
    check(f"a 16x1 DST-VII row rounds once (two roundings differ at {differ} of 16 samples)",
          residual == [expected] and differ > 0, (residual, expected))

    # a 4x16 CU of 1x16 sub-partitions through the port: each column on its own
    harness = UnitModelHarness()
    cu = narrow_tu(LUMA, 0, 0, 4, 16, DCT2, DST7, 26, 4, 16, intra=True, isp=ISP_VERTICAL, sub_coded=0b1111)
    levels = zeros(4, 16)
    for x in range(4):
        levels[0][x] = 3 + 2 * x
        levels[5][x] = -x
    send_narrow(harness, cu, levels)
    harness.unit_end()
    rows, _ = request_rows(harness, LUMA, 0, 0, 4, 16)
    matches = True
    for x in range(4):
        column = scale_levels([[row[x]] for row in levels], LUMA, 0, 4, False, 26, True, 0, 10, False, None)
        expected_column = inverse_transform(column, 0, 4, DCT2, DST7, 10)
        matches = matches and [row[x] for row in rows] == [value[0] for value in expected_column]
    check("a 4x16 ISP CU returns each 1x16 column transformed on its own", matches)


def test_isp_scaling():
    # level 1, qP 32, 10 bits, flat list: as part of a 2x8 sub-partition
    # ls = 51 << 5, bdShift = 10 + 0 + 2 - 5 = 7, (1 * 16 * 1632 + 64) >> 7 = 204;
    # with the 4x8 CU's size ls = 72 << 5, bdShift = 8, (36864 + 128) >> 8 = 144
    levels = zeros(2, 8)
    levels[0][0] = 1
    part = scale_levels(levels, LUMA, 1, 3, False, 32, True, 0, 10, False, None)
    levels = zeros(4, 8)
    levels[0][0] = 1
    whole = scale_levels(levels, LUMA, 2, 3, False, 32, True, 0, 10, False, None)
    check("a level scales to 204 in a 2x8 sub-partition and to 144 with a 4x8 size",
          part[0][0] == 204 and whole[0][0] == 144, (part[0][0], whole[0][0]))

    # a 4x8 CU with only sub-partition 1 coded: its DC level scales as a 2x8 TU
    harness = UnitModelHarness()
    cu = narrow_tu(LUMA, 0, 0, 4, 8, DCT2, DST7, 32, 4, 8, intra=True, isp=ISP_VERTICAL, sub_coded=0b10)
    levels = zeros(4, 8)
    levels[0][2] = 1
    send_narrow(harness, cu, levels)
    harness.unit_end()
    rows, _ = request_rows(harness, LUMA, 0, 0, 4, 8)
    scaled = zeros(2, 8)
    scaled[0][0] = 204
    right = inverse_transform(scaled, 1, 3, DCT2, DST7, 10)
    scaled[0][0] = 144
    wrong = inverse_transform(scaled, 1, 3, DCT2, DST7, 10)
    result = [row[2:] for row in rows]
    check("the 4x8 CU returns the residual of 204 in sub-partition 1 and zeros in sub-partition 0",
          result == right and result != wrong and all(row[:2] == [0, 0] for row in rows), (result[0], right[0]))

    # explicit lists: the DC entry of each 16x2 sub-partition
    store_words = [int.from_bytes(bytes((address * 8 + i) % 200 + 8 for i in range(8)), "little")
                   for address in range(256)]
    harness = UnitModelHarness()
    harness.settings(10, scaling_lists=True)
    for address, word in enumerate(store_words):
        if address % 32 == 0:
            harness.model.feed(KIND_CONFIGURATION, 2 | (address << 8), 0, False)
        harness.model.feed(KIND_CONFIGURATION, word, 0, address % 32 == 31)
    cu = narrow_tu(LUMA, 0, 0, 16, 8, DST7, DCT2, 30, 16, 8, intra=True, isp=ISP_HORIZONTAL, sub_coded=0b1111)
    levels = zeros(16, 8)
    for part in range(4):
        levels[2 * part][0] = 5
        levels[2 * part + 1][3] = -2
    send_narrow(harness, cu, levels)
    harness.unit_end()
    rows, _ = request_rows(harness, LUMA, 0, 0, 16, 8)
    # 16x2 takes id 14, row 4y and column x/2 of its 8x8 base, and the DC
    # value at (0, 0); rectNonTsFlag 1, bdShift 10 + 1 + 2 - 5 = 8, ls 57 << 5
    store = harness.model.store
    expected = []
    for part in range(4):
        scaled = zeros(16, 2)
        for y in range(2):
            for x in range(16):
                factor = store.dc(14) if (x, y) == (0, 0) else store.entry(14, 4 * y, x // 2)
                scaled[y][x] = (levels[2 * part + y][x] * factor * (57 << 5) + 128) >> 8
        expected += inverse_transform(scaled, 4, 1, DST7, DCT2, 10)
    check("each 16x2 sub-partition scales with id 14, rows 4y, and its own DC entry",
          rows == expected and store.dc(14) != store.entry(14, 0, 0))


# The lanes of one beat of each group shape, from the interface's table
BEAT_CASES = [
    ((4, 4), 1, 2, 3, [(4, 11), (5, 11), (6, 11), (7, 11)]),
    ((16, 1), 1, 2, 3, [(28, 2), (29, 2), (30, 2), (31, 2)]),
    ((1, 16), 2, 1, 3, [(2, 28), (2, 29), (2, 30), (2, 31)]),
    ((8, 2), 1, 2, 3, [(12, 5), (13, 5), (14, 5), (15, 5)]),
    ((8, 2), 0, 1, 2, [(0, 3), (1, 3), (2, 3), (3, 3)]),
    ((2, 8), 1, 1, 2, [(2, 12), (3, 12), (2, 13), (3, 13)]),
    ((2, 2), 0, 1, 0, [(0, 2), (1, 2), (0, 3), (1, 3)]),
]


def test_beat_mapping():
    for shape, column, row, beat, expected in BEAT_CASES:
        got = beat_samples(shape, column, row, beat)
        check(f"beat {beat} of {shape[0]}x{shape[1]} group ({column}, {row}) holds {expected}", got == expected, got)

    # transform skip at qP 4 returns the levels, so each lane shows where it landed
    for (x, y, width, height), request, column, row, beat, positions in (
            ((2, 0, 2, 16), (4, 16), 0, 1, 2, [(0, 12), (1, 12), (0, 13), (1, 13)]),
            ((2, 0, 2, 4), (4, 4), 0, 1, 0, [(0, 2), (1, 2), (0, 3), (1, 3)]),
            ((0, 2, 4, 2), (4, 4), 1, 0, 0, [(2, 0), (3, 0), (2, 1), (3, 1)]),
            ((0, 2, 16, 2), (16, 4), 1, 0, 2, [(8, 1), (9, 1), (10, 1), (11, 1)]),
            ((2, 0, 4, 8), (8, 8), 0, 1, 1, [(0, 5), (1, 5), (2, 5), (3, 5)])):
        harness = UnitModelHarness()
        tu = narrow_tu(CB, x, y, width, height, SKIP, SKIP, 4, width, height)
        shape = tu.group()
        harness.model.feed(KIND_HEADER, encode_header(tu), 0, True)
        beats = [(c, r, b) for r in range(height // shape[1]) for c in range(width // shape[0])
                 for b in range(beats_per_group(shape))]
        for index, (c, r, b) in enumerate(beats):
            line = [11, -22, 33, -44] if (c, r, b) == (column, row, beat) else [0, 0, 0, 0]
            harness.model.feed(0, encode_levels(line), encode_position(c, r, b), index == len(beats) - 1)
        harness.unit_end()
        rows, _ = request_rows(harness, CB, 0, 0, *request)
        left, top = tu.left, tu.top
        landed = [rows[top + y][left + x] for x, y in positions]
        others = sum(abs(value) for line in rows for value in line) - sum(abs(value) for value in landed)
        check(f"a {width}x{height} transform-skip beat ({column}, {row}, {beat}) lands on {positions}",
              landed == [11, -22, 33, -44] and others == 0, landed)

    # ISP lines: one nonzero beat gives the residual of those four levels
    for split, width, height, column, row, beat, positions in (
            (ISP_VERTICAL, 4, 32, 2, 1, 3, [(2, 28), (2, 29), (2, 30), (2, 31)]),
            (ISP_HORIZONTAL, 32, 4, 1, 2, 1, [(20, 2), (21, 2), (22, 2), (23, 2)]),
            (ISP_HORIZONTAL, 16, 8, 1, 3, 2, [(8, 7), (9, 7), (10, 7), (11, 7)]),
            (ISP_VERTICAL, 8, 16, 3, 1, 1, [(6, 10), (7, 10), (6, 11), (7, 11)])):
        harness = UnitModelHarness()
        horizontal = DST7 if split == ISP_HORIZONTAL and width == 16 else DCT2
        vertical = DST7 if split == ISP_VERTICAL and height == 16 else DCT2
        cu = narrow_tu(LUMA, 0, 0, width, height, horizontal, vertical, 28, width, height if height <= 32 else 32,
                       intra=True, isp=split, sub_coded=0b1111)
        shape = cu.group()
        columns, rows_coded = cu.region_samples()
        harness.model.feed(KIND_HEADER, encode_header(cu), 0, True)
        beats = [(c, r, b) for r in range(rows_coded // shape[1]) for c in range(columns // shape[0])
                 for b in range(4)]
        for index, (c, r, b) in enumerate(beats):
            line = [9, -5, 7, 3] if (c, r, b) == (column, row, beat) else [0, 0, 0, 0]
            harness.model.feed(0, encode_levels(line), encode_position(c, r, b), index == len(beats) - 1)
        harness.unit_end()
        if split == ISP_VERTICAL and width == 8:
            halves = [request_rows(harness, LUMA, 0, 0, 4, height)[0], request_rows(harness, LUMA, 4, 0, 4, height)[0]]
            rows = [halves[0][y] + halves[1][y] for y in range(height)]
        else:
            rows, _ = request_rows(harness, LUMA, 0, 0, width, height)
        levels = zeros(width, height)
        for (x, y), value in zip(positions, [9, -5, 7, 3]):
            levels[y][x] = value
        expected = zeros(width, height)
        parts = 4
        for part in range(parts):
            if split == ISP_VERTICAL:
                part_width = width // parts
                sub = [line[part * part_width:(part + 1) * part_width] for line in levels]
                log2_width, log2_height = part_width.bit_length() - 1, height.bit_length() - 1
            else:
                part_height = height // parts
                sub = levels[part * part_height:(part + 1) * part_height]
                log2_width, log2_height = width.bit_length() - 1, part_height.bit_length() - 1
            scaled = scale_levels(sub, LUMA, log2_width, log2_height, False, 28, True, 0, 10, False, None)
            part_residual = inverse_transform(scaled, log2_width, log2_height, horizontal, vertical, 10)
            for y, line in enumerate(part_residual):
                for x, value in enumerate(line):
                    if split == ISP_VERTICAL:
                        expected[y][part * part_width + x] = max(-2048, min(2047, value))
                    else:
                        expected[part * part_height + y][x] = max(-2048, min(2047, value))
        check(f"a {width}x{height} ISP beat ({column}, {row}, {beat}) lands on {positions}",
              rows == expected and any(value for line in rows for value in line))


def test_coverage_zeros():
    # a 2x4 Cb TU at x = 2 inside a 4x4 request, and an SBT luma TU in an 8x8 one
    harness = UnitModelHarness()
    chroma = narrow_tu(CB, 2, 4, 2, 4, SKIP, SKIP, 4, 2, 4)
    levels = [[5, 6], [7, 8], [-1, -2], [3, 4]]
    send_narrow(harness, chroma, levels)
    luma = narrow_tu(LUMA, 12, 0, 4, 8, DST7, DST7, 30, 4, 8)
    luma_levels = zeros(4, 8)
    luma_levels[0][0] = 20
    send_narrow(harness, luma, luma_levels)
    harness.unit_end()
    rows, coded = request_rows(harness, LUMA, 8, 0, 8, 8)
    left_zero = all(line[:4] == [0] * 4 for line in rows)
    check("an 8x8 luma request returns zeros in the uncovered 4x8 half", coded and left_zero
          and any(line[4:] != [0] * 4 for line in rows), rows[0])
    rows, coded = request_rows(harness, CB, 0, 4, 4, 4)
    expected = [[0, 0] + line for line in levels]
    check("a 4x4 Cb request returns zeros in the uncovered 2x2 quads", coded and rows == expected, rows)
    try:
        rows, coded = request_rows(harness, CR, 0, 4, 4, 4)
        uncovered = not coded and flat(rows) == {0}
    except ValueError:
        uncovered = False
    check("the Cr rectangle at the same place reads zero and uncovered", uncovered)


def test_uncoded_sub_partition():
    # a dense 16x16 TU, then a 4x16 CU at the same place in the next unit with
    # only sub-partitions 0 and 2 coded
    harness = UnitModelHarness()
    dense = [[(3 * x + 5 * y) % 9 - 4 or 1 for x in range(16)] for y in range(16)]
    harness.send(make_tu(LUMA, 0, 0, 4, 4, DST7, 30), dense)
    harness.unit_end(4, 4)
    cu = narrow_tu(LUMA, 0, 0, 4, 16, DCT2, DST7, 30, 4, 16, intra=True, isp=ISP_VERTICAL, sub_coded=0b0101)
    levels = zeros(4, 16)
    for y in range(16):
        levels[y][0] = dense[y][0]
        levels[y][2] = dense[y][2]
    send_narrow(harness, cu, levels)
    harness.unit_end()
    for component, size in ((LUMA, 16), (CB, 8), (CR, 8)):
        request_rows(harness, component, 0, 0, size, size)
    rows, coded = request_rows(harness, LUMA, 0, 0, 4, 16)
    zero_columns = all(line[1] == 0 and line[3] == 0 for line in rows)
    coded_columns = any(line[0] for line in rows) and any(line[2] for line in rows)
    check("uncoded sub-partitions of a 4x16 CU read zero after a dense TU", coded and zero_columns and coded_columns,
          rows[0])

    harness = UnitModelHarness()
    harness.model.feed(KIND_HEADER, encode_header(cu), 0, True)
    try:
        harness.model.feed(0, encode_levels([1, 2, 3, 4]), encode_position(1, 0, 0), False)
        refused = False
    except ValueError:
        refused = True
    check("a beat for an uncoded sub-partition is refused", refused)


def test_narrow_header_round_trip():
    tu = narrow_tu(CR, 6, 10, 2, 16, SKIP, SKIP, 40, 2, 16, joint_mode=3)
    cu = narrow_tu(LUMA, 8, 16, 64, 8, DCT2, DCT2, 33, 24, 8, intra=True, isp=ISP_HORIZONTAL, sub_coded=0b1010)
    check("narrow header fields survive encode and decode",
          decode_header(encode_header(tu)) == tu and decode_header(encode_header(cu)) == cu
          and encode_header(cu) >> 40 == (0b1010 << 2) | ISP_HORIZONTAL and (encode_header(tu) >> 38) & 3 == 3)


def test_narrow_header_rules():
    bad = {
        "a 4x16 luma TU sent as a plain TU":
            narrow_tu(LUMA, 0, 0, 1, 16, DCT2, DST7, 30, 1, 16, intra=True),
        "an ISP CU with DST-VII across its 1-wide sub-partitions":
            narrow_tu(LUMA, 0, 0, 4, 16, DST7, DST7, 30, 4, 16, intra=True, isp=ISP_VERTICAL, sub_coded=1),
        "an ISP CU without a coded sub-partition":
            narrow_tu(LUMA, 0, 0, 4, 16, DCT2, DST7, 30, 4, 16, intra=True, isp=ISP_VERTICAL, sub_coded=0),
        "sub-partitions 2 and 3 of a two-way split":
            narrow_tu(LUMA, 0, 0, 4, 8, DCT2, DST7, 30, 4, 8, intra=True, isp=ISP_VERTICAL, sub_coded=0b0100),
        "a vertical ISP split of a 16x4 CU":
            narrow_tu(LUMA, 0, 0, 16, 4, DST7, DCT2, 30, 16, 4, intra=True, isp=ISP_VERTICAL, sub_coded=1),
        "an inter ISP CU":
            narrow_tu(LUMA, 0, 0, 4, 16, DCT2, DST7, 30, 4, 16, isp=ISP_VERTICAL, sub_coded=1),
        "a region of 8 rows in 1x16 groups":
            narrow_tu(LUMA, 0, 0, 4, 16, DCT2, DST7, 30, 4, 8, intra=True, isp=ISP_VERTICAL, sub_coded=1),
        "a region of half the short side of an 8x16 CU":
            narrow_tu(LUMA, 0, 0, 8, 16, DCT2, DST7, 30, 4, 16, intra=True, isp=ISP_VERTICAL, sub_coded=1),
        "a region of 4 rows in the 2x8 groups of a 2x16 chroma TU":
            narrow_tu(CB, 0, 0, 2, 16, DCT2, DCT2, 30, 2, 4),
        "x_half on luma": narrow_tu(LUMA, 2, 0, 4, 4, DCT2, DCT2, 30, 4, 4),
        "a 2x2 chroma TU": narrow_tu(CB, 0, 0, 2, 2, DCT2, DCT2, 30, 2, 2),
        "DST-VII on a 2x8 chroma TU": narrow_tu(CB, 0, 0, 2, 8, DST7, DST7, 30, 2, 8),
        "an 8-wide chroma TU at an offset of 2": narrow_tu(CR, 2, 0, 8, 4, DCT2, DCT2, 30, 8, 4),
    }
    for name, tu in bad.items():
        harness = UnitModelHarness()
        try:
            harness.model.feed(KIND_HEADER, encode_header(tu), 0, True)
            refused = False
        except ValueError:
            refused = True
        check(f"the model refuses {name}", refused)


# Chroma TUs requested one by one

def request_area(harness, component, left, top, width, height):
    beats, coded = harness.model.answer(encode_rectangle(component, left, top, width, height))
    samples = []
    for word, _ in beats:
        for index in range(4):
            value = (word >> (12 * index)) & 0xFFF
            samples.append(value - 0x1000 if value & 0x800 else value)
    return [samples[row * width:(row + 1) * width] for row in range(height)], coded


def test_row_request_encoding():
    cases = [((CB, 8, 2, 8, 4), 0x1 | (2 << 2) | (8 << 6) | (3 << 10) | (2 << 13)),
             ((CR, 0, 30, 4, 2), 0x2 | (15 << 6) | (2 << 10) | (1 << 13)),
             ((CB, 16, 28, 16, 2), 0x1 | (4 << 2) | (7 << 6) | (4 << 10) | (1 << 13)),
             ((LUMA, 4, 36, 4, 4), (1 << 2) | (9 << 6) | (2 << 10) | (2 << 13))]
    for area, word in cases:
        encoded = encode_rectangle(*area)
        check(f"request {area} encodes as {word:04x} and decodes back", encoded == word
              and request_rectangle(encoded) == area, f"{encoded:04x}")
    try:
        encode_rectangle(LUMA, 0, 2, 4, 4)
        refused = False
    except ValueError:
        refused = True
    check("a luma request at a y of 2 cannot be encoded", refused)


# A P-slice ternary split of a 16x16 luma node: intra Cb 8x2 at (0, 0), two
# intra 4x4 at (0, 2) and (4, 2), the left one with LFNST, and an inter 8x2
# at (0, 6). Transform skip at qP 4 returns the levels.
ROW_TUS = [((0, 0, 8, 2), True, False), ((0, 2, 4, 4), True, True), ((4, 2, 4, 4), True, False),
           ((0, 6, 8, 2), False, False)]


def row_unit():
    harness = UnitModelHarness()
    expected = {}
    for index, ((left, top, width, height), intra, lfnst) in enumerate(ROW_TUS):
        transform = DCT2 if lfnst else SKIP
        tu = narrow_tu(CB, left, top, width, height, transform, transform, 4, width, height, intra=intra)
        tu.already_scaled = lfnst
        levels = [[(7 * x + 11 * y + 5 * index) % 41 - 20 or 3 for x in range(width)] for y in range(height)]
        send_narrow(harness, tu, levels)
        expected[(left, top, width, height)] = (inverse_transform(levels, 2, 2, DCT2, DCT2, 10) if lfnst
                                                else levels)
    harness.unit_end(4, 4)
    return harness, expected


def test_row_requests():
    harness, expected = row_unit()
    request_area(harness, LUMA, 0, 0, 16, 16)
    answers = {}
    for area, _, _ in ROW_TUS:
        answers[area], coded = request_area(harness, CB, *area)
        check(f"the Cb TU at {area} is answered on its own", coded and answers[area] == expected[area],
              (answers[area][0], expected[area][0]))
    check("the 4x4 at a y of 2 differs from rows 0 to 3", answers[(0, 2, 4, 4)] != expected[(0, 0, 8, 2)][:4])
    for area, _, _ in ROW_TUS:
        rows, coded = request_area(harness, CR, *area)
        check(f"the uncoded Cr rectangle at {area} reads zero", not coded and flat(rows) == {0})
    check("the unit is released after its 384 samples", harness.model.pending_units() == 0)


# The model refuses a unit whose rectangles do not hold each sample once
def test_exactly_one_rectangle():
    harness, _ = row_unit()
    request_area(harness, LUMA, 0, 0, 16, 16)
    for area, _, _ in ROW_TUS[:3]:
        request_area(harness, CB, *area)
    try:
        request_area(harness, CB, 0, 0, 8, 8)
        error = ""
    except ValueError as refusal:
        error = str(refusal)
    check("the 2.0 rectangle around the inter 8x2 after the intra TUs on their own is refused",
          "earlier request" in error, error)

    harness, _ = row_unit()
    request_area(harness, CB, 0, 0, 8, 8)
    request_area(harness, LUMA, 0, 0, 16, 16)
    try:
        request_area(harness, LUMA, 4, 4, 8, 8)
        error = ""
    except ValueError as refusal:
        error = str(refusal)
    check("a luma rectangle inside one already requested is refused", "earlier request" in error, error)

    harness = UnitModelHarness()
    harness.unit_end(16, 12)
    try:
        request_area(harness, CB, 0, 24, 32, 8)
        error = ""
    except ValueError as refusal:
        error = str(refusal)
    check("a chroma rectangle below a 64x48 unit's picture area is refused", "outside" in error, error)


def test_row_header_rules():
    good = {
        "LFNST on a 4x4 Cb TU at a y of 2": narrow_tu(CB, 4, 2, 4, 4, DCT2, DCT2, 30, 4, 4, intra=True),
        "LFNST on an 8x4 Cr TU at a y of 2": narrow_tu(CR, 8, 6, 8, 4, DCT2, DCT2, 30, 4, 4, intra=True),
    }
    bad = {
        "LFNST on an 8x2 Cb TU": narrow_tu(CB, 0, 2, 8, 2, DCT2, DCT2, 30, 8, 2, intra=True),
        "LFNST on a 4x4 Cb TU at an x of 2": narrow_tu(CB, 2, 0, 4, 4, DCT2, DCT2, 30, 4, 4, intra=True),
        "LFNST on a transform-skip 4x4 Cb TU at a y of 2": narrow_tu(CB, 0, 2, 4, 4, SKIP, SKIP, 30, 4, 4),
    }
    for group, expect_refusal in ((good, False), (bad, True)):
        for name, tu in group.items():
            tu.already_scaled = True
            harness = UnitModelHarness()
            try:
                harness.model.feed(KIND_HEADER, encode_header(tu), 0, True)
                refused = False
            except ValueError:
                refused = True
            check(f"the model {'refuses' if expect_refusal else 'takes'} {name}", refused == expect_refusal)


def main():
    tests = [
        test_shapes,
        test_dct2_subsampling,
        test_orthogonality,
        test_dct2_magnitude_table,
        test_dst7_magnitude_tables,
        test_dct8_from_dst7,
        test_dc_blocks,
        test_dst7_corner,
        test_orientation,
        test_transform_skip,
        test_dependent_quantization,
        test_clipping,
        test_scaling_factor,
        test_header_round_trip,
        test_coded_region_rule,
        test_joint_modes,
        test_configuration_order,
        test_release_and_uncoded,
        test_generated_levels,
        test_overlap,
        test_region_violation,
        test_monochrome_setting,
        test_monochrome_release,
        test_monochrome_flag_at_unit_end,
        test_monochrome_reset,
        test_monochrome_chroma_request,
        test_monochrome_dummy_chroma,
        test_monochrome_dummy_chroma_edge,
        test_monochrome_request_past_release,
        test_two_point_matrix,
        test_one_dimensional_rounding,
        test_isp_scaling,
        test_beat_mapping,
        test_coverage_zeros,
        test_uncoded_sub_partition,
        test_narrow_header_round_trip,
        test_narrow_header_rules,
        test_row_request_encoding,
        test_row_requests,
        test_exactly_one_rectangle,
        test_row_header_rules,
    ]

    # run only the tests named on the command line
    if sys.argv[1:]:
        tests = [test for test in tests if test.__name__ in sys.argv[1:]]
    for test in tests:
        print(f"-- {test.__name__}")
        test()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
