# ============================================================================
# gen_cases.py    Writes the test vectors under tests/cases
# ============================================================================

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import alf
import picture
import stream
from stream import FORMAT_SAO, FORMAT_CDEF, FORMAT_ALF

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

REGISTER_CONTROL = 0x004
REGISTER_WIDTH = 0x008

FORMAT_NAMES = {FORMAT_SAO: "SAO", FORMAT_CDEF: "CDEF", FORMAT_ALF: "ALF"}


class Stats(collections.Counter):
    def add(self, key):
        self[key] += 1


# ----------------------------------------------------------------------------
# Parameters and filters
# ----------------------------------------------------------------------------

def random_coefficient(rng):
    pick = rng.random()
    if pick < 0.80:
        return rng.randrange(-16, 17)
    if pick < 0.95:
        return rng.randrange(-64, 64)
    return rng.choice((-128, 127))


def random_filter(rng, taps):
    return [random_coefficient(rng) for _ in range(taps)], [rng.randrange(4) for _ in range(taps)]


def fill_store(rng, store, luma_sets, chroma_sets):
    """Random APS luma filters (25 per set) and chroma alternatives (8 per set)."""
    for aps in luma_sets:
        for class_index in range(25):
            store[25 * aps + class_index] = alf.encode_luma_word(*random_filter(rng, 12))
    for aps in chroma_sets:
        for pair in range(4):
            store[200 + 4 * aps + pair] = alf.encode_chroma_word(random_filter(rng, 6), random_filter(rng, 6))


def set_sao(pic, rng, kinds=None):
    """Random SAO per CTU and component, cycling through kinds when given.

    Cr takes the type and edge class of Cb, as both standards code them once.
    """
    index = 0
    for key in sorted(pic.params):
        for plane in range(3):
            params = picture.random_sao(rng, pic.bit_depth)
            if kinds is not None:
                kind, position = kinds[index % len(kinds)]
                index += 1
                params["sao_type"] = kind
                if kind:
                    params["sao_position"] = position
                if kind == 1:
                    params["offsets"] = [rng.randrange(-7, 8) << max(0, pic.bit_depth - 10) for _ in range(4)]
                elif kind == 2:
                    params["offsets"] = [rng.randrange(0, 8), rng.randrange(0, 8),
                                         -rng.randrange(0, 8), -rng.randrange(0, 8)]
            if plane == 2 and params["sao_type"] != pic.params[key][1]["sao_type"]:
                params = pic.params[key][1].copy()
                params["offsets"] = list(reversed(params["offsets"])) if params["sao_type"] == 1 else params["offsets"]
            elif plane == 2 and params["sao_type"] == 2:
                params["sao_position"] = pic.params[key][1]["sao_position"]
            pic.params[key][plane].update({k: params[k] for k in ("sao_type", "sao_position", "offsets")})


def set_alf(pic, rng, luma_choices, chroma_choices):
    """ALF filters per CTU, taken in turn from shuffled choices, and one CTB off per component."""
    luma = list(luma_choices)
    chroma = list(chroma_choices)
    rng.shuffle(luma)
    rng.shuffle(chroma)
    keys = sorted(pic.params)
    off = rng.randrange(len(keys))
    for index, key in enumerate(keys):
        for plane in range(3):
            params = pic.params[key][plane]
            params["alf_on"] = int(index != (off + plane) % len(keys) or len(keys) < 3)
            if plane == 0:
                params["alf_filter"] = luma[index % len(luma)]
            else:
                params["alf_filter"] = chroma[(2 * index + plane - 1) % len(chroma)]


def set_cdef(pic, rng, forced=()):
    keys = sorted(pic.params)
    for index, key in enumerate(keys):
        params = picture.random_cdef(rng)
        if index < len(forced):
            params.update(forced[index])
        for plane in range(3):
            target = pic.params[key][plane]
            target.update({k: params[k] for k in ("cdef_pri", "cdef_sec", "cdef_damping")})
        chroma = picture.random_cdef(rng)
        for plane in (1, 2):
            pic.params[key][plane]["cdef_pri"] = chroma["cdef_pri"]
            pic.params[key][plane]["cdef_sec"] = chroma["cdef_sec"]


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

ALL_SAO_KINDS = ((1, 0), (2, 0), (2, 1), (2, 2), (2, 3), (1, 30), (0, 0), (1, 14), (2, 1), (1, 5))


def case_sao(name, bit_depth, ctu, picture_width, height, left, width, seed, note):
    rng = random.Random(seed)
    pic = picture.Picture(picture_width, height, bit_depth, ctu, seed)
    pic.set_skip_blocks(0.1)
    set_sao(pic, rng, ALL_SAO_KINDS)
    return dict(name=name, picture=pic, format=FORMAT_SAO, sao_ahead=False, left=left, width=width,
                store=[0] * 256, loads=[], note=note)


