import argparse
import sys

from layout_data import InputError, is_logic_cell, read_def, read_lef

parser = argparse.ArgumentParser(description="utilization of each level over the rows left free of macros and blockages")
parser.add_argument("--level", nargs=4, action="append", required=True, metavar=("NAME", "FLOORPLAN_DEF", "FINAL_DEF", "TARGET"),
                    help="starting utilization target as a fraction")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tolerance", type=float, default=0.01)
arguments = parser.parse_args()


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def utilization(layout, lef, path):
    free_area = 0.0
    for site, x, y, count_x, count_y, step_x, step_y in layout["rows"]:
        if site not in lef_sites:
            raise InputError(f"{path}: row site {site} is in no LEF given")
        width, height = lef_sites[site]
        box = (x, y, x + count_x * width, y + count_y * height)
        free_area += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, blockage) for blockage in layout["blockages"])
    cell_area = 0.0
    cells = 0
    for instance, (master, status) in layout["components"].items():
        if master not in lef:
            raise InputError(f"{path}: cell {master} of {instance} is in no LEF given")
        lef_class, width, height = lef[master]
        if is_logic_cell(lef_class):
            cell_area += width * height
            cells += 1
    if free_area <= 0 or cells == 0:
        raise InputError(f"{path}: no free rows or no cells")
    return cells, cell_area, free_area


def read_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["SITE"] and len(words) == 2:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    sites[name] = (float(words[1]), float(words[3]))
                    name = None
    return sites


try:
    lef = read_lef(arguments.lef)
    lef_sites = read_sites(arguments.lef)
    failed = False
    print(f"{'level':<8} {'stage':<10} {'cells':>8} {'cell um2':>12} {'free um2':>12} {'util %':>8}")
    for name, floorplan_def, final_def, target in arguments.level:
        target = float(target)
        for stage, path in (("floorplan", floorplan_def), ("final", final_def)):
            cells, cell_area, free_area = utilization(read_def(path), lef, path)
            share = cell_area / free_area
            verdict = ""
            if stage == "floorplan":
                miss = abs(share - target) > arguments.tolerance
                failed |= miss
                verdict = f"target {100 * target:.0f} +- {100 * arguments.tolerance:.0f}  {'MISS' if miss else 'ok'}"
            elif share > 1.0:
                failed = True
                verdict = "MISS, over the free rows"
            print(f"{name:<8} {stage:<10} {cells:>8} {cell_area:>12.1f} {free_area:>12.1f} {100 * share:>8.2f}  {verdict}")
except InputError as error:
    print(f"utilization: {error}")
    sys.exit(2)
sys.exit(1 if failed else 0)
