#!/usr/bin/env python3
"""Prove the top's functional-mode setup exception on the scan inputs.

The top's functional constraints give every scan_in port a setup
multicycle, since scan_en is held at 0 in that mode and no flop samples a
scan input then. This script proves the netlist half of that claim on the
top's and the partition's gate-level netlists, with the partition linked
into each of its instances:

1. From each scan_in port, the nets are followed forward through buffers,
   inverters and hold cells, into and out of partition instances. Every
   other pin that they reach must be the SI pin of a scan flop, and each
   port must reach at least one.
2. From the SE pin of each such flop, the net is followed back through
   buffers and inverters, out of the partition to its instance's pin, to the
   top's scan_en port with an even number of inversions, so that SE is 0
   whenever scan_en is 0.
3. The functional constraints hold scan_en at 0 by case analysis and carry
   the setup multicycle on scan_in, with its hold companion.

Each cell's pins and function come from the kit's Liberty files. A cell
that the Liberty files don't describe, a net with no driver or more than
one, a constant, or any other gate on these paths fails the proof.
"""

import argparse
import glob
import gzip
import os
import re
import sys

DEFAULT_LIBERTY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*")
PARTITION = "pdaf_part"


def fail(message):
    print("FAIL " + message)


# Liberty: pin directions and output functions of each cell

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = pin = None
            cell_depth = pin_depth = None
            for line in handle:
                text = line.split("//")[0]
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell is None:
                    cell = match.group(1)
                    cells[cell] = {}
                    cell_depth = depth
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match and cell is not None and pin is None:
                    pin = match.group(1)
                    cells[cell][pin] = {"direction": None, "function": None}
                    pin_depth = depth
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"\s*direction\s*:\s*(\w+)", text)
                    if match:
                        cells[cell][pin]["direction"] = match.group(1)
                    match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        cells[cell][pin]["function"] = match.group(1).replace(" ", "")
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def follower_kind(pins):
    """'buffer' or 'inverter' with (input, output) for a one-input cell, else None"""
    inputs = [name for name, pin in pins.items() if pin["direction"] == "input"]
    outputs = [name for name, pin in pins.items() if pin["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (pins[outputs[0]]["function"] or "").strip("()")
    if function == inputs[0]:
        return ("buffer", inputs[0], outputs[0])
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return ("inverter", inputs[0], outputs[0])
    return None


# Structural Verilog

def split_bits(expr, width_of):
    """Net bits of a connection expression, most significant first"""
    expr = expr.strip()
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise ValueError("unbalanced concatenation: " + expr[:60])
        bits = []
        for part in split_top(expr[1:-1]):
            bits.extend(split_bits(part, width_of))
        return bits
    if re.match(r"^\d+'[bhd]", expr):
        return ["<const " + expr + ">"]
    if expr.startswith("\\"):
        return [expr.split()[0]]
    match = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]$", expr)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    match = re.match(r"^([\w$]+)\s*\[\s*(\d+)\s*\]$", expr)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if re.match(r"^[\w$]+$", expr):
        width = width_of(expr)
        if width is None:
            return [expr]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{expr}[{index}]" for index in range(high, low + step, step)]
    raise ValueError("connection not understood: " + expr[:60])


def split_top(text):
    """Split on commas outside braces and parentheses"""
    parts, depth, current = [], 0, []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end + 1])
            index = end + 1
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def read_netlist(path):
    """Modules: {name: {"ports": {bit: direction}, "widths", "insts": [(cell, name, {pin: bit})], "assigns"}}"""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+([\w$]+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        name, body = match.group(1), match.group(3)
        module = {"ports": {}, "widths": {}, "insts": [], "assigns": []}
        statements = []
        current = []
        index = 0
        # Statements end at ';' outside escaped names
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end + 1])
                index = end + 1
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        for statement in statements:
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                   statement, flags=re.S)
            if declaration:
                kind = declaration.group(1)
                names = [item.strip() for item in declaration.group(5).split(",") if item.strip()]
                for item in names:
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        module["widths"][item] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{item}[{i}]" for i in range(high, low + step, step)]
                    else:
                        bits = [item]
                    if kind != "wire":
                        for bit in bits:
                            module["ports"][bit] = kind
                continue
            if statement.startswith("assign"):
                module["assigns"].append(statement)
                continue
            instance = re.match(r"^([\w$]+)\s+(\\\S+|[\w$\[\]]+)\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise ValueError(f"{path}: statement not understood in {name}: {statement[:80]}")
            module["insts"].append((instance.group(1), instance.group(2).strip(), instance.group(3)))
        modules[name] = module
    return modules


def connections(text, width_of_net, port_widths):
    """{pin bit: net bit} of an instance's named connections"""
    pins = {}
    for part in split_top(text):
        part = part.strip()
        if not part:
            continue
        match = re.match(r"^\.(\\\S+|[\w$]+)\s*\((.*)\)$", part, flags=re.S)
        if not match:
            raise ValueError("connection not understood: " + part[:80])
        pin, expr = match.group(1), match.group(2).strip()
        if not expr:
            continue
        bits = split_bits(expr, width_of_net)
        width = port_widths.get(pin)
        if width is None and len(bits) > 1:
            # A macro's bus pin, which no cell on the traced paths has
            width = (len(bits) - 1, 0)
        if width is None:
            pins[pin] = bits[0]
        else:
            high, low = width
            step = -1 if high >= low else 1
            names = [f"{pin}[{i}]" for i in range(high, low + step, step)]
            if len(names) != len(bits):
                raise ValueError(f"pin {pin} has {len(names)} bits and {len(bits)} nets")
            pins.update(zip(names, bits))
    return pins


class Design:
    """The top flattened with every partition instance, as a pin graph"""

    def __init__(self, top_modules, part_modules, cells):
        self.cells = cells
        self.pins = {}      # (instance path, pin) -> {"cell", "direction", "net"}
        self.net_pins = {}  # net -> [(instance path, pin)]
        self.top_ports = {}
        top = top_modules.get("pdaf_top")
        part = part_modules.get(PARTITION)
        if top is None or part is None:
            raise ValueError("the netlists must hold modules pdaf_top and " + PARTITION)
        for module in (top, part):
            if module["assigns"]:
                raise ValueError(f"{len(module['assigns'])} assign statements; not followed")
        self.part = part
        self.top_ports = dict(top["ports"])
        for bit, direction in top["ports"].items():
            self.add("", bit, "port", "output" if direction == "input" else "input", bit)
        self.add_module(top, "", part_widths=part["widths"])

    def add(self, inst, pin, cell, direction, net):
        self.pins[(inst, pin)] = {"cell": cell, "direction": direction, "net": net}
        self.net_pins.setdefault(net, []).append((inst, pin))

    def add_module(self, module, prefix, part_widths):
        def width_of(net):
            return module["widths"].get(net)
        def local(net):
            return net if net.startswith("<const") else prefix + net
        for cell, name, text in module["insts"]:
            path = prefix + name
            if cell == PARTITION:
                pins = connections(text, width_of, part_widths)
                inner = path + "/"
                for bit, direction in self.part["ports"].items():
                    outer_net = pins.get(bit)
                    if outer_net is None:
                        continue
                    # A boundary pin joins the outer net to the inner one
                    # through a zero-delay buffer of the right direction
                    if direction == "input":
                        self.add(path, bit, "boundary", "input", local(outer_net))
                        self.add(path, bit + "->", "boundary", "output", inner + bit)
                    else:
                        self.add(path, bit + "<-", "boundary", "input", inner + bit)
                        self.add(path, bit, "boundary", "output", local(outer_net))
                self.add_module(self.part, inner, part_widths={})
                continue
            library = self.cells.get(cell)
            pins = connections(text, width_of, {})
            for pin, net in pins.items():
                direction = None
                if library is not None and pin in library:
                    direction = library[pin]["direction"]
                self.add(path, pin, cell, direction, local(net))

    def driver(self, net):
        drivers = [key for key in self.net_pins.get(net, []) if self.pins[key]["direction"] == "output"]
        unknown = [key for key in self.net_pins.get(net, []) if self.pins[key]["direction"] is None]
        return drivers, unknown

    def loads(self, net):
        return [key for key in self.net_pins.get(net, []) if self.pins[key]["direction"] != "output"]

    def kind(self, inst, pin):
        """('boundary'|'buffer'|'inverter', output or input pin) for followable cells, else None"""
        entry = self.pins[(inst, pin)]
        if entry["cell"] == "boundary":
            if pin.endswith("->"):
                return ("boundary", pin[:-2])
            if pin.endswith("<-"):
                return ("boundary", pin[:-2])
            return ("boundary", pin + ("->" if entry["direction"] == "input" else "<-"))
        library = self.cells.get(entry["cell"])
        if library is None:
            return None
        follow = follower_kind(library)
        if follow is None:
            return None
        kind, input_pin, output_pin = follow
        other = output_pin if pin == input_pin else input_pin
        return (kind, other)


def is_scan_si(design, inst, pin):
    entry = design.pins[(inst, pin)]
    library = design.cells.get(entry["cell"])
    return (library is not None and pin == "SI" and "SE" in library and entry["cell"].startswith("SDF"))


def forward(design, port):
    """Scan flops whose SI the port reaches, and problems"""
    flops, problems = set(), []
    seen = set()
    stack = [port]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.loads(net):
            entry = design.pins[(inst, pin)]
            if entry["direction"] is None:
                problems.append(f"{inst}/{pin} of {entry['cell']}, a cell or pin that the Liberty files don't describe")
                continue
            if entry["cell"] == "port":
                problems.append(f"output port {pin}")
                continue
            if is_scan_si(design, inst, pin):
                flops.add(inst)
                continue
            kind = design.kind(inst, pin)
            if kind is None:
                problems.append(f"{inst}/{pin} of {entry['cell']}, not a scan flop's SI")
                continue
            out_net = design.pins[(inst, kind[1])]["net"] if (inst, kind[1]) in design.pins else None
            if out_net is None:
                problems.append(f"{inst}/{kind[1]} is not connected")
                continue
            stack.append(out_net)
    return flops, problems


def backward(design, inst, pin):
    """(port reached, inversions) from a pin back through followers, or raise with the reason"""
    inversions = 0
    net = design.pins[(inst, pin)]["net"]
    hops = 0
    while True:
        hops += 1
        if hops > 10000:
            raise ValueError("the trace does not end")
        if net.startswith("<const"):
            raise ValueError(f"tied to a constant {net}")
        drivers, unknown = design.driver(net)
        if unknown:
            raise ValueError(f"net {net} has pins that the Liberty files don't describe: {unknown[:3]}")
        if len(drivers) != 1:
            raise ValueError(f"net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        entry = design.pins[driver]
        if entry["cell"] == "port":
            return driver[1], inversions
        kind = design.kind(*driver)
        if kind is None:
            raise ValueError(f"driven by {driver[0]}/{driver[1]} of {entry['cell']}, not a buffer or inverter")
        if kind[0] == "inverter":
            inversions += 1
        net = design.pins[(driver[0], kind[1])]["net"]


def check_sdc(path):
    with open(path) as handle:
        text = handle.read()
    lines = [line.split("#")[0].strip() for line in text.splitlines()]
    case = any(re.fullmatch(r"set_case_analysis\s+0\s+\[get_ports\s+scan_en\]", line) for line in lines)
    to = r"(\s+-to\s+\[get_clocks\s+core_clk\])?"
    setup = any(re.fullmatch(r"set_multicycle_path\s+-setup\s+\d+\s+-from\s+\[get_ports\s+scan_in\*\]" + to, line)
                for line in lines)
    hold = any(re.fullmatch(r"set_multicycle_path\s+-hold\s+\d+\s+-from\s+\[get_ports\s+scan_in\*\]" + to, line)
               for line in lines)
    exception = setup and hold
    return case, exception


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--sdc", required=True, help="the top's functional constraints")
    parser.add_argument("--liberty", default=DEFAULT_LIBERTY, help="glob of the Liberty files")
    options = parser.parse_args()

    libraries = sorted(glob.glob(options.liberty))
    for path in (options.top_netlist, options.part_netlist, options.sdc):
        if not os.path.isfile(path):
            fail(f"inputs: {path} is missing")
            return 1
    if not libraries:
        fail(f"inputs: no Liberty file matches {options.liberty}")
        return 1
    cells = read_liberty(libraries)
    print(f"Read {len(cells)} cells from {len(libraries)} Liberty files")
    try:
        design = Design(read_netlist(options.top_netlist), read_netlist(options.part_netlist), cells)
    except ValueError as error:
        fail(f"inputs: {error}")
        return 1
    print(f"Linked {len(design.pins)} pins on {len(design.net_pins)} nets")

    failures = 0
    case, exception = check_sdc(options.sdc)
    if not case:
        fail("constraints: scan_en is not held at 0 by case analysis")
        failures += 1
    if not exception:
        fail("constraints: no setup and hold multicycle pair from scan_in*")
        failures += 1

    ports = sorted((bit for bit, d in design.top_ports.items() if d == "input" and bit.startswith("scan_in")),
                   key=lambda bit: int(re.search(r"(\d+)\]?$", bit).group(1)) if "[" in bit else -1)
    if "scan_en" not in design.top_ports:
        fail("inputs: the top has no scan_en port")
        return 1
    if not ports:
        fail("inputs: the top has no scan_in port")
        return 1
    total_flops = 0
    for port in ports:
        flops, problems = forward(design, port)
        for problem in problems:
            fail(f"{port} reaches {problem}")
        if not flops:
            fail(f"{port} reaches no scan flop")
        bad_se = 0
        for flop in sorted(flops):
            try:
                source, inversions = backward(design, flop, "SE")
            except ValueError as error:
                fail(f"{port}: {flop}/SE: {error}")
                bad_se += 1
                continue
            if source != "scan_en":
                fail(f"{port}: {flop}/SE follows port {source}, not scan_en")
                bad_se += 1
            elif inversions % 2:
                fail(f"{port}: {flop}/SE follows scan_en through {inversions} inversions, so it is 1 when scan_en is 0")
                bad_se += 1
        total_flops += len(flops)
        if problems or not flops or bad_se:
            failures += 1
        else:
            names = ", ".join(sorted(flops))
            print(f"PASS {port}: reaches only SI of {len(flops)} scan flop(s) ({names}), SE following scan_en")
    if failures:
        print(f"FAIL scan_in setup exception: {failures} problems")
        return 1
    print(f"PASS scan_in setup exception: {len(ports)} scan inputs reach only the SI pins of "
          f"{total_flops} scan flops, whose SE pins follow scan_en without inversion; scan_en is held at 0 "
          f"and the exception stands in {options.sdc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
