# ---------------------------------------------------------------------------
# lane.py : inversion lane arithmetic, bit-accurate
# ---------------------------------------------------------------------------
"""Zero-forcing precoder of one subband, as the inversion lane computes it.

The lane runs a fixed program of dot products on one complex
multiply-accumulate unit. ``program()`` lists them in issue order and
``precoder()`` executes them with the same rounding as the RTL.
"""

from collections import namedtuple

import numpy as np

from .rsqrt import rsqrt

USERS = 8
CHAINS = 16
ENTRIES = USERS * (USERS + 1) // 2

ACC_BITS = 40
PRODUCT_SHIFT = 15
WIDE_SHIFT = 6
LINV_GUARD = 1
W_EXPONENT = 12
SHIFT_MAX = 39

# ---------------------------------------------------------------------------
# Program
# ---------------------------------------------------------------------------

# Operand: source is "reg" (working register file), "h" (estimate) or "rdiag"
# (reciprocal pivot); index is the entry, (user, chain) or column.
Operand = namedtuple("Operand", "source index conj")

# Step: load passes operand a scaled by 2**15 (wide: the raw 32 bits scaled
# by 2**6) instead of the product a*b.
Step = namedtuple("Step", "kind a b negate")

# Dot: base is "zero" or "lambda"; target is "reg", "wide", "rsqrt", "norm"
# or "out"; shift names the writeback shift; column selects the pivot
# exponent.
Dot = namedtuple("Dot", "phase steps base target index shift column")


def entry(row, col):
    """Register file entry of the lower-triangle element (row, col)."""
    return row * (row + 1) // 2 + col


def _reg(row, col, conj=False):
    return Operand("reg", entry(row, col), conj)


def _h(user, chain, conj=False):
    return Operand("h", (user, chain), conj)


def _rdiag(col):
    return Operand("rdiag", col, False)


def _mac(a, b, negate=False):
    return Step("mac", a, b, negate)


def _load(a):
    return Step("load", a, None, False)


def program():
    """Dot products in issue order."""
    dots = []

    # Gram diagonal, kept wide until the block shift is known
    for u in range(USERS):
        steps = [_mac(_h(u, c), _h(u, c, True)) for c in range(CHAINS)]
        dots.append(Dot("gram", steps, "lambda", "wide", entry(u, u), None, None))

    # Gram off-diagonal, rows from the last so that the row buffer is reused
    for u in range(USERS - 1, 0, -1):
        for v in range(u):
            steps = [_mac(_h(u, c), _h(v, c, True)) for c in range(CHAINS)]
            dots.append(Dot("gram", steps, "zero", "reg", entry(u, v), "gram", None))

    # Gram diagonal to the block format
    for u in range(USERS):
        steps = [Step("wide", _reg(u, u), None, False)]
        dots.append(Dot("gram", steps, "zero", "reg", entry(u, u), "gram", None))

    # Cholesky, left-looking, reciprocal pivots kept outside the file
    for j in range(USERS):
        steps = [_load(_reg(j, j))]
        steps += [_mac(_reg(j, k), _reg(j, k, True), True) for k in range(j)]
        dots.append(Dot("cholesky", steps, "zero", "rsqrt", j, None, j))
        if j > 0:
            for i in range(j + 1, USERS):
                steps = [_load(_reg(i, j))]
                steps += [_mac(_reg(i, k), _reg(j, k, True), True) for k in range(j)]
                dots.append(Dot("cholesky", steps, "zero", "reg", entry(i, j), "fixed", None))
        for i in range(j + 1, USERS):
            steps = [_mac(_reg(i, j), _rdiag(j))]
            dots.append(Dot("cholesky", steps, "zero", "reg", entry(i, j), "column", j))

    # Triangular inverse, row by row
    for i in range(USERS):
        for j in range(i):
            steps = [_mac(_reg(i, k), _reg(k, j)) for k in range(j, i)]
            dots.append(Dot("inverse", steps, "zero", "reg", entry(i, j), "fixed", None))
        for j in range(i):
            steps = [_mac(_reg(i, j), _rdiag(i), True)]
            dots.append(Dot("inverse", steps, "zero", "reg", entry(i, j), "column", i))
        steps = [_load(_rdiag(i))]
        dots.append(Dot("inverse", steps, "zero", "reg", entry(i, i), "diagonal", i))

    # Column norms of the inverse factor, for the block shift of G^-1
    for a in range(USERS):
        steps = [_mac(_reg(k, a, True), _reg(k, a)) for k in range(a, USERS)]
        dots.append(Dot("norm", steps, "zero", "norm", None, None, None))

    # Inverse Gram matrix, in place
    for a in range(USERS):
        for b in range(a + 1):
            steps = [_mac(_reg(k, a, True), _reg(k, b)) for k in range(a, USERS)]
            dots.append(Dot("ginv", steps, "zero", "reg", entry(a, b), "ginv", None))

    # Precoder, in output order
    for c in range(CHAINS):
        for u in range(USERS):
            steps = []
            for v in range(USERS):
                if v >= u:
                    b = _reg(v, u)
                else:
                    b = _reg(u, v, True)
                steps.append(_mac(_h(v, c, True), b))
            dots.append(Dot("precoder", steps, "zero", "out", (c, u), "precoder", None))

    return dots


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------

