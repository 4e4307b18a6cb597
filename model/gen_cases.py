"""Write the inputs and expected outputs of the bench runs to tests/cases."""

import argparse
import math
import os
import shutil
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corr_model as model  # noqa: E402

MAGIC = 0x434F5252
TAIL_WORDS = 128

# register addresses
ID, CTRL, CONFIG, THRESHOLD, PHASE, FREQ, CODE, STATUS, DROPPED, PIXELS, PEAK = range(11)
CODE_RAM = 0x800

# event kinds
WRITE, READ, SWAP, TRACE, POLL, HOST_RESET, CLOCK_RESET, SYNC_PULSE, TEST_MODE = range(9)

# prof_ready modes
READY_ALWAYS, READY_HALF, READY_LOW_UNTIL, READY_RANDOM, READY_SCHEDULE = range(5)

# earliest and latest cycle after a segment end at which the top's phase
# register can change, counted from the capture of the next segment's first word
TRACE_UPDATE = (8, 30)

# cycles that a scheduled host access may need before the next one
ACCESS_CYCLES = 32

STATUS_SYNC_ERROR = 1
STATUS_REFUSED = 2
STATUS_RUNNING = 4
STATUS_ARMED = 8
STATUS_DRAINING = 16


class Event:
    def __init__(self, kind, addr=0, data=0, expect=0, mask=0xFFFFFFFF, cycle=0, aux1=0, aux2=0):
        self.words = [cycle, kind, addr, data, expect & 0xFFFFFFFF, mask, aux1, aux2]

    @property
    def cycle(self):
        return self.words[0]


def code_address(bank, word, half):
    return CODE_RAM | bank << 9 | word << 1 | half


class Banks:
    """Code RAM contents and the bank in force, as the host sees them."""

    def __init__(self):
        self.active = 0
        self.contents = [[None] * 256, [None] * 256]

    def load_events(self, bank, words, cycle=None, spacing=ACCESS_CYCLES):
        events = []
        for index, word in enumerate(words):
            for half in range(2):
                at = 0 if cycle is None else cycle + (2 * index + half) * spacing
                events.append(Event(WRITE, code_address(bank, index, half),
                                    (word >> (32 * half)) & 0xFFFFFFFF, cycle=at))
            self.contents[bank][index] = word
        return events

    def period_words(self, bank, count):
        words = self.contents[bank][:count]
        assert None not in words, "code bank %d used before it was loaded" % bank
        return list(words)


