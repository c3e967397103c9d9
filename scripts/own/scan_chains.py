#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py : trace scan chains in a netlist, write the shift test
# -----------------------------------------------------------------------------
"""Trace every scan chain of a gate-level netlist from scan_in[i] to
scan_out[i], check that each scan flip-flop is on exactly one chain and that a
chain holds one clock, and write a testbench that shifts a pattern through all
chains at once and checks each change of scan enable against every clock.
Prints PASS or FAIL for each item; exits 1 on a failure and 2 when an input
cannot be read."""

import argparse
import fnmatch
import glob
import json
import os
import re
import shlex
import subprocess
import sys

REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL_PRIMITIVE = re.compile(r"\baltos_(dff|latch)")
SCAN_ENABLE_CHECKS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_enable_checks.sv")
SCAN_ENABLE_TIMING = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_enable_timing.sv")


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1


# -----------------------------------------------------------------------------
# Cell and macro models: port directions
# -----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_models(paths):
    """Port directions, widths and kind of every module in the model files."""
    models = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, flags=re.S):
            name, body = match.group(1), match.group(2)
            ports = {}
            for decl in re.finditer(
                    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;,)]+(?:,\s*(?!input|output|inout)\w+)*)",
                    body):
                direction = decl.group(1)
                width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 1
                for port in re.findall(r"\w+", decl.group(5)):
                    if port not in ("wire", "reg", "logic"):
                        ports[port] = (direction, width)
            models[name] = {"ports": ports, "sequential": bool(SEQUENTIAL_PRIMITIVE.search(body))}
    return models


