# ------------------------------------------------------------
# detector_model.py : cycle-level reference model of the detector
# ------------------------------------------------------------

# ------------------------------------------------------------
# Register map
# ------------------------------------------------------------

ADDR_CTRL         = 0x04
ADDR_STATUS       = 0x05
ADDR_DROPS        = 0x06
ADDR_TURN_SAMPLES = 0x08
ADDR_FIELD_TURNS  = 0x09
ADDR_GRID_COLS    = 0x0A
ADDR_ARC_START    = 0x0B
ADDR_ARC_STEP     = 0x0C
ADDR_RAD_START    = 0x0D
ADDR_RAD_STEP     = 0x0E
ADDR_NOISE_INIT   = 0x0F
ADDR_NOISE_SHIFT  = 0x10
ADDR_THR_MULT     = 0x11
ADDR_PIT_COEF0    = 0x20
ADDR_BUMP_COEF0   = 0x24

# address: (name, width, reset value)
HOLDING_REGISTERS = {
    ADDR_TURN_SAMPLES: ("turn_samples", 12, 2048),
    ADDR_FIELD_TURNS:  ("field_turns",  14, 8192),
    ADDR_GRID_COLS:    ("grid_cols",    12, 2048),
    ADDR_ARC_START:    ("arc_start",    28, 0x0008000),
    ADDR_ARC_STEP:     ("arc_step",     20, 0x10000),
    ADDR_RAD_START:    ("rad_start",    16, 0x8000),
    ADDR_RAD_STEP:     ("rad_step",     16, 0),
    ADDR_NOISE_INIT:   ("noise_init",   16, 0x0100),
    ADDR_NOISE_SHIFT:  ("noise_shift",  3,  3),
    ADDR_THR_MULT:     ("thr_mult",     12, 0x050),
}

# ------------------------------------------------------------
# STATUS bits
# ------------------------------------------------------------

STATUS_COMMIT_PENDING = 1 << 0
STATUS_SHORT_ROW      = 1 << 1
STATUS_LONG_TURN      = 1 << 2
STATUS_STEP_ERROR     = 1 << 3
STATUS_FIELD_OVERRUN  = 1 << 4
STATUS_DROP           = 1 << 5
STATUS_IN_FIELD       = 1 << 6
STATUS_STICKY         = 0x3E

# ------------------------------------------------------------
# Stimulus word fields
# ------------------------------------------------------------

STIM_DATA_MASK = 0xFFF
STIM_VALID     = 1 << 12
STIM_SOT       = 1 << 13
STIM_SOF       = 1 << 14
STIM_READY     = 1 << 15
STIM_REGS      = 1 << 16
STIM_LAST      = 1 << 17

# ------------------------------------------------------------
# Pipeline and FIFO figures
# ------------------------------------------------------------

LATENCY          = 14
FIFO_DEPTH       = 16
AHEAD_LIMIT      = 9
AHEAD_LIMIT_HELD = 15
MAGNITUDE_MAX    = (1 << 22) - 1
ARC_STEP_MIN     = 0x10000

KERNEL_PIT  = 0
KERNEL_BUMP = 1


