#!/usr/bin/env python3
# Run as: openroad -python -exit scripts/utilization.py --odb DB [--level LEVEL]
import argparse
import sys
from pathlib import Path

import odb

TARGETS = {"lag_partition": 52.0, "motril_acs": 46.0}
TOLERANCE = 1.0
UTILIZATION_LIMIT = 70.0
ASPECT = (1.5, 1.7)
CHANNEL_LIMIT = 30.0
DIGITIZER_KEEPOUT = 40.0


def area(master, units):
    return master.getWidth() * master.getHeight() / units ** 2


def physical_only(master):
    # Fill, decap, taps, end caps and antenna diodes carry no function.
    name = master.getName()
    return master.isFiller() or master.isEndCap() or any(
        part in name for part in ("__fill", "__decap", "__tapvpwrvgnd", "__diode"))


def main():
    parser = argparse.ArgumentParser(description="Utilization, outline and channels by the plan's definitions.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--level", choices=sorted(TARGETS), help="default: the block's name")
    arguments = parser.parse_args()
    if not Path(arguments.odb).is_file():
        print(f"UTILIZATION FAIL: {arguments.odb} does not exist")
        sys.exit(1)

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    level = arguments.level or block.getName()
    if level not in TARGETS:
        print(f"UTILIZATION FAIL: unknown level {level}")
        sys.exit(1)
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / units ** 2
    failures = []

    # CELL AREAS
    cells = physical = srams = 0.0
    partitions, digitizer = [], None
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == "lag_partition":
            partitions.append(inst)
        elif master.getName() == "acs_digitizer":
            digitizer = inst
        elif master.isBlock():
            srams += area(master, units)
        elif physical_only(master):
            physical += area(master, units)
        else:
            cells += area(master, units)

    # UTILIZATION
    target = TARGETS[level]
    if level == "lag_partition":
        free = core_area
        print(f"partition: cells {cells:.0f} um2 over core {core_area:.0f} um2")
    else:
        if len(partitions) != 4 or digitizer is None:
            print(f"UTILIZATION FAIL: {len(partitions)} partitions and {'a' if digitizer else 'no'} digitizer found")
            sys.exit(1)
        reserved = sum(area(inst.getMaster(), units) for inst in partitions)
        digitizer_box = digitizer.getBBox()
        zone = ((digitizer_box.xMax() - digitizer_box.xMin()) / units + 2 * DIGITIZER_KEEPOUT) * \
            ((digitizer_box.yMax() - digitizer_box.yMin()) / units + DIGITIZER_KEEPOUT)
        free = core_area - reserved - zone
        print(f"top: own cells {cells:.0f} um2 and SRAMs {srams:.0f} um2 over core {core_area:.0f} um2 less "
              f"partitions {reserved:.0f} um2 and digitizer zone {zone:.0f} um2 = {free:.0f} um2")
        cells += srams
    utilization = 100.0 * cells / free
    with_physical = 100.0 * (cells + physical) / free
    print(f"utilization {utilization:.1f}% ({with_physical:.1f}% with taps, fill and diodes), "
          f"planned {target:.0f}%, limit {UTILIZATION_LIMIT:.0f}%")
    if utilization < target - TOLERANCE:
        failures.append(f"utilization {utilization:.1f}% is below the planned {target:.0f}%, so the core is oversized")
    if utilization > UTILIZATION_LIMIT:
        failures.append(f"utilization {utilization:.1f}% is over {UTILIZATION_LIMIT:.0f}%")

    # OUTLINE AND CHANNELS
    if level == "motril_acs":
        width, height = die.dx() / units, die.dy() / units
        aspect = width / height
        print(f"outline {width:.1f} x {height:.1f} um, aspect {aspect:.2f}:1, long side "
              f"{'east-west' if width >= height else 'north-south'}")
        if not ASPECT[0] <= aspect <= ASPECT[1]:
            failures.append(f"aspect {aspect:.2f}:1, wanted {ASPECT[0]} to {ASPECT[1]} with the long side east-west")
        row = sorted(partitions, key=lambda inst: inst.getBBox().xMin())
        names = [inst.getName() for inst in row]
        if names != [f"u_part{index}" for index in range(4)]:
            failures.append(f"partitions west to east are {names}")
        if len({inst.getBBox().yMin() for inst in row}) != 1:
            failures.append("partitions are not in one row")
        for west, east in zip(row, row[1:]):
            channel = (east.getBBox().xMin() - west.getBBox().xMax()) / units
            print(f"channel {west.getName()} to {east.getName()}: {channel:.2f} um")
            if not 0 < channel <= CHANNEL_LIMIT:
                failures.append(f"channel {west.getName()} to {east.getName()} is {channel:.2f} um, "
                                f"limit {CHANNEL_LIMIT:.0f}")

    if failures:
        for failure in failures:
            print("  " + failure)
        print("UTILIZATION FAIL")
        sys.exit(1)
    print("UTILIZATION PASS")


if __name__ == "__main__":
    main()
