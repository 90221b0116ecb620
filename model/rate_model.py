import argparse
import math
import multiprocessing
import random
import sys

CORE_PERIOD_PS = 941.176
RX_PERIOD_PS = 2495.01
WORDS_PER_FRAME = 10
SLOTS_PER_FRAME = 9
CROSSING_CYCLES = WORDS_PER_FRAME * RX_PERIOD_PS / CORE_PERIOD_PS
LANES = 8
DESTINATIONS = 6
FIFO_DEPTH = 16
SLOTS_PER_QUARTER = 32

# rx pipeline: input register at the word's edge, FIFO write two rx edges later (three for the marker)
SEGMENT_WRITE_EDGES = 2
MARKER_WRITE_EDGES = 3

# core side: write pointer synchronizer, then read, table, assign and output registers
SYNC_CYCLES = 3
PIPELINE_STAGES = 4

# the writer sees the read pointer through its own synchronizer, about two rx cycles late
READ_POINTER_LAG_CYCLES = 6

WARMUP_CROSSINGS = 8
TAIL_CROSSINGS = 6

DESTINATION_WEIGHTS = {
    "uniform": [1, 1, 1, 1, 1, 1],
    "skewed": [3, 2, 2, 2, 2, 1],
    "single": [1, 0, 0, 0, 0, 0],
}

SEEDS = [11, 23, 37, 41, 53, 67, 79, 97]


def lane_phases(rng, skew, lane0_earliest):
    span = skew * CORE_PERIOD_PS
    phases = [rng.uniform(0.0, span) for _ in range(LANES)]
    order = list(range(LANES))
    rng.shuffle(order)
    if lane0_earliest:
        order.remove(0)
        order.insert(0, 0)
    phases[order[0]] = 0.0
    phases[order[-1]] = span
    offset = rng.uniform(0.0, RX_PERIOD_PS)
    return [offset + phase for phase in phases]


def draw_mask(rng, weights, multicast):
    first = rng.choices(range(DESTINATIONS), weights)[0]
    mask = 1 << first
    if rng.random() < multicast:
        neighbor = (first + rng.choice((1, -1))) % DESTINATIONS
        mask |= 1 << neighbor
    return mask


