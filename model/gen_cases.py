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
FLOOD_EVENTS = 12
PEAK_BLOCK_ROWS = 4
PEAK_BLOCK_COLUMNS = 8
PEAK_MAXIMA = (3, 4)
PEAK_FALL = 0.55

# The maxima entries would allow 73 blocks. The event has 71. A scrubber rests after its
# second pass without a tag step and leaves its bank idle from then on, which happens at
# 49.6 us in this run, 0.13 us before the last hit.
PEAK_BLOCKS = 71

# The window ends this many clk_fe cycles before the last hit, clear of the first scrubber rest
PEAK_END_MARGIN = 100

# clk_fe cycles from the hit that closes the first band to the first clk_fe edge with
# the split engine busy, measured on the RTL (252 ns)
PEAK_START_LAG = 13


# Stimulus lines

class Stimulus:
    def __init__(self):
        self.lines = []
        self.window = []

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

    def reset(self, cycles, mark=0):
        self.lines.append(m.STIM_RESET | cycles | mark)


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


def peak_block(rng, maxima):
    """A full block of pads with the given number of maxima, three or more pads apart.

    Each of the other pads takes a falling share of its strongest peak, so it is
    beaten by its neighbour on the way to that peak.
    """
    cells = [(r, c) for r in range(PEAK_BLOCK_ROWS) for c in range(PEAK_BLOCK_COLUMNS)]
    while True:
        rng.shuffle(cells)
        peaks = []
        for cell in cells:
            if all(max(abs(cell[0] - r), abs(cell[1] - c)) >= 3 for r, c in peaks):
                peaks.append(cell)
                if len(peaks) == maxima:
                    break
        if len(peaks) == maxima:
            break
    heights = {cell: rng.randint(250, 600) for cell in peaks}
    block = {}
    for r, c in sorted(cells):
        if (r, c) in heights:
            block[(r, c)] = heights[(r, c)]
            continue
        block[(r, c)] = max(int(q * PEAK_FALL ** max(abs(r - pr), abs(c - pc)) * rng.uniform(0.9, 1.0))
                            for (pr, pc), q in heights.items())
    return block


def peak_event(rng):
    """PEAK_BLOCKS blocks of three or four maxima in bands, one free row and column between them."""
    pads = {}
    places = [(top, left) for top in range(0, m.ROWS - PEAK_BLOCK_ROWS + 1, PEAK_BLOCK_ROWS + 1)
              for left in range(0, m.COLS - PEAK_BLOCK_COLUMNS + 1, PEAK_BLOCK_COLUMNS + 1)]
    for top, left in places[:PEAK_BLOCKS]:
        for (r, c), q in peak_block(rng, rng.choice(PEAK_MAXIMA)).items():
            pads[(top + r, left + c)] = q
    return pads


def check_peak_clusters(pads):
    result = m.process_event(sorted(as_addresses(pads).items()))
    for cluster in result.clusters:
        if cluster.kind != m.KIND_SPLIT or cluster.maxima not in PEAK_MAXIMA:
            raise RuntimeError(f"peak cluster at pad {cluster.pads[0]} has {cluster.maxima} maxima, kind {cluster.kind}")


def case_peak(rng, args):
    stim = Stimulus()
    pads = peak_event(rng)
    check_no_overflow(pads)
    check_peak_clusters(pads)
    stim.event(pads)

    # The first hit below the first band closes its clusters, and the window ends PEAK_END_MARGIN lines before
    # the last hit
    closing = next(line for line, word in enumerate(stim.lines)
                   if (word >> 12 & 0xFFF) >= m.address(PEAK_BLOCK_ROWS + 1, 0))
    stim.window = [closing, PEAK_START_LAG, len(stim.lines) - 1 - PEAK_END_MARGIN]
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

    # Cut a cluster just under MIN_CHARGE, keep one exactly at it
    stim.event({(20, 40): 1000, (20, 41): 1040, (21, 40): 1020, (21, 41): 1020, (35, 60): 4095})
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


def spaced_pads(row, charges, first_col=0, step=3):
    """Isolated pads along one row, one for each charge."""
    return {(row, first_col + step * k): q for k, q in enumerate(charges)}


def stripe(row, charge, width=17):
    return {(row, c): charge for c in range(width)}


