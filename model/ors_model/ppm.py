# ----------------------------------------------------------------------------
# ppm.py
# PPM decoder and test stream builder
# ----------------------------------------------------------------------------

import math

from . import crc

WINDOW_SAMPLES = 960
DECODED_SAMPLES = 896
SAMPLES_PER_BIT = 8
HALF_BIT = 4


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

INPUT_SHIFT = 4
COMPONENT_LIMIT = 255
ENERGY_SHIFT = 4


def component_level(component):
    """Ones' complement magnitude of component >>> 4, saturated to 255."""
    scaled = component >> INPUT_SHIFT
    if scaled < 0:
        scaled = ~scaled
    return min(scaled, COMPONENT_LIMIT)


def magnitude(real, imag):
    first = component_level(real)
    second = component_level(imag)
    return max(first, second) + (min(first, second) >> 1)


def decode(samples):
    """Decode one window of (re, im) 16-bit samples; samples past 896 are ignored."""
    if len(samples) < DECODED_SAMPLES:
        raise ValueError("window shorter than 896 samples")
    candidate = 0
    register = 0
    energy = 0
    difference = 0
    for index in range(DECODED_SAMPLES):
        value = magnitude(*samples[index])
        phase = index % SAMPLES_PER_BIT
        if phase == 0:
            difference = 0
        if phase < HALF_BIT:
            difference += value
        else:
            difference -= value
        energy += value
        if phase == SAMPLES_PER_BIT - 1:
            bit = 1 if difference > 0 else 0
            candidate = ((candidate << 1) | bit) & ((1 << crc.MESSAGE_BITS) - 1)
            register = crc.crc_step(register, bit)
    crc_ok = (register == 0
              and crc.downlink_format(candidate) in crc.VALID_FORMATS
              and candidate != 0)
    return {"cand": candidate, "crc_ok": crc_ok, "energy": energy >> ENERGY_SHIFT}


# ----------------------------------------------------------------------------
# Stream builder
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return max(low, min(high, value))


def pulse_pattern(message, bits):
    """Pulse (1) or quiet (0) per sample for a reply of the given bit count."""
    pattern = []
    for position in range(bits):
        bit = (message >> (bits - 1 - position)) & 1
        first = 1 if bit else 0
        pattern += [first] * HALF_BIT + [1 - first] * HALF_BIT
    return pattern


def build_stream(pattern, amplitude, noise, generator, raw=False,
                 length=WINDOW_SAMPLES, phase=None):
    """Complex samples in decoder input format (raw: 8-bit channel shifted left 4)."""
    if phase is None:
        phase = generator.uniform(0.0, 2.0 * math.pi)
    rotation = complex(math.cos(phase), math.sin(phase))
    samples = []
    for index in range(length):
        level = pattern[index] if index < len(pattern) else 0
        value = amplitude * level * rotation
        if noise:
            value += complex(generator.gauss(0.0, noise), generator.gauss(0.0, noise))
        if raw:
            real = clamp(round(value.real), -128, 127) << 4
            imag = clamp(round(value.imag), -128, 127) << 4
        else:
            real = clamp(round(value.real), -32768, 32767)
            imag = clamp(round(value.imag), -32768, 32767)
        samples.append((real, imag))
    return samples


def reply_stream(message, amplitude, noise, generator, raw=False, bits=crc.MESSAGE_BITS,
                 length=WINDOW_SAMPLES):
    return build_stream(pulse_pattern(message, bits), amplitude, noise, generator,
                        raw=raw, length=length)


# ----------------------------------------------------------------------------
# Unit test vectors
# ----------------------------------------------------------------------------

def tie_stream(message, level):
    """Equal half-bit sums for every bit whose message bit is 0; pulses for ones."""
    samples = []
    for position in range(crc.MESSAGE_BITS):
        bit = (message >> (crc.MESSAGE_BITS - 1 - position)) & 1
        if bit:
            samples += [(level, 0)] * HALF_BIT + [(0, 0)] * HALF_BIT
        else:
            samples += [(level, -level)] * SAMPLES_PER_BIT
    return samples + [(0, 0)] * (WINDOW_SAMPLES - DECODED_SAMPLES)


