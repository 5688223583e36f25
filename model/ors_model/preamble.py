# ----------------------------------------------------------------------------
# preamble.py
# Bit-exact preamble detector model
# ----------------------------------------------------------------------------

HISTORY = 64
PULSE_TAPS = ((59, 63), (51, 55), (31, 35), (23, 27))
SEARCH_SAMPLES = 64
WINDOW_SAMPLES = 960
DATA_SAMPLES = 896
BIT_SAMPLES = 8
HALF_BIT = 4
WEAK_LIMIT = 3
STRONG_LIMIT = 5
MIXED_RATIO = 42
SEPARATION = 3
BLOCK_SAMPLES = 64
FLOOR_RISE = 10
# a preamble's quiet samples: ages 0 to 23 and 37 to 50 (span samples 40 to 63
# and 13 to 26), which must hold less than twice its level above the floor
QUIET_AGES = tuple(range(24)) + tuple(range(37, 51))
# pulse test: 8 x pulse energy above 5 x the earlier span energy above the floor
PULSE_RATIO = 5


# ----------------------------------------------------------------------------
# Magnitude
# ----------------------------------------------------------------------------

def channel_magnitude(real, imag):
    first = abs(real)
    second = abs(imag)
    return max(first, second) + (min(first, second) >> 1)


def magnitude(sample):
    return sum(channel_magnitude(real, imag) for real, imag in sample)


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

