#!/usr/bin/env python3
# ============================================================================
# check_ir.py
# Static drop per rail and level against the split
# ============================================================================
"""usage: check_ir.py --total PCT --level NAME REPORT PCT [--level ...]

REPORT is a level's report.json from sign-off. Each supply net's drop
(items drop/NET of the check ir) must lie within that level's share, and
the drops of one net over all levels within the total, since they add."""

import argparse
import json
import re
import sys

from verdicts import Verdicts


def drops(report_path):
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    check = checks.get("ir") if isinstance(checks, dict) else None
    if not check:
        raise ValueError("the run has no ir check")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-\d.eE+]+)\s*%", item.get("text", ""))
        if match and value:
            found[match.group(1)] = (float(value.group(1)), item["text"])
    if not found:
        raise ValueError(f"no measured drop in the ir check ({check.get('status')})")
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--total", type=float, required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "PCT"))
    options = parser.parse_args()

    verdicts = Verdicts()
    judge = verdicts.judge

    totals = {}
    for name, report_path, share in options.level:
        try:
            level_drops = drops(report_path)
        except (OSError, ValueError) as error:
            judge(False, name, f"no drop figures in {report_path}: {error}")
            continue
        for net, (value, text) in sorted(level_drops.items()):
            judge(value <= float(share), f"{name} {net}", f"{value:.3f}% (at most {share}%), {text}")
            totals.setdefault(net, []).append(value)

    for net, values in sorted(totals.items()):
        judge(len(values) == len(options.level) and sum(values) <= options.total, f"sum {net}",
              f"{sum(values):.3f}% over {len(values)} of {len(options.level)} levels (at most {options.total}%)")

    return verdicts.close("ir-split")


if __name__ == "__main__":
    sys.exit(main())
