#!/usr/bin/env python3
# BIST patterns for the register port and the TAP

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from tap_patterns import BANKS, IR_MBIST, Tap, sequencer_value  # noqa: E402

REG_ID = 0x0000
REG_BIST_CTRL = 0x000C
REG_BIST_STATUS = 0x0010
ID_VALUE = 0x524F4204

# One bank's run is about 660 clk cycles of March C- and its drain; waits and
# poll limits allow twice that at 900 MHz
RUN_CYCLES = 700
CLK_NS = 1.111
TCK_NS = 20.0
READ_NS = 20.0
RESET_CFG_CYCLES = 8

REGISTER_FORMAT = """\
# One access or reset per line, in order, with blank-separated fields:
#
#   OPERATION ADDRESS DATA MASK EXPECTED LIMIT
#
# ADDRESS, DATA, MASK and EXPECTED are hexadecimal, and '-' marks a field
# that the operation does not use.
#
#   reset  hold rst_n low for LIMIT cfg_clk cycles (5 ns each), then release it
#   write  write DATA to ADDRESS; cfg_error must be 0
#   read   read ADDRESS once; (rdata & MASK) must equal EXPECTED and
#          cfg_error must be 0
#   poll   read ADDRESS again until (rdata & MASK) equals EXPECTED, at most
#          LIMIT reads; running out of reads is a failure
#
# Every access is one four-phase handshake on the register port: raise cfg_req
# with the other inputs, wait for cfg_ack, then drop cfg_req for a cycle.
# BIST_CTRL is 000C and BIST_STATUS is 0010, with wait in bits 31:24, done in
# 23:16, go in 15:8 and run in 7:0, bit b for bank b. The poll limits allow
# twice the run time with clk at 900 MHz and cfg_clk at 200 MHz.
"""


def status(done, go, run=0, waiting=0):
    return (waiting << 24) | (done << 16) | (go << 8) | run


def control(mask, serial):
    return (1 << 16) | (serial << 8) | mask


class Register:
    def __init__(self):
        self.lines = []

    def step(self, text):
        self.lines.append(f"## {text}")

    def add(self, operation, address=None, data=None, mask=None, expected=None, limit=None):
        def hex_field(value, width):
            return "-" if value is None else f"{value:0{width}X}"
        self.lines.append(f"{operation:<6} {hex_field(address, 4):<7} {hex_field(data, 8):<9} "
                          f"{hex_field(mask, 8):<9} {hex_field(expected, 8):<9} {'-' if limit is None else limit}")

    # Start the banks of the mask, wait for busy to fall and every bank to
    # finish, then check done and go of all eight
    def run(self, mask, serial, banks):
        polls = math.ceil(2 * banks * RUN_CYCLES * CLK_NS / READ_NS)
        self.add("write", REG_BIST_CTRL, control(mask, serial))
        self.add("poll", REG_BIST_CTRL, mask=0x80000000, expected=0, limit=polls)
        self.add("poll", REG_BIST_STATUS, mask=status(0xFF, 0, 0xFF, 0xFF), expected=status(0xFF, 0), limit=polls)
        self.add("read", REG_BIST_STATUS, mask=0xFFFFFFFF, expected=status(0xFF, 0xFF))

    def write(self, path):
        header = "# op    address data      mask      expected  limit"
        text = "# BIST by the register port of rob_top\n#\n" + REGISTER_FORMAT + "#\n" + header + "\n"
        Path(path).write_text(text + "\n".join(self.lines) + "\n")
        count = sum(1 for line in self.lines if not line.startswith("#"))
        print(f"bist-patterns: {count} register operations written to {path}")


def register_patterns(path, id_value):
    register = Register()

    register.step("core reset, ID and a clear BIST_STATUS")
    register.add("reset", limit=RESET_CFG_CYCLES)
    register.add("read", REG_ID, mask=0xFFFFFFFF, expected=id_value)
    register.add("read", REG_BIST_STATUS, mask=0xFFFFFFFF, expected=0)

    register.step("all eight banks together")
    register.run(0xFF, 0, 1)

    register.step("all eight banks one after another")
    register.run(0xFF, 1, BANKS)

    for bank in range(BANKS):
        register.step(f"bank {bank} alone")
        register.run(1 << bank, 0, 1)

    register.write(path)


def tap_wait(banks):
    return math.ceil(2 * banks * RUN_CYCLES * CLK_NS / TCK_NS) + 20


def tap_patterns(path):
    tap = Tap()
    everything = [1] * (BANKS + 1)

    tap.step("reset by TMS and by tap_trst_n, then IDCODE")
    tap.reset_by_tms()
    tap.read_idcode()
    tap.reset_by_trst()
    tap.read_idcode()

    # Open every SIB, then load the mask with start low. The bank status is
    # not checked before the first run, because an earlier run may have set it.
    tap.step("MBIST selected and every SIB opened")
    tap.load_instruction(IR_MBIST)
    tap.network(everything)
    tap.network(everything, sequencer_value(0xFF, 0, 0))

    runs = [("all eight banks together", 0xFF, 0, 1), ("all eight banks one after another", 0xFF, 1, BANKS)]
    runs += [(f"bank {bank} alone", 1 << bank, 0, 1) for bank in range(BANKS)]
    for title, mask, serial, banks in runs:
        tap.step(title)
        tap.note(f"start with mask {mask:02X} and serial {serial}, then wait {tap_wait(banks)} TCK")
        tap.network(everything, sequencer_value(mask, serial, 1))
        tap.idle(tap_wait(banks))
        tap.note("read the status and drop start")
        tap.status = [(1, 1, 0)] * BANKS
        tap.network(everything, sequencer_value(mask, serial, 0))

    tap.step("every SIB closed and the TAP reset")
    tap.network([0] * (BANKS + 1))
    tap.network([0] * (BANKS + 1))
    tap.reset_by_tms()

    tap.write(path, "BIST by the TAP of rob_top")


def main():
    parser = argparse.ArgumentParser(description="write the BIST patterns for the register port and the TAP")
    parser.add_argument("--register", required=True, help="register table to write")
    parser.add_argument("--tap", required=True, help="TAP vector table to write")
    parser.add_argument("--id", type=lambda text: int(text, 0), default=ID_VALUE,
                        help=f"value that the ID register must read (default 0x{ID_VALUE:08X})")
    args = parser.parse_args()
    register_patterns(args.register, args.id)
    tap_patterns(args.tap)


if __name__ == "__main__":
    main()
