#!/usr/bin/env python3
"""Shift simulation of every scan chain of a level's netlist in Icarus, with chain lengths traced from the netlist."""
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from capture_bus_stages import BUFFER, INVERTER, Netlist, load  # noqa: E402
from four_state_sim import sram_model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELLS = KIT / "sky130_fd_sc_hd/verilog"
DIGITIZER_MODEL = ROOT / "macros/acs_digitizer/acs_digitizer_model.sv"
BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
LEVELS = {"lag_partition": 4, "motril_acs": 8}
LATCH = re.compile(r"__dlx")
AND2 = re.compile(r"__and2_")


def chain_lengths(netlist, chains):
    # Follows each chain from scan_in[c] along SCD pins and lockup latches to scan_out[c].
    loads = {}
    for name, cell in netlist.cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][pin]:
                    loads.setdefault(bit, []).append((name, pin))
    outputs = {bit: index for index, bit in enumerate(netlist.ports["scan_out"]["bits"])}

    # The top gates each scan_out with test_mode: an AND whose other input is test_mode, through
    # buffers only, passes the chain in the test modes.
    opened = set()
    if "test_mode" in netlist.ports:
        pending = list(netlist.ports["test_mode"]["bits"])
        while pending:
            bit = pending.pop()
            if bit in opened:
                continue
            opened.add(bit)
            for cell, pin in loads.get(bit, []):
                if BUFFER.search(netlist.cells[cell]["type"]) and pin == "A":
                    pending.append(netlist.pin(cell, "X"))

    def fanout(bit, depth=0):
        # Scan inputs and scan_out bits reached from a bit through buffers, inverters and test_mode gates.
        found, ports = [], []
        if bit in outputs:
            ports.append(outputs[bit])
        for cell, pin in loads.get(bit, []):
            kind = netlist.cells[cell]["type"]
            if pin == "SCD" or (LATCH.search(kind) and pin == "D"):
                found.append(cell)
            elif depth < 32 and (BUFFER.search(kind) or INVERTER.search(kind)) and pin == "A":
                more, more_ports = fanout(netlist.pin(cell, "X" if BUFFER.search(kind) else "Y"), depth + 1)
                found += more
                ports += more_ports
            elif depth < 32 and AND2.search(kind) and pin in ("A", "B") \
                    and netlist.pin(cell, "B" if pin == "A" else "A") in opened:
                more, more_ports = fanout(netlist.pin(cell, "X"), depth + 1)
                found += more
                ports += more_ports
        return found, ports

    lengths, problems = {}, []
    for chain in range(chains):
        bit = netlist.ports["scan_in"]["bits"][chain]
        flops = 0
        seen = set()
        while True:
            found, ports = fanout(bit)
            if len(found) > 1:
                problems.append(f"chain {chain}: {len(found)} scan inputs on one net after {flops} flip-flops")
                break
            if not found:
                if chain in ports:
                    lengths[chain] = flops
                else:
                    problems.append(f"chain {chain}: ends after {flops} flip-flops without reaching scan_out[{chain}]")
                break
            cell = found[0]
            if cell in seen:
                problems.append(f"chain {chain}: loops at {cell}")
                break
            seen.add(cell)
            if not LATCH.search(netlist.cells[cell]["type"]):
                flops += 1
            bit = netlist.pin(cell, "Q")
            if bit is None:
                problems.append(f"chain {chain}: {cell} has no Q")
                break
    return lengths, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--partition-netlist", help="for the top: the partition's final netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    netlists = [arguments.netlist]
    if arguments.level == "motril_acs":
        if not arguments.partition_netlist:
            sys.exit("SCAN FAIL: the top needs --partition-netlist")
        netlists.append(arguments.partition_netlist)
    missing = [path for path in netlists if not Path(path).is_file()]
    if missing:
        sys.exit(f"SCAN FAIL: missing {', '.join(missing)}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # CHAIN LENGTHS
    chains = LEVELS[arguments.level]
    lengths, problems = chain_lengths(Netlist(load(netlists, arguments.level)), chains)
    for chain, length in sorted(lengths.items()):
        print(f"chain {chain}: {length} flip-flops in the netlist")
    if problems:
        for problem in problems:
            print("  " + problem)
        sys.exit(f"SCAN FAIL: {len(problems)} chains could not be traced")

    # SIMULATION
    sources = [CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v"]
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    if arguments.level == "motril_acs":
        sources += [sram_model(out), DIGITIZER_MODEL]
        defines.append("-DLEVEL_TOP")
    sources += [Path(path).resolve() for path in netlists] + [BENCH]
    binary = out / "scan_shift.vvp"
    build = subprocess.run(["iverilog", "-g2012", *defines, "-s", "scan_shift_tb", "-o", str(binary),
                            *map(str, sources)], capture_output=True, text=True, timeout=arguments.timeout)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        sys.exit("SCAN FAIL: the bench did not build")
    plusargs = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    try:
        run = subprocess.run(["vvp", "-n", str(binary), *plusargs], capture_output=True, text=True,
                             timeout=arguments.timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = "timed out\n"
    (out / "run.log").write_text(log)
    report = [line for line in log.splitlines() if line.startswith("SCAN")]
    print("\n".join(report[-20:]))
    if not report or report[-1] != "SCAN PASS":
        sys.exit("SCAN FAIL")


if __name__ == "__main__":
    main()
