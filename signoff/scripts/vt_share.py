import argparse
import re
import sys

from layout_data import InputError, is_logic_cell, read_cells, read_lef

parser = argparse.ArgumentParser(description="share of SLVT cells in each level's netlist")
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "MODULE"))
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit-pct", type=float, default=25.0)
arguments = parser.parse_args()

try:
    lef = read_lef(arguments.lef)
    failed = False
    print(f"{'level':<8} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>8}")
    for name, netlist, module in arguments.level:
        counts = {"SL": 0, "L": 0, "R": 0}
        for instance, master in read_cells(netlist, module):
            if master not in lef:
                raise InputError(f"{name}: cell {master} of {instance} is in no LEF given")
            lef_class = lef[master][0]
            if not lef_class.startswith("CORE"):
                continue
            if not is_logic_cell(lef_class):
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
            if not flavour:
                raise InputError(f"{name}: no threshold voltage in cell name {master}")
            counts[flavour.group(1)] += 1
        total = sum(counts.values())
        if total == 0:
            raise InputError(f"{name}: no standard cells in {netlist}")
        share = 100.0 * counts["SL"] / total
        verdict = "ok" if share <= arguments.limit_pct else "MISS"
        failed |= share > arguments.limit_pct
        print(f"{name:<8} {total:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share:>8.2f}  {verdict}")
    print(f"limit {arguments.limit_pct:.0f}% of cells at each level")
except InputError as error:
    print(f"vt_share: {error}")
    sys.exit(2)
sys.exit(1 if failed else 0)
