--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -33,9 +33,12 @@
     encode_header,
     encode_levels,
     encode_position,
+    encode_rectangle,
     encode_request,
     implicit_transform,
     part_index,
+    request_rectangle,
+    requested_alone,
     sub_partitions,
 )
 
@@ -436,9 +439,10 @@
 
 HEADER_COMMAND = {
     "release-1.1": "model/gen_cases.py",
-    "2.0": "python3 model/gen_cases.py",
+    "release-2.0": "python3 model/gen_cases.py",
+    "2.1": "python3 model/gen_cases.py",
 }
-case_set = "2.0"
+case_set = "2.1"
 
 
 def file_header(name):
@@ -501,6 +505,11 @@
             missing = [kind for kind in missing if kind == "grouped ISP CUs"]
         if missing:
             raise ValueError(f"{stream.name} holds no {', '.join(missing)}")
+    if isinstance(stream, RowStream):
+        print("    " + ", ".join(f"{count} {kind}" for kind, count in stream.row_kinds.items()))
+        missing = [kind for kind, count in stream.row_kinds.items() if not count]
+        if missing:
+            raise ValueError(f"{stream.name} holds no {', '.join(missing)}")
 
 
 # Array sizes of the testbench
@@ -1105,13 +1114,13 @@
             for row in range(0, height, cu_height) for column in range(0, width, cu_width)]
 
 
-def narrow_chroma_tu(rng, component, rect, bit_depth, dep_quant, draw, joint_mode=0):
+def narrow_chroma_tu(rng, component, rect, bit_depth, dep_quant, draw, joint_mode=0, intra=False):
     skip = rng.random() < 0.2
     transform = SKIP if skip else DCT2
     qp = random_qp(rng, bit_depth, skip)
     if qp > 50:
         draw = moderate_level
-    tu = make_tu(component, *rect, transform, transform, qp, False, dep_quant, joint_mode)
+    tu = make_tu(component, *rect, transform, transform, qp, intra, dep_quant, joint_mode)
     fill_narrow(rng, tu, draw)
     return tu
 
@@ -1201,17 +1210,21 @@
 
 
 class Mix:
-    def __init__(self, coded=0.5, joint=0.0, isp=0.2, sbt=0.1, narrow=0.35):
+    def __init__(self, coded=0.5, joint=0.0, isp=0.2, sbt=0.1, narrow=0.35, rows=0.0, wanted=()):
         self.coded = coded
         self.joint = joint
         self.isp = isp
         self.sbt = sbt
         self.narrow = narrow
+        self.rows = rows
+        self.wanted = list(wanted)
 
 
 # A unit of 1.1 TUs, grouped ISP CUs, SBT luma and narrow chroma. Returns the
-# TUs in parse order and the luma and chroma rectangles to request.
-def narrow_unit(rng, luma_tiles, chroma_tiles, bit_depth, dep_quant, draw, mix, forced_isp=()):
+# TUs in parse order and the luma and chroma rectangles to request. With
+# chroma_tile, each chroma tile is laid out by that function, and the chroma
+# rectangles come back with their tile.
+def narrow_unit(rng, luma_tiles, chroma_tiles, bit_depth, dep_quant, draw, mix, forced_isp=(), chroma_tile=None):
     tus = []
     luma_rects = []
     chroma_rects = []
@@ -1238,6 +1251,11 @@
             luma_rects.append(tile)
 
     for tile in chroma_tiles:
+        if chroma_tile:
+            more, rects = chroma_tile(rng, tile, bit_depth, dep_quant, draw, mix)
+            tus += more
+            chroma_rects += [(rect, tile) for rect in rects]
+            continue
         if rng.random() < mix.narrow:
             for rect, rects in narrow_chroma_layout(rng, tile):
                 tus += chroma_tus(rng, rects, bit_depth, dep_quant, mix.coded, draw, mix.joint)
@@ -1949,6 +1967,368 @@
 }
 
 
