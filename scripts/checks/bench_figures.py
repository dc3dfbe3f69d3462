#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

HIT_LATENCY_LIMIT = 10
RATE_GOAL = 995


def fail(text):
    print(f"FAIL bench_figures: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--out", help="the sign-off output folder of a bench run")
    group.add_argument("--log", help="one run's log")
    options = parser.parse_args()

    # WORKLOAD LOG
    if options.log:
        log = Path(options.log)
    else:
        logs = sorted(Path(options.out, "bench").glob("run.test=workload*.log"))
        if len(logs) != 1:
            fail(f"{len(logs)} workload logs in {Path(options.out, 'bench')}, expected 1")
        log = logs[0]
    if not log.is_file():
        fail(f"missing log {log}")
    text = log.read_text(errors="replace")
    verdicts = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
    if not verdicts or verdicts[-1] != "PASS" or "FAIL" in verdicts or re.search(r"^%?Error|\$error", text, re.M):
        fail(f"the run in {log.name} did not pass, so its figures are not taken")

    # FIGURES
    figures = {}
    for match in re.finditer(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.M):
        figures.setdefault(match.group(1), []).append(int(match.group(2)))
    for name in ("hit_latency_cycles", "req_per_kcycle"):
        if len(figures.get(name, [])) != 1:
            fail(f"{len(figures.get(name, []))} lines 'FIGURE {name}' in {log.name}, expected 1")
    latency = figures["hit_latency_cycles"][0]
    rate = figures["req_per_kcycle"][0]

    print(f"note: read {log}")
    ok = 0 <= latency <= HIT_LATENCY_LIMIT
    print(f"{'PASS' if ok else 'FAIL'} bench_figures hit latency {latency} cycles (at most {HIT_LATENCY_LIMIT})")
    print(f"note: requests per 1000 cycles {rate} (goal {RATE_GOAL}, judged by the sign-off goals check)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
