#!/usr/bin/env python3
"""Memory BIST through the IJTAG network on gate-level netlists, good and with one faulty macro."""

import argparse
import os
import re
import subprocess
import time

import netlist_graph

# Diagnosis register bit of each macro, and the part of its instance path
# that the fakeram models match for +sram_fault
MEMORIES = {f"path{index}": (index, f"g_path_memory[{index}].") for index in range(8)}
MEMORIES.update({
    "channel_a": (8, "g_channel_buffer[0]."),
    "channel_b": (9, "g_channel_buffer[1]."),
    "sum": (10, "u_sum_memory/"),
    "codeword": (11, "u_codeword_memory/"),
})

PARTITIONS = 8
BENCHES = {"polar_part": "tb/polar_part_tb.sv", "polar_top": "tb/polar_top_tb.sv"}
PATH_LINE = re.compile(r"^IJTAG path (\d+) TCK cycles with (.*)$")


def run_bench(binary, plusargs, log, timeout):
    start = time.time()
    try:
        run = subprocess.run([binary, *plusargs, "+activity_start_ns=1e12"], capture_output=True, text=True,
                             timeout=timeout)
    except subprocess.TimeoutExpired:
        netlist_graph.fail(f"BIST FAIL: {' '.join(plusargs)} timed out after {timeout} s")
    seconds = time.time() - start
    output = run.stdout + run.stderr
    with open(log, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    for line in lines:
        if line.startswith(("BENCH", "BIST", "IJTAG", "FAIL", "ERROR", "%Error")):
            print("  " + line)
    passed = run.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in output
    return passed, seconds, lines


def case_plusargs(top, case):
    """The bench run of one case: the partition's own BIST, one top partition alone, or all eight."""
    if top == "polar_part":
        return ["+test=bist"], "the partition"
    if case == "all":
        return ["+test=tap_bist_all"], "every partition with every SIB open"
    return ["+test=tap_bist_alone", f"+bist_partition={case}"], f"partition {case} through its own SIB alone"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, choices=sorted(BENCHES))
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each bench run")
    parser.add_argument("--case", default="all", choices=[str(index) for index in range(PARTITIONS)] + ["all"],
                        help="top only: the partition whose BIST runs with the other SIBs closed, or all eight")
    parser.add_argument("--fault", choices=sorted(MEMORIES),
                        help="make this macro faulty; the check then fails and names it")
    parser.add_argument("--fault-partition", type=int, choices=range(PARTITIONS), default=3,
                        help="top only: the partition that holds the faulty macro")
    parser.add_argument("--watchdog-us", type=float, default=20000.0)
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then the partition's for the top")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    start = time.time()
    try:
        binary = netlist_graph.build_bench(arguments.top, BENCHES[arguments.top], arguments.netlists, arguments.work,
                                           arguments.threads)
    except netlist_graph.NetlistError as error:
        netlist_graph.fail(f"BIST FAIL: {error}")
    print(f"BIST bench built in {time.time() - start:.0f} s")
    plusargs, reached = case_plusargs(arguments.top, arguments.case)
    plusargs.append(f"+watchdog_us={arguments.watchdog_us}")
    name = "part" if arguments.top == "polar_part" else arguments.case

    # Good macros
    if arguments.fault is None:
        log = os.path.join(arguments.work, f"bist_{name}.log")
        passed, seconds, lines = run_bench(binary, plusargs, log, arguments.timeout)
        print(f"BIST {arguments.top} {' '.join(plusargs)}: bench {'pass' if passed else 'fail'} in {seconds:.0f} s "
              f"(log {log})")
        if not passed:
            netlist_graph.fail(f"BIST FAIL: the BIST of {reached} did not pass on good macros")
        lengths = [found.group(1) for found in map(PATH_LINE.match, lines) if found]
        if arguments.top == "polar_top" and not lengths:
            netlist_graph.fail("BIST FAIL: the bench measured no IJTAG path")
        print(f"BIST PASS: {reached}, every macro passed its March test"
              + (f", IJTAG paths of {', '.join(lengths)} TCK cycles" if lengths else "") + f", {seconds:.0f} s")
        return

    # One faulty macro. The good run must fail, and the bench must name
    # exactly this partition and macro.
    bit, pattern = MEMORIES[arguments.fault]
    if arguments.top == "polar_part":
        plusargs = ["+test=bist_fault", f"+sram_fault={pattern}", f"+bist_diagnosis={1 << bit:03x}",
                    plusargs[-1]]
        where = "the partition"
        named = None
    else:
        plusargs.insert(-1, f"+sram_fault=u_part{arguments.fault_partition}.{pattern}")
        where = f"partition {arguments.fault_partition}"
        named = f"BENCH FAIL {where} reports macro {arguments.fault} faulty ("
    log = os.path.join(arguments.work, f"bist_{name}_{arguments.fault}.log")
    passed, seconds, lines = run_bench(binary, plusargs, log, arguments.timeout)
    print(f"BIST {arguments.top} {' '.join(plusargs)}: bench {'pass' if passed else 'fail'} in {seconds:.0f} s "
          f"(log {log})")

    # The partition bench expects the flags and passes when they match.
    if named is None:
        if not passed:
            netlist_graph.fail(f"BIST FAIL: the BIST did not report the faulty {arguments.fault} macro of {where}")
        netlist_graph.fail(f"BIST FAIL: {where} reports macro {arguments.fault} faulty (diagnosis bit {bit})")

    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    if passed or not failures:
        netlist_graph.fail(f"BIST FAIL: the bench passed with a faulty {arguments.fault} macro in {where}")
    if not failures[-1].startswith(named) or failures[-1].count(" reports ") != 1:
        netlist_graph.fail(f"BIST FAIL: the bench did not name {where} and macro {arguments.fault} alone: "
                           f"{failures[-1]}")
    netlist_graph.fail(f"BIST FAIL: {where} reports macro {arguments.fault} faulty (diagnosis bit {bit}), "
                       f"{seconds:.0f} s")


if __name__ == "__main__":
    main()
