#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def first_word(verdict):
    return re.match(r"[A-Z]*", verdict).group()


def run_session(args, mode, corner):
    out = os.path.join(args.build, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in ("verdict.txt", "summary.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    environment = dict(os.environ, MODE=mode, CORNER=corner, PORT_OUT=args.port_out, TOP_OUT=args.top_out,
                       FLAT_OUT=out, NO_SPEF="1" if args.no_spef else "0")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log = os.path.join(out, "sta.log")
    start = time.time()
    with open(log, "w") as stream:
        try:
            code = subprocess.run([args.sta, "-no_init", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                  cwd=ROOT, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            code = None
    return mode, corner, code, time.time() - start, out


def read_session(mode, corner, code, seconds, out):
    rows = {}
    verdict_path = os.path.join(out, "verdict.txt")
    verdict = open(verdict_path).read().strip() if os.path.exists(verdict_path) else ""
    if code is None:
        verdict = "FAIL (timed out)"
    elif not verdict:
        verdict = f"FAIL (sta exited {code} without a verdict)"
    summary = os.path.join(out, "summary.tsv")
    if os.path.exists(summary):
        for line in open(summary):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                verdict = f"FAIL (unreadable line in {summary})"
                continue
            rows[fields[0]] = fields[1:]
    expected = {"PASS": 0, "FAIL": 1, "DEVELOPMENT": 2}.get(first_word(verdict), -1)
    if code is not None and code != expected:
        verdict = f"FAIL (sta exited {code} beside the verdict '{verdict}')"
    if verdict.startswith("PASS") and set(rows) != {"setup", "hold"}:
        verdict = "FAIL (no slack figures)"
    return verdict, rows


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of the whole hierarchy, every mode at SS and FF.")
    parser.add_argument("--port-out", required=True, help="the partition's sign-off output folder")
    parser.add_argument("--top-out", required=True, help="the top's sign-off output folder")
    parser.add_argument("--build", required=True, help="folder for the sessions' reports")
    parser.add_argument("--no-spef", action="store_true", help="development only: time without parasitics")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds a session may take")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    if shutil.which(args.sta) is None:
        sys.exit(f"no {args.sta} on the path")
    args.port_out, args.top_out, args.build = (os.path.abspath(path) for path in (args.port_out, args.top_out, args.build))
    os.makedirs(args.build, exist_ok=True)

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda pair: run_session(args, *pair), [(m, c) for m in MODES for c in CORNERS]))

    # SUMMARY
    lines = [f"{'mode':<6}{'corner':<7}{'setup WNS':>10}{'TNS':>14}{'viol':>7}{'hold WNS':>10}{'TNS':>14}{'viol':>7}"
             f"{'time s':>8}  verdict"]
    worst = []
    verdicts = []
    for mode, corner, code, seconds, out in sessions:
        verdict, rows = read_session(mode, corner, code, seconds, out)
        verdicts.append(verdict)
        setup = rows.get("setup", ["-", "-", "-", "-"])
        hold = rows.get("hold", ["-", "-", "-", "-"])
        lines.append(f"{mode:<6}{corner:<7}{setup[0]:>10}{setup[1]:>14}{setup[2]:>7}{hold[0]:>10}{hold[1]:>14}{hold[2]:>7}"
                     f"{seconds:>8.0f}  {verdict}")
        for check, figures in rows.items():
            worst.append(f"{mode} {corner} {check} {figures[0]} ps: {figures[3]}")
    lines.append("")
    lines.append("worst paths (ps):")
    lines.extend("  " + line for line in worst)
    lines.append("")
    if any(first_word(verdict) != ("DEVELOPMENT" if args.no_spef else "PASS") for verdict in verdicts):
        result, code = "FLAT TIMING FAIL", 1
    elif args.no_spef:
        result, code = "FLAT TIMING DEVELOPMENT: timed without parasitics, not a sign-off result", 2
    else:
        result, code = "FLAT TIMING PASS", 0
    lines.append(f"{result} ({time.time() - start:.0f} s)")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "summary.txt"), "w") as summary:
        summary.write(text)
    print(text, end="")
    return code


if __name__ == "__main__":
    sys.exit(main())
