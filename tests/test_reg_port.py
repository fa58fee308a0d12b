import os
import re
import shutil
import subprocess
from pathlib import Path

from test_own_checks import needs

ROOT = Path(__file__).resolve().parent.parent
CELLS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
BENCH = ROOT / "tests/reg_port/reg_port_tb.sv"
SUPPORT = ["acs_sync.sv", "acs_reset_sync.sv", "acs_clock_gate.sv", "acs_reg_access.sv"]

# The register port before corr_ready was kept to one clk_reg register per edge
UNMENDED = ROOT / "tests/reg_port/unmended.patch"


def run_bench(port, out):
    sources = [CELLS / "primitives.v", CELLS / "sky130_fd_sc_hd.v", *(ROOT / "rtl" / name for name in SUPPORT),
               port, BENCH]
    missing = [str(path) for path in sources if not path.is_file()]
    assert not missing, f"missing {', '.join(missing)}"

    binary = out / "reg_port.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "reg_port_tb", "-o",
                            str(binary), *map(str, sources)], capture_output=True, text=True, timeout=300)
    assert build.returncode == 0, build.stderr[-3000:]

    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    (out / "run.log").write_text(log)
    report = [line for line in log.splitlines() if line.startswith("REG PORT")]
    return result.returncode, report


@needs("iverilog", "vvp", "git")
def test_reg_port_present_rtl_passes(tmp_path):
    code, report = run_bench(ROOT / "rtl/acs_reg_port.sv", tmp_path)
    text = "\n".join(report)
    assert code == 0, text
    assert report and report[-1] == "REG PORT PASS", text


@needs("iverilog", "vvp", "git")
def test_reg_port_unmended_rtl_fails(tmp_path):
    port = tmp_path / "rtl/acs_reg_port.sv"
    port.parent.mkdir()
    shutil.copy(ROOT / "rtl/acs_reg_port.sv", port)
    applied = subprocess.run(["git", "apply", str(UNMENDED)], cwd=tmp_path, capture_output=True, text=True,
                             timeout=60)
    assert applied.returncode == 0, applied.stderr

    code, report = run_bench(port, tmp_path)
    text = "\n".join(report)
    assert report and report[-1] == "REG PORT FAIL", text
    assert any("with stale reg_rdata" in line for line in report), text
    assert any(re.search(r"performed [2-9] times", line) for line in report), text
    reaching = [int(found.group(1)) for line in report
                for found in [re.search(r"corr_rst_n reaches (\d+) clk_reg registers", line)] if found]
    assert reaching and min(reaching) >= 2, text
