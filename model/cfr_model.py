import math
import os
import re
from collections import deque

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "rtl", "cfr_pkg.sv")

BEAMS = 4
ANTENNAS = 8
LANES = 4
PULSE_HALF = 32
INDEX_MODULUS = 256
RESET_REGISTER_CYCLES = 1   # rst_n to the reset registers of the west and east columns


class CaseError(Exception):
    """A stimulus that reads unwritten state or breaks a rule that the source must keep."""


# PACKAGE CONSTANTS

def parse_number(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F]+)", text)
    if sized:
        base = {"b": 2, "o": 8, "d": 10, "h": 16}[sized.group(2).lower()]
        return int(sized.group(3), base)
    return int(text, 0)


def read_package(path=PACKAGE_PATH):
    pattern = re.compile(r"^\s*localparam\b[^=]*?\b(\w+)\s*=\s*([^;]+);")
    constants = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("//")[0])
            if match:
                constants[match.group(1)] = parse_number(match.group(2))
    return constants


# ARITHMETIC UNITS

def sat16(value):
    return -32768 if value < -32768 else 32767 if value > 32767 else value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beamform(beams, weights):
    """Antenna sample from four beam samples and that antenna's four weights, each an (I, Q) pair."""
    acc_i = 0
    acc_q = 0
    for (s_i, s_q), (w_i, w_q) in zip(beams, weights):
        acc_i += s_i * w_i - s_q * w_q
        acc_q += s_i * w_q + s_q * w_i
    return sat16((acc_i + 1024) >> 11), sat16((acc_q + 1024) >> 11)


def power(x):
    return x[0] * x[0] + x[1] * x[1]


def reciprocal(m):
    """Leading-one position k and r, about 2^16 over the normalized m."""
    k = m.bit_length() - 1
    bn = m << (15 - k)
    y = 65536 - bn
    y2 = (y * y) >> 16
    y4 = (y2 * y2) >> 16
    f12 = ((65536 + y) * (65536 + y2)) >> 16
    r = (f12 * (65536 + y4)) >> 16
    return k, r


def quotient(threshold, m):
    """T/m times 2^16 as the peak scaler forms it."""
    k, r = reciprocal(m)
    q1 = 1 if 2 * threshold >= m else 0
    remainder = 2 * threshold - q1 * m
    return (q1 << 15) + ((remainder * r) >> (k + 2))


class Scaled:
    __slots__ = ("magnitude", "excess", "quotient", "scale", "e")

    def __init__(self, magnitude, excess, quotient_value, scale, e):
        self.magnitude = magnitude
        self.excess = excess
        self.quotient = quotient_value
        self.scale = scale
        self.e = e


def peak_scale(x, threshold):
    """Excess of a candidate x over threshold T: returns magnitude m, excess m - T, q16, s16 and e."""
    p = power(x)
    if p <= threshold * threshold:
        raise ValueError("sample is not over the threshold")
    m = math.isqrt(p)
    q16 = quotient(threshold, m)
    s16 = 65536 - min(q16, 65536)
    e_i = (x[0] * s16 + 32768) >> 16
    e_q = (x[1] * s16 + 32768) >> 16
    return Scaled(m, m - threshold, q16, s16, (e_i, e_q))


def round15(value):
    return sat16((value + 16384) >> 15)


def project(p_matrix, w_matrix, excess):
    """b = P e and c = W b, with P[j][k], W[k][j] and e[k] as (I, Q) pairs."""
    b = []
    for j in range(BEAMS):
        acc_i = 0
        acc_q = 0
        for k in range(ANTENNAS):
            p_i, p_q = p_matrix[j][k]
            e_i, e_q = excess[k]
            acc_i += p_i * e_i - p_q * e_q
            acc_q += p_i * e_q + p_q * e_i
        b.append((round15(acc_i), round15(acc_q)))
    c = []
    for k in range(ANTENNAS):
        acc_i = 0
        acc_q = 0
        for j in range(BEAMS):
            w_i, w_q = w_matrix[k][j]
            b_i, b_q = b[j]
            acc_i += w_i * b_i - w_q * b_q
            acc_q += w_i * b_q + w_q * b_i
        c.append((round15(acc_i), round15(acc_q)))
    return b, c


