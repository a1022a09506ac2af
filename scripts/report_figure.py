#!/usr/bin/env python3
# ------------------------------------------------------------------
# report_figure.py
# Print named figures of a sign-off report
# ------------------------------------------------------------------

import json
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: report_figure.py REPORT.json FIGURE...", file=sys.stderr)
        return 2
    path = sys.argv[1]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"report_figure: cannot read {path}: {error}", file=sys.stderr)
        return 1

    figures = report.get("figures")
    if not isinstance(figures, dict):
        print(f"report_figure: {path} has no figures", file=sys.stderr)
        return 1

    missing = 0
    print(f"{path}: {report.get('verdict', 'no verdict')}")
    for name in sys.argv[2:]:
        if name not in figures or figures[name] is None:
            print(f"  {name:<24} missing")
            missing += 1
        else:
            print(f"  {name:<24} {figures[name]}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
