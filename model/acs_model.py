from dataclasses import dataclass, field

import numpy as np

# CODE LEVELS AND SIZES
LEVELS = np.array([-3, -1, 1, 3], dtype=np.int64)
SAMPLES_PER_CYCLE = 4
FRAME_CYCLES = 64
LAGS = 256
PRODUCT_OFFSET = 9
FRAME_OFFSET = PRODUCT_OFFSET * SAMPLES_PER_CYCLE * FRAME_CYCLES
STATES = 4
WORDS_PER_STATE = 2 + LAGS // 2
WORDS_PER_BANK = STATES * WORDS_PER_STATE
TABLE_ENTRIES = 32
INT_FRAMES_MIN = 32
INT_FRAMES_MAX = 524287
INT_FRAMES_RESET = 32

# REGISTER MAP
CONTROL = 0x00
INT_FRAMES = 0x01
STATUS = 0x02
OVERRUN_FRAMES = 0x03
BANKS_DONE = 0x04
LEVEL_COUNT = 0x08
FRAME_COUNT = 0x10
VV_TABLE = 0x20

STATUS_ALIGNED = 0
STATUS_INTEGRATING = 1
STATUS_READOUT = 2
STATUS_OVERRUN = 3
STATUS_BANK = 4

# TIMING ALLOWANCES
# The specification fixes the order of events but not every latency, so each
# event that the ports can see is placed in a window of clk_corr cycles. A
# stimulus whose outcome would depend on where in a window an event falls is
# refused with ScheduleError rather than guessed.
LANDING = 24          # register request raised to access performed
TRANSFER = 64         # register request raised to acknowledge fallen
DECISION = 8          # digitizer frame bit to the decision on the frame it ends
SWAP_EARLY = 64       # end of a bank's last frame to its swap
SWAP_LATE = 160
READOUT_LIMIT = 1200  # ready cycles from the swap to the last word
RESET_TAIL = 2        # cycles of reset after corr_rst_n rises
REG_RESET_TAIL = 12   # two reg_clk cycles and a margin, in clk_corr cycles
RESET_GUARD = 8       # no frame bit this close to a reset
RELEASE_TAIL = 8      # release cycle of a held request to reg_ack fallen
ACCEPT_LATE = 20      # reg_ack fallen to the next request taken, five reg_clk cycles


class ScheduleError(Exception):
    pass


def identity_table():
    return [(1024 << 16) | (1024 * index) for index in range(TABLE_ENTRIES)]


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def clamp(value, low, high):
    return max(low, min(high, value))


# CORRECTION
def van_vleck(measured, table):
    magnitude = abs(measured)
    entry = table[magnitude >> 10]
    base = entry & 0xFFFF
    slope = (entry >> 16) & 0xFFFF
    fraction = magnitude & 1023
    corrected = min(base + ((slope * fraction) >> 10), 32767)
    return -corrected if measured < 0 else corrected


def correct_state(words, frames, table):
    """Zero-lag power, validity and the 256 coefficients of one state."""
    centred = [signed32(word - FRAME_OFFSET * frames) for word in words]
    power = centred[0]
    if frames == 0 or power <= 0:
        return 0, False, [0] * LAGS
    width = power.bit_length()
    reciprocal = (1 << (width + 16)) // power
    coefficients = []
    for value in centred:
        if width >= 16:
            scaled = value >> (width - 16)
        else:
            scaled = value << (16 - width)
        scaled = clamp(scaled, -(1 << 18), (1 << 18) - 1)
        measured = clamp((scaled * reciprocal) >> 17, -32767, 32767)
        coefficients.append(van_vleck(measured, table))
    coefficients[0] = 0x7FFF
    return power, True, coefficients


