"""Pamir-CLU bench case generator"""

import argparse
import random
import sys
from pathlib import Path

import pamir_clu_model as m

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

EDGES = ((0, 1), (1, 0), (0, -1), (-1, 0))
DIAGONALS = ((1, 1), (1, -1), (-1, 1), (-1, -1))
LABEL_BUDGET = 250
FILLER_MOST = 160
BACKLOG_DRAIN_LINES = 600
RESET_DRAIN_LINES = 300
SCRUB_REST_LINES = 2500
BURST_REST_LINES = 4000
BURST_EVENTS = 12
STATUS_OUT_LINES = 4000


# Stimulus lines

class Stimulus:
    def __init__(self):
        self.lines = []

    def trigger_before(self):
        if self.lines and not self.lines[-1] & m.STIM_RESET:
            self.lines[-1] |= m.STIM_TRIGGER
        else:
            self.lines.append(m.STIM_TRIGGER)

    def event(self, pads, trigger="with", end="eoe", cut=None):
        hits = sorted(as_addresses(pads).items())
        if trigger == "before":
            self.trigger_before()
        for index, (a, q) in enumerate(hits):
            if cut is not None and index == cut:
                return
            word = m.STIM_VALID | (a << 12) | q
            if index == 0 and trigger == "with":
                word |= m.STIM_TRIGGER
            if index == len(hits) - 1 and end == "eoe":
                word |= m.STIM_EOE
            self.lines.append(word)

    def hits(self, sequence, trigger=True):
        """Offer (row, col, charge) hits in the given order, the last with fe_eoe."""
        for index, (r, c, q) in enumerate(sequence):
            word = m.STIM_VALID | (m.address(r, c) << 12) | q
            if index == 0 and trigger:
                word |= m.STIM_TRIGGER
            if index == len(sequence) - 1:
                word |= m.STIM_EOE
            self.lines.append(word)

    def write(self, register, data=0, eoe=False):
        word = m.STIM_VALID | ((m.FIRST_REGISTER + register) << 12) | (data & 0xFFF)
        self.lines.append(word | (m.STIM_EOE if eoe else 0))

    def bist(self, quiet=10, dropped=None, mark=0):
        """BIST_START, then quiet lines; a word in dropped is offered on the first of them."""
        self.write(m.REG_BIST_START)
        self.lines[-1] |= mark
        if dropped is not None:
            self.lines.append(dropped)
            quiet -= 1
        self.idle(quiet)

    def idle(self, count=1):
        self.lines.extend([0] * count)

    def reset(self, cycles):
        self.lines.append(m.STIM_RESET | cycles)


def as_addresses(pads):
    return {(m.address(*key) if isinstance(key, tuple) else key): q for key, q in pads.items()}


# Cluster shapes

def neighbour_charge(rng, peak, offset):
    if offset in EDGES:
        value = peak * 92 / 255 * rng.uniform(0.7, 1.2)
    else:
        value = peak * 33 / 255 * rng.uniform(0.7, 1.3)
    return max(2, min(peak - 1, int(value)))


def photon(rng, size, need=()):
    """Peak at (0,0) with size - 1 pads of its 3x3, including those in need, edges first."""
    peak = rng.randint(150, 600)
    offsets = list(need)
    edges = [o for o in EDGES if o not in offsets]
    diagonals = [o for o in DIAGONALS if o not in offsets]
    rng.shuffle(edges)
    rng.shuffle(diagonals)
    offsets += (edges + diagonals)[:size - 1 - len(offsets)]
    shape = {(0, 0): peak}
    for offset in offsets:
        shape[offset] = neighbour_charge(rng, peak, offset)
    return shape


def normalise(shape):
    top = min(r for r, _ in shape)
    left = min(c for _, c in shape)
    return {(r - top, c - left): q for (r, c), q in shape.items()}


def single(rng, size):
    return normalise(photon(rng, size))


def chain(rng, photons, sizes=(3, 6)):
    """Photons in one row with peaks 3 columns apart, each touching the next."""
    shape = {}
    for i in range(photons):
        need = []
        if i < photons - 1:
            need.append((0, 1))
        if i > 0:
            need.append((1, -1))
        part = photon(rng, rng.randint(*sizes), need)
        for (r, c), q in part.items():
            shape[(r, c + 3 * i)] = q
    return normalise(shape)