class Detector:
    def __init__(self, threshold=0x200, overlap_fraction=0x80, enable=True):
        self.threshold = threshold
        self.overlap_fraction = overlap_fraction
        self.enable = enable
        self.index = -1
        self.score = 0

        # correlator
        self.history = [0] * HISTORY
        self.pulse_sum = 0
        self.total_sum = 0

        # span energy at block ends and the noise floor
        self.block_total = 0
        self.earlier_total = 0
        self.noise_floor = 0
        self.floor_valid = False
        self.block_low = 0x3FF
        self.low = 0
        self.refresh = False

        # peak search
        self.searching = False
        self.search_count = 0
        self.search_overlap = False
        self.search_limited = False
        self.candidate_peak = 0
        self.candidate_pulse = 0
        self.candidate_clean = 0
        self.candidate_index = 0
        self.candidate_strict = False
        self.since_candidate = -1
        # runner-up scores of the search, before and after the candidate
        self.before_peak = 0
        self.after_peak = 0

        # open window
        self.window_open = False
        self.window_position = 0
        self.window_level = 0
        self.window_peak = 0
        self.window_limit = 0
        self.window_corrected = 0
        self.window_overlap = False
        self.window_absorbed = False
        self.first_half = 0
        self.second_half = 0
        self.bit_complete = False

    def step(self, sample):
        """Process one sample; return a detection dict or None."""
        self.index += 1
        history = self.history
        value = magnitude(sample)
        previous_total = self.total_sum
        self.block_low = min(self.block_low, value)

        # running sums, taps read before the shift
        for entering, leaving in PULSE_TAPS:
            self.pulse_sum += history[entering] - history[leaving]
        self.total_sum += value - history[HISTORY - 1]
        history.insert(0, value)
        history.pop()

        # window position and half-bit sums; a closing window hands the energy
        # of its last span to the guard, which then follows the rising energy
        # up to the next block end, since the window's residual reduced the
        # data of other replies in the blocks before
        fix = False
        if self.window_open:
            self.window_position += 1
            if self.window_position >= WINDOW_SAMPLES:
                self.window_open = False
                self.block_total = max(self.block_total, previous_total)
                self.earlier_total = max(self.earlier_total, self.block_total)
                self.refresh = True
        if self.refresh and not self.window_open:
            self.earlier_total = max(self.earlier_total, previous_total)
        if self.window_open and self.window_position < DATA_SAMPLES:
            phase = self.window_position % BIT_SAMPLES
            if phase == 0:
                self.first_half = value
                self.second_half = 0
                self.bit_complete = True
            elif phase < HALF_BIT:
                self.first_half += value
            else:
                self.second_half += value
            fix = phase == BIT_SAMPLES - 1 and self.bit_complete

        # residual of the stronger half, down to the noise floor
        if fix:
            if self.first_half > self.second_half:
                stronger, weaker, ages = self.first_half, self.second_half, range(HALF_BIT, BIT_SAMPLES)
            else:
                stronger, weaker, ages = self.second_half, self.first_half, range(HALF_BIT)
            level = self.window_level
            floor = self.steady() >> 6
            if weaker < WEAK_LIMIT * level and stronger < STRONG_LIMIT * level:
                for age in ages:
                    removed = min(max(0, history[age] - floor), level)
                    history[age] -= removed
                    self.total_sum -= removed

        # correlation score
        score = 4 * self.pulse_sum - self.total_sum
        self.score = score

        # search end and confirmation
        detection = None
        self.since_candidate = min(self.since_candidate + 1, 127)
        if not self.enable:
            self.searching = False
        if self.searching:
            self.search_count += 1
            if self.search_count == SEARCH_SAMPLES:
                self.searching = False
                limit_pass = not self.search_limited or self.candidate_peak > self.overlap_limit()
                if limit_pass:
                    detection = self.confirm()
            elif score > self.candidate_peak:
                if self.since_candidate >= SEPARATION and self.candidate_peak > self.before_peak:
                    self.before_peak = self.candidate_peak
                self.after_peak = 0
                self.take_candidate(score)
            elif self.since_candidate >= SEPARATION and score > self.after_peak:
                self.after_peak = score

        # threshold crossing, none while an overlap window is open, and above
        # the energy guard, or outside every window with a preamble's shape or
        # pulse energy
        blocked = self.window_open and self.window_overlap
        if (self.enable and not self.searching and not blocked and score > self.threshold
                and (score > self.energy_guard(previous_total) or
                     (not self.window_open and (self.preamble_shape() or
                                                self.pulse_energy(previous_total))))):
            self.searching = True
            self.search_count = 0
            self.search_overlap = self.window_open
            self.search_limited = self.window_open
            self.before_peak = 0
            self.after_peak = 0
            self.take_candidate(score)

        # block end: span energy, noise floor and the block's lowest magnitude
        if self.index % BLOCK_SAMPLES == BLOCK_SAMPLES - 1:
            self.low = self.block_low
            self.block_low = 0x3FF
            uncorrected = (self.window_open and
                           self.window_position < self.window_corrected + HISTORY - 1)
            if self.refresh and not self.window_open:
                self.block_total = max(self.block_total, self.total_sum)
                self.earlier_total = self.block_total
            else:
                self.earlier_total = self.block_total
                self.block_total = 0 if uncorrected else self.total_sum
            self.refresh = False
            if not self.floor_valid or self.total_sum < self.noise_floor:
                self.noise_floor = self.total_sum
                self.floor_valid = True
            else:
                self.noise_floor += ((self.total_sum - self.noise_floor) >> FLOOR_RISE) + 1
        return detection

    def steady(self):
        """Span energy that scores nothing: the noise floor, or a steady level such as a
        tone, which keeps every sample of the last block at or above its lowest magnitude."""
        return max(self.noise_floor, BLOCK_SAMPLES * self.low)

    def energy_guard(self, previous_total):
        """Score that data of replies already in the span can reach."""
        excess = max(0, self.earlier_total - self.steady())
        drop = max(0, self.earlier_total - previous_total)
        if self.window_open:
            return 2 * excess + 2 * drop
        return excess + (excess >> 2) + 2 * drop

    def preamble_shape(self):
        """The span holds a preamble and little else: its quiet samples hold less than
        twice its level above the floor, and each pulse pair holds a quarter of its
        pulse energy above the floor."""
        history = self.history
        steady = self.steady()
        floor = steady >> 6
        pulse = max(0, self.pulse_sum - (steady >> 2))
        level = pulse >> 4
        quiet = sum(history[age] for age in QUIET_AGES) - len(QUIET_AGES) * floor
        later = sum(history[24:28]) + sum(history[32:36]) - (steady >> 3)
        earlier = sum(history[52:56]) + sum(history[60:64]) - (steady >> 3)
        return quiet < 2 * level and 4 * later >= pulse and 4 * earlier >= pulse

    def pulse_energy(self, previous_total):
        """The pulse slots hold more energy than data of the earlier span can put into
        them, and the span energy has not dropped by more than a quarter of it."""
        steady = self.steady()
        pulse = max(0, self.pulse_sum - (steady >> 2))
        excess = max(0, self.earlier_total - steady)
        drop = max(0, self.earlier_total - previous_total)
        return 8 * pulse > PULSE_RATIO * excess and 4 * drop <= excess

    def take_candidate(self, score):
        self.candidate_peak = score
        self.since_candidate = -1
        self.candidate_pulse = self.pulse_sum
        self.candidate_clean = max(0, self.pulse_sum - (self.steady() >> 2)) >> 4
        self.candidate_index = self.index
        # a span that reaches uncorrected data needs a stronger peak
        self.candidate_strict = (self.window_open and
                                 self.window_position < self.window_corrected + HISTORY - 1)

    def overlap_limit(self):
        if self.candidate_strict or self.window_absorbed:
            return self.window_peak + (self.window_peak >> 1)
        return self.window_limit

    def confirm(self):
        lag = self.index - (self.candidate_index + 1)
        self.window_open = True
        self.window_position = lag
        self.window_level = self.candidate_pulse >> 4
        self.window_peak = self.candidate_peak
        self.window_limit = (self.candidate_peak * self.overlap_fraction) >> 8
        self.window_corrected = (lag + BIT_SAMPLES) & ~(BIT_SAMPLES - 1)
        self.window_overlap = self.search_overlap
        # A runner-up of the search four or more samples from the peak, above half
        # of it before the peak or above three quarters after it, or quiet slots
        # above 3/8 of the pulse slots less the noise floor, show a second reply
        # absorbed by the search.
        self.window_absorbed = (self.before_peak > (self.candidate_peak >> 1) or
                                self.after_peak > self.candidate_peak - (self.candidate_peak >> 2) or
                                self.candidate_peak < MIXED_RATIO * self.candidate_clean)
        # the blocks hold the window's own preamble
        self.block_total = self.earlier_total = 0
        self.bit_complete = False
        return {
            "index": self.index,
            "start": self.candidate_index + 1,
            "peak_index": self.candidate_index,
            "lag": lag,
            "peak": self.candidate_peak,
            "overlap": self.search_overlap,
        }


