import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import schedule_sim
import waterbuck_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ("workload", "vstep2", "modes8", "modes10", "block64", "chroma", "masks",
              "limits", "order", "vsteps")
UNIT = 1 << model.REF_SCALE_SHIFT


# HELPERS

def random_plane(rng, width, height, depth):
    maximum = (1 << depth) - 1
    kind = rng.randrange(4)
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            if kind == 0:
                value = rng.randint(0, maximum)
            elif kind == 1:
                value = maximum if (x + y) & 1 else 0
            elif kind == 2:
                value = (x * 37 + y * 11) % (maximum + 1)
            else:
                value = rng.choice((0, maximum, rng.randint(0, maximum)))
            row.append(value)
        rows.append(row)
    return model.Plane(rows, depth)


def random_frame(rng, depth):
    width = rng.randrange(40, 160)
    height = rng.randrange(40, 160)
    chroma = ((width + 1) >> 1, (height + 1) >> 1)
    return (random_plane(rng, width, height, depth),
            random_plane(rng, chroma[0], chroma[1], depth),
            random_plane(rng, chroma[0], chroma[1], depth))


def random_mask(rng, width, height):
    return [[rng.randint(0, 64) for _ in range(width)] for _ in range(height)]


def make_block(frames, plane_index, x, y, width, height, mode, filters, scales, vectors,
               weights=(0, 0), mask_sign=0, mask=None):
    sub = 1 if plane_index else 0
    references = []
    for frame, (x_scale, y_scale), (mv_row, mv_col) in zip(frames, scales, vectors):
        start_x, start_y, x_step, y_step = model.scale_motion_vector(
            x, y, mv_row, mv_col, x_scale, y_scale, sub, sub)
        references.append(model.Reference(frame[plane_index], start_x, start_y, x_step,
                                          y_step))
    return model.Block(plane_index, x, y, width, height, references, filters[0], filters[1],
                       mode, weights[0], weights[1], mask_sign, mask)


def random_block(rng, frames, mode, width, height, plane_index=0):
    scales = [(rng.randint(1024, 32767), rng.randint(1024, 32767)) for _ in range(2)]
    if rng.randrange(3) == 0:
        scales[0] = (UNIT, UNIT)
    vectors = [(rng.randint(-400, 400), rng.randint(-400, 400)) for _ in range(2)]
    filters = (rng.randrange(3), rng.randrange(3))
    weights = (rng.randrange(16), rng.randrange(16))
    mask = random_mask(rng, width, height) if mode == model.MODE_WEDGE else None
    x = 16 * rng.randrange(6)
    y = 16 * rng.randrange(6)
    return make_block(frames, plane_index, x, y, width, height, mode, filters, scales,
                      vectors, weights, rng.randrange(2), mask)


def run_subblocks(subblocks, depth):
    commands, west, masks = model.encode_stream(subblocks)
    core = model.Core()
    beats, raised = core.run(commands, [int(depth == 10)] * len(commands), west, masks)
    return core, beats, raised


def assemble(block, subblocks, beats):
    samples = [[None] * block.width for _ in range(block.height)]
    for index, item in enumerate(subblocks):
        if item.block is not block:
            continue
        for beat in range(model.BEATS):
            word = beats[model.BEATS * index + beat]
            row = 16 * item.row + beat // 4
            column = 16 * item.column + 4 * (beat % 4)
            for i in range(4):
                samples[row][column + i] = (word >> (10 * i)) & 1023
    return samples


def predict_by_subblocks(block, depth):
    subblocks = model.split_block(block)
    _, beats, _ = run_subblocks(subblocks, depth)
    return assemble(block, subblocks, beats)


def first_difference(expected, got):
    for r, (row0, row1) in enumerate(zip(expected, got)):
        for c, (a, b) in enumerate(zip(row0, row1)):
            if a != b:
                return "row %d column %d: whole block %d, sub-blocks %d" % (r, c, a, b)
    return None


# FILTERS

def test_filter_rows_sum_to_128():
    for table in model.SUBPEL_FILTERS:
        assert len(table) == 16
        for row in table:
            assert len(row) == 8 and sum(row) == 128, row


def test_filter_rows_mirror():
    for name, table in zip(model.FILTER_NAMES, model.SUBPEL_FILTERS):
        for phase in range(1, 16):
            assert table[16 - phase] == tuple(reversed(table[phase])), (name, phase)


# COMMANDS

