#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_timing.py : cluster timing views against the cluster's sign-off
# -----------------------------------------------------------------------------
import argparse
import csv
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cluster_ports  # noqa: E402
import liberty  # noqa: E402

CORNERS = {"slow": "SS", "fast": "FF"}
CHIP_TOP = "smem_chip"


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0

    def item(self, verdict, text):
        print("%-5s %s" % (verdict, text))
        if verdict == "PASS":
            self.passed += 1
        elif verdict == "FAIL":
            self.failed += 1
        else:
            self.open += 1


# =============================================================================
# Inputs
# =============================================================================
def write_chip(ports, path):
    """A chip top that wires every cluster port to a port of its own."""
    lines = ["module %s (" % CHIP_TOP]
    declarations = []
    for name, direction, width in ports:
        vector = "[%d:0] " % (width - 1) if width > 1 else ""
        declarations.append("  %s %s%s" % (direction, vector, name))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("  smem_cluster u_cluster (")
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


PORTS = r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\[\]]+(?:\[[^\]]*\])?))\]"


def sdc_budgets(path, names):
    """{(pin, input|output, max|min): ps} of the set_*_delay lines of an SDC."""
    text = open(path).read().replace("\\\n", " ")
    budgets = {}
    variables = {}
    for line in text.splitlines():
        line = line.split("#")[0]
        assignment = re.match(r"\s*set\s+(\w+)\s+" + PORTS + r"\s*$", line)
        if assignment:
            variables[assignment.group(1)] = (assignment.group(2) or assignment.group(3)).split()
            continue
        command = re.match(r"\s*set_(input|output)_delay\b(.*)", line)
        if not command:
            continue
        targets = re.search(PORTS + r"\s*$", command.group(2))
        reference = re.search(r"\$(\w+)\s*$", command.group(2))
        value = re.search(r"-(max|min)\s+(?:\[\w+\s+)?(-?[\d.]+)", command.group(2))
        if targets:
            patterns = (targets.group(1) or targets.group(2)).split()
        elif reference and reference.group(1) in variables:
            patterns = variables[reference.group(1)]
        else:
            patterns = None
        if patterns is None or not value:
            raise ValueError("cannot read '%s' in %s" % (line.strip(), path))
        for pattern in patterns:
            regex = port_regex(pattern)
            for name in names:
                if regex.match(name):
                    budgets[(name, command.group(1), value.group(1))] = float(value.group(2))
    return budgets


def allowed_unread(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = []
    for allow in config.get("allow", []):
        if allow.get("what") == "unread_input":
            names.extend(allow.get("names", []))
    return names


def clock_tree_paths(library_path, clock):
    """The view's earliest and latest clock tree paths of a clock pin, at zero slew."""
    root = liberty.parse(liberty.read_text(library_path))
    pin = liberty.pins(liberty.cell(root, "smem_cluster")).get(clock)
    if pin is None:
        raise ValueError("no pin %s in %s" % (clock, library_path))
    found = {}
    for timing in pin.find("timing"):
        kind = timing.attributes.get("timing_type", "")
        if kind in ("max_clock_tree_path", "min_clock_tree_path"):
            tables = timing.find("cell_rise")
            if tables:
                found[kind] = liberty.first_value(tables[0])
    if len(found) != 2:
        raise ValueError("%s: %s has no clock tree paths" % (library_path, clock))
    return found, root


def reference_latency(path, clock):
    """Early and late latency (ps) of a clock's budget reference register, from the view's table."""
    if not os.path.exists(path):
        raise ValueError("no clock latency table %s" % path)
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    found = [row for row in rows if row.get("clock") == clock]
    if len(found) != 1:
        raise ValueError("%s: %d rows for %s" % (path, len(found), clock))
    return float(found[0]["early_ps"]), float(found[0]["late_ps"]), found[0]["reference"]


def view_arcs(root):
    return {name: liberty.arcs(group) for name, group in liberty.pins(liberty.cell(root, "smem_cluster")).items()}


# =============================================================================
# Figures
# =============================================================================
def run_timer(command, libraries, netlist, sdc, latency, report, log):
    environment = dict(os.environ, CHIP_LIBS=" ".join(libraries), CHIP_NETLIST=netlist, CHIP_TOP=CHIP_TOP,
                       CHIP_SDC=sdc, CHIP_REPORT=report, FABRIC_EARLY="%.3f" % latency[0],
                       FABRIC_LATE="%.3f" % latency[1])
    if os.path.exists(report):
        os.remove(report)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "chip_timing.tcl")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(command) + [script], env=environment, stdout=handle,
                                stderr=subprocess.STDOUT).returncode
    problems = [line.rstrip() for line in open(log) if re.match(r"(\[ERROR|Error:|\[WARNING STA-\d+\].*not found)", line)]
    if status != 0 or problems or not os.path.exists(report):
        raise RuntimeError("timer session failed (exit %d), see %s%s" % (status, log,
                           "".join("\n      " + line for line in problems[:5])))
    figures = {}
    lines = open(report).read().splitlines()
    if not lines or lines[-1] != "end":
        raise RuntimeError("%s ends early" % report)
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != "port":
            raise RuntimeError("unread line in %s: %s" % (report, line))
        _, name, direction, check, slack, start, end = fields
        figures[(name, check)] = (None if slack == "untimed" else float(slack), direction, start, end)
    return figures


