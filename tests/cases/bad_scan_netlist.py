#!/usr/bin/env python3
# ------------------------------------------------------------------
# bad_scan_netlist.py
# Stitched netlist copy with one broken chain link
# ------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z0-9_]+)\s+(?P<name>\\\S+|[A-Za-z_]\w*)\s*\((?P<pins>[^;]*)\);",
                      re.M)


def connection(pins, pin):
    match = re.search(r"\.%s\s*\(\s*([^()]*?)\s*\)" % pin, pins)
    if match is None:
        raise SystemExit(f"no .{pin} connection")
    return match


def main():
    parser = argparse.ArgumentParser(description="Break one scan link in a copy of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("fault", choices=["moved-si", "flop-se", "gate-se"],
                        help="moved-si: one SI pin moved to another flop's SI net; "
                             "flop-se: one flop's SE tied low; "
                             "gate-se: one clock gate's SE tied low")
    args = parser.parse_args()

    with open(args.netlist, encoding="utf-8") as handle:
        text = handle.read()
    flops = [match for match in INSTANCE.finditer(text) if match["master"].startswith("SDFH")]
    gates = [match for match in INSTANCE.finditer(text) if match["master"].startswith("ICG")]
    if len(flops) < 2 or not gates:
        print(f"bad_scan_netlist: {len(flops)} scan flops and {len(gates)} clock gates in {args.netlist}")
        return 1

    # Instances from the middle of the file, so that the link is inside a
    # chain and not at its ends
    if args.fault == "moved-si":
        victim = flops[len(flops) // 3]
        donor = flops[2 * len(flops) // 3]
        pin = "SI"
        new_net = connection(donor["pins"], "SI").group(1)
    elif args.fault == "flop-se":
        victim = flops[len(flops) // 2]
        pin = "SE"
        new_net = "1'b0"
    else:
        victim = gates[len(gates) // 2]
        pin = "SE"
        new_net = "1'b0"

    old = connection(victim["pins"], pin)
    if old.group(1) == new_net:
        print(f"bad_scan_netlist: {victim['name']} already has {pin} on {new_net}")
        return 1
    start = victim.start("pins") + old.start(1)
    end = victim.start("pins") + old.end(1)
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write(text[:start] + new_net + text[end:])
    print(f"bad_scan_netlist: {args.fault}: {victim['name']} ({victim['master']}) "
          f".{pin} moved from {old.group(1)} to {new_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
