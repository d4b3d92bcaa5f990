#!/usr/bin/env python3
"""Reference model of the spmv_tile fabric stream and its row results."""

import argparse
import sys

BEAT_BITS = 512
GROUP_BITS = 128
LANES = 4
NONZEROS = 4
COLUMNS = 2048
QUADS = COLUMNS // 4
MAX_GROUPS = 128
SUM_BITS = 48
SUM_MASK = (1 << SUM_BITS) - 1
SUM_LIMIT = 1 << 47

KIND_MATRIX = 0b00
KIND_XLOAD = 0b01

SLOT_VALID = 1 << 63
SLOT_ACC_ERROR = 1 << 61
SLOT_UNCORRECTABLE = 1 << 60
SLOT_REPLAYED = 1 << 59

RULE_NAMES = {
    1: "a row's lane is row[1:0]",
    2: "a row's groups are consecutive in its lane and end with row end",
    3: "at most 128 groups of a row in one block",
    4: "every column named in a block is loaded in that block",
    5: "a row is opened by its first block and closed by its last block",
    6: "a row's sum stays below 2^47 in magnitude",
}


class StreamRuleError(ValueError):
    """A stream the specification leaves undefined; rule is None for an undefined encoding."""

    def __init__(self, rule, text):
        self.rule = rule
        if rule is None:
            super().__init__("undefined encoding: %s" % text)
        else:
            super().__init__("stream rule %d (%s): %s" % (rule, RULE_NAMES[rule], text))


# residues

def residue(value):
    return value % 15


def pattern_residue(pattern, width):
    """Residue of a two's complement pattern: its 4-bit digits summed, less the sign bit."""
    digits = 0
    for shift in range(0, width, 4):
        digits += (pattern >> shift) & 0xF
    sign = (pattern >> (width - 1)) & 1
    return (digits - sign) % 15


def signed(pattern, width):
    if pattern >> (width - 1):
        return pattern - (1 << width)
    return pattern


def bank_of(column):
    return (column & 7) ^ ((column >> 3) & 7)


# field coding

def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


class Group:
    def __init__(self, kind, row, row_end, first, last, mask, columns, mantissas):
        self.kind = kind
        self.row = row
        self.row_end = row_end
        self.first = first
        self.last = last
        self.mask = mask
        self.columns = list(columns)
        self.mantissas = list(mantissas)

    def nonzeros(self):
        return [(self.columns[j], self.mantissas[j]) for j in range(NONZEROS) if self.mask >> j & 1]

    def no_work(self):
        return self.kind & 2 or (self.kind == KIND_MATRIX and self.mask == 0 and not self.row_end)


def decode_group(word):
    columns = []
    mantissas = []
    for j in range(NONZEROS):
        base = 20 + 27 * j
        columns.append(field(word, base, 11))
        mantissas.append(signed(field(word, base + 11, 16), 16))
    return Group(kind=field(word, 0, 2),
                 row=field(word, 2, 11),
                 row_end=field(word, 13, 1),
                 first=field(word, 14, 1),
                 last=field(word, 15, 1),
                 mask=field(word, 16, 4),
                 columns=columns,
                 mantissas=mantissas)


def encode_group(row, nonzeros, row_end=0, first=0, last=0, mask=None):
    """Matrix group word from up to four (column, mantissa) pairs, in slots 0 upward."""
    if len(nonzeros) > NONZEROS:
        raise ValueError("a group holds at most four nonzeros")
    slots = list(nonzeros) + [(0, 0)] * (NONZEROS - len(nonzeros))
    if mask is None:
        mask = (1 << len(nonzeros)) - 1
    word = KIND_MATRIX | (row & 0x7FF) << 2 | (row_end & 1) << 13 | (first & 1) << 14
    word |= (last & 1) << 15 | (mask & 0xF) << 16
    for j, (column, mantissa) in enumerate(slots):
        base = 20 + 27 * j
        word |= (column & 0x7FF) << base | (mantissa & 0xFFFF) << (base + 11)
    return word


