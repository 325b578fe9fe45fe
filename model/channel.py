# =============================================================================
# channel.py
# Scenario, uplink transmitter and antenna samples
# =============================================================================

import math

import numpy as np

import eddy_model as em

# =============================================================================
# Constants
# =============================================================================

ROLLOFF        = 0.22
PULSE_SPAN     = 64          # half-chips each side of the pulse peak
OP_SPACING     = 3           # sample lines between register operations
COMMIT_GUARD   = 66          # lines from a commit to the strobe it targets
RESET_GUARD    = 64          # lines between a reset and other operations
DEFAULT_MASK   = 0x03F       # slot format 0: pilots 0-5, TFCI 6-7, TPC 8-9
DEFAULT_PILOTS = 0x3FF


def raised_cosine(t, rolloff=ROLLOFF):
    """Raised-cosine pulse at t chips."""
    t = np.asarray(t, dtype=float)
    out = np.sinc(t) * np.cos(math.pi * rolloff * t)
    denominator = 1.0 - (2.0 * rolloff * t) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    limit = (math.pi / 4.0) * np.sinc(1.0 / (2.0 * rolloff))
    return np.where(singular, limit, out / safe)


PULSE = raised_cosine(np.arange(-PULSE_SPAN, PULSE_SPAN + 1) / 2.0)

# =============================================================================
# Scenario objects
# =============================================================================


class Path:
    """One propagation path: delay in half-chips, gain per antenna."""

    def __init__(self, delay, gains):
        if not 0 <= delay <= 255:
            raise ValueError('path delay out of range')
        self.delay = delay
        self.gains = np.asarray(gains, dtype=complex)


