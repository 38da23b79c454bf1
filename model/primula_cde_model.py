#!/usr/bin/env python3
import argparse
import math
import random
import sys

NUM_LANES = 3
MAX_FRAMES = 32768
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1

CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

# Registers that the cases read
REG_KEPT = 0x030
REG_OFFERED = 0x034
REG_RESULTS = 0x100


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


# FRAME LENGTH AND WINDOW MAXIMUM

class Sizes:
    """The frame length and window maximum of a build, and the sizes that follow from them."""

    def __init__(self, frame_bins, window_max, id_value):
        self.frame_bins = frame_bins
        self.window_max = window_max
        self.id_value = id_value
        self.frame_beats = frame_bins // 8
        self.sram_words = window_max // 2
        self.lead_words = window_max // 8 + 1            # a window that starts inside a beat spans one more
        self.partner_words = self.sram_words - self.lead_words
        self.bin_mask = frame_bins - 1
        self.length_mask = (1 << window_max.bit_length()) - 1
        self.unwrap_bits = window_max.bit_length() + 16
        self.table_cache = None

    def tables(self):
        if self.table_cache is None:
            self.table_cache = [table_words(kind, self) for kind in range(5)]
        return self.table_cache

    def add_table(self, words):
        """Append a table that a case builds for itself, and return its kind."""
        assert len(words) == self.frame_bins
        tables = self.tables()
        tables.append(list(words))
        return len(tables) - 1


BASE = Sizes(1024, 128, 0x43444523)
DERIVATIVE = Sizes(4096, 512, 0x43444B23)


# CONFIGURATION AND START CHECKS

class RunConfig:
    def __init__(self, start, length, frames, shift, offsets, sizes=BASE):
        self.sizes = sizes
        self.start = start & sizes.bin_mask
        self.length = length & sizes.length_mask
        self.frames = frames & 0xFFFF
        self.shift = shift & 0x1F
        self.offsets = [offset & sizes.bin_mask for offset in offsets[:NUM_LANES]]

    def window_register(self):
        return self.start | (self.length << 16)

    def regions(self):
        lead_beat = self.start >> 3
        lead_count = ((self.start & 7) + self.length + 7) >> 3
        pmin = min(self.offsets)
        pmax = max(self.offsets)
        partner_bin = (self.start + pmin) % self.sizes.frame_bins
        partner_beat = partner_bin >> 3
        partner_count = ((partner_bin & 7) + (pmax - pmin) + self.length + 7) >> 3
        return lead_beat, lead_count, partner_beat, partner_count

    def refusal(self):
        """Return the reason a start is refused, or None when it is accepted."""
        sizes = self.sizes
        if self.length == 0 or self.length > sizes.window_max:
            return "window length"
        if self.frames == 0 or self.frames > MAX_FRAMES:
            return "frame count"
        lead_beat, lead_count, partner_beat, partner_count = self.regions()
        if partner_count > sizes.partner_words:
            return "partner span"
        lead = {(lead_beat + i) % sizes.frame_beats for i in range(lead_count)}
        partner = {(partner_beat + i) % sizes.frame_beats for i in range(partner_count)}
        if lead & partner:
            return "region overlap"
        return None

    def wanted(self, beat):
        return self.capture_address(beat) is not None

    def capture_address(self, beat):
        lead_beat, lead_count, partner_beat, partner_count = self.regions()
        beats = self.sizes.frame_beats
        if (beat - lead_beat) % beats < lead_count:
            return (beat - lead_beat) % beats
        if (beat - partner_beat) % beats < partner_count:
            return self.sizes.lead_words + (beat - partner_beat) % beats
        return None


# TAP DATA

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def frame_seed(seed, frame):
    state = (seed ^ (frame * 0x9E3779B9)) & MASK32
    return state if state else 1


def frame_bins(seed, frame, mask, table, frame_word=False):
    """Bin words of one frame, in FFT order, as the testbench generates them.

    With frame_word the state advances once for the frame, and that one word
    goes into every bin, so that lead and partner bins share it.
    """
    if not mask:
        return table
    state = frame_seed(seed, frame)
    if frame_word:
        word = xorshift32(state) & mask
        return [value ^ word for value in table]
    words = []
    for index in range(len(table)):
        state = xorshift32(state)
        words.append(table[index] ^ (state & mask))
    return words


def jones(word):
    return ((signed(word, 8), signed(word >> 8, 8)),
            (signed(word >> 16, 8), signed(word >> 24, 8)))


# LANES AND ACCUMULATORS

