# Chautauqua-BPT reference model

STRIP_WIDTH = 72
STRIP_HEIGHT = 24
BEATS_PER_ROW = 9
BEATS_PER_STRIP = STRIP_HEIGHT * BEATS_PER_ROW
REFERENCE_WIDTH = 64
REFERENCE_HEIGHT = 16
SEARCH_RANGE = 4
N = REFERENCE_WIDTH * REFERENCE_HEIGHT
PAIRS_PER_UPDATE = 240
BEAM_COUNT = 91

# Register addresses
ADDRESS = {
    "ID": 0x000,
    "CTRL": 0x004,
    "STATUS": 0x008,
    "COMMAND": 0x00C,
    "PITCH": 0x010,
    "THRESHOLD": 0x014,
    "FORGET": 0x018,
    "P_INIT": 0x01C,
    "T11": 0x020,
    "T12": 0x024,
    "T21": 0x028,
    "T22": 0x02C,
    "S11": 0x030,
    "S12": 0x034,
    "S21": 0x038,
    "S22": 0x03C,
    "MAG_DELTA": 0x040,
    "ROTATION": 0x044,
    "PITCH_EST": 0x048,
    "P11": 0x05C,
    "P12": 0x060,
    "P22": 0x064,
    "B11": 0x070,
    "B12": 0x074,
    "B21": 0x078,
    "B22": 0x07C,
}
BEAM_TABLE_BASE = 0x400
OFFSET_TABLE_BASE = 0x800

RESET_PITCH = 0x3E80
RESET_THRESHOLD = 0x4000
RESET_FORGET = 0x7EB8
RESET_P_INIT = 0x01000000

# Regressor of each edge, signed Q2.14
EDGE_VECTORS = (
    (16384, 0),
    (8192, 14189),
    (-8192, 14189),
    (-16384, 0),
    (-8192, -14189),
    (8192, -14189),
)

# Entry flags
FLAG_EDGE_PEAK = 1 << 58
FLAG_LOW_SCORE = 1 << 59
FLAG_ZERO_VARIANCE = 1 << 60
FLAG_TAG_ERROR = 1 << 61
FLAG_MASK = FLAG_EDGE_PEAK | FLAG_LOW_SCORE | FLAG_ZERO_VARIANCE | FLAG_TAG_ERROR


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def offsets():
    return [(dx, dy) for dy in range(-SEARCH_RANGE, SEARCH_RANGE + 1)
            for dx in range(-SEARCH_RANGE, SEARCH_RANGE + 1)]


class Correlation:
    def __init__(self, sums, reference_sum, reference_square_sum):
        self.sums = sums
        self.reference_sum = reference_sum
        self.reference_square_sum = reference_square_sum


def correlate(reference_strip, search_strip):
    margin = SEARCH_RANGE
    reference_rows = [row[margin:margin + REFERENCE_WIDTH]
                      for row in reference_strip[margin:margin + REFERENCE_HEIGHT]]

    # Sum the reference once per pair
    reference_sum = sum(sum(row) for row in reference_rows)
    reference_square_sum = sum(sum(p * p for p in row) for row in reference_rows)

    # Accumulate the three lag sums in drain order
    sums = {}
    for dx, dy in offsets():
        cross = 0
        search_sum = 0
        search_square_sum = 0
        for y, reference_row in enumerate(reference_rows):
            start = margin + dx
            search_row = search_strip[margin + y + dy][start:start + REFERENCE_WIDTH]
            cross += sum(map(int.__mul__, reference_row, search_row))
            search_sum += sum(search_row)
            search_square_sum += sum(map(int.__mul__, search_row, search_row))
        sums[(dx, dy)] = (cross, search_sum, search_square_sum)
    return Correlation(sums, reference_sum, reference_square_sum)


def score(cross, search_sum, search_square_sum, reference_sum, reference_square_sum):
    numerator = N * cross - reference_sum * search_sum
    search_variance = N * search_square_sum - search_sum * search_sum
    reference_variance = N * reference_square_sum - reference_sum * reference_sum
    zero_variance = search_variance == 0 or reference_variance == 0
    if numerator <= 0 or zero_variance:
        return 0, zero_variance
    value = (65536 * numerator * numerator) // (reference_variance * search_variance)
    return min(value, 65535), zero_variance


def scores(correlation):
    result = {}
    for offset, (cross, search_sum, search_square_sum) in correlation.sums.items():
        result[offset] = score(cross, search_sum, search_square_sum,
                               correlation.reference_sum, correlation.reference_square_sum)
    return result


def best_offset(score_map):
    best = None
    for offset in offsets():
        if best is None or score_map[offset][0] > score_map[best][0]:
            best = offset
    return best


def fraction(left, centre, right):
    curvature = 2 * centre - left - right
    if curvature == 0:
        return 0
    return divide(128 * (right - left), curvature)


