# ------------------------------------------------------------------
# tables.py
# Report tables from study.json
# ------------------------------------------------------------------

import json
import statistics
import sys

import model

FULL = 2.9995

with open(sys.argv[1] if len(sys.argv) > 1 else "study.json") as handle:
    results = json.load(handle)


def cell(value):
    return "  -  " if value is None else "%.3f" % value


# ------------------------------------------------------------------
# Named orders
# ------------------------------------------------------------------

print("Named orders: in order (model, cycle), row rule (model, ideal, fetch, early, slots4), "
      "other rules (model, ideal), search (model, ideal, fetch, large), oracle")
for name, _ in model.NAMED:
    for n in (6, 9, 12):
        row = results["named"]["%s/%d" % (name, n)]
        parts = [cell(row["in order"]["model"]), cell(row["in order"]["ideal"])]
        parts += [cell(row["row"][key]) for key in ("model", "ideal", "fetch", "early", "slots4")]
        others = [row[rule][key] for rule, _ in model.RULES[2:] for key in ("model", "ideal")]
        parts.append("min %.3f" % min(others))
        if "search" in row:
            parts += [cell(row["search"][key]) for key in ("model", "ideal", "fetch", "large")]
        parts.append(cell(row["oracle"]))
        if "cycle oracle" in row:
            parts.append("cycle oracle %.3f" % row["cycle oracle"])
        print("%-28s %2d  %s  front %d/%d" % (name, n, "  ".join(parts),
                                              row["in order"]["front"], row["row"]["front"]))


# ------------------------------------------------------------------
# Random orders
# ------------------------------------------------------------------

def summary(values):
    values = [value for value in values if value is not None]
    if not values:
        return "not run"
    share = sum(value >= FULL for value in values) / len(values)
    return "min %.3f mean %.3f full %5.1f%%" % (min(values), statistics.mean(values), 100 * share)


print()
for n in ("6", "9", "12"):
    rows = results["random"][n]
    print("N = %s, %d orders of B" % (n, len(rows)))
    for rule, _ in model.RULES:
        for key in ("model", "ideal", "fetch", "early", "slots4"):
            if key in rows[0][rule]:
                print("  %-16s %-7s %s" % (rule, key, summary([row[rule][key] for row in rows])))
        print("  %-16s %-7s %d" % (rule, "front", max(row[rule]["front"] for row in rows)))
    if "search" in rows[0]:
        for key in ("model", "ideal", "fetch", "large"):
            print("  %-16s %-7s %s" % ("search", key, summary([row["search"][key] for row in rows])))
    print("  %-16s %-7s %s" % ("oracle", "model", summary([row["oracle"] for row in rows])))
