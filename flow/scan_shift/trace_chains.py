#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.S | re.M)

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
SEARCH_DEPTH = 64


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net.strip() for net in text[1:-1].split(",")]
    return [text]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            source = handle.read()
        for match in MODULE.finditer(source):
            name, body = match.groups()
            loads = {}
            pins = {}
            for cell, instance, text in INSTANCE.findall(body):
                if cell in ("input", "output", "wire", "assign"):
                    continue
                connections = {}
                for pin, nets in PIN.findall(text):
                    bits = split_nets(nets)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        # concatenations list the most significant bit first
                        for index, net in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = net
                pins[instance] = (cell, connections)
                for pin, net in connections.items():
                    loads.setdefault(net, []).append((instance, pin))
            modules[name] = {"loads": loads, "pins": pins}
    return modules


def output_net(cell, connections):
    for pin in ("Y", "QN", "Q"):
        if pin in connections:
            return connections[pin]
    raise ValueError(f"no output pin on {cell}")


def chain_elements(module, net, inverters, depth, chains):
    # chain elements fed by a net, looking through repeaters
    found = []
    for instance, pin in module["loads"].get(net, []):
        cell, connections = module["pins"][instance]
        if pin == "SI" and SCAN_FLOP.match(cell):
            found.append(("flop", instance, inverters))
        elif pin == "D" and LATCH.match(cell):
            found.append(("latch", instance, inverters))
        elif cell in chains and pin.startswith("scan_in["):
            found.append(("block", (instance, pin), inverters))
        elif pin == "A" and depth < SEARCH_DEPTH and PASS_THROUGH.match(cell):
            found += chain_elements(module, connections["Y"], inverters, depth + 1, chains)
        elif pin == "A" and depth < SEARCH_DEPTH and INVERTER.match(cell):
            found += chain_elements(module, connections["Y"], inverters + 1, depth + 1, chains)
    if re.fullmatch(r"scan_out\[\d+\]", net):
        found.append(("port", net, inverters))
    return found


def trace(module, chain, chains):
    net = f"scan_in[{chain}]"
    length = 0
    polarity = False
    inverters = 0
    latches = []
    blocks = []
    while True:
        elements = chain_elements(module, net, 0, 0, chains)
        if len(elements) != 1:
            raise ValueError(f"chain {chain} has {len(elements)} next elements after {length} flops at net {net}")
        kind, element, passed = elements[0]
        inverters += passed
        polarity ^= passed % 2 == 1
        if kind == "port":
            if element != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {element}")
            return length, polarity, inverters, latches, blocks
        if kind == "block":
            instance, pin = element
            cell, connections = module["pins"][instance]
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            blocks.append((instance, inner))
            inner_length, inner_polarity, inner_inverters = chains[cell][inner]
            length += inner_length
            polarity ^= inner_polarity
            inverters += inner_inverters
            net = connections[f"scan_out[{inner}]"]
            continue
        cell, connections = module["pins"][element]
        if kind == "flop":
            length += 1
            polarity ^= "QN" in connections
        else:
            latches.append(element)
        net = output_net(cell, connections)
        if length > 100000:
            raise ValueError(f"chain {chain} does not end")


def floorplan_lengths(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"PASS chains: .*lengths ([\d ]+)", line)
            if match:
                return [int(value) for value in match.group(1).split()]
    raise ValueError(f"{path}: no passing chains line")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME:CHAINS:FLOORPLAN_LOG, a hard block traced first")
    parser.add_argument("--floorplan-log", required=True,
                        help="the level's floorplan check, whose chains are the last ones traced here")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlist)
        chains = {}
        for block in arguments.block:
            name, count, log = block.split(":")
            chains[name] = [trace(modules[name], index, {})[:3] for index in range(int(count))]
            block_lengths = floorplan_lengths(log)
            if [length for length, _, _ in chains[name]] != block_lengths:
                raise ValueError(f"{name} chains {chains[name]} differ from its floorplan check {block_lengths}")
        if arguments.top not in modules:
            raise ValueError(f"no module {arguments.top} in {arguments.netlist}")
        results = [trace(modules[arguments.top], index, chains) for index in range(arguments.chains)]

        # chains through a block take the block's own check's lengths
        level_lengths = floorplan_lengths(arguments.floorplan_log)
        block_lengths = [length for block in chains.values() for length, _, _ in block]
        through_blocks = arguments.chains - len(level_lengths)
        if through_blocks and not block_lengths:
            raise ValueError(f"{through_blocks} chains pass no block and no check gives their lengths")
        expected = [block_lengths[index % len(block_lengths)] for index in range(through_blocks)] + level_lengths
        measured = [result[0] for result in results]
        if measured != expected:
            raise ValueError(f"traced lengths {measured} differ from the floorplan checks {expected}")

        # chains 2k and 2k+1 pass block k alone
        per_block = len(block_lengths) if block_lengths else 1
        for index, result in enumerate(results):
            blocks = [(int(re.search(r"(\d+)$", instance).group(1)), inner) for instance, inner in result[4]]
            wanted = [(index // per_block, index % per_block)] if index < through_blocks else []
            if blocks != wanted:
                raise ValueError(f"chain {index} passes blocks {result[4]}")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL scan trace: {error}")
        return 1

    with open(arguments.plusargs, "w") as handle:
        handle.write(f"+chains={arguments.chains}\n")
        for index, (length, polarity, *_) in enumerate(results):
            handle.write(f"+length{index}={length} +polarity{index}={int(polarity)}\n")
    with open(arguments.report, "w") as handle:
        handle.write("chain length inverters polarity lockup_latches blocks\n")
        for index, (length, polarity, inverters, latches, blocks) in enumerate(results):
            through = " ".join(f"{instance}:{inner}" for instance, inner in blocks) or "-"
            handle.write(f"{index} {length} {inverters} {'inverted' if polarity else 'true'} "
                         f"{' '.join(latches) or '-'} {through}\n")
    print(f"traced {arguments.chains} chains of {arguments.top}, lengths {sorted(set(measured))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