def case_cdef(name, bit_depth, picture_width, height, left, width, seed, note):
    rng = random.Random(seed)
    pic = picture.Picture(picture_width, height, bit_depth, 64, seed)
    pic.set_skip_blocks(0.12)
    forced = (
        dict(cdef_pri=15, cdef_sec=3, cdef_damping=3),
        dict(cdef_pri=0, cdef_sec=2, cdef_damping=1),
        dict(cdef_pri=7, cdef_sec=0, cdef_damping=0),
        dict(cdef_pri=4, cdef_sec=1, cdef_damping=2),
        dict(cdef_pri=0, cdef_sec=0, cdef_damping=0),
    )
    set_cdef(pic, rng, forced)
    return dict(name=name, picture=pic, format=FORMAT_CDEF, sao_ahead=False, left=left, width=width,
                store=[0] * 256, loads=[], note=note)


def case_alf(name, bit_depth, ctu, picture_width, height, left, width, sao_ahead, seed, note,
             luma_sets=(0, 1, 2, 3), chroma_sets=(0, 1), luma_choices=None, chroma_choices=None):
    rng = random.Random(seed)
    pic = picture.Picture(picture_width, height, bit_depth, ctu, seed)
    pic.set_skip_blocks(0.06)
    store = [0] * 256
    fill_store(rng, store, luma_sets, chroma_sets)
    if luma_choices is None:
        luma_choices = list(range(16)) + [16 + aps for aps in luma_sets]
    if chroma_choices is None:
        chroma_choices = [8 * aps + alternative for aps in chroma_sets for alternative in range(8)]
    set_alf(pic, rng, luma_choices, chroma_choices)
    if sao_ahead:
        set_sao(pic, rng, ALL_SAO_KINDS)
    loads = [(index, store[index]) for index in range(256) if store[index]]
    return dict(name=name, picture=pic, format=FORMAT_ALF, sao_ahead=sao_ahead, left=left, width=width,
                store=store, loads=loads, note=note)


