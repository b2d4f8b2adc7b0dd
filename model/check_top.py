#!/usr/bin/env python3
"""Check a top-level testbench run against the bit-exact model."""

import argparse
import json
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bte_model import chain, chanest, link  # noqa: E402
from bte_model.align_status import ALIGN_LIMIT, align_status  # noqa: E402
from bte_model.fft import positions_to_bins  # noqa: E402
from bte_model.precoder import Precoder  # noqa: E402
from bte_model.sequences import BEAMS, CP_LEN, FIRST_SWEEP_SYMBOL, SYMBOL_LEN, Config  # noqa: E402

PILOT_END = 5 * SYMBOL_LEN          # descriptor leaves after symbol 4
BRING_UP = 507                       # capture bring-up bound, proc cycles
RESTORE_SAMPLES = 135                # lost flag clear to the restored delay
WINDOW_START = SYMBOL_LEN - 4        # symbol 1 window, where H takes its mask
SPAN_NS = 10                         # one sample
REGISTER_DEFAULTS = {0x0004: 0, 0x0018: 0x1000, 0x0020: 0x01, 0x0024: 0}

# Beamformer slots (Beamformer interface, Sweep) and the strobe window
# (Strobe window). The landing point is taken through the reference chain,
# chain 0, whose converter is given the assumed pipeline of 16 samples, and
# the pad and board add an assumed 5 ns.
STROBE_LEAD = 32
CONVERTER_PIPELINE_NS = 160.0
PAD_AND_BOARD_NS = 5.0
LANDING_NS = (0.0, 180.0)
BEAM_SELECT = 0x01

# An SNR entry is written once its window has left the FFT and the writer has
# run, which is after the window's last sample and well before 800 samples.
SNR_EARLIEST = 256
SNR_LATEST = 800

# The first sample taken after a register trigger, in samples after the
# committing SCK edge: the reg synchronizer, the toggle, the proc
# synchronizer and the three edges of the capture front, within 200 ns.
REGISTER_TRIGGER_SPAN = (0, 20)

# Converter control SPI frame (Converter control SPI, Frame timing), in ns
# from the CS_N fall, and the bound from the committing SCK edge to that fall
# through the reg synchronizer.
CONV_FRAME = {"first_rise": 40.0, "last_fall": 1920.0, "select": 1960.0, "busy": 2000.0}
CONV_SETUP_HOLD = 40.0
CONV_START_NS = 100.0

# A QSPI read takes its value on the first dummy clock, 880 ns before the
# read ends and is logged.
READ_LATCH_NS = 880

# irq_n follows IRQ_ENABLE and IRQ_CLEAR within two reg edges of the write,
# which is at most this long after the committing SCK edge.
IRQ_LATENCY_NS = 120.0


class Report:
    def __init__(self):
        self.failures = []
        self.notes = []

    def fail(self, message):
        self.failures.append(message)

    def note(self, message):
        self.notes.append(message)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Run files

def read_events(path):
    events = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                events.append(fields)
    return events


def read_samples(path):
    """Segments of (index, re[4], im[4], mask), split where the index restarts."""
    segments = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                raise ValueError("samples.log line %d does not parse" % number)
            index = int(fields[0])
            re_word = int(fields[1], 16)
            im_word = int(fields[2], 16)
            mask = int(fields[3], 16)
            if index == 0 or current is None:
                current = {"index": [], "re": [], "im": [], "mask": []}
                segments.append(current)
                if index != 0:
                    raise ValueError("the sample log starts at index %d" % index)
            elif index != current["index"][-1] + 1:
                raise ValueError("sample index jumps from %d to %d" % (current["index"][-1], index))
            current["index"].append(index)
            current["re"].append([signed(re_word >> (12 * k), 12) for k in range(4)])
            current["im"].append([signed(im_word >> (12 * k), 12) for k in range(4)])
            current["mask"].append(mask)
    for segment in segments:
        segment["re"] = np.array(segment["re"], dtype=np.int64).T
        segment["im"] = np.array(segment["im"], dtype=np.int64).T
        segment["mask"] = np.array(segment["mask"], dtype=np.int64)
    return segments


def read_stream(directory):
    with open(os.path.join(directory, "stream.json")) as handle:
        params = json.load(handle)
    streams = []
    for k in range(4):
        values = []
        with open(os.path.join(directory, "conv%d.hex" % k)) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("//"):
                    word = int(line, 16)
                    values.append((signed(word >> 12, 12), signed(word, 12)))
        streams.append(np.array(values, dtype=np.int64))
    return params, streams


def read_link(path):
    words = []
    realigns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError("link.log line %d does not parse" % number)
            if fields[1] == "A":
                realigns.append(int(fields[0]))
            else:
                words.append((int(fields[0]), int(fields[1], 16)))
    return words, realigns


class TimedReceiver(link.LinkReceiver):
    """The model's link receiver, noting when each frame's header and end arrive."""

    def __init__(self):
        super().__init__()
        self.now = 0

    def _start(self, word):
        super()._start(word)
        self._frame["time"] = self.now

    def push_timed(self, time, word):
        self.now = time
        before = len(self.frames)
        self.push(word)
        for frame in self.frames[before:]:
            frame["end_time"] = time


def releases(events, domain):
    """Times at which a domain's reset went from one to zero."""
    out = []
    level = None
    for fields in events:
        if fields[0] == "R" and fields[2] == domain:
            if level == "1" and fields[3] == "0":
                out.append(int(fields[1]))
            level = fields[3]
    return out


# Register history

class Registers:
    """Host register values over time, from the writes and the reg resets."""

    def __init__(self, events):
        self.changes = []
        for fields in events:
            if fields[0] == "W":
                self.changes.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
            elif fields[0] == "R" and fields[2] == "reg" and fields[3] == "1":
                for address, value in REGISTER_DEFAULTS.items():
                    self.changes.append((int(fields[1]), address, value))
        self.changes.sort(key=lambda change: change[0])

    def value(self, address, time):
        result = REGISTER_DEFAULTS.get(address, 0)
        for when, where, value in self.changes:
            if when > time:
                break
            if where == address:
                result = value
        return result

    def intervals_low(self, address, bit, end):
        """Time spans in which a control bit is zero."""
        spans = []
        start = 0
        level = (REGISTER_DEFAULTS.get(address, 0) >> bit) & 1
        for when, where, value in self.changes:
            if where != address:
                continue
            new = (value >> bit) & 1
            if new and not level:
                spans.append((start, when))
            elif level and not new:
                start = when
            level = new
        if not level:
            spans.append((start, end))
        return spans


# Register map, as the interface specification gives it

INTERFACE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "doc", "interface.rst")
FIELD = re.compile(r"\[(\d+)(?::(\d+))?\]")

# Read-only values from other domains follow their source once it runs. The
# register map names these two departures from the reset column.
LIVE_AT_RESET = {
    "DESKEW": (0x00000000, 0x00008888),    # reads 0x8888 once proc runs
    "STATUS": (0x00700000,),               # PLL_LOCK follows the PLLs
}

# The link delay registers read the tap counts that mem last sent, and mem is
# held in reset through the walk, so a read after a write gives the reset
# counts with only the bits that read back as written (TRAIN and TRACK).
# SETTLED is then zero, because the write count has moved on, and
# PROBE_WAITING is one, because the pattern writes of LINK_TRACK ask for
# probes that mem in reset never serves.
HELD_COUNTS = {
    "LINK_DELAY": (0x00000000, 0x00000000),
    "LINK_CLOCK_DELAY": (0x00020028, 0x00000300),
}

# Candidate addresses outside the map, each kept only while the map leaves it free
UNMAPPED = (0x0060, 0x0074, 0x007C, 0x0094, 0x0098, 0x009C, 0x00F4, 0x010C, 0x0128, 0x01FC, 0x0200,
            0x1000, 0x3FFC, 0x8000, 0xC000, 0xFFFC)


def table_rows(lines, first):
    """Rows of the simple table whose top border is at or after line `first`, as column strings."""
    top = next(i for i in range(first, len(lines)) if lines[i].startswith("=="))
    border = lines[top]
    spans = [(m.start(), m.end()) for m in re.finditer(r"=+", border)]
    rows = []
    i = top + 3
    while i < len(lines) and lines[i].strip() != border.strip():
        line = lines[i]
        if line.strip():
            cells = [line[start:spans[n + 1][0]].strip() if n + 1 < len(spans) else line[start:].strip()
                     for n, (start, _) in enumerate(spans)]
            rows.append(cells)
        i += 1
    if i >= len(lines):
        raise ValueError("register map table has no bottom border")
    return rows


def field_mask(fields):
    mask = 0
    for match in FIELD.finditer(fields):
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) is not None else high
        mask |= ((1 << (high - low + 1)) - 1) << low
    return mask


def field_value(fields, variant, nused):
    """A reset value given field by field, as for ID."""
    value = 0
    for item in fields.split(","):
        match = FIELD.search(item)
        if not match:
            continue
        low = int(match.group(2)) if match.group(2) is not None else int(match.group(1))
        token = item.split()[-1]
        if token.startswith("0x"):
            number = int(token, 16)
        elif token == "VARIANT":
            number = variant
        elif token == "NUSED/16":
            number = nused // 16
        else:
            continue
        value |= number << low
    return value


def register_map(variant, nused, path=INTERFACE):
    """Every register of the map: name, access, reset value, field mask and its addresses."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    heading = next(i for i in range(1, len(lines))
                   if lines[i - 1].strip() == "Register map" and lines[i].startswith("==="))
    registers = []
    for cells in table_rows(lines, heading + 1):
        if len(cells) != 5:
            raise ValueError("register map row %s does not parse" % cells)
        where, name, access, reset, fields = cells
        if access not in ("R", "W", "RW"):
            raise ValueError("register %s has access %s, which the walk does not know" % (name, access))
        single = re.fullmatch(r"0x([0-9A-Fa-f]{4})", where)
        window = re.fullmatch(r"0x([0-9A-Fa-f]{4}) to 0x([0-9A-Fa-f]{4})", where)
        array = re.fullmatch(r"0x([0-9A-Fa-f]{4}) \+ (0x[0-9A-Fa-f]+|\d+)k(?:\s*\+\s*(\d+)l)?", where)
        if single:
            addresses = [int(single.group(1), 16)]
            covers = set(addresses)
        elif window:
            low, high = int(window.group(1), 16), int(window.group(2), 16)
            covers = set(range(low, high + 4, 4))
            addresses = [low, (low + high) // 2 & ~3, high]
        elif array:
            base, stride = int(array.group(1), 16), int(array.group(2), 0)
            step = int(array.group(3)) if array.group(3) else 0
            k_range = re.search(r"``k`` \((\d+) to (\d+)\)", fields)
            l_range = re.search(r"``l`` \((\d+) to (\d+)\)", fields) if step else None
            if not k_range or (step and not l_range):
                raise ValueError("register %s gives no range for its index" % name)
            l_values = range(int(l_range.group(1)), int(l_range.group(2)) + 1) if step else [0]
            addresses = [base + stride * k + step * l
                         for k in range(int(k_range.group(1)), int(k_range.group(2)) + 1) for l in l_values]
            covers = set(addresses)
        else:
            raise ValueError("register %s has an address %r that does not parse" % (name, where))
        if reset.startswith("0x"):
            reset_value = int(reset, 16)
        elif reset == "see fields":
            reset_value = field_value(fields, variant, nused)
        elif not reset and access == "W":
            reset_value = 0
        else:
            raise ValueError("register %s has a reset value %r that does not parse" % (name, reset))
        mask = field_mask(fields)
        if access == "RW" and not mask:
            raise ValueError("register %s is RW with no field bits" % name)
        limit = re.search(r"0 to (\d+), a larger value is stored as (\d+)", fields)
        registers.append({"name": name, "access": access, "reset": reset_value, "mask": mask,
                          "addresses": addresses, "covers": covers,
                          "limit": (int(limit.group(1)), int(limit.group(2))) if limit else None})
    return registers


def pattern(address):
    return (0x9E3779B1 * (address + 7)) & 0xFFFFFFFF ^ 0x5AC3A53C


def stored(register, value):
    """What a RW register holds after a write of value."""
    value &= register["mask"]
    if register["limit"] and value > register["limit"][0]:
        value = register["limit"][1]
    return value


def read_back(register, value):
    """What a read of a RW register returns after a write of value during the walk."""
    if register["name"] in HELD_COUNTS:
        counts, written = HELD_COUNTS[register["name"]]
        return counts | (value & written)
    return stored(register, value)


def walk_steps(variant, nused, path=INTERFACE):
    """The register walk: (op, address, value, expected, phase) per step.

    Op 0 writes, 1 reads, 2 writes the complement of the last read and 3
    names a phase. expected is a set of values, ("same", step) for a read
    that must repeat an earlier one, or None.
    """
    registers = register_map(variant, nused, path)
    by_name = {r["name"]: r for r in registers}
    if "SOFT_RESET" not in by_name or "ID" not in by_name:
        raise ValueError("the register map has no SOFT_RESET or ID")
    hold = by_name["SOFT_RESET"]
    mapped = set()
    for register in registers:
        mapped |= register["covers"]
    free = [a for a in UNMAPPED if a not in mapped]
    steps = []

    def phase(name):
        steps.append((3, 0, len([s for s in steps if s[0] == 3]), None, name))

    def slots(kind):
        return [(r, a) for r in registers if r["access"] == kind and r is not hold for a in r["addresses"]]

    # SOFT_RESET and ID before anything else
    phase("reset")
    identity = by_name["ID"]
    steps.append((1, hold["addresses"][0], 0, {hold["reset"]}, "reset SOFT_RESET"))
    steps.append((1, identity["addresses"][0], 0, {identity["reset"]}, "reset ID"))
    steps.append((1, identity["addresses"][0] | 3, 0, {identity["reset"]}, "ID with address bits 1:0 set"))

    # Every other domain is held in reset from here on, before the first
    # preamble arrives, so the read-only values keep what their domains last
    # sent after the start-up, and writes must leave them alone.
    phase("hold")
    address = hold["addresses"][0]
    steps.append((0, address, 0xFFFFFFFF, None, "hold"))
    steps.append((1, address, 0, {stored(hold, 0xFFFFFFFF)}, "SOFT_RESET all ones"))
    for register in registers:
        if register["access"] != "R" and register is not hold:
            for address in register["addresses"]:
                steps.append((1, address, 0, {register["reset"]}, "reset " + register["name"]))
    for register, address in slots("R"):
        if register is identity:
            continue
        expected = LIVE_AT_RESET.get(register["name"], (register["reset"],))
        steps.append((1, address, 0, set(expected), "reset " + register["name"]))
        steps.append((2, address, 0, None, "complement " + register["name"]))
        steps.append((1, address, 0, ("same", len(steps) - 2), "after write " + register["name"]))

    # patterns, with writes to write-only and unmapped addresses in between
    phase("patterns")
    for register, address in slots("RW"):
        steps.append((0, address, pattern(address), None, "first pattern " + register["name"]))
    for register, address in slots("W"):
        value = ~register["mask"] & 0xFFFFFFFF if register["mask"] else 0xFFFFFFFF
        steps.append((0, address, value, None, "write " + register["name"]))
        steps.append((1, address, 0, {0}, "read of write-only " + register["name"]))
    for address in free:
        steps.append((0, address, 0xFFFFFFFF, None, "unmapped write"))
        steps.append((1, address, 0, {0}, "unmapped read %04x" % address))
    for register, address in slots("RW"):
        steps.append((1, address, 0, {read_back(register, pattern(address))}, "first pattern " + register["name"]))
    phase("second")
    for register, address in slots("RW"):
        steps.append((0, address, ~pattern(address) & 0xFFFFFFFF, None, "second pattern " + register["name"]))
    for register, address in slots("RW"):
        steps.append((1, address, 0, {read_back(register, ~pattern(address))}, "second pattern " + register["name"]))

    # reset values back, then the other domains out of reset
    phase("restore")
    for register, address in slots("RW"):
        steps.append((0, address, register["reset"], None, "restore " + register["name"]))
    address = hold["addresses"][0]
    steps.append((0, address, hold["reset"], None, "release"))
    steps.append((1, address, 0, {hold["reset"]}, "SOFT_RESET released"))
    return steps, registers


def write_walk(path, variant, nused):
    steps, _ = walk_steps(variant, nused)
    with open(path, "w") as handle:
        for op, address, value, _, _ in steps:
            handle.write("%x %04x %08x\n" % (op, address, value))
    return len(steps)


def check_walk(report, events, variant, nused, summary):
    """Judge every read of the register walk."""
    steps, registers = walk_steps(variant, nused)
    reads = {int(f[1]): (int(f[2]), int(f[3], 16), int(f[4], 16)) for f in events if f[0] == "A"}
    ends = [f for f in events if f[0] == "X" and f[3] == "walk_end"]
    if not ends or int(ends[0][4]) != len(steps):
        report.fail("the register walk did not run its %d steps" % len(steps))
        return
    judged = 0
    for number, (op, address, _, expected, what) in enumerate(steps):
        if op != 1:
            continue
        if number not in reads:
            report.fail("walk step %d (%s) has no read" % (number, what))
            continue
        _, where, value = reads[number]
        if where != address:
            report.fail("walk step %d read %04x, not %04x" % (number, where, address))
            continue
        if isinstance(expected, tuple):
            wanted = {reads.get(expected[1], (0, 0, None))[2]}
        else:
            wanted = expected
        if wanted is not None:
            judged += 1
            if value not in wanted:
                report.fail("register walk, %s at %04x: read %08x, expected %s" %
                            (what, address, value, " or ".join("%08x" % v for v in sorted(wanted))))
    summary["walk_reads"] = judged
    summary["walk_registers"] = len(registers)
    report.note("register walk: %d registers, %d reads judged" % (len(registers), judged))



# Beamformers, SNR reads and the SDRAM capture

def read_beamformer(path):
    words, strobes, faults = [], [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "B" and len(fields) == 6:
                words.append({"time": float(fields[1]), "x": int(fields[2]), "subarray": int(fields[3]),
                              "bits": int(fields[4]), "word": int(fields[5], 16)})
            elif fields[0] == "T" and len(fields) == 3:
                strobes.append({"time": float(fields[1]), "x": int(fields[2])})
            elif fields[0] == "t" and len(fields) == 3:
                if strobes:
                    strobes[-1]["width"] = round(float(fields[1]) - strobes[-1]["time"], 3)
            elif fields[0] == "F":
                faults.append(" ".join(fields[1:]))
            else:
                raise ValueError("beamformer.log line %d does not parse" % number)
    return words, strobes, faults


def serve_beams(value):
    return tuple((value >> (8 * s)) & 0x3F for s in range(4))


def converter_start(events, chain_number):
    """Time at which a converter's stream sample i starts is start + 10 i (+ wander)."""
    for fields in events:
        if fields[0] == "O" and int(fields[1]) == chain_number:
            return tuple(float(v) for v in fields[2:6])
    raise ValueError("events.log gives no timing for converter %d" % chain_number)


