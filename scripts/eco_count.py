#!/usr/bin/env python3
# ============================================================================
# eco_count.py : instances an ECO added, resized or moved
# ============================================================================

import argparse
import os
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class DefError(Exception):
    pass


def components(path):
    """Instances of a DEF by name: master, status, x, y and orientation."""
    if not os.path.isfile(path):
        raise DefError(f"missing {path}")
    found = {}
    declared = None
    inside = False
    entry = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;$", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry = f"{entry} {line}".strip() if entry else line
            if not entry.endswith(";"):
                continue
            match = COMPONENT.match(entry)
            if not match:
                raise DefError(f"unread component at line {number} of {path}")
            name, master, rest = match.groups()
            place = PLACE.search(rest)
            if not place:
                raise DefError(f"{name} has no place at line {number} of {path}")
            status, x, y, orient = place.groups()
            found[name] = (master, status, int(x), int(y), orient)
            entry = ""
        else:
            raise DefError(f"no complete COMPONENTS section in {path}")
    if declared is None or len(found) != declared:
        raise DefError(f"{path} declares {declared} components and lists {len(found)}")
    return found


def logic(instances):
    return {name: state for name, state in instances.items() if not PHYSICAL.match(state[0])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="routed DEF of the base")
    parser.add_argument("--late", required=True, help="final DEF of the ECO")
    parser.add_argument("--limit", type=float, required=True, help="percent of the base's instances")
    parser.add_argument("--rows", required=True)
    args = parser.parse_args()

    key = f"eco/{args.level}"
    limit = f"<= {args.limit:g}% of instances"

    def write(figure, result):
        with open(args.rows, "w") as handle:
            handle.write("\t".join([key, "ECO count", args.level, "-", "-", figure, limit, result]) + "\n")

    try:
        base = logic(components(args.base))
        late = logic(components(args.late))
    except DefError as error:
        write(str(error), "FAIL")
        return 1
    if not base:
        write(f"no instances in {args.base}", "FAIL")
        return 1

    # Each instance counts once, a resized one also where it moved
    added = sorted(set(late) - set(base))
    removed = sorted(set(base) - set(late))
    resized = []
    flavour_only = 0
    moved = []
    for name in sorted(set(base) & set(late)):
        before, after = base[name], late[name]
        if before[0] != after[0]:
            resized.append(name)
            if FLAVOUR.sub("", before[0]) == FLAVOUR.sub("", after[0]):
                flavour_only += 1
        elif before[2:] != after[2:]:
            moved.append(name)

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)
    figure = (f"{len(added)} added, {len(removed)} removed, {len(resized)} resized "
              f"({flavour_only} flavour only), {len(moved)} moved: {changed} of "
              f"{len(base):,} instances ({share:.2f}%)")
    write(figure, "PASS" if share <= args.limit else "FAIL")

    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"{args.level}\t{title}\t{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