class Run:
    def __init__(self, config, pixels, seed, threshold=0, loop=False, phase=0):
        self.config = config
        self.pixels = pixels
        self.rng = np.random.default_rng(seed)
        self.threshold = threshold
        self.loop = loop
        self.phase = phase
        self.setup = []
        self.events = []
        self.post = []
        self.ready = (READY_RANDOM, 160)
        self.dropped = ()
        self.echoes = None
        self.drift = (0.0, 0.0, 1.0)
        self.noise = 1.5
        self.junk_chips = 0
        self.sync_extra = []
        self.sync_missing = []
        self.alternative = None
        self.groups = {}
        self.coherence = (0, 0)
        self.free_window = (0, 0)
        self.figure = False
        self.stall = (0, 0)
        self.trace = False
        self.phase_writes = {}
        self.result = None

    @property
    def segments(self):
        return self.pixels * self.config.pixel_segments

    @property
    def words_needed(self):
        return model.SEGMENT_CYCLES * (self.segments + 1)

    def pixel_start(self, pixel):
        return model.SEGMENT_CYCLES + pixel * self.config.pixel_cycles

    def stop_cycle(self):
        last = self.pixel_start(self.pixels - 1)
        return last + self.config.pixel_cycles // 2 - 16

    # signal

    def synthesize(self, period_code):
        config = self.config
        words = self.words_needed + TAIL_WORDS
        chips = 2 * words
        signs = model.code_signs(model.code_bits(period_code, config, chips))
        period = config.period_chips
        rate, wobble, wobble_chips = self.drift
        samples = np.zeros(4 * chips)
        sample_index = np.arange(4 * chips)
        chip_index = sample_index // 4
        drift = rate * chip_index + wobble * np.sin(2 * np.pi * chip_index / wobble_chips)
        segment = np.maximum(chip_index // model.SEGMENT_CHIPS - 1, 0)
        pixel = np.minimum(segment // config.pixel_segments, self.pixels - 1)
        for number in range(self.pixels):
            where = pixel == number
            chip = chip_index[where]
            for lag, amplitude, theta in self.echoes[number]:
                source = np.where(chip - lag >= 0, signs[np.maximum(chip - lag, 0)],
                                  signs[(chip - lag) % period])
                samples[where] += amplitude * source * np.cos(
                    np.pi / 2 * sample_index[where] + theta + drift[where])
        if self.noise:
            samples += self.rng.normal(0.0, self.noise, samples.shape)
        values = np.clip(np.round(samples), -128, 127).astype(np.int64)
        if self.junk_chips:
            values[:4 * self.junk_chips] = self.rng.integers(-128, 128, 4 * self.junk_chips)
        self.words = model.pack_samples(values)
        sync = np.zeros(words, dtype=np.int64)
        sync[::config.period_cycles] = 1
        for cycle in self.sync_extra:
            sync[cycle] = 1
        for cycle in self.sync_missing:
            assert sync[cycle] == 1
            sync[cycle] = 0
        self.sync = sync

    def evaluate(self, period_code):
        self.result = model.run(self.words, period_code, self.config, self.pixels,
                                threshold=self.threshold, loop_enable=self.loop,
                                phase=self.phase, dropped=self.dropped,
                                phase_writes=self.phase_writes)
        return self.result

    # host sequences

    def standard_setup(self, banks, code_words, extra=()):
        config = self.config
        bank = 1 - banks.active
        self.setup += [Event(WRITE, CONFIG, config.word),
                       Event(WRITE, THRESHOLD, self.threshold),
                       Event(WRITE, PHASE, self.phase)]
        self.setup += banks.load_events(bank, code_words)
        self.setup += [Event(WRITE, CODE, 0x100),
                       Event(READ, CODE, expect=banks.active | 2),
                       Event(READ, STATUS, expect=0, mask=STATUS_REFUSED)]
        self.setup += list(extra)
        self.setup += [Event(WRITE, CTRL, 1 | int(self.loop) << 1),
                       Event(READ, STATUS, expect=STATUS_ARMED,
                             mask=STATUS_RUNNING | STATUS_ARMED)]
        banks.active = bank
        return bank

    def stop(self):
        self.events.append(Event(WRITE, CTRL, int(self.loop) << 1, cycle=self.stop_cycle()))

    def standard_post(self, banks, dropped_total, status=0):
        result = self.result
        self.post += [Event(POLL, STATUS, expect=0, mask=STATUS_RUNNING | STATUS_DRAINING | STATUS_ARMED),
                      Event(READ, PIXELS, expect=result.pixel_count),
                      Event(READ, PEAK, expect=result.peak_register),
                      Event(READ, DROPPED, expect=dropped_total),
                      Event(READ, PHASE, expect=result.phase),
                      Event(READ, FREQ, expect=model.freq_register(result.freq)),
                      Event(READ, CODE, expect=banks.active),
                      Event(READ, STATUS, expect=status)]

    def write_phase(self, segment, value):
        """Write PHASE after the update of the previous segment end and well before the segment's own end."""
        end = model.SEGMENT_CYCLES * (segment + 1)
        self.events.append(Event(WRITE, PHASE, value, cycle=end + TRACE_UPDATE[1] + 2,
                                 aux1=end + TRACE_UPDATE[1] + 1, aux2=end + model.SEGMENT_CYCLES - 8))
        self.phase_writes[segment] = value

    def trace_read(self, segment, addr):
        """Read PHASE or FREQ in the quiet part of a segment."""
        end = model.SEGMENT_CYCLES * (segment + 1)
        initial = self.phase if addr == PHASE else 0
        self.events.append(Event(TRACE, addr, expect=initial, cycle=end + TRACE_UPDATE[1] + 2,
                                 aux1=TRACE_UPDATE[0], aux2=TRACE_UPDATE[1]))
        self.trace = True

    def trace_reads(self, every, start=2):
        """Read PHASE and FREQ in the quiet part of some segments."""
        for number, segment in enumerate(range(start, self.segments - 1, every)):
            end = model.SEGMENT_CYCLES * (segment + 2)
            addr, initial = (PHASE, self.phase) if number % 2 == 0 else (FREQ, 0)
            self.events.append(Event(TRACE, addr, expect=initial, cycle=end + TRACE_UPDATE[1] + 2,
                                     aux1=TRACE_UPDATE[0], aux2=TRACE_UPDATE[1]))
        self.trace = True

    # files

    def write(self, folder, index):
        result = self.result
        prefix = os.path.join(folder, "r%d_" % index)
        self.events.sort(key=lambda e: e.cycle)
        for first, second in zip(self.events, self.events[1:]):
            if CLOCK_RESET in (first.words[1], second.words[1]):
                continue
            if second.cycle - first.cycle < ACCESS_CYCLES:
                raise ValueError("events at %d and %d are too close" % (first.cycle, second.cycle))
        adc = ["%x%016x" % (int(s), int(w)) for s, w in zip(self.sync, self.words)]
        beats = ["%016x" % b for b in result.beats]
        pix = []
        for pixel in result.delivered:
            coherent = int(round(pixel.coherent[pixel.peak_lag]))
            pix += [pixel.index, self.groups.get(pixel.index, 0xFFFFFFFF),
                    pixel.peak_lag, coherent]
        trace = []
        for segment in result.segments:
            trace += [segment.phase_after, model.freq_register(segment.freq_after)]
        if not self.trace:
            trace = []
        params = [MAGIC, len(adc), len(beats), len(result.delivered),
                  self.config.pixel_cycles, self.ready[0], self.ready[1],
                  len(self.setup), len(self.events), len(self.post), len(trace) // 2,
                  int(self.alternative is not None), self.config.pixel_segments,
                  self.coherence[0], self.coherence[1], self.free_window[0], self.free_window[1],
                  index, self.config.word, int(self.figure), self.phase & 0xFFFF,
                  self.stall[0], self.stall[1]]
        write_hex(prefix + "param.hex", params, 8)
        write_lines(prefix + "adc.hex", adc)
        write_lines(prefix + "beats.hex", beats)
        if self.alternative is not None:
            write_lines(prefix + "alt.hex", ["%016x" % b for b in self.alternative.beats])
        write_hex(prefix + "pix.hex", pix, 8)
        write_hex(prefix + "trace.hex", trace, 8)
        for name, events in (("setup", self.setup), ("events", self.events), ("post", self.post)):
            write_hex(prefix + name + ".hex", [w & 0xFFFFFFFF for e in events for w in e.words], 8)


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines or ["0"]) + "\n")


