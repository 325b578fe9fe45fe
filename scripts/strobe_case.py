#!/usr/bin/env python3
# =============================================================================
# strobe_case.py
# Writes a core-reset case with commits around idle strobes
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import numpy as np   # noqa: E402

import channel as ch      # noqa: E402
import eddy_model as em   # noqa: E402
import gen_cases as gc    # noqa: E402


# The core reset falls in stream block 5, so the strobe of block 6 is the
# first after it. Block 6 is committed, block 7 is not, and block 8 changes
# the spreading factor of engine 0's user and adds a user on engine 1.
def strobe_idle():
    sc = ch.Scenario('strobe_idle', blocks=12, noise_power=2.0, seed=104)
    rng = np.random.default_rng(4)
    numbers = gc.light_users(sc, rng, 1)
    reset = gc.user_quiet_line(5)
    sc.reset(reset, em.OP_RESET_CORE, 20)
    sc.read(reset, em.ADDR_ID)
    again = np.random.default_rng(4)
    gc.light_users(sc, again, 6, numbers=numbers)
    first = sc.users[(0, 0)].segments[-1]
    sc.user(0, 0, 8, sf=16, code=first.code, beta=40, paths=first.paths, frame=6)
    sc.user(1, 0, 8, sf=32, code=numbers[2], beta=32,
            paths=gc.paths(rng, (20, 24, 66, 180), 4.0))
    sc.schedule()
    return sc


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join('build', 'strobe_cases')
    sc = strobe_idle()
    receiver = gc.write_case(sc, os.path.join(out, sc.name))
    print('%s: %d blocks, %d lines, %d ops, %d symbols'
          % (sc.name, sc.blocks, sc.lines, len(sc.ops), len(receiver.symbols)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
