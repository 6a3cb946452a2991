import os
import sys
import traceback
import zlib

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import fss_model as model
import gen_cases

CASES = os.path.join(HERE, os.pardir, "tests", "cases")
results = []


def check(name, condition):
    results.append((name, bool(condition)))
    if not condition:
        print(f"FAIL {name}")


def flat_pixels(value):
    return [value] * model.TILE_PIXELS


# crc

def test_crc():
    check("crc of 123456789", zlib.crc32(b"123456789") == 0xCBF43926)
    check("crc of the fox", zlib.crc32(b"The quick brown fox jumps over the lazy dog") == 0x414FA339)
    words = [0x3231, 0x3433, 0x3635, 0x3837]
    check("link crc takes the low byte first", model.link_crc(words) == 0x9AE0DAAF)
    beat = model.pixel_beat(int.from_bytes(b"123456", "little"))
    check("tile crc takes tin_data[7:0] first", model.tile_crc([beat]) == 0x0972D361)
    check("hash entry", model.hash_entry(0xCBF43926) == 0xCBF43926)
    check("hash entry sets valid", model.hash_entry(0x12345678) == 0x92345678)

    store = model.HashStore()
    store.write(513, 0x0F0F0F0F)
    check("hash word layout", store.word(256) == 0x8F0F0F0F << 32 and model.HashStore.location(513) == (1, 0, 32))
    check("hash match", store.matches(513, 0x8F0F0F0F) and not store.matches(512, 0x0F0F0F0F))
    store.clear(513)
    check("cleared entry never matches", not store.matches(513, 0x0F0F0F0F) and store.word(256) == 0)


# colour conversion

def test_ycocg():
    green, blue = np.meshgrid(np.arange(256), np.arange(256), indexing="ij")
    exact = True
    ranges = [0, 0, 0, 0, 0, 0]
    for red in range(256):
        y, co, cg = model.ycocg(np.full_like(green, red), green, blue)
        back = model.ycocg_inverse(y, co, cg)
        exact &= bool((back[0] == red).all() and (back[1] == green).all() and (back[2] == blue).all())
        ranges = [min(ranges[0], y.min()), max(ranges[1], y.max()), min(ranges[2], co.min()),
                  max(ranges[3], co.max()), min(ranges[4], cg.min()), max(ranges[5], cg.max())]
    check("ycocg-r round trip of every colour", exact)
    check("ycocg-r ranges", ranges == [0, 255, -255, 255, -255, 255])
    check("ycocg-r of one colour", model.ycocg(200, 100, 50) == (112, 150, -25))


# transform and quantisation

def reference_transform(block):
    rows = [[(sum(model.TRANSFORM[u][j] * block[r][j] for j in range(8)) + 4) >> 3
             for u in range(8)] for r in range(8)]
    return [[(sum(model.TRANSFORM[v][r] * rows[r][u] for r in range(8)) + 4) >> 3
             for u in range(8)] for v in range(8)]


def test_transform():
    rng = np.random.default_rng(5)
    same = True
    for _ in range(200):
        block = rng.integers(-255, 256, (8, 8))
        same &= reference_transform(block.tolist()) == model.forward_transform(block).tolist()
    check("transform against the formula", same)

    full = model.forward_transform(np.full((8, 8), 255))
    check("largest coefficient 16320", full[0][0] == 16320 and np.abs(full).max() == 16320)
    check("16320 at step 5 is 510", model.quantise(np.array([16320, -16320]), 5).tolist() == [510, -510])
    check("quantiser rounds toward zero", model.quantise(np.array([-33, -31, 31, 64]), 5).tolist() == [-1, 0, 0, 2])
    check("configured step 2 is taken as 5", model.effective_step(2) == 5 and model.effective_step(9) == 9)


def test_zigzag():
    check("zigzag start", model.ZIGZAG[:6] == [(0, 0), (0, 1), (1, 0), (2, 0), (1, 1), (0, 2)])
    check("zigzag end", model.ZIGZAG[-3:] == [(6, 7), (7, 6), (7, 7)])
    check("zigzag covers the block", sorted(model.ZIGZAG) == [(v, u) for v in range(8) for u in range(8)])


# dct coding

def test_flat_dct():
    symbols = model.dct_symbols(flat_pixels(model.colour(40, 200, 90)), 5)
    check("flat tile has 48 end-of-block symbols", symbols.count(model.EOB) == 48)
    groups = []
    current = []
    for symbol in symbols:
        if symbol == model.EOB:
            groups.append(current)
            current = []
        else:
            current.append(symbol)
    dc_only = all(len(group) == 1 and model.symbol_fields(group[0])[0] == 0 for group in groups)
    check("flat tile has DC terms only", len(symbols) == 96 and dc_only)
    y, co, cg = model.ycocg(40, 200, 90)
    expected = [64 * value >> 5 for value in (y - 128, co, cg)]
    levels = [model.symbol_fields(groups[index][0])[1] for index in range(3)]
    check("flat tile DC levels", levels == expected)


