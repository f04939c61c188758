#!/usr/bin/env python3
# Scan chain tables and shift patterns

import argparse
import re
import sys
from pathlib import Path

PASS_CELLS = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

problems = []


def fail(text):
    print(f"scan-chains: {text}", file=sys.stderr)
    sys.exit(1)


def problem(text):
    problems.append(text)
    print(f"scan-chains: {text}")


# Read the chain definitions that the stitch wrote
def read_chain_file(path):
    chains = {}
    elements = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 6:
            index = int(words[1])
            chains[index] = {"in": words[2], "out": words[3], "flops": int(words[4]), "lockups": int(words[5])}
            elements[index] = []
        elif words[0] == "element" and len(words) == 6:
            index, position = int(words[1]), int(words[2])
            if index not in elements or position != len(elements[index]):
                fail(f"{path}:{number}: element out of order")
            elements[index].append({"instance": words[3], "clock": words[4], "output": words[5]})
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains:
        fail(f"{path}: no chains")
    for index, chain in chains.items():
        chain["elements"] = elements[index]
    return chains


# Split a netlist into tokens, keeping escaped names whole
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, outputs_of):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}
        self.outputs_of = outputs_of
        self.parse(tokens(Path(path).read_text()))
        self.index()

    # Name a net bit the same way wherever it is written
    def expand(self, items):
        bits = []
        position = 0

        def take():
            nonlocal position
            word = items[position]
            position += 1
            return word

        def term():
            nonlocal position
            word = take()
            if word == "{":
                inner = []
                while items[position] != "}":
                    if items[position] == ",":
                        position += 1
                        continue
                    inner.extend(term())
                position += 1
                return inner
            if "'" in word:
                width, value = word.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                return [f"const{digit}" for digit in digits.zfill(int(width))[-int(width):]]
            name = word[1:] if word.startswith("\\") else word
            if position < len(items) and items[position] == "[":
                high = int(items[position + 1])
                if items[position + 2] == ":":
                    low = int(items[position + 3])
                    position += 5
                else:
                    low = high
                    position += 3
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        while position < len(items):
            if items[position] == ",":
                position += 1
                continue
            bits.extend(term())
        return bits

    def parse(self, words):
        position = words.index("module")
        while words[position] != ";":
            position += 1
        position += 1
        while position < len(words) and words[position] != "endmodule":
            start = position
            while words[position] != ";":
                position += 1
            statement = words[start:position]
            position += 1
            head = statement[0]
            if head in ("input", "output", "wire", "inout"):
                rest = statement[1:]
                span = None
                if rest and rest[0] == "[":
                    span = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (word for word in rest if word != ","):
                    name = name[1:] if name.startswith("\\") else name
                    if span:
                        self.widths[name] = span
                    if head != "wire":
                        self.ports[name] = head
            elif head == "assign":
                equals = statement.index("=")
                left = self.expand(statement[1:equals])
                right = self.expand(statement[equals + 1:])
                for target, source in zip(left, right):
                    self.assigns[target] = source
            else:
                cell = head
                name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
                pins = {}
                cursor = 3
                while cursor < len(statement) - 1:
                    if statement[cursor] == ".":
                        pin = statement[cursor + 1]
                        depth = 0
                        end = cursor + 2
                        while True:
                            if statement[end] == "(":
                                depth += 1
                            elif statement[end] == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            end += 1
                        pins[pin] = self.expand(statement[cursor + 3:end])
                        cursor = end + 1
                    else:
                        cursor += 1
                self.instances[name] = (cell, pins)

    # Find the driver of every net bit
    def index(self):
        self.driver = {}
        for name, direction in self.ports.items():
            if direction == "input":
                for bit in self.expand([name]):
                    self.driver[bit] = ("port", bit)
        for target, source in self.assigns.items():
            self.driver[target] = ("assign", source)
        for name, (cell, pins) in self.instances.items():
            outputs = self.outputs_of(cell)
            for pin, bits in pins.items():
                if pin in outputs:
                    for position, bit in enumerate(reversed(bits)):
                        self.driver[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{position}]")

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        if pin not in pins or len(pins[pin]) != 1:
            return None
        return pins[pin][0]

    # Walk back from a net through buffers and inverters to its source
    def trace(self, net):
        inversions = 0
        cells = []
        for _ in range(1000):
            if net is None:
                return None, inversions, cells
            source = self.driver.get(net)
            if source is None:
                return ("undriven", net), inversions, cells
            if source[0] == "port":
                return ("port", net), inversions, cells
            if source[0] == "assign":
                net = source[1]
                if net.startswith("const"):
                    return ("constant", net), inversions, cells
                continue
            instance, pin = source[1], source[2]
            cell = CELL_SUFFIX.sub("", self.instances[instance][0])
            if PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
                if INVERT_CELLS.match(cell):
                    inversions += 1
                cells.append(instance)
                net = self.pin_net(instance, "A")
                continue
            return ("pin", instance, pin), inversions, cells
        return ("loop", net), inversions, cells


