#!/usr/bin/env python3
import argparse
import os
import re
import sys

# The specification's load of each SRAM at full activity, and the kit's clock energy per edge is scaled to it.
LOAD_MW = {"fakeregfile_32x46": 1.5, "fakeram7_256x32": 1.2, "fakeregfile_128x64": 2.0}
CLOCK_GHZ = 1.0625


def scaled_library(text, factor):
    lines = text.splitlines(keepends=True)
    result = []
    depth = None
    level = 0
    for line in lines:
        if depth is None and re.match(r"\s*internal_power\s*\(", line):
            depth = level
        if depth is not None and "values" in line:
            line = re.sub(r"-?\d+\.\d+(e-?\d+)?", lambda match: f"{float(match.group(0)) * factor:.6g}", line)
        level += line.count("{") - line.count("}")
        if depth is not None and level <= depth:
            depth = None
        result.append(line)
    return "".join(result)


def clock_energy_pj(text):
    energy = 0.0
    for pin in re.finditer(r"pin\((\w*clk\w*)\)\s*\{(.*?)\n    \}", text, re.S):
        for values in re.findall(r"values \(\"([\d.]+),", pin.group(2)):
            energy += float(values)
    return energy


def main():
    parser = argparse.ArgumentParser(description="Write SRAM views whose internal power gives the specification's load.")
    parser.add_argument("out", help="folder for the run-time views")
    parser.add_argument("--no-internal", action="store_true",
                        help="zero the internal power instead, for sign-off, which adds the load by power.macro_mw")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
    os.makedirs(args.out, exist_ok=True)
    for macro, load in LOAD_MW.items():
        with open(os.path.join(kit, f"{macro}.lib")) as view:
            text = view.read()
        energy = clock_energy_pj(text)
        if energy <= 0:
            sys.exit(f"{macro}: no clock energy found in the kit's view")
        kit_mw = energy * CLOCK_GHZ
        factor = 0.0 if args.no_internal else load / kit_mw
        with open(os.path.join(args.out, f"{macro}.lib"), "w") as view:
            view.write(scaled_library(text, factor))
        print(f"{macro}: {kit_mw:.2f} mW in the kit's view, scaled by {factor:.3f} to {load * (factor > 0)} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
