# ============================================================================
# selftest.py  Self-test of the coders, lane and top models
# ============================================================================

import copy
import sys
import traceback

from . import coding_10g, coding_40g, coding_pcie
from .channel import sample_nrz
from .config_model import CORE_RESET_AFTER_COPY, ERROR, OKAY, ConfigRegisters
from .elastic_buffer import bit_changes, code_to_index, offset_choices, plain_codes, pointer_codes
from .lane_model import (LOCK_LEAD_CYCLES, MODE_10GBASE, MODE_40GBASE, MODE_PCIE, TYPE_DATA, TYPE_EIEOS,
                         TYPE_MARKER, TYPE_ORDERED_SET, TYPE_SKP, LaneBlock, LaneConfig, LaneModel)
from .pcie_lfsr import LANE_SEEDS, PcieLfsr
from .strg_model import (CLEAR_HANDSHAKE_CYCLES, LINK_40GBASE, LOCK_SEEN_CYCLES, OFFSET_MEASURE_CYCLES,
                         CoreReset, LaneSegment, Pattern, StrgTop, TopConfig)

RATE_10G = 10.3125
RATE_PCIE = 8.0

# Block start times against the channel, in units of 2^-10 ns
TIME_TOLERANCE = 2

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def sampled(bits, rate, words, **channel):
    return sample_nrz(bits, rate, words, **channel)


def words_for(bit_count, rate):
    return int(bit_count / rate) - 2


# Coders

@test
def scrambler58_round_trip():
    sent = coding_10g.traffic(300, seed=1, idle_every=7)
    received = coding_10g.Receiver10G().receive(coding_10g.Transmitter10G().send(sent))
    assert received[1:] == sent[1:]


@test
def pcie_lfsr_polynomial():
    # The keystream obeys the recurrence of X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1
    for seed in LANE_SEEDS:
        stream = PcieLfsr(seed).keystream(1024)
        bits = [(stream >> index) & 1 for index in range(1024)]
        for n in range(1024 - 23):
            expected = bits[n + 21] ^ bits[n + 16] ^ bits[n + 8] ^ bits[n + 5] ^ bits[n + 2] ^ bits[n]
            assert bits[n + 23] == expected


@test
def pcie_round_trip():
    schedule = coding_pcie.link_schedule(400, skp_every=37, skp_lengths=(66, 98, 130, 162, 194), os_every=53)
    for lane in (0, 5):
        sent = coding_pcie.TransmitterPcie(lane).send(schedule)
        receiver = coding_pcie.ReceiverPcie(lane)
        for length, block, payload in sent:
            received = receiver.receive(block)
            if payload is not None:
                assert received >> 2 == payload


@test
def pcie_mid_link_skp_seeds_lfsr():
    schedule = coding_pcie.link_schedule(200, skp_every=50)
    sent = coding_pcie.TransmitterPcie(2).send(schedule)
    first_skp = next(index for index, item in enumerate(sent) if item[0] != 130 or coding_pcie.skp_length(item[1]))
    receiver = coding_pcie.ReceiverPcie(2)
    receiver.lfsr.load(0x1234)
    receiver.previous_data = True
    for length, block, payload in sent[first_skp:]:
        received = receiver.receive(block)
        if payload is not None:
            assert received >> 2 == payload


@test
def marker_40g_fields():
    transmitter = coding_40g.Transmitter40G(marker_period=20, first_marker=3)
    lanes = transmitter.send(coding_10g.traffic(4 * 100, seed=2))
    for lane, blocks in enumerate(lanes):
        markers = [index for index, block in enumerate(blocks) if coding_40g.is_marker(block, coding_40g.marker_config(lane))]
        assert markers == list(range(3, len(blocks), 20))
        for other in range(4):
            if other != lane:
                assert not any(coding_40g.is_marker(block, coding_40g.marker_config(other)) for block in blocks)
        for start, end in zip(markers, markers[1:]):
            bip = 0
            for block in blocks[start:end]:
                bip = coding_40g.bip_update(bip, block)
            field = (blocks[end] >> (2 + 24)) & 0xFF
            inverse = (blocks[end] >> (2 + 56)) & 0xFF
            assert field == bip and inverse == bip ^ 0xFF


