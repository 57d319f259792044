import argparse
import collections
import multiprocessing
import os
import random
import sys
import time

import numpy

COLUMNS = 16
GROUP = 8
SEGMENT = 24
STEP_LOW = 64
STEP_HIGH = 2048
UNIT_STEP = 1024
DEPTH_LIMIT = 16
# Cycles per sub-block at the unit and the 2x vertical step, by lane count
CYCLE_LIMITS = {2: (380, 620), 3: (253, 413)}

# Stage offsets from a lane's SRAM read, and from the pair's reference 1 cycle for the blend.
WINDOW_WRITE = 4
WINDOW_READ = 5
VERTICAL_DONE = 7
PACKING = 10

FAULTS = ("read-first", "no-refilter", "no-second")


class Failures:
    def __init__(self, limit=20):
        self.count = collections.Counter()
        self.examples = []
        self.limit = limit

    def add(self, kind, text):
        self.count[kind] += 1
        if len(self.examples) < self.limit:
            self.examples.append("%s: %s" % (kind, text))

    def __bool__(self):
        return bool(self.count)


# VERTICAL STEP CLASSES

def first_rows(step, fraction):
    return tuple((fraction + row * step) >> 10 for row in range(COLUMNS))


def window_height(step):
    return ((15 * step + 1023) >> 10) + 8


def step_classes():
    """One (step, fraction) for every distinct sequence of first window rows.

    Row r's first window row only changes where fraction + r*step crosses a multiple of
    1024, so the fractions at those edges stand for every fraction of the step.
    """
    classes = {}
    for step in range(STEP_LOW, STEP_HIGH + 1):
        edges = sorted({(-row * step) % 1024 for row in range(COLUMNS)})
        for fraction in edges:
            classes.setdefault(first_rows(step, fraction), (step, fraction))
    return classes


# SEQUENCER

def sequence(references):
    """Row slots of one sub-block. ``references`` maps each reference read to
    (first rows, window height). A slot is (filtered rows, output row or None, bases)."""
    newest = {x: -1 for x in references}
    output_row = 0
    slots = []
    while output_row < COLUMNS:
        filtered = {}
        for x, (first, height) in references.items():
            if newest[x] + 1 < height and newest[x] < first[output_row] + 7:
                newest[x] += 1
                filtered[x] = newest[x]
        ready = all(newest[x] == first[output_row] + 7 for x, (first, _) in references.items())
        if not ready:
            slots.append((filtered, None, None))
            continue
        bases = {x: first[output_row] for x, (first, _) in references.items()}
        for x in references:
            filtered.setdefault(x, newest[x])
        slots.append((filtered, output_row, bases))
        output_row += 1
        if len(slots) > 200:
            raise RuntimeError("no progress")
    return slots


def sequence_fault(references, fault):
    slots = sequence(references)
    if fault != "no-refilter":
        return slots
    trimmed = []
    previous = {x: -1 for x in references}
    for filtered, output_row, bases in slots:
        kept = {x: row for x, row in filtered.items() if row > previous[x]}
        for x, row in kept.items():
            previous[x] = row
        trimmed.append((kept, output_row, bases))
    return trimmed


# CYCLE SIMULATION

