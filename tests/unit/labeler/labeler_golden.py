"""Labeler golden model and unit cases."""

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import pamir_clu_model as model  # noqa: E402

ROWS = 48
COLS = 80
FIRST_REGISTER = 3840
REG_THRESHOLD = 0
REG_SIZE_LIMIT = 1
REG_CHARGE_LIMIT = 2
REG_STATUS_REQUEST = 3
REG_BIST_START = 4
REG_MIN_CHARGE = 6

CQ_CLUSTER = 0
CQ_START = 1
CQ_END = 2
CQ_STATUS = 3
CQ_BIST = 4

# stimulus control bits above the 32-bit word
RESTART_BIT = 39
GAP_LSB = 32


def hit(row, col, charge, eoe=False, trigger=0):
    address = COLS * row + col
    return (int(eoe) << 31) | ((trigger & 0x7F) << 24) | (address << 12) | (charge & 0xFFF)


def config(register, data=0, eoe=False):
    return (int(eoe) << 31) | ((FIRST_REGISTER + register) << 12) | (data & 0xFFF)


def stats_entry(count, charge, rmin, rmax, cmin, cmax, maxima, overflow):
    return (min(count, 255)
            | (min(charge, (1 << 20) - 1) << 8)
            | (rmin << 28) | (rmax << 34) | (cmin << 40) | (cmax << 47)
            | ((maxima & 0xFF) << 54) | (int(overflow) << 62))


def label_event(pads, overflows=None):
    """Cluster statistics of one event, keyed by root label."""
    parent = list(range(256))

    def find(label):
        while parent[label] != label:
            label = parent[label]
        return label

    info = {}
    next_label = 1
    live = set()
    overflow_pads = set()
    for (row, col, charge) in pads:
        neighbours = []
        for (dr, dc) in ((0, -1), (-1, -1), (-1, 0), (-1, 1)):
            place = (row + dr, col + dc)
            if place in info:
                neighbours.append(place)
        if not neighbours:
            if next_label <= 255:
                label = next_label
                next_label += 1
            else:
                label = 0
                if overflows is not None:
                    overflows["labels"] += 1
        else:
            roots = sorted({find(info[n]["label"]) for n in neighbours})
            label = roots[0]
            for other in roots[1:]:
                parent[other] = label
        # free the entries of the candidates this pad beats, then take its own
        for n in neighbours:
            if charge > info[n]["charge"]:
                live.discard(n)
        if all(charge > info[n]["charge"] for n in neighbours):
            if len(live) < 255:
                live.add((row, col))
            else:
                overflow_pads.add((row, col))
                if overflows is not None:
                    overflows["maxima"] += 1
        info[(row, col)] = {"label": label, "charge": charge}

    clusters = {}
    for (place, pad) in info.items():
        root = find(pad["label"])
        cluster = clusters.setdefault(root, {"count": 0, "charge": 0, "rows": [], "cols": [],
                                             "maxima": 0, "overflow": root == 0})
        cluster["count"] += 1
        cluster["charge"] += pad["charge"]
        cluster["rows"].append(place[0])
        cluster["cols"].append(place[1])
        if place in live:
            cluster["maxima"] += 1
        if place in overflow_pads:
            cluster["overflow"] = True
    check_with_model(pads, live, overflow_pads)
    if overflows is not None:
        overflows.setdefault("live", []).append(len(live))
        # the merge table at the event end: the root of every label that the event took, and of label 0
        overflows.setdefault("maps", []).append([find(label) for label in range(next_label)])
    entries = {}
    for (root, c) in clusters.items():
        entries[root] = stats_entry(c["count"], c["charge"], min(c["rows"]), max(c["rows"]),
                                    min(c["cols"]), max(c["cols"]), c["maxima"], c["overflow"])
    return entries


def check_with_model(pads, live, overflow_pads):
    """Entries held at the event end and pads left without one, as the reference model has them."""
    labeling = model.label_pads({model.address(r, c): q for (r, c, q) in pads})
    if {model.address(r, c) for (r, c) in live} != labeling.live_entries:
        raise AssertionError("held entries differ from the reference model")
    if {model.address(r, c) for (r, c) in overflow_pads} != labeling.no_entry:
        raise AssertionError("pads without an entry differ from the reference model")


