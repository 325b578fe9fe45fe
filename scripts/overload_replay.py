#!/usr/bin/env python3
# =============================================================================
# overload_replay.py
# Replays an overload run's symbols through the model
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import eddy_model as em  # noqa: E402

CODE_SLOTS = 4


class StaleCodeEngine(em.Engine):
    """An engine whose code states come from four slots by block number.

    Pass A of period m loads the despread's code states from slot m mod 4,
    writes them back there and stores them 256 chips on into slot m+1 mod 4.
    A frame start loads them from the code number instead."""

    def reset(self):
        super().reset()
        self.code_slot = {}
        self.opened = {}

    def open_block(self, block):
        super().open_block(block)
        state = self.blocks[block]
        for user in range(self.users):
            if not self.running[user]:
                continue
            if self.frame_block[user] == 0:
                position = 0
            else:
                position = self.code_slot.get((block % CODE_SLOTS, user))
                if position is None:
                    raise ValueError('block %d of engine %d user %d reads a code slot never written'
                                     % (block, self.index, user))
            self.code_slot[(block % CODE_SLOTS, user)] = position
            self.code_slot[((block + 1) % CODE_SLOTS, user)] = position + 1
            s1, s2 = em.code_chips(self.frame_code[user])
            chips = slice(em.CHIPS * position, em.CHIPS * (position + 1))
            state.chips[user] = (s1[chips], s2[chips])
            self.opened.setdefault(block, {})[user] = (self.frame_block[user], position)


class OverloadReceiver(em.Receiver):
    """The receiver with only the periods that ran."""

    def __init__(self, periods, fingers=em.DEFAULT_FINGERS):
        super().__init__(fingers)
        self.ran = set(periods)
        self.engines = [StaleCodeEngine(e, fingers, self.options) for e in range(em.ENGINES)]
        self.reset_core()

    def period(self, m):
        if m in self.ran:
            super().period(m)


def blocks_of(words):
    table = {}
    for word in words:
        table.setdefault(((word >> 21) & 0xF, word >> 25), []).append(word)
    return table


def main():
    parser = argparse.ArgumentParser(description='Replay the symbols of an overload run.')
    parser.add_argument('log', help='bench log with the lines of scripts/overload_probe.sv')
    parser.add_argument('case', help='case folder that the run used')
    args = parser.parse_args()

    periods = []
    sent = []
    with open(args.log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ['PROBE', 'period']:
                periods.append(int(fields[2]))
            elif fields[:2] == ['PROBE', 'symbol']:
                sent.append(int(fields[2], 16))
    if not periods:
        print('FAIL replay: no period in %s' % args.log)
        return 1

    _, lines, strobes, ops, _ = em.load_case(args.case)
    last = (len(lines) - 1 - em.PERIOD_LINE) // em.BLOCK_LINES - 1
    missing = [m for m in range(last + 1) if m not in periods]
    replay = OverloadReceiver(periods)
    replay.run(lines, strobes, [list(op) for op in ops])
    plain = em.Receiver()
    plain.run(lines, strobes, [list(op) for op in ops])

    print('periods run %s, never run %s' % (' '.join(map(str, periods)), ' '.join(map(str, missing))))
    for engine in replay.engines:
        for block, users in sorted(engine.opened.items()):
            print('engine %d block %2d ' % (engine.index, block) + ', '.join(
                'user %d frame block %d code of frame block %d' % (user, frame, code)
                for user, (frame, code) in sorted(users.items())))

    got, want, nominal = blocks_of(sent), blocks_of(replay.symbols), blocks_of(plain.symbols)
    signs_by_block = {}
    for key in sorted(set(got) | set(want) | set(nominal)):
        words = got.get(key, [])
        plain_words = nominal.get(key, [])
        signs = sum((a & 0x8000) == (b & 0x8000) for a, b in zip(words, plain_words))
        total = signs_by_block.setdefault(key[1], [0, 0, 0])
        total[0] += len(words)
        total[1] += len(plain_words)
        total[2] += signs
        print('user %2d block %2d sent %2d of %2d, equal to the replay %2d, to the plain model %2d, '
              'signs as the plain model %2d'
              % (key[0], key[1], len(words), len(plain_words),
                 sum(a == b for a, b in zip(words, want.get(key, []))),
                 sum(a == b for a, b in zip(words, plain_words)), signs))

    for block, (count, expected, signs) in sorted(signs_by_block.items()):
        print('block %2d: %3d of %3d symbols sent, %3d signs as the plain model' % (block, count, expected, signs))

    if em.per_user(sent) != em.per_user(replay.symbols):
        print('FAIL replay: %d symbols sent, the replay gives %d and differs'
              % (len(sent), len(replay.symbols)))
        return 1
    print('replay: PASS, all %d symbols bit-exact' % len(sent))
    return 0


if __name__ == '__main__':
    sys.exit(main())
