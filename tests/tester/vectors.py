#!/usr/bin/env python3
import argparse
import os
import re
import sys

PINS = "clk_smp pclk tck rst_smp_n presetn trst_n test_mode scan_en tms tdi scan_in[15:0] tdo scan_out[15:0]"
PORTS = 16

# TESTER TIMING
SHIFT_PERIOD_PS = 10000
BIST_PERIOD_PS = 909
TCK_LINES = 24
TCK_MIN_PERIOD_PS = 20000

# TAP
IR_BIST_RUN = 0b1000
IR_BIST_STATUS = 0b1001
IR_CAPTURE = 0b0001
IR_IDCODE = 0b0010
IDCODE_BITS = 32
STATUS_BITS = 14
STATUS_RUNNING = 0x0001
STATUS_PASSED = 0x0002
WAIT_FOR_DONE = 24            # tck cycles in Run-Test/Idle before the final status scan
BIST_RUN_CYCLES = 646         # clk_smp cycles from the request to done

TAP_NEXT = {
    "Test-Logic-Reset": ("Run-Test/Idle", "Test-Logic-Reset"),
    "Run-Test/Idle": ("Run-Test/Idle", "Select-DR"),
    "Select-DR": ("Capture-DR", "Select-IR"),
    "Capture-DR": ("Shift-DR", "Exit1-DR"),
    "Shift-DR": ("Shift-DR", "Exit1-DR"),
    "Exit1-DR": ("Pause-DR", "Update-DR"),
    "Pause-DR": ("Pause-DR", "Exit2-DR"),
    "Exit2-DR": ("Shift-DR", "Update-DR"),
    "Update-DR": ("Run-Test/Idle", "Select-DR"),
    "Select-IR": ("Capture-IR", "Test-Logic-Reset"),
    "Capture-IR": ("Shift-IR", "Exit1-IR"),
    "Shift-IR": ("Shift-IR", "Exit1-IR"),
    "Exit1-IR": ("Pause-IR", "Update-IR"),
    "Pause-IR": ("Pause-IR", "Exit2-IR"),
    "Exit2-IR": ("Shift-IR", "Update-IR"),
    "Update-IR": ("Run-Test/Idle", "Select-DR"),
}


def fail(message):
    print(f"VECTORS FAIL: {message}")
    sys.exit(1)


# CHAIN ORDER FILE
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain order file {path}")
    chains = {}
    counted = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                match = re.fullmatch(r"chain (\d+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) flops (\d+) lockups (\d+) polarity ([01])",
                                     " ".join(words))
                if not match:
                    fail(f"{path} line {number} is not a chain line: {line.strip()}")
                index = int(match.group(1))
                if int(match.group(3)) != index or int(match.group(5)) != index:
                    fail(f"{path} line {number}: chain {index} runs from {match.group(2)} to {match.group(4)}")
                chains[index] = {"flops": int(match.group(6)), "lockups": int(match.group(7)),
                                 "polarity": int(match.group(8))}
                counted[index] = [0, 0]
            elif words[0] == "outside":
                if len(words) != 4:
                    fail(f"{path} line {number} is not an outside line: {line.strip()}")
            elif len(words) == 7 and words[2] in ("flop", "lockup") and words[4] in ("0", "1"):
                index = int(words[0])
                if index not in counted:
                    fail(f"{path} line {number}: cell of chain {index} before its chain line")
                counted[index][words[2] == "lockup"] += 1
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if sorted(chains) != list(range(PORTS)):
        fail(f"{path} holds chains {sorted(chains)}, expected 0 to {PORTS - 1}")
    for index, chain in chains.items():
        if counted[index] != [chain["flops"], chain["lockups"]]:
            fail(f"{path}: chain {index} lists {counted[index][0]} flops and {counted[index][1]} lockups, "
                 f"its chain line says {chain['flops']} and {chain['lockups']}")
    return chains


# LINES
def line(clocks, resets, modes, jtag, scan_in, tdo, scan_out):
    return f"{clocks} {resets} {modes} {jtag} {scan_in} {tdo} {scan_out}"


def bits(values):
    return "".join(str(value) for value in reversed(values))


def write_file(path, period, comments, lines):
    with open(path, "w") as file:
        file.write("\n".join(f"# {text}" for text in comments) + "\n")
        file.write(f"period_ps {period}\n")
        file.write(f"pins {PINS}\n")
        file.write("\n".join(lines) + "\n")


# FLUSH
# Each chain takes 0011 until every cell has held both values, then a 16-bit LFSR seeded with the
# chain number plus one, so that a chain of the wrong length cannot match.
def flush_data(chain, cycles, longest):
    data = []
    state = chain + 1
    for cycle in range(cycles):
        if cycle < longest + 4:
            data.append((cycle >> 1) & 1)
        else:
            feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
            state = ((state << 1) | feedback) & 0xFFFF
            data.append(state & 1)
    return data