def model_for(models, cell):
    """Model of a cell; a low- or super-low-Vt cell takes its regular twin's."""
    if cell in models:
        return models[cell]
    twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    return models.get(twin)


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def normalize(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(expr, widths):
    """Net names of a connection, most significant first."""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        bits = []
        for part in split_top(expr[1:-1]):
            bits.extend(expression_bits(part, widths))
        return bits
    if re.match(r"^\d*'[bBhHdD]", expr):
        size = int(expr.split("'")[0] or 1)
        return ["1'b0"] * size
    if expr.startswith("\\"):
        return [normalize(expr)]
    match = re.match(r"^(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expr)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    match = re.match(r"^(\w+)\s*\[\s*(\d+)\s*\]$", expr)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if expr in widths and widths[expr][1] > 1:
        high, low = widths[expr][0], widths[expr][2]
        step = -1 if high >= low else 1
        return [f"{expr}[{i}]" for i in range(high, low + step, step)]
    return [expr]


def read_netlist(path, top):
    text = strip_comments(read_text(path))
    modules = {m.group(1): m.group(2)
               for m in re.finditer(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", text, flags=re.S)}
    if top not in modules:
        raise Unreadable(f"{path}: no module {top}")
    body = modules[top]
    statements = [s.strip() for s in split_top(body, ";")]
    ports, widths, instances = {}, {}, []
    for statement in statements[1:]:
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        if declaration:
            kind = declaration.group(1)
            for name in split_top(declaration.group(5)):
                name = normalize(name)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    widths[name] = (high, abs(high - low) + 1, low)
                    bit_names = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bit_names = [name]
                if kind != "wire":
                    for bit in bit_names:
                        ports[bit] = kind
            continue
        if statement.startswith("assign"):
            raise Unreadable(f"{path}: assign statements are not handled: {statement[:60]}")
        instance = re.match(rf"^(\w+)\s*(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise Unreadable(f"{path}: cannot parse '{statement[:80]}'")
        pins = {}
        for connection in split_top(instance.group(3)):
            pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin:
                raise Unreadable(f"{path}: cannot parse connection '{connection[:60]}' of {instance.group(2)}")
            pins[pin.group(1)] = pin.group(2)
        instances.append((instance.group(1), normalize(instance.group(2)), pins))
    return ports, widths, instances


# -----------------------------------------------------------------------------
# Connectivity
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, ports, widths, instances, models, blocks):
        self.ports = ports
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.missing = set()
        for cell, name, connections in instances:
            model = model_for(models, cell)
            if model is None:
                if connections and not PHYSICAL.match(cell):
                    self.missing.add(cell)
                self.cells[name] = cell
                continue
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, expr in connections.items():
                if pin not in model["ports"]:
                    raise Unreadable(f"{name}: {cell} has no pin {pin}")
                direction, width = model["ports"][pin]
                bits = expression_bits(expr, widths)
                if len(bits) != width and width > 1:
                    raise Unreadable(f"{name}/{pin}: {len(bits)} bits for a {width}-bit pin")
                for offset, net in enumerate(bits):
                    pin_name = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    self.pins[name][pin_name] = net
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_name))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_name))
        for port, direction in ports.items():
            if direction == "input":
                self.drivers.setdefault(port, []).append(("", port))
        self.blocks = blocks
        self.models = models

    def cell_of(self, instance):
        return self.cells[instance]

    def is_scan_flop(self, instance):
        pins = self.pins.get(instance, {})
        return "SI" in pins and "SE" in pins and self.cells[instance] not in self.blocks

    def is_repeater(self, instance):
        return bool(REPEATER.match(self.cells[instance])) and instance in self.pins

    def output_net(self, instance, names):
        for name in names:
            if name in self.pins[instance]:
                return name, self.pins[instance][name]
        return None, None

    def clock_root(self, net):
        """Port or pin at the root of a clock net, through buffers and gates."""
        depth = 0
        while depth < 200:
            depth += 1
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"net {net} ({len(drivers)} drivers)"
            instance, pin = drivers[0]
            if instance == "":
                return pin
            cell = self.cells[instance]
            pins = self.pins[instance]
            if CLOCK_GATE.match(cell) and "CLK" in pins:
                net = pins["CLK"]
            elif self.is_repeater(instance):
                inputs = [n for p, n in pins.items() if p not in ("Y",)]
                if len(inputs) != 1:
                    return f"{instance}/{pin}"
                net = inputs[0]
            else:
                return f"{instance}/{pin}"
        return f"net {net} (no root)"

    def reach(self, net):
        """Scan inputs, block scan pins and ports reached from a net through
        repeaters, each with the inversions on the way."""
        found, seen, frontier = [], set(), [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, parity))
            for instance, pin in self.loads.get(current, []):
                cell = self.cells[instance]
                if cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), parity))
                elif pin == "SI" and self.is_scan_flop(instance):
                    found.append(("flop", instance, parity))
                elif self.is_repeater(instance) and pin != "Y":
                    out = self.pins[instance].get("Y")
                    if out is not None:
                        frontier.append((out, parity ^ (1 if INVERTER.match(cell) else 0)))
        return found


# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
def block_number(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else -1


def trace_chain(design, index, block_chains):
    """Walk from scan_in[index]; returns the chain or an error text."""
    net = f"scan_in[{index}]"
    chain = {"index": index, "length": 0, "parity": 0, "flops": [], "clocks": set(), "segments": []}
    visited = set()
    while True:
        targets = design.reach(net)
        if len(targets) != 1:
            names = ", ".join(str(t[1]) for t in targets[:4])
            return None, f"net {net} reaches {len(targets)} scan inputs or ports ({names})"
        kind, target, parity = targets[0]
        chain["parity"] ^= parity
        if kind == "port":
            if target != f"scan_out[{index}]":
                return None, f"ends at {target}"
            return chain, None
        if kind == "flop":
            if target in visited:
                return None, f"loops at {target}"
            visited.add(target)
            chain["flops"].append(target)
            chain["length"] += 1
            chain["clocks"].add(design.clock_root(design.pins[target]["CLK"]))
            pin, net = design.output_net(target, ["QN", "Q"])
            if pin is None:
                return None, f"{target} drives no scan output"
            chain["parity"] ^= 1 if pin == "QN" else 0
            continue
        instance, pin = target
        cell = design.cells[instance]
        inner = int(re.search(r"\[(\d+)\]", pin).group(1))
        inner_chain = block_chains.get(cell, {}).get(inner)
        if inner_chain is None:
            return None, f"reaches {instance}/{pin}, and no chain {inner} of {cell} is known"
        if (instance, inner) in visited:
            return None, f"loops at {instance}/{pin}"
        visited.add((instance, inner))
        chain["segments"].append({"instance": instance, "chain": inner, "length": inner_chain["length"]})
        chain["length"] += inner_chain["length"]
        chain["parity"] ^= inner_chain["parity"]
        chain["clocks"].add(design.clock_root(design.pins[instance][inner_chain.get("clock_pin", "clk")]))
        net = design.pins[instance].get(f"scan_out[{inner}]")
        if net is None:
            return None, f"{instance}/scan_out[{inner}] is not connected"


def write_bench(path, top, ports, chains, clocks, held, extra, scan_enable, margin):
    """Shift testbench: every chain at once, a pseudo-random pattern of its
    length plus extra bits, each bit checked at scan_out, and a capture after
    the last bit. Each clock port has a check of scan enable's changes."""
    count = len(chains)
    longest = max(c["length"] for c in chains)
    total = longest + extra
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {total};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(c['length']) for c in chains)}}};",
        f"  localparam bit PARITY [CHAINS] = '{{{', '.join(str(c['parity']) for c in chains)}}};",
        f"  localparam int INDEX [CHAINS] = '{{{', '.join(str(c['index']) for c in chains)}}};",
        "  logic shift_clock = 1'b0;",
        "  bit pattern [CHAINS][CYCLES + 1];",
        "  int mismatches [CHAINS];",
        "  int unknown_before [CHAINS];",
        "  logic [31:0] state = 32'h1234_5678;",
    ]
    declared = {}
    for port, direction in ports.items():
        base = port.split("[")[0]
        declared.setdefault(base, []).append((port, direction))
    connections = []
    for base, bits in sorted(declared.items()):
        indices = [int(re.search(r"\[(\d+)\]", p).group(1)) for p, _ in bits if "[" in p]
        range_text = f"[{max(indices)}:{min(indices)}] " if indices else ""
        direction = bits[0][1]
        if direction == "input":
            if base in clocks:
                lines.append(f"  wire {range_text}{base} = shift_clock;")
            elif base == scan_enable:
                lines.append(f"  wire {range_text}{base};")
            else:
                lines.append(f"  logic {range_text}{base} = '{held.get(base, '0')};")
        else:
            lines.append(f"  wire {range_text}{base};")
        connections.append(f"    .{base}({base})")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append(f"  scan_enable_timing u_scan_enable (.scan_en({scan_enable}));")
    for clock in sorted(clocks):
        lines.append(f"  scan_enable_checks #(.CLOCK(\"{clock}\"), .MARGIN({margin:.3f})) u_scan_enable_{clock} "
                     f"(.clock({clock}), .scan_en({scan_enable}));")
    lines += [
        "  task automatic pulse();",
        "    #5.0 shift_clock = 1'b1;",
        "    #5.0 shift_clock = 1'b0;",
        "  endtask",
        "  function automatic bit next_bit();",
        "    state = state ^ (state << 13);",
        "    state = state ^ (state >> 17);",
        "    state = state ^ (state << 5);",
        "    return state[0];",
        "  endfunction",
        "  initial begin",
        "    int errors;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      mismatches[c] = 0;",
        "      unknown_before[c] = 1;",
        "    end",
        "    u_scan_enable.change(1'b1);",
        "    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        "      #1.0;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        pattern[c][cycle] = next_bit();",
        "        scan_in[INDEX[c]] = pattern[c][cycle];",
        "      end",
        "      #4.0 shift_clock = 1'b1;",
        "      #2.5;",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        if (cycle == LENGTH[c] - 1 && !$isunknown(scan_out[INDEX[c]])) unknown_before[c] = 0;",
        "        if (cycle >= LENGTH[c] && scan_out[INDEX[c]] !== (pattern[c][cycle - LENGTH[c] + 1] ^ PARITY[c])) begin",
        "          if (mismatches[c] == 0)",
        "            $display(\"chain %0d: scan_out %b after shift %0d, expected %b\", INDEX[c], scan_out[INDEX[c]], cycle,",
        "                     pattern[c][cycle - LENGTH[c] + 1] ^ PARITY[c]);",
        "          mismatches[c]++;",
        "        end",
        "      end",
        "      #2.5 shift_clock = 1'b0;",
        "    end",
        # A capture after the last compared bit, so that scan enable also falls
        # and rises again under its checks
        "    u_scan_enable.change(1'b0);",
        "    pulse();",
        "    u_scan_enable.change(1'b1);",
        "    pulse();",
    ]
    lines += [f"    u_scan_enable_{clock}.report();" for clock in sorted(clocks)]
    lines += [
        "    errors = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      $display(\"CHAIN %0d length %0d parity %0d checked %0d mismatches %0d unknown_before %0d\", INDEX[c],",
        "               LENGTH[c], PARITY[c], CYCLES - LENGTH[c] + 1, mismatches[c], unknown_before[c]);",
        "      if (mismatches[c] != 0) errors++;",
        "    end",
        "    if (errors == 0) $display(\"SHIFT PASS\");",
        "    else $display(\"SHIFT FAIL\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cell_models(path, cell_dir):
    """Every cell of the kit in regular, low and super-low Vt. The kit ships
    regular-Vt models only, so the other two are renamed copies."""
    sources = {}
    primitives = {}
    for model_path in sorted(glob.glob(os.path.join(cell_dir, "*.v"))):
        if os.path.basename(model_path) == "dff.v":
            continue
        text = read_text(model_path)
        for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive", text, flags=re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule", text, flags=re.S):
            sources.setdefault(match.group(1), match.group(0))
    out = ["`timescale 1ns/1ps", "`celldefine"] + list(primitives.values())
    for name, source in sorted(sources.items()):
        out.append(source)
        if name.endswith("_ASAP7_75t_R"):
            for flavour in ("L", "SL"):
                twin = name[:-1] + flavour
                out.append(re.sub(rf"\bmodule\s+{name}\b", f"module {twin}", source, count=1))
    out.append("`endcelldefine")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")