def pulse_sum(terms):
    """S for one antenna from (c, p[o]) pairs of its playing generators."""
    total_i = 0
    total_q = 0
    for (c_i, c_q), p in terms:
        total_i += c_i * p
        total_q += c_q * p
    return total_i, total_q


def combine(x, total):
    """Antenna output from the delayed sample x and the generators' sum S."""
    return (sat16((x[0] * 32768 - total[0] + 16384) >> 15),
            sat16((x[1] * 32768 - total[1] + 16384) >> 15))


# WORD PACKING

def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_complex(word):
    return signed(word, 16), signed(word >> 16, 16)


def pack_antennas(values):
    data = 0
    for antenna, value in enumerate(values):
        data |= pack_complex(value) << (32 * antenna)
    return data


def unpack_beams(data):
    return [unpack_complex(data >> (32 * beam)) for beam in range(BEAMS)]


def pack_beams(beams):
    return pack_antennas(beams)


def header_word(target, address, lane=0, broadcast=False):
    return (target & 7) | ((lane & 3) << 3) | (int(broadcast) << 5) | ((address & 0x3FF) << 8)


# LANES AND PROJECTION, SLOT BY SLOT

class Pulse:
    __slots__ = ("coefficient", "index", "set", "select", "window", "antenna", "armed_slot", "first_offset",
                 "start_slot")

    def __init__(self, coefficient, index, set_number, select, window, antenna, armed_slot):
        self.coefficient = coefficient
        self.index = index
        self.set = set_number
        self.select = select
        self.window = window
        self.antenna = antenna
        self.armed_slot = armed_slot
        self.first_offset = None
        self.start_slot = None


class Generator:
    __slots__ = ("active", "pending")

    def __init__(self):
        self.active = None
        self.pending = None


class PeakRecord:
    __slots__ = ("segment", "window", "antenna", "slot", "index", "set", "x", "power", "threshold", "scaled",
                 "decision_threshold")

    def __init__(self, segment, window, antenna, slot, index, set_number, x, p, threshold):
        self.segment = segment
        self.window = window
        self.antenna = antenna
        self.slot = slot
        self.index = index
        self.set = set_number
        self.x = x
        self.power = p
        self.threshold = threshold
        self.scaled = None
        self.decision_threshold = None


class Projection:
    __slots__ = ("segment", "window", "reference", "index", "set", "excess", "b", "c", "records")

    def __init__(self, segment, window, reference, records, excess, b, c):
        self.segment = segment
        self.window = window
        self.reference = reference.antenna
        self.index = reference.index
        self.set = reference.set
        self.excess = excess
        self.b = b
        self.c = c
        self.records = records


class MatrixWrite:
    __slots__ = ("segment", "slot", "window", "matrix", "address", "data", "decision_cycle", "previous", "applied")

    def __init__(self, segment, slot, window, matrix, address, data):
        self.segment = segment
        self.slot = slot
        self.window = window
        self.matrix = matrix
        self.address = address
        self.data = data
        self.decision_cycle = None
        self.previous = None
        self.applied = False


