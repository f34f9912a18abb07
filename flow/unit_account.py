#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(S?DFF|SDF|ICG|DHL|DLL|ASYNC)")
GATE = re.compile(r"^ICG")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")

UNITS = [
    ("store", r"u_store\."),
    ("seed list", r"u_seed_list\."),
    ("strip builder", r"u_strip_builder\."),
    ("configuration", r"u_config\."),
    ("seed table", r"u_classifier\.u_seed_table\."),
    ("pair terms", r"u_classifier\.u_pair_terms\."),
    ("seed-strip masses", r"u_classifier\.u_hypotheses\.g_strip\["),
    ("hypotheses", r"u_classifier\.u_hypotheses\."),
    ("ranking", r"u_classifier\.u_rank\."),
    ("claim arbiter", r"u_classifier\.u_claim_arbiter\."),
    ("isolation", r"u_classifier\.u_isolation\."),
    ("calibration", r"u_classifier\.u_calibration\."),
    ("output list", r"u_classifier\.u_output_list\."),
    ("classifier pipeline", r"u_classifier\."),
    ("port registers", r"(own_q|west_q|east_q|cfg_data_q|cfg_addr_q|cfg_valid_q|start_q|tile_rst_n)\b"),
    ("tile glue", r"_\d+_$"),
]

# "feeds" adds the cells whose every path ends at the group, "reads" also the
# unit's cells behind its registers, "name" the cells named under it
GROUPS = [
    ("store fill bank", "store", r"u_store\.g_slot\[", "feeds"),
    ("store order matrix", "store", r"u_store\.(fill_order|work_pairs|u_order_gate)", "feeds"),
    ("store work bank", "store", r"u_store\.(work_entry|work_valid|work_charged|work_seed_count|u_work_gate)", "feeds"),
    ("seed list store copy", "seed list", r"u_seed_list\.store_(pt|eta|phi|charge|own|valid)\[", "feeds"),
    ("seed list ranks", "seed list", r"u_seed_list\.rank_q\[", "feeds"),
    ("strip copies 0 to 2", "strip builder",
     r"u_strip_builder\.(strip_pt\[([0-9]|[1-3][0-9]|4[01])\]|strip_(eta|phi)\[([0-9]|[12][0-9])\]|"
     r"strip_mask\[([0-9]|[1-6][0-9]|7[01])\]|strip_present\[[0-2]\])\$", "feeds"),
    ("strip waiting registers", "strip builder", r"u_strip_builder\.g_wait\[", "feeds"),
    ("isolation cone table", "isolation", r"u_classifier\.u_isolation\.g_table\[", "reads"),
    ("isolation pt copy", "isolation", r"u_classifier\.u_isolation\.(pt\[|u_pt_gate)", "feeds"),
    ("isolation distance registers", "isolation", r"u_classifier\.u_isolation\.(eta|phi)_step\[", "feeds"),
    ("seed table entries", "seed table", r"u_classifier\.u_seed_table\.g_entry\[", "reads"),
    ("seed table stream", "seed table", r"u_classifier\.u_seed_table\.stream_(pt|eta|phi|charge)\[?", "feeds"),
    ("pair terms result table", "pair terms", r"u_classifier\.u_pair_terms\.g_table\[", "reads"),
    ("pair terms mass units", "pair terms", r"u_classifier\.u_pair_terms\.g_unit\[", "name"),
]

CLOCK_NAME = re.compile(r"^clkbuf_|^clknet_")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "ECO"}


def read_libraries(folder):
    area = {}
    outputs = collections.defaultdict(set)
    paths = [p for p in glob.glob(os.path.join(folder, "*_TT_*.lib*"))
             if "FAKE" not in p and "SRAM" not in p]
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if match and cell and pin is None:
                    area[cell] = float(match.group(1))
                    continue
                if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return area, outputs


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for match in statement.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                pins[pin] = clean(net)
        cells[clean(name)] = (kind, pins)
    return cells


class Netlist:
    def __init__(self, cells, outputs):
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, (kind, pins) in cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(kind, OUTPUT_PINS):
                    self.driver[net] = name
                else:
                    self.sinks[net].append((name, pin))
        self.outputs = outputs

    def output_nets(self, name):
        kind, pins = self.cells[name]
        return [net for pin, net in pins.items() if pin in self.outputs.get(kind, OUTPUT_PINS)]

    def input_nets(self, name, only=None):
        kind, pins = self.cells[name]
        return [net for pin, net in pins.items()
                if pin not in self.outputs.get(kind, OUTPUT_PINS) and (only is None or pin in only)]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def group_of(name):
    for group, unit, pattern, rule in GROUPS:
        if re.match(pattern, name):
            return group
    return None


def is_sequential(kind):
    return bool(SEQUENTIAL.match(kind))


