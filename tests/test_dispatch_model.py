import dataclasses
import itertools
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

from dispatch_model import (GREEDY, GREEDY_FROM_GRANTS, GREEDY_FROM_PINS, GREEDY_SINGLE_OFFER, ONE_PASS,  # noqa: E402
                            PORTS, SLICES, Engine, rank_orders)

WINDOW = 20000
SWEPT = 15 / 16


def stream(ports, slice_=0):
    return [slice_ if p in ports else None for p in range(PORTS)]


# RANK ORDER
def test_rank_order_steps_through_every_order():
    orders = list(rank_orders(25))
    assert len(set(orders[:24])) == 24
    assert orders[24] == orders[0]
    for before, after in zip(orders, orders[1:]):
        moved = [place for place in range(PORTS) if before[place] != after[place]]
        assert len(moved) == 2 and moved[1] == moved[0] + 1


@pytest.mark.parametrize("size", [2, 3])
def test_rank_order_puts_each_port_of_a_set_first_equally(size):
    orders = list(rank_orders(24))
    for ports in itertools.combinations(range(PORTS), size):
        firsts = [next(p for p in order if p in ports) for order in orders]
        assert len({firsts.count(p) for p in ports}) == 1


# RANDOM KEYS
def test_one_pass_dispatch_with_random_keys():
    window = Engine(ONE_PASS, ["random"] * PORTS, seed=1).run(WINDOW)
    assert 3.2 < window.rate < 3.35


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_greedy_dispatch_with_random_keys(seed):
    engine = Engine(GREEDY, ["random"] * PORTS, seed=seed)
    window = engine.run(WINDOW)
    assert window.rate >= 3.96
    assert engine.most_in_flight <= GREEDY.in_flight
    assert engine.most_buffered <= GREEDY.input_buffer
    assert min(window.latencies) == 12


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_registered_entry_keeps_the_random_key_rate(seed):
    window = Engine(GREEDY, ["random"] * PORTS, seed=seed).run(WINDOW)
    pins = Engine(GREEDY_FROM_PINS, ["random"] * PORTS, seed=seed).run(WINDOW)
    assert window.rate >= pins.rate - 0.002


def test_registered_entry_with_six_places_misses_the_goal():
    # Six places miss 3.96 by only a few thousandths, so the window is long.
    six = dataclasses.replace(GREEDY, places=6, ready_limit=5)
    assert Engine(six, ["random"] * PORTS, seed=5).run(10 * WINDOW).rate < 3.96


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_open_bits_without_grants_keep_the_random_key_rate(seed):
    built = Engine(GREEDY_FROM_GRANTS, ["random"] * PORTS, seed=seed).run(WINDOW)
    window = Engine(GREEDY, ["random"] * PORTS, seed=seed).run(WINDOW)
    assert window.rate >= built.rate - 0.002


# RESULTS AFTER A LOST SLOT
# One S1 slot lost in one slice shifts its results by a cycle, so results of
# two slices start to meet at one port.
@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_keys_recover_after_a_lost_slot(seed):
    engine = Engine(GREEDY, ["random"] * PORTS, seed=seed, lost_slots=[(3, 3000)])
    while engine.cycle < 5000:
        engine.step()
    assert engine.run(WINDOW).rate >= 3.96


def test_single_offer_per_slice_stays_low_after_a_lost_slot():
    engine = Engine(GREEDY_SINGLE_OFFER, ["random"] * PORTS, seed=1, lost_slots=[(3, 3000)])
    while engine.cycle < 5000:
        engine.step()
    assert engine.run(WINDOW).rate < 3.5


def test_random_keys_during_and_after_sweeps_in_every_slice():
    engine = Engine(GREEDY, ["random"] * PORTS, seed=4, sweep=range(SLICES), sweep_end=25000)
    during = engine.run(WINDOW)
    assert engine.cycle < 25000
    while engine.cycle < 27000:
        engine.step()
    after = engine.run(WINDOW)
    assert during.rate >= 3.96
    assert after.rate >= 3.96


# Sweeps in every slice are the case that needs the two entries beyond the
# loop, and only a long window tells 8 entries from 10.
@pytest.mark.parametrize("seed", [1, 2])
def test_result_buffer_of_ten_under_sweeps(seed):
    eight = dataclasses.replace(GREEDY, result_buffer=8)
    assert Engine(GREEDY, ["random"] * PORTS, seed=seed, sweep=range(SLICES)).run(5 * WINDOW).rate >= 3.96
    assert Engine(eight, ["random"] * PORTS, seed=seed, sweep=range(SLICES)).run(5 * WINDOW).rate < 3.96


