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
SORTER_DEPTH = 8

# a lane port that holds a whole lane frame, nine copies and the marker
WHOLE_FRAME_DEPTH = SLOTS_PER_FRAME + 1

# a frame that offers a destination at most this many copies must lose none of them, where a destination
# takes about 23.5 a crossing and can borrow from lighter frames before and after
LIGHT_FRAME_COPIES = 24

# the hot spot's destinations: slots 0 to 7 of every lane go to H, slot 8 to L
HOT = 0
COLD = 1

# rx pipeline: input register at the word's edge, FIFO write two rx edges later (three for the marker)
SEGMENT_WRITE_EDGES = 2
MARKER_WRITE_EDGES = 3

# core side: write pointer synchronizer, then read, table, assign and output registers
SYNC_CYCLES = 3
PIPELINE_STAGES = 4

# the writer sees the read pointer through its own synchronizer, about two rx cycles late
READ_POINTER_LAG_CYCLES = 6

# lane port: an item written in cycle t is judged in t + 1 and acted on from t + 2, and after a close decided
# in cycle c the destination's pointers hold in c + 1, judge again in c + 2 and act from c + 3
ACTION_CYCLES = 2
CLOSE_CYCLES = 3

WARMUP_CROSSINGS = 8
TAIL_CROSSINGS = 6

DESTINATION_WEIGHTS = {
    "uniform": [1, 1, 1, 1, 1, 1],
    "skewed": [3, 2, 2, 2, 2, 1],
    "single": [1, 0, 0, 0, 0, 0],
}

SEEDS = [11, 23, 37, 41, 53, 67, 79, 97]

# losses in the port under the uniform loads are rare near the chosen depth, so one load runs on more seeds
RARE_LOSS_SEEDS = SEEDS + list(range(101, 125))
RARE_LOSS_LOAD = "uniform 30%"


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


LOADS = {
    "uniform 10%": dict(kind="weights", weights="uniform", multicast=0.1),
    "uniform 30%": dict(kind="weights", weights="uniform", multicast=0.3),
    "skewed 10%": dict(kind="weights", weights="skewed", multicast=0.1),
    "skewed 30%": dict(kind="weights", weights="skewed", multicast=0.3),
    "two destinations, 20": dict(kind="pairs", copies=20),
    "two destinations, 24": dict(kind="pairs", copies=24),
    "all six": dict(kind="all"),
    "hot spot": dict(kind="hot"),
}

# the latency case's single destination, outside the sweeps
LATENCY_LOAD = dict(kind="weights", weights="single", multicast=0.0)


def crossing_masks(rng, load):
    count = LANES * SLOTS_PER_FRAME
    kind = load["kind"]
    if kind == "pairs":
        # every destination first for half its copies and neighbor for the other half, the rest of the
        # slots empty
        segments = load["copies"] * DESTINATIONS // 2
        firsts = [index % DESTINATIONS for index in range(segments)] + [None] * (count - segments)
        rng.shuffle(firsts)
        masks = [0 if first is None else (1 << first) | (1 << ((first + 1) % DESTINATIONS)) for first in firsts]
    elif kind == "all":
        masks = [(1 << DESTINATIONS) - 1] * count
    elif kind == "hot":
        masks = [1 << (COLD if slot == SLOTS_PER_FRAME - 1 else HOT) for _ in range(LANES)
                 for slot in range(SLOTS_PER_FRAME)]
    else:
        weights = DESTINATION_WEIGHTS[load["weights"]]
        masks = [draw_mask(rng, weights, load["multicast"]) for _ in range(count)]
    return [masks[lane * SLOTS_PER_FRAME:(lane + 1) * SLOTS_PER_FRAME] for lane in range(LANES)]


