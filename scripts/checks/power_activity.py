#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict


def fail(text):
    print(f"FAIL power_activity: {text}")
    sys.exit(1)


# NETLIST NAMES
# Synthesis names a flop after the register bit it holds, with its cell type last ('a.b.count[3]$_DFF_P_').
# The partition instance comes first, split off by the hierarchy divider.
def netlist_key(cell, pin, kind):
    name = cell.replace("\\", "").replace("/", ".")
    if kind == "flop":
        return re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return f"{name}.{pin}"


# VCD NAMES
# Verilator splits arrays into elements ('tree[3] [6:0]'). An index may be unpacked, which synthesis keeps
# ('tree[3][6]'), or packed, which synthesis folds into one bit number ('heads[1] [95:0]' is 'heads[96..191]').
def vcd_keys(path, width, low):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", path)
    base, indices = match.group(1), [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]
    keys = []
    for bit in range(width):
        number = low + bit
        forms = [f"{path}[{number}]"]
        if width == 1:
            forms.append(path)
        for split in range(len(indices) - 1, -1, -1):
            kept = "".join(f"[{index}]" for index in indices[:split])
            forms.append((split, base + kept, indices[split:], number))
        keys.append(forms)
    return base, indices, keys


def read_vcd(path, scope):
    scopes = []
    variables = []  # (code, relative path, width, low)
    sizes = defaultdict(int)  # (base, depth) -> elements seen
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                full = ".".join(scopes)
                if full != scope and not full.startswith(scope + "."):
                    continue
                width, code, name = int(words[2]), words[3], words[4]
                low = 0
                if len(words) > 6 and re.fullmatch(r"\[-?\d+(:-?\d+)?\]", words[5]):
                    bounds = [int(value) for value in words[5].strip("[]").split(":")]
                    low = min(bounds)
                relative = ".".join(scopes[len(scope.split(".")):] + [name])
                variables.append((code, relative, width, low))
                base, indices = re.match(r"^(.*?)((?:\[\d+\])*)$", relative).groups()
                numbers = [int(index) for index in re.findall(r"\[(\d+)\]", indices)]
                for depth, index in enumerate(numbers):
                    key = (base + "".join(f"[{value}]" for value in numbers[:depth]), depth)
                    sizes[key] = max(sizes[key], index + 1)
            elif words[0] == "$enddefinitions":
                break
        body = stream.read()
    return variables, sizes, body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's instance in the VCD, as a.b.c")
    parser.add_argument("--cells", required=True, help="INDEX KIND CELL PIN per line, from the timer")
    parser.add_argument("--period-ps", type=float, required=True, help="the period that activity is counted against")
    parser.add_argument("--out", required=True, help="INDEX ACTIVITY DUTY per line, for the pins that were found")
    options = parser.parse_args()

    wanted = {}
    with open(options.cells) as stream:
        for line in stream:
            index, kind, cell, pin = line.split()
            wanted[netlist_key(cell, pin, kind)] = (int(index), pin.startswith("QN"))
    variables, sizes, body = read_vcd(options.vcd, options.scope)
    if not variables:
        fail(f"no signal under scope {options.scope} in {options.vcd}")

    # NAME MATCH
    bits = defaultdict(list)  # code -> [(bit, index, inverted)]
    found = set()
    for code, path, width, low in variables:
        base, indices, keys = vcd_keys(path, width, low)
        for bit, forms in enumerate(keys):
            for form in forms:
                if isinstance(form, tuple):
                    split, stem, packed, number = form
                    flat = 0
                    for depth, index in enumerate(packed):
                        size = sizes.get((base + "".join(f"[{value}]" for value in indices[:split + depth]), split + depth), 1)
                        flat = flat * size + index if depth else index
                    form = f"{stem}[{flat * width + number}]"
                if form in wanted and form not in found:
                    found.add(form)
                    index, inverted = wanted[form]
                    bits[code].append((bit, index, inverted))
                    break

    # TOGGLES AND HIGH TIME
    times = [int(value) for value in re.findall(r"^#(\d+)", body, re.M)]
    if len(times) < 2:
        fail(f"{options.vcd} holds fewer than two time steps")
    start, end = times[0], times[-1]
    toggles = defaultdict(int)
    high = defaultdict(int)
    state = {}
    since = {}
    now = start
    for line in body.splitlines():
        if not line:
            continue
        head = line[0]
        if head == "#":
            now = int(line[1:])
            continue
        if head in "01xzXZ":
            value, code = head, line[1:].strip()
        elif head in "bB":
            value, code = line[1:].split()
        else:
            continue
        if code not in bits:
            continue
        width = max(bit for bit, _, _ in bits[code]) + 1
        value = value.lower().rjust(width, "0" if value[0] in "01" else value[0])
        old = state.get(code)
        for bit, index, _ in bits[code]:
            new_bit = value[-1 - bit]
            old_bit = old[-1 - bit] if old is not None else None
            if old_bit == "1":
                high[index] += now - since[index]
            if old_bit is not None and old_bit != new_bit and new_bit in "01" and old_bit in "01":
                toggles[index] += 1
            since[index] = now
        state[code] = value
    for code, value in state.items():
        for bit, index, _ in bits[code]:
            if value[-1 - bit] == "1":
                high[index] += end - since[index]

    # VCD time is in its own unit; the window holds (end - start) of it.
    unit = re.search(r"\$timescale\s+(\d+)\s*(\w+)", open(options.vcd, errors="replace").read(4096))
    if not unit:
        fail(f"no timescale in {options.vcd}")
    scale = int(unit.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[unit.group(2)]
    window_ps = (end - start) * scale
    cycles = window_ps / options.period_ps
    with open(options.out, "w") as stream:
        for code, entries in bits.items():
            for _, index, inverted in entries:
                duty = high[index] / (end - start)
                stream.write(f"{index} {toggles[index] / cycles:.6g} {1 - duty if inverted else duty:.6g}\n")
    print(f"note: {len(found)} of {len(wanted)} flop and memory outputs found among {len(variables)} signals of "
          f"{options.vcd}, over {window_ps / 1000:.1f} ns")
    missing = sorted(set(wanted) - found)
    if missing:
        print(f"note: not in the dump, so propagated: {', '.join(missing[:8])}" + (" and more" if len(missing) > 8 else ""))


if __name__ == "__main__":
    main()
