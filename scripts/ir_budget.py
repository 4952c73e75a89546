#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

LIMIT_MV = 21.0
RAILS = ("VDD", "VSS")
PARTITIONS = tuple(f"u_port{index}" for index in range(4))
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Sign-off solves the grid at the workload's own power: the "Total power" of each ir/NET.log equals the
# power_mw of report.json (145.9 mW top, 31.9 mW partition, runs S3 and S4). Static drop scales with the
# current, so the sum is scaled by 1.25 here. A log whose power differs from the report stops the check.
POWER_SCALE = 1.25
POWER_MATCH = 0.01


class InputError(Exception):
    pass


def read_report_power(folder):
    path = folder / "report.json"
    try:
        power_mw = json.loads(path.read_text())["figures"]["power_mw"]
        return float(power_mw)
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power_mw figure ({error})")


def read_log(folder, rail):
    path = folder / "ir" / f"{rail}.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    figures = {}
    for label, key in (("Supply voltage", "supply"), ("Total power", "power")):
        match = re.search(label + r"\s*:\s*(\S+)", text)
        if match is None:
            raise InputError(f"{path}: no '{label}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            raise InputError(f"{path}: {label} {match.group(1)!r}")
    return figures


def read_voltages(folder, rail):
    path = folder / "ir" / f"{rail}.voltage.csv"
    try:
        with open(path, newline="") as table:
            reader = csv.reader(table)
            header = next(reader, None)
            if header != COLUMNS:
                raise InputError(f"{path}: header {header} is not {COLUMNS}")
            rows = []
            for number, row in enumerate(reader, start=2):
                if len(row) != len(COLUMNS):
                    raise InputError(f"{path}:{number}: {len(row)} columns")
                try:
                    rows.append((row[0], float(row[5])))
                except ValueError:
                    raise InputError(f"{path}:{number}: voltage {row[5]!r}")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def drop_mv(rail, supply, voltage):
    return 1000.0 * (supply - voltage if rail == "VDD" else voltage)


def read_level(folder, rail):
    log = read_log(folder, rail)
    power_mw = read_report_power(folder)
    if abs(1000.0 * log["power"] - power_mw) > POWER_MATCH * power_mw:
        raise InputError(f"{folder}/ir/{rail}.log solves at {1000.0 * log['power']:.1f} mW, "
                         f"not at the workload's {power_mw:.1f} mW")
    return read_voltages(folder, rail)


def check_rail(top, partition, rail):
    # The VSS logs give 0 V as their supply, so both rails take the supply from the VDD logs.
    supply = read_log(top, "VDD")["supply"]
    partition_supply = read_log(partition, "VDD")["supply"]
    if abs(supply - partition_supply) > 1e-6:
        raise InputError(f"supplies differ: {supply} V at the top, {partition_supply} V in the partition")

    # TOP AT THE PARTITION PINS
    at_pins = {}
    for instance, voltage in read_level(top, rail):
        if instance in PARTITIONS:
            at_pins[instance] = max(at_pins.get(instance, 0.0), drop_mv(rail, supply, voltage))
    missing = [name for name in PARTITIONS if name not in at_pins]
    if missing:
        raise InputError(f"{top}/ir/{rail}.voltage.csv: no rows for {', '.join(missing)}")
    worst = max(PARTITIONS, key=lambda name: at_pins[name])

    # PARTITION OWN WORST
    own = max(drop_mv(rail, supply, voltage) for _, voltage in read_level(partition, rail))

    total = at_pins[worst] + own
    scaled = POWER_SCALE * total
    return {"rail": rail, "partition": worst, "top": at_pins[worst], "own": own, "sum": total,
            "scaled": scaled, "limit": LIMIT_MV, "result": "PASS" if scaled <= LIMIT_MV else "FAIL"}


def main():
    parser = argparse.ArgumentParser(description="Add the top's drop at the partition pins to the partition's own "
                                     "worst drop, per rail, at 1.25 times the workload's power.")
    parser.add_argument("--top", type=Path, default=Path("build/signoff/btr_top"), help="the top's sign-off folder")
    parser.add_argument("--partition", type=Path, default=Path("build/signoff/btr_port"),
                        help="the partition's sign-off folder")
    args = parser.parse_args()

    results = []
    for rail in RAILS:
        try:
            results.append(check_rail(args.top, args.partition, rail))
        except InputError as error:
            print(f"{rail}: cannot check: {error}")
            results.append({"rail": rail, "result": "FAIL"})

    header = ("rail", "partition", "top at pins", "own", "sum", "x1.25", "limit", "result")
    print("  ".join(f"{name:<11}" for name in header).rstrip())
    for result in results:
        if "sum" in result:
            figures = [f"{result[key]:.2f} mV" for key in ("top", "own", "sum", "scaled", "limit")]
            row = [result["rail"], result["partition"], *figures, result["result"]]
        else:
            row = [result["rail"], "-", "-", "-", "-", "-", f"{LIMIT_MV:.2f} mV", "FAIL"]
        print("  ".join(f"{value:<11}" for value in row).rstrip())

    failed = [result["rail"] for result in results if result["result"] != "PASS"]
    print(f"IR BUDGET {'FAIL on ' + ', '.join(failed) if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
