# ============================================================================
# coding_pcie.py  128b/130b transmitter and block receiver, 8 GT/s
# ============================================================================

import random

from .bits import block_from_bytes, get_byte
from .pcie_lfsr import LANE_SEEDS, PcieLfsr

HEADER_DATA = 0b10
HEADER_ORDERED_SET = 0b01
SKP_SYMBOL = 0xAA
SKP_END = 0xE1
SDS_SYMBOL = 0xE1
SKP_LENGTHS = (66, 98, 130, 162, 194)


def eieos_symbols():
    return [0x00 if index % 2 == 0 else 0xFF for index in range(16)]


def is_eieos(block):
    if block & 3 != HEADER_ORDERED_SET:
        return False
    return all(get_byte(block, index) == symbol for index, symbol in enumerate(eieos_symbols()))


def skp_length(block, available_bits=194):
    # Length in bits of a SKP ordered set starting at bit 0, or 0
    if block & 3 != HEADER_ORDERED_SET:
        return 0
    for groups in range(1, 6):
        length = 2 + 8 * (4 * groups + 4)
        if length > available_bits:
            return 0
        if any(get_byte(block, index) != SKP_SYMBOL for index in range(4 * groups - 4, 4 * groups)):
            return 0
        if get_byte(block, 4 * groups) == SKP_END:
            return length
    return 0


def is_skp_head(block):
    # Header and sixteen symbols of a SKP ordered set of 162 or 194 bits
    if block & 3 != HEADER_ORDERED_SET:
        return False
    return all(get_byte(block, index) == SKP_SYMBOL for index in range(16))


def skp_head_hold(window):
    # Bits after a long SKP head up to the end of the first symbol that no
    # SKP length allows: symbol 16 other than AAh or E1h, symbols 17 to 19
    # other than AAh, or symbol 20 other than E1h
    for index in range(16, 21):
        symbol = get_byte(window, index)
        if index == 16 and symbol == SKP_END:
            break
        if symbol != (SKP_END if index == 20 else SKP_SYMBOL):
            return 8 * (index - 15)
    # A whole SKP, or too few bits to tell
    return SKP_LENGTHS[-1] - 130


def skp_lfsr_field(block):
    end = next(index for index in range(4, 21) if get_byte(block, index) == SKP_END)
    high = get_byte(block, end + 1) & 0x7F
    return (high << 16) | (get_byte(block, end + 2) << 8) | get_byte(block, end + 3)


class TransmitterPcie:
    # One lane. Blocks are (kind, argument) with kind "data" (argument: the
    # payload, or None for a random one), "eieos", "skp" (argument: length
    # in bits) or "os" (a generic SDS ordered set).

    def __init__(self, lane, seed=None):
        self.lane = lane
        self.lfsr = PcieLfsr(LANE_SEEDS[lane % 8])
        self.generator = random.Random(1000 + lane if seed is None else seed)
        self.previous_data = False
        self.parity = 0

    def _data(self, payload=None):
        if payload is None:
            payload = self.generator.getrandbits(128)
        scrambled = self.lfsr.apply(payload)
        self.parity ^= bin(scrambled).count("1") & 1
        self.previous_data = True
        return 130, HEADER_DATA | (scrambled << 2), payload

    def _eieos(self):
        self.lfsr.load(LANE_SEEDS[self.lane % 8])
        self.previous_data = False
        self.parity = 0
        return 130, block_from_bytes(HEADER_ORDERED_SET, eieos_symbols()), None

    def _skp(self, length):
        groups = (length - 2) // 32 - 1
        state = self.lfsr.state
        if self.previous_data:
            first = (self.parity << 7) | (state >> 16)
        else:
            first = ((~state >> 22) & 1) << 7 | (state >> 16)
        symbols = [SKP_SYMBOL] * (4 * groups) + [SKP_END, first & 0xFF, (state >> 8) & 0xFF, state & 0xFF]
        self.previous_data = False
        self.parity = 0
        return length, block_from_bytes(HEADER_ORDERED_SET, symbols), None

    def _ordered_set(self):
        self.lfsr.keystream(128)
        self.previous_data = False
        return 130, block_from_bytes(HEADER_ORDERED_SET, [SDS_SYMBOL] + [0x55] * 15), None

    def send(self, schedule):
        # Returns (length, block bits, unscrambled data payload or None)
        result = []
        for kind, argument in schedule:
            if kind == "data":
                result.append(self._data(argument))
            elif kind == "eieos":
                result.append(self._eieos())
            elif kind == "skp":
                result.append(self._skp(argument))
            else:
                result.append(self._ordered_set())
        return result


def link_schedule(blocks, skp_every=370, skp_lengths=(130,), start_with_eieos=True, os_every=0):
    schedule = [("eieos", None)] if start_with_eieos else []
    skp_index = 0
    for index in range(1, blocks):
        if index % skp_every == 0:
            schedule.append(("skp", skp_lengths[skp_index % len(skp_lengths)]))
            skp_index += 1
        elif os_every and index % os_every == 0:
            schedule.append(("os", None))
        else:
            schedule.append(("data", None))
    return schedule


def blocks_to_bits(sent):
    bits = []
    for length, block, _ in sent:
        bits.extend((block >> index) & 1 for index in range(length))
    return bits


class ReceiverPcie:
    # Block-level receiver for blocks already delimited

    def __init__(self, lane):
        self.seed = LANE_SEEDS[lane % 8]
        self.lfsr = PcieLfsr(self.seed)
        self.previous_data = False

    def receive(self, block):
        header = block & 3
        if header == HEADER_DATA:
            self.previous_data = True
            return (block & 3) | (self.lfsr.apply(block >> 2) << 2)
        if is_eieos(block):
            self.lfsr.load(self.seed)
        elif skp_length(block):
            if self.previous_data:
                self.lfsr.load(skp_lfsr_field(block))
        else:
            self.lfsr.keystream(128)
        self.previous_data = False
        return block