def is_register(kind):
    return is_sequential(kind) and not GATE.match(kind)


def assign_units(netlist):
    share = {}
    for name, (kind, pins) in netlist.cells.items():
        if PHYSICAL.match(kind):
            continue
        unit = unit_of(name)
        if unit is not None:
            share[name] = {unit: 1.0}

    # cells of no unit go to the units of the pins that they drive, through other such cells
    weights = {}

    def sink_weights(name, depth=0):
        if name in weights:
            return weights[name]
        weights[name] = collections.Counter()
        total = collections.Counter()
        if depth < 200:
            for net in netlist.output_nets(name):
                for sink, pin in netlist.sinks.get(net, []):
                    if sink in share:
                        for unit, part in share[sink].items():
                            total[unit] += part
                    elif sink in netlist.cells and not PHYSICAL.match(netlist.cells[sink][0]):
                        total.update(sink_weights(sink, depth + 1))
        weights[name] = total
        return total

    sys.setrecursionlimit(100000)
    for name, (kind, pins) in netlist.cells.items():
        if PHYSICAL.match(kind) or name in share:
            continue
        total = sink_weights(name)
        if not total:
            for net in netlist.input_nets(name):
                source = netlist.driver.get(net)
                if source in share:
                    total.update(share[source])
        if not total:
            total = collections.Counter({"port registers": 1.0})
        count = sum(total.values())
        share[name] = {unit: part / count for unit, part in total.items()}
    return share


def assign_groups(netlist, share):
    registers = collections.defaultdict(set)
    for name, (kind, pins) in netlist.cells.items():
        group = group_of(name)
        if group and is_sequential(kind):
            registers[group].add(name)

    rules = {group: (unit, rule) for group, unit, pattern, rule in GROUPS}
    members = {group: set(names) for group, names in registers.items()}

    # destinations: the endpoint labels that each combinational cell reaches
    destinations = collections.defaultdict(set)
    endpoint_label = {}
    for name, (kind, pins) in netlist.cells.items():
        if is_sequential(kind):
            group = group_of(name)
            label = group if group else "other"
            endpoint_label[name] = label + ":gate" if GATE.match(kind) else label

    def walk_back(start_nets, label):
        stack = list(start_nets)
        while stack:
            net = stack.pop()
            cell = netlist.driver.get(net)
            if cell is None:
                continue
            kind = netlist.cells[cell][0]
            if is_sequential(kind) or PHYSICAL.match(kind):
                continue
            if label in destinations[cell]:
                continue
            destinations[cell].add(label)
            stack.extend(netlist.input_nets(cell))

    for name, label in endpoint_label.items():
        kind = netlist.cells[name][0]
        pins = ("ENA",) if GATE.match(kind) else ("D",)
        walk_back(netlist.input_nets(name, pins), label)
    for name, (kind, pins) in netlist.cells.items():
        if is_sequential(kind) or PHYSICAL.match(kind):
            continue
        for net in netlist.output_nets(name):
            if not netlist.sinks.get(net):
                destinations[name].add("port")

    for group, (unit, rule) in rules.items():
        if rule == "name":
            pattern = next(p for g, u, p, r in GROUPS if g == group)
            for name in netlist.cells:
                if re.match(pattern, name) and not PHYSICAL.match(netlist.cells[name][0]):
                    members[group].add(name)
            continue
        if rule == "feeds":
            for cell, labels in destinations.items():
                if labels and labels <= {group, group + ":gate"}:
                    members[group].add(cell)
            continue

        # reads: cells of the unit downstream of the group's registers, and the gate enables
        stack = []
        for name in registers[group]:
            if not GATE.match(netlist.cells[name][0]):
                stack.extend(netlist.output_nets(name))
        seen = set()
        while stack:
            net = stack.pop()
            for sink, pin in netlist.sinks.get(net, []):
                kind = netlist.cells[sink][0]
                if sink in seen or is_sequential(kind) or PHYSICAL.match(kind):
                    continue
                if share.get(sink, {}).get(unit, 0.0) < 0.5:
                    continue
                seen.add(sink)
                stack.extend(netlist.output_nets(sink))
        members[group] |= seen
        for cell, labels in destinations.items():
            if labels == {group + ":gate"}:
                members[group].add(cell)
    return members


def gated(netlist, name):
    net = netlist.cells[name][1].get("CLK")
    while net is not None:
        source = netlist.driver.get(net)
        if source is None:
            return False
        kind = netlist.cells[source][0]
        if GATE.match(kind):
            return True
        inputs = netlist.input_nets(source)
        net = inputs[0] if len(inputs) == 1 else None
    return False