def lane_product(lead_word, partner_word):
    """The eight 17-bit components of lead times conjugated partner."""
    lead = jones(lead_word)
    partner = jones(partner_word)
    components = []
    for row in range(2):
        for column in range(2):
            ar, ai = lead[row]
            br, bi = partner[column]
            components.append(ar * br + ai * bi)
            components.append(ai * br - ar * bi)
    return components


def capture_image(config, bins):
    """Capture SRAM words written by the wanted beats of a kept frame."""
    image = {}
    for beat in range(config.sizes.frame_beats):
        address = config.capture_address(beat)
        if address is not None:
            assert address not in image and address < config.sizes.sram_words
            image[address] = bins[8 * beat:8 * beat + 8]
    return image


def fetch_bin(config, image, index, partner):
    """One bin as the fetch unit reads it from the capture SRAM."""
    sizes = config.sizes
    lead_beat, lead_count, partner_beat, partner_count = config.regions()
    beat = (index % sizes.frame_bins) >> 3
    if partner:
        offset = (beat - partner_beat) % sizes.frame_beats
        assert offset < partner_count
        address = sizes.lead_words + offset
    else:
        offset = (beat - lead_beat) % sizes.frame_beats
        assert offset < lead_count
        address = offset
    return image[address][index & 7]


def frame_products(config, bins):
    """Each lane's products of one frame, by window index."""
    image = capture_image(config, bins)
    products = [[] for _ in range(NUM_LANES)]
    for k in range(config.length):
        lead = fetch_bin(config, image, config.start + k, False)
        for lane in range(NUM_LANES):
            partner = fetch_bin(config, image, config.start + k + config.offsets[lane], True)
            products[lane].append(lane_product(lead, partner))
    return products


def accumulate(config, frames):
    """Accumulator words per lane and window index over the kept frames.

    Window index k lives at address k >> 1 of bank k & 1. A run of identical
    frames (the same list) adds its product times the run's length, which is
    the same modulo 2^32 and keeps the largest run short.
    """
    assert (config.length - 1) >> 1 < config.sizes.sram_words
    acc = [[[0] * 8 for _ in range(config.length)] for _ in range(NUM_LANES)]

    def add(bins, count):
        for lane, lane_products in enumerate(frame_products(config, bins)):
            for word, product in zip(acc[lane], lane_products):
                for index in range(8):
                    word[index] = (word[index] + count * product[index]) & MASK32

    previous = None
    count = 0
    for bins in frames:
        if bins is previous:
            count += 1
            continue
        if count:
            add(previous, count)
        previous = bins
        count = 1
    if count:
        add(previous, count)
    return acc


# FIT

def cordic(x, y):
    """Phase and magnitude of (x, y) as the fit unit forms them."""
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    x = signed(x, 22)
    y = signed(y, 22)
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        x = signed(x, 22)
        y = signed(y, 22)
        z &= 0xFFFF
    return signed(z, 16), (x >> 3) & 0xFFFF


def clipped(value, shift):
    return not -131072 <= signed(value, 32) >> shift <= 131071


def fit_bin(word, shift):
    """Per-bin fit values: phase, magnitude, exponent and trace power."""
    parts = [clamp(signed(value, 32) >> shift, -131072, 131071) for value in word]
    ar, ai, br, bi, cr, ci, dr, di = parts
    det_re = ar * dr - ai * di - (br * cr - bi * ci)
    det_im = ar * di + ai * dr - (br * ci + bi * cr)
    trace_re = ar + dr
    trace_im = ai + di
    exponent = 0
    while not (-131072 <= det_re >> exponent <= 131071 and -131072 <= det_im >> exponent <= 131071):
        exponent += 1
    assert exponent <= 20
    phase, magnitude = cordic(det_re >> exponent, det_im >> exponent)
    return {
        "det": (det_re, det_im),
        "exponent": exponent,
        "phase": phase,
        "magnitude": magnitude,
        "trace_power": trace_re * trace_re + trace_im * trace_im,
    }


def fit_lane(words, shift, sizes=BASE):
    sums = [0, 0, 0, 0]
    previous = None
    unwrapped = 0
    details = []
    for k, word in enumerate(words):
        values = fit_bin(word, shift)
        if previous is None:
            unwrapped = values["phase"]
        else:
            delta = signed(values["phase"] - previous, 16)
            unwrapped = signed(unwrapped + delta, sizes.unwrap_bits)
        previous = values["phase"]
        values["unwrapped"] = unwrapped
        details.append(values)
        sums[0] += unwrapped
        sums[1] += k * unwrapped
        sums[2] += values["magnitude"] << values["exponent"]
        sums[3] += values["trace_power"]
    assert all(-(1 << 47) <= total < 1 << 47 for total in sums)
    return sums, details


