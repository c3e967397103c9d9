#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_floorplan.py : placed partition against floorplan and scan targets
# -----------------------------------------------------------------------------
"""Hold a placed partition (DEF) and its flow settings to the floorplan and scan
targets. Prints PASS or FAIL for each item and exits 1 on any failure, 2 when an
input cannot be read."""

import argparse
import fnmatch
import re
import shlex
import sys

ALLOWED_MACRO_ORIENTS = {"N", "S", "FN", "FS"}
REPEATER_PREFIXES = ("BUF", "INV", "HB", "CKINV")


class Unreadable(Exception):
    pass


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def tokens(path):
    """Words of a LEF or DEF file; quoted strings stay whole, comments go."""
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    pattern = re.compile(r'"[^"]*"|#[^\n]*|[^\s"]+')
    return [word for word in pattern.findall(text) if not word.startswith("#")]


def statements(words):
    """Split words at ';' into statements."""
    current = []
    for word in words:
        if word == ";":
            yield current
            current = []
        elif word.endswith(";") and not word.startswith('"'):
            current.append(word[:-1])
            yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def read_lefs(paths):
    """Layer directions and, for each macro, class, size and pin directions."""
    named_blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    keyword_blocks = {"PROPERTYDEFINITIONS", "UNITS", "SPACING"}
    layers, masters = {}, {}
    for path in paths:
        words = tokens(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word in named_blocks and index + 1 < len(words):
                name = words[index + 1]
                end = _block_end(words, index, name)
                body = words[index:end]
                if word == "LAYER" and "ROUTING" in body and "DIRECTION" in body:
                    layers[name] = body[body.index("DIRECTION") + 1].rstrip(";")
                elif word == "MACRO":
                    masters[name] = _read_macro(body)
                index = end
            elif word in keyword_blocks:
                index = _block_end(words, index - 1, word)
            else:
                index += 1
    if not masters:
        raise Unreadable("no MACRO found in the LEF files")
    return layers, masters


def _block_end(words, start, name):
    for index in range(start + 2, len(words) - 1):
        if words[index] == "END" and words[index + 1] == name:
            return index + 2
    raise Unreadable(f"LEF block {name} has no END")


def _read_macro(body):
    macro = {"class": "", "size": None, "pins": {}}
    index = 0
    while index < len(body):
        word = body[index]
        if word == "CLASS" and not macro["class"]:
            macro["class"] = body[index + 1].rstrip(";")
        elif word == "SIZE":
            macro["size"] = (float(body[index + 1]), float(body[index + 3].rstrip(";")))
        elif word == "PIN":
            pin = body[index + 1]
            end = _block_end(body, index, pin)
            pin_body = body[index:end]
            direction = "INPUT"
            use = "SIGNAL"
            if "DIRECTION" in pin_body:
                direction = pin_body[pin_body.index("DIRECTION") + 1].rstrip(";")
            if "USE" in pin_body:
                use = pin_body[pin_body.index("USE") + 1].rstrip(";")
            macro["pins"][pin] = (direction, use)
            index = end
            continue
        index += 1
    if macro["size"] is None:
        raise Unreadable(f"LEF macro {body[1]} has no SIZE")
    return macro


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF file."""
    words = tokens(path)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}}
    section = None
    for statement in statements(words):
        if not statement:
            continue
        while statement and statement[0] == "END":
            section = None
            statement = statement[2:]
        if not statement:
            continue
        head = statement[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            continue
        if section is None:
            if head == "UNITS":
                design["units"] = float(statement[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in statement if _is_number(word)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif head == "ROW":
                design["rows"].append(statement)
            continue
        if head != "-":
            continue
        if section == "COMPONENTS":
            _read_component(design, statement)
        elif section == "PINS":
            _read_pin(design, statement)
        elif section == "NETS":
            _read_net(design, statement)
    if design["units"] is None or design["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    if not design["components"] or not design["pins"]:
        raise Unreadable(f"{path}: no components or pins")
    return design


def _is_number(word):
    try:
        float(word)
        return True
    except ValueError:
        return False


def _read_component(design, statement):
    name, master = statement[1], statement[2]
    component = {"master": master, "status": None, "location": None, "orient": None}
    for index, word in enumerate(statement):
        if word in ("PLACED", "FIXED", "COVER"):
            component["status"] = word
            component["location"] = (float(statement[index + 2]), float(statement[index + 3]))
            component["orient"] = statement[index + 5]
    design["components"][name] = component


def _read_pin(design, statement):
    name = statement[1]
    pin = {"net": None, "direction": None, "use": "SIGNAL", "ports": []}
    shapes, location, orient = [], None, "N"
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "NET":
            pin["net"] = statement[index + 1]
        elif word == "DIRECTION":
            pin["direction"] = statement[index + 1]
        elif word == "USE":
            pin["use"] = statement[index + 1]
        elif word == "PORT" and (shapes or location):
            pin["ports"].append((shapes, location, orient))
            shapes, location, orient = [], None, "N"
        elif word == "LAYER":
            numbers = [float(statement[index + offset]) for offset in (3, 4, 7, 8)]
            shapes.append((statement[index + 1], numbers))
            index += 10
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            location = (float(statement[index + 2]), float(statement[index + 3]))
            orient = statement[index + 5]
        index += 1
    if shapes or location:
        pin["ports"].append((shapes, location, orient))
    design["pins"][name] = pin


def _read_net(design, statement):
    name = statement[1]
    connections = []
    index = 2
    while index < len(statement):
        if statement[index] == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
            connections.append((statement[index + 1], statement[index + 2]))
            index += 4
            continue
        if statement[index] == "+":
            break
        index += 1
    design["nets"][name] = connections


def read_settings(path):
    """Plain assignments of a make settings file; references stay unexpanded."""
    settings = {}
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        raise Unreadable(f"{path}: {error}") from error
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"^(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
def component_box(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_boxes(pin, units):
    boxes = []
    for shapes, location, orient in pin["ports"]:
        if location is None:
            continue
        for layer, (x1, y1, x2, y2) in shapes:
            if orient in ("N", "FN"):
                corners = (x1, y1, x2, y2)
            elif orient in ("S", "FS"):
                corners = (-x2, -y2, -x1, -y1)
            else:
                corners = (y1, x1, y2, x2)
            box = (
                (location[0] + min(corners[0], corners[2])) / units,
                (location[1] + min(corners[1], corners[3])) / units,
                (location[0] + max(corners[0], corners[2])) / units,
                (location[1] + max(corners[1], corners[3])) / units,
            )
            boxes.append((layer, box))
    return boxes


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        if not passed:
            self.failed += 1


def number_list(value, count, what):
    try:
        numbers = [float(word) for word in value.split()]
    except (AttributeError, ValueError):
        numbers = []
    if len(numbers) != count:
        raise Unreadable(f"setting {what} is not {count} numbers: {value!r}")
    return numbers


def check_die(report, design, settings):
    die = number_list(settings.get("DIE_AREA"), 4, "DIE_AREA")
    core = number_list(settings.get("CORE_AREA"), 4, "CORE_AREA")
    units = design["units"]
    placed = tuple(value / units for value in design["die"])
    report.item("die", all(abs(a - b) < 1e-3 for a, b in zip(placed, die)),
                f"{placed[2] - placed[0]:.3f} x {placed[3] - placed[1]:.3f} um, settings {die}")
    rows_box = None
    for row in design["rows"]:
        x, y = float(row[3]) / units, float(row[4]) / units
        count, step = float(row[7]), float(row[11]) / units
        box = (x, y, x + count * step, y)
        rows_box = box if rows_box is None else (min(rows_box[0], box[0]), min(rows_box[1], box[1]),
                                                 max(rows_box[2], box[2]), max(rows_box[3], box[3]))
    inside = rows_box is not None and rows_box[0] >= core[0] - 1e-3 and rows_box[1] >= core[1] - 1e-3 \
        and rows_box[2] <= core[2] + 1e-3 and rows_box[3] <= core[3] + 1e-3
    report.item("rows in core", inside, f"{len(design['rows'])} rows, core {core}")
    return core


def check_utilization(report, design, masters, core, target, tolerance):
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Unreadable(f"no LEF for {component['master']} of {name}")
        if master["class"].startswith("CORE") and "SPACER" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    report.item("utilization", abs(utilization - target) <= tolerance,
                f"{utilization:.1f}% of {core_area:.0f} um2 (cells, taps and macros), target {target:g} +- {tolerance:g}")


def macro_components(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters[component["master"]]["class"].startswith("BLOCK")}


def check_macros(report, design, masters, core, halo):
    units = design["units"]
    macros = macro_components(design, masters)
    report.item("macros", bool(macros), f"{len(macros)} macros")
    turned = [f"{name} {component['orient']}" for name, component in macros.items()
              if component["orient"] not in ALLOWED_MACRO_ORIENTS]
    report.item("macro orientation", not turned,
                "none turned by 90 degrees" if not turned else "turned: " + ", ".join(turned))
    unfixed = [name for name, component in macros.items() if component["status"] != "FIXED"]
    report.item("macros fixed", not unfixed, "all FIXED" if not unfixed else "not fixed: " + ", ".join(unfixed))
    boxes = {name: component_box(component, masters[component["master"]], units) for name, component in macros.items()}
    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3]
    report.item("macros in core", not outside, "all inside" if not outside else "outside: " + ", ".join(outside))
    names = sorted(boxes)
    clashes = [f"{a}/{b}" for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.item("macro overlap", not clashes, "none" if not clashes else ", ".join(clashes))

    # Keep-out: no other cell within the halo round any macro.
    halo_boxes = {name: (box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1])
                  for name, box in boxes.items()}
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["location"] is None:
            continue
        box = component_box(component, masters[component["master"]], units)
        for macro, keep_out in halo_boxes.items():
            if overlaps(box, keep_out):
                intruders.append(f"{name} in {macro}")
    report.item("macro keep-out", not intruders,
                f"no cell within {halo[0]:g} x {halo[1]:g} um of a macro" if not intruders
                else f"{len(intruders)} cells, such as " + ", ".join(intruders[:3]))


def check_pins(report, design, layers):
    units = design["units"]
    die = tuple(value / units for value in design["die"])
    signal, off_edge, wrong_layer, unplaced = 0, [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        boxes = pin_boxes(pin, units)
        if not boxes:
            unplaced.append(name)
            continue
        for layer, box in boxes:
            if abs(box[1] - die[1]) > 1e-3:
                off_edge.append(name)
            if layers.get(layer) != "VERTICAL":
                wrong_layer.append(f"{name} on {layer}")
    report.item("pins placed", not unplaced and signal > 0,
                f"{signal} signal pins" if not unplaced else "unplaced: " + ", ".join(unplaced[:5]))
    report.item("pin side", not off_edge,
                "all on the south edge" if not off_edge else f"{len(off_edge)} off it, such as " + ", ".join(off_edge[:5]))
    report.item("pin layers", not wrong_layer,
                "all on vertical layers" if not wrong_layer else ", ".join(wrong_layer[:5]))


def check_layers(report, design, settings, layers, top_layer, supply_layer):
    order = [name for name in layers]
    maximum = settings.get("MAX_ROUTING_LAYER")
    minimum = settings.get("MIN_ROUTING_LAYER")
    known = maximum in order and minimum in order
    report.item("routing layers", known and maximum == top_layer and order.index(minimum) <= order.index(maximum),
                f"settings {minimum}..{maximum}, target M1..{top_layer}")
    units = design["units"]
    above = []
    supplies = {}
    for name, pin in design["pins"].items():
        for layer, _ in pin_boxes(pin, units):
            if layer in order and order.index(layer) > order.index(top_layer):
                above.append(f"{name} on {layer}")
            if pin["use"] in ("POWER", "GROUND"):
                supplies.setdefault(name, set()).add(layer)
    report.item("pins below top layer", not above, "none above " + top_layer if not above else ", ".join(above[:5]))
    good = len(supplies) >= 2 and all(used == {supply_layer} for used in supplies.values())
    report.item("supply pins", good, ", ".join(f"{net} on {'/'.join(sorted(used))}" for net, used in sorted(supplies.items()))
                or "none")


def check_scan(report, design, masters, expected_chains, end_exclude):
    components = design["components"]
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return masters[components[instance]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def is_repeater(instance):
        master = components[instance]["master"]
        return master.startswith(REPEATER_PREFIXES) and not masters[master]["class"].startswith("BLOCK")

    def loads_through_repeaters(net):
        found, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in design["nets"].get(current, []):
                if direction(instance, pin) != "INPUT":
                    continue
                if instance != "PIN" and is_repeater(instance):
                    outputs = [p for p, (d, u) in masters[components[instance]["master"]]["pins"].items()
                               if d == "OUTPUT" and u == "SIGNAL"]
                    pending.extend(pin_net[(instance, p)] for p in outputs if (instance, p) in pin_net)
                else:
                    found.append((instance, pin))
        return found

    def driver(net):
        for instance, pin in design["nets"].get(net, []):
            if direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def clock_root(instance):
        net, hops = pin_net.get((instance, "CLK")), 0
        while net is not None and hops < 100:
            source = driver(net)
            if source is None:
                return f"undriven {net}"
            cell, _ = source
            if cell == "PIN":
                return source[1]
            if (cell, "CLK") in pin_net:
                net = pin_net[(cell, "CLK")]
            else:
                inputs = [p for p, (d, u) in masters[components[cell]["master"]]["pins"].items()
                          if d == "INPUT" and u == "SIGNAL" and (cell, p) in pin_net]
                if len(inputs) != 1:
                    return cell
                net = pin_net[(cell, inputs[0])]
            hops += 1
        return "unclocked"

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    flops = {name for name, component in components.items()
             if component["master"].startswith(("DFF", "SDF"))}
    unscanned = sorted(name for name in flops - scan_flops if not components[name]["master"].startswith("DFFASR"))
    report.item("scan flip-flops", bool(scan_flops) and not unscanned,
                f"{len(scan_flops)} scan flip-flops" if not unscanned
                else f"{len(unscanned)} flip-flops without scan, such as " + ", ".join(unscanned[:3]))

    scan_ins = sorted(name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name))
    report.item("scan chain count", len(scan_ins) == expected_chains,
                f"{len(scan_ins)} scan_in ports, target {expected_chains}")
    on_chains, problems, lengths = set(), [], []
    for scan_in in scan_ins:
        index = scan_in[scan_in.index("[") + 1:-1]
        net = design["pins"][scan_in]["net"]
        chain, clocks = [], set()
        while True:
            loads = [load for load in loads_through_repeaters(net)
                     if load[1] == "SI" or (load[0] == "PIN" and load[1].startswith("scan_out"))]
            if len(loads) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flip-flops")
                break
            instance, pin = loads[0]
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {pin}")
                break
            if instance in on_chains or instance in chain:
                problems.append(f"chain {index} meets {instance} twice")
                break
            chain.append(instance)
            clocks.add(clock_root(instance))
            net = pin_net.get((instance, "QN")) or pin_net.get((instance, "Q"))
            if net is None:
                problems.append(f"chain {index} stops at {instance}")
                break
        on_chains.update(chain)
        lengths.append(len(chain))
        if len(clocks) != 1:
            problems.append(f"chain {index} holds clocks {sorted(clocks)}")
        if chain and any(fnmatch.fnmatchcase(chain[-1], pattern) for pattern in end_exclude):
            problems.append(f"chain {index} ends on {chain[-1]}")
    missing = scan_flops - on_chains
    report.item("scan chains", not problems,
                "lengths " + ", ".join(str(length) for length in lengths) if not problems else "; ".join(problems[:4]))
    report.item("scan coverage", not missing,
                "every scan flip-flop on a chain" if not missing else f"{len(missing)} off the chains")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--config", required=True, help="flow settings of the partition")
    parser.add_argument("--utilization", type=float, default=54.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from the target, in points")
    parser.add_argument("--chains", type=int, default=2, help="scan chains expected")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--supply-layer", default="M6")
    arguments = parser.parse_args()

    report = Report()
    try:
        layers, masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
        settings = read_settings(arguments.config)
        halo = number_list(f"{settings.get('MACRO_ROWS_HALO_X')} {settings.get('MACRO_ROWS_HALO_Y')}", 2,
                           "MACRO_ROWS_HALO_X/Y")
        end_exclude = shlex.split(settings.get("SCAN_CHAIN_END_EXCLUDE", ""))
        missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if missing:
            raise Unreadable("no LEF for " + ", ".join(missing[:5]))

        core = check_die(report, design, settings)
        check_utilization(report, design, masters, core, arguments.utilization, arguments.tolerance)
        check_macros(report, design, masters, core, halo)
        check_pins(report, design, layers)
        check_layers(report, design, settings, layers, arguments.top_layer, arguments.supply_layer)
        check_scan(report, design, masters, arguments.chains, end_exclude)
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  {'input':<22} cannot read: {error}")
        return 2

    print(f"{'FAIL' if report.failed else 'PASS'}  {'floorplan':<22} {report.failed} item(s) failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