def detect(samples, threshold=0x200, overlap_fraction=0x80, enable=True):
    detector = Detector(threshold, overlap_fraction, enable)
    detections = []
    for sample in samples:
        found = detector.step(sample)
        if found:
            detections.append(found)
    return detections


# ----------------------------------------------------------------------------
# Unit test streams
# ----------------------------------------------------------------------------

TEST_THRESHOLD = 1024
TEST_FRACTION = 0x80
TEST_NOISE = 0.5
GAP_SAMPLES = 1100
PAIR_QUIET = 2600
PHASES = (0.0, 0.25, 0.5, 0.75)


def amplitude_for(multiple, phase):
    """Per-channel amplitude whose noiseless peak score is multiple x threshold."""
    shape = max(12.0 - 4.0 * phase, 8.0 + 4.0 * phase) / 12.0
    return multiple * TEST_THRESHOLD / (204.0 * shape)


def expected_start(delay):
    """First sample covered by the first data half-bit for at least half its period.

    At exactly one half both samples next to the half-bit's start are returned.
    """
    base = int(delay) + 64
    fraction = delay - int(delay)
    if fraction == 0.5:
        return (base, base + 1)
    return (base + (1 if fraction > 0.5 else 0),)


def scenario_streams(generator):
    """(name, replies, length[, noise[, seed]]) tuples; delays are from the stream start."""
    import random
    import zlib
    from . import modes
    scenarios = []
    for multiple in (1.2, 2, 4, 16):
        for phase in PHASES:
            for offset in (0, 3, 5):
                delay = 100 + offset + phase
                reply = dict(message=modes.random_df17(generator), delay=delay,
                             amplitude=amplitude_for(multiple, phase),
                             phases=modes.random_phases(generator))
                scenarios.append(("isolated %gx phase %g" % (multiple, phase), [reply], GAP_SAMPLES + 200))
    for microseconds in (2, 30, 60, 115):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=100 + 8 * microseconds,
                      amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        scenarios.append(("stronger at %d us" % microseconds, [first, second],
                          100 + 8 * microseconds + GAP_SAMPLES))
    for pair in range(8):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=116,
                      amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        scenarios.append(("stronger at 2 us, pair %d" % pair, [first, second],
                          180 + 896 + PAIR_QUIET))
    for offset in (4, 12, 20, 24, 32):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=100 + offset,
                      amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        scenarios.append(("equal at %d samples" % offset, [first, second],
                          100 + offset + GAP_SAMPLES))
    # a weaker reply refused inside a window, whose data runs on after the window
    # closes, and a reply after that data
    for offset, multiple in ((500, 3.0), (700, 2.2)):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=100 + offset,
                      amplitude=amplitude_for(multiple, 0), phases=modes.random_phases(generator))
        third = dict(message=modes.random_df17(generator), delay=100 + offset + 1000,
                     amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        scenarios.append(("refused at %d, reply after its data" % offset, [first, second, third],
                          100 + offset + 1000 + GAP_SAMPLES))
    # a reply absorbed by the 2 us search, and a third reply inside and after the window
    for offset in (450, 1028):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=116,
                      amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        third = dict(message=modes.random_df17(generator), delay=116 + offset,
                     amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        scenarios.append(("2 us pair, third at %d" % offset, [first, second, third],
                          116 + offset + GAP_SAMPLES))
    for offset in (1, 28, 29):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=100 + offset,
                      amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        scenarios.append(("equal at %d samples" % offset, [first, second],
                          100 + offset + GAP_SAMPLES + 200))
    # a refused reply, and a stronger reply over its data after the window
    for offset, multiple in ((400, 2.2), (480, 2.5)):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(8, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=100 + offset,
                      amplitude=amplitude_for(multiple, 0), phases=modes.random_phases(generator))
        third = dict(message=modes.random_df17(generator), delay=100 + 1150,
                     amplitude=amplitude_for(3.4, 0), phases=modes.random_phases(generator))
        scenarios.append(("refused at %d, reply over its data" % offset, [first, second, third],
                          100 + 1150 + GAP_SAMPLES))
    # stronger noise: a reply after a window, and a lone reply with an equal one
    # inside its window
    for noise, gap in ((3.0, 1300), (2.0, 500)):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(16 if gap > 1000 else 3, 0),
                     phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=100 + gap,
                      amplitude=amplitude_for(5 if gap > 1000 else 3.5, 0),
                      phases=modes.random_phases(generator))
        scenarios.append(("noise %g, second reply %d later" % (noise, gap), [first, second],
                          100 + gap + GAP_SAMPLES, noise))
    # a refused reply whose data runs on after the window, and a reply starting 50 to
    # 110 samples after the window's end, where the energy kept at the window's end
    # decides (drawn from their own seeds)
    for name in ("early:59", "early:140"):
        own = random.Random(zlib.crc32(name.encode()))
        second = 100 + own.randint(264, 700)
        third = 100 + own.randint(1024, 1300)
        replies = [dict(message=modes.random_df17(own), delay=100, amplitude=amplitude_for(8, 0),
                        phases=modes.random_phases(own))]
        for delay, low, high in ((second, 2, 3.5), (third, 3, 8)):
            multiple = own.uniform(low, high)
            replies.append(dict(message=modes.random_df17(own), delay=delay,
                                amplitude=amplitude_for(multiple, 0),
                                phases=modes.random_phases(own)))
        scenarios.append(("refused, reply after the window's end (%s)" % name, replies,
                          third + 1300, TEST_NOISE, own.getrandbits(32)))
    for bit in range(4, 112, 9):
        first = dict(message=modes.random_df17(generator), delay=100,
                     amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        second = dict(message=modes.random_df17(generator), delay=164 + 8 * bit,
                      amplitude=amplitude_for(4, 0), phases=modes.random_phases(generator))
        scenarios.append(("equal at bit %d" % bit, [first, second], 164 + 8 * bit + GAP_SAMPLES))
    return scenarios


# (case, run, group) of the detection cases below, streamed to the unit testbench
UNIT_CASE_GROUPS = (("after refused data", 0, 2), ("after weak data", 0, 2),
                    ("equal within search", 1, 0), ("refused early, later reply", 6, 0),
                    ("lone pair, 1.0 LSB", 10, 4), ("lone pair, 1.5 LSB", 0, 3),
                    ("over refused data", 0, 3), ("third inside absorbed", 0, 0))


def build_test(seed=2026):
    import random
    from . import modes
    generator = random.Random(seed)
    samples = []
    truth = []
    for name, replies, length, *options in scenario_streams(generator):
        noise, seed = (options + [TEST_NOISE, generator.getrandbits(32)])[:2]
        if len(options) > 1:
            # a stream with its own seed starts on a 64-sample block boundary
            samples += modes.make_stream(-len(samples) % 64, [], noise, seed)
        base = len(samples)
        samples += modes.make_stream(length, replies, noise, seed)
        truth.append((name, base, [base + reply["delay"] for reply in replies]))
    # one group of each detection case on which the detector does not meet the
    # requirement (the first failing group of case_check), each from a block boundary
    for name, run, index in UNIT_CASE_GROUPS:
        replies, length, noise, _, _, _ = case_streams(name, run)[index]
        samples += modes.make_stream(-len(samples) % 64, [], noise, 1000 * run + index + 1)
        base = len(samples)
        samples += modes.make_stream(length, replies, noise, 1000 * run + index)
        truth.append(("%s, run %d group %d" % (name, run, index), base,
                      [base + reply["delay"] for reply in replies]))
    # noise only, then full-scale random samples
    samples += modes.make_stream(1500, [], 3.0, generator.getrandbits(32))
    samples += [[(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(4)]
                for _ in range(1500)]
    samples += [[(-128, -128)] * 4] * 300 + [[(0, 0)] * 4] * 200
    return samples, truth


def write_vectors(directory, seed=2026, threshold=TEST_THRESHOLD, fraction=TEST_FRACTION,
                  enable_gaps=False):
    import os
    import random
    from . import modes
    samples, truth = build_test(seed)
    generator = random.Random(seed + 1)
    enables = [1] * len(samples)
    if enable_gaps:
        for _ in range(12):
            start = generator.randrange(len(samples))
            for index in range(start, min(len(samples), start + generator.randint(1, 3000))):
                enables[index] = 0
    detector = Detector(threshold, fraction)
    detections = []
    for sample, enable in zip(samples, enables):
        detector.enable = bool(enable)
        found = detector.step(sample)
        if found:
            detections.append(found)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "preamble_samples.hex"), "w") as handle:
        for sample, enable in zip(samples, enables):
            handle.write("%016x %02x %x\n" % (modes.pack(sample), generator.choice((0, 0, 1, 2, 5)),
                                              enable))
    with open(os.path.join(directory, "preamble_expect.hex"), "w") as handle:
        for found in detections:
            handle.write("%08x %02x %04x %x\n" % (found["index"], found["lag"], found["peak"],
                                                  int(found["overlap"])))
    with open(os.path.join(directory, "preamble_config.hex"), "w") as handle:
        handle.write("%08x %08x %04x %02x\n" % (len(samples), len(detections), threshold, fraction))
    return samples, truth, detections


def measure(seed=7, trials=4):
    """Window-start, single-window, overlap and equal-strength figures."""
    import random
    from . import modes
    generator = random.Random(seed)

    def reply(delay, multiple, phase=0.0):
        return dict(message=modes.random_df17(generator), delay=delay,
                    amplitude=amplitude_for(multiple, phase), phases=modes.random_phases(generator))

    def run(replies, length, noise=TEST_NOISE, threshold=TEST_THRESHOLD):
        stream = modes.make_stream(length, replies, noise, generator.getrandbits(32))
        return detect(stream, threshold, TEST_FRACTION)

    def windows_at(found, starts):
        """(windows at the given starts with their overlap flags, further windows)"""
        at = [(item["start"], item["overlap"]) for item in found if item["start"] in starts]
        return at, sum(item["start"] not in starts for item in found)

    results = {}
    for multiple in (1.2, 2, 4, 16):
        right = single = total = 0
        for phase in (0.0, 0.125, 0.25, 0.375, 0.5, 0.625, 0.75, 0.875):
            for offset in range(trials):
                delay = 100 + offset + phase
                found = run([reply(delay, multiple, phase)], 1300)
                total += 1
                single += len(found) == 1
                right += len(found) >= 1 and found[0]["start"] in expected_start(delay)
        results["isolated %gx" % multiple] = (right, single, total)
    # At 2 us the stronger preamble wins the first search, so one window is expected.
    for microseconds in (2, 30, 60, 115):
        later = 164 + 8 * microseconds
        expected = 1 if microseconds == 2 else 2
        pairs = 6 * trials if microseconds == 2 else 5 * trials
        right = extra = 0
        for _ in range(pairs):
            found = run([reply(100, 4), reply(100 + 8 * microseconds, 8)], 1300 + 8 * microseconds)
            if expected == 1:
                right += len(found) >= 1 and found[0]["start"] == later
            else:
                right += (len(found) >= 2 and found[0]["start"] == 164
                          and any(item["start"] == later and item["overlap"] for item in found))
            extra += max(0, len(found) - expected)
        results["stronger at %d us" % microseconds] = (right, extra, pairs)
    opened = total = 0
    for offset in range(1, 33):
        for _ in range(trials // 4):
            found = run([reply(100, 4), reply(100 + offset, 4)], 1300 + offset)
            total += 1
            opened += len(found) > 1
    results["equal within search"] = (opened, total)
    for name, delays in (("equal strength", [164 + 8 * bit for bit in range(112)
                                             for _ in range(trials // 2)]),
                         ("equal any offset", range(164, 164 + 896, 3))):
        opened = extra = 0
        for delay in delays:
            found = run([reply(100, 4), reply(delay, 4)], delay + 1100)
            opened += any(item["start"] == delay + 64 for item in found)
            extra += sum(item["start"] not in (164, delay + 64) for item in found)
        results[name] = (opened, extra, len(delays))
    # a weaker reply refused inside a window, then a strong reply after its data
    right = extra = 0
    pairs = 6 * trials
    for _ in range(pairs):
        second = 100 + generator.randint(264, 944)
        third = second + generator.randint(980, 1020)
        found = run([reply(100, 8), reply(second, generator.uniform(2, 3.5)), reply(third, 8)],
                    third + 3000)
        right += [(item["start"], item["overlap"]) for item in found] == [(164, False),
                                                                           (third + 64, False)]
        extra += sum(item["start"] not in (164, third + 64) for item in found)
    results["refused, later reply"] = (right, extra, pairs)
    # a 4x reply absorbed by the 2 us search of an 8x one, and a third 8x reply
    for name, low, high, overlap in (("inside", 300, 600, True), ("after", 1024, 1032, False)):
        right = extra = 0
        for _ in range(6 * trials):
            third = 116 + generator.randint(low, high)
            found = run([reply(100, 4), reply(116, 8), reply(third, 8)], third + 1300)
            right += any(item["start"] == third + 64 and item["overlap"] == overlap
                         for item in found)
            extra += sum(item["start"] not in (180, third + 64) for item in found)
        results["2 us, third %s" % name] = (right, extra, 6 * trials)
    # Multiples of 1,024 scaled by 1/2 stand for multiples of the reset threshold 512.
    # A reply after a window that closed on 1.5 LSB of noise
    right = extra = 0
    for _ in range(6 * trials):
        later = 100 + generator.randint(1100, 1900)
        found = run([reply(100, 8), reply(later, generator.uniform(2, 3.5))], later + 1300,
                    1.5, 512)
        at, further = windows_at(found, (164, later + 64))
        right += at == [(164, False), (later + 64, False)]
        extra += further
    results["after a window, 1.5 LSB"] = (right, extra, 6 * trials)
    # A refused reply, and a stronger reply over its data after the window
    right = extra = 0
    for _ in range(6 * trials):
        second = 100 + generator.randint(300, 500)
        third = 100 + generator.randint(1100, 1220)
        found = run([reply(100, 8), reply(second, generator.uniform(2, 2.5)),
                     reply(third, generator.uniform(3, 3.8))], third + 1300)
        at, further = windows_at(found, (164, third + 64))
        right += at == [(164, False), (third + 64, False)]
        extra += further
    results["refused, reply over its data"] = (right, extra, 6 * trials)
    # A lone reply at 2x to 4x of 512 and one 1.0 to 1.3 times as strong inside its window
    for noise in (1.0, 1.5):
        right = extra = 0
        for _ in range(6 * trials):
            multiple = generator.uniform(1, 2)
            second = 100 + generator.randint(300, 700)
            found = run([reply(100, multiple), reply(second, multiple * generator.uniform(1.0, 1.3))],
                        second + 1300, noise, 512)
            at, further = windows_at(found, (164, second + 64))
            right += (second + 64, True) in at
            extra += further
        results["lone pair, %g LSB" % noise] = (right, extra, 6 * trials)
    # A lone reply at 3.5x of 512 whose window refuses one 1.1 times as strong
    extra = 0
    for _ in range(6 * trials):
        second = 100 + generator.randint(300, 360)
        found = run([reply(100, 1.75), reply(second, 1.75 * 1.1)], second + 1300, 1.0, 512)
        extra += windows_at(found, (164, second + 64))[1]
    results["refused equal, 1.0 LSB"] = (extra, 6 * trials)
    # A reply at 2.8x to 2.9x refused early in the window, then a reply after its data
    right = extra = 0
    for _ in range(6 * trials):
        second = 100 + generator.randint(380, 492)
        third = second + generator.randint(980, 1020)
        found = run([reply(100, 8), reply(second, generator.uniform(2.8, 2.9)), reply(third, 8)],
                    third + 1300)
        at, further = windows_at(found, (164, third + 64))
        right += at == [(164, False), (third + 64, False)]
        extra += further
    results["refused early, later reply"] = (right, extra, 6 * trials)
    # A refused reply, and a reply at 3x to 8x starting 64 to 340 samples after the
    # window's end, over the refused reply's data
    right = extra = 0
    for _ in range(6 * trials):
        second = 100 + generator.randint(264, 700)
        third = 164 + WINDOW_SAMPLES + generator.randint(64, 340)
        found = run([reply(100, 8), reply(second, generator.uniform(2, 3.5)),
                     reply(third, generator.uniform(3, 8))], third + 1300)
        at, further = windows_at(found, (164, third + 64))
        right += at == [(164, False), (third + 64, False)]
        extra += further
    results["refused, reply after the window's end"] = (right, extra, 6 * trials)
    return results


# ----------------------------------------------------------------------------
# Detection requirements on streams of replies
# ----------------------------------------------------------------------------

# Each case is a group of replies in a stream of its own. A reply "at s" has its
# preamble at s to s + 63 and its data at s + 64 to s + 959, so its own window
# starts at s + 64. The cases state what the interface specification requires
# (Window Processing): a window for each reply, a preamble outside every window
# judged by the threshold alone, one inside a window by the overlap fraction, and
# no window where no reply starts.

CASE_RUNS = 6


def case_streams(name, run):
    """(replies, length, noise, threshold, required windows, allowed starts) of one run."""
    import random
    import zlib
    from . import modes
    generator = random.Random(zlib.crc32(("%s:%d" % (name, run)).encode()))

    def reply(delay, multiple, threshold=TEST_THRESHOLD):
        return dict(message=modes.random_df17(generator), delay=delay,
                    amplitude=amplitude_for(multiple * threshold / TEST_THRESHOLD, 0.0),
                    phases=modes.random_phases(generator))

    cases = []
    if name.startswith("after refused data"):
        # a reply refused inside a window, its data running on after the window,
        # and a reply starting 4 to 128 samples after that data; on 1.0 and 1.5
        # LSB with the registers at reset
        noise = {"1.0 LSB": 1.0, "1.5 LSB": 1.5}.get(name[-7:], TEST_NOISE)
        threshold = TEST_THRESHOLD if noise == TEST_NOISE else 512
        for _ in range(8):
            first = 100
            second = first + generator.randint(500, 880)
            third = second + 960 + generator.randint(4, 128)
            replies = [reply(first, 8, threshold), reply(second, generator.uniform(2, 3.5), threshold),
                       reply(third, generator.uniform(1.5, 4), threshold)]
            cases.append((replies, third + 1300, noise, threshold,
                          [(third + 64, False)], (first + 64, second + 64, third + 64)))
    elif name == "after weak data":
        # a reply too weak for a window, and a reply 4 to 40 samples after its data
        for _ in range(11):
            first = 100
            second = first + 960 + generator.randint(4, 40)
            replies = [reply(first, generator.uniform(0.9, 0.99)),
                       reply(second, generator.uniform(1.1, 1.3))]
            cases.append((replies, second + 1300, TEST_NOISE, TEST_THRESHOLD,
                          [(second + 64, False)], (first + 64, second + 64)))
    elif name == "equal within search":
        # equal-strength replies 1 to 32 samples apart
        for _ in range(24):
            first = 100
            second = first + generator.randint(1, 32)
            replies = [reply(first, 4), reply(second, 4)]
            cases.append((replies, second + 1300, TEST_NOISE, TEST_THRESHOLD,
                          [], (first + 64, second + 64)))
    elif name in ("refused early, later reply", "refused late, later reply"):
        # a reply refused inside a window, and a reply after its data
        early = name.startswith("refused early")
        for _ in range(4):
            first = 100
            second = first + (492 if early else 846)
            third = second + generator.randint(980, 1020)
            replies = [reply(first, 8), reply(second, 2.9 if early else 2.1), reply(third, 8)]
            cases.append((replies, third + 1300, TEST_NOISE, TEST_THRESHOLD,
                          [(first + 64, False), (third + 64, False)],
                          (first + 64, second + 64, third + 64)))
    elif name.startswith("lone pair"):
        # registers at reset: a lone reply and one 1.0 to 1.3 times as strong
        # inside its window
        noise = 1.0 if name.endswith("1.0 LSB") else 1.5
        for _ in range(8):
            multiple = generator.uniform(2, 4)
            first = 100
            second = first + generator.randint(300, 700)
            replies = [reply(first, multiple, 512),
                       reply(second, multiple * generator.uniform(1.0, 1.3), 512)]
            required = [(first + 64, False), (second + 64, True)] if noise == 1.5 else []
            cases.append((replies, second + 1300, noise, 512, required,
                          (first + 64, second + 64)))
    elif name == "over refused data":
        # a reply refused inside a window, and a reply outside every window over
        # its data
        for _ in range(5):
            first = 100
            second = first + generator.randint(300, 500)
            third = first + generator.randint(1100, 1220)
            replies = [reply(first, 8), reply(second, generator.uniform(2, 2.5)),
                       reply(third, generator.uniform(3, 3.8))]
            cases.append((replies, third + 1300, TEST_NOISE, TEST_THRESHOLD,
                          [(third + 64, False)], (first + 64, second + 64, third + 64)))
    elif name == "third inside absorbed":
        # a reply at 4x, one at 8x 16 samples later, and a third at 8x inside the
        # window
        for _ in range(3):
            first = 100
            second = first + 16
            third = second + generator.randint(300, 600)
            replies = [reply(first, 4), reply(second, 8), reply(third, 8)]
            cases.append((replies, third + 1300, TEST_NOISE, TEST_THRESHOLD,
                          [(second + 64, False), (third + 64, True)],
                          (first + 64, second + 64, third + 64)))
    else:
        raise ValueError(name)
    return cases


# Cases and their runs: where a fault is rare, the case takes more runs.
CASES = (("after refused data", CASE_RUNS), ("after refused data, 1.0 LSB", CASE_RUNS),
         ("after refused data, 1.5 LSB", CASE_RUNS), ("after weak data", CASE_RUNS),
         ("equal within search", CASE_RUNS), ("refused early, later reply", 40),
         ("refused late, later reply", 40), ("lone pair, 1.0 LSB", 40),
         ("lone pair, 1.5 LSB", CASE_RUNS), ("over refused data", CASE_RUNS),
         ("third inside absorbed", CASE_RUNS))


START_TOLERANCE = 2


def near(start, starts):
    """A window within two samples of a reply's own start is that reply's window."""
    return any(abs(start - want) <= START_TOLERANCE for want in starts)


def opens_alone(replies, start, length, noise, threshold, seed):
    """A reply outside every window is required to open one where, in a stream of
    its own with the same noise, its score crosses the threshold."""
    from . import modes
    reply = [reply for reply in replies if reply["delay"] + 64 == start]
    stream = modes.make_stream(length, reply, noise, seed)
    return any(near(item["start"], (start,)) for item in detect(stream, threshold, TEST_FRACTION))


def case_check(name, runs=CASE_RUNS):
    """(groups as required, groups, windows where no reply starts, first failing group)"""
    from . import modes
    right = total = further = 0
    first_miss = None
    for run in range(runs):
        for index, (replies, length, noise, threshold, required, allowed) in enumerate(
                case_streams(name, run)):
            stream = modes.make_stream(length, replies, noise, 1000 * run + index)
            found = [(item["start"], item["overlap"])
                     for item in detect(stream, threshold, TEST_FRACTION)]
            extra = sum(not near(start, allowed) for start, _ in found)
            good = extra == 0 and all(any(near(start, (want,)) and overlap == flag
                                          for start, overlap in found)
                                      for want, flag in required
                                      if flag or opens_alone(replies, want, length, noise,
                                                             threshold, 1000 * run + index))
            total += 1
            right += good
            further += extra
            if not good and first_miss is None:
                first_miss = (run, index, [reply["delay"] for reply in replies], found)
    return right, total, further, first_miss


def detection_cases():
    """Print each case's count; True when every group met its requirement."""
    complete = True
    for name, runs in CASES:
        right, total, further, first_miss = case_check(name, runs)
        status = "pass" if right == total else "MISS"
        print("%-4s %-27s %3d of %3d groups as required, %3d windows where no reply starts" % (
            status, name, right, total, further))
        if first_miss:
            run, index, delays, found = first_miss
            print("     first miss: run %d group %d, replies at %s, windows (start, overlap) %s" % (
                run, index, delays, found))
        complete = complete and right == total
    return complete


if __name__ == "__main__":
    import sys

    if sys.argv[1] == "cases":
        sys.exit(0 if detection_cases() else 1)
    if sys.argv[1] == "measure":
        trials = int(sys.argv[2]) if len(sys.argv) > 2 else 4
        for name, figures in measure(trials=trials).items():
            print("%-20s %s" % (name, " ".join(str(value) for value in figures)))
    else:
        samples, truth, detections = write_vectors(sys.argv[1])
        print("samples %d detections %d" % (len(samples), len(detections)))
        samples, truth, detections = write_vectors(sys.argv[1] + "_alternate", seed=77,
                                                   threshold=700, fraction=0xC0, enable_gaps=True)
        print("alternate: samples %d detections %d" % (len(samples), len(detections)))
