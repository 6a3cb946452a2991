import zlib
from dataclasses import dataclass, field

import numpy as np

TILE_SIZE = 32
TILE_BEATS = 512
TILE_PIXELS = 1024
MAX_TILES_X = 60
MAX_TILES_Y = 34
HEADS = 4

HASH_WORDS = 1024
HASH_BANK_WORDS = 256

MIN_BASE_STEP = 5
RESET_BASE_STEP = 8
BLOCKS = 16
CHANNELS = 3
EOB = 0

PACKET_PAYLOAD = 254
LINK_HEADER_WORDS = 4
LINK_CRC_WORDS = 2

KIND_PALETTE = 0
KIND_DCT = 1
KIND_CONFIG = 2

CFG_GEOMETRY = 1
CFG_BASE_STEP = 2
CFG_WINDOW = 3
CFG_RATE_STEP = 4
CFG_REFRESH = 5

BIT_CFG = 50
BIT_LAST = 49
BIT_FIRST = 48
END_BEAT = (1 << 52) - 1
DATA_MASK = (1 << 48) - 1


# beats

def pixel_beat(data, first=False, last=False):
    return int(last) << BIT_LAST | int(first) << BIT_FIRST | (data & DATA_MASK)


def config_beat(word, first=False, last=False):
    return 1 << BIT_CFG | int(last) << BIT_LAST | int(first) << BIT_FIRST | (word & DATA_MASK)


def beat_fields(beat):
    cfg = beat >> BIT_CFG & 1
    last = beat >> BIT_LAST & 1
    first = beat >> BIT_FIRST & 1
    return cfg, last, first, beat & DATA_MASK


def pixel_pair(left, right):
    return (right & 0xFFFFFF) << 24 | (left & 0xFFFFFF)


def colour(red, green, blue):
    return red << 16 | green << 8 | blue


def tile_beats(pixels, first=False):
    """Beats of a tile given 1,024 colours in raster order."""
    beats = []
    for index in range(TILE_BEATS):
        data = pixel_pair(pixels[2 * index], pixels[2 * index + 1])
        beats.append(pixel_beat(data, first and index == 0, index == TILE_BEATS - 1))
    return beats


# configuration words

def geometry_word(tiles_x, tiles_y):
    return CFG_GEOMETRY << 44 | (tiles_y & 63) << 6 | (tiles_x & 63)


def base_step_word(step):
    return CFG_BASE_STEP << 44 | (step & 15)


def window_word(head, x0, y0, x1, y1):
    return (CFG_WINDOW << 44 | (head & 3) << 40 | (y1 & 63) << 18 | (x1 & 63) << 12
            | (y0 & 63) << 6 | (x0 & 63))


def rate_step_word(head, step):
    return CFG_RATE_STEP << 44 | (head & 3) << 40 | (step & 15)


def refresh_word(x0, y0, x1, y1):
    return CFG_REFRESH << 44 | (y1 & 63) << 18 | (x1 & 63) << 12 | (y0 & 63) << 6 | (x0 & 63)


def rectangle_fields(word):
    return word & 63, word >> 6 & 63, word >> 12 & 63, word >> 18 & 63


@dataclass(frozen=True)
class Window:
    x0: int = 0
    y0: int = 0
    x1: int = 63
    y1: int = 63

    def contains(self, x, y):
        return self.x0 <= x <= self.x1 and self.y0 <= y <= self.y1


# hashing

def tile_crc(beats):
    data = b"".join((beat & DATA_MASK).to_bytes(6, "little") for beat in beats)
    return zlib.crc32(data)


def hash_entry(crc):
    return 1 << 31 | (crc & 0x7FFFFFFF)


class HashStore:
    def __init__(self):
        self.entries = [0] * (2 * HASH_WORDS)

    def matches(self, tile, crc):
        return self.entries[tile] == hash_entry(crc)

    def write(self, tile, crc):
        self.entries[tile] = hash_entry(crc)

    def clear(self, tile):
        self.entries[tile] = 0

    def clear_all(self):
        self.entries = [0] * (2 * HASH_WORDS)

    def word(self, index):
        return self.entries[2 * index + 1] << 32 | self.entries[2 * index]

    @staticmethod
    def location(tile):
        word = tile // 2
        return word // HASH_BANK_WORDS, word % HASH_BANK_WORDS, 32 * (tile % 2)


# tile pixels

def beats_to_pixels(beats):
    pixels = []
    for beat in beats:
        pixels.append(beat & 0xFFFFFF)
        pixels.append(beat >> 24 & 0xFFFFFF)
    return pixels


