#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cone_edits.py : netlist edits of the new registers' fan-in cones
# -----------------------------------------------------------------------------
"""Write the netlist edits that add the new registers of a change to a routed
database.

The patched RTL is synthesized as the release was. Registers that the release
lacks are found by name in the two register records, and the fan-in cone of
each of their inputs is copied from the new netlist, up to the registers,
ports and macro pins that both designs share. The edits are written as calls
of the ECO stage's procedures, one cell or connection a line."""

import argparse
import gzip
import re
import sys
from collections import Counter

INSTANCE = re.compile(r'^\s+([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
LIB_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
LIB_PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
LIB_DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
LIB_BUS = re.compile(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)')


def fail(message):
    print(f"cone_edits: {message}", file=sys.stderr)
    sys.exit(1)


def read_outputs(paths):
    """Output pins of every cell of the Liberty files, bus pins by base name."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = LIB_CELL.match(line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = LIB_PIN.match(line) or LIB_BUS.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIB_DIRECTION.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(re.sub(r'\[.*', '', pin))
    return outputs


def read_netlist(path):
    text = open(path).read()
    start = text.find(");")
    if start < 0:
        fail(f"{path}: no module header")
    instances = {}
    for match in INSTANCE.finditer(text[start + 2:]):
        kind, name, body = match.groups()
        if kind in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (kind, pins)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_registers(path):
    """Register name to instance name, from a register record."""
    registers = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 3 and fields[1] == "kept":
            registers[fields[0]] = fields[2]
    if not registers:
        fail(f"{path}: no kept registers")
    return registers


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--registers", required=True, help="register record of that netlist")
    parser.add_argument("--released-registers", required=True, help="register record of the release")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--prefix", default="eco1_", help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    outputs = read_outputs(args.liberty)
    instances = read_netlist(args.netlist)
    registers = read_registers(args.registers)
    released = read_registers(args.released_registers)

    new_registers = sorted(set(registers) - set(released))
    gone = sorted(set(released) - set(registers))
    if gone:
        fail(f"registers of the release missing from the new netlist: {' '.join(gone[:5])}")
    if not new_registers:
        fail("the new netlist has no register that the release lacks")

    # Driver of every net
    driver = {}
    for name, (kind, pins) in instances.items():
        if kind not in outputs:
            fail(f"cell {kind} of {name} is in no Liberty file")
        for pin, net in pins.items():
            if pin in outputs[kind] and net:
                driver[net] = (name, pin)

    # Cones, from each new register's inputs back to what both designs hold
    register_cells = {registers[name] for name in new_registers}
    cone = set()
    starts = {}
    stack = []
    for cell in sorted(register_cells):
        kind, pins = instances[cell]
        for pin, net in pins.items():
            if pin not in outputs[kind] and pin != "CLK":
                stack.append(net)
    while stack:
        net = stack.pop()
        if net in starts or re.fullmatch(r"1'b[01]", net):
            if re.fullmatch(r"1'b[01]", net):
                fail(f"constant {net} in a cone: the netlist should hold tie cells")
            continue
        if net not in driver:
            starts[net] = ("port", net)
            continue
        name, pin = driver[net]
        kind, pins = instances[name]
        sequential = name in register_cells or "DFF" in kind or not kind.endswith(("_R", "_L", "_SL"))
        if sequential:
            if name not in register_cells:
                starts[net] = ("pin", name, pin)
            continue
        if name in cone:
            continue
        cone.add(name)
        for other_pin, other_net in pins.items():
            if other_pin not in outputs[kind]:
                stack.append(other_net)

    # Edits
    lines = [
        "# Generated by flow/smem_cluster/eco1/cone_edits.py from",
        f"# {args.netlist}; do not edit.",
        f"# New registers {len(new_registers)}, cone cells {len(cone)}, start nets {len(starts)}",
        "",
    ]
    for net, start in sorted(starts.items()):
        if start[0] == "port":
            lines.append(f"start_port_net {tcl_word(net)}")
        else:
            lines.append(f"start_pin_net {tcl_word(net)} {tcl_word(start[1])} {start[2]}")
    lines.append("")
    for cell in sorted(register_cells):
        lines.append(f"add_register {tcl_word(cell)} {instances[cell][0]}")
    for cell in sorted(cone):
        lines.append(f"add_cell {tcl_word(args.prefix + cell)} {instances[cell][0]}")
    lines.append("")
    for cell in sorted(register_cells) + sorted(cone):
        kind, pins = instances[cell]
        new_name = cell if cell in register_cells else args.prefix + cell
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and cell in register_cells:
                continue
            if not net:
                continue
            lines.append(f"join_pin {tcl_word(new_name)} {pin} {tcl_word(net)}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    kinds = Counter(instances[cell][0] for cell in cone)
    print(f"cone_edits: {len(new_registers)} new registers, {len(cone)} cone cells, {len(starts)} start nets")
    for kind, count in kinds.most_common():
        print(f"  {count:4d}  {kind}")


if __name__ == "__main__":
    main()
