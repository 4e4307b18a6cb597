"""Bit-exact reference model of corr_top."""

import math

import numpy as np

LAGS = 24
PARTS = 4
NLAGS = PARTS * LAGS
BANK_PIXELS = 256 // LAGS
SEGMENT_CHIPS = 128
SEGMENT_CYCLES = 64

CONFIG_RESET = 0x00627F02
ID_VALUE = (0x434F52 << 8) | LAGS

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
ROTATE_STEPS = 12
VECTOR_STEPS = 9
CORDIC_GAIN = math.prod(math.sqrt(1.0 + 4.0 ** -i) for i in range(ROTATE_STEPS))

PROFILE_MIN = -(1 << 23)
PROFILE_MAX = (1 << 23) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Config:
    def __init__(self, word=CONFIG_RESET):
        self.word = word & 0x00FF7FFF
        self.pixel_segments = (word & 0xFF) + 1
        self.code_segments = ((word >> 8) & 0x7F) + 1
        self.kp_shift = (word >> 16) & 0xF
        self.ki_shift = (word >> 20) & 0xF

    @classmethod
    def make(cls, pixel_segments, code_segments, kp_shift=2, ki_shift=6):
        return cls((pixel_segments - 1)
                   | (code_segments - 1) << 8
                   | kp_shift << 16
                   | ki_shift << 20)

    @property
    def period_chips(self):
        return SEGMENT_CHIPS * self.code_segments

    @property
    def period_cycles(self):
        return self.period_chips // 2

    @property
    def period_words(self):
        return 2 * self.code_segments

    @property
    def pixel_cycles(self):
        return SEGMENT_CYCLES * self.pixel_segments


# chips

