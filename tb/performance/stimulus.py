# ============================================================================
# stimulus.py  Full-rate stimulus and expected records for refit_top
# ============================================================================

import argparse
import hashlib
import multiprocessing
import pathlib
import shlex
import sys

import numpy as np

from trackmodel import constants as constants_module
from trackmodel import fixed, records
from trackmodel import generator as gen
from trackmodel import geometry as geo
from trackmodel import vectors

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Group sizes are drawn from SIZES, a port's share of the total rate is SHARE.
# ACCEPTED bounds the rate in M seeds/s that busy lets in during a table load,
# or is None where upstream keeps to its schedule.
CASES = {
    "balanced":         dict(sizes=range(6, 19),  share=(0.5, 0.5), empty_layer=False, load=False),
    "one_port":         dict(sizes=range(6, 19),  share=(1.0, 0.0), empty_layer=False, load=False),
    "empty_layer":      dict(sizes=range(6, 19),  share=(0.5, 0.5), empty_layer=True,  load=False),
    "new_sector":       dict(sizes=range(6, 7),   share=(0.5, 0.5), empty_layer=False, load=False),
    "single_seed":      dict(sizes=range(1, 2),   share=(0.5, 0.5), empty_layer=False, load=False),
    "table_load":       dict(sizes=range(12, 13), share=(0.5, 0.5), empty_layer=False, load=True,
                             accepted=None),
    "single_seed_load": dict(sizes=range(1, 2),   share=(0.5, 0.5), empty_layer=False, load=True,
                             accepted=(0.85, 1.10)),
}

GROUPS_PER_EVENT = range(2, 5)
PICOSECONDS = 1.0e12

# Table load over quad-SPI, one transfer per sector: select, command and
# address (8 SCK cycles), 90 words of 8 cycles, deselect. The timing is that
# of qspi_master at its defaults.
SCK_PERIOD_PS = 20000.0
TRANSFER_PS = 10000.0 + (2 + 6 + 8 * constants_module.SET_WORDS) * SCK_PERIOD_PS + 40000.0
LOAD_DELAY_PS = 20.0e6
# Events released within this time of the predicted swap are modelled with
# both banks.
SWAP_MARGIN_PS = 300.0e6


# ----------------------------------------------------------------------------
# Seeds
# ----------------------------------------------------------------------------

def empty_layer_seeds(rng, count, sector, candidates):
    """Seeds whose candidates avoid one strip layer, drawn at random per seed."""
    seeds = gen.make_seeds(rng, count, [sector] * count, noise=0, missing_layer=True)
    offsets = geo.alignment_offsets(sector)
    built = []
    for seed in seeds:
        present = [layer for layer in range(4) if seed.true_index[layer] is not None]
        values = [int(seed.candidates[seed.true_index[layer]]) for layer in present]
        layers = list(present)
        pivot = (seed.inner[6] - offsets[6]) * geo.RPHI_LSB / geo.PIXEL_RADII[3]
        while len(values) < candidates:
            layer = present[int(rng.integers(0, len(present)))]
            radius = geo.STRIP_RADII[layer]
            half = geo.road_half_width(layer)
            u = radius * (pivot + rng.uniform(-half, half)) / geo.RPHI_LSB + offsets[8 + layer]
            values.append(int(gen.quantize(u)))
            layers.append(layer)
        order = rng.permutation(len(values))
        seed.candidates = np.array(values, dtype=np.int64)[order]
        seed.layers = np.array(layers, dtype=np.int64)[order]
        true_index = [None] * 4
        for position, original in enumerate(order):
            if original < len(present):
                true_index[present[original]] = position
        seed.true_index = true_index
        built.append(seed)
    return built


def make_group(rng, size, sector, empty_layer):
    if empty_layer:
        generated = empty_layer_seeds(rng, size, sector, 16)
    else:
        generated = gen.make_seeds(rng, size, [sector] * size, noise=12)
    return vectors.Group(sector, [vectors.seed_data(s) for s in generated],
                         [s.true_set for s in generated])


