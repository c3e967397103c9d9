#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lane_budgets.py : the lane's port budgets against flat timing
# -----------------------------------------------------------------------------
"""Write the lane's port budget table from the constraints and the runs."""

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("fast", "FF"))

GROUP_TITLES = {
    "dispatch": "Dispatch",
    "fill": "Fill",
    "miss": "Miss",
    "result": "Result",
    "config": "Configuration and status",
    "test": "Reset and scan",
}


class InputError(Exception):
    pass


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


# =============================================================================
# Inputs
# =============================================================================
def read_groups(path):
    """Pin groups of the lane as (name, pattern), west to east."""
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.strip() == "set groups {"]
    if len(starts) != 1:
        raise InputError(f"{path}: no single 'set groups {{' block")
    groups = []
    for line_number, line in enumerate(lines[starts[0] + 1:], starts[0] + 2):
        if line.strip() == "}":
            break
        match = re.fullmatch(r"\s*(\w+)\s+\{(.+)\}\s*", line)
        if not match:
            raise InputError(f"{path} line {line_number}: cannot parse '{line}'")
        groups.append((match.group(1), re.compile(match.group(2))))
    else:
        raise InputError(f"{path}: the groups block does not end")
    if not groups:
        raise InputError(f"{path}: the groups block is empty")
    return groups


def port_pattern(text):
    """A get_ports pattern as a regular expression; brackets are literal."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text))


def read_constraints(path):
    """Period, uncertainties and the port delays of the lane's constraints."""
    period = None
    uncertainty = {}
    delays = []
    for index, line in enumerate(read_lines(path), 1):
        words = line.split("#", 1)[0].strip()
        where = f"{path} line {index}"
        if words.startswith("create_clock"):
            match = re.search(r"-period\s+(\S+)", words)
            if not match:
                raise InputError(f"{where}: create_clock without a period")
            period = number(match.group(1), where)
        elif words.startswith("set_clock_uncertainty"):
            match = re.fullmatch(r"set_clock_uncertainty\s+-(setup|hold)\s+(\S+)\s+\[get_clocks \S+\]", words)
            if not match:
                raise InputError(f"{where}: cannot parse '{words}'")
            uncertainty[match.group(1)] = number(match.group(2), where)
        elif words.startswith(("set_input_delay", "set_output_delay")):
            match = re.fullmatch(
                r"set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+(\S+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]", words)
            if not match:
                raise InputError(f"{where}: cannot parse '{words}'")
            direction, side, value, ports = match.groups()
            patterns = [port_pattern(name) for name in ports.strip("{}").split()]
            delays.append((direction, side, number(value, where), patterns))
    if period is None or set(uncertainty) != {"setup", "hold"} or not delays:
        raise InputError(f"{path}: the clock period, its setup and hold uncertainty or the port delays are missing")
    return period, uncertainty, delays


def read_lane_timing(path):
    """Ports, their worst slack by side (ps) and the reference register of the lane's sign-off table."""
    ports = {}
    slack = {}
    reference = None
    lines = read_lines(path)
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if fields[0] == "port":
            if len(fields) < 3 or fields[2] not in ("input", "output"):
                raise InputError(f"{where}: cannot parse the port line")
            ports[fields[1]] = fields[2]
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise InputError(f"{where}: cannot parse the reference line")
            reference = (fields[2], number(fields[3], where) * 1000.0)
        elif fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5] or not fields[6]:
                raise InputError(f"{where}: cannot parse the slack line")
            side, check, value, endpoint, startpoint = fields[1], fields[2], fields[4], fields[5], fields[6]
            value = number(value, where) * 1000.0
            port = endpoint if check.startswith("output") else startpoint
            if "/" not in port:
                key = (port, side)
                slack[key] = min(value, slack.get(key, value))
    if not ports or not slack or reference is None:
        raise InputError(f"{path}: the port, slack or reference section is missing")
    return ports, slack, reference


FLAT_HEADER = ["lane", "pin", "direction", "clock", "clock_mean_ps", "arrival_early_ps", "arrival_late_ps",
               "required_early_ps", "required_late_ps"]