def pack_entry(x_offset, y_offset, best_score, beam, edge, flags):
    return ((x_offset & 0xFFFF)
            | (y_offset & 0xFFFF) << 16
            | (best_score & 0xFFFF) << 32
            | (beam & 0x7F) << 48
            | (edge & 0x7) << 55
            | flags)


def unpack_entry(entry):
    return {
        "x_offset": signed(entry, 16),
        "y_offset": signed(entry >> 16, 16),
        "score": (entry >> 32) & 0xFFFF,
        "beam": (entry >> 48) & 0x7F,
        "edge": (entry >> 55) & 0x7,
        "flags": entry & FLAG_MASK,
    }


def peak(score_map, threshold, beam, edge, tag_error=False):
    bx, by = best_offset(score_map)
    best_score, zero_variance = score_map[(bx, by)]
    flags = 0

    # Fit the x axis
    if abs(bx) == SEARCH_RANGE:
        fx = 0
        flags |= FLAG_EDGE_PEAK
    else:
        fx = fraction(score_map[(bx - 1, by)][0], best_score, score_map[(bx + 1, by)][0])

    # Fit the y axis
    if abs(by) == SEARCH_RANGE:
        fy = 0
        flags |= FLAG_EDGE_PEAK
    else:
        fy = fraction(score_map[(bx, by - 1)][0], best_score, score_map[(bx, by + 1)][0])

    # Raise the remaining flags
    if best_score < threshold:
        flags |= FLAG_LOW_SCORE
    if zero_variance:
        flags |= FLAG_ZERO_VARIANCE
    if tag_error:
        flags |= FLAG_TAG_ERROR
    return pack_entry(256 * bx + fx, 256 * by + fy, best_score, beam, edge, flags)


def pair_entry(reference_strip, search_strip, threshold, beam, edge, tag_error=False):
    return peak(scores(correlate(reference_strip, search_strip)), threshold, beam, edge, tag_error)


class CapturedPair:
    def __init__(self, index, beam, edge, update_start, tag_error, reference_strip, search_strip):
        self.index = index
        self.beam = beam
        self.edge = edge
        self.update_start = update_start
        self.tag_error = tag_error
        self.reference_strip = reference_strip
        self.search_strip = search_strip


def unpack_beat(data):
    return [(data >> (8 * i)) & 0xFF for i in range(8)]


class Capture:
    def __init__(self):
        self.seek = True
        self.index = PAIRS_PER_UPDATE - 1
        self.beat = 0
        self.first_tag = 0
        self.tag_error = False
        self.strips = None

    def stop(self):
        # Drop a partly captured pair and seek, as clearing CTRL.CAPTURE_EN does
        self.seek = True
        self.beat = 0

    def accept(self, tag, data):
        if self.seek:
            if not (tag >> 15 & 1 and tag & 0x1F == 0):
                return None
            self.seek = False
            self.beat = 0

        # Start a pair on its first beat
        if self.beat == 0:
            self.first_tag = tag
            self.tag_error = False
            self.strips = [[[] for _ in range(STRIP_HEIGHT)] for _ in range(2)]
            if tag >> 15 & 1:
                self.index = 0
            else:
                self.index = (self.index + 1) % PAIRS_PER_UPDATE
                if self.index == 0:
                    self.tag_error = True

        # Check the tag against the beat position and the first beat
        strip = self.beat // BEATS_PER_STRIP
        row = self.beat % BEATS_PER_STRIP // BEATS_PER_ROW
        if tag & 0x1F != row:
            self.tag_error = True
        if tag >> 5 != self.first_tag >> 5:
            self.tag_error = True
        self.strips[strip][row].extend(unpack_beat(data))

        self.beat += 1
        if self.beat < 2 * BEATS_PER_STRIP:
            return None
        self.beat = 0
        return CapturedPair(self.index, self.first_tag >> 8 & 0x7F, self.first_tag >> 5 & 0x7,
                            bool(self.first_tag >> 15 & 1), self.tag_error,
                            self.strips[0], self.strips[1])