def build_events(rng, case, seeds):
    """Events of several groups on each port that carries traffic."""
    sizes = list(case["sizes"])
    ports_used = [port for port in (0, 1) if case["share"][port] > 0.0]
    sector_stream = []
    remaining = {port: int(round(seeds * case["share"][port])) for port in ports_used}
    remaining[ports_used[0]] += seeds - sum(remaining.values())

    def next_sector():
        # every sector comes once in 4,096 groups, so each group misses the cache
        if not sector_stream:
            sector_stream.extend(int(s) for s in rng.permutation(geo.SECTORS))
        return sector_stream.pop()

    events = []
    number = 1
    while any(remaining.values()):
        ports = ([], [])
        for port in ports_used:
            for _ in range(int(rng.choice(list(GROUPS_PER_EVENT)))):
                if remaining[port] <= 0:
                    break
                size = min(remaining[port], int(rng.choice(sizes)))
                ports[port].append(make_group(rng, size, next_sector(), case["empty_layer"]))
                remaining[port] -= size
        events.append(vectors.Event(number & 0xFFFF, ports))
        number += 1
    return events


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

_banks = None
_registers = None


def _process(job):
    bank, sector, seed = job
    result = fixed.process_seed(seed.inner, seed.coords, seed.tags, seed.valid,
                                _banks[bank].quantized(sector), _registers)
    return result.sets, result.fits, result.best, result.params


def run_model(slots, banks, registers, jobs):
    """Model results of the seed slots, with the bank object of each slot's bank."""
    global _banks, _registers
    _banks, _registers = banks, registers
    work = [(slot.descriptor.bank, slot.descriptor.sector, slot.seed) for slot in slots if slot.seed is not None]
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            results = pool.map(_process, work, chunksize=64)
    else:
        results = [_process(job) for job in work]
    answers = iter(results)
    for slot in slots:
        if slot.seed is not None:
            sets, fits, best, params = next(answers)
            slot.result = fixed.SeedResult(sets, fits, best, params)


# ----------------------------------------------------------------------------
# Table load
# ----------------------------------------------------------------------------

def event_release_times(events, case, rate_total):
    """Release time of the first seed of every event, over both ports."""
    counts = [0, 0]
    times = []
    for event in events:
        first = None
        for port in (0, 1):
            if not event.ports[port]:
                continue
            rate = rate_total * case["share"][port]
            start_ps = 0.0 if port == 0 else 0.5 * PICOSECONDS / rate_total
            release = start_ps + counts[port] * PICOSECONDS / rate
            first = release if first is None else min(first, release)
            counts[port] += sum(len(group.seeds) for group in event.ports[port])
        times.append(first)
    return times


def swap_sides(events, case, rate_total, swap_ps):
    """Side of the predicted swap on which each event starts: -1, 0 (near it) or 1.

    Under busy the schedule says little about when an event enters, so an
    event counts as near the swap if it would start within the margin at
    any accepted rate inside the bounds of its case.
    """
    if case["accepted"] is None:
        times = event_release_times(events, case, rate_total)
        return [-1 if release < swap_ps - SWAP_MARGIN_PS else 1 if release > swap_ps + SWAP_MARGIN_PS else 0
                for release in times]
    low, high = (bound * 1.0e6 / PICOSECONDS for bound in case["accepted"])
    sides = []
    ahead = 0
    for event in events:
        if ahead < low * (swap_ps - SWAP_MARGIN_PS):
            sides.append(-1)
        elif ahead > high * (swap_ps + SWAP_MARGIN_PS):
            sides.append(1)
        else:
            sides.append(0)
        ahead += sum(len(group.seeds) for groups in event.ports for group in groups)
    return sides


