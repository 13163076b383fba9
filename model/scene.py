# Beam array scenes for the reference model

import math
import random

from bpt_model import (BEAM_COUNT, BEATS_PER_ROW, STRIP_HEIGHT, STRIP_WIDTH, Estimator, correction_set,
                       pack_entry, saturate)

RINGS = 5

# Axial steps of the six edges, edge e at 60e degrees
EDGE_STEPS = ((1, 0), (0, 1), (-1, 1), (-1, 0), (0, -1), (1, -1))

# Margin of texture around a strip, enough for a shift beyond the search range
TEXTURE_MARGIN = 8


def beam_sites():
    sites = [(0, 0)]
    for ring in range(1, RINGS + 1):
        a, b = ring * EDGE_STEPS[4][0], ring * EDGE_STEPS[4][1]
        for side in range(6):
            step = EDGE_STEPS[side]
            for _ in range(ring):
                sites.append((a, b))
                a += step[0]
                b += step[1]
    return sites


def beam_position(site):
    a, b = site
    return a + b / 2, b * math.sqrt(3) / 2


def neighbour_pairs():
    sites = beam_sites()
    number = {site: beam for beam, site in enumerate(sites)}
    pairs = []
    for beam, (a, b) in enumerate(sites):
        for edge, (step_a, step_b) in enumerate(EDGE_STEPS):
            other = number.get((a + step_a, b + step_b))
            if other is not None and other > beam:
                pairs.append((beam, edge))
    return pairs


def beam_table(trims):
    words = []
    for beam, site in enumerate(beam_sites()):
        x, y = beam_position(site)
        nx = round(x * 4096)
        ny = round(y * 4096)
        tx, ty = trims[beam]
        words.append((ny & 0xFFFF) << 16 | (nx & 0xFFFF))
        words.append((ty & 0xFFFF) << 16 | (tx & 0xFFFF))
    return words


def random_trims(rng, spread):
    return [(rng.randint(-spread, spread), rng.randint(-spread, spread)) for _ in range(BEAM_COUNT)]


def true_offset(terms, applied, edge):
    """Offset of a pair in 1/256 pixel, from terms and applied matrix in 2^-16 pixel."""
    angle = math.radians(60 * edge)
    u1, u2 = math.cos(angle), math.sin(angle)
    d11, d12, d21, d22 = (t - s for t, s in zip(terms, applied))
    return (d11 * u1 + d12 * u2) / 256, (d21 * u1 + d22 * u2) / 256


def terms_from_matrix(a11, a12, a21, a22, pitch):
    """Terms T = A p in 2^-16 pixel, with the pitch in Q12.4 pixels."""
    return [round(value * pitch / 16 * 65536) for value in (a11, a12, a21, a22)]


def binomial_kernel(order):
    return [math.comb(order, k) for k in range(order + 1)]


def texture(rng, width, height, order, contrast):
    """Smoothed random field of 8-bit pixels, the smoothing a binomial kernel of the given order."""
    kernel = binomial_kernel(order)
    raw_width = width + order
    raw_height = height + order
    raw = [[rng.randrange(256) for _ in range(raw_width)] for _ in range(raw_height)]

    # Smooth along rows, then along columns
    rows = [[sum(k * row[x + i] for i, k in enumerate(kernel)) for x in range(width)]
            for row in raw]
    field = [[sum(k * rows[y + i][x] for i, k in enumerate(kernel)) for x in range(width)]
             for y in range(height)]

    # Stretch to the requested standard deviation around mid grey
    count = width * height
    total = sum(sum(row) for row in field)
    mean = total // count
    variance = sum(sum((v - mean) ** 2 for v in row) for row in field) // count
    deviation = max(1, math.isqrt(variance))
    return [[max(0, min(255, 128 + (v - mean) * contrast // deviation)) for v in row]
            for row in field]


def white_texture(rng, width, height):
    return [[rng.randrange(256) for _ in range(width)] for _ in range(height)]


def flat_texture(width, height, value):
    return [[value] * width for _ in range(height)]


def texture_size():
    return STRIP_WIDTH + 2 * TEXTURE_MARGIN, STRIP_HEIGHT + 2 * TEXTURE_MARGIN


def sample(field, x256, y256):
    x, fx = x256 >> 8, x256 & 255
    y, fy = y256 >> 8, y256 & 255
    top = (256 - fx) * field[y][x] + fx * field[y][x + 1]
    bottom = (256 - fx) * field[y + 1][x] + fx * field[y + 1][x + 1]
    return ((256 - fy) * top + fy * bottom + 32768) >> 16


def cut_strip(field, shift_x=0, shift_y=0, noise=0, rng=None):
    """Strip whose content is the field moved by (shift_x, shift_y) in 1/256 pixel."""
    strip = []
    for y in range(STRIP_HEIGHT):
        row = []
        for x in range(STRIP_WIDTH):
            value = sample(field, (TEXTURE_MARGIN + x) * 256 - shift_x,
                           (TEXTURE_MARGIN + y) * 256 - shift_y)
            if noise:
                value = max(0, min(255, value + rng.randint(-noise, noise)))
            row.append(value)
        strip.append(row)
    return strip


def blend_strips(first, second, first_weight, second_weight):
    total = first_weight + second_weight
    return [[(first_weight * a + second_weight * b + total // 2) // total for a, b in zip(row_a, row_b)]
            for row_a, row_b in zip(first, second)]


def strip_beats(strip, tag_of_row):
    """Beats of one strip as (tag, data), row by row."""
    beats = []
    for y, row in enumerate(strip):
        for word in range(BEATS_PER_ROW):
            data = 0
            for i in range(8):
                data |= row[8 * word + i] << (8 * i)
            beats.append((tag_of_row(y), data))
    return beats


def pair_tag(beam, edge, row, update_start=False):
    return (1 << 15 if update_start else 0) | beam << 8 | edge << 5 | row


def synthetic_table(terms, applied, noise, rng, score_range=(0xA000, 0xF000)):
    """Offset-table entries of all pairs from a known placement, as the peak finder writes them."""
    entries = []
    for beam, edge in neighbour_pairs():
        x, y = true_offset(terms, applied, edge)
        x = saturate(round(x) + (rng.randint(-noise, noise) if noise else 0), 16)
        y = saturate(round(y) + (rng.randint(-noise, noise) if noise else 0), 16)
        entries.append(pack_entry(x, y, rng.randint(*score_range), beam, edge, 0))
    return entries


def new_rng(seed):
    return random.Random(seed)


def closed_loop(truth, beam_words, iterations, add_base=True, noise=1, seed=1):
    """Replay iterations of the closed loop, each table measured under the set sent after the last."""
    rng = new_rng(seed)
    estimator = Estimator()
    estimator.clear()
    applied = [0, 0, 0, 0]
    history = []
    for _ in range(iterations):
        table = synthetic_table(truth, applied, noise, rng)
        estimator.base = list(applied) if add_base else [0, 0, 0, 0]
        estimator.rerun(table)
        figures = estimator.figures()

        # Send a set, which applies the new terms
        applied = list(estimator.terms)
        history.append({"table": table, "terms": applied, "figures": figures,
                        "set": correction_set(applied, beam_words),
                        "overflow": estimator.intermediate_overflow})
    return history