def expected_queue(words, overflows=None):
    """Cluster queue entries for a word stream, as (kind, tag, root, data)."""
    registers = {REG_THRESHOLD: 1, REG_SIZE_LIMIT: 32, REG_CHARGE_LIMIT: 4095, REG_MIN_CHARGE: 0}
    tag = 15
    in_event = False
    threshold = 0
    pads = []
    out = []

    def close_event():
        for (root, entry) in sorted(label_event(pads, overflows).items()):
            out.append((CQ_CLUSTER, tag, root, entry))
        out.append((CQ_END, tag, 0, 0))

    for item in words:
        word = item & 0xFFFFFFFF
        if item >> RESTART_BIT & 1:
            tag = 15
        address = (word >> 12) & 0xFFF
        data = word & 0xFFF
        if address >= FIRST_REGISTER:
            register = address - FIRST_REGISTER
            if register == REG_STATUS_REQUEST:
                out.append((CQ_STATUS, tag, 0, 0))
            elif register == REG_BIST_START:
                if in_event:
                    close_event()
                    in_event = False
                out.append((CQ_BIST, tag, 0, 0))
            elif register in registers:
                registers[register] = data
            continue
        if not in_event:
            in_event = True
            tag = (tag + 1) % 16
            threshold = registers[REG_THRESHOLD]
            pads = []
            start = ((registers[REG_MIN_CHARGE] << 27) | (registers[REG_CHARGE_LIMIT] << 15)
                     | (registers[REG_SIZE_LIMIT] << 7) | ((word >> 24) & 0x7F))
            out.append((CQ_START, tag, 0, start))
        if data >= threshold:
            pads.append((address // COLS, address % COLS, data))
        if word >> 31:
            close_event()
            in_event = False
    return out


# ---------------------------------------------------------------------------
# cases

class Stream:
    """Word list with trigger numbering and event helpers."""

    def __init__(self):
        self.words = []
        self.trigger = 0

    def event(self, pads, gap=0):
        pads = sorted(pads)
        for (i, (row, col, charge)) in enumerate(pads):
            last = (i == len(pads) - 1)
            self.words.append((gap << GAP_LSB) | hit(row, col, charge, last, self.trigger))
        self.trigger = (self.trigger + 1) % 128

    def config(self, register, data=0, eoe=False):
        self.words.append(config(register, data, eoe))


def grid(rows, cols, charge):
    return [(r, c, charge(r, c)) for r in rows for c in cols]


def case_dr1():
    s = Stream()
    s.event([(5, 10, 100), (6, 10, 200)])
    s.event([(5, 10, 200), (6, 10, 100)])
    s.event([(5, 11, 50), (6, 10, 60)])
    s.event([(5, 9, 70), (6, 10, 60)])
    s.event([(5, 9, 70), (5, 11, 80), (6, 10, 90)])
    s.event([(20, 30, 10), (20, 31, 40), (21, 30, 30), (21, 31, 20)])
    s.event([(20, 30, 40), (20, 31, 40), (21, 30, 40), (21, 31, 40)])
    s.event([(5, 10, 100), (5, 40, 7), (6, 10, 200)])
    s.event([(5, 10, 100), (5, 40, 7), (5, 60, 8), (6, 10, 200)])
    s.event([(5, 10, 100), (5, 40, 7), (5, 60, 8), (5, 70, 9), (6, 9, 150), (6, 11, 200)])
    return s.words


def case_row_end():
    s = Stream()
    s.event(grid([10, 11], range(76, 80), lambda r, c: 10 + 3 * c - r))
    s.event(grid([10, 11], range(76, 80), lambda r, c: 50 + r * c % 7))
    s.event(grid([46, 47], range(0, 4), lambda r, c: 5 + c) + grid([46, 47], range(76, 80), lambda r, c: 9 - (c & 1)))
    return s.words


def case_ushape():
    s = Stream()
    u = [(r, 10, 50 + r) for r in range(10, 13)] + [(r, 14, 70 - r) for r in range(10, 13)]
    u += [(13, c, 40 + c) for c in range(10, 15)]
    s.event(u)
    w = [(r, c, 30 + (r * 7 + c * 3) % 11) for r in range(20, 24) for c in (5, 9, 13, 17)]
    w += [(24, c, 20) for c in range(5, 18)]
    s.event(w)
    v = [(30, 20, 9), (30, 24, 9), (31, 21, 9), (31, 23, 9), (32, 22, 9)]
    s.event(v)
    return s.words


def case_interleaved():
    s = Stream()
    pads = []
    for r in range(5, 13):
        for base in (10, 14, 18, 22, 26):
            for c in range(base, base + 3):
                pads.append((r, c, 20 + ((r * 5 + c * 11) % 37)))
    s.event(pads)
    pads = []
    for r in range(30, 36):
        for c in range(0, 80, 2):
            pads.append((r, c, 10 + (r + c) % 5))
    s.event(pads)
    return s.words


def case_reuse():
    s = Stream()
    s.event([(10, 20, 5), (10, 24, 6), (11, 21, 7), (12, 22, 8), (13, 23, 9), (13, 25, 10), (14, 24, 11)])
    s.event([(10, 20, 11), (10, 24, 10), (11, 21, 9), (12, 22, 8), (13, 23, 7), (13, 25, 6), (14, 24, 5)])
    return s.words


def case_label_overflow():
    s = Stream()
    s.event([(r, c, 10 + (r + c) % 13) for r in range(0, 48, 2) for c in range(0, 80, 2)])
    pads = [(r, c, 10 + (r + c) % 13) for r in range(0, 30, 2) for c in range(0, 80, 2)]
    pads += [(r, c, 5 + c % 9) for r in range(32, 48) for c in range(0, 80) if (r + c // 8) % 3 == 0]
    s.event(pads)
    s.event([(3, 3, 100), (3, 4, 120)])
    return s.words


def case_maxima_overflow():
    s = Stream()
    s.event([(r, c, 100 if c % 2 else 50) for r in range(0, 48, 2) for c in range(80)])
    s.event([(1, 1, 9)])
    return s.words


def case_maxima_reuse():
    s = Stream()
    # rising runs: every pad is a candidate and kills the one before it
    s.event([(r, c, 10 + c) for r in range(0, 48, 2) for c in range(80)])
    # rows that rise to the right and downwards, so that pads kill upper neighbours too
    s.event([(r, c, 10 + 3 * c + 5 * r) for r in range(10, 20) for c in range(40)])
    # 255 held entries, then candidates that beat a held one and reuse its entry, then one
    # isolated pad that finds none
    pads = [(r, c, 100 if c % 2 else 50) for r in range(0, 12, 2) for c in range(80)]
    pads += [(12, c, 100 if c % 2 else 50) for c in range(31)]
    pads += [(13, 5, 200), (14, 6, 300), (14, 7, 400)]
    pads += [(20, 40, 60)]
    s.event(pads)
    s.event([(1, 1, 9)])
    return s.words


def case_full_frame():
    s = Stream()
    s.event([(r, c, 4000 + (r * 31 + c * 17) % 95) for r in range(48) for c in range(80)])
    s.event([(r, c, 1 + (r * 13 + c * 7) % 4) for r in range(48) for c in range(80)])
    return s.words


def case_back_to_back():
    s = Stream()
    s.event([(2, 3, 40), (2, 4, 41)])
    s.config(REG_THRESHOLD, 30, eoe=True)
    s.event([(2, 3, 29), (2, 4, 41), (3, 4, 30), (4, 70, 12)])
    s.config(REG_STATUS_REQUEST)
    s.event([(1, 1, 5), (1, 2, 6)])
    s.config(REG_SIZE_LIMIT, 7)
    s.config(REG_CHARGE_LIMIT, 300)
    s.config(REG_MIN_CHARGE, 0xA5A)
    s.event([(7, 7, 31)])
    words = [hit(9, 9, 50, False, s.trigger), config(REG_STATUS_REQUEST), config(REG_THRESHOLD, 1),
             hit(9, 10, 60, False, s.trigger), hit(10, 10, 20, True, s.trigger)]
    s.words += words
    s.trigger += 1
    s.event([(1, 1, 10), (30, 1, 12)])
    words = [hit(4, 4, 50, False, s.trigger), hit(4, 5, 40, False, s.trigger), config(REG_BIST_START)]
    s.words += words
    s.trigger += 1
    s.words.append((1 << RESTART_BIT) | hit(4, 4, 70, False, s.trigger))
    s.words.append(hit(5, 5, 80, True, s.trigger))
    s.trigger += 1
    s.event([(0, 0, 1), (47, 79, 2)])
    s.config(REG_BIST_START)
    s.words.append((1 << RESTART_BIT) | hit(0, 1, 3, True, s.trigger))
    for e in range(20):
        s.event([(e % 48, (e * 7) % 80, 10 + e)])
    return s.words


def case_dr15():
    """Merges that rewrite one merge-table entry, or two in different groups of four, while the
    other entries of those groups hold other roots. Vertical bars keep their labels from row to
    row, so that pads after each merge look up the neighbouring entries again."""
    s = Stream()
    # Labels 1 (bar at column 33 from row 8), 2, 3, 4, 5, 6, 7 and 8 (row 9). Pad (10,15) merges
    # 4 into 3, so entry 4 holds root 3. Pad (11,32) merges 5 into 1 and rewrites entry 5 alone,
    # while entries 4, 6 and 7 hold 3, 6 and 7. Pads (11,36), (11,39) and (11,42) take labels 9 to
    # 11 and keep the later look-ups of entries 6 and 7 apart from the merge.
    bars = [(8, 12, 33), (9, 12, 10), (9, 11, 14), (9, 10, 16), (9, 10, 31), (9, 12, 45), (9, 12, 49),
            (9, 12, 53)]
    pads = [(r, c, 20 + r + c % 7) for (r0, r1, c) in bars for r in range(r0, r1 + 1)]
    pads += [(10, 15, 30), (11, 32, 40), (11, 36, 9), (11, 39, 9), (11, 42, 9)]
    s.event(pads)
    # As above, and label 9 (bar at column 29 from row 10) is merged into 5 by pad (11,30), so that
    # the merge of 5 into 1 by pad (11,32) rewrites entries 5 and 9 while 4, 6, 7, 8, 10 and 11
    # hold other roots.
    bars = [(8, 13, 33), (9, 13, 10), (9, 11, 14), (9, 10, 16), (9, 10, 31), (9, 13, 45), (9, 13, 49),
            (9, 13, 53), (10, 13, 29), (10, 13, 60), (10, 13, 64)]
    pads = [(r, c, 50 - r + c % 5) for (r0, r1, c) in bars for r in range(r0, r1 + 1)]
    pads += [(10, 15, 70), (11, 30, 60), (11, 32, 65), (11, 36, 9), (11, 39, 9), (11, 42, 9)]
    s.event(pads)
    return s.words


def random_event(rng):
    density = rng.choice([0.03, 0.1, 0.3, 0.6, 0.9])
    r0 = rng.randrange(0, 40)
    r1 = rng.randrange(r0 + 1, 49)
    c0 = rng.randrange(0, 70)
    c1 = rng.randrange(c0 + 1, 81)
    span = rng.choice([3, 8, 40, 4000])
    pads = []
    for r in range(r0, r1):
        for c in range(c0, c1):
            if rng.random() < density:
                pads.append((r, c, rng.randrange(1, span + 1)))
    if not pads:
        pads = [(r0, c0, 5)]
    return pads


def case_random(seed, events):
    rng = random.Random(seed)
    s = Stream()
    for _ in range(events):
        if rng.random() < 0.2:
            s.config(REG_THRESHOLD, rng.choice([1, 2, 3, 10, 100]))
        if rng.random() < 0.05:
            s.config(REG_STATUS_REQUEST)
        s.event(random_event(rng), gap=rng.choice([0, 0, 0, 1, 2]))
    return s.words


CASES = {
    "dr1": case_dr1,
    "row_end": case_row_end,
    "ushape": case_ushape,
    "interleaved": case_interleaved,
    "reuse": case_reuse,
    "label_overflow": case_label_overflow,
    "maxima_overflow": case_maxima_overflow,
    "maxima_reuse": case_maxima_reuse,
    "full_frame": case_full_frame,
    "back_to_back": case_back_to_back,
    "dr15": case_dr15,
    "random_a": lambda: case_random(1, 40),
    "random_b": lambda: case_random(2, 40),
    "random_c": lambda: case_random(3, 40),
}
