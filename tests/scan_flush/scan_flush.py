#!/usr/bin/env python3
"""Scan shift simulation of the netlists"""
import argparse
import gzip
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
START = time.time()

# Models that the Liberty files leave out or that the project writes
SIM_MODELS = ["sim/ICGx1_ASAP7_75t_R.v", "sim/fakeram_256x128.v", "sim/fakeram7_128x64.v"]

TESTBENCH = "scan_flush_tb"

# Initial states of every variable in the model, for the runs that find unknown bits
INITIAL_STATES = {
    "zeros": ["+verilator+rand+reset+0"],
    "ones": ["+verilator+rand+reset+1"],
    "random": ["+verilator+rand+reset+2", "+verilator+seed+1"],
}


def log(message):
    print(f"scan_flush [{time.time() - START:6.1f} s] {message}", flush=True)


class CheckError(Exception):
    pass


# Liberty


def liberty_files():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    files = sorted(path for path in folder.glob("asap7sc7p5t_*_TT_nldm_*.lib*")
                   if "FAKE" not in path.name and "_SRAM_" not in path.name)
    if not files:
        raise CheckError(f"no ASAP7 Liberty files in {folder}")
    return files


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


CELL_START = re.compile(r'\bcell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_ITEM = re.compile(r'\bpin\s*\(\s*"?(\w+)"?\s*\)'
                          r'|\bdirection\s*:\s*"?(\w+)'
                          r'|\bfunction\s*:\s*"([^"]*)"'
                          r'|\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)'
                          r'|\bnext_state\s*:\s*"([^"]*)"'
                          r'|\b(clock_gating_integrated_cell)\b')


def read_liberty(files, wanted):
    """Pins, directions and functions of the wanted cells, and their flops"""
    cells = {}
    for path in files:
        text = read_text(path)
        starts = list(CELL_START.finditer(text))
        for number, start in enumerate(starts):
            if start.group(1) not in wanted:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cell = cells.setdefault(start.group(1), {"pins": {}, "functions": {}, "storage": None, "gate": False})
            pin = None
            for match in LIBERTY_ITEM.finditer(text, start.end(), end):
                pin_name, direction, function, storage, state, state_bar, next_state, gate = match.groups()
                if pin_name:
                    pin = pin_name
                elif direction and pin:
                    cell["pins"][pin] = direction
                elif function is not None and pin:
                    cell["functions"][pin] = function
                elif storage:
                    cell["storage"] = {"kind": storage, "state": state, "state_bar": state_bar}
                    pin = None
                elif next_state is not None and cell["storage"]:
                    cell["storage"]["next_state"] = next_state
                elif gate:
                    cell["gate"] = True
    return cells


BOOLEAN_TOKEN = re.compile(r"\s*(!|'|\*|&|\+|\||\^|\(|\)|[A-Za-z_]\w*|[01])")