def small(rng, size):
    """One or two pads inside two rows."""
    if size == 1:
        return {(0, 0): rng.randint(20, 600)}
    peak = rng.randint(150, 600)
    offset = rng.choice(((0, 1), (1, 0), (1, 1), (1, -1)))
    return normalise({(0, 0): peak, offset: neighbour_charge(rng, peak, offset)})


def graded(pads, peak_pad, peak, step):
    """Charges falling with the path distance from one pad, so it is the only maximum."""
    distance = {peak_pad: 0}
    frontier = [peak_pad]
    members = set(pads)
    while frontier:
        following = []
        for r, c in frontier:
            for dr in (-1, 0, 1):
                for dc in (-1, 0, 1):
                    n = (r + dr, c + dc)
                    if n in members and n not in distance:
                        distance[n] = distance[(r, c)] + 1
                        following.append(n)
        frontier = following
    return {p: max(2, peak - step * distance[p]) for p in pads}


# Placement

def pack(rng, shapes, band_rows=3, first_row=0, last_row=m.ROWS - 1):
    """Place shapes in bands of rows, one free row and one free column between clusters."""
    bands = list(range(first_row, last_row - band_rows + 2, band_rows + 1))
    content = {band: [] for band in bands}
    used = {band: 0 for band in bands}
    for shape in shapes:
        width = max(c for _, c in shape) + 1
        height = max(r for r, _ in shape) + 1
        if height > band_rows:
            raise ValueError("shape higher than its band")
        band = min(bands, key=lambda b: (used[b], rng.random()))
        content[band].append(shape)
        used[band] += width + 1

    pads = {}
    for band in bands:
        slack = m.COLS + 1 - used[band]
        if slack < 0:
            raise ValueError(f"band at row {band} overfull by {-slack} columns")
        shapes_here = content[band]
        rng.shuffle(shapes_here)
        cuts = sorted(rng.randint(0, slack) for _ in shapes_here)
        col = 0
        previous = 0
        for shape, cut in zip(shapes_here, cuts):
            col += cut - previous
            previous = cut
            for (r, c), q in shape.items():
                pads[(band + r, col + c)] = q
            col += max(c for _, c in shape) + 2
    return pads


def size_of(shapes):
    return sum(len(s) for s in shapes)


def photon_event(rng, hits, split_share, photons=(2, 3, 4), sizes=(3, 6),
                 first_row=0, last_row=m.ROWS - 1):
    """Single and split photons in bands."""
    shapes = []
    while size_of(shapes) < hits * split_share:
        shapes.append(chain(rng, rng.choice(photons), sizes))
    while size_of(shapes) < hits:
        shapes.append(single(rng, rng.randint(*sizes)))
    pads = pack(rng, shapes, 3, first_row, last_row)
    check_no_overflow(pads)
    return pads


def check_no_overflow(pads):
    labeling = m.label_pads(as_addresses(pads))
    if labeling.label_overflow_at or labeling.entry_overflow_at:
        raise RuntimeError(f"photon event overflows: {labeling.labels_needed} labels, "
                           f"{labeling.unbeaten_peak} unbeaten candidates")


def small_event(rng, hits, mean_size):
    """Clusters of one or two pads, at most 250 of them to stay clear of the label limit."""
    for attempt in range(50):
        shapes = []
        while size_of(shapes) < hits:
            shapes.append(small(rng, 2 if rng.random() < mean_size - 1 else 1))
        if len(shapes) <= LABEL_BUDGET:
            return pack(rng, shapes, 2)
    raise RuntimeError("too many clusters for the label table")


def singles(rng, hits, first_row=0, last_row=m.ROWS - 1):
    return photon_event(rng, hits, 0.0, first_row=first_row, last_row=last_row)


def merged(*parts):
    pads = {}
    for part in parts:
        for key, q in as_addresses(part).items():
            if key in pads:
                raise ValueError("parts overlap")
            pads[key] = q
    return pads


# Cases

def case_workload(rng, args):
    stim = Stimulus()
    for number in range(12):
        pads = photon_event(rng, 600, args.workload_share)
        stim.event(pads, trigger="with" if number % 2 == 0 else "before")
    return stim


def case_peak(rng, args):
    stim = Stimulus()
    for number in range(8):
        pads = photon_event(rng, 600, args.peak_share, photons=(3, 4))
        stim.event(pads, trigger="with" if number % 2 == 0 else "before")
    return stim


