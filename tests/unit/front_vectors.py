#!/usr/bin/env python3
# Front-end test vectors
# Usage: tests/unit/front_vectors.py OUTDIR SEED SCALING BITDEPTH10
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import arithmetic  # noqa: E402

out, seed, scaling, bd10 = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
rng = random.Random(seed)
bit_depth = 10 if bd10 else 8
os.makedirs(out, exist_ok=True)

store = arithmetic.ScalingStore()
scale_words = []
for address in range(256):
    word = 0
    for i in range(8):
        word |= rng.randint(1, 255) << (8 * i)
    store.write(address, word)
    scale_words.append(word)

ISP = [
    (2, 2, 4), (2, 2, 5), (2, 2, 6), (2, 2, 3), (2, 3, 3), (2, 3, 4), (2, 3, 5), (2, 3, 6),
    (1, 4, 2), (1, 5, 2), (1, 6, 2), (1, 3, 2), (1, 3, 3), (1, 4, 3), (1, 5, 3), (1, 6, 3),
]
CHROMA = [(1, 2), (2, 1), (1, 3), (1, 4), (1, 5), (3, 1), (4, 1), (5, 1), (2, 2), (2, 3), (3, 2)]


def part_size(log2w, log2h, isp):
    cut = 1 if log2w + log2h == 5 else 2
    if isp == 2:
        return log2w - cut, log2h
    if isp == 1:
        return log2w, log2h - cut
    return log2w, log2h


def group_shape(pw, ph):
    if pw == 0:
        return (1, 16)
    if ph == 0:
        return (16, 1)
    if pw == 1:
        return (2, 8) if ph >= 3 else (2, 2)
    if ph == 1:
        return (8, 2) if pw >= 3 else (2, 2)
    return (4, 4)


def beats_of_group(shape, gx, gy):
    # Give each beat's position in the TU for lanes 0 to 3
    gw, gh = shape
    beats = []
    if shape == (4, 4):
        for b in range(4):
            beats.append((b, [(4 * gx + i, 4 * gy + b) for i in range(4)]))
    elif shape == (16, 1):
        for b in range(4):
            beats.append((b, [(16 * gx + 4 * b + i, gy) for i in range(4)]))
    elif shape == (1, 16):
        for b in range(4):
            beats.append((b, [(gx, 16 * gy + 4 * b + i) for i in range(4)]))
    elif shape == (8, 2):
        for b in range(4):
            beats.append((b, [(8 * gx + 4 * (b & 1) + i, 2 * gy + (b >> 1)) for i in range(4)]))
    elif shape == (2, 8):
        for b in range(4):
            y = 8 * gy + 2 * b
            beats.append((b, [(2 * gx, y), (2 * gx + 1, y), (2 * gx, y + 1), (2 * gx + 1, y + 1)]))
    else:
        y = 2 * gy
        beats.append((0, [(2 * gx, y), (2 * gx + 1, y), (2 * gx, y + 1), (2 * gx + 1, y + 1)]))
    return beats


def level():
    r = rng.random()
    if r < 0.3:
        return 0
    if r < 0.9:
        return rng.randint(-60, 60)
    return rng.choice([rng.randint(-32768, 32767), 32767, -32768])


beat_lines = []
expect_lines = []
desc_lines = []
tus = []


def header_word(f):
    return (f["comp"] | f["x4"] << 2 | f["y4"] << 6 | f["log2w"] << 10 | f["log2h"] << 13 | f["trh"] << 16
            | f["trv"] << 18 | f["rc"] << 20 | f["rr"] << 23 | f["qp"] << 26 | f["intra"] << 33 | f["joint"] << 34
            | f["dep"] << 36 | f["bypass"] << 37 | f["xh"] << 38 | f["yh"] << 39 | f["isp"] << 40 | f["coded"] << 42)


