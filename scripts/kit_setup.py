#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = ("fakeram_256x128",)

# M8 and M9 have no resistance in the platform, which stops the flow's drop analysis (PSM-0021)
UPPER_LAYER_RC = """
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
"""


def names_withdrawn(text):
    return any(name in text for name in WITHDRAWN)


def adjust_config(text):
    lines = []
    for line in text.splitlines(keepends=True):
        if names_withdrawn(line):
            continue
        # The platform assigns the list outright; appending keeps the design's own entries
        if line.startswith("export DONT_USE_CELLS") and "+=" not in line:
            line = line.replace("=", "+=", 1)
        lines.append(line)
    return "".join(lines)


def adjust_rc(text):
    if "-layer M8" in text:
        return text
    return text.rstrip("\n") + "\n" + UPPER_LAYER_RC


ADJUSTED = {"config.mk": adjust_config, "setRC.tcl": adjust_rc}


def digest(source):
    total = hashlib.sha256(Path(__file__).read_bytes())
    for path in sorted(source.rglob("*")):
        if path.is_dir():
            continue
        total.update(str(path.relative_to(source)).encode())
        total.update(hashlib.sha256(path.read_bytes()).digest())
    return total.hexdigest()


def strip_gds(source, target):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    for name in WITHDRAWN:
        cell = layout.cell(name)
        if cell is not None:
            layout.delete_cell_rec(cell.cell_index())
    layout.write(str(target))


def build(source, target):
    omitted = []
    adjusted = []
    for path in sorted(source.rglob("*")):
        relative = path.relative_to(source)
        if path.is_dir():
            (target / relative).mkdir(parents=True, exist_ok=True)
            continue
        if names_withdrawn(path.name):
            omitted.append(str(relative))
            continue
        destination = target / relative
        destination.parent.mkdir(parents=True, exist_ok=True)
        data = path.read_bytes()
        if path.name in ADJUSTED:
            destination.write_text(ADJUSTED[path.name](data.decode()))
            adjusted.append(str(relative))
        elif path.suffix == ".gds" and any(name.encode() in data for name in WITHDRAWN):
            strip_gds(path, destination)
            adjusted.append(str(relative))
        elif any(name.encode() in data for name in WITHDRAWN):
            raise SystemExit(f"kit_setup: {relative} names a withdrawn shape and has no rule to remove it")
        else:
            destination.symlink_to(os.path.realpath(path))
    return omitted, adjusted


def check(target):
    found = [str(path) for path in target.rglob("*") if names_withdrawn(path.name)]
    for path in target.rglob("*"):
        if path.is_file() and not path.is_symlink() and any(n.encode() in path.read_bytes() for n in WITHDRAWN):
            found.append(str(path))
    if found:
        raise SystemExit("kit_setup: withdrawn shape left in the copy: " + ", ".join(found))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--target", type=Path, default=Path("build/kit/asap7"))
    args = parser.parse_args()

    if not (args.source / "config.mk").is_file():
        raise SystemExit(f"kit_setup: no platform at {args.source}")
    wanted = digest(args.source)
    stamp = args.target / ".digest"
    if stamp.is_file() and stamp.read_text().strip() == wanted:
        check(args.target)
        print(f"kit_setup: {args.target} is current ({wanted[:12]})")
        return

    staging = args.target.with_name(args.target.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.mkdir(parents=True)
    omitted, adjusted = build(args.source, staging)
    check(staging)
    (staging / ".digest").write_text(wanted + "\n")
    shutil.rmtree(args.target, ignore_errors=True)
    staging.rename(args.target)

    for name in omitted:
        print(f"kit_setup: omitted {name}")
    for name in adjusted:
        print(f"kit_setup: adjusted {name}")
    print(f"kit_setup: wrote {args.target} ({wanted[:12]})")


if __name__ == "__main__":
    sys.exit(main())
