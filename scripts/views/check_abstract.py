#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_abstract.py : cluster abstract, GDS and PLL views read back
# -----------------------------------------------------------------------------
import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cluster_ports  # noqa: E402
import lef  # noqa: E402
import liberty  # noqa: E402

# Figures of the PLL (specification, section 6)
PLL_SIZE = (30.0, 24.0)
PLL_PIN_LAYERS = {"M4", "M5"}
PLL_SAMPLED = ["divider", "enable", "bypass"]
PLL_SETUP = 200.0
PLL_HOLD = 100.0
PLL_DELAY = 80.0
PLL_RING = 6.0

# The top routes signals on M1 to M7 and its supplies on M8 and M9
# (specification, section 7.2 and 9).
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"
RING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]

# Largest gap between a pin and the die edge that still counts as on it (um)
EDGE_SLACK = 0.001


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.open = 0

    def item(self, verdict, text, details=()):
        print("%-5s %s" % (verdict, text))
        for line in list(details)[:8]:
            print("        %s" % line)
        if len(details) > 8:
            print("        ... %d more" % (len(details) - 8))
        if verdict == "PASS":
            self.passed += 1
        elif verdict == "FAIL":
            self.failed += 1
        else:
            self.open += 1


def edge_of_box(box, size):
    width, height = size
    edges = []
    if box[0] <= EDGE_SLACK:
        edges.append("west")
    if box[2] >= width - EDGE_SLACK:
        edges.append("east")
    if box[1] <= EDGE_SLACK:
        edges.append("south")
    if box[3] >= height - EDGE_SLACK:
        edges.append("north")
    return edges


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def access(box, edge, depth):
    """The pin's shape carried inward from its edge by depth."""
    x0, y0, x1, y1 = box
    if edge == "west":
        return (x0, y0, x1 + depth, y1)
    if edge == "east":
        return (x0 - depth, y0, x1, y1)
    if edge == "south":
        return (x0, y0, x1, y1 + depth)
    return (x0, y0 - depth, x1, y1)


def fmt(box):
    return "(%.3f %.3f) (%.3f %.3f)" % box