def encode_xload_beat(quad, mantissas):
    word = KIND_XLOAD | (quad & 0x1FF) << 2
    for j, mantissa in enumerate(mantissas):
        word |= (mantissa & 0xFFFF) << (16 + 16 * j)
    return word


def decode_xload_beat(beat):
    group = field(beat, 0, GROUP_BITS)
    quad = field(group, 2, 9)
    return quad, [signed(field(group, 16 + 16 * j, 16), 16) for j in range(4)]


def xload_word(quad, mantissas):
    """The x-load word that the top sends into every lane stream."""
    word = KIND_XLOAD | (quad & 0x1FF) << 2
    for j, mantissa in enumerate(mantissas):
        entry = (mantissa & 0xFFFF) | residue(mantissa) << 16
        word |= entry << (16 + 20 * j)
    return word


def decode_xload_word(word):
    entries = []
    for j in range(4):
        entry = field(word, 16 + 20 * j, 20)
        entries.append((signed(entry & 0xFFFF, 16), entry >> 16))
    return field(word, 2, 9), entries


def beat_of_groups(groups):
    beat = 0
    for k, word in enumerate(groups):
        beat |= (word & ((1 << GROUP_BITS) - 1)) << (GROUP_BITS * k)
    return beat


def lane_group(beat, lane):
    return field(beat, GROUP_BITS * lane, GROUP_BITS)


def is_xload_beat(beat):
    return field(beat, 0, 2) == KIND_XLOAD


def slot(row, total, replayed, acc_error, uncorrectable=0):
    word = SLOT_VALID | (total & SUM_MASK) | (row & 0x7FF) << 48
    if replayed:
        word |= SLOT_REPLAYED
    if uncorrectable:
        word |= SLOT_UNCORRECTABLE
    if acc_error:
        word |= SLOT_ACC_ERROR
    return word


def partition_result(total, row, first, last, replayed, uncorrectable=0):
    """The 67-bit word that a partition puts on res_data."""
    word = (total & SUM_MASK) | pattern_residue(total & SUM_MASK, SUM_BITS) << 48
    word |= (row & 0x7FF) << 52 | (first & 1) << 63 | (last & 1) << 64
    word |= (replayed & 1) << 65 | (uncorrectable & 1) << 66
    return word


class InjectionCount:
    """A residue-error injection count, loaded at given check numbers."""

    def __init__(self, schedule):
        self.loads = {}
        for check, attempts in schedule:
            if not 0 <= attempts <= 15:
                raise ValueError("injection attempts are 0 to 15")
            self.loads[check] = attempts
        self.count = 0
        self.checks = 0

    def check_fails(self):
        if self.checks in self.loads:
            self.count = self.loads[self.checks]
        self.checks += 1
        if self.count:
            self.count -= 1
            return True
        return False


class RowRun:
    def __init__(self, row):
        self.row = row
        self.groups = 0
        self.total = 0
        self.predicted = 0
        self.nonzeros = 0


class Accumulated:
    def __init__(self, row, first_block):
        self.row = row
        self.first_block = first_block
        self.total = 0
        self.residue = 0
        self.replayed = 0
        self.uncorrectable = 0


