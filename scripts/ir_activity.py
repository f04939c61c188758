#!/usr/bin/env python3
# Activity of a level for the drop estimate

import argparse
import re
import sys

PORT_LINE = re.compile(r"^\s*- (\S+) \+ NET \S+(.*)$")
CELL_LINE = re.compile(r"^\s*- (\S+) (\S+) ")
REGISTER_NAME = re.compile(r"^(.*)__([A-Z][A-Z0-9]*(?:_[A-Z0-9]+)+)_$")
CLOCKS = {"clk", "cfg_clk", "tap_tck"}


def fail(text):
    print("ir_activity: FAIL, %s" % text)
    sys.exit(1)


def plain(name):
    return name.replace("[", "__").replace("]", "__").replace("\\", "")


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
    # Design name, signal ports and cells with their masters
    design = None
    ports = []
    cells = []
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith(("COMPONENTS ", "PINS ")):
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
    if not design or not cells:
        fail("no design or no cells in %s" % path)
    return design, ports, cells


def read_lef_pins(paths):
    # Signal pins of each macro
    pins = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pins[master] = []
                elif master and len(words) >= 2 and words[0] == "PIN" and words[1] not in ("VDD", "VSS"):
                    pins[master].append(words[1].replace("\\", ""))
    return pins


def output_pin(master):
    if master.startswith(("SDF", "DFF")):
        return "QN" if master.startswith("SDF") or "QN" in master.split("_")[0] else "Q"
    if master.startswith(("DHL", "DLL")):
        return "Q"
    return None


def entry(name, duration, high, toggles):
    high = min(max(high, 0.0), 1.0)
    return "(%s (T0 %d) (T1 %d) (TC %d))" % (name.replace("[", "\\[").replace("]", "\\]"),
                                              round(duration * (1 - high)), round(duration * high), round(toggles))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--saif", help="the simulator's activity of the RTL run")
    parser.add_argument("--scope", help="the level's instance in the run, such as rob_tb/dut/u_bank0")
    parser.add_argument("--below", action="append", default=[], help="instances of the scope to leave out")
    parser.add_argument("--shift-cycles", type=int, help="write scan shift instead, for this many cycles")
    parser.add_argument("--shift-period-ps", type=float, default=10000.0)
    parser.add_argument("--min-matched", type=float, default=90.0)
    parser.add_argument("--lef", action="append", default=[], help="LEF of the macros, whose pins take the run's activity")
    args = parser.parse_args()

    design, ports, cells = read_def(args.def_file)
    registers = [(name, master, output_pin(master)) for name, master in cells if output_pin(master)]
    lines = []

    # Scan shift: every scan flop and lockup latch toggles in half the cycles
    if args.shift_cycles:
        duration = args.shift_cycles * args.shift_period_ps
        shifted = 0
        for name, master, pin in registers:
            toggles = 0.5 * args.shift_cycles if master.startswith(("SDF", "DLL", "DHL")) else 0.0
            shifted += toggles > 0
            lines.append("(INSTANCE %s (NET %s))" % (name, entry(pin, duration, 0.5 if toggles else 0.0, toggles)))
        held_high = {"scan_en", "test_mode", "rst_n", "cfg_rst_n", "tap_trst_n"}
        for name, is_input in ports:
            if not is_input or name in CLOCKS:
                continue
            if name.startswith("scan_in"):
                lines.append(entry(name, duration, 0.5, 0.5 * args.shift_cycles))
            else:
                lines.append(entry(name, duration, 1.0 if name in held_high else 0.0, 0))
        print("ir_activity: %s, scan shift over %d cycles of %.0f ps: %d of %d registers toggle in half the cycles"
              % (design, args.shift_cycles, args.shift_period_ps, shifted, len(registers)))

    # Run of the RTL: registers and ports under the scope, joined with underscores
    else:
        if not (args.saif and args.scope):
            fail("give --saif and --scope, or --shift-cycles")
        duration, nets = read_saif(args.saif)
        scope = tuple(args.scope.split("/"))
        flat = {}
        for path, value in nets.items():
            if path[:len(scope)] != scope or (len(path) > len(scope) + 1 and path[len(scope)] in args.below):
                continue
            flat[plain("_".join(path[len(scope):]))] = value
        if not flat:
            fail("no net of %s in %s" % (args.scope, args.saif))

        matched = 0
        register_toggles = 0
        for name, master, pin in registers:
            match = REGISTER_NAME.match(name)
            value = flat.get(match.group(1)) if match else None
            if value is None:
                continue
            matched += 1
            zeros, ones, toggles = value
            register_toggles += toggles
            high = ones / float(zeros + ones) if zeros + ones else 0.0
            if pin == "QN":
                high = 1.0 - high
            lines.append("(INSTANCE %s (NET %s))" % (name, entry(pin, duration, high, toggles)))
        # Pins of the macros, which the timer cannot see through, from the
        # run's nets of the same instance
        macro_pins = read_lef_pins(args.lef)
        scopes = {}
        for path in nets:
            if path[:len(scope)] == scope and len(path) > len(scope) + 1:
                scopes.setdefault(plain("_".join(path[len(scope):-1])), path[:-1])
        macros = [(name, master) for name, master in cells if master in macro_pins]
        annotated = 0
        for name, master in macros:
            if name not in scopes:
                fail("the macro %s (%s) has no instance in the run" % (name, master))
            pins = []
            for pin in macro_pins[master]:
                value = nets.get(scopes[name] + (pin,))
                if value is None:
                    continue
                zeros, ones, toggles = value
                pins.append(entry(pin, duration, ones / float(zeros + ones) if zeros + ones else 0.0, toggles))
            if not pins:
                fail("no pin of the macro %s is named in the run" % name)
            annotated += len(pins)
            lines.append("(INSTANCE %s (NET %s))" % (name, " ".join(pins)))
        if macros:
            print("ir_activity: %s: %d pins of %d macros named in the run" % (design, annotated, len(macros)))

        inputs = [name for name, is_input in ports if is_input and name not in CLOCKS]
        found = 0
        for name in inputs:
            value = flat.get(plain(name))
            if value is None:
                continue
            found += 1
            zeros, ones, toggles = value
            lines.append(entry(name, duration, ones / float(zeros + ones) if zeros + ones else 0.0, toggles))
        register_share = 100.0 * matched / len(registers) if registers else 0.0
        port_share = 100.0 * found / len(inputs) if inputs else 100.0
        print("ir_activity: %s from %s over %.1f ns: %d of %d registers (%.1f%%) and %d of %d inputs (%.1f%%) named in the run, "
              "%d register toggles" % (design, args.scope, duration / 1e3, matched, len(registers), register_share, found,
                                       len(inputs), port_share, register_toggles))
        if register_share < args.min_matched or port_share < args.min_matched:
            fail("fewer than %.0f%% of the registers or inputs of %s are named in the run" % (args.min_matched, design))

    with open(args.out, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "%s")\n(DIVIDER / )\n'
                     "(TIMESCALE 1 ps)\n(DURATION %d)\n(INSTANCE %s\n" % (design, round(duration), design))
        ports_part = [line for line in lines if not line.startswith("(INSTANCE")]
        if ports_part:
            handle.write("(NET\n%s\n)\n" % "\n".join(ports_part))
        handle.write("\n".join(line for line in lines if line.startswith("(INSTANCE")))
        handle.write("\n)\n)\n")


if __name__ == "__main__":
    main()
