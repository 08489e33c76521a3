# ============================================================================
# strg_model.py  Top model: deskew, matcher, sequencer and history
# ============================================================================

import copy
import math
from dataclasses import dataclass, field

from .bits import mask
from .elastic_buffer import EB_DEPTH, ElasticBuffer, core_write_cycle, deskew_range
from .lane_model import UNITS_PER_CYCLE
from .scrambler58 import Scrambler58, state_after

LANES = 8
PATTERNS = 4
HISTORY_ENTRIES = 256
LINK_NONE = 0
LINK_40GBASE = 1
LINK_128B130B = 2

# Core cycles from the pop of a block to the edge that launches trig_valid
TRIGGER_LATENCY = 7

# Core cycles from a change of a lane's block lock to the deskew: the lane's
# two-flop status synchroniser and the lock register of the lane port
LOCK_SEEN_CYCLES = 3

# Core cycles after a core reset ends until the buffers finish their clear
# handshake. Lane writes before then are lost, and the next carries the gap.
CLEAR_HANDSHAKE_CYCLES = 16

# Core cycles from the end of a reset, as the core sees it, to a measured
# lane offset: the clear handshake, the first load of eb_lane_cycle after it
# and the lane port's sample of the change. Blocks of the lane wait in its
# buffer until then.
OFFSET_MEASURE_CYCLES = CLEAR_HANDSHAKE_CYCLES + 2

# Core cycles that a partial hunt or a partial slot may wait
DESKEW_TIMEOUT_CYCLES = (1 << 14) - 1

# Nominal block length in core cycles: 10.3125 Gb/s for 40GBASE-R, 8 GT/s
# for 128b/130b
BLOCK_CYCLES = {LINK_40GBASE: 6.4, LINK_128B130B: 16.25}

TRIG_FINE_MAX = 0xFFFF


@dataclass
class Pattern:
    value: int = 0
    mask: int = 0
    lanes: int = 0
    type: int = 0
    compare_type: bool = False

    def matches(self, lane, block, block_type):
        if not (self.lanes >> lane) & 1:
            return False
        if (block ^ self.value) & self.mask & mask(130):
            return False
        return not self.compare_type or block_type == self.type


@dataclass
class TopConfig:
    link_lanes: int = 0
    link_coding: int = LINK_NONE
    a_patterns: int = 0
    b_patterns: int = 0
    b_alone: bool = False
    armed: bool = True
    window: int = 0
    post: int = 0
    patterns: list = field(default_factory=lambda: [Pattern() for _ in range(PATTERNS)])
    eb_depth: int = EB_DEPTH


@dataclass
class LaneSegment:
    # One stretch of a lane between resets. delta is the core time of lane
    # cycle 0 in core cycles, and start is the core cycle at which the lane
    # reset ends. offset overrides the measurement, e.g. with a bench readback.
    # unlocked holds the lane cycles [first, end) in which the lane has no
    # block lock, with end None while it stays without.
    delta: float
    blocks: list
    start: int = 0
    offset: int = None
    unlocked: list = field(default_factory=list)


@dataclass
class CoreReset:
    # Core cycles at which the core reset is asserted and released
    start: int
    end: int


@dataclass
class HistoryEntry:
    block: int
    type: int
    marker: int
    gap: int
    trigger: int
    lane: int
    a_match: int
    matches: int
    slot: int
    time: int

    def words(self):
        word4 = (self.block >> 128) & 3
        word4 |= (self.type & 7) << 2
        word4 |= self.marker << 5
        word4 |= self.gap << 6
        word4 |= self.trigger << 7
        word4 |= (self.lane & 7) << 8
        word4 |= self.a_match << 11
        word4 |= (self.matches & 0xF) << 12
        word4 |= (self.slot & 0xFFFF) << 16
        return [
            self.block & mask(32),
            (self.block >> 32) & mask(32),
            (self.block >> 64) & mask(32),
            (self.block >> 96) & mask(32),
            word4,
            self.time & mask(32),
            (self.time >> 32) & mask(32),
            0,
        ]


