#!/usr/bin/env python3
# ==============================================================================
# break_chains.py
# Engine netlist copy with two crossed chains and one cut
# ==============================================================================

import argparse
import json
import re
import sys

POSITION = 100


def scd_span(text, inst):
    """Start and end of the SCD net inside one instance's connection list."""
    name = re.escape(inst if not inst.startswith('\\') else inst + ' ')
    head = re.search(r'\s' + name + r'\s*\(', text)
    if not head:
        sys.exit(f'instance {inst} not found')
    end = text.index(');', head.end())
    pin = re.compile(r'\.SCD\(\s*(\\\S+\s|[^)\s]+)\s*\)').search(text, head.end(), end)
    if not pin:
        sys.exit(f'{inst} has no SCD connection')
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--chains', required=True, help='traced chains of the good netlist')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)
    with open(args.netlist) as handle:
        text = handle.read()

    first = chains[0]['flops'][POSITION]
    second = chains[1]['flops'][POSITION]
    third = chains[2]['flops'][POSITION]

    # Edits go from the end of the file backwards, so earlier spans stay valid
    spans = {first: scd_span(text, first), second: scd_span(text, second), third: scd_span(text, third)}
    nets = {inst: text[s:e] for inst, (s, e) in spans.items()}
    new = {first: nets[second], second: nets[first], third: "1'b0 "}
    for inst in sorted(spans, key=lambda i: spans[i][0], reverse=True):
        start, end = spans[inst]
        text = text[:start] + new[inst].rstrip() + (' ' if new[inst].startswith('\\') else '') + text[end:]

    with open(args.out, 'w') as handle:
        handle.write(text)
    print(f'crossed {first} and {second}, cut {third}')


if __name__ == '__main__':
    main()
