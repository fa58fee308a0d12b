import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tomllib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACRO_DIR = ROOT / "macros" / "acs_digitizer"
FIGURES = MACRO_DIR / "figures.toml"
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
TOLERANCE = 1e-6


def figures():
    with open(FIGURES, "rb") as handle:
        return tomllib.load(handle)


def views_dir():
    # A copy of the views can be checked by pointing DIGITIZER_VIEWS at it.
    return pathlib.Path(os.environ.get("DIGITIZER_VIEWS", MACRO_DIR))


def bit_names(pin):
    if "bits" not in pin:
        return [pin["name"]]
    return [f"{pin['name']}[{index}]" for index in range(pin["bits"])]


def positions(pin):
    value = pin["position_um"]
    return value if isinstance(value, list) else [value]


def is_supply(pin):
    return pin["use"] in ("power", "ground")


def close(left, right):
    return abs(float(left) - float(right)) < TOLERANCE


# LEF READER
def read_lef(path):
    tokens = []
    for line in pathlib.Path(path).read_text().splitlines():
        tokens += line.split("#", 1)[0].split()
    macro = {"pins": {}, "obs": {}}
    index = 0
    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macro["name"] = tokens[index + 1]
            index += 2
            continue
        if token == "CLASS" and pin is None:
            macro["class"] = tokens[index + 1]
        elif token == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif token == "PIN":
            pin = {"name": tokens[index + 1], "rects": []}
            macro["pins"][pin["name"]] = pin
            index += 2
            continue
        elif token == "DIRECTION" and pin is not None:
            pin["direction"] = tokens[index + 1]
        elif token == "USE" and pin is not None:
            pin["use"] = tokens[index + 1]
        elif token == "OBS":
            in_obs = True
        elif token == "LAYER":
            layer = tokens[index + 1]
            if in_obs:
                macro["obs"].setdefault(layer, [])
        elif token == "RECT":
            box = tuple(float(value) for value in tokens[index + 1:index + 5])
            if in_obs:
                macro["obs"][layer].append(box)
            else:
                pin["rects"].append((layer, box))
            index += 5
            continue
        elif token == "END":
            if pin is not None and tokens[index + 1] == pin["name"]:
                pin = None
                index += 2
                continue
            in_obs = False
        index += 1
    return macro


