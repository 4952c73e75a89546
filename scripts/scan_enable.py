#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
BUDGET_MODE = "shift"
BUDGET_SHARE = 0.50  # of the clock's period, outside the level
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def run_session(args, mode, corner):
    report_dir = os.path.join(args.build, f"{mode}_{corner}")
    os.makedirs(report_dir, exist_ok=True)
    summary = os.path.join(report_dir, "summary.tsv")
    if os.path.exists(summary):
        os.remove(summary)
    environment = dict(os.environ, DESIGN=args.level, OUT=args.out + "/", THREADS=str(args.threads), CORNERS=corner,
                       MODE=mode, REPORT_DIR=report_dir, FLOW_DIR="flow")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    if args.blocks:
        environment["BLOCK_DIR"] = args.blocks
    start = time.time()
    with open(os.path.join(report_dir, "openroad.log"), "w") as stream:
        try:
            code = subprocess.run([args.openroad, "-no_init", "-exit", os.path.join(ROOT, "scripts", "scan_enable.tcl")],
                                  cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return mode, corner, code, time.time() - start, summary


def read_summary(path):
    rows = {"input_delay": []}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        widths = {"sinks": 3, "held": 2, "input_delay": 5, "setup": 8, "hold": 8}
        if kind not in widths or len(fields) != widths[kind]:
            raise ValueError(f"{path} line {number}: unreadable")
        if kind == "input_delay":
            rows[kind].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
        elif kind in rows:
            raise ValueError(f"{path} line {number}: {kind} given twice")
        else:
            rows[kind] = fields[1:]
    missing = {"sinks", "held", "setup", "hold"} - set(rows)
    if missing:
        raise ValueError(f"{path}: no {', '.join(sorted(missing))}")
    return rows


def judge(mode, rows):
    faults = []
    sinks = int(rows["sinks"][0])
    if sinks == 0:
        faults.append("scan_en reaches no sink")
    if mode != BUDGET_MODE:
        return faults
    if rows["held"][0] != "none":
        faults.append(f"scan_en is held at {rows['held'][0]}")
    budgets = {}
    for clock, edge, delay, period in rows["input_delay"]:
        budgets.setdefault(clock, {})[edge] = (delay, period)
    if "clk_core" not in budgets:
        faults.append("scan_en has no input delay on clk_core")
    for clock, edges in sorted(budgets.items()):
        if set(edges) != {"max", "min"}:
            faults.append(f"scan_en on {clock} lacks a {'max' if 'max' not in edges else 'min'} input delay")
            continue
        delay, period = edges["max"]
        if delay < BUDGET_SHARE * period:
            faults.append(f"scan_en on {clock}: -max {delay:g} ps leaves the level more than "
                          f"{BUDGET_SHARE:.0%} of {period:g} ps")
        if edges["min"][0] > 0:
            faults.append(f"scan_en on {clock}: -min {edges['min'][0]:g} ps is above 0")
    for check in ("setup", "hold"):
        timed, untimed, failing, slack = rows[check][:4]
        if slack == "none":
            faults.append(f"no {check} path from scan_en")
            continue
        if int(untimed):
            faults.append(f"{untimed} of {sinks} sinks have no {check} path from scan_en")
        if int(failing) or float(slack) < 0:
            faults.append(f"{failing} sinks miss {check}, worst {slack} ps")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Paths from scan_en on a routed level, each mode at the slow and "
                                                 "fast corner: every sink timed and within the shift budget.")
    parser.add_argument("--level", required=True, choices=("btr_port", "btr_top"))
    parser.add_argument("--out", required=True, help="the level's folder, with final.odb and final.spef")
    parser.add_argument("--blocks", help="the partition's views for the top, as BLOCK_DIR/btr_port/")
    parser.add_argument("--build", required=True, help="folder for the sessions' reports")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=float, default=3600, help="seconds a session may take")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()

    if shutil.which(args.openroad) is None:
        sys.exit(f"no {args.openroad} on the path")
    if args.level == "btr_top" and not args.blocks:
        parser.error("the top needs --blocks")
    args.out = os.path.abspath(args.out)
    args.blocks = os.path.abspath(args.blocks) if args.blocks else None
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda pair: run_session(args, *pair), [(m, c) for m in MODES for c in CORNERS]))

    # SUMMARY
    lines = [f"{'mode':<6}{'corner':<7}{'sinks':>7}{'held':>6}{'setup timed':>13}{'untimed':>9}{'WNS ps':>9}"
             f"{'hold timed':>12}{'untimed':>9}{'WNS ps':>9}{'time s':>8}  verdict"]
    notes = []
    passed = True
    for mode, corner, code, seconds, summary in sessions:
        rows = None
        if code is None:
            faults = ["timed out"]
        elif code != 0:
            faults = [f"openroad exited {code}"]
        elif not os.path.exists(summary):
            faults = ["no summary"]
        else:
            try:
                rows = read_summary(summary)
                faults = judge(mode, rows)
            except ValueError as error:
                faults = [str(error)]
        passed = passed and not faults
        verdict = "pass" if not faults else "FAIL: " + "; ".join(faults)
        if rows is None:
            lines.append(f"{mode:<6}{corner:<7}{'-':>7}{'-':>6}{'-':>13}{'-':>9}{'-':>9}{'-':>12}{'-':>9}{'-':>9}"
                         f"{seconds:>8.0f}  {verdict}")
            continue
        setup, hold = rows["setup"], rows["hold"]
        lines.append(f"{mode:<6}{corner:<7}{rows['sinks'][0]:>7}{rows['held'][0]:>6}{setup[0]:>13}{setup[1]:>9}"
                     f"{setup[3]:>9}{hold[0]:>12}{hold[1]:>9}{hold[3]:>9}{seconds:>8.0f}  {verdict}")
        for clock, edge, delay, period in rows["input_delay"]:
            notes.append(f"{mode} {corner}: input delay -{edge} {delay:g} ps on {clock} ({period:g} ps)")
        for check, figures in (("setup", setup), ("hold", hold)):
            if figures[3] != "none":
                notes.append(f"{mode} {corner} {check} {figures[3]} ps: {figures[4]} -> {figures[5]} ({figures[6]})")
    lines.append("")
    lines.append(f"sinks: pins that scan_en reaches through buffers and inverters; held: its case analysis value")
    lines.append(f"budget: in {BUDGET_MODE} mode every sink has a setup and a hold path from scan_en, "
                 f"with -max at least {BUDGET_SHARE:.0%} of the period and -min at most 0")
    lines.extend(notes)
    lines.append("")
    lines.append(f"SCAN ENABLE {'PASS' if passed else 'FAIL'} ({time.time() - start:.0f} s)")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "summary.txt"), "w") as stream:
        stream.write(text)
    print(text, end="")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
