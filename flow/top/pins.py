import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from layout_files import matches, read_settings, settings_pairs  # noqa: E402
from pin_rows import group_ports, read_facts, spread  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Top pins: each lane's SerDes pins below it, each destination's link above it.")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--strip-height", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    facts = read_facts(arguments.facts)
    settings = read_settings(arguments.settings)
    widths = dict(settings_pairs(settings["pin_widths"]))
    length = float(settings["pin_length"])
    vertical = settings["pin_layer_vertical"]
    horizontal = settings["pin_layer_horizontal"]
    sides = {side: patterns.split() for side, patterns in settings_pairs(settings["pin_sides"])}
    min_tracks = int(settings["pin_min_tracks"])
    die_x0, die_y0, die_x1, die_y1 = facts["die"]
    core_x0, _, core_x1, core_y1 = facts["core"]
    macros = {macro["name"]: macro for macro in facts["macros"]}
    lines = []

    def place(name, layer, x, y, horizontal_pin=False):
        size = f"{length} {widths[layer]}" if horizontal_pin else f"{widths[layer]} {length}"
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{size}}}")

    ports = list(facts["ports"])
    placed = set()

    # south: straight below the lane pin that each port drives
    for name in ports:
        if not matches(name, sides["south"]):
            continue
        instance, pin = facts["port_macro_pins"][name]
        macro = macros[instance]
        layer, left, _, right, _ = facts["macro_pins"][macro["master"]][pin][0]
        place(name, layer, macro["x"] + (left + right) / 2, die_y0 + length / 2)
        placed.add(name)

    # north: destination D's link over slice D of the strip, core_clk at the centre
    slices = sorted({int(re.match(r"dst(\d+)_", name).group(1)) for name in ports if re.match(r"dst\d+_", name)})
    slice_width = (core_x1 - core_x0) / len(slices)
    for destination in slices:
        names = [name for name in ports if name.startswith(f"dst{destination}_")]
        groups = [(f"dst{destination}", sorted(names, key=lambda name: (not name.endswith("valid"), name)))]
        low = core_x0 + destination * slice_width
        for name, layer, x in spread(groups, [facts["tracks"][vertical]], low, low + slice_width, min_tracks):
            place(name, layer, x, die_y1 - length / 2)
            placed.add(name)
    _, origin, step = facts["tracks"][vertical]
    centre = origin + round(((die_x0 + die_x1) / 2 - origin) / step) * step
    place("core_clk", vertical, centre, die_y1 - length / 2)
    placed.add("core_clk")

    # west: configuration, control and test beside the strip, where the AXI slave sits
    west = [name for name in ports if name not in placed]
    groups = group_ports(west, settings_pairs(settings["pin_groups_west"]))
    strip_bottom = core_y1 - arguments.strip_height
    for name, layer, y in spread(groups, [facts["tracks"][horizontal]], strip_bottom, core_y1, min_tracks):
        place(name, layer, die_x0 + length / 2, y, horizontal_pin=True)
    print(f"pins: {len(placed)} south and north, {len(west)} west on {horizontal}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
