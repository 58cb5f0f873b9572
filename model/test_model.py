"""Pamir-CLU model self-test"""

import random
import sys
from collections import deque
from pathlib import Path

import pamir_clu_model as m
from gen_cases import CASE_SEED_LANES

A = m.address
failures = []


def check(name, got, expected):
    if got == expected:
        print(f"  ok    {name}")
    else:
        print(f"  FAIL  {name}: got {got!r}, expected {expected!r}")
        failures.append(name)


def event_words(pads, **limits):
    hits = sorted((A(r, c), q) for (r, c), q in pads.items())
    return m.process_event(hits, seed_lanes=4, **limits)


def hex_words(words):
    return [f"{w:08x}" for w in words]


# Hand-computed events

def test_square():
    print("2x2 cluster")
    # Q = 250, X = 60 + 40, Y = 50 + 40, so sx = 400 // 250 = 1 and sy = 360 // 250 = 1.
    # x = 4 * 10 + 1 = 41, y = 4 * 5 + 1 = 21, centroid 21 * 320 + 41 = 6761.
    result = event_words({(5, 10): 100, (5, 11): 60, (6, 10): 50, (6, 11): 40})
    check("one single photon", hex_words(result.words), ["1a6900fa"])
    check("one label, one live entry", len(result.labeling.live_entries), 1)


def test_diagonal():
    print("diagonal chain")
    # Q = 120, X = Y = 70 + 2 * 20 = 110, sx = sy = 440 // 120 = 3.
    # x = 12 + 3 = 15, y = 8 + 3 = 11, centroid 3535.
    result = event_words({(2, 3): 30, (3, 4): 70, (4, 5): 20})
    check("diagonal pads join", len(result.clusters), 1)
    check("diagonal photon", hex_words(result.words), ["0dcf0078"])


def test_plateau():
    print("plateau tie")
    # Equal charges: the lower address wins, so (7,7) is the only maximum.
    # Q = 240, X = 80, Y = 80, sx = sy = 320 // 240 = 1, x = y = 29.
    pads = {(7, 7): 80, (7, 8): 80, (8, 7): 80}
    result = event_words(pads)
    charge = {A(r, c): q for (r, c), q in pads.items()}
    check("one maximum", m.local_maxima(charge, list(charge)), [A(7, 7)])
    check("plateau photon", hex_words(result.words), ["245d00f0"])


def test_two_maxima():
    print("two-maxima split")
    # Pads u = 0, 1, 2 with q = 100, 10, 80; seeds at sx = 0 and 8.
    # u=0: w = 254, 15, S = 269, R = 243, f = 3857, 227, shares 94, 5
    # u=1: w = 91, 91, S = 182, R = 360, f = 2047, 2047, shares 4, 4
    # u=2: w = 15, 254, shares 4, 75
    # Qs = 102, 84; X = 12, 154; sx = 48 // 102 = 0, 616 // 84 = 7
    pads = [(0, 0, 100), (1, 0, 10), (2, 0, 80)]
    seeds, charges = m.share_pass(pads, [(0, 0), (8, 0)])
    check("first pass charges", charges, [102, 84])
    check("first pass seeds", seeds, [(0, 0), (7, 0)])

    # Second pass from (0,0) and (7,0):
    # u=0: shares 94, 5; u=1: w = 91, 143, R = 280, shares 3, 6
    # u=2: w = 15, 238, R = 259, shares 4, 75
    # Qs = 101, 86; sx = 44 // 101 = 0, 624 // 86 = 7, so the third pass repeats it.
    seeds, charges = m.share_pass(pads, seeds)
    check("second pass", (seeds, charges), ([(0, 0), (7, 0)], [101, 86]))

    # Placed at (2,10): centroids 8 * 320 + 40 = 2600 and 2607, kind 01.
    result = event_words({(2, 10): 100, (2, 11): 10, (2, 12): 80})
    check("split photons", hex_words(result.words), ["0a282065", "0a2f2056"])
    check("split hits", result.split_hits, 3)


def test_lanes():
    print("seed lanes")
    # Five maxima in a row with SEED_LANES 4: the weakest one gets no seed.
    pads = {(20, 3 * i): 100 + 10 * i for i in range(5)}
    pads.update({(20, 3 * i + 1): 5 for i in range(4)})
    pads.update({(20, 3 * i + 2): 5 for i in range(4)})
    result = event_words(pads, size_limit=32)
    check("photons limited to lanes", len(result.words), 4)
    check("split kind", {(w >> 13) & 3 for w in result.words}, {m.KIND_SPLIT})


