#!/usr/bin/env python3
import argparse
import gzip
import math
import pathlib
import re
import statistics
import sys

CLOCK_SLEW = 80.0
DATA_SLEW = 40.0
LOAD = 10.0
LIMIT_PS = 5.0
LIMIT_SHARE = 0.02
SHIFT_CORNERS = ("ss", "ff")

GROUPS = {
    "tau_tile": [
        ("lane own", r"cand_own|cand_start"),
        ("lane west", r"cand_west"),
        ("lane east", r"cand_east"),
        ("config", r"cfg_"),
        ("taus", r"tau_"),
        ("scan", r"scan_"),
        ("reset", r"rst_n"),
    ],
    "batanghari_tau": [
        *[(f"region {k}", rf"rgn{k}_") for k in range(8)],
        ("resets", r"rst_n|s_axi_aresetn"),
        ("axi write address", r"s_axi_aw"),
        ("axi write data", r"s_axi_w"),
        ("axi write response", r"s_axi_b"),
        ("axi read address", r"s_axi_ar"),
        ("axi read data", r"s_axi_r"),
        ("taus", r"tau_"),
        ("scan", r"scan_"),
    ],
}


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token


def parse_group(stream):
    # a group is (name, arguments, attributes, children)
    attributes = {}
    children = []
    for token in stream:
        if token == "}":
            return attributes, children
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token.strip('"'))
            attributes[name] = " ".join(value)
        elif token == "(":
            arguments = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token.strip('"'))
            token = next(stream)
            if token == "{":
                child_attributes, grandchildren = parse_group(stream)
                children.append((name, arguments, child_attributes, grandchildren))
            elif token == ";":
                attributes[name] = arguments
            else:
                raise LibertyError(f"unexpected '{token}' after {name}(...)")
        else:
            raise LibertyError(f"unexpected '{token}' after {name}")
    raise LibertyError("file ends inside a group")


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        stream = tokens(file.read())
    if next(stream) != "library":
        raise LibertyError(f"{path} holds no library")
    arguments = []
    for token in stream:
        if token == "{":
            break
        if token not in "(),":
            arguments.append(token.strip('"'))
    attributes, children = parse_group(stream)
    return ("library", arguments, attributes, children)


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(item) for item in value.replace("\\", "").split(",") if item.strip()]


class Model:
    def __init__(self, path, design):
        library = read_liberty(path)
        self.templates = {}
        self.types = {}
        cells = []
        for name, arguments, attributes, children in library[3]:
            if name == "lu_table_template":
                self.templates[arguments[0]] = attributes
            elif name == "type":
                self.types[arguments[0]] = attributes
            elif name == "cell" and arguments[0] == design:
                cells.append((attributes, children))
        if len(cells) != 1:
            raise LibertyError(f"{path} holds {len(cells)} cells named {design}")
        self.pins = {}
        self.buses = {}
        for name, arguments, attributes, children in cells[0][1]:
            if name == "pin":
                self.pins[arguments[0]] = (attributes, children)
            elif name == "bus":
                bus_type = self.types.get(attributes.get("bus_type"))
                if bus_type is None:
                    raise LibertyError(f"bus {arguments[0]} has no type")
                self.buses[arguments[0]] = (attributes["direction"], int(bus_type["bit_from"]),
                                            int(bus_type["bit_to"]))
                for child in children:
                    if child[0] == "pin":
                        self.pins[child[1][0]] = (child[2], child[3])
        if not self.pins:
            raise LibertyError(f"{path}: cell {design} has no pins")

    def index(self, table, number):
        name, arguments, attributes, _ = table
        key = f"index_{number}"
        if key in attributes:
            return numbers(attributes[key])
        template = self.templates.get(arguments[0]) if arguments else None
        if template is None or key not in template:
            raise LibertyError(f"table {name}({arguments}) has no {key}")
        return numbers(template[key])

    def timing_tables(self, pin):
        for group in self.pins[pin][1]:
            if group[0] != "timing":
                continue
            for table in group[3]:
                yield group[2], table


