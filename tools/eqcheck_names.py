#!/usr/bin/env python3
# ============================================================================
# eqcheck_names.py : register pairs that keep no common name
# ============================================================================

import argparse
import gzip
import json
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("golden")
parser.add_argument("candidate")
parser.add_argument("--lib", action="append", default=[], metavar="LIBERTY")
args = parser.parse_args()

# ----------------------------------------------------------------------------
# Clock gate cells and instances
# ----------------------------------------------------------------------------

gate_cells = set()
for path in args.lib:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as source:
        text = source.read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if "clock_gating_integrated_cell" in text[start:end]:
            gate_cells.add(name)

instance = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", re.MULTILINE)


def gate_instances(path):
    with open(path) as source:
        text = source.read()
    return {name.lstrip("\\") for master, name in instance.findall(text) if master in gate_cells}


golden_gates = gate_instances(args.golden)
candidate_gates = gate_instances(args.candidate)

# ----------------------------------------------------------------------------
# Pairs
# ----------------------------------------------------------------------------

# The checker pairs by name, else by behaviour. A split clock gate has to
# take a new name, and every other register has to keep its own.
with open(args.report) as source:
    registers = json.load(source).get("registers")
if not registers or "renamed" not in registers:
    sys.exit("no register pairs in the report")

renamed = [(golden, candidate) for golden, candidate in registers["renamed"]
           if not (golden in golden_gates and candidate in candidate_gates)]
turned = registers.get("turned", [])

for golden, candidate in renamed:
    print(f"  renamed: {golden} as {candidate}")
for pair in turned:
    print(f"  complement: {pair}")
print(f"{registers['paired']} pairs, {len(registers['renamed']) - len(renamed)} clock gates renamed, "
      f"{len(renamed)} registers renamed, {len(turned)} complements")
if renamed or turned:
    sys.exit(1)
