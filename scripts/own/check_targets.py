#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_targets.py : targets that the sign-off does not measure
# -----------------------------------------------------------------------------
"""Hold the placed or routed layouts of both levels and the sign-off runs'
figures to the specification's remaining targets: utilization, plain channel
widths, SLVT share, cells as placed, the PLL keep-out ring, the PLL supply and
the IR drop shared across the levels. Prints PASS or FAIL for each item and a
pending row for each miss, and exits 1 on any failure, 2 when nothing could
be read."""

import argparse
import json
import os
import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
SLVT_SUFFIX = "_ASAP7_75t_SL"
CHANNELS = ((0, 1), (1, 2), (2, 3), (4, 5), (5, 6), (6, 7))


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = []

    def item(self, name, passed, detail, key=None, source=None):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<26} {detail}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1
            if key:
                self.pending.append(f"{key:<30} {detail} ({source})")

    def miss(self, name, detail, key, source):
        """A figure off its plan that does not fail the script."""
        print(f"OPEN  {name:<26} {detail}; a miss of the plan, pending as {key}")
        self.open += 1
        self.pending.append(f"{key:<30} {detail} ({source})")


# -----------------------------------------------------------------------------
# LEF: macro sizes, classes and pins, layer widths, fixed vias
# -----------------------------------------------------------------------------
def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error


def read_lefs(paths):
    masters, widths, vias = {}, {}, {}
    for path in paths:
        text = re.sub(r"#[^\n]*", "", read_text(path))
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            body = match.group(2)
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"\bCLASS\s+([^;]+);", body)
            pins = re.findall(r"^\s*PIN\s+(\S+)", body, flags=re.M)
            if not size:
                raise Unreadable(f"{path}: macro {match.group(1)} has no SIZE")
            masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))),
                                       "class": " ".join(kind.group(1).split()) if kind else "",
                                       "pins": set(pins)}
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                masters[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "class": "SITE",
                                           "pins": set()}
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            body = match.group(2)
            if re.search(r"\bTYPE\s+ROUTING\b", body):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, flags=re.M)
                if width:
                    widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
            shapes, layer = [], None
            for statement in match.group(2).split(";"):
                words = statement.split()
                if len(words) == 2 and words[0] == "LAYER":
                    layer = words[1]
                elif len(words) == 5 and words[0] == "RECT" and layer:
                    shapes.append((layer, tuple(float(w) for w in words[1:])))
            vias[match.group(1)] = {"shapes": shapes, "microns": True}
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters, widths, vias


# -----------------------------------------------------------------------------
# DEF: statements one at a time, so that large layouts stream
# -----------------------------------------------------------------------------
def statements(path):
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    with handle:
        words = []
        for line in handle:
            if "#" in line:
                line = line[:line.index("#")]
            if ";" not in line:
                words.extend(line.split())
                continue
            parts = line.split(";")
            for part in parts[:-1]:
                words.extend(part.split())
                yield words
                words = []
            words.extend(parts[-1].split())
        if words:
            yield words


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def via_shapes(via, x, y, units):
    """Metal rectangles of a via placed at x, y (database units)."""
    shapes = []
    if via.get("rule"):
        cut_x, cut_y = via["cut"]
        space_x, space_y = via["spacing"]
        rows, cols = via["rowcol"]
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        bottom, _, top = via["layers"]
        enclosures = via["enclosure"]
        for layer, (ex, ey) in ((bottom, enclosures[0:2]), (top, enclosures[2:4])):
            shapes.append((layer, (x - width / 2 - ex, y - height / 2 - ey, x + width / 2 + ex, y + height / 2 + ey)))
        return shapes
    scale = units if via.get("microns") else 1
    for layer, (x1, y1, x2, y2) in via["shapes"]:
        shapes.append((layer, (x + x1 * scale, y + y1 * scale, x + x2 * scale, y + y2 * scale)))
    return shapes


