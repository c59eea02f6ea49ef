import random
from collections import deque
from dataclasses import dataclass

PORTS = 4
SLICES = 8
RESULT_CREDITS = 10
SWEEP_PERIOD = 16

# Rank positions swapped after each cycle of the rank order. Eight steps
# repeat three times, and the 24 orders they pass through are all the orders
# of four ports (Steinhaus-Johnson-Trotter).
ORDER_SWAPS = (2, 1, 0, 2, 0, 1, 2, 0)


@dataclass(frozen=True)
class Design:
    places: int                  # request places per port
    ready_limit: int             # ready falls once this many are held after the grant
    ready_counts_offer: bool     # the request that may be taken this cycle counts as held
    bus_cycles: int              # decision edge to port bus register edge
    input_buffer: int            # slice input buffer entries
    in_flight: int               # translations in flight per port
    greedy: bool
    reserve_on_loss: bool        # else only when the slice has no credit
    rank_order: str              # "rotation" or "sequence"
    credit_spare: bool = False   # a slice opens only with a credit left if the decision before takes it
    reservation: str = "grants"  # formed from the "grants", from the registered "state", or "lagged" a cycle
    limit_lag: bool = False      # a result accepted by the lane frees its place a decision later
    entry_lag: int = 0           # cycles after its write before a request can be decided
    result_buffer: int = 8                # receive buffer entries per slice at the west end
    result_offers: str = "oldest"         # "oldest" result of a slice, or the oldest "per_port"
    slice_takes: int = 1                  # results taken from one slice in a cycle


# The one-pass dispatch that the greedy one replaced.
ONE_PASS = Design(places=5, ready_limit=5, ready_counts_offer=True, bus_cycles=1,
                  input_buffer=6, in_flight=12, greedy=False, reserve_on_loss=False,
                  rank_order="rotation")

# The greedy dispatch with its decision and bus copy in separate cycles, its
# open bits and reservations formed without the grants, and the new requests
# registered at the port before the ranks take them.
GREEDY = Design(places=7, ready_limit=6, ready_counts_offer=False, bus_cycles=2,
                input_buffer=7, in_flight=13, greedy=True, reserve_on_loss=True,
                rank_order="sequence", credit_spare=True, reservation="state",
                limit_lag=True, entry_lag=1, result_buffer=RESULT_CREDITS, result_offers="per_port",
                slice_takes=PORTS)

# The same with one offer per slice, its oldest result, and eight receive
# buffer entries, as first built.
GREEDY_SINGLE_OFFER = Design(places=7, ready_limit=6, ready_counts_offer=False, bus_cycles=2,
                             input_buffer=7, in_flight=13, greedy=True, reserve_on_loss=True,
                             rank_order="sequence", credit_spare=True, reservation="state",
                             limit_lag=True, entry_lag=1)

# The same with the ranks written straight from the lane pins.
GREEDY_FROM_PINS = Design(places=6, ready_limit=5, ready_counts_offer=False, bus_cycles=2,
                          input_buffer=7, in_flight=13, greedy=True, reserve_on_loss=True,
                          rank_order="sequence", credit_spare=True, reservation="state",
                          limit_lag=True)

# The same with exact credits and reservations taken from the grants, as
# first built.
GREEDY_FROM_GRANTS = Design(places=6, ready_limit=5, ready_counts_offer=False, bus_cycles=2,
                            input_buffer=7, in_flight=13, greedy=True, reserve_on_loss=True,
                            rank_order="sequence")


def rank_orders(cycles):
    order = list(range(PORTS))
    for cycle in range(cycles):
        yield tuple(order)
        swap = ORDER_SWAPS[cycle % len(ORDER_SWAPS)]
        order[swap], order[swap + 1] = order[swap + 1], order[swap]


def round_robin(asking, pointer):
    for step in range(PORTS):
        port = (pointer + step) % PORTS
        if port in asking:
            return port
    return None