class Core:
    """The four lanes and the projection partition, advanced once for every slot token."""

    # A write this close to a reset may or may not have reached its memory when the reset hits.
    # A pulse-table write is stored with the next token instead, and checked on its own.
    MATRIX_SETTLE_CYCLES = 128
    WRITE_SETTLE_CYCLES = 24

    def __init__(self, constants):
        self.generators_per_antenna = constants["PULSE_GENERATORS"]
        self.delay_slots = constants["DELAY_SLOTS"]
        self.window_slots = constants["WINDOW_SLOTS"]
        self.arm_slots = constants["ARM_SLOTS"]
        self.pulse_length = constants["PULSE_LENGTH"]
        self.pulse_count = constants["PULSE_COUNT"]
        self.threshold_reset = constants["THRESHOLD_RESET"]
        self.weight_width = constants["WEIGHT_WIDTH"]
        self.set_width = constants["SET_WIDTH"]
        self.pulse_words = self.pulse_length // 2
        self.pulse_word_bits = self.pulse_words.bit_length() - 1

        # memories keep their contents through reset
        self.weights = [[None] * (BEAMS << self.set_width) for _ in range(LANES)]
        self.pulse_table = [[None] * (self.pulse_count * self.pulse_words) for _ in range(LANES)]
        self.matrix = {"P": [None] * (16 << self.set_width), "W": [None] * (16 << self.set_width)}

        self.segment = -1
        self.peaks = []
        self.projections = []
        self.arms = []
        self.starts = []
        self.lane_writes = []
        self.lost_pulse_writes = []
        self.matrix_writes = []
        self.drops = [0] * ANTENNAS
        self.other_set_samples = [0] * ANTENNAS
        self.saturation = {"beamformer": 0, "b": 0, "c": 0, "combiner": 0}
        self.largest_magnitude = 0
        self.most_playing = 0
        self.reset_states = []
        self.reset(cycle=None)

    # RESET

    def reset(self, cycle):
        if cycle is not None:
            self.check_reset_hazards(cycle)
            self.reset_states.append({
                "cycle": cycle,
                "slot": self.slot,
                "pulses": sum(1 for gens in self.generators for g in gens if g.active is not None),
                "delayed_samples": sum(1 for entry in self.delay if entry is not None),
                "coefficients": len(self.pending_coefficients)})
            self.lost_pulse_writes += self.waiting_pulse_writes
        self.segment += 1
        self.slot = 0
        self.thresholds = [self.threshold_reset] * ANTENNAS
        self.pulse_select = [0] * LANES
        self.delay = deque()
        self.power1 = [0] * ANTENNAS
        self.power2 = [0] * ANTENNAS
        self.previous = [None] * ANTENNAS
        self.best = [None] * ANTENNAS
        self.write_queue = []
        self.waiting_pulse_writes = []
        self.pending_coefficients = {}
        self.generators = [[Generator() for _ in range(self.generators_per_antenna)] for _ in range(ANTENNAS)]

    def check_reset_hazards(self, cycle):
        for write in self.lane_writes:
            if write["target"] == 1:
                # lanes 1 and 3 see the storing token two cycles after lanes 0 and 2
                if write["segment"] == self.segment and cycle - write.get("stored", -3) <= 2:
                    raise CaseError("pulse-table write of slot %d may or may not be stored in lanes 1 and 3 before "
                                    "the reset in cycle %d" % (write["slot"], cycle))
                continue
            if write["segment"] == self.segment and cycle - write["cycle"] <= self.WRITE_SETTLE_CYCLES:
                raise CaseError("lane write in cycle %d is too close to the reset in cycle %d"
                                % (write["cycle"], cycle))
        for write in self.matrix_writes:
            if write.segment != self.segment:
                continue
            settled = write.decision_cycle is not None and cycle - write.decision_cycle > self.MATRIX_SETTLE_CYCLES
            if settled:
                if not write.applied:
                    self.apply_matrix_write(write)
                continue
            current = self.matrix[write.matrix][write.address] if not write.applied else write.previous
            if current != write.data:
                raise CaseError("matrix write from slot %d may or may not survive the reset in cycle %d"
                                % (write.slot, cycle))

    # MEMORY ACCESS

    def weight_pair(self, lane, set_number, beam):
        word = self.weights[lane][(set_number << 2) | beam]
        if word is None:
            raise CaseError("lane %d reads unwritten weights of set %d beam %d" % (lane, set_number, beam))
        return word

    def antenna_weights(self, antenna, set_number):
        lane = antenna >> 1
        shift = 24 * (antenna & 1)
        bits = self.weight_width
        result = []
        for beam in range(BEAMS):
            word = self.weight_pair(lane, set_number, beam) >> shift
            result.append((signed(word, bits), signed(word >> bits, bits)))
        return result

    def pulse_value(self, lane, select, offset):
        word = self.pulse_table[lane][(select << self.pulse_word_bits) | (offset >> 1)]
        return signed(word >> (16 * (offset & 1)), 16)

    def check_pulse_written(self, lane, select):
        base = select << self.pulse_word_bits
        for word in range(self.pulse_words):
            if self.pulse_table[lane][base + word] is None:
                raise CaseError("lane %d arms pulse %d whose word %d is unwritten" % (lane, select, word))

    def matrix_entries(self, set_number):
        p_matrix = [[None] * ANTENNAS for _ in range(BEAMS)]
        w_matrix = [[None] * BEAMS for _ in range(ANTENNAS)]
        for k in range(ANTENNAS):
            for half in range(2):
                address = (set_number << 4) | (k << 1) | half
                p_word = self.matrix["P"][address]
                w_word = self.matrix["W"][address]
                if p_word is None or w_word is None:
                    raise CaseError("projection reads unwritten matrix words of set %d" % set_number)
                p_matrix[2 * half][k] = unpack_complex(p_word)
                p_matrix[2 * half + 1][k] = unpack_complex(p_word >> 32)
                w_matrix[k][2 * half] = unpack_complex(w_word)
                w_matrix[k][2 * half + 1] = unpack_complex(w_word >> 32)
        return p_matrix, w_matrix

    # CONFIGURATION WRITES

    def lane_write(self, target, lane, broadcast, address, data, cycle):
        lanes = range(LANES) if broadcast else [lane]
        for number in lanes:
            self.lane_writes.append({"segment": self.segment, "slot": self.slot, "cycle": cycle, "lane": number,
                                     "target": target, "address": address, "data": data})
            if target == 0:
                self.weights[number][address] = data & ((1 << 48) - 1)
            elif target == 1:
                pulse = address >> self.pulse_word_bits
                if pulse == self.pulse_select[number]:
                    raise CaseError("slot %d writes pulse %d, which lane %d selects" % (self.slot, pulse, number))
                for antenna in (2 * number, 2 * number + 1):
                    for generator in self.generators[antenna]:
                        for held in (generator.active, generator.pending):
                            if held is not None and held.select == pulse:
                                raise CaseError("slot %d writes pulse %d while a generator holds it"
                                                % (self.slot, pulse))
                self.waiting_pulse_writes.append(self.lane_writes[-1])
            elif target == 2:
                register = address
                if register in (0, 1):
                    antenna = 2 * number + register
                    self.thresholds[antenna] = data & 0xFFFF
                elif register == 2:
                    if self.slot >= self.arm_slots and (self.slot - self.arm_slots) % self.window_slots == 0 \
                            and (self.slot - self.arm_slots) // self.window_slots in self.pending_coefficients:
                        raise CaseError("pulse select written in arming slot %d" % self.slot)
                    self.pulse_select[number] = data & 7
                else:
                    raise CaseError("write to undefined lane register %d" % register)

    def apply_matrix_write(self, write):
        write.previous = self.matrix[write.matrix][write.address]
        self.matrix[write.matrix][write.address] = write.data
        write.applied = True

    # SLOT TOKEN

    def token(self, content, cycle):
        t = self.slot
        kind = content[0]
        entry = None

        # pulse-table writes of the slot before
        for write in self.waiting_pulse_writes:
            self.pulse_table[write["lane"]][write["address"]] = write["data"] & 0xFFFFFFFF
            write["stored"] = cycle
        self.waiting_pulse_writes = []

        # beamformer and configuration
        if kind == "sample":
            _, index, set_number, beams, beat = content
            xs = []
            for antenna in range(ANTENNAS):
                weights = self.antenna_weights(antenna, set_number)
                x = beamform(beams, weights)
                if x[0] in (-32768, 32767) or x[1] in (-32768, 32767):
                    self.saturation["beamformer"] += 1
                xs.append(x)
            entry = (index, set_number, xs, beat)
        elif kind == "lane":
            _, target, lane, broadcast, address, data = content
            self.lane_write(target, lane, broadcast, address, data, cycle)
        elif kind == "matrix":
            _, matrix, address, data = content
            write = MatrixWrite(self.segment, t, t // self.window_slots, matrix, address, data)
            self.write_queue.append(write)
            self.matrix_writes.append(write)

        # peak detector
        self.detect(t, entry)
        if t % self.window_slots == 0 and t >= self.window_slots:
            self.decide(t // self.window_slots - 1, cycle)

        # arming
        if t >= self.arm_slots and (t - self.arm_slots) % self.window_slots == 0:
            self.arm((t - self.arm_slots) // self.window_slots, t)

        # delay line
        delayed = self.delay[0] if len(self.delay) == self.delay_slots else None
        self.delay.append(entry)
        if len(self.delay) > self.delay_slots:
            self.delay.popleft()
        self.slot += 1
        if delayed is None:
            return None
        return self.play(delayed, t)

    def detect(self, t, entry):
        for antenna in range(ANTENNAS):
            p_now = power(entry[2][antenna]) if entry is not None else 0
            candidate = self.previous[antenna]
            if candidate is not None:
                threshold = candidate.threshold
                if candidate.power > threshold * threshold and candidate.power >= self.power2[antenna] \
                        and candidate.power > p_now:
                    best = self.best[antenna]
                    if best is None or candidate.power > best.power:
                        self.best[antenna] = candidate
            self.power2[antenna] = self.power1[antenna]
            self.power1[antenna] = p_now
            if entry is None:
                self.previous[antenna] = None
            else:
                index, set_number, xs, _ = entry
                self.previous[antenna] = PeakRecord(self.segment, t // self.window_slots, antenna, t, index,
                                                    set_number, xs[antenna], p_now, self.thresholds[antenna])

    def decide(self, window, cycle):
        records = []
        for antenna in range(ANTENNAS):
            record = self.best[antenna]
            self.best[antenna] = None
            if record is not None:
                record.scaled = peak_scale(record.x, record.threshold)
                record.decision_threshold = self.thresholds[antenna]
                self.largest_magnitude = max(self.largest_magnitude, record.scaled.magnitude)
                self.peaks.append(record)
            records.append(record)

        # matrix writes of earlier windows reach the memories first
        for write in self.write_queue:
            if write.window == window and write.decision_cycle is None:
                write.decision_cycle = cycle
        remaining = []
        for write in self.write_queue:
            if write.window < window:
                self.apply_matrix_write(write)
            else:
                remaining.append(write)
        self.write_queue = remaining

        hits = [record for record in records if record is not None]
        if not hits:
            return
        reference = max(hits, key=lambda record: (record.scaled.excess, -record.antenna))
        excess = []
        for record in records:
            if record is not None and record.index == reference.index:
                excess.append(record.scaled.e)
            else:
                excess.append((0, 0))
        p_matrix, w_matrix = self.matrix_entries(reference.set)
        b, c = project(p_matrix, w_matrix, excess)
        for value in b:
            if 32767 in value or -32768 in value:
                self.saturation["b"] += 1
        for value in c:
            if 32767 in value or -32768 in value:
                self.saturation["c"] += 1
        projection = Projection(self.segment, window, reference, records, excess, b, c)
        self.projections.append(projection)
        self.pending_coefficients[window] = projection

    def arm(self, window, t):
        projection = self.pending_coefficients.pop(window, None)
        if projection is None:
            return
        for antenna in range(ANTENNAS):
            lane = antenna >> 1
            select = self.pulse_select[lane]
            self.check_pulse_written(lane, select)
            pulse = Pulse(projection.c[antenna], projection.index, projection.set, select, window, antenna, t)
            generators = self.generators[antenna]
            chosen = None
            rule = None
            for number, generator in enumerate(generators):
                if generator.active is None:
                    generator.active = pulse
                    chosen, rule = number, "free"
                    break
            if chosen is None:
                for number, generator in enumerate(generators):
                    if generator.pending is None and \
                            64 <= (pulse.index - generator.active.index) % INDEX_MODULUS <= 127:
                        generator.pending = pulse
                        chosen, rule = number, "pending"
                        break
            if chosen is None:
                self.drops[antenna] += 1
            self.arms.append({"segment": self.segment, "window": window, "antenna": antenna, "slot": t,
                              "generator": chosen, "rule": rule, "pulse": pulse})

    def play(self, delayed, t):
        index, set_number, xs, beat = delayed
        outputs = []
        for antenna in range(ANTENNAS):
            lane = antenna >> 1
            terms = []
            playing = 0
            for generator in self.generators[antenna]:
                pulse = generator.active
                if pulse is None:
                    continue
                offset = (index - pulse.index + PULSE_HALF) % INDEX_MODULUS
                if offset >= self.pulse_length:
                    continue
                playing += 1
                if pulse.first_offset is None:
                    pulse.first_offset = offset
                    pulse.start_slot = t
                    self.starts.append(pulse)
                if set_number == pulse.set:
                    terms.append((pulse.coefficient, self.pulse_value(lane, pulse.select, offset)))
                else:
                    self.other_set_samples[antenna] += 1
                if offset == self.pulse_length - 1:
                    generator.active = generator.pending
                    generator.pending = None
            self.most_playing = max(self.most_playing, playing)
            y = combine(xs[antenna], pulse_sum(terms))
            if y != xs[antenna] and (y[0] in (-32768, 32767) or y[1] in (-32768, 32767)):
                self.saturation["combiner"] += 1
            outputs.append(y)
        return pack_antennas(outputs), beat


# TOP FRONT END, CYCLE BY CYCLE

class Beat:
    __slots__ = ("offer", "config", "first", "last", "set", "data")

    def __init__(self, offer, data, set_number=0, config=False, first=False, last=False):
        self.offer = offer
        self.data = data
        self.set = set_number
        self.config = config
        self.first = first
        self.last = last

    def flags(self):
        return (int(self.last) << 2) | (int(self.first) << 1) | int(self.config)


class Parser:
    # address widths of weights, pulse table, lane registers, P and W
    WIDTHS = {0: 7, 1: 8, 2: 8, 3: 9, 4: 9}

    def __init__(self):
        self.reset()

    def reset(self):
        self.open = False
        self.target = None
        self.count = 0

    def word(self, beat):
        data = beat.data
        if beat.first:
            self.target = data & 7
            self.lane = (data >> 3) & 3
            self.broadcast = bool((data >> 5) & 1)
            self.start = (data >> 8) & 0x3FF
            self.count = 0
            self.open = not beat.last
            return ("empty", "header")
        if not self.open:
            return ("empty", "dropped")
        if beat.last:
            self.open = False
        if self.target > 4:
            return ("empty", "dropped")
        width = self.WIDTHS[self.target]
        address = (self.start + self.count) & ((1 << width) - 1)
        self.count += 1
        word = data & ((1 << 64) - 1)
        if self.target <= 2:
            return ("lane", self.target, self.lane, self.broadcast, address, word)
        return ("matrix", "P" if self.target == 3 else "W", address, word)


class Result:
    pass


class Simulation:
    def __init__(self, beats, events, constants=None, initial_reset_cycles=10):
        self.k = constants if constants is not None else read_package()
        self.beats = beats
        self.events = sorted(events)
        self.initial_reset_cycles = initial_reset_cycles

    def reset_low(self, cycle):
        if cycle < self.initial_reset_cycles:
            return True
        for start, kind, value in self.events:
            if kind == 2 and start <= cycle < start + value:
                return True
        return False

    def run(self, cycles):
        k = self.k
        slot_cycles = k["SLOT_CYCLES"]
        input_depth = k["INPUT_DEPTH"]
        output_depth = k["OUTPUT_DEPTH"]
        credits_full = k["CREDITS"]
        return_cycles = k["CREDIT_RETURN_CYCLES"]
        enable_cycles = k["ENABLE_CYCLES"]
        # slot register, west column station, lane 0 to 1, lane chain, east column register
        arrival_cycles = 1 + 1 + k["PORT_CYCLES"] + k["LANE_CHAIN_CYCLES"] + 1

        core = Core(k)
        parser = Parser()
        result = Result()
        result.core = core
        result.accepts = [None] * len(self.beats)
        result.outputs = []
        result.tokens = []
        result.samples = {}
        result.stalls = []
        result.resets = []
        result.enable_cycles = []
        result.fifo_peak = 0

        ready_events = sorted((cycle, value) for cycle, kind, value in self.events if kind == 1)
        ready_pointer = 0
        ant_ready = 1

        enable_at = None
        buffer = deque()
        since = slot_cycles - 1
        credits = credits_full
        fifo = deque()
        arrivals = {}
        releases = {}
        segment = 0
        sample_index = 0
        next_beat = 0
        previous_low = False

        for cycle in range(cycles):
            # The front end sees rst_n through the column reset registers, one cycle late.
            low = self.reset_low(cycle - RESET_REGISTER_CYCLES)
            while ready_pointer < len(ready_events) and ready_events[ready_pointer][0] <= cycle:
                ant_ready = 1 if ready_events[ready_pointer][1] else 0
                ready_pointer += 1

            enabled = enable_at is not None and cycle >= enable_at
            if enabled and (not result.enable_cycles or result.enable_cycles[-1][0] != segment):
                result.enable_cycles.append((segment, cycle))
            beam_ready = enabled and len(buffer) < input_depth
            offered = None
            if next_beat < len(self.beats):
                earliest = self.beats[next_beat].offer
                if next_beat > 0 and result.accepts[next_beat - 1] is not None:
                    earliest = max(earliest, result.accepts[next_beat - 1] + 1)
                if cycle >= earliest:
                    offered = next_beat
            accept = offered is not None and beam_ready
            pop = bool(fifo) and ant_ready == 1
            issue = enabled and since == slot_cycles - 1 and credits > 0
            if enabled and since == slot_cycles - 1 and credits == 0:
                result.stalls.append(cycle)

            released = 0
            if accept:
                result.accepts[offered] = cycle
                next_beat += 1
            if pop:
                data, beat_id = fifo.popleft()
                result.outputs.append((segment, cycle, data))
                if beat_id is not None and beat_id in result.samples:
                    result.samples[beat_id]["output"] = cycle
                released += 1
            arrival = arrivals.pop(cycle, None)
            push = None
            if arrival is not None:
                if arrival[0] is None:
                    released += 1
                else:
                    push = arrival

            if low:
                if not previous_low and cycle >= self.initial_reset_cycles + RESET_REGISTER_CYCLES:
                    if issue:
                        result.tokens.append({"segment": segment, "cycle": cycle, "slot": None, "kind": "lost"})
                    core.reset(cycle)
                    result.resets.append({"cycle": cycle, "pin_cycle": cycle - RESET_REGISTER_CYCLES,
                                          "buffer": len(buffer), "fifo": len(fifo), "credits": credits,
                                          "accepted": accept, "output": pop})
                    segment += 1
                enable_at = cycle + 1 + enable_cycles
                buffer.clear()
                since = slot_cycles - 1
                credits = credits_full
                fifo.clear()
                arrivals.clear()
                releases.clear()
                parser.reset()
                sample_index = 0
                previous_low = True
                continue
            previous_low = False

            if issue:
                slot = core.slot
                record = {"segment": segment, "cycle": cycle, "slot": slot}
                if buffer:
                    beat_id = buffer.popleft()
                    beat = self.beats[beat_id]
                    record["beat"] = beat_id
                    if beat.config:
                        content = parser.word(beat)
                        record["kind"] = content[0] if content[0] != "empty" else content[1]
                    else:
                        content = ("sample", sample_index, beat.set, unpack_beams(beat.data), beat_id)
                        record["kind"] = "sample"
                        record["index"] = sample_index
                        result.samples[beat_id] = {"segment": segment, "index": sample_index, "slot": slot,
                                                   "accept": result.accepts[beat_id], "token": cycle,
                                                   "set": beat.set, "output": None}
                        sample_index = (sample_index + 1) % INDEX_MODULUS
                else:
                    content = ("empty", "idle")
                    record["kind"] = "idle"
                result.tokens.append(record)
                out = core.token(content, cycle)
                arrivals[cycle + arrival_cycles] = (None, None) if out is None else out
            if accept:
                buffer.append(offered)

            returned = releases.pop(cycle - return_cycles, 0)
            if released:
                releases[cycle] = releases.get(cycle, 0) + released
            since = 0 if issue else min(since + 1, slot_cycles - 1)
            credits = credits - int(issue) + returned
            if push is not None:
                fifo.append(push)
            if len(fifo) > output_depth:
                raise CaseError("output FIFO overflow in cycle %d" % cycle)
            result.fifo_peak = max(result.fifo_peak, len(fifo))

        result.cycles = cycles
        return result
