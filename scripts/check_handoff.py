#!/usr/bin/env python3
"""Read-back check of the hand-off views of one or more levels."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "mbist")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}


class ViewError(Exception):
    pass


def expand(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# LEF

def lef_pins(path, design):
    """Signal pins {name: direction} and the supply pin names of the design's macro."""
    signals = {}
    supplies = set()
    macro = False
    pin = None
    direction = use = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] == design
            elif not macro:
                continue
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    supplies.add(pin)
                else:
                    signals[pin] = direction
                pin = None
            elif words == ["END", design]:
                break
    if not signals:
        raise ViewError(f"{path}: no signal pins in MACRO {design}")
    return signals, supplies


# Liberty

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_groups(text):
    """Nested groups as (kind, arguments, attributes, subgroups)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        following = tokens[i + 1] if i + 1 < len(tokens) else ""
        if token == "}":
            if len(stack) == 1:
                raise ViewError("unbalanced braces")
            stack.pop()
            i += 1
        elif following == ":":
            end = i + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1][2][token] = " ".join(tokens[i + 2:end]).strip('"')
            i = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif following == "(":
            close = tokens.index(")", i)
            arguments = [t.strip('"') for t in tokens[i + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                i = close + 2
            else:
                stack[-1][2][token] = arguments
                i = close + 2 if close + 1 < len(tokens) and tokens[close + 1] == ";" else close + 1
        else:
            i += 1
    if len(stack) != 1:
        raise ViewError("unbalanced braces")
    return root


def liberty_cell(path, design):
    """Pins {name: direction} with buses expanded, and (pin, timing group) for every arc."""
    with open(path) as handle:
        root = liberty_groups(handle.read())
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{path}: expected one library group")
    library = libraries[0]
    types = {}
    for group in library[3]:
        if group[0] == "type":
            types[group[1][0]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [design]]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {design}")
    pins = {}
    arcs = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins[group[1][0]] = group[2].get("direction")
            arcs += [(group[1][0], timing) for timing in group[3] if timing[0] == "timing"]
        elif group[0] == "bus":
            name = group[1][0]
            bus_type = group[2].get("bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has no type {bus_type}")
            for bit in expand(name, *types[bus_type]):
                pins[bit] = group[2].get("direction")
            for member in group[3]:
                if member[0] == "pin":
                    if member[1][0] not in pins:
                        raise ViewError(f"{path}: bus {name} holds {member[1][0]} outside its range")
                    pins[member[1][0]] = member[2].get("direction", group[2].get("direction"))
                    arcs += [(member[1][0], timing) for timing in member[3] if timing[0] == "timing"]
    return pins, arcs


def clock_to_output(arcs):
    """{output pin: first cell_rise value} of the rising-edge arcs."""
    found = {}
    for pin, timing in arcs:
        if timing[2].get("timing_type") != "rising_edge":
            continue
        for table in timing[3]:
            if table[0] == "cell_rise" and "values" in table[2]:
                found[pin] = float(table[2]["values"][0].split(",")[0])
    return found


# Verilog

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)


def netlist_ports(path, design):
    with open(path) as handle:
        text = handle.read()
    start = re.search(rf"^\s*module\s+{re.escape(design)}\b", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {design}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, first, last, names in DECLARATION.findall(body):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if first:
                for bit in expand(name, int(first), int(last)):
                    ports[bit] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path}: module {design} declares no ports")
    return ports


# Checks

def compare(label, reference, other, limit=6):
    """Differences between two {pin: direction} maps, as text lines."""
    problems = []
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    if missing:
        problems.append(f"{label} lacks {len(missing)}: {' '.join(missing[:limit])}")
    if extra:
        problems.append(f"{label} has {len(extra)} more: {' '.join(extra[:limit])}")
    if turned:
        problems.append(f"{label} differs in direction on {len(turned)}: "
                        + " ".join(f"{pin} ({reference[pin]}/{other[pin]})" for pin in turned[:limit]))
    return problems


def sta_port_paths(design, liberty, ports, arcs, work, corner):
    """Times one input path into the block and one path out of it through the Liberty alone."""
    # One port path each way on the clock that most arcs use
    kinds = [(pin, timing[2]) for pin, timing in arcs if "related_pin" in timing[2]]
    usage = {}
    for pin, attributes in kinds:
        usage[attributes["related_pin"]] = usage.get(attributes["related_pin"], 0) + 1
    chosen = {}
    clocks = {}
    for kind, wanted in (("input", "setup_rising"), ("output", "rising_edge")):
        candidates = sorted((-usage[attributes["related_pin"]], pin, attributes["related_pin"])
                            for pin, attributes in kinds
                            if attributes.get("timing_type") == wanted and ports.get(pin) == kind)
        if not candidates:
            raise ViewError(f"{liberty}: no {wanted} arc on an {kind}")
        _, chosen[kind], clocks[kind] = candidates[0]

    # A wrapper module that only instantiates the block
    names = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in ports})
    widths = {}
    for pin in ports:
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    lines = [f"module {design}_wrapper ({', '.join(names)});"]
    for name in names:
        direction = ports.get(name) or ports.get(f"{name}[0]")
        width = f"[{widths[name] - 1}:0] " if name in widths else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {design} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    wrapper = os.path.join(work, f"{design}_wrapper.v")
    with open(wrapper, "w") as out:
        out.write("\n".join(lines) + "\n")

    script = os.path.join(work, f"{design}_{corner}_paths.tcl")
    with open(script, "w") as out:
        out.write(f"read_liberty {liberty}\n")
        out.write(f"read_verilog {wrapper}\n")
        out.write(f"link_design {design}_wrapper\n")
        for clock in sorted(set(clocks.values())):
            out.write(f"create_clock -name {clock} -period 20000 [get_ports {clock}]\n")
        out.write(f"set_input_delay 0 -clock {clocks['input']} [get_ports {{{chosen['input']}}}]\n")
        out.write(f"set_output_delay 0 -clock {clocks['output']} [get_ports {{{chosen['output']}}}]\n")
        for kind in ("input", "output"):
            option = "-from" if kind == "input" else "-to"
            out.write(f"puts \"PATH {kind} {chosen[kind]}\"\n")
            out.write(f"report_checks {option} [get_ports {{{chosen[kind]}}}] -path_delay max -digits 3\n")
    result = run_sta(script)
    slacks = []
    for kind in ("input", "output"):
        section = result.split(f"PATH {kind} ")[1].split("PATH ")[0]
        match = re.search(r"(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", section)
        if not match or "u_block/" not in section:
            raise ViewError(f"{liberty}: no timed path {'from' if kind == 'input' else 'to'} {chosen[kind]} "
                            f"(sta log {script}.log)")
        slacks.append(f"{kind} {chosen[kind]} slack {match.group(1)}")
    return slacks


def run_sta(script):
    sta = shutil.which("sta")
    if not sta:
        raise ViewError("sta is not installed")
    try:
        done = subprocess.run([sta, "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                              capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        raise ViewError(f"sta timed out on {script}")
    output = done.stdout + done.stderr
    with open(script + ".log", "w") as log:
        log.write(output)
    error = re.search(r"^Error.*$", output, re.M)
    if done.returncode != 0 or error:
        reason = error.group(0) if error else f"exit {done.returncode}"
        raise ViewError(f"sta stopped on {os.path.basename(script)}: {reason} (log {script}.log)")
    return output


def sta_sdc(design, folder, mode, corner, work, blocks):
    """Reads one mode's SDC against the final netlist with nothing else sourced."""
    script = os.path.join(work, f"{design}_{mode}_sdc.tcl")
    process = CELL_PROCESS[corner]
    with open(script, "w") as out:
        out.write(f"foreach file [glob {PLATFORM_DIR}/lib/NLDM/asap7sc7p5t_*_{{LVT,SLVT}}_{process}_nldm_2*.lib*] "
                  "{ read_liberty $file }\n")
        for macro in ("fakeram7_128x64", "fakeram7_256x32"):
            out.write(f"read_liberty {PLATFORM_DIR}/lib/NLDM/{macro}.lib\n")
        for block, block_folder in blocks:
            out.write(f"read_liberty {os.path.join(block_folder, f'{block}_{corner}.lib')}\n")
        out.write(f"read_verilog {os.path.join(folder, design + '.v')}\n")
        out.write(f"link_design {design}\n")
        out.write("puts \"SDC\"\n")
        out.write("rename source source_anything\n")
        out.write("proc source {args} { error \"the SDC sources $args\" }\n")
        out.write(f"read_sdc {os.path.join(folder, f'{design}_{mode}.sdc')}\n")
        out.write("puts \"clocks: [llength [all_clocks]]\"\n")
    # The netlist's fill and tap cells have no timing view, so only what
    # follows the SDC counts.
    output = run_sta(script).split("\nSDC\n", 1)[-1]
    warnings = [line for line in output.splitlines() if re.match(r"(Warning|Error)", line)]
    if warnings:
        raise ViewError(f"{design}_{mode}.sdc: {warnings[0]} (log {script}.log)")
    clocks = re.search(r"clocks: (\d+)", output)
    if not clocks or clocks.group(1) == "0":
        raise ViewError(f"{design}_{mode}.sdc defines no clock")
    return f"{mode}: read alone, {clocks.group(1)} clocks"


