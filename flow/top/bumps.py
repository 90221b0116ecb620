import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), ".."))
from layout_files import read_def, read_settings  # noqa: E402


def array(extent, pitch, pad):
    count = math.floor((extent - pad) / pitch + 1e-9) + 1
    start = (extent - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Supply sources for sign-off from the chip's bump array over the die.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    arguments = parser.parse_args()

    layout = read_def(arguments.def_path)
    settings = read_settings(arguments.settings)
    pitch = float(settings["bump_pitch"])
    pad = float(settings["bump_pad"])
    layer = settings["bump_layer"]
    nets = (settings["power_net"], settings["ground_net"])
    x0, y0, x1, y1 = layout.die

    # the supply pins are the top layer's straps; each pin's shapes are offsets from its location
    straps = {net: [] for net in nets}
    for pin in layout.pins.values():
        if pin.net in straps:
            for shape_layer, left, bottom, right, top in pin.shapes:
                if shape_layer == layer:
                    straps[pin.net].append((pin.x + (left + right) / 2, pin.y + min(bottom, top), pin.y + max(bottom, top)))

    # pads alternate between the rails in a checkerboard, and each feeds every strap of its rail
    # beneath it at its centre and near both ends
    reach = pad / 2 - 2.0
    sources = {net: [] for net in nets}
    for row, y in enumerate(array(y1 - y0, pitch, pad)):
        for column, x in enumerate(array(x1 - x0, pitch, pad)):
            net = nets[(row + column) % 2]
            under = [strap for strap in straps[net] if abs(strap[0] - (x0 + x)) <= pad / 2]
            if not under:
                raise SystemExit(f"bumps: the pad at ({x0 + x:.2f}, {y0 + y:.2f}) covers no {layer} strap of {net}")
            for strap_x, bottom, top in under:
                for offset in (-reach, 0.0, reach):
                    point_y = y0 + y + offset
                    if bottom <= point_y <= top:
                        sources[net].append((strap_x, point_y))

    for net in nets:
        points = ",\n".join(f'  ["{layer}", {x:.3f}, {y:.3f}]' for x, y in sources[net])
        print(f"sources.{net} = [\n{points},\n]")
    print(f"# {len(sources[nets[0]])} and {len(sources[nets[1]])} points", file=sys.stderr)


if __name__ == "__main__":
    main()