# Tell a flop whose clock pin is tied to a constant, such as a spare flop,
# which cannot shift and so stands on no chain
def clock_tied(netlist, instance):
    source, _, _ = netlist.trace(netlist.pin_net(instance, "CLK"))
    if source is None or source[0] not in ("constant", "pin"):
        return False
    return source[0] == "constant" or CELL_SUFFIX.sub("", netlist.instances[source[1]][0]).startswith("TIE")


# Read the output pins of every cell model
def cell_outputs(model_dir, extra):
    outputs = {}
    for path in sorted(Path(model_dir).glob("*.v")):
        for match in re.finditer(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.S | re.M):
            names = re.findall(r"^\s*output\s+([^;]+);", match.group(2), re.M)
            outputs[match.group(1)] = {name.strip() for group in names for name in group.split(",")}
    outputs.update(extra)

    def lookup(cell):
        if cell in outputs:
            return outputs[cell]
        return outputs.get(CELL_SUFFIX.sub("_ASAP7_75t_R", cell), set())
    return lookup


def describe(source):
    if source is None:
        return "an unconnected pin"
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    return f"{source[0]} {source[1]}"


# Check one chain of one netlist against its file, and count its inversions
def trace_chain(netlist, chain, label, in_net=None, out_net=None):
    elements = chain["elements"]
    inversions = 0
    expected = ("port", in_net or chain["in"])
    for position, element in enumerate(elements):
        instance = element["instance"]
        if instance not in netlist.instances:
            problem(f"{label}: element {position} ({instance}) is not in {netlist.path}")
            return None
        cell = netlist.instances[instance][0]
        data_pin = "SI" if cell.startswith("SDF") else "D"
        source, count, _ = netlist.trace(netlist.pin_net(instance, data_pin))
        if source != expected:
            problem(f"{label}: {instance}/{data_pin} is fed by {describe(source)}, the chain file gives {describe(expected)}")
            return None
        inversions += count
        if element["output"] == "QN":
            inversions += 1
        expected = ("pin", instance, element["output"])
    out_port = out_net or chain["out"]
    source, count, _ = netlist.trace(out_port)
    if source != expected:
        problem(f"{label}: {out_port} is fed by {describe(source)}, the chain file gives {describe(expected)}")
        return None
    return inversions + count


