import math
import os
import re
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

# The model is sequential, so BLAS worker threads would only compete with parallel runs
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

PACKAGE_FILE = Path(__file__).resolve().parent.parent / "rtl" / "rcd_pkg.sv"


def _package_constants():
    text = PACKAGE_FILE.read_text()
    pairs = re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)
    return {name: int(value) for name, value in pairs}


PACKAGE = _package_constants()

# SIZES FROM THE SHARED PACKAGE
NORMAL_STATES = PACKAGE["NORMAL_STATES"]
TA_STATES = PACKAGE["TA_STATES"]
PM_WIDTH = PACKAGE["PM_WIDTH"]
ERR_SAT = PACKAGE["ERR_SAT"]
IDEAL_WIDTH = PACKAGE["IDEAL_WIDTH"]
BANK_BEATS = PACKAGE["BANK_BEATS"]
BANKS = PACKAGE["BANKS"]
SECTOR_MIN_BYTES = PACKAGE["SECTOR_MIN_BYTES"]
SECTOR_MAX_BYTES = PACKAGE["SECTOR_MAX_BYTES"]
SYNC_SPACING = PACKAGE["SYNC_SPACING"]
DRAIN_EXTRA = PACKAGE["DRAIN_EXTRA"]
WINDOW_MIN = PACKAGE["WINDOW_MIN"]
WINDOW_MAX = PACKAGE["WINDOW_MAX"]
PRE_MAX = PACKAGE["PRE_MAX"]
DELAY_EXTRA = PACKAGE["DELAY_EXTRA"]
MARK_TAP = PACKAGE["MARK_TAP"]
SECTOR_QUEUE_DEPTH = PACKAGE["SECTOR_QUEUE_DEPTH"]
MARK_QUEUE_DEPTH = PACKAGE["MARK_QUEUE_DEPTH"]
FIFO_DEPTH = PACKAGE["FIFO_DEPTH"]

PM_MASK = (1 << PM_WIDTH) - 1
PM_HALF = 1 << (PM_WIDTH - 1)
IDEAL_MIN = -(1 << (IDEAL_WIDTH - 1))
IDEAL_MAX = (1 << (IDEAL_WIDTH - 1)) - 1

# Register fields as (width, low, high) for the write clamp
FIELDS = {
    "sector_bytes": (13, SECTOR_MIN_BYTES, SECTOR_MAX_BYTES),
    "window": (7, WINDOW_MIN, WINDOW_MAX),
    "pre": (10, 0, PRE_MAX),
    "post": (10, 0, 1023),
    "t_on": (15, 0, 32767),
    "t_off": (15, 0, 32767),
    "gap_limit": (16, 0, 65535),
}

# The specification leaves the reversal read offset K_r and the pipeline cycles to the
# RTL. These values follow rcd_vd_reversal (K_r = 2) and the cycles from ra_valid of beat
# o + L to vd_valid of output beat o (branch metrics 3, ACS 1, reversal output 4). They
# move only the mark-queue occupancy and the last output beat of a run that never drains.
REVERSAL_OFFSET = 2
OUTPUT_PIPELINE_CYCLES = 8
DETECTOR_LATENCY = BANKS * BANK_BEATS + REVERSAL_OFFSET


def _signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def _clamp_field(value, name):
    width, low, high = FIELDS[name]
    value = int(value) & ((1 << width) - 1)
    return min(max(value, low), high)


# CONFIGURATION