def check_beamformers(report, events, run, models, segments, commons, registers, params, config, summary):
    """Every beam-select word and strobe of a sweep against the slot rule and the model's schedule."""
    words, strobes, faults = read_beamformer(os.path.join(run, "beamformer.log"))
    for fault in faults[:10]:
        report.fail("beamformer pins: " + fault)
    if len(segments) != 1:
        report.fail("the sweep run must have one sample segment")
        return
    model, segment, common = models[0], segments[0], commons[0]
    if common is None:
        report.fail("no air offset for the sweep run")
        return

    # every word reaches all four ICs at once, whole
    groups = {}
    for word in words:
        groups.setdefault(word["time"], []).append(word)
    selects = []
    for time in sorted(groups):
        group = groups[time]
        if sorted(w["subarray"] for w in group) != [0, 1, 2, 3]:
            report.fail("word at %.1f ns reached subarrays %s only" % (time, [w["subarray"] for w in group]))
            continue
        if any(w["bits"] != 24 for w in group):
            report.fail("word at %.1f ns has %s bits" % (time, [w["bits"] for w in group]))
            continue
        values = [next(w["word"] for w in group if w["subarray"] == s) for s in range(4)]
        commands = {v >> 16 for v in values}
        if commands != {BEAM_SELECT} or any((v >> 6) & 0x3FF for v in values):
            report.fail("word at %.1f ns is not a beam select: %s" % (time, ["%06x" % v for v in values]))
            continue
        selects.append((time, tuple(v & 0x3F for v in values)))

    # each strobe is 40 ns wide and carries the beams selected since the previous one
    carried = []
    position = 0
    for strobe in strobes:
        if strobe.get("width") != 40:
            report.fail("strobe at %.1f ns is %s ns wide, 40 expected" % (strobe["time"], strobe.get("width")))
        chosen = None
        while position < len(selects) and selects[position][0] < strobe["time"]:
            chosen = selects[position][1]
            position += 1
        if chosen is None:
            report.fail("strobe at %.1f ns with no beam select before it" % strobe["time"])
            continue
        carried.append({"time": strobe["time"], "x": strobe["x"], "beams": chosen})

    # expected slots of every frame from the model, and SERVE_BEAM and STROBE_LEAD of the run
    serve = serve_beams(registers.value(0x001C, 10 ** 12))
    lead = registers.value(0x0100, 10 ** 12) if any(c[1] == 0x0100 for c in registers.changes) else STROBE_LEAD
    frames = [f for f in model.frames if f.get("windows") is not None]
    if not frames:
        report.fail("the sweep run has no frames")
        return
    last_x = segment["index"][-1]
    slots = []
    for position, frame in enumerate(frames):
        b0 = frame["b0"]
        tags = {w["symbol"]: w["beam"] for w in frame["windows"] if not w["flush"]}
        # the frame that loses lock keeps the serving beam in every slot
        for k in range(2, config.nsym):
            slots.append({"frame": frame["frame_count"], "k": k, "cp": b0 + SYMBOL_LEN * k - CP_LEN,
                          "sweep": k >= FIRST_SWEEP_SYMBOL and frame["locked"], "beam": tags.get(k), "b0": b0})
        following = frames[position + 1]["b0"] if position + 1 < len(frames) else None
        for k in (0, 1) if frame["locked"] else (0,):
            # predicted from this frame, which is only right if the next frame agrees within a sample
            cp = b0 + config.frame_len + SYMBOL_LEN * k - CP_LEN
            if following is not None and abs(following - (b0 + config.frame_len)) > 3:
                report.fail("frame %d: the next frame starts %d samples off the prediction" %
                            (frame["frame_count"], following - b0 - config.frame_len))
            slots.append({"frame": frame["frame_count"] + 1, "k": k, "cp": cp, "sweep": False, "beam": None,
                          "b0": b0 + config.frame_len})
    slots.sort(key=lambda slot: slot["cp"])
    first_decision = frames[0]["b0"] + SYMBOL_LEN

    # walk the strobes and the slots together
    by_x = {}
    for strobe in carried:
        by_x.setdefault(strobe["x"], []).append(strobe)
    # Before lock only SERVE_BEAM is strobed, the old or the new value of a
    # write still on its way, and a new value reaches the array within 2.5 us.
    array = None
    for strobe in carried:
        if strobe["x"] < first_decision:
            allowed = {serve_beams(registers.value(0x001C, strobe["time"] - delay)) for delay in (0, 3000)}
            if strobe["beams"] not in allowed:
                report.fail("strobe at %.1f ns before lock carries %s, not SERVE_BEAM %s" %
                            (strobe["time"], strobe["beams"], sorted(allowed)))
            array = strobe["beams"]
    timed_from = min([s["time"] for s in carried if s["x"] >= first_decision] + [float("inf")])
    for fields in events:
        if fields[0] == "W" and int(fields[2], 16) == 0x001C:
            committed = int(fields[5])
            wanted = serve_beams(int(fields[3], 16))
            if committed + 2500 < timed_from and not any(
                    committed < s["time"] <= committed + 2500 and s["beams"] == wanted for s in carried):
                report.fail("SERVE_BEAM %s written at %d ns was not strobed within 2.5 us" % (wanted, committed))
    used = set()
    checked_beams = set()
    sweep_symbols = 0
    landings = {"early": [], "later": []}
    frame_of = frame_starts_index(params, common)
    for slot in slots:
        at = slot["cp"] - lead
        if at + 8 > last_x:
            break
        expected = None
        if slot["sweep"]:
            if slot["beam"] is None:
                report.fail("frame %d symbol %d has no window tag" % (slot["frame"], slot["k"]))
                continue
            expected = (slot["beam"],) * 4
        elif array != serve:
            expected = serve
        found = [s for s in by_x.get(at, [])]
        if expected is None:
            if found:
                report.fail("frame %d symbol %d: strobe at x %d with the array already on SERVE_BEAM" %
                            (slot["frame"], slot["k"], at))
            continue
        if len(found) != 1:
            report.fail("frame %d symbol %d: %d strobes at x %d (prefix at %d, lead %d), one expected" %
                        (slot["frame"], slot["k"], len(found), at, slot["cp"], lead))
            continue
        strobe = found[0]
        used.add(id(strobe))
        if strobe["beams"] != expected:
            report.fail("frame %d symbol %d: strobe carries beams %s, expected %s" %
                        (slot["frame"], slot["k"], strobe["beams"], expected))
        array = strobe["beams"]
        if slot["sweep"]:
            checked_beams.add(slot["beam"])
            sweep_symbols += 1

        # landing on the air, through converter 0
        start = frame_of(slot["b0"])
        if start is None:
            report.fail("frame %d has no remote frame in the stream" % slot["frame"])
            continue
        landing = landing_ns(strobe["time"], start + SYMBOL_LEN * slot["k"] + params["skew"][0] + params["arrival"],
                             events)
        landings["early" if slot["k"] < 2 else "later"].append(landing)
        if not LANDING_NS[0] <= landing <= LANDING_NS[1]:
            report.fail("frame %d symbol %d: strobe lands %.1f ns after the prefix starts, outside %s ns" %
                        (slot["frame"], slot["k"], landing, LANDING_NS))
    for strobe in carried:
        if strobe["x"] >= first_decision and id(strobe) not in used:
            report.fail("strobe at %.1f ns (x %d) belongs to no slot" % (strobe["time"], strobe["x"]))

    summary["beams_checked"] = len(checked_beams)
    summary["sweep_symbols_checked"] = sweep_symbols
    summary["strobes"] = len(carried)
    for kind, values in landings.items():
        if values:
            summary["landing_" + kind] = [min(values), max(values)]
    report.note("beamformers: %d strobes, %d sweep beams checked, landing %s ns for symbols 0 and 1, %s ns "
                "for the others" % (len(carried), len(checked_beams),
                                    _span(landings["early"]), _span(landings["later"])))
    if len(checked_beams) < BEAMS:
        report.fail("the sweep covered %d of the %d beams" % (len(checked_beams), BEAMS))


def _span(values):
    return "%.1f to %.1f" % (min(values), max(values)) if values else "none"


def frame_starts_index(params, common):
    """Remote frame start (air index) of a model frame, found from its b0."""
    starts = params["frame_starts"]

    def find(b0):
        air = b0 - CP_LEN + common
        close = [s for s in starts if abs(s - air) <= 2]
        return close[0] if close else None
    return find


def landing_ns(strobe_time, stream_index, events):
    """Strobe at the antenna minus the arrival of stream position stream_index (in samples) at the antenna."""
    start, offset, wander, period = converter_start(events, 0)
    bit = 10.0 / 6.0
    leaves = start + offset + 6 * stream_index * bit + wander * math.sin(2 * math.pi * 6 * stream_index * bit / period)
    return strobe_time + PAD_AND_BOARD_NS - (leaves - CONVERTER_PIPELINE_NS)


def snr_history(models, segments, registers, variant, config):
    """Steps of every table entry per segment: {key: [(earliest, latest, value)]}."""
    histories = []
    offset = registers.value(0x0024, 10 ** 12) & 7
    for model in models:
        steps = {}
        for frame in model.frames:
            site = (frame["frame_count"] + offset) & 7 if variant == 1 else 0
            for window in frame.get("windows", []):
                if window["flush"] or window["symbol"] < FIRST_SWEEP_SYMBOL or window.get("y_re") is None \
                        or not window.get("on_beam"):
                    continue
                entries = chanest.snr_entries(positions_to_bins(window["fft_re"]),
                                              positions_to_bins(window["fft_im"]), config.nused)
                for c in range(4):
                    for block in list(range(config.blocks)) + [chanest.NOISE_BLOCK]:
                        key = (site, chanest.snr_address(c, window["beam"], block))
                        steps.setdefault(key, []).append((window["start"] + SNR_EARLIEST,
                                                          window["start"] + SNR_LATEST, int(entries[c, block]),
                                                          bool(window.get("snr_optional"))))
        histories.append(steps)
    return histories


def check_snr_reads(report, events, models, segments, registers, variant, config, segment_at, summary):
    histories = snr_history(models, segments, registers, variant, config)
    request = None
    reads = nonzero = 0
    for fields in events:
        if fields[0] == "W" and int(fields[2], 16) == 0x003C:
            request = {"address": int(fields[3], 16) & 0x7FFF, "from": int(fields[6]) if len(fields) > 6 else
                       int(fields[4]), "time": int(fields[1]), "first": True}
        elif fields[0] == "Q" and int(fields[2], 16) == 0x0040 and request is not None:
            value = int(fields[3], 16)
            first = request["first"]
            request["first"] = False
            if not value >> 31:
                if first:
                    report.fail("SNR read of %04x at %s ns: READY not set on the first read" %
                                (request["address"], fields[1]))
                continue
            if value & 0x7FFC0000 & ~(1 << 31):
                report.fail("SNR_DATA %08x has reserved bits set" % value)
            segment = segment_at(request["time"])
            address = request["address"]
            site = address >> 12 if variant == 1 else 0
            history = histories[segment].get((site, address & 0xFFF), [])
            low, high = request["from"], int(fields[4])
            # a window that a strobe came near may have written its entry or not
            certain = [(latest, v) for _, latest, v, optional in history if latest <= low and not optional]
            candidates = {certain[-1][1] if certain else 0}
            since = certain[-1][0] if certain else -1
            candidates |= {v for earliest, latest, v, optional in history if earliest <= high and
                           (latest > low or (optional and latest > since))}
            entry = value & 0x3FFFF
            reads += 1
            nonzero += entry != 0
            if entry not in candidates:
                report.fail("SNR entry site %d chain %d beam %d block %d read %d at x %d to %d, the model "
                            "has %s" % (site, address >> 10 & 3, address >> 4 & 63, address & 15, entry, low,
                                        high, sorted(candidates)))
    summary["snr_reads"] = reads
    summary["snr_nonzero"] = nonzero
    report.note("SNR reads: %d judged, %d nonzero" % (reads, nonzero))
    if nonzero < 32:
        report.fail("only %d of %d SNR reads returned a measured entry" % (nonzero, reads))


def read_memory(path):
    dumps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] != "M":
                raise ValueError("sdram.log line %d does not parse" % number)
            dumps.setdefault((int(fields[1]), fields[2]), {})[int(fields[3])] = int(fields[4], 16)
    return dumps


def pack_words(samples, count):
    """Words of a capture from its 24-bit samples, little-endian stream."""
    stream = 0
    for k, sample in enumerate(samples):
        stream |= (sample & 0xFFFFFF) << (24 * k)
    return [(stream >> (32 * w)) & 0xFFFFFFFF for w in range(count)]


def chain_samples(segment, chain_number, first, count):
    out = []
    for n in range(first, first + count):
        if n >= len(segment["index"]):
            return None
        out.append((int(segment["re"][chain_number][n]) & 0xFFF) << 12 | (int(segment["im"][chain_number][n]) & 0xFFF))
    return out