# =============================================================================
# Cluster abstract
# =============================================================================
def check_cluster_lef(result, macro, rtl_bits, layers):
    width, height = macro.size
    result.item("PASS" if abs(width - 2 * height) <= 0.01 else "FAIL",
                "outline %.3f x %.3f um, width %.4f times the height (2:1 outline)" % (width, height, width / height))

    signals = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    missing = sorted(set(rtl_bits) - set(signals))
    extra = sorted(set(signals) - set(rtl_bits))
    directions = sorted(name for name in set(signals) & set(rtl_bits)
                        if (signals[name].direction or "").lower() != rtl_bits[name])
    result.item("PASS" if not (missing or extra or directions) else "FAIL",
                "signal pins: %d in the abstract, %d port bits in the RTL, %d missing, %d extra, %d of wrong direction"
                % (len(signals), len(rtl_bits), len(missing), len(extra), len(directions)),
                [("missing " + name) for name in missing] + [("extra " + name) for name in extra]
                + [("direction " + name) for name in directions])

    wrong_edge = []
    wrong_layer = []
    count = Counter()
    for name, pin in sorted(signals.items()):
        group = cluster_ports.group_of(name)
        expected = cluster_ports.edge_of(group)
        if not pin.shapes:
            wrong_edge.append("%s has no shape" % name)
            continue
        edges = sorted({edge for _, box in pin.shapes for edge in edge_of_box(box, macro.size)})
        if edges != [expected]:
            wrong_edge.append("%s (%s) on %s, expected %s" % (name, group, ",".join(edges) or "no edge", expected))
        direction_needed = "HORIZONTAL" if expected in ("west", "east") else "VERTICAL"
        for layer, _ in pin.shapes:
            if layer not in SIGNAL_LAYERS or layers.get(layer) != direction_needed:
                wrong_layer.append("%s on %s (%s), expected a %s layer of M1 to M7"
                                   % (name, layer, layers.get(layer, "no routing layer"), direction_needed.lower()))
            count[(expected, layer)] += 1
    summary = ", ".join("%s %s %d" % (edge, layer, number) for (edge, layer), number in sorted(count.items()))
    result.item("PASS" if not wrong_edge else "FAIL",
                "pin edges: memory fabric and core_clk_out north, reads, AHB-Lite, clocks, resets and test west, "
                "seeds east; %d pins elsewhere" % len(wrong_edge), wrong_edge)
    result.item("PASS" if not wrong_layer else "FAIL",
                "pin layers across their edge, M1 to M7: %s; %d wrong" % (summary, len(wrong_layer)), wrong_layer)

    faults = []
    for name in cluster_ports.SUPPLIES:
        pin = macro.pins.get(name)
        if pin is None:
            faults.append("%s missing" % name)
            continue
        kinds = {"VSS": "GROUND"}.get(name, "POWER")
        if pin.use != kinds:
            faults.append("%s is USE %s" % (name, pin.use))
        below = sorted({layer for layer, _ in pin.shapes if layer != SUPPLY_LAYER})
        if not pin.shapes or below:
            faults.append("%s has %d shapes, on %s" % (name, len(pin.shapes), ", ".join(below) or "no layer"))
    shapes = ", ".join("%s %d" % (name, len(macro.pins[name].shapes)) for name in cluster_ports.SUPPLIES
                       if name in macro.pins)
    result.item("PASS" if not faults else "FAIL", "supply pins on %s only: %s" % (SUPPLY_LAYER, shapes), faults)

    covered = []
    for layer in SIGNAL_LAYERS + ["M8", "M9"]:
        boxes = [box for obstruction_layer, box in macro.obstructions if obstruction_layer == layer]
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        if area < 0.999 * width * height:
            covered.append("%s covers %.0f%% of the outline" % (layer, 100 * area / (width * height)))
    others = sorted({layer for layer, _ in macro.obstructions} - set(SIGNAL_LAYERS + ["M8", "M9"]))
    result.item("PASS" if not covered else "FAIL",
                "obstructions over the whole outline on M1 to M9%s" % ("; also on " + ", ".join(others) if others else ""),
                covered)