def flush_vectors(chains, path, source):
    longest = max(chain["flops"] for chain in chains.values())
    cycles = 2 * longest + 8
    data = [flush_data(index, cycles, longest) for index in range(PORTS)]
    lines = []
    for cycle in range(cycles):
        expected = []
        for index in range(PORTS):
            length = chains[index]["flops"]
            if cycle >= length:
                expected.append("H" if data[index][cycle - length] ^ chains[index]["polarity"] else "L")
            else:
                expected.append("X")
        scan_in = bits([data[index][cycle] for index in range(PORTS)])
        lines.append(line("PPP", "111", "11", "00", scan_in, "L", "".join(reversed(expected))))
    compares = sum(cycles - chain["flops"] for chain in chains.values())
    comments = [
        f"Generated by tests/tester/vectors.py from {source}. Do not edit.",
        f"Chain flush: {cycles} shift cycles at {SHIFT_PERIOD_PS} ps, chains of "
        f"{min(c['flops'] for c in chains.values())} to {longest} flops, {compares} scan_out bits compared.",
    ]
    write_file(path, SHIFT_PERIOD_PS, comments, lines)
    return cycles, compares


# BIST
class Tap:
    """The TAP as the tester drives it: one entry a tck cycle, with the value expected on tdo."""

    def __init__(self, idcode):
        self.idcode = idcode
        self.width = STATUS_BITS
        self.state = "Test-Logic-Reset"
        self.instruction_shift = 0
        self.data_shift = 0
        self.instruction = None
        self.cycles = []
        self.tms = 1
        self.tdi = 0
        self.statuses = []

    def clock(self, tms, tdi):
        if self.state == "Shift-IR":
            tdo = self.instruction_shift & 1
        elif self.state == "Shift-DR":
            tdo = self.data_shift & 1
        else:
            tdo = 0
        self.cycles.append((tms, tdi, "H" if tdo else "L", self.state))
        self.tms, self.tdi = tms, tdi

        if self.state == "Capture-IR":
            self.instruction_shift = IR_CAPTURE
        elif self.state == "Shift-IR":
            self.instruction_shift = (self.instruction_shift >> 1) | (tdi << 3)
        elif self.state == "Update-IR":
            self.instruction = self.instruction_shift
        elif self.state == "Test-Logic-Reset":
            self.instruction = None
        # Test-Logic-Reset selects IDCODE.
        if self.state == "Capture-DR":
            if self.instruction in (None, IR_IDCODE):
                self.data_shift, self.width = self.idcode, IDCODE_BITS
            elif self.instruction == IR_BIST_STATUS:
                self.data_shift, self.width = self.statuses.pop(0), STATUS_BITS
            else:
                fail("the sequence scans a data register other than IDCODE and BIST_STATUS")
        elif self.state == "Shift-DR":
            self.data_shift = (self.data_shift >> 1) | (tdi << (self.width - 1))
        self.state = TAP_NEXT[self.state][tms]

    # Every scan in the bench starts at a falling tck edge, so one cycle passes with TMS unchanged.
    def idle(self, count=1):
        for _ in range(count):
            self.clock(self.tms, self.tdi)

    def reset(self):
        self.idle()
        for _ in range(5):
            self.clock(1, 0)
        self.clock(0, 0)

    def scan(self, instruction, length, value):
        self.idle()
        for tms in ((1, 1, 0, 0) if instruction else (1, 0, 0)):
            self.clock(tms, 0)
        for position in range(length):
            self.clock(int(position == length - 1), (value >> position) & 1)
        self.clock(1, 0)
        self.clock(0, 0)


def bist_sequence(idcode, final_status, wait):
    tap = Tap(idcode)
    tap.statuses = [STATUS_RUNNING, final_status]
    tap.reset()
    tap.scan(False, IDCODE_BITS, 0)
    tap.scan(True, 4, IR_BIST_RUN)
    tap.scan(True, 4, IR_BIST_STATUS)
    tap.scan(False, STATUS_BITS, 0)
    tap.idle(wait)
    tap.scan(False, STATUS_BITS, 0)
    tap.idle(2)
    return tap


# tck cycles from the Update-IR that raises the request to each status Capture-DR.
def status_captures(tap):
    states = [cycle[3] for cycle in tap.cycles]
    request = [i for i, state in enumerate(states) if state == "Update-IR"][0]
    return [i - request for i, state in enumerate(states) if state == "Capture-DR" and i > request]