def add_tu(f, region_w, region_h):
    log2w, log2h, isp = f["log2w"], f["log2h"], f["isp"]
    width, height = 1 << log2w, 1 << log2h
    pw, ph = part_size(log2w, log2h, isp)
    shape = group_shape(pw, ph)
    sub_w, sub_h = 1 << pw, 1 << ph
    parts = 1 if isp == 0 else (width // sub_w) * (height // sub_h)
    coded_parts = [k for k in range(parts) if isp == 0 or (f["coded"] >> k) & 1]

    def part_of(x, y):
        if isp == 2:
            return x // sub_w
        if isp == 1:
            return y // sub_h
        return 0

    levels = [[0] * width for _ in range(height)]
    beats = []
    for gy in range(region_h // shape[1]):
        for gx in range(region_w // shape[0]):
            x0, y0 = gx * shape[0], gy * shape[1]
            if part_of(x0, y0) not in coded_parts:
                continue
            for b, lanes in beats_of_group(shape, gx, gy):
                data = 0
                for i, (x, y) in enumerate(lanes):
                    value = level()
                    levels[y][x] = value
                    data |= (value & 0xFFFF) << (16 * i)
                beats.append(((gx << 5) | (gy << 2) | b, data))
    rng.shuffle(beats)
    beat_lines.append("%x%x%02x%016x" % (1, 1, 0, header_word(f)))
    for i, (pos, data) in enumerate(beats):
        last = 1 if i == len(beats) - 1 else 0
        beat_lines.append("%x%x%02x%016x" % (0, last, pos, data))

    # Scale each sub-partition as a TU of its own size
    skip = f["trh"] == 3
    expected = {}
    for k in range(parts):
        if isp == 2:
            xs, ys = k * sub_w, 0
        elif isp == 1:
            xs, ys = 0, k * sub_h
        else:
            xs, ys = 0, 0
        block = [[levels[ys + y][xs + x] for x in range(sub_w)] for y in range(sub_h)]
        if f["bypass"]:
            scaled = block
        else:
            scaled = arithmetic.scale_levels(block, f["comp"], pw, ph, skip, f["qp"], f["intra"], f["dep"],
                                             bit_depth, scaling, store)
        for y in range(sub_h):
            for x in range(sub_w):
                X, Y = xs + x, ys + y
                if X < region_w and Y < region_h:
                    expected[(X, Y)] = scaled[y][x] if k in coded_parts else 0
    for y in range(32):
        for x in range(32):
            if (x, y) in expected:
                expect_lines.append("1%04x" % (expected[(x, y)] & 0xFFFF))
            else:
                expect_lines.append("00000")
    extra = (isp << 6) | (f["coded"] << 2) | (f["yh"] << 1) | f["xh"]
    low = (f["comp"] << 26 | f["x4"] << 22 | f["y4"] << 18 | log2w << 15 | log2h << 12 | f["trh"] << 10
           | f["trv"] << 8 | f["joint"] << 6 | f["rc"] << 3 | f["rr"])
    desc_lines.append("%09x" % ((extra << 28) | low))
    tus.append((f, len(beats)))


def base_fields():
    return dict(comp=0, x4=rng.randint(0, 15), y4=rng.randint(0, 15), trh=0, trv=0, qp=rng.randint(0, 63),
                intra=1, joint=0, dep=rng.randint(0, 1), bypass=0, xh=0, yh=0, isp=0, coded=0)


def filler():
    f = base_fields()
    f.update(comp=rng.randint(0, 2), log2w=5, log2h=5, rc=7, rr=7, intra=rng.randint(0, 1),
             bypass=1 if rng.random() < 0.1 else 0)
    add_tu(f, 32, 32)


def isp_cu(isp, log2w, log2h, coded):
    f = base_fields()
    f.update(log2w=log2w, log2h=log2h, isp=isp, coded=coded)
    pw, ph = part_size(log2w, log2h, isp)
    shape = group_shape(pw, ph)
    # Code the whole short side and a whole number of groups of the long side within zero-out
    if isp == 2:
        long_side = 1 << log2h
        region_w = 1 << log2w
        region_h = shape[1] * rng.randint(1, min(long_side, 32) // shape[1])
    else:
        long_side = 1 << log2w
        region_h = 1 << log2h
        region_w = shape[0] * rng.randint(1, min(long_side, 32) // shape[0])
    f["rc"] = max(region_w // 4, 1) - 1
    f["rr"] = max(region_h // 4, 1) - 1
    add_tu(f, region_w, region_h)


def chroma_tu(log2w, log2h):
    f = base_fields()
    width, height = 1 << log2w, 1 << log2h
    shape = group_shape(log2w, log2h)
    skip = rng.random() < 0.25
    f.update(comp=rng.randint(1, 2), log2w=log2w, log2h=log2h, intra=0, joint=rng.randint(0, 3),
             x4=rng.randint(0, 7), y4=rng.randint(0, 7))
    f["xh"] = 1 if log2w <= 2 and rng.random() < 0.5 else 0
    f["yh"] = 1 if log2h <= 2 and rng.random() < 0.5 else 0
    if skip:
        f["trh"] = f["trv"] = 3
    region_w = width if width <= 2 else shape[0] * rng.randint(1, width // shape[0])
    region_h = height if height <= 2 else shape[1] * rng.randint(1, height // shape[1])
    f["rc"] = max(region_w // 4, 1) - 1
    f["rr"] = max(region_h // 4, 1) - 1
    add_tu(f, region_w, region_h)


# Send two full 32x32 TUs before every two narrow ones, so that each narrow TU finds old levels in its slot
narrow = []
for isp, log2w, log2h in ISP:
    parts = 2 if log2w + log2h == 5 else 4
    patterns = list(range(1, 1 << parts))
    rng.shuffle(patterns)
    for coded in patterns[:3]:
        narrow.append(("isp", isp, log2w, log2h, coded))
for log2w, log2h in CHROMA:
    narrow.append(("chroma", log2w, log2h))
rng.shuffle(narrow)
if len(narrow) % 2:
    narrow.append(narrow[0])
for i in range(0, len(narrow), 2):
    filler()
    filler()
    for item in narrow[i:i + 2]:
        if item[0] == "isp":
            isp_cu(*item[1:])
        else:
            chroma_tu(*item[1:])

with open(os.path.join(out, "beats.hex"), "w") as handle:
    handle.write("\n".join(beat_lines) + "\n")
with open(os.path.join(out, "expect.hex"), "w") as handle:
    handle.write("\n".join(expect_lines) + "\n")
with open(os.path.join(out, "desc.hex"), "w") as handle:
    handle.write("\n".join(desc_lines) + "\n")
with open(os.path.join(out, "scale.hex"), "w") as handle:
    handle.write("\n".join("%016x" % w for w in scale_words) + "\n")
with open(os.path.join(out, "counts.txt"), "w") as handle:
    handle.write("%d %d\n" % (len(beat_lines), len(tus)))
print("front_vectors: %d beats, %d TUs (%d narrow), scaling %d, bit depth %d" % (len(beat_lines), len(tus), len(narrow), scaling, bit_depth))
