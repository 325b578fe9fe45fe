#!/usr/bin/env python3
# =============================================================================
# gen_crossing.py
# Case for register writes against a commit's copy
# =============================================================================

import argparse
import os
import sys

os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
OUT = os.path.join(HERE, 'cases')

sys.path.insert(0, os.path.join(ROOT, 'model'))

import numpy as np        # noqa: E402

import channel as ch      # noqa: E402
import eddy_model as em   # noqa: E402
import gen_cases as gc    # noqa: E402

# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------

PAIRS       = 7           # one a phase of the testbench's sweep
FIRST_BLOCK = 4           # stream block of the first pair's strobe
PAIR_STRIDE = 2           # blocks from one pair to the next
FINGER      = 7           # last word of the copied set
READ_LINES  = (3, 6)      # read-back of the finger, then STATUS

COMMIT = em.engine_address(0, em.LOCAL_COMMIT)
STATUS = em.engine_address(0, em.LOCAL_STATUS)
TARGET = em.engine_address(0, em.LOCAL_FINGER + FINGER)


class CrossingScenario(ch.Scenario):
    """A scenario whose crossing pairs put a COMMIT on the line before a strobe.

    The generator's rules keep every strobe 64 lines clear of a commit and
    space operations 3 lines apart. The pairs break both on purpose, because
    the testbench drives them at the crossing's fastest spacing around the
    strobe, so they are held to their own rule instead."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.pairs = []

    def pair(self, block, value):
        strobe = block * em.BLOCK_LINES
        commit = [strobe - 1, em.OP_WRITE, COMMIT, 0]
        write = [strobe, em.OP_WRITE, TARGET, value]
        self.ops += [commit, write]
        self.pairs.append((commit, write))
        self.read(strobe + READ_LINES[0], TARGET)
        self.read(strobe + READ_LINES[1], STATUS)

    def check_program(self):
        held = [op for pair in self.pairs for op in pair]
        every = self.ops
        self.ops = [op for op in every if not any(op is other for other in held)]
        try:
            super().check_program()
        finally:
            self.ops = every
        for commit, write in self.pairs:
            if commit[0] % em.BLOCK_LINES != em.BLOCK_LINES - 1 or write[0] != commit[0] + 1:
                raise ValueError('%s: pair at line %d is not around a strobe' % (self.name, commit[0]))
            for line, kind, addr, data in every:
                if line in (commit[0], write[0]) and [line, kind, addr, data] not in (commit, write):
                    raise ValueError('%s: operation at line %d meets a pair' % (self.name, line))
        return sorted(every, key=lambda op: op[0])


# -----------------------------------------------------------------------------
# Case
# -----------------------------------------------------------------------------


# Engine 0 carries both users, and finger 7 of user 1 is switched off and on
# by the pairs. Every DPCCH symbol of user 1 is a pilot, because every pair
# commits a mark of that user.
def crossing():
    last = FIRST_BLOCK + PAIR_STRIDE * (PAIRS - 1)
    sc = CrossingScenario('crossing', blocks=last + 6, noise_power=2.0, seed=107)
    rng = np.random.default_rng(7)
    numbers = gc.codes(rng, 4)
    tracked = gc.paths(rng, (11, 29, 64, 150), 4.0)
    sc.user(0, 0, 1, sf=16, code=numbers[0], beta=32, paths=gc.paths(rng, (3, 20, 41, 90), 4.0))
    sc.user(0, 1, 1, sf=32, code=numbers[1], beta=40, paths=tracked,
            pilot_mask=0x3FF, pilot_values=int(rng.integers(0, 1 << 10)))
    sc.user(1, 0, 1, sf=64, code=numbers[2], beta=32, paths=gc.paths(rng, (7, 60, 100, 201), 4.0))
    sc.user(3, 1, 1, sf=8, code=numbers[3], beta=32, paths=gc.paths(rng, (0, 5, 77, 230), 4.0))
    sc.schedule()

    on = tracked[3].delay | (1 << 8) | (1 << 15)
    off = 1 << 8
    values = [off if k % 2 == 0 else on for k in range(PAIRS + 1)]
    sc.write(FIRST_BLOCK * em.BLOCK_LINES - 100, TARGET, values[0])
    for k in range(PAIRS):
        sc.pair(FIRST_BLOCK + PAIR_STRIDE * k, values[k + 1])

    # The last pair's value is committed as a change would be
    follow = (last + PAIR_STRIDE) * em.BLOCK_LINES - ch.COMMIT_GUARD
    sc.write(follow, COMMIT, 0)
    sc.read(follow + 3, STATUS)
    return sc


def main():
    parser = argparse.ArgumentParser(description='Write the crossing case.')
    parser.add_argument('--out', default=OUT)
    args = parser.parse_args()
    sc = crossing()
    receiver = gc.write_case(sc, os.path.join(args.out, sc.name))
    print('%s: %d blocks, %d lines, %d ops, %d pairs, %d symbols'
          % (sc.name, sc.blocks, sc.lines, len(sc.ops), len(sc.pairs), len(receiver.symbols)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
