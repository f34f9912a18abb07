#!/usr/bin/env python3
import argparse
import glob
import json
import os
import shutil
import subprocess
import sys

TOOLS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(TOOLS)

QUEUE = ("write_queue_ports", "rtl/top/tau_write_queue.sv",
         ["rtl/common/tau_clock_gate.sv", "rtl/top/tau_write_queue.sv"], "flow/mutants/write_queue_ports.sv")
TILE = ("tile_ports", "rtl/tile/tau_classifier.sv",
        json.load(open(os.path.join(ROOT, "designs/tau_tile.json")))["files"], "flow/mutants/tile_ports.sv")
UNITS = {"23": QUEUE, "23-control": QUEUE, "3": TILE, "105": TILE, "3-control": TILE}


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True, choices=sorted(UNITS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    top, mutated_file, sources, ports = UNITS[options.mutant]
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7"))
    libraries = sorted(glob.glob(os.path.join(platform, "lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_*.lib*")))
    if not libraries:
        sys.exit("mutant_equiv: no slow RVT Liberty under %s" % platform)

    # the checker refuses symbolic links and inputs in its own folder
    work = os.path.realpath(options.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))
    mutant = os.path.join(work, "mutant")
    subprocess.check_call([sys.executable, os.path.join(ROOT, "flow/mutants/mutate.py"), options.mutant,
                           "--out", mutant], stdout=subprocess.DEVNULL)
    reference_sources = [os.path.join(ROOT, source) for source in sources + [ports]]
    mutant_sources = [os.path.join(mutant, os.path.basename(source)) if source == mutated_file
                      else os.path.join(ROOT, source) for source in sources + [ports]]
    library_options = [word for library in libraries for word in ("--lib", library)]

    # golden: the original in word-level cells; candidate: the mutated copy in cells
    if run(["gatesyn", "ref", "--top", top, "-o", "in/ref.v", "--findings", "in/ref.findings"]
           + library_options + reference_sources, os.path.join(work, "ref.log"), cwd=work):
        sys.exit("mutant_equiv: the reference could not be written, see %s/ref.log" % work)
    if run(["gatesyn", "--top", top, "--threads", str(options.threads), "--same-polarity", "-o", "in/net.v"]
           + library_options + mutant_sources, os.path.join(work, "synth.log"), cwd=work):
        sys.exit("mutant_equiv: the mutated copy could not be synthesized, see %s/synth.log" % work)

    with open(os.path.join(TOOLS, "mutant_equiv.job")) as template:
        job = template.read()
    fields = {
        "TOP": top,
        "LIBERTY": "[%s]" % ", ".join("'%s'" % library for library in libraries),
        "WALL": str(options.wall),
        "THREADS": str(options.threads),
    }
    for key, value in fields.items():
        job = job.replace("@%s@" % key, value)
    with open(os.path.join(work, "job.yaml"), "w") as target:
        target.write(job)

    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    with open(os.path.join(work, "eqcheck.out")) as log:
        for line in log:
            if "Verdict" in line:
                print(line.rstrip())
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, "not run")
    print("mutant_equiv: mutant %s %s (exit %d), see %s/eqcheck.log" % (options.mutant, verdict, status, work))
    sys.exit(status)


if __name__ == "__main__":
    main()
