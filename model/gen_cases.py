import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import waterbuck_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

DISTANCE_WEIGHTS = ((9, 7), (11, 5), (12, 4), (13, 3), (7, 9), (5, 11), (4, 12), (3, 13))
FILTER_PAIRS = tuple((x, y) for x in range(3) for y in range(3))
UNIT_SCALE = 1 << model.REF_SCALE_SHIFT

# Sign pattern of the sharp filter at phase 8, so that a tile of it drives the filters to
# their largest output.
SHARP_POSITIVE = (0, 1, 0, 1, 1, 0, 1, 0)


# SYNTHETIC REFERENCE FRAMES

def smooth_tile(rng, maximum, size):
    grid = [[rng.randint(0, maximum) for _ in range(3)] for _ in range(3)]
    half = size // 2
    rows = []
    for y in range(size):
        gy = min(y // half, 1)
        fy = y - gy * half
        row = []
        for x in range(size):
            gx = min(x // half, 1)
            fx = x - gx * half
            top = grid[gy][gx] * (half - fx) + grid[gy][gx + 1] * fx
            bottom = grid[gy + 1][gx] * (half - fx) + grid[gy + 1][gx + 1] * fx
            row.append((top * (half - fy) + bottom * fy) // (half * half))
        rows.append(row)
    return rows


def tile_samples(rng, kind, maximum, x0, y0, size):
    if kind == "smooth":
        return smooth_tile(rng, maximum, size)
    low = rng.randint(0, maximum // 8)
    high = maximum - rng.randint(0, maximum // 8)
    rows = []
    for y in range(y0, y0 + size):
        row = []
        for x in range(x0, x0 + size):
            if kind == "noise":
                value = rng.randint(0, maximum)
            elif kind == "columns":
                value = maximum if x & 1 else 0
            elif kind == "rows":
                value = maximum if y & 1 else 0
            elif kind == "checker":
                value = maximum if (x ^ y) & 1 else 0
            elif kind == "edge":
                value = high if x + 2 * y > x0 + 2 * y0 + size else low
            elif kind == "flat":
                value = maximum if (x0 // size + y0 // size) & 1 else 0
            elif kind == "xnor":
                same = SHARP_POSITIVE[x % 8] == SHARP_POSITIVE[y % 8]
                value = maximum if same else 0
            elif kind == "antixnor":
                same = SHARP_POSITIVE[x % 8] == SHARP_POSITIVE[y % 8]
                value = 0 if same else maximum
            else:
                raise ValueError(kind)
            row.append(value)
        rows.append(row)
    return rows


def make_plane(rng, width, height, depth, kinds):
    maximum = (1 << depth) - 1
    size = 16
    rows = [[0] * width for _ in range(height)]
    for y0 in range(0, height, size):
        for x0 in range(0, width, size):
            tile = tile_samples(rng, rng.choice(kinds), maximum, x0, y0, size)
            for y in range(y0, min(y0 + size, height)):
                rows[y][x0:min(x0 + size, width)] = tile[y - y0][:min(size, width - x0)]
    return model.Plane(rows, depth)


MIXED = ("noise", "noise", "smooth", "smooth", "smooth", "columns", "rows", "checker",
         "edge", "flat")


class Frame:
    def __init__(self, rng, width, height, depth, kinds=MIXED):
        chroma_width = (width + 1) >> 1
        chroma_height = (height + 1) >> 1
        self.planes = (make_plane(rng, width, height, depth, kinds),
                       make_plane(rng, chroma_width, chroma_height, depth, kinds),
                       make_plane(rng, chroma_width, chroma_height, depth, kinds))


# MASKS

def wedge_mask(rng, width, height):
    kind = rng.randrange(6)
    if kind == 0:
        return [[rng.randint(0, 64) for _ in range(width)] for _ in range(height)]
    if kind == 1:
        value = rng.choice((0, 64))
        return [[value] * width for _ in range(height)]
    direction = rng.choice(((1, 0), (0, 1), (1, 1), (1, -1), (2, 1), (1, 2), (-1, 2), (2, -1)))
    slope = rng.choice((1, 2, 4, 8, 32))
    offset = rng.randint(-width // 2, width // 2)
    return [[model.clip3(0, 64, 32 + slope * (direction[0] * (2 * c + 1 - width)
                                              + direction[1] * (2 * r + 1 - height)
                                              - 2 * offset))
             for c in range(width)] for r in range(height)]


# BLOCKS

def make_block(frames, plane_index, x, y, width, height, mode, filters, scales, vectors,
               weights=(0, 0), mask_sign=0, mask=None):
    sub = 1 if plane_index else 0
    references = []
    for frame, (x_scale, y_scale), (mv_row, mv_col) in zip(frames, scales, vectors):
        start_x, start_y, x_step, y_step = model.scale_motion_vector(
            x, y, mv_row, mv_col, x_scale, y_scale, sub, sub)
        references.append(model.Reference(frame.planes[plane_index], start_x, start_y,
                                          x_step, y_step))
    return model.Block(plane_index, x, y, width, height, references, filters[0], filters[1],
                       mode, weights[0], weights[1], mask_sign, mask)


def random_scale(rng):
    choice = rng.randrange(8)
    if choice == 0:
        return rng.randint(1024, 2048)
    if choice == 1:
        return rng.randint(30000, 32767)
    if choice == 2:
        return UNIT_SCALE
    return rng.randint(1024, 32767)


def random_vector(rng, reach=48):
    return rng.randint(-8 * reach, 8 * reach), rng.randint(-8 * reach, 8 * reach)


def random_weights(rng, mode):
    if mode == model.MODE_DISTANCE:
        return rng.choice(DISTANCE_WEIGHTS)
    return 0, 0


class Case:
    def __init__(self, name, depth10):
        self.name = name
        self.depth10 = depth10
        self.subblocks = []
        self.depths = []
        self.blocks = []
        self.tail = 0
        self.west_order_change = None

    def add(self, block, pos_x=None, pos_y=None, order="sequential"):
        items = model.split_block(block, pos_x, pos_y)
        block.subblocks = items
        self.blocks.append(block)
        for item in items:
            item.west_order = order
        return items

    def extend(self, items, depth10=None):
        self.subblocks.extend(items)
        self.depths.extend([self.depth10 if depth10 is None else depth10] * len(items))

    def add_block(self, block, order="sequential", depth10=None, pos_x=None, pos_y=None):
        items = self.add(block, pos_x, pos_y, order)
        self.extend(items, depth10)
        return items

    def add_difference_group(self, luma, cb, cr, order="sequential", depth10=None):
        for block in (cb, cr):
            block.luma = luma
        for block in (luma, cb, cr):
            self.add(block, order=order)
        self.extend(model.difference_weighted_order(luma, cb, cr), depth10)


# CROSS-CHECK AGAINST THE WHOLE-BLOCK PATH

def assemble(block, subblocks, beats):
    samples = [[None] * block.width for _ in range(block.height)]
    for index, item in enumerate(subblocks):
        if item.block is not block:
            continue
        for beat in range(model.BEATS):
            word = beats[model.BEATS * index + beat]
            row = model.SUBBLOCK * item.row + beat // 4
            column = model.SUBBLOCK * item.column + 4 * (beat % 4)
            for i in range(4):
                samples[row][column + i] = (word >> (10 * i)) & 1023
    return samples


def cross_check(case, beats, started):
    masks = {}
    checked = 0
    for block in case.blocks:
        if not getattr(block, "cross_check", True):
            continue
        if any(case.subblocks.index(item) >= started for item in block.subblocks):
            continue
        depth = 10 if case.depths[case.subblocks.index(block.subblocks[0])] else 8
        luma = getattr(block, "luma", None)
        expected, mask = model.predict_block(block, depth, masks.get(id(luma)))
        masks[id(block)] = mask
        got = assemble(block, case.subblocks[:started], beats)
        if got != expected:
            raise RuntimeError("%s: block at (%d, %d) plane %d differs from the whole-block path"
                               % (case.name, block.x, block.y, block.plane_index))
        checked += 1
    return checked


# CASE FILES

def write_case(case):
    commands, west, masks = model.encode_stream(case.subblocks)
    if case.west_order_change:
        west = case.west_order_change(case, west)
    core = model.Core()
    beats, raised = core.run(commands, case.depths, west, masks)
    started = core.count
    if len(commands) - started != case.tail:
        raise RuntimeError("%s: %d commands never start, expected %d"
                           % (case.name, len(commands) - started, case.tail))
    checked = cross_check(case, beats, started)

    directory = os.path.join(CASES, case.name)
    os.makedirs(directory, exist_ok=True)
    header = [len(commands), len(west), len(masks), len(beats), case.depths[0], core.error,
              case.tail]
    contents = {"case.hex": header, "cmd.hex": commands, "ref.hex": west, "mask.hex": masks,
                "pred.hex": beats, "depth.hex": case.depths, "error.hex": raised}
    size = 0
    for name, digits in model.CASE_FILES:
        path = os.path.join(directory, name)
        model.write_hex(path, contents[name], digits)
        size += os.path.getsize(path)

    periods = [model.subblock_periods(model.check_command(item.command)[0])
               for item in case.subblocks[:started]]
    return dict(name=case.name, commands=len(commands), west=len(west), masks=len(masks),
                beats=len(beats), error=core.error, size=size, periods=periods,
                checked=checked, blocks=len(case.blocks), largest=core.largest_prediction)


# CASES

def workload_case():
    rng = random.Random(101)
    case = Case("workload", 1)
    frames = [Frame(rng, 192, 112, 10), Frame(rng, 192, 112, 10)]
    plans = (
        (model.MODE_AVERAGE, (0, 0), (17976, 32768), (0, 0)),
        (model.MODE_DISTANCE, (2, 1), (24576, 20480), (9, 7)),
        (model.MODE_AVERAGE, (1, 2), (32768, 18432), (0, 0)),
        (model.MODE_DISTANCE, (2, 2), (28672, 17976), (4, 12)),
    )
    for index, (mode, filters, x_scales, weights) in enumerate(plans):
        x = 32 * (index % 2)
        y = 32 * (index // 2)
        scales = [(x_scales[0], UNIT_SCALE), (x_scales[1], UNIT_SCALE)]
        vectors = [random_vector(rng, 24), random_vector(rng, 24)]
        case.add_block(make_block(frames, 0, x, y, 32, 32, mode, filters, scales, vectors,
                                  weights))
    return case


def vstep2_case():
    rng = random.Random(202)
    case = Case("vstep2", 1)
    frames = [Frame(rng, 160, 176, 10), Frame(rng, 160, 176, 10)]
    plans = (
        (model.MODE_AVERAGE, (0, 1), (32768, 32768), (0, 0)),
        (model.MODE_DISTANCE, (2, 0), (20000, 32768), (11, 5)),
    )
    for index, (mode, filters, x_scales, weights) in enumerate(plans):
        scales = [(x_scales[0], 32768), (x_scales[1], 32768)]
        vectors = [random_vector(rng, 16), random_vector(rng, 16)]
        case.add_block(make_block(frames, 0, 32 * index, 16, 32, 32, mode, filters, scales,
                                  vectors, weights))
    return case


def modes_case(name, depth, seed):
    rng = random.Random(seed)
    depth10 = 1 if depth == 10 else 0
    case = Case(name, depth10)
    frames = [Frame(rng, 192, 176, depth), Frame(rng, 176, 192, depth)]
    sizes = ((16, 16), (16, 16), (32, 16), (16, 16), (16, 32), (16, 16))
    for index in range(20):
        mode = index % 5
        filters = FILTER_PAIRS[index % 9]
        width, height = sizes[index % len(sizes)]
        plane_index = 0
        if index in (6, 12):
            plane_index = 1 + index // 12
            width, height = 16, 16
            if mode == model.MODE_DIFFERENCE:
                mode = model.MODE_AVERAGE
        x = 16 * rng.randrange(5)
        y = 16 * rng.randrange(5)
        scales = [(random_scale(rng), random_scale(rng)) for _ in range(2)]
        vectors = [random_vector(rng, 32), random_vector(rng, 32)]
        mask = wedge_mask(rng, width, height) if mode == model.MODE_WEDGE else None
        block = make_block(frames, plane_index, x, y, width, height, mode, filters, scales,
                           vectors, random_weights(rng, mode), rng.randrange(2), mask)
        if depth == 10:
            order = "interleaved"
        else:
            order = ("sequential", "swapped")[index % 2]
        case.add_block(block, order)

    if depth == 10:
        scales = [(random_scale(rng), random_scale(rng)) for _ in range(2)]
        vectors = [random_vector(rng), random_vector(rng)]
        luma = make_block(frames, 0, 64, 32, 32, 32, model.MODE_DIFFERENCE, (2, 1), scales,
                          vectors, mask_sign=1)
        cb = make_block(frames, 1, 32, 16, 16, 16, model.MODE_DIFFERENCE, (2, 1), scales,
                        vectors)
        cr = make_block(frames, 2, 32, 16, 16, 16, model.MODE_DIFFERENCE, (2, 1), scales,
                        vectors)
        case.add_difference_group(luma, cb, cr, "interleaved")
    return case


def block64_case():
    rng = random.Random(303)
    case = Case("block64", 1)
    frames = [Frame(rng, 112, 112, 10), Frame(rng, 112, 96, 10)]
    scales = [(17976, 17976), (20480, UNIT_SCALE)]
    vectors = [(0, 0), random_vector(rng, 8)]
    case.add_block(make_block(frames, 0, 0, 0, 64, 64, model.MODE_AVERAGE, (2, 0), scales,
                              vectors))
    return case


def chroma_case():
    rng = random.Random(404)
    case = Case("chroma", 1)
    parts = ((10, 1, 0, 0, 32, 32, (1, 2)), (8, 0, 1, 0, 32, 32, (2, 0)),
             (10, 1, 0, 32, 64, 32, (0, 1)))
    for depth, depth10, mask_sign, y, width, height, filters in parts:
        frames = [Frame(rng, 128, 96, depth), Frame(rng, 112, 112, depth)]
        scales = [(random_scale(rng), random_scale(rng)) for _ in range(2)]
        vectors = [random_vector(rng, 24), random_vector(rng, 24)]
        luma = make_block(frames, 0, 32, y, width, height, model.MODE_DIFFERENCE, filters,
                          scales, vectors, mask_sign=mask_sign)
        chroma = [make_block(frames, plane, 16, y // 2, width // 2, height // 2,
                             model.MODE_DIFFERENCE, filters, scales, vectors,
                             mask_sign=1 - mask_sign)
                  for plane in (1, 2)]
        case.add_difference_group(luma, chroma[0], chroma[1], depth10=depth10)
    return case


def masks_case():
    rng = random.Random(505)
    case = Case("masks", 1)
    frames = [Frame(rng, 128, 128, 10), Frame(rng, 128, 128, 10)]
    plans = ((32, 32, model.MODE_WEDGE), (16, 16, model.MODE_WEDGE),
             (16, 16, model.MODE_AVERAGE), (16, 16, model.MODE_WEDGE),
             (16, 16, model.MODE_WEDGE), (32, 16, model.MODE_WEDGE),
             (16, 16, model.MODE_SINGLE), (16, 16, model.MODE_WEDGE),
             (16, 16, model.MODE_WEDGE), (16, 16, model.MODE_DIFFERENCE))
    for index, (width, height, mode) in enumerate(plans):
        scales = [(random_scale(rng), random_scale(rng)) for _ in range(2)]
        vectors = [random_vector(rng, 24), random_vector(rng, 24)]
        mask = wedge_mask(rng, width, height) if mode == model.MODE_WEDGE else None
        block = make_block(frames, 0, 16 * (index % 4), 16 * (index // 4), width, height,
                           mode, FILTER_PAIRS[(2 * index) % 9], scales, vectors,
                           mask_sign=int(index % 3 == 1), mask=mask)
        case.add_block(block, ("interleaved", "sequential")[index % 2],
                       pos_x=2 * index, pos_y=1)
    return case


def limits_case():
    rng = random.Random(606)
    case = Case("limits", 1)
    frames = [Frame(rng, 96, 96, 10), Frame(rng, 112, 80, 10)]
    extreme = [Frame(rng, 64, 64, 10, ("xnor",)), Frame(rng, 64, 64, 10, ("antixnor",))]
    position = [0]

    def block(mode, scales, filters=(0, 0), weights=(0, 0), frame_pair=None, vectors=None,
              mask=None, mask_sign=0):
        if vectors is None:
            vectors = [random_vector(rng, 24), random_vector(rng, 24)]
        if mask is None and mode == model.MODE_WEDGE:
            mask = wedge_mask(rng, 16, 16)
        return make_block(frame_pair or frames, 0, 16 * (position[0] % 4), 16, 16, 16, mode,
                          filters, scales, vectors, weights, mask_sign, mask)

    def add(item_block, **changes):
        items = case.add_block(item_block, pos_x=position[0], pos_y=2)
        position[0] += 1
        item = items[0]
        item.command = item.command.copy(**changes)
        return item

    # step limits
    add(block(model.MODE_AVERAGE, [(1024, 1024), (1024, 1024)], (1, 1)))
    add(block(model.MODE_DISTANCE, [(32767, 32767), (32767, 32767)], (2, 2), (9, 7)))
    add(block(model.MODE_WEDGE, [(1024, 32767), (32767, 1024)], (0, 2)))
    add(block(model.MODE_SINGLE, [(32767, 1024), (1024, 1024)], (1, 0)),
        step_x1=0, step_y1=4095, frac_x1=1023)

    # illegal fields
    add(block(model.MODE_AVERAGE, [(1024, UNIT_SCALE), (UNIT_SCALE, UNIT_SCALE)]), step_x0=63)
    add(block(model.MODE_AVERAGE, [(UNIT_SCALE, UNIT_SCALE), (UNIT_SCALE, 32767)], (2, 1)),
        step_y1=2049)
    add(block(model.MODE_DISTANCE, [(20000, 32767), (1024, 24000)], (1, 2), (12, 4)),
        step_y0=4095, step_x1=0)
    add(block(model.MODE_AVERAGE, [(20000, 20000), (18000, 16384)], (0, 2)), filter_x=3)
    add(block(model.MODE_SINGLE, [(24000, 12000), (16384, 16384)], (2, 0)), filter_y=3)
    for mode in (5, 6, 7):
        add(block(model.MODE_AVERAGE, [(random_scale(rng), random_scale(rng))
                                       for _ in range(2)], (mode - 5, 2)), mode=mode)
    for weights in ((15, 15), (0, 0), (8, 9)):
        add(block(model.MODE_DISTANCE, [(random_scale(rng), random_scale(rng))
                                        for _ in range(2)], (1, 1), weights))
    add(block(model.MODE_DIFFERENCE, [(18000, 17000), (16000, 15000)], (2, 2)), plane=3)
    mask = [[64 if (r + c) % 3 else rng.randint(0, 64) for c in range(16)] for r in range(16)]
    item = add(block(model.MODE_WEDGE, [(UNIT_SCALE, UNIT_SCALE), (20000, 14000)], (0, 1),
                     mask=mask))
    item.mask = [[rng.randint(65, 127) if value == 64 and (r + c) % 2 else value
                  for c, value in enumerate(row)] for r, row in enumerate(mask)]

    # largest predictions: phase 8 of the sharp filter on its own sign pattern
    vectors = [(-12, -12), (-12, -12)]
    units = [(UNIT_SCALE, UNIT_SCALE), (UNIT_SCALE, UNIT_SCALE)]
    add(block(model.MODE_AVERAGE, units, (2, 2), frame_pair=extreme, vectors=vectors))
    add(block(model.MODE_SINGLE, units, (2, 2), frame_pair=extreme[::-1], vectors=vectors))
    add(block(model.MODE_DIFFERENCE, units, (2, 2), frame_pair=extreme, vectors=vectors))
    add(block(model.MODE_SINGLE, units, (2, 2), frame_pair=extreme, vectors=vectors))

    # window words in reverse order, with words that are never read
    item = add(block(model.MODE_AVERAGE, [(1024, 1024), (2048, 4096)], (1, 2)))
    item.west_order = "reverse"
    item.extra_words = [(address, [rng.randint(0, 1023) for _ in range(24)])
                        for address in (30, 47, 75, 76, 100, 127)]

    # a read word left out of the window keeps the previous window's data
    item = add(block(model.MODE_AVERAGE, [(1024, 1024), (1024, 1024)], (0, 0)))
    item.omitted_words = [3, 10]
    item.block.cross_check = False
    return case


def order_case():
    rng = random.Random(707)
    case = Case("order", 1)
    frames = [Frame(rng, 96, 96, 10), Frame(rng, 96, 96, 10)]
    modes = (model.MODE_AVERAGE, model.MODE_DISTANCE, model.MODE_AVERAGE, model.MODE_SINGLE,
             model.MODE_SINGLE)
    for index, mode in enumerate(modes):
        scales = [(random_scale(rng), random_scale(rng)) for _ in range(2)]
        vectors = [random_vector(rng, 24), random_vector(rng, 24)]
        block = make_block(frames, 0, 16 * index, 0, 16, 16, mode, FILTER_PAIRS[index],
                           scales, vectors, random_weights(rng, mode))
        case.add_block(block, pos_x=index, pos_y=3)
    case.tail = 3

    def reorder(case, west):
        # Send the third sub-block's reference 1 window after the reference 0 windows of
        # the two sub-blocks behind it, which must deadlock the west buffer.
        lengths = []
        for item in case.subblocks:
            fixed, _ = model.check_command(item.command)
            lengths.append([len(item.windows[x]) for x in fixed.reads()])
        start = sum(sum(words) for words in lengths[:2])
        reference0 = lengths[2][0]
        reference1 = lengths[2][1]
        head = west[:start + reference0]
        moved = west[start + reference0:start + reference0 + reference1]
        return head + west[start + reference0 + reference1:] + moved

    case.west_order_change = reorder
    return case


def vsteps_case():
    rng = random.Random(909)
    case = Case("vsteps", 1)
    frames = [Frame(rng, 160, 192, 10), Frame(rng, 176, 160, 10)]
    double = 2 * UNIT_SCALE

    # (mode, filters, reference 0 scales, reference 1 scales), scales as (xScale, yScale)
    plans = (
        (model.MODE_AVERAGE, (0, 0), (UNIT_SCALE, UNIT_SCALE), (UNIT_SCALE, double)),
        (model.MODE_AVERAGE, (2, 1), (UNIT_SCALE, double), (UNIT_SCALE, UNIT_SCALE)),
        (model.MODE_DISTANCE, (1, 2), (double, UNIT_SCALE), (double, double)),
        (model.MODE_WEDGE, (0, 2), (double, double), (20000, UNIT_SCALE)),
        (model.MODE_DIFFERENCE, (2, 2), (UNIT_SCALE, UNIT_SCALE), (double, double)),
        (model.MODE_AVERAGE, (1, 0), (17976, 1024), (UNIT_SCALE, double)),
        (model.MODE_DISTANCE, (2, 0), (UNIT_SCALE, double), (24000, 1024)),
        (model.MODE_AVERAGE, (0, 1), (double, 8192), (double, 24576)),
        (model.MODE_WEDGE, (1, 1), (20480, 24576), (UNIT_SCALE, 8192)),
        (model.MODE_AVERAGE, (2, 2), (UNIT_SCALE, 16000), (double, 17600)),
        (model.MODE_DIFFERENCE, (0, 0), (30000, 31000), (17000, 12000)),
        (model.MODE_DISTANCE, (1, 1), (double, double), (UNIT_SCALE, 16400)),
    )
    for index, (mode, filters, scales0, scales1) in enumerate(plans):
        width, height = ((16, 16), (32, 16), (16, 32))[index % 3]
        vectors = [random_vector(rng, 24), random_vector(rng, 24)]
        mask = wedge_mask(rng, width, height) if mode == model.MODE_WEDGE else None
        block = make_block(frames, 0, 16 * (index % 4), 16 * (index // 4), width, height, mode,
                           filters, [scales0, scales1], vectors, random_weights(rng, mode),
                           rng.randrange(2), mask)
        case.add_block(block, ("interleaved", "sequential", "swapped")[index % 3],
                       pos_x=2 * index, pos_y=4)
    return case


def all_cases():
    return (workload_case(), vstep2_case(), modes_case("modes8", 8, 808),
            modes_case("modes10", 10, 1010), block64_case(), chroma_case(), masks_case(),
            limits_case(), order_case(), vsteps_case())


def main():
    total = 0
    print("%-9s %5s %5s %5s %5s %5s %7s %6s %s" % ("case", "cmds", "west", "mask", "beats",
                                                   "error", "bytes", "blocks", "periods"))
    for case in all_cases():
        summary = write_case(case)
        total += summary["size"]
        periods = summary["periods"]
        print("%-9s %5d %5d %5d %5d %5s %7d %6d min %d max %d mean %.1f (%d cycles)"
              % (summary["name"], summary["commands"], summary["west"], summary["masks"],
                 summary["beats"], "%02x" % summary["error"], summary["size"],
                 summary["checked"], min(periods), max(periods),
                 sum(periods) / len(periods),
                 model.PERIOD_CYCLES * sum(periods) / len(periods)))
        print("          periods %s, largest prediction %d, at 3 lanes %.1f cycles"
              % (" ".join(str(p) for p in periods), summary["largest"],
                 sum(2 * -(-16 * p // 3) for p in periods) / len(periods)))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
