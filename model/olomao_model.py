from dataclasses import dataclass, field

LANES = 8
DESTINATIONS = 6
SLOTS_PER_FRAME = 9
WORDS_PER_FRAME = 10
TABLE_DEPTH = 32
SORTER_DEPTH = 8
SLOTS_PER_QUARTER = 32
BX_COUNT = 3564

HEADER_SYNC = 0xBC
SEGMENT_TYPE = 0x5E
CRC_POLYNOMIAL = 0x1021
CRC_INITIAL = 0xFFFF
MASK64 = (1 << 64) - 1
MASK56 = (1 << 56) - 1


# link framing

def crc16(slot_words):
    crc = CRC_INITIAL
    for word in slot_words:
        for bit in range(63, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= CRC_POLYNOMIAL
    return crc


def segment_field(chamber, strip, quality, bend, payload):
    assert 0 <= chamber < 64 and 0 <= strip < 256 and 0 <= quality < 16 and -32 <= bend < 32
    return (chamber << 50) | (strip << 42) | (quality << 38) | ((bend & 0x3F) << 32) | (payload & 0xFFFFFFFF)


def segment_word(segment):
    return (SEGMENT_TYPE << 56) | (segment & MASK56)


def header_word(bunch, slot_words):
    return (HEADER_SYNC << 56) | ((bunch % BX_COUNT) << 16) | crc16(slot_words)


def build_frame(bunch, segments):
    """Ten words of a frame; segments holds nine entries, each a 56-bit segment or None for an empty slot."""
    assert len(segments) == SLOTS_PER_FRAME
    slot_words = [0 if segment is None else segment_word(segment) for segment in segments]
    return [header_word(bunch, slot_words)] + slot_words


def segment_fields(segment):
    bend = (segment >> 32) & 0x3F
    if bend >= 32:
        bend -= 64
    return {
        "chamber": (segment >> 50) & 0x3F,
        "strip": (segment >> 42) & 0xFF,
        "quality": (segment >> 38) & 0xF,
        "bend": bend,
        "payload": segment & 0xFFFFFFFF,
    }


def rank(segment):
    fields = segment_fields(segment)
    return (fields["quality"] << 4) | (15 - min(abs(fields["bend"]), 15))


# ownership table

def table_entry(valid, owner, strip_low, strip_high, neighbor_mask):
    return (valid & 1) | ((owner & 7) << 1) | ((strip_low & 0xFF) << 4) | ((strip_high & 0xFF) << 12) | ((neighbor_mask & 0x3F) << 20)


def assign(table, segment):
    """Destination mask and overlap flag of a segment; a mask of 0 means unowned."""
    fields = segment_fields(segment)
    chamber = fields["chamber"]
    if chamber >= len(table):
        return 0, 0
    entry = table[chamber]
    if not entry & 1:
        return 0, 0
    owner = (entry >> 1) & 7
    strip_low = (entry >> 4) & 0xFF
    strip_high = (entry >> 12) & 0xFF
    neighbor_mask = (entry >> 20) & 0x3F
    overlap = int(fields["strip"] < strip_low or fields["strip"] > strip_high)
    mask = (1 << owner if owner <= 5 else 0) | (neighbor_mask if overlap else 0)
    return mask, overlap


# lane

@dataclass
class Copy:
    lane: int
    seg_index: int
    dest_mask: int
    rank: int
    overlap: int
    segment: int

    def key(self):
        return (self.rank << 7) | ((7 - self.lane) << 4) | (8 - self.seg_index)

    def output_word(self):
        return (self.lane << 61) | (self.seg_index << 57) | (self.overlap << 56) | self.segment


@dataclass
class LaneFrame:
    has_marker: bool
    ok: bool
    copies: list = field(default_factory=list)
    unowned: int = 0
    segments: int = 0


def check_frame(words, tag):
    """Frame check result and the slot segments (None where empty or malformed)."""
    header = words[0]
    segments = []
    format_error = False
    for word in words[1:]:
        if word >> 56 == SEGMENT_TYPE:
            segments.append(word & MASK56)
        else:
            if word != 0:
                format_error = True
            segments.append(None)
    crc_ok = crc16(words[1:]) == header & 0xFFFF
    bunch_ok = (header >> 16) & 0xFFF == tag
    return crc_ok and bunch_ok and not format_error, segments


def lane_frame(lane, table, words, tag, marker=True):
    """What a locked, aligned lane sends for one frame: its copies in slot order, then the marker."""
    if words is None or words[0] >> 56 != HEADER_SYNC:
        return LaneFrame(has_marker=False, ok=False)
    ok, segments = check_frame(words, tag)
    result = LaneFrame(has_marker=marker, ok=ok)
    for seg_index, segment in enumerate(segments):
        if segment is None:
            continue
        result.segments += 1
        mask, overlap = assign(table, segment)
        if mask == 0:
            result.unowned += 1
            continue
        result.copies.append(Copy(lane, seg_index, mask, rank(segment), overlap, segment))
    return result


# destination

def trailer_word(bunch, kept, dropped, frames, failed, missing, dropped_whole, removed):
    return ((bunch & 0xFFF) | ((kept & 0xF) << 12) | (min(dropped, 4095) << 16) | (min(frames, 4095) << 28)
            | ((failed & 0xFF) << 40) | ((missing & 0xFF) << 48) | ((dropped_whole & 1) << 56) | ((removed & 0xF) << 57))


@dataclass
class ClosedFrame:
    bunch: int
    kept: list
    trailer: int
    dropped: int
    removed: int
    displaced: int

    def words(self):
        return [copy.output_word() for copy in self.kept] + [self.trailer]


def grant_order(lane_frames):
    """Arrival order used for the 32-slot limit: slot by slot, lanes in round-robin order."""
    order = []
    for seg_index in range(SLOTS_PER_FRAME):
        for lane in sorted(lane_frames):
            order.extend(copy for copy in lane_frames[lane].copies if copy.seg_index == seg_index)
    return order


def close_frame(destination, bunch, lane_frames, lane_enable):
    """One frame at one destination when every copy was granted before the close.

    The kept set does not depend on the arrival order unless more than 32 copies reach the destination,
    where the first 32 in grant_order take the slots.
    """
    bit = 1 << destination
    enabled = [lane for lane in range(LANES) if lane_enable >> lane & 1]
    slots = 0
    dropped = 0
    sorter = []
    displaced = 0
    for copy in grant_order({lane: lane_frames[lane] for lane in enabled if lane in lane_frames}):
        if not copy.dest_mask & bit:
            continue
        if slots == SLOTS_PER_QUARTER:
            dropped += 1
            continue
        slots += 1
        sorter.append(copy)
        sorter.sort(key=Copy.key, reverse=True)
        if len(sorter) > SORTER_DEPTH:
            sorter.pop()
            displaced += 1

    failed = 0
    missing = 0
    for lane in enabled:
        frame = lane_frames.get(lane)
        if frame is None or not frame.has_marker:
            missing |= 1 << lane
        elif not frame.ok:
            failed |= 1 << lane
    kept = [copy for copy in sorter if not (failed | missing) >> copy.lane & 1]
    removed = len(sorter) - len(kept)
    trailer = trailer_word(bunch, len(kept), dropped, 1, failed, missing, 0, removed)
    return ClosedFrame(bunch, kept, trailer, dropped, removed, displaced)


def run(tables, frames, lane_enable=0xFF, first_bunch=0):
    """Per destination, the closed frames in order.

    tables: per lane, a list of table entries (32-bit).
    frames: per crossing, a list of eight lane inputs, each ten words or None (no frame, the lane sends nothing).
    The lane tag of crossing c is first_bunch + c.
    """
    outputs = [[] for _ in range(DESTINATIONS)]
    for crossing, lane_inputs in enumerate(frames):
        tag = (first_bunch + crossing) % BX_COUNT
        lane_frames = {}
        for lane in range(LANES):
            if lane_inputs[lane] is not None:
                lane_frames[lane] = lane_frame(lane, tables[lane], lane_inputs[lane], tag)
        for destination in range(DESTINATIONS):
            outputs[destination].append(close_frame(destination, tag, lane_frames, lane_enable))
    return outputs
