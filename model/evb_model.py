"""Event-level reference model of Tarbes-EVB.

Frames are given per link in arrival order. Their timing is reduced to one flag: whether
the frame became visible before the timeout of its crossing ran out.
"""

from dataclasses import dataclass, field
from collections import deque

LINKS = 12
MAX_KEPT = 64
MODULUS = 64

# REGISTERS
LINK_ENABLE = 0x00
TIMEOUT = 0x01
LAYER_MAP0 = 0x02
EARLY_COMPLETE = 0x06
DROP_COUNT = 0x07
STATUS = 0x08

RESET_VALUES = {
    LINK_ENABLE: 0xFFF,
    TIMEOUT: 0x400,
    LAYER_MAP0: 0x210,
    LAYER_MAP0 + 1: 0x543,
    LAYER_MAP0 + 2: 0x876,
    LAYER_MAP0 + 3: 0xBA9,
}

# STATUS CODES
DISABLED = 0
PRESENT = 1
TRUNCATED = 2
MISSING = 3


# LINK WORDS
def parity_fix(word):
    """Set bit 0 so that the XOR of all 16 bits is 0."""
    word &= 0xFFFE
    return word | (bin(word).count("1") & 1)


def parity_good(word):
    return bin(word & 0xFFFF).count("1") % 2 == 0


def event_header(crossing, count, trunc=False):
    word = 0x8000 | (crossing & 0x3F) << 8 | (count & 0x3F) << 2 | int(trunc) << 1
    return parity_fix(word)


def config_header(write, address, tag):
    word = 0xC000 | int(write) << 13 | (address & 0x1F) << 8 | (tag & 0x7F) << 1
    return parity_fix(word)


def config_data(value):
    return value & 0xFFF


def cluster_word(payload):
    return payload & 0x7FFF


@dataclass
class Frame:
    crossing: int
    clusters: list = field(default_factory=list)
    trunc: bool = False
    on_time: bool = True


@dataclass
class Access:
    write: bool
    address: int
    tag: int
    data: int = 0


def decode(words, lane=0):
    """Decoder rules of one lane: the frames it pushes and, on lane 0, the configuration accesses."""
    frames = []
    accesses = []
    frame = None
    count = 0
    access = None

    def close(truncated):
        nonlocal frame
        if truncated:
            frame.trunc = True
        frames.append(frame)
        frame = None

    for word in words:
        word &= 0xFFFF
        is_header = word >> 15 == 1

        # data word of a configuration frame
        if access is not None:
            pending = access
            access = None
            if not is_header:
                if (word >> 12) & 0x7 == 0:
                    pending.data = word & 0xFFF
                    accesses.append(pending)
                continue

        if not is_header:
            if frame is not None:
                frame.clusters.append(word & 0x7FFF)
                if len(frame.clusters) == count:
                    close(False)
            continue

        # a header of any kind closes the open frame short
        if frame is not None:
            close(True)
        # bad parity or a configuration frame off link 0: dropped, the decoder hunts
        if not parity_good(word):
            continue
        if word >> 14 & 1:
            if lane != 0:
                continue
            access = Access(write=bool(word >> 13 & 1), address=word >> 8 & 0x1F, tag=word >> 1 & 0x7F)
            continue
        count = word >> 2 & 0x3F
        frame = Frame(crossing=word >> 8 & 0x3F, trunc=bool(word >> 1 & 1))
        if count == 0:
            close(False)
    return frames, accesses


def relation(crossing, build):
    distance = (crossing - build) % MODULUS
    if distance == 0:
        return "current"
    if distance < MODULUS // 2:
        return "ahead"
    return "late"


# ROWS
def header_row(crossing, kept, received, status):
    row = 0b10 << 62 | (crossing & 0x3F) << 56 | kept << 49 | received << 39
    for link, code in enumerate(status):
        row |= code << (2 * link)
    return row


def cluster_rows(clusters):
    rows = []
    for position, payload in enumerate(clusters):
        if position % 4 == 0:
            rows.append(0)
        rows[-1] |= (0x8000 | payload & 0x7FFF) << (16 * (position % 4))
    return rows


def reply_row(address, tag, write, overflow, value):
    return 0b11 << 62 | (address & 0x1F) << 57 | (tag & 0x7F) << 50 | int(write) << 49 | int(overflow) << 48 | value & 0xFFF


@dataclass
class Packet:
    rows: list
    kind: str
    crossing: int = None
    status: list = None
    kept: int = 0
    received: int = 0


class EventBuilder:
    def __init__(self):
        self.registers = dict(RESET_VALUES)
        self.overflow = False

    # CONFIGURATION
    def register_value(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            return int(self.overflow)
        return 0

    def config_dropped(self):
        """A configuration frame that found the queue full."""
        self.overflow = True

    def apply(self, access):
        if access.write:
            if access.address in self.registers:
                self.registers[access.address] = access.data & 0xFFF
            elif access.address == STATUS and access.data & 1:
                self.overflow = False
        value = self.register_value(access.address)
        row = reply_row(access.address, access.tag, access.write, self.overflow, value)
        return Packet(rows=[row], kind="reply")

    def enabled(self, link):
        return bool(self.registers[LINK_ENABLE] >> link & 1)

    def layer(self, link):
        return self.registers[LAYER_MAP0 + link // 3] >> (4 * (link % 3)) & 0xF

    # EVENTS
    def run(self, lanes, accesses=None):
        """Build the stream from frames per link in arrival order.

        accesses maps an event index to the accesses applied just before that event is
        retired; the key None applies them after the last event.
        """
        accesses = accesses or {}
        queues = [deque(frames) for frames in lanes]
        packets = []
        build = None
        index = 0

        while True:
            for access in accesses.get(index, []):
                packets.append(self.apply(access))

            # heads of disabled links are discarded
            for link in range(LINKS):
                if not self.enabled(link):
                    queues[link].clear()

            if build is None:
                heads = [link for link in range(LINKS) if queues[link]]
                if not heads:
                    break
                build = queues[heads[0]][0].crossing

            # late heads are discarded with their data
            for link in range(LINKS):
                while queues[link] and relation(queues[link][0].crossing, build) == "late":
                    queues[link].popleft()
            if not any(queues[link] for link in range(LINKS)):
                break

            packets.append(self.retire(build, queues))
            build = (build + 1) % MODULUS
            index += 1

        for access in accesses.get(None, []):
            packets.append(self.apply(access))
        return packets

    def retire(self, build, queues):
        status = [DISABLED] * LINKS
        used = {}
        for link in range(LINKS):
            if not self.enabled(link):
                continue
            queue = queues[link]
            head = queue[0] if queue else None
            if head is not None and relation(head.crossing, build) == "current" and head.on_time:
                queue.popleft()
                status[link] = TRUNCATED if head.trunc else PRESENT
                used[link] = head
            else:
                # a current frame after the timeout is late for the next event
                status[link] = MISSING
                if head is not None and relation(head.crossing, build) == "current":
                    queue.popleft()

        order = sorted(used, key=lambda link: (self.layer(link), link))
        clusters = [payload for link in order for payload in used[link].clusters]
        received = sum(len(used[link].clusters) for link in used)
        kept = clusters[:MAX_KEPT]
        rows = [header_row(build, len(kept), received, status)] + cluster_rows(kept)
        return Packet(rows=rows, kind="event", crossing=build, status=status, kept=len(kept), received=received)


def row_count(kept):
    return 1 + (kept + 3) // 4
