#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW_SCRIPTS = os.path.join(os.path.dirname(HERE), "flow", "scripts")

CORNERS = ["slow", "typical", "fast"]
SPEF_CORNERS = ["slow", "fast"]
# The typical corner is timed on the slow corner's wires, the kit's only set,
# and each corner is named as the sign-off report names it
TIMED_CORNERS = {"slow": ("slow", "SS"), "typical": ("slow", "TT"), "fast": ("fast", "FF")}
MODES = ["func", "bist", "shift", "capture"]
VIEWS = ["lef", "lib", "netlist", "spef", "sdc", "gds"]
TIME_OUT = 1800

LEVELS = {
    "rob_bank": {"clocks": ["clk"], "macros": {"fakeregfile_64x64": 4, "fakeregfile_32x46": 1},
                 "layers": ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]},
    "rob_top": {"clocks": ["clk", "cfg_clk", "tap_tck"], "macros": {"rob_bank": 8},
                "layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9",
                           "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]},
}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


def progress(text):
    print("handoff readback: %s" % text, flush=True)


def netlist_ports(path, level):
    """Bit names and directions of the level's ports, from its netlist."""
    text = open(path).read()
    start = text.find("module %s " % level)
    if start < 0:
        start = text.find("module %s(" % level)
    if start < 0:
        raise ValueError("no module %s in %s" % (level, path))
    end = text.find("endmodule", start)
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text[start:end], re.M):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
        else:
            ports[name] = direction
    return ports


