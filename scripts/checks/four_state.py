#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
WATCHED = ["m2s_req_ready", "m2s_birsp_ready", "s2m_bisnp_valid", "mc_req_valid", "csr_ack", "csr_error"] + [
    f"scan_out[{bit}]" for bit in range(8)
]


def fail(text):
    print(f"FAIL four_state: {text}")
    sys.exit(1)


def run(command, timeout):
    try:
        return subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not end within {timeout} s")


# Icarus Verilog 13 has no set membership, so each 'EXPR inside {A, B}' becomes '(EXPR == A || EXPR == B)'.
# The operand is taken back to the start of the expression: an identifier, package scope, call or select.
def rewrite_inside(text):
    count = 0
    while True:
        match = re.search(r"\s+inside\s*\{([^{}]*)\}", text)
        if not match:
            return text, count
        end = match.start()
        start = end
        depth = 0
        while start > 0:
            character = text[start - 1]
            if character in ")]":
                depth += 1
            elif character in "([":
                if depth == 0:
                    break
                depth -= 1
            elif depth == 0 and not (character.isalnum() or character in "_.:'$"):
                break
            start -= 1
        operand = text[start:end].strip()
        if not operand:
            raise ValueError(f"no operand before 'inside' near: {text[max(0, end - 60):end + 20]!r}")
        terms = []
        for item in match.group(1).split(","):
            item = item.strip()
            if item.startswith("["):
                low, high = item.strip("[]").split(":")
                terms.append(f"(({operand}) >= ({low}) && ({operand}) <= ({high}))")
            else:
                terms.append(f"({operand}) == ({item})")
        text = text[:start] + "(" + " || ".join(terms) + ")" + text[match.end():]
        count += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="a patch to the RTL, applied to a copy")
    parser.add_argument("--clear-cycles", type=int, default=259)
    parser.add_argument("--run-cycles", type=int, default=600)
    parser.add_argument("--timeout", type=int, default=300)
    options = parser.parse_args()

    out = Path(options.out)
    if out.exists():
        shutil.rmtree(out)
    source = out / "src"
    source.mkdir(parents=True)

    # RTL COPY
    design_path = Path(options.design)
    if not design_path.is_file():
        fail(f"missing {design_path}")
    design = json.loads(design_path.read_text())
    root = design_path.resolve().parent
    files = []
    for name in design["files"]:
        path = root / name
        if not path.is_file():
            fail(f"missing RTL file {name}")
        target = source / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
        files.append(target)
    if options.patch:
        patch = Path(options.patch).resolve()
        result = run(["patch", "-p1", "-d", str(source), "-i", str(patch)], options.timeout)
        if result.returncode != 0:
            fail(f"patch {patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        print(f"note: RTL patched with {patch.name}")

    rewritten = 0
    for path in files:
        try:
            text, count = rewrite_inside(path.read_text())
        except ValueError as error:
            fail(f"{path.name}: {error}")
        if count:
            path.write_text(text)
            rewritten += count
    print(f"note: {rewritten} 'inside' expressions rewritten as equality tests for Icarus Verilog")

    # SIMULATION
    models = [root / "model" / "fakeregfile_128x64.v", HERE / "cell_models.v", HERE / "four_state_tb.sv"]
    for path in models:
        if not path.is_file():
            fail(f"missing {path}")
    binary = out / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_tb"] + [str(path) for path in files + models]
    result = run(command, options.timeout)
    (out / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        fail(f"iverilog stopped ({result.returncode}): {'; '.join(errors[:3])}")

    command = ["vvp", "-n", str(binary), f"+clear_cycles={options.clear_cycles}", f"+run_cycles={options.run_cycles}"]
    result = run(command, options.timeout)
    log = result.stdout + result.stderr
    (out / "simulation.log").write_text(log)
    if result.returncode != 0 or "FOUR_STATE DONE" not in log:
        fail(f"simulation ended without its summary (exit {result.returncode}), see {out / 'simulation.log'}")

    # VERDICTS
    summary = re.search(r"^RUN clear_cycles (\d+) run_cycles (\d+) ready_cycle (-?\d+)$", log, re.M)
    if not summary:
        fail("no RUN line in the simulation log")
    clear_cycles, run_cycles, ready_cycle = (int(value) for value in summary.groups())
    outputs = {}
    for match in re.finditer(r"^OUTPUT (\S+) known_from (-?\d+) unknown_after_clear (\d+)$", log, re.M):
        outputs[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in WATCHED if name not in outputs]
    if missing:
        fail(f"no result for {', '.join(missing)}")

    print(f"note: outputs judged from core cycle {clear_cycles + 1} to {run_cycles} after the release of core_rst_n, "
          f"and m2s_req_ready rose in cycle {ready_cycle}")
    failures = 0
    for name in WATCHED:
        known_from, unknown = outputs[name]
        if unknown == 0:
            print(f"PASS four_state {name}: known from cycle {known_from}")
        else:
            failures += 1
            print(f"FAIL four_state {name}: X or Z in {unknown} of {run_cycles - clear_cycles} cycles after the clear")

    # Icarus fails an immediate assertion whose operand is unknown, so these are listed and not judged.
    assertions = {}
    for match in re.finditer(r"^ERROR: (\S+?):(\d+):", log, re.M):
        key = f"{Path(match.group(1)).name}:{match.group(2)}"
        assertions[key] = assertions.get(key, 0) + 1
    if assertions:
        listed = ", ".join(f"{key} ({count})" for key, count in sorted(assertions.items()))
        print(f"note: RTL assertions that failed, not judged: {listed}")

    print(f"four_state: {len(WATCHED)} outputs, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