class SpmvModel:
    """Stream model of the tile.

    lane_injections holds (lane, check, attempts): lane's injection count is
    set to attempts just before that partition's check number check, counted
    from 0 over every check of the partition, replays included.
    acc_injections holds (check, attempts) for the top's last-block checks,
    counted from 0 in the order in which the model finishes rows.  Between
    lanes that order is free in the tile, so a bench should arm the
    accumulator only where the next last-block check is unambiguous.

    uncorrectable_rows selects the partition's ECO release, in which a row
    that fails its check a second time is sent with the uncorrectable bit
    instead of being replayed again.  The default is the frozen release.
    """

    def __init__(self, lane_injections=(), acc_injections=(), uncorrectable_rows=False):
        self.uncorrectable_rows = uncorrectable_rows
        schedules = {lane: [] for lane in range(LANES)}
        for lane, check, attempts in lane_injections:
            schedules[lane].append((check, attempts))
        self.lane_counts = [InjectionCount(schedules[lane]) for lane in range(LANES)]
        self.acc_count = InjectionCount(acc_injections)

        self.x = [None] * COLUMNS
        self.loaded = set()
        self.block = 0
        self.block_has_data = False
        self.runs = [None] * LANES
        self.closed_in_block = set()
        self.open_rows = {}

        self.beats = 0
        self.xloads = 0
        self.replays = 0
        self.slots = []
        self.partition_results = [[] for _ in range(LANES)]

    # stream input

    def beat(self, beat):
        if is_xload_beat(beat):
            self._xload(beat)
        else:
            self._data(beat)
        self.beats += 1

    def run(self, beats):
        for beat in beats:
            self.beat(beat)
        self.finish()
        return self.slots

    def finish(self, require_closed=True):
        self._end_block()
        if require_closed and self.open_rows:
            rows = sorted(self.open_rows)
            raise StreamRuleError(5, "row %d was opened in block %d and never closed (%d open)"
                                  % (rows[0], self.open_rows[rows[0]].first_block, len(rows)))

    # x loads

    def _xload(self, beat):
        if self.block_has_data:
            self._end_block()
            self.block += 1
            self.loaded = set()
            self.block_has_data = False
        quad, mantissas = decode_xload_beat(beat)
        for j, mantissa in enumerate(mantissas):
            self.x[4 * quad + j] = mantissa
            self.loaded.add(4 * quad + j)
        self.xloads += 1

    def _end_block(self):
        for lane, run in enumerate(self.runs):
            if run is not None:
                raise StreamRuleError(2, "row %d in lane %d has no row-end group in block %d"
                                      % (run.row, lane, self.block))
        self.closed_in_block = set()

    # data beats

    def _data(self, beat):
        self.block_has_data = True
        for lane in range(LANES):
            group = decode_group(lane_group(beat, lane))
            if group.kind == KIND_XLOAD:
                raise StreamRuleError(None, "beat %d lane group %d has kind 01 in a data beat"
                                      % (self.beats, lane))
            if group.no_work():
                continue
            self._group(lane, group)

    def _group(self, lane, group):
        row = group.row
        where = "beat %d, block %d" % (self.beats, self.block)
        if row & 3 != lane:
            raise StreamRuleError(1, "row %d arrives in lane %d (%s)" % (row, lane, where))

        run = self.runs[lane]
        if run is not None and run.row != row:
            raise StreamRuleError(2, "row %d interrupts row %d in lane %d (%s)"
                                  % (row, run.row, lane, where))
        if run is None:
            if row in self.closed_in_block:
                raise StreamRuleError(2, "row %d appears again after its row end (%s)"
                                      % (row, where))
            run = RowRun(row)
            self.runs[lane] = run

        run.groups += 1
        if run.groups > MAX_GROUPS:
            raise StreamRuleError(3, "row %d has more than %d groups (%s)"
                                  % (row, MAX_GROUPS, where))

        for column, mantissa in group.nonzeros():
            if column not in self.loaded:
                raise StreamRuleError(4, "row %d names column %d, not loaded in block %d (beat %d)"
                                      % (row, column, self.block, self.beats))
            value = self.x[column]
            run.total += mantissa * value
            run.predicted += residue(mantissa) * residue(value)
            run.nonzeros += 1

        if group.row_end:
            self.runs[lane] = None
            self.closed_in_block.add(row)
            self._row_end(lane, run, group.first, group.last, where)

    # partition check and replay

    def _row_end(self, lane, run, first, last, where):
        row = run.row
        if abs(run.total) >= SUM_LIMIT:
            raise StreamRuleError(6, "row %d has a partial sum of %d (%s)" % (row, run.total, where))

        if first and row in self.open_rows:
            raise StreamRuleError(5, "row %d opened again in block %d before its last block (%s)"
                                  % (row, self.block, where))
        if not first and row not in self.open_rows:
            raise StreamRuleError(5, "row %d in block %d without its first block (%s)"
                                  % (row, self.block, where))

        total = run.total & SUM_MASK
        checked = pattern_residue(total, SUM_BITS)
        predicted = run.predicted % 15
        if checked != predicted:
            raise AssertionError("model arithmetic: row %d residue %d, predicted %d"
                                 % (row, checked, predicted))
        replayed = 0
        uncorrectable = 0
        while self.lane_counts[lane].check_fails():
            if replayed and self.uncorrectable_rows:
                uncorrectable = 1
                break
            replayed = 1
            self.replays += 1
        self.partition_results[lane].append(
            partition_result(run.total, row, first, last, replayed, uncorrectable))

        # row accumulator
        if first:
            entry = Accumulated(row, self.block)
        else:
            entry = self.open_rows.pop(row)
        entry.total += run.total
        entry.residue = (entry.residue + checked) % 15
        entry.replayed |= replayed
        entry.uncorrectable |= uncorrectable
        if abs(entry.total) >= SUM_LIMIT:
            raise StreamRuleError(6, "row %d reaches a sum of %d (%s)" % (row, entry.total, where))

        if not last:
            self.open_rows[row] = entry
            return

        final = entry.total & SUM_MASK
        expected = entry.residue
        if self.acc_count.check_fails():
            expected = (expected + 1) % 15
        acc_error = int(pattern_residue(final, SUM_BITS) != expected)
        self.slots.append(slot(row, entry.total, entry.replayed, acc_error, entry.uncorrectable))

    # register counters that the stream fixes

    def counters(self):
        return {
            "ROWS": len(self.slots),
            "REPLAYS": self.replays,
            "ACC_ERRORS": sum(1 for word in self.slots if word & SLOT_ACC_ERROR),
            "UNCORRECTABLE": sum(1 for word in self.slots if word & SLOT_UNCORRECTABLE),
            "XLOADS": self.xloads,
        }


