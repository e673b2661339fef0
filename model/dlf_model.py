# =============================================================================
# dlf_model.py    Reference model of the detection list framer
# =============================================================================

import heapq
import zlib
from collections import deque
from dataclasses import dataclass, field

FAN_IN = 16
HALF_ENTRIES = 256
WINDOW_ENTRIES = 16
PACKET_SLOTS = 60
PACKET_BEATS = 32
SYNC_WORD = 0xD1F0
BLOCK_ID = 0x444C4602

# Register offsets
ID = 0x000
CONTROL = 0x004
STATUS = 0x008
STRIP_SHIFT = 0x010
OVERLAP = 0x014
AZ_TOL = 0x018
EL_TOL = 0x01C
HOLD_TIMEOUT = 0x020
PKT_TIMEOUT = 0x024
IRQ_STATUS = 0x030
IRQ_ENABLE = 0x034
DETECTIONS_IN = 0x040
DETECTIONS_OUT = 0x044
PACKETS = 0x048
DUP_DROPS = 0x04C
HALF_DROPS = 0x050
RUN_DROPS = 0x054
TILE_DROPS = 0x058
WINDOW_DROPS = 0x05C

COUNTERS = {
    DETECTIONS_IN:  "detections_in",
    DETECTIONS_OUT: "detections_out",
    PACKETS:        "packets",
    DUP_DROPS:      "dup_drops",
    HALF_DROPS:     "half_drops",
    RUN_DROPS:      "run_drops",
    TILE_DROPS:     "tile_drops",
    WINDOW_DROPS:   "window_drops",
}

# Field mask and reset value of each read-write register
CONFIG_FIELDS = {
    STRIP_SHIFT:  ("strip_shift",  0x0000000F, 7),
    OVERLAP:      ("overlap",      0x00000FFF, 8),
    AZ_TOL:       ("az_tol",       0x000003FF, 2),
    EL_TOL:       ("el_tol",       0x000000FF, 2),
    HOLD_TIMEOUT: ("hold_timeout", 0x0000FFFF, 256),
    PKT_TIMEOUT:  ("pkt_timeout",  0x0000FFFF, 512),
    IRQ_ENABLE:   ("irq_enable",   0x0000001F, 0),
}

# IRQ_STATUS bits
IRQ_RUN_DROP = 0
IRQ_HALF_DROP = 1
IRQ_TILE_DROP = 2
IRQ_WINDOW_DROP = 3
IRQ_PACKET_SENT = 4

# Trailer flag bits, as in bits 18:16 of beat 31
FLAG_RUN = 1
FLAG_HALF = 2
FLAG_WINDOW = 4

# Close reasons
CLOSE_FULL = 0
CLOSE_TIMEOUT = 1
CLOSE_FRAME = 2
CLOSE_FLUSH = 3

# Approximate pipeline delays in clk cycles. They place events in time so
# that a case can be checked for margin; no packet content depends on them.
CLOSE_TO_FILTER = 8
FILTER_TO_PACKETIZER = 2
FRAME_TO_CORE = 12
WRITE_TO_CORE = 3


# -----------------------------------------------------------------------------
# Detection fields
# -----------------------------------------------------------------------------

def detection(range_bin, doppler, azimuth, elevation, snr, tile):
    return ((range_bin & 0xFFF) << 52
            | (doppler & 0xFF) << 44
            | (azimuth & 0x3FF) << 34
            | (elevation & 0xFF) << 26
            | (snr & 0x3FF) << 16
            | (tile & 0xFFFF))


def range_of(data):
    return (data >> 52) & 0xFFF


def doppler_of(data):
    return (data >> 44) & 0xFF


def key_of(data):
    return (data >> 44) & 0xFFFFF


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def azimuth_of(data):
    return signed((data >> 34) & 0x3FF, 10)


def elevation_of(data):
    return signed((data >> 26) & 0xFF, 8)


def snr_of(data):
    return (data >> 16) & 0x3FF


def tile_of(data):
    return data & 0xFFFF


