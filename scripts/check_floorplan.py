#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/check_floorplan.py --level LEVEL --config CONFIG --odb DB [--netlist V]
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow" / "floorplan"))
import partition_floorplan  # noqa: E402

SETTINGS = [
    "DIE_AREA", "CORE_AREA", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_IN_PORT",
    "SCAN_OUT_PORT", "SCAN_NO_CHAIN_END", "SCAN_FIRST_CHAIN", "PARTITION_SCAN_CELL_AREA", "PARTITION_TARGET_UTILIZATION",
    "TOP_TARGET_UTILIZATION", "IO_PLACER_H", "IO_PLACER_V",
]

# PIN SIDES AND PAIRS
PARTITION_SIDES = {
    "west": ["ref_in[*]", "dly_in[*]", "dump_in", "scan_in[*]"],
    "east": ["ref_out[*]", "dly_out[*]", "dump_out", "scan_out[*]"],
    "north": ["lag_data[*]", "lag_valid"],
    "south": ["clk", "rst_n", "scan_en"],
}
PARTITION_PAIRS = [("ref_in", "ref_out"), ("dly_in", "dly_out"), ("dump_in", "dump_out"), ("scan_in", "scan_out")]
TOP_SIDES = {
    "west": ["cap_in[*]"],
    "east": ["cap_out[*]", "ro_*"],
    "north": ["reg_*", "sw_state*", "corr_rst_n", "scan_clk", "scan_en", "test_mode", "scan_in*", "scan_out*"],
    "south": ["adc_clk", "adc_vin_p", "adc_vin_n"],
}
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]
ANALOG_SUPPLIES = ("VDDA", "VSSA")
DIGITIZER_KEEPOUT = 40.0
UTILIZATION_TOLERANCE = 1.0
PLACED_UTILIZATION_LIMIT = 70.0


class Findings:
    def __init__(self):
        self.failures = []
        self.passes = []

    def check(self, condition, name, detail):
        (self.passes if condition else self.failures).append(f"{name}: {detail}")
        return condition