class Engine:
    """Hits only. dest[p] is None for an idle lane, "random" for keys spread
    at random over the slices, a slice number, or a list of slices taken in
    turn. lane_ready(port, cycle) stalls result acceptance when it is false.
    The slices in sweep keep one S1 slot in 16 until sweep_end, and S1 takes
    nothing at the (slice, cycle) pairs in lost_slots."""

    def __init__(self, design, dest, seed=1, sweep=(), lane_ready=None,
                 sweep_end=None, lost_slots=()):
        self.design = design
        self.dest = list(dest)
        self.rng = random.Random(seed)
        self.sweep = set(sweep)
        self.sweep_end = sweep_end
        self.lost_slots = set(lost_slots)
        self.lane_ready = lane_ready
        self.cycle = 0
        self.orders = rank_orders(1 << 62)

        # ports
        self.slot_slice = [[None] * design.places for _ in range(PORTS)]
        self.slot_age = [[0] * design.places for _ in range(PORTS)]
        self.slot_accepted = [[0] * design.places for _ in range(PORTS)]
        self.arrivals = 0
        self.sent = [0] * PORTS
        self.ready = [True] * PORTS
        self.in_flight = [0] * PORTS
        self.result_queue = [deque() for _ in range(PORTS)]
        self.result_pointer = [0] * PORTS

        # west end
        self.request_credit = [design.input_buffer] * SLICES
        self.reserved = [None] * SLICES
        self.reserve_pointer = [0] * SLICES
        self.open_reserved = [None] * SLICES     # the reservations that the open bits see
        self.taken_last = set()

        # slices
        self.input_buffer = [deque() for _ in range(SLICES)]
        self.result_credit = [design.result_buffer] * SLICES
        self.credit_owed = [0] * SLICES
        self.receive_buffer = [deque() for _ in range(SLICES)]
        self.due = {}

        # results
        self.returned = [0] * PORTS
        self.first_return = [None] * PORTS
        self.latencies = []
        self.grant_log = []
        self.most_in_flight = 0
        self.accepted_last = [0] * PORTS
        self.most_buffered = 0

    def later(self, cycle, action):
        self.due.setdefault(cycle, []).append(action)

    def next_slice(self, port):
        dest = self.dest[port]
        if dest == "random":
            return self.rng.randrange(SLICES)
        if isinstance(dest, int):
            return dest
        slice_ = dest[self.sent[port] % len(dest)]
        self.sent[port] += 1
        return slice_

    def oldest_first(self, port):
        seen = self.cycle - self.design.entry_lag
        slots = [e for e, s in enumerate(self.slot_slice[port])
                 if s is not None and self.slot_accepted[port][e] < seen]
        return sorted(slots, key=lambda e: self.slot_age[port][e])

    def open_to(self, slice_, port):
        owner = self.open_reserved[slice_]
        credit = self.request_credit[slice_]
        if self.design.credit_spare and slice_ not in self.taken_last:
            credit -= 1
        return credit > 0 and owner in (None, port)

    # DECISION
    def decide_greedy(self, order, active):
        grants = {}
        taken = set()
        for port in order:
            if port not in active:
                continue
            for e in self.oldest_first(port):
                slice_ = self.slot_slice[port][e]
                if slice_ not in taken and self.open_to(slice_, port):
                    grants[port] = e
                    taken.add(slice_)
                    break
        return grants

    def decide_one_pass(self, order, active):
        rank = {port: place for place, port in enumerate(order)}
        best = {}
        for port in active:
            for e in self.oldest_first(port):
                slice_ = self.slot_slice[port][e]
                if self.open_to(slice_, port):
                    if slice_ not in best or rank[port] < rank[best[slice_][0]]:
                        best[slice_] = (port, e)
                    break
        return {port: e for port, e in best.values()}

    def reserve_from_state(self, oldest, order):
        # Only the reserved port can take a reserved slice, and it does when
        # the slice is open to it. A free slice open to the first asking port
        # is expected to go to that port.
        for s in range(SLICES):
            asking = [p for p in order if oldest[p] == s]
            owner = self.reserved[s]
            others = set(asking)
            if owner is not None and owner in asking:
                if not self.open_to(s, owner):
                    continue
                others.discard(owner)
            elif owner is None and asking and self.open_to(s, asking[0]):
                others.discard(asking[0])
            winner = round_robin(others, self.reserve_pointer[s])
            self.reserved[s] = winner
            if winner is not None:
                self.reserve_pointer[s] = (winner + 1) % PORTS

    def reserve(self, oldest, grants):
        # oldest[p]: slice of the oldest request of a port that may dispatch
        taker = {self.slot_slice[p][e]: p for p, e in grants.items()}
        for s in range(SLICES):
            asking = {p for p in range(PORTS) if oldest[p] == s}
            owner = self.reserved[s]
            if self.design.reserve_on_loss:
                if owner is not None and s not in taker and owner in asking:
                    continue
                asking.discard(taker.get(s))
            else:
                if owner is not None:
                    if s in taker or owner not in asking:
                        self.reserved[s] = None
                    continue
                if self.request_credit[s] > 0:
                    continue
            winner = round_robin(asking, self.reserve_pointer[s])
            self.reserved[s] = winner
            if winner is not None:
                self.reserve_pointer[s] = (winner + 1) % PORTS

    # ONE CYCLE
    def step(self):
        design = self.design
        cycle = self.cycle
        for action in self.due.pop(cycle, []):
            action()

        order = next(self.orders)
        if design.rank_order == "rotation":
            order = tuple((cycle + place) % PORTS for place in range(PORTS))
        counted = [self.in_flight[p] + (self.accepted_last[p] if design.limit_lag else 0) for p in range(PORTS)]
        active = [p for p in range(PORTS) if counted[p] < design.in_flight]
        self.accepted_last = [0] * PORTS
        held = [sum(s is not None for s in self.slot_slice[p]) for p in range(PORTS)]
        oldest = [None] * PORTS
        for p in active:
            slots = self.oldest_first(p)
            if slots:
                oldest[p] = self.slot_slice[p][slots[0]]

        if design.greedy:
            grants = self.decide_greedy(order, active)
        else:
            grants = self.decide_one_pass(order, active)
        seen = list(self.reserved)
        if design.reservation == "state":
            self.reserve_from_state(oldest, order)
        else:
            self.reserve(oldest, grants)
        self.open_reserved = seen if design.reservation == "lagged" else list(self.reserved)
        self.taken_last = {self.slot_slice[p][e] for p, e in grants.items()}
        self.grant_log.append(tuple(sorted(grants)))

        for port, e in grants.items():
            slice_ = self.slot_slice[port][e]
            self.request_credit[slice_] -= 1
            assert self.request_credit[slice_] >= 0, "request sent without a credit"
            self.slot_slice[port][e] = None
            self.in_flight[port] += 1
            self.most_in_flight = max(self.most_in_flight, self.in_flight[port])
            usable = cycle + design.bus_cycles + 1
            self.input_buffer[slice_].append((usable, port, self.slot_accepted[port][e]))

        # S1 takes the head of the input buffer when it has a result credit,
        # except in the sweep's slot.
        for s in range(SLICES):
            swept = s in self.sweep and cycle % SWEEP_PERIOD == 0
            if self.sweep_end is not None and cycle >= self.sweep_end:
                swept = False
            swept = swept or (s, cycle) in self.lost_slots
            waiting = self.input_buffer[s]
            if waiting and waiting[0][0] <= cycle and self.result_credit[s] > 0 and not swept:
                _, port, accepted = waiting.popleft()
                self.result_credit[s] -= 1
                self.later(cycle + 3, lambda s=s: self.return_request_credit(s))
                self.receive_buffer[s].append((cycle + 6, port, accepted))
            written = sum(1 for entry in waiting if entry[0] <= cycle + 1)
            assert written <= design.input_buffer, "input buffer overflow"
            self.most_buffered = max(self.most_buffered, written)

        self.deliver_results(cycle)

        for port in range(PORTS):
            queue = self.result_queue[port]
            stalled = self.lane_ready is not None and not self.lane_ready(port, cycle)
            if queue and queue[0][0] < cycle and not stalled:
                _, accepted = queue.popleft()
                self.in_flight[port] -= 1
                self.accepted_last[port] += 1
                self.returned[port] += 1
                self.latencies.append(cycle - accepted)
                if self.first_return[port] is None:
                    self.first_return[port] = cycle

        # Requests are accepted into a place that was free at the start of the
        # cycle, so a place freed by this cycle's grant is not written yet.
        for port in range(PORTS):
            granted = int(port in grants)
            offered = self.ready[port]
            if offered and self.dest[port] is not None:
                free = [e for e, s in enumerate(self.slot_slice[port])
                        if s is None and grants.get(port) != e]
                assert free, "an accepted request has no place"
                e = free[0]
                self.slot_slice[port][e] = self.next_slice(port)
                self.slot_age[port][e] = self.arrivals
                self.slot_accepted[port][e] = cycle
                self.arrivals += 1
            counted = held[port] - granted + (int(offered) if design.ready_counts_offer else 0)
            self.ready[port] = counted < design.ready_limit

        self.cycle += 1

    # RESULTS
    def offers(self, cycle):
        """Slices offering to each port, as {port: [slice, ...]}."""
        offers = {}
        for s in range(SLICES):
            ready = [entry for entry in self.receive_buffer[s] if entry[0] <= cycle]
            if self.design.result_offers == "oldest":
                ready = ready[:1]
            seen = set()
            for _, port, _ in ready:
                if port not in seen:
                    seen.add(port)
                    offers.setdefault(port, []).append(s)
        return offers

    def deliver_results(self, cycle):
        # Each port takes one offer a cycle, round robin over the slices, in
        # a rotating port order, and a slice gives at most slice_takes.
        offers = self.offers(cycle)
        given = [0] * SLICES
        for step in range(PORTS):
            port = (cycle + step) % PORTS
            slices = [s for s in offers.get(port, []) if given[s] < self.design.slice_takes]
            if not slices:
                continue
            pointer = self.result_pointer[port]
            s = min(slices, key=lambda x: (x - pointer) % SLICES)
            buffered = self.receive_buffer[s]
            entry = next(e for e in buffered if e[1] == port)
            buffered.remove(entry)
            given[s] += 1
            self.result_pointer[port] = (s + 1) % SLICES
            self.result_queue[port].append((cycle, entry[2]))
            assert len(self.result_queue[port]) <= self.design.in_flight
            self.credit_owed[s] += 1

        # One result credit a cycle goes back to each slice.
        for s in range(SLICES):
            if self.credit_owed[s]:
                self.credit_owed[s] -= 1
                self.later(cycle + 2, lambda s=s: self.return_result_credit(s))

    def return_request_credit(self, slice_):
        self.request_credit[slice_] += 1

    def return_result_credit(self, slice_):
        self.result_credit[slice_] += 1

    # MEASUREMENT
    def run(self, window=20000, warm_limit=2000):
        """Counts the results returned in window cycles, from the cycle after
        every active port has returned its first one."""
        active = [p for p in range(PORTS) if self.dest[p] is not None]
        while any(self.first_return[p] is None for p in active):
            assert self.cycle < warm_limit, "a port returned nothing"
            self.step()
        start = self.cycle
        before = list(self.returned)
        first_latency = len(self.latencies)
        for _ in range(window):
            self.step()
        counts = [self.returned[p] - before[p] for p in range(PORTS)]
        return Window(start, window, counts, self.latencies[first_latency:],
                      self.grant_log[start:])


@dataclass
class Window:
    start: int
    cycles: int
    per_port: list
    latencies: list
    grant_log: list

    @property
    def rate(self):
        return sum(self.per_port) / self.cycles

    def spread(self, ports):
        counts = [self.per_port[p] for p in ports]
        return max(counts) - min(counts)
