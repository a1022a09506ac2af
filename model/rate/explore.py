# ------------------------------------------------------------------
# explore.py
# Grid over weighted sort keys with next-packet look-ahead
# ------------------------------------------------------------------

import itertools
import sys

import model


def weighted(slot_weight, moved_weight, leaving_weight):
    def rule(lane, queues, last, upcoming=None):
        def key(row):
            queue = queues[row]
            prior = last.get(queue)
            leaving = 1 if upcoming is not None and upcoming.get(queue, lane) != lane else 0
            if prior is None:
                return model.NONE
            moved = 0 if prior[0] == lane else 1
            return slot_weight * prior[1] + moved_weight * moved + leaving_weight * leaving
        return sorted(range(len(queues)), key=key)
    return rule


cases = {
    6: [list(order) for order in itertools.permutations(range(6))],
    9: model.random_orders(9, 100, 2),
    12: model.random_orders(12, 100, 2),
}

results = []
for slot_weight, moved_weight, leaving_weight in itertools.product((1, 2, 3), (-1, 0, 1, 2), (-2, -1, 0, 1, 2)):
    rule = weighted(slot_weight, moved_weight, leaving_weight)
    shares = []
    for n in (6, 9, 12):
        rates = [model.rate(n, model.keep(n), order, rule, packets=100, warm=20) for order in cases[n]]
        shares.append(sum(rate >= 2.9995 for rate in rates) / len(rates))
    results.append((shares, (slot_weight, moved_weight, leaving_weight)))
    print(slot_weight, moved_weight, leaving_weight, ' '.join('%.3f' % share for share in shares))
    sys.stdout.flush()