@test
def descramble_40g_per_lane_fails_link_order_passes():
    aggregate = coding_10g.traffic(4 * 400, seed=3)
    lanes = coding_40g.Transmitter40G(marker_period=100, first_marker=0).send(aggregate)

    # Each PCS lane descrambled alone
    wrong = 0
    for lane in range(4):
        received = coding_40g.descramble_per_lane(lanes[lane], lane)
        expected = aggregate[lane::4][:len(received)]
        wrong += sum(1 for got, sent in zip(received[1:], expected[1:]) if got != sent)
    assert wrong > 0.95 * (len(aggregate) - 4)

    # The aligned link in PCS lane order
    received = coding_40g.descramble_link(lanes)
    assert received[1:] == aggregate[1:len(received)]


# Elastic buffer

@test
def gray_pointer_wrap():
    for depth in range(8, 15):
        codes = pointer_codes(depth)
        assert len(set(codes)) == 2 * depth
        assert max(bit_changes(codes)) == 1
        assert [code_to_index(code, depth) for code in codes] == list(range(2 * depth))
        plain = max(bit_changes(plain_codes(depth)))
        assert plain == 1 if depth == 8 else plain > 1


@test
def offset_bound():
    assert offset_choices(3.4) == [4]
    assert offset_choices(3.99) == [4, 5]
    assert offset_choices(4.01) == [4, 5]


# Lane

def lane_blocks(config, bits, rate, words, **channel):
    samples = sampled(bits, rate, words, **channel)
    return LaneModel(config).run(samples)


@test
def lane_10g_recovers_blocks():
    for ppm in (0.0, 300.0, -300.0):
        sent = coding_10g.traffic(700, seed=4, idle_every=11)
        line = coding_10g.Transmitter10G().send(sent)
        bits = coding_10g.blocks_to_bits(line)
        skip = 29
        delay = 0.37
        words = words_for(len(bits) - skip, RATE_10G)
        blocks = lane_blocks(LaneConfig(mode=MODE_10GBASE), bits[skip:], RATE_10G, words, ppm=ppm, delay_ns=delay)
        assert len(blocks) > 500
        assert blocks[0].gap == 1 and all(block.gap == 0 for block in blocks[1:])
        interval = 1.0 / (RATE_10G * (1 + ppm * 1e-6))
        first_index = None
        for block in blocks:
            start_ns = block.time_units / 1024.0
            bit_index = int(round((start_ns - delay) / interval)) + skip
            assert bit_index % 66 == 0
            index = bit_index // 66
            truth = (delay + (bit_index - skip) * interval) * 1024
            assert abs(block.time_units - truth) <= TIME_TOLERANCE
            if first_index is None:
                first_index = index
                continue
            header, payload = coding_10g.split_block(block.block)
            assert (header, payload) == sent[index]


@test
def lane_40g_flags_markers():
    aggregate = coding_10g.traffic(4 * 300, seed=5)
    lanes = coding_40g.Transmitter40G(marker_period=90, first_marker=80).send(aggregate)
    bits = coding_10g.blocks_to_bits(lanes[2])
    words = words_for(len(bits), RATE_10G)
    config = LaneConfig(mode=MODE_40GBASE, marker=coding_40g.marker_config(2))
    blocks = lane_blocks(config, bits, RATE_10G, words, delay_ns=0.11)
    markers = [block for block in blocks if block.marker]
    assert len(markers) >= 2
    assert all(block.type == TYPE_MARKER for block in markers)
    raw = {block: index for index, block in enumerate(lanes[2])}
    assert all(block.block in raw for block in blocks)


@test
def lane_lock_status_around_loss():
    # Sixteen invalid headers in a row take the lock away, and it returns 64
    # valid headers later. No block is written while the status shows no
    # lock, and the first block after each gain carries the gap.
    sent = coding_10g.traffic(600, seed=9)
    line = coding_10g.Transmitter10G().send(sent)
    for index in range(300, 316):
        line[index] = line[index] & ~3
    bits = coding_10g.blocks_to_bits(line)
    model = LaneModel(LaneConfig(mode=MODE_10GBASE))
    blocks = model.run(sampled(bits, RATE_10G, words_for(len(bits), RATE_10G), delay_ns=0.21))
    assert len(model.unlocked) == 2 and all(end is not None for _, end in model.unlocked)
    (_, first_gain), (loss, second_gain) = model.unlocked
    assert first_gain < loss < second_gain
    writes = [block.write_cycle for block in blocks]
    assert writes[0] == first_gain + LOCK_LEAD_CYCLES and blocks[0].gap == 1
    assert not [cycle for cycle in writes if loss + LOCK_LEAD_CYCLES <= cycle < second_gain + LOCK_LEAD_CYCLES]
    regained = writes.index(second_gain + LOCK_LEAD_CYCLES)
    assert blocks[regained].gap == 1 and writes[regained - 1] < loss + LOCK_LEAD_CYCLES
    assert sum(block.gap for block in blocks) == 2


