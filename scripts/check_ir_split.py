#!/usr/bin/env python3
# usage: scripts/check_ir_split.py [--top-pins LOG] TOP_REPORT PARTITION_REPORT...
# (sign-off's report.json files). With --top-pins, LOG is the output of
# scripts/check_top_ir.sh, and each partition instance is judged with the
# top's drop at its own pins in place of the top's worst drop.
import json
import re
import sys

TOP = "kohatu_psu"
PARTITIONS = {"psu_slice", "psu_tracker"}
RAILS = ("VDD", "VSS")
TOTAL_PCT = 2.0
PERCENT = re.compile(r"(-?\d+(?:\.\d+)?)\s*%")
PINS = re.compile(r"^pins of (\S+) on (VDD|VSS): (\d+(?:\.\d+)?)%$")
INSTANCES = {"u_slice0": "psu_slice", "u_slice1": "psu_slice", "u_slice2": "psu_slice",
             "u_slice3": "psu_slice", "u_tracker": "psu_tracker"}


class Unusable(Exception):
    pass


def rail_drops(path):
    try:
        with open(path) as channel:
            report = json.load(channel)
    except (OSError, ValueError) as error:
        raise Unusable(f"cannot read {path} ({error})")
    level = report.get("name")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not ir.get("items"):
        raise Unusable(f"{path} ({level}) has no ir check with items")

    # sign-off's help names the ir figures but not the items, so one item is
    # taken to stand for each supply net, with the drop in % first in its text
    drops = {}
    for item in ir["items"]:
        name = str(item.get("name", ""))
        # sign-off adds an item for each pending row of the check, named
        # pending/ITEM, whose text is the row's state and not a drop
        if name.startswith("pending/"):
            continue
        for rail in RAILS:
            if rail in name.split("/"):
                match = PERCENT.search(str(item.get("text", "")))
                if not match:
                    raise Unusable(f"{path} ({level}): item {name} gives no drop in %: {item.get('text')!r}")
                drops[rail] = float(match.group(1))
    for rail in RAILS:
        if rail not in drops:
            raise Unusable(f"{path} ({level}) has no ir item for {rail}")

    # the items' worst must be the check's own figure, or the texts were misread
    figure = ir.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(worst, (int, float)):
        raise Unusable(f"{path} ({level}) has no ir_drop_pct figure")
    if abs(max(drops.values()) - worst) > 0.01:
        raise Unusable(f"{path} ({level}): the rails' worst {max(drops.values())} % is not ir_drop_pct {worst} %")
    return level, drops


def pin_drops(path):
    """the top's drop at each partition instance's pins, from the own drop check"""
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        raise Unusable(f"cannot read {path} ({error})")
    if not any(line.startswith("top drop kohatu_psu: ") for line in lines):
        raise Unusable(f"{path} is not a complete log of scripts/check_top_ir.sh")
    drops = {}
    for line in lines:
        match = PINS.match(line)
        if match:
            drops[(match.group(1), match.group(2))] = float(match.group(3))
    for instance in INSTANCES:
        for rail in RAILS:
            if (instance, rail) not in drops:
                raise Unusable(f"{path} gives no drop at the pins of {instance} on {rail}")
    return drops


def main():
    arguments = sys.argv[1:]
    pins_log = None
    if arguments[:1] == ["--top-pins"]:
        if len(arguments) < 2:
            print(f"usage: {sys.argv[0]} [--top-pins LOG] TOP_REPORT PARTITION_REPORT...", file=sys.stderr)
            sys.exit(2)
        pins_log = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 2:
        print(f"usage: {sys.argv[0]} [--top-pins LOG] TOP_REPORT PARTITION_REPORT...", file=sys.stderr)
        sys.exit(2)
    levels = {}
    pins = None
    try:
        if pins_log:
            pins = pin_drops(pins_log)
        for path in arguments:
            level, drops = rail_drops(path)
            if level != TOP and level not in PARTITIONS:
                raise Unusable(f"{path} is the report of {level}, which is not a level of {TOP}")
            if level in levels:
                raise Unusable(f"{level} is given twice")
            levels[level] = drops
        for level in [TOP] + sorted(PARTITIONS):
            if level not in levels:
                raise Unusable(f"no report of {level} is given")
    except Unusable as error:
        print(f"FAIL ir_split: {error}")
        sys.exit(1)

    over = []
    for rail in RAILS:
        for level in [TOP] + sorted(PARTITIONS):
            print(f"{rail} {level} {levels[level][rail]:.3f} %")
        if pins is None:
            partition = max(sorted(PARTITIONS), key=lambda level: levels[level][rail])
            total = levels[TOP][rail] + levels[partition][rail]
            print(f"{rail} total {total:.3f} % ({TOP} and {partition}, limit {TOTAL_PCT:.1f} %)")
            if total > TOTAL_PCT:
                over.append(f"{rail} drops {total:.3f} % in {TOP} and {partition}")
            continue
        for instance, partition in INSTANCES.items():
            total = pins[(instance, rail)] + levels[partition][rail]
            print(f"{rail} {instance} total {total:.3f} % ({TOP} at its pins {pins[(instance, rail)]:.3f} % "
                  f"and {partition} {levels[partition][rail]:.3f} %, limit {TOTAL_PCT:.1f} %)")
            if total > TOTAL_PCT:
                over.append(f"{rail} drops {total:.3f} % at {instance}")
    if over:
        print(f"FAIL ir_split: {', '.join(over)}, above {TOTAL_PCT:.1f} %")
        sys.exit(1)
    print("PASS ir_split")


main()
