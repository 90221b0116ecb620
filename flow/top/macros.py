import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from layout_files import read_settings, tcl_list  # noqa: E402
from pin_rows import read_facts  # noqa: E402


def index_of(name, pattern):
    match = re.search(pattern, name)
    if not match:
        raise SystemExit(f"macros: {name} has no index matching {pattern}")
    return int(match.group(1))


def snap(value, step):
    return math.floor(value / step + 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="Lanes in a row along the south edge, one SRAM a destination at the north edge of its slice.")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lane-offset", type=float, required=True, help="height of the port rows and keep-out below the lanes")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    facts = read_facts(arguments.facts)
    settings = read_settings(arguments.settings)
    x0, y0, x1, y1 = facts["core"]
    channel = float(settings["lane_channel"])
    halo = float(settings["macro_halo"])
    grid = float(settings["lane_grid"])
    orientation = tcl_list(settings["sram_orientations"])[0]
    m4_step = facts["tracks"]["M4"][2]

    lanes = sorted((macro for macro in facts["macros"] if macro["master"] == settings["lane_master"]),
                   key=lambda macro: index_of(macro["name"], settings["lane_index_pattern"]))
    srams = sorted((macro for macro in facts["macros"] if macro["master"] == settings["sram_master"]),
                   key=lambda macro: index_of(macro["name"], settings["sram_index_pattern"]))
    lines = []

    # lane L sits above the pins of SerDes L, with the rows of port buffers between them
    lane_y = math.ceil((y0 + arguments.lane_offset) / m4_step - 1e-9) * m4_step
    for position, lane in enumerate(lanes):
        x = x0 + position * (lane["width"] + channel)
        lines.append(f"place_macro -macro_name {{{lane['name']}}} -location {{{x:.3f} {lane_y:.3f}}} -orientation R0 -exact")

    # each destination owns an equal slice of the strip and its SRAM stands at the north edge, under
    # the destination's output pins, with its pin edge on the slice's centre line, so that the pins
    # (all on one long edge) face the slice's sorter and readout logic
    slice_width = (x1 - x0) / len(srams)
    for position, sram in enumerate(srams):
        shapes = [shape for shapes in facts["macro_pins"][sram["master"]].values() for shape in shapes]
        pins_west = sum((left + right) / 2 for _, left, _, right, _ in shapes) / len(shapes) < sram["width"] / 2
        if orientation in ("MY", "R180"):
            pins_west = not pins_west
        centre = x0 + (position + 0.5) * slice_width
        x = snap(centre if pins_west else centre - sram["width"], grid)
        y = snap(y1 - float(settings["strip_margin"]) - halo - sram["height"], m4_step)
        lines.append(f"place_macro -macro_name {{{sram['name']}}} -location {{{x:.3f} {y:.3f}}} -orientation {orientation} -exact")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"macros: {len(lanes)} lanes from x {x0:.3f} um, {len(srams)} SRAMs in slices of {slice_width:.3f} um")


if __name__ == "__main__":
    main()