# hex files

def read_hex(path, bits=BEAT_BITS):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            value = int(text, 16)
            if value >> bits:
                raise ValueError("%s:%d is wider than %d bits" % (path, number, bits))
            values.append(value)
    return values


def hex_line(value, bits):
    return "%0*x" % (bits // 4, value)


def main(argv=None):
    parser = argparse.ArgumentParser(description="spmv_tile stream model")
    parser.add_argument("stream")
    parser.add_argument("--inject", action="append", default=[], metavar="LANE:CHECK:ATTEMPTS")
    parser.add_argument("--acc-inject", action="append", default=[], metavar="CHECK:ATTEMPTS")
    parser.add_argument("--partition", action="store_true",
                        help="print the partition results of each lane instead of the slots")
    parser.add_argument("--uncorrectable-rows", action="store_true",
                        help="the ECO release: a row that fails twice is sent as uncorrectable")
    args = parser.parse_args(argv)

    lane_injections = [tuple(int(part) for part in text.split(":")) for text in args.inject]
    acc_injections = [tuple(int(part) for part in text.split(":")) for text in args.acc_inject]
    model = SpmvModel(lane_injections, acc_injections, args.uncorrectable_rows)
    try:
        model.run(read_hex(args.stream))
    except StreamRuleError as error:
        print("rejected: %s" % error, file=sys.stderr)
        return 1

    if args.partition:
        for lane, results in enumerate(model.partition_results):
            for word in results:
                print("%d %s" % (lane, hex_line(word, 68)))
    else:
        for word in model.slots:
            print(hex_line(word, 64))
    for name, value in model.counters().items():
        print("%s %d" % (name, value), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
