#!/usr/bin/env python3
# ===========================================================================
# bank_vectors.py  Vector sets of the bank protocol cases
# ===========================================================================

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from trackmodel import constants, fixed, generator  # noqa: E402
from trackmodel.vectors import Event, Group, seed_data, write_case  # noqa: E402

COMMAND = "/usr/bin/python3 tb/top/bank_vectors.py"
CACHE = ROOT / "build" / "directed" / "model"

# Constant generations: (bank, regression seed). A load is one generation
# written into one bank, and each vector set lists its loads in swap order.
GENERATIONS = {0: (0, constants.DEFAULT_SEED), 1: (1, 2), 2: (0, 3)}

SECTOR_S = 1234
SECTOR_T = 2871
POOL = (81, 517, 1234, 2048, 2871, 3500)
WIDE_POOL = tuple(37 * k + 11 for k in range(34))


def group(rng, sector, size):
    seeds = generator.make_seeds(rng, size, [sector] * size)
    return Group(sector, [seed_data(s) for s in seeds], [s.true_set for s in seeds])


# ---------------------------------------------------------------------------
# Event lists
# ---------------------------------------------------------------------------

def saturate(rng):
    # Every group has a sector of its own among 34, more than the 32 cache
    # lines, so nearly every group needs a set read.
    events = []
    for index in range(48):
        ports = ([group(rng, WIDE_POOL[(2 * index) % 34], 1)],
                 [group(rng, WIDE_POOL[(2 * index + 1) % 34], 1)])
        events.append(Event(index + 1, ports))
    return events


def traffic(rng):
    events = []
    for index in range(18):
        ports = tuple([group(rng, int(rng.choice(POOL)), int(rng.integers(3, 6))) for _ in range(2)]
                      for _ in range(2))
        events.append(Event(index + 1, ports))
    return events


def reload(rng):
    events = []
    for number in (1, 2):
        events.append(Event(number, ([group(rng, SECTOR_S, 2)], [group(rng, SECTOR_S, 2)])))
    for number in (3, 4):
        events.append(Event(number, ([group(rng, POOL[0], 2), group(rng, POOL[1], 2)],
                                     [group(rng, POOL[3], 2), group(rng, POOL[5], 2)])))
    for number in (5, 6):
        events.append(Event(number, ([group(rng, SECTOR_S, 2)], [group(rng, SECTOR_S, 2)])))
    return events


def one_slot(rng):
    return [Event(number, ([group(rng, SECTOR_S, 2)], [group(rng, SECTOR_S, 2)]))
            for number in range(1, 7)]


def relock(rng):
    return [Event(number, ([group(rng, POOL[0], 1)], [group(rng, POOL[1], 1)]))
            for number in range(98, 206)]


def lookup(rng):
    return [Event(1, ([group(rng, SECTOR_T, 1)], [group(rng, SECTOR_T, 1)])),
            Event(2, ([group(rng, SECTOR_S, 1), group(rng, SECTOR_S, 1)], [group(rng, SECTOR_T, 1)]))]


SETS = {
    "top_bank_saturate": (saturate, (0, 1)),
    "top_bank_traffic":  (traffic, (0, 1, 2)),
    "top_bank_reload":   (reload, (0, 1, 2)),
    "top_bank_one_slot": (one_slot, (0, 1, 2)),
    "top_bank_relock":   (relock, (0, 1, 2)),
    "top_bank_lookup":   (lookup, (0,)),
}


# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------

def write_set(name, outdir, seed):
    build, generations = SETS[name]
    events = build(np.random.default_rng([seed, sorted(SETS).index(name)]))
    sectors = sorted({g.sector for event in events for port in event.ports for g in port})
    registers = fixed.Registers()
    for load, generation in enumerate(generations):
        bank, constants_seed = GENERATIONS[generation]
        if constants_seed == constants.DEFAULT_SEED:
            table = constants.load_bank(constants_seed)
        else:
            table = constants.load_bank(constants_seed, cache=CACHE)
        sets = {(sector, bank): table.quantized(sector) for sector in sectors}
        command = f"{COMMAND} {name} --seed {seed}"
        slots = write_case(outdir / name / f"load{load}", events, sets, registers, command, bank)
        seeds = [s for s in slots if s.seed is not None]
        tracks = sum(1 for s in seeds if s.result.best is not None)
        print(f"{name}/load{load}: bank {bank}, constants seed {constants_seed}, "
              f"{len(events)} events, {len(seeds)} seeds, {tracks} tracks")


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the vector sets of the bank protocol cases")
    parser.add_argument("names", nargs="*", default=sorted(SETS))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--outdir", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args(argv)
    for name in args.names:
        if name not in SETS:
            raise SystemExit(f"unknown vector set {name}; known: {', '.join(sorted(SETS))}")
        write_set(name, args.outdir, args.seed)


if __name__ == "__main__":
    main()
