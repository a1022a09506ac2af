# ------------------------------------------------------------------
# lookahead.py
# Center search over one packet's row orders with a look-ahead
# ------------------------------------------------------------------

import itertools

import model

LANES = model.LANES


def place(share, orders, lane_time, last):
    lane_time = list(lane_time)
    placed = model.place(share, orders, lane_time, last)
    merged = dict(last)
    merged.update(placed)
    return lane_time, merged


def greedy(share, last, rule):
    return [rule(lane, share[lane], last) for lane in range(LANES)]


# Each candidate order of this packet is scored by the lane times after
# the next packet, which is ordered by the follower rule.
def rate(n, queues_a, queues_b, follower=model.by_estimate, depth=1,
         packets=model.PACKETS, warm=model.WARM, trace=None):
    shares = (model.lane_queues(queues_a), model.lane_queues(queues_b))
    rows = n // LANES
    choices = list(itertools.product(itertools.permutations(range(rows)), repeat=LANES))
    lane_time = [model.NONE] * LANES
    last = {}
    start = None

    for packet in range(packets):
        share = shares[packet % 2]
        best = None
        for orders in choices:
            times, state = place(share, orders, lane_time, last)
            for ahead in range(1, depth + 1):
                following = shares[(packet + ahead) % 2]
                times, state = place(following, greedy(following, state, follower), times, state)
            score = (max(times), sum(times))
            if best is None or score < best[0]:
                best = (score, orders)
        lane_time, last = place(share, best[1], lane_time, last)
        if trace is not None:
            trace.append([list(order) for order in best[1]])
        if packet == warm:
            start = max(lane_time)

    copies = n * (packets - warm - 1)
    return copies / (max(lane_time) - start)
