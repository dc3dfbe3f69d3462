#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

TOP_LIMIT = 2.0
PARTITION_LIMIT = 1.0
SUM_LIMIT = 3.0


def fail(text):
    print(f"FAIL ir_share: {text}")
    sys.exit(1)


# Each item drop/NET reads "1.2345 % (at most 2), 8.6 mV at INSTANCE (X, Y)".
def drops(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = re.match(r"\s*(-?\d+(?:\.\d*)?(?:e[-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{path}: no drop measured on {net} ({item.get('text', '')})")
        found[net] = (float(match.group(1)), item.get("status"))
    if not found:
        fail(f"{path}: the ir check gives no drop/NET item")
    return report.get("name", Path(folder).name), found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's sign-off output folder")
    parser.add_argument("--partition", action="append", required=True, help="a partition's sign-off output folder")
    options = parser.parse_args()

    top_name, top = drops(options.top)
    partitions = [drops(folder) for folder in options.partition]

    # LEVELS
    # Each level's own limit is the sign-off ir check's, so it is shown here and not judged again.
    for name, found in [(top_name, top)] + partitions:
        limit = TOP_LIMIT if name == top_name else PARTITION_LIMIT
        for net, (value, status) in sorted(found.items()):
            print(f"note: {name} {net} {value:.3f}% (limit {limit:g}%, sign-off ir check {status})")

    # RAILS
    failures = 0
    for net in sorted(top):
        worst_value, worst_name = None, None
        for name, found in partitions:
            if net not in found:
                fail(f"{name} reports no drop on {net}, which the top has")
            if worst_value is None or found[net][0] > worst_value:
                worst_value, worst_name = found[net][0], name
        total = top[net][0] + worst_value
        ok = total <= SUM_LIMIT
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} ir_share {net} top {top[net][0]:.3f}% plus {worst_name} {worst_value:.3f}% "
              f"is {total:.3f}% (at most {SUM_LIMIT:g}%)")
    print(f"ir_share: {len(top)} rails, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