def read_flat(path):
    """Times at each lane pin of a flat session: {(lane, pin): row}."""
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != FLAT_HEADER:
        raise InputError(f"{path}: the header is missing or not as expected")
    rows = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if len(fields) != len(FLAT_HEADER) or fields[2] not in ("input", "output"):
            raise InputError(f"{where}: cannot parse '{line}'")
        row = dict(zip(FLAT_HEADER, fields))
        for name in FLAT_HEADER[4:]:
            row[name] = None if row[name] == "-" else number(row[name], where)
        if row["clock_mean_ps"] is None:
            raise InputError(f"{where}: no clock arrival")
        rows[(row["lane"], row["pin"])] = row
    if not rows:
        raise InputError(f"{path}: no lane pin")
    return rows


def shown(path, project):
    """A path as the project names it, or the file's own name outside it."""
    try:
        return str(Path(path).resolve().relative_to(project))
    except ValueError:
        return Path(path).name


def file_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def check_commit(project, commit, reports):
    """Every source input of the sign-off reports must be as at the commit; returns them."""
    found = {}
    for report in reports:
        text = Path(report).read_text() if Path(report).is_file() else ""
        inputs = re.search(r'"inputs"\s*:\s*\{([^}]*)\}', text)
        if not inputs:
            raise InputError(f"{report}: no inputs section")
        pairs = re.findall(r'"([^"]+)"\s*:\s*"([0-9a-f]{64})"', inputs.group(1))
        if not pairs:
            raise InputError(f"{report}: the inputs section cannot be parsed")
        for name, digest in pairs:
            if name.startswith("build/"):
                continue
            shown = subprocess.run(["git", "-C", str(project), "show", f"{commit}:{name}"], capture_output=True)
            if shown.returncode != 0:
                raise InputError(f"{name} is not in commit {commit}")
            if hashlib.sha256(shown.stdout).hexdigest() != digest:
                raise InputError(f"{report}: {name} differs from commit {commit}")
            found[name] = digest
    return found


# =============================================================================
# Budgets
# =============================================================================
def budgets(groups, ports, delays, period):
    """{(group, direction): {'ports': [...], 'max': ps, 'min': ps}} from the constraints."""
    found = {}
    for port, direction in sorted(ports.items()):
        group = next((name for name, pattern in groups if pattern.search(port)), None)
        if group is None:
            raise InputError(f"port {port} is in no pin group")
        values = {}
        for kind, side, value, patterns in delays:
            if kind == direction and any(pattern.fullmatch(port) for pattern in patterns):
                values[side] = value
        if not values:
            continue
        if set(values) != {"max", "min"}:
            raise InputError(f"port {port} has a {' and '.join(values)} delay only")
        entry = found.setdefault((group, direction), {"ports": [], "max": values["max"], "min": values["min"]})
        if (entry["max"], entry["min"]) != (values["max"], values["min"]):
            raise InputError(f"port {port} has other delays than the rest of its group")
        entry["ports"].append(port)
    for entry in found.values():
        entry["inside"] = period - entry["max"]
    return found


def measure(key, entry, lane_slack, flat, period, uncertainty):
    """Setup and hold figures of one port group and direction at one corner."""
    group, direction = key
    output = direction == "output"
    names = set(entry["ports"])

    # Lane's own sign-off; a capturing top counts the uncertainty on outputs.
    lane = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        values = [lane_slack[(port, side)] for port in names if (port, side) in lane_slack]
        if not values:
            raise InputError(f"the lane's sign-off has no {check} path at the {group} {direction}s")
        lane[check] = min(values) + (uncertainty[check] if output else 0.0)

    # Top's side in flat timing, lane by lane
    use = {}
    hold = {}
    slack = {"setup": None, "hold": None}
    for (lane_name, pin), row in flat.items():
        if pin not in names:
            continue
        mean = row["clock_mean_ps"]
        if output:
            late = None if row["required_late_ps"] is None else period + mean - row["required_late_ps"]
            early = None if row["required_early_ps"] is None else mean - row["required_early_ps"] - entry["min"]
        else:
            late = None if row["arrival_late_ps"] is None else row["arrival_late_ps"] - mean
            early = None if row["arrival_early_ps"] is None else row["arrival_early_ps"] - mean - entry["min"]
        if late is not None:
            use[lane_name] = max(late, use.get(lane_name, late))
        if early is not None:
            hold[lane_name] = min(early, hold.get(lane_name, early))
        times = [row[name] for name in FLAT_HEADER[5:]]
        if None not in times:
            setup_slack = row["required_late_ps"] - row["arrival_late_ps"]
            hold_slack = row["arrival_early_ps"] - row["required_early_ps"]
            slack["setup"] = setup_slack if slack["setup"] is None else min(slack["setup"], setup_slack)
            slack["hold"] = hold_slack if slack["hold"] is None else min(slack["hold"], hold_slack)
    if not use or not hold or None in slack.values():
        raise InputError(f"flat timing has no timed pin of the {group} {direction}s")
    nearest = min(use, key=lambda name: (use[name], name))
    farthest = max(use, key=lambda name: (use[name], name))
    worst_hold = min(hold, key=lambda name: (hold[name], name))
    return {
        "lane_setup_margin": lane["setup"],
        "lane_use": entry["inside"] - lane["setup"],
        "nearest": (nearest, use[nearest]),
        "farthest": (farthest, use[farthest]),
        "top_setup_margin": entry["max"] - use[farthest],
        "flat_setup": slack["setup"],
        "lane_hold_margin": lane["hold"],
        "top_hold": (worst_hold, hold[worst_hold]),
        "flat_hold": slack["hold"],
    }


