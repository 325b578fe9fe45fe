#!/usr/bin/env python3
# ==============================================================================
# scan_flush_trace.py
# Scan chains traced through a placed netlist
# ==============================================================================

import argparse
import json
import os
import re
import sys

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------


def group_body(text, start):
    """Text of a brace group whose opening brace ends just before start."""
    depth, pos = 1, start
    while depth and pos < len(text):
        char = text[pos]
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        pos += 1
    return text[start:pos - 1]


def liberty_cells(path):
    """Pins of each cell, with direction and function, and whether it has a flop."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        body = group_body(text, match.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
            head = re.sub(r'\{[^{}]*\}', '', group_body(body, pin.end()))
            direction = re.search(r'\bdirection\s*:\s*"?(\w+)', head)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', head)
            pins[pin.group(1)] = (direction.group(1) if direction else '',
                                  function.group(1).strip() if function else '')
        cells[match.group(1)] = {'pins': pins, 'flop': re.search(r'\bff\s*\(', body) is not None}
    return cells


def classify(cells):
    """Buffers and inverters by function, scan flops by their SCD pin."""
    kinds = {}
    for name, cell in cells.items():
        inputs = [p for p, (d, _) in cell['pins'].items() if d == 'input']
        outputs = [(p, f) for p, (d, f) in cell['pins'].items() if d == 'output']
        if cell['flop'] and 'SCD' in cell['pins'] and 'Q' in cell['pins']:
            kinds[name] = ('scan_flop', None, None)
        elif len(inputs) == 1 and len(outputs) == 1:
            pin, function = outputs[0]
            function = re.sub(r'[\s()]', '', function)
            if function == inputs[0]:
                kinds[name] = ('buffer', inputs[0], pin)
            elif function in ('!' + inputs[0], inputs[0] + "'"):
                kinds[name] = ('inverter', inputs[0], pin)
        if name.endswith('lgcp_1'):
            kinds[name] = ('clock_gate', 'CLK', 'GCLK')
    return kinds


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(//[^\n]*|/\*.*?\*/)|(\S))", re.S)


def tokens(text):
    pos = 0
    length = len(text)
    while pos < length:
        match = TOKEN.match(text, pos)
        if not match or match.end() == pos:
            break
        pos = match.end()
        escaped, name, number, comment, punct = match.groups()
        if comment:
            continue
        if escaped:
            yield ('id', escaped)
        elif name:
            yield ('id', name)
        elif number:
            yield ('num', number)
        elif punct:
            yield ('p', punct)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.direction = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
        return [name]


def const_bits(number):
    match = re.match(r"(\d*)'[sS]?([bBhHdD])(.+)", number)
    if not match:
        return ['1\'b0'] * 32
    width = int(match.group(1) or 32)
    base = {'b': 2, 'h': 16, 'd': 10}[match.group(2).lower()]
    digits = match.group(3).replace('_', '')
    if re.search(r'[xXzZ]', digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def parse_expr(module, toks, index):
    """Bits of one connection expression, most significant first."""
    kind, value = toks[index]
    if kind == 'p' and value == '{':
        bits = []
        index += 1
        while not (toks[index] == ('p', '}')):
            part, index = parse_expr(module, toks, index)
            bits += part
            if toks[index] == ('p', ','):
                index += 1
        return bits, index + 1
    if kind == 'num':
        return const_bits(value), index + 1
    if kind == 'id':
        if toks[index + 1] == ('p', '['):
            first = int(toks[index + 2][1])
            if toks[index + 3] == ('p', ':'):
                second = int(toks[index + 4][1])
                step = -1 if first >= second else 1
                return [f'{value}[{i}]' for i in range(first, second + step, step)], index + 6
            return [f'{value}[{first}]'], index + 4
        return module.bits(value), index + 1
    raise ValueError(f'unexpected {value} in {module.name}')


def parse_netlist(path, modules):
    with open(path) as handle:
        toks = list(tokens(handle.read()))
    index = 0
    while index < len(toks):
        if toks[index] != ('id', 'module'):
            index += 1
            continue
        module = Module(toks[index + 1][1])
        index += 2
        while toks[index] != ('p', ';'):
            index += 1
        index += 1
        instances = []
        while toks[index] != ('id', 'endmodule'):
            kind, value = toks[index]
            if value in ('input', 'output', 'inout', 'wire', 'reg'):
                index += 1
                span = None
                if toks[index] == ('p', '['):
                    span = (int(toks[index + 1][1]), int(toks[index + 3][1]))
                    index += 5
                while toks[index] != ('p', ';'):
                    if toks[index][0] == 'id':
                        name = toks[index][1]
                        if span:
                            module.ranges[name] = span
                        if value in ('input', 'output', 'inout'):
                            module.direction[name] = value
                            module.ports.append(name)
                    index += 1
                index += 1
            elif value == 'assign':
                lhs, index = parse_expr(module, toks, index + 1)
                rhs, index = parse_expr(module, toks, index + 1)
                module.assigns += list(zip(lhs, rhs))
                index += 1
            elif kind == 'id' and toks[index + 1][0] == 'id' and toks[index + 2] == ('p', '('):
                cell, name = value, toks[index + 1][1]
                index += 3
                conns = {}
                while toks[index] != ('p', ')'):
                    if toks[index] == ('p', '.'):
                        pin = toks[index + 1][1]
                        index += 3
                        if toks[index] == ('p', ')'):
                            bits = []
                        else:
                            bits, index = parse_expr(module, toks, index)
                        conns[pin] = bits
                        index += 1
                    else:
                        index += 1
                    if toks[index] == ('p', ','):
                        index += 1
                index += 2
                instances.append((cell, name, conns))
            else:
                index += 1
        module.instances = instances
        modules[module.name] = module
        index += 1
    return modules


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------


def pin_bits(modules, cell, pin, bits):
    """(pin bit name, net) pairs, the child's declared range setting the order."""
    child = modules.get(cell)
    if child and pin in child.ranges:
        return list(zip(child.bits(pin), bits))
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f'{pin}[{i}]', net) for i, net in zip(range(len(bits) - 1, -1, -1), bits)]