def main():
    parser = argparse.ArgumentParser(description="check the stitch's chain file against a netlist")
    parser.add_argument("--level", choices=("bank", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--bank-netlist")
    parser.add_argument("--bank-chains")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--bank-offset", type=int, default=12)
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--width", type=int, required=True, help="width of scan_in")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.netlist, args.chains, args.bank_netlist, args.bank_chains):
        if path and not Path(path).is_file():
            fail(f"{path} not found")
    if args.level == "top" and not (args.bank_netlist and args.bank_chains):
        fail("the top needs the bank's netlist and chain file")

    # Read the bank netlist first, because the top needs its ports
    bank_outputs = {}
    bank = None
    bank_chains = None
    if args.level == "top":
        bank = Netlist(args.bank_netlist, cell_outputs(args.cells, {}))
        bank_outputs = {"rob_bank": {name for name, direction in bank.ports.items() if direction == "output"}}
        bank_chains = read_chain_file(args.bank_chains)
    netlist = Netlist(args.netlist, cell_outputs(args.cells, bank_outputs))
    chains = read_chain_file(args.chains)
    print(f"scan-chains: {args.netlist}: {len(netlist.instances)} instances, {len(chains)} chains in {args.chains}")

    # Find scan flops that no chain holds, and count the other flops
    levels = [(args.level, chains, netlist)]
    if args.level == "top":
        levels.append(("bank", bank_chains, bank))
    for name, level_chains, level_netlist in levels:
        stitched = {element["instance"] for chain in level_chains.values() for element in chain["elements"]}
        unstitched = [instance for instance, (cell, _) in level_netlist.instances.items()
                      if cell.startswith("SDFH") and instance not in stitched]
        tied = [instance for instance in unstitched if clock_tied(level_netlist, instance)]
        loose = [instance for instance in unstitched if instance not in tied]
        if loose:
            problem(f"{name}: {len(loose)} scan flops on no chain, such as {loose[0]}")
        if tied:
            print(f"scan-chains: {name}: {len(tied)} scan flops with a tied clock, such as spare flops, on no chain")
        others = [instance for instance, (cell, _) in level_netlist.instances.items()
                  if re.match(r"(DFF|DHL|DLL)", cell) and instance not in stitched]
        units = sorted({re.split(r"[.\[]", instance)[0] for instance in others})
        print(f"scan-chains: {name}: {len(stitched)} chain elements, {len(others)} other flops and latches"
              f"{' in ' + ' '.join(units) if units else ''}")

    # Trace the level's own chains
    rows = []
    for index in sorted(chains):
        chain = chains[index]
        port = int(re.search(r"\[(\d+)\]", chain["in"]).group(1))
        if chain["in"] != f"scan_in[{port}]" or chain["out"] != f"scan_out[{port}]":
            problem(f"chain {index}: ports {chain['in']} and {chain['out']} do not pair")
        flops = sum(1 for element in chain["elements"] if element["output"] == "QN")
        if flops != chain["flops"] or len(chain["elements"]) != chain["flops"] + chain["lockups"]:
            problem(f"chain {index}: header gives {chain['flops']} flops and {chain['lockups']} lockups, "
                    f"the elements give {flops} and {len(chain['elements']) - flops}")
        inversions = trace_chain(netlist, chain, f"chain {index}")
        rows.append((port, f"{args.level}_{index}", chain["flops"], inversions))

    # Trace the bank chains through the top, one copy per bank instance
    if args.level == "top":
        bank_inversions = {}
        for index in sorted(bank_chains):
            bank_inversions[index] = trace_chain(bank, bank_chains[index], f"bank chain {index}")
        for number in range(args.banks):
            instance = f"u_bank{number}"
            if instance not in netlist.instances:
                problem(f"{instance} is not in {args.netlist}")
                continue
            for index in sorted(bank_chains):
                port = args.bank_offset + len(bank_chains) * number + index
                label = f"bank{number}_{index}"
                source, into, _ = netlist.trace(netlist.pin_net(instance, f"scan_in[{index}]"))
                if source != ("port", f"scan_in[{port}]"):
                    problem(f"{label}: {instance}/scan_in[{index}] is fed by {describe(source)}, not scan_in[{port}]")
                source, out_of, _ = netlist.trace(f"scan_out[{port}]")
                if source != ("pin", instance, f"scan_out[{index}]"):
                    problem(f"{label}: scan_out[{port}] is fed by {describe(source)}, not {instance}/scan_out[{index}]")
                inversions = bank_inversions[index]
                if inversions is not None:
                    inversions += into + out_of
                rows.append((port, label, bank_chains[index]["flops"], inversions))

    # Find scan ports that no chain uses
    used = {row[0] for row in rows}
    if len(used) != len(rows):
        problem("two chains share a scan port")
    missing = sorted(set(range(args.width)) - used)
    if missing:
        problem(f"no chain on scan ports {missing}")

    # Write the chain table with port, length, inversion (2 when unknown) and name
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rows.sort()
    with open(out / "chains.txt", "w") as table:
        for port, label, flops, inversions in rows:
            table.write(f"{port} {flops} {2 if inversions is None else inversions % 2} {label}\n")

    print(f"scan-chains: {len(rows)} chains of {min(row[2] for row in rows)} to {max(row[2] for row in rows)} flops, "
          f"table written to {out}")
    if problems:
        print(f"scan-chains: {len(problems)} differences between the chain files and the netlists")
        (out / "problems.txt").write_text("".join(f"{text}\n" for text in problems))
        sys.exit(3)


if __name__ == "__main__":
    main()
