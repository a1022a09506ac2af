# ------------------------------------------------------------------
# check.py
# Models against fixed_order.py and the RTL's measured rates
# ------------------------------------------------------------------

import random
import sys

import cycle
import model
import fixed_order

# Measured in-order rates of the specification's section 5 table and the
# front-of-two, front-of-three and four-slot rates of the rate record, all RTL runs
RTL = {
    "k, no queue moves":         (3.000, 3.000, 3.000),
    "next lane in the same row": (3.000, 3.000, 3.000),
    "(k + 1) mod N":             (2.000, 2.571, 3.000),
    "staircase":                 (2.672, 3.000, 3.000),
    "N - 1 - k, reverse":        (2.000, 2.250, 2.400),
}
RECORD = [
    ("(k + 1) mod N", 6, {"front": 2}, 2.000),
    ("(k + 1) mod N", 9, {"front": 2}, 2.571),
    ("(k + 1) mod N", 12, {"front": 2}, 2.824),
    ("(k + 1) mod N", 6, {"front": 3}, 2.000),
    ("(k + 1) mod N", 9, {"front": 3}, 2.571),
    ("(k + 1) mod N", 12, {"front": 3}, 3.000),
    ("staircase", 6, {"slots": 4}, 3.000),
]
TOLERANCE = 0.0035

if "--bad" in sys.argv:
    RTL["staircase"] = (3.000, 3.000, 3.000)

failures = 0

# Fixed orders against fixed_order.py
draw = random.Random(7)
for n in (6, 9, 12):
    rows = n // model.LANES
    for _ in range(30):
        order = list(range(n))
        draw.shuffle(order)
        fixed = tuple(tuple(tuple(draw.sample(range(rows), rows)) for _ in range(model.LANES)) for _ in range(2))
        ours = model.rate(n, model.keep(n), order, fixed)
        theirs = fixed_order.rate(n, model.keep(n), order, fixed)
        if abs(ours - theirs) > 1e-9:
            failures += 1
            print("FAIL model %d %s: %.4f against %.4f" % (n, order, ours, theirs))
print("model.py against fixed_order.py: 90 fixed-order cases run")

# Cycle model against the RTL
makers = dict(model.NAMED)
for name, expected in RTL.items():
    for n, figure in zip((6, 9, 12), expected):
        keep = model.keep(n)
        orders = cycle.rule_orders(n, keep, makers[name](n), model.in_order)
        rate = cycle.simulate(n, keep, makers[name](n), orders)[0]
        verdict = "ok" if abs(rate - figure) <= TOLERANCE else "FAIL"
        failures += verdict == "FAIL"
        print("%-4s %-26s %2d  cycle %.3f  RTL %.3f" % (verdict, name, n, rate, figure))

for name, n, options, figure in RECORD:
    keep = model.keep(n)
    orders = cycle.rule_orders(n, keep, makers[name](n), model.in_order)
    rate = cycle.simulate(n, keep, makers[name](n), orders, **options)[0]
    verdict = "ok" if abs(rate - figure) <= TOLERANCE else "FAIL"
    failures += verdict == "FAIL"
    print("%-4s %-26s %2d  %-12s cycle %.3f  RTL %.3f" % (verdict, name, n, options, rate, figure))

print("failures: %d" % failures)
sys.exit(1 if failures else 0)