class Level:
    def __init__(self, modules, kinds, name, in_port, out_port, children):
        self.module = modules[name]
        self.kinds = kinds
        self.children = children
        self.in_port = in_port
        self.out_port = out_port
        self.loads = {}
        self.driver = {}
        self.flops = {}
        self.child_pins = {}
        self.inputs = {}
        self.outputs = {}
        for cell, inst, conns in self.module.instances:
            kind = kinds.get(cell, (None, None, None))
            if kind[0] in ('buffer', 'inverter', 'clock_gate'):
                self.inputs[inst] = (conns.get(kind[1]) or [None])[0]
                self.outputs[inst] = (conns.get(kind[2]) or [None])[0]
            for pin, bits in conns.items():
                for pin_bit, net in pin_bits(modules, cell, pin, bits):
                    self.loads.setdefault(net, []).append((inst, cell, pin_bit))
                    if cell in modules:
                        self.child_pins[(inst, pin_bit)] = net
                        if modules[cell].direction.get(pin_bit.split('[')[0]) == 'output':
                            self.driver[net] = (inst, cell, pin_bit)
                    elif kind[0] in ('buffer', 'inverter', 'clock_gate') and pin == kind[2]:
                        self.driver[net] = (inst, cell, pin)
                    elif kind[0] == 'scan_flop' and pin == 'Q':
                        self.driver[net] = (inst, cell, pin)
            if kind[0] == 'scan_flop':
                self.flops[inst] = conns
        for lhs, rhs in self.module.assigns:
            self.loads.setdefault(rhs, []).append(('assign', 'assign', lhs))
        self.out_nets = {bit: bit for bit in self.module.bits(out_port)}

    def clock_root(self, net):
        """Input port reached back from a clock net through buffers and gates."""
        for _ in range(256):
            if self.module.direction.get(net.split('[')[0]) == 'input' and net in self.module.bits(net.split('[')[0]):
                return net
            if net not in self.driver:
                return None
            inst, cell, _pin = self.driver[net]
            kind = self.kinds.get(cell, (None, None, None))
            if kind[0] not in ('buffer', 'inverter', 'clock_gate'):
                return None
            net = self.inputs.get(inst)
            if net is None:
                return None
        return None

    def next_stops(self, net):
        """Chain stops reached from a net through buffers, inverters and assigns."""
        stops = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            current, invert = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.out_nets:
                stops.append(('port', current, invert))
            for inst, cell, pin in self.loads.get(current, []):
                kind = self.kinds.get(cell, (None, None, None))
                if cell == 'assign':
                    frontier.append((pin, invert))
                elif kind[0] == 'scan_flop' and pin == 'SCD':
                    stops.append(('flop', inst, invert))
                elif kind[0] in ('buffer', 'inverter') and pin == kind[1]:
                    out = self.outputs.get(inst)
                    if out:
                        frontier.append((out, invert ^ (kind[0] == 'inverter')))
                elif cell in self.children and pin in self.children[cell]['chains']:
                    stops.append(('child', (inst, cell, pin), invert))
        return stops

    def trace(self):
        chains = {}
        on_chain = {}
        for start in self.module.bits(self.in_port):
            chain = {'in': start, 'length': 0, 'invert': 0, 'out': None, 'faults': [],
                     'clocks': set(), 'last': None, 'children': [], 'flops': []}
            net, invert = start, 0
            for _ in range(1000000):
                stops = self.next_stops(net)
                if not stops:
                    chain['faults'].append(f'open after {chain["last"] or start}')
                    break
                if len(stops) > 1:
                    names = ', '.join(str(s[1] if s[0] != 'child' else f'{s[1][0]}/{s[1][2]}') for s in stops[:4])
                    chain['faults'].append(f'fans out after {chain["last"] or start} to {names}')
                    break
                kind, what, flip = stops[0]
                invert ^= flip
                if kind == 'port':
                    chain['out'] = what
                    break
                if kind == 'flop':
                    if what in on_chain:
                        chain['faults'].append(f'{what} already on chain {on_chain[what]}')
                        break
                    on_chain[what] = start
                    chain['length'] += 1
                    chain['flops'].append(what)
                    chain['last'] = what
                    conns = self.flops[what]
                    root = self.clock_root(conns['CLK'][0]) if conns.get('CLK') else None
                    chain['clocks'].add(root or 'unknown')
                    net = conns.get('Q', [None])[0]
                    if net is None:
                        chain['faults'].append(f'{what} has no Q net')
                        break
                    continue
                inst, cell, pin = what
                sub = self.children[cell]['chains'][pin]
                if sub['faults'] or sub['out'] is None:
                    chain['faults'].append(f'{inst} chain {pin} is broken')
                    break
                chain['length'] += sub['length']
                invert ^= sub['invert']
                chain['children'].append(f'{inst}/{pin}')
                chain['flops'].append(f'{inst}/{pin}')
                chain['last'] = f'{inst}/{sub["out"]}'
                for clock in sub['clocks']:
                    net_of_clock = self.child_pins.get((inst, clock))
                    root = self.clock_root(net_of_clock) if net_of_clock else None
                    chain['clocks'].add(root or 'unknown')
                net = self.child_pins.get((inst, sub['out']))
                if net is None:
                    chain['faults'].append(f'{inst}/{sub["out"]} is not connected')
                    break
            chain['invert'] = invert
            expected_out = start.replace(self.in_port, self.out_port, 1)
            if chain['out'] is not None and chain['out'] != expected_out:
                chain['faults'].append(f'crossed, ends at {chain["out"]}')
            if len(chain['clocks']) > 1:
                chain['faults'].append('mixes clocks ' + ' '.join(sorted(chain['clocks'])))
            chains[start] = chain
        unchained = [inst for inst in self.flops if inst not in on_chain]
        return chains, unchained


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------


