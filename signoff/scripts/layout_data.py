import gzip
import re
from pathlib import Path

PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "ENDCAP PRE", "ENDCAP POST"}


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_lef(paths):
    """Macro name to (class, width, height) in um."""
    macros = {}
    for path in paths:
        name = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = ["", 0.0, 0.0]
                elif name and words[0] == "CLASS":
                    macros[name][0] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    macros[name][1] = float(words[1])
                    macros[name][2] = float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    if not macros:
        raise InputError(f"no macros in {paths}")
    return {name: tuple(value) for name, value in macros.items()}


def is_logic_cell(lef_class):
    return lef_class.startswith("CORE") and lef_class not in PHYSICAL_CLASSES


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule", "supply0", "supply1"}


def read_cells(path, module):
    """Instances of one module of a flat netlist, as (instance, master)."""
    cells = []
    inside = False
    with open_text(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                inside = re.match(r"module\s+(\S+?)\s*[(;]", stripped + " ;") is not None and \
                    stripped.split()[1].split("(")[0] == module
                continue
            if not inside:
                continue
            if stripped.startswith("endmodule"):
                break
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                cells.append((match.group(2).lstrip("\\"), match.group(1)))
    if not cells:
        raise InputError(f"no instances of module {module} in {path}")
    return cells


def read_def(path):
    """Die box, rows, components and placement blockages of a DEF, in um."""
    layout = {"die": None, "rows": [], "components": {}, "blockages": []}
    units = None
    section = None
    with open_text(path) as stream:
        text = stream.read()
    for statement in text.split(";"):
        words = statement.split()
        # a section's END shares a statement with whatever follows it
        while len(words) >= 2 and words[0] == "END" and words[1] in ("COMPONENTS", "BLOCKAGES", "VIAS", "PINS", "NETS",
                                                                      "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                                                      "REGIONS", "GROUPS", "FILLS"):
            section = None
            words = words[2:]
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["die"] = tuple(value / units for value in numbers[:4])
        elif words[0] == "ROW":
            x, y = float(words[3]) / units, float(words[4]) / units
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / units, float(words[12]) / units
            layout["rows"].append((words[2], x, y, count_x, count_y, step_x, step_y))
        elif words[0] in ("COMPONENTS", "BLOCKAGES", "VIAS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES",
                          "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "FILLS"):
            section = words[0]
        elif section == "COMPONENTS" and words[0] == "-":
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
            layout["components"][words[1]] = (words[2], status)
        elif section == "BLOCKAGES" and words[0] == "-" and words[1] == "PLACEMENT":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) >= 4:
                layout["blockages"].append(tuple(value / units for value in numbers[-4:]))
    if units is None or layout["die"] is None or not layout["rows"]:
        raise InputError(f"{path} has no units, die area or rows")
    return layout
