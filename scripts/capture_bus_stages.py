#!/usr/bin/env python3
"""Counts the register stages from each cap_in bit to its cap_out bit in a netlist of the top."""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

WIDTH = 72
STAGES = 2
ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
LIBERTY = [
    KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
    KIT / "sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
    ROOT / "macros/acs_digitizer/acs_digitizer_ss_100C_1v60.lib",
]

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|probec?_p)")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_")
MUX = re.compile(r"__mux2i?_")
FLOP = re.compile(r"__s?df[a-z]*_")


def load(netlists, top):
    # Yosys flattens the netlists and writes them as JSON, with the cells' pin directions from Liberty.
    with tempfile.TemporaryDirectory() as folder:
        output = Path(folder) / "netlist.json"
        script = "".join(f"read_liberty -lib {path}; " for path in LIBERTY)
        script += "".join(f"read_verilog {path}; " for path in netlists)
        script += f"hierarchy -top {top}; setattr -mod -unset keep_hierarchy; flatten; write_json {output}"
        result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=1800)
        if result.returncode != 0:
            sys.exit(f"FAIL: yosys could not read {' '.join(map(str, netlists))}\n{result.stderr[-2000:]}")
        return json.loads(output.read_text())["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.drivers = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = ("cell", name, pin)

    def pin(self, cell, name):
        bits = self.cells[cell]["connections"].get(name)
        return bits[0] if bits else None

    def through_buffers(self, bit):
        # Source of a bit through buffers and inverter pairs, with the inversion count.
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(bit)
            if driver is None or driver[0] == "port":
                return bit, driver, inversions
            kind = self.cells[driver[1]]["type"]
            if BUFFER.search(kind):
                bit = self.pin(driver[1], "A")
            elif INVERTER.search(kind):
                bit = self.pin(driver[1], "A")
                inversions += 1
            else:
                return bit, driver, inversions
        return bit, None, inversions

    def is_scan_off(self, bit):
        # True for a select or scan enable that is 0 whenever scan_en is 0.
        if bit == "0":
            return True
        _, driver, inversions = self.through_buffers(bit)
        return driver is not None and driver[0] == "port" and driver[1] == "scan_en" and inversions % 2 == 0

    def trace(self, bit):
        # Walks back from a cap_out bit to its source. Returns (registers, source, problem).
        registers = []
        inversions = 0
        for _ in range(256):
            bit, driver, flips = self.through_buffers(bit)
            inversions += flips
            if driver is None:
                return registers, None, f"net {bit} has no driver"
            if driver[0] == "port":
                if driver[1] != "cap_in":
                    return registers, None, f"reaches port {driver[1]}"
                if inversions % 2:
                    return registers, None, "inverted"
                return registers, driver[2], None
            _, cell, pin = driver
            kind = self.cells[cell]["type"]
            if MUX.search(kind):
                if not self.is_scan_off(self.pin(cell, "S")):
                    return registers, None, f"mux {cell} is not selected by scan_en"
                inversions += 1 if "mux2i" in kind else 0
                bit = self.pin(cell, "A0")
            elif FLOP.search(kind):
                if "SCE" in self.cells[cell]["connections"] and not self.is_scan_off(self.pin(cell, "SCE")):
                    return registers, None, f"scan flip-flop {cell} has its SCE off scan_en"
                registers.append(cell)
                inversions += 1 if pin == "Q_N" else 0
                bit = self.pin(cell, "D")
            else:
                return registers, None, f"passes {kind} {cell}"
        return registers, None, "no source within 256 cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="motril_acs")
    arguments = parser.parse_args()
    if not Path(arguments.netlist).is_file():
        sys.exit(f"FAIL: {arguments.netlist} does not exist")

    netlist = Netlist(load([arguments.netlist], arguments.top))
    failures = []
    for name in ("cap_in", "cap_out"):
        width = len(netlist.ports.get(name, {}).get("bits", []))
        if width != WIDTH:
            failures.append(f"{name} has {width} bits, wanted {WIDTH}")
    counts = {}
    for index, bit in enumerate(netlist.ports.get("cap_out", {}).get("bits", [])):
        registers, source, problem = netlist.trace(bit)
        counts[len(registers)] = counts.get(len(registers), 0) + 1
        if problem:
            failures.append(f"cap_out[{index}]: {problem} after {len(registers)} registers")
        elif source != index:
            failures.append(f"cap_out[{index}] comes from cap_in[{source}]")
        elif len(registers) != STAGES:
            failures.append(f"cap_out[{index}] passes {len(registers)} registers: {', '.join(reversed(registers))}")

    print("register stages per cap_out bit: " + ", ".join(f"{count} bits through {stages}"
                                                        for stages, count in sorted(counts.items())))
    if failures:
        for failure in failures[:20]:
            print("  " + failure)
        print(f"CAPTURE BUS FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"CAPTURE BUS PASS: every cap_out[i] is cap_in[i] through exactly {STAGES} registers")


if __name__ == "__main__":
    main()