def test_windows(generator):
    """Windows as (name, samples, gaps, start mode)."""
    windows = []

    def add(name, samples, gap=1, start_mode=0):
        if isinstance(gap, int):
            gaps = [gap - 1] * len(samples)
        else:
            gaps = gap
        windows.append((name, samples, gaps, start_mode))

    def random_gaps(low, high):
        return [generator.randint(low, high) - 1 for _ in range(WINDOW_SAMPLES)]

    # clean replies
    add("clean DF17 stream", reply_stream(crc.random_squitter(generator, 17), 8000, 0, generator))
    add("clean DF18 raw", reply_stream(crc.random_squitter(generator, 18), 90, 0, generator,
                                       raw=True), gap=4, start_mode=1)
    add("clean DF17 full scale", reply_stream(crc.random_squitter(generator), 40000, 0,
                                              generator), gap=2, start_mode=2)

    # noisy replies
    for noise in (1500, 3000, 4500, 6000, 9000):
        add("noisy stream", reply_stream(crc.random_squitter(generator), 9000, noise, generator),
            gap=random_gaps(1, 5), start_mode=generator.randint(0, 2))
    for noise in (10, 20, 35):
        add("noisy raw", reply_stream(crc.random_squitter(generator), 70, noise, generator,
                                      raw=True), gap=generator.choice((1, 2, 3, 4, 8)))

    # weak replies, streams in input LSB x 16
    for level in (512, 256, 128):
        add("weak stream", reply_stream(crc.random_squitter(generator, 18), level, 8, generator),
            gap=generator.choice((1, 2, 3)), start_mode=generator.randint(0, 2))
    for level in (16, 6, 4):
        add("weak raw", reply_stream(crc.random_squitter(generator, 17), level, 0.5, generator,
                                     raw=True), gap=generator.choice((1, 2)),
            start_mode=generator.randint(0, 2))
    example = build_stream(pulse_pattern(0x9200D4CFE3CCD659BAC707662B74, crc.MESSAGE_BITS),
                           536, 8, generator, phase=math.atan2(353, 403))
    add("pulses at (403, 353)", example, start_mode=1)

    # component level limits
    limits = (0, 15, 16, 17, -1, -15, -16, -17, -32, -33, 4079, 4080, 4095, 4096, -4080,
              -4081, -4096, -4097, -4112, -4113, 2047, -2048, 32767, -32768)
    samples = [(generator.choice(limits), generator.choice(limits))
               for _ in range(WINDOW_SAMPLES)]
    add("level limits", samples, gap=random_gaps(1, 2))

    # special cases
    add("all zero", [(0, 0)] * WINDOW_SAMPLES)
    add("noise only stream", build_stream([], 0, 3000, generator), gap=2)
    add("noise only raw", build_stream([], 0, 20, generator, raw=True), start_mode=2)
    add("ties", tie_stream(0, 3000), start_mode=1)
    add("ties with pulses", tie_stream(crc.random_squitter(generator), 2560), gap=3)
    add("56-bit reply", reply_stream(crc.short_reply(generator), 8000, 200, generator,
                                     bits=56), start_mode=2)
    tail = reply_stream(crc.random_squitter(generator), 8000, 0, generator)
    tail = tail[:DECODED_SAMPLES] + [(-32768, -32768)] * (WINDOW_SAMPLES - DECODED_SAMPLES)
    add("full-scale tail ignored", tail)
    add("negative full scale", [(-32768, -32768)] * WINDOW_SAMPLES, gap=2)

    # random samples
    for _ in range(4):
        samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767))
                   for _ in range(WINDOW_SAMPLES)]
        add("random samples", samples, gap=random_gaps(1, 3), start_mode=generator.randint(0, 2))
    return windows