# =============================================================================
# Table
# =============================================================================
def lane_number(name):
    match = re.search(r"(\d+)$", name)
    return match.group(1) if match else name


def remark(margin, budget):
    if margin < 0:
        return f"Overrun by {-margin:.1f} ps"
    return f"Not used fully, {margin:.1f} ps ({100.0 * margin / budget:.0f}%) left"


def list_table(header, rows, widths):
    text = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def write_table(out, groups, found, figures, timed_ports, run, commit, sources, period, uncertainty):
    order = [name for name, _ in groups]
    keys = sorted(found, key=lambda key: (order.index(key[0]), key[1]))
    title = GROUP_TITLES
    text = [
        "..",
        "   Generated by scripts/own/lane_budgets.py (make lane-budgets) from the",
        "   inputs listed in section 4. Edit the generator, not this file.",
        "",
        "=======================================",
        "SMEM Lane Partition: Port Budgets",
        "=======================================",
        "",
        "The lane partition ``smem_lane`` is placed eight times in the cluster top.",
        f"Its port delays split the {period:g} ps core period between the lane and the",
        "top's wires to it, and both levels are signed off against that split. Every",
        "budget counts from the mean clock arrival at the lane's registers. The figures",
        f"below are from run {run}, on the layouts of commit {commit}.",
        "",
        "1. Budgets",
        "==========",
        "",
        "The budgets of each pin group are listed below, from the lane's functional",
        "constraints. The outside share is the top's and the inside share the lane's.",
        "A minimum delay of 0 ps means that data may change at the lane's mean clock",
        "arrival. The ports are those of the interface specification, section 9.",
        "",
    ]
    rows = []
    for group, direction in keys:
        entry = found[(group, direction)]
        ports = sorted({re.sub(r"\[\d+\]$", "[*]", port) for port in entry["ports"]})
        rows.append([title.get(group, group), direction.capitalize(), ", ".join(f"``{p}``" for p in ports),
                     f"{entry['max']:.1f}", f"{entry['inside']:.1f}", f"{entry['min']:.1f}"])
    text += list_table(["Group", "Direction", "Ports", "Outside, max (ps)", "Inside (ps)", "Outside, min (ps)"],
                       rows, [14, 8, 38, 10, 10, 10])

    text += [
        "",
        "2. Setup",
        "========",
        "",
        "The use of each setup budget is listed below at both corners. The lane's use",
        "is its inside budget less its worst slack in its own sign-off. The top's use is",
        "the latest arrival at a lane input, or the latest time at which a lane output",
        "must be valid, measured from the lane's mean clock arrival in flat timing. The",
        f"capturing level counts the {uncertainty['setup']:g} ps setup uncertainty. The nearest and the",
        "farthest lane are those with the least and the most use by the top. The",
        "top's margin is that of the farthest lane, and the flat slack is the worst of",
        "all eight lanes at the group's pins.",
        "",
    ]
    rows = []
    for key in keys:
        entry = found[key]
        for corner, _ in CORNERS:
            figure = figures[corner][key]
            nearest, farthest = figure["nearest"], figure["farthest"]
            rows.append([title.get(key[0], key[0]), key[1].capitalize(), corner.capitalize(),
                         f"{figure['lane_use']:.1f} of {entry['inside']:.1f}",
                         f"{nearest[1]:.1f} (lane {lane_number(nearest[0])})",
                         f"{farthest[1]:.1f} (lane {lane_number(farthest[0])})",
                         f"{figure['lane_setup_margin']:.1f}", f"{figure['top_setup_margin']:.1f}",
                         f"{figure['flat_setup']:.1f}", remark(figure["top_setup_margin"], entry["max"])])
    text += list_table(["Group", "Dir.", "Corner", "Lane uses (ps)", "Top, nearest (ps)", "Top, farthest (ps)",
                        "Lane margin (ps)", "Top margin (ps)", "Flat slack (ps)", "Top's budget"],
                       rows, [12, 6, 6, 10, 10, 10, 8, 8, 8, 18])

    text += [
        "",
        "3. Hold",
        "=======",
        "",
        "The hold budgets are listed below. For an input the top's margin is the",
        "earliest arrival at the lane's pin after the lane's mean clock arrival, less",
        "the minimum delay. For an output it is the minimum delay's allowance less the",
        "time up to which the top needs the data held. The lane's margin is its worst",
        f"hold slack in its own sign-off, with the {uncertainty['hold']:g} ps hold uncertainty given back",
        "on outputs, which the top counts. The lane named is the one with the least top",
        "margin.",
        "",
    ]
    rows = []
    for key in keys:
        for corner, _ in CORNERS:
            figure = figures[corner][key]
            lane, margin = figure["top_hold"]
            rows.append([title.get(key[0], key[0]), key[1].capitalize(), corner.capitalize(),
                         f"{figure['lane_hold_margin']:.1f}", f"{margin:.1f} (lane {lane_number(lane)})",
                         f"{figure['flat_hold']:.1f}", "Overrun" if margin < 0 else "Met"])
    text += list_table(["Group", "Dir.", "Corner", "Lane margin (ps)", "Top margin (ps)", "Flat slack (ps)",
                        "Top's budget"], rows, [16, 8, 8, 12, 16, 12, 10])

    def named(key):
        return f"{title.get(key[0], key[0]).lower()} {key[1]}s"

    parts = []
    for key in keys:
        cases = [f"{check} at the {corner} corner" for corner, _ in CORNERS for check, margin in
                 (("setup", figures[corner][key]["top_setup_margin"]), ("hold", figures[corner][key]["top_hold"][1]))
                 if margin < 0]
        if cases:
            parts.append(f"{named(key)} ({' and '.join(cases)})")
    if parts:
        summary = "The top overruns its budget at the " + ", ".join(parts) + "."
    else:
        summary = "The top overruns no budget at either corner."
    slow = CORNERS[0][0]
    spare = [key for key in keys if all(figures[corner][key]["top_setup_margin"] >= 0 for corner, _ in CORNERS)]
    if spare:
        roomiest = max(spare, key=lambda key: figures[slow][key]["top_setup_margin"] / found[key]["max"])
        margin = figures[slow][roomiest]["top_setup_margin"]
        summary += (" It does not use its setup budget fully, even at the farthest lane, at the "
                    + ", ".join(named(key) for key in spare)
                    + f". The {named(roomiest)} leave the most, {margin:.1f} ps"
                    + f" ({100.0 * margin / found[roomiest]['max']:.0f}%) at the {slow} corner.")
    negative = [named(key) for key in keys for corner, _ in CORNERS
                if min(figures[corner][key]["flat_setup"], figures[corner][key]["flat_hold"]) < 0]
    if negative:
        summary += " Flat timing fails at the " + ", ".join(sorted(set(negative))) + "."
    else:
        summary += (" Every flat slack at the lanes' pins is positive, so each overrun is covered by the lane's"
                    " margin on the same pins.")
    buses = {}
    for key in keys:
        for port in found[key]["ports"]:
            bits = buses.setdefault(re.sub(r"\[\d+\]$", "", port), [0, 0])
            bits[0] += 1
            bits[1] += port not in timed_ports
    untimed = [f"``{name}``" if total == 1 else f"``{name}[*]``" if missing == total else f"{missing} of the {total} bits of ``{name}``"
               for name, (total, missing) in sorted(buses.items()) if missing]
    if untimed:
        summary += " These ports have a budget but no timed path in either run: " + ", ".join(untimed) + "."
    text += [
        "",
        "4. Sources and Limits",
        "=====================",
        "",
    ]
    text += wrap(summary)
    text += [
        "",
        "Note that the lane's sign-off does not list every path to an endpoint. An",
        "input's path that is hidden there behind a worse path to its register is not",
        "counted, so the lane's use of an input budget can be larger than listed. The",
        "flat slack includes every path. The figures were read from the files below.",
        "",
    ]
    text += list_table(["Input", "File", "SHA-256 (first 16)"],
                       [[label, f"``{name}``", digest[:16]] for label, name, digest in sources], [24, 44, 18])
    Path(out).write_text("\n".join(text) + "\n")


