# ============================================================================
# channel.py  NRZ channel sampled at 16 GS/s, 8-bit codes
# ============================================================================

import numpy as np

SAMPLES_PER_WORD = 16
SAMPLE_NS = 1.0 / SAMPLES_PER_WORD


def sample_nrz(bits, rate_gbps, words, ppm=0.0, delay_ns=0.0, rise_ps=30.0,
               low=0x30, high=0xD0, noise_codes=0.0, seed=1):
    # Bit n occupies [delay + n * UI, delay + (n + 1) * UI). Each edge is a
    # linear ramp centred on the boundary whose 10 to 90 % time is rise_ps,
    # so the threshold midway between the levels is crossed at the boundary.
    bits = np.asarray(bits, dtype=np.int64)
    unit_interval = 1.0 / (rate_gbps * (1.0 + ppm * 1e-6))
    ramp = rise_ps * 1e-3 / 0.8
    if ramp > unit_interval:
        raise ValueError("edge longer than one unit interval")

    times = np.arange(words * SAMPLES_PER_WORD) * SAMPLE_NS
    position = (times - delay_ns) / unit_interval
    index = np.clip(np.floor(position).astype(np.int64), 0, len(bits) - 1)
    levels = np.where(bits > 0, float(high), float(low))
    level_here = levels[index]
    level_before = levels[np.clip(index - 1, 0, len(bits) - 1)]
    level_after = levels[np.clip(index + 1, 0, len(bits) - 1)]

    # Ramps of the boundary behind and ahead of each sample
    since_start = (position - index) * unit_interval
    until_end = (index + 1 - position) * unit_interval
    weight_before = np.clip(0.5 - since_start / ramp, 0.0, 0.5)
    weight_after = np.clip(0.5 - until_end / ramp, 0.0, 0.5)
    value = level_here + weight_before * (level_before - level_here) + weight_after * (level_after - level_here)
    value = np.where(position < 0, levels[0], value)

    if noise_codes > 0:
        value = value + np.random.default_rng(seed).normal(0.0, noise_codes, value.shape)
    codes = np.clip(np.rint(value), 0, 255).astype(np.uint8)
    return codes.reshape(words, SAMPLES_PER_WORD)


def bits_needed(rate_gbps, words, ppm=0.0, delay_ns=0.0):
    return int(np.ceil((words - delay_ns) * rate_gbps * (1.0 + ppm * 1e-6))) + 2


def word_to_int(samples):
    value = 0
    for index, code in enumerate(samples):
        value |= int(code) << (8 * index)
    return value