def summarize(netlist, area, share, members, power=None):
    units = collections.OrderedDict((unit, collections.Counter()) for unit, pattern in UNITS)
    groups = collections.OrderedDict((group, collections.Counter()) for group, unit, pattern, rule in GROUPS)
    for name, (kind, pins) in netlist.cells.items():
        if PHYSICAL.match(kind):
            continue
        figures = collections.Counter()
        figures["cells"] = 1.0
        figures["area"] = area.get(kind, 0.0)
        figures["registers"] = 1.0 if is_register(kind) else 0.0
        figures["gates"] = 1.0 if GATE.match(kind) else 0.0
        clock = CLOCK_NAME.match(name) is not None
        added = unit_of(name) is None
        figures["added"] = 1.0 if added and not clock else 0.0
        figures["clock_cells"] = 1.0 if clock else 0.0
        figures["ungated"] = 1.0 if is_register(kind) and not gated(netlist, name) else 0.0
        if power is not None:
            internal, switching, leakage = power.get(name, (0.0, 0.0, 0.0))
            figures["power"] = internal + switching + leakage
            figures["internal"] = internal
            figures["switching"] = switching
            figures["leakage"] = leakage
            if clock or GATE.match(kind):
                figures["clock_power"] = figures["power"]
            if added and not clock:
                figures["added_power"] = figures["power"]
        for unit, part in share[name].items():
            for key, value in figures.items():
                units[unit][key] += value * part
        for group, names in members.items():
            if name in names:
                for key, value in figures.items():
                    groups[group][key] += value

    # clock buffers below a gate of a group go with the group, by the pins that they clock
    if power is not None:
        for group, names in members.items():
            for name in names:
                kind = netlist.cells[name][0]
                if not is_register(kind):
                    continue
                for net in netlist.input_nets(name, ("CLK",)):
                    source = netlist.driver.get(net)
                    if source and CLOCK_NAME.match(source):
                        count = sum(1 for sink, pin in netlist.sinks[net] if pin == "CLK")
                        internal, switching, leakage = power.get(source, (0.0, 0.0, 0.0))
                        groups[group]["clock_power"] += (internal + switching + leakage) / count
                        groups[group]["power"] += (internal + switching + leakage) / count
    return units, groups


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = tuple(float(value) for value in fields[2:5])
    return power


def write_table(path, rows, columns):
    scale = {column: 1e3 if "power" in column or column in ("internal", "switching", "leakage") else 1.0
             for column in columns}
    with open(path, "w") as handle:
        handle.write("\t".join(["name"] + columns) + "\n")
        for name, figures in rows.items():
            values = ["%.4f" % (figures.get(column, 0.0) * scale[column]) for column in columns]
            handle.write("\t".join([name] + values) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--libraries", default="/opt/orfs/flow/platforms/asap7/lib/NLDM")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    area, outputs = read_libraries(arguments.libraries)

    # synthesis
    netlist = Netlist(read_netlist(arguments.synth), outputs)
    share = assign_units(netlist)
    members = assign_groups(netlist, share)
    units, groups = summarize(netlist, area, share, members)

    # where the tile's own glue logic goes
    glue = collections.Counter()
    for name, units_of_cell in share.items():
        if "tile glue" not in units_of_cell:
            continue
        for net in netlist.output_nets(name):
            for sink, pin in netlist.sinks.get(net, []):
                for unit, part in share.get(sink, {"port": 1.0}).items():
                    glue[unit] += part
    with open(os.path.join(arguments.out, "synth_glue.tsv"), "w") as handle:
        for unit, count in glue.most_common():
            handle.write("%s\t%.1f\n" % (unit, count))
    columns = ["cells", "area", "registers", "gates", "ungated"]
    write_table(os.path.join(arguments.out, "synth_units.tsv"), units, columns)
    write_table(os.path.join(arguments.out, "synth_groups.tsv"), groups, columns)

    # routed tile with the workload power at TT
    power = read_power(arguments.power)
    netlist = Netlist(read_netlist(arguments.routed), outputs)
    missing = [name for name, (kind, pins) in netlist.cells.items()
               if not PHYSICAL.match(kind) and name not in power]
    share = assign_units(netlist)
    members = assign_groups(netlist, share)
    units, groups = summarize(netlist, area, share, members, power)
    columns = ["cells", "area", "registers", "gates", "ungated", "added", "clock_cells",
               "power", "internal", "switching", "leakage", "clock_power", "added_power"]
    write_table(os.path.join(arguments.out, "routed_units.tsv"), units, columns)
    write_table(os.path.join(arguments.out, "routed_groups.tsv"), groups, columns)

    total = sum(sum(value) for value in power.values())
    counted = sum(figures["power"] for figures in units.values())
    print("power in the table %.4f mW, %.4f mW in the run, %d cells without a power figure"
          % (counted * 1e3, total * 1e3, len(missing)))


if __name__ == "__main__":
    main()
