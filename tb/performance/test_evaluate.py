# ============================================================================
# test_evaluate.py  Planted faults that the run evaluation must reject
# ============================================================================

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).parent))

import evaluate  # noqa: E402

SEEDS = 2000
PERIOD_PS = 1.0e12 / 6.03e6


def write_run(directory, seeds=None, run=None):
    if seeds is None:
        seeds = []
        for k in range(SEEDS):
            release = 1.0e6 + k * PERIOD_PS
            seeds.append([k % 2, k // 2, release, release + 1.5e5, release + 1.5e5 + 4.0e6])
    if run is None:
        run = clean_run(seeds)
    lines = ["# port seed release_ps in_ps out_ps (-1: none)"]
    lines += [f"{p} {i} {r:.0f} {t:.0f} {o:.0f}" for p, i, r, t, o in seeds]
    (directory / "seeds.txt").write_text("\n".join(lines) + "\n")
    (directory / "run.txt").write_text("".join(f"{key} {value}\n" for key, value in run.items()))
    (directory / "activates.txt").write_text("".join(f"{1.0e6 + 2.0e6 * k:.0f}\n" for k in range(100)))
    return seeds, run


def clean_run(seeds):
    run = {"end_reason": "all_records", "measure_start_ps": 0, "measure_end_ps": int(seeds[-1][3])}
    for port in (0, 1):
        count = sum(1 for s in seeds if s[0] == port)
        run.update({f"seeds_sent_{port}": count, f"seeds_in_{port}": count, f"seed_records_{port}": count,
                    f"records_expected_{port}": count + 10, f"records_received_{port}": count + 10,
                    f"mismatches_{port}": 0, f"lost_records_{port}": 0, f"extra_records_{port}": 0, f"incomplete_events_{port}": 0,
                    f"busy_ps_{port}": 0, f"busy_rises_{port}": 0})
    run.update({"link_errors": 0, "sdram_errors": 0, "sdram_cycles": 1000, "sdram_open_cycles": 500,
                "fit_cycles": 1000, "broadcast_cycles": 70,
                "rotation_stall_cycles": 0, "rotation_stall_slots": 0, "cache_hits": 0, "cache_misses": 100})
    return run


def failed_checks(directory, require_rate=True, require_busy=False):
    _, checks = evaluate.evaluate(directory, require_rate, require_busy)
    return [name for name, ok in checks if not ok]


def test_clean_run_passes(tmp_path):
    write_run(tmp_path)
    assert failed_checks(tmp_path) == []
    assert evaluate.main([str(tmp_path), "--require-rate"]) == 0


def test_missing_record_fails(tmp_path):
    seeds, run = write_run(tmp_path)
    seeds[700][4] = -1
    run["seed_records_0"] -= 1
    write_run(tmp_path, seeds, run)
    assert any("exactly one record" in name for name in failed_checks(tmp_path))
    assert evaluate.main([str(tmp_path)]) == 1


def test_late_seed_fails(tmp_path):
    seeds, run = write_run(tmp_path)
    seeds[1234][4] = seeds[1234][3] + 25.001e6
    write_run(tmp_path, seeds, run)
    assert failed_checks(tmp_path) == ["every seed answered within 25 us"]


def test_slow_input_fails(tmp_path):
    seeds, run = write_run(tmp_path)
    for k, seed in enumerate(seeds):
        seed[3] = seed[2] + 1.5e5 + k * 0.01 * PERIOD_PS
        seed[4] = seed[3] + 4.0e6
    write_run(tmp_path, seeds, run)
    assert [n for n in failed_checks(tmp_path) if "sustained rate" in n]
    assert not [n for n in failed_checks(tmp_path, require_rate=False) if "sustained rate" in n]


def test_low_offered_rate_fails(tmp_path):
    seeds, run = write_run(tmp_path)
    for seed in seeds:
        seed[2] = 1.0e6 + (seed[2] - 1.0e6) * 1.1
        seed[3] = seed[2] + 1.5e5
        seed[4] = seed[3] + 4.0e6
    write_run(tmp_path, seeds, run)
    assert [n for n in failed_checks(tmp_path) if "sustained rate" in n]


def test_lost_record_fails(tmp_path):
    seeds, run = write_run(tmp_path)
    run["lost_records_1"] = 1
    write_run(tmp_path, seeds, run)
    assert failed_checks(tmp_path) == ["every seed sent and answered by exactly one record"]


def test_mismatch_and_link_error_fail(tmp_path):
    seeds, run = write_run(tmp_path)
    run["mismatches_1"] = 1
    run["link_errors"] = 1
    write_run(tmp_path, seeds, run)
    failed = failed_checks(tmp_path)
    assert "every record equal to the model" in failed
    assert "no link or SDRAM error" in failed


def test_timeout_fails(tmp_path):
    seeds, run = write_run(tmp_path)
    run["end_reason"] = "timeout"
    write_run(tmp_path, seeds, run)
    assert failed_checks(tmp_path) == ["run ended with all records"]


def test_busy_required(tmp_path):
    write_run(tmp_path)
    assert failed_checks(tmp_path, require_rate=False, require_busy=True) == ["busy raised"]


@pytest.mark.parametrize("damage", ["drop_key", "bad_value", "bad_line", "no_seeds", "no_file"])
def test_unusable_run_fails(tmp_path, damage):
    seeds, run = write_run(tmp_path)
    if damage == "drop_key":
        del run["busy_ps_1"]
        write_run(tmp_path, seeds, run)
    elif damage == "bad_value":
        run["link_errors"] = "x"
        write_run(tmp_path, seeds, run)
    elif damage == "bad_line":
        with open(tmp_path / "seeds.txt", "a") as handle:
            handle.write("0 1 2\n")
    elif damage == "no_seeds":
        (tmp_path / "seeds.txt").write_text("# nothing\n")
    else:
        (tmp_path / "activates.txt").unlink()
    assert evaluate.main([str(tmp_path)]) == 1


def load_run(seeds):
    run = clean_run(seeds)
    start = seeds[100][3]
    end = seeds[-200][3]
    run.update({"sdram_write_commands": 4096 * 90, "load_start_ps": int(start), "load_end_ps": int(end),
                "swap_request_ps": int(end), "swap_done_ps": int(end + 2.0e7), "new_bank": 0,
                "load_status": 0x1E1, "load_busy_ps_0": 0, "load_busy_ps_1": 0, "table_words": 4096 * 90,
                "table_words_wrong": 0, "swap_event": 40, "swap_low_bound": 38, "swap_high_bound": 42,
                "window_first_event": 35, "window_last_event": 45, "events_old_bank": 39,
                "events_new_bank": 5, "bank_order_errors": 0, "bank_conflicts": 0})
    return run


def test_clean_load_passes(tmp_path):
    seeds, _ = write_run(tmp_path)
    write_run(tmp_path, seeds, load_run(seeds))
    assert failed_checks(tmp_path) == []


@pytest.mark.parametrize("fault, check", [
    ({"table_words_wrong": 3}, "whole table bank"),
    ({"table_words": 4095 * 90}, "whole table bank"),
    ({"load_status": 0x1E3}, "swap done"),
    ({"load_status": 0x1E9}, "swap done"),
    ({"bank_order_errors": 1}, "one bank per event"),
    ({"bank_conflicts": 1}, "one bank per event"),
    ({"swap_event": 43}, "one bank per event"),
    ({"swap_event": 37}, "one bank per event"),
    ({"events_new_bank": 0}, "one bank per event"),
])
def test_load_fault_fails(tmp_path, fault, check):
    seeds, _ = write_run(tmp_path)
    run = load_run(seeds)
    run.update(fault)
    write_run(tmp_path, seeds, run)
    failed = failed_checks(tmp_path)
    assert len(failed) == 1 and failed[0].startswith(check)


def test_unfinished_load_fails(tmp_path):
    seeds, _ = write_run(tmp_path)
    run = load_run(seeds)
    run["swap_done_ps"] = -1
    write_run(tmp_path, seeds, run)
    assert evaluate.main([str(tmp_path)]) == 1


def busy_load_run(seeds):
    run = load_run(seeds)
    run.update({"busy_ps_0": int(0.9 * run["measure_end_ps"]), "busy_ps_1": int(0.9 * run["measure_end_ps"]),
                "busy_rises_0": 300, "busy_rises_1": 300,
                "load_busy_ps_0": int(0.9 * (run["load_end_ps"] - run["load_start_ps"])),
                "load_busy_ps_1": int(0.9 * (run["load_end_ps"] - run["load_start_ps"]))})
    return run


def test_busy_load_passes(tmp_path):
    seeds, _ = write_run(tmp_path)
    write_run(tmp_path, seeds, busy_load_run(seeds))
    assert failed_checks(tmp_path, require_rate=False, require_busy=True) == []


@pytest.mark.parametrize("fault, check", [
    ("late", "every seed answered within 25 us"),
    ("no_busy", "busy raised"),
    ("old_bank_after_swap", "one bank per event"),
    ("mismatch", "every record equal to the model"),
])
def test_busy_load_fault_fails(tmp_path, fault, check):
    seeds, _ = write_run(tmp_path)
    run = busy_load_run(seeds)
    if fault == "late":
        seeds[1500][4] = seeds[1500][3] + 25.001e6
    elif fault == "no_busy":
        run.update({"busy_ps_0": 0, "busy_ps_1": 0})
    elif fault == "old_bank_after_swap":
        run["bank_order_errors"] = 2
    else:
        run["mismatches_0"] = 1
    write_run(tmp_path, seeds, run)
    failed = failed_checks(tmp_path, require_rate=False, require_busy=True)
    assert len(failed) == 1 and failed[0].startswith(check)
