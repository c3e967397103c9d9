#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_fourstate.py : four-state runs of each level from an all-X start
# -----------------------------------------------------------------------------
"""Run the four-state testbench of each level and judge its log. Prints PASS
or FAIL for each level and exits 1 on any failure, 2 when a run cannot start."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def run_level(args, name, file_list, top):
    log_path = os.path.join(args.out, f"{name}.log")
    command = shlex.split(args.simulator) + [top, "-f", file_list] + args.extra + [f"+case={args.case}"]
    with open(log_path + ".cmd", "w", encoding="utf-8") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
    try:
        with open(log_path, "w", encoding="utf-8") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    check=False).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    try:
        with open(log_path, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError:
        lines = []

    verdicts = [line for line in lines if line in ("FOURSTATE PASS", "FOURSTATE FAIL")]
    errors = [line for line in lines if line.startswith("ERROR")]
    figures = next((line for line in lines if line.startswith("unknown at start")), "no figures")
    passed = status == 0 and verdicts == ["FOURSTATE PASS"] and not errors
    detail = figures if passed else (errors[0] if errors else f"exit {status}, verdict {verdicts or 'none'}")
    print(f"{'PASS' if passed else 'FAIL'}  {name:<8} {detail}")
    if not passed:
        print(f"      log {log_path}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="simulator command, which takes the top's name next")
    parser.add_argument("--level", action="append", required=True, help="NAME:FILE_LIST:TOP")
    parser.add_argument("--case", default="tests/cases/tiny", help="case folder of the reads")
    parser.add_argument("--extra", nargs="*", default=[], help="files read after the list, replacing its modules")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a level")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    passed = failed = 0
    for level in args.level:
        fields = level.split(":")
        if len(fields) != 3 or not os.path.isfile(fields[1]):
            print(f"FAIL  {fields[0]:<8} cannot read the level '{level}'")
            failed += 1
            continue
        if run_level(args, *fields):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