def bit_index(name):
    match = re.search(r'\[(\d+)\]$', name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description='Trace scan chains through a placed netlist')
    parser.add_argument('--netlist', action='append', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--chain-file', help="the layout flow's chain summary")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cells = {}
    for lib in args.liberty:
        cells.update(liberty_cells(lib))
    kinds = classify(cells)

    modules = {}
    for path in args.netlist:
        parse_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f'no module {args.top} in the netlists')

    # Levels below the top first, so that the top can step across them
    children = {}
    faults = []
    used = {cell for cell, _, _ in modules[args.top].instances}
    for name in sorted(used & set(modules)):
        level = Level(modules, kinds, name, 'scan_in', 'scan_out', {})
        chains, unchained = level.trace()
        children[name] = {'chains': chains}
        for chain in chains.values():
            for fault in chain['faults']:
                faults.append(f'{name} {chain["in"]}: {fault}')
        if unchained:
            faults.append(f'{name}: {len(unchained)} scan flops on no chain, first {unchained[0]}')

    level = Level(modules, kinds, args.top, 'scan_in', 'scan_out', children)
    chains, unchained = level.trace()
    if unchained:
        faults.append(f'{args.top}: {len(unchained)} scan flops on no chain, first {unchained[0]}')

    # Width of the scan ports of each child against its use
    for cell, inst, conns in modules[args.top].instances:
        if cell in modules:
            for port in ('scan_in', 'scan_out'):
                want = len(modules[cell].bits(port))
                have = len(conns.get(port, []))
                if want != have:
                    faults.append(f'{inst}: {port} has {have} bits, {cell} has {want}')

    # Own chains against the layout flow's summary, in port order
    own = [chains[k] for k in sorted(chains, key=bit_index) if not chains[k]['children']]
    if args.chain_file:
        listed = []
        with open(args.chain_file) as handle:
            for line in handle:
                listed += [int(v) for v in line.split()[1:]]
        traced = [c['length'] for c in own]
        if listed != traced:
            faults.append(f'chain summary lists {listed}, netlist has {traced}')

    os.makedirs(args.out, exist_ok=True)
    ordered = sorted(chains.values(), key=lambda c: bit_index(c['in']))
    with open(os.path.join(args.out, 'chains.hex'), 'w') as handle:
        for chain in ordered:
            handle.write(f'{(chain["invert"] << 31) | chain["length"]:08x}\n')
    with open(os.path.join(args.out, 'chains.json'), 'w') as handle:
        json.dump([dict(c, clocks=sorted(c['clocks'])) for c in ordered], handle, indent=1)
    with open(os.path.join(args.out, 'dut.svh'), 'w') as handle:
        handle.write(harness(modules[args.top], ordered))

    for chain in ordered:
        for fault in chain['faults']:
            faults.append(f'{args.top} {chain["in"]}: {fault}')
        clocks = ','.join(sorted(chain['clocks'])) or '-'
        via = ' via ' + ' '.join(chain['children']) if chain['children'] else ''
        print(f'trace {chain["in"]:14s} length {chain["length"]:6d}  clock {clocks}{via}')
    for fault in faults:
        print(f'FAULT {fault}')
    print(f'trace: {len(ordered)} chains, {sum(c["length"] for c in ordered)} flops, {len(faults)} faults')
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Harness
# ------------------------------------------------------------------------------