def pcie_bits(lane, schedule, skip):
    sent = coding_pcie.TransmitterPcie(lane).send(schedule)
    return sent, coding_pcie.blocks_to_bits(sent)[skip:]


@test
def lane_pcie_locks_on_eieos():
    schedule = coding_pcie.link_schedule(300, skp_every=90, skp_lengths=(130, 66, 194))
    sent, bits = pcie_bits(1, schedule, 0)
    words = words_for(len(bits), RATE_PCIE)
    config = LaneConfig(mode=MODE_PCIE, rate=0x80000, seed=LANE_SEEDS[1])
    blocks = lane_blocks(config, [0] * 40 + bits, RATE_PCIE, words + 5, delay_ns=0.2)
    assert blocks[0].type == TYPE_EIEOS and blocks[0].gap == 1
    data = [block.block >> 2 for block in blocks if block.type == TYPE_DATA]
    expected = [payload for _, _, payload in sent if payload is not None]
    assert data == expected[:len(data)] and len(data) > 250


@test
def lane_pcie_locks_mid_link_on_skp():
    lengths = (66, 98, 162, 194, 130)
    schedule = coding_pcie.link_schedule(500, skp_every=60, skp_lengths=lengths)
    sent, bits = pcie_bits(3, schedule, 130 * 20 + 17)
    words = words_for(len(bits), RATE_PCIE)
    config = LaneConfig(mode=MODE_PCIE, rate=0x80000, seed=LANE_SEEDS[3])
    blocks = lane_blocks(config, bits, RATE_PCIE, words, ppm=-250.0, delay_ns=0.05)
    assert blocks[0].type == TYPE_SKP and blocks[0].gap == 1
    skp_bits = sorted({block.block.bit_length() for block in blocks if block.type == TYPE_SKP})
    assert len(skp_bits) >= 3
    data = [block.block >> 2 for block in blocks if block.type == TYPE_DATA]
    expected = [payload for _, _, payload in sent[60:] if payload is not None]
    assert data == expected[:len(data)] and len(data) > 300


@test
def lane_pcie_skp_lookalikes():
    # Ordered sets that begin like a SKP are presented as received, the LFSR
    # advances over them, and the head of a long SKP is written at the end of
    # the first later symbol that rules out every SKP length. Data blocks
    # whose first bytes on the line are AAh move that symbol to 18 to 20.
    skp = coding_pcie.SKP_SYMBOL
    lookalikes = {
        40: [skp] * 4 + [0x1E] + [0x33] * 11,
        80: [skp] * 16,
        81: [skp] * 12 + [coding_pcie.SKP_END ^ 0x01, 1, 2, 3],
        120: [skp] * 16,
        140: [skp] * 16,
        150: [skp] * 16,
        160: [skp] * 16,
    }
    data_after = {
        141: [skp] * 2 + [0x33] * 14,
        151: [skp] * 4 + [0x33] * 12,
        161: [skp] * 3 + [coding_pcie.SKP_END] + [0x33] * 12,
    }
    schedule = coding_pcie.link_schedule(200, skp_every=1000)
    for index in lookalikes:
        schedule[index] = ("os", None)
    sent = coding_pcie.TransmitterPcie(2).send(schedule)
    for index, symbols in lookalikes.items():
        sent[index] = (130, coding_pcie.block_from_bytes(coding_pcie.HEADER_ORDERED_SET, symbols), None)
    for index, symbols in data_after.items():
        sent[index] = (130, int.from_bytes(bytes(symbols), "little"), None)
    bits = coding_pcie.blocks_to_bits(sent)
    config = LaneConfig(mode=MODE_PCIE, rate=0x80000, seed=LANE_SEEDS[2])
    blocks = lane_blocks(config, [0] * 40 + bits, RATE_PCIE, words_for(len(bits), RATE_PCIE) + 5, delay_ns=0.3)
    assert len(blocks) == len(sent) - 1
    assert blocks[0].type == TYPE_EIEOS and sum(block.gap for block in blocks) == 1
    for index, block in enumerate(blocks):
        _, raw, payload = sent[index]
        if payload is not None:
            assert block.type == TYPE_DATA and block.block >> 2 == payload
        if index in lookalikes:
            assert block.type == TYPE_ORDERED_SET and block.block == raw
    held = [0] * len(blocks)
    for index in range(len(blocks)):
        if coding_pcie.is_skp_head(sent[index][1]):
            held[index] = coding_pcie.skp_head_hold(sent[index][1] | (sent[index + 1][1] << 130)) // 8
    assert [held[index] for index in (80, 120, 140, 150, 160)] == [1, 1, 3, 5, 4]
    for index in range(1, len(blocks)):
        step = 16 + held[index] - held[index - 1]
        assert blocks[index].write_cycle - blocks[index - 1].write_cycle in (step, step + 1)


