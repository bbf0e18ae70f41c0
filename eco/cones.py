#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cones.py  Fan-in cones of changed registers, as an edit plan
# ----------------------------------------------------------------------

import argparse
import re
import sys


def lef_pins(paths):
    outputs = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    inputs = set()
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words or words[0] in ("module", "endmodule", "wire", "output", "inout"):
            continue
        if words[0] == "input":
            body = statement.split(None, 1)[1]
            match = re.match(r"\s*\[(\d+):(\d+)\]\s*(\S+)", body)
            if match:
                high, low, name = int(match[1]), int(match[2]), plain(match[3])
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(plain(body.strip()))
            continue
        if words[0] == "assign":
            sys.exit(f"cones: assign statements are not handled: {statement.strip()[:80]}")
        if len(words) < 3:
            continue
        pins = {}
        for pin, net in connection.findall(words[2]):
            if net.startswith("{"):
                # bus pin, most significant bit first
                bits = [plain(bit.strip()) for bit in net.strip("{} ").split(" , ")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        cells[plain(words[1])] = (words[0], pins)
    return cells, inputs


def changed_registers(status_log):
    """Register names from equiv_status's unproven list."""
    names = set()
    pattern = re.compile(r"Unproven \$equiv \S+ \\(\S+)_gold(?: \[(\d+)\])?")
    for line in open(status_log):
        match = pattern.search(line)
        if match:
            names.add(match[1] if match[2] is None else f"{match[1]}[{match[2]}]")
    if not names:
        sys.exit(f"cones: no unproven register in {status_log}")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--status", required=True, help="equiv_status log of the changed module")
    parser.add_argument("--scope", required=True, help="regular expression of the module's instance paths")
    parser.add_argument("--instances", type=int, required=True, help="instances of the module")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_pins(args.lef)
    cells, inputs = read_netlist(args.netlist)
    registers = changed_registers(args.status)

    # Flops, macros and clock gates bound the cones
    def is_bound(cell):
        return re.match(r"(DFF|SDF|ICG|fake)", cell) is not None

    driver = {}
    for name, (cell, pins) in cells.items():
        if cell not in outputs:
            sys.exit(f"cones: {cell} is in no LEF")
        for pin, net in pins.items():
            if pin in outputs[cell]:
                driver[net] = (name, pin)

    scope = re.compile(args.scope)
    targets = []
    for name, (cell, pins) in sorted(cells.items()):
        match = scope.match(name)
        if match and is_bound(cell) and name[match.end():].removesuffix("_reg") in registers:
            targets.append(name)
    expected = len(registers) * args.instances
    if len(targets) != expected:
        sys.exit(f"cones: {len(targets)} changed flops found, {expected} expected")

    # Walk back from each D pin
    copied = set()
    leaves = {}
    stack = [cells[name][1]["D"] for name in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if net in inputs:
                leaves[net] = {"bterm": net}
                continue
            sys.exit(f"cones: net {net} has no driver")
        name, pin = driver[net]
        cell, pins = cells[name]
        if is_bound(cell):
            leaves[net] = {"iterm": f"{name}/{pin}"}
            continue
        copied.add(name)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[cell]:
                stack.append(other_net)

    # New names for the copied gates and their nets
    net_names = {}
    for net in sorted(seen):
        if net not in leaves:
            net_names[net] = f"{args.prefix}n{len(net_names)}"
    plan_cells = []
    for index, name in enumerate(sorted(copied)):
        cell, pins = cells[name]
        connections = {}
        for pin, net in sorted(pins.items()):
            if net in net_names:
                connections[pin] = {"net": net_names[net]}
            elif net in leaves:
                connections[pin] = leaves[net]
            elif pin in outputs[cell]:
                # second output of an adder cell, read only outside the cones
                continue
            else:
                sys.exit(f"cones: input {name}/{pin} on unvisited net {net}")
        plan_cells.append({"name": f"{args.prefix}c{index}", "from": name, "cell": cell, "pins": connections})
    plan_flops = []
    for name in targets:
        net = cells[name][1]["D"]
        plan_flops.append({"inst": name, "d": {"net": net_names[net]} if net in net_names else leaves[net]})

    # One Tcl list a line: cell NAME MASTER {PIN KIND VALUE}..., flop NAME KIND VALUE
    def term(connection):
        (kind, value), = connection.items()
        return f"{kind} {{{value}}}"

    with open(args.out, "w") as handle:
        handle.write(f"# Generated by eco/cones.py from {args.netlist}; do not edit\n")
        for cell in plan_cells:
            pins = " ".join(f"{{{pin} {term(value)}}}" for pin, value in cell["pins"].items())
            handle.write(f"cell {{{cell['name']}}} {cell['cell']} {{{cell['from']}}} {pins}\n")
        for flop in plan_flops:
            handle.write(f"flop {{{flop['inst']}}} {term(flop['d'])}\n")
    kinds = {}
    for leaf in leaves.values():
        kind = "port" if "bterm" in leaf else cells[leaf["iterm"].split("/")[0]][0]
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"cones: {len(targets)} flops of {len(registers)} registers, {len(plan_cells)} gates, "
          f"{len(net_names)} nets, {len(leaves)} leaves ({', '.join(f'{k} {v}' for k, v in sorted(kinds.items()))})")


if __name__ == "__main__":
    main()
