#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a flat gate netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w+_ASAP7_75t_\w+$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------

def net_reference(tokens, start):
    """Net name at tokens[start], with its bit select; returns (name, next)."""
    token = tokens[start]
    if token == "{":
        raise NetlistError("concatenation on a traced pin")
    if "'" in token:
        return "const:" + token, start + 1
    name = token[1:] if token.startswith("\\") else token
    if tokens[start + 1:start + 2] == ["["] and tokens[start + 3:start + 4] == ["]"]:
        return f"{name}[{tokens[start + 2]}]", start + 4
    return name, start + 1


class Netlist:
    def __init__(self, path):
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = COMMENT.sub(" ", handle.read())
        self.parent = {}
        self.cells = {}
        self.modules = []
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement)
                statement = []
            elif token == "endmodule":
                statement = []
            else:
                statement.append(token)
        if len(self.modules) != 1:
            raise NetlistError(f"expected one flat module, found {len(self.modules)}")

        # Loads of each net, after the assigns are merged
        self.loads = {}
        for name, (_, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if pin not in ("QN", "Y"):
                    self.loads.setdefault(net, []).append((name, pin))

    def statement(self, tokens):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            self.modules.append(tokens[1])
        elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            return
        elif head == "assign":
            left, index = net_reference(tokens, 1)
            if tokens[index] != "=":
                raise NetlistError(f"assign to {left} not understood")
            right, _ = net_reference(tokens, index + 1)
            self.union(left, right)
        else:
            self.instance(tokens)

    def instance(self, tokens):
        master = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        if tokens[2] != "(":
            raise NetlistError(f"instance {name} of {master} not understood")
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise NetlistError(f"instance {name}: connection by order is not read")
            pin = tokens[index + 1]
            index += 3
            if tokens[index] == ")":
                index += 1
                continue
            if self.traced(master, pin):
                pins[pin], index = net_reference(tokens, index)
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                index += 1
        self.cells[name] = (master, pins)

    @staticmethod
    def traced(master, pin):
        if SCAN_FLOP.match(master):
            return pin in ("SI", "QN")
        if BUFFER.match(master) or INVERTER.match(master):
            return pin in ("A", "Y")
        return False

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Port names win, so the chain ends are found by name.
            if re.match(r"^scan_(in|out)\[\d+\]$", second):
                first, second = second, first
            self.parent[second] = first


# ------------------------------------------------------------------
# Chain tracing
# ------------------------------------------------------------------

def next_stage(netlist, net, ports):
    """Scan inputs and scan ports reached from net through buffers and inverters."""
    reached = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        net, inverted, cells = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            reached.append(("port", net, inverted, cells))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", name, inverted, cells))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = pins.get("Y")
                if output is not None:
                    frontier.append((output, inverted ^ bool(INVERTER.match(master)), cells + 1))
    return reached


def trace(netlist, chain, ports):
    start = netlist.find(f"scan_in[{chain}]")
    end = netlist.find(f"scan_out[{chain}]")
    net = start
    flops = []
    inversions = 0
    buffers = 0
    on_chain = set()
    while True:
        reached = next_stage(netlist, net, ports - {start})
        if not reached:
            raise NetlistError(f"chain {chain} stops after {len(flops)} flops at net {net}")
        if len(reached) > 1:
            names = ", ".join(item[1] for item in reached[:4])
            raise NetlistError(f"chain {chain} forks after {len(flops)} flops at net {net}: {names}")
        kind, name, inverted, cells = reached[0]
        inversions += inverted
        buffers += cells
        if kind == "port":
            if name != end:
                raise NetlistError(f"chain {chain} ends on {name}")
            return flops, inversions, buffers
        if name in on_chain:
            raise NetlistError(f"chain {chain} loops at {name}")
        on_chain.add(name)
        flops.append(name)
        net = netlist.cells[name][1].get("QN")
        if net is None:
            raise NetlistError(f"chain {chain}: {name} has no QN net")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=32)
    parser.add_argument("--lengths", default="1131,1132",
                        help="allowed chain lengths, comma separated")
    parser.add_argument("--out", help="chain table for the shift bench")
    args = parser.parse_args()
    allowed = {int(value) for value in args.lengths.split(",")}

    try:
        netlist = Netlist(args.netlist)
    except (OSError, NetlistError, IndexError) as error:
        print(f"FAIL  netlist {args.netlist}: {error}")
        return 1
    scan_flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    ports = {netlist.find(f"scan_out[{chain}]") for chain in range(args.chains)}
    ports |= {netlist.find(f"scan_in[{chain}]") for chain in range(args.chains)}

    # ------------------------------------------------------------------
    # Each chain from scan_in to scan_out
    # ------------------------------------------------------------------

    failures = 0
    table = []
    covered = set()
    for chain in range(args.chains):
        try:
            flops, inversions, buffers = trace(netlist, chain, ports)
        except NetlistError as error:
            print(f"FAIL  {error}")
            failures += 1
            continue
        length = len(flops)
        invert = (length + inversions) % 2
        if length not in allowed:
            failures += 1
        covered.update(flops)
        print(f"{'PASS' if length in allowed else 'FAIL'}  chain {chain:2d}  {length:5d} flops"
              f"  {buffers:4d} buffers and inverters  {'inverting' if invert else 'true'}")
        table.append((chain, length, invert))

    # ------------------------------------------------------------------
    # Balance and cover
    # ------------------------------------------------------------------

    lengths = [length for _, length, _ in table]
    if lengths and max(lengths) - min(lengths) > 1:
        print(f"FAIL  lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
        failures += 1
    missing = scan_flops - covered
    if missing:
        print(f"FAIL  {len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
        failures += 1
    if not scan_flops:
        print("FAIL  no scan flop in the netlist")
        failures += 1

    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            for chain, length, invert in table:
                handle.write(f"{chain} {length} {invert}\n")

    span = f"{min(lengths)} to {max(lengths)}" if lengths else "no"
    print(f"{'PASS' if failures == 0 else 'FAIL'}  {len(table)} of {args.chains} chains traced,"
          f" {span} flops, {len(covered)} of {len(scan_flops)} scan flops")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