def samples_of(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    raw = (words[:, None] >> shifts[None, :]) & np.uint64(0xFF)
    return raw.astype(np.int64) - ((raw.astype(np.int64) & 0x80) << 1)


def chips_of(words):
    x = samples_of(words)
    chip_i = np.empty(2 * len(x), dtype=np.int64)
    chip_q = np.empty(2 * len(x), dtype=np.int64)
    chip_i[0::2] = x[:, 0] - x[:, 2]
    chip_q[0::2] = x[:, 3] - x[:, 1]
    chip_i[1::2] = x[:, 4] - x[:, 6]
    chip_q[1::2] = x[:, 7] - x[:, 5]
    return chip_i, chip_q


def pack_samples(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 8)
    raw = (samples & 0xFF).astype(np.uint64)
    shifts = np.arange(8, dtype=np.uint64) * np.uint64(8)
    return np.bitwise_or.reduce(raw << shifts[None, :], axis=1)


# code

def code_bits(period_code, config, chips):
    """period_code(k) gives the code RAM words of the bank in force in period k."""
    period = config.period_chips
    bits = np.zeros(chips, dtype=np.int64)
    for start in range(0, chips, period):
        words = period_code(start // period)
        count = min(period, chips - start)
        for n in range(count):
            bits[start + n] = (words[n // 64] >> (n % 64)) & 1
    return bits


def code_signs(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


# despread

def despread(chip_i, chip_q, signs, segment):
    first = SEGMENT_CHIPS * (segment + 1)
    chips = np.arange(first, first + SEGMENT_CHIPS)
    lags = np.arange(NLAGS)
    code = signs[chips[None, :] - lags[:, None]]
    return code @ chip_i[chips], code @ chip_q[chips]


# rotation

def rotate(part_i, part_q, phase):
    part_i = np.asarray(part_i, dtype=np.int64)
    part_q = np.asarray(part_q, dtype=np.int64)
    phase &= 0xFFFF
    quadrant = ((phase + 8192) >> 14) & 3
    rest = signed(phase - 16384 * quadrant, 16)
    x, y = [(part_i, part_q), (part_q, -part_i),
            (-part_i, -part_q), (-part_q, part_i)][quadrant]
    x = x * 4
    y = y * 4
    z = -rest
    for i in range(ROTATE_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        assert np.all(np.abs(x) < 1 << 20) and np.all(np.abs(y) < 1 << 20)
    return x >> 2, y >> 2


def vector_angle(part_i, part_q):
    part_i = int(part_i)
    part_q = int(part_q)
    if part_i < 0:
        x, y, z = -part_i, -part_q, 32768
    else:
        x, y, z = part_i, part_q, 0
    x *= 4
    y *= 4
    for i in range(VECTOR_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        assert abs(x) < 1 << 20 and abs(y) < 1 << 20
    return z & 0xFFFF


# beats

def beat(word_i, word_q, lag, pixel, count, last):
    return ((int(word_i) & 0xFFFFFF)
            | (int(word_q) & 0xFFFFFF) << 24
            | lag << 48
            | pixel << 55
            | count << 59
            | int(last) << 63)


def unpack_beat(value):
    return {
        "i": signed(value, 24),
        "q": signed(value >> 24, 24),
        "lag": (value >> 48) & 0x7F,
        "pixel": (value >> 55) & 0xF,
        "count": (value >> 59) & 0xF,
        "last": value >> 63,
    }


def bank_beats(pixels):
    beats = []
    count = len(pixels)
    for index, pixel in enumerate(pixels):
        for lag in range(NLAGS):
            last = index == count - 1 and lag == NLAGS - 1
            beats.append(beat(pixel.profile_i[lag], pixel.profile_q[lag],
                              lag, index, count, last))
    return beats


class Segment:
    def __init__(self, index, pixel, phase):
        self.index = index
        self.pixel = pixel
        self.phase = phase
        self.tracked = False
        self.track_lag = None
        self.angle = None
        self.error = 0
        self.effective_error = 0
        self.phase_after = phase
        self.freq_after = 0


class Pixel:
    def __init__(self, index):
        self.index = index
        self.accumulated = True
        self.profile_i = np.zeros(NLAGS, dtype=np.int64)
        self.profile_q = np.zeros(NLAGS, dtype=np.int64)
        self.magnitudes = np.zeros(NLAGS, dtype=np.int64)
        self.coherent = np.zeros(NLAGS)
        self.peak = 0
        self.peak_lag = 0
        self.bank = None
        self.slot = None

    @property
    def peak_register(self):
        return self.peak | self.peak_lag << 25


class Result:
    pass


def run(words, period_code, config, pixels, threshold=0, loop_enable=False,
        phase=0, dropped=(), phase_writes=None):
    """Model one run of the given number of pixels.

    words start with the ADC word that carried the starting adc_sync and
    must cover every segment of the run. dropped lists the pixel numbers
    (from 0 at run start) that found no bank. phase_writes maps a segment
    number to the value of a PHASE write that is in force at its end and
    comes after the loop update of the segment end before it.
    """
    if not isinstance(config, Config):
        config = Config(config)
    dropped = set(dropped)
    phase_writes = dict(phase_writes or {})
    per_pixel = config.pixel_segments
    segments = pixels * per_pixel
    chips = SEGMENT_CHIPS * (segments + 1)
    if len(words) * 2 < chips:
        raise ValueError("run needs %d ADC words, got %d" % (chips // 2, len(words)))

    chip_i, chip_q = chips_of(words[:chips // 2])
    signs = code_signs(code_bits(period_code, config, chips))

    phase &= 0xFFFF
    freq = 0
    offset = 0
    result = Result()
    result.config = config
    result.segments = []
    result.pixels = []
    previous = None

    for number in range(pixels):
        pixel = Pixel(number)
        pixel.accumulated = number not in dropped
        # a dropped pixel still has its segments, so the loop runs through it
        tracking = (loop_enable and previous is not None and previous.accumulated
                    and previous.peak >= threshold)
        offset_taken = False
        for step in range(per_pixel):
            index = number * per_pixel + step
            if index in phase_writes:
                phase = phase_writes[index] & 0xFFFF
                freq = 0
                offset_taken = False
            segment = Segment(index, number, phase)
            part_i, part_q = despread(chip_i, chip_q, signs, index)
            rot_i, rot_q = rotate(part_i, part_q, phase)
            if pixel.accumulated:
                if step == 0:
                    pixel.profile_i = rot_i.copy()
                    pixel.profile_q = rot_q.copy()
                else:
                    pixel.profile_i = np.clip(pixel.profile_i + rot_i, PROFILE_MIN, PROFILE_MAX)
                    pixel.profile_q = np.clip(pixel.profile_q + rot_q, PROFILE_MIN, PROFILE_MAX)
                pixel.coherent += CORDIC_GAIN * np.hypot(part_i, part_q)

            effective = 0
            if tracking and step > 0:
                segment.tracked = True
                segment.track_lag = previous.peak_lag
                segment.angle = vector_angle(part_i[segment.track_lag],
                                             part_q[segment.track_lag])
                segment.error = signed(segment.angle - phase, 16)
                if offset_taken:
                    effective = signed(segment.error - offset, 16)
                else:
                    offset = segment.error
                    offset_taken = True
            segment.effective_error = effective

            if loop_enable:
                freq = signed(freq + ((effective << 8) >> config.ki_shift), 24)
                phase = (phase + (freq >> 8) + (effective >> config.kp_shift)) & 0xFFFF
            segment.phase_after = phase
            segment.freq_after = freq
            result.segments.append(segment)

        if pixel.accumulated:
            pixel.magnitudes = np.abs(pixel.profile_i) + np.abs(pixel.profile_q)
            pixel.peak_lag = int(np.argmax(pixel.magnitudes))
            pixel.peak = int(pixel.magnitudes[pixel.peak_lag])
        result.pixels.append(pixel)
        previous = pixel

    accumulated = [p for p in result.pixels if p.accumulated]
    result.banks = []
    filled = 0
    for pixel in result.pixels:
        if not pixel.accumulated:
            if filled % BANK_PIXELS:
                raise ValueError("pixel %d dropped while a bank had room" % pixel.index)
            continue
        if filled % BANK_PIXELS == 0:
            result.banks.append([])
        pixel.bank = len(result.banks) - 1
        pixel.slot = len(result.banks[-1])
        result.banks[-1].append(pixel)
        filled += 1

    result.beats = []
    for bank in result.banks:
        result.beats.extend(bank_beats(bank))
    result.delivered = [p for bank in result.banks for p in bank]
    result.pixel_count = len(accumulated)
    result.dropped_count = len(dropped & set(range(pixels)))
    result.peak_register = accumulated[-1].peak_register if accumulated else None
    result.phase = phase
    result.freq = freq
    return result


def freq_register(freq):
    return freq & 0xFFFFFFFF


# self-checks

def _random_code(rng, config):
    return [int(w) for w in rng.integers(0, 1 << 63, config.period_words, dtype=np.uint64)
            ^ (rng.integers(0, 2, config.period_words, dtype=np.uint64) << np.uint64(63))]


def _echo_words(rng, code, config, cycles, lag, amplitude, theta, noise=0.0):
    chips = 2 * cycles
    bits = code_bits(lambda k: code, config, chips + lag)
    signs = code_signs(bits)
    sample = np.arange(4 * chips)
    chip = sample // 4
    source = signs[(chip - lag) % len(signs)]
    wave = amplitude * np.cos(np.pi / 2 * sample + theta) * source
    if noise:
        wave = wave + rng.normal(0.0, noise, wave.shape)
    values = np.clip(np.round(wave), -128, 127).astype(np.int64)
    return pack_samples(values)


def self_check():
    rng = np.random.default_rng(7)
    failures = []
    passed = 0

    def expect(name, condition):
        nonlocal passed
        if condition:
            passed += 1
        else:
            failures.append(name)

    config = Config.make(pixel_segments=3, code_segments=2)
    code = _random_code(rng, config)
    for lag, theta in ((0, 0.3), (37, -1.2), (NLAGS - 1, 2.5)):
        cycles = SEGMENT_CYCLES * (config.pixel_segments + 1)
        words = _echo_words(rng, code, config, cycles, lag, 60, theta, noise=1.0)
        result = run(words, lambda k: code, config, pixels=1)
        pixel = result.pixels[0]
        expect("echo at lag %d peaks there" % lag, pixel.peak_lag == lag)
        angle = math.atan2(pixel.profile_q[lag], pixel.profile_i[lag])
        expect("echo at lag %d keeps its phase" % lag,
               abs(math.remainder(angle - theta, 2 * math.pi)) < 0.05)
        gain = math.hypot(pixel.profile_i[lag], pixel.profile_q[lag]) / pixel.coherent[lag]
        expect("echo at lag %d adds coherently" % lag, gain > 0.99)

    samples = np.array([10, -3, -10, 3, 7, 1, -7, -1] * 2)
    chip_i, chip_q = chips_of(pack_samples(samples))
    expect("chip formation", list(chip_i[:2]) == [20, 14] and list(chip_q[:2]) == [6, -2])

    for phase in range(0, 65536, 1021):
        x, y = rotate(np.array([20000]), np.array([0]), phase)
        want = -2 * math.pi * phase / 65536
        got = math.atan2(int(y[0]), int(x[0]))
        expect("rotation by %d" % phase, abs(math.remainder(got - want, 2 * math.pi)) < 0.002)
        expect("rotation gain at %d" % phase,
               abs(math.hypot(int(x[0]), int(y[0])) / 20000 - CORDIC_GAIN) < 0.001)
    for angle in range(0, 65536, 997):
        value = 30000 * np.exp(2j * math.pi * angle / 65536)
        got = vector_angle(round(value.real), round(value.imag))
        expect("vectoring at %d" % angle, abs(signed(got - angle, 16)) <= 48)
    extreme = rotate(np.array([-32640, 32640, -32640]), np.array([-32640, 32640, 32640]), 0x2000)
    expect("rotation of full scale", all(abs(int(v)) < 1 << 17 for v in np.concatenate(extreme)))

    x, y = rotate(np.array([255 * 128]), np.array([0]), 0)
    per_segment = int(x[0])
    pixels = (PROFILE_MAX // per_segment) + 2
    total = 0
    for _ in range(pixels):
        total = min(total + per_segment, PROFILE_MAX)
    expect("saturation bound", total == PROFILE_MAX)

    fake = [Pixel(n) for n in range(3)]
    beats = bank_beats(fake)
    expect("bank beats", len(beats) == 3 * NLAGS and beats[-1] >> 63 == 1
           and unpack_beat(beats[NLAGS + 5]) == {"i": 0, "q": 0, "lag": 5, "pixel": 1,
                                                 "count": 3, "last": 0})

    return passed, failures


if __name__ == "__main__":
    passed, failures = self_check()
    for name in failures:
        print("FAIL", name)
    print("%d passed, %d failed" % (passed, len(failures)))
    raise SystemExit(1 if failures else 0)