def check_captures(report, events, run, segments, segment_at, summary):
    dumps = read_memory(os.path.join(run, "sdram.log"))
    triggers = [f for f in events if f[0] == "K"]
    finished = {int(f[1]): f for f in events if f[0] == "J"}
    word_reads = [f for f in events if f[0] == "Z"]
    proc_resets = [int(f[1]) for f in events if f[0] == "R" and f[2] == "proc" and f[3] == "1"]
    mem_resets = [int(f[1]) for f in events if f[0] == "R" and f[2] == "mem" and f[3] == "1"]
    proc_releases = releases(events, "proc")
    writes = [f for f in events if f[0] == "W"]
    checked = 0
    for fields in triggers:
        number = int(fields[1])
        if number == 0:
            continue
        kind, time, index, chain_number, length = fields[2], int(fields[3]), int(fields[4]), int(fields[5]), \
            int(fields[6])
        name = "capture %d (%s, chain %d, %d words)" % (number, kind, chain_number, length)
        end = finished.get(number)
        if end is None:
            report.fail(name + " never finished")
            continue
        end_time, words, status = int(end[2]), int(end[3]), int(end[4], 16)
        if status & 0x5:
            report.fail("%s: CAPTURE_STATUS %08x at the end, BUSY or OVERFLOW set" % (name, status))
        ignored = sum(1 for f in triggers if int(f[1]) == 0 and int(f[3]) <= end_time
                      and int(f[3]) > max([0] + [t for t in proc_releases if t <= end_time]))
        if status >> 16 != ignored:
            report.fail("%s: TRIGGERS_IGNORED %d, %d triggers were ignored" % (name, status >> 16, ignored))
        if length >= 1000 and not any(time < int(f[1]) < end_time and int(f[3], 16) & 1 for f in events
                                      if f[0] == "Q" and int(f[2], 16) == 0x0050):
            report.fail("%s: no CAPTURE_STATUS read during the capture showed BUSY" % name)
        cut_by_mem = any(time < t < end_time for t in mem_resets)
        cut_by_proc = any(time < t < end_time for t in proc_resets)
        if cut_by_mem:
            # abandoned, and the part's content is no longer promised
            if words != 0:
                report.fail("%s: CAPTURE_WORDS %d after the mem reset, zero expected" % (name, words))
            checked += 1
            continue
        segment = segments[segment_at(time)]
        if kind == "pin":
            first = index + 2
        else:
            commit = [w for w in writes if int(w[2], 16) == 0x004C and int(w[1]) <= time]
            if not commit:
                report.fail(name + " has no CAPTURE_CONTROL write")
                continue
            since = int(commit[-1][6])
            post = dumps.get((number, "post"), {})
            first = None
            for delay in range(REGISTER_TRIGGER_SPAN[0], REGISTER_TRIGGER_SPAN[1] + 1):
                candidate = chain_samples(segment, chain_number, since + delay, 2)
                if candidate and pack_words(candidate, 1)[0] == post.get(0):
                    first = since + delay
                    break
            if first is None:
                report.fail("%s: word 0 %s matches no sample of chain %d within %s samples of the commit" %
                            (name, "%08x" % post[0] if 0 in post else "missing", chain_number,
                             REGISTER_TRIGGER_SPAN))
                continue
            summary.setdefault("register_trigger_delay", []).append(first - since)
        expected_count = words if cut_by_proc else length
        if cut_by_proc and not 0 < words < length:
            report.fail("%s: CAPTURE_WORDS %d after the proc reset, expected part of the capture" % (name, words))
        if not cut_by_proc and words != length:
            report.fail("%s: CAPTURE_WORDS %d" % (name, words))
        samples = chain_samples(segment, chain_number, first, (4 * expected_count + 2) // 3)
        if samples is None:
            report.fail(name + ": the sample log ends before the capture")
            continue
        expected = pack_words(samples, expected_count)
        pre, post = dumps.get((number, "pre"), {}), dumps.get((number, "post"), {})
        if not post:
            report.fail(name + " has no memory dump")
            continue
        wrong = [a for a in range(expected_count) if post.get(a) != expected[a]]
        if wrong:
            a = wrong[0]
            report.fail("%s: %d words differ from chain %d from sample %d, first word %d holds %s, expected %08x" %
                        (name, len(wrong), chain_number, first, a,
                         "%08x" % post[a] if a in post else "nothing", expected[a]))
        if pre:
            touched = [a for a in sorted(post) if a >= expected_count and a in pre and post[a] != pre[a]]
            if touched:
                report.fail("%s: words from %d on changed after the capture's end (first %d)" %
                            (name, expected_count, touched[0]))
        for read in [r for r in word_reads if int(r[1]) == number]:
            address, data, first_status, ready = int(read[2]), int(read[3], 16), int(read[4], 16), int(read[5])
            if not first_status >> 3 & 1:
                report.fail("%s: READ_READY not set on the first status read for word %d" % (name, address))
            if not ready:
                report.fail("%s: word %d never became ready" % (name, address))
            if address in post and data != post[address]:
                report.fail("%s: CAPTURE_DATA of word %d read %08x, the part holds %08x" %
                            (name, address, data, post[address]))
            if address < expected_count and data != expected[address]:
                report.fail("%s: CAPTURE_DATA of word %d read %08x, expected %08x" %
                            (name, address, data, expected[address]))
        checked += 1
        summary.setdefault("captures", []).append({"number": number, "kind": kind, "chain": chain_number,
                                                   "words": expected_count, "first_sample": first})
    summary["captures_checked"] = checked
    report.note("SDRAM captures: %d checked" % checked)


# Converter control SPI and interrupt

def read_conv_spi(path):
    frames = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 12 or fields[0] != "N":
                raise ValueError("conv_spi.log line %d does not parse" % number)
            frames.append({"fell": float(fields[1]), "rose": float(fields[2]), "converter": int(fields[3]),
                           "bits": int(fields[4]), "frame": int(fields[5], 16), "value": int(fields[6], 16),
                           "first_rise": float(fields[7]), "last_fall": float(fields[8]),
                           "setup": float(fields[9]), "hold": float(fields[10]), "faults": int(fields[11])})
    return frames


def check_conv_spi(report, events, run, summary):
    frames = read_conv_spi(os.path.join(run, "conv_spi.log"))
    for frame in frames:
        name = "converter %d frame %06x at %.0f ns" % (frame["converter"], frame["frame"], frame["fell"])
        if frame["bits"] != 24 or frame["faults"]:
            report.fail("%s: %d bits, %d pin faults" % (name, frame["bits"], frame["faults"]))
        timing = {"first_rise": frame["first_rise"], "last_fall": frame["last_fall"],
                  "select": frame["rose"] - frame["fell"]}
        for key, value in timing.items():
            if abs(value - CONV_FRAME[key]) > 0.5:
                report.fail("%s: %s at %.1f ns, %.1f expected" % (name, key, value, CONV_FRAME[key]))
        if min(frame["setup"], frame["hold"]) < CONV_SETUP_HOLD - 0.5:
            report.fail("%s: MOSI setup %.1f ns and hold %.1f ns, %.0f expected" %
                        (name, frame["setup"], frame["hold"], CONV_SETUP_HOLD))

    # each command is taken and sent once, or refused while a frame runs
    commands = [f for f in events if f[0] == "W" and int(f[2], 16) == 0x0110]
    reads = [f for f in events if f[0] == "Q" and int(f[2], 16) == 0x0114]
    position = 0
    taken = []
    for command in commands:
        value, commit = int(command[3], 16), int(command[5])
        busy = taken and commit < taken[-1]["frame"]["fell"] + CONV_FRAME["busy"]
        if busy:
            taken[-1]["refused"] += 1
            if position < len(frames) and frames[position]["fell"] < commit + CONV_START_NS + 40:
                report.fail("a command refused at %d ns started a frame" % commit)
            continue
        if position >= len(frames):
            report.fail("command %08x at %d ns sent no frame" % (value, commit))
            continue
        frame = frames[position]
        position += 1
        if not 0 < frame["fell"] - commit <= CONV_START_NS:
            report.fail("command %08x: CS_N fell %.0f ns after the committing SCK edge" % (value, frame["fell"] - commit))
        if frame["converter"] != value >> 24 & 3 or frame["frame"] != value & 0xFFFFFF:
            report.fail("command %08x sent frame %06x to converter %d" % (value, frame["frame"], frame["converter"]))
        taken.append({"command": value, "frame": frame, "refused": 0})
    if position != len(frames):
        report.fail("%d frames on the bus for %d commands taken" % (len(frames), position))

    # the status after each frame, and reads that return what was written
    written = {}
    read_data = 0
    for item in taken:
        frame = item["frame"]
        is_read = frame["frame"] >> 23 & 1
        address = (frame["converter"], frame["frame"] >> 8 & 0x7FFF)
        if is_read:
            read_data = frame["value"]
            if address in written and written[address] != frame["value"]:
                report.fail("converter %d register %04x read %02x, %02x was written" %
                            (address[0], address[1], frame["value"], written[address]))
            if address in written:
                summary["conv_spi_read_back"] = summary.get("conv_spi_read_back", 0) + 1
        elif frame["bits"] == 24:
            written[address] = frame["frame"] & 0xFF
        after = [r for r in reads if int(r[1]) - READ_LATCH_NS > frame["fell"] + CONV_FRAME["busy"] + 20]
        following = [t for t in taken if t["frame"]["fell"] > frame["fell"]]
        if following:
            after = [r for r in after if int(r[1]) < following[0]["frame"]["fell"]]
        if not after:
            continue
        status = int(after[0][3], 16)
        expected = read_data | is_read << 9 | (1 << 10 if item["refused"] else 0)
        if status != expected:
            report.fail("CONV_SPI_STATUS %08x after frame %06x, expected %08x" % (status, frame["frame"], expected))
    summary["conv_spi_frames"] = len(frames)
    stop = [int(f[1]) for f in events if f[0] == "X" and f[3] == "clock_stop"]
    start = [int(f[1]) for f in events if f[0] == "X" and f[3] == "clock_start"]
    if not stop or not start:
        report.fail("the run has no stopped lane clock")
    else:
        stopped = [f for f in frames if stop[0] < f["fell"] < start[0] and f["converter"] == 1]
        summary["conv_spi_frames_clock_stopped"] = len(stopped)
        if len(stopped) < 2:
            report.fail("only %d frames reached converter 1 while its lane clock was stopped" % len(stopped))
    report.note("converter SPI: %d frames, %d commands refused" % (len(frames), sum(t["refused"] for t in taken)))


def level_at(timeline, time):
    value = 1
    for when, level in timeline:
        if when > time:
            break
        value = level
    return value


def levels_between(timeline, start, end):
    """Every level irq_n has from start to end."""
    out = {level_at(timeline, start)}
    out |= {level for when, level in timeline if start < when <= end}
    return out


def check_interrupts(report, events, variant, summary):
    timeline = sorted((int(f[1]), int(f[2])) for f in events if f[0] == "I")
    enables = [(int(f[5]), int(f[3], 16)) for f in events if f[0] == "W" and int(f[2], 16) == 0x011C]
    clears = [(int(f[5]), int(f[3], 16)) for f in events if f[0] == "W" and int(f[2], 16) == 0x0120]
    statuses = [(int(f[1]), int(f[3], 16)) for f in events if f[0] == "Q" and int(f[2], 16) == 0x0118]
    end = max(int(f[1]) for f in events if f[0] == "X")
    repeating = {16} if variant == 1 else set()

    # masked: irq_n high wherever IRQ_ENABLE is zero
    spans = []
    start, value = 0, 0
    for when, written in enables:
        if value == 0:
            spans.append((start + IRQ_LATENCY_NS, when))
        start, value = when, written
    if value == 0:
        spans.append((start + IRQ_LATENCY_NS, end))
    for first, last in spans:
        if 0 in levels_between(timeline, first, last):
            report.fail("irq_n low between %d and %d ns with IRQ_ENABLE at zero" % (first, last))

    checked = set()
    for position, (when, written) in enumerate(enables):
        if written == 0 or written & (written - 1):
            continue
        bit = written.bit_length() - 1
        before = [v for t, v in statuses if t < when]
        if not before or not before[-1] >> bit & 1:
            report.fail("IRQ_STATUS bit %d not set before it was enabled at %d ns" % (bit, when))
            continue
        clear = next(((t, v) for t, v in clears if t > when and v >> bit & 1), None)
        disable = enables[position + 1][0] if position + 1 < len(enables) else end
        if clear is None or clear[0] > disable:
            report.fail("IRQ_STATUS bit %d was not cleared while enabled" % bit)
            continue
        if levels_between(timeline, when + IRQ_LATENCY_NS, clear[0]) != {0}:
            report.fail("irq_n not held low with IRQ_STATUS bit %d set and enabled (%d to %d ns)" %
                        (bit, when, clear[0]))
        after = levels_between(timeline, clear[0] + IRQ_LATENCY_NS, disable)
        later = [v for t, v in statuses if clear[0] < t < disable]
        if bit in repeating:
            if 1 not in after | {level_at(timeline, clear[0] + IRQ_LATENCY_NS)}:
                report.fail("irq_n did not rise after IRQ_CLEAR of bit %d" % bit)
        else:
            if after != {1}:
                report.fail("irq_n not high after IRQ_CLEAR of bit %d at %d ns" % (bit, clear[0]))
            if later and later[0] >> bit & 1:
                report.fail("IRQ_STATUS bit %d still set after IRQ_CLEAR" % bit)
        checked.add(bit)
    summary["irq_sources_checked"] = len(checked)
    missing = sorted(set(range(20)) - checked)
    report.note("interrupt: %d of 20 sources raised, masked, enabled and cleared" % len(checked))
    if missing:
        report.fail("interrupt sources not exercised: %s" % missing)


# Per-chain preamble status

def check_preamble_status(report, events, models, segments, segment_at, params, commons, summary):
    """SYNC_DETECT and SYNC_CHAIN against the model frame of the FRAME_COUNT read on both sides."""
    reads = [(int(f[1]), int(f[2], 16), int(f[3], 16)) for f in events if f[0] == "Q"]
    order = [0x0028, 0x0060, 0x0064, 0x0068, 0x006C, 0x0070, 0x0028]
    judged = 0
    missed_seen = False
    missed = params.get("missed_beam")
    for position in range(len(reads) - len(order) + 1):
        group = reads[position:position + len(order)]
        if [g[1] for g in group] != order:
            continue
        count = group[0][2] & 0xFFFF
        if group[-1][2] & 0xFFFF != count:
            continue
        number = segment_at(group[0][0])
        frame = next((f for f in models[number].frames if f["frame_count"] == count), None)
        if frame is None or frame.get("own") is None:
            report.fail("preamble status read for frame %d, which the model has no result for" % count)
            continue
        own = frame["own"]
        mask = int(segments[number]["mask"][frame["p0"]])
        lead = frame["lead"] if frame["lead"] is not None else 0
        detect = group[1][2]
        expected = own["detected"] | lead << 4 | frame["timing"] << 8
        if detect != expected:
            report.fail("frame %d: SYNC_DETECT %08x, the model has %08x" % (count, detect, expected))
        for k in range(4):
            value = group[2 + k][2]
            peak = int(own["peak"][k]) & 0xFFFFF
            offset = int(own["offset"][k]) & 0xFF
            wanted = peak | offset << 24
            care = 0xFFFFF if mask >> k & 1 else 0xFF0FFFFF
            if (value ^ wanted) & care:
                report.fail("frame %d: SYNC_CHAIN%d %08x, the model has %08x" % (count, k, value, wanted))
        judged += 1
        if missed and commons[number] is not None:
            start = params["frame_starts"][missed["frame"]]
            if abs(frame["b0"] - 32 + commons[number] - start) <= 2:
                missed_seen = not detect >> missed["chain"] & 1
    summary["preamble_reads"] = judged
    report.note("preamble status: %d frames read" % judged)
    if judged < 5:
        report.fail("only %d frames of preamble status could be judged" % judged)
    if missed and not missed_seen:
        report.fail("no read shows chain %d undetected in the frame its beam missed" % missed["chain"])


# Arrival run

# Every chain sits at its converter skew from the third preamble on, and the
# run must cover eight frames. A register read is logged about 100 samples
# after its value was taken (the dummy clock and the snapshot's age).
LINED_UP_FRAME = 2
ARRIVAL_FRAMES = 8
READ_LAG = 100
UNKNOWN = np.iinfo(np.int64).min


def stream_offsets(segment, streams):
    """Stream position minus sample index of every logged sample, UNKNOWN where masked, zero or unmatched."""
    count = len(segment["index"])
    offsets = np.full((4, count), UNKNOWN, dtype=np.int64)
    for k in range(4):
        stream = streams[k]
        lookup = {}
        for position in range(len(stream) - 3):
            lookup.setdefault(tuple(stream[position:position + 4].ravel()), position)
        x_re = segment["re"][k]
        x_im = segment["im"][k]
        offset = None
        for n in range(count):
            if segment["mask"][n] >> k & 1:
                continue
            if offset is None or not 0 <= n + offset < len(stream) or \
                    stream[n + offset, 0] != x_re[n] or stream[n + offset, 1] != x_im[n]:
                # a delay line that is not yet filled gives zeros
                if x_re[n] == 0 and x_im[n] == 0:
                    continue
                key = tuple(np.stack([x_re[n:n + 4], x_im[n:n + 4]], axis=1).ravel()) if n + 4 <= count else None
                found = lookup.get(key)
                if found is None:
                    offset = None
                    continue
                offset = found - n
            offsets[k, n] = offset
    return offsets


def offset_before(offsets, n):
    """The last known offset of one chain at or before sample n."""
    known = np.flatnonzero(offsets[:max(n + 1, 0)] != UNKNOWN)
    return int(offsets[known[-1]]) if len(known) else None


def check_arrival(report, events, segments, streams, params, summary):
    """Every chain at its converter skew by the third preamble, and no delay moved after it.

    Judged on the logged samples and the DESKEW and STATUS reads alone. A
    chain's air offset is its stream offset less its skew, so chains that are
    lined up share one air offset. The first DESKEW read gives each chain's
    delay plus stream offset, which stays fixed while no FIFO latency changes,
    so every later DESKEW read can be held against the samples.
    """
    if len(segments) != 1:
        report.fail("arrival run: %d sample segments, one expected" % len(segments))
        return
    segment = segments[0]
    count = len(segment["index"])
    skew = np.array(params["skew"], dtype=np.int64)
    starts = params["frame_starts"]
    if len(starts) <= ARRIVAL_FRAMES:
        report.fail("arrival run: the stream has %d frames, %d are needed" % (len(starts), ARRIVAL_FRAMES + 1))
        return

    # frame of every sample in its own chain's air time
    offsets = stream_offsets(segment, streams)
    known = offsets != UNKNOWN
    air = np.where(known, offsets - skew[:, None], 0)
    frame = np.where(known, np.searchsorted(starts, np.arange(count) + air, side="right") - 1, -1)

    # air offset of each chain over each frame's preamble
    table = []
    for f in range(len(starts)):
        row = []
        for k in range(4):
            inside = known[k] & (frame[k] == f) & (np.arange(count) + air[k] < starts[f] + SYMBOL_LEN)
            values = air[k][inside]
            row.append(int(np.bincount(values - values.min()).argmax() + values.min()) if len(values) else None)
        table.append(row)
    summary["arrival_air_offsets"] = table
    report.note("arrival run: air offsets at each preamble %s" %
                ", ".join("%d: %s" % (f, "/".join("-" if a is None else str(a) for a in row))
                          for f, row in enumerate(table)))

    # the run covers the frames, with every chain unmasked and matched
    judged = frame >= LINED_UP_FRAME
    for k in range(4):
        reached = np.flatnonzero(known[k] & (frame[k] >= ARRIVAL_FRAMES))
        if not len(reached):
            report.fail("arrival run: chain %d never reaches frame %d" % (k, ARRIVAL_FRAMES))
            return
        first = np.flatnonzero(judged[k])[0]
        gaps = np.flatnonzero(~known[k][first:reached[0]])
        if len(gaps):
            report.fail("arrival run: chain %d has %d masked or unmatched samples in frames %d to %d (first at %d)"
                        % (k, len(gaps), LINED_UP_FRAME, ARRIVAL_FRAMES - 1, first + gaps[0]))

    # lined up from the third preamble on
    for f in range(LINED_UP_FRAME, len(starts)):
        row = [None] * 4
        for k in range(4):
            values = sorted(set(air[k][judged[k] & (frame[k] == f)].tolist()))
            row[k] = values
        seen = sorted({value for values in row for value in values})
        if len(seen) > 1:
            report.fail("arrival run: frame %d has chains at different air offsets (%s)" %
                        (f, ", ".join("chain %d at %s" % (k, "/".join(str(v) for v in values))
                                      for k, values in enumerate(row))))

    # no delay moved after it
    moves = []
    for k in range(4):
        samples = np.flatnonzero(judged[k])
        steps = np.flatnonzero(np.diff(offsets[k][samples]) != 0)
        for step in steps:
            n = int(samples[step + 1])
            moves.append((k, n))
            report.fail("arrival run: chain %d moved from stream offset %d to %d at sample %d (frame %d)" %
                        (k, offsets[k][samples[step]], offsets[k][n], n, frame[k][n]))
    summary["arrival_moves"] = len(moves)

    # DESKEW against the samples, and STATUS
    third = max(int(np.flatnonzero(judged[k])[0]) for k in range(4))
    reads = [(int(f[1]), int(f[2], 16), int(f[3], 16), int(f[4])) for f in events if f[0] == "Q"]
    deskew = [(index - READ_LAG, value) for _, address, value, index in reads if address == 0x0030]
    baseline = next(((n, value) for n, value in deskew if value == 0x00008888), None)
    latency = None
    if baseline is not None:
        before = [offset_before(offsets[k], baseline[0]) for k in range(4)]
        if None not in before:
            latency = [8 + offset for offset in before]
    if latency is None:
        report.fail("arrival run: no DESKEW read of 0x00008888 with samples of every chain before it")
        return
    values = []
    for n, value in deskew:
        if n < third:
            continue
        delays = [value >> (4 * k) & 0xF for k in range(4)]
        shown = [latency[k] - offset_before(offsets[k], n) for k in range(4)]
        if delays != shown:
            report.fail("arrival run: DESKEW read %08x at sample %d, the samples give delays %s" %
                        (value, n, "/".join(str(d) for d in shown)))
        if values and value != values[-1]:
            report.fail("arrival run: DESKEW changed from %08x to %08x by sample %d" % (values[-1], value, n))
        values.append(value)
    status = [(index - READ_LAG, value) for _, address, value, index in reads if address == 0x000C]
    status = [(n, value) for n, value in status if third <= n]
    for n, value in status:
        if value & 0x0073FFF1 != 0x00700001:
            report.fail("arrival run: STATUS read %08x at sample %d, locked with no chain masked and no error "
                        "expected" % (value, n))
    if len(values) < ARRIVAL_FRAMES - LINED_UP_FRAME or len(status) < ARRIVAL_FRAMES - LINED_UP_FRAME:
        report.fail("arrival run: %d DESKEW and %d STATUS reads from the third preamble on, %d of each needed" %
                    (len(values), len(status), ARRIVAL_FRAMES - LINED_UP_FRAME))
    summary["arrival_deskew_reads"] = len(values)
    summary["arrival_deskew"] = ["%08x" % value for value in values]
    if values:
        delays = [values[-1] >> (4 * k) & 0xF for k in range(4)]
        report.note("arrival run: DESKEW %08x, delay less chain 0's %s against skew less chain 0's %s" %
                    (values[-1], "/".join(str(d - delays[0]) for d in delays),
                     "/".join(str(int(skew[0] - s)) for s in skew)))


# Sweep rules at lock loss, SWEEP_ENABLE changes and with the sweep off

# In ns from a symbol's prefix start on the air: the symbol, the measured
# samples (the preamble body for symbol 0, the FFT window otherwise) and the
# assumed switching time of the array (Strobe window). A CONTROL write
# reaches proc within 0.2 us of its committing SCK edge.
SYMBOL_NS = SYMBOL_LEN * SPAN_NS
BODY_NS = (CP_LEN * SPAN_NS, SYMBOL_NS)
WINDOW_NS = (280.0, 280.0 + 256 * SPAN_NS)
SWITCH_NS = 100.0
CONTROL_REACH = 20
SERVING_SYMBOLS = 5


def strobed_beams(report, run):
    """Every strobe with the beam each subarray had selected last before it."""
    words, strobes, faults = read_beamformer(os.path.join(run, "beamformer.log"))
    for fault in faults[:10]:
        report.fail("beamformer pins: " + fault)
    words.sort(key=lambda word: word["time"])
    selected = [None] * 4
    position = 0
    out = []
    for strobe in strobes:
        while position < len(words) and words[position]["time"] < strobe["time"]:
            word = words[position]
            if word["bits"] == 24 and word["word"] >> 16 == BEAM_SELECT:
                selected[word["subarray"]] = word["word"] & 0x3F
            position += 1
        out.append({"time": strobe["time"], "x": strobe["x"], "beams": tuple(selected)})
    return out


def array_over(strobes, landing, span):
    """Beams held over a measured span, or the first strobe that lands in it or in the switching time before."""
    held, landed = None, None
    for strobe in strobes:
        at = landing(strobe)
        if at < span[0] - SWITCH_NS:
            held = strobe
        elif at < span[1]:
            landed = strobe
            break
    return held, landed


def enable_timeline(events):
    """SWEEP_ENABLE writes as (committing sample index, value), the reset value first."""
    writes = [(-10 ** 9, 0)]
    for fields in events:
        if fields[0] == "W" and int(fields[2], 16) == 0x0004:
            writes.append((int(fields[6]), int(fields[3], 16) >> 1 & 1))
    return writes


def enable_state(writes, first, last):
    """1 or 0 if SWEEP_ENABLE certainly holds that value in proc from sample first to last, else None."""
    before = [value for commit, value in writes if commit + CONTROL_REACH < first]
    during = {value for commit, value in writes if first - CONTROL_REACH <= commit <= last}
    values = during | {before[-1]}
    return values.pop() if len(values) == 1 else None


def serve_timeline(events):
    """SERVE_BEAM writes as (committing time in ns, beams), the reset value first."""
    writes = [(-10 ** 12, serve_beams(0))]
    for fields in events:
        if fields[0] == "W" and int(fields[2], 16) == 0x001C:
            writes.append((int(fields[5]), serve_beams(int(fields[3], 16))))
    return writes


def serve_values(writes, first, last):
    """Every SERVE_BEAM value that proc may hold at some time from first to last (ns)."""
    reach = CONTROL_REACH * SPAN_NS
    before = [beams for commit, beams in writes if commit + reach < first]
    return {before[-1]} | {beams for commit, beams in writes if first - reach <= commit <= last}


def check_sweep_rules(report, events, run, models, commons, registers, params, config, variant, summary):
    """Strobes against the windows of every frame, the serving beam in symbols 0 to 4, and SNR entries only from
    windows measured wholly on their beam."""
    strobes = strobed_beams(report, run)
    if len(models) != 1 or commons[0] is None:
        report.fail("the sweep rule runs need one sample segment with an air offset")
        return
    model, common = models[0], commons[0]
    frame_of = frame_starts_index(params, common)
    lead = registers.value(0x0100, 10 ** 12) if any(c[1] == 0x0100 for c in registers.changes) else STROBE_LEAD
    writes = enable_timeline(events)
    offset = registers.value(0x0024, 10 ** 12) & 7
    last_x = max(s["x"] for s in strobes) if strobes else 0
    for fields in events:
        if fields[0] == "Q":
            last_x = max(last_x, int(fields[4]))

    frames = []
    for frame in model.frames:
        if frame["b0"] + SYMBOL_LEN * config.nsym >= last_x:
            break
        start = frame_of(frame["b0"])
        if start is None:
            report.fail("frame %d at b0 %d has no remote frame in the stream" % (frame["frame_count"], frame["b0"]))
        else:
            frames.append((frame, start))

    def landing(frame_start, k):
        position = frame_start + SYMBOL_LEN * k + params["skew"][0] + params["arrival"]
        return lambda strobe: landing_ns(strobe["time"], position, events)

    # no strobe inside a measured symbol outside its landing window
    for strobe in strobes:
        for frame, start in frames:
            for k in range(config.nsym):
                at = landing(start, k)(strobe)
                if 0 <= at < SYMBOL_NS and not LANDING_NS[0] <= at <= LANDING_NS[1]:
                    report.fail("strobe at %.1f ns (x %d, beams %s) lands %.1f ns after the prefix of frame %d "
                                "symbol %d, outside %s ns" % (strobe["time"], strobe["x"], strobe["beams"], at,
                                                              frame["frame_count"], k, LANDING_NS))
    summary["strobes"] = len(strobes)

    # Symbols 0 to 4 on one set of beams, the SERVE_BEAM that proc held
    # when the frame's symbol 0 slot was decided and took its beam. A
    # frame whose symbol 0 had no slot takes what the hold wrote, up to
    # 2.5 us late.
    def time_of(x):
        near = min(strobes, key=lambda strobe: abs(strobe["x"] - x))
        return near["time"] + SPAN_NS * (x - near["x"])

    serve_writes = serve_timeline(events)
    checked = 0
    for position, (frame, start) in enumerate(frames):
        prefix = frame["b0"] - CP_LEN
        first, last = time_of(prefix - lead - 106), time_of(prefix - lead - 34)
        if position == 0 or not frames[position - 1][0]["locked"]:
            first -= 2500
        allowed = serve_values(serve_writes, first, last)
        seen = set()
        for k in range(SERVING_SYMBOLS):
            held, landed = array_over(strobes, landing(start, k), BODY_NS if k == 0 else WINDOW_NS)
            checked += 1
            if landed is not None:
                report.fail("frame %d symbol %d: strobe at %.1f ns (beams %s) lands while it is measured" %
                            (frame["frame_count"], k, landed["time"], landed["beams"]))
            elif held is None or held["beams"] not in allowed:
                report.fail("frame %d symbol %d measured on beams %s, not the serving beams %s" %
                            (frame["frame_count"], k, None if held is None else held["beams"],
                             " or ".join(str(beams) for beams in sorted(allowed))))
            else:
                seen.add(held["beams"])
        if len(seen) > 1:
            report.fail("frame %d: symbols 0 to 4 measured on %d sets of beams %s" %
                        (frame["frame_count"], len(seen), sorted(seen)))
    summary["serving_symbols_checked"] = checked

    # What each sweep window may write: a window of a slot decided and
    # opened with SWEEP_ENABLE high, on the beam its own strobe loaded into
    # every subarray, must be written there. A window that some subarray
    # measured wholly on one beam may be written into that chain's entries
    # of that beam, and no other write is allowed.
    entries = {}
    windows = []
    changes_in_slots = sweep_off = 0
    for frame, start in frames:
        site = (frame["frame_count"] + offset) & 7 if variant == 1 else 0
        for window in frame["windows"]:
            k = window["symbol"]
            if window["flush"] or k < FIRST_SWEEP_SYMBOL or window.get("y_re") is None:
                continue
            decision = frame["b0"] + SYMBOL_LEN * k - CP_LEN - lead - 106
            enable = enable_state(writes, decision, window["start"])
            changes_in_slots += sum(1 for (commit, value), (_, previous) in zip(writes[1:], writes)
                                    if value != previous and decision < commit and
                                    commit + CONTROL_REACH < window["start"])
            sweep_off += enable_state(writes, window["start"], window["start"]) == 0
            values = chanest.snr_entries(positions_to_bins(window["fft_re"]), positions_to_bins(window["fft_im"]),
                                         config.nused)
            held, landed = array_over(strobes, landing(start, k), WINDOW_NS)
            name = "frame %d symbol %d" % (frame["frame_count"], k)
            if landed is not None:
                state = "while a strobe at %.1f ns switched the array" % landed["time"]
            elif held is None:
                state = "with the array's beams unknown"
            else:
                state = "on beams %s" % (held["beams"],)
            windows.append({"name": name + " " + state, "site": site, "values": values, "start": window["start"]})
            if landed is not None or held is None:
                continue
            own = 0 <= landing(start, k)(held) <= LANDING_NS[1]
            must = enable == 1 and own and len(set(held["beams"])) == 1
            for c in range(4):
                for block in list(range(config.blocks)) + [chanest.NOISE_BLOCK]:
                    key = (site, chanest.snr_address(c, held["beams"][c], block))
                    entries.setdefault(key, []).append((window["start"] + SNR_EARLIEST, window["start"] + SNR_LATEST,
                                                        int(values[c, block]), must, name))
    summary["enable_changes_in_slots"] = changes_in_slots
    summary["windows_with_sweep_off"] = sweep_off

    # every SNR read against the windows allowed to write its entry
    request = None
    reads = 0
    for fields in events:
        if fields[0] == "W" and int(fields[2], 16) == 0x003C:
            request = {"address": int(fields[3], 16) & 0x7FFF, "from": int(fields[6]), "first": True}
        elif fields[0] == "Q" and int(fields[2], 16) == 0x0040 and request is not None:
            value = int(fields[3], 16)
            first, request["first"] = request["first"], False
            if not value >> 31:
                if first:
                    report.fail("SNR read of %04x: READY not set on the first read" % request["address"])
                continue
            address = request["address"]
            site = address >> 12 if variant == 1 else 0
            low, high = request["from"], int(fields[4])
            allowed = {0}
            for earliest, latest, entry, must, _ in entries.get((site, address & 0xFFF), []):
                if latest <= low:
                    allowed = {entry} if must else allowed | {entry}
                elif earliest <= high:
                    allowed.add(entry)
            entry = value & 0x3FFFF
            reads += 1
            if entry in allowed:
                continue
            chain_number, beam, block = address >> 10 & 3, address >> 4 & 63, address & 15
            sources = [w["name"] for w in windows if w["site"] == site and w["start"] + SNR_EARLIEST <= high
                       and int(w["values"][chain_number, block]) == entry]
            report.fail("SNR entry site %d chain %d beam %d block %d read %d at x %d to %d, where the measurements "
                        "on that beam allow %s. The value is that of %s" %
                        (site, chain_number, beam, block, entry, low, high, sorted(allowed),
                         sources[-1] if sources else "no window"))
    summary["rule_reads"] = reads
    summary["lock_losses"] = sum(1 for frame, _ in frames if not frame["locked"])
    summary["relocks"] = sum(1 for (frame, _), (before, _) in zip(frames[1:], frames) if not before["locked"])
    report.note("sweep rules: %d strobes, %d serving symbols, %d SNR reads judged" % (len(strobes), checked, reads))


# Full-size run

def release_points(frames, config, index):
    """Release points of trusted chains in force at sample index, from the latest frame decided by then."""
    decided = [f for f in frames if f["b0"] + chain.FRAME_VALID_LAG < index]
    if not decided:
        return []
    b0 = decided[-1]["b0"]
    points = [b0 + SYMBOL_LEN * k - CP_LEN for k in range(2, config.nsym)]
    return points + [b0 + config.frame_len - CP_LEN, b0 + config.frame_len + SYMBOL_LEN - CP_LEN]


def release_gap(config):
    """Widest gap between two release points: the last sweep symbol's prefix to the next preamble's."""
    return max(config.frame_len - SYMBOL_LEN * (config.nsym - 1), SYMBOL_LEN + 3)


def check_release(report, summary, k, kind, first_masked, back, running, rejoin, limit, frames, config):
    """A trusted chain: unmasked at its release point, within a frame, rows in H from the next symbol 1."""
    rows = None
    for frame in frames:
        if "held" not in frame:
            continue
        start = frame["b0"] + WINDOW_START
        present = not frame["held"]["mask"] >> k & 1
        if first_masked < start < rejoin and present:
            report.fail("chain %d has rows in the H of frame %d, whose symbol 1 came before its unmask at %d" %
                        (k, frame["frame_count"], rejoin))
        if start > rejoin and rows is None:
            rows = frame
            if not present:
                report.fail("chain %d has no rows in the H of frame %d, the first after its unmask at %d" %
                            (k, frame["frame_count"], rejoin))
    summary.setdefault("rejoins", []).append({"chain": k, "event": kind, "rule": "release", "return_index": back,
                                              "running_index": running, "rejoin_index": rejoin,
                                              "samples": rejoin - back, "limit": limit - back,
                                              "rows_b0": rows["b0"] if rows else None})
    report.note("chain %d %s: masked at %d, clock back at %d, running at %d, released at %d "
                "(%d samples, allowed %d)" % (k, kind, first_masked, back, running, rejoin, rejoin - back,
                                              limit - back))
    if rejoin > limit or rejoin - back > config.frame_len:
        report.fail("chain %d was released %d samples after its clock came back, the rule allows %d" %
                    (k, rejoin - back, min(limit - back, config.frame_len)))


def check_measured_rejoin(report, summary, k, kind, first_masked, back, running, rejoin, frames, bring_up=BRING_UP):
    """Any other chain: deskewed on the first of symbols 0 to 4 whose body starts once it runs,
    and unmasked from the next frame. The latest legal rejoin assumes the longest bring-up."""
    def measured(ready):
        for position, frame in enumerate(frames):
            for symbol in range(5):
                body = frame["b0"] + SYMBOL_LEN * symbol
                if body >= ready:
                    following = frames[position + 1]["b0"] if position + 1 < len(frames) else None
                    return body + 256, following
        return None, None

    earliest, _ = measured(running)
    _, following = measured(back + bring_up)
    if earliest is None or following is None:
        report.fail("chain %d: the run ends before its rejoin frame" % k)
        return
    limit = following + SYMBOL_LEN - 4
    summary.setdefault("rejoins", []).append({"chain": k, "event": kind, "rule": "measured", "return_index": back,
                                              "running_index": running, "rejoin_index": rejoin,
                                              "samples": rejoin - back, "limit": limit - back})
    report.note("chain %d %s: masked at %d, clock back at %d, running at %d, rejoined at %d "
                "(%d samples, allowed %d to %d)" % (k, kind, first_masked, back, running, rejoin,
                                                    rejoin - back, earliest - back, limit - back))
    if rejoin < earliest:
        report.fail("chain %d was unmasked at %d, before its deskew symbol ended at %d" % (k, rejoin, earliest))
    if rejoin > limit:
        report.fail("chain %d rejoined %d samples after its clock came back, the rule allows %d" %
                    (k, rejoin - back, limit - back))


def check_mid_reset(report, events, receiver, lock_time, frame_len, summary):
    """One domain reset after lock, the first transfer after its release, and whole frames after it."""
    asserted = [(int(f[1]), f[2]) for f in events if f[0] == "R" and f[3] == "1" and int(f[1]) > lock_time
                and f[2] != "link"]
    if len(asserted) != 1:
        report.fail("the run must reset one domain after lock, it reset %s" % ([d for _, d in asserted] or "none"))
        return
    time, domain = asserted[0]
    release = next((t for t in releases(events, domain) if t > time), None)
    if release is None:
        report.fail("the %s reset at %d ns was never released" % (domain, time))
        return
    first = [f for f in events if f[0] == "F" and f[2] == domain and int(f[1]) >= release]
    limit = {"proc": frame_len, "prec": frame_len * 9 // 10, "mem": frame_len * 5 // 4,
             "reg": frame_len // 2}[domain]
    if not first:
        report.fail("no transfer was logged after the %s release" % domain)
        return
    cycle = int(first[0][4])
    if cycle > limit:
        report.fail("the first %s after the %s release came in cycle %d, later than one frame (%d cycles)" %
                    (first[0][3], domain, cycle, limit))
    after = [f for f in receiver.frames if f["time"] > release and f["error"] is None and f["crc_ok"]
             and f["count_ok"]]
    if len(after) < 3:
        report.fail("%d whole weight frames after the %s release, at least 3 expected" % (len(after), domain))
    summary["mid_reset"] = {"domain": domain, "time": time, "release": release, "access": first[0][3],
                            "first_cycle": cycle, "frames_after": len(after)}
    report.note("%s reset at %d ns, released at %d ns, first %s in cycle %d, %d weight frames after it" %
                (domain, time, release, first[0][3], cycle, len(after)))


def check_fullsize(report, events, run, models, segments, commons, registers, params, config, variant, segment_at,
                   receiver, lock_time, frame_len, summary):
    """Sweep, SNR, capture and reset checks of the full-size run, with the failures of each counted."""
    counts = {}

    def counted(name, check, *arguments):
        before = len(report.failures)
        check(report, *arguments)
        counts[name] = len(report.failures) - before

    counted("beamformers", check_beamformers, events, run, models, segments, commons, registers, params, config,
            summary)
    counts["landing"] = sum(1 for message in report.failures[len(report.failures) - counts["beamformers"]:]
                            if "strobe lands" in message)
    counts["beamformers"] -= counts["landing"]
    counted("snr", check_snr_reads, events, models, segments, registers, variant, config, segment_at, summary)
    counted("captures", check_captures, events, run, segments, segment_at, summary)
    kinds = {capture["kind"] for capture in summary.get("captures", [])}
    for kind in ("register", "pin"):
        if kind not in kinds:
            report.fail("no capture from the %s was checked" % kind)
            counts["captures"] += 1
    counted("reset", check_mid_reset, events, receiver, lock_time, frame_len, summary)
    summary["fullsize_failures"] = counts


# Checks

def confirmed_alignment(model, count):
    """Samples at which each chain's alignment is confirmed, shape (4, count).

    A frame decision confirms the chain it takes as R and every chain that it
    finds in place, from the decision on, until that chain's delay next changes
    or it is lost. A chain back from a loss may sit a sample off until its
    rejoin check, so a marked chain taken as R does not count. Without FIFO
    levels the model never moves a delay on a restore or a slip, so every change
    in its log is a deskew move.
    """
    starts = [[] for _ in range(4)]
    for frame in model.frames:
        decision = frame.get("running")
        if not decision:
            continue
        for k in range(4):
            if (k == frame["reference"] and not frame.get("marked", 0) >> k & 1) or k in decision["in_place"]:
                starts[k].append(frame["b0"] + chain.FRAME_READY)
    moves = [[] for _ in range(4)]
    for (_, before), (n, after) in zip(model.delay_log, model.delay_log[1:]):
        for k in range(4):
            if after[k] != before[k]:
                moves[k].append(n)
    lost = np.asarray(model.lost[:count], dtype=np.int64)
    for k in range(4):
        flag = lost >> k & 1
        moves[k] += [int(n) for n in np.flatnonzero(flag[1:] > flag[:-1]) + 1]
        if len(flag) and flag[0]:
            moves[k].append(0)

    confirmed = np.zeros((4, count), dtype=bool)
    for k in range(4):
        since = None
        # at a tie the move wins, because it came after the preamble was measured
        for n, is_move in sorted([(n, False) for n in starts[k]] + [(n, True) for n in moves[k]]):
            if is_move and since is not None:
                confirmed[k, since:n] = True
                since = None
            elif not is_move and since is None:
                since = n
        if since is not None:
            confirmed[k, since:] = True
    return confirmed


def check_alignment(report, segment, streams, params, confirmed, delay_log, late=()):
    """Every unmasked sample is its chain's stream sample, delayed as the model's deskew decides.

    Within each run of unmasked samples of a chain, the stream offset plus the
    model's delay of that chain stays constant, so the RTL applies exactly the
    model's delay changes at their samples. Wherever a chain's alignment is
    confirmed, its offset minus its skew is the same as that of every other
    confirmed chain. With every chain masked the stream restarts from the FIFO
    levels, which can move all four chains together by a sample, so that
    common offset is taken afresh after each span with all chains masked.
    A chain named in late, a list of (chain, first, last) sample spans, keeps
    its delay check there but is left out of the air offset comparison.
    """
    skew = params["skew"]
    count = len(segment["index"])
    changes = np.array([n for n, _ in delay_log], dtype=np.int64)
    delays = np.array([d for _, d in delay_log], dtype=np.int64)
    anywhere = np.flatnonzero(confirmed.any(axis=0))
    settled = int(anywhere[0]) if len(anywhere) else count
    all_masked = np.nonzero(segment["mask"] == 0xF)[0]
    epochs = np.searchsorted(all_masked[all_masked >= settled], np.arange(count), side="right")
    airs = []
    rough = [[] for _ in range(4)]
    for k in range(4):
        stream = streams[k]
        lookup = {}
        for position in range(len(stream) - 3):
            key = tuple(stream[position:position + 4].ravel())
            lookup.setdefault(key, position)
        x_re = segment["re"][k]
        x_im = segment["im"][k]
        offset = None
        unmatched = []
        air = {}
        run_base = None
        previous = None
        for n in range(count):
            if segment["mask"][n] >> k & 1 or (x_re[n] == 0 and x_im[n] == 0):
                if segment["mask"][n] >> k & 1:
                    run_base = None
                continue
            if offset is not None and 0 <= n + offset < len(stream) and \
                    stream[n + offset, 0] == x_re[n] and stream[n + offset, 1] == x_im[n]:
                pass
            else:
                key = tuple(np.stack([x_re[n:n + 4], x_im[n:n + 4]], axis=1).ravel()) if n + 4 <= count else None
                found = lookup.get(key) if key is not None else None
                if found is None:
                    unmatched.append(n)
                    continue
                offset = found - n
            delay = int(delays[np.searchsorted(changes, n, side="right") - 1][k])
            if run_base is None:
                run_base = offset + delay
            elif offset + delay != run_base and previous != n:
                report.fail("chain %d at sample %d sits at stream offset %d with delay %d, the model's "
                            "delays give %d" % (k, n, offset, delay, run_base - delay))
                run_base = offset + delay
            previous = n + 1
            if confirmed[k, n] and not any(chain == k and first <= n <= last for chain, first, last in late):
                air[n] = offset - skew[k]
            elif n % 97 == 0:
                rough[k].append(offset - skew[k])
        if unmatched:
            report.fail("chain %d: %d samples match no stream position (first at %d)" %
                        (k, len(unmatched), unmatched[0]))
        airs.append(air)

    common = {}
    for k in range(4):
        for n, air in sorted(airs[k].items()):
            epoch = int(epochs[n])
            if epoch not in common:
                common[epoch] = air
            elif air != common[epoch]:
                report.fail("chain %d at sample %d sits at air offset %d, the other chains at %d"
                            % (k, n, air, common[epoch]))
                break
    if common:
        return common[min(common)]
    # without a deskewed stretch, the most frequent air offset still places the frames
    values = [air for k in range(4) for air in rough[k]]
    return max(set(values), key=values.count) if values else None


def check_stop_gap(report, segment, streams, delay_log, k, stop_index, summary):
    """Unmasked samples of a stopped chain, from the stop on, are its own stream samples at its old delay.

    The converter runs on through the stop at its own latency, so the samples
    of the stop are never sent, and the chain's stream position plus its delay
    keeps the value it had before the stop. An unmasked sample that is not the
    stream sample at that position came from across the gap: a sample shifted
    by the stop, or a zero. The chain must therefore be masked from its first
    missing sample until it is restored.
    """
    stream = streams[k]
    count = len(segment["index"])
    changes = np.array([n for n, _ in delay_log], dtype=np.int64)
    delays = np.array([d for _, d in delay_log], dtype=np.int64)
    x_re = segment["re"][k]
    x_im = segment["im"][k]
    unmasked = (segment["mask"] >> k & 1) == 0

    def delay(n):
        return int(delays[np.searchsorted(changes, n, side="right") - 1][k])

    lookup = {}
    for position in range(len(stream) - 3):
        lookup.setdefault(tuple(stream[position:position + 4].ravel()), position)

    def position_of(n):
        if n + 4 > count:
            return None
        return lookup.get(tuple(np.stack([x_re[n:n + 4], x_im[n:n + 4]], axis=1).ravel()))

    # Stream position plus delay over the last 256 unmasked samples before the
    # stop, which may lie before a host mask.
    bases = []
    for n in range(min(stop_index, count - 4) - 1, -1, -1):
        if len(bases) == 256:
            break
        if unmasked[n:n + 4].all():
            found = position_of(n)
            if found is not None:
                bases.append(found - n + delay(n))
    if not bases:
        report.fail("chain %d has no unmasked samples before its stop at %d to place it" % (k, stop_index))
        return None, []
    base = max(set(bases), key=bases.count)
    if bases.count(base) != len(bases):
        report.fail("chain %d moved on the stream before its stop at %d (positions %s)" %
                    (k, stop_index, sorted(set(bases))))

    wrong = []
    judged = []
    for n in range(stop_index, count):
        if not unmasked[n]:
            continue
        own = n + base - delay(n)
        judged.append(n)
        if not (0 <= own < len(stream) and stream[own, 0] == x_re[n] and stream[own, 1] == x_im[n]):
            wrong.append((n, own))
    masked = np.flatnonzero(~unmasked[stop_index:])
    masked_from = stop_index + int(masked[0]) if len(masked) else None
    gap = {"chain": k, "stop_index": stop_index, "masked_from": masked_from, "checked": len(judged),
           "first_checked": judged[0] if judged else None, "last_checked": judged[-1] if judged else None,
           "wrong": len(wrong)}
    summary.setdefault("stop_gaps", []).append(gap)
    report.note("chain %d stopped at %d: masked from %s, %d unmasked samples after the stop checked (%s to %s), "
                "%d wrong" % (k, stop_index, masked_from, len(judged), gap["first_checked"], gap["last_checked"],
                              len(wrong)))
    if not judged:
        report.fail("chain %d: no unmasked sample after its stop at %d, so none could be judged" % (k, stop_index))
    if wrong:
        n, own = wrong[0]
        if x_re[n] == 0 and x_im[n] == 0:
            what = "a zero"
        else:
            found = position_of(n)
            what = "stream sample %d, %+d from its own" % (found, found - own) if found is not None \
                else "no stream sample"
        report.fail("chain %d: %d unmasked samples after its stop at %d are not its own, the first at %d is %s "
                    "where stream sample %d belongs, so samples from across the gap reached the aligned stage" %
                    (k, len(wrong), stop_index, n, what, own))
    return gap, judged


def lost_flags(events, number, proc_releases, mask):
    """chain_lost of every aligned sample of a segment, from the logged changes.

    A change logged at sample index n reaches the aligned samples a few
    cycles later. That latency is measured on the segment's bring-up, where
    the mask is the lost flags alone, and every chain is lost at the start.
    """
    start = proc_releases[number] if number < len(proc_releases) else 0
    resets = [int(f[1]) for f in events if f[0] == "R" and f[2] == "proc" and f[3] == "1" and int(f[1]) > start]
    end = resets[0] if resets else None
    changes = [(int(f[2]), int(f[3], 16)) for f in events if f[0] == "L" and int(f[1]) > start and
               (end is None or int(f[1]) < end)]
    count = len(mask)
    if not changes:
        return np.zeros(count, dtype=np.int64)
    index, value = changes[0]
    seen = np.nonzero(mask[index:] == value)[0]
    if not len(seen) or seen[0] > 16:
        raise ValueError("segment %d: the first lost change at sample %d never shows in the mask" % (number, index))
    latency = int(seen[0])
    flags = np.full(count, 0xF, dtype=np.int64)
    for index, value in changes:
        if index + latency < count:
            flags[index + latency:] = value
    return flags


def frames_of(model, last_index):
    """Model frames whose descriptor the run must have produced."""
    out = []
    for frame in model.frames:
        if frame.get("complete") and frame["b0"] + PILOT_END + 600 < last_index:
            out.append(frame)
    return out


def pilots_only(frame, nused):
    """H of a frame whose pilot windows are in the log although a later window is cut by the log's end."""
    if not frame.get("hands_over"):
        return False
    windows = {w["symbol"]: w for w in frame["windows"] if not w["flush"]}
    if any(windows.get(k, {}).get("fft_re") is None for k in range(1, 5)):
        return False
    h_re = np.zeros((4, 4, nused), dtype=np.int64)
    h_im = np.zeros((4, 4, nused), dtype=np.int64)
    for port in range(4):
        window = windows[port + 1]
        values = chanest.channel_estimate(positions_to_bins(window["fft_re"]), positions_to_bins(window["fft_im"]),
                                          nused, frame["held"]["mask"])
        h_re[:, port, :], h_im[:, port, :] = values
    frame["h_re"], frame["h_im"] = h_re, h_im
    return True


def record_map(records):
    out = {}
    duplicate = []
    for record in records:
        key = (record["stream"], record["subcarrier"])
        if key in out:
            duplicate.append(key)
        out[key] = (tuple(record["weights"]), record["seed"])
    return out, duplicate


# Strobes in measured windows

# A strobe that leaves the pad while the aligned stage holds sample s switches
# the array while the antenna receives samples s + R + 0.5 to s + R + 10.5
# (Beam-training engine specification, Strobe window). The engine may give up
# a window that the switch misses by up to NEAR_SAMPLES.
RECEIVE_LATENCY = 42
SWITCH_SAMPLES = (0.5, 10.5)
NEAR_SAMPLES = 4


def switch_gap(strobe, start):
    """Samples between a strobe's switch and the FFT window from start to start + 255, zero where they meet."""
    first = strobe["x"] + RECEIVE_LATENCY + SWITCH_SAMPLES[0]
    last = strobe["x"] + RECEIVE_LATENCY + SWITCH_SAMPLES[1]
    if last < start:
        return start - last
    if first > start + 255:
        return first - start - 255
    return 0


def judged_strobes(strobes, registers):
    """The strobes that the window rule applies to.

    The switching figures hold while STROBE_LEAD is R - 10, its reset value,
    so we stop at the first write of another lead. Such a run places its slot
    strobes inside windows on purpose.
    """
    written = [when for when, where, value in registers.changes if where == 0x0100 and value & 0x7F != STROBE_LEAD]
    stop = min(written + [math.inf])
    return [strobe for strobe in strobes if strobe["time"] < stop]


def judge_strobes(report, strobes, models, segment_of, handed, summary):
    """Pilot and sweep windows measured while a strobe switched the array.

    A frame whose pilot window (symbols 1 to 4) saw the switch must not hand
    over. Where the run handed it nothing over, and also where a switch only
    came near one of its pilot windows, the frame is marked spoiled, and the
    model's results must be taken again. A sweep window that saw the switch
    may write no SNR entry, and one that a switch came near may write it or
    not. Returns the segments whose model frames were marked.
    """
    switched = []
    marked = set()
    for strobe in strobes:
        number = segment_of(strobe["time"])
        if not 0 <= number < len(models):
            continue
        for frame in models[number].frames:
            for window in frame["windows"]:
                if window["flush"]:
                    continue
                gap = switch_gap(strobe, window["start"])
                if gap > NEAR_SAMPLES:
                    continue
                symbol = window["symbol"]
                given = (number, frame["frame_count"]) in handed
                if gap == 0:
                    switched.append({"segment": number, "frame": frame["frame_count"], "symbol": symbol,
                                     "x": strobe["x"], "offset": strobe["x"] - frame["b0"], "handed": given})
                if symbol >= FIRST_SWEEP_SYMBOL:
                    if gap == 0:
                        window["on_beam"] = False
                    elif window.get("on_beam"):
                        window["snr_optional"] = True
                elif given and gap == 0:
                    report.fail("segment %d frame %d was handed over, but a strobe at %.1f ns (x %d, b0 + %d) "
                                "switched the array in its window %d, samples %d to %d" %
                                (number, frame["frame_count"], strobe["time"], strobe["x"],
                                 strobe["x"] - frame["b0"], symbol, window["start"], window["start"] + 255))
                elif not given and not frame.get("spoiled"):
                    frame["spoiled"] = True
                    marked.add(number)
    summary["strobes_judged"] = len(strobes)
    summary["strobe_switches"] = switched
    summary["frames_spoiled"] = sorted([number, frame["frame_count"]] for number, model in enumerate(models)
                                       for frame in model.frames if frame.get("spoiled"))
    return marked


# Pilot windows on one set of beams

def strobe_loads(words, strobes):
    """Every strobe with the beams it loads, from the last whole beam select on each IC before it."""
    latest = [None] * 4
    loads = []
    pending = sorted(words, key=lambda word: word["time"])
    position = 0
    for strobe in strobes:
        while position < len(pending) and pending[position]["time"] < strobe["time"]:
            word = pending[position]
            if word["bits"] == 24 and word["word"] >> 16 == BEAM_SELECT:
                latest[word["subarray"]] = word["word"] & 0x3F
            position += 1
        loads.append({"time": strobe["time"], "x": strobe["x"], "beams": tuple(latest)})
    return loads


def window_beams(loads, held, start):
    """Beams the array holds over the window from start to start + 255: the last ones loaded before it, and
    those of every strobe that switches the array inside it."""
    beams = []
    for load in loads:
        first = load["x"] + RECEIVE_LATENCY + SWITCH_SAMPLES[0]
        last = load["x"] + RECEIVE_LATENCY + SWITCH_SAMPLES[1]
        if last < start:
            held = load["beams"]
        elif first <= start + 255:
            beams.append(load["beams"])
    return [held] + [b for b in beams if b != held]


def check_pilot_beams(report, loads, models, segment_of, handed, summary, stop=math.inf):
    """Every frame that hands over measured pilot windows 1 to 4 on one set of beams.

    The array keeps the beams of a segment's last strobe into the next
    segment, since a proc reset does not reach the beamformers. Strobes from
    stop on are left out as by judged_strobes, and so is every frame whose
    pilots one of them could switch.
    """
    judged = []
    left = 0
    held = None
    for number, model in enumerate(models):
        mine = [load for load in loads if segment_of(load["time"]) == number]
        kept = [load for load in mine if load["time"] < stop]
        cut = min([load["x"] for load in mine if load["time"] >= stop] + [math.inf])
        for frame in model.frames:
            if (number, frame["frame_count"]) not in handed:
                continue
            windows = {w["symbol"]: w for w in frame["windows"] if not w["flush"]}
            missing = [k for k in range(1, 5) if k not in windows]
            if missing:
                report.fail("segment %d frame %d was handed over without pilot window %d" %
                            (number, frame["frame_count"], missing[0]))
                continue
            if cut + RECEIVE_LATENCY + SWITCH_SAMPLES[0] <= windows[4]["start"] + 255:
                left += 1
                continue
            seen = [window_beams(kept, held, windows[k]["start"]) for k in range(1, 5)]
            judged.append({"segment": number, "frame": frame["frame_count"], "b0": frame["b0"],
                           "beams": [[list(b) if b is not None else None for b in window] for window in seen]})
            sets = {b for window in seen for b in window}
            if len(sets) > 1:
                report.fail("segment %d frame %d was handed over with its pilot windows on %d sets of beams: %s" %
                            (number, frame["frame_count"], len(sets),
                             ", ".join("window %d on %s" % (k + 1, " then ".join(str(b) for b in window))
                                       for k, window in enumerate(seen))))
        if mine:
            held = mine[-1]["beams"]
    summary["pilot_beams"] = judged
    summary["strobe_beams"] = [{"segment": segment_of(load["time"]), "x": load["x"], "beams": list(load["beams"])}
                               for load in loads if load["time"] < stop]
    summary["pilot_frames_judged"] = len(judged)
    summary["pilot_frames_left"] = left
    report.note("pilot beams: %d handed-over frames judged, %d left after a STROBE_LEAD write" % (len(judged), left))
    if handed and not judged and not left:
        report.fail("no handed-over frame could be judged for its pilot beams (%d handed over)" % len(handed))


# Relock after the remote restarts its frame timing

def own_pilot_frames(model, nused):
    """Model frames that measured all four pilot windows themselves, each with the H of those windows.

    Only such a frame has weights of its own. A frame whose takeover skipped
    window 1 has no port-0 pilot and must hand nothing over, and so must one
    that a strobe spoiled.
    """
    out = []
    for frame in model.frames:
        windows = {w["symbol"]: w for w in frame["windows"] if not w["flush"]}
        if frame.get("spoiled") or any(windows.get(k, {}).get("y_re") is None for k in range(1, 5)):
            continue
        h_re = np.zeros((4, 4, nused), dtype=np.int64)
        h_im = np.zeros((4, 4, nused), dtype=np.int64)
        for port in range(4):
            window = windows[port + 1]
            values = chanest.channel_estimate(positions_to_bins(window["fft_re"]), positions_to_bins(window["fft_im"]),
                                              nused, windows[1]["mask"])
            h_re[:, port, :], h_im[:, port, :] = values
        out.append({"frame": frame, "h": (h_re, h_im)})
    return out


def check_relock_link(report, models, segments, registers, receiver, variant, config, end_index, summary):
    """Link frames of a relock: every counter once, each frame's weights from its own H, in frame order."""
    if len(segments) != 1:
        report.fail("the relock run must have one sample segment")
        return
    model = models[0]
    own = own_pilot_frames(model, config.nused)
    offset = registers.value(0x0024, 10 ** 12) & 7
    active = registers.value(0x0020, 10 ** 12) & 0xFF if variant == 1 else 0xFF
    precoder = Precoder(variant=variant, nused=config.nused)
    for entry in own:
        count = entry["frame"]["frame_count"]
        site = (count + offset) & 7 if variant == 1 else 0
        entry["records"] = precoder.run_frame(entry["h"], count, site, active)

    received = [f for f in receiver.frames if f["error"] is None and f["crc_ok"] and f["count_ok"]
                and not f.get("aborted")]
    times = {}
    for frame in received:
        times.setdefault(frame["frame_count"], []).append(frame["time"])
    for count, sent in sorted(times.items()):
        if len(sent) > 1:
            report.fail("the link sent frame counter %d %d times (at %s ns)" %
                        (count, len(sent), ", ".join(str(t) for t in sent)))

    # walk the received frames against the frames with their own pilots
    lost_window = {f["frame_count"]: f for f in model.frames
                   if any(w["symbol"] == 1 for w in f["skipped"] + f.get("dropped", []))}
    position = 0
    for frame in received:
        count = frame["frame_count"]
        due = own[position]["frame"]["frame_count"] if position < len(own) else None
        if count != due:
            why = ""
            if count in lost_window or (count + 1) in lost_window:
                skipped = count if count in lost_window else count + 1
                why = " (frame %d lost its window 1 at takeover %d)" % (skipped, lost_window[skipped]["takeover"])
            report.fail("link frame %d at %d ns, where frame %s was due%s" % (count, frame["time"], due, why))
            later = [n for n in range(position, len(own)) if own[n]["frame"]["frame_count"] == count]
            if not later:
                continue
            position = later[0]
        got, _ = record_map(frame["records"])
        want = own[position]["records"]
        wrong = sum(1 for key in set(got) | set(want) if got.get(key) != want.get(key))
        if wrong:
            report.fail("link frame %d at %d ns: %d of %d records are not those of frame %d's own pilot windows" %
                        (count, frame["time"], wrong, len(want), count))
        position += 1
    for entry in own[position:]:
        frame = entry["frame"]
        if frame["b0"] + 2 * config.frame_len < end_index:
            report.fail("frame %d measured its own pilots but never reached the link" % frame["frame_count"])
    summary["relock_link_counts"] = [f["frame_count"] for f in received]
    summary["relock_own_frames"] = [e["frame"]["frame_count"] for e in own]
    summary["relock_window_one_lost"] = sorted(lost_window)


def check_relock_beams(report, events, run, models, segments, commons, registers, params, config, summary):
    """Strobes against the frame timing in force: inside the measured span of a frame that hands over only 0 to
    180 ns after a prefix start, and symbols 0 to 4 of such a frame on SERVE_BEAM. A frame that hands nothing
    over may take a strobe anywhere."""
    words, strobes, faults = read_beamformer(os.path.join(run, "beamformer.log"))
    for fault in faults[:10]:
        report.fail("beamformer pins: " + fault)
    if len(segments) != 1 or commons[0] is None:
        report.fail("the relock run must have one sample segment with an air offset")
        return
    model, common = models[0], commons[0]
    last_x = segments[0]["index"][-1]
    position = params["skew"][0] + params["arrival"] + common

    # the beams that each strobe loads, from the last whole word on every IC before it
    latest = [None] * 4
    loads = []
    pending = sorted(words, key=lambda word: word["time"])
    for strobe in strobes:
        while pending and pending[0]["time"] < strobe["time"]:
            word = pending.pop(0)
            if word["bits"] == 24 and word["word"] >> 16 == BEAM_SELECT:
                latest[word["subarray"]] = word["word"] & 0x3F
        loads.append({"time": strobe["time"], "beams": tuple(latest)})

    def landing(load, x):
        return landing_ns(load["time"], x + position, events)

    serve = serve_beams(registers.value(0x001C, 10 ** 12))
    symbol_ns = SYMBOL_LEN * SPAN_NS
    checked_strobes = set()
    serving_symbols = 0
    for frame in model.frames:
        b0 = frame["b0"]
        kept = {w["symbol"]: w for w in frame["windows"] if not w["flush"]}
        first = b0 - CP_LEN
        last = max([w["start"] + 256 for w in kept.values()] + [b0 + 256])
        if last > last_x:
            break
        handed = frame.get("hands_over", True)

        # strobes landing while the frame is measured
        for number, load in enumerate(loads):
            into = landing(load, first)
            if not 0 <= into < (last - first) * SPAN_NS:
                continue
            checked_strobes.add(number)
            if not handed:
                continue
            symbol = int(into // symbol_ns)
            after = landing(load, first + SYMBOL_LEN * symbol)
            if not LANDING_NS[0] <= after <= LANDING_NS[1]:
                report.fail("frame %d: strobe at %.1f ns lands %.1f ns after the prefix of symbol %d starts, "
                            "outside %s ns" % (frame["frame_count"], load["time"], after, symbol, LANDING_NS))

        # the array over the measured samples of symbols 0 to 4
        for symbol in range(FIRST_SWEEP_SYMBOL if handed else 0):
            if symbol == 0:
                start = b0
            elif symbol in kept:
                start = kept[symbol]["start"]
            else:
                continue
            before = [load for load in loads if landing(load, start) < 0]
            inside = [load for load in loads if 0 <= landing(load, start) < 256 * SPAN_NS]
            serving_symbols += 1
            for load in inside:
                report.fail("frame %d symbol %d: strobe at %.1f ns lands %.1f ns into its measured samples" %
                            (frame["frame_count"], symbol, load["time"], landing(load, start)))
            if not before:
                report.fail("frame %d symbol %d is measured before any strobe set the array" %
                            (frame["frame_count"], symbol))
                continue
            # SERVE_BEAM may change during the run, so the array may also hold
            # the value in force when its last strobe left
            held = before[-1]
            if held["beams"] not in (serve, serve_beams(registers.value(0x001C, held["time"]))):
                report.fail("frame %d symbol %d is measured on beams %s, SERVE_BEAM is %s (strobe at %.1f ns)" %
                            (frame["frame_count"], symbol, held["beams"], serve, held["time"]))

    # A new SERVE_BEAM reaches the array within 2.5 us without lock, and at
    # the next symbol 0 slot with it. The sample index of the commit is taken
    # from the last strobe before it.
    def locked_at(time):
        earlier = [strobe for strobe in strobes if strobe["time"] <= time]
        if not earlier:
            return False
        x = earlier[-1]["x"] + (time - earlier[-1]["time"]) / SPAN_NS
        return any(f.get("locked", True) and f["b0"] - CP_LEN <= x < f["b0"] - CP_LEN + config.frame_len
                   for f in model.frames)

    for fields in events:
        if fields[0] != "W" or int(fields[2], 16) != 0x001C or len(fields) < 6:
            continue
        committed = int(fields[5])
        wanted = serve_beams(int(fields[3], 16))
        holding = [load for load in loads if load["time"] <= committed]
        if holding and holding[-1]["beams"] == wanted:
            continue
        reach = 2500 + (config.frame_len * SPAN_NS if locked_at(committed) else 0)
        if not any(committed < load["time"] <= committed + reach and load["beams"] == wanted for load in loads):
            report.fail("SERVE_BEAM %s written at %d ns was not strobed within %.1f us" %
                        (wanted, committed, reach / 1000))
    summary["relock_strobes_checked"] = len(checked_strobes)
    summary["relock_serving_symbols"] = serving_symbols


def relock_case(model, config):
    """Takeover of the first frame of each new lock, against the windows of the frame it takes over from."""
    cases = []
    for previous, frame in zip(model.frames, model.frames[1:]):
        if previous["locked"]:
            continue
        decision = frame["decision"]
        windows = [w for w in previous["windows"] + previous.get("dropped", []) if not w["flush"]]
        between = any(w["start"] + 256 <= decision - chain.TAKEOVER_LEAD and
                      decision < w["start"] + SYMBOL_LEN and w["symbol"] >= FIRST_SWEEP_SYMBOL and
                      w["symbol"] + 1 < config.nsym for w in windows)
        cases.append({"frame": frame["frame_count"], "b0": frame["b0"], "decision": decision - frame["b0"],
                      "takeover": frame["takeover"] - frame["b0"],
                      "window_one_lost": frame["takeover"] >= frame["b0"] + SYMBOL_LEN - chain.WINDOW_EARLY,
                      "between_sweep_windows": between})
    return cases


# UNALIGNED flags and interrupt source 20

# The flags of a take show in proc three samples after it, and cross to reg
# within a snapshot. A read takes its value READ_LATCH_NS before it ends, so
# we accept the flags of any sample in the window before that point. Source
# 20 may be seen set or clear within IRQ_WINDOW_NS of a raise, a clear or a
# reg reset.
FLAG_LAG = 3
FLAG_WINDOW_NS = 300
IRQ_WINDOW_NS = 400
UNALIGNED_MASK = 0x0F000000
UNALIGNED_SOURCE = 20


def flags_at(status, index):
    """UNALIGNED after the takes whose flags show in proc at or before sample index."""
    flags = 0
    for entry in status:
        if entry["take"] + FLAG_LAG > index:
            break
        flags = entry["unaligned"]
    return flags


def unaligned_timeline(events, models, segment_at):
    """The model's takes per segment, and the time of every raise of source 20."""
    anchors = {}
    for fields in events:
        if fields[0] == "Q":
            time, index = int(fields[1]), int(fields[4])
        elif fields[0] == "W":
            time, index = int(fields[5]), int(fields[6])
        elif fields[0] == "X":
            time, index = int(fields[1]), int(fields[2])
        else:
            continue
        if index > 0:
            anchors.setdefault(segment_at(time), []).append((index, time))

    def time_of(number, index):
        points = anchors.get(number)
        if not points:
            raise ValueError("segment %d has no logged sample index to place a raise of source 20" % number)
        near_index, near_time = min(points, key=lambda point: abs(point[0] - index))
        return near_time + (index - near_index) * SPAN_NS

    statuses = [align_status(model.frames) for model in models]
    raises = []
    for number, status in enumerate(statuses):
        for entry in status:
            if entry["raised"]:
                raises.append(time_of(number, entry["take"] + FLAG_LAG))
    return statuses, raises


def check_unaligned_reads(report, events, models, segment_at, summary):
    """STATUS [27:24] and IRQ_STATUS bit 20 of every read against the model's flags and raises."""
    statuses, raises = unaligned_timeline(events, models, segment_at)
    reg_resets = [int(f[1]) for f in events if f[0] == "R" and f[2] == "reg" and f[3] == "1"]
    clears = [int(f[5]) for f in events if f[0] == "W" and int(f[2], 16) == 0x0120
              and int(f[3], 16) >> UNALIGNED_SOURCE & 1]
    reads = [(int(f[1]), int(f[2], 16), int(f[3], 16), int(f[4])) for f in events if f[0] == "Q"]
    judged = {"status": 0, "irq": 0}
    for time, address, value, index in reads:
        latch = time - READ_LATCH_NS
        number = segment_at(latch)
        if address == 0x000C:
            last = index - READ_LATCH_NS // SPAN_NS
            first = last - FLAG_WINDOW_NS // SPAN_NS
            status = statuses[number] if 0 <= number < len(statuses) else []
            allowed = {flags_at(status, first)} | {e["unaligned"] for e in status
                                                   if first < e["take"] + FLAG_LAG <= last}
            # a proc reset holds the last snapshot until the first one after it
            if first < 200 or segment_at(time) != number:
                allowed |= {0} | ({flags_at(statuses[number - 1], math.inf)} if number > 0 else set())
            if any(latch - 3000 <= t <= latch for t in reg_resets):
                allowed.add(0)
            shown = (value & UNALIGNED_MASK) >> 24
            judged["status"] += 1
            if shown not in allowed:
                report.fail("STATUS read %08x at %d ns shows UNALIGNED %x, the model gives %s" %
                            (value, time, shown, " or ".join("%x" % a for a in sorted(allowed))))
        elif address == 0x0118:
            resets = [t for t in clears + reg_resets if t <= latch]
            since = max(resets) if resets else -math.inf
            expected = any(since < t <= latch for t in raises)
            unsure = any(abs(t - latch) <= IRQ_WINDOW_NS for t in raises + clears + reg_resets)
            judged["irq"] += 1
            if value >> UNALIGNED_SOURCE & 1 != expected and not unsure:
                report.fail("IRQ_STATUS read %08x at %d ns has bit 20 %s, the model's raises give %s" %
                            (value, time, "set" if value >> UNALIGNED_SOURCE & 1 else "clear",
                             "set" if expected else "clear"))
    summary["unaligned_reads"] = judged
    summary["unaligned_raises"] = len(raises)
    report.note("UNALIGNED: %d STATUS and %d IRQ_STATUS reads judged against the model, %d raises of source 20"
                % (judged["status"], judged["irq"], len(raises)))
    return statuses, raises


def check_unaligned_run(report, events, models, segment_at, summary):
    """irq_n with only source 20 enabled, and the figures of the unaligned run."""
    statuses, raises = unaligned_timeline(events, models, segment_at)
    timeline = sorted((int(f[1]), int(f[2])) for f in events if f[0] == "I")
    enables = [(int(f[5]), int(f[3], 16)) for f in events if f[0] == "W" and int(f[2], 16) == 0x011C]
    clears = [int(f[5]) for f in events if f[0] == "W" and int(f[2], 16) == 0x0120
              and int(f[3], 16) >> UNALIGNED_SOURCE & 1]
    end = max(int(f[1]) for f in events if f[0] == "X")
    if len(statuses) != 1:
        report.fail("unaligned run: %d proc segments, one expected" % len(statuses))
        return
    if len(enables) != 1 or enables[0][1] != 1 << UNALIGNED_SOURCE:
        report.fail("unaligned run: IRQ_ENABLE must be written once, with source 20 alone")
        return
    enabled = enables[0][0]

    # irq_n low from each raise to the clear that follows it, high elsewhere
    low = []
    for raise_time in raises:
        after = [t for t in clears if t > raise_time]
        low.append((max(raise_time, enabled), after[0] if after else end))
    start = enabled + IRQ_LATENCY_NS
    for begin, finish in low:
        if levels_between(timeline, start, begin) != {1}:
            report.fail("unaligned run: irq_n low between %d and %d ns with no raise of source 20" % (start, begin))
        if levels_between(timeline, begin + IRQ_WINDOW_NS, finish) != {0}:
            report.fail("unaligned run: irq_n not held low from the raise at %d ns to the clear at %d ns" %
                        (begin, finish))
        start = finish + IRQ_LATENCY_NS
    if start < end and levels_between(timeline, start, end) != {1}:
        report.fail("unaligned run: irq_n low after %d ns with no raise of source 20 pending" % start)

    status = statuses[0]
    summary["unaligned_takes"] = [{"frame": e["frame_count"], "counts": e["counts"], "unaligned": e["unaligned"]}
                                  for e in status]
    summary["unaligned_raised_frames"] = [e["frame_count"] for e in status if e["raised"]]
    reads = [(int(f[1]), int(f[3], 16), int(f[4])) for f in events if f[0] == "Q" and int(f[2], 16) == 0x000C]
    irq_reads = [(int(f[1]), int(f[3], 16)) for f in events if f[0] == "Q" and int(f[2], 16) == 0x0118]
    summary["unaligned_flags_read"] = sorted({(value & UNALIGNED_MASK) >> 24 for _, value, _ in reads})

    # The clean stream: neither flag nor source 20 once ALIGN_LIMIT + 2
    # confirmed frames have been taken.
    quiet = 0
    for time, value, index in reads:
        takes = sum(1 for e in status if e["take"] + FLAG_LAG <= index - READ_LATCH_NS // SPAN_NS)
        pending = [v for t, v in irq_reads if t > time]
        if takes >= ALIGN_LIMIT + 2 and not value & UNALIGNED_MASK and pending \
                and not pending[0] >> UNALIGNED_SOURCE & 1:
            quiet = max(quiet, takes)
    summary["unaligned_quiet_takes"] = quiet
    report.note("unaligned run: flags %s after the takes of frames %s, raised on frames %s, STATUS reads show %s" %
                ("/".join("%x" % e["unaligned"] for e in status), "/".join(str(e["frame_count"]) for e in status),
                 summary["unaligned_raised_frames"], summary["unaligned_flags_read"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", help="directory with events.log, samples.log and link.log")
    parser.add_argument("--stream", help="directory with the converter streams")
    parser.add_argument("--summary", help="write the figures of the run as JSON here")
    parser.add_argument("--walk", nargs=3, metavar=("FILE", "VARIANT", "NUSED"),
                        help="only write the register walk for the testbench")
    args = parser.parse_args()

    if args.walk:
        count = write_walk(args.walk[0], int(args.walk[1]), int(args.walk[2]))
        print("WALK %d steps" % count)
        return 0
    if not args.run or not args.stream:
        parser.error("a run directory and --stream are needed")

    report = Report()
    summary = {}
    try:
        check(args, report, summary)
    except (OSError, ValueError, KeyError, IndexError) as error:
        report.fail("checker could not run: %s: %s" % (type(error).__name__, error))

    for note in report.notes:
        print("NOTE " + note)
    for failure in report.failures[:60]:
        print("FAIL " + failure)
    if len(report.failures) > 60:
        print("FAIL ... %d more" % (len(report.failures) - 60))
    if args.summary:
        summary["failures"] = len(report.failures)
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    print("CHECK %s %d failures" % ("FAIL" if report.failures else "PASS", len(report.failures)))
    return 1 if report.failures else 0


def check(args, report, summary):
    events = read_events(os.path.join(args.run, "events.log"))
    params, streams = read_stream(args.stream)

    head = [fields for fields in events if fields[0] == "V"]
    if not head:
        raise ValueError("events.log has no V line")
    variant, nused, frame_len, nsym, fifo_log2 = (int(v) for v in head[0][1:6])
    scenario = head[0][6]
    config = Config(frame_len=frame_len, nsym=nsym, nused=nused)
    frame_ns = frame_len * SPAN_NS
    summary.update(variant=variant, scenario=scenario)

    for fields in events:
        if fields[0] == "E":
            report.fail("testbench: " + " ".join(fields[2:]) + " at %s ns" % fields[1])
    marks = {}
    for fields in events:
        if fields[0] == "X":
            marks.setdefault(fields[3], []).append((int(fields[1]), int(fields[2])))
    if "end" not in marks:
        report.fail("the run did not reach its end mark")
        return
    summary["serve_reached"] = [index for _, index in marks.get("serve_reached", [])]
    end_time = marks["end"][0][0]
    stats = [fields for fields in events if fields[0] == "S"]
    if not stats:
        raise ValueError("events.log has no S line")
    stall_cycles, link_word_count, realign_count = (int(v) for v in stats[0][1:4])
    summary.update(stall_cycles=stall_cycles, link_words=link_word_count, realigns=realign_count)

    for fields in events:
        if fields[0] == "F":
            report.note("first %s after the %s release at %s ns: cycle %s" %
                        (fields[3], fields[2], fields[1], fields[4]))
            summary.setdefault("first_access", []).append({"domain": fields[2], "access": fields[3],
                                                           "cycle": int(fields[4])})

    registers = Registers(events)
    sync_min = registers.value(0x0018, end_time)

    # Excused spans: marked disruptions and link or engine disabled
    excused = []
    for (begin, _), (finish, _) in zip(marks.get("excuse_begin", []), marks.get("excuse_end", [])):
        excused.append((begin, finish))
    if len(marks.get("excuse_begin", [])) != len(marks.get("excuse_end", [])):
        report.fail("unbalanced excuse marks")
    for span in registers.intervals_low(0x0004, 2, end_time) + registers.intervals_low(0x0004, 0, end_time):
        excused.append(span)
    lock_time = marks["locked"][0][0] if "locked" in marks else None
    if lock_time is None:
        report.fail("the engine never locked")
        return

    def is_excused(time, before=frame_ns):
        return any(begin - before <= time <= finish for begin, finish in excused)

    # A converter brought back late sits a sample off until the running deskew
    # moves it. The lane runs judge that, and a run that only needs the move
    # marks the chain's span with late_begin_k and late_end_k.
    late_spans, late_times = [], {}
    for k in range(4):
        begins, ends = marks.get("late_begin_%d" % k, []), marks.get("late_end_%d" % k, [])
        if len(begins) != len(ends):
            report.fail("unbalanced late marks of chain %d" % k)
        for (begin_time, begin_index), (end_time_k, end_index) in zip(begins, ends):
            late_spans.append((k, begin_index, end_index))
            late_times[(k, begin_index, end_index)] = begin_time

    # Samples, segments and the receive chain
    segments = read_samples(os.path.join(args.run, "samples.log"))
    proc_releases = releases(events, "proc")
    if len(segments) != len(proc_releases):
        report.fail("%d sample segments for %d proc reset releases" % (len(segments), len(proc_releases)))

    def segment_at(time):
        return sum(1 for t in proc_releases if t <= time) - 1

    def span_segment(span):
        return segment_at(late_times[span])

    # Without a host mask the model is given the lost flags and decides the
    # holds of returning chains itself, which must give the logged mask.
    host_masked = any(value for when, where, value in registers.changes if where == 0x0014)
    models = []
    commons = []
    for number, segment in enumerate(segments):
        if host_masked:
            model = chain.ProcChain(config, sync_min=sync_min, site_offset=0, hub=variant == 1).run_log(
                segment["re"], segment["im"], segment["mask"])
        else:
            lost = lost_flags(events, number, proc_releases, segment["mask"])
            model = chain.ProcChain(config, sync_min=sync_min, site_offset=0, hub=variant == 1).run_log(
                segment["re"], segment["im"], 0, lost)
            differ = np.nonzero(model.mask != segment["mask"])[0]
            if len(differ):
                n = int(differ[0])
                report.fail("segment %d: the chain mask at sample %d is %x, the model's hold rule gives %x "
                            "(%d samples differ)" % (number, n, segment["mask"][n], model.mask[n], len(differ)))
        models.append(model)
        for check in getattr(model, "checks", []):
            report.note("segment %d: chain %d checked on the preamble at %d against chain %d, lag %s, %s" % (
                number, check["chain"], check["b0"], check["reference"],
                "none" if check["lag"] is None else "%+d" % check["lag"],
                "moved to delay %d at %d" % (check["delay"], check["apply"]) if check["apply"] else "not moved"))
        confirmed = confirmed_alignment(model, len(segment["index"]))
        common = check_alignment(report, segment, streams, params, confirmed, model.delay_log,
                                 [span for span in late_spans if span_segment(span) == number])
        commons.append(common)
        firsts = [np.flatnonzero(confirmed[k]) for k in range(4)]
        report.note("segment %d: %d samples, %d model frames, air offset %s, alignment confirmed for %s" %
                    (number, len(segment["index"]), len(model.frames), common,
                     ", ".join("chain %d from sample %d" % (k, first[0]) if len(first) else "chain %d never" % k
                               for k, first in enumerate(firsts))))
    summary["segments"] = len(segments)

    # Descriptors leaving proc against the model frames
    descriptors = []
    for fields in events:
        if fields[0] == "D" and fields[6] == "0":
            time = int(fields[1])
            descriptors.append({"time": time, "frame": int(fields[2]), "half": int(fields[3]),
                                "site": int(fields[4]), "index": int(fields[5]), "segment": segment_at(time)})

    # Strobes that switched the array inside measured windows, against the
    # frames that the run handed over
    handed = {(d["segment"], d["frame"]) for d in descriptors}
    beam_words, beam_strobes, _ = read_beamformer(os.path.join(args.run, "beamformer.log"))
    strobes = judged_strobes(beam_strobes, registers)
    for number in judge_strobes(report, strobes, models, segment_at, handed, summary):
        models[number]._result()
    stop = beam_strobes[len(strobes)]["time"] if len(strobes) < len(beam_strobes) else math.inf
    check_pilot_beams(report, strobe_loads(beam_words, beam_strobes), models, segment_at, handed, summary, stop)

    expected_frames = {}
    for number, model in enumerate(models):
        last_index = len(segments[number]["index"])
        mine = [d for d in descriptors if d["segment"] == number]
        by_count = {}
        for d in mine:
            by_count.setdefault(d["frame"], []).append(d)
        # A frame near the end of a segment counts when its descriptor made it out.
        required = {id(frame) for frame in frames_of(model, last_index)}
        for frame in model.frames:
            if not frame.get("complete") and not pilots_only(frame, nused):
                continue
            key = (number, frame["frame_count"])
            found = by_count.get(frame["frame_count"], [])
            if id(frame) not in required and not found:
                continue
            if len(found) != 1:
                report.fail("segment %d frame %d: %d descriptors, one expected" %
                            (number, frame["frame_count"], len(found)))
                continue
            expected_frames[key] = {"frame": frame, "descriptor": found[0]}
        known = {f["frame_count"] for f in model.frames}
        for d in mine:
            if d["frame"] not in known:
                report.fail("descriptor for frame %d at %d ns that the model never saw" % (d["frame"], d["time"]))
    summary["frames_expected"] = len(expected_frames)

    # Engine frames, in time order with prec resets
    takes = []
    for fields in events:
        if fields[0] == "G":
            takes.append(("G", int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]), int(fields[5])))
        elif fields[0] == "R" and fields[2] == "prec" and fields[3] == "1":
            takes.append(("R", int(fields[1])))
        elif fields[0] == "P":
            takes.append(("P", int(fields[1])))
    takes.sort(key=lambda item: item[1])

    # A frame that arrives while another is pending replaces it, and the drop
    # pulse follows a cycle later, so the dropped frame is the take before the
    # one just ahead of the pulse.
    dropped_times = set()
    for position, item in enumerate(takes):
        if item[0] == "P":
            if not is_excused(item[1]):
                report.fail("the engine dropped a frame at %d ns" % item[1])
            earlier = [t for t in takes[:position] if t[0] == "G" and t[1] < item[1]]
            if len(earlier) >= 2:
                dropped_times.add(earlier[-2][1])
            else:
                report.fail("drop pulse at %d ns with no pending frame before it" % item[1])

    # A frame is cut when the channel buffer's prec side is held in reset at
    # any time from its take to its closing marker. The engine then sends no
    # more records, closes it with an abort marker and loses its warm start.
    held = []
    held_from = None
    for fields in events:
        if fields[0] == "H":
            if fields[2] == "1" and held_from is None:
                held_from = int(fields[1])
            elif fields[2] == "0" and held_from is not None:
                held.append((held_from, int(fields[1])))
                held_from = None
    if held_from is not None:
        held.append((held_from, math.inf))
    closes = [(int(f[1]), int(f[2]), f[3] == "1") for f in events if f[0] == "M"]
    prec_resets = [item[1] for item in takes if item[0] == "R"]
    cut_times = set()
    used_closes = set()
    for item in takes:
        if item[0] != "G" or item[1] in dropped_times:
            continue
        limit = min([t for t in prec_resets if t > item[1]] + [math.inf])
        close = next((c for c in closes if item[1] < c[0] < limit and c[1] == item[2] and c not in used_closes),
                     None)
        if close is None:
            continue
        used_closes.add(close)
        cut = any(begin <= close[0] and finish >= item[1] for begin, finish in held)
        if cut:
            cut_times.add(item[1])
        if cut != close[2]:
            report.fail("frame %d taken at %d ns closed at %d ns with %s marker, the reset rule gives %s" %
                        (item[2], item[1], close[0], "an abort" if close[2] else "an end",
                         "an abort" if cut else "an end"))
    summary["frames_cut"] = len(cut_times)

    precoder = Precoder(variant=variant, nused=nused)
    computed = []
    for item in takes:
        if item[0] == "R":
            precoder.reset()
            continue
        if item[0] != "G" or item[1] in dropped_times:
            continue
        _, time, frame_count, _, site, active = item
        seg = segment_at(time)
        entry = expected_frames.get((seg, frame_count))
        if entry is None:
            report.fail("the engine took frame %d at %d ns with no matching descriptor" % (frame_count, time))
            continue
        # The pilot site is taken while the frame's pilot symbols are measured,
        # so a SITE_OFFSET write in the frame before the descriptor may or may
        # not be in it.
        descriptor_time = entry["descriptor"]["time"]
        offsets = {registers.value(0x0024, descriptor_time) & 7} | \
            {value & 7 for when, where, value in registers.changes
             if where == 0x0024 and descriptor_time - frame_ns <= when <= descriptor_time} | \
            {registers.value(0x0024, descriptor_time - frame_ns) & 7}
        sites = {(frame_count + offset) & 7 for offset in offsets}
        if variant == 1 and site not in sites:
            report.fail("frame %d: pilot site %d, expected %s" % (frame_count, site, sorted(sites)))
        if variant == 1:
            configured = {registers.value(0x0020, entry["descriptor"]["time"]) & 0xFF,
                          registers.value(0x0020, time) & 0xFF}
            if active not in configured:
                report.fail("frame %d: active sites %02x, SITE_ACTIVE held %s" %
                            (frame_count, active, "/".join("%02x" % v for v in sorted(configured))))
        frame = entry["frame"]
        entry.setdefault("takes", []).append(time)
        if time in cut_times:
            precoder.reset()
            computed.append({"segment": seg, "frame": frame_count, "time": time, "records": None, "cut": True,
                             "mask": frame["mask"], "site": site, "received": 0, "aborted": 0})
            continue
        records = precoder.run_frame((frame["h_re"], frame["h_im"]), frame_count, site,
                                     active if variant == 1 else 0xFF)
        computed.append({"segment": seg, "frame": frame_count, "time": time, "records": records,
                         "mask": frame["mask"], "site": site, "received": 0})
    for key, entry in expected_frames.items():
        if "takes" not in entry and not is_excused(entry["descriptor"]["time"]):
            report.fail("segment %d frame %d was never taken by the engine" % key)
        if len(entry.get("takes", [])) > 1:
            report.fail("segment %d frame %d taken %d times" % (key[0], key[1], len(entry["takes"])))

    # Received frames
    words, realigns = read_link(os.path.join(args.run, "link.log"))
    receiver = TimedReceiver()
    for time, word in words:
        receiver.push_timed(time, word)
    good = 0
    aborted = []
    mismatched_records = 0
    for frame in receiver.frames:
        ok = frame["error"] is None and frame["crc_ok"] and frame["count_ok"]
        time = frame["time"]
        if frame.get("aborted"):
            aborted.append(frame)
            cut = [c for c in computed if c.get("cut") and c["frame"] == frame["frame_count"] and c["time"] < time]
            if not cut:
                report.fail("frame %s at %d ns ends in an abort word, but no reset held its channel reads" %
                            (frame["frame_count"], time))
            else:
                cut[-1]["aborted"] += 1
            if not frame["count_ok"]:
                report.fail("the abort word of frame %s names %d records, %d were sent" %
                            (frame["frame_count"], frame["record_count"], len(frame["records"])))
            continue
        if not ok:
            if not is_excused(time):
                report.fail("frame %s at %d ns is broken (%s)" % (frame.get("frame_count"), time,
                            frame["error"] or ("bad CRC" if not frame["crc_ok"] else "bad record count")))
            continue
        good += 1
        if frame["variant"] != variant or frame["nused"] != nused:
            report.fail("frame %d header names variant %d, %d subcarriers" % (frame["frame_count"], frame["variant"],
                                                                              frame["nused"]))
        seg = segment_at(time)
        candidates = [c for c in computed if c["segment"] == seg and c["frame"] == frame["frame_count"]
                      and c["time"] < time]
        if not candidates:
            candidates = [c for c in computed if c.get("cut") and c["frame"] == frame["frame_count"]
                          and c["time"] < time]
        if not candidates:
            report.fail("received frame %d at %d ns was never computed (an invented frame)" %
                        (frame["frame_count"], time))
            continue
        expected = candidates[-1]
        expected["received"] += 1
        if expected.get("cut"):
            report.fail("frame %d at %d ns arrived with a good CRC, but a reset held its channel reads" %
                        (frame["frame_count"], time))
            continue
        got, duplicate = record_map(frame["records"])
        if duplicate:
            report.fail("frame %d repeats records %s" % (frame["frame_count"], duplicate[:3]))
        want = {key: value for key, value in expected["records"].items()}
        for key in sorted(set(want) | set(got)):
            if want.get(key) != got.get(key):
                mismatched_records += 1
                if mismatched_records <= 12:
                    report.fail("frame %d stream/site %d subcarrier %d: expected %s, received %s" % (
                        frame["frame_count"], key[0], key[1], want.get(key), got.get(key)))
        # A masked chain's weights are zero in every record computed from this
        # frame's H: all records of point-to-point, the pilot site's in the hub.
        # Other hub sites step on their own older Gram matrices, and a seed puts
        # its value on every chain.
        for c in range(4):
            if expected["mask"] >> c & 1:
                for key, (weights, seed) in got.items():
                    if seed or (variant == 1 and key[0] != expected["site"]):
                        continue
                    if weights[2 * c] or weights[2 * c + 1]:
                        report.fail("frame %d: chain %d is masked but record %s has weight %s" %
                                    (frame["frame_count"], c, key, weights[2 * c:2 * c + 2]))
                        break
    if mismatched_records > 12:
        report.fail("%d mismatched records in all" % mismatched_records)
    summary["frames_received"] = good
    summary["frames_aborted"] = len(aborted)
    summary["record_mismatches"] = mismatched_records

    # A cut frame ends in its abort word unless the link dropped it first.
    link_down = [int(f[1]) for f in events if f[0] == "R" and f[2] in ("prec", "mem") and f[3] == "1"]
    disabled = registers.intervals_low(0x0004, 2, end_time)
    for item in computed:
        if not item.get("cut"):
            continue
        dropped = any(t > item["time"] for t in link_down) or any(finish > item["time"] for _, finish in disabled)
        if item["aborted"] > 1:
            report.fail("cut frame %d was aborted %d times" % (item["frame"], item["aborted"]))
        if item["aborted"] == 0 and not dropped and item["time"] < end_time - 15000:
            report.fail("cut frame %d, taken at %d ns, never arrived with its abort word" %
                        (item["frame"], item["time"]))

    for item in computed:
        if item["received"] > 1:
            report.fail("frame %d was received %d times" % (item["frame"], item["received"]))
        if item["received"] == 0 and not item.get("cut") and item["time"] < end_time - 15000 and \
                not is_excused(item["time"]):
            report.fail("frame %d, taken at %d ns, never arrived" % (item["frame"], item["time"]))
    if good == 0:
        report.fail("no frame was received")

    # Idle after a reset of either side, until the next header. A reg reset
    # has no such rule, because the link keeps its last LINK_ENABLE until the
    # next update reaches mem.
    for fields in events:
        if fields[0] != "R" or fields[3] != "1" or fields[2] not in ("prec", "mem", "link"):
            continue
        start = int(fields[1]) + 40
        if start < lock_time:
            continue
        # A training block starts with eight training words and ends before
        # the next idle word. Its steps may corrupt the words between, which
        # the modem drops as stray words outside a frame.
        in_block = False
        for time, word in words:
            if time < start:
                continue
            if word >> 8 == link.HEADER_TAG:
                break
            if word == link.TRAINING:
                in_block = True
            elif word in (link.IDLE, 0xFFFF):
                in_block = False
            elif not in_block:
                report.fail("word %04x at %d ns after the %s reset, before the next header" % (word, time, fields[2]))
                break

    # Training blocks of the tracking fall between frames only, which the
    # receiver above already holds to, since a training word inside a frame
    # breaks it.
    summary["training_blocks"] = sum(1 for (_, word), (_, before) in zip(words[1:], words)
                                     if word == link.TRAINING and before != link.TRAINING)

    # Alignment words appear only outside frames
    if realigns and not all(is_excused(t, 0) or t < lock_time for t in realigns[1:]):
        report.fail("the link receiver had to realign outside a reset (%s)" % realigns)

    # Lane events: flagged, masked, and back within one frame
    lane_events = [f for f in events if f[0] == "C"]
    last_segment = segments[-1] if segments else None
    host_changes = [(segment_at(int(f[1])), int(f[2]), int(f[3], 16)) for f in events if f[0] == "B"]
    if host_masked and lane_events and not host_changes:
        report.fail("CHAIN_MASK was written, but the run logged no host mask taken by proc")
    for fields in lane_events:
        kind = fields[4]
        if kind not in ("stop", "skip", "reset"):
            continue
        k = int(fields[3])
        start_index = int(fields[2])
        seg = segment_at(int(fields[1]))
        segment = segments[seg]
        gap, judged = None, []
        if kind == "stop" and scenario == "lane_stop":
            gap, judged = check_stop_gap(report, segment, streams, models[seg].delay_log, k, start_index, summary)
        masked = np.nonzero((segment["mask"] >> k) & 1)[0]
        masked = masked[masked >= start_index]
        if not len(masked) or masked[0] - start_index > 300:
            report.fail("chain %d was not masked within 300 samples of its %s" % (k, kind))
            continue
        first_masked = int(masked[0])

        if kind == "skip":
            back = start_index
        else:
            returns = [f for f in lane_events if f[4] == "start" and int(f[3]) == k and int(f[1]) > int(fields[1])]
            if not returns:
                report.fail("chain %d has no return event" % k)
                continue
            back = int(returns[0][2])
        clear = np.nonzero(((segment["mask"] >> k) & 1) == 0)[0]
        clear = clear[clear > first_masked]
        if not len(clear):
            report.fail("chain %d never rejoined" % k)
            continue
        rejoin = int(clear[0])
        if np.any((segment["mask"][rejoin:] >> k) & 1):
            report.fail("chain %d was masked again after rejoining at %d" % (k, rejoin))

        # The stream runs again when the chain is no longer lost.
        running = None
        for lost in events:
            if lost[0] == "L" and int(lost[1]) > int(fields[1]) and int(lost[2]) >= back \
                    and not int(lost[3], 16) >> k & 1:
                running = int(lost[2])
                break
        if running is None:
            report.fail("chain %d never left the lost state" % k)
            continue
        if running - back > BRING_UP:
            report.fail("chain %d took %d cycles to bring up, more than %d" % (k, running - back, BRING_UP))

        # A chain that comes up while the host masks it returns when the host
        # mask clears in proc, with its bring-up already done.
        bring_up = BRING_UP
        held = [mask for number, index, mask in host_changes if number == seg and index <= running]
        if held and held[-1] >> k & 1:
            clears = [index for number, index, mask in host_changes
                      if number == seg and index > running and not mask >> k & 1]
            if not clears:
                report.fail("chain %d came up under the host mask, which never cleared" % k)
                continue
            back = running = clears[0]
            bring_up = 0
            kind = "host return"
            report.note("chain %d came up under the host mask and returns at its clearing at %d" % (k, back))
        if gap is not None:
            gap["checked_from_rejoin"] = sum(1 for n in judged if n >= rejoin)

        frames = models[seg].frames

        # A trusted chain is released at the first release point after its
        # restore. Where the model took the mask from the log (a host mask in the
        # run) it has no restores, so the point must only be one of the list and
        # lie after the restore.
        points = release_points(frames, config, rejoin)
        if host_masked:
            trusted = rejoin in points and rejoin > running + RESTORE_SAMPLES
        else:
            trusted = any(r["chain"] == k and r["unmask"] == rejoin for r in models[seg].releases)
        if trusted:
            limit = back + bring_up + 1 + RESTORE_SAMPLES + release_gap(config)
            check_release(report, summary, k, kind, first_masked, back, running, rejoin, limit, frames, config)
        else:
            check_measured_rejoin(report, summary, k, kind, first_masked, back, running, rejoin, frames, bring_up)
        others = 0xF & ~(1 << k)
        window = segment["mask"][first_masked:rejoin] & others
        host = registers.value(0x0014, int(fields[1]))
        if np.any(window & ~host):
            report.fail("another chain was masked while chain %d was out" % k)

    # A chain may be masked after lock only in a run that loses a lane, which
    # its lane events show, or that stops a clock or masks a chain otherwise.
    losses = [f for f in lane_events if f[4] in ("stop", "skip", "reset")]
    if last_segment is not None and not losses and scenario not in (
            "reset_conv", "drop_stop", "drop_pulse", "drop_reference", "conv_access", "conv_spi", "interrupt",
            "preamble", "unaligned", "lead_masked", "mask_fill"):
        locked_from = models[-1].frames[0]["b0"] if models[-1].frames else 0
        if np.any(last_segment["mask"][locked_from:]):
            report.fail("a chain was masked in a run without lane events")

    # Frame counters run on while any one chain is out
    for number, model in enumerate(models):
        counts = [f["frame_count"] for f in model.frames]
        if counts != list(range(len(counts))):
            report.fail("segment %d frame counters %s are not consecutive from 0" % (number, counts))
        # A preamble may be missed only while every chain is masked, or where the
        # remote sent none, because it restarted its frame timing or left the
        # preamble out.
        segment = segments[number]
        sent = None
        if "restart" in params and commons[number] is not None:
            sent = frame_starts_index(params, commons[number])
        silent = {params["frame_starts"][f] for f in params.get("silent_preambles", [])}
        frame_of = frame_starts_index(params, commons[number]) if commons[number] is not None else None
        for frame in model.frames[:-1]:
            if sent is not None and sent(frame["b0"]) is None:
                continue
            if frame_of is not None and frame_of(frame["b0"]) in silent:
                continue
            if not frame["confirmed"] and int(segment["mask"][min(frame["p0"], len(segment["mask"]) - 1)]) != 0xF:
                report.fail("segment %d missed the preamble of frame %d" % (number, frame["frame_count"]))

    # Closing register reads
    reads = [f for f in events if f[0] == "Q"]
    final = {}
    for fields in reads:
        final[int(fields[2], 16)] = (int(fields[1]), int(fields[3], 16), int(fields[4]))
    if 0x0038 in final:
        time, value, _ = final[0x0038]
        resets = [int(f[1]) for f in events if f[0] == "R" and f[2] in ("prec", "mem") and f[3] == "1"]
        since = max([0] + resets)
        closed = [f for f in receiver.frames if f.get("end_time", 0) > since and f["crc_ok"] and f["count_ok"]]
        early = sum(1 for f in closed if f["end_time"] <= time - 2000)
        late = sum(1 for f in closed if f["end_time"] <= time)
        if not early <= value <= late:
            report.fail("LINK_FRAMES read %d, %d to %d frames were sent" % (value, early, late))
    if 0x0074 in final:
        time, value, _ = final[0x0074]
        resets = [int(f[1]) for f in events if f[0] == "R" and f[2] in ("prec", "mem") and f[3] == "1"]
        since = max([0] + resets)
        ended = [f for f in aborted if f["end_time"] > since]
        early = sum(1 for f in ended if f["end_time"] <= time - 2000)
        late = sum(1 for f in ended if f["end_time"] <= time)
        if not early <= value & 0xFFFF <= late:
            report.fail("LINK_ABORTS read %d, %d to %d frames were aborted" % (value & 0xFFFF, early, late))
    if 0x0028 in final and descriptors:
        value = final[0x0028][1] & 0xFFFF
        last = [d["frame"] for d in descriptors if d["time"] < final[0x0028][0]]
        if last and value not in (last[-1], last[-1] + 1):
            report.fail("FRAME_COUNT read %d, the last descriptor was frame %d" % (value, last[-1]))
    if 0x002C in final:
        time, value, index = final[0x002C]
        model = models[-1]
        values = [fcw for when, fcw in model.fcw_log if when <= index]
        nearby = {fcw for when, fcw in model.fcw_log if abs(when - index) < 100}
        value = signed(value, 32)
        if values and value != values[-1] and value not in nearby:
            report.fail("CFO read %d, the model's frequency word is %d" % (value, values[-1]))
        summary["fcw"] = value
    if 0x0034 in final:
        value = final[0x0034][1] & 0xFFFF
        summary["prec_cycles"] = value
        budget = frame_len * 9 // 10
        if value == 0 or (stall_cycles == 0 and value > budget):
            report.fail("PREC_CYCLES read %d, the frame has %d prec cycles" % (value, budget))
    if fifo_log2 <= 4 and stall_cycles == 0:
        report.fail("the small weight FIFO never filled, so the stall was not exercised")

    # SDRAM part and beamformer pins in every run
    parts = [fields for fields in events if fields[0] == "Y"]
    if not parts:
        raise ValueError("events.log has no Y line")
    violations, refreshes, bf_words, bf_strobes, bf_faults = (int(v) for v in parts[0][1:6])
    summary.update(sdram_violations=violations, sdram_refreshes=refreshes, beamformer_words=bf_words)
    if violations:
        report.fail("the SDRAM model saw %d timing or protocol violations" % violations)
    if bf_faults and scenario != "sweep":
        report.fail("%d beamformer strobe faults (strobes apart or off the proc edge)" % bf_faults)

    check_unaligned_reads(report, events, models, segment_at, summary)

    if scenario == "sweep":
        check_beamformers(report, events, args.run, models, segments, commons, registers, params, config, summary)
        check_snr_reads(report, events, models, segments, registers, variant, config, segment_at, summary)
    elif scenario == "collide_sweep":
        check_snr_reads(report, events, models, segments, registers, variant, config, segment_at, summary)
    elif scenario == "capture":
        check_captures(report, events, args.run, segments, segment_at, summary)
    elif scenario == "registers":
        check_walk(report, events, variant, nused, summary)
    elif scenario == "conv_spi":
        check_conv_spi(report, events, args.run, summary)
    elif scenario == "interrupt":
        check_interrupts(report, events, variant, summary)
    elif scenario == "preamble":
        check_preamble_status(report, events, models, segments, segment_at, params, commons, summary)
    elif scenario == "arrival":
        check_arrival(report, events, segments, streams, params, summary)
    elif scenario == "fullsize":
        check_fullsize(report, events, args.run, models, segments, commons, registers, params, config, variant,
                       segment_at, receiver, lock_time, frame_len, summary)
    elif scenario == "unaligned":
        check_unaligned_run(report, events, models, segment_at, summary)
    elif scenario in ("relock_window", "relock_sweep", "relock_strobe"):
        summary["relock_cases"] = relock_case(models[0], config) if models else []
        check_relock_link(report, models, segments, registers, receiver, variant, config, marks["end"][0][1], summary)
        if scenario != "relock_window":
            check_relock_beams(report, events, args.run, models, segments, commons, registers, params, config,
                               summary)
    elif scenario in ("sweep_loss", "sweep_gate", "sweep_off", "serve_change"):
        check_sweep_rules(report, events, args.run, models, commons, registers, params, config, variant, summary)


if __name__ == "__main__":
    sys.exit(main())
