# ============================================================================
# pcie_lfsr.py  128b/130b per-lane scrambling LFSR
# ============================================================================

from .bits import mask

LANE_SEEDS = (
    0x1DBFBC,
    0x0607BB,
    0x1EC760,
    0x18C0DB,
    0x010F12,
    0x19CFC9,
    0x0277CE,
    0x1BB807,
)

# Galois form of X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1, output from D22
FEEDBACK_TAPS = (2, 5, 8, 16, 21)
STATE_BITS = 23


class PcieLfsr:

    def __init__(self, seed):
        self.state = seed & mask(STATE_BITS)

    def load(self, value):
        self.state = value & mask(STATE_BITS)

    def step(self):
        out = (self.state >> 22) & 1
        shifted = (self.state << 1) & mask(STATE_BITS)
        if out:
            for tap in FEEDBACK_TAPS:
                shifted ^= 1 << tap
            shifted |= 1
        self.state = shifted
        return out

    def keystream(self, width=128):
        result = 0
        for index in range(width):
            result |= self.step() << index
        return result

    def apply(self, data, width=128):
        return data ^ self.keystream(width)