def distinct_colours(pixels, limit=4):
    """Colours in order of first appearance, stopping at limit plus one."""
    colours = []
    for value in pixels:
        if value not in colours:
            colours.append(value)
            if len(colours) > limit:
                break
    return colours


# palette coding

def palette_runs(pixels, colours):
    runs = []
    for value in pixels:
        index = colours.index(value)
        if runs and runs[-1][0] == index:
            runs[-1][1] += 1
        else:
            runs.append([index, 1])
    return runs


def palette_symbol(index, length):
    return index << 14 | (length - 1)


def palette_words(pixels, colours):
    padded = colours + [0] * (4 - len(colours))
    word0 = (len(colours) - 1) << 48 | padded[1] << 24 | padded[0]
    word1 = padded[3] << 24 | padded[2]
    symbols = [palette_symbol(index, length) for index, length in palette_runs(pixels, colours)]
    return [word0, word1] + pack_symbols(symbols)


# colour conversion, YCoCg-R

def ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg


def ycocg_inverse(y, co, cg):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return red, green, blue


# transform

TRANSFORM = np.array([
    [8, 8, 8, 8, 8, 8, 8, 8],
    [12, 10, 6, 3, -3, -6, -10, -12],
    [8, 4, -4, -8, -8, -4, 4, 8],
    [10, -3, -12, -6, 6, 12, 3, -10],
    [8, -8, -8, 8, 8, -8, -8, 8],
    [6, -12, 3, 10, -10, -3, 12, -6],
    [4, -8, 8, -4, -4, 8, -8, 4],
    [3, -6, 10, -12, 12, -10, 6, -3],
], dtype=np.int64)


def forward_transform(block):
    """c[v][u] of an 8x8 block X[r][j], rows first."""
    samples = np.asarray(block, dtype=np.int64)
    rows = (samples @ TRANSFORM.T + 4) >> 3
    return (TRANSFORM @ rows + 4) >> 3


def channel_samples(pixels):
    """Y - 128, Co and Cg of a tile as 32x32 arrays."""
    values = np.asarray(pixels, dtype=np.int64).reshape(TILE_SIZE, TILE_SIZE)
    red, green, blue = values >> 16 & 0xFF, values >> 8 & 0xFF, values & 0xFF
    y, co, cg = ycocg(red, green, blue)
    return [y - 128, co, cg]


# quantisation

def effective_step(step):
    return max(step, MIN_BASE_STEP)


def quantise(coefficients, step):
    return np.sign(coefficients) * (np.abs(coefficients) >> step)


# run-level symbols

def zigzag_order():
    order = []
    for diagonal in range(15):
        cells = [(v, diagonal - v) for v in range(8) if 0 <= diagonal - v < 8]
        order += cells if diagonal % 2 else cells[::-1]
    return order


ZIGZAG = zigzag_order()


def level_symbol(run, level):
    return run << 10 | (level & 0x3FF)


def symbol_fields(symbol):
    level = symbol & 0x3FF
    if level >= 512:
        level -= 1024
    return symbol >> 10, level


def block_symbols(levels):
    symbols = []
    run = 0
    for v, u in ZIGZAG:
        level = int(levels[v][u])
        if level:
            symbols.append(level_symbol(run, level))
            run = 0
        else:
            run += 1
    symbols.append(EOB)
    return symbols


