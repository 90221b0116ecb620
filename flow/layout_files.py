import fnmatch
import re
from dataclasses import dataclass, field


def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            depth = 1
            start = position + 1
            position += 1
            while depth:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                position += 1
            items.append(text[start:position - 1])
        else:
            start = position
            while position < len(text) and not text[position].isspace():
                position += 1
            items.append(text[start:position])
    return items


def read_settings(path):
    """Values of the plain 'set name value' lines of a settings file."""
    settings = {}
    text = "\n".join(line for line in open(path).read().splitlines() if not line.lstrip().startswith("#"))
    for match in re.finditer(r"^\s*set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            position = start
            while True:
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            settings[match.group(1)] = text[start + 1:position]
        else:
            settings[match.group(1)] = text[start:].split("\n", 1)[0].strip()
    return settings


def settings_pairs(value, width=2):
    items = tcl_list(value)
    return [items[index:index + width] for index in range(0, len(items), width)]


def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(base, pattern) for pattern in patterns)


@dataclass
class Macro:
    name: str
    cell_class: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)
    pin_use: dict = field(default_factory=dict)
    pin_shapes: dict = field(default_factory=dict)


@dataclass
class Lef:
    macros: dict = field(default_factory=dict)
    layers: list = field(default_factory=list)
    sites: dict = field(default_factory=dict)


def read_lef(paths, lef=None):
    lef = lef or Lef()
    for path in paths:
        macro = None
        pin = None
        layer = None
        section = None
        pin_layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("PROPERTYDEFINITIONS", "UNITS") and macro is None and section is None:
                section = (keyword, keyword)
            elif keyword in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE") and macro is None and section is None:
                section = (keyword.lower(), words[1])
            elif keyword == "TYPE" and section and section[0] == "layer" and words[1] == "ROUTING":
                lef.layers.append(section[1])
            elif keyword == "SITE" and macro is None and section is None:
                section = ("site", words[1])
            elif keyword == "SIZE" and section and section[0] == "site":
                lef.sites[section[1]] = (float(words[1]), float(words[3]))
            elif keyword == "END" and section and len(words) > 1 and words[1] == section[1]:
                section = None
            elif keyword == "MACRO":
                macro = Macro(words[1])
                lef.macros[macro.name] = macro
            elif macro is None:
                continue
            elif keyword == "CLASS" and pin is None:
                macro.cell_class = " ".join(words[1:])
            elif keyword == "SIZE" and pin is None:
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif keyword == "PIN":
                pin = words[1]
                macro.pins[pin] = "INPUT"
                macro.pin_use[pin] = "SIGNAL"
                macro.pin_shapes[pin] = []
            elif keyword == "DIRECTION" and pin:
                macro.pins[pin] = words[1]
            elif keyword == "USE" and pin:
                macro.pin_use[pin] = words[1]
            elif keyword == "LAYER" and pin:
                pin_layer = words[1]
            elif keyword == "RECT" and pin:
                numbers = [float(value) for value in words[1:5]]
                macro.pin_shapes[pin].append((pin_layer, *numbers))
            elif keyword == "END" and pin and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
    return lef


def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def netlist_cells(path, module):
    """Instance count by cell of one module of a structural netlist."""
    counts = {}
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            inside = re.match(r"module\s+\\?([\w$]+)", line.strip()).group(1) == module
            continue
        if words[0] == "endmodule":
            inside = False
            continue
        if inside and len(words) >= 2 and re.fullmatch(r"[A-Za-z_][\w$]*", words[0]) and words[0] not in (
                "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            if words[1].startswith("#"):
                continue
            counts[words[0]] = counts.get(words[0], 0) + 1
    return counts


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    layers: list = field(default_factory=list)
    x: float = 0.0
    y: float = 0.0
    placed: bool = False
    use: str = "SIGNAL"
    shapes: list = field(default_factory=list)


@dataclass
class Def:
    units: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    net_layers: dict = field(default_factory=dict)
    placement_blockages: list = field(default_factory=list)


def def_statements(tokens, start, section):
    statement = []
    position = start
    while not (tokens[position] == "END" and tokens[position + 1] == section):
        if tokens[position] == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(tokens[position])
        position += 1


def read_def(path):
    layout = Def()
    text = re.sub(r"#.*", "", open(path).read())
    tokens = text.split()
    scale = lambda value: int(value) / layout.units
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "UNITS" and tokens[index + 1] == "DISTANCE":
            layout.units = int(tokens[index + 3])
        elif token == "DIEAREA":
            words = tokens[index + 1:tokens.index(";", index)]
            numbers = [scale(value) for value in words if re.fullmatch(r"-?\d+", value)]
            xs = numbers[0::2]
            ys = numbers[1::2]
            layout.die = (min(xs), min(ys), max(xs), max(ys))
        elif token == "ROW":
            words = tokens[index:tokens.index(";", index)]
            x, y = scale(words[3]), scale(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = scale(words[11])
            site = words[2]
            layout.rows.append((site, x, y, count_x, count_y, step_x))
        elif token == "COMPONENTS" and tokens[index + 2] == ";":
            for words in def_statements(tokens, index + 3, "COMPONENTS"):
                component = Component(words[1], words[2])
                for position, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                        component.status = word
                        component.x = scale(words[position + 2])
                        component.y = scale(words[position + 3])
                        component.orient = words[position + 5]
                layout.components[component.name] = component
        elif token == "PINS" and tokens[index + 2] == ";":
            for words in def_statements(tokens, index + 3, "PINS"):
                pin = Pin(words[1], words[words.index("NET") + 1] if "NET" in words else "")
                for position, word in enumerate(words):
                    if word == "DIRECTION":
                        pin.direction = words[position + 1]
                    elif word == "USE":
                        pin.use = words[position + 1]
                    elif word == "LAYER":
                        pin.layers.append(words[position + 1])
                        corners = [scale(value) for value in words[position + 3:position + 10] if re.fullmatch(r"-?\d+", value)]
                        pin.shapes.append((words[position + 1], *corners[:4]))
                    elif word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                        pin.placed = True
                        pin.x = scale(words[position + 2])
                        pin.y = scale(words[position + 3])
                layout.pins[pin.name] = pin
        elif token == "BLOCKAGES" and tokens[index + 2] == ";":
            for words in def_statements(tokens, index + 3, "BLOCKAGES"):
                if words[1] == "PLACEMENT" and "RECT" in words:
                    position = words.index("RECT")
                    layout.placement_blockages.append(tuple(scale(words[position + offset]) for offset in (2, 3, 6, 7)))
        elif token == "NETS" and tokens[index + 2] == ";":
            for words in def_statements(tokens, index + 3, "NETS"):
                name = words[1]
                end = words.index("+") if "+" in words else len(words)
                connections = [(words[position + 1], words[position + 2])
                               for position in range(2, end - 3) if words[position] == "(" and words[position + 3] == ")"]
                layers = {words[position + 1] for position in range(end, len(words) - 1)
                          if words[position] in ("ROUTED", "FIXED", "COVER", "NEW")}
                layout.nets[name] = connections
                layout.net_layers[name] = layers
        index += 1
    return layout
