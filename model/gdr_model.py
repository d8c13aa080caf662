# Gustine-DR reference model

from dataclasses import dataclass

CHAIN_DEPTH = 40
SECTORS = 4
LAYERS = 6
EVENT_WORDS = 128
THRESHOLD_RESET = 3
SECTOR_ENABLE_RESET = 0xF

OKAY = 0
SLVERR = 2

THRESHOLD = 0x00
SECTOR_ENABLE = 0x04
CHAIN_DEPTH_REG = 0x08
COUNTER_CLEAR = 0x0C
EVENT_COUNT = 0x10
OVERFLOW_COUNT = 0x20

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# Track word fields

def stub_id(word, layer):
    return (word >> (5 * layer)) & 0x1F


def stub_ids(word):
    return tuple(stub_id(word, layer) for layer in range(LAYERS))


def chi_square_bin(word):
    return (word >> 30) & 0xF


def parameters(word):
    return (word >> 34) & 0x3FFFFFFF


def make_word(stubs, chi_square=0, params=0):
    if len(stubs) != LAYERS:
        raise ValueError("a track word holds six stub IDs")
    word = 0
    for layer, stub in enumerate(stubs):
        if not 0 <= stub < 32:
            raise ValueError(f"stub ID {stub} does not fit in 5 bits")
        word |= stub << (5 * layer)
    if not 0 <= chi_square < 16:
        raise ValueError(f"chi-square bin {chi_square} does not fit in 4 bits")
    if not 0 <= params < (1 << 30):
        raise ValueError("track parameters do not fit in 30 bits")
    return word | (chi_square << 30) | (params << 34)


# Duplicate rule

def match_count(first, second):
    count = 0
    for layer in range(LAYERS):
        a = stub_id(first, layer)
        if a != 0 and a == stub_id(second, layer):
            count += 1
    return count


def is_duplicate(first, second, threshold):
    return match_count(first, second) >= threshold


# Chain of one event

@dataclass
class ChainResult:
    kept: list
    lost: int


def remove_duplicates(words, threshold, depth=CHAIN_DEPTH):
    if not 2 <= threshold <= 4:
        raise ValueError(f"threshold {threshold} is outside 2 to 4")
    stages = []
    lost = 0
    for word in words:
        word &= MASK64
        placed = False

        # Visit the stages in order
        for index, kept in enumerate(stages):
            if is_duplicate(word, kept, threshold):
                if chi_square_bin(word) < chi_square_bin(kept):
                    stages[index] = word
                placed = True
                break

        # Take a free stage or lose the track
        if not placed:
            if len(stages) < depth:
                stages.append(word)
            else:
                lost += 1

    return ChainResult(kept=stages, lost=lost)


# Output words

@dataclass(frozen=True)
class OutputWord:
    sector: int
    event: int
    data: int
    last: bool


def drain(sector, event, kept):
    return [OutputWord(sector, event & 0xFF, word, index == len(kept) - 1)
            for index, word in enumerate(kept)]


# Fitter stream splitting

@dataclass
class StreamEvent:
    words: list
    eoe_with_word: bool


def split_events(cycles):
    """Split (valid, eoe, data) cycles into closed events and the words still open."""
    events = []
    open_words = None
    for valid, eoe, data in cycles:
        if valid:
            if open_words is None:
                open_words = []
            open_words.append(data & MASK64)
        if eoe:
            events.append(StreamEvent(open_words or [], bool(valid)))
            open_words = None
    return events, open_words


# Sector

@dataclass
class Sector:
    index: int
    depth: int = CHAIN_DEPTH
    event_number: int = 0
    event_count: int = 0
    overflow_count: int = 0
    resync: bool = True
    open_words: list = None
    admitted: bool = False

    def core_reset(self):
        self.event_number = 0
        self.event_count = 0
        self.overflow_count = 0
        self.resync = True
        self.open_words = None
        self.admitted = False

    def cycle(self, valid, eoe, data, enabled, room, threshold):
        """Take one fitter cycle and return (events counted, overflow words and tracks, output)."""
        events = 0
        overflow = 0
        output = []

        # Drop everything up to the first end-of-event after a core reset
        if self.resync:
            if valid:
                overflow += 1
            if eoe:
                self.resync = False
            return events, overflow, output

        # Decide admission at the first word
        # Buffer and queue occupancy exist only in the cycle-level design, so the
        # caller passes them in as room. Register reset pending counts as no room.
        if valid:
            if self.open_words is None:
                self.open_words = []
                self.admitted = enabled and room
            if not self.admitted or len(self.open_words) >= EVENT_WORDS:
                overflow += 1
            else:
                self.open_words.append(data & MASK64)

        # Close the event
        # Tracks lost in the chain are counted here at the end-of-event edge. The
        # design counts them some cycles later, so compare counters at quiet points.
        if eoe:
            if self.open_words:
                result = remove_duplicates(self.open_words, threshold, self.depth)
                overflow += result.lost
                output = drain(self.index, self.event_number, result.kept)
            events = 1
            self.event_number = (self.event_number + 1) & 0xFF
            self.open_words = None
            self.admitted = False

        return events, overflow, output


