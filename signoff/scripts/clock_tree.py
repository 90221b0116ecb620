import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser(description="insertion delay and skew of each clock domain, within each level and across the hierarchy")
parser.add_argument("--flat", required=True, help="output folder of flat_timing.py, with MODE/CORNER/clock_pins.tsv")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--slow-corner", default="SS")
parser.add_argument("--insertion", nargs=2, action="append", default=[], metavar=("CLOCK", "PS"),
                    help="insertion delay limit of a clock at the slow corner")
parser.add_argument("--level-skew", type=float, default=80.0)
parser.add_argument("--hierarchy-skew", type=float, default=100.0)
parser.add_argument("--sdc", nargs="*", default=[], help="constraints searched for a clock-path slew limit")
arguments = parser.parse_args()

LANE = re.compile(r"^(u_lane\d+)/")
insertion_limits = {clock: float(limit) for clock, limit in arguments.insertion}


def read_pins(path):
    if not path.is_file():
        raise FileNotFoundError(path)
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}:{number}: unread line {line!r}")
        pin, clocks, late, early, slew = fields
        pins[pin] = (clocks, float(late), float(early), float(slew))
    if not pins:
        raise ValueError(f"{path}: no clock pins")
    return pins


# the slew limit on clock paths, where the constraints set one
slew_limit = None
for sdc in arguments.sdc:
    for line in Path(sdc).read_text().splitlines():
        if line.strip().startswith("set_max_transition") and "-clock_path" in line:
            slew_limit = float(line.split()[1])

failed = False
try:
    # in shift mode every register runs on scan_clk, so each is grouped by its functional domain
    functional = {corner: read_pins(Path(arguments.flat) / "func" / corner / "clock_pins.tsv") for corner in arguments.corners}
    print(f"{'mode':<6} {'corner':<6} {'domain':<10} {'pins':>7} {'insertion ps':>13} {'top skew':>9} "
          f"{'lane skew':>10} {'flat skew':>10} {'max slew':>9}")
    for mode in arguments.modes:
        for corner in arguments.corners:
            pins = read_pins(Path(arguments.flat) / mode / corner / "clock_pins.tsv")
            domains = defaultdict(list)
            unreached = defaultdict(int)
            for pin, (clocks, late, early, slew) in pins.items():
                # the timer passes no edge through a clock gate whose test enable is held at 1, as in shift
                if not math.isfinite(late):
                    unreached[functional[corner].get(pin, (clocks,))[0]] += 1
                    continue
                domain = clocks if mode == "func" else functional[corner].get(pin, (clocks,))[0]
                domains[domain].append((pin, late, slew))
            for domain, members in sorted(domains.items()):
                if "," in domain:
                    print(f"{mode:<6} {corner:<6} {domain}: {len(members)} pins see more than one clock")
                    failed = True
                    continue
                by_level = defaultdict(list)
                for pin, late, slew in members:
                    match = LANE.match(pin)
                    by_level[match.group(1) if match else "top"].append(late)
                latencies = [late for pin, late, slew in members]
                insertion = max(latencies)
                flat_skew = insertion - min(latencies)
                top_skew = max(by_level["top"]) - min(by_level["top"]) if by_level.get("top") else None
                lane_skews = [max(values) - min(values) for level, values in by_level.items() if level != "top"]
                lane_skew = max(lane_skews) if lane_skews else None
                worst_slew = max(slew for pin, late, slew in members)
                misses = []
                if corner == arguments.slow_corner and mode == "func" and domain in insertion_limits \
                        and insertion > insertion_limits[domain]:
                    misses.append(f"insertion over {insertion_limits[domain]:.0f}")
                for name, skew in (("top", top_skew), ("lane", lane_skew)):
                    if skew is not None and skew > arguments.level_skew:
                        misses.append(f"{name} skew over {arguments.level_skew:.0f}")
                if flat_skew > arguments.hierarchy_skew:
                    misses.append(f"flat skew over {arguments.hierarchy_skew:.0f}")
                if slew_limit is not None and worst_slew > slew_limit:
                    misses.append(f"clock pin slew over {slew_limit:.0f}")
                failed |= bool(misses)
                shown = lambda value: "-" if value is None else f"{value:.1f}"
                print(f"{mode:<6} {corner:<6} {domain:<10} {len(members):>7} {insertion:>13.1f} {shown(top_skew):>9} "
                      f"{shown(lane_skew):>10} {flat_skew:>10.1f} {worst_slew:>9.1f}  {'; '.join(misses) or 'ok'}"
                      + (f", {unreached[domain]} pins behind test-enabled gates unmeasured" if unreached[domain] else ""))
    for clock, limit in insertion_limits.items():
        if not any(clock == domain for domain in (clocks for clocks, *rest in functional[arguments.slow_corner].values())):
            print(f"no register pins on {clock}, whose insertion delay is limited")
            failed = True
    print(f"limits: insertion {', '.join(f'{clock} {limit:.0f} ps' for clock, limit in insertion_limits.items())} at "
          f"{arguments.slow_corner}; skew {arguments.level_skew:.0f} ps within a level, {arguments.hierarchy_skew:.0f} ps flat; "
          + (f"clock pin slew {slew_limit:.0f} ps" if slew_limit is not None else "the constraints set no clock-path slew limit"))
except (FileNotFoundError, ValueError) as error:
    print(f"clock_tree: missing or unread input: {error}")
    sys.exit(2)
sys.exit(1 if failed else 0)
