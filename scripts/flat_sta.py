#!/usr/bin/env python3
"""Runs flat_timing.tcl or clock_insertion.tcl in OpenSTA, one session per corner."""
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
CHECKS = {"timing": "flat_timing.tcl", "insertion": "clock_insertion.tcl"}
CORNERS = ["ss_100C_1v60", "ff_n40C_1v95"]
VERDICTS = {0: "PASS", 2: "PARTIAL"}

# REPORT SECTIONS
# Line starts that a full report must hold, with their count.
SECTIONS = {
    "timing": {"SETUP wns": 1, "HOLD wns": 1, "CHECK setup ": 1, "CHECK hold ": 1, "CHECK recovery ": 1,
               "CHECK removal ": 1, "CLOCK PIN SPREAD": 1, "BOUNDARY chain": 6, "BOUNDARY into": 8,
               "BOUNDARY out of": 8, "FLAT TIMING": 1},
    "insertion": {"ROOT": 1, "INSERTION": 1, "LONGEST": 1, "SHORTEST": 1, "  u_part": 4, "CLOCK INSERTION": 1},
}
FUNCTIONAL_SECTIONS = {"BOUNDARY lag_data": 8, "SRAM CATCH WORST": 1}


def missing_sections(lines, check, mode):
    wanted = dict(SECTIONS[check])
    if check == "timing" and mode == "func":
        wanted.update(FUNCTIONAL_SECTIONS)
    missing = []
    for start, count in wanted.items():
        found = sum(line.startswith(start) for line in lines)
        if found < count:
            missing.append(f"{start.strip()} ({found} of {count})")
    return missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=sorted(CHECKS))
    parser.add_argument("--top-netlist", help="the top's final netlist; left out, the partition is timed alone")
    parser.add_argument("--top-spef", help="the top's SPEF of the corner, with {corner} in its path")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True, help="the partition's SPEF, with {corner} in its path")
    parser.add_argument("--corner", action="append", choices=CORNERS, help="default: both")
    parser.add_argument("--mode", default="func", choices=["func", "shift", "capture"])
    parser.add_argument("--sdc", action="append", help="default: the mode's SDC of the level")
    parser.add_argument("--out", required=True, help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--report", action="store_true",
                        help="write full reports, which fail only on a session that stops or misses a section")
    arguments = parser.parse_args()

    root = SCRIPTS.parent
    if arguments.sdc:
        sdc = [str(Path(path).resolve()) for path in arguments.sdc]
    elif arguments.top_netlist:
        sdc = [str(root / f"constraints/motril_acs.{arguments.mode}.sdc")]
    else:
        sdc = [str(root / "constraints/lag_partition.sdc")]
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    worst = 0
    for corner in arguments.corner or CORNERS:
        inputs = {
            "PARTITION_NETLIST": arguments.partition_netlist,
            "PARTITION_SPEF": arguments.partition_spef.format(corner=corner),
            "TOP_NETLIST": arguments.top_netlist or "none",
            "TOP_SPEF": arguments.top_spef.format(corner=corner) if arguments.top_spef else "none",
        }
        missing = [path for path in list(inputs.values()) + sdc if path != "none" and not Path(path).is_file()]
        if missing:
            print(f"{arguments.check} {corner}: FAIL, missing {', '.join(missing)}")
            worst = 1
            continue
        environment = dict(os.environ, FLAT_CORNER=corner, FLAT_MODE=arguments.mode, FLAT_SDC=" ".join(sdc),
                           FLAT_REPORT="1" if arguments.report else "0",
                           **{f"FLAT_{key}": str(Path(value).resolve()) if value != "none" else value
                              for key, value in inputs.items()})
        log = out / f"{arguments.check}_{arguments.mode}_{corner}.{'rpt' if arguments.report else 'log'}"
        command = ["sta", "-no_splash", "-exit", str(SCRIPTS / CHECKS[arguments.check])]
        start = time.monotonic()
        try:
            with open(log, "w") as handle:
                code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            code = 1
            with open(log, "a") as handle:
                handle.write(f"\ntimed out after {arguments.timeout} s\n")
        if arguments.report:
            worst = max(worst, report_verdict(log, code, arguments, corner, time.monotonic() - start))
            continue
        figures = [line.rstrip() for line in open(log) if (line[:1].isupper() or line.startswith("  ")) and not line.startswith(("Warning", "Startpoint", "Endpoint", "Path"))]
        print(f"== {arguments.check} {arguments.mode} {corner}: {VERDICTS.get(code, 'FAIL')} (log {log})")
        for line in figures[-40:]:
            print("   " + line)
        # A session that stops without its verdict line has crashed.
        if code == 0 and not any(line.endswith("PASS") for line in figures):
            code = 1
        worst = max(worst, code if code in (0, 2) else 3)
    sys.exit({0: 0, 2: 2}.get(worst, 1))


def report_verdict(log, code, arguments, corner, seconds):
    lines = [line.rstrip("\n") for line in open(log)]
    verdicts = [line for line in lines if line.startswith(("FLAT TIMING ", "CLOCK INSERTION "))]
    missing = missing_sections(lines, arguments.check, arguments.mode)
    # The timing verdict is the flat checks' own. The report stands if the session ran to its verdict
    # with every section.
    complete = code in (0, 1, 2) and verdicts and not missing
    timing = verdicts[-1].split(":")[0] if verdicts else "no verdict"
    print(f"== {arguments.check} {arguments.mode} {corner}: report {'complete' if complete else 'INCOMPLETE'}, "
          f"{timing}, {seconds:.0f} s (report {log})")
    summary = ("SETUP wns", "HOLD wns", "CHECK ", "CLOCK PIN SPREAD", "SRAM CATCH WORST", "ROOT", "INSERTION")
    for line in lines:
        if line.startswith(summary):
            print("   " + line)
    if missing:
        print(f"   missing: {', '.join(missing)}")
    return 0 if complete else 3


if __name__ == "__main__":
    main()