def test_largest_dct():
    pixels = gen_cases.flatten(gen_cases.largest(np.random.default_rng(11)))
    symbols = model.dct_symbols(pixels, 5)
    words = model.pack_symbols(symbols)
    levels = [model.symbol_fields(s)[1] for s in symbols if s != model.EOB]
    check("largest tile is 780 words at step 5", len(words) == 780 and len(symbols) == 3120)
    check("largest tile levels fit 10 bits", max(abs(level) for level in levels) <= 511)
    coded = model.code_tile(model.tile_beats(pixels, True), 0, 0, 5)
    check("largest tile is coded as dct", coded.kind == model.KIND_DCT and len(coded.words) == 780)


# palette coding

def test_palette():
    value = model.colour(0x12, 0x34, 0x56)
    coded = model.code_tile(model.tile_beats(flat_pixels(value), True), 3, 2, 8)
    check("flat tile words", coded.kind == model.KIND_PALETTE and coded.words == [0x123456, 0, 0x3FF])

    colours = [model.colour(1, 2, 3), model.colour(4, 5, 6), model.colour(7, 8, 9), model.colour(10, 11, 12)]
    pixels = [colours[1]] * 10 + [colours[3]] * 500 + [colours[0]] * 14 + [colours[2]] * 500
    coded = model.code_tile(model.tile_beats(pixels), 0, 0, 8)
    check("colours in order of first appearance", coded.words[0] == 3 << 48 | colours[3] << 24 | colours[1]
          and coded.words[1] == colours[2] << 24 | colours[0])
    symbols = model.unpack_symbols(coded.words[2:])
    check("palette runs", symbols == [9, 1 << 14 | 499, 2 << 14 | 13, 3 << 14 | 499])

    pixels[5] = model.colour(99, 99, 99)
    coded = model.code_tile(model.tile_beats(pixels), 0, 0, 8)
    check("five colours go to dct", coded.kind == model.KIND_DCT)

    pixels = [colours[index % 2] for index in range(model.TILE_PIXELS)]
    coded = model.code_tile(model.tile_beats(pixels), 0, 0, 8)
    check("largest palette tile is 258 words", len(coded.words) == 258)


# head

def test_requantise():
    symbols = [model.level_symbol(0, 3), model.level_symbol(2, 1), model.level_symbol(0, -5),
               model.EOB, model.level_symbol(5, -1), model.EOB]
    expected = [model.level_symbol(0, 1), model.level_symbol(3, -2), model.EOB, model.EOB]
    check("requantisation drops zeros into the next run", model.requantise(symbols, 1) == expected)
    check("requantisation at the base step", model.requantise(symbols, 0) == symbols)


def test_descriptors():
    window = model.Window(1, 2, 30, 33)
    descriptor = model.config_descriptor(2, window, 11)
    check("config descriptor", model.config_descriptor_fields(descriptor) == (2, window, 11)
          and model.descriptor_kind(descriptor) == model.KIND_CONFIG)
    descriptor = model.tile_descriptor(model.KIND_DCT, 59, 33, 15, 780)
    check("tile descriptor", model.tile_descriptor_fields(descriptor) == (1, 59, 33, 15, 780))
    check("empty window", not model.Window(3, 0, 2, 5).contains(2, 1))


def test_packets():
    tile = model.LinkTile(model.KIND_DCT, 5, 3, 9, list(range(1, 3121)))
    cut = model.packets(tile, 250)
    lengths = [len(packet) - 6 for packet in cut]
    check("packets of 254 words", lengths == [254] * 12 + [72])
    check("sequence numbers wrap", [packet[0] >> 8 for packet in cut[:8]] == [250, 251, 252, 253, 254, 255, 0, 1])
    check("first and last flags", cut[0][0] & 0xF0 == 0x60 and cut[1][0] & 0xF0 == 0x40
          and cut[-1][0] & 0xF0 == 0x50)
    check("header word 1", all(packet[1] == 5 << 10 | 3 << 4 | 9 for packet in cut))
    check("packet index", [packet[3] for packet in cut] == list(range(13)))
    crc_ok = all(model.link_crc(packet[:-2]) == packet[-2] | packet[-1] << 16 for packet in cut)
    check("packet crc", crc_ok)

    value = model.colour(0xAB, 0xCD, 0xEF)
    tile = model.link_tile(model.tile_descriptor(model.KIND_PALETTE, 2, 1, 8, 3),
                           [0xABCDEF, 0, 0x3FF], model.Window(1, 0, 5, 5), 12)
    words = model.packets(tile, 0)[0]
    expected = [0x0030, 1 << 10 | 1 << 4, 12, 0, 0xCDEF, 0x00AB, 0, 0, 0, 0, 0, 0, 0x3FF, 0, 0, 0]
    check("palette packet", words[:-2] == expected and value == 0xABCDEF)


# whole block

