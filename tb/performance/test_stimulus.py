# ============================================================================
# test_stimulus.py  Swap window of the table load cases
# ============================================================================

import pathlib
import sys
from types import SimpleNamespace

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(pathlib.Path(__file__).parent))

import stimulus  # noqa: E402

SWAP_PS = 60.0e9


def one_seed_events(count):
    group = SimpleNamespace(seeds=[0])
    return [SimpleNamespace(ports=([group, group, group], [group, group, group])) for _ in range(count)]


def test_busy_window_spans_the_accepted_bounds():
    events = one_seed_events(15000)
    case = stimulus.CASES["single_seed_load"]
    sides = stimulus.swap_sides(events, case, 6.03e6, SWAP_PS)
    low, high = case["accepted"]
    margin = stimulus.SWAP_MARGIN_PS
    first = sides.index(0)
    last = len(sides) - 1 - sides[::-1].index(0)
    assert set(sides[:first]) == {-1} and set(sides[last + 1:]) == {1}
    assert set(sides[first:last + 1]) == {0}
    assert 6 * first >= low * (SWAP_PS - margin) / 1.0e6 > 6 * (first - 1)
    assert 6 * last <= high * (SWAP_PS + margin) / 1.0e6 < 6 * (last + 1)


def test_scheduled_window_follows_the_offered_rate():
    events = one_seed_events(80000)
    case = dict(stimulus.CASES["table_load"], sizes=range(1, 2))
    sides = stimulus.swap_sides(events, case, 6.03e6, SWAP_PS)
    times = stimulus.event_release_times(events, case, 6.03e6)
    near = [t for t, side in zip(times, sides) if side == 0]
    assert near and min(near) >= SWAP_PS - stimulus.SWAP_MARGIN_PS
    assert max(near) <= SWAP_PS + stimulus.SWAP_MARGIN_PS
    assert 0 < len(near) < len(events)
