#!/usr/bin/env python3
"""Writes the top's supply feed points for sign-off's IR check from a routed database."""
import argparse
import sys

import odb

EDGE_UM = 10.0
INSET_UM = 0.8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    microns = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    west = core.xMin() / microns
    east = core.xMax() / microns

    lines = []
    # CORE SUPPLIES
    # The met5 straps run east-west and meet the chip's supply at their ends on the block's west and
    # east edges. A strap cut short by the digitizer zone is fed from its one end on an edge.
    for name in ("VDD", "VSS"):
        points = []
        for wire in block.findNet(name).getSWires():
            for box in wire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "met5":
                    continue
                left, right = box.xMin() / microns, box.xMax() / microns
                middle = (box.yMin() + box.yMax()) / 2 / microns
                if left - west < EDGE_UM:
                    points.append((left + INSET_UM, middle))
                if east - right < EDGE_UM:
                    points.append((right - INSET_UM, middle))
        if not points:
            sys.exit(f"no met5 strap of {name} reaches the block's edge")
        body = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in sorted(points))
        lines.append(f"sources.{name} = [{body}]")

    # ANALOG SUPPLIES
    # VDDA and VSSA are fed only at their own pins on the die's south edge.
    for name in ("VDDA", "VSSA"):
        points = []
        for bterm in block.findNet(name).getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    points.append((box.getTechLayer().getName(), (box.xMin() + box.xMax()) / 2 / microns,
                                   (box.yMin() + box.yMax()) / 2 / microns))
        if not points:
            sys.exit(f"{name} has no pin")
        body = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points)
        lines.append(f"sources.{name} = [{body}]")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
