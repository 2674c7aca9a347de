#!/usr/bin/env python3
# ===========================================================================
# ir_sum.py : static IR drop of both levels against the supply
# ===========================================================================

import argparse
import json
import math
import sys


def fail_run(message):
    print(f"IR ERROR: {message}")
    sys.exit(2)


# The figure stands among the run's figures and again among the ir check's;
# where both are given they must agree.
def drop_of(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail_run(f"{path}: {error}")

    if report.get("top") != level:
        fail_run(f"{path} is a run of {report.get('top')}, not {level}")
    if report.get("early"):
        fail_run(f"{path} is an early run, which measures no drop")

    found = []
    figures = report.get("figures") or {}
    if "ir_drop_pct" in figures:
        found.append(figures["ir_drop_pct"])
    check = (report.get("checks") or {}).get("ir") or {}
    if "ir_drop_pct" in (check.get("figures") or {}):
        found.append(check["figures"]["ir_drop_pct"])
    if not found:
        fail_run(f"{path} has no ir_drop_pct (ir check: {check.get('status', 'not run')})")

    # A figure is a number, or an object that holds it under 'value' with
    # how it was recorded.
    values = []
    for value in found:
        if isinstance(value, dict) and "value" in value:
            value = value["value"]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
            fail_run(f"{path}: ir_drop_pct is {value!r}")
        values.append(float(value))
    if max(values) - min(values) > 1e-9:
        fail_run(f"{path}: ir_drop_pct differs between the run and its check: {values}")
    return values[0], report.get("verdict", "-"), check.get("status", "-")


def main():
    parser = argparse.ArgumentParser(description="Sum of the static IR drops of the partition and the top")
    parser.add_argument("--part", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--limit", type=float, default=2.4, help="bound on the sum, percent of the supply")
    args = parser.parse_args()

    rows = []
    total = 0.0
    for level, path in (("sce_part", args.part), ("sce_top", args.top)):
        drop, verdict, status = drop_of(path, level)
        total += drop
        rows.append((level, f"{drop:.3f}", status, verdict, path))

    print(f"{'level':<9} {'drop %':>7}  {'ir':<5} {'run':<8} report")
    for row in rows:
        print(f"{row[0]:<9} {row[1]:>7}  {row[2]:<5} {row[3]:<8} {row[4]}")
    print(f"{'sum':<9} {total:>7.3f}  limit {args.limit:.2f}")

    if total > args.limit + 1e-9:
        print(f"IR FAILED: {total:.3f}% of the supply, above {args.limit:.2f}%")
        return 1
    print("IR PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
