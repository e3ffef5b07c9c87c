#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Test cases of the dtu_top testbench
# ----------------------------------------------------------------------
"""Writes tests/cases/<case>/, or <case>/ under --out, from the reference model DtuModel."""

import argparse
import re
import importlib.util
import shutil
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# ======================================================================
# Registers and host operations
# ======================================================================

CTRL = 0x000
INTERVAL_FRAMES = 0x001
ACTIVE_RECORD = 0x002
THRESHOLD = 0x003
TABLE_ADDR = 0x004
TABLE_WDATA_LO = 0x005
TABLE_WDATA_HI = 0x006
TABLE_CMD = 0x007
ID = 0x100
STATUS = 0x101
TABLE_RDATA_LO = 0x102
TABLE_RDATA_HI = 0x103
FRAME_COUNT = 0x104
INTERVAL_COUNT = 0x105
DROP_COUNT = 0x106
SATURATION_COUNT = 0x107
STROBE_ERROR_COUNT = 0x108
ZERO_FRAME_COUNT = 0x109
EPOCH_OFFSET = 0x10A

CONTROL_RESET = {CTRL: 0, INTERVAL_FRAMES: 16, ACTIVE_RECORD: 0, THRESHOLD: 64,
                 TABLE_ADDR: 0, TABLE_WDATA_LO: 0, TABLE_WDATA_HI: 0, TABLE_CMD: 0}
CONTROL_MASK = {CTRL: 0x1, INTERVAL_FRAMES: 0xFFFF, ACTIVE_RECORD: 0x1F, THRESHOLD: 0x3FF,
                TABLE_ADDR: 0x3FF, TABLE_WDATA_LO: 0xFFFFFFFF, TABLE_WDATA_HI: 0xFFFFFFFF, TABLE_CMD: 0x3}
COUNTERS = {FRAME_COUNT: "frame_count", INTERVAL_COUNT: "interval_count", DROP_COUNT: "drop_count",
            SATURATION_COUNT: "saturation_count", STROBE_ERROR_COUNT: "strobe_error_count",
            ZERO_FRAME_COUNT: "zero_frame_count", EPOCH_OFFSET: "epoch_offset"}
EVALUATED_ROWS = set(range(3)) | set(range(8, 24))
COUNTED_EVENTS = ("frame_valid", "drop", "saturation", "zero_frame", "strobe_error", "epoch_valid", "commit")

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_POLL = 0x03
OP_WAIT_DSP = 0x04
OP_START = 0x05
OP_WAIT_END = 0x06
OP_WAIT_REG = 0x07
OP_RESET = 0x08
OP_RESET_WRITE = 0x09
OP_HOLD_READ = 0x0A
OP_RESET_READ = 0x0B
OP_LOOP = 0x0C

RELAXED = 0x8000
TIMED = 0x4000
RESET_DSP = 0x1000
RESET_REG = 0x2000

FRAME_TURN = 1 << 32
DELAY_LIMIT = 509 * (1 << 23) - 1
OFFSET_STEP = 715827883

# A strict access with its clk_reg alignment, in clk_dsp lines
ACCESS_LINES = 30
ZERO_WORD = 0xAAAAAAAA

# Subchannel 7 centre, and the same plus 1/180 turn of output phase a frame
CENTRE_7 = 7.0 / 8.0
ROTATING_7 = 7.0 / 8.0 + 1.0 / 1080.0


