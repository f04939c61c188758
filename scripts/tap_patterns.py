#!/usr/bin/env python3
# TAP vector patterns

import argparse
import sys
from pathlib import Path

IR_IDCODE = 0b0001
IR_MBIST = 0b1000
IR_BYPASS = 0b1111
IR_CAPTURE = 0b0001
IDCODE = 0x1B0BC0DF
BANKS = 8
SEQUENCER_BITS = 10
STATUS_BITS = 3
MARKER = [1, 0, 1, 1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 1]

FORMAT = """\
# One line per TCK cycle, oldest first. Lines that begin with '#' are
# comments, and those that begin with '## ' name the step that follows.
#
#   TRST_N TMS TDI TDO MASK LABEL
#
# TRST_N, TMS and TDI are driven while TCK is low, at least 5 ns before its
# rising edge, and held through it. TDO is the value expected on tap_tdo at
# that rising edge, and it is compared only where MASK is 1. LABEL names the
# bit that TDO carries (such as go3 for bank 3's go, sib4 for SIB4, mark for
# the marker that shows a register's length), or '-'. TCK runs at 50 MHz
# (20 ns), and the core clock at 900 MHz wherever the TAP starts BIST.
"""


def bits_of(value, width):
    return [(value >> position) & 1 for position in range(width)]


class Tap:
    """Writes TCK cycles and keeps the expected state of the TAP and the SIB network."""

    def __init__(self):
        self.lines = []
        self.sib_open = [0] * (BANKS + 1)
        self.sequencer = 0
        self.instruction = IR_IDCODE
        self.status = [None] * BANKS

    def step(self, text):
        self.lines.append(f"## {text}")

    def note(self, text):
        self.lines.append(f"# {text}")

    def clock(self, tms, tdi=0, tdo=None, label="-", trst=1):
        expected = 0 if tdo is None else tdo
        self.lines.append(f"{trst} {tms} {tdi} {expected} {0 if tdo is None else 1} {label}")

    # Reset by TMS from any state, ending in Run-Test/Idle
    def reset_by_tms(self):
        for _ in range(5):
            self.clock(1)
        self.clock(0)
        self.after_reset()

    # Reset by tap_trst_n, ending in Run-Test/Idle; tap_tdo must read 0 meanwhile
    def reset_by_trst(self):
        self.clock(1, trst=0, tdo=0, label="trst")
        self.clock(1, trst=0, tdo=0, label="trst")
        self.clock(0)
        self.after_reset()

    def after_reset(self):
        self.sib_open = [0] * (BANKS + 1)
        self.sequencer = 0
        self.instruction = IR_IDCODE

    def idle(self, cycles):
        for _ in range(cycles):
            self.clock(0)

    # Shift a register from Run-Test/Idle back to it. The marker goes in first,
    # so it leaves behind the captured bits and shows the register's length.
    def shift(self, instruction, contents, captured, labels):
        stream = MARKER + contents
        self.clock(1)
        if instruction:
            self.clock(1)
        self.clock(0)
        self.clock(0)
        length = len(contents)
        for position, tdi in enumerate(stream):
            if position < length:
                tdo, label = captured[position], labels[position]
            else:
                tdo, label = MARKER[position - length], "mark"
            self.clock(1 if position == len(stream) - 1 else 0, tdi, tdo, label if tdo is not None else "-")
        self.clock(1)
        self.clock(0)

    def load_instruction(self, code):
        self.shift(True, bits_of(code, 4), bits_of(IR_CAPTURE, 4), ["ir"] * 4)
        self.instruction = code

    def read_idcode(self):
        self.shift(False, [0] * 32, bits_of(IDCODE, 32), [f"id{position}" for position in range(32)])

    def bypass(self, data):
        self.shift(False, data[:1], [0], ["bypass"])

    # Lay out the network from tap_tdo to tap_tdi, as it stands for this scan
    def layout(self):
        fields = []
        for sib in range(BANKS, -1, -1):
            if self.sib_open[sib]:
                if sib == 0:
                    fields += [("sequencer", position) for position in range(SEQUENCER_BITS)]
                else:
                    fields += [("status", sib - 1, position) for position in range(STATUS_BITS)]
            fields.append(("sib", sib))
        return fields

    # Scan the network with the given SIB bits and sequencer segment, and check
    # what it captures; the bank status comes from self.status
    def network(self, open_next, sequencer=None):
        if self.instruction != IR_MBIST:
            raise ValueError("the network is scanned under MBIST only")
        sequencer = self.sequencer if sequencer is None else sequencer
        contents, captured, labels = [], [], []
        for field in self.layout():
            if field[0] == "sib":
                sib = field[1]
                contents.append(open_next[sib])
                captured.append(self.sib_open[sib])
                labels.append(f"sib{sib}")
            elif field[0] == "sequencer":
                position = field[1]
                contents.append((sequencer >> position) & 1)
                captured.append((self.sequencer >> position) & 1)
                labels.append(f"seq{position}")
            else:
                bank, position = field[1], field[2]
                contents.append(1)
                status = self.status[bank]
                captured.append(None if status is None else status[position])
                labels.append(f"{('done', 'go', 'run')[position]}{bank}")
        self.shift(False, contents, captured, labels)
        if self.sib_open[0]:
            self.sequencer = sequencer
        self.sib_open = list(open_next)

    def write(self, path, title):
        text = f"# {title}\n#\n" + FORMAT + "#\n" + "\n".join(self.lines) + "\n"
        Path(path).write_text(text)
        cycles = sum(1 for line in self.lines if not line.startswith("#"))
        print(f"tap-patterns: {cycles} TCK cycles written to {path}")


