# ------------------------------------------------------------------
# fixed_order.py
# Hand-over timing with fixed row orders
# ------------------------------------------------------------------

import itertools

LANES = 3


def rate(n, queues_a, queues_b, orders, gap=2, packets=200):
    """Copies a cycle of alternating groups A and B, each lane taking its
    rows in the order given for the packet's parity."""
    lane_end = [-10**9] * LANES
    last_copy = {}
    total = 0
    start = None
    for packet in range(packets):
        queues = queues_a if packet % 2 == 0 else queues_b
        for row in range(n // LANES):
            for lane in range(LANES):
                queue = queues[orders[packet % 2][lane][row] * LANES + lane]
                end = lane_end[lane] + 1
                if queue in last_copy:
                    other, other_end = last_copy[queue]
                    end = max(end, other_end + (1 if other == lane else gap))
                lane_end[lane] = end
                last_copy[queue] = (lane, end)
        if packet == 40:
            start = max(lane_end)
        if packet > 40:
            total += n
    return total / (max(lane_end) - start)


# Oracle over every row order of each lane
if __name__ == "__main__":
    for n in (6, 9):
        group_a = list(range(n))
        group_b = [(k + 1) % n for k in range(n)]
        rows = n // LANES
        orders = list(itertools.permutations(range(rows)))
        best, choice = 0.0, None
        for order_a in itertools.product(orders, repeat=LANES):
            for order_b in itertools.product(orders, repeat=LANES):
                figure = rate(n, group_a, group_b, (order_a, order_b))
                if figure > best:
                    best, choice = figure, (order_a, order_b)
        print(n, "best with a row order for each lane: %.3f" % best, choice)
