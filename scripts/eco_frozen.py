import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description="Files, frozen and rebuilt sections of the ECO's sign-off configuration.")
    parser.add_argument("--cells", required=True, help="cells added and removed by the ECO (eco_cells.tsv)")
    parser.add_argument("--eco", required=True, help="the ECO's build folder")
    parser.add_argument("--start", required=True, help="release 1.0's signed-off database")
    parser.add_argument("--committed", required=True, help="the copy of this file that the configuration includes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # CELLS
    # Names are written as sign-off prints them, without the database's escapes.
    flops = []
    removed = defaultdict(list)
    with open(args.cells) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["cell", "change", "master", "reason"]:
            sys.exit(f"eco_frozen: {args.cells} has no cell table")
        for line in stream:
            name, change, master, reason = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            if change == "added" and reason == "register added by the patch":
                flops.append(name)
            elif change == "removed":
                registers = re.search(r"logic of (.+), which", reason).group(1).replace("\\", "")
                removed[registers].append(name)
    if not flops:
        sys.exit(f"eco_frozen: {args.cells} lists no added register")

    lines = [
        "# FILES",
        "[files]",
        f'synth = "{args.eco}/1_synth.v"',
        f'odb = "{args.eco}/final.odb"',
        f'gds = "{args.eco}/final.gds"',
        "",
        "# FROZEN LAYOUT",
        "# The ECO adds cells only in free space and reroutes only the nets whose pins changed, so pins, outline,",
        "# the place of every remaining cell and the clock tree up to its sinks stay as release 1.0 signed them off.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]',
        'reason = "release 1.1 adds the 8-bit fractions of the frame reference, start reference and loop reference '
        'by an ECO on the routed partition: new registers join the clock tree, and the old next-state logic '
        'that no longer drives anything is removed"',
        "except = [",
        "  # Registers added by the patch, each a new sink on the clock tree leaf of its neighbours.",
    ]
    lines += [f'  "{name}",' for name in sorted(flops)]
    for register in sorted(removed):
        lines.append(f"  # Old next-state logic of {register}, which drives nothing after the ECO.")
        lines += [f'  "{name}",' for name in sorted(removed[register])]
    lines += [
        "]",
        "",
        "# GENERATED FILES",
        "[[rebuilt]]",
        f'committed = "{args.committed}"',
        f'built = "{args.out}"',
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