def write_probe(netlist, level, path):
    """A design that holds the level alone, each pin on a port of its name."""
    text = open(netlist).read()
    start = text.find("module %s " % level)
    end = text.find("endmodule", start)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;", text[start:end], re.M)
    names = [name for _, _, name in declarations]
    lines = ["module handoff_probe (%s);" % ", ".join(names)]
    lines += ["  %s %s%s;" % (kind, width or "", name) for kind, width, name in declarations]
    lines.append("  %s u_block (%s);" % (level, ", ".join(".%s(%s)" % (name, name) for name in names)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def def_die(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                return [v / units for v in values[:4]]
    raise ValueError("no DIEAREA in %s" % path)


def results(log):
    """The key=value pairs of every 'readback result' line."""
    found = {}
    for line in log.splitlines():
        if line.startswith("readback result "):
            for pair in line[len("readback result "):].split():
                if "=" in pair:
                    key, value = pair.split("=", 1)
                    found[key] = value
    return found


def warnings_between(log, section):
    """Warnings and errors that the tool printed inside a marked section."""
    inside = False
    found = []
    for line in log.splitlines():
        if line == "readback begin %s" % section:
            inside = True
        elif line == "readback end %s" % section:
            inside = False
        elif inside and re.match(r"\[?(Warning|WARNING|Error|ERROR)", line):
            found.append(line.strip())
    return found


def unclocked_pins(log):
    """Pins that check_setup lists after its warning on unclocked register
    pins, or None where it gives no such warning."""
    inside = False
    listing = None
    for line in log.splitlines():
        if line == "readback begin check":
            inside = True
        elif line == "readback end check":
            break
        elif inside and re.match(r"Warning: There are \d+ unclocked register/latch pins\.", line):
            listing = []
        elif inside and listing is not None and line.startswith("  ") and line.strip():
            listing.append(line.strip())
        elif inside and listing is not None:
            break
    return listing


class Readback:
    def __init__(self, args):
        self.args = args
        self.checks = []

    def level_dir(self, level):
        return os.path.join(self.args.views, level)

    def out_dir(self, level):
        folder = os.path.join(self.args.out, level, "readback")
        os.makedirs(folder, exist_ok=True)
        return folder

    def view(self, level, suffix):
        if suffix == ".lef" and self.args.lef:
            return os.path.abspath(self.args.lef)
        if suffix.endswith(".spef") and self.args.spef:
            return os.path.abspath(self.args.spef)
        return os.path.join(self.level_dir(level), level + suffix)

    def libs(self, level, corner):
        cells = getattr(self.args, "libs_" + corner).split()
        macros = self.args.regfile_libs.split()
        if level == "rob_top":
            macros.append(os.path.join(self.level_dir("rob_bank"), "rob_bank_%s.lib" % corner))
        return cells + macros

    def run(self, name, level, command, environment):
        """Run one tool session, keep its log, and return the log's text."""
        log_path = os.path.join(self.out_dir(level), name + ".log")
        started = time.time()
        env = dict(os.environ, READ_LEVEL=level, **environment)
        try:
            done = subprocess.run(command, env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                  text=True, timeout=TIME_OUT, cwd=self.out_dir(level))
            text, code = done.stdout, done.returncode
        except subprocess.TimeoutExpired as error:
            text, code = (error.stdout or b"").decode(errors="replace"), "time-out"
        with open(log_path, "w") as handle:
            handle.write("# %s\n" % " ".join(command))
            handle.write(text)
        progress("%s %s ran in %.0f s" % (level, name, time.time() - started))
        return text, code, log_path

    def judge(self, level, name, log_path, problems, summary):
        verdict = "FAIL" if problems else "PASS"
        self.checks.append((level, name, verdict, problems, summary, log_path))
        with open(log_path, "a") as handle:
            handle.write("\nreadback verdict %s %s: %s\n" % (verdict, name, "; ".join(problems) or summary))
        progress("%s %s %s: %s" % (verdict, level, name, "; ".join(problems) or summary))

    # Abstract, in the router
    def lef(self, level):
        view = self.view(level, ".lef")
        if not os.path.isfile(view):
            return self.judge(level, "lef", os.path.join(self.out_dir(level), "lef.log"), ["no file %s" % view], "")
        text, code, log = self.run("lef", level, [self.args.openroad, "-no_splash", "-threads", "1", "-exit",
                                                  os.path.join(FLOW_SCRIPTS, "handoff_read_lef.tcl")],
                                   {"READ_LEFS": self.args.cell_lefs,
                                    "READ_VIEW": view, "READ_WORK": self.out_dir(level),
                                    "READ_SITE": self.args.site, "READ_TRACKS": self.args.tracks})
        found = results(text)
        problems = ["the router stopped (exit %s)" % code] if code != 0 else []
        problems += warnings_between(text, "read")
        if found.get("macro") != level:
            problems.append("no macro %s in the abstract" % level)
            return self.judge(level, "lef", log, problems, "")
        die = def_die(os.path.join(self.level_dir(level), "inputs", "6_final.def"))
        size = (float(found["width"]), float(found["height"]))
        if abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
            problems.append("size %.3f x %.3f um against the die's %.3f x %.3f um"
                            % (size[0], size[1], die[2] - die[0], die[3] - die[1]))
        if found.get("class") != "BLOCK":
            problems.append("class %s, not BLOCK" % found.get("class"))
        pins = {}
        for line in text.splitlines():
            if line.startswith("readback pin "):
                _, _, name, direction, use, shapes, layers = (line.split() + [""])[:7]
                pins[name] = (direction.lower(), use, int(shapes), layers)
        ports = netlist_ports(os.path.join(self.level_dir(level), level + ".v"), level)
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
        if missing:
            problems.append("%d ports of the netlist have no pin, such as %s" % (len(missing), missing[0]))
        if extra:
            problems.append("%d pins are no port of the netlist, such as %s" % (len(extra), extra[0]))
        turned = [name for name in ports if name in pins and pins[name][0] != ports[name]]
        if turned:
            problems.append("%d pins differ in direction, such as %s" % (len(turned), turned[0]))
        bare = [name for name, pin in pins.items() if pin[2] == 0]
        if bare:
            problems.append("%d pins have no shape, such as %s" % (len(bare), bare[0]))
        for supply, use in SUPPLIES.items():
            if supply not in pins or pins[supply][1] != use:
                problems.append("no %s pin %s" % (use.lower(), supply))
        if found.get("probe") != "placed":
            problems.append("the probe floorplan did not take the macro")
        signal_layers = sorted({layer for name, pin in pins.items() if name not in SUPPLIES
                                for layer in pin[3].split(",")})
        supply_layers = sorted({layer for name in SUPPLIES if name in pins for layer in pins[name][3].split(",")})
        self.judge(level, "lef", log, problems,
                   "macro %s %.3f x %.3f um, %d pins (%d signal on %s, supplies on %s), %s obstructions, "
                   "placed in a probe floorplan" % (level, size[0], size[1], len(pins), len(pins) - len(SUPPLIES),
                                                    "/".join(signal_layers), "/".join(supply_layers),
                                                    found.get("obstructions")))

    # Timing views, in the timing analyzer
    def lib(self, level, corner):
        view = self.view(level, "_%s.lib" % corner)
        name = "lib_" + corner
        if not os.path.isfile(view):
            self.judge(level, name, os.path.join(self.out_dir(level), name + ".log"), ["no file %s" % view], "")
            return None
        probe = os.path.join(self.out_dir(level), "handoff_probe.v")
        write_probe(os.path.join(self.level_dir(level), level + ".v"), level, probe)
        text, code, log = self.run(name, level, [self.args.sta, "-no_splash", "-threads", "1", "-exit",
                                                 os.path.join(FLOW_SCRIPTS, "handoff_read_timing.tcl")],
                                   {"READ_STEP": "lib", "READ_VIEW": view, "READ_PROBE": probe,
                                    "READ_CLOCKS": " ".join(LEVELS[level]["clocks"])})
        found = results(text)
        problems = ["the timing analyzer stopped (exit %s)" % code] if code != 0 else []
        problems += warnings_between(text, "read")
        ports = netlist_ports(os.path.join(self.level_dir(level), level + ".v"), level)
        inputs = sum(1 for direction in ports.values() if direction == "input")
        if found.get("cell") != level:
            problems.append("no cell %s" % level)
        elif (int(found["inputs"]), int(found["outputs"])) != (inputs, len(ports) - inputs):
            problems.append("%s inputs and %s outputs against the netlist's %d and %d"
                            % (found["inputs"], found["outputs"], inputs, len(ports) - inputs))
        if "clock_to_output_max" not in found:
            problems.append("no clock-to-output path in the probe design")
            self.judge(level, name, log, problems, "")
            return None
        self.judge(level, name, log, problems,
                   "library %s, %s inputs, %s outputs, arcs %s; clock to output %s to %s ps, "
                   "input setup up to %s ps, hold up to %s ps"
                   % (found["library"], found["inputs"], found["outputs"], found["arcs"],
                      found["clock_to_output_min"], found["clock_to_output_max"], found["input_setup"],
                      found["input_hold"]))
        return float(found["clock_to_output_max"]), float(found["clock_to_output_min"])

    def corners(self, level, delays):
        """Each corner's view must be faster than the one before it."""
        log = os.path.join(self.out_dir(level), "lib_corners.log")
        problems = []
        for slower, faster in zip(CORNERS, CORNERS[1:]):
            if delays.get(slower) is None or delays.get(faster) is None:
                problems.append("no figures of %s and %s to compare" % (slower, faster))
            elif not (delays[slower][0] > delays[faster][0] and delays[slower][1] > delays[faster][1]):
                problems.append("the %s view is no faster than the %s view (clock to output %s against %s ps)"
                                % (faster, slower, delays[faster], delays[slower]))
        with open(log, "w") as handle:
            for corner in CORNERS:
                handle.write("%s clock to output (max, min) ps: %s\n" % (corner, delays.get(corner)))
        self.judge(level, "lib_corners", log, problems,
                   "clock to output falls from slow to fast: %s" %
                   ", ".join("%s %.1f ps" % (corner, delays[corner][0]) for corner in CORNERS if delays.get(corner)))

    def netlist(self, level):
        view = self.view(level, ".v")
        text, code, log = self.run("netlist", level, [self.args.sta, "-no_splash", "-threads", "1", "-exit",
                                                      os.path.join(FLOW_SCRIPTS, "handoff_read_timing.tcl")],
                                   {"READ_STEP": "netlist", "READ_LIBS": " ".join(self.libs(level, "slow")),
                                    "READ_NETLIST": view})
        found = results(text)
        problems = ["the timing analyzer stopped (exit %s)" % code] if code != 0 else []
        problems += warnings_between(text, "link")
        ports = netlist_ports(view, level)
        if "instances" not in found:
            problems.append("the netlist did not link")
            return self.judge(level, "netlist", log, problems, "")
        if int(found["ports"]) != len(ports):
            problems.append("%s ports linked against %d declared" % (found["ports"], len(ports)))
        macros = dict(pair.split(":") for pair in found["macros"].split(",") if pair)
        expected = LEVELS[level]["macros"]
        if {name: int(count) for name, count in macros.items()} != expected:
            problems.append("macros %s, expected %s" % (found["macros"], expected))
        self.judge(level, "netlist", log, problems,
                   "%s ports, %s instances (%s cells, %s registers), macros %s, %s nets"
                   % (found["ports"], found["instances"], found["cells"], found["registers"], found["macros"],
                      found["nets"]))

    def spef(self, level, corner):
        view = self.view(level, "_%s.spef" % corner)
        name = "spef_" + corner
        if not os.path.isfile(view):
            return self.judge(level, name, os.path.join(self.out_dir(level), name + ".log"),
                              ["no file %s" % view], "")
        text, code, log = self.run(name, level, [self.args.sta, "-no_splash", "-threads", "1", "-exit",
                                                 os.path.join(FLOW_SCRIPTS, "handoff_read_timing.tcl")],
                                   {"READ_STEP": "spef", "READ_LIBS": " ".join(self.libs(level, corner)),
                                    "READ_NETLIST": self.view(level, ".v"), "READ_VIEW": view})
        found = results(text)
        problems = ["the timing analyzer stopped (exit %s)" % code] if code != 0 else []
        read = warnings_between(text, "read")
        if read:
            problems.append("%d warnings while reading, such as %s" % (len(read), read[0]))
        with open(view) as handle:
            header = handle.read(2000)
        design = re.search(r'\*DESIGN\s+"([^"]*)"', header)
        if not design or design.group(1) != level:
            problems.append("the SPEF is of design %s" % (design.group(1) if design else "unknown"))
        if "loaded_unannotated" not in found:
            problems.append("no annotation report")
            return self.judge(level, name, log, problems, "")
        if int(found["loaded_unannotated"]):
            problems.append("%s loaded nets without parasitics, such as %s"
                            % (found["loaded_unannotated"], found.get("first", "?")))
        self.judge(level, name, log, problems,
                   "design %s, %s nets, every loaded net annotated (%s drivers without a load have none)"
                   % (level, found["nets"], found["unannotated"]))

    def sdc(self, level, mode, corner):
        view = self.view(level, "_%s_%s.sdc" % (mode, corner))
        name = "sdc_%s_%s" % (mode, corner)
        if not os.path.isfile(view):
            self.judge(level, name, os.path.join(self.out_dir(level), name + ".log"), ["no file %s" % view], "")
            return None
        text, code, log = self.run(name, level, [self.args.sta, "-no_splash", "-threads", "1", "-exit",
                                                 os.path.join(FLOW_SCRIPTS, "handoff_read_timing.tcl")],
                                   {"READ_STEP": "sdc", "READ_LIBS": " ".join(self.libs(level, corner)),
                                    "READ_NETLIST": self.view(level, ".v"), "READ_VIEW": view,
                                    "READ_SPEF": self.view(level, "_%s.spef" % TIMED_CORNERS[corner][0])})
        found = results(text)
        problems = ["the timing analyzer stopped (exit %s)" % code] if code != 0 else []
        read = warnings_between(text, "read")
        if read:
            problems.append("%d warnings while reading, such as %s" % (len(read), read[0]))
        # The spare flops have their clock pins tied low by plan, so their
        # clock pins may stand unclocked; any other unclocked pin is a fault
        checked = warnings_between(text, "check")
        spares = 0
        unclocked = unclocked_pins(text)
        if unclocked is not None:
            stated = re.search(r"There are (\d+) unclocked", " ".join(checked))
            others = [pin for pin in unclocked if not re.match(r"spare_\S+/CLK$", pin)]
            if not stated or int(stated.group(1)) != len(unclocked) or others or not unclocked:
                problems.append("check_setup: %d unclocked register pins listed against %s stated, such as %s"
                                % (len(unclocked), stated.group(1) if stated else "none",
                                   (others or unclocked or ["none"])[0]))
            else:
                spares = len(unclocked)
                checked = [line for line in checked if "unclocked register/latch pins" not in line]
        if checked:
            problems.append("check_setup: %s" % checked[0])
        with open(view) as handle:
            sourced = [line.strip() for line in handle if re.match(r"\s*source\s", line)]
        if sourced:
            problems.append("the SDC sources %s" % sourced[0])
        if "setup" not in found:
            problems.append("no slack")
            self.judge(level, name, log, problems, "")
            return None
        self.judge(level, name, log, problems,
                   "%s clocks, worst setup %s ps, hold %s ps%s"
                   % (found["clocks"], found["setup"], found["hold"],
                      ", %d spare flops' clock pins tied and unclocked" % spares if spares else ""))
        return float(found["setup"]), float(found["hold"])

    def signoff(self, level, slacks):
        """The level's slack from its own views against the sign-off run."""
        log = os.path.join(self.out_dir(level), "signoff_slack.log")
        problems = []
        lines = []
        compared = 0
        layout_hash = sha256(os.path.join(self.level_dir(level), "inputs", "6_final.def"))
        constraints_hash = sha256(self.args.constraints % level)
        report, data = None, None
        for candidate in self.args.slack_report.get(level, []):
            if not os.path.isfile(candidate):
                lines.append("no report %s" % candidate)
                continue
            found = json.load(open(candidate))
            hashes = found.get("inputs") or {}
            layout = [hashes[name] for name in hashes if name.endswith("/6_final.def")]
            constraints = [hashes[name] for name in hashes if name.endswith("/%s.sdc" % level)]
            # The report hashes its inputs at the end of the run, so a layout
            # written during the run would pass for the one that it timed. An
            # ECO's report also lists the layout that the ECO started from.
            marker = os.path.join(os.path.dirname(candidate), ".signoff")
            started = os.path.getmtime(marker) if os.path.exists(marker) else os.path.getmtime(candidate)
            if layout_hash not in layout:
                lines.append("report %s is of another layout" % candidate)
            elif os.path.getmtime(os.path.join(self.level_dir(level), "inputs", "6_final.def")) >= started:
                lines.append("report %s started before the layout was written" % candidate)
            elif constraints != [constraints_hash]:
                lines.append("report %s read other constraints" % candidate)
            else:
                report, data = candidate, found
                lines.append("report %s is of this layout and these constraints" % candidate)
                break
        if data is None:
            problems.append("no sign-off report of this layout and these constraints")
        else:
            figures = signoff_figures(data)
            for (mode, corner), (setup, hold) in sorted(slacks.items()):
                for kind, own in (("setup", setup), ("hold", hold)):
                    theirs = figures.get((kind, mode, TIMED_CORNERS[corner][1]))
                    if theirs is None:
                        problems.append("sign-off gives no %s slack in %s at %s" % (kind, mode, corner))
                        continue
                    delta = own - theirs
                    compared += 1
                    lines.append("%-5s %-8s %-8s own %7.1f ps  sign-off %7.1f ps  difference %+5.1f ps"
                                 % (kind, mode, corner, own, theirs, delta))
                    if abs(delta) > self.args.slack_tolerance:
                        problems.append("%s %s %s differs by %+.1f ps" % (kind, mode, corner, delta))
            if not compared:
                problems.append("nothing to compare")
        with open(log, "w") as handle:
            handle.write("sign-off report: %s\n" % report)
            handle.write("\n".join(lines) + "\n")
        own_setup = min([setup for setup, _ in slacks.values()] or [float("nan")])
        own_hold = min([hold for _, hold in slacks.values()] or [float("nan")])
        self.judge(level, "signoff_slack", log, problems,
                   "worst setup %.1f ps and hold %.1f ps from the views, %d figures within %.1f ps of sign-off"
                   % (own_setup, own_hold, compared, self.args.slack_tolerance))

    def gds(self, level):
        view = self.view(level, ".gds")
        text, code, log = self.run("gds", level, [self.args.klayout_python, os.path.join(HERE, "handoff_gds.py"),
                                                  "--gds", view, "--lyt", self.args.lyt, "--def",
                                                  os.path.join(self.level_dir(level), "inputs", "6_final.def")], {})
        found = results(text)
        problems = ["KLayout stopped (exit %s)" % code] if code != 0 else []
        if found.get("top_cells") != level:
            problems.append("top cells %s, not %s alone" % (found.get("top_cells"), level))
            return self.judge(level, "gds", log, problems, "")
        if found["missing_cells"] != "-":
            problems.append("cells of the layout missing from the GDS: %s" % found["missing_cells"])
        empty = [name for name in found["empty_cells"].split(",") if name != "-"]
        unexpected = [name for name in empty if not fnmatch.fnmatch(name, self.args.allow_empty)]
        if unexpected:
            problems.append("cells without shapes: %s" % ",".join(unexpected))
        layers = found["layers"].split(",")
        absent = [layer for layer in LEVELS[level]["layers"] if layer not in layers]
        if absent:
            problems.append("layers without shapes: %s" % ",".join(absent))
        box = [float(v) for v in found["box"].split(",")]
        die = [float(v) for v in found["die"].split(",")]
        if box[0] < die[0] - 0.001 or box[1] < die[1] - 0.001 or box[2] > die[2] + 0.001 or box[3] > die[3] + 0.001:
            problems.append("shapes reach outside the die: %s against %s" % (found["box"], found["die"]))
        self.judge(level, "gds", log, problems,
                   "top cell %s, %s cells, %s masters of the layout all present, empty only %s, layers %s"
                   % (level, found["cells"], found["masters"], ",".join(empty) or "none",
                      ",".join(layer for layer in layers if re.match(r"^[MV]\d$", layer))))


def signoff_figures(data):
    """(kind, mode, corner) to slack in ps, from a sign-off report."""
    figures = {}
    for key, value in (data.get("figures") or {}).items():
        match = re.match(r"(setup|hold)_slack_(\w+?)_([A-Z]+)_ns$", key)
        if match and isinstance(value, (int, float)):
            figures[(match.group(1), match.group(2), match.group(3))] = value * 1000
    return figures


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS))
    parser.add_argument("--only", default=",".join(VIEWS))
    parser.add_argument("--lef", help="read this abstract in place of the level's")
    parser.add_argument("--spef", help="read this SPEF in place of the level's")
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--regfile-lefs", required=True)
    parser.add_argument("--regfile-libs", required=True)
    parser.add_argument("--libs-slow", required=True)
    parser.add_argument("--libs-typical", required=True)
    parser.add_argument("--libs-fast", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--allow-empty", default="fakeregfile_*")
    parser.add_argument("--slack-report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="compare the level's slack with this sign-off report")
    parser.add_argument("--constraints", default="flow/sdc/%s.sdc")
    parser.add_argument("--slack-tolerance", type=float, default=1.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--klayout-python", default=sys.executable)
    parser.add_argument("--summary")
    args = parser.parse_args()
    args.views = os.path.abspath(args.views)
    args.out = os.path.abspath(args.out or args.views)
    levels = args.level or ["rob_bank", "rob_top"]
    reports = {}
    for entry in args.slack_report:
        level, path = entry.split("=", 1)
        reports.setdefault(level, []).append(path)
    args.slack_report = reports
    only = args.only.split(",")
    unknown = [view for view in only if view not in VIEWS]
    if unknown:
        sys.exit("handoff readback: unknown views %s" % ",".join(unknown))

    readback = Readback(args)
    for level in levels:
        if not os.path.isdir(readback.level_dir(level)):
            sys.exit("handoff readback: no views of %s in %s" % (level, args.views))
        progress("reading back %s: %s" % (level, ", ".join(only)))
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = {}
            if "lef" in only:
                jobs[pool.submit(readback.lef, level)] = ("lef",)
            if "netlist" in only:
                jobs[pool.submit(readback.netlist, level)] = ("netlist",)
            if "gds" in only:
                jobs[pool.submit(readback.gds, level)] = ("gds",)
            if "lib" in only:
                for corner in CORNERS:
                    jobs[pool.submit(readback.lib, level, corner)] = ("lib", corner)
            if "spef" in only:
                for corner in SPEF_CORNERS:
                    jobs[pool.submit(readback.spef, level, corner)] = ("spef", corner)
            if "sdc" in only:
                for mode in MODES:
                    for corner in TIMED_CORNERS:
                        jobs[pool.submit(readback.sdc, level, mode, corner)] = ("sdc", mode, corner)
            delays = {}
            slacks = {}
            for job in concurrent.futures.as_completed(jobs):
                kind = jobs[job]
                try:
                    value = job.result()
                except (OSError, ValueError, KeyError) as error:
                    name = "_".join(kind)
                    readback.judge(level, name, os.path.join(readback.out_dir(level), name + ".log"),
                                   ["the readback stopped: %s" % error], "")
                    value = None
                if kind[0] == "lib":
                    delays[kind[1]] = value
                elif kind[0] == "sdc" and value is not None:
                    slacks[(kind[1], kind[2])] = value
        if "lib" in only:
            readback.corners(level, delays)
        if "sdc" in only and level in args.slack_report:
            readback.signoff(level, slacks)

    # Summary
    passed = sum(1 for check in readback.checks if check[2] == "PASS")
    failed = len(readback.checks) - passed
    lines = ["Hand-off views read back from %s" % args.views, ""]
    order = {name: index for index, name in enumerate(
        ["lef", "gds", "netlist"] + ["lib_" + corner for corner in CORNERS] + ["lib_corners"]
        + ["spef_" + corner for corner in SPEF_CORNERS]
        + ["sdc_%s_%s" % (mode, corner) for mode in MODES for corner in TIMED_CORNERS] + ["signoff_slack"])}
    readback.checks.sort(key=lambda check: (levels.index(check[0]), order.get(check[1], len(order))))
    for level, name, verdict, problems, summary, log in readback.checks:
        lines.append("%-4s %-8s %-20s %s" % (verdict, level, name, "; ".join(problems) or summary))
        lines.append("     log %s" % os.path.relpath(log, args.out))
    lines += ["", "%d passed, %d failed" % (passed, failed)]
    summary = args.summary or os.path.join(args.out, "readback.txt")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    progress("wrote %s" % summary)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not readback.checks else 0)


if __name__ == "__main__":
    main()