def write_hex(path, values, digits):
    write_lines(path, ["%0*x" % (digits, v & ((1 << (4 * digits)) - 1)) for v in values])


def random_code(rng, count):
    low = rng.integers(0, 1 << 32, count, dtype=np.uint64)
    high = rng.integers(0, 1 << 32, count, dtype=np.uint64)
    return [int(h) << 32 | int(l) for h, l in zip(high, low)]


def random_echoes(rng, pixels, amplitude=(40, 60), hold=1):
    """One echo a pixel with a random phase. The lag changes every hold pixels,
    and the loop only tracks a pixel whose echo stays at the previous peak lag."""
    echoes = []
    for number in range(pixels):
        if number % hold == 0:
            lag = int(rng.integers(0, model.NLAGS))
        echoes.append([(lag, float(rng.uniform(*amplitude)), float(rng.uniform(-np.pi, np.pi)))])
    return echoes


def fixed_code(banks, bank, config):
    words = banks.period_words(bank, config.period_words)
    return lambda period: words


def lossless_segments(duty):
    """Fewest segments a pixel for which one bank drains before the other fills."""
    pixels = model.BANK_PIXELS
    drain = 4 * model.LAGS * pixels / duty + 150
    return math.ceil(drain / (model.SEGMENT_CYCLES * pixels))


def write_case(root, name, runs):
    folder = os.path.join(root, name)
    os.makedirs(folder)
    write_hex(os.path.join(folder, "case.hex"), [MAGIC, len(runs)], 8)
    for index, run in enumerate(runs):
        run.write(folder, index)


# cases

def case_workload():
    config = model.Config.make(pixel_segments=lossless_segments(0.5), code_segments=6, kp_shift=2, ki_shift=6)
    banks = Banks()
    run = Run(config, pixels=5 * model.BANK_PIXELS // 2, seed=101, threshold=4000, loop=True, phase=0x3A51)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code)
    run.echoes = random_echoes(run.rng, run.pixels, hold=5)
    run.drift = (0.2 / model.SEGMENT_CHIPS, 0.8, 40 * model.SEGMENT_CHIPS)
    run.ready = (READY_HALF, 0)
    run.figure = True
    run.synthesize(fixed_code(banks, 1, config))
    run.evaluate(fixed_code(banks, 1, config))
    run.stop()
    run.standard_post(banks, 0)
    return [run]


def case_handover():
    config = model.Config.make(pixel_segments=3, code_segments=3, kp_shift=2, ki_shift=5)
    banks = Banks()
    run = Run(config, pixels=2 * model.BANK_PIXELS + 3, seed=202, threshold=3000, loop=True, phase=0x0100)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code)
    run.echoes = random_echoes(run.rng, run.pixels, hold=6)
    run.drift = (0.1 / model.SEGMENT_CHIPS, 0.3, 25 * model.SEGMENT_CHIPS)
    run.ready = (READY_ALWAYS, 0)
    run.synthesize(fixed_code(banks, 1, config))
    run.evaluate(fixed_code(banks, 1, config))
    run.stop()
    # the third bank closes while the second is still being delivered
    second_closed = run.pixel_start(2 * model.BANK_PIXELS)
    assert second_closed + 112 < run.pixel_start(run.pixels) < second_closed + 112 + 4 * model.LAGS * model.BANK_PIXELS
    # prof_ready falls for the last beats, which are then queued but not delivered
    run.stall = (len(run.result.beats) - 8, 300)
    run.standard_post(banks, 0)

    # the same hand-over at the shortest lossless pixel for prof_ready at 1
    config = model.Config.make(pixel_segments=lossless_segments(1.0), code_segments=3)
    short = Run(config, pixels=2 * model.BANK_PIXELS + 3, seed=203)
    short.setup += [Event(WRITE, CONFIG, config.word),
                    Event(WRITE, PHASE, short.phase),
                    Event(WRITE, CTRL, 1)]
    short.echoes = random_echoes(short.rng, short.pixels)
    short.ready = (READY_ALWAYS, 0)
    short.synthesize(fixed_code(banks, 1, config))
    short.evaluate(fixed_code(banks, 1, config))
    short.stop()
    second_closed = short.pixel_start(2 * model.BANK_PIXELS)
    assert second_closed + 112 < short.pixel_start(short.pixels) < second_closed + 112 + 4 * model.LAGS * model.BANK_PIXELS
    short.standard_post(banks, 0)
    return [run, short]