def write_vectors(directory, seed=2026):
    import os
    import random

    generator = random.Random(seed)
    windows = test_windows(generator)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "ppm_samples.hex"), "w") as samples_file, \
         open(os.path.join(directory, "ppm_expect.hex"), "w") as expect_file:
        for name, samples, gaps, start_mode in windows:
            for (real, imag), gap in zip(samples, gaps):
                samples_file.write("%02x%04x%04x\n" % (gap, real & 0xFFFF, imag & 0xFFFF))
            result = decode(samples)
            expect_file.write("%x%x%08x%028x\n" % (start_mode, int(result["crc_ok"]),
                                                   result["energy"], result["cand"]))
    with open(os.path.join(directory, "ppm_count.hex"), "w") as count_file:
        count_file.write("%04x\n" % len(windows))
    return windows


# ----------------------------------------------------------------------------
# Sensitivity measurement
# ----------------------------------------------------------------------------

MEASURE_LEVELS = (2, 3, 4, 6, 8, 10, 12, 16, 20, 24)
MEASURE_WINDOW_LEVELS = (1, 2, 3)
MEASURE_NOISE = 0.5
MEASURE_SPACING = 2400
EXAMPLE_MESSAGE = 0x9200D4CFE3CCD659BAC707662B74
EXAMPLE_PHASES = (40.7, 87.3, -86.9, 115.0)


def measure_stream(replies, seed):
    """Messages of the whole block for isolated replies, registers at reset."""
    from . import modes, top

    length = MEASURE_SPACING * (len(replies) + 1)
    samples = modes.make_stream(length, replies, MEASURE_NOISE, seed)
    plan = top.Model(samples, []).run(top.Timing())
    sent = {reply["delay"] + modes.PREAMBLE_SAMPLES - 1: reply["message"] for reply in replies}
    decoded = sum(1 for peak, message, _ in plan.messages() if sent.get(peak) == message)
    return decoded, len(plan.detections)


def measure(seed=11, replies=32):
    """Decoded replies per level (DF17 and DF18 mixed) and for the example reply."""
    import random

    from . import modes, top

    generator = random.Random(seed)
    results = []
    for level in MEASURE_LEVELS:
        batch = [dict(message=crc.random_squitter(generator, 17 + index % 2),
                      delay=100 + MEASURE_SPACING * index, amplitude=level,
                      phases=modes.random_phases(generator)) for index in range(replies)]
        decoded, windows = measure_stream(batch, generator.getrandbits(32))
        results.append(("A = %d LSB" % level, decoded, windows, replies))
    phases = [math.radians(angle) for angle in EXAMPLE_PHASES]
    batch = [dict(message=EXAMPLE_MESSAGE, delay=100 + MEASURE_SPACING * index, amplitude=16,
                  phases=phases) for index in range(replies)]
    decoded, windows = measure_stream(batch, generator.getrandbits(32))
    results.append(("example", decoded, windows, replies))

    # decoders alone, window opened at the first data sample
    for level in MEASURE_WINDOW_LEVELS:
        decoded = 0
        for index in range(replies):
            message = crc.random_squitter(generator, 17 + index % 2)
            reply = dict(message=message, delay=0, amplitude=level,
                         phases=modes.random_phases(generator))
            samples = modes.make_stream(modes.PREAMBLE_SAMPLES + WINDOW_SAMPLES, [reply],
                                        MEASURE_NOISE, generator.getrandbits(32))
            outcome = top.process_window(samples[modes.PREAMBLE_SAMPLES:], top.Config())
            decoded += outcome["message"] == message
        results.append(("window A = %g" % level, decoded, replies, replies))
    return results


if __name__ == "__main__":
    import sys

    if sys.argv[1] == "measure":
        print("%-12s %8s %8s %8s" % ("level", "decoded", "windows", "replies"))
        for name, decoded, windows, replies in measure():
            print("%-12s %8d %8d %8d" % (name, decoded, windows, replies))
    else:
        for name, samples, gaps, start_mode in write_vectors(sys.argv[1]):
            outcome = decode(samples)
            print("%-24s crc_ok %d energy %6d" % (name, outcome["crc_ok"], outcome["energy"]))