def read_vias_statement(words):
    """A DEF VIAS entry: fixed rectangles or a generated via rule."""
    name = words[1]
    via = {"shapes": []}
    i = 2
    while i < len(words):
        if words[i] == "+" and i + 1 < len(words):
            key = words[i + 1]
            if key == "VIARULE":
                via["rule"] = words[i + 2]
                i += 3
            elif key == "CUTSIZE":
                via["cut"] = (float(words[i + 2]), float(words[i + 3]))
                i += 4
            elif key == "LAYERS":
                via["layers"] = tuple(words[i + 2:i + 5])
                i += 5
            elif key == "CUTSPACING":
                via["spacing"] = (float(words[i + 2]), float(words[i + 3]))
                i += 4
            elif key == "ENCLOSURE":
                via["enclosure"] = tuple(float(w) for w in words[i + 2:i + 6])
                i += 6
            elif key == "ROWCOL":
                via["rowcol"] = (int(words[i + 2]), int(words[i + 3]))
                i += 4
            elif key in ("RECT", "POLYGON"):
                layer = words[i + 2]
                numbers = []
                j = i + 3
                while j < len(words) and words[j] != "+":
                    if words[j] not in ("(", ")"):
                        numbers.append(float(words[j]))
                    j += 1
                if key == "RECT" and len(numbers) >= 4:
                    via["shapes"].append((layer, (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                                  max(numbers[0], numbers[2]), max(numbers[1], numbers[3]))))
                elif numbers:
                    xs, ys = numbers[0::2], numbers[1::2]
                    via["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                i = j
            else:
                i += 2
        else:
            i += 1
    if via.get("rule"):
        via.setdefault("rowcol", (1, 1))
        via.setdefault("spacing", (0.0, 0.0))
        via.setdefault("enclosure", (0.0, 0.0, 0.0, 0.0))
        if "cut" not in via or "layers" not in via:
            raise Unreadable(f"via {name} is incomplete")
    return name, via


ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def wiring(words, special, widths, vias, units):
    """Metal rectangles of a net's wiring, in database units, by layer."""
    shapes = []
    i = 0
    count = len(words)
    layer = None
    width = 0.0
    last = None
    in_route = False
    last_via = []
    while i < count:
        word = words[i]
        if word == "+":
            key = words[i + 1] if i + 1 < count else ""
            if key in ROUTE_STARTS:
                in_route = True
                i += 3 if key == "SHIELD" else 2
                layer, last = None, None
                continue
            if key in ("SHAPE", "MASK", "STYLE", "TAPERRULE"):
                i += 3
                continue
            if key in ("RECT", "POLYGON") and i + 2 < count:
                # A shape given by its corners, on the layer named after the key
                end = i + 3
                while end < count and words[end] != "+":
                    end += 1
                numbers = [float(w) for w in words[i + 3:end] if w not in ("(", ")")]
                if len(numbers) >= 4 and metal_index(words[i + 2]) is not None:
                    xs, ys = numbers[0::2], numbers[1::2]
                    shapes.append((words[i + 2], (min(xs), min(ys), max(xs), max(ys))))
                i = end
                continue
            in_route = False
            i += 2
            continue
        if not in_route:
            i += 1
            continue
        if word == "NEW":
            layer, last = None, None
            i += 1
            continue
        if layer is None:
            layer = word
            i += 1
            if special and i < count and re.fullmatch(r"-?\d+(\.\d+)?", words[i]):
                width = float(words[i])
                i += 1
            elif not special:
                width = widths.get(layer, 0.0) * units
            continue
        if word in ("TAPER", "VIRTUAL"):
            i += 1
            if word == "VIRTUAL" and i < count and words[i] == "(":
                close = words.index(")", i)
                last = (float(words[i + 1]), float(words[i + 2]))
                i = close + 1
            continue
        if word == "(":
            close = words.index(")", i)
            values = words[i + 1:close]
            x = last[0] if values[0] == "*" else float(values[0])
            y = last[1] if values[1] == "*" else float(values[1])
            if last is not None and metal_index(layer or "") is not None:
                half = width / 2
                extend = 0.0 if special else half
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                if x1 == x2:
                    shapes.append((layer, (x1 - half, y1 - extend, x2 + half, y2 + extend)))
                else:
                    shapes.append((layer, (x1 - extend, y1 - half, x2 + extend, y2 + half)))
            last = (x, y)
            i = close + 1
            continue
        if word == "RECT" and i + 1 < count and words[i + 1] == "(":
            close = words.index(")", i + 1)
            values = [float(v) for v in words[i + 2:close]]
            if last is not None and len(values) == 4:
                shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                       last[0] + values[2], last[1] + values[3])))
            i = close + 1
            continue
        if word == "MASK":
            i += 2
            continue
        if word == "DO" and i + 7 < count:
            # A via array: the shapes of the first via cover the rest by extent.
            columns, rows = int(words[i + 1]), int(words[i + 3])
            step_x, step_y = float(words[i + 6]), float(words[i + 7])
            for shape_layer, (x1, y1, x2, y2) in last_via:
                shapes.append((shape_layer, (x1, y1, x2 + (columns - 1) * step_x, y2 + (rows - 1) * step_y)))
            i += 8
            continue
        via = vias.get(word)
        if via is not None and last is not None:
            last_via = via_shapes(via, last[0], last[1], units)
            shapes.extend(last_via)
            i += 1
            continue
        if via is None and last is not None and not re.fullmatch(r"-?\d+(\.\d+)?", word):
            raise Unreadable(f"unknown via {word}")
        i += 1
    return shapes