def case_phase():
    config = model.Config.make(pixel_segments=6, code_segments=5, kp_shift=1, ki_shift=3)
    banks = Banks()
    run = Run(config, pixels=9, seed=303, threshold=2000, loop=True, phase=0xC000)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code)
    run.echoes = random_echoes(run.rng, run.pixels, amplitude=(35, 55), hold=run.pixels)
    run.drift = (0.5 / model.SEGMENT_CHIPS, 0.5, 20 * model.SEGMENT_CHIPS)
    run.synthesize(fixed_code(banks, 1, config))
    result = run.evaluate(fixed_code(banks, 1, config))
    run.trace_reads(every=3)
    run.stop()
    run.coherence = (950, 2)
    for pixel in result.delivered[2:]:
        lag = pixel.peak_lag
        ratio = math.hypot(pixel.profile_i[lag], pixel.profile_q[lag]) / pixel.coherent[lag]
        assert ratio >= run.coherence[0] / 1000, (pixel.index, ratio)
    open_loop = Run(config, pixels=run.pixels, seed=303, threshold=2000, loop=False, phase=0xC000)
    open_loop.words, open_loop.sync = run.words, run.sync
    loose = open_loop.evaluate(fixed_code(banks, 1, config))
    worst = min(math.hypot(p.profile_i[p.peak_lag], p.profile_q[p.peak_lag]) / p.coherent[p.peak_lag]
                for p in loose.delivered[2:])
    assert worst < run.coherence[0] / 1000, "the drift is too slow to need the loop"
    run.standard_post(banks, 0)
    run.post += [Event(WRITE, PHASE, 0x2468), Event(READ, PHASE, expect=0x2468), Event(READ, FREQ, expect=0)]

    # PHASE written in mid-run: after a pixel's offset, at a pixel's first segment and
    # again after the new offset, so each write must drop the offset it finds
    config = model.Config.make(pixel_segments=4, code_segments=2, kp_shift=1, ki_shift=3)
    rewrite = Run(config, pixels=5, seed=304, threshold=2000, loop=True, phase=0x4000)
    rewrite.setup += [Event(WRITE, CONFIG, config.word),
                      Event(WRITE, THRESHOLD, rewrite.threshold),
                      Event(WRITE, PHASE, rewrite.phase),
                      Event(WRITE, CTRL, 3)]
    rewrite.echoes = random_echoes(rewrite.rng, rewrite.pixels, amplitude=(40, 55), hold=rewrite.pixels)
    rewrite.drift = (0.2 / model.SEGMENT_CHIPS, 0.3, 20 * model.SEGMENT_CHIPS)
    rewrite.synthesize(fixed_code(banks, 1, config))
    writes = {7: 0x9E37, 12: 0x1C40, 14: 0x6A0B}
    for segment, value in writes.items():
        rewrite.write_phase(segment, value)
    for number, segment in enumerate((3, 5, 8, 9, 10, 13, 15, 16, 18)):
        rewrite.trace_read(segment, PHASE if number % 2 == 0 else FREQ)
    result = rewrite.evaluate(fixed_code(banks, 1, config))
    segments = result.segments
    per = config.pixel_segments
    assert all(segments[s].tracked for s in range(per, 4 * per) if s % per)
    for segment in writes:
        assert segments[segment].phase == writes[segment]
    # an offset of 0, or the offset from before the write, would give these segments a large error
    for segment, offset_segment in ((7, 5), (14, 13)):
        error = segments[segment].error
        assert segments[segment].effective_error == 0
        assert abs(error) > 4096, error
        assert abs(model.signed(error - segments[offset_segment].error, 16)) > 1024
    rewrite.stop()
    rewrite.standard_post(banks, 0)
    return [run, rewrite]


