--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -291,6 +291,11 @@
         self.lost_pulse_writes = []
         self.matrix_writes = []
         self.drops = [0] * ANTENNAS
+        self.bypass_drops = [0] * ANTENNAS
+        self.bypassed_peaks = []
+        self.ignored_writes = []
+        self.bypass_writes = []
+        self.clean_spans = []
         self.other_set_samples = [0] * ANTENNAS
         self.saturation = {"beamformer": 0, "b": 0, "c": 0, "combiner": 0}
         self.largest_magnitude = 0
@@ -308,12 +313,16 @@
                 "slot": self.slot,
                 "pulses": sum(1 for gens in self.generators for g in gens if g.active is not None),
                 "delayed_samples": sum(1 for entry in self.delay if entry is not None),
-                "coefficients": len(self.pending_coefficients)})
+                "coefficients": len(self.pending_coefficients),
+                "bypass": list(self.bypass)})
             self.lost_pulse_writes += self.waiting_pulse_writes
         self.segment += 1
         self.slot = 0
         self.thresholds = [self.threshold_reset] * ANTENNAS
         self.pulse_select = [0] * LANES
+        self.bypass = [0] * ANTENNAS
+        self.record_bypass = [0] * ANTENNAS
+        self.clean = [None] * ANTENNAS
         self.delay = deque()
         self.power1 = [0] * ANTENNAS
         self.power2 = [0] * ANTENNAS
@@ -422,8 +431,14 @@
                             and (self.slot - self.arm_slots) // self.window_slots in self.pending_coefficients:
                         raise CaseError("pulse select written in arming slot %d" % self.slot)
                     self.pulse_select[number] = data & 7
+                elif register == 3:
+                    self.bypass[2 * number] = data & 1
+                    self.bypass[2 * number + 1] = (data >> 1) & 1
+                    self.bypass_writes.append(dict(self.lane_writes[-1], pulses=[
+                        (sum(1 for g in gens if g.active is not None), sum(1 for g in gens if g.pending is not None))
+                        for gens in self.generators]))
                 else:
-                    raise CaseError("write to undefined lane register %d" % register)
+                    self.ignored_writes.append(self.lane_writes[-1])
 
     def apply_matrix_write(self, write):
         write.previous = self.matrix[write.matrix][write.address]
@@ -437,6 +452,11 @@
         kind = content[0]
         entry = None
 
+        # bypass bits as they stand at the token, before a write of this slot
+        bypass = list(self.bypass)
+        if t % self.window_slots == 0:
+            self.record_bypass = bypass
+
         # pulse-table writes of the slot before
         for write in self.waiting_pulse_writes:
             self.pulse_table[write["lane"]][write["address"]] = write["data"] & 0xFFFFFFFF
@@ -470,7 +490,7 @@
 
         # arming
         if t >= self.arm_slots and (t - self.arm_slots) % self.window_slots == 0:
