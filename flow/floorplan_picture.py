"""Floorplan picture"""

import os
import re

import pya

def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
pixels = int(os.environ.get("PICTURE_PIXELS", "900"))
lef_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")


# Fail by raising, because KLayout ends a script that calls sys.exit with status 0
class PictureError(RuntimeError):
    pass


# Cell classes in data-flow order after the spare cells, each with its colour and instance-name pattern.
# Buffers from the clock tree and the repair steps carry the flow's names, not a unit's.
# The top level's own cells have no unit prefix, and the reset pipeline is drawn with them.
classes = [
    ("spare cells", "#000000", r"spare_"),
    ("intake", "#edc948", r"u_intake\."),
    ("dequantizer", "#59a14f", r"u_dequant\."),
    ("coefficient buffer", "#b07aa1", r"u_coefbuf\."),
    ("column pass", "#4e79a7", r"u_pass_col\."),
    ("row pass", "#f28e2b", r"u_pass_row\."),
    ("residual banks", "#76b7b2", r"u_resbank\."),
    ("retire", "#e15759", r"u_retire\."),
    ("clock tree and repair", "#8c8c8c", r"(clkbuf_\S+|(sram_lead|hold|rebuffer|remap|load_slew|input|output)\d+)$"),
    ("top level", "#9c755f", r"(u_reset\.|[^.]*$)"),
]

# Short macro names
macro_names = [
    (r"u_res_ram_(\d)_(\w+)", r"res \1 \2"),
    (r"coef_ram\[(\d+)\]", r"coef \1"),
    (r"u_desc_ram", "desc"),
    (r"u_scale_ram", "scale"),
]

