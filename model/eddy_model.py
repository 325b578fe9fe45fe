#!/usr/bin/env python3
# =============================================================================
# eddy_model.py
# Bit-exact pass-level reference model of Eddy-PIC
# =============================================================================

import argparse
import os
import sys

# Small matrices only, so keep the numerical library on one thread
os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np  # noqa: E402

# =============================================================================
# Constants
# =============================================================================

ENGINES          = 4
ANTENNAS         = 4
CHIPS            = 256
BLOCK_LINES      = 512
BANK_WORDS       = 4096
BANK_BLOCKS      = 8
FRAME_BLOCKS     = 150
FRAME_CHIPS      = FRAME_BLOCKS * CHIPS
SLOT_SYMBOLS     = 10
DRAIN_POSITIONS  = 768
FILTER_REACH     = 7
DEFAULT_FINGERS  = 8

ID_VALUE         = 0xED1C0001
SOLVE_RESET      = 0x00060400
SOLVE_MASK       = 0x000F7FFF

# Residual reads of period m end at half-chip 253 of block m + 1 and its
# writes at 262, so the model runs the period once sample 262 is in.
PERIOD_LINE      = 262
DUE_LINE         = 256
DROP_COUNT_MAX   = 4095

# Pulse taps by half-chip offset, the opposite-phase taps at odd offsets
PULSE_TAPS = {0: 256, 1: 161, -1: 161, 3: -49, -3: -49,
              5: 24, -5: 24, 7: -13, -7: -13}
EVEN_TAPS  = {0: 256}

# Top register addresses
ADDR_ID           = 0x000
ADDR_SOLVE        = 0x001
ADDR_BLOCK_COUNT  = 0x002
ADDR_STATUS       = 0x003
ADDR_PERIOD_MAX   = 0x004
ADDR_PERIOD_LAST  = 0x005
ADDR_PERIOD_DROPS = 0x006

# Engine local addresses
LOCAL_FINGER     = 0x00
LOCAL_USER       = 0x40
LOCAL_COMMIT     = 0x80
LOCAL_STATUS     = 0x81

FINGER_MASK      = 0x000083FF
USER_MASKS       = (0x8000FFF7, 0x00FFFFFF, 0x03FF03FF, 0x00000FFF)

# Register operations of regs.hex
OP_WRITE         = 1
OP_READ          = 2
OP_RESET_CORE    = 3
OP_RESET_CFG     = 4
OP_RESET_BOTH    = 5

# =============================================================================
# Arithmetic
# =============================================================================


def rnd(x, n):
    """floor((x + 2^(n-1)) / 2^n) on Python or numpy integers."""
    return (x + (1 << (n - 1))) >> n


