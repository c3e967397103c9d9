# -----------------------------------------------------------------------------
# lef.py : reader of abstract and technology LEF
# -----------------------------------------------------------------------------
import re


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block_class = None
        self.pins = {}
        self.obstructions = []


def statements(path):
    """Statements of a LEF file as token lists, comments removed."""
    text = re.sub(r"#[^\n]*", "", open(path).read())
    for statement in text.replace("\n", " ; ").split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def read_macros(path):
    macros = {}
    macro = pin = None
    layer = None
    in_obstructions = False
    for tokens in statements(path):
        keyword = tokens[0]
        if keyword == "MACRO":
            macro = macros.setdefault(tokens[1], Macro(tokens[1]))
        elif macro is None:
            continue
        elif keyword == "END" and len(tokens) > 1 and tokens[1] == macro.name:
            macro = None
        elif keyword == "SIZE":
            macro.size = (float(tokens[1]), float(tokens[3]))
        elif keyword == "CLASS" and pin is None:
            macro.block_class = tokens[1]
        elif keyword == "PIN":
            pin = macro.pins.setdefault(tokens[1], Pin(tokens[1]))
        elif keyword == "END" and pin is not None and len(tokens) > 1 and tokens[1] == pin.name:
            pin = None
        elif keyword == "OBS":
            in_obstructions = True
        elif keyword == "END" and len(tokens) == 1 and in_obstructions:
            in_obstructions = False
        elif keyword == "DIRECTION" and pin is not None:
            pin.direction = tokens[1]
        elif keyword == "USE" and pin is not None:
            pin.use = tokens[1]
        elif keyword == "LAYER":
            layer = tokens[1]
        elif keyword == "RECT":
            values = [float(value) for value in tokens[1:] if value not in ("MASK",)][-4:]
            box = (min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3]))
            if in_obstructions:
                macro.obstructions.append((layer, box))
            elif pin is not None:
                pin.shapes.append((layer, box))
    return macros


def routing_layers(path):
    """{layer: direction} of the routing layers of a technology LEF, in order."""
    layers = {}
    name = None
    kind = None
    for tokens in statements(path):
        if tokens[0] == "LAYER" and len(tokens) == 2:
            name, kind = tokens[1], None
        elif tokens[0] == "TYPE" and name is not None:
            kind = tokens[1]
        elif tokens[0] == "DIRECTION" and name is not None and kind == "ROUTING":
            layers[name] = tokens[1]
        elif tokens[0] == "END" and len(tokens) == 2 and tokens[1] == name:
            name = None
    return layers
