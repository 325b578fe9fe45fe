#!/usr/bin/env python3
# =============================================================================
# gen_cases.py
# Writes the testbench case folders under tests/cases
# =============================================================================

import argparse
import os
import sys
import time

os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel as ch     # noqa: E402
import eddy_model as em  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(ROOT, 'tests', 'cases')
CORE_CLOCK_LINE = 16          # core cycles per sample line
TAIL_MARGIN = 2000            # cycles after the last period for the symbols
PERIOD_START = 256            # period m starts with half-chip 256 of block m+1
QUIET_MARGIN = 16             # lines kept clear at both ends of a gap between periods
WAIT_LINES = 48               # lines from a period's due time to a reset while it waits
OVERLOAD_SPACING = 8          # the interface's fastest sample spacing, in core cycles

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def paths(rng, delays, amplitude):
    return [ch.Path(d, ch.random_gains(rng, amplitude)) for d in delays]


def codes(rng, count):
    return [int(c) for c in rng.integers(1, 1 << 24, count)]


# =============================================================================
# Pass timing
# =============================================================================

# Stage costs of the specification's cycle budget (section 3). The drain tail
# is the one measured with a finger at delay 0, its worst case.
SOLVE_CYCLES        = 240
WEIGHT_CYCLES       = 25          # per finger
DESPREAD_TAIL       = 80
DRAIN_IN_RESPREAD   = 256         # beats taken in bubbles of the respread
DRAIN_TAIL          = 340
FLUSH_CYCLES        = 25


def despread_cycles(fingers):
    return SOLVE_CYCLES + WEIGHT_CYCLES * fingers + em.CHIPS * fingers + DESPREAD_TAIL


def respread_cycles(fingers):
    return em.CHIPS * fingers + DRAIN_IN_RESPREAD + DRAIN_TAIL + FLUSH_CYCLES