def sat(x, n):
    """Symmetric clamp to n bits."""
    limit = (1 << (n - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, -limit, limit)
    return -limit if x < -limit else (limit if x > limit else x)


def engine_address(engine, local):
    return 0x400 | (engine << 8) | local


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def tap_array(taps):
    return np.array([taps.get(t, 0) for t in range(-FILTER_REACH, FILTER_REACH + 1)],
                    dtype=np.int64)


# =============================================================================
# Codes
# =============================================================================

_code_cache = {}
_y_cache = []


def _shift_sequence(seed_bits, feedback, length):
    """Bit sequence of a 25-stage register stepped as in section 4.3."""
    bits = np.zeros(length + 25, dtype=np.uint8)
    bits[:25] = seed_bits
    # Feedback taps are all below 22, so 22 new bits depend only on known ones.
    position = 0
    while position < length:
        count = min(22, length - position)
        value = np.zeros(count, dtype=np.uint8)
        for tap in feedback:
            value ^= bits[position + tap:position + tap + count]
        bits[position + 25:position + 25 + count] = value
        position += count
    return bits


def x_sequence(code_number, length=FRAME_CHIPS + 32):
    seed = [(code_number >> k) & 1 for k in range(24)] + [1]
    return _shift_sequence(seed, (0, 3), length)


def y_sequence(length=FRAME_CHIPS + 32):
    if not _y_cache:
        _y_cache.append(_shift_sequence([1] * 25, (0, 1, 2, 3), FRAME_CHIPS + 32))
    return _y_cache[0][:length + 25]


def code_chips(code_number):
    """(s1, s2) of one frame, 38,400 chips of +1/-1."""
    if code_number in _code_cache:
        return _code_cache[code_number]
    x = x_sequence(code_number)
    y = y_sequence()
    i = np.arange(FRAME_CHIPS)
    b1 = x[i] ^ y[i]
    b2 = x[i + 4] ^ x[i + 7] ^ x[i + 18] ^ y[i + 4] ^ y[i + 6] ^ y[i + 17]
    s1 = 1 - 2 * b1.astype(np.int64)
    c2 = 1 - 2 * b2[2 * (i // 2)].astype(np.int64)
    parity = 1 - 2 * (i & 1)
    s2 = s1 * parity * c2
    _code_cache[code_number] = (s1, s2)
    if len(_code_cache) > 64:
        _code_cache.pop(next(iter(_code_cache)))
    return s1, s2


DPDCH_CHIPS = np.where((np.arange(CHIPS) >> 1) & 1, -1, 1).astype(np.int64)

# =============================================================================
# Solver
# =============================================================================


def solve(cov, load, rshift):
    """Inverse of the loaded covariance, section 4.12, on Python integers.

    cov is a 4x4 list of (I, Q) with the upper triangle and real diagonal.
    Returns X as a 4x4 list of (I, Q)."""
    a = [[(0, 0)] * 4 for _ in range(4)]
    for i in range(4):
        a[i][i] = (min(cov[i][i][0] >> rshift, 16383) + load, 0)
        for l in range(i + 1, 4):
            term = (sat(cov[i][l][0] >> rshift, 16), sat(cov[i][l][1] >> rshift, 16))
            a[i][l] = term
            a[l][i] = (term[0], -term[1])
    m = [row[:] for row in a]
    b = [[((1 << 20) if i == l else 0, 0) for l in range(4)] for i in range(4)]
    recip = [0] * 4
    for k in range(4):
        pivot = max(m[k][k][0], 1)
        recip[k] = (1 << 30) // pivot
        for i in range(4):
            if i == k:
                continue
            e_i = sat(rnd(m[i][k][0] * recip[k], 16), 18)
            e_q = sat(rnd(m[i][k][1] * recip[k], 16), 18)
            for l in range(4):
                mk = m[k][l]
                m[i][l] = (sat(m[i][l][0] - rnd(e_i * mk[0] - e_q * mk[1], 14), 20),
                           sat(m[i][l][1] - rnd(e_i * mk[1] + e_q * mk[0], 14), 20))
                bk = b[k][l]
                b[i][l] = (sat(b[i][l][0] - rnd(e_i * bk[0] - e_q * bk[1], 14), 24),
                           sat(b[i][l][1] - rnd(e_i * bk[1] + e_q * bk[0], 14), 24))
    return [[(sat(rnd(b[i][l][0] * recip[i], 30), 16),
              sat(rnd(b[i][l][1] * recip[i], 30), 16)) for l in range(4)] for i in range(4)]


UPPER_TERMS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))


def broadcast_terms(x):
    """The 16 terms in index order of interface section 3.2."""
    terms = [x[i][i][0] for i in range(4)]
    for i, l in UPPER_TERMS:
        terms += [x[i][l][0], x[i][l][1]]
    return terms


def inverse_from_terms(terms):
    """Hermitian X (XI, XQ as 4x4 int64) as the engine rebuilds it."""
    xi = np.zeros((4, 4), dtype=np.int64)
    xq = np.zeros((4, 4), dtype=np.int64)
    for i in range(4):
        xi[i, i] = terms[i]
    for n, (i, l) in enumerate(UPPER_TERMS):
        xi[i, l], xq[i, l] = terms[4 + 2 * n], terms[5 + 2 * n]
        xi[l, i], xq[l, i] = terms[4 + 2 * n], -terms[5 + 2 * n]
    return xi, xq


def zero_covariance():
    return [[(0, 0)] * 4 for _ in range(4)]


def covariance(x):
    """Section 4.11 over rows of (I0, Q0, ..., I3, Q3)."""
    xi = x[:, 0::2]
    xq = x[:, 1::2]
    cov = zero_covariance()
    for i in range(4):
        cov[i][i] = (int((xi[:, i] * xi[:, i] + xq[:, i] * xq[:, i]).sum()), 0)
        for l in range(i + 1, 4):
            cov[i][l] = (int((xi[:, i] * xi[:, l] + xq[:, i] * xq[:, l]).sum()),
                         int((xq[:, i] * xi[:, l] - xi[:, i] * xq[:, l]).sum()))
    return cov


def weights(xi, xq, h):
    """w(f, i) of section 4.6 for h of shape (F, 4, 2)."""
    hi = h[:, :, 0]
    hq = h[:, :, 1]
    wi = sat(rnd(hi @ xi.T - hq @ xq.T, 8), 12)
    wq = sat(rnd(hq @ xi.T + hi @ xq.T, 8), 12)
    return np.stack([wi, wq], axis=2)


# =============================================================================
# Configuration
# =============================================================================


class Config:
    """One configuration set, cfg(n), as copied at a strobe."""

    def __init__(self, fingers, finger_regs, user_regs, marks, serial):
        users = fingers // 4
        self.serial = serial
        self.marks = marks
        self.finger_delay = [r & 0xFF for r in finger_regs]
        self.finger_user = [(r >> 8) & 3 for r in finger_regs]
        self.finger_enable = [(r >> 15) & 1 for r in finger_regs]
        ctrl = [user_regs[u][0] for u in range(users)]
        self.sf = [8 << min(c & 7, 5) for c in ctrl]
        self.zshift = [(c >> 4) & 0xF for c in ctrl]
        self.beta = [(c >> 8) & 0xFF for c in ctrl]
        self.user_enable = [(c >> 31) & 1 for c in ctrl]
        self.code = [user_regs[u][1] & 0xFFFFFF for u in range(users)]
        self.pilot_mask = [user_regs[u][2] & 0x3FF for u in range(users)]
        self.pilot_values = [(user_regs[u][2] >> 16) & 0x3FF for u in range(users)]
        self.frame = [user_regs[u][3] & 0xFFF for u in range(users)]
        self._finger_regs = list(finger_regs)
        self._user_regs = [list(r) for r in user_regs]
        self._fingers = fingers

    def unmarked(self):
        return Config(self._fingers, self._finger_regs, self._user_regs, 0, self.serial)

    def fingers_of(self, user):
        return [f for f in range(self._fingers)
                if self.finger_enable[f] and self.finger_user[f] == user]


class StageResult:
    """Sums, decisions and estimates of one stage of one user."""

    def __init__(self):
        self.fingers = []
        self.h = {}
        self.gain = {}
        self.yd = {}
        self.yc = {}
        self.decisions = None
        self.z = None
        self.zc = 0
        self.dpcch = 1
        self.source = {}


class BlockState:
    """What an engine keeps of one block between its passes."""

    def __init__(self, block, cfg, users):
        self.block = block
        self.cfg = cfg
        self.active = [False] * users
        self.warm = [False] * users
        self.frame_block = [0] * users
        self.epoch = [0] * users
        self.chips = [None] * users
        self.stage = {1: {}, 2: {}}


# =============================================================================
# Engine
# =============================================================================


class Engine:
    """One eddy_engine: shadow registers, user state, despread and ring."""

    def __init__(self, index, fingers, options):
        self.index = index
        self.fingers = fingers
        self.users = fingers // 4
        self.options = options
        self.reset()

    def reset(self):
        self.finger_regs = [0] * self.fingers
        self.user_regs = [[0, 0, 0, 0] for _ in range(self.users)]
        self.marks = 0
        self.commit_marks = 0
        self.commit_pending = False
        self.serial = 0
        self.last_cfg = Config(self.fingers, self.finger_regs, self.user_regs, 0, 0)
        self.cfg_sets = {}
        self.running = [False] * self.users
        self.frame_block = [0] * self.users
        self.frame_code = [0] * self.users
        self.est_valid = [False] * self.users
        self.need_pilot = [False] * self.users
        self.epoch = [0] * self.users
        self.h_latest = np.zeros((self.fingers, ANTENNAS, 2), dtype=np.int64)
        self.h_source = [None] * self.fingers
        self.blocks = {}
        self.last_opened = None

    # Register port

    def write(self, local, data):
        data &= 0xFFFFFFFF
        if local < self.fingers:
            before = (self.finger_regs[local] >> 8) & 3
            self.finger_regs[local] = data & FINGER_MASK
            after = (self.finger_regs[local] >> 8) & 3
            self.marks |= (1 << before) | (1 << after)
        elif LOCAL_USER <= local < LOCAL_USER + 4 * self.users:
            user, field = divmod(local - LOCAL_USER, 4)
            self.user_regs[user][field] = data & USER_MASKS[field]
            self.marks |= 1 << user
        elif local == LOCAL_COMMIT:
            self.commit_marks |= self.marks
            self.marks = 0
            self.commit_pending = True

    def read(self, local):
        if local < self.fingers:
            return self.finger_regs[local]
        if LOCAL_USER <= local < LOCAL_USER + 4 * self.users:
            user, field = divmod(local - LOCAL_USER, 4)
            return self.user_regs[user][field]
        if local == LOCAL_STATUS:
            return int(self.commit_pending)
        return 0

    def strobe(self, block):
        if self.commit_pending:
            self.serial += 1
            cfg = Config(self.fingers, self.finger_regs, self.user_regs,
                         self.commit_marks, self.serial)
            self.commit_marks = 0
            self.commit_pending = False
        else:
            cfg = self.last_cfg.unmarked()
        self.cfg_sets[block] = cfg
        self.last_cfg = cfg
        for old in [b for b in self.cfg_sets if b < block - 4]:
            del self.cfg_sets[old]

    # User and frame state, before stage 1 of a block

    def step_users(self, block, enable, cfg, marks):
        for u in range(self.users):
            cleared = False
            if not enable[u]:
                self.running[u] = False
                cleared = True
            elif self.running[u]:
                self.frame_block[u] += 1
                if self.frame_block[u] == FRAME_BLOCKS:
                    self.frame_block[u] = 0
                    self.frame_code[u] = cfg.code[u]
            elif block % 4096 == cfg.frame[u]:
                self.running[u] = True
                self.frame_block[u] = 0
                self.frame_code[u] = cfg.code[u]
            else:
                cleared = True
            if (marks >> u) & 1:
                cleared = True
            if cleared:
                self.est_valid[u] = False
                self.epoch[u] += 1

    def open_block(self, block):
        cfg = self.cfg_sets[block]
        carried = 0
        if self.last_opened is not None:
            gap = (block - self.last_opened) % 4096
            if gap == 2:
                # The dropped block keeps its own enable bits but takes the
                # frame start and code number of the next set
                dropped = self.cfg_sets[block - 1]
                self.step_users(block - 1, dropped.user_enable, cfg, 0)
                carried = dropped.marks
            elif gap != 1:
                raise ValueError('engine %d: period %d follows period %d'
                                 % (self.index, block, self.last_opened))
        self.last_opened = block
        self.step_users(block, cfg.user_enable, cfg, cfg.marks | carried)
        for u in range(self.users):
            carry = bool((carried >> u) & 1)
            self.need_pilot[u] = (self.need_pilot[u] and self.running[u]) or carry

        state = BlockState(block, cfg, self.users)
        for u in range(self.users):
            state.active[u] = self.running[u]
            state.warm[u] = self.running[u] and self.est_valid[u]
            state.epoch[u] = self.epoch[u]
            state.frame_block[u] = self.frame_block[u]
            if self.running[u]:
                s1, s2 = code_chips(self.frame_code[u])
                start = CHIPS * self.frame_block[u]
                state.chips[u] = (s1[start:start + CHIPS], s2[start:start + CHIPS])
        self.blocks[block] = state
        for old in [b for b in self.blocks if b < block - 4]:
            del self.blocks[old]

    # Despread, combining, decisions and estimates

    def pass_weights(self, block, stage, xi, xq):
        state = self.blocks.get(block)
        h = np.zeros((self.fingers, ANTENNAS, 2), dtype=np.int64)
        source = [None] * self.fingers
        if state is None:
            return weights(xi, xq, h), source
        cfg = state.cfg
        for f in range(self.fingers):
            if self.options.estimate_rule == 'block' and stage == 2:
                first = state.stage[1]
                for result in first.values():
                    if f in result.h:
                        h[f] = result.h[f]
                        source[f] = (block, state.epoch[cfg.finger_user[f]])
                continue
            user = cfg.finger_user[f]
            if user < self.users and self.est_valid[user]:
                h[f] = self.h_latest[f]
                source[f] = self.h_source[f]
        return weights(xi, xq, h), source

    def despread(self, block, stage, bank, w, source, symbols):
        state = self.blocks[block]
        cfg = state.cfg
        base = BLOCK_LINES * (block % BANK_BLOCKS)
        offsets = 2 * np.arange(CHIPS)
        ran = []
        for u in range(self.users):
            if not (state.active[u] if stage == 1 else state.warm[u]):
                continue
            sf = cfg.sf[u]
            count = CHIPS // sf
            s1, s2 = state.chips[u]
            result = StageResult()
            result.z = np.zeros(count, dtype=np.int64)
            first = state.stage[1].get(u)
            for f in cfg.fingers_of(u):
                rows = bank[(base + cfg.finger_delay[f] + offsets) % BANK_WORDS]
                x_i = rows[:, 0::2]
                x_q = rows[:, 1::2]
                p_i = x_i * s1[:, None] + x_q * s2[:, None]
                p_q = x_q * s1[:, None] - x_i * s2[:, None]
                yd_i = (p_i * DPDCH_CHIPS[:, None]).reshape(count, sf, ANTENNAS).sum(axis=1)
                yd_q = (p_q * DPDCH_CHIPS[:, None]).reshape(count, sf, ANTENNAS).sum(axis=1)
                yc_i = p_i.sum(axis=0)
                yc_q = p_q.sum(axis=0)
                if stage == 2:
                    self.add_back(first, f, sf, cfg.beta[u], yd_i, yd_q, yc_i, yc_q)
                result.fingers.append(f)
                result.yd[f] = (yd_i, yd_q)
                result.yc[f] = (yc_i, yc_q)
                result.source[f] = source[f]
                result.z += (w[f, :, 0] * yd_i + w[f, :, 1] * yd_q).sum(axis=1)
                result.zc += int((w[f, :, 0] * yc_q - w[f, :, 1] * yc_i).sum())
            result.decisions = np.where(result.z >= 0, 1, -1)
            symbol = state.frame_block[u] % SLOT_SYMBOLS
            if (cfg.pilot_mask[u] >> symbol) & 1:
                result.dpcch = 1 if (cfg.pilot_values[u] >> symbol) & 1 else -1
            else:
                result.dpcch = 1 if result.zc >= 0 else -1
            c = result.dpcch
            for f in result.fingers:
                yc_i, yc_q = result.yc[f]
                h = np.stack([sat(rnd(c * yc_q, 9), 8), sat(rnd(-c * yc_i, 9), 8)], axis=1)
                result.h[f] = h
                result.gain[f] = sat(rnd(h * cfg.beta[u], 5), 8)
            state.stage[stage][u] = result
            ran.append(u)
            if stage == 2:
                zshift = cfg.zshift[u]
                for j in range(count):
                    z = int(result.z[j])
                    soft = sat(rnd(z, zshift), 16) if zshift else sat(z, 16)
                    user_field = 4 * self.index + u
                    symbols.append(((block & 0x7F) << 25) | (user_field << 21)
                                   | (j << 16) | (soft & 0xFFFF))
        return ran

    def add_back(self, first, f, sf, beta, yd_i, yd_q, yc_i, yc_q):
        h1 = first.h[f]
        a1 = first.decisions[:, None]
        if self.options.addback == 'exact':
            # Unrounded amplitude, kept only to show the double counting
            yd_i += rnd(2 * sf * a1 * h1[:, 0] * beta, 5)
            yd_q += rnd(2 * sf * a1 * h1[:, 1] * beta, 5)
        else:
            gain = first.gain[f]
            yd_i += 2 * sf * a1 * gain[:, 0]
            yd_q += 2 * sf * a1 * gain[:, 1]
        c1 = first.dpcch
        yc_i += 512 * (-c1 * h1[:, 1])
        yc_q += 512 * (c1 * h1[:, 0])

    def end_of_pass(self, block, ran, stage):
        state = self.blocks[block]
        for u in ran:
            if self.options.estimate_rule == 'block' and state.epoch[u] != self.epoch[u]:
                continue
            result = state.stage[stage][u]
            for f in result.fingers:
                self.h_latest[f] = result.h[f]
                self.h_source[f] = (block, state.epoch[u])
            # After marks carried from a dropped block only an estimate made
            # at a pilot symbol makes the user warm
            if stage == 1 and self.need_pilot[u]:
                symbol = state.frame_block[u] % SLOT_SYMBOLS
                if not (state.cfg.pilot_mask[u] >> symbol) & 1:
                    continue
                self.need_pilot[u] = False
            self.est_valid[u] = True

    # Respread into the ring

    def chip_values(self, result, f, sf, s1, s2):
        gain = result.gain[f]
        h = result.h[f]
        c = result.dpcch
        level = np.repeat(result.decisions, sf) * DPDCH_CHIPS
        a_i = level[:, None] * gain[:, 0] + (-c * h[:, 1])
        a_q = level[:, None] * gain[:, 1] + (c * h[:, 0])
        v = np.empty((CHIPS, 2 * ANTENNAS), dtype=np.int64)
        v[:, 0::2] = sat(a_i * s1[:, None] - a_q * s2[:, None], 8)
        v[:, 1::2] = sat(a_i * s2[:, None] + a_q * s1[:, None], 8)
        return v

    def respread(self, block, stage):
        ring = np.zeros((DRAIN_POSITIONS, 2 * ANTENNAS), dtype=np.int64)
        state = self.blocks.get(block)
        if state is None:
            return ring
        cfg = state.cfg
        changes = []
        for f in range(self.fingers):
            u = cfg.finger_user[f]
            if not cfg.finger_enable[f] or u >= self.users or not state.warm[u]:
                continue
            first = state.stage[1].get(u)
            if first is None or f not in first.h:
                continue
            s1, s2 = state.chips[u]
            change = self.chip_values(first, f, cfg.sf[u], s1, s2)
            if stage == 2:
                second = state.stage[2].get(u)
                if second is None:
                    continue
                change = self.chip_values(second, f, cfg.sf[u], s1, s2) - change
            changes.append((cfg.finger_delay[f], change))
        if not changes:
            return ring
        for s in range(CHIPS // 8):
            chips = slice(8 * s, 8 * s + 8)
            for delay, change in changes:
                q = delay + 16 * s + 2 * np.arange(8)
                ring[q] = sat(ring[q] + change[chips], 8)
        return ring


# =============================================================================
# Receiver
# =============================================================================


class Options:
    def __init__(self, taps=None, estimate_rule='block', addback='rounded'):
        self.taps = tap_array(PULSE_TAPS if taps is None else taps)
        self.estimate_rule = estimate_rule
        self.addback = addback


def period_pairs(periods, kind):
    """Periods as (core resets before the period, period) pairs.

    A bare period number is taken to come before the first core reset."""
    pairs = set()
    for item in periods:
        if isinstance(item, (int, np.integer)):
            resets, period = 0, int(item)
        else:
            resets, period = (int(v) for v in item)
        if resets < 0 or period < 0:
            raise ValueError('%s period %r is not a period' % (kind, item))
        if period == 0:
            raise ValueError('period 0 after %d core resets cannot be %s, it never waits'
                             % (resets, kind))
        pairs.add((resets, period))
    return pairs


def drop_pairs(dropped):
    pairs = period_pairs(dropped, 'dropped')
    for resets, period in sorted(pairs):
        if (resets, period + 1) in pairs:
            raise ValueError('periods %d and %d after %d core resets are both dropped'
                             % (period, period + 1, resets))
    return pairs


class Receiver:
    """The eddy_pic top with four engines, run pass by pass.

    dropped lists the periods that an overload dropped, and cleared those
    that were still waiting when a core reset came. Neither is run."""

    def __init__(self, fingers=DEFAULT_FINGERS, options=None, observer=None, dropped=(),
                 cleared=()):
        if not 8 <= fingers <= 14:
            raise ValueError('FINGERS must be 8 to 14')
        self.fingers = fingers
        self.dropped = drop_pairs(dropped)
        self.cleared = period_pairs(cleared, 'cleared')
        both = self.dropped & self.cleared
        if both:
            raise ValueError('periods both dropped and cleared: %s' % sorted(both))
        resets = [r for r, _ in self.cleared]
        if len(resets) != len(set(resets)):
            raise ValueError('a core reset can clear one waiting period only')
        self.drops_counted = set()
        self.options = options or Options()
        self.observer = observer
        self.engines = [Engine(e, fingers, self.options) for e in range(ENGINES)]
        self.bank = np.zeros((BANK_WORDS, 2 * ANTENNAS), dtype=np.int64)
        self.symbols = []
        self.dumps = {}
        self.pass_index = 0
        self.line = 0
        self.origin_line = 0
        # The power-on reset is not counted
        self.core_resets = -1
        self.last_due = None
        self.reset_core()

    # Resets and registers

    def reset_core(self):
        for resets, period in self.cleared:
            if resets == self.core_resets and period != self.last_due:
                raise ValueError('period %d after %d core resets cannot be cleared by the next '
                                 'core reset, because the last period due before it is %s'
                                 % (period, resets, self.last_due))
        for engine in self.engines:
            engine.reset()
        self.solve_reg = SOLVE_RESET
        self.waiting = True
        self.block = -1
        self.index = 0
        self.block_count = 0
        self.valid = set()
        self.cov = zero_covariance()
        self.core_resets += 1
        self.period_drops = 0
        self.last_due = None

    def write(self, addr, data):
        addr &= 0xFFF
        if addr >> 10 == 1:
            engine = (addr >> 8) & 3
            self.engines[engine].write(addr & 0xFF, data)
            if engine in self.dumps:
                self.dumps[engine].register(addr & 0xFF, data)
        elif addr == ADDR_SOLVE:
            self.solve_reg = data & SOLVE_MASK

    def read(self, addr):
        addr &= 0xFFF
        if addr >> 10 == 1:
            return self.engines[(addr >> 8) & 3].read(addr & 0xFF)
        if addr == ADDR_ID:
            return ID_VALUE | (self.fingers << 8)
        if addr == ADDR_SOLVE:
            return self.solve_reg
        if addr == ADDR_BLOCK_COUNT:
            return self.block_count
        if addr == ADDR_PERIOD_DROPS:
            return self.period_drops
        return 0

    # Samples and blocks

    def sample(self, components, strobe):
        if self.waiting:
            if not strobe:
                return
            self.waiting = False
            self.block = 0
            self.index = 0
            self.open(0)
        else:
            self.index += 1
            if self.index == BLOCK_LINES:
                self.block += 1
                self.index = 0
                self.open(self.block)
        self.bank[BLOCK_LINES * (self.block % BANK_BLOCKS) + self.index] = components
        if self.block < 1:
            return
        due = (self.core_resets, self.block - 1)
        if self.index == DUE_LINE:
            self.last_due = self.block - 1
            # A period still waiting as the next one falls due is dropped
            waiting = (self.core_resets, self.block - 2)
            if waiting in self.dropped:
                self.drops_counted.add(waiting)
                self.period_drops = min(self.period_drops + 1, DROP_COUNT_MAX)
        if self.index == PERIOD_LINE and due not in self.dropped and due not in self.cleared:
            self.period(self.block - 1)

    def open(self, block):
        self.block_count = block & 0xFFF
        if block == 0:
            self.origin_line = self.line
        for engine in self.engines:
            engine.strobe(block)
        for dump in self.dumps.values():
            dump.strobe(block)

    # Period and passes

    def period(self, m):
        for engine in self.engines:
            engine.open_block(m)
        self.valid.add(m)
        self.run_pass(m, False)
        self.run_pass(m, True)

    def run_pass(self, m, pass_b):
        desp_block, resp_block = (m - 1, m) if pass_b else (m, m - 2)
        desp_stage, resp_stage = (2, 1) if pass_b else (1, 2)
        desp_valid = desp_block in self.valid
        # Stage 2 of block m-2 ran in period m-1
        resp_valid = resp_block in self.valid and (pass_b or m - 1 in self.valid)
        load = self.solve_reg & 0x7FFF
        rshift = (self.solve_reg >> 16) & 0xF
        terms = broadcast_terms(solve(self.cov, load, rshift))
        xi, xq = inverse_from_terms(terms)

        # respread, drain and residual update
        drains = [engine.respread(resp_block, resp_stage) if resp_valid
                  else np.zeros((DRAIN_POSITIONS, 2 * ANTENNAS), dtype=np.int64)
                  for engine in self.engines]
        new_cov = zero_covariance()
        if resp_valid:
            total = sum(drains)
            update = np.stack([np.convolve(total[:, col], self.options.taps)
                               for col in range(2 * ANTENNAS)], axis=1)
            update = rnd(update, 8)
            base = BLOCK_LINES * (resp_block % BANK_BLOCKS)
            rows = (base + np.arange(-FILTER_REACH, DRAIN_POSITIONS + FILTER_REACH)) % BANK_WORDS
            self.bank[rows] = sat(self.bank[rows] - update, 8)
            new_cov = covariance(self.bank[(base + np.arange(0, BLOCK_LINES, 2)) % BANK_WORDS])

        # despread
        passed = []
        for engine in self.engines:
            w, source = engine.pass_weights(desp_block, desp_stage, xi, xq)
            ran = []
            produced = []
            if desp_valid:
                ran = engine.despread(desp_block, desp_stage, self.bank, w, source, produced)
            self.symbols += produced
            passed.append((engine, w, ran, produced))
        for engine, w, ran, produced in passed:
            if desp_valid:
                engine.end_of_pass(desp_block, ran, desp_stage)
            if engine.index in self.dumps:
                self.dumps[engine.index].record(self, m, pass_b, desp_valid, resp_valid,
                                                terms, drains[engine.index], w,
                                                desp_block, desp_stage, ran, produced)
        self.cov = new_cov
        if self.observer is not None:
            self.observer(self, m, pass_b, desp_block, resp_block, resp_valid)
        self.pass_index += 1

    # Whole case

    def run(self, lines, strobes, ops):
        """Run sample lines with register operations.

        ops is a list of [line, op, addr, data]; a read whose data is None
        gets the model's value, otherwise a mismatch is returned."""
        mismatches = []
        order = sorted(range(len(ops)), key=lambda n: ops[n][0])
        cursor = 0
        for n in range(len(lines)):
            self.line = n
            self.sample(lines[n], strobes[n])
            while cursor < len(order) and ops[order[cursor]][0] <= n:
                op = ops[order[cursor]]
                cursor += 1
                kind, addr, data = op[1], op[2], op[3]
                if kind == OP_WRITE:
                    self.write(addr, data)
                elif kind == OP_READ:
                    value = self.read(addr)
                    if data is None:
                        op[3] = value
                    elif data != value:
                        mismatches.append((op[0], addr, data, value))
                elif kind in (OP_RESET_CORE, OP_RESET_BOTH):
                    self.reset_core()
        missed = sorted(self.dropped - self.drops_counted)
        if missed:
            raise ValueError('dropped periods whose next period never fell due: %s'
                             % ', '.join('%d after %d core resets' % (m, r) for r, m in missed))
        unreset = sorted((r, m) for r, m in self.cleared if r >= self.core_resets)
        if unreset:
            raise ValueError('cleared periods that no core reset followed: %s'
                             % ', '.join('%d after %d core resets' % (m, r) for r, m in unreset))
        return mismatches

    def attach_dump(self, directory, engine=0):
        self.dumps[engine] = EngineDump(directory, engine, self.fingers)
        return self.dumps[engine]

    def close_dumps(self):
        for dump in self.dumps.values():
            dump.close()


# =============================================================================
# Engine dump
# =============================================================================


def words64(rows):
    """Rows of eight components to 64-bit sample words."""
    value = np.zeros(len(rows), dtype=np.uint64)
    for col in range(2 * ANTENNAS):
        value |= (rows[:, col].astype(np.int64) & 0xFF).astype(np.uint64) << np.uint64(8 * col)
    return value


def write_hex(path, values, digits):
    with open(path, 'w') as handle:
        handle.write(''.join('%0*x\n' % (digits, int(v)) for v in values))


EVENT_WRITE   = 1
EVENT_STROBE  = 2
EVENT_PASS    = 3
EVENT_INVERSE = 4
EVENT_WAIT    = 5


class EngineDump:
    """Engine-level vectors: events, residual images, drains and symbols."""

    def __init__(self, directory, engine, fingers):
        self.directory = directory
        self.engine = engine
        self.fingers = fingers
        self.events = []
        self.symbols = []
        self.passes = 0
        os.makedirs(directory, exist_ok=True)
        for name in os.listdir(directory):
            if name.endswith('.hex') or name.endswith('.txt'):
                os.remove(os.path.join(directory, name))

    def register(self, local, data):
        self.events.append((EVENT_WRITE << 124) | ((local & 0xFF) << 100)
                           | ((data & 0xFFFFFFFF) << 68))

    def strobe(self, block):
        self.events.append((EVENT_STROBE << 124) | ((block & 0xFFF) << 100))

    def record(self, receiver, m, pass_b, desp_valid, resp_valid, terms, drain, w,
               desp_block, desp_stage, ran, produced):
        k = self.passes
        self.passes += 1
        self.events.append((EVENT_PASS << 124) | ((m & 0xFFF) << 100) | (int(desp_valid) << 99)
                           | (int(resp_valid) << 98) | (int(pass_b) << 97))
        for index, term in enumerate(terms):
            self.events.append((EVENT_INVERSE << 124) | (index << 100) | ((term & 0xFFFF) << 84))
        self.events.append(EVENT_WAIT << 124)
        write_hex(os.path.join(self.directory, 'resid_%d.hex' % k), words64(receiver.bank), 16)
        write_hex(os.path.join(self.directory, 'drain_%d.hex' % k), words64(drain), 16)
        self.symbols += produced
        engine = receiver.engines[self.engine]
        lines = ['pass %d %s period %d despread block %d stage %d valid %d respread valid %d'
                 % (k, 'B' if pass_b else 'A', m, desp_block, desp_stage,
                    int(desp_valid), int(resp_valid)),
                 'inverse ' + ' '.join(str(t) for t in terms)]
        for f in range(self.fingers):
            lines.append('w f%-2d ' % f + ' '.join('(%d,%d)' % (w[f, a, 0], w[f, a, 1])
                                                   for a in range(ANTENNAS)))
        state = engine.blocks.get(desp_block)
        for u in ran:
            result = state.stage[desp_stage][u]
            for f in result.fingers:
                h = result.h[f]
                lines.append('h u%d f%-2d ' % (u, f) + ' '.join(
                    '(%d,%d)' % (h[a, 0], h[a, 1]) for a in range(ANTENNAS)))
            lines.append('c u%d %d zc %d' % (u, result.dpcch, result.zc))
            lines.append('z u%d ' % u + ' '.join(str(int(z)) for z in result.z))
            lines.append('a u%d ' % u + ''.join('+' if a > 0 else '-' for a in result.decisions))
        with open(os.path.join(self.directory, 'debug_%d.txt' % k), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

    def close(self):
        write_hex(os.path.join(self.directory, 'events.hex'), self.events, 32)
        write_hex(os.path.join(self.directory, 'symbols.hex'), self.symbols, 8)


def replay_engine(directory, engine_index, fingers=DEFAULT_FINGERS):
    """Run one engine from its own vectors alone; return the passes that differ."""
    engine = Engine(engine_index, fingers, Options())
    symbols = []
    differ = []
    k = 0
    for event in read_hex(os.path.join(directory, 'events.hex')):
        kind = event >> 124
        if kind == EVENT_WRITE:
            engine.write((event >> 100) & 0xFF, (event >> 68) & 0xFFFFFFFF)
        elif kind == EVENT_STROBE:
            engine.strobe((event >> 100) & 0xFFF)
        elif kind == EVENT_PASS:
            period = (event >> 100) & 0xFFF
            desp_valid = (event >> 99) & 1
            resp_valid = (event >> 98) & 1
            pass_b = (event >> 97) & 1
            terms = []
        elif kind == EVENT_INVERSE:
            terms.append(signed(event >> 84, 16))
        elif kind == EVENT_WAIT:
            bank = np.array([[signed(word >> (8 * col), 8) for col in range(2 * ANTENNAS)]
                             for word in read_hex(os.path.join(directory, 'resid_%d.hex' % k))],
                            dtype=np.int64)
            if not pass_b:
                engine.open_block(period)
            desp_block, resp_block = (period - 1, period) if pass_b else (period, period - 2)
            desp_stage, resp_stage = (2, 1) if pass_b else (1, 2)
            drain = (engine.respread(resp_block, resp_stage) if resp_valid
                     else np.zeros((DRAIN_POSITIONS, 2 * ANTENNAS), dtype=np.int64))
            expected = read_hex(os.path.join(directory, 'drain_%d.hex' % k))
            xi, xq = inverse_from_terms(terms)
            w, source = engine.pass_weights(desp_block, desp_stage, xi, xq)
            if desp_valid:
                ran = engine.despread(desp_block, desp_stage, bank, w, source, symbols)
                engine.end_of_pass(desp_block, ran, desp_stage)
            if [int(v) for v in words64(drain)] != expected:
                differ.append(k)
            k += 1
    if symbols != read_hex(os.path.join(directory, 'symbols.hex')):
        differ.append('symbols')
    return differ


# =============================================================================
# Case files
# =============================================================================


def read_hex(path):
    with open(path) as handle:
        return [int(line.split('//')[0], 16) for line in handle if line.split('//')[0].strip()]


def load_case(directory):
    params = read_hex(os.path.join(directory, 'params.hex'))
    samples = read_hex(os.path.join(directory, 'samples.hex'))
    regs = read_hex(os.path.join(directory, 'regs.hex'))
    expected = read_hex(os.path.join(directory, 'symbols.hex'))
    lines = np.zeros((len(samples), 2 * ANTENNAS), dtype=np.int64)
    strobes = np.zeros(len(samples), dtype=bool)
    for n, value in enumerate(samples):
        strobes[n] = bool((value >> 64) & 1)
        for col in range(2 * ANTENNAS):
            lines[n, col] = signed(value >> (8 * col), 8)
    ops = [[v >> 48, (v >> 44) & 0xF, (v >> 32) & 0xFFF, v & 0xFFFFFFFF] for v in regs]
    return params, lines, strobes, ops, expected


def per_user(words):
    queues = {}
    for word in words:
        queues.setdefault((word >> 21) & 0xF, []).append(word)
    return queues


def main():
    parser = argparse.ArgumentParser(description='Run the reference model on a case folder.')
    parser.add_argument('case', help='folder with params.hex, samples.hex, regs.hex, symbols.hex')
    parser.add_argument('--fingers', type=int, default=DEFAULT_FINGERS)
    parser.add_argument('--dump', metavar='DIR', help='write engine vectors to DIR/engine<e>')
    parser.add_argument('--engine', type=int, action='append',
                        help='engine to dump (repeatable, default 0)')
    args = parser.parse_args()

    params, lines, strobes, ops, expected = load_case(args.case)
    receiver = Receiver(args.fingers)
    if args.dump:
        for engine in args.engine or [0]:
            receiver.attach_dump(os.path.join(args.dump, 'engine%d' % engine), engine)
    mismatches = receiver.run(lines, strobes, ops)
    receiver.close_dumps()

    status = 0
    for line, addr, want, got in mismatches:
        print('read mismatch at line %d address 0x%03x: file 0x%08x model 0x%08x'
              % (line, addr, want, got))
        status = 1
    if per_user(receiver.symbols) != per_user(expected):
        print('symbols differ from %s/symbols.hex' % args.case)
        status = 1
    print('%s: %d symbols, %d passes, %s' % (args.case, len(receiver.symbols),
                                               receiver.pass_index,
                                               'match' if status == 0 else 'MISMATCH'))
    return status


if __name__ == '__main__':
    sys.exit(main())