# Block with register file

@dataclass
class Access:
    offset: int
    data: int = 0
    wstrb: int = 0xF


class Gustine:
    def __init__(self, depth=CHAIN_DEPTH):
        self.depth = depth
        self.threshold = THRESHOLD_RESET
        self.sector_enable = SECTOR_ENABLE_RESET
        self.sectors = [Sector(index, depth) for index in range(SECTORS)]

    # Resets

    def core_reset(self):
        for sector in self.sectors:
            sector.core_reset()

    def register_reset(self):
        self.threshold = THRESHOLD_RESET
        self.sector_enable = SECTOR_ENABLE_RESET

    # Register reads

    def read_register(self, offset):
        offset &= 0xFF
        if offset == THRESHOLD:
            return self.threshold, OKAY
        if offset == SECTOR_ENABLE:
            return self.sector_enable, OKAY
        if offset == CHAIN_DEPTH_REG:
            return self.depth, OKAY
        if offset == COUNTER_CLEAR:
            return 0, OKAY
        if offset in self._event_count_offsets():
            return self.sectors[(offset - EVENT_COUNT) // 4].event_count, OKAY
        if offset in self._overflow_count_offsets():
            return self.sectors[(offset - OVERFLOW_COUNT) // 4].overflow_count, OKAY
        return 0, SLVERR

    # Register writes

    def _decode_write(self, offset, data, wstrb):
        """Return (response, register changes, sectors to clear) without applying them."""
        offset &= 0xFF
        byte0 = bool(wstrb & 1)
        if offset == THRESHOLD:
            if not byte0:
                return OKAY, {}, []
            value = data & 0x7
            if not 2 <= value <= 4:
                return SLVERR, {}, []
            return OKAY, {"threshold": value}, []
        if offset == SECTOR_ENABLE:
            if not byte0:
                return OKAY, {}, []
            return OKAY, {"sector_enable": data & 0xF}, []

        # Clear only through byte 0, like the two registers above
        if offset == COUNTER_CLEAR:
            if not byte0:
                return OKAY, {}, []
            return OKAY, {}, [k for k in range(SECTORS) if data >> k & 1]

        return SLVERR, {}, []

    def write_register(self, offset, data, wstrb=0xF):
        response, changes, clears = self._decode_write(offset, data, wstrb)
        for name, value in changes.items():
            setattr(self, name, value)
        for k in clears:
            self.sectors[k].event_count = 0
            self.sectors[k].overflow_count = 0
        return response

    # One core clock edge

    def edge(self, fitter=None, read=None, write=None, room=None, threshold=None):
        """Apply one core_clk edge, which is also a reg_clk edge when read or write is given.

        fitter holds one (valid, eoe, data) per sector, and room says per sector
        whether the buffer and queue could take a new event. Events closing at
        this edge use the THRESHOLD value from before the edge unless threshold
        gives the copy that the design made when their replay started.
        """
        fitter = fitter or [(0, 0, 0)] * SECTORS
        room = room if room is not None else [True] * SECTORS
        copy = self.threshold if threshold is None else threshold

        # Sample the read before anything changes
        read_result = self.read_register(read) if read is not None else None

        # Run the sectors with the register values from before this edge
        increments = []
        output = []
        for k, sector in enumerate(self.sectors):
            valid, eoe, data = fitter[k]
            events, overflow, words = sector.cycle(
                valid, eoe, data, bool(self.sector_enable >> k & 1), room[k], copy)
            increments.append((events, overflow))
            output.extend(words)

        # Decode the write
        write_response = None
        clears = []
        changes = {}
        if write is not None:
            write_response, changes, clears = self._decode_write(
                write.offset, write.data, write.wstrb)

        # Count, and lose the increments of a cleared sector
        for k, sector in enumerate(self.sectors):
            if k in clears:
                sector.event_count = 0
                sector.overflow_count = 0
                continue
            events, overflow = increments[k]
            sector.event_count = (sector.event_count + events) & MASK32
            sector.overflow_count = (sector.overflow_count + overflow) & MASK32

        for name, value in changes.items():
            setattr(self, name, value)

        return read_result, write_response, output

    def run(self, streams, room=None):
        """Feed per-sector cycle lists of equal length and return every output word."""
        length = max(len(stream) for stream in streams)
        output = []
        for cycle in range(length):
            fitter = [stream[cycle] if cycle < len(stream) else (0, 0, 0)
                      for stream in streams]
            output.extend(self.edge(fitter=fitter, room=room)[2])
        return output

    def _event_count_offsets(self):
        return [EVENT_COUNT + 4 * k for k in range(SECTORS)]

    def _overflow_count_offsets(self):
        return [OVERFLOW_COUNT + 4 * k for k in range(SECTORS)]
