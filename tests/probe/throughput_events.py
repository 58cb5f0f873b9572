#!/usr/bin/env python3
"""Back-to-back 600-hit events beyond the bench cases, for the throughput probe

Writes ten events of each kind below, two draws a kind, into OUT/KIND_SEED/workload.{stim,exp,fig} from the
reference model, in the form of the bench cases (tests/cases/README.rst). Every kind keeps a fifth of the hits in
40 split triples or in 24 split rows of five pads:

- randpeak: 160 three-pad photons of four L shapes at random places in rows 0 to 42, the peak on a random pad;
- lastrand: the same with the peak on the last pad;
- pairs255: 45 two-pad and 130 three-pad photons, random peaks (255 photons an event);
- fiverows: 24 rows of five pads with three maxima each in rows 44 and 46, 60 three-pad and 75 four-pad photons;
- trifirst: the split triples in rows 0 and 2, before 160 three-pad photons with the peak on the last pad.

Usage: tests/probe/throughput_events.py OUT
"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import gen_cases as g  # noqa: E402
import pamir_clu_model as m  # noqa: E402

L_SHAPES = (((0, 0), (0, 1), (1, 0)), ((0, 0), (0, 1), (1, 1)), ((0, 0), (1, 0), (1, 1)), ((0, 1), (1, 0), (1, 1)))


def three(rng, peak):
    cells = rng.choice(L_SHAPES)
    charges = [200, 300, 800]
    if peak == "random":
        rng.shuffle(charges)
    return g.normalise(dict(zip(cells, charges)))


def two(rng):
    offset = rng.choice(((0, 1), (1, 0), (1, 1)))
    charges = [300, 800]
    rng.shuffle(charges)
    return g.normalise({(0, 0): charges[0], offset: charges[1]})


def five_rows():
    pads = {}
    for k in range(24):
        row = 44 if k < 12 else 46
        pads.update({(row, 6 * (k % 12) + j): q for j, q in enumerate((1000, 10, 1000, 10, 1000))})
    return pads


KINDS = {
    "randpeak": lambda rng: g.merged(g.pack(rng, [three(rng, "random") for _ in range(160)], 3, 0, 42),
                                     g.split_triples()),
    "lastrand": lambda rng: g.merged(g.pack(rng, [three(rng, "last") for _ in range(160)], 3, 0, 42),
                                     g.split_triples()),
    "pairs255": lambda rng: g.merged(g.pack(rng, [two(rng) for _ in range(45)]
                                            + [three(rng, "random") for _ in range(130)], 3, 0, 42),
                                     g.split_triples()),
    "fiverows": lambda rng: g.merged(g.pack(rng, [three(rng, "random") for _ in range(60)]
                                            + [g.single(rng, 4) for _ in range(75)], 3, 0, 42), five_rows()),
    "trifirst": lambda rng: g.merged(g.split_triples((0, 2)),
                                     g.pack(rng, [three(rng, "last") for _ in range(160)], 3, 4, 47)),
}


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[-1])
        return 2
    out = Path(sys.argv[1])
    for kind, maker in KINDS.items():
        for seed in (1, 2):
            rng = random.Random(f"throughput-{kind}-{seed}")
            stim = g.Stimulus()
            for _ in range(10):
                stim.event(maker(rng))
            chip = m.Chip(m.read_seed_lanes())
            chip.run(stim.lines)
            folder = out / f"{kind}_{seed}"
            folder.mkdir(parents=True, exist_ok=True)
            g.write_words(folder / "workload.stim", stim.lines)
            g.write_words(folder / "workload.exp", chip.records)
            g.write_words(folder / "workload.fig", g.figures(stim, chip, m.read_seed_lanes()) + stim.window)
            g.report(f"{kind}_{seed}", stim, chip, g.figures(stim, chip, m.read_seed_lanes()) + stim.window)
    return 0


if __name__ == "__main__":
    sys.exit(main())
