#!/usr/bin/env python3
# ============================================================================
# eqcheck_netlist.py : netlist copy with scan ports taken off
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
parser.add_argument("--tie-low", action="append", default=[], metavar="MASTER.PIN=WIDTH")
args = parser.parse_args()

ties = {}
for item in args.tie_low:
    match = re.fullmatch(r"([\w$]+)\.([\w$]+)=(\d+)", item)
    if not match:
        sys.exit(f"bad --tie-low {item}")
    ties.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))

with open(args.netlist) as source:
    text = source.read()

# ----------------------------------------------------------------------------
# Statements of the top module
# ----------------------------------------------------------------------------

# The netlist writer puts no semicolon inside a name, so the text splits
# into statements at every semicolon
statements = text.split(";")
header = re.compile(r"\s*module\s+(\S+)\s*\(")
in_top = False
removed = set()
tied = 0

for index, statement in enumerate(statements):
    match = header.match(statement)
    if match:
        in_top = match.group(1) == args.top
        if in_top:
            names = statement[match.end():].rstrip().rstrip(")").split(",")
            kept = [name for name in names if name.strip() not in args.remove_port]
            removed |= {name.strip() for name in names} - {name.strip() for name in kept}
            statements[index] = statement[:match.end()] + ",".join(kept) + ")"
        continue
    if not in_top:
        continue
    if re.match(r"\s*endmodule", statement):
        in_top = False
        continue

    # Removed outputs stay as wires
    declaration = re.match(r"(\s*)output(\s+(?:\[[^\]]*\]\s*)?)(\S+)\s*$", statement)
    if declaration and declaration.group(3) in args.remove_port:
        statements[index] = f"{declaration.group(1)}wire{declaration.group(2)}{declaration.group(3)}"
        continue

    # Tied pins of instances
    instance = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(", statement)
    if instance and instance.group(1) in ties:
        for pin, width in ties[instance.group(1)].items():
            statement, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin),
                                       f".{pin}({width}'b0)", statement)
            tied += count
        statements[index] = statement

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

missing = set(args.remove_port) - removed
if missing:
    sys.exit(f"ports not found in {args.top}: {' '.join(sorted(missing))}")
if ties and tied == 0:
    sys.exit("no instance pin was tied")

with open(args.output, "w") as target:
    target.write(";".join(statements))
print(f"removed ports: {' '.join(sorted(removed))}; tied pins: {tied}")
