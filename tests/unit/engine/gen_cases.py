#!/usr/bin/env python3
"""Cases for the engine testbench"""

import argparse
import os
import random
import re
import sys

ROWS = 48
COLS = 80
G = [255, 239, 198, 144, 92, 52, 26] + [16] * 9

CQ_CLUSTER, CQ_START, CQ_END, CQ_STATUS, CQ_BIST = 0, 1, 2, 3, 4
PH_PHOTON = 0
KIND_SINGLE, KIND_SPLIT, KIND_MIP = 0, 1, 2

OP_PUSH, OP_IMAGE, OP_MODE, OP_MEASURE, OP_DONE = 1, 2, 3, 4, 15

FRAME_WORDS = 8 * 512


def read_lanes(package):
    with open(package) as handle:
        match = re.search(r"SEED_LANES\s*=\s*(\d+)", handle.read())
    if not match:
        sys.exit("SEED_LANES not found in " + package)
    return int(match.group(1))


def beats(p, n):
    """Pad p beats pad n by higher charge, then by lower address."""
    return p[0] > n[0] or (p[0] == n[0] and p[1] < n[1])


def neighbours(r, c):
    for dr in (-1, 0, 1):
        for dc in (-1, 0, 1):
            if dr or dc:
                yield r + dr, c + dc


def local_maxima(pads):
    maxima = []
    for (r, c), q in pads.items():
        me = (q, 80 * r + c)
        if all(beats(me, (pads[n], 80 * n[0] + n[1])) for n in neighbours(r, c) if n in pads):
            maxima.append((r, c))
    return maxima


def share_photons(pads, seeds, split, lanes):
    """Charge sharing as the specification gives it, bit for bit."""
    rmin = min(r for r, _ in pads)
    cmin = min(c for _, c in pads)
    n = len(seeds)
    sx = [4 * (c - cmin) for _, c in seeds]
    sy = [4 * (r - rmin) for r, _ in seeds]
    zero_lane = False
    qs = [0] * n
    for _ in range(3 if split else 1):
        qs, xs, ys = [0] * n, [0] * n, [0] * n
        for (r, c), q in pads.items():
            u, v = c - cmin, r - rmin
            if n == 1:
                share = [q]
            else:
                w = [(G[min(15, abs(4 * u - sx[k]))] * G[min(15, abs(4 * v - sy[k]))]) >> 8
                     for k in range(n)]
                total = sum(w)
                recip = 65536 // total
                share = [(q * ((w[k] * recip) >> 4)) >> 12 for k in range(n)]
            for k in range(n):
                qs[k] += share[k]
                xs[k] += share[k] * u
                ys[k] += share[k] * v
        for k in range(n):
            if qs[k] == 0:
                zero_lane = True
                sx[k], sy[k] = 63, 63
            else:
                sx[k], sy[k] = (4 * xs[k]) // qs[k], (4 * ys[k]) // qs[k]
                assert sx[k] < 64 and sy[k] < 64
    kind = KIND_SPLIT if split else KIND_SINGLE
    photons = []
    for k in range(n):
        x = 4 * cmin + sx[k]
        y = 4 * rmin + sy[k]
        photons.append(record(PH_PHOTON, kind, (y * 320 + x) & 0xFFFF, min(qs[k], 8191)))
    return photons, zero_lane


def record(kind_type, kind, centroid, charge, trigger=0):
    return (kind_type << 38) | (kind << 36) | (centroid << 20) | (charge << 7) | trigger