def test_keys_kept_apart_give_four_per_cycle():
    window = Engine(GREEDY, [[0, 1], [2, 3], [4, 5], [6, 7]]).run(WINDOW)
    assert window.rate == 4.0


# ONE SLICE
@pytest.mark.parametrize("entries", [6, 7])
def test_spare_credit_rule_keeps_one_slice_at_full_rate(entries):
    design = dataclasses.replace(GREEDY, input_buffer=entries)
    window = Engine(design, stream({0})).run(WINDOW)
    assert window.rate == 1.0


def test_spare_credit_rule_holds_a_credit_back_below_full_rate():
    exact = dataclasses.replace(GREEDY_FROM_GRANTS, input_buffer=5)
    spare = dataclasses.replace(GREEDY, input_buffer=5)
    assert Engine(spare, stream({0})).run(WINDOW).rate < Engine(exact, stream({0})).run(WINDOW).rate


@pytest.mark.parametrize("design, latency", [(GREEDY, 12), (GREEDY_FROM_PINS, 11), (ONE_PASS, 10)])
def test_one_port_streams_to_one_slice(design, latency):
    window = Engine(design, stream({0})).run(WINDOW)
    assert window.rate == 1.0
    assert set(window.latencies) == {latency}


@pytest.mark.parametrize("ports", [{0, 1}, {0, 2}, {0, 1, 2}, {1, 2, 3}, {0, 1, 2, 3}])
def test_ports_share_one_slice_equally(ports):
    window = Engine(GREEDY, stream(ports)).run(WINDOW)
    assert window.rate == 1.0
    assert window.spread(ports) <= 1


@pytest.mark.parametrize("ports", [{0, 1}, {0, 1, 2}, {0, 1, 2, 3}])
def test_ports_share_a_slice_under_a_sweep_equally(ports):
    window = Engine(GREEDY, stream(ports), sweep=[0]).run(WINDOW)
    assert window.rate == SWEPT
    assert window.spread(ports) <= 1


def test_reservations_seen_a_cycle_late_share_a_swept_slice_unequally():
    design = dataclasses.replace(GREEDY_FROM_GRANTS, reservation="lagged")
    ports = {0, 1}
    window = Engine(design, stream(ports), sweep=[0]).run(WINDOW)
    assert window.spread(ports) > WINDOW // 100
    assert Engine(design, ["random"] * PORTS, seed=1).run(WINDOW).rate < 3.96


def test_reserving_only_without_credit_shares_a_swept_slice_unequally():
    design = dataclasses.replace(GREEDY_FROM_GRANTS, reserve_on_loss=False)
    ports = {0, 1, 2, 3}
    window = Engine(design, stream(ports), sweep=[0]).run(WINDOW)
    assert window.rate == SWEPT
    assert window.spread(ports) > WINDOW // 100


# FALLBACK AHEAD OF THE FIRST ASKER
# Port 0's requests keep taking slice 2, which port 2's oldest request also
# names, so the reservation decided from registered state misjudges one
# cycle in three. The ports still all move.
def test_fallback_ahead_of_the_first_asker():
    dest = [2, [1, 0, 1], [0, 2], [1, 2]]
    built = Engine(GREEDY_FROM_GRANTS, dest).run(WINDOW)
    window = Engine(GREEDY, dest).run(WINDOW)
    assert window.rate > 0.95 * built.rate
    assert min(window.per_port) > WINDOW // 4


# SWEEP WITH RANDOM KEYS
@pytest.mark.parametrize("design", [GREEDY, GREEDY_FROM_GRANTS])
def test_swept_slices_never_overflow(design):
    engine = Engine(design, ["random"] * PORTS, seed=1, sweep=range(8))
    engine.run(WINDOW)
    assert engine.most_in_flight <= design.in_flight


# STALLED LANE
def test_stalled_lane_holds_back_only_its_own_port():
    def lane_ready(port, cycle):
        return port != 0 or cycle < 30

    window = Engine(GREEDY, ["random"] * PORTS, lane_ready=lane_ready).run(WINDOW)
    assert window.per_port[0] < 20
    assert all(window.per_port[p] >= 0.99 * WINDOW for p in (1, 2, 3))
