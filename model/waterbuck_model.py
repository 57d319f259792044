import os
import sys

# AV1 SUBPEL FILTERS

REGULAR = (
    (0, 0, 0, 128, 0, 0, 0, 0),
    (0, 2, -6, 126, 8, -2, 0, 0),
    (0, 2, -10, 122, 18, -4, 0, 0),
    (0, 2, -12, 116, 28, -8, 2, 0),
    (0, 2, -14, 110, 38, -10, 2, 0),
    (0, 2, -14, 102, 48, -12, 2, 0),
    (0, 2, -16, 94, 58, -12, 2, 0),
    (0, 2, -14, 84, 66, -12, 2, 0),
    (0, 2, -14, 76, 76, -14, 2, 0),
    (0, 2, -12, 66, 84, -14, 2, 0),
    (0, 2, -12, 58, 94, -16, 2, 0),
    (0, 2, -12, 48, 102, -14, 2, 0),
    (0, 2, -10, 38, 110, -14, 2, 0),
    (0, 2, -8, 28, 116, -12, 2, 0),
    (0, 0, -4, 18, 122, -10, 2, 0),
    (0, 0, -2, 8, 126, -6, 2, 0),
)

SMOOTH = (
    (0, 0, 0, 128, 0, 0, 0, 0),
    (0, 2, 28, 62, 34, 2, 0, 0),
    (0, 0, 26, 62, 36, 4, 0, 0),
    (0, 0, 22, 62, 40, 4, 0, 0),
    (0, 0, 20, 60, 42, 6, 0, 0),
    (0, 0, 18, 58, 44, 8, 0, 0),
    (0, 0, 16, 56, 46, 10, 0, 0),
    (0, -2, 16, 54, 48, 12, 0, 0),
    (0, -2, 14, 52, 52, 14, -2, 0),
    (0, 0, 12, 48, 54, 16, -2, 0),
    (0, 0, 10, 46, 56, 16, 0, 0),
    (0, 0, 8, 44, 58, 18, 0, 0),
    (0, 0, 6, 42, 60, 20, 0, 0),
    (0, 0, 4, 40, 62, 22, 0, 0),
    (0, 0, 4, 36, 62, 26, 0, 0),
    (0, 0, 2, 34, 62, 28, 2, 0),
)

SHARP = (
    (0, 0, 0, 128, 0, 0, 0, 0),
    (-2, 2, -6, 126, 8, -2, 2, 0),
    (-2, 6, -12, 124, 16, -6, 4, -2),
    (-2, 8, -18, 120, 26, -10, 6, -2),
    (-4, 10, -22, 116, 38, -14, 6, -2),
    (-4, 10, -22, 108, 48, -18, 8, -2),
    (-4, 10, -24, 100, 60, -20, 8, -2),
    (-4, 10, -24, 90, 70, -22, 10, -2),
    (-4, 12, -24, 80, 80, -24, 12, -4),
    (-2, 10, -22, 70, 90, -24, 10, -4),
    (-2, 8, -20, 60, 100, -24, 10, -4),
    (-2, 8, -18, 48, 108, -22, 10, -4),
    (-2, 6, -14, 38, 116, -22, 10, -4),
    (-2, 6, -10, 26, 120, -18, 8, -2),
    (-2, 4, -6, 16, 124, -12, 6, -2),
    (0, 2, -2, 8, 126, -6, 2, -2),
)

SUBPEL_FILTERS = (REGULAR, SMOOTH, SHARP)
FILTER_NAMES = ("regular", "smooth", "sharp")

# CONSTANTS

REF_SCALE_SHIFT = 14
SUBPEL_BITS = 4
SCALE_SUBPEL_BITS = 10
INTER_ROUND0 = 3
INTER_POST_ROUND = 4

MODE_SINGLE = 0
MODE_AVERAGE = 1
MODE_DISTANCE = 2
MODE_WEDGE = 3
MODE_DIFFERENCE = 4

ERROR_STEP = 1 << 0
ERROR_FILTER = 1 << 1
ERROR_MODE = 1 << 2
ERROR_WEIGHT = 1 << 3
ERROR_PLANE = 1 << 4
ERROR_MASK = 1 << 5
ERROR_ORDER = 1 << 6