def lane_writes(phase, crossings, masks, occupied):
    writes = []
    for crossing in range(crossings):
        for slot in occupied:
            if not masks[crossing][slot]:
                continue
            word = WORDS_PER_FRAME * crossing + 1 + slot
            time = phase + (word + SEGMENT_WRITE_EDGES) * RX_PERIOD_PS
            writes.append((int(time // CORE_PERIOD_PS), (crossing, False, masks[crossing][slot])))
        word = WORDS_PER_FRAME * crossing + WORDS_PER_FRAME - 1
        time = phase + (word + MARKER_WRITE_EDGES) * RX_PERIOD_PS
        writes.append((int(time // CORE_PERIOD_PS), (crossing, True, 0)))
    return writes


def strobe_cycles(first_strobe, count):
    return [first_strobe + int(math.floor((k - 1) * CROSSING_CYCLES + 0.5)) for k in range(count + 100)]


def simulate(config):
    depth = config["depth"]
    rule = config["rule"]
    skew = config["skew"]
    deadline = config["deadline"]
    crossings = config["crossings"]
    seed = config["seed"]
    dead_lane = config.get("dead_lane")
    load = LOADS.get(config["load"], LATENCY_LOAD)

    # the phases and frames depend on the seed, skew and load only, so every port sees the same traffic
    rng = random.Random(seed * 7919 + int(skew * 101))
    phases = lane_phases(rng, skew, config.get("lane0_earliest", False))
    masks = [crossing_masks(rng, load) for _ in range(crossings)]
    occupied = config.get("occupied", range(SLOTS_PER_FRAME))
    writes = [lane_writes(phases[lane], crossings, [frame[lane] for frame in masks], occupied)
              for lane in range(LANES)]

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
    full = [False] * LANES
    dropping = [[False] * DESTINATIONS for _ in range(LANES)]

    # per-destination state
    open_frame = [0] * DESTINATIONS
    ended = [[False] * LANES for _ in range(DESTINATIONS)]
    slot_count = [0] * DESTINATIONS
    granted_from = [[0] * LANES for _ in range(DESTINATIONS)]
    last_grant = [LANES - 1] * DESTINATIONS
    next_deadline = [deadline_cycle(0)] * DESTINATIONS
    closed = [-CLOSE_CYCLES] * DESTINATIONS

    # results, in copies per destination and frame where a criterion needs them
    measured = range(WARMUP_CROSSINGS, crossings - TAIL_CROSSINGS)
    offered = [[0] * crossings for _ in range(DESTINATIONS)]
    lost = [[0] * crossings for _ in range(DESTINATIONS)]
    sent = [0] * DESTINATIONS
    kept = [0] * DESTINATIONS
    lost_close = [0] * DESTINATIONS
    lost_full = [0] * DESTINATIONS
    lost_slots = [0] * DESTINATIONS
    lost_fifo = [0] * DESTINATIONS
    missing_closes = [0] * DESTINATIONS
    short_frames = [0] * DESTINATIONS
    best_eight = [0] * DESTINATIONS
    frames = [0] * DESTINATIONS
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
            if not marker:
                for destination in range(DESTINATIONS):
                    if mask >> destination & 1:
                        offered[destination][frame] += 1
    for destination in range(DESTINATIONS):
        sent[destination] = sum(offered[destination][frame] for frame in measured)

    def lose(kind, destination, frame, count=1):
        lost[destination][frame] += count
        if frame in measured:
            kind[destination] += count

    for cycle in range(last_cycle):
        # the port is full or not at the start of the cycle, for copy_ready and the pass on full
        for lane in range(LANES):
            full[lane] = len(port[lane]) == depth

        # destinations read the lane ports
        for destination in range(DESTINATIONS):
            if cycle == closed[destination] + 1:
                continue
            frame = open_frame[destination]
            bit = 1 << destination
            requests = []
            lane_ended = ended[destination]
            reading = range(LANES) if cycle >= closed[destination] + CLOSE_CYCLES else ()
            for lane in reading:
                queue = port[lane]
                index = pointer[lane][destination] - port_base[lane]
                if index >= len(queue):
                    continue
                tag, marker, mask, due = queue[index]
                if cycle < due:
                    continue
                if marker:
                    if tag > frame:
                        continue
                    if tag == frame:
                        lane_ended[lane] = True
                    pointer[lane][destination] += 1
                    dropping[lane][destination] = False
                elif not mask & bit:
                    pointer[lane][destination] += 1
                elif tag == frame:
                    requests.append(lane)
                elif tag < frame:
                    pointer[lane][destination] += 1
                    lose(lost_close, destination, tag)

            # round robin grant, then under the rule "oldest" every other request at the oldest entry of a full
            # port passes, and under "frame" so does every later one of that lane frame until the lane's marker
            if requests:
                start = last_grant[destination]
                granted = min(requests, key=lambda lane: (lane - start - 1) % LANES)
                last_grant[destination] = granted
                pointer[granted][destination] += 1
                if slot_count[destination] < SLOTS_PER_QUARTER:
                    slot_count[destination] += 1
                    granted_from[destination][granted] += 1
                    if frame in measured:
                        kept[destination] += 1
                else:
                    lose(lost_slots, destination, frame)
                if rule != "wait":
                    for lane in requests:
                        oldest = full[lane] and pointer[lane][destination] == port_base[lane]
                        if lane != granted and (oldest or dropping[lane][destination]):
                            pointer[lane][destination] += 1
                            lose(lost_full, destination, frame)
                            dropping[lane][destination] = rule == "frame"

            # close; a frame is short when the copies of lanes that ended it number fewer than the sorter
            # would keep of what was offered, since the others are removed at close
            all_ended = all(lane_ended[lane] for lane in range(LANES) if enabled[lane])
            if all_ended or cycle >= next_deadline[destination]:
                for lane in range(LANES):
                    dropping[lane][destination] = False
                if frame in measured:
                    if not all_ended:
                        missing_closes[destination] += 1
                    clean = sum(granted_from[destination][lane] for lane in range(LANES) if lane_ended[lane])
                    if min(clean, SORTER_DEPTH) < min(offered[destination][frame], SORTER_DEPTH):
                        short_frames[destination] += 1
                    best_eight[destination] += min(clean, SORTER_DEPTH)
                    frames[destination] += 1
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
                closed[destination] = cycle
                ended[destination] = [False] * LANES
                slot_count[destination] = 0
                granted_from[destination] = [0] * LANES
                next_deadline[destination] = deadline_cycle(frame + 1)

        for lane in range(LANES):
            queue = port[lane]

            # free entries that every destination has passed
            head = min(pointer[lane])
            while port_base[lane] < head:
                queue.pop(0)
                port_base[lane] += 1

            # copy channel transfer and pipeline advance
            ready = not full[lane]
            stage = stages[lane]
            accept = stage[-1] is None or ready
            if stage[-1] is not None and not ready and cycle >= strobes[WARMUP_CROSSINGS]:
                stall_cycles += 1
            if stage[-1] is not None and ready:
                tag, marker, mask = stage[-1]
                queue.append((tag, marker, mask, cycle + ACTION_CYCLES))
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
                elif not item[1]:
                    for destination in range(DESTINATIONS):
                        if item[2] >> destination & 1:
                            lose(lost_fifo, destination, item[0])
                index += 1
            write_index[lane] = index
            max_fifo = max(max_fifo, fifo_written[lane] - fifo_head[lane])

    light_lost = sum(lost[destination][frame] for destination in range(DESTINATIONS) for frame in measured
                     if offered[destination][frame] <= LIGHT_FRAME_COPIES)
    spreads = []
    for frame in measured:
        arrivals = [marker_arrival[(lane, frame)] for lane in range(LANES) if (lane, frame) in marker_arrival]
        if arrivals:
            spreads.append(max(arrivals) - min(arrivals))
    return {
        "sent": sent,
        "kept": kept,
        "lost_close": lost_close,
        "lost_full": lost_full,
        "lost_slots": lost_slots,
        "lost_fifo": lost_fifo,
        "missing_closes": missing_closes,
        "short_frames": short_frames,
        "best_eight": best_eight,
        "frames": frames,
        "light_lost": light_lost,
        "max_port": max_port,
        "stall_pct": 100.0 * stall_cycles / lane_cycles,
        "max_fifo": max_fifo,
        "max_spread": max(spreads) if spreads else 0,
        "max_close_after_strobe": max_close_after_strobe,
        "max_close_after_lane0": max_close_after_lane0,
        "max_latency": max_latency,
        "mean_latency": latency_sum / max(1, latency_count),
    }


PER_DESTINATION = ("sent", "kept", "lost_close", "lost_full", "lost_slots", "lost_fifo", "missing_closes",
                   "short_frames", "best_eight", "frames")


def combine(results):
    total = {}
    for key in PER_DESTINATION:
        total[key] = [sum(result[key][destination] for result in results) for destination in range(DESTINATIONS)]
    total["light_lost"] = sum(result["light_lost"] for result in results)
    for key in ("max_port", "max_fifo", "max_spread", "max_close_after_strobe", "max_close_after_lane0", "max_latency"):
        total[key] = max(result[key] for result in results)
    total["stall_pct"] = sum(result["stall_pct"] for result in results) / len(results)
    total["mean_latency"] = sum(result["mean_latency"] for result in results) / len(results)
    return total


def whole(total, key):
    return sum(total[key])


def lost_copies(total):
    return whole(total, "lost_close") + whole(total, "lost_full") + whole(total, "lost_fifo")


def run_point(pool, base, seeds):
    configs = [dict(base, seed=seed) for seed in seeds]
    return combine(pool.map(simulate, configs))


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title, "", rule, " ".join(str(header[column]).ljust(widths[column]) for column in range(len(header))), rule]
    for row in rows:
        lines.append(" ".join(str(row[column]).ljust(widths[column]) for column in range(len(header))))
    lines.append(rule)
    print("\n".join(lines) + "\n", flush=True)


OLD_PORT = ("wait", 6)
PORTS = [OLD_PORT, ("oldest", 10), ("oldest", 12), ("frame", 8), ("frame", 10), ("frame", 11), ("frame", 12)]

# loads whose frames of at most 24 copies a destination must lose nothing, where two destinations at 20
# copies in every frame stay below the 23.5 that a destination takes a crossing
ACCEPTED_LOADS = ("uniform 10%", "uniform 30%", "two destinations, 20")


def port_name(port):
    return "%s %d" % port


def criteria(results, rare, port):
    # (a) no FIFO drop at any load, (b) no copy lost in a frame of at most 24 copies under the accepted
    # loads, (c) the hot spot's L loses nothing and sees no missing lane
    failed = []
    if any(whole(results[(port, load)], "lost_fifo") for load in LOADS):
        failed.append("a")
    if any(results[(port, load)]["light_lost"] for load in ACCEPTED_LOADS) or rare[port]["light_lost"]:
        failed.append("b")
    hot = results[(port, "hot spot")]
    if hot["sent"][COLD] != hot["kept"][COLD] or hot["missing_closes"][COLD]:
        failed.append("c")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--crossings", type=int, default=400)
    parser.add_argument("--seeds", type=int, default=len(SEEDS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--skew", type=int, default=12)
    parser.add_argument("--deadline", type=int, default=24)
    arguments = parser.parse_args()
    seeds = SEEDS[:arguments.seeds]
    base = dict(crossings=arguments.crossings, lane0_earliest=True, strobe_worst=True, skew=arguments.skew,
                deadline=arguments.deadline)
    failures = []

    with multiprocessing.Pool(arguments.jobs) as pool:
        # port rule and depth against every load at the accepted skew and deadline
        results = {}
        rows = []
        for port in PORTS:
            for load in LOADS:
                total = run_point(pool, dict(base, rule=port[0], depth=port[1], load=load), seeds)
                results[(port, load)] = total
                rows.append([port_name(port), load, whole(total, "sent"), whole(total, "lost_close"),
                             whole(total, "lost_full"), whole(total, "lost_fifo"), whole(total, "lost_slots"),
                             total["light_lost"], whole(total, "missing_closes"), whole(total, "short_frames"),
                             "%.2f" % total["stall_pct"], total["max_fifo"], total["max_port"]])
        table("Port rule and depth (skew %d, deadline %d)" % (arguments.skew, arguments.deadline),
              ["port", "load", "copies", "lost at close", "passed on full", "FIFO drops", "over 32",
               "lost at 24 or less", "missing closes", "short frames", "stall %", "FIFO max", "port max"], rows)

        rows = []
        for port in PORTS:
            hot = results[(port, "hot spot")]
            rows.append([port_name(port), hot["sent"][HOT], hot["kept"][HOT], hot["lost_full"][HOT],
                         hot["lost_close"][HOT], hot["missing_closes"][HOT], hot["short_frames"][HOT],
                         "%.2f" % (hot["best_eight"][HOT] / hot["frames"][HOT]),
                         hot["sent"][COLD], hot["sent"][COLD] - hot["kept"][COLD], hot["missing_closes"][COLD],
                         whole(hot, "lost_fifo"), hot["max_fifo"]])
        table("Hot spot, H offered 64 copies a frame and L 8 (skew %d, deadline %d)" % (arguments.skew, arguments.deadline),
              ["port", "H copies", "H granted", "H passed on full", "H lost at close", "H missing closes",
               "H short frames", "H best eight", "L copies", "L lost", "L missing closes", "FIFO drops",
               "FIFO max"], rows)

        rows = []
        rare = {}
        for port in PORTS:
            total = run_point(pool, dict(base, rule=port[0], depth=port[1], load=RARE_LOSS_LOAD), RARE_LOSS_SEEDS)
            rare[port] = total
            rows.append([port_name(port), whole(total, "sent"), lost_copies(total), total["light_lost"]])
        table("Rare losses, %s on %d seeds" % (RARE_LOSS_LOAD, len(RARE_LOSS_SEEDS)),
              ["port", "copies", "lost", "lost at 24 or less"], rows)

        rows = []
        depth = None
        for port in PORTS:
            failed = criteria(results, rare, port)
            rows.append([port_name(port), ", ".join(failed) if failed else "met"])
            if port[0] == "frame" and port[1] >= WHOLE_FRAME_DEPTH and not failed and depth is None:
                depth = port[1]
        table("Criteria (a) no FIFO drop, (b) no loss at 24 copies or less under %s, (c) nothing lost at L"
              % ", ".join(ACCEPTED_LOADS), ["port", "failed"], rows)
        if criteria(results, rare, OLD_PORT) == []:
            failures.append("the old port meets every criterion, so the model misses the hot spot")
        if depth is None:
            print("FAIL no depth of a whole lane frame or more meets the criteria")
            return 1
        print("chosen depth %d, the smallest of %d or more that meets every criterion\n" % (depth, WHOLE_FRAME_DEPTH))
        chosen = dict(base, rule="frame", depth=depth)

        # skew against close time, deadline out of the way
        rows = []
        for skew in (0, 4, 8, 12, 16, 20, 24):
            for load in ("uniform 30%", "skewed 30%", "two destinations, 20"):
                total = run_point(pool, dict(chosen, skew=skew, deadline=63, load=load), seeds)
                if skew == arguments.skew and load in ACCEPTED_LOADS and total["max_close_after_strobe"] >= arguments.deadline:
                    failures.append("%s closes after the chosen deadline at the accepted skew" % load)
                rows.append([skew, load, total["max_spread"], total["max_close_after_lane0"],
                             total["max_close_after_strobe"], total["max_port"], total["max_fifo"],
                             lost_copies(total)])
        table("Skew against close time (depth %d, deadline at the strobe of B+2)" % depth,
              ["skew", "load", "marker spread", "close after lane 0 marker", "close after strobe B+1",
               "port max", "FIFO max", "lost"], rows)

        # deadline phase, full load and one silent lane
        rows = []
        for deadline in range(arguments.deadline - 8, 27, 2):
            for dead_lane in (None, 7):
                for load in ("uniform 30%", "skewed 30%", "hot spot"):
                    if load == "hot spot" and dead_lane is not None:
                        continue
                    total = run_point(pool, dict(chosen, deadline=deadline, load=load, dead_lane=dead_lane), seeds)
                    lost = lost_copies(total)
                    light_lost = total["light_lost"]
                    if load == "hot spot":
                        lost = total["sent"][COLD] - total["kept"][COLD]
                        light_lost = lost
                    rows.append([deadline, "lane 7 silent" if dead_lane is not None else "all lanes", load, lost,
                                 light_lost, whole(total, "lost_fifo"), whole(total, "missing_closes"),
                                 total["max_port"], total["max_fifo"]])
                    if deadline == arguments.deadline and dead_lane is None and load != "skewed 30%" and light_lost:
                        failures.append("loss at the chosen deadline, %s" % load)
                    if deadline == arguments.deadline and whole(total, "lost_fifo"):
                        failures.append("FIFO drops at the chosen deadline, %s" % load)
        table("Deadline phase (depth %d, skew %d), with L's loss under the hot spot" % (depth, arguments.skew),
              ["deadline", "lanes", "load", "lost", "lost at 24 or less", "FIFO drops", "missing closes", "port max",
               "FIFO max"], rows)

        # a lane enabled but silent closes every frame at its deadline, under the old port and the chosen one
        rows = []
        for port in (OLD_PORT, ("frame", depth)):
            for load in ("uniform 30%", "skewed 30%"):
                total = run_point(pool, dict(base, rule=port[0], depth=port[1], load=load, dead_lane=7), seeds)
                rows.append([port_name(port), load, whole(total, "sent"), whole(total, "lost_close"),
                             whole(total, "lost_full"), whole(total, "lost_fifo"), total["max_fifo"]])
        table("Lane 7 enabled but silent (skew %d, deadline %d)" % (arguments.skew, arguments.deadline),
              ["port", "load", "copies", "lost at close", "passed on full", "FIFO drops", "FIFO max"], rows)

        # strobe at a random phase and latency
        rows = []
        for name, extra in (("full load, random strobe phase", dict(strobe_worst=False, lane0_earliest=False)),
                            ("full load, worst strobe phase", {}),
                            ("lone segment in slot 8", dict(lone=True, occupied=[8], load="lone"))):
            config = dict(chosen, load="uniform 30%")
            config.update(extra)
            total = run_point(pool, config, seeds)
            rows.append([name, "%.1f" % total["mean_latency"], "%.1f" % total["max_latency"],
                         lost_copies(total), whole(total, "missing_closes")])
        table("Close latency in core cycles after the last word at the latest lane (depth %d, skew %d, deadline %d)"
              % (depth, arguments.skew, arguments.deadline),
              ["case", "mean", "max", "lost", "missing closes"], rows)

    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
