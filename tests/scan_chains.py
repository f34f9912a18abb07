#!/usr/bin/env python3
"""Scan chains of a stitched netlist, and the kit's cell models to simulate it."""

import argparse
import pathlib
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL|^DHL")
BUFFER = re.compile(r"^BUF|^HB")
INVERTER = re.compile(r"^INV")
KIT_SUFFIX = "_ASAP7_75t_"

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")", re.M)
STATEMENT = re.compile(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*((?:[^()]|\([^()]*\))*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+)$", re.S)


class ChainError(Exception):
    pass


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def split_bits(text, widths):
    """Expand a connection (net, bus, bit, slice or concatenation) into bit
    names, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top_commas(text[1:text.rindex("}")]):
            bits.extend(split_bits(part, widths))
        return bits
    if re.match(r"^\d*'[bB][01xXzZ]+$", text):
        digits = text.split("'")[1][1:]
        return ["1'b" + digit for digit in digits]
    match = (re.match(r"^\\(\S+)\s+\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", text)
             or re.match(r"^([A-Za-z_][\w$]*)\s*\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]$", text))
    if match:
        name, high = match.group(1), int(match.group(2))
        low = high if match.group(3) is None else int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = clean(text)
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top_commas(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def statements(body):
    """Split a module body at semicolons outside escaped names."""
    current = []
    escaped = False
    for char in body:
        if char == "\\" and not escaped:
            escaped = True
        elif escaped and char.isspace():
            escaped = False
        if char == ";" and not escaped:
            yield "".join(current)
            current = []
        else:
            current.append(char)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.loads = {}

    def connect(self, instance, pin, bits):
        for offset, bit in enumerate(bits):
            self.loads.setdefault(bit, []).append((instance, pin, offset, len(bits)))


def parse_netlist(path, modules):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    starts = [match.start() for match in MODULE.finditer(text)]
    for start in starts:
        end = text.index("endmodule", start)
        chunk = text[start:end]
        header_end = chunk.index(";")
        name = clean(MODULE.match(chunk).group(1))
        module = Module(name)
        pending = []
        for statement in statements(chunk[header_end + 1:]):
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                for net in split_top_commas(names):
                    net = clean(net)
                    if high is not None:
                        module.widths[net] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[net] = kind
                continue
            assign = ASSIGN.match(statement)
            if assign:
                pending.append(("assign", assign.group(1), assign.group(2)))
                continue
            cell = STATEMENT.match(statement)
            if cell:
                pending.append(("cell", clean(cell.group(1)), clean(cell.group(2)), cell.group(3)))
        for item in pending:
            if item[0] == "assign":
                left = split_bits(item[1], module.widths)
                right = split_bits(item[2], module.widths)
                for target, source in zip(left, right):
                    instance = f"assign {target}"
                    module.cells[instance] = ("assign", {"A": [source], "Y": [target]})
                    module.connect(instance, "A", [source])
                continue
            _, master, instance, pins_text = item
            pins = {}
            for pin, connection in PIN.findall(pins_text):
                pins[clean(pin)] = split_bits(connection, module.widths)
            module.cells[instance] = (master, pins)
        modules[name] = module
    return modules


def cell_outputs(master):
    if FLOP.match(master):
        return "SI", "QN"
    if LATCH.match(master):
        return "D", "Q"
    if BUFFER.match(master) or INVERTER.match(master) or master == "assign":
        return "A", "Y"
    return None, None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}
        for module in modules.values():
            for instance, (master, pins) in module.cells.items():
                if master == "assign":
                    continue
                for pin, bits in pins.items():
                    if master in modules and modules[master].ports.get(pin) == "output":
                        continue
                    module.connect(instance, pin, bits)

    def next_step(self, module, net, chain):
        """From a net on the chain, walk through buffers and inverters to the
        next chain element; returns (kind, instance, inversions)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            bit, inversions = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit == f"scan_out[{chain}]" and module.ports.get("scan_out") == "output":
                found.append(("port", None, inversions))
            for instance, pin, offset, width in module.loads.get(bit, []):
                master, pins = module.cells[instance]
                if master in self.modules:
                    if pin == "scan_in" and width - 1 - offset == chain:
                        found.append(("block", instance, inversions))
                    continue
                source, output = cell_outputs(master)
                if source != pin:
                    continue
                if FLOP.match(master) or LATCH.match(master):
                    found.append(("latch" if LATCH.match(master) else "flop", instance, inversions))
                else:
                    inverted = 1 if INVERTER.match(master) else 0
                    for next_bit in pins.get(output, []):
                        stack.append((next_bit, inversions + inverted))
        if len(found) != 1:
            where = ", ".join(instance or "scan_out" for _, instance, _ in found) or "nothing"
            raise ChainError(f"{module.name} chain {chain}: net {net} leads to {where}")
        return found[0]

    def trace(self, name, chain):
        key = (name, chain)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[name]
        if module.ports.get("scan_in") != "input" or module.ports.get("scan_out") != "output":
            raise ChainError(f"{name} has no scan_in and scan_out ports")
        flops = latches = inversions = 0
        elements = []
        net = f"scan_in[{chain}]"
        while True:
            kind, instance, hop_inversions = self.next_step(module, net, chain)
            inversions += hop_inversions
            if kind == "port":
                break
            master, pins = module.cells[instance]
            if kind == "block":
                inner = self.trace(master, chain)
                flops += inner["flops"]
                latches += inner["latches"]
                inversions += inner["inversions"]
                elements.append(f"{instance} ({inner['flops']} flops)")
                bits = pins["scan_out"]
                net = bits[len(bits) - 1 - chain]
            else:
                if kind == "flop":
                    flops += 1
                    inversions += 1
                    net = pins["QN"][0]
                else:
                    latches += 1
                    net = pins["Q"][0]
                elements.append(instance)
            if len(elements) > 1000000:
                raise ChainError(f"{name} chain {chain} loops")
        result = {"flops": flops, "latches": latches, "inversions": inversions, "elements": elements}
        self.cache[key] = result
        return result


def trace_command(arguments):
    modules = {}
    for path in arguments.netlist:
        if not pathlib.Path(path).is_file():
            print(f"scan: no netlist {path}")
            return 1
        parse_netlist(path, modules)
    if arguments.top not in modules:
        print(f"scan: no module {arguments.top} in {' '.join(arguments.netlist)}")
        return 1
    tracer = Tracer(modules)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rows = []
    failed = False
    for chain in range(arguments.chains):
        try:
            result = tracer.trace(arguments.top, chain)
        except ChainError as error:
            print(f"scan: {error}")
            failed = True
            continue
        if result["flops"] == 0:
            print(f"scan: {arguments.top} chain {chain} holds no flop")
            failed = True
        rows.append((chain, result))
    if failed:
        return 1

    with open(out / "chains.hex", "w") as hex_file:
        for chain, result in rows:
            hex_file.write(f"{(result['inversions'] % 2) << 31 | result['flops']:08x}\n")
    with open(out / "chains.txt", "w") as report:
        report.write("chain flops latches inversions output\n")
        for chain, result in rows:
            polarity = "inverted" if result["inversions"] % 2 else "true"
            report.write(f"{chain} {result['flops']} {result['latches']} {result['inversions']} {polarity}\n")
        for chain, result in rows:
            report.write(f"\nchain {chain}\n")
            for element in result["elements"]:
                report.write(f"  {element}\n")
    lengths = [result["flops"] for _, result in rows]
    print(f"scan: {arguments.top}, {len(rows)} chains of {min(lengths)} to {max(lengths)} flops")
    return 0


def cells_command(arguments):
    kit = pathlib.Path(arguments.kit)
    files = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        print(f"scan: no cell models in {kit}")
        return 1
    primitives, modules = {}, []
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules.append(match.group(0))
    # the kit has models of the RVT cells alone, and the other flavours
    # share their function
    with open(arguments.out, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            out.write(text + "\n")
        for text in modules:
            out.write("`celldefine\n" + text + "\n`endcelldefine\n")
            for flavour in ("L", "SL"):
                renamed = re.sub(r"^module\s+(\w+)" + KIT_SUFFIX + "R\\b",
                                 lambda match: f"module {match.group(1)}{KIT_SUFFIX}{flavour}", text, flags=re.M)
                out.write("`celldefine\n" + renamed + "\n`endcelldefine\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", action="append", required=True)
    trace.add_argument("--chains", type=int, default=CHAINS)
    trace.add_argument("--out", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("--kit", required=True)
    cells.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace_command(arguments)
    return cells_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
