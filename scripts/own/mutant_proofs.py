#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutant_proofs.py : prove that a mutant changes no output of its module
# -----------------------------------------------------------------------------
"""Sequential equivalence of a module and one mutant of it.

Each row of the list names a source file, a module, one line of the source
and the text that the mutant changes on it. The script writes the module and
its mutant, joins them in a miter whose output rises when any output differs,
gives every clock its own free input (so that the clocks' edges may come in
any order, together or apart), starts every register at zero, and asks a
property-directed reachability engine whether the miter's output can rise.
A row may name a top module that holds the mutated one; the miter then
compares the top with a copy of it that holds the mutant.

A row passes when the answer is the one that the row expects: 'equivalent'
(the property is proved) or 'different' (a trace reaches a difference). An
undecided proof, a time-out, a change that does not match its line, a tool
that fails and an output that cannot be read are failures. Each row prints
one PASS or FAIL line and the run ends with 'N passed, N failed'. Exit 0 when
every row passed, 1 on a failure, 2 when the list cannot be read.
"""

import argparse
import csv
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

COLUMNS = ["name", "source", "module", "top", "params", "deps", "line", "original", "mutated", "expect", "reason"]
OPTIONAL = ("top", "params", "deps")

PROVED = re.compile(r"^Property proved\.", re.M)
REACHED = re.compile(r'^Output 0 of miter "[^"]*" was asserted in frame (\d+)\.', re.M)

# The miter: both copies flat, memories as registers, clocks as free inputs,
# every register from zero, latches written for the reachability engine.
MITER_SCRIPT = """\
read_slang --single-unit {files} --top {top} --top {mutant} {params}
setattr -mod -unset top
proc
flatten
memory -nomap
memory_map
opt_clean
miter -equiv -flatten {top} {mutant} miter
hierarchy -top miter
setattr -unset init
clk2fflogic
techmap
opt_expr
setundef -undriven -zero
setundef -zero
dffunmap
opt_clean -purge
dfflegalize -cell $_DFF_P_ 01
write_blif {blif}
"""

# Signal correspondence first merges the registers that the two copies share,
# which leaves the engine the few that the mutant touches. Where it solves the
# miter outright, the engine is left no register and reports the property
# undecided, so such a row is run again with the engine alone.
ENGINE_SCRIPT = "read_blif {blif}; strash; zero; scleanup; scorr; pdr"
ENGINE_ALONE  = "read_blif {blif}; strash; zero; pdr"


class RowError(Exception):
    """A row that cannot be set up: its verdict is FAIL."""


def read_list(path):
    with open(path, newline="") as handle:
        rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
    if not rows:
        raise ValueError(f"{path}: no rows")
    for row in rows:
        missing = [column for column in COLUMNS if not (row.get(column) or "").strip() and column not in OPTIONAL]
        if missing or set(row) != set(COLUMNS):
            raise ValueError(f"{path}: row {row.get('name')!r} lacks {', '.join(missing) or 'the columns ' + ', '.join(COLUMNS)}")
        if row["expect"] not in ("equivalent", "different"):
            raise ValueError(f"{path}: row {row['name']}: expect must be 'equivalent' or 'different'")
    return rows


def rename_module(text, module, name, where):
    header = re.compile(r"^(\s*module\s+)" + re.escape(module) + r"\b", re.M)
    renamed, count = header.subn(lambda match: match.group(1) + name, text)
    if count != 1:
        raise RowError(f"module {module} is declared {count} times in {where}")
    return renamed