def newer(a, b):
    return 1 <= ((a - b) & 0xFFFF) <= 32767


# -----------------------------------------------------------------------------
# Packet layout and CRC
# -----------------------------------------------------------------------------

@dataclass
class Packet:
    sequence: int
    slots: list
    reason: int
    flags: int
    open_cycle: int = 0
    close_cycle: int = 0
    arrivals: list = field(default_factory=list)
    merge_indices: list = field(default_factory=list)

    @property
    def first_tile(self):
        return tile_of(self.slots[0])


def header_beat(sequence, first_tile, stamp_valid=0, frame_count=0, time_count=0):
    beat = SYNC_WORD | (sequence & 0xFFFF) << 16 | (first_tile & 0xFFFF) << 32
    if stamp_valid:
        beat |= 1 << 48 | (frame_count & 0xFFFF) << 64 | (time_count & 0xFFFFFFFFFFFF) << 80
    return beat


def detection_beats(slots):
    padded = list(slots) + [0] * (PACKET_SLOTS - len(slots))
    return [padded[2 * i] | padded[2 * i + 1] << 64 for i in range(PACKET_SLOTS // 2)]


def trailer_without_crc(count, reason, flags):
    return count | reason << 8 | flags << 16


def beats_to_bytes(beats):
    return b"".join(beat.to_bytes(16, "little") for beat in beats)


def packet_beats(packet, stamp_valid=0, frame_count=0, time_count=0):
    beats = [header_beat(packet.sequence, packet.first_tile, stamp_valid, frame_count, time_count)]
    beats += detection_beats(packet.slots)
    trailer = trailer_without_crc(len(packet.slots), packet.reason, packet.flags)
    body = beats_to_bytes(beats + [trailer])[:508]
    beats.append(trailer | zlib.crc32(body) << 96)
    return beats


def crc32_bitwise(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass
class Config:
    strip_shift: int = 7
    overlap: int = 8
    az_tol: int = 2
    el_tol: int = 2
    hold_timeout: int = 256
    pkt_timeout: int = 512
    irq_enable: int = 0

    def read(self, address):
        name, mask, _ = CONFIG_FIELDS[address]
        return getattr(self, name)

    def write(self, address, data, strobe=0xF):
        if address not in CONFIG_FIELDS:
            return
        name, mask, _ = CONFIG_FIELDS[address]
        bytes_mask = sum(0xFF << (8 * i) for i in range(4) if strobe >> i & 1)
        value = (getattr(self, name) & ~bytes_mask | data & bytes_mask) & mask
        setattr(self, name, value)

    def band(self, tile):
        # The strip is the tile number modulo the strips of a frame, and the
        # band is empty beyond range bin 4095 or with no overlap.
        if self.strip_shift >= 12 or self.overlap == 0:
            return None
        strip = tile % (1 << (12 - self.strip_shift))
        start = (strip + 1) << self.strip_shift
        if start > 4095:
            return None
        return start, start + self.overlap - 1

    def copy(self):
        return Config(**self.__dict__)


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------

@dataclass
class Beat:
    cycle: int
    data: int
    last: int = 0
    user: int = 0


@dataclass
class Stimulus:
    start: int
    lanes: list = field(default_factory=lambda: [[] for _ in range(4)])
    writes: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    stalls: list = field(default_factory=list)

    def beat(self, lane, cycle, data, last=0, user=0):
        self.lanes[lane].append(Beat(cycle, data, last, user))

    def write(self, cycle, address, data, strobe=0xF):
        self.writes.append((cycle, address, data, strobe))

    def frame(self, cycle):
        self.frames.append(cycle)

    def stall(self, start, end):
        self.stalls.append((start, end))


class AmbiguousCase(Exception):
    pass


# -----------------------------------------------------------------------------
# Tile slots
# -----------------------------------------------------------------------------

class Slot:
    def __init__(self, tile, order, cycle):
        self.tile = tile
        self.order = order
        self.opened = cycle
        self.joined = set()
        self.absent = set()
        self.closed = set()
        self.runs = []
        self.run_count = 0
        self.flags = 0
        self.scheduled = False
        self.left = None

    def complete(self):
        return all(lane in self.closed or lane in self.absent for lane in range(4))


class Run:
    def __init__(self, number, lane, kept):
        self.number = number
        self.lane = lane
        self.kept = kept
        self.entries = []


class Lane:
    def __init__(self, index, beats):
        self.index = index
        self.beats = deque(beats)
        self.state = "idle"
        self.slot = None
        self.halves = 0
        self.count = 0
        self.previous_range = 0
        self.run = None
        self.accepted = []
        self.waiting_since = None


# -----------------------------------------------------------------------------
# Duplicate filter window entry
# -----------------------------------------------------------------------------

class Entry:
    def __init__(self, data, flags, held, arrival_index, kind="detection", reason=0):
        self.data = data
        self.flags = flags
        self.held = held
        self.arrival_index = arrival_index
        self.kind = kind
        self.reason = reason


# -----------------------------------------------------------------------------
# Framer
# -----------------------------------------------------------------------------

class Framer:
    def __init__(self, config=None, margin=32, irq_status=0):
        self.config = (config or Config()).copy()
        self.margin = margin
        self.irq_initial = irq_status
        self.counts = {name: 0 for name in COUNTERS.values()}
        self.events = []
        self.irq_events = []
        self.packets = []
        self.sequence = 0

    # ---- bookkeeping --------------------------------------------------------

    def count(self, cycle, name, amount=1):
        self.counts[name] += amount
        self.events.append((cycle, name, amount))

    def irq(self, cycle, bit):
        self.irq_events.append((cycle, bit))

    def ambiguous(self, text):
        raise AmbiguousCase(text)

    # ---- main loop ----------------------------------------------------------

    def run(self, stimulus, until=None):
        self.stimulus = stimulus
        self.lanes = [Lane(i, stimulus.lanes[i]) for i in range(4)]
        self.slots = []
        self.slot_order = 0
        self.slot_events = []
        self.merge_items = deque()
        self.pending_frame = None
        self.window = []
        self.arrivals = 0
        self.drop_indices = []
        self.last_filter_detection = None
        self.last_filter_item = None
        self.filter_out = deque()
        self.max_occupancy = 0
        self.held_distance = []
        self.hold_gaps = []
        self.packet = None
        self.last_packet_detection = None
        self.packet_gaps = []
        self.timer_armed = False
        self.timeout_limit = None
        self.filter_arrival_cycles = []
        self.flush_cycles = []
        self.writes = deque(sorted(stimulus.writes))
        self.frames = deque(sorted(cycle + FRAME_TO_CORE for cycle in stimulus.frames))
        self.clear_cycles = []
        self.config_cycles = []
        self.irq_writes = []

        cycle = stimulus.start
        idle_since = None
        last_input = max([beat.cycle for lane in stimulus.lanes for beat in lane]
                         + [write[0] for write in stimulus.writes] + list(stimulus.frames) + [stimulus.start])
        while True:
            if cycle > last_input + 200000:
                self.ambiguous(f"the block never goes idle after cycle {last_input}")
            self.step(cycle)
            busy = (any(lane.beats or lane.state != "idle" for lane in self.lanes)
                    or self.slots or self.merge_items or self.window or self.filter_out
                    or self.packet is not None or self.writes or self.frames
                    or self.pending_frame is not None)
            if busy:
                idle_since = None
            elif idle_since is None:
                idle_since = cycle
            if until is not None and cycle >= until:
                break
            if until is None and idle_since is not None and cycle - idle_since > 4:
                break
            cycle += 1
        self.end = cycle
        return self

    def step(self, cycle):
        self.apply_writes(cycle)
        self.see_frames(cycle)
        self.release_slots(cycle)
        self.filter_step(cycle)
        self.packetizer_step(cycle)
        for lane in sorted(self.lanes, key=self.begin_order(cycle)):
            self.lane_step(lane, cycle)
        self.schedule_merge(cycle)

    # ---- registers ----------------------------------------------------------

    def apply_writes(self, cycle):
        while self.writes and self.writes[0][0] + WRITE_TO_CORE <= cycle:
            write_cycle, address, data, strobe = self.writes.popleft()
            if address == CONTROL:
                if strobe & 1 and data & 1:
                    self.flush_cycles.append(cycle)
                    self.filter_arrival(("marker", CLOSE_FLUSH), cycle)
                if strobe & 1 and data & 2:
                    self.clear_cycles.append(cycle)
                    for name in self.counts:
                        self.counts[name] = 0
                    self.events.append((cycle, "clear", 0))
            elif address == IRQ_STATUS:
                if strobe & 1:
                    self.irq_writes.append((cycle, data & 0x1F))
            elif address is None:
                self.config_cycles.append(cycle)
                self.config = Config()
                self.irq_writes.append((cycle, 0x1F))
            elif address in CONFIG_FIELDS:
                self.config_cycles.append(cycle)
                self.config.write(address, data, strobe)

    # ---- frame sync ---------------------------------------------------------

    def see_frames(self, cycle):
        while self.frames and self.frames[0] <= cycle:
            self.frames.popleft()
            for event_cycle, _ in self.slot_events:
                if abs(event_cycle - cycle) < self.margin:
                    self.ambiguous(f"frame sync seen at {cycle} near a slot event at {event_cycle}")
            # A frame sync is pending until its marker enters the filter, and
            # one that arrives meanwhile is merged with it.
            if self.pending_frame is not None or any(entry[1][0] == "frame" for entry in self.merge_items):
                continue
            latest = max(self.slots, key=lambda slot: slot.order, default=None)
            if latest is None or latest.scheduled:
                self.merge_items.append((cycle + 1, ("frame",), None))
            else:
                self.pending_frame = latest.order

    # ---- ingest lanes and slots ---------------------------------------------

    def open_slots(self):
        return list(self.slots)

    def begin_order(self, cycle):
        # A lane that waits for a free slot began its tile when it first
        # tried, so it goes ahead of the lanes that begin or write now.
        def order(lane):
            since = cycle if lane.waiting_since is None else lane.waiting_since
            return since, lane.index
        return order

    def lane_step(self, lane, cycle):
        if not lane.beats or lane.beats[0].cycle > cycle:
            return
        beat = lane.beats[0]
        if lane.state == "idle" and not self.begin_tile(lane, beat, cycle):
            if lane.waiting_since is None:
                lane.waiting_since = cycle
            return
        lane.waiting_since = None
        lane.beats.popleft()
        lane.accepted.append(cycle)
        if not beat.user:
            self.count(cycle, "detections_in")
            if lane.state == "tile":
                self.write_detection(lane, beat.data, cycle)
        if beat.last:
            if lane.state == "tile":
                lane.slot.closed.add(lane.index)
                lane.slot.last_close = cycle
            lane.state = "idle"
            lane.slot = None

    def begin_tile(self, lane, beat, cycle):
        tile = tile_of(beat.data)
        opened = self.open_slots()
        for slot in opened:
            if slot.tile == tile and lane.index not in slot.joined and lane.index not in slot.absent:
                if lane.halves >= 2:
                    return False
                for other in opened:
                    if other is not slot and newer(tile, other.tile) and lane.index not in other.joined:
                        other.absent.add(lane.index)
                self.join(lane, slot, cycle)
                return True
        if all(newer(tile, slot.tile) for slot in opened):
            for slot in opened:
                if lane.index not in slot.joined:
                    slot.absent.add(lane.index)
            if len(self.slots) >= 2 or lane.halves >= 2:
                return False
            self.slot_order += 1
            slot = Slot(tile, self.slot_order, cycle)
            self.slots.append(slot)
            self.slot_events.append((cycle, "open"))
            self.join(lane, slot, cycle)
            return True
        self.count(cycle, "tile_drops")
        self.irq(cycle, IRQ_TILE_DROP)
        lane.state = "discard"
        return True

    def join(self, lane, slot, cycle):
        slot.joined.add(lane.index)
        lane.halves += 1
        lane.slot = slot
        lane.state = "tile"
        lane.count = 0
        lane.run = None

    def write_detection(self, lane, data, cycle):
        slot = lane.slot
        if lane.count >= HALF_ENTRIES:
            self.count(cycle, "half_drops")
            self.irq(cycle, IRQ_HALF_DROP)
            slot.flags |= FLAG_HALF
            return
        if lane.count == 0 or range_of(data) < lane.previous_range:
            number = slot.run_count
            slot.run_count += 1
            lane.run = Run(number, lane.index, number < FAN_IN)
            slot.runs.append(lane.run)
            if not lane.run.kept:
                self.count(cycle, "run_drops")
                self.irq(cycle, IRQ_RUN_DROP)
                slot.flags |= FLAG_RUN
        lane.count += 1
        lane.previous_range = range_of(data)
        if lane.run.kept:
            lane.run.entries.append(data)

    # ---- merge --------------------------------------------------------------

    def schedule_merge(self, cycle):
        for slot in sorted(self.slots, key=lambda slot: slot.order):
            if slot.scheduled:
                continue
            if not slot.complete():
                break
            ready = max(cycle + 1, getattr(slot, "last_close", slot.opened) + CLOSE_TO_FILTER)
            items = self.merge_tile(slot)
            for index, item in enumerate(items):
                self.merge_items.append((ready, item, slot if index == len(items) - 1 else None))
            slot.scheduled = True
            if self.pending_frame == slot.order:
                self.merge_items.append((ready, ("frame",), None))
                self.pending_frame = None

    def merge_tile(self, slot):
        heads = []
        for run in slot.runs:
            if run.kept and run.entries:
                heapq.heappush(heads, (key_of(run.entries[0]), run.lane, run.number, 0, run))
        merged = []
        while heads:
            _, _, _, index, run = heapq.heappop(heads)
            merged.append(run.entries[index])
            if index + 1 < len(run.entries):
                entry = run.entries[index + 1]
                heapq.heappush(heads, (key_of(entry), run.lane, run.number, index + 1, run))
        if not merged:
            return [("empty", slot.tile)]
        items = []
        for index, data in enumerate(merged):
            flags = slot.flags if index == 0 else 0
            items.append(("detection", data, flags, index == len(merged) - 1))
        return items

    def release_slots(self, cycle):
        for slot in list(self.slots):
            if slot.left is not None and slot.left <= cycle:
                self.slots.remove(slot)
                self.slot_events.append((cycle, "free"))
                for lane in self.lanes:
                    if lane.index in slot.joined:
                        lane.halves -= 1

    def stalled(self, cycle):
        return any(start <= cycle < end for start, end in self.stimulus.stalls)

    # ---- duplicate filter ---------------------------------------------------

    def held_tile(self, data):
        band = self.config.band(tile_of(data))
        return band is not None and band[0] <= range_of(data) <= band[1]

    def repeat(self, arriving, held):
        if tile_of(arriving) == tile_of(held):
            return False
        if key_of(arriving) != key_of(held):
            return False
        if abs(azimuth_of(arriving) - azimuth_of(held)) > self.config.az_tol:
            return False
        return abs(elevation_of(arriving) - elevation_of(held)) <= self.config.el_tol

    def resolve(self, entry):
        if entry.held:
            entry.held = False
            self.held_distance.append(self.arrivals - entry.arrival_index)

    def filter_step(self, cycle):
        held = [entry for entry in self.window if entry.held]
        if held and self.last_filter_detection is not None:
            if cycle - self.last_filter_detection >= self.config.hold_timeout:
                for entry in held:
                    self.resolve(entry)

        if self.merge_items and self.merge_items[0][0] <= cycle and not self.stalled(cycle):
            _, item, slot = self.merge_items.popleft()
            if slot is not None:
                slot.left = cycle + 1
            self.filter_arrival_cycles.append(cycle)
            self.filter_arrival(item, cycle)

        if self.window and not self.window[0].held:
            entry = self.window.pop(0)
            self.filter_out.append((cycle + FILTER_TO_PACKETIZER, entry))

    def filter_arrival(self, item, cycle):
        kind = item[0]
        if kind == "detection" and any(entry.held for entry in self.window):
            gap = cycle - self.last_filter_detection
            self.hold_gaps.append((cycle, gap, self.config.hold_timeout))
        if self.last_filter_item is not None and any(entry.held for entry in self.window):
            gap = cycle - self.last_filter_item
            self.hold_gaps.append((cycle, gap, self.config.hold_timeout))
        self.last_filter_item = cycle

        if kind == "detection":
            _, data, flags, last = item
            self.last_filter_detection = cycle
            self.arrivals += 1
            kept = True
            for entry in self.window:
                if entry.kind == "detection" and entry.held and self.repeat(data, entry.data):
                    self.count(cycle, "dup_drops")
                    self.drop_indices.append(self.arrivals)
                    if snr_of(data) > snr_of(entry.data):
                        self.window.remove(entry)
                        self.held_distance.append(self.arrivals - entry.arrival_index)
                        flags |= entry.flags
                    else:
                        entry.flags |= flags
                        self.resolve(entry)
                        kept = False
                    break
            for entry in self.window:
                if entry.held and tile_of(entry.data) != tile_of(data) and range_of(data) > range_of(entry.data):
                    self.resolve(entry)
            if kept:
                self.take_entry(cycle)
                self.window.append(Entry(data, flags, self.held_tile(data), self.arrivals))
            if last:
                self.end_tile(tile_of(data))
        elif kind == "empty":
            self.end_tile(item[1])
        else:
            reason = CLOSE_FRAME if kind == "frame" else item[1]
            for entry in self.window:
                self.resolve(entry)
            self.take_entry(cycle)
            self.window.append(Entry(0, 0, False, self.arrivals, "close", reason))

    def take_entry(self, cycle):
        # Markers take entries too. The oldest entry of a full window is
        # pushed out ahead of everything behind it, held or not.
        self.max_occupancy = max(self.max_occupancy, min(len(self.window) + 1, WINDOW_ENTRIES))
        if len(self.window) < WINDOW_ENTRIES:
            return
        oldest = self.window.pop(0)
        if oldest.held:
            oldest.held = False
            oldest.flags |= FLAG_WINDOW
            self.count(cycle, "window_drops")
            self.irq(cycle, IRQ_WINDOW_DROP)
        self.filter_out.append((cycle + FILTER_TO_PACKETIZER, oldest))

    def end_tile(self, tile):
        for entry in self.window:
            if entry.held and tile_of(entry.data) != tile:
                self.resolve(entry)

    # ---- packetizer ---------------------------------------------------------

    def packetizer_step(self, cycle):
        if self.packet is not None and cycle - self.last_packet_detection >= self.config.pkt_timeout:
            self.close_packet(cycle, CLOSE_TIMEOUT)
            self.timer_armed = False
            self.timeout_limit = self.config.pkt_timeout
        while self.filter_out and self.filter_out[0][0] <= cycle:
            _, entry = self.filter_out.popleft()
            if entry.kind == "close":
                if self.timer_armed:
                    self.packet_gaps.append((cycle, cycle - self.last_packet_detection, self.config.pkt_timeout))
                elif self.timeout_limit is not None:
                    self.packet_gaps.append((cycle, cycle - self.last_packet_detection, self.timeout_limit))
                self.timeout_limit = None
                if self.packet is not None:
                    self.close_packet(cycle, entry.reason)
                self.timer_armed = False
                continue
            if self.timer_armed:
                self.packet_gaps.append((cycle, cycle - self.last_packet_detection, self.config.pkt_timeout))
            elif self.timeout_limit is not None:
                self.packet_gaps.append((cycle, cycle - self.last_packet_detection, self.timeout_limit))
            self.timeout_limit = None
            if self.packet is None:
                self.packet = Packet(self.sequence, [], 0, 0, open_cycle=cycle)
                self.sequence = (self.sequence + 1) & 0xFFFF
            self.packet.slots.append(entry.data)
            self.count(cycle, "detections_out")
            self.packet.arrivals.append(cycle)
            self.packet.merge_indices.append(entry.arrival_index)
            self.packet.flags |= entry.flags
            self.last_packet_detection = cycle
            self.timer_armed = True
            if len(self.packet.slots) == PACKET_SLOTS:
                self.close_packet(cycle, CLOSE_FULL)
                self.timer_armed = False

    def close_packet(self, cycle, reason):
        packet = self.packet
        packet.reason = reason
        packet.close_cycle = cycle
        self.packets.append(packet)
        self.count(cycle, "packets")
        self.irq(cycle, IRQ_PACKET_SENT)
        self.packet = None

    # ---- checks of a finished case ------------------------------------------

    def check_margins(self, occupancy=12, distance=None):
        for cycle, gap, limit in self.hold_gaps + self.packet_gaps:
            if abs(gap - limit) < max(self.margin, limit // 4):
                self.ambiguous(f"gap of {gap} cycles at {cycle} against a timeout of {limit}")
        for flush in self.flush_cycles:
            for arrival in self.filter_arrival_cycles:
                if abs(arrival - flush) < self.margin:
                    self.ambiguous(f"flush at {flush} meets merge traffic at {arrival}")
        if occupancy is not None and self.max_occupancy > occupancy:
            self.ambiguous(f"filter window reaches {self.max_occupancy} entries")
        if distance is not None and self.held_distance and max(self.held_distance) > distance:
            self.ambiguous(f"a held detection waits {max(self.held_distance)} arrivals")
        return self

    def rate_window(self, until=None, after_drop=False):
        # Packets numbered from 0 that reach slot 31, opened by the given
        # cycle. After a border whose band was resolved by a dropped copy, the
        # filter may run one entry deeper, so a window that must not see that
        # step starts behind the first dropped repeat.
        numbers = [number for number, packet in enumerate(self.packets) if len(packet.slots) >= 32
                   and (until is None or packet.open_cycle <= until)]
        if after_drop:
            numbers = [number for number in numbers
                       if self.packets[number].merge_indices[31] > self.drop_indices[0]]
        return numbers[0], numbers[-1]

    def rate_span(self, first, last):
        # Detections that leave the merge between slot 31 of the first packet
        # and slot 31 of the last. Beat 16, which holds that slot, stands clear
        # of the header and trailer of its packet.
        return self.packets[last].merge_indices[31] - self.packets[first].merge_indices[31]

    def ideal_rate(self, first, last):
        cycles = self.packets[last].arrivals[31] - self.packets[first].arrivals[31]
        return 100.0 * self.rate_span(first, last) / cycles

    def counters_at(self, cycle):
        values = {name: 0 for name in self.counts}
        for event_cycle, name, amount in self.events:
            if event_cycle > cycle:
                break
            if name == "clear":
                values = {key: 0 for key in values}
            else:
                values[name] = (values[name] + amount) & 0xFFFFFFFF
        return values

    def irq_status_at(self, cycle):
        # A set and a clear in the same cycle leave the bit set.
        changes = [(event_cycle, 1, 1 << bit) for event_cycle, bit in self.irq_events]
        changes += [(write_cycle, 0, bits) for write_cycle, bits in self.irq_writes]
        status = self.irq_initial
        for change_cycle, set_bits, bits in sorted(changes):
            if change_cycle > cycle:
                break
            status = status | bits if set_bits else status & ~bits
        return status

    def packet_open_at(self, cycle):
        for packet in self.packets:
            if packet.open_cycle <= cycle < packet.close_cycle:
                return True
        return self.packet is not None and self.packet.open_cycle <= cycle

    def last_event(self, before):
        cycles = [event_cycle for event_cycle, _, _ in self.events if event_cycle <= before]
        cycles += [packet.close_cycle for packet in self.packets if packet.close_cycle <= before]
        return max(cycles, default=-1)

    def next_event(self, after):
        cycles = [event_cycle for event_cycle, _, _ in self.events if event_cycle >= after]
        return min(cycles, default=None)