-            self.arm((t - self.arm_slots) // self.window_slots, t)
+            self.arm((t - self.arm_slots) // self.window_slots, t, bypass)
 
         # delay line
         delayed = self.delay[0] if len(self.delay) == self.delay_slots else None
@@ -507,6 +527,9 @@
         for antenna in range(ANTENNAS):
             record = self.best[antenna]
             self.best[antenna] = None
+            if record is not None and self.record_bypass[antenna]:
+                self.bypassed_peaks.append(record)
+                record = None
             if record is not None:
                 record.scaled = peak_scale(record.x, record.threshold)
                 record.decision_threshold = self.thresholds[antenna]
@@ -548,13 +571,19 @@
         self.projections.append(projection)
         self.pending_coefficients[window] = projection
 
-    def arm(self, window, t):
+    def arm(self, window, t, bypass):
         projection = self.pending_coefficients.pop(window, None)
         if projection is None:
             return
         for antenna in range(ANTENNAS):
             lane = antenna >> 1
             select = self.pulse_select[lane]
+            if bypass[antenna]:
+                pulse = Pulse(projection.c[antenna], projection.index, projection.set, select, window, antenna, t)
+                self.bypass_drops[antenna] += 1
+                self.arms.append({"segment": self.segment, "window": window, "antenna": antenna, "slot": t,
+                                  "generator": None, "rule": "bypass", "pulse": pulse})
+                continue
             self.check_pulse_written(lane, select)
             pulse = Pulse(projection.c[antenna], projection.index, projection.set, select, window, antenna, t)
             generators = self.generators[antenna]
@@ -605,6 +634,22 @@
                     generator.pending = None
             self.most_playing = max(self.most_playing, playing)
             y = combine(xs[antenna], pulse_sum(terms))
+
+            # A bypassed antenna whose pulses have all ended passes its delayed input.
+            idle = all(generator.active is None and generator.pending is None
+                       for generator in self.generators[antenna])
+            if self.bypass[antenna] and idle and not terms:
+                if y != xs[antenna]:
+                    raise RuntimeError("bypassed antenna %d gives %s for its delayed input %s in slot %d"
+                                       % (antenna, y, xs[antenna], t))
+                if self.clean[antenna] is None:
+                    self.clean[antenna] = {"segment": self.segment, "antenna": antenna, "slot": t, "index": index,
+                                           "beat": beat, "beats": 0}
+                    self.clean_spans.append(self.clean[antenna])
+                self.clean[antenna]["last_beat"] = beat
+                self.clean[antenna]["beats"] += 1
+            else:
+                self.clean[antenna] = None
             if y != xs[antenna] and (y[0] in (-32768, 32767) or y[1] in (-32768, 32767)):
                 self.saturation["combiner"] += 1
             outputs.append(y)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -149,6 +149,81 @@
     assert c == [(1000, -1000)] * 4 + [(0, 0)] * 4
 
 
+# ANTENNA BYPASS
+
+def bypass_stream(write_slot, bits, crest_offset=3, seed=21):
+    """A peak of antenna 3 in slot 8w+3 of window w, with lane 1's bypass written in the slot given from 8w on."""
+    import cases
+    set5 = cases.BeamSet(5, cases.SET_A)
+    wide, _, _ = cases.pulses()
+    head = cases.configuration([set5], wide)
+    cases.window_pad(head)
+    layout = cases.Layout(head)
+    window = len(head) // 8 + 4
+    layout.put(window * 8 + write_slot, cases.bypass_packet(1, bits))
+    count = layout.sample((window + 16) * 8 + 1)
+    case = cases.Case("bypass", seed, "")
+    signal = cases.Signal(case.rng, [set5] * count, 1500)
+    signal.crest(layout.sample(window * 8 + crest_offset), 3, 15000)
+    case.place(layout.timeline(cases.timeline_samples(signal.quantized(), [set5] * count)))
+    result = case.simulate()
+    return result.core, window
+
+
+def window_state(core, window):
+    hidden = [peak.antenna for peak in core.bypassed_peaks if peak.window == window]
+    projection = [p for p in core.projections if p.window == window]
+    dropped = [arm["antenna"] for arm in core.arms if arm["window"] == window and arm["rule"] == "bypass"]
+    return hidden, projection[0].reference if projection else None, dropped
+
+
+def test_bypass_held_copy_and_arming():
+    # slot from 8w: the held copy is taken with token 8w+8, arming reads the register with token 8w+28
+    core, window = bypass_stream(7, 2)
+    assert window_state(core, window) == ([3], None, []), window_state(core, window)
+    core, window = bypass_stream(8, 2)
+    assert window_state(core, window) == ([], 3, [3]), window_state(core, window)
+    core, window = bypass_stream(27, 2)
+    assert window_state(core, window) == ([], 3, [3]), window_state(core, window)
+    core, window = bypass_stream(28, 2)
+    assert window_state(core, window) == ([], 3, []), window_state(core, window)
+    armed = [arm["antenna"] for arm in core.arms if arm["window"] == window and arm["generator"] is not None]
+    assert armed == list(range(8))
+    # the other antenna of the lane and the other lanes are untouched
+    core, window = bypass_stream(7, 1)
+    assert window_state(core, window) == ([], 3, [2]), window_state(core, window)
+    print("bypass: records take the bits held at token 8w+8, arming the register at token 8w+28")
+
+
+def test_bypass_pulses_play_out():
+    core, window = bypass_stream(29, 2)
+    pulse = [arm["pulse"] for arm in core.arms if arm["window"] == window and arm["antenna"] == 3][0]
+    written = core.bypass_writes[0]
+    assert written["pulses"][3] == (1, 0) and pulse.start_slot > written["slot"]
+    spans = [span for span in core.clean_spans if span["antenna"] == 3]
+    assert len(spans) == 1 and spans[0]["slot"] > pulse.start_slot + 63 - pulse.first_offset, spans
+    print("bypass: a pulse armed before the write plays, and antenna 3 passes its input from slot %d"
+          % spans[0]["slot"])
+
+
+def test_bypass_register_writes():
+    core = model.Core(K)
+    core.lane_write(2, 1, False, 3, 2, cycle=100)
+    assert core.bypass == [0, 0, 0, 1, 0, 0, 0, 0]
+    core.lane_write(2, 0, True, 3, 5, cycle=104)
+    assert core.bypass == [1, 0] * 4
+    core.record_bypass = list(core.bypass)
+    thresholds = list(core.thresholds)
+    for address in (4, 5, 7, 0x83, 0xFF):
+        core.lane_write(2, 2, False, address, 3, cycle=108)
+    assert core.bypass == [1, 0] * 4 and core.thresholds == thresholds and core.pulse_select == [0] * 4
+    assert [write["address"] for write in core.ignored_writes] == [4, 5, 7, 0x83, 0xFF]
+    core.reset(cycle=200)
+    assert core.bypass == [0] * 8 and core.record_bypass == [0] * 8
+    print("bypass: broadcast writes every lane, addresses above 3 are ignored, reset clears the bits and "
+          "their copy")
+
+
 if __name__ == "__main__":
     passed = 0
     failed = 0
@@ -157,7 +232,7 @@
             try:
                 test()
                 passed += 1
-            except AssertionError as error:
+            except (AssertionError, model.CaseError) as error:
                 failed += 1
                 print("FAILED %s %s" % (name, error))
     print("%d passed, %d failed" % (passed, failed))
--- a/model/cases.py
+++ b/model/cases.py
@@ -1310,9 +1310,599 @@
     return case
 
 
+# RELEASE 1.1: ANTENNA BYPASS
+
+ARM = K["ARM_SLOTS"]
+LEAK_FLOOR = 64 * 64          # least correction power of an antenna beat that counts for the worst leak
+RECORD_DELAYS = (5, 40)       # cycles after the deciding token at which a read of the register is tried
+
+
+def bypass_packet(lane, bits, broadcast=False):
+    return packet(2, 3, [bits], lane=lane, broadcast=broadcast)
+
+
+class Layout:
+    """Slots from 1 on: the head's words, then samples in every slot that no packet takes."""
+
+    def __init__(self, head):
+        self.head = list(head)
+        self.words = {}
+
+    def put(self, last_slot, beats):
+        """Places a packet so that its last word takes last_slot."""
+        first = last_slot - len(beats) + 1
+        for offset, beat in enumerate(beats):
+            slot = first + offset
+            if slot <= len(self.head) or slot in self.words:
+                raise CaseError("slot %d is already taken" % slot)
+            self.words[slot] = beat
+
+    def sample(self, slot):
+        """Index of the sample that the slot holds."""
+        if slot <= len(self.head) or slot in self.words:
+            raise CaseError("slot %d holds no sample" % slot)
+        return slot - len(self.head) - 1 - sum(1 for taken in self.words if taken < slot)
+
+    def timeline(self, samples):
+        timeline = list(self.head)
+        remaining = list(samples)
+        slot = len(timeline) + 1
+        last = max(self.words, default=0)
+        while remaining or slot <= last:
+            if slot in self.words:
+                timeline.append(self.words[slot])
+            elif remaining:
+                timeline.append(remaining.pop(0))
+            else:
+                raise CaseError("too few samples to reach slot %d" % last)
+            slot += 1
+        return timeline
+
+
+def crest_signal(rng, layout, beam_set, count, peaks, rms=2400):
+    """Samples with a crest for each (window, slot in the window, antenna, magnitude)."""
+    signal = Signal(rng, [beam_set] * count, rms)
+    for window, offset, antenna, magnitude in peaks:
+        signal.crest(layout.sample(window * WINDOW + offset), antenna, magnitude)
+    return layout.timeline(timeline_samples(signal.quantized(), [beam_set] * count))
+
+
+# WINDOW QUERIES
+
+def bypass_arms(core, segment, window):
+    return [arm["antenna"] for arm in core.arms
+            if arm["segment"] == segment and arm["window"] == window and arm["rule"] == "bypass"]
+
+
+def armed(core, segment, window):
+    return [arm["antenna"] for arm in core.arms
+            if arm["segment"] == segment and arm["window"] == window and arm["generator"] is not None]
+
+
+def window_outcome(core, segment, window):
+    """Antennas whose peak the bypass hid, the reference, antennas dropped by bypass and antennas armed."""
+    hidden = [peak.antenna for peak in core.bypassed_peaks if peak.segment == segment and peak.window == window]
+    references = [p.reference for p in core.projections if p.segment == segment and p.window == window]
+    return (hidden, references[0] if references else None, bypass_arms(core, segment, window),
+            armed(core, segment, window))
+
+
+def output_number(result, beat_id):
+    info = result.samples[beat_id]
+    for number, (segment, cycle, _) in enumerate(result.outputs):
+        if segment == info["segment"] and cycle == info["output"]:
+            return number
+    return None
+
+
+# VARIANTS OF THE RULES
+# The same stream through a model that reads the bypass bits elsewhere shows which windows and
+# antenna beats tell the rules apart.
+
+class CopyAfterWrite(model.Core):
+    """Records that would count a write of the deciding slot."""
+
+    def decide(self, window, cycle):
+        self.record_bypass = list(self.bypass)
+        super().decide(window, cycle)
+
+
+class ArmingAfterWrite(model.Core):
+    """Arming that would count a write of the arming slot."""
+
+    def arm(self, window, t, bypass):
+        super().arm(window, t, list(self.bypass))
+
+
+def record_time_core(writes, delay):
+    """Records that would read the register itself, delay cycles after the deciding token."""
+
+    class RecordTime(model.Core):
+        def decide(self, window, cycle):
+            bits = [0] * ANTENNAS
+            for write in writes:
+                if write["segment"] == self.segment and write["cycle"] + 1 <= cycle + delay:
+                    bits[2 * write["lane"]] = write["data"] & 1
+                    bits[2 * write["lane"] + 1] = (write["data"] >> 1) & 1
+            self.record_bypass = bits
+            super().decide(window, cycle)
+
+    return RecordTime
+
+
+def variant_result(case, core_class):
+    # Simulation builds its own Core, so the variant stands in for it during the run.
+    saved = model.Core
+    model.Core = core_class
+    try:
+        return Simulation(case.beats, case.events, K, INITIAL_RESET).run(case.result.cycles)
+    finally:
+        model.Core = saved
+
+
+def differing_beats(result, other):
+    pairs = zip(result.outputs, other.outputs)
+    return sum(1 for mine, theirs in pairs if mine != theirs) + abs(len(result.outputs) - len(other.outputs))
+
+
+# NULL LEAK
+# The part of a correction vector outside the beams' space, through I - W P with the set's
+# matrices, against the vector's whole power.
+
+def outside_beams(core, set_number):
+    p_matrix, w_matrix = core.matrix_entries(set_number)
+    projector = [[sum(complex(*w_matrix[k][j]) * complex(*p_matrix[j][l]) for j in range(BEAMS)) / 2.0 ** 30
+                  for l in range(ANTENNAS)] for k in range(ANTENNAS)]
+    return [[(1.0 if k == l else 0.0) - projector[k][l] for l in range(ANTENNAS)] for k in range(ANTENNAS)]
+
+
+def leak_ratio(matrix, vector):
+    outside = [sum(matrix[k][l] * vector[l] for l in range(ANTENNAS)) for k in range(ANTENNAS)]
+    return sum(abs(value) ** 2 for value in outside), sum(abs(value) ** 2 for value in vector)
+
+
+def decibels(ratio):
+    return 10.0 * math.log10(ratio) if ratio > 0 else float("-inf")
+
+
+def reference_inputs(case):
+    """The delayed input of every antenna beat, as the combiner receives it."""
+    result = case.result
+    core = result.core
+    by_output = {(info["segment"], info["output"]): beat for beat, info in result.samples.items()}
+    inputs = []
+    for segment, cycle, _ in result.outputs:
+        beat = case.beats[by_output[(segment, cycle)]]
+        beams = model.unpack_beams(beat.data)
+        inputs.append([model.beamform(beams, core.antenna_weights(k, beat.set)) for k in range(ANTENNAS)])
+    return inputs
+
+
+def leak_figures(case):
+    """The correction x - y of each antenna beat in the two spans: the span's power ratio and its worst beat."""
+    result = case.result
+    outside = outside_beams(result.core, case.leak["set"])
+    inputs = reference_inputs(case)
+    figures = {}
+    for name in ("bypassed", "clear"):
+        first, stop = case.leak[name]
+        leaked_sum = whole_sum = worst = 0.0
+        for number in range(first, stop):
+            data = result.outputs[number][2]
+            correction = []
+            for k in range(ANTENNAS):
+                y = model.unpack_complex(data >> (32 * k))
+                correction.append(complex(inputs[number][k][0] - y[0], inputs[number][k][1] - y[1]))
+            leaked, whole = leak_ratio(outside, correction)
+            leaked_sum += leaked
+            whole_sum += whole
+            if whole >= LEAK_FLOOR:
+                worst = max(worst, leaked / whole)
+        figures[name] = (decibels(leaked_sum / whole_sum), decibels(worst))
+    return figures
+
+
+# BACKPRESSURE AT A WINDOW BOUNDARY
+
+def hold_after(case, slot, low_cycles):
+    """Adds an ant_ready low period that withholds the token after the slot's own, and returns the gap."""
+    def tokens(events, cycles):
+        result = Simulation(case.beats, events, K, INITIAL_RESET).run(cycles)
+        return {token["slot"]: token["cycle"] for token in result.tokens if token["segment"] == 0}
+
+    # At full rate, credits run out about 12 cycles after ant_ready falls.
+    horizon = case.slot_cycle(slot) + 4 * low_cycles + 400
+    plain = tokens(case.events, horizon)
+    for shift in (0, -4, 4, -8, 8, -12, 12):
+        low = plain[slot] - 12 + shift
+        held = tokens(case.events + [(low, 1, 0), (low + low_cycles, 1, 1)], horizon + low_cycles)
+        gaps = {number: held[number + 1] - held[number] for number in range(slot - 8, slot + 16)}
+        if gaps[slot] >= low_cycles - 16 and all(gap == SLOT_CYCLES for number, gap in gaps.items()
+                                                  if number != slot):
+            case.ready(low, 0)
+            case.ready(low + low_cycles, 1)
+            return gaps[slot]
+    raise CaseError("%s: no ant_ready pattern withholds the token after slot %d" % (case.name, slot))
+
+
+# RUNS OF RELEASE 1.1
+
+def run_bypass_traffic():
+    case = Case("bypass_traffic", 13, "B2 (one antenna bypassed in traffic), B3 (null leak), "
+                                      "B4 (bypassed output is its input), B5 (bit cleared)")
+    rng = case.rng
+    set5 = BeamSet(5, SET_A)
+    wide, _, _ = pulses()
+    head = configuration([set5], wide)
+    window_pad(head)
+    layout = Layout(head)
+    start = len(head) + 1
+    antenna = 5
+    lane = antenna >> 1
+    others = [k for k in range(ANTENNAS) if k != antenna]
+
+    # traffic, then three peaks of antenna 5 that leave it two active pulses and a pending one
+    crests = []
+    n = 30
+    while n < 170:
+        crests.append((n, rng.randrange(ANTENNAS)))
+        n += rng.randint(20, 44)
+    loaded = [250, 270, 315]
+    crests += [(n, antenna) for n in loaded]
+    set_slot = (start + loaded[-1]) // WINDOW * WINDOW + ARM + 1
+    layout.put(set_slot, bypass_packet(lane, 2))
+
+    # traffic with the bit set, with crests of antenna 5 among it
+    n = loaded[-1] + 40
+    while n < 640:
+        crests.append((n, antenna if len(crests) % 4 == 0 else rng.choice(others)))
+        n += rng.randint(34, 50)
+    clear_slot = (start + 660) // WINDOW * WINDOW + 2
+    layout.put(clear_slot, bypass_packet(lane, 0))
+    for n in (690, 740, 790):
+        crests.append((n, antenna if n == 740 else rng.choice(others)))
+    count = 850
+
+    signal = Signal(rng, [set5] * count, 3000)
+    for n, crest_antenna in crests:
+        signal.crest(n, crest_antenna, rng.uniform(12500, 16000))
+    case.place(layout.timeline(timeline_samples(signal.quantized(), [set5] * count)))
+    result = case.simulate()
+    core = result.core
+
+    written, cleared = core.bypass_writes
+    before = [arm for arm in core.arms if arm["antenna"] == antenna and arm["generator"] is not None
+              and arm["slot"] < written["slot"]]
+    active, pending = written["pulses"][antenna]
+    later = [arm["pulse"] for arm in before if arm["pulse"].start_slot > written["slot"]]
+    case.expect(written["slot"] == set_slot and active == GENERATORS and pending == 1 and later
+                and all(arm["pulse"].start_slot is not None for arm in before),
+                "the bit is set in slot %d, when antenna %d has %d active pulses and one pending, which starts in "
+                "slot %d" % (set_slot, antenna, active, later[0].start_slot))
+
+    hidden = [peak for peak in core.bypassed_peaks if peak.antenna == antenna]
+    dropped = sorted({arm["window"] for arm in core.arms if arm["rule"] == "bypass"})
+    case.expect(len(hidden) >= 3 and all(written["slot"] < peak.window * WINDOW + WINDOW <= cleared["slot"]
+                                         for peak in hidden)
+                and not any(p.reference == antenna for p in core.projections if p.window in dropped),
+                "%d peaks of antenna %d give records without a hit, and no projection takes it as reference"
+                % (len(hidden), antenna))
+    case.expect(len(dropped) >= 6 and core.drops == [0] * ANTENNAS
+                and all(bypass_arms(core, 0, window) == [antenna] and armed(core, 0, window) == others
+                        for window in dropped),
+                "%d projections drop antenna %d's coefficient and arm the other seven" % (len(dropped), antenna))
+
+    spans = [span for span in core.clean_spans if span["antenna"] == antenna]
+    first = output_number(result, spans[0]["beat"]) if spans else None
+    last = output_number(result, spans[0]["last_beat"]) if spans else None
+    passed = [data for _, _, data in result.outputs[first:last + 1]
+              if model.power(model.unpack_complex(data >> (32 * antenna))) > 10000 ** 2] if spans else []
+    case.expect(len(spans) == 1 and last - first + 1 == spans[0]["beats"] and passed,
+                "antenna %d's output equals its delayed input from antenna beat %d (cycle %d, sample %d) to beat %d, "
+                "after its last pulse, and %d of those beats pass over the threshold"
+                % (antenna, first, result.outputs[first][1], spans[0]["index"], last, len(passed)))
+
+    back = [p for p in core.projections if p.window * WINDOW + WINDOW > cleared["slot"] and p.reference == antenna]
+    case.expect(back and armed(core, 0, back[0].window) == list(range(ANTENNAS)),
+                "after the bit is cleared in slot %d, antenna %d's peak in window %d is the reference and every "
+                "antenna arms its coefficient" % (clear_slot, antenna, back[0].window if back else -1))
+
+    # The bench measures the leak on the antenna beats while antenna 5 passes its input, and on
+    # those that no coefficient armed with the bit set has reached.
+    outside = outside_beams(core, set5.number)
+    ratios = []
+    for projection in core.projections:
+        if projection.window in dropped:
+            applied = [0j if k == antenna else complex(*projection.c[k]) for k in range(ANTENNAS)]
+            leaked, whole = leak_ratio(outside, applied)
+            ratios.append(leaked / whole)
+    first_dropped = min(arm["slot"] for arm in core.arms if arm["rule"] == "bypass")
+    reached = min(info["output"] for info in result.samples.values() if info["slot"] + DELAY >= first_dropped)
+    clear_end = max(number for number, (_, cycle, _) in enumerate(result.outputs) if cycle < reached)
+    case.leak = {"set": set5.number, "bypassed": (first, last + 1), "clear": (0, clear_end + 1)}
+    figures = leak_figures(case)
+    case.expect(len(ratios) == len(dropped),
+                "null leak of the seven armed coefficients per projection: worst %.2f dB, mean %.2f dB over %d "
+                "projections" % (decibels(max(ratios)), decibels(sum(ratios) / len(ratios)), len(ratios)))
+    case.expect(figures["bypassed"][0] > figures["clear"][0] + 20,
+                "null leak of the correction per antenna beat, as the bench measures it: %.2f dB over beats %d to "
+                "%d, worst beat %.2f dB; %.2f dB over beats 0 to %d, before the bit is set"
+                % (figures["bypassed"][0], first, last, figures["bypassed"][1], figures["clear"][0], clear_end))
+    return case
+
+
+def run_bypass_backpressure():
+    case = Case("bypass_backpressure", 14, "B1 (held copy of the bypass bits under backpressure)")
+    rng = case.rng
+    set5 = BeamSet(5, SET_A)
+    wide, _, _ = pulses()
+    head = configuration([set5], wide)
+    window_pad(head)
+    layout = Layout(head)
+    start = len(head) + 1
+    antenna = 3
+    lane = antenna >> 1
+    bit = 1 << (antenna & 1)
+    everyone = list(range(ANTENNAS))
+    others = [k for k in everyone if k != antenna]
+
+    # four windows twelve apart, each with a write near its deciding token
+    first = start // WINDOW + 4
+    windows = [first + 12 * number for number in range(4)]
+    full, late, deciding, before = windows
+    writes = [(full * WINDOW + 9, bit), ((full + 6) * WINDOW + 3, 0), (late * WINDOW + 9, bit),
+              (deciding * WINDOW + 8, 0), (before * WINDOW + 7, bit), ((before + 6) * WINDOW + 3, 0)]
+    for slot, bits in writes:
+        layout.put(slot, bypass_packet(lane, bits))
+
+    # a peak of antenna 3 in each, a smaller one elsewhere in the last two, and traffic between them
+    peaks = [(window, 3, antenna, 15000) for window in windows]
+    peaks += [(deciding, 1, 0, 12500), (before, 1, 6, 12500)]
+    peaks += [(window + 7, 2, rng.choice(others), rng.uniform(12000, 15000)) for window in windows]
+    count = layout.sample((before + 10) * WINDOW + 2) + 60
+    case.place(crest_signal(rng, layout, set5, count, peaks))
+
+    # credits withhold token 8w+9 of the second window, and token 8w+8 of the last two
+    gaps = [hold_after(case, late * WINDOW + 8, 80), hold_after(case, deciding * WINDOW + 7, 80),
+            hold_after(case, before * WINDOW + 7, 80)]
+    result = case.simulate()
+    core = result.core
+
+    cycles = {token["slot"]: token["cycle"] for token in result.tokens}
+    case.expect(cycles[full * WINDOW + 9] - cycles[full * WINDOW + 8] == SLOT_CYCLES,
+                "window %d: the bit is set in slot 8w+9 at full rate, %d cycles after the deciding token"
+                % (full, SLOT_CYCLES))
+    case.expect(cycles[late * WINDOW + 9] - cycles[late * WINDOW + 8] == gaps[0] > RECORD_DELAYS[1],
+                "window %d: the bit is set in slot 8w+9, whose token credits withhold for %d cycles"
+                % (late, gaps[0]))
+    case.expect(cycles[deciding * WINDOW + 8] - cycles[deciding * WINDOW + 7] == gaps[1] > RECORD_DELAYS[1],
+                "window %d: the bit is cleared in the deciding slot 8w+8, whose token is withheld for %d cycles"
+                % (deciding, gaps[1]))
+    case.expect(cycles[before * WINDOW + 8] - cycles[before * WINDOW + 7] == gaps[2] > RECORD_DELAYS[1],
+                "window %d: the bit is set in slot 8w+7, and the deciding token is withheld for %d cycles"
+                % (before, gaps[2]))
+
+    def outcome(core, window):
+        return window_outcome(core, 0, window)
+
+    case.expect(all(outcome(core, window) == ([], antenna, [antenna], others) for window in (full, late)),
+                "in windows %d and %d the records keep antenna %d's peak as the reference, and arming drops its "
+                "coefficient alone" % (full, late, antenna))
+    case.expect(outcome(core, deciding) == ([antenna], 0, [], everyone),
+                "in window %d antenna %d's record has no hit, antenna 0 is the reference, and all eight arm"
+                % (deciding, antenna))
+    case.expect(outcome(core, before) == ([antenna], 6, [antenna], others),
+                "in window %d antenna %d's record has no hit, antenna 6 is the reference, and antenna %d is dropped"
+                % (before, antenna, antenna))
+
+    changed = []
+    for delay in RECORD_DELAYS:
+        other = variant_result(case, record_time_core(core.bypass_writes, delay))
+        differ = [window for window in windows if outcome(other.core, window) != outcome(core, window)]
+        changed.append((differ, differing_beats(result, other)))
+    case.expect(all(differ == [full, deciding] and beats > 0 for differ, beats in changed),
+                "with the register read at record time, %d to %d cycles after the deciding token, instead of the "
+                "held copy, the writes of slots 8w+9 and 8w+8 would reach the records of windows %d and %d, the "
+                "withheld one of window %d would not, and %d antenna beats would differ: windows %d and %d, whose "
+                "writes differ only in how long credits withhold the token, would no longer agree"
+                % (RECORD_DELAYS[0], RECORD_DELAYS[1], full, deciding, late, changed[0][1], full, late))
+    other = variant_result(case, CopyAfterWrite)
+    differ = [window for window in windows if outcome(other.core, window) != outcome(core, window)]
+    case.expect(differ == [deciding] and differing_beats(result, other) > 0,
+                "a held copy taken after the deciding slot's write would change window %d alone (%d antenna beats)"
+                % (deciding, differing_beats(result, other)))
+    case.expect(core.drops == [0] * ANTENNAS, "no coefficient is dropped for want of a generator")
+    return case
+
+
+def run_bypass_slots():
+    case = Case("bypass_slots", 15, "B7 (writes in the deciding slot 8w+8 and in the arming slot 8w+28)")
+    rng = case.rng
+    set5 = BeamSet(5, SET_A)
+    wide, _, _ = pulses()
+    head = configuration([set5], wide)
+    window_pad(head)
+    layout = Layout(head)
+    start = len(head) + 1
+    antenna = 6
+    lane = antenna >> 1
+    bit = 1 << (antenna & 1)
+    everyone = list(range(ANTENNAS))
+    others = [k for k in everyone if k != antenna]
+
+    first = start // WINDOW + 4
+    set_deciding, clear_deciding, set_arming, clear_arming = [first + 12 * number for number in range(4)]
+    layout.put(set_deciding * WINDOW + 8, bypass_packet(lane, bit))
+    layout.put(clear_deciding * WINDOW + 8, bypass_packet(lane, 0))
+    layout.put(set_arming * WINDOW + ARM, bypass_packet(lane, bit))
+    layout.put(clear_arming * WINDOW + ARM, bypass_packet(lane, 0))
+
+    peaks = [(set_deciding, 3, antenna, 15000), (set_deciding + 1, 2, 1, 12500), (set_deciding + 1, 5, antenna, 15000),
+             (clear_deciding, 2, 2, 12500), (clear_deciding, 5, antenna, 15000),
+             (clear_deciding + 1, 3, antenna, 15000), (set_arming, 3, 0, 13000), (set_arming + 1, 3, antenna, 15000),
+             (clear_arming, 3, 4, 13000), (clear_arming + 1, 2, 5, 12500), (clear_arming + 1, 5, antenna, 15000)]
+    count = layout.sample((clear_arming + 10) * WINDOW + 2) + 60
+    case.place(crest_signal(rng, layout, set5, count, peaks))
+    result = case.simulate()
+    core = result.core
+
+    def outcome(core, window):
+        hidden, reference, dropped, taken = window_outcome(core, 0, window)
+        return hidden, reference == antenna, dropped, taken
+
+    case.expect(outcome(core, set_deciding) == ([], True, [antenna], others)
+                and outcome(core, set_deciding + 1) == ([antenna], False, [antenna], others),
+                "set in deciding slot %d: window %d keeps antenna %d's peak and drops its coefficient, window %d "
+                "hides the peak" % (set_deciding * WINDOW + 8, set_deciding, antenna, set_deciding + 1))
+    case.expect(outcome(core, clear_deciding) == ([antenna], False, [], everyone)
+                and outcome(core, clear_deciding + 1) == ([], True, [], everyone),
+                "cleared in deciding slot %d: window %d still hides antenna %d's peak but arms it, window %d keeps "
+                "the peak" % (clear_deciding * WINDOW + 8, clear_deciding, antenna, clear_deciding + 1))
+    case.expect(outcome(core, set_arming) == ([], False, [], everyone)
+                and outcome(core, set_arming + 1) == ([], True, [antenna], others),
+                "set in arming slot %d: window %d arms antenna %d, window %d keeps its peak as the reference and "
+                "drops its coefficient" % (set_arming * WINDOW + ARM, set_arming, antenna, set_arming + 1))
+    case.expect(outcome(core, clear_arming) == ([], False, [antenna], others)
+                and outcome(core, clear_arming + 1) == ([antenna], False, [], everyone),
+                "cleared in arming slot %d: window %d drops antenna %d's coefficient, window %d hides its peak and "
+                "arms it" % (clear_arming * WINDOW + ARM, clear_arming, antenna, clear_arming + 1))
+    case.expect(core.drops == [0] * ANTENNAS, "no coefficient is dropped for want of a generator")
+
+    windows = [set_deciding, set_deciding + 1, clear_deciding, clear_deciding + 1, set_arming, set_arming + 1,
+               clear_arming, clear_arming + 1]
+    for name, core_class, changed in (("a held copy taken after the deciding slot's write", CopyAfterWrite,
+                                       [set_deciding, clear_deciding]),
+                                      ("arming that counts the arming slot's write", ArmingAfterWrite,
+                                       [set_arming, clear_arming])):
+        other = variant_result(case, core_class)
+        differ = [window for window in windows if outcome(other.core, window) != outcome(core, window)]
+        case.expect(differ == changed and differing_beats(result, other) > 0,
+                    "%s would change windows %s (%d antenna beats)"
+                    % (name, " and ".join(str(window) for window in differ), differing_beats(result, other)))
+    return case
+
+
+def run_bypass_registers():
+    case = Case("bypass_registers", 16, "B8 (writes above address 3 ignored), B9 (broadcast write)")
+    rng = case.rng
+    set5 = BeamSet(5, SET_A)
+    wide, _, _ = pulses()
+    head = configuration([set5], wide)
+    window_pad(head)
+    layout = Layout(head)
+    start = len(head) + 1
+    everyone = list(range(ANTENNAS))
+    even = [0, 2, 4, 6]
+    odd = [1, 3, 5, 7]
+
+    lane_write, broadcast, ignored = [start // WINDOW + 4 + 12 * number for number in range(3)]
+    layout.put(lane_write * WINDOW - 6, bypass_packet(2, 2))
+    layout.put(broadcast * WINDOW - 6, bypass_packet(0, 1, broadcast=True))
+
+    # Every word above address 3 holds 3, which as a threshold, a pulse select or the bypass bits
+    # would change the output.
+    above = [packet(2, 3, [0, 3], broadcast=True), packet(2, 4, [3], lane=0), packet(2, 4, [3, 3, 3, 3], lane=1),
+             packet(2, 0x83, [3], lane=3)]
+    slot = ignored * WINDOW - 20
+    for beats in above:
+        layout.put(slot + len(beats) - 1, beats)
+        slot += len(beats) + 1
+
+    peaks = [(lane_write, 3, 5, 15000), (broadcast, 3, 5, 15000), (broadcast + 6, 2, 7, 12500),
+             (broadcast + 6, 5, 2, 15000)]
+    peaks += [(ignored + 1 + 5 * number, 3, number, 14000) for number in range(ANTENNAS)]
+    last = max(window for window, _, _, _ in peaks)
+    count = layout.sample((last + 10) * WINDOW + 2) + 40
+    case.place(crest_signal(rng, layout, set5, count, peaks))
+    result = case.simulate()
+    core = result.core
+
+    hidden, _, dropped, taken = window_outcome(core, 0, lane_write)
+    case.expect(hidden == [5] and dropped == [5] and taken == [k for k in everyone if k != 5],
+                "a write to lane 2 alone hides antenna 5's peak in window %d and drops its coefficient" % lane_write)
+    outcomes = [window_outcome(core, 0, window) for window in (broadcast, broadcast + 6)]
+    case.expect(all(set(hidden) <= set(even) and dropped == even and taken == odd
+                    for hidden, _, dropped, taken in outcomes)
+                and outcomes[0][1] == 5 and 2 in outcomes[1][0],
+                "the broadcast write of bit 0 bypasses antennas 0, 2, 4 and 6 in every lane and gives antenna 5 "
+                "back: window %d takes antenna 5's peak as the reference, window %d hides antenna 2's, and both arm "
+                "antennas 1, 3, 5 and 7 alone" % (broadcast, broadcast + 6))
+    addresses = sorted(write["address"] for write in core.ignored_writes)
+    case.expect(addresses == [4] * 6 + [5, 6, 7, 0x83],
+                "writes to lane-register addresses 4 (a word after address 3 in every lane, and one alone), 5, 6, 7 "
+                "and 0x83 are ignored, %d writes in all" % len(addresses))
+    later = [window_outcome(core, 0, ignored + 1 + 5 * number) for number in everyone]
+    case.expect(all(outcome == ([], number, [], everyone) for number, outcome in enumerate(later))
+                and all(peak.threshold == 10000 for peak in core.peaks if peak.window > ignored)
+                and all(arm["pulse"].select == 1 for arm in core.arms if arm["window"] > ignored),
+                "after them a peak on each antenna in turn is the reference and is armed on all eight, with "
+                "threshold 10000 and pulse 1 as before")
+    case.expect(core.drops == [0] * ANTENNAS, "no coefficient is dropped for want of a generator")
+    return case
+
+
+def run_bypass_reset():
+    case = Case("bypass_reset", 17, "B6 (first access after reset), B10 (reset clears the bypass)")
+    rng = case.rng
+    set5 = BeamSet(5, SET_A)
+    wide, _, _ = pulses()
+    head = configuration([set5], wide)
+    window_pad(head)
+    layout = Layout(head)
+    start = len(head) + 1
+
+    # antenna 2 bypassed, then a reset while its bit is set
+    bypassed = start // WINDOW + 4
+    layout.put(bypassed * WINDOW - 6, bypass_packet(1, 1))
+    peaks = [(bypassed + 1, 3, 2, 15000), (bypassed + 7, 3, 2, 15000), (bypassed + 7, 6, 4, 12500)]
+    count = layout.sample((bypassed + 12) * WINDOW) + 1
+    end = case.place(crest_signal(rng, layout, set5, count, peaks))
+    reset_cycle = case.slot_cycle(end) + 8
+    case.reset(reset_cycle, 3)
+
+    # The first word after the reset is a header, and its bypass data word for lane 3 follows in
+    # slot 2. Window 0's peak in slot 7 is the first that the held copy can hide.
+    first_packet = bypass_packet(3, 1)
+    layout = Layout(first_packet + register_packets([10000] * ANTENNAS, 1))
+    peaks = [(0, 7, 6, 15000), (2, 4, 6, 15000), (2, 6, 3, 12000), (11, 3, 2, 15000), (18, 3, 6, 15000),
+             (18, 5, 0, 12500)]
+    count = layout.sample(24 * WINDOW)
+    case.place(crest_signal(rng, layout, set5, count, peaks), waiting=True)
+    result = case.simulate()
+    core = result.core
+
+    state = core.reset_states[0]
+    hidden = [peak.window for peak in core.bypassed_peaks if peak.segment == 0 and peak.antenna == 2]
+    case.expect(state["bypass"] == [0, 0, 1, 0, 0, 0, 0, 0] and hidden == [bypassed + 1, bypassed + 7]
+                and bypass_arms(core, 0, bypassed + 7) == [2],
+                "before the reset antenna 2 is bypassed: its peaks in windows %d and %d have no hit and its "
+                "coefficient is dropped" % (bypassed + 1, bypassed + 7))
+    case.expect(state["pulses"] > 0 and state["delayed_samples"] > 0,
+                "rst_n falls in cycle %d, with the bit still set, %d pulses playing and %d samples in the delay line"
+                % (reset_cycle, state["pulses"], state["delayed_samples"]))
+
+    starts = dict(result.enable_cycles)
+    header = case.beats.index(first_packet[0])
+    tokens = [token for token in result.tokens if token["segment"] == 1 and "beat" in token]
+    case.expect(result.accepts[header] == starts.get(1) and tokens[0]["beat"] == header and tokens[0]["slot"] == 1
+                and tokens[1]["beat"] == header + 1 and tokens[1]["slot"] == 2 and tokens[1]["kind"] == "lane",
+                "the header offered while the front end is held is accepted in the first enabled cycle %d and issues "
+                "in slot 1, and its bypass data word for lane 3 follows in slot 2" % starts.get(1))
+    outcomes = [window_outcome(core, 1, window) for window in (0, 2, 11, 18)]
+    case.expect(all(6 in hidden and reference != 6 and dropped == [6]
+                    for hidden, reference, dropped, _ in (outcomes[0], outcomes[1], outcomes[3])),
+                "antenna 6's peaks in windows 0, 2 and 18 after the reset have no hit and its coefficients are dropped")
+    case.expect(outcomes[2][0] == [] and outcomes[2][1] == 2 and 2 in outcomes[2][3],
+                "antenna 2's peak in window 11 after the reset is the reference and is armed, so the reset cleared "
+                "its bit")
+    case.expect(core.drops == [0] * ANTENNAS, "no coefficient is dropped for want of a generator")
+    return case
+
+
 RUNS = [run_workload, run_radio_rate, run_set_change, run_matrix_rewrite, run_backpressure, run_density,
         run_full_scale, run_reset_traffic, run_reset_packet, run_threshold_crest, run_reset_ports,
-        run_table_reset]
+        run_table_reset, run_bypass_traffic, run_bypass_backpressure, run_bypass_slots, run_bypass_registers,
+        run_bypass_reset]
 
 
 # FILES
@@ -1341,6 +1931,16 @@
     write("events.hex", ["%08x%02x%06x" % event for event in events])
     write("expected.hex", ["%02x%08x%064x" % output for output in result.outputs])
 
+    # null leak: each beat's delayed input, the spans and the set's matrices
+    leak = getattr(case, "leak", None)
+    if leak is not None:
+        write("reference.hex", ["%064x" % model.pack_antennas(inputs) for inputs in reference_inputs(case)])
+        matrix = result.core.matrix
+        base = leak["set"] << 4
+        write("leak.hex", ["%08x%08x" % leak["bypassed"], "%08x%08x" % leak["clear"], "%016x" % LEAK_FLOOR]
+              + ["%016x" % matrix["P"][base + word] for word in range(16)]
+              + ["%016x" % matrix["W"][base + word] for word in range(16)])
+
     core = result.core
     infos = samples_of(result)
     spans = latencies(result)
@@ -1364,6 +1964,17 @@
             len(result.outputs), result.outputs[0][1], result.outputs[-1][1]),
         "cycles per sample %.3f" % ((accepts[-1] - accepts[0]) / (len(accepts) - 1)),
         "latency %d to %d cycles" % (min(spans), max(spans)),
+    ]
+    if core.bypass_writes or core.ignored_writes:
+        lines += [
+            "bypass writes %d, peaks without a hit %d, coefficients dropped by bypass per antenna %s" % (
+                len(core.bypass_writes), len(core.bypassed_peaks), " ".join(str(d) for d in core.bypass_drops)),
+            "lane-register writes ignored %d" % len(core.ignored_writes),
+        ]
+    if leak is not None:
+        lines.append("null leak files reference.hex and leak.hex: beats %d to %d bypassed, %d to %d clear" % (
+            leak["bypassed"][0], leak["bypassed"][1] - 1, leak["clear"][0], leak["clear"][1] - 1))
+    lines += [
         "",
         "scenario",
     ] + ["  %s" % fact for fact in case.facts]
@@ -1373,6 +1984,10 @@
 
 
 def main(names):
+    global CASES
+    if names[:1] == ["--out"]:
+        CASES = names[1]
+        names = names[2:]
     total = 0
     for run in RUNS:
         if names and run.__name__[len("run_"):] not in names:
