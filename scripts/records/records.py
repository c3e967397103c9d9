#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# records.py : run record tables from a sign-off run
# -----------------------------------------------------------------------------
"""Tables of a run record, each checked against the sign-off report."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import textwrap
import tomllib

EXCEPTION_COMMANDS = (
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_clock_groups", "set_case_analysis", "set_logic_zero", "set_logic_one",
    "set_logic_dc", "set_disable_timing", "set_sense", "set_clock_sense",
    "set_disable_inferred_clock_gating",
)
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}


class Failure(Exception):
    pass


# =============================================================================
# Common
# =============================================================================
def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")


def read_tsv(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n").split("\t") for line in handle]
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")


def figure(report, name):
    if name not in report.get("figures", {}):
        raise Failure(f"the sign-off report has no figure {name}")
    return report["figures"][name]


def number(value):
    return f"{value:,}"


def ps(value, sign=True):
    return f"{value:+.1f}" if sign else f"{value:.1f}"


def escape(text):
    text = re.sub(r"([*`|\\])", r"\\\1", text)
    return re.sub(r"(\w)_(?=\W|$)", r"\1\\_", text)


def simple_table(header, rows):
    """A simple table with its columns aligned, numbers to the right."""
    cells = [header] + rows
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row, align):
        parts = []
        for i, cell in enumerate(row):
            text = str(cell)
            parts.append(text.rjust(widths[i]) if align and i > 0 and re.match(r"^[+\-]?[\d,.]+$", text)
                         else text.ljust(widths[i]))
        return "  ".join(parts).rstrip()

    out = [rule, line(header, False), rule]
    out += [line(row, True) for row in rows]
    out.append(rule)
    return "\n".join(out)


def list_table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        for i, cell in enumerate(row):
            out.append(("   * - " if i == 0 else "     - ") + (str(cell) if str(cell) else " "))
    return "\n".join(out)


def para(text):
    return textwrap.fill(text.strip(), width=100, break_long_words=False, break_on_hyphens=False) + "\n"


def title(text):
    rule = "=" * len(text)
    return f"{rule}\n{text}\n{rule}"


def section(number_text, text):
    heading = f"{number_text}. {text}"
    return f"{heading}\n{'=' * len(heading)}\n"


def generated_note(command):
    return para(f"This file is written by ``scripts/records/records.py`` (``{command}``); "
                f"edit the generator, not the file.")


def write(path, text):
    """Writes a document, with its long prose lines wrapped."""
    lines = []
    rules = 0
    for line in text.split("\n"):
        if re.match(r"^=+( +=+)+$", line):
            rules += 1
        prose = rules % 3 == 0 and line and not line[0].isspace() and not line.startswith((".. ", "="))
        if prose and len(line) > 100:
            lines += textwrap.wrap(line, width=100, break_long_words=False, break_on_hyphens=False)
        else:
            lines.append(line)
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines)).rstrip("\n") + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    print(f"wrote {path}")


# =============================================================================
# Sign-off run
# =============================================================================
class Run:
    """The files of one sign-off run: its report, its timing folders and the
    constraints that it read, found again in the checkout."""

    def __init__(self, folder, root, build=None):
        self.folder = folder
        self.root = os.path.abspath(root)
        self.build = build
        self.report = read_json(os.path.join(folder, "report.json"))
        self.inputs = self.report.get("inputs", {})
        self.modes = sorted(os.listdir(os.path.join(folder, "timing"))) \
            if os.path.isdir(os.path.join(folder, "timing")) else []
        if not self.modes:
            raise Failure(f"{folder} has no timing folder")
        self.sources = {}
        self.commits = {}
        self.work = "."

    def corners(self, mode):
        return sorted(os.listdir(os.path.join(self.folder, "timing", mode)))

    def timing(self, mode, corner, name):
        return os.path.join(self.folder, "timing", mode, corner, name)

    def session(self, mode, corner):
        """Settings of the sign-off's timing session of one mode and corner."""
        path = self.timing(mode, corner, "sta.tcl")
        try:
            text = open(path).read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error}")
        found = {}
        for name in ("libs", "sdc", "vars", "root", "spef", "odb"):
            match = re.search(r"^set ::so::%s (.*)$" % name, text, re.M)
            if not match:
                raise Failure(f"{path} sets no {name}")
            value = match.group(1).strip()
            if value.startswith("[list"):
                found[name] = shlex.split(value[len("[list"):-1])
            else:
                found[name] = shlex.split(value)[0] if value != '""' else ""
        return found

    def relative(self, path, run_root):
        if not path.startswith(run_root.rstrip("/") + "/"):
            return None
        return path[len(run_root.rstrip("/")) + 1:]

    def project_file(self, path, run_root):
        """A file that the run read from the project, checked against the
        report's hash. A file changed since is taken from the commit whose
        copy has that hash, and written to the work folder."""
        relative = self.relative(path, run_root)
        if relative is None:
            return path
        if relative in self.sources:
            return self.sources[relative]
        expected = self.inputs.get(relative)
        if expected is None:
            raise Failure(f"the sign-off report has no hash of {relative}")
        candidates = [os.path.join(self.root, relative)]
        if relative.startswith("build/"):
            # A sign-off writes to BUILD/signoff/TOP, so the views of an earlier
            # run may still stand in the build folder that holds its own folder.
            inside = relative[len("build/"):]
            holder = os.path.dirname(os.path.dirname(os.path.abspath(self.folder)))
            candidates = [os.path.join(self.build or os.path.join(self.root, "build"), inside),
                          os.path.join(holder, inside)]
        for candidate in candidates:
            if os.path.exists(candidate) and sha256(candidate) == expected:
                self.sources[relative] = candidate
                return candidate
        if relative.startswith("build/"):
            raise Failure(f"neither {' nor '.join(candidates)} is the copy of {relative} that the run read")
        self.sources[relative] = self.from_history(relative, expected)
        return self.sources[relative]

    def from_history(self, relative, expected):
        try:
            commits = subprocess.run(["git", "-C", self.root, "log", "--format=%H", "--", relative],
                                     capture_output=True, text=True, check=True).stdout.split()
        except (OSError, subprocess.CalledProcessError) as error:
            raise Failure(f"cannot read the history of {relative}: {error}")
        for commit in commits:
            text = subprocess.run(["git", "-C", self.root, "show", f"{commit}:{relative}"],
                                  capture_output=True, check=False).stdout
            if hashlib.sha256(text).hexdigest() == expected:
                folder = os.path.join(self.work, "sources", commit[:7])
                target = os.path.join(folder, relative)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                with open(target, "wb") as handle:
                    handle.write(text)
                self.commits[relative] = commit[:7]
                return target
        raise Failure(f"no commit holds the {relative} that the run read")


# =============================================================================
# Cells
# =============================================================================
GROUP_NAMES = {
    "smem_lane dispatch": "lane pins, dispatch",
    "smem_lane fill": "lane pins, fill",
    "smem_lane miss": "lane pins, miss",
    "smem_lane result": "lane pins, result",
    "smem_lane config": "lane pins, configuration and status",
    "smem_lane test": "lane pins, test and reset",
    "ports memory": "memory fabric ports",
    "ports read": "read input ports",
    "ports seed": "seed output ports",
    "ports ahb": "AHB-Lite ports",
    "ports test": "test and reset ports",
    "ports other": "other ports",
    "clk_pll clk_pll": "PLL pins",
    "between registers": "between registers",
}


def group_name(label):
    parts = []
    for part in label.split(" + "):
        if part in GROUP_NAMES:
            parts.append(GROUP_NAMES[part])
        else:
            master, _, group = part.partition(" ")
            parts.append(f"{master} pins, {group}")
    text = " and ".join(parts)
    return text[0].upper() + text[1:]


def command_cells(args):
    rows = read_tsv(args.tsv)
    if not rows or rows[0][0] != "cells":
        raise Failure(f"{args.tsv} does not start with the cell count")
    total = int(rows[0][1])
    counts = {}
    for row in rows[1:]:
        if len(row) != 3:
            raise Failure(f"{args.tsv}: unparsed line {row}")
        counts[(row[0], row[1])] = int(row[2])

    counted = sum(n for (kind, _), n in counts.items() if kind not in ("physical", "macro"))
    if counted != total:
        raise Failure(f"the classes hold {counted} cells, and the database {total}")
    if args.report:
        placed = figure(read_json(args.report), "placed_cells")
        if placed != total:
            raise Failure(f"the database holds {total} cells, and the sign-off counted {placed}")

    def of(kind):
        return {group: n for (k, group), n in counts.items() if k == kind}

    # Units
    unit_kinds = ("register scan", "register plain", "logic", "tie")
    units = sorted({g for k in unit_kinds for g in of(k)},
                   key=lambda g: (not g.startswith("u_"), g))
    unit_rows = []
    for unit in units:
        values = [of(kind).get(unit, 0) for kind in unit_kinds]
        name = f"``{unit}``" if unit.startswith("u_") else unit[0].upper() + unit[1:]
        unit_rows.append([name] + [number(v) for v in values] + [number(sum(values))])
    unit_rows.append(["Total"] + [number(sum(of(k).values())) for k in unit_kinds]
                     + [number(sum(sum(of(k).values()) for k in unit_kinds))])

    # Buffers by place
    ports_buffers = {}
    for group, n in of("port buffer").items():
        side, place = group.split(" ", 1)
        ports_buffers[f"ports {place}"] = ports_buffers.get(f"ports {place}", 0) + n
    places = sorted(set(of("repeater")) | set(of("hold buffer")) | set(ports_buffers),
                    key=lambda g: (g == "between registers", not g.startswith("smem_lane"), g))
    bus_rows = []
    for place in places:
        values = [of("repeater").get(place, 0), of("hold buffer").get(place, 0), ports_buffers.get(place, 0)]
        bus_rows.append([group_name(place)] + [number(v) for v in values] + [number(sum(values))])
    bus_totals = [sum(of("repeater").values()), sum(of("hold buffer").values()), sum(ports_buffers.values())]
    bus_rows.append(["Total"] + [number(v) for v in bus_totals] + [number(sum(bus_totals))])

    # Clock cells
    sources = sorted(set(of("clock buffer")) | set(of("clock inverter")) | set(of("clock gate")))
    clock_rows = []
    for source in sources:
        values = [of("clock buffer").get(source, 0), of("clock inverter").get(source, 0),
                  of("clock gate").get(source, 0)]
        clock_rows.append([f"``{source}``"] + [number(v) for v in values] + [number(sum(values))])
    clock_kinds = ("clock buffer", "clock inverter", "clock gate")
    clock_rows.append(["Total"] + [number(sum(of(k).values())) for k in clock_kinds]
                      + [number(sum(sum(of(k).values()) for k in clock_kinds))])

    # Summary
    port_repeaters = sum(n for g, n in of("repeater").items() if "ports" in g)
    summary = [
        ("Scan flip-flops", sum(of("register scan").values())),
        ("Plain flip-flops", sum(of("register plain").values())),
        ("Clock buffers and inverters", sum(of("clock buffer").values()) + sum(of("clock inverter").values())),
        ("Clock gates", sum(of("clock gate").values())),
        ("Port buffers", sum(of("port buffer").values())),
        ("Hold buffers", sum(of("hold buffer").values())),
        ("Repeaters on macro pins", sum(n for g, n in of("repeater").items() if "ports" not in g
                                        and g != "between registers")),
        ("Repeaters on ports", port_repeaters),
        ("Repeaters between registers", of("repeater").get("between registers", 0)),
        ("Logic", sum(of("logic").values())),
        ("Tie cells", sum(of("tie").values())),
    ]
    summary_rows = [[name, number(n)] for name, n in summary] + [["Total", number(total)]]
    physical = of("physical")
    macros = of("macro")

    text = [title(f"{args.run}: Cells of the {args.level} by Class"), ""]
    text.append(
        f"The final database of run {args.run} holds {number(total)} cells as placed, "
        f"without {number(physical.get('tap', 0))} tap and edge cells, {number(physical.get('fill', 0))} "
        f"fill cells, {number(physical.get('decap', 0))} decap cells and "
        f"{number(sum(macros.values()))} macros ({', '.join(f'{n} {m}' for m, n in sorted(macros.items()))}). "
        + ("The sign-off counted the same number. " if args.report else "") +
        "Each cell is counted once, in the first class that takes it: clock cells, "
        "port buffers, hold buffers, repeaters, logic.\n")
    text.append(generated_note(args.command))

    text.append(section(1, "Classes"))
    text.append("The classes are summed below.\n")
    text.append(simple_table(["Class", "Cells"], summary_rows) + "\n")

    text.append(section(2, "Flip-flops and Logic by Unit"))
    text.append("A flip-flop belongs to the unit that begins its name. A combinational cell belongs "
                "to the units whose flip-flops it feeds, or else to those that feed it. Cells that "
                "serve several units are counted apart.\n")
    text.append(simple_table(["Unit", "Scan flip-flops", "Plain flip-flops", "Logic", "Tie cells", "Total"],
                             unit_rows) + "\n")

    text.append(section(3, "Buffers by Bus"))
    text.append("A buffer or inverter belongs to a bus when it lies on the chain of buffers that "
                "drives a macro's input pin or a level's output port of that bus, or that an output "
                "pin or input port of the bus drives. Port buffers are the flow's first buffers at "
                "the ports, and hold buffers are those that the flow inserted for hold.\n")
    text.append(simple_table(["Bus", "Repeaters", "Hold buffers", "Port buffers", "Total"], bus_rows) + "\n")

    text.append(section(4, "Clock Cells by Source"))
    text.append("Clock cells are the buffers, inverters and clock gates between a clock source and "
                "the clock pins, traced back from every clock pin.\n")
    text.append(simple_table(["Source", "Buffers", "Inverters", "Clock gates", "Total"], clock_rows) + "\n")
    write(args.out, "\n".join(text))


