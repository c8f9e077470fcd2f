#!/usr/bin/env python3
import argparse
import csv
import hashlib
import subprocess
import sys
from pathlib import Path


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--entry", nargs=4, action="append", required=True,
                        metavar=("FILE", "TARGET", "SOURCE", "READ_BACK"),
                        help="a file of the folder, the make target that wrote its content, what it was written "
                             "from, and the tool that read it back")
    args = parser.parse_args()

    # Every stage ran, or was kept by its stamp, in this make, so its inputs are those of the tree as it is now
    commit = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines()]
    tree = f"dirty: {' '.join(changed)}" if changed else "clean"

    rows = []
    for name, target, source, read_back in args.entry:
        path = args.dir / name
        if not path.is_file() or path.stat().st_size == 0:
            print(f"handoff: FAIL, {path} is missing or empty")
            sys.exit(1)
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append([name, target, source, read_back, commit, tree, digest.hexdigest()])

    listed = {row[0] for row in rows} | {"manifest.csv"}
    unlisted = sorted(path.name for path in args.dir.iterdir() if path.name not in listed)
    if unlisted:
        print(f"handoff: FAIL, files in {args.dir} not in the manifest: {', '.join(unlisted)}")
        sys.exit(1)

    with open(args.dir / "manifest.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["file", "target", "source", "read_back", "commit", "tree", "sha256"])
        writer.writerows(rows)
    print(f"handoff: {args.dir}/manifest.csv lists {len(rows)} files at {commit[:7]}, tree {tree}")


if __name__ == "__main__":
    main()