def design_of(folder):
    lefs = [name for name in os.listdir(folder) if name.endswith(".lef")]
    if len(lefs) != 1:
        raise ViewError(f"{folder}: expected one LEF, found {len(lefs)}")
    return lefs[0][:-4]


def check_level(folder, work, with_sdc, blocks):
    def path(name):
        return os.path.join(folder, name)

    design = design_of(folder)
    failures = []
    notes = []

    files = [f"{design}.lef", f"{design}.v", f"{design}.gds"]
    files += [f"{design}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    files += [f"{design}_{mode}.sdc" for mode in MODES]
    missing = [name for name in files if not os.path.isfile(path(name)) or os.path.getsize(path(name)) == 0]
    if missing:
        failures.append(f"missing or empty: {' '.join(missing)}")

    # Headers of the layout and parasitics
    if f"{design}.gds" not in missing:
        with open(path(f"{design}.gds"), "rb") as gds:
            if gds.read(4) != b"\x00\x06\x00\x02":
                failures.append(f"{design}.gds does not start with a GDSII header")
    for corner in CORNERS:
        name = f"{design}_{corner}.spef"
        if name in missing:
            continue
        with open(path(name)) as spef:
            head = spef.read(4096)
        if not re.search(rf'^\*DESIGN\s+"{re.escape(design)}"', head, re.M):
            failures.append(f"{name} is not the parasitics of {design}")

    # Pins against ports
    lef, supplies = lef_pins(path(f"{design}.lef"), design)
    netlist = netlist_ports(path(f"{design}.v"), design)
    failures += compare("netlist against LEF:", lef, netlist)
    notes.append(f"LEF {len(lef)} signal pins, supplies {' '.join(sorted(supplies))}; netlist {len(netlist)} ports")
    delays = {}
    for corner in CORNERS:
        name = f"{design}_{corner}.lib"
        if name in missing:
            continue
        pins, arcs = liberty_cell(path(name), design)
        signals = {pin: direction for pin, direction in pins.items() if pin not in supplies}
        failures += compare(f"{name} against LEF:", lef, signals)
        unknown = sorted(set(supplies) - set(pins))
        if unknown:
            notes.append(f"{name} has no pin for the supplies {' '.join(unknown)}")
        delays[corner] = clock_to_output(arcs)
        try:
            for line in sta_port_paths(design, path(name), pins, arcs, work, corner):
                notes.append(f"{name}: {line}")
        except ViewError as error:
            failures.append(str(error))

    # Corners in order
    # A view written with several corners loaded takes the slow corner's
    # clock-to-output, so the corners must differ and keep their order.
    if len(delays) == len(CORNERS):
        shared = sorted(set.intersection(*(set(values) for values in delays.values())))
        if not shared:
            failures.append("no clock-to-output arc in every corner")
        else:
            pin = shared[0]
            slow, typical, fast = (delays[corner][pin] for corner in CORNERS)
            line = f"clock to {pin}: slow {slow:.1f}, typical {typical:.1f}, fast {fast:.1f} ps"
            if not slow > typical > fast:
                failures.append(f"corners out of order, {line}")
            else:
                notes.append(line)

    # Constraints
    for mode in MODES:
        name = f"{design}_{mode}.sdc"
        if name in missing:
            continue
        with open(path(name)) as sdc:
            text = sdc.read()
        leftover = re.findall(r"^\s*source\b.*$|at_mean_arrival|mean_clock_arrival|/opt/signoff", text, re.M)
        if leftover:
            failures.append(f"{name} still depends on {leftover[0].strip()}")
        elif with_sdc:
            try:
                notes.append(sta_sdc(design, folder, mode, "slow", work, blocks))
            except ViewError as error:
                failures.append(str(error))
    return design, failures, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", help="one hand-off folder a level (build/handoff/LEVEL)")
    parser.add_argument("--work", default=None, help="folder for the sta scripts and logs")
    parser.add_argument("--no-sdc", action="store_true", help="skip reading each SDC in sta against the netlist")
    arguments = parser.parse_args()

    work = arguments.work or tempfile.mkdtemp(prefix="check_handoff_")
    os.makedirs(work, exist_ok=True)
    # The other levels' Liberty stands in for their instances when an SDC
    # is read against a netlist.
    levels = []
    for folder in arguments.folders:
        try:
            levels.append((design_of(folder), folder))
        except (ViewError, OSError):
            pass
    failed = 0
    for folder in arguments.folders:
        blocks = [(design, other) for design, other in levels if other != folder]
        try:
            design, failures, notes = check_level(folder, work, not arguments.no_sdc, blocks)
        except (ViewError, OSError, ValueError, KeyError, IndexError) as error:
            design, failures, notes = os.path.basename(os.path.normpath(folder)), [f"cannot check: {error}"], []
        for note in notes:
            print(f"  {design}: {note}")
        for failure in failures:
            print(f"  {design}: FAIL {failure}")
        print(f"{design}: {'FAIL' if failures else 'PASS'}")
        failed += bool(failures)
    print(f"hand-off views: {len(arguments.folders) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
