# Port-level model of the unit

from dataclasses import dataclass, field

from arithmetic import ScalingStore, clip_residual, joint_residual, unclipped_residual
from tables import TRANSFORM_DCT2, TRANSFORM_DST7, TRANSFORM_SKIP

KIND_COEFFICIENTS = 0
KIND_HEADER = 1
KIND_CONFIGURATION = 2
KIND_UNIT_END = 3

OPCODE_SETTINGS = 1
OPCODE_SCALING_WRITE = 2

LUMA = 0
CB = 1
CR = 2

UNIT_SIZE = 64

ISP_NONE = 0
ISP_HORIZONTAL = 1
ISP_VERTICAL = 2

# CU sizes (width, height) that are sent as one grouped ISP CU
ISP_VERTICAL_SIZES = [(4, 8), (4, 16), (4, 32), (4, 64), (8, 8), (8, 16), (8, 32), (8, 64)]
ISP_HORIZONTAL_SIZES = [(8, 4), (16, 4), (32, 4), (64, 4), (8, 8), (16, 8), (32, 8), (64, 8)]


@dataclass
class Settings:
    bit_depth: int = 10
    scaling_lists: bool = False
    joint_sign_negative: bool = False
    monochrome: bool = False


@dataclass
class TransformUnit:
    component: int
    x: int
    y: int
    log2_width: int
    log2_height: int
    transform_horizontal: int
    transform_vertical: int
    region_width: int
    region_height: int
    qp: int
    intra: bool
    joint_mode: int
    dep_quant: bool
    already_scaled: bool
    bdpcm_accumulated_levels: list = field(default=None, repr=False)
    x_half: bool = False
    y_half: bool = False
    isp: int = ISP_NONE
    sub_coded: int = 0

    @property
    def width(self):
        return 1 << self.log2_width

    @property
    def height(self):
        return 1 << self.log2_height

    @property
    def left(self):
        return 4 * self.x + 2 * int(self.x_half)

    @property
    def top(self):
        return 4 * self.y + 2 * int(self.y_half)

    def parts(self):
        return sub_partitions(self.isp, self.log2_width, self.log2_height)

    def part_coded(self, index):
        return not self.isp or bool((self.sub_coded >> index) & 1)

    def group(self):
        _, _, log2_width, log2_height = self.parts()[0]
        return group_shape(log2_width, log2_height)

    # Coded region in samples, capped at the TU
    def region_samples(self):
        return min(4 * self.region_width, self.width), min(4 * self.region_height, self.height)


# Sub-partitions (x, y, log2 width, log2 height) of a grouped ISP CU, or the
# whole TU for any other header
def sub_partitions(isp, log2_width, log2_height):
    if isp == ISP_NONE:
        return [(0, 0, log2_width, log2_height)]
    if isp == ISP_VERTICAL:
        count_log2 = 1 if (log2_width, log2_height) == (2, 3) else 2
        part_log2 = log2_width - count_log2
        return [(k << part_log2, 0, part_log2, log2_height) for k in range(1 << count_log2)]
    count_log2 = 1 if (log2_width, log2_height) == (3, 2) else 2
    part_log2 = log2_height - count_log2
    return [(0, k << part_log2, log2_width, part_log2) for k in range(1 << count_log2)]


# Coefficient group (width, height) of a TU or sub-partition of that size,
# from the group sizes of ITU-T H.266, clause 7.3.11.11
def group_shape(log2_width, log2_height):
    if log2_width == 0:
        return 1, 16
    if log2_height == 0:
        return 16, 1
    if log2_width == 1:
        return (2, 8) if log2_height >= 3 else (2, 2)
    if log2_height == 1:
        return (8, 2) if log2_width >= 3 else (2, 2)
    return 4, 4


def beats_per_group(shape):
    return 1 if shape == (2, 2) else 4


