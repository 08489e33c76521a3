# ============================================================================
# coding_10g.py  64b/66b transmitter and receiver, one lane
# ============================================================================

import random

from .scrambler58 import Scrambler58

HEADER_DATA = 0b10
HEADER_CONTROL = 0b01
IDLE_TYPE = 0x1E
BLOCK_BITS = 66


def make_block(header, payload):
    return (header & 3) | ((payload & ((1 << 64) - 1)) << 2)


def split_block(block):
    return block & 3, (block >> 2) & ((1 << 64) - 1)


def idle_payload():
    return IDLE_TYPE


def traffic(count, seed, idle_every=0):
    # Unscrambled (header, payload) pairs: random data with optional idles
    generator = random.Random(seed)
    blocks = []
    for index in range(count):
        if idle_every and index % idle_every == idle_every - 1:
            blocks.append((HEADER_CONTROL, idle_payload()))
        else:
            blocks.append((HEADER_DATA, generator.getrandbits(64)))
    return blocks


class Transmitter10G:

    def __init__(self, state=(1 << 58) - 1):
        self.scrambler = Scrambler58(state)

    def send(self, blocks):
        return [make_block(header, self.scrambler.scramble(payload)) for header, payload in blocks]


class Receiver10G:

    def __init__(self, state=0):
        self.descrambler = Scrambler58(state)

    def receive(self, blocks):
        result = []
        for block in blocks:
            header, payload = split_block(block)
            result.append((header, self.descrambler.descramble(payload)))
        return result


def blocks_to_bits(blocks, width=BLOCK_BITS):
    bits = []
    for block in blocks:
        bits.extend((block >> index) & 1 for index in range(width))
    return bits