def sequencer_value(mask, serial, start):
    return mask | (serial << 8) | (start << 9)


def tap_test(path):
    tap = Tap()

    tap.step("reset by tap_trst_n, then IDCODE selected")
    tap.reset_by_trst()
    tap.read_idcode()

    tap.step("reset by TMS after BYPASS was loaded, then IDCODE selected")
    tap.load_instruction(IR_BYPASS)
    tap.bypass([1])
    tap.reset_by_tms()
    tap.read_idcode()

    # Every code reaches its register: IDCODE 32 bits, MBIST 9 with the SIBs
    # closed, and every other code the one bypass bit
    tap.step("every instruction code, its register and length")
    for code in range(16):
        tap.note(f"instruction {code:04b}")
        tap.load_instruction(code)
        if code == IR_IDCODE:
            tap.read_idcode()
        elif code == IR_MBIST:
            tap.network([0] * (BANKS + 1))
        else:
            tap.bypass([1])

    # Open each SIB alone, scan its segment, and close it again
    tap.step("each SIB opened alone and closed")
    tap.load_instruction(IR_MBIST)
    tap.status = [(0, 0, 0)] * BANKS
    for sib in range(BANKS + 1):
        tap.note(f"SIB{sib}")
        opened = [1 if index == sib else 0 for index in range(BANKS + 1)]
        tap.network(opened)
        tap.network(opened)
        tap.network([0] * (BANKS + 1))
        tap.network([0] * (BANKS + 1))

    # Write the sequencer segment and read it back. A start with a zero mask
    # does nothing, which keeps BIST from running here.
    tap.step("sequencer segment written and read back")
    everything = [1] * (BANKS + 1)
    tap.network(everything)
    for mask, serial, start in ((0xA5, 1, 0), (0x5A, 0, 0), (0x00, 1, 1), (0x00, 0, 0)):
        tap.note(f"mask {mask:02X} serial {serial} start {start}")
        tap.network(everything, sequencer_value(mask, serial, start))
    tap.network(everything)

    # The bank segments take ones and capture the status again, which after
    # the core reset is zero
    tap.step("bank segments written with ones and read back as status")
    tap.network(everything)

    tap.step("every SIB closed together")
    tap.network([0] * (BANKS + 1))
    tap.network([0] * (BANKS + 1))

    tap.step("Test-Logic-Reset closes the SIBs")
    tap.network(everything)
    tap.reset_by_tms()
    tap.load_instruction(IR_MBIST)
    tap.network([0] * (BANKS + 1))

    tap.step("tap_trst_n closes the SIBs")
    tap.network(everything)
    tap.reset_by_trst()
    tap.load_instruction(IR_MBIST)
    tap.network([0] * (BANKS + 1))
    tap.reset_by_tms()

    tap.write(path, "TAP test patterns of rob_top")


def main():
    parser = argparse.ArgumentParser(description="write the TAP test patterns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        tap_test(args.out)
    except ValueError as error:
        print(f"tap-patterns: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