@dataclass
class Trigger:
    cycle: int
    lane: int
    time: int
    fine: int


class StrgTop:

    def __init__(self, config):
        self.config = config
        self.buffers = [ElasticBuffer(config.eb_depth) for _ in range(LANES)]
        self.offsets = [None] * LANES
        self.locked = [True] * LANES
        self.history = [[None] * HISTORY_ENTRIES for _ in range(LANES)]
        self.pointer = [0] * LANES
        self.wrapped = [False] * LANES
        self.trigger_entry = [None] * LANES
        self.post_left = [None] * LANES
        self.trigger = None
        self.armed = config.armed
        self.recording = config.armed
        self.a_seen = None
        self.core_base = 0
        self.in_core_reset = False
        self.aligned = False
        self.held = [False] * LANES
        self.discarded = [0] * LANES
        self.wait = 0
        self.skew_beyond_range = False
        self.lock_wait = False
        self.new_lock = [False] * LANES
        self.kind = 0
        self.realigned = 0
        self.slot = 0
        self.descrambler = Scrambler58()
        self.passed = [[] for _ in range(LANES)]
        self.passed_cycles = [[] for _ in range(LANES)]
        self.link_passed = []

    # Lane side

    def _members(self):
        if self.config.link_coding == LINK_NONE:
            return []
        return [lane for lane in range(LANES) if (self.config.link_lanes >> lane) & 1]

    def _ready(self, lane):
        return self.offsets[lane] is not None

    def _convert_time(self, lane, block, core_cycle):
        # Rebuild the full timebase cycle from the 16-bit lane cycle of eb_time
        lane_cycle = (block.eb_time >> 10) & 0xFFFF
        core16 = (lane_cycle + self.offsets[lane]) & 0xFFFF
        now = core_cycle - self.core_base
        full = now - ((now - core16) & 0xFFFF)
        return full * UNITS_PER_CYCLE + (block.eb_time & mask(10))

    # Deskew

    def _follow_last_member(self, members, lane, block):
        # Every non-marker block of the last member that leaves the deskew,
        # discarded or passed, loads the link descrambler. At alignment it
        # then holds the block before the last member's marker, which
        # precedes the first member's first block in the aggregate stream.
        if self.config.link_coding == LINK_40GBASE and lane == members[-1] and not block.marker:
            self.descrambler = Scrambler58(state_after((block.block >> 2) & mask(64)))

    def _drop_heads(self, members, core_cycle):
        for lane in members:
            if self._ready(lane) and self.buffers[lane].head(core_cycle) is not None:
                self._follow_last_member(members, lane, self.buffers[lane].pop(core_cycle))

    def _hunt_again(self, members, core_cycle):
        self._drop_heads(members, core_cycle)
        self.held = [False] * LANES
        self.discarded = [0] * LANES
        self.aligned = False
        self.wait = 0
        self.lock_wait = False

    def _lock_wait_cycles(self):
        blocks = deskew_range(self.config.eb_depth) + 1
        return math.ceil(blocks * BLOCK_CYCLES.get(self.config.link_coding, 6.4))

    def _drop_kind(self, members, heads, core_cycle):
        # Held markers of two kinds (EIEOS and SKP) are of different rows.
        # The kind held last is dropped, unless one of its markers carries
        # the gap, whose lane cannot present the earlier rows.
        held = [lane for lane in members if self.held[lane]]
        kinds = {heads[lane].type & 1 for lane in held}
        if len(kinds) < 2:
            return
        other = [lane for lane in held if heads[lane].type & 1 != self.kind]
        keep_other = any(heads[lane].gap for lane in other)
        drop = [lane for lane in held if lane not in other] if keep_other else other
        for lane in drop:
            self.buffers[lane].pop(core_cycle)
            self.held[lane] = False
        if keep_other:
            self.kind ^= 1
            self.discarded = [0] * LANES
            self.wait = 0

    def _deskew(self, members, core_cycle):
        for lane in members:
            if not self.locked[lane]:
                self.new_lock[lane] = True

        # A member in reset or with its offset not yet measured holds the
        # link in the hunt, and the other members' blocks are dropped.
        if not all(self._ready(lane) for lane in members):
            self._hunt_again(members, core_cycle)
            return []

        # A member without lock ends the alignment. While hunting, the held
        # markers wait for its lock block up to the lock wait.
        unlocked = not all(self.locked[lane] for lane in members)
        heads = {lane: self.buffers[lane].head(core_cycle) for lane in members}
        if self.aligned and unlocked:
            self._hunt_again(members, core_cycle)
            self.lock_wait = True
            return []
        if self.aligned:
            return self._aligned_slot(members, heads, core_cycle)
        if unlocked:
            self.lock_wait = True

        for lane in members:
            if heads[lane] is not None and heads[lane].marker:
                self.held[lane] = True
                self.new_lock[lane] = False
        self._drop_kind(members, heads, core_cycle)
        heads = {lane: self.buffers[lane].head(core_cycle) for lane in members}
        any_held = any(self.held[lane] for lane in members)
        all_held = all(self.held[lane] for lane in members)
        if not any_held and not unlocked:
            self.lock_wait = False
        for lane in members:
            if self.held[lane]:
                self.kind = heads[lane].type & 1
        aligning = all_held and not unlocked
        restart = False
        for lane in members:
            head = heads[lane]
            if head is None or self.held[lane]:
                continue
            block = self.buffers[lane].pop(core_cycle)
            self._follow_last_member(members, lane, block)
            if not any_held:
                continue
            # A member's blocks from its lock to its first marker restart
            # the hunt neither by their gap nor, within the range, by their
            # count. Beyond the range they restart it without the flag.
            new_lock = self.new_lock[lane]
            self.discarded[lane] += 1
            if self.discarded[lane] > deskew_range(self.config.eb_depth):
                self.skew_beyond_range |= not new_lock
                self.new_lock[lane] = False
                restart = True
            if block.gap and not new_lock:
                restart = True

        if any_held and not aligning:
            self.wait += 1
            if self.wait >= DESKEW_TIMEOUT_CYCLES:
                restart = True
            if self.lock_wait and self.wait > self._lock_wait_cycles():
                restart = True
        if restart:
            self._hunt_again(members, core_cycle)
            return []
        if not aligning:
            return []

        # Slot 0: the common markers
        self.aligned = True
        self.realigned += 1
        self.slot = 0
        self.wait = 0
        self.lock_wait = False
        self.held = [False] * LANES
        self.discarded = [0] * LANES
        return self._pop_slot(members, core_cycle)

    def _aligned_slot(self, members, heads, core_cycle):
        if any(heads[lane] is None for lane in members):
            self.wait += 1
            if self.wait >= DESKEW_TIMEOUT_CYCLES:
                self._hunt_again(members, core_cycle)
            return []
        self.wait = 0
        markers = {heads[lane].marker for lane in members}
        if len(markers) > 1 or any(heads[lane].gap for lane in members):
            self._hunt_again(members, core_cycle)
            return []
        self.slot = (self.slot + 1) & 0xFFFF
        return self._pop_slot(members, core_cycle)

    def _pop_slot(self, members, core_cycle):
        blocks = []
        for lane in members:
            block = copy.copy(self.buffers[lane].pop(core_cycle))
            if self.config.link_coding == LINK_40GBASE and not block.marker:
                payload = (block.block >> 2) & mask(64)
                block.block = (block.block & 3) | (self.descrambler.descramble(payload) << 2)
            blocks.append((lane, block, self.slot))
        self.link_passed.append((core_cycle, self.slot, [(lane, block) for lane, block, _ in blocks]))
        return blocks

    # Core reset

    def _core_reset(self):
        # Applied configuration and history contents survive. The core
        # restarts as the last apply left it, so an armed configuration is
        # armed again with empty histories.
        for buffer in self.buffers:
            buffer.clear()
        self.offsets = [None] * LANES
        self.descrambler = Scrambler58()
        if self.config.armed:
            self._arm()
        else:
            self.armed = False
            self.recording = False
            self.trigger = None
        self.aligned = False
        self.held = [False] * LANES
        self.discarded = [0] * LANES
        self.wait = 0
        self.skew_beyond_range = False
        self.lock_wait = False
        self.new_lock = [False] * LANES
        self.realigned = 0
        self.slot = 0

    # Cycle loop

    def _arm(self):
        self.armed = True
        self.recording = True
        self.a_seen = None
        self.trigger = None
        self.pointer = [0] * LANES
        self.wrapped = [False] * LANES
        self.trigger_entry = [None] * LANES
        self.post_left = [None] * LANES

    def run(self, lanes, cycles, core_resets=(), arms=()):
        # lanes: lane -> list of LaneSegment. Each segment's delta is in
        # absolute core cycles, and the timebase restarts at each core reset.
        writes = []
        for lane, segments in lanes.items():
            for number, segment in enumerate(segments):
                end = segments[number + 1].start if number + 1 < len(segments) else None
                for block in segment.blocks:
                    cycle = core_write_cycle(block.write_cycle, segment.delta)
                    if cycle < segment.start or (end is not None and cycle >= end):
                        continue
                    writes.append((cycle, lane, copy.copy(block)))
        writes.sort(key=lambda item: (item[0], item[1]))

        def segment_at(lane, core_cycle):
            current = None
            for segment in lanes.get(lane, []):
                if segment.start <= core_cycle:
                    current = segment
            return current

        def locked_at(lane, core_cycle):
            # The deskew sees a lock change LOCK_SEEN_CYCLES after the first
            # core edge at or after the lane edge that made it
            segment = segment_at(lane, core_cycle)
            if segment is None:
                return True
            for first, end in segment.unlocked:
                lost = core_write_cycle(first, segment.delta) + LOCK_SEEN_CYCLES
                regained = None if end is None else core_write_cycle(end, segment.delta) + LOCK_SEEN_CYCLES
                if lost <= core_cycle and (regained is None or core_cycle < regained):
                    return False
            return True

        def measured(segment):
            if segment.offset is not None:
                return segment.offset & 0xFFFF
            return (math.ceil(segment.delta) - self.core_base) & 0xFFFF

        lane_starts = {}
        for lane, segments in lanes.items():
            for segment in segments:
                lane_starts.setdefault(segment.start, []).append(lane)
        reset_starts = {reset.start: reset for reset in core_resets}
        reset_ends = {reset.end: reset for reset in core_resets}
        quiet_until = None

        write_index = 0
        measure_at = {}
        members = self._members()
        for core_cycle in range(cycles):
            if core_cycle in reset_starts:
                self.in_core_reset = True
                self._core_reset()
                measure_at = {}
            if core_cycle in reset_ends:
                self.in_core_reset = False
                self.core_base = core_cycle
                quiet_until = core_cycle + CLEAR_HANDSHAKE_CYCLES
                for lane in lanes:
                    if segment_at(lane, core_cycle) is not None:
                        measure_at[lane] = core_cycle + OFFSET_MEASURE_CYCLES
            for lane in lane_starts.get(core_cycle, []):
                self.buffers[lane].clear()
                self.offsets[lane] = None
                if not self.in_core_reset:
                    measure_at[lane] = core_cycle + OFFSET_MEASURE_CYCLES
            for lane, when in list(measure_at.items()):
                if when == core_cycle:
                    self.offsets[lane] = measured(segment_at(lane, core_cycle))
                    del measure_at[lane]

            while write_index < len(writes) and writes[write_index][0] <= core_cycle:
                _, lane, block = writes[write_index]
                write_index += 1
                if self.in_core_reset or (quiet_until is not None and core_cycle < quiet_until):
                    self.buffers[lane].gap_pending = True
                    continue
                self.buffers[lane].write(block, core_cycle)
            if self.in_core_reset:
                continue
            for lane in members:
                self.locked[lane] = locked_at(lane, core_cycle)
            if core_cycle in arms:
                self._arm()

            passed = self._deskew(members, core_cycle) if members else []
            for lane in range(LANES):
                if lane in members or not self._ready(lane):
                    continue
                if self.buffers[lane].head(core_cycle) is not None:
                    passed.append((lane, self.buffers[lane].pop(core_cycle), 0))
            self._match(passed, core_cycle)

    # Matcher, sequencer and history

    def _match(self, passed, core_cycle):
        config = self.config
        if not passed:
            return
        slot_time = None
        results = []
        for lane, block, slot in passed:
            time = self._convert_time(lane, block, core_cycle)
            matches = 0
            for number, pattern in enumerate(config.patterns):
                if pattern.matches(lane, block.block, block.type):
                    matches |= 1 << number
            is_member = slot is not None and lane in self._members()
            if is_member:
                slot_time = time if slot_time is None else max(slot_time, time)
            results.append((lane, block, slot if is_member else 0, time, matches, is_member))
            self.passed[lane].append((block, time))
            self.passed_cycles[lane].append(core_cycle)

        # Sequencer: a B needs an A from an earlier cycle
        trigger_lane = None
        if self.armed:
            for lane, block, slot, time, matches, is_member in results:
                if not matches & config.b_patterns:
                    continue
                if config.b_alone or self._a_valid(results):
                    trigger_lane = (lane, slot_time if is_member else time, is_member)
                    break
        if self.armed and self.a_seen is not None and trigger_lane is None:
            for lane, block, slot, time, matches, is_member in results:
                if lane == self.a_seen[0]:
                    self.a_seen[1] += 1
        if self.armed and trigger_lane is None:
            for lane, block, slot, time, matches, is_member in results:
                if matches & config.a_patterns:
                    self.a_seen = [lane, 0]
                    break
            if self.a_seen is not None and config.window and self.a_seen[1] > config.window:
                self.a_seen = None

        if trigger_lane is not None:
            lane, time, is_member = trigger_lane
            launch = core_cycle + TRIGGER_LATENCY
            fine = min((launch - self.core_base) * UNITS_PER_CYCLE - time, TRIG_FINE_MAX)
            self.trigger = Trigger(launch, lane, time, fine)
            self.armed = False
            self.post_left = [config.post] * LANES

        for lane, block, slot, time, matches, is_member in results:
            trigger_block = 0
            if trigger_lane is not None:
                if lane == trigger_lane[0] or (trigger_lane[2] and is_member):
                    trigger_block = 1
            self._write_history(lane, block, slot, time, matches, trigger_block, core_cycle)
        if trigger_lane is not None:
            for lane in range(LANES):
                self.trigger_entry[lane] = (self.pointer[lane] - 1) % HISTORY_ENTRIES

    def _a_valid(self, results):
        # The window counts the A lane's blocks after the A block, this cycle included
        if self.a_seen is None:
            return False
        count = self.a_seen[1] + sum(1 for result in results if result[0] == self.a_seen[0])
        return not self.config.window or count <= self.config.window

    def _write_history(self, lane, block, slot, time, matches, trigger_block, core_cycle):
        if not self.recording:
            return
        if self.trigger is not None and self.trigger.cycle - TRIGGER_LATENCY < core_cycle:
            if self.post_left[lane] == 0:
                return
            self.post_left[lane] -= 1
        a_match = 1 if matches & self.config.a_patterns else 0
        entry = HistoryEntry(block.block, block.type, block.marker, block.gap, trigger_block, lane,
                             a_match, matches, slot, time)
        self.history[lane][self.pointer[lane]] = entry
        self.pointer[lane] = (self.pointer[lane] + 1) % HISTORY_ENTRIES
        if self.pointer[lane] == 0:
            self.wrapped[lane] = True

    # Register views

    def hist_ptr(self, lane):
        entry = self.trigger_entry[lane] if self.trigger_entry[lane] is not None else 0
        return self.pointer[lane] | (entry << 8) | (int(self.wrapped[lane]) << 16)

    def link_stat(self):
        members = sum(1 << lane for lane in self._members() if self.offsets[lane] is not None)
        return int(self.aligned) | (int(self.skew_beyond_range) << 1) | (int(self.realigned > 1) << 2) | (members << 8)