# The run length is fixed in clk_smp cycles, so fewer lines a tck period lengthen the wait to
# keep the final status read at twice the run or more after the request.
def bist_wait(tck_lines):
    first, second = status_captures(bist_sequence(0, STATUS_PASSED, WAIT_FOR_DONE))
    if first * tck_lines >= BIST_RUN_CYCLES:
        fail(f"the first status read comes {first * tck_lines} clk_smp cycles after the request, "
             f"when the run of {BIST_RUN_CYCLES} cycles may have ended")
    return WAIT_FOR_DONE + max(0, -(-2 * BIST_RUN_CYCLES // tck_lines) - second)


def bist_vectors(path, source, final_status, fault, idcode, period, tck_lines, wait):
    tap = bist_sequence(idcode, final_status, wait)

    quiet = "L" * PORTS
    zeros = "0" * PORTS
    lines = []

    # Reset over two tck periods, release over half of one
    for _ in range(2 * tck_lines):
        lines.append(line("P00", "000", "00", "10", zeros, "L", quiet))
    for _ in range(tck_lines // 2):
        lines.append(line("P00", "101", "00", "10", zeros, "L", quiet))

    # tck rises at the first clk_smp cycle of each group and falls halfway through it. TMS and TDI
    # change one clk_smp cycle after the rise, and tdo is strobed in the last cycle of the group.
    previous = (1, 0)
    for tms, tdi, tdo, _ in tap.cycles:
        for position in range(tck_lines):
            tck = "1" if position < tck_lines // 2 else "0"
            pins = previous if position == 0 else (tms, tdi)
            strobe = tdo if position == tck_lines - 1 else "X"
            lines.append(line(f"P0{tck}", "101", "00", f"{pins[0]}{pins[1]}", zeros, strobe, quiet))
        previous = (tms, tdi)

    status_text = f"0x{final_status:04x}"
    comments = [
        f"Generated by tests/tester/vectors.py from {source}. Do not edit.",
        f"IDCODE 0x{idcode:08x} after the TAP reset, then memory BIST through the TAP: {len(tap.cycles)} tck "
        f"cycles of {tck_lines} clk_smp cycles at {period} ps, BIST_STATUS 0x{STATUS_RUNNING:04x} "
        f"while running, then {status_text}.",
    ]
    if fault:
        comments.append(f"Simulation: macro {fault[0]} bit {fault[1]} stuck at {fault[2]} (+fault_macro, "
                        "+fault_bit, +fault_value of the replay).")
    write_file(path, period, comments, lines)
    return len(tap.cycles), len(lines)


def main():
    parser = argparse.ArgumentParser(description="Tester vectors for the chain flush and the memory BIST.")
    parser.add_argument("--chains", required=True, help="chain order file from make views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--idcode", required=True, type=lambda text: int(text, 0),
                        help="the IDCODE that the test description gives for the revision")
    parser.add_argument("--fault-macro", type=int, default=7)
    parser.add_argument("--fault-bit", type=int, default=13)
    parser.add_argument("--fault-value", type=int, default=1, choices=(0, 1))
    parser.add_argument("--bist-period-ps", type=int, default=BIST_PERIOD_PS,
                        help=f"clk_smp period of the BIST files, default {BIST_PERIOD_PS}")
    parser.add_argument("--tck-lines", type=int, default=TCK_LINES,
                        help=f"clk_smp cycles in one tck period, default {TCK_LINES}")
    args = parser.parse_args()
    if not 0 <= args.fault_macro < 12 or not 0 <= args.fault_bit < 21:
        fail("fault macro 0 to 11 and bit 0 to 20")
    if args.bist_period_ps < 10 or args.tck_lines < 4:
        fail("a BIST period of 10 ps or more and 4 or more lines a tck period")
    tck_period = args.bist_period_ps * args.tck_lines
    if tck_period < TCK_MIN_PERIOD_PS:
        fail(f"tck period {args.tck_lines} x {args.bist_period_ps} ps = {tck_period} ps is under "
             f"{TCK_MIN_PERIOD_PS} ps, above the 50 MHz of the interface")
    wait = bist_wait(args.tck_lines)

    chains = read_chains(args.chains)
    os.makedirs(args.out, exist_ok=True)
    source = os.path.relpath(args.chains)

    # FILES
    cycles, compares = flush_vectors(chains, os.path.join(args.out, "flush.vec"), source)
    print(f"flush.vec: {cycles} cycles, {compares} scan_out bits compared")
    fail_status = STATUS_PASSED | (1 << (args.fault_macro + 2))
    fault = (args.fault_macro, args.fault_bit, args.fault_value)
    runs = [("bist_pass.vec", STATUS_PASSED, None), ("bist_fail.vec", fail_status, fault)]
    for name, status, injected in runs:
        tck_cycles, lines = bist_vectors(os.path.join(args.out, name), source, status, injected, args.idcode,
                                         args.bist_period_ps, args.tck_lines, wait)
        print(f"{name}: {tck_cycles} tck cycles, {lines} lines, final BIST_STATUS 0x{status:04x}")

    # Each line names a vector file and the replay's plusargs for it.
    with open(os.path.join(args.out, "runs.txt"), "w") as file:
        file.write("flush.vec\n")
        file.write("bist_pass.vec\n")
        file.write(f"bist_fail.vec +fault_macro={args.fault_macro} +fault_bit={args.fault_bit} "
                   f"+fault_value={args.fault_value}\n")


if __name__ == "__main__":
    main()
