#!/usr/bin/env python3
"""Reference model of uwb_acq, cycle accurate at the ports."""

import sys

import numpy as np

LANES = 16
BINS = 8
ROWS = 128
PRELOAD = 16
PASS_CYCLES = 128
CHOICE = 112
TAIL = 160
QUEUE_DEPTH = 1

# last advancing cycle of a pass's pending window, counted from its first address cycle
PENDING = PASS_CYCLES - 1 + TAIL
ERROR_MAX = 127

OUTCOME_DETECTED = 1
OUTCOME_NO_PREAMBLE = 2
OUTCOME_GRID_END = 3

TYPE_SAMPLE = 0
TYPE_WRITE = 1
TYPE_COMMIT = 2

FIELDS = {
    0x00: ("seed", 24),
    0x01: ("half_spacing", 16),
    0x02: ("length", 7),
    0x03: ("symbols", 8),
    0x04: ("lower", 24),
    0x05: ("upper", 24),
    0x06: ("shift", 5),
    0x07: ("bias", 24),
    0x08: ("report_every", 1),
}
CODE_ADDRESS = 0x10
CODE_WORDS = 16

QUARTER_SINE = (0, 12, 25, 37, 49, 60, 71, 81, 90, 98, 106, 112, 117, 122, 125, 126, 127)


def build_sine():
    table = []
    for k in range(64):
        quarter, index = divmod(k, 16)
        if quarter == 0:
            value = QUARTER_SINE[index]
        elif quarter == 1:
            value = QUARTER_SINE[16 - index]
        elif quarter == 2:
            value = -QUARTER_SINE[index]
        else:
            value = -QUARTER_SINE[16 - index]
        table.append(value)
    return np.array(table, dtype=np.int64)


