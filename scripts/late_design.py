#!/usr/bin/env python3
# ============================================================================
# late_design.py : design description of the late revision
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    flow = design.get("flow")
    if not isinstance(flow, dict) or not {"config", "sdc"} <= set(flow):
        print(f"late_design.py: {args.design} gives no flow config and sdc", file=sys.stderr)
        return 1

    # The late flow's settings and constraints, every other key as the base's
    flow.update(config=args.config, sdc=args.sdc)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
