#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    sys.exit("check_targets.py needs OpenROAD's odb module: run it with openroad -python")

UTILIZATION_TARGET = 56.0
CHANNEL_LIMIT = 10.0
SLVT_LIMIT = 28.0
PARTITION = "btr_port"
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, measured, passed):
        self.rows.append((target, limit, measured, "PASS" if passed else "FAIL"))

    def failed(self):
        return [row for row in self.rows if row[3] != "PASS"]

    def show(self):
        header = ("target", "limit", "measured", "result")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(4)]
        for row in [header] + self.rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"no database at {path}")
    database = odb.read_db(odb.dbDatabase.create(), path)
    if database is None or database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"{path} holds no block")
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_routed(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            return True
    return False


def standard_cells(block):
    total = 0
    slvt = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        match = VT_SUFFIX.search(name)
        if match is None or name.startswith(PHYSICAL_ONLY):
            continue
        total += 1
        if match.group(1) == "SL":
            slvt += 1
    return slvt, total


# UTILIZATION
# Counted as flow/report.tcl does: every instance but fill and decap, taps and SRAMs included, over the core.
def check_utilization(table, block):
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0:
        sys.exit("the block has no core area")
    utilization = 100.0 * used / core_area
    units = block.getDbUnitsPerMicron() ** 2
    print(f"used {used / units:.1f} um2 of a {core_area / units:.1f} um2 core")
    table.add("partition_utilization", f">= {UTILIZATION_TARGET:.1f} %", f"{utilization:.2f} %",
              utilization >= UTILIZATION_TARGET)


# CHANNELS
def check_channels(table, block):
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getBBox().xMin())
    if len(partitions) < 2:
        table.add("top_channel_width", f"<= {CHANNEL_LIMIT:.1f} um", f"{len(partitions)} partitions found", False)
        return partitions
    for left, right in zip(partitions, partitions[1:]):
        pair = f"{left.getName()}-{right.getName()}"
        left_box, right_box = left.getBBox(), right.getBBox()
        bottom = max(left_box.yMin(), right_box.yMin())
        top = min(left_box.yMax(), right_box.yMax())
        if top <= bottom:
            table.add(f"top_channel_width {pair}", f"<= {CHANNEL_LIMIT:.1f} um", "not side by side", False)
            continue
        width = microns(block, right_box.xMin() - left_box.xMax())
        table.add(f"top_channel_width {pair}", f"<= {CHANNEL_LIMIT:.1f} um", f"{width:.3f} um",
                  0.0 <= width <= CHANNEL_LIMIT + 0.0005)

        # Channels carry only power and the nets between neighbours, so any instance there fails,
        # taps and fill included, because a row in a channel is already the fault.
        inside = []
        for inst in block.getInsts():
            if inst.getMaster().getName() == PARTITION:
                continue
            box = inst.getBBox()
            if box.xMin() < right_box.xMin() and left_box.xMax() < box.xMax() and box.yMin() < top and bottom < box.yMax():
                inside.append(inst.getName())
        for name in inside[:5]:
            print(f"  {name} lies in the channel {pair}")
        table.add(f"top_channel_cells {pair}", "0", str(len(inside)), not inside)
    return partitions


# SLVT SHARE
# Physical-only cells (FILLER, DECAP, TAPCELL) and macros are left out of both counts.
def check_slvt(table, block, label):
    slvt, total = standard_cells(block)
    if total == 0:
        table.add(label, f"<= {SLVT_LIMIT:.1f} %", "no standard cells", False)
        return slvt, total
    share = 100.0 * slvt / total
    table.add(label, f"<= {SLVT_LIMIT:.1f} %", f"{share:.2f} % ({slvt}/{total})", share <= SLVT_LIMIT)
    return slvt, total


def main():
    parser = argparse.ArgumentParser(description="Hold a level's final layout to the targets that sign-off does not measure.")
    parser.add_argument("--level", required=True, choices=(PARTITION, "btr_top"))
    parser.add_argument("--odb", required=True, help="the level's final database")
    parser.add_argument("--partition-odb", help="at the top, the partition's final database, for the all-levels SLVT share")
    args = parser.parse_args()

    block = load(args.odb)
    if block.getName() != args.level:
        sys.exit(f"{args.odb} holds {block.getName()}, not {args.level}")
    print(f"checking {args.level} in {args.odb}")
    if not is_routed(block):
        print("note: no signal net is routed, so these are placement figures, not the final layout's")

    table = Table()
    if args.level == PARTITION:
        check_utilization(table, block)
        check_slvt(table, block, "slvt_share")
    else:
        partitions = check_channels(table, block)
        slvt, total = check_slvt(table, block, "slvt_share top cells")
        if args.partition_odb:
            partition = load(args.partition_odb)
            if partition.getName() != PARTITION:
                sys.exit(f"{args.partition_odb} holds {partition.getName()}, not {PARTITION}")
            inner_slvt, inner_total = standard_cells(partition)
            copies = len(partitions)
            slvt += copies * inner_slvt
            total += copies * inner_total
            share = 100.0 * slvt / total if total else 0.0
            table.add(f"slvt_share all levels ({copies} x {PARTITION})", f"<= {SLVT_LIMIT:.1f} %",
                      f"{share:.2f} % ({slvt}/{total})", total > 0 and share <= SLVT_LIMIT)

    table.show()
    failed = table.failed()
    print(f"{len(table.rows) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