def test_command_field_positions():
    for name, low, width in model.COMMAND_FIELDS:
        word = model.Command(**{name: (1 << width) - 1}).encode()
        assert word == ((1 << width) - 1) << low, name
    edges = [(low, low + width) for _, low, width in model.COMMAND_FIELDS]
    assert edges[0][0] == 0 and edges[-1][1] == 128
    for (_, end), (start, _) in zip(edges, edges[1:]):
        assert end == start


def test_command_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        word = rng.getrandbits(128)
        assert model.Command.decode(word).encode() == word


def test_command_example():
    command = model.Command(pos_x=3, pos_y=5, frac_x0=786, frac_y0=82, step_x0=1124,
                            step_y0=1124, frac_x1=1, frac_y1=2, step_x1=2048, step_y1=64,
                            filter_x=2, filter_y=1, mode=4, weight0=9, weight1=7,
                            mask_sign=1, plane=0, quadrant=3)
    assert command.encode() == 0xCBCC604080000801_46446414B1201403


def test_illegal_fields():
    legal = model.Command(step_x0=1024, step_y0=1024, step_x1=1024, step_y1=1024, mode=1)
    cases = (
        (dict(step_x0=63), model.ERROR_STEP, dict(step_x0=64)),
        (dict(step_y1=2049), model.ERROR_STEP, dict(step_y1=2048)),
        (dict(step_x1=0, step_y0=4095), model.ERROR_STEP, dict(step_x1=64, step_y0=2048)),
        (dict(filter_x=3), model.ERROR_FILTER, dict(filter_x=0)),
        (dict(filter_y=3), model.ERROR_FILTER, dict(filter_y=0)),
        (dict(mode=5), model.ERROR_MODE, dict(mode=1)),
        (dict(mode=6), model.ERROR_MODE, dict(mode=1)),
        (dict(mode=7), model.ERROR_MODE, dict(mode=1)),
        (dict(mode=2, weight0=15, weight1=15), model.ERROR_WEIGHT, {}),
        (dict(mode=2, weight0=9, weight1=7), 0, {}),
        (dict(plane=3), model.ERROR_PLANE, dict(plane=0)),
        (dict(mode=0, step_x1=0, step_y1=4095), 0, {}),
        (dict(mode=7, step_x1=0), model.ERROR_MODE | model.ERROR_STEP,
         dict(mode=1, step_x1=64)),
        (dict(step_x0=64, step_y0=2048), 0, {}),
    )
    for changes, errors, replaced in cases:
        raw = legal.copy(**changes)
        fixed, raised = model.check_command(raw)
        assert raised == errors, (changes, raised)
        expected = raw.copy(**replaced)
        assert fixed.encode() == expected.encode(), changes


def test_mask_weight_over_64():
    core = model.Core()
    words = [model.pack([64, 65, 127, 3], 7)] * model.MASK_WORDS
    mask, errors = core.take_mask(iter(words))
    assert errors == model.ERROR_MASK
    assert mask[0][:4] == [64, 64, 64, 3]
    mask, errors = core.take_mask(iter([model.pack([64, 0, 1, 2], 7)] * 64))
    assert errors == 0


# MOTION VECTOR SCALING

def test_scale_17976():
    start_x, start_y, x_step, y_step = model.scale_motion_vector(0, 0, 0, 0, 17976, 17976)
    assert (start_x, x_step) == (82, 1124)
    column48 = start_x + 48 * x_step
    own_x, _, _, _ = model.scale_motion_vector(48, 0, 0, 0, 17976, 17976)
    assert column48 & 1023 == 786 and (column48 & 1023) >> 6 == 12
    assert own_x & 1023 == 762 and (own_x & 1023) >> 6 == 11


def test_reference_scale():
    assert model.reference_scale(1920, 1920) == UNIT
    assert model.reference_scale(3840, 1920) == 2 * UNIT
    assert model.reference_scale(120, 1920) == 1024


# SUB-BLOCKS AGAINST THE WHOLE BLOCK

def block64(rng, depth):
    frames = [random_frame(rng, depth), random_frame(rng, depth)]
    return make_block(frames, 0, 0, 0, 64, 64, model.MODE_AVERAGE, (2, 0),
                      [(17976, 17976), (20480, UNIT)], [(0, 0), (24, -40)])


def test_block64_xscale_17976():
    rng = random.Random(17976)
    for depth in (8, 10):
        block = block64(rng, depth)
        expected, _ = model.predict_block(block, depth)
        problem = first_difference(expected, predict_by_subblocks(block, depth))
        assert problem is None, problem