def write_copies(row, root, folder, deps):
    """Write the module as it is, its mutant under another name and, for a
    row with a top, a copy of the top that holds the mutant."""
    source = (root / row["source"]).read_text()
    lines = source.split("\n")
    number = int(row["line"])
    if not 1 <= number <= len(lines):
        raise RowError(f"line {number} is outside {row['source']}")
    if lines[number - 1].count(row["original"]) != 1:
        raise RowError(f"line {number} of {row['source']} does not hold {row['original']!r} once")
    lines[number - 1] = lines[number - 1].replace(row["original"], row["mutated"])
    mutant_name = row["module"] + "_mutant"
    mutated = rename_module("\n".join(lines), row["module"], mutant_name, row["source"])
    (folder / "original.sv").write_text(source)
    (folder / "mutant.sv").write_text(mutated)
    files = [folder / "original.sv", folder / "mutant.sv"]

    top = row["top"].strip()
    if not top or top == row["module"]:
        return row["module"], mutant_name, files

    # The top's copy instantiates the mutant in place of the module
    declares = re.compile(r"^\s*module\s+" + re.escape(top) + r"\b", re.M)
    holders = [dep for dep in deps if declares.search(dep.read_text())]
    if len(holders) != 1:
        raise RowError(f"top {top} is declared in {len(holders)} of the files that the row reads")
    text = rename_module(holders[0].read_text(), top, top + "_mutant", holders[0])
    instance = re.compile(r"^(\s*)" + re.escape(row["module"]) + r"\b", re.M)
    text, count = instance.subn(lambda match: match.group(1) + mutant_name, text)
    if count == 0:
        raise RowError(f"top {top} holds no instance of {row['module']}")
    (folder / "top_mutant.sv").write_text(text)
    return top, top + "_mutant", files + [folder / "top_mutant.sv"]


def prove(row, args, root):
    begin = time.monotonic()
    folder = args.out / row["name"]
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    # The mutated source is read only as its two copies
    deps = [root / dep for dep in row["deps"].split() if dep != row["source"]]
    top, mutant_top, copies = write_copies(row, root, folder, deps)

    files = " ".join(str(path) for path in deps + copies)
    params = " ".join(f"-G {item}" for item in row["params"].split())
    blif = folder / "miter.blif"
    script = folder / "miter.ys"
    script.write_text(MITER_SCRIPT.format(files=files, params=params, top=top, mutant=mutant_top, blif=blif))

    with open(folder / "miter.log", "w") as log:
        result = subprocess.run([args.yosys, "-q", "-s", str(script)], stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if result.returncode != 0:
        raise RowError(f"the miter was not built, see {folder / 'miter.log'}")
    latches = sum(1 for line in blif.read_text().split("\n") if line.startswith(".latch"))
    if latches == 0:
        raise RowError(f"the miter has no register, see {folder / 'miter.log'}")

    log = ""
    for engine in (ENGINE_SCRIPT, ENGINE_ALONE):
        try:
            result = subprocess.run([args.abc, "-c", engine.format(blif=blif)], capture_output=True, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise RowError(f"no answer within {args.timeout} s")
        log += result.stdout + result.stderr
        proved = PROVED.search(result.stdout)
        reached = REACHED.search(result.stdout)
        if result.returncode != 0 or proved or reached:
            break
    seconds = time.monotonic() - begin
    (folder / "engine.log").write_text(log)
    if result.returncode != 0 or bool(proved) == bool(reached):
        raise RowError(f"the engine gave no answer, see {folder / 'engine.log'}")
    if proved:
        return "equivalent", f"proved equivalent at every output, {latches} registers, {seconds:.0f} s"
    return "different", f"outputs differ in frame {reached.group(1)}, {latches} registers, {seconds:.0f} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--list", required=True, type=Path, help="CSV of mutants with the expected answer")
    parser.add_argument("--out", required=True, type=Path, help="folder for the miters and logs")
    parser.add_argument("--root", type=Path, default=Path.cwd(), help="folder that the list's paths count from")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    for tool in (args.yosys, args.abc):
        if shutil.which(tool) is None:
            print(f"FAIL  {tool} not found")
            return 2
    try:
        rows = read_list(args.list)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 2

    passed = failed = 0
    for row in rows:
        try:
            answer, detail = prove(row, args, args.root)
        except (RowError, OSError, subprocess.TimeoutExpired) as error:
            answer, detail = None, str(error)
        if answer == row["expect"]:
            passed += 1
            print(f"PASS  {row['name']:<24} {detail}; expected {row['expect']}")
        else:
            failed += 1
            print(f"FAIL  {row['name']:<24} {detail}; expected {row['expect']}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
