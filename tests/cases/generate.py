#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# generate.py : top-level testbench vectors from the reference model
# ---------------------------------------------------------------------------
"""Writes the vector files that tb/bfw_tb.sv reads with $readmemh.

Run from anywhere: python3 tests/cases/generate.py
"""

import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

from bfw_model import analog, lane  # noqa: E402

SEED = 20240605
SUBBANDS = 64
BEATS = 32
FAR_USER_DIVISOR = 24

# LAMBDA register values: reset value, one reachable from it by a two-byte
# strobe write (bytes 3 and 2), and one written whole.
LAMBDAS = [0x0001_0000, 0x0400_0000, 0x0020_1234]

CODEBOOK_ENTRIES = [0x00, 0x5A, 0xA5, 0xFF]
PANEL_GROUPS = [(0, 1), (2, 3), (3, 0)]
CALIBRATION_ROWS = [panel * 16 + group * 4 + t for panel, group in PANEL_GROUPS for t in range(4)]

GENERAL_REQUESTS = 192
REWRITE_REQUESTS = 64

HEADER = "// made by tests/cases/generate.py from the reference model; do not edit\n"


# ---------------------------------------------------------------------------
# Estimates and precoders
# ---------------------------------------------------------------------------

def channel(rng, index):
    """One 8 x 16 estimate, with the amplitude swept across the pool.

    Each full-scale estimate holds one far user, 28 dB below the others. Its
    Cholesky pivot falls below 2**22, so the reciprocal square root normalizes
    it by four or more bit pairs, which users of equal strength do not reach.
    """
    if index % 16 == 15:
        amplitude = 32767
    else:
        amplitude = int(32767 * (0.04 + 0.5 * (index % 16) / 15))
    h_i = rng.integers(-amplitude, amplitude + 1, size=(lane.USERS, lane.CHAINS))
    h_q = rng.integers(-amplitude, amplitude + 1, size=(lane.USERS, lane.CHAINS))
    if index % 16 == 15:
        far = index // 16
        h_i[far] //= FAR_USER_DIVISOR
        h_q[far] //= FAR_USER_DIVISOR
    if index == 31:
        h_i[0, 0] = -32768
        h_q[7, 15] = -32768
    return h_i.astype(np.int64), h_q.astype(np.int64)


def sample(i_value, q_value):
    return ((int(q_value) & 0xFFFF) << 16) | (int(i_value) & 0xFFFF)


def estimate_beats(h_i, h_q):
    beats = []
    for beat in range(BEATS):
        user = beat // 4
        word = 0
        for s in range(4):
            chain = 4 * (beat % 4) + s
            word |= sample(h_i[user, chain], h_q[user, chain]) << (32 * s)
        beats.append(word)
    return beats


def precoder_beats(w_i, w_q):
    beats = []
    for beat in range(BEATS):
        chain = beat // 2
        word = 0
        for s in range(4):
            user = 4 * (beat % 2) + s
            word |= sample(w_i[chain, user], w_q[chain, user]) << (32 * s)
        beats.append(word)
    return beats


def digital(rng):
    estimates = []
    precoders = [[] for _ in LAMBDAS]
    for index in range(SUBBANDS):
        h_i, h_q = channel(rng, index)
        estimates.append(estimate_beats(h_i, h_q))
        for slot, lam in enumerate(LAMBDAS):
            w_i, w_q = lane.precoder(h_i, h_q, lam)
            precoders[slot].append(precoder_beats(np.asarray(w_i), np.asarray(w_q)))

    # The lambda checks need every pair of precoders of one estimate to differ.
    for index in range(SUBBANDS):
        for first in range(len(LAMBDAS)):
            for second in range(first + 1, len(LAMBDAS)):
                if precoders[first][index] == precoders[second][index]:
                    sys.exit(f"estimate {index}: lambda {first} and {second} give one precoder")
    return estimates, precoders


# ---------------------------------------------------------------------------
# Codebook, calibration and beam requests
# ---------------------------------------------------------------------------

def random_bits(rng, bits):
    value = 0
    for _ in range(0, bits, 32):
        value = (value << 32) | int(rng.integers(0, 1 << 32))
    return value & ((1 << bits) - 1)


def words(value, count):
    return [(value >> (32 * w)) & 0xFFFF_FFFF for w in range(count)]


def analog_tables(rng):
    entries = [[random_bits(rng, 384) for _ in CODEBOOK_ENTRIES] for _ in range(2)]
    rows = [[random_bits(rng, 256) for _ in CALIBRATION_ROWS] for _ in range(2)]
    return entries, rows


def request_word(rng, entry, panel, group):
    gain = int(rng.integers(0, 16))
    offset = int(rng.integers(0, 64))
    reserved = int(rng.integers(0, 1 << 10))
    return (reserved << 22) | (offset << 16) | (gain << 12) | (group << 10) | (panel << 8) | entry


def expected_beats(request, entries, rows, entry_version, row_version):
    codebook = [0] * 256
    calibration = [0] * 64
    for k, entry in enumerate(CODEBOOK_ENTRIES):
        codebook[entry] = entries[entry_version][k]
    for k, row in enumerate(CALIBRATION_ROWS):
        calibration[row] = rows[row_version][k]
    return [int(beat) for beat in analog.element_beats(request, codebook, calibration)]


def beams(rng, entries, rows):
    requests = []
    for _ in range(GENERAL_REQUESTS):
        entry = CODEBOOK_ENTRIES[int(rng.integers(0, len(CODEBOOK_ENTRIES)))]
        panel, group = PANEL_GROUPS[int(rng.integers(0, len(PANEL_GROUPS)))]
        requests.append(request_word(rng, entry, panel, group))
    panel, group = PANEL_GROUPS[0]
    for _ in range(REWRITE_REQUESTS):
        requests.append(request_word(rng, CODEBOOK_ENTRIES[1], panel, group))

    # Per request: the word, then beat t of version pair (entry, row) at 1 + 4*pair + t.
    records = []
    for request in requests:
        record = [request]
        for entry_version in range(2):
            for row_version in range(2):
                record += expected_beats(request, entries, rows, entry_version, row_version)
        records.append(record)
    return records


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write(name, values, digits):
    with open(HERE / name, "w") as stream:
        stream.write(HEADER)
        for value in values:
            stream.write(f"{value:0{digits}x}\n")


def main():
    rng = np.random.default_rng(SEED)

    estimates, precoders = digital(rng)
    write("estimates.hex", [beat for subband in estimates for beat in subband], 32)
    write("precoders.hex", [beat for table in precoders for subband in table for beat in subband], 32)
    write("lambdas.hex", LAMBDAS, 8)

    entries, rows = analog_tables(rng)
    memory = list(CODEBOOK_ENTRIES) + list(CALIBRATION_ROWS)
    for version in range(2):
        memory += [word for entry in entries[version] for word in words(entry, 12)]
    for version in range(2):
        memory += [word for row in rows[version] for word in words(row, 8)]
    write("analog.hex", memory, 8)

    records = beams(rng, entries, rows)
    write("beams.hex", [value for record in records for value in record], 40)


if __name__ == "__main__":
    main()
