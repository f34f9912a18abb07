#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

CHAINS = 16
SRAM = "fakeram_256x128"
TILE = "tau_tile"

# outline rules of the floorplan scripts
START_UTILIZATION = 58.0
MARGIN = 1.08
STRIP = {"west_column": 20.0, "channel": 10.0, "feeder_gap": 6.0, "north_band": 8.0}

TARGETS = {
    "tau_tile": {
        "utilization": (55.0, 70.0),
        "slvt_max": 28.0,
        "strip_aspect": (5.0, 6.0),
        "top_signal_layer": 6,
        "top_supply_layer": 6,
        "pins": [
            ("cand_*", "south"),
            ("clk", "south-middle"),
            ("rst_n", "south-middle"),
            ("tau_*", "north"),
            ("cfg_*", "north"),
            ("scan_en", "west"),
            ("scan_in*", "west"),
            ("scan_out*", "east"),
        ],
    },
    "batanghari_tau": {
        "utilization": (30.0, 75.0),
        "slvt_max": 28.0,
        "aspect": (5.0, 6.0),
        "top_signal_layer": 7,
        "top_supply_layer": 9,
        "channel_max": 12.0,
        "halo": 2.0,
        "sram_pin_edge": "east",
        "pins": [
            ("rgn*", "south-column"),
            ("tau_*", "north-middle"),
            ("s_axi_*", "west"),
            ("clk", "west"),
            ("axi_clk", "west"),
            ("rst_n", "west"),
            ("s_axi_aresetn", "west"),
            ("scan_*", "west"),
        ],
    },
}


class Checks:
    def __init__(self):
        self.failures = []
        self.lines = []

    def check(self, ok, name, detail):
        self.lines.append(f"{'pass' if ok else 'FAIL'}  {name:<22} {detail}")
        if not ok:
            self.failures.append(name)

    def note(self, name, detail):
        self.lines.append(f"      {name:<22} {detail}")


def read_lef_sizes(paths):
    sizes, pins = {}, {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                    pin = None
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "RECT" and pin not in pins[macro]:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and macro not in classes:
                    classes[macro] = " ".join(words[1:])
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return classes


def read_synth_area(path):
    with open(path) as summary:
        header = summary.readline().split()
        if "area_um2" not in header:
            return None
        for line in summary:
            words = line.split()
            if words and words[0] == "total" and len(words) == len(header):
                try:
                    return float(words[header.index("area_um2")])
                except ValueError:
                    return None
    return None


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000.0}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if units:
        design["units"] = float(units.group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) / scale for v in die.groups())

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if rows:
        x1 = min(int(r[0]) for r in rows)
        y1 = min(int(r[1]) for r in rows)
        x2 = max(int(r[0]) + int(r[3]) * int(r[5]) for r in rows)
        y2 = max(int(r[1]) for r in rows) + round(0.27 * scale)
        design["core"] = (x1 / scale, y1 / scale, x2 / scale, y2 / scale)

    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    design["components"] = components

    pins = {}
    for item in statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        use = re.search(r"\+ USE (\S+)", item)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "x": None, "y": None}
        if layer and placed:
            dx = (int(layer.group(2)) + int(layer.group(4))) / 2
            dy = (int(layer.group(3)) + int(layer.group(5))) / 2
            pin["layer"] = layer.group(1)
            pin["x"] = (int(placed.group(2)) + dx) / scale
            pin["y"] = (int(placed.group(3)) + dy) / scale
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    wires = {}
    for item in statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        wires[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["nets"] = nets
    design["wires"] = wires
    special = set()
    for item in statements(text, "SPECIALNETS"):
        special |= set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["special_layers"] = special
    return design


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else 0


def edge_of(x, y, die, tolerance=0.5):
    x1, y1, x2, y2 = die
    if abs(y - y1) < tolerance:
        return "south"
    if abs(y - y2) < tolerance:
        return "north"
    if abs(x - x1) < tolerance:
        return "west"
    if abs(x - x2) < tolerance:
        return "east"
    return "inside"


def transform(x, y, width, height, orient):
    table = {
        "N": (x, y), "S": (width - x, height - y),
        "W": (height - y, x), "E": (y, width - x),
        "FN": (width - x, y), "FS": (x, height - y),
        "FW": (y, x), "FE": (height - y, width - x),
    }
    return table[orient]


def placed_size(size, orient):
    width, height = size
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def pin_edge(pins, size, orient):
    width, height = size
    placed_width, placed_height = placed_size(size, orient)
    votes = {}
    for name, (px, py) in pins.items():
        if name in ("VDD", "VSS"):
            continue
        x, y = transform(px, py, width, height, orient)
        distances = {"west": x, "east": placed_width - x, "south": y, "north": placed_height - y}
        edge = min(distances, key=distances.get)
        votes[edge] = votes.get(edge, 0) + 1
    return max(votes, key=votes.get) if votes else "none"


def region_of(name):
    numbers = re.findall(r"\d+", name)
    return int(numbers[0]) if numbers else -1


def matches(name, pattern):
    bare = name.replace("\\", "")
    return re.fullmatch(pattern.replace("*", ".*"), bare.split("[")[0]) is not None or \
        re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), bare) is not None


