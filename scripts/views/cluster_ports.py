# -----------------------------------------------------------------------------
# cluster_ports.py : cluster port list, interface groups and pin edges
# -----------------------------------------------------------------------------
import fnmatch
import re

# Interface groups and their edges (specification, section 7.2). The fabric
# clock enters on the west edge with the interfaces that it clocks.
GROUPS = [
    ("mem",     ["mem_*"],                                       "north"),
    ("reads",   ["read_in_*"],                                   "west"),
    ("seeds",   ["seed_out_*"],                                  "east"),
    ("ahb",     ["ahb_*"],                                       "west"),
    ("clocks",  ["ref_clk", "fabric_clk"],                       "west"),
    ("resets",  ["por_rst_n", "fabric_rst_n", "core_rst_n"],     "west"),
    ("test",    ["scan_en", "test_mode", "scan_in", "scan_out"], "west"),
    ("forward", ["core_clk_out"],                                "north"),
]

TIMED_GROUPS = ["mem", "reads", "seeds", "ahb"]

SUPPLIES = ["VDD", "VSS", "VDD_PLL"]


def read_rtl_ports(path, module="smem_cluster"):
    """Ports of the module's ANSI header as (name, direction, width)."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+%s\b[^(]*\((.*?)\);" % module, text, re.S)
    if not header:
        raise ValueError("no header of module %s in %s" % (module, path))
    ports = []
    for item in header.group(1).split(","):
        item = item.strip()
        if not item:
            continue
        found = re.match(r"(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)$", item)
        if not found:
            raise ValueError("cannot read port declaration '%s' in %s" % (item, path))
        direction, high, low, name = found.groups()
        width = abs(int(high) - int(low)) + 1 if high is not None else 1
        ports.append((name, direction, width))
    return ports


def bits(ports):
    """Every port bit by its pin name, with its direction."""
    names = {}
    for name, direction, width in ports:
        if width == 1:
            names[name] = direction
        else:
            for index in range(width):
                names["%s[%d]" % (name, index)] = direction
    return names


def base_name(pin):
    return pin.split("[")[0]


def group_of(pin):
    base = base_name(pin)
    for name, patterns, _ in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return name
    return None


def edge_of(group):
    for name, _, edge in GROUPS:
        if name == group:
            return edge
    return None