def test_filter():
    print("filter")
    stripe = {(30, c): 50 for c in range(17)}
    result = event_words(stripe)
    # 17 wide: x = 2 * (0 + 16) = 32, y = 2 * 60 = 120, centroid 38432, Q = 850.
    check("wide cluster", hex_words(result.words), ["96204352"])

    block = {(r, c): 50 for r in range(3) for c in range(3)}
    check("size limit", (event_words(block, size_limit=8).words[0] >> 13) & 3, m.KIND_MIP)
    check("size at limit", (event_words(block, size_limit=9).words[0] >> 13) & 3, m.KIND_SINGLE)
    check("charge limit", (event_words(block, charge_limit=28).words[0] >> 13) & 3, m.KIND_MIP)
    check("charge at limit", (event_words(block, charge_limit=29).words[0] >> 13) & 3, m.KIND_SINGLE)
    check("threshold", len(event_words(block, threshold=51).words), 0)


def test_cut():
    print("charge cut")
    # A single photon of 3 x 50 and its 9-pad block of 450
    pad = {(4, 4): 100, (4, 5): 30, (5, 4): 20}
    check("cut at 0 keeps one pad of 1", len(event_words({(4, 4): 1}).words), 1)
    check("cluster at the cut kept", hex_words(event_words(pad, min_charge=150).words),
          hex_words(event_words(pad).words))
    check("cluster below the cut", event_words(pad, min_charge=151).words, [])
    check("cut cluster flagged", [c.cut for c in event_words(pad, min_charge=151).clusters], [True])

    # The sum is judged on the pads above the threshold
    check("threshold before the cut", event_words(pad, threshold=21, min_charge=150).words, [])

    # The cut comes before the size, charge and box limits
    block = {(r, c): 50 for r in range(3) for c in range(3)}
    wide = {(30, c): 50 for c in range(17)}
    check("minimum-ionizing kept at its sum",
          [(w >> 13) & 3 for w in event_words(block, size_limit=8, min_charge=450).words], [m.KIND_MIP])
    check("minimum-ionizing below the cut", event_words(block, size_limit=8, min_charge=451).words, [])
    check("wide cluster below the cut", event_words(wide, min_charge=851).words, [])
    check("20-bit sum against 4095", len(event_words({(0, 0): 4095, (0, 1): 4095}, min_charge=4095).words), 1)

    # A split cluster of 190 gives two photons of less than the cut
    split = {(2, 10): 100, (2, 11): 10, (2, 12): 80}
    result = event_words(split, min_charge=190)
    check("split kept at its sum", [w & 0x1FFF for w in result.words], [101, 86])
    check("split hits counted", result.split_hits, 3)
    result = event_words(split, min_charge=191)
    check("split cut whole", (result.words, result.split_hits, m.engine_cycles(result)), ([], 0, 0))

    # The overflow cluster of 45 pads of 10 sums to 450, while every other pad is cut
    pads = {(2 * (k // 40), 2 * (k % 40)): 10 for k in range(300)}
    check("overflow cluster kept at its sum", hex_words(event_words(pads, min_charge=450).words), ["419c41c2"])
    result = event_words(pads, min_charge=451)
    check("overflow cluster below the cut", (len(result.words), len(result.labeling.label_overflow_at)), (0, 45))


def test_label_overflow():
    print("label overflow")
    # 300 isolated pads on even rows and columns, 40 to a row.
    # Pads 256 to 300 take label 0: rows 12 (cols 30..78) and 14 (cols 0..38).
    # Box rows 12..14, cols 0..78: x = 156, y = 52, centroid 16796, Q = 45 * 10.
    pads = {}
    for k in range(300):
        pads[(2 * (k // 40), 2 * (k % 40))] = 10
    result = event_words(pads)
    check("records", len(result.words), 256)
    check("overflow record", f"{max(result.words):08x}", "419c41c2")
    check("labels run out", len(result.labeling.label_overflow_at), 45)
    # Isolated pads are never beaten, so they also hold every entry
    check("entries run out", len(result.labeling.entry_overflow_at), 45)
    check("entries held at peak", result.labeling.entries_peak, 255)


def test_entry_overflow():
    print("maxima entry overflow")
    # 40 one-pad stripes in the even columns over rows 0..12, charge 100 on even
    # rows and 50 on odd rows. Every even-row pad beats the pad above it and is
    # never beaten, so each stripe holds 7 entries at its close and 280 are
    # wanted at once. Rows 0..10 hold 240; in row 12 stripes 0..14 take entries
    # 241..255 and stripes 15..39 get none.
    pads = {}
    for c in range(0, m.COLS, 2):
        for r in range(13):
            pads[(r, c)] = 100 if r % 2 == 0 else 50
    result = event_words(pads)
    labeling = result.labeling
    kinds = [(w >> 13) & 3 for w in result.words]
    check("pads without entry", len(labeling.entry_overflow_at), 25)
    check("unbeaten candidates at peak", labeling.unbeaten_peak, 280)
    check("entries held at peak", labeling.entries_peak, 255)
    check("no label overflow", (labeling.labels_needed, labeling.label_overflow_at), (40, []))
    # 15 stripes of 7 maxima split into 4 photons, 25 go out as minimum-ionizing
    check("split photons", kinds.count(m.KIND_SPLIT), 15 * 4)
    check("minimum-ionizing", kinds.count(m.KIND_MIP), 25)
    # Stripe at column 30: x = 2 * 60 = 120, y = 2 * 12 = 24, centroid 7800, Q = 1000
    mip = [w for w, k in zip(result.words, kinds) if k == m.KIND_MIP]
    check("first overflowed stripe", f"{min(mip):08x}", "1e7843e8")


def test_entry_reuse():
    print("maxima entry reuse")
    # 27 stripes of two columns over rows 0..9, charge rising down each stripe
    # and the left pad above the right. The left pad of each row beats both
    # pads above it, so it gives back the entry of the left pad above and takes
    # one: 270 candidates, never more than 27 held, one maximum per stripe.
    pads = {}
    for s in range(27):
        for r in range(10):
            pads[(r, 3 * s)] = 100 + 10 * r
            pads[(r, 3 * s + 1)] = 95 + 10 * r
    result = event_words(pads)
    labeling = result.labeling
    kinds = [(w >> 13) & 3 for w in result.words]
    check("stripe candidates", labeling.candidates, 270)
    check("stripe entries at peak", labeling.entries_peak, 27)
    check("stripe singles", kinds.count(m.KIND_SINGLE), 27)
    check("stripes without overflow", labeling.entry_overflow_at, [])

    # 254 isolated pads hold 254 entries to the end of the event. A stripe of
    # 8 pads at column 40, rows 14..21, rising downwards, then holds entry 255
    # and each of its pads gives the entry above back before it takes one:
    # 262 candidates, 255 labels, 255 held at peak, all 255 clusters single.
    pads = {(2 * (k // 40), 2 * (k % 40)): 10 for k in range(254)}
    pads.update({(14 + i, 40): 100 + 10 * i for i in range(8)})
    result = event_words(pads)
    labeling = result.labeling
    kinds = [(w >> 13) & 3 for w in result.words]
    check("full table candidates", labeling.candidates, 262)
    check("full table entries at peak", labeling.entries_peak, 255)
    check("full table labels", (labeling.labels_needed, labeling.label_overflow_at), (255, []))
    check("full table without overflow", labeling.entry_overflow_at, [])
    check("full table singles", kinds.count(m.KIND_SINGLE), 255)


def test_merge_order():
    print("label merge order")
    pads = {(10, 20): 50, (10, 24): 90, (11, 21): 80, (12, 22): 120,
            (13, 23): 200, (13, 25): 60, (14, 24): 150}
    result = event_words(pads)
    sizes = sorted(len(c.pads) for c in result.clusters)
    check("two clusters", sizes, [1, 6])


# Chip level

def stim_hit(r, c, q, eoe=False, trigger=False):
    word = m.STIM_VALID | (A(r, c) << 12) | q
    if eoe:
        word |= m.STIM_EOE
    if trigger:
        word |= m.STIM_TRIGGER
    return word


def stim_write(register, data=0, eoe=False):
    return m.STIM_VALID | ((m.FIRST_REGISTER + register) << 12) | data | (m.STIM_EOE if eoe else 0)


def test_chip():
    print("chip records")
    lines = [
        m.STIM_TRIGGER,
        stim_hit(1, 1, 40, trigger=True),
        stim_write(m.REG_SIZE_LIMIT, 1),
        stim_hit(1, 2, 20, eoe=True),
        stim_hit(3, 3, 40),
        stim_write(m.REG_STATUS_REQUEST),
        stim_write(m.REG_THRESHOLD, 30, eoe=True),
        stim_hit(3, 4, 20, eoe=True),
        stim_hit(5, 5, 20, eoe=True),
        stim_write(6, 0x123),
        stim_write(m.REG_STATUS_REQUEST),
    ]
    chip = m.run_stimulus(lines, seed_lanes=4)
    # event 0: trigger 2, size limit still 32, Q = 60, sx = 80 // 60 = 1,
    #   x = 5, y = 4, centroid 1285
    # event 1: size limit 1, the pair is minimum-ionizing at x = 14, y = 12,
    #   and the status record follows it with count 2
    # event 2: threshold 30 drops the only hit, so the header is the last word
    expected = [
        "10020000", "0505803c",
        "10020001", "0f0ec03c",
        "20008002",
        "10028002",
        "20008003",
    ]
    check("configuration timing", hex_words(chip.records), expected)

    print("BIST and reset")
    lines = [stim_hit(0, 0, 9, eoe=True, trigger=True), stim_hit(0, 2, 9)]
    lines += [stim_write(m.REG_BIST_START)] + [0] * 8
    lines += [stim_hit(0, 4, 9, eoe=True)]
    lines += [m.STIM_RESET | 4, stim_hit(0, 6, 9, eoe=True)]
    chip = m.run_stimulus(lines, seed_lanes=4)
    expected = ["10010000", "00008009", "10010001", "00088009", "20018002",
                "10010000", "00108009", "ffffffff", "10000000", "00188009"]
    check("BIST ends the event and restarts numbering", hex_words(chip.records), expected)

    print("word dropped after BIST_START")
    # The word right after BIST_START is dropped and sets err_dropped (status
    # bit 4, record bit 20). The record that closes the run shows it, BIST
    # keeps it, and ERROR_CLEAR clears it.
    lines = [stim_hit(0, 0, 9, trigger=True), stim_write(m.REG_BIST_START), stim_hit(0, 4, 9, eoe=True)]
    lines += [0] * 7 + [stim_write(m.REG_STATUS_REQUEST), stim_write(m.REG_BIST_START)] + [0] * 8
    lines += [stim_hit(0, 6, 9, eoe=True), stim_write(m.REG_ERROR_CLEAR), stim_hit(0, 8, 9, eoe=True),
              stim_write(m.REG_STATUS_REQUEST)]
    chip = m.run_stimulus(lines, seed_lanes=4)
    expected = ["10010000", "00008009", "20118001", "20118000", "20118000",
                "10010000", "00188009", "10010001", "00208009", "20018002"]
    check("dropped word sets err_dropped", hex_words(chip.records), expected)

    lines = [stim_write(m.REG_BIST_START), 0, stim_hit(0, 4, 9, eoe=True)]
    try:
        m.run_stimulus(lines, seed_lanes=4)
        check("word two lines after BIST_START refused", False, True)
    except ValueError:
        check("word two lines after BIST_START refused", True, True)

    lines = [stim_write(m.REG_BIST_START), stim_hit(0, 4, 9, eoe=True), m.STIM_RESET | 4,
             stim_write(m.REG_STATUS_REQUEST)]
    chip = m.run_stimulus(lines, seed_lanes=4)
    check("reset clears err_dropped", hex_words(chip.records), ["20118000", "ffffffff", "20008000"])

    print("flood marks")
    # A flooded BIST run drops the flood with err_dropped before its own
    # status record is formed. A flood after reset is ignored and sets no flag.
    lines = [stim_write(m.REG_BIST_START) | m.STIM_FLOOD] + [0] * 8
    lines += [stim_hit(0, 4, 9, eoe=True), stim_write(m.REG_STATUS_REQUEST)]
    chip = m.run_stimulus(lines, seed_lanes=4)
    check("flooded BIST run sets err_dropped", hex_words(chip.records),
          ["20118000", "10000000", "00108009", "20118001"])

    lines = [m.STIM_RESET | 4 | m.STIM_FLOOD, stim_hit(0, 4, 9, eoe=True), stim_write(m.REG_STATUS_REQUEST)]
    chip = m.run_stimulus(lines, seed_lanes=4)
    check("flood after reset sets no flag", hex_words(chip.records),
          ["ffffffff", "10000000", "00108009", "20008001"])

    try:
        m.run_stimulus([stim_hit(0, 4, 9, eoe=True) | m.STIM_FLOOD], seed_lanes=4)
        check("flood mark on a hit refused", False, True)
    except ValueError:
        check("flood mark on a hit refused", True, True)

    lines = [stim_hit(2, 2, 9), stim_hit(1, 2, 9, eoe=True), stim_hit(0, 0, 9, eoe=True)]
    chip = m.run_stimulus(lines, seed_lanes=4)
    check("out-of-order event skipped", hex_words(chip.records),
          ["ffff0000", "10000001", "00008009"])

    print("charge cut timing")
    # The cut of 40 is written inside event 0 and applies from event 1, whose
    # header is then the last word. The status record still counts both events.
    # After the reset the cut is back at 0.
    # event 0: Q = 39, sx = 36 // 39 = 0, x = y = 4, centroid 1284
    # event 2: x = y = 20, centroid 6420; after the reset x = y = 28, centroid 8988
    lines = [
        stim_hit(1, 1, 30, trigger=True),
        stim_write(m.REG_MIN_CHARGE, 40),
        stim_hit(1, 2, 9, eoe=True),
        stim_hit(3, 3, 39, eoe=True),
        stim_write(m.REG_STATUS_REQUEST),
        stim_hit(5, 5, 40, eoe=True),
        m.STIM_RESET | 4,
        stim_hit(7, 7, 9, eoe=True),
    ]
    chip = m.run_stimulus(lines, seed_lanes=4)
    expected = [
        "10010000", "05048027",
        "10018001",
        "20008002",
        "10010002", "19148028",
        "ffffffff",
        "10000000", "231c8009",
    ]
    check("cut from the next event", hex_words(chip.records), expected)


def test_lanes_flag():
    print("lane-limit flag")
    # Bit 22 of the status record, with SEED_LANES 3: four maxima along row 10
    # set it, three do not, nor do the same four in a minimum-ionizing or a cut
    # cluster. ERROR_CLEAR and reset clear it, and BIST leaves it.
    def row(peaks, eoe=True):
        hits = []
        for k, q in enumerate(peaks):
            if k:
                hits.append(stim_hit(10, 2 * k - 1, 5))
            hits.append(stim_hit(10, 2 * k, q))
        hits[-1] |= m.STIM_EOE if eoe else 0
        return hits

    def flags(lines, seed_lanes=3):
        chip = m.run_stimulus(lines, seed_lanes=seed_lanes)
        found = []
        first = True
        for word in chip.records:
            if first and word != m.EXP_RESET and word >> 28 == m.WORD_STATUS:
                found.append((word >> 22) & 1)
            first = word in (m.EXP_RESET, m.EXP_SKIP) or bool(word & m.LAST_BIT)
        return found

    status = stim_write(m.REG_STATUS_REQUEST)
    check("four maxima set it", flags(row((90, 80, 70, 60)) + [status]), [1])
    check("three maxima leave it", flags(row((90, 80, 70)) + [status]), [0])
    check("minimum-ionizing leaves it",
          flags([stim_write(m.REG_SIZE_LIMIT, 6)] + row((90, 80, 70, 60)) + [status]), [0])
    check("cut leaves it", flags([stim_write(m.REG_MIN_CHARGE, 400)] + row((90, 80, 70, 60)) + [status]), [0])
    check("status asked within the event carries it",
          flags(row((90, 80, 70, 60))[:3] + [status] + row((90, 80, 70, 60))[3:]), [1])
    check("ERROR_CLEAR clears it",
          flags(row((90, 80, 70, 60)) + [status, stim_write(m.REG_ERROR_CLEAR), status]), [1, 0])
    check("BIST leaves it",
          flags(row((90, 80, 70, 60)) + [stim_write(m.REG_BIST_START)] + [0] * 8 + [status]), [1, 1])
    check("reset clears it", flags(row((90, 80, 70, 60)) + [m.STIM_RESET | 4, status]), [0])
    check("four lanes take four maxima", flags(row((90, 80, 70, 60)) + [status], seed_lanes=4), [0])


# Cross-checks

def flood_clusters(pads):
    left = set(pads)
    clusters = []
    while left:
        start = left.pop()
        found = [start]
        queue = deque([start])
        while queue:
            a = queue.popleft()
            for n in m.neighbours(a):
                if n in left:
                    left.remove(n)
                    found.append(n)
                    queue.append(n)
        clusters.append(sorted(found))
    return sorted(clusters)


def random_event(rng, density):
    pads = {}
    for a in range(m.PADS):
        if rng.random() < density:
            pads[a] = rng.choice((rng.randint(1, 40), rng.randint(1, 600)))
    return pads


def held_peak(charge):
    """Peak count of unbeaten candidates, from the address span that each one is held."""
    order = sorted(charge)
    index = {a: i for i, a in enumerate(order)}
    change = [0] * (len(order) + 1)
    for a in order:
        touching = [n for n in m.neighbours(a) if n in charge]
        if all(m.beats(charge, a, n) for n in touching if n < a):
            beaten = [index[n] for n in touching if n > a and m.beats(charge, n, a)]
            change[index[a]] += 1
            change[min(beaten, default=len(order))] -= 1
    peak = held = 0
    for step in change:
        held += step
        peak = max(peak, held)
    return peak


def test_cross():
    print("raster labeling against flood fill")
    rng = random.Random(11)
    labeled = flood = maxima = order = peaks = 0
    for trial in range(60):
        charge = random_event(rng, rng.choice((0.03, 0.08, 0.15, 0.3)))
        labeling = m.label_pads(charge)
        labeled += sorted(sorted(c) for c in labeling.clusters) == flood_clusters(charge)
        flood += 1

        # live entries equal the 3x3 maxima wherever no entry ran out
        if not labeling.entry_overflow_at:
            maxima += set(m.local_maxima(charge, list(charge))) == labeling.live_entries
        else:
            maxima += 1

        # the held entries follow the unbeaten candidates
        peaks += labeling.unbeaten_peak == held_peak(charge)
        peaks -= labeling.entries_peak != min(labeling.unbeaten_peak, m.TABLE_ENTRIES)

        # a pass does not depend on pad order
        big = max(flood_clusters(charge), key=len)
        rmin = min(a // m.COLS for a in big)
        cmin = min(a % m.COLS for a in big)
        pads = [(a % m.COLS - cmin, a // m.COLS - rmin, charge[a]) for a in big]
        pads = [(min(u, 15), min(v, 15), q) for u, v, q in pads]
        seeds = [(rng.randint(0, 63), rng.randint(0, 63)) for _ in range(3)]
        forward = m.share_pass(pads, seeds)
        rng.shuffle(pads)
        order += forward == m.share_pass(pads, seeds)
    check("clusters match flood fill", labeled, flood)
    check("live entries are the maxima", maxima, flood)
    check("peak entries match held spans", peaks, flood)
    check("pass is order free", order, flood)

    print("restoring division")
    good = all(m.divide6(n, d) == (63 if d == 0 else min(63, n // d))
               for n in range(0, 700, 7) for d in range(0, 90))
    check("divide6", good, True)


def read_words(path):
    return [int(word, 16) for word in path.read_text().split()]


def test_cases():
    print("bench cases against the model")
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    stimuli = sorted(cases.rglob("*.stim"))
    check("cases present", bool(stimuli), True)
    for stim in stimuli:
        name = stim.relative_to(cases).with_suffix("")
        lanes = CASE_SEED_LANES.get(name.parts[0], m.read_seed_lanes())
        chip = m.run_stimulus(read_words(stim), lanes)
        expected = read_words(stim.with_suffix(".exp"))
        figures = read_words(stim.with_suffix(".fig"))
        check(f"{name} records", chip.records == expected, True)
        check(f"{name} seed lanes", figures[6], chip.seed_lanes)


def main():
    print(f"SEED_LANES {m.read_seed_lanes()} in rtl/clu_pkg.sv")
    test_square()
    test_diagonal()
    test_plateau()
    test_two_maxima()
    test_lanes()
    test_filter()
    test_cut()
    test_label_overflow()
    test_entry_overflow()
    test_entry_reuse()
    test_merge_order()
    test_chip()
    test_lanes_flag()
    test_cross()
    test_cases()
    if failures:
        print(f"MODEL FAIL: {len(failures)} checks failed")
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