def design_taps(root):
    # Filter length as the RTL's default, the value the block is built with
    text = (root / "rtl" / "slice" / "dtu_slice.sv").read_text()
    match = re.search(r"parameter\s+int\s+TAPS\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("gen_cases: TAPS default not found in dtu_slice.sv")
    return int(match.group(1))


TAPS = design_taps(Path(__file__).resolve().parent.parent)


def load_model(path):
    spec = importlib.util.spec_from_file_location("dtu_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.path.insert(0, str(Path(path).parent))
    spec.loader.exec_module(module)
    return module


# ======================================================================
# Model adapter
# ======================================================================

class Reference:
    """One model instance with the control values and table it was given."""

    FIELDS = {"model_enable": CTRL, "interval_frames": INTERVAL_FRAMES, "active_record": ACTIVE_RECORD,
              "threshold": THRESHOLD}
    revision = None

    def __init__(self, model_class):
        self.model = model_class(taps=TAPS, revision=self.revision)

    def set_control(self, **fields):
        for name, value in fields.items():
            self.model.set_control(self.FIELDS[name], value)

    def write_row(self, row, value):
        self.model.write_table_row(row, value)

    def step(self, line):
        result = self.model.step(line.rst, line.valid, line.data, line.epoch, line.ready, scan_mode=line.scan)
        if isinstance(result, dict):
            return int(result["pkt_valid"]), int(result["pkt_slice"]), int(result["pkt_data"])
        if isinstance(result, (tuple, list)):
            return int(result[0]), int(result[1]), int(result[2])
        return int(result.pkt_valid), int(result.pkt_slice), int(result.pkt_data)

    def status(self):
        values = self.model.status()
        if not isinstance(values, dict):
            values = vars(values)
        return {key.lower(): int(value) for key, value in values.items() if isinstance(value, (int, np.integer, bool))}


# ======================================================================
# Stimulus
# ======================================================================

class Line:
    __slots__ = ("rst", "valid", "epoch", "ready", "data", "scan", "reg_rst")

    def __init__(self, rst, valid, epoch, ready, data, scan=0, reg_rst=1):
        self.rst = rst
        self.valid = valid
        self.epoch = epoch
        self.ready = ready
        self.data = data
        self.scan = scan
        self.reg_rst = reg_rst

    def hex(self):
        test = ((1 - self.reg_rst) << 1) | self.scan
        flags = (self.rst << 3) | (self.valid << 2) | (self.epoch << 1) | self.ready
        return f"{test:x}{flags:x}{self.data:016x}"


class Stimulus:
    """Lines of clk_dsp inputs with the bench's own count of accepted samples."""

    def __init__(self, seed, sigma=28.0):
        self.rng = np.random.default_rng(seed)
        self.sigma = sigma
        self.lines = []
        self.tones = {}
        self.strobes = 0

    def sample_word(self):
        values = np.clip(np.round(self.rng.normal(0.0, self.sigma, 8)), -128, 127).astype(int)
        word = 0
        for index, value in enumerate(values):
            word |= (int(value) & 0xFF) << (8 * index)
        return word

    def tone_word(self, word):
        """Replaces the lanes named in tones by (amplitude, cycles a sample, phase) tones."""
        index = self.strobes
        self.strobes += 1
        for lane, (amplitude, frequency, phase) in self.tones.items():
            angle = 2.0 * np.pi * frequency * index + phase
            value_i = int(np.clip(np.round(amplitude * np.cos(angle)), -128, 127))
            value_q = int(np.clip(np.round(amplitude * np.sin(angle)), -128, 127))
            word &= ~(0xFFFF << (16 * lane))
            word |= (((value_i & 0xFF) << 8) | (value_q & 0xFF)) << (16 * lane)
        return word

    def start_tones(self, tones):
        """Tones from here on, in phase with the accepted sample count."""
        self.tones = tones
        self.strobes = sum(1 for take in self.accepted() if take)

    def add(self, rst=1, valid=0, epoch=0, ready=1, scan=0, reg_rst=1):
        word = self.sample_word()
        if valid and self.tones:
            word = self.tone_word(word)
        self.lines.append(Line(rst, valid, epoch, ready, word, scan, reg_rst))
        return len(self.lines) - 1

    def reset(self, cycles=30):
        for index in range(cycles):
            self.add(rst=0, valid=int(index % 3 == 0), epoch=int(index == 7))

    def traffic(self, cycles, phase=0, epochs=(), ready=None, gaps=None, early=()):
        """Regular strobes every third cycle; gaps maps a strobe count to extra idle cycles."""
        start = len(self.lines)
        strobes = 0
        wait = phase
        for index in range(cycles):
            strobe = 0
            if wait == 0:
                strobe = 1
                strobes += 1
                wait = 3 + (gaps.get(strobes, 0) if gaps else 0)
            wait -= 1
            if index in early:
                strobe = 1
            line_ready = 1 if ready is None else int(ready(start + index))
            self.add(valid=strobe, epoch=int(index in epochs), ready=line_ready)
        return start

    def idle(self, cycles):
        for _ in range(cycles):
            self.add()

    def accepted(self):
        """Line index of every accepted sample and of every line with rst low."""
        release = None
        last = None
        accepted = []
        for index, line in enumerate(self.lines):
            edge = index + 1
            if not line.rst:
                release = None
                last = None
                accepted.append(None)
                continue
            if release is None:
                release = edge
            take = line.valid and edge >= release + 4 and (last is None or edge - last >= 3)
            if take:
                last = edge
            accepted.append(bool(take))
        return accepted

    def frame_ends(self):
        """Line of the sixth sample of each input frame, restarting at every reset."""
        ends = []
        count = 0
        for index, take in enumerate(self.accepted()):
            if take is None:
                count = 0
                continue
            if take:
                count += 1
                if count % 6 == 0:
                    ends.append(index)
        return ends

    def epoch_frames(self, epoch_line):
        """Frame-zero end line and epoch offset for an epoch at epoch_line, samples after its edge."""
        accepted = self.accepted()
        count = 0
        after = None
        for index, take in enumerate(accepted):
            if take is None:
                count = 0
                after = None
                continue
            if take:
                count += 1
                if after is not None and count % 6 == 1:
                    return index, after
                if after is not None:
                    after += 1
            if index == epoch_line:
                after = 0
        return None, None


# ======================================================================
# Host programme
# ======================================================================

class Host:
    def __init__(self):
        self.entries = []
        self.tag = 0

    def op(self, code, field=0, mask=0, data=0):
        self.entries.append((code, field & 0xFFFF, mask & 0xFFFFFFFF, data & 0xFFFFFFFF))

    def write(self, addr, data, relaxed=False):
        self.op(OP_WRITE, addr | (RELAXED if relaxed else 0), 0, data)

    def read(self, addr, data, mask=0xFFFFFFFF, relaxed=False):
        self.op(OP_READ, addr | (RELAXED if relaxed else 0), mask, data & mask)

    def poll(self, addr, data, mask, timed=False):
        self.op(OP_POLL, addr | (TIMED if timed else 0), mask, data & mask)

    def wait_dsp(self, line):
        self.op(OP_WAIT_DSP, 0, 0, line)

    def wait_reg(self, cycles):
        self.op(OP_WAIT_REG, 0, 0, cycles)

    def start(self, length, other=False, measure=False):
        self.op(OP_START, int(other) | (int(measure) << 1), 0, length)

    def wait_end(self):
        self.op(OP_WAIT_END)

    def reset(self, dsp, reg, offset_ps, length_ns):
        self.op(OP_RESET, (RESET_DSP if dsp else 0) | (RESET_REG if reg else 0), offset_ps, length_ns)

    def reset_write(self, dsp, reg, addr, data, offset_ps, length_ns):
        field = addr | (RESET_DSP if dsp else 0) | (RESET_REG if reg else 0)
        self.op(OP_RESET_WRITE, field, (length_ns << 16) | offset_ps, data)

    def hold_read(self, addr, data):
        self.op(OP_HOLD_READ, addr, 0xFFFFFFFF, data)

    def reset_read(self, dsp, reg, addr, raise_ps, length_ns):
        self.op(OP_RESET_READ, addr | (RESET_DSP if dsp else 0) | (RESET_REG if reg else 0), raise_ps, length_ns)

    def loop(self, first, length, repeats):
        self.op(OP_LOOP, 0, (length << 16) | first, repeats)

    def post(self, write):
        self.tag ^= 1
        self.write(TABLE_CMD, self.tag | (2 if write else 0))
        self.poll(STATUS, self.tag, 0x1)

    def table_write(self, row, value):
        self.write(TABLE_ADDR, row)
        self.write(TABLE_WDATA_LO, value & 0xFFFFFFFF)
        self.write(TABLE_WDATA_HI, value >> 32)
        self.post(True)

    def table_read(self, row, value):
        self.write(TABLE_ADDR, row)
        self.post(False)
        self.read(TABLE_RDATA_LO, value & 0xFFFFFFFF)
        self.read(TABLE_RDATA_HI, value >> 32)

    def hex_lines(self):
        lines = [f"{code:02x}{field:04x}{mask:08x}{data:08x}" for code, field, mask, data in self.entries]
        lines.append(f"{OP_END:02x}{0:04x}{0:08x}{0:08x}")
        return lines


# ======================================================================
# Delay-model records
# ======================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def record_rows(delay_frames, rate=0.0, acceleration=0, reference=0, frequencies=None):
    """Rows 0 to 31 of a record; delay in frames, rate in frames per frame, acceleration raw c2."""
    c0 = int(round(delay_frames * FRAME_TURN)) & ((1 << 64) - 1)
    c1 = int(round(rate * FRAME_TURN)) & 0xFFFFFFFF
    c2 = acceleration & 0xFFFFFFFF
    rows = [0] * 32
    rows[0] = c0
    rows[1] = (c2 << 32) | c1
    rows[2] = reference & 0xFFFFFFFF
    frequencies = frequencies or [0] * 16
    for index, value in enumerate(frequencies[:8]):
        rows[8 + index] = value & 0xFFFFFFFF
    for index, value in enumerate(frequencies[8:16]):
        rows[16 + index] = value & 0xFFFFFFFF
    return rows


def random_frequencies(rng):
    return [int(value) for value in rng.integers(1 << 12, 1 << 28, 16)]


# ======================================================================
# Case assembly
# ======================================================================

class Case:
    folder = ROOT / "tests" / "cases"
    block_id = None
    origin = "scripts/gen_cases.py"

    def __init__(self, name, model_class, seed):
        self.name = name
        self.model_class = model_class
        self.stim = Stimulus(seed)
        self.host = Host()
        self.rng = np.random.default_rng(seed + 1000)
        self.table = {}
        self.control = dict(model_enable=0, interval_frames=16, active_record=0, threshold=64)
        self.events = [{}, {}]
        self.resync = set()
        self.notes = []

    # Preamble
    def load_table(self, rows_by_record, verify=True):
        for record, rows in rows_by_record.items():
            for offset, value in enumerate(rows):
                row = 32 * record + offset
                if value or offset in EVALUATED_ROWS:
                    self.table[row] = value
                    self.host.table_write(row, value)
        if verify:
            for record, rows in rows_by_record.items():
                self.host.table_read(32 * record, rows[0])
                self.host.table_read(32 * record + 1, rows[1])

    def set_controls(self, enable, interval, record, threshold):
        self.control = dict(model_enable=enable, interval_frames=interval, active_record=record, threshold=threshold)
        self.host.write(THRESHOLD, threshold)
        self.host.write(INTERVAL_FRAMES, interval)
        self.host.write(ACTIVE_RECORD, record)
        self.host.write(CTRL, enable)
        self.host.read(CTRL, enable)
        self.host.read(INTERVAL_FRAMES, interval)
        self.host.read(ACTIVE_RECORD, record)
        self.host.read(THRESHOLD, threshold)
        self.host.wait_reg(6)

    # Model events at a line, in one stream or both
    def at(self, line, action, streams=(0, 1)):
        for stream in streams:
            self.events[stream].setdefault(line, []).append(action)

    def run_model(self, stream, captures=None):
        reference = Reference(self.model_class)
        for row, value in self.table.items():
            reference.write_row(row, value)
        reference.set_control(**self.control)
        words = []
        for index, line in enumerate(self.stim.lines):
            for action in self.events[stream].get(index, ()):
                action(reference)
            if captures is not None and index in captures:
                captures[index] = reference.status()
            valid, slice_number, data = reference.step(line)
            words.append((valid << 34) | (slice_number << 32) | data)
        return words, reference

    def variant(self, constants=None, lines=None):
        """Model words with some schedule constants or stimulus lines changed."""
        namespace = self.model_class.step.__globals__
        saved = {name: namespace[name] for name in (constants or {})}
        kept = self.stim.lines
        try:
            namespace.update(constants or {})
            if lines:
                self.stim.lines = list(kept)
                for index, line in lines.items():
                    self.stim.lines[index] = line
            words, _ = self.run_model(0)
        finally:
            self.stim.lines = kept
            namespace.update(saved)
        return words

    def finish_status(self, reference, enabled):
        """Read every status register after the pipeline has drained."""
        self.host.wait_end()
        self.host.wait_reg(20)
        status = reference.status()
        self.host.read(ID, status["id"])
        for addr, key in COUNTERS.items():
            if key in status:
                self.host.read(addr, status[key])
            else:
                self.notes.append(f"model status has no {key}")
        running = status.get("model_running", enabled)
        self.host.read(STATUS, self.host.tag | (int(running) << 1), 0x7)

    def write(self, words, other=None, measure=False, enabled=True, reference=None):
        folder = self.folder / self.name
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.hex"):
            stale.unlink()
        length = len(self.stim.lines)
        marks = [(1 << 35) if index in self.resync else 0 for index in range(length)]
        header = f"// {self.name}: generated by {self.origin} from model/dtu_model.py, do not edit\n"

        def save(name, lines):
            (folder / name).write_text(header + "\n".join(lines) + "\n")

        save("stim.hex", [line.hex() for line in self.stim.lines])
        save("expect.hex", [f"{word | mark:09x}" for word, mark in zip(words, marks)])
        if other is not None:
            save("expect_other.hex", [f"{word | mark:09x}" for word, mark in zip(other, marks)])
        save("host.hex", self.host.hex_lines())
        frames = sum(1 for word in words if word >> 34 & 1) // 4
        print(f"{self.name:12s} {length:6d} lines {frames:5d} frames {len(self.host.entries):5d} host entries")
        for note in self.notes:
            print(f"{self.name:12s} note: {note}")


def zero_frames_after(words, line, count):
    """Slice 0 zero frames among the next count slice 0 frames from line on."""
    found = []
    for index in range(line, len(words)):
        word = words[index]
        if word >> 34 & 1 and (word >> 32 & 3) == 0:
            found.append((word & 0xFFFFFFFF) == ZERO_WORD)
            if len(found) == count:
                break
    return found


# ======================================================================
# Cases
# ======================================================================

def case_workload(model_class):
    case = Case("workload", model_class, 11)
    rising = record_rows(40.3, rate=0.045, acceleration=0x7FFFFFFF, reference=0,
                         frequencies=random_frequencies(case.rng))
    falling = record_rows(56.6, rate=-0.052, acceleration=-0x40000000, reference=300,
                          frequencies=random_frequencies(case.rng))

    # Reads held through a reset of each domain, timed from the release.
    # The clk_dsp read is raised three clk_reg cycles into the reset, once
    # the port has stopped taking requests.
    case.host.reset_read(True, False, ID, 150000, 200)
    case.host.reset_read(False, True, ID, 50000, 200)

    case.load_table({3: rising, 17: falling})
    case.set_controls(1, 16, 3, 48)

    # Strobes at r + 3 and r + 4 pin the release hold-off: the first must
    # be refused and the second taken. Short pkt_ready stalls each hold a
    # word of a frame, and the FIFO drains before the next frame.
    stim = case.stim
    stim.reset(30)
    first = len(stim.lines)
    stalls = [(first + 128 + 18 * frame + (index % 4), index + 1)
              for index, frame in enumerate((150, 210, 270, 330, 390, 450))]

    def ready(line):
        return not any(start <= line < start + length for start, length in stalls)

    stim.traffic(620 * 18 + 200, phase=4, early={3}, epochs={150}, ready=ready)
    stim.idle(160)

    # The record is switched half-way, well clear of any evaluation.
    ends = stim.frame_ends()
    frame_zero, offset = stim.epoch_frames(first + 150)
    zero_index = next(index for index, end in enumerate(ends) if end > frame_zero)
    switch_frame = zero_index + 19 * 16
    switch_line = ends[switch_frame] + 67 + 120
    case.host.start(len(stim.lines), measure=True)
    case.host.wait_dsp(first + 150)
    case.host.poll(EPOCH_OFFSET, offset, 0x7, timed=True)
    case.host.wait_dsp(switch_line - 60)
    case.host.write(ACTIVE_RECORD, 17)
    case.at(switch_line, lambda reference: reference.set_control(active_record=17))

    words, reference = case.run_model(0)
    case.finish_status(reference, True)

    # Status and unmapped accesses complete the address classes.
    case.host.write(ID, 0xFFFFFFFF)
    case.host.read(ID, case.block_id)
    case.host.write(0x200, 0xFFFFFFFF)
    case.host.read(0x200, 0)
    case.write(words)
    check_timing(case, words, reference, first)


def check_timing(case, words, reference, release):
    """Confirms that the port content pins the latencies that the bench takes from the model."""
    def same(other, lines):
        return all(words[line] == other[line] for line in lines)

    late = case.variant(constants={"LOAD": 71})
    commits = [entry["edge"] for entry in reference.model.events_of("commit")]
    moved = [edge for edge in commits if not same(late, range(edge + 41, edge + 59))]
    print(f"{case.name:12s} commits whose frame changes with a load one frame late: {len(moved)} of {len(commits)}")
    if not moved or commits[0] not in moved:
        case.notes.append("a load one frame late leaves the first commit's frame unchanged")

    lines = case.stim.lines
    refused, taken = lines[release + 3], lines[release + 4]
    early = Line(taken.rst, taken.valid, taken.epoch, taken.ready, refused.data, taken.scan, taken.reg_rst)
    missed = Line(taken.rst, 0, taken.epoch, taken.ready, taken.data, taken.scan, taken.reg_rst)
    for name, line in (("3", early), ("5", missed)):
        other = case.variant(lines={release + 4: line})
        changed = sum(1 for word, word_other in zip(words, other) if word != word_other)
        print(f"{case.name:12s} words changed by a release hold-off of {name}: {changed}")
        if not changed:
            case.notes.append(f"a release hold-off of {name} changes no word")


def case_r1(model_class):
    """Commits at every cycle offset of the frame, alternating rate and phase."""
    case = Case("commit_phase", model_class, 21)
    base = random_frequencies(case.rng)
    half_turn = [(value + (1 << 15) * 10 // 603) & 0xFFFFFFFF for value in base]
    forward = record_rows(60.3, rate=0.3, reference=0, frequencies=base)
    backward = record_rows(60.3 + 0.3 * 8, rate=-0.3, reference=8, frequencies=half_turn)
    case.load_table({1: forward, 2: backward})
    case.set_controls(1, 8, 1, 40)

    stim = case.stim
    stim.reset(30)
    epochs = []
    segment = 8 * 18 * 4 + 40
    stim.traffic(200)
    for offset in range(18):
        epochs.append(len(stim.lines) + offset)
        stim.traffic(segment, epochs={offset})
    stim.idle(160)

    # Switch records at the middle of every interval.
    case.host.start(len(stim.lines))
    ends = stim.frame_ends()
    for epoch_line in epochs:
        frame_zero, _ = stim.epoch_frames(epoch_line)
        zero_index = next(index for index, end in enumerate(ends) if end > frame_zero)
        for interval, record in ((0, 2), (1, 1), (2, 2)):
            frame = zero_index + 8 * interval + 4
            line = ends[frame] + 67 + 20
            case.host.wait_dsp(line - 40)
            case.host.write(ACTIVE_RECORD, record)
            case.at(line + 30, lambda reference, record=record: reference.set_control(active_record=record))
        # The last switch sits early in interval 3, because the next
        # epoch's first evaluation starts about 30 cycles after frame 28.
        frame = zero_index + 8 * 3 + 2
        line = ends[frame] + 67 + 20
        case.host.wait_dsp(line - 40)
        case.host.write(ACTIVE_RECORD, 1)
        case.at(line + 30, lambda reference: reference.set_control(active_record=1))

    words, reference = case.run_model(0)
    case.finish_status(reference, True)
    case.write(words)


def case_r2(model_class):
    """Reset release at each strobe phase, strobe gaps and early strobes."""
    case = Case("reset_phase", model_class, 31)
    rows = record_rows(7.6, rate=0.11, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({5: rows})
    case.set_controls(1, 8, 5, 56)

    stim = case.stim
    for phase in range(3):
        stim.reset(30)
        gaps = {strobe: int(case.rng.integers(1, 9)) for strobe in range(40, 700, 17)}
        early = set(range(400 + phase, 1800, 97))
        stim.traffic(60 * 20, phase=phase, epochs={160 + 5 * phase}, gaps=gaps, early=early)
    stim.idle(160)
    case.host.start(len(stim.lines))

    words, reference = case.run_model(0)
    case.finish_status(reference, True)
    case.write(words)


def case_delay(model_class):
    """Reset then D = 508, commits across the delay range and a clk_dsp reset in traffic."""
    case = Case("delay_jump", model_class, 41)
    frequencies = random_frequencies(case.rng)
    targets = [
        (0, 508.5), (1, 0.25), (2, 300.5), (1, 0.25), (3, 2.25), (4, 0.25), (5, 3.25), (4, 0.25),
        (6, 600.0), (7, -40.0), (0, 508.5), (1, 0.25),
    ]
    # Only the first three records carry phases, to keep the table load short.
    records = {0: record_rows(508.5, frequencies=frequencies), 1: record_rows(0.25, frequencies=frequencies),
               2: record_rows(300.5, frequencies=frequencies), 3: record_rows(2.25),
               4: record_rows(0.25, rate=0.0001), 5: record_rows(3.25),
               6: record_rows(600.0), 7: record_rows(-40.0)}
    case.load_table(records)
    case.set_controls(1, 16, 0, 60)

    stim = case.stim
    stim.reset(30)
    frames_per_step = 32
    total_frames = 528 + frames_per_step * len(targets) + 30
    first = stim.traffic(total_frames * 18 + 200, epochs={150})
    reset_line = len(stim.lines)
    stim.reset(40)
    stim.traffic(40 * 18, epochs={200})
    stim.idle(160)

    case.host.start(len(stim.lines))
    ends = [end for end in stim.frame_ends() if end < reset_line]
    frame_zero, _ = stim.epoch_frames(first + 150)
    zero_index = next(index for index, end in enumerate(ends) if end > frame_zero)
    output_lines = []
    for step, (record, _) in enumerate(targets[1:], start=1):
        frame = zero_index + 528 + frames_per_step * (step - 1)
        line = ends[frame + 8] + 67
        case.host.wait_dsp(line - 60)
        case.host.write(ACTIVE_RECORD, record)
        case.at(line, lambda reference, record=record: reference.set_control(active_record=record))
        output_lines.append(ends[frame + 32] + 108)
    case.host.wait_dsp(reset_line + 40)
    case.host.read(INTERVAL_FRAMES, 16, relaxed=True)

    words, reference = case.run_model(0)
    for step, line in enumerate(output_lines, start=1):
        before = targets[step - 1][1]
        after = targets[step][1]
        jump = abs(min(max(after, 0), 509) - min(max(before, 0), 509))
        zeros = zero_frames_after(words, line, 4)
        expected = [True, True, False, False] if jump > 1.0 else [False] * 4
        if zeros != expected:
            case.notes.append(f"commit {before} to {after}: model zero frames {zeros}, spec reads {expected}")
    case.finish_status(reference, True)
    case.write(words)


def case_r6(model_class):
    """Host table writes to the active record swept across one evaluation."""
    case = Case("table_lock", model_class, 61)
    interval = 32
    rows = [0, 1, 2, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 3, 7, 24, 31]
    stim = case.stim
    stim.reset(30)
    first = stim.traffic((len(rows) + 3) * interval * 18 + 300, epochs={150})
    stim.idle(160)

    # The epoch offset adds up to 5/6 frame, so c0 is chosen to keep every
    # frame's delay inside one integer frame whichever record is used.
    ends = stim.frame_ends()
    frame_zero, offset = stim.epoch_frames(first + 150)
    zero_index = next(index for index, end in enumerate(ends) if end > frame_zero)
    frequencies = random_frequencies(case.rng)
    base = record_rows(20.3 - offset / 6.0, rate=0.0002, reference=0, frequencies=frequencies)
    case.load_table({9: base, 10: record_rows(3.0)})
    case.set_controls(1, interval, 9, 50)

    host = case.host
    host.start(len(stim.lines), other=True)
    for test, row_offset in enumerate(rows):
        row = 32 * 9 + row_offset
        old = base[row_offset]
        new = changed_word(row_offset, old, case.rng)
        evaluation = ends[zero_index + interval * test] + 67
        sweep = evaluation - 24 + 4 * test
        host.wait_dsp(sweep - 100)
        host.write(TABLE_ADDR, row)
        host.write(TABLE_WDATA_LO, new & 0xFFFFFFFF)
        host.write(TABLE_WDATA_HI, new >> 32)
        host.wait_dsp(sweep)
        host.post(True)
        host.wait_dsp(evaluation + 200)
        host.write(TABLE_WDATA_LO, old & 0xFFFFFFFF)
        host.write(TABLE_WDATA_HI, old >> 32)
        host.post(True)
        case.at(evaluation - 8, lambda reference, row=row, new=new: reference.write_row(row, new), streams=(1,))
        case.at(evaluation + 420, lambda reference, row=row, old=old: reference.write_row(row, old), streams=(1,))
        case.resync.add(ends[zero_index + interval * (test + 1)] + 108)

    first, reference = case.run_model(0)
    second, _ = case.run_model(1)
    case.finish_status(reference, True)
    case.write(first, other=second)


def changed_word(row_offset, old, rng):
    """A new row value that keeps the integer delay of every frame."""
    if row_offset == 0:
        return old + int(0.1 * FRAME_TURN)
    if row_offset == 1:
        return ((old & 0xFFFFFFFF) + int(0.00005 * FRAME_TURN)) | ((0x00100000) << 32)
    if row_offset == 2:
        return 150
    return int(rng.integers(1, 1 << 62)) | (int(rng.integers(1 << 10, 1 << 28)))


def case_resets(model_class):
    case = Case("resets", model_class, 71)
    rows = record_rows(12.4, rate=0.02, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({0: rows})
    case.set_controls(0, 16, 0, 64)

    # TABLE_CMD returns to 0 at a clk_reg reset, so the tag is left at 0
    # to avoid posting a command by the reset.
    if case.host.tag:
        case.host.table_read(0, rows[0])

    stim = case.stim
    host = case.host
    stim.reset(30)
    stim.traffic(900)
    enable_line = len(stim.lines)
    stim.traffic(900, epochs={400})
    long_reset = len(stim.lines)
    stim.reset(120)
    stim.traffic(50 * 18, epochs={300})
    short_reset = len(stim.lines)
    stim.reset(24)
    stim.traffic(40 * 18, epochs={250})
    stim.idle(160)
    host.start(len(stim.lines))

    # A clk_reg reset in traffic leaves every control register at its
    # reset value, so the clk_dsp side sees no change.
    host.wait_dsp(300)
    host.reset(False, True, 1700, 200)
    host.read(CTRL, 0, relaxed=True)
    for addr, value in CONTROL_RESET.items():
        host.read(addr, value)

    # K and the enable are set before the epoch and stay after clk_dsp resets.
    host.wait_dsp(enable_line)
    host.write(INTERVAL_FRAMES, 8)
    host.write(CTRL, 1)
    case.at(enable_line + 200, lambda reference: reference.set_control(model_enable=1, interval_frames=8))

    # A write raised while clk_dsp is held in reset waits for the release.
    host.wait_dsp(long_reset + 30)
    host.write(THRESHOLD, 64, relaxed=True)
    host.read(INTERVAL_FRAMES, 8)
    host.read(CTRL, 1)

    # Access in the first clk_reg cycle after a minimum-length reset
    host.wait_dsp(short_reset + 24)
    host.read(INTERVAL_FRAMES, 8, relaxed=True)

    words, reference = case.run_model(0)
    status = reference.status()
    host.wait_end()
    host.wait_reg(20)
    host.read(ID, case.block_id)
    for addr, key in COUNTERS.items():
        if key in status:
            host.read(addr, status[key])

    # Minimum-length resets swept over one clk_reg period during a write
    value = 0x100
    for dsp, reg in ((True, False), (False, True), (True, True)):
        for offset_ps in range(0, 50000, 4000):
            value += 7
            host.reset_write(dsp, reg, INTERVAL_FRAMES, value, offset_ps, 200)
            host.write(THRESHOLD, value & 0x3FF, relaxed=True)
            host.read(THRESHOLD, value & 0x3FF)
    host.reset(True, False, 0, 2000)
    host.read(THRESHOLD, value & 0x3FF, relaxed=True)
    host.read(INTERVAL_FRAMES, value)
    host.reset(True, True, 10000, 200)
    host.read(THRESHOLD, 64, relaxed=True)
    host.read(INTERVAL_FRAMES, 16)
    host.read(ID, case.block_id)
    case.write(words)


def case_limits(model_class):
    case = Case("limits", model_class, 81)
    rows = record_rows(9.7, rate=-0.04, acceleration=0x1000000, reference=5, frequencies=random_frequencies(case.rng))
    other = record_rows(14.2, rate=0.06, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({4: rows, 31: other})
    case.set_controls(1, 10, 4, 24)

    stim = case.stim
    host = case.host
    stim.reset(30)
    stim.traffic(200)

    # Epochs at each offset, each read back from EPOCH_OFFSET
    reads = []
    for offset in range(6):
        start = len(stim.lines)
        stim.traffic(1200)
        for epoch_line in range(start + 300, start + 330):
            _, found = stim.epoch_frames(epoch_line)
            if found == offset and not stim.lines[epoch_line].valid:
                stim.lines[epoch_line].epoch = 1
                reads.append((epoch_line + 400, offset))
                break

    # FIFO overflow, an early strobe burst and an epoch during an interval
    stall = len(stim.lines) + 500
    stim.traffic(2400, ready=lambda line: not (stall <= line < stall + 260),
                 early=set(range(900, 1000, 7)), epochs={120, 1520})
    stall_short = len(stim.lines) + 300
    stim.traffic(1200, ready=lambda line: not (stall_short <= line < stall_short + 40) and line % 5 != 0)
    stim.idle(200)

    host.start(len(stim.lines))
    captures = {line: None for line, _ in reads}
    for line, offset in reads:
        host.wait_dsp(line)
        host.read(EPOCH_OFFSET, offset, 0x7)
    host.wait_dsp(stall + 100)
    host.write(ACTIVE_RECORD, 31)
    case.at(stall + 200, lambda reference: reference.set_control(active_record=31))

    words, reference = case.run_model(0, captures)
    for line, offset in reads:
        seen = captures[line].get("epoch_offset")
        if seen is not None and seen != offset:
            case.notes.append(f"epoch at line {line - 400}: model offset {seen}, bench count {offset}")
    case.finish_status(reference, True)
    case.write(words)


def case_registers(model_class):
    case = Case("registers", model_class, 91)
    host = case.host

    # Reset values
    for addr, value in CONTROL_RESET.items():
        host.read(addr, value)
    host.read(ID, case.block_id)
    for addr in range(STATUS, EPOCH_OFFSET + 1):
        host.read(addr, 0)

    # Control registers
    for addr, mask in CONTROL_MASK.items():
        if addr == TABLE_CMD:
            continue
        for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A, 0x00000000):
            host.write(addr, pattern)
            host.read(addr, pattern & mask)
    host.write(ACTIVE_RECORD, 0x13)
    host.write(INTERVAL_FRAMES, 3)

    # Status registers ignore writes
    for addr in range(ID, EPOCH_OFFSET + 1):
        host.write(addr, 0xFFFFFFFF)
    host.read(ID, case.block_id)
    host.read(STATUS, 0)
    for addr in range(TABLE_RDATA_LO, EPOCH_OFFSET + 1):
        host.read(addr, 0)

    # Unmapped addresses
    for addr in (0x008, 0x00F, 0x010, 0x0FF, 0x10B, 0x10F, 0x1FF, 0x200, 0x301, 0x400, 0x800, 0xFFF):
        host.write(addr, 0xFFFFFFFF)
        host.read(addr, 0)
    host.read(CTRL, 0)
    host.read(INTERVAL_FRAMES, 3)
    host.read(ACTIVE_RECORD, 0x13)
    host.read(THRESHOLD, 0)

    # Table rows in both banks, through TABLE_CMD
    values = {0: 0x0123456789ABCDEF, 511: 0xFEDCBA9876543210, 512: 0x0F0F0F0FF0F0F0F0,
              700: 0xFFFFFFFFFFFFFFFF, 1023: 0x8000000000000001}
    for row, value in values.items():
        host.table_write(row, value)
    for row, value in values.items():
        host.table_read(row, value)
    host.read(TABLE_CMD, host.tag)
    host.write(TABLE_CMD, host.tag | 2)
    host.wait_reg(20)
    host.read(STATUS, host.tag, 0x1)
    host.table_read(1023, values[1023])

    # A request held past its acknowledge is a second access
    host.hold_read(ID, case.block_id)
    host.hold_read(INTERVAL_FRAMES, 3)
    host.write(CTRL, 0)
    host.read(STATUS, host.tag, 0x7)

    case.stim.idle(1)
    words = [0]
    case.write(words)


def boundaries_stimulus(case):
    """Lines of the boundaries segment, from its reset on; returns the first line after the reset."""
    stim = case.stim
    stim.reset(30)
    first = len(stim.lines)

    # Stalls of up to 80 cycles keep every frame, and the longer ones drop some.
    stalls = [(600, 40), (1000, 60), (1400, 75), (1800, 100), (2300, 150), (2900, 45),
              (3500, 80), (4200, 130), (5000, 50), (5700, 90), (6500, 200), (7400, 70), (8300, 260)]

    def ready(line):
        return not any(start <= line - first < start + length for start, length in stalls)

    stim.traffic(160 * 18, epochs={150}, ready=ready)

    # Slice 1 holds subchannel 7 at exactly 128 after scaling, first in I
    # and then in Q. Slice 3 turns at a magnitude of about 320, so each of
    # its I and Q passes 127 and -128 alone. All other outputs of the two
    # slices stay inside the sat8 range.
    stim.start_tones({1: (31.75, CENTRE_7, 0.06), 3: (80.0, ROTATING_7, 0.0)})
    stim.traffic(190 * 18, ready=ready)
    stim.start_tones({1: (31.75, CENTRE_7, 1.631), 3: (80.0, ROTATING_7, 0.0)})
    stim.traffic(190 * 18, ready=ready)
    stim.start_tones({})
    stim.traffic(40 * 18, ready=ready)
    stim.idle(200)
    return first


def boundaries_record(case, first):
    # Band 1 uses f_k = 2^16, so each phase is tau mod 2^32 and each rate is
    # rho. The phase sits one below a bit 22 carry with a rate of one, so the
    # phase word's top bits step once after the commit and then hold.
    _, offset = case.stim.epoch_frames(first + 150)
    tau = 12 * FRAME_TURN + 0x4B3FFFFF
    rows = record_rows(0.0, frequencies=random_frequencies(case.rng)[:8] + [1 << 16] * 8)
    rows[0] = (tau - offset * OFFSET_STEP) & ((1 << 64) - 1)
    rows[1] = 1
    return rows


def boundaries_check(case, reference, first):
    evaluation = first_evaluation(reference, first)
    if any(phase & 0x3FFFFF != 0x3FFFFF for phase in evaluation.phases[1]) or evaluation.phase_rates[1] != [1] * 8:
        case.notes.append("band 1 phases are not one below a bit 22 carry")


def first_evaluation(reference, line):
    return next(entry["words"] for entry in reference.model.events_of("evaluation") if entry["edge"] > line)


def case_boundaries(model_class):
    """FFT outputs at the sat8 limits, FIFO stalls in traffic and band 1 phases on a bit 22 carry."""
    case = Case("boundaries", model_class, 101)
    first = boundaries_stimulus(case)
    rows = boundaries_record(case, first)
    case.load_table({12: rows})
    case.set_controls(1, 0xFFFF, 12, 40)
    case.host.start(len(case.stim.lines))

    words, reference = case.run_model(0)
    boundaries_check(case, reference, first)
    case.finish_status(reference, True)
    case.write(words)


def case_long_run(model_class):
    """1,160 frames past the writer's count wrap, an odd threshold and a slice 0 tone."""
    case = Case("long_run", model_class, 131)
    stim = case.stim
    stim.reset(30)
    first = len(stim.lines)

    # Noise first, so that slice 0's rotated values fall on -48 and -47
    # around the lower threshold. Then slice 0 subchannel 7 turns at a
    # magnitude of 120 to 123, just inside the sat8 range. The write count
    # wraps at frame 1024 while frames about 200 old are read.
    stim.traffic(600 * 18, epochs={150})
    stim.start_tones({0: (30.5, ROTATING_7, 0.3)})
    stim.traffic(560 * 18)
    stim.start_tones({})
    stim.idle(200)

    rows = record_rows(200.4, rate=0.01, frequencies=random_frequencies(case.rng))
    case.load_table({6: rows})
    case.set_controls(1, 64, 6, 47)
    case.host.start(len(stim.lines))

    words, reference = case.run_model(0)
    if len(stim.lines) - first < 1100 * 18:
        case.notes.append("traffic ends before the write count wraps")
    case.finish_status(reference, True)
    case.write(words)


def case_scan_exit(model_class):
    """Test mode left around a clk_dsp reset release, as at the end of a tester pattern."""
    case = Case("scan_exit", model_class, 141)
    rows = record_rows(5.4, rate=0.03, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({7: rows})
    case.set_controls(1, 8, 7, 52)

    # scan_mode rises two lines into the reset and falls after the line
    # release + offset, so 0 is the edge r itself. Strobes run from r on,
    # and in test mode the first of them is accepted.
    stim = case.stim
    for offset in (-3, -1, 0, 1, 2, 3, 5):
        start = len(stim.lines)
        stim.reset(30)
        release = stim.traffic(40 * 18, epochs={200})
        for index in range(start + 2, release + offset + 1):
            stim.lines[index].scan = 1
    stim.idle(160)
    case.host.start(len(stim.lines))

    words, reference = case.run_model(0)
    case.finish_status(reference, True)
    case.write(words)


def case_min_reset(model_class, name="min_reset", length=24):
    """Resets of the minimum length in traffic: rst_dsp_n, rst_reg_n, then both."""
    case = Case(name, model_class, 151)
    rows = record_rows(9.3, rate=0.02, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({0: rows})
    case.set_controls(1, 16, 0, 64)

    # A clk_reg reset returns every control register to its reset value,
    # which this case uses apart from MODEL_ENABLE. TABLE_CMD returns to 0,
    # so the tag is left at 0 to avoid posting a command by the reset.
    if case.host.tag:
        case.host.table_read(0, rows[0])

    stim = case.stim
    host = case.host
    stim.reset(length)
    first = stim.traffic(60 * 18, epochs={150})

    # rst_dsp_n alone, while frames are in the pipeline and the FIFO
    stim.reset(length)
    second = stim.traffic(60 * 18, epochs={200})

    # rst_reg_n alone, 20 cycles after a commit. MODEL_ENABLE clears at the
    # first transfer after the release and drops the pending interval, and
    # an epoch after the host has set it again restarts the model.
    ends = stim.frame_ends()
    frame_zero, _ = stim.epoch_frames(second + 200)
    zero_index = next(index for index, end in enumerate(ends) if end > frame_zero)
    reg_reset = ends[zero_index + 32] + 67 + 20
    third = len(stim.lines)
    stim.traffic(50 * 18, epochs={reg_reset + 600 - third})
    for index in range(reg_reset, reg_reset + length):
        stim.lines[index].reg_rst = 0

    # Both resets on the same lines
    both = len(stim.lines)
    stim.reset(length)
    for index in range(both, both + length):
        stim.lines[index].reg_rst = 0
    fourth = stim.traffic(60 * 18, epochs={600})
    stim.idle(160)

    host.start(len(stim.lines))
    for line in (reg_reset, both):
        case.at(line, lambda reference: reference.set_control(model_enable=0))
        host.wait_dsp(line + length + 2)
        host.write(CTRL, 1, relaxed=True)
        host.read(CTRL, 1)
        case.at(line + 400, lambda reference: reference.set_control(model_enable=1))

    words, reference = case.run_model(0)
    commits = [entry["edge"] for entry in reference.model.events_of("commit")]
    if any(reg_reset <= edge < reg_reset + 600 for edge in commits):
        case.notes.append("a commit falls between the clk_reg reset and the next epoch")
    if not any(first <= edge < both for edge in commits) or not any(edge > fourth for edge in commits):
        case.notes.append("the model commits before and after the resets are missing")
    case.finish_status(reference, True)
    case.write(words)


def case_short_reset(model_class):
    """As min_reset with resets of one clk_dsp line, below the minimum length."""
    case_min_reset(model_class, "short_reset", 1)


def case_scan_reset(model_class):
    """clk_dsp resets of five down to one edge in traffic with scan_mode high."""
    case = Case("scan_reset", model_class, 171)
    rows = record_rows(9.3, rate=0.02, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({0: rows})
    case.set_controls(1, 16, 0, 64)

    # In test mode the internal resets follow the port, so each pulse
    # reaches the slices with its own length. Each length falls at three
    # phases of the frame, with scan_mode high from 100 lines before the
    # pulse to 60 lines after it.
    stim = case.stim
    stim.reset(30)
    stim.traffic(60 * 18, epochs={150})
    segments = []
    for length in (5, 4, 3, 2, 1):
        segments.append((length, len(stim.lines)))
        for gap in (0, 7, 13):
            start = len(stim.lines)
            stim.traffic(100)
            pulse = len(stim.lines) + gap
            stim.traffic(gap + length + 60)
            for index in range(pulse, pulse + length):
                stim.lines[index].rst = 0
            for index in range(start, len(stim.lines)):
                stim.lines[index].scan = 1
            stim.traffic(20 * 18, epochs={200})
    stim.idle(160)
    print(f"{case.name:12s} segments (edges, first line): {segments}")
    case.host.start(len(stim.lines))

    words, reference = case.run_model(0)
    case.finish_status(reference, True)
    case.write(words)


def with_rate_fault(model_class, phase_rate_flip=0, delay_rate_clear=0):
    """Model class whose slices load subchannel 3's phase rate and the delay rate with bits changed."""
    class RateFault(model_class):
        def _load(self, out, evaluation):
            super()._load(out, evaluation)
            for slice_unit in self.slices:
                slice_unit.phase_rates[3] ^= phase_rate_flip
                slice_unit.delay_rate &= ~delay_rate_clear

    return RateFault


def rate_stimulus(case):
    """Lines of the rate segment, from its reset on; returns the first line after the reset."""
    stim = case.stim
    stim.sigma = 12.0
    stim.reset(30)
    first = len(stim.lines)

    # Slice 0 holds a tone at the centre of subchannel 3, which leaves its
    # interpolated value still at (-108, 35). Rotated by phase 205 its I is
    # 0 and by 204 it is -1, so that code shows the phase step in every
    # frame. The other slices carry low noise for the delay fraction.
    # The tone's sample count restarts at this reset, to keep its phase at
    # every frame start whatever lines came before.
    stim.start_tones({0: (28.0, 3.0 / 8.0, 4.397)})
    stim.strobes = 0
    stim.traffic(250 * 18, epochs={60})
    stim.idle(200)
    return first


def rate_record(case, first):
    # Every f_k is 2^16, so each phase is tau mod 2^32 and each phase rate
    # is rho. tau ends in 22 ones, so a phase rate with bit 10 set carries
    # into bit 22 at the first advance, and rho = 0x400 gives a delay rate
    # of 2 whose first advance carries into the fraction (delay bit 11).
    _, offset = case.stim.epoch_frames(first + 60)
    tau = 2 * FRAME_TURN + (205 << 22) - 1
    rho = 0x400
    rows = record_rows(0.0, frequencies=[1 << 16] * 16)
    rows[0] = (tau - offset * OFFSET_STEP) & ((1 << 64) - 1)
    rows[1] = rho
    return rows


def rate_check(case, words, reference, first):
    evaluation = first_evaluation(reference, first)
    if any(phase & 0x3FFFFF != 0x3FFFFF for band in evaluation.phases for phase in band):
        case.notes.append("phases are not one below a bit 22 carry")
    if evaluation.delay_rate != 2 or evaluation.delay & 0x7FF != 0x7FF:
        case.notes.append("the delay is not one rate step below a fraction carry")

    # The segment's words must change with either rate bit wrong
    kept = case.model_class
    for name, fault in (("phase_rate[3] bit 10 inverted", dict(phase_rate_flip=1 << 10)),
                        ("delay_rate bit 1 stuck at 0", dict(delay_rate_clear=1 << 1))):
        case.model_class = with_rate_fault(kept, **fault)
        try:
            other, _ = case.run_model(0)
        finally:
            case.model_class = kept
        changed = [index for index, (word, word_other) in enumerate(zip(words, other))
                   if index >= first and word != word_other]
        slice_zero = sum(1 for index in changed if words[index] >> 32 & 3 == 0)
        print(f"{case.name:12s} words changed with {name}: {len(changed)}, {slice_zero} of slice 0")
        if not changed:
            case.notes.append(f"{name} changes no word")


def case_rate_carry(model_class):
    """Phase and delay one step below a carry, so single rate bits show from the first advance."""
    case = Case("rate_carry", model_class, 181)
    first = rate_stimulus(case)
    rows = rate_record(case, first)
    case.load_table({9: rows})
    case.set_controls(1, 0xFFFF, 9, 4)
    case.host.start(len(case.stim.lines))

    words, reference = case.run_model(0)
    rate_check(case, words, reference, first)
    case.finish_status(reference, True)
    case.write(words)


def case_frame_count(model_class):
    """524,355 slice 0 frames (2^19 + 67) of one repeated input frame, for FRAME_COUNT bit 19."""
    case = Case("frame_count", model_class, 161)
    rows = record_rows(12.5, reference=0, frequencies=random_frequencies(case.rng))
    case.load_table({2: rows})
    case.set_controls(1, 64, 2, 40)

    # Every input frame carries the same six samples and the delay and
    # phases hold still. The filter's branch order repeats every four
    # frames (a hop of 6 on 8 branches), so once the window is full the
    # output repeats every four frames and four frames of lines stand for
    # all later ones.
    stim = case.stim
    samples = [stim.sample_word() for _ in range(6)]

    def frame_lines(epoch=False):
        lines = []
        for index in range(18):
            valid = int(index % 3 == 0)
            data = samples[index // 3] if valid else 0
            lines.append(Line(1, valid, int(epoch and index == 1), 1, data))
        return lines

    stim.reset(30)
    stim.lines.extend(frame_lines() * 8 + frame_lines(epoch=True) + frame_lines() * 191)
    body = len(stim.lines)
    stim.lines.extend(frame_lines() * 4)
    tail = len(stim.lines)
    stim.idle(200)
    repeats = ((1 << 19) + 64 - 200) // 4 + 1
    length = body + (tail - body) * repeats + (len(stim.lines) - tail)

    # The whole stream goes through the model, which checks that every
    # copy of the loop gives the words of the first.
    reference = Reference(model_class)
    for row, value in case.table.items():
        reference.write_row(row, value)
    reference.set_control(**case.control)
    words = []
    for index in range(body):
        valid, slice_number, data = reference.step(stim.lines[index])
        words.append((valid << 34) | (slice_number << 32) | data)
    # The model's event log is dropped after each copy to bound memory.
    loop_words = []
    for copy in range(repeats):
        reference.model.log.clear()
        for index in range(body, tail):
            valid, slice_number, data = reference.step(stim.lines[index])
            word = (valid << 34) | (slice_number << 32) | data
            if copy == 0:
                loop_words.append(word)
            elif word != loop_words[index - body]:
                raise SystemExit(f"gen_cases: frame_count copy {copy} line {index - body} differs from the first")
    words.extend(loop_words)
    for index in range(tail, len(stim.lines)):
        valid, slice_number, data = reference.step(stim.lines[index])
        words.append((valid << 34) | (slice_number << 32) | data)

    case.host.loop(body, tail - body, repeats)
    case.host.start(length)
    case.finish_status(reference, True)
    status = reference.status()
    print(f"{case.name:12s} {length} stimulus lines, model FRAME_COUNT {status['frame_count']}")
    if not status["frame_count"] >> 19 & 1:
        case.notes.append("FRAME_COUNT bit 19 is clear at the end")
    case.write(words)


def case_boundaries_rates(model_class):
    """The boundaries case, then the rate_carry segment after a clk_dsp reset."""
    case = Case("boundaries_rates", model_class, 101)
    stim = case.stim
    host = case.host
    first = boundaries_stimulus(case)
    rows = boundaries_record(case, first)
    case.load_table({12: rows})
    case.set_controls(1, 0xFFFF, 12, 40)
    reset_line = len(stim.lines)
    rate_first = rate_stimulus(case)
    rate_rows = rate_record(case, rate_first)
    host.start(len(stim.lines))

    # Record 9 is loaded in the boundaries traffic, long after its only
    # evaluation, because the writes take longer than the gap between
    # the segments. No evaluation reads the table until the next epoch.
    host.wait_dsp(first + 1000)
    for offset, value in enumerate(rate_rows):
        if value or offset in EVALUATED_ROWS:
            row = 32 * 9 + offset
            host.table_write(row, value)
            case.at(reset_line, lambda reference, row=row, value=value: reference.write_row(row, value))
    host.table_read(32 * 9, rate_rows[0])
    host.table_read(32 * 9 + 1, rate_rows[1])
    host.write(ACTIVE_RECORD, 9)
    host.read(ACTIVE_RECORD, 9)
    case.at(reset_line, lambda reference: reference.set_control(active_record=9, threshold=4))

    # Model status over the idle lines ahead of the reset
    captures = {line: None for line in range(reset_line - 200, reset_line)}
    words, reference = case.run_model(0, captures)
    events = reference.model.events_of
    settled = max(entry["edge"] for kind in COUNTED_EVENTS for entry in events(kind) if entry["edge"] <= reset_line)
    next_read = min(entry["edge"] for entry in events("read") if entry["edge"] > reset_line)

    # The clk_dsp reset clears the counters, so the boundaries counts are
    # read in the idle lines before it. Only three reads fit in that gap.
    status_line = settled + 8
    held = captures[status_line]
    if held != captures[reset_line - 1]:
        case.notes.append("the boundaries counters change before the reset")
    host.wait_dsp(status_line)
    for addr in (DROP_COUNT, SATURATION_COUNT, FRAME_COUNT):
        host.read(addr, held[COUNTERS[addr]])
    if status_line + 3 * ACCESS_LINES > reset_line:
        case.notes.append("the boundaries counters are read too close to the reset")

    # THRESHOLD changes after the release and before the first read of the
    # rate segment. Control accesses wait while clk_dsp is in reset, so the
    # write is relaxed. The model takes the value at the reset.
    host.wait_dsp(rate_first + 2)
    host.write(THRESHOLD, 4, relaxed=True)
    host.read(THRESHOLD, 4)
    if rate_first + 2 * ACCESS_LINES > next_read:
        case.notes.append("the rate segment reads a frame before THRESHOLD is written")
    print(f"{case.name:12s} counters read from line {status_line}, reset at {reset_line}, "
          f"first rate segment read at {next_read}")

    boundaries_check(case, reference, first)
    rate_check(case, words, reference, rate_first)
    case.finish_status(reference, True)
    case.write(words)


CASES = {
    "workload": case_workload,
    "commit_phase": case_r1,
    "reset_phase": case_r2,
    "delay_jump": case_delay,
    "table_lock": case_r6,
    "resets": case_resets,
    "limits": case_limits,
    "registers": case_registers,
    "boundaries": case_boundaries,
    "long_run": case_long_run,
    "scan_exit": case_scan_exit,
    "min_reset": case_min_reset,
    "short_reset": case_short_reset,
    "scan_reset": case_scan_reset,
    "rate_carry": case_rate_carry,
    "boundaries_rates": case_boundaries_rates,
    "frame_count": case_frame_count,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="cases to write, all when none is named")
    parser.add_argument("--model", default=str(ROOT / "model" / "dtu_model.py"), help="file that holds DtuModel")
    parser.add_argument("--revision", type=lambda text: int(text, 0),
                        help="ID revision field of a trial build, the model's REVISION when not given")
    parser.add_argument("--out", type=Path, default=Case.folder, help="folder that receives the case folders")
    arguments = parser.parse_args()
    for name in arguments.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    module = load_model(arguments.model)
    model_class = module.DtuModel
    revision = module.REVISION if arguments.revision is None else arguments.revision
    Reference.revision = revision
    Case.block_id = module.block_id(revision)
    Case.folder = arguments.out.resolve()
    if revision != module.REVISION:
        Case.origin = f"scripts/gen_cases.py --revision {revision:#04x}"
    print(f"gen_cases: ID {Case.block_id:08x} into {Case.folder}")

    names = arguments.cases or list(CASES)
    for name in names:
        CASES[name](model_class)

    # Folders of dropped cases
    if not arguments.cases:
        for folder in Case.folder.iterdir():
            if folder.is_dir() and folder.name not in CASES and (folder / "host.hex").exists():
                shutil.rmtree(folder)


if __name__ == "__main__":
    main()