def signoff_figures(path, names):
    """Worst setup and hold slack (ps) of each port's budget paths in a sign-off report."""
    if not os.path.exists(path):
        raise RuntimeError("no sign-off timing report %s" % path)
    figures = {}
    ended = False
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise RuntimeError("unread slack line in %s: %s" % (path, line.strip()))
        _, side, role, is_port, slack, end, start = fields
        check = "setup" if side == "max" else "hold"
        if is_port == "1" and role == "output " + check and end in names:
            port = end
        elif is_port == "0" and role == check and start in names:
            port = start
        else:
            continue
        value = float(slack) * 1000
        if (port, check) not in figures or value < figures[(port, check)]:
            figures[(port, check)] = value
    if not ended:
        raise RuntimeError("%s ends early" % path)
    return figures


def slack_of(figure):
    return figure[0] if isinstance(figure, tuple) else figure


def worst(figures, ports, check):
    values = [slack_of(figures[(port, check)]) for port in ports if slack_of(figures.get((port, check))) is not None]
    return min(values) if values else None


def text(value):
    return "-" if value is None else "%+.1f" % value


# =============================================================================
# Check
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--views", required=True, help="folder of smem_cluster_CORNER.lib")
    parser.add_argument("--cells-slow", nargs="+", required=True)
    parser.add_argument("--cells-fast", nargs="+", required=True)
    parser.add_argument("--chip-sdc", required=True)
    parser.add_argument("--cluster-sdc", required=True)
    parser.add_argument("--signoff", required=True, help="the cluster's sign-off folder")
    parser.add_argument("--config", required=True, help="the cluster's sign-off configuration")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the timer")
    parser.add_argument("--tolerance", type=float, required=True, help="ps the view may read better")
    parser.add_argument("--tolerance-worse", type=float, required=True, help="ps the view may read worse")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    result = Result()
    os.makedirs(arguments.out, exist_ok=True)

    ports = cluster_ports.read_rtl_ports(arguments.rtl)
    directions = cluster_ports.bits(ports)
    netlist = os.path.join(arguments.out, "smem_chip.v")
    write_chip(ports, netlist)
    groups = {name: [pin for pin in directions if cluster_ports.group_of(pin) == name]
              for name in cluster_ports.TIMED_GROUPS}
    unread_names = set(allowed_unread(arguments.config))
    unread = {pin for pin in directions if pin in unread_names or cluster_ports.base_name(pin) in unread_names}

    # Budgets of the chip against the cluster's own constraints
    judged = [pin for name in cluster_ports.TIMED_GROUPS for pin in groups[name]]
    try:
        cluster_budgets = sdc_budgets(arguments.cluster_sdc, judged)
        chip_budgets = sdc_budgets(arguments.chip_sdc, judged)
    except (OSError, ValueError) as error:
        cluster_budgets, chip_budgets = {}, {}
        print("      %s" % error)
    differ = sorted(key for key in set(cluster_budgets) | set(chip_budgets)
                    if cluster_budgets.get(key) != chip_budgets.get(key))
    missing = [pin for pin in judged if not any((pin, directions[pin], side) in chip_budgets for side in ("max", "min"))]
    if differ or missing:
        for key in differ[:8]:
            print("      %s %s -%s: cluster %s, chip %s" % (key[0], key[1], key[2], cluster_budgets.get(key),
                                                           chip_budgets.get(key)))
        result.item("FAIL", "budgets: %d differ from the cluster's constraints, %d ports without one"
                    % (len(differ), len(missing)))
    else:
        result.item("PASS", "budgets: %d port delays equal to the cluster's constraints" % len(chip_budgets))

    rows = []
    for corner, tag in CORNERS.items():
        library = os.path.join(arguments.views, "smem_cluster_%s.lib" % tag.lower())
        try:
            paths, root = clock_tree_paths(library, "fabric_clk")
            latency = reference_latency(library[:-len(".lib")] + "_clocks.csv", "fabric_clk")
            cells = arguments.cells_slow if corner == "slow" else arguments.cells_fast
            report = os.path.join(arguments.out, "chip_%s.tsv" % corner)
            log = os.path.join(arguments.out, "chip_%s.log" % corner)
            chip = run_timer(arguments.timer, cells + [library], netlist, arguments.chip_sdc, latency, report, log)
            signoff = signoff_figures(os.path.join(arguments.signoff, "timing", "func", tag, "sta.tsv"), set(directions))
        except (RuntimeError, ValueError, OSError) as error:
            result.item("FAIL", "%s corner: %s" % (corner, error))
            continue
        print("      %s corner: fabric_clk budget reference %s, %.1f ps early and %.1f ps late; "
              "the view's clock tree paths %.1f to %.1f ps"
              % (corner, latency[2], latency[0], latency[1], paths["min_clock_tree_path"], paths["max_clock_tree_path"]))
        arcs = view_arcs(root)

        # Ports that the view leaves untimed
        for name in cluster_ports.TIMED_GROUPS:
            untimed = sorted(pin for pin in groups[name] for check in ("setup", "hold")
                             if chip.get((pin, check), (None,))[0] is None and pin not in unread)
            timed_allowed = sorted(pin for pin in groups[name] if pin in unread
                                   and any(chip.get((pin, check), (None,))[0] is not None for check in ("setup", "hold")))
            if name == "mem":
                on_core = [pin for pin in groups[name] for check in ("setup", "hold")
                           if chip.get((pin, check), (None,))[0] is not None]
                related = sorted({related for pin in groups[name] for related, _ in arcs.get(pin, [])})
                if not on_core:
                    result.item("OPEN", "%s mem: no arc of the view times the memory port against core_clk_out "
                                "(the view relates mem_* only to %s); the chip takes the cluster's constraints "
                                "and the interface specification, section 5.4" % (corner, ", ".join(related) or "nothing"))
                    continue
            if untimed or timed_allowed:
                names = sorted(set(untimed))
                result.item("FAIL", "%s %s: %d ports without a timed path through the view (%s)%s"
                            % (corner, name, len(names), " ".join(names[:6]) + (" ..." if len(names) > 6 else ""),
                               "; unread inputs timed: " + " ".join(timed_allowed) if timed_allowed else ""))
            else:
                result.item("PASS", "%s %s: every port timed through the view, %d unread inputs without arcs"
                            % (corner, name, len([pin for pin in groups[name] if pin in unread])))

        # Worst slacks against the sign-off
        for name in cluster_ports.TIMED_GROUPS:
            for direction in ("input", "output"):
                members = [pin for pin in groups[name] if directions[pin] == direction]
                for check in ("setup", "hold"):
                    view = worst(chip, members, check)
                    reference = worst(signoff, members, check)
                    rows.append((name, direction, check, corner, view, reference))
                    if view is None and name == "mem":
                        continue
                    label = "%s %s %s %s" % (corner, name, direction, check)
                    if view is None:
                        result.item("FAIL", "%s: no path through the view" % label)
                    elif reference is None:
                        # Each endpoint keeps only its worst path in the sign-off's report, so a port whose
                        # paths are nowhere the worst has no figure there.
                        verdict = "FAIL" if view < 0 else "OPEN"
                        result.item(verdict, "%s: view %s ps, no sign-off figure (no endpoint's worst path "
                                    "starts at these ports)" % (label, text(view)))
                    elif not -arguments.tolerance_worse <= view - reference <= arguments.tolerance:
                        result.item("FAIL", "%s: view %s ps against sign-off %s ps, %+.1f ps apart"
                                    % (label, text(view), text(reference), view - reference))
                    elif view < 0:
                        result.item("FAIL", "%s: view %s ps, negative" % (label, text(view)))
                    else:
                        result.item("PASS", "%s: view %s ps, sign-off %s ps, %+.1f ps apart"
                                    % (label, text(view), text(reference), view - reference))

    # Table of both corners
    print()
    print("%-6s %-7s %-6s %11s %11s %11s %11s" % ("Group", "Dir", "Check", "Slow view", "Slow s/o", "Fast view",
                                                  "Fast s/o"))
    keys = []
    for name, direction, check, _, _, _ in rows:
        if (name, direction, check) not in keys:
            keys.append((name, direction, check))
    for key in keys:
        cells = []
        for corner in CORNERS:
            match = [row for row in rows if row[:3] == key and row[3] == corner]
            cells.extend([text(match[0][4]), text(match[0][5])] if match else ["-", "-"])
        print("%-6s %-7s %-6s %11s %11s %11s %11s" % (key + tuple(cells)))
    print()
    print("%d passed, %d failed, %d open (tolerance %.0f ps better, %.0f ps worse)"
          % (result.passed, result.failed, result.open, arguments.tolerance, arguments.tolerance_worse))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
