import numpy as np

from pcc_codes import chips

SAMPLE_MIN = -16
SAMPLE_MAX = 15


def pulse_shape(geometry):
    # two samples a chip at full rate, so the pulse spans the chip with a half-height second sample
    return (1.0, 0.5) if geometry.full else (1.0,)


def preamble(n, geometry, code, phase, offset, amplitude, start=0):
    """Complex preamble whose fold peaks at (phase, offset), present from sample `start` on.

    The pulse of chip slot m is placed at sample offset + m D with the sign of chip (m + phase) mod L.
    """
    length = geometry.length(code)
    spacing = geometry.spacing(code)
    c = np.array(chips(code), dtype=float)
    x = np.zeros(n + 4, dtype=complex)
    slots = np.arange((n - offset) // spacing + 1)
    times = offset + slots * spacing
    signs = c[(slots + phase) % length]
    for lag, weight in enumerate(pulse_shape(geometry)):
        np.add.at(x, times + lag, amplitude * weight * signs)
    x = x[:n]
    x[: max(0, min(start, n))] = 0
    return x


def rotate(x, geometry, phase, offset_hz=0.0):
    t = np.arange(len(x)) * geometry.sample_period_ns * 1e-9
    return x * np.exp(1j * (phase + 2 * np.pi * offset_hz * t))


def quantize(x):
    i = np.clip(np.floor(x.real + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    q = np.clip(np.floor(x.imag + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return i, q


def noise(rng, n, sigma):
    # drawn as I, Q pairs so that a longer stream from the same seed starts with the same samples
    pairs = rng.standard_normal((n, 2))
    return sigma * (pairs[:, 0] + 1j * pairs[:, 1])