def fit(config, acc):
    return [fit_lane(acc[lane], config.shift, config.sizes)[0] for lane in range(NUM_LANES)]


def saturation(config, acc):
    """STATUS.SATURATED of a run: bit l when a component of lane l clips in the fit."""
    flags = 0
    for lane in range(NUM_LANES):
        if any(clipped(value, config.shift) for word in acc[lane] for value in word):
            flags |= 1 << lane
    return flags


class SaturationFlags:
    """STATUS.SATURATED across starts, fits and core resets."""

    def __init__(self):
        self.value = 0

    def start(self, config):
        if config.refusal() is None:
            self.value = 0

    def fit(self, flags):
        self.value |= flags

    def core_reset(self):
        self.value = 0


def result_words(sums):
    """The 24 result register words, lane by lane, low word first."""
    words = []
    for lane_sums in sums:
        for total in lane_sums:
            total &= MASK48
            words.append(total & MASK32)
            high = total >> 32
            words.append(high | 0xFFFF0000 if high & 0x8000 else high)
    return words


# CAPTURE, KEEP RULE AND FETCH TIMING

class Schedule:
    """Tap stream and freeze samples of one run, in edges from frame 0's first beat.

    The equalizer drives frames one after another, with gap idle edges between
    them and one idle edge after every stall_period beats when stall_period is
    set. Frame truncate_frame (if any) stops after truncate_beats beats, which
    makes the next tap_sof an early one. A frame starts only while tap_req is
    high, and freeze is sampled high at the edges inside freeze_intervals.
    """

    def __init__(self, gap=0, stall_period=0, truncate_frame=None, truncate_beats=0,
                 freeze_intervals=(), lead=16):
        self.gap = gap
        self.stall_period = stall_period
        self.truncate_frame = truncate_frame
        self.truncate_beats = truncate_beats
        self.freeze_intervals = sorted(freeze_intervals)
        self.lead = lead
        self.freeze_edges = set()
        for first, last in self.freeze_intervals:
            self.freeze_edges.update(range(first, last + 1))

    def freeze(self, edge):
        return edge in self.freeze_edges

    def frame_length(self, frame, beats):
        if frame == self.truncate_frame:
            beats = self.truncate_beats
        edges = beats
        if self.stall_period:
            edges += (beats - 1) // self.stall_period
        return beats, edges

    def beat_edges(self, frame, first_edge, beats):
        beats, _ = self.frame_length(frame, beats)
        edge = first_edge
        result = []
        for beat in range(beats):
            result.append(edge)
            edge += 1
            if self.stall_period and (beat + 1) % self.stall_period == 0 and beat + 1 < beats:
                edge += 1
        return result


class CaptureResult:
    pass


