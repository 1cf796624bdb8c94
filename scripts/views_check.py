#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_check.py
# Top views against the netlist and flat timing
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

# One port per interface and clock: a west sample input and an east sample
# output at opposite ends of the partition column, the AHB-Lite ready input
# and a read data output on hclk, and the integration strobe. All of them
# are registered at the top, so the model and the flat run should agree to
# within table interpolation, and a larger gap points at how the model was
# written (corner, parasitics, clock driver, ideal clocks).
SAMPLE_INPUTS = ["adc3_v[9]", "hready"]
SAMPLE_OUTPUTS = ["out0_v[0]", "hrdata[0]", "int_strobe"]

# The flat run and the model share netlist, parasitics, cell views and
# constraints on these paths, and differ only by the linear interpolation
# of the clock-to-output tables and by rounding. On the routed top they
# agreed to within 4 ps at every corner. A model written with the clock
# ports' driver was 88 to 108 ps off on every path, one written on placement
# parasitics up to 0.71 ns, and another corner moves each figure by at
# least 0.31 ns. 50 ps lies between the two.
TOLERANCE_NS = 0.050

CLOCK_DRIVER = re.compile(r"^set_driving_cell .*\[get_ports \{smp_clk hclk\}\]")

problems = []
lines = []


def say(text=""):
    lines.append(text)
    print(text, flush=True)


def problem(text):
    problems.append(text)
    say("  FAIL " + text)


# ============================================================================
# Readers
# ============================================================================
def read_netlist_ports(path, module):
    text = open(path).read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not match:
        raise SystemExit("VIEWS CHECK FAIL: module %s not found in %s" % (module, path))
    listed = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    declared = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", match.group(2), re.M):
        declared.append(name)
        if msb:
            bits = set(range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
        else:
            bits = None
        ports[name] = (direction, bits)
    for name in sorted(set(declared)):
        if declared.count(name) > 1:
            problem("netlist: port %s is declared %d times" % (name, declared.count(name)))
    if sorted(listed) != sorted(declared):
        problem("netlist: the port list and the declarations of %s differ" % module)
    return ports


def read_lef_pins(path, macro):
    pins = []
    inside = False
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:2] == ["END", macro]:
            inside = False
        elif inside and words[0] == "PIN":
            current = {"name": words[1], "direction": None, "use": "SIGNAL"}
            pins.append(current)
        elif inside and current and words[0] == "DIRECTION":
            current["direction"] = words[1].lower()
        elif inside and current and words[0] == "USE":
            current["use"] = words[1]
        elif inside and current and words[:2] == ["END", current["name"]]:
            current = None
    if not pins:
        raise SystemExit("VIEWS CHECK FAIL: no pins of macro %s in %s" % (macro, path))
    return pins


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def parse_group(group):
        nonlocal position
        while position < len(tokens):
            name = tokens[position]
            if name == "}":
                position += 1
                return group
            following = tokens[position + 1]
            if following == ":":
                end = tokens.index(";", position)
                group.attributes[name] = " ".join(tokens[position + 2:end]).strip('"')
                position = end + 1
            elif following == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
                position = end + 1
                if tokens[position] == "{":
                    position += 1
                    group.groups.append(parse_group(Group(name, arguments)))
                else:
                    group.attributes[name] = arguments
                    if tokens[position] == ";":
                        position += 1
            else:
                raise SystemExit("VIEWS CHECK FAIL: cannot parse %s near token %d (%s)" % (path, position, name))
        return group

    root = parse_group(Group("file", []))
    return root.groups[0]


def model_pins(library, cell_name):
    cells = [cell for cell in library.find("cell") if cell.arguments == [cell_name]]
    if len(cells) != 1:
        raise SystemExit("VIEWS CHECK FAIL: cell %s not found once in the model" % cell_name)
    pins = {}
    for group in cells[0].groups:
        members = group.find("pin") if group.kind == "bus" else [group] if group.kind == "pin" else []
        for pin in members:
            pins[pin.arguments[0]] = pin
    return pins


def floats(argument):
    return [float(value) for value in argument.replace(",", " ").split()]


