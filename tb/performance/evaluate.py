# ============================================================================
# evaluate.py  Rate, busy and latency figures of a performance run
# ============================================================================

import argparse
import math
import pathlib
import sys

RATED_SEEDS_PER_SECOND = 6.0e6
LATENCY_LIMIT_US = 25.0
PICOSECONDS = 1.0e12
TABLE_WORDS = 4096 * 90

STATUS_ACTIVE_BANK = 1 << 1
STATUS_PENDING = 1 << 2
STATUS_LOAD_ERROR = 1 << 3
STATUS_TABLE_LOST = 1 << 4


class RunError(Exception):
    pass


def read_run(path):
    values = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2:
            raise RunError(f"{path}: unparsed line '{line}'")
        values[parts[0]] = parts[1]
    return values


def read_seeds(path):
    seeds = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 5:
            raise RunError(f"{path}:{number}: unparsed line '{line}'")
        port, index, release, time_in, time_out = (int(parts[0]), int(parts[1]), float(parts[2]),
                                                   float(parts[3]), float(parts[4]))
        seeds.append((port, index, release, time_in, time_out))
    return seeds


def number(run, key):
    if key not in run:
        raise RunError(f"run.txt has no '{key}'")
    try:
        return float(run[key])
    except ValueError:
        raise RunError(f"run.txt: '{key}' is '{run[key]}', not a number") from None


def percentile(sorted_values, fraction):
    """Nearest-rank percentile."""
    rank = max(1, math.ceil(fraction * len(sorted_values)))
    return sorted_values[rank - 1]


def rate(times):
    """Seeds per second between the first and the last of the times."""
    if len(times) < 2:
        return 0.0
    span = max(times) - min(times)
    return (len(times) - 1) / (span / PICOSECONDS) if span > 0 else 0.0