def harness(module, chains):
    """Declarations and the device instance for the shift testbench."""
    clocks = sorted({c for chain in chains for c in chain['clocks'] if c != 'unknown'})
    lines = [f'localparam int CHAINS = {len(chains)};', '']
    for port in module.ports:
        width = len(module.bits(port))
        span = f'[{width - 1}:0] ' if port in module.ranges else ''
        net_type = 'logic' if module.direction[port] == 'input' else 'wire'
        lines.append(f'{net_type} {span}{port};')
    lines.append('')
    lines.append('task automatic set_clocks(input logic level);')
    for clock in clocks:
        lines.append(f'  {clock} = level;')
    lines.append('endtask')
    lines.append('')
    lines.append('task automatic set_shift_mode();')
    for port in module.ports:
        if module.direction[port] != 'input' or port in ('scan_in',) or port in clocks:
            continue
        if port in ('test_mode', 'scan_en') or port.endswith('rst_n'):
            lines.append(f"  {port} = '1;")
        else:
            lines.append(f"  {port} = '0;")
    lines.append('endtask')
    lines.append('')
    lines.append(f'{module.name} dut (')
    lines.append(',\n'.join(f'  .{port}({port})' for port in module.ports))
    lines.append(');')
    return '\n'.join(lines) + '\n'


if __name__ == '__main__':
    sys.exit(main())
