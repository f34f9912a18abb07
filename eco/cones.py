#!/usr/bin/env python3
"""Cut the fan-in cones of an ECO's changed endpoints out of a synthesized
netlist and write them as Tcl data for the layout ECO script."""

import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "fakeram", "tau_tile")
CLOCK_PINS = {"CLK", "clk"}
SCAN_MASTER = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";")
                    directions[macro][pin.split("[")[0]] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [strip_name(part) for part in text[1:-1].split(",")]
    return [strip_name(text)]


def read_netlist(path):
    """Instances as {name: (master, {pin: [net bits, msb first]})}, and ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    widths = {}
    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        words = statement.split(" ", 1)
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement)
            direction, _, msb, lsb, name = match.groups()
            ports[name.strip()] = direction
            if msb is not None:
                widths[name.strip()] = (int(msb), int(lsb))
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                raise SystemExit(f"cones: assign statements are not handled: {statement}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            raise SystemExit(f"cones: unparsed statement: {statement[:120]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*(?:\[\d+\])?\s*)\)", connections):
            pins[pin] = split_bits(net)
        instances[strip_name(name)] = (master, pins)
    bit_ports = {}
    for name, direction in ports.items():
        if name in widths:
            msb, lsb = widths[name]
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                bit_ports[f"{name}[{bit}]"] = direction
        else:
            bit_ports[name] = direction
    return instances, bit_ports


def base_name(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the database that the ECO starts from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="*", default=[], help="changed registers and clock gates, as regular expressions")
    parser.add_argument("--ports", nargs="*", default=[], help="changed output ports, as regular expressions")
    parser.add_argument("--prefix", default="eco12")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    instances, ports = read_netlist(args.netlist)
    layout_instances, _ = read_netlist(args.layout)
    layout_names = {base_name(name): name for name in layout_instances}

    def is_sequential(master):
        return master.startswith(SEQUENTIAL)

    def pin_direction(master, pin):
        direction = directions.get(master, {}).get(pin)
        if direction is None:
            raise SystemExit(f"cones: no direction for {master}/{pin}")
        return direction

    # drivers and loads of every net bit
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, bits in pins.items():
            if pin_direction(master, pin) == "OUTPUT":
                for index, bit in enumerate(bits):
                    driver[bit] = (name, pin, index, len(bits))
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = ("port", port, 0, 1)

    # endpoints: changed registers' data and enable pins, changed ports
    changed = [name for name in instances
               if is_sequential(instances[name][0])
               and any(re.fullmatch(pattern, name) for pattern in args.registers)]
    if args.registers and not changed:
        raise SystemExit("cones: no register matches " + " ".join(args.registers))
    endpoint_nets = []
    for name in changed:
        master, pins = instances[name]
        for pin, bits in pins.items():
            if pin_direction(master, pin) == "INPUT" and pin not in CLOCK_PINS:
                endpoint_nets.append(bits[0])
    changed_ports = [port for port, direction in ports.items()
                     if direction == "output" and any(re.fullmatch(pattern, port) for pattern in args.ports)]
    if args.ports and not changed_ports:
        raise SystemExit("cones: no port matches " + " ".join(args.ports))

    # a changed port keeps the layout's own port buffers, so the cone ends
    # ahead of the netlist's
    port_source = {}
    for port in changed_ports:
        net = port
        while net in driver and driver[net][0] != "port" and instances[driver[net][0]][0].startswith("BUF"):
            net = instances[driver[net][0]][1]["A"][0]
        port_source[port] = net
        endpoint_nets.append(net)

    # walk back to register outputs, ports and the new registers
    cone = set()
    stack = list(endpoint_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            raise SystemExit(f"cones: net {net} has no driver")
        name, pin, _, _ = driver[net]
        if name == "port":
            continue
        master, pins = instances[name]
        if is_sequential(master):
            continue
        cone.add(name)
        for input_pin, bits in pins.items():
            if pin_direction(master, input_pin) == "INPUT":
                stack.extend(bits)

    new_registers = [name for name in changed if base_name(name) not in layout_names]
    kept_registers = [name for name in changed if base_name(name) in layout_names]

    # net references as the layout script reads them
    new_nets = {}

    def reference(net):
        name, pin, index, width = driver[net]
        if name == "port":
            return f"port {{{net}}}"
        if name in cone or name in new_registers:
            if net not in new_nets:
                new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
            return f"new {new_nets[net]}"
        if width != 1:
            raise SystemExit(f"cones: {net} comes from bus pin {name}/{pin}, which is not handled")
        if base_name(name) not in layout_names:
            raise SystemExit(f"cones: {name} drives the cone but is not in the layout")
        return f"out {{{layout_names[base_name(name)]}}} {pin}"

    lines = []
    lines.append("# generated by eco/cones.py from " + args.netlist)
    lines.append(f"# {len(cone)} cells in the cones, {len(new_registers)} new and "
                 f"{len(kept_registers)} changed registers, {len(changed_ports)} ports")
    lines.append("set eco_cells {}")
    numbered = sorted(cone)
    for number, name in enumerate(numbered):
        master, pins = instances[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if pin_direction(master, pin) == "OUTPUT":
                connections.append(f"{pin} {{{reference(bits[0])}}}")
            else:
                connections.append(f"{pin} {{{reference(bits[0])}}}")
        lines.append(f"lappend eco_cells [list {args.prefix}_{number} {master} {{{' '.join(connections)}}} {{{name}}}]")

    lines.append("set eco_registers {}")
    for name in sorted(new_registers):
        master, pins = instances[name]
        match = SCAN_MASTER.match(master)
        scan = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else master
        connections = []
        clock_net = ""
        for pin, bits in sorted(pins.items()):
            if pin in CLOCK_PINS:
                clock_net = bits[0]
                continue
            connections.append(f"{pin} {{{reference(bits[0])}}}")
        siblings = sorted(other for other in instances
                          if other not in new_registers and base_name(other) in layout_names
                          and is_sequential(instances[other][0])
                          and instances[other][1].get("CLK", [None])[0] == clock_net)
        clock = f"sibling {{{layout_names[base_name(siblings[0])]}}}" if siblings else f"net {{{clock_net}}}"
        if clock_net in ports:
            clock = f"port {{{clock_net}}}"
        elif not siblings and clock_net in driver and driver[clock_net][0] in new_registers:
            clock = f"new {reference(clock_net).split()[1]}"
        lines.append(f"lappend eco_registers [list {{{name}}} {scan} {{{' '.join(connections)}}} {{{clock}}}]")

    lines.append("set eco_changed {}")
    for name in sorted(kept_registers):
        master, pins = instances[name]
        for pin, bits in sorted(pins.items()):
            if pin_direction(master, pin) == "INPUT" and pin not in CLOCK_PINS:
                lines.append(f"lappend eco_changed [list register {{{layout_names[base_name(name)]}}} {pin} {{{reference(bits[0])}}}]")
    for port in sorted(changed_ports):
        if port not in driver:
            raise SystemExit(f"cones: port {port} has no driver")
        lines.append(f"lappend eco_changed [list port {{{port}}} {{}} {{{reference(port_source[port])}}}]")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"cones: {len(cone)} cells, {len(new_registers)} new registers, {len(kept_registers)} changed "
          f"registers, {len(changed_ports)} ports, {len(new_nets)} new nets")


if __name__ == "__main__":
    sys.exit(main())
