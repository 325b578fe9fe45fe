#!/usr/bin/env python3
# =============================================================================
# review.py
# Design-review demonstrations run on the reference model
# =============================================================================

import os
import sys

os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel as ch     # noqa: E402
import eddy_model as em  # noqa: E402
import gen_cases as gc   # noqa: E402

# =============================================================================
# Bounds
# =============================================================================

R1_MIN_GAIN_DB        = 10.0
R3_MAX_DRIFT_DB       = 0.5
ADDBACK_RATIO         = (0.8, 1.25)
MEASURE_FROM          = 16          # residual window inside a block, in half-chips
MEASURE_TO            = 496

# =============================================================================
# Recorded run
# =============================================================================


class Trace:
    """A scenario run with every stage and residual recorded."""

    def __init__(self, sc, options=None):
        self.sc = sc
        self.ops = [list(op) for op in sc.check_program()]
        self.components, self.strobes, self.truth, self.received = sc.samples()
        self.stages = []
        self.cancel = {}
        self.cfg = {}
        self.receiver = em.Receiver(sc.fingers, options, observer=self.observe)
        self.receiver.run(self.components, self.strobes, self.ops)

    def stream_block(self, receiver, block):
        return receiver.origin_line // em.BLOCK_LINES + block

    def observe(self, receiver, m, pass_b, desp_block, resp_block, resp_valid):
        stage = 2 if pass_b else 1
        if desp_block in receiver.valid:
            for engine in receiver.engines:
                state = engine.blocks.get(desp_block)
                if state is None:
                    continue
                stream = self.stream_block(receiver, desp_block)
                if stage == 1:
                    self.cfg[(engine.index, stream)] = state.cfg
                for u, result in state.stage[stage].items():
                    truth = self.truth.get(((engine.index, u), stream))
                    self.stages.append({
                        'engine': engine.index, 'user': u, 'block': desp_block,
                        'stream': stream, 'stage': stage, 'warm': state.warm[u],
                        'epoch': state.epoch[u], 'sf': state.cfg.sf[u],
                        'result': result, 'truth': truth})
        if resp_valid:
            stream = self.stream_block(receiver, resp_block)
            rows = stream * em.BLOCK_LINES + np.arange(MEASURE_FROM, MEASURE_TO)
            base = em.BLOCK_LINES * (resp_block % em.BANK_BLOCKS)
            residual = receiver.bank[(base + np.arange(MEASURE_FROM, MEASURE_TO)) % em.BANK_WORDS]
            before = float((self.components[rows].astype(float) ** 2).sum())
            after = float((residual.astype(float) ** 2).sum())
            if before > 0:
                self.cancel[(stream, 1 if pass_b else 2)] = 10 * np.log10(before / max(after, 1.0))

    def select(self, stage=None, warm=True, **match):
        out = []
        for record in self.stages:
            if stage is not None and record['stage'] != stage:
                continue
            if warm and not record['warm']:
                continue
            if any(record[key] != value for key, value in match.items()):
                continue
            out.append(record)
        return out


def settled(trace, stage):
    """Cancellation of blocks whose previous block was cancelled too."""
    first = min(segment.start for user in trace.sc.users.values() for segment in user.segments)
    return {block: db for (block, kind), db in trace.cancel.items()
            if kind == stage and block >= first + 2}


def errors(record):
    truth = record['truth']
    if truth is None or len(truth['bits']) != len(record['result'].decisions):
        return len(record['result'].decisions), len(record['result'].decisions)
    return int((record['result'].decisions != truth['bits']).sum()), len(truth['bits'])


def ser(records):
    wrong = total = 0
    for record in records:
        e, n = errors(record)
        wrong += e
        total += n
    return wrong / max(total, 1), wrong, total


def mixed(record):
    """Weights that came from an estimate of another configuration."""
    return sum(1 for source in record['result'].source.values()
               if source is not None and source[1] != record['epoch'])


def soft_of(trace, engine, user, block):
    words = [w for w in trace.receiver.symbols
             if (w >> 21) & 0xF == 4 * engine + user and w >> 25 == block & 0x7F]
    return words


# =============================================================================
# Demonstrations
# =============================================================================

RESULTS = []


def report(name, passed, text):
    RESULTS.append((name, passed))
    print('%-10s %s  %s' % (name, 'pass' if passed else 'FAIL', text))


def r1_cancellation(taps):
    """Stage-1 cancellation of two users of opposite delay parity."""
    sc = ch.Scenario('r1', blocks=7, noise_power=0.0, seed=107)
    gc.r1_users(sc, np.random.default_rng(7))
    sc.schedule()
    trace = Trace(sc, em.Options(taps=taps))
    return float(np.mean(list(settled(trace, 1).values())))


