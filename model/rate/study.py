# ------------------------------------------------------------------
# study.py
# Rates of row-order rules in both models, named and random orders
# ------------------------------------------------------------------

import itertools
import json
import statistics
import sys

import cycle
import lookahead
import model

FULL = 2.9995
SIZES = (6, 9, 12)
RANDOM_COUNT = 300
SEED = 1


# ------------------------------------------------------------------
# Oracles over fixed per-lane row orders of A and B
# ------------------------------------------------------------------

def oracle(n, queues_a, queues_b):
    rows = n // model.LANES
    perms = list(itertools.permutations(range(rows)))
    best = 0.0
    for orders_a in itertools.product(perms, repeat=model.LANES):
        for orders_b in itertools.product(perms, repeat=model.LANES):
            value = model.rate(n, queues_a, queues_b, (orders_a, orders_b), packets=80, warm=20)
            if value > best:
                best = value
                argument = (orders_a, orders_b)
            if best >= FULL:
                return 3.0
    return model.rate(n, queues_a, queues_b, argument)


def cycle_oracle(n, queues_a, queues_b, **options):
    rows = n // model.LANES
    perms = list(itertools.permutations(range(rows)))
    best = 0.0
    for orders_a in itertools.product(perms, repeat=model.LANES):
        for orders_b in itertools.product(perms, repeat=model.LANES):
            orders = [orders_a if packet % 2 == 0 else orders_b for packet in range(300)]
            best = max(best, cycle.simulate(n, queues_a, queues_b, orders, **options)[0])
            if best >= FULL:
                return best
    return best


# ------------------------------------------------------------------
# One order of B
# ------------------------------------------------------------------
# Cycle-model settings: ideal has every row known at no cost, fetch reads
# all of a lane's rows before its first issue with buffers of max(3, r)
# rows, early lets row 0 go ahead when it surely sorts first, and slots4
# adds a fourth header slot to fetch.

def settings(n):
    depth = max(3, n // model.LANES)
    return {
        "ideal": {},
        "fetch": {"gather": True, "depth": depth},
        "early": {"gather": "early", "depth": depth},
        "slots4": {"gather": True, "depth": depth, "slots": 4},
    }


def evaluate(n, order):
    keep = model.keep(n)
    row = {"order": order}
    for name, rule in model.RULES:
        orders = cycle.rule_orders(n, keep, order, rule)
        row[name] = {"model": model.rate(n, keep, order, rule)}
        chosen = settings(n) if name == "row" else {"ideal": {}}
        for label, options in chosen.items():
            row[name][label] = cycle.simulate(n, keep, order, orders, **options)[0]
        row[name]["front"] = cycle.simulate(n, keep, order, orders)[1]
    if n == 6:
        orders = cycle.search_orders(n, keep, order)
        row["search"] = {"model": lookahead.rate(n, keep, order),
                         "ideal": cycle.simulate(n, keep, order, orders)[0],
                         "fetch": cycle.simulate(n, keep, order, orders, gather="ahead", depth=4)[0],
                         "large": cycle.simulate(n, keep, order, orders, gather="ahead", depth=4,
                                                 slots=5, places=5)[0]}
    best = max(row[name]["model"] for name, _ in model.RULES)
    if best >= FULL:
        row["oracle"] = 3.0
    elif n < 12:
        row["oracle"] = oracle(n, keep, order)
    else:
        row["oracle"] = None
    return row


def main():
    results = {"named": {}, "random": {}}

    for name, make in model.NAMED:
        for n in SIZES:
            row = evaluate(n, make(n))
            if n == 6:
                row["cycle oracle"] = cycle_oracle(n, model.keep(n), make(n))
            results["named"]["%s/%d" % (name, n)] = row
            print(name, n, row)
            sys.stdout.flush()

    for n in SIZES:
        if n == 6:
            orders = [list(order) for order in itertools.permutations(range(n))]
        else:
            orders = model.random_orders(n, RANDOM_COUNT, SEED)
        results["random"][str(n)] = [evaluate(n, order) for order in orders]
        print("random", n, "done")
        sys.stdout.flush()

    with open(sys.argv[1] if len(sys.argv) > 1 else "study.json", "w") as handle:
        json.dump(results, handle)


if __name__ == "__main__":
    main()
