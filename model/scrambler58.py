# ============================================================================
# scrambler58.py  Self-synchronous x^58 + x^39 + 1 scrambler
# ============================================================================

from .bits import mask

STATE_BITS = 58


class Scrambler58:
    # The state holds the last 58 scrambled bits, the newest in bit 0.

    def __init__(self, state=0):
        self.state = state & mask(STATE_BITS)

    def _shift(self, scrambled_bit):
        self.state = ((self.state << 1) | scrambled_bit) & mask(STATE_BITS)

    def scramble(self, data, width=64):
        result = 0
        for index in range(width):
            tap = ((self.state >> 38) ^ (self.state >> 57)) & 1
            out = ((data >> index) & 1) ^ tap
            result |= out << index
            self._shift(out)
        return result

    def descramble(self, data, width=64):
        result = 0
        for index in range(width):
            tap = ((self.state >> 38) ^ (self.state >> 57)) & 1
            received = (data >> index) & 1
            result |= (received ^ tap) << index
            self._shift(received)
        return result


def state_after(scrambled_payload, width=64):
    # State that a descrambler holds after a payload of at least 58 bits.
    state = 0
    for index in range(width):
        state = ((state << 1) | ((scrambled_payload >> index) & 1)) & mask(STATE_BITS)
    return state
