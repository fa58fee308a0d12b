import os
import pathlib
import re
import shutil
import subprocess
import tomllib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACRO_DIR = ROOT / "macros" / "acs_digitizer"

NETLIST = """
module digitizer_harness (clk, vin_p, vin_n, clk_o, code, frame);
  input clk;
  input vin_p;
  input vin_n;
  output clk_o;
  output [7:0] code;
  output frame;
  wire clk_n;
  wire captured;

  acs_digitizer u_digitizer (.clk_ref(clk), .clk_out(clk_o), .code(code), .frame(frame),
    .vin_p(vin_p), .vin_n(vin_n));
  sky130_fd_sc_hd__clkinv_1 u_clock_inverter (.A(clk_o), .Y(clk_n));
  sky130_fd_sc_hd__dfxtp_1 u_capture (.CLK(clk_n), .D(code[0]), .Q(captured));
endmodule
"""

SCRIPT = """
read_liberty {cells}
read_liberty {macro}
read_verilog {netlist}
link_design digitizer_harness
create_clock -name clk_corr -period 12.5 [get_ports clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock clk_corr [get_ports {{code[*] frame}}]
foreach pin {{{pins}}} {{
  report_checks -path_delay min -to [get_ports $pin] -format full -digits 3
  report_checks -path_delay max -to [get_ports $pin] -format full -digits 3
}}
report_checks -path_delay min -to u_capture/D -format full_clock_expanded -digits 3
"""


def figures():
    with open(MACRO_DIR / "figures.toml", "rb") as handle:
        return tomllib.load(handle)


def window_pins(table):
    names = []
    for pin in table["pin"]:
        if pin["name"] in table["window"]["pins"]:
            names += [f"{pin['name']}[{index}]" for index in range(pin["bits"])] if "bits" in pin else [pin["name"]]
    return names


def run_sta(tmp_path, corner_name, table):
    assert shutil.which("sta"), "sta is not on the PATH"
    pdk_root = os.environ.get("PDK_ROOT")
    assert pdk_root, "PDK_ROOT is not set"
    cells = pathlib.Path(pdk_root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib",
                         f"sky130_fd_sc_hd__{corner_name}.lib")
    assert cells.exists(), f"{cells} is missing"
    netlist = tmp_path / "harness.v"
    netlist.write_text(NETLIST)
    script = tmp_path / "harness.tcl"
    views = pathlib.Path(os.environ.get("DIGITIZER_VIEWS", MACRO_DIR))
    script.write_text(SCRIPT.format(cells=cells, macro=views / f"acs_digitizer_{corner_name}.lib",
                                    netlist=netlist, pins=" ".join(window_pins(table))))
    result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                            timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert not re.search(r"^(Error|Warning)", output, re.M), output
    return output


def reports(output):
    return [block for block in re.split(r"\n(?=Startpoint:)", output) if block.startswith("Startpoint:")]


def pin_delay(report, instance_pin):
    match = re.search(rf"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+{re.escape(instance_pin)}\s", report, re.M)
    assert match, f"{instance_pin} is not in the path\n{report}"
    return float(match.group(1)), float(match.group(2))


@pytest.mark.parametrize("corner_name", ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
def test_window_arrivals(tmp_path, corner_name):
    table = figures()
    corner = next(corner for corner in table["corner"] if corner["name"] == corner_name)
    window = table["window"]
    arc = corner["clock_arc_ns"]
    blocks = reports(run_sta(tmp_path, corner_name, table))
    pins = window_pins(table)
    assert len(blocks) == 2 * len(pins) + 1, f"{len(blocks)} reports"

    # WINDOW BOUNDS
    for index, pin in enumerate(pins):
        for block, bound in ((blocks[2 * index], window["valid_min_ns"]), (blocks[2 * index + 1], window["valid_max_ns"])):
            increment, _ = pin_delay(block, f"u_digitizer/{pin}")
            assert abs(increment - (arc + bound)) < 1e-3, f"{corner_name} {pin}: {increment} ns, expected {arc} + {bound}"

    # CLOCK THROUGH THE MACRO
    capture = blocks[-1]
    increment, _ = pin_delay(capture, "u_digitizer/clk_out")
    assert abs(increment - arc) < 1e-3, f"{corner_name} clock arc {increment} ns\n{capture}"
    increment, _ = pin_delay(capture, "u_digitizer/code[0]")
    assert abs(increment - (arc + window["valid_min_ns"])) < 1e-3, capture
