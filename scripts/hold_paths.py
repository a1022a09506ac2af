#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_paths.py
# Table of the sample hold paths of clock_report.tcl
# ------------------------------------------------------------------
"""usage: scripts/hold_paths.py CORNER.hold_paths.rpt

Reads the hold paths that scripts/clock_report.tcl reports through sample
hold buffers (report_checks -format full_clock_expanded), and prints one
line a path: its class, the launch and capture clock arrivals, the hold
requirement, the hold buffers on the path and their delay, the slack, and
the slack that the path would have without those buffers. Times in ps.
Exits 1 when the report has no path or a path lacks one of its lines.
"""

import re
import sys

ROW = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])?\s*(\S+)")
END = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|"
                 r"library hold time|output external delay|input external delay)")


def fail(message):
    print(f"hold_paths: {message}", file=sys.stderr)
    sys.exit(1)


def short(name):
    return re.sub(r"\$_\w+$", "", name)


def parse(text):
    paths = []
    sample = None
    for block in re.split(r"^### ", text, flags=re.M):
        head = block.splitlines()[0] if block else ""
        match = re.match(r"sample (.+): (\S+)", head)
        if not match:
            continue
        sample = {"class": match.group(1), "buffer": match.group(2)}
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if not (start and end and slack):
            fail(f"sample {sample['buffer']} has no complete path")
        sample["start"] = short(start.group(1))
        sample["end"] = short(end.group(1))
        sample["slack"] = float(slack.group(1))
        launch_part, _, capture_part = block.partition("data arrival time")
        # Launch clock: the last clock-pin line before the data leaves
        launch = None
        holds = []
        for line in launch_part.splitlines():
            row = ROW.match(line)
            ext = END.match(line)
            if ext and ext.group(3) == "input external delay":
                sample["launch_kind"] = "reference"
                continue
            if not row:
                continue
            delay, time, _, name = row.groups()
            if name.endswith(("/CLK", "/clk")):
                launch = float(time)
            if re.match(r"hold\d+/", name):
                holds.append(float(delay))
        if "launch_kind" in sample:
            # The external delay starts at the reference register's clock pin.
            ref = [float(ROW.match(l).group(2)) for l in launch_part.splitlines()
                   if ROW.match(l) and ROW.match(l).group(4).endswith(("/CLK", "/clk"))]
            launch = ref[-1] if ref else None
        else:
            sample["launch_kind"] = "register"
        sample["launch"] = launch
        sample["holds"] = holds
        arrival = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", block, re.M)
        sample["arrival"] = float(arrival.group(1)) if arrival else None
        capture = None
        extras = {}
        for line in capture_part.splitlines():
            row = ROW.match(line)
            ext = END.match(line)
            if ext:
                extras[ext.group(3)] = float(ext.group(1))
                continue
            if row and row.group(4).endswith(("/CLK", "/clk")):
                capture = float(row.group(2))
        required = re.search(r"^\s*(-?\d+\.\d+)\s+data required time", capture_part, re.M)
        sample["capture"] = capture
        sample["required"] = float(required.group(1)) if required else None
        sample["uncertainty"] = extras.get("clock uncertainty")
        sample["crpr"] = extras.get("clock reconvergence pessimism", 0.0)
        sample["lib_hold"] = extras.get("library hold time", 0.0)
        for key in ("launch", "capture", "required", "arrival", "uncertainty"):
            if sample[key] is None:
                fail(f"sample {sample['buffer']} has no {key}")
        paths.append(sample)
    if not paths:
        fail("no sample path found")
    return paths


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip().splitlines()[0])
    paths = parse(open(sys.argv[1]).read())
    print(f"{'class':<12} {'launch':>7} {'capture':>7} {'unc':>4} {'crpr':>6} {'lib':>5} {'need':>7} "
          f"{'bufs':>4} {'buf_ps':>6} {'slack':>6} {'w/o':>6}  path")
    for p in paths:
        total = sum(p["holds"])
        print(f"{p['class']:<12} {p['launch']:7.1f} {p['capture']:7.1f} {p['uncertainty']:4.1f} "
              f"{p['crpr']:6.1f} {p['lib_hold']:5.1f} {p['required']:7.1f} {len(p['holds']):4d} "
              f"{total:6.1f} {p['slack']:6.1f} {p['slack'] - total:6.1f}  {p['start']} -> {p['end']}")


if __name__ == "__main__":
    main()
