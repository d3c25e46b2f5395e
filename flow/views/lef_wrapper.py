#!/usr/bin/env python3
# wrapper netlist for a LEF macro: a port for each signal pin, wired to the
# macro's instance u_block, with the supply pins left open
import argparse
import re
import sys
from collections import defaultdict

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}
SIGNAL_USES = ("SIGNAL", "CLOCK")


def macro_pins(path, macro):
    text = open(path).read()
    match = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\b", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"{path}: no macro {macro}")
    pins = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", match.group(1), flags=re.S | re.M):
        name, body = pin.groups()
        direction = re.search(r"^\s+DIRECTION ([A-Z ]+?) ;", body, flags=re.M)
        use = re.search(r"^\s+USE (\w+) ;", body, flags=re.M)
        if not direction or direction.group(1) not in DIRECTIONS:
            sys.exit(f"{path}: pin {name} has no direction that a netlist can take")
        pins.append((name, DIRECTIONS[direction.group(1)], use.group(1) if use else "SIGNAL"))
    if not pins:
        sys.exit(f"{path}: macro {macro} has no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # bits of a bus go into one port, so the names match the macro's bus ports
    ports = {}
    bits = defaultdict(list)
    supplies = 0
    for name, direction, use in macro_pins(args.lef, args.macro):
        if use not in SIGNAL_USES:
            supplies += 1
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = bus.group(1) if bus else name
        if not re.fullmatch(r"[A-Za-z_]\w*", base):
            sys.exit(f"{args.lef}: pin {name} is not a plain name or bus bit")
        if base in ports and ports[base] != direction:
            sys.exit(f"{args.lef}: bus {base} mixes directions")
        ports[base] = direction
        if bus:
            bits[base].append(int(bus.group(2)))
        elif base in bits:
            sys.exit(f"{args.lef}: {base} is both a bus and a single pin")

    for base, indices in bits.items():
        if sorted(indices) != list(range(min(indices), max(indices) + 1)):
            sys.exit(f"{args.lef}: bus {base} has gaps or repeated bits")

    lines = [f"module {args.top} ("]
    lines.append(",\n".join(f"  {base}" for base in ports))
    lines.append(");")
    for base, direction in ports.items():
        width = f" [{max(bits[base])}:{min(bits[base])}]" if base in bits else ""
        lines.append(f"  {direction}{width} {base};")
    lines.append("")
    lines.append(f"  {args.macro} u_block (")
    lines.append(",\n".join(f"    .{base}({base})" for base in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")

    count = sum(len(bits[base]) if base in bits else 1 for base in ports)
    print(f"{args.macro}: {count} signal pins in {len(ports)} ports, {supplies} supply pins left out")


if __name__ == "__main__":
    main()
