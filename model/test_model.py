# =============================================================================
# test_model.py
# Unit tests of the reference model pieces
# =============================================================================

import os
import sys

os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np  # noqa: E402
import pytest       # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, '..', 'scripts'))

import channel as ch            # noqa: E402
import eddy_model as em         # noqa: E402
import gen_cases as gc          # noqa: E402
import overload_replay as rp    # noqa: E402
import review as rv             # noqa: E402

# =============================================================================
# Rounding and saturation
# =============================================================================


def test_rnd_is_floor_of_half_up():
    for x in range(-300, 300):
        for n in (1, 5, 8):
            assert em.rnd(x, n) == (x + 2 ** (n - 1)) // 2 ** n
    assert em.rnd(-5, 1) == -2
    assert em.rnd(5, 1) == 3
    values = np.arange(-1000, 1000, dtype=np.int64)
    assert np.array_equal(em.rnd(values, 9), (values + 256) // 512)


def test_sat_is_symmetric():
    assert em.sat(-128, 8) == -127
    assert em.sat(128, 8) == 127
    assert em.sat(-127, 8) == -127
    assert em.sat(1 << 30, 16) == 32767
    assert np.array_equal(em.sat(np.array([-200, -1, 200]), 8), [-127, -1, 127])


# =============================================================================
# Codes
# =============================================================================


def gf2_mulmod(a, b, poly, degree):
    result = 0
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= poly
    return result


def gf2_order_is(poly, degree, order, factors):
    def power(exponent):
        result, base = 1, 2
        while exponent:
            if exponent & 1:
                result = gf2_mulmod(result, base, poly, degree)
            base = gf2_mulmod(base, base, poly, degree)
            exponent >>= 1
        return result
    return power(order) == 1 and all(power(order // f) != 1 for f in factors)


def test_lfsr_periods_are_maximal():
    # x(i+25) = x(i+3) + x(i) and y(i+25) = y(i+3) + y(i+2) + y(i+1) + y(i)
    order = 2 ** 25 - 1
    factors = (31, 601, 1801)
    assert 31 * 601 * 1801 == order
    assert gf2_order_is((1 << 25) | (1 << 3) | 1, 25, order, factors)
    assert gf2_order_is((1 << 25) | 0b1111, 25, order, factors)


def register_chips(code_number, count):
    """Chips from the register description of section 4.3, one step a chip."""
    x = (code_number & 0xFFFFFF) | (1 << 24)
    y = (1 << 25) - 1
    bit = lambda value, k: (value >> k) & 1
    chips = []
    for i in range(count):
        b1 = bit(x, 0) ^ bit(y, 0)
        b2 = bit(x, 4) ^ bit(x, 7) ^ bit(x, 18) ^ bit(y, 4) ^ bit(y, 6) ^ bit(y, 17)
        chips.append((b1, b2))
        x = (x >> 1) | ((bit(x, 3) ^ bit(x, 0)) << 24)
        y = (y >> 1) | ((bit(y, 3) ^ bit(y, 2) ^ bit(y, 1) ^ bit(y, 0)) << 24)
    s1, s2 = [], []
    for i, (b1, _) in enumerate(chips):
        even_b2 = chips[2 * (i // 2)][1]
        first = 1 - 2 * b1
        s1.append(first)
        s2.append(first * (-1) ** i * (1 - 2 * even_b2))
    return s1, s2


@pytest.mark.parametrize('code_number', [0, 1, 0xABCDE5, 0xFFFFFF])
def test_code_matches_register_loop(code_number):
    s1, s2 = em.code_chips(code_number)
    ref1, ref2 = register_chips(code_number, 3000)
    assert list(s1[:3000]) == ref1
    assert list(s2[:3000]) == ref2


def test_code_zero_first_chips():
    # X = 2^24, Y all ones: x(0..23) = 0, so b1 = y = 1 for the first 24 chips
    s1, s2 = em.code_chips(0)
    assert list(s1[:24]) == [-1] * 24
    assert s1[24] == 1


def test_code_phase_steps_by_quarter_turn():
    # Chips 2n and 2n+1 share c2, so their phases differ by +-90 degrees.
    s1, s2 = em.code_chips(12345)
    ratio = s2 * s1
    assert np.array_equal(ratio[1::2], -ratio[0::2])


def test_dpdch_code_is_orthogonal_to_dpcch():
    for sf in (8, 16, 32, 64, 128, 256):
        for j in range(256 // sf):
            assert em.DPDCH_CHIPS[j * sf:(j + 1) * sf].sum() == 0
    assert list(em.DPDCH_CHIPS[:8]) == [1, 1, -1, -1, 1, 1, -1, -1]


# =============================================================================
# Solver and filter
# =============================================================================


def test_solver_on_diagonal_matrix():
    for load, rshift, diagonal in ((1024, 6, (0, 0, 0, 0)), (100, 4, (16000, 3200, 800, 64))):
        cov = em.zero_covariance()
        for i in range(4):
            cov[i][i] = (diagonal[i], 0)
        x = em.solve(cov, load, rshift)
        for i in range(4):
            a = diagonal[i] // 2 ** rshift + load
            expect = em.sat(em.rnd((1 << 20) * ((1 << 30) // a), 30), 16)
            assert x[i][i] == (expect, 0)
            for l in range(4):
                if l != i:
                    assert x[i][l] == (0, 0)
    assert em.solve(em.zero_covariance(), 1024, 6)[0][0] == (1024, 0)


def test_solver_tracks_float_inverse():
    rng = np.random.default_rng(0)
    x = rng.integers(-60, 60, (256, 8))
    cov = em.covariance(x)
    xi, xq = em.inverse_from_terms(em.broadcast_terms(em.solve(cov, 1024, 6)))
    a = np.zeros((4, 4), complex)
    for i in range(4):
        a[i, i] = min(cov[i][i][0] >> 6, 16383) + 1024
        for l in range(i + 1, 4):
            a[i, l] = (em.sat(cov[i][l][0] >> 6, 16) + 1j * em.sat(cov[i][l][1] >> 6, 16))
            a[l, i] = np.conj(a[i, l])
    assert np.abs(xi + 1j * xq - 2 ** 20 * np.linalg.inv(a)).max() < 2


def test_broadcast_order():
    x = [[(10 * i + l, 100 + 10 * i + l) for l in range(4)] for i in range(4)]
    terms = em.broadcast_terms(x)
    assert terms[:4] == [0, 11, 22, 33]
    assert terms[4:8] == [1, 101, 2, 102]
    assert terms[14:] == [23, 123]


def test_filter_taps_follow_raised_cosine():
    taps = em.tap_array(em.PULSE_TAPS)
    assert list(taps) == list(taps[::-1])
    for t in range(-em.FILTER_REACH, em.FILTER_REACH + 1):
        expect = 0 if t % 2 == 0 and t else int(round(256 * float(ch.raised_cosine(t / 2.0))))
        assert taps[t + em.FILTER_REACH] == expect


# =============================================================================
# Engine pieces
# =============================================================================


def test_marks_follow_finger_user_before_and_after():
    engine = em.Engine(0, em.DEFAULT_FINGERS, em.Options())
    engine.write(em.LOCAL_FINGER + 5, (1 << 8) | 40)
    assert engine.marks == 0b011
    engine.write(em.LOCAL_COMMIT, 0)
    assert engine.marks == 0 and engine.commit_marks == 0b011
    engine.write(em.LOCAL_FINGER + 5, 41)
    assert engine.marks == 0b011
    engine.strobe(7)
    assert engine.cfg_sets[7].marks == 0b011
    engine.strobe(8)
    assert engine.cfg_sets[8].marks == 0
    assert engine.cfg_sets[8].finger_user[5] == 0
    assert engine.cfg_sets[8].finger_delay[5] == 41


def test_ring_saturates_in_round_order():
    engine = em.Engine(0, 8, em.Options())
    engine.write(em.LOCAL_USER, (1 << 31) | (32 << 8) | 5)
    delays = (0, 16, 2)
    for f, delay in enumerate(delays):
        engine.write(em.LOCAL_FINGER + f, (1 << 15) | delay)
    engine.write(em.LOCAL_COMMIT, 0)
    engine.strobe(0)
    engine.open_block(0)
    state = engine.blocks[0]
    state.warm[0] = True
    result = em.StageResult()
    result.fingers = list(range(len(delays)))
    rng = np.random.default_rng(4)
    for f in result.fingers:
        result.h[f] = rng.integers(-120, 121, (4, 2))
        result.gain[f] = rng.integers(-120, 121, (4, 2))
    result.decisions = np.ones(1, dtype=np.int64)
    state.stage[1][0] = result
    ring = engine.respread(0, 1)

    chips = [engine.chip_values(result, f, 256, *state.chips[0]) for f in result.fingers]
    by_round = np.zeros_like(ring)
    by_finger = np.zeros_like(ring)
    for s in range(32):
        for f, delay in enumerate(delays):
            for k in range(8 * s, 8 * s + 8):
                by_round[delay + 2 * k] = em.sat(by_round[delay + 2 * k] + chips[f][k], 8)
    for f, delay in enumerate(delays):
        for k in range(256):
            by_finger[delay + 2 * k] = em.sat(by_finger[delay + 2 * k] + chips[f][k], 8)
    assert np.array_equal(ring, by_round)
    assert not np.array_equal(ring, by_finger)


# =============================================================================
# Cases and checks
# =============================================================================


def test_case_files_reproduce(tmp_path):
    sc = gc.r3_single()
    receiver = gc.write_case(sc, str(tmp_path))
    params, lines, strobes, ops, expected = em.load_case(str(tmp_path))
    assert params[0] == sc.lines and params[2] == len(expected) > 0
    again = em.Receiver(sc.fingers)
    assert again.run(lines, strobes, ops) == []
    assert again.symbols == receiver.symbols == expected


def test_model_check_fails_on_wrong_symbol(tmp_path, monkeypatch):
    gc.write_case(gc.r3_single(), str(tmp_path))
    path = tmp_path / 'symbols.hex'
    words = path.read_text().split()
    words[3] = '%08x' % (int(words[3], 16) ^ 1)
    path.write_text('\n'.join(words) + '\n')
    monkeypatch.setattr(sys, 'argv', ['eddy_model.py', str(tmp_path)])
    assert em.main() == 1


def test_engine_vectors_are_self_sufficient(tmp_path):
    directory = str(tmp_path / 'engine0')
    gc.write_case(gc.eng_smoke(), str(tmp_path), dump={0: directory})
    assert em.replay_engine(directory, 0) == []
    path = tmp_path / 'engine0' / 'resid_6.hex'
    rows = path.read_text().split()
    rows = ['%016x' % (int(row, 16) ^ 0x0101010101010101) for row in rows]
    path.write_text('\n'.join(rows) + '\n')
    assert em.replay_engine(directory, 0) != []


def test_program_check_rejects_late_commit():
    sc = ch.Scenario('bad', blocks=4)
    sc.write(2 * em.BLOCK_LINES - 20, em.engine_address(0, em.LOCAL_COMMIT), 0)
    with pytest.raises(ValueError):
        sc.check_program()


def test_program_check_rejects_op_near_reset():
    sc = ch.Scenario('bad', blocks=4)
    sc.reset(1000, em.OP_RESET_CORE, 8)
    sc.write(1030, em.engine_address(0, 0), 0)
    with pytest.raises(ValueError):
        sc.check_program()


def test_r1_bound_rejects_filter_without_opposite_taps():
    assert rv.r1_parity()
    assert not rv.r1_parity(fixed=em.EVEN_TAPS)


@pytest.mark.parametrize('fingers', [12, 13, 14])
def test_other_finger_counts(fingers):
    sc = ch.Scenario('fingers', blocks=6, fingers=fingers, noise_power=1.0, seed=5)
    rng = np.random.default_rng(5)
    last = fingers - 1
    sc.user(0, 0, 1, sf=32, code=77, paths=gc.paths(rng, (3, 140), 6.0), fingers=[0, last])
    sc.user(3, fingers // 4 - 1, 1, sf=64, code=78, paths=gc.paths(rng, (9, 255), 6.0))
    sc.read(sc.lines - 100, em.ADDR_ID)
    sc.schedule()
    trace = rv.Trace(sc)
    assert [op[3] for op in trace.ops if op[1] == em.OP_READ] == [em.ID_VALUE | (fingers << 8)]
    rate, wrong, total = rv.ser(trace.select(stage=2))
    assert total == 2 * (8 + 4) and wrong == 0


def test_core_reset_restarts_block_count():
    sc = gc.reset_core()
    trace = rv.Trace(sc)
    reset = [line for line, kind in sc.resets if kind == em.OP_RESET_CORE][0]
    assert trace.receiver.origin_line == (reset // em.BLOCK_LINES + 1) * em.BLOCK_LINES
    reads = [op for op in trace.ops if op[1] == em.OP_READ and op[0] == reset]
    assert [op[3] for op in reads] == [em.ID_VALUE | (sc.fingers << 8), 0, 0]


# =============================================================================
# Cases at the built size
# =============================================================================


def test_cases_fit_the_finger_count():
    for name, make in gc.CASES.items():
        sc = make()
        assert sc.fingers == em.DEFAULT_FINGERS
        for engine, local in sc.users:
            assert local < sc.fingers // 4, name
    sc = ch.Scenario('bad', blocks=4)
    with pytest.raises(ValueError):
        sc.user(2, sc.fingers // 4, 1, sf=8, code=5)
    with pytest.raises(ValueError):
        sc.user(2, 0, 1, sf=8, code=5, fingers=[0, sc.fingers])


def test_quiet_line_falls_between_periods():
    for fingers in (8, 12):
        line = gc.user_quiet_line(5, fingers) - 5 * em.BLOCK_LINES
        end = gc.PERIOD_START + 2 * gc.pass_lines(fingers) - em.BLOCK_LINES
        assert end + gc.QUIET_MARGIN <= line <= gc.PERIOD_START - gc.QUIET_MARGIN
    with pytest.raises(ValueError):
        gc.user_quiet_line(5, 14)


def test_stalls_hold_block_3():
    sc = gc.backpressure()
    last_symbol = gc.pass_b_line(4) + gc.despread_cycles(sc.fingers) // gc.CORE_CLOCK_LINE
    assert sc.ready_start < gc.pass_b_line(4)
    assert sc.ready_start + sc.ready_low // gc.CORE_CLOCK_LINE > last_symbol
    assert sc.ready_low < 3000
    sc = gc.symbol_drop()
    assert gc.pass_b_line(4) < sc.ready_start < last_symbol


def test_overload_drops_a_period_only_below_the_block_rate():
    assert gc.dropped_periods(16, 8, 40) == []
    assert gc.dropped_periods(11, 8, 40) == []
    assert gc.dropped_periods(10, 8, 40) == [24]
    assert gc.dropped_periods(8, 8, 23) == [4, 8, 12, 17, 21]
    assert gc.late_periods(8, 8, 12) == [2, 3, 6, 7, 11]
    # Period 0 ends in the cycle in which period 2 falls due, so period 1 is
    # dropped and period 2 starts then
    rows = gc.period_timeline(8, 8, 3, length=8192)
    assert rows[1][2] is None and rows[2][2] == rows[2][1] == 14336
    rows = gc.period_timeline(8, 8, 3, length=8191)
    assert rows[1][2] == 14335 and rows[2][2] == 14335 + 8191


def test_reset_line_falls_while_a_period_waits():
    line = gc.overload_wait_line(8)
    rows = gc.period_timeline(8, 8, 9)
    assert rows[8][2] is None or rows[8][2] > (line + gc.QUIET_MARGIN) * 8
    assert rows[7][2] < rows[8][1] < line * 8
    assert (line + gc.QUIET_MARGIN) * 8 < rows[7][2] + gc.respread_cycles(8)
    # Period 1 waits, but period 0 has left its pass A by then, and period 5
    # waits behind dropped period 4
    for period in (0, 1, 5):
        with pytest.raises(ValueError):
            gc.overload_wait_line(period)
    assert gc.drops_in(gc.overload_reset()) == ([(0, 4), (1, 4)], [(0, 8)])
    for name in ('r5_overload', 'overload_reset'):
        sc = gc.CASES[name]()
        assert sc.overload_block == 0 and sc.period_bound == 0


# =============================================================================
# Dropped periods
# =============================================================================

# Without filter taps no change reaches the residual, and the largest loading
# and shift make the inverse 32 I at these signal levels. A block's symbols
# then depend only on its own samples, state and decisions, so a run with a
# drop can be held word for word to one without.
FLAT = em.Options(taps={})
FLAT_SOLVE = 0x000F7FFF


class Sent:
    """Symbol words by (core resets, user, block, index), and every pass."""

    def __init__(self):
        self.words = {}
        self.passes = []
        self.seen = 0

    def __call__(self, receiver, m, pass_b, desp_block, resp_block, resp_valid):
        for word in receiver.symbols[self.seen:]:
            key = (receiver.core_resets, (word >> 21) & 0xF, word >> 25, (word >> 16) & 0x1F)
            self.words[key] = word
        self.seen = len(receiver.symbols)
        self.passes.append((receiver.core_resets, m, 'B' if pass_b else 'A', resp_valid))

    def blocks(self, user, resets=0):
        return sorted({k[2] for k in self.words if k[:2] == (resets, user)})


def drop_scenario(blocks=10):
    sc = ch.Scenario('drop', blocks=blocks, noise_power=0.5, seed=11)
    rng = np.random.default_rng(11)
    sc.user(0, 0, 1, sf=32, code=4321, beta=32, pilot_mask=0x3FF,
            paths=gc.paths(rng, (5, 60, 131), 5.0))
    sc.user(1, 1, 1, sf=64, code=8765, beta=24, pilot_mask=0x3FF,
            paths=gc.paths(rng, (0, 255), 5.0))
    return sc


def run_drops(sc, dropped=(), options=FLAT, cleared=()):
    if not getattr(sc, 'scheduled', False):
        sc.schedule()
        sc.write(40, em.ADDR_SOLVE, FLAT_SOLVE)
        sc.scheduled = True
    ops = [list(op) for op in sc.check_program()]
    components, strobes, _, _ = sc.samples()
    sent = Sent()
    receiver = em.Receiver(sc.fingers, options=options, observer=sent, dropped=dropped,
                           cleared=cleared)
    receiver.run(components, strobes, ops)
    return receiver, sent, ops


def assert_same_where_sent(plain, dropped):
    assert dropped.words
    for key, word in dropped.words.items():
        assert plain.words.get(key) == word, key


def test_dropped_period_sends_nothing_of_its_two_blocks():
    sc = drop_scenario()
    _, plain = run_drops(sc)[:2]
    _, dropped = run_drops(sc, [4])[:2]
    for user in (0, 5):
        assert plain.blocks(user) == [2, 3, 4, 5, 6, 7]
        assert dropped.blocks(user) == [2, 5, 6, 7]
    assert_same_where_sent(plain, dropped)
    assert len(dropped.words) == len(plain.words) - 2 * (256 // 32 + 256 // 64)


def test_pass_a_respreads_only_after_two_valid_blocks():
    sent = run_drops(drop_scenario(), [4])[1]
    passes = {(m, name): valid for _, m, name, valid in sent.passes}
    assert (4, 'A') not in passes and (4, 'B') not in passes
    assert [passes[(m, 'A')] for m in (3, 5, 6, 7)] == [True, False, False, True]
    assert [passes[(m, 'B')] for m in (3, 5, 6, 7)] == [True] * 4


def test_weights_after_a_drop_come_from_the_last_pass(monkeypatch):
    solved = []
    solve = em.solve

    def recording(cov, load, rshift):
        solved.append([row[:] for row in cov])
        return solve(cov, load, rshift)

    monkeypatch.setattr(em, 'solve', recording)
    sc = drop_scenario()
    sc.schedule()
    covariances = {}
    sent = Sent()

    def observer(receiver, m, pass_b, *rest):
        sent(receiver, m, pass_b, *rest)
        covariances[(m, pass_b)] = receiver.cov

    components, strobes, _, _ = sc.samples()
    receiver = em.Receiver(sc.fingers, observer=observer, dropped=[4])
    receiver.run(components, strobes, [list(op) for op in sc.check_program()])
    order = [(m, name == 'B') for _, m, name, _ in sent.passes]
    assert covariances[(3, True)] != em.zero_covariance()
    assert solved[order.index((5, False))] == covariances[(3, True)]
    # Pass A of period 6 respreads nothing, so pass B solves a zero covariance
    assert covariances[(6, False)] == em.zero_covariance()
    assert solved[order.index((6, True))] == em.zero_covariance()


def test_frame_start_at_a_dropped_block():
    sc = drop_scenario()
    sc.user(2, 1, 4, sf=16, code=999, beta=32, pilot_mask=0x3FF,
            paths=gc.paths(np.random.default_rng(12), (20, 44), 5.0))
    _, plain = run_drops(sc)[:2]
    receiver, dropped = run_drops(sc, [4])[:2]
    assert plain.blocks(9) == [5, 6, 7]
    # Block 5 is the user's first that runs, so it only forms the estimate
    assert dropped.blocks(9) == [6, 7]
    assert receiver.engines[2].blocks[5].frame_block[1] == 1
    assert_same_where_sent(plain, dropped)


def frame_engine(code):
    engine = em.Engine(0, em.DEFAULT_FINGERS, em.Options())
    engine.write(em.LOCAL_USER + 0, (1 << 31) | (32 << 8) | 2)
    engine.write(em.LOCAL_USER + 1, code)
    engine.write(em.LOCAL_USER + 2, 0x3FF)
    engine.write(em.LOCAL_USER + 3, 1)
    engine.write(em.LOCAL_COMMIT, 0)
    return engine


@pytest.mark.parametrize('dropped_frame_block', [148, 149, 0])
def test_frame_blocks_148_and_149_and_the_wrap_at_a_drop(dropped_frame_block):
    old_code, new_code = 0x1234, 0xABCDE
    # The frame starts at block 1, so block b has frame block (b - 1) mod 150
    m = 1 + dropped_frame_block + (em.FRAME_BLOCKS if dropped_frame_block == 0 else 0)
    engine = frame_engine(old_code)
    for block in range(m + 4):
        if block == m + 1:
            # A new code number for block m+1, which takes effect at a frame start
            engine.write(em.LOCAL_USER + 1, new_code)
            engine.write(em.LOCAL_COMMIT, 0)
        engine.strobe(block)
        if 1 <= block and block - 1 != m:
            engine.open_block(block - 1)
    state = engine.blocks[m + 1]
    frame_block = (m + 1 - 1) % em.FRAME_BLOCKS
    assert state.frame_block[0] == frame_block == (dropped_frame_block + 1) % em.FRAME_BLOCKS
    code = old_code if dropped_frame_block == 148 else new_code
    s1, s2 = em.code_chips(code)
    start = em.CHIPS * frame_block
    assert np.array_equal(state.chips[0][0], s1[start:start + em.CHIPS])
    assert np.array_equal(state.chips[0][1], s2[start:start + em.CHIPS])
    assert engine.blocks[m + 2].frame_block[0] == (frame_block + 1) % em.FRAME_BLOCKS


def test_marks_of_a_dropped_commit_clear_the_estimate():
    sc = drop_scenario()
    # The same settings written again, which marks the user
    segment = sc.users[(0, 0)].segments[0]
    sc.user(0, 0, 4, sf=32, code=4321, beta=32, pilot_mask=0x3FF, frame=1, paths=segment.paths)
    _, plain = run_drops(sc)[:2]
    receiver, dropped = run_drops(sc, [4])[:2]
    assert plain.blocks(0) == [2, 3, 5, 6, 7]
    assert dropped.blocks(0) == [2, 6, 7]
    assert dropped.blocks(5) == [2, 5, 6, 7]
    assert receiver.engines[0].blocks[5].active[0]
    assert not receiver.engines[0].blocks[5].warm[0]
    assert_same_where_sent(plain, dropped)


def test_user_disabled_in_the_set_after_a_drop():
    sc = drop_scenario()
    sc.disable(0, 0, 5)
    _, plain = run_drops(sc)[:2]
    receiver, dropped = run_drops(sc, [4])[:2]
    assert plain.blocks(0) == [2, 3, 4]
    assert dropped.blocks(0) == [2]
    assert not receiver.engines[0].blocks[5].active[0]
    assert_same_where_sent(plain, dropped)


def test_user_disabled_at_a_dropped_block_stays_idle():
    # Block 4 is stepped with its own enable bit, so the user enabled again
    # at block 5 without a frame start stays idle, as it would without a drop
    sc = drop_scenario()
    sc.disable(0, 0, 4)
    gc.same_user(sc, (0, 0), 5, source=3)
    plain = run_drops(sc)[0]
    receiver, dropped = run_drops(sc, [4])[:2]
    assert not plain.engines[0].blocks[5].active[0]
    assert not receiver.engines[0].blocks[5].active[0]
    assert dropped.blocks(0) == [2]


def pilot_scenario(mask, blocks=16):
    sc = drop_scenario(blocks)
    sc.users[(0, 0)].segments[0].pilot_mask = mask
    return sc


def test_marks_from_a_dropped_block_wait_for_a_pilot():
    # Block b is frame block b-1, with pilots at symbols 0 to 5. The marks
    # of block 7 reach block 8, symbol 7, so blocks 8 to 10 only form
    # estimates and block 11, symbol 0, makes the user warm.
    sc = pilot_scenario(0x03F)
    gc.same_user(sc, (0, 0), 7)
    states = []

    def observer(receiver, m, pass_b, *rest):
        sent(receiver, m, pass_b, *rest)
        if not pass_b and 8 <= m <= 12:
            engine = receiver.engines[0]
            fingers = engine.blocks[m].cfg.fingers_of(0)
            states.append((m, engine.blocks[m].warm[0], engine.est_valid[0],
                           all(engine.h_source[f][0] == m for f in fingers)))

    sent = Sent()
    sc.schedule()
    sc.write(40, em.ADDR_SOLVE, FLAT_SOLVE)
    components, strobes, _, _ = sc.samples()
    receiver = em.Receiver(sc.fingers, options=FLAT, observer=observer, dropped=[7])
    receiver.run(components, strobes, [list(op) for op in sc.check_program()])
    # The latest estimate is written in every stage 1, valid only from a pilot
    assert states == [(8, False, False, True), (9, False, False, True), (10, False, False, True),
                      (11, False, True, True), (12, True, True, True)]
    assert sent.blocks(0) == [2, 3, 4, 5, 12, 13]
    assert sent.blocks(5) == [2, 3, 4, 5, 8, 9, 10, 11, 12, 13]


def test_idle_user_loses_the_wait_for_a_pilot():
    # Symbols 0 and 4 are not pilots. The user marked at dropped block 4 is
    # still cold when it is released at block 6, and the frame that starts
    # at block 7 on symbol 0 makes it warm from block 8 on.
    sc = pilot_scenario(0x3EE, blocks=12)
    gc.same_user(sc, (0, 0), 4)
    sc.disable(0, 0, 6)
    gc.same_user(sc, (0, 0), 7, source=5, frame=7)
    sent = run_drops(sc, [4])[1]
    assert sent.blocks(0) == [2, 8, 9]


def test_a_late_period_takes_its_own_set_of_three():
    # Pass A of a late period starts after the strobe of block m+2
    engine = em.Engine(0, em.DEFAULT_FINGERS, em.Options())
    for block, beta in ((5, 20), (6, 30), (7, 40)):
        engine.write(em.LOCAL_USER, (1 << 31) | (beta << 8) | 2)
        engine.write(em.LOCAL_USER + 3, 5)
        engine.write(em.LOCAL_COMMIT, 0)
        engine.strobe(block)
    engine.open_block(5)
    assert engine.blocks[5].cfg.beta[0] == 20
    engine.open_block(6)
    assert engine.blocks[6].cfg.beta[0] == 30


def test_two_drops_in_a_row_raise():
    for dropped in ([3, 4], [(1, 6), (1, 5)], [0], [(0, -1)]):
        with pytest.raises(ValueError):
            em.Receiver(dropped=dropped)
    assert em.Receiver(dropped=[3, 5, (1, 4), (2, 5)]).dropped == {(0, 3), (0, 5), (1, 4), (2, 5)}


def test_drop_whose_next_period_never_falls_due_raises():
    sc = drop_scenario(blocks=7)
    sc.schedule()
    ops = sc.check_program()
    components, strobes, _, _ = sc.samples()
    # Period 4 is dropped as period 5 falls due, at sample 256 of block 6
    end = 6 * em.BLOCK_LINES + em.DUE_LINE
    for dropped in ([4], [5]):
        receiver = em.Receiver(dropped=dropped)
        with pytest.raises(ValueError, match='%d after 0 core resets' % dropped[0]):
            receiver.run(components[:end], strobes[:end], [list(op) for op in ops])
    em.Receiver(dropped=[4]).run(components[:end + 1], strobes[:end + 1], [list(op) for op in ops])


def test_core_reset_after_a_drop():
    sc = drop_scenario(blocks=16)
    reset = gc.user_quiet_line(8)
    sc.reset(reset, em.OP_RESET_CORE, 20)
    sc.write(reset + ch.RESET_GUARD, em.ADDR_SOLVE, FLAT_SOLVE)
    sc.read(reset - 70, em.ADDR_PERIOD_DROPS)
    sc.read(reset, em.ADDR_PERIOD_DROPS)
    sc.read(sc.lines - 10, em.ADDR_PERIOD_DROPS)
    for (engine, local), user in list(sc.users.items()):
        first = user.segments[0]
        sc.user(engine, local, 9, sf=first.sf, code=first.code, beta=first.beta,
                pilot_mask=0x3FF, paths=first.paths)
    _, plain, _ = run_drops(sc)
    _, dropped, ops = run_drops(sc, [3, (1, 3)])
    for user in (0, 5):
        assert plain.blocks(user, 0) == [2, 3, 4, 5]
        assert dropped.blocks(user, 0) == [4, 5]
        assert plain.blocks(user, 1) == [1, 2, 3, 4]
        assert dropped.blocks(user, 1) == [1, 4]
    assert_same_where_sent(plain, dropped)
    assert [op[3] for op in ops if op[1] == em.OP_READ] == [1, 0, 1]


def test_core_reset_clears_a_waiting_period():
    sc = drop_scenario(blocks=14)
    # Period 6 fell due at sample 256 of block 7
    reset = 7 * em.BLOCK_LINES + 300
    sc.reset(reset, em.OP_RESET_CORE, 20)
    sc.write(reset + ch.RESET_GUARD, em.ADDR_SOLVE, FLAT_SOLVE)
    sc.read(reset, em.ADDR_PERIOD_DROPS)
    for (engine, local), user in list(sc.users.items()):
        gc.same_user(sc, (engine, local), 9, source=1, frame=9)
    _, plain, _ = run_drops(sc, [4])
    _, cleared, ops = run_drops(sc, [4], cleared=[(0, 6)])
    for user in (0, 5):
        assert plain.blocks(user, 0) == [2, 5]
        assert cleared.blocks(user, 0) == [2]
        assert cleared.blocks(user, 1) == plain.blocks(user, 1) == [2, 3]
    assert (0, 6, 'A', False) not in cleared.passes
    assert [op[3] for op in ops if op[1] == em.OP_READ] == [0]
    for bad in ([(0, 5)], [(0, 7)], [(1, 2)]):
        with pytest.raises(ValueError):
            run_drops(sc, [4], cleared=bad)
    with pytest.raises(ValueError):
        em.Receiver(dropped=[4], cleared=[4])


def test_period_drops_counts_as_the_next_period_falls_due():
    receiver = em.Receiver(dropped=[2, 4, 6])
    zero = np.zeros(2 * em.ANTENNAS, dtype=np.int64)
    reads = {}
    for line in range(9 * em.BLOCK_LINES):
        receiver.sample(zero, line % em.BLOCK_LINES == 0)
        reads[line] = receiver.read(em.ADDR_PERIOD_DROPS)
        if line == 5 * em.BLOCK_LINES:
            receiver.period_drops = em.DROP_COUNT_MAX - 1
    # Period 3 falls due at sample 256 of block 4
    due = 4 * em.BLOCK_LINES + em.DUE_LINE
    assert reads[due - 1] == 0 and reads[due] == 1
    assert reads[6 * em.BLOCK_LINES + em.DUE_LINE] == em.DROP_COUNT_MAX
    assert reads[8 * em.BLOCK_LINES + em.DUE_LINE] == em.DROP_COUNT_MAX
    receiver.reset_core()
    assert receiver.read(em.ADDR_PERIOD_DROPS) == 0


# =============================================================================
# Overload replay
# =============================================================================

REPLAY_DROPS = [4, 8]
REPLAY_SPACING = 8


def timing_lines(rows, dropped, reset=None):
    """Run file lines of a timeline, up to a reset cycle if one is given."""
    lines = []
    for period, due, start, end in rows:
        if reset is not None and due > reset:
            break
        lines.append('due %d %d' % (period, due))
        if period in dropped:
            lines.append('drop %d' % period)
        elif start is not None and (reset is None or start <= reset):
            lines.append('start %d %d' % (period, start))
            if reset is None or end <= reset:
                lines.append('end %d %d' % (period, end))
    return lines


@pytest.fixture(scope='module')
def replay_case(tmp_path_factory):
    directory = str(tmp_path_factory.mktemp('overload'))
    sc = drop_scenario(blocks=11)
    sc.schedule()
    gc.write_case(sc, directory)
    rows = gc.period_timeline(REPLAY_SPACING, sc.fingers, sc.blocks - 1)
    assert [row[0] for row in rows if row[2] is None] == REPLAY_DROPS
    lines = timing_lines(rows, REPLAY_DROPS)
    words = rp.model_words(directory, REPLAY_DROPS)[0]
    lines += ['symbol 0x%08x' % word for _, word in words]
    return directory, lines


def replay_failures(directory, lines, timing_required=False):
    return rp.check(rp.parse(lines), directory, timing_required=timing_required,
                    report=lambda text: None)


def test_replay_passes_a_consistent_run(replay_case, tmp_path):
    directory, lines = replay_case
    assert sum(line.startswith('symbol') for line in lines) > 0
    assert replay_failures(directory, lines, timing_required=True) == []
    path = tmp_path / 'run.txt'
    path.write_text('\n'.join(lines) + '\n')
    assert rp.main([str(path), directory, '--timing']) == 0


def changed_word(lines):
    n = next(i for i, line in enumerate(lines) if line.startswith('symbol'))
    return lines[:n] + ['symbol 0x%08x' % (int(lines[n].split()[1], 16) ^ 1)] + lines[n + 1:]


def dropped_word(directory, lines):
    """A word of dropped block 4 put before its user's block 6."""
    word = next(w for _, w in rp.model_words(directory, [])[0] if w >> 25 == 4)
    user = (word >> 21) & 0xF
    sent = [int(line.split()[1], 16) if line.startswith('symbol') else None for line in lines]
    later = next(n for n, w in enumerate(sent)
                 if w is not None and w >> 25 == 6 and (w >> 21) & 0xF == user)
    return lines[:later] + ['symbol 0x%08x' % word] + lines[later:]


def without(lines, text):
    assert text in lines
    return [line for line in lines if line != text]


def start_moved(lines, period, cycle):
    prefix = 'start %d ' % period
    assert any(line.startswith(prefix) for line in lines)
    return [prefix + str(cycle) if line.startswith(prefix) else line for line in lines]


BAD_RUNS = {
    'changed word': (changed_word, 'model 0x'),
    'word of a dropped block': ('dropped', 'its block was dropped'),
    'missing word': (lambda lines: lines[:-1], 'words sent, the model sends'),
    'two drops in a row': (lambda lines: lines + ['drop 5'], 'both dropped'),
    'short word': (lambda lines: lines + ['symbol 0x123'], 'does not parse'),
    'drop in words': (lambda lines: lines + ['drop five'], 'does not parse'),
    'due without cycle': (lambda lines: lines + ['due 9'], 'does not parse'),
    'deadline line': (lambda lines: lines + ['deadline 4 23000'], 'does not parse'),
    'extra reset': (lambda lines: lines + ['reset'], 'core resets, the run lists'),
    'dropped period started': (lambda lines: lines + ['start 4 28000'], 'started at 28000'),
    'waiting period kept': (lambda lines: without(lines, 'drop 4'), 'was not dropped'),
    'start as the next falls due': (lambda lines: start_moved(lines, 5, 30720),
                                    'had not started when period 6 fell due at 30720'),
    'start before the end': (lambda lines: [line.replace('end 3 ', 'end 3 9') for line in lines],
                             'before period 3 ended'),
    'empty run': (lambda lines: [], 'words sent, the model sends'),
}


@pytest.mark.parametrize('name', sorted(BAD_RUNS))
def test_replay_fails_on_a_bad_run(replay_case, name):
    directory, lines = replay_case
    change, message = BAD_RUNS[name]
    bad = dropped_word(directory, lines) if change == 'dropped' else change(lines)
    failures = replay_failures(directory, bad)
    assert any(message in failure for failure in failures), failures


def test_replay_fails_with_nothing_to_compare(tmp_path):
    sc = ch.Scenario('idle', blocks=4)
    sc.schedule()
    gc.write_case(sc, str(tmp_path))
    assert replay_failures(str(tmp_path), []) == [
        'no symbol word to compare, neither sent nor in the model']


def test_replay_takes_a_start_as_the_next_falls_due_as_a_drop():
    timing = ['due 1 100', 'due 2 4196']
    assert rp.check_drops(rp.parse(timing + ['start 1 4195', 'end 1 9000'])) == []
    assert rp.check_drops(rp.parse(timing + ['drop 1', 'start 2 4196'])) == []
    assert rp.check_drops(rp.parse(timing + ['start 1 4196', 'end 1 9000'])) == [
        'period 1 after 0 core resets had not started when period 2 fell due at 4196, '
        'but was not dropped']


@pytest.fixture(scope='module')
def reset_case(tmp_path_factory):
    """A core reset while period 7 waits and period 6 runs its pass B."""
    directory = str(tmp_path_factory.mktemp('overload_reset'))
    sc = drop_scenario(blocks=15)
    reset = 8 * em.BLOCK_LINES + 464
    sc.reset(reset, em.OP_RESET_CORE, 20)
    for (engine, local), user in list(sc.users.items()):
        gc.same_user(sc, (engine, local), 10, source=1, frame=10)
    sc.schedule()
    gc.write_case(sc, directory)
    cycle = reset * REPLAY_SPACING
    rows = gc.period_timeline(REPLAY_SPACING, sc.fingers, 8)
    assert rows[6][2] + gc.respread_cycles(sc.fingers) < cycle < rows[6][3]
    assert rows[7][1] < cycle < rows[7][2]
    words = rp.model_words(directory, [4], cleared=[(0, 7)])[0]
    # Each user sends the first half of block 5 before the reset
    counts = {}
    first = []
    for segment, word in words:
        if segment == 0 and word >> 25 == 5:
            user = (word >> 21) & 0xF
            counts[user] = counts.get(user, 0) + 1
            if counts[user] > (256 // (64 if user else 32)) // 2:
                continue
        if segment == 0:
            first.append('symbol 0x%08x' % word)
    lines = timing_lines(rows, [4], cycle) + first + ['reset %d' % cycle]
    lines += timing_lines(gc.period_timeline(REPLAY_SPACING, sc.fingers, 5), [])
    lines += ['symbol 0x%08x' % word for segment, word in words if segment == 1]
    return directory, lines


def test_replay_takes_a_reset_while_a_period_waits(reset_case):
    directory, lines = reset_case
    assert 'start 6 32834' in lines and not any(line.startswith('end 6') for line in lines)
    assert sum(line.startswith('symbol 0x0a') for line in lines) == 4 + 2
    assert replay_failures(directory, lines, timing_required=True) == []


RESET_RUNS = {
    'reset without its cycle': (lambda lines: [line.split()[0] if line.startswith('reset')
                                               else line for line in lines],
                                'words sent, the model sends'),
    'two periods waiting': (lambda lines: without(lines, 'start 6 32834'),
                            'all wait at the core reset'),
    'changed word before the reset': (changed_word, 'model 0x'),
}


@pytest.mark.parametrize('name', sorted(RESET_RUNS))
def test_replay_fails_on_a_bad_reset_run(reset_case, name):
    directory, lines = reset_case
    change, message = RESET_RUNS[name]
    failures = replay_failures(directory, change(lines))
    assert any(message in failure for failure in failures), failures


def test_replay_needs_timing_when_asked(replay_case, tmp_path):
    directory, lines = replay_case
    plain = [line for line in lines if line.split()[0] in ('drop', 'symbol')]
    assert replay_failures(directory, plain) == []
    assert replay_failures(directory, plain, timing_required=True) == [
        'no due, start or end line in the run']
    path = tmp_path / 'run.txt'
    path.write_text('\n'.join(plain + ['symbol 0x1']) + '\n')
    assert rp.main([str(path), directory]) == 1


# =============================================================================
# Frame start register against the block count
# =============================================================================


def user_engine():
    return em.Engine(0, em.DEFAULT_FINGERS, em.Options())


def program_user(engine, enable, code, frame):
    engine.write(em.LOCAL_USER + 0, ((1 << 31) | (32 << 8) | 2) if enable else 0)
    engine.write(em.LOCAL_USER + 1, code)
    engine.write(em.LOCAL_USER + 3, frame)
    engine.write(em.LOCAL_COMMIT, 0)


def frame_of(engine, block):
    """Frame block and code chips of user 0 in a block, None while idle."""
    state = engine.blocks[block]
    if not state.active[0]:
        return None
    return state.frame_block[0], state.chips[0]


def code_at(code, frame_block):
    s1, s2 = em.code_chips(code)
    start = em.CHIPS * frame_block
    return s1[start:start + em.CHIPS], s2[start:start + em.CHIPS]


def same_frame(seen, frame_block, code):
    if seen is None or seen[0] != frame_block:
        return False
    return all(np.array_equal(a, b) for a, b in zip(seen[1], code_at(code, frame_block)))


def test_running_user_keeps_its_frame_as_the_block_count_comes_round():
    code = 0x123456
    engine = user_engine()
    program_user(engine, True, code, 10)
    seen = {}
    for block in range(4096 + 160):
        engine.strobe(block)
        engine.open_block(block)
        if block in (10, 4095, 4096 + 10, 4096 + 11, 10 + 150 * 28):
            seen[block] = frame_of(engine, block)
    assert same_frame(seen[10], 0, code)
    assert same_frame(seen[4095], (4095 - 10) % em.FRAME_BLOCKS, code)
    assert same_frame(seen[4096 + 10], 46, code)
    assert same_frame(seen[4096 + 11], 47, code)
    assert same_frame(seen[10 + 150 * 28], 0, code)


def test_frame_moves_only_after_the_user_is_idle_for_a_block():
    # A new frame start and code written to a running user leave its frame
    # alone, and the code changes at the frame's own end. Disabled for one
    # block, the user takes the new frame start at the next.
    codes = (0x1234, 0xABCDE, 0x5A5A5)
    engine = user_engine()
    program_user(engine, True, codes[0], 10)
    seen = {}
    for block in range(405):
        if block == 300:
            program_user(engine, True, codes[1], 300)
        elif block == 400:
            program_user(engine, False, codes[1], 300)
        elif block == 401:
            program_user(engine, True, codes[2], 401)
        engine.strobe(block)
        engine.open_block(block)
        seen[block] = frame_of(engine, block)
    assert same_frame(seen[300], 140, codes[0])
    assert same_frame(seen[309], 149, codes[0])
    assert same_frame(seen[310], 0, codes[1])
    assert same_frame(seen[399], 89, codes[1])
    assert seen[400] is None
    assert same_frame(seen[401], 0, codes[2])
    assert same_frame(seen[404], 3, codes[2])


# Frame block of user 0 in block 21 when block 20 is dropped or not, by
# whether the user ran in block 19 (frame block 17), whether cfg(20) enables
# it and the block that USER_FRAME_u names in cfg(20) and cfg(21)
THROUGH_A_DROP = {
    (True, True, 20): 19,     (True, True, 21): 19,     (True, True, None): 19,
    (True, False, 20): None,  (True, False, 21): 0,     (True, False, None): None,
    (False, True, 20): 1,     (False, True, 21): 0,     (False, True, None): None,
    (False, False, 20): None, (False, False, 21): 0,    (False, False, None): None,
}


@pytest.mark.parametrize('dropped', [False, True])
@pytest.mark.parametrize('ran, enabled, frame', list(THROUGH_A_DROP))
def test_frame_start_register_against_a_running_user_and_a_drop(ran, enabled, frame, dropped):
    m = 20
    old_code, new_code = 0x1234, 0xABCDE
    frame_register = 3000 if frame is None else frame
    engine = user_engine()
    program_user(engine, ran, old_code, 2)
    for block in range(m + 4):
        if block in (m, m + 1):
            program_user(engine, enabled or block == m + 1, new_code, frame_register)
        engine.strobe(block)
        if block >= 1 and not (dropped and block - 1 == m):
            engine.open_block(block - 1)
    expected = THROUGH_A_DROP[(ran, enabled, frame)]
    if expected is None:
        assert frame_of(engine, m + 1) is None
        return
    code = old_code if ran and enabled else new_code
    assert same_frame(frame_of(engine, m + 1), expected, code)
    assert same_frame(frame_of(engine, m + 2), expected + 1, code)


def moved_frame(idle_block=None, reset_line=None):
    sc = ch.Scenario('moved', blocks=8)
    path = [ch.Path(10, [4.0, 4.0, 4.0, 4.0])]
    sc.user(0, 0, 1, sf=64, code=0x1234, paths=path)
    if idle_block is not None:
        sc.disable(0, 0, idle_block)
    if reset_line is not None:
        sc.reset(reset_line, em.OP_RESET_CORE, 20)
    sc.user(0, 0, 5, sf=64, code=0x5678, paths=path)
    return sc


def test_transmitter_refuses_a_frame_start_of_a_running_user():
    with pytest.raises(ValueError, match='frame start at block 5 while it runs'):
        moved_frame().transmit(np.random.default_rng(1))
    for sc in (moved_frame(idle_block=4), moved_frame(reset_line=4 * em.BLOCK_LINES + 175)):
        _, truth = sc.transmit(np.random.default_rng(1))
        assert truth[((0, 0), 5)]['frame_block'] == 0
        assert truth[((0, 0), 6)]['frame_block'] == 1