def coefficient_count(kcols):
    return 3 * ((kcols - 1) // 2 + 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


# ------------------------------------------------------------
# Arithmetic of one pixel, one noise update, one record
# ------------------------------------------------------------

def interpolate(previous_pair, current_pair, arc, weight):
    f = (arc >> 8) & 0xFF
    g = (weight >> 8) & 0xFF
    arc_previous = (256 - f) * previous_pair[0] + f * previous_pair[1]
    arc_current = (256 - f) * current_pair[0] + f * current_pair[1]
    total = (256 - g) * arc_previous + g * arc_current
    pixel = (total + 32768) >> 16
    assert arc_previous < (1 << 20) and arc_current < (1 << 20)
    assert total < (1 << 28) and pixel <= 4095
    return pixel


def noise_update(pixel, above, above_two, row, old_state, shift):
    # above_two is None on row 1, where the mean uses row r-1 twice
    if row == 1:
        mean_twice = 2 * above
    else:
        mean_twice = above + above_two
    deviation = 8 * abs(2 * pixel - mean_twice)
    assert deviation < (1 << 16)
    state = old_state + ((deviation - old_state) >> shift)
    assert 0 <= state < (1 << 16)
    return state


def kernel_response(window, coefficients, h):
    # window[a_offset + 2][b_offset + h] holds the pixel at that offset
    response = 0
    for a in range(3):
        for b in range(h + 1):
            rows = {2 - a, 2 + a}
            columns = {h - b, h + b}
            folded = sum(window[x][y] for x in rows for y in columns)
            response += coefficients[a * (h + 1) + b] * folded
    assert -(1 << 25) <= response < (1 << 25)
    return response


def threshold_test(response, noise, thr_mult):
    threshold = thr_mult * noise
    if 256 * response > threshold:
        return 1
    if -256 * response > threshold:
        return 0
    return None


def pack_record(row, column, kernel, positive, magnitude, noise):
    magnitude = min(magnitude, MAGNITUDE_MAX)
    return ((row & 0x1FFF) << 51
            | (column & 0x7FF) << 40
            | (kernel & 1) << 39
            | (positive & 1) << 38
            | magnitude << 16
            | (noise & 0xFFFF))


def unpack_record(word):
    return {
        "row":       (word >> 51) & 0x1FFF,
        "column":    (word >> 40) & 0x7FF,
        "kernel":    (word >> 39) & 1,
        "positive":  (word >> 38) & 1,
        "magnitude": (word >> 16) & MAGNITUDE_MAX,
        "noise":     word & 0xFFFF,
    }


# ------------------------------------------------------------
# Configuration registers
# ------------------------------------------------------------

class ActiveConfig:
    def __init__(self, values, kcols):
        self.__dict__.update(values)
        self.h = (kcols - 1) // 2
        count = coefficient_count(kcols)
        self.pit = [signed(values["pit_bytes"] >> (8 * k), 8) for k in range(count)]
        self.bump = [signed(values["bump_bytes"] >> (8 * k), 8) for k in range(count)]
        self.step = max(self.arc_step, ARC_STEP_MIN)
        self.rad_increment = signed(self.rad_step, 16)


class RegisterFile:
    def __init__(self, kcols):
        self.kcols = kcols
        self.coef_mask = (1 << (8 * coefficient_count(kcols))) - 1
        self.holding = {}
        for address, (name, width, reset) in HOLDING_REGISTERS.items():
            self.holding[name] = reset
        self.holding["pit_bytes"] = 0
        self.holding["bump_bytes"] = 0
        self.status = 0
        self.drops = 0
        self.active = ActiveConfig(dict(self.holding), kcols)

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == ADDR_CTRL:
            if data & 1:
                self.status |= STATUS_COMMIT_PENDING
        elif address == ADDR_STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == ADDR_DROPS:
            self.drops = 0
        elif address in HOLDING_REGISTERS:
            name, width, reset = HOLDING_REGISTERS[address]
            self.holding[name] = data & ((1 << width) - 1)
        elif ADDR_PIT_COEF0 <= address <= ADDR_PIT_COEF0 + 2:
            self.holding["pit_bytes"] = self.replace_word(
                self.holding["pit_bytes"], address - ADDR_PIT_COEF0, data)
        elif ADDR_BUMP_COEF0 <= address <= ADDR_BUMP_COEF0 + 2:
            self.holding["bump_bytes"] = self.replace_word(
                self.holding["bump_bytes"], address - ADDR_BUMP_COEF0, data)

    def replace_word(self, packed, index, data):
        packed &= ~(0xFFFFFFFF << (32 * index))
        packed |= data << (32 * index)
        return packed & self.coef_mask

    def start_field(self):
        self.status |= STATUS_IN_FIELD
        if self.status & STATUS_COMMIT_PENDING:
            self.active = ActiveConfig(dict(self.holding), self.kcols)
            self.status &= ~STATUS_COMMIT_PENDING
            if self.active.arc_step < ARC_STEP_MIN:
                self.status |= STATUS_STEP_ERROR
        return self.active

    def count_drop(self):
        self.status |= STATUS_DROP
        self.drops = min(self.drops + 1, 0xFFFF)


# ------------------------------------------------------------
# Front end: sample acceptance and resampler
# ------------------------------------------------------------

class Row:
    def __init__(self, index, config, previous, previous_count):
        self.index = index
        self.arc = config.arc_start
        self.weight = config.rad_start
        self.previous = previous
        self.previous_count = previous_count
        self.columns = 0
        self.done = False


class FrontEnd:
    """Turns accepted samples into pixel, row-end and field events."""

    def __init__(self, registers):
        self.registers = registers
        self.events = []
        self.started = False
        self.field = -1
        self.config = None
        self.turn = 0
        self.overrun = False
        self.current = []
        self.current_count = 0
        self.row = None
        self.pending_last = None

    # stream step

    def step(self, line, word):
        if self.pending_last is not None:
            self.issue_pending_last(line)
        if not word & STIM_VALID:
            return
        data = word & STIM_DATA_MASK
        if word & STIM_SOF:
            if self.started:
                self.end_turn(data, line, field_end=True)
            self.start_field(data, line)
        elif not self.started or self.overrun:
            return
        elif word & STIM_SOT:
            self.end_turn(data, line)
            self.start_turn(data, line)
        else:
            self.accept(data, line)

    def finish(self):
        assert self.pending_last is None

    # fields and turns

    def start_field(self, data, line):
        self.started = True
        self.field += 1
        self.config = self.registers.start_field()
        self.events.append(("field", self.field, self.config, line))
        self.turn = 0
        self.overrun = False
        self.current = [data]
        self.current_count = 1
        self.row = None

    def start_turn(self, data, line):
        config = self.config
        self.turn += 1
        if self.turn >= config.field_turns:
            self.overrun = True
            self.registers.status |= STATUS_FIELD_OVERRUN
            self.row = None
            return
        previous = self.current
        previous_count = min(self.current_count, config.turn_samples)
        self.current = [data]
        self.current_count = 1
        self.row = Row(self.turn - 1, config, previous, previous_count)
        self.check_cut()

    def last_turn(self):
        return self.turn == self.config.field_turns - 1

    def end_turn(self, data, line, field_end=False):
        # A sot sample is index N of the turn it ends. A sof sample never is,
        # and the field's last turn substitutes sample N-1 instead.
        row = self.row
        if row is None or self.overrun:
            return
        n = self.config.turn_samples
        if not row.done and not self.last_turn() and not field_end:
            if (row.arc >> 16) + 1 == n and self.current_count >= n:
                self.issue(line, line, data)
        row.done = True
        self.events.append(("row_end", self.field, row.index, row.columns))
        if row.columns < self.config.grid_cols:
            self.registers.status |= STATUS_SHORT_ROW
        self.row = None

    # samples within a turn

    def accept(self, data, line):
        n = self.config.turn_samples
        index = self.current_count
        self.current_count += 1
        if index >= n:
            self.registers.status |= STATUS_LONG_TURN
            return
        self.current.append(data)
        row = self.row
        if row is None or row.done:
            return
        if (row.arc >> 16) + 1 == index:
            self.issue(line, line, None)
        if (self.last_turn() and index == n - 1 and not row.done
                and (row.arc >> 16) + 1 == n):
            self.pending_last = line

    def issue_pending_last(self, line):
        sample_line = self.pending_last
        self.pending_last = None
        self.issue(line, sample_line, self.current[-1])

    # one pixel

    def issue(self, issue_line, sample_line, next_turn_sample):
        config = self.config
        row = self.row
        n = config.turn_samples
        i = row.arc >> 16
        previous = row.previous
        current = self.current

        def previous_sample(index):
            return current[0] if index == n else previous[index]

        def current_sample(index):
            return next_turn_sample if index == n else current[index]

        pixel = interpolate((previous_sample(i), previous_sample(i + 1)),
                            (current_sample(i), current_sample(i + 1)),
                            row.arc, row.weight)
        self.events.append(("pixel", self.field, row.index, row.columns, pixel,
                            issue_line, sample_line))
        row.columns += 1
        row.arc += config.step
        row.weight = min(max(row.weight + config.rad_increment, 0), 0xFFFF)
        if row.columns >= config.grid_cols:
            row.done = True
        else:
            self.check_cut()

    def check_cut(self):
        row = self.row
        n = self.config.turn_samples
        if row.previous_count < n and (row.arc >> 16) + 1 >= row.previous_count:
            row.done = True


# ------------------------------------------------------------
# Back end: row window, kernels, noise, threshold
# ------------------------------------------------------------

class BackEnd:
    """Evaluates the windows in pixel order and collects their records."""

    def __init__(self, kcols):
        self.h = (kcols - 1) // 2
        self.windows = []
        self.pixels = 0
        self.first_pixel_line = None
        self.last_pixel_line = None

    def start_field(self, config):
        self.config = config
        self.rows = {}
        self.noise = {}
        self.counts = {}

    def row_end(self, row, count):
        assert len(self.rows.get(row, [])) == count
        self.counts[row] = count

    def pixel(self, row, column, value, issue_line, sample_line):
        config = self.config
        h = self.h
        self.pixels += 1
        if self.first_pixel_line is None:
            self.first_pixel_line = issue_line
        self.last_pixel_line = issue_line
        self.rows.setdefault(row, []).append(value)
        assert len(self.rows[row]) == column + 1

        # noise state for this column
        counts = self.counts
        if (row == 0 or column >= counts[row - 1]
                or (row >= 2 and column >= counts[row - 2])):
            state = config.noise_init
        else:
            above = self.rows[row - 1][column]
            above_two = self.rows[row - 2][column] if row >= 2 else None
            state = noise_update(value, above, above_two, row,
                                 self.noise[row - 1][column], config.noise_shift)
        self.noise.setdefault(row, []).append(state)

        # window centred on (row - 2, column - h)
        centre = column - h
        if row < 4 or centre < h:
            return
        if any(column >= counts[row - k] for k in range(1, 5)):
            return
        window = [self.rows[row - 4 + x][centre - h:centre + h + 1] for x in range(5)]
        noise = self.noise[row][centre]
        records = []
        for kernel, coefficients in ((KERNEL_PIT, config.pit), (KERNEL_BUMP, config.bump)):
            response = kernel_response(window, coefficients, h)
            positive = threshold_test(response, noise, config.thr_mult)
            if positive is not None:
                records.append(pack_record(row - 2, centre, kernel, positive,
                                           abs(response), noise))
        if records:
            self.windows.append((issue_line, sample_line, records))


# ------------------------------------------------------------
# Event FIFO with admission rule and stall flag
# ------------------------------------------------------------

def run_fifo(windows, ready, registers=None):
    """windows: (issue line, sample line, [records]) in issue order.

    Returns the admitted records as [record, sample line, first line on the
    bus, line it leaves], the drop count, the records left at the end and
    the admissions that needed the stall flag."""
    by_cycle = {}
    for issue_line, sample_line, records in windows:
        cycle = issue_line + LATENCY - 1
        assert cycle not in by_cycle
        assert cycle < len(ready), "record formed after the last line"
        by_cycle[cycle] = (sample_line, records)

    queue = []
    admitted = []
    drops = 0
    held = 0
    stalled = False
    for cycle, ready_now in enumerate(ready):
        occupancy = len(queue)
        if queue and queue[0][2] is None:
            queue[0][2] = cycle

        # admission
        arrivals = []
        if cycle in by_cycle:
            sample_line, records = by_cycle[cycle]
            for record in records:
                ahead = occupancy + len(arrivals)
                limit = AHEAD_LIMIT_HELD if stalled else AHEAD_LIMIT
                if ahead <= limit:
                    arrivals.append([record, sample_line, None, None])
                    held += ahead > AHEAD_LIMIT
                else:
                    drops += 1
                    if registers is not None:
                        registers.count_drop()

        # transfer and stall flag
        if occupancy and ready_now:
            entry = queue.pop(0)
            entry[3] = cycle
            admitted.append(entry)
        if occupancy and not ready_now:
            stalled = True
        elif not occupancy:
            stalled = False
        queue.extend(arrivals)
        assert len(queue) <= FIFO_DEPTH

    return [tuple(entry) for entry in admitted + queue], drops, len(queue), held


# ------------------------------------------------------------
# Whole case
# ------------------------------------------------------------

class CaseResult:
    pass


def run_case(words, batches, kcols=5):
    """Runs the stimulus words with the register batches; returns a CaseResult."""
    registers = RegisterFile(kcols)
    front = FrontEnd(registers)
    back = BackEnd(kcols)
    batch_lines = []
    for line, word in enumerate(words):
        if word & STIM_REGS:
            assert front.pending_last is None
            for address, data in batches[len(batch_lines)]:
                registers.write(address, data)
            batch_lines.append(line)
        front.step(line, word)
        for event in front.events:
            kind = event[0]
            if kind == "field":
                back.start_field(event[2])
            elif kind == "row_end":
                back.row_end(event[2], event[3])
            else:
                back.pixel(*event[2:])
        front.events = []
    front.finish()
    assert len(batch_lines) == len(batches), "unused register batches"

    ready = [1 if word & STIM_READY else 0 for word in words]
    admitted, drops, leftover, held = run_fifo(back.windows, ready, registers)

    # register batches need an empty pipeline and FIFO
    for batch_line in batch_lines:
        for issue_line, sample_line, records in back.windows:
            assert not issue_line < batch_line <= issue_line + LATENCY
        for record, sample_line, shown, left in admitted:
            if shown is not None and shown < batch_line:
                assert left is not None and left < batch_line

    result = CaseResult()
    result.records = admitted
    result.drops = drops
    result.leftover = leftover
    result.held_admissions = held
    result.pixels = back.pixels
    result.first_pixel_line = back.first_pixel_line
    result.last_pixel_line = back.last_pixel_line
    result.status = registers.status
    result.drops_register = registers.drops
    result.windows = back.windows
    result.batch_lines = batch_lines
    result.lines = len(words)
    return result
