#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of a level's standard cells
# ============================================================================

import argparse
import glob
import os
import re
import sys

VT_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def cell_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--rows", required=True)
    args = parser.parse_args()

    key = f"slvt/{args.level}"
    limit = f"<= {args.limit:g}% of cells"

    def write(figure, result):
        with open(args.rows, "w") as handle:
            handle.write("\t".join([key, "SLVT share", args.level, "-", "-", figure, limit, result]) + "\n")

    if not os.path.isfile(args.netlist):
        write(f"missing {args.netlist}", "FAIL")
        return 1

    # Instances of the netlist, by master
    masters = {}
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1

    sizes = cell_sizes(args.lef_dir)
    unknown = sorted(master for master in masters
                     if not VT_PATTERN.search(master) and master not in args.macros)
    no_size = sorted(master for master in masters
                     if VT_PATTERN.search(master) and not PHYSICAL.match(master) and master not in sizes)
    if unknown or no_size:
        write(f"unknown cells: {', '.join((unknown + no_size)[:5])}", "FAIL")
        return 1

    # Standard cells without fill, decap and taps
    cells = slvt = 0
    area = slvt_area = 0.0
    for master, count in masters.items():
        if master in args.macros or PHYSICAL.match(master):
            continue
        cells += count
        area += count * sizes[master]
        if master.endswith("_SL"):
            slvt += count
            slvt_area += count * sizes[master]
    if cells == 0:
        write(f"no standard cells in {args.netlist}", "FAIL")
        return 1

    share = 100.0 * slvt / cells
    area_share = 100.0 * slvt_area / area
    figure = f"{share:.1f}% of {cells:,} cells ({area_share:.1f}% of their area)"
    write(figure, "PASS" if share <= args.limit else "FAIL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