def prepare(args):
    model = Model(args.model, args.design)
    problems = []
    clocks = [name for name, (attributes, _) in model.pins.items() if attributes.get("clock") == "true"]
    loads = {}
    for pin, (attributes, _) in model.pins.items():
        caps = None
        for timing, table in model.timing_tables(pin):
            kind = timing.get("timing_type", "")
            if kind in ("setup_rising", "hold_rising") and table[0].endswith("_constraint"):
                if CLOCK_SLEW not in model.index(table, 1):
                    problems.append(f"{pin} {kind}: clock slew {CLOCK_SLEW:g} ps is no table point")
                if DATA_SLEW not in model.index(table, 2):
                    problems.append(f"{pin} {kind}: data slew {DATA_SLEW:g} ps is no table point")
            elif kind == "rising_edge" and table[0] in ("cell_rise", "cell_fall"):
                if CLOCK_SLEW not in model.index(table, 1):
                    problems.append(f"{pin} {kind}: clock slew {CLOCK_SLEW:g} ps is no table point")
                points = set(model.index(table, 2))
                caps = points if caps is None else caps & points
        # a tied output has no arc and needs no load
        if attributes.get("direction") == "output" and caps is not None:
            if not caps:
                problems.append(f"{pin}: no load is a point of every delay table")
                continue
            point = min(caps, key=lambda cap: (abs(cap - LOAD), cap))
            # the table's load counts the pin's own wire, which the layout's
            # SPEF and the model's pin capacitance each add again
            loads[pin] = (point, max(0.0, point - float(attributes.get("capacitance", 0))))
    if problems:
        for problem in problems[:20]:
            print(f"view models: {problem}")
        print(f"view models: {len(problems)} table points missing in {args.model}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    declarations = []
    connections = []
    scalars = [pin for pin in model.pins if not re.search(r"\[\d+\]$", pin)]
    for pin in scalars:
        direction = model.pins[pin][0]["direction"]
        declarations.append(f"  {direction} {pin}")
        connections.append(f"    .{pin}({pin})")
    for bus, (direction, high, low) in model.buses.items():
        declarations.append(f"  {direction} [{high}:{low}] {bus}")
        connections.append(f"    .{bus}({bus})")
    wrapper = [f"module {args.design}_model (", ",\n".join(declarations), ");",
               f"  {args.design} u_model (", ",\n".join(connections), "  );", "endmodule", ""]
    (args.out / "wrapper.v").write_text("\n".join(wrapper))

    lines = [f"set_input_transition {CLOCK_SLEW:g} [get_ports {{{' '.join(clocks)}}}]",
             f"set_input_transition {DATA_SLEW:g} [all_inputs -no_clocks]"]
    for pin, (point, load) in sorted(loads.items()):
        lines.append(f"set_load {load:.4f} [get_ports {{{pin}}}] ;# table point {point:g} fF")
    (args.out / "conditions.tcl").write_text("\n".join(lines) + "\n")
    print(f"view models: {len(model.pins)} pins, {len(loads)} output loads, wrapper and conditions in {args.out}")
    return 0


def finite_number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError
    return value


def read_rows(path):
    if not path.is_file():
        raise ValueError(f"no {path}")
    values = {}
    registers = []
    info = {}
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("done "):
        raise ValueError(f"{path} has no done line: the session did not finish")
    if int(lines[-1].split()[1]) != len(lines) - 1:
        raise ValueError(f"{path} holds {len(lines) - 1} lines, not {lines[-1].split()[1]}")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        try:
            if fields[0] in ("setup", "hold", "output_max", "output_min") and len(fields) == 5:
                values[tuple(fields[:4])] = finite_number(fields[4])
            elif fields[0] == "latency" and len(fields) == 7:
                registers.append((*fields[1:5], finite_number(fields[5]), finite_number(fields[6])))
            elif fields[0] in ("source", "unannotated"):
                info[fields[0]] = fields[1:]
            elif fields[0] == "clock" and len(fields) == 6:
                info.setdefault("clocks", {})[fields[1]] = tuple(finite_number(field) for field in fields[2:])
            elif fields[0] == "input_delay" and len(fields) == 8:
                info.setdefault("input delays", {})[fields[1]] = \
                    (fields[2], *(finite_number(field) for field in fields[3:7]), fields[7])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ValueError(f"{path}:{number}: line not understood: {line}")
    return values, registers, info


def group_of(design, port):
    name = port.split("[")[0]
    for group, pattern in GROUPS[design]:
        if re.match(pattern, name):
            return group
    return None


def scan_enable_budget(corner, values, info, failures):
    # the rows launch scan_en at the ideal clock edge with no uncertainty, so
    # their worst setup and hold plus the uncertainty give the window at the
    # pin; the SDC launches it at the reference register's clock arrival
    # (late for setup, early for hold) plus the input delay
    port = "scan_en"
    if port not in info.get("input delays", {}):
        failures.append(f"{port} {corner} shift: no input delay in the session's rows")
        return [], None
    reference, delay_max, delay_min, late, early, pin = info["input delays"][port]
    clocks = info.get("clocks", {})
    rows = []
    for clock in ("clk", "axi_clk"):
        if clock not in clocks or reference not in clocks:
            failures.append(f"{port} {corner} shift: no period or uncertainty of {clock} and {reference}")
            continue
        period, rise, setup_margin, hold_margin = clocks[clock]
        if (period, rise) != clocks[reference][:2]:
            failures.append(f"{port} {corner} shift: {clock} and {reference} have different edges, "
                            f"so the {clock} rows do not time a launch from {reference}")
            continue
        worst = {}
        for check in ("setup", "hold"):
            for edge in ("rise", "fall"):
                key = (check, clock, port, edge)
                if key not in values:
                    failures.append(f"{port} {corner} shift: no row {' '.join(key)}")
                    continue
                worst[check] = max(worst.get(check, -math.inf), values[key])
        if len(worst) != 2:
            continue

        setup = worst["setup"] + setup_margin
        hold = worst["hold"] + hold_margin
        setup_slack = period - setup - (late + delay_max)
        hold_slack = early + delay_min - hold
        figures = [period, setup, hold, setup + hold, period - setup - hold, setup_slack, hold_slack]
        rows.append((corner, clock, figures))
        if setup_slack < 0:
            failures.append(f"{port} {corner} {clock} shift: setup slack {setup_slack:.1f} ps "
                            f"with input delay {delay_max:.1f} ps from {reference} at {late:.1f} ps")
        if hold_slack < 0:
            failures.append(f"{port} {corner} {clock} shift: hold slack {hold_slack:.1f} ps "
                            f"with input delay {delay_min:.1f} ps from {reference} at {early:.1f} ps")
    note = f"{corner:<6} {reference:<8} {delay_max:>9.1f} {delay_min:>9.1f} {late:>8.1f} {early:>8.1f}  {pin}"
    return rows, note


def compare(args):
    failures = []
    results = {}
    latencies = {}
    notes = []
    corners = []
    for design, corner, model_path, layout_path in args.pair:
        if corner not in corners:
            corners.append(corner)
        try:
            model_values, _, _ = read_rows(pathlib.Path(model_path))
            layout_values, registers, info = read_rows(pathlib.Path(layout_path))
        except ValueError as error:
            failures.append(f"{design} {corner}: {error}")
            continue
        if not model_values or not layout_values:
            failures.append(f"{design} {corner}: no figures from the model or from the layout")
        notes.append(f"{design} {corner}: {len(model_values)} model and {len(layout_values)} layout figures, "
                     f"unannotated drivers {' '.join(info.get('unannotated', ['?']))}")
        if registers:
            latencies[(design, corner)] = registers
        for key in sorted(set(model_values) | set(layout_values)):
            check, clock, port, edge = key
            group = group_of(design, port)
            if group is None:
                failures.append(f"{design}: port {port} is in no group")
                continue
            cell = results.setdefault((design, group, corner), {"count": 0, "worst": None, "missing": []})
            if key not in model_values or key not in layout_values:
                side = "model" if key not in model_values else "layout"
                cell["missing"].append(f"{check} {clock} {port} {edge} not in the {side}")
                continue
            cell["count"] += 1
            layout = layout_values[key]
            difference = model_values[key] - layout
            limit = max(LIMIT_PS, LIMIT_SHARE * abs(layout))
            if abs(difference) > limit:
                failures.append(f"{design} {group} {corner}: {' '.join(key)} differs by {difference:+.1f} ps, "
                                f"limit {limit:.1f} ps")
            if cell["worst"] is None or abs(difference) > cell["worst"][0]:
                cell["worst"] = (abs(difference), difference, limit, key)

    lines = [f"model against layout: clock slew {CLOCK_SLEW:g} ps, data slew {DATA_SLEW:g} ps, "
             f"load at the table point nearest {LOAD:g} fF; limit {LIMIT_PS:g} ps or "
             f"{LIMIT_SHARE * 100:g}% of the layout's figure, whichever is larger", ""]
    lines += notes + [""]
    header = f"{'level':<15} {'group':<19} " + " ".join(f"{corner + ' ps':>9}" for corner in corners) + \
        f"  {'figures':>7}  largest difference, its limit there"
    lines.append(header)
    designs = [design for design in GROUPS if any(key[0] == design for key in results)]
    for design in designs:
        for group, _ in GROUPS[design]:
            row = f"{design:<15} {group:<19} "
            worst_note = ""
            worst_size = None
            count = 0
            cells = []
            for corner in corners:
                cell = results.get((design, group, corner))
                if cell is None:
                    cells.append(f"{'-':>9}")
                    continue
                count += cell["count"]
                for missing in cell["missing"]:
                    failures.append(f"{design} {corner}: {missing}")
                if cell["worst"] is None:
                    cells.append(f"{'none':>9}")
                    continue
                size, difference, limit, key = cell["worst"]
                cells.append(f"{difference:>+9.1f}")
                if worst_size is None or size > worst_size:
                    worst_size = size
                    worst_note = f"{' '.join(key)} at {corner}, limit {limit:.1f}"
            if count == 0:
                continue
            lines.append(row + " ".join(cells) + f"  {count:>7}  {worst_note}")

    if latencies:
        lines += ["", "clock arrival at the port registers, late edge (early mean in the last column), ps", "",
                  f"{'level':<15} {'corner':<6} {'clock':<8} {'side':<7} {'registers':>9} {'mean':>8} {'min':>8} "
                  f"{'max':>8} {'spread':>7} {'early':>8}"]
        for (design, corner), registers in latencies.items():
            sides = {}
            for clock, side, port, pin, late, early in registers:
                sides.setdefault((clock, side), {})[pin] = (late, early)
            for (clock, side), pins in sorted(sides.items()):
                late = [value[0] for value in pins.values()]
                early = [value[1] for value in pins.values()]
                lines.append(f"{design:<15} {corner:<6} {clock:<8} {side:<7} {len(pins):>9} "
                             f"{statistics.mean(late):>8.1f} {min(late):>8.1f} {max(late):>8.1f} "
                             f"{max(late) - min(late):>7.1f} {statistics.mean(early):>8.1f}")

    # scan_en as the models give it and as the layout gives it in each mode
    if args.shift:
        lines += ["", "scan_en, worst edge, ps: model and layout in the views' constraints, layout in the shift mode", "",
                  f"{'corner':<6} {'clock':<8} {'check':<6} {'model':>8} {'layout':>8} {'shift':>8}"]
    budget_rows = []
    budget_notes = []
    for design, corner, shift_path in args.shift or []:
        try:
            shift_values, _, shift_info = read_rows(pathlib.Path(shift_path))
        except ValueError as error:
            failures.append(f"{design} {corner} shift: {error}")
            continue
        rows, note = scan_enable_budget(corner, shift_values, shift_info, failures)
        budget_rows += rows
        if note:
            budget_notes.append(note)
        try:
            pair = [item[2:] for item in args.pair if item[:2] == [design, corner]]
            if not pair:
                raise ValueError("no model and layout rows of the same corner")
            sides = [read_rows(pathlib.Path(path))[0] for path in pair[0]]
        except ValueError as error:
            failures.append(f"{design} {corner} shift: {error}")
            continue
        for clock in ("clk", "axi_clk"):
            for check in ("setup", "hold"):
                figures = []
                for values in (*sides, shift_values):
                    found = [values[key] for key in values if key[:3] == (check, clock, "scan_en")]
                    figures.append(f"{max(found):>8.1f}" if found else f"{'none':>8}")
                lines.append(f"{corner:<6} {clock:<8} {check:<6} {' '.join(figures)}")

    # scan_en against the shift period
    for corner in SHIFT_CORNERS:
        for clock in ("clk", "axi_clk"):
            if not any(row[:2] == (corner, clock) for row in budget_rows):
                failures.append(f"scan_en {corner} {clock} shift: no figures")
    lines += ["", "scan_en in the shift mode, ps: setup and hold at the pin with the clock uncertainty, "
              "the window is their sum and the spare time the period less the window", "",
              f"{'corner':<6} {'clock':<8} {'period':>7} {'setup':>7} {'hold':>7} {'window':>7} {'spare':>7} "
              f"{'setup slack':>11} {'hold slack':>10}"]
    for corner, clock, figures in budget_rows:
        lines.append(f"{corner:<6} {clock:<8} " + " ".join(f"{figure:>7.1f}" for figure in figures[:5]) +
                     f" {figures[5]:>11.1f} {figures[6]:>10.1f}")
    lines += ["", "scan_en input delays of the shift mode and the clock arrival at their reference register, ps", "",
              f"{'corner':<6} {'clock':<8} {'delay max':>9} {'delay min':>9} {'late':>8} {'early':>8}  register"]
    lines += budget_notes

    lines.append("")
    if failures:
        lines += failures[:40]
        if len(failures) > 40:
            lines.append(f"and {len(failures) - 40} more")
        lines.append(f"VIEW CHECK FAIL: {len(failures)} findings")
    else:
        lines.append("VIEW CHECK PASS")
    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--model", type=pathlib.Path, required=True)
    setup.add_argument("--design", required=True)
    setup.add_argument("--out", type=pathlib.Path, required=True)
    table = commands.add_parser("compare")
    table.add_argument("--pair", nargs=4, action="append", required=True,
                       metavar=("DESIGN", "CORNER", "MODEL_ROWS", "LAYOUT_ROWS"))
    table.add_argument("--shift", nargs=3, action="append", metavar=("DESIGN", "CORNER", "SHIFT_ROWS"))
    table.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else compare(args)
    except (LibertyError, OSError, StopIteration) as error:
        print(f"view models: {error or 'file ends early'}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
