#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

PROJECT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
BUFFER = re.compile(r"^(BUF|HB)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")


class NetlistError(Exception):
    pass


# NETLIST READER
# Reads the structural Verilog that OpenROAD and Yosys write: ports, wires, assigns and instances.
def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_netlist(path):
    stream = tokens(open(path).read())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if stream[position] != value:
            raise NetlistError(f"{path}: expected '{value}', found '{stream[position]}'")
        position += 1

    def bit_range():
        nonlocal position
        if stream[position] != "[":
            return None
        high = int(stream[position + 1])
        low = int(stream[position + 3])
        position += 5
        return high, low

    def expression(module):
        nonlocal position
        token = stream[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits += expression(module)
                token = stream[position]
                position += 1
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{path}: bad concatenation near '{token}'")
        if "'" in token:
            position += 1
            width, value = token.split("'")
            value = value.lstrip("sS")
            radix = value[0].lower()
            digits = value[1:].replace("_", "")
            if radix != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[radix]))[2:]
            digits = digits.zfill(int(width or len(digits)))
            return [f"constant {digit}" for digit in digits]
        position += 1
        selection = bit_range() if stream[position] == "[" and stream[position + 2] == ":" else None
        if selection:
            high, low = selection
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        if stream[position] == "[":
            index = stream[position + 1]
            position += 3
            return [f"{token}[{index}]"]
        return module.bits(token)

    while position < len(stream):
        expect("module")
        module = Module(stream[position])
        position += 1
        if stream[position] == "(":
            while stream[position] != ")":
                position += 1
            position += 1
        expect(";")
        while stream[position] != "endmodule":
            keyword = stream[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                selection = bit_range()
                while True:
                    name = stream[position]
                    position += 1
                    if selection:
                        module.ranges[name] = selection
                    if keyword != "wire":
                        module.ports.append(name)
                        module.directions[name] = keyword
                    if stream[position] == ";":
                        break
                    expect(",")
                expect(";")
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                position += 1
                if stream[position] == "#":
                    depth = 0
                    while True:
                        position += 1
                        depth += {"(": 1, ")": -1}.get(stream[position], 0)
                        if depth == 0:
                            break
                    position += 1
                name = stream[position]
                position += 1
                expect("(")
                pins = {}
                while stream[position] != ")":
                    expect(".")
                    pin = stream[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if stream[position] == ")" else expression(module)
                    expect(")")
                    if stream[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


# FLAT DESIGN
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.flatten(self.top, "", {})
        self.loads = {}
        for instance, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((instance, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("constant"):
                first, second = second, first
            self.parent[first] = second

    def flatten(self, module, prefix, outside):
        def local(bit):
            if bit.startswith("constant"):
                return bit
            return outside.get(bit, prefix + bit)

        for left, right in module.assigns:
            for left_bit, right_bit in zip(left, right):
                self.join(local(left_bit), local(right_bit))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    port = pin.split("[")[0]
                    port_bits = [pin] if "[" in pin else child.bits(port)
                    if len(port_bits) != len(bits):
                        raise NetlistError(f"{prefix}{name}.{pin}: {len(bits)} bits for {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        mapping[port_bit] = local(bit)
                self.flatten(child, f"{prefix}{name}/", mapping)
            else:
                self.cells[prefix + name] = cell
                self.pins[prefix + name] = {pin: local(bits[0]) for pin, bits in pins.items() if len(bits) == 1}

    def net(self, instance, pin):
        net = self.pins.get(instance, {}).get(pin)
        return None if net is None else self.find(net)

    # Forward from a net through buffers and lockup latches to a pin or a net
    def reaches(self, net, target_pin=None, target_net=None):
        queue = [self.find(net)]
        seen = set(queue)
        while queue:
            current = queue.pop()
            if current == target_net:
                return True
            for instance, pin in self.loads.get(current, []):
                if (instance, pin) == target_pin:
                    return True
                cell = self.cells[instance]
                following = None
                if BUFFER.match(cell) and pin == "A":
                    following = self.net(instance, "Y")
                elif cell.startswith("DLL") and pin == "D":
                    following = self.net(instance, "Q")
                if following and following not in seen:
                    seen.add(following)
                    queue.append(following)
        return False

    # Back from a clock pin through clock gates and buffers to a port
    def clock_port(self, instance, ports):
        net = self.net(instance, "CLK")
        for _ in range(64):
            if net in ports:
                return ports[net]
            driver = None
            for load, pin in self.loads.get(net, []):
                cell = self.cells[load]
                if cell.startswith("ICG") and pin == "GCLK":
                    driver = self.net(load, "CLK")
                elif re.match(r"^(BUF|INV|HB)", cell) and pin == "Y":
                    driver = self.net(load, "A")
            if driver is None:
                return None
            net = driver
        return None


# CHAIN MAP
def read_map(path):
    if not os.path.isfile(path):
        raise NetlistError(f"chain map {path} is missing")
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = re.match(r"^(\d+) (\S+) (\S+)$", line.rstrip("\n"))
        if not match:
            raise NetlistError(f"{path}:{number}: unreadable line: {line.rstrip()}")
        chain, instance, clock = match.groups()
        chains.setdefault(int(chain), []).append((instance.replace("\\", ""), clock))
    if not chains:
        raise NetlistError(f"chain map {path} is empty")
    return chains


def check_map(design, chains):
    top = design.top
    count = len(top.bits("scan_in"))
    problems = {chain: [] for chain in range(count)}
    if sorted(chains) != list(range(count)):
        raise NetlistError(f"the map has chains {sorted(chains)}, the netlist {count} scan_in bits")
    ports = {design.find(bit): name for name in top.ports for bit in top.bits(name)}
    scan_flops = {name for name, cell in design.cells.items() if cell.startswith("SDFH")}
    listed = set()
    for chain, elements in chains.items():
        for instance, _ in elements:
            if instance in listed:
                problems[chain].append(f"{instance} is listed twice")
            listed.add(instance)
    for chain, elements in chains.items():
        net = design.find(f"scan_in[{chain}]")
        for instance, clock in elements:
            cell = design.cells.get(instance)
            if cell is None or not cell.startswith("SDFH"):
                problems[chain].append(f"{instance} is not a scan flop of the netlist")
                break
            if not design.reaches(net, target_pin=(instance, "SI")):
                problems[chain].append(f"SI of {instance} is not reached from the element before it")
                break
            if design.clock_port(instance, ports) != clock:
                problems[chain].append(f"{instance} is not clocked by {clock}")
            net = design.net(instance, "QN")
        else:
            if not design.reaches(net, target_net=design.find(f"scan_out[{chain}]")):
                problems[chain].append(f"scan_out[{chain}] is not reached from the last flop")
    missing = sorted(scan_flops - listed)
    general = [f"{len(missing)} scan flops of the netlist are in no chain, such as {missing[0]}"] if missing else []
    return problems, general


# SIMULATION FILES
def cell_models(work, cells):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    models = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not models:
        raise NetlistError(f"no RVT cell models in {folder}")
    files = models + [os.path.join(folder, "empty.v")]

    # Run-time copies for the other thresholds, with the module names renamed and the shared primitives left out
    for threshold in sorted({STANDARD_CELL.search(cell).group(1) for cell in cells if STANDARD_CELL.search(cell)} - {"R"}):
        for model in models:
            text = open(model).read()
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
            copy = os.path.join(work, os.path.basename(model).replace("_RVT_", f"_{threshold}VT_"))
            with open(copy, "w") as output:
                output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
            files.append(copy)

    # Memory macros: a project model first, else the platform's. Icarus cannot read the platform's specify blocks,
    # which hold only zero delays and placeholder checks, so the run-time copy leaves them out.
    for cell in sorted(set(cells)):
        if STANDARD_CELL.search(cell):
            continue
        candidates = [os.path.join(PROJECT, "model", f"{cell}.v"),
                      os.path.join(flow_home, "platforms", "asap7", "verilog", f"{cell}.v")]
        found = [candidate for candidate in candidates if os.path.isfile(candidate)]
        if not found:
            raise NetlistError(f"no simulation model for {cell}")
        copy = os.path.join(work, f"{cell}.v")
        with open(copy, "w") as output:
            output.write(re.sub(r"\bspecify\b.*?\bendspecify\b", "", open(found[0]).read(), flags=re.S))
        files.append(copy)
    return files


def write_instance(work, design, chains):
    top = design.top
    clocks = {clock for elements in chains.values() for _, clock in elements}
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lengths = [len(chains[chain]) for chain in sorted(chains)]
    cases = "\n".join(f"      {chain}: return {length};" for chain, length in enumerate(lengths))
    with open(os.path.join(work, "scan_shift_chains.svh"), "w") as output:
        output.write(f"""localparam int CHAINS = {len(lengths)};
localparam int LONGEST = {max(lengths)};

function automatic int chain_length(input int chain);
  case (chain)
{cases}
    default: return 0;
  endcase
endfunction
""")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as output:
        output.write(f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate netlist against its chain map.")
    parser.add_argument("--netlist", required=True, help="gate netlist of the level")
    parser.add_argument("--map", required=True, help="chain map of the level")
    parser.add_argument("--partition", action="append", default=[], help="gate netlist of a partition")
    parser.add_argument("--top", help="top module, by default the first module of --netlist")
    parser.add_argument("--work", required=True, help="folder for the run-time files")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for compile and simulation each")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    try:
        chains = read_map(arguments.map)
        modules = {}
        for path in [arguments.netlist] + arguments.partition:
            if not os.path.isfile(path):
                raise NetlistError(f"netlist {path} is missing")
            found = read_netlist(path)
            if path == arguments.netlist and not arguments.top:
                arguments.top = next(iter(found))
            modules.update(found)
        design = Design(modules, arguments.top)
        problems, general = check_map(design, chains)
        files = cell_models(arguments.work, design.cells.values())
        write_instance(arguments.work, design, chains)
    except (NetlistError, OSError, IndexError, ValueError, KeyError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    simulation = os.path.join(arguments.work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-o", simulation, "-I", arguments.work, "-s", "scan_shift_tb",
               os.path.join(HERE, "scan_shift_tb.sv"), arguments.netlist, *arguments.partition, *files]
    results = {}
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
        errors = [line for line in compiled.stdout.splitlines() + compiled.stderr.splitlines()
                  if "error" in line.lower()]
        if compiled.returncode != 0:
            print("\n".join(errors[:20] or compiled.stderr.splitlines()[-20:]))
            print(f"SCAN FAIL: iverilog ended with {compiled.returncode}")
            return 1
        run = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError as error:
        print(f"SCAN FAIL: {error}")
        return 1
    except subprocess.TimeoutExpired as error:
        print(f"SCAN FAIL: {error.cmd[0]} ran out of {arguments.timeout} s")
        return 1
    with open(os.path.join(arguments.work, "scan_shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)

    for line in run.stdout.splitlines():
        match = re.match(r"^SHIFT (PASS|FAIL) chain (\d+)\S* (.*)$", line)
        if match:
            results[int(match.group(2))] = (match.group(1), match.group(3))
        elif line.startswith("chain "):
            print(line)
    done = "SHIFT DONE" in run.stdout and run.returncode == 0

    # One line a chain, from the map check and the shift together
    failed = not done or bool(general)
    for problem in general:
        print(f"SCAN FAIL: {problem}")
    for chain in sorted(problems):
        shift = results.get(chain, ("FAIL", "no result from the simulation"))
        notes = problems[chain] + ([shift[1]] if shift[0] == "FAIL" else [])
        verdict = "PASS" if not notes else "FAIL"
        failed |= bool(notes)
        detail = f"length {len(chains[chain])}" + (": " + "; ".join(notes) if notes else "")
        print(f"{verdict} chain {chain} {detail}")
    if not done:
        print(f"SCAN FAIL: the simulation did not finish (vvp ended with {run.returncode})")
    print(f"SCAN {'FAIL' if failed else 'PASS'}: {len(problems)} chains of {design.top.name}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