def dct_symbols(pixels, step):
    channels = channel_samples(pixels)
    symbols = []
    for block in range(BLOCKS):
        top, left = 8 * (block // 4), 8 * (block % 4)
        for samples in channels:
            coefficients = forward_transform(samples[top:top + 8, left:left + 8])
            symbols += block_symbols(quantise(coefficients, step))
    return symbols


def pack_symbols(symbols):
    words = []
    for start in range(0, len(symbols), 4):
        word = 0
        for lane, symbol in enumerate(symbols[start:start + 4]):
            word |= symbol << (16 * lane)
        words.append(word)
    return words


def unpack_symbols(words):
    return [word >> (16 * lane) & 0xFFFF for word in words for lane in range(4)]


# descriptors

def tile_descriptor(kind, x, y, base_step, words):
    return kind << 30 | x << 24 | y << 18 | base_step << 14 | words


def config_descriptor(head, window, rate_step):
    return (KIND_CONFIG << 30 | head << 28 | window.x0 << 22 | window.y0 << 16
            | window.x1 << 10 | window.y1 << 4 | rate_step)


def descriptor_kind(descriptor):
    return descriptor >> 30 & 3


def tile_descriptor_fields(descriptor):
    return (descriptor >> 30 & 3, descriptor >> 24 & 63, descriptor >> 18 & 63,
            descriptor >> 14 & 15, descriptor & 0x3FF)


def config_descriptor_fields(descriptor):
    window = Window(descriptor >> 22 & 63, descriptor >> 16 & 63,
                    descriptor >> 10 & 63, descriptor >> 4 & 63)
    return descriptor >> 28 & 3, window, descriptor & 15


# tile coder

@dataclass
class CodedTile:
    kind: int
    x: int
    y: int
    base_step: int
    words: list

    @property
    def descriptor(self):
        return tile_descriptor(self.kind, self.x, self.y, self.base_step, len(self.words))


def code_tile(beats, x, y, base_step):
    pixels = beats_to_pixels(beats)
    colours = distinct_colours(pixels)
    if len(colours) <= 4:
        return CodedTile(KIND_PALETTE, x, y, base_step, palette_words(pixels, colours))
    return CodedTile(KIND_DCT, x, y, base_step, pack_symbols(dct_symbols(pixels, base_step)))


# top

@dataclass
class TileEvent:
    frame: int
    beat: int
    tile: CodedTile
    crc: int
    skipped: bool
    windows: tuple
    rate_steps: tuple


@dataclass
class RingEntry:
    descriptor: int
    words: list = field(default_factory=list)


class Top:
    def __init__(self):
        self.tiles_x, self.tiles_y = MAX_TILES_X, MAX_TILES_Y
        self.pending_geometry = None
        self.base_step = RESET_BASE_STEP
        self.windows = [Window() for _ in range(HEADS)]
        self.rate_steps = [0] * HEADS
        self.hashes = HashStore()
        self.synchronised = False
        self.count = 0
        self.frame = -1
        self.current = []
        self.ring = []
        self.events = []
        self.position = -1

    # tile input

    def beat(self, beat):
        self.position += 1
        cfg, last, first, data = beat_fields(beat)
        if cfg:
            self.configure(data)
            return

        if first:
            self.synchronised = True
            self.start_frame()
        if not self.synchronised:
            return

        self.current.append(beat)
        if last:
            if len(self.current) == TILE_BEATS and self.count < self.tiles_x * self.tiles_y:
                self.tile(self.current, self.count % self.tiles_x, self.count // self.tiles_x)
            self.count += 1
            self.current = []

    def start_frame(self):
        self.frame += 1
        self.count = 0
        self.current = []
        if self.pending_geometry:
            self.tiles_x, self.tiles_y = self.pending_geometry
            self.pending_geometry = None
            self.hashes.clear_all()

    # configuration beats

    def configure(self, word):
        opcode = word >> 44 & 15
        head = word >> 40 & 3

        if opcode == CFG_GEOMETRY:
            tiles_x = min(max(word & 63, 1), MAX_TILES_X)
            tiles_y = min(max(word >> 6 & 63, 1), MAX_TILES_Y)
            self.pending_geometry = (tiles_x, tiles_y)
        elif opcode == CFG_BASE_STEP:
            self.base_step = effective_step(word & 15)
        elif opcode == CFG_WINDOW:
            self.windows[head] = Window(*rectangle_fields(word))
            self.write_config(head)
            self.clear_rectangle(self.windows[head])
        elif opcode == CFG_RATE_STEP:
            self.rate_steps[head] = word & 15
            self.write_config(head)
        elif opcode == CFG_REFRESH:
            self.clear_rectangle(Window(*rectangle_fields(word)))

    def clear_rectangle(self, window):
        for y in range(self.tiles_y):
            for x in range(self.tiles_x):
                if window.contains(x, y):
                    self.hashes.clear(y * self.tiles_x + x)

    # hash lookup and coding

    def tile(self, beats, x, y):
        crc = tile_crc(beats)
        index = y * self.tiles_x + x
        coded = code_tile(beats, x, y, self.base_step)
        skipped = self.hashes.matches(index, crc)
        self.events.append(TileEvent(self.frame, self.position, coded, crc, skipped,
                                     tuple(self.windows), tuple(self.rate_steps)))
        if skipped:
            return

        self.ring.append(RingEntry(coded.descriptor, coded.words))
        self.hashes.write(index, crc)

    # ring writer

    def write_config(self, head):
        self.ring.append(RingEntry(config_descriptor(head, self.windows[head],
                                                     self.rate_steps[head])))


# requantisation

def requantise(symbols, shift):
    """Shift every level right by shift, dropping zeros into the next run."""
    if shift <= 0:
        return list(symbols)
    result = []
    carry = 0
    for symbol in symbols:
        if symbol == EOB:
            result.append(EOB)
            carry = 0
            continue
        run, level = symbol_fields(symbol)
        magnitude = abs(level) >> shift
        if magnitude == 0:
            carry += run + 1
            continue
        result.append(level_symbol(carry + run, magnitude if level > 0 else -magnitude))
        carry = 0
    return result


def tile_symbols(words):
    """DCT symbols of a tile's ring words, up to the 48th end of block."""
    symbols = []
    blocks = 0
    for symbol in unpack_symbols(words):
        symbols.append(symbol)
        if symbol == EOB:
            blocks += 1
            if blocks == BLOCKS * CHANNELS:
                break
    return symbols


@dataclass
class LinkTile:
    kind: int
    x: int
    y: int
    step: int
    payload: list

    @property
    def word1(self):
        return self.x << 10 | self.y << 4 | self.step

    def packet_count(self):
        return -(-len(self.payload) // PACKET_PAYLOAD)

    def record(self):
        """Library record: word 0 without sequence number, word 1, payload."""
        word0 = packet_word0(0, self.kind, True, self.packet_count() == 1)
        return [word0, self.word1] + self.payload


def link_tile(descriptor, words, window, rate_step):
    kind, x, y, base_step, _ = tile_descriptor_fields(descriptor)
    if kind == KIND_PALETTE:
        payload = [word >> (16 * lane) & 0xFFFF for word in words for lane in range(4)]
        step = 0
    else:
        payload = requantise(tile_symbols(words), rate_step - base_step)
        step = max(rate_step, base_step)
    return LinkTile(kind, x - window.x0, y - window.y0, step, payload)


# link packets

def packet_word0(sequence, kind, first, last):
    return (sequence & 0xFF) << 8 | kind << 6 | int(first) << 5 | int(last) << 4


def link_crc(words):
    return zlib.crc32(b"".join(word.to_bytes(2, "little") for word in words))


def packets(tile, sequence):
    """Link packets of a tile, the first with the given sequence number."""
    result = []
    count = tile.packet_count()
    for index in range(count):
        payload = tile.payload[index * PACKET_PAYLOAD:(index + 1) * PACKET_PAYLOAD]
        header = [packet_word0(sequence + index, tile.kind, index == 0, index == count - 1),
                  tile.word1, len(payload), index]
        crc = link_crc(header + payload)
        result.append(header + payload + [crc & 0xFFFF, crc >> 16])
    return result


# head

class Head:
    def __init__(self, head_id):
        self.head_id = head_id
        self.window = Window()
        self.rate_step = 0
        self.sequence = 0
        self.words = []
        self.packets = []
        self.tiles = []

    def walk(self, entry):
        kind = descriptor_kind(entry.descriptor)
        if kind == KIND_CONFIG:
            head, window, rate_step = config_descriptor_fields(entry.descriptor)
            if head == self.head_id:
                self.window, self.rate_step = window, rate_step
            return

        _, x, y, _, _ = tile_descriptor_fields(entry.descriptor)
        if not self.window.contains(x, y):
            return
        tile = link_tile(entry.descriptor, entry.words, self.window, self.rate_step)
        self.tiles.append(tile)
        for packet in packets(tile, self.sequence):
            self.packets.append(packet)
            self.words += packet
            self.sequence = (self.sequence + 1) % 256


# whole block

@dataclass
class Result:
    top: Top
    heads: list


def run(beats, head_en=0xF):
    """Link words of every head for an undisturbed run after rst_n.

    Undisturbed means every link always ready and every packet acknowledged,
    with no reset, head switch or mode change.
    """
    top = Top()
    for beat in beats:
        if beat >> 51:
            break
        top.beat(beat)

    heads = [Head(head_id) for head_id in range(HEADS)]
    for head in heads:
        if head_en >> head.head_id & 1:
            for entry in top.ring:
                head.walk(entry)
    return Result(top, heads)


def tile_library(top, head_id):
    """Every distinct tile that a head may deliver, in order of first appearance."""
    records = []
    seen = set()
    for event in top.events:
        window = event.windows[head_id]
        if not window.contains(event.tile.x, event.tile.y):
            continue
        tile = link_tile(event.tile.descriptor, event.tile.words, window,
                         event.rate_steps[head_id])
        record = tuple(tile.record())
        if record not in seen:
            seen.add(record)
            records.append(list(record))
    return records


# files

def read_stim(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            value = int(line, 16)
            if value >> 51:
                break
            beats.append(value)
    return beats


def write_stim(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write(f"{beat:013X}\n")
        handle.write(f"{END_BEAT:013X}\n")


def write_link(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:04X}\n")
        handle.write("10000\n")


def write_library(path, records):
    with open(path, "w") as handle:
        for record in records:
            handle.write(f"{0x10000 | len(record):05X}\n")
            for word in record:
                handle.write(f"{word:04X}\n")
        handle.write("10000\n")
