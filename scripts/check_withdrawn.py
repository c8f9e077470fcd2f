#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

WITHDRAWN = ("fakeram_256x128",)
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "always", "always_ff",
    "always_comb", "always_latch", "initial", "function", "task", "begin", "end", "if", "else", "case", "for",
    "generate", "endgenerate", "localparam", "parameter", "typedef", "import", "genvar", "return", "assert",
    "property", "automatic", "supply0", "supply1", "tri", "signed", "unsigned", "integer", "bit", "byte", "int",
    "struct", "enum", "package", "endpackage", "default", "posedge", "negedge", "or", "and", "not", "xor",
}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    rf"^(?P<master>{IDENTIFIER})\s*(?:#\s*\((?P<params>.*)\)\s*)?(?P<name>{IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S)
MODULE = re.compile(rf"\bmodule\s+(?P<name>{IDENTIFIER})")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def statements(text):
    for chunk in text.split(";"):
        chunk = chunk.strip()
        while True:
            head = re.match(r"(endmodule|endgenerate|end|begin(\s*:\s*\w+)?|else|generate)\b\s*", chunk)
            if not head:
                break
            chunk = chunk[head.end():]
        yield chunk


def instances(text):
    module = None
    for statement in statements(strip_comments(text)):
        found = MODULE.match(statement)
        if found:
            module = found["name"]
            continue
        found = INSTANCE.match(statement)
        if found and found["master"] not in KEYWORDS and found["name"] not in KEYWORDS:
            yield module, found["master"].lstrip("\\"), found["name"].lstrip("\\")


def lef_masters(lef):
    try:
        return set(re.findall(r"^MACRO\s+(\S+)", lef.read_text(), flags=re.M))
    except (OSError, UnicodeDecodeError) as error:
        raise SystemExit(f"check_withdrawn: FAIL, cannot read {lef}: {error}")


def kit_masters(kit):
    names = set()
    lefs = sorted((kit / "lef").glob("*.lef"))
    if not lefs:
        raise SystemExit(f"check_withdrawn: FAIL, no LEF in the kit copy {kit}")
    for lef in lefs:
        names.update(lef_masters(lef))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", type=Path, default=Path("build/kit/asap7"))
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="abstract of a hardened block, whose macros count as known")
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    masters = kit_masters(args.kit)
    for lef in args.lef:
        block = lef_masters(lef)
        if not block:
            print(f"check_withdrawn: FAIL, no MACRO in {lef}")
            return 1
        masters.update(block)
    texts = {}
    for path in args.netlists:
        try:
            texts[path] = path.read_text()
        except (OSError, UnicodeDecodeError) as error:
            print(f"check_withdrawn: FAIL, cannot read {path}: {error}")
            return 1
    modules = set()
    for text in texts.values():
        modules.update(m.lstrip("\\") for m in MODULE.findall(strip_comments(text)))

    faults = []
    count = 0
    for path, text in texts.items():
        for module, master, name in instances(text):
            count += 1
            if master in WITHDRAWN:
                faults.append(f"{path}: {module}/{name} is a withdrawn {master}")
            elif master not in modules and master not in masters:
                faults.append(f"{path}: {module}/{name} is a {master}, which the kit copy lacks")
    if count == 0:
        print("check_withdrawn: FAIL, no instance found in " + " ".join(map(str, args.netlists)))
        return 1
    for fault in faults:
        print(f"check_withdrawn: {fault}")
    if faults:
        print(f"check_withdrawn: FAIL, {len(faults)} of {count} instances")
        return 1
    print(f"check_withdrawn: PASS, {count} instances in {len(texts)} files, none withdrawn or missing from the kit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