# Top

def forty_gig_link(skews_ns, blocks_per_lane=500, marker_period=120, first_marker=40):
    aggregate = coding_10g.traffic(4 * blocks_per_lane, seed=6)
    lanes = coding_40g.Transmitter40G(marker_period=marker_period, first_marker=first_marker).send(aggregate)
    results = {}
    for lane in range(4):
        bits = coding_10g.blocks_to_bits(lanes[lane])
        words = words_for(len(bits), RATE_10G)
        config = LaneConfig(mode=MODE_40GBASE, marker=coding_40g.marker_config(lane))
        results[lane] = lane_blocks(config, bits, RATE_10G, words, delay_ns=skews_ns[lane])
    return aggregate, lanes, results


@test
def top_40g_link_descrambles_in_lane_order():
    aggregate, lanes, results = forty_gig_link([0.3, 6.0, 14.0, 22.5])
    config = TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE)
    top = StrgTop(config)
    segments = {lane: [LaneSegment(delta=0.25 * lane + 0.3, blocks=results[lane])] for lane in range(4)}
    top.run(segments, cycles=max(block.write_cycle for block in results[3]) + 40)
    assert top.aligned and not top.skew_beyond_range
    passed = [[block for block, _ in top.passed[lane]] for lane in range(4)]
    first_marker = passed[0][0]
    assert first_marker.marker

    # Rebuild the aggregate in PCS lane order from the first slot after the
    # marker and compare every block
    link = []
    for slot in range(1, min(len(blocks) for blocks in passed)):
        if passed[0][slot].marker:
            continue
        for lane in range(4):
            link.append(coding_10g.split_block(passed[lane][slot].block))
    start = aggregate.index(link[0])
    assert link == aggregate[start:start + len(link)]


@test
def top_sequencer_and_history():
    aggregate, lanes, results = forty_gig_link([0.0, 0.0, 0.0, 0.0], blocks_per_lane=300)
    targets = [block for block in results[1] if block.type == TYPE_DATA]
    a_block = targets[100]
    b_block = targets[103]
    value_a = a_block.block
    patterns = [
        Pattern(value=value_a, mask=(1 << 66) - 1, lanes=0xFF),
        Pattern(value=b_block.block, mask=(1 << 66) - 1, lanes=0xFF),
        Pattern(),
        Pattern(),
    ]
    config = TopConfig(link_lanes=0, link_coding=0, a_patterns=1, b_patterns=2, window=5, post=4, patterns=patterns)
    top = StrgTop(config)
    segments = {1: [LaneSegment(delta=2.6, blocks=results[1])]}
    top.run(segments, cycles=max(block.write_cycle for block in results[1]) + 40)
    assert top.trigger is not None and top.trigger.lane == 1
    time = b_block.time_units + 3 * 1024
    assert top.trigger.time == time
    assert top.trigger.fine == top.trigger.cycle * 1024 - time
    history = [entry for entry in top.history[1] if entry is not None]
    triggered = [entry for entry in history if entry.trigger]
    assert len(triggered) == 1 and triggered[0].block == b_block.block
    assert history[-1].block != b_block.block
    index = history.index(triggered[0])
    assert len(history) - index - 1 == 4
    assert history[index - 3].a_match == 1


