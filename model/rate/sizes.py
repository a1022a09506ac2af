# ------------------------------------------------------------------
# sizes.py
# Named orders at every group size in the cycle model
# ------------------------------------------------------------------

import cycle
import model

SIZES = (6, 9, 12, 15)


def main():
    print("%-28s %4s  %-20s %7s %7s %7s" % ("order of B", "n", "rule", "ideal", "fetch", "slots4"))
    for n in SIZES:
        keep = model.keep(n)
        depth = max(3, n // model.LANES)
        for name, make in model.NAMED:
            if name.startswith("staircase") and n not in model.STAIRCASE:
                continue
            order = make(n)
            for rule_name, rule in model.RULES:
                orders = cycle.rule_orders(n, keep, order, rule)
                ideal = cycle.simulate(n, keep, order, orders)[0]
                fetch = cycle.simulate(n, keep, order, orders, gather=True, depth=depth)[0]
                slots = cycle.simulate(n, keep, order, orders, gather=True, depth=depth, slots=4)[0]
                print("%-28s %4d  %-20s %7.3f %7.3f %7.3f" % (name, n, rule_name, ideal, fetch, slots))


if __name__ == "__main__":
    main()