def case_swap():
    config = model.Config.make(pixel_segments=4, code_segments=4)
    banks = Banks()
    run = Run(config, pixels=32, seed=404)
    period = config.period_cycles
    count = config.period_words
    first = random_code(run.rng, count)
    run.standard_setup(banks, first, extra=[
        Event(WRITE, code_address(1, 3, 0), 0x5A5A5A5A),
        Event(READ, STATUS, expect=STATUS_REFUSED, mask=STATUS_REFUSED),
        Event(WRITE, STATUS, STATUS_REFUSED),
        Event(READ, STATUS, expect=0, mask=STATUS_REFUSED | STATUS_SYNC_ERROR),
        Event(WRITE, code_address(0, 0, 1), 0x12345678),
        Event(READ, STATUS, expect=STATUS_REFUSED, mask=STATUS_REFUSED),
        Event(WRITE, STATUS, STATUS_REFUSED | STATUS_SYNC_ERROR)])
    events = run.events
    events.append(Event(READ, CODE, expect=1, cycle=40))
    second = random_code(run.rng, count)
    events += banks.load_events(0, second, cycle=80)

    # bank timeline: a list of (first period, bank) for each alternative
    contents = {1: list(first), 0: list(second)}
    history = []
    early = [(0, 1)]
    late = [(0, 1)]
    snapshots = {}
    active = 1
    offsets = [200, 40, 10, 6, 4, 2, 0, -30]
    period_index = 5
    for group, offset in enumerate(offsets):
        start = period_index * period
        cutoff = start - 8
        target = 1 - active
        request = cutoff - 6 - offset
        word = int(run.rng.integers(0, 4))
        value = int(run.rng.integers(0, 1 << 32))
        events.append(Event(WRITE, code_address(target, word, 0), value, cycle=request - 60))
        contents[target][word] = (contents[target][word] & ~0xFFFFFFFF) | value
        snapshots[group] = {b: list(w) for b, w in contents.items()}
        events.append(Event(SWAP, CODE, 0x100, cycle=request, aux1=group, aux2=cutoff))
        at = request + ACCESS_CYCLES
        if offset >= 150:
            # still before the period start: a second request is ignored and
            # the bank in force refuses writes
            events += [Event(WRITE, CODE, 0x100, cycle=at),
                       Event(READ, CODE, expect=active | 2, cycle=at + ACCESS_CYCLES),
                       Event(WRITE, code_address(active, 0, 0), 0xFFFFFFFF, cycle=at + 2 * ACCESS_CYCLES)]
            at += 3 * ACCESS_CYCLES
            assert at + ACCESS_CYCLES < start - 16
        events += [Event(WRITE, code_address(target, (word + 1) % count, 1),
                         int(run.rng.integers(0, 1 << 32)), cycle=at),
                   Event(READ, STATUS, expect=STATUS_REFUSED, mask=STATUS_REFUSED, cycle=at + ACCESS_CYCLES),
                   Event(WRITE, STATUS, STATUS_REFUSED, cycle=at + 2 * ACCESS_CYCLES),
                   Event(READ, STATUS, expect=0, mask=STATUS_REFUSED, cycle=at + 3 * ACCESS_CYCLES)]
        assert request - 8 > start - period - 8 + ACCESS_CYCLES
        early.append((period_index, target))
        late.append((period_index + 1, target))
        history.append((group, period_index))
        settled = start + period + 40
        old = active
        active = target
        events += [Event(READ, CODE, expect=active, cycle=settled),
                   Event(WRITE, code_address(old, word, 1), int(run.rng.integers(0, 1 << 32)),
                         cycle=settled + ACCESS_CYCLES),
                   Event(READ, STATUS, expect=0, mask=STATUS_REFUSED, cycle=settled + 2 * ACCESS_CYCLES)]
        written = events[-2].words[3]
        contents[old][word] = (contents[old][word] & 0xFFFFFFFF) | written << 32
        period_index += 3
    assert period_index * period < run.pixel_start(run.pixels)
    banks.active = active
    snapshots[len(offsets)] = {b: list(w) for b, w in contents.items()}

    def code_of(timeline):
        def period_code(k):
            bank = [b for first_period, b in timeline if first_period <= k][-1]
            change = max(i for i, (first_period, _) in enumerate(timeline) if first_period <= k)
            return snapshots[max(change - 1, 0)][bank] if change else first
        return period_code

    # a bank's contents are those written before the swap that brought it in
    run.echoes = random_echoes(run.rng, run.pixels)
    run.synthesize(code_of(early))
    result = run.evaluate(code_of(early))
    alternative = model.run(run.words, code_of(late), config, run.pixels)
    for group, period_index in history:
        alone = list(early)
        alone[group + 1] = (period_index + 1, alone[group + 1][1])
        single = model.run(run.words, code_of(alone), config, run.pixels)
        changed = [p.index for p, q in zip(result.pixels, single.pixels)
                   if not (np.array_equal(p.profile_i, q.profile_i)
                           and np.array_equal(p.profile_q, q.profile_q))]
        assert changed, "swap %d changes no profile" % group
        for number in changed:
            assert number not in run.groups
            run.groups[number] = group
            late_pixel = alternative.pixels[number]
            assert np.array_equal(late_pixel.profile_i, single.pixels[number].profile_i)
    for p, q in zip(result.pixels, alternative.pixels):
        if p.index not in run.groups:
            assert np.array_equal(p.profile_i, q.profile_i)
    run.alternative = alternative
    run.ready = (READY_ALWAYS, 0)
    run.stop()
    run.standard_post(banks, 0)
    return [run]


def case_sync():
    banks = Banks()
    config = model.Config.make(pixel_segments=2, code_segments=2)
    edges = Run(config, pixels=3, seed=505)
    code = random_code(edges.rng, config.period_words)
    # an adc_sync while the block is idle starts nothing and is no error
    idle = [Event(SYNC_PULSE), Event(READ, STATUS, expect=0)]
    edges.standard_setup(banks, code, extra=idle)
    edges.echoes = [[(0, 30.0, 0.7), (model.NLAGS - 1, 30.0, -2.1)]] + random_echoes(edges.rng, 2)
    edges.junk_chips = model.SEGMENT_CHIPS
    edges.synthesize(fixed_code(banks, 1, config))
    result = edges.evaluate(fixed_code(banks, 1, config))
    first = result.pixels[0]
    lags = np.argsort(first.magnitudes)[-2:]
    assert sorted(lags) == [0, model.NLAGS - 1], lags
    edges.stop()
    edges.standard_post(banks, 0)

    config = model.Config.make(pixel_segments=2, code_segments=1)
    wrong = Run(config, pixels=6, seed=506)
    code = random_code(wrong.rng, config.period_words)
    wrong.standard_setup(banks, code)
    wrong.echoes = random_echoes(wrong.rng, wrong.pixels)
    period = config.period_cycles
    extra = 3 * period + 17
    missing = 7 * period
    wrong.sync_extra = [extra]
    wrong.sync_missing = [missing]
    wrong.synthesize(fixed_code(banks, 0, config))
    wrong.evaluate(fixed_code(banks, 0, config))
    wrong.events += [
        Event(READ, STATUS, expect=0, mask=STATUS_SYNC_ERROR, cycle=extra - 40),
        Event(READ, STATUS, expect=STATUS_SYNC_ERROR, mask=STATUS_SYNC_ERROR, cycle=extra + 20),
        Event(WRITE, STATUS, STATUS_SYNC_ERROR, cycle=extra + 60),
        Event(READ, STATUS, expect=0, mask=STATUS_SYNC_ERROR, cycle=extra + 100),
        Event(READ, STATUS, expect=0, mask=STATUS_SYNC_ERROR, cycle=missing - 40),
        Event(READ, STATUS, expect=STATUS_SYNC_ERROR, mask=STATUS_SYNC_ERROR, cycle=missing + 20)]
    wrong.stop()
    wrong.standard_post(banks, 0, status=STATUS_SYNC_ERROR)
    wrong.post += [Event(WRITE, STATUS, STATUS_SYNC_ERROR),
                   Event(READ, STATUS, expect=0)]
    return [edges, wrong]