def wrap(paragraph, width=79):
    lines, line = [], ""
    for word in paragraph.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line]


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--constraints", required=True, help="lane's functional constraints")
    parser.add_argument("--pins", required=True, help="lane's pin placement script, for its groups")
    parser.add_argument("--lane-timing", required=True, help="timing folder of the lane's sign-off")
    parser.add_argument("--reports", nargs="+", required=True, help="report.json of both levels' sign-offs")
    parser.add_argument("--flat", required=True, help="folder of the flat timing sessions")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--run", required=True, help="name of the run that made the figures")
    parser.add_argument("--commit", required=True, help="commit that the sign-off runs were made at")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    project = Path(__file__).resolve().parents[2]

    try:
        signed_off = check_commit(project, args.commit, args.reports)
        name = f"constraints/{Path(args.constraints).name}"
        if signed_off.get(name) != file_hash(args.constraints):
            raise InputError(f"{args.constraints} is not the {name} that the sign-off read")
        groups = read_groups(args.pins)
        period, uncertainty, delays = read_constraints(args.constraints)
        sources = [("Lane's constraints", shown(args.constraints, project), file_hash(args.constraints)),
                   ("Lane's pin groups", shown(args.pins, project), file_hash(args.pins))]
        sources += [("Sign-off report", f"{Path(report).parent.name}/{Path(report).name}", file_hash(report))
                    for report in args.reports]
        figures = {}
        found = None
        timed_ports = set()
        for corner, tag in CORNERS:
            timing = Path(args.lane_timing) / args.mode / tag / "sta.tsv"
            flat_path = Path(args.flat) / f"{args.mode}_{corner}.lane_pins.tsv"
            ports, lane_slack, _ = read_lane_timing(timing)
            flat = read_flat(flat_path)
            timed_ports |= {port for port, _ in lane_slack}
            timed_ports |= {pin for (_, pin), row in flat.items() if row["arrival_late_ps"] is not None}
            sources += [(f"Lane's sign-off timing, {corner}",
                         f"{Path(args.lane_timing).parent.name}/timing/{args.mode}/{tag}/sta.tsv", file_hash(timing)),
                        (f"Flat timing, {corner}", flat_path.name, file_hash(flat_path))]
            corner_budgets = budgets(groups, ports, delays, period)
            if found is not None and corner_budgets.keys() != found.keys():
                raise InputError(f"the lane's ports differ between corners in {timing}")
            found = corner_budgets
            figures[corner] = {key: measure(key, entry, lane_slack, flat, period, uncertainty)
                               for key, entry in found.items()}
        write_table(args.out, groups, found, figures, timed_ports, args.run, args.commit, sources, period, uncertainty)
    except InputError as error:
        print(f"FAIL  lane budgets  {error}")
        return 1

    for corner, _ in CORNERS:
        for (group, direction), figure in figures[corner].items():
            print(f"{corner:5} {group:9} {direction:7} lane uses {figure['lane_use']:7.1f}, "
                  f"top {figure['nearest'][1]:7.1f} to {figure['farthest'][1]:7.1f} of {found[(group, direction)]['max']:.1f}, "
                  f"flat slack {figure['flat_setup']:7.1f}, hold margins {figure['lane_hold_margin']:6.1f} "
                  f"and {figure['top_hold'][1]:6.1f}")
    print(f"PASS  lane budgets  {len(found)} groups at {len(CORNERS)} corners, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