def flow_settings(config):
    command = ["make", "-s", "-C", os.environ["FLOW_HOME"], f"DESIGN_CONFIG={Path(config).resolve()}"]
    command += [f"print-{name}" for name in SETTINGS]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(":")
        settings[name.strip()] = value.strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(round(microns(block, value), 3) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_side(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
    return sides, layers


def pin_height(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return (box.yMin() + box.yMax()) // 2
    return None


def check_pins(block, findings, sides, pairs):
    bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    claimed = set()
    for side, patterns in sides.items():
        for pattern in patterns:
            names = sorted(name for name in bterms if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")))
            findings.check(names, f"pins {pattern}", f"{len(names)} found")
            for name in names:
                claimed.add(name)
                placed_sides, _ = pin_side(block, bterms[name])
                findings.check(placed_sides == {side}, f"pin side {name}",
                               f"on {sorted(placed_sides) or 'no edge'}, wanted {side}")
    unclaimed = sorted(set(bterms) - claimed)
    findings.check(not unclaimed, "pins without a side rule", ", ".join(unclaimed[:10]) or "none")
    for left, right in pairs:
        for name in sorted(bterms):
            if name == left or name.startswith(left + "["):
                partner = right + name[len(left):]
                same = partner in bterms and pin_height(bterms[name]) == pin_height(bterms[partner])
                findings.check(same, f"pin height {name}", f"{partner} at the same height" if same
                               else f"{partner} missing or at another height")


def check_layers(block, findings, settings, top_layer):
    findings.check(settings["MAX_ROUTING_LAYER"] == top_layer, "routing layers",
                   f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}, wanted {top_layer}")
    findings.check(settings["MIN_ROUTING_LAYER"] == "met1", "routing layers",
                   f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}")
    limit = LAYER_ORDER.index(top_layer)
    for bterm in block.getBTerms():
        _, layers = pin_side(block, bterm)
        high = [layer for layer in layers if LAYER_ORDER.index(layer) > limit]
        findings.check(not high, f"pin layer {bterm.getName()}", f"{sorted(layers)}")
        if bterm.getName() in ANALOG_SUPPLIES:
            sides, _ = pin_side(block, bterm)
            findings.check(sides == {"south"}, f"feed point {bterm.getName()}", f"on {sorted(sides)}, wanted south")
        elif bterm.getSigType() in ("POWER", "GROUND"):
            findings.check(layers == {top_layer}, f"supply pin layer {bterm.getName()}",
                           f"{sorted(layers)}, wanted {top_layer}")


def check_outline(block, findings, settings):
    die = box_microns(block, block.getDieArea())
    core = box_microns(block, block.getCoreArea())
    wanted_die = tuple(float(value) for value in settings["DIE_AREA"].split())
    wanted_core = tuple(float(value) for value in settings["CORE_AREA"].split())
    findings.check(all(abs(a - b) < 0.01 for a, b in zip(die, wanted_die)), "die", f"{die}, set {wanted_die}")
    findings.check(all(abs(a - b) < 0.5 for a, b in zip(core, wanted_core)), "core", f"{core}, set {wanted_core}")
    return (core[2] - core[0]) * (core[3] - core[1])


def placed_utilization(block, core_area):
    area = 0.0
    units = block.getDbUnitsPerMicron() ** 2
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += master.getWidth() * master.getHeight() / units
    return 100.0 * area / core_area


def check_partition_utilization(block, findings, settings, netlist, core_area):
    target = float(settings["PARTITION_TARGET_UTILIZATION"])
    recorded = float(settings["PARTITION_SCAN_CELL_AREA"])
    if netlist:
        areas = partition_floorplan.liberty_areas(os.path.join(
            os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
        counts = partition_floorplan.netlist_cells(netlist)
        scan_area = sum(areas[partition_floorplan.scan_twin(master, areas)] * count
                        for master, count in counts.items())
    else:
        scan_area = recorded
    starting = 100.0 * scan_area / core_area
    findings.check(abs(starting - target) <= UTILIZATION_TOLERANCE, "starting utilization",
                   f"{starting:.1f}% of the core from the scan netlist, target {target:.0f}%")
    placed = placed_utilization(block, core_area)
    findings.check(placed <= PLACED_UTILIZATION_LIMIT, "placed utilization",
                   f"{placed:.1f}% with taps and repair buffers, limit {PLACED_UTILIZATION_LIMIT:.0f}%")


def check_top_utilization(block, findings, settings, netlist, core_area):
    target = float(settings["TOP_TARGET_UTILIZATION"])
    units = block.getDbUnitsPerMicron() ** 2
    reserved = 0.0
    sram_area = 0.0
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / units
        if master.getName() == "lag_partition":
            reserved += area
        elif master.getName() == "acs_digitizer":
            reserved += (master.getWidth() / block.getDbUnitsPerMicron() + 2 * DIGITIZER_KEEPOUT) * \
                (master.getHeight() / block.getDbUnitsPerMicron() + DIGITIZER_KEEPOUT)
        elif master.isBlock():
            sram_area += area
        elif not master.isFiller() and not master.isEndCap():
            cell_area += area
    free = core_area - reserved
    if netlist:
        areas = partition_floorplan.liberty_areas(os.path.join(
            os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"))
        counts = partition_floorplan.netlist_cells(netlist)
        own = sum(areas[partition_floorplan.scan_twin(master, areas)] * count for master, count in counts.items())
        starting = 100.0 * (own + sram_area) / free
        findings.check(abs(starting - target) <= UTILIZATION_TOLERANCE, "starting utilization",
                       f"{starting:.1f}% of the core less partitions and the digitizer zone, target {target:.0f}%")
    placed = 100.0 * (cell_area + sram_area) / free
    findings.check(placed <= PLACED_UTILIZATION_LIMIT, "placed utilization",
                   f"{placed:.1f}% with taps and repair buffers, limit {PLACED_UTILIZATION_LIMIT:.0f}%")


def clock_falls(inst):
    falling = inst.findITerm("CLK_N") is not None
    iterm = inst.findITerm("CLK_N") or inst.findITerm("CLK")
    for _ in range(64):
        net = iterm.getNet() if iterm else None
        driver = next((candidate for candidate in net.getITerms() if candidate.isOutputSignal()), None) if net else None
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        if re.search(r"__(clk)?inv", master):
            falling = not falling
            iterm = driver.getInst().findITerm("A")
        elif re.search(r"__(clk)?buf|__clkdlybuf|__dlygate", master):
            iterm = driver.getInst().findITerm("A")
        elif re.search(r"__s?dlclkp", master):
            iterm = driver.getInst().findITerm("CLK")
        else:
            break
    return falling


BUFFER = re.compile(r"__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal")


def buffered_loads(net, depth=8):
    # Loads of a net and of every buffer tree hanging from it, as repair leaves them.
    loads = []
    ports = [bterm.getName() for bterm in net.getBTerms()]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        output = inst.findITerm("X")
        if depth and BUFFER.search(inst.getMaster().getName()) and output is not None and output.getNet() is not None:
            more_loads, more_ports = buffered_loads(output.getNet(), depth - 1)
            loads += more_loads
            ports += more_ports
        else:
            loads.append(iterm)
    return loads, ports


def next_in_chain(net):
    loads, _ = buffered_loads(net)
    scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() == "SCD"]
    latch_loads = [iterm for iterm in loads if "__dlx" in iterm.getInst().getMaster().getName()
                   and iterm.getMTerm().getName() == "D"]
    return scan_loads + latch_loads


def reaches_port(net, port):
    _, ports = buffered_loads(net)
    return port in ports


def check_chains(block, findings, settings):
    first = int(settings.get("SCAN_FIRST_CHAIN") or 0)
    chains = range(first, first + int(settings["SCAN_CHAINS"]))
    no_end = settings.get("SCAN_NO_CHAIN_END", "").split()
    plain = [inst.getName() for inst in block.getInsts()
             if re.search(r"__df[a-z]+_\d", inst.getMaster().getName())]
    findings.check(not plain, "scan replacement", f"{len(plain)} plain flip-flops left {plain[:5]}")
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    visited = set()
    for chain in chains:
        port_in = f"{settings['SCAN_IN_PORT']}[{chain}]"
        port_out = f"{settings['SCAN_OUT_PORT']}[{chain}]"
        bterm = block.findBTerm(port_in)
        net = bterm.getNet() if bterm else None
        order = []
        seen_rising = False
        broken = None
        while net is not None:
            loads = next_in_chain(net)
            if not loads:
                break
            if len(loads) > 1:
                broken = f"{net.getName()} feeds {len(loads)} scan inputs"
                break
            inst = loads[0].getInst()
            if inst.getName() in visited:
                broken = f"{inst.getName()} is in two chains"
                break
            visited.add(inst.getName())
            if "__dlx" in inst.getMaster().getName():
                seen_rising = False
            else:
                order.append(inst)
                falls = clock_falls(inst)
                if falls and seen_rising:
                    broken = f"{inst.getName()} falls after a rising flip-flop with no lockup latch"
                    break
                seen_rising = seen_rising or not falls
            net = inst.findITerm("Q").getNet()
        ends = net is not None and broken is None and reaches_port(net, port_out)
        findings.check(broken is None and ends, f"chain {chain}",
                       f"{len(order)} flip-flops from {port_in} to {port_out}" if ends and broken is None
                       else (broken or f"does not reach {port_out}"))
        if order:
            tail = order[-1].getName()
            findings.check(not any(fnmatch.fnmatchcase(tail, pattern) for pattern in no_end), f"chain {chain} end",
                           f"ends on {tail}")
    missing = sorted(scan_flops - visited)
    findings.check(not missing, "chain coverage", f"{len(scan_flops) - len(missing)} of {len(scan_flops)} scan "
                   f"flip-flops on a chain {missing[:5]}")


def check_macros(block, findings, rules):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        for pattern, orientations in rules.items():
            if fnmatch.fnmatchcase(inst.getName(), pattern):
                findings.check(inst.getOrient() in orientations, f"macro orientation {inst.getName()}",
                               f"{inst.getOrient()}, wanted {'/'.join(orientations)}")
    return macros


def check_keepout(block, findings, macro_name, keepout, corridor_limit=40.0, step=2.0):
    macro = block.findInst(macro_name)
    if not findings.check(macro is not None, "keep-out", f"{macro_name} found"):
        return
    units = block.getDbUnitsPerMicron()
    box = macro.getBBox()
    left, bottom, right, top = (value / units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    bands = {"west": (left - keepout, bottom, left, top + keepout),
             "east": (right, bottom, right + keepout, top + keepout),
             "north": (left, top, right, top + keepout)}
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    obstructions = {}
    for obstruction in block.getObstructions():
        shape = obstruction.getBBox()
        if shape.getTechLayer() is not None:
            obstructions.setdefault(shape.getTechLayer().getName(), []).append(shape)

    def covered(rectangles, x, y):
        return any(r.xMin() <= x * units <= r.xMax() and r.yMin() <= y * units <= r.yMax() for r in rectangles)

    def open_points(rectangles, band):
        x0, y0, x1, y1 = band
        points = []
        x = x0 + step / 2
        while x < x1:
            y = y0 + step / 2
            while y < y1:
                if not covered(rectangles, x, y):
                    points.append((x, y))
                y += step
            x += step
        return points

    for name, band in bands.items():
        findings.check(not open_points(blockages, band), f"keep-out placement blockage {name}",
                       f"{keepout} um {name} of {macro_name}")
        for layer in LAYER_ORDER:
            points = open_points(obstructions.get(layer, []), band)
            if name == "north" and points:
                width = max(x for x, _ in points) - min(x for x, _ in points) + step
                findings.check(width <= corridor_limit, f"keep-out corridor {layer}",
                               f"{width:.0f} um open north of {macro_name}, at most {corridor_limit:.0f}")
            else:
                findings.check(not points, f"keep-out routing blockage {name} {layer}",
                               f"{len(points)} open points")
    zone = ((left - keepout) * units, bottom * units, (right + keepout) * units, (top + keepout) * units)
    intruders = []
    for inst in block.getInsts():
        if inst == macro or not inst.isPlaced():
            continue
        other = inst.getBBox()
        if other.xMin() < zone[2] and other.xMax() > zone[0] and other.yMin() < zone[3] and other.yMax() > zone[1]:
            intruders.append(inst.getName())
    findings.check(not intruders, "keep-out cells", f"{len(intruders)} cells inside {intruders[:5]}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["lag_partition", "motril_acs"])
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--netlist")
    arguments = parser.parse_args()

    findings = Findings()
    if not Path(arguments.odb).is_file():
        print(f"FAIL: {arguments.odb} does not exist")
        sys.exit(1)
    settings = flow_settings(arguments.config)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()

    core_area = check_outline(block, findings, settings)
    if arguments.level == "lag_partition":
        check_partition_utilization(block, findings, settings, arguments.netlist, core_area)
        check_pins(block, findings, PARTITION_SIDES, PARTITION_PAIRS)
        check_layers(block, findings, settings, "met4")
        macros = check_macros(block, findings, {})
        findings.check(not macros, "macros", f"{len(macros)} in the partition")
    else:
        check_top_utilization(block, findings, settings, arguments.netlist, core_area)
        check_pins(block, findings, TOP_SIDES, [("cap_in", "cap_out")])
        check_layers(block, findings, settings, "met5")
        check_macros(block, findings, {"*u_part*": ["R0"], "*u_digitizer*": ["R0"]})
        check_keepout(block, findings, "u_digitizer", DIGITIZER_KEEPOUT)
    check_chains(block, findings, settings)

    for line in findings.passes:
        print(f"pass: {line}")
    for line in findings.failures:
        print(f"FAIL: {line}")
    print(f"{len(findings.passes)} passed, {len(findings.failures)} failed")
    sys.exit(1 if findings.failures else 0)


if __name__ == "__main__":
    main()
