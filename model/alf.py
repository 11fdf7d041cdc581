# ============================================================================
# alf.py    VVC ALF classification and diamond filters
# ============================================================================

# ITU-T H.266 clause 8.8.5. Windows hold sample words, so picture edges and
# virtual boundaries are found from the outside and vb flags. The reference
# functions at the end work in picture coordinates from the CTU geometry.

from word import value, is_skip, is_outside, is_vb
from alf_tables import (FIXED_FILTERS, CLASS_TO_FILTER, LUMA_TRANSPOSE,
                        VAR_TABLE, TRANSPOSE_TABLE, alf_clip)

# Tap pair i of the luma 7x7 diamond: (dy, dx) of one tap, the other is mirrored
LUMA_TAPS = (
    (3, 0), (2, 1), (2, 0), (2, -1),
    (1, 2), (1, 1), (1, 0), (1, -1), (1, -2),
    (0, 3), (0, 2), (0, 1),
)

# Tap pair i of the chroma 5x5 diamond
CHROMA_TAPS = ((2, 0), (1, 1), (1, 0), (1, -1), (0, 2), (0, 1))


def clip3(low, high, number):
    return low if number < low else high if number > high else number


# ----------------------------------------------------------------------------
# Coefficient store words
# ----------------------------------------------------------------------------

def encode_luma_word(coefficients, clips):
    """Store word of a luma filter: c0 to c11 (signed) and clip indices 0 to 3."""
    word = 0
    for i in range(12):
        word |= (coefficients[i] & 0xFF) << (8 * i)
        word |= (clips[i] & 3) << (96 + 2 * i)
    return word


def decode_luma_word(word):
    """(coefficients, clips) of a luma store word."""
    coefficients = []
    clips = []
    for i in range(12):
        byte = (word >> (8 * i)) & 0xFF
        coefficients.append(byte - 256 if byte & 0x80 else byte)
        clips.append((word >> (96 + 2 * i)) & 3)
    return coefficients, clips


def encode_chroma_half(coefficients, clips):
    half = 0
    for i in range(6):
        half |= (coefficients[i] & 0xFF) << (8 * i)
        half |= (clips[i] & 3) << (48 + 2 * i)
    return half


def encode_chroma_word(even, odd):
    """Store word of chroma alternatives j (even) and j+1, each (coefficients, clips)."""
    return encode_chroma_half(*even) | (encode_chroma_half(*odd) << 64)


def decode_chroma_word(word, alternative):
    """(coefficients, clips) of alternative j (0 to 7) from its store word."""
    half = (word >> (64 * (alternative & 1))) & ((1 << 60) - 1)
    coefficients = []
    clips = []
    for i in range(6):
        byte = (half >> (8 * i)) & 0xFF
        coefficients.append(byte - 256 if byte & 0x80 else byte)
        clips.append((half >> (48 + 2 * i)) & 3)
    return coefficients, clips


def luma_filter(alf_filter, class_index, store):
    """Coefficients and clip indices of a luma class, before the transpose.

    alf_filter: 0 to 15 fixed set, 16 to 23 APS 0 to 7. store: 256 words.
    """
    if alf_filter < 16:
        return list(FIXED_FILTERS[CLASS_TO_FILTER[alf_filter][class_index]]), [0] * 12
    return decode_luma_word(store[25 * (alf_filter - 16) + class_index])


