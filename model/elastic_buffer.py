# ============================================================================
# elastic_buffer.py  Elastic buffer, Gray pointers and lane-to-core crossing
# ============================================================================

import math
from collections import deque

EB_DEPTH = 8
DESKEW_MARGIN = 4

# Core cycles from the write edge to the block at eb_* (at most six)
PRESENT_LATENCY = 4

# Cycles for a pop to reach the write side through the read-pointer synchroniser
POP_SEEN_LATENCY = 2


def gray(value):
    return value ^ (value >> 1)


def pointer_codes(depth=EB_DEPTH):
    # The 2 * depth reflected codes 16 - depth to 15 + depth. Their first and
    # last codes differ in bit 4 only, so the wrap is a one-bit change.
    return [gray(value) for value in range(16 - depth, 16 + depth)]


def plain_codes(depth=EB_DEPTH):
    return [gray(value) for value in range(2 * depth)]


def code_to_index(code, depth=EB_DEPTH):
    binary = 0
    while code:
        binary ^= code
        code >>= 1
    return binary - (16 - depth)


def bit_changes(codes):
    # Bits changed at every step of the cycle, including the wrap
    return [bin(codes[index] ^ codes[(index + 1) % len(codes)]).count("1") for index in range(len(codes))]


def deskew_range(depth=EB_DEPTH):
    return depth - DESKEW_MARGIN


def core_write_cycle(lane_cycle, delta):
    # First core edge at or after the lane write edge
    return math.ceil(lane_cycle + delta)


def offset_choices(delta, window=0.05):
    # Offsets that a correct measurement can give: the offset is late by 0 to
    # 1 cycle, and either neighbour is legal within the synchroniser window.
    low = math.floor(delta - window) + 1
    high = math.ceil(delta + 1 + window) - 1
    return list(range(low, high + 1))


class ElasticBuffer:

    def __init__(self, depth=EB_DEPTH):
        self.depth = depth
        self.entries = deque()
        self.pop_cycles = deque()
        self.written = 0
        self.popped = 0
        self.overflow_count = 0
        self.gap_pending = False

    def write(self, block, core_cycle):
        # The write side counts pops only once they have crossed back
        while self.pop_cycles and self.pop_cycles[0] + POP_SEEN_LATENCY <= core_cycle:
            self.pop_cycles.popleft()
        seen_occupancy = len(self.entries) + len(self.pop_cycles)
        if seen_occupancy >= self.depth:
            self.overflow_count = (self.overflow_count + 1) & 0xFF
            self.gap_pending = True
            return False
        if self.gap_pending:
            block.gap = 1
            self.gap_pending = False
        self.entries.append((core_cycle + PRESENT_LATENCY, block))
        self.written += 1
        return True

    def head(self, core_cycle):
        if self.entries and self.entries[0][0] <= core_cycle:
            return self.entries[0][1]
        return None

    def pop(self, core_cycle):
        self.popped += 1
        self.pop_cycles.append(core_cycle)
        return self.entries.popleft()[1]

    def clear(self):
        # The first block written after the clear handshake carries the gap
        self.entries.clear()
        self.pop_cycles.clear()
        self.gap_pending = True
