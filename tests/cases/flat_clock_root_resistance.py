#!/usr/bin/env python3
import sys

# Writes a copy of a slice's SPEF in which the nets driven by the cells on
# the clk port's net have their resistances multiplied by FACTOR, which
# delays the clock at every register of the slice.


def main():
    factor, source, target = float(sys.argv[1]), sys.argv[2], sys.argv[3]
    with open(source) as stream:
        lines = stream.read().splitlines(keepends=True)

    # nets by their D_NET line, with their connections
    nets = []
    for number, line in enumerate(lines):
        if line.startswith("*D_NET "):
            nets.append({"start": number, "conn": []})
        elif nets and line.startswith(("*I ", "*P ")):
            nets[-1]["conn"].append(line.split())

    port_nets = [net for net in nets if ["*P", "clk", "I"] in [conn[:3] for conn in net["conn"]]]
    if len(port_nets) != 1:
        sys.exit(f"{len(port_nets)} nets on port clk in {source}")
    roots = {conn[1].split(":")[0] for conn in port_nets[0]["conn"] if conn[0] == "*I" and conn[2] == "I"}
    driven = [net for net in nets
              if any(conn[0] == "*I" and conn[2] == "O" and conn[1].split(":")[0] in roots for conn in net["conn"])]
    if not roots or not driven:
        sys.exit(f"no net driven from the clk port's loads in {source}")

    scaled = 0
    for net in driven:
        number = net["start"] + 1
        while not lines[number].startswith("*RES"):
            number += 1
        number += 1
        while not lines[number].startswith("*END"):
            fields = lines[number].split()
            if len(fields) == 4:
                fields[3] = f"{float(fields[3]) * factor:g}"
                lines[number] = " ".join(fields) + "\n"
                scaled += 1
            number += 1
    if scaled == 0:
        sys.exit("no resistance scaled")
    with open(target, "w") as stream:
        stream.writelines(lines)
    print(f"{scaled} resistances of {len(driven)} nets multiplied by {factor:g}")


if __name__ == "__main__":
    main()