def r1_parity(fixed=None, reference=em.EVEN_TAPS):
    with_taps = r1_cancellation(fixed)
    without = r1_cancellation(reference)
    gain = with_taps - without
    passed = gain >= R1_MIN_GAIN_DB
    report('R1', passed,
           'stage-1 cancellation %.1f dB with opposite-phase taps, %.1f dB without, '
           'gain %.1f dB (bound %.0f dB)' % (with_taps, without, gain, R1_MIN_GAIN_DB))
    return passed


def r2_sf8():
    sc = ch.Scenario('r2', blocks=10, noise_power=4.0, seed=111)
    table = [(e, u, 8, d) for e, u, _, d in gc.WORKLOAD]
    gc.workload_users(sc, np.random.default_rng(11), start=1, table=table)
    sc.schedule()
    trace = Trace(sc)
    first = ser(trace.select(stage=1))
    second = ser(trace.select(stage=2))
    cancel = float(np.mean(list(settled(trace, 1).values())))
    report('R2', second[0] <= first[0],
           '%d users at SF 8, the full sustained load: stage-1 SER %.4f (%d/%d), '
           'stage-2 SER %.4f (%d/%d), stage-1 cancellation %.1f dB'
           % (len(table), first[0], first[1], first[2], second[0], second[1], second[2],
              cancel))


def r3_single():
    sc = gc.r3_single()
    sc.blocks = 9
    trace = Trace(sc)
    first = {r['block']: r for r in trace.select(stage=1)}
    second = {r['block']: r for r in trace.select(stage=2)}
    same = all(np.array_equal(first[b]['result'].decisions, second[b]['result'].decisions)
               for b in second)
    after_1 = settled(trace, 1)
    after_2 = settled(trace, 2)
    drift = max(after_1[b] - after_2[b] for b in after_2)
    passed = same and drift <= R3_MAX_DRIFT_DB
    report('R3', passed,
           '%d blocks, stage-2 decisions %s stage 1, cancellation after stage 1 %.1f dB, '
           'after stage 2 %.1f dB, largest loss in stage 2 %.2f dB (bound %.1f dB)'
           % (len(second), 'equal' if same else 'DIFFER FROM',
              np.mean([after_1[b] for b in after_2]), np.mean(list(after_2.values())),
              max(drift, 0.0), R3_MAX_DRIFT_DB))


def r4_delays():
    trace = Trace(gc.r4_delays())
    rate, wrong, total = ser(trace.select(stage=2))
    silent = 0
    for record in trace.select():
        for f in record['result'].fingers:
            if not record['result'].h[f].any():
                silent += 1
    report('R4', wrong == 0 and silent == 0 and total > 0,
           'fingers at delays 0 and 255: %d of %d stage-2 symbols wrong, %d zero estimates'
           % (wrong, total, silent))


def r5_slot():
    trace = Trace(gc.r5_slot())
    dpcch_wrong = 0
    decided = {1: 0, -1: 0}
    flips = 0
    previous = {}
    for record in sorted(trace.select(), key=lambda r: (r['engine'], r['user'], r['block'], r['stage'])):
        truth = record['truth']
        result = record['result']
        symbol = truth['frame_block'] % em.SLOT_SYMBOLS
        segment = truth['segment']
        if not (segment.pilot_mask >> symbol) & 1:
            decided[truth['dpcch']] += 1
            dpcch_wrong += result.dpcch != truth['dpcch']
        key = (record['engine'], record['user'])
        for f in result.fingers:
            h = result.h[f].astype(float)
            if (key, f) in previous:
                old = previous[(key, f)]
                if (h[:, 0] * old[:, 0] + h[:, 1] * old[:, 1]).sum() <= 0:
                    flips += 1
            previous[(key, f)] = h
    rate, wrong, total = ser(trace.select(stage=2))
    passed = dpcch_wrong == 0 and flips == 0 and wrong == 0 and decided[1] and decided[-1]
    report('R5', passed,
           'decided DPCCH symbols +1: %d, -1: %d, wrong %d; estimate sign flips %d; '
           'stage-2 symbols wrong %d/%d' % (decided[1], decided[-1], dpcch_wrong, flips,
                                            wrong, total))


