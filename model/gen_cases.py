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
    ISP_HORIZONTAL,
    ISP_HORIZONTAL_SIZES,
    ISP_VERTICAL,
    ISP_VERTICAL_SIZES,
    KIND_COEFFICIENTS,
    KIND_CONFIGURATION,
    KIND_HEADER,
    KIND_UNIT_END,
    LUMA,
    OPCODE_SCALING_WRITE,
    OPCODE_SETTINGS,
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
    implicit_transform,
    part_index,
    request_rectangle,
    requested_alone,
    sub_partitions,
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

    def settings(self, bit_depth, scaling_lists=False, joint_sign_negative=False, monochrome=False):
        word = OPCODE_SETTINGS
        word |= int(bit_depth == 10) << 8
        word |= int(scaling_lists) << 9
        word |= int(joint_sign_negative) << 10
        word |= int(monochrome) << 11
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


HEADER_COMMAND = {
    "release-1.1": "model/gen_cases.py",
    "release-2.0": "python3 model/gen_cases.py --set release-2.0",
    "2.1": "python3 model/gen_cases.py",
    "throughput-2.1": "python3 model/gen_cases.py --set throughput-2.1",
    "throughput-chroma": "python3 model/gen_cases.py --set throughput-chroma",
    "throughput-mts": "python3 model/gen_cases.py --set throughput-mts",
    "mono": "python3 model/gen_cases.py --set mono",
}
case_set = "2.1"


def file_header(name):
    return f"// {name} generated by {HEADER_COMMAND[case_set]}, do not edit\n"


# Run the stream through the model and write the three case files.
def write_case(stream):
    model = UnitModel()
    for beat in stream.beats:
        model.feed(*beat)

    request_lines = []
    residual_lines = []
    clipped = 0
    samples = 0
    answering = None
    for request in stream.requests:
        if isinstance(stream, MonoStream):
            stream.mark_unit(request, model.full[0] if model.full else None, answering)
            answering = model.full[0] if model.full else None
        beats, coded = model.answer(request["word"])
        if coded != request["coded"] and request["coded"] is not None:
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

    print(f"  {stream.name}.coef.hex, .req.hex, .res.hex: {stream.units} units, {stream.tus} TUs, {len(stream.beats)} coefficient-stream beats, "
          f"{len(stream.requests)} requests, {len(residual_lines) - 1} residual beats, "
          f"{100.0 * clipped / max(samples, 1):.2f}% of samples at the 12-bit limits")
    check_limits(stream, len(residual_lines) - 1)
    if isinstance(stream, NarrowStream):
        print("    " + ", ".join(f"{count} {kind}" for kind, count in stream.kinds.items()))
        missing = [kind for kind in stream.required_kinds() if not stream.kinds[kind]]
        if missing:
            raise ValueError(f"{stream.name} holds no {', '.join(missing)}")
    if isinstance(stream, RowStream):
        print("    " + ", ".join(f"{count} {kind}" for kind, count in stream.row_kinds.items()))
        missing = [kind for kind in stream.required_rows() if not stream.row_kinds[kind]]
        if missing:
            raise ValueError(f"{stream.name} holds no {', '.join(missing)}")
    if isinstance(stream, MonoStream):
        print("    " + ", ".join(f"{count} {kind}" for kind, count in stream.mono_kinds.items()))
        missing = [kind for kind in stream.required_mono if not stream.mono_kinds[kind]]
        if missing:
            raise ValueError(f"{stream.name} holds no {', '.join(missing)}")


# Array sizes of the testbench
BENCH_LIMITS = {"coefficient words": 1 << 18, "requests": 1 << 16, "residual words": 1 << 18, "units": 4096,
                "segments": 64}


def check_limits(stream, residual_words):
    segments = max(1, sum(request["segment_first"] for request in stream.requests))
    used = {"coefficient words": len(stream.beats) + 1, "requests": len(stream.requests) + 1,
            "residual words": residual_words + 1, "units": stream.units, "segments": segments}
    print("    bench arrays: " + ", ".join(f"{name} {used[name]:,d} of {BENCH_LIMITS[name]:,d}" for name in used))
    over = [name for name in used if used[name] > BENCH_LIMITS[name]]
    if over:
        raise ValueError(f"{stream.name} overflows the testbench's {', '.join(over)}")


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
    workload_whole_segments(rng, stream, units_per_segment)
    write_case(stream)


def workload_whole_segments(rng, stream, units_per_segment):
    print("  ideal cycles at 12 lanes, from the second unit of each segment to its end:")
    for index, segment in enumerate(workload_segments()):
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
        print(f"    segment {index}: {segment['name'] + ';':19s} {len(luma_tiles):3d} luma TUs a unit, "
              f"{unit_cycles:8,.0f} cycles a unit, {cycles:9,.0f} cycles for {coded_samples:,d} coded samples, "
              f"{coded_samples / cycles:.3f} samples a cycle")
    return len(workload_segments())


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


# Release 2.0 streams