@test
def top_skew_beyond_range_flagged():
    aggregate, lanes, results = forty_gig_link([0.0, 0.0, 0.0, 80.0])
    top = StrgTop(TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE))
    segments = {lane: [LaneSegment(delta=0.5, blocks=results[lane])] for lane in range(4)}
    top.run(segments, cycles=max(block.write_cycle for block in results[3]) + 40)
    assert top.skew_beyond_range and not top.aligned
    assert all(not top.passed[lane] for lane in range(4))


@test
def top_offset_after_lane_reset():
    aggregate, lanes, results = forty_gig_link([0.0, 0.0, 0.0, 0.0], blocks_per_lane=300)
    blocks = results[0]
    middle = blocks[len(blocks) // 2].write_cycle
    restarted = [LaneBlock(block.block, block.type, block.marker, block.gap,
                           block.time_units - middle * 1024, block.write_cycle - middle) for block in blocks]
    segments = {0: [LaneSegment(delta=1.7, blocks=blocks),
                    LaneSegment(delta=middle + 1.7 + 40.2, blocks=restarted, start=middle + 60)]}
    top = StrgTop(TopConfig())
    top.run(segments, cycles=2 * middle + 200)
    times = [time for _, time in top.passed[0]]
    first = [block.time_units + 2 * 1024 for block in blocks]
    second = [block.time_units + 42 * 1024 + middle * 1024 for block in restarted]
    assert times == sorted(times)
    assert set(times) <= set(first) | set(second)
    assert any(time in second for time in times) and any(time in first for time in times)


# Second review of the plan

def link_runs(top):
    # Link slots split at each alignment, non-marker slots only, in PCS lane order
    runs = []
    for cycle, slot, blocks in top.link_passed:
        if slot == 0:
            runs.append([])
            assert all(block.marker for _, block in blocks)
            continue
        markers = {block.marker for _, block in blocks}
        assert len(markers) == 1
        if markers == {1}:
            continue
        runs[-1].append([coding_10g.split_block(block.block) for _, block in blocks])
    return runs


def contiguous_in(aggregate, slots):
    stream = [block for slot in slots for block in slot]
    starts = [index for index, block in enumerate(aggregate) if block == stream[0]]
    return any(stream == aggregate[start:start + len(stream)] for start in starts)


@test
def top_40g_link_after_alignment():
    # The descrambler starts from the last member's block before its marker,
    # so the first member's first block after alignment is exact as well.
    aggregate, lanes, results = forty_gig_link([0.3, 6.0, 14.0, 22.5])
    top = StrgTop(TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE))
    segments = {lane: [LaneSegment(delta=0.25 * lane + 0.3, blocks=results[lane])] for lane in range(4)}
    top.run(segments, cycles=max(block.write_cycle for block in results[3]) + 40)
    runs = link_runs(top)
    assert len(runs) == 1 and len(runs[0]) > 100
    assert contiguous_in(aggregate, runs[0])
    first = runs[0][0][0]
    assert first in aggregate


@test
def top_realigns_after_member_overflow():
    # Lane 2 loses three blocks while aligned. The link drops that slot, takes
    # no link block until every member holds the next common marker, and is
    # aligned and descrambled correctly from there.
    aggregate, lanes, results = forty_gig_link([0.0, 3.0, 9.0, 14.0], blocks_per_lane=700)
    lane2 = results[2]
    lost = len(lane2) // 2
    lane2[lost + 3].gap = 1
    del lane2[lost:lost + 3]
    top = StrgTop(TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE))
    segments = {lane: [LaneSegment(delta=0.3 + 0.2 * lane, blocks=results[lane])] for lane in range(4)}
    top.run(segments, cycles=max(block.write_cycle for block in results[3]) + 40)
    assert top.aligned and top.realigned == 2 and not top.skew_beyond_range
    runs = link_runs(top)
    assert len(runs) == 2 and all(len(run) > 50 for run in runs)
    assert all(contiguous_in(aggregate, run) for run in runs)

    # Nothing of the link passes between the loss and the second alignment
    loss_cycle = segments[2][0].blocks[lost].write_cycle
    second = [cycle for cycle, slot, _ in top.link_passed if slot == 0][1]
    between = [cycle for cycle, slot, _ in top.link_passed if loss_cycle + 5 < cycle < second]
    assert not between


