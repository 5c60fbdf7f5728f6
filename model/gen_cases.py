# Testbench case generator

import math
import os
import random
import sys

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIRECTORY)

import tables
from arithmetic import RESIDUAL_MAX, RESIDUAL_MIN, kept_size
from unit import (
    CB,
    CR,
    KIND_COEFFICIENTS,
    KIND_CONFIGURATION,
    KIND_HEADER,
    KIND_UNIT_END,
    LUMA,
    OPCODE_SCALING_WRITE,
    OPCODE_SETTINGS,
    TransformUnit,
    UnitModel,
    coded_region,
    encode_header,
    encode_levels,
    encode_position,
    encode_request,
)

CASE_DIRECTORY = os.path.join(os.path.dirname(MODEL_DIRECTORY), "tests", "cases")

DCT2 = tables.TRANSFORM_DCT2
DST7 = tables.TRANSFORM_DST7
DCT8 = tables.TRANSFORM_DCT8
SKIP = tables.TRANSFORM_SKIP

LANES = 12
COEFFICIENT_END = 1 << 79
REQUEST_END = 1 << 63
RESIDUAL_END = 1 << 63
SCALING_WORDS = 226


def log2(value):
    return value.bit_length() - 1


def is_power_of_two(value):
    return value & (value - 1) == 0


# Unit tilings

def tile_fixed(width, height, tile_width, tile_height):
    return [(x, y, tile_width, tile_height)
            for y in range(0, height, tile_height)
            for x in range(0, width, tile_width)]


def split_area(rng, x, y, width, height, max_side, split_chance, tiles):
    # cut sides that are no power of two, as at a picture edge
    if not is_power_of_two(width):
        part = 1 << log2(width)
        split_area(rng, x, y, part, height, max_side, split_chance, tiles)
        split_area(rng, x + part, y, width - part, height, max_side, split_chance, tiles)
        return
    if not is_power_of_two(height):
        part = 1 << log2(height)
        split_area(rng, x, y, width, part, max_side, split_chance, tiles)
        split_area(rng, x, y + part, width, height - part, max_side, split_chance, tiles)
        return

    # choose a split, forced where a side is too long
    if width > max_side:
        split = "vertical"
    elif height > max_side:
        split = "horizontal"
    else:
        choices = []
        if width >= 8:
            choices.append("vertical")
        if height >= 8:
            choices.append("horizontal")
        if width >= 8 and height >= 8:
            choices += ["quad", "quad"]
        if width >= 16:
            choices.append("vertical thirds")
        if height >= 16:
            choices.append("horizontal thirds")
        if not choices or rng.random() >= split_chance:
            tiles.append((x, y, width, height))
            return
        split = rng.choice(choices)

    half_width = width // 2
    half_height = height // 2
    quarter_width = width // 4
    quarter_height = height // 4
    if split == "vertical thirds":
        parts = [(x, y, quarter_width, height), (x + quarter_width, y, half_width, height),
                 (x + 3 * quarter_width, y, quarter_width, height)]
    elif split == "horizontal thirds":
        parts = [(x, y, width, quarter_height), (x, y + quarter_height, width, half_height),
                 (x, y + 3 * quarter_height, width, quarter_height)]
    elif split == "vertical":
        parts = [(x, y, half_width, height), (x + half_width, y, half_width, height)]
    elif split == "horizontal":
        parts = [(x, y, width, half_height), (x, y + half_height, width, half_height)]
    else:
        parts = [(x, y, half_width, half_height), (x + half_width, y, half_width, half_height),
                 (x, y + half_height, half_width, half_height),
                 (x + half_width, y + half_height, half_width, half_height)]
    for part in parts:
        split_area(rng, *part, max_side, split_chance * 0.8, tiles)


def tile_random(rng, width, height, max_side, split_chance):
    tiles = []
    split_area(rng, 0, 0, width, height, max_side, split_chance, tiles)
    return tiles


# Place the given shapes first, largest first, each in the top-left corner
# of a free rectangle, and tile what is left at random.
def pack_shapes(rng, width, height, shapes, max_side, split_chance):
    free = [(0, 0, width, height)]
    placed = []
    left = []
    for shape_width, shape_height in shapes:
        for index, (x, y, free_width, free_height) in enumerate(free):
            if shape_width <= free_width and shape_height <= free_height:
                placed.append((x, y, shape_width, shape_height))
                del free[index]
                free.append((x + shape_width, y, free_width - shape_width, shape_height))
                free.append((x, y + shape_height, free_width, free_height - shape_height))
                free = [rectangle for rectangle in free if rectangle[2] and rectangle[3]]
                break
        else:
            left.append((shape_width, shape_height))
    filler = []
    for rectangle in free:
        split_area(rng, *rectangle, max_side, split_chance, filler)
    return placed, filler, left