def case_resets():
    banks = Banks()
    config = model.Config.make(pixel_segments=3, code_segments=2)
    cut = Run(config, pixels=model.BANK_PIXELS + 4, seed=606, threshold=1000, loop=True, phase=0x2000)
    code = random_code(cut.rng, config.period_words)
    cut.standard_setup(banks, code)
    cut.echoes = random_echoes(cut.rng, cut.pixels, hold=4)
    cut.drift = (0.05 / model.SEGMENT_CHIPS, 0.0, 1.0)
    cut.synthesize(fixed_code(banks, 1, config))
    cut.evaluate(fixed_code(banks, 1, config))
    # rst_n while the first bank drains and the second fills
    reset_at = cut.pixel_start(model.BANK_PIXELS + 2) + 50
    cut.events.append(Event(CLOCK_RESET, cycle=reset_at, aux2=6))
    banks.active = 0

    hosted = Run(config, pixels=6, seed=607, threshold=1000, loop=True, phase=0x7000)
    hosted.setup += [Event(WRITE, CONFIG, config.word),
                     Event(WRITE, THRESHOLD, hosted.threshold),
                     Event(WRITE, PHASE, hosted.phase),
                     Event(WRITE, CODE, 0x100),
                     Event(READ, CODE, expect=2),
                     Event(WRITE, CTRL, 3)]
    banks.active = 1
    hosted.echoes = random_echoes(hosted.rng, hosted.pixels, hold=3)
    hosted.synthesize(fixed_code(banks, 1, config))
    hosted.evaluate(fixed_code(banks, 1, config))
    hosted.events.append(Event(HOST_RESET, CONFIG, expect=config.word, cycle=hosted.pixel_start(2) + 30,
                               aux1=3, aux2=4))
    hosted.events.append(Event(READ, THRESHOLD, expect=hosted.threshold, cycle=hosted.pixel_start(3) + 30))
    hosted.stop()
    hosted.standard_post(banks, 0)

    # after the register sweeps the clock domain was reset, so the code bank is
    # chosen again and its contents must have survived
    final = Run(model.Config.make(pixel_segments=2, code_segments=2), pixels=2, seed=608)
    final.setup += [Event(WRITE, CONFIG, final.config.word),
                    Event(WRITE, THRESHOLD, 0),
                    Event(WRITE, PHASE, 0),
                    Event(WRITE, CODE, 0x100),
                    Event(WRITE, CTRL, 1)]
    final.echoes = random_echoes(final.rng, final.pixels)
    final.synthesize(fixed_code(banks, 1, final.config))
    final.evaluate(fixed_code(banks, 1, final.config))
    final.stop()
    final.standard_post(banks, 0)
    runs = [cut, hosted, final]

    # rst_n around the segment and pixel ends of a short run, each time followed
    # by a run that must come out as if no earlier run had been cut
    config = model.Config.make(pixel_segments=2, code_segments=1)
    first_end = model.SEGMENT_CYCLES + config.pixel_cycles
    last_end = first_end + config.pixel_cycles
    cuts = ([first_end + d for d in (1, 3, 6, 9, 12, 16, 24, 40, 70, 100)]
            + [last_end + d for d in (8, 60, 150, 230)])
    for number, at in enumerate(cuts):
        for cut_here in (True, False):
            short = Run(config, pixels=2, seed=620 + number, threshold=100, loop=True, phase=0x0800)
            # bank 1 is in force after a checked run, and a reset makes bank 0 active
            short.setup += [Event(WRITE, CONFIG, config.word),
                            Event(WRITE, THRESHOLD, short.threshold),
                            Event(WRITE, PHASE, short.phase)]
            if not cut_here:
                short.setup.append(Event(WRITE, CODE, 0x100))
            short.setup += [Event(READ, CODE, expect=1 if cut_here else 2),
                            Event(WRITE, CTRL, 3)]
            short.echoes = random_echoes(short.rng, short.pixels, hold=2)
            short.synthesize(fixed_code(banks, 1, config))
            short.evaluate(fixed_code(banks, 1, config))
            short.stop()
            if cut_here:
                short.events.append(Event(CLOCK_RESET, cycle=at, aux2=4))
            else:
                short.standard_post(banks, 0)
            runs.append(short)
    return runs


def case_overflow():
    config = model.Config.make(pixel_segments=4, code_segments=3)
    banks = Banks()
    full = 2 * model.BANK_PIXELS
    run = Run(config, pixels=full + 5 + model.BANK_PIXELS + 2, seed=707)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code, extra=[Event(WRITE, DROPPED, 0)])
    lags = run.rng.permutation(model.NLAGS)[:run.pixels]
    run.echoes = [[(int(lag), 45.0 + (n % 4) * 3, float(run.rng.uniform(-np.pi, np.pi)))]
                  for n, lag in enumerate(lags)]
    pixel = config.pixel_cycles
    # both banks are full when pixel 20 begins, and prof_ready rises so that the
    # first bank is free in the middle of pixel 24
    drain = 4 * model.LAGS * model.BANK_PIXELS
    release = run.pixel_start(full + 4) + pixel // 2 - drain + 10
    assert release > run.pixel_start(full)
    run.ready = (READY_LOW_UNTIL, release)
    run.free_window = (run.pixel_start(full + 4) + 24, run.pixel_start(full + 5) - 24)
    run.dropped = range(full, full + 5)
    run.synthesize(fixed_code(banks, 1, config))
    run.evaluate(fixed_code(banks, 1, config))
    run.stop()
    run.standard_post(banks, len(run.dropped))
    run.post += [Event(WRITE, DROPPED, 0x1234), Event(READ, DROPPED, expect=0)]
    return [run]


