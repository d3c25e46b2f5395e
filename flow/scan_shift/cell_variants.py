#!/usr/bin/env python3
# The kit models only its regular threshold cells. The low and super-low
# threshold cells of a netlist get a wrapper around the regular cell of the
# same function, which is all a zero-delay simulation needs.

import argparse
import re
import sys

HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
USED = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL)\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = {}
    for path in arguments.models:
        with open(path) as handle:
            for name, port_list, body in HEADER.findall(handle.read()):
                directions = {}
                for direction, names in DIRECTION.findall(body):
                    for port in names.split(","):
                        directions[port.strip()] = direction
                ports[name] = [(port.strip(), directions[port.strip()]) for port in port_list.split(",")]

    used = set()
    for path in arguments.netlist:
        with open(path) as handle:
            used |= set(USED.findall(handle.read()))

    missing = sorted(f"{name}_ASAP7_75t_{vt}" for name, vt in used if name not in ports)
    if missing:
        print(f"FAIL cell models: no regular threshold model for {' '.join(missing)}")
        return 1

    with open(arguments.out, "w") as handle:
        for name, vt in sorted(used):
            names = [port for port, _ in ports[name]]
            handle.write(f"module {name}_ASAP7_75t_{vt} ({', '.join(names)});\n")
            for port, direction in ports[name]:
                handle.write(f"  {direction} {port};\n")
            connections = ", ".join(f".{port}({port})" for port in names)
            handle.write(f"  {name}_ASAP7_75t_R u_cell ({connections});\n")
            handle.write("endmodule\n\n")
    print(f"{len(used)} cell variants wrapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
