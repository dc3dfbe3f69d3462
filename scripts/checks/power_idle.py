#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
IDLE_LIMIT_PCT = 15.0
THREADS = 4


def fail(text):
    print(f"FAIL power_idle: {text}")
    sys.exit(1)


def run(command, log, timeout, env=None):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout,
                                env=env, cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} did not end within {timeout} s, see {log}")
    Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


# TRACE BENCH
# The top bench under a wrapper that dumps a window of the run. It is built again when a source or flag changes.
def build_bench(out):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"] + design["bench"]["files"]]
    sources += [ROOT / "model" / "fakeregfile_128x64.v", HERE / "cell_models.v", HERE / "power_trace.sv"]
    for path in sources:
        if not path.is_file():
            fail(f"missing {path}")
    # The C++ is compiled without optimization: that takes 2 minutes against 14 with it, and each run
    # still lasts under a second.
    flags = ["--binary", "--timing", "--trace", "--trace-max-array", "4096", "--trace-max-width", "4096",
             "-j", str(THREADS), "--output-split", "5000", "--output-split-cfuncs", "500",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", "power_trace"]
    digest = hashlib.sha256(" ".join(flags).encode())
    for path in sources:
        digest.update(path.read_bytes())
    folder = out / "trace"
    binary = folder / "obj" / "trace"
    stamp = folder / "inputs.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"note: trace bench unchanged, {binary}")
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    command = ["verilator", *flags, "--Mdir", str(folder / "obj"), "-o", "trace", *map(str, sources)]
    code, _ = run(command, folder / "build.log", 3600)
    if code != 0 or not binary.is_file():
        fail(f"the trace bench did not build, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="snoop_filter")
    parser.add_argument("--top-out", default="build/signoff/snoop_filter", help="the top's sign-off output folder")
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=FOLDER of a partition's sign-off output")
    parser.add_argument("--sdc", default="constraints/snoop_filter.sdc")
    parser.add_argument("--scope", default="power_trace/bench/dut", help="the level's instance in the dump")
    parser.add_argument("--from-ns", type=float, default=1200.0)
    parser.add_argument("--to-ns", type=float, default=3300.0)
    options = parser.parse_args()

    out = Path(options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for folder in [options.top_out] + [entry.partition("=")[2] for entry in options.partition]:
        for name in ("layout/final.v", "parasitics/TT.spef"):
            if not (ROOT / folder / name).is_file():
                fail(f"missing {Path(folder) / name}")

    # ACTIVITY
    # The bench's idle and workload runs give the window, which lies after the tag clear and inside the measured
    # part of the workload.
    binary = build_bench(out)
    print(f"note: activity of {options.from_ns:g} to {options.to_ns:g} ns of each run, from the RTL")
    dumps = {}
    for test in ("idle", "workload"):
        dump = out / f"{test}.vcd"
        code, text = run([str(binary), f"+test={test}", "+seed=1", f"+vcd={dump}", f"+from_ns={options.from_ns}",
                          f"+to_ns={options.to_ns}"], out / f"{test}_trace.log", 900)
        if code != 0 or "TRACE window" not in text or not dump.is_file():
            fail(f"the {test} run did not reach the end of the window, see {out / f'{test}_trace.log'}")
        if "BENCH FAIL" in text:
            fail(f"the {test} run failed before the end of the window, see {out / f'{test}_trace.log'}")
        dumps[test] = dump

    # POWER
    cells = {}
    load = {}
    for test, dump in dumps.items():
        env = {"TEST": test, "VCD": str(dump), "SCOPE": options.scope, "TOP": options.top,
               "TOP_OUT": str(ROOT / options.top_out), "SDC": options.sdc, "OUT": str(out),
               "PARTITIONS": " ".join(f"{entry.partition('=')[0]}={ROOT / entry.partition('=')[2]}"
                                      for entry in options.partition)}
        log = out / f"power_{test}.log"
        code, text = run(["sta", "-no_init", "-exit", "-threads", str(THREADS), str(HERE / "power_idle.tcl")], log, 3600,
                         env={**os.environ, **env})
        for line in text.splitlines():
            if re.match(r"^(PASS|FAIL|note|Error)", line):
                print(line)
        match = re.search(r"^POWER \S+ cells_mw (\S+) macros_mw (\S+) total_mw (\S+)$", text, re.M)
        if code != 0 or not match:
            fail(f"the {test} power run failed or gave no figure, see {log}")
        cells[test] = float(match.group(1))
        print(f"note: {test} standard cells {match.group(1)} mW, memories {match.group(2)} mW, all {match.group(3)} mW")
        found = re.search(r"^LOAD \S+ m2s_req_valid (\S+) vcd$", text, re.M)
        if found:
            load[test] = float(found.group(1))

    # LOAD IN THE WINDOW
    # The window must see requests offered in nearly every workload cycle and none while idle.
    if load:
        if set(load) != set(dumps):
            fail(f"m2s_req_valid was read from the dump of {', '.join(load)} only")
        print(f"note: m2s_req_valid high in {100 * load['workload']:.1f}% of the workload window and "
              f"{100 * load['idle']:.1f}% of the idle one")
        if load["workload"] < 0.9 or load["idle"] > 0:
            fail("the window does not hold full load in the workload run and no request in the idle run")
    else:
        print("note: the level has no m2s_req_valid port, so the load in the window is not checked")

    if cells["workload"] <= 0:
        fail("the workload draws no standard-cell power")
    share = 100.0 * cells["idle"] / cells["workload"]
    ok = share <= IDLE_LIMIT_PCT
    print(f"{'PASS' if ok else 'FAIL'} power_idle standard cells idle {cells['idle']:.4f} mW, full load "
          f"{cells['workload']:.4f} mW, {share:.1f}% (at most {IDLE_LIMIT_PCT:g}%)")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