def case_saturation():
    config = model.Config.make(pixel_segments=160, code_segments=1)
    banks = Banks()
    run = Run(config, pixels=1, seed=808)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code)
    run.echoes = [[(77, 200.0, -np.pi / 4)]]
    run.synthesize(fixed_code(banks, 1, config))
    result = run.evaluate(fixed_code(banks, 1, config))
    pixel = result.pixels[0]
    assert pixel.profile_i[77] == model.PROFILE_MAX and pixel.profile_q[77] == model.PROFILE_MIN
    assert pixel.peak == 2 * model.PROFILE_MAX + 1
    run.ready = (READY_ALWAYS, 0)
    run.stop()
    run.standard_post(banks, 0)
    return [run]


def case_tracking():
    config = model.Config.make(pixel_segments=4, code_segments=2, kp_shift=1, ki_shift=4)
    banks = Banks()
    strong = [(5, 90), (90, 5), (23, 72), (72, 23), (48, 25), (25, 95), (95, 47)]
    runs = []
    for number, pixels in enumerate((13, 3)):
        run = Run(config, pixels=pixels, seed=900 + number, loop=True, phase=0x1111)
        rng = run.rng
        echoes = []
        for n in range(pixels):
            first, second = strong[n % len(strong)]
            echoes.append([(first, 48.0, float(rng.uniform(-np.pi, np.pi))),
                           (second, 20.0, float(rng.uniform(-np.pi, np.pi)))])
        # pixel 0 has the weakest echo, since its peak sets THRESHOLD
        echoes[0][0] = (echoes[0][0][0], 30.0, 0.05)
        if pixels > 8:
            echoes[7] = []
            echoes[8] = [(80, 48.0, -0.4), (20, 20.0, 2.0)]
            echoes[9] = [(20, 50.0, 1.0), (80, 50.0, 1.0)]
            echoes[10] = [(20, 48.0, 0.3), (72, 20.0, -1.0)]
            # the last lag of P0 and then of P1 is nearly as strong as the peak,
            # so a peak lag taken later than the pixel's last write shows up
            echoes[11] = [(20, 48.0, 0.6), (23, 44.0, -0.9)]
            echoes[12] = [(44, 48.0, -2.2), (47, 44.0, 1.3)]
        run.echoes = echoes
        run.drift = (0.1 / model.SEGMENT_CHIPS, 0.4, 30 * model.SEGMENT_CHIPS)
        if number == 0:
            code = random_code(run.rng, config.period_words)
            run.standard_setup(banks, code)
        else:
            run.setup += [Event(WRITE, THRESHOLD, 0), Event(WRITE, PHASE, run.phase),
                          Event(WRITE, CTRL, 3)]
        run.synthesize(fixed_code(banks, 1, config))
        if pixels > 8:
            noiseless = run.words.copy()
            run.noise = 0
            run.synthesize(fixed_code(banks, 1, config))
            lo = run.pixel_start(9)
            hi = run.pixel_start(10)
            # pixel 9 carries two equal echoes and no noise, so its peak is a tie
            noiseless[lo:hi] = run.words[lo:hi]
            run.words = noiseless
        probe = run.evaluate(fixed_code(banks, 1, config))
        run.threshold = probe.pixels[0].peak + number
        if number == 0:
            run.setup[1] = Event(WRITE, THRESHOLD, run.threshold)
        else:
            run.setup[0] = Event(WRITE, THRESHOLD, run.threshold)
        result = run.evaluate(fixed_code(banks, 1, config))
        tracked = [s.tracked for s in result.segments]
        per = config.pixel_segments
        assert tracked[per + 1] == (number == 0)
        if pixels > 8:
            tie = result.pixels[9]
            assert tie.magnitudes[20] == tie.magnitudes[80] == tie.peak and tie.peak_lag == 20
            assert result.pixels[7].peak < run.threshold and not any(tracked[8 * per:9 * per])
            parts = {s.track_lag // model.LAGS for s in result.segments if s.tracked}
            assert parts == {0, 1, 2, 3}, parts
            assert result.pixels[11].peak_lag == 20 and result.pixels[12].peak_lag == 44
        run.stop()
        run.standard_post(banks, 0)
        runs.append(run)
    return runs


def case_registers():
    banks = Banks()
    config = model.Config.make(pixel_segments=2, code_segments=1)
    run = Run(config, pixels=1, seed=1001)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code)
    run.echoes = [[(50, 50.0, 0.4)]]
    run.synthesize(fixed_code(banks, 1, config))
    run.evaluate(fixed_code(banks, 1, config))
    run.ready = (READY_ALWAYS, 0)
    run.stop()
    run.standard_post(banks, 0)
    result = run.result
    for addr, value in ((PIXELS, result.pixel_count), (PEAK, result.peak_register), (ID, model.ID_VALUE)):
        run.post += [Event(WRITE, addr, ~value & 0xFFFFFFFF), Event(READ, addr, expect=value)]
    return [run]


