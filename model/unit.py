# Port-level model of the unit

from dataclasses import dataclass, field

from arithmetic import ScalingStore, clip_residual, joint_residual, unclipped_residual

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


@dataclass
class Settings:
    bit_depth: int = 10
    scaling_lists: bool = False
    joint_sign_negative: bool = False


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

    @property
    def width(self):
        return 1 << self.log2_width

    @property
    def height(self):
        return 1 << self.log2_height


def field_value(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def encode_header(tu):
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
    return word


def decode_header(word):
    if word >> 38:
        raise ValueError(f"header {word:016x} has bits above 37 set")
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


def encode_residual(samples):
    word = 0
    for index, sample in enumerate(samples):
        word |= (sample & 0xFFF) << (12 * index)
    return word


def plane_size(component):
    return UNIT_SIZE if component == LUMA else UNIT_SIZE // 2


class PipelineUnit:
    def __init__(self):
        self.planes = [[[None] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
        self.written = [[[False] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
        self.coded = [[[False] * (plane_size(c) // 4) for _ in range(plane_size(c) // 4)] for c in range(3)]
        self.width = None
        self.height = None
        self.samples_sent = 0

    # Samples that two TUs of one component both write are not specified, so
    # they are marked unreadable.
    def write(self, component, x, y, residual):
        plane = self.planes[component]
        written = self.written[component]
        for row_index, row in enumerate(residual):
            line = 4 * y + row_index
            for column_index, value in enumerate(row):
                column = 4 * x + column_index
                plane[line][column] = None if written[line][column] else value
                written[line][column] = True
        self.coded[component][y][x] = True

    def samples_to_release(self):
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
        tu.bdpcm_accumulated_levels = [[0] * tu.width for _ in range(tu.height)]
        tu.settings = self.settings
        self.current_tu = tu
        self.beats_seen = set()

    def take_coefficients(self, data, position, last):
        tu = self.current_tu
        group_column = field_value(position, 5, 3)
        group_row = field_value(position, 2, 3)
        row = field_value(position, 0, 2)
        if group_column >= tu.region_width or group_row >= tu.region_height:
            raise ValueError(f"coefficient beat at group ({group_column}, {group_row}) is outside the coded region")
        if (group_column, group_row, row) in self.beats_seen:
            raise ValueError("a coefficient row arrived twice")
        self.beats_seen.add((group_column, group_row, row))
        y = 4 * group_row + row
        tu.bdpcm_accumulated_levels[y][4 * group_column:4 * group_column + 4] = decode_levels(data)

        if last:
            if len(self.beats_seen) != 4 * tu.region_width * tu.region_height:
                raise ValueError("a TU ended before every row of its coded region arrived")
            self.finish_tu(tu)
            self.current_tu = None

    # Settings are taken when the header arrives. A configuration packet waits
    # until every earlier TU has written its residual, so no TU ever sees a
    # packet that came after its header.
    def finish_tu(self, tu):
        settings = tu.settings
        residual = unclipped_residual(
            tu.bdpcm_accumulated_levels, tu.component, tu.log2_width, tu.log2_height,
            tu.transform_horizontal, tu.transform_vertical, tu.qp, tu.intra, int(tu.dep_quant),
            tu.already_scaled, settings.bit_depth, settings.scaling_lists, self.store)
        self.filling.write(tu.component, tu.x, tu.y, clip_residual(residual))

        # derive the other chroma component of a joint Cb-Cr TU
        if tu.joint_mode:
            other = CR if tu.joint_mode in (1, 2) else CB
            derived = joint_residual(residual, tu.joint_mode, settings.joint_sign_negative)
            self.filling.write(other, tu.x, tu.y, clip_residual(derived))

    def take_unit_end(self, data, last):
        if not last:
            raise ValueError("a unit-end beat must carry coef_last")
        width = field_value(data, 0, 5)
        height = field_value(data, 5, 5)
        if not (1 <= width <= 16 and 1 <= height <= 16):
            raise ValueError(f"unit-end size {width}x{height} is outside 1 to 16")
        self.filling.width = 4 * width
        self.filling.height = 4 * height
        self.full.append(self.filling)
        self.filling = PipelineUnit()

    # Answer one request from the oldest full unit and release that unit once
    # width x height x 3/2 samples have left.
    def answer(self, request_word):
        if not self.full:
            raise ValueError("a request arrived and no unit will become full")
        unit = self.full[0]
        component, x, y, log2_width, log2_height = decode_request(request_word)
        width = 1 << log2_width
        height = 1 << log2_height
        limit = plane_size(component)
        if 4 * x + width > limit or 4 * y + height > limit:
            raise ValueError("a request reaches outside the unit")

        coded = unit.coded[component][y][x]
        samples = []
        for row in range(height):
            if coded:
                line = unit.planes[component][4 * y + row][4 * x:4 * x + width]
                if None in line:
                    raise ValueError("a request reads residual that no TU wrote or that two TUs overlap")
            else:
                line = [0] * width
            samples.append(line)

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