# =============================================================================
# Exceptions
# =============================================================================
def tcl_words(text):
    """Words of one Tcl command, with braces and brackets kept whole."""
    words, word, depth, quote = [], "", 0, False
    for char in text:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        elif char == '"' and depth == 0:
            quote = not quote
        if char.isspace() and depth == 0 and not quote:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def sdc_statement(lines, number_at):
    """The command at a line, its reason, and the condition that holds it."""
    index = number_at - 1
    if index >= len(lines):
        raise Failure(f"line {number_at} is past the end of the file")
    command = lines[index].strip()
    end = index
    while command.endswith("\\"):
        end += 1
        command = command[:-1] + " " + lines[end].strip()
    command = re.sub(r"\s+#.*$", "", command) if ";" in command else command

    above = []
    scan = index - 1
    while scan >= 0 and lines[scan].strip().startswith("#") and not lines[scan].strip().startswith("# ---"):
        above.insert(0, lines[scan].strip().lstrip("#").strip())
        scan -= 1
    condition = ""
    opener = None
    indent = len(lines[index]) - len(lines[index].lstrip())
    for scan in range(index - 1, -1, -1):
        text = lines[scan]
        if text.strip() and len(text) - len(text.lstrip()) < indent:
            match = re.match(r"\s*if\s*\{(.*)\}\s*\{\s*$", text)
            if match:
                condition = match.group(1).strip()
                opener = scan
            break

    # A command with no comment of its own in a conditional block takes the
    # block's comment, and otherwise the comment right after it.
    if not above and opener is not None:
        scan = opener - 1
        while scan >= 0 and lines[scan].strip().startswith("#") and not lines[scan].strip().startswith("# ---"):
            above.insert(0, lines[scan].strip().lstrip("#").strip())
            scan -= 1
    if not above and end + 1 < len(lines) and lines[end + 1].strip().startswith("#"):
        above = [lines[end + 1].strip().lstrip("#").strip()]
    return command, " ".join(above), condition


def short_command(command):
    def shorten(match):
        inner = match.group(0)
        if len(inner) <= 48:
            return inner
        items = inner[1:-1].split()
        return "{" + f"{items[0]} ... {items[-1]}" + "}" if len(items) > 2 else inner
    return re.sub(r"\{[^{}]*\}", shorten, command)


def read_exceptions(run):
    """Each exception that the run's timing sessions recorded, by mode."""
    found = []
    for mode in run.modes:
        calls_by_corner = {}
        covers = {}
        for corner in run.corners(mode):
            calls = [row for row in read_tsv(run.timing(mode, corner, "sta.tsv")) if row[0] == "call"]
            calls_by_corner[corner] = [(row[1], row[2]) for row in calls]
            audit = run.timing(mode, corner, "audit.tsv")
            if os.path.exists(audit):
                for row in read_tsv(audit):
                    if row[0] == "covers":
                        covers[(row[1], row[2])] = int(row[3])
        lists = list(calls_by_corner.values())
        if any(calls != lists[0] for calls in lists):
            raise Failure(f"the corners of mode {mode} read different constraints")
        session = run.session(mode, run.corners(mode)[0])
        for command, site in lists[0]:
            if command not in EXCEPTION_COMMANDS:
                continue
            path, _, line = site.rpartition(":")
            endpoints = covers.get((command, site))
            if endpoints is None and command != "set_case_analysis":
                raise Failure(f"mode {mode}: no endpoint count for {command} at {site}")
            source = run.project_file(path, session["root"])
            lines = open(source).read().split("\n")
            text, reason, condition = sdc_statement(lines, int(line))
            if not text.startswith(command):
                raise Failure(f"{site} holds '{text[:40]}', not {command}")
            found.append(dict(mode=mode, command=command, file=os.path.basename(path),
                              relative=run.relative(path, session["root"]), line=int(line),
                              text=text, reason=reason, condition=condition, endpoints=endpoints,
                              source=source))
    return found


def unread_exceptions(found):
    """Exceptions in the same files that no timing session of the run read."""
    read = {(e["source"], e["line"]) for e in found}
    unread = []
    for source in sorted({e["source"] for e in found}):
        lines = open(source).read().split("\n")
        for index, text in enumerate(lines):
            words = text.split()
            if words and words[0] in EXCEPTION_COMMANDS and (source, index + 1) not in read:
                command, reason, condition = sdc_statement(lines, index + 1)
                relative = next(e["relative"] for e in found if e["source"] == source)
                unread.append(dict(file=os.path.basename(relative), line=index + 1, text=command,
                                   reason=reason, condition=condition))
    return unread


def load_proofs(path, level):
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("exception", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"cannot read {path}: {error}")
    return [entry for entry in entries if entry.get("level") == level]


def proof_of(proofs, mode, text):
    normal = " ".join(text.split())
    matches = [p for p in proofs if p["mode"] == mode and " ".join(p["match"].split()) == normal]
    if len(matches) != 1:
        raise Failure(f"{len(matches)} entries of the proofs file match mode {mode}: {normal[:70]}")
    return matches[0]


def proof_text(proof):
    if proof.get("proof"):
        return escape(proof["proof"])
    return "None. " + escape(proof.get("note", ""))


SCOPES = {
    "one clock": "One clock",
    "crossing": "Crossing",
    "asynchronous": "Asynchronous input",
    "mode": "Mode",
}


