import re

from layout_files import matches, tcl_list


def read_facts(path):
    facts = {"ports": {}, "tracks": {}, "macros": [], "macro_pins": {}, "port_macro_pins": {}}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("die", "core"):
            facts[kind] = tuple(float(value) for value in words[1:5])
        elif kind == "tracks":
            facts["tracks"][words[1]] = (words[1], float(words[3]), float(words[4]))
        elif kind == "port":
            facts["ports"][words[1]] = words[2]
        elif kind == "macro":
            facts["macros"].append({
                "name": words[1], "master": words[2], "width": float(words[3]), "height": float(words[4]),
                "status": words[5], "x": float(words[6]), "y": float(words[7]), "orient": words[8]})
        elif kind == "port_macro_pin":
            facts["port_macro_pins"][words[1]] = (words[2], words[3])
        elif kind == "macro_pin":
            shape = (words[3], *(float(value) for value in words[4:8]))
            facts["macro_pins"].setdefault(words[1], {}).setdefault(words[2], []).append(shape)
    return facts


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group_ports(names, group_pairs):
    groups = []
    left = list(names)
    for group, patterns in group_pairs:
        patterns = tcl_list(patterns)
        members = [name for name in left if matches(name, patterns)]
        members.sort(key=lambda name: (next(index for index, pattern in enumerate(patterns) if matches(name, [pattern])),
                                       *bit_order(name)))
        left = [name for name in left if name not in members]
        if members:
            groups.append((group, members))
    if left:
        raise SystemExit(f"pins: no group for {', '.join(left[:8])}")
    return groups


def spread(groups, layer_tracks, low, high, min_tracks, margin=0.5):
    """Pins of each group side by side, one empty slot between groups, centred on [low, high].

    The first layer takes every pin while its tracks allow; otherwise the pins alternate between the layers."""
    slots = sum(len(members) for _, members in groups) + len(groups) - 1
    for used in range(1, len(layer_tracks) + 1):
        layers = layer_tracks[:used]
        pitch = max(step for _, _, step in layers) * min_tracks / used
        if slots * pitch <= high - low - 2 * margin:
            break
    else:
        raise SystemExit(f"pins: {slots} slots do not fit in {high - low:.3f} um on {used} layers")
    start = (low + high) / 2 - (slots - 1) * pitch / 2
    positions = []
    slot = 0
    for _, members in groups:
        for name in members:
            layer, origin, step = layers[slot % used]
            x = origin + round((start + slot * pitch - origin) / step) * step
            positions.append((name, layer, x))
            slot += 1
        slot += 1
    return positions
