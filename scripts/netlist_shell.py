#!/usr/bin/env python3
# ==============================================================================
# netlist_shell.py
# Input-delay shell around the routed top netlist
# ==============================================================================

import argparse
import re
import sys

PORT = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def read_ports(path, module):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if not inside:
                inside = re.match(rf"module\s+{module}\s*\(", line) is not None
                continue
            match = PORT.match(line)
            if match:
                ports.append((match[1], (match[2] or "").strip(), match[3]))
            elif re.match(r"\s*(wire|reg|\w+\s+\S+\s*\(|endmodule)", line):
                break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True, help="the netlist's renamed top")
    parser.add_argument("--name", required=True, help="the name the bench instantiates")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--delay", default="0.1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.module)
    names = [name for _, _, name in ports]
    if not ports:
        sys.exit(f"no port list of {args.module} in {args.netlist}")
    missing = [clock for clock in args.clock if clock not in names]
    if missing:
        sys.exit(f"clock port(s) {', '.join(missing)} not in {args.module}")

    late = [(width, name) for direction, width, name in ports
            if direction == "input" and name not in args.clock]
    lines = ["`timescale 1ns/1ps", "", f"module {args.name} ("]
    lines.append(",\n".join(f"  {name}" for name in names))
    lines += [");", ""]
    lines += [f"  {direction:6} {width:7} {name};" for direction, width, name in ports]
    lines.append("")
    for width, name in late:
        lines.append(f"  wire   {width:7} {name}_late;")
    lines.append("")
    for _, name in late:
        lines.append(f"  assign #{args.delay} {name}_late = {name};")
    lines += ["", f"  {args.module} routed ("]
    late_names = {name for _, name in late}
    lines.append(",\n".join(f"    .{name}({name}_late)" if name in late_names else f"    .{name}({name})"
                            for name in names))
    lines += ["  );", "", "endmodule", ""]
    with open(args.out, "w") as shell:
        shell.write("\n".join(lines))
    print(f"shell {args.name}: {len(ports)} ports, {len(late)} inputs delayed {args.delay} ns")


if __name__ == "__main__":
    main()