STEP_MIN = 64
STEP_MAX = 2048
SUBBLOCK = 16
WINDOW_SAMPLES = 24
HALF_WORDS = 128
MASK_WORDS = 64
BEATS = 64
PERIOD_CYCLES = 16


def round2(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def round2_signed(value, bits):
    if value >= 0:
        return round2(value, bits)
    return -round2(-value, bits)


def clip3(low, high, value):
    return max(low, min(high, value))


def inter_round1(mode):
    return 11 if mode == MODE_SINGLE else 7


class Plane:
    def __init__(self, rows, depth=10):
        self.rows = rows
        self.height = len(rows)
        self.width = len(rows[0])
        self.depth = depth

    def sample(self, x, y):
        return self.rows[clip3(0, self.height - 1, y)][clip3(0, self.width - 1, x)]


# WHOLE-BLOCK PREDICTION

def reference_scale(reference_size, frame_size):
    return ((reference_size << REF_SCALE_SHIFT) + frame_size // 2) // frame_size


def scale_motion_vector(x, y, mv_row, mv_col, x_scale, y_scale, sub_x=0, sub_y=0):
    half_sample = 1 << (SUBPEL_BITS - 1)
    origin_x = (x << SUBPEL_BITS) + ((2 * mv_col) >> sub_x) + half_sample
    origin_y = (y << SUBPEL_BITS) + ((2 * mv_row) >> sub_y) + half_sample
    base_x = origin_x * x_scale - (half_sample << REF_SCALE_SHIFT)
    base_y = origin_y * y_scale - (half_sample << REF_SCALE_SHIFT)
    offset = (1 << (SCALE_SUBPEL_BITS - SUBPEL_BITS)) // 2
    shift = REF_SCALE_SHIFT + SUBPEL_BITS - SCALE_SUBPEL_BITS
    start_x = round2_signed(base_x, shift) + offset
    start_y = round2_signed(base_y, shift) + offset
    x_step = round2_signed(x_scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)
    y_step = round2_signed(y_scale, REF_SCALE_SHIFT - SCALE_SUBPEL_BITS)
    return start_x, start_y, x_step, y_step


def block_inter_prediction(plane, start_x, start_y, x_step, y_step, width, height,
                           filter_x, filter_y, round1):
    intermediate_height = (((height - 1) * y_step + (1 << SCALE_SUBPEL_BITS) - 1)
                           >> SCALE_SUBPEL_BITS) + 8
    horizontal = SUBPEL_FILTERS[filter_x]
    vertical = SUBPEL_FILTERS[filter_y]

    intermediate = []
    for r in range(intermediate_height):
        ref_y = (start_y >> 10) + r - 3
        row = []
        for c in range(width):
            position = start_x + x_step * c
            taps = horizontal[(position >> 6) & 15]
            total = 0
            for t in range(8):
                total += taps[t] * plane.sample((position >> 10) + t - 3, ref_y)
            row.append(round2(total, INTER_ROUND0))
        intermediate.append(row)

    prediction = []
    for r in range(height):
        position = (start_y & 1023) + y_step * r
        taps = vertical[(position >> 6) & 15]
        base = position >> 10
        row = []
        for c in range(width):
            total = 0
            for t in range(8):
                total += taps[t] * intermediate[base + t][c]
            row.append(round2(total, round1))
        prediction.append(row)
    return prediction


def difference_weight_mask(prediction0, prediction1, depth, mask_sign):
    mask = []
    for row0, row1 in zip(prediction0, prediction1):
        row = []
        for a, b in zip(row0, row1):
            difference = round2(abs(a - b), (depth - 8) + INTER_POST_ROUND)
            weight = clip3(0, 64, 38 + difference // 16)
            row.append(64 - weight if mask_sign else weight)
        mask.append(row)
    return mask


def subsampled_mask(mask, width, height):
    return [[round2(mask[2 * i][2 * j] + mask[2 * i][2 * j + 1]
                    + mask[2 * i + 1][2 * j] + mask[2 * i + 1][2 * j + 1], 2)
             for j in range(width)] for i in range(height)]


def blend_block(mode, prediction0, prediction1, depth, weight0, weight1, mask):
    maximum = (1 << depth) - 1
    height = len(prediction0)
    width = len(prediction0[0])
    output = [[0] * width for _ in range(height)]
    for i in range(height):
        for j in range(width):
            p0 = prediction0[i][j]
            if mode == MODE_SINGLE:
                value = p0
            elif mode == MODE_AVERAGE:
                value = round2(p0 + prediction1[i][j], 1 + INTER_POST_ROUND)
            elif mode == MODE_DISTANCE:
                value = round2(weight0 * p0 + weight1 * prediction1[i][j], 4 + INTER_POST_ROUND)
            else:
                m = mask[i][j]
                value = round2(m * p0 + (64 - m) * prediction1[i][j], 6 + INTER_POST_ROUND)
            output[i][j] = clip3(0, maximum, value)
    return output


class Reference:
    def __init__(self, plane, start_x, start_y, x_step, y_step):
        self.plane = plane
        self.start_x = start_x
        self.start_y = start_y
        self.x_step = x_step
        self.y_step = y_step


class Block:
    """A prediction block of one plane, as the mode-info stage describes it."""

    def __init__(self, plane_index, x, y, width, height, references, filter_x, filter_y,
                 mode, weight0=0, weight1=0, mask_sign=0, mask=None):
        self.plane_index = plane_index
        self.x = x
        self.y = y
        self.width = width
        self.height = height
        self.references = references
        self.filter_x = filter_x
        self.filter_y = filter_y
        self.mode = mode
        self.weight0 = weight0
        self.weight1 = weight1
        self.mask_sign = mask_sign
        self.mask = mask

    def reads(self):
        return (0,) if self.mode == MODE_SINGLE else (0, 1)


def predict_block(block, depth, luma_mask=None):
    """Return the block's samples and, for a difference-weighted block, its mask."""
    round1 = inter_round1(block.mode)
    predictions = []
    for index in block.reads():
        reference = block.references[index]
        predictions.append(block_inter_prediction(
            reference.plane, reference.start_x, reference.start_y, reference.x_step,
            reference.y_step, block.width, block.height, block.filter_x, block.filter_y,
            round1))
    if block.mode == MODE_SINGLE:
        predictions.append(None)

    mask = None
    if block.mode == MODE_WEDGE:
        mask = [[64 - weight if block.mask_sign else weight for weight in row]
                for row in block.mask]
    elif block.mode == MODE_DIFFERENCE and block.plane_index == 0:
        mask = difference_weight_mask(predictions[0], predictions[1], depth, block.mask_sign)
    elif block.mode == MODE_DIFFERENCE:
        mask = subsampled_mask(luma_mask, block.width, block.height)

    samples = blend_block(block.mode, predictions[0], predictions[1], depth,
                          block.weight0, block.weight1, mask)
    return samples, mask


# COMMANDS

COMMAND_FIELDS = (
    ("pos_x", 0, 10),
    ("pos_y", 10, 10),
    ("frac_x0", 20, 10),
    ("frac_y0", 30, 10),
    ("step_x0", 40, 12),
    ("step_y0", 52, 12),
    ("frac_x1", 64, 10),
    ("frac_y1", 74, 10),
    ("step_x1", 84, 12),
    ("step_y1", 96, 12),
    ("filter_x", 108, 2),
    ("filter_y", 110, 2),
    ("mode", 112, 3),
    ("weight0", 115, 4),
    ("weight1", 119, 4),
    ("mask_sign", 123, 1),
    ("plane", 124, 2),
    ("quadrant", 126, 2),
)


class Command:
    def __init__(self, **fields):
        for name, _, _ in COMMAND_FIELDS:
            setattr(self, name, fields.pop(name, 0))
        if fields:
            raise ValueError("unknown command fields %s" % sorted(fields))

    def encode(self):
        word = 0
        for name, low, width in COMMAND_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError("%s = %d does not fit in %d bits" % (name, value, width))
            word |= value << low
        return word

    @classmethod
    def decode(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, low, width in COMMAND_FIELDS})

    def copy(self, **changes):
        fields = {name: getattr(self, name) for name, _, _ in COMMAND_FIELDS}
        fields.update(changes)
        return Command(**fields)

    def reads(self):
        return (0,) if self.mode == MODE_SINGLE else (0, 1)

    def frac_x(self, reference):
        return getattr(self, "frac_x%d" % reference)

    def frac_y(self, reference):
        return getattr(self, "frac_y%d" % reference)

    def step_x(self, reference):
        return getattr(self, "step_x%d" % reference)

    def step_y(self, reference):
        return getattr(self, "step_y%d" % reference)


def check_command(command):
    """Apply the replacements for illegal fields and return the command and its error bits."""
    fixed = command.copy()
    errors = 0

    if fixed.mode > MODE_DIFFERENCE:
        errors |= ERROR_MODE
        fixed.mode = MODE_AVERAGE

    for reference in fixed.reads():
        for axis in ("x", "y"):
            name = "step_%s%d" % (axis, reference)
            step = getattr(fixed, name)
            if step < STEP_MIN or step > STEP_MAX:
                errors |= ERROR_STEP
                setattr(fixed, name, clip3(STEP_MIN, STEP_MAX, step))

    for name in ("filter_x", "filter_y"):
        if getattr(fixed, name) == 3:
            errors |= ERROR_FILTER
            setattr(fixed, name, 0)

    if fixed.mode == MODE_DISTANCE and fixed.weight0 + fixed.weight1 != 16:
        errors |= ERROR_WEIGHT

    if fixed.plane == 3:
        errors |= ERROR_PLANE
        fixed.plane = 0

    return fixed, errors


# THROUGHPUT

class RowSlot:
    """Decisions of one period of release 1.0, a slot of 16 columns in the lane stream."""

    def __init__(self):
        self.run_h = [False, False]
        self.new_row = [False, False]
        self.h_row = [0, 0]
        self.run_v = False
        self.v_row = 0
        self.base = [0, 0]
        self.vphase = [0, 0]
        self.last = False


def row_slots(command):
    """The sequencer's decisions for one sub-block (legal fields), one per period."""
    references = command.reads()
    rows = {x: window_rows(command.step_y(x)) for x in references}
    filtered = {x: 0 for x in references}
    output_row = 0
    slots = []
    while output_row < SUBBLOCK:
        slot = RowSlot()
        position = {x: command.frac_y(x) + output_row * command.step_y(x) for x in references}
        first = {x: position[x] >> 10 for x in references}
        for x in references:
            if filtered[x] < rows[x] and filtered[x] <= first[x] + 7:
                slot.run_h[x] = True
                slot.new_row[x] = True
                slot.h_row[x] = filtered[x]
                filtered[x] += 1
        if all(first[x] + 7 == filtered[x] - 1 for x in references):
            slot.run_v = True
            slot.v_row = output_row
            slot.last = output_row == SUBBLOCK - 1
            for x in references:
                slot.base[x] = first[x]
                slot.vphase[x] = (position[x] >> 6) & 15

                # The newest row is filtered again, so that the output row is computed
                # from reads of its own slot.
                if not slot.run_h[x]:
                    slot.run_h[x] = True
                    slot.h_row[x] = first[x] + 7
            output_row += 1
        slots.append(slot)
        if len(slots) > 4 * rows[0] + 64:
            raise RuntimeError("sequencer makes no progress")
    return slots


def subblock_periods(command):
    """Periods of 16 cycles that the sequencer spends on one sub-block (legal fields)."""
    return len(row_slots(command))


# LANE SCHEDULE

# Stage offsets from the SRAM read, and from the reference 1 cycle for O1.
STAGE_H3 = 4
STAGE_V1 = 5
STAGE_V3 = 7
STAGE_B1 = 8
STAGE_O1 = 10
SEGMENT_CURRENT = 0
SEGMENT_SECOND = 1


class LaneWork:
    def __init__(self, position, slot, column, h, v, b):
        self.position = position
        self.slot = slot
        self.column = column
        self.h = h
        self.v = v
        self.b = b
        self.word = None
        self.segment = None


class BeatTiming:
    def __init__(self, row, column, complete, first_read):
        self.row = row
        self.column = column
        self.complete = complete
        self.shown = complete + 2
        self.first_read = first_read
        self.depth = self.shown - first_read


class LaneSchedule:
    def __init__(self, lanes, slots, pairs):
        self.lanes = lanes
        self.slots = slots
        self.pairs = pairs
        self.cycles = 2 * pairs
        self.work = []
        self.reads = []
        self.beats = []


def lane_schedule(command, lanes):
    """Cycle-by-cycle work of the lanes for one sub-block, cycles counted from its start.

    Positions 16*s + c of the row slots are taken ``lanes`` a cycle pair, reference 0 in the
    even cycle and reference 1 in the odd one. At 2 lanes this is release 1.0's period
    schedule.
    """
    slots = row_slots(command)
    references = command.reads()
    positions = SUBBLOCK * len(slots)
    schedule = LaneSchedule(lanes, slots, -(-positions // lanes))

    for cycle in range(schedule.cycles):
        reference = cycle % 2
        pair = cycle // 2
        entries = []
        for lane in range(lanes):
            position = lanes * pair + lane
            if position >= positions:
                entries.append(None)
                continue
            slot_index, column = divmod(position, SUBBLOCK)
            slot = slots[slot_index]
            entries.append(LaneWork(position, slot_index, column, slot.run_h[reference],
                                    slot.run_v and reference in references,
                                    slot.run_v and reference == 1))

        # read the word of the last filtered column
        filtering = [entry for entry in entries if entry is not None and entry.h]
        word = None
        for entry in filtering:
            entry.word = 2 * slots[entry.slot].h_row[reference] + entry.column // 8
            word = entry.word
        for entry in filtering:
            entry.segment = SEGMENT_CURRENT if entry.word == word else SEGMENT_SECOND
        schedule.work.append(entries)
        schedule.reads.append(word)

    # beats, from the lanes that compute their samples
    for slot_index, slot in enumerate(slots):
        if not slot.run_v:
            continue
        for column in range(0, SUBBLOCK, 4):
            complete = None
            first_read = None
            for offset in range(4):
                pair = (SUBBLOCK * slot_index + column + offset) // lanes
                lane = (SUBBLOCK * slot_index + column + offset) % lanes
                complete = 2 * pair + 1 + STAGE_O1
                for reference in references:
                    cycle = 2 * pair + reference
                    entry = schedule.work[cycle][lane]
                    read = cycle if entry.segment == SEGMENT_CURRENT else cycle - 2
                    first_read = read if first_read is None else min(first_read, read)
            schedule.beats.append(BeatTiming(slot.v_row, column, complete, first_read))
    return schedule


def subblock_cycles(command, lanes):
    return 2 * (-(-SUBBLOCK * subblock_periods(command) // lanes))


# REFERENCE WINDOWS

def window_rows(step_y):
    return ((15 * step_y + 1023) >> 10) + 8


def group_base(frac_x, step_x, group):
    return (frac_x + 8 * group * step_x) >> 10


def build_window(plane, start_x, start_y, step_x, step_y):
    """Window words of one reference, word 2*r + g at index 2*r + g, 24 samples each."""
    x0 = start_x >> 10
    y0 = start_y >> 10
    frac_x = start_x & 1023
    words = []
    for r in range(window_rows(step_y)):
        for group in range(2):
            base = group_base(frac_x, step_x, group)
            words.append([plane.sample(x0 + base + j - 3, y0 + r - 3)
                          for j in range(WINDOW_SAMPLES)])
    return words


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= value << (bits * index)
    return word


def unpack(word, count, bits):
    return [(word >> (bits * index)) & ((1 << bits) - 1) for index in range(count)]


def pack_west_word(reference, address, last, samples):
    return pack(samples, 10) | (address << 256) | (int(last) << 264) | (reference << 265)


def unpack_west_word(word):
    samples = unpack(word & ((1 << 240) - 1), WINDOW_SAMPLES, 10)
    return (word >> 265) & 1, (word >> 256) & 0xFF, (word >> 264) & 1, samples


# SUB-BLOCK PREDICTION

def filter_subblock(read_word, frac_x, frac_y, step_x, step_y, filter_x, filter_y, round1):
    horizontal = SUBPEL_FILTERS[filter_x]
    vertical = SUBPEL_FILTERS[filter_y]
    bases = [group_base(frac_x, step_x, group) for group in range(2)]

    intermediate = []
    for r in range(window_rows(step_y)):
        segments = [read_word(2 * r), read_word(2 * r + 1)]
        row = []
        for c in range(SUBBLOCK):
            group = c // 8
            position = frac_x + step_x * c
            offset = (position >> 10) - bases[group]
            if offset < 0 or offset + 8 > WINDOW_SAMPLES:
                raise ValueError("column %d needs samples outside its segment" % c)
            taps = horizontal[(position >> 6) & 15]
            segment = segments[group]
            row.append(round2(sum(taps[t] * segment[offset + t] for t in range(8)),
                              INTER_ROUND0))
        intermediate.append(row)

    prediction = []
    for r in range(SUBBLOCK):
        position = frac_y + step_y * r
        taps = vertical[(position >> 6) & 15]
        base = position >> 10
        prediction.append([round2(sum(taps[t] * intermediate[base + t][c] for t in range(8)),
                                  round1) for c in range(SUBBLOCK)])
    return prediction


def subblock_beats(samples):
    beats = []
    for beat in range(BEATS):
        row = samples[beat // 4]
        column = 4 * (beat % 4)
        beats.append(pack(row[column:column + 4], 10) | (int(beat == BEATS - 1) << 40))
    return beats


class OrderDeadlock(Exception):
    pass


class Core:
    """Sub-block path: the block as seen at its ports, one command at a time."""

    def __init__(self):
        self.buffers = [[None] * (2 * HALF_WORDS) for _ in range(2)]
        self.complete = [[False, False], [False, False]]
        self.half = [0, 0]
        self.chroma_mask = [[None] * SUBBLOCK for _ in range(SUBBLOCK)]
        self.error = 0
        self.error_pos = None
        self.count = 0
        self.largest_prediction = 0
        self.stopped = None

    def run(self, commands, depths, west_words, mask_words):
        """Return the beats and the error bits that each command raises."""
        west = iter(west_words)
        masks = iter(mask_words)
        beats = []
        raised = []
        for index, (word, depth10) in enumerate(zip(commands, depths)):
            command, errors = check_command(Command.decode(word))
            if self.stopped is None:
                try:
                    self.receive_windows(west, command.reads())
                except OrderDeadlock:
                    self.stopped = index
                    errors |= ERROR_ORDER
            if self.stopped is not None:
                self.error |= errors
                raised.append(errors)
                continue

            mask = None
            if command.mode == MODE_WEDGE:
                mask, mask_errors = self.take_mask(masks)
                errors |= mask_errors
            samples = self.predict(command, 10 if depth10 else 8, mask)
            for reference in command.reads():
                self.complete[reference][self.half[reference]] = False
                self.half[reference] ^= 1
            if errors and self.error_pos is None:
                self.error_pos = (command.pos_x, command.pos_y)
            self.error |= errors
            self.count += 1
            raised.append(errors)
            beats.extend(subblock_beats(samples))

        if self.stopped is None and next(west, None) is not None:
            raise ValueError("west words left after the last command")
        if self.stopped is None and next(masks, None) is not None:
            raise ValueError("mask words left after the last command")
        return beats, raised

    def receive_windows(self, west, references):
        while not all(self.complete[x][self.half[x]] for x in references):
            word = next(west, None)
            if word is None:
                raise ValueError("a window of the sub-block never completes")
            reference, address, last, samples = unpack_west_word(word)
            half = address >> 7

            # A word for a half that is still held waits at the head of the west buffer,
            # and the window that the sub-block lacks is behind it.
            if self.complete[reference][half]:
                raise OrderDeadlock()
            self.buffers[reference][address] = samples
            if last:
                self.complete[reference][half] = True

    def take_mask(self, masks):
        weights = []
        errors = 0
        for _ in range(MASK_WORDS):
            word = next(masks, None)
            if word is None:
                raise ValueError("a wedge sub-block has no complete mask")
            for weight in unpack(word, 4, 7):
                if weight > 64:
                    errors |= ERROR_MASK
                    weight = 64
                weights.append(weight)
        return [weights[16 * r:16 * r + 16] for r in range(SUBBLOCK)], errors

    def read_word(self, reference, word):
        samples = self.buffers[reference][self.half[reference] * HALF_WORDS + word]
        if samples is None:
            raise ValueError("sub-block reads a word that was never written")
        return samples

    def predict(self, command, depth, mask):
        round1 = inter_round1(command.mode)
        predictions = []
        for reference in command.reads():
            predictions.append(filter_subblock(
                lambda word, x=reference: self.read_word(x, word),
                command.frac_x(reference), command.frac_y(reference),
                command.step_x(reference), command.step_y(reference),
                command.filter_x, command.filter_y, round1))
        for prediction in predictions:
            for row in prediction:
                self.largest_prediction = max(self.largest_prediction,
                                              max(abs(value) for value in row))

        maximum = (1 << depth) - 1
        luma_difference = command.mode == MODE_DIFFERENCE and command.plane == 0
        samples = [[0] * SUBBLOCK for _ in range(SUBBLOCK)]
        weights = [[0] * SUBBLOCK for _ in range(SUBBLOCK)]
        for r in range(SUBBLOCK):
            for c in range(SUBBLOCK):
                p0 = predictions[0][r][c]
                if command.mode == MODE_SINGLE:
                    samples[r][c] = clip3(0, maximum, p0)
                    continue
                p1 = predictions[1][r][c]
                if command.mode == MODE_AVERAGE:
                    value = round2(p0 + p1, 5)
                elif command.mode == MODE_DISTANCE:
                    value = round2(command.weight0 * p0 + command.weight1 * p1, 8)
                else:
                    if command.mode == MODE_WEDGE:
                        weight = mask[r][c]
                        if command.mask_sign:
                            weight = 64 - weight
                    elif luma_difference:
                        difference = round2(abs(p0 - p1), depth - 8 + 4)
                        weight = clip3(0, 64, 38 + difference // 16)
                        if command.mask_sign:
                            weight = 64 - weight
                    else:
                        weight = self.chroma_mask[r][c]
                        if weight is None:
                            raise ValueError("chroma sub-block before its luma sub-blocks")
                    weights[r][c] = weight
                    value = round2(weight * p0 + (64 - weight) * p1, 10)
                samples[r][c] = clip3(0, maximum, value)

        if luma_difference:
            row0 = 8 * (command.quadrant >> 1)
            column0 = 8 * (command.quadrant & 1)
            for i in range(8):
                for j in range(8):
                    self.chroma_mask[row0 + i][column0 + j] = round2(
                        weights[2 * i][2 * j] + weights[2 * i][2 * j + 1]
                        + weights[2 * i + 1][2 * j] + weights[2 * i + 1][2 * j + 1], 2)
        return samples


# SPLITTING INTO SUB-BLOCKS

class SubBlock:
    def __init__(self, command, windows, mask, block=None, column=0, row=0):
        self.command = command
        self.windows = windows
        self.mask = mask
        self.block = block
        self.column = column
        self.row = row
        self.west_order = "sequential"
        self.extra_words = []
        self.omitted_words = []


def split_block(block, pos_x=None, pos_y=None):
    """Cut a block into 16x16 sub-blocks in raster order, with commands and windows."""
    if pos_x is None:
        pos_x = block.x // SUBBLOCK
    if pos_y is None:
        pos_y = block.y // SUBBLOCK
    subblocks = []
    for j in range(block.height // SUBBLOCK):
        for k in range(block.width // SUBBLOCK):
            fields = dict(pos_x=pos_x + k, pos_y=pos_y + j, filter_x=block.filter_x,
                          filter_y=block.filter_y, mode=block.mode, weight0=block.weight0,
                          weight1=block.weight1, mask_sign=block.mask_sign,
                          plane=block.plane_index,
                          quadrant=(k & 1) | ((j & 1) << 1) if block.plane_index == 0 else 0)
            windows = {}
            for index in block.reads():
                reference = block.references[index]
                start_x = reference.start_x + SUBBLOCK * k * reference.x_step
                start_y = reference.start_y + SUBBLOCK * j * reference.y_step
                fields["frac_x%d" % index] = start_x & 1023
                fields["frac_y%d" % index] = start_y & 1023
                fields["step_x%d" % index] = reference.x_step
                fields["step_y%d" % index] = reference.y_step
                windows[index] = build_window(reference.plane, start_x, start_y,
                                              reference.x_step, reference.y_step)
            mask = None
            if block.mode == MODE_WEDGE:
                mask = [block.mask[SUBBLOCK * j + r][SUBBLOCK * k:SUBBLOCK * k + SUBBLOCK]
                        for r in range(SUBBLOCK)]
            subblocks.append(SubBlock(Command(**fields), windows, mask, block, k, j))
    return subblocks


def difference_weighted_order(luma, cb, cr):
    """Interleave a luma block's sub-blocks with its chroma ones, 32x32 luma area by area."""
    ordered = []
    for chroma_row in range(luma.height // 32):
        for chroma_column in range(luma.width // 32):
            for item in luma.subblocks:
                if (item.row // 2, item.column // 2) == (chroma_row, chroma_column):
                    ordered.append(item)
            for chroma in (cb, cr):
                for item in chroma.subblocks:
                    if (item.row, item.column) == (chroma_row, chroma_column):
                        ordered.append(item)
    return ordered


def mask_words(mask):
    return [pack(mask[w // 4][4 * (w % 4):4 * (w % 4) + 4], 7) for w in range(MASK_WORDS)]


def encode_stream(subblocks):
    """Commands, west words and mask words in sending order for a list of sub-blocks."""
    commands = []
    west = []
    masks = []
    half = [0, 0]
    for item in subblocks:
        commands.append(item.command.encode())
        fixed, _ = check_command(item.command)
        per_reference = []
        for reference in fixed.reads():
            base = half[reference] * HALF_WORDS
            half[reference] ^= 1
            entries = [(reference, base + index, samples)
                       for index, samples in enumerate(item.windows[reference])
                       if index not in item.omitted_words]
            entries += [(reference, base + address, samples)
                        for address, samples in item.extra_words]
            if item.west_order == "reverse":
                entries.reverse()
            per_reference.append(entries)
        if item.west_order == "swapped":
            per_reference.reverse()
        if item.west_order == "interleaved":
            ordered = []
            for index in range(max(len(entries) for entries in per_reference)):
                for entries in per_reference:
                    if index < len(entries):
                        ordered.append(entries[index])
        else:
            ordered = [entry for entries in per_reference for entry in entries]
        last_index = {}
        for position, (reference, _, _) in enumerate(ordered):
            last_index[reference] = position
        for position, (reference, address, samples) in enumerate(ordered):
            west.append(pack_west_word(reference, address,
                                       position == last_index[reference], samples))
        if fixed.mode == MODE_WEDGE:
            masks.extend(mask_words(item.mask))
    return commands, west, masks


# VECTOR FILES

CASE_FILES = (
    ("case.hex", 8),
    ("cmd.hex", 32),
    ("ref.hex", 68),
    ("mask.hex", 7),
    ("pred.hex", 11),
    ("depth.hex", 1),
    ("error.hex", 2),
)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        handle.write("// written by model/gen_cases.py\n")
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def read_case(directory):
    case = {name: read_hex(os.path.join(directory, name)) for name, _ in CASE_FILES}
    header = case["case.hex"]
    counts = (("cmd.hex", header[0]), ("ref.hex", header[1]), ("mask.hex", header[2]),
              ("pred.hex", header[3]), ("depth.hex", header[0]), ("error.hex", header[0]))
    for name, count in counts:
        if len(case[name]) != count:
            raise ValueError("%s has %d lines, case.hex says %d"
                             % (name, len(case[name]), count))
    return case


def run_case(directory):
    """Replay a case folder through the sub-block path and list every difference."""
    case = read_case(directory)
    header = case["case.hex"]
    core = Core()
    beats, raised = core.run(case["cmd.hex"], case["depth.hex"], case["ref.hex"],
                             case["mask.hex"])
    started = core.count
    problems = []
    if header[4] != case["depth.hex"][0]:
        problems.append("DEPTH10 %d differs from the first command's %d"
                        % (header[4], case["depth.hex"][0]))
    if len(case["cmd.hex"]) - started != header[6]:
        problems.append("%d commands never start, case.hex says %d"
                        % (len(case["cmd.hex"]) - started, header[6]))
    if len(beats) != len(case["pred.hex"]):
        problems.append("%d beats, pred.hex has %d" % (len(beats), len(case["pred.hex"])))
    for index, (got, expected) in enumerate(zip(beats, case["pred.hex"])):
        if got != expected:
            problems.append("sub-block %d beat %d: model %011x, pred.hex %011x"
                            % (index // BEATS, index % BEATS, got, expected))
            break
    if core.error != header[5]:
        problems.append("ERROR %02x, case.hex says %02x" % (core.error, header[5]))
    if raised != case["error.hex"]:
        problems.append("per-command error bits differ from error.hex")
    return problems


def main(arguments):
    failed = 0
    for directory in arguments:
        case = read_case(directory)
        periods = [subblock_periods(check_command(Command.decode(word))[0])
                   for word in case["cmd.hex"]]
        problems = run_case(directory)
        failed += bool(problems)
        print("%s: %s, periods %s" % (directory, "; ".join(problems) or "matches",
                                      " ".join(str(count) for count in periods)))
    return 1 if failed or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
