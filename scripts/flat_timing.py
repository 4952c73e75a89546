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
UNANNOTATED_LIMIT = 10  # loaded drivers without parasitics, per session
ESCAPED_SLASH = "\\/"


def first_word(verdict):
    return re.match(r"[A-Z]*", verdict).group()


def spef_copy(source, target):
    # A slash in a flat level's name is part of the name, but the extractor leaves it bare, under *DIVIDER / or |.
    # The copy uses divider / and escapes those slashes, which is the form in which sta's Verilog reader keeps
    # escaped identifiers, so every name matches exactly and no relaxed matching is relied on.
    if not os.path.exists(source):
        raise RuntimeError(f"no parasitics {source}")
    divider = None
    section = None
    names = 0
    with open(source) as inp, open(target + ".part", "w") as out:
        for number, line in enumerate(inp, 1):
            if line.startswith("*DIVIDER"):
                fields = line.split()
                if len(fields) != 2 or len(fields[1]) != 1:
                    raise RuntimeError(f"{source} line {number}: unreadable divider")
                divider = fields[1]
                out.write("*DIVIDER /\n")
                continue
            if line.startswith("*") and not line[1:2].isdigit():
                section = line.split()[0]
            elif section == "*NAME_MAP" and line.startswith("*"):
                fields = line.split()
                if len(fields) != 2:
                    raise RuntimeError(f"{source} line {number}: unreadable name map entry")
                parts = re.findall(r"\\.|[^\\]", fields[1])
                if divider not in ("/", None) and divider in parts:
                    raise RuntimeError(f"{source} line {number}: hierarchy in a flat level's name {fields[1]}")
                escaped = "".join(ESCAPED_SLASH if part == "/" else part for part in parts)
                line = f"{fields[0]} {escaped}\n"
                names += 1
            out.write(line)
    if divider is None or names == 0:
        raise RuntimeError(f"{source} has no divider or no name map")
    os.replace(target + ".part", target)
    return names


def prepare_parasitics(args):
    copies = {}
    folder = os.path.join(args.build, "spef")
    os.makedirs(folder, exist_ok=True)
    jobs = {}
    for level, pattern in (("top", args.top_spef), ("port", args.port_spef)):
        for corner in CORNERS:
            source = os.path.abspath(pattern.format(corner=corner))
            name = level if "{corner}" not in pattern else f"{level}_{corner}"
            jobs.setdefault(source, os.path.join(folder, f"{name}.spef"))
            copies[level, corner] = jobs[source]
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        counts = dict(zip(jobs, pool.map(lambda item: spef_copy(*item), jobs.items())))
    for source, target in jobs.items():
        print(f"{source}: {counts[source]} names -> {target}")
    return copies