class Event:
    def __init__(self, rng, number, trigger, size_limit=32, charge_limit=4095):
        self.rng = rng
        self.tag = number % 16
        self.trigger = trigger
        self.size_limit = size_limit
        self.charge_limit = charge_limit
        self.owner = {}
        self.clusters = []
        self.tokens_after = {}

    def fits(self, pads):
        for r, c in pads:
            if not (0 <= r < ROWS and 0 <= c < COLS):
                return False
            for n in list(neighbours(r, c)) + [(r, c)]:
                if n in self.owner:
                    return False
        return True

    def place(self, shape, overflow=False, at=None, tries=4000):
        """Place a shape {(dr, dc): q} without touching other clusters."""
        height = max(r for r, _ in shape) + 1
        width = max(c for _, c in shape) + 1
        spots = [at] if at else None
        for attempt in range(tries if at is None else 1):
            if spots:
                r0, c0 = spots[0]
            else:
                r0 = self.rng.randrange(0, max(1, ROWS - height + 1))
                c0 = self.rng.randrange(0, max(1, COLS - width + 1))
            pads = {(r0 + r, c0 + c): q for (r, c), q in shape.items()}
            if self.fits(pads):
                index = len(self.clusters)
                for p in pads:
                    self.owner[p] = index
                self.clusters.append({"pads": pads, "overflow": overflow})
                return True
        raise RuntimeError("cluster does not fit")

    def add_token(self, kind):
        self.tokens_after.setdefault(len(self.clusters), []).append(kind)


def grow_shape(rng, count, max_height, max_width):
    """A connected random shape of count pads inside the given box."""
    shape = {(0, 0)}
    while len(shape) < count:
        r, c = rng.choice(sorted(shape))
        dr, dc = rng.choice([(-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1)])
        candidate = (r + dr, c + dc)
        rows = [p[0] for p in shape | {candidate}]
        cols = [p[1] for p in shape | {candidate}]
        if max(rows) - min(rows) < max_height and max(cols) - min(cols) < max_width:
            shape.add(candidate)
    rmin = min(p[0] for p in shape)
    cmin = min(p[1] for p in shape)
    return sorted((r - rmin, c - cmin) for r, c in shape)