def single_tile_stream():
    pixels = gen_cases.flatten(gen_cases.gradient(np.random.default_rng(2)))
    other = gen_cases.flatten(gen_cases.glyphs(np.random.default_rng(3)))
    beats = [model.config_beat(model.geometry_word(1, 1)),
             model.config_beat(model.window_word(1, 1, 0, 1, 0))]
    for tile in [pixels, pixels, other]:
        beats += model.tile_beats(tile, True)
    beats.append(model.config_beat(model.refresh_word(0, 0, 0, 0)))
    beats += model.tile_beats(other, True)
    beats += model.tile_beats(other, True)
    beats.append(model.config_beat(model.window_word(1, 0, 0, 0, 0)))
    beats += model.tile_beats(other, True)
    beats += model.tile_beats(other, True)[:300]
    beats += model.tile_beats(other, True)[:511] + [model.pixel_beat(0), model.pixel_beat(0, last=True)]
    beats += model.tile_beats(other)
    return beats


def test_stream():
    beats = [model.pixel_beat(0)] * 5 + single_tile_stream()
    result = model.run(beats)
    skipped = [event.skipped for event in result.top.events]
    check("skip, refresh and window clear", skipped == [False, True, False, False, True, False])
    check("cut tiles are discarded", len(result.top.events) == 6)
    head0, head1 = result.heads[0], result.heads[1]
    check("head 0 sees every coded tile", len(head0.tiles) == 4)
    check("head 1 sees its window", len(head1.tiles) == 1 and head1.tiles[0].x == 0)
    sequence = [packet[0] >> 8 for packet in head0.packets]
    check("sequence numbers from 0", sequence == list(range(len(head0.packets))))

    result = model.run(beats, head_en=0x1)
    check("disabled heads send nothing", result.heads[0].words and not result.heads[1].words)

    geometry = model.config_beat(model.geometry_word(0, 63))
    top = model.Top()
    top.beat(geometry)
    top.beat(model.tile_beats(flat_pixels(0), True)[0])
    check("geometry is clamped", (top.tiles_x, top.tiles_y) == (1, 34))

    beats = [model.config_beat(model.geometry_word(3, 2))]
    for index in range(6):
        if index == 3:
            beats.append(model.config_beat(9 << 44, first=True))
        beats += model.tile_beats(flat_pixels(index), index == 0)
    places = [(event.tile.x, event.tile.y) for event in model.run(beats).top.events]
    check("tin_first is ignored on a configuration beat", places == [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)])


# generated cases

def reassemble(packets):
    tiles = []
    current = None
    for packet in packets:
        if packet[0] & 0x20:
            current = [packet[0] & 0xFF, packet[1]]
        current += packet[4:-2]
        if packet[0] & 0x10:
            tiles.append(current)
    return tiles


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle]


def read_library(path):
    values = read_words(path)
    records = []
    index = 0
    while values[index] != 0x10000:
        count = values[index] & 0xFFFF
        records.append(values[index + 1:index + 1 + count])
        index += 1 + count
    return records


def test_cases():
    """Every case folder against the model, run on the beats that reach the core: the generator's
    streams give the pixel beats that the tile input discards after mrst_n (a case's cuts)."""
    streams = {stream.name: stream for stream in (builder() for builder in gen_cases.CASES)}
    names = sorted(name for name in os.listdir(CASES) if os.path.isdir(os.path.join(CASES, name)))
    check("every case is generated", names == sorted(streams))
    for name in names:
        folder = os.path.join(CASES, name)
        lines = open(os.path.join(folder, "info.txt")).read().splitlines()
        info = dict(line.split("=") for line in lines if not line.startswith("#"))
        beats = model.read_stim(os.path.join(folder, "stim.hex"))
        check(f"{name} beats", len(beats) == int(info["beats"]) and len(beats) <= gen_cases.MAX_BEATS)
        stream = streams.get(name)
        check(f"{name} stimulus is the generator's", stream is not None and beats == stream.beats)
        if stream is None:
            continue
        result = model.run(stream.accepted(), int(info["head_en"]))
        for head in result.heads:
            words = read_words(os.path.join(folder, f"link{head.head_id}.hex"))
            check(f"{name} link {head.head_id}", words == head.words + [0x10000])
            library = os.path.join(folder, f"tiles{head.head_id}.hex")
            if int(info[f"library_{head.head_id}"]) or os.path.exists(library):
                records = read_library(library)
                sent = reassemble(head.packets)
                check(f"{name} library {head.head_id}", all(tile in records for tile in sent)
                      and len(records) == int(info[f"library_{head.head_id}"]))


def main():
    tests = [test_crc, test_ycocg, test_transform, test_zigzag, test_flat_dct, test_largest_dct,
             test_palette, test_requantise, test_descriptors, test_packets, test_stream, test_cases]
    for test in tests:
        try:
            test()
        except Exception:
            traceback.print_exc()
            check(test.__name__, False)
    failed = [name for name, passed in results if not passed]
    verdict = "PASS" if not failed else "FAIL"
    print(f"model self-test {verdict}: {len(results) - len(failed)} of {len(results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