# Every request word also tells whether any header of the unit covered one
# of its samples, because a request names a rectangle and no longer one TU.
class NarrowStream(CaseStream):
    def __init__(self, name):
        super().__init__(name)
        self.covered = []
        self.kinds = dict.fromkeys(NARROW_KINDS, 0)

    def required_kinds(self):
        if self.name == "isp":
            return NARROW_KINDS[:1]
        if self.name in RANDOM_CASES:
            return NARROW_KINDS[:5]
        return NARROW_KINDS[:3]

    def tu(self, tu, order="raster", rng=None):
        self.count_kinds(tu)
        self.beats.append((KIND_HEADER, encode_header(tu), 0, True))
        beats = group_beats(tu, order, rng)
        for index, (column, row, beat, levels) in enumerate(beats):
            self.beats.append((KIND_COEFFICIENTS, encode_levels(levels), encode_position(column, row, beat),
                               index == len(beats) - 1))
        area = (tu.left, tu.top, tu.width, tu.height)
        self.covered.append((tu.component, area))
        if tu.joint_mode:
            self.covered.append((CR if tu.joint_mode in (1, 2) else CB, area))
        self.tus += 1

    def count_kinds(self, tu):
        if tu.isp:
            self.kinds["grouped ISP CUs"] += 1
        if tu.component != LUMA and min(tu.width, tu.height) == 2:
            self.kinds["chroma TUs with a side of 2"] += 1
        if tu.x_half or tu.y_half:
            self.kinds["TUs at an offset of 2"] += 1
        if (tu.x_half and tu.width == 2) or (tu.y_half and tu.height == 2):
            self.kinds["2-sample TUs at an offset of 2"] += 1
        if tu.group() == (2, 2):
            self.kinds["TUs of 2x2 groups"] += 1

    def unit_end(self, width, height, luma_tiles, chroma_tiles, segment_start=False):
        self.beats.append((KIND_UNIT_END, (width // 4) | ((height // 4) << 5), 0, True))
        order = [(LUMA, tile) for tile in sorted(luma_tiles, key=tile_key)]
        for tile in sorted(chroma_tiles, key=tile_key):
            order += [(CB, tile), (CR, tile)]
        for index, (component, tile) in enumerate(order):
            x, y, tile_width, tile_height = tile
            inside = sum(overlap_area(tile, area) for covered, area in self.covered if covered == component)
            if 0 < inside < tile_width * tile_height:
                self.kinds["requests with uncovered samples"] += 1
            self.requests.append({
                "word": encode_request(component, x // 4, y // 4, log2(tile_width), log2(tile_height)),
                "unit_first": index == 0,
                "segment_first": index == 0 and segment_start,
                "coded": inside > 0,
                "samples": tile_width * tile_height,
            })
        self.covered = []
        self.units += 1


NARROW_KINDS = ["grouped ISP CUs", "chroma TUs with a side of 2", "TUs at an offset of 2",
                "2-sample TUs at an offset of 2", "TUs of 2x2 groups", "requests with uncovered samples"]

# Kinds that each case of the set must hold, beyond the grouped ISP CUs
RANDOM_CASES = ("mixed", "scaling", "edgeunits", "pushes", "reset_a", "reset_b", "joint", "config")


def overlap_area(first, second):
    width = min(first[0] + first[2], second[0] + second[2]) - max(first[0], second[0])
    height = min(first[1] + first[3], second[1] + second[3]) - max(first[1], second[1])
    return max(width, 0) * max(height, 0)


# Beats of every group of the coded region in the coded sub-partitions
def group_beats(tu, order="raster", rng=None):
    shape = tu.group()
    group_width, group_height = shape
    columns, rows = tu.region_samples()
    groups = [(column, row) for row in range(rows // group_height) for column in range(columns // group_width)]
    if order == "reverse scan":
        groups = list(reversed(diagonal_scan(columns // group_width, rows // group_height)))
    beats = []
    for column, row in groups:
        if not tu.part_coded(part_index(tu, column * group_width, row * group_height)):
            continue
        for beat in range(beats_per_group(shape)):
            samples = beat_samples(shape, column, row, beat)
            beats.append((column, row, beat, [tu.bdpcm_accumulated_levels[y][x] for x, y in samples]))
    if order == "shuffled":
        rng.shuffle(beats)
    return beats


# Narrow TUs and grouped ISP CUs

def make_tu(component, x, y, width, height, horizontal, vertical, qp, intra, dep_quant, joint_mode=0):
    return TransformUnit(component=component, x=x // 4, y=y // 4, log2_width=log2(width), log2_height=log2(height),
                         transform_horizontal=horizontal, transform_vertical=vertical, region_width=1,
                         region_height=1, qp=qp, intra=intra, joint_mode=joint_mode, dep_quant=dep_quant,
                         already_scaled=False, x_half=x % 4 == 2, y_half=y % 4 == 2)


def nonzero(rng, draw):
    value = 0
    while value == 0:
        value = draw(rng)
    return value


# Largest region of a TU and the step of the region along each side. A short
# side of 1 or 2 is always whole, and a long side takes whole groups.
def region_limits(tu):
    group_width, group_height = tu.group()
    _, _, part_log2_width, part_log2_height = tu.parts()[0]
    if tu.transform_horizontal == SKIP:
        return tu.width, tu.height, tu.width, tu.height
    most_columns = kept_size(tu.transform_horizontal, tu.width)
    most_rows = kept_size(tu.transform_vertical, tu.height)
    step_columns = tu.width if part_log2_width <= 1 else max(group_width, 4)
    step_rows = tu.height if part_log2_height <= 1 else max(group_height, 4)
    return most_columns, most_rows, step_columns, step_rows


# Fill the region of every coded sub-partition, each with at least one level
def fill_narrow(rng, tu, draw, full=False, density=None, columns=None, rows=None):
    most_columns, most_rows, step_columns, step_rows = region_limits(tu)
    if columns is None:
        columns = most_columns if full else step_columns * rng.randint(1, most_columns // step_columns)
    if rows is None:
        rows = most_rows if full else step_rows * rng.randint(1, most_rows // step_rows)
    tu.region_width = (columns + 3) // 4
    tu.region_height = (rows + 3) // 4
    if density is None:
        density = 1.0 if full else rng.choice((0.15, 0.4, 0.8, 1.0))

    levels = empty_levels(tu)
    for index, (part_x, part_y, log2_width, log2_height) in enumerate(tu.parts()):
        if not tu.part_coded(index):
            continue
        cells = [(x, y) for y in range(part_y, min(part_y + (1 << log2_height), rows))
                 for x in range(part_x, min(part_x + (1 << log2_width), columns))]
        for x, y in cells:
            if rng.random() < density:
                levels[y][x] = nonzero(rng, draw)
        if not any(levels[y][x] for x, y in cells):
            x, y = rng.choice(cells)
            levels[y][x] = nonzero(rng, draw)
    tu.bdpcm_accumulated_levels = levels


def isp_cu(rng, tile, split, sub_coded, qp, dep_quant, draw, full=False, density=None, columns=None, rows=None):
    tu = make_tu(LUMA, *tile, DCT2, DCT2, qp, True, dep_quant)
    tu.isp = split
    tu.sub_coded = sub_coded
    _, _, part_log2_width, part_log2_height = tu.parts()[0]
    tu.transform_horizontal = implicit_transform(1 << part_log2_width)
    tu.transform_vertical = implicit_transform(1 << part_log2_height)
    fill_narrow(rng, tu, draw, full, density, columns, rows)
    return tu


def isp_part_count(split, width, height):
    return len(sub_partitions(split, log2(width), log2(height)))


# An 8-wide CU of 2-wide sub-partitions is predicted as two 4-wide halves,
# left first, so it is requested that way.
def isp_requests(tile, split):
    x, y, width, height = tile
    if split == ISP_VERTICAL and width == 8:
        return [(x, y, 4, height), (x + 4, y, 4, height)]
    return [tile]


def isp_splits(width, height):
    splits = []
    if (width, height) in ISP_VERTICAL_SIZES:
        splits.append(ISP_VERTICAL)
    if (width, height) in ISP_HORIZONTAL_SIZES:
        splits.append(ISP_HORIZONTAL)
    return splits


ISP_SHAPES = sorted(set(ISP_VERTICAL_SIZES + ISP_HORIZONTAL_SIZES))


# Cut a luma tile into ISP CUs of one shape, at most 16 of them
def isp_tiles(rng, tile):
    x, y, width, height = tile
    shapes = [(cu_width, cu_height) for cu_width, cu_height in ISP_SHAPES
              if width % cu_width == 0 and height % cu_height == 0 and 16 * cu_width * cu_height >= width * height]
    if not shapes:
        return []
    cu_width, cu_height = rng.choice(shapes)
    return [(x + column, y + row, cu_width, cu_height)
            for row in range(0, height, cu_height) for column in range(0, width, cu_width)]


def narrow_chroma_tu(rng, component, rect, bit_depth, dep_quant, draw, joint_mode=0, intra=False):
    skip = rng.random() < 0.2
    transform = SKIP if skip else DCT2
    qp = random_qp(rng, bit_depth, skip)
    if qp > 50:
        draw = moderate_level
    tu = make_tu(component, *rect, transform, transform, qp, intra, dep_quant, joint_mode)
    fill_narrow(rng, tu, draw)
    return tu


# Chroma of split inter regions and SBT CUs: the TUs inside one chroma tile,
# which is requested as one rectangle. Tiles with both sides of 16 or more
# are halved first, and some with both sides of 8 or more.
def narrow_chroma_layout(rng, tile):
    x, y, width, height = tile
    if (width >= 16 and height >= 16) or (min(width, height) >= 8 and rng.random() < 0.35):
        if width > height or (width == height and rng.random() < 0.5):
            halves = [(x, y, width // 2, height), (x + width // 2, y, width // 2, height)]
        else:
            halves = [(x, y, width, height // 2), (x, y + height // 2, width, height // 2)]
        return [layout for half in halves for layout in narrow_chroma_layout(rng, half)]

    patterns = []
    if width == 8:
        patterns += ["ternary vertical", "quarter vertical"]
    if height == 8:
        patterns += ["ternary horizontal", "quarter horizontal"]
    if width == 4:
        patterns += ["pair vertical", "half vertical"]
    if height == 4:
        patterns += ["pair horizontal", "half horizontal"]
    pattern = rng.choice(patterns)
    position = rng.randint(0, 1)
    if pattern == "ternary vertical":
        return [(tile, [(x, y, 2, height), (x + 2, y, 4, height), (x + 6, y, 2, height)])]
    if pattern == "ternary horizontal":
        return [(tile, [(x, y, width, 2), (x, y + 2, width, 4), (x, y + 6, width, 2)])]
    if pattern == "pair vertical":
        return [(tile, [(x, y, 2, height), (x + 2, y, 2, height)])]
    if pattern == "pair horizontal":
        return [(tile, [(x, y, width, 2), (x, y + 2, width, 2)])]
    if pattern == "half vertical":
        return [(tile, [(x + 2 * position, y, 2, height)])]
    if pattern == "half horizontal":
        return [(tile, [(x, y + 2 * position, width, 2)])]

    # an SBT quarter is requested as the smallest rectangle around it, and
    # the rest of the CU's chroma on its own
    if pattern == "quarter vertical":
        halves = [(x, y, 4, height), (x + 4, y, 4, height)]
        coded = (x + 6 * position, y, 2, height)
    else:
        halves = [(x, y, width, 4), (x, y + 4, width, 4)]
        coded = (x, y + 6 * position, width, 2)
    return [(halves[position], [coded]), (halves[1 - position], [])]


def chroma_tus(rng, rects, bit_depth, dep_quant, coded_chance, draw, joint_chance):
    tus = []
    for rect in rects:
        if rng.random() < joint_chance:
            mode = rng.randint(1, 3)
            tus.append(narrow_chroma_tu(rng, CR if mode == 3 else CB, rect, bit_depth, dep_quant, draw, mode))
            continue
        for component in (CB, CR):
            if rng.random() < coded_chance:
                tus.append(narrow_chroma_tu(rng, component, rect, bit_depth, dep_quant, draw))
    return tus


# SBT codes one part of an inter CU: a half, or a quarter of a CU of 16 or
# more, with the implicit types of the part's position.
def sbt_luma(rng, tile, bit_depth, dep_quant, draw):
    x, y, width, height = tile
    vertical = width >= 8 and (height < 8 or rng.random() < 0.5)
    side = width if vertical else height
    quarter = side >= 16 and rng.random() < 0.5
    size = side // 4 if quarter else side // 2
    position = rng.randint(0, 1)
    offset = position * (side - size)
    if vertical:
        part = (x + offset, y, size, height)
    else:
        part = (x, y + offset, width, size)
    if max(part[2], part[3]) <= 32:
        first = DCT8 if position == 0 else DST7
        horizontal, vertical_type = (first, DST7) if vertical else (DST7, first)
    else:
        horizontal = vertical_type = DCT2
    tu = new_tu(LUMA, part, horizontal, vertical_type, random_qp(rng, bit_depth, False), False, dep_quant)
    fill_sparse(rng, tu, draw)
    return tu


class Mix:
    def __init__(self, coded=0.5, joint=0.0, isp=0.2, sbt=0.1, narrow=0.35, rows=0.0, wanted=()):
        self.coded = coded
        self.joint = joint
        self.isp = isp
        self.sbt = sbt
        self.narrow = narrow
        self.rows = rows
        self.wanted = list(wanted)


# A unit of 1.1 TUs, grouped ISP CUs, SBT luma and narrow chroma. Returns the
# TUs in parse order and the luma and chroma rectangles to request. With
# chroma_tile, each chroma tile is laid out by that function, and the chroma
# rectangles come back with their tile.
def narrow_unit(rng, luma_tiles, chroma_tiles, bit_depth, dep_quant, draw, mix, forced_isp=(), chroma_tile=None):
    tus = []
    luma_rects = []
    chroma_rects = []
    for tile in luma_tiles:
        chance = rng.random()
        cus = isp_tiles(rng, tile) if chance < mix.isp or tile in forced_isp else []
        if cus:
            for cu in cus:
                split = rng.choice(isp_splits(cu[2], cu[3]))
                if rng.random() < max(mix.coded, 0.5):
                    qp = random_qp(rng, bit_depth, False)
                    sub_coded = rng.randint(1, (1 << isp_part_count(split, cu[2], cu[3])) - 1)
                    tus.append(isp_cu(rng, cu, split, sub_coded, qp, dep_quant,
                                      moderate_level if qp > 50 else draw))
                luma_rects += isp_requests(cu, split)
        elif chance < mix.isp + mix.sbt and max(tile[2], tile[3]) >= 8 and rng.random() < 0.9:
            tu = sbt_luma(rng, tile, bit_depth, dep_quant, draw)
            tus.append(tu)
            part = (tu.left, tu.top, tu.width, tu.height)
            luma_rects += [part] + rest_of_tile(tile, part)
        else:
            if rng.random() < mix.coded:
                tus.append(random_tu(rng, LUMA, tile, bit_depth, dep_quant, draw))
            luma_rects.append(tile)

    for tile in chroma_tiles:
        if chroma_tile:
            more, rects = chroma_tile(rng, tile, bit_depth, dep_quant, draw, mix)
            tus += more
            chroma_rects += [(rect, tile) for rect in rects]
            continue
        if rng.random() < mix.narrow:
            for rect, rects in narrow_chroma_layout(rng, tile):
                tus += chroma_tus(rng, rects, bit_depth, dep_quant, mix.coded, draw, mix.joint)
                chroma_rects.append(rect)
            continue
        if rng.random() < mix.joint:
            mode = rng.randint(1, 3)
            tus.append(random_tu(rng, CR if mode == 3 else CB, tile, bit_depth, dep_quant, draw, mode))
        else:
            for component in (CB, CR):
                if rng.random() < mix.coded:
                    tus.append(random_tu(rng, component, tile, bit_depth, dep_quant, draw))
        chroma_rects.append(tile)
    return sorted(tus, key=parse_key), luma_rects, chroma_rects


# The uncoded rest of an SBT CU as power-of-two rectangles
def rest_of_tile(tile, part):
    x, y, width, height = tile
    if part[2] < width:
        pieces = [(x, y, part[0] - x, height), (part[0] + part[2], y, x + width - part[0] - part[2], height)]
    else:
        pieces = [(x, y, width, part[1] - y), (x, part[1] + part[3], width, y + height - part[1] - part[3])]
    rest = []
    for piece in pieces:
        rest += power_of_two_rects(*piece)
    return rest


def power_of_two_rects(x, y, width, height):
    if not width or not height:
        return []
    if not is_power_of_two(width):
        part = 1 << log2(width)
        return power_of_two_rects(x, y, part, height) + power_of_two_rects(x + part, y, width - part, height)
    if not is_power_of_two(height):
        part = 1 << log2(height)
        return power_of_two_rects(x, y, width, part) + power_of_two_rects(x, y + part, width, height - part)
    return [(x, y, width, height)]


def random_scaling_on(rng, stream, bit_depth):
    stream.settings(bit_depth, scaling_lists=True)
    stream.scaling_write(0, random_scaling_words(rng))


def check_tiling(rects, width, height):
    covered = set()
    for x, y, rect_width, rect_height in rects:
        for row in range(y, y + rect_height):
            for column in range(x, x + rect_width):
                if (column, row) in covered or column >= width or row >= height:
                    raise ValueError(f"rectangle ({x}, {y}, {rect_width}, {rect_height}) overlaps or leaves the area")
                covered.add((column, row))
    if len(covered) != width * height:
        raise ValueError(f"rectangles leave {width * height - len(covered)} samples of {width}x{height} out")


# Workload segments of narrow shapes

NARROW_ISP_SEGMENTS = [(ISP_VERTICAL, size) for size in ((4, 16), (4, 32), (4, 64), (4, 8), (8, 8), (8, 16),
                                                          (8, 32), (8, 64))]
NARROW_ISP_SEGMENTS += [(ISP_HORIZONTAL, size) for size in ((16, 4), (32, 4), (64, 4), (8, 4), (8, 8), (16, 8),
                                                            (32, 8), (64, 8))]
NARROW_INTER_SEGMENTS = ["inter 4x8", "inter 8x4", "ternary 16x16", "SBT 8x8"]

# Tall inter CUs in pairs across 8-wide regions and vertical ternary splits,
# sent CU by CU. A 64-tall luma TU codes its top 32 rows.
TALL_SEGMENTS = ["inter 4x16", "inter 4x32", "inter 4x64", "ternary vertical 16x32", "ternary vertical 16x64"]


def workload_isp_unit(rng, stream, split, size, first):
    tus = []
    luma_rects = []
    for tile in tile_fixed(64, 64, *size):
        sub_coded = (1 << isp_part_count(split, *size)) - 1
        tus.append(isp_cu(rng, tile, split, sub_coded, rng.randint(36, 42), True, small_dense_level, full=True))
        luma_rects += isp_requests(tile, split)
    stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_rects, tile_fixed(32, 32, 32, 32),
                         "reverse scan", rng, segment_start=first)
    return tus


# Inter CUs of one kind over a whole unit: the luma TUs with their types,
# the chroma TUs and the rectangles to request
def inter_layout(kind):
    luma = []
    chroma = []
    luma_rects = []
    chroma_rects = []
    if kind.startswith("inter 4x"):
        height = int(kind.removeprefix("inter 4x"))
        half = height // 2
        for x, y, _, _ in tile_fixed(64, 64, 8, height):
            parts = [(x, y, 4, height), (x + 4, y, 4, height)]
            chroma += [(x // 2, y // 2, 2, half), (x // 2 + 2, y // 2, 2, half)]
            luma += [(part, DCT2, DCT2) for part in parts]
            luma_rects += parts
            chroma_rects.append((x // 2, y // 2, 4, half))
    elif kind == "inter 8x4":
        for x, y, _, _ in tile_fixed(64, 64, 8, 8):
            parts = [(x, y, 8, 4), (x, y + 4, 8, 4)]
            chroma += [(x // 2, y // 2, 4, 2), (x // 2, y // 2 + 2, 4, 2)]
            luma += [(part, DCT2, DCT2) for part in parts]
            luma_rects += parts
            chroma_rects.append((x // 2, y // 2, 4, 4))

    # "ternary 16x16" alternates vertical and horizontal regions, and a
    # direction in the name splits every region that way
    elif kind.startswith("ternary"):
        words = kind.split()
        height = int(words[-1].removeprefix("16x"))
        half = height // 2
        for x, y, _, _ in tile_fixed(64, 64, 16, height):
            chroma_x, chroma_y = x // 2, y // 2
            if len(words) == 2:
                vertical = (x // 16 + y // 16) % 2 == 0
            else:
                vertical = words[1] == "vertical"
            if vertical:
                parts = [(x, y, 4, height), (x + 4, y, 8, height), (x + 12, y, 4, height)]
                chroma += [(chroma_x, chroma_y, 2, half), (chroma_x + 2, chroma_y, 4, half),
                           (chroma_x + 6, chroma_y, 2, half)]
            else:
                parts = [(x, y, 16, 4), (x, y + 4, 16, 8), (x, y + 12, 16, 4)]
                chroma += [(chroma_x, chroma_y, 8, 2), (chroma_x, chroma_y + 2, 8, 4), (chroma_x, chroma_y + 6, 8, 2)]
            luma += [(part, DCT2, DCT2) for part in parts]
            luma_rects += parts
            chroma_rects.append((chroma_x, chroma_y, 8, half))
    else:
        for index, (x, y, _, _) in enumerate(tile_fixed(64, 64, 8, 8)):
            vertical = index % 2 == 0
            position = (index // 2) % 2
            first = DCT8 if position == 0 else DST7
            if vertical:
                part = (x + 4 * position, y, 4, 8)
                rest = (x + 4 - 4 * position, y, 4, 8)
                luma.append((part, first, DST7))
                chroma.append((x // 2 + 2 * position, y // 2, 2, 4))
            else:
                part = (x, y + 4 * position, 8, 4)
                rest = (x, y + 4 - 4 * position, 8, 4)
                luma.append((part, DST7, first))
                chroma.append((x // 2, y // 2 + 2 * position, 4, 2))
            luma_rects += [part, rest]
            chroma_rects.append((x // 2, y // 2, 4, 4))
    return luma, chroma, luma_rects, chroma_rects


# With by_cu, each CU sends its luma TU, then its Cb and Cr TUs, CUs in
# z-order. Otherwise each 32x32 quadrant sends its luma before its chroma.
# With mts, each luma TU takes DST-VII or DCT-VIII on each side, drawn per CU,
# as explicit MTS allows an inter CU of at most 32x32 samples.
def workload_inter_unit(rng, stream, kind, chroma_only, first, apart=False, by_cu=False, mts=False):
    luma, chroma, luma_rects, chroma_rects = inter_layout(kind)

    # request the chroma the release 2.1 way, for a RowStream
    if apart:
        chroma_rects = [(rect, request) for request in chroma_rects
                        for rect, _ in rows_apart(request, [area for area in chroma if overlap_area(request, area)])]

    luma_tus = []
    if not chroma_only:
        for tile, horizontal, vertical in luma:
            if mts:
                if max(tile[2], tile[3]) > 32:
                    raise ValueError(f"{kind}: explicit MTS takes no luma TU of {tile[2]}x{tile[3]}")
                horizontal, vertical = rng.choice((DST7, DCT8)), rng.choice((DST7, DCT8))
            tu = new_tu(LUMA, tile, horizontal, vertical, rng.randint(36, 42), False, True)
            fill_dense(rng, tu, small_dense_level)
            luma_tus.append(tu)
    chroma_tus = []
    for rect in chroma:
        for component in (CB, CR):
            tu = make_tu(component, *rect, DCT2, DCT2, rng.randint(36, 42), False, True)
            fill_narrow(rng, tu, small_dense_level, full=True)
            chroma_tus.append(tu)

    if by_cu:
        tus = []
        for index in sorted(range(len(chroma)), key=lambda index: tile_key(luma[index][0])):
            tus += luma_tus[index:index + 1] + chroma_tus[2 * index:2 * index + 2]
    else:
        tus = sorted(luma_tus + chroma_tus, key=parse_key)
    stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "reverse scan", rng, segment_start=first)
    return tus


def workload_isp_segments(rng, stream, units_per_segment, index):
    print("  narrow segments, coded samples and TUs a unit:")
    for split, size in NARROW_ISP_SEGMENTS:
        for unit_index in range(units_per_segment):
            tus = workload_isp_unit(rng, stream, split, size, unit_index == 0)
        name = f"ISP {'vertical' if split == ISP_VERTICAL else 'horizontal'} {size[0]}x{size[1]}"
        print(f"    segment {index}: {name + ';':28s} {4096:5d} samples, {len(tus):3d} CUs, chroma not coded")
        index += 1
    return index


def workload_inter_segment(rng, stream, kind, chroma_only, units_per_segment, index, by_cu=False, mts=False):
    for unit_index in range(units_per_segment):
        tus = workload_inter_unit(rng, stream, kind, chroma_only, unit_index == 0, by_cu=by_cu, mts=mts)
    name = f"{kind}, {'chroma alone' if chroma_only else 'every component'}"
    if mts:
        name += ", MTS luma"
    samples = sum(tu.width * tu.height for tu in tus)
    print(f"    segment {index}: {name + ';':39s} {samples:5d} samples, {len(tus):3d} TUs")
    return index + 1


# Release 2.0's workload, with each inter kind once with every component
# coded and once with chroma alone
def case_workload_narrow(units_per_segment=5):
    rng = random.Random(1001)
    stream = NarrowStream("workload")
    stream.settings(10)
    index = workload_whole_segments(rng, stream, units_per_segment)
    index = workload_isp_segments(rng, stream, units_per_segment, index)
    for kind in NARROW_INTER_SEGMENTS:
        for chroma_only in (False, True):
            index = workload_inter_segment(rng, stream, kind, chroma_only, units_per_segment, index)
    write_case(stream)


# The current workload codes every component of its inter segments. The
# streams with chroma alone coded run in the throughput-chroma set, because
# the tall segments fill the last whole units of the testbench's residual
# array (170 of them).
def case_workload_current(units_per_segment=5):
    rng = random.Random(1001)
    stream = NarrowStream("workload")
    stream.settings(10)
    index = workload_whole_segments(rng, stream, units_per_segment)
    index = workload_isp_segments(rng, stream, units_per_segment, index)
    for kind in NARROW_INTER_SEGMENTS:
        index = workload_inter_segment(rng, stream, kind, False, units_per_segment, index)
    for kind in TALL_SEGMENTS:
        index = workload_inter_segment(rng, stream, kind, False, units_per_segment, index, by_cu=True)
    write_case(stream)


# Mixed traffic with narrow TUs

def case_mixed_narrow():
    rng = random.Random(2002)
    stream = NarrowStream("mixed")
    luma_shapes = every_shape(64)
    chroma_shapes = every_shape(32)
    for unit_index, bit_depth in enumerate([8, 10, 8, 10, 10, 8]):
        stream.settings(bit_depth, joint_sign_negative=rng.random() < 0.5)
        if unit_index == 3:
            stream.dropped_packet(0x5A, [rng.getrandbits(64) for _ in range(3)])
        luma_placed, luma_filler, luma_shapes = pack_shapes(rng, 64, 64, luma_shapes, 64, 0.85)
        chroma_placed, chroma_filler, chroma_shapes = pack_shapes(rng, 32, 32, chroma_shapes, 32, 0.7)
        mix = Mix(coded=0.7, joint=0.2, isp=0.2, sbt=0.1, narrow=0.35)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_placed + luma_filler, chroma_placed + chroma_filler,
                                                    bit_depth, rng.random() < 0.5, wide_level, mix)
        stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "shuffled", rng)
    write_case(stream)


# Explicit scaling lists on narrow TUs

def case_scaling_narrow():
    rng = random.Random(3003)
    stream = NarrowStream("scaling")
    random_scaling_on(rng, stream, 10)
    for unit_index in range(3):
        if unit_index == 2:
            stream.settings(8, scaling_lists=True)
            stream.scaling_write(64, random_scaling_words(rng)[:SCALING_WORDS - 64])
        bit_depth = 8 if unit_index == 2 else 10
        luma_tiles = tile_random(rng, 64, 64, 64, 0.9)
        chroma_tiles = tile_random(rng, 32, 32, 32, 0.8)
        mix = Mix(coded=0.8, joint=0.1, isp=0.3, sbt=0.1, narrow=0.4)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, bit_depth, unit_index == 1,
                                                    moderate_level, mix)
        for tu in tus:
            if not tu.isp and min(tu.width, tu.height) >= 4 and not (tu.x_half or tu.y_half):
                tu.intra = unit_index == 0 or (unit_index == 2 and rng.random() < 0.5)
        stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "shuffled", rng)
    write_case(stream)


# Slow reconstruction over 8xN ISP CUs, requested as two 4xN halves

def case_slowrecon_narrow():
    rng = random.Random(4004)
    stream = NarrowStream("slowrecon")
    stream.settings(10)
    for cu_height in (64, 32, 16, 8, 64):
        column = 16 * rng.randint(0, 3)
        isp_tus = []
        isp_rects = []
        for tile in tile_fixed(16, 64, 8, cu_height):
            cu = (column + tile[0], tile[1], 8, cu_height)
            sub_coded = rng.randint(1, 15)
            isp_tus.append(isp_cu(rng, cu, ISP_VERTICAL, sub_coded, rng.randint(22, 40), True, moderate_level))
            isp_rects += isp_requests(cu, ISP_VERTICAL)

        luma_tiles = []
        if column:
            split_area(rng, 0, 0, column, 64, 32, 0.6, luma_tiles)
        if column < 48:
            split_area(rng, column + 16, 0, 48 - column, 64, 32, 0.6, luma_tiles)
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.4)
        mix = Mix(coded=0.35, isp=0.15, sbt=0.1, narrow=0.25)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, 10, True, moderate_level, mix)
        stream.unit_with_tus(sorted(tus + isp_tus, key=parse_key), 64, 64, luma_rects + isp_rects, chroma_rects,
                             "raster")
    write_case(stream)


# Units at the picture edge

def case_edgeunits_narrow():
    rng = random.Random(5005)
    stream = NarrowStream("edgeunits")
    stream.settings(10)
    for width, height in ((64, 64), (64, 48), (64, 64), (64, 56), (64, 64), (48, 64), (64, 64)):
        luma_tiles = tile_random(rng, width, height, 32, 0.6)
        chroma_tiles = tile_random(rng, width // 2, height // 2, 16, 0.4)
        mix = Mix(coded=0.4, isp=0.25, sbt=0.1, narrow=0.4)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, 10, False, moderate_level, mix)
        stream.unit_with_tus(tus, width, height, luma_rects, chroma_rects, "raster")
    write_case(stream)


# Coded regions of narrow TUs: part of the long side, all-zero groups

def explicit_tu(tu, columns, rows, levels):
    tu.region_width = (columns + 3) // 4
    tu.region_height = (rows + 3) // 4
    tu.bdpcm_accumulated_levels = empty_levels(tu)
    for (x, y), value in levels.items():
        tu.bdpcm_accumulated_levels[y][x] = value
    return tu


def explicit_isp(tile, split, sub_coded, columns, rows, levels):
    tu = make_tu(LUMA, *tile, DCT2, DCT2, 32, True, False)
    tu.isp = split
    tu.sub_coded = sub_coded
    _, _, part_log2_width, part_log2_height = tu.parts()[0]
    tu.transform_horizontal = implicit_transform(1 << part_log2_width)
    tu.transform_vertical = implicit_transform(1 << part_log2_height)
    return explicit_tu(tu, columns, rows, levels)


def explicit_chroma(component, rect, columns, rows, levels):
    return explicit_tu(make_tu(component, *rect, DCT2, DCT2, 30, False, False), columns, rows, levels)


def codedgroups_1_1_tus():
    tus = []
    for offset, transform in ((0, DCT2), (32, DST7)):
        tu = new_tu(LUMA, (offset, 0, 8, 8), transform, transform, 32, True, False)
        tu.region_width, tu.region_height = coded_region(1, 0, 2, 2)
        tu.bdpcm_accumulated_levels = empty_levels(tu)
        tu.bdpcm_accumulated_levels[0][0] = 9
        tu.bdpcm_accumulated_levels[0][5] = -3
        tu.bdpcm_accumulated_levels[4][0] = 7
        tus.append(tu)
        tu = new_tu(LUMA, (offset, 16, 16, 16), transform, transform, 32, True, False)
        tu.region_width, tu.region_height = coded_region(1, 1, 4, 4)
        tu.bdpcm_accumulated_levels = empty_levels(tu)
        for (x, y), value in {(0, 0): -12, (6, 5): 4, (1, 9): 6, (2, 10): -2}.items():
            tu.bdpcm_accumulated_levels[y][x] = value
        tus.append(tu)
    return tus


def case_codedgroups_narrow():
    stream = NarrowStream("codedgroups")
    stream.settings(10)

    # the 1.1 TUs on top, narrow CUs with part of their long side coded below
    tus = codedgroups_1_1_tus()
    tus += [
        explicit_isp((0, 32, 4, 32), ISP_VERTICAL, 0b0101, 4, 16, {(0, 15): 5, (2, 3): -7}),
        explicit_isp((8, 32, 8, 32), ISP_VERTICAL, 0b1001, 8, 8, {(1, 7): 6, (6, 0): -4}),
        explicit_isp((32, 32, 32, 4), ISP_HORIZONTAL, 0b0110, 16, 4, {(15, 1): 3, (0, 2): -9}),
        explicit_isp((32, 36, 32, 8), ISP_HORIZONTAL, 0b1100, 8, 8, {(7, 5): 4, (0, 6): 8}),
        explicit_isp((32, 44, 16, 8), ISP_HORIZONTAL, 0b0011, 16, 8, {(9, 1): -5, (12, 2): 2}),
        explicit_chroma(CB, (0, 0, 2, 16), 2, 8, {(1, 7): 11}),
        explicit_chroma(CR, (6, 0, 2, 32), 2, 16, {(0, 12): -6, (1, 15): 3}),
        explicit_chroma(CB, (16, 2, 16, 2), 8, 2, {(7, 1): 9}),
        explicit_chroma(CR, (16, 8, 8, 2), 8, 2, {(0, 0): 0, (5, 1): -8}),
    ]
    luma_tiles = [(4, 32, 4, 32), (16, 32, 16, 32), (48, 44, 16, 8), (32, 52, 32, 8), (32, 60, 32, 4)]
    luma_rects = luma_tiles + [(0, 32, 4, 32), (8, 32, 4, 32), (12, 32, 4, 32), (32, 32, 32, 4), (32, 36, 32, 8),
                               (32, 44, 16, 8)]
    for offset in (0, 32):
        luma_rects += [(offset, 0, 8, 8), (offset + 8, 0, 8, 8), (offset, 8, 8, 8), (offset + 8, 8, 8, 8),
                       (offset + 16, 0, 16, 16), (offset, 16, 16, 16), (offset + 16, 16, 16, 16)]
    chroma_rects = [(0, 0, 4, 16), (0, 16, 4, 16), (4, 0, 4, 32), (8, 0, 8, 32), (16, 0, 16, 4), (16, 4, 16, 4),
                    (16, 8, 8, 4), (24, 8, 8, 4), (16, 12, 16, 4), (16, 16, 16, 16)]
    check_tiling(luma_rects, 64, 64)
    check_tiling(chroma_rects, 32, 32)
    stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_rects, chroma_rects, "raster")

    # 64-sample sides, with all-zero groups inside the region
    tus = [
        explicit_isp((0, 0, 4, 64), ISP_VERTICAL, 0b1000, 4, 16, {(3, 15): 7, (3, 0): -3}),
        explicit_isp((4, 0, 8, 64), ISP_VERTICAL, 0b0010, 8, 32, {(3, 20): 5}),
        explicit_isp((16, 0, 16, 8), ISP_HORIZONTAL, 0b1001, 16, 8, {(0, 0): 4, (3, 7): -2}),
    ]
    luma_rects = [(0, 0, 4, 64), (4, 0, 4, 64), (8, 0, 4, 64), (12, 0, 4, 64), (16, 0, 16, 8), (32, 0, 32, 8),
                  (16, 8, 16, 8), (32, 8, 32, 8), (16, 16, 16, 16), (32, 16, 32, 16), (16, 32, 16, 32),
                  (32, 32, 32, 32)]
    chroma_rects = tile_fixed(32, 32, 16, 16)
    check_tiling(luma_rects, 64, 64)
    stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "raster")

    tus = [
        explicit_isp((0, 0, 64, 4), ISP_HORIZONTAL, 0b0100, 16, 4, {(15, 2): 7}),
        explicit_isp((0, 4, 64, 8), ISP_HORIZONTAL, 0b0011, 24, 8, {(17, 1): -6, (0, 2): 3}),
        explicit_isp((0, 16, 64, 8), ISP_HORIZONTAL, 0b1000, 32, 8, {(20, 6): 2}),
        explicit_isp((0, 32, 32, 4), ISP_HORIZONTAL, 0b0001, 32, 4, {(31, 0): -4, (16, 0): 1}),
    ]
    luma_rects = [(0, 0, 64, 4), (0, 4, 64, 8), (0, 12, 64, 4), (0, 16, 64, 8), (0, 24, 64, 8), (0, 32, 32, 4),
                  (0, 36, 32, 4), (0, 40, 32, 8), (32, 32, 32, 16), (0, 48, 64, 16)]
    check_tiling(luma_rects, 64, 64)
    stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "raster")
    write_case(stream)


# Joint Cb-Cr on narrow and unaligned chroma

JOINT_TILES = [
    ((0, 0, 4, 8), "pair vertical"), ((4, 0, 4, 8), "right"), ((8, 0, 8, 8), "ternary vertical"),
    ((16, 0, 16, 4), "pair horizontal"), ((16, 4, 16, 4), "bottom"),
    ((0, 8, 4, 4), "pair vertical"), ((4, 8, 4, 4), "pair horizontal"), ((0, 12, 4, 4), "right"),
    ((4, 12, 4, 4), "bottom"), ((8, 8, 8, 8), "ternary horizontal"), ((16, 8, 16, 8), "whole"),
    ((0, 16, 8, 16), "ternary vertical"), ((8, 16, 4, 16), "pair vertical"), ((12, 16, 4, 16), "saturate"),
    ((16, 16, 8, 16), "ternary vertical"), ((24, 16, 8, 16), "right"),
]


def joint_rects(tile, pattern):
    x, y, width, height = tile
    if pattern == "pair vertical":
        return [(x, y, width // 2, height), (x + width // 2, y, width // 2, height)]
    if pattern == "pair horizontal":
        return [(x, y, width, height // 2), (x, y + height // 2, width, height // 2)]
    if pattern == "ternary vertical":
        return [(x, y, 2, height), (x + 2, y, 4, height), (x + 6, y, 2, height)]
    if pattern == "ternary horizontal":
        return [(x, y, width, 2), (x, y + 2, width, 4), (x, y + 6, width, 2)]
    if pattern == "right":
        return [(x + width - 2, y, 2, height)]
    if pattern == "bottom":
        return [(x, y + height - 2, width, 2)]
    if pattern == "saturate":
        return [(x, y, 2, height), (x + 2, y, 2, height)]
    return [tile]


def case_joint_narrow():
    rng = random.Random(7007)
    stream = NarrowStream("joint")
    check_tiling([tile for tile, _ in JOINT_TILES], 32, 32)
    for negative in (False, True):
        stream.settings(10, joint_sign_negative=negative)
        tus, luma_tiles, _ = narrow_unit(rng, [(0, 0, 32, 32)], [], 10, False, moderate_level, Mix(coded=1.0, isp=1.0))
        luma_tiles += tile_fixed(64, 64, 32, 32)[1:]
        mode = 0
        for tile, pattern in JOINT_TILES:
            for rect in joint_rects(tile, pattern):
                mode = mode % 3 + 1
                component = CR if mode == 3 else CB
                if pattern == "whole":
                    tus.append(joint_tu(rng, mode, rect, moderate_level))
                elif pattern == "saturate":
                    # saturate the coded component to show the derivation comes before the clip
                    tu = make_tu(component, *rect, SKIP, SKIP, 4, False, False, mode)
                    tus.append(explicit_tu(tu, 2, rect[3], {(0, 0): -2500, (1, 0): 2500, (0, 1): -2048,
                                                            (1, 1): 2047, (1, 9): -4097}))
                else:
                    tus.append(narrow_chroma_tu(rng, component, rect, 10, False, moderate_level, mode))
        stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_tiles, [tile for tile, _ in JOINT_TILES],
                             "raster")
    write_case(stream)


# Configuration packets right before and right after ISP groups

def case_config_narrow():
    rng = random.Random(8008)
    stream = NarrowStream("config")
    whole = [(0, 0, 64, 64)]

    # a 64x64 TU with a bit-depth change and a list rewrite right behind it
    stream.settings(8, scaling_lists=True)
    stream.scaling_write(0, random_scaling_words(rng))
    tu = new_tu(LUMA, whole[0], DCT2, DCT2, rng.randint(26, 34), False, True)
    fill_dense(rng, tu, small_dense_level)
    stream.tu(tu)
    stream.settings(10, scaling_lists=True)
    stream.scaling_write(8 * 14, random_scaling_words(rng)[:8])
    chroma_tiles = tile_fixed(32, 32, 8, 4)
    chroma_rects = []
    tus = []
    for tile in chroma_tiles:
        for rect, rects in narrow_chroma_layout(rng, tile):
            tus += chroma_tus(rng, rects, 10, True, 0.8, moderate_level, 0.2)
            chroma_rects.append(rect)
    for tu in sorted(tus, key=parse_key):
        stream.tu(tu)
    stream.unit_end(64, 64, whole, chroma_rects)

    # groups with a packet between each two, before the first and after the last
    packets = ["settings", "matrix", "dropped", "dc"]
    for unit_index in range(2):
        luma_rects = []
        groups = []
        for cell in tile_fixed(64, 64, 16, 16):
            for cu in isp_tiles(rng, cell):
                split = rng.choice(isp_splits(cu[2], cu[3]))
                sub_coded = rng.randint(1, (1 << isp_part_count(split, cu[2], cu[3])) - 1)
                groups.append(isp_cu(rng, cu, split, sub_coded, rng.randint(22, 40), unit_index == 1,
                                     moderate_level))
                luma_rects += isp_requests(cu, split)
        for index, group in enumerate(sorted(groups, key=parse_key)):
            packet = packets[(index + unit_index) % len(packets)]
            if packet == "settings":
                stream.settings(rng.choice((8, 10)), scaling_lists=rng.random() < 0.6,
                                joint_sign_negative=rng.random() < 0.5)
            elif packet == "matrix":
                identifier = rng.choice((8, 14, 20, 26))
                stream.scaling_write(8 * identifier, random_scaling_words(rng)[:8])
            elif packet == "dc":
                stream.scaling_write(224, random_scaling_words(rng)[:2])
            else:
                stream.dropped_packet(0x7E, [rng.getrandbits(64)])
            stream.tu(group, "shuffled", rng)
        stream.settings(10, scaling_lists=unit_index == 0)
        stream.unit_end(64, 64, luma_rects, tile_fixed(32, 32, 32, 32))
    write_case(stream)


# Descriptor pushes that meet at the dequantizer, with narrow TUs

def case_pushes_narrow(units=8):
    rng = random.Random(10010)
    stream = NarrowStream("pushes")
    stream.settings(10)
    small_tiles = [(0, 0, 4, 4), (4, 0, 4, 4), (0, 4, 4, 4), (4, 4, 4, 4), (8, 0, 8, 8), (0, 8, 8, 8),
                   (8, 8, 8, 8), (16, 0, 16, 16), (0, 16, 16, 16), (16, 16, 16, 16)]
    last_tiles = [(32, 32, 16, 16), (48, 32, 16, 16), (32, 48, 16, 16), (48, 48, 16, 16)]
    for unit_index in range(units):
        luma_rects = [(32, 0, 32, 32), (0, 32, 32, 32)] + last_tiles

        # start with a one-group TU or a one-group ISP CU
        if unit_index % 2:
            tus = [isp_cu(rng, (0, 0, 8, 4), ISP_HORIZONTAL, 0b01, 30, False, small_dense_level, full=True)]
            luma_rects.append((0, 0, 8, 4))
            tiles = small_tiles[2:]
        else:
            tus = [full_region_tu(rng, (0, 0, 4, 4), DCT2, 1, 1)]
            luma_rects.append((0, 0, 4, 4))
            tiles = small_tiles[1:]
        mix = Mix(coded=0.5, isp=0.4, sbt=0.2, narrow=1.0)
        more, rects, _ = narrow_unit(rng, tiles, [], 10, False, moderate_level, mix)
        tus += more
        luma_rects += rects

        # chroma in the first three quadrants, so that the last luma TU ends the unit
        chroma_rects = [(16, 16, 16, 16)]
        for tile in ((0, 0, 16, 16), (16, 0, 16, 16), (0, 16, 16, 16)):
            for rect, rects in narrow_chroma_layout(rng, tile):
                tus += chroma_tus(rng, rects, 10, False, 0.6, moderate_level, 0.1)
                chroma_rects.append(rect)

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
        check_tiling(luma_rects, 64, 64)
        stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_rects, chroma_rects, "raster")
    write_case(stream)


# Two streams around a reset, with ISP groups in flight when it comes

def case_reset_narrow():
    rng = random.Random(9009)

    # stream A leaves every setting away from its reset value, and its second
    # unit, which fills while the first one retires, is all ISP groups
    first = NarrowStream("reset_a")
    first.settings(8, scaling_lists=True, joint_sign_negative=True)
    first.scaling_write(0, random_scaling_words(rng))
    for unit_index in range(3):
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.4)
        if unit_index == 1:
            luma_tiles = tile_fixed(64, 64, 16, 16)
            mix = Mix(coded=0.9, joint=0.3, isp=1.0, narrow=0.5)
        else:
            luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
            mix = Mix(coded=0.5, joint=0.4, isp=0.2, sbt=0.1, narrow=0.4)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, 8, True, moderate_level, mix)
        first.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "raster")
    write_case(first)

    # stream B relies on the reset values: 10 bits, lists off, CSign +1
    second = NarrowStream("reset_b")
    for _ in range(2):
        luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.7)
        mix = Mix(coded=0.5, joint=0.4, isp=0.3, sbt=0.1, narrow=0.6)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, 10, False, moderate_level, mix)
        second.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "raster")
    write_case(second)


# Every pattern of coded sub-partitions in a slot that the previous TU left
# nonzero

class Bin:
    def __init__(self, width, height):
        self.free = [(0, 0, width, height)]

    def copy(self):
        other = Bin(0, 0)
        other.free = list(self.free)
        return other

    # Take the smallest free rectangle that fits and cut the rest along the
    # longer leftover side
    def place(self, width, height):
        fits = [rect for rect in self.free if width <= rect[2] and height <= rect[3]]
        if not fits:
            return None
        x, y, free_width, free_height = min(fits, key=lambda rect: (rect[2] * rect[3], rect[1], rect[0]))
        self.free.remove((x, y, free_width, free_height))
        if free_width - width > free_height - height:
            self.free += [(x + width, y, free_width - width, free_height), (x, y + height, width, free_height - height)]
        else:
            self.free += [(x + width, y, free_width - width, height), (x, y + height, free_width, free_height - height)]
        self.free = [rect for rect in self.free if rect[2] and rect[3]]
        return x, y

    def rest(self):
        return [piece for rect in self.free for piece in power_of_two_rects(*rect)]


def next_power_of_two(value):
    return 1 << (value - 1).bit_length()


class IspUnit:
    def __init__(self):
        self.luma = Bin(64, 64)
        self.chroma = Bin(32, 32)
        self.chroma_rects = []
        self.open_cr = []
        self.chunks = []

    def snapshot(self):
        return self.luma.copy(), self.chroma.copy(), list(self.chroma_rects), list(self.open_cr)

    def restore(self, saved):
        self.luma, self.chroma, self.chroma_rects, self.open_cr = saved[0], saved[1], list(saved[2]), list(saved[3])

    # A filler goes into Cr beside a Cb filler of its shape, into a new
    # chroma rectangle, or into luma
    def place_filler(self, width, height):
        for rect in self.open_cr:
            if rect[2:] == (width, height):
                self.open_cr.remove(rect)
                return CR, rect
        if width <= 32 and height <= 32:
            spot = self.chroma.place(width, height)
            if spot:
                rect = (*spot, width, height)
                self.chroma_rects.append(rect)
                self.open_cr.append(rect)
                return CB, rect
        spot = self.luma.place(width, height)
        return (LUMA, (*spot, width, height)) if spot else None


def isp_pair(rng, unit, pair, dep_quant):
    saved = unit.snapshot()
    chunk = []
    for split, size, pattern in pair:
        cu = isp_cu(rng, (0, 0, *size), split, pattern, rng.randint(18, 45), dep_quant, moderate_level)
        spot = unit.luma.place(*size)
        filler_place = unit.place_filler(*(max(4, next_power_of_two(side)) for side in cu.region_samples()))
        if spot is None or filler_place is None:
            unit.restore(saved)
            return False
        cu.x = spot[0] // 4
        cu.y = spot[1] // 4
        component, rect = filler_place
        filler = new_tu(component, rect, DCT2, DCT2, rng.randint(26, 36), True, False)
        fill_dense(rng, filler, small_dense_level)
        chunk.append((cu, filler, (*spot, *size), split))
    unit.chunks.append(chunk)
    return True


def case_isp():
    rng = random.Random(11011)
    stream = NarrowStream("isp")
    stream.scaling_write(0, random_scaling_words(rng))
    items = []
    for split, sizes in ((ISP_VERTICAL, ISP_VERTICAL_SIZES), (ISP_HORIZONTAL, ISP_HORIZONTAL_SIZES)):
        for size in sizes:
            for pattern in range(1, 1 << isp_part_count(split, *size)):
                items.append((split, size, pattern))

    # pair neighbours of the list, since a CU 64 wide and one 64 tall never
    # share a unit
    pairs = [items[index:index + 2] for index in range(0, len(items), 2)]
    rng.shuffle(pairs)

    unit_index = 0
    while pairs:
        unit = IspUnit()
        pairs = [pair for pair in pairs if not isp_pair(rng, unit, pair, unit_index % 3 == 1)]
        if not unit.chunks:
            raise ValueError("an ISP pair fits into no unit")

        # lists on in every other unit, and 8 bits in every third
        stream.settings(8 if unit_index % 3 == 2 else 10, scaling_lists=unit_index % 2 == 1)
        order = ("raster", "shuffled", "reverse scan")[unit_index % 3]
        luma_rects = unit.luma.rest()
        for chunk in unit.chunks:
            for _, filler, _, _ in chunk:
                stream.tu(filler, order, rng)
                if filler.component == LUMA:
                    luma_rects.append((filler.left, filler.top, filler.width, filler.height))
            for cu, _, tile, split in chunk:
                stream.tu(cu, order, rng)
                luma_rects += isp_requests(tile, split)
        chroma_rects = unit.chroma_rects + unit.chroma.rest()
        check_tiling(luma_rects, 64, 64)
        check_tiling(chroma_rects, 32, 32)
        stream.unit_end(64, 64, luma_rects, chroma_rects)
        unit_index += 1
    check_slot_history(stream)
    print(f"  {len(items)} ISP CUs, each two TUs behind a dense TU in {unit_index} units")
    write_case(stream)


# Coefficient slots alternate TU by TU, so the TU two headers before each CU
# last used its slot. That TU must have written a nonzero level at every
# position of the CU's coded region.
def check_slot_history(stream):
    headers = [decode_header(data) for kind, data, _, _ in stream.beats if kind == KIND_HEADER]
    for index, tu in enumerate(headers):
        if not tu.isp:
            continue
        columns, rows = tu.region_samples()
        before_columns, before_rows = headers[index - 2].region_samples() if index >= 2 else (0, 0)
        if index < 2 or headers[index - 2].isp or before_columns < columns or before_rows < rows:
            raise ValueError(f"ISP CU {index} does not follow a dense TU in its coefficient slot")


CASES_2_0 = {
    "workload": case_workload_narrow,
    "mixed": case_mixed_narrow,
    "scaling": case_scaling_narrow,
    "slowrecon": case_slowrecon_narrow,
    "edgeunits": case_edgeunits_narrow,
    "codedgroups": case_codedgroups_narrow,
    "joint": case_joint_narrow,
    "config": case_config_narrow,
    "pushes": case_pushes_narrow,
    "reset": case_reset_narrow,
    "isp": case_isp,
}


# Release 2.1 streams

# A release 2.1 reconstruction requests every chroma TU at least 4 wide, at an
# x that is a multiple of 4, that is 2 tall or lies at a y of 2 mod 4, on its
# own and in the order of prediction. Only 2-wide and x-offset TUs keep the
# smallest rectangle around them.
ROW_KINDS = ["new-form requests", "chroma TUs requested alone", "of them 2 tall", "at a y of 2 mod 4",
             "with LFNST", "intra and inter TUs one above the other", "rectangles at a y of 2 around 2-wide TUs",
             "8x8 tiles of intra 8x2, two intra 4x4 and inter 8x2"]


class RowStream(NarrowStream):
    def __init__(self, name):
        super().__init__(name)
        self.alone = []
        self.row_kinds = dict.fromkeys(ROW_KINDS, 0)

    def required_rows(self):
        return ROW_KINDS

    def tu(self, tu, order="raster", rng=None):
        super().tu(tu, order, rng)
        area = (tu.left, tu.top, tu.width, tu.height)
        if not requested_alone(tu.component, *area):
            return
        self.alone.append((tu.component, area, tu.intra))
        self.row_kinds["chroma TUs requested alone"] += 1
        self.row_kinds["of them 2 tall"] += tu.height == 2
        self.row_kinds["at a y of 2 mod 4"] += tu.top % 4 == 2
        self.row_kinds["with LFNST"] += tu.already_scaled

    # Chroma entries are (rectangle, tile) in prediction order inside each
    # tile, and the tiles go in z-order as in release 2.0
    def unit_end(self, width, height, luma_tiles, chroma_tiles, segment_start=False):
        self.beats.append((KIND_UNIT_END, (width // 4) | ((height // 4) << 5), 0, True))
        chroma_rects = [rect for rect, _ in sorted(chroma_tiles, key=lambda entry: tile_key(entry[1]))]
        self.check_rows(chroma_rects)
        luma = [(LUMA, tile) for tile in sorted(luma_tiles, key=tile_key)]
        chroma = [(component, rect) for rect in chroma_rects for component in (CB, CR)]
        order = luma + chroma
        for index, (component, rect) in enumerate(order):
            inside = sum(overlap_area(rect, area) for covered, area in self.covered if covered == component)
            if 0 < inside < rect[2] * rect[3]:
                self.kinds["requests with uncovered samples"] += 1
            self.requests.append({
                "word": encode_rectangle(component, *rect),
                "unit_first": index == 0,
                "segment_first": index == 0 and segment_start,
                "coded": inside > 0,
                "samples": rect[2] * rect[3],
            })
        self.covered = []
        self.alone = []
        self.units += 1

    def check_rows(self, chroma_rects):
        requested = set(chroma_rects)
        for component, area, _ in self.alone:
            if area not in requested:
                raise ValueError(f"{self.name}: chroma TU {area} of component {component} is not requested alone")
        for rect in chroma_rects:
            if new_form(rect):
                self.row_kinds["new-form requests"] += 2
            if rect[1] % 4 and any(area[2] == 2 and overlap_area(rect, area)
                                   for component, area in self.covered if component != LUMA):
                self.row_kinds["rectangles at a y of 2 around 2-wide TUs"] += 1
        for component, upper, upper_intra in self.alone:
            for other, lower, lower_intra in self.alone:
                if (other == component and upper[1] + upper[3] == lower[1] and upper_intra != lower_intra
                        and upper[0] < lower[0] + lower[2] and lower[0] < upper[0] + upper[2]):
                    self.row_kinds["intra and inter TUs one above the other"] += 1

        # count 8x8 tiles of the mixed split of a P slice, in each component
        intra_of = {(component, area): intra for component, area, intra in self.alone}
        for component, (x, y, width, height), intra in self.alone:
            parts = {(x, y, 8, 2): True, (x, y + 2, 4, 4): True, (x + 4, y + 2, 4, 4): True, (x, y + 6, 8, 2): False}
            if (width, height) == (8, 2) and all(intra_of.get((component, area)) is kind
                                                 for area, kind in parts.items()):
                self.row_kinds["8x8 tiles of intra 8x2, two intra 4x4 and inter 8x2"] += 1


def new_form(rect):
    return rect[3] == 2 or rect[1] % 4 == 2


def new_form_request(word):
    component, *rect = request_rectangle(word)
    return component != LUMA and new_form(rect)


# The rows of an 8-tall chroma tile as a horizontal ternary split gives them
# (2, 4 and 2 rows), the middle band whole, halved or, in inter CUs, in 2-wide
# TUs, and a 4-tall tile as two 2-row TUs. Every TU is (area, intra, LFNST).
# The dual tree codes intra chroma, which can carry LFNST where it is at
# least 4x4, and a P slice mixes intra and inter CUs.
def row_layout(rng, tile, dual, middle=None, wanted=None):
    x, y, width, height = tile
    if height > 8 or (width > 8 and (wanted or rng.random() < 0.3)):
        if width > height or (width == height and rng.random() < 0.5):
            halves = [(x, y, width // 2, height), (x + width // 2, y, width // 2, height)]
        else:
            halves = [(x, y, width, height // 2), (x, y + height // 2, width, height // 2)]
        return [entry for half in halves for entry in row_layout(rng, half, dual, wanted=wanted)]

    def part(area, lfnst=False):
        intra = dual or rng.random() < 0.5
        return [(area, intra, lfnst and dual and rng.random() < 0.6)]

    if height == 4:
        return [((x, y, width, 2), part((x, y, width, 2))), ((x, y + 2, width, 2), part((x, y + 2, width, 2)))]

    # a P-slice split seen in ordinary streams: intra 8x2, two intra 4x4, inter 8x2
    top = (x, y, width, 2)
    bottom = (x, y + 6, width, 2)
    if not dual and width == 8 and middle is None:
        if wanted:
            middle = wanted.pop(0)
        elif rng.random() < 0.5:
            middle = "intra and inter"
    if middle == "intra and inter":
        return [(top, [(top, True, False)]), ((x, y + 2, 4, 4), [((x, y + 2, 4, 4), True, False)]),
                ((x + 4, y + 2, 4, 4), [((x + 4, y + 2, 4, 4), True, False)]), (bottom, [(bottom, False, False)])]
    if middle == "dual tree LFNST":
        bands = [(left, y + 2, width // 2, 4) for left in (x, x + width // 2)]
        return [(top, [(top, True, False)])] + [(band, [(band, True, True)]) for band in bands] + \
            [(bottom, [(bottom, True, False)])]

    if middle is None:
        choices = ["whole"] + (["halves"] if width >= 8 else []) + (["2-wide"] * 2 if not dual and width <= 8 else [])
        middle = rng.choice(choices)
    layout = [(top, part(top))]
    if middle == "whole":
        band = (x, y + 2, width, 4)
        layout.append((band, part(band, True)))
    elif middle == "halves":
        for left in (x, x + width // 2):
            band = (left, y + 2, width // 2, 4)
            layout.append((band, part(band, True)))
    else:
        for left in range(x, x + width, 4):
            band = (left, y + 2, 4, 4)
            if width == 8 and left == x and rng.random() < 0.5:
                layout.append((band, part(band)))
            else:
                layout.append((band, [((left, y + 2, 2, 4), False, False), ((left + 2, y + 2, 2, 4), False, False)]))
    layout.append((bottom, part(bottom)))
    return layout


# Requests of a release 2.0 chroma rectangle under the release 2.1 rule: each
# TU that is requested alone, and the rows between them as rectangles of
# their own. Such TUs span the rectangle's width in every 2.0 layout.
def rows_apart(request, areas):
    x, y, width, height = request
    alone = [area for area in areas if requested_alone(CB, *area)]
    if not alone:
        return [(request, [(area, False, False) for area in areas])]
    if any(area[0] != x or area[2] != width for area in alone):
        raise ValueError(f"a TU requested alone does not span the rectangle {request}")
    rects = list(alone)
    band = None
    for row in range(y, y + height + 1):
        free = row < y + height and not any(area[1] <= row < area[1] + area[3] for area in alone)
        if free and band is None:
            band = row
        elif not free and band is not None:
            rects += power_of_two_rects(x, band, width, row - band)
            band = None
    layout = []
    for rect in sorted(rects, key=lambda rect: (rect[1], rect[0])):
        inside = [(area, False, False) for area in areas if overlap_area(rect, area)]
        layout.append((rect, inside))
    return layout


def row_tus(rng, layout, bit_depth, dep_quant, draw, coded, joint):
    tus = []
    for _, parts in layout:
        for area, intra, lfnst in parts:
            if not lfnst and rng.random() < joint:
                mode = rng.randint(1, 3)
                tus.append(narrow_chroma_tu(rng, CR if mode == 3 else CB, area, bit_depth, dep_quant, draw, mode, intra))
                continue
            for component in (CB, CR):
                if rng.random() >= coded:
                    continue
                if lfnst:
                    tu = make_tu(component, *area, DCT2, DCT2, random_qp(rng, bit_depth, False), True, dep_quant)
                    tu.already_scaled = True
                    fill_already_scaled(rng, tu)
                    tus.append(tu)
                else:
                    tus.append(narrow_chroma_tu(rng, component, area, bit_depth, dep_quant, draw, 0, intra))
    return tus


# One chroma tile of a release 2.1 unit: the wanted row patterns in P-slice
# 8x8 tiles with every TU coded, split rows, the narrow layouts of release 2.0
# under the 2.1 rule, or a plain TU
def row_chroma_tile(rng, tile, bit_depth, dep_quant, draw, mix):
    if mix.wanted and min(tile[2], tile[3]) >= 8:
        layout = row_layout(rng, tile, False, wanted=mix.wanted)
        return row_tus(rng, layout, bit_depth, dep_quant, draw, 1.0, 0.0), [request for request, _ in layout]
    choice = rng.random()
    if choice < mix.rows:
        layout = row_layout(rng, tile, rng.random() < 0.4)
    elif choice < mix.rows + mix.narrow:
        # keep the z-order of the 2.0 rectangles, and the rows inside each from the top
        parts = [(tile_key(request), entry) for request, areas in narrow_chroma_layout(rng, tile)
                 for entry in rows_apart(request, areas)]
        layout = [entry for _, entry in sorted(parts, key=lambda part: part[0])]
    else:
        tus = []
        if rng.random() < mix.joint:
            mode = rng.randint(1, 3)
            tus.append(random_tu(rng, CR if mode == 3 else CB, tile, bit_depth, dep_quant, draw, mode))
        else:
            for component in (CB, CR):
                if rng.random() < mix.coded:
                    tus.append(random_tu(rng, component, tile, bit_depth, dep_quant, draw))
        return tus, [tile]
    tus = row_tus(rng, layout, bit_depth, dep_quant, draw, mix.coded, mix.joint)
    return tus, [request for request, _ in layout]


def case_mixed_rows():
    rng = random.Random(2002)
    stream = RowStream("mixed")
    luma_shapes = every_shape(64)
    chroma_shapes = every_shape(32)
    for unit_index, bit_depth in enumerate([8, 10, 8, 10, 10, 8]):
        stream.settings(bit_depth, joint_sign_negative=rng.random() < 0.5)
        if unit_index == 3:
            stream.dropped_packet(0x5A, [rng.getrandbits(64) for _ in range(3)])
        luma_placed, luma_filler, luma_shapes = pack_shapes(rng, 64, 64, luma_shapes, 64, 0.85)
        chroma_placed, chroma_filler, chroma_shapes = pack_shapes(rng, 32, 32, chroma_shapes, 32, 0.7)
        wanted = ["intra and inter", "2-wide", "dual tree LFNST"] if unit_index in (0, 3) else []
        mix = Mix(coded=0.7, joint=0.2, isp=0.2, sbt=0.1, narrow=0.25, rows=0.2, wanted=wanted)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_placed + luma_filler, chroma_placed + chroma_filler,
                                                    bit_depth, rng.random() < 0.5, wide_level, mix,
                                                    chroma_tile=row_chroma_tile)
        stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "shuffled", rng)
    write_case(stream)


def case_slowrecon_rows():
    rng = random.Random(4004)
    stream = RowStream("slowrecon")
    stream.settings(10)
    for unit_index, cu_height in enumerate((64, 32, 16, 8, 64)):
        column = 16 * rng.randint(0, 3)
        isp_tus = []
        isp_rects = []
        for tile in tile_fixed(16, 64, 8, cu_height):
            cu = (column + tile[0], tile[1], 8, cu_height)
            isp_tus.append(isp_cu(rng, cu, ISP_VERTICAL, rng.randint(1, 15), rng.randint(22, 40), True,
                                  moderate_level))
            isp_rects += isp_requests(cu, ISP_VERTICAL)

        luma_tiles = []
        if column:
            split_area(rng, 0, 0, column, 64, 32, 0.6, luma_tiles)
        if column < 48:
            split_area(rng, column + 16, 0, 48 - column, 64, 32, 0.6, luma_tiles)
        chroma_tiles = tile_random(rng, 32, 32, 16, 0.4)
        wanted = ["intra and inter", "2-wide", "dual tree LFNST"] if unit_index == 1 else []
        mix = Mix(coded=0.5, isp=0.15, sbt=0.1, narrow=0.1, rows=0.1, wanted=wanted)
        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, 10, True, moderate_level, mix,
                                                    chroma_tile=row_chroma_tile)
        stream.unit_with_tus(sorted(tus + isp_tus, key=parse_key), 64, 64, luma_rects + isp_rects, chroma_rects,
                             "raster")
    write_case(stream)


# Lay out a unit's chroma from fixed tiles, every TU coded, and random tiles
# elsewhere
def rows_with_fixed_tiles(rng, fixed, rest, bit_depth, dep_quant, mix):
    tus = []
    entries = []
    for tile, layout in fixed:
        tus += row_tus(rng, layout, bit_depth, dep_quant, moderate_level, 1.0, 0.0)
        entries += [(request, tile) for request, _ in layout]
    for piece in rest:
        for tile in tile_random_in(rng, piece):
            more, rects = row_chroma_tile(rng, tile, bit_depth, dep_quant, moderate_level, mix)
            tus += more
            entries += [(rect, tile) for rect in rects]
    return tus, entries


def tile_random_in(rng, piece):
    tiles = []
    split_area(rng, *piece, 16, 0.5, tiles)
    return tiles


# The testbench asserts reset once a quarter of reset_a's residual beats have
# left, and presents reset_b's first request in the first cycle after it.
def check_reset_points(first, second):
    counts = [request["samples"] // 4 for request in first.requests]
    target = sum(counts) // 4 - 1
    start = 0
    for index, count in enumerate(counts):
        if start + count > target:
            break
        start += count
    word = first.requests[index]["word"]
    if not new_form_request(word) or target == start + count - 1:
        raise ValueError(f"reset_a: residual beat {target}, where the reset comes, is not inside a new-form request")
    component, left, top, width, height = request_rectangle(word)
    print(f"  reset after residual beat {target}, beat {target - start + 1} of {count} of request {index} "
          f"(component {component}, {width}x{height} at ({left}, {top}))")


def case_reset_rows():
    rng = random.Random(9009)

    # Stream A leaves every setting away from its reset value, and its second
    # unit is all ISP groups. The 56x56 corner unit at the end sets the count
    # of residual beats, so that the reset comes inside the Cb request of the
    # second 8x4 LFNST TU of unit 0.
    first = RowStream("reset_a")
    first.settings(8, scaling_lists=True, joint_sign_negative=True)
    first.scaling_write(0, random_scaling_words(rng))
    mix = Mix(coded=0.5, joint=0.4, isp=0.2, sbt=0.1, narrow=0.3, rows=0.4)
    for unit_index, size in enumerate((64, 64, 56)):
        chroma_rest = [(0, 0, size // 2, size // 2)]
        if unit_index == 1:
            luma_tiles = tile_fixed(64, 64, 16, 16)
            unit_mix = Mix(coded=0.9, joint=0.3, isp=1.0, narrow=0.5, rows=0.3)
        else:
            luma_tiles = tile_random(rng, size, size, 32, 0.6)
            unit_mix = mix
        tus, luma_rects, _ = narrow_unit(rng, luma_tiles, [], 8, True, moderate_level, unit_mix)
        fixed = []
        if unit_index == 0:
            fixed = [((0, 0, 16, 8), row_layout(rng, (0, 0, 16, 8), True, "dual tree LFNST")),
                     ((0, 8, 8, 8), row_layout(rng, (0, 8, 8, 8), False, "2-wide")),
                     ((8, 8, 8, 8), row_layout(rng, (8, 8, 8, 8), False, "intra and inter"))]
            chroma_rest = [(16, 0, 16, 16), (0, 16, 32, 16)]
        more, chroma_rects = rows_with_fixed_tiles(rng, fixed, chroma_rest, 8, True, unit_mix)
        first.unit_with_tus(sorted(tus + more, key=parse_key), size, size, luma_rects, chroma_rects, "raster")
    write_case(first)

    # stream B relies on the reset values
    second = RowStream("reset_b")
    for unit_index in range(2):
        luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
        unit_mix = Mix(coded=0.5, joint=0.4, isp=0.3, sbt=0.1, narrow=0.4, rows=0.4)
        tus, luma_rects, _ = narrow_unit(rng, luma_tiles, [], 10, False, moderate_level, unit_mix)
        fixed = []
        rest = [(0, 0, 32, 32)]
        if unit_index == 0:
            fixed = [((0, 0, 8, 8), row_layout(rng, (0, 0, 8, 8), False, "intra and inter")),
                     ((8, 0, 8, 8), row_layout(rng, (8, 0, 8, 8), False, "2-wide"))]
            rest = [(0, 8, 16, 8), (16, 0, 16, 16), (0, 16, 32, 16)]
        more, chroma_rects = rows_with_fixed_tiles(rng, fixed, rest, 10, False, unit_mix)
        second.unit_with_tus(sorted(tus + more, key=parse_key), 64, 64, luma_rects, chroma_rects, "raster")
    write_case(second)
    check_reset_points(first, second)


CASES_2_1 = dict(CASES_2_0, workload=case_workload_current, mixed=case_mixed_rows, slowrecon=case_slowrecon_rows,
                 reset=case_reset_rows)


# Throughput of release 2.1 requests

# Of the workload's segments only three kinds hold chroma TUs that a release
# 2.1 reconstruction requests on their own: inter 8x4 CUs (4x2 chroma at a y
# of 0 and 2), the horizontal regions of the ternary 16x16 splits (8x2, 8x4 at
# a y of 2, 8x2) and the horizontal SBT 8x8 CUs (a coded 4x2 and an uncoded
# 4x2). Every other segment requests the same rectangles as before. The P-slice
# split of a 16x16 node (intra 16x4, two intra 8x8, inter 16x4) adds the case
# that release 2.1 was made for, two 4x4 chroma TUs side by side at a y of 2.
THROUGHPUT_ROW_SEGMENTS = ["inter 8x4", "ternary 16x16", "SBT 8x8", "P-slice split 16x16"]


class ThroughputStream(RowStream):
    def required_kinds(self):
        return ["chroma TUs with a side of 2", "TUs at an offset of 2"]

    def required_rows(self):
        return ["new-form requests", "chroma TUs requested alone", "of them 2 tall", "at a y of 2 mod 4",
                "intra and inter TUs one above the other", "8x8 tiles of intra 8x2, two intra 4x4 and inter 8x2"]


# A unit of 16x16 P-slice splits: luma as intra 16x4, two intra 8x8 and inter
# 16x4, each 8x8 chroma tile as intra 8x2, two intra 4x4 and inter 8x2
def workload_split_unit(rng, stream, chroma_only, first):
    tus = []
    luma_rects = []
    chroma_rects = []
    for x, y, _, _ in tile_fixed(64, 64, 16, 16):
        parts = [((x, y, 16, 4), True), ((x, y + 4, 8, 8), True), ((x + 8, y + 4, 8, 8), True),
                 ((x, y + 12, 16, 4), False)]
        luma_rects += [part for part, _ in parts]
        if not chroma_only:
            for part, intra in parts:
                horizontal = implicit_transform(part[2]) if intra else DCT2
                vertical = implicit_transform(part[3]) if intra else DCT2
                tu = new_tu(LUMA, part, horizontal, vertical, rng.randint(36, 42), intra, True)
                fill_dense(rng, tu, small_dense_level)
                tus.append(tu)
        chroma_tile = (x // 2, y // 2, 8, 8)
        for rect, areas in row_layout(rng, chroma_tile, False, "intra and inter"):
            chroma_rects.append((rect, chroma_tile))
            for area, intra, _ in areas:
                for component in (CB, CR):
                    tu = make_tu(component, *area, DCT2, DCT2, rng.randint(36, 42), intra, True)
                    fill_narrow(rng, tu, small_dense_level, full=True)
                    tus.append(tu)
    stream.unit_with_tus(sorted(tus, key=parse_key), 64, 64, luma_rects, chroma_rects, "reverse scan", rng,
                         segment_start=first)


# The testbench measures a case named workload, so the set keeps that name
def case_workload_rows(units_per_segment=5):
    rng = random.Random(1001)
    stream = ThroughputStream("workload")
    stream.settings(10)
    print("  segments, with the coded samples, requests and new-form requests of a unit:")
    index = 0
    for kind in THROUGHPUT_ROW_SEGMENTS:
        for chroma_only in (False, True):
            for unit_index in range(units_per_segment):
                start = len(stream.requests)
                if kind == "P-slice split 16x16":
                    workload_split_unit(rng, stream, chroma_only, unit_index == 0)
                else:
                    workload_inter_unit(rng, stream, kind, chroma_only, unit_index == 0, apart=True)

            # report the last unit, which is like the others
            requests = stream.requests[start:]
            samples = sum(request["samples"] for request in requests if request["coded"])
            new_forms = sum(new_form_request(request["word"]) for request in requests)
            name = f"{kind}, {'chroma alone' if chroma_only else 'every component'}"
            print(f"    segment {index}: {name}; {samples} samples, {len(requests)} requests, {new_forms} new-form")
            index += 1
    write_case(stream)


CASES_THROUGHPUT_2_1 = {"workload": case_workload_rows}


# Throughput of narrow chroma with chroma alone coded

# Each segment is an inter kind and whether its CUs are sent one by one. The
# last four are the workload's narrow inter kinds, sent in parse order as the
# workload sends them.
CHROMA_ALONE_SEGMENTS = [("ternary vertical 16x16", True), ("ternary vertical 16x32", True),
                         ("ternary vertical 16x64", True), ("ternary horizontal 16x16", True), ("inter 4x16", True),
                         ("inter 4x32", True), ("inter 4x64", True)]
CHROMA_ALONE_SEGMENTS += [(kind, False) for kind in NARROW_INTER_SEGMENTS]


class InterStream(NarrowStream):
    def required_kinds(self):
        return ["chroma TUs with a side of 2", "TUs at an offset of 2"]


# The testbench measures a case named workload, so the set keeps that name
def case_workload_chroma(units_per_segment=5):
    rng = random.Random(1001)
    stream = InterStream("workload")
    stream.settings(10)
    print("  segments, with the coded samples and TUs of a unit:")
    for index, (kind, by_cu) in enumerate(CHROMA_ALONE_SEGMENTS):
        workload_inter_segment(rng, stream, kind, True, units_per_segment, index, by_cu=by_cu)
    write_case(stream)


CASES_THROUGHPUT_CHROMA = {"workload": case_workload_chroma}


# Throughput of fully coded inter streams whose luma takes explicit MTS

# Each segment is an inter kind whose luma TUs are at most 32x32, and whether
# its CUs are sent one by one: the workload's tall kinds that MTS allows, sent
# CU by CU as the workload sends them, the vertical ternary split of 16x16
# regions, and the workload's narrow inter kinds, sent in parse order. SBT CUs
# take DST-VII and DCT-VIII in the workload already.
MTS_SEGMENTS = [("inter 4x16", True), ("inter 4x32", True), ("ternary vertical 16x16", True),
                ("ternary vertical 16x32", True), ("inter 4x8", False), ("inter 8x4", False),
                ("ternary 16x16", False)]


def case_workload_mts(units_per_segment=5):
    rng = random.Random(1001)
    stream = InterStream("workload")
    stream.settings(10)
    print("  segments, with the coded samples and TUs of a unit:")
    for index, (kind, by_cu) in enumerate(MTS_SEGMENTS):
        workload_inter_segment(rng, stream, kind, False, units_per_segment, index, by_cu=by_cu, mts=True)
    write_case(stream)


CASES_THROUGHPUT_MTS = {"workload": case_workload_mts}


# 4:0:0 pictures

MONO_KINDS = ["4:0:0 units", "4:2:0 units", "4:0:0 units at an edge", "bit 11 set right behind a unit-end beat",
              "bit 11 cleared right behind a unit-end beat", "bit 11 set right behind a unit-end beat on an idle pipeline",
              "bit 11 cleared right behind a unit-end beat on an idle pipeline", "chroma requests in 4:0:0 units",
              "dummy chroma requests for 4:0:0 units at an edge", "requests answered from another unit's store"]


# A stream in which a request may be answered by another unit than the one it
# was made for. The model decides which unit answers, and the first request
# that a unit answers marks that unit for the testbench.
class MonoStream(NarrowStream):
    def __init__(self, name, required=()):
        super().__init__(name)
        self.monochrome = False
        self.mono_kinds = dict.fromkeys(MONO_KINDS, 0)
        self.required_mono = list(required)
        self.unit_formats = []
        self.unit_sizes = []
        self.answered = 0

    def required_kinds(self):
        return []

    def settings(self, bit_depth, scaling_lists=False, joint_sign_negative=False, monochrome=False):
        if monochrome != self.monochrome and self.beats and self.beats[-1][0] == KIND_UNIT_END:
            self.mono_kinds[f"bit 11 {'set' if monochrome else 'cleared'} right behind a unit-end beat"] += 1

            # A settings packet just ahead of the unit-end beat was taken on an empty pipeline
            if len(self.beats) > 1 and self.beats[-2][0] == KIND_CONFIGURATION:
                self.mono_kinds[f"bit 11 {'set' if monochrome else 'cleared'} right behind a unit-end beat"
                                " on an idle pipeline"] += 1
        super().settings(bit_depth, scaling_lists, joint_sign_negative, monochrome)
        self.monochrome = monochrome

    def close_unit(self, width, height):
        if self.monochrome:
            self.mono_kinds["4:0:0 units"] += 1
            if width < 64 or height < 64:
                self.mono_kinds["4:0:0 units at an edge"] += 1
        else:
            self.mono_kinds["4:2:0 units"] += 1
        self.unit_formats.append(self.monochrome)
        self.unit_sizes.append((width, height))

    def unit_end(self, width, height, luma_tiles, chroma_tiles, segment_start=False):
        if self.monochrome and chroma_tiles:
            raise ValueError(f"{self.name}: a 4:0:0 unit with chroma requests must list them one by one")
        start = len(self.requests)
        self.close_unit(width, height)
        super().unit_end(width, height, luma_tiles, chroma_tiles, segment_start)
        for request in self.requests[start:]:
            request["unit"] = self.units - 1

    # Close a unit whose requests follow one by one
    def unit_end_alone(self, width, height):
        self.close_unit(width, height)
        self.beats.append((KIND_UNIT_END, (width // 4) | ((height // 4) << 5), 0, True))
        self.covered = []
        self.units += 1

    def request(self, unit, component, rect):
        x, y, width, height = rect
        if component != LUMA and self.unit_formats[unit] and self.unit_sizes[unit] != (64, 64):
            self.mono_kinds["dummy chroma requests for 4:0:0 units at an edge"] += 1
        self.requests.append({"word": encode_request(component, x // 4, y // 4, log2(width), log2(height)),
                              "unit_first": False, "segment_first": False, "coded": None,
                              "samples": width * height, "unit": unit})

    def mark_unit(self, request, unit, previous):
        if unit is not previous:
            self.answered += 1
        request["unit_first"] = unit is not previous
        if request["coded"] is None or request["unit"] != self.answered - 1:
            request["coded"] = None
        if request["unit"] != self.answered - 1:
            self.mono_kinds["requests answered from another unit's store"] += 1
        if unit is not None and unit.monochrome and request["word"] & 3:
            self.mono_kinds["chroma requests in 4:0:0 units"] += 1


def mono_unit(rng, stream, width, height, bit_depth, dep_quant, mix):
    luma_tiles = tile_random(rng, width, height, 32, 0.6)
    tus, luma_rects, _ = narrow_unit(rng, luma_tiles, [], bit_depth, dep_quant, moderate_level, mix)
    stream.unit_with_tus(tus, width, height, luma_rects, [], "raster")


def chroma_unit(rng, stream, bit_depth, dep_quant):
    luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
    chroma_tiles = tile_random(rng, 32, 32, 16, 0.5)
    tus = random_unit_tus(rng, luma_tiles, chroma_tiles, bit_depth, dep_quant, 0.7, moderate_level, 0.2,
                          forced_chroma=chroma_tiles[:2])
    stream.unit_with_tus(tus, 64, 64, luma_tiles, chroma_tiles, "raster")


# A whole 4:0:0 unit of four 32x32 luma TUs, requested apart
QUARTERS = tile_fixed(64, 64, 32, 32)


def quarter_unit(rng, stream, bit_depth, dep_quant):
    tus = random_unit_tus(rng, QUARTERS, [], bit_depth, dep_quant, 0.9, moderate_level, forced_luma=QUARTERS[:1])
    for tu in tus:
        stream.tu(tu)
    stream.unit_end_alone(64, 64)
    return stream.units - 1


# A 4:0:0 unit of the given luma TU tiles, requested apart
def tiled_unit(rng, stream, tiles, width, height):
    tus = random_unit_tus(rng, tiles, [], 10, False, 0.9, moderate_level, forced_luma=tiles[:1])
    for tu in tus:
        stream.tu(tu)
    stream.unit_end_alone(width, height)
    return stream.units - 1


# A unit whose unit-end beat meets an empty pipeline. A settings packet that
# keeps every setting stands between its last TU and its unit-end beat, and
# the intake takes that packet only once the pipeline has drained.
def drained_unit(rng, stream, chroma):
    luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
    chroma_tiles = tile_random(rng, 32, 32, 16, 0.5) if chroma else []
    tus = random_unit_tus(rng, luma_tiles, chroma_tiles, 10, False, 0.8, moderate_level, forced_luma=luma_tiles[:1],
                          forced_chroma=chroma_tiles[:1])
    for tu in tus:
        stream.tu(tu)
    stream.settings(10, monochrome=stream.monochrome)
    stream.unit_end(64, 64, luma_tiles, chroma_tiles)


# Luma TUs of the units after a 64x48 unit with dummy chroma, so that every
# release falls on a request boundary and no request that another unit
# answers cuts one of its TUs
EDGE_TILES = [(0, 0, 32, 32), (32, 0, 32, 32), (0, 32, 32, 16), (32, 32, 32, 16)]
AFTER_EDGE_TILES = [(0, 0, 32, 32), (32, 0, 32, 32), (0, 32, 32, 16), (0, 48, 32, 16), (32, 32, 32, 32)]
LAST_TILES = [(0, 0, 32, 16), (0, 16, 32, 16), (32, 0, 32, 32), (0, 32, 32, 16), (0, 48, 32, 16), (32, 32, 32, 32)]


def case_reset_mono():
    rng = random.Random(2311)

    # Stream A is 4:0:0 with every other setting away from its reset value.
    # The reset comes in its first unit, with its third unit waiting.
    first = MonoStream("reset_a", ["4:0:0 units"])
    first.settings(8, scaling_lists=True, joint_sign_negative=True, monochrome=True)
    first.scaling_write(0, random_scaling_words(rng))
    for _ in range(3):
        mono_unit(rng, first, 64, 64, 8, True, Mix(coded=0.7, isp=0.3, sbt=0.1))
    write_case(first)

    # Stream B relies on the reset values, so its first unit is 4:2:0. Each
    # change of bit 11 stands right behind a unit-end beat. The 4:0:0 units
    # at an edge set every bit of the unit's area in 4x4 blocks between them
    # (64x48 and 48x64 give 192, 60x52 gives 195, 40x24 gives 60).
    second = MonoStream("reset_b", MONO_KINDS)
    chroma_unit(rng, second, 10, False)
    second.settings(10, monochrome=True)
    mix = Mix(coded=0.7, isp=0.3, sbt=0.1)
    for width, height in ((64, 64), (64, 48), (60, 52), (40, 24), (48, 64)):
        mono_unit(rng, second, width, height, 10, False, mix)
    second.settings(10)

    # Only a settings packet sets the format, so bit 11 in the first beat of
    # a scaling-list write (address 8) or of a dropped packet changes nothing.
    second.scaling_write(8, random_scaling_words(rng)[:8])
    second.dropped_packet(OPCODE_SETTINGS | (1 << 11) | 0x80, [])
    chroma_unit(rng, second, 10, False)
    second.settings(10, monochrome=True)

    # A chroma request among the luma of a 4:0:0 unit releases it one
    # quarter early, and its last quarter is answered from the next unit.
    unit = quarter_unit(rng, second, 10, False)
    for rect in QUARTERS[:2]:
        second.request(unit, LUMA, rect)
    second.request(unit, CB, (0, 0, 16, 16))
    second.request(unit, CR, (16, 0, 16, 16))
    second.request(unit, CB, (0, 16, 32, 16))
    second.request(unit, LUMA, QUARTERS[2])
    second.request(unit, LUMA, QUARTERS[3])

    # A reconstruction that still requests dummy chroma: three units take the
    # requests of the next two, and the requests stop where the last unit is
    # released, since the rest would be answered by units sent for later ones.
    units = [quarter_unit(rng, second, 10, False) for _ in range(3)]
    for unit in units[:2]:
        for rect in QUARTERS:
            second.request(unit, LUMA, rect)
        second.request(unit, CB, (0, 0, 32, 32))
        if unit == units[0]:
            second.request(unit, CR, (0, 0, 32, 32))

    # The same with a 64x48 unit first. Its dummy chroma (two 32x24 planes,
    # 384 beats) is answered from the next unit, which is released 384 beats
    # early, and the third unit after its first 128 beats.
    edge = tiled_unit(rng, second, EDGE_TILES, 64, 48)
    after_edge = tiled_unit(rng, second, AFTER_EDGE_TILES, 64, 64)
    last = tiled_unit(rng, second, LAST_TILES, 64, 64)
    for rect in EDGE_TILES:
        second.request(edge, LUMA, rect)
    for component in (CB, CR):
        second.request(edge, component, (0, 0, 32, 16))
        second.request(edge, component, (0, 16, 32, 8))
    for rect in AFTER_EDGE_TILES:
        second.request(after_edge, LUMA, rect)
    for component in (CB, CR):
        second.request(after_edge, component, (0, 0, 32, 32))
    second.request(last, LUMA, LAST_TILES[0])

    # Bit 11 cleared and set again right behind unit-end beats that meet an
    # empty pipeline, so that each change reaches the intake's flag at the
    # earliest cycle after its unit's count is loaded.
    drained_unit(rng, second, chroma=False)
    second.settings(10)
    drained_unit(rng, second, chroma=True)
    second.settings(10, monochrome=True)
    mono_unit(rng, second, 64, 64, 10, False, mix)
    write_case(second)
    check_mono_reset_point(first)


# The testbench asserts reset once a quarter of reset_a's residual beats have left
def check_mono_reset_point(first):
    beats = sum(request["samples"] // 4 for request in first.requests)
    unit_beats = sum(request["samples"] // 4 for request in first.requests if request["unit"] == 0)
    if beats // 4 >= unit_beats:
        raise ValueError("reset_a: the reset does not come inside its first unit")
    print(f"  reset after residual beat {beats // 4 - 1} of {beats}, inside unit 0 of {unit_beats} beats")


CASES_MONO = {"reset": case_reset_mono}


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


CASES_1_1 = {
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


CASE_SETS = {
    "2.1": (CASES_2_1, CASE_DIRECTORY),
    "release-2.0": (CASES_2_0, os.path.join(CASE_DIRECTORY, "release-2.0")),
    "release-1.1": (CASES_1_1, os.path.join(CASE_DIRECTORY, "release-1.1")),
    "throughput-2.1": (CASES_THROUGHPUT_2_1, os.path.join(CASE_DIRECTORY, "throughput-2.1")),
    "throughput-chroma": (CASES_THROUGHPUT_CHROMA, os.path.join(CASE_DIRECTORY, "throughput-chroma")),
    "throughput-mts": (CASES_THROUGHPUT_MTS, os.path.join(CASE_DIRECTORY, "throughput-mts")),
    "mono": (CASES_MONO, os.path.join(CASE_DIRECTORY, "mono")),
}


def main():
    global CASE_DIRECTORY, case_set
    arguments = sys.argv[1:]
    output = None
    while arguments[:1] in (["--out"], ["--set"]):
        if arguments[0] == "--out":
            output = os.path.abspath(arguments[1])
        else:
            case_set = arguments[1]
        arguments = arguments[2:]
    if case_set not in CASE_SETS:
        raise SystemExit(f"unknown case set {case_set}, choose one of {', '.join(CASE_SETS)}")
    cases, default_directory = CASE_SETS[case_set]

    # write into another folder, to compare with the committed cases
    CASE_DIRECTORY = output or default_directory
    selected = arguments or list(cases)
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    print(f"writing case set {case_set} into {os.path.relpath(CASE_DIRECTORY)}")
    write_matrices()
    for name in selected:
        print(f"case {name}")
        cases[name]()
    return 0


if __name__ == "__main__":
    sys.exit(main())
