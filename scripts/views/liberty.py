# -----------------------------------------------------------------------------
# liberty.py : group reader for Liberty files
# -----------------------------------------------------------------------------
import gzip
import re


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Group:
    """One Liberty group: kind, name, attributes and subgroups, with its span."""

    def __init__(self, kind, name, start):
        self.kind = kind
        self.name = name
        self.start = start
        self.end = None
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


HEADER = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;]*?)\s*;')
COMPLEX = re.compile(r'(\w+)\s*\(([^{};]*)\)\s*;')


def collect(group, text):
    for found in ATTRIBUTE.finditer(text):
        group.attributes[found.group(1)] = found.group(2).strip('"')
    for found in COMPLEX.finditer(text):
        group.complex[found.group(1)] = found.group(2)


def parse(text):
    """Parse the group tree. Comments are blanked first, keeping offsets."""
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    root = Group("file", "", 0)
    stack = [root]
    position = 0
    length = len(text)
    while position < length:
        brace = text.find("{", position)
        close = text.find("}", position)
        if close < 0:
            break
        if 0 <= brace < close:
            segment = text[position:brace + 1]
            line_start = max(segment.rfind(";"), segment.rfind("}")) + 1
            header = HEADER.search(segment, line_start)
            if not header:
                raise ValueError("unreadable group header near offset %d" % (position + line_start))
            collect(stack[-1], segment[:header.start()])
            group = Group(header.group(1), header.group(2).strip(), position + header.start())
            stack[-1].groups.append(group)
            stack.append(group)
            position = brace + 1
        else:
            collect(stack[-1], text[position:close])
            if len(stack) == 1:
                raise ValueError("unbalanced '}' at offset %d" % close)
            stack[-1].end = close + 1
            stack.pop()
            position = close + 1
    if len(stack) != 1:
        raise ValueError("unterminated group %s(%s)" % (stack[-1].kind, stack[-1].name))
    return root


def cell(root, name):
    for library in root.find("library"):
        for found in library.find("cell", name):
            return found
    raise ValueError("no cell %s in the library" % name)


def pins(cell_group):
    """Every pin of a cell by name, bus members and whole buses included."""
    found = {}
    for group in cell_group.groups:
        if group.kind == "pin":
            found[group.name] = group
        elif group.kind == "bus":
            found[group.name] = group
            for member in group.find("pin"):
                found[member.name] = member
    return found


def arcs(pin_group):
    """(related pin, timing type) of each timing group of a pin."""
    return [(timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational"))
            for timing in pin_group.find("timing")]


def first_value(table_group):
    values = table_group.complex.get("values")
    if values is None:
        raise ValueError("table %s has no values" % table_group.kind)
    return float(re.findall(r"[-+0-9.eE]+", values)[0])
