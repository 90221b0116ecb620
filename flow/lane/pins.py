import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from layout_files import matches, read_settings, settings_pairs  # noqa: E402
from pin_rows import group_ports, read_facts, spread  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Lane pins: receive side south, core side north, in groups by function.")
    parser.add_argument("--facts", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    facts = read_facts(arguments.facts)
    settings = read_settings(arguments.settings)
    layers = [facts["tracks"][layer] for layer in settings["pin_layers"].split()]
    length = float(settings["pin_length"])
    widths = dict(settings_pairs(settings["pin_widths"]))
    x0, y0, x1, y1 = facts["die"]

    ports = facts["ports"]
    south = [name for name in ports if matches(name, dict(settings_pairs(settings["pin_sides"]))["south"].split())]
    north = [name for name in ports if name not in south]
    lines = []
    for edge, names, y in (("south", south, y0 + length / 2), ("north", north, y1 - length / 2)):
        groups = group_ports(names, settings_pairs(settings[f"pin_groups_{edge}"]))
        positions = spread(groups, layers, x0, x1, int(settings["pin_min_tracks"]))
        for name, layer, x in positions:
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{widths[layer]} {length}}}")
        used = sorted({layer for _, layer, _ in positions})
        print(f"{edge} edge: {len(names)} pins in {len(groups)} groups on {' '.join(used)}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
