"""Reference model of Banksia-ROP at the level of records, words and tiles.

The arithmetic and the tile rules follow the interface specification, sections
Pixel function and L2 channels. Timing is modelled only where it decides an
order or a figure that the testbench measures (latency and issue spacing).
"""

from fractions import Fraction

SLOTS = 4
WORDS_PER_TILE = 32
SAMPLES_PER_WORD = 8

FACTOR_ZERO = 0
FACTOR_ONE = 1
FACTOR_SRC_COLOR = 2
FACTOR_ONE_MINUS_SRC_COLOR = 3
FACTOR_DST_COLOR = 4
FACTOR_ONE_MINUS_DST_COLOR = 5
FACTOR_SRC_ALPHA = 6
FACTOR_ONE_MINUS_SRC_ALPHA = 7
FACTOR_DST_ALPHA = 8
FACTOR_ONE_MINUS_DST_ALPHA = 9
FACTOR_CONST_COLOR = 10
FACTOR_ONE_MINUS_CONST_COLOR = 11
FACTOR_CONST_ALPHA = 12
FACTOR_ONE_MINUS_CONST_ALPHA = 13
FACTOR_SRC_ALPHA_SATURATE = 14
FACTOR_RESERVED = 15

EQUATION_ADD = 0
EQUATION_SUBTRACT = 1
EQUATION_REVERSE_SUBTRACT = 2
EQUATION_MIN = 3
EQUATION_MAX = 4

COMMAND_APPLY = 1
COMMAND_FAST_CLEAR = 2
COMMAND_FLUSH = 3

BLEND_RESET = 0x0F001001
BLEND_MASK = 0x0F7FF7FF

ALPHA = 3


# fp16 to unorm8

def fp16_value(bits):
    """Exact value of a finite FP16 number, or None for NaN and infinities."""
    sign = -1 if bits & 0x8000 else 1
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x3FF
    if exponent == 0x1F:
        return None
    if exponent == 0:
        return sign * Fraction(fraction, 1 << 24)
    return sign * Fraction(0x400 | fraction, 1 << 25) * (1 << exponent)


def fp16_to_unorm8(bits):
    bits &= 0xFFFF
    negative = bool(bits & 0x8000)
    if (bits & 0x7C00) == 0x7C00:
        if bits & 0x3FF:
            return 0
        return 0 if negative else 255
    if negative:
        return 0
    value = fp16_value(bits)
    if value >= 1:
        return 255
    return round(value * 255)


def convert_color(color):
    """RGBA FP16 (red in bits [15:0]) to an RGBA8 sample (red in bits [7:0])."""
    sample = 0
    for channel in range(4):
        sample |= fp16_to_unorm8(color >> (16 * channel)) << (8 * channel)
    return sample


# samples

def channels(sample):
    return [(sample >> (8 * channel)) & 0xFF for channel in range(4)]


def pack(values):
    sample = 0
    for channel, value in enumerate(values):
        sample |= (value & 0xFF) << (8 * channel)
    return sample


# blend

def decode_blend(register):
    return {
        "color_src": register & 0xF,
        "color_dst": (register >> 4) & 0xF,
        "color_equation": (register >> 8) & 0x7,
        "alpha_src": (register >> 12) & 0xF,
        "alpha_dst": (register >> 16) & 0xF,
        "alpha_equation": (register >> 20) & 0x7,
        "write_mask": (register >> 24) & 0xF,
    }


def factor_value(code, channel, source, destination, constant):
    if code == FACTOR_ONE:
        return 255
    if code == FACTOR_SRC_COLOR:
        return source[channel]
    if code == FACTOR_ONE_MINUS_SRC_COLOR:
        return 255 - source[channel]
    if code == FACTOR_DST_COLOR:
        return destination[channel]
    if code == FACTOR_ONE_MINUS_DST_COLOR:
        return 255 - destination[channel]
    if code == FACTOR_SRC_ALPHA:
        return source[ALPHA]
    if code == FACTOR_ONE_MINUS_SRC_ALPHA:
        return 255 - source[ALPHA]
    if code == FACTOR_DST_ALPHA:
        return destination[ALPHA]
    if code == FACTOR_ONE_MINUS_DST_ALPHA:
        return 255 - destination[ALPHA]
    if code == FACTOR_CONST_COLOR:
        return constant[channel]
    if code == FACTOR_ONE_MINUS_CONST_COLOR:
        return 255 - constant[channel]
    if code == FACTOR_CONST_ALPHA:
        return constant[ALPHA]
    if code == FACTOR_ONE_MINUS_CONST_ALPHA:
        return 255 - constant[ALPHA]
    if code == FACTOR_SRC_ALPHA_SATURATE:
        if channel == ALPHA:
            return 255
        return min(source[ALPHA], 255 - destination[ALPHA])
    return 0


