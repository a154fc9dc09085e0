#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of both levels added per rail
# ============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

DROP_MAX_PCT = 2.0
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^([0-9.]+) %.*?([0-9.]+) mV")
CORNER_TEXT = re.compile(r"corner (\S+)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_level(path):
    """Drop per rail in percent and mV, the power corner, and what went wrong."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, None, [f"cannot read {path}: {error}"]

    problems = []
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        return None, None, [f"no ir check in {path}"]

    rails = {}
    for item in check["items"]:
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if not text:
            problems.append(f"unreadable drop item {item.get('name')}: {item.get('text')}")
            continue
        rails[name.group(1)] = (float(text.group(1)), float(text.group(2)))
    if not rails:
        problems.append(f"no drop items in {path}")

    corner = None
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        if item.get("name") == "total":
            match = CORNER_TEXT.search(item.get("text", ""))
            corner = match.group(1) if match else None
    if corner is None:
        problems.append(f"no power corner in {path}")

    # The drop belongs to the layout that the report read
    for input_path, digest in report.get("inputs", {}).items():
        if input_path.endswith((".def", ".odb")):
            if not os.path.isfile(input_path) or sha256(input_path) != digest:
                problems.append(f"{input_path} changed since the report")
    return rails, corner, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--rows", required=True)
    args = parser.parse_args()

    rows = []
    levels = {}
    corners = set()
    failed = False
    for entry in args.report:
        level, path = entry.split("=", 1)
        rails, corner, problems = read_level(path)
        for problem in problems:
            rows.append([f"ir/{level}/report", "IR report", level, corner or "-", "func", problem, "-", "FAIL"])
            failed = True
        if rails:
            levels[level] = rails
            corners.add(corner)
            for rail, (pct, mv) in sorted(rails.items()):
                rows.append([f"ir/{level}/{rail}", f"IR drop, {rail}", level, corner or "-", "func",
                             f"{pct:.3f}% ({mv:.2f} mV)", "-", "INFO"])

    # Sum per rail, over the rails of every level
    if len(levels) == len(args.report) and len(corners) == 1:
        corner = corners.pop()
        names = sorted(set().union(*(set(rails) for rails in levels.values())))
        for rail in names:
            missing = [level for level, rails in levels.items() if rail not in rails]
            if missing:
                rows.append([f"ir/sum/{rail}", f"IR drop sum, {rail}", "+".join(levels), corner, "func",
                             f"no {rail} drop for {', '.join(missing)}", f"<= {DROP_MAX_PCT:g}%", "FAIL"])
                continue
            pct = sum(rails[rail][0] for rails in levels.values())
            mv = sum(rails[rail][1] for rails in levels.values())
            rows.append([f"ir/sum/{rail}", f"IR drop sum, {rail}", "+".join(levels), corner, "func",
                         f"{pct:.3f}% ({mv:.2f} mV)", f"<= {DROP_MAX_PCT:g}%",
                         "PASS" if pct <= DROP_MAX_PCT else "FAIL"])
    elif not failed:
        rows.append(["ir/sum", "IR drop sum", "+".join(levels) or "-", "-", "func",
                     f"levels' power at different corners ({', '.join(sorted(map(str, corners)))})", "-", "FAIL"])
    else:
        rows.append(["ir/sum", "IR drop sum", "-", "-", "func", "not every level has a drop", "-", "FAIL"])

    with open(args.rows, "w") as handle:
        for fields in rows:
            handle.write("\t".join(str(field) for field in fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