def table_value(group, load):
    axis = floats(group.attributes["index_1"][0])
    values = floats(group.attributes["values"][0])
    if len(axis) == 1:
        return values[0]
    for index in range(len(axis) - 1):
        if load <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return values[index] + (values[index + 1] - values[index]) * (load - low) / (high - low)


def model_figure(pins, port, kind, clock, load):
    pin = pins.get(port)
    if pin is None:
        return None
    wanted = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}[kind]
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") != clock or timing.attributes.get("timing_type") != wanted:
            continue
        if kind == "clock_to_output":
            # OpenSTA counts the model pin's own capacitance into the
            # load, and the table is indexed by that total.
            total = float(pin.attributes.get("capacitance", 0.0)) + load
            return max(table_value(table, total) for table in timing.groups if table.kind in ("cell_rise", "cell_fall"))
        return max(floats(table.attributes["values"][0])[0]
                   for table in timing.groups if table.kind in ("rise_constraint", "fall_constraint"))
    return None


# ============================================================================
# Pins and ports
# ============================================================================
def check_pins(netlist_ports, lef_pins, lef_name):
    say("Pins of %s against the netlist" % lef_name)
    signal = [pin for pin in lef_pins if pin["use"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in lef_pins if pin["use"] in ("POWER", "GROUND")]
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use for pin in supplies):
            problem("%s: no %s pin" % (lef_name, use.lower()))

    names = [pin["name"] for pin in signal]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            problem("%s: pin %s appears %d times" % (lef_name, name, names.count(name)))

    by_base = {}
    for pin in signal:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        by_base.setdefault(base, []).append((bit, pin["direction"]))

    for name, (direction, bits) in sorted(netlist_ports.items()):
        found = by_base.get(name)
        if not found:
            problem("%s: pin %s of the netlist is missing" % (lef_name, name))
            continue
        if bits is None and found != [(None, direction)]:
            problem("%s: pin %s is not a single %s pin" % (lef_name, name, direction))
        elif bits is not None:
            lef_bits = {bit for bit, _ in found if bit is not None}
            for bit in sorted(bits - lef_bits):
                problem("%s: pin %s[%d] of the netlist is missing" % (lef_name, name, bit))
            for bit in sorted(lef_bits - bits):
                problem("%s: pin %s[%d] is not in the netlist" % (lef_name, name, bit))
            if None in {bit for bit, _ in found}:
                problem("%s: bus %s also has a pin without an index" % (lef_name, name))
        for bit, lef_direction in found:
            if lef_direction != direction:
                label = name if bit is None else "%s[%d]" % (name, bit)
                problem("%s: pin %s is %s, the netlist has %s" % (lef_name, label, lef_direction, direction))
    for base in sorted(set(by_base) - set(netlist_ports)):
        problem("%s: pin %s is not a port of the netlist" % (lef_name, base))

    bit_count = sum(1 if bits is None else len(bits) for _, bits in netlist_ports.values())
    say("  %d netlist ports (%d bits), %d signal pins and %d supply pins in the LEF"
        % (len(netlist_ports), bit_count, len(signal), len(supplies)))


def check_model_ports(netlist_ports, supplies, pins, name):
    expected = {}
    for port, (direction, bits) in netlist_ports.items():
        for bit in ([None] if bits is None else sorted(bits)):
            expected[port if bit is None else "%s[%d]" % (port, bit)] = direction
    missing = sorted(set(expected) - set(pins))
    # The model keeps the database's supply terminals as plain pins
    extra = sorted(set(pins) - set(expected) - supplies)
    wrong = sorted(port for port in set(expected) & set(pins)
                   if pins[port].attributes.get("direction") != expected[port])
    for port in missing[:10]:
        problem("%s: port %s of the netlist is missing" % (name, port))
    for port in extra[:10]:
        problem("%s: pin %s is not a port of the netlist" % (name, port))
    for port in wrong[:10]:
        problem("%s: pin %s has the wrong direction" % (name, port))
    if not (missing or extra or wrong):
        say("  %s: %d pins, as the netlist and the LEF's supplies" % (name, len(pins)))