def round_divide(product):
    """Product divided by 255, rounded to nearest and clamped to [0, 255]."""
    if product < 0:
        return 0
    return min(255, (product + 127) // 255)


def blend_channel(equation, source, destination, source_factor, destination_factor):
    if equation == EQUATION_MIN:
        return min(source, destination)
    if equation == EQUATION_MAX:
        return max(source, destination)
    weighted_source = source * source_factor
    weighted_destination = destination * destination_factor
    if equation == EQUATION_SUBTRACT:
        return round_divide(weighted_source - weighted_destination)
    if equation == EQUATION_REVERSE_SUBTRACT:
        return round_divide(weighted_destination - weighted_source)
    return round_divide(weighted_source + weighted_destination)


def blend_sample(blend_register, constant, source, destination):
    """Result of one covered sample: blend register, RGBA8 constant, converted source and destination."""
    state = decode_blend(blend_register)
    source_channels = channels(source)
    destination_channels = channels(destination)
    constant_channels = channels(constant)
    result = []
    for channel in range(4):
        if channel == ALPHA:
            codes = (state["alpha_src"], state["alpha_dst"], state["alpha_equation"])
        else:
            codes = (state["color_src"], state["color_dst"], state["color_equation"])
        if not (state["write_mask"] >> channel) & 1:
            result.append(destination_channels[channel])
            continue
        source_factor = factor_value(codes[0], channel, source_channels, destination_channels, constant_channels)
        destination_factor = factor_value(codes[1], channel, source_channels, destination_channels, constant_channels)
        result.append(blend_channel(codes[2], source_channels[channel], destination_channels[channel],
                                    source_factor, destination_factor))
    return pack(result)


# records

def make_record(color, coverage, coarse, tile):
    return (color & (2**64 - 1)) | (coverage & 0xFFFF) << 64 | (coarse & 0xF) << 80 | (tile & 0xFFFF) << 84


def decode_record(record):
    return {
        "color": record & (2**64 - 1),
        "coverage": (record >> 64) & 0xFFFF,
        "coarse": (record >> 80) & 0xF,
        "tile": (record >> 84) & 0xFFFF,
    }


def coverage_bit(row, word_sample):
    """Coverage bit of word sample w in row r: 4(2r + w/4) + w mod 4, which is 8r + w."""
    return 4 * (2 * row + word_sample // 4) + word_sample % 4


def fine_pixels_equal(samples):
    return int(len(set(samples[0:4])) == 1) | int(len(set(samples[4:8])) == 1) << 1


# l2 channel beats

class Beat:
    def __init__(self, tile, beat, data, equal, clear, last):
        self.tile = tile
        self.beat = beat
        self.data = list(data)
        self.equal = equal
        self.clear = clear
        self.last = last

    def __eq__(self, other):
        return isinstance(other, Beat) and vars(self) == vars(other)

    def __repr__(self):
        return "Beat(tile=%04x, beat=%d, clear=%d, last=%d, equal=%d)" % (
            self.tile, self.beat, self.clear, self.last, self.equal)


def clear_tile_beat(tile, color):
    return Beat(tile, 0, [color] + [0] * (SAMPLES_PER_WORD - 1), 0b11, True, True)


class L2Slice:
    """Tiles held by the L2, each either cleared to one color or 32 stored words."""

    def __init__(self):
        self.tiles = {}

    def preload(self, tile, words, equal=None):
        if equal is None:
            equal = [fine_pixels_equal(word) for word in words]
        self.tiles[tile] = ("data", [list(word) for word in words], list(equal))

    def preload_clear(self, tile, color):
        self.tiles[tile] = ("clear", color)

    def fill_beats(self, tile):
        image = self.tiles.get(tile)
        if image is None:
            image = ("data", [[0] * SAMPLES_PER_WORD for _ in range(WORDS_PER_TILE)], [0b11] * WORDS_PER_TILE)
        if image[0] == "clear":
            return [clear_tile_beat(tile, image[1])]
        return [Beat(tile, index, image[1][index], image[2][index], False, index == WORDS_PER_TILE - 1)
                for index in range(WORDS_PER_TILE)]

    def store(self, beats):
        first = beats[0]
        if first.clear:
            self.tiles[first.tile] = ("clear", first.data[0])
            return
        assert [beat.beat for beat in beats] == list(range(WORDS_PER_TILE))
        self.tiles[first.tile] = ("data", [beat.data for beat in beats], [beat.equal for beat in beats])


class FillReceiver:
    """Which fill beats the block takes and which it drops and counts."""

    def __init__(self):
        self.outstanding = None
        self.expected = 0
        self.taken = []
        self.dropped = 0

    def request(self, tile):
        assert self.outstanding is None
        self.outstanding = tile
        self.expected = 0
        self.taken = []

    def beat(self, beat):
        """Returns True once the outstanding fill is complete."""
        matches = (self.outstanding is not None and beat.tile == self.outstanding and beat.beat == self.expected
                   and (not beat.clear or self.expected == 0))
        if not matches:
            self.dropped = min(255, self.dropped + 1)
            return False
        self.taken.append(beat)
        if beat.clear or beat.beat == WORDS_PER_TILE - 1:
            self.outstanding = None
            return True
        self.expected += 1
        return False


# tile slots

class Slot:
    def __init__(self, tile):
        self.tile = tile
        self.dirty = False
        self.clear_color = 0
        self.cleared = [False] * WORDS_PER_TILE
        self.words = [[0] * SAMPLES_PER_WORD for _ in range(WORDS_PER_TILE)]
        self.equal = [0] * WORDS_PER_TILE

    def clear(self, color):
        self.clear_color = color
        self.cleared = [True] * WORDS_PER_TILE
        self.equal = [0b11] * WORDS_PER_TILE

    def read_word(self, index):
        if self.cleared[index]:
            return [self.clear_color] * SAMPLES_PER_WORD
        return list(self.words[index])

    def read_equal(self, index):
        return 0b11 if self.cleared[index] else self.equal[index]

    def eviction_beats(self):
        if all(self.cleared):
            return [clear_tile_beat(self.tile, self.clear_color)]
        return [Beat(self.tile, index, self.read_word(index), self.read_equal(index), False,
                     index == WORDS_PER_TILE - 1) for index in range(WORDS_PER_TILE)]

    def fill(self, beats):
        if beats[0].clear:
            self.clear(beats[0].data[0])
            return
        for beat in beats:
            self.words[beat.beat] = list(beat.data)
            self.equal[beat.beat] = beat.equal
            self.cleared[beat.beat] = False


class Block:
    """Records and commands in the order in which they take effect (the cut-point order)."""

    def __init__(self, l2=None):
        self.l2 = l2 if l2 is not None else L2Slice()
        self.reset()

    def reset(self):
        self.slots = [None] * SLOTS
        self.victim = 0
        self.applied_blend = BLEND_RESET
        self.applied_constant = 0
        self.applied_clear_color = 0
        self.shadow_blend = BLEND_RESET
        self.shadow_constant = 0
        self.shadow_clear_color = 0
        self.evictions = []

    def core_reset(self):
        """Dirty tiles are lost and the applied state returns to its reset values."""
        self.slots = [None] * SLOTS
        self.victim = 0
        self.applied_blend = BLEND_RESET
        self.applied_constant = 0
        self.applied_clear_color = 0

    def find(self, tile):
        for index, slot in enumerate(self.slots):
            if slot is not None and slot.tile == tile:
                return index
        return None

    def evict(self, index):
        slot = self.slots[index]
        if slot is not None and slot.dirty:
            beats = slot.eviction_beats()
            self.evictions.append(beats)
            self.l2.store(beats)

    def load(self, tile):
        """Miss: the round-robin victim is evicted when dirty, then the tile is filled."""
        index = self.victim
        self.victim = (self.victim + 1) % SLOTS
        self.evict(index)
        slot = Slot(tile)
        slot.fill(self.l2.fill_beats(tile))
        self.slots[index] = slot
        return index

    def resident(self):
        return [slot is not None for slot in self.slots]

    def tile_words(self, tile):
        """A tile's words as a read returns them, wherever the tile is held."""
        index = self.find(tile)
        if index is not None:
            slot = self.slots[index]
            return [slot.read_word(word) for word in range(WORDS_PER_TILE)]
        beats = self.l2.fill_beats(tile)
        if beats[0].clear:
            return [[beats[0].data[0]] * SAMPLES_PER_WORD for _ in range(WORDS_PER_TILE)]
        return [beat.data for beat in beats]

    def pixel(self, record):
        fields = decode_record(record)
        index = self.find(fields["tile"])
        if index is None:
            index = self.load(fields["tile"])
        slot = self.slots[index]
        source = convert_color(fields["color"])
        for row in range(2):
            word_index = 2 * fields["coarse"] + row
            covered = [(fields["coverage"] >> coverage_bit(row, sample)) & 1 for sample in range(SAMPLES_PER_WORD)]
            if not any(covered):
                continue
            old = slot.read_word(word_index)
            new = list(old)
            for sample in range(SAMPLES_PER_WORD):
                if covered[sample]:
                    new[sample] = blend_sample(self.applied_blend, self.applied_constant, source, old[sample])
            slot.words[word_index] = new
            slot.cleared[word_index] = False
            slot.equal[word_index] = fine_pixels_equal(new)
            slot.dirty = True

    def write_register(self, name, value):
        setattr(self, "shadow_" + name, value & 0xFFFFFFFF)

    def command(self, code):
        if code == COMMAND_APPLY:
            self.applied_blend = self.shadow_blend & BLEND_MASK
            self.applied_constant = self.shadow_constant
            self.applied_clear_color = self.shadow_clear_color
        elif code == COMMAND_FAST_CLEAR:
            for slot in self.slots:
                if slot is not None:
                    slot.clear(self.applied_clear_color)
                    slot.dirty = True
        elif code == COMMAND_FLUSH:
            for index in range(SLOTS):
                self.evict(index)
            self.slots = [None] * SLOTS

    def run(self, events):
        """Events are ("record", value), ("register", name, value) and ("command", code)."""
        for event in events:
            if event[0] == "record":
                self.pixel(event[1])
            elif event[0] == "register":
                self.write_register(event[1], event[2])
            elif event[0] == "command":
                self.command(event[1])


# timing

QUEUE_RECORDS = 64


def beats_per_pixel(lanes):
    assert lanes in (4, 8)
    return 16 // lanes


def same_address_spacing(lanes):
    """Edges from one issue to the earliest issue of a pixel on the same coarse pixel.

    Beat k is read at e + 1 + k and written at e + 7 + k, and a later read must
    come one edge after the write. A word's clear bit drops with its last write,
    which at four lanes is the second half-beat, so the spacing grows by one there.
    """
    return 6 + beats_per_pixel(lanes) // 2


def scoreboard_entries(lanes):
    """The issue register and the older issue slots that the head is compared with."""
    return same_address_spacing(lanes) - 1


def schedule(records, lanes=8):
    """Acceptance, issue and last-write edges of resident pixels, with no command or tile traffic.

    Each record is (offer edge, tile, coarse), in order. A record is accepted at
    the first edge from its offer at which se_ready is high. The front end runs
    edge by edge: a record that finds the queue and its read stage empty, and the
    prefetch register free or loading the head, is written into the prefetch
    register at the next edge, and any other one passes through the queue macro. The head loads from the
    prefetch register, one pixel issues every 16 / LANES edges, and a pixel
    waits for the spacing after the last issue on its coarse pixel.
    """
    beats = beats_per_pixel(lanes)
    spacing = same_address_spacing(lanes)
    accepted = [None] * len(records)
    issued = [None] * len(records)
    last_issue = {}
    previous = None
    port = None
    queue = []
    read_stage = None
    prefetch = None
    head = None
    credit = QUEUE_RECORDS
    credit_late = False
    se_ready = True
    offered = 0
    edge = 0
    while None in issued:
        if edge > max(record[0] for record in records) + 16 * len(records) + 64:
            raise RuntimeError("records still waiting at edge %d" % edge)

        # hold and issue
        issue_take = False
        if head is not None:
            tile, coarse = records[head][1:]
            issue_take = previous is None or edge >= previous + beats
            if (tile, coarse) in last_issue:
                issue_take = issue_take and edge >= last_issue[(tile, coarse)] + spacing
        if issue_take:
            issued[head] = edge
            previous = edge
            last_issue[records[head][1:]] = edge

        # head, prefetch, read stage and queue
        head_load = (head is None or issue_take) and prefetch is not None
        prefetch_open = prefetch is None or head_load
        record_read = (read_stage is None or prefetch_open) and len(queue) > 0
        bypass = port is not None and not queue and read_stage is None and prefetch_open
        if head is None or issue_take:
            head = prefetch if head_load else None
        if prefetch_open:
            prefetch = read_stage
        if read_stage is None or prefetch_open:
            read_stage = queue.pop(0) if record_read else None
        if bypass:
            prefetch = port
        elif port is not None:
            assert len(queue) < QUEUE_RECORDS
            queue.append(port)

        # port register and credit
        accept = se_ready and offered < len(records) and records[offered][0] <= edge
        port = None
        if accept:
            accepted[offered] = edge
            port = offered
            offered += 1
        credit_taken = credit - 1 if accept else credit
        assert credit_taken >= 0
        credit = credit_taken + 1 if credit_late else credit_taken
        se_ready = credit_late or credit_taken != 0
        credit_late = record_read or bypass
        edge += 1

    return [(accepted[i], issued[i], issued[i] + 7 + beats - 1) for i in range(len(records))]
