import argparse
import hashlib
import os
import sys


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except FileNotFoundError:
        return []


def main():
    parser = argparse.ArgumentParser(description="Rewrite a stage's stamp when the content of its inputs changes.")
    parser.add_argument("stamp", help="stamp file, rewritten only on a change")
    parser.add_argument("inputs", nargs="*", help="files the stage reads")
    parser.add_argument("--setting", action="append", default=[], help="command or variable the stage runs with")
    parser.add_argument("--dry-run", action="store_true", help="make -n: an input not built yet leaves the stamp alone")
    args = parser.parse_intermixed_args()

    # HASHES
    # Runs of spaces in a setting count as one, so a reflowed Makefile line reruns nothing.
    lines = [f"setting {' '.join(setting.split())}" for setting in args.setting]
    for path in args.inputs:
        if not os.path.isfile(path):
            if args.dry_run:
                print(f"stamp: {args.stamp}: {path} is not built yet")
                return
            sys.exit(f"stamp: {args.stamp}: input {path} is missing or not a file")
        lines.append(f"{file_hash(path)}  {path}")

    # COMPARE AND REPLACE
    # The stamp keeps its date when nothing changed, so make leaves the stage alone.
    old = read_lines(args.stamp)
    if lines == old:
        return
    names = set()
    for line in set(lines) ^ set(old):
        kind, _, name = line.partition(" ")
        names.add("settings" if kind == "setting" else name.strip())
    print(f"stamp: {args.stamp}: {', '.join(sorted(names)) if old else 'new'}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".new"
    with open(temporary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(temporary, args.stamp)


if __name__ == "__main__":
    main()