# Read the masters' sizes and classes
lef_paths = [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")] + [
    os.path.join(lef_folder, f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")
]
masters = {}
for path in lef_paths:
    master = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {"class": "", "size": None}
            elif master and words[0] == "CLASS":
                masters[master]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "END" and words[1:2] == [master]:
                master = None
print(f"floorplan_picture: {len(masters)} masters from {len(lef_paths)} LEF files")


def statements(lines):
    """Yield DEF statements joined across lines. END lines have no semicolon."""
    pending = ""
    for line in lines:
        line = line.strip()
        if line.startswith("END ") and not pending.strip():
            yield line
            continue
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            yield statement.strip()


def numbers(words):
    return [int(word) for word in words if word.lstrip("-").isdigit()]


# Read the die, the components and the placement blockages from the DEF
die = None
units_per_um = None
components = []
components_read = False
blockages = []
placement = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
with open(def_path) as def_file:
    section = None
    for statement in statements(def_file):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_um = int(words[3])
        elif words[0] == "DIEAREA":
            corners = numbers(words)
            die = pya.Box(min(corners[0::2]), min(corners[1::2]), max(corners[0::2]), max(corners[1::2]))
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
            if section == "COMPONENTS":
                declared = int(words[1])
        elif words[0] == "END" and words[1:2] == [section]:
            if section == "BLOCKAGES":
                break
            if len(components) != declared:
                raise PictureError(f"{len(components)} components read, {declared} declared")
            section = None
            components_read = True
        elif words[0] == "NETS":
            break
        elif section == "COMPONENTS":
            match = placement.match(statement)
            if not match:
                raise PictureError(f"component without a placement: {statement[:120]}")
            name, master, x, y, orientation = match.groups()
            components.append((name.replace("\\", ""), master, int(x), int(y), orientation))
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            blockages.append(pya.Box(*numbers(words)[:4]))
if die is None or units_per_um is None or not components_read:
    raise PictureError(f"no die, units or complete COMPONENTS section in {def_path}")
print(f"floorplan_picture: {len(components)} components in {def_path}")

# Take the notch from the placement blockage at the die's north-east corner
notch = next((box for box in blockages if box.p2 == die.p2), None)
if notch is None:
    raise PictureError("no placement blockage at the north-east corner of the die")

# Sort the cells into classes, one layer each, and keep the macros apart
layout = pya.Layout()
layout.dbu = 1.0 / units_per_um
top = layout.create_cell("floorplan")
class_layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(classes)}
patterns = [(name, re.compile(pattern)) for name, _, pattern in classes]
counts = {name: 0 for name, _, _ in classes}
macros = []
left_out = 0
for name, master, x, y, orientation in components:
    if master not in masters or masters[master]["size"] is None:
        raise PictureError(f"no LEF size for {master}, the master of {name}")
    width, height = (round(size * units_per_um) for size in masters[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(x, y, x + width, y + height)
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        macros.append((name, box))
        continue
    if kind.startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
        left_out += 1
        continue
    cell_class = next((class_name for class_name, pattern in patterns if pattern.match(name)), None)
    if cell_class is None:
        raise PictureError(f"no class for cell {name}")
    counts[cell_class] += 1
    top.shapes(class_layers[cell_class]).insert(box)
for name, count in counts.items():
    print(f"floorplan_picture: {count:6d} cells in {name}")
print(f"floorplan_picture: {left_out:6d} fill, decap and tap cells left out")
if not macros:
    raise PictureError("no macros in the DEF")

# Close the gaps of up to 0.6 um between a class's cells, so that each unit reads as an area
closing = round(0.3 * units_per_um)
for layer in class_layers.values():
    region = pya.Region(top.shapes(layer)).sized(closing).sized(-closing)
    top.shapes(layer).clear()
    top.shapes(layer).insert(region)

# Set the picture's geometry: the die with a margin, and three legend columns under it
margin = 20
columns = 3
rows = (len(classes) + columns - 1) // columns
row_height = 36
scale = (pixels - 2 * margin) / (die.width() * layout.dbu)
picture_height = round(2 * margin + die.height() * layout.dbu * scale + 10 + rows * row_height)
frame = pya.DBox(
    die.left * layout.dbu - margin / scale,
    die.top * layout.dbu + margin / scale - picture_height / scale,
    die.right * layout.dbu + margin / scale,
    die.top * layout.dbu + margin / scale,
)


def point(x, y):
    return pya.QPointF((x * layout.dbu - frame.left) * scale, (frame.top - y * layout.dbu) * scale)


def rectangle(box):
    return pya.QRectF(point(box.left, box.top), point(box.right, box.bottom))


# Render the cells; a layer higher in the list is drawn over the ones below it
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour, _ in classes:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(class_layers[name]).layer}/0@1"
    properties.fill_color = int(colour.lstrip("#"), 16)
    properties.frame_color = int(colour.lstrip("#"), 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
image = view.get_image_with_options(pixels, picture_height, 0, 3, 0, frame, False)

painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
centred = pya.QTextOption(pya.Qt.AlignCenter)
centred.setWrapMode(pya.QTextOption.NoWrap)


def text_font(size):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(size)
    font.setBold(True)
    font.setStretch(90)
    return font


def text_width(text, size):
    return pya.QFontMetrics(text_font(size)).horizontalAdvance(text)


def pen(colour, width):
    result = pya.QPen(pya.QColor(colour))
    result.setWidthF(width)
    return result


def label(text, center, size, vertical=False, span=None):
    """Write text centred on a point, shrunk to fit a span."""
    while span and size > 8 and text_width(text, size) > span:
        size -= 1
    painter.setFont(text_font(size))
    painter.save()
    painter.translate(center)
    if vertical:
        painter.rotate(-90)
    painter.drawText(pya.QRectF(-500, -size, 1000, 2 * size), text, centred)
    painter.restore()


# Draw the notch, named for the block that it holds
notch_area = rectangle(notch)
painter.setPen(pen("#404040", 2))
painter.setBrush(pya.QBrush(pya.QColor("#e6e6e6")))
painter.drawRect(notch_area)
painter.setBrush(pya.QBrush(pya.QColor("#b0b0b0"), pya.Qt.BDiagPattern))
painter.drawRect(notch_area)
painter.setPen(pya.QColor("#202020"))
label("reconstruction", notch_area.center(), 30, span=notch_area.width - 20)

# Draw the macros, each named along its longer side
painter.setBrush(pya.QBrush(pya.QColor("#f4f4f4")))
for name, box in macros:
    short = next((match.expand(short) for pattern, short in macro_names if (match := re.search(pattern, name))), None)
    if short is None:
        raise PictureError(f"no short name for macro {name}")
    area = rectangle(box)
    across, along = sorted((area.width, area.height))
    painter.setPen(pen("#202020", 2))
    painter.drawRect(area)
    label(short, area.center(), min(26, round(0.75 * across)), area.height > area.width, span=along - 8)
print(f"floorplan_picture: {len(macros)} macros")

# Draw the die outline
painter.setBrush(pya.QBrush())
painter.setPen(pen("#000000", 3))
painter.drawRect(rectangle(die))

# Draw the legend down each column, with the columns spread to fill the width
legend_size = 26
swatch = 22
entries = [classes[index:index + rows] for index in range(0, len(classes), rows)]
widths = [swatch + 8 + max(text_width(name, legend_size) for name, _, _ in column) for column in entries]
gap = (pixels - 2 * margin - sum(widths)) / (len(entries) - 1)
if gap < 10:
    raise PictureError("the legend is wider than the picture")
painter.setFont(text_font(legend_size))
legend_option = pya.QTextOption(pya.Qt.AlignLeft | pya.Qt.AlignVCenter)
legend_option.setWrapMode(pya.QTextOption.NoWrap)
x = margin
for column, width in zip(entries, widths):
    for row, (name, colour, _) in enumerate(column):
        y = point(die.left, die.bottom).y + 10 + row * row_height
        painter.setPen(pen("#404040", 1))
        painter.setBrush(pya.QBrush(pya.QColor(colour)))
        painter.drawRect(pya.QRectF(x, y + (row_height - swatch) / 2, swatch, swatch))
        painter.setPen(pya.QColor("#000000"))
        painter.drawText(pya.QRectF(x + swatch + 8, y, width, row_height), name, legend_option)
    x += width + gap
painter.end()

# Save, naming the generator in the PNG's text
image.setText("Description", f"Floorplan of iqt from {os.path.basename(def_path)}, generated by flow/floorplan_picture.py")
if not image.save(png_path, "PNG"):
    raise PictureError(f"cannot write {png_path}")
print(f"floorplan_picture: wrote {png_path}, {pixels} x {picture_height} pixels")
