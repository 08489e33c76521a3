# ============================================================================
# lane_model.py  Lane partition from samples to elastic-buffer writes
# ============================================================================

from dataclasses import dataclass

import numpy as np

from .bits import mask
from .channel import SAMPLE_NS, SAMPLES_PER_WORD
from .coding_40g import is_marker
from .coding_pcie import is_eieos, is_skp_head, skp_head_hold, skp_length, skp_lfsr_field
from .pcie_lfsr import PcieLfsr
from .scrambler58 import Scrambler58

MODE_OFF = 0
MODE_10GBASE = 1
MODE_40GBASE = 2
MODE_PCIE = 3

TYPE_DATA = 0
TYPE_CONTROL = 1
TYPE_MARKER = 2
TYPE_ORDERED_SET = 3
TYPE_EIEOS = 4
TYPE_SKP = 5
TYPE_INVALID = 7

UNITS_PER_CYCLE = 1024
UNITS_PER_SAMPLE = 64

# Lane edges from the sample line of a block's last bit to its elastic-buffer
# write
WRITE_LATENCY_CYCLES = 13

# The lane's lock status changes this many lane cycles before the write of
# the block at which lock is gained or lost (stages 10 to 12). At a gain the
# status may rise up to one block earlier, which no block shows.
LOCK_LEAD_CYCLES = 3

LOCK_64B66B = 64
LOSS_WINDOW = 64
LOSS_64B66B = 16
LOSS_128B130B = 8


@dataclass
class LaneConfig:
    mode: int = MODE_10GBASE
    threshold: int = 0x80
    hysteresis: int = 4
    rate: int = 0xA5000
    seed: int = 0x1DBFBC
    marker: int = 0


@dataclass
class LaneBlock:
    block: int
    type: int
    marker: int
    gap: int
    time_units: int
    write_cycle: int

    @property
    def eb_time(self):
        return self.time_units & mask(26)


# Crossing detection and ideal clock recovery

def find_crossings(samples, threshold, hysteresis):
    # Comparator with hysteresis. Each crossing is timed by linear
    # interpolation at the threshold on the pair of samples that straddles it.
    # The pair must end at the sample that changes the level or at the one
    # before, which then lies inside the band.
    codes = samples.reshape(-1).astype(np.int64)
    state = codes[0] > threshold
    last_straddle = None
    times = []
    for index in range(1, len(codes)):
        previous = codes[index - 1]
        current = codes[index]
        if (previous > threshold) != (current > threshold):
            last_straddle = index - 1
        if not state and current > threshold + hysteresis // 2:
            state = True
        elif state and current <= threshold - hysteresis // 2:
            state = False
        else:
            continue
        if last_straddle is None or last_straddle < index - 2:
            continue
        low = codes[last_straddle]
        high = codes[last_straddle + 1]
        position = last_straddle + (threshold + 0.5 - low) / (high - low)
        times.append(position * SAMPLE_NS)
    return np.array(times)


def recover_grid(crossings, rate_bits_per_ns):
    # Bit boundaries t = origin + n * interval, from a least-squares fit to the
    # crossings. Indices are assigned in order with a tracking estimate, so a
    # frequency offset of a few hundred ppm is followed.
    interval = 1.0 / rate_bits_per_ns
    origin = crossings[0]
    indices = np.zeros(len(crossings), dtype=np.int64)
    for position in range(1, len(crossings)):
        indices[position] = int(round((crossings[position] - origin) / interval))
        if position % 32 == 0:
            start = max(0, position - 512)
            slope, intercept = np.polyfit(indices[start:position + 1], crossings[start:position + 1], 1)
            interval = slope
            origin = intercept
    slope, intercept = np.polyfit(indices, crossings, 1)
    return intercept, slope


def slice_bits(samples, threshold, origin, interval):
    codes = samples.reshape(-1)
    first = int(np.ceil(-origin / interval))
    bits = []
    starts = []
    centres = []
    index = first
    while True:
        start = origin + index * interval
        centre = start + interval / 2
        sample = int(round(centre / SAMPLE_NS))
        if sample >= len(codes) or start + interval > len(codes) * SAMPLE_NS:
            break
        bits.append(1 if codes[sample] > threshold else 0)
        starts.append(start)
        centres.append(sample)
        index += 1
    return np.array(bits, dtype=np.uint8), np.array(starts), np.array(centres)