def chroma_filter(alf_filter, store):
    """Coefficients and clip indices of a chroma CTB, alf_filter = aps * 8 + alternative."""
    aps = alf_filter >> 3
    alternative = alf_filter & 7
    return decode_chroma_word(store[200 + 4 * aps + alternative // 2], alternative)


def transpose(coefficients, clips, transpose_index):
    """Coefficient and clip index of tap pair i = 0 to 11 after the transpose."""
    order = LUMA_TRANSPOSE[transpose_index]
    return [coefficients[j] for j in order], [clips[j] for j in order]


# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

def class_from_sums(sum_v, sum_h, sum_d0, sum_d1, at_vb, bit_depth):
    """(class index, transposeIdx) from the four gradient sums of a 4x4 block."""
    multiplier = 96 if at_vb else 64
    activity = clip3(0, 15, ((sum_v + sum_h) * multiplier) >> (bit_depth + 4))
    class_index = VAR_TABLE[activity]
    if sum_v > sum_h:
        hv1, hv0, dir_hv = sum_v, sum_h, 1
    else:
        hv1, hv0, dir_hv = sum_h, sum_v, 3
    if sum_d0 > sum_d1:
        d1, d0, dir_d = sum_d0, sum_d1, 0
    else:
        d1, d0, dir_d = sum_d1, sum_d0, 2
    if d1 * hv0 > hv1 * d0:
        hvd1, hvd0, dir1, dir2 = d1, d0, dir_d, dir_hv
    else:
        hvd1, hvd0, dir1, dir2 = hv1, hv0, dir_hv, dir_d
    strength = 0
    if hvd1 > 2 * hvd0:
        strength = 1
    if hvd1 * 2 > 9 * hvd0:
        strength = 2
    if strength:
        class_index += (((dir1 & 1) << 1) + strength) * 5
    return class_index, TRANSPOSE_TABLE[dir1 * 2 + (dir2 >> 1)]


def classify_block(window, bit_depth):
    """(class index, transposeIdx) of a 4x4 luma block.

    window: 10 rows of 10 sample words, rows t-3 to t+6 and columns u-3 to
    u+6 around the block at (t, u). The vb flags on rows t and t+4 select
    the virtual boundary forms. Outside samples are replaced by clamping.
    """
    above = is_vb(window[7][3])
    below = is_vb(window[3][3])

    def row(index):
        if above:
            index = min(index, 6)
        if below:
            index = max(index, 3)
        while is_outside(window[index][3]):
            index += 1 if index < 3 else -1
        return index

    def column(index):
        while is_outside(window[3][index]):
            index += 1 if index < 3 else -1
        return index

    def at(r, c):
        return value(window[row(r)][column(c)])

    first = 3 if below else 1
    last = 6 if above else 8
    sum_v = sum_h = sum_d0 = sum_d1 = 0
    for r in range(first, last + 1):
        for c in range(1, 9):
            if (r - c) & 1:
                continue
            center = at(r, c) << 1
            sum_v += abs(center - at(r - 1, c) - at(r + 1, c))
            sum_h += abs(center - at(r, c - 1) - at(r, c + 1))
            sum_d0 += abs(center - at(r - 1, c - 1) - at(r + 1, c + 1))
            sum_d1 += abs(center - at(r - 1, c + 1) - at(r + 1, c - 1))
    return class_from_sums(sum_v, sum_h, sum_d0, sum_d1, above or below, bit_depth)


# ----------------------------------------------------------------------------
# Filters on windows
# ----------------------------------------------------------------------------

def vb_limits(window, center, luma):
    """Largest vertical tap distance for 1, 2 and 3 rows, and the rounding shift."""
    def flag(offset):
        return is_vb(window[center + offset][center])

    if luma:
        if flag(0) or flag(1):
            return (0, 0, 0), 10
        if flag(-1) or flag(2):
            return (1, 1, 1), 7
        if flag(-2) or flag(3):
            return (1, 2, 2), 7
        return (1, 2, 3), 7
    if flag(0) or flag(1):
        return (0, 0), 10
    if flag(-1) or flag(2):
        return (1, 1), 7
    return (1, 2), 7


def filter_window(window, taps, coefficients, clips, bit_depth):
    center = len(window) // 2
    middle = window[center][center]
    current = value(middle)
    if is_skip(middle):
        return current
    limits, shift = vb_limits(window, center, taps is LUMA_TAPS)

    def tap(dy, dx):
        if dy:
            reach = limits[abs(dy) - 1]
            dy = reach if dy > 0 else -reach
        r = center + dy
        while is_outside(window[r][center]):
            r += 1 if r < center else -1
        c = center + dx
        while is_outside(window[center][c]):
            c += 1 if c < center else -1
        return value(window[r][c])

    total = 0
    for i, (dy, dx) in enumerate(taps):
        limit = alf_clip(bit_depth, clips[i])
        first = clip3(-limit, limit, tap(dy, dx) - current)
        second = clip3(-limit, limit, tap(-dy, -dx) - current)
        total += coefficients[i] * (first + second)
    result = current + ((total + (1 << (shift - 1))) >> shift)
    return clip3(0, (1 << bit_depth) - 1, result)


def filter_luma_sample(window, coefficients, clips, bit_depth):
    """ALF luma output value of the centre of a 7x7 window of sample words.

    coefficients, clips: for tap pairs 0 to 11 after the transpose (as in the
    group entry). The vb flags of the centre column set the virtual boundary
    padding and the rounding shift. A skip centre is returned unchanged.
    """
    return filter_window(window, LUMA_TAPS, coefficients, clips, bit_depth)


def filter_chroma_sample(window, coefficients, clips, bit_depth):
    """ALF chroma output value of the centre of a 5x5 window of sample words.

    coefficients, clips: tap pairs 0 to 5.
    """
    return filter_window(window, CHROMA_TAPS, coefficients, clips, bit_depth)


# ----------------------------------------------------------------------------
# Reference in picture coordinates
# ----------------------------------------------------------------------------

def gradient_taps(height, width, ctu_size, y0, x0):
    """Laplacian taps of the 4x4 block at (y0, x0), padded at picture edges and the virtual boundary.

    Returns a list with one entry per subsampled position, each the centre and
    the neighbour pairs of the vertical, horizontal, diagonal 0 and diagonal 1
    Laplacians as (y, x) positions, and whether the block borders a boundary.
    """
    y_ctb = y0 - y0 % ctu_size
    boundary = y_ctb + ctu_size - 4
    apply = boundary < height
    low, high = 0, height - 1
    if apply and y0 == boundary - 4:
        rows, high = range(-2, 4), boundary - 1
    elif apply and y0 == boundary:
        rows, low = range(0, 6), boundary
    else:
        rows = range(-2, 6)

    def at(y, x):
        return clip3(0, height - 1, clip3(low, high, y)), clip3(0, width - 1, x)

    taps = []
    for j in rows:
        for i in range(-2, 6):
            if (i + j) & 1:
                continue
            y = y0 + j
            x = x0 + i
            taps.append((at(y, x), (
                (at(y - 1, x), at(y + 1, x)),
                (at(y, x - 1), at(y, x + 1)),
                (at(y - 1, x - 1), at(y + 1, x + 1)),
                (at(y - 1, x + 1), at(y + 1, x - 1)),
            )))
    return taps, len(rows) == 6


def gradient_sums(plane, taps):
    """Vertical, horizontal, diagonal 0 and diagonal 1 sums over the taps of one block."""
    sums = [0, 0, 0, 0]
    for (y, x), pairs in taps:
        center = plane[y][x] << 1
        for direction, ((ya, xa), (yb, xb)) in enumerate(pairs):
            sums[direction] += abs(center - plane[ya][xa] - plane[yb][xb])
    return sums


def reference_classes(plane, ctu_size, bit_depth):
    """Class and transpose of every 4x4 block, keyed by (block row, block column)."""
    height = len(plane)
    width = len(plane[0])
    classes = {}
    for y0 in range(0, height, 4):
        for x0 in range(0, width, 4):
            taps, at_vb = gradient_taps(height, width, ctu_size, y0, x0)
            classes[(y0 // 4, x0 // 4)] = class_from_sums(*gradient_sums(plane, taps), at_vb, bit_depth)
    return classes


def reference_filter(plane, skip, ctu_size, luma, filter_at, bit_depth, classes=None):
    """ALF of one plane in picture coordinates (Table 45 and 46 forms).

    ctu_size: CTB height of this plane. filter_at(y, x, class, transpose):
    (coefficients, clips) in tap pair order, or None where ALF is off.
    """
    height = len(plane)
    width = len(plane[0])
    taps = LUMA_TAPS if luma else CHROMA_TAPS
    output = [row[:] for row in plane]
    margin = 4 if luma else 2
    for y in range(height):
        y_ctb = y - y % ctu_size
        inner = y - y_ctb
        apply = y_ctb + ctu_size - margin < height
        shift = 7
        if luma:
            limits = (1, 2, 3)
            if apply and inner in (ctu_size - 5, ctu_size - 4):
                limits, shift = (0, 0, 0), 10
            elif apply and inner in (ctu_size - 6, ctu_size - 3):
                limits = (1, 1, 1)
            elif apply and inner in (ctu_size - 7, ctu_size - 2):
                limits = (1, 2, 2)
        else:
            limits = (1, 2)
            if apply and inner in (ctu_size - 2, ctu_size - 3):
                limits, shift = (0, 0), 10
            elif apply and inner in (ctu_size - 1, ctu_size - 4):
                limits = (1, 1)
        for x in range(width):
            if skip[y][x]:
                continue
            block = classes[(y // 4, x // 4)] if luma else (0, 0)
            selected = filter_at(y, x, *block)
            if selected is None:
                continue
            coefficients, clips = selected
            current = plane[y][x]
            total = 0
            for i, (dy, dx) in enumerate(taps):
                reach = limits[abs(dy) - 1] if dy else 0
                dy = reach if dy > 0 else -reach
                limit = alf_clip(bit_depth, clips[i])
                first = plane[clip3(0, height - 1, y + dy)][clip3(0, width - 1, x + dx)] - current
                second = plane[clip3(0, height - 1, y - dy)][clip3(0, width - 1, x - dx)] - current
                total += coefficients[i] * (clip3(-limit, limit, first) + clip3(-limit, limit, second))
            output[y][x] = clip3(0, (1 << bit_depth) - 1, current + ((total + (1 << (shift - 1))) >> shift))
    return output