def every_shape(largest_side):
    sides = [4, 8, 16, 32, 64][:log2(largest_side) - 1]
    shapes = [(width, height) for width in sides for height in sides]
    return sorted(shapes, key=lambda shape: -shape[0] * shape[1])


def z_order(x, y):
    key = 0
    for bit in range(6):
        key |= ((x >> bit) & 1) << (2 * bit)
        key |= ((y >> bit) & 1) << (2 * bit + 1)
    return key


def tile_key(tile):
    return z_order(tile[0] // 4, tile[1] // 4)


# Levels

def diagonal_scan(columns, rows):
    order = []
    for diagonal in range(columns + rows - 1):
        for y in range(min(diagonal, rows - 1), -1, -1):
            x = diagonal - y
            if x < columns:
                order.append((x, y))
    return order


def moderate_level(rng):
    value = rng.choice((1, 1, 1, 1, 2, 2, 2, 3, 3, 4, 5, 6, 8, 11, 16, 24))
    return value if rng.random() < 0.5 else -value


def wide_level(rng):
    draw = rng.random()
    if draw < 0.9:
        return moderate_level(rng)
    if draw < 0.98:
        return rng.choice((-1, 1)) * rng.randint(1, 100)
    return rng.choice((-32768, 32767, rng.randint(-32768, 32767) or 1))


def small_dense_level(rng):
    return rng.choice((-1, 1)) * rng.randint(1, 8)


def scaled_coefficient(rng):
    draw = rng.random()
    if draw < 0.95:
        return rng.randint(-400, 400)
    return rng.choice((-32768, 32767, rng.randint(-32768, 32767)))


def empty_levels(tu):
    return [[0] * tu.width for _ in range(tu.height)]


def kept_groups(tu):
    return (kept_size(tu.transform_horizontal, tu.width) // 4,
            kept_size(tu.transform_vertical, tu.height) // 4)


def fill_dense(rng, tu, draw):
    columns, rows = kept_groups(tu)
    tu.region_width = columns
    tu.region_height = rows
    levels = empty_levels(tu)
    for y in range(4 * rows):
        for x in range(4 * columns):
            levels[y][x] = draw(rng)
    tu.bdpcm_accumulated_levels = levels


# Place levels the way residual coding can: groups up to the last one in
# diagonal scan, and in the last group nothing after the last position.
def fill_sparse(rng, tu, draw):
    columns, rows = kept_groups(tu)
    groups = diagonal_scan(columns, rows)
    last_index = min(len(groups) - 1, int(len(groups) * rng.random() ** 1.5))
    last_column, last_row = groups[last_index]
    tu.region_width, tu.region_height = coded_region(last_column, last_row, columns, rows)

    positions = diagonal_scan(4, 4)
    last_position = rng.randrange(16)
    density = rng.choice((0.1, 0.3, 0.6, 0.9))
    levels = empty_levels(tu)
    for index, (group_column, group_row) in enumerate(groups[:last_index + 1]):
        if index == last_index:
            chosen = [p for p in range(last_position) if rng.random() < density] + [last_position]
        elif index == 0 or rng.random() < 0.7:
            chosen = [p for p in range(16) if rng.random() < density]
        else:
            chosen = []
        for p in chosen:
            x, y = positions[p]
            value = 0
            while value == 0:
                value = draw(rng)
            levels[4 * group_row + y][4 * group_column + x] = value
    tu.bdpcm_accumulated_levels = levels


def fill_transform_skip(rng, tu, draw):
    tu.region_width = tu.width // 4
    tu.region_height = tu.height // 4
    density = rng.choice((0.2, 0.5, 1.0))
    tu.bdpcm_accumulated_levels = [[draw(rng) if rng.random() < density else 0 for _ in range(tu.width)]
                                   for _ in range(tu.height)]


# Blocks with LFNST carry at most the top-left 4x4 group, or the three
# top-left groups of an 8x8 area.
def fill_already_scaled(rng, tu):
    small = min(tu.width, tu.height) == 4
    tu.region_width = 1 if small else 2
    tu.region_height = 1 if small else 2
    levels = empty_levels(tu)
    for y in range(4 * tu.region_height):
        for x in range(4 * tu.region_width):
            if x >= 4 and y >= 4:
                continue
            if rng.random() < 0.6:
                levels[y][x] = scaled_coefficient(rng)
    tu.bdpcm_accumulated_levels = levels


def new_tu(component, tile, transform_horizontal, transform_vertical, qp, intra, dep_quant,
           joint_mode=0, already_scaled=False):
    x, y, width, height = tile
    return TransformUnit(component=component, x=x // 4, y=y // 4, log2_width=log2(width), log2_height=log2(height),
                         transform_horizontal=transform_horizontal, transform_vertical=transform_vertical,
                         region_width=1, region_height=1, qp=qp, intra=intra, joint_mode=joint_mode,
                         dep_quant=dep_quant, already_scaled=already_scaled)


# Random TU choices

def random_qp(rng, bit_depth, transform_skip):
    top = 63 if bit_depth == 8 else 75
    low = 4 if transform_skip else 0
    draw = rng.random()
    if draw < 0.1:
        return rng.randint(low, low + 6)
    if draw < 0.2:
        return rng.randint(top - 8, top)
    return rng.randint(max(low, 18), 45)


def random_transform(rng, component, width, height):
    options = [(DCT2, DCT2)] * 4
    if width <= 32 and height <= 32:
        options.append((SKIP, SKIP))
        if component == LUMA:
            options += [(DST7, DST7), (DST7, DCT8), (DCT8, DST7), (DCT8, DCT8)]
    if component == LUMA:
        implicit_horizontal = DST7 if width <= 16 else DCT2
        implicit_vertical = DST7 if height <= 16 else DCT2
        options.append((implicit_horizontal, implicit_vertical))
    return rng.choice(options)


def random_tu(rng, component, tile, bit_depth, dep_quant, draw, joint_mode=0):
    width, height = tile[2], tile[3]
    horizontal, vertical = random_transform(rng, component, width, height)
    already_scaled = horizontal == DCT2 and vertical == DCT2 and rng.random() < 0.12
    qp = random_qp(rng, bit_depth, horizontal == SKIP)
    if qp > 50:
        draw = moderate_level
    tu = new_tu(component, tile, horizontal, vertical, qp, rng.random() < 0.5, dep_quant, joint_mode, already_scaled)
    if already_scaled:
        fill_already_scaled(rng, tu)
    elif horizontal == SKIP:
        fill_transform_skip(rng, tu, draw)
    else:
        fill_sparse(rng, tu, draw)
    return tu


# Parse order: each 32x32 luma quadrant sends its luma TUs, then the chroma
# TUs that start inside it.
def parse_key(tu):
    scale = 1 if tu.component == LUMA else 2
    luma_x = 4 * tu.x * scale
    luma_y = 4 * tu.y * scale
    return (z_order(luma_x // 32, luma_y // 32), tu.component != LUMA, z_order(tu.x, tu.y), tu.component)


def random_unit_tus(rng, luma_tiles, chroma_tiles, bit_depth, dep_quant, coded_chance, draw, joint_chance=0.0,
                     forced_luma=(), forced_chroma=()):
    tus = []
    for tile in luma_tiles:
        if tile in forced_luma or rng.random() < coded_chance:
            tus.append(random_tu(rng, LUMA, tile, bit_depth, dep_quant, draw))
    for tile in chroma_tiles:
        if rng.random() < joint_chance:
            mode = rng.randint(1, 3)
            tus.append(random_tu(rng, CR if mode == 3 else CB, tile, bit_depth, dep_quant, draw, mode))
            continue
        for component in (CB, CR):
            if tile in forced_chroma or rng.random() < coded_chance:
                tus.append(random_tu(rng, component, tile, bit_depth, dep_quant, draw))
    return sorted(tus, key=parse_key)


# Case streams

class CaseStream:
    def __init__(self, name):
        self.name = name
        self.beats = []
        self.requests = []
        self.coded_here = set()
        self.units = 0
        self.tus = 0

    def settings(self, bit_depth, scaling_lists=False, joint_sign_negative=False):
        word = OPCODE_SETTINGS
        word |= int(bit_depth == 10) << 8
        word |= int(scaling_lists) << 9
        word |= int(joint_sign_negative) << 10
        self.beats.append((KIND_CONFIGURATION, word, 0, True))

    def scaling_write(self, address, words):
        self.beats.append((KIND_CONFIGURATION, OPCODE_SCALING_WRITE | (address << 8), 0, False))
        for index, word in enumerate(words):
            self.beats.append((KIND_CONFIGURATION, word, 0, index == len(words) - 1))

    def dropped_packet(self, opcode, words):
        self.beats.append((KIND_CONFIGURATION, opcode, 0, not words))
        for index, word in enumerate(words):
            self.beats.append((KIND_CONFIGURATION, word, 0, index == len(words) - 1))

    def tu(self, tu, order="raster", rng=None):
        self.beats.append((KIND_HEADER, encode_header(tu), 0, True))
        rows = [(column, row) for row in range(tu.region_height) for column in range(tu.region_width)]
        if order == "reverse scan":
            rows = list(reversed(diagonal_scan(tu.region_width, tu.region_height)))
        beats = [(column, row, line) for column, row in rows for line in range(4)]
        if order == "shuffled":
            rng.shuffle(beats)
        for index, (column, row, line) in enumerate(beats):
            y = 4 * row + line
            levels = tu.bdpcm_accumulated_levels[y][4 * column:4 * column + 4]
            self.beats.append((KIND_COEFFICIENTS, encode_levels(levels), encode_position(column, row, line),
                               index == len(beats) - 1))

        self.coded_here.add((tu.component, tu.x, tu.y))
        if tu.joint_mode:
            self.coded_here.add((CR if tu.joint_mode in (1, 2) else CB, tu.x, tu.y))
        self.tus += 1

    # Close the unit and queue its requests in prediction order: luma, then
    # Cb and Cr of each chroma TU.
    def unit_end(self, width, height, luma_tiles, chroma_tiles, segment_start=False):
        self.beats.append((KIND_UNIT_END, (width // 4) | ((height // 4) << 5), 0, True))
        order = [(LUMA, tile) for tile in sorted(luma_tiles, key=tile_key)]
        for tile in sorted(chroma_tiles, key=tile_key):
            order += [(CB, tile), (CR, tile)]
        for index, (component, (x, y, tile_width, tile_height)) in enumerate(order):
            word = encode_request(component, x // 4, y // 4, log2(tile_width), log2(tile_height))
            self.requests.append({
                "word": word,
                "unit_first": index == 0,
                "segment_first": index == 0 and segment_start,
                "coded": (component, x // 4, y // 4) in self.coded_here,
                "samples": tile_width * tile_height,
            })
        self.coded_here = set()
        self.units += 1

    def unit_with_tus(self, tus, width, height, luma_tiles, chroma_tiles, order="raster", rng=None,
                      segment_start=False):
        for tu in tus:
            self.tu(tu, order, rng)
        self.unit_end(width, height, luma_tiles, chroma_tiles, segment_start)


def file_header(name):
    return f"// {name} generated by model/gen_cases.py, do not edit\n"


# Run the stream through the model and write the three case files.
def write_case(stream):
    model = UnitModel()
    for beat in stream.beats:
        model.feed(*beat)

    request_lines = []
    residual_lines = []
    clipped = 0
    samples = 0
    for request in stream.requests:
        beats, coded = model.answer(request["word"])
        if coded != request["coded"]:
            raise ValueError(f"{stream.name}: coded-map entry differs from the generated stream")
        word = request["word"]
        word |= int(request["unit_first"]) << 16
        word |= int(request["segment_first"]) << 17
        word |= int(coded) << 18
        word |= request["samples"] << 20
        request_lines.append(f"{word:016x}\n")
        for data, last in beats:
            residual_lines.append(f"{data | (int(last) << 48):016x}\n")
            for index in range(4):
                value = (data >> (12 * index)) & 0xFFF
                clipped += value in (RESIDUAL_MAX & 0xFFF, RESIDUAL_MIN & 0xFFF)
                samples += 1
    if model.pending_units():
        raise ValueError(f"{stream.name}: {model.pending_units()} units are never released")

    coefficient_lines = []
    for kind, data, position, last in stream.beats:
        word = data | (position << 64) | (kind << 72) | (int(last) << 74)
        coefficient_lines.append(f"{word:020x}\n")
    coefficient_lines.append(f"{COEFFICIENT_END:020x}\n")
    request_lines.append(f"{REQUEST_END:016x}\n")
    residual_lines.append(f"{RESIDUAL_END:016x}\n")

    for suffix, lines in (("coef", coefficient_lines), ("req", request_lines), ("res", residual_lines)):
        name = f"{stream.name}.{suffix}.hex"
        with open(os.path.join(CASE_DIRECTORY, name), "w") as handle:
            handle.write(file_header(name))
            handle.writelines(lines)

    print(f"  {stream.name}: {stream.units} units, {stream.tus} TUs, {len(stream.beats)} coefficient-stream beats, "
          f"{len(stream.requests)} requests, {len(residual_lines) - 1} residual beats, "
          f"{100.0 * clipped / max(samples, 1):.2f}% of samples at the 12-bit limits")


# Scaling lists

def random_scaling_words(rng):
    words = []
    for _ in range(SCALING_WORDS):
        entries = []
        for _ in range(8):
            draw = rng.random()
            if draw < 0.04:
                entries.append(rng.choice((1, 255)))
            elif draw < 0.15:
                entries.append(rng.randint(1, 128))
            else:
                entries.append(rng.randint(6, 40))
        words.append(int.from_bytes(bytes(entries), "little"))
    return words


# Workload

# Cycles of one TU from the specification's throughput table, or from its
# rules for a TU that the table does not list.
SPEC_TABLE = {
    "dst7_32x32": (688, 1365.3),
    "dst7_16x16": (352, 341.3),
    "dst7_16x4": (24, 85.3),
    "dst7_4x16": (85.3, 21.3),
    "dst7_dct8_16x4": (24, 85.3),
    "dst7_dct8_4x16": (85.3, 21.3),
    "dct2_32x64": (2752, 2730.7),
    "dct2_64x64": (2752, 5461.3),
}


# A 16x16 chroma DCT-II takes 11 chunks of 16 steps in the column pass.
CHROMA_16X16_DCT2_CYCLES = 176


def segment(name, tile, transform, chroma_tile=None, alternate=None):
    return {
        "name": name,
        "tile": tile,
        "transform": transform,
        "alternate": alternate,
        "chroma_tile": chroma_tile,
        "luma_cycles": max(SPEC_TABLE[name.removesuffix("_chroma")]),
        "chroma_cycles": CHROMA_16X16_DCT2_CYCLES if chroma_tile else 0,
    }


def workload_segments():
    return [
        segment("dst7_32x32", (32, 32), DST7),
        segment("dst7_16x16", (16, 16), DST7),
        segment("dst7_16x4", (16, 4), DST7),
        segment("dst7_4x16", (4, 16), DST7),
        segment("dst7_dct8_16x4", (16, 4), DST7, alternate="horizontal"),
        segment("dst7_dct8_4x16", (4, 16), DST7, alternate="vertical"),
        segment("dct2_32x64", (32, 64), DCT2),
        segment("dct2_64x64", (64, 64), DCT2),
        segment("dst7_32x32_chroma", (32, 32), DST7, (16, 16)),
    ]


def workload_unit(rng, stream, segment, luma_tiles, chroma_tiles, first):
    tus = []
    for index, tile in enumerate(luma_tiles):
        horizontal = segment["transform"]
        vertical = segment["transform"]

        # alternate DST-VII and DCT-VIII in one direction, so that neighbours differ
        if segment["alternate"] == "horizontal" and index % 2:
            horizontal = DCT8
        if segment["alternate"] == "vertical" and index % 2:
            vertical = DCT8
        tu = new_tu(LUMA, tile, horizontal, vertical, rng.randint(36, 42), True, True)
        fill_dense(rng, tu, small_dense_level)
        tus.append(tu)
    if segment["chroma_tile"]:
        for tile in chroma_tiles:
            for component in (CB, CR):
                tu = new_tu(component, tile, DCT2, DCT2, rng.randint(36, 42), True, True)
                fill_dense(rng, tu, small_dense_level)
                tus.append(tu)
    stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_tiles, chroma_tiles, "reverse scan", rng,
                         segment_start=first)


def case_workload(units_per_segment=5):
    rng = random.Random(1001)
    stream = CaseStream("workload")
    stream.settings(10)
    print("  ideal cycles at 12 lanes, from the second unit of each segment to its end:")
    for segment in workload_segments():
        luma_tiles = tile_fixed(64, 64, *segment["tile"])
        chroma_tiles = tile_fixed(32, 32, *(segment["chroma_tile"] or (32, 32)))
        for unit_index in range(units_per_segment):
            workload_unit(rng, stream, segment, luma_tiles, chroma_tiles, unit_index == 0)

        # print the ideal figure for the testbench's measured one
        unit_cycles = len(luma_tiles) * segment["luma_cycles"]
        if segment["chroma_tile"]:
            unit_cycles += 2 * len(chroma_tiles) * segment["chroma_cycles"]
        cycles = (units_per_segment - 1) * unit_cycles
        unit_samples = 4096 + (2048 if segment["chroma_tile"] else 0)
        coded_samples = (units_per_segment - 1) * unit_samples
        print(f"    {segment['name']:18s} {len(luma_tiles):3d} luma TUs a unit, {unit_cycles:8,.0f} cycles a unit, "
              f"{cycles:9,.0f} cycles for {coded_samples:,d} coded samples, {coded_samples / cycles:.3f} samples "
              f"a cycle")
    write_case(stream)


# Mixed traffic

def case_mixed():
    rng = random.Random(2002)
    stream = CaseStream("mixed")
    luma_shapes = every_shape(64)
    chroma_shapes = every_shape(32)
    bit_depths = [8, 10, 8, 10, 10, 8]
    for unit_index, bit_depth in enumerate(bit_depths):
        stream.settings(bit_depth, joint_sign_negative=rng.random() < 0.5)
        if unit_index == 3:
            stream.dropped_packet(0x5A, [rng.getrandbits(64) for _ in range(3)])

        # code every TU shape at least once over the first units
        luma_placed, luma_filler, luma_shapes = pack_shapes(rng, 64, 64, luma_shapes, 64, 0.85)
        chroma_placed, chroma_filler, chroma_shapes = pack_shapes(rng, 32, 32, chroma_shapes, 32, 0.7)
        tus = random_unit_tus(rng, luma_placed + luma_filler, chroma_placed + chroma_filler, bit_depth,
                              rng.random() < 0.5, 0.7, wide_level, 0.2, luma_placed, chroma_placed)
        stream.unit_with_tus(tus, 64, 64, luma_placed + luma_filler, chroma_placed + chroma_filler, "shuffled", rng)
    if luma_shapes or chroma_shapes:
        raise ValueError(f"shapes left out of the mixed case: {luma_shapes} {chroma_shapes}")
    write_case(stream)


# Explicit scaling lists

def case_scaling():
    rng = random.Random(3003)
    stream = CaseStream("scaling")
    stream.settings(10, scaling_lists=True)
    stream.scaling_write(0, random_scaling_words(rng))
    for unit_index in range(3):
        if unit_index == 2:
            stream.settings(8, scaling_lists=True)
            stream.scaling_write(64, random_scaling_words(rng)[:SCALING_WORDS - 64])
        bit_depth = 8 if unit_index == 2 else 10
        luma_tiles = tile_random(rng, 64, 64, 64, 0.9)
        chroma_tiles = tile_random(rng, 32, 32, 32, 0.8)
        tus = random_unit_tus(rng, luma_tiles, chroma_tiles, bit_depth, unit_index == 1, 0.8, moderate_level, 0.1)
        for tu in tus:
            tu.intra = unit_index == 0 or (unit_index == 2 and rng.random() < 0.5)
        stream.unit_with_tus(tus, 64, 64, luma_tiles, chroma_tiles, "shuffled", rng)
    write_case(stream)


# Plain stream for a slow reconstruction

def case_slowrecon():
    rng = random.Random(4004)
    stream = CaseStream("slowrecon")
    stream.settings(10)
    for _ in range(6):
        luma_tiles = tile_random(rng, 64, 64, 32, 0.8)
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.5)
        tus = random_unit_tus(rng, luma_tiles, chroma_tiles, 10, True, 0.35, moderate_level)
        stream.unit_with_tus(tus, 64, 64, luma_tiles, chroma_tiles, "raster")
    write_case(stream)


# Units at the picture edge

def case_edgeunits():
    rng = random.Random(5005)
    stream = CaseStream("edgeunits")
    stream.settings(10)
    for width, height in ((64, 64), (64, 48), (64, 64), (64, 56), (64, 64), (48, 64), (64, 64)):
        luma_tiles = tile_random(rng, width, height, 32, 0.6)
        chroma_tiles = tile_random(rng, width // 2, height // 2, 16, 0.4)
        tus = random_unit_tus(rng, luma_tiles, chroma_tiles, 10, False, 0.4, moderate_level)
        stream.unit_with_tus(tus, width, height, luma_tiles, chroma_tiles, "raster")
    write_case(stream)


# Coded groups outside the box from DC to the last group

def case_codedgroups():
    stream = CaseStream("codedgroups")
    stream.settings(10)
    tus = []
    for offset, transform in ((0, DCT2), (32, DST7)):
        # 8x8: last significant coefficient at (5, 0), a level at (0, 4)
        tu = new_tu(LUMA, (offset, 0, 8, 8), transform, transform, 32, True, False)
        tu.region_width, tu.region_height = coded_region(1, 0, 2, 2)
        levels = empty_levels(tu)
        levels[0][0] = 9
        levels[0][5] = -3
        levels[4][0] = 7
        tu.bdpcm_accumulated_levels = levels
        tus.append(tu)

        # 16x16: last group (1, 1), a level in group (0, 2)
        tu = new_tu(LUMA, (offset, 16, 16, 16), transform, transform, 32, True, False)
        tu.region_width, tu.region_height = coded_region(1, 1, 4, 4)
        levels = empty_levels(tu)
        levels[0][0] = -12
        levels[5][6] = 4
        levels[9][1] = 6
        levels[10][2] = -2
        tu.bdpcm_accumulated_levels = levels
        tus.append(tu)

    luma_tiles = [(0, 32, 32, 32), (32, 32, 32, 32)]
    for offset in (0, 32):
        luma_tiles += [(offset, 0, 8, 8), (offset + 8, 0, 8, 8), (offset, 8, 8, 8), (offset + 8, 8, 8, 8),
                       (offset + 16, 0, 16, 16), (offset, 16, 16, 16), (offset + 16, 16, 16, 16)]
    chroma_tiles = tile_fixed(32, 32, 16, 16)
    stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_tiles, chroma_tiles, "raster")
    write_case(stream)


# Joint Cb-Cr

def joint_tu(rng, mode, tile, draw, transform=DCT2):
    component = CR if mode == 3 else CB
    tu = new_tu(component, tile, transform, transform, rng.randint(24, 40), rng.random() < 0.5, False, mode)
    if transform == SKIP:
        fill_transform_skip(rng, tu, draw)
    else:
        fill_sparse(rng, tu, draw)
    return tu


def case_joint():
    rng = random.Random(7007)
    stream = CaseStream("joint")
    chroma_tiles = [(0, 0, 16, 16), (16, 0, 16, 16), (0, 16, 8, 8), (8, 16, 8, 8), (0, 24, 8, 8), (8, 24, 8, 8),
                    (16, 16, 16, 8), (16, 24, 4, 8), (20, 24, 4, 8), (24, 24, 8, 8)]
    luma_tiles = tile_fixed(64, 64, 32, 32)
    for negative in (False, True):
        stream.settings(10, joint_sign_negative=negative)
        tus = []
        for index, tile in enumerate(chroma_tiles):
            mode = 1 + index % 3
            tus.append(joint_tu(rng, mode, tile, moderate_level))

        # saturate the coded component to show the derivation comes before the clip
        for mode, tile in zip((1, 2, 3), chroma_tiles[7:]):
            tu = new_tu(CR if mode == 3 else CB, tile, SKIP, SKIP, 4, True, False, mode)
            tu.region_width = tile[2] // 4
            tu.region_height = tile[3] // 4
            levels = empty_levels(tu)
            levels[0][0] = -2500
            levels[0][1] = 2500
            levels[1][0] = -2048
            levels[1][1] = 2047
            levels[2][2] = -4097
            tu.bdpcm_accumulated_levels = levels
            tus[7 + (mode - 1)] = tu
        stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_tiles, chroma_tiles, "raster")
    write_case(stream)


# Configuration behind TUs in flight

def case_config():
    rng = random.Random(8008)
    stream = CaseStream("config")
    whole = [(0, 0, 64, 64)]
    chroma_tiles = tile_fixed(32, 32, 16, 16)

    # 64x64 TUs with a bit-depth change and a list rewrite right behind each
    stream.settings(8, scaling_lists=True)
    stream.scaling_write(0, random_scaling_words(rng))
    for bit_depth_after in (10, 8):
        tu = new_tu(LUMA, whole[0], DCT2, DCT2, rng.randint(26, 34), False, True)
        fill_dense(rng, tu, small_dense_level)
        stream.tu(tu)
        stream.settings(bit_depth_after, scaling_lists=True)
        stream.scaling_write(8 * 26, random_scaling_words(rng)[:8 * 2])
        stream.scaling_write(224, random_scaling_words(rng)[:2])
        tus = [random_tu(rng, component, tile, 8, True, moderate_level)
               for tile in chroma_tiles for component in (CB, CR)]
        for tu in sorted(tus, key=parse_key):
            stream.tu(tu)
        stream.unit_end(64, 64, whole, chroma_tiles)

    # a 4x4 joint TU, the unit end, then a packet that flips CSign
    stream.settings(10, scaling_lists=False, joint_sign_negative=False)
    joint_tiles = [(0, 0, 4, 4), (4, 0, 4, 4), (8, 0, 8, 4), (16, 0, 16, 4),
                   (0, 4, 32, 4), (0, 8, 32, 8), (0, 16, 32, 16)]
    for negative in (True, False):
        tu = joint_tu(rng, 2, (4, 0, 4, 4), moderate_level)
        stream.tu(tu)
        stream.unit_end(64, 64, whole, joint_tiles)
        stream.settings(10, scaling_lists=False, joint_sign_negative=negative)

    # 16x4 DST-VII TUs, which the row pass packs, with a bit-depth change between some of them
    packed_tiles = tile_fixed(64, 64, 16, 4)
    whole_chroma = tile_fixed(32, 32, 32, 32)
    tus = []
    for tile in packed_tiles:
        tu = new_tu(LUMA, tile, DST7, DST7, rng.randint(30, 40), True, True)
        fill_dense(rng, tu, small_dense_level)
        tus.append(tu)
    for index, tu in enumerate(sorted(tus, key=parse_key)):
        stream.tu(tu)
        if index % 16 == 7:
            stream.settings(8 if index % 32 == 7 else 10, scaling_lists=False)
    stream.unit_end(64, 64, packed_tiles, whole_chroma)
    write_case(stream)


# Descriptor pushes that meet at the dequantizer

def full_region_tu(rng, tile, transform, columns, rows):
    tu = new_tu(LUMA, tile, transform, transform, rng.randint(28, 36), True, False)
    tu.region_width = columns
    tu.region_height = rows
    levels = empty_levels(tu)
    for y in range(4 * rows):
        for x in range(4 * columns):
            levels[y][x] = small_dense_level(rng)
    tu.bdpcm_accumulated_levels = levels
    return tu


# Each unit ends with a TU of 64 beats and the next one starts with a 4x4 TU,
# so that the end of one TU, the unit end and the end of the next TU enter the
# dequantizer within eight cycles. The dense TUs in the middle keep the passes
# busy long enough for the other unit to retire, so that the next unit can
# start at once.
def case_pushes(units=8):
    rng = random.Random(10010)
    stream = CaseStream("pushes")
    stream.settings(10)
    small_tiles = [(0, 0, 4, 4), (4, 0, 4, 4), (0, 4, 4, 4), (4, 4, 4, 4), (8, 0, 8, 8), (0, 8, 8, 8),
                   (8, 8, 8, 8), (16, 0, 16, 16), (0, 16, 16, 16), (16, 16, 16, 16)]
    last_tiles = [(32, 32, 16, 16), (48, 32, 16, 16), (32, 48, 16, 16), (48, 48, 16, 16)]
    luma_tiles = small_tiles + [(32, 0, 32, 32), (0, 32, 32, 32)] + last_tiles
    chroma_tiles = tile_fixed(32, 32, 32, 32)
    for _ in range(units):
        tus = [full_region_tu(rng, (0, 0, 4, 4), DCT2, 1, 1)]
        for tile in small_tiles[1:]:
            if rng.random() < 0.5:
                tus.append(random_tu(rng, LUMA, tile, 10, False, moderate_level))

        # long TUs, then a 16x16 TU with one coded group and one with all sixteen
        for tile in ((32, 0, 32, 32), (0, 32, 32, 32)):
            tu = new_tu(LUMA, tile, DCT2, DCT2, rng.randint(28, 36), True, False)
            fill_dense(rng, tu, small_dense_level)
            tus.append(tu)
        for tile in last_tiles[:2]:
            tu = new_tu(LUMA, tile, DST7, DST7, rng.randint(28, 36), True, False)
            fill_dense(rng, tu, small_dense_level)
            tus.append(tu)
        tus.append(full_region_tu(rng, last_tiles[2], DCT2, 1, 1))
        tus.append(full_region_tu(rng, last_tiles[3], DCT2, 4, 4))
        stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_tiles, chroma_tiles, "raster")
    write_case(stream)


# Two streams around a reset

def case_reset():
    rng = random.Random(9009)

    # stream A leaves every setting away from its reset value
    first = CaseStream("reset_a")
    first.settings(8, scaling_lists=True, joint_sign_negative=True)
    first.scaling_write(0, random_scaling_words(rng))
    for _ in range(3):
        luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.4)
        tus = random_unit_tus(rng, luma_tiles, chroma_tiles, 8, True, 0.5, moderate_level, 0.4)
        first.unit_with_tus(tus, 64, 64, luma_tiles, chroma_tiles, "raster")
    write_case(first)

    # stream B relies on the reset values: 10 bits, lists off, CSign +1
    second = CaseStream("reset_b")
    for _ in range(2):
        luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.4)
        tus = random_unit_tus(rng, luma_tiles, chroma_tiles, 10, False, 0.5, moderate_level, 0.4)
        second.unit_with_tus(tus, 64, 64, luma_tiles, chroma_tiles, "raster")
    write_case(second)


# Coefficient matrices for the passes

MATRIX_ORDER = [("DCT-II", size, tables.DCT2_BY_SIZE[size]) for size in (4, 8, 16, 32, 64)]
MATRIX_ORDER += [("DST-VII", size, tables.DST7_BY_SIZE[size]) for size in (4, 8, 16, 32)]
MATRIX_ORDER += [("DCT-VIII", size, tables.DCT8_BY_SIZE[size]) for size in (4, 8, 16, 32)]


def write_matrices():
    name = "matrices.hex"
    lines = [file_header(name)]
    lines.append("// one 8-bit two's complement entry a line, row-major, row k = basis function k,\n")
    lines.append("// column n = sample n; matrices in this order, with the line index of entry [0][0]:\n")
    index = 0
    for transform, size, _ in MATRIX_ORDER:
        lines.append(f"//   {transform} {size}-point at {index}\n")
        index += size * size
    lines.append(f"//   {index} entries in all\n")
    for _, _, matrix in MATRIX_ORDER:
        for row in matrix:
            lines += [f"{value & 0xFF:02x}\n" for value in row]
    with open(os.path.join(CASE_DIRECTORY, name), "w") as handle:
        handle.writelines(lines)
    print(f"  {name}: {index} entries")


CASES = {
    "workload": case_workload,
    "mixed": case_mixed,
    "scaling": case_scaling,
    "slowrecon": case_slowrecon,
    "edgeunits": case_edgeunits,
    "codedgroups": case_codedgroups,
    "joint": case_joint,
    "config": case_config,
    "pushes": case_pushes,
    "reset": case_reset,
}


def main():
    global CASE_DIRECTORY
    arguments = sys.argv[1:]

    # write into another folder, to compare with the committed cases
    if arguments[:1] == ["--out"]:
        CASE_DIRECTORY = os.path.abspath(arguments[1])
        arguments = arguments[2:]
    selected = arguments or list(CASES)
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    print(f"writing cases into {os.path.relpath(CASE_DIRECTORY)}")
    write_matrices()
    for name in selected:
        print(f"case {name}")
        CASES[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