def tech_tracks():
    flow_home = os.environ.get("FLOW_HOME")
    assert flow_home, "FLOW_HOME is not set, so the technology LEF cannot be read"
    text = pathlib.Path(flow_home, "platforms", "sky130hd", "lef", "sky130_fd_sc_hd.tlef").read_text()
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", text).group(1))
    tracks = {}
    for match in re.finditer(r"LAYER\s+(\w+)\s*\n(.*?)END\s+\1", text, re.S):
        body = match.group(2)
        if "TYPE ROUTING" not in body:
            continue
        pitch = re.search(r"PITCH\s+([\d.]+)(?:\s+([\d.]+))?", body)
        offset = re.search(r"OFFSET\s+([\d.]+)(?:\s+([\d.]+))?", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        tracks[match.group(1)] = {"pitch": float(pitch.group(1)), "offset": float(offset.group(1)),
                                  "direction": direction}
    return grid, tracks


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return (box[0] >= outer[0] - TOLERANCE and box[1] >= outer[1] - TOLERANCE
            and box[2] <= outer[2] + TOLERANCE and box[3] <= outer[3] + TOLERANCE)


def check_lef(path, table):
    lef = read_lef(path)
    macro = table["macro"]
    outline = (0.0, 0.0, macro["width_um"], macro["height_um"])
    grid, tracks = tech_tracks()

    # OUTLINE
    assert lef.get("name") == macro["name"], f"macro name {lef.get('name')}"
    assert lef.get("class") == "BLOCK", f"class {lef.get('class')}"
    assert lef.get("size") == (macro["width_um"], macro["height_um"]), f"size {lef.get('size')}"

    # PINS
    expected = {}
    for pin in table["pin"]:
        for name, centre in zip(bit_names(pin), positions(pin)):
            expected[name] = (pin, centre)
    assert set(lef["pins"]) == set(expected), f"pins {sorted(lef['pins'])}"
    for name, (pin, centre) in expected.items():
        found = lef["pins"][name]
        assert found.get("direction") == pin["direction"].upper(), f"{name} direction {found.get('direction')}"
        assert found.get("use") == pin["use"].upper(), f"{name} use {found.get('use')}"
        assert len(found["rects"]) == 1, f"{name} has {len(found['rects'])} shapes"
        layer, box = found["rects"][0]
        assert layer == pin["layer"], f"{name} on {layer}"
        assert inside(box, outline), f"{name} {box} outside the outline"
        for value in box:
            assert abs(value / grid - round(value / grid)) < TOLERANCE, f"{name} {box} off the grid"
        assert close(box[2] - box[0], pin["width_um"]), f"{name} width {box[2] - box[0]}"
        assert close((box[0] + box[2]) / 2, centre), f"{name} centre {(box[0] + box[2]) / 2}"
        edge_y = 0.0 if pin["side"] == "south" else macro["height_um"]
        assert close(box[1], edge_y) or close(box[3], edge_y), f"{name} is not on the {pin['side']} edge"
        if not is_supply(pin):
            track = tracks[layer]
            assert track["direction"] == "VERTICAL", f"{name} on {layer}, which does not run to a north or south edge"
            steps = (centre - track["offset"]) / track["pitch"]
            assert abs(steps - round(steps)) < TOLERANCE, f"{name} at {centre} is off the {layer} tracks"

    # OBSTRUCTION
    assert set(lef["obs"]) == set(ROUTING_LAYERS), f"obstruction layers {sorted(lef['obs'])}"
    for layer in ROUTING_LAYERS:
        gap = table["obstruction"]["clearance_um"][layer]
        pins = [box for pin in lef["pins"].values() for pin_layer, box in pin["rects"] if pin_layer == layer]
        cuts = [(box[0] - gap, box[1] - gap, box[2] + gap, box[3] + gap) for box in pins]
        boxes = lef["obs"][layer]
        for box in boxes:
            assert inside(box, outline), f"{layer} obstruction {box} outside the outline"
            for pin_box in pins:
                assert not overlap(box, pin_box), f"{layer} obstruction {box} covers the pin at {pin_box}"
        xs = sorted({0.0, outline[2], *[b[0] for b in boxes + cuts], *[b[2] for b in boxes + cuts]})
        ys = sorted({0.0, outline[3], *[b[1] for b in boxes + cuts], *[b[3] for b in boxes + cuts]})
        for left, right in zip(xs, xs[1:]):
            for bottom, top in zip(ys, ys[1:]):
                if right <= 0 or left >= outline[2] or top <= 0 or bottom >= outline[3]:
                    continue
                cell = (left, bottom, right, top)
                blocked = any(inside(cell, box) for box in boxes)
                cut = any(inside(cell, box) for box in cuts)
                assert blocked or cut, f"{layer} is open at {cell}, away from every pin"
    return lef


# LIBERTY READER
def read_liberty(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def parse_group(kind, arguments):
        nonlocal position
        group = {"kind": kind, "args": arguments, "attrs": {}, "complex": [], "groups": []}
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group["attrs"][name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                continue
            assert tokens[position] == "(", f"unexpected {tokens[position]} after {name}"
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if tokens[position] == "{":
                position += 1
                group["groups"].append(parse_group(name, values))
            else:
                group["complex"].append((name, values))
                if tokens[position] == ";":
                    position += 1
        position += 1
        return group

    assert tokens[0] == "library" and tokens[1] == "(", "not a Liberty library"
    name = tokens[2].strip('"')
    position = 5
    return parse_group("library", [name])


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def scalar(group, kind):
    tables = children(group, kind)
    assert len(tables) == 1, f"{kind} appears {len(tables)} times"
    values = [value for name, values in tables[0]["complex"] if name == "values" for value in values]
    assert len(values) == 1, f"{kind} is not a single value"
    return float(values[0])


def corner_conditions(corner_name):
    match = re.fullmatch(r"(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)", corner_name)
    assert match, f"corner name {corner_name}"
    temperature = float(match.group(3)) * (-1 if match.group(2) else 1)
    voltage = float(f"{match.group(4)}.{match.group(5)}")
    return temperature, voltage


def check_liberty(path, table, corner):
    library = read_liberty(path)
    macro = table["macro"]
    supply = table["supply"]
    window = table["window"]

    # LIBRARY
    assert library["args"] == [f"{macro['name']}_{corner['name']}"], f"library {library['args']}"
    attrs = library["attrs"]
    assert attrs.get("time_unit") == "1ns", f"time unit {attrs.get('time_unit')}"
    assert attrs.get("voltage_unit") == "1V", f"voltage unit {attrs.get('voltage_unit')}"
    assert attrs.get("current_unit") == "1mA", f"current unit {attrs.get('current_unit')}"
    assert ("capacitive_load_unit", ["1", "pf"]) in library["complex"], "capacitance unit"
    temperature, voltage = corner_conditions(corner["name"])
    conditions = children(library, "operating_conditions")
    assert [group["args"] for group in conditions] == [[corner["name"]]], "operating conditions"
    assert close(conditions[0]["attrs"]["temperature"], temperature), "temperature"
    assert close(conditions[0]["attrs"]["voltage"], voltage), "voltage"
    assert attrs.get("default_operating_conditions") == corner["name"], "default operating conditions"
    voltages = {values[0]: float(values[1]) for name, values in library["complex"] if name == "voltage_map"}
    assert voltages == {supply["power"]: supply["volts"], supply["ground"]: 0.0}, f"voltage map {voltages}"

    # CELL
    cells = children(library, "cell")
    assert [cell["args"] for cell in cells] == [[macro["name"]]], "cell"
    cell = cells[0]
    supplies = {group["args"][0]: group["attrs"].get("pg_type") for group in children(cell, "pg_pin")}
    assert supplies == {supply["power"]: "primary_power", supply["ground"]: "primary_ground"}, f"pg pins {supplies}"
    found = {group["args"][0]: group for group in children(cell, "pin") + children(cell, "bus")}
    signals = [pin for pin in table["pin"] if not is_supply(pin)]
    assert sorted(found) == sorted(pin["name"] for pin in signals), f"pins {sorted(found)}"
    for pin in signals:
        group = found[pin["name"]]
        assert group["kind"] == ("bus" if "bits" in pin else "pin"), f"{pin['name']} is a {group['kind']}"
        if "bits" in pin:
            kind = group["attrs"]["bus_type"]
            types = {child["args"][0]: child for child in children(library, "type")}
            assert int(types[kind]["attrs"]["bit_width"]) == pin["bits"], f"{pin['name']} width"
            # An arc on one bit replaces the bus arcs for that bit in the timer.
            for bit in children(group, "pin"):
                assert not children(bit, "timing"), f"{bit['args'][0]} has arcs of its own"
        assert group["attrs"].get("direction") == pin["direction"], f"{pin['name']} direction"
        if pin["direction"] == "input":
            assert close(group["attrs"]["capacitance"], pin["capacitance_pf"]), f"{pin['name']} capacitance"
            assert not children(group, "timing"), f"{pin['name']} has an arc"
        else:
            assert close(group["attrs"]["max_capacitance"], pin["max_capacitance_pf"]), f"{pin['name']} max cap"

    # CLOCK ARC
    arc = corner["clock_arc_ns"]
    clock_arcs = children(found[window["clock_pin"]], "timing")
    assert len(clock_arcs) == 1, f"{window['clock_pin']} has {len(clock_arcs)} arcs"
    clock_arc = clock_arcs[0]
    assert clock_arc["attrs"].get("related_pin") == window["launch_pin"], "clock arc related pin"
    assert clock_arc["attrs"].get("timing_type", "combinational") == "combinational", "clock arc type"
    assert clock_arc["attrs"].get("timing_sense") == "positive_unate", "clock arc sense"
    for kind in ("cell_rise", "cell_fall"):
        assert close(scalar(clock_arc, kind), arc), f"clock arc {kind} {scalar(clock_arc, kind)}"

    # OUTPUT WINDOW
    for name in window["pins"]:
        arcs = children(found[name], "timing")
        assert len(arcs) == 2, f"{name} has {len(arcs)} arcs"
        early = [group for group in arcs if group["attrs"].get("min_delay_flag") == "true"]
        late = [group for group in arcs if group["attrs"].get("min_delay_flag") != "true"]
        assert len(early) == 1 and len(late) == 1, f"{name} needs one early and one late arc"
        assert early[0]["attrs"].get("sdf_cond") != late[0]["attrs"].get("sdf_cond"), \
            f"{name} arcs share an sdf_cond, so OpenSTA would keep only one"
        for group, bound in ((early[0], window["valid_min_ns"]), (late[0], window["valid_max_ns"])):
            assert group["attrs"].get("related_pin") == window["launch_pin"], f"{name} related pin"
            assert group["attrs"].get("timing_type") == "rising_edge", f"{name} arc type"
            for kind in ("cell_rise", "cell_fall"):
                value = scalar(group, kind)
                assert close(value, arc + bound), f"{name} {kind} {value}, expected {arc} + {bound}"
    return library


# CURRENT VIEW
def check_current(path, table, lef):
    text = pathlib.Path(path).read_text()
    assert "Generated by" in text.splitlines()[0], "the first line does not say the view is generated"
    view = json.loads(text)
    supply = table["supply"]
    assert view["cell"] == table["macro"]["name"], f"cell {view['cell']}"
    assert view["power_net"] == supply["power"], f"power net {view['power_net']}"
    assert view["ground_net"] == supply["ground"], f"ground net {view['ground_net']}"
    assert close(view["volts"], supply["volts"]), f"volts {view['volts']}"
    assert close(view["current_ma"], supply["current_ma"]), f"current {view['current_ma']} mA"
    assert close(view["power_mw"], supply["volts"] * supply["current_ma"]), f"power {view['power_mw']} mW"
    assert [feed["name"] for feed in view["feeds"]] == [feed["name"] for feed in supply["feed"]], "feed names"
    for net in (supply["power"], supply["ground"]):
        total = sum(feed["current_ma"] for feed in view["feeds"] if feed["net"] == net)
        assert close(total, supply["current_ma"]), f"{net} feeds carry {total} mA"
    for feed in view["feeds"]:
        layer, box = lef["pins"][feed["pin"]]["rects"][0]
        assert feed["layer"] == layer, f"{feed['name']} on {feed['layer']}"
        assert all(close(a, b) for a, b in zip(feed["rect_um"], box)), f"{feed['name']} is not on its pin"
        assert close(feed["rect_um"][1], 0.0), f"{feed['name']} is not on the south edge"
    return view


# VERILOG PORTS
def module_ports(path, module):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(path).read_text())
    match = re.search(rf"module\s+{module}\s*\((.*?)\);", text, re.S)
    assert match, f"no module {module} in {path}"
    ports = []
    for declaration in match.group(1).split(","):
        found = re.fullmatch(r"\s*(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):0\])?\s*(\w+)\s*", declaration)
        assert found, f"cannot read port declaration '{declaration.strip()}'"
        width = int(found.group(2)) + 1 if found.group(2) else None
        ports.append((found.group(3), found.group(1), width))
    return ports


def expected_ports(table):
    return [(pin["name"], pin["direction"], pin.get("bits")) for pin in table["pin"] if not is_supply(pin)]


# SPECIFICATION FIGURES
def test_figures_match_specification():
    # Figures from the Motril-ACS requirements (Clocks and interfaces) and architecture (Digitizer and sample capture).
    table = figures()
    assert (table["macro"]["width_um"], table["macro"]["height_um"]) == (420.0, 260.0)
    assert (table["window"]["valid_min_ns"], table["window"]["valid_max_ns"]) == (1.0, 3.5)
    assert (table["window"]["launch_pin"], table["window"]["clock_pin"]) == ("clk_ref", "clk_out")
    assert table["window"]["pins"] == ["code", "frame"]
    assert table["window"]["valid_min_ns"] < table["window"]["model_change_ns"] < table["window"]["valid_max_ns"]
    assert (table["supply"]["power"], table["supply"]["volts"], table["supply"]["current_ma"]) == ("VDDA", 1.8, 15.0)
    assert [corner["name"] for corner in table["corner"]] == ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
    assert [name for pin in table["pin"] for name in bit_names(pin)] == [
        "clk_ref", "clk_out", *[f"code[{index}]" for index in range(8)], "frame", "vin_p", "vin_n", "VDDA", "VSSA"]
    sides = {pin["name"]: pin["side"] for pin in table["pin"]}
    assert {name for name, side in sides.items() if side == "north"} == {"clk_out", "code", "frame"}
    assert all(pin["layer"] == "met2" for pin in table["pin"] if pin["side"] == "north")
    assert all(pin["layer"] in ("met4", "met5") for pin in table["pin"] if is_supply(pin))
    assert table["obstruction"]["layers"] == ROUTING_LAYERS


# GENERATED VIEWS
def view_names(table):
    name = table["macro"]["name"]
    return [f"{name}.lef", f"{name}_current.json", f"{name}_model.sv",
            *[f"{name}_{corner['name']}.lib" for corner in table["corner"]]]


def test_views_match_a_fresh_generation(tmp_path):
    subprocess.run([sys.executable, str(MACRO_DIR / "generate_views.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True, text=True)
    table = figures()
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(view_names(table))
    for name in view_names(table):
        fresh = (tmp_path / name).read_text()
        committed = (views_dir() / name).read_text()
        assert committed == fresh, f"{name} differs from a fresh generation"


def test_views_say_they_are_generated():
    for name in view_names(figures()):
        first = (views_dir() / name).read_text().splitlines()[0]
        assert "Generated by macros/acs_digitizer/generate_views.py from figures.toml" in first, name


def test_lef():
    check_lef(views_dir() / "acs_digitizer.lef", figures())


@pytest.mark.parametrize("corner_name", ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"])
def test_liberty(corner_name):
    table = figures()
    corner = next(corner for corner in table["corner"] if corner["name"] == corner_name)
    check_liberty(views_dir() / f"acs_digitizer_{corner_name}.lib", table, corner)


def test_current_view():
    table = figures()
    lef = read_lef(views_dir() / "acs_digitizer.lef")
    view = check_current(views_dir() / "acs_digitizer_current.json", table, lef)
    assert close(view["power_mw"], 27.0)


def test_model_and_stub_ports():
    table = figures()
    assert module_ports(views_dir() / "acs_digitizer_model.sv", "acs_digitizer") == expected_ports(table)
    stub = ROOT / "rtl" / "acs_digitizer.sv"
    assert module_ports(stub, "acs_digitizer") == expected_ports(table)
    assert "(* blackbox *)" in stub.read_text()


# MODEL TIMING
BENCH = """
module model_bench;
  timeunit 1ns;
  timeprecision 1ps;
  import acs_digitizer_stim::*;

  logic clk_ref = 1'b0;
  logic clk_out;
  logic [7:0] code;
  logic frame;

  acs_digitizer dut (
    .clk_ref(clk_ref),
    .clk_out(clk_out),
    .code(code),
    .frame(frame),
    .vin_p(1'b0),
    .vin_n(1'b0)
  );

  task automatic sample(input string label);
    $display("SAMPLE %s %b %b %b", label, clk_out, code, frame);
  endtask

  initial begin
    next_code = 8'ha5;
    next_frame = 1'b1;
    #10 clk_ref = 1'b1;
    #6.25 clk_ref = 1'b0;
    next_code = 8'h3c;
    next_frame = 1'b0;
    #6.25 clk_ref = 1'b1;
    #(ARC - 0.01) sample("before_clk_out");
    #0.02 sample("after_clk_out");
    #(HOLD - 0.02) sample("before_window");
    #0.02 sample("window_start");
    #(CHANGE - HOLD - 0.02) sample("before_change");
    #0.02 sample("after_change");
    $finish;
  end
endmodule
"""


def model_expectations():
    return {
        "before_clk_out": ("0", "10100101", "1"),
        "after_clk_out": ("1", "10100101", "1"),
        "before_window": ("1", "10100101", "1"),
        "window_start": ("1", "xxxxxxxx", "x"),
        "before_change": ("1", "xxxxxxxx", "x"),
        "after_change": ("1", "00111100", "0"),
    }


def bench_text(table):
    typical = next(corner for corner in table["corner"] if corner.get("typical"))
    window = table["window"]
    return (BENCH.replace("ARC", str(typical["clock_arc_ns"]))
            .replace("HOLD", str(window["valid_min_ns"]))
            .replace("CHANGE", str(window["model_change_ns"])))


def samples(output):
    found = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "SAMPLE":
            found[fields[1]] = tuple(field.lower() for field in fields[2:])
    return found


@pytest.mark.parametrize("simulator", ["iverilog", "verilator"])
def test_model_window_in_simulation(simulator, tmp_path):
    table = figures()
    assert shutil.which(simulator), f"{simulator} is not on the PATH"
    bench = tmp_path / "model_bench.sv"
    bench.write_text(bench_text(table))
    model = views_dir() / "acs_digitizer_model.sv"
    if simulator == "iverilog":
        build = ["iverilog", "-g2012", "-o", str(tmp_path / "sim"), str(model), str(bench)]
        run = ["vvp", "-n", str(tmp_path / "sim")]
    else:
        build = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", str(tmp_path / "obj"),
                 "--top-module", "model_bench", "-o", "sim", str(model), str(bench)]
        run = [str(tmp_path / "obj" / "sim")]
    compiled = subprocess.run(build, capture_output=True, text=True, timeout=600)
    assert compiled.returncode == 0, compiled.stdout + compiled.stderr
    result = subprocess.run(run, capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    expected = model_expectations()
    found = samples(result.stdout)
    if simulator == "verilator":
        # Verilator has two states, so the unknown window reads as some value and only its edges are checked.
        for label in ("window_start", "before_change"):
            expected.pop(label)
            assert found.pop(label, None) is not None, result.stdout
    assert found == expected, result.stdout


# CHECKS SEEN TO FAIL
def mutated_copy(tmp_path, name, old, new):
    for source in MACRO_DIR.iterdir():
        if source.suffix in (".lef", ".lib", ".json", ".sv"):
            shutil.copy(source, tmp_path / source.name)
    path = tmp_path / name
    text = path.read_text()
    assert old in text, f"{old!r} is not in {name}"
    path.write_text(text.replace(old, new, 1))
    return path


def test_liberty_check_rejects_late_bound_on_early_arc(tmp_path):
    table = figures()
    ss = next(corner for corner in table["corner"] if corner["name"] == "ss_100C_1v60")
    path = mutated_copy(tmp_path, "acs_digitizer_ss_100C_1v60.lib", 'values ("1.45")', 'values ("3.95")')
    with pytest.raises(AssertionError, match="expected 0.45 \\+ 1.0"):
        check_liberty(path, table, ss)


def test_liberty_check_rejects_merged_arcs(tmp_path):
    table = figures()
    tt = next(corner for corner in table["corner"] if corner["name"] == "tt_025C_1v80")
    path = mutated_copy(tmp_path, "acs_digitizer_tt_025C_1v80.lib", '"window_late"', '"window_early"')
    with pytest.raises(AssertionError, match="share an sdf_cond"):
        check_liberty(path, table, tt)


def test_liberty_check_rejects_arc_on_one_bit(tmp_path):
    table = figures()
    ff = next(corner for corner in table["corner"] if corner["name"] == "ff_n40C_1v95")
    early = ('pin (code[3]) { timing () { related_pin : "clk_ref" ; timing_type : rising_edge ; '
             'cell_rise (scalar) { values ("0.95") ; } cell_fall (scalar) { values ("0.95") ; } } }')
    path = mutated_copy(tmp_path, "acs_digitizer_ff_n40C_1v95.lib", "bus_type : acs_digitizer_code ;",
                        f"bus_type : acs_digitizer_code ;\n      {early}")
    with pytest.raises(AssertionError, match="code\\[3\\] has arcs of its own"):
        check_liberty(path, table, ff)


def test_lef_check_rejects_wrong_outline(tmp_path):
    path = mutated_copy(tmp_path, "acs_digitizer.lef", "SIZE 420.0 BY 260.0", "SIZE 420.0 BY 250.0")
    with pytest.raises(AssertionError, match="size \\(420.0, 250.0\\)"):
        check_lef(path, figures())


def test_lef_check_rejects_missing_obstruction(tmp_path):
    text = (MACRO_DIR / "acs_digitizer.lef").read_text()
    start = text.index("    LAYER met5 ;")
    end = text.index("  END\nEND acs_digitizer")
    path = tmp_path / "acs_digitizer.lef"
    path.write_text(text[:start] + text[end:])
    with pytest.raises(AssertionError, match="obstruction layers"):
        check_lef(path, figures())


def test_lef_check_rejects_pin_off_track(tmp_path):
    path = mutated_copy(tmp_path, "acs_digitizer.lef", "RECT 204.33 259.0 204.61 260.0", "RECT 204.43 259.0 204.71 260.0")
    with pytest.raises(AssertionError, match="centre"):
        check_lef(path, figures())


def test_current_check_rejects_wrong_current(tmp_path):
    path = mutated_copy(tmp_path, "acs_digitizer_current.json", '"current_ma": 15.0,\n  "power_mw"',
                        '"current_ma": 14.0,\n  "power_mw"')
    with pytest.raises(AssertionError, match="current 14.0 mA"):
        check_current(path, figures(), read_lef(MACRO_DIR / "acs_digitizer.lef"))