# Samples (x, y) of lanes 0 to 3 of beat b of group (gx, gy)
def beat_samples(shape, group_column, group_row, beat):
    width, height = shape
    if shape == (4, 4):
        return [(4 * group_column + lane, 4 * group_row + beat) for lane in range(4)]
    if shape == (16, 1):
        return [(16 * group_column + 4 * beat + lane, group_row) for lane in range(4)]
    if shape == (1, 16):
        return [(group_column, 16 * group_row + 4 * beat + lane) for lane in range(4)]
    if shape == (8, 2):
        return [(8 * group_column + 4 * (beat & 1) + lane, 2 * group_row + (beat >> 1)) for lane in range(4)]
    x = 2 * group_column
    y = height * group_row + 2 * beat
    return [(x, y), (x + 1, y), (x, y + 1), (x + 1, y + 1)]


def field_value(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def encode_header(tu):
    if not (1 <= tu.region_width <= 8 and 1 <= tu.region_height <= 8):
        raise ValueError(f"a coded region of {tu.region_width}x{tu.region_height} groups does not fit the header")
    word = tu.component
    word |= tu.x << 2
    word |= tu.y << 6
    word |= tu.log2_width << 10
    word |= tu.log2_height << 13
    word |= tu.transform_horizontal << 16
    word |= tu.transform_vertical << 18
    word |= (tu.region_width - 1) << 20
    word |= (tu.region_height - 1) << 23
    word |= tu.qp << 26
    word |= int(tu.intra) << 33
    word |= tu.joint_mode << 34
    word |= int(tu.dep_quant) << 36
    word |= int(tu.already_scaled) << 37
    word |= int(tu.x_half) << 38
    word |= int(tu.y_half) << 39
    word |= tu.isp << 40
    word |= tu.sub_coded << 42
    return word


def decode_header(word):
    if word >> 46:
        raise ValueError(f"header {word:016x} has bits above 45 set")
    return TransformUnit(
        component=field_value(word, 0, 2),
        x=field_value(word, 2, 4),
        y=field_value(word, 6, 4),
        log2_width=field_value(word, 10, 3),
        log2_height=field_value(word, 13, 3),
        transform_horizontal=field_value(word, 16, 2),
        transform_vertical=field_value(word, 18, 2),
        region_width=field_value(word, 20, 3) + 1,
        region_height=field_value(word, 23, 3) + 1,
        qp=field_value(word, 26, 7),
        intra=bool(field_value(word, 33, 1)),
        joint_mode=field_value(word, 34, 2),
        dep_quant=bool(field_value(word, 36, 1)),
        already_scaled=bool(field_value(word, 37, 1)),
        x_half=bool(field_value(word, 38, 1)),
        y_half=bool(field_value(word, 39, 1)),
        isp=field_value(word, 40, 2),
        sub_coded=field_value(word, 42, 4),
    )


def encode_levels(levels):
    word = 0
    for index, level in enumerate(levels):
        word |= (level & 0xFFFF) << (16 * index)
    return word


def decode_levels(word):
    levels = []
    for index in range(4):
        value = field_value(word, 16 * index, 16)
        levels.append(value - 0x10000 if value & 0x8000 else value)
    return levels


def encode_position(group_column, group_row, row):
    return (group_column << 5) | (group_row << 2) | row


def encode_request(component, x, y, log2_width, log2_height):
    return component | (x << 2) | (y << 6) | (log2_width << 10) | (log2_height << 13)


def decode_request(word):
    return (field_value(word, 0, 2), field_value(word, 2, 4), field_value(word, 6, 4),
            field_value(word, 10, 3), field_value(word, 13, 3))


# A chroma plane is 8 units of 4 rows tall, so the top bit of a chroma y field
# moves the rectangle down by 2 rows instead.
def encode_rectangle(component, left, top, width, height):
    if left % 4 or top % (4 if component == LUMA else 2):
        raise ValueError(f"no request starts at ({left}, {top}) in component {component}")
    y = top // 4
    if component != LUMA and top % 4:
        y |= 8
    return encode_request(component, left // 4, y, width.bit_length() - 1, height.bit_length() - 1)


def request_rectangle(word):
    component, x, y, log2_width, log2_height = decode_request(word)
    top = 4 * y if component == LUMA else 4 * (y & 7) + 2 * (y >> 3)
    return component, 4 * x, top, 1 << log2_width, 1 << log2_height


# Chroma TUs that a release 2.1 reconstruction requests on their own
def requested_alone(component, left, top, width, height):
    return component != LUMA and left % 4 == 0 and width >= 4 and (height == 2 or top % 4 == 2)


def encode_residual(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * index)
    return word


def plane_size(component):
    return UNIT_SIZE if component == LUMA else UNIT_SIZE // 2


def block_size(component):
    return 4 if component == LUMA else 2


# Implicit transform of an ISP sub-partition side. Sides of 1 and 2 carry no
# type, and a side of 2 uses the 2-point DCT-II.
def implicit_transform(side):
    if 4 <= side <= 16:
        return TRANSFORM_DST7
    return TRANSFORM_DCT2


def is_narrow(tu):
    return tu.isp != ISP_NONE or min(tu.width, tu.height) <= 2


def check_header(tu):
    if tu.component == LUMA:
        if tu.x_half or tu.y_half:
            raise ValueError("a luma header has x_half or y_half set")
        if tu.isp:
            sizes = {ISP_VERTICAL: ISP_VERTICAL_SIZES, ISP_HORIZONTAL: ISP_HORIZONTAL_SIZES}.get(tu.isp, ())
            if (tu.width, tu.height) not in sizes:
                raise ValueError(f"a {tu.width}x{tu.height} CU is no grouped ISP CU of split {tu.isp}")
            if not tu.intra or tu.joint_mode or tu.already_scaled:
                raise ValueError("a grouped ISP CU must be intra, without joint Cb-Cr and without LFNST")
            parts = tu.parts()
            if tu.sub_coded == 0 or tu.sub_coded >> len(parts):
                raise ValueError(f"sub_coded {tu.sub_coded:x} does not fit {len(parts)} sub-partitions")
            _, _, part_log2_width, part_log2_height = parts[0]
            types = (implicit_transform(1 << part_log2_width), implicit_transform(1 << part_log2_height))
            if (tu.transform_horizontal, tu.transform_vertical) != types:
                raise ValueError("a grouped ISP CU must carry the implicit types of its sub-partitions")
        elif not (2 <= tu.log2_width <= 6 and 2 <= tu.log2_height <= 6):
            raise ValueError(f"a luma TU of {tu.width}x{tu.height} must be sent as a grouped ISP CU")
    else:
        if tu.isp:
            raise ValueError("a chroma header has isp set")
        if not (1 <= tu.log2_width <= 5 and 1 <= tu.log2_height <= 5) or tu.width == tu.height == 2:
            raise ValueError(f"no chroma TU of {tu.width}x{tu.height}")
        if is_narrow(tu) or tu.x_half or tu.y_half:
            if (tu.transform_horizontal, tu.transform_vertical) not in ((TRANSFORM_DCT2, TRANSFORM_DCT2),
                                                                        (TRANSFORM_SKIP, TRANSFORM_SKIP)):
                raise ValueError("a narrow or unaligned chroma TU takes DCT-II or transform skip in both directions")

            # LFNST stands on dual-tree blocks of at least 4x4, which can lie at a y of 2 mod 4
            if tu.already_scaled and (is_narrow(tu) or tu.x_half):
                raise ValueError("a chroma TU with a side of 2 or at an x offset of 2 has no LFNST")
            if tu.already_scaled and tu.transform_horizontal != TRANSFORM_DCT2:
                raise ValueError("a chroma TU with LFNST takes DCT-II in both directions")
        if (tu.x_half and tu.width > 4) or (tu.y_half and tu.height > 4):
            raise ValueError("a chroma TU at an offset of 2 is at most 4 samples on that side")
    if tu.sub_coded and not tu.isp:
        raise ValueError("sub_coded is set outside a grouped ISP CU")
    if tu.left + tu.width > plane_size(tu.component) or tu.top + tu.height > plane_size(tu.component):
        raise ValueError("a TU reaches outside the unit")

    # the region of a narrow TU spans the short side and whole groups of the long one
    if is_narrow(tu):
        group_width, group_height = tu.group()
        columns, rows = tu.region_samples()
        _, _, part_log2_width, part_log2_height = tu.parts()[0]
        if (part_log2_width <= 1 and columns != tu.width) or (part_log2_height <= 1 and rows != tu.height):
            raise ValueError("the coded region of a narrow TU must span its short side")
        if columns % group_width or rows % group_height:
            raise ValueError("the coded region of a narrow TU must hold whole coefficient groups")


# Beats that a TU sends: every group of the region in every coded sub-partition
def expected_beats(tu):
    group_width, group_height = tu.group()
    columns, rows = tu.region_samples()
    total = 0
    for index, (x, y, log2_width, log2_height) in enumerate(tu.parts()):
        if not tu.part_coded(index):
            continue
        inside_columns = max(0, min(columns, x + (1 << log2_width)) - x)
        inside_rows = max(0, min(rows, y + (1 << log2_height)) - y)
        total += inside_columns * inside_rows // (group_width * group_height)
    return total * beats_per_group(tu.group())


def part_index(tu, x, y):
    for index, (part_x, part_y, log2_width, log2_height) in enumerate(tu.parts()):
        if part_x <= x < part_x + (1 << log2_width) and part_y <= y < part_y + (1 << log2_height):
            return index
    raise ValueError(f"sample ({x}, {y}) lies outside the TU")


class PipelineUnit:
    def __init__(self):
        self.planes = [[[None] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
        self.written = [[[False] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
        self.cover = [[[None] * 16 for _ in range(16)] for _ in range(3)]
        self.requested = [[[False] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
        self.width = None
        self.height = None
        self.monochrome = False
        self.samples_sent = 0

    # Samples that two TUs of one component both write are not specified, so
    # they are marked unreadable. Coverage spans the whole area of the TU.
    def write(self, component, left, top, residual, halves=False):
        plane = self.planes[component]
        written = self.written[component]
        for row_index, row in enumerate(residual):
            line = top + row_index
            for column_index, value in enumerate(row):
                column = left + column_index
                plane[line][column] = None if written[line][column] else value
                written[line][column] = True

        width = len(residual[0])
        height = len(residual)
        block = block_size(component)
        if left % block or top % block or width % block or height % block:
            raise ValueError(f"a TU at ({left}, {top}) of {width}x{height} splits a coverage block")

        # An 8-wide CU of 2-wide sub-partitions is requested as two halves.
        areas = [(left, top, width, height)]
        if halves:
            areas = [(left, top, width // 2, height), (left + width // 2, top, width // 2, height)]
        for area in areas:
            for row in range(area[1] // block, (area[1] + area[3]) // block):
                for column in range(area[0] // block, (area[0] + area[2]) // block):
                    self.cover[component][row][column] = area

    # A 4:0:0 unit counts its luma alone. Chroma requests in it still count.
    def samples_to_release(self):
        if self.monochrome:
            return self.width * self.height
        return self.width * self.height * 3 // 2


class UnitModel:
    def __init__(self):
        self.store = ScalingStore()
        self.reset()

    # Drop every queued beat, TU and unit and restore the picture settings.
    # The scaling-list store keeps its words.
    def reset(self):
        self.settings = Settings()
        self.filling = PipelineUnit()
        self.full = []
        self.current_tu = None
        self.beats_seen = set()
        self.packet_opcode = None
        self.packet_address = None

    def feed(self, kind, data, position, last):
        if self.current_tu is not None:
            if kind != KIND_COEFFICIENTS:
                raise ValueError("a TU ended before all of its coefficient beats arrived")
            self.take_coefficients(data, position, last)
        elif self.packet_opcode is not None:
            if kind != KIND_CONFIGURATION:
                raise ValueError("a configuration packet ended without coef_last")
            self.take_packet_beat(data, last)
        elif kind == KIND_HEADER:
            self.take_header(data, last)
        elif kind == KIND_CONFIGURATION:
            self.packet_opcode = field_value(data, 0, 8)
            self.packet_address = field_value(data, 8, 8)
            if self.packet_opcode == OPCODE_SETTINGS:
                self.settings = Settings(
                    bit_depth=10 if field_value(data, 8, 1) else 8,
                    scaling_lists=bool(field_value(data, 9, 1)),
                    joint_sign_negative=bool(field_value(data, 10, 1)),
                    monochrome=bool(field_value(data, 11, 1)),
                )
            if last:
                self.packet_opcode = None
        elif kind == KIND_UNIT_END:
            self.take_unit_end(data, last)
        else:
            raise ValueError("a coefficient beat arrived outside a TU")

    def take_packet_beat(self, data, last):
        if self.packet_opcode == OPCODE_SCALING_WRITE:
            self.store.write(self.packet_address, data)
            self.packet_address = (self.packet_address + 1) % 256
        elif self.packet_opcode == OPCODE_SETTINGS:
            raise ValueError("a settings packet has more than one beat")
        if last:
            self.packet_opcode = None

    def take_header(self, data, last):
        if not last:
            raise ValueError("a TU header must carry coef_last")
        tu = decode_header(data)
        check_header(tu)
        tu.bdpcm_accumulated_levels = [[0] * tu.width for _ in range(tu.height)]
        tu.settings = self.settings
        self.current_tu = tu
        self.beats_seen = set()

    def take_coefficients(self, data, position, last):
        tu = self.current_tu
        group_column = field_value(position, 5, 3)
        group_row = field_value(position, 2, 3)
        beat = field_value(position, 0, 2)
        shape = tu.group()
        if beat >= beats_per_group(shape):
            raise ValueError(f"beat {beat} of a {shape[0]}x{shape[1]} group")
        samples = beat_samples(shape, group_column, group_row, beat)
        columns, rows = tu.region_samples()
        if any(x >= columns or y >= rows for x, y in samples):
            raise ValueError(f"coefficient beat at group ({group_column}, {group_row}) is outside the coded region")
        if not tu.part_coded(part_index(tu, *samples[0])):
            raise ValueError("a coefficient beat belongs to a sub-partition that is not coded")
        if (group_column, group_row, beat) in self.beats_seen:
            raise ValueError("a coefficient row arrived twice")
        self.beats_seen.add((group_column, group_row, beat))
        for (x, y), level in zip(samples, decode_levels(data)):
            tu.bdpcm_accumulated_levels[y][x] = level

        if last:
            if len(self.beats_seen) != expected_beats(tu):
                raise ValueError("a TU ended before every row of its coded region arrived")
            self.finish_tu(tu)
            self.current_tu = None

    # Settings are taken when the header arrives. A configuration packet waits
    # until every earlier TU has written its residual, so no TU ever sees a
    # packet that came after its header.
    def finish_tu(self, tu):
        settings = tu.settings
        residual = [[0] * tu.width for _ in range(tu.height)]

        # transform each coded sub-partition as a TU of its own size
        for index, (left, top, log2_width, log2_height) in enumerate(tu.parts()):
            if not tu.part_coded(index):
                continue
            width = 1 << log2_width
            height = 1 << log2_height
            levels = [row[left:left + width] for row in tu.bdpcm_accumulated_levels[top:top + height]]
            part = unclipped_residual(
                levels, tu.component, log2_width, log2_height,
                tu.transform_horizontal, tu.transform_vertical, tu.qp, tu.intra, int(tu.dep_quant),
                tu.already_scaled, settings.bit_depth, settings.scaling_lists, self.store)
            for row_index, row in enumerate(part):
                residual[top + row_index][left:left + width] = row
        halves = tu.isp == ISP_VERTICAL and tu.width == 8
        self.filling.write(tu.component, tu.left, tu.top, clip_residual(residual), halves)

        # derive the other chroma component of a joint Cb-Cr TU
        if tu.joint_mode:
            other = CR if tu.joint_mode in (1, 2) else CB
            derived = joint_residual(residual, tu.joint_mode, settings.joint_sign_negative)
            self.filling.write(other, tu.left, tu.top, clip_residual(derived))

    def take_unit_end(self, data, last):
        if not last:
            raise ValueError("a unit-end beat must carry coef_last")
        width = field_value(data, 0, 5)
        height = field_value(data, 5, 5)
        if not (1 <= width <= 16 and 1 <= height <= 16):
            raise ValueError(f"unit-end size {width}x{height} is outside 1 to 16")
        self.filling.width = 4 * width
        self.filling.height = 4 * height

        # The unit keeps the chroma format in force when its unit-end beat
        # arrives. A settings packet behind it acts on the next unit only.
        self.filling.monochrome = self.settings.monochrome
        self.full.append(self.filling)
        self.filling = PipelineUnit()

    # Answer one request from the oldest full unit and release that unit once
    # width x height x 3/2 samples have left, or width x height in a 4:0:0
    # unit. A sample that no header covered reads as zero, so a chroma request
    # in a 4:0:0 unit returns zeros. A request that would run past the release
    # is refused, because the interface does not say how such an answer is
    # split between two units.
    def answer(self, request_word):
        if not self.full:
            raise ValueError("a request arrived and no unit will become full")
        unit = self.full[0]
        component, left, top, width, height = request_rectangle(request_word)
        if width < 4 or height < (4 if component == LUMA else 2):
            raise ValueError("a request names a rectangle under 4 wide, or under 4 tall in luma or 2 in chroma")
        limit = plane_size(component)
        if left + width > limit or top + height > limit:
            raise ValueError("a request reaches outside the unit")

        # every sample of the unit inside the picture goes out in exactly one rectangle
        scale = 1 if component == LUMA else 2
        if left + width > unit.width // scale or top + height > unit.height // scale:
            raise ValueError(f"a request at ({left}, {top}) of {width}x{height} in component {component} reaches "
                             f"outside the {unit.width}x{unit.height} picture area of its unit")
        requested = unit.requested[component]
        for line in range(top, top + height):
            if any(requested[line][left:left + width]):
                raise ValueError(f"a request at ({left}, {top}) of {width}x{height} in component {component} takes "
                                 f"in samples that an earlier request of the unit took")
            requested[line][left:left + width] = [True] * width

        block = block_size(component)
        cover = unit.cover[component]
        plane = unit.planes[component]
        coded = False
        samples = []
        for line in range(top, top + height):
            row = []
            for column in range(left, left + width):
                area = cover[line // block][column // block]
                if area is None:
                    row.append(0)
                    continue
                coded = True
                area_left, area_top, area_width, area_height = area
                if (area_left < left or area_top < top or area_left + area_width > left + width
                        or area_top + area_height > top + height):
                    raise ValueError("a request splits a TU")
                value = plane[line][column]
                if value is None:
                    raise ValueError("a request reads residual that two TUs overlap")
                row.append(value)
            samples.append(row)

        beats = []
        count = width * height // 4
        for row in range(height):
            for column in range(0, width, 4):
                beats.append((encode_residual(samples[row][column:column + 4]), len(beats) == count - 1))

        unit.samples_sent += width * height
        if unit.samples_sent > unit.samples_to_release():
            raise ValueError("a request runs past the end of its unit")
        if unit.samples_sent == unit.samples_to_release():
            self.full.pop(0)
        return beats, coded

    def pending_units(self):
        return len(self.full)


def coded_region(last_group_column, last_group_row, kept_columns, kept_rows):
    diagonal = last_group_column + last_group_row
    return min(kept_columns, diagonal + 1), min(kept_rows, diagonal + 1)