def evaluate(directory, require_rate, require_busy):
    run = read_run(directory / "run.txt")
    seeds = read_seeds(directory / "seeds.txt")
    if not seeds:
        raise RunError("seeds.txt lists no seed")

    figures = {}
    checks = []

    # Completeness
    sent = int(number(run, "seeds_sent_0") + number(run, "seeds_sent_1"))
    if sent != len(seeds):
        raise RunError(f"seeds.txt lists {len(seeds)} seeds, run.txt {sent}")
    not_in = [s for s in seeds if s[3] < 0]
    no_record = [s for s in seeds if s[3] >= 0 and s[4] < 0]
    seed_records = int(number(run, "seed_records_0") + number(run, "seed_records_1"))
    extra = int(number(run, "extra_records_0") + number(run, "extra_records_1"))
    mismatches = int(number(run, "mismatches_0") + number(run, "mismatches_1"))
    lost = int(number(run, "lost_records_0") + number(run, "lost_records_1"))
    incomplete = int(number(run, "incomplete_events_0") + number(run, "incomplete_events_1"))
    expected = int(number(run, "records_expected_0") + number(run, "records_expected_1"))
    received = int(number(run, "records_received_0") + number(run, "records_received_1"))
    link_errors = int(number(run, "link_errors"))
    sdram_errors = int(number(run, "sdram_errors"))

    figures["seeds"] = len(seeds)
    figures["seeds sent by upstream"] = len(seeds) - len(not_in)
    figures["seed records"] = seed_records
    figures["seeds without a record"] = len(no_record) + len(not_in)
    figures["records received / expected"] = f"{received} / {expected}"
    figures["records lost"] = lost
    figures["records differing from the model"] = mismatches
    figures["incomplete events"] = incomplete
    figures["output link and SDRAM errors"] = link_errors + sdram_errors
    checks.append(("every seed sent and answered by exactly one record",
                   not not_in and not no_record and seed_records == len(seeds) and extra == 0
                   and lost == 0 and received == expected and incomplete == 0))
    checks.append(("every record equal to the model", mismatches == 0))
    checks.append(("no link or SDRAM error", link_errors == 0 and sdram_errors == 0))
    checks.append(("run ended with all records", run.get("end_reason") == "all_records"))

    # Rates
    released = [s[2] for s in seeds]
    arrived = [s[3] for s in seeds if s[3] >= 0]
    left = [s[4] for s in seeds if s[4] >= 0]
    offered = rate(released)
    accepted = rate(arrived)
    delivered = rate(left)
    sustained = min(accepted, delivered)
    figures["offered rate (M seeds/s)"] = f"{offered / 1e6:.3f}"
    figures["accepted rate at the input pins (M seeds/s)"] = f"{accepted / 1e6:.3f}"
    figures["delivered rate at the output pins (M seeds/s)"] = f"{delivered / 1e6:.3f}"
    figures["sustained rate (M seeds/s)"] = f"{sustained / 1e6:.3f}"
    lag = max(s[3] - s[2] for s in seeds if s[3] >= 0) if arrived else float("nan")
    figures["largest upstream lag behind its schedule (us)"] = f"{lag / 1e6:.2f}"
    if require_rate:
        checks.append((f"sustained rate at least {RATED_SEEDS_PER_SECOND / 1e6:.1f} M seeds/s "
                       f"with {offered / 1e6:.3f} M seeds/s offered",
                       offered >= RATED_SEEDS_PER_SECOND and sustained >= RATED_SEEDS_PER_SECOND))

    # Busy
    window = number(run, "measure_end_ps") - number(run, "measure_start_ps")
    if window <= 0:
        raise RunError("empty measurement window")
    duties = []
    for port, name in ((0, "A"), (1, "B")):
        duty = number(run, f"busy_ps_{port}") / window
        duties.append(duty)
        figures[f"busy duty port {name}"] = f"{100.0 * duty:.2f} %"
        figures[f"busy rises port {name}"] = int(number(run, f"busy_rises_{port}"))
    if require_busy:
        checks.append(("busy raised", max(duties) > 0.0))

    # Latency
    latencies = sorted((s[4] - s[3]) / 1e6 for s in seeds if s[3] >= 0 and s[4] >= 0)
    if latencies:
        figures["latency max (us)"] = f"{latencies[-1]:.3f}"
        figures["latency 99.9th percentile (us)"] = f"{percentile(latencies, 0.999):.3f}"
        figures["latency mean (us)"] = f"{sum(latencies) / len(latencies):.3f}"
        figures["latency min (us)"] = f"{latencies[0]:.3f}"
    checks.append((f"every seed answered within {LATENCY_LIMIT_US:.0f} us",
                   bool(latencies) and len(latencies) == len(seeds) and latencies[-1] <= LATENCY_LIMIT_US))

    # Constant path
    sdram_cycles = number(run, "sdram_cycles")
    fit_cycles = number(run, "fit_cycles")
    if sdram_cycles > 0:
        figures["SDRAM rows open"] = f"{100.0 * number(run, 'sdram_open_cycles') / sdram_cycles:.1f} %"
    if fit_cycles > 0:
        figures["constant broadcast busy"] = f"{100.0 * number(run, 'broadcast_cycles') / fit_cycles:.1f} %"
    figures["fitter rotation stalls (slots / cycles)"] = (f"{int(number(run, 'rotation_stall_slots'))} / "
                                                          f"{int(number(run, 'rotation_stall_cycles'))}")
    activates = [float(line) for line in (directory / "activates.txt").read_text().split()]
    intervals = sorted(b - a for a, b in zip(activates, activates[1:]))
    figures["SDRAM set reads"] = len(activates)
    if intervals:
        figures["set read interval min / median (ns)"] = (f"{intervals[0] / 1e3:.0f} / "
                                                          f"{intervals[len(intervals) // 2] / 1e3:.0f}")
    figures["cache hits / misses"] = f"{int(number(run, 'cache_hits'))} / {int(number(run, 'cache_misses'))}"
    figures["simulated stream (us)"] = f"{window / 1e6:.1f}"
    if "load_start_ps" in run:
        evaluate_load(run, seeds, figures, checks)
    return figures, checks


