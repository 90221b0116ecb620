import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_data import InputError, is_logic_cell, read_cells, read_lef

parser = argparse.ArgumentParser(description="hold buffers of each level by the kind of path they fix, against their share of cell area")
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--flat", required=True, help="output folder of flat_timing.py")
parser.add_argument("--corner", default="FF", help="corner whose hold paths classify the buffers")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pattern", default=r"^hold\d+$", help="names that hold repair gives its buffers")
parser.add_argument("--limit-pct", type=float, default=8.0)
arguments = parser.parse_args()

KINDS = ("domain crossing", "macro pin", "scan", "other")
name_pattern = re.compile(arguments.pattern)


def read_paths(mode):
    path = Path(arguments.flat) / mode / arguments.corner / "hold_buffers.tsv"
    if not path.is_file():
        raise InputError(f"missing input {path}")
    paths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"{path}:{number}: unread line {line!r}")
        paths[fields[0]] = fields[2:]
    return paths


def kind_of(path, macros):
    start_clock, end_clock, endpoint, end_cell = path
    if start_clock != "-" and end_clock != "-" and start_clock != end_clock:
        return "domain crossing"
    if end_cell in macros:
        return "macro pin"
    if endpoint.endswith("/SI") or re.search(r"(^|/)scan_(in|out)", endpoint):
        return "scan"
    return "other"


try:
    lef = read_lef(arguments.lef)
    macros = {name for name, (lef_class, width, height) in lef.items() if lef_class.startswith("BLOCK")}
    functional = read_paths("func")
    shift = read_paths("shift")
    failed = False
    for level, netlist, module, prefix in (("lane", arguments.lane_netlist, "olomao_lane", "u_lane0/"),
                                           ("top", arguments.top_netlist, "olomao_mpf", "")):
        cell_area = 0.0
        area = defaultdict(float)
        count = defaultdict(int)
        for instance, master in read_cells(netlist, module):
            if master not in lef:
                raise InputError(f"{level}: cell {master} of {instance} is in no LEF given")
            lef_class, width, height = lef[master]
            if not is_logic_cell(lef_class):
                continue
            cell_area += width * height
            if not name_pattern.match(instance):
                continue
            # a buffer on a scan path is timed only in shift, where the functional paths are held off
            name = prefix + instance
            if name not in functional or name not in shift:
                raise InputError(f"{level}: hold buffer {name} is in no flat timing table")
            path = functional[name] if functional[name][0] != "-" or functional[name][1] != "-" else shift[name]
            kind = kind_of(path, macros) if path[2] != "-" else "other"
            area[kind] += width * height
            count[kind] += 1
        total = sum(area.values())
        share = 100.0 * total / cell_area if cell_area else 0.0
        miss = share > arguments.limit_pct
        failed |= miss
        print(f"{level} level, cell area {cell_area:.1f} um2")
        print(f"  {'kind':<16} {'buffers':>8} {'um2':>10} {'% cells':>8}")
        for kind in KINDS:
            print(f"  {kind:<16} {count[kind]:>8} {area[kind]:>10.2f} {100.0 * area[kind] / cell_area:>8.3f}")
        print(f"  {'total':<16} {sum(count.values()):>8} {total:>10.2f} {share:>8.3f}  "
              f"{'MISS' if miss else 'ok'}, limit {arguments.limit_pct:.0f}%")
except InputError as error:
    print(f"hold_buffers: {error}")
    sys.exit(2)
sys.exit(1 if failed else 0)
