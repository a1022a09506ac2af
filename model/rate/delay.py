# ------------------------------------------------------------------
# delay.py
# Cost of sort register stages and of shallow entry buffers
# ------------------------------------------------------------------

import cycle
import model

for name, make in model.NAMED:
    for n in (6, 9, 12):
        keep = model.keep(n)
        orders = cycle.rule_orders(n, keep, make(n), model.by_row)
        depth = max(3, n // model.LANES)
        slots = 4 if n == 6 else 3
        rates = [cycle.simulate(n, keep, make(n), orders, gather=True, depth=depth, slots=slots,
                                sort_delay=delay)[0] for delay in (0, 1, 2)]
        print("%-28s %2d  slots %d  delay 0, 1, 2: %s" % (name, n, slots, ", ".join("%.3f" % rate for rate in rates)))

keep = model.keep(12)
orders = cycle.rule_orders(12, keep, model.rotate(12), model.by_row)
try:
    cycle.simulate(12, keep, model.rotate(12), orders, gather=True, depth=3, limit=5000)
    print("depth 3 at N = 12: finished")
except RuntimeError as error:
    print("depth 3 at N = 12:", error)