def evaluate_load(run, seeds, figures, checks):
    """Table load under traffic and the swap that follows it."""
    start = number(run, "load_start_ps")
    end = number(run, "load_end_ps")
    request = number(run, "swap_request_ps")
    done = number(run, "swap_done_ps")
    if start < 0 or end < start or request < end or done < request:
        raise RunError("table load or swap did not run to the end")
    figures["table load time (ms)"] = f"{(end - start) / 1e9:.3f}"
    figures["table load rate (M words/s)"] = f"{number(run, 'table_words') / ((end - start) / PICOSECONDS) / 1e6:.3f}"
    figures["swap request to swap done (us)"] = f"{(done - request) / 1e6:.1f}"
    for port, name in ((0, "A"), (1, "B")):
        figures[f"busy duty during the load port {name}"] = \
            f"{100.0 * number(run, f'load_busy_ps_{port}') / (end - start):.2f} %"
    during = [s for s in seeds if start <= s[3] <= end]
    accepted = rate([s[3] for s in during])
    delivered = rate([s[4] for s in during if s[4] >= 0])
    figures["seeds in during the load"] = len(during)
    figures["accepted rate during the load (M seeds/s)"] = f"{accepted / 1e6:.3f}"
    figures["delivered rate during the load (M seeds/s)"] = f"{delivered / 1e6:.3f}"
    latencies = sorted((s[4] - s[3]) / 1e6 for s in during if s[4] >= 0)
    if latencies:
        figures["latency max during the load (us)"] = f"{latencies[-1]:.3f}"
        figures["latency 99.9th percentile during the load (us)"] = f"{percentile(latencies, 0.999):.3f}"
    figures["SDRAM write commands"] = int(number(run, "sdram_write_commands"))

    status = int(number(run, "load_status"))
    new_bank = int(number(run, "new_bank"))
    swap_event = int(number(run, "swap_event"))
    low = int(number(run, "swap_low_bound"))
    high = int(number(run, "swap_high_bound"))
    first = int(number(run, "window_first_event"))
    last = int(number(run, "window_last_event"))
    figures["status after the swap"] = f"{status:03x}"
    figures["swap event / allowed / modelled"] = f"{swap_event} / {low} ... {high} / {first} ... {last}"
    figures["events on the old / new bank"] = (f"{int(number(run, 'events_old_bank'))} / "
                                               f"{int(number(run, 'events_new_bank'))}")
    wrong = int(number(run, "table_words_wrong"))
    figures["table words wrong in the SDRAM"] = wrong
    checks.append(("whole table bank written and equal to the table",
                   int(number(run, "table_words")) == TABLE_WORDS and wrong == 0))
    checks.append(("swap done without load error",
                   bool(status & STATUS_ACTIVE_BANK) == bool(new_bank) and not status & STATUS_PENDING
                   and not status & (STATUS_LOAD_ERROR | STATUS_TABLE_LOST)))
    checks.append(("one bank per event, old before the swap event and new from it",
                   int(number(run, "bank_conflicts")) == 0 and int(number(run, "bank_order_errors")) == 0
                   and int(number(run, "events_old_bank")) > 0 and int(number(run, "events_new_bank")) > 0
                   and low <= swap_event <= high and first <= swap_event <= last))


def main(argv=None):
    parser = argparse.ArgumentParser(description="figures and checks of one performance run")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--require-rate", action="store_true", help="fail below the rated seed rate")
    parser.add_argument("--require-busy", action="store_true", help="fail unless busy is raised")
    args = parser.parse_args(argv)

    try:
        figures, checks = evaluate(args.directory, args.require_rate, args.require_busy)
    except (RunError, OSError) as problem:
        print(f"FAIL run unusable: {problem}")
        return 1

    width = max(len(name) for name in figures)
    for name, value in figures.items():
        print(f"{name:<{width}}  {value}")
    failed = 0
    for name, ok in checks:
        print(f"{'PASS' if ok else 'FAIL'} {name}")
        failed += not ok
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
