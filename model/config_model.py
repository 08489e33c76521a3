# ============================================================================
# config_model.py  Staging, apply and shadow registers across resets
# ============================================================================

import copy
from dataclasses import dataclass, field

LANES = 8
PATTERNS = 4

OKAY = "OKAY"
ERROR = "ERROR"

# Where a core reset meets an apply
CORE_RESET_NONE = 0
CORE_RESET_BEFORE_COPY = 1
CORE_RESET_AFTER_COPY = 2


@dataclass
class LaneValues:
    mode: int = 0
    rx: int = 0x84480
    rate: int = 0xA5000
    seed: int = 0
    marker: int = 0


@dataclass
class CoreValues:
    link: int = 0
    seq: int = 0
    window: int = 0
    post: int = 0
    pattern_value: list = field(default_factory=lambda: [0] * PATTERNS)
    pattern_mask: list = field(default_factory=lambda: [0] * PATTERNS)
    pattern_config: list = field(default_factory=lambda: [0] * PATTERNS)


class ConfigRegisters:

    def __init__(self):
        self.lane_in_reset = [False] * LANES
        self.core_in_reset = False
        self.lane = [None] * LANES
        self.armed = False
        self.hreset()

    # HCLK reset

    def hreset(self):
        # The synchronised hresetn also clears the core shadows, and every
        # lane that is not in reset reloads the applied reset values. The
        # arm state belongs to the core reset, but with the patterns cleared
        # nothing matches.
        self.stage_core = CoreValues()
        self.stage_lane = [LaneValues() for _ in range(LANES)]
        self.applied_lane = [LaneValues() for _ in range(LANES)]
        self.core = CoreValues()
        for lane in range(LANES):
            if not self.lane_in_reset[lane]:
                self.lane[lane] = copy.copy(self.applied_lane[lane])
        self.apply_error = False

    # Staging writes, accepted in any reset state but hresetn

    def write_core(self, name, value, pattern=None):
        if pattern is None:
            setattr(self.stage_core, name, value)
        else:
            getattr(self.stage_core, name)[pattern] = value

    def write_lane(self, lane, name, value):
        setattr(self.stage_lane[lane], name, value)

    # Apply

    def apply(self, core_reset=CORE_RESET_NONE):
        if self.core_in_reset or core_reset == CORE_RESET_BEFORE_COPY:
            self.apply_error = True
            return ERROR

        # The HCLK-side copies change first, and every lane out of reset loads
        self.applied_lane = [copy.copy(values) for values in self.stage_lane]
        for lane in range(LANES):
            if not self.lane_in_reset[lane]:
                self.lane[lane] = copy.copy(self.applied_lane[lane])
        if core_reset == CORE_RESET_AFTER_COPY:
            self.apply_error = True
            self.core_reset()
            return ERROR

        self.core = copy.deepcopy(self.stage_core)
        self.armed = bool((self.core.seq >> 9) & 1)
        self.apply_error = False
        return OKAY

    def apply_stat(self):
        return int(self.apply_error) << 1

    # Core and lane resets

    def core_reset(self):
        self.core_in_reset = True
        self.armed = False

    def core_release(self):
        # Core shadows are kept, and the arm bit of the last apply arms again
        self.core_in_reset = False
        self.armed = bool((self.core.seq >> 9) & 1)

    def lane_reset(self, lane):
        self.lane_in_reset[lane] = True

    def lane_release(self, lane):
        # The lane reloads the applied copy, never the staging registers
        self.lane_in_reset[lane] = False
        self.lane[lane] = copy.copy(self.applied_lane[lane])
