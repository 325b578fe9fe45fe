#!/usr/bin/env python3
# =============================================================================
# gen_top_unit.py
# Vectors for the solver and residual update harness
# =============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
OUT = os.path.join(HERE, "cases", "top_unit")

sys.path.insert(0, ROOT)

# -----------------------------------------------------------------------------
# Arithmetic of the specification, section 4
# -----------------------------------------------------------------------------


def rnd(x, n):
    return (x + (1 << (n - 1))) >> n


def sat(x, n):
    m = (1 << (n - 1)) - 1
    return max(-m, min(m, x))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


def solve_own(terms, load, rshift):
    """Section 4.12 from the 16 covariance terms in broadcast order."""
    a = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        a[i][i] = (min(terms[i] >> rshift, 16383) + load, 0)
    for n, (i, l) in enumerate(PAIRS):
        re = sat(terms[4 + 2 * n] >> rshift, 16)
        im = sat(terms[5 + 2 * n] >> rshift, 16)
        a[i][l] = (re, im)
        a[l][i] = (re, -im)
    m = [row[:] for row in a]
    b = [[((1 << 20) if i == l else 0, 0) for l in range(4)] for i in range(4)]
    recip = [0] * 4
    for k in range(4):
        p = max(m[k][k][0], 1)
        recip[k] = (1 << 30) // p
        for i in range(4):
            if i == k:
                continue
            e = (sat(rnd(m[i][k][0] * recip[k], 16), 18),
                 sat(rnd(m[i][k][1] * recip[k], 16), 18))
            for l in range(4):
                pm = cmul(e, m[k][l])
                pb = cmul(e, b[k][l])
                m[i][l] = (sat(m[i][l][0] - rnd(pm[0], 14), 20),
                           sat(m[i][l][1] - rnd(pm[1], 14), 20))
                b[i][l] = (sat(b[i][l][0] - rnd(pb[0], 14), 24),
                           sat(b[i][l][1] - rnd(pb[1], 14), 24))
    x = [[(sat(rnd(b[i][l][0] * recip[i], 30), 16),
           sat(rnd(b[i][l][1] * recip[i], 30), 16)) for l in range(4)] for i in range(4)]
    out = [x[i][i][0] for i in range(4)]
    for i, l in PAIRS:
        out += [x[i][l][0], x[i][l][1]]
    return out


def solver():
    """The reference model's solver, checked against the transcription above."""
    try:
        import model.eddy_model as reference
    except ImportError:
        return solve_own

    def solve_model(terms, load, rshift):
        cov = [[(0, 0)] * 4 for _ in range(4)]
        for i in range(4):
            cov[i][i] = (terms[i], 0)
        for n, (i, l) in enumerate(PAIRS):
            cov[i][l] = (terms[4 + 2 * n], terms[5 + 2 * n])
        out = reference.broadcast_terms(reference.solve(cov, load, rshift))
        out = [int(v) for v in out]
        if out != solve_own(terms, load, rshift):
            raise SystemExit("the model's solver and section 4.12 disagree")
        return out

    return solve_model


def covariance(words):
    """Section 4.11 over a list of sample words."""
    terms = [0] * 16
    for w in words:
        xi = [w[2 * a] for a in range(4)]
        xq = [w[2 * a + 1] for a in range(4)]
        for i in range(4):
            terms[i] += xi[i] * xi[i] + xq[i] * xq[i]
        for n, (i, l) in enumerate(PAIRS):
            terms[4 + 2 * n] += xi[i] * xi[l] + xq[i] * xq[l]
            terms[5 + 2 * n] += xq[i] * xi[l] - xi[i] * xq[l]
    return terms


# -----------------------------------------------------------------------------
# Word packing
# -----------------------------------------------------------------------------


def pack(components):
    word = 0
    for c, v in enumerate(components):
        word |= (v & 0xFF) << (8 * c)
    return word


def unpack(word):
    out = []
    for c in range(8):
        v = (word >> (8 * c)) & 0xFF
        out.append(v - 256 if v & 0x80 else v)
    return out


def hexw(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


# -----------------------------------------------------------------------------
# Pulse filter and residual update, section 4.10
# -----------------------------------------------------------------------------

TAPS = {0: 256, 1: 161, -1: 161, 3: -49, -3: -49, 5: 24, -5: 24, 7: -13, -7: -13}


def drain_update(memory, block, drains):
    """Applies one drain to the bank image and returns its covariance."""
    u = [[sum(drains[e][q][c] for e in range(4)) for c in range(8)] for q in range(768)]
    cov_words = []
    for q in range(-7, 775):
        h = (512 * block + q) % 4096
        x = unpack(memory[h])
        new = []
        for c in range(8):
            acc = 0
            for t, tap in TAPS.items():
                if 0 <= q - t < 768:
                    acc += tap * u[q - t][c]
            new.append(sat(x[c] - rnd(acc, 8), 8))
        memory[h] = pack(new)
        if 0 <= q <= 510 and q % 2 == 0:
            cov_words.append(new)
    return covariance(cov_words)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------


def main():
    rng = random.Random(1)
    solve = solver()
    os.makedirs(OUT, exist_ok=True)

    # Solver: covariances of random residuals, loads and shifts, and the edges
    solve_lines = []
    setups = [(0, 0x400, 6), (0, 0, 6), (0, 1, 0)]
    for _ in range(29):
        setups.append((rng.choice([1, 4, 16, 64, 127]), rng.randrange(0, 1 << 15), rng.randrange(16)))
    for amplitude, load, rshift in setups:
        words = [[rng.randint(-amplitude, amplitude) for _ in range(8)] for _ in range(256)]
        terms = covariance(words) if amplitude else [0] * 16
        expect = solve(terms, load, rshift)
        solve_lines += [hexw(t, 25) for t in terms]
        solve_lines += [hexw(load, 15), hexw(rshift, 4)]
        solve_lines += [hexw(v, 16) for v in expect]

    # Residual: a random bank image and drains into blocks of both halves.
    # Flags: 1 respread block not valid, 2 engines offer every cycle, 4
    # samples stream into block 4 during the drain, which no drain touches.
    memory = [pack([rng.randint(-128, 127) for _ in range(8)]) for _ in range(4096)]
    init = memory[:]
    drain_lines = []
    cov_lines = []
    plan = [(0, 3, 0), (5, 40, 2), (7, 127, 6), (2, 127, 4), (6, 127, 3), (1, 64, 4)]
    for block, scale, flags in plan:
        drains = []
        for _ in range(4):
            stream = []
            for q in range(768):
                if rng.random() < 0.2:
                    stream.append([0] * 8)
                else:
                    stream.append([rng.randint(-scale, scale) for _ in range(8)])
            drains.append(stream)
        if flags & 1:
            terms = [0] * 16
        else:
            terms = drain_update(memory, block, drains)
        drain_lines.append(hexw(block | (flags << 4), 128))
        for j in range(384):
            for e in range(4):
                beat = pack(drains[e][2 * j]) | (pack(drains[e][2 * j + 1]) << 64)
                drain_lines.append(hexw(beat, 128))
        cov_lines += [hexw(t, 25) for t in terms]

    files = {
        "params.hex": [hexw(len(setups), 32), hexw(len(plan), 32)],
        "solve.hex": solve_lines,
        "bank_init.hex": [hexw(w, 64) for w in init],
        "drain.hex": drain_lines,
        "bank_final.hex": [hexw(w, 64) for w in memory],
        "cov.hex": cov_lines,
    }
    for name, lines in files.items():
        with open(os.path.join(OUT, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
