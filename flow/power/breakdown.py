import argparse
import collections
import json
import re
import sys


class Fail(Exception):
    pass


def read_tsv(path, header=True):
    try:
        with open(path) as stream:
            rows = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        raise Fail(f"cannot read {path}: {error.strerror}")
    if header:
        rows = rows[1:]
    return rows


def plain(name):
    return name.replace("\\", "")


def base(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$_.*$", "", name))


class Netlist:
    def __init__(self, dump):
        self.cells = {}
        for row in read_tsv(f"{dump}/cells.tsv"):
            if len(row) != 6:
                raise Fail(f"{dump}/cells.tsv: line not understood: {row}")
            name, master, kind = plain(row[0]), row[1], row[2]
            self.cells[name] = dict(master=master, kind=kind, power=[float(value) for value in row[3:6]])
        if not self.cells:
            raise Fail(f"{dump}/cells.tsv: no instances")

        self.pins = collections.defaultdict(list)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for row in read_tsv(f"{dump}/pins.tsv", header=False):
            if len(row) != 4:
                raise Fail(f"{dump}/pins.tsv: line not understood: {row}")
            inst, pin, role, net = plain(row[0]), row[1], row[2], plain(row[3])
            if inst not in self.cells:
                raise Fail(f"{dump}/pins.tsv: pin of unknown instance {inst}")
            self.pins[inst].append((pin, role, net))
            if role == "output":
                self.driver[net] = ("cell", inst, pin)
            else:
                self.loads[net].append(("cell", inst, pin, role))
        for row in read_tsv(f"{dump}/ports.tsv", header=False):
            name, direction, net = plain(row[0]), row[1], plain(row[2])
            if direction == "input":
                self.driver[net] = ("port", name, None)
            else:
                self.loads[net].append(("port", name, None, direction))

        self.split = {}
        for row in read_tsv(f"{dump}/flops.tsv"):
            self.split[plain(row[0])] = [float(value) for value in row[1:5]]

    def inputs(self, inst):
        return [(pin, net) for pin, role, net in self.pins[inst] if role in ("input", "clock")]

    def outputs(self, inst):
        return [net for pin, role, net in self.pins[inst] if role == "output"]


def check_against_signoff(netlist, table):
    rows = read_tsv(table)
    signoff = {}
    for row in rows:
        if len(row) != 6:
            raise Fail(f"{table}: line not understood: {row}")
        signoff[plain(row[0])] = [float(value) for value in row[2:5]]
    missing = set(netlist.cells) - set(signoff)
    extra = set(signoff) - set(netlist.cells)
    if missing or extra:
        raise Fail(f"{table} does not list the layout's instances: {len(missing)} missing "
                   f"(first {sorted(missing)[:3]}), {len(extra)} unknown (first {sorted(extra)[:3]})")
    worst = 0.0
    for name, cell in netlist.cells.items():
        worst = max(worst, max(abs(a - b) for a, b in zip(cell["power"], signoff[name])))
    if worst > 1e-12:
        raise Fail(f"recomputed instance power differs from {table} by up to {worst:.3g} W")
    for name, cell in netlist.cells.items():
        cell["power"] = signoff[name]
    return sum(sum(power) for power in signoff.values())


def is_repeater(cell):
    return cell["kind"] in ("buffer", "inverter")


def trace_clock(netlist):
    """Clock tree cells above and below the gates, and the gate feeding each flop."""
    tree = {}
    gates = set()
    gate_of = {}
    for inst, cell in netlist.cells.items():
        if cell["kind"] != "flop":
            continue
        clock_nets = [net for pin, role, net in netlist.pins[inst] if role == "clock"]
        if len(clock_nets) != 1:
            raise Fail(f"flop {inst} has {len(clock_nets)} clock pins")
        walked = []
        net = clock_nets[0]
        gate = None
        while True:
            kind, name, pin = netlist.driver.get(net, ("none", net, None))
            if kind != "cell":
                break
            driver = netlist.cells[name]
            if is_repeater(driver):
                walked.append(name)
                net = netlist.inputs(name)[0][1]
                continue
            if driver["kind"] == "logic":
                clock = [input_net for input_pin, input_net in netlist.inputs(name) if input_pin == "CLK"]
                if not clock:
                    raise Fail(f"{name} ({driver['master']}) drives the clock of {inst} but has no CLK pin")
                gates.add(name)
                if gate is None:
                    gate = name
                    for buffer in walked:
                        tree[buffer] = "below"
                    walked = []
                net = clock[0]
                continue
            raise Fail(f"clock of {inst} is driven by {name} ({driver['kind']})")
        for buffer in walked:
            tree.setdefault(buffer, "above")
        gate_of[inst] = gate
    return tree, gates, gate_of


def reach(netlist, combinational, endpoint_tags, source_tags):
    """Forward endpoint tags and backward source tags of each combinational cell."""
    fanout = {inst: [] for inst in combinational}
    fanin_count = {inst: 0 for inst in combinational}
    for inst in combinational:
        for net in netlist.outputs(inst):
            for kind, name, pin, role in netlist.loads[net]:
                if kind == "cell" and name in combinational:
                    fanout[inst].append(name)
                    fanin_count[name] += 1
    order = [inst for inst, count in fanin_count.items() if count == 0]
    for inst in order:
        for load in fanout[inst]:
            fanin_count[load] -= 1
            if fanin_count[load] == 0:
                order.append(load)
    if len(order) != len(combinational):
        raise Fail(f"combinational loop among {len(combinational) - len(order)} cells")

    backward = {}
    for inst in order:
        tags = set()
        for pin, net in netlist.inputs(inst):
            kind, name, _ = netlist.driver.get(net, ("none", net, None))
            if kind == "cell" and name in combinational:
                tags |= backward[name]
            else:
                tags |= source_tags(kind, name, net)
        backward[inst] = frozenset(tags)

    forward = {}
    for inst in reversed(order):
        tags = set()
        for net in netlist.outputs(inst):
            for kind, name, pin, role in netlist.loads[net]:
                if kind == "cell" and name in combinational:
                    tags |= forward[name]
                else:
                    tags |= endpoint_tags(kind, name, pin)
        forward[inst] = frozenset(tags)
    return forward, backward


HOLD_NAME = re.compile(r"^hold\d+$")


def common_groups(netlist, tree, gates):
    groups = {}
    for inst, cell in netlist.cells.items():
        if cell["kind"] == "physical":
            groups[inst] = "fill, tap and decap cells"
        elif cell["kind"] == "block":
            groups[inst] = "blocks"
        elif HOLD_NAME.match(inst):
            if not is_repeater(cell) and not cell["master"].startswith("HB"):
                raise Fail(f"{inst} is named as a hold buffer but is a {cell['master']}")
            groups[inst] = "hold buffers"
        elif inst in tree:
            groups[inst] = f"clock tree {tree[inst]} the gates"
    return groups


READ_PORTS = {"rd0_data": "r0", "rd1_data": "r1", "st_data": "r2", "st_residues": "r2"}
READ_ADDRESS = {"r0": "rd0_addr_d", "r1": "rd1_addr_d", "r2": "rd2_addr_d"}
SHIFT_FLOPS = re.compile(r"^(u_shift_unit\.|shift_s\d)")
CHECK_FLOPS = re.compile(r"^(chk_|amount_error)")


def slice_groups(netlist, entry_gate_pattern):
    tree, gates, gate_of = trace_clock(netlist)
    entry_gates = {gate for gate in gates if re.search(entry_gate_pattern, gate)}
    if not entry_gates:
        raise Fail(f"no clock gate matches the entry gates' pattern {entry_gate_pattern}")
    entry = {}
    for gate in entry_gates:
        index = re.search(r"\[(\d+)\]", gate)
        if not index:
            raise Fail(f"entry gate {gate} has no entry index")
        entry[gate] = int(index.group(1))
    register_file = {flop: entry[gate] for flop, gate in gate_of.items() if gate in entry_gates}
    if not register_file:
        raise Fail("no flop is clocked by an entry gate")

    groups = common_groups(netlist, tree, gates)
    for gate in gates:
        groups[gate] = "entry clock gates" if gate in entry_gates else "stage clock gates"
    for flop in gate_of:
        groups.setdefault(flop, "register file flops" if flop in register_file else "pipeline flops")

    def endpoint_tags(kind, name, pin):
        if kind == "port":
            return {"port:" + base(name)}
        if name in register_file:
            return {f"rf_d:{register_file[name]}"} if pin == "D" else {"scan"}
        if name in entry_gates:
            return {f"rf_en:{entry[name]}"}
        if name in gates:
            return {"gate_en"}
        if netlist.cells[name]["kind"] == "flop":
            return {"flop:" + base(name)} if pin == "D" else {"scan"}
        return {"other"}

    def source_tags(kind, name, net):
        if kind == "port":
            return {"port:" + base(name)}
        if kind == "cell" and name in register_file:
            return {"rf_q"}
        if kind == "cell":
            return {"flop:" + base(name)}
        return {"undriven"}

    combinational = {inst for inst, cell in netlist.cells.items()
                     if inst not in gates and inst not in tree and cell["kind"] in ("logic", "buffer", "inverter")}
    forward, backward = reach(netlist, combinational, endpoint_tags, source_tags)

    for inst in combinational:
        if inst in groups:
            continue
        cell = netlist.cells[inst]
        ends = forward[inst]
        starts = backward[inst]
        register_file_ends = {tag for tag in ends if tag.startswith("rf_")}
        entries = {tag.split(":")[1] for tag in register_file_ends}
        flops = {tag[5:] for tag in ends if tag.startswith("flop:")}
        ports = {READ_PORTS.get(flop) for flop in flops}
        if register_file_ends:
            if is_repeater(cell) and len(entries) > 1:
                group = "write data and address repeaters"
            elif ends - register_file_ends:
                group = "writeback result select"
            elif len(entries) == 1:
                enable = any(tag.startswith("rf_en") for tag in register_file_ends)
                group = "write hit decode" if enable else "entry write selects"
            elif any(tag.startswith("rf_en") for tag in register_file_ends):
                group = "write hit decode"
            else:
                group = "write data logic"
        elif flops and ends == {"flop:" + flop for flop in flops} and len(ports) == 1 and None not in ports:
            port = ports.pop()
            if "rf_q" in starts or "flop:" + READ_ADDRESS[port] in starts:
                group = f"read multiplexer {port}"
            else:
                group = "rest"
        elif ends and all(tag.startswith("flop:") and SHIFT_FLOPS.match(tag[5:]) for tag in ends):
            group = "shift unit"
        elif ends and all((tag.startswith("flop:") and CHECK_FLOPS.match(tag[5:])) or tag.startswith("port:chk_")
                          for tag in ends):
            group = "checkers"
        else:
            group = "rest"
        groups[inst] = group
    return groups, register_file


TOP_MODULES = [
    (re.compile(r"^u_xbar\..*\.x1_(source|index)\["), "crossbar capture registers"),
    (re.compile(r"^u_xbar\..*\.result\["), "crossbar result registers"),
    (re.compile(r"^u_xbar\."), "crossbar select"),
    (re.compile(r"^u_decode\."), "decode"),
    (re.compile(r"^u_store_path\."), "store path"),
    (re.compile(r"^u_collector\."), "collector"),
]


def module_of(flop):
    for pattern, group in TOP_MODULES:
        if pattern.match(flop):
            return group
    return "rest"


def lane(cell, ends, starts):
    if not is_repeater(cell) or not ends or not starts:
        return None
    if ends <= {"crossbar capture registers"} and starts <= {"slice_out:rd0_data", "slice_out:rd1_data"}:
        return "X1 lane repeaters"
    if ends <= {"crossbar result registers", "slice_in:xbar_data"} and \
            starts <= {"crossbar capture registers", "crossbar result registers"}:
        return "X2 lane repeaters"
    if all(tag.startswith("slice_in:ld_") for tag in ends) or \
            (ends <= {"decode"} and all(tag.startswith("in:ld_") for tag in starts)):
        return "load lane repeaters"
    if all(tag.startswith("slice_out:st_") for tag in starts) or \
            (starts <= {"store path"} and all(tag.startswith("out:st_") for tag in ends)):
        return "store lane repeaters"
    return None


def top_groups(netlist):
    tree, gates, gate_of = trace_clock(netlist)
    groups = common_groups(netlist, tree, gates)
    for gate in gates:
        groups[gate] = "clock gates"
    for flop in gate_of:
        groups.setdefault(flop, module_of(flop))

    def endpoint_tags(kind, name, pin):
        if kind == "port":
            return {"out:" + base(name)}
        cell = netlist.cells[name]
        if cell["kind"] == "block":
            return {"slice_in:" + base(pin)}
        if name in gates:
            return {"gate"}
        if cell["kind"] == "flop":
            return {module_of(name)} if pin == "D" else {"scan"}
        return {"other"}

    def source_tags(kind, name, net):
        if kind == "port":
            return {"in:" + base(name)}
        if kind != "cell":
            return {"undriven"}
        cell = netlist.cells[name]
        if cell["kind"] == "block":
            pin = [pin for pin, role, output in netlist.pins[name] if output == net and role == "output"]
            return {"slice_out:" + base(pin[0])}
        return {module_of(name)}

    combinational = {inst for inst, cell in netlist.cells.items()
                     if inst not in gates and inst not in tree and cell["kind"] in ("logic", "buffer", "inverter")}
    forward, backward = reach(netlist, combinational, endpoint_tags, source_tags)
    module_groups = {group for pattern, group in TOP_MODULES}
    register_groups = {"crossbar capture registers": "crossbar select", "crossbar result registers": "crossbar select"}
    for inst in combinational:
        if inst in groups:
            continue
        ends, starts = forward[inst], backward[inst]
        group = lane(netlist.cells[inst], ends, starts)
        if group is None:
            owners = {register_groups.get(tag, tag) for tag in ends if tag in module_groups}
            if not owners and ends and all(tag.startswith(("slice_in:", "out:")) for tag in ends):
                owners = {register_groups.get(tag, tag) for tag in starts if tag in module_groups}
                if owners != {register_groups.get(tag, tag) for tag in starts}:
                    owners = set()
            if len(owners) == 1 and (ends - module_groups <= {"scan"} or all(
                    tag in module_groups or tag.startswith(("slice_in:", "out:", "scan")) for tag in ends)):
                group = owners.pop()
            else:
                group = "rest"
        groups[inst] = group
    return groups


def summarize(netlist, groups, order):
    rows = collections.OrderedDict((group, [0, 0.0, 0.0, 0.0]) for group in order)
    for inst, cell in netlist.cells.items():
        group = groups.get(inst)
        if group is None:
            raise Fail(f"{inst} ({cell['master']}) was put in no group")
        if group not in rows:
            raise Fail(f"{inst} was put in the unknown group {group}")
        row = rows[group]
        row[0] += 1
        row[1] += cell["power"][1] * 1e3
        row[2] += cell["power"][0] * 1e3
        row[3] += cell["power"][2] * 1e3
    return rows


SLICE_ORDER = [
    "clock tree above the gates", "clock tree below the gates", "entry clock gates", "stage clock gates",
    "register file flops", "entry write selects", "write hit decode", "write data and address repeaters",
    "write data logic", "writeback result select", "read multiplexer r0", "read multiplexer r1",
    "read multiplexer r2", "pipeline flops", "shift unit", "checkers", "hold buffers", "rest",
    "fill, tap and decap cells",
]

TOP_ORDER = [
    "crossbar capture registers", "crossbar result registers", "crossbar select", "X1 lane repeaters",
    "X2 lane repeaters", "load lane repeaters", "store lane repeaters", "decode", "store path", "collector",
    "clock tree above the gates", "clock tree below the gates", "clock gates", "hold buffers", "rest",
    "fill, tap and decap cells", "blocks",
]


def write_table(path, rows, total_mw, extra=()):
    with open(path, "w") as stream:
        stream.write("group\tcells\tswitching_mw\tinternal_mw\tleakage_mw\ttotal_mw\tshare_pct\n")
        for group, (count, switching, internal, leakage) in list(rows.items()) + list(extra):
            total = switching + internal + leakage
            stream.write(f"{group}\t{count}\t{switching:.4f}\t{internal:.4f}\t{leakage:.4f}\t{total:.4f}\t"
                         f"{100 * total / total_mw:.1f}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("vrf_slice", "vrf_top"), required=True)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--slice-signoff", help="sign-off run of the slice, for the top's blocks")
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--entry-gates", default=r"^u_regfile\.g_entry\[\d+\]\.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance-mw", type=float, default=0.005)
    parser.add_argument("--hold-limit-mw", type=float, required=True, help="the hold buffers' power at most")
    args = parser.parse_args()

    netlist = Netlist(args.dump)
    signoff_w = check_against_signoff(netlist, f"{args.signoff}/power/instances.tsv")
    try:
        with open(f"{args.signoff}/report.json") as stream:
            reported_mw = json.load(stream)["figures"]["power_mw"]
    except (OSError, KeyError, ValueError) as error:
        raise Fail(f"no power_mw in {args.signoff}/report.json: {error}")

    if args.level == "vrf_slice":
        groups, register_file = slice_groups(netlist, args.entry_gates)
        rows = summarize(netlist, groups, SLICE_ORDER)
        split = [netlist.split[flop] for flop in register_file]
        extra = [
            (f"of the register file flops' internal power, {name}", [len(split), 0.0, sum(part[column] for part in split) * 1e3, 0.0])
            for name, column in (("clock pin", 3), ("D, SI and SE pins", 1), ("QN output", 2))
        ]
        internal = sum(part[0] for part in split) * 1e3
        if abs(internal - rows["register file flops"][2]) > 1e-6:
            raise Fail(f"flop split recomputed at {internal:.6f} mW of internal power, "
                       f"sign-off has {rows['register file flops'][2]:.6f} mW")
        blocks_mw = 0.0
    else:
        if not args.slice_signoff:
            raise Fail("the top needs --slice-signoff for the power of its blocks")
        groups = top_groups(netlist)
        rows = summarize(netlist, groups, TOP_ORDER)
        count = rows["blocks"][0]
        if count != args.blocks:
            raise Fail(f"{count} blocks in the top, {args.blocks} expected")
        if any(abs(value) > 0 for value in rows["blocks"][1:]):
            raise Fail("the top's instance table charges power to its blocks, which would count them twice")
        slice_table = read_tsv(f"{args.slice_signoff}/power/instances.tsv")
        parts = [sum(float(row[column]) for row in slice_table) * 1e3 for column in (3, 2, 4)]
        slice_mw = sum(parts)
        if not slice_table or slice_mw <= 0:
            raise Fail(f"no slice power in {args.slice_signoff}/power/instances.tsv")
        blocks_mw = count * slice_mw
        del rows["blocks"]
        extra = [(f"slices, {count} at {slice_mw:.3f} mW from their own sign-off",
                  [count] + [count * part for part in parts])]

    grouped_mw = sum(sum(row[1:]) for row in rows.values())
    if abs(grouped_mw - signoff_w * 1e3) > args.tolerance_mw:
        raise Fail(f"groups add up to {grouped_mw:.4f} mW, the instance table to {signoff_w * 1e3:.4f} mW")
    if abs(grouped_mw + blocks_mw - reported_mw) > args.tolerance_mw:
        raise Fail(f"groups and blocks add up to {grouped_mw + blocks_mw:.4f} mW, sign-off reports {reported_mw:.4f} mW")

    write_table(args.out, rows, grouped_mw + blocks_mw, extra)
    with open(args.out) as stream:
        sys.stdout.write(stream.read())
    hold_mw = sum(rows["hold buffers"][1:])
    if hold_mw > args.hold_limit_mw:
        raise Fail(f"hold buffers draw {hold_mw:.3f} mW, limit {args.hold_limit_mw:.3f} mW")
    print(f"PASS {args.level}: {grouped_mw:.3f} mW in {len(rows)} groups"
          + (f", {grouped_mw + blocks_mw:.3f} mW with the blocks" if blocks_mw else "")
          + f", sign-off {reported_mw:.3f} mW, hold buffers {hold_mw:.3f} mW (limit {args.hold_limit_mw:.3f})")


if __name__ == "__main__":
    try:
        main()
    except Fail as error:
        print(f"FAIL {error}")
        sys.exit(1)