def recovered_rate(config):
    return config.rate / 65536.0


# Block lock and decode

class LaneModel:

    def __init__(self, config, first_cycle=0):
        self.config = config
        self.first_cycle = first_cycle
        self.unlocked = []

    def run(self, samples):
        config = self.config
        if config.mode == MODE_OFF:
            return []
        crossings = find_crossings(samples, config.threshold, config.hysteresis)
        origin, interval = recover_grid(crossings, recovered_rate(config))
        bits, starts, centres = slice_bits(samples, config.threshold, origin, interval)
        self.bits = bits
        self.unlocked = [[self.first_cycle, None]]
        if config.mode == MODE_PCIE:
            return self._run_128b130b(bits, starts, centres)
        return self._run_64b66b(bits, starts, centres)

    def _lane_block(self, block, block_type, marker, gap, start_ns, last_centre):
        time_units = self.first_cycle * UNITS_PER_CYCLE + int(np.floor(start_ns * UNITS_PER_CYCLE))
        write_cycle = self.first_cycle + last_centre // SAMPLES_PER_WORD + WRITE_LATENCY_CYCLES
        return LaneBlock(block, block_type, marker, gap, time_units, write_cycle)

    def _lock_changed(self, locked, last_centre):
        # Lane cycles without lock, as [first, end) pairs
        cycle = self.first_cycle + last_centre // SAMPLES_PER_WORD + WRITE_LATENCY_CYCLES - LOCK_LEAD_CYCLES
        if locked:
            self.unlocked[-1][1] = cycle
        else:
            self.unlocked.append([cycle, None])

    @staticmethod
    def _block_at(bits, position, length):
        value = 0
        for index in range(length):
            if bits[position + index]:
                value |= 1 << index
        return value

    def _run_64b66b(self, bits, starts, centres):
        config = self.config
        result = []
        runs = [0] * 66
        position = 0
        locked = False
        descrambler = Scrambler58()
        while position + 66 <= len(bits):
            valid = bits[position] != bits[position + 1]
            if not locked:
                offset = position % 66
                runs[offset] = runs[offset] + 1 if valid else 0
                if runs[offset] < LOCK_64B66B:
                    position += 1
                    continue
                locked = True
                self._lock_changed(True, centres[position + 65])
                gap = 1
                window = 0
                invalid = 0
                descrambler = Scrambler58()
            else:
                window += 1
                if window == LOSS_WINDOW:
                    window = 0
                    invalid = 0
                if not valid:
                    invalid += 1
                    if invalid == LOSS_64B66B:
                        locked = False
                        self._lock_changed(False, centres[position + 65])
                        runs = [0] * 66
                        position += 1
                        continue

            raw = self._block_at(bits, position, 66)
            header = raw & 3
            payload = raw >> 2
            if header == 0b10:
                block_type = TYPE_DATA
            elif header == 0b01:
                block_type = TYPE_CONTROL
            else:
                block_type = TYPE_INVALID
            marker = 0
            if config.mode == MODE_40GBASE:
                if block_type == TYPE_CONTROL and is_marker(raw, config.marker):
                    block_type = TYPE_MARKER
                    marker = 1
                block = raw
            else:
                block = header | (descrambler.descramble(payload) << 2)
            result.append(self._lane_block(block, block_type, marker, gap, starts[position], centres[position + 65]))
            gap = 0
            position += 66
        return result

    def _find_ordered_set(self, bits, position):
        # EIEOS or SKP length at a bit position, else 0
        if position + 194 <= len(bits):
            window = self._block_at(bits, position, 194)
        elif position + 130 <= len(bits):
            window = self._block_at(bits, position, 130)
        else:
            return 0
        if is_eieos(window & mask(130)):
            return 130
        return skp_length(window, len(bits) - position)

    def _ordered_set_positions(self, bits):
        # Candidate starts: sync header 1,0 and a first symbol of 00h or AAh
        length = len(bits) - 130
        if length <= 0:
            return []
        view = np.lib.stride_tricks.sliding_window_view(bits[:len(bits) - 120], 10)
        eieos_start = np.array([1, 0, 0, 0, 0, 0, 0, 0, 0, 0], dtype=np.uint8)
        skp_start = np.array([1, 0, 0, 1, 0, 1, 0, 1, 0, 1], dtype=np.uint8)
        hits = np.nonzero(np.all(view == eieos_start, axis=1) | np.all(view == skp_start, axis=1))[0]
        return [int(position) for position in hits if self._find_ordered_set(bits, int(position))]

    def _run_128b130b(self, bits, starts, centres):
        config = self.config
        candidates = self._ordered_set_positions(bits)
        candidate_ends = [(start + self._find_ordered_set(bits, start) - 1, start) for start in candidates]
        candidate_ends.sort()
        last_end = -1
        result = []
        lfsr = PcieLfsr(config.seed)
        previous_data = False
        realigned = False
        locked = False
        position = 0
        next_candidate = 0
        while position + 130 <= len(bits):
            if not locked:
                while next_candidate < len(candidates) and candidates[next_candidate] < position:
                    next_candidate += 1
                if next_candidate == len(candidates):
                    break
                position = candidates[next_candidate]
                locked = True
                self._lock_changed(True, centres[min(position + 129, len(centres) - 1)])
                gap = 1
                window = 0
                invalid = 0
                previous_data = False
                lock_block = True
            else:
                lock_block = False

                # An ordered set at a new offset re-aligns the lane when its
                # last bit arrives. A block at the old boundary that would
                # end after it is not taken.
                end = position + 129
                if position + 194 <= len(bits):
                    aligned_skp = skp_length(self._block_at(bits, position, 194), len(bits) - position)
                    if aligned_skp:
                        end = position + aligned_skp - 1
                found = [start for finish, start in candidate_ends
                         if last_end < finish <= end and start != position]
                if found:
                    position = found[0]
                    gap = 1
                    previous_data = False
                    realigned = True

            raw = self._block_at(bits, position, 130)
            header = raw & 3
            length = 130
            held = 0
            marker = 0
            if header == 0b10:
                block_type = TYPE_DATA
                block = header | (lfsr.apply(raw >> 2) << 2)
                previous_data = True
            elif header == 0b01:
                block = raw
                skp = skp_length(self._block_at(bits, position, min(194, len(bits) - position)), len(bits) - position)
                if is_eieos(raw):
                    block_type = TYPE_EIEOS
                    marker = 1
                    lfsr.load(config.seed)
                elif skp:
                    block_type = TYPE_SKP
                    marker = 1
                    length = skp
                    block = raw & mask(skp)
                    # A SKP found at a new offset, at lock or at a
                    # re-alignment, also loads the field, because the block
                    # before it was not seen.
                    if previous_data or lock_block or realigned:
                        lfsr.load(skp_lfsr_field(block if skp <= 130 else self._block_at(bits, position, skp)))
                else:
                    block_type = TYPE_ORDERED_SET
                    lfsr.keystream(128)
                    # The head of a long SKP is written when a later symbol
                    # rules out every SKP length
                    if is_skp_head(raw):
                        held = skp_head_hold(self._block_at(bits, position, min(194, len(bits) - position)))
                previous_data = False
            else:
                block_type = TYPE_INVALID
                block = raw
                lfsr.keystream(128)
                previous_data = False

            if not lock_block:
                window += 1
                if window == LOSS_WINDOW:
                    window = 0
                    invalid = 0
                if block_type == TYPE_INVALID:
                    invalid += 1
                    if invalid == LOSS_128B130B:
                        locked = False
                        self._lock_changed(False, centres[position + 129])
                        position += 1
                        continue

            if position + length + held > len(bits):
                break
            result.append(self._lane_block(block, block_type, marker, gap, starts[position],
                                           centres[position + length + held - 1]))
            gap = 0
            realigned = False
            last_end = position + length - 1
            position += length
        return result