class Estimator:
    def __init__(self, pitch=RESET_PITCH, forget=RESET_FORGET, p_init=RESET_P_INIT):
        self.pitch = pitch
        self.forget = forget
        self.p_init = p_init
        self.terms = [0, 0, 0, 0]
        self.p = [p_init, 0, p_init]
        self.base = [0, 0, 0, 0]
        self.fault = False
        self.intermediate_overflow = False

    def clear(self):
        self.terms = [0, 0, 0, 0]
        self.p = [self.p_init, 0, self.p_init]

    def state(self):
        return list(self.terms) + list(self.p)

    def _watch(self, *values):
        for value in values:
            if value != saturate(value, 32):
                self.intermediate_overflow = True

    def update(self, x_offset, y_offset, edge):
        u1, u2 = EDGE_VECTORS[edge]
        t11, t12, t21, t22 = self.terms
        b11, b12, b21, b22 = self.base
        p11, p12, p22 = self.p
        forget = self.forget

        # Add the base matrix back to the observation
        yx = (x_offset << 8) + ((b11 * u1 + b12 * u2) >> 14)
        yy = (y_offset << 8) + ((b21 * u1 + b22 * u2) >> 14)

        # Form the gain
        g1 = (p11 * u1 + p12 * u2) >> 14
        g2 = (p12 * u1 + p22 * u2) >> 14
        s = (forget << 9) + ((u1 * g1 + u2 * g2) >> 14)
        self._watch(yx, yy, g1, g2, s)
        if s <= 0:
            self.fault = True
            return False
        k1 = divide(g1 << 24, s)
        k2 = divide(g2 << 24, s)

        # Correct the terms by the prediction error
        ex = yx - ((t11 * u1 + t12 * u2) >> 14)
        ey = yy - ((t21 * u1 + t22 * u2) >> 14)
        self._watch(k1, k2, ex, ey)
        self.terms = [
            saturate(t11 + ((k1 * ex) >> 24), 32),
            saturate(t12 + ((k2 * ex) >> 24), 32),
            saturate(t21 + ((k1 * ey) >> 24), 32),
            saturate(t22 + ((k2 * ey) >> 24), 32),
        ]

        # Shrink P and apply the forgetting factor
        self.p = [
            saturate(divide((p11 - ((k1 * g1) >> 24)) << 15, forget), 32),
            saturate(divide((p12 - ((k1 * g2) >> 24)) << 15, forget), 32),
            saturate(divide((p22 - ((k2 * g2) >> 24)) << 15, forget), 32),
        ]
        return True

    def figures(self):
        t11, t12, t21, t22 = self.terms
        mag_delta = saturate(divide((t11 + t22) << 11, self.pitch), 32)
        rotation = saturate(divide((t21 - t12) << 11, self.pitch), 32)
        pitch_est = max(0, min(0xFFFF, self.pitch + ((self.pitch * mag_delta) >> 24)))
        return mag_delta, rotation, pitch_est

    def take_entry(self, entry):
        fields = unpack_entry(entry)
        if fields["flags"]:
            return False

        # Skip edges 6 and 7, which have no regressor
        if fields["edge"] >= len(EDGE_VECTORS):
            return False
        return self.update(fields["x_offset"], fields["y_offset"], fields["edge"])

    def rerun(self, table):
        states = []
        for entry in table[:PAIRS_PER_UPDATE]:
            if self.take_entry(entry):
                states.append(self.state())
        return states


def correction(applied, nominal_word, trim_word):
    s11, s12, s21, s22 = applied
    nx = signed(nominal_word, 16)
    ny = signed(nominal_word >> 16, 16)
    tx = signed(trim_word, 16)
    ty = signed(trim_word >> 16, 16)
    cx = saturate(((s11 * nx + s12 * ny) >> 20) + tx, 16)
    cy = saturate(((s21 * nx + s22 * ny) >> 20) + ty, 16)
    return cx, cy


def correction_set(applied, beam_words):
    words = []
    for beam in range(BEAM_COUNT):
        cx, cy = correction(applied, beam_words[2 * beam], beam_words[2 * beam + 1])
        last = 1 if beam == BEAM_COUNT - 1 else 0
        words.append(beam << 33 | last << 32 | (cx & 0xFFFF) << 16 | (cy & 0xFFFF))
    return words


class Block:
    def __init__(self, beam_words, threshold=RESET_THRESHOLD, estimator=None):
        self.beam_words = beam_words
        self.threshold = threshold
        self.estimator = estimator or Estimator()
        self.capture = Capture()
        self.applied = [0, 0, 0, 0]
        self.pending_base = [0, 0, 0, 0]
        self.table = [0] * 256
        self.pairs = []
        self.entries = []
        self.states = []
        self.sets = []
        self.figures = []

    def send_set(self):
        self.applied = list(self.estimator.terms)
        self.sets.append(correction_set(self.applied, self.beam_words))

    def beat(self, tag, data):
        pair = self.capture.accept(tag, data)

        # Latch the applied matrix at the first beat of an update
        if self.capture.beat == 1 and self.capture.first_tag >> 15 & 1:
            self.pending_base = list(self.applied)
        if pair is None:
            return

        entry = pair_entry(pair.reference_strip, pair.search_strip, self.threshold,
                           pair.beam, pair.edge, pair.tag_error)
        self.table[pair.index] = entry
        self.pairs.append(pair)
        self.entries.append(entry)

        # Estimate, then end the update after its last pair
        if pair.update_start:
            self.estimator.base = list(self.pending_base)
        if self.estimator.take_entry(entry):
            self.states.append(self.estimator.state())
        if pair.index == PAIRS_PER_UPDATE - 1:
            self.figures.append(self.estimator.figures())
            self.send_set()
