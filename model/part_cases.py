"""Write the vectors of the partition bench (tb/part_tb.sv) to tests/part_cases."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corr_model as model  # noqa: E402

LAGS = model.LAGS
PARTS = model.PARTS
BANK_PIXELS = model.BANK_PIXELS
SEGMENT = model.SEGMENT_CYCLES

# Edges on the scale of the specification's phase loop table, where partition p takes a control
# word from its equalizer 3 - p edges after its entry register took it. E is that edge for a drain.
EQUALIZED = 3
DUMP_SEND = 4      # own tracking partial on dump_out at DUMP_SEND - p
PEAK_SEND = 71     # own peak on peak_out at PEAK_SEND - 2p
RMW_READ = 14      # profile RAM read of lag l at RMW_READ + 2l
RMW_WRITE = 17     # profile RAM write of lag l at RMW_WRITE + 2l
DRAIN_READ = 5     # drain read at E + DRAIN_READ - p
DRAIN_ANSWER = 7   # answer on rd_out at E + DRAIN_ANSWER - p

# shortest spacing of two dumps, and from a dump that writes to the next dump
DUMP_SPACING = 4
WRITE_SPACING = SEGMENT

# a new phase enters every partition this many edges after the dump of its segment
PHASE_EDGES = 15

# ADC words after the last segment of a model run
TAIL_WORDS = 1200

# edges to wait after a dump before its words are drained
SETTLE = 100

# control bus fields
SEG_START = 1 << 0
DUMP = 1 << 1
DUMP_WRITE = 1 << 2
DUMP_FIRST = 1 << 3
DUMP_LAST = 1 << 4
DUMP_PIXEL = 0xF << 5
DUMP_BANK = 1 << 9
TRACK_VALID = 1 << 10
RD_REQ = 1 << 18
STROBES = SEG_START | DUMP | RD_REQ

# mode word of a vector line
MODE_RST_N = 1 << 0
MODE_TEST = 1 << 1
MODE_CLEARED = 1 << 8
MODE_STOPPED = 1 << 9


def from_entry(part, edge):
    """Edges from the entry of a control word in partition part to edge `edge` of the specification's scale."""
    return EQUALIZED - part + edge


def dump_latency(part):
    return from_entry(part, DUMP_SEND - part)


def peak_latency(part):
    return from_entry(part, PEAK_SEND - 2 * part)


def answer_latency(part):
    return from_entry(part, DRAIN_ANSWER - part)


def control(seg_start=False, dump=False, write=False, first=False, last=False, pixel=0, bank=0,
            track=None, drain=None):
    """track is (partition, lag), drain is (partition, lag, pixel, bank)."""
    word = (SEG_START * seg_start | DUMP * dump | DUMP_WRITE * write | DUMP_FIRST * first
            | DUMP_LAST * last | pixel << 5 | bank << 9)
    if track is not None:
        word |= TRACK_VALID | track[0] << 11 | track[1] << 13
    if drain is not None:
        word |= RD_REQ | drain[0] << 19 | drain[1] << 21 | drain[2] << 26 | drain[3] << 30
    return word


def pack_chips(chip_i, chip_q):
    """Chip pair (A, B) on the sample bus."""
    return ((chip_i[0] & 0x1FF) | (chip_q[0] & 0x1FF) << 9
            | (chip_i[1] & 0x1FF) << 18 | (chip_q[1] & 0x1FF) << 27)


def unpack_chips(word):
    return ([model.signed(word, 9), model.signed(word >> 18, 9)],
            [model.signed(word >> 9, 9), model.signed(word >> 27, 9)])


def profile_word(word_i, word_q):
    return (int(word_i) & 0xFFFFFF) | (int(word_q) & 0xFFFFFF) << 24


def partial_word(part_i, part_q):
    return 1 << 32 | (int(part_i) & 0xFFFF) | (int(part_q) & 0xFFFF) << 16


def peak_word(part, lag, magnitude):
    return 1 << 32 | part << 30 | lag << 25 | magnitude


def magnitude_of(word):
    return abs(model.signed(word, 24)) + abs(model.signed(word >> 24, 24))


class Cycle:
    __slots__ = ("rst_n", "test_mode", "part", "moment", "stopped", "smp", "code", "ctl", "phase",
                 "dump", "peak", "rd")

    def __init__(self, rst_n, test_mode, part, phase):
        self.rst_n = rst_n
        self.test_mode = test_mode
        self.part = part
        self.moment = 0
        self.stopped = False
        self.smp = 0
        self.code = 0
        self.ctl = 0
        self.phase = phase
        self.dump = 0
        self.peak = 0
        self.rd = 0


class Vectors:
    """Inputs of the partition, one entry for each rising edge of clk."""

    def __init__(self, seed, part=0):
        self.rng = np.random.default_rng(seed)
        self.cycles = []
        self.rst_n = 0
        self.test_mode = 0
        self.part = part
        self.phase = 0
        self.chips = None
        self.extend(4)

    def __len__(self):
        return len(self.cycles)

    def __getitem__(self, edge):
        while edge >= len(self.cycles):
            self.extend(1)
        return self.cycles[edge]

    @property
    def now(self):
        return len(self.cycles)

    def extend(self, count, chips=None, busy=False):
        """Add count edges. chips (or the default set in self.chips) gives the chip pairs, busy asks
        for random chips and code, and otherwise the sample and code buses hold their last values."""
        for _ in range(count):
            cycle = Cycle(self.rst_n, self.test_mode, self.part, self.phase)
            chips = chips or self.chips
            if chips is not None:
                cycle.smp, cycle.code = chips(len(self.cycles))
            elif busy:
                values = self.rng.integers(-255, 256, 4)
                cycle.smp = pack_chips(values[:2], values[2:])
                cycle.code = int(self.rng.integers(0, 256))
            elif self.cycles:
                cycle.smp, cycle.code = self.cycles[-1].smp, self.cycles[-1].code
            self.cycles.append(cycle)
        return len(self.cycles) - count

    def reset(self, hold=5, test_mode=0, fall=8, rise=8, part=None, stopped=False):
        """rst_n low for hold edges, which clk leaves out if stopped."""
        at = self.extend(1)
        self.cycles[at].rst_n = 0
        self.cycles[at].moment = fall
        self.rst_n = 0
        self.test_mode = test_mode
        if part is not None:
            self.part = part
        self.extend(hold - 1)
        for cycle in self.cycles[at:]:
            cycle.stopped = stopped
        self.rst_n = 1
        at = self.extend(1)
        self.cycles[at].moment = rise
        return at

    def set_phase(self, edge, phase):
        """The top drives a new phase from this edge on, with the strobe in its first cycle."""
        self.phase = phase & 0xFFFF
        self[edge].phase = 1 << 16 | self.phase
        for cycle in self.cycles[edge + 1:]:
            cycle.phase = self.phase


