#!/usr/bin/env python3
# =============================================================================
# overload_replay.py
# Holds an overload run's symbols and drops to the model
# =============================================================================
"""Hold the symbol words of an overload run to the reference model.

The run file lists what the run did, one event a line in the order in which
it happened. Numbers are decimal, and blank lines are ignored.

  drop M              period M was dropped
  symbol 0xXXXXXXXX   a word left the symbol port, eight hex digits
  reset [CYCLE]       a core reset of the case's register program
  due M CYCLE         period M fell due
  start M CYCLE       pass A of period M started
  end M CYCLE         pass B of period M ended

Period and block numbers restart at 0 after every core reset, so every line
belongs to the part of the run after the resets listed before it. The
power-on reset is not listed. The model runs the case with the dropped
periods, and every word sent must equal the model's, in order for each user.
A word of block M-1 or M of a dropped period M fails on its own.

The timing lines are optional. When any is present, period M must be
dropped exactly when it has not started by the cycle in which period M+1
falls due. A start in that cycle belongs to period M+1, which then starts in
place of M. No period may start before it falls due or before the period
before it has ended, and two periods in a row are never dropped. A reset
with a cycle clears the period that waits then, which the model does not
run either, and cuts the one that runs. The words of a cut period's pass B
may stop early for each user, but those sent must be the model's first.
Any line that does not parse fails the check.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import eddy_model as em  # noqa: E402

TIMING = ('due', 'start', 'end')
NUMBER = re.compile(r'[0-9]+\Z')
WORD = re.compile(r'0x[0-9a-fA-F]{8}\Z')
SHOWN = 10


class Run:
    """The events of one run file, split at its core resets."""

    def __init__(self):
        self.resets = []
        self.drops = []
        self.symbols = []
        self.timing = {}
        self.errors = []

    @property
    def segment(self):
        return len(self.resets)

    def times(self, segment, kind):
        return self.timing.get((segment, kind), {})

    def has_timing(self):
        return bool(self.timing)


def parse(lines):
    run = Run()
    for number, text in enumerate(lines, 1):
        fields = text.split()
        if not fields:
            continue
        kind, values = fields[0], fields[1:]
        numbers = all(NUMBER.match(v) for v in values)
        if kind == 'drop' and len(values) == 1 and numbers:
            period = int(values[0])
            if (run.segment, period) in run.drops:
                run.errors.append('line %d: period %d dropped twice' % (number, period))
            run.drops.append((run.segment, period))
        elif kind == 'symbol' and len(values) == 1 and WORD.match(values[0]):
            run.symbols.append((run.segment, int(values[0], 16)))
        elif kind == 'reset' and len(values) <= 1 and numbers:
            run.resets.append(int(values[0]) if values else None)
        elif kind in TIMING and len(values) == 2 and numbers:
            period, cycle = int(values[0]), int(values[1])
            times = run.timing.setdefault((run.segment, kind), {})
            if period in times:
                run.errors.append('line %d: second %s line of period %d' % (number, kind, period))
            times[period] = cycle
        else:
            run.errors.append('line %d does not parse: %r' % (number, text.rstrip('\n')))
    return run


def read_run(path):
    with open(path) as handle:
        return parse(handle)


def where(segment):
    return 'after %d core resets' % segment


# =============================================================================
# Drop rule
# =============================================================================


def check_drops(run, timing_required=False):
    failures = []
    drops = set(run.drops)
    for segment, period in sorted(drops):
        if period == 0:
            failures.append('period 0 %s dropped, but it never waits' % where(segment))
        if (segment, period + 1) in drops:
            failures.append('periods %d and %d %s both dropped' % (period, period + 1, where(segment)))

    if not run.has_timing():
        if timing_required:
            failures.append('no due, start or end line in the run')
        return failures

    for segment in range(run.segment + 1):
        due = run.times(segment, 'due')
        start = run.times(segment, 'start')
        end = run.times(segment, 'end')
        dropped = {period for s, period in drops if s == segment}
        label = where(segment)

        for period in sorted(due):
            if period + 1 not in due:
                continue
            cycle = due[period + 1]
            started = period in start and start[period] < cycle
            if started and period in dropped:
                failures.append('period %d %s started at %d, before period %d fell due at %d, '
                                'but was dropped' % (period, label, start[period], period + 1, cycle))
            if not started and period not in dropped:
                failures.append('period %d %s had not started when period %d fell due at %d, '
                                'but was not dropped' % (period, label, period + 1, cycle))
        for period in sorted(dropped):
            if period + 1 not in due:
                failures.append('dropped period %d %s has no due line of period %d'
                                % (period, label, period + 1))
            if period in start:
                failures.append('dropped period %d %s started at %d' % (period, label, start[period]))

        previous = None
        for period, cycle in sorted(start.items()):
            if period not in due:
                failures.append('period %d %s started at %d without a due line' % (period, label, cycle))
            elif cycle < due[period]:
                failures.append('period %d %s started at %d before it fell due at %d'
                                % (period, label, cycle, due[period]))
            if previous is not None and end.get(previous, cycle + 1) > cycle:
                failures.append('period %d %s started at %d before period %d ended'
                                % (period, label, cycle, previous))
            previous = period
        for period in sorted(set(end) - set(start)):
            failures.append('period %d %s ended without a start line' % (period, label))

        cleared, cut = at_reset(run, segment)
        if len(cleared) > 1:
            failures.append('periods %s %s all wait at the core reset, but only one can'
                            % (' '.join(map(str, cleared)), label))
        if len(cut) > 1:
            failures.append('periods %s %s all run at the core reset, but only one can'
                            % (' '.join(map(str, cut)), label))
    return failures


def at_reset(run, segment):
    """Periods that wait and periods that run when the core reset ending a segment comes."""
    if segment >= len(run.resets) or run.resets[segment] is None:
        return [], []
    cycle = run.resets[segment]
    due = run.times(segment, 'due')
    start = run.times(segment, 'start')
    end = run.times(segment, 'end')
    dropped = {period for s, period in run.drops if s == segment}
    cleared = [period for period, fell_due in sorted(due.items())
               if fell_due <= cycle and period not in start and period not in dropped]
    cut = [period for period, began in sorted(start.items())
           if began <= cycle and end.get(period, cycle + 1) > cycle]
    return cleared, cut


# =============================================================================
# Symbol words
# =============================================================================


def numbered(words):
    """(segment, user, block, word), each block the nearest to its user's last."""
    last = {}
    for segment, word in words:
        user = (word >> 21) & 0xF
        tag = word >> 25
        key = (segment, user)
        if key in last:
            step = (tag - last[key]) % 128
            block = last[key] + (step - 128 if step >= 64 else step)
        else:
            block = tag
        last[key] = block
        yield segment, user, block, word


