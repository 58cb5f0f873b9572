"""Pamir-CLU reference model"""

import re
from dataclasses import dataclass
from pathlib import Path

ROWS = 48
COLS = 80
PADS = ROWS * COLS
FIRST_REGISTER = 3840
TABLE_ENTRIES = 255

REG_THRESHOLD = 0
REG_SIZE_LIMIT = 1
REG_CHARGE_LIMIT = 2
REG_STATUS_REQUEST = 3
REG_BIST_START = 4
REG_ERROR_CLEAR = 5
REG_MIN_CHARGE = 6

THRESHOLD_RESET = 1
SIZE_LIMIT_RESET = 32
CHARGE_LIMIT_RESET = 4095
MIN_CHARGE_RESET = 0

KIND_SINGLE = 0
KIND_SPLIT = 1
KIND_MIP = 2

WORD_HEADER = 0x1
WORD_STATUS = 0x2
LAST_BIT = 1 << 15

SPLIT_PASSES = 3
BIST_QUIET_LINES = 8
BIST_DROP_LINES = 1

STIM_RESET = 1 << 31
STIM_SCAN = 1 << 30
STIM_FAULT = 1 << 29
STIM_FLOOD = 1 << 28
STIM_VALID = 1 << 26
STIM_TRIGGER = 1 << 25
STIM_EOE = 1 << 24

EXP_RESET = 0xFFFFFFFF
EXP_SKIP = 0xFFFF0000

PAD_RESPONSE = (255, 239, 198, 144, 92, 52, 26) + (16,) * 9

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "clu_pkg.sv"


def read_seed_lanes(package=PACKAGE):
    text = Path(package).read_text()
    match = re.search(r"parameter\s+int\s+SEED_LANES\s*=\s*(\d+)\s*;", text)
    if not match:
        raise RuntimeError(f"SEED_LANES not found in {package}")
    return int(match.group(1))


def address(row, col):
    return COLS * row + col


def beats(charge, p, n):
    return charge[p] > charge[n] or (charge[p] == charge[n] and p < n)


def neighbours(a):
    row, col = divmod(a, COLS)
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            r, c = row + dr, col + dc
            if (dr or dc) and 0 <= r < ROWS and 0 <= c < COLS:
                yield address(r, c)


def earlier_neighbours(a):
    row, col = divmod(a, COLS)
    if col > 0:
        yield a - 1
    if row > 0:
        if col > 0:
            yield a - COLS - 1
        yield a - COLS
        if col < COLS - 1:
            yield a - COLS + 1


def local_maxima(charge, pads):
    return [p for p in pads
            if all(beats(charge, p, n) for n in neighbours(p) if n in charge)]


def beat_order(charge, pads):
    return sorted(pads, key=lambda p: (-charge[p], p))


# Labeler

@dataclass
class Labeling:
    clusters: list
    zero_label: set
    no_entry: set
    live_entries: set
    label_overflow_at: list
    entry_overflow_at: list
    labels_needed: int = 0
    candidates: int = 0
    entries_peak: int = 0
    unbeaten_peak: int = 0