def test_block64_fraction_at_own_position_differs():
    # Scaling each sub-block at its own position must not match: this is the error that
    # the command's start fraction avoids.
    rng = random.Random(48)
    depth = 10
    block = block64(rng, depth)
    expected, _ = model.predict_block(block, depth)
    subblocks = model.split_block(block)
    for item in subblocks:
        reference = block.references[0]
        plane = reference.plane
        start_x, start_y, x_step, y_step = model.scale_motion_vector(
            16 * item.column, 16 * item.row, 0, 0, 17976, 17976)
        item.command = item.command.copy(frac_x0=start_x & 1023, frac_y0=start_y & 1023)
        item.windows[0] = model.build_window(plane, start_x, start_y, x_step, y_step)
    _, beats, _ = run_subblocks(subblocks, depth)
    got = assemble(block, subblocks, beats)
    column48 = [row[48:64] for row in got]
    assert column48 != [row[48:64] for row in expected]
    assert [row[:16] for row in got[:16]] == [row[:16] for row in expected[:16]]


def test_random_blocks():
    rng = random.Random(7)
    sizes = ((16, 16), (32, 16), (16, 32), (32, 32), (48, 16), (64, 32), (16, 64))
    for index in range(60):
        depth = (8, 10)[index % 2]
        mode = index % 5
        frames = [random_frame(rng, depth), random_frame(rng, depth)]
        width, height = sizes[index % len(sizes)]
        plane_index = 1 + index % 2 if index % 7 == 3 and mode != 4 else 0
        block = random_block(rng, frames, mode, width, height, plane_index)
        expected, _ = model.predict_block(block, depth)
        problem = first_difference(expected, predict_by_subblocks(block, depth))
        assert problem is None, (index, mode, depth, problem)