def r6_config():
    lines = []
    verdict = True
    spec_mixes = []
    for rule in ('latest', 'block'):
        trace = Trace(gc.config(), em.Options(estimate_rule=rule))
        mixes = [r for r in trace.select() if mixed(r)]
        blind = [r for r in trace.select(stage=2)
                 if all(source is None for source in r['result'].source.values())]
        rate, wrong, total = ser(trace.select(stage=2))
        count_bad = 0
        for record in trace.select(stage=2):
            words = soft_of(trace, record['engine'], record['user'], record['block'])
            if len(words) != em.CHIPS // record['truth']['sf']:
                count_bad += 1
        lines.append('%s rule: %d stages use an estimate of another configuration, '
                     '%d stage-2 blocks have no estimate (z = 0), %d/%d stage-2 symbols wrong, '
                     '%d blocks with a wrong symbol count'
                     % (rule, len(mixes), len(blind), wrong, total, count_bad))
        if rule == 'latest':
            fault_shown = bool(mixes or blind)
        else:
            verdict = not mixes and not blind and wrong == 0 and count_bad == 0
            spec_mixes = sorted({(r['engine'], r['user'], r['block'], r['stage'])
                                 for r in mixes + blind})
    # The fault must show under the old rule, and the fix must clear it
    report('R6', verdict and fault_shown, lines[1])
    print('%-10s       without the fix, %s' % ('', lines[0]))
    if spec_mixes:
        print('%-10s       affected stages (engine, user, block, stage): %s'
              % ('', ', '.join('(%d,%d,%d,%d)' % m for m in spec_mixes)))


def r7_reset():
    lines = []
    passed = True
    for name in ('reset_core', 'reset_min'):
        sc = gc.CASES[name]()
        trace = Trace(sc)
        resets = [line for line, kind in sc.resets if kind in (em.OP_RESET_CORE, em.OP_RESET_BOTH)]
        last = max(resets)
        origin = last // em.BLOCK_LINES + 1
        outputs = sorted({r['stream'] for r in trace.select(stage=2) if r['stream'] >= origin})
        first = outputs[0] - origin if outputs else None
        frames = {segment.frame - origin for user in sc.users.values()
                  for segment in user.segments if segment.start >= origin}
        after = [r for r in trace.select(stage=2) if r['stream'] >= origin]
        rate, wrong, total = ser(after)
        ok = first is not None and frames == {first - 1} and wrong == 0
        passed = passed and ok
        lines.append('%s: first block after the last reset %s, FRAME %s, %d/%d symbols wrong'
                     % (name, first, sorted(frames), wrong, total))
    report('R7', passed, lines[0])
    for line in lines[1:]:
        print('%-10s       %s' % ('', line))


def commit_block10():
    sc = gc.config(blocks=15)
    trace = Trace(sc)
    engine, user = 0, 1
    commits = [op[0] for op in sc.ops
               if op[1] == em.OP_WRITE and op[2] == em.engine_address(engine, em.LOCAL_COMMIT)]
    commit = [line for line in commits if line // em.BLOCK_LINES == 10]
    sf10 = trace.cfg[(engine, 10)].sf[user]
    sf11 = trace.cfg[(engine, 11)].sf[user]
    counts = {b: len(soft_of(trace, engine, user, b)) for b in (9, 10, 11, 12)}
    passed = bool(commit) and sf10 == 64 and sf11 == 8 and counts[10] == 4 and counts[12] == 32
    report('COMMIT', passed,
           'commit at line %s (block 10), SF of block 10 %d, block 11 %d; symbols of blocks '
           '9-12: %s' % (commit[0] if commit else '-', sf10, sf11,
                         ' '.join(str(counts[b]) for b in (9, 10, 11, 12))))


def weak_finger():
    ratios = {}
    for mode in ('rounded', 'exact'):
        sc = ch.Scenario('weak', blocks=6, noise_power=0.0, seed=112)
        sc.user(0, 0, 1, sf=256, code=4660, beta=1,
                paths=[ch.Path(30, [12.8, 12.8, 12.8, 12.8])])
        sc.schedule()
        trace = Trace(sc, em.Options(addback=mode))
        first = {r['block']: r['result'] for r in trace.select(stage=1)}
        values = []
        for record in trace.select(stage=2):
            f = record['result'].fingers[0]
            yd1 = np.abs(first[record['block']].yd[f][0]).sum()
            yd2 = np.abs(record['result'].yd[f][0]).sum()
            values.append(yd2 / max(yd1, 1))
        ratios[mode] = float(np.mean(values))
        gain = first[max(first)].gain[first[max(first)].fingers[0]]
    passed = ADDBACK_RATIO[0] <= ratios['rounded'] <= ADDBACK_RATIO[1]
    report('ADDBACK', passed,
           'weak finger, h x beta = 0.4 LSB (respread gain %d): stage-2 over stage-1 DPDCH sum '
           '%.2f with the respread amplitude, %.2f with the unrounded one'
           % (int(np.abs(gain).max()), ratios['rounded'], ratios['exact']))


def main():
    for demonstration in (r1_parity, r2_sf8, r3_single, r4_delays, r5_slot, r6_config,
                          r7_reset, commit_block10, weak_finger):
        demonstration()
    failed = [name for name, passed in RESULTS if not passed]
    print('%d passed, %d failed' % (len(RESULTS) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
