#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_bad_views.py : hand-off copies with one view broken
# -----------------------------------------------------------------------------
import argparse
import csv
import fnmatch
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef  # noqa: E402
import liberty  # noqa: E402

CHANGES = {}


def change(name):
    def register(function):
        CHANGES[name] = function
        return function
    return register


@change("remove_arcs")
def remove_arcs(path, pin_name):
    """Every timing group of one pin taken out of a Liberty file."""
    text = open(path).read()
    root = liberty.parse(text)
    pin = liberty.pins(liberty.cell(root, "smem_cluster")).get(pin_name)
    if pin is None or not pin.find("timing"):
        raise ValueError("%s has no arcs of pin %s" % (path, pin_name))
    for timing in sorted(pin.find("timing"), key=lambda group: group.start, reverse=True):
        text = text[:timing.start] + text[timing.end:]
    return text


@change("early_hold")
def early_hold(path, pattern):
    """Every hold arc of the pins that match a pattern made 30 ps shorter, a view that reads too well."""
    text = open(path).read()
    root = liberty.parse(text)
    pins = [pin for name, pin in liberty.pins(liberty.cell(root, "smem_cluster")).items()
            if fnmatch.fnmatchcase(name, pattern)]
    groups = [timing for pin in pins for timing in pin.find("timing")
              if timing.attributes.get("timing_type", "").startswith("hold_")]
    if not groups:
        raise ValueError("%s has no hold arc of a pin %s" % (path, pattern))

    def shorter(match):
        return '"%s"' % ",".join("%.2f" % (float(value) - 30) for value in match.group(1).split(","))

    for timing in sorted(groups, key=lambda group: group.start, reverse=True):
        body = re.sub(r'"([-\d.,eE]+)"', shorter, text[timing.start:timing.end])
        text = text[:timing.start] + body + text[timing.end:]
    return text


@change("drop_clock")
def drop_clock(path, clock):
    """One clock's row taken out of a view's clock latency table."""
    lines = open(path).read().splitlines()
    kept = [line for line in lines if line.split(",")[0] != clock]
    if len(kept) == len(lines):
        raise ValueError("%s has no row of %s" % (path, clock))
    return "\n".join(kept) + "\n"


@change("opposite_edge")
def opposite_edge(path, pin_name):
    """One pin's shapes mirrored onto the opposite edge of the abstract."""
    macro = next(iter(lef.read_macros(path).values()))
    width, height = macro.size
    pin = macro.pins.get(pin_name)
    if pin is None or not pin.shapes:
        raise ValueError("%s has no pin %s" % (path, pin_name))
    lines = open(path).read().split("\n")
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["PIN", pin_name]:
            inside = True
        elif words[:2] == ["END", pin_name]:
            inside = False
        elif inside and words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if x0 <= 0.001 or x1 >= width - 0.001:
                x0, x1 = width - x1, width - x0
            else:
                y0, y1 = height - y1, height - y0
            indent = line[:len(line) - len(line.lstrip())]
            lines[index] = "%sRECT  %.4f %.4f %.4f %.4f ;" % (indent, x0, y0, x1, y1)
            moved += 1
    if not moved:
        raise ValueError("no shape of %s moved" % pin_name)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    with open(arguments.cases) as handle:
        cases = list(csv.DictReader(handle))
    if not cases:
        print("FAIL  no cases in %s" % arguments.cases)
        return 1
    for case in cases:
        folder = os.path.join(arguments.out, case["case"])
        for name in os.listdir(arguments.handoff):
            source = os.path.join(arguments.handoff, name)
            if os.path.isdir(source):
                os.makedirs(os.path.join(folder, name))
                for file_name in os.listdir(source):
                    os.symlink(os.path.join(source, file_name), os.path.join(folder, name, file_name))
        for target in case["files"].split():
            path = os.path.join(folder, target)
            if not os.path.islink(path):
                print("FAIL  %s: no hand-off file %s" % (case["case"], target))
                return 1
            text = CHANGES[case["change"]](os.path.realpath(path), case["pin"])
            os.remove(path)
            with open(path, "w") as handle:
                handle.write(text)
        with open(os.path.join(folder, "check"), "w") as handle:
            handle.write(case["check"] + "\n")
        with open(os.path.join(folder, "expect"), "w") as handle:
            handle.write(case["expect"] + "\n")
        print("made  %s: %s of %s in %s" % (case["case"], case["change"], case["pin"], case["files"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
