#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCHES = {"cta": "xcheck_cta_tb", "cta_tile": "xcheck_tile_tb"}
BENCH_FILE = Path("tb/xcheck_tb.sv")
CLOCK_GATE_MODEL = Path("tb/xcheck_icg.v")
SRAM = "fakeram_256x64"


class Failure(Exception):
    pass


def sram_copy(out):
    source = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog" / f"{SRAM}.v"
    if not source.is_file():
        raise Failure(f"no SRAM model at {source}")
    text = source.read_text()

    # Icarus cannot parse the model's timing checks, and the kit's write ORs into the old word
    text, removed = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text, corrected = re.subn(r"mem\[addr_in\]\s*<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\);",
                              "mem[addr_in] <= wd_in;", text)
    if removed != 1 or corrected != 1:
        raise Failure(f"{source}: expected one specify block and one OR write, found {removed} and {corrected}")
    copy = out / f"{SRAM}.v"
    copy.write_text(text)
    return copy


def sources(level, patch, out):
    design = Path("designs") / f"{level}.json"
    if not design.is_file():
        raise Failure(f"no {design}")
    files = [Path(name) for name in json.loads(design.read_text())["files"]]
    for path in files + [BENCH_FILE, CLOCK_GATE_MODEL]:
        if not path.is_file():
            raise Failure(f"no {path}")
    if patch is None:
        return files

    # A patch acts on a run-time copy of the RTL, never on the sources
    tree = out / "src"
    shutil.rmtree(tree, ignore_errors=True)
    for path in files:
        (tree / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, tree / path)
    result = subprocess.run(["patch", "-p1", "-d", str(tree), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    (out / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise Failure(f"{patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
    return [tree / path for path in files]


def run_level(level, patch, out, timeout):
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    files = sources(level, patch, out)
    model = sram_copy(out)
    image = out / f"{level}.vvp"

    # COMPILE
    command = ["iverilog", "-g2012", "-s", BENCHES[level], "-o", str(image),
               *map(str, files), str(model), str(CLOCK_GATE_MODEL), str(BENCH_FILE)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"iverilog took over {timeout} s")
    (out / "compile.log").write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        raise Failure(f"iverilog failed, see {out / 'compile.log'}: {result.stderr.strip()[:400]}")

    # SIMULATE
    try:
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"vvp took over {timeout} s")
    (out / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if line.startswith("XCHECK")]
    verdict = lines[-1] if lines else ""
    passed = result.returncode == 0 and verdict == "XCHECK PASS" and "XCHECK FAIL" not in result.stdout
    return passed, lines, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=sorted(BENCHES))
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--out", type=Path, default=Path("build/own_checks/xcheck"))
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    levels = args.level or ["cta", "cta_tile"]

    for tool in ("iverilog", "vvp") + (("patch",) if args.patch else ()):
        if shutil.which(tool) is None:
            print(f"xcheck: FAIL, {tool} is not installed")
            return 1
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()
    print(f"xcheck: {version[0] if version else 'iverilog gives no version'}")
    if args.patch is not None and not args.patch.is_file():
        print(f"xcheck: FAIL, no {args.patch}")
        return 1

    def attempt(level):
        try:
            return run_level(level, args.patch, args.out / level, args.timeout)
        except Failure as error:
            return False, [f"XCHECK {level}: cannot run, {error}"], 0.0

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = dict(zip(levels, pool.map(attempt, levels)))

    failed = []
    for level, (passed, lines, seconds) in results.items():
        for line in lines:
            if line not in ("XCHECK PASS", "XCHECK FAIL"):
                print(f"xcheck: {line.removeprefix('XCHECK ')}")
        print(f"xcheck: {'PASS' if passed else 'FAIL'} {level} in {seconds:.0f} s")
        if not passed:
            failed.append(level)
    if failed:
        print(f"xcheck: FAIL, {' '.join(failed)}")
        return 1
    print("xcheck: PASS, no control output unknown after reset at " + " ".join(levels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
