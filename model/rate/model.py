# ------------------------------------------------------------------
# model.py
# Hand-over timing model with online row-order rules
# ------------------------------------------------------------------

import random

LANES = 3
WARM = 40
PACKETS = 200
NONE = -10**9


# ------------------------------------------------------------------
# Orders of group B
# ------------------------------------------------------------------

def keep(n):
    return list(range(n))


def rotate(n):
    return [(k + 1) % n for k in range(n)]


def reverse(n):
    return [n - 1 - k for k in range(n)]


STAIRCASE = {
    6:  [0, 3, 4, 1, 2, 5],
    9:  [0, 6, 7, 3, 4, 5, 1, 2, 8],
    12: [0, 9, 10, 3, 4, 5, 6, 7, 8, 1, 2, 11],
}


def staircase(n):
    return list(STAIRCASE[n])


def same_row(n):
    return [3 * (k // 3) + (k + 1) % 3 for k in range(n)]


NAMED = [
    ("k, no queue moves", keep),
    ("next lane in the same row", same_row),
    ("(k + 1) mod N", rotate),
    ("staircase", staircase),
    ("N - 1 - k, reverse", reverse),
]


def random_orders(n, count, seed):
    draw = random.Random(seed * 1000 + n)
    result = []
    for _ in range(count):
        order = list(range(n))
        draw.shuffle(order)
        result.append(order)
    return result


# ------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------
# A rule gets, for one lane, the queues of its rows in row order, the lane
# number and the per-queue record of the last copy (lane, slot, estimate),
# and returns the rows in issue order. Python's sort is stable, so ties
# keep row order.

def in_order(lane, queues, last, upcoming=None):
    return list(range(len(queues)))


def by_row(lane, queues, last, upcoming=None):
    def key(row):
        prior = last.get(queues[row])
        if prior is None:
            return (NONE, 0)
        return (prior[1], 0 if prior[0] == lane else 1)
    return sorted(range(len(queues)), key=key)


def by_ready(lane, queues, last, upcoming=None):
    def key(row):
        prior = last.get(queues[row])
        if prior is None:
            return NONE
        return prior[1] + (0 if prior[0] == lane else 1)
    return sorted(range(len(queues)), key=key)


def same_first(lane, queues, last, upcoming=None):
    def key(row):
        prior = last.get(queues[row])
        if prior is None:
            return (0, NONE)
        return (0 if prior[0] == lane else 1, prior[1])
    return sorted(range(len(queues)), key=key)


def by_estimate(lane, queues, last, upcoming=None):
    def key(row):
        prior = last.get(queues[row])
        if prior is None:
            return NONE
        return prior[2] + (1 if prior[0] == lane else 2)
    return sorted(range(len(queues)), key=key)


RULES = [
    ("in order", in_order),
    ("row", by_row),
    ("row + hand-over", by_ready),
    ("same lane first", same_first),
    ("estimate", by_estimate),
]


# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------
# A lane hands off one copy a cycle in its issue order. A copy starts one
# cycle after the previous copy of its queue on the same lane, two after
# one on another lane. The estimate of a copy is its model cycle, which
# the center can compute from its own issue decisions.

def lane_queues(queues):
    rows = len(queues) // LANES
    return [[queues[row * LANES + lane] for row in range(rows)] for lane in range(LANES)]


def place(share, orders, lane_time, last, gap=2):
    """Issue cycle of each copy of one packet, as (lane, slot, cycle) by
    queue; lane_time moves on in place."""
    placed = {}
    for lane in range(LANES):
        for slot, row in enumerate(orders[lane]):
            queue = share[lane][row]
            time = lane_time[lane] + 1
            prior = last.get(queue)
            if prior is not None:
                time = max(time, prior[2] + (1 if prior[0] == lane else gap))
            lane_time[lane] = time
            placed[queue] = (lane, slot, time)
    return placed


def rate(n, queues_a, queues_b, rule, gap=2, packets=PACKETS, warm=WARM, trace=None):
    shares = (lane_queues(queues_a), lane_queues(queues_b))
    lane_time = [NONE] * LANES
    last = {}
    start = None

    for packet in range(packets):
        share = shares[packet % 2]
        upcoming = {queue: lane for lane, row in enumerate(shares[(packet + 1) % 2]) for queue in row}
        orders = [rule(lane, share[lane], last, upcoming) if callable(rule) else rule[packet % 2][lane]
                  for lane in range(LANES)]
        last.update(place(share, orders, lane_time, last, gap))
        if trace is not None:
            trace.append([list(order) for order in orders])
        if packet == warm:
            start = max(lane_time)

    copies = n * (packets - warm - 1)
    return copies / (max(lane_time) - start)