def simulate_capture(config, schedule, frame_limit=None, stop_after=200000):
    """Edge-by-edge capture, keep rule and fetch timing of one run.

    Edge 0 is the port sample of frame 0's first beat. The run is in its
    capture phase from edge -schedule.lead on, with both capture SRAMs empty.
    """
    length = config.length
    beats = config.sizes.frame_beats
    wanted = [config.wanted(beat) for beat in range(beats)]
    hold = lambda edge: schedule.freeze(edge - 3)

    srams = ["empty", "empty"]
    sram_frame = [None, None]
    full_edge = [None, None]
    fetch_queue = []
    fetch = None
    active = 0
    next_sram = 0
    kept = 0
    offered = 0
    capture_phase = True
    previous_taken = False
    undecided = 0
    decisions = {}
    current = None
    frames_begun = 0
    next_frame_edge = 0
    beat_plan = {}

    result = CaptureResult()
    result.kept_frames = []
    result.discarded_frames = []
    result.taken_frames = []
    result.decision_edge = {}
    result.fetch_start = {}
    result.sram_empty_edge = {}
    result.kept_changes = []
    result.offered_changes = []
    result.frame_start = []
    result.last_decision = None
    result.hold_at_last_decision = False

    edge = -schedule.lead + 1
    end_edge = None
    while True:
        holding = hold(edge)

        # equalizer: a frame starts only while tap_req was high after the last edge
        if edge == next_frame_edge:
            if capture_phase and (frame_limit is None or frames_begun < frame_limit):
                for beat, beat_edge in enumerate(schedule.beat_edges(frames_begun, edge, beats)):
                    beat_plan[beat_edge] = (frames_begun, beat)
                _, frame_edges = schedule.frame_length(frames_begun, beats)
                result.frame_start.append(edge)
                frames_begun += 1
                next_frame_edge = edge + frame_edges + schedule.gap
            else:
                next_frame_edge = None

        # fetch, on active edges only
        if not holding:
            active += 1
            if fetch is not None:
                sram, start_count, frame = fetch
                if active == start_count + length + 16:
                    srams[sram] = "empty"
                    sram_frame[sram] = None
                    result.sram_empty_edge[frame] = edge
                if active == start_count + length + 24:
                    fetch = None
            elif fetch_queue and full_edge[fetch_queue[0]] < edge:
                sram = fetch_queue.pop(0)
                fetch = (sram, active, sram_frame[sram])
                result.fetch_start[sram_frame[sram]] = edge

        # keep decisions, also at hold edges
        for frame in decisions.pop(edge, []):
            undecided -= 1
            sram = frame["sram"]
            result.decision_edge[frame["id"]] = edge
            if frame["bad"]:
                srams[sram] = "empty"
                sram_frame[sram] = None
                result.discarded_frames.append(frame["id"])
            else:
                srams[sram] = "full"
                full_edge[sram] = edge
                fetch_queue.append(sram)
                kept += 1
                result.kept_frames.append(frame["id"])
                result.kept_changes.append((edge, kept))
                if kept == config.frames:
                    capture_phase = False
                    result.last_decision = edge
                    result.hold_at_last_decision = holding
                    end_edge = edge + 2 * beats + 8

        # port sample and frame tracker
        sample = beat_plan.pop(edge, None)
        if sample is not None:
            frame_id, beat = sample
            if beat == 0:
                if current is not None and current["count"] < beats and current["taken"]:
                    current["bad"] = True
                    current["early"] = True
                    decisions.setdefault(edge + 1, []).append(current)
                if capture_phase:
                    offered += 1
                    result.offered_changes.append((edge, offered))
                taken = (capture_phase and not previous_taken
                         and kept + undecided < config.frames
                         and "empty" in srams)
                current = {"id": frame_id, "count": 0, "taken": taken, "bad": False,
                           "sram": None, "early": False}
                if taken:
                    sram = next_sram if srams[next_sram] == "empty" else 1 - next_sram
                    srams[sram] = "capture"
                    sram_frame[sram] = frame_id
                    current["sram"] = sram
                    next_sram = 1 - sram
                    undecided += 1
                    result.taken_frames.append(frame_id)
                previous_taken = taken
            if current is not None and current["count"] < beats:
                current["count"] += 1
                if current["taken"] and wanted[beat]:
                    if hold(edge + 1) or hold(edge + 2):
                        current["bad"] = True
                if current["count"] == beats and current["taken"]:
                    decisions.setdefault(edge + 3, []).append(current)

        if end_edge is not None and edge >= end_edge and not beat_plan:
            break
        if next_frame_edge is None and not beat_plan and not decisions and end_edge is None:
            break
        if edge > stop_after:
            raise RuntimeError("run did not end: %d of %d frames kept" % (kept, config.frames))
        edge += 1

    result.kept = kept
    result.offered = offered
    result.frames_begun = frames_begun
    return result


def value_at(changes, edge):
    value = 0
    for change_edge, change_value in changes:
        if change_edge <= edge:
            value = change_value
    return value


def quiet(changes, first, last):
    return all(not first <= change_edge <= last for change_edge, _ in changes)


# SATURATION OPERANDS

def pack(x, y):
    """Bin word of the Jones pair (x, y), each a complex number with integer parts."""
    fields = [int(x.real), int(x.imag), int(y.real), int(y.imag)]
    return sum((field & 0xFF) << (8 * i) for i, field in enumerate(fields))


# Table 4 serves the saturation case. Slot n fills bins 64n to 64n+50 for a run with s = 64n,
# W = 3 and the offsets below. Window index l pairs lead bin 64n+l with partner bin 64n+32+9l,
# which no other lane reads, so lane l has a single nonzero matrix entry M[row][column], the
# lead value times the conjugated partner value. The comments give the entry of each lane a frame.
SLOT_BINS = 64
SLOT_LENGTH = 3
SLOT_OFFSETS = [32, 40, 48]
SATURATION_SLOTS = [
    # Re a 29,127, Im c -29,127, Im b 29,127
    [("X", "X", -127 - 123j, -117 - 116j), ("Y", "X", -127 - 123j, 116 - 117j), ("X", "Y", -127 - 123j, -116 + 117j)],
    # Re a 20,165, Im c -20,165, Im b 20,164
    [("X", "X", -118 - 79j, -118 - 79j), ("Y", "X", -118 - 79j, 79 - 118j), ("X", "Y", -122 - 90j, -79 + 107j)],
    # Re c 16,383, Im b -16,384, Re d 16,384
    [("Y", "X", -93 - 90j, -91 - 88j), ("X", "Y", -128 - 128j, 64 - 64j), ("Y", "Y", -128 - 128j, -64 - 64j)],
    # Im a 20,165, Im b -20,165, Im d 20,165
    [("X", "X", -118 - 79j, -79 + 118j), ("X", "Y", -118 - 79j, 79 - 118j), ("Y", "Y", -118 - 79j, -79 + 118j)],
    # Im a 29,127, Im b -29,127, Im d 29,127
    [("X", "X", -127 - 123j, -116 + 117j), ("X", "Y", -127 - 123j, 116 - 117j), ("Y", "Y", -127 - 123j, -116 + 117j)],
    # Im d -25,575, Re b -25,575, Re c 25,575
    [("Y", "Y", -123 - 117j, 104 - 109j), ("X", "Y", -123 - 117j, 109 + 104j), ("Y", "X", -123 - 117j, -109 - 104j)],
    # Im d -28,339, Re b -28,340, Re c 28,340
    [("Y", "Y", -128 - 125j, 111 - 113j), ("X", "Y", -122 - 116j, 122 + 116j), ("Y", "X", -122 - 116j, -122 - 116j)],
]