def read_bound(path, port):
    """Margin in ns from the one set_max_delay in ps from the port."""
    if not path:
        raise Unreadable("--scan-enable-bound is needed for the shift simulation")
    pattern = rf"^\s*set_max_delay\s+(\S+)\s+-from\s+\[get_ports\s+{re.escape(port)}\]\s*$"
    bounds = re.findall(pattern, strip_tcl_comments(read_text(path)), flags=re.M)
    if len(bounds) != 1:
        raise Unreadable(f"{path}: {len(bounds)} set_max_delay lines from {port}, and one is needed")
    try:
        return float(bounds[0]) / 1000.0
    except ValueError as error:
        raise Unreadable(f"{path}: bound '{bounds[0]}' on {port} is not a number") from error


def strip_tcl_comments(text):
    return re.sub(r"^\s*#[^\n]*", "", text, flags=re.M)


def simulate(report, args, chains):
    """Run the shift testbench and judge each chain from its log."""
    log_path = os.path.join(args.out, "shift.log")
    command = shlex.split(args.simulate) + ["scan_shift_tb", os.path.join(args.out, "cells.v")] + args.sim_files \
        + [args.netlist, SCAN_ENABLE_CHECKS, args.scan_enable_timing, os.path.join(args.out, "scan_shift_tb.sv")]
    with open(log_path + ".cmd", "w", encoding="utf-8") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, check=False)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    text = read_text(log_path)
    verdict = re.findall(r"^SHIFT (PASS|FAIL)$", text, flags=re.M)
    report.item("shift simulation", status == 0 and verdict == ["PASS"],
                f"exit {status}, verdict {verdict[-1] if verdict else 'none'}, log {log_path}")
    seen = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) parity (\d+) checked (\d+) mismatches (\d+) "
                             r"unknown_before (\d+)$", text, flags=re.M):
        seen[int(match.group(1))] = [int(match.group(i)) for i in range(2, 7)]
    for chain in chains:
        figures = seen.get(chain["index"])
        if figures is None:
            report.item(f"shift chain {chain['index']}", False, "no result in the log")
            continue
        length, parity, checked, mismatches, unknown_before = figures
        # From an all-X start the output is still unknown one shift short of
        # the length, so no shorter path exists.
        report.item(f"shift chain {chain['index']}",
                    length == chain["length"] and parity == chain["parity"] and checked > 0
                    and mismatches == 0 and unknown_before == 1,
                    f"{checked} bits out after exactly {length} shifts with parity {parity}, {mismatches} wrong, "
                    f"{'unknown' if unknown_before else 'known'} one shift earlier")

    # Scan enable must have risen and fallen under each clock's check, or the
    # check proved nothing.
    checked = {}
    for match in re.finditer(r"^SCAN ENABLE (\S+) rising (\d+) falling (\d+) violations (\d+) margin (\S+)$", text,
                             flags=re.M):
        checked[match.group(1)] = [int(match.group(i)) for i in range(2, 5)] + [match.group(5)]
    for clock in sorted(set(args.clock)):
        figures = checked.get(clock)
        if figures is None:
            report.item(f"scan enable {clock}", False, "no result in the log")
            continue
        rises, falls, violations, margin = figures
        report.item(f"scan enable {clock}", rises > 0 and falls > 0 and violations == 0,
                    f"{rises} rising and {falls} falling changes, {violations} failed checks (clock low, {margin} ns "
                    f"from each rising edge)")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models and block RTL, for pin directions")
    parser.add_argument("--block", action="append", default=[], help="NAME=CHAINS.json of a hardened block")
    parser.add_argument("--clock", action="append", default=[], help="clock port, driven by the shift clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held through the shift")
    parser.add_argument("--off-chain", action="append", default=[], help="flip-flops that may stay off the chains")
    parser.add_argument("--extra", type=int, default=96, help="bits shifted past the longest chain")
    parser.add_argument("--out", required=True, help="folder for the chain list, cell models and testbench")
    parser.add_argument("--simulate", help="simulator command, which takes the top's name and then the files")
    parser.add_argument("--sim-files", nargs="*", default=[], help="macro models and block netlists")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the simulation")
    parser.add_argument("--scan-enable", default="scan_en", help="scan enable port")
    parser.add_argument("--scan-enable-bound", help="constraints whose set_max_delay on the scan enable port, in ps, "
                                                    "sets the margin that its checks demand")
    parser.add_argument("--scan-enable-timing", default=SCAN_ENABLE_TIMING,
                        help="module scan_enable_timing, which drives scan enable")
    args = parser.parse_args()

    report = Report()
    try:
        block_chains = {}
        for entry in args.block:
            name, path = entry.split("=", 1)
            data = json.loads(read_text(path))
            block_chains[name] = {int(c["index"]): c for c in data["chains"]}
        cell_files = sorted(glob.glob(os.path.join(args.cells, "*.v")))
        if not cell_files:
            raise Unreadable(f"no cell models in {args.cells}")
        models = read_models(cell_files + args.models)
        ports, widths, instances = read_netlist(args.netlist, args.top)
        design = Design(ports, widths, instances, models, set(block_chains))
        held = dict(entry.split("=", 1) for entry in args.hold)
        margin = None
        if args.simulate or args.scan_enable_bound:
            margin = read_bound(args.scan_enable_bound, args.scan_enable)
            read_text(args.scan_enable_timing)
            for port in args.clock + [args.scan_enable]:
                if ports.get(port) != "input":
                    raise Unreadable(f"{args.netlist}: no input port {port}")
            if args.scan_enable in held:
                raise Unreadable(f"{args.scan_enable} is driven by scan_enable_timing and cannot be held")
    except (Unreadable, ValueError, KeyError) as error:
        print(f"FAIL  {'inputs':<24} {error}")
        print("0 passed, 1 failed")
        return 2

    report.item("cell models", not design.missing,
                f"{len(set(design.cells.values()))} cell types, no model for {sorted(design.missing)[:5]}"
                if design.missing else f"{len(set(design.cells.values()))} cell types, each with a model or empty")

    scan_ins = sorted(int(re.search(r"\[(\d+)\]", p).group(1)) for p in ports if p.startswith("scan_in["))
    scan_outs = sorted(int(re.search(r"\[(\d+)\]", p).group(1)) for p in ports if p.startswith("scan_out["))
    report.item("scan ports", scan_ins and scan_ins == scan_outs,
                f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports")

    chains = []
    on_chain = {}
    for index in scan_ins:
        chain, problem = trace_chain(design, index, block_chains)
        if chain is None:
            report.item(f"chain {index}", False, problem)
            continue
        clocks = sorted(chain["clocks"])
        for flop in chain["flops"]:
            on_chain.setdefault(flop, []).append(index)
        segments = "".join(f", through {s['instance']} chain {s['chain']} ({s['length']})" for s in chain["segments"])
        # Block k's chain j is chain (chains of a block) * k + j.
        misrouted = [s for s in chain["segments"]
                     if index != len(block_chains[design.cells[s["instance"]]]) * block_number(s["instance"])
                     + s["chain"]]
        if misrouted:
            segments += ", which is not this chain's place"
        report.item(f"chain {index}", len(clocks) == 1 and chain["length"] > 0 and not misrouted,
                    f"{chain['length']} flip-flops, parity {chain['parity']}, "
                    f"{'mixes clocks' if len(clocks) > 1 else 'clock'} {', '.join(clocks)}{segments}")
        chains.append(chain)

    scan_flops = [name for name in design.pins if design.is_scan_flop(name)]
    off = [name for name in scan_flops if name not in on_chain]
    twice = [name for name, where in on_chain.items() if len(where) > 1]
    report.item("scan flip-flops", not off and not twice,
                f"{len(scan_flops)} in the netlist, {len(on_chain)} on chains, {len(off)} on none"
                f"{' such as ' + ', '.join(off[:3]) if off else ''}, {len(twice)} on two")

    plain = [name for name in design.pins
             if not design.is_scan_flop(name) and not CLOCK_GATE.match(design.cells[name])
             and (model_for(models, design.cells[name]) or {}).get("sequential")]
    unexplained = [name for name in plain if not any(fnmatch.fnmatchcase(name, p) for p in args.off_chain)]
    report.item("flip-flops off chains", not unexplained,
                f"{len(plain)} without scan, {len(unexplained)} of them not named by {args.off_chain}"
                f"{' such as ' + ', '.join(unexplained[:3]) if unexplained else ''}")

    os.makedirs(args.out, exist_ok=True)
    summary = {"netlist": os.path.abspath(args.netlist), "top": args.top, "chains": [
        {"index": c["index"], "length": c["length"], "parity": c["parity"], "clock": sorted(c["clocks"]),
         "segments": c["segments"], "first": c["flops"][:1], "last": c["flops"][-1:]} for c in chains]}
    with open(os.path.join(args.out, f"{args.top}_chains.json"), "w", encoding="utf-8") as handle:
        json.dump(summary, handle, indent=1)

    if chains and margin is not None:
        write_bench(os.path.join(args.out, "scan_shift_tb.sv"), args.top, ports, chains, set(args.clock), held,
                    args.extra, args.scan_enable, margin)
        write_cell_models(os.path.join(args.out, "cells.v"), args.cells)
        if args.simulate:
            simulate(report, args, chains)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