@test
def top_member_lock_loss():
    # Lane 2 loses lock while the link is aligned. The deskew sees the loss
    # LOCK_SEEN_CYCLES after the lane. A slot of the cycle before that still
    # passes, one of that cycle does not, and none passes after it until the
    # link aligns again at a later marker.
    aggregate, lanes, results = forty_gig_link([0.0, 3.0, 9.0, 14.0], blocks_per_lane=700)
    segments = {lane: [LaneSegment(delta=0.3 + 0.2 * lane, blocks=results[lane])] for lane in range(4)}
    cycles = max(block.write_cycle for block in results[3]) + 40
    steady = StrgTop(TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE))
    steady.run(segments, cycles=cycles)
    slots = [cycle for cycle, slot, _ in steady.link_passed if slot > 0]
    chosen = slots[len(slots) // 3]

    for seen in (chosen + 1, chosen):
        # Lane cycle of the loss, with lane 2 one core edge from its write
        lost = seen - LOCK_SEEN_CYCLES - 1
        regained = lost + 500
        lane2 = [copy.copy(block) for block in results[2]
                 if not lost + LOCK_LEAD_CYCLES <= block.write_cycle < regained + LOCK_LEAD_CYCLES]
        first_after = next(index for index, block in enumerate(lane2)
                           if block.write_cycle >= regained + LOCK_LEAD_CYCLES)
        lane2[first_after].gap = 1
        lossy = dict(segments)
        lossy[2] = [LaneSegment(delta=0.7, blocks=lane2, unlocked=[(lost, regained)])]
        top = StrgTop(TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE))
        top.run(lossy, cycles=cycles)

        alignments = [cycle for cycle, slot, _ in top.link_passed if slot == 0]
        assert len(alignments) == 2 and top.aligned and not top.skew_beyond_range
        before = [cycle for cycle, _, _ in top.link_passed if cycle < alignments[1]]
        assert max(before) == max(cycle for cycle in slots if cycle < seen)
        assert alignments[1] > regained
        runs = link_runs(top)
        assert len(runs) == 2 and all(len(run) > 50 for run in runs)
        assert all(contiguous_in(aggregate, run) for run in runs)


@test
def top_40g_late_lock_before_marker():
    # Every lane gains lock two blocks before its first marker, and lane 3 is
    # 2.09 blocks later than the others. Its lock block and the block after
    # it are discarded while the others hold their markers, which must
    # neither restart the hunt nor flag the skew.
    aggregate, lanes, results = forty_gig_link([0.0, 0.0, 0.0, 2.09 * 6.4])
    segments = {}
    for lane in range(4):
        marker = next(index for index, block in enumerate(results[lane]) if block.marker)
        blocks = [copy.copy(block) for block in results[lane][marker - 2:]]
        blocks[0].gap = 1
        unlocked = [(0, blocks[0].write_cycle - LOCK_LEAD_CYCLES)]
        segments[lane] = [LaneSegment(delta=0.3 + 0.2 * lane, blocks=blocks, unlocked=unlocked)]
    top = StrgTop(TopConfig(link_lanes=0x0F, link_coding=LINK_40GBASE))
    top.run(segments, cycles=max(block.write_cycle for block in results[3]) + 40)
    assert top.aligned and top.realigned == 1 and not top.skew_beyond_range
    _, slot, blocks = top.link_passed[0]
    assert slot == 0
    assert all(block.block == segments[lane][0].blocks[2].block for lane, block in blocks)


