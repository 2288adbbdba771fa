#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

GENERATOR = "scripts/sim/scan_chains.py"
CHAIN_COUNT = 8
MARGIN = 64
PARTITIONS = ["u_core0", "u_core1", "u_core2", "u_core3"]


class ChainError(Exception):
    pass


def fail(text):
    print(f"scan_shift: FAIL, {text}")
    sys.exit(1)


# NETLIST READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # (name, direction, width)
        self.widths = {}          # bus name -> (msb, lsb)
        self.instances = []       # (cell, name, {pin: [bits]})
        self.nets = set()         # declared wires and ports
        self.assigns = []         # (lhs bits, rhs bits)


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def split_top_level(text, separator=","):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def constant_bits(text):
    match = re.fullmatch(r"(\d+)'([bdh])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise ChainError(f"unreadable constant {text}")
    width, base, digits = int(match.group(1)), match.group(2), match.group(3).replace("_", "")
    if base == "b":
        bits = digits
    elif re.fullmatch(r"[0-9a-fA-F]+", digits):
        bits = format(int(digits, 16 if base == "h" else 10), "b")
    else:
        raise ChainError(f"unreadable constant {text}")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in bits]


def expand(expression, module):
    """Bits of an expression, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise ChainError(f"unreadable concatenation {expression[:60]}")
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits += expand(part, module)
        return bits
    if re.match(r"\d+'", expression):
        return constant_bits(expression)
    if expression.startswith("\\"):
        return [clean(expression.split()[0])]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", expression)
    if not match:
        raise ChainError(f"unreadable net expression {expression[:60]}")
    name, high, low = match.groups()
    if high is not None and low is None:
        return [f"{name}[{high}]"]
    if high is None:
        if name not in module.widths:
            return [name]
        high, low = module.widths[name]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def read_text(path):
    if not os.path.isfile(path):
        raise ChainError(f"missing netlist {path}")
    with open(path) as handle:
        return handle.read()


def read_netlist(text, path):
    modules = {}
    text = strip_comments(text)
    found = 0
    for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, flags=re.S):
        module = Module(clean(match.group(1)))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in split_top_level(names):
                    name = clean(name.split()[0])
                    module.nets.add(name)
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        width = abs(int(high) - int(low)) + 1 if high is not None else 1
                        module.ports.append((name, kind, width))
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
            if assign:
                module.assigns.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)$", statement, flags=re.S)
            if not instance:
                raise ChainError(f"unparsed statement in {path}: {statement[:80]}")
            cell, name, body = clean(instance.group(1)), clean(instance.group(2)), instance.group(3)
            pins = {}
            for connection in split_top_level(body):
                pin = re.fullmatch(r"\.\s*(" + IDENTIFIER + r")\s*\((.*)\)", connection, flags=re.S)
                if not pin:
                    raise ChainError(f"positional or unreadable connection on {name}: {connection[:60]}")
                pins[clean(pin.group(1))] = pin.group(2)
            module.instances.append((cell, name, pins))
        # Assigns and pin buses are expanded once every width of the module is known
        module.assigns = [(expand(lhs, module), expand(rhs, module)) for lhs, rhs in module.assigns]
        module.instances = [(cell, name, {pin: expand(value, module) for pin, value in pins.items()})
                            for cell, name, pins in module.instances]
        modules[module.name] = module
        found += 1
    if found == 0:
        raise ChainError(f"no module in {path}")
    return modules


# The flow gives some buffers the name of the net that they drive, which Verilog forbids in one scope.
# The simulation copy renames those instances, which changes no connection.
INSTANCE_LINE = re.compile(r"^(\s*[\w$]+\s+)([A-Za-z_][\w$]*|\\\S+)(\s*\()", flags=re.M)


def rename_clashes(text, modules):
    clashes = set()
    for module in modules.values():
        clashes |= {name for cell, name, pins in module.instances if name in module.nets}
    renamed = []

    def rename(match):
        if clean(match.group(2)) not in clashes:
            return match.group(0)
        renamed.append(match.group(2))
        return match.group(1) + match.group(2) + "_cell" + match.group(3)

    text = INSTANCE_LINE.sub(rename, text)
    if len(renamed) != len(clashes):
        raise ChainError(f"{len(clashes)} instances clash with net names, {len(renamed)} renamed")
    return text, sorted(clashes)


def read_directions(path):
    """Output pins of every cell and macro model, from its Verilog port declarations."""
    outputs = {}
    with open(path) as handle:
        text = strip_comments(handle.read())
    for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, flags=re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\b\s*(?:reg\b)?\s*(?:\[[^\]]*\])?\s*([^;]+);", match.group(2)):
            names |= {name.strip() for name in declaration.group(1).split(",")}
        outputs[match.group(1)] = names
    return outputs


# STRUCTURAL TRACE
def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)


class Level:
    """Drivers of every net of one module, and a walk from each scan output back to its scan input."""

    def __init__(self, module, outputs, blocks, gated):
        self.module = module
        self.blocks = blocks
        self.gated = gated
        self.alias = {}
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise ChainError(f"assign of {len(rhs)} bits to {len(lhs)} in {module.name}")
            self.alias.update(zip(lhs, rhs))
        self.driver = {}
        self.instance = {}
        for cell, name, pins in module.instances:
            self.instance[name] = (cell, pins)
            if cell in blocks:
                block_outputs = {port for port, direction, width in blocks[cell].module.ports if direction == "output"}
                widths = blocks[cell].module.widths
            elif cell in outputs:
                block_outputs = outputs[cell]
                widths = {}
            else:
                raise ChainError(f"no model for cell {cell} of {name}")
            for pin, bits in pins.items():
                if pin not in block_outputs:
                    continue
                high, low = widths.get(pin, (len(bits) - 1, 0))
                indices = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                for index, net in zip(indices, bits):
                    key = f"{pin}[{index}]" if pin in widths else pin
                    if net in self.driver:
                        raise ChainError(f"net {net} has two drivers")
                    self.driver[net] = (name, key)
        # A net that is both assigned and driven by a cell is shorted in the written netlist
        for net in self.alias:
            if net in self.driver:
                name, pin = self.driver[net]
                raise ChainError(f"net {net} has two drivers, {name} pin {pin} and an assign from {self.alias[net]}")
        self.scan_muxes = set()
        self.inputs = {}
        for port, direction, width in module.ports:
            if direction == "input":
                for bit in expand(port, module):
                    self.inputs[bit] = port

    def pin(self, name, pin):
        cell, pins = self.instance[name]
        bits = pins.get(pin)
        if not bits or len(bits) != 1:
            raise ChainError(f"{name} ({cell}) has no single net on {pin}")
        return bits[0]

    def block_pin(self, name, port, index):
        cell, pins = self.instance[name]
        bits = pins.get(port)
        high, low = self.blocks[cell].module.widths[port]
        if not bits or len(bits) != abs(high - low) + 1:
            raise ChainError(f"{name} has {port} unconnected")
        return bits[high - index] if high >= low else bits[index - high]

    def enable_source(self, net):
        """The input port behind a net through buffers, or a description of its driver."""
        net = self.resolve(net)
        while net in self.driver:
            name, pin = self.driver[net]
            cell = self.instance[name][0]
            if not re.match(r"(BUF|HB)", base_cell(cell)):
                return f"{name} ({cell}) pin {pin}"
            net = self.resolve(self.pin(name, "A"))
        return self.inputs.get(net, f"undriven net {net}")

    def resolve(self, net):
        seen = set()
        while net in self.alias:
            if net in seen:
                raise ChainError(f"assign loop at {net}")
            seen.add(net)
            net = self.alias[net]
        return net

    def trace(self, chain):
        """Elements of one chain from scan_in to scan_out, with its inversions and lockup latches."""
        elements, own, inversions, latches, blocks, gate = [], [], 0, [], [], None
        net = self.resolve(f"scan_out[{chain}]")
        visited = set()
        while True:
            if net in self.inputs:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if not match:
                    raise ChainError(f"chain {chain} reaches input port {net}")
                start = int(match.group(1))
                break
            if net.startswith("1'b"):
                raise ChainError(f"chain {chain} is tied to {net} (after {len(elements)} elements from scan_out)")
            if net not in self.driver:
                raise ChainError(f"chain {chain} is broken: net {net} has no driver "
                                 f"(after {len(elements)} elements from scan_out)")
            name, pin = self.driver[net]
            if name in visited:
                raise ChainError(f"chain {chain} loops at {name}")
            visited.add(name)
            cell, pins = self.instance[name]
            kind = base_cell(cell)
            if cell in self.blocks:
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not match:
                    raise ChainError(f"chain {chain} runs into {name} through {pin}")
                inner = self.blocks[cell].chains[int(match.group(1))]
                elements = [f"{name}/{element}" for element in inner["elements"]] + elements
                inversions += inner["inversions"]
                latches = [f"{name}/{latch}" for latch in inner["latches"]] + latches
                blocks.insert(0, {"instance": name, "chain": int(match.group(1)), "length": len(inner["elements"])})
                net = self.block_pin(name, "scan_in", inner["start"])
                visited.discard(name)
            elif re.match(r"SDF[HL]x", kind) and pin == "QN":
                elements.insert(0, name)
                own.insert(0, name)
                inversions += 1
                net = self.pin(name, "SI")
            elif kind.startswith("DFFASRHQN") and pin == "QN":
                # The scan path of an asynchronous flop enters D through an AO22, scan data on A2
                elements.insert(0, name)
                own.insert(0, name)
                inversions += 1
                mux = self.resolve(self.pin(name, "D"))
                while mux in self.driver and re.match(r"(BUF|HB)", base_cell(self.instance[self.driver[mux][0]][0])):
                    mux = self.resolve(self.pin(self.driver[mux][0], "A"))
                if mux not in self.driver or not base_cell(self.instance[self.driver[mux][0]][0]).startswith("AO22"):
                    raise ChainError(f"chain {chain}: {name} has no scan mux in front of D")
                self.scan_muxes.add(self.driver[mux][0])
                net = self.pin(self.driver[mux][0], "A2")
            elif re.match(r"D[HL]Lx", kind) and pin == "Q":
                latches.insert(0, name)
                net = self.pin(name, "D")
            elif re.match(r"AND2x", kind) and pin == "Y":
                # The top holds each scan_out low outside shift with an AND of the chain and scan_en. Repair may
                # swap the two inputs.
                if not self.gated:
                    raise ChainError(f"chain {chain} runs through {name} ({cell}), but only the top gates scan_out")
                if elements or latches or gate:
                    raise ChainError(f"chain {chain} meets {name} ({cell}) inside the chain, not in front of "
                                     f"scan_out[{chain}]")
                sources = {input_pin: self.enable_source(self.pin(name, input_pin)) for input_pin in ("A", "B")}
                enables = [input_pin for input_pin, source in sources.items() if source == "scan_en"]
                if len(enables) != 1:
                    found = ", ".join(f"{input_pin} from {source}" for input_pin, source in sources.items())
                    raise ChainError(f"chain {chain}: gate {name} takes scan_en on {len(enables)} inputs ({found}), "
                                     f"not on one")
                gate = name
                net = self.pin(name, "B" if enables == ["A"] else "A")
            elif re.match(r"(BUF|HB)", kind):
                net = self.pin(name, "A")
            elif re.match(r"(INV|CKINV)", kind):
                inversions += 1
                net = self.pin(name, "A")
            else:
                raise ChainError(f"chain {chain} runs through {name} ({cell}) pin {pin}, which is no scan element")
            net = self.resolve(net)
        if self.gated and gate is None:
            raise ChainError(f"chain {chain} reaches scan_out[{chain}] without an AND2 gate on scan_en")
        return {"chain": chain, "start": start, "elements": elements, "own": own, "inversions": inversions,
                "latches": latches, "blocks": blocks, "gate": gate}


def trace_level(modules, top, outputs, blocks, gated=False):
    """Every chain of a level; a chain that cannot be traced keeps its error and no elements."""
    if top not in modules:
        raise ChainError(f"no module {top} in the netlists")
    level = Level(modules[top], outputs, blocks, gated)
    level.chains = []
    for chain in range(CHAIN_COUNT):
        try:
            level.chains.append(level.trace(chain))
        except ChainError as error:
            level.chains.append({"chain": chain, "start": None, "elements": [], "own": [], "inversions": 0,
                                 "latches": [], "blocks": [], "gate": None, "error": str(error)})
    return level


# SHIFT CONE
# With scan_en high a scan flop takes SI whatever D holds, and a clock gate passes the clock whatever ENA holds,
# so shift depends only on the cells behind scan_out through SI, SE, CLK, the asynchronous pins and the scan muxes'
# shift inputs. The simulation keeps those cells. Scan_en itself is in the cone, so an unknown enable still shows.
CONE_PINS = [
    (r"SDF[HL]x", {"CLK", "SE", "SI"}),
    (r"ICG", {"CLK", "SE"}),
]


def shift_cone(level, chains, block_inputs):
    keep = set()
    inputs = set()
    pending = [f"scan_out[{chain}]" for chain in chains]
    seen = set()
    while pending:
        net = level.resolve(pending.pop())
        if net in seen:
            continue
        seen.add(net)
        if net in level.inputs:
            inputs.add(net)
            continue
        if net not in level.driver:
            continue
        name = level.driver[net][0]
        if name in keep:
            continue
        keep.add(name)
        cell, pins = level.instance[name]
        kind = base_cell(cell)
        if cell in level.blocks:
            # Only the bits of the partition's pins that its own cone reaches
            widths = level.blocks[cell].module.widths
            for pin, bits in pins.items():
                high, low = widths.get(pin, (0, 0))
                step = -1 if high >= low else 1
                names = [f"{pin}[{index}]" for index in range(high, low + step, step)] if pin in widths else [pin]
                pending += [net for net, bit in zip(bits, names) if bit in block_inputs]
            continue
        elif name in level.scan_muxes:
            wanted = {"A1", "A2", "B1"}
        else:
            wanted = None
            for pattern, cell_pins in CONE_PINS:
                if re.match(pattern, kind):
                    wanted = cell_pins
        for pin, bits in pins.items():
            if wanted is None or pin in wanted:
                pending += bits
    return keep, inputs


# FLOW REPORT
def read_chain_report(path):
    if not os.path.isfile(path):
        raise ChainError(f"missing chain report {path}")
    lengths = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+)$", line.strip())
            if match:
                chain = int(match.group(1))
                continue
            match = re.match(r"length\s+(\d+)$", line.strip())
            if match and chain is not None:
                lengths[chain] = int(match.group(1))
    if sorted(lengths) != list(range(CHAIN_COUNT)):
        raise ChainError(f"{path} does not give the length of all {CHAIN_COUNT} chains")
    return lengths


# TESTBENCH
# Every input that is not a clock, reset, scan or test pin is held at 0, as a tester would. The TAP reset is held
# active, since test_mode alone must keep the TAP shifting.
def write_bench(level, out, period_ns):
    module = level.module
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "rst_n": "1'b1", "trst_n": "1'b0", "tms": "1'b1"}
    lines = ["`timescale 1ns / 1ps", "", f"// Generated by {GENERATOR} for {module.name}.", "module scan_shift_tb;", ""]
    lines += [f"  localparam real PERIOD_NS = {period_ns};", "  localparam int CYCLES = `SHIFT_CYCLES;", ""]
    lines += ["  logic clk = 1'b0;", "  logic [7:0] pattern [CYCLES];", "  integer strobes;", ""]
    connections = []
    for name, direction, width in module.ports:
        vector = f"[{module.widths[name][0]}:{module.widths[name][1]}] " if name in module.widths else ""
        if direction == "input" and name in ("clk", "tck"):
            connections.append(f".{name}(clk)")
            continue
        if direction == "input":
            value = held.get(name, "'0")
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += ["", f"  {module.name} dut (", "    " + ",\n    ".join(connections), "  );", ""]
    lines += [
        "  // SHIFT",
        "  // scan_in is applied and scan_out strobed a quarter period before each rising edge of clk (and tck).",
        "  initial begin",
        "    $readmemb(`PATTERN_FILE, pattern);",
        "    strobes = $fopen(`STROBE_FILE, \"w\");",
        "    if (strobes == 0) begin",
        "      $display(\"scan_shift: FAIL, cannot write the strobe file\");",
        "      $finish;",
        "    end",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      #(PERIOD_NS / 4.0);",
        "      $fwrite(strobes, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        "      #(PERIOD_NS / 4.0);",
        "      clk = 1'b1;",
        "      #(PERIOD_NS / 2.0);",
        "      clk = 1'b0;",
        "    end",
        "",
        "    // One more strobe with scan_en low and the clock stopped",
        "    scan_en = 1'b0;",
        "    #(PERIOD_NS / 4.0);",
        "    $fwrite(strobes, \"%b\\n\", scan_out);",
        "    $fclose(strobes);",
        "    $display(\"scan_shift: %0d shift cycles simulated\", CYCLES);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(os.path.join(out, "scan_shift_tb.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_pattern(out, cycles, seed):
    """One pseudo-random stream per chain, so that every offset of a chain's output is told apart."""
    generator = random.Random(seed)
    streams = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(CHAIN_COUNT)]
    with open(os.path.join(out, "pattern.txt"), "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
    return streams


# FAULT INJECTION
# Two scan inputs of one chain trade nets, which cuts the elements between them out of the chain into a loop.
def inject(text, level, chain=3, first=100, second=110):
    own = level.chains[chain]["own"]
    if len(own) <= second:
        raise ChainError(f"chain {chain} is too short to inject a fault")
    names = (own[first], own[second])
    statements = {}
    for match in INSTANCE_LINE.finditer(text):
        if clean(match.group(2)) in names:
            end = text.index(");", match.end())
            statements[clean(match.group(2))] = (match.start(), end)
    if len(statements) != 2:
        raise ChainError(f"instances {names[0]} and {names[1]} not found in the netlist")
    nets = {}
    for name, (begin, end) in statements.items():
        found = re.search(r"\.SI\((.*?)\)", text[begin:end])
        if not found:
            raise ChainError(f"{name} has no SI connection")
        nets[name] = found.group(1)
    for name, other in sorted(zip(names, reversed(names)), key=lambda pair: statements[pair[0]][0], reverse=True):
        begin, end = statements[name]
        statement = re.sub(r"\.SI\((.*?)\)", lambda found: f".SI({nets[other]})", text[begin:end], count=1)
        text = text[:begin] + statement + text[end:]
    return text, names


# SIMULATION COPIES
def reduce_text(text, module_name, keep):
    """The module with only the instances in keep."""
    pieces = re.split(r"(\bmodule\s+\S+.*?\bendmodule\b)", text, flags=re.S)
    output = []
    dropped = 0
    for piece in pieces:
        header = re.match(r"module\s+(\S+)", piece)
        if not header or clean(header.group(1)) != module_name:
            output.append(piece)
            continue
        kept = []
        for statement in piece.split(";"):
            instance = re.match(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", statement)
            if instance and instance.group(1) != "module" and clean(instance.group(2)) not in keep:
                dropped += 1
                continue
            kept.append(statement)
        output.append(";".join(kept))
    return "".join(output), dropped


def write_copy(text, clashes, keep, top, path, source):
    note = f", {len(clashes)} instances renamed with _cell" if clashes else ""
    if keep is not None:
        keep = {f"{name}_cell" if name in clashes else name for name in keep}
        text, dropped = reduce_text(text, top, keep)
        note += f", {len(keep)} instances of the shift cone kept and {dropped} left out"
    with open(path, "w") as handle:
        handle.write(f"// Simulation copy of {source} written by {GENERATOR}{note}.\n")
        handle.write(text)
    return note


# VERDICT
def measure(stream, strobes, chain, limit):
    """Shift cycles and polarity with which scan_out repeats scan_in, or None."""
    observed = [line[CHAIN_COUNT - 1 - chain] for line in strobes]
    for delay in range(1, limit + 1):
        window = range(delay, len(observed))
        if len(window) < MARGIN // 2:
            break
        first = observed[delay]
        if first not in "01":
            continue
        polarity = int(first) ^ stream[0]
        if all(observed[cycle] == str(stream[cycle - delay] ^ polarity) for cycle in window):
            return delay, polarity
    return None


def prepare(args):
    outputs = {}
    for path in args.models:
        outputs.update(read_directions(path))
    block = None
    if args.block_netlist:
        block_text = read_text(args.block_netlist)
        block_modules = read_netlist(block_text, args.block_netlist)
        block = trace_level(block_modules, args.block, outputs, {})
        for chain in block.chains:
            if "error" in chain:
                raise ChainError(f"partition {chain['error']}")
    text = read_text(args.netlist)
    modules = read_netlist(text, args.netlist)
    blocks = {args.block: block} if block else {}
    gated = block is not None
    level = trace_level(modules, args.top, outputs, blocks, gated)
    if args.inject:
        text, swapped = inject(text, level)
        print(f"scan_shift: injected fault, scan inputs of {swapped[0]} and {swapped[1]} swapped")
        modules = read_netlist(text, args.netlist)
        level = trace_level(modules, args.top, outputs, blocks, gated)
    report = read_chain_report(args.chains)
    block_report = read_chain_report(args.block_chains) if args.block_chains else None

    # Expected figures
    problems = []
    chains = []
    for chain in level.chains:
        index = chain["chain"]
        expected = report[index]
        if block_report is not None:
            expected += len(PARTITIONS) * block_report[index]
        length = len(chain["elements"])
        block_lengths = [entry["length"] for entry in chain["blocks"]]
        if "error" in chain:
            problems.append(chain["error"])
        else:
            if chain["start"] != index:
                problems.append(f"chain {index} starts at scan_in[{chain['start']}]")
            passed = [f"{entry['instance']} chain {entry['chain']}" for entry in chain["blocks"]]
            if block is not None and passed != [f"{name} chain {index}" for name in PARTITIONS]:
                problems.append(f"chain {index} passes {', '.join(passed) or 'no partition'}")
            if length != expected:
                problems.append(f"chain {index} has {length} elements in the netlist, the flow reported {expected}")
        chains.append({"chain": index, "length": length, "expected": expected, "inversions": chain["inversions"],
                       "latches": len(chain["latches"]), "blocks": block_lengths,
                       "top_segment": length - sum(block_lengths), "gate": chain["gate"],
                       "traced": "error" not in chain})

    # Copies, one per group of chains, each with its own shift cone
    text, clashes = rename_clashes(text, modules)
    if clashes:
        print(f"scan_shift: note, {len(clashes)} instances share a net's name in {args.netlist} "
              f"(such as {clashes[0]}), renamed in the copy")
    if block is not None:
        block_text, block_clashes = rename_clashes(block_text, block_modules)
    groups = [list(range(CHAIN_COUNT))] if args.groups == 1 else \
        [list(range(CHAIN_COUNT))[group::args.groups] for group in range(args.groups)]
    for number, group in enumerate(groups):
        block_keep, block_inputs = (None, None)
        if block is not None:
            block_keep, block_inputs = shift_cone(block, group, None)
        keep, inputs = shift_cone(level, group, block_inputs)
        if args.full:
            keep = block_keep = None
        note = write_copy(text, clashes, keep, args.top, os.path.join(args.out, f"netlist_{number}.v"), args.netlist)
        print(f"scan_shift: group {number} (chains {','.join(map(str, group))}){note}")
        if block is not None:
            note = write_copy(block_text, block_clashes, block_keep, args.block, os.path.join(args.out, f"block_{number}.v"),
                              args.block_netlist)
            print(f"scan_shift: group {number} partition{note}")

    cycles = max(chain["length"] for chain in chains) + MARGIN
    streams = write_pattern(args.out, cycles, args.seed)
    write_bench(level, args.out, args.period_ns)
    with open(os.path.join(args.out, "trace.json"), "w") as handle:
        json.dump({"top": args.top, "cycles": cycles, "gated": gated, "chains": chains, "streams": streams,
                   "groups": groups, "problems": problems}, handle)
    print(cycles)


def judge(args):
    path = os.path.join(args.out, "trace.json")
    if not os.path.isfile(path):
        fail(f"no trace {path}")
    with open(path) as handle:
        trace = json.load(handle)
    strobes = {}
    for number, group in enumerate(trace["groups"]):
        path = os.path.join(args.out, f"strobes_{number}.txt")
        if not os.path.isfile(path):
            fail(f"no strobe file {path}")
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) != trace["cycles"] + 1 or any(len(line) != CHAIN_COUNT for line in lines):
            fail(f"{path} has {len(lines)} lines, {trace['cycles'] + 1} expected")
        for chain in group:
            strobes[chain] = lines

    problems = list(trace["problems"])
    print(f"scan_shift: {trace['top']}, {trace['cycles']} shift cycles")
    print("chain  flow  netlist   top  partitions               inversions  latches  simulated  polarity  "
          "scan_en low")
    for chain in trace["chains"]:
        index = chain["chain"]
        shifted, idle = strobes[index][:-1], strobes[index][-1][CHAIN_COUNT - 1 - index]
        found = measure(trace["streams"][index], shifted, index, trace["cycles"] - MARGIN // 2)
        parity = chain["inversions"] % 2
        if found is None:
            simulated, polarity = "none", "-"
            problems.append(f"chain {index}: scan_out never repeats scan_in (broken or unknown)")
        else:
            delay, inverted = found
            simulated, polarity = str(delay), "inverted" if inverted else "true"
            # A chain that the netlist trace lost has no figures to compare with
            if chain["traced"] and delay != chain["expected"]:
                problems.append(f"chain {index}: scan_out follows scan_in after {delay} cycles, "
                                f"{chain['expected']} expected")
            if chain["traced"] and inverted != parity:
                problems.append(f"chain {index}: polarity {polarity}, but the netlist has "
                                f"{chain['inversions']} inversions")
        if trace["gated"] and idle != "0":
            problems.append(f"chain {index}: scan_out is {idle}, not 0, with scan_en low")
        blocks = "+".join(str(length) for length in chain["blocks"]) or "-"
        print(f"{index:5d}  {chain['expected']:4d}  {chain['length']:7d}  {chain['top_segment']:4d}  {blocks:23s}  "
              f"{chain['inversions']:10d}  {chain['latches']:7d}  {simulated:>9s}  {polarity:8s}  {idle}")
    for problem in problems:
        print(f"scan_shift: {problem}")
    if problems:
        print(f"scan_shift: FAIL, {len(problems)} problems")
        sys.exit(1)
    gated = ", and every scan_out holds low with scan_en low" if trace["gated"] else ""
    print(f"scan_shift: PASS, every chain shifts with the length and polarity of its netlist{gated}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    options = sub.add_parser("prepare")
    options.add_argument("--netlist", required=True)
    options.add_argument("--top", required=True)
    options.add_argument("--block-netlist", help="netlist of the partition placed in the top")
    options.add_argument("--block", default="ldpc_core")
    options.add_argument("--models", nargs="+", required=True)
    options.add_argument("--chains", required=True, help="flow chain report of the level")
    options.add_argument("--block-chains", help="flow chain report of the partition")
    options.add_argument("--out", required=True)
    options.add_argument("--groups", type=int, default=1, help="simulations run side by side")
    options.add_argument("--period-ns", type=float, default=10.0)
    options.add_argument("--seed", type=int, default=1)
    options.add_argument("--full", action="store_true", help="simulate every instance, not only the shift cone")
    options.add_argument("--inject", action="store_true", help="swap two scan inputs of chain 3 in the copy")
    options = sub.add_parser("judge")
    options.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.step == "prepare":
        try:
            prepare(args)
        except ChainError as error:
            fail(str(error))
    else:
        judge(args)


if __name__ == "__main__":
    main()