def pass_lines(fingers):
    """Sample lines that one pass takes, rounded up."""
    cycles = max(despread_cycles(fingers), respread_cycles(fingers))
    return -(-cycles // CORE_CLOCK_LINE)


def period_line(period):
    """Line at which a period starts, counted from the first strobe."""
    return (period + 1) * em.BLOCK_LINES + PERIOD_START


def period_timeline(spacing, fingers, periods, length=None):
    """(period, due, start, end) in cycles from the first strobe.

    Every period is taken to run the two passes of the cycle budget. A
    period still waiting when the next one falls due is dropped and gets no
    start or end. When the running period ends in that same cycle, the newly
    due period starts. The last period starts whenever the one before ends."""
    if length is None:
        length = 2 * max(despread_cycles(fingers), respread_cycles(fingers))
    rows = {}
    free = 0
    waiting = None
    for period in range(periods + 1):
        due = period_line(period) * spacing
        if waiting is not None:
            if free < due or period == periods:
                rows[waiting] = (waiting, waiting_due, free, free + length)
                free += length
            else:
                rows[waiting] = (waiting, waiting_due, None, None)
            waiting = None
        if period == periods:
            break
        if free <= due:
            rows[period] = (period, due, due, due + length)
            free = due + length
        else:
            waiting, waiting_due = period, due
    return [rows[period] for period in range(periods)]


def dropped_periods(spacing, fingers, periods):
    return [row[0] for row in period_timeline(spacing, fingers, periods) if row[2] is None]


def late_periods(spacing, fingers, periods):
    """Periods that start after the strobe of the block two above their own."""
    return [row[0] for row in period_timeline(spacing, fingers, periods)
            if row[2] is not None and row[2] > (row[0] + 2) * em.BLOCK_LINES * spacing]


def overload_wait_line(period, fingers=em.DEFAULT_FINGERS, spacing=OVERLOAD_SPACING):
    """A line at which a period waits and the one before it runs its pass A.

    The line is WAIT_LINES after the period falls due, and the pass A of the
    period before must still have QUIET_MARGIN lines to run after it."""
    if period < 1:
        raise ValueError('period %d never waits' % period)
    rows = period_timeline(spacing, fingers, period + 1)
    line = period_line(period) + WAIT_LINES
    start = rows[period][2]
    if start is not None and start <= (line + QUIET_MARGIN) * spacing:
        raise ValueError('period %d does not wait at line %d' % (period, line))
    before = rows[period - 1][2]
    pass_cycles = max(despread_cycles(fingers), respread_cycles(fingers))
    if before is None or (line + QUIET_MARGIN) * spacing > before + pass_cycles:
        raise ValueError('period %d is not in its pass A at line %d' % (period - 1, line))
    return line


def drops_in(sc, spacing=OVERLOAD_SPACING):
    """Predicted drops and periods that a core reset clears, as (core resets, period).

    Only drops whose next period falls due within the samples are listed."""
    starts = [0] + [(line // em.BLOCK_LINES + 1) * em.BLOCK_LINES for line, kind in sc.resets
                    if kind in (em.OP_RESET_CORE, em.OP_RESET_BOTH)]
    resets = [line for line, kind in sc.resets if kind in (em.OP_RESET_CORE, em.OP_RESET_BOTH)]
    dropped, cleared = [], []
    for segment, origin in enumerate(starts):
        end = resets[segment] if segment < len(resets) else sc.lines
        periods = (end - origin) // em.BLOCK_LINES + 1
        rows = period_timeline(spacing, sc.fingers, periods)
        for period, due, start, _ in rows:
            next_due = origin + period_line(period + 1)
            if start is None and next_due < end:
                dropped.append((segment, period))
            elif (segment < len(resets) and origin + period_line(period) <= end
                  and (start is None or origin * spacing + start > end * spacing)):
                cleared.append((segment, period))
    return dropped, cleared


def pass_b_line(period, fingers=em.DEFAULT_FINGERS):
    return period_line(period) + pass_lines(fingers)


def user_quiet_line(block, fingers=em.DEFAULT_FINGERS):
    """A line of a stream block at which no period is running.

    The period that starts in the block before ends early in this one, and
    the next starts at PERIOD_START. The middle of the gap is taken."""
    end = PERIOD_START + 2 * pass_lines(fingers) - em.BLOCK_LINES + QUIET_MARGIN
    if end >= PERIOD_START - QUIET_MARGIN:
        raise ValueError('no line without a period at %d fingers' % fingers)
    return block * em.BLOCK_LINES + max(end, 0) + (PERIOD_START - max(end, 0)) // 2


# =============================================================================
# Traffic
# =============================================================================

# Two users an engine, one of them at SF 8 on every engine
WORKLOAD = [
    # engine, user, SF, delays of the four paths
    (0, 0, 8,   (0, 6, 17, 40)),
    (0, 1, 64,  (100, 103, 130, 255)),
    (1, 0, 16,  (30, 35, 90, 120)),
    (1, 1, 8,   (200, 210, 231, 254)),
    (2, 0, 8,   (12, 19, 77, 160)),
    (2, 1, 256, (240, 245, 250, 255)),
    (3, 0, 32,  (70, 77, 99, 222)),
    (3, 1, 8,   (44, 51, 58, 65)),
]


def workload_users(sc, rng, start, amplitude=3.0, table=WORKLOAD):
    numbers = codes(rng, len(table))
    for n, (engine, local, sf, delays) in enumerate(table):
        beta = int(rng.integers(20, 49))
        sc.user(engine, local, start, sf=sf, code=numbers[n], beta=beta,
                paths=paths(rng, delays, amplitude),
                pilot_values=int(rng.integers(0, 1 << 10)))


# =============================================================================
# Cases
# =============================================================================


@case
def workload():
    """Sustained load: eight users, SF 8 to 256, delays 0 to 255, four periods of output."""
    sc = ch.Scenario('workload', blocks=10, noise_power=4.0, seed=101)
    rng = np.random.default_rng(1)
    workload_users(sc, rng, start=1)
    sc.schedule()
    sc.read(sc.lines - 200, em.ADDR_ID)
    return sc


@case
def eng_smoke():
    """Engine 0 alone with its two users at SF 8 and 256, for the engine harness."""
    sc = ch.Scenario('eng_smoke', blocks=6, noise_power=2.0, seed=102)
    rng = np.random.default_rng(2)
    table = [(0, 0, 8, (0, 9, 30, 37)), (0, 1, 256, (2, 120, 127, 255))]
    workload_users(sc, rng, start=1, amplitude=5.0, table=table)
    sc.schedule()
    return sc


@case
def config(blocks=14):
    """SF, code and finger-to-user changes committed mid-traffic, and a user release."""
    sc = ch.Scenario('config', blocks=blocks, noise_power=2.0, seed=103)
    rng = np.random.default_rng(3)
    numbers = codes(rng, 8)
    e0u0 = paths(rng, (10, 15, 60, 90), 4.0)
    e0u1 = paths(rng, (3, 40, 47, 200), 4.0)
    e1u0 = paths(rng, (0, 33, 66, 99), 4.0)
    e2u0 = paths(rng, (120, 127, 160, 255), 4.0)
    e3u0 = paths(rng, (5, 20, 35, 50), 4.0)
    e3u1 = paths(rng, (70, 140, 210), 4.0)
    moved = ch.Path(231, ch.random_gains(rng, 4.0))
    e0u0_found = paths(rng, (110, 115, 160, 190), 4.0)
    lent = ch.Path(140, ch.random_gains(rng, 4.0))
    e3u0_found = paths(rng, (25, 88, 130, 175), 4.0)

    sc.user(0, 0, 1, sf=16, code=numbers[0], beta=32, paths=e0u0)
    sc.user(0, 1, 1, sf=64, code=numbers[1], beta=24, paths=e0u1)
    sc.user(1, 0, 1, sf=8, code=numbers[2], beta=40, paths=e1u0)
    sc.user(2, 0, 1, sf=256, code=numbers[3], beta=16, paths=e2u0)
    sc.user(3, 0, 3, sf=32, code=numbers[4], beta=32, paths=e3u0)
    sc.user(3, 1, 3, sf=128, code=numbers[5], beta=32, paths=e3u1)

    # SF change within the frame
    sc.user(0, 0, 4, sf=32, code=numbers[0], beta=32, frame=1, paths=e0u0)

    # New code with a frame start. A running user keeps its frame, so the
    # user is disabled for block 5 first.
    sc.disable(1, 0, 5)
    sc.user(1, 0, 6, sf=8, code=numbers[6], beta=40, paths=e1u0)

    # New delays on every finger of a running user. The stage-2 estimates of
    # block 5 were made at the old delays, so they must not become the latest.
    sc.user(0, 0, 6, sf=32, code=numbers[0], beta=32, frame=1, paths=e0u0_found)
    sc.user(3, 0, 6, sf=32, code=numbers[4], beta=32, frame=3, paths=e3u0_found)

    # finger 3 moves from user 0 to user 1 of engine 3
    sc.user(3, 0, 8, sf=32, code=numbers[4], beta=32, frame=3, paths=e3u0_found[:3],
            fingers=[0, 1, 2])
    sc.user(3, 1, 8, sf=128, code=numbers[5], beta=32, frame=3, paths=e3u1 + [moved],
            fingers=[4, 5, 6, 3])

    # Finger 1 goes to user 1 of engine 0 as user 0 is released, so that its
    # stage 2 follows the warm user and not the idle one
    sc.disable(0, 0, 8)
    sc.user(0, 1, 8, sf=64, code=numbers[1], beta=24, frame=1, paths=e0u1 + [lent],
            fingers=[4, 5, 6, 7, 1])

    # Programmed a block ahead of its frame start, so it must stay cold in
    # its first block
    sc.user(0, 0, 10, sf=16, code=numbers[7], beta=32, frame=11, paths=e0u0[:3],
            fingers=[0, 2, 3])

    # committed early in block 10, first used by block 11
    sc.user(0, 1, 11, sf=8, code=numbers[1], beta=24, frame=1, paths=e0u1 + [lent],
            fingers=[4, 5, 6, 7, 1])
    sc.place_early(11)

    # release of a user
    sc.disable(2, 0, 12)

    sc.schedule()
    sc.write(40, em.ADDR_SOLVE, 0x00050300)
    sc.read(43, em.ADDR_SOLVE)
    return sc


# Engine 3 fills its queue as far as two users can, both at SF 8
BACKPRESSURE = WORKLOAD[:6] + [(3, 0, 8, (70, 77, 99, 222)), (3, 1, 8, (44, 51, 58, 65))]


@case
def backpressure():
    """A stall within the stated limit holds a whole block of two SF 8 users."""
    sc = ch.Scenario('backpressure', blocks=8, noise_power=4.0, seed=101)
    rng = np.random.default_rng(1)
    workload_users(sc, rng, start=1, table=BACKPRESSURE)
    sc.schedule()
    # Starts just before pass B of period 4 makes its room check and ends after
    # its last symbol, so every symbol of block 3 waits in the queues at once
    sc.ready_pattern = 2
    sc.ready_low = 2900
    sc.ready_start = pass_b_line(4) - 8
    last_symbol = pass_b_line(4) + -(-despread_cycles(sc.fingers) // CORE_CLOCK_LINE)
    if sc.ready_start + sc.ready_low // CORE_CLOCK_LINE <= last_symbol:
        raise ValueError('backpressure: the stall ends before the last symbol of block 3')
    return sc


@case
def symbol_drop():
    """A stall far beyond the limit drops whole user blocks only."""
    sc = ch.Scenario('symbol_drop', blocks=12, noise_power=4.0, seed=101)
    rng = np.random.default_rng(1)
    workload_users(sc, rng, start=1)
    sc.schedule()
    # Eight times the stall that the queues absorb, from the middle of block
    # 3's symbols in pass B of period 4. It must reach every engine, because
    # only an engine that drops a block has its flag's clear tried.
    sc.ready_pattern = 2
    sc.ready_low = 24000
    sc.ready_start = pass_b_line(4) + despread_cycles(sc.fingers) // (2 * CORE_CLOCK_LINE)
    return sc


def light_users(sc, rng, start, frame=None, numbers=None):
    table = [(0, 0, 8, (0, 13, 50, 70)), (1, 1, 64, (7, 30, 100, 255)),
             (2, 1, 256, (40, 47, 130, 201)), (3, 0, 16, (90, 95, 150, 240))]
    numbers = numbers or codes(rng, len(table))
    for n, (engine, local, sf, delays) in enumerate(table):
        sc.user(engine, local, start, sf=sf, code=numbers[n], beta=32,
                paths=paths(rng, delays, 4.0), frame=frame)
    return numbers


@case
def reset_core():
    """Core reset alone between periods, users programmed again after it."""
    sc = ch.Scenario('reset_core', blocks=10, noise_power=2.0, seed=104)
    rng = np.random.default_rng(4)
    numbers = light_users(sc, rng, 1)
    reset = user_quiet_line(5)
    sc.reset(reset, em.OP_RESET_CORE, 20)
    sc.read(reset, em.ADDR_ID)
    sc.read(reset, em.engine_address(0, em.LOCAL_USER))
    sc.read(reset, em.ADDR_BLOCK_COUNT)
    light_users(sc, np.random.default_rng(4), 6, numbers=numbers)
    sc.schedule()
    sc.read(7 * em.BLOCK_LINES + 200, em.engine_address(1, em.LOCAL_USER + 5))
    return sc


@case
def reset_cfg():
    """Controller reset alone in mid-traffic, the core keeps its users."""
    sc = ch.Scenario('reset_cfg', blocks=8, noise_power=2.0, seed=105)
    rng = np.random.default_rng(5)
    numbers = light_users(sc, rng, 1)
    sc.user(1, 1, 5, sf=16, code=numbers[1], beta=32, frame=1,
            paths=sc.users[(1, 1)].segments[0].paths)
    sc.schedule()
    reset = 3 * em.BLOCK_LINES + 300
    sc.reset(reset, em.OP_RESET_CFG, 8)
    sc.read(reset, em.ADDR_ID)
    sc.read(reset, em.engine_address(2, em.LOCAL_USER + 5))
    sc.read(reset, em.engine_address(3, 0))
    return sc


@case
def reset_min():
    """Both resets at their minimum length, alone and together."""
    sc = ch.Scenario('reset_min', blocks=10, noise_power=2.0, seed=106)
    rng = np.random.default_rng(6)
    sc.reset(100, em.OP_RESET_BOTH, 4)
    sc.read(100, em.ADDR_ID)
    numbers = light_users(sc, rng, 1)
    sc.reset(2 * em.BLOCK_LINES + 300, em.OP_RESET_CFG, 4)
    sc.read(2 * em.BLOCK_LINES + 300, em.engine_address(0, 0))
    reset = user_quiet_line(5)
    sc.reset(reset, em.OP_RESET_CORE, 4)
    sc.read(reset, em.engine_address(3, 0))
    light_users(sc, np.random.default_rng(6), 6, numbers=numbers)
    sc.schedule()
    return sc


@case
def r1_parity():
    """Two users of opposite delay parity, least loading and most shift."""
    sc = ch.Scenario('r1_parity', blocks=6, noise_power=1.0, seed=107)
    rng = np.random.default_rng(7)
    r1_users(sc, rng)
    sc.schedule()
    # Least loading and most shift, so that the weights saturate at both ends
    sc.write(40, em.ADDR_SOLVE, 0x000F0001)
    sc.read(43, em.ADDR_SOLVE)
    return sc


def r1_users(sc, rng, amplitude=12.0):
    numbers = codes(rng, 2)
    sc.user(0, 0, 1, sf=16, code=numbers[0], beta=32, paths=paths(rng, (20, 80), amplitude))
    sc.user(1, 0, 1, sf=64, code=numbers[1], beta=32, paths=paths(rng, (51, 131), amplitude))


@case
def r3_single():
    """One user without noise, so stage 2 must repeat stage 1."""
    sc = ch.Scenario('r3_single', blocks=6, noise_power=0.0, seed=108)
    rng = np.random.default_rng(8)
    sc.user(2, 1, 1, sf=32, code=codes(rng, 1)[0], beta=40,
            paths=paths(rng, (17, 30, 99, 180), 6.0))
    sc.schedule()
    return sc


@case
def r4_delays():
    """Fingers 0 and F-1 at delays 0 and 255."""
    sc = ch.Scenario('r4_delays', blocks=6, noise_power=2.0, seed=109)
    rng = np.random.default_rng(9)
    numbers = codes(rng, 3)
    last = sc.fingers - 1
    sc.user(0, 0, 1, sf=16, code=numbers[0], beta=32, paths=paths(rng, (0, 255), 6.0),
            fingers=[0, last])
    sc.user(3, sc.fingers // 4 - 1, 1, sf=8, code=numbers[1], beta=32,
            paths=paths(rng, (255, 0), 6.0), fingers=[0, last])
    sc.user(1, 1, 1, sf=256, code=numbers[2], beta=32, paths=paths(rng, (1, 254), 6.0))
    # Fingers need not start at 0: two fingers with idle neighbours
    sc.user(2, 0, 1, sf=32, code=codes(rng, 1)[0], beta=32, paths=paths(rng, (60, 61), 6.0),
            fingers=[3, 6])
    sc.schedule()
    return sc


@case
def r5_slot():
    """A whole slot with decided TFCI and TPC bits of both signs."""
    sc = ch.Scenario('r5_slot', blocks=12, noise_power=2.0, seed=110)
    rng = np.random.default_rng(10)
    numbers = codes(rng, 3)
    # TFCI at frame blocks 6-7 and TPC at 8-9, of both signs
    sc.user(0, 0, 1, sf=32, code=numbers[0], beta=32, paths=paths(rng, (8, 40, 77), 5.0),
            dpcch={6: -1, 7: 1, 8: -1, 9: 1})
    sc.user(2, 1, 1, sf=128, code=numbers[1], beta=24, paths=paths(rng, (100, 105, 250), 5.0),
            dpcch={6: 1, 7: -1, 8: 1, 9: -1})
    # A second user of engine 0 on one finger. It was added for a period of
    # 5,080 cycles, an even length with bit 3 set for the due-time check, but
    # the release 1.1 RTL takes 5,205 cycles, an odd length.
    sc.user(0, 1, 1, sf=64, code=numbers[2], beta=32, paths=paths(rng, (30,), 5.0))
    sc.schedule()
    return sc


def r5_users(sc, rng, start=1):
    numbers = codes(rng, 3)
    sc.user(0, 0, start, sf=32, code=numbers[0], beta=32, paths=paths(rng, (8, 40, 77), 5.0),
            dpcch={6: -1, 7: 1, 8: -1, 9: 1})
    sc.user(2, 1, start, sf=128, code=numbers[1], beta=24, paths=paths(rng, (100, 105, 250), 5.0),
            dpcch={6: 1, 7: -1, 8: 1, 9: -1})
    sc.user(0, 1, start, sf=64, code=numbers[2], beta=32, paths=paths(rng, (30,), 5.0))

    # Eight fingers on engine 1, the first at delay 0, which gives the longest drain tail
    extra = codes(rng, 2)
    sc.user(1, 0, start, sf=8, code=extra[0], beta=32, paths=paths(rng, (0, 6, 17, 40), 5.0))
    sc.user(1, 1, start, sf=64, code=extra[1], beta=32,
            paths=paths(rng, (100, 103, 130, 255), 5.0))


@case
def r5_rate():
    """The slot case with engine 1 full, for periods at sample spacings below 16 cycles."""
    sc = ch.Scenario('r5_rate', blocks=12, noise_power=2.0, seed=110)
    r5_users(sc, np.random.default_rng(10))
    sc.schedule()
    return sc


def same_user(sc, key, block, source=None, **changes):
    """A new segment of a user that keeps everything else, its frame included.

    The settings are those in force at block source, by default block."""
    old = sc.users[key].segment_at(block if source is None else source)
    settings = dict(sf=old.sf, code=old.code, beta=old.beta, frame=old.frame, paths=old.paths,
                    pilot_mask=old.pilot_mask, pilot_values=old.pilot_values,
                    zshift=old.zshift, fingers=old.fingers, dpcch=old.dpcch)
    settings.update(changes)
    return sc.user(key[0], key[1], block, **settings)


def require(condition, sc, text):
    if not condition:
        raise ValueError('%s: %s' % (sc.name, text))


@case
def r5_overload():
    """r5_rate at 8 cycles a sample, with changes where the overload drops or delays periods.

    The frame start at block 4, the marks of block 17, the release at block
    30, frame block 149 at block 150 and the wrap at block 163 fall on
    blocks that the cycle budget's timeline drops and the RTL dropped too.
    Periods 7 and 16 start after the strobe of block m+2 in both. The
    timeline also drops block 8, which the RTL runs, and only the RTL drops
    block 13. Nothing is written after block 31, so that a run can return to
    16 cycles a sample. The expected words come from the replay of the run's
    drops, so symbols.hex holds none."""
    sc = ch.Scenario('r5_overload', blocks=168, noise_power=2.0, seed=110)
    rng = np.random.default_rng(10)
    r5_users(sc, rng)
    numbers = codes(rng, 4)

    # Engine 3's users, warm well before periods 7 and 16
    sc.user(3, 1, 2, sf=8, code=numbers[2], beta=32, paths=paths(rng, (44, 51, 65), 5.0))
    sc.user(3, 0, 3, sf=32, code=numbers[1], beta=32, paths=paths(rng, (70, 99, 222), 5.0))

    # Frame start at dropped block 4. Disabled for block 12, the user starts
    # a new code's frame at block 13, which wraps at dropped block 163. The
    # timeline drops block 12 and the RTL block 13, so each steps the frame
    # state through one of the two.
    sc.user(2, 0, 4, sf=16, code=numbers[0], beta=32, paths=paths(rng, (12, 19, 160), 5.0))
    sc.disable(2, 0, 12)
    same_user(sc, (2, 0), 13, source=11, code=numbers[3], frame=13)

    # Period 7 starts after the strobe of block 9, so it must take the set of
    # block 7 and not this one. Block 8 is a pilot of the user.
    same_user(sc, (3, 0), 8, zshift=6, beta=24)

    # The same for period 16, but block 17 is dropped. The marks reach block
    # 18, frame block 16, which is not a pilot, so the user stays cold until
    # block 22. Its DPCCH bits there are -1, which an estimate made with
    # zero weights decides as +1.
    old = sc.users[(3, 1)].segment_at(17)
    same_user(sc, (3, 1), 17, zshift=5, beta=40, dpcch={**old.dpcch, 16: -1, 17: -1, 18: -1})

    # Released at dropped block 30 and enabled again with the old frame
    # start, so the user stays idle
    sc.disable(2, 1, 30)
    same_user(sc, (2, 1), 31, source=29)

    sc.schedule()
    sc.read(7 * em.BLOCK_LINES + 100, em.ADDR_PERIOD_DROPS)
    sc.read(24 * em.BLOCK_LINES + 100, em.ADDR_PERIOD_DROPS)

    periods = sc.blocks - 1
    drops = dropped_periods(OVERLOAD_SPACING, sc.fingers, periods)
    late = late_periods(OVERLOAD_SPACING, sc.fingers, periods)
    for block in (4, 17, 30, 150, 163):
        require(block in drops, sc, 'block %d is not dropped' % block)
    for period in (7, 16):
        require(period in late, sc, 'period %d does not start after the strobe of block %d'
                % (period, period + 2))
    frame = sc.users[(3, 1)].segment_at(17).frame
    require(all((18 - frame) % 10 != s for s in range(6)), sc, 'block 18 is a pilot')
    sc.overload_block = 0
    # The cycle table does not hold at this spacing (specification, section 3)
    sc.period_bound = 0
    return sc


@case
def r5_drop():
    """r5_rate at 8 cycles a sample with the drops of the RTL, for the bench's own runs.

    Which periods are dropped follows from the design's cycle timing, which
    the model does not hold. The RTL drops periods 4 and 9 (run 048), and
    the expected words are the model's with those drops, so a change of the
    period's length that moves a drop fails this case. Engine 0's user 0 is
    released at block 2 and starts a new frame at dropped block 4, the case
    that the engine's own sign-off bench must see."""
    sc = ch.Scenario('r5_drop', blocks=12, noise_power=2.0, seed=110)
    r5_users(sc, np.random.default_rng(10))
    sc.disable(0, 0, 2)
    same_user(sc, (0, 0), 3, source=1, frame=4)
    sc.schedule()
    sc.drops = [4, 9]
    # The cycle table does not hold at this spacing (specification, section 3)
    sc.period_bound = 0
    return sc


@case
def overload_reset():
    """r5_rate's users at 8 cycles a sample, a core reset while period 8 waits, and drops again."""
    sc = ch.Scenario('overload_reset', blocks=20, noise_power=2.0, seed=110)
    r5_users(sc, np.random.default_rng(10))
    reset = overload_wait_line(8)
    require(reset // em.BLOCK_LINES == 9, sc, 'reset at line %d is not in block 9' % reset)
    sc.reset(reset, em.OP_RESET_CORE, 20)
    sc.read(reset - 70, em.ADDR_PERIOD_DROPS)
    sc.read(reset, em.ADDR_BLOCK_COUNT)
    sc.read(reset, em.ADDR_PERIOD_DROPS)
    r5_users(sc, np.random.default_rng(10), start=11)
    sc.schedule()
    sc.read(sc.lines - 10, em.ADDR_PERIOD_DROPS)
    sc.overload_block = 0
    sc.period_bound = 0
    return sc


# =============================================================================
# Long cases
# =============================================================================

# Too large to keep in the repository, so only written when named, as engine
# vectors alone. The top bench holds at most 256 blocks of samples.
LONG_CASES = {}


def long_case(function):
    LONG_CASES[function.__name__] = function
    return function


@long_case
def frame_wrap(blocks=4120):
    """One user from its frame start at block 10 past block 4,106, where the count is 10 again."""
    sc = ch.Scenario('frame_wrap', blocks=blocks, noise_power=2.0, seed=113)
    rng = np.random.default_rng(13)
    sc.user(0, 0, 10, sf=32, code=codes(rng, 1)[0], beta=32, paths=paths(rng, (8, 40, 77), 5.0))
    sc.schedule()
    require(blocks >= 4096 + 10 + 6, sc, 'fewer than four stage-2 blocks after block 4,106')
    return sc


# =============================================================================
# Writer
# =============================================================================


def last_period_line(sc):
    """Line at which the last period that the samples trigger starts."""
    return (sc.lines - 1 - em.PERIOD_LINE) // em.BLOCK_LINES * em.BLOCK_LINES + 256


def run_case(sc, dump=None):
    ops = [list(op) for op in sc.check_program()]
    components, strobes, truth, _ = sc.samples()
    # Only the reads of an overload case depend on its drops
    dropped, cleared = drops_in(sc) if sc.overload_block is not None else ((), ())
    if sc.drops is not None:
        dropped = sc.drops
    receiver = em.Receiver(sc.fingers, dropped=dropped, cleared=cleared)
    for engine, directory in (dump or {}).items():
        receiver.attach_dump(directory, engine)
    mismatches = receiver.run(components, strobes, ops)
    receiver.close_dumps()
    if mismatches:
        raise RuntimeError('%s: read expectations disagree: %r' % (sc.name, mismatches))
    return components, strobes, ops, receiver, truth


def write_case(sc, directory, dump=None, top=True):
    components, strobes, ops, receiver, _ = run_case(sc, dump)
    if not top:
        return receiver
    if sc.overload_block is not None:
        receiver.symbols = [word for word in receiver.symbols if word >> 25 < sc.overload_block]
    os.makedirs(directory, exist_ok=True)
    words = em.words64(components)
    samples = [(int(strobe) << 64) | int(word) for strobe, word in zip(strobes, words)]
    regs = [(line << 48) | (kind << 44) | ((addr & 0xFFF) << 32) | (data & 0xFFFFFFFF)
            for line, kind, addr, data in ops]
    # A period takes at most 8,192 cycles, 512 sample lines.
    tail = max(0, last_period_line(sc) + em.BLOCK_LINES - sc.lines) * CORE_CLOCK_LINE + TAIL_MARGIN
    if sc.overload_block is not None:
        # Under overload the last period can wait for the one before, so
        # both may run after the last sample
        tail = 2 * em.BLOCK_LINES * CORE_CLOCK_LINE + TAIL_MARGIN
    if sc.ready_pattern:
        tail += sc.ready_low
    # PERIOD_MAX is held to the period of the cycle budget, two passes
    budget = 2 * max(despread_cycles(sc.fingers), respread_cycles(sc.fingers))
    params = [len(samples), len(regs), len(receiver.symbols), tail,
              sc.ready_pattern, sc.ready_low, sc.ready_start, min(sc.period_bound, budget)]
    em.write_hex(os.path.join(directory, 'params.hex'), params, 8)
    em.write_hex(os.path.join(directory, 'samples.hex'), samples, 17)
    em.write_hex(os.path.join(directory, 'regs.hex'), regs, 18)
    em.write_hex(os.path.join(directory, 'symbols.hex'), receiver.symbols, 8)
    return receiver


DUMPS = {'eng_smoke': (0,), 'workload': (0,), 'frame_wrap': (0,)}
TOP_CASES = ['workload', 'config', 'backpressure', 'symbol_drop', 'reset_core', 'reset_cfg',
             'reset_min', 'r1_parity', 'r3_single', 'r4_delays', 'r5_slot']


def main():
    parser = argparse.ArgumentParser(description='Generate the case folders.')
    parser.add_argument('names', nargs='*',
                        help='cases to write (default all but the long ones: %s)'
                        % ', '.join(LONG_CASES))
    parser.add_argument('--out', default=CASES_DIR)
    args = parser.parse_args()
    names = args.names or list(CASES)
    unknown = [name for name in names if name not in CASES and name not in LONG_CASES]
    if unknown:
        parser.error('no case %s' % ', '.join(unknown))
    total = time.time()
    for name in names:
        start = time.time()
        sc = CASES[name]() if name in CASES else LONG_CASES[name]()
        directory = os.path.join(args.out, name)
        dump = {e: os.path.join(directory, 'engine%d' % e) for e in DUMPS.get(name, ())}
        receiver = write_case(sc, directory, dump, top=name in CASES)
        print('%-14s %2d blocks %5d lines %4d ops %5d symbols %5.1f s'
              % (name, sc.blocks, sc.lines, len(sc.ops), len(receiver.symbols),
                 time.time() - start))
    print('all cases %.1f s' % (time.time() - total))
    return 0


if __name__ == '__main__':
    sys.exit(main())