@dataclass
class Config:
    enable: bool = True
    ta_enable: bool = True
    sector_bytes: int = 512
    window: int = 32
    pre: int = 16
    post: int = 16
    t_on: int = 2048
    t_off: int = 1024
    gap_limit: int = 256
    normal_target: list = field(default_factory=lambda: [0] * (2 * NORMAL_STATES))
    ta_target: list = field(default_factory=list)
    ta_states: int = TA_STATES

    def __post_init__(self):
        if not self.ta_target:
            self.ta_target = [0] * (2 * self.ta_states)

    def clamped(self):
        values = {name: _clamp_field(getattr(self, name), name) for name in FIELDS}
        normal = [_signed(int(g), IDEAL_WIDTH) for g in list(self.normal_target)[:2 * NORMAL_STATES]]
        normal += [0] * (2 * NORMAL_STATES - len(normal))
        ta = [_signed(int(g), IDEAL_WIDTH) for g in list(self.ta_target)[:2 * self.ta_states]]
        ta += [0] * (2 * self.ta_states - len(ta))
        return Config(enable=bool(self.enable), ta_enable=bool(self.ta_enable),
                      normal_target=normal, ta_target=ta, ta_states=self.ta_states, **values)

    def delay(self):
        c = self.clamped()
        return c.window + c.pre + DELAY_EXTRA


# TARGETS

def _round_half_up(x):
    return int(math.floor(x + 0.5))


def target_from_taps(taps, states, scale):
    memory = states.bit_length() - 1
    if 1 << memory != states or memory < 3:
        raise ValueError("states must be a power of two, at least 8")
    taps = list(taps)
    if len(taps) > memory + 1:
        raise ValueError(f"{len(taps)} taps need more than {states} states")
    taps += [0] * (memory + 1 - len(taps))
    table = []
    for index in range(2 * states):
        bits = [(index >> (memory - k)) & 1 for k in range(memory + 1)]
        ideal = scale * sum(h * (2 * b - 1) for h, b in zip(taps, bits))
        table.append(min(max(_round_half_up(ideal), IDEAL_MIN), IDEAL_MAX))
    return table


def ta_target_from_taps(taps, states, scale):
    filtered = np.convolve(np.asarray(taps, dtype=float), [1.0, 0.0, -1.0])
    while len(filtered) > 1 and filtered[-1] == 0:
        filtered = filtered[:-1]
    return target_from_taps(list(filtered), states, scale)


# DETECTOR

