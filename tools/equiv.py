#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))


def without_ports(text, top, ports):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("equiv: module %s not found in the netlist" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("equiv: output %s of %s not found in the netlist" % (port, top))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--parameters", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--blackboxes", default="")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--remove", default="scan_out")
    parser.add_argument("--hold", default="scan_en=0")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # the checker refuses symbolic links and inputs in its own folder
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libraries = options.liberty.split()
    removed = options.remove.split()
    clocks = options.clocks.split()

    # reference
    command = ["gatesyn", "ref", "--top", options.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings")]
    for library in libraries:
        command += ["--lib", library]
    for module in options.blackboxes.split():
        command += ["--blackbox", module]
    for port in removed:
        command += ["--remove-port", port]
    for parameter in options.parameters.split():
        command += ["-G", parameter]
    command += [os.path.abspath(source) for source in options.sources.split()]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.call(command, stdout=log, stderr=subprocess.STDOUT):
            sys.exit("equiv: the reference could not be written, see %s/ref.log" % work)

    # netlist without the scan outputs
    with open(options.netlist) as source:
        netlist = without_ports(source.read(), options.top, removed)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    hints = []
    if options.stages:
        shutil.copytree(options.stages, os.path.join(inputs, "stages"))
        hints.append("in/stages")

    # job
    with open(os.path.join(TOOLS, "equiv.job")) as template:
        job = template.read()
    holds = dict(item.split("=") for item in options.hold.split())
    fields = {
        "TOP": options.top,
        "LIBERTY": "[%s]" % ", ".join("'%s'" % library for library in libraries),
        "CLOCKS": "[%s]" % ", ".join("'%s'" % clock for clock in clocks),
        "CONSTANTS": "{%s}" % ", ".join("%s: %s" % item for item in sorted(holds.items())),
        "HINTS": "[%s]" % ", ".join("'%s'" % hint for hint in hints),
        "CONTROL_RULE": "off" if len(clocks) > 1 else "on",
        "WALL": str(options.wall),
        "THREADS": str(options.threads),
    }
    for key, value in fields.items():
        job = job.replace("@%s@" % key, value)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    with open(os.path.join(work, "eqcheck.out"), "w") as log:
        status = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=work,
                                 stdout=log, stderr=subprocess.STDOUT)
    with open(os.path.join(work, "eqcheck.out")) as log:
        for line in log:
            if "Verdict" in line:
                print(line.rstrip())
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, "not run")
    print("equiv: %s %s (exit %d), see %s/eqcheck.log" % (options.top, verdict, status, work))
    sys.exit(status)


if __name__ == "__main__":
    main()