# The wide run is a window of the greatest length W at the start s and offsets below, which fill
# bins s to s + off[2] + W - 1 (512 to 1015 in the base, 2048 to 4087 in the derivative). Every
# field is 64, except in lead bins s and s + W - 1 and in partner bins s + off[0] + W - 1 and
# s + off[2], where it is -128. Lane 0 meets -128 on both sides only at k = W - 1 and lane 2 only
# at k = 0, the last window index of the first lane and the first of the last lane. Lane 1 sees
# both partner peaks, each against a lead of 64, so a flag that took its lane from the window
# index before or after would land on lane 1.
WIDE_RUNS = {128: (512, [128, 250, 376]), 512: (2048, [512, 1018, 1528])}


def wide_run(sizes):
    start, offsets = WIDE_RUNS[sizes.window_max]
    length = sizes.window_max
    peaks = [start, start + length - 1, start + offsets[0] + length - 1, start + offsets[2]]
    return start, offsets, peaks


def saturation_table(sizes):
    words = [0] * sizes.frame_bins
    for slot, lanes in enumerate(SATURATION_SLOTS):
        for lane, (row, column, lead, partner) in enumerate(lanes):
            lead_pair = (lead, 0) if row == "X" else (0, lead)
            partner_pair = (partner, 0) if column == "X" else (0, partner)
            words[SLOT_BINS * slot + lane] = pack(*lead_pair)
            words[SLOT_BINS * slot + SLOT_OFFSETS[0] + 9 * lane] = pack(*partner_pair)
    start, offsets, peaks = wide_run(sizes)
    for index in range(start, start + offsets[-1] + sizes.window_max):
        words[index] = 0x80808080 if index in peaks else 0x40404040
    return words


# WHOLE RUN

def table_words(kind, sizes):
    """Signal tables shared by the model and the testbench."""
    bins = sizes.frame_bins
    if kind == 0:
        return [0] * bins
    if kind == 1:
        return [0x80808080] * bins
    if kind == 2:
        words = []
        for index in range(bins):
            phase = 2 * math.pi * 0.37 * index * index / bins
            x = complex(90 * math.cos(phase), 90 * math.sin(phase))
            y = complex(60 * math.cos(phase + 1.1), 60 * math.sin(phase + 1.1))
            fields = [round(x.real), round(x.imag), round(y.real), round(y.imag)]
            words.append(sum((field & 0xFF) << (8 * i) for i, field in enumerate(fields)))
        return words
    if kind == 3:
        pattern = [0x80, 0x7F, 0x80, 0x80, 0x7F, 0x7F, 0x80, 0x7F]
        return [sum(pattern[(index + i) % 8] << (8 * i) for i in range(4)) for index in range(bins)]
    if kind == 4:
        return saturation_table(sizes)
    raise ValueError(kind)


def run_model(config, schedule, seed, mask, table, frame_word=False):
    """Kept frames, counts and the 24 result words of one accepted run."""
    capture = simulate_capture(config, schedule)
    frames = [frame_bins(seed, frame, mask, config.sizes.tables()[table], frame_word)
              for frame in capture.kept_frames]
    acc = accumulate(config, frames)
    capture.sums = fit(config, acc)
    capture.results = result_words(capture.sums)
    capture.saturated = saturation(config, acc)
    capture.accumulators = acc
    return capture


# SELF-TEST