def read_def(path, masters, widths, lef_vias, wanted_nets, wires):
    """Components, rows, special-net connections and the wiring of every
    signal net (or only of the special nets named in wanted_nets)."""
    layout = {"units": 1000.0, "die": None, "rows": [], "components": {}, "special": {}, "signal_shapes": {},
              "special_shapes": {}, "net_pins": {}}
    vias = dict(lef_vias)
    section = None
    for words in statements(path):
        while words and words[0] == "END" and len(words) >= 2:
            section = None
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if section is None:
            if head == "UNITS" and len(words) >= 4:
                layout["units"] = float(words[3])
                for via in vias.values():
                    via.setdefault("units", layout["units"])
            elif head == "DIEAREA":
                numbers = [float(w) for w in words[1:] if w not in ("(", ")")]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                x, y = float(words[3]), float(words[4])
                columns, step = int(words[7]), float(words[11])
                layout["rows"].append((x, y, x + columns * step, words[2]))
            elif head in ("COMPONENTS", "VIAS", "SPECIALNETS", "NETS", "PINS", "BLOCKAGES", "GROUPS", "REGIONS",
                          "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES", "TRACKS", "GCELLGRID"):
                if head in ("COMPONENTS", "VIAS", "SPECIALNETS", "NETS", "PINS", "BLOCKAGES", "GROUPS", "REGIONS",
                            "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "STYLES"):
                    section = head
            continue
        if head != "-":
            continue
        if section == "VIAS":
            name, via = read_vias_statement(words)
            vias[name] = via
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            location, orient, status = None, "N", "UNPLACED"
            for key in ("PLACED", "FIXED", "COVER"):
                if key in words:
                    at = words.index(key)
                    location = (float(words[at + 2]), float(words[at + 3]))
                    orient = words[at + 5]
                    status = key
            layout["components"][name] = {"master": master, "location": location, "orient": orient,
                                          "status": status}
        elif section in ("SPECIALNETS", "NETS"):
            name = words[1]
            connections = []
            i = 2
            while i < len(words) and words[i] == "(":
                close = words.index(")", i)
                connections.append(tuple(words[i + 1:close][:2]))
                i = close + 1
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            power = use in ("POWER", "GROUND")
            if section == "SPECIALNETS":
                layout["special"].setdefault(name, {"connections": [], "use": use})
                layout["special"][name]["connections"].extend(connections)
            else:
                layout["net_pins"][name] = connections
            if not wires:
                continue
            if power:
                if name in wanted_nets:
                    layout["special_shapes"].setdefault(name, []).extend(
                        wiring(words, True, widths, vias, layout["units"]))
            else:
                layout["signal_shapes"].setdefault(name, []).extend(
                    wiring(words, section == "SPECIALNETS", widths, vias, layout["units"]))
    if layout["die"] is None:
        raise Unreadable(f"{path}: no DIEAREA")
    if not layout["components"]:
        raise Unreadable(f"{path}: no COMPONENTS")
    return layout


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def component_box(component, masters, units):
    master = masters[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"][0] / units, component["location"][1] / units
    return (x, y, x + width, y + height)


def overlaps(a, b, epsilon=1e-4):
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


def touches(a, b, epsilon=1e-4):
    return a[0] <= b[2] + epsilon and b[0] <= a[2] + epsilon and a[1] <= b[3] + epsilon and b[1] <= a[3] + epsilon


def contains(outer, inner, epsilon=1e-4):
    return (inner[0] >= outer[0] - epsilon and inner[1] >= outer[1] - epsilon and inner[2] <= outer[2] + epsilon
            and inner[3] <= outer[3] + epsilon)


def um_box(box, units):
    return tuple(value / units for value in box)


# -----------------------------------------------------------------------------
# Checks of one level
# -----------------------------------------------------------------------------
def cell_masters(layout, masters):
    """Standard cells as placed: no fill, decap, tap or macro."""
    cells = []
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} of {name}")
        if master["class"].startswith("CORE") and master["class"] not in PHYSICAL_CLASSES:
            cells.append(component["master"])
    return cells


def check_level(report, level, layout, masters, args, source):
    cells = cell_masters(layout, masters)
    slvt = sum(1 for master in cells if master.endswith(SLVT_SUFFIX))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report.item(f"SLVT share {level}", bool(cells) and share <= args.slvt_max,
                f"{share:.1f}% of {len(cells):,} cells are SLVT ({slvt:,}), at most {args.slvt_max:g}%",
                key=f"own_slvt_share_{level}", source=source)

    bound = args.cells_lane_max if level == "lane" else args.cells_cluster_max
    report.item(f"cells {level} bound", bool(cells) and len(cells) <= bound,
                f"{len(cells):,} cells as placed, at most {bound:,}")

    planned = args.cells_lane if level == "lane" else args.cells_cluster
    deviation = 100.0 * (len(cells) - planned) / planned
    detail = f"{len(cells):,} cells as placed against {planned:,} planned ({deviation:+.1f}%)"
    if abs(deviation) <= args.cells_margin:
        report.item(f"cells {level}", True, f"{detail}, within {args.cells_margin:g}%")
    else:
        report.miss(f"cells {level}", detail, f"own_cells_{level}", source)


def check_utilization(report, layout, masters, args, source):
    units = layout["units"]
    if not layout["rows"]:
        report.item("utilization lane", False, "no rows in the layout")
        return
    # The core is the extent of the rows and the macros together, the top row
    # counted at its site's height. Rows are cut beside a macro column that
    # stands on the core's edge, so the rows alone would leave the column out.
    sites = [masters[r[3]]["size"][1] for r in layout["rows"] if r[3] in masters]
    if not sites:
        report.item("utilization lane", False, "no LEF for the rows' site")
        return
    boxes = [(r[0] / units, r[1] / units, r[2] / units, r[1] / units + max(sites)) for r in layout["rows"]]
    boxes += [component_box(c, masters, units) for c in layout["components"].values()
              if c["location"] is not None and masters[c["master"]]["class"].startswith("BLOCK")]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"] == "CORE SPACER":
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.item("utilization lane", abs(utilization - args.utilization) <= args.tolerance,
                f"{utilization:.1f}% of the {core_area:,.0f} um2 core (cells, taps and macros), "
                f"target {args.utilization:g} +- {args.tolerance:g}",
                key="own_utilization_lane", source=source)


def check_channels(report, layout, masters, args, source):
    units = layout["units"]
    lanes = {}
    for name, component in layout["components"].items():
        if component["master"] == args.lane_master and component["location"] is not None:
            match = re.search(r"(\d+)\D*$", name)
            if match:
                lanes[int(match.group(1))] = component_box(component, masters, units)
    if sorted(lanes) != list(range(8)):
        report.item("plain channels", False, f"found lanes {sorted(lanes)}, expected 0 to 7", key="own_channels",
                    source=source)
        return
    # Every channel between neighbouring lanes of a row is plain
    for west, east in CHANNELS:
        west_box, east_box = lanes[west], lanes[east]
        same_row = west_box[1] < east_box[3] and east_box[1] < west_box[3]
        gap = east_box[0] - west_box[2]
        report.item(f"channel {west}/{east}", same_row and 0.0 <= gap <= args.channel_max,
                    f"{gap:.3f} um between lanes {west} and {east}, at most {args.channel_max:g}"
                    + ("" if same_row else ", the lanes are not in one row"),
                    key=f"own_channel_{west}_{east}", source=source)


def check_pll(report, layout, masters, args, source):
    units = layout["units"]
    pll = layout["components"].get(args.pll_instance)
    if pll is None or pll["location"] is None:
        report.item("PLL ring cells", False, f"no placed instance {args.pll_instance}", key="own_pll_ring",
                    source=source)
        return
    pll_box = component_box(pll, masters, units)
    ring = (pll_box[0] - args.pll_ring, pll_box[1] - args.pll_ring,
            pll_box[2] + args.pll_ring, pll_box[3] + args.pll_ring)

    # Cells, taps and fill alike
    intruders = []
    for name, component in layout["components"].items():
        if name == args.pll_instance or component["location"] is None:
            continue
        box = component_box(component, masters, units)
        if overlaps(box, ring) and not contains(pll_box, box):
            intruders.append(name)
    report.item("PLL ring cells", not intruders,
                f"{len(intruders)} cells within {args.pll_ring:g} um of {args.pll_instance}"
                f"{' such as ' + ', '.join(intruders[:3]) if intruders else ''}",
                key="own_pll_ring_cells", source=source)

    # Signal wires below the top signal layer, the PLL's own pins' nets aside
    limit = metal_index(args.ring_layer)
    own = {net for net, pins in layout["net_pins"].items() if any(p[0] == args.pll_instance for p in pins)}
    routed = sum(1 for shapes in layout["signal_shapes"].values() if shapes)

    def ring_shapes(nets):
        """(net, layer, box) of each shape below the limit that lies partly in the ring, off the PLL."""
        for net in nets:
            for layer, box in layout["signal_shapes"].get(net, []):
                index = metal_index(layer)
                if index is None or index >= limit:
                    continue
                box = um_box(box, units)
                if overlaps(box, ring) and not contains(pll_box, box):
                    yield net, layer, box

    def such_as(found):
        return f", such as {', '.join(f'{n} ({sorted(l)[0]})' for n, l in list(found.items())[:3])}" if found else ""

    crossing = {}
    for net, layer, _ in ring_shapes(sorted(set(layout["signal_shapes"]) - own)):
        crossing.setdefault(net, set()).add(layer)
    report.item("PLL ring wires", routed > 0 and not crossing,
                f"{len(crossing)} signal nets below {args.ring_layer} in the ring, {len(own)} PLL nets aside, "
                f"{routed:,} nets routed" + such_as(crossing) + ("" if routed else "; the layout is not routed"),
                key="own_pll_ring_wires", source=source)

    # The PLL's own nets cross the ring only on its pins' layers, in the east side that faces the pins
    east = (pll_box[2] - args.pll_pin_reach, ring[1], ring[2], ring[3])
    strays = {}
    for net, layer, box in ring_shapes(sorted(own)):
        inside = (max(box[0], ring[0]), max(box[1], ring[1]), min(box[2], ring[2]), min(box[3], ring[3]))
        if layer not in args.pll_pin_layers or not contains(east, inside):
            strays.setdefault(net, set()).add(layer)
    report.item("PLL ring own wires", bool(own) and not strays,
                f"{len(strays)} of {len(own)} PLL nets below {args.ring_layer} in the ring off "
                f"{' and '.join(args.pll_pin_layers)} in its east side" + such_as(strays)
                + ("" if own else "; no net reaches the PLL"),
                key="own_pll_ring_own_wires", source=source)


def check_supply(report, layout, masters, args, source):
    supply, core = args.pll_supply, args.core_supply
    special = layout["special"]
    if supply not in special:
        report.item("PLL supply pins", False, f"no net {supply}", key="own_pll_supply", source=source)
        return
    members = set()
    for instance, pin in special[supply]["connections"]:
        if instance == "*":
            members.update((name, pin) for name, c in layout["components"].items()
                           if pin in masters[c["master"]]["pins"])
        elif instance != "PIN":
            members.add((instance, pin))
    strangers = sorted(f"{i}/{p}" for i, p in members if i != args.pll_instance)
    elsewhere = []
    for net, data in special.items():
        if net == supply:
            continue
        for instance, pin in data["connections"]:
            if instance == args.pll_instance and pin == supply:
                elsewhere.append(net)
            elif instance == "*" and pin == supply:
                elsewhere.append(net)
    report.item("PLL supply pins", members and not strangers and not elsewhere,
                f"{supply} reaches {len(members)} pins, {len(strangers)} outside {args.pll_instance}"
                f"{' such as ' + ', '.join(strangers[:3]) if strangers else ''}"
                f"{', and its pin is also on ' + ', '.join(elsewhere) if elsewhere else ''}",
                key="own_pll_supply_pins", source=source)

    pll_shapes = layout["special_shapes"].get(supply, [])
    core_shapes = layout["special_shapes"].get(core, [])
    by_layer = {}
    for layer, box in core_shapes:
        by_layer.setdefault(layer, []).append(box)
    touching = []
    for layer, box in pll_shapes:
        for other in by_layer.get(layer, []):
            if touches(box, other, epsilon=0.0):
                touching.append((layer, um_box(box, layout["units"])))
                break
    report.item("PLL supply shapes", bool(pll_shapes) and bool(core_shapes) and not touching,
                f"{len(pll_shapes):,} {supply} shapes, {len(core_shapes):,} {core} shapes, {len(touching)} touching"
                + (f", such as on {touching[0][0]} at {tuple(round(v, 3) for v in touching[0][1])}" if touching else ""),
                key="own_pll_supply_shapes", source=source)


# -----------------------------------------------------------------------------
# IR drop shared across the levels
# -----------------------------------------------------------------------------
def ir_figures(path, rails):
    """Drop of each rail in percent from a sign-off report, or a reason."""
    if not os.path.isfile(path):
        return None, f"not run: no {path}"
    try:
        report = json.loads(read_text(path))
    except (Unreadable, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None or "ir" in report.get("not_run", []):
        return None, f"not run: {path} has no ir_drop_pct"
    figures = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        for rail in rails:
            if re.search(rf"(^|[/:\s]){re.escape(rail)}($|[/:\s])", item.get("name", "")):
                match = re.search(r"([\d.]+)\s*%", item.get("text", ""))
                if match:
                    figures[rail] = float(match.group(1))
    return {rail: figures.get(rail, float(worst)) for rail in rails}, None


def check_ir(report, args):
    lane, lane_problem = ir_figures(args.ir_lane, args.rails)
    top, top_problem = ir_figures(args.ir_cluster, args.rails)
    for rail in args.rails:
        if top_problem or (lane_problem and rail != args.pll_supply):
            known = f"; the lane alone {lane[rail]:.3f}%" if lane and rail != args.pll_supply else ""
            report.item(f"IR {rail}", False, (top_problem or lane_problem) + known, key=f"own_ir_{rail.lower()}",
                        source="sign-off runs")
            continue
        # The lane has no PLL supply, so that rail's drop is the top's alone.
        lane_drop = 0.0 if rail == args.pll_supply else lane[rail]
        total = lane_drop + top[rail]
        report.item(f"IR {rail}", total <= args.ir_max,
                    f"{lane_drop:.3f}% in the lane + {top[rail]:.3f}% at the top = {total:.3f}%, at most "
                    f"{args.ir_max:g}%", key=f"own_ir_{rail.lower()}",
                    source=f"{args.ir_lane} and {args.ir_cluster}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro, PLL and lane LEF files")
    parser.add_argument("--utilization", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--channel-max", type=float, default=12.0)
    parser.add_argument("--slvt-max", type=float, default=28.0)
    parser.add_argument("--cells-lane", type=int, default=25000)
    parser.add_argument("--cells-cluster", type=int, default=23000)
    parser.add_argument("--cells-lane-max", type=int, default=26250, help="5%% over the lane's plan")
    parser.add_argument("--cells-cluster-max", type=int, default=23000, help="the specification's figure")
    parser.add_argument("--cells-margin", type=float, default=10.0, help="percent off the plan that is no miss")
    parser.add_argument("--lane-master", default="smem_lane")
    parser.add_argument("--pll-instance", default="u_pll")
    parser.add_argument("--pll-ring", type=float, default=6.0)
    parser.add_argument("--ring-layer", default="M7", help="lowest layer that signals may use over the ring")
    parser.add_argument("--pll-pin-layers", nargs="+", default=["M4", "M5"])
    parser.add_argument("--pll-pin-reach", type=float, default=0.6, help="um inside the PLL's east face")
    parser.add_argument("--pll-supply", default="VDD_PLL")
    parser.add_argument("--core-supply", default="VDD")
    parser.add_argument("--ir-lane", required=True, help="report.json of the lane's sign-off run")
    parser.add_argument("--ir-cluster", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--ir-max", type=float, default=2.0)
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS", "VDD_PLL"])
    args = parser.parse_args()

    report = Report()
    try:
        masters, widths, lef_vias = read_lefs(args.lef)
    except Unreadable as error:
        print(f"FAIL  {'LEF':<26} {error}")
        print("0 passed, 1 failed")
        return 2

    for level, path in (("lane", args.lane_def), ("cluster", args.cluster_def)):
        source = f"{os.path.relpath(path)}"
        try:
            wanted = {args.pll_supply, args.core_supply} if level == "cluster" else set()
            layout = read_def(path, masters, widths, lef_vias, wanted, level == "cluster")
            print(f"      {level}: {source}, {len(layout['components']):,} components")
            check_level(report, level, layout, masters, args, source)
            if level == "lane":
                check_utilization(report, layout, masters, args, source)
            else:
                check_channels(report, layout, masters, args, source)
                check_pll(report, layout, masters, args, source)
                check_supply(report, layout, masters, args, source)
        except (Unreadable, KeyError, ValueError, IndexError) as error:
            report.item(f"layout {level}", False, f"cannot read {path}: {error}")

    check_ir(report, args)

    if report.pending:
        print("pending rows for signoff/pending:")
        for row in report.pending:
            print(f"  {row}")
    print(f"{report.passed} passed, {report.failed} failed, {report.open} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