+# Release 2.1 streams
+
+# A release 2.1 reconstruction requests every chroma TU at least 4 wide, at an
+# x that is a multiple of 4, that is 2 tall or lies at a y of 2 mod 4, on its
+# own and in the order of prediction. Only 2-wide and x-offset TUs keep the
+# smallest rectangle around them.
+ROW_KINDS = ["new-form requests", "chroma TUs requested alone", "of them 2 tall", "at a y of 2 mod 4",
+             "with LFNST", "intra and inter TUs one above the other", "rectangles at a y of 2 around 2-wide TUs",
+             "8x8 tiles of intra 8x2, two intra 4x4 and inter 8x2"]
+
+
+class RowStream(NarrowStream):
+    def __init__(self, name):
+        super().__init__(name)
+        self.alone = []
+        self.row_kinds = dict.fromkeys(ROW_KINDS, 0)
+
+    def tu(self, tu, order="raster", rng=None):
+        super().tu(tu, order, rng)
+        area = (tu.left, tu.top, tu.width, tu.height)
+        if not requested_alone(tu.component, *area):
+            return
+        self.alone.append((tu.component, area, tu.intra))
+        self.row_kinds["chroma TUs requested alone"] += 1
+        self.row_kinds["of them 2 tall"] += tu.height == 2
+        self.row_kinds["at a y of 2 mod 4"] += tu.top % 4 == 2
+        self.row_kinds["with LFNST"] += tu.already_scaled
+
+    # Chroma entries are (rectangle, tile) in prediction order inside each
+    # tile, and the tiles go in z-order as in release 2.0
+    def unit_end(self, width, height, luma_tiles, chroma_tiles, segment_start=False):
+        self.beats.append((KIND_UNIT_END, (width // 4) | ((height // 4) << 5), 0, True))
+        chroma_rects = [rect for rect, _ in sorted(chroma_tiles, key=lambda entry: tile_key(entry[1]))]
+        self.check_rows(chroma_rects)
+        luma = [(LUMA, tile) for tile in sorted(luma_tiles, key=tile_key)]
+        chroma = [(component, rect) for rect in chroma_rects for component in (CB, CR)]
+        order = luma + chroma
+        for index, (component, rect) in enumerate(order):
+            inside = sum(overlap_area(rect, area) for covered, area in self.covered if covered == component)
+            if 0 < inside < rect[2] * rect[3]:
+                self.kinds["requests with uncovered samples"] += 1
+            self.requests.append({
+                "word": encode_rectangle(component, *rect),
+                "unit_first": index == 0,
+                "segment_first": index == 0 and segment_start,
+                "coded": inside > 0,
+                "samples": rect[2] * rect[3],
+            })
+        self.covered = []
+        self.alone = []
+        self.units += 1
+
+    def check_rows(self, chroma_rects):
+        requested = set(chroma_rects)
+        for component, area, _ in self.alone:
+            if area not in requested:
+                raise ValueError(f"{self.name}: chroma TU {area} of component {component} is not requested alone")
+        for rect in chroma_rects:
+            if new_form(rect):
+                self.row_kinds["new-form requests"] += 2
+            if rect[1] % 4 and any(area[2] == 2 and overlap_area(rect, area)
+                                   for component, area in self.covered if component != LUMA):
+                self.row_kinds["rectangles at a y of 2 around 2-wide TUs"] += 1
+        for component, upper, upper_intra in self.alone:
+            for other, lower, lower_intra in self.alone:
+                if (other == component and upper[1] + upper[3] == lower[1] and upper_intra != lower_intra
+                        and upper[0] < lower[0] + lower[2] and lower[0] < upper[0] + upper[2]):
+                    self.row_kinds["intra and inter TUs one above the other"] += 1
+
+        # count 8x8 tiles of the mixed split of a P slice, in each component
+        intra_of = {(component, area): intra for component, area, intra in self.alone}
+        for component, (x, y, width, height), intra in self.alone:
+            parts = {(x, y, 8, 2): True, (x, y + 2, 4, 4): True, (x + 4, y + 2, 4, 4): True, (x, y + 6, 8, 2): False}
+            if (width, height) == (8, 2) and all(intra_of.get((component, area)) is kind
+                                                 for area, kind in parts.items()):
+                self.row_kinds["8x8 tiles of intra 8x2, two intra 4x4 and inter 8x2"] += 1
+
+
+def new_form(rect):
+    return rect[3] == 2 or rect[1] % 4 == 2
+
+
+def new_form_request(word):
+    component, *rect = request_rectangle(word)
+    return component != LUMA and new_form(rect)
+
+
+# The rows of an 8-tall chroma tile as a horizontal ternary split gives them
+# (2, 4 and 2 rows), the middle band whole, halved or, in inter CUs, in 2-wide
+# TUs, and a 4-tall tile as two 2-row TUs. Every TU is (area, intra, LFNST).
+# The dual tree codes intra chroma, which can carry LFNST where it is at
+# least 4x4, and a P slice mixes intra and inter CUs.
+def row_layout(rng, tile, dual, middle=None, wanted=None):
+    x, y, width, height = tile
+    if height > 8 or (width > 8 and (wanted or rng.random() < 0.3)):
+        if width > height or (width == height and rng.random() < 0.5):
+            halves = [(x, y, width // 2, height), (x + width // 2, y, width // 2, height)]
+        else:
+            halves = [(x, y, width, height // 2), (x, y + height // 2, width, height // 2)]
+        return [entry for half in halves for entry in row_layout(rng, half, dual, wanted=wanted)]
+
+    def part(area, lfnst=False):
+        intra = dual or rng.random() < 0.5
+        return [(area, intra, lfnst and dual and rng.random() < 0.6)]
+
+    if height == 4:
+        return [((x, y, width, 2), part((x, y, width, 2))), ((x, y + 2, width, 2), part((x, y + 2, width, 2)))]
+
+    # a P-slice split seen in ordinary streams: intra 8x2, two intra 4x4, inter 8x2
+    top = (x, y, width, 2)
+    bottom = (x, y + 6, width, 2)
+    if not dual and width == 8 and middle is None:
+        if wanted:
+            middle = wanted.pop(0)
+        elif rng.random() < 0.5:
+            middle = "intra and inter"
+    if middle == "intra and inter":
+        return [(top, [(top, True, False)]), ((x, y + 2, 4, 4), [((x, y + 2, 4, 4), True, False)]),
+                ((x + 4, y + 2, 4, 4), [((x + 4, y + 2, 4, 4), True, False)]), (bottom, [(bottom, False, False)])]
+    if middle == "dual tree LFNST":
+        bands = [(left, y + 2, width // 2, 4) for left in (x, x + width // 2)]
+        return [(top, [(top, True, False)])] + [(band, [(band, True, True)]) for band in bands] + \
+            [(bottom, [(bottom, True, False)])]
+
+    if middle is None:
+        choices = ["whole"] + (["halves"] if width >= 8 else []) + (["2-wide"] * 2 if not dual and width <= 8 else [])
+        middle = rng.choice(choices)
+    layout = [(top, part(top))]
+    if middle == "whole":
+        band = (x, y + 2, width, 4)
+        layout.append((band, part(band, True)))
+    elif middle == "halves":
+        for left in (x, x + width // 2):
+            band = (left, y + 2, width // 2, 4)
+            layout.append((band, part(band, True)))
+    else:
+        for left in range(x, x + width, 4):
+            band = (left, y + 2, 4, 4)
+            if width == 8 and left == x and rng.random() < 0.5:
+                layout.append((band, part(band)))
+            else:
+                layout.append((band, [((left, y + 2, 2, 4), False, False), ((left + 2, y + 2, 2, 4), False, False)]))
+    layout.append((bottom, part(bottom)))
+    return layout
+
+
+# Requests of a release 2.0 chroma rectangle under the release 2.1 rule: each
+# TU that is requested alone, and the rows between them as rectangles of
+# their own. Such TUs span the rectangle's width in every 2.0 layout.
+def rows_apart(request, areas):
+    x, y, width, height = request
+    alone = [area for area in areas if requested_alone(CB, *area)]
+    if not alone:
+        return [(request, [(area, False, False) for area in areas])]
+    if any(area[0] != x or area[2] != width for area in alone):
+        raise ValueError(f"a TU requested alone does not span the rectangle {request}")
+    rects = list(alone)
+    band = None
+    for row in range(y, y + height + 1):
+        free = row < y + height and not any(area[1] <= row < area[1] + area[3] for area in alone)
+        if free and band is None:
+            band = row
+        elif not free and band is not None:
+            rects += power_of_two_rects(x, band, width, row - band)
+            band = None
+    layout = []
+    for rect in sorted(rects, key=lambda rect: (rect[1], rect[0])):
+        inside = [(area, False, False) for area in areas if overlap_area(rect, area)]
+        layout.append((rect, inside))
+    return layout
+
+
+def row_tus(rng, layout, bit_depth, dep_quant, draw, coded, joint):
+    tus = []
+    for _, parts in layout:
+        for area, intra, lfnst in parts:
+            if not lfnst and rng.random() < joint:
+                mode = rng.randint(1, 3)
+                tus.append(narrow_chroma_tu(rng, CR if mode == 3 else CB, area, bit_depth, dep_quant, draw, mode, intra))
+                continue
+            for component in (CB, CR):
+                if rng.random() >= coded:
+                    continue
+                if lfnst:
+                    tu = make_tu(component, *area, DCT2, DCT2, random_qp(rng, bit_depth, False), True, dep_quant)
+                    tu.already_scaled = True
+                    fill_already_scaled(rng, tu)
+                    tus.append(tu)
+                else:
+                    tus.append(narrow_chroma_tu(rng, component, area, bit_depth, dep_quant, draw, 0, intra))
+    return tus
+
+
+# One chroma tile of a release 2.1 unit: the wanted row patterns in P-slice
+# 8x8 tiles with every TU coded, split rows, the narrow layouts of release 2.0
+# under the 2.1 rule, or a plain TU
+def row_chroma_tile(rng, tile, bit_depth, dep_quant, draw, mix):
+    if mix.wanted and min(tile[2], tile[3]) >= 8:
+        layout = row_layout(rng, tile, False, wanted=mix.wanted)
+        return row_tus(rng, layout, bit_depth, dep_quant, draw, 1.0, 0.0), [request for request, _ in layout]
+    choice = rng.random()
+    if choice < mix.rows:
+        layout = row_layout(rng, tile, rng.random() < 0.4)
+    elif choice < mix.rows + mix.narrow:
+        # keep the z-order of the 2.0 rectangles, and the rows inside each from the top
+        parts = [(tile_key(request), entry) for request, areas in narrow_chroma_layout(rng, tile)
+                 for entry in rows_apart(request, areas)]
+        layout = [entry for _, entry in sorted(parts, key=lambda part: part[0])]
+    else:
+        tus = []
+        if rng.random() < mix.joint:
+            mode = rng.randint(1, 3)
+            tus.append(random_tu(rng, CR if mode == 3 else CB, tile, bit_depth, dep_quant, draw, mode))
+        else:
+            for component in (CB, CR):
+                if rng.random() < mix.coded:
+                    tus.append(random_tu(rng, component, tile, bit_depth, dep_quant, draw))
+        return tus, [tile]
+    tus = row_tus(rng, layout, bit_depth, dep_quant, draw, mix.coded, mix.joint)
+    return tus, [request for request, _ in layout]
+
+
+def case_mixed_rows():
+    rng = random.Random(2002)
+    stream = RowStream("mixed")
+    luma_shapes = every_shape(64)
+    chroma_shapes = every_shape(32)
+    for unit_index, bit_depth in enumerate([8, 10, 8, 10, 10, 8]):
+        stream.settings(bit_depth, joint_sign_negative=rng.random() < 0.5)
+        if unit_index == 3:
+            stream.dropped_packet(0x5A, [rng.getrandbits(64) for _ in range(3)])
+        luma_placed, luma_filler, luma_shapes = pack_shapes(rng, 64, 64, luma_shapes, 64, 0.85)
+        chroma_placed, chroma_filler, chroma_shapes = pack_shapes(rng, 32, 32, chroma_shapes, 32, 0.7)
+        wanted = ["intra and inter", "2-wide", "dual tree LFNST"] if unit_index in (0, 3) else []
+        mix = Mix(coded=0.7, joint=0.2, isp=0.2, sbt=0.1, narrow=0.25, rows=0.2, wanted=wanted)
+        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_placed + luma_filler, chroma_placed + chroma_filler,
+                                                    bit_depth, rng.random() < 0.5, wide_level, mix,
+                                                    chroma_tile=row_chroma_tile)
+        stream.unit_with_tus(tus, 64, 64, luma_rects, chroma_rects, "shuffled", rng)
+    write_case(stream)
+
+
+def case_slowrecon_rows():
+    rng = random.Random(4004)
+    stream = RowStream("slowrecon")
+    stream.settings(10)
+    for unit_index, cu_height in enumerate((64, 32, 16, 8, 64)):
+        column = 16 * rng.randint(0, 3)
+        isp_tus = []
+        isp_rects = []
+        for tile in tile_fixed(16, 64, 8, cu_height):
+            cu = (column + tile[0], tile[1], 8, cu_height)
+            isp_tus.append(isp_cu(rng, cu, ISP_VERTICAL, rng.randint(1, 15), rng.randint(22, 40), True,
+                                  moderate_level))
+            isp_rects += isp_requests(cu, ISP_VERTICAL)
+
+        luma_tiles = []
+        if column:
+            split_area(rng, 0, 0, column, 64, 32, 0.6, luma_tiles)
+        if column < 48:
+            split_area(rng, column + 16, 0, 48 - column, 64, 32, 0.6, luma_tiles)
+        chroma_tiles = tile_random(rng, 32, 32, 16, 0.4)
+        wanted = ["intra and inter", "2-wide", "dual tree LFNST"] if unit_index == 1 else []
+        mix = Mix(coded=0.5, isp=0.15, sbt=0.1, narrow=0.1, rows=0.1, wanted=wanted)
+        tus, luma_rects, chroma_rects = narrow_unit(rng, luma_tiles, chroma_tiles, 10, True, moderate_level, mix,
+                                                    chroma_tile=row_chroma_tile)
+        stream.unit_with_tus(sorted(tus + isp_tus, key=parse_key), 64, 64, luma_rects + isp_rects, chroma_rects,
+                             "raster")
+    write_case(stream)
+
+
+# Lay out a unit's chroma from fixed tiles, every TU coded, and random tiles
+# elsewhere
+def rows_with_fixed_tiles(rng, fixed, rest, bit_depth, dep_quant, mix):
+    tus = []
+    entries = []
+    for tile, layout in fixed:
+        tus += row_tus(rng, layout, bit_depth, dep_quant, moderate_level, 1.0, 0.0)
+        entries += [(request, tile) for request, _ in layout]
+    for piece in rest:
+        for tile in tile_random_in(rng, piece):
+            more, rects = row_chroma_tile(rng, tile, bit_depth, dep_quant, moderate_level, mix)
+            tus += more
+            entries += [(rect, tile) for rect in rects]
+    return tus, entries
+
+
+def tile_random_in(rng, piece):
+    tiles = []
+    split_area(rng, *piece, 16, 0.5, tiles)
+    return tiles
+
+
+# The testbench asserts reset once a quarter of reset_a's residual beats have
+# left, and presents reset_b's first request in the first cycle after it.
+def check_reset_points(first, second):
+    counts = [request["samples"] // 4 for request in first.requests]
+    target = sum(counts) // 4 - 1
+    start = 0
+    for index, count in enumerate(counts):
+        if start + count > target:
+            break
+        start += count
+    word = first.requests[index]["word"]
+    if not new_form_request(word) or target == start + count - 1:
+        raise ValueError(f"reset_a: residual beat {target}, where the reset comes, is not inside a new-form request")
+    component, left, top, width, height = request_rectangle(word)
+    print(f"  reset after residual beat {target}, beat {target - start + 1} of {count} of request {index} "
+          f"(component {component}, {width}x{height} at ({left}, {top}))")
+
+
+def case_reset_rows():
+    rng = random.Random(9009)
+
+    # Stream A leaves every setting away from its reset value, and its second
+    # unit is all ISP groups. The 56x56 corner unit at the end sets the count
+    # of residual beats, so that the reset comes inside the Cb request of the
+    # second 8x4 LFNST TU of unit 0.
+    first = RowStream("reset_a")
+    first.settings(8, scaling_lists=True, joint_sign_negative=True)
+    first.scaling_write(0, random_scaling_words(rng))
+    mix = Mix(coded=0.5, joint=0.4, isp=0.2, sbt=0.1, narrow=0.3, rows=0.4)
+    for unit_index, size in enumerate((64, 64, 56)):
+        chroma_rest = [(0, 0, size // 2, size // 2)]
+        if unit_index == 1:
+            luma_tiles = tile_fixed(64, 64, 16, 16)
+            unit_mix = Mix(coded=0.9, joint=0.3, isp=1.0, narrow=0.5, rows=0.3)
+        else:
+            luma_tiles = tile_random(rng, size, size, 32, 0.6)
+            unit_mix = mix
+        tus, luma_rects, _ = narrow_unit(rng, luma_tiles, [], 8, True, moderate_level, unit_mix)
+        fixed = []
+        if unit_index == 0:
+            fixed = [((0, 0, 16, 8), row_layout(rng, (0, 0, 16, 8), True, "dual tree LFNST")),
+                     ((0, 8, 8, 8), row_layout(rng, (0, 8, 8, 8), False, "2-wide")),
+                     ((8, 8, 8, 8), row_layout(rng, (8, 8, 8, 8), False, "intra and inter"))]
+            chroma_rest = [(16, 0, 16, 16), (0, 16, 32, 16)]
+        more, chroma_rects = rows_with_fixed_tiles(rng, fixed, chroma_rest, 8, True, unit_mix)
+        first.unit_with_tus(sorted(tus + more, key=parse_key), size, size, luma_rects, chroma_rects, "raster")
+    write_case(first)
+
+    # stream B relies on the reset values
+    second = RowStream("reset_b")
+    for unit_index in range(2):
+        luma_tiles = tile_random(rng, 64, 64, 32, 0.6)
+        unit_mix = Mix(coded=0.5, joint=0.4, isp=0.3, sbt=0.1, narrow=0.4, rows=0.4)
+        tus, luma_rects, _ = narrow_unit(rng, luma_tiles, [], 10, False, moderate_level, unit_mix)
+        fixed = []
+        rest = [(0, 0, 32, 32)]
+        if unit_index == 0:
+            fixed = [((0, 0, 8, 8), row_layout(rng, (0, 0, 8, 8), False, "intra and inter")),
+                     ((8, 0, 8, 8), row_layout(rng, (8, 0, 8, 8), False, "2-wide"))]
+            rest = [(0, 8, 16, 8), (16, 0, 16, 16), (0, 16, 32, 16)]
+        more, chroma_rects = rows_with_fixed_tiles(rng, fixed, rest, 10, False, unit_mix)
+        second.unit_with_tus(sorted(tus + more, key=parse_key), 64, 64, luma_rects, chroma_rects, "raster")
+    write_case(second)
+    check_reset_points(first, second)
+
+
+CASES_2_1 = dict(CASES_2_0, mixed=case_mixed_rows, slowrecon=case_slowrecon_rows, reset=case_reset_rows)
+
+
 # Coefficient matrices for the passes
 
 MATRIX_ORDER = [("DCT-II", size, tables.DCT2_BY_SIZE[size]) for size in (4, 8, 16, 32, 64)]
@@ -1989,7 +2369,8 @@
 
 
 CASE_SETS = {
-    "2.0": (CASES_2_0, CASE_DIRECTORY),
+    "2.1": (CASES_2_1, CASE_DIRECTORY),
+    "release-2.0": (CASES_2_0, os.path.join(CASE_DIRECTORY, "release-2.0")),
     "release-1.1": (CASES_1_1, os.path.join(CASE_DIRECTORY, "release-1.1")),
 }
 
--- a/model/unit.py
+++ b/model/unit.py
@@ -217,6 +217,28 @@
             field_value(word, 10, 3), field_value(word, 13, 3))
 
 
+# A chroma plane is 8 units of 4 rows tall, so the top bit of a chroma y field
+# moves the rectangle down by 2 rows instead.
+def encode_rectangle(component, left, top, width, height):
+    if left % 4 or top % (4 if component == LUMA else 2):
+        raise ValueError(f"no request starts at ({left}, {top}) in component {component}")
+    y = top // 4
+    if component != LUMA and top % 4:
+        y |= 8
+    return encode_request(component, left // 4, y, width.bit_length() - 1, height.bit_length() - 1)
+
+
+def request_rectangle(word):
+    component, x, y, log2_width, log2_height = decode_request(word)
+    top = 4 * y if component == LUMA else 4 * (y & 7) + 2 * (y >> 3)
+    return component, 4 * x, top, 1 << log2_width, 1 << log2_height
+
+
+# Chroma TUs that a release 2.1 reconstruction requests on their own
+def requested_alone(component, left, top, width, height):
+    return component != LUMA and left % 4 == 0 and width >= 4 and (height == 2 or top % 4 == 2)
+
+
 def encode_residual(samples):
     word = 0
     for index, sample in enumerate(samples):
@@ -272,8 +294,12 @@
             if (tu.transform_horizontal, tu.transform_vertical) not in ((TRANSFORM_DCT2, TRANSFORM_DCT2),
                                                                         (TRANSFORM_SKIP, TRANSFORM_SKIP)):
                 raise ValueError("a narrow or unaligned chroma TU takes DCT-II or transform skip in both directions")
-            if tu.already_scaled:
-                raise ValueError("a narrow or unaligned chroma TU has no LFNST")
+
+            # LFNST stands on dual-tree blocks of at least 4x4, which can lie at a y of 2 mod 4
+            if tu.already_scaled and (is_narrow(tu) or tu.x_half):
+                raise ValueError("a chroma TU with a side of 2 or at an x offset of 2 has no LFNST")
+            if tu.already_scaled and tu.transform_horizontal != TRANSFORM_DCT2:
+                raise ValueError("a chroma TU with LFNST takes DCT-II in both directions")
         if (tu.x_half and tu.width > 4) or (tu.y_half and tu.height > 4):
             raise ValueError("a chroma TU at an offset of 2 is at most 4 samples on that side")
     if tu.sub_coded and not tu.isp:
@@ -318,6 +344,7 @@
         self.planes = [[[None] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
         self.written = [[[False] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
         self.cover = [[[None] * 16 for _ in range(16)] for _ in range(3)]
+        self.requested = [[[False] * plane_size(c) for _ in range(plane_size(c))] for c in range(3)]
         self.width = None
         self.height = None
         self.samples_sent = 0
@@ -489,17 +516,25 @@
         if not self.full:
             raise ValueError("a request arrived and no unit will become full")
         unit = self.full[0]
-        component, x, y, log2_width, log2_height = decode_request(request_word)
-        if log2_width < 2 or log2_height < 2:
-            raise ValueError("a request names a rectangle with a side under 4")
-        left = 4 * x
-        top = 4 * y
-        width = 1 << log2_width
-        height = 1 << log2_height
+        component, left, top, width, height = request_rectangle(request_word)
+        if width < 4 or height < (4 if component == LUMA else 2):
+            raise ValueError("a request names a rectangle under 4 wide, or under 4 tall in luma or 2 in chroma")
         limit = plane_size(component)
         if left + width > limit or top + height > limit:
             raise ValueError("a request reaches outside the unit")
 
+        # every sample of the unit inside the picture goes out in exactly one rectangle
+        scale = 1 if component == LUMA else 2
+        if left + width > unit.width // scale or top + height > unit.height // scale:
+            raise ValueError(f"a request at ({left}, {top}) of {width}x{height} in component {component} reaches "
+                             f"outside the {unit.width}x{unit.height} picture area of its unit")
+        requested = unit.requested[component]
+        for line in range(top, top + height):
+            if any(requested[line][left:left + width]):
+                raise ValueError(f"a request at ({left}, {top}) of {width}x{height} in component {component} takes "
+                                 f"in samples that an earlier request of the unit took")
+            requested[line][left:left + width] = [True] * width
+
         block = block_size(component)
         cover = unit.cover[component]
         plane = unit.planes[component]
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -33,8 +33,10 @@
     encode_header,
     encode_levels,
     encode_position,
+    encode_rectangle,
     encode_request,
     part_index,
+    request_rectangle,
 )
 
 DCT2 = tables.TRANSFORM_DCT2
@@ -841,6 +843,128 @@
         check(f"the model refuses {name}", refused)
 
 
+# Chroma TUs requested one by one
+
+def request_area(harness, component, left, top, width, height):
+    beats, coded = harness.model.answer(encode_rectangle(component, left, top, width, height))
+    samples = []
+    for word, _ in beats:
+        for index in range(4):
+            value = (word >> (12 * index)) & 0xFFF
+            samples.append(value - 0x1000 if value & 0x800 else value)
+    return [samples[row * width:(row + 1) * width] for row in range(height)], coded
+
+
+def test_row_request_encoding():
+    cases = [((CB, 8, 2, 8, 4), 0x1 | (2 << 2) | (8 << 6) | (3 << 10) | (2 << 13)),
+             ((CR, 0, 30, 4, 2), 0x2 | (15 << 6) | (2 << 10) | (1 << 13)),
+             ((CB, 16, 28, 16, 2), 0x1 | (4 << 2) | (7 << 6) | (4 << 10) | (1 << 13)),
+             ((LUMA, 4, 36, 4, 4), (1 << 2) | (9 << 6) | (2 << 10) | (2 << 13))]
+    for area, word in cases:
+        encoded = encode_rectangle(*area)
+        check(f"request {area} encodes as {word:04x} and decodes back", encoded == word
+              and request_rectangle(encoded) == area, f"{encoded:04x}")
+    try:
+        encode_rectangle(LUMA, 0, 2, 4, 4)
+        refused = False
+    except ValueError:
+        refused = True
+    check("a luma request at a y of 2 cannot be encoded", refused)
+
+
+# A P-slice ternary split of a 16x16 luma node: intra Cb 8x2 at (0, 0), two
+# intra 4x4 at (0, 2) and (4, 2), the left one with LFNST, and an inter 8x2
+# at (0, 6). Transform skip at qP 4 returns the levels.
+ROW_TUS = [((0, 0, 8, 2), True, False), ((0, 2, 4, 4), True, True), ((4, 2, 4, 4), True, False),
+           ((0, 6, 8, 2), False, False)]
+
+
+def row_unit():
+    harness = UnitModelHarness()
+    expected = {}
+    for index, ((left, top, width, height), intra, lfnst) in enumerate(ROW_TUS):
+        transform = DCT2 if lfnst else SKIP
+        tu = narrow_tu(CB, left, top, width, height, transform, transform, 4, width, height, intra=intra)
+        tu.already_scaled = lfnst
+        levels = [[(7 * x + 11 * y + 5 * index) % 41 - 20 or 3 for x in range(width)] for y in range(height)]
+        send_narrow(harness, tu, levels)
+        expected[(left, top, width, height)] = (inverse_transform(levels, 2, 2, DCT2, DCT2, 10) if lfnst
+                                                else levels)
+    harness.unit_end(4, 4)
+    return harness, expected
+
+
+def test_row_requests():
+    harness, expected = row_unit()
+    request_area(harness, LUMA, 0, 0, 16, 16)
+    answers = {}
+    for area, _, _ in ROW_TUS:
+        answers[area], coded = request_area(harness, CB, *area)
+        check(f"the Cb TU at {area} is answered on its own", coded and answers[area] == expected[area],
+              (answers[area][0], expected[area][0]))
+    check("the 4x4 at a y of 2 differs from rows 0 to 3", answers[(0, 2, 4, 4)] != expected[(0, 0, 8, 2)][:4])
+    for area, _, _ in ROW_TUS:
+        rows, coded = request_area(harness, CR, *area)
+        check(f"the uncoded Cr rectangle at {area} reads zero", not coded and flat(rows) == {0})
+    check("the unit is released after its 384 samples", harness.model.pending_units() == 0)
+
+
+# The model refuses a unit whose rectangles do not hold each sample once
+def test_exactly_one_rectangle():
+    harness, _ = row_unit()
+    request_area(harness, LUMA, 0, 0, 16, 16)
+    for area, _, _ in ROW_TUS[:3]:
+        request_area(harness, CB, *area)
+    try:
+        request_area(harness, CB, 0, 0, 8, 8)
+        error = ""
+    except ValueError as refusal:
+        error = str(refusal)
+    check("the 2.0 rectangle around the inter 8x2 after the intra TUs on their own is refused",
+          "earlier request" in error, error)
+
+    harness, _ = row_unit()
+    request_area(harness, CB, 0, 0, 8, 8)
+    request_area(harness, LUMA, 0, 0, 16, 16)
+    try:
+        request_area(harness, LUMA, 4, 4, 8, 8)
+        error = ""
+    except ValueError as refusal:
+        error = str(refusal)
+    check("a luma rectangle inside one already requested is refused", "earlier request" in error, error)
+
+    harness = UnitModelHarness()
+    harness.unit_end(16, 12)
+    try:
+        request_area(harness, CB, 0, 24, 32, 8)
+        error = ""
+    except ValueError as refusal:
+        error = str(refusal)
+    check("a chroma rectangle below a 64x48 unit's picture area is refused", "outside" in error, error)
+
+
+def test_row_header_rules():
+    good = {
+        "LFNST on a 4x4 Cb TU at a y of 2": narrow_tu(CB, 4, 2, 4, 4, DCT2, DCT2, 30, 4, 4, intra=True),
+        "LFNST on an 8x4 Cr TU at a y of 2": narrow_tu(CR, 8, 6, 8, 4, DCT2, DCT2, 30, 4, 4, intra=True),
+    }
+    bad = {
+        "LFNST on an 8x2 Cb TU": narrow_tu(CB, 0, 2, 8, 2, DCT2, DCT2, 30, 8, 2, intra=True),
+        "LFNST on a 4x4 Cb TU at an x of 2": narrow_tu(CB, 2, 0, 4, 4, DCT2, DCT2, 30, 4, 4, intra=True),
+        "LFNST on a transform-skip 4x4 Cb TU at a y of 2": narrow_tu(CB, 0, 2, 4, 4, SKIP, SKIP, 30, 4, 4),
+    }
+    for group, expect_refusal in ((good, False), (bad, True)):
+        for name, tu in group.items():
+            tu.already_scaled = True
+            harness = UnitModelHarness()
+            try:
+                harness.model.feed(KIND_HEADER, encode_header(tu), 0, True)
+                refused = False
+            except ValueError:
+                refused = True
+            check(f"the model {'refuses' if expect_refusal else 'takes'} {name}", refused == expect_refusal)
+
+
 def main():
     tests = [
         test_shapes,
@@ -872,6 +996,10 @@
         test_uncoded_sub_partition,
         test_narrow_header_round_trip,
         test_narrow_header_rules,
+        test_row_request_encoding,
+        test_row_requests,
+        test_exactly_one_rectangle,
+        test_row_header_rules,
     ]
 
     # run only the tests named on the command line
