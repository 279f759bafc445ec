#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# accuracy.py : fixed-point precoder error against floating point
# ---------------------------------------------------------------------------
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from bfw_model import lane  # noqa: E402

TRIALS = 100


def trial(rng, rms_bits, fraction):
    scale = 2.0 ** rms_bits
    h_i = np.clip(np.round(rng.normal(size=(8, 16)) * scale), -32768, 32767).astype(int)
    h_q = np.clip(np.round(rng.normal(size=(8, 16)) * scale), -32768, 32767).astype(int)
    h = h_i + 1j * h_q
    lam = int(fraction * np.mean(np.sum(np.abs(h) ** 2, axis=1)))
    w_i, w_q = lane.precoder(h_i, h_q, lam)
    reference = lane.precoder_float(h, lam)
    error = np.sum(np.abs(w_i + 1j * w_q - reference) ** 2) / np.sum(np.abs(reference) ** 2)
    saturated = int(np.sum(np.abs(w_i) >= 32767) + np.sum(np.abs(w_q) >= 32767))
    return 10 * np.log10(error), saturated


def main():
    print("%-10s %-8s %-10s %-10s %s" % ("rms (LSB)", "lambda", "mean (dB)", "worst (dB)", "saturated"))
    for rms_bits in (9, 11, 13):
        for fraction in (0.001, 0.01, 0.1):
            rng = np.random.default_rng(5)
            results = [trial(rng, rms_bits, fraction) for _ in range(TRIALS)]
            errors = [r[0] for r in results]
            saturated = sum(r[1] for r in results)
            print("%-10s %-8s %-10.1f %-10.1f %d" % (
                "2^%d" % rms_bits, "%g%%" % (100 * fraction), np.mean(errors), np.max(errors), saturated))


if __name__ == "__main__":
    main()