def evaluate(expression, values):
    """Value of a Liberty function for the given pin values"""
    tokens = BOOLEAN_TOKEN.findall(expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() | value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value ^= conjunction()
        return value

    def conjunction():
        value = unary()
        while peek() not in (None, "+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= unary()
        return value

    def unary():
        token = take()
        if token == "!":
            value = 1 - unary()
        elif token == "(":
            value = either()
            take()
        elif token in ("0", "1"):
            value = int(token)
        else:
            value = values[token]
        while peek() == "'":
            take()
            value = 1 - value
        return value

    return either()


def classify(cell):
    """Role of a cell on a scan or clock path, from its Liberty function"""
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["gate"]:
        return {"role": "gate"}
    storage = cell["storage"]
    if storage and storage["kind"] == "ff" and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
        output = outputs[0]
        shifted = []
        for scan_in in (0, 1):
            results = set()
            for data in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update(SE=1, SI=scan_in, D=data)
                state = evaluate(storage["next_state"], values)
                results.add(evaluate(cell["functions"][output], {storage["state"]: state,
                                                                 storage["state_bar"]: 1 - state}))
            if len(results) != 1:
                return {"role": "other"}
            shifted.append(results.pop())
        if shifted == [0, 1]:
            return {"role": "scan", "output": output, "invert": False}
        if shifted == [1, 0]:
            return {"role": "scan", "output": output, "invert": True}
        return {"role": "other"}
    if storage:
        return {"role": "sequential"}
    if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
        table = [evaluate(cell["functions"][outputs[0]], {inputs[0]: value}) for value in (0, 1)]
        if table == [0, 1]:
            return {"role": "buffer", "input": inputs[0], "invert": False}
        if table == [1, 0]:
            return {"role": "buffer", "input": inputs[0], "invert": True}
    return {"role": "other"}


# Netlist


VERILOG_TOKEN = re.compile(r"\\(\S+)"
                           r"|(//[^\n]*|/\*.*?\*/)"
                           r"|([A-Za-z_][\w$]*)"
                           r"|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                           r"|(\d+)"
                           r"|(\S)", re.S)


def tokens_of(text):
    for match in VERILOG_TOKEN.finditer(text):
        escaped, comment, name, based, number, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield "id", escaped, match.start()
        elif name is not None:
            yield "id", name, match.start()
        elif based is not None:
            yield "const", based, match.start()
        elif number is not None:
            yield "num", int(number), match.start()
        else:
            yield "sym", symbol, match.start()


def constant_bits(text):
    size, _, radix, digits = re.match(r"(\d*)'([sS]?)([bBoOdDhH])(.+)", text).groups()
    width = int(size) if size else 32
    digits = digits.replace("_", "").lower()
    if radix.lower() == "b":
        bits = digits
    else:
        bits = bin(int(digits, {"o": 8, "d": 10, "h": 16}[radix.lower()]))[2:]
    bits = bits.rjust(width, "0")[-width:]
    return [("const", bit) for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.span = {}

    def width(self, port):
        msb, lsb = self.ports[port][1]
        return abs(msb - lsb) + 1


def parse_verilog(path, keep_spans=False):
    """Modules of a structural netlist, or the ports of a behavioural model"""
    text = Path(path).read_text()
    stream = tokens_of(text)
    modules = {}
    buffered = []

    def take():
        if buffered:
            return buffered.pop()
        return next(stream)

    def peek():
        if not buffered:
            buffered.append(next(stream))
        return buffered[-1]

    def expect(value):
        token = take()
        if token[1] != value:
            raise CheckError(f"{path}: expected '{value}' near offset {token[2]}, found '{token[1]}'")

    def index_range():
        expect("[")
        msb = take()[1]
        lsb = msb
        if peek()[1] == ":":
            take()
            lsb = take()[1]
        expect("]")
        return msb, lsb

    def expression(module):
        kind, value, _ = take()
        if value == "{" and kind == "sym":
            bits = []
            while True:
                bits += expression(module)
                if take()[1] == "}":
                    return bits
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if peek()[1] == "[":
            msb, lsb = index_range()
            step = -1 if msb >= lsb else 1
            return [("net", value, index) for index in range(msb, lsb + step, step)]
        if value in module.vectors:
            msb, lsb = module.vectors[value]
            step = -1 if msb >= lsb else 1
            return [("net", value, index) for index in range(msb, lsb + step, step)]
        return [("net", value, None)]

    def skip_statement():
        while take()[1] != ";":
            pass

    try:
        while True:
            kind, value, _ = take()
            if value != "module":
                continue
            module = Module(take()[1])
            modules[module.name] = module
            header_direction = None
            header_range = None
            if peek()[1] == "#":
                depth = 0
                while True:
                    symbol = take()[1]
                    depth += symbol == "("
                    depth -= symbol == ")"
                    if symbol == ")" and depth == 0:
                        break
            expect("(")
            while peek()[1] != ")":
                kind, value, _ = take()
                if value in ("input", "output", "inout"):
                    header_direction, header_range = value, None
                elif value == "[":
                    buffered.append((kind, value, 0))
                    header_range = index_range()
                elif kind == "id" and value not in ("wire", "reg", "logic", "signed") and header_direction:
                    module.ports[value] = (header_direction, header_range)
                    if header_range:
                        module.vectors[value] = header_range
            take()
            expect(";")
            while True:
                kind, value, start = take()
                if value == "endmodule":
                    break
                if value in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
                    declared = None
                    while True:
                        kind, item, _ = take()
                        if item == ";":
                            break
                        if item == "[":
                            buffered.append((kind, item, 0))
                            declared = index_range()
                        elif kind == "id" and item not in ("wire", "reg", "logic", "signed"):
                            if value in ("input", "output", "inout"):
                                module.ports[item] = (value, declared)
                            if declared:
                                module.vectors[item] = declared
                    continue
                if value == "assign":
                    target = expression(module)
                    expect("=")
                    source = expression(module)
                    expect(";")
                    module.assigns.append((target, source))
                    continue
                # Keep only the ports of a behavioural model
                if value in ("always", "initial", "function", "task", "specify", "generate"):
                    while take()[1] != "endmodule":
                        pass
                    break
                if kind != "id" or value in ("parameter", "localparam", "integer", "genvar"):
                    skip_statement()
                    continue
                master = value
                if peek()[1] == "#":
                    skip_statement()
                    continue
                name = take()[1]
                if peek()[1] != "(":
                    skip_statement()
                    continue
                take()
                connections = {}
                while peek()[1] != ")":
                    if peek()[1] == ",":
                        take()
                        continue
                    expect(".")
                    pin = take()[1]
                    expect("(")
                    if peek()[1] == ")":
                        connections[pin] = None
                    else:
                        connections[pin] = expression(module)
                    expect(")")
                take()
                kind, symbol, end = take()
                if symbol != ";":
                    raise CheckError(f"{path}: expected ';' after instance {name}")
                module.instances.append((master, name, connections))
                if keep_spans:
                    module.span[name] = (start, end + 1)
    except StopIteration:
        pass
    return modules, text


# Tracing


class Design:
    """Modules of a level with the cell roles, traced by driver"""

    def __init__(self, modules, cells, models):
        self.modules = modules
        self.cells = cells
        self.models = models
        self.roles = {}
        self.drivers = {}

    def role(self, master):
        if master not in self.roles:
            if master in self.modules:
                self.roles[master] = {"role": "block"}
            elif master in self.cells:
                self.roles[master] = classify(self.cells[master])
            else:
                self.roles[master] = {"role": "other"}
        return self.roles[master]

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports.get(pin, (None,))[0]
        if master in self.models:
            return self.models[master].ports.get(pin, (None,))[0]
        if master in self.cells:
            return self.cells[master]["pins"].get(pin)
        return None

    def driver_map(self, module):
        """Driver of every net bit of a module"""
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for port, (direction, _) in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(module, port):
                    drivers[bit] = ("port", port, bit[2])
        for target, source in module.assigns:
            for left, right in zip(target, source):
                drivers[left] = ("alias", right)
        for number, (master, name, connections) in enumerate(module.instances):
            for pin, bits in connections.items():
                if bits is None or self.direction(master, pin) != "output":
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit[0] == "net":
                        drivers[bit] = ("pin", number, pin, width - 1 - position)
        self.drivers[module.name] = drivers
        return drivers

    @staticmethod
    def port_bits(module, port):
        declared = module.ports[port][1]
        if not declared:
            return [("net", port, None)]
        msb, lsb = declared
        step = -1 if msb >= lsb else 1
        return [("net", port, index) for index in range(msb, lsb + step, step)]

    @staticmethod
    def pin_bit(connections, pin, index):
        bits = connections.get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - (index or 0)]

    def back(self, module, bit):
        """Follow a net back through buffers and inverters to the first other driver"""
        drivers = self.driver_map(module)
        inversions = 0
        buffers = 0
        seen = set()
        while True:
            if bit is None:
                return {"kind": "open"}, inversions, buffers
            if bit[0] == "const":
                return {"kind": "const", "value": bit[1]}, inversions, buffers
            if bit in seen:
                return {"kind": "loop", "net": bit}, inversions, buffers
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                return {"kind": "undriven", "net": bit}, inversions, buffers
            if driver[0] == "alias":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return {"kind": "port", "port": driver[1], "index": driver[2]}, inversions, buffers
            _, number, pin, index = driver
            master, name, connections = module.instances[number]
            role = self.role(master)
            if role["role"] == "buffer":
                inversions += role["invert"]
                buffers += 1
                bit = self.pin_bit(connections, role["input"], None)
                continue
            return {"kind": "cell", "number": number, "master": master, "name": name, "pin": pin,
                    "index": index, "role": role["role"]}, inversions, buffers


def bit_name(bit):
    if bit is None:
        return "(open)"
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    return bit[1] if bit[2] is None else f"{bit[1]}[{bit[2]}]"


def port_name(port, index):
    return port if index is None else f"{port}[{index}]"


def trace_segment(design, module, port, index, path):
    """Scan path from an output port back to an input port of one module.
    Flops are listed from the scan input onwards."""
    bit = ("net", port, index)
    place = f"{path}{port_name(port, index)}"
    flops = []
    inversions = 0
    buffers = 0
    segments = []
    visited = set()
    while True:
        end, inverted, crossed = design.back(module, bit)
        inversions += inverted
        buffers += crossed
        if end["kind"] == "port":
            flops.reverse()
            segments.reverse()
            return {"source": (end["port"], end["index"]), "flops": flops, "inversions": inversions,
                    "buffers": buffers, "segments": segments}
        if end["kind"] == "open":
            raise CheckError(f"the scan path at {place} is open")
        if end["kind"] == "const":
            raise CheckError(f"the scan path at {place} is tied to {end['value']}")
        if end["kind"] != "cell":
            raise CheckError(f"the scan path at {place} reaches net {bit_name(end['net'])}, "
                             f"which is {'driven in a loop' if end['kind'] == 'loop' else 'undriven'}")
        master, name, connections = module.instances[end["number"]]
        if end["role"] == "scan":
            role = design.role(master)
            if end["pin"] != role["output"]:
                raise CheckError(f"the scan path at {place} reaches {path}{name} ({master}) at pin {end['pin']}")
            if name in visited:
                raise CheckError(f"the scan path at {place} loops back to {path}{name}")
            visited.add(name)
            flops.append((path, name, master, end["number"], module.name))
            inversions += role["invert"]
            bit = design.pin_bit(connections, "SI", None)
            place = f"{path}{name}/SI"
            continue
        if end["role"] == "block" and end["pin"] == "scan_out":
            child = design.modules[master]
            inner = trace_segment(design, child, "scan_out", end["index"], f"{path}{name}/")
            source_port, source_index = inner["source"]
            if source_port != "scan_in":
                raise CheckError(f"the scan path through {path}{name} starts at "
                                 f"{port_name(source_port, source_index)}")
            flops += reversed(inner["flops"])
            inversions += inner["inversions"]
            buffers += inner["buffers"]
            segments.append((path + name, source_index, end["index"], len(inner["flops"])))
            bit = design.pin_bit(connections, "scan_in", source_index)
            place = f"{path}{name}/scan_in[{source_index}]"
            continue
        raise CheckError(f"the scan path at {place} is driven by {path}{name} ({master}) "
                         f"pin {end['pin']}, which is no scan output")


def clock_root(design, module, bit, path, parents):
    """Port that clocks a pin, the clock gates on the way, and the edge"""
    gates = []
    inversions = 0
    while True:
        end, inverted, _ = design.back(module, bit)
        inversions += inverted
        if end["kind"] == "cell" and end["role"] == "gate":
            master, name, connections = module.instances[end["number"]]
            gates.append(path + name)
            bit = design.pin_bit(connections, "CLK", None)
            continue
        if end["kind"] == "port" and parents:
            module, connections, path = parents[-1]
            parents = parents[:-1]
            bit = design.pin_bit(connections, end["port"], end["index"])
            continue
        if end["kind"] == "port":
            return port_name(end["port"], end["index"]), gates, inversions % 2
        return f"{end['kind']} {end.get('name', '')}".strip(), gates, inversions % 2


def trace_level(design, top):
    """Every chain from scan_out[k] back to its scan input, with its flops and clocks"""
    module = design.modules[top]
    for port in ("core_clk", "scan_en", "scan_in", "scan_out"):
        if port not in module.ports:
            raise CheckError(f"{top} has no port {port}")
    chains = []
    for index in range(module.width("scan_out")):
        chain = {"index": index}
        try:
            chain.update(trace_segment(design, module, "scan_out", index, ""))
        except CheckError as error:
            chain["error"] = str(error)
        chains.append(chain)

    # Clocks of the chain flops, traced up through the blocks
    blocks = {name: (module.instances[number][2]) for number, (master, name, _) in enumerate(module.instances)
              if master in design.modules}
    for chain in chains:
        if "error" in chain:
            continue
        clocks = {}
        for prefix, name, master, number, module_name in chain["flops"]:
            owner = design.modules[module_name]
            parents = [(module, blocks[prefix.rstrip("/")], "")] if prefix else []
            connections = owner.instances[number][2]
            root, gates, falling = clock_root(design, owner, design.pin_bit(connections, "CLK", None),
                                              prefix, parents)
            entry = clocks.setdefault((root, len(gates), falling), [0, set()])
            entry[0] += 1
            if gates:
                entry[1].add(gates[-1])
        chain["clocks"] = clocks
    return chains


def coverage(design, top, chains):
    """Scan flops on no chain or on two, per instance of each module"""
    on_chain = {}
    for chain in chains:
        for prefix, name, *_ in chain.get("flops", []):
            on_chain[prefix + name] = on_chain.get(prefix + name, 0) + 1
    module = design.modules[top]
    places = [("", module)]
    places += [(name + "/", design.modules[master]) for master, name, _ in module.instances
               if master in design.modules]
    missing = []
    doubled = [name for name, count in on_chain.items() if count > 1]
    total = 0
    plain = []
    for prefix, owner in places:
        for master, name, _ in owner.instances:
            role = design.role(master)["role"]
            if role == "scan":
                total += 1
                if prefix + name not in on_chain:
                    missing.append(prefix + name)
            elif role == "sequential":
                plain.append((prefix + name, master))
    return total, missing, doubled, plain


# Break case


def break_netlist(design, module, text, chains, path):
    """Copy of a netlist with one flop held out of shift, one scan input cut and one clock stopped"""
    edits = []
    targets = []
    for index, pin in ((1, "SE"), (2, "SI"), (3, "CLK")):
        chain = chains[index]
        if "error" in chain:
            raise CheckError(f"chain {index} cannot be broken, its trace already fails")
        own = [flop for flop in chain["flops"] if flop[4] == module.name]
        if not own:
            raise CheckError(f"chain {index} has no flop of {module.name} to break")
        targets.append((own[len(own) // 2], pin, index))
    for (_, name, master, number, _), pin, index in sorted(targets, key=lambda item: -item[0][3]):
        start, end = module.span[name]
        statement = text[start:end]
        tied = "" if pin == "SI" else "1'b0"
        changed, count = re.subn(r"\." + pin + r"\((?:[^()]*)\)", f".{pin}({tied})", statement)
        if count != 1:
            raise CheckError(f"pin {pin} of {name} not found in the netlist text")
        text = text[:start] + changed + text[end:]
        edits.append(f"chain {index}: {name} ({master}) pin {pin} set to {tied or 'open'}")
    Path(path).write_text(text)
    return edits


# Simulation


def write_testbench(path, module, cycles):
    ports = []
    for port, (direction, _) in module.ports.items():
        if direction == "output":
            ports.append(f".{port}({port})" if port == "scan_out" else f".{port}()")
        elif port == "core_clk":
            ports.append(".core_clk(core_clk)")
        elif port == "scan_in":
            ports.append(".scan_in(scan_in)")
        elif port == "scan_en" or port.endswith("rst_n"):
            ports.append(f".{port}(1'b1)")
        else:
            ports.append(f".{port}('0)")
    width = module.width("scan_in")
    connections = ",\n    ".join(ports)
    Path(path).write_text(f"""// Scan shift testbench

module {TESTBENCH};

  logic core_clk = 1'b0;
  logic [{width - 1}:0] scan_in;
  wire [{module.width("scan_out") - 1}:0] scan_out;
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  string pattern_file;
  string out_file;
  integer out;

  // Shift mode: scan_en and the resets held high, data inputs low
  {module.name} dut (
    {connections}
  );

  // Apply a bit after each falling edge and sample just before the rising one
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)) begin
      $display("ERROR: give +pattern= and +out=");
      $finish;
    end
    $readmemb(pattern_file, pattern);
    out = $fopen(out_file, "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #4000;
      $fdisplay(out, "%b", scan_out);
      #1000 core_clk = 1'b1;
      #5000 core_clk = 1'b0;
    end
    $fclose(out);
    $finish;
  end

endmodule
""")


def build_model(folder, sources, threads):
    """Verilate the netlist with its cell models, unless the same sources were built before"""
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-lint", "-Wno-style",
               "-fno-dfg", "--x-initial", "unique",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "--top-module", TESTBENCH, "-Mdir", str(folder / "obj")] + [str(source) for source in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = folder / "obj" / "sources.sha256"
    binary = folder / "obj" / f"V{TESTBENCH}"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        log("Verilator model is up to date")
        return binary
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    log(f"building the Verilator model ({threads} threads)")
    with open(folder / "verilator.log", "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        lines = (folder / "verilator.log").read_text().splitlines()
        print("\n".join(line for line in lines if line.startswith("%"))[-4000:])
        raise CheckError(f"Verilator failed, see {folder / 'verilator.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, folder, state):
    out = folder / f"scan_out_{state}.txt"
    result = subprocess.run([str(binary), f"+pattern={folder / 'pattern.txt'}", f"+out={out}"]
                            + INITIAL_STATES[state], capture_output=True, text=True)
    (folder / f"simulation_{state}.log").write_text(result.stdout + result.stderr)
    if result.returncode or "ERROR" in result.stdout:
        raise CheckError(f"simulation from {state} failed, see {folder}/simulation_{state}.log")
    return out.read_text().split()


def stream(lines, width, index):
    """Bits of one scan_out over the cycles, None where unknown"""
    column = width - 1 - index
    return [int(line[column]) if line[column] in "01" else None for line in lines]


def as_integer(bits):
    value = 0
    for position, bit in enumerate(bits):
        if bit:
            value |= 1 << position
    return value


def observed_delay(pattern, out, length):
    """Cycles after which the pattern appears whole at the output, and its polarity"""
    known = as_integer(bit == 1 for bit in out)
    unknown = as_integer(bit is None for bit in out)
    target = as_integer(pattern[:length])
    mask = (1 << length) - 1
    for delay in range(0, len(out) - length + 1):
        if (unknown >> delay) & mask:
            continue
        value = (known >> delay) & mask
        if value == target:
            return delay, False
        if value ^ mask == target:
            return delay, True
    return None, None


def judge(chains, runs, patterns, length, scan_flops):
    """Report line of every chain against its trace, and the full-scan count"""
    width = len(patterns)
    cycles = len(runs[0])
    report = []
    failed = 0
    for chain in chains:
        index = chain["index"]
        outs = [stream(run, width, index) for run in runs]
        line = f"chain {index:2d}"
        if "error" in chain:
            delay, invert = observed_delay(patterns[index], outs[0], length)
            seen = "none" if delay is None else f"{delay}{' inverted' if invert else ''}"
            report.append(f"{line} FAIL  scan_out[{index}]: {chain['error']} (observed delay from "
                          f"scan_in[{index}]: {seen})")
            failed += 1
            continue
        _, source = chain["source"]
        flops = len(chain["flops"])
        invert = chain["inversions"] % 2 == 1
        pattern = patterns[source]
        problems = []
        if source != index:
            problems.append(f"starts at scan_in[{source}]")
        if flops == 0:
            problems.append("has no flops")
        mismatched = [sum(1 for cycle in range(flops, flops + length)
                          if out[cycle] != pattern[cycle - flops] ^ invert) for out in outs]
        unknown = sum(1 for cycle in range(flops, cycles)
                      if None in (out[cycle] for out in outs) or len({out[cycle] for out in outs}) > 1)
        if any(mismatched):
            problems.append(f"{max(mismatched)} of {length} bits wrong")
        if unknown:
            problems.append(f"{unknown} unknown bits after the first pass")
        delay, seen_invert = observed_delay(pattern, outs[0], length)
        seen = "none" if delay is None else f"{delay}{' inverted' if seen_invert else ''}"
        parts = " + ".join(f"{block} {inner} flops" for block, _, _, inner in chain["segments"])
        verdict = "FAIL" if problems else "PASS"
        failed += bool(problems)
        report.append(f"{line} {verdict}  scan_in[{source}] -> scan_out[{index}]  length {flops}"
                      f"  {'inverting' if invert else 'non-inverting'}  observed {seen}"
                      f"{'  (' + parts + ')' if parts else ''}"
                      f"{'  ' + '; '.join(problems) if problems else ''}")
        for (root, depth, falling), (number, gates) in sorted(chain["clocks"].items()):
            via = ""
            if depth:
                named = f" ({', '.join(sorted(gates))})" if len(gates) <= 2 else ""
                via = f" through {depth} clock gate{'s' if depth > 1 else ''}, {len(gates)} at the root{named}"
            edge = ", falling edge" if falling else ""
            report.append(f"           {number:5d} flops clocked from {root}{via}{edge}")

    # Full scan: every scan flop on exactly one chain
    total, missing, doubled, plain = scan_flops
    if missing:
        failed += 1
        report.append(f"FAIL  {len(missing)} of {total} scan flops are on no chain, "
                      f"first {', '.join(missing[:5])}")
    if doubled:
        failed += 1
        report.append(f"FAIL  {len(doubled)} scan flops are on two chains, first {', '.join(doubled[:5])}")
    report.append(f"{total - len(missing)} of {total} scan flops on {len(chains)} chains")
    if plain:
        names = ", ".join(f"{name} ({master})" for name, master in plain[:8])
        report.append(f"{len(plain)} flops without scan stay off the chains: {names}"
                      f"{' ...' if len(plain) > 8 else ''}")
    return report, failed


# Check


def check(args):
    level_top = {"part": "pdaf_part", "top": "pdaf_top"}[args.level]
    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for stale in list(folder.glob("scan_out_*.txt")) + [folder / "report.txt"]:
        stale.unlink(missing_ok=True)

    # Netlists from the databases
    databases = [("pdaf_part", Path(args.part_odb))]
    if args.level == "top":
        databases.append(("pdaf_top", Path(args.top_odb)))
    netlists = {}
    for name, database in databases:
        if not database.exists():
            raise CheckError(f"missing database {database}")
        netlist = folder / f"{name}.v"
        log(f"writing {netlist.name} from {database}")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 str(ROOT / "tests/scan_flush/write_netlist.tcl")],
                                env=dict(os.environ, SCAN_FLUSH_ODB=str(database), SCAN_FLUSH_NETLIST=str(netlist)),
                                capture_output=True, text=True)
        if result.returncode or not netlist.exists():
            print(result.stdout + result.stderr)
            raise CheckError(f"openroad could not write {netlist.name}")
        netlists[name] = netlist

    log("reading the netlists")
    modules = {}
    texts = {}
    for name, netlist in netlists.items():
        parsed, texts[name] = parse_verilog(netlist, keep_spans=True)
        modules.update(parsed)
    count = sum(len(module.instances) for module in modules.values())
    log(f"{count} instances in {', '.join(modules)}")

    # Cell roles from Liberty, and the models of the macros and clock gate
    masters = {master for module in modules.values() for master, _, _ in module.instances}
    log(f"reading the ASAP7 Liberty files for {len(masters)} masters")
    libraries = liberty_files()
    cells = read_liberty(libraries, masters)
    models = {}
    for model in SIM_MODELS:
        path = ROOT / model
        if not path.exists():
            raise CheckError(f"missing model {path}")
        models.update(parse_verilog(path)[0])
    design = Design(modules, cells, models)

    # Break case: three chains cut in the level's own netlist
    if args.break_chains:
        chains = trace_level(design, level_top)
        broken = folder / f"{level_top}_broken.v"
        for edit in break_netlist(design, modules[level_top], texts[level_top], chains, broken):
            log(f"break case, {edit}")
        netlists[level_top] = broken
        parsed, texts[level_top] = parse_verilog(broken, keep_spans=True)
        modules.update(parsed)
        design = Design(modules, cells, models)

    # Chains by connectivity
    log("tracing the chains from scan_out back through QN and SI")
    chains = trace_level(design, level_top)
    total, missing, doubled, plain = coverage(design, level_top, chains)
    longest = max([len(chain.get("flops", [])) for chain in chains] + [1])

    # Models for every master
    unmodelled = sorted(master for master in masters
                        if master not in modules and master not in models
                        and (master not in cells or cells[master]["gate"]))
    if unmodelled:
        raise CheckError(f"no simulation model for {', '.join(unmodelled)}")
    cell_models = folder / "cells.v"
    stamp = folder / "cells.sha256"
    digest = hashlib.sha256("".join(str(path) for path in libraries).encode()).hexdigest()
    if not cell_models.exists() or not stamp.exists() or stamp.read_text() != digest:
        log("writing cell models from Liberty with yosys")
        script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
        result = subprocess.run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cell_models}"],
                                env=dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp")),
                                capture_output=True, text=True)
        if result.returncode:
            print(result.stdout + result.stderr)
            raise CheckError("yosys could not write the cell models")
        stamp.write_text(digest)

    # Pattern: random bits for every scan input, longer than the longest chain
    width = modules[level_top].width("scan_in")
    length = longest + 256
    cycles = length + longest
    generator = random.Random(args.seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(width)]
    with open(folder / "pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(width))) + "\n")
    log(f"pattern of {length} bits a chain, {cycles} shift cycles")

    testbench = folder / f"{TESTBENCH}.sv"
    write_testbench(testbench, modules[level_top], cycles)
    sources = [cell_models] + [ROOT / model for model in SIM_MODELS] + list(netlists.values()) + [testbench]
    binary = build_model(folder, sources, args.threads)

    # A bit that differs between runs from different initial states is unknown,
    # since the model has two states only
    runs = []
    for state in INITIAL_STATES:
        log(f"shifting from an initial state of {state}")
        runs.append(simulate(binary, folder, state))
        if len(runs[-1]) != cycles:
            raise CheckError(f"simulation wrote {len(runs[-1])} cycles, not {cycles}")

    report, failed = judge(chains, runs, patterns, length, (total, missing, doubled, plain))
    sources = ", ".join(str(database) for _, database in databases)
    report.insert(0, f"{level_top}{' with broken chains' if args.break_chains else ''} from {sources}, "
                     f"{len(runs)} runs of {cycles} shift cycles in Verilator")
    verdict = "FAIL" if failed else "PASS"
    report.append(f"SCAN FLUSH {verdict} {level_top}{' (break case)' if args.break_chains else ''}: "
                  f"{len(chains)} chains, longest {longest}, {cycles} cycles, "
                  f"{time.time() - START:.0f} s")
    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report), flush=True)
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--part-odb", required=True, help="partition database")
    parser.add_argument("--top-odb", help="top database, for --level top")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7, help="seed of the pattern")
    parser.add_argument("--break-chains", action="store_true",
                        help="tie SE of a flop of chain 1 low, cut SI of one of chain 2, "
                             "and tie CLK of one of chain 3 low")
    args = parser.parse_args()
    if args.level == "top" and not args.top_odb:
        parser.error("--level top needs --top-odb")
    try:
        return check(args)
    except (CheckError, OSError) as error:
        print(f"SCAN FLUSH FAIL, the check could not run: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
