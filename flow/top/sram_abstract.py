"""Write a run-time copy of the frame RAM's abstract whose M4 supply rails start at the edge of its M4 obstruction.

The kit's abstract starts each rail 24 nm from the signal pins on the same edge, within the end-of-line
spacing that the router holds a wire on one of those pins to.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.lef) as source:
        text = source.read()

    obstruction = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    m4 = re.search(r"LAYER M4 ;\s*RECT ([\d.]+) ", obstruction.group(1)) if obstruction else None
    if m4 is None:
        print(f"{args.lef}: no M4 obstruction", file=sys.stderr)
        return 1
    edge = float(m4.group(1))

    moved = 0

    def pull_back(pin):
        nonlocal moved

        def rect(match):
            nonlocal moved
            x_min = float(match.group(1))
            if x_min >= edge:
                return match.group(0)
            moved += 1
            return f"RECT {edge:.3f} {match.group(2)}"

        return re.sub(r"RECT ([\d.]+) (.*?;)", rect, pin.group(0))

    text = re.sub(r"  PIN (VDD|VSS)\n.*?  END \1\n", pull_back, text, flags=re.S)
    if moved == 0:
        print(f"{args.lef}: no supply rail starts before the obstruction edge at {edge} um", file=sys.stderr)
        return 1

    with open(args.output, "w") as output:
        output.write(text)
    print(f"{args.output}: {moved} supply rails start at {edge} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