def synthetic_lane(length, slope_turns, gain=20000.0, shift=0):
    """Accumulator words of a lane whose determinant phase advances by a fixed slope."""
    words = []
    for k in range(length):
        angle = math.pi * slope_turns * k + 0.3
        half = angle / 2
        value = complex(math.cos(half), math.sin(half)) * gain
        rotation = 0.4
        matrix = [[math.cos(rotation), -math.sin(rotation)], [math.sin(rotation), math.cos(rotation)]]
        word = []
        for row in range(2):
            for column in range(2):
                entry = value * matrix[row][column]
                word.append(round(entry.real * (1 << shift)) & MASK32)
                word.append(round(entry.imag * (1 << shift)) & MASK32)
        words.append(word)
    return words


def fitted_slope(sums, length):
    sum_k = length * (length - 1) / 2
    sum_kk = (length - 1) * length * (2 * length - 1) / 6
    return (length * sums[1] - sum_k * sums[0]) / (length * sum_kk - sum_k * sum_k)


def self_test(inject_fault=False):
    failures = []

    def check(condition, text):
        if not condition:
            failures.append(text)

    # dispersion ramp, several turns across the window
    for slope_turns, length, shift in [(0.09, 128, 0), (-0.23, 128, 3), (0.41, 100, 7), (0.0, 1, 0)]:
        words = synthetic_lane(length, slope_turns, shift=shift)
        if inject_fault:
            words = [[value if index % 2 == 0 else -value & MASK32 for index, value in enumerate(word)]
                     for word in words]
        sums, details = fit_lane(words, shift)
        if length > 1:
            measured = fitted_slope(sums, length) / 32768
            check(abs(measured - slope_turns) < 0.002,
                  "ramp %.2f: fitted slope %.4f half-turns per bin" % (slope_turns, measured))
        for values in details:
            exact = math.atan2(values["det"][1], values["det"][0]) * 32768 / math.pi
            error = signed(values["phase"] - round(exact), 16)
            check(abs(error) <= 4, "CORDIC phase off by %d" % error)
            natural = abs(complex(*values["det"]))
            scaled = (values["magnitude"] << values["exponent"]) * 8 / 1.6467602581
            check(abs(scaled - natural) <= natural * 0.001 + (8 << values["exponent"]),
                  "CORDIC magnitude %.0f against %.0f" % (scaled, natural))

    # frames with a dispersion phase ramp, through the lanes and the fit
    slope_turns = -0.12
    offset = 300
    config = RunConfig(100, 128, 64, 4, [offset, offset + 8, offset + 16])
    beta = -slope_turns * math.pi / (4 * offset)
    if inject_fault:
        beta = -beta
    generator = random.Random(5)
    frames = []
    for _ in range(64):
        bins = [0] * BASE.frame_bins
        for k in range(config.length):
            symbol = [complex(generator.choice((-1, 1)), generator.choice((-1, 1))) for _ in range(2)]
            for index in (config.start + k, config.start + k + offset):
                rotation = complex(math.cos(beta * index * index), math.sin(beta * index * index))
                x = rotation * (0.8 * symbol[0] - 0.6 * symbol[1]) * 60
                y = rotation * (0.6 * symbol[0] + 0.8 * symbol[1]) * 60
                fields = [round(x.real), round(x.imag), round(y.real), round(y.imag)]
                bins[index % BASE.frame_bins] = sum((field & 0xFF) << (8 * i) for i, field in enumerate(fields))
        frames.append(bins)
    sums = fit(config, accumulate(config, frames))[0]
    measured = fitted_slope(sums, config.length) / 32768
    check(abs(measured - slope_turns) < 0.002,
          "frames with a ramp of %.2f: fitted slope %.4f half-turns per bin" % (slope_turns, measured))

    # zero determinant
    values = fit_bin([0] * 8, 0)
    check(values["phase"] == 18182 and values["magnitude"] == 0 and values["exponent"] == 0,
          "zero determinant gives phase %d, magnitude %d" % (values["phase"], values["magnitude"]))

    # saturation and the largest determinant
    big = [0x80000000, 0x80000000, 0x80000000, 0x80000000, 0x7FFFFFFF, 0x80000000, 0x80000000, 0x7FFFFFFF]
    values = fit_bin(big, 0)
    check(values["det"][0] == (1 << 36) - (1 << 18) and values["exponent"] == 19,
          "largest determinant %d, exponent %d" % (values["det"][0], values["exponent"]))
    for shift in range(32):
        values = fit_bin(big, shift)
        assert values["exponent"] <= 20
    check(fit_bin([0x80000000] * 8, 31)["trace_power"] == 8, "shift of 31 keeps the sign")

    # clip bounds, one count either side
    for shift in (0, 1, 3, 13):
        top = (1 << (17 + shift)) - 1
        check(not clipped(top, shift) and clipped(top + 1, shift), "upper clip bound at a shift of %d" % shift)
        check(not clipped(-top - 1, shift) and clipped(-top - 2, shift), "lower clip bound at a shift of %d" % shift)
    check(not any(clipped(value, 14) for value in (MASK32, 0x7FFFFFFF, 0x80000000)), "clip at a shift of 14")

    # flags of -128 everywhere, three and four frames
    config = RunConfig(0, 8, 4, 0, [300, 304, 308])
    check(saturation(config, accumulate(config, [BASE.tables()[1]] * 4)) == 7, "-128 over four frames does not clip")
    check(saturation(config, accumulate(config, [BASE.tables()[1]] * 3)) == 0, "-128 over three frames clips")

    # flags across a run, a refused start, an accepted start and a core reset
    flags = SaturationFlags()
    flags.start(config)
    flags.fit(5)
    flags.start(RunConfig(0, 0, 4, 0, [300, 304, 308]))
    kept = flags.value
    flags.start(config)
    cleared = flags.value
    flags.fit(2)
    flags.core_reset()
    check((kept, cleared, flags.value) == (5, 0, 0), "flags %d, %d and %d" % (kept, cleared, flags.value))

    # -128 in every component
    product = lane_product(0x80808080, 0x80808080)
    check(product == [32768, 0] * 4, "-128 product %s" % product)

    # unwrap across the branch cut
    words = synthetic_lane(16, 0.9)
    sums, details = fit_lane(words, 0)
    steps = [details[k + 1]["unwrapped"] - details[k]["unwrapped"] for k in range(15)]
    check(all(abs(step - 0.9 * 32768) < 64 for step in steps), "unwrap steps %s" % steps[:4])

    # result word layout
    check(result_words([[-1, 1 << 40, 0, (1 << 47) - 1]] + [[0] * 4] * 2)[:8]
          == [MASK32, MASK32, 0, 0x100, 0, 0, MASK32, 0x7FFF],
          "result word layout")

    # start checks
    check(RunConfig(0, 128, 4, 0, [128, 250, 376]).refusal() is None, "partner span of 47 refused")
    check(RunConfig(0, 128, 4, 0, [128, 250, 377]).refusal() == "partner span", "partner span of 48 accepted")
    check(RunConfig(0, 128, 4, 0, [127, 200, 300]).refusal() == "region overlap", "overlap accepted")
    check(RunConfig(0, 128, 4, 0, [896, 896, 896]).refusal() is None, "top offset refused")
    check(RunConfig(0, 128, 4, 0, [897, 896, 896]).refusal() == "region overlap", "wrapped overlap accepted")
    check(RunConfig(1000, 16, 4, 0, [1020, 4, 8]).refusal() == "partner span", "straddling offsets accepted")
    check(RunConfig(0, 0, 4, 0, [300] * 3).refusal() == "window length", "empty window accepted")
    check(RunConfig(0, 129, 4, 0, [300] * 3).refusal() == "window length", "long window accepted")
    check(RunConfig(0, 8, 0, 0, [300] * 3).refusal() == "frame count", "no frames accepted")
    check(RunConfig(0, 8, 32769, 0, [300] * 3).refusal() == "frame count", "too many frames accepted")
    check(RunConfig(0, 8, 32768, 0, [300] * 3).refusal() is None, "32768 frames refused")

    # keep rule: one-edge freeze at each offset around a taken frame
    config = RunConfig(0, 64, 1, 0, [952, 956, 960])
    discarding = []
    for offset in range(-3, 131):
        capture = simulate_capture(config, Schedule(freeze_intervals=[(offset, offset)]))
        if capture.discarded_frames:
            discarding.append(offset)
    expected = list(range(-2, 7)) + list(range(117, 127))
    check(discarding == expected, "freeze offsets that discard: %s" % discarding)

    # a long hold that outlasts a fetch
    config = RunConfig(0, 128, 3, 0, [300, 304, 308])
    capture = simulate_capture(config, Schedule(freeze_intervals=[(140, 508)]))
    check(capture.kept_frames == [0, 4, 6] and capture.discarded_frames == [2],
          "long hold keeps %s" % capture.kept_frames)

    # derivative sizes and register fields
    sizes = DERIVATIVE
    check((sizes.frame_beats, sizes.sram_words, sizes.lead_words, sizes.partner_words, sizes.unwrap_bits)
          == (512, 256, 65, 191, 26), "derivative sizes")
    check((BASE.frame_beats, BASE.sram_words, BASE.lead_words, BASE.partner_words, BASE.unwrap_bits)
          == (128, 64, 17, 47, 24), "base sizes")
    check(RunConfig(0xFFFF, 0xFFFF, 1, 0, [0xFFFF] * 3, sizes).window_register() == 0x03FF0FFF, "derivative WINDOW")
    check(RunConfig(0xFFFF, 0xFFFF, 1, 0, [0xFFFF] * 3).window_register() == 0x00FF03FF, "base WINDOW")
    check(RunConfig(0, 1, 1, 0, [0xFFFF] * 3, sizes).offsets == [0xFFF] * 3, "derivative OFFSET")
    check([hex(item.id_value) for item in (BASE, DERIVATIVE)] == ["0x43444523", "0x43444b23"], "ID")

    # derivative start checks, each bound and its neighbour
    bounds = [
        ((0, 512, [512, 1018, 1528]), None), ((0, 512, [512, 1018, 1529]), "partner span"),
        ((0, 513, [512, 1018, 1528]), "window length"), ((0, 0, [600] * 3), "window length"),
        ((0, 512, [512, 513, 514]), None), ((0, 512, [511, 800, 1000]), "region overlap"),
        ((0, 512, [3582, 3583, 3584]), None), ((0, 512, [3585, 3584, 3584]), "region overlap"),
        ((0, 328, [512, 1100, 1712]), None), ((0, 329, [512, 1100, 1712]), "partner span"),
        ((3, 512, [800, 832, 864]), None), ((4000, 16, [4092, 4, 8]), "partner span"),
        ((0, 512, [512, 1000, 1528]), None), ((0, 512, [512, 1000, 1529]), "partner span"),
        ((0, 512, [511, 1000, 1200]), "region overlap"), ((0, 512, [3584, 3000, 3200]), None),
        ((0, 512, [3585, 3000, 3200]), "region overlap"), ((0, 512, [1248, 1256, 1272]), None),
    ]
    for (start, length, offsets), reason in bounds:
        refusal = RunConfig(start, length, 4, 0, offsets, sizes).refusal()
        check(refusal == reason, "s %d, W %d, offsets %s: %s" % (start, length, offsets, refusal))

    # the largest window that the start and offsets leave, against the start checks
    generator = random.Random(7)
    for _ in range(3000):
        start = generator.randrange(4096)
        offsets = [generator.choice((generator.randrange(4096), generator.randrange(400, 2400))) for _ in range(3)]
        low = start & 7
        pmin = min(offsets)
        largest = min(512, 8 * ((low + pmin) >> 3) - low, 4096 - low - max(offsets),
                      1528 - (max(offsets) - pmin) - ((low + pmin) & 7))
        if largest >= 1:
            check(RunConfig(start, largest, 4, 0, offsets, sizes).refusal() is None,
                  "s %d, offsets %s: %d bins refused" % (start, offsets, largest))
        if largest < 512:
            check(RunConfig(start, max(largest, 0) + 1, 4, 0, offsets, sizes).refusal() is not None,
                  "s %d, offsets %s: %d bins accepted" % (start, offsets, max(largest, 0) + 1))

    # derivative keep rule: one-edge freeze at each offset around a taken frame
    config = RunConfig(0, 64, 1, 0, [4024, 4028, 4032], sizes)
    discarding = []
    for offset in range(-3, 515):
        capture = simulate_capture(config, Schedule(freeze_intervals=[(offset, offset)]))
        if capture.discarded_frames:
            discarding.append(offset)
    check(discarding == list(range(-2, 7)) + list(range(501, 511)), "derivative discards at %s" % discarding)

    # a 512-bin ramp of nearly half a turn a bin unwraps past 24 bits
    words = synthetic_lane(512, 0.99)
    if inject_fault:
        words = [[value if index % 2 == 0 else -value & MASK32 for index, value in enumerate(word)] for word in words]
    sums, details = fit_lane(words, 0, sizes)
    measured = fitted_slope(sums, 512) / 32768
    top = max(abs(values["unwrapped"]) for values in details)
    check(abs(measured - 0.99) < 0.002 and 1 << 23 < top < 1 << 24 and abs(sums[0]) < 1 << 33
          and abs(sums[1]) < 1 << 42, "512-bin ramp: slope %.4f, top phase %d" % (measured, top))

    for text in failures:
        print("SELF-TEST FAIL %s" % text)
    print("SELF-TEST %s" % ("FAIL" if failures else "PASS"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="PRIMULA-CDE reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model on known cases")
    parser.add_argument("--inject-fault", action="store_true",
                        help="conjugate the self-test ramps, so that the self-test must fail")
    args = parser.parse_args()
    if args.self_test or args.inject_fault:
        sys.exit(0 if self_test(args.inject_fault) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