def case_gates():
    banks = Banks()
    config = model.Config.make(pixel_segments=2, code_segments=1)

    # hold after the last dump
    held = Run(config, pixels=1, seed=1101, phase=0x2D41)
    code = random_code(held.rng, config.period_words)
    held.standard_setup(banks, code)
    held.echoes = [[(33, 50.0, 1.1)]]
    held.synthesize(fixed_code(banks, 1, config))
    end = held.words_needed
    # the last dump starts no segment, so the accumulators must ignore the chip pair at
    # end + 3. They see only zero words once test_mode clocks them, so they keep their sums.
    held.words[end:] = 0
    held.words[end + 3] = model.pack_samples([100, -50, -100, 50, 0, 0, 0, 0])[0]
    held.evaluate(fixed_code(banks, 1, config))
    held.ready = (READY_ALWAYS, 0)
    held.stop()
    # lags 5 to 23 leave the reloaded dump bank while test_mode is 1, and the window
    # closes before the first drain answer, since test_mode also opens the FIFO gates
    held.events.append(Event(TEST_MODE, cycle=end + 16, aux2=48))
    # the segment flags reload from the control bus too, which loses the last flag, so no peak
    # reaches the top and PEAK keeps its reset value
    held.standard_post(banks, 0)
    held.post = [Event(READ, PEAK, expect=0) if e.words[2] == PEAK else e for e in held.post]

    # cut while pixel 1 is fed
    cut = Run(config, pixels=2, seed=1102, phase=0x0C80)
    cut.setup += [Event(WRITE, CONFIG, config.word),
                  Event(WRITE, PHASE, cut.phase),
                  Event(WRITE, CTRL, 1)]
    cut.echoes = random_echoes(cut.rng, cut.pixels)
    cut.synthesize(fixed_code(banks, 1, config))
    kept = cut.evaluate(fixed_code(banks, 1, config)).pixels[0]
    cut.stop()
    cut.events.append(Event(CLOCK_RESET, cycle=cut.pixel_start(cut.pixels) + 24, aux2=4))

    # first segment added to the kept words
    config = model.Config.make(pixel_segments=3, code_segments=1)
    first = Run(config, pixels=1, seed=1103, phase=0x5B00)
    first.setup += [Event(WRITE, CONFIG, config.word),
                    Event(WRITE, PHASE, first.phase),
                    Event(WRITE, CODE, 0x100),
                    Event(READ, CODE, expect=2),
                    Event(WRITE, CTRL, 1)]
    first.echoes = [[(61, 45.0, -0.6)]]
    first.synthesize(fixed_code(banks, 1, config))
    # test_mode over the feed of segment 0 clears its first flag, so it adds to the words
    # of the cut run. Segments 0 and 1 are quiet to keep the dump bank at 0 meanwhile.
    quiet = first.pixel_start(0)
    first.words[quiet:quiet + 2 * model.SEGMENT_CYCLES + 8] = 0
    result = first.evaluate(fixed_code(banks, 1, config))
    pixel = result.pixels[0]
    pixel.profile_i = np.clip(kept.profile_i + pixel.profile_i, model.PROFILE_MIN, model.PROFILE_MAX)
    pixel.profile_q = np.clip(kept.profile_q + pixel.profile_q, model.PROFILE_MIN, model.PROFILE_MAX)
    pixel.magnitudes = np.abs(pixel.profile_i) + np.abs(pixel.profile_q)
    pixel.peak_lag = int(np.argmax(pixel.magnitudes))
    pixel.peak = int(pixel.magnitudes[pixel.peak_lag])
    result.beats = model.bank_beats([pixel])
    result.peak_register = pixel.peak_register
    first.ready = (READY_ALWAYS, 0)
    first.events += [Event(WRITE, CTRL, 0, cycle=quiet + 8),
                     Event(TEST_MODE, cycle=quiet + model.SEGMENT_CYCLES - 8, aux2=70)]
    first.standard_post(banks, 0)
    return [held, cut, first]


def case_stream():
    # the bench's prof_ready schedule leaves a duty of about 0.5, with a 300-cycle stall in
    # every 1024 cycles, which 6 segments a pixel absorb without a drop
    config = model.Config.make(pixel_segments=6, code_segments=3)
    banks = Banks()
    run = Run(config, pixels=3 * model.BANK_PIXELS, seed=1201)
    code = random_code(run.rng, config.period_words)
    run.standard_setup(banks, code)
    run.echoes = random_echoes(run.rng, run.pixels, hold=3)
    run.ready = (READY_SCHEDULE, 0)
    run.synthesize(fixed_code(banks, 1, config))
    run.evaluate(fixed_code(banks, 1, config))
    run.stop()
    run.standard_post(banks, 0)
    return [run]


CASES = {
    "workload": case_workload,
    "handover": case_handover,
    "phase": case_phase,
    "swap": case_swap,
    "sync": case_sync,
    "resets": case_resets,
    "overflow": case_overflow,
    "saturation": case_saturation,
    "tracking": case_tracking,
    "registers": case_registers,
    "gates": case_gates,
    "stream": case_stream,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(root))
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    names = args.names or list(CASES)
    for name in names:
        folder = os.path.join(args.out, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        runs = CASES[name]()
        write_case(args.out, name, runs)
        cycles = sum(len(r.words) for r in runs)
        beats = sum(len(r.result.beats) for r in runs)
        print("%-10s %d model runs, %d ADC words, %d beats" % (name, len(runs), cycles, beats))


if __name__ == "__main__":
    main()