@test
def top_lane_reset_presents_no_stale_block():
    aggregate, lanes, results = forty_gig_link([0.0, 0.0, 0.0, 0.0], blocks_per_lane=300)
    blocks = results[0]
    middle = blocks[len(blocks) // 2].write_cycle
    restart = middle + 60
    restarted = [LaneBlock(block.block, block.type, block.marker, 0, block.time_units - middle * 1024,
                           block.write_cycle - middle) for block in blocks]
    restarted = [block for block in restarted if block.write_cycle + middle + 42 >= restart]
    segments = {0: [LaneSegment(delta=1.7, blocks=blocks),
                    LaneSegment(delta=middle + 1.7 + 40.2, blocks=restarted, start=restart)]}
    top = StrgTop(TopConfig())
    top.run(segments, cycles=2 * middle + 200)
    after = [block for (block, _), cycle in zip(top.passed[0], top.passed_cycles[0]) if cycle >= restart]
    assert after and all(any(block is item or block.block == item.block for item in restarted) for block in after)
    assert after[0].gap == 1
    assert min(cycle for cycle in top.passed_cycles[0] if cycle >= restart) >= restart + OFFSET_MEASURE_CYCLES


@test
def config_apply_and_resets():
    registers = ConfigRegisters()

    # A staging write after the apply never reaches a lane that reloads later
    registers.write_lane(3, "rx", 0x94470)
    registers.write_core("link", 0x10F)
    assert registers.apply() == OKAY
    registers.write_lane(3, "rx", 0x11111)
    registers.lane_reset(3)
    registers.lane_release(3)
    assert registers.lane[3].rx == 0x94470

    # A core reset keeps the applied values, the arm bit included
    registers.write_core("seq", 1 << 9)
    assert registers.apply() == OKAY and registers.armed
    registers.write_core("link", 0x203)
    registers.core_reset()
    assert registers.apply() == ERROR and registers.apply_stat() == 2
    registers.core_release()
    assert registers.core.link == 0x10F and registers.armed

    # An apply cut by a core reset after the copy: lanes new, core old
    registers.write_lane(0, "mode", 2)
    assert registers.apply(core_reset=CORE_RESET_AFTER_COPY) == ERROR
    registers.core_release()
    assert registers.lane[0].mode == 2 and registers.core.link == 0x10F
    assert registers.apply() == OKAY and registers.apply_stat() == 0 and registers.core.link == 0x203

    # hresetn returns everything to the reset values
    registers.lane_reset(5)
    registers.hreset()
    assert registers.core.link == 0 and registers.lane[0].mode == 0 and registers.lane[0].rx == 0x84480
    registers.lane_release(5)
    assert registers.lane[5].rate == 0xA5000


@test
def top_core_reset_timestamps():
    aggregate, lanes, results = forty_gig_link([0.0, 0.0, 0.0, 0.0], blocks_per_lane=400)
    blocks = results[1]
    reset = CoreReset(start=blocks[100].write_cycle, end=blocks[100].write_cycle + 40)
    target = next(block for block in blocks[250:] if block.type == TYPE_DATA)
    patterns = [Pattern(value=target.block, mask=(1 << 66) - 1, lanes=0xFF), Pattern(), Pattern(), Pattern()]
    config = TopConfig(b_patterns=1, b_alone=True, patterns=patterns)
    cycles = max(block.write_cycle for block in blocks) + 40
    delta = 2.6

    # Disarmed before the reset, it stays disarmed
    top = StrgTop(TopConfig(b_patterns=1, b_alone=True, patterns=patterns, armed=False))
    top.run({1: [LaneSegment(delta=delta, blocks=blocks)]}, cycles=cycles, core_resets=[reset])
    assert top.trigger is None
    quiet = reset.end + CLEAR_HANDSHAKE_CYCLES
    after = [(block, time) for (block, time), cycle in zip(top.passed[1], top.passed_cycles[1]) if cycle >= reset.start]
    assert min(cycle for cycle in top.passed_cycles[1] if cycle >= reset.start) >= reset.end + OFFSET_MEASURE_CYCLES
    assert after[0][0].gap == 1
    assert all(block.write_cycle + delta >= quiet - 1 for block, _ in after)
    shift = (3 - reset.end) * 1024
    assert all(time == block.time_units + shift for block, time in after)

    # Armed by an apply after the reset
    top = StrgTop(TopConfig(b_patterns=1, b_alone=True, patterns=patterns, armed=False))
    top.run({1: [LaneSegment(delta=delta, blocks=blocks)]}, cycles=cycles, core_resets=[reset], arms=[quiet + 20])
    assert top.trigger is not None and top.trigger.time == target.time_units + shift

    # Armed before the reset, it is armed again, and the trigger counts from
    # the new timebase
    top = StrgTop(config)
    top.run({1: [LaneSegment(delta=delta, blocks=blocks)]}, cycles=cycles, core_resets=[reset])
    assert top.trigger is not None and top.trigger.time == target.time_units + shift
    assert all(entry is None or entry.time >= 0 for entry in top.history[1][:top.pointer[1]])
    assert top.trigger.fine == (top.trigger.cycle - reset.end) * 1024 - top.trigger.time
    assert 0 < top.trigger.fine < (32 + 7) * 1024


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL", function.__name__)
            traceback.print_exc()
        else:
            passed += 1
            print("pass", function.__name__)
    print("selftest: {} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