def run_session(args, mode, corner):
    out = os.path.join(args.build, f"{mode}_{corner}")
    os.makedirs(out, exist_ok=True)
    for name in ("verdict.txt", "summary.tsv"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    environment = dict(os.environ, MODE=mode, CORNER=corner, FLAT_OUT=out, NO_SPEF="1" if args.no_spef else "0",
                       TOP_NETLIST=args.top_netlist, PORT_NETLIST=args.port_netlist,
                       TOP_SPEF=args.spef_copies.get(("top", corner), ""),
                       PORT_SPEF=args.spef_copies.get(("port", corner), ""),
                       UNANNOTATED_LIMIT=str(UNANNOTATED_LIMIT))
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
            if len(fields) != 5 or fields[0] not in ("setup", "hold", "unannotated"):
                verdict = f"FAIL (unreadable line in {summary})"
                continue
            rows[fields[0]] = fields[1:]
    expected = {"PASS": 0, "FAIL": 1, "DEVELOPMENT": 2}.get(first_word(verdict), -1)
    if code is not None and code != expected:
        verdict = f"FAIL (sta exited {code} beside the verdict '{verdict}')"
    if verdict.startswith("PASS") and set(rows) != {"setup", "hold", "unannotated"}:
        verdict = "FAIL (no slack or annotation figures)"
    elif verdict.startswith("PASS") and not (rows["unannotated"][0].isdigit()
                                             and int(rows["unannotated"][0]) <= UNANNOTATED_LIMIT):
        verdict = f"FAIL ({rows['unannotated'][0]} loaded drivers unannotated)"
    return verdict, rows


def owner(route):
    ends = [re.match(r"(u_port\d+)/", name) for name in route.split(" -> ")]
    if len(ends) != 2:
        return "-"
    if all(ends) and ends[0].group(1) == ends[1].group(1):
        return "btr_port"
    if not any(ends):
        return "btr_top"
    return "across"


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold of the whole hierarchy, every mode at SS and FF.")
    parser.add_argument("--port-out", help="the partition's sign-off output folder")
    parser.add_argument("--top-out", help="the top's sign-off output folder")
    parser.add_argument("--top-netlist", help="default: TOP_OUT/layout/final.v")
    parser.add_argument("--port-netlist", help="default: PORT_OUT/layout/final.v")
    parser.add_argument("--top-spef", help="{corner} is replaced by SS or FF; default: TOP_OUT/parasitics/{corner}.spef")
    parser.add_argument("--port-spef", help="as --top-spef, for the partition")
    parser.add_argument("--build", required=True, help="folder for the sessions' reports")
    parser.add_argument("--no-spef", action="store_true", help="development only: time without parasitics")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--timeout", type=float, default=4 * 3600, help="seconds a session may take")
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()

    if shutil.which(args.sta) is None:
        sys.exit(f"no {args.sta} on the path")
    for level in ("top", "port"):
        folder = getattr(args, f"{level}_out")
        for kind, default in (("netlist", "layout/final.v"), ("spef", "parasitics/{corner}.spef")):
            name = f"{level}_{kind}"
            if getattr(args, name) is None:
                if folder is None:
                    parser.error(f"give --{level}-out or --{level}-{kind}")
                setattr(args, name, os.path.join(folder, default))
            setattr(args, name, os.path.abspath(getattr(args, name)))
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)

    start = time.time()
    args.spef_copies = {}
    if not args.no_spef:
        try:
            args.spef_copies = prepare_parasitics(args)
        except (OSError, RuntimeError) as error:
            text = f"FLAT TIMING FAIL: {error}\n"
            with open(os.path.join(args.build, "summary.txt"), "w") as summary:
                summary.write(text)
            print(text, end="")
            return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = list(pool.map(lambda pair: run_session(args, *pair), [(m, c) for m in MODES for c in CORNERS]))

    # SUMMARY
    lines = [f"{'mode':<6}{'corner':<7}{'setup WNS':>10}{'TNS':>14}{'viol':>7}{'hold WNS':>10}{'TNS':>14}{'viol':>7}"
             f"{'unannotated':>13}{'unloaded':>10}{'time s':>8}  verdict"]
    worst = []
    verdicts = []
    for mode, corner, code, seconds, out in sessions:
        verdict, rows = read_session(mode, corner, code, seconds, out)
        verdicts.append(verdict)
        setup = rows.get("setup", ["-", "-", "-", "-"])
        hold = rows.get("hold", ["-", "-", "-", "-"])
        annotation = rows.get("unannotated", ["-", "-", "-", "-"])
        lines.append(f"{mode:<6}{corner:<7}{setup[0]:>10}{setup[1]:>14}{setup[2]:>7}{hold[0]:>10}{hold[1]:>14}{hold[2]:>7}"
                     f"{annotation[0] + '/' + annotation[2]:>13}{annotation[1]:>10}{seconds:>8.0f}  {verdict}")
        for check in ("setup", "hold"):
            if check in rows:
                figures = rows[check]
                worst.append(f"{mode} {corner} {check} {figures[0]} ps ({owner(figures[3])}): {figures[3]}")
    lines.append("")
    lines.append(f"unannotated: loaded drivers without parasitics, fully or partly, against the limit of {UNANNOTATED_LIMIT}")
    lines.append("unloaded: drivers whose net has no load, so no wire to extract (listed in unannotated.rpt)")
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