class Stream:
    """Back-to-back sub-blocks on the three-lane column stream."""

    def __init__(self, lanes=3, fault=None):
        self.lanes = lanes
        self.fault = fault
        self.failures = Failures()
        self.cycle = 0
        self.current = {0: None, 1: None}
        self.second = {0: None, 1: None}
        self.window = {x: [[None] * COLUMNS for _ in range(8)] for x in (0, 1)}
        self.pending_reads = collections.defaultdict(list)
        self.pending_writes = collections.defaultdict(list)
        self.held_mask_word = None
        self.depths = collections.Counter()
        self.spacings = collections.Counter()
        self.row_spacings = collections.Counter()
        self.second_uses = 0
        self.lane_columns = set()
        self.beat_ends = []

    def run_window(self, moment):
        reads = self.pending_reads.pop(moment, ())
        writes = self.pending_writes.pop(moment, ())

        # A read in the cycle of a write sees the old value.
        for x, index, base, column in reads:
            window = self.window[x]
            for row in range(base, base + 8):
                if window[row % 8][column] != (index, row):
                    self.failures.add("window", "cycle %d reference %d column %d: slot %d "
                                      "holds %s, needs %s" % (moment, x, column, row % 8,
                                                             window[row % 8][column],
                                                             (index, row)))
        for x, index, row, column in writes:
            self.window[x][row % 8][column] = (index, row)

    def take_segment(self, x, cycle, word, lane):
        if self.current[x] is not None and self.current[x][0] == word:
            return self.current[x][1], False
        if self.second[x] is not None and self.second[x][0] == word:
            if self.second[x][1] != cycle - 2:
                self.failures.add("older word", "cycle %d lane %d needs %s read in cycle %d"
                                  % (cycle, lane, word, self.second[x][1]))
            return self.second[x][1], True
        self.failures.add("segment", "cycle %d reference %d lane %d needs %s, registers hold "
                          "%s and %s" % (cycle, x, lane, word, self.current[x], self.second[x]))
        return cycle, False

    def subblock(self, index, references):
        """Run one sub-block; ``references`` maps each reference read to (first rows, height)."""
        slots = sequence_fault(references, self.fault)
        start = self.cycle
        columns = [(s, c) for s in range(len(slots)) for c in range(COLUMNS)]
        pairs = [columns[i:i + self.lanes] for i in range(0, len(columns), self.lanes)]
        record = dict(cycles=2 * len(pairs), work={}, reads={}, beats=[])
        predicted = {}
        packed = {}
        sources = collections.defaultdict(list)

        for pair_index, pair in enumerate(pairs):
            for x in (0, 1):
                cycle = start + 2 * pair_index + x
                self.run_window(cycle)
                filtering = [(lane, s, c, slots[s][0][x]) for lane, (s, c) in enumerate(pair)
                             if x in slots[s][0]]
                if filtering:
                    pick = filtering[0] if self.fault == "read-first" else filtering[-1]
                    word = (index, pick[3], pick[2] // GROUP)
                    if self.fault != "no-second":
                        self.second[x] = self.current[x]
                    self.current[x] = (word, cycle)
                    record["reads"][cycle - start] = 2 * pick[3] + pick[2] // GROUP
                for lane, (s, c) in enumerate(pair):
                    filtered, output_row, bases = slots[s]
                    h = x in filtered
                    v = output_row is not None and x in references
                    b = output_row is not None and x == 1
                    second = None
                    if h:
                        row = filtered[x]
                        read, second = self.take_segment(x, cycle, (index, row, c // GROUP), lane)
                        self.second_uses += second
                        self.pending_writes[cycle + WINDOW_WRITE].append((x, index, row, c))
                        if output_row is not None:
                            sources[(output_row, c)].append(read)
                            if row != bases[x] + 7:
                                self.failures.add("newest row", "sub-block %d row %d filters "
                                                  "row %d, needs %d" % (index, output_row, row,
                                                                        bases[x] + 7))
                    if v:
                        self.lane_columns.add((lane, x, c))
                        self.pending_reads[cycle + WINDOW_READ].append((x, index, bases[x], c))
                        predicted[(x, output_row, c)] = cycle + VERTICAL_DONE
                        if not h:
                            sources[(output_row, c)].append(None)
                    record["work"][(cycle - start, lane)] = (s, c, h, v, b, second)

            # blend and mask words in the pair's reference 1 cycle
            blend_cycle = start + 2 * pair_index + 1
            words = []
            rows = set()
            for lane, (s, c) in enumerate(pair):
                output_row = slots[s][1]
                if output_row is None:
                    continue
                rows.add(output_row)
                if 1 in references:
                    hold = predicted[(1, output_row, c)] - predicted[(0, output_row, c)]
                    if hold != 1:
                        self.failures.add("hold", "sub-block %d row %d column %d: reference 0 "
                                          "held %d cycles" % (index, output_row, c, hold))
                word = (index, 4 * output_row + c // 4)
                if word not in words:
                    words.append(word)
                packed[(output_row, c)] = blend_cycle + PACKING
            new = [word for word in words if word != self.held_mask_word]
            if len(new) > 1 or (len(words) > 1 and words[0] != self.held_mask_word):
                self.failures.add("mask", "cycle pair %d needs mask words %s, holds %s"
                                  % (pair_index, words, self.held_mask_word))
            if words:
                self.held_mask_word = words[-1]
            if len(rows) > 2:
                self.failures.add("chroma", "cycle pair %d needs %d rows" % (pair_index,
                                                                           len(rows)))

        # beats
        ends = []
        for output_row in range(COLUMNS):
            for column in range(0, COLUMNS, 4):
                complete = max(packed[(output_row, c)] for c in range(column, column + 4))
                reads = [read for c in range(column, column + 4)
                         for read in sources[(output_row, c)]]
                if None in reads or not reads:
                    self.failures.add("depth", "sub-block %d row %d column %d has samples "
                                      "not read in the row's slot" % (index, output_row, column))
                    first = min([read for read in reads if read is not None] or [complete])
                else:
                    first = min(reads)
                shown = complete + 2
                depth = shown - first
                self.depths[depth] += 1
                if depth > DEPTH_LIMIT:
                    self.failures.add("depth", "sub-block %d row %d column %d: %d cycles"
                                      % (index, output_row, column, depth))
                ends.append(complete)
                record["beats"].append((output_row, column, complete - start, shown - start,
                                        depth))
        for earlier, later in zip(ends, ends[1:]):
            if later - earlier < 2:
                self.failures.add("spacing", "sub-block %d beats %d cycles apart"
                                  % (index, later - earlier))
            self.spacings[later - earlier] += 1
        for row in range(COLUMNS):
            self.row_spacings[tuple(b - a for a, b in zip(ends[4 * row:4 * row + 3],
                                                           ends[4 * row + 1:4 * row + 4]))] += 1
        self.beat_ends.extend(ends)
        self.cycle = start + 2 * len(pairs)
        return record

    def finish(self):
        for moment in range(self.cycle, self.cycle + 16):
            self.run_window(moment)


# HORIZONTAL TAPS

def check_horizontal_taps(failures):
    """Every step and fraction: the 8 taps of each column inside its own group's segment."""
    fractions = numpy.arange(1024)
    columns = numpy.arange(COLUMNS)
    low = SEGMENT
    high = 0
    for step in range(STEP_LOW, STEP_HIGH + 1):
        positions = fractions[:, None] + step * columns[None, :]
        bases = fractions[:, None] + step * (GROUP * (columns[None, :] // GROUP))
        offsets = (positions >> 10) - (bases >> 10)
        low = min(low, int(offsets.min()))
        high = max(high, int(offsets.max()))
        if offsets.min() < 0 or offsets.max() + 8 > SEGMENT:
            failures.add("taps", "step %d needs offsets %d to %d"
                         % (step, offsets.min(), offsets.max()))
    return low, high


# SLOT COUNTS OVER EVERY PAIR

def pair_slot_counts(first0, first1, heights0, heights1):
    """Vectorized sequencer over many pairs of first-row sequences; returns slot counts."""
    count = len(first0)
    newest0 = numpy.full(count, -1)
    newest1 = numpy.full(count, -1)
    output_row = numpy.zeros(count, dtype=numpy.int64)
    slots = numpy.zeros(count, dtype=numpy.int64)
    running = numpy.ones(count, dtype=bool)
    indices = numpy.arange(count)
    while running.any():
        row = numpy.minimum(output_row, COLUMNS - 1)
        lo0 = first0[indices, row]
        lo1 = first1[indices, row]
        newest0 = numpy.where(running & (newest0 + 1 < heights0) & (newest0 < lo0 + 7),
                              newest0 + 1, newest0)
        newest1 = numpy.where(running & (newest1 + 1 < heights1) & (newest1 < lo1 + 7),
                              newest1 + 1, newest1)
        slots += running
        vertical = running & (newest0 == lo0 + 7) & (newest1 == lo1 + 7)
        output_row += vertical
        running = output_row < COLUMNS
        if slots.max() > 200:
            raise RuntimeError("no progress")
    return slots


def pair_cycles(slots, lanes=3):
    return 2 * (-(-COLUMNS * slots // lanes))


# OUTPUT PORT

def ready_patterns():
    patterns = [("high", None), ("after valid", None), ("toggle", None)]
    for low, every in ((1, 3), (1, 4), (2, 4), (3, 4), (2, 8), (4, 8), (6, 8), (8, 16),
                       (12, 16), (16, 32), (24, 32), (32, 64), (48, 64)):
        patterns.append(("low %d every %d" % (low, every), (low, every)))
    return patterns


def port_run(pushes, pattern, beats_per_subblock=64):
    """Beats enter the output buffer at the end of the unstalled cycles in ``pushes``.
    The stall flop stops the pipeline's clock for a cycle after any edge at which ready
    was 0 and both entries are full after the edge. Returns the cycle of each beat's
    transfer, the largest occupancy and the number of beats pushed into a full buffer."""
    name, window = pattern
    unstalled = 0
    fifo = collections.deque()
    stall = False
    valid_before = False
    ready_before = False
    taken = []
    lost = 0
    largest = 0
    index = 0
    cycle = 0
    while len(taken) < len(pushes):
        if name == "high":
            ready = True
        elif name == "after valid":
            ready = valid_before and not ready_before
        elif name == "toggle":
            ready = not ready_before
        else:
            ready = cycle % window[1] >= window[0]
        valid = bool(fifo)
        push = not stall and index < len(pushes) and pushes[index] == unstalled
        pop = valid and ready
        if push and len(fifo) == 2 and not pop:
            lost += 1
        next_stall = not ready and (len(fifo) == 2 or (len(fifo) == 1 and push))
        if pop:
            fifo.popleft()
            taken.append(cycle)
        if push:
            fifo.append(index)
            index += 1
        largest = max(largest, len(fifo))
        if not stall:
            unstalled += 1
        stall = next_stall
        valid_before = valid
        ready_before = ready
        cycle += 1
        if cycle > 100 * (pushes[-1] + 100):
            raise RuntimeError("port makes no progress")
    return taken, largest, lost


def port_table(records, count=40):
    """Cycles per sub-block for every ready pattern, over ``count`` copies of the
    sub-blocks in ``records`` played back to back."""
    pushes = []
    start = 0
    lasts = []
    for copy in range(count):
        for record in records:
            pushes.extend(start + shown - 1 for _, _, _, shown, _ in record["beats"])
            start += record["cycles"]
            lasts.append(len(pushes) - 1)
    table = []
    for pattern in ready_patterns():
        taken, largest, lost = port_run(pushes, pattern)
        first = len(lasts) // 4
        last = len(lasts) - 1
        span = taken[lasts[last]] - taken[lasts[first]]
        table.append((pattern[0], span / (last - first), largest, lost))
    return table


# COMPARISON WITH THE MODEL

def model_record(model, command, lanes):
    schedule = model.lane_schedule(command, lanes)
    record = dict(cycles=schedule.cycles, work={}, reads={}, beats=[])
    for cycle, entries in enumerate(schedule.work):
        if schedule.reads[cycle] is not None:
            record["reads"][cycle] = schedule.reads[cycle]
        for lane, entry in enumerate(entries):
            if entry is None:
                continue
            second = None if entry.segment is None else entry.segment == model.SEGMENT_SECOND
            record["work"][(cycle, lane)] = (entry.slot, entry.column, entry.h, entry.v,
                                             entry.b, second)
    for beat in schedule.beats:
        record["beats"].append((beat.row, beat.column, beat.complete, beat.shown, beat.depth))
    return record


def compare(own, theirs):
    for key in ("cycles", "reads", "beats"):
        if own[key] != theirs[key]:
            return key
    if own["work"] != theirs["work"]:
        for position in sorted(set(own["work"]) | set(theirs["work"])):
            if own["work"].get(position) != theirs["work"].get(position):
                return "work at cycle %d lane %d: simulation %s, model %s" % (
                    position[0], position[1], own["work"].get(position),
                    theirs["work"].get(position))
    return None


# SWEEP

def sweep_commands(classes, seed=3, random_pairs=500):
    """Commands of the cycle simulation: every class alone and beside the unit step, the 2x
    step and itself in both places, and random pairs of classes."""
    keys = sorted(classes, key=lambda key: classes[key])
    unit = first_rows(UNIT_STEP, 0)
    double = first_rows(STEP_HIGH, 0)
    commands = []
    for key in keys:
        commands.append((key,))
        commands.append((key, key))
        for partner in (unit, double):
            commands.append((key, partner))
            commands.append((partner, key))
    rng = random.Random(seed)
    for _ in range(random_pairs):
        commands.append((rng.choice(keys), rng.choice(keys)))
    return commands


def command_references(classes, command):
    return {x: (key, window_height(classes[key][0])) for x, key in enumerate(command)}


def command_fields(classes, command):
    fields = dict(mode=0 if len(command) == 1 else 1)
    references = {}
    for x, key in enumerate(command):
        step, fraction = classes[key]
        fields["step_y%d" % x] = step
        fields["frac_y%d" % x] = fraction
        references[x] = (key, window_height(step))
    return fields, references


def simulate_chunk(arguments):
    commands, first_index, lanes, fault, compare_model = arguments
    stream = Stream(lanes, fault)
    longest = 0
    if compare_model:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import waterbuck_model as model
    for index, (command, (fields, references)) in enumerate(commands, first_index):
        own = stream.subblock(index, references)
        longest = max(longest, own["cycles"])
        if compare_model:
            difference = compare(own, model_record(model, model.Command(**fields), lanes))
            if difference:
                stream.failures.add("model", "command %d %s: %s" % (index, fields, difference))
    stream.finish()
    return dict(failures=stream.failures, depths=stream.depths, spacings=stream.spacings,
                row_spacings=stream.row_spacings, second_uses=stream.second_uses,
                lane_columns=stream.lane_columns, simulated_max=longest)


def run(lanes=3, fault=None, random_pairs=500, compare_model=True, jobs=4, every=1):
    started = time.time()
    classes = step_classes()
    failures = Failures()

    # slot counts of every pair of classes
    keys = sorted(classes, key=lambda key: classes[key])
    table = numpy.array(keys, dtype=numpy.int64)
    smallest_step = numpy.array([classes[key][0] for key in keys])
    heights = numpy.array([window_height(step) for step in smallest_step])
    left, right = numpy.meshgrid(numpy.arange(len(keys)), numpy.arange(len(keys)),
                                 indexing="ij")
    left = left.ravel()
    right = right.ravel()
    slots = pair_slot_counts(table[left], table[right], heights[left], heights[right])
    single = pair_slot_counts(table, table, heights, heights)
    unit_index = keys.index(first_rows(UNIT_STEP, 0))
    double_index = keys.index(first_rows(STEP_HIGH, 0))
    upto_unit = (smallest_step[left] <= UNIT_STEP) & (smallest_step[right] <= UNIT_STEP)
    figures = dict(
        classes=len(keys),
        pairs=len(left),
        unit=int(pair_cycles(slots[unit_index * len(keys) + unit_index], lanes)),
        double=int(pair_cycles(slots[double_index * len(keys) + double_index], lanes)),
        upto_unit=int(pair_cycles(slots[upto_unit].max(), lanes)),
        any_pair=int(pair_cycles(slots.max(), lanes)),
        slots_upto_unit=int(slots[upto_unit].max()),
        slots_any=int(slots.max()),
        single_max=int(single.max()),
    )
    unit_limit, double_limit = CYCLE_LIMITS[lanes]
    if max(figures["unit"], figures["upto_unit"]) > unit_limit:
        failures.add("cycles", "%d cycles at steps up to 1024" % figures["upto_unit"])
    if max(figures["double"], figures["any_pair"]) > double_limit:
        failures.add("cycles", "%d cycles for some pair of steps" % figures["any_pair"])

    # taps of every horizontal step and fraction
    figures["tap_offsets"] = check_horizontal_taps(failures)

    # cycle simulation, the sweep cut into streams that run side by side
    commands = [(command, command_fields(classes, command))
                for command in sweep_commands(classes, random_pairs=random_pairs)[::every]]
    size = -(-len(commands) // jobs)
    chunks = [(commands[i:i + size], i, lanes, fault, compare_model)
              for i in range(0, len(commands), size)]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(simulate_chunk, chunks)
    totals = dict(depths=collections.Counter(), spacings=collections.Counter(),
                  row_spacings=collections.Counter(), second_uses=0, lane_columns=set(),
                  simulated_max=0)
    for result in results:
        for kind, count in result["failures"].count.items():
            failures.count[kind] += count
        failures.examples.extend(result["failures"].examples)
        for key in ("depths", "spacings", "row_spacings"):
            totals[key].update(result[key])
        totals["second_uses"] += result["second_uses"]
        totals["lane_columns"] |= result["lane_columns"]
        totals["simulated_max"] = max(totals["simulated_max"], result["simulated_max"])
    figures["simulated_max"] = totals["simulated_max"]

    # output port behind sub-blocks of both references at the unit and the 2x step
    port = {}
    for step in (UNIT_STEP, STEP_HIGH):
        rows = first_rows(step, 0)
        stream = Stream(lanes, fault)
        record = stream.subblock(0, {0: (rows, window_height(step)),
                                     1: (rows, window_height(step))})
        port[step] = port_table([record])

    figures.update(
        commands=len(commands),
        depths=dict(totals["depths"]),
        spacings=dict(totals["spacings"]),
        row_spacings=dict(totals["row_spacings"]),
        second_uses=totals["second_uses"],
        lane_columns=len(totals["lane_columns"]),
        port_unit=port[UNIT_STEP],
        port_double=port[STEP_HIGH],
        seconds=time.time() - started,
    )
    for table_name in ("port_unit", "port_double"):
        for name, cycles, largest, lost in figures[table_name]:
            if lost:
                failures.add("skid", "%s, ready %s: %d beats pushed into a full buffer"
                             % (table_name, name, lost))
    return figures, failures


def print_figures(figures, failures, lanes):
    print("lanes %d" % lanes)
    print("classes of vertical step and fraction: %d, pairs: %d"
          % (figures["classes"], figures["pairs"]))
    print("slots: at most %d for steps up to 1024, %d for any pair (one reference: %d)"
          % (figures["slots_upto_unit"], figures["slots_any"], figures["single_max"]))
    print("cycles per sub-block: unit step %d, steps up to 1024 at most %d, 2x step %d, "
          "any pair at most %d" % (figures["unit"], figures["upto_unit"], figures["double"],
                                   figures["any_pair"]))
    print("tap offsets in a segment: %d to %d" % figures["tap_offsets"])
    print("simulated sub-blocks: %d, longest %d cycles" % (figures["commands"],
                                                         figures["simulated_max"]))
    print("beat depth (read to pred_data): %s" % ", ".join(
        "%d cycles x %d" % item for item in sorted(figures["depths"].items())))
    print("beat spacing: %s" % ", ".join(
        "%d x %d" % item for item in sorted(figures["spacings"].items())[:6]))
    print("spacing within a row: %s" % ", ".join(
        "%s x %d" % item for item in sorted(figures["row_spacings"].items())))
    print("lane taps from the second segment: %d, (lane, reference, column) seen: %d"
          % (figures["second_uses"], figures["lane_columns"]))
    for table_name, title in (("port_unit", "unit step"), ("port_double", "2x step")):
        print("ready pattern, cycles per sub-block at the %s, largest occupancy, lost" % title)
        for name, cycles, largest, lost in figures[table_name]:
            print("  %-16s %6.1f %d %d" % (name, cycles, largest, lost))
    print("time %.1f s" % figures["seconds"])
    if failures:
        for kind, count in sorted(failures.count.items()):
            print("FAIL %s: %d" % (kind, count))
        for example in failures.examples:
            print("  " + example)
        print("SCHEDULE FAIL")
    else:
        print("SCHEDULE PASS")


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3, choices=(2, 3))
    parser.add_argument("--fault", choices=FAULTS)
    parser.add_argument("--random-pairs", type=int, default=500)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args(arguments)
    figures, failures = run(options.lanes, options.fault, options.random_pairs,
                            jobs=options.jobs)
    print_figures(figures, failures, options.lanes)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