def exact_case(case):
    """Places the SAO band offset and c6 = 32 sample of the ALF with SAO case."""
    pic = case["picture"]
    center_y, center_x = 13, 45
    for y in range(center_y - 6, center_y + 7):
        for x in range(center_x - 6, center_x + 8):
            pic.planes[0][y][x] = 100 if (y - center_y) % 2 == 0 else 200
            pic.skips[0][y][x] = False
    params = pic.params[(center_y // pic.ctu_size, center_x // pic.ctu_size)][0]
    params.update(sao_type=1, sao_position=12, offsets=[3, -2, 1, 5], alf_on=1, alf_filter=16 + 5)
    coefficients = [0] * 12
    coefficients[6] = 32
    store = case["store"]
    for class_index in range(25):
        store[25 * 5 + class_index] = alf.encode_luma_word(coefficients, [0] * 12)
    case["loads"] = [(index, store[index]) for index in range(256) if store[index]]
    case["exact"] = (center_y, center_x, 152)


def build_cases():
    cases = []
    cases.append(case_sao("sao", 8, 16, 64, 48, 0, 48, 101,
                          "SAO band and edge offsets of every edge class, skip blocks, picture edge on the "
                          "left, top and bottom, neighbour context on the right"))
    cases.append(case_sao("sao10", 10, 32, 64, 40, 32, 32, 102,
                          "10-bit SAO, neighbour context on the left, picture edge on the right"))
    cases.append(case_cdef("cdef", 8, 320, 72, 64, 192, 103,
                           "AV1 CDEF on 6 CTUs with forced strengths (primary 15 with secondary code 3, "
                           "primary 0, secondary 0, all zero), skip blocks, neighbour context on both sides"))
    cases.append(case_cdef("cdef10", 10, 128, 96, 0, 128, 104,
                           "10-bit CDEF, picture edges on both sides"))
    alf_case = case_alf("alf", 10, 32, 96, 72, 0, 64, False, 105,
                        "10-bit ALF without SAO ahead, fixed sets and APS 0 to 3, chroma alternatives of "
                        "APS 0 and 1, every clip index, VB rows at 28 and 60")
    cases.append(alf_case)
    alf_sao = case_alf("alf_sao", 8, 32, 64, 64, 0, 64, True, 106,
                       "ALF with SAO ahead, split records at row 32, VB rows at 28 and 60 (the last CTU row is "
                       "full, so it keeps its boundary), picture edges on both sides",
                       luma_sets=(0, 1, 2, 3, 5))
    exact_case(alf_sao)
    cases.append(alf_sao)
    cases.append(case_alf("alf_aps", 8, 16, 64, 48, 0, 64, False, 107,
                          "ALF with every luma APS, fixed sets and chroma filters of every APS, store words "
                          "0 to 231 loaded",
                          luma_sets=range(8), chroma_sets=range(8),
                          luma_choices=list(range(16, 24)) + [0, 5, 10, 15],
                          chroma_choices=[8 * aps + alternative for aps in range(8) for alternative in range(8)]))
    split = case_alf("sao_split", 8, 128, 144, 136, 128, 16, True, 108,
                     "ALF with SAO ahead, CTU 128, band 15 arrives across CTU row 128 with split records "
                     "that carry different SAO parameters")
    for key in sorted(split["picture"].params):
        kinds = {0: (1, 11), 1: (2, 1)}
        for plane in range(3):
            kind, position = kinds[key[0]]
            split["picture"].params[key][plane].update(sao_type=kind, sao_position=position,
                                                        offsets=[5, 3, -3, -5] if kind == 2 else [6, -4, 7, -7])
            split["picture"].params[key][plane]["alf_on"] = 1
    cases.append(split)
    cases.append(case_sao("wide", 8, 16, 2056, 16, 16, 2040, 109,
                          "Widest stripe, 2048 dealt luma and 1026 dealt chroma columns, neighbour context on "
                          "the left, picture edge on the right"))
    cases.append(case_alf("workload", 10, 64, 512, 40, 64, 384, True, 110,
                          "Sustained 10-bit ALF with SAO ahead for throughput and activity, neighbour context on "
                          "both sides"))
    cases.append(case_alf("alf12", 12, 32, 32, 32, 0, 32, True, 111,
                          "12-bit ALF with SAO ahead"))
    cases.append(case_cdef("cdef12", 12, 32, 32, 0, 32, 112,
                           "12-bit CDEF"))
    cases.append(case_sao("sao_small", 8, 16, 16, 16, 0, 16, 113, "Short SAO stream for reset and load tests"))
    cases.append(case_cdef("cdef_small", 8, 16, 16, 0, 16, 114, "Short CDEF stream for reset and load tests"))
    cases.append(case_alf("alf_small", 8, 16, 16, 16, 0, 16, False, 115,
                          "Short ALF stream for reset and load tests, VB row 12"))
    reload = case_alf("alf_small_reload", 8, 16, 16, 16, 0, 16, False, 115,
                      "The alf_small picture after new APS filters are loaded while idle")
    fill_store(random.Random(116), reload["store"], (0, 1, 2, 3), (0, 1))
    reload["loads"] = [(index, reload["store"][index]) for index in range(256) if reload["store"][index]]
    cases.append(reload)
    cases.append(single_word_case(cases[-2]))
    cases.append(next_picture_case(cases[-3]))
    cases.append(case_alf("alf9", 9, 16, 48, 32, 0, 48, True, 118,
                          "9-bit ALF with SAO ahead, fixed sets 1, 5 and 10 beside APS 0 and 1",
                          luma_sets=(0, 1), chroma_sets=(0,), luma_choices=(1, 5, 10, 16, 17)))
    directional_blocks(cases[-1]["picture"], random.Random(119))
    cases.append(case_alf("alf11", 11, 16, 48, 32, 0, 48, False, 120,
                          "11-bit ALF, fixed sets 1, 5 and 10 beside APS 2 and 3",
                          luma_sets=(2, 3), chroma_sets=(1,), luma_choices=(10, 5, 1, 18, 19)))
    directional_blocks(cases[-1]["picture"], random.Random(121))
    cases.append(peak_case())
    cases.append(strong_cdef_case())
    cases.append(near_tie_case())
    cases.append(sao_ahead_case())
    cases.append(case_cdef("cdef_rate", 8, 1920, 16, 0, 1920, 127,
                           "CDEF over a 1920-column stripe for the sustained rate of the lanes, picture edges on "
                           "both sides"))
    cases += reset_word_cases()
    return cases


def next_picture_case(base):
    """A second picture with the geometry, configuration and store of alf_small, to follow it at once."""
    case = case_alf("alf_small_next", 8, 16, 16, 16, 0, 16, False, 117,
                    "Another picture with the configuration and coefficients of alf_small, sent right "
                    "behind it")
    case["store"] = list(base["store"])
    case["loads"] = list(base["loads"])
    return case


def directional_blocks(pic, rng):
    """Gentle horizontal or vertical ramps and stripes, or mild noise, in each 8x8 luma block, for the
    strongly directional low-activity classes and the plain mid-activity ones."""
    scale = 1 << (pic.bit_depth - 8)
    top = (1 << pic.bit_depth) - 1
    plane = pic.planes[0]
    for block_y in range(0, pic.height, 8):
        for block_x in range(0, pic.width, 8):
            kind = rng.randrange(4)
            base = rng.randrange(40, 200) * scale
            step = rng.choice((1, 2, 3, 5)) * scale
            for y in range(block_y, block_y + 8):
                for x in range(block_x, block_x + 8):
                    if kind == 0:
                        sample = base + step * (y - block_y)
                    elif kind == 1:
                        sample = base + step * (x - block_x)
                    elif kind == 2:
                        sample = base + (step * 3 if (y // 2) % 2 else 0)
                    else:
                        sample = base + rng.randrange(-4 * step, 4 * step + 1)
                    plane[y][x] = max(0, min(top, sample))


def peak_case():
    """12-bit ALF whose sums pass the 14-bit range both ways: isolated dots against full-scale
    surroundings, filtered with every coefficient at 127 or -128."""
    case = case_alf("alf_peak", 12, 16, 32, 16, 0, 32, False, 122,
                    "12-bit ALF with every coefficient at 127 (APS 0) or -128 (APS 1) and clip index 0, on "
                    "isolated dots against full-scale surroundings, so that filter sums pass the 14-bit range "
                    "both ways", luma_sets=(), chroma_sets=(), luma_choices=(16, 17),
                    chroma_choices=(0, 1, 8, 9))
    store = case["store"]
    for class_index in range(25):
        store[class_index] = alf.encode_luma_word([127] * 12, [0] * 12)
        store[25 + class_index] = alf.encode_luma_word([-128] * 12, [0] * 12)
    for aps, value in ((0, 127), (1, -128)):
        for pair in range(4):
            store[200 + 4 * aps + pair] = alf.encode_chroma_word(([value] * 6, [0] * 6), ([value] * 6, [0] * 6))
    case["loads"] = [(index, store[index]) for index in range(256) if store[index]]

    pic = case["picture"]
    top = (1 << pic.bit_depth) - 1
    for plane in range(3):
        height = len(pic.planes[plane])
        width = len(pic.planes[plane][0])
        block = 8 if plane == 0 else 4
        for y in range(height):
            for x in range(width):
                dot = y % 4 == 1 and x % 4 == 2
                bright = ((y // block) + (x // block)) % 2 == 0
                pic.planes[plane][y][x] = (0 if dot else top) if bright else (top if dot else 0)
                pic.skips[plane][y][x] = False
    for key in pic.params:
        for plane in range(3):
            pic.params[key][plane]["alf_on"] = 1
    return case


def strong_cdef_case():
    """12-bit CDEF over 32 luma blocks a band: full-contrast stripes for the variance clamp, strengths
    above 180 with secondary code 3, and noise and dots that put taps far to one side of the centre."""
    pic = picture.Picture(256, 16, 12, 64, 123)
    rng = random.Random(124)
    top = (1 << pic.bit_depth) - 1
    lines = (
        lambda i, j: i + j, lambda i, j: i + j // 2, lambda i, j: i, lambda i, j: 3 + i - j // 2,
        lambda i, j: 7 + i - j, lambda i, j: 3 - i // 2 + j, lambda i, j: j, lambda i, j: i // 2 + j,
    )
    plane = pic.planes[0]
    for block_y in range(0, pic.height, 8):
        for block_x in range(0, pic.width, 8):
            line = lines[rng.randrange(8)]
            contrast = rng.choice((top, top, 3000, 2000, 1200, 600))
            low = rng.randrange(0, top - contrast + 1)
            noise = rng.choice((0, 0, 64, 256, 600))
            dots = rng.randrange(3)
            for i in range(8):
                for j in range(8):
                    sample = low + (contrast if line(i, j) % 2 else 0) + rng.randrange(-noise, noise + 1)
                    plane[block_y + i][block_x + j] = max(0, min(top, sample))
            for _ in range(dots):
                i, j = rng.randrange(8), rng.randrange(8)
                plane[block_y + i][block_x + j] = rng.choice((0, top, top // 2))
    # Chroma of the two left CTUs is flat with sparse dots up to 230 deep, so
    # that every tap of a dot lies far to one side
    for chroma in pic.planes[1:]:
        for x0 in range(0, 64, 16):
            base = rng.randrange(300, top - 300)
            for y in range(len(chroma)):
                for x in range(x0, x0 + 16):
                    dot = y % 4 == 2 and x % 4 == 2
                    chroma[y][x] = base + rng.choice((-1, 1)) * rng.randrange(100, 231) if dot else base
    pic.set_skip_blocks(0.05)
    # Luma primary, chroma primary, secondary code and damping of each CTU
    strengths = ((15, 15, 3, 3), (13, 14, 3, 3), (12, 12, 3, 2), (14, 13, 2, 1))
    for index, key in enumerate(sorted(pic.params)):
        luma, chroma, secondary, damping = strengths[index % len(strengths)]
        for plane_index in range(3):
            pic.params[key][plane_index].update(cdef_pri=chroma if plane_index else luma, cdef_sec=secondary,
                                                cdef_damping=damping)
    return dict(name="cdef_strong", picture=pic, format=FORMAT_CDEF, sao_ahead=False, left=0, width=256,
                store=[0] * 256, loads=[], note="12-bit CDEF on 32 luma blocks a band, full-contrast stripes "
                "for the variance clamp, strengths above 180 with secondary code 3, and noise and dots that "
                "put taps far to one side of the centre")


def single_word_case(base):
    """alf_small with one store word changed that the picture uses, for a commit against its first beat."""
    def east(store):
        stripe = stream.Stripe(base["picture"], base["format"], base["sao_ahead"], base["left"], base["width"], store)
        return stripe.east_beats(3, Stats())

    original = east(base["store"])
    for index, data in base["loads"]:
        store = list(base["store"])
        store[index] = data ^ (0x10 | (0x10 << 64))
        if east(store) != original:
            return dict(base, name="alf_small_word", store=store, loads=[(index, store[index])],
                        note="The alf_small picture with store word %d changed (coefficient 0 of both halves "
                             "raised by 16), for a commit against the first beat" % index)
    raise AssertionError("no store word of alf_small changes its output")


def sao_ahead_case():
    """SAO stream with sao_ahead set, which only an ALF stream acts on, so the lanes still apply SAO."""
    rng = random.Random(128)
    pic = picture.Picture(24, 8, 8, 16, 128)
    for plane in pic.planes:
        for row in plane:
            for x in range(len(row)):
                row[x] = rng.randrange(64, 192)

    # Edge classes 0 and 2 for luma, 1 and 3 for chroma
    for (_, column), params in pic.params.items():
        for plane in range(3):
            edge_class = 2 * column + int(plane > 0)
            params[plane].update(sao_type=2, sao_position=edge_class, offsets=[7, 3, -3, -7])

    stripe = stream.Stripe(pic, FORMAT_SAO, True, 0, 24, [0] * 256)
    assert stripe.reference()[0] != pic.planes[0], "SAO leaves every luma sample unchanged"
    return dict(name="sao_ahead", picture=pic, format=FORMAT_SAO, sao_ahead=True, left=0, width=24,
                store=[0] * 256, loads=[],
                note="SAO stream with sao_ahead set, which only an ALF stream acts on, so the samples arrive in "
                     "one beat a column and the lanes apply SAO: noise, edge offset in every CTU with offsets "
                     "7, 3, -3 and -7, edge classes 0 and 2 for luma and 1 and 3 for chroma, picture edges on "
                     "both sides")


# ----------------------------------------------------------------------------
# Commit cut by an AHB reset
# ----------------------------------------------------------------------------

# The commit of RESET_WORD_TARGET loses its address to an AHB reset, and the
# write-data register of the manager shows one of RESET_WORD_LOST instead.
# The picture uses every one of these words, so a commit that lands at a
# lost address changes the picture.
RESET_WORD_TARGET = 217
RESET_WORD_LOST = (228, 0)


def reset_word_cases():
    """ALF picture whose chroma uses store word 217 in the first CTU column and 228 in the second, and
    whose flat luma with sparse dots uses word 0 (class 0 of APS 0), before and after word 217 changes."""
    rng = random.Random(129)
    pic = picture.Picture(32, 16, 8, 16, 129)
    for y in range(pic.height):
        for x in range(pic.width):
            pic.planes[0][y][x] = 128 + (rng.choice((-2, -1, 1, 2)) if rng.random() < 0.12 else 0)

    # Word 0 has large coefficients, so that the dots of class-0 blocks change with it
    store = [0] * 256
    fill_store(rng, store, (0,), ())
    store[0] = alf.encode_luma_word([rng.choice((-96, -64, 64, 96)) for _ in range(12)], [0] * 12)
    for index in (RESET_WORD_TARGET, RESET_WORD_LOST[0]):
        store[index] = alf.encode_chroma_word(random_filter(rng, 6), random_filter(rng, 6))
    staged = alf.encode_chroma_word(random_filter(rng, 6), random_filter(rng, 6))

    # Cb takes the even alternative of the word and Cr the odd one
    first_filter = 8 * ((RESET_WORD_TARGET - 200) // 4) + 2 * ((RESET_WORD_TARGET - 200) % 4)
    second_filter = 8 * ((RESET_WORD_LOST[0] - 200) // 4) + 2 * ((RESET_WORD_LOST[0] - 200) % 4)
    for (_, column), params in pic.params.items():
        for plane in range(3):
            params[plane].update(alf_on=1, alf_filter=16 if plane == 0 else
                                 (first_filter if column == 0 else second_filter) + plane - 1)

    def east(words):
        stripe = stream.Stripe(pic, FORMAT_ALF, False, 0, 32, words)
        return stripe.east_beats(3, Stats(), check=False)

    committed = list(store)
    committed[RESET_WORD_TARGET] = staged
    expected = (east(store), east(committed))
    assert expected[0] != expected[1], "the staged word leaves the picture unchanged"
    for lost in RESET_WORD_LOST:
        for words in (store, committed):
            wrong = list(words)
            wrong[lost] = staged
            assert east(wrong) not in expected, "a commit at word %d leaves the picture unchanged" % lost

    note = ("ALF picture with chroma on store word %d (alternatives %d and %d of APS %d) in the first CTU column "
            "and word %d in the second, and flat luma with sparse dots on APS 0, whose class 0 uses word 0"
            % (RESET_WORD_TARGET, first_filter & 7, (first_filter & 7) + 1, first_filter >> 3, RESET_WORD_LOST[0]))
    loads = [(index, store[index]) for index in range(256) if store[index]]
    before = dict(name="alf_reset_word", picture=pic, format=FORMAT_ALF, sao_ahead=False, left=0, width=32,
                  store=store, loads=loads, note=note + ", before word %d is committed again" % RESET_WORD_TARGET)
    after = dict(before, name="alf_reset_word_new", store=committed,
                 loads=[(index, committed[index]) for index in range(256) if committed[index]],
                 note=note + ", after word %d is committed with new data" % RESET_WORD_TARGET)
    return [before, after]


# ----------------------------------------------------------------------------
# Near ties of the ALF classification
# ----------------------------------------------------------------------------

# Every third 4x4 block in both directions is solved for, so that the
# windows of the solved blocks (rows and columns -3 to +6) never overlap. The
# first is the second block of the row and column, so that no window is cut
# by a picture edge.
TIE_STRIDE = 12


def activity_steps(bit_depth, at_vb):
    """Sums V + H at which the activity reaches 1, 2, 7 and 15, each with the sum one below."""
    steps = []
    for activity in (1, 2, 7, 15):
        first = -(-activity * (1 << (bit_depth - 1)) // (3 if at_vb else 2))
        steps += [first - 1, first]
    return steps


def oriented(sums, swap_hv, swap_diagonal):
    vertical, horizontal, diagonal0, diagonal1 = sums
    if swap_hv:
        vertical, horizontal = horizontal, vertical
    if swap_diagonal:
        diagonal0, diagonal1 = diagonal1, diagonal0
    return vertical, horizontal, diagonal0, diagonal1


def pair_label(high, low, first, second):
    """Text of a pair relation such as 'V=2H+1' or '2D1=9D0'."""
    for factor in (1, 2, 3):
        for extra in (0, 1):
            if high == factor * low + extra:
                return "%s=%s%s%s" % (first, "%d" % factor if factor > 1 else "", second, "+1" if extra else "")
    if 2 * high in (9 * low, 9 * low + 2):
        return "2%s=9%s%s" % (first, second, "+2" if 2 * high > 9 * low else "")
    return "%s>%s" % (first, second)


def tie_label(sums):
    vertical, horizontal, diagonal0, diagonal1 = sums
    hv = (pair_label(vertical, horizontal, "V", "H") if vertical >= horizontal
          else pair_label(horizontal, vertical, "H", "V"))
    diagonal = (pair_label(diagonal0, diagonal1, "D0", "D1") if diagonal0 >= diagonal1
                else pair_label(diagonal1, diagonal0, "D1", "D0"))
    hv1, hv0 = max(vertical, horizontal), min(vertical, horizontal)
    d1, d0 = max(diagonal0, diagonal1), min(diagonal0, diagonal1)
    return "%s %s, d1*hv0-hv1*d0 %d" % (hv, diagonal, d1 * hv0 - hv1 * d0)


def tie_targets(rng, bit_depth, normal, boundary):
    """Gradient sums (V, H, D0, D1) for the solved blocks, keyed by block.

    normal and boundary: the solved blocks away from and next to a virtual
    boundary. The pair ties and their off-by-one neighbours decide the
    transpose. Where both pairs are off by one, d1 * hv0 - hv1 * d0 equals
    a - b, so a - b of -1, 0 and 1 puts the diagonal test at its tie. The
    ratio forms put the strength at 2 and 4.5 and one above, and (3h + 1, h)
    against the diagonal pairs below gives d1 * hv0 - hv1 * d0 of exactly 1,
    -1 and 0.
    """
    normal = list(normal)
    boundary = list(boundary)
    rng.shuffle(normal)
    rng.shuffle(boundary)
    targets = {}

    # Activity steps, on tied or off-by-one pairs
    for blocks, at_vb in ((normal, False), (boundary, True)):
        for total in activity_steps(bit_depth, at_vb):
            a = total // 2
            b = max(8, int(a * rng.uniform(0.6, 1.2)))
            diagonal = rng.choice(((b, b), (b + 1, b), (b, b + 1)))
            targets[blocks.pop()] = oriented((total - a, a) + diagonal, rng.random() < 0.5, False)

    # Pair ties, and both pairs off by one
    forms = []
    for hv in ((0, 0), (1, 0), (0, 1)):
        for diagonal in ((0, 0), (1, 0), (0, 1)):
            both = hv != (0, 0) and diagonal != (0, 0)
            for shift in ((-1, 0, 1) if both else (None,)):
                a = rng.randrange(20, 500)
                b = a + shift if both else max(8, int(a * rng.uniform(0.6, 1.3)))
                forms.append((a + hv[0], a + hv[1], b + diagonal[0], b + diagonal[1]))

    # Strength thresholds of the main pair, the other pair tied
    for swap in (False, True):
        for ratio in ("2", "2+1", "9/2", "9/2+1"):
            k = rng.randrange(20, 120)
            high, low = {"2": (2 * k, k), "2+1": (2 * k + 1, k), "9/2": (18 * k, 4 * k),
                         "9/2+1": (18 * k + 1, 4 * k)}[ratio]
            other = max(8, int((high + low) * rng.uniform(0.3, 0.9)))
            forms.append(oriented((high, low, other, other), swap, False))
            other = max(8, int((high + low) * rng.uniform(0.3, 0.9)))
            forms.append(oriented((other, other, high, low), False, swap))

    # Diagonal test at 1, -1 and 0 with both pairs near 3, small and large
    for h in (rng.randrange(20, 200), rng.randrange(600, 1100)):
        for diagonal in ((3 * h - 2, h - 1), (3 * h + 4, h + 1), (3 * h + 1, h)):
            forms.append(oriented((3 * h + 1, h) + diagonal, rng.random() < 0.5, rng.random() < 0.5))

    # Equal ratios of 2 and 4.5, and a flat block
    h = 2 * rng.randrange(20, 80)
    m = 2 * int(h * rng.uniform(0.4, 0.6))
    forms.append(oriented((2 * h, h, 2 * m, m), True, False))
    forms.append(oriented((9 * h // 2, h, 9 * m // 2, m), False, True))
    forms.append((0, 0, 0, 0))

    # Pair ties with sums above 511, for the upper multiplier halves
    rest = normal + boundary
    rng.shuffle(rest)
    while len(forms) < len(rest):
        a = rng.randrange(520, 1500)
        forms.append((a + rng.randrange(2), a, a + rng.randrange(-1, 2), a))
    assert len(forms) == len(rest), "%d forms for %d blocks" % (len(forms), len(rest))
    for block, form in zip(rest, forms):
        targets[block] = form
    return targets


def solve_block(plane, taps, target, rng, top, steps):
    """Moves samples under the taps until the block's sums equal target, and returns whether they do.

    A random sample is moved by a random amount, and the move is kept when
    the distance to the target does not grow.
    """
    terms = [(center, first, second, direction)
             for center, pairs in taps for direction, (first, second) in enumerate(pairs)]
    touching = collections.defaultdict(list)
    for index, (center, first, second, _) in enumerate(terms):
        for position in {center, first, second}:
            touching[position].append(index)
    positions = sorted(touching)

    def term(index):
        (yc, xc), (ya, xa), (yb, xb), _ = terms[index]
        return abs((plane[yc][xc] << 1) - plane[ya][xa] - plane[yb][xb])

    values = [term(index) for index in range(len(terms))]
    sums = [0, 0, 0, 0]
    for index, value in enumerate(values):
        sums[terms[index][3]] += value
    distance = sum(abs(got - wanted) for got, wanted in zip(sums, target))
    moves = (1, 1, 1, 1, 2, 2, 3, 4, 6, 9, 14, 20)
    for _ in range(steps):
        if distance == 0:
            return True
        y, x = rng.choice(positions)
        old = plane[y][x]
        new = old + rng.choice(moves) * rng.choice((-1, 1))
        if not 0 <= new <= top:
            continue
        plane[y][x] = new
        changed = [(index, term(index)) for index in touching[(y, x)]]
        trial = list(sums)
        for index, value in changed:
            trial[terms[index][3]] += value - values[index]
        trial_distance = sum(abs(got - wanted) for got, wanted in zip(trial, target))
        if trial_distance < distance or (trial_distance == distance and rng.random() < 0.5):
            distance = trial_distance
            sums = trial
            for index, value in changed:
                values[index] = value
        else:
            plane[y][x] = old
    return distance == 0


def near_tie_case():
    """10-bit ALF on blocks whose gradient sums are tied, one apart or at a class threshold."""
    case = case_alf("alf_tie", 10, 32, 96, 96, 0, 96, False, 125, "", luma_choices=(16, 17, 18, 19))
    pic = case["picture"]
    rng = random.Random(126)
    plane = pic.planes[0]
    top = (1 << pic.bit_depth) - 1
    pic.skips = [[[False] * len(row) for row in skip] for skip in pic.skips]
    for key in pic.params:
        for plane_index in range(3):
            pic.params[key][plane_index]["alf_on"] = 1

    # Solved blocks, next to a virtual boundary or not
    solved = {}
    for y0 in range(4, pic.height, TIE_STRIDE):
        for x0 in range(4, pic.width, TIE_STRIDE):
            solved[(y0, x0)] = alf.gradient_taps(pic.height, pic.width, pic.ctu_size, y0, x0)
    normal = [block for block, (_, at_vb) in sorted(solved.items()) if not at_vb]
    boundary = [block for block, (_, at_vb) in sorted(solved.items()) if at_vb]
    targets = tie_targets(rng, pic.bit_depth, normal, boundary)

    # Each block starts from noise that is milder than its sums, again until
    # the sums are met
    table = []
    for block in sorted(solved):
        taps, at_vb = solved[block]
        target = targets[block]
        spread = min(8, max(target) // 64)
        window = {point for center, pairs in taps for point in [center] + [end for pair in pairs for end in pair]}
        attempts = 0
        while True:
            for y, x in sorted(window):
                plane[y][x] = 512 + rng.randrange(-spread, spread + 1)
            if solve_block(plane, taps, target, rng, top, 40000):
                break
            attempts += 1
            assert attempts < 20, "block %s never reached sums %s" % (block, target)
        sums = alf.gradient_sums(plane, taps)
        assert tuple(sums) == tuple(target)
        class_index, transpose_index = alf.class_from_sums(*sums, at_vb, pic.bit_depth)
        table.append("  %3d %4d  %-3s %5d %5d %5d %5d %6d %6d %10d   %s" % (
            block[0], block[1], "yes" if at_vb else "no", sums[0], sums[1], sums[2], sums[3],
            sums[0] + sums[1], class_index, transpose_index, tie_label(sums)))

    case["note"] = ("10-bit ALF on APS filters, every third luma block in both directions solved for gradient sums "
                    "that are tied, one apart or at an activity or strength threshold, so that class and transpose "
                    "rest on the tie-breaks and roundings of the classification, VB rows at 28, 60 and 92")
    case["ties"] = ["Solved blocks, by the luma row and column of their first sample:",
                    "",
                    "  row  col  VB      V     H    D0    D1    V+H  class  transpose   relation"] + table
    return case


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write("%0*x\n" % (digits, len(words)))
        for data in words:
            assert 0 <= data < 1 << (4 * digits)
            handle.write("%0*x\n" % (digits, data))


def generate(case, lanes, directory):
    pic = case["picture"]
    stripe = stream.Stripe(pic, case["format"], case["sao_ahead"], case["left"], case["width"], case["store"])
    stats = Stats()
    east = stripe.east_beats(lanes, stats)
    west = stripe.west_beats()
    ctu = stripe.ctu_words()
    registers = [
        (REGISTER_CONTROL << 32) | stream.control_word(case["format"], case["sao_ahead"], pic.bit_depth, pic.ctu_size),
        (REGISTER_WIDTH << 32) | case["width"],
    ]
    loads = [(index << 128) | data for index, data in case["loads"]]

    exact_line = None
    if "exact" in case:
        y, x, expected = case["exact"]
        beat, lane = stripe.east_position(lanes, 0, y, x - case["left"])
        got = (east[beat] >> (16 * lane)) & 0xFFF
        assert got == expected, "exact ALF with SAO sample is %d, expected %d" % (got, expected)
        exact_line = ("Exact sample: luma row %d, output column %d (east beat %d counting from 0, lane %d) "
                      "is %d" % (y, x - case["left"], beat, lane, got))

    folder = os.path.join(directory, case["name"])
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "regs.hex"), registers, 11)
    write_hex(os.path.join(folder, "coef.hex"), loads, 34)
    write_hex(os.path.join(folder, "west.hex"), west, 32)
    write_hex(os.path.join(folder, "ctu.hex"), ctu, 16)
    write_hex(os.path.join(folder, "east.hex"), east, 32)

    splits = sum(1 for data in ctu if (data >> 60) & 1)
    lines = [
        "Case %s" % case["name"],
        "",
        "Written by model/gen_cases.py, whose model gives the expected east beats.",
        "",
        case["note"] + ".",
        "",
        "Format          %s%s" % (FORMAT_NAMES[case["format"]], " with SAO ahead" if case["sao_ahead"] else ""),
        "Bit depth       %d" % pic.bit_depth,
        "CTU size        %d" % pic.ctu_size,
        "Picture         %d x %d luma" % (pic.width, pic.height),
        "Stripe          output luma columns %d to %d of the picture, W = %d" % (
            case["left"], case["left"] + case["width"] - 1, case["width"]),
        "Bands           %d output bands and the priming band" % (pic.height // 8),
        "Lanes           %d" % lanes,
        "West beats      %d" % len(west),
        "CTU words       %d (%d with split)" % (len(ctu), splits),
        "East beats      %d" % len(east),
        "Coefficients    %d store words loaded" % len(loads),
        "Luma VB rows    %s" % (", ".join(str(row) for row in sorted(pic.vb_rows(0))) or "none"
                                if case["format"] == FORMAT_ALF else "not used"),
        "Cycle estimate  %d (one east beat per cycle)" % max(len(east), len(west)),
    ]
    if exact_line:
        lines += ["", exact_line]
    if "ties" in case:
        lines += [""] + case["ties"]
    lines += ["", "Coverage (counts per sample, block or group):"]
    for key in sorted(stats):
        lines.append("  %-28s %d" % (key, stats[key]))
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(west), len(ctu), len(east)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=3)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for case in build_cases():
        if arguments.names and case["name"] not in arguments.names:
            continue
        west, ctu, east = generate(case, arguments.lanes, arguments.out)
        print("%-12s west %6d  ctu %5d  east %6d" % (case["name"], west, ctu, east))


if __name__ == "__main__":
    main()
