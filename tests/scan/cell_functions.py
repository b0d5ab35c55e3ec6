#!/usr/bin/env python3
# ============================================================================
# cell_functions.py  PDK cell models without their timing sections
# ============================================================================
"""Write the PDK's Verilog cell models with only their function kept.

The timing section of each model (specify block and the gates that only
form its conditions) is dropped, and the delayed copies of the inputs that
the timing checks would drive are replaced by the inputs themselves. The
functions, including the UDP tables, are passed through unchanged, which
halves the run time of Icarus.

The output of every flop and latch is given a delay of 10 ps. The clock
tree buffers have no delay, so without it a flop whose clock passes through
more buffers than its predecessor's would take the predecessor's new data
in the same time step, a hold race that exists only in a zero-delay
simulation.
"""

import argparse
import re
import sys


STORAGE_RE = re.compile(r"module\s+(SDF|DFF|DHL|DLL)")
OUTPUT_BUFFER_RE = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);")


def strip(text):
    out = []
    in_module = False
    skipping = False
    storage = False
    modules = 0
    for line in text.splitlines():
        stripped = line.strip()
        if re.match(r"module\s", stripped):
            in_module = True
            skipping = False
            storage = STORAGE_RE.match(stripped) is not None
            modules += 1
        if in_module and stripped.startswith("endmodule"):
            in_module = False
            skipping = False
        elif in_module and (stripped == "// Timing" or stripped == "specify"):
            skipping = True
        if skipping:
            continue
        if in_module and re.match(r"wire\s+delayed_", stripped):
            continue
        if storage and OUTPUT_BUFFER_RE.match(line):
            line = OUTPUT_BUFFER_RE.sub(r"\1buf #0.01 (\2, \3);", line)
        out.append(line.replace("delayed_", ""))
    return "\n".join(out) + "\n", modules


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    total = 0
    with open(args.output, "w") as out:
        out.write("// Function part of the PDK cell models, written by tests/scan/cell_functions.py\n")
        for path in args.models:
            text, modules = strip(open(path).read())
            if modules == 0:
                sys.exit(f"cell_functions: no module in {path}")
            out.write(f"// from {path}\n")
            out.write(text)
            total += modules
    print(f"cell_functions: {total} cell models")


if __name__ == "__main__":
    main()