def light_split(top, left, peaks=(200, 190)):
    """Two maxima two columns apart with low pads round them, 640 in all with the default peaks."""
    return {(top, left): peaks[0], (top, left + 1): 60, (top, left + 2): peaks[1],
            (top + 1, left): 100, (top + 1, left + 1): 50, (top + 1, left + 2): 40}


def isolated_overflow(charges, overflow_charges):
    """Isolated pads that take all 255 labels and entries, then pads that find none."""
    charges = list(charges) + list(overflow_charges)
    return {(2 * (k // 40), 2 * (k % 40)): q for k, q in enumerate(charges)}


def check_cut(stim, expected):
    """Count the cut clusters of each event against the numbers the case was built for."""
    chip = m.Chip()
    chip.run(stim.lines)
    got = [sum(c.cut for c in e.result.clusters) for e in chip.events]
    if got != expected:
        raise RuntimeError(f"cut clusters by event {got}, built for {expected}")


def case_cut(rng, args):
    stim = Stimulus()

    # Keep every cluster at the reset value, down to one pad of charge 1
    stim.event(merged(spaced_pads(2, (1, 2, 3, 599, 600)), light_split(10, 20),
                      photon_event(rng, 60, 0.3, first_row=20)))

    # Cut at 600: a split cluster of 640 whose photons carry less, a cut
    # cluster between it and a heavier split cluster, a cluster at the cut,
    # 17-pad stripes below and above it, and a cut cluster that closes last
    stim.write(m.REG_MIN_CHARGE, 600)
    stim.event(merged(light_split(0, 10), {(3, 12): 599}, light_split(5, 10, (500, 450)),
                      {(8, 10): 350, (8, 11): 250}, stripe(10, 30), stripe(12, 50),
                      {(m.ROWS - 1, 40): 100}))

    # Cut every cluster of an event. The pad of 10 is below the threshold
    # and must not lift its cluster to the cut.
    stim.write(m.REG_THRESHOLD, 20)
    stim.event(merged({(4, 4): 599, (4, 5): 10}, {(9, 30): 300}, stripe(20, 25)))
    stim.write(m.REG_THRESHOLD, 1)
    stim.write(m.REG_STATUS_REQUEST)

    # Overflow the label and entry tables, then cut the overflow cluster.
    # Pads at and below the cut follow two other register words, which must
    # leave the cut as it was.
    stim.event(isolated_overflow([600 if k % 2 else 599 for k in range(255)], (100, 150)))
    stim.write(m.REG_STATUS_REQUEST)

    # Raise the cut inside an event whose split clusters keep the engine
    # busy, so that its last clusters are filtered after the write
    stim.write(m.REG_MIN_CHARGE, 200)
    for number in range(2):
        light = (150, 199, 200, 250, 450, 599) * 4
        pads = merged(spaced_pads(3, light, 1), split_rows(rng, m.ROWS - 5),
                      spaced_pads(m.ROWS - 2, light, 1))
        if number == 0:
            written = sum(1 for a in pads if a < m.address(m.ROWS - 2, 0))
            stim.event(pads, cut=written)
            stim.write(m.REG_MIN_CHARGE, 600)
            stim.lines.extend(tail_of(pads, written))
        else:
            stim.event(pads)

    # Cut at 4095, against sums of 4096 and more whose low 12 bits are smaller,
    # with ERROR_CLEAR written in between
    stim.write(m.REG_MIN_CHARGE, 4095)
    stim.write(m.REG_ERROR_CLEAR)
    stim.event(merged({(1, 1): 4095, (1, 5): 4094, (3, 1): 2048, (3, 2): 2048},
                      {(5, 1): 4095, (5, 2): 4000, (6, 1): 300}, stripe(8, 250),
                      photon_event(rng, 60, 0.3, first_row=12)))
    stim.idle(RESET_DRAIN_LINES)

    # Reset in mid-event, then a register word at once and an event that
    # shows the cut back at 0
    stim.event(photon_event(rng, 40, 0.3), cut=20)
    stim.reset(8)
    stim.write(m.REG_STATUS_REQUEST)
    stim.event(merged(spaced_pads(2, (1, 150, 599, 4094)), light_split(6, 20)))
    stim.write(m.REG_STATUS_REQUEST)

    check_cut(stim, [0, 3, 3, 129, 16, 48, 10, 0])
    return stim


def peak_row(row, left, peaks, low=5):
    """Maxima two columns apart along one row, a low pad between each pair."""
    pads = {}
    for k, q in enumerate(peaks):
        pads[(row, left + 2 * k)] = q
        if k:
            pads[(row, left + 2 * k - 1)] = low
    return pads


def maxima_square(top, left, side=4, peak=200, low=10):
    """A square of (2 side - 1) pads a side with a maximum on every even row and column."""
    return {(top + r, left + c): (peak + r + c if r % 2 == 0 and c % 2 == 0 else low)
            for r in range(2 * side - 1) for c in range(2 * side - 1)}


def check_lanes(stim, expected_clusters, expected_flags):
    """Count each event's clusters over the lanes and each status record's bit 22."""
    chip = m.Chip()
    chip.run(stim.lines)
    clusters = [sum(c.kind == m.KIND_SPLIT and c.maxima > chip.seed_lanes for c in e.result.clusters)
                for e in chip.events]
    flags = []
    first = True
    for word in chip.records:
        if first and word >> 28 == m.WORD_STATUS and word != m.EXP_RESET:
            flags.append((word >> 22) & 1)
        first = word in (m.EXP_RESET, m.EXP_SKIP) or bool(word & m.LAST_BIT)
    if clusters != expected_clusters or flags != expected_flags:
        raise RuntimeError(f"clusters over the lanes by event {clusters}, built for {expected_clusters}; "
                           f"status flags {flags}, built for {expected_flags}")


def case_lanes(rng, args):
    stim = Stimulus()
    stim.write(m.REG_STATUS_REQUEST)

    # Leave the flag clear for three maxima, for minimum-ionizing clusters
    # with 9 and 16 maxima and for a cut cluster with six
    stim.event(merged(peak_row(2, 10, (300, 280, 260)), peak_row(6, 10, (90, 85, 80, 75, 70, 65, 60, 55, 50)),
                      maxima_square(12, 40), {(30, 30): 400}))
    stim.write(m.REG_STATUS_REQUEST)
    stim.write(m.REG_MIN_CHARGE, 600)
    stim.event(merged(peak_row(4, 20, (60, 55, 50, 45, 40, 35)), single(rng, 5)))
    stim.write(m.REG_MIN_CHARGE, 0)
    stim.write(m.REG_STATUS_REQUEST)

    # Set it with four maxima, ask within the event, and clear it with the chip idle
    first = merged(peak_row(40, 10, (300, 280, 260, 240)), singles(rng, 60, last_row=30))
    written = sum(1 for a in as_addresses(first) if a < m.address(35, 0))
    stim.event(first, cut=written)
    stim.write(m.REG_STATUS_REQUEST)
    stim.lines.extend(tail_of(first, written))
    stim.idle(RESET_DRAIN_LINES)
    stim.write(m.REG_ERROR_CLEAR)
    stim.write(m.REG_STATUS_REQUEST)

    # Set it with eight four-maximum clusters in the last rows, then with eight
    # and sixteen maxima at a raised size limit, each asked right after its event
    fours = [peak_row(0, 0, (300, 290, 280, 270)) for _ in range(8)]
    stim.event(merged(singles(rng, 80, last_row=35), pack(rng, fours, 3, 40)))
    stim.write(m.REG_STATUS_REQUEST)
    stim.idle(RESET_DRAIN_LINES)
    stim.write(m.REG_ERROR_CLEAR)
    stim.write(m.REG_SIZE_LIMIT, 64)
    stim.event(merged(peak_row(20, 5, (300, 290, 280, 270, 260, 250, 240, 230)), maxima_square(30, 50)))
    stim.write(m.REG_SIZE_LIMIT, 32)
    stim.write(m.REG_STATUS_REQUEST)
    stim.idle(RESET_DRAIN_LINES)
    stim.write(m.REG_ERROR_CLEAR)
    stim.write(m.REG_STATUS_REQUEST)

    # BIST leaves the flag as it is, in its own record and after it
    stim.event(merged(peak_row(10, 30, (400, 380, 360, 340, 320)), single(rng, 4)))
    stim.idle(RESET_DRAIN_LINES)
    stim.bist()
    stim.write(m.REG_STATUS_REQUEST)
    stim.idle(RESET_DRAIN_LINES)
    stim.write(m.REG_ERROR_CLEAR)
    stim.write(m.REG_STATUS_REQUEST)

    # Reset clears it
    stim.event(merged(peak_row(44, 50, (200, 190, 180, 170)), single(rng, 3)))
    stim.write(m.REG_STATUS_REQUEST)
    stim.idle(RESET_DRAIN_LINES)
    stim.reset(8)
    stim.write(m.REG_STATUS_REQUEST)
    stim.event(peak_row(44, 50, (200, 190, 180)))
    stim.write(m.REG_STATUS_REQUEST)

    check_lanes(stim, [0, 0, 1, 8, 2, 1, 1, 0], [0, 0, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 0, 0])
    return stim


def comb(top, left, charges):
    """Four pads two columns apart over a row of seven pads with the given charges."""
    pads = {(top, left + 2 * k): 60 for k in range(4)}
    pads.update({(top + 1, left + k): q for k, q in enumerate(charges)})
    return pads


def comb_event():
    """Combs whose teeth each take a label and merge: 600 hits, 127 of them split."""
    one = (200, 240, 280, 320, 280, 240, 200)
    two = (250, 320, 250, 220, 250, 330, 250)
    parts = [comb(top, left, one) for top in (0, 3, 6, 9) for left in range(0, 80, 8)]
    parts += [comb(12, left, one) for left in (0, 8, 16)]
    parts += [comb(45, left, two) for left in range(0, 41, 8)]
    parts += [comb(42, left, two) for left in range(0, 33, 8)]
    parts.append({(33, 72 + k): q for k, q in enumerate((100, 100, 100, 150, 100, 100))})
    return merged(*parts)


def checker_event():
    """A checkerboard of rows 0 to 11 that merges in its second row, over 40 split triples."""
    pads = {(r, c): 100 + (7 * r + 3 * c) % 50 for r in range(12) for c in range(80) if (r + c) % 2 == 0}
    for row in (40, 42):
        for k in range(20):
            pads.update({(row, 4 * k): 1000, (row, 4 * k + 1): 10, (row, 4 * k + 2): 1000})
    return pads


def split_triples(rows=(44, 46)):
    """Two-maximum triples of charges 1000, 10 and 1000, twenty to a row."""
    return {(row, 4 * k + j): q for row in rows for k in range(20) for j, q in enumerate((1000, 10, 1000))}


def tail_event(rng):
    """Single photons in rows 0 to 40, and all 120 split hits in the last rows."""
    return merged(singles(rng, 480, 0, 40), split_triples())


def long_comb_event():
    """Teeth on every even column over a full row, which merges at every other pad."""
    pads = {}
    for top in (0, 3, 6, 9):
        pads.update({(top, c): 60 for c in range(0, m.COLS, 2)})
        pads.update({(top + 1, c): 100 + (7 * c) % 50 for c in range(m.COLS)})
    return merged(pads, split_triples())


def case_workload_small(rng, args):
    """Three-pad photons and split triples, the smallest clusters that keep a fifth of the hits split."""
    stim = Stimulus()
    for number in range(10):
        shapes = [single(rng, 3) for _ in range(160)]
        stim.event(merged(pack(rng, shapes, 3, 0, 42), split_triples()))
    return stim


def grid_event():
    """160 three-pad photons on a grid of rows 3b and columns 7k, in row order, over 40 split triples."""
    places = [(3 * b, 7 * k) for b in range(14) for k in range(12)][:160]
    pads = {}
    for r, c in places:
        pads.update({(r, c): 800, (r, c + 1): 300, (r + 1, c): 200})
    return merged(pads, split_triples())


def case_workload_grid(rng, args):
    """Ten of the grid events back to back."""
    stim = Stimulus()
    for number in range(10):
        stim.event(grid_event())
    return stim


def last_peak_event(step):
    """The grid event's photons with their charges the other way round, so that each photon's peak is its last
    pad: 160 three-pad photons at rows 3b and columns step k, in row order, over 40 split triples."""
    places = [(3 * b, step * k) for b in range(16) for k in range(m.COLS) if step * k + 1 < m.COLS][:160]
    pads = {}
    for r, c in places:
        pads.update({(r, c): 200, (r, c + 1): 300, (r + 1, c): 800})
    return merged(pads, split_triples())


def case_workload_lastpeak(rng, args):
    """Ten of the grid events with each photon's peak on its last pad, back to back."""
    stim = Stimulus()
    for number in range(10):
        stim.event(last_peak_event(7))
    return stim


def case_workload_lastpeak_dense(rng, args):
    """As workload_lastpeak with the photons at columns 4k, so that rows 0 to 22 hold all 160."""
    stim = Stimulus()
    for number in range(10):
        stim.event(last_peak_event(4))
    return stim


def case_workload_merge(rng, args):
    stim = Stimulus()
    makers = (comb_event, checker_event, lambda: tail_event(rng), long_comb_event)
    for maker in makers:
        for number in range(10):
            stim.event(maker())
    return stim


def split_band(rng, count, first_row, last_row):
    """Split clusters of two to four photons packed into a band of rows."""
    return pack(rng, [chain(rng, rng.choice((2, 3, 4)), (3, 5)) for _ in range(count)], 3, first_row, last_row)


def tall_photon(top, col, height=16, peak=900):
    """One maximum in a column of pads, as high as a photon may be."""
    return {(top + k, col): peak - 20 * abs(k - height // 2) for k in range(height)}


def checker_maxima(top, rows=8):
    """Pads with r + c even, each of an even row a maximum over its diagonal neighbours."""
    return {(r, c): (500 if r % 2 == 0 else 100) + c for r in range(top, top + rows) for c in range(m.COLS)
            if (r + c) % 2 == 0}


def case_handover(rng, args):
    """Events that start while the engine still works on the event before, each against one guard."""
    stim = Stimulus()

    # Rows: split clusters in the top rows end an event, and the next event writes the same pads
    for count, rows in ((5, (0, 3)), (10, (0, 7)), (10, (4, 11))):
        stim.event(split_band(rng, count, *rows))
        stim.event(merged(singles(rng, 80, 0, 11), {(47, 79): 300}))

    # Labels: a tall photon takes label 1 and closes last, behind split clusters of the last rows,
    # and the next event takes labels fast
    for _ in range(2):
        band = split_band(rng, 8, 40, 47)
        col = next(c for c in range(1, m.COLS - 1)
                   if not any((r, n) in band for r in range(31, m.ROWS) for n in (c - 1, c, c + 1)))
        stim.event(merged(tall_photon(32, col), band))
        stim.event(small_event(rng, 200, 1.2))

    # Maxima: the event ends with 200 single pads, each a maximum, and the next needs many entries
    for _ in range(2):
        stim.event(merged(split_band(rng, 8, 28, 35), {(38 + 2 * (k // 40), 2 * (k % 40)): 100 + k for k in range(200)}))
        stim.event({(2 * (k // 40), 2 * (k % 40)): 50 + k for k in range(240)})

    # A checkerboard cluster with 160 maxima in its even rows holds entries, not labels, while split
    # clusters below it end the event, and the next event is such a checkerboard
    for _ in range(2):
        stim.event(merged(checker_maxima(32), split_band(rng, 8, 40, 47)))
        stim.event(checker_maxima(0))

    # Entries freed early in an event go to the split clusters that end it, and the next event,
    # whose labels stay below theirs, asks for the lowest entries at once
    shapes = {}
    for k in range(20):
        shapes.update({(0, 4 * k): 100, (0, 4 * k + 2): 500, (1, 4 * k + 1): 200})
    for _ in range(2):
        stim.event(merged(shapes, split_band(rng, 8, 40, 47)))
        stim.event(checker_maxima(0))

    # Short events back to back on the same pads, split and single
    for k in range(12):
        stim.event(merged(chain(rng, 2 + k % 3, (3, 4)), {(5, 30 + k): 200 + k}))
    return stim


# One 120-pad cluster with 18 maxima, whose weight sum reaches 1066 on a
# six-lane chip
SIX_LANE_ROWS = {
    6: {6: 126, 7: 194, 8: 460, 9: 323, 11: 430},
    7: {6: 142, 7: 192, 8: 117, 9: 85, 10: 314, 11: 530},
    8: {6: 271, 7: 582, 8: 522, 9: 503, 10: 472, 11: 34, 12: 381, 13: 247},
    9: {6: 125, 7: 526, 8: 149, 9: 473, 10: 445, 11: 220, 12: 367, 13: 200, 14: 85},
    10: {6: 9, 7: 261, 8: 241, 9: 39, 10: 232, 11: 515, 12: 163, 13: 497, 14: 407, 15: 246, 16: 286, 17: 517},
    11: {6: 300, 7: 246, 8: 69, 9: 390, 10: 128, 11: 183, 12: 242, 13: 224, 14: 205, 15: 36, 16: 25, 17: 36},
    12: {6: 161, 7: 517, 8: 449, 9: 86, 10: 269, 11: 406, 12: 31, 13: 555, 14: 351, 15: 325, 16: 358, 17: 420},
    13: {6: 343, 7: 478, 8: 143, 9: 307, 10: 379, 11: 50, 12: 210, 13: 47, 14: 191, 15: 525, 17: 84},
    14: {6: 245, 7: 87, 8: 408, 9: 99, 10: 392, 11: 252, 12: 402, 13: 202, 14: 388, 15: 496, 16: 498},
    15: {6: 572, 7: 268, 8: 585, 9: 127, 10: 64, 11: 9, 12: 119, 13: 180, 14: 402, 15: 531, 16: 398, 17: 491},
    16: {6: 271, 7: 123, 8: 121, 9: 18, 10: 111, 11: 564, 12: 468, 13: 448, 14: 158, 15: 69, 16: 41, 17: 472},
    17: {6: 444, 7: 223, 8: 582, 9: 401, 10: 13, 11: 24, 12: 81, 14: 289, 16: 287, 17: 175},
}

SIX_LANE_PHOTONS = [0x372B3DCD, 0x3C2B337A, 0x3C2B337E, 0x3D6B338F, 0x3D6B33BC, 0x3D6C345C]


def check_photons(stim, seed_lanes, expected):
    """Compare the photon words of the only event, bit 15 cleared, with those the case was built for."""
    chip = m.Chip(seed_lanes)
    chip.run(stim.lines)
    got = sorted(w & ~m.LAST_BIT for e in chip.events for w in e.result.words)
    if got != sorted(expected):
        raise RuntimeError(f"photons {' '.join(f'{w:08x}' for w in got)}, built for "
                           f"{' '.join(f'{w:08x}' for w in sorted(expected))}")


def case_six_lanes(rng, args):
    stim = Stimulus()
    stim.write(m.REG_SIZE_LIMIT, 255)
    stim.event({(row, col): q for row, pads in SIX_LANE_ROWS.items() for col, q in pads.items()})
    check_photons(stim, CASE_SEED_LANES["six_lanes"], SIX_LANE_PHOTONS)
    return stim


def case_workload_cut(rng, args):
    # Take the workload's own draw, so that only the cut differs
    stim = Stimulus()
    stim.write(m.REG_MIN_CHARGE, args.workload_cut)
    workload = case_workload(random.Random(f"{args.seed}-workload"), args)
    stim.lines.extend(workload.lines)
    return stim


def case_bist_tag(rng, args):
    # Leave tag 5 in force at BIST_START, then run events in the top left
    # corner, whose pads and upper neighbours lie mostly in word 0 of the
    # banks, where each scrubber starts after the clear
    stim = Stimulus()
    for number in range(6):
        stim.event({(30, 2 * number): 100 + number})
    stim.idle(RESET_DRAIN_LINES)
    stim.bist()
    for number in range(16):
        stim.event({(1, 1): 3000, (1, 2): 2000, (2, 1): 1000, (20, 40): 500 + number})
    return stim


def case_bist_count(rng, args):
    # Count two events in the records before and at the end of a BIST run,
    # then one event after it
    stim = Stimulus()
    stim.event({(10, 10): 200})
    stim.event({(20, 20): 300})
    stim.write(m.REG_STATUS_REQUEST)
    stim.bist()
    stim.event({(30, 30): 400})
    stim.write(m.REG_STATUS_REQUEST)
    return stim


def case_idle_wait(rng, args):
    # Start 14 one-pad events back to back after reset, so that the last one
    # waits for the scrubbers with its first word taken
    stim = Stimulus()
    for number in range(14):
        stim.event({(3 * number, 5 * number + 2): 60 + number})
    return stim


def case_clear_wait(rng, args):
    # A column of 16 pads with four maxima in rows 32 to 47 takes its label
    # before the 38 split triples of rows 44 and 46, and all of them close at the
    # event's end, highest label first, so the column closes last and still
    # waits in the cluster queue behind the triples when the ERROR_CLEAR right
    # after the event is taken; the clear waits for it, and the status record
    # after the clear shows the flag clear
    stim = Stimulus()
    for _ in range(3):
        triples = {(r, c): q for (r, c), q in split_triples((44, 46)).items() if c < 76}
        column = {(32 + k, 79): (300 - 10 * k if k % 2 == 0 and k < 8 else 5) for k in range(16)}
        event = merged(singles(rng, 200, last_row=28), triples, column)
        stim.event(event)
        stim.write(m.REG_ERROR_CLEAR)
        stim.write(m.REG_STATUS_REQUEST)
        stim.idle(RESET_DRAIN_LINES)
    check_lanes(stim, [1, 1, 1], [0, 0, 0])
    return stim


def flood_events(stim):
    """One-hit events on consecutive lines, each on a pad and with a charge of its own."""
    for number in range(FLOOD_EVENTS):
        stim.event({(20, 6 * number + 3): 100 + 10 * number})


def case_flood_bist(rng, args):
    # The testbench floods the front end during each run, and the first event
    # after the flood goes out at the edge that first samples busy low. The
    # second run follows traffic, after its status record is out.
    stim = Stimulus()
    for _ in range(2):
        stim.bist(mark=m.STIM_FLOOD)
        flood_events(stim)
        stim.write(m.REG_STATUS_REQUEST)
        stim.idle(RESET_DRAIN_LINES)
    return stim


def case_flood_reset(rng, args):
    # As flood_bist, after a reset at the start and one after traffic
    stim = Stimulus()
    for _ in range(2):
        stim.reset(8, mark=m.STIM_FLOOD)
        flood_events(stim)
        stim.write(m.REG_STATUS_REQUEST)
        stim.idle(RESET_DRAIN_LINES)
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
    "cut": case_cut,
    "workload_cut": case_workload_cut,
    "lanes": case_lanes,
    "workload_merge": case_workload_merge,
    "handover": case_handover,
    "workload_small": case_workload_small,
    "workload_grid": case_workload_grid,
    "workload_lastpeak": case_workload_lastpeak,
    "workload_lastpeak_dense": case_workload_lastpeak_dense,
    "six_lanes": case_six_lanes,
    "flood_bist": case_flood_bist,
    "flood_reset": case_flood_reset,
}

# The testbench takes the file name of a case from +test and knows only its own
# tests, so these cases go into a folder of their own, named as the test whose
# DAQ pacing they take.
BENCH_TESTS = {"cut": "config", "workload_cut": "workload", "lanes": "config", "workload_merge": "workload",
               "handover": "config", "workload_small": "workload", "workload_grid": "workload",
               "workload_lastpeak": "workload", "workload_lastpeak_dense": "workload", "six_lanes": "engine",
               "flood_bist": "bist", "flood_reset": "reset"}

# A case made for another lane count than the package's runs only on a bench
# built with that count (make six-lanes).
CASE_SEED_LANES = {"six_lanes": 6}

# Restart and idle cases
CASE_MAKERS.update({"bist_tag": case_bist_tag, "bist_count": case_bist_count, "idle_wait": case_idle_wait,
                    "clear_wait": case_clear_wait})
BENCH_TESTS.update({"bist_tag": "bist", "bist_count": "bist", "idle_wait": "burst", "clear_wait": "config"})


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
    if stim.window:
        print(f"{'':9s} window from {stim.window[1]} cycles after line {stim.window[0]} to line {stim.window[2]}")


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the model.")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--seed", type=int, default=2024)
    parser.add_argument("--workload-share", type=float, default=0.235)
    parser.add_argument("--daq-hits", type=int, default=400)
    parser.add_argument("--workload-cut", type=int, default=400)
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
        lanes = CASE_SEED_LANES.get(name, seed_lanes)
        chip = m.Chip(lanes)
        chip.run(stim.lines)
        fig = figures(stim, chip, lanes) + stim.window

        folder = args.out
        stem = name
        if name in BENCH_TESTS:
            folder = args.out / name
            stem = BENCH_TESTS[name]
            folder.mkdir(exist_ok=True)
        write_words(folder / f"{stem}.stim", stim.lines)
        write_words(folder / f"{stem}.exp", chip.records)
        write_words(folder / f"{stem}.fig", fig)
        report(name, stim, chip, fig)
    return 0


if __name__ == "__main__":
    sys.exit(main())