def bank_words(bank, counts, sums, overrun, table):
    """The 520 words of one bank's readout."""
    stream = []
    for state in range(STATES):
        frames = counts[state]
        words = [int(value) & 0xFFFFFFFF for value in sums[state]]
        power, valid, coefficients = correct_state(words, frames, table)
        header = (frames & 0xFFFFF) | (state << 20) | (bank << 22)
        header |= (0 if valid else 1) << 24
        header |= (1 if overrun else 0) << 25
        stream.append(header)
        stream.append(power & 0xFFFFFFFF)
        for pair in range(LAGS // 2):
            low = coefficients[2 * pair] & 0xFFFF
            high = coefficients[2 * pair + 1] & 0xFFFF
            stream.append(low | (high << 16))
    return stream


# SAMPLES AND LAGS
def product(first, second):
    return int(LEVELS[first] * LEVELS[second]) + PRODUCT_OFFSET


def unpack_samples(codes):
    codes = np.asarray(codes, dtype=np.int64)
    fields = np.stack([(codes >> (2 * k)) & 3 for k in range(SAMPLES_PER_CYCLE)], axis=1)
    return fields.reshape(-1)


def frame_lags(levels, first, end):
    """Lag sums of cycles first..end-1, each product carrying its +9."""
    low = SAMPLES_PER_CYCLE * first
    high = SAMPLES_PER_CYCLE * end
    if low < LAGS - 1:
        raise ValueError("lag window reaches before the first sample")
    current = levels[low:high]
    sums = np.array([np.dot(current, levels[low - lag:high - lag]) for lag in range(LAGS)], dtype=np.int64)
    return sums + PRODUCT_OFFSET * (high - low)


# STIMULUS AND RESULT
@dataclass
class RegOp:
    cycle: int
    write: bool
    address: int
    data: int = 0
    release: int = 0      # cycle from which the host may lower reg_req; 0 lowers it on the acknowledge


@dataclass
class Reset:
    cycle: int
    corr: bool
    reg: bool
    length: int = 16      # clk_corr cycles


@dataclass
class Stimulus:
    codes: np.ndarray
    frame: np.ndarray
    state: np.ndarray
    ready: np.ndarray
    ops: list = field(default_factory=list)
    resets: list = field(default_factory=list)

    @property
    def cycles(self):
        return len(self.codes)


@dataclass
class Frame:
    start: int
    real: bool
    disturbed: bool = False
    states: set = field(default_factory=set)
    state: int = 0
    levels: np.ndarray = field(default_factory=lambda: np.zeros(4, dtype=np.int64))
    end: int = -1
    kept: bool = False


@dataclass
class Bank:
    bank: int
    epoch: int
    start: int            # frame end that started the integration
    end: int              # frame end that finished it
    int_frames: int
    counts: list
    sums: list
    overrun: bool
    levels: list
    words: list = field(default_factory=list)
    first_word: int = 0
    readout_early: int = 0
    readout_late: int = 0
    finish_early: int = 0
    finish_late: int = 0
    complete: bool = False


@dataclass
class Result:
    frames: list
    banks: list
    words: list           # (data, last)
    epochs: list          # (words that must have moved, words that may have moved) at each corr reset and at the end
    reads: list           # (op index, expected, mask)
    boundaries: list
    decisions: list       # (frame end, what happened)


class Timeline:
    """A register field whose value is known per cycle, or unknown inside an event's window."""

    def __init__(self, cycles, initial):
        self.events = []
        self.cycles = cycles
        self.initial = initial

    def change(self, first, last, value):
        self.events.append((first, last, value))

    def build(self):
        value = np.full(self.cycles + 1, self.initial, dtype=np.int64)
        known = np.ones(self.cycles + 1, dtype=bool)
        for first, last, new in sorted(self.events, key=lambda event: (event[0], event[1])):
            first = clamp(first, 0, self.cycles)
            last = clamp(last, 0, self.cycles)
            known[first:last + 1] = False
            value[last + 1:] = new
        self.value = value
        self.known = known

    def read(self, first, last):
        first = clamp(first, 0, self.cycles)
        last = clamp(last, 0, self.cycles)
        if not self.known[first:last + 1].all():
            return None
        seen = self.value[first:last + 1]
        if (seen != seen[0]).any():
            return None
        return int(seen[0])


class Model:
    def __init__(self, stimulus, strict=True):
        self.stimulus = stimulus
        self.strict = strict
        self.cycles = stimulus.cycles
        self.levels = LEVELS[unpack_samples(stimulus.codes)]
        self.codes = unpack_samples(stimulus.codes).reshape(-1, SAMPLES_PER_CYCLE)
        self.ready_index = np.flatnonzero(np.asarray(stimulus.ready, dtype=bool))
        self.queued = self.queue_times(stimulus.ops)

    def refuse(self, message):
        if self.strict:
            raise ScheduleError(message)

    # RESET AND LANDING WINDOWS
    def corr_resets(self):
        return [(reset.cycle, reset.cycle + reset.length) for reset in self.stimulus.resets if reset.corr]

    def reg_resets(self):
        return [(reset.cycle, reset.cycle + reset.length) for reset in self.stimulus.resets if reset.reg]

    @staticmethod
    def queue_times(ops):
        """Per op cycle, the latest cycle in which the port takes it after a held request before it."""
        queued = {}
        previous = None
        for op in sorted(ops, key=lambda item: item.cycle):
            if previous is not None and previous.release:
                queued[op.cycle] = previous.release + RELEASE_TAIL + ACCEPT_LATE
            previous = op
        return queued

    def landing(self, cycle):
        """Cycles in which a request raised in this cycle can be performed on the clk_corr side."""
        first = cycle
        last = max(cycle, self.queued.get(cycle, cycle)) + LANDING
        for start, release in self.reg_resets():
            if start <= cycle <= release + REG_RESET_TAIL:
                last = max(last, release + REG_RESET_TAIL + LANDING)
        for start, release in self.corr_resets():
            if first <= release + RESET_TAIL and last >= start:
                last = max(last, release + RESET_TAIL + LANDING)
        return first, last

    def abandoned(self, cycle):
        for start, release in self.reg_resets():
            if start <= cycle + TRANSFER and release + REG_RESET_TAIL >= cycle and start > cycle:
                return True
        return False

    # READOUT TIMES
    def ready_after(self, first, count):
        """Cycle in which the count-th ready cycle at or after first falls."""
        position = np.searchsorted(self.ready_index, first)
        if position + count - 1 >= len(self.ready_index):
            return 1 << 40
        return int(self.ready_index[position + count - 1])

    def schedule_readout(self, bank, previous):
        start_early = bank.end + SWAP_EARLY
        start_late = bank.end + SWAP_LATE
        if previous is not None:
            start_early = max(start_early, previous.finish_early + 1)
            start_late = max(start_late, previous.finish_late + DECISION)
        bank.readout_early = start_early
        bank.readout_late = start_late
        bank.finish_early = self.ready_after(start_early, WORDS_PER_BANK)
        bank.finish_late = self.ready_after(start_late, READOUT_LIMIT)

    def run(self):
        stimulus = self.stimulus
        cycles = self.cycles
        frame_bits = np.asarray(stimulus.frame, dtype=bool)
        states = np.asarray(stimulus.state, dtype=np.int64)

        # register write landings, applied at the end of their window
        writes = {}
        write_windows = []
        for index, op in enumerate(stimulus.ops):
            if not op.write:
                continue
            if self.abandoned(op.cycle):
                self.refuse(f"write at cycle {op.cycle} may be abandoned by a reg_clk reset")
            first, last = self.landing(op.cycle)
            writes.setdefault(last, []).append(op)
            write_windows.append((first, last, op))

        corr_starts = {start: release for start, release in self.corr_resets()}
        for start, release in self.corr_resets():
            low = max(0, start - RESET_GUARD)
            high = min(cycles, release + RESET_GUARD)
            if frame_bits[low:high].any():
                self.refuse(f"frame bit within {RESET_GUARD} cycles of the corr reset at {start}")

        # register timelines
        timelines = {}

        def timeline(name, initial=0):
            if name not in timelines:
                timelines[name] = Timeline(cycles, initial)
            return timelines[name]

        for name in ("control", "overrun_frames", "banks_done", "aligned", "integrating", "overrun", "bank"):
            timeline(name)
        timeline("int_frames", INT_FRAMES_RESET)
        for index in range(4):
            timeline(f"level{index}")
        for index in range(8):
            timeline(f"frame_count{index}")
        identity = identity_table()
        for index in range(TABLE_ENTRIES):
            timeline(f"vv{index}", identity[index])

        def window_hits(name, first, last):
            for low, high, op in write_windows:
                if low <= last and high >= first and self.target(op) == name:
                    return True
            return False

        # state
        frames, banks, boundaries, decisions = [], [], [], []
        words, epochs = [], []
        epoch = 0
        in_reset_until = -1

        def reset_state():
            nonlocal aligned, current, previous, last_bit, integration, next_bank, overrun_pending
            nonlocal control, int_frames, overrun_frames, banks_done, last_readout, bank_readout
            aligned = False
            current = None
            previous = None
            last_bit = None
            integration = None
            next_bank = 0
            overrun_pending = False
            control = 0
            int_frames = INT_FRAMES_RESET
            overrun_frames = 0
            banks_done = 0
            last_readout = None
            bank_readout = [None, None]

        aligned = current = previous = last_bit = integration = None
        next_bank = overrun_pending = control = int_frames = None
        overrun_frames = banks_done = last_readout = bank_readout = None
        reset_state()
        epoch_banks = []

        def close_epoch(cycle):
            must = 0
            for bank in epoch_banks:
                if bank.finish_late + DECISION < cycle:
                    bank.complete = True
            complete = [bank for bank in epoch_banks if bank.complete]
            if complete:
                must = complete[-1].first_word + WORDS_PER_BANK
            else:
                must = epoch_banks[0].first_word if epoch_banks else len(words)
            if any(not bank.complete for bank in epoch_banks[:len(complete)]):
                raise AssertionError("complete banks must lead the epoch")
            epochs.append((must, len(words)))

        for cycle in range(cycles):
            # clk_corr reset
            if cycle in corr_starts:
                if cycle > 0:
                    close_epoch(cycle)
                    epoch += 1
                epoch_banks = []
                reset_state()
                in_reset_until = corr_starts[cycle] + RESET_TAIL
                for name, item in timelines.items():
                    item.change(cycle, cycle, item.initial)
            if cycle <= in_reset_until:
                continue

            # register writes
            for op in writes.get(cycle, []):
                name = self.target(op)
                first, last = self.landing(op.cycle)
                if op.address == CONTROL:
                    control = op.data & 1
                    timeline("control").change(first, last, control)
                elif op.address == INT_FRAMES:
                    int_frames = clamp(op.data, INT_FRAMES_MIN, INT_FRAMES_MAX)
                    timeline("int_frames").change(first, last, int_frames)
                elif op.address == STATUS and op.data & (1 << STATUS_OVERRUN):
                    timeline("overrun").change(first, last, 0)
                elif VV_TABLE <= op.address < VV_TABLE + TABLE_ENTRIES:
                    timeline(name).change(first, last, op.data & 0xFFFFFFFF)

            # frame alignment
            bit = bool(frame_bits[cycle])
            if not aligned:
                boundary = bit
            else:
                length = cycle - current.start if current is not None else 0
                boundary = length >= FRAME_CYCLES and (bit or (cycle - last_bit) % FRAME_CYCLES == 0)
            misplaced = aligned and bit and (cycle - last_bit) % FRAME_CYCLES != 0

            if boundary:
                boundaries.append(cycle)
                if current is not None and current.real:
                    current.end = cycle
                    self.decide_check(cycle, window_hits, bank_readout)
                    outcome = None
                    # frame end
                    before = previous
                    kept = (before is not None and before.real and not before.disturbed and not current.disturbed
                            and len(before.states | current.states) == 1)
                    current.kept = kept
                    lags = frame_lags(self.levels, current.start, cycle) if kept else None
                    if integration is not None:
                        outcome = self.integrate(integration, current, lags)
                        if integration["frames"] == integration["length"]:
                            bank = self.finish(integration, cycle, epoch, timelines)
                            self.schedule_readout(bank, last_readout)
                            last_readout = bank
                            bank_readout[bank.bank] = bank
                            bank.first_word = len(words)
                            banks.append(bank)
                            epoch_banks.append(bank)
                            words.extend((0, 0) for _ in range(WORDS_PER_BANK))
                            next_bank = 1 - integration["bank"]
                            timeline("bank").change(cycle, cycle + SWAP_LATE, next_bank)
                            timeline("integrating").change(cycle, cycle + SWAP_LATE, 0)
                            outcome = f"ends bank {bank.bank}"
                            integration = None
                    elif control:
                        if self.bank_free(bank_readout[next_bank], cycle):
                            integration = {"bank": next_bank, "start": cycle, "length": int_frames, "frames": 0,
                                           "counts": [0] * STATES, "sums": [None] * STATES,
                                           "levels": np.zeros(4, dtype=np.int64), "overrun": overrun_pending}
                            overrun_pending = False
                            timeline("integrating").change(cycle, cycle + 2 * DECISION, 1)
                            for state in range(STATES):
                                timeline(f"frame_count{4 * next_bank + state}").change(cycle, cycle, -1)
                            self.integrate(integration, current, lags)
                            outcome = f"starts bank {next_bank}"
                        else:
                            overrun_frames += 1
                            overrun_pending = True
                            timeline("overrun_frames").change(cycle, cycle + DECISION, overrun_frames)
                            timeline("overrun").change(cycle, cycle + DECISION, 1)
                            outcome = "overrun"
                    else:
                        outcome = "idle"
                    decisions.append((cycle, current.kept, outcome))
                    frames.append(current)
                    previous = current
                if current is None and not aligned:
                    timeline("aligned").change(cycle, cycle + DECISION, 1)
                current = Frame(start=cycle, real=True, state=int(states[cycle]))

            if bit:
                last_bit = cycle
                aligned = True
            if current is not None:
                if misplaced:
                    current.disturbed = True
                current.states.add(int(states[cycle]))
                current.levels += np.bincount(self.codes[cycle], minlength=4)

        close_epoch(cycles)
        for timeline_item in timelines.values():
            timeline_item.build()

        # readout words, each with the table active when its readout starts
        for bank in banks:
            table = self.table_at(bank, timelines)
            bank.words = bank_words(bank.bank, bank.counts, bank.sums, bank.overrun, table)
            for index, data in enumerate(bank.words):
                words[bank.first_word + index] = (data, 1 if index == WORDS_PER_BANK - 1 else 0)

        self.timelines = timelines
        self.banks = banks
        reads = self.expected_reads(timelines, banks)
        return Result(frames=frames, banks=banks, words=words, epochs=epochs, reads=reads,
                      boundaries=boundaries, decisions=decisions)

    # HELPERS OF THE LOOP
    @staticmethod
    def target(op):
        if op.address == CONTROL:
            return "control"
        if op.address == INT_FRAMES:
            return "int_frames"
        if op.address == STATUS:
            return "overrun"
        if VV_TABLE <= op.address < VV_TABLE + TABLE_ENTRIES:
            return f"vv{op.address - VV_TABLE}"
        return None

    def decide_check(self, cycle, window_hits, bank_readout):
        for name in ("control", "int_frames"):
            if window_hits(name, cycle, cycle + DECISION):
                self.refuse(f"a {name} write lands in the window of the frame end at {cycle}")

    def bank_free(self, readout, cycle):
        if readout is None:
            return True
        if readout.finish_late + DECISION < cycle:
            return True
        if readout.finish_early > cycle + DECISION:
            return False
        self.refuse(f"readout of bank {readout.bank} may end at {readout.finish_early}..{readout.finish_late}, "
                    f"around the frame end at {cycle}")
        return readout.finish_late < cycle

    @staticmethod
    def integrate(integration, frame, lags):
        integration["frames"] += 1
        integration["levels"] += frame.levels
        if lags is None:
            return "discarded"
        state = frame.state
        if integration["counts"][state] == 0:
            integration["sums"][state] = lags.copy()
        else:
            integration["sums"][state] = integration["sums"][state] + lags
        integration["counts"][state] += 1
        return "kept"

    def finish(self, integration, cycle, epoch, timelines):
        sums = [values if values is not None else np.zeros(LAGS, dtype=np.int64) for values in integration["sums"]]
        bank = Bank(bank=integration["bank"], epoch=epoch, start=integration["start"], end=cycle,
                    int_frames=integration["length"], counts=list(integration["counts"]), sums=sums,
                    overrun=integration["overrun"], levels=[int(value) for value in integration["levels"]])
        for index in range(4):
            timelines[f"level{index}"].change(cycle, cycle + SWAP_LATE, bank.levels[index])
        for state in range(STATES):
            timelines[f"frame_count{4 * bank.bank + state}"].change(integration["start"], cycle + SWAP_LATE,
                                                                    bank.counts[state])
        return bank

    def table_at(self, bank, timelines):
        table = []
        for index in range(TABLE_ENTRIES):
            item = timelines[f"vv{index}"]
            values = set()
            for first, last in ((bank.end + SWAP_EARLY, bank.end + SWAP_LATE), (bank.readout_early, bank.readout_late)):
                value = item.read(first, last)
                if value is None:
                    self.refuse(f"table entry {index} written near the start of bank {bank.bank}'s readout "
                                f"(frame end {bank.end})")
                    value = int(item.value[clamp(last, 0, self.cycles)])
                values.add(value)
            if len(values) != 1:
                self.refuse(f"table entry {index} changes between the swap and the readout of bank ending {bank.end}")
            table.append(values.pop())
        return table

    def readout_timeline(self, banks):
        """Per cycle: 1 while a bank is waiting or streaming, 0 when none is, -1 when unknown."""
        value = np.zeros(self.cycles + 1, dtype=np.int64)
        certain = np.zeros(self.cycles + 1, dtype=bool)
        possible = np.zeros(self.cycles + 1, dtype=bool)
        resets = sorted(start for start, _ in self.corr_resets())
        for bank in banks:
            cut = next((start for start in resets if start > bank.end), self.cycles + 1)
            last = min(bank.finish_late + DECISION, cut - 1, self.cycles)
            possible[bank.end:last + 1] = True
            certain_last = min(bank.finish_early - 1, cut - 1, self.cycles)
            certain[bank.end + SWAP_LATE:certain_last + 1] = True
        value[possible] = -1
        value[certain] = 1
        return value

    def banks_done_timeline(self, banks):
        timeline = Timeline(self.cycles, 0)
        resets = sorted(start for start, _ in self.corr_resets())
        count = {}
        for start in resets:
            timeline.change(start, start, 0)
        for bank in banks:
            cut = next((start for start in resets if start > bank.end), self.cycles + 1)
            if bank.finish_late + DECISION < cut:
                count[bank.epoch] = count.get(bank.epoch, 0) + 1
                timeline.change(bank.finish_early, bank.finish_late + DECISION, count[bank.epoch])
            elif bank.finish_early < cut:
                timeline.change(bank.finish_early, cut, -1)
        timeline.build()
        return timeline

    def expected_reads(self, timelines, banks):
        readout = self.readout_timeline(banks)
        done = self.banks_done_timeline(banks)
        reads = []
        for index, op in enumerate(self.stimulus.ops):
            if op.write:
                continue
            if self.abandoned(op.cycle):
                reads.append((index, 0, 0))
                continue
            first, last = self.landing(op.cycle)
            expected, mask = self.read_value(op.address, first, last, timelines, readout, done)
            reads.append((index, expected, mask))
        return reads

    def read_value(self, address, first, last, timelines, readout, done):
        def field(name):
            return timelines[name].read(first, last)

        def whole(value, width=32):
            full = (1 << width) - 1
            if value is None or value < 0:
                return 0, 0
            return value & full, full

        if address == CONTROL:
            return whole(field("control"))
        if address == INT_FRAMES:
            return whole(field("int_frames"))
        if address == STATUS:
            expected = mask = 0
            for bit, name in ((STATUS_ALIGNED, "aligned"), (STATUS_INTEGRATING, "integrating"),
                              (STATUS_OVERRUN, "overrun"), (STATUS_BANK, "bank")):
                value = field(name)
                if value is not None:
                    expected |= (value & 1) << bit
                    mask |= 1 << bit
            window = readout[clamp(first, 0, self.cycles):clamp(last, 0, self.cycles) + 1]
            if (window >= 0).all() and (window == window[0]).all():
                expected |= int(window[0]) << STATUS_READOUT
                mask |= 1 << STATUS_READOUT
            mask |= ~0x1F & 0xFFFFFFFF
            return expected, mask
        if address == OVERRUN_FRAMES:
            return whole(field("overrun_frames"))
        if address == BANKS_DONE:
            return whole(done.read(first, last))
        if LEVEL_COUNT <= address < LEVEL_COUNT + 4:
            return whole(field(f"level{address - LEVEL_COUNT}"))
        if FRAME_COUNT <= address < FRAME_COUNT + 8:
            value, mask = whole(field(f"frame_count{address - FRAME_COUNT}"), 20)
            return value, mask | (0xFFF00000 if mask else 0)
        if VV_TABLE <= address < VV_TABLE + TABLE_ENTRIES:
            return whole(field(f"vv{address - VV_TABLE}"))
        return 0, 0xFFFFFFFF


def run(stimulus, strict=True):
    return Model(stimulus, strict=strict).run()
