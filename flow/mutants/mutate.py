#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

QUEUE_GATE = """      .rst_n   (rst_n),
      .enable  (load_first | load_second),"""

# name: (source, module, text, replacement)
MUTATIONS = {
    "3": ("rtl/tile/tau_classifier.sv", "tau_classifier",
          "  assign window_load    = seed_step == 4'd1;",
          "  assign window_load    = {seed_step[3:1], 1'b1} == 4'd1;"),
    "105": ("rtl/tile/tau_classifier.sv", "tau_classifier",
            "  assign window_shift   = seed_step >= 4'd2 && seed_step <= 4'd14;",
            "  assign window_shift   = seed_step >= 4'd2 && 1'b1;"),
    "23": ("rtl/top/tau_write_queue.sv", "tau_write_queue",
           QUEUE_GATE, QUEUE_GATE.replace("(rst_n)", "(rst_n | (i == 6))")),
    # controls that change the outputs: entry 6's gate always open, and
    # the window loaded one step late
    "23-control": ("rtl/top/tau_write_queue.sv", "tau_write_queue",
                   QUEUE_GATE, QUEUE_GATE.replace("(rst_n)", "(rst_n & (i != 6))")),
    "3-control": ("rtl/tile/tau_classifier.sv", "tau_classifier",
                  "  assign window_load    = seed_step == 4'd1;",
                  "  assign window_load    = seed_step == 4'd2;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--suffix", default="",
                        help="appended to the module name, for a copy beside the original")
    options = parser.parse_args()

    source, module, text, replacement = MUTATIONS[options.mutant]
    with open(os.path.join(ROOT, source)) as handle:
        design = handle.read()
    if design.count(text) != 1:
        sys.exit("mutate: the text of mutant %s is not found once in %s" % (options.mutant, source))
    design = design.replace(text, replacement)
    if options.suffix:
        design = design.replace("module %s " % module, "module %s%s " % (module, options.suffix), 1)

    os.makedirs(options.out, exist_ok=True)
    target = os.path.join(options.out, "%s%s.sv" % (module, options.suffix))
    with open(target, "w") as handle:
        handle.write(design)
    print(target)


if __name__ == "__main__":
    main()