def swap_slots(events, sides, old_bank, new_bank):
    """Slots of the old and the new bank.

    Only events near the predicted swap get both. Earlier events get the
    old bank in both lists and later ones the new bank, so that an event on
    the wrong side of the window differs from the model.
    """
    old_slots, new_slots, unique = [], [], []
    window = []
    for event, side in zip(events, sides):
        before = side < 0
        after = side > 0
        for port in (0, 1):
            if not event.ports[port]:
                continue
            if before or after:
                shared = vectors.port_slots(event, port, new_bank if after else old_bank)
                old_slots += shared
                new_slots += shared
                unique += shared
            else:
                old = vectors.port_slots(event, port, old_bank)
                new = vectors.port_slots(event, port, new_bank)
                old_slots += old
                new_slots += new
                unique += old + new
        if not before and not after:
            window.append(event.number)
    return old_slots, new_slots, unique, window


# ----------------------------------------------------------------------------
# Schedule
# ----------------------------------------------------------------------------

def split_records(words):
    position = 0
    while position < len(words):
        length = ((words[position] >> 16) & 0x3F) + 2
        yield words[position:position + length]
        position += length


def port_schedule(events, port, rate, start_ps):
    """Records of one port with the time at which upstream offers each.

    Seed k is offered at start + k / rate. A group header goes with the first
    seed of its group and an end of event right after the last seed.
    """
    period_ps = PICOSECONDS / rate if rate > 0 else 0.0
    scheduled = []
    seed_number = 0
    last_release = start_ps
    for record in split_records(vectors.input_words(events, port)):
        kind = (record[0] >> 22) & 3
        if kind == records.TYPE_SEED:
            last_release = start_ps + seed_number * period_ps
            seed_number += 1
            scheduled.append([last_release, kind, record])
        elif kind == records.TYPE_GROUP_HEADER:
            scheduled.append([None, kind, record])
        else:
            scheduled.append([last_release, kind, record])
    next_release = None
    for entry in reversed(scheduled):
        if entry[1] == records.TYPE_SEED:
            next_release = entry[0]
        elif entry[0] is None:
            entry[0] = next_release
    return scheduled


# ----------------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------------

def record_line(record):
    control, *payload = records.output_words(record, 0)[:-1]
    payload += [0] * (10 - len(payload))
    return " ".join(f"{w:04x}" for w in [control] + payload)


