import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser(description="flat setup and hold of the top with every lane, one session a mode and corner")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-parasitics", required=True, help="folder of CORNER.spef")
parser.add_argument("--lane-parasitics", required=True, help="folder of CORNER.spef")
parser.add_argument("--sdc", nargs="+", action="append", required=True, metavar="MODE SDC",
                    help="a mode and its constraints, read in order")
parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
parser.add_argument("--out", required=True)
parser.add_argument("--sta", default="sta")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--paths", type=int, default=3, help="worst paths printed for each failing check")
arguments = parser.parse_args()

script = Path(__file__).with_name("flat_timing.tcl")
platform_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

missing = [path for path in [arguments.top_netlist, arguments.lane_netlist] +
           [f"{folder}/{corner}.spef" for folder in (arguments.top_parasitics, arguments.lane_parasitics)
            for corner in arguments.corners] + [sdc for mode, *files in arguments.sdc for sdc in files] if not Path(path).is_file()]
for mode, *files in arguments.sdc:
    if not files:
        print(f"flat_timing: no constraints for mode {mode}")
        sys.exit(2)
if missing:
    for path in missing:
        print(f"flat_timing: missing input {path}")
    sys.exit(2)


def session(mode, files, corner):
    report_dir = out / mode / corner
    report_dir.mkdir(parents=True, exist_ok=True)
    for name in ("summary.txt", "clock_pins.tsv", "clock_latency.rpt", "hold_buffers.tsv"):
        (report_dir / name).unlink(missing_ok=True)
    environment = dict(os.environ, MODE=mode, CORNER=corner, SDC=" ".join(files), REPORT_DIR=str(report_dir),
                       PLATFORM_DIR=str(platform_dir), TOP_NETLIST=arguments.top_netlist,
                       LANE_NETLIST=arguments.lane_netlist,
                       TOP_SPEF=f"{arguments.top_parasitics}/{corner}.spef",
                       LANE_SPEF=f"{arguments.lane_parasitics}/{corner}.spef")
    with open(report_dir / "sta.log", "w") as log:
        status = subprocess.run([arguments.sta, "-no_splash", "-threads", "1", "-exit", str(script)],
                                env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    return mode, corner, status, report_dir


sessions = [(mode, files, corner) for mode, *files in arguments.sdc for corner in arguments.corners]
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(lambda item: session(*item), sessions))

failed = False
line_pattern = re.compile(r"^(\S+) (\S+) (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+) failing (\d+)$")
print(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}")
for mode, corner, status, report_dir in results:
    log = (report_dir / "sta.log").read_text()
    errors = [line for line in log.splitlines() if line.startswith("Error") or "error" in line.split(":")[0].lower()]
    summary = report_dir / "summary.txt"
    if status != 0 or errors or not summary.is_file() or f"flat timing {mode} {corner} done" not in log:
        print(f"{mode:<6} {corner:<6} session failed (exit {status}), see {report_dir}/sta.log")
        for line in errors[:5]:
            print(f"  {line}")
        failed = True
        continue
    checks = {}
    for line in summary.read_text().splitlines():
        match = line_pattern.match(line)
        if not match:
            print(f"{mode:<6} {corner:<6} unread line in {summary}: {line}")
            failed = True
            continue
        checks[match.group(3)] = (float(match.group(4)), float(match.group(5)), int(match.group(6)))
    for kind in ("setup", "hold"):
        if kind not in checks:
            print(f"{mode:<6} {corner:<6} {kind} missing from {summary}")
            failed = True
            continue
        worst, total, failing = checks[kind]
        verdict = "ok" if worst >= 0 else "VIOLATED"
        failed |= worst < 0
        print(f"{mode:<6} {corner:<6} {kind:<6} {worst:>9.1f} {total:>11.1f} {failing:>8}  {verdict}")

# worst paths of each check that failed, from the session's report
for mode, corner, status, report_dir in results:
    for kind in ("setup", "hold"):
        report = report_dir / f"{kind}.rpt"
        if not report.is_file():
            continue
        paths = []
        start = end = None
        for line in report.read_text().splitlines():
            if line.startswith("Startpoint:"):
                start = line.split(":", 1)[1].strip()
            elif line.startswith("Endpoint:"):
                end = line.split(":", 1)[1].strip()
            elif re.search(r"slack \((VIOLATED|MET)\)", line):
                paths.append((float(line.split()[0]), start, end))
        violated = [path for path in paths if path[0] < 0]
        for slack, start, end in violated[:arguments.paths]:
            print(f"  {mode} {corner} {kind} {slack:.1f} ps: {start} -> {end}")

sys.exit(1 if failed else 0)
