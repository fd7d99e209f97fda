#!/usr/bin/env python3
"""Idle, partial-load and full-load power reports of the top with its partitions."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

import netlist_graph
import power_ratios

PARTITIONS = 8

# enabled and disabled power of each macro type in mW, weighted by its enable duty
MACRO_MW = {"fakeram7_128x64": (2.0, 0.15), "fakeram7_256x32": (1.6, 0.12)}

# six path memories and two channel buffers, partial-sum and codeword memories
MACROS_PER_PARTITION = {"fakeram7_128x64": 8, "fakeram7_256x32": 2}

# workload, SAIF name, bench plusargs, what the passing bus does
WORKLOADS = [
    ("idle", "idle", ["+test=idle", "+pass_bus=quiet"], "quiet"),
    ("partial", "partial", ["+test=partial", "+pass_bus=quiet"], "quiet"),
    ("full", "workload", ["+test=workload", "+pass_bus=quiet"], "quiet"),
    ("full_ir", "workload_bus", ["+test=workload"], "toggling"),
]
TITLES = {
    "idle": "idle, no frame in flight",
    "partial": "partial load, partitions 0 and 1 decoding, 2 to 7 disabled",
    "full": "full load, all eight partitions decoding back to back",
    "full_ir": "full load with the passing bus taking a new random word every cycle, as used for IR drop",
}
GROUPS = ("sequential", "combinational", "clock")

# Every leaf cell is put in one of sta's report groups, with the rule that sta
# itself uses, and summed by level. The sums must give sta's own group totals.
LEVELS_TCL = r"""
set scene [sta::cmd_scene]

proc cell_group {cell} {
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
        return macro
    }
    set clock 1
    set register 0
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]] == 0} {
            set clock 0
        }
        if {[get_property $pin is_register_clock]} {
            set register 1
        }
    }
    if {$clock} {
        return clock
    }
    if {$register} {
        return sequential
    }
    return combinational
}

foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
        lappend members(top,[cell_group $cell]) $cell
        continue
    }
    set level [get_full_name $cell]
    foreach leaf [get_cells $level/*] {
        if {[get_property $leaf is_hierarchical]} {
            error "hierarchy inside $level: [get_full_name $leaf]"
        }
        lappend members($level,[cell_group $leaf]) $leaf
    }
}

proc write_levels {file} {
    global members scene
    set output [open $file w]
    foreach key [lsort [array names members]] {
        lassign [split $key ,] level group
        set sum {0.0 0.0 0.0 0.0}
        foreach cell $members($key) {
            set sum [lmap total $sum part [sta::instance_power $cell $scene] {expr {$total + $part}}]
        }
        puts $output "level $level $group [llength $members($key)] $sum"
        if {$group eq "macro"} {
            foreach cell $members($key) {
                foreach pin [get_pins -of_objects $cell] {
                    if {[get_property $pin lib_pin_name] eq "ce_in"} {
                        lassign [get_property $pin activity] density duty origin
                        puts $output "macro $level [get_property $cell ref_name] [get_full_name $cell] $duty $origin"
                    }
                }
            }
        }
    }
    puts $output "design [sta::design_power $scene]"
    close $output
}
"""


def ensure_activities(arguments, netlists):
    """SAIF of every workload, made from the gate-level bench unless a newer one is there."""
    activities = {}
    newest_input = max(os.path.getmtime(name) for name in netlists)
    for workload, saif_name, plusargs, bus in WORKLOADS:
        saif = os.path.join(arguments.activity, saif_name + ".saif")
        activities[workload] = saif
        if os.path.isfile(saif) and os.path.getmtime(saif) > newest_input:
            print(f"POWER reusing {saif}")
            continue
        window_check = "--require-low" if bus == "quiet" else "--require-high"
        command = [sys.executable, "scripts/power_activity.py", "--top", "polar_top", "--bench", arguments.bench,
                   "--threads", str(arguments.threads), "--work", arguments.bench_work,
                   "--window-from-figures", "--plusarg", "+watchdog_us=20000", window_check, "pass_in_valid",
                   "--output", saif]
        for plusarg in plusargs:
            command += ["--plusarg", plusarg]
        print(f"POWER simulating {workload}: {' '.join(command)}", flush=True)
        if subprocess.run(command + netlists).returncode != 0:
            raise netlist_graph.NetlistError(f"no activity for the {workload} workload")
    return activities


def check_bus(activities):
    for workload, _, _, bus in WORKLOADS:
        low = power_ratios.held_low(activities[workload], "pass_in_valid")
        if low is None:
            raise netlist_graph.NetlistError(f"no port pass_in_valid in {activities[workload]}")
        if low != (bus == "quiet"):
            raise netlist_graph.NetlistError(f"the passing bus is not {bus} in {activities[workload]}")


def run_sta(arguments, activities, work):
    netlists, modules = netlist_graph.sta_copies(arguments.netlists, work)
    top_spef = netlist_graph.spef_for_sta(arguments.top_spef, work)
    part_spef = netlist_graph.spef_for_sta(arguments.part_spef, work)
    copies = {}
    mappings = {}
    for workload, activity in activities.items():
        copies[workload] = os.path.join(work, f"{workload}_sta.saif")
        mappings[workload] = netlist_graph.saif_for_sta(activity, copies[workload], arguments.scope, "polar_top",
                                                        modules)
    power_ratios.check_mappings(mappings)

    lines = [f"read_liberty {{{library}}}" for library in power_ratios.typical_liberty()]
    lines += [f"read_verilog {{{netlist}}}" for netlist in netlists]
    lines += ["link_design polar_top",
              f"read_sdc {{{arguments.sdc}}}",
              f"read_spef {{{top_spef}}}"]
    lines += [f"read_spef -path u_part{index} {{{part_spef}}}" for index in range(PARTITIONS)]
    lines.append(LEVELS_TCL)
    for workload, copy in copies.items():
        report = os.path.join(work, f"power_{workload}.rpt")
        lines += [f"read_saif -scope {arguments.scope} {{{copy}}}",
                  f"report_activity_annotation > {{{report}.annotation}}",
                  f"report_power -digits 6 > {{{report}}}",
                  f"write_levels {{{os.path.join(work, f'levels_{workload}.txt')}}}"]
    lines.append("exit")
    script = os.path.join(work, "power_reports.tcl")
    with open(script, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True,
                            timeout=3 * 3600)
    log = os.path.join(work, "power_reports.log")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    output = (result.stdout + result.stderr).splitlines()
    if result.returncode != 0 or any(line.startswith("Error") for line in output):
        raise netlist_graph.NetlistError(f"sta failed (log {log})")
    unmatched = [line for line in output if line.startswith("Warning") and "not found" in line]
    if unmatched:
        raise netlist_graph.NetlistError(f"{len(unmatched)} names not found in the netlist, e.g. {unmatched[0]}")
    return mappings


def read_levels(workload, activity, work):
    _, groups, annotated = power_ratios.read_report(workload, activity, work)
    levels = {}
    macros = []
    design = None
    with open(os.path.join(work, f"levels_{workload}.txt")) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "level":
                levels.setdefault(fields[1], {})[fields[2]] = [int(fields[3])] + [float(value) for value in fields[4:8]]
            elif fields[0] == "macro":
                if fields[5] != "saif":
                    raise netlist_graph.NetlistError(f"{fields[3]}/ce_in has no SAIF activity ({fields[5]})")
                macros.append((fields[1], fields[2], float(fields[4])))
            elif fields[0] == "design":
                design = [float(value) for value in fields[1:]]
    if design is None or len(design) != 24:
        raise netlist_graph.NetlistError(f"no design power in levels_{workload}.txt")

    # Sums by level against sta's own groups (design_power gives the total,
    # then sequential, combinational, clock and macro, four figures each).
    # sta adds up its groups in single precision, which leaves them up to
    # about 0.1% off the double sums here, so the check allows 0.2%.
    for index, group in enumerate(("sequential", "combinational", "clock", "macro"), 1):
        expected = design[4 * index + 3]
        found = sum(level.get(group, [0] * 5)[4] for level in levels.values())
        if abs(found - expected) > 2e-3 * abs(expected) + 1e-9:
            raise netlist_graph.NetlistError(f"{workload}: {group} cells by level give {found:.6e} W, "
                                             f"sta's group {expected:.6e} W")
    for name, count in MACROS_PER_PARTITION.items():
        found = sum(1 for _, macro, _ in macros if macro == name)
        if found != PARTITIONS * count:
            raise netlist_graph.NetlistError(f"{workload}: {found} {name} macros, expected {PARTITIONS * count}")
    return {"levels": levels, "macros": macros, "groups": groups, "annotated": annotated}


def standard_total(figures):
    return sum(powers[4] for level in figures["levels"].values()
               for group, powers in level.items() if group in GROUPS)


def enable_counts(arguments, work):
    """Macro enables with no access, from the RTL top bench with the enable check bound in."""
    with open("designs/polar_top.json") as handle:
        design = json.load(handle)
    sources = [name for pattern in design["files"] for name in sorted(glob.glob(pattern))]
    sources += sorted(glob.glob("tb/models/*.sv")) + [arguments.bench]
    if "tb/sram_enable_check.sv" not in sources:
        sources.append("tb/sram_enable_check.sv")
    folder = os.path.join(work, "rtl_bench")
    binary = os.path.join(folder, "Vpolar_top_tb")
    if not (os.path.isfile(binary) and all(os.path.getmtime(binary) > os.path.getmtime(name) for name in sources)):
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--timescale", "1ns/1ps", "--top-module", "polar_top_tb", "-Itb", "-j", str(arguments.threads),
                   "--Mdir", folder, *sources]
        build = subprocess.run(command, capture_output=True, text=True)
        with open(os.path.join(work, "rtl_bench.log"), "w") as handle:
            handle.write(build.stdout + build.stderr)
        if build.returncode != 0 or not os.path.isfile(binary):
            raise netlist_graph.NetlistError(f"Verilator could not build the RTL bench (log {work}/rtl_bench.log)")

    counts = {}
    for workload, _, plusargs, _ in WORKLOADS:
        run = subprocess.run([binary, *plusargs, "+period_ns=1.176", "+sram_enable_report"], capture_output=True,
                             text=True, timeout=3600)
        with open(os.path.join(work, f"rtl_{workload}.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)
        summary = re.findall(r"^SRAM ENABLE \S+ cycles (\d+) enabled_128x64 (\d+) enabled_256x32 (\d+)", run.stdout,
                             re.M)
        misses = re.findall(r"^SRAM ENABLE \S+ unused (\d+) open (\d+)", run.stdout, re.M)
        if "BENCH PASS" not in run.stdout or "%Error" in run.stdout + run.stderr:
            raise netlist_graph.NetlistError(f"RTL bench {' '.join(plusargs)} failed (log {work}/rtl_{workload}.log)")
        if len(summary) != PARTITIONS or len(misses) != PARTITIONS:
            raise netlist_graph.NetlistError(f"the enable check reported {len(summary)} of {PARTITIONS} partitions")
        enabled = sum(int(wide) + int(narrow) for _, wide, narrow in summary)
        counts[workload] = (enabled, sum(int(unused) + int(still_open) for unused, still_open in misses))
    return counts


def write_report(path, workload, figures, ratios, arguments, activity, counts):
    lines = [f"polar_top power estimate: {TITLES[workload]}",
             "",
             "Standard cells at the typical corner (TT, 0.7 V, 25 C) from the final netlists, the top's typical SPEF",
             "and the partition SPEF on every partition, with activity from a gate-level run of the top bench.",
             f"  top netlist        {arguments.netlists[0]}",
             f"  partition netlist  {arguments.netlists[1]}",
             f"  top SPEF           {arguments.top_spef}",
             f"  partition SPEF     {arguments.part_spef}",
             f"  activity           {activity} ({figures['annotated']} pins annotated)",
             "",
             "Standard-cell power by level (mW, leakage included in each group)",
             f"  {'level':14s} {'cells':>7s} {'sequential':>11s} {'combinational':>14s} {'clock net':>11s} "
             f"{'leakage':>9s} {'total':>9s}"]
    levels = figures["levels"]
    names = ["top"] + [f"u_part{index}" for index in range(PARTITIONS)]
    rows = [(name, [levels[name]]) for name in names] + [("partitions", [levels[name] for name in names[1:]]),
                                                          ("all", [levels[name] for name in names])]
    for label, members in rows:
        cells = sum(level.get(group, [0] * 5)[0] for level in members for group in GROUPS)
        group_mw = [1e3 * sum(level.get(group, [0] * 5)[4] for level in members) for group in GROUPS]
        leakage = 1e3 * sum(level.get(group, [0] * 5)[3] for level in members for group in GROUPS)
        if label == "partitions":
            lines.append("  " + "-" * 82)
        lines.append(f"  {label:14s} {cells:7d} {group_mw[0]:11.3f} {group_mw[1]:14.3f} {group_mw[2]:11.3f} "
                     f"{leakage:9.3f} {sum(group_mw):9.3f}")
    lines += ["",
              "Ratios of standard-cell power, passing bus quiet, against full load"]
    for name, limit in (("idle", power_ratios.IDLE_LIMIT), ("partial", power_ratios.PARTIAL_LIMIT)):
        verdict = "met" if ratios[name] <= limit else "MISSED"
        lines.append(f"  {name + ' / full':16s} {100 * ratios[name]:6.2f}%  limit {100 * limit:.0f}%  {verdict}")

    lines += ["",
              "SRAM macros (estimate: enabled and disabled power weighted by the ce_in duty of each macro in this run)",
              f"  {'type':16s} {'count':>5s} {'mean duty':>10s} {'min':>7s} {'max':>7s} {'enabled':>8s} "
              f"{'disabled':>9s} {'total mW':>9s}"]
    macro_total = 0.0
    for name, (enabled_mw, disabled_mw) in MACRO_MW.items():
        duties = [duty for _, macro, duty in figures["macros"] if macro == name]
        total = sum(duty * enabled_mw + (1.0 - duty) * disabled_mw for duty in duties)
        macro_total += total
        lines.append(f"  {name:16s} {len(duties):5d} {100 * sum(duties) / len(duties):9.2f}% "
                     f"{100 * min(duties):6.2f}% {100 * max(duties):6.2f}% {enabled_mw:8.2f} {disabled_mw:9.2f} "
                     f"{total:9.3f}")
    standard = 1e3 * standard_total(figures)
    lines += [f"  {'all macros':16s} {len(figures['macros']):5d} {'':46s} {macro_total:9.3f}",
              "",
              f"Standard cells {standard:.3f} mW + macros {macro_total:.3f} mW = {standard + macro_total:.3f} mW "
              "(estimate)",
              f"The fakeram Liberty view gives {1e3 * figures['groups'].get('Macro', 0.0):.3f} mW for the macros; "
              "it is not used here.",
              ""]
    enabled, misses = counts[workload]
    lines.append(f"Macro enables without a write or a used read: {misses} of {enabled} "
                 "(RTL bench, same workload, with tb/sram_enable_check.sv bound in)")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return standard, macro_total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True, help="typical SPEF of the top")
    parser.add_argument("--part-spef", required=True, help="typical SPEF of the partition")
    parser.add_argument("--activity", required=True, help="folder of the workload SAIF files, made when missing")
    parser.add_argument("--work", default="build/power_reports")
    parser.add_argument("--bench", default="tb/polar_top_tb.sv")
    parser.add_argument("--bench-work", help="folder of the gate-level bench build, default WORK/top_bench")
    parser.add_argument("--sdc", default="sdc/polar_top.sdc")
    parser.add_argument("--scope", default="power_activity/bench/dut")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("netlists", nargs=2, metavar="NETLIST", help="top netlist, then partition netlist")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    arguments.bench_work = arguments.bench_work or os.path.join(work, "top_bench")

    try:
        for name in [*arguments.netlists, arguments.top_spef, arguments.part_spef]:
            if not os.path.isfile(name) or os.path.getsize(name) == 0:
                raise netlist_graph.NetlistError(f"{name} missing or empty")
        activities = ensure_activities(arguments, arguments.netlists)
        check_bus(activities)
        counts = enable_counts(arguments, work)
        run_sta(arguments, activities, work)
        figures = {workload: read_levels(workload, activities[workload], work) for workload in activities}
    except (netlist_graph.NetlistError, subprocess.TimeoutExpired, OSError) as error:
        netlist_graph.fail(f"POWER REPORTS FAIL: {error}")

    full = standard_total(figures["full"])
    ratios = {name: standard_total(figures[name]) / full for name in ("idle", "partial")}
    failed = any(ratios[name] > limit for name, limit in (("idle", power_ratios.IDLE_LIMIT),
                                                          ("partial", power_ratios.PARTIAL_LIMIT)))
    for workload in activities:
        path = os.path.join(work, f"power_{workload}.txt")
        standard, macros = write_report(path, workload, figures[workload], ratios, arguments, activities[workload],
                                        counts)
        print(f"  {workload:8s} standard cells {standard:8.3f} mW, macros {macros:7.3f} mW (estimate), "
              f"unused enables {counts[workload][1]}: {path}")
        failed = failed or counts[workload][1] != 0
    for name, limit in (("idle", power_ratios.IDLE_LIMIT), ("partial", power_ratios.PARTIAL_LIMIT)):
        print(f"  {name + ' / full':16s} {100 * ratios[name]:6.2f}%  (at most {100 * limit:.0f}%)")
    print("POWER REPORTS FAIL" if failed else "POWER REPORTS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
