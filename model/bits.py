# ============================================================================
# bits.py  Bit-order helpers for serial fields and blocks
# ============================================================================

import numpy as np


def int_to_bits(value, width):
    return np.array([(value >> i) & 1 for i in range(width)], dtype=np.uint8)


def bits_to_int(bits):
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return value


def get_byte(block, index):
    return (block >> (2 + 8 * index)) & 0xFF


def payload_bytes(block, count):
    return [get_byte(block, index) for index in range(count)]


def block_from_bytes(header, symbols):
    block = header & 3
    for index, symbol in enumerate(symbols):
        block |= (symbol & 0xFF) << (2 + 8 * index)
    return block


def mask(width):
    return (1 << width) - 1


def hex_word(value, width):
    return format(value & mask(width), "0{}x".format((width + 3) // 4))