def charge_shape(rng, cells, peaks, wanted, low=20, high=4000):
    """Charges from bumps at the peaks, drawn again until the shape has the wanted maxima."""
    for _ in range(400):
        centres = rng.sample(cells, peaks)
        heights = [rng.randrange(low, high) for _ in centres]
        shape = {}
        for r, c in cells:
            value = 0
            for (pr, pc), h in zip(centres, heights):
                d = max(abs(r - pr), abs(c - pc))
                value = max(value, h // (1 + 2 * d) + rng.randrange(0, 3))
            shape[(r, c)] = max(1, min(4095, value))
        if len(local_maxima(shape)) == wanted:
            return shape
    return None


def make_cluster(rng, count, maxima, max_height=16, max_width=16, low=20, high=4000):
    for _ in range(200):
        cells = grow_shape(rng, count, max_height, max_width)
        if maxima > len(cells):
            continue
        shape = charge_shape(rng, cells, maxima, maxima, low, high)
        if shape:
            return shape
    raise RuntimeError("no shape with %d pads and %d maxima" % (count, maxima))


def line_shape(length, vertical=False, charges=None):
    shape = {}
    for i in range(length):
        q = charges[i] if charges else 3000 - 100 * abs(i - length // 2)
        shape[(i, 0) if vertical else (0, i)] = max(1, q)
    return shape


class Case:
    def __init__(self, lanes, seed):
        self.lanes = lanes
        self.rng = random.Random(seed)
        self.commands = []
        self.expected = []
        self.frames = []
        self.roots = []
        self.maxima = []
        self.events = 0
        self.trigger = 5
        self.zero_lanes = 0
        self.measured = []

    def command(self, op, kind=0, tag=0, root=0, data=0):
        self.commands.append((op << 80) | (kind << 76) | (tag << 72) | (root << 64) | data)

    def mode(self, frame_refuse, maxima_refuse, ready, pace=0):
        self.command(OP_MODE, data=frame_refuse | (maxima_refuse << 8) | (ready << 16) | (pace << 24))

    def token(self, kind, tag, trigger=0, data=0):
        self.command(OP_PUSH, kind, tag, 0, data)
        self.expected.append(("token", record(kind, 0, 0, 0, trigger)))

    def new_event(self, **limits):
        event = Event(self.rng, self.events, self.trigger, **limits)
        self.events += 1
        self.trigger = (self.trigger + self.rng.randrange(1, 4)) % 128
        return event

    def emit(self, event, measure=None):
        """Write an event's image, its queue entries and its expected records."""
        rng = self.rng
        image = len(self.frames)
        frame = [0] * FRAME_WORDS
        for i in range(FRAME_WORDS):
            stale = (event.tag - rng.choice([1, 2])) % 16
            frame[i] = (stale << 28) | (rng.randrange(256) << 20) | (rng.randrange(256) << 12) | rng.randrange(4096)
        roots = [rng.randrange(256) for _ in range(256)]
        maxima = [rng.randrange(1 << 32) & 0x7FFFFFFF for _ in range(256)]
        next_label = 1
        next_entry = 1
        big = len(event.clusters) > 60
        entries = []
        for cluster in event.clusters:
            pads = cluster["pads"]
            labels = [next_label]
            extra = 0 if big and rng.random() < 0.7 else rng.randrange(0, 3)
            labels += list(range(next_label + 1, next_label + 1 + min(extra, len(pads) - 1)))
            next_label += len(labels)
            assert next_label <= 256, "labels run out"
            root = labels[0]
            for label in labels:
                roots[label] = root
            cluster["root"] = root
            peaks = set(local_maxima(pads))
            cluster["peaks"] = peaks
            for (r, c), q in sorted(pads.items()):
                entry = 0
                if (r, c) in peaks:
                    entry = next_entry
                    maxima[entry] = (1 << 31) | ((80 * r + c) << 12) | q
                    next_entry += 1
                elif rng.random() < (0.05 if big else 0.2) and next_entry < 250:
                    # A beaten candidate: its entry is dead, and the labeler has written index 0 into its frame
                    # word, so no pass reads the entry.
                    maxima[next_entry] = ((80 * r + c) << 12) | q
                    next_entry += 1
                assert next_entry <= 256, "maxima entries run out"
                label = rng.choice(labels)
                bank = 4 * (r % 2) + (c % 4)
                word = 20 * (r // 2) + c // 4
                frame[bank * 512 + word] = (event.tag << 28) | (label << 20) | (entry << 12) | q
        self.frames.append(frame)
        self.roots.append(roots)
        self.maxima.append(maxima)

        self.command(OP_IMAGE, data=image)
        if measure is not None:
            self.command(OP_MEASURE, data=measure)
        start = (event.charge_limit << 15) | (event.size_limit << 7) | event.trigger
        self.token(CQ_START, event.tag, event.trigger, start)
        segment = []
        for index, cluster in enumerate(event.clusters):
            for kind in event.tokens_after.get(index, []):
                self.flush(segment)
                self.token(kind, event.tag)
            segment += self.cluster(event, cluster)
        for kind in event.tokens_after.get(len(event.clusters), []):
            self.flush(segment)
            self.token(kind, event.tag)
        self.flush(segment)
        self.token(CQ_END, event.tag)
        if measure is not None:
            self.command(OP_MEASURE, data=(1 << 16) | measure)

    def flush(self, segment):
        for item in sorted(segment):
            self.expected.append(("photon", item))
        segment.clear()

    def cluster(self, event, cluster):
        pads = cluster["pads"]
        n = len(pads)
        total = sum(pads.values())
        rmin = min(r for r, _ in pads)
        rmax = max(r for r, _ in pads)
        cmin = min(c for _, c in pads)
        cmax = max(c for _, c in pads)
        count = min(n, 255)
        charge = min(total, (1 << 20) - 1)
        peaks = cluster["peaks"]
        live = min(len(peaks), 255)
        data = (count | (charge << 8) | (rmin << 28) | (rmax << 34) | (cmin << 40) | (cmax << 47)
                | (live << 54) | (int(cluster["overflow"]) << 62))
        self.command(OP_PUSH, CQ_CLUSTER, event.tag, cluster["root"], data)

        mip = (cluster["overflow"] or count > event.size_limit or charge > 16 * event.charge_limit
               or cmax - cmin > 15 or rmax - rmin > 15)
        if mip:
            x = 2 * (cmin + cmax)
            y = 2 * (rmin + rmax)
            return [record(PH_PHOTON, KIND_MIP, y * 320 + x, min(charge, 8191))]
        order = sorted(peaks, key=lambda p: (-pads[p], 80 * p[0] + p[1]))
        seeds = order[:self.lanes]
        photons, zero = share_photons(pads, seeds, len(peaks) > 1, self.lanes)
        self.zero_lanes += int(zero)
        return photons

    def write(self, folder, corrupt):
        os.makedirs(folder, exist_ok=True)
        expected = [value for _, value in self.expected]
        if corrupt:
            kinds = [i for i, (what, _) in enumerate(self.expected) if what == "photon"]
            expected[kinds[len(kinds) // 2]] ^= 1 << 7
        self.command(OP_DONE)
        with open(os.path.join(folder, "commands.hex"), "w") as handle:
            handle.writelines("%021x\n" % c for c in self.commands)
        with open(os.path.join(folder, "expected.hex"), "w") as handle:
            handle.writelines("%011x\n" % e for e in expected)
        with open(os.path.join(folder, "frame.hex"), "w") as handle:
            for frame in self.frames:
                handle.writelines("%08x\n" % w for w in frame)
        with open(os.path.join(folder, "roots.hex"), "w") as handle:
            for roots in self.roots:
                handle.writelines("%02x\n" % w for w in roots)
        with open(os.path.join(folder, "maxima.hex"), "w") as handle:
            for maxima in self.maxima:
                handle.writelines("%08x\n" % w for w in maxima)
        with open(os.path.join(folder, "sizes.vh"), "w") as handle:
            handle.write("localparam int COMMANDS = %d;\n" % len(self.commands))
            handle.write("localparam int EXPECTED = %d;\n" % len(expected))
            handle.write("localparam int IMAGES = %d;\n" % len(self.frames))


def directed(case):
    rng = case.rng

    # single photons of every size, box edges and stale words
    case.mode(20, 20, 100)
    event = case.new_event()
    event.place(line_shape(16), at=(10, 2))
    event.place(line_shape(16, vertical=True), at=(20, 60))
    ell = {(i, 0): 2000 - 50 * i for i in range(16)}
    ell.update({(15, j): 1200 - 60 * j for j in range(1, 16)})
    event.place(ell, at=(30, 30))
    cup = {(i, 0): 500 + 10 * i for i in range(5)}
    cup.update({(i, 6): 400 + 10 * i for i in range(5)})
    cup.update({(4, j): 900 - 20 * abs(j - 3) for j in range(1, 6)})
    event.place(cup, at=(1, 40))
    event.place({(0, 0): 800, (1, 0): 500}, at=(1, 43))
    event.place({(0, 0): 700})
    event.place({(0, 0): 300, (0, 1): 900})
    event.place({(0, 0): 400, (1, 1): 1200})
    for size in (3, 4, 6, 9, 14, 25):
        event.place(make_cluster(rng, size, 1, 6, 6))
    case.emit(event)

    # split clusters up to more maxima than lanes, and a seed that gets no charge
    case.mode(25, 30, 100)
    event = case.new_event()
    event.place(line_shape(16, charges=[1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 10, 2, 1, 2, 10, 2]), at=(44, 10))
    event.place({(0, 0): 2500, (0, 1): 100, (0, 2): 2600}, at=(46, 40))
    event.place({(0, 0): 2500, (1, 0): 100, (2, 0): 2500}, at=(40, 70))
    event.place({(0, 0): 1500, (1, 1): 90, (2, 2): 1500}, at=(40, 50))
    for maxima in (2, 2, 3, 3, 4, 4, 5, 6, 7):
        event.place(make_cluster(rng, 4 * maxima + rng.randrange(0, 4), maxima, 8, 8))
    case.emit(event)

    # every limit, just over and just at it
    case.mode(10, 10, 100)
    event = case.new_event(size_limit=10, charge_limit=100)
    event.place(make_cluster(rng, 11, 1, 5, 5, 20, 100))
    event.place(make_cluster(rng, 10, 1, 5, 5, 20, 100))
    event.place({(0, 0): 801, (0, 1): 800})
    event.place({(0, 0): 800, (0, 1): 800})
    case.emit(event)

    case.mode(10, 10, 100)
    event = case.new_event()
    for length, vertical, at in ((17, False, (2, 2)), (16, False, (6, 2)), (17, True, (10, 40)),
                                 (16, True, (10, 45))):
        event.place(line_shape(length, vertical, [40 + i for i in range(length)]), at=at)
    event.place({(0, 0): 200, (0, 1): 100}, overflow=True)
    case.emit(event)

    event = case.new_event()
    block = {(r, c): 4000 for r in range(15) for c in range(20)}
    block[(0, 0)] = 4095
    event.place(block, at=(2, 2))
    event.place({(0, 0): 30, (1, 0): 20}, overflow=True, at=(40, 60))
    case.emit(event)

    # tokens inside and between events, and an empty event
    case.mode(30, 30, 60)
    event = case.new_event()
    for _ in range(3):
        event.place(make_cluster(rng, rng.randrange(2, 8), 1, 4, 4))
    event.add_token(CQ_STATUS)
    for _ in range(3):
        event.place(make_cluster(rng, rng.randrange(6, 12), 2, 5, 5))
    event.add_token(CQ_STATUS)
    case.emit(event)
    case.token(CQ_STATUS, event.tag)
    case.emit(case.new_event())
    case.token(CQ_BIST, 0)
    case.token(CQ_STATUS, 0)


def random_events(case, count):
    rng = case.rng
    for index in range(count):
        case.mode(rng.choice([0, 15, 40]), rng.choice([0, 20, 50]), rng.choice([100, 70, 25]),
                  rng.choice([0, 0, 3]))
        event = case.new_event(size_limit=rng.choice([32, 20, 255]), charge_limit=rng.choice([4095, 1500]))
        for _ in range(rng.randrange(5, 30)):
            maxima = rng.choice([1, 1, 1, 2, 3, 4, 5])
            size = rng.randrange(max(1, 2 * maxima), 6 * maxima + 2)
            event.place(make_cluster(rng, size, maxima, 7, 7))
            if rng.random() < 0.05:
                event.add_token(CQ_STATUS)
        case.emit(event)


def throughput_events(case, count, three_pad, refuse):
    """Full-rate events of 600 hits, with a fifth in split clusters or with 40 three-pad split clusters."""
    rng = case.rng
    for index in range(count):
        case.mode(refuse, refuse, 100)
        event = case.new_event()
        hits = 0
        shapes = []
        if three_pad:
            for _ in range(40):
                a, b = rng.randrange(1500, 4000), rng.randrange(1500, 4000)
                middle = rng.randrange(50, 1000)
                kind = rng.randrange(3)
                if kind == 0:
                    shapes.append({(0, 0): a, (0, 1): middle, (0, 2): b})
                elif kind == 1:
                    shapes.append({(0, 0): a, (1, 0): middle, (2, 0): b})
                else:
                    shapes.append({(0, 0): a, (1, 1): middle, (2, 2): b})
                hits += 3
        else:
            while hits < 120:
                photons = rng.randrange(2, 5)
                size = sum(rng.randrange(3, 7) for _ in range(photons))
                shapes.append(make_cluster(rng, size, photons, 6, 6))
                hits += size
        while hits < 600:
            size = min(rng.randrange(3, 7), max(3, 600 - hits))
            shapes.append(make_cluster(rng, size, 1, 3, 3))
            hits += size
        rng.shuffle(shapes)
        for shape in shapes:
            event.place(shape)
        case.emit(event, measure=(2 if three_pad else 1) * 256 + index)
        case.measured.append((three_pad, hits, len(event.clusters)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--package", default=os.path.join(os.path.dirname(__file__), "../../../rtl/clu_pkg.sv"))
    parser.add_argument("--random-events", type=int, default=12)
    parser.add_argument("--refuse", type=int, default=25, help="bank and maxima refusals in full-rate events, percent")
    parser.add_argument("--corrupt", action="store_true", help="flip one expected photon bit")
    args = parser.parse_args()

    lanes = read_lanes(args.package)
    case = Case(lanes, args.seed)
    directed(case)
    random_events(case, args.random_events)
    throughput_events(case, 2, False, args.refuse)
    throughput_events(case, 2, True, args.refuse)
    case.write(args.out, args.corrupt)
    photons = sum(1 for what, _ in case.expected if what == "photon")
    print("gen_cases: %d events, %d records (%d photon words), %d seed lanes, %d clusters with a Qs = 0 lane"
          % (case.events, len(case.expected), photons, lanes, case.zero_lanes))
    if case.zero_lanes == 0:
        sys.exit("gen_cases: no Qs = 0 lane in the cases")


if __name__ == "__main__":
    main()