class Partition:
    """Expected outputs of one partition for the given inputs, from the timing of the specification."""

    def __init__(self, vectors):
        self.cycles = vectors.cycles
        self.count = len(self.cycles)
        self.words = [{}, {}]
        self.unknown = [set(), set()]
        # profile RAM of each bank: address -> [(edge, word)] in edge order, None for a cut write
        self.stored = [{}, {}]
        # read-modify-write slots of each bank: edge -> (kind, address, word)
        self.busy = [{}, {}]
        self.collisions = {"read": 0, "write": 0}
        self.drains = []
        self.partials = []
        self.peaks = []
        self.own_dump = {}
        self.own_peak = {}
        self.own_rd = {}

    def loaded(self, edge):
        """Registers load at this edge, which needs rst_n high and, outside test_mode, the synchronizer done."""
        if edge < 0 or edge >= self.count:
            return False
        cycle = self.cycles[edge]
        if not cycle.rst_n:
            return False
        if cycle.test_mode:
            return True
        return edge >= 2 and self.cycles[edge - 1].rst_n and self.cycles[edge - 2].rst_n

    def survives(self, first, last):
        return all(self.loaded(edge) for edge in range(first, last + 1))

    def evaluate(self):
        self.loads = [self.loaded(edge) for edge in range(self.count)]
        self.despread()
        self.resolve_drains()
        return self.outputs()

    # own code chips, newest last

    def own_code(self, edge):
        if not self.loads[edge]:
            return (0, 0)
        code = self.cycles[edge].code
        return (code & 1, code >> 1 & 1)

    def despread(self):
        history = [0] * (2 * LAGS)
        acc_i = np.zeros(LAGS, dtype=np.int64)
        acc_q = np.zeros(LAGS, dtype=np.int64)
        known = False
        seg_open = False
        last_dump = last_write = None
        for edge, cycle in enumerate(self.cycles):
            history = history[2:] + list(self.own_code(edge))
            if not self.loads[edge]:
                known = False
                seg_open = False
                last_dump = last_write = None
                continue
            ctl = cycle.ctl
            part = cycle.part
            chip_i, chip_q = unpack_chips(cycle.smp)
            # chip A of this pair is history[-2], chip B history[-1]; lag l looks l chips back
            signs_a = model.code_signs([history[-2 - lag] for lag in range(LAGS)])
            signs_b = model.code_signs([history[-1 - lag] for lag in range(LAGS)])
            term_i = signs_a * chip_i[0] + signs_b * chip_i[1]
            term_q = signs_a * chip_q[0] + signs_b * chip_q[1]
            seg_start = bool(ctl & SEG_START)
            dump = bool(ctl & DUMP)
            snapshot = (acc_i.copy(), acc_q.copy(), known)
            if seg_start:
                acc_i, acc_q = term_i.copy(), term_q.copy()
                known = True
                seg_open = True
            elif cycle.test_mode or (seg_open and not dump):
                acc_i = acc_i + term_i
                acc_q = acc_q + term_q
                seg_open = seg_open and not dump
            else:
                seg_open = False
            acc_i = np.array([model.signed(int(v), 16) for v in acc_i])
            acc_q = np.array([model.signed(int(v), 16) for v in acc_q])
            if dump:
                assert last_dump is None or edge - last_dump >= DUMP_SPACING, "dumps too close at edge %d" % edge
                assert last_write is None or edge - last_write >= WRITE_SPACING, \
                    "dump too soon after a write at edge %d" % edge
                last_dump = edge
                if ctl & DUMP_WRITE:
                    last_write = edge
                self.dump(edge, part, ctl, cycle, snapshot)
            if ctl & RD_REQ and (ctl >> 19 & 3) == part:
                self.drain(edge, part, ctl)

    def dump(self, edge, part, ctl, cycle, snapshot):
        acc_i, acc_q, known = snapshot
        if ctl & TRACK_VALID and (ctl >> 11 & 3) == part:
            lag = ctl >> 13 & 0x1F
            assert known and lag < LAGS, "tracking partial at edge %d is not defined" % edge
            at = edge + dump_latency(part)
            if self.survives(edge, at):
                assert at not in self.own_dump
                self.own_dump[at] = partial_word(acc_i[lag], acc_q[lag])
                self.partials.append((edge, lag, int(acc_i[lag]), int(acc_q[lag])))
        if not ctl & DUMP_WRITE:
            return
        assert known, "profile write at edge %d from undefined accumulators" % edge
        final = edge + from_entry(part, RMW_WRITE + 2 * (LAGS - 1))
        window = range(edge, min(final + 1, self.count))
        cut = next((e for e in window if not self.loads[e]), None)
        flags, phase = self.segment_flags(edge, ctl, cycle.phase, window if cut is None else range(edge, cut))
        bank = flags >> 9 & 1
        pixel = flags >> 5 & 0xF
        assert pixel < BANK_PIXELS
        first = bool(flags & DUMP_FIRST)
        rot_i, rot_q = model.rotate(acc_i, acc_q, phase & 0xFFFF)
        words = self.words[bank]
        new = {}
        for lag in range(LAGS):
            address = pixel * LAGS + lag
            if first:
                word_i, word_q = int(rot_i[lag]), int(rot_q[lag])
            else:
                assert address in words and address not in self.unknown[bank], \
                    "read-modify-write of an undefined word at edge %d" % edge
                stored = words[address]
                word_i = int(np.clip(model.signed(stored, 24) + int(rot_i[lag]), model.PROFILE_MIN, model.PROFILE_MAX))
                word_q = int(np.clip(model.signed(stored >> 24, 24) + int(rot_q[lag]), model.PROFILE_MIN, model.PROFILE_MAX))
            new[address] = profile_word(word_i, word_q)
        self.slots(edge, part, bank, first, new, cut)
        if cut is not None:
            # cut by a reset: every word of the pixel may be old or new
            self.unknown[bank] |= set(new)
        else:
            words.update(new)
            self.unknown[bank] -= set(new)
        if flags & DUMP_LAST:
            magnitudes = [magnitude_of(new[pixel * LAGS + lag]) for lag in range(LAGS)]
            lag = int(np.argmax(magnitudes))
            at = edge + peak_latency(part)
            if self.survives(edge, at):
                assert at not in self.own_peak
                self.own_peak[at] = peak_word(part, lag, magnitudes[lag])
                self.peaks.append((edge, pixel, bank, lag, magnitudes[lag]))

    def segment_flags(self, edge, ctl, phase, window):
        """Flags and phase that the segment is written with. Under test_mode both load from the control
        and phase buses at every edge, so the vectors must then hold them and zero chips over the write."""
        if not any(self.cycles[e].test_mode for e in window):
            return ctl, phase
        fields = DUMP_FIRST | DUMP_LAST | DUMP_PIXEL | DUMP_BANK
        later = self.cycles[edge + 1]
        for e in window[1:]:
            cycle = self.cycles[e]
            assert cycle.test_mode and cycle.ctl & fields == later.ctl & fields \
                and not cycle.ctl & (SEG_START | DUMP), \
                "control word changes at edge %d while a write under test_mode loads its flags" % e
            assert cycle.smp == 0 and cycle.phase == later.phase, \
                "accumulators or phase change at edge %d while a write under test_mode loads its dump bank" % e
        return later.ctl & fields | ctl & ~fields, later.phase

    def slots(self, edge, part, bank, first, new, cut):
        """Profile RAM accesses of a segment. A reset at edge cut stops them and leaves the words undefined."""
        for lag, address in enumerate(sorted(new)):
            read = edge + from_entry(part, RMW_READ + 2 * lag)
            write = edge + from_entry(part, RMW_WRITE + 2 * lag)
            word = new[address]
            if cut is not None:
                word = None
                write = min(write, cut)
            if not first and (cut is None or read < cut):
                assert read not in self.busy[bank]
                self.busy[bank][read] = ("read", address, None)
            if cut is None or write < cut:
                assert write not in self.busy[bank]
                self.busy[bank][write] = ("write", address, word)
            self.stored[bank].setdefault(address, []).append((write, word))

    def word_at(self, bank, address, edge):
        """The word of an address as a read at this edge finds it, None if it is not defined."""
        for written, word in reversed(self.stored[bank].get(address, [])):
            if written < edge:
                return word
        return None

    def drain(self, edge, part, ctl):
        lag = ctl >> 21 & 0x1F
        pixel = ctl >> 26 & 0xF
        bank = ctl >> 30 & 1
        assert lag < LAGS and pixel < BANK_PIXELS
        at = edge + answer_latency(part)
        if not self.survives(edge, at):
            return
        assert at not in self.own_rd
        read = edge + from_entry(part, DRAIN_READ - part)
        self.drains.append((edge, at, read, bank, pixel, lag))

    def resolve_drains(self):
        """A drain in a read-modify-write slot of its bank returns the word of that access."""
        for edge, at, read, bank, pixel, lag in self.drains:
            address = pixel * LAGS + lag
            if read in self.busy[bank]:
                kind, address, word = self.busy[bank][read]
                self.collisions[kind] += 1
                if kind == "read":
                    word = self.word_at(bank, address, read)
            else:
                word = self.word_at(bank, address, read)
            assert word is not None, "drain at edge %d reads an undefined word" % edge
            self.own_rd[at] = word

    def outputs(self):
        lines = []
        for edge, cycle in enumerate(self.cycles):
            mode = (MODE_RST_N * cycle.rst_n | MODE_TEST * cycle.test_mode | cycle.part << 2 | cycle.moment << 4
                    | MODE_STOPPED * cycle.stopped)
            falls = edge > 0 and self.cycles[edge - 1].rst_n and not cycle.rst_n
            if edge > 0 and self.cycles[edge - 1].rst_n != cycle.rst_n:
                assert 1 <= cycle.moment <= 15
            if falls:
                mode |= MODE_CLEARED
            if not self.loads[edge]:
                expected = [0] * 7
            else:
                north = self.cycles[edge - 1].peak if edge > 0 and self.loads[edge - 1] else 0
                peak = north
                if edge in self.own_peak:
                    own = self.own_peak[edge]
                    if not north >> 32 or (own & 0x1FFFFFF) >= (north & 0x1FFFFFF):
                        peak = own
                assert not (edge in self.own_dump and cycle.dump >> 32), "dump bus meets at edge %d" % edge
                assert not (edge in self.own_rd and cycle.rd >> 48), "readout bus meets at edge %d" % edge
                expected = [cycle.smp, cycle.code >> 2, cycle.ctl, cycle.phase,
                            self.own_dump.get(edge, cycle.dump), peak,
                            1 << 48 | self.own_rd[edge] if edge in self.own_rd else cycle.rd]
            inputs = [cycle.smp, cycle.code, cycle.ctl, cycle.phase, cycle.dump, cycle.peak, cycle.rd]
            lines.append((mode, inputs, expected))
        return lines