def command_exceptions(args):
    run = Run(args.signoff, args.root)
    run.work = args.work
    os.makedirs(args.work, exist_ok=True)
    found = read_exceptions(run)
    proofs = load_proofs(args.proofs, run.report.get("name", ""))

    count = figure(run.report, "exceptions")
    endpoints = figure(run.report, "excepted_endpoints")
    if len(found) != count:
        raise Failure(f"{len(found)} exceptions were read, and the sign-off counted {count}")
    summed = sum(e["endpoints"] or 0 for e in found)
    if summed != endpoints:
        raise Failure(f"the exceptions cover {summed} endpoints, and the sign-off counted {endpoints}")
    timed = figure(run.report, "timed_endpoints")

    rows = []
    without = []
    for e in found:
        proof = proof_of(proofs, e["mode"], e["text"])
        e["proof"] = proof
        if proof["scope"] == "one clock" and not proof.get("proof"):
            without.append(e)
        rows.append([e["mode"], f"{e['file']}:{e['line']}", f"``{short_command(e['text'])}``",
                     "not counted" if e["endpoints"] is None else number(e["endpoints"]),
                     escape(e["reason"]) + (f" Read only where ``{e['condition']}``." if e["condition"] else ""),
                     SCOPES[proof["scope"]],
                     proof_text(proof)])

    commits = sorted(set(run.commits.items()))
    text = [title(f"{args.run}: Timing Exceptions of the {args.level}"), ""]
    text.append(
        f"The timing check of run {args.run} read {count} exceptions in its modes "
        f"({', '.join(run.modes)}), which cover {number(endpoints)} endpoints in all, counted once for each "
        f"exception and mode, of {number(timed)} timed endpoints. Each is listed below with the comment "
        "that gives its reason and the paths that it covers. Case analysis sets no path, and the check "
        "counts no endpoints for it.\n")
    if commits:
        text.append("The constraints have changed since the run, so their lines are those of "
                    + ", ".join(f"``{f}`` at commit {c}" for f, c in commits) + ".\n")
    text.append(generated_note(args.command))
    text.append(section(1, "Exceptions"))
    text.append("The exceptions are listed below by mode, in the order of the constraints. The kind and the "
                "proof are taken from ``scripts/records/proofs.toml``.\n")
    text.append(list_table(["Mode", "Line", "Exception", "Endpoints", "Reason", "Kind", "Proof"],
                           rows, [6, 12, 30, 8, 30, 8, 30]) + "\n")

    unread = unread_exceptions(found)
    if unread:
        text.append(section(2, "Exceptions the Sign-off Did Not Read"))
        text.append("The lines below stand in the same files, but under a condition that the sign-off's "
                    "sessions did not meet. Only the implementation flow reads them.\n")
        unread_rows = [[f"{u['file']}:{u['line']}", f"``{short_command(u['text'])}``",
                        f"``{u['condition']}``" if u["condition"] else "none", escape(u["reason"]),
                        proof_text(proof_of(proofs, "flow", u["text"]))]
                       for u in unread]
        text.append(list_table(["Line", "Exception", "Condition", "Reason", "Proof"], unread_rows,
                               [12, 30, 16, 26, 26]) + "\n")

    ones = [e for e in found if e["proof"]["scope"] == "one clock"]
    flow_ones = [u for u in unread if proof_of(proofs, "flow", u["text"])["scope"] == "one clock"]
    flow_without = [u for u in flow_ones if not proof_of(proofs, "flow", u["text"]).get("proof")]
    text.append(section(3 if unread else 2, "Exceptions Inside One Clock"))
    if not ones:
        summary = "None of the exceptions read bounds or cuts paths that start and end on one clock."
    elif not without:
        summary = (f"Of the exceptions read, {len(ones)} bound or cut paths that start and end on one "
                   "clock, and each has a proof or an assertion.")
    else:
        summary = (f"Of the exceptions read, {len(ones)} bound or cut paths that start and end on one "
                   f"clock, and {len(without)} of them {'has' if len(without) == 1 else 'have'} no proof "
                   "or assertion: " + ", ".join(f"{e['mode']} {e['file']}:{e['line']}" for e in without) + ".")
    if flow_ones:
        summary += (f" Of those that only the flow reads, {len(flow_ones)} "
                    f"{'lies' if len(flow_ones) == 1 else 'lie'} inside one clock, and {len(flow_without)} "
                    f"{'has' if len(flow_without) == 1 else 'have'} no proof.")
    text.append(summary + "\n")
    write(args.out, "\n".join(text))
    if args.fail_without and without:
        raise Failure(f"{len(without)} exceptions inside one clock have no proof")


# =============================================================================
# Paths
# =============================================================================
ROW = re.compile(r"^(.{6})(.{10})(.{10})(.{10})(.{10}) (.*)$")


def parse_number(text):
    text = text.strip()
    return float(text) if text else None