def check_utilization(checks, design, sizes, target):
    core = design.get("core")
    if not core:
        checks.check(False, "utilization", "no rows in the DEF")
        return
    area = 0.0
    for comp in design["components"].values():
        if comp["master"].startswith(("FILLER", "DECAP")):
            continue
        if comp["master"] not in sizes:
            checks.check(False, "utilization", f"no LEF size for {comp['master']}")
            return
        width, height = sizes[comp["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    value = 100.0 * area / core_area
    low, high = target
    checks.check(low <= value <= high, "utilization", f"{value:.1f}% of the core (target {low:.0f} to {high:.0f}%)")


def check_slvt(checks, design, classes, limit):
    counted, slvt, left_out = 0, 0, 0
    unknown = set()
    for comp in design["components"].values():
        kind = classes.get(comp["master"])
        if kind is None:
            unknown.add(comp["master"])
        elif kind.startswith("BLOCK") or kind in ("CORE SPACER", "CORE WELLTAP"):
            left_out += 1
        else:
            counted += 1
            slvt += comp["master"].endswith("_SL")
    if unknown:
        names = sorted(unknown)
        checks.check(False, "SLVT share", f"no LEF class for {', '.join(names[:3])}"
                     + (f" and {len(names) - 3} more masters" if len(names) > 3 else ""))
        return
    if not counted:
        checks.check(False, "SLVT share",
                     f"no standard cells counted ({left_out} fill, decap, tap and macro instances)")
        return
    share = 100.0 * slvt / counted
    checks.check(share <= limit, "SLVT share",
                 f"{slvt} SLVT of {counted} cells, {share:.1f}% (at most {limit:.0f}%); "
                 f"{left_out} fill, decap, tap and macro instances left out")


def check_strip_of_tile(checks, design, target):
    x1, y1, x2, y2 = design["die"]
    width, height = x2 - x1, y2 - y1
    strip = (20.0 + 8 * (width + 10.0)) / (84.0 + 6.0 + 8.0 + height + 2.16)
    low, high = target
    checks.check(low <= strip <= high, "strip aspect",
                 f"tile {width:.2f} x {height:.2f} um makes the top {strip:.2f}:1 (target {low:.0f} to {high:.0f})")


def check_aspect(checks, design, target):
    x1, y1, x2, y2 = design["die"]
    aspect = (x2 - x1) / (y2 - y1)
    low, high = target
    checks.check(low <= aspect <= high, "aspect ratio",
                 f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, {aspect:.2f}:1 (target {low:.2f} to {high:.2f})")


def box_size(box):
    return box[2] - box[0], box[3] - box[1]


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def note_outline(checks, design):
    die_width, die_height = box_size(design["die"])
    core_width, core_height = box_size(design["core"])
    checks.note("outline", f"die {die_width:.3f} x {die_height:.3f} um ({die_width * die_height:.0f} um2), "
                           f"core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.0f} um2)")


def note_tile_start(checks, cell_area, tile_core):
    core_area = tile_core[0] * tile_core[1]
    needed = cell_area / (START_UTILIZATION / 100.0)
    checks.note("start utilization",
                f"{cell_area:.1f} um2 of synthesized cells need {needed:.0f} um2 at {START_UTILIZATION:.0f}%; "
                f"the tile core of {tile_core[0]:.3f} x {tile_core[1]:.3f} um ({core_area:.0f} um2) "
                f"starts at {100.0 * cell_area / core_area:.1f}%")


def note_top_die(checks, tile_die, sram_height, top_die=None):
    column = tile_die[0] + STRIP["channel"]
    core_width = snap_up(STRIP["west_column"] + 8 * column, 0.054)
    core_height = snap_up(sram_height + STRIP["feeder_gap"] + tile_die[1] + STRIP["north_band"], 0.27)
    width, height = core_width + 2 * MARGIN, core_height + 2 * MARGIN
    detail = (f"{STRIP['west_column']:.0f} um west column (tile 0 half a channel further east) + "
              f"8 x ({tile_die[0]:.3f} um tile + "
              f"{STRIP['channel']:.0f} um channel) across, {sram_height:.3f} um SRAM band + "
              f"{STRIP['feeder_gap']:.0f} um gap + {tile_die[1]:.3f} um tile + {STRIP['north_band']:.0f} um "
              f"north band up, {MARGIN} um margins: die {width:.3f} x {height:.3f} um "
              f"({width * height:.0f} um2, {width / height:.2f}:1)")
    if top_die is not None:
        top_width, top_height = box_size(top_die)
        if abs(top_width - width) < 0.001 and abs(top_height - height) < 0.001:
            detail += ", as laid out"
        else:
            detail += f", laid out {top_width:.3f} x {top_height:.3f} um"
    checks.note("top die from tiles", detail)


def report_outline(checks, design, sizes, level, summary):
    if not design.get("core"):
        checks.check(False, "outline", "no rows in the DEF")
        return
    note_outline(checks, design)
    if level == TILE:
        tile_die, tile_core = box_size(design["die"]), box_size(design["core"])
    elif TILE in sizes:
        tile_die = sizes[TILE]
        tile_core = (tile_die[0] - 2 * MARGIN, tile_die[1] - 2 * MARGIN)
    else:
        checks.check(False, "outline", "no tile size without the tile LEF")
        return

    if not os.path.isfile(summary):
        checks.check(False, "start utilization", f"no synthesis summary {summary}")
    else:
        cell_area = read_synth_area(summary)
        if cell_area is None:
            checks.check(False, "start utilization", f"no total area_um2 in {summary}")
        else:
            note_tile_start(checks, cell_area, tile_core)
    note_top_die(checks, tile_die, sizes[SRAM][1], None if level == TILE else design["die"])


def check_pins(checks, design, rules, columns=None):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((side for pattern, side in rules if matches(name, pattern)), None)
        if rule is None:
            continue
        counted += 1
        if pin["x"] is None:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(pin["x"], pin["y"], die)
        side = rule.split("-")[0]
        if edge != side:
            wrong.append(f"{name} on {edge}, wants {side}")
        elif rule.endswith("middle") and abs(pin["x"] - middle) > 0.1 * (die[2] - die[0]):
            wrong.append(f"{name} at x {pin['x']:.1f}, not near the middle {middle:.1f}")
        elif rule.endswith("column") and columns is not None:
            region = region_of(name)
            low, high = columns.get(region, (None, None))
            if low is None or not low <= pin["x"] <= high:
                wrong.append(f"{name} at x {pin['x']:.1f}, outside region {region}'s column")
    checks.check(not wrong and counted > 0, "pin sides",
                 f"{counted} signal pins" + ("" if not wrong else "; " + "; ".join(wrong[:6])
                                             + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")))


def check_layers(checks, design, flow_dir, level, target):
    setup = open(os.path.join(flow_dir, level, "setup.tcl")).read()
    pdn = open(os.path.join(flow_dir, level, "pdn.tcl")).read()
    signal = re.search(r"set signal_layers M(\d+)-M(\d+)", setup)
    clock = re.search(r"set clock_layers M(\d+)-M(\d+)", setup)
    top = max(int(signal.group(2)) if signal else 99, int(clock.group(2)) if clock else 99)
    checks.check(top <= target["top_signal_layer"], "signal layers",
                 f"flow routes signals up to M{top} (limit M{target['top_signal_layer']})")
    supply = [layer_number(m) for m in re.findall(r"-layers? \{?(M\d+)", pdn)]
    supply += [layer_number(m) for m in re.findall(r"-layers \{M\d+ (M\d+)\}", pdn)]
    checks.check(max(supply) <= target["top_supply_layer"], "supply layers",
                 f"grid uses M{min(supply)} to M{max(supply)} (limit M{target['top_supply_layer']})")
    pin_layers = {pin["layer"] for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")}
    high = [l for l in pin_layers if layer_number(l) > target["top_signal_layer"]]
    checks.check(not high, "pin layers", f"signal pins on {', '.join(sorted(l for l in pin_layers if l))}")
    routed = set().union(*design["wires"].values()) if design["wires"] else set()
    high = [l for l in routed if layer_number(l) > target["top_signal_layer"]]
    checks.check(not high, "wire layers",
                 "no signal wires yet" if not routed else f"signal wires on {', '.join(sorted(routed))}")
    high = [l for l in design["special_layers"] if layer_number(l) > target["top_supply_layer"]]
    checks.check(not high, "grid layers", f"supply wires on {', '.join(sorted(design['special_layers']))}")


def connections(design):
    by_pin = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            by_pin[(inst, pin)] = net
    return by_pin


def trace_chain(design, by_pin, start_port, end_port):
    comps = design["components"]
    path = []
    net = by_pin.get(("PIN", start_port))
    seen = set()
    while net is not None:
        if net in seen:
            return path, f"loop at net {net}"
        seen.add(net)
        steps = []
        frontier = [net]
        visited = set()
        while frontier and not steps:
            following = []
            for current in frontier:
                visited.add(current)
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        if pin == end_port:
                            steps.append(("end", None, None))
                        continue
                    master = comps.get(inst, {}).get("master", "")
                    if master.startswith("SDFH") and pin == "SI":
                        steps.append(("flop", inst, "QN"))
                    elif master.startswith("DLL") and pin == "D":
                        steps.append(("latch", inst, "Q"))
                    elif master == TILE and pin.startswith("scan_in"):
                        steps.append(("tile", inst, pin.replace("scan_in", "scan_out")))
                    elif master.startswith(("BUF", "HB", "INV")) and pin == "A":
                        out = by_pin.get((inst, "Y"))
                        if out and out not in visited:
                            following.append(out)
            frontier = following
        if len(steps) != 1:
            return path, f"{len(steps)} ways on from net {net}"
        kind, inst, out = steps[0]
        if kind == "end":
            return path, None
        path.append((kind, inst, out))
        net = by_pin.get((inst, out))
    return path, "chain ends in an open net"


def check_chains(checks, design, level):
    by_pin = connections(design)
    comps = design["components"]
    flops = {name for name, comp in comps.items() if comp["master"].startswith("SDFH")}
    plain = [name for name, comp in comps.items() if comp["master"].startswith("DFFHQN")]
    checks.check(not plain, "scan swap", f"{len(flops)} scan flops, {len(plain)} plain flops left")
    tiles = sorted((name for name, comp in comps.items() if comp["master"] == TILE), key=region_of)
    covered = {}
    problems = []
    lengths = []
    for k in range(CHAINS):
        path, error = trace_chain(design, by_pin, f"scan_in[{k}]", f"scan_out[{k}]")
        if error:
            problems.append(f"chain {k}: {error} after {len(path)} cells")
            continue
        for kind, inst, _ in path:
            if kind == "flop":
                covered[inst] = covered.get(inst, 0) + 1
        lengths.append(sum(1 for kind, _, _ in path if kind == "flop"))
        if level == "batanghari_tau":
            visited = [(i, inst) for i, (kind, inst, _) in enumerate(path) if kind == "tile"]
            order = [inst for _, inst in visited]
            if order != tiles:
                problems.append(f"chain {k}: tiles in order {[region_of(t) for t in order]}")
            for index, inst in visited:
                if index == 0 or path[index - 1][0] != "latch":
                    problems.append(f"chain {k}: no lockup latch before {inst}")
            first_tile = visited[0][0] if visited else len(path)
            last_tile = visited[-1][0] if visited else -1
            if not any(kind == "flop" for kind, _, _ in path[:first_tile]):
                problems.append(f"chain {k}: no top flop between scan_in and the first tile")
            if last_tile + 1 >= len(path) or path[last_tile + 1][0] != "latch":
                problems.append(f"chain {k}: no lockup latch after the last tile")
            if path and path[-1][0] != "flop":
                problems.append(f"chain {k}: scan_out not driven by a top flop")
    missing = [f for f in flops if covered.get(f, 0) == 0]
    twice = [f for f, count in covered.items() if count > 1]
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if twice:
        problems.append(f"{len(twice)} scan flops on two chains, such as {twice[0]}")
    summary = f"{CHAINS - sum(1 for p in problems if p.startswith('chain'))} of {CHAINS} chains traced"
    if lengths:
        summary += f", {min(lengths)} to {max(lengths)} flops each"
    checks.check(not problems, "scan chains", summary + ("" if not problems else "; " + "; ".join(problems[:5])))


def check_top_macros(checks, design, sizes, lef_pins, target):
    comps = design["components"]
    core = design["core"]
    tiles = sorted((n for n, c in comps.items() if c["master"] == TILE), key=region_of)
    srams = sorted((n for n, c in comps.items() if c["master"] == SRAM), key=region_of)
    checks.check(len(tiles) == 8 and len(srams) == 8, "macro count", f"{len(tiles)} tiles, {len(srams)} SRAMs")
    if not tiles or not srams:
        return None

    boxes = {}
    for name in tiles + srams:
        comp = comps[name]
        width, height = placed_size(sizes[comp["master"]], comp["orient"])
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)

    rows = {round(boxes[t][1], 3) for t in tiles}
    west_to_east = [boxes[t][0] for t in tiles] == sorted(boxes[t][0] for t in tiles)
    checks.check(len(rows) == 1 and west_to_east, "tile row",
                 f"{len(tiles)} tiles at y {sorted(rows)}, regions west to east: {west_to_east}")
    orients = {comps[t]["orient"] for t in tiles}
    checks.check(orients == {"N"}, "tile orientation", f"{', '.join(sorted(orients))}")

    # a FinFET array cannot be turned by 90 degrees, so a macro may only be
    # flipped or rotated by 180 (R0, R180, MX, MY)
    turned = [f"{name} ({comps[name]['orient']})" for name in tiles + srams
              if comps[name]["orient"] not in ("N", "S", "FN", "FS")]
    checks.check(not turned, "macro orientation",
                 f"{len(tiles) + len(srams) - len(turned)} of {len(tiles) + len(srams)} macros in R0, R180, MX or MY"
                 + ("" if not turned else "; turned: " + ", ".join(turned[:4])))
    channels = [boxes[b][0] - boxes[a][2] for a, b in zip(tiles, tiles[1:])]
    checks.check(max(channels) <= target["channel_max"] and min(channels) > 0, "channels",
                 f"{min(channels):.2f} to {max(channels):.2f} um between tiles (at most {target['channel_max']:.0f})")
    west = boxes[tiles[0]][0] - core[0]
    checks.check(west >= 15.0, "west column", f"{west:.2f} um from the core edge to tile 0")

    columns = {}
    pitch = (boxes[tiles[-1]][0] - boxes[tiles[0]][0]) / (len(tiles) - 1)
    for region, tile in enumerate(tiles):
        left = boxes[tile][0] - channels[0] / 2 if channels else boxes[tile][0]
        columns[region] = (left, left + pitch)

    bad = []
    for region, sram in enumerate(srams):
        box = boxes[sram]
        low, high = columns[region]
        if not (low - 0.01 <= box[0] and box[2] <= high + 0.01):
            bad.append(f"{sram} outside column {region}")
        if abs(box[1] - core[1]) > 0.5:
            bad.append(f"{sram} {box[1] - core[1]:.2f} um above the south core edge")
        if box[3] > boxes[tiles[region]][1] + 0.01:
            bad.append(f"{sram} overlaps the tile band")
        comp = comps[sram]
        edge = pin_edge(lef_pins[SRAM], sizes[SRAM], comp["orient"])
        if edge != target["sram_pin_edge"]:
            bad.append(f"{sram} ({comp['orient']}) has its pins on the {edge} edge")
    checks.check(not bad, "SRAM placement",
                 f"orientation {', '.join(sorted({comps[s]['orient'] for s in srams}))}, pins to the "
                 f"{target['sram_pin_edge']}" + ("" if not bad else "; " + "; ".join(bad[:4])))

    halo = target["halo"] - 0.05
    intruders = []
    for name, comp in comps.items():
        if comp["master"] in (TILE, SRAM) or comp["x"] is None:
            continue
        width, height = placed_size(sizes.get(comp["master"], (0, 0)), comp["orient"])
        x1, y1, x2, y2 = comp["x"], comp["y"], comp["x"] + width, comp["y"] + height
        for macro, box in boxes.items():
            if x1 < box[2] + halo and x2 > box[0] - halo and y1 < box[3] + halo and y2 > box[1] - halo:
                intruders.append(f"{name} at {macro}")
                break
    checks.check(not intruders, "keep-outs",
                 f"{len(intruders)} cells within {target['halo']:.1f} um of a macro"
                 + ("" if not intruders else f", such as {intruders[0]}"))
    return columns


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan check of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--results", required=True, help="the level's layout folder")
    parser.add_argument("--stage", default="2_place")
    parser.add_argument("--def", dest="def_file", help="a DEF other than the stage's own")
    parser.add_argument("--flow", default=os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--tile-lef", default=None)
    parser.add_argument("--synth-summary", default=os.path.join("build", TILE, "synth", "summary.txt"),
                        help="the tile's synthesis summary")
    args = parser.parse_args()

    target = TARGETS[args.level]
    lefs = [os.path.join(args.platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", f"{SRAM}.lef")]
    if args.tile_lef:
        lefs.append(args.tile_lef)
    def_file = args.def_file or os.path.join(args.results, f"{args.stage}.def")
    missing = [path for path in lefs + [def_file] if not os.path.isfile(path)]
    if missing:
        print(f"floorplan check of {args.level}: FAIL (no {', '.join(missing)})")
        return 1
    sizes, lef_pins = read_lef_sizes(lefs)
    classes = read_lef_classes(lefs)
    design = read_def(def_file)

    checks = Checks()
    checks.note("layout", def_file)
    unplaced = [n for n, c in design["components"].items() if c["status"] == "UNPLACED"]
    checks.check(not unplaced, "placed", f"{len(design['components'])} instances, {len(unplaced)} unplaced")
    check_utilization(checks, design, sizes, target["utilization"])
    check_slvt(checks, design, classes, target["slvt_max"])
    if "aspect" in target:
        check_aspect(checks, design, target["aspect"])
    if "strip_aspect" in target:
        check_strip_of_tile(checks, design, target["strip_aspect"])
    report_outline(checks, design, sizes, args.level, args.synth_summary)
    columns = None
    if args.level == "batanghari_tau":
        columns = check_top_macros(checks, design, sizes, lef_pins, target)
    check_pins(checks, design, target["pins"], columns)
    check_layers(checks, design, args.flow, args.level, target)
    check_chains(checks, design, args.level)

    print("\n".join(checks.lines))
    if checks.failures:
        print(f"floorplan check of {args.level}: FAIL ({', '.join(checks.failures)})")
        return 1
    print(f"floorplan check of {args.level}: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