# files

def write_run(folder, name, vectors, note):
    partition = Partition(vectors)
    lines = partition.evaluate()
    path = os.path.join(folder, name + ".hex")
    rows = []
    for mode, inputs, expected in lines:
        fields = ["%x" % v for v in [mode] + inputs + expected]
        text = " ".join(fields)
        if rows and rows[-1][1] == text and not (mode & (MODE_CLEARED | 0xF0)):
            rows[-1][0] += 1
        else:
            rows.append([1, text])
    with open(path, "w") as handle:
        handle.write("// %d edges, generated by model/part_cases.py: %s\n" % (len(lines), note))
        for count, text in rows:
            handle.write("%d %s\n" % (count, text))
    return partition


# traffic as the top sends it

class TopRun:
    """A run of corr_top from the reference model, seen at the ports of partition part."""

    def __init__(self, vectors, config, pixels, seed, threshold, loop, phase, echoes, drift, ready):
        self.vectors = vectors
        self.config = config
        self.rng = np.random.default_rng(seed)
        self.part = vectors.part
        self.code = [int(w) for w in self.rng.integers(0, 1 << 63, config.period_words, dtype=np.uint64)]
        # the ADC runs on while the last banks drain
        words = SEGMENT * (pixels * config.pixel_segments + 1) + TAIL_WORDS
        self.bits = model.code_bits(lambda k: self.code, config, 2 * words)
        self.words = self.synthesize(words, echoes, drift)
        self.result = model.run(self.words, lambda k: self.code, config, pixels, threshold=threshold,
                                loop_enable=loop, phase=phase)
        self.chip_i, self.chip_q = model.chips_of(self.words)
        self.ready = ready
        self.phase = phase

    def synthesize(self, count, echoes, drift):
        chips = 2 * count
        signs = model.code_signs(self.bits)
        sample = np.arange(4 * chips)
        chip = sample // 4
        wave = np.zeros(4 * chips)
        segment = np.maximum(chip // model.SEGMENT_CHIPS - 1, 0)
        pixel = np.minimum(segment // self.config.pixel_segments, len(echoes) - 1)
        turn = drift * chip
        for number, (lag, amplitude, theta) in enumerate(echoes):
            where = pixel == number
            source = signs[np.maximum(chip[where] - lag, 0)]
            wave[where] += amplitude * source * np.cos(np.pi / 2 * sample[where] + theta + turn[where])
        wave += self.rng.normal(0.0, 2.0, wave.shape)
        return model.pack_samples(np.clip(np.round(wave), -128, 127).astype(np.int64))

    def slot_bits(self, chip, slot):
        shift = (self.part + slot) * LAGS
        if slot > PARTS - 1 - self.part or chip - shift < 0:
            return 0
        return int(self.bits[chip - shift])

    def chips(self, start):
        def at(edge):
            pair = edge - start
            if pair < 0 or pair >= len(self.words):
                values = self.rng.integers(-20, 21, 4)
                return pack_chips(values[:2], values[2:]), 0
            chip = 2 * pair
            code = 0
            for slot in range(PARTS):
                code |= self.slot_bits(chip, slot) << 2 * slot | self.slot_bits(chip + 1, slot) << 2 * slot + 1
            return pack_chips(self.chip_i[chip:chip + 2], self.chip_q[chip:chip + 2]), code
        return at

    def play(self):
        vectors = self.vectors
        result = self.result
        config = self.config
        part = self.part
        start = vectors.now
        vectors.extend(len(self.words), chips=self.chips(start))
        vectors.set_phase(start, self.phase)
        vectors.chips = self.chips(start)
        partials = {}
        banks = []
        for segment in result.segments:
            pixel = result.pixels[segment.pixel]
            step = segment.index % config.pixel_segments
            seg = start + SEGMENT * (segment.index + 1)
            end = seg + SEGMENT
            vectors[seg].ctl |= SEG_START
            slot = pixel.slot if pixel.accumulated else 0
            bank = pixel.bank % 2 if pixel.accumulated else 0
            track = None
            if segment.tracked:
                track = divmod(segment.track_lag, LAGS)
            vectors[end].ctl |= control(dump=True, write=pixel.accumulated, first=step == 0,
                                        last=step == config.pixel_segments - 1, pixel=slot, bank=bank,
                                        track=track)
            part_i, part_q = model.despread(self.chip_i, self.chip_q, model.code_signs(self.bits), segment.index)
            if track is not None:
                partials[segment.index] = (end, segment.track_lag, part_i, part_q)
                owner = track[0]
                if owner > part:
                    # the owner's partial comes from the north in the edge that the own partial would take
                    at = end + dump_latency(part)
                    vectors[at].dump = partial_word(part_i[segment.track_lag], part_q[segment.track_lag])
            vectors.set_phase(end + PHASE_EDGES, segment.phase_after)
            if pixel.accumulated and step == config.pixel_segments - 1:
                north = self.north_peak(pixel)
                if north is not None:
                    vectors[end + peak_latency(part) - 1].peak = north
                if pixel.slot == BANK_PIXELS - 1 or pixel.index == result.pixels[-1].index:
                    banks.append((end, pixel.bank))
        drained = 0
        for end, bank in banks:
            drained = self.drain_bank(max(end + 112, drained), bank)
        vectors.extend(max(0, drained + 20 - vectors.now))
        vectors.chips = None
        self.partials = partials
        return start

    def north_peak(self, pixel):
        best = None
        for owner in range(PARTS - 1, self.part, -1):
            lags = pixel.magnitudes[owner * LAGS:(owner + 1) * LAGS]
            lag = int(np.argmax(lags))
            if best is None or lags[lag] >= best[2]:
                best = (owner, lag, int(lags[lag]))
        return None if best is None else peak_word(*best)

    def drain_bank(self, edge, bank):
        """Requests for every beat of a bank, against the places the host frees."""
        vectors = self.vectors
        pixels = self.result.banks[bank]
        for slot, pixel in enumerate(pixels):
            for lag in range(model.NLAGS):
                while self.rng.random() > self.ready:
                    edge += 1
                owner, own_lag = divmod(lag, LAGS)
                vectors[edge].ctl |= control(drain=(owner, own_lag, slot, bank % 2))
                if owner > self.part:
                    at = edge + answer_latency(self.part)
                    vectors[at].rd = 1 << 48 | profile_word(pixel.profile_i[lag], pixel.profile_q[lag])
                edge += 1
        return edge


# runs

def run_workload(folder):
    part = 1
    vectors = Vectors(seed=11, part=part)
    vectors.reset(hold=6, rise=9)
    vectors.extend(20)
    config = model.Config.make(pixel_segments=2, code_segments=5, kp_shift=2, ki_shift=6)
    rng = np.random.default_rng(12)
    pixels = 2 * BANK_PIXELS + 3
    echoes = []
    for number in range(pixels):
        if number % 4 == 0:
            lag = int(rng.integers(0, model.NLAGS))
        echoes.append((lag, float(rng.uniform(30, 55)), float(rng.uniform(-np.pi, np.pi))))
    top = TopRun(vectors, config, pixels, seed=13, threshold=3000, loop=True, phase=0x3A51,
                 echoes=echoes, drift=0.15 / model.SEGMENT_CHIPS, ready=0.9)
    top.play()
    partition = write_run(folder, "workload", vectors,
                          "corr_top run of %d pixels of 2 segments at partition 1" % pixels)

    # the partition's own words and partials are the model's
    result = top.result
    for edge, at, _, bank, pixel, lag in partition.drains:
        word = partition.own_rd[at]
        owner = [p for p in result.delivered if p.bank % 2 == bank and p.slot == pixel]
        assert any(profile_word(p.profile_i[part * LAGS + lag], p.profile_q[part * LAGS + lag]) == word
                   for p in owner), "drained word differs from the model"
    tracked = {end: (lag, part_i, part_q) for end, lag, part_i, part_q in top.partials.values()}
    for edge, lag, part_i, part_q in partition.partials:
        global_lag, model_i, model_q = tracked[edge]
        assert global_lag == part * LAGS + lag
        assert (model_i[global_lag], model_q[global_lag]) == (part_i, part_q)
    for edge, pixel, bank, lag, magnitude in partition.peaks:
        owner = [p for p in result.delivered if p.bank % 2 == bank and p.slot == pixel]
        assert any(int(p.magnitudes[part * LAGS + lag]) == magnitude for p in owner)
    tracked_own = len(partition.partials)
    assert len(partition.drains) == LAGS * len(result.delivered) and tracked_own > 3
    return partition


def random_traffic(vectors, count):
    """Every bus busy, with the strobes of the control bus at 0."""
    rng = vectors.rng
    first = vectors.extend(count)
    for cycle in vectors.cycles[first:]:
        cycle.smp = int(rng.integers(1, 1 << 36))
        cycle.code = int(rng.integers(1, 256))
        cycle.ctl = int(rng.integers(1, 1 << 31)) & ~STROBES
        cycle.phase = int(rng.integers(1, 1 << 17))
        cycle.dump = 1 << 32 | int(rng.integers(0, 1 << 32))
        cycle.peak = 1 << 32 | int(rng.integers(0, 1 << 32))
        cycle.rd = 1 << 48 | int(rng.integers(0, 1 << 48))
    return first


def segment(vectors, dump, length=SEGMENT):
    """A segment of random chips from now, and the given control word at its end. Returns the dump's edge."""
    vectors.extend(LAGS // 2, busy=True)
    start = vectors.extend(1, busy=True)
    vectors[start].ctl |= SEG_START
    vectors.extend(length - 1, busy=True)
    end = vectors.extend(1)
    vectors[end].ctl |= dump
    return end


def drain_pixel(vectors, pixel, bank, part=None, gap=0):
    part = vectors.part if part is None else part
    first = vectors.now
    for lag in range(LAGS):
        at = vectors.extend(1 + gap)
        vectors[at].ctl |= control(drain=(part, lag, pixel, bank))
    return first


def run_resets(folder):
    vectors = Vectors(seed=21)
    vectors.reset(hold=6)

    # assertion and release at points across the cycle, under traffic
    moments = [2, 5, 8, 11, 14]
    for trial in range(10):
        mode = trial % 2
        random_traffic(vectors, 6)
        vectors.reset(hold=5, test_mode=mode, fall=moments[trial % 5], rise=moments[(3 * trial + 1) % 5],
                      part=trial % PARTS)
        random_traffic(vectors, 6)
    vectors.reset(hold=4, test_mode=0, part=0)

    # resets that cut work in flight, then the same work in full. With clk stopped through the
    # reset and test_mode taking the synchronizer out, only the reset itself clears the pipelines
    # of the tracking partial and the drain answer, and the peak on its way to the merge, which
    # the partition holds back for 2 x (3 - p) edges.
    for part in range(PARTS):
        vectors.reset(hold=4, part=part, fall=3 + 3 * part, rise=13 - 2 * part)
        vectors.extend(16)
        for bank in range(2):
            segment(vectors, control(dump=True, write=True, first=True, last=True, pixel=2 + bank, bank=bank))
        vectors.extend(SETTLE)
        merge = peak_latency(part) - 2 * (PARTS - 1 - part)
        stopped = [(cut, True) for cut in list(range(2, 9)) + [merge - 1, merge, merge + 1]]
        for cut, stop in [(cut, False) for cut in (1, 3, 5, 8, 40, 60, peak_latency(part) - 1)] + stopped:
            if stop:
                vectors.reset(hold=4, part=part)
            vectors.extend(16)
            end = segment(vectors, control(dump=True, write=True, first=True, last=True, pixel=5, bank=0,
                                           track=(part, (7 * cut) % LAGS), drain=(part, cut % LAGS, 3, 1)))
            vectors[end - 2].ctl |= control(drain=(part, 1, 3, 1))
            vectors[end - 1].ctl |= control(drain=(part, 2, 2, 0))
            if cut > 1:
                vectors[end + 1].ctl |= SEG_START
            vectors.extend(end + cut - vectors.now)
            vectors.reset(hold=4, test_mode=int(stop), fall=2 + cut % 12, rise=6, stopped=stop)
            vectors.extend(peak_latency(part) + 30)
        vectors.reset(hold=4, part=part)
        vectors.extend(12)
        segment(vectors, control(dump=True, write=True, first=True, last=True, pixel=5, bank=0,
                                 track=(part, 11)))
        vectors.extend(SETTLE)
        drain_pixel(vectors, 5, 0)
        drain_pixel(vectors, 2, 0)
        drain_pixel(vectors, 3, 1, gap=1)
        vectors.extend(20)
    return write_run(folder, "resets", vectors, "reset assertion and release, and resets that cut work in flight")


def run_hold(folder):
    vectors = Vectors(seed=31, part=3)
    vectors.reset(hold=6)
    # odd sums under test_mode show a stuck or inverted top bit of an accumulator
    gaps = {0: [64, 90, 20, 7], 1: [37, 51, 23, 64]}
    for step, part in enumerate((3, 2, 1, 0)):
        for mode in (0, 1):
            vectors.reset(hold=5, test_mode=mode, part=part)
            vectors.extend(12)
            lag = (5 * part + 3 + 11 * mode) % LAGS
            segment(vectors, control(dump=True, track=(part, lag)))
            vectors.extend(gaps[mode][step] - 1, busy=True)
            if mode:
                second = vectors.extend(1)
                vectors[second].ctl |= control(dump=True, track=(part, lag))
            else:
                # a second dump with no segment start between loads the same accumulators again
                second = vectors.extend(1)
                vectors[second].ctl |= control(dump=True, write=True, first=True, last=True, pixel=part,
                                               bank=part % 2, track=(part, (lag + 9) % LAGS))
                vectors.extend(SETTLE)
                drain_pixel(vectors, part, part % 2)
            vectors.extend(16)

            # dumps at the shortest spacing show every lag, of an odd sum under test_mode, and only
            # the last one writes
            end = segment(vectors, 0, length=SEGMENT - mode * (1 + 2 * step))
            for lag in range(LAGS):
                vectors[end + DUMP_SPACING * lag].ctl |= control(dump=True, track=(part, lag))
            if not mode:
                vectors[end + DUMP_SPACING * (LAGS - 1)].ctl |= control(
                    dump=True, write=True, first=True, last=True, pixel=BANK_PIXELS - 1 - part, bank=1 - part % 2)
                vectors.extend(SETTLE)
                drain_pixel(vectors, BANK_PIXELS - 1 - part, 1 - part % 2)
            vectors.extend(16)
        reload_flags(vectors, part)
    return write_run(folder, "hold", vectors, "accumulators held between a dump and the next segment start, "
                                              "and open under test_mode, dumps at the shortest spacing, and "
                                              "flags reloaded under test_mode, in every position")


def reload_flags(vectors, part):
    """A write under test_mode takes first, last, pixel and bank from the control words after its dump."""
    def quiet(edge):
        return 0, 0

    vectors.reset(hold=5, part=part)
    vectors.extend(12)
    segment(vectors, control(dump=True, write=True, first=True, pixel=4, bank=0))
    vectors.extend(LAGS // 2, busy=True)
    start = vectors.extend(1, busy=True)
    vectors[start].ctl |= SEG_START
    vectors.extend(SEGMENT - 1, busy=True)

    # the accumulators and the phase hold, so the reloaded dump bank keeps the segment's sums
    vectors.test_mode = 1
    end = vectors.extend(1, chips=quiet)
    vectors[end].ctl |= control(dump=True, write=True, pixel=4, bank=0)
    after = vectors.extend(from_entry(part, RMW_WRITE + 2 * LAGS), chips=quiet)
    for cycle in vectors.cycles[after:]:
        cycle.ctl |= control(write=True, first=True, last=True, pixel=5, bank=1)
    vectors.test_mode = 0
    vectors.extend(SETTLE)
    drain_pixel(vectors, 5, 1)
    drain_pixel(vectors, 4, 0, gap=1)
    vectors.extend(16)


def run_drain(folder):
    vectors = Vectors(seed=41, part=0)
    vectors.reset(hold=6)
    vectors.extend(8)
    vectors.set_phase(vectors.now, 0x6C35)
    vectors.extend(8)

    # pixel 1 then pixel 0 of bank 0
    end = segment(vectors, control(dump=True, write=True, first=True, pixel=1, bank=0))
    vectors[end].ctl |= SEG_START
    vectors.extend(SEGMENT - 1, busy=True)
    end = vectors.extend(1)
    vectors[end].ctl |= control(dump=True, write=True, first=True, pixel=0, bank=0)
    vectors.extend(120)

    # idle bank, then a whole pixel each
    at = vectors.extend(1)
    vectors[at].ctl |= control(drain=(0, 5, 0, 0))
    vectors.extend(20)
    drain_pixel(vectors, 0, 0)
    drain_pixel(vectors, 1, 0)
    vectors.extend(12)

    # pixel 1 rewritten by a first segment while pixel 0 is drained from its dump on
    segment(vectors, control(dump=True, write=True, first=True, pixel=1, bank=0, drain=(0, 0, 0, 0)))
    for n in range(1, 150):
        at = vectors.extend(1)
        vectors[at].ctl |= control(drain=(0, n % LAGS, 0, 0))
    vectors.extend(40)
    drain_pixel(vectors, 1, 0)
    drain_pixel(vectors, 0, 0)

    # a later segment of pixel 1 reads and writes while pixel 1 itself is drained
    vectors.set_phase(vectors.now, 0xB3C2)
    segment(vectors, control(dump=True, write=True, pixel=1, bank=0, drain=(0, 0, 1, 0)))
    for n in range(1, 120):
        at = vectors.extend(1)
        vectors[at].ctl |= control(drain=(0, n % LAGS, 1, 0))
    vectors.extend(40)

    # bank 1 fills while bank 0 drains, with the other partitions' requests and answers between
    vectors.set_phase(vectors.now, 0x1234)
    seg = vectors.extend(1)
    vectors[seg].ctl |= SEG_START
    vectors.extend(3 * SEGMENT + answer_latency(0), busy=True)
    for pixel in range(3):
        for n in range(SEGMENT):
            owner = n % PARTS
            lag = (n // PARTS + 6 * pixel) % LAGS
            vectors[seg + n].ctl |= control(drain=(owner, lag, n % 2, 0))
            if owner > 0:
                word = int(vectors.rng.integers(0, 1 << 48))
                vectors[seg + n + answer_latency(0)].rd = 1 << 48 | word
        seg += SEGMENT
        vectors[seg].ctl |= SEG_START * (pixel < 2) | control(dump=True, write=True, first=True,
                                                              last=pixel == 2, pixel=7 + pixel, bank=1)
    vectors.extend(seg + SETTLE + 10 - vectors.now)
    for pixel in range(7, 10):
        drain_pixel(vectors, pixel, 1)
    vectors.extend(20)
    partition = write_run(folder, "drain", vectors, "drains of idle and filling banks")
    assert partition.collisions["read"] and partition.collisions["write"], partition.collisions
    return partition


def run_saturation(folder):
    vectors = Vectors(seed=51, part=2)
    vectors.reset(hold=6)
    vectors.set_phase(vectors.now, 0)

    # chip B and its code chip are chip A's negated, so even lags see (+32640, -32640) and odd lags the opposite
    def steady(sign):
        def chips(edge):
            return pack_chips([255 * sign, -255 * sign], [-255 * sign, 255 * sign]), 0xAA
        return chips

    def segments(count, sign, first=False, checkpoint=False):
        for step in range(count):
            start = vectors.extend(1, chips=steady(sign))
            vectors[start].ctl |= SEG_START
            vectors.extend(SEGMENT, chips=steady(sign))
            last = checkpoint and step == count - 1
            vectors[vectors.now - 1].ctl |= control(dump=True, write=True, first=first and step == 0,
                                                    last=last, pixel=9, bank=1)
            vectors.cycles[-1].ctl &= ~SEG_START

    vectors.extend(16, chips=steady(1))
    segments(100, 1, first=True, checkpoint=True)
    vectors.extend(SETTLE, chips=steady(1))
    drain_pixel(vectors, 9, 1)
    vectors.extend(12)
    segments(60, 1, checkpoint=True)
    vectors.extend(SETTLE, chips=steady(1))
    drain_pixel(vectors, 9, 1)
    vectors.extend(12)
    segments(3, -1, checkpoint=True)
    vectors.extend(SETTLE)
    drain_pixel(vectors, 9, 1, gap=2)
    vectors.extend(20)
    partition = write_run(folder, "saturation", vectors, "one pixel saturated in both directions of I and Q")
    saturated = [p for p in partition.peaks if p[4] == 2 * model.PROFILE_MAX + 1]
    assert saturated, "the pixel does not saturate"
    return partition


PHASES = [0x0000, 0x1FFF, 0x2000, 0x2001, 0x3FFF, 0x4000, 0x5FFF, 0x6000, 0x7FFF, 0x8000,
          0x9FFF, 0xA000, 0xBFFF, 0xC000, 0xDFFF, 0xE000, 0xE001, 0xFFFF, 0x13A7, 0x9C5D]


def run_phase(folder):
    vectors = Vectors(seed=61, part=3)
    vectors.reset(hold=6)
    vectors.extend(20)
    rng = vectors.rng
    seg = vectors.extend(1)
    vectors[seg].ctl |= SEG_START
    for index, phase in enumerate(PHASES):
        bank = index // BANK_PIXELS % 2
        pixel = index % BANK_PIXELS
        end = seg + SEGMENT
        vectors.extend(end - vectors.now + 1, busy=True)
        owner = int(rng.integers(0, PARTS))
        vectors[end].ctl |= control(dump=True, write=True, first=True, last=True, pixel=pixel, bank=bank,
                                    track=(owner, int(rng.integers(0, LAGS))))
        if index + 1 < len(PHASES):
            vectors[end].ctl |= SEG_START
        vectors.set_phase(end - 40, phase)
        # drains of the bank that is not filling, at the rate of a busy host
        if index > BANK_PIXELS + 1:
            for n in range(SEGMENT):
                if rng.random() < 0.6:
                    vectors[seg + n].ctl |= control(drain=(3, int(rng.integers(0, LAGS)),
                                                           int(rng.integers(0, BANK_PIXELS)), 0))
        seg = end
    vectors.extend(SETTLE)
    for pixel in range(BANK_PIXELS):
        drain_pixel(vectors, pixel, 1)
        drain_pixel(vectors, pixel, 0, gap=pixel % 2)
    vectors.extend(20)
    return write_run(folder, "phase", vectors, "one segment at each phase around the quadrant edges")


def run_peak(folder):
    part = 2
    vectors = Vectors(seed=71, part=part)
    vectors.reset(hold=6)
    vectors.extend(16)
    rng = vectors.rng
    code = [int(b) for b in rng.integers(0, 2, 4096)]

    def echo(lag, amplitude, theta):
        def chips(edge):
            pair = []
            for chip in (2 * edge, 2 * edge + 1):
                sign = 1 - 2 * code[(chip - lag) % len(code)]
                pair.append((amplitude * np.cos(theta) * sign, amplitude * np.sin(theta) * sign))
            noise = rng.normal(0.0, 3.0, 4)
            values_i = [int(np.clip(round(pair[k][0] + noise[k]), -255, 255)) for k in range(2)]
            values_q = [int(np.clip(round(pair[k][1] + noise[2 + k]), -255, 255)) for k in range(2)]
            own = (code[(2 * edge) % len(code)], code[(2 * edge + 1) % len(code)])
            return pack_chips(values_i, values_q), own[0] | own[1] << 1 | int(rng.integers(0, 64)) << 2
        return chips

    def constant(value_i, value_q, pattern):
        def chips(edge):
            return pack_chips([value_i, value_i], [value_q, value_q]), pattern
        return chips

    # (chips, north relative to the own peak: None for no north peak, or a magnitude offset)
    cases = [
        (echo(23, 60, 0.4), None),
        (echo(0, 50, -1.9), +1),
        (echo(11, 40, 2.8), 0),
        (echo(22, 45, 1.1), -1),
        (echo(6, 35, -0.3), +40000),
        (echo(17, 30, 0.9), -40000),
        (constant(37, -12, 0), 0),
        (constant(0, 0, 0), 0),
        (constant(0, 0, 0), None),
        (echo(1, 55, -2.5), +1000000),
    ]
    pixel = 0
    for chips, north in cases:
        vectors.extend(12, chips=chips)
        seg = vectors.extend(1, chips=chips)
        vectors[seg].ctl |= SEG_START
        vectors.extend(SEGMENT - 1, chips=chips)
        mid = vectors.extend(1, chips=chips)
        vectors[mid].ctl |= SEG_START | control(dump=True, write=True, first=True, pixel=pixel, bank=pixel % 2)
        vectors.extend(SEGMENT - 1, chips=chips)
        end = vectors.extend(1, chips=chips)
        vectors[end].ctl |= control(dump=True, write=True, last=True, pixel=pixel, bank=pixel % 2)
        at = end + peak_latency(part)
        vectors.extend(at + 12 - vectors.now)
        if north is not None:
            own = Partition(vectors)
            own.evaluate()
            magnitude = own.own_peak[at] & 0x1FFFFFF
            vectors[at - 1].peak = peak_word(3, int(rng.integers(0, LAGS)), max(0, magnitude + north))
        pixel = (pixel + 1) % BANK_PIXELS

    # a segment that writes no word sends no peak, while peaks from the north pass at any time
    seg = segment(vectors, control(dump=True, last=True, pixel=3, bank=1, track=(part, 4)))
    for offset in (3, 9, 10, 40, peak_latency(part) - 1):
        vectors[seg + offset].peak = peak_word(3, offset % LAGS, int(rng.integers(0, 1 << 25)))
    vectors.extend(peak_latency(part) + 10)
    for pixel in range(BANK_PIXELS):
        drain_pixel(vectors, pixel, pixel % 2)
    vectors.extend(20)
    partition = write_run(folder, "peak", vectors, "peaks at the ends and in the middle of the lags, ties, "
                                                   "and merges with the north")
    lags = [p[3] for p in partition.peaks]
    assert 0 in lags and LAGS - 1 in lags
    return partition


RUNS = {
    "workload": run_workload,
    "resets": run_resets,
    "hold": run_hold,
    "drain": run_drain,
    "saturation": run_saturation,
    "phase": run_phase,
    "peak": run_peak,
}

README = """\
Partition bench vectors
=======================

Every file in this folder except this one is generated by ``model/part_cases.py`` from the
reference model and must not be edited. ``python3 model/part_cases.py`` rebuilds them all from
fixed seeds, and ``python3 model/part_cases.py NAME ...`` rebuilds the named runs.

Runs
----

Each ``NAME.hex`` belongs to the run ``+test=NAME`` of ``tb/part_tb.sv``.

=========== ============================================================================================
Run         Content
=========== ============================================================================================
workload    A run of ``corr_top`` from the model seen at partition 1: 23 pixels of 2 segments, phase
            loop on with drift, drains of each waiting bank, and the north partitions' traffic
resets      Assertion and release of ``rst_n`` across the cycle under traffic, with ``test_mode`` at 0
            and 1, then resets that cut dumps, drains and peaks in flight, in every position, also with
            ``clk`` stopped through the reset
hold        Accumulators held between a dump and the next segment start, and open under ``test_mode``,
            dumps at the shortest spacing, and a write under ``test_mode`` whose flags reload from the
            control bus, in every position
drain       Drains of idle banks, of the filling bank in and between the read-modify-write slots, and of
            one bank while the other fills
saturation  One pixel of 163 segments that saturates I and Q in both directions and leaves saturation
phase       One segment at each of 20 phases around the quadrant edges
peak        Peaks at the first, last and middle lags, ties, merges with the north peak, and north peaks
            that pass alone
=========== ============================================================================================

Files
-----

The first line of ``NAME.hex`` is a comment that starts with the number of edges. Every other
line describes one or more rising edges of ``clk`` and holds, in hexadecimal and separated by
spaces, the repeat count (decimal), the mode word, the seven input buses and the seven output
buses expected after the edge:

=========== ===========================================================================
Field       Content
=========== ===========================================================================
count       Number of edges with these inputs and outputs
mode        See below
inputs      ``smp_in``, ``code_in``, ``ctl_in``, ``phase_in``, ``dump_in``, ``peak_in``, ``rd_in``
outputs     ``smp_out``, ``code_out``, ``ctl_out``, ``phase_out``, ``dump_out``, ``peak_out``, ``rd_out``
=========== ===========================================================================

========= ===========================================================================
Mode bits Meaning
========= ===========================================================================
0         ``rst_n``
1         ``test_mode``
3:2       ``part_index``
7:4       Moment of a change of ``rst_n`` before the edge, in sixteenths of the period after the previous edge
8         ``rst_n`` falls before this edge, and every bus output must be 0 at once
9         ``clk`` has no rising edge here
========= ===========================================================================
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "part_cases"))
    args = parser.parse_args()
    names = args.runs or list(RUNS)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(README)
    for name in names:
        path = os.path.join(args.out, name + ".hex")
        if os.path.exists(path):
            os.remove(path)
        partition = RUNS[name](args.out)
        print("%-11s %6d edges, %4d answers, %3d partials, %3d peaks, %d drains in busy slots" % (
            name, partition.count, len(partition.own_rd), len(partition.own_dump),
            len(partition.own_peak), sum(partition.collisions.values())))


if __name__ == "__main__":
    main()