def check_ring(result, macro, pll_origin, pll_size):
    x, y = pll_origin
    ring = (x - PLL_RING, y - PLL_RING, x + pll_size[0] + PLL_RING, y + pll_size[1] + PLL_RING)
    crossing = []
    for name, pin in sorted(macro.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, box in pin.shapes:
            if layer not in RING_LAYERS:
                continue
            for edge in edge_of_box(box, macro.size):
                if overlaps(access(box, edge, PLL_RING), ring):
                    crossing.append("%s %s %s, access inward %.0f um meets the ring %s"
                                    % (name, layer, fmt(box), PLL_RING, fmt(ring)))
    nearest = min((abs(box[1] - ring[3]) if box[1] >= ring[3] else abs(ring[1] - box[3])
                   for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")
                   for layer, box in pin.shapes if edge_of_box(box, macro.size) == ["west"]), default=None)
    result.item("PASS" if not crossing else "FAIL",
                "PLL ring %s: no signal pin below M7 or its first %.0f um inward within it%s"
                % (fmt(ring), PLL_RING, "" if nearest is None else ", nearest west pin %.3f um away" % nearest),
                crossing)


# =============================================================================
# GDS
# =============================================================================
def netlist_instances(path):
    found = Counter()
    for line in open(path):
        match = re.match(r"\s*(\w+)\s+\\?[\w.\[\]$]+\s*\(", line)
        if match:
            found[match.group(1)] += 1
    return found


def check_gds(result, gds_path, cluster_netlist, lane_netlist, macro):
    import klayout.db as db

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["smem_cluster"]:
        result.item("FAIL", "GDS top cells %s, expected smem_cluster" % tops)
        return None
    top = layout.top_cells()[0]
    box = top.dbbox()
    width, height = macro.size
    inside = box.left >= -0.001 and box.bottom >= -0.001 and box.right <= width + 0.001 and box.top <= height + 0.001
    result.item("PASS" if inside else "FAIL",
                "GDS extent (%.3f %.3f) (%.3f %.3f) within the abstract's outline" % (box.left, box.bottom, box.right,
                                                                                      box.top))

    def shapes(cell):
        return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())

    placed = Counter(instance.cell.name for instance in top.each_inst())
    cluster_cells = netlist_instances(cluster_netlist)
    lane = layout.cell("smem_lane")
    lane_ok = lane is not None and placed["smem_lane"] == cluster_cells["smem_lane"] > 0 and shapes(lane) > 0
    result.item("PASS" if lane_ok else "FAIL",
                "GDS lanes: %d placed, %d in the top's netlist, lane cell %s" % (
                    placed["smem_lane"], cluster_cells["smem_lane"],
                    "missing" if lane is None else "with %d shapes of its own" % shapes(lane)))

    lane_cells = netlist_instances(lane_netlist)
    memories = sorted(name for name in lane_cells if name.startswith("fakeram"))
    lane_placed = Counter(instance.cell.name for instance in lane.each_inst()) if lane is not None else Counter()
    counts = ["%s %d of %d" % (name, lane_placed[name], lane_cells[name]) for name in memories]
    if not memories or any(lane_placed[name] != lane_cells[name] for name in memories):
        result.item("FAIL", "GDS SRAMs in the lane against the lane's netlist: %s" % (", ".join(counts) or "none"))
    else:
        result.item("PASS", "GDS SRAMs in the lane against the lane's netlist: %s" % ", ".join(counts))
        empty = [name for name in memories if shapes(layout.cell(name)) == 0]
        if empty:
            result.item("OPEN", "GDS SRAM cells without layout: %s; the kit ships abstracts of its SRAMs only, so the "
                        "merge leaves them empty" % ", ".join(empty))

    plls = [instance for instance in top.each_inst() if instance.cell.name == "clk_pll"]
    if len(plls) != 1 or cluster_cells["clk_pll"] != 1:
        result.item("FAIL", "GDS PLL: %d placed, %d in the netlist" % (len(plls), cluster_cells["clk_pll"]))
        return None
    transform = plls[0].dcplx_trans
    if transform.angle % 180 != 0:
        result.item("FAIL", "GDS PLL turned by %.0f degrees, which its symmetry forbids" % transform.angle)
        return None
    origin = (transform.disp.x, transform.disp.y)
    result.item("PASS", "GDS PLL: one instance at (%.3f %.3f), a black box without layout" % origin)
    return transform


