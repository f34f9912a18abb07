#!/usr/bin/env python3
"""Routed slack of the tile's claim arbiter loop, which must meet the clock
at SS without a timing exception."""

import argparse
import pathlib
import re
import sys

EXCEPTION = re.compile(r"^\s*(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing)\b")


def summary_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2:
            figures[fields[0]] = fields[1].strip()
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--summary", type=pathlib.Path, required=True)
    parser.add_argument("--report", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--pattern", default="claim_arbiter")
    args = parser.parse_args()

    failures = []
    for path in [args.summary, args.report, *args.sdc]:
        if not path.is_file():
            print(f"CLAIM LOOP FAIL: no {path}")
            return 1

    # slack and register count written by the stage's report
    figures = summary_figures(args.summary)
    slack_text = figures.get("claim_arbiter_ps")
    registers_text = figures.get("claim_arbiter_regs")
    try:
        slack = float(slack_text)
        registers = int(registers_text)
    except (TypeError, ValueError):
        print(f"CLAIM LOOP FAIL: no figures in {args.summary} (claim_arbiter_ps '{slack_text}', "
              f"claim_arbiter_regs '{registers_text}')")
        return 1
    if registers == 0:
        failures.append("no register of the loop was found")
    if slack < 0:
        failures.append(f"slack {slack:.1f} ps is negative")

    # the path must come from the slow corner
    report = args.report.read_text()
    corner = re.search(r"^Corner:\s*(\S+)", report, re.M)
    if corner is None:
        failures.append(f"no corner in {args.report}")
    elif corner.group(1).lower() != "ss":
        failures.append(f"the worst path is from corner {corner.group(1)}, not ss")
    if "Path Type: max" not in report:
        failures.append(f"no setup path in {args.report}")

    # no exception may name the loop
    for path in args.sdc:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if EXCEPTION.match(line) and args.pattern in line:
                failures.append(f"exception at {path}:{number}: {line.strip()}")

    # the path as the timer reports it
    start = re.search(r"^Startpoint:\s*(\S+)", report, re.M)
    end = re.search(r"^Endpoint:\s*(\S+)", report, re.M)
    data = report.split("data arrival time")[0]
    cells = re.findall(r"^\s*[-\d.]+\s+[-\d.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)", data, re.M)
    if start is None or end is None or not cells:
        failures.append(f"no start point, end point or cells in {args.report}")
    else:
        launch = [index for index, (name, _) in enumerate(cells) if name == start.group(1)]
        logic = [name for name, _ in cells[launch[-1] + 1:] if name != end.group(1)] if launch else []
        print(f"claim_loop_start {start.group(1)}")
        print(f"claim_loop_end {end.group(1)}")
        print(f"claim_loop_logic_levels {len(logic)}")

    print(f"claim_loop_slack_ps {slack:.1f}")
    print(f"claim_loop_registers {registers}")
    for failure in failures:
        print(f"CLAIM LOOP FAIL: {failure}")
    if failures:
        return 1
    print("CLAIM LOOP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
