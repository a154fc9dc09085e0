#!/usr/bin/env python3
# ============================================================================
# bench_figures.py : load latency and throughput of the testbench
# ============================================================================

import argparse
import hashlib
import json
import os
import sys

LATENCY_MAX = 12
ELEMENTS_MIN = 8.0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--rows", required=True)
    args = parser.parse_args()

    rows = []

    def row(key, check, figure, limit, result):
        rows.append([key, check, "vmem", "-", "func", figure, limit, result])

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        row("bench/vmem/report", "bench report", f"cannot read {args.report}: {error}", "-", "FAIL")
        report = None

    if report is not None:
        figures = report.get("figures", {})
        bench = report.get("checks", {}).get("bench", {})

        # Figures
        latency = figures.get("bench_load_latency_max")
        rate = figures.get("bench_elements_per_cycle")
        if latency is None:
            row("bench/vmem/latency", "load latency", "no bench_load_latency_max", f"<= {LATENCY_MAX} cycles", "FAIL")
        else:
            row("bench/vmem/latency", "load latency", f"{latency:g} cycles", f"<= {LATENCY_MAX} cycles",
                "PASS" if latency <= LATENCY_MAX else "FAIL")
        if rate is None:
            row("bench/vmem/throughput", "throughput", "no bench_elements_per_cycle", f">= {ELEMENTS_MIN:g}", "FAIL")
        else:
            row("bench/vmem/throughput", "throughput", f"{rate:g} elements per cycle", f">= {ELEMENTS_MIN:g}",
                "PASS" if rate >= ELEMENTS_MIN else "FAIL")
        if "bench_max_load_latency_max" in figures:
            row("bench/vmem/latency_all", "load latency, all runs",
                f"{figures['bench_max_load_latency_max']:g} cycles", "-", "INFO")
        if "bench_min_elements_per_cycle" in figures:
            row("bench/vmem/throughput_all", "throughput, all runs",
                f"{figures['bench_min_elements_per_cycle']:g} elements per cycle", "-", "INFO")

        # The run that printed the figures must have passed. The sign-off
        # command takes them from the workload run, else from the first.
        runs = [item for item in bench.get("items", []) if item.get("name", "").startswith("run/")]
        workload = [item for item in runs if "workload" in item["name"]] or runs[:1]
        if not workload:
            row("bench/vmem/run", "figure run", "no bench run in the report", "passes", "FAIL")
        else:
            item = workload[0]
            row("bench/vmem/run", "figure run", f"{item['name']} {item.get('status')}", "passes",
                "PASS" if item.get("status") == "pass" else "FAIL")

        # Sources that changed since the report was written make it stale.
        # Built files are left out, since the bench runs on the RTL.
        changed = []
        for path, digest in sorted(report.get("inputs", {}).items()):
            if path.startswith("build/"):
                continue
            if not os.path.isfile(path) or sha256(path) != digest:
                changed.append(path)
        if changed:
            shown = ", ".join(changed[:3]) + (" and more" if len(changed) > 3 else "")
            row("bench/vmem/current", "report current", f"{len(changed)} sources changed since ({shown})",
                "0", "FAIL")
        else:
            row("bench/vmem/current", "report current", "sources as reported", "0", "PASS")

    with open(args.rows, "w") as handle:
        for fields in rows:
            handle.write("\t".join(str(field) for field in fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