# =============================================================================
# PLL views
# =============================================================================
def check_pll(result, pll_lef, pll_libraries, pll_model):
    macros = lef.read_macros(pll_lef)
    macro = macros.get("clk_pll")
    if macro is None:
        result.item("FAIL", "PLL abstract has no clk_pll")
        return None
    faults = []
    if macro.size is None or any(abs(a - b) > 0.0005 for a, b in zip(macro.size, PLL_SIZE)):
        faults.append("size %s, expected %s" % (macro.size, PLL_SIZE))
    for name, pin in sorted(macro.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, box in pin.shapes:
            if layer not in PLL_PIN_LAYERS:
                faults.append("%s on %s" % (name, layer))
            if macro.size and box[2] < macro.size[0] - 0.05:
                faults.append("%s %s does not reach the east face" % (name, fmt(box)))
    supplies = sorted(name for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND"))
    if supplies != ["VDD_PLL", "VSS"]:
        faults.append("supply pins %s" % supplies)
    result.item("PASS" if not faults else "FAIL",
                "PLL abstract: %s um, %d signal pins on the east face on %s, supplies %s"
                % ("x".join("%g" % value for value in (macro.size or ())),
                   len(macro.pins) - len(supplies), " and ".join(sorted(PLL_PIN_LAYERS)), ", ".join(supplies)), faults)

    model_ports = cluster_ports.bits(cluster_ports.read_rtl_ports(pll_model, "clk_pll"))
    for path in pll_libraries:
        faults = []
        cell = liberty.cell(liberty.parse(liberty.read_text(path)), "clk_pll")
        pins = liberty.pins(cell)
        for name in PLL_SAMPLED:
            group = pins.get(name)
            if group is None:
                faults.append("%s missing" % name)
                continue
            found = {}
            for timing in group.find("timing"):
                kind = timing.attributes.get("timing_type")
                if timing.attributes.get("related_pin") != "ref_clk":
                    faults.append("%s %s related to %s" % (name, kind, timing.attributes.get("related_pin")))
                values = [float(value) for table in timing.groups
                          for value in re.findall(r"[-\d.]+", table.complex.get("values", ""))]
                found[kind] = values
            for kind, figure in (("setup_rising", PLL_SETUP), ("hold_rising", PLL_HOLD)):
                if not found.get(kind) or any(abs(value - figure) > 0.001 for value in found[kind]):
                    faults.append("%s %s %s, expected %g ps" % (name, kind, found.get(kind), figure))
        output = pins.get("clk_out")
        delays = []
        if output is not None:
            for timing in output.find("timing"):
                if timing.attributes.get("related_pin") == "ref_clk":
                    for table in timing.groups:
                        if table.kind in ("cell_rise", "cell_fall"):
                            delays.extend(float(value) for value in re.findall(r"[-\d.]+", table.complex.get("values", "")))
        if not delays or any(abs(value - PLL_DELAY) > 0.001 for value in delays):
            faults.append("ref_clk to clk_out %s, expected %g ps" % (sorted(set(delays)), PLL_DELAY))
        if pins.get("lock") is None or pins["lock"].find("timing"):
            faults.append("lock has timing arcs, or is missing")
        if pins.get("ref_clk") is None or pins["ref_clk"].attributes.get("clock") != "true":
            faults.append("ref_clk is no clock pin")
        names = {cluster_ports.base_name(name) for name in pins}
        model_names = {cluster_ports.base_name(name) for name in model_ports}
        if names != model_names:
            faults.append("pins differ from the model's: %s" % sorted(names ^ model_names))
        lef_names = {cluster_ports.base_name(name) for name, pin in macro.pins.items()
                     if pin.use not in ("POWER", "GROUND")}
        if names != lef_names:
            faults.append("pins differ from the abstract: %s" % sorted(names ^ lef_names))
        result.item("PASS" if not faults else "FAIL",
                    "PLL timing %s: divider, enable, bypass %g/%g ps setup/hold to ref_clk, ref_clk to clk_out "
                    "%g ps, lock without arcs, pins as the model and abstract"
                    % (os.path.basename(path), PLL_SETUP, PLL_HOLD, PLL_DELAY), faults)
    return macro


# =============================================================================
# Check
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--lef", required=True, help="the cluster's abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cluster-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--pll-lef", required=True)
    parser.add_argument("--pll-lib", nargs="+", required=True)
    parser.add_argument("--pll-model", required=True)
    arguments = parser.parse_args()
    result = Result()

    try:
        rtl_bits = cluster_ports.bits(cluster_ports.read_rtl_ports(arguments.rtl))
        layers = lef.routing_layers(arguments.tech_lef)
        macro = lef.read_macros(arguments.lef).get("smem_cluster")
        if macro is None or macro.size is None:
            raise ValueError("no smem_cluster macro with a size in %s" % arguments.lef)
        if not layers:
            raise ValueError("no routing layers in %s" % arguments.tech_lef)
        check_cluster_lef(result, macro, rtl_bits, layers)
        pll = check_pll(result, arguments.pll_lef, arguments.pll_lib, arguments.pll_model)
        transform = check_gds(result, arguments.gds, arguments.cluster_netlist, arguments.lane_netlist, macro)
        if pll is not None and transform is not None:
            import klayout.db as db
            outline = transform * db.DBox(0, 0, pll.size[0], pll.size[1])
            check_ring(result, macro, (outline.left, outline.bottom), (outline.width(), outline.height()))
        else:
            result.item("FAIL", "PLL ring not checked: no PLL abstract or instance")
    except (OSError, ValueError, RuntimeError) as error:
        result.item("FAIL", "cannot read the views: %s" % error)

    print()
    print("%d passed, %d failed, %d open" % (result.passed, result.failed, result.open))
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
