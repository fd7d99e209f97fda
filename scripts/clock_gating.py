#!/usr/bin/env python3
"""Share of flip-flops clocked through an integrated clock gate."""

import argparse
import collections
import re
import sys

import netlist_graph

LIMIT_PERCENT = 95.0
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")


def group_of(name, depth):
    parts = [part for part in re.split(r"[./]", name.lstrip("\\")) if part]
    if len(parts) < 2:
        return "(top level)"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def clock_source(bit, driven, connections):
    """Follow a clock net back through buffers and inverters to its source."""
    seen = set()
    while bit in driven and bit not in seen:
        seen.add(bit)
        name, cell_type, pin = driven[bit]
        if name == "port":
            return "port " + cell_type
        if GATE.match(cell_type):
            return "gate"
        if not CLOCK_BUFFER.match(cell_type):
            return f"{cell_type} {name}"
        inputs = [bits for input_pin, bits in connections[name].items() if input_pin != pin]
        if len(inputs) != 1 or len(inputs[0]) != 1:
            return f"{cell_type} {name}"
        bit = inputs[0][0]
    return "undriven"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[],
                        help="Liberty or Verilog view of a level counted apart")
    parser.add_argument("--depth", type=int, default=2, help="name levels in the ungated summary")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        module = netlist_graph.read(arguments.netlists, arguments.top, arguments.blackbox)
    except netlist_graph.NetlistError as error:
        netlist_graph.fail(f"CLOCK GATING FAIL: {error}")

    connections = {name: cell["connections"] for name, cell in module["cells"].items()}
    driven = netlist_graph.drivers(module)

    total = 0
    ungated = collections.Counter()
    sources = collections.Counter()
    for name, cell in module["cells"].items():
        if not FLOP.match(cell["type"]):
            continue
        clock = cell["connections"].get("CLK")
        if clock is None or len(clock) != 1:
            netlist_graph.fail(f"CLOCK GATING FAIL: flop {name} ({cell['type']}) has no CLK pin")
        total += 1
        source = clock_source(clock[0], driven, connections)
        if source != "gate":
            ungated[group_of(name, arguments.depth)] += 1
            sources[source] += 1

    if total == 0:
        netlist_graph.fail(f"CLOCK GATING FAIL: no flip-flop in {arguments.top}")

    gated = total - sum(ungated.values())
    percent = 100.0 * gated / total
    print(f"{arguments.top}: {total} flops, {gated} behind a clock gate ({percent:.2f}%), "
          f"{total - gated} ungated")
    if ungated:
        print("ungated flops by name:")
        for group, count in ungated.most_common():
            print(f"  {count:6d}  {group}")
        print("their clock sources:")
        for source, count in sources.most_common(20):
            print(f"  {count:6d}  {source}")
    if percent < LIMIT_PERCENT:
        print(f"CLOCK GATING FAIL: {percent:.2f}% gated, at least {LIMIT_PERCENT:.0f}% needed")
        sys.exit(1)
    print(f"CLOCK GATING PASS: {percent:.2f}% gated")


if __name__ == "__main__":
    main()