def frame_events():
    low = {(10, 76): 20, (10, 78): 30, (10, 79): 15,
           (11, 76): 12, (11, 77): 40, (11, 79): 25}
    return [
        {(5, 10): 120, (6, 10): 80},
        {(5, 11): 90, (6, 10): 140},
        {(5, 9): 100, (6, 10): 100},
        {(20, 40): 200, (20, 41): 150, (21, 40): 90, (21, 41): 220},
        {(10, 77): 100, (11, 78): 90, **low},
    ]


def stripes_event(first_row, rows, columns=range(0, m.COLS, 2)):
    """Vertical one-pad stripes in alternate columns, each its own cluster."""
    pads = {}
    for c in columns:
        column = {(first_row + r, c): 0 for r in range(rows)}
        peak = (first_row + rows // 2, c)
        pads.update(graded(column, peak, 300 + 2 * c, 12))
    return pads


def comb_pair(top, left):
    """Two interleaved combs, one joined above its teeth and one below."""
    upper = {(top, left + c): 0 for c in range(13)}
    for tooth in range(0, 13, 4):
        upper.update({(top + 1 + r, left + tooth): 0 for r in range(4)})
    lower = {(top + 6, left + 2 + c): 0 for c in range(9)}
    for tooth in range(2, 11, 4):
        lower.update({(top + 2 + r, left + tooth): 0 for r in range(4)})
    return merged(graded(upper, (top, left + 6), 420, 15),
                  graded(lower, (top + 6, left + 6), 380, 15))


def split_rows(rng, top):
    """Three- and four-maximum clusters across rows top and top + 1, one free column apart.

    The maxima lie in the upper row every other column, with lower pads between
    them and below, so each cluster is split.
    """
    pads = {}
    left = 0
    while True:
        width = 2 * rng.choice((3, 4)) - 1
        if left + width > m.COLS:
            break
        peaks = [rng.randint(250, 600) for _ in range(0, width, 2)]
        for u in range(width):
            touching = [peaks[k // 2] for k in (u - 1, u, u + 1) if 0 <= k < width and k % 2 == 0]
            low = min(touching)
            if u % 2 == 0:
                pads[(top, left + u)] = peaks[u // 2]
            else:
                pads[(top, left + u)] = max(2, int(low * rng.uniform(0.15, 0.35)))
            pads[(top + 1, left + u)] = max(2, int(low * rng.uniform(0.1, 0.3)))
        left += width + 1
    return pads


def engine_backlog_event(rng):
    """Split clusters in rows 43, 44, 46 and 47, which the engine finishes after the event."""
    return merged(split_rows(rng, m.ROWS - 5), split_rows(rng, m.ROWS - 2))


def isolated_filler(rng, directed, most=FILLER_MOST):
    """Isolated pads ahead of the directed pads in address order, touching none of them."""
    first = min(m.address(*p) for p in directed)
    near = {m.address(r + dr, c + dc) for r, c in directed for dr in (-1, 0, 1) for dc in (-1, 0, 1)}
    pads = {}
    for r in range(0, m.ROWS, 2):
        for c in range(0, m.COLS, 2):
            a = m.address(r, c)
            if a < first and a not in near and len(pads) < most:
                pads[(r, c)] = rng.randint(20, 300)
    return pads


def case_frame(rng, args):
    stim = Stimulus()

    # Quick events after slow ones, then pads under the words of a slow one.
    # This goes first, where the scrubbers rest at word 0 after the idle lines.
    stim.event({(40, 40): 100})
    stim.idle(SCRUB_REST_LINES)
    for pads in scrub_probe_events():
        stim.event(pads)

    for pads in frame_events():
        stim.event(pads)

    # Repeat the frame events behind a backlog in the hit FIFO
    for pads in frame_events():
        stim.event(engine_backlog_event(rng))
        stim.event(merged(isolated_filler(rng, pads), pads))
        stim.idle(BACKLOG_DRAIN_LINES)

    # Interleave clusters in the same rows
    stim.event(stripes_event(20, 10))
    stim.event(merged(comb_pair(30, 0), comb_pair(30, 17), comb_pair(30, 34),
                      comb_pair(30, 51), comb_pair(30, 66)))
    stim.event(merged(stripes_event(0, 6, range(0, m.COLS, 4)),
                      stripes_event(3, 6, range(2, m.COLS, 4))))

    # Short events back to back over earlier words
    for pads in tag_wrap_events():
        stim.event(pads)
    return stim


def scrub_probe_events(slow=4, after=40):
    """Slow events, then one-pad events at full rate, then pads under the last slow event.

    The slow events of 40 pads let the scrubbers run far ahead per tag step, so
    the last of them leaves pads in odd rows 1 to 29 at words that the
    scrubber of their bank has already passed. The quick events that follow
    step the tag faster than a scrubber pass, and the event 16 after the last
    slow one, which has its tag, puts a pad under each of those pads. The chip
    must hold the quick events back until every such word has been rewritten.
    """
    written = {(r, c): 150 for r in range(1, 30, 4) for c in range(2, m.COLS, 8)}
    events = []
    for number in range(slow):
        pads = {(32, 2 * k): 50 + k % 30 for k in range(40)}
        if number == slow - 1:
            pads.update(written)
        events.append(pads)
    for number in range(1, after):
        if number == 16:
            events.append({(r + 1, c): 90 for r, c in written})
        else:
            place = (slow + number) % 20
            events.append({(46 + place % 2, 4 * place + 1): 40 + place})
    return events


def tag_wrap_events(rounds=4):
    """Sixteen places, one short event each per round, each round one row lower.

    Event k + 16 has the tag of event k, and its first pad lies right below the
    pad that event k left in the frame, so a word that the scrubber has not
    rewritten by then would be read as an upper neighbour of the current event.
    Odd events carry a second pad that touches nothing.
    """
    events = []
    for number in range(16 * rounds):
        place = number % 16
        row = 2 * place + number // 16
        col = 5 * place
        pads = {(row, col): 100 + 7 * place + number // 16}
        if number % 2:
            pads[(row, (col + 40) % m.COLS + 2)] = 60 + place
        events.append(pads)
    return events


def three_pad_splits():
    pads = {}
    row = 0
    count = 0
    while count < 40:
        for col in range(0, m.COLS - 2, 4):
            if count == 40:
                break
            pads.update({(row, col): 40, (row, col + 1): 10, (row, col + 2): 39})
            count += 1
        row += 2
    return pads, row


def case_engine(rng, args):
    stim = Stimulus()
    for _ in range(10):
        shapes = [chain(rng, 2, (3, 3)) for _ in range(20)]
        while size_of(shapes) < 600:
            shapes.append(single(rng, rng.randint(3, 6)))
        stim.event(pack(rng, shapes))

    for _ in range(4):
        stim.event(small_event(rng, 150, 1.5))

    for _ in range(4):
        splits, free_row = three_pad_splits()
        stim.event(merged(splits, singles(rng, 480, first_row=free_row)))
    return stim


def case_daq(rng, args):
    stim = Stimulus()
    for _ in range(20):
        stim.event(small_event(rng, args.daq_hits, 1.6))
    return stim


def ridged_stripes():
    """40 one-pad stripes over rows 0 to 12 with a ridge on every even row.

    Each ridge pad beats the pads above and below it, so every stripe ends with
    7 maxima and 280 candidates are unbeaten at once with only 40 labels. The
    stripes of columns 30 to 78 find no entry in row 12 and go out as
    minimum-ionizing; the others split.
    """
    pads = {}
    for c in range(0, m.COLS, 2):
        for r in range(13):
            pads[(r, c)] = 300 + 2 * c + 5 * r if r % 2 == 0 else 60 + c
    return pads


def spine_and_combs(rng):
    """One cluster whose comb tips need 274 labels, then clusters that find none left."""
    pads = {}
    for period in range(7):
        top = 3 * period
        pads.update({(top, c): 30 + c % 7 for c in range(0, 77, 2)})
        pads.update({(top + 1, c): 60 for c in range(m.COLS)})
        pads.update({(top, 79): 50, (top + 2, 79): 50})
    return merged(pads, singles(rng, 180, first_row=23))


def isolated_pads(rng, count):
    pads = {}
    for k in range(count):
        pads[(2 * (k // 40), 2 * (k % 40))] = rng.randint(20, 300)
    return pads


def case_overflow(rng, args):
    stim = Stimulus()
    stim.event(ridged_stripes())
    stim.write(m.REG_STATUS_REQUEST)
    stim.event(photon_event(rng, 300, 0.25))
    stim.write(m.REG_ERROR_CLEAR)

    stim.event(spine_and_combs(rng))
    stim.write(m.REG_STATUS_REQUEST)
    stim.event(photon_event(rng, 300, 0.25))
    stim.write(m.REG_ERROR_CLEAR)

    stim.event(isolated_pads(rng, 300))
    stim.write(m.REG_STATUS_REQUEST)
    stim.event(photon_event(rng, 300, 0.25))
    stim.write(m.REG_STATUS_REQUEST)
    return stim


def two_maxima_eights(rng, count, first_row):
    shapes = [chain(rng, 2, (4, 4)) for _ in range(count)]
    return pack(rng, shapes, 3, first_row)


def case_config(rng, args):
    stim = Stimulus()
    stim.write(m.REG_STATUS_REQUEST)

    # Write the size limit after its event
    stim.write(m.REG_SIZE_LIMIT, 12)
    stim.event(merged(singles(rng, 150, last_row=27), two_maxima_eights(rng, 12, 36)))
    stim.write(m.REG_SIZE_LIMIT, 6)
    stim.event(merged(singles(rng, 150, last_row=27), two_maxima_eights(rng, 12, 36)))
    stim.write(m.REG_SIZE_LIMIT, 32)

    # Change the charge limit in mid-event
    first = photon_event(rng, 300, 0.3)
    cut = len(first) // 2
    stim.event(first, cut=cut)
    stim.write(m.REG_CHARGE_LIMIT, 60)
    stim.lines.extend(tail_of(first, cut))
    stim.event(photon_event(rng, 300, 0.3))
    stim.write(m.REG_CHARGE_LIMIT, 4095)

    # Change the threshold between events
    stim.write(m.REG_THRESHOLD, 60)
    stim.event(photon_event(rng, 200, 0.3))
    stim.event({(7, 7): 30, (7, 8): 59, (30, 40): 12, (47, 79): 1})
    stim.write(m.REG_THRESHOLD, 1)
    stim.event(photon_event(rng, 200, 0.3))

    # Request status in and between events
    third = photon_event(rng, 200, 0.3)
    stim.event(third, cut=100)
    stim.write(m.REG_STATUS_REQUEST)
    stim.lines.extend(tail_of(third, 100))
    stim.write(m.REG_STATUS_REQUEST)

    # Clear the errors after an overflow
    stim.event(isolated_pads(rng, 280))
    stim.write(m.REG_STATUS_REQUEST)
    stim.event(photon_event(rng, 100, 0.3))
    stim.write(m.REG_ERROR_CLEAR)
    stim.write(m.REG_STATUS_REQUEST)

    # Write reserved registers, and fe_eoe on a register word
    stim.write(6, 0xFFF)
    stim.write(128, 0x001)
    stim.write(255, 0x5A5)
    fourth = photon_event(rng, 200, 0.3)
    stim.event(fourth, cut=50)
    stim.write(m.REG_THRESHOLD, 1, eoe=True)
    stim.lines.extend(tail_of(fourth, 50))
    stim.write(m.REG_STATUS_REQUEST)
    return stim


def tail_of(pads, cut):
    rest = Stimulus()
    rest.event(pads, trigger="none")
    return rest.lines[cut:]


def case_order(rng, args):
    stim = Stimulus()
    chain_pads = {(10, 20): 50, (10, 24): 90, (11, 21): 80, (12, 22): 120,
                  (13, 23): 200, (13, 25): 60, (14, 24): 150}
    stim.event(chain_pads)
    stim.event(photon_event(rng, 120, 0.3))

    # Offer one event out of row order
    wrong = sorted(as_addresses(photon_event(rng, 60, 0.3, last_row=19)).items())
    wrong = wrong[20:40] + wrong[:20] + wrong[40:]
    stim.hits([(a // m.COLS, a % m.COLS, q) for a, q in wrong])

    for _ in range(3):
        stim.event(photon_event(rng, 120, 0.3))
    stim.event(chain_pads)

    # Pads at the row ends, each offered right after a pad that sits where an
    # upper neighbour would be if the rows wrapped round
    stim.event(row_end_pads())

    # Labels 1 to 240 in one event, all but the first tooth of each comb merged
    stim.event(small_combs())

    # Each event starts right below the last pad of the event before
    for column in (30, 0, 79):
        stim.event({(9, column + 1 if column < 79 else 77): 60, (10, column): 100})
        stim.event({(11, column): 120, (13, column): 80})

    # A reserved register write between two row 0 pads, whose address is
    # 80 below the second one modulo 4096
    for column in (10, 40, 79):
        stim.event({(0, column - 8): 90}, end="none")
        stim.write(4016 + column - m.FIRST_REGISTER)
        stim.event({(0, column): 110, (2, column): 70}, trigger="none")
    return stim


def row_end_pads():
    """Isolated pads where the address of an upper neighbour wraps round a row end.

    Pad (r, 79) follows (r, 0), which sits at the address that an upper right
    neighbour would have, and pad (r + 2, 0) follows (r, 79), which sits at the
    address of a missing upper left neighbour.
    """
    pads = {}
    for row, charge in ((4, 120), (12, 200), (20, 90), (30, 150)):
        pads[(row, 0)] = charge
        pads[(row, m.COLS - 1)] = charge + 20
        pads[(row + 2, 0)] = charge + 40
    return pads


def small_combs(bands=6):
    """Combs of eight two-pad teeth on a spine, five to a band of three rows.

    Each tooth takes a new label in the band's first row, and the spine merges
    every tooth into the first one, so in six bands nearly every label up to
    240 is merged away. A comb of 31 pads in a 3 x 15 box with one peak is a
    single photon, which the engine reads back pad by pad.
    """
    pads = {}
    for band in range(bands):
        top = 4 * band
        for comb in range(5):
            left = 16 * comb
            shape = {(top + 2, left + c): 0 for c in range(15)}
            for tooth in range(0, 15, 2):
                shape.update({(top, left + tooth): 0, (top + 1, left + tooth): 0})
            pads.update(graded(shape, (top + 2, left + 7), 260 + 3 * comb + band, 12))
    return pads


def case_bist(rng, args):
    stim = Stimulus()

    # Offer a hit right after BIST_START, which the chip drops
    stim.bist(dropped=m.STIM_VALID | m.STIM_EOE | (m.address(20, 40) << 12) | 200)
    for _ in range(3):
        stim.event(photon_event(rng, 60, 0.3))

    # Start BIST between two full-rate events
    stim.event(photon_event(rng, 600, 0.235))
    stim.bist()
    stim.event(photon_event(rng, 600, 0.235))

    # Start BIST right after four-photon clusters in the bottom rows
    bottom = [chain(rng, 4) for _ in range(8)]
    stim.event(merged(singles(rng, 100, last_row=31), pack(rng, bottom, 3, 36)))
    stim.bist()

    # End an event with BIST_START
    stim.event(photon_event(rng, 80, 0.3), end="bist")
    stim.bist()

    # Clear err_dropped
    # The front-end port clears it as it takes the word, ahead of the stream,
    # so the clear comes where busy has held the front end until the run's
    # status record was written and no other record is owed.
    stim.write(m.REG_ERROR_CLEAR)

    # Wrap the frame tag after BIST
    for _ in range(18):
        stim.event(photon_event(rng, 30, 0.3))
    stim.write(m.REG_STATUS_REQUEST)

    # Fail two runs on purpose
    # The fifth run reads a stuck bit on the output FIFO's port B, which the
    # run's plusargs switch on in the macro model. The sixth follows it at
    # once, so every macro output still holds the zeros of the fifth but the
    # hit FIFO's port B, which holds the BIST_START word, and the testbench
    # pulses scan_en at its first read of the second group.
    # BIST_START clears bist_done, so the status record owed before it must
    # be formed first. The 18 events above take until about 2,100 lines after
    # the request, because their starts wait for the scrubbers, and the
    # testbench holds daq_ready low from 500 lines before each BIST_START.
    stim.idle(STATUS_OUT_LINES)
    stim.bist(mark=m.STIM_FAULT)
    stim.bist(mark=m.STIM_SCAN)
    stim.idle(RESET_DRAIN_LINES)
    stim.reset(8)
    for _ in range(4):
        stim.event(photon_event(rng, 40, 0.3))
    stim.write(m.REG_STATUS_REQUEST)
    return stim


def case_reset(rng, args):
    # Every reset is followed at once by an event, and then by idle lines
    # until its record is out, so each segment's records after its reset are
    # compared in full before the next reset cuts the traffic in flight.
    stim = Stimulus()
    stim.event(photon_event(rng, 40, 0.3))
    stim.idle(RESET_DRAIN_LINES)

    # Reset in mid-event, then an event at once
    stim.event(photon_event(rng, 40, 0.3), cut=20)
    stim.reset(8)
    stim.event(photon_event(rng, 40, 0.3))
    stim.event(photon_event(rng, 40, 0.3))
    stim.idle(RESET_DRAIN_LINES)

    # Reset for the minimum length
    stim.reset(4)
    stim.event(photon_event(rng, 40, 0.3))
    stim.idle(RESET_DRAIN_LINES)

    # Resets at eight offsets after an event's last word
    for offset in range(8):
        stim.event(photon_event(rng, 12, 0.3))
        stim.idle(offset)
        stim.reset(4)
        stim.event(photon_event(rng, 40, 0.3))
        stim.idle(RESET_DRAIN_LINES)
    stim.write(m.REG_STATUS_REQUEST)
    return stim


def case_burst(rng, args):
    """Twelve short events and a full-rate event, twice, each time after the scrubbers rest.

    The thirteenth event after a rest may not wait for the scrubbers, so the
    labeler must take it at full rate without raising busy.
    """
    stim = Stimulus()
    for round_number in range(2):
        stim.idle(BURST_REST_LINES)
        for number in range(BURST_EVENTS):
            row = 4 * number + 2 * round_number
            pads = {(row, 6 * number + 5): 80 + 9 * number}
            if number % 3 == 2:
                pads[(row + 1, 6 * number + 6)] = 40 + number
            stim.event(pads)
        stim.event(photon_event(rng, 600, args.workload_share))
    return stim


CASE_MAKERS = {
    "workload": case_workload,
    "peak": case_peak,
    "frame": case_frame,
    "engine": case_engine,
    "daq": case_daq,
    "overflow": case_overflow,
    "config": case_config,
    "order": case_order,
    "bist": case_bist,
    "reset": case_reset,
    "burst": case_burst,
}


# Output

def figures(stim, chip, seed_lanes):
    events = chip.events
    hits = sum(e.result.hits for e in events)
    split = sum(e.result.split_hits for e in events)
    photons = sum(len(e.result.words) for e in events)
    return [
        len(stim.lines),
        len(chip.records),
        len(events),
        min((e.result.hits for e in events), default=0),
        100 * split // hits if hits else 0,
        100 * photons // len(events) if events else 0,
        seed_lanes,
    ]


def write_words(path, words):
    path.write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words))


def report(name, stim, chip, fig):
    events = [e.result for e in chip.events]
    cycles = [m.engine_cycles(e) for e in events]
    pad_cycles = [m.engine_cycles(e, overhead=0) for e in events]
    count = max(1, len(events))
    print(f"{name:9s} {fig[0]:5d} lines ({len(stim.lines) * 0.02:.1f} us), {fig[1]:5d} words, "
          f"{fig[2]:3d} events, smallest {fig[3]:4d} hits, split {fig[4]:3d}%, "
          f"{fig[5] / 100:.2f} photons/event")
    print(f"{'':9s} engine cycles/event {sum(cycles) // count} (pads x passes only "
          f"{sum(pad_cycles) // count}), labels up to "
          f"{max((e.labeling.labels_needed for e in events), default=0)}, candidates up to "
          f"{max((e.labeling.candidates for e in events), default=0)}, unbeaten up to "
          f"{max((e.labeling.unbeaten_peak for e in events), default=0)}")
    print(f"{'':9s} unbeaten peak by event "
          f"{' '.join(str(e.labeling.unbeaten_peak) for e in events)}")
    print(f"{'':9s} labels by event "
          f"{' '.join(str(e.labeling.labels_needed) for e in events)}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the model.")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--workload-share", type=float, default=0.235)
    parser.add_argument("--peak-share", type=float, default=0.31)
    parser.add_argument("--daq-hits", type=int, default=400)
    args = parser.parse_args()

    seed_lanes = m.read_seed_lanes()
    print(f"SEED_LANES {seed_lanes}, writing to {args.out}")
    names = args.cases or list(CASE_MAKERS)
    for name in names:
        if name not in CASE_MAKERS:
            print(f"unknown case {name}")
            return 1

        rng = random.Random(f"{args.seed}-{name}")
        stim = CASE_MAKERS[name](rng, args)
        chip = m.Chip(seed_lanes)
        chip.run(stim.lines)
        fig = figures(stim, chip, seed_lanes)

        write_words(args.out / f"{name}.stim", stim.lines)
        write_words(args.out / f"{name}.exp", chip.records)
        write_words(args.out / f"{name}.fig", fig)
        report(name, stim, chip, fig)
    return 0


if __name__ == "__main__":
    sys.exit(main())