def test_chroma_difference_weighted():
    rng = random.Random(420)
    for index, (width, height) in enumerate(((32, 32), (64, 32), (32, 64), (64, 64))):
        for depth in (8, 10):
            frames = [random_frame(rng, depth), random_frame(rng, depth)]
            luma = random_block(rng, frames, model.MODE_DIFFERENCE, width, height)
            luma.x, luma.y = 32 * (index % 2), 32 * (index // 2)
            scales = [(r.x_step * 16, r.y_step * 16) for r in luma.references]
            vectors = [(rng.randint(-200, 200), rng.randint(-200, 200)) for _ in range(2)]
            luma = make_block(frames, 0, luma.x, luma.y, width, height,
                              model.MODE_DIFFERENCE, (luma.filter_x, luma.filter_y),
                              scales, vectors, mask_sign=rng.randrange(2))
            chroma = [make_block(frames, plane, luma.x // 2, luma.y // 2, width // 2,
                                 height // 2, model.MODE_DIFFERENCE,
                                 (luma.filter_x, luma.filter_y), scales, vectors,
                                 mask_sign=rng.randrange(2)) for plane in (1, 2)]
            for block in [luma] + chroma:
                block.subblocks = model.split_block(block)
            ordered = model.difference_weighted_order(luma, chroma[0], chroma[1])
            assert len(ordered) == len(luma.subblocks) * 3 // 2
            _, beats, _ = run_subblocks(ordered, depth)

            expected, mask = model.predict_block(luma, depth)
            assert first_difference(expected, assemble(luma, ordered, beats)) is None
            for block in chroma:
                expected, _ = model.predict_block(block, depth, mask)
                problem = first_difference(expected, assemble(block, ordered, beats))
                assert problem is None, (width, height, depth, block.plane_index, problem)


def test_chroma_mask_from_own_predictions_differs():
    # The case of the review: equal luma predictions give weight 38 everywhere, while
    # chroma predictions of 200 and 40 would give weight 38 + 10 from their own difference.
    p0 = [[200 << 4] * 16 for _ in range(16)]
    p1 = [[40 << 4] * 16 for _ in range(16)]
    luma = [[1000] * 32 for _ in range(32)]
    luma_mask = model.difference_weight_mask(luma, luma, 8, 0)
    chroma_mask = model.subsampled_mask(luma_mask, 16, 16)
    from_luma = model.blend_block(4, p0, p1, 8, 0, 0, chroma_mask)
    own_mask = model.difference_weight_mask(p0, p1, 8, 0)
    from_chroma = model.blend_block(4, p0, p1, 8, 0, 0, own_mask)
    assert from_luma[0][0] == 135 and from_chroma[0][0] == 160


def test_largest_prediction():
    maximum = 1023
    positive = (0, 1, 0, 1, 1, 0, 1, 0)
    rows = [[maximum if positive[x % 8] == positive[y % 8] else 0 for x in range(40)]
            for y in range(40)]
    plane = model.Plane(rows)
    # Phase 8 at column and row 5 with the start at -1504, as a unit-step block at x = 16
    # and y = 16 with motion vector (-12, -12) has.
    start = 16 * 1024 - 1504
    prediction = model.block_inter_prediction(plane, start, start, 1024, 1024, 16, 16,
                                              2, 2, 7)
    assert prediction[5][5] == 36956
    assert max(max(row) for row in prediction) == 36956


# WINDOWS, STREAMS AND BEATS

def test_window_samples():
    rng = random.Random(3)
    plane = random_plane(rng, 50, 40, 10)
    for start_x, start_y, step_x, step_y in ((-5000, -3000, 2048, 64), (40000, 30000, 64, 2048),
                                             (12345, 6789, 1124, 1024)):
        words = model.build_window(plane, start_x, start_y, step_x, step_y)
        assert len(words) == 2 * model.window_rows(step_y)
        for r in range(model.window_rows(step_y)):
            for group in range(2):
                base = model.group_base(start_x & 1023, step_x, group)
                for j in range(24):
                    x = min(max((start_x >> 10) + base + j - 3, 0), plane.width - 1)
                    y = min(max((start_y >> 10) + r - 3, 0), plane.height - 1)
                    assert words[2 * r + group][j] == plane.rows[y][x]
    assert model.window_rows(1024) == 23 and model.window_rows(2048) == 38
    assert 2 * model.window_rows(2048) == 76


def test_west_word_packing():
    samples = list(range(1000, 1024))
    word = model.pack_west_word(1, 0x85, True, samples)
    assert word >> 266 == 0
    assert model.unpack_west_word(word) == (1, 0x85, 1, samples)
    assert (word >> 240) & 0xFFFF == 0


def test_beat_format():
    samples = [[16 * r + c for c in range(16)] for r in range(16)]
    beats = model.subblock_beats(samples)
    assert len(beats) == 64
    assert beats[0] == 0 | (1 << 10) | (2 << 20) | (3 << 30)
    assert beats[5] == model.pack([20, 21, 22, 23], 10)
    assert [beat >> 40 for beat in beats] == [0] * 63 + [1]


def test_west_orders_agree():
    rng = random.Random(11)
    frames = [random_frame(rng, 10), random_frame(rng, 10)]
    results = []
    for order in ("sequential", "swapped", "interleaved", "reverse"):
        block = random_block(random.Random(5), frames, model.MODE_AVERAGE, 32, 16)
        subblocks = model.split_block(block)
        for item in subblocks:
            item.west_order = order
            if order == "reverse":
                item.extra_words = [(address, [1] * 24) for address in (76, 100, 127)]
        _, beats, _ = run_subblocks(subblocks, 10)
        results.append(beats)
    assert all(beats == results[0] for beats in results)


def test_omitted_word_keeps_older_data():
    rng = random.Random(12)
    frames = [random_frame(rng, 10), random_frame(rng, 10)]
    blocks = [random_block(rng, frames, model.MODE_SINGLE, 16, 16) for _ in range(3)]
    subblocks = [model.split_block(block)[0] for block in blocks]
    for item in subblocks:
        item.command = item.command.copy(step_y0=64)
        item.windows[0] = model.build_window(item.block.references[0].plane, 0, 0, 1024, 64)
    subblocks[2].windows[0] = [list(range(24))] * len(subblocks[2].windows[0])
    subblocks[2].omitted_words = [0]
    core, _, _ = run_subblocks(subblocks, 10)
    assert core.buffers[0][0] == subblocks[0].windows[0][0]
    assert core.buffers[0][1] == list(range(24))


def test_order_deadlock():
    rng = random.Random(13)
    frames = [random_frame(rng, 10), random_frame(rng, 10)]
    modes = (model.MODE_AVERAGE, model.MODE_SINGLE, model.MODE_SINGLE)
    subblocks = [model.split_block(random_block(rng, frames, mode, 16, 16))[0]
                 for mode in modes]
    commands, west, masks = model.encode_stream(subblocks)
    first = 2 * model.window_rows(subblocks[0].command.step_y0)
    second = 2 * model.window_rows(subblocks[0].command.step_y1)
    west = west[:first] + west[first + second:] + west[first:first + second]
    core = model.Core()
    beats, raised = core.run(commands, [1] * 3, west, masks)
    assert core.count == 0 and beats == []
    assert raised == [model.ERROR_ORDER, 0, 0] and core.error == model.ERROR_ORDER


def test_chroma_before_luma_is_refused():
    rng = random.Random(14)
    frames = [random_frame(rng, 10), random_frame(rng, 10)]
    block = random_block(rng, frames, model.MODE_DIFFERENCE, 16, 16, plane_index=1)
    try:
        run_subblocks(model.split_block(block), 10)
    except ValueError:
        return
    raise AssertionError("a chroma sub-block without its luma mask was predicted")


# THROUGHPUT

def periods(step_y0, step_y1=None, frac_y0=0, frac_y1=0):
    mode = model.MODE_SINGLE if step_y1 is None else model.MODE_AVERAGE
    command = model.Command(mode=mode, step_y0=step_y0, step_y1=step_y1 or 0,
                            frac_y0=frac_y0, frac_y1=frac_y1)
    return model.subblock_periods(command)


def test_periods_unit_and_double_step():
    assert periods(1024, 1024) == 23
    assert periods(2048, 2048) == 38
    assert periods(1024) == 23 and periods(2048) == 38
    assert periods(1024, 2048) == 38
    assert 16 * periods(1024, 1024) == 368 and 16 * periods(2048, 2048) == 608


def test_periods_general_rule():
    # One period for each row filtered, plus one for each output row whose rows are all in
    # the window already.
    rng = random.Random(15)
    for _ in range(300):
        step = rng.randint(64, 2048)
        frac = rng.randrange(1024)
        first = [(frac + r * step) >> 10 for r in range(16)]
        expected = first[15] + 8 + sum(1 for r in range(1, 16) if first[r] == first[r - 1])
        assert periods(step, None, frac) == expected, (step, frac)
        other = rng.randint(64, 2048)
        both = periods(step, other, frac, rng.randrange(1024))
        assert both >= max(periods(step, None, frac), 23)


def random_command(rng):
    mode = rng.randrange(2)
    fields = dict(mode=mode)
    for x in range(1 + mode):
        fields["step_y%d" % x] = rng.choice((64, 1024, 2048, rng.randint(64, 2048)))
        fields["frac_y%d" % x] = rng.randrange(1024)
    return model.Command(**fields)


def test_two_lanes_keep_the_period_schedule():
    rng = random.Random(16)
    for _ in range(100):
        command = random_command(rng)
        periods = model.subblock_periods(command)
        assert model.subblock_cycles(command, 2) == model.PERIOD_CYCLES * periods
        schedule = model.lane_schedule(command, 2)
        for cycle, entries in enumerate(schedule.work):
            within = cycle % model.PERIOD_CYCLES
            for lane, entry in enumerate(entries):
                assert entry.slot == cycle // model.PERIOD_CYCLES
                assert entry.column == 8 * (within // 8) + 2 * ((within // 2) % 4) + lane
                assert entry.segment in (None, model.SEGMENT_CURRENT)
        assert [beat.depth for beat in schedule.beats] == [15] * model.BEATS


def test_three_lane_schedule():
    rng = random.Random(17)
    for _ in range(100):
        command = random_command(rng)
        periods = model.subblock_periods(command)
        schedule = model.lane_schedule(command, 3)
        assert schedule.cycles == 2 * -(-16 * periods // 3)
        assert [(beat.row, beat.column) for beat in schedule.beats] == [
            (b // 4, 4 * (b % 4)) for b in range(model.BEATS)]
        assert {beat.depth for beat in schedule.beats} == {15}
        completes = [beat.complete for beat in schedule.beats]
        assert min(b - a for a, b in zip(completes, completes[1:])) == 2
    unit = model.Command(mode=1, step_y0=1024, step_y1=1024)
    double = model.Command(mode=1, step_y0=2048, step_y1=1024, frac_y1=700)
    assert model.subblock_cycles(unit, 3) == 246 and model.subblock_cycles(double, 3) == 406


def test_step_classes_cover_every_fraction():
    classes = schedule_sim.step_classes()
    for step in (64, 100, 777, 1023, 1024, 1025, 1536, 2047, 2048):
        seen = {schedule_sim.first_rows(step, fraction) for fraction in range(1024)}
        assert seen <= set(classes), step
    assert len(classes) == 835


def test_schedule_simulation():
    figures, failures = schedule_sim.run(3, random_pairs=500)
    assert not failures, failures.examples
    assert figures["unit"] == 246 and figures["upto_unit"] == 246
    assert figures["double"] == 406 and figures["any_pair"] == 406
    assert figures["depths"] and set(figures["depths"]) == {15}
    assert min(figures["spacings"]) == 2
    assert figures["tap_offsets"] == (0, 14)
    costs = {name: cycles for name, cycles, _, _ in figures["port_unit"]}
    assert costs["high"] == costs["after valid"] == costs["toggle"] == 246


def test_schedule_simulation_finds_planted_faults():
    for fault, kind in (("read-first", "segment"), ("no-second", "segment"),
                        ("no-refilter", "depth")):
        _, failures = schedule_sim.run(3, fault, random_pairs=0, every=50)
        assert failures.count[kind] and failures.count["model"], fault


# CASE FILES

def test_cases_present():
    for name in CASE_NAMES:
        directory = os.path.join(CASES, name)
        assert os.path.isdir(directory), "missing case %s: run model/gen_cases.py" % name
    total = sum(os.path.getsize(os.path.join(CASES, name, file))
                for name in CASE_NAMES for file, _ in model.CASE_FILES)
    assert total < 3 * 1024 * 1024, total


def test_cases_replay():
    for name in CASE_NAMES:
        problems = model.run_case(os.path.join(CASES, name))
        assert not problems, (name, problems)


def test_case_contents():
    limits = model.read_case(os.path.join(CASES, "limits"))
    assert limits["case.hex"][5] == 0x3F
    core = model.Core()
    core.run(limits["cmd.hex"], limits["depth.hex"], limits["ref.hex"], limits["mask.hex"])
    first = [bits != 0 for bits in limits["error.hex"]].index(True)
    command = model.Command.decode(limits["cmd.hex"][first])
    assert core.error_pos == (command.pos_x, command.pos_y)
    reads_one = model.Command.decode(limits["cmd.hex"][first - 1])
    assert reads_one.mode == model.MODE_SINGLE and reads_one.step_x1 == 0
    order = model.read_case(os.path.join(CASES, "order"))
    assert order["case.hex"][5] == model.ERROR_ORDER and order["case.hex"][6] == 3
    depths = model.read_case(os.path.join(CASES, "chroma"))["depth.hex"]
    assert 0 in depths and 1 in depths
    masks = model.read_case(os.path.join(CASES, "masks"))["case.hex"][2]
    assert masks // model.MASK_WORDS > 8
    for name in ("modes8", "modes10"):
        commands = [model.Command.decode(word)
                    for word in model.read_case(os.path.join(CASES, name))["cmd.hex"]]
        assert {command.mode for command in commands} == set(range(5)), name
        pairs = {(command.filter_x, command.filter_y) for command in commands}
        assert len(pairs) == 9, name
        assert len(commands) < 40, name
    for name in ("workload", "vstep2"):
        commands = [model.Command.decode(word)
                    for word in model.read_case(os.path.join(CASES, name))["cmd.hex"]]
        steps = {command.step_y0 for command in commands} | {command.step_y1 for command in commands}
        assert steps == {1024 if name == "workload" else 2048}, name
        assert all(command.mode in (1, 2) for command in commands), name
    commands = [model.Command.decode(word)
                for word in model.read_case(os.path.join(CASES, "vsteps"))["cmd.hex"]]
    pairs = {(command.step_y0, command.step_y1) for command in commands}
    assert {(1024, 2048), (2048, 1024)} <= pairs
    assert all(command.mode != model.MODE_SINGLE for command in commands)
    assert sum(command.step_y0 != command.step_y1 for command in commands) >= 12
    assert any(command.step_x0 == command.step_x1 == 2048 for command in commands)


def test_replay_finds_corruption():
    source = os.path.join(CASES, "masks")
    scratch = tempfile.mkdtemp()
    try:
        for name, line in (("pred.hex", 40), ("case.hex", 6), ("mask.hex", 10)):
            target = os.path.join(scratch, name.split(".")[0])
            shutil.copytree(source, target)
            path = os.path.join(target, name)
            with open(path) as handle:
                lines = handle.readlines()
            value = int(lines[line], 16) ^ 1
            lines[line] = "%0*x\n" % (len(lines[line].strip()), value)
            with open(path, "w") as handle:
                handle.writelines(lines)
            assert model.run_case(target), name
    finally:
        shutil.rmtree(scratch)


def main():
    tests = [(name, function) for name, function in list(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error))
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
