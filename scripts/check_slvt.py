#!/usr/bin/env python3
# usage: scripts/check_slvt.py LEVEL NETLIST (a final Verilog netlist, or a final .odb)
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter

LIMIT_PCT = 32.0
LEVELS = {"psu_slice", "psu_tracker", "kohatu_psu"}
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("TAPCELL", "TIEHI", "TIELO", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1",
                "assign", "parameter", "localparam", "defparam"}

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
IDENTIFIER = r"[A-Za-z_][\w$]*"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s*(?:#\s*\(.*?\)\s*)?{IDENTIFIER}\s*(?:\[[^\]]*\]\s*)?\((.*)\)$", re.S)
MODULE = re.compile(rf"^module\s+({IDENTIFIER})")


def fail(level, reason):
    print(f"FAIL slvt/{level}: {reason}")
    sys.exit(1)


def netlist_of(level, database, netlist):
    script = f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n"
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "/dev/stdin"],
                             input=script, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(level, f"openroad could not write the netlist of {database} ({error})")
    if run.returncode != 0 or not os.path.getsize(netlist):
        fail(level, f"openroad could not write the netlist of {database}: {run.stdout[-300:]}{run.stderr[-300:]}")


def read_modules(level, path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        fail(level, f"cannot read {path} ({error.strerror})")

    # escaped names can hold any printable character, so they are swapped for
    # plain ones before the text is split
    escaped = []

    def plain(match):
        escaped.append(match.group(1))
        return f" escaped_{len(escaped) - 1} "

    text = re.sub(r"\\(\S+)", plain, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`\w+[^\n]*", " ", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        while True:
            words = statement.split(None, 1)
            if not words or words[0] != "endmodule":
                break
            current = None
            statement = words[1] if len(words) > 1 else ""
        if not statement:
            continue
        keyword = statement.split(None, 1)[0].split("(")[0]
        match = MODULE.match(statement)
        if match:
            name = match.group(1)
            if name.startswith("escaped_"):
                name = escaped[int(name[8:])]
            current = modules.setdefault(name, Counter())
        elif current is None:
            fail(level, f"statement outside a module: {statement[:80]}")
        elif keyword in DECLARATIONS:
            pass
        else:
            match = INSTANCE.match(statement)
            if not match:
                fail(level, f"unparsed statement: {statement[:80]}")
            kind = match.group(1)
            if kind.startswith("escaped_"):
                kind = escaped[int(kind[8:])]
            current[kind] += 1
    return modules


def main():
    if len(sys.argv) != 3:
        print(f"usage: {sys.argv[0]} LEVEL NETLIST", file=sys.stderr)
        sys.exit(2)
    level, path = sys.argv[1], sys.argv[2]
    if path.endswith(".odb"):
        if not os.path.isfile(path):
            fail(level, f"{path} does not exist")
        with tempfile.NamedTemporaryFile(suffix=".v") as netlist:
            netlist_of(level, os.path.abspath(path), netlist.name)
            modules = read_modules(level, netlist.name)
    else:
        modules = read_modules(level, path)
    if level not in modules:
        fail(level, f"{path} has no module {level}")

    # flatten own submodules, but never into another level, whose cells are its own
    cells = Counter()
    others = Counter()
    stack = [(level, 1)]
    while stack:
        module, copies = stack.pop()
        for kind, count in modules[module].items():
            if kind in modules and kind not in LEVELS:
                stack.append((kind, copies * count))
            elif CELL.match(kind):
                cells[kind] += copies * count
            else:
                others[kind] += copies * count

    flavours = Counter()
    left_out = 0
    for kind, count in cells.items():
        base, flavour = CELL.match(kind).groups()
        if base.startswith(PHYSICAL):
            left_out += count
        else:
            flavours[FLAVOURS[flavour]] += count
    total = sum(flavours.values())
    if total == 0:
        fail(level, f"{path} has no standard cells in {level}")

    print(f"cells {total} ({left_out} taps, ties, fill and decap left out)")
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"{flavour} {flavours[flavour]} ({100.0 * flavours[flavour] / total:.1f} %)")
    for kind, count in sorted(others.items()):
        print(f"not counted: {count} x {kind}")
    share = 100.0 * flavours["SLVT"] / total
    print(f"slvt share {share:.1f} % (limit {LIMIT_PCT:.0f} %)")
    if share > LIMIT_PCT:
        fail(level, f"{share:.1f} % of the cells are SLVT, above {LIMIT_PCT:.0f} %")
    print(f"PASS slvt/{level}")


main()
