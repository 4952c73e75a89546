#!/usr/bin/env python3

import argparse
import json
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
BENCH = "tb/reset_x_tb.sv"
CELLS = ["sim/cells/ICGx1_ASAP7_75t_R.v"]

# Icarus widens the sensitivity of these processes to the whole vector, which only costs time.
BENIGN_SORRY = re.compile(r"sorry: constant selects in always_\* processes are not (fully|currently) supported")


def fail(message):
    print(f"error: {message}")
    print("RESET_X FAIL")
    return 1


def sources(design_file):
    design = json.loads(design_file.read_text())
    macros = [f"sim/macros/{name}.v" for name in design["macros"] if (ROOT / "sim" / "macros" / f"{name}.v").exists()]
    return design["files"] + macros + CELLS + [BENCH]


def rtl_outputs(rtl, level):
    text = (rtl / f"{level}.sv").read_text()
    return re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)", text, re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["btr_port", "btr_top"])
    parser.add_argument("--build", type=pathlib.Path)
    parser.add_argument("--design", type=pathlib.Path, help="design file, default designs/LEVEL.json")
    parser.add_argument("--rtl", type=pathlib.Path, default=pathlib.Path("rtl"),
                        help="folder of the RTL whose ports are probed, default rtl")
    parser.add_argument("--inject-x", action="store_true",
                        help="set one reset state register to X after reset, to see the check fail")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    design_file = ROOT / (args.design or pathlib.Path("designs") / f"{args.level}.json")
    rtl = ROOT / args.rtl

    build = (args.build or ROOT / "build" / "dev_reset" / args.level).resolve()
    build.mkdir(parents=True, exist_ok=True)
    image = build / "reset_x.vvp"
    image.unlink(missing_ok=True)

    # BUILD
    started = time.monotonic()
    command = ["iverilog", "-g2012", "-s", "reset_x_tb", "-P", f"reset_x_tb.TOP={int(args.level == 'btr_top')}",
               "-o", str(image)] + sources(design_file)
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        return fail("iverilog not found")
    except subprocess.TimeoutExpired:
        return fail(f"iverilog timed out after {args.timeout} s")
    (build / "build.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.exists():
        return fail(f"iverilog failed, see {build / 'build.log'}")
    unsupported = [line for line in (result.stdout + result.stderr).splitlines()
                   if "sorry" in line and not BENIGN_SORRY.search(line)]
    if unsupported:
        print("\n".join(unsupported[:5]))
        return fail("Icarus does not support a construct of the design")
    built = time.monotonic() - started

    # RUN
    command = ["vvp", "-n", str(image)] + (["+inject_x"] if args.inject_x else [])
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        return fail("vvp not found")
    except subprocess.TimeoutExpired:
        return fail(f"simulation timed out after {args.timeout} s")
    log = result.stdout + result.stderr
    (build / "run.log").write_text(log)
    ran = time.monotonic() - started - built
    lines = log.splitlines()

    # PROBES AGAINST THE PORT LIST
    probes = {}
    for line in lines:
        if line.startswith("PROBE "):
            _, name, domain, rule, width = line.split()
            probes[name] = {"domain": domain, "rule": rule, "width": int(width)}
    outputs = rtl_outputs(rtl, args.level)
    if args.level == "btr_top":
        outputs += [f"u_port{port}.{name}" for port in range(4) for name in rtl_outputs(rtl, "btr_port")
                    if name != "scan_out"]
    missing = [name for name in outputs if name not in probes]
    unknown_names = [name for name in probes if name not in outputs]
    if not outputs:
        return fail(f"no output ports found in {args.rtl}/{args.level}.sv")
    if missing or unknown_names:
        return fail(f"probes do not match the ports of {args.level}: missing {missing}, extra {unknown_names}")

    control = [name for name in probes if probes[name]["rule"] == "always"]
    data = [name for name in probes if probes[name]["rule"] != "always"]
    print(f"{args.level}: {len(outputs)} outputs from {args.rtl}/{args.level}.sv"
          + (" and the partition pins in it" if args.level == "btr_top" else ""))
    for domain in ("core", "mac", "ring"):
        names = [name for name in control if probes[name]["domain"] == domain]
        if names:
            print(f"  checked at every {domain} edge: {' '.join(names)}")
    for name in data:
        print(f"  checked while {probes[name]['rule']} is 1: {name}")
    print("  data buses are don't-care while their valid is 0, so X there is counted, not failed")

    for line in lines:
        if line.startswith(("START_X", "INJECT", "RESET", "ACTIVITY")):
            print(line)

    # EDGES AND UNKNOWNS
    edges = {}
    for line in lines:
        match = re.match(r"EDGES (\S+) (\S+) (\d+) unknown (\d+) idle_unknown (\d+)", line)
        if match:
            edges[match.group(1)] = tuple(int(match.group(n)) for n in (3, 4, 5))
    errors = [line for line in lines if line.startswith("ERROR") or "assert" in line.lower()]
    verdict = [line for line in lines if line.startswith("RESULT")]

    domains = {}
    for name, (count, _, _) in edges.items():
        domain = probes[name]["domain"]
        domains[domain] = max(domains.get(domain, 0), count)
    print("edges checked after reset: " + ", ".join(f"{domain} {count}" for domain, count in domains.items()))
    idle = sum(edges[name][2] for name in data if name in edges)
    print(f"data bus edges with X while not valid: {idle}")

    unknowns = []
    for line in lines:
        match = re.match(r"UNKNOWN (\S+) ns (\S+) = (\S+)", line)
        if match:
            unknowns.append((float(match.group(1)), match.group(2), match.group(3)))
    unknowns.sort()
    if unknowns:
        moment, name, value = unknowns[0]
        print(f"first X: {moment:.4f} ns on {name} = {value}")
        print("outputs with X: " + " ".join(sorted({name for _, name, _ in unknowns})))
    else:
        print("first X: none")
    print(f"build {built:.1f} s, simulation {ran:.1f} s")

    for line in errors[:10]:
        print(line)
    if len(errors) > 10:
        print(f"... {len(errors) - 10} more error lines in {build / 'run.log'}")
    if result.returncode != 0:
        return fail(f"vvp exited with {result.returncode}")
    if sorted(edges) != sorted(probes) or any(count == 0 for count, _, _ in edges.values()):
        return fail("some output was never sampled after reset")
    if verdict != ["RESULT failures 0"] or errors:
        return fail("the bench reported errors or did not finish")
    if unknowns:
        print("RESET_X FAIL")
        return 1
    print("RESET_X PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