def parse_paths(path, scale):
    """The paths of a timing report, each with its rows and figures, in ps."""
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    paths = []
    current = None
    for line in lines:
        if line.startswith("request\t"):
            paths.append(dict(request=line.split("\t", 1)[1], rows=[], missing=True))
            current = None
            continue
        if line.startswith("Startpoint: "):
            current = dict(start=line.split(": ", 1)[1].split(" (")[0], rows=[], section="arrival")
            if paths and paths[-1].get("missing"):
                current["request"] = paths.pop()["request"]
            paths.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Endpoint: "):
            current["end"] = line.split(": ", 1)[1].split(" (")[0]
        elif line.startswith("Path Group: "):
            current["group"] = line.split(": ", 1)[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split(": ", 1)[1]
        elif line.strip().endswith("slack (MET)") or line.strip().endswith("slack (VIOLATED)"):
            current["slack"] = float(line.split()[0]) * scale
            current = None
        else:
            match = ROW.match(line)
            if not match:
                continue
            fanout, cap, slew, delay, time, description = match.groups()
            description = re.sub(r"^[\^v] ", "", description.strip())
            if not all(re.match(r"^-?[\d.]*$", field.strip()) for field in (fanout, cap, slew, delay, time)):
                continue
            if description == "data arrival time":
                current["arrival"] = float(time) * scale if time.strip() else float(delay) * scale
                current["section"] = "required"
                continue
            if description == "data required time":
                current["section"] = "done"
                continue
            if current["section"] == "done":
                continue
            current["rows"].append(dict(
                section=current["section"], fanout=parse_number(fanout),
                delay=(parse_number(delay) or 0.0) * scale,
                time=(parse_number(time) or 0.0) * scale, text=description))
    return [p for p in paths if "slack" in p or p.get("missing")]


def pin_instance(text):
    """The instance, port or pin that a report row names."""
    text = re.sub(r"^[\^v] ", "", text)
    return text.split(" (")[0]


def analyse(path, macros):
    """Clock, budget and data figures of one parsed path, in ps."""
    arrival = [r for r in path["rows"] if r["section"] == "arrival"]
    required = [r for r in path["rows"] if r["section"] == "required"]
    edge = next(r["time"] for r in arrival if r["text"].startswith("clock ") and "edge" in r["text"]) \
        if any(r["text"].startswith("clock ") and "edge" in r["text"] for r in arrival) else 0.0
    figures = dict(external_in=0.0, external_out=0.0, launch=None, capture=None, uncertainty=0.0,
                   crpr=0.0, library=0.0, cells=0.0, wires=0.0, stages=0, hold_buffers=0, hold_delay=0.0,
                   largest=(0.0, ""), macros=set())

    start_index = None
    for i, row in enumerate(arrival):
        name = pin_instance(row["text"])
        if row["text"] == "input external delay":
            figures["external_in"] = row["delay"]
            figures["launch"] = arrival[i - 1]["time"] - edge if i else 0.0
            start_index = i + 1
            break
        if name.rsplit("/", 1)[0] == path["start"] and "/" in name:
            figures["launch"] = row["time"] - edge
            start_index = i + 1
            break
    if start_index is None:
        figures["launch"] = 0.0
        start_index = next(i for i, r in enumerate(arrival) if not r["text"].startswith("clock "))

    data = arrival[start_index:]
    for i, row in enumerate(data):
        name = pin_instance(row["text"])
        instance = name.rsplit("/", 1)[0]
        if row["fanout"] is not None:
            figures["cells"] += row["delay"]
            if not name.endswith("(in)") and i > 0:
                figures["stages"] += 1
            if re.match(r"^hold\d+$", instance):
                figures["hold_buffers"] += 1
                figures["hold_delay"] += row["delay"]
            if row["delay"] > figures["largest"][0]:
                figures["largest"] = (row["delay"], instance)
        else:
            figures["wires"] += row["delay"]
        master = re.search(r"\(([^()]+)\)\s*$", row["text"])
        if master and master.group(1) in macros:
            if i == len(data) - 1:
                role = "pin's own check"
            elif i <= 1:
                role = "clock to output"
            else:
                role = "arc"
            figures["macros"].add((master.group(1), role))
    if data and data[0]["fanout"] is not None and "(in)" not in data[0]["text"]:
        figures["launch_cell"] = data[0]["delay"]

    reference = edge
    for i, row in enumerate(required):
        text = row["text"]
        if i == 0:
            reference = row["time"]
        if (text.startswith("clock ") and "edge" in text) or text in ("max_delay", "min_delay"):
            reference = row["time"]
        if text in ("max_delay", "min_delay"):
            figures["bound"] = row["time"]
        name = pin_instance(text)
        if text == "output external delay":
            figures["external_out"] = -row["delay"] if row["delay"] < 0 else row["delay"]
            figures["capture"] = required[i - 1]["time"] - reference
        elif text == "clock uncertainty":
            figures["uncertainty"] = row["delay"]
        elif text == "clock reconvergence pessimism":
            figures["crpr"] = row["delay"]
        elif text.startswith("library "):
            figures["library"] = row["delay"]
        elif figures["capture"] is None and "/" in name and name.rsplit("/", 1)[0] == path["end"]:
            figures["capture"] = row["time"] - reference
    if figures["capture"] is None:
        figures["capture"] = 0.0
        figures["skew"] = None
    else:
        figures["skew"] = figures["capture"] - figures["launch"]
    return figures


def limit_text(path, figures, side, period):
    parts = []
    budget = figures["external_in"] + figures["external_out"]
    if budget > 0 and side == "max":
        parts.append(f"port budget {budget:.0f} ps of {period:.0f}")
    if figures["hold_buffers"] and side == "max":
        parts.append(f"{figures['hold_buffers']} hold buffers, {figures['hold_delay']:.0f} ps")
    for macro, role in sorted(figures["macros"]):
        parts.append(f"{macro} {role}")
    data = figures["cells"] + figures["wires"]
    if side == "max" and data > 0:
        share = figures["wires"] / data
        parts.append(f"{'wire' if share > 0.4 else 'cell delay'} ({share:.0%} wire)")
        if figures["largest"][0] > 0.25 * data:
            parts.append(f"one stage of {figures['largest'][0]:.0f} ps")
    if side == "min":
        if path["end"].endswith("/SI") or figures.get("end_pin", "").endswith("SI"):
            parts.append("scan shift path")
        if figures["stages"] == 0:
            parts.append("no cell between the registers")
    if "bound" in figures:
        parts.insert(0, f"{'set_max_delay' if side == 'max' else 'set_min_delay'} of {figures['bound']:.0f} ps")
    if figures["skew"] is not None:
        skew = figures["skew"] + figures["crpr"]
        if (side == "max" and skew < -15) or (side == "min" and skew > 15):
            parts.append(f"clock skew {skew:+.0f} ps")
    return ", ".join(parts) if parts else "short path"


def worst_ends(run, mode, corner):
    """The endpoint with the least setup slack and the one with the least
    hold slack, from the session's own list of every endpoint."""
    worst = {}
    for row in read_tsv(run.timing(mode, corner, "sta.tsv")):
        if row[0] != "slack":
            continue
        side, role, slack, end, start = row[1], row[2], float(row[4]) * 1000, row[5], row[6]
        if side in worst and worst[side][0] <= slack:
            continue
        worst[side] = (slack, end, start, role)
    for side, name in (("max", "setup"), ("min", "hold")):
        value = figure(run.report, f"{name}_slack_{mode}_{corner}_ns") * 1000
        if side not in worst or abs(worst[side][0] - value) > 0.05:
            raise Failure(f"{mode} {corner}: the least {name} slack of the endpoints is "
                          f"{worst.get(side, (None,))[0]} ps, and the report gives {value:.3f} ps")
    return worst


def endpoint_slacks(run, mode, corner):
    slacks = {}
    for row in read_tsv(run.timing(mode, corner, "sta.tsv")):
        if row[0] == "slack" and row[1] == "max" and row[2] in ("setup", "output setup"):
            slacks[row[5]] = (float(row[4]) * 1000, row[6])
    return slacks


def find_reported(run, mode, corner, side, end, start, slack):
    """The sign-off's own report of a path."""
    report = run.timing(mode, corner, "setup.rpt" if side == "max" else "hold.rpt")
    end_name = end.rsplit("/", 1)[0] if "/" in end else end
    start_name = start.rsplit("/", 1)[0] if "/" in start else start
    for path in parse_paths(report, 1000):
        if path.get("end") == end_name and path.get("start") == start_name and abs(path["slack"] - slack) < 0.06:
            return path
    raise Failure(f"{report} does not show the path from {start} to {end} at {slack:.1f} ps")


def tcl_object(pin):
    # The timer finds a bit of a bus port or pin by its plain name, and none by the escaped one, while
    # an instance named after a register bit needs its brackets escaped.
    if "/" not in pin:
        return f"[get_ports {{{pin}}}]"
    instance, port = pin.rsplit("/", 1)
    return f"[get_pins [join [list [exact {{{instance}}}] {{{port}}}] /]]"


def path_request(label, side, start, end):
    if "/" in start:
        start_part = (f"-from [get_cells [exact {{{start.rsplit('/', 1)[0]}}}]] "
                      f"-through {tcl_object(start)}")
    else:
        start_part = f"-from {tcl_object(start)}"
    return (f"mark {{{label}}}\n"
            f"report_checks -path_delay {side} {start_part} -to {tcl_object(end)} "
            f"-format full_clock_expanded -fields {{input_pins slew cap fanout}} -digits 4 >> $out\n")


class Timer:
    def __init__(self, args):
        self.command = shlex.split(args.timer)
        self.tcl = os.path.abspath(args.tcl)
        self.work = os.path.abspath(args.work)

    def run(self, run, mode, corner, requests, name, sdc_files=None):
        session = run.session(mode, corner)
        libs = [run.project_file(lib, session["root"]) for lib in session["libs"]]
        sdc = sdc_files or [run.project_file(path, session["root"]) for path in session["sdc"]]
        folder = os.path.join(self.work, name)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "requests.tcl"), "w") as handle:
            handle.write(requests)
        environment = dict(os.environ)
        environment.update(
            RECORDS_LIBS=" ".join(libs),
            RECORDS_DB=os.path.join(run.folder, "layout", "final.odb"),
            RECORDS_SPEF=os.path.join(run.folder, "parasitics", f"{corner}.spef"),
            RECORDS_SDC=" ".join(sdc),
            RECORDS_VARS=" ".join(session["vars"]),
            RECORDS_REQUESTS=os.path.join(folder, "requests.tcl"),
            RECORDS_OUT=os.path.join(folder, "report.rpt"))
        for key in ("RECORDS_DB", "RECORDS_SPEF"):
            if not os.path.exists(environment[key]):
                raise Failure(f"{environment[key]} is missing")
        with open(os.path.join(folder, "session.log"), "w") as log:
            status = subprocess.run(self.command + [self.tcl], env=environment, cwd=folder,
                                    stdout=log, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise Failure(f"the timing session {name} failed (exit {status}), see {folder}/session.log")
        return parse_paths(os.path.join(folder, "report.rpt"), 1)


def detail_of(paths, label):
    for path in paths:
        if path.get("request") == label:
            if path.get("missing"):
                raise Failure(f"the timing session found no path for {label}")
            return path
    raise Failure(f"the timing session reported nothing for {label}")


def macro_masters(run):
    names = {"smem_lane", "clk_pll"}
    for path in run.report.get("inputs", {}):
        match = re.search(r"(fakeram[\w]*)\.(lef|lib)$", path)
        if match:
            names.add(match.group(1))
    return names | {"fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"}


def describe(text):
    return escape(text) if text else "none"


def command_paths(args):
    run = Run(args.signoff, args.root, args.build)
    run.work = os.path.abspath(args.work)
    os.makedirs(run.work, exist_ok=True)
    timer = Timer(args)
    macros = macro_masters(run)
    tolerance = args.tolerance

    rows = {"max": [], "min": []}
    notes = []
    for mode in run.modes:
        for corner in args.corners:
            if corner not in run.corners(mode):
                raise Failure(f"mode {mode} has no corner {corner}")
            worst = worst_ends(run, mode, corner)
            requests = ""
            for side in ("max", "min"):
                slack, end, start, role = worst[side]
                requests += path_request(f"{mode}/{corner}/{side}", side, start, end)
            detail = timer.run(run, mode, corner, requests, f"{run.report['name']}-{mode}-{corner}")
            for side in ("max", "min"):
                slack, end, start, role = worst[side]
                reported = find_reported(run, mode, corner, side, end, start, slack)
                again = detail_of(detail, f"{mode}/{corner}/{side}")
                if abs(again["slack"] - slack) > tolerance:
                    raise Failure(f"{mode} {corner} {side}: the session gives {again['slack']:.2f} ps "
                                  f"where the sign-off gave {slack:.2f} ps")
                signed = analyse(reported, macros)
                split = analyse(again, macros)
                period = clock_period(reported)
                rows[side].append(dict(mode=mode, corner=corner, start=start, end=end, role=role,
                                       slack=slack, again=again["slack"], signed=signed, split=split,
                                       group=reported.get("group", ""),
                                       limit=limit_text(reported, split | {"end_pin": end}
                                                        | {k: signed[k] for k in ("skew", "crpr") if k in signed}
                                                        | ({"bound": signed["bound"]} if "bound" in signed else {}),
                                                        side, period)))

    text = [title(f"{args.run}: Worst Paths of the {args.level}"), ""]
    text.append(
        f"The tables give the path with the least setup slack and the one with the least hold slack "
        f"of each mode at the {' and '.join(CORNER_NAMES[c] for c in args.corners)} corners of run "
        f"{args.run}. Start, end, slack, clock latencies and budgets are those of the sign-off's own "
        "reports. The split of the data path into cell and wire delay, the stage count and the hold "
        "buffers on the path come from a second session of the sign-off's timer on the run's database, "
        "parasitics and constraints, which reports the input pins too. Its slack differs from the "
        "sign-off's by at most "
        f"{max(abs(r['again'] - r['slack']) for side in rows for r in rows[side]):.1f} ps on these paths "
        f"(the generator fails above {tolerance:.1f} ps). Times are in ps.\n")
    text.append(generated_note(args.command))

    for number_text, side, name in ((1, "max", "Setup"), (2, "min", "Hold")):
        text.append(section(number_text, f"{name} Paths"))
        text.append(f"The worst {name.lower()} path of each mode and corner is listed below.\n")
        table_rows = []
        for r in rows[side]:
            s = r["split"]
            table_rows.append([
                f"{r['mode']}, {CORNER_NAMES[r['corner']]}", f"``{r['start']}``", f"``{r['end']}``",
                f"{s['stages']} ({s['hold_buffers']} hold)", ps(r["slack"]),
                f"{s['cells']:.0f} / {s['wires']:.0f}",
                "none" if r["signed"]["skew"] is None else ps(r["signed"]["skew"] + r["signed"]["crpr"]),
                f"{r['signed']['external_in'] + r['signed']['external_out']:.0f}", escape(r["limit"])])
        text.append(list_table(["Mode and corner", "Start", "End", "Stages", "Slack", "Cell / wire",
                                "Skew", "Budget", "Limited by"], table_rows, [10, 22, 22, 8, 7, 9, 7, 7, 20]))
        text.append("")
    text.append("Stages count the cells after the launching register or port, hold buffers included. Skew "
                "is the capture clock's latency less the launch clock's, with the common path's pessimism given "
                "back; where a port starts the path, the launch latency is the mean arrival that the port's "
                "budget counts from, and a path bound with -ignore_clock_latency has none. Budget is the input "
                "or output delay that the constraints give the outside.\n")

    if args.before:
        text += compare_runs(args, run, timer, macros)
    write(args.out, "\n".join(text))


def clock_period(path):
    for row in path["rows"]:
        if row["section"] == "required" and (row["text"].startswith("clock ") or row["text"] == "max_delay"):
            return row["delay"] if row["delay"] else row["time"]
    return 0.0


def compare_runs(args, run, timer, macros):
    """Setup endpoints of the main mode at the slow corner that moved most
    between an earlier run and this one."""
    before = Run(args.before, args.root, args.build)
    before.work = run.work
    mode = run.modes[0] if "func" not in run.modes else "func"
    corner = args.corners[0]
    after_slacks = endpoint_slacks(run, mode, corner)
    before_slacks = endpoint_slacks(before, mode, corner)
    common = sorted(set(after_slacks) & set(before_slacks), key=lambda e: after_slacks[e][0])
    if not common:
        raise Failure("the two runs share no setup endpoint")
    worst = common[:args.compare]
    moved = sorted(worst, key=lambda e: after_slacks[e][0] - before_slacks[e][0])[:args.detail]

    requests_after = ""
    requests_before = ""
    for i, end in enumerate(moved):
        requests_after += path_request(f"after/{i}", "max", after_slacks[end][1], end)
        requests_before += path_request(f"before/{i}", "max", before_slacks[end][1], end)
    detail_after = timer.run(run, mode, corner, requests_after, f"{run.report['name']}-compare-after")
    detail_before = timer.run(before, mode, corner, requests_before, f"{run.report['name']}-compare-before")

    def count_below(slacks, limit):
        return sum(1 for value, _ in slacks.values() if value < limit)

    def share(prefix, ends):
        return sum(1 for e in ends if e.startswith(prefix))

    units = {}
    for end in worst:
        unit = end.split(".")[0] if end.startswith("u_") else "ports"
        units[unit] = units.get(unit, 0) + 1

    def hold_buffers(one):
        netlist = os.path.join(one.folder, "layout", "final.v")
        try:
            return len(re.findall(r"^\s*\S+\s+hold\d+\s*\(", open(netlist).read(), re.M))
        except OSError as error:
            raise Failure(f"cannot read {netlist}: {error}")

    text = [section(3, f"Paths That Moved Since {args.before_run}")]
    text.append(
        f"The {args.compare} setup endpoints of mode {mode} with the least slack at the "
        f"{CORNER_NAMES[corner]} corner in run {args.run} are compared with the same endpoints in run "
        f"{args.before_run}. They end in "
        + ", ".join(f"{n} at ``{u}``" for u, n in sorted(units.items(), key=lambda x: -x[1])) + ". "
        f"Below 50 ps of slack there were {count_below(before_slacks, 50)} endpoints before and "
        f"{count_below(after_slacks, 50)} after, and below 100 ps {count_below(before_slacks, 100)} and "
        f"{count_below(after_slacks, 100)}. The netlists hold {number(hold_buffers(before))} and "
        f"{number(hold_buffers(run))} hold buffers in all. The {args.detail} endpoints that lost most are "
        "timed again below in both runs.\n")
    table_rows = []
    for i, end in enumerate(moved):
        a = analyse(detail_of(detail_after, f"after/{i}"), macros)
        b = analyse(detail_of(detail_before, f"before/{i}"), macros)
        table_rows.append([
            f"``{after_slacks[end][1]}``", f"``{end}``",
            f"{ps(before_slacks[end][0])} / {ps(after_slacks[end][0])}",
            f"{b['cells']:.0f} / {a['cells']:.0f}", f"{b['wires']:.0f} / {a['wires']:.0f}",
            f"{b['hold_buffers']} / {a['hold_buffers']}",
            f"{b['launch'] + b['external_in']:.0f} / {a['launch'] + a['external_in']:.0f}",
            f"{b['capture'] + b['crpr']:.0f} / {a['capture'] + a['crpr']:.0f}"])
    text.append("Each cell of the table gives the earlier run's figure first.\n")
    text.append(list_table(["Start", "End", "Slack", "Cells", "Wires", "Hold buffers", "Launch",
                            "Capture"], table_rows, [18, 26, 10, 9, 9, 8, 9, 9]))
    text.append("")
    text.append("Launch is the launch clock's latency plus any input delay, and capture the capture clock's "
                "latency with the common path's pessimism given back.\n")
    return text


# =============================================================================
# Exceptions inside one clock, without them
# =============================================================================
def exception_options(text):
    """The -from, -to and -through options of an exception, and its side."""
    words = tcl_words(text)
    options = []
    index = 1
    while index < len(words):
        word = words[index]
        if re.match(r"^-(rise_|fall_)?(from|to|through)$", word):
            options += [word.replace("rise_", "").replace("fall_", ""), words[index + 1]]
            index += 2
        else:
            index += 1
    side = "min" if "-hold" in words else "max"
    return options, side


def end_slacks(path):
    """Slack of each endpoint in the endpoint lists of a session's report."""
    slacks = {}
    listing = False
    for line in open(path).read().split("\n"):
        if line.startswith("request\t"):
            listing = line.split("\t", 1)[1] == "ends"
            continue
        match = re.match(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)", line)
        if listing and match:
            slack = float(match.group(4))
            slacks[match.group(1)] = min(slack, slacks.get(match.group(1), slack))
    return slacks


def command_effects(args):
    """Times the paths of each exception inside one clock once more, with
    that exception taken out of its constraints."""
    run = Run(args.signoff, args.root, args.build)
    run.work = os.path.abspath(args.work)
    os.makedirs(run.work, exist_ok=True)
    timer = Timer(args)
    found = read_exceptions(run)
    proofs = load_proofs(args.proofs, run.report.get("name", ""))
    rows = []
    for e in found:
        proof = proof_of(proofs, e["mode"], e["text"])
        if proof["scope"] != "one clock":
            continue
        options, side = exception_options(e["text"])
        corner = args.corners[0] if side == "max" else args.corners[-1]
        session = run.session(e["mode"], corner)
        sdc_files = []
        for path in session["sdc"]:
            source = run.project_file(path, session["root"])
            if os.path.abspath(source) == os.path.abspath(e["source"]):
                lines = open(source).read().split("\n")
                lines[e["line"] - 1] = "# taken out: " + lines[e["line"] - 1]
                copy = os.path.join(run.work, f"without-{e['mode']}-{e['line']}.sdc")
                with open(copy, "w") as handle:
                    handle.write("\n".join(lines))
                sdc_files.append(copy)
            else:
                sdc_files.append(source)
        request = (f"mark {{worst}}\n"
                   f"report_checks -path_delay {side} {' '.join(options)} -format full_clock_expanded "
                   f"-digits 4 >> $out\n"
                   f"mark {{ends}}\n"
                   f"report_checks -path_delay {side} {' '.join(options)} -group_path_count 1000000 "
                   f"-endpoint_path_count 1 -format end >> $out\n")
        name = f"effect-{e['mode']}-{e['line']}"
        with_it = timer.run(run, e["mode"], corner, request, f"{name}-with")
        without_it = timer.run(run, e["mode"], corner, request, f"{name}-without", sdc_files)
        ends_with = end_slacks(os.path.join(timer.work, f"{name}-with", "report.rpt"))
        ends_without = end_slacks(os.path.join(timer.work, f"{name}-without", "report.rpt"))
        relaxed = [end for end, slack in ends_without.items()
                   if end not in ends_with or slack < ends_with[end] - 0.05]

        def summary(paths):
            path = next((p for p in paths if p.get("request") == "worst"), None)
            if path is None or path.get("missing"):
                return "no path"
            return f"{ps(path['slack'])} ps, ``{path['start']}`` to ``{path['end']}``"
        rows.append([e["mode"], f"{e['file']}:{e['line']}", f"``{short_command(e['text'])}``",
                     CORNER_NAMES[corner], summary(with_it), summary(without_it),
                     f"{len(relaxed)} of {len(ends_without)}"])

    text = [title(f"{args.run}: Exceptions Inside One Clock, Timed Without Them"), ""]
    text.append(
        f"Each exception of run {args.run} that bounds or cuts paths inside one clock was taken out of "
        "a copy of its constraints, and its paths were timed once with it and once without it, on the "
        "run's database and parasitics. Setup is timed at the slow corner and hold at the fast one. The "
        "worst path of each is given, with its slack in ps, and the number of its endpoints that it "
        "relaxes.\n")
    text.append(generated_note(args.command))
    text.append(section(1, "Paths With and Without Each Exception"))
    text.append("The table below lists the exceptions in the order of the constraints.\n")
    text.append(list_table(["Mode", "Line", "Exception", "Corner", "With it", "Without it", "Relaxed"], rows,
                           [6, 12, 26, 6, 22, 22, 8]) + "\n")
    text.append(para("Relaxed counts the endpoints of the exception's paths that have more slack with it "
                     "than without it, or that only without it are timed at all."))
    write(args.out, "\n".join(text))


# =============================================================================
# Command line
# =============================================================================
# =============================================================================
# Input nets and the view's pin capacitances
# =============================================================================
def liberty_input_caps(path):
    """Input pin capacitances of a Liberty view, in its own unit."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    unit = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        raise Failure(f"{path} gives no capacitance unit")
    caps = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{', text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        body_top = re.sub(r"\{[^{}]*\}", "", re.sub(r"\{[^{}]*\{[^{}]*\}[^{}]*\}", "", body))
        direction = re.search(r"\bdirection\s*:\s*(\w+)", body_top)
        if not direction or direction.group(1) != "input":
            continue
        cap = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body_top)
        if not cap:
            raise Failure(f"{path}: input pin {match.group(1)} has no capacitance")
        caps[match.group(1)] = float(cap.group(1)) * float(unit.group(1))
    if not caps:
        raise Failure(f"{path} holds no input pin")
    return caps, unit.group(2)


def spef_net_caps(path, names):
    """Total capacitance in fF of the named nets of a SPEF file."""
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    scale, index, caps = None, {}, {}
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and not line.startswith("*D_NET") and line[1:2].isdigit():
                key, _, name = line.rstrip("\n").partition(" ")
                if name in names:
                    index[key] = name
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = index.get(fields[1], fields[1])
                if name in names:
                    if scale is None:
                        raise Failure(f"{path} gives no capacitance unit")
                    caps[name] = float(fields[2]) * scale
    return caps


def input_table(names, nets, caps, wire_caps, unit):
    return simple_table(["Port", "Net (um)", "Net cap. (fF)", "Loads", "Nearest load (um)", "Nearest load's cell",
                         f"View pin cap. ({unit})"],
                        [[f"``{n}``", f"{nets[n][0]:.1f}", f"{wire_caps[n]:.2f}" if n in wire_caps else "none",
                          str(nets[n][1]), "none" if nets[n][2] is None else f"{nets[n][2]:.1f}",
                          nets[n][3] or "none", f"{caps[n]:.2f}"] for n in names])


def command_inputs(args):
    rows = read_tsv(args.tsv)
    nets = {}
    for row in rows:
        if len(row) != 5:
            raise Failure(f"{args.tsv}: unparsed line {row}")
        nets[row[0]] = (float(row[1]), int(row[2]), float(row[3]) if row[3] else None, row[4])
    if not nets:
        raise Failure(f"{args.tsv} lists no input")
    caps, unit = liberty_input_caps(args.liberty)
    loaded = {n for n, (_, loads, _, _) in nets.items() if loads}
    wire_caps = spef_net_caps(args.spef, loaded)
    if loaded - set(wire_caps):
        raise Failure(f"the extraction has no net for {len(loaded - set(wire_caps))} inputs, "
                      f"such as {sorted(loaded - set(wire_caps))[0]}")
    missing = sorted(set(nets) - set(caps))
    unrouted = sorted(set(caps) - set(nets))
    if missing:
        raise Failure(f"the view gives no capacitance for {len(missing)} inputs, such as {missing[0]}")
    if unrouted:
        raise Failure(f"the view has {len(unrouted)} inputs that the database lacks, such as {unrouted[0]}")

    def group(name):
        return "memory" if name.startswith("mem_") else "other"

    text = [title(f"Input Nets of {args.run}"), "",
            para(f"Each input port's routed net in the top's final database of run {args.run}, its total "
                 f"capacitance in the sign-off's slow-corner extraction, the distance from its pin to the nearest "
                 f"load, and the pin capacitance that the slow-corner timing view gives it "
                 f"({os.path.basename(args.liberty)})."), "",
            generated_note(args.command), ""]
    for number_text, name, members in (("1", "Longest Nets", list(nets)),
                                       ("2", "Longest Nets outside the Memory Fabric Port",
                                        [n for n in nets if group(n) == "other"])):
        ordered = sorted(members, key=lambda n: (-nets[n][0], n))[:args.count]
        text += [section(number_text, name),
                 para(f"The {len(ordered)} longest of {len(members)} input nets are listed below."), "",
                 input_table(ordered, nets, caps, wire_caps, unit), ""]
    if args.port:
        absent = [n for n in args.port if n not in nets]
        if absent:
            raise Failure(f"no input port {absent[0]}")
        text += [section("3", "Named Ports"),
                 para("The ports named on the command line are listed below."), "",
                 input_table(args.port, nets, caps, wire_caps, unit), ""]
    largest = {g: max((n for n in nets if group(n) == g), key=lambda n: caps[n]) for g in ("memory", "other")}
    text += [section("4" if args.port else "3", "Largest Pin Capacitances"),
             para("The largest pin capacitance that the view gives in each group is listed below."), "",
             simple_table(["Group", "Port", f"View pin cap. ({unit})", "Net (um)"],
                          [[g, f"``{n}``", f"{caps[n]:.2f}", f"{nets[n][0]:.1f}"] for g, n in largest.items()]),
             ""]
    write(args.out, "\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="table", required=True)

    cells = commands.add_parser("cells")
    cells.add_argument("--tsv", required=True)
    cells.add_argument("--report")
    cells.add_argument("--run", required=True)
    cells.add_argument("--level", default="Top")
    cells.add_argument("--command", default="make records-cells")
    cells.add_argument("--out", required=True)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("--tsv", required=True)
    inputs.add_argument("--liberty", required=True)
    inputs.add_argument("--spef", required=True)
    inputs.add_argument("--run", required=True)
    inputs.add_argument("--count", type=int, default=5)
    inputs.add_argument("--port", nargs="*", default=[])
    inputs.add_argument("--command", default="make records-inputs")
    inputs.add_argument("--out", required=True)

    for name in ("exceptions", "paths", "effects"):
        sub = commands.add_parser(name)
        sub.add_argument("--signoff", required=True)
        sub.add_argument("--root", default=".")
        sub.add_argument("--run", required=True)
        sub.add_argument("--level", default="Top")
        sub.add_argument("--work", required=True)
        sub.add_argument("--command", default=f"make records-{name}")
        sub.add_argument("--out", required=True)
        sub.add_argument("--proofs", default=os.path.join(os.path.dirname(__file__), "proofs.toml"))
        if name == "exceptions":
            sub.add_argument("--fail-without", action="store_true")
        else:
            sub.add_argument("--timer", required=True)
            sub.add_argument("--tcl", default=os.path.join(os.path.dirname(__file__), "timing_session.tcl"))
            sub.add_argument("--build")
            sub.add_argument("--corners", nargs="+", default=["SS", "FF"])
        if name == "paths":
            sub.add_argument("--tolerance", type=float, default=2.0)
            sub.add_argument("--before")
            sub.add_argument("--before-run", default="the earlier run")
            sub.add_argument("--compare", type=int, default=50)
            sub.add_argument("--detail", type=int, default=5)

    args = parser.parse_args()
    try:
        {"cells": command_cells, "exceptions": command_exceptions, "paths": command_paths,
         "effects": command_effects, "inputs": command_inputs}[args.table](args)
    except Failure as failure:
        print(f"FAIL  {args.table}: {failure}", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"FAIL  {args.table}: could not read the run ({type(error).__name__}: {error})", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