def label_pads(charge):
    """Raster labeling in address order with the labeler's label and entry counts."""
    parent = {}

    def root(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    labels_used = 0
    labels_needed = 0
    candidates = 0
    entries_peak = 0
    unbeaten_peak = 0
    zero_label = set()
    no_entry = set()
    live = set()
    unbeaten = set()
    label_overflow_at = []
    entry_overflow_at = []

    for a in sorted(charge):
        parent[a] = a
        earlier = [n for n in earlier_neighbours(a) if n in charge]

        for n in earlier:
            ra, rn = root(a), root(n)
            if ra != rn:
                parent[max(ra, rn)] = min(ra, rn)

        if not earlier:
            labels_needed += 1
            if labels_used < TABLE_ENTRIES:
                labels_used += 1
            else:
                zero_label.add(a)
                label_overflow_at.append(a)

        # Give back the entries of the candidates this pad beats
        # They are free before this pad asks for its own, so a pad that beats
        # a candidate can take an entry even when all 255 were held.
        for n in earlier:
            if beats(charge, a, n):
                live.discard(n)
                unbeaten.discard(n)

        # Take an entry for a new candidate
        if all(beats(charge, a, n) for n in earlier):
            candidates += 1
            unbeaten.add(a)
            if len(live) < TABLE_ENTRIES:
                live.add(a)
            else:
                no_entry.add(a)
                entry_overflow_at.append(a)
            entries_peak = max(entries_peak, len(live))
            unbeaten_peak = max(unbeaten_peak, len(unbeaten))

    groups = {}
    for a in sorted(charge):
        groups.setdefault(root(a), []).append(a)
    return Labeling(list(groups.values()), zero_label, no_entry, live,
                    label_overflow_at, entry_overflow_at, labels_needed, candidates,
                    entries_peak, unbeaten_peak)


# Clusters and filter

@dataclass
class Cluster:
    pads: list
    overflowed: bool = False
    overflow_cluster: bool = False
    kind: int = KIND_SINGLE
    maxima: int = 0
    cut: bool = False

    def box(self):
        rows = [a // COLS for a in self.pads]
        cols = [a % COLS for a in self.pads]
        return min(rows), max(rows), min(cols), max(cols)


def build_clusters(charge, labeling):
    clusters = []
    overflow_pads = []
    for pads in labeling.clusters:
        if any(a in labeling.zero_label for a in pads):
            overflow_pads.extend(pads)
            continue
        overflowed = any(a in labeling.no_entry for a in pads)
        clusters.append(Cluster(sorted(pads), overflowed=overflowed))

    if overflow_pads:
        clusters.append(Cluster(sorted(overflow_pads), overflowed=True,
                                overflow_cluster=True))
    return clusters


def charge_sum(cluster, charge):
    return min(sum(charge[a] for a in cluster.pads), (1 << 20) - 1)


def is_minimum_ionizing(cluster, charge, size_limit, charge_limit):
    count = min(len(cluster.pads), 255)
    total = charge_sum(cluster, charge)
    rmin, rmax, cmin, cmax = cluster.box()
    return (cluster.overflowed
            or count > size_limit
            or total > 16 * charge_limit
            or cmax - cmin + 1 > 16
            or rmax - rmin + 1 > 16)


# Charge sharing

def divide6(numerator, denominator):
    """Restoring division to 6 quotient bits; a zero divisor gives 63."""
    quotient = 0
    remainder = numerator
    for bit in range(5, -1, -1):
        trial = remainder - (denominator << bit)
        if trial >= 0:
            remainder = trial
            quotient |= 1 << bit
    return quotient


def seed_weights(u, v, seeds):
    weights = []
    for sx, sy in seeds:
        dx = min(15, abs(4 * u - sx))
        dy = min(15, abs(4 * v - sy))
        weights.append((PAD_RESPONSE[dx] * PAD_RESPONSE[dy]) >> 8)
    return weights


def pad_shares(q, u, v, seeds):
    if len(seeds) == 1:
        return [q]
    weights = seed_weights(u, v, seeds)
    reciprocal = 65536 // sum(weights)
    return [(q * ((w * reciprocal) >> 4)) >> 12 for w in weights]


def share_pass(pads_uvq, seeds):
    """One pass over (u, v, q) pads; returns new seeds and each seed's charge."""
    sums = [[0, 0, 0] for _ in seeds]
    for u, v, q in pads_uvq:
        for k, share in enumerate(pad_shares(q, u, v, seeds)):
            sums[k][0] += share
            sums[k][1] += share * u
            sums[k][2] += share * v
    moved = [(divide6(4 * x, qs), divide6(4 * y, qs)) for qs, x, y in sums]
    return moved, [qs for qs, _, _ in sums]


def photon_word(x, y, kind, charge):
    centroid = (y * 320 + x) & 0xFFFF
    return (centroid << 16) | (kind << 13) | min(charge, 8191)


def cluster_words(cluster, charge, size_limit, charge_limit, seed_lanes,
                  min_charge=MIN_CHARGE_RESET):
    rmin, rmax, cmin, cmax = cluster.box()
    total = charge_sum(cluster, charge)

    # Cut light clusters before every other rule, overflowed ones included
    if total < min_charge:
        cluster.cut = True
        return []

    if is_minimum_ionizing(cluster, charge, size_limit, charge_limit):
        cluster.kind = KIND_MIP
        return [photon_word(2 * (cmin + cmax), 2 * (rmin + rmax), KIND_MIP, total)]

    maxima = beat_order(charge, local_maxima(charge, cluster.pads))
    cluster.maxima = len(maxima)
    chosen = maxima[:min(len(maxima), seed_lanes)]
    cluster.kind = KIND_SINGLE if len(maxima) == 1 else KIND_SPLIT
    passes = 1 if cluster.kind == KIND_SINGLE else SPLIT_PASSES

    pads_uvq = [(a % COLS - cmin, a // COLS - rmin, charge[a]) for a in cluster.pads]
    seeds = [(4 * (a % COLS - cmin), 4 * (a // COLS - rmin)) for a in chosen]
    for _ in range(passes):
        seeds, charges = share_pass(pads_uvq, seeds)

    return [photon_word(4 * cmin + sx, 4 * rmin + sy, cluster.kind, qs)
            for (sx, sy), qs in zip(seeds, charges)]


# Event

@dataclass
class EventResult:
    words: list
    clusters: list
    labeling: Labeling
    hits: int = 0
    split_hits: int = 0


def process_event(hits, threshold=THRESHOLD_RESET, size_limit=SIZE_LIMIT_RESET,
                  charge_limit=CHARGE_LIMIT_RESET, seed_lanes=None, min_charge=MIN_CHARGE_RESET):
    """Cluster one event's hits, given as (address, charge) in stream order."""
    if seed_lanes is None:
        seed_lanes = read_seed_lanes()
    charge = {a: q for a, q in hits if q >= threshold}
    labeling = label_pads(charge)
    clusters = build_clusters(charge, labeling)

    words = []
    for cluster in clusters:
        words.extend(cluster_words(cluster, charge, size_limit, charge_limit, seed_lanes,
                                   min_charge))

    split_hits = sum(len(c.pads) for c in clusters if c.kind == KIND_SPLIT)
    return EventResult(sorted(words), clusters, labeling, len(hits), split_hits)


def engine_cycles(result, overhead=4):
    """Rough split-engine load of an event: pads times passes plus overhead per pass."""
    cycles = 0
    for cluster in result.clusters:
        if cluster.kind == KIND_MIP or cluster.cut:
            continue
        passes = 1 if cluster.kind == KIND_SINGLE else SPLIT_PASSES
        cycles += passes * (len(cluster.pads) + overhead)
    return cycles


def event_record(trigger, number, photons):
    header = (WORD_HEADER << 28) | ((trigger & 0x7F) << 16) | (number & 0xFFF)
    if not photons:
        return [header | LAST_BIT]
    words = [header] + sorted(w & ~LAST_BIT for w in photons)
    words[-1] |= LAST_BIT
    return words


def status_record(bits, count):
    return [(WORD_STATUS << 28) | ((bits & 0x7F) << 16) | LAST_BIT | (count & 0xFFF)]


# Chip

@dataclass
class ChipEvent:
    number: int
    trigger: int
    hits: list
    result: EventResult = None
    defined: bool = True


class Chip:
    """Front-end lines in, canonical record words out."""

    def __init__(self, seed_lanes=None):
        self.seed_lanes = read_seed_lanes() if seed_lanes is None else seed_lanes
        self.records = []
        self.events = []
        self.reset()

    def reset(self):
        self.threshold = THRESHOLD_RESET
        self.size_limit = SIZE_LIMIT_RESET
        self.charge_limit = CHARGE_LIMIT_RESET
        self.min_charge = MIN_CHARGE_RESET
        self.trigger_count = 0
        self.event_number = 0
        self.err_labels = False
        self.err_maxima = False
        self.err_dropped = False
        self.err_lanes = False
        self.bist_done = False
        self.bist_fail = False
        self.open_event = None
        self.pending_status = 0
        self.clears = []
        self.quiet_lines = 0
        self.bist_record_due = False
        self.bist_record_count = 0
        self.failing_run = False

    def status_bits(self):
        return (int(self.bist_done) | int(self.bist_fail) << 1
                | int(self.err_labels) << 2 | int(self.err_maxima) << 3
                | int(self.err_dropped) << 4 | int(self.err_lanes) << 6)

    def emit_status(self, count=None):
        if count is None:
            count = self.event_number
        self.records.extend(status_record(self.status_bits(), count))

    def start_event(self):
        self.open_event = ChipEvent(self.event_number, self.trigger_count & 0x7F, [])
        self.event_limits = (self.threshold, self.size_limit, self.charge_limit, self.min_charge)
        self.event_number += 1
        self.clears = []

    def end_event(self):
        event = self.open_event
        self.open_event = None
        addresses = [a for a, _ in event.hits]
        event.defined = all(x < y for x, y in zip(addresses, addresses[1:]))
        threshold, size_limit, charge_limit, min_charge = self.event_limits
        hits = sorted(dict(event.hits).items())
        event.result = process_event(hits, threshold, size_limit, charge_limit,
                                     self.seed_lanes, min_charge)

        # An overflow sets its flag at the pad that overflowed, so a clear
        # earlier in the same event does not hide it.
        position = {a: i for i, (a, _) in enumerate(event.hits)}
        last_clear = max(self.clears, default=-1)
        labeling = event.result.labeling
        if any(position[a] >= last_clear for a in labeling.label_overflow_at):
            self.err_labels = True
        if any(position[a] >= last_clear for a in labeling.entry_overflow_at):
            self.err_maxima = True

        # Set err_lanes at the end of the event. The chip sets it where the
        # engine takes the cluster, so a clear written before the engine has
        # taken the event's clusters may come before their sets there.
        if any(c.kind == KIND_SPLIT and c.maxima > self.seed_lanes for c in event.result.clusters):
            self.err_lanes = True

        if event.defined:
            self.records.extend(event_record(event.trigger, event.number,
                                             event.result.words))
        else:
            self.records.append(EXP_SKIP)
        self.events.append(event)

        for _ in range(self.pending_status):
            self.emit_status()
        self.pending_status = 0

    def configure(self, register, data):
        if register == REG_THRESHOLD:
            self.threshold = data & 0xFFF
        elif register == REG_SIZE_LIMIT:
            self.size_limit = data & 0xFF
        elif register == REG_CHARGE_LIMIT:
            self.charge_limit = data & 0xFFF
        elif register == REG_MIN_CHARGE:
            self.min_charge = data & 0xFFF
        elif register == REG_STATUS_REQUEST:
            if self.open_event:
                self.pending_status += 1
            else:
                self.emit_status()
        elif register == REG_BIST_START:
            if self.open_event:
                self.end_event()
            self.bist_done = True
            self.bist_fail = self.failing_run
            self.bist_record_count = self.event_number
            self.event_number = 0
            self.bist_record_due = True
            self.quiet_lines = BIST_QUIET_LINES
        elif register == REG_ERROR_CLEAR:
            if self.open_event:
                self.clears.append(len(self.open_event.hits))
            self.err_labels = False
            self.err_maxima = False
            self.err_dropped = False
            self.err_lanes = False

    def close_bist_run(self):
        # The status record that closes a BIST run is formed after the march,
        # so it shows the flag of a word dropped right after BIST_START. It
        # counts the events sent before the run.
        if self.bist_record_due:
            self.bist_record_due = False
            self.emit_status(self.bist_record_count)

    def line(self, word):
        bist_start = (FIRST_REGISTER + REG_BIST_START) << 12 | STIM_VALID
        if word & STIM_FLOOD and not word & STIM_RESET and word & (0xFFF000 | STIM_VALID) != bist_start:
            raise ValueError(f"flood mark on {word:08x}, which is neither a reset nor a BIST_START")

        if word & STIM_RESET:
            self.close_bist_run()
            self.records.append(EXP_RESET)
            self.reset()
            return

        if word & STIM_TRIGGER:
            self.trigger_count += 1

        # Quiet lines after BIST_START
        # The front end offers the line right after BIST_START before it can
        # have seen busy, so a word there is always dropped and sets
        # err_dropped. A word in the later quiet lines is refused: whether it
        # is offered before busy rises (dropped) or held by busy until the run
        # has ended (taken) depends on timing.
        if self.quiet_lines:
            position = BIST_QUIET_LINES + 1 - self.quiet_lines
            self.quiet_lines -= 1
            if word & STIM_VALID:
                if position > BIST_DROP_LINES:
                    raise ValueError(f"word offered {position} lines after BIST_START, "
                                     f"where busy may hold it")
                self.err_dropped = True
            if position >= BIST_DROP_LINES:
                self.close_bist_run()
            return

        if not word & STIM_VALID:
            return

        data = word & 0xFFFFFF
        where = data >> 12
        value = data & 0xFFF
        if where >= FIRST_REGISTER:
            # A marked BIST_START runs into a macro fault or a scan_en pulse
            self.failing_run = bool(word & (STIM_FAULT | STIM_SCAN))
            self.configure(where - FIRST_REGISTER, value)
            # The flood of a marked BIST_START begins well before the run's
            # status record is formed, so the record shows its drops.
            if word & STIM_FLOOD:
                self.err_dropped = True
            return

        if self.open_event is None:
            self.start_event()
        self.open_event.hits.append((where, value))
        if word & STIM_EOE:
            self.end_event()

    def run(self, lines):
        for word in lines:
            self.line(word)
        self.close_bist_run()
        return self.records


def run_stimulus(lines, seed_lanes=None):
    chip = Chip(seed_lanes)
    chip.run(lines)
    return chip