def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def writeback(value, shift):
    return sat16(round_shift(value, shift))


def complex_product(a, b, conj_a, conj_b):
    ar, ai = a
    br, bi = b
    if conj_a:
        ai = -ai
    if conj_b:
        bi = -bi
    return ar * br - ai * bi, ar * bi + ai * br


def block_shift(diagonal_or):
    """Block shift from the OR of the diagonal accumulators."""
    return max(0, diagonal_or.bit_length() - 15)


def precoder_shift(gram_shift, linv_exponent, ginv_shift):
    """Writeback shift of W, clamped to the shifter range."""
    shift = 30 + gram_shift - 2 * linv_exponent - ginv_shift - W_EXPONENT
    return min(max(shift, 0), SHIFT_MAX)


class LaneState:
    """Working registers of one subband."""

    def __init__(self, h_i, h_q, lam):
        self.h = [[(int(h_i[u][c]), int(h_q[u][c])) for c in range(CHAINS)] for u in range(USERS)]
        self.lam = int(lam)
        self.reg = [(0, 0)] * ENTRIES
        self.mantissa = [0] * USERS
        self.exponent = [0] * USERS
        self.diagonal_or = 0
        self.gram_shift = 0
        self.linv_exponent = 0
        self.norm_or = 0
        self.ginv_shift = 0
        self.w = [[(0, 0)] * USERS for _ in range(CHAINS)]

    def operand(self, operand):
        if operand.source == "reg":
            return self.reg[operand.index]
        if operand.source == "h":
            u, c = operand.index
            return self.h[u][c]
        return (self.mantissa[operand.index], 0)

    def shift(self, dot):
        if dot.shift == "gram":
            return self.gram_shift
        if dot.shift == "fixed":
            return PRODUCT_SHIFT
        if dot.shift == "column":
            return PRODUCT_SHIFT - self.exponent[dot.column]
        if dot.shift == "diagonal":
            return PRODUCT_SHIFT + self.linv_exponent - self.exponent[dot.column]
        if dot.shift == "ginv":
            return self.ginv_shift
        return precoder_shift(self.gram_shift, self.linv_exponent, self.ginv_shift)

    def run(self, dot):
        acc_re = self.lam if dot.base == "lambda" else 0
        acc_im = 0
        for step in dot.steps:
            a = self.operand(step.a)
            if step.kind == "load":
                p_re, p_im = a[0] << PRODUCT_SHIFT, a[1] << PRODUCT_SHIFT
            elif step.kind == "wide":
                p_re, p_im = (((a[1] & 0xFFFF) << 16) | (a[0] & 0xFFFF)) << WIDE_SHIFT, 0
            else:
                b = self.operand(step.b)
                p_re, p_im = complex_product(a, b, step.a.conj, step.b.conj)
            if step.negate:
                p_re, p_im = -p_re, -p_im
            acc_re = wrap(acc_re + p_re, ACC_BITS)
            acc_im = wrap(acc_im + p_im, ACC_BITS)

        if dot.target == "wide":
            self.diagonal_or |= acc_re & ((1 << ACC_BITS) - 1)
            self.gram_shift = block_shift(self.diagonal_or)
            raw = (acc_re >> WIDE_SHIFT) & 0xFFFFFFFF
            self.reg[dot.index] = (wrap(raw & 0xFFFF, 16), wrap(raw >> 16, 16))
        elif dot.target == "rsqrt":
            self.mantissa[dot.column], self.exponent[dot.column] = rsqrt(acc_re)
            self.linv_exponent = max(self.exponent) + LINV_GUARD
        elif dot.target == "norm":
            self.norm_or |= acc_re & ((1 << ACC_BITS) - 1)
            self.ginv_shift = block_shift(self.norm_or)
        else:
            shift = self.shift(dot)
            value = (writeback(acc_re, shift), writeback(acc_im, shift))
            if dot.target == "reg":
                self.reg[dot.index] = value
            else:
                c, u = dot.index
                self.w[c][u] = value


PROGRAM = program()


def precoder(h_i, h_q, lam):
    """Fixed-point precoder: h 8 users x 16 chains, w 16 chains x 8 users."""
    state = LaneState(h_i, h_q, lam)
    for dot in PROGRAM:
        state.run(dot)
    w_i = np.array([[state.w[c][u][0] for u in range(USERS)] for c in range(CHAINS)], dtype=np.int64)
    w_q = np.array([[state.w[c][u][1] for u in range(USERS)] for c in range(CHAINS)], dtype=np.int64)
    return w_i, w_q


def precoder_float(h, lam):
    """Floating-point precoder in the output scale of ``precoder``.

    h is the complex 8 x 16 estimate in LSB units and lam is cfg_lambda.
    """
    h_real = np.asarray(h, dtype=complex) / 2.0**15
    gram = h_real @ h_real.conj().T + lam * 2.0**-30 * np.eye(USERS)
    w = h_real.conj().T @ np.linalg.inv(gram)
    return w * 2.0**W_EXPONENT


def operation_count():
    return sum(len(dot.steps) for dot in PROGRAM)