SINE = build_sine()
COSINE = np.roll(SINE, -16)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def saturate_int(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def passes_for(length):
    return (length + LANES - 1) // LANES


# Contexts

class Context:
    def __init__(self):
        self.values = {name: 0 for name, _ in FIELDS.values()}
        self.code = [0] * CODE_WORDS

    def copy(self):
        other = Context()
        other.values = dict(self.values)
        other.code = list(self.code)
        return other

    def write(self, address, value):
        if address in FIELDS:
            name, bits = FIELDS[address]
            self.values[name] = value & ((1 << bits) - 1)
            return True
        if CODE_ADDRESS <= address < CODE_ADDRESS + CODE_WORDS:
            self.code[address - CODE_ADDRESS] = value & 0xFFFF
            return True
        return False

    def chips(self):
        chips = []
        for index in range(self.values["length"]):
            pair = (self.code[index // 8] >> (2 * (index % 8))) & 3
            chips.append({1: 1, 3: -1}.get(pair, 0))
        return np.array(chips, dtype=np.int64)

    def search_fields(self):
        return {
            "chips": self.chips(),
            "length": self.values["length"],
            "lower": signed(self.values["lower"], 24),
            "upper": signed(self.values["upper"], 24),
            "shift": self.values["shift"],
            "bias": self.values["bias"],
            "report_every": self.values["report_every"],
        }


# Datapath

class Block:
    def __init__(self, context, search_id, first, t_first):
        self.length = context.values["length"]
        self.symbols = context.values["symbols"]
        self.seed = context.values["seed"]
        self.half_spacing = context.values["half_spacing"]
        self.search_id = search_id
        self.first = first
        self.t_first = t_first
        self.t_last = None
        self.fields = None
        self.samples = []
        self.stale_rows = 0

    def count(self):
        return self.length * self.symbols

    def add(self, sample_i, sample_q):
        self.samples.append((sample_i, sample_q))
        return len(self.samples) == self.count()


def operands(block):
    """Broadcast operands of the closed bank, rows at or above L cleared."""
    length = block.length
    symbols = block.symbols
    data = np.array(block.samples, dtype=np.int64)
    sample_i = data[:, 0]
    sample_q = data[:, 1]
    number = np.arange(block.count(), dtype=np.int64)
    operand_i = np.zeros((ROWS, BINS), dtype=np.int64)
    operand_q = np.zeros((ROWS, BINS), dtype=np.int64)
    for b in range(BINS):
        step = (block.seed + (2 * b - 7) * block.half_spacing) % (1 << 24)
        index = ((number * step) % (1 << 24)) >> 18
        cosine = COSINE[index]
        sine = SINE[index]
        rotated_i = ((sample_i * cosine + sample_q * sine) >> 3).reshape(symbols, length)
        rotated_q = ((sample_q * cosine - sample_i * sine) >> 3).reshape(symbols, length)

        # symbol 0 is written without a read
        sum_i = saturate(rotated_i[0], 16)
        sum_q = saturate(rotated_q[0], 16)
        for symbol in range(1, symbols):
            sum_i = saturate(sum_i + rotated_i[symbol], 16)
            sum_q = saturate(sum_q + rotated_q[symbol], 16)
        operand_i[:length, b] = sum_i >> 4
        operand_q[:length, b] = sum_q >> 4
    return operand_i, operand_q


def correlate(operand_i, operand_q, chips, pass_index):
    """Lane sums A(d, b) of one pass, shape LANES x BINS."""
    length = len(chips)
    delays = pass_index * LANES + np.arange(LANES)
    positions = np.arange(ROWS)
    lane_chips = chips[(positions[None, :] - delays[:, None]) % length]
    sum_i = lane_chips[:, 0:1] * operand_i[0][None, :]
    sum_q = lane_chips[:, 0:1] * operand_q[0][None, :]
    for p in range(1, ROWS):
        sum_i = saturate(sum_i + lane_chips[:, p:p + 1] * operand_i[p][None, :], 19)
        sum_q = saturate(sum_q + lane_chips[:, p:p + 1] * operand_q[p][None, :], 19)
    return sum_i, sum_q


# Search side

class PassRun:
    def __init__(self, grid, index, start, reason, alive_flag):
        self.grid = grid
        self.index = index
        self.start = start
        self.reason = reason
        self.alive_flag = alive_flag
        self.alive = None


class Grid:
    def __init__(self, number, block, t_close, bank):
        self.number = number
        self.block = block
        self.fields = block.fields
        self.t_close = t_close
        self.bank = bank
        self.g = None
        self.g_zero_cycle = None
        self.runs = []
        self.next_pass = None
        self.last_address = None
        self.read_end = None
        self.cancelled = False
        self.finished = False
        self.operand_i = None
        self.operand_q = None
        self.alive_cells = 0
        self.upper_cells = 0
        self.upper_first = None
        self.largest = None
        self.stall_in_pass = False

    def passes(self):
        return passes_for(self.fields["length"])

    def live(self):
        return not (self.cancelled or self.finished)


class Report:
    def __init__(self, delay, bin_index, statistic, status, grid, t_write):
        self.delay = delay
        self.bin = bin_index
        self.statistic = statistic & 0xFFFFFFFF
        self.status = status
        self.grid = grid
        self.t_last = grid.block.t_last
        self.t_write = t_write
        self.t_report = -1
        self.t_offer = None
        self.t_take = None
        self.stalls = None

    @property
    def outcome(self):
        return self.status & 3

    @property
    def passes(self):
        return (self.status >> 5) & 15

    @property
    def errors(self):
        return self.status >> 9

    @property
    def discard(self):
        return (self.status >> 2) & 1

    @property
    def search_id(self):
        return (self.status >> 3) & 3

    def line(self):
        return "P %d %d %08x %04x %d %d" % (
            self.delay, self.bin, self.statistic, self.status, self.t_last, self.t_report)


class Engine:
    def __init__(self):
        self.events = []
        self.statistic = {}
        self.grid_count = 0
        self.ready_register = 0
        self.bank_rows = [0, 0]
        self.history = []
        self.reset_state()

    def reset_state(self):
        # rx side and contexts
        self.shadow = Context()
        self.active = Context()
        self.locked = False
        self.swap_requested = False
        self.search_id = 0
        self.searching = False
        self.block = None
        self.carried_first = None
        self.last_accepted = None
        self.completed = None
        self.last_sample_previous = False
        self.word_error = 0
        self.open_bank = 0

        # search side
        self.advance = 0
        self.advancing_index = 0
        self.grids = []
        self.runs = []
        self.alive = [False] * 8
        self.pass_start = {}
        self.ended = None

        # report side
        self.queue = []
        self.error_count = 0
        self.discard_flag = 0

    def log(self, t, kind, **info):
        info["t"] = t
        info["kind"] = kind
        self.events.append(info)

    # cycle

    def cycle(self, t, in_reset, word, ready):
        valid = len(self.queue) > 0
        take = valid and ready == 1

        # A report offered in the first reset cycle is not taken here. The vectors keep
        # report_ready low there, because the interface leaves that edge open.
        if in_reset:
            if take:
                self.log(t, "take_in_reset")
            if self.queue or self.grids or self.block:
                self.log(t, "reset", dropped=len(self.queue), grids=len(self.live_grids()))
            for grid in self.live_grids():
                grid.cancelled = True
            self.reset_state()
            self.ready_register = ready
            return

        # advance for the next cycle
        report_stall = valid and self.ready_register == 0
        buffer_idle = not self.live_grids() and not self.last_sample_previous
        next_advance = 0 if (report_stall or buffer_idle) else 1

        # block close, from the state in this cycle
        discarded = False
        if self.completed is not None and self.completed.t_last == t - 1:
            discarded = self.close(t, self.completed)
            self.completed = None

        # search side
        written = None
        if self.advance:
            written = self.advance_search(t)
        else:
            reading = self.reading_grid()
            if reading is not None and reading.g is not None and reading.g >= PRELOAD:
                reading.stall_in_pass = True

        # rx side
        new_errors = self.word_error
        self.word_error = 0
        completed_now = False
        if word is not None:
            completed_now = self.take_word(t, word)

        # counters carried by reports
        if written is not None:
            report = self.make_report(written, t)
            self.error_count = min(ERROR_MAX, new_errors)
            self.discard_flag = 1 if discarded else 0
        else:
            report = None
            self.error_count = min(ERROR_MAX, self.error_count + new_errors)
            self.discard_flag |= 1 if discarded else 0

        # report queue
        if take:
            taken = self.queue.pop(0)
            taken.t_take = t
            self.log(t, "take", grid=taken.grid.number)
            if self.queue and self.queue[0].t_offer is None:
                self.queue[0].t_offer = t + 1
        if report is not None:
            if not valid:
                report.t_report = t + 1
            self.queue.append(report)
            if len(self.queue) > QUEUE_DEPTH:
                raise AssertionError("report queue overflow at cycle %d" % t)
            if self.queue[0] is report:
                report.t_offer = t + 1
            self.log(t, "report", grid=written.number, outcome=report.outcome)
            self.reports.append(report)

        self.ready_register = ready
        self.advance = next_advance
        self.last_sample_previous = completed_now

    def live_grids(self):
        return [grid for grid in self.grids if grid.live()]

    def reading_grid(self):
        for grid in self.live_grids():
            if grid.read_end is None:
                return grid
        return None

    def busy(self, t):
        return any(grid.read_end is None or grid.read_end >= t for grid in self.grids)

    # close rules

    def close(self, t, block):
        if self.ended == block.search_id and not block.first:
            self.log(t, "skip", t_last=block.t_last, search=block.search_id)
            return False
        if self.busy(t):
            self.log(t, "discard", t_last=block.t_last, search=block.search_id, first=block.first)
            if block.first:
                self.carried_first = block.search_id
            return True
        if block.first and self.ended == block.search_id:
            self.ended = None
        grid = Grid(self.grid_count, block, t, self.open_bank)
        self.grid_count += 1
        grid.operand_i, grid.operand_q = operands(block)
        self.open_bank ^= 1
        self.grids.append(grid)
        self.history.append(grid)
        self.log(t, "close", grid=grid.number, t_last=block.t_last, search=block.search_id,
                 first=block.first, length=grid.fields["length"], bank=grid.bank)
        return False

    # search timeline

    def pending(self, index, now):
        start = self.pass_start.get(index)
        return start is not None and start <= now <= start + PENDING

    def choose(self, grid, after, now):
        for index in range(after + 1, grid.passes()):
            if grid.block.first:
                return index, "first"
            if self.alive[index]:
                return index, "alive"
            if self.pending(index, now):
                return index, "pending"
            self.log(self.time, "skip_pass", grid=grid.number, index=index)
        return None, None

    def advance_search(self, t):
        self.time = t
        now = self.advancing_index
        self.advancing_index += 1

        for grid in self.live_grids():
            if grid.read_end is not None:
                continue
            if grid.g is None:
                if t < grid.t_close + 1:
                    continue
                grid.g = 0
                grid.g_zero_cycle = t
                grid.next_pass = self.choose(grid, -1, now)
                if grid.next_pass[0] is None:
                    raise AssertionError("grid %d has no pass to run at cycle %d" % (grid.number, t))
                continue
            grid.g += 1
            if grid.g < PRELOAD:
                continue
            run_number, position = divmod(grid.g - PRELOAD, PASS_CYCLES)
            if position == 0:
                index, reason = grid.next_pass
                run = PassRun(grid, index, now, reason, self.alive[index])
                grid.runs.append(run)
                self.runs.append(run)
                self.pass_start[index] = now
                self.log(t, "pass", grid=grid.number, index=index, reason=reason, run=run_number)
            if position == CHOICE:
                grid.next_pass = self.choose(grid, grid.runs[-1].index, now)
                if grid.next_pass[0] is None:
                    grid.last_address = grid.g - CHOICE + PASS_CYCLES - 1
            if grid.last_address == grid.g:
                grid.read_end = t

        # drains that end at this edge
        written = None
        for run in list(self.runs):
            if run.start + PENDING != now:
                continue
            self.runs.remove(run)
            grid = run.grid
            if not grid.live():
                continue
            self.drain(grid, run)
            if run is grid.runs[-1] and grid.read_end is not None:
                written = self.decide(t, grid)
        return written

    # detector

    def drain(self, grid, run):
        fields = grid.fields
        length = fields["length"]
        fresh = grid.block.first
        sum_i, sum_q = correlate(grid.operand_i, grid.operand_q, fields["chips"], run.index)
        alive = False
        for lane in range(LANES):
            delay = run.index * LANES + lane
            if delay >= length:
                continue
            for b in range(BINS):
                energy = int(sum_i[lane, b]) ** 2 + int(sum_q[lane, b]) ** 2
                update = (energy >> fields["shift"]) - fields["bias"]
                if fresh:
                    value = saturate_int(update, 32)
                    self.statistic[(delay, b)] = value
                else:
                    if (delay, b) not in self.statistic:
                        raise AssertionError("cell (%d, %d) read before written" % (delay, b))
                    value = self.statistic[(delay, b)]
                    if value >= fields["lower"]:
                        value = saturate_int(value + update, 32)
                        self.statistic[(delay, b)] = value
                if value >= fields["lower"]:
                    alive = True
                    grid.alive_cells += 1
                    if value >= fields["upper"]:
                        grid.upper_cells = min(2, grid.upper_cells + 1)
                        if grid.upper_first is None:
                            grid.upper_first = (delay, b, value)
                    if grid.largest is None or value > grid.largest[2]:
                        grid.largest = (delay, b, value)
        run.alive = alive
        self.alive[run.index] = alive

    def decide(self, t, grid):
        grid.finished = True
        if grid.upper_cells == 1:
            grid.result = (OUTCOME_DETECTED,) + grid.upper_first
        elif grid.alive_cells == 0:
            grid.result = (OUTCOME_NO_PREAMBLE, 0, 0, 0)
        elif grid.fields["report_every"]:
            grid.result = (OUTCOME_GRID_END,) + grid.largest
        else:
            grid.result = None
        self.log(t, "decision", grid=grid.number, result=grid.result, search=grid.block.search_id,
                 passes=len(grid.runs))

        # A block of the same search that closes in this cycle is already a grid here, so it is
        # cancelled too and no grid of an ended search survives.
        if grid.result is not None and grid.result[0] in (OUTCOME_DETECTED, OUTCOME_NO_PREAMBLE):
            search = grid.block.search_id
            self.ended = search
            for other in self.live_grids():
                if other.block.search_id == search:
                    other.cancelled = True
                    if other.read_end is None:
                        other.read_end = t
                    self.log(t, "cancel", grid=other.number, search=search)
        return grid if grid.result is not None else None

    def make_report(self, grid, t):
        outcome, delay, bin_index, statistic = grid.result
        status = (outcome | (self.discard_flag << 2) | (grid.block.search_id << 3)
                  | (len(grid.runs) << 5) | (self.error_count << 9))
        return Report(delay, bin_index, statistic, status, grid, t)

    # rx front end

    def error(self, t, kind):
        self.word_error = 1
        self.log(t, "error", error=kind)

    def take_word(self, t, word):
        kind = word >> 30
        if kind == TYPE_SAMPLE:
            return self.take_sample(t, word)
        if kind == TYPE_WRITE:
            if self.locked:
                self.error(t, "locked")
            elif not self.shadow.write((word >> 24) & 0x3F, word & 0xFFFFFF):
                self.error(t, "address")
            return False
        if kind == TYPE_COMMIT:
            if self.locked:
                self.error(t, "locked")
            elif self.shadow.values["length"] == 0 or self.shadow.values["symbols"] == 0:
                self.error(t, "empty_commit")
            else:
                self.locked = True
                self.swap_requested = True
                self.log(t, "commit")
            return False
        self.error(t, "reserved")
        return False

    def take_sample(self, t, word):
        flagged = (word >> 29) & 1
        sample_i = signed(word >> 8, 8)
        sample_q = signed(word, 8)
        if self.last_accepted == t - 1:
            self.error(t, "spacing")
            return False

        # swap at the flagged sample
        first = False
        if flagged and self.swap_requested:
            self.active = self.shadow.copy()
            self.search_id = (self.search_id + 1) % 4
            self.searching = True
            self.locked = False
            self.swap_requested = False
            self.carried_first = None
            first = True
            self.log(t, "swap", search=self.search_id, length=self.active.values["length"])
        if not self.searching:
            self.log(t, "ignored")
            return False

        # block framing
        if flagged:
            if self.block is not None:
                self.error(t, "abandoned")
                self.log(t, "abandon", search=self.block.search_id, first=self.block.first)
                self.written_rows(self.block)
                if self.block.first:
                    first = True
            if self.carried_first == self.search_id:
                first = True
            self.carried_first = None
            self.block = Block(self.active, self.search_id, first, t)
            self.block.stale_rows = self.bank_rows[self.open_bank]
        elif self.block is None:
            self.error(t, "framing")
            return False

        # block completion
        self.last_accepted = t
        if not self.block.add(sample_i, sample_q):
            return False
        block = self.block
        block.t_last = t
        self.written_rows(block)
        block.fields = self.active.search_fields()
        self.completed = block
        self.block = None
        self.log(t, "complete", search=block.search_id, first=block.first, length=block.length)
        return True

    def written_rows(self, block):
        rows = min(len(block.samples), block.length)
        self.bank_rows[self.open_bank] = max(self.bank_rows[self.open_bank], rows)

    def run(self, stimulus):
        self.reports = []
        self.advance_trace = []
        reset_levels = stimulus.levels(stimulus.reset_levels, 0)
        ready_levels = stimulus.levels(stimulus.ready_levels, 0)
        for t in range(stimulus.end + 1):
            in_reset = t < 2 or reset_levels[t - 2] == 0
            self.advance_trace.append(self.advance)
            self.cycle(t, in_reset, stimulus.words.get(t), ready_levels[t])
        for report in self.reports:
            if report.t_report >= 0:
                stalled = self.advance_trace[report.t_last + 2:report.t_report]
                report.stalls = stalled.count(0)
        return self.reports


# Stimulus files

class Stimulus:
    def __init__(self):
        self.reset_levels = {}
        self.words = {}
        self.ready_levels = {}
        self.end = 0

    def levels(self, changes, default):
        values = []
        level = default
        for t in range(self.end + 1):
            level = changes.get(t, level)
            values.append(level)
        return values

    @classmethod
    def read(cls, path):
        stimulus = cls()
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "L":
                    stimulus.reset_levels[int(fields[1])] = int(fields[2])
                elif fields[0] == "R":
                    stimulus.ready_levels[int(fields[1])] = int(fields[2])
                elif fields[0] == "W":
                    stimulus.words[int(fields[1])] = int(fields[2], 16)
                elif fields[0] == "E":
                    stimulus.end = int(fields[1])
        return stimulus

    def lines(self):
        entries = []
        for t, level in self.reset_levels.items():
            entries.append((t, 0, "L %d %d" % (t, level)))
        for t, level in self.ready_levels.items():
            entries.append((t, 1, "R %d %d" % (t, level)))
        for t, word in self.words.items():
            entries.append((t, 2, "W %d %08x" % (t, word)))
        entries.sort()
        return [text for _, _, text in entries] + ["E %d" % self.end]


def simulate(stimulus):
    engine = Engine()
    reports = engine.run(stimulus)
    return reports, engine


def main(arguments):
    if len(arguments) != 1:
        print("usage: uwb_acq_model.py NAME.in", file=sys.stderr)
        return 2
    reports, _ = simulate(Stimulus.read(arguments[0]))
    for report in reports:
        if report.t_take is not None:
            print(report.line())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