# ============================================================================
# Flat timing
# ============================================================================
def port_loads(sdc_path):
    loads = {}
    for line in open(sdc_path):
        match = re.match(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", line)
        if match:
            loads[match.group(2)] = float(match.group(1))
    return loads


def run_flat(arguments, corner, sdc_path):
    table = os.path.join(arguments.out, "flat_%s.tsv" % corner)
    log = os.path.join(arguments.out, "flat_%s.log" % corner)
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, CHECK_VIEWS=arguments.views, CHECK_CORNER=corner, CHECK_SDC=sdc_path,
                       CHECK_OUT=table, CHECK_INPUTS=" ".join(SAMPLE_INPUTS),
                       CHECK_OUTPUTS=" ".join(SAMPLE_OUTPUTS), CHECK_THREADS=str(arguments.threads))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_check.tcl")
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.call(["sta", "-no_init", "-exit", script], stdout=handle, stderr=subprocess.STDOUT,
                                 env=environment)
    seconds = time.monotonic() - start
    text = open(log).read()
    unexpected = [line for line in text.splitlines()
                  if re.match(r"(Error|Warning)", line) and not line.startswith("Warning 1010:")]
    if status != 0 or "VIEWS SESSION DONE" not in text or unexpected or not os.path.exists(table):
        reason = unexpected[0] if unexpected else (re.findall(r"VIEWS SESSION FAIL: .*", text) or ["exit %d" % status])[0]
        problem("%s: flat session failed (%s), see %s" % (corner, reason, log))
        return None, seconds
    measured = {}
    for number, line in enumerate(open(table), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            problem("%s: cannot read line %d of %s" % (corner, number, table))
            continue
        kind, port, clock, value = fields
        measured[(kind, port, clock)] = float(value)
    return measured, seconds


# ============================================================================
# Self-test
# ============================================================================
# A copy of the LEF without the pin hready and a copy of the slow model with
# the setup of adc3_v[9] scaled by 1.5 must both be named in a failing run.
def selftest(arguments):
    folder = os.path.join(arguments.out, "selftest")
    os.makedirs(folder, exist_ok=True)
    lef = os.path.join(folder, "kpb_top.lef")
    text = open(os.path.join(arguments.views, "kpb_top.lef")).read()
    text, count = re.subn(r"\n  PIN hready\n.*?\n  END hready\n", "\n", text, flags=re.S)
    if count != 1:
        raise SystemExit("views-check-selftest: pin hready not found in the LEF")
    open(lef, "w").write(text)

    corner = "slow_1p08V_125C"
    library = os.path.join(folder, "kpb_top_%s.lib" % corner)
    text = open(os.path.join(arguments.views, "kpb_top_%s.lib" % corner)).read()
    pin = re.search(r'pin\("adc3_v\[9\]"\) \{.*?timing_type : setup_rising;.*?\n      \}\n', text, re.S)
    if not pin:
        raise SystemExit("views-check-selftest: no setup arc of adc3_v[9] in the model")
    scaled = re.sub(r'values\("(-?[\d.]+)"\)', lambda value: 'values("%.5f")' % (1.5 * float(value.group(1))),
                    pin.group(0)[pin.group(0).index("timing_type : setup_rising"):])
    block = pin.group(0)[:pin.group(0).index("timing_type : setup_rising")] + scaled
    open(library, "w").write(text[:pin.start()] + block + text[pin.end():])

    log = os.path.join(folder, "views_check.log")
    command = [sys.executable, os.path.abspath(__file__), "--views", arguments.views, "--sdc", arguments.sdc,
               "--out", folder, "--corners", corner, "--lef", lef, "--lib", "%s=%s" % (corner, library),
               "--threads", str(arguments.threads)]
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    expected = ["kpb_top.lef: pin hready of the netlist is missing",
                "%s: setup of adc3_v[9] differs by" % corner]
    missing = [message for message in expected if message not in text]
    if status == 0:
        print("views-check-selftest: the check passed the damaged copies")
        return 1
    if missing or "VIEWS CHECK FAIL" not in text:
        print(text)
        print("views-check-selftest: the check failed for another reason, missing: %s" % "; ".join(missing))
        return 1
    for message in expected:
        print("  caught: " + [line.strip() for line in text.splitlines() if message in line][0])
    print("views-check-selftest: PASS (the dropped pin and the scaled arc were caught)")
    return 0


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--sdc", required=True, help="the top's source SDC")
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--lef", help="LEF to check in place of the views' own")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="model to check in place of the views' own")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    arguments.views = os.path.abspath(arguments.views)
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.selftest:
        return selftest(arguments)
    start = time.monotonic()

    libraries = {corner: os.path.join(arguments.views, "kpb_top_%s.lib" % corner) for corner in arguments.corners}
    for item in arguments.lib:
        corner, path = item.split("=", 1)
        libraries[corner] = path
    lef = arguments.lef or os.path.join(arguments.views, "kpb_top.lef")
    netlist = os.path.join(arguments.views, "kpb_top.v")
    view_sdc = os.path.join(arguments.views, "kpb_top_func.sdc")
    for path in [lef, netlist, view_sdc, arguments.sdc] + list(libraries.values()):
        if not os.path.isfile(path):
            raise SystemExit("VIEWS CHECK FAIL: missing input %s" % path)

    netlist_ports = read_netlist_ports(netlist, "kpb_top")
    lef_pins = read_lef_pins(lef, "kpb_top")
    check_pins(netlist_ports, lef_pins, os.path.basename(lef))
    supplies = {pin["name"] for pin in lef_pins if pin["use"] in ("POWER", "GROUND")}

    # The models were written without the clock ports' driver, and so is
    # the flat run.
    source = open(arguments.sdc).read().splitlines(True)
    kept = [line for line in source if not CLOCK_DRIVER.match(line)]
    if len(source) - len(kept) != 1:
        raise SystemExit("VIEWS CHECK FAIL: expected one clock driver line in %s" % arguments.sdc)
    sdc_path = os.path.join(arguments.out, "kpb_top_model.sdc")
    with open(sdc_path, "w") as handle:
        handle.writelines(kept)
    loads = port_loads(view_sdc)

    rows = []
    session_times = {}
    for corner in arguments.corners:
        say()
        say("Corner %s" % corner)
        pins = model_pins(read_liberty(libraries[corner]), "kpb_top")
        check_model_ports(netlist_ports, supplies, pins, os.path.basename(libraries[corner]))
        measured, session_times[corner] = run_flat(arguments, corner, sdc_path)
        if measured is None:
            continue
        wanted = [(kind, port) for port in SAMPLE_INPUTS for kind in ("setup", "hold")]
        wanted += [("clock_to_output", port) for port in SAMPLE_OUTPUTS]
        for kind, port in wanted:
            found = [(clock, value) for (measured_kind, measured_port, clock), value in measured.items()
                     if measured_kind == kind and measured_port == port]
            if not found:
                problem("%s: the flat run has no %s of %s" % (corner, kind, port))
                continue
            for clock, flat in found:
                load = loads.get(port, 0.0)
                if kind == "clock_to_output" and port not in loads:
                    problem("%s: no load on %s in %s" % (corner, port, os.path.basename(view_sdc)))
                model = model_figure(pins, port, kind, clock, load)
                if model is None:
                    problem("%s: the model has no %s arc of %s to %s" % (corner, kind, port, clock))
                    continue
                difference = model - flat
                verdict = "ok" if abs(difference) <= TOLERANCE_NS else "over"
                rows.append((corner, port, kind, clock, model, flat, difference, verdict))
                if verdict != "ok":
                    problem("%s: %s of %s differs by %.3f ns (model %.3f, flat %.3f), over %.3f ns"
                            % (corner, kind, port, difference, model, flat, TOLERANCE_NS))

    say()
    say("Model against flat run (ns, tolerance %.3f)" % TOLERANCE_NS)
    say("%-16s %-11s %-16s %-8s %9s %9s %9s  %s" % ("Corner", "Port", "Check", "Clock", "Model", "Flat", "Diff", ""))
    for corner, port, kind, clock, model, flat, difference, verdict in rows:
        say("%-16s %-11s %-16s %-8s %9.4f %9.4f %+9.4f  %s" % (corner, port, kind, clock, model, flat, difference, verdict))
    say()
    say("flat sessions: %s; %d s in all" % (
        ", ".join("%s %d s" % (corner, seconds) for corner, seconds in session_times.items()),
        time.monotonic() - start))
    if problems:
        say("VIEWS CHECK FAIL: %d problems, first: %s" % (len(problems), problems[0]))
    else:
        say("VIEWS CHECK PASS")
    with open(os.path.join(arguments.out, "views_check.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