class Tagger:
    """Observer that tags the model's words with the core resets before them."""

    def __init__(self):
        self.words = []

    def __call__(self, receiver, *pass_fields):
        for word in receiver.symbols[len(self.words):]:
            self.words.append((receiver.core_resets, word))


def model_words(case, drops, fingers=em.DEFAULT_FINGERS, cleared=()):
    """Words of the case with the drops, and the read mismatches."""
    _, lines, strobes, ops, _ = em.load_case(case)
    tagger = Tagger()
    receiver = em.Receiver(fingers, observer=tagger, dropped=drops, cleared=cleared)
    mismatches = receiver.run(lines, strobes, ops)
    resets = sum(op[1] in (em.OP_RESET_CORE, em.OP_RESET_BOTH) for op in ops)
    return tagger.words, mismatches, resets


def by_user(words):
    table = {}
    for segment, user, block, word in numbered(words):
        table.setdefault((segment, user), []).append((block, word))
    return table


def compare(sent, expected, drops, cut=()):
    """cut lists (segment, block) pairs whose words may stop early."""
    failures = []
    lost = {}
    for segment, period in drops:
        lost.setdefault(segment, set()).update((period - 1, period))
    for segment, user, block, word in numbered(sent):
        if block in lost.get(segment, ()):
            failures.append('symbol 0x%08x of user %d block %d %s left, but its block was dropped'
                            % (word, user, block, where(segment)))

    got, want = by_user(sent), by_user(expected)
    for key in sorted(set(got) | set(want)):
        segment, user = key
        a, b = got.get(key, []), want.get(key, [])
        differ = [n for n in range(min(len(a), len(b))) if a[n][1] != b[n][1]]
        for n in differ[:SHOWN]:
            failures.append('user %d %s word %d: sent 0x%08x, model 0x%08x (block %d)'
                            % (user, where(segment), n, a[n][1], b[n][1], b[n][0]))
        if len(differ) > SHOWN:
            failures.append('user %d %s: %d more words differ' % (user, where(segment), len(differ) - SHOWN))
        short = len(a) < len(b) and all((segment, block) in cut for block, _ in b[len(a):])
        if len(a) != len(b) and not short:
            failures.append('user %d %s: %d words sent, the model sends %d'
                            % (user, where(segment), len(a), len(b)))
    return failures


# =============================================================================
# Command
# =============================================================================


def check(run, case, fingers=em.DEFAULT_FINGERS, timing_required=False, report=print):
    failures = list(run.errors)
    failures += check_drops(run, timing_required)
    if not run.has_timing() and not timing_required:
        report('no timing lines: the drop rule is checked for drops in a row only')

    cleared, cut = [], set()
    for segment in range(len(run.resets)):
        waiting, running = at_reset(run, segment)
        cleared += [(segment, period) for period in waiting]
        cut.update((segment, period - 1) for period in running)
    try:
        expected, mismatches, resets = model_words(case, run.drops, fingers, cleared)
    except (OSError, ValueError) as error:
        return failures + ['model not run on %s: %s' % (case, error)]
    if resets != len(run.resets):
        failures.append('%s holds %d core resets, the run lists %d' % (case, resets, len(run.resets)))
    for line, addr, want, got in mismatches:
        failures.append('read at line %d address 0x%03x: file 0x%08x model 0x%08x' % (line, addr, want, got))
    if not run.symbols and not expected:
        failures.append('no symbol word to compare, neither sent nor in the model')
    failures += compare(run.symbols, expected, run.drops, cut)

    for segment in range(run.segment + 1):
        periods = sorted(period for s, period in run.drops if s == segment)
        report('%s: dropped periods %s, %d words sent, model %d'
               % (where(segment), ' '.join(map(str, periods)) or 'none',
                  sum(s == segment for s, _ in run.symbols), sum(s == segment for s, _ in expected)))
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('run', help='run file of drop, symbol, reset, due, start and end lines')
    parser.add_argument('case', help='case folder with samples.hex, regs.hex and params.hex')
    parser.add_argument('--fingers', type=int, default=em.DEFAULT_FINGERS)
    parser.add_argument('--timing', action='store_true',
                        help='fail when the run file holds no timing line')
    args = parser.parse_args(argv)

    try:
        run = read_run(args.run)
    except OSError as error:
        print('FAIL overload replay: %s' % error)
        return 1
    failures = check(run, args.case, args.fingers, args.timing)
    for failure in failures:
        print('FAIL %s' % failure)
    if failures:
        print('FAIL overload replay: %d of its checks failed' % len(failures))
        return 1
    print('overload replay: PASS, %d words bit-exact, %d periods dropped'
          % (len(run.symbols), len(run.drops)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
