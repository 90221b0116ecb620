import argparse
import fnmatch
import re
import sys
import tomllib

from layout_files import matches, read_def, read_lef, read_settings, settings_pairs, tcl_list

ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}
SYNCHRONIZER_FIRST_STAGE = "*stage1*"
MIN_HALO = 1.0
MAX_EDGE_MARGIN = 5.0
# below the lanes: the core margin, four rows of port buffers and the keep-out
MAX_SOUTH_MARGIN = 6.0
PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL", "ENDCAP PRE", "ENDCAP POST"}

TARGETS = {
    "olomao_lane": {
        "utilization": 0.58,
        "tolerance": 0.03,
        "chains": {0: "rx", 1: "core", 2: "cfg"},
        "roots": {"rx": ("port", "rx_clk"), "core": ("port", "core_clk"), "cfg": ("port", "cfg_clk")},
        "south": ["rx_clk", "rx_rst_n", "rx_data*"],
        "row_lanes": 8,
        "row_length_max": 200.0,
        "lane_channel_min": MIN_HALO,
    },
    "olomao_mpf": {
        "utilization": 0.52,
        "tolerance": 0.03,
        "chains": {**{index: "core" for index in range(24, 37)}, 37: "cfg"},
        "roots": {"core": ("lane_pin", "core_clk"), "cfg": ("lane_gate", "cfg_clk")},
        "lane_cfg_gate": "u_lane_cfg_gate*",
        "west": ["s_axi_*", "bx_strobe", "core_rst_n", "cfg_rst_n", "cfg_clk_out", "scan_clk", "scan_en", "test_mode",
                 "scan_in*", "scan_out*"],
        "lane_master": "olomao_lane",
        "row_length_max": 200.0,
        "lane_channel_min": MIN_HALO,
        "lane_channel_max": 12.0,
        "lane_chains": 3,
        "sram_master": "fakeregfile_128x64",
        "sram_index": r"u_dest(\d+)\.",
    },
}


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def index_of(name, pattern):
    match = re.search(pattern, name)
    return int(match.group(1)) if match else -1


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def component_box(component, macro):
    width, height = (macro.height, macro.width) if component.orient in ("E", "W", "FE", "FW") else (macro.width, macro.height)
    return (component.x, component.y, component.x + width, component.y + height)


class Netlist:
    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        for net, connections in layout.nets.items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "OUTPUT" if self.layout.pins[pin].direction == "INPUT" else "INPUT"
        return self.lef.macros[self.layout.components[instance].master].pins.get(pin, "INPUT")

    def pins(self, instance):
        return self.lef.macros[self.layout.components[instance].master].pins

    def driver(self, net):
        drivers = [connection for connection in self.layout.nets.get(net, []) if self.direction(*connection) == "OUTPUT"]
        return drivers[0] if drivers else None

    def loads(self, net):
        return [connection for connection in self.layout.nets.get(net, []) if self.direction(*connection) != "OUTPUT"]


def clock_domain(netlist, instance, root_nets):
    """Domains whose root nets the clock pin reaches backwards, through buffers, gates and muxes."""
    found = set()
    seen = set()
    pending = [netlist.net_of.get((instance, "CLK"))]
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in root_nets:
            found.add(root_nets[net])
            continue
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN":
            continue
        pins = netlist.pins(driver[0])
        inputs = ["CLK"] if "CLK" in pins else [pin for pin, kind in pins.items() if kind == "INPUT"]
        pending.extend(netlist.net_of.get((driver[0], pin)) for pin in inputs)
    return found