def lane_writes(rng, phase, crossings, weights, multicast, occupied):
    writes = []
    for crossing in range(crossings):
        for slot in occupied:
            word = WORDS_PER_FRAME * crossing + 1 + slot
            time = phase + (word + SEGMENT_WRITE_EDGES) * RX_PERIOD_PS
            mask = draw_mask(rng, weights, multicast)
            writes.append((int(time // CORE_PERIOD_PS), (crossing, False, mask)))
        word = WORDS_PER_FRAME * crossing + WORDS_PER_FRAME - 1
        time = phase + (word + MARKER_WRITE_EDGES) * RX_PERIOD_PS
        writes.append((int(time // CORE_PERIOD_PS), (crossing, True, 0)))
    return writes


def strobe_cycles(first_strobe, count):
    return [first_strobe + int(math.floor((k - 1) * CROSSING_CYCLES + 0.5)) for k in range(count + 100)]


def simulate(config):
    depth = config["depth"]
    shared = config["shared"]
    skew = config["skew"]
    deadline = config["deadline"]
    crossings = config["crossings"]
    seed = config["seed"]
    dead_lane = config.get("dead_lane")
    rng = random.Random(seed * 7919 + int(skew * 101) + depth)
    weights = DESTINATION_WEIGHTS[config["destinations"]]

    phases = lane_phases(rng, skew, config.get("lane0_earliest", False))
    occupied = config.get("occupied", range(SLOTS_PER_FRAME))
    writes = [lane_writes(rng, phases[lane], crossings, weights, config["multicast"], occupied) for lane in range(LANES)]

    # latency case: segments from the latest lane only, the others send header-only frames
    if config.get("lone"):
        latest = max(range(LANES), key=lambda lane: phases[lane])
        for lane in range(LANES):
            if lane != latest:
                writes[lane] = [write for write in writes[lane] if write[1][1]]
    if dead_lane is not None:
        writes[dead_lane] = []
    enabled = [True] * LANES

    # strobe placed so that lane 0's marker of frame 0 reaches its port in the last cycle of crossing 0,
    # or at a random phase of the crossing
    lane0_marker_cycle = int(((phases[0] + (WORDS_PER_FRAME - 1 + MARKER_WRITE_EDGES) * RX_PERIOD_PS)) // CORE_PERIOD_PS)
    lane0_marker_cycle += SYNC_CYCLES + PIPELINE_STAGES
    late = 1 if config.get("strobe_worst", True) else 1 + rng.randrange(0, 27)
    strobes = strobe_cycles(lane0_marker_cycle + late, crossings)
    strobes[0] = strobes[1] - int(round(CROSSING_CYCLES))

    def deadline_cycle(frame):
        own = strobes[frame + 1] + deadline
        return min(own, strobes[frame + 2])

    # per-lane state
    write_index = [0] * LANES
    fifo = [[] for _ in range(LANES)]
    fifo_head = [0] * LANES
    fifo_written = [0] * LANES
    fifo_read_history = [[0] for _ in range(LANES)]
    stages = [[None] * PIPELINE_STAGES for _ in range(LANES)]
    port = [[] for _ in range(LANES)]
    port_base = [0] * LANES
    pointer = [[0] * DESTINATIONS for _ in range(LANES)]
    remaining = [None] * LANES

    # per-destination state
    open_frame = [0] * DESTINATIONS
    ended = [[False] * LANES for _ in range(DESTINATIONS)]
    slot_count = [0] * DESTINATIONS
    last_grant = [LANES - 1] * DESTINATIONS
    next_deadline = [deadline_cycle(0)] * DESTINATIONS

    # results
    measured = range(WARMUP_CROSSINGS, crossings - TAIL_CROSSINGS)
    sent = 0
    kept = 0
    lost_close = 0
    lost_slots = 0
    lost_fifo = 0
    deadline_closes = 0
    max_port = 0
    stall_cycles = 0
    lane_cycles = 0
    max_fifo = 0
    max_close_after_strobe = -99
    max_close_after_lane0 = -99
    max_latency = 0
    latency_sum = 0
    latency_count = 0
    marker_arrival = {}

    latest_phase = max(phases[lane] for lane in range(LANES) if lane != dead_lane)
    last_cycle = strobes[crossings] + 80

    for lane in range(LANES):
        for _, (frame, marker, mask) in writes[lane]:
            if not marker and frame in measured:
                sent += bin(mask).count("1")

    for cycle in range(last_cycle):
        # destinations read the lane ports
        for destination in range(DESTINATIONS):
            frame = open_frame[destination]
            bit = 1 << destination
            requests = []
            lane_ended = ended[destination]
            for lane in range(LANES):
                queue = port[lane]
                if shared:
                    if not queue:
                        continue
                    rest = remaining[lane]
                    if not rest & bit:
                        continue
                    tag, marker, mask = queue[0]
                    if tag > frame:
                        continue
                    if marker:
                        if tag == frame:
                            lane_ended[lane] = True
                        remaining[lane] = rest & ~bit
                    elif tag == frame:
                        requests.append(lane)
                    else:
                        remaining[lane] = rest & ~bit
                        if tag in measured:
                            lost_close += 1
                    continue
                index = pointer[lane][destination] - port_base[lane]
                if index >= len(queue):
                    continue
                tag, marker, mask = queue[index]
                if marker:
                    if tag > frame:
                        continue
                    if tag == frame:
                        lane_ended[lane] = True
                    pointer[lane][destination] += 1
                elif not mask & bit:
                    pointer[lane][destination] += 1
                elif tag == frame:
                    requests.append(lane)
                elif tag < frame:
                    pointer[lane][destination] += 1
                    if tag in measured:
                        lost_close += 1

            # round robin grant
            if requests:
                start = last_grant[destination]
                granted = min(requests, key=lambda lane: (lane - start - 1) % LANES)
                last_grant[destination] = granted
                if shared:
                    remaining[granted] &= ~bit
                else:
                    pointer[granted][destination] += 1
                if slot_count[destination] < SLOTS_PER_QUARTER:
                    slot_count[destination] += 1
                    if frame in measured:
                        kept += 1
                elif frame in measured:
                    lost_slots += 1

            # close
            all_ended = all(lane_ended[lane] for lane in range(LANES) if enabled[lane])
            if all_ended or cycle >= next_deadline[destination]:
                if frame in measured:
                    if not all_ended:
                        deadline_closes += 1
                    max_close_after_strobe = max(max_close_after_strobe, cycle - strobes[frame + 1])
                    lane0 = marker_arrival.get((0, frame))
                    if lane0 is not None:
                        max_close_after_lane0 = max(max_close_after_lane0, cycle - lane0)
                    last_word = (latest_phase + (WORDS_PER_FRAME * frame + WORDS_PER_FRAME - 1) * RX_PERIOD_PS) / CORE_PERIOD_PS
                    latency = cycle - last_word
                    max_latency = max(max_latency, latency)
                    latency_sum += latency
                    latency_count += 1
                open_frame[destination] = frame + 1
                ended[destination] = [False] * LANES
                slot_count[destination] = 0
                next_deadline[destination] = deadline_cycle(frame + 1)

        for lane in range(LANES):
            queue = port[lane]

            # free entries that every destination has passed
            ready = len(queue) < depth
            if shared:
                if queue and remaining[lane] == 0:
                    queue.pop(0)
                    port_base[lane] += 1
                    remaining[lane] = None
            else:
                head = min(pointer[lane])
                while port_base[lane] < head:
                    queue.pop(0)
                    port_base[lane] += 1

            # copy channel transfer and pipeline advance
            stage = stages[lane]
            accept = stage[-1] is None or ready
            if stage[-1] is not None and not ready and cycle >= strobes[WARMUP_CROSSINGS]:
                stall_cycles += 1
            if stage[-1] is not None and ready:
                tag, marker, mask = stage[-1]
                queue.append(stage[-1])
                if marker:
                    marker_arrival[(lane, tag)] = cycle + 1
            for position in range(PIPELINE_STAGES - 1, 0, -1):
                if accept:
                    stage[position] = stage[position - 1]
                    accept = True
                else:
                    accept = stage[position - 1] is None
            entries = fifo[lane]
            if accept:
                stage[0] = None
                head = fifo_head[lane]
                if head < len(entries) and entries[head][0] <= cycle:
                    stage[0] = entries[head][1]
                    fifo_head[lane] = head + 1
            if shared and remaining[lane] is None and queue:
                tag, marker, mask = queue[0]
                remaining[lane] = (1 << DESTINATIONS) - 1 if marker else mask
            max_port = max(max_port, len(queue))
            lane_cycles += 1

            # FIFO write, with the writer's delayed view of the read pointer
            history = fifo_read_history[lane]
            history.append(fifo_head[lane])
            seen = history[max(0, len(history) - 1 - READ_POINTER_LAG_CYCLES)]
            lane_writes_list = writes[lane]
            index = write_index[lane]
            while index < len(lane_writes_list) and lane_writes_list[index][0] == cycle:
                item = lane_writes_list[index][1]
                free = FIFO_DEPTH - (fifo_written[lane] - seen)
                if free >= (1 if item[1] else 2):
                    entries.append((cycle + SYNC_CYCLES - 1, item))
                    fifo_written[lane] += 1
                elif not item[1] and item[0] in measured:
                    lost_fifo += bin(item[2]).count("1")
                index += 1
            write_index[lane] = index
            max_fifo = max(max_fifo, fifo_written[lane] - fifo_head[lane])

    spreads = []
    for frame in measured:
        arrivals = [marker_arrival[(lane, frame)] for lane in range(LANES) if (lane, frame) in marker_arrival]
        if arrivals:
            spreads.append(max(arrivals) - min(arrivals))
    return {
        "sent": sent,
        "kept": kept,
        "lost_close": lost_close,
        "lost_slots": lost_slots,
        "lost_fifo": lost_fifo,
        "deadline_closes": deadline_closes,
        "max_port": max_port,
        "stall_pct": 100.0 * stall_cycles / lane_cycles,
        "max_fifo": max_fifo,
        "max_spread": max(spreads) if spreads else 0,
        "max_close_after_strobe": max_close_after_strobe,
        "max_close_after_lane0": max_close_after_lane0,
        "max_latency": max_latency,
        "mean_latency": latency_sum / max(1, latency_count),
    }


def combine(results):
    total = {}
    for key in ("sent", "kept", "lost_close", "lost_slots", "lost_fifo", "deadline_closes"):
        total[key] = sum(result[key] for result in results)
    for key in ("max_port", "max_fifo", "max_spread", "max_close_after_strobe", "max_close_after_lane0", "max_latency"):
        total[key] = max(result[key] for result in results)
    total["stall_pct"] = sum(result["stall_pct"] for result in results) / len(results)
    total["mean_latency"] = sum(result["mean_latency"] for result in results) / len(results)
    total["lost"] = total["lost_close"] + total["lost_slots"] + total["lost_fifo"]
    return total


def run_point(pool, base, seeds):
    configs = [dict(base, seed=seed) for seed in seeds]
    return combine(pool.map(simulate, configs))


def loss_text(total):
    return "%d of %d" % (total["lost"], total["sent"])


LOADS = [("uniform", 0.1), ("uniform", 0.3), ("skewed", 0.1), ("skewed", 0.3)]


def load_name(load):
    return "%s %d%%" % (load[0], round(load[1] * 100))


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))), rule]
    for row in rows:
        lines.append(" ".join(str(row[column]).ljust(widths[column]) for column in range(len(header))))
    lines.append(rule)
    print("\n".join(lines) + "\n", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", type=int, default=400)
    parser.add_argument("--seeds", type=int, default=len(SEEDS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--depth", type=int, default=8)
    parser.add_argument("--skew", type=int, default=12)
    parser.add_argument("--deadline", type=int, default=24)
    arguments = parser.parse_args()
    seeds = SEEDS[:arguments.seeds]
    base = dict(crossings=arguments.crossings, lane0_earliest=True, strobe_worst=True)
    failures = []

    with multiprocessing.Pool(arguments.jobs) as pool:
        # skew against close time, deadline out of the way
        rows = []
        for skew in (0, 4, 8, 12, 16, 20, 24):
            for load in (LOADS[1], LOADS[3]):
                total = run_point(pool, dict(base, depth=arguments.depth, shared=False, skew=skew, deadline=63,
                                             destinations=load[0], multicast=load[1]), seeds)
                rows.append([skew, load_name(load), total["max_spread"], total["max_close_after_lane0"],
                             total["max_close_after_strobe"], total["max_port"], total["max_fifo"],
                             total["lost_close"] + total["lost_fifo"]])
        table("Skew against close time (depth %d, deadline at the strobe of B+2)" % arguments.depth,
              ["skew", "load", "marker spread", "close after lane 0 marker", "close after strobe B+1",
               "port max", "FIFO max", "lost"], rows)

        # depth and read scheme at the accepted skew and deadline
        rows = []
        for shared in (False, True):
            for depth in (2, 4, 6, 8, 12, 16):
                for load in LOADS:
                    total = run_point(pool, dict(base, depth=depth, shared=shared, skew=arguments.skew,
                                                 deadline=arguments.deadline, destinations=load[0],
                                                 multicast=load[1]), seeds)
                    rows.append(["shared head" if shared else "per destination", depth, load_name(load),
                                 total["lost_close"], total["lost_fifo"], total["lost_slots"], total["deadline_closes"],
                                 "%.2f" % total["stall_pct"], total["max_fifo"], total["max_close_after_strobe"],
                                 total["sent"]])
                    if not shared and depth == arguments.depth and total["lost_close"] + total["lost_fifo"]:
                        failures.append("loss at the chosen depth, %s" % load_name(load))
        table("Depth and read scheme (skew %d, deadline %d)" % (arguments.skew, arguments.deadline),
              ["read scheme", "depth", "load", "lost at close", "FIFO drops", "over 32", "deadline closes",
               "stall %", "FIFO max", "close after strobe B+1", "copies"], rows)

        # deadline phase, full load and one silent lane
        rows = []
        for deadline in range(arguments.deadline - 8, 27, 2):
            for dead_lane in (None, 7):
                for load in (LOADS[1], LOADS[3]):
                    total = run_point(pool, dict(base, depth=arguments.depth, shared=False, skew=arguments.skew,
                                                 deadline=deadline, destinations=load[0], multicast=load[1],
                                                 dead_lane=dead_lane), seeds)
                    rows.append([deadline, "lane 7 silent" if dead_lane is not None else "all lanes", load_name(load),
                                 total["lost_close"], total["lost_fifo"], total["deadline_closes"],
                                 total["max_port"], total["max_fifo"]])
                    if deadline == arguments.deadline and dead_lane is None and total["lost_close"] + total["lost_fifo"]:
                        failures.append("loss at the chosen deadline, %s" % load_name(load))
        table("Deadline phase (depth %d, skew %d)" % (arguments.depth, arguments.skew),
              ["deadline", "lanes", "load", "lost at close", "FIFO drops", "deadline closes", "port max", "FIFO max"],
              rows)

        # strobe at a random phase and latency
        rows = []
        for name, extra in (("full load, random strobe phase", dict(strobe_worst=False, lane0_earliest=False)),
                            ("full load, worst strobe phase", {}),
                            ("lone segment in slot 8", dict(lone=True, occupied=[8], multicast=0.0,
                                                            destinations="single"))):
            config = dict(base, depth=arguments.depth, shared=False, skew=arguments.skew,
                          deadline=arguments.deadline, destinations="uniform", multicast=0.3)
            config.update(extra)
            total = run_point(pool, config, seeds)
            rows.append([name, "%.1f" % total["mean_latency"], "%.1f" % total["max_latency"],
                         total["lost_close"] + total["lost_fifo"], total["deadline_closes"]])
        table("Close latency in core cycles after the last word at the latest lane (depth %d, skew %d, deadline %d)"
              % (arguments.depth, arguments.skew, arguments.deadline),
              ["case", "mean", "max", "lost", "deadline closes"], rows)

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