def write_case(outdir, args, command):
    case = CASES[args.case]
    rng = np.random.default_rng(args.seed)
    bank = constants_module.load_bank(args.constants_seed)
    registers = fixed.Registers()
    events = build_events(rng, case, args.seeds)
    rate_total = args.rate * 1.0e6

    # A table load writes the new constants into the standby bank while the
    # stream runs, and the swap follows the last table word.
    loading = case["load"]
    if loading:
        new_bank = 1 - args.bank
        loaded = constants_module.load_bank(args.new_constants_seed)
        swap_ps = LOAD_DELAY_PS + geo.SECTORS * TRANSFER_PS
        sides = swap_sides(events, case, rate_total, swap_ps)
        slots, new_slots, unique, window = swap_slots(events, sides, args.bank, new_bank)
        if not window:
            raise SystemExit("no event lies near the predicted swap")
        run_model(unique, {args.bank: bank, new_bank: loaded}, registers, args.jobs)
    else:
        slots = vectors.all_slots(events, args.bank)
        run_model(slots, {args.bank: bank}, registers, args.jobs)

    outdir.mkdir(parents=True, exist_ok=True)
    banner = f"# generated by: {command}\n"
    for port, name in ((0, "a"), (1, "b")):
        rate = rate_total * case["share"][port]
        start_ps = 0.0 if port == 0 else 0.5 * PICOSECONDS / rate_total
        with open(outdir / f"port_{name}.records", "w") as handle:
            handle.write(banner)
            for release, kind, words in port_schedule(events, port, rate, start_ps):
                handle.write(f"{int(round(release))} {kind} {len(words)} "
                             + " ".join(f"{w:08x}" for w in words) + "\n")
        with open(outdir / f"expected_{name}.records", "w") as handle:
            handle.write(banner)
            for record in vectors.output_records(slots, port):
                handle.write(record_line(record) + "\n")
        if loading:
            with open(outdir / f"expected_new_{name}.records", "w") as handle:
                handle.write(banner)
                for record in vectors.output_records(new_slots, port):
                    handle.write(record_line(record) + "\n")

    sectors = sorted({group.sector for event in events for groups in event.ports for group in groups})
    with open(outdir / "constants.sdram", "w") as handle:
        handle.write(banner)
        for sector in sectors:
            packed = constants_module.pack_set(bank.quantized(sector).words())
            handle.write(f"{sector:03x} " + " ".join(f"{w:08x}" for w in packed) + "\n")

    if loading:
        # the file of make table, read back by the testbench word by word
        constants_module.write_table(loaded, outdir / "table.hex")

    seeds = [slot for slot in slots if slot.seed is not None]
    groups = [group for event in events for groups in event.ports for group in groups]
    set_counts = [len(slot.result.sets) for slot in seeds]
    filled = sum(1 for slot in seeds for hit_set in slot.result.sets if fixed.missing_layer(hit_set) >= 0)
    tracks = sum(1 for slot in seeds if slot.result.best is not None)
    summary = {
        "case": args.case,
        "seeds": len(seeds),
        "seeds_a": sum(1 for slot in seeds if slot.descriptor.port == 0),
        "seeds_b": sum(1 for slot in seeds if slot.descriptor.port == 1),
        "groups": len(groups),
        "events": len(events),
        "sectors": len(sectors),
        "bank": args.bank,
        "offered_rate": f"{args.rate:.3f}",
        "mean_group": f"{len(seeds) / len(groups):.2f}",
        "mean_candidates": f"{np.mean([slot.seed.count for slot in seeds]):.2f}",
        "mean_sets": f"{np.mean(set_counts):.2f}",
        "filled_sets": f"{filled / max(1, sum(set_counts)):.3f}",
        "tracks": tracks,
    }
    if loading:
        summary.update({
            "new_bank": new_bank,
            "load_delay_us": f"{LOAD_DELAY_PS / 1e6:.0f}",
            "predicted_swap_us": f"{swap_ps / 1e6:.1f}",
            "window_first_event": window[0],
            "window_last_event": window[-1],
        })
        if case["accepted"] is not None:
            summary["accepted_rate_bounds"] = "{:.2f}...{:.2f}".format(*case["accepted"])
    with open(outdir / "summary.txt", "w") as handle:
        handle.write(banner)
        for key, value in summary.items():
            handle.write(f"{key} {value}\n")
    return summary


def digest(args):
    """Content of the generator and model sources plus the options."""
    hasher = hashlib.sha256(repr(sorted(vars(args).items())).encode())
    sources = [pathlib.Path(__file__)] + sorted(pathlib.Path(gen.__file__).parent.glob("*.py"))
    for path in sources:
        hasher.update(path.read_bytes())
    return hasher.hexdigest()[:16]


def main(argv=None):
    parser = argparse.ArgumentParser(description="write full-rate stimulus for the performance runs")
    parser.add_argument("outdir", type=pathlib.Path)
    parser.add_argument("--case", choices=sorted(CASES), required=True)
    parser.add_argument("--seeds", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rate", type=float, default=6.03, help="offered rate, M seeds/s over both ports")
    parser.add_argument("--bank", type=int, default=1, choices=(0, 1))
    parser.add_argument("--constants-seed", type=int, default=constants_module.DEFAULT_SEED)
    parser.add_argument("--new-constants-seed", type=int, default=constants_module.DEFAULT_SEED + 1,
                        help="constants written by the table load (table_load, single_seed_load)")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args(argv)

    arguments = argv if argv is not None else sys.argv[1:]
    command = "PYTHONPATH=model python3 tb/performance/stimulus.py " + " ".join(shlex.quote(a) for a in arguments)
    stamp = args.outdir / "digest"
    options = argparse.Namespace(**{k: v for k, v in vars(args).items() if k not in ("outdir", "jobs")})
    key = digest(options)
    if stamp.exists() and stamp.read_text().strip() == key and (args.outdir / "summary.txt").exists():
        print(f"stimulus in {args.outdir} is up to date")
        return
    summary = write_case(args.outdir, args, command)
    stamp.write_text(key + "\n")
    print(" ".join(f"{k}={v}" for k, v in summary.items()))


if __name__ == "__main__":
    main()
