import functools
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
PARTITION_NETLIST = ROOT / "build/flow/lag_partition/results/sky130hd/lag_partition/base/6_final.v"
PARTITION_SPEF = ROOT / "build/flow/lag_partition/results/sky130hd/lag_partition/base/6_final.spef"


def run(*command, cwd=ROOT):
    result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True, text=True, timeout=1200)
    return result.returncode, result.stdout + result.stderr


def needs(*tools):
    # A missing tool fails the test, since a check that cannot run is no pass.
    def wrap(test):
        @functools.wraps(test)
        def checked(*args, **kwargs):
            missing = [tool for tool in tools if shutil.which(tool) is None]
            assert not missing, f"{', '.join(missing)} not installed"
            return test(*args, **kwargs)
        return checked
    return wrap


# CAPTURE BUS
def capture_netlist(path, stages_of_bit):
    lines = ["module motril_acs (clk, scan_en, cap_in, cap_out);", "  input clk;", "  input scan_en;",
             "  input [71:0] cap_in;", "  output [71:0] cap_out;"]
    for bit in range(72):
        previous = f"cap_in[{bit}]"
        for stage in range(stages_of_bit(bit)):
            net = f"stage_{bit}_{stage}"
            lines.append(f"  wire {net};")
            lines.append(f"  sky130_fd_sc_hd__sdfxtp_1 reg_{bit}_{stage} (.CLK(clk), .D({previous}), .SCD(1'b0), "
                         f".SCE(scan_en), .Q({net}));")
            previous = net
        lines.append(f"  sky130_fd_sc_hd__buf_2 out_{bit} (.A({previous}), .X(cap_out[{bit}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


@needs("yosys")
def test_capture_bus_two_stages_pass(tmp_path):
    capture_netlist(tmp_path / "good.v", lambda bit: 2)
    code, output = run(sys.executable, SCRIPTS / "capture_bus_stages.py", tmp_path / "good.v")
    assert code == 0, output
    assert "CAPTURE BUS PASS" in output


@needs("yosys")
def test_capture_bus_third_stage_fails(tmp_path):
    capture_netlist(tmp_path / "third.v", lambda bit: 3 if bit == 37 else 2)
    code, output = run(sys.executable, SCRIPTS / "capture_bus_stages.py", tmp_path / "third.v")
    assert code == 1, output
    assert "cap_out[37] passes 3 registers" in output


# SCAN SHIFT
def partition_netlist(path, length, broken_chain=None):
    # Four chains of plain scan flip-flops behind the partition's ports. A broken chain has one
    # flip-flop whose scan enable is tied off, so it loads functional data during the shift.
    lines = ["module lag_partition (clk, rst_n, scan_en, scan_in, scan_out, ref_in, dly_in, dump_in, ref_out,",
             "    dly_out, dump_out, lag_data, lag_valid);",
             "  input clk; input rst_n; input scan_en; input [3:0] scan_in; output [3:0] scan_out;",
             "  input [7:0] ref_in; input [7:0] dly_in; input dump_in; output [7:0] ref_out; output [7:0] dly_out;",
             "  output dump_out; output [12:0] lag_data; output lag_valid;"]
    for chain in range(4):
        previous = f"scan_in[{chain}]"
        for index in range(length):
            net = f"chain_{chain}_{index}"
            enable = "1'b0" if (chain, index) == (broken_chain, length // 2) else "scan_en"
            lines.append(f"  wire {net};")
            lines.append(f"  sky130_fd_sc_hd__sdfxtp_1 flop_{chain}_{index} (.CLK(clk), .D(ref_in[{chain}]), "
                         f".SCD({previous}), .SCE({enable}), .Q({net}));")
            previous = net
        lines.append(f"  sky130_fd_sc_hd__buf_2 out_{chain} (.A({previous}), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


@needs("yosys", "iverilog")
def test_scan_shift_pass(tmp_path):
    partition_netlist(tmp_path / "good.v", 9)
    code, output = run(sys.executable, SCRIPTS / "scan_shift_sim.py", "--level", "lag_partition",
                       "--netlist", tmp_path / "good.v", "--out", tmp_path / "good")
    assert code == 0, output
    assert "SCAN PASS" in output


@needs("yosys", "iverilog")
def test_scan_shift_broken_chain_fails(tmp_path):
    partition_netlist(tmp_path / "broken.v", 9, broken_chain=2)
    code, output = run(sys.executable, SCRIPTS / "scan_shift_sim.py", "--level", "lag_partition",
                       "--netlist", tmp_path / "broken.v", "--out", tmp_path / "broken")
    assert code != 0, output
    assert "SCAN MISMATCH chain 2" in output or "SCAN FAIL" in output
    assert "SCAN PASS" not in output


def gated_netlist(path, gate_input):
    # Two chains of two flip-flops whose scan_out ports are gated as the top's are: an AND with
    # gate_input beside a buffer that drives the port.
    lines = ["module lag_partition (clk, scan_en, test_mode, scan_in, scan_out);",
             "  input clk; input scan_en; input test_mode; input [1:0] scan_in; output [1:0] scan_out;",
             "  wire mode_buffered;",
             "  sky130_fd_sc_hd__buf_4 mode_buffer (.A(test_mode), .X(mode_buffered));"]
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        for index in range(2):
            net = f"chain_{chain}_{index}"
            lines.append(f"  wire {net};")
            lines.append(f"  sky130_fd_sc_hd__sdfxtp_1 flop_{chain}_{index} (.CLK(clk), .D(1'b0), "
                         f".SCD({previous}), .SCE(scan_en), .Q({net}));")
            previous = net
        lines.append(f"  wire gated_{chain};")
        lines.append(f"  sky130_fd_sc_hd__and2_2 gate_{chain} (.A({previous}), .B({gate_input}), .X(gated_{chain}));")
        lines.append(f"  sky130_fd_sc_hd__buf_2 out_{chain} (.A(gated_{chain}), .X(scan_out[{chain}]));")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def traced(path):
    sys.path.insert(0, str(SCRIPTS))
    from capture_bus_stages import Netlist, load
    from scan_shift_sim import chain_lengths
    return chain_lengths(Netlist(load([path], "lag_partition")), 2)


@needs("yosys")
def test_scan_trace_through_test_mode_gate(tmp_path):
    gated_netlist(tmp_path / "gated.v", "mode_buffered")
    lengths, problems = traced(tmp_path / "gated.v")
    assert problems == [] and lengths == {0: 2, 1: 2}


@needs("yosys")
def test_scan_trace_gate_on_other_signal_fails(tmp_path):
    gated_netlist(tmp_path / "enable.v", "scan_en")
    lengths, problems = traced(tmp_path / "enable.v")
    assert lengths == {} and len(problems) == 2
    assert "without reaching scan_out[0]" in problems[0]


# FOUR-STATE SIMULATION
@needs("iverilog")
def test_four_state_x_on_control_output_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    top = rtl / "motril_acs.sv"
    text = top.read_text()
    planted = text.replace("assign scan_out = {4'd0, chain_scan[4]};",
                           "assign scan_out = {4'd0, chain_scan[4]} | {7'd0, 1'bx};")
    assert planted != text, "the line to plant the X in has changed"
    top.write_text(planted)
    code, output = run(sys.executable, SCRIPTS / "four_state_sim.py", "--rtl-dir", rtl, "--out", tmp_path / "run")
    assert code != 0, output
    assert "scan_out[0] is x" in output


# FLAT TIMING AND CLOCK INSERTION
# These need the routed partition, so CI leaves them out by marker and make signoff runs them.
def needs_partition(test):
    @functools.wraps(test)
    def checked(*args, **kwargs):
        assert PARTITION_NETLIST.is_file() and PARTITION_SPEF.is_file(), "no routed partition in build/flow"
        return test(*args, **kwargs)
    return pytest.mark.routed(checked)


@needs("sta")
@needs_partition
def test_flat_timing_slack_violation_fails(tmp_path):
    # One partition in ORFS's SPEF, timed alone with a setup uncertainty larger than the period.
    sdc = tmp_path / "tight.sdc"
    sdc.write_text(f"source {ROOT}/constraints/lag_partition.sdc\nset_clock_uncertainty -setup 13.0 [all_clocks]\n")
    code, output = run(sys.executable, SCRIPTS / "flat_sta.py", "timing", "--partition-netlist", PARTITION_NETLIST,
                       "--partition-spef", PARTITION_SPEF, "--corner", "ss_100C_1v60", "--sdc", sdc,
                       "--out", tmp_path)
    assert code == 1, output
    assert re.search(r"FLAT TIMING FAIL: setup wns -\d", output), output


@needs("sta")
@needs_partition
def test_clock_insertion_over_limit_fails(tmp_path):
    sdc = tmp_path / "late.sdc"
    sdc.write_text(f"source {ROOT}/constraints/lag_partition.sdc\nset_clock_latency -source 10.0 [all_clocks]\n")
    code, output = run(sys.executable, SCRIPTS / "flat_sta.py", "insertion", "--partition-netlist", PARTITION_NETLIST,
                       "--partition-spef", PARTITION_SPEF, "--corner", "ff_n40C_1v95", "--sdc", sdc,
                       "--out", tmp_path)
    assert code == 1, output
    assert "CLOCK INSERTION FAIL: insertion" in output


# UTILIZATION
TOP_BUILDER = """
import os
import sys
import odb

width, height, path = float(sys.argv[1]), float(sys.argv[2]), sys.argv[3]
database = odb.dbDatabase.create()
odb.read_lef(database, os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
tech = database.getTech()
units = tech.getDbUnitsPerMicron()
library = odb.dbLib.create(database, "cells", tech, "/")

def master(name, w, h, kind):
    cell = odb.dbMaster.create(library, name)
    cell.setWidth(int(w * units))
    cell.setHeight(int(h * units))
    cell.setType(kind)
    cell.setFrozen()
    return cell

partition = master("lag_partition", 659.18, 421.6, "BLOCK")
digitizer = master("acs_digitizer", 420.0, 260.0, "BLOCK")
sram = master("sky130_sram_1kbyte_1rw1r_32x256_8", 479.78, 397.5, "BLOCK")
logic = master("sky130_fd_sc_hd__buf_1", 1.38, 2.72, "CORE")

chip = odb.dbChip.create(database, tech)
block = odb.dbBlock.create(chip, "motril_acs")
block.setDieArea(odb.Rect(0, 0, int(width * units), int(height * units)))
block.setCoreArea(odb.Rect(4600, 5440, int(width * units) - 4600, int(height * units) - 5440))

def place(cell, name, x, y):
    inst = odb.dbInst_create(block, cell, name)
    inst.setLocation(int(x * units), int(y * units))
    inst.setPlacementStatus("FIRM")

place(digitizer, "u_digitizer", (width - 420.0) / 2, 5.44)
for index in range(4):
    place(partition, f"u_part{index}", 100.0 + index * (659.18 + 29.9), 365.44)
for index in range(8):
    place(sram, f"u_sram{index}", 100.0 + (index % 4) * 689.0, 870.0 + (index // 4) * 460.0)
core_area = (width - 9.2) * (height - 10.88)
free = core_area - 4 * 659.18 * 421.6 - 500.0 * 300.0
for index in range(int((0.46 * free - 8 * 479.78 * 397.5) / (1.38 * 2.72))):
    odb.dbInst_create(block, logic, f"cell{index}")
odb.write_db(database, path)
"""


def top_database(tmp_path, width, height):
    builder = tmp_path / "build_top.py"
    builder.write_text(TOP_BUILDER)
    path = tmp_path / f"top_{width:.0f}x{height:.0f}.odb"
    code, output = run("openroad", "-python", "-exit", builder, width, height, path)
    assert code == 0 and path.is_file(), output
    return path


@needs("openroad")
def test_utilization_outline_pass(tmp_path):
    code, output = run("openroad", "-python", "-exit", SCRIPTS / "utilization.py", "--odb",
                       top_database(tmp_path, 2929.28, 1787.04))
    assert code == 0, output
    assert "aspect 1.64:1" in output and "UTILIZATION PASS" in output


@needs("openroad")
def test_utilization_wrong_outline_fails(tmp_path):
    code, output = run("openroad", "-python", "-exit", SCRIPTS / "utilization.py", "--odb",
                       top_database(tmp_path, 2929.28, 2400.0))
    assert code == 1, output
    assert "aspect 1.22:1" in output and "UTILIZATION FAIL" in output