class Segment:
    """Transmit and receive settings of one user from one stream block on."""

    def __init__(self, start, enable=True, sf=64, code=0, beta=32, frame=None,
                 paths=(), pilot_mask=DEFAULT_MASK, pilot_values=DEFAULT_PILOTS,
                 zshift=None, fingers=None, dpcch=None, data=None):
        self.start = start
        self.enable = enable
        self.sf = sf
        self.code = code
        self.beta = beta
        self.frame = start if frame is None else frame
        self.paths = list(paths)
        self.pilot_mask = pilot_mask
        self.pilot_values = pilot_values
        self.zshift = zshift
        self.fingers = fingers
        self.dpcch = dict(dpcch or {})
        self.data = data

    @property
    def sf_code(self):
        return int(round(math.log2(self.sf // 8)))


class User:
    def __init__(self, engine, local):
        self.engine = engine
        self.local = local
        self.segments = []

    def segment_at(self, block):
        current = None
        for segment in self.segments:
            if segment.start <= block:
                current = segment
        return current


def default_zshift(sf):
    return min(15, 2 + int(round(math.log2(sf // 8))))


def random_gains(rng, amplitude, antennas=em.ANTENNAS):
    phase = rng.uniform(0, 2 * math.pi, antennas)
    level = amplitude * rng.uniform(0.6, 1.2, antennas)
    return level * np.exp(1j * phase)


# =============================================================================
# Scenario
# =============================================================================


class Scenario:
    """Users, channel, noise and register operations of one case."""

    def __init__(self, name, blocks, fingers=em.DEFAULT_FINGERS, noise_power=0.0, seed=1):
        self.name = name
        self.blocks = blocks
        self.fingers = fingers
        self.noise_power = noise_power
        self.seed = seed
        self.users = {}
        self.ops = []
        self.groups = {}
        self.early = set()
        self.resets = []
        self.ready_pattern = 0
        self.ready_low = 0
        self.ready_start = 0
        self.period_bound = 8192
        self.overload_block = None
        self.drops = None

    @property
    def lines(self):
        return self.blocks * em.BLOCK_LINES

    # Receiver block count of a stream block, after the last core reset

    def rx_block(self, block):
        origin = 0
        for line, kind in self.resets:
            if kind in (em.OP_RESET_CORE, em.OP_RESET_BOTH) and line < block * em.BLOCK_LINES:
                origin = line // em.BLOCK_LINES + 1
        return block - origin

    # Users and configuration changes

    def user(self, engine, local, block, **settings):
        if not 0 <= local < self.fingers // 4:
            raise ValueError('%s: engine %d has no local user %d at %d fingers'
                             % (self.name, engine, local, self.fingers))
        if any(not 0 <= f < self.fingers for f in settings.get('fingers') or ()):
            raise ValueError('%s: finger out of range at %d fingers' % (self.name, self.fingers))
        key = (engine, local)
        if key not in self.users:
            self.users[key] = User(engine, local)
        segment = Segment(block, **settings)
        self.users[key].segments.append(segment)
        self.groups.setdefault(block, []).append((key, segment))
        return segment

    def place_early(self, block):
        """Put the writes of a change right after the strobe before it."""
        self.early.add(block)

    def disable(self, engine, local, block):
        return self.user(engine, local, block, enable=False)

    def finger_writes(self, engine, block):
        """FINGER_f values of an engine for the users in force at a block."""
        values = {}
        for (e, local), user in self.users.items():
            if e != engine:
                continue
            segment = user.segment_at(block)
            if segment is None:
                continue
            fingers = segment.fingers
            if fingers is None:
                fingers = list(range(4 * local, 4 * local + 4))
            for n, f in enumerate(fingers):
                if n < len(segment.paths) and segment.enable:
                    values[f] = segment.paths[n].delay | (local << 8) | (1 << 15)
                else:
                    values.setdefault(f, (local << 8))
        return values

    def user_writes(self, segment, local):
        base = em.LOCAL_USER + 4 * local
        if not segment.enable:
            return [(base, 0)]
        zshift = default_zshift(segment.sf) if segment.zshift is None else segment.zshift
        ctrl = (segment.sf_code | (zshift << 4) | (segment.beta << 8) | (1 << 31))
        pilot = segment.pilot_mask | (segment.pilot_values << 16)
        frame = self.rx_block(segment.frame) & 0xFFF
        return [(base, ctrl), (base + 1, segment.code), (base + 2, pilot), (base + 3, frame)]

    # Register operations

    def op(self, line, kind, addr=0, data=0):
        self.ops.append([line, kind, addr, data])

    def write(self, line, addr, data):
        self.op(line, em.OP_WRITE, addr, data)

    def read(self, line, addr, expect=None):
        self.op(line, em.OP_READ, addr, expect)

    def reset(self, line, kind, length):
        self.resets.append((line, kind))
        self.op(line, kind, 0, length)

    def schedule(self):
        """Register writes and commits for every configuration change.

        Each change's writes end in a commit 66 lines before the strobe
        of its block, so no strobe falls within 64 lines after it."""
        previous = {}
        last_block = None
        for block in sorted(self.groups):
            if last_block is not None and self.rx_block(block) != self.rx_block(last_block) + (block - last_block):
                previous = {}
            last_block = block
            per_engine = {}
            changed_fingers = {}
            for key, segment in self.groups[block]:
                engine, local = key
                per_engine.setdefault(engine, []).extend(self.user_writes(segment, local))
                old = previous.get(engine, {})
                new = self.finger_writes(engine, block)
                for f, value in sorted(new.items()):
                    if old.get(f) != value:
                        changed_fingers.setdefault(engine, {})[f] = value
            for engine, fingers in changed_fingers.items():
                per_engine.setdefault(engine, []).extend(sorted(fingers.items()))
            for engine in per_engine:
                previous[engine] = self.finger_writes(engine, block)
            sequence = []
            for engine in sorted(per_engine):
                for local, value in per_engine[engine]:
                    sequence.append((em.engine_address(engine, local), value))
                sequence.append((em.engine_address(engine, em.LOCAL_COMMIT), 0))
            last = block * em.BLOCK_LINES - COMMIT_GUARD
            first = last - OP_SPACING * (len(sequence) - 1)
            if block in self.early:
                first = (block - 1) * em.BLOCK_LINES + 32
                if first + OP_SPACING * (len(sequence) - 1) > last:
                    raise ValueError('%s: early change at block %d too long' % (self.name, block))
            if first <= (block - 1) * em.BLOCK_LINES or first < 1:
                raise ValueError('%s: change at block %d does not fit in one block'
                                 % (self.name, block))
            for n, (addr, value) in enumerate(sequence):
                self.write(first + OP_SPACING * n, addr, value)

    def check_program(self):
        """Timing rules of the register program."""
        ops = sorted(self.ops, key=lambda op: op[0])
        strobes = range(0, self.lines, em.BLOCK_LINES)
        for n, (line, kind, addr, data) in enumerate(ops):
            if kind == em.OP_WRITE and addr & 0xCFF == 0x480:
                for strobe in strobes:
                    if line <= strobe <= line + 64:
                        raise ValueError('%s: strobe %d within 64 lines of commit at %d'
                                         % (self.name, strobe, line))
            if kind in (em.OP_RESET_CORE, em.OP_RESET_CFG, em.OP_RESET_BOTH):
                for other in ops:
                    if other is ops[n] or other[0] == line:
                        continue
                    if abs(other[0] - line) < RESET_GUARD:
                        raise ValueError('%s: operation at %d within 64 lines of reset at %d'
                                         % (self.name, other[0], line))
        for before, after in zip(ops, ops[1:]):
            if 0 < after[0] - before[0] < OP_SPACING:
                raise ValueError('%s: operations at %d and %d too close'
                                 % (self.name, before[0], after[0]))
        return sorted(self.ops, key=lambda op: op[0])

    # Transmitter

    def transmit(self, rng):
        """Chip streams per user and the transmitted bits."""
        chips_total = self.blocks * em.CHIPS
        streams = {}
        truth = {}
        # First blocks after core resets, from which the receiver holds every user idle
        origins = {line // em.BLOCK_LINES + 1 for line, kind in self.resets
                   if kind in (em.OP_RESET_CORE, em.OP_RESET_BOTH)}
        for key, user in sorted(self.users.items()):
            running = False
            received = False
            frame_block = 0
            frame_code = 0
            per_segment = {}
            for block in range(self.blocks):
                segment = user.segment_at(block)
                if block in origins:
                    received = False
                if segment is None or not segment.enable:
                    running = received = False
                    continue
                if block == segment.frame:
                    # The receiver steps a running user past USER_FRAME_u, so
                    # its frame moves only after a block with the user disabled
                    if received and frame_block != em.FRAME_BLOCKS - 1:
                        raise ValueError('%s: engine %d user %d gets a frame start at block %d '
                                         'while it runs, at frame block %d'
                                         % (self.name, key[0], key[1], block, frame_block + 1))
                    running, frame_block, frame_code = True, 0, segment.code
                    received = True
                elif running:
                    frame_block += 1
                    if frame_block == em.FRAME_BLOCKS:
                        frame_block, frame_code = 0, segment.code
                else:
                    continue
                count = em.CHIPS // segment.sf
                if segment.data is not None:
                    bits = np.asarray(segment.data(block, count))
                else:
                    bits = rng.choice([-1, 1], count)
                symbol = frame_block % em.SLOT_SYMBOLS
                if (segment.pilot_mask >> symbol) & 1:
                    dpcch = 1 if (segment.pilot_values >> symbol) & 1 else -1
                else:
                    dpcch = segment.dpcch.get(frame_block, int(rng.choice([-1, 1])))
                s1, s2 = em.code_chips(frame_code)
                start = em.CHIPS * frame_block
                code = s1[start:start + em.CHIPS] + 1j * s2[start:start + em.CHIPS]
                level = (segment.beta / 32.0) * np.repeat(bits, segment.sf) * em.DPDCH_CHIPS
                chips = (level + 1j * dpcch) * code
                if id(segment) not in per_segment:
                    per_segment[id(segment)] = (segment, np.zeros(chips_total, dtype=complex))
                per_segment[id(segment)][1][block * em.CHIPS:(block + 1) * em.CHIPS] = chips
                truth[(key, block)] = {'bits': bits, 'dpcch': dpcch, 'sf': segment.sf,
                                       'frame_block': frame_block, 'segment': segment}
            streams[key] = list(per_segment.values())
        return streams, truth

    def samples(self):
        """Quantized antenna samples, strobes and transmitted bits."""
        rng = np.random.default_rng(self.seed)
        streams, truth = self.transmit(rng)
        lines = self.lines
        received = np.zeros((lines, em.ANTENNAS), dtype=complex)
        for key in sorted(streams):
            for segment, chips in streams[key]:
                upsampled = np.zeros(lines, dtype=complex)
                upsampled[0::2] = chips
                shaped = np.convolve(upsampled, PULSE)[PULSE_SPAN:PULSE_SPAN + lines]
                for path in segment.paths:
                    delayed = np.zeros(lines, dtype=complex)
                    delayed[path.delay:] = shaped[:lines - path.delay]
                    received += delayed[:, None] * path.gains[None, :]
        if self.noise_power > 0:
            sigma = math.sqrt(self.noise_power / 2.0)
            received += sigma * (rng.standard_normal((lines, em.ANTENNAS))
                                 + 1j * rng.standard_normal((lines, em.ANTENNAS)))
        components = np.zeros((lines, 2 * em.ANTENNAS), dtype=np.int64)
        components[:, 0::2] = np.clip(np.rint(received.real), -128, 127)
        components[:, 1::2] = np.clip(np.rint(received.imag), -128, 127)
        strobes = np.zeros(lines, dtype=bool)
        strobes[0::em.BLOCK_LINES] = True
        return components, strobes, truth, received
