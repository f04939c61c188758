#!/usr/bin/env python3
# Activity of a level for the drop estimate

import argparse
import re
import sys

PORT_LINE = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
CELL_LINE = re.compile(r"^\s*- (\S+) (\S+) ")
CLOCKS = {"clk", "cfg_clk", "tap_tck"}


def fail(text):
    print("ir_activity: FAIL, %s" % text)
    sys.exit(1)


def read_saif(path):
    # Map each net's path to (T0, T1, TC), in the file's time unit
    nets = {}
    scope = []
    duration = None
    unit = 1.0
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("(INSTANCE"):
                words = line.split()
                scope.append(words[1] if len(words) > 1 else "")
            elif line.startswith("(NET"):
                scope.append(None)
            elif line.startswith("(DURATION"):
                duration = float(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE (\d+) ?(\w+)\)", line)
                if not match:
                    fail("unreadable line in %s: %s" % (path, line))
                unit = float(match.group(1)) * {"ps": 1.0, "ns": 1e3, "us": 1e6, "fs": 1e-3}[match.group(2)]
            elif line.startswith("(") and "(TC" in line:
                match = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(TX \d+\))? \(TC (\d+)\)", line)
                if not match:
                    fail("unreadable line in %s: %s" % (path, line))
                name = match.group(1).replace("\\", "")
                nets[tuple(part for part in scope if part is not None) + (name,)] = tuple(int(match.group(i)) for i in (2, 3, 4))
            elif line == ")" and scope:
                scope.pop()
    if duration is None:
        fail("%s states no DURATION" % path)
    return duration * unit, nets


def read_def(path):
    # Design name, signal ports, cells with their masters, and the pins on
    # each net
    design = None
    ports = []
    cells = []
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "PINS":
                match = PORT_LINE.match(line)
                if match and "+ SPECIAL" not in match.group(2):
                    ports.append((match.group(1).replace("\\", ""), "INPUT" in match.group(2)))
            elif section == "COMPONENTS":
                match = CELL_LINE.match(line)
                if match:
                    cells.append((match.group(1).replace("\\", ""), match.group(2)))
            elif section == "NETS":
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    words = words[2:]
                if net is None:
                    continue
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((words[index + 1].replace("\\", ""), words[index + 2]))
    if not design or not cells:
        fail("no design or no cells in %s" % path)
    return design, ports, cells, nets


def output_pin(master):
    if master.startswith(("SDF", "DFF")):
        return "QN" if master.startswith("SDF") or "QN" in master.split("_")[0] else "Q"
    if master.startswith(("DHL", "DLL")):
        return "Q"
    return None


def record(name, duration, high, toggles):
    # One pin or port: transitions a second and the share of time high
    high = min(max(high, 0.0), 1.0)
    return (name, toggles / (duration * 1e-12), high)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--saif", help="the simulator's activity of the run on the final netlists")
    parser.add_argument("--scope", help="the level's instance in the run, such as rob_tb/dut/u_bank0")
    parser.add_argument("--shift-cycles", type=int, help="write scan shift instead, for this many cycles")
    parser.add_argument("--shift-period-ps", type=float, default=10000.0)
    parser.add_argument("--min-matched", type=float, default=90.0)
    args = parser.parse_args()

    design, ports, cells, def_nets = read_def(args.def_file)
    registers = [(name, master, output_pin(master)) for name, master in cells if output_pin(master)]
    lines = []

    # Scan shift: every scan flop and lockup latch toggles in half the cycles
    if args.shift_cycles:
        duration = args.shift_cycles * args.shift_period_ps
        shifted = 0
        for name, master, pin in registers:
            toggles = 0.5 * args.shift_cycles if master.startswith(("SDF", "DLL", "DHL")) else 0.0
            shifted += toggles > 0
            lines.append(record(name + "/" + pin, duration, 0.5 if toggles else 0.0, toggles))
        held_high = {"scan_en", "test_mode", "rst_n", "cfg_rst_n", "tap_trst_n"}
        for name, is_input in ports:
            if not is_input or name in CLOCKS:
                continue
            if name.startswith("scan_in"):
                lines.append(record(name, duration, 0.5, 0.5 * args.shift_cycles))
            else:
                lines.append(record(name, duration, 1.0 if name in held_high else 0.0, 0))
        print("ir_activity: %s, scan shift over %d cycles of %.0f ps: %d of %d registers toggle in half the cycles"
              % (design, args.shift_cycles, args.shift_period_ps, shifted, len(registers)))

    # Run of the final netlists: every net of the level under the scope
    # gives its activity to each pin on it, ports included
    else:
        if not (args.saif and args.scope):
            fail("give --saif and --scope, or --shift-cycles")
        duration, nets = read_saif(args.saif)
        scope = tuple(args.scope.split("/"))
        run_nets = {path[-1]: value for path, value in nets.items()
                    if len(path) == len(scope) + 1 and path[:len(scope)] == scope}
        if not run_nets:
            fail("no net of %s in %s" % (args.scope, args.saif))

        outputs = {name: pin for name, master, pin in registers}
        matched = 0
        driven = 0
        register_toggles = 0
        for net, pins in def_nets.items():
            if not pins:
                continue
            driven += 1
            value = run_nets.get(net)
            if value is None:
                continue
            matched += 1
            zeros, ones, toggles = value
            high = ones / float(zeros + ones) if zeros + ones else 0.0
            for instance, pin in pins:
                if instance == "PIN":
                    lines.append(record(pin, duration, high, toggles))
                    continue
                lines.append(record(instance + "/" + pin, duration, high, toggles))
                if outputs.get(instance) == pin:
                    register_toggles += toggles
        share = 100.0 * matched / driven if driven else 0.0
        print("ir_activity: %s from %s over %.1f ns: %d of %d connected nets (%.1f%%) named in the run, "
              "%d register toggles" % (design, args.scope, duration / 1e3, matched, driven, share, register_toggles))
        if share < args.min_matched:
            fail("fewer than %.0f%% of the nets of %s are named in the run" % (args.min_matched, design))

    # Write a Tcl table for the power session, which sets each pin and input
    # port by name
    with open(args.out, "w") as handle:
        handle.write("# Activity of %s over %.1f ns, written by scripts/ir_activity.py:\n" % (design, duration / 1e3))
        handle.write("# pin or port, transitions a second, share of time high\n")
        for name, density, high in lines:
            handle.write("set {::ir_activity(%s)} {%.6g %.6f}\n" % (name, density, high))

if __name__ == "__main__":
    main()