class _Trellis:
    def __init__(self, states):
        memory = states.bit_length() - 1
        if 1 << memory != states or memory < 3:
            raise ValueError("states must be a power of two, at least 8")
        self.states = states
        self.memory = memory
        t = np.arange(states)[:, None]
        d = np.arange(4)[None, :]
        self.pred = ((t & (states // 4 - 1)) << 2) | d
        t_low = (t >> (memory - 2)) & 1
        t_high = (t >> (memory - 1)) & 1
        self.index0 = (t_low << memory) | self.pred
        self.index1 = (t_high << memory) | (t_low << (memory - 1)) | (self.pred >> 1)

    def bits(self, state):
        m = self.memory
        return (((state >> (m - 2)) & 1) << 1) | ((state >> (m - 1)) & 1)

    def step(self, state, decision):
        return ((state & (self.states // 4 - 1)) << 2) | decision


def detector_inputs(samples, erase, ta_path):
    x = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    erased = np.asarray(erase, dtype=bool).reshape(-1)
    if ta_path:
        previous = np.zeros_like(x)
        previous[1:] = x[:-1]
        x = x - previous
        after = np.zeros_like(erased)
        after[1:] = erased[:-1]
        erased = erased | after
    return x, erased


def branch_metrics(samples, erase, target, states, ta_path):
    trellis = _Trellis(states)
    x, erased = detector_inputs(samples, erase, ta_path)
    ideal = np.asarray([_signed(int(g), IDEAL_WIDTH) for g in target[:2 * states]], dtype=np.int64)
    error0 = np.minimum(np.abs(x[:, 0:1] - ideal[None, :]), ERR_SAT)
    error1 = np.minimum(np.abs(x[:, 1:2] - ideal[None, :]), ERR_SAT)
    metric0 = error0 * error0
    metric1 = error1 * error1
    bm = metric0[:, trellis.index0] + metric1[:, trellis.index1]
    bm[erased] = 0
    return bm


def select(cand):
    """Winner of four candidates per row under the modulo compare, lower index on a tie."""
    c0 = cand[:, 0]
    c1 = cand[:, 1]
    c2 = cand[:, 2]
    c3 = cand[:, 3]
    c01 = ((c1 - c0) & PM_MASK) < PM_HALF
    c02 = ((c2 - c0) & PM_MASK) < PM_HALF
    c03 = ((c3 - c0) & PM_MASK) < PM_HALF
    c12 = ((c2 - c1) & PM_MASK) < PM_HALF
    c13 = ((c3 - c1) & PM_MASK) < PM_HALF
    c23 = ((c3 - c2) & PM_MASK) < PM_HALF
    win0 = c01 & c02 & c03
    win1 = ~c01 & c12 & c13
    win2 = ~c02 & ~c12 & c23
    return np.where(win0, 0, np.where(win1, 1, np.where(win2, 2, 3)))


def _acs(bm, trellis, exact=False):
    # Metrics are kept unwrapped. While the candidates of a beat lie within 2^13 of each
    # other the modulo compare equals the lowest-index minimum, so argmin serves; a wider
    # spread, which the metric bound rules out, falls back to the six compares.
    beats = bm.shape[0]
    states = trellis.states
    pred = trellis.pred
    rows = np.arange(states)
    decisions = np.zeros((beats, states), dtype=np.int64)
    pm = np.zeros(states, dtype=np.int64)
    for i in range(beats):
        cand = pm[pred] + bm[i]
        if exact or np.ptp(cand) >= PM_HALF:
            winner = select(cand & PM_MASK)
        else:
            winner = cand.argmin(axis=1)
        decisions[i] = winner
        pm = cand[rows, winner]
    return decisions, pm & PM_MASK


def _scheduled_traceback(decisions, trellis):
    beats = len(decisions)
    banks = beats // BANK_BEATS
    table = decisions.tolist()
    bits = [0] * (BANK_BEATS * max(banks - 1, 0))
    for bank in range(banks - 1):
        # merge of the next bank from state 0
        state = 0
        for j in range(BANK_BEATS * (bank + 2) - 1, BANK_BEATS * (bank + 1) - 1, -1):
            state = trellis.step(state, table[j][state])

        # decode from the merge result
        for j in range(BANK_BEATS * (bank + 1) - 1, BANK_BEATS * bank - 1, -1):
            bits[j] = trellis.bits(state)
            state = trellis.step(state, table[j][state])
    return bits


def decode(samples, erase, target, states, ta_path):
    trellis = _Trellis(states)
    bm = branch_metrics(samples, erase, target, states, ta_path)
    decisions, _ = _acs(bm, trellis)
    return _scheduled_traceback(decisions, trellis), decisions


def decode_full_traceback(samples, erase, target, states, ta_path):
    trellis = _Trellis(states)
    bm = branch_metrics(samples, erase, target, states, ta_path)
    decisions, pm = _acs(bm, trellis)
    relative = ((pm - pm[0] + PM_HALF) & PM_MASK) - PM_HALF
    state = int(np.argmin(relative))
    table = decisions.tolist()
    bits = [0] * len(table)
    for j in range(len(table) - 1, -1, -1):
        bits[j] = trellis.bits(state)
        state = trellis.step(state, table[j][state])
    return bits


# TA DETECTOR

def ta_marks(v, cfg):
    """Mark of detector beat k from the pair sums v(k) of input beats 0..k."""
    c = cfg.clamped()
    v = np.asarray(v, dtype=np.int64)
    beats = len(v)
    total = np.cumsum(v)
    window_sum = total.copy()
    window_sum[c.window:] -= total[:-c.window]
    magnitude = np.abs(window_sum).tolist()
    raw = [0] * beats
    previous = 0
    if c.ta_enable:
        for k in range(beats):
            s = magnitude[k]
            previous = 1 if s >= c.t_on or (previous and s >= c.t_off) else 0
            raw[k] = previous
    extension = c.window + c.pre + c.post
    marks = [0] * beats
    count = 0
    for k in range(beats):
        rr = raw[k - MARK_TAP] if k >= MARK_TAP else 0
        marks[k] = 1 if rr or count > 0 else 0
        count = extension - 1 if rr else max(count - 1, 0)
    return raw, marks


# MARK QUEUE

def mark_queue(marks, push_times, pop_times, depth=MARK_QUEUE_DEPTH):
    """Output mark of each output beat; pop_times[o] is the cycle of output beat o."""
    queue = deque()
    coalescing = False
    full_seen = False
    level = 0
    previous = 0
    output = []
    o = 0
    outputs = len(pop_times)

    def pop_until(time):
        nonlocal o, level
        while o < outputs and pop_times[o] <= time:
            if queue and queue[0][0] == o:
                level = queue.popleft()[1]
            output.append(level)
            o += 1

    for i, mark in enumerate(marks):
        pop_until(push_times[i])
        free = depth - len(queue)
        if coalescing:
            if free >= 4:
                queue.append((i, mark))
                coalescing = False
        elif mark != previous:
            if free == 1:
                queue.append((i, 1))
                coalescing = True
                full_seen = True
            else:
                queue.append((i, mark))
        previous = mark
    pop_until(math.inf)
    return output, full_seen


# OUTPUT FIFO POLICY

def fifo_policy(entries, free_counts, resets=None, ta_bytes=0):
    """Apply the write-side overflow rules.

    entries are Result.entries rows and free_counts the free entries that the write
    side sees at each of them. resets maps an entry index to "rrst" or "crst", a reset
    that asserts before that entry. Returns the written entries and the status, in
    which ta_bytes is TA_BYTES after the last entry, starting from the given value.
    """
    written = []
    status = {"fifo_overflow": False, "sector_dropped": False, "drop_count": 0, "ta_bytes": ta_bytes}
    resets = resets or {}
    state = "idle"
    count = 0
    for index, (entry, free) in enumerate(zip(entries, free_counts)):
        word, beat, first, last = entry

        # either reset drops the sector in progress, and rrst_n clears the registers
        if index in resets:
            state = "idle"
            if resets[index] == "rrst":
                status.update(fifo_overflow=False, sector_dropped=False, drop_count=0, ta_bytes=0)
        if first:
            state = "accepted" if free >= 2 else "dropped"
            count = 0
            if state == "dropped":
                status["sector_dropped"] = True
                status["drop_count"] = min(status["drop_count"] + 1, 65535)
        if state == "accepted":
            closing = last
            if free == 1 and not last:
                word = _close_entry(word)
                written.append((word, beat, first, True))
                status["fifo_overflow"] = True
                state = "cut"
                closing = True
            else:
                written.append(entry)
            count += entry_ta_bytes(word)
            if closing:
                status["ta_bytes"] = count
        if last:
            state = "idle"
    return written, status


def entry_ta_bytes(word):
    """Flagged bytes among the valid bytes of a FIFO entry."""
    return sum(ta for _, ta, _, _ in _entry_bytes(word))


def _close_entry(word):
    count = (word >> 44) & 3
    return word | (1 << (11 * count + 9))


# SIMULATION

@dataclass
class Result:
    bytes: list
    sectors: list
    status: dict
    input_beats: int
    marks: list
    normal_bits: list
    ta_bits: list
    erase: list
    output_marks: list = field(default_factory=list)
    raw_marks: list = field(default_factory=list)
    entries: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    closes: list = field(default_factory=list)
    input_cycles: list = field(default_factory=list)
    cycles: int = 0
    open_at_end: bool = False
    delay: int = 0
    latency: int = DETECTOR_LATENCY
    output_cycles: int = OUTPUT_PIPELINE_CYCLES
    max_sector_queue: int = 0
    ta_bytes: int = 0


def _input_stage(cfg, cycles, status):
    delay = cfg.window + cfg.pre + DELAY_EXTRA
    drain_total = delay + DRAIN_EXTRA
    sector_beats = 4 * cfg.sector_bytes
    samples = []
    erase = []
    beat_cycles = []
    starts = []
    closes = []
    state = {"open": False, "count": 0, "gap": 0, "last_sync": None, "since_end": None,
             "enable": bool(cfg.enable)}

    def busy():
        return state["open"] or (state["since_end"] is not None and state["since_end"] < drain_total)

    def run_cycle(cycle, valid, sync, s0, s1, enable):
        close = False
        real = bool(valid) and enable
        if state["open"] and not real:
            state["gap"] += 1
            if not enable or (cfg.gap_limit and state["gap"] >= cfg.gap_limit):
                state["open"] = False
                state["since_end"] = 0
                status["gap_close"] = True
                close = True
        k = len(samples)
        if real:
            samples.append((_signed(s0, 8), _signed(s1, 8)))
            erase.append(0)
            beat_cycles.append(cycle)
            if sync:
                if state["last_sync"] is None or k - state["last_sync"] >= SYNC_SPACING:
                    if state["open"]:
                        status["early_sync"] = True
                    state["open"] = True
                    state["count"] = 0
                    state["last_sync"] = k
                    starts.append(k)
                else:
                    status["sync_ignored"] = True
            if state["open"]:
                state["count"] += 1
                state["gap"] = 0
                if state["count"] == sector_beats:
                    state["open"] = False
                    state["since_end"] = 0
            elif state["since_end"] is not None:
                state["since_end"] += 1
        elif not state["open"] and busy():
            samples.append((0, 0))
            erase.append(1)
            beat_cycles.append(cycle)
            if close:
                closes.append(k)
            state["since_end"] += 1

    cycle = 0
    for item in cycles:
        enable = bool(item[4]) if len(item) > 4 else bool(cfg.enable)
        state["enable"] = enable
        run_cycle(cycle, item[0], item[1], item[2], item[3], enable)
        cycle += 1

    # run on idle until the drain ends
    open_at_end = False
    while busy():
        if state["open"] and state["enable"] and not cfg.gap_limit:
            open_at_end = True
            break
        run_cycle(cycle, 0, 0, 0, 0, state["enable"])
        cycle += 1
    return samples, erase, beat_cycles, starts, closes, cycle, open_at_end


def _pack(cfg, outputs, normal_bits, ta_bits, out_marks, starts, closes):
    entries = []
    state = {"open": False, "bytes": 0, "bits": 0, "beats": 0, "ta": 0, "entry": []}

    def write(beat, last):
        entry = state["entry"]
        if last:
            entry[-1][3] = 1
        word = (len(entry) - 1) << 44
        for n, (data, ta, first, end) in enumerate(entry):
            word |= ((first << 10) | (end << 9) | (ta << 8) | data) << (11 * n)
        entries.append((word, beat, entry[0][2], last))
        state["entry"] = []

    def end_early(beat):
        if state["entry"]:
            write(beat, True)
        state["open"] = False

    start_set = set(starts)
    close_set = set(closes)
    for o in range(outputs):
        if o in close_set and state["open"]:
            end_early(o)
        if o in start_set:
            if state["open"]:
                end_early(o)
            state.update(open=True, bytes=0, bits=0, beats=0, ta=0, entry=[])
        if not state["open"]:
            continue
        mark = out_marks[o]
        pair = ta_bits[o] if mark else normal_bits[o]
        state["bits"] = (state["bits"] << 2) | pair
        state["ta"] |= mark
        state["beats"] += 1
        if state["beats"] < 4:
            continue
        first = 1 if state["bytes"] == 0 else 0
        state["bytes"] += 1
        last = state["bytes"] == cfg.sector_bytes
        if len(state["entry"]) == 4:
            write(o, False)
        state["entry"].append([state["bits"], state["ta"], first, 0])
        state["bits"] = 0
        state["beats"] = 0
        state["ta"] = 0
        if last:
            write(o, True)
            state["open"] = False
    return entries


def _entry_bytes(word):
    count = ((word >> 44) & 3) + 1
    out = []
    for n in range(count):
        byte = (word >> (11 * n)) & 0x7FF
        out.append((byte & 0xFF, (byte >> 8) & 1, (byte >> 10) & 1, (byte >> 9) & 1))
    return out


def simulate(cfg, cycles, *, latency=DETECTOR_LATENCY, output_cycles=OUTPUT_PIPELINE_CYCLES,
             erase_drain=True):
    """Run from reset over per-cycle (valid, sync, s0, s1[, enable]) tuples.

    erase_drain=False keeps the zero drain samples unerased and is only for tests.
    """
    c = cfg.clamped()
    delay = c.delay()
    status = {"early_sync": False, "gap_close": False, "sync_ignored": False,
              "mark_queue_full": False}
    samples, erase, beat_cycles, starts, closes, total_cycles, open_at_end = \
        _input_stage(c, cycles, status)
    beats = len(samples)

    # realignment
    detector_samples = [(0, 0)] * min(delay, beats) + samples[:max(beats - delay, 0)]
    input_erase = erase if erase_drain else [0] * beats
    detector_erase = [1] * min(delay, beats) + input_erase[:max(beats - delay, 0)]

    # TA detector
    raw, marks = ta_marks([s0 + s1 for s0, s1 in samples], c)

    # detectors
    normal_all, _ = decode(detector_samples, detector_erase, c.normal_target, NORMAL_STATES, False) \
        if beats else ([], None)
    ta_all, _ = decode(detector_samples, detector_erase, c.ta_target, c.ta_states, True) \
        if beats else ([], None)
    outputs = max(beats - latency, 0)
    normal_bits = normal_all[:outputs]
    ta_bits = ta_all[:outputs]

    # events
    pop_times = [beat_cycles[o + latency] + output_cycles for o in range(outputs)]
    out_marks, full = mark_queue(marks, beat_cycles, pop_times)
    status["mark_queue_full"] = full
    start_stamps = [k + delay for k in starts]
    close_stamps = [k + delay for k in closes]
    max_queue = _max_in_flight(sorted(start_stamps + close_stamps), delay, beat_cycles, pop_times)
    if max_queue > SECTOR_QUEUE_DEPTH:
        raise RuntimeError(f"{max_queue} sector events in flight, more than the queue holds")

    # selection and packing
    entries = _pack(c, outputs, normal_bits, ta_bits, out_marks, start_stamps, close_stamps)
    _, policy = fifo_policy(entries, [FIFO_DEPTH] * len(entries))
    delivered = []
    sectors = []
    for word, _, first, _ in entries:
        group = _entry_bytes(word)
        if first or not sectors:
            sectors.append([])
        sectors[-1].extend(group)
        delivered.extend(group)
    return Result(bytes=delivered, sectors=sectors, status=status, input_beats=beats,
                  marks=marks, normal_bits=normal_bits, ta_bits=ta_bits, erase=detector_erase,
                  output_marks=out_marks, raw_marks=raw, entries=entries, starts=start_stamps,
                  closes=close_stamps, input_cycles=beat_cycles, cycles=total_cycles,
                  open_at_end=open_at_end, delay=delay, latency=latency,
                  output_cycles=output_cycles, max_sector_queue=max_queue,
                  ta_bytes=policy["ta_bytes"])


def _max_in_flight(stamps, delay, beat_cycles, pop_times):
    # An event enters with its input beat and leaves with its output beat.
    times = []
    for stamp in stamps:
        times.append((beat_cycles[stamp - delay], 1))
        if stamp < len(pop_times):
            times.append((pop_times[stamp], -1))
    level = 0
    peak = 0
    for _, step in sorted(times):
        level += step
        peak = max(peak, level)
    return peak


def bits_of_bytes(byte_list):
    """Bits of (data, ...) tuples, earlier bit first."""
    out = []
    for item in byte_list:
        data = item[0]
        out.extend((data >> (7 - n)) & 1 for n in range(8))
    return out
