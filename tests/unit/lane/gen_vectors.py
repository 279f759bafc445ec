#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_vectors.py : stimulus and expected precoders for the lane testbench
# ---------------------------------------------------------------------------
"""Write stimulus.hex and expected.hex for tb_lane.

A stimulus record is 140 bits: operation (4), tag (8), data (128).
Expected records are the precoder beats in order: tag (8), data (128).
"""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from bfw_model import lane  # noqa: E402

OP_BEAT = 0
OP_ABORT = 1
OP_LAMBDA = 2
OP_DRAIN = 3
OP_WAIT = 4

LAMBDA_RESET = 0x0001_0000


def channel(rng, rms_bits):
    scale = 2.0 ** rms_bits
    h_i = np.clip(np.round(rng.normal(size=(8, 16)) * scale), -32768, 32767).astype(int)
    h_q = np.clip(np.round(rng.normal(size=(8, 16)) * scale), -32768, 32767).astype(int)
    return h_i, h_q


def beats(h_i, h_q):
    words = []
    for b in range(32):
        u = b // 4
        word = 0
        for s in range(4):
            c = 4 * (b % 4) + s
            sample = ((int(h_q[u][c]) & 0xFFFF) << 16) | (int(h_i[u][c]) & 0xFFFF)
            word |= sample << (32 * s)
        words.append(word)
    return words


def precoder_beats(w_i, w_q):
    words = []
    for b in range(32):
        r = b // 2
        word = 0
        for s in range(4):
            u = 4 * (b % 2) + s
            sample = ((int(w_q[r][u]) & 0xFFFF) << 16) | (int(w_i[r][u]) & 0xFFFF)
            word |= sample << (32 * s)
        words.append(word)
    return words


def lambda_for(h_i, h_q, fraction):
    diagonal = np.mean(np.sum(h_i.astype(float) ** 2 + h_q.astype(float) ** 2, axis=1))
    return int(min(diagonal * fraction, 2**32 - 1))


class Vectors:
    def __init__(self):
        self.stimulus = []
        self.expected = []
        self.lam = LAMBDA_RESET

    def record(self, op, tag=0, data=0):
        self.stimulus.append((op << 136) | (tag << 128) | data)

    def set_lambda(self, lam):
        self.lam = lam
        self.record(OP_LAMBDA, data=lam)

    def subband(self, h_i, h_q, tag, pause_at=None, pause=0):
        for b, word in enumerate(beats(h_i, h_q)):
            if pause_at is not None and b == pause_at:
                self.record(OP_WAIT, data=pause)
            self.record(OP_BEAT, tag, word)
        w_i, w_q = lane.precoder(h_i, h_q, self.lam)
        for word in precoder_beats(w_i, w_q):
            self.expected.append((tag << 128) | word)

    def truncated(self, h_i, h_q, tag, count):
        for word in beats(h_i, h_q)[:count]:
            self.record(OP_BEAT, tag, word)
        self.record(OP_ABORT)

    def drain(self):
        self.record(OP_DRAIN, data=len(self.expected) // 32)


def build(seed):
    rng = np.random.default_rng(seed)
    vectors = Vectors()

    # sustained stream through several bank swaps, equal tags, one abort
    h_i, h_q = channel(rng, 11)
    vectors.set_lambda(lambda_for(h_i, h_q, 0.01))
    tags = [int(t) for t in rng.integers(0, 256, size=20)]
    tags[5] = tags[4]
    tags[6] = tags[4]
    for n, tag in enumerate(tags):
        if n == 12:
            t_i, t_q = channel(rng, 11)
            vectors.truncated(t_i, t_q, 0x5A, 13)
        h_i, h_q = channel(rng, 11)
        vectors.subband(h_i, h_q, tag)
    vectors.drain()

    # source pauses inside subbands while a swap is due
    h_i, h_q = channel(rng, 11)
    vectors.set_lambda(lambda_for(h_i, h_q, 0.003))
    for n in range(18):
        h_i, h_q = channel(rng, 11)
        if n in (1, 9, 10, 17):
            vectors.subband(h_i, h_q, n, pause_at=10, pause=2600)
        else:
            vectors.subband(h_i, h_q, n)
        if n == 4:
            t_i, t_q = channel(rng, 11)
            vectors.truncated(t_i, t_q, 0xA5, 31)
    vectors.drain()

    # lambda written while a Gram phase is running
    for n in range(4):
        h_i, h_q = channel(rng, 11)
        vectors.subband(h_i, h_q, 0x80 + n)
        vectors.record(OP_WAIT, data=100)
        vectors.set_lambda(lambda_for(h_i, h_q, float(rng.uniform(0.001, 0.1))))
        vectors.drain()

    # corner channels: silent, strong, weak, with the reset lambda
    vectors.set_lambda(LAMBDA_RESET)
    zero = np.zeros((8, 16), dtype=int)
    vectors.subband(zero, zero, 0xF0)
    for tag, rms_bits in ((0xF1, 13), (0xF2, 9), (0xF3, 14)):
        h_i, h_q = channel(rng, rms_bits)
        vectors.subband(h_i, h_q, tag)
    vectors.drain()

    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    vectors = build(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stream:
        for value in vectors.stimulus:
            stream.write("%035x\n" % value)
    with open(os.path.join(args.out, "expected.hex"), "w") as stream:
        for value in vectors.expected:
            stream.write("%034x\n" % value)
    with open(os.path.join(args.out, "counts.hex"), "w") as stream:
        stream.write("%08x\n%08x\n" % (len(vectors.stimulus), len(vectors.expected)))
    print("stimulus %d records, expected %d precoders" % (len(vectors.stimulus), len(vectors.expected) // 32))


if __name__ == "__main__":
    main()
