#!/usr/bin/env python3
"""Four-state Icarus run of the top from both resets, on the RTL or on a netlist."""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELLS = KIT / "sky130_fd_sc_hd/verilog"
SRAM_MODEL = KIT / "sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
DIGITIZER_MODEL = ROOT / "macros/acs_digitizer/acs_digitizer_model.sv"
BENCH = ROOT / "tests/four_state/four_state_tb.sv"


def sram_model(out):
    # Run-time copy of the kit's SRAM model without its access messages. They name the memory before
    # its declaration, which Icarus cannot bind, and they would flood the log.
    text = re.sub(r"\$display\([^;]*\);", ";", SRAM_MODEL.read_text())
    path = Path(out) / SRAM_MODEL.name
    path.write_text(text)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl-dir", default=str(ROOT / "rtl"), help="folder of the RTL files that the design lists")
    parser.add_argument("--netlist", help="the top's synthesized or final netlist instead of the RTL")
    parser.add_argument("--partition-netlist", help="with --netlist: the partition's netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # SOURCES
    # The digitizer's port stub gives way to its behavioural model.
    defines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    if arguments.netlist:
        if not arguments.partition_netlist:
            sys.exit("FOUR STATE FAIL: --netlist needs --partition-netlist")
        design = [ROOT / "rtl/acs_pkg.sv", Path(arguments.netlist), Path(arguments.partition_netlist)]
        defines.append("-DNETLIST")
    else:
        listed = json.loads((ROOT / "designs/motril_acs.json").read_text())["files"]
        design = [Path(arguments.rtl_dir) / Path(name).name for name in listed if Path(name).name != "acs_digitizer.sv"]
    sources = [CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", SRAM_MODEL, DIGITIZER_MODEL, *design, BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"FOUR STATE FAIL: missing {', '.join(missing)}")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    sources[2] = sram_model(out)

    # BUILD AND RUN
    binary = out / "four_state.vvp"
    build = subprocess.run(["iverilog", "-g2012", *defines, "-s", "four_state_tb", "-o", str(binary),
                            *map(str, sources)], capture_output=True, text=True, timeout=arguments.timeout)
    (out / "build.log").write_text(build.stdout + build.stderr)
    if build.returncode != 0:
        print(build.stderr[-3000:])
        sys.exit("FOUR STATE FAIL: the bench did not build")
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=arguments.timeout)
        log = run.stdout + run.stderr
    except subprocess.TimeoutExpired:
        log = "timed out\n"
    (out / "run.log").write_text(log)
    report = [line for line in log.splitlines() if line.startswith("FOUR STATE")]
    print("\n".join(report[-15:]))
    if not report or report[-1] != "FOUR STATE PASS":
        sys.exit("FOUR STATE FAIL")


if __name__ == "__main__":
    main()