def gate_above(netlist, net):
    """The first cell ahead of a net that is not a buffer or an inverter."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.driver(net)
        if driver is None or driver[0] == "PIN":
            return driver
        pins = netlist.pins(driver[0])
        inputs = [pin for pin, kind in pins.items() if kind == "INPUT"]
        if "CLK" in pins or len(inputs) != 1:
            return driver
        net = netlist.net_of.get((driver[0], inputs[0]))
    return None


def forward(netlist, net):
    """Loads that a net reaches through buffers and inverters."""
    reached = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads(current):
            reached.append((instance, pin))
            if instance == "PIN":
                continue
            pins = netlist.pins(instance)
            if "CLK" not in pins and sum(kind == "INPUT" for kind in pins.values()) == 1:
                pending.extend(netlist.net_of.get((instance, name)) for name, kind in pins.items() if kind == "OUTPUT")
    return reached


def trace_chain(netlist, index):
    """Scan flops from scan_in[index] to scan_out[index]."""
    flops = []
    port = netlist.layout.pins.get(f"scan_in[{index}]")
    net = port.net if port else None
    seen = set()
    while net and net not in seen:
        seen.add(net)
        loads = forward(netlist, net)
        if ("PIN", f"scan_out[{index}]") in loads:
            return flops, True
        following = [instance for instance, pin in loads if pin == "SI"]
        if len(following) != 1:
            return flops, False
        flops.append(following[0])
        net = netlist.net_of.get((following[0], "QN"))
    return flops, False


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--floorplan-def", required=True, help="the same design before placement")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lane-def", help="the placed lane, whose longest chain bounds the top's own chains")
    arguments = parser.parse_args()

    layout = read_def(arguments.def_file)
    lef = read_lef(arguments.lef)
    settings = read_settings(arguments.settings)
    limits = tomllib.load(open(arguments.limits, "rb"))
    design = settings.get("design", "")
    if design not in TARGETS:
        print(f"FAIL design: no targets for '{design}'")
        return 1
    target = TARGETS[design]
    report = Report()
    x0, y0, x1, y1 = layout.die

    unknown = sorted({component.master for component in layout.components.values() if component.master not in lef.macros})
    report.item("views", not unknown, "LEF for every master" if not unknown else f"no LEF for {', '.join(unknown[:5])}")
    if unknown:
        return 1

    macros = {name: component for name, component in layout.components.items()
              if lef.macros[component.master].cell_class.startswith("BLOCK")}
    cells = {name: component for name, component in layout.components.items()
             if lef.macros[component.master].cell_class.startswith("CORE")
             and lef.macros[component.master].cell_class not in PHYSICAL_CLASSES}

    # utilization of the rows left free: the starting figure from the floorplan is held to the target,
    # the placed one, with the buffers that placement and repair added, is shown beside it
    def utilization_of(floorplan):
        row_area = 0.0
        for site, x, y, count_x, count_y, step in floorplan.rows:
            width, height = lef.sites[site]
            box = (x, y, x + count_x * width, y + count_y * height)
            row_area += (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, blockage) for blockage in floorplan.placement_blockages)
        cell_area = sum(lef.macros[component.master].width * lef.macros[component.master].height
                        for component in floorplan.components.values()
                        if lef.macros[component.master].cell_class.startswith("CORE")
                        and lef.macros[component.master].cell_class not in PHYSICAL_CLASSES)
        return cell_area, row_area, cell_area / row_area if row_area else 0.0

    start = read_def(arguments.floorplan_def)
    cell_area, row_area, utilization = utilization_of(start)
    low, high = target["utilization"] - target["tolerance"], target["utilization"] + target["tolerance"]
    report.item("starting utilization", low <= utilization <= high and start.die == layout.die,
                f"{cell_area:.1f} um2 of cells over {row_area:.1f} um2 of rows = {utilization:.3f}, target {low:.2f} to {high:.2f}"
                + ("" if start.die == layout.die else ", floorplan and placed die differ"))
    cell_area, row_area, utilization = utilization_of(layout)
    print(f"NOTE placed utilization: {cell_area:.1f} um2 of cells over {row_area:.1f} um2 of rows = {utilization:.3f}")
    report.item("utilization setting", abs(float(settings["utilization"]) - target["utilization"]) < 1e-6,
                f"settings {settings['utilization']}, target {target['utilization']}")

    # a lane is as wide as the row of eight lanes with their channels allows
    if "row_lanes" in target:
        count = target["row_lanes"]
        width_max = (target["row_length_max"] - (count - 1) * target["lane_channel_min"]) / count
        report.item("lane outline", x1 - x0 <= width_max + 1e-6,
                    f"{x1 - x0:.3f} x {y1 - y0:.3f} um, at most {width_max:.3f} um wide for {count} lanes in "
                    f"{target['row_length_max']} um")

    unplaced = [name for name, component in layout.components.items() if component.status not in ("PLACED", "FIXED", "COVER")]
    report.item("placed", not unplaced, f"{len(layout.components)} instances" + (f", unplaced: {unplaced[:5]}" if unplaced else ""))

    # macros: orientation, keep-outs, lane channels
    halo = float(settings.get("macro_halo", 0.0))
    if macros:
        report.item("keep-out setting", halo >= MIN_HALO, f"macro halo {halo} um, at least {MIN_HALO} um")
    for name, component in sorted(macros.items()):
        report.item(f"orientation {name}", component.orient in ALLOWED_ORIENTATIONS,
                    f"{component.orient} ({ALLOWED_ORIENTATIONS.get(component.orient, 'turned by 90 degrees')})")
        box = component_box(component, lef.macros[component.master])
        inside = box[0] >= x0 and box[1] >= y0 and box[2] <= x1 and box[3] <= y1
        keep_out = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [cell for cell, placed in cells.items()
                     if overlap(keep_out, component_box(placed, lef.macros[placed.master])) > 1e-6]
        report.item(f"keep-out {name}", inside and not intruders,
                    f"inside the die, {len(intruders)} cells within {halo} um" + (f" such as {intruders[0]}" if intruders else ""))
    for setting in ("sram_orientations",):
        if setting in settings:
            turned = [value for value in tcl_list(settings[setting]) if value not in ALLOWED_ORIENTATIONS.values()]
            report.item(setting, not turned, f"{settings[setting]}")

    # the row of lanes along the south edge bounds the crossbar wires; the strip above spans it
    lanes = []
    slices = []
    if "lane_master" in target:
        lanes = sorted((component for component in macros.values() if component.master == target["lane_master"]),
                       key=lambda component: component.x)
        width = lef.macros[target["lane_master"]].width
        height = lef.macros[target["lane_master"]].height
        gaps = [right.x - (left.x + width) for left, right in zip(lanes, lanes[1:])]
        in_row = len({round(lane.y, 3) for lane in lanes}) == 1
        low, high = target["lane_channel_min"], target["lane_channel_max"]
        report.item("lane channels", bool(lanes) and in_row and all(low <= gap <= high for gap in gaps),
                    f"{len(lanes)} lanes in one row: {in_row}, channels {', '.join(f'{gap:.3f}' for gap in gaps)} um, "
                    f"{low} to {high} um")
        if lanes:
            row_x0, row_x1 = lanes[0].x, lanes[-1].x + width
            row_top = max(lane.y for lane in lanes) + height
            south = all(lane.y - y0 <= MAX_SOUTH_MARGIN for lane in lanes)
            report.item("row length", row_x1 - row_x0 <= target["row_length_max"] and south,
                        f"{row_x1 - row_x0:.3f} um from x {row_x0:.3f}, at most {target['row_length_max']} um, "
                        f"{'along' if south else 'away from'} the south edge")
            margins = (row_x0 - x0, x1 - row_x1)
            report.item("strip", all(0.0 <= margin <= MAX_EDGE_MARGIN for margin in margins) and row_top < y1,
                        f"{x1 - x0:.3f} x {y1 - row_top:.3f} um above the row, side margins "
                        f"{margins[0]:.3f} and {margins[1]:.3f} um, at most {MAX_EDGE_MARGIN} um")
            srams = {index_of(name, target["sram_index"]): component for name, component in macros.items()
                     if component.master == target["sram_master"]}
            slice_width = (row_x1 - row_x0) / max(len(srams), 1)
            slices = [(row_x0 + index * slice_width, row_x0 + (index + 1) * slice_width) for index in range(len(srams))]
            for index, component in sorted(srams.items()):
                box = component_box(component, lef.macros[component.master])
                in_slice = index < len(slices) and slices[index][0] <= box[0] and box[2] <= slices[index][1]
                north = (box[1] + box[3]) / 2 > (row_top + y1) / 2
                report.item(f"slice {index}", in_slice and north,
                            f"{component.name} at x {box[0]:.3f} to {box[2]:.3f} um, "
                            f"{'inside' if in_slice else 'outside'} its slice, "
                            f"{'in the north half' if north else 'in the south half'} of the strip")

    # pin sides
    def side(pin):
        distances = {"west": pin.x - x0, "east": x1 - pin.x, "south": pin.y - y0, "north": y1 - pin.y}
        return min(distances, key=distances.get)

    signal_pins = {name: pin for name, pin in layout.pins.items() if pin.use not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        if not pin.placed:
            misplaced.append(f"{name} not placed")
            continue
        where = side(pin)
        if design == "olomao_lane":
            wanted = "south" if matches(name, target["south"]) else "north"
            if where != wanted:
                misplaced.append(f"{name} on {where}, not {wanted}")
            continue
        lane_match = re.match(r"rx(\d+)_", name)
        destination_match = re.match(r"dst(\d+)_", name)
        if lane_match:
            index = int(lane_match.group(1))
            lane = next((macros[lane] for lane in macros if re.search(rf"u_lane{index}\b", lane)), None)
            below = lane is not None and lane.x <= pin.x <= lane.x + lef.macros[lane.master].width
            if where != "south" or not below:
                misplaced.append(f"{name} on {where}, {'below' if below else 'not below'} lane {index}")
        elif destination_match:
            index = int(destination_match.group(1))
            above = index < len(slices) and slices[index][0] <= pin.x <= slices[index][1]
            if where != "north" or not above:
                misplaced.append(f"{name} on {where}, {'above' if above else 'not above'} slice {index}")
        elif name == "core_clk":
            if where != "north" or abs(pin.x - (x0 + x1) / 2) > 0.05 * (x1 - x0):
                misplaced.append(f"core_clk at x {pin.x:.3f} on {where}, not north centre")
        elif matches(name, target["west"]):
            if where != "west":
                misplaced.append(f"{name} on {where}, not west")
        else:
            misplaced.append(f"{name} has no side")
    report.item("pin sides", not misplaced, f"{len(signal_pins)} pins" + (f", {len(misplaced)} misplaced: " + "; ".join(misplaced[:6]) if misplaced else ""))

    # scan chains
    netlist = Netlist(layout, lef)
    roots = {}
    for domain, (kind, name) in target["roots"].items():
        if kind == "port":
            nets = [layout.pins[name].net] if name in layout.pins else []
        elif kind == "lane_pin":
            nets = [netlist.net_of[(lane.name, name)] for lane in lanes if (lane.name, name) in netlist.net_of]
        else:
            # the lanes' pins hang on one clock gate, and the domain's root is the net at its clock input
            drivers = sorted({(gate_above(netlist, netlist.net_of.get((lane.name, name))) or ("nothing",))[0] for lane in lanes})
            gate = drivers[0] if len(drivers) == 1 else None
            nets = []
            if lanes and gate and gate not in ("PIN", "nothing") and fnmatch.fnmatchcase(gate, target["lane_cfg_gate"]):
                nets = [netlist.net_of[(gate, "CLK")]] if (gate, "CLK") in netlist.net_of else []
            report.item(f"lane {domain} gate", bool(nets),
                        f"{len(lanes)} lanes' {name} pins behind {gate}, root net {nets[0]}" if nets else
                        f"lanes' {name} pins driven by {', '.join(drivers[:4]) or 'nothing'}, not by one clock gate {target['lane_cfg_gate']}")
        for net in nets:
            roots[net] = domain
        report.item(f"clock root {domain}", bool(nets), f"{kind} {name}: {len(nets)} nets")
    chained = set()
    settings_chains = {int(index): domain for domain, _, indices in settings_pairs(settings.get("scan_chains", ""), 3)
                       for index in tcl_list(indices)}
    report.item("scan chain settings", settings_chains == target["chains"],
                f"settings {settings_chains}, target {target['chains']}")
    lengths = {}
    for index, domain in sorted(target["chains"].items()):
        flops, closed = trace_chain(netlist, index)
        lengths[index] = len(flops)
        chained.update(flops)
        domains = {}
        for flop in flops:
            for found in clock_domain(netlist, flop, roots) or {"none"}:
                domains[found] = domains.get(found, 0) + 1
        last = flops[-1] if flops else ""
        synchronizer_end = fnmatch.fnmatchcase(last, SYNCHRONIZER_FIRST_STAGE)
        passed = closed and bool(flops) and set(domains) == {domain} and not synchronizer_end
        report.item(f"scan chain {index}", passed,
                    f"{len(flops)} flops, {'reaches' if closed else 'does not reach'} scan_out[{index}], domains "
                    f"{dict(sorted(domains.items()))}, wanted {domain}, ends on {last or 'nothing'}"
                    + (" (a synchronizer's first stage)" if synchronizer_end else ""))
    scan_flops = {name for name, component in cells.items() if component.master.startswith("SDFH")}
    report.item("scan flops chained", scan_flops == chained,
                f"{len(chained & scan_flops)} of {len(scan_flops)} scan flops on {len(target['chains'])} chains"
                + (f", left out: {sorted(scan_flops - chained)[:3]}" if scan_flops - chained else ""))

    # the lane's longest chain sets the shift time, and no chain of the top may be longer
    if "lane_master" in target:
        if not arguments.lane_def:
            report.item("scan chain length", False, "no placed lane given (--lane-def)")
        else:
            lane_netlist = Netlist(read_def(arguments.lane_def), lef)
            lane_lengths = [len(trace_chain(lane_netlist, index)[0]) for index in sorted(TARGETS["olomao_lane"]["chains"])]
            longest_index = max(lengths, key=lengths.get)
            report.item("scan chain length", max(lane_lengths) > 0 and lengths[longest_index] <= max(lane_lengths),
                        f"longest top chain {longest_index} of {lengths[longest_index]} flops, lane chains of "
                        f"{', '.join(str(length) for length in lane_lengths)} flops")

    if lanes:
        wrong = []
        for lane in lanes:
            index = int(re.search(r"u_lane(\d+)", lane.name).group(1))
            for chain in range(target["lane_chains"]):
                scan_in = layout.pins.get(f"scan_in[{3 * index + chain}]")
                if scan_in is None or (lane.name, f"scan_in[{chain}]") not in forward(netlist, scan_in.net):
                    wrong.append(f"scan_in[{3 * index + chain}] to {lane.name}")
                lane_out = netlist.net_of.get((lane.name, f"scan_out[{chain}]"))
                if ("PIN", f"scan_out[{3 * index + chain}]") not in forward(netlist, lane_out):
                    wrong.append(f"{lane.name} to scan_out[{3 * index + chain}]")
        report.item("lane scan ports", not wrong, f"{len(lanes) * target['lane_chains']} chains through the lanes" + (f", not joined: {wrong[:4]}" if wrong else ""))

    # routing layers
    top_layer = limits["routing"]["top_layer"]
    order = {layer: position for position, layer in enumerate(lef.layers)}
    allowed = {layer for layer in lef.layers if order[layer] <= order[top_layer]}
    for setting in ("routing_layers", "clock_routing_layers"):
        bottom, top = settings[setting].split("-")
        report.item(setting, top in allowed and bottom in allowed, f"{settings[setting]}, top layer {top_layer}")
    pin_layers = {layer for pin in signal_pins.values() for layer in pin.layers}
    wire_layers = {layer for name, layers in layout.net_layers.items() for layer in layers}
    report.item("pin and wire layers", pin_layers <= allowed and wire_layers <= allowed,
                f"pins on {' '.join(sorted(pin_layers))}, wires on {' '.join(sorted(wire_layers)) or 'none'}, top layer {top_layer}")

    print(f"{design}: {'floorplan targets met' if report.failures == 0 else f'{report.failures} items missed'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
